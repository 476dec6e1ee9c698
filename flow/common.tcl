# Privet-EC stage set-up

source flow/config.tcl
set_thread_count $threads

# Stop the stage with a message
proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# Read the technology, cells and macros at both corners
proc read_kit {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef [macro_lefs] {
        read_lef $lef
    }
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Read the previous stage's database
proc read_stage {name} {
    read_kit
    read_db $::flow_dir/$name.odb
}

# Write this stage's database
proc write_stage {name} {
    write_db $::flow_dir/$name.odb
    puts "wrote $::flow_dir/$name.odb"
}

# Keep the cells that no repair may use out of this session
proc use_repair_cells {} {
    set_dont_use [get_lib_cells [lmap cell $::repair_dont_use_cells {string cat */ $cell}]]
}

# Give each SRAM input pin its own hold delay (DR-7)
# A delay cell at the macro pin serves that pin alone. Left to repair_timing, the delay went
# onto the launching register's output in the first routed run, ahead of a setup-critical
# fan-out to 32 registers. Rounds go on while a pin misses the margin, each adding one cell
# a pin; the cells stand beside the pin once legalized. The prefix names the stage, and the
# estimate command brings the parasitics up to date after each round.
proc repair_macro_hold {prefix margin estimate {rounds 6}} {
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        set short {}
        foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
            foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
                if {[get_property $pin is_clock] || [get_nets -quiet -of_objects $pin] eq ""} {
                    continue
                }
                set slack [get_property $pin slack_min]
                if {$slack ne "" && $slack < $margin} {
                    lappend short $pin
                }
            }
        }
        if {![llength $short]} {
            break
        }
        foreach pin $short {
            set iterm [sta::sta_to_db_pin $pin]
            set box [$iterm getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            insert_buffer -buffer_cell $::hold_delay_cell -load_pins $pin -location [list $x $y] \
                -buffer_name ${prefix}_macro_hold_$added -net_name ${prefix}_macro_hold_net_$added
            incr added
        }
        eval $estimate
    }
    puts "macro hold: $added delay cells at SRAM input pins"
    return $added
}

# Read a mode's constraints and fail on any warning
# A name that matches nothing is only a warning in OpenSTA, so the read is captured and
# every STA warning or error in it stops the flow. With free set, the constraints leave the
# scan enable and test mode without case analysis, for repair.
proc read_constraints {mode {free 0}} {
    set ::free_test_inputs $free
    utl::teeStringBegin
    set failed [catch {read_sdc $::sdc($mode)} error]
    set captured [utl::teeStringEnd]
    if {$failed} {
        fail "$::sdc($mode): $error"
    }
    set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $captured]
    if {[llength $problems]} {
        fail "$::sdc($mode) does not read cleanly:\n[join $problems \n]"
    }
    puts "read $::sdc($mode) without warnings"
}

# Set the wire parasitics of the platform and the signal layers
# The estimate's signal wire values are the platform's, scaled to the routed design
# On the third routed run's database, extraction gave 1.25 times the capacitance that the
# placement estimate gave over a sample of 3,003 nets, and 1.5 times on nets over 50 fF.
proc set_parasitics {} {
    source $::rc_script
    set rc_file [open $::rc_script]
    set rc_text [read $rc_file]
    close $rc_file
    if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> resistance capacitance]} {
        fail "no signal wire values in $::rc_script"
    }
    set_wire_rc -signal -resistance [expr {$resistance * $::wire_scale}] -capacitance [expr {$capacitance * $::wire_scale}]
    set_routing_layers -signal [join $::signal_layers -]
    set_global_routing_layer_adjustment [join $::signal_layers -] $::routing_adjustment
}

# Write a short report of this stage
proc report_stage {name start} {
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } else {
            incr cells
            set area [expr {$area + $size}]
        }
    }
    set core [$block getCoreArea]
    set utilization 0.0
    if {[$core dx] > 0} {
        set utilization [expr {100.0 * ($area + $macro_area) / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]
    }
    set runtime [expr {[clock seconds] - $start}]
    file mkdir $::flow_dir/reports
    set report [open $::flow_dir/reports/$name.txt w]
    puts $report "stage $name"
    puts $report "runtime_s $runtime"
    puts $report "standard_cells $cells"
    puts $report "standard_cell_area_um2 [format %.1f $area]"
    puts $report "utilization_pct [format %.2f $utilization]"
    close $report
    puts "stage $name: $cells standard cells, [format %.0f $area] um2, utilization [format %.1f $utilization]%, $runtime s"
}
