# Privet-EC held routing: hold every routed net as special wiring but the ones to route
# (flow/held.tcl). Reads HELD_DIR/base.def and HELD_DIR/route.txt (one net a line), takes the
# wires off the listed nets, makes every other routed net special with each segment, via and
# minimum-area patch a special shape (the trunk's Metal4 and Metal5 shapes grown by the rule's
# extra spacing) and writes HELD_DIR/held.def.
source flow/common.tcl
set dir $::env(HELD_DIR)
read_kit
read_def $dir/base.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set to_route [dict create]
set handle [open $dir/route.txt]
while {[gets $handle name] >= 0} {
    if {$name ne ""} { dict set to_route $name 1 }
}
close $handle
set rule [$block findNonDefaultRule clock_trunk]
set trunk_grow {}
foreach name {Metal4 Metal5} {
    set layer [$tech findLayer $name]
    dict set trunk_grow $name [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
}
set held [dict create]
set freed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {[dict exists $to_route [$net getName]]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr freed
        continue
    }
    if {$wire eq "NULL"} { continue }
    set net_rule [$net getNonDefaultRule]
    set grow [expr {$net_rule ne "NULL" && [$net_rule getName] eq "clock_trunk" ? $trunk_grow : {}}]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $pshape]} {
            set shape [$pshape cget -shape]
            if {[$shape isVia]} {
                set point [$pshape cget -point]
                set x [$point getX]
                set y [$point getY]
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via $x $y NONE
                if {$grow eq ""} { continue }
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || ![dict exists $grow [$layer getName]]} { continue }
                    set g [dict get $grow [$layer getName]]
                    odb::dbSBox_create $swire $layer [expr {[$box xMin] + $x - $g}] [expr {[$box yMin] + $y - $g}] \
                        [expr {[$box xMax] + $x + $g}] [expr {[$box yMax] + $y + $g}] NONE
                }
            } else {
                set layer [$shape getTechLayer]
                set g [expr {[dict exists $grow [$layer getName]] ? [dict get $grow [$layer getName]] : 0}]
                odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $g}] [expr {[$shape yMin] - $g}] \
                    [expr {[$shape xMax] + $g}] [expr {[$shape yMax] + $g}] NONE
            }
        }
    }
    dict set held [$net getName] [list $swire $grow]
    odb::dbWire_destroy $wire
    $net setNonDefaultRule NULL
    $net setSpecial
}
if {$freed != [dict size $to_route]} {
    fail "[expr {[dict size $to_route] - $freed}] listed nets are not in the layout"
}

# The minimum-area patches, which the path iterator leaves out, from the DEF
set patches 0
set handle [open $dir/base.def]
set in_nets 0
set current ""
while {[gets $handle line] >= 0} {
    if {!$in_nets} {
        set in_nets [string match "NETS *" $line]
        continue
    }
    if {[string match "END NETS*" $line]} { break }
    if {[regexp {^\s*- (\S+)} $line -> name]} { set current $name; continue }
    if {[string first RECT $line] < 0 || ![dict exists $held $current]} { continue }
    set found [regexp -all -inline {(\w+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line]
    if {[llength $found] != 8 * [regexp -all RECT $line]} {
        fail "unread patch in $dir/base.def: $line"
    }
    foreach {-> layer_name x y dx1 dy1 dx2 dy2} $found {
        lassign [dict get $held $current] swire grow
        set g [expr {[dict exists $grow $layer_name] ? [dict get $grow $layer_name] : 0}]
        odb::dbSBox_create $swire [$tech findLayer $layer_name] [expr {$x + $dx1 - $g}] [expr {$y + $dy1 - $g}] \
            [expr {$x + $dx2 + $g}] [expr {$y + $dy2 + $g}] NONE
        incr patches
    }
}
close $handle
write_def $dir/held.def
puts "held: done, [dict size $held] nets held with $patches patches, $freed listed nets to route"
