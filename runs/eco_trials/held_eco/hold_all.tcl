# Trial held_eco: hold every routed net as special wiring but the ones to route again
# Reads $flow_dir/base.def and the list $flow_dir/changed.txt (net name, then trunk or other);
# the other nets listed lose their wires, every other routed net becomes special with each
# segment, via and minimum-area patch a special shape, the trunk's Metal4 and Metal5 shapes
# grown by the rule's extra spacing. Writes $flow_dir/held.def.
source flow/common.tcl
set t0 [clock seconds]
read_kit
read_def $flow_dir/base.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set to_route [dict create]
foreach line [split [string trim [exec cat $flow_dir/changed.txt]] "\n"] {
    # Split by hand: a list reading would take the backslashes of escaped brackets
    set name [string range $line 0 [expr {[string last " " $line] - 1}]]
    set kind [string range $line [expr {[string last " " $line] + 1}] end]
    if {$kind eq "other"} { dict set to_route $name 1 }
}
set rule [$block findNonDefaultRule clock_trunk]
set trunk_grow {}
foreach name {Metal4 Metal5} {
    set layer [$tech findLayer $name]
    dict set trunk_grow $name [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
}
set held [dict create]
set shapes 0
set routed_again 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {[dict exists $to_route [$net getName]]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr routed_again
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
                incr shapes
                if {$grow eq ""} { continue }
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || ![dict exists $grow [$layer getName]]} { continue }
                    set g [dict get $grow [$layer getName]]
                    odb::dbSBox_create $swire $layer [expr {[$box xMin] + $x - $g}] [expr {[$box yMin] + $y - $g}] \
                        [expr {[$box xMax] + $x + $g}] [expr {[$box yMax] + $y + $g}] NONE
                    incr shapes
                }
            } else {
                set layer [$shape getTechLayer]
                set g [expr {[dict exists $grow [$layer getName]] ? [dict get $grow [$layer getName]] : 0}]
                odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $g}] [expr {[$shape yMin] - $g}] \
                    [expr {[$shape xMax] + $g}] [expr {[$shape yMax] + $g}] NONE
                incr shapes
            }
        }
    }
    dict set held [$net getName] [list $swire $grow]
    odb::dbWire_destroy $wire
    $net setNonDefaultRule NULL
    $net setSpecial
}
if {$routed_again != [llength [lsearch -all [split [exec cat $flow_dir/changed.txt] "\n"] "* other"]]} {
    error "$routed_again nets to route, not every listed one found"
}
puts "held [dict size $held] nets as $shapes special shapes, [expr {[clock seconds] - $t0}] s; $routed_again nets to route"

# Add the minimum-area patches of the held nets from the DEF
set patches 0
set def_file [open $flow_dir/base.def]
set in_nets 0
set current ""
while {[gets $def_file line] >= 0} {
    if {!$in_nets} {
        if {[string match "NETS *" $line]} { set in_nets 1 }
        continue
    }
    if {[string match "END NETS*" $line]} { break }
    if {[regexp {^\s*- (\S+)} $line -> name]} { set current $name; continue }
    if {[string first RECT $line] < 0 || ![dict exists $held $current]} { continue }
    foreach {-> layer_name x y dx1 dy1 dx2 dy2} [regexp -all -inline {(\w+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
        lassign [dict get $held $current] swire grow
        set g [expr {[dict exists $grow $layer_name] ? [dict get $grow $layer_name] : 0}]
        odb::dbSBox_create $swire [$tech findLayer $layer_name] [expr {$x + $dx1 - $g}] [expr {$y + $dy1 - $g}] \
            [expr {$x + $dx2 + $g}] [expr {$y + $dy2 + $g}] NONE
        incr patches
    }
}
close $def_file
puts "minimum-area patches held: $patches"
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
write_def $flow_dir/held.def
puts "hold took [expr {[clock seconds] - $t0}] s"
