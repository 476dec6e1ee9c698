# Privet-EC port buffers and electrical repair

source flow/common.tcl
set start [clock seconds]
read_stage 7_stitch
read_constraints func 1
set_parasitics
use_repair_cells
estimate_parasitics -placement
set block [ord::get_db_block]

# Take out synthesis's buffers, so that repair buffers the placed nets afresh
# Synthesis left about 2,800 sg13g2_buf_1 cells, which drove long nets after routing in the
# first routed run. The clock tree is not built yet, and the names are listed, since an empty
# list would strip every buffer.
set synthesis_buffers [get_cells -quiet -filter "ref_name == sg13g2_buf_1"]
if {[llength $synthesis_buffers]} {
    remove_buffers {*}[lmap cell $synthesis_buffers {get_full_name $cell}]
}
puts "removed [llength $synthesis_buffers] synthesis buffers"

# Buffer the ports, the free test inputs included
buffer_ports -buffer_cell $port_buffer

# Repair slew, capacitance and fanout
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

report_stage 8_resized $start
write_stage 8_resized
