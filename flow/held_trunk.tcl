# Privet-EC held routing: the trunk alone on Metal4 and Metal5 (flow/held.tcl)
# Reads HELD_DIR/pre.odb, routes the nets of rule clock_trunk with every other net's global
# routing guides cleared (the router would otherwise route every net that has guides) and
# writes HELD_DIR/trunk.def.
source flow/common.tcl
set dir $::env(HELD_DIR)
read_kit
read_db $dir/pre.odb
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
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach net $trunk {
    grt::add_net_to_route $net
}
global_route -verbose
detailed_route -output_drc $dir/drc_trunk.rpt -verbose 1
if {[file size $dir/drc_trunk.rpt] > 0} {
    fail "the trunk route left markers, see $dir/drc_trunk.rpt"
}
foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
        fail "trunk net [$net getName] not routed"
    }
}
write_def $dir/trunk.def
puts "held: done, [llength $trunk] trunk nets routed"
