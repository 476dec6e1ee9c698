# Privet-EC floorplan

source flow/common.tcl
set start [clock seconds]

# Read the netlist
read_kit
read_verilog $flow_dir/synth/$design.v
link_design $design
read_constraints func

# Split the tie cells and remove the buffers that synthesis left
set tie_low_pin [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
set tie_high_pin [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
repair_tie_fanout [lindex $tie_low_pin 0]
repair_tie_fanout [lindex $tie_high_pin 0]
remove_buffers

# Sum the cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Place the fixed outline, with the core inside its margins
lassign $core_margin margin_x margin_y
lassign $die_size die_width die_height
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Make the tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Limit signal routing to Metal2 to Metal5
set_parasitics

# Report the outline
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/floorplan_outline.txt w]
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "aspect_ratio [format %.4f [expr {$die_width / $die_height}]]"
puts $report "core_um [format %.2f [ord::dbu_to_microns [$core dx]]] [format %.2f [ord::dbu_to_microns [$core dy]]]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization_pct [format %.2f $utilization_pct]"
close $report
puts "die [format %.2f $die_width] x [format %.2f $die_height] um, utilization [format %.2f $utilization_pct]%"
if {$utilization_pct > 100.0 * $utilization_ceiling} {
    fail "utilization [format %.2f $utilization_pct]% is over the ceiling of [expr {100.0 * $utilization_ceiling}]%"
}

report_stage 1_floorplan $start
write_stage 1_floorplan
