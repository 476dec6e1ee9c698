# Privet-EC port buffers and electrical repair

source flow/common.tcl
set start [clock seconds]
read_stage 7_stitch
read_constraints func 1
set_parasitics
use_repair_cells
estimate_parasitics -placement
set block [ord::get_db_block]

# Buffer the ports, the free test inputs included
buffer_ports -buffer_cell $port_buffer

# Repair slew, capacitance and fanout
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

report_stage 8_resized $start
write_stage 8_resized
