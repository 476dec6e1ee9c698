# Privet-EC routing

source flow/common.tcl
set start [clock seconds]
set out_dir $flow_dir/route
file mkdir $out_dir

# Read the clock tree database at both corners
read_stage cts/$design
set ::clock_tree_built 1
read_constraints func
set_parasitics

# Routing settings
set trunk_layers {Metal4 Metal5}
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_rounds 3
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set hold_margin 0.10
set slew_margin 30
set test_inputs {test_mode scan_en}

# Keep signals on Metal2 to Metal5 and the clock trunk on Metal4 and Metal5
set_routing_layers -signal [join $signal_layers -] -clock [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] -]

# Reserve Metal2 and Metal3 for pin access, which otherwise slows detailed routing
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Keep the weakest buffer out of the repairs, since on routed wires it misses the slew limit
use_repair_cells

# Repair slew and hold on the global routes
# Setup is left to the ECO stage on extracted parasitics, since the global routes read it
# pessimistic and a setup repair on them is slow. Hold is repaired with the test inputs free,
# so that the scan shift paths are repaired too, and slew with a margin, since the detailed
# routes load some nets more than the global ones.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_macro_hold route $hold_margin {estimate_parasitics -global_routing}
unset_case_analysis [get_ports $test_inputs]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $test_inputs]
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

# Protect long nets with diodes
repair_antennas $diode_cell -iterations 5 -ratio_margin 10
check_placement

# Fill the rows before detailed routing, where fill cells route clean
filler_placement $fill_cells
global_connect
check_placement

# Route in detail
# With HELD_ROUTE=1 the trunk is routed alone on Metal4 and Metal5 and every other net in a
# session of its own with the trunk held (flow/held.tcl); otherwise all nets route together.
write_guides $out_dir/$design.guide
set held_routing [expr {[info exists ::env(HELD_ROUTE)] && $::env(HELD_ROUTE) eq "1"}]
if {$held_routing} {
    source flow/held.tcl
    set held_dir $out_dir/held
    file mkdir $held_dir
    close [open $out_dir/drc.rpt w]
    held_route_trunk
    held_route {} signals
} else {
    detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log -verbose 1
}

# Repeat antenna repair until clean
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    remove_fillers
    set pins_before [expr {$held_routing ? [held_pin_counts] : {}}]
    repair_antennas $diode_cell -iterations 5 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    if {$held_routing} {
        held_route [held_changed_nets $pins_before] antenna_$round
    } else {
        detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log -verbose 1
    }
}
check_antennas -report_file $out_dir/antenna.rpt

# Save the routed database
report_stage route $start
write_stage route/$design
write_def $out_dir/$design.def
