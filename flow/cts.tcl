# Privet-EC clock tree

source flow/common.tcl
set start [clock seconds]
set out_dir $flow_dir/cts
file mkdir $out_dir

# Read the placed design at both corners
read_stage 9_placed
read_constraints func
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk and leaf settings
set trunk_cell sg13g2_buf_16
set trunk_input A
set trunk_output X
set trunk_layers {Metal4 Metal5}
set root_span 350.0
set feed_distance 250.0
set pin_depth 40.0
set leaf_buffers {sg13g2_buf_4 sg13g2_buf_8}
set leaf_cluster_size 8
set leaf_cluster_diameter 60
set leaf_buffer_distance 200
set pad_cell sg13g2_buf_8
set pad_span 30.0
set buffer_room 8
set balance_tolerance 0.08
set balance_rounds 3
set max_pads 150
set hold_margin 0.10
# Setup is repaired with a margin for the routed wires, which in the first routed run read
# long paths up to 0.3 ns slower than the placement estimate once the worst path was set aside.
set setup_margin 0.25
set slew_margin 30
set test_inputs {test_mode scan_en}

# Estimate clock wires on the trunk layers, not the platform's lower-layer default
set_wire_rc -clock -layers $trunk_layers

# Put a cell centred on a point, snapped to the site grid
proc place_cell {inst x y} {
    set core [$::block getCoreArea]
    set site [[lindex [$::block getRows] 0] getSite]
    set pitch_x [$site getWidth]
    set pitch_y [$site getHeight]
    set left [expr {round($x * $::dbu) - [[$inst getMaster] getWidth] / 2}]
    set bottom [expr {round($y * $::dbu) - $pitch_y / 2}]
    set left [expr {[$core xMin] + (($left - [$core xMin]) / $pitch_x) * $pitch_x}]
    set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / $pitch_y) * $pitch_y}]
    $inst setOrient R0
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

# Add a clock buffer driven by a net, and return the name of its output net
proc add_clock_buffer {name input_net x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::trunk_cell] $name]
    set output_net [odb::dbNet_create $::block ${name}_out]
    [$inst findITerm $::trunk_input] connect [$::block findNet $input_net]
    [$inst findITerm $::trunk_output] connect $output_net
    place_cell $inst $x $y
    return ${name}_out
}

# Give the point inside the core next to a pin
# The point lies a few global-route cells deep, so that the pin's net also runs up on the
# trunk layers rather than along the edge below them.
proc pin_entry {bterm} {
    set box [$bterm getBBox]
    set core [$::block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set margin [expr {round($::pin_depth * $::dbu)}]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Count the buffer stages that a clock run between two points needs
proc stage_count {from_x from_y to_x to_y} {
    expr {max(1, int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / $::root_span)))}
}

# Give the point a fraction of the way along a run, going upright first and then across
proc path_point {from_x from_y to_x to_y fraction} {
    set upright [expr {abs($to_y - $from_y)}]
    set run [expr {$fraction * ($upright + abs($to_x - $from_x))}]
    if {$run <= $upright} {
        return [list $from_x [expr {$from_y + ($to_y - $from_y) * $run / max($upright, 1.0)}]]
    }
    return [list [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($run - $upright)}] $to_y]
}

# Give the centre of a list of sinks, each with its x and y
proc centroid {sinks} {
    set count [llength $sinks]
    list [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]
}

