# Privet-EC timing of the synthesized netlist

source flow/common.tcl
set out_dir $flow_dir/synth
if {[info exists ::env(SYNTH_DIR)] && $::env(SYNTH_DIR) ne ""} {
    set out_dir $::env(SYNTH_DIR)
}

# Read the netlist at the slow corner, without wires
read_lef $tech_lef
read_lef $cell_lef
foreach lef [macro_lefs] {
    read_lef $lef
}
foreach lib [corner_libs slow] {
    read_liberty $lib
}
read_verilog $out_dir/$design.v
link_design $design
read_constraints func

# Find the worst path into each register bus
# A path's depth counts the cells it passes, so a ripple shows as a long chain. Recovery
# checks are left out, since the reset network is not yet buffered.
set buses [dict create]
foreach pin [all_registers -data_pins] {
    if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
        continue
    }
    set bus [regsub -all {\[\d+\]} [regsub {/[A-Z_]+$} [get_full_name $pin] ""] {[*]}]
    dict lappend buses $bus $pin
}
set worst [dict create]
dict for {bus pins} $buses {
    set path_end [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    if {$path_end eq ""} {
        continue
    }
    set cells [expr {([llength [[$path_end path] pins]] - 1) / 2}]
    dict set worst $bus [list [expr {[$path_end slack] * 1e9}] [expr {[$path_end data_arrival_time] * 1e9}] $cells]
}

# Write the buses from the worst slack up
set report [open $out_dir/timing.txt w]
puts $report [format "%-70s %9s %9s %6s" endpoint slack_ns arrival_ns cells]
set rows [lsort -real -index 1 [lmap bus [dict keys $worst] {list $bus {*}[dict get $worst $bus]}]]
foreach row $rows {
    lassign $row bus slack arrival cells
    puts $report [format "%-70s %9.3f %9.3f %6d" $bus $slack $arrival $cells]
}
close $report
puts "synthesized netlist: worst setup slack [format %.3f [lindex $rows 0 1]] ns without wires, [llength $rows] register buses in $out_dir/timing.txt"
