# Privet-EC held routing that widens a stuck release

# A marker can name only nets that already route. In run eighth_route a short between pins A1
# and A2 of one sg13g2_o21ai_1 stayed for three rounds, because the held wires of the cells
# around it left the two pins no other access. Where a round's markers name no held net, the
# ECO's rounds therefore release every signal net of the cells within held_widen_margin of each
# marker, the trunk excepted. The route stage keeps held_route (flow/held.tcl) as it is.

set held_widen_margin 5.0

# Rounds of the ECO's held routes, two more than the route stage's for the widened releases
set held_widen_rounds {8 10 16 16 16 16 16 16}

# Name the signal nets of the cells near each marker of a router report
proc held_marker_neighbours {report trunk} {
    set block [ord::get_db_block]
    set margin [expr {round($::held_widen_margin * [$block getDbUnitsPerMicron])}]
    set units [$block getDbUnitsPerMicron]
    set names [dict create]
    set number {([-0-9.]+)}
    set pattern "bbox = \\($number, $number\\) - \\($number, $number\\)"
    foreach {-> x0 y0 x1 y1} [regexp -all -inline $pattern $report] {
        set left [expr {round($x0 * $units) - $margin}]
        set bottom [expr {round($y0 * $units) - $margin}]
        set right [expr {round($x1 * $units) + $margin}]
        set top [expr {round($y1 * $units) + $margin}]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {![dict exists $trunk [$net getName]]} {
                    dict set names [$net getName] 1
                }
            }
        }
    }
    return [dict keys $names]
}

# Route as held_route does, widening the release where the markers name no held net
proc held_route_widening {names label} {
    set trunk [held_trunk_nets]
    held_write_base
    set to_route [dict create]
    foreach name $names {
        dict set to_route $name 1
    }
    set round 0
    foreach iterations $::held_widen_rounds {
        incr round
        set handle [open $::held_dir/route.txt w]
        foreach name [dict keys $to_route] {
            puts $handle $name
        }
        close $handle
        set ::env(END_ITER) $iterations
        held_child flow/held_hold.tcl $::held_dir/${label}_hold_$round.log
        held_child flow/held_route.tcl $::held_dir/${label}_route_$round.log
        file copy -force $::held_dir/drc.rpt $::held_dir/${label}_drc_$round.rpt
        set report [exec cat $::held_dir/drc.rpt]
        set markers [regexp -all {violation type} $report]
        puts "held routing: $label, round $round, [dict size $to_route] nets named, $markers markers"
        if {!$markers} {
            break
        }

        # Release the held nets that the markers name
        set added 0
        foreach {-> name} [regexp -all -inline {net:(\S+)} $report] {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[dict exists $trunk $name]} {
                fail "held routing: $label: a marker names the trunk net $name, see $::held_dir/${label}_drc_$round.rpt"
            }
            if {![dict exists $to_route $name]} {
                dict set to_route $name 1
                incr added
            }
        }

        # Release the nets of the cells around the markers when they name no held net
        if {!$added} {
            foreach name [held_marker_neighbours $report $trunk] {
                if {![dict exists $to_route $name]} {
                    dict set to_route $name 1
                    incr added
                }
            }
            puts "held routing: $label, round $round releases $added nets of the cells near its markers"
        } else {
            puts "held routing: $label, round $round releases $added held nets"
        }
    }
    if {$markers} {
        fail "held routing: $label: $markers markers after $round rounds, see $::held_dir/${label}_drc_$round.rpt"
    }
    unset ::env(END_ITER)
    set count [held_import $::held_dir/routed.def]
    puts "held routing: $label, $count nets read back"
    return $count
}
