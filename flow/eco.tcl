# Privet-EC timing ECO on a routed database

source flow/common.tcl
set start [clock seconds]
set stage eco
set out_dir $flow_dir/$stage
file mkdir $out_dir

# Read the routed database and its extracted parasitics
read_stage route/$design
set ::clock_tree_built 1
read_constraints func
set_parasitics
set block [ord::get_db_block]
foreach corner $corners {
    set spef $flow_dir/route/${design}_$corner.spef
    puts "eco: reading $spef for the $corner corner"
    read_spef -corner $corner $spef
}

# ECO settings
# Each pass repairs on extracted parasitics, routes what it changed and extracts again, so
# that the next pass sees its new nets on their own wires. The first pass may buffer; later
# passes repair setup by sizing only. Hold is repaired to a margin at slow and fast that
# covers the gap between this session and one session a corner on the final extraction.
set passes 2
# Passes beyond these run only while the extracted wires leave a slew or capacitance miss,
# and the stage fails if one is left after them. A repair can make a net that only the next
# extraction judges: in run sixth_route the second pass split a long net with a fanout
# buffer, because the first pass's antenna repair had put five diodes on it (ten loads
# against the fanout limit of eight); the new net was read without wire (EST-0027), was
# routed round an SRAM over 1,256 um, as long as the net it came from, and ended at 1.10 ns
# with no pass left to repair it.
set extra_passes 2
set setup_margin 0.02
set setup_reach 1.5
set hold_margin 0.10
set slew_margin 30
set test_inputs {test_mode scan_en}
set trunk_layers {Metal4 Metal5}
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_rounds 3
set open_rounds 4
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set slew_buffer_cell sg13g2_buf_8
set held_routing [expr {[info exists ::env(HELD_ROUTE)] && $::env(HELD_ROUTE) eq "1"}]
if {$held_routing} {
    source flow/held.tcl
    source flow/held_widen.tcl
    set held_dir $out_dir/held
    file mkdir $held_dir
}

# Count the slew and capacitance violations at one corner
proc violations {check corner} {
    sta::redirect_string_begin
    report_check_types -$check -violators -scenes $corner
    set text [sta::redirect_string_end]
    return [regexp -all -line {\(VIOLATED\)$} $text]
}

# Summarize timing and electrical checks at each corner
proc report_corners {when} {
    foreach corner $::corners {
        puts [format "timing %s, %s: setup wns %.3f ns, tns %.1f ns; hold wns %.3f ns, tns %.1f ns; %d slew, %d capacitance violations" \
            $corner $when \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner] \
            [violations max_slew $corner] [violations max_capacitance $corner]]
    }
}
report_corners "routed"

# Collect the clock network: the nets marked as clock and every net below a clock port
# through buffers, inverters and clock gates
proc clock_nets {} {
    set nets [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set nets [$net getName] $net
        }
    }
    set queue {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_virtual]} {
            continue
        }
        foreach source [get_property $clock sources] {
            set bterm [$::block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                fail "clock [get_name $clock] has no port net"
            }
            lappend queue [get_nets [[$bterm getNet] getName]]
        }
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL"} {
            set db_net [$::block findNet [get_full_name $net]]
        }
        if {$db_net eq "NULL"} {
            fail "clock net [get_full_name $net] is not in the database"
        }
        if {[dict exists $seen [$db_net getName]]} {
            continue
        }
        dict set seen [$db_net getName] 1
        dict set nets [$db_net getName] $db_net
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell in {"" NULL}} {
                continue
            }
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
                lappend queue {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $nets
}

# Hold the clock nets and the cells that lie wholly on them out of the repairs
# Registers, macros and clock gates stay free: a held cell cannot have a pin reconnected,
# which stops repair_design (RSZ-3006) and hold repair on their data inputs.
set clock_nets [clock_nets]
set clock_cells [dict create]
dict for {name net} $clock_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set whole 1
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND}
                    && ![dict exists $clock_nets [$other_net getName]]} {
                set whole 0
                break
            }
        }
        if {$whole} {
            dict set clock_cells [$inst getName] $inst
        }
    }
}
dict for {name inst} $clock_cells {
    $inst setDoNotTouch 1
}
puts "eco: [dict size $clock_nets] clock nets and [dict size $clock_cells] clock cells held"

