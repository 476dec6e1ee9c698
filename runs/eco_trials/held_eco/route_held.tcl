# Trial held_eco: route the nets left without wires, in a session of its own from the DEF in
# which every other net is held as special wiring; writes $flow_dir/routed.def
source flow/common.tcl
set t0 [clock seconds]
read_kit
read_def $flow_dir/held.def
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal [join $signal_layers -] -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $flow_dir/congestion.rpt -verbose
puts "global route done at [expr {[clock seconds] - $t0}] s"
set end_iter [expr {[info exists ::env(END_ITER)] ? [list -droute_end_iter $::env(END_ITER)] : {}}]
detailed_route -output_drc $flow_dir/drc.rpt -verbose 1 {*}$end_iter
puts "detailed route done at [expr {[clock seconds] - $t0}] s"
write_def $flow_dir/routed.def
puts "route took [expr {[clock seconds] - $t0}] s"
