# Privet-EC routing with held nets
#
# The detailed router reads the trunk's wires of rule clock_trunk back from a database at the
# default width and routes parts of them again, leaving them open (specification, "ECO"), and
# it routes trunk nets with Metal2 and Metal3 runs at their pins when they share a route with
# the signals. Here the router never sees a routed net as its own: the nets to route are routed
# in a session of their own, read from a DEF in which every other routed net is special wiring
# (each segment, via and minimum-area patch a special shape, the trunk's Metal4 and Metal5
# shapes grown by the rule's extra spacing), and their wiring is then read back into this
# session's database. Markers between a routed net and a held one name held nets, which are
# released into the next round. The trunk is never released.
#
# The stage that sources this file sets ::held_dir, its working folder.

set held_trunk_rule clock_trunk
set held_rounds {8 10 16 16 16 16}

# Run a session of its own on one of the held-routing scripts
proc held_child {script log} {
    set ::env(HELD_DIR) $::held_dir
    set failed [catch {exec openroad -no_init -threads $::threads -exit $script >& $log}]
    if {$failed || ![string match "*held: done*" [exec tail -n 3 $log]]} {
        fail "[file tail $script] failed, see $log"
    }
}

# The nets of the trunk rule
proc held_trunk_nets {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $::held_trunk_rule} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# Write this session's layout as the held sessions' input
# The DEF reader refuses a placement blockage that is both soft and partial, and placement
# blockages do not matter to routing, so they are left out of the copy.
proc held_write_base {} {
    set file $::held_dir/base.def
    write_def $file.full
    set handle [open $file.full]
    set out [open $file w]
    set skip 0
    while {[gets $handle line] >= 0} {
        if {[string match "BLOCKAGES *" $line]} {
            set skip 1
            continue
        }
        if {$skip} {
            if {[string match "END BLOCKAGES*" $line]} {
                set skip 0
            }
            continue
        }
        puts $out $line
    }
    close $handle
    close $out
    file delete $file.full
}

# Read the wiring of every net that has wiring in a DEF's NETS section, or of the named ones
# Each ROUTED, FIXED or NEW statement starts a path on its layer, under the net's non-default
# rule unless marked TAPER; points (with * for a repeated coordinate and an optional
# extension), vias and RECT patches follow. Anything else stops the stage. A net whose entry
# has no wiring keeps its wire. Returns the number of nets read.
proc held_import {def_file {names ""}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set count 0
    set handle [open $def_file]
    set in_nets 0
    set text ""
    set name ""
    while {1} {
        set more [expr {[gets $handle line] >= 0}]
        if {!$in_nets} {
            if {!$more} { break }
            set in_nets [string match "NETS *" $line]
            continue
        }
        set next_entry [expr {$more && [regexp {^\s*- (\S+)} $line -> next_name]}]
        if {!$more || $next_entry || [string match "END NETS*" $line]} {
            if {$name ne "" && ($names eq "" || [dict exists $names $name])} {
                incr count [held_import_net $block $tech $name $text]
            }
            if {!$next_entry} { break }
            set name $next_name
            set text $line
            continue
        }
        append text " " $line
    }
    close $handle
    if {!$in_nets} {
        fail "no NETS section in $def_file"
    }
    return $count
}

proc held_import_net {block tech name text} {
    set start -1
    foreach type {ROUTED FIXED COVER} {
        if {$start < 0} { set start [string first "+ $type " $text] }
    }
    if {$start < 0} {
        return 0
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "held routing: net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set rule [$net getNonDefaultRule]
    set tokens [regexp -all -inline {\S+} [string range $text $start end]]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set index 0
    set total [llength $tokens]
    while {$index < $total} {
        set token [lindex $tokens $index]
        if {$token eq ";"} {
            break
        }
        if {$token eq "+"} {
            set wire_type [lindex $tokens [incr index]]
            if {$wire_type ni {ROUTED FIXED COVER}} {
                fail "held routing: $name: unread + $wire_type in the wiring"
            }
            set token NEW
        }
        if {$token eq "NEW"} {
            set layer [$tech findLayer [lindex $tokens [incr index]]]
            if {$layer eq "NULL"} {
                fail "held routing: $name: no layer [lindex $tokens $index]"
            }
            incr index
            if {[lindex $tokens $index] eq "TAPER"} {
                incr index
                $encoder newPath $layer $wire_type
            } elseif {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
                $encoder newPath $layer $wire_type [$rule getLayerRule $layer]
            } else {
                $encoder newPath $layer $wire_type
            }
            continue
        }
        if {$token eq "("} {
            set values {}
            while {[set value [lindex $tokens [incr index]]] ne ")"} {
                lappend values $value
            }
            incr index
            lassign $values px py ext
            if {$px ne "*"} { set x $px }
            if {$py ne "*"} { set y $py }
            if {$ext eq ""} {
                $encoder addPoint $x $y
            } else {
                # With three arguments the encoder takes the third as the extension
                $encoder addPoint $x $y $ext
            }
            continue
        }
        if {$token eq "RECT"} {
            if {[lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")"} {
                fail "held routing: $name: unread RECT"
            }
            $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
            incr index 7
            continue
        }
        if {[regexp {^[A-Za-z_][\w\[\]]*$} $token]} {
            set via [$tech findVia $token]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } elseif {[set via [$block findVia $token]] ne "NULL"} {
                $encoder addVia $via
            } else {
                fail "held routing: $name: no via $token"
            }
            incr index
            continue
        }
        fail "held routing: $name: unread token $token"
    }
    $encoder end
    return 1
}

# Route the nets without wires, and the named nets afresh, with every other net held
# Rounds release the held nets that the router's markers name, the trunk excepted; markers
# left after the last round stop the stage. Returns the number of nets read back.
proc held_route {names label} {
    set trunk [held_trunk_nets]
    held_write_base
    set to_route [dict create]
    foreach name $names {
        dict set to_route $name 1
    }
    set round 0
    foreach iterations $::held_rounds {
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
        set added 0
        foreach {-> name} [regexp -all -inline {net:(\S+)} $report] {
            # A supply net is never released; the net routed beside it moves instead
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
        puts "held routing: $label, round $round releases $added held nets"
    }
    if {$markers} {
        fail "held routing: $label: $markers markers after $round rounds, see $::held_dir/${label}_drc_$round.rpt"
    }
    unset ::env(END_ITER)
    set count [held_import $::held_dir/routed.def]
    puts "held routing: $label, $count nets read back"
    return $count
}

# Route the trunk alone on Metal4 and Metal5, and read its wiring back
proc held_route_trunk {} {
    write_db $::held_dir/pre.odb
    held_child flow/held_trunk.tcl $::held_dir/trunk.log
    set trunk [held_trunk_nets]
    set count [held_import $::held_dir/trunk.def $trunk]
    if {$count != [dict size $trunk]} {
        fail "held routing: $count of [dict size $trunk] trunk nets read back"
    }
    file delete $::held_dir/pre.odb
    puts "held routing: trunk of $count nets routed alone and read back"
}

# The nets whose pins a change touched, from the pin counts before and after
proc held_pin_counts {} {
    set counts [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set counts [$net getName] [llength [$net getITerms]]
    }
    return $counts
}
proc held_changed_nets {before} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $before $name] || [dict get $before $name] != [llength [$net getITerms]]} {
            lappend changed $name
        }
    }
    return $changed
}