# Find the node nearest to a point
proc nearest_node {nodes x y} {
    set best ""
    set best_distance inf
    foreach node $nodes {
        lassign $node net node_x node_y
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Find the die, the core and the clock pin
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_box [lmap edge {xMin yMin xMax yMax} {expr {[$core $edge] / double($dbu)}}]
set clock_port [get_full_name [get_property [get_clocks clk_core] sources]]
set clock_bterm [$block findBTerm $clock_port]

# Sort the macros into the south, middle and north strips
set strips {south {} middle {} north {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set macro_box [lmap edge {xMin yMin xMax yMax} {expr {[$box $edge] / double($dbu)}}]
    set height_fraction [expr {(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $die_bottom) / $die_height}]
    if {$height_fraction < 0.3} {
        dict lappend strips south $macro_box
    } elseif {$height_fraction < 0.7} {
        dict lappend strips middle $macro_box
    } else {
        dict lappend strips north $macro_box
    }
}

# Run the spine down the middle strip's central gap, and find the band centre lines
set centre_y [expr {$die_bottom + $die_height / 2.0}]
set spine_x [expr {$die_left + $die_width / 2.0}]
set middle [lsort -real -index 0 [dict get $strips middle]]
if {[llength $middle] == 2} {
    set spine_x [expr {([lindex $middle 0 2] + [lindex $middle 1 0]) / 2.0}]
}
set middle_bottom $centre_y
set middle_top $centre_y
if {[llength $middle]} {
    set middle_bottom [tcl::mathfunc::min {*}[lmap box $middle {lindex $box 1}]]
    set middle_top [tcl::mathfunc::max {*}[lmap box $middle {lindex $box 3}]]
}
set south_top [tcl::mathfunc::max [lindex $core_box 1] {*}[lmap box [dict get $strips south] {lindex $box 3}]]
set north_bottom [tcl::mathfunc::min [lindex $core_box 3] {*}[lmap box [dict get $strips north] {lindex $box 1}]]
set bands [list \
    [list [expr {($middle_top + $north_bottom) / 2.0}] [expr {$north_bottom - $middle_top}]] \
    [list [expr {($south_top + $middle_bottom) / 2.0}] [expr {$middle_bottom - $south_top}]]]
puts [format "clk_core spine at x %.1f um, bands at y %.1f and %.1f um" $spine_x [lindex $bands 0 0] [lindex $bands 1 0]]

# Take the sinks off the pin's net
set port_net [[$clock_bterm getNet] getName]
set sinks [[$block findNet $port_net] getITerms]
foreach sink $sinks {
    $sink disconnect
}

# Run the root chain from the pin into the core and on to the die centre
lassign [pin_entry $clock_bterm] entry_x entry_y
set chain_stages [stage_count $entry_x $entry_y $spine_x $centre_y]
set net $port_net
for {set stage 0} {$stage < $chain_stages} {incr stage} {
    set net [add_clock_buffer clk_trunk_root_$stage $net {*}[path_point $entry_x $entry_y $spine_x $centre_y [expr {$stage / double($chain_stages)}]]]
}

# Build the H-tree from the die centre: spine, bands, halves, quarters, taps
set centre [add_clock_buffer clk_trunk_centre $net $spine_x $centre_y]
set quarter_nodes {}
set tap_nodes {}
set band_index 0
foreach band $bands {
    lassign $band band_y band_height
    set band_net [add_clock_buffer clk_trunk_band_$band_index $centre $spine_x $band_y]
    foreach half {1 3} {
        set half_x [expr {$die_left + $half * $die_width / 4.0}]
        set half_name clk_trunk_half_${band_index}_$half
        set half_net [add_clock_buffer $half_name $band_net $half_x $band_y]
        foreach side {west east} {
            set quarter_x [expr {$half_x + ($side eq "east" ? 1 : -1) * $die_width / 8.0}]
            set quarter_name ${half_name}_$side
            set quarter_net [add_clock_buffer $quarter_name $half_net $quarter_x $band_y]
            lappend quarter_nodes [list $quarter_net $quarter_x $band_y]
            foreach row {south north} {
                set tap_y [expr {$band_y + ($row eq "north" ? 1 : -1) * $band_height / 4.0}]
                set tap_net [add_clock_buffer ${quarter_name}_$row $quarter_net $quarter_x $tap_y]
                lappend tap_nodes [list $tap_net $quarter_x $tap_y]
            }
        }
    }
    incr band_index
}

# Hang each sink on the nearest tap, and each clock gate on the nearest quarter node for now
set gates {}
foreach sink $sinks {
    set box [$sink getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set inst [$sink getInst]
    if {[get_property [get_cells [$inst getName]] is_clock_gate]} {
        $sink connect [$block findNet [nearest_node $quarter_nodes $x $y]]
        lappend gates [$inst getName]
    } else {
        $sink connect [$block findNet [nearest_node $tap_nodes $x $y]]
    }
}

# Remove trunk buffers that drive nothing
set removed {}
set pruning 1
while {$pruning} {
    set pruning 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm $trunk_output]
        if {![string match clk_trunk_* [$inst getName]] || [llength [[$output getNet] getITerms]] > 1} {
            continue
        }
        set output_net [$output getNet]
        lappend removed [$output_net getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        set pruning 1
    }
}
set tap_nodes [lmap node $tap_nodes {expr {[lindex $node 0] in $removed ? [continue] : $node}}]
puts "clk_core trunk: $chain_stages root stages, [llength $tap_nodes] taps, [llength $sinks] sinks, [llength $gates] clock gates"

# Split each gated clock into regions, one for each quarter node its registers are near
# The gate moves to the centre of its registers, and a single buffer after it drives a chain
# to each region, so the gate's weak output sees one load.
set gated_nets {}
set gate_index 0
foreach gate $gates {
    set gate_inst [$block findInst $gate]
    foreach iterm [$gate_inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set gated_net [$iterm getNet]
        }
    }
    set regions [dict create]
    foreach sink [$gated_net getITerms] {
        if {[$sink isOutputSignal]} {
            continue
        }
        set box [$sink getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        dict lappend regions [nearest_node $quarter_nodes $x $y] [list $sink $x $y]
    }
    lassign [centroid [concat {*}[dict values $regions]]] gate_x gate_y
    place_cell $gate_inst $gate_x $gate_y
    set root [add_clock_buffer clk_gated_${gate_index}_root [$gated_net getName] $gate_x $gate_y]
    set region_index 0
    foreach region_sinks [dict values $regions] {
        lassign [centroid $region_sinks] region_x region_y
        set region_net $root
        set stages [stage_count $gate_x $gate_y $region_x $region_y]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set point [path_point $gate_x $gate_y $region_x $region_y [expr {$stage / double($stages)}]]
            set region_net [add_clock_buffer clk_gated_${gate_index}_${region_index}_$stage $region_net {*}$point]
        }
        foreach sink $region_sinks {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect [$block findNet $region_net]
        }
        lappend gated_nets $region_net
        incr region_index
    }
    incr gate_index
}
puts "gated clocks: [llength $gated_nets] regions below [llength $gates] clock gates"

# Buffer clk_reg next to its pin, so the port drives a short net
set register_bterm [$block findBTerm [get_full_name [get_property [get_clocks clk_reg] sources]]]
set register_net [$register_bterm getNet]
set register_sinks [$register_net getITerms]
set register_root [add_clock_buffer clk_reg_root [$register_net getName] {*}[pin_entry $register_bterm]]
foreach sink $register_sinks {
    $sink disconnect
    $sink connect [$block findNet $register_root]
}

# Legalize the trunk with room around each buffer and fix it in place
# The room keeps other cells' pins and wires clear of the buffer pins, so that the trunk can
# drop onto them straight from its own layers.
set_placement_padding -instances [get_cells {clk_trunk_* clk_gated_* clk_reg_root}] -left $buffer_room -right $buffer_room
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]] || [string match clk_gated_* [$inst getName]] || [$inst getName] eq "clk_reg_root"} {
        $inst setPlacementStatus FIRM
    }
}

