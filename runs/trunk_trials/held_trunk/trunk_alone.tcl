# Trial: route the trunk nets alone on the pre-route database, Metal4 and Metal5 only
source flow/common.tcl
set t0 [clock seconds]
read_stage route/pre_drt
set block [ord::get_db_block]
set trunk {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk $net
    } else {
        $net clearGuides
    }
}
puts "trunk nets: [llength $trunk]"
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach net $trunk { grt::add_net_to_route $net }
global_route -verbose
detailed_route -output_drc $flow_dir/route/drc_trunk.rpt -verbose 1
set unrouted 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] eq "NULL"} {
        incr unrouted
        puts "unrouted trunk net [$net getName]"
    }
}
puts "trunk nets unrouted: $unrouted"
write_db $flow_dir/route/trunk.odb
write_def $flow_dir/route/trunk.def
puts "trunk alone took [expr {[clock seconds] - $t0}] s"
