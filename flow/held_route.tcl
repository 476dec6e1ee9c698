# Privet-EC held routing: route every net without wires from HELD_DIR/held.def, in which all
# other nets are special wiring (flow/held.tcl); the router stops after END_ITER iterations.
# Writes HELD_DIR/routed.def and the markers to HELD_DIR/drc.rpt.
source flow/common.tcl
set dir $::env(HELD_DIR)
read_kit
read_def $dir/held.def
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal [join $signal_layers -] -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
file delete -force $dir/drc.rpt
detailed_route -output_drc $dir/drc.rpt -verbose 1 -droute_end_iter $::env(END_ITER)
if {![file exists $dir/drc.rpt]} {
    close [open $dir/drc.rpt w]
}
write_def $dir/routed.def
puts "held: done"
