# Trial: route every other net in a session of its own, read from the DEF with the trunk held
source flow/common.tcl
set t0 [clock seconds]
read_kit
read_def $flow_dir/route/held.def
set ::clock_tree_built 1
read_constraints func
set out_dir $flow_dir/route
set_routing_layers -signal [join $signal_layers -] -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion_held.rpt -verbose
puts "global route done at [expr {[clock seconds] - $t0}] s"
detailed_route -output_drc $out_dir/drc_held.rpt -verbose 1
puts "detailed route done at [expr {[clock seconds] - $t0}] s"
write_def $out_dir/signal_routed.def
puts "signal route took [expr {[clock seconds] - $t0}] s"