# Keep every size of the registers and clock gates out of the repairs
# A resized register moves its clock pin, so its clock net would be routed again (20 leaf
# clock nets in a trial on the third routed database). A cell's sizes share its name up to
# the drive suffix.
set clocked_families [dict create]
dict for {name net} $clock_nets {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![dict exists $clock_cells [[$iterm getInst] getName]]} {
            dict set clocked_families [regsub {_\d+$} [$master getName] {_*}] 1
        }
    }
}
set_dont_use [get_lib_cells [lmap family [dict keys $clocked_families] {string cat */ $family}]]
puts "eco: sizes of [join [dict keys $clocked_families] {, }] kept out of the repairs"

# Note a net's routed shapes, to name the clock nets whose wires change
# The shapes are compared rather than the wire encoding, which the detailed router rewrites
# for every net.
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set shapes {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [[$shape cget -shape] getBox]
            lappend shapes [list [[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}
set clock_wires [dict create]
dict for {name net} $clock_nets {
    dict set clock_wires $name [wire_signature $net]
}

# Note a cell's master, place and pin connections
# Pin swaps keep the master and the place but move a net to another pin, so the connections
# count too.
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    list [[$inst getMaster] getName] [$inst getLocation] $nets
}

# Give each corner its SPEF from one extraction, and read them back
# The extraction runs in a session of its own on a copy of the database, as the extraction
# stage does, since extract_parasitics takes the router's minimum-area patches off the wires
# of the session that runs it (120,046 patches of the fourth routed run fell to 199, and
# sign-off's DRC then found 66,859 minimum-area markers).
proc extract_corners {} {
    set folder $::out_dir/extract
    file mkdir $folder
    write_db $folder/$::design.odb
    set flow_dir_before $::env(FLOW_DIR)
    set ::env(FLOW_DIR) $::out_dir
    set ::env(STAGE) extract
    set failed [catch {exec openroad -no_init -threads $::threads -exit flow/extract.tcl >& $folder/extract.log}]
    set ::env(FLOW_DIR) $flow_dir_before
    unset ::env(STAGE)
    if {$failed || ![string match "*extracted extract/*" [exec cat $folder/extract.log]]} {
        fail "extraction of the ECO's database failed, see $folder/extract.log"
    }
    foreach corner {slow typ fast} {
        file copy -force $folder/${::design}_$corner.spef $::out_dir/${::design}_$corner.spef
    }
    file delete $folder/$::design.odb
    foreach corner $::corners {
        read_spef -corner $corner $::out_dir/${::design}_$corner.spef
    }
}

# List the nets whose pins the extracted wires do not all reach
# A driver left out of the parasitics, or one whose loads are not all on its wire, marks a
# net without wire or with an open. Drivers of single-pin nets are left out.
proc open_nets {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
        fail "no parasitic annotation report:\n$text"
    }
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![string match " *" $line]} {
            continue
        }
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } else {
            set bterm [$::block findBTerm [string map {\\ ""} $name]]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        }
        if {$net eq "NULL"} {
            fail "unannotated driver $name is not in the database"
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# Route in detail, repair antennas, fill, and route again any net left open
# The detailed router marks no open, so every net that the extraction finds open loses its
# whole wire and is routed again, until none is open. The first detailed route of the session
# reads the clock trunk's wires of rule clock_trunk back from the database at the default
# width, finds spacing markers that the route stage left none of, routes parts of those nets
# again and writes each back without the pieces outside the part, with no marker: it did so
# on the unchanged routed database of run fourth_route (187 markers in its first iteration,
# 76 trunk nets open). Fixing the trunk's wires avoided it but did not serve the whole stage
# (runs/eco_trials.rst), so this loop routes those nets again.
# With HELD_ROUTE=1 the nets without wires route in a session of their own with every other
# net held (flow/held.tcl), so that no trunk wire is read back or routed again.
proc route_changes {pass} {
    for {set attempt 1} {1} {incr attempt} {
        if {$::held_routing} {
            close [open $::out_dir/drc.rpt w]
            held_route_widening {} eco_${pass}_$attempt
        } else {
            detailed_route -output_drc $::out_dir/drc.rpt -verbose 1
        }
        for {set round 0} {$round < $::antenna_rounds && [check_antennas]} {incr round} {
            remove_fillers
            set pins_before [expr {$::held_routing ? [held_pin_counts] : {}}]
            repair_antennas $::diode_cell -iterations 5 -ratio_margin 10 -allow_congestion
            filler_placement $::fill_cells
            global_connect
            if {$::held_routing} {
                held_route_widening [held_changed_nets $pins_before] eco_${pass}_${attempt}_antenna_$round
            } else {
                detailed_route -output_drc $::out_dir/drc.rpt -verbose 1
            }
        }
        remove_fillers
        filler_placement $::fill_cells
        global_connect

        # Extract and look for open nets
        extract_corners
        set open [open_nets]
        puts "eco: pass $pass, routing attempt $attempt: [dict size $open] open nets"
        if {![dict size $open]} {
            return
        }
        if {$attempt >= $::open_rounds} {
            fail "[dict size $open] nets still open after $attempt routing attempts: [lrange [dict keys $open] 0 19]"
        }
        dict for {name net} $open {
            if {[dict exists $::clock_nets $name]} {
                puts "eco: clock net $name open after detailed routing, routed again"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

# Size up the buffers that the extracted wires leave over the slew limit, and buffer the
# logic gates that drive such wires
# repair_design judges a net that has no estimate of its own as wire-free (EST-0027), so it
# passes long nets with few loads that the extraction reads over the limit (57 pins at slow
# after two passes in a trial on the third routed database, most on buffer outputs). Each such
# buffer or inverter takes the size two steps up. A logic gate has no size that drives a long
# wire: in the fourth routed run two sg13g2_a21oi_2 outputs drove 765 and 756 um of Metal4 and
# Metal5 around an SRAM (230 um apart as the crow flies, 0.40 ns estimated before routing,
# 1.16 ns extracted), since the route stage split their nets with a wire buffer on the straight
# line and the global router took the first part round the macro. Such a gate gets a buffer
# beside its output, which then drives the wire; only the gate's net is routed again.
proc size_up_slow_drivers {corner pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [regexp -all -inline -line {^\S+\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
        set pin [get_pins -quiet [lindex $line 0]]
        if {[llength $pin] != 1} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name $driver] $driver
        }
    }
    set sized 0
    set buffered 0
    dict for {name driver} $drivers {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[[sta::sta_to_db_inst $cell] isDoNotTouch] || ![regexp {^(.*_)(\d+)$} $master -> family drive]} {
            continue
        }
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            set box [[sta::sta_to_db_pin $driver] getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            insert_buffer -buffer_cell $::slew_buffer_cell -net [get_full_name [get_nets -of_objects $driver]] -location [list $x $y] \
                -buffer_name eco_${pass}_slew_$buffered -net_name eco_${pass}_slew_net_$buffered
            incr buffered
            continue
        }
        set sizes {}
        foreach lib_cell [get_lib_cells -quiet */${family}*] {
            if {[regexp {_(\d+)$} [get_name $lib_cell] -> size] && [get_name $lib_cell] eq "$family$size"} {
                lappend sizes $size
            }
        }
        set sizes [lsort -integer -unique $sizes]
        set index [lsearch $sizes $drive]
        set target [lindex $sizes [expr {min($index + 2, [llength $sizes] - 1)}]]
        if {$target > $drive} {
            replace_cell $cell [lindex [get_lib_cells */$family$target] 0]
            incr sized
        }
    }
    puts "eco: [dict size $drivers] drivers over the slew limit at $corner, $sized buffers sized up, $buffered logic gates buffered"
}

# Keep signals on Metal2 to Metal5 and the clock trunk on Metal4 and Metal5
set_routing_layers -signal [join $signal_layers -] -clock [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
use_repair_cells

set extracted 0
for {set pass 1} {$pass <= $passes + $extra_passes} {incr pass} {

    # Decide what to repair
    # A setup miss beyond the ECO's reach is left to the RTL or the placement, so that the
    # stage still hands on a routed database. A pass beyond the planned ones runs only for a
    # slew, capacitance or setup miss, and repairs setup by sizing alone.
    set setup_slack [sta::worst_slack -max]
    set repair_setup [expr {$setup_slack < 0 && $setup_slack >= -$setup_reach}]
    set repair_hold [expr {[sta::worst_slack -min] < $hold_margin}]
    set repair_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
    if {$pass > $passes && !$repair_electrical && !$repair_setup} {
        break
    }
    if {$pass > $passes} {
        puts [format "eco: pass %d, beyond the planned %d, for %d slew and %d capacitance misses and setup slack %.3f ns" \
            $pass $passes [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $setup_slack]
    }
    if {$setup_slack < -$setup_reach} {
        puts [format "eco: pass %d, setup misses by %.3f ns, beyond the reach of %.3f ns" $pass [expr {-$setup_slack}] $setup_reach]
    }
    if {!$repair_setup && !$repair_hold && !$repair_electrical} {
        puts "eco: pass $pass, nothing to repair"
        break
    }
    puts "eco: pass $pass repairs[expr {$repair_electrical ? " slew and capacitance" : ""}][expr {$repair_setup ? " setup" : ""}][expr {$repair_hold ? " hold" : ""}]"

    # Note every cell before the repair
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [cell_state $inst]
    }

    # Repair on the extracted parasitics
    # Slew and capacitance come first, with a margin, since a new net is read without
    # wire until it is routed. Hold is repaired with the test inputs free, so that the scan
    # shift paths are repaired too, and the SRAM inputs get their own delay cells first.
    remove_fillers
    global_route -start_incremental
    if {$repair_electrical} {
        repair_design -slew_margin $slew_margin -cap_margin $slew_margin
        size_up_slow_drivers slow $pass
    }
    if {$repair_setup} {
        if {$pass == 1} {
            repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
        } else {
            repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose \
                -skip_buffering -skip_buffer_removal -skip_gate_cloning
        }
    }
    if {$repair_hold} {
        repair_macro_hold eco_${pass} $hold_margin {}
        unset_case_analysis [get_ports $test_inputs]
        repair_timing -hold -hold_margin $hold_margin -verbose
        set_case_analysis 0 [get_ports $test_inputs]
    }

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

    # Take the wires off every net whose pins changed or moved
    # A cell with a new master or place changes every net on it. A cell that kept both
    # changes only the nets of its reconnected pins, old and new, so that a register with a
    # hold buffer at its data pin keeps its clock net.
    set touched [dict create]
    set changed_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [cell_state $inst]
        if {[dict exists $before $name]} {
            set old [dict get $before $name]
            if {$old eq $state} {
                continue
            }
            if {[lrange $old 0 1] eq [lrange $state 0 1]} {
                foreach old_net [lindex $old 2] new_net [lindex $state 2] {
                    if {$old_net ne $new_net} {
                        lappend changed_nets $old_net $new_net
                    }
                }
                continue
            }
        }
        lappend changed_nets {*}[lindex $state 2]
    }
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} {
            lappend changed_nets {*}[lindex [dict get $before $name] 2]
        }
    }
    foreach name $changed_nets {
        set net [expr {$name eq "" ? "NULL" : [$block findNet $name]}]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        if {[dict exists $clock_nets $name]} {
            puts "eco: clock net $name has changed pins, routed again"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: pass $pass reroutes [dict size $touched] nets"

    # Route the changed nets globally, leaving every other global route as it is
    # The detailed router clears what little congestion the incremental global route leaves,
    # and a detailed-route marker still stops the stage. No congestion report is asked for,
    # since the incremental route wrote it under a garbled file name in the working folder.
    global_route -end_incremental -allow_congestion

    # Route in detail and extract
    route_changes $pass
    set extracted 1
    if {[file exists $out_dir/drc.rpt] && [file size $out_dir/drc.rpt] > 0} {
        fail "detailed routing left violations, see $out_dir/drc.rpt"
    }
    report_corners "pass $pass, extracted"
}

# Extract a database that no pass changed
if {!$extracted} {
    extract_corners
    set open [open_nets]
    if {[dict size $open]} {
        fail "[dict size $open] nets open in the routed database: [lrange [dict keys $open] 0 19]"
    }
}

# End only with no slew or capacitance miss on the extracted wires
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
if {$slew_misses + $capacitance_misses > 0} {
    fail "$slew_misses slew and $capacitance_misses capacitance misses left after [expr {$pass - 1}] passes"
}

# Name the clock nets whose routing changed
set changed {}
dict for {name net} $clock_nets {
    if {[wire_signature $net] ne [dict get $clock_wires $name]} {
        lappend changed $name
    }
}
puts "eco: [llength $changed] clock nets with changed routing[expr {[llength $changed] ? ": [join $changed]" : ""}]"

# Check antennas, placement and routing markers once more
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
if {$antenna_nets} {
    fail "$antenna_nets nets break the antenna rules, see $out_dir/antenna.rpt"
}
if {[file exists $out_dir/drc.rpt] && [file size $out_dir/drc.rpt] > 0} {
    fail "detailed routing left violations, see $out_dir/drc.rpt"
}
check_placement

# Release the clock network and save the database
dict for {name net} $clock_nets {
    $net setDoNotTouch 0
}
dict for {name inst} $clock_cells {
    $inst setDoNotTouch 0
}
report_stage $stage $start
write_stage $stage/$design
write_def $out_dir/$design.def

# Check the result one corner and mode a session, and the clock tree
set session_hold_fast [sta::worst_slack -min -scene fast]
source flow/eco_check.tcl
