# Privet-EC global placement

source flow/common.tcl
set start [clock seconds]
read_stage 5_pdn
read_constraints func
set_parasitics
set_dont_use $dont_use_cells

# Place for timing, wire length and routing
utl::teeStringBegin
global_placement -density $place_density -routability_driven -timing_driven -pad_left 1 -pad_right 1
set placement_log [utl::teeStringEnd]
estimate_parasitics -placement

# Connect the supplies of the buffers that timing-driven placement added
global_connect

# Release the capture flip-flops and soften the keep-outs
# The legalizer treats a partial blockage as a hard one and would push the capture flops out
# of the keep-out, so the blockages stay as soft ones once global placement has used them.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
foreach blockage [[ord::get_db_block] getBlockages] {
    $blockage setSoft
}

# Record the final overflow and the routing estimate
set overflow [lindex [regexp -all -inline -line {^\s*\d+ \|\s*([0-9.]+) \|} $placement_log] end]
set routing_overflow [lindex [regexp -all -inline {Total routing overflow: ([0-9.]+)} $placement_log] end]
set overflowed_tiles [lindex [regexp -all -inline {overflowed tiles: \d+ \(([0-9.]+)%\)} $placement_log] end]
set report [open $flow_dir/reports/global_place.txt w]
puts $report "density_overflow $overflow"
puts $report "routing_overflow $routing_overflow"
puts $report "overflowed_tiles_pct $overflowed_tiles"
close $report
puts "global placement: density overflow $overflow, routing overflow $routing_overflow, $overflowed_tiles% of tiles overflowed"

report_stage 6_global $start
write_stage 6_global
