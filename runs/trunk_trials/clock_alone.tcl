# Trial: route the clock network alone on a clock tree database
# Used for the trunk trials of runs/trunk_trials.rst. Run from the project root with
# FLOW_DIR pointing at a folder that holds cts/privet_ec.odb:
#   FLOW_DIR=DIR openroad -no_init -threads 6 -exit runs/trunk_trials/clock_alone.tcl
# The database with the routed clock nets is written to DIR/clock_routed.odb, and the
# router's markers to DIR/drc_clock.rpt. Set END_ITER to stop the router after that
# iteration.
source flow/common.tcl
read_stage cts/$design
set ::clock_tree_built 1
read_constraints func
set_parasitics
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
    }
}
puts "clock nets: [llength $clock_nets]"
set_nets_to_route $clock_nets
global_route -verbose
set end_iter [expr {[info exists ::env(END_ITER)] ? [list -droute_end_iter $::env(END_ITER)] : {}}]
detailed_route -output_drc $flow_dir/drc_clock.rpt -verbose 1 {*}$end_iter
write_db $flow_dir/clock_routed.odb