# Build the leaf trees on the taps, the gated regions and clk_reg
# Fanout is held to 8 because the kit's Liberty limit binds clock nets too. The names go as
# one plain string, since the builder splits it on spaces and a list would brace escaped names.
set tree_nets [concat [lmap node $tap_nodes {lindex $node 0}] $gated_nets $register_root]
clock_tree_synthesis -clk_nets [join $tree_nets] \
    -buf_list $leaf_buffers \
    -root_buf $trunk_cell \
    -sink_clustering_enable \
    -sink_clustering_size $leaf_cluster_size \
    -sink_clustering_max_diameter $leaf_cluster_diameter \
    -distance_between_buffers $leaf_buffer_distance \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets
detailed_placement

# Split the clock nets that the builder left over the fanout limit
# On the first routed layout the builder gave the roots of two gated regions 32 and 16 loads,
# over the Liberty limit of 8 that sign-off holds the clock nets to. The loads of such a net
# are halved along their longer extent until each group has at most the limit, and each group
# gets a leaf buffer at its centre. A round repeats while a driver, new ones included, still
# has too many loads.
proc load_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [load_groups [lrange $sorted $half end] $limit]
}
set split_count 0
for {set round 0} {$round < 4} {incr round} {
    set split_nets 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![regexp {^(clkbuf_|clk_)} [$inst getName]]} {
            continue
        }
        set output_net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output_net [$iterm getNet]
            }
        }
        if {$output_net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            }
        }
        if {[llength $loads] <= $leaf_cluster_size} {
            continue
        }
        foreach group [load_groups $loads $leaf_cluster_size] {
            set name clk_split_$split_count
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $leaf_buffers end]] $name]
            set group_net [odb::dbNet_create $block ${name}_out]
            $group_net setSigType CLOCK
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $group_net
            }
            [$buffer findITerm A] connect $output_net
            [$buffer findITerm X] connect $group_net
            place_cell $buffer {*}[centroid $group]
            incr split_count
        }
        incr split_nets
    }
    if {!$split_nets} {
        break
    }
}
if {$split_count} {
    detailed_placement
}
puts "clock fanout: $split_count buffers split the nets over $leaf_cluster_size loads"

