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

# Route the clock trunk alone first, from each pin's via stack on Metal4 and Metal5
# Routed with the signals, 238 of the 424 trunk nets of run fourth_route kept Metal2 and
# Metal3 runs of up to 72 um beside their pins, and 224 still did when the clock nets were
# routed alone (runs/trunk_trials.rst): the detailed router takes the clock layers of the
# global route only as guides, and near a pin it jogs on the layers below. With Metal4 as
# its lowest routing layer, only the via stacks at the pins lie below Metal4. The trunk's
# wires are then fixed for the route of the other nets, which would otherwise move them to
# make room. A trunk net that this route leaves with a marker stays free for the next.
set block [ord::get_db_block]
write_guides $out_dir/$design.guide
set trunk_nets {}
set guided {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets $net
    } elseif {[llength [$net getGuides]]} {
        lappend guided $net
        $net clearGuides
    }
}
set_routing_layers -signal [join $trunk_layers -] -clock [join $trunk_layers -]
detailed_route -output_drc $out_dir/drc_trunk.rpt -verbose 1
set marked [dict create]
if {[file exists $out_dir/drc_trunk.rpt]} {
    set report_file [open $out_dir/drc_trunk.rpt]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $report_file]] {
        dict set marked $name 1
    }
    close $report_file
}
set fixed 0
foreach net $trunk_nets {
    if {[$net getWire] ne "NULL" && ![dict exists $marked [$net getName]]} {
        set_wire_type $net FIXED
        incr fixed
    }
}
puts "trunk route: [llength $trunk_nets] trunk nets, $fixed fixed, [dict size $marked] nets with markers"

# Give the other nets their guides back and route them with the signal layers
set_routing_layers -signal [join $signal_layers -] -clock [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] -]
read_guides $out_dir/$design.guide
foreach net $guided {
    if {![llength [$net getGuides]]} {
        fail "net [$net getName] has no route guides after reading them back"
    }
}

# Route in detail
detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log -verbose 1

# Free the trunk's wires again, so that antenna repair can add a diode to a trunk net and the
# router reach it
foreach net $trunk_nets {
    if {[$net getWire] ne "NULL"} {
        set_wire_type $net ROUTED
    }
}

# Repeat antenna repair until clean
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas $diode_cell -iterations 5 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log -verbose 1
}
check_antennas -report_file $out_dir/antenna.rpt

# Save the routed database
report_stage route $start
write_stage route/$design
write_def $out_dir/$design.def
