# Privet-EC timing ECO on a routed database

source flow/common.tcl
set start [clock seconds]

# Rounds
# The first round (stage eco) reads the routed database and repairs with every move. Its new
# nets have no extracted parasitics until they are routed, and in the second routed run the
# setup that it reported met read -1.16 ns once they were. The second round (stage
# eco_sizing) reads the first round's routed and extracted database and repairs setup by
# sizing and pin swaps only, which add no net, so its slack is read on extracted wires.
set source route
set stage eco
set sizing_only 0
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) eq "sizing"} {
    set source eco
    set stage eco_sizing
    set sizing_only 1
}
set out_dir $flow_dir/$stage
file mkdir $out_dir
read_stage $source/$design
set ::clock_tree_built 1
read_constraints func
set_parasitics
set block [ord::get_db_block]

# ECO settings
set setup_margin 0.02
set setup_reach 1.5
set hold_margin 0.10
set slew_margin 30
set test_inputs {test_mode scan_en}
set trunk_layers {Metal4 Metal5}
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_rounds 3
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# Read the source stage's extracted parasitics
foreach corner $corners {
    set spef $flow_dir/$source/${design}_$corner.spef
    puts "reading $spef for the $corner corner"
    read_spef -corner $corner $spef
}

# Summarize setup and hold at each corner
proc report_corners {when} {
    foreach corner $::corners {
            puts [format "timing %s, %s: setup wns %.3f ns, tns %.1f ns; hold wns %.3f ns, tns %.1f ns" $corner $when \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
}
report_corners "extracted"

# Decide what to repair
# A setup miss beyond the ECO's reach is left to the RTL or the placement, so the stage
# still hands on a routed database.
set setup_slack [sta::worst_slack -max]
set repair_setup [expr {$setup_slack < 0 && $setup_slack >= -$setup_reach}]
set repair_hold [expr {[sta::worst_slack -min] < 0}]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
set repair_electrical [expr {$slew_violations + $capacitance_violations > 0}]
puts "eco: $slew_violations slew and $capacitance_violations capacitance violations"
if {$setup_slack < -$setup_reach} {
    puts [format "eco: setup misses by %.3f ns, beyond the ECO's reach of %.3f ns" [expr {-$setup_slack}] $setup_reach]
}
if {!$repair_setup && !$repair_hold && !$repair_electrical} {
    puts "eco: nothing to repair, database unchanged"
    report_stage $stage $start
    write_stage $stage/$design
    exit
}

# Note every cell's master, place and pin connections before the repair
# Pin swaps keep the master and the place but move a net to another pin, so the connections
# count too (a swapped pin left a net's old wire on the wrong pin in the second routed run).
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    list [[$inst getMaster] getName] [$inst getLocation] $nets
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Repair on the extracted parasitics
# Slew and capacitance come first, with a margin and without the weakest buffer, since the
# new wires will load their nets more than estimated. Hold is repaired with the test inputs
# free, so that the scan shift paths are repaired too.
remove_fillers
use_repair_cells
if {$repair_electrical} {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
}
if {$repair_setup} {
    if {$sizing_only} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose \
            -skip_buffering -skip_buffer_removal -skip_gate_cloning
    } else {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    }
}
repair_macro_hold eco $hold_margin {}
unset_case_analysis [get_ports $test_inputs]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports $test_inputs]

# Legalize with the unchanged cells locked, so only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net whose cells changed or moved, and off the trunk
# The detailed router, taking up a routed database, left a gap in the non-default-rule nets
# that it ripped up (seen as open trunk nets in extraction), so the trunk is routed afresh.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: rerouting [dict size $touched] nets"

# Route globally again, so that every net the detailed router rips up has a guide
set_routing_layers -signal [join $signal_layers -] -clock [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The detailed router clears what congestion the global router leaves on an already routed
# database (the third routed run's first round stopped on GRT-0116 here), so the global
# route may end congested; a detailed-route violation still fails the stage later.
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion

# Route the changed nets in detail, then repair antennas on them
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas $diode_cell -iterations 5 -ratio_margin 10
    detailed_route -output_drc $out_dir/drc.rpt -verbose 1
}

# Stop on any marker that the detailed router left
if {[file exists $out_dir/drc.rpt] && [file size $out_dir/drc.rpt] > 0} {
    fail "detailed routing left violations, see $out_dir/drc.rpt"
}

# Fill and connect the supplies again
filler_placement $fill_cells
global_connect
check_placement

report_stage $stage $start
write_stage $stage/$design
write_def $out_dir/$design.def
