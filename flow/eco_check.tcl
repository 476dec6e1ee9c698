# Privet-EC checks on the ECO result

# Views and sessions
# Each corner and mode is timed in a session of its own, as sign-off times them, since
# several corners in one session mix their clock latencies. The script runs itself again
# for each, with the corner and the mode in the environment.
set check_corners {slow typ fast}
set check_modes {func shift}
set corner_suffix(typ) typ_1p20V_25C
set macro_suffix(typ) typ_1p20V_25C

# Time one corner and mode
if {[info exists ::env(ECO_CHECK_CORNER)]} {
    source flow/common.tcl
    set corner $::env(ECO_CHECK_CORNER)
    set mode $::env(ECO_CHECK_MODE)
    read_db $flow_dir/eco/$design.odb
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    read_constraints $mode
    read_spef $flow_dir/eco/${design}_$corner.spef

    # Count the drivers whose loads the parasitics do not all reach
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "no parasitic annotation report"
    }

    # Count slew and capacitance violations
    set counts {}
    foreach check {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$check -violators
        lappend counts [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
    }

    set result [open $::env(ECO_CHECK_RESULT) w]
    puts $result [format "%s %s %.3f %.3f %.3f %.3f %d %d %d" $corner $mode \
        [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -min] {*}$counts $partial]
    close $result
    exit
}

# Run the sessions
if {![llength [info procs fail]]} {
    source flow/common.tcl
}
set check_dir $flow_dir/eco/check
file mkdir $check_dir
set rows {}
foreach corner $check_corners {
    foreach mode $check_modes {
        set log $check_dir/$corner.$mode.log
        set result_file $check_dir/$corner.$mode.txt
        file delete -force $result_file
        puts "eco check: timing $corner corner, $mode mode (log $log)"
        set ::env(ECO_CHECK_CORNER) $corner
        set ::env(ECO_CHECK_MODE) $mode
        set ::env(ECO_CHECK_RESULT) $result_file
        if {[catch {exec openroad -no_init -exit -threads $threads flow/eco_check.tcl >& $log} message]} {
            fail "eco check session $corner/$mode failed ($message), see $log"
        }
        if {![file exists $result_file]} {
            fail "eco check session $corner/$mode wrote no result, see $log"
        }
        set handle [open $result_file]
        set row [string trim [read $handle]]
        close $handle
        if {[llength $row] != 9} {
            fail "eco check session $corner/$mode wrote an unreadable result: $row"
        }
        lappend rows $row
    }
}
unset ::env(ECO_CHECK_CORNER) ::env(ECO_CHECK_MODE) ::env(ECO_CHECK_RESULT)

# Print the table
puts [format "%-6s %-6s %10s %10s %10s %10s %6s %6s %6s" corner mode setup_wns setup_tns hold_wns hold_tns slew cap open]
set failures {}
foreach row $rows {
    lassign $row corner mode setup_wns setup_tns hold_wns hold_tns slew cap partial
    puts [format "%-6s %-6s %10.3f %10.3f %10.3f %10.3f %6d %6d %6d" {*}$row]
    if {$partial} {
        lappend failures "$corner/$mode: $partial drivers with open loads"
    }
    if {$slew || $cap} {
        lappend failures "$corner/$mode: $slew slew and $cap capacitance misses"
    }
}

# Compare hold at fast with the repair session's figure
if {[info exists session_hold_fast]} {
    foreach row $rows {
        if {[lindex $row 0] eq "fast" && [lindex $row 1] eq "func"} {
            puts [format "eco check: hold at fast in func %.3f ns alone, %.3f ns in the repair session" [lindex $row 4] $session_hold_fast]
        }
    }
}

# Run the project's clock check on the result
set spef_files [join [lmap corner $check_corners {string cat $corner = $flow_dir/eco/${design}_$corner.spef}]]
set ::env(ODB) $flow_dir/eco/$design.odb
set ::env(SPEF_FILES) $spef_files
set ::env(SDC_FILES) "func=$sdc(func) shift=$sdc(shift)"
set ::env(CLOCK_REPORT_DIR) $check_dir/clock_tree
puts "eco check: running scripts/clock_tree_check.tcl (log $check_dir/clock_tree.log)"
set status [catch {exec openroad -exit -no_init -no_splash scripts/clock_tree_check.tcl >& $check_dir/clock_tree.log} message]
set handle [open $check_dir/clock_tree.log]
set clock_log [read $handle]
close $handle
set verdict [regexp -inline -line {^(PASS|FAIL) clock_tree_check:.*$} $clock_log]
if {$status || ![llength $verdict] || [string match FAIL* [lindex $verdict 0]]} {
    foreach line [regexp -all -inline -line {^clock_tree_check: .*$} $clock_log] {
        puts $line
    }
    lappend failures "clock check [expr {[llength $verdict] ? [lindex $verdict 0] : "did not finish"}]"
} else {
    puts "eco check: [lindex $verdict 0]"
}

if {[llength $failures]} {
    fail "eco check: [join $failures {; }]"
}
puts "eco check: every corner and mode timed, no open net, no slew or capacitance miss, clock check passed"
