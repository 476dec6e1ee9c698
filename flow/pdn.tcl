# Privet-EC power grid

source flow/common.tcl
set start [clock seconds]
read_stage 4_scan
set block [ord::get_db_block]

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal1 rails run under TopMetal1 straps, and Metal5 straps cross those straps. TopMetal2
# is left to the chip, and the block's supply pins are the TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 2.0}] -extend_to_boundary

# Place the Metal5 straps in rows, clear of the rail stacks
# A Metal5 strap over a rail of the other net would leave that rail no via stack to
# TopMetal1, and a strap over a rail of its own net left rails without a stack as well
# (PDN-0179), so each strap of a pair lies inside its own row. In the middle of the row, as in
# the second routed run, a strap stood 0.18 um from the Metal5 pad (0.62 um tall) of its own
# net's rail stack below it, which broke M5.b (0.21 um) at 724 places. The pair is moved
# 0.3 um up, away from those pads, leaving 0.48 um to them and 1.28 um to the pads of the
# other net's rail above.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set strap_shift 0.3
set strap_offset [expr {10 * $row_height + ($row_height - $strap_m5_width) / 2.0 + $strap_shift}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_offset -spacing [expr {$row_height - $strap_m5_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross every macro with Metal5 straps
# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4, so Metal5 straps over
# each macro join them to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# Check every supply pin and both nets
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} error]} {
        fail "power grid of $net: $error"
    }
}

# Keep TopMetal2 empty
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getName] eq "TopMetal2"} {
                fail "supply net [$net getName] has a shape on TopMetal2"
            }
        }
    }
}

report_stage 5_pdn $start
write_stage 5_pdn