# Read the constraints again with the tree built, so clocks propagate
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Collect the register clock pins below a clock net
proc register_sinks {net} {
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin is_register_clock]} {
            lappend sinks $pin
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            if {$output ni {"" NULL}} {
                lappend sinks {*}[register_sinks $output]
            }
        }
    }
    return $sinks
}

# Average the late arrival over a list of pins
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

# List the trunk nets from a net up to the root buffer
proc trunk_chain {net_name} {
    set chain {}
    set net [$::block findNet $net_name]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        lappend chain [$net getName]
        set net [[[$driver getInst] findITerm $::trunk_input] getNet]
    }
    return $chain
}

# Give the late arrival at the driver of a net
proc net_arrival {net_name} {
    get_property [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] arrival_max_rise
}

# Aim every subtree at the latest tap
set target 0.0
foreach node $tap_nodes {
    set target [expr {max($target, [mean_arrival [register_sinks [get_nets [lindex $node 0]]]])}]
}
puts [format "latest tap subtree: %.3f ns" $target]

# Move each clock gate along the trunk until its registers meet the target
# The gated trees are deeper than the tap trees, so a gate hangs higher up the trunk. The
# wire from the trunk to the gate is taken as measured at the gate's present place.
for {set round 0} {$round < $balance_rounds} {incr round} {
    set moved 0
    foreach gate $gates {
        set cell [get_cells $gate]
        set clock_pin [get_pins -of_objects $cell -filter "is_clock && direction == input"]
        set gated [register_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        set gated_arrival [mean_arrival $gated]
        set below [expr {$gated_arrival - [get_property $clock_pin arrival_max_rise]}]
        set iterm [sta::sta_to_db_pin $clock_pin]
        set location [[$iterm getInst] getLocation]
        set tap [nearest_node $tap_nodes [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
        set current [[$iterm getNet] getName]
        set wire [expr {[get_property $clock_pin arrival_max_rise] - [net_arrival $current]}]
        set best $current
        set best_error [expr {abs($gated_arrival - $target)}]
        foreach net [trunk_chain $tap] {
            set error [expr {abs([net_arrival $net] + $wire + $below - $target)}]
            if {$error < $best_error - $balance_tolerance / 2} {
                set best $net
                set best_error $error
            }
        }
        if {$best ne $current} {
            $iterm disconnect
            $iterm connect [$block findNet $best]
            incr moved
        }
    }
    estimate_parasitics -placement
    if {!$moved} {
        break
    }
}

# Feed each clock gate that hangs far from its trunk net's driver through buffers of its own
# In the second routed run the lane 1 gate hung on the centre net about 800 um from the
# centre buffer, and that net (2.7 mm of Metal4 and Metal5) reached 0.65 ns of slew at the
# slow corner at the band buffer that it also drives. The first feed buffer stands beside
# the trunk net's driver, so that the trunk net stays short, and the others every root span
# towards the gate. The target is raised to the gated registers below, and the taps are
# padded to it.
set feeders 0
foreach gate $gates {
    set iterm [sta::sta_to_db_pin [get_pins -of_objects [get_cells $gate] -filter "is_clock && direction == input"]]
    set trunk_net [$iterm getNet]
    lassign [[[$trunk_net getFirstOutput] getInst] getLocation] driver_x driver_y
    lassign [[$iterm getInst] getLocation] gate_x gate_y
    lassign [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}] [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] driver_x driver_y gate_x gate_y
    if {abs($gate_x - $driver_x) + abs($gate_y - $driver_y) <= $feed_distance} {
        continue
    }
    set stages [stage_count $driver_x $driver_y $gate_x $gate_y]
    set feed_net [$trunk_net getName]
    $iterm disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
        set feed_net [add_clock_buffer clk_trunk_feed_${feeders}_$stage $feed_net \
            {*}[path_point $driver_x $driver_y $gate_x $gate_y [expr {$stage / double($stages)}]]]
    }
    $iterm connect [$block findNet $feed_net]
    puts [format "clock gate %s fed through %d buffers from %s" $gate $stages [$trunk_net getName]]
    incr feeders
}
if {$feeders} {
    set_placement_padding -instances [get_cells clk_trunk_feed_*] -left $buffer_room -right $buffer_room
    detailed_placement
    foreach inst [$block getInsts] {
        if {[string match clk_trunk_feed_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
    estimate_parasitics -placement
}

# Pad each early clock net with buffers after its driver
# The first pad's delay is measured, and each later net gets as many pads as its lag needs.
# Pads stand a span apart, towards the die centre, so that no trunk net is too short for the
# global router to take it up to the trunk layers.
proc pad_nets {nets prefix} {
    for {set round 0} {$round < $::balance_rounds} {incr round} {
        set padded 0
        foreach net $nets {
            set lag [expr {$::target - [mean_arrival [register_sinks [get_nets $net]]]}]
            if {$lag < $::balance_tolerance || $::pads >= $::max_pads} {
                continue
            }
            set count [expr {$::pad_delay > 0 ? max(1, round($lag / $::pad_delay)) : 1}]
            for {set pad 0} {$pad < $count} {incr pad} {
                lassign [[[[$::block findNet $net] getFirstOutput] getInst] getLocation] driver_x driver_y
                set driver_x [expr {$driver_x / double($::dbu)}]
                set pad_x [expr {$driver_x + ($driver_x < $::spine_x ? 1 : -1) * $::pad_span}]
                insert_buffer -buffer_cell $::pad_cell -net $net -buffer_name $prefix$::pads \
                    -location [list $pad_x [expr {$driver_y / double($::dbu)}]]
                incr ::pads
            }
            incr padded
            if {$::pad_delay == 0} {
                estimate_parasitics -placement
                set ::pad_delay [expr {max(0.02, $lag - ($::target - [mean_arrival [register_sinks [get_nets $net]]]))}]
            }
        }
        estimate_parasitics -placement
        if {!$padded} {
            break
        }
    }
}

# Raise the target to any gated clock that the trunk cannot bring earlier
foreach gate $gates {
    set cell [get_cells $gate]
    set target [expr {max($target, [mean_arrival [register_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]])}]
}
puts [format "clock target: %.3f ns" $target]

# Pad the early taps and gated regions
set pads 0
set pad_delay 0.0
pad_nets [lmap node $tap_nodes {lindex $node 0}] clk_trunk_pad_
pad_nets $gated_nets clk_pad_

# Pad the macro clock nets, which the builder gives shallower trees than the registers
# Each macro pin's net is followed up while the net above clocks macros alone, so that a
# pad serves every macro below it and moves no register.
proc macros_only {net} {
    foreach load [register_sinks $net] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster] isBlock]} {
            return 0
        }
    }
    return 1
}
set macro_nets {}
foreach net [concat [lmap node $tap_nodes {lindex $node 0}] $gated_nets] {
    foreach pin [register_sinks [get_nets $net]] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            continue
        }
        set macro_net [get_nets -of_objects $pin]
        while {1} {
            set driver [get_cells -of_objects [get_pins -of_objects $macro_net -filter "direction == output"]]
            if {![get_property $driver is_buffer]} {
                break
            }
            set above [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
            if {![macros_only $above]} {
                break
            }
            set macro_net $above
        }
        if {[macros_only $macro_net] && [get_full_name $macro_net] ni $macro_nets} {
            lappend macro_nets [get_full_name $macro_net]
        }
    }
}
puts "macro clock nets: $macro_nets"
pad_nets $macro_nets clk_pad_
if {$pads} {
    set_placement_padding -instances [get_cells -quiet {clk_trunk_pad_* clk_pad_*}] -left $buffer_room -right $buffer_room
}
detailed_placement
estimate_parasitics -placement
foreach gate $gates {
    set cell [get_cells $gate]
    set gated [register_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    set clock_net [get_nets -of_objects [get_pins -of_objects $cell -filter "is_clock && direction == input"]]
    puts [format "clock gate %s on %s, registers at %.3f ns" $gate [get_full_name $clock_net] [mean_arrival $gated]]
}
puts "padded the clock with $pads buffers, [format %.3f $pad_delay] ns each"

# Collect the clock nets below a net, through buffers and clock gates
proc clock_nets {net} {
    set nets [list $net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {$output ni {"" NULL} && ([get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate])} {
            lappend nets {*}[clock_nets $output]
        }
    }
    return $nets
}

# Give the trunk double width and spacing on its layers
set ndr_widths {}
set ndr_spacings {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set scale [expr {[$layer getName] in $trunk_layers ? 2.0 : 1.0}]
    lappend ndr_widths [$layer getName] [expr {$scale * [$layer getWidth] / $dbu}]
    lappend ndr_spacings [$layer getName] [expr {$scale * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $ndr_widths -spacing $ndr_spacings

# Mark every clock net that clocks no register as trunk
# The nets that this script and insert_buffer create are signal nets to the global router,
# which then kept them on the signal layers (up to 34 um of Metal2 and Metal3 on one trunk net
# in the first routed run), so each trunk net is also made a clock net.
set trunk_count 0
foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    foreach net [clock_nets [get_nets [[[$block findBTerm $source] getNet] getName]]] {
        set leaf 0
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            set db_net [sta::sta_to_db_net $net]
            assign_ndr -ndr clock_trunk -net [$db_net getName]
            $db_net setSigType CLOCK
            incr trunk_count
        }
    }
}
set_routing_layers -signal [join $signal_layers -] -clock [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] -]
puts "clock trunk: $trunk_count nets with rule clock_trunk on $trunk_layers"
write_db $out_dir/${design}_tree.odb

# Repair slew, setup and hold
# The moved clock gates lengthen their enable nets, so slew is repaired first, with a margin
# for the routed wires. Hold is repaired with a margin and with the test inputs free, so that the
# scan shift paths are repaired too.
use_repair_cells
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_macro_hold cts $hold_margin {estimate_parasitics -placement}
unset_case_analysis [get_ports $test_inputs]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports $test_inputs]
detailed_placement
if {[catch {check_placement -verbose} violations] || ($violations ne "" && $violations > 0)} {
    fail "illegal placement: $violations"
}
estimate_parasitics -placement

# Report timing at both corners
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 3 > $out_dir/setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 3 > $out_dir/hold_$corner.rpt
    report_clock_latency -scenes $corner -digits 3 > $out_dir/latency_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# Summarize setup and hold at each corner
foreach corner $corners {
    puts [format "timing %s: setup wns %.3f ns, tns %.1f ns; hold wns %.3f ns, tns %.1f ns" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}

# Summarize each tree at the slow corner: late arrivals and the worst slew over every clock pin
foreach clock [all_clocks] {
    set source_net [get_nets [[[$block findBTerm [get_full_name [get_property $clock sources]]] getNet] getName]]
    set arrivals {}
    set worst_slew 0.0
    set worst_pin ""
    foreach net [clock_nets $source_net] {
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin slew_max] > $worst_slew} {
                set worst_slew [get_property $pin slew_max]
                set worst_pin [get_full_name $pin]
            }
            if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "clock %s: %d sinks, late arrival %.3f to %.3f ns, skew %.3f ns, worst slew %.3f ns at %s" \
        [get_name $clock] [llength $arrivals] $earliest $latest [expr {$latest - $earliest}] $worst_slew $worst_pin]
}

report_stage cts $start
write_stage cts/$design
