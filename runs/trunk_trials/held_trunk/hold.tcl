# Trial: make the routed trunk nets special, each shape a special wire, the Metal4 and Metal5
# shapes grown by the rule's extra spacing so that other nets keep the rule's spacing from them
source flow/common.tcl
set t0 [clock seconds]
read_kit
read_db $flow_dir/route/trunk.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grow_layers {Metal4 Metal5}
set shapes 0
set trunk_count 0
set held [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { puts "no wire on [$net getName]"; continue }
    incr trunk_count
    set grow {}
    foreach name $grow_layers {
        set layer [$tech findLayer $name]
        dict set grow $name [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
    }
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
# Add the minimum-area patches, which the path iterator leaves out and the Tcl interface reads
# only from the DEF: each is a RECT relative to a point of the net's wiring
set patches 0
set def_file [open $flow_dir/route/trunk.def]
set in_nets 0
set current ""
while {[gets $def_file line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1; continue }
    if {!$in_nets} { continue }
    if {[string match "END NETS*" $line]} { break }
    if {[regexp {^\s*- (\S+)} $line -> name]} { set current $name; continue }
    if {![dict exists $held $current]} { continue }
    foreach {-> layer_name x y dx1 dy1 dx2 dy2} [regexp -all -inline {(\w+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
        lassign [dict get $held $current] swire grow
        set layer [$tech findLayer $layer_name]
        set g [expr {[dict exists $grow $layer_name] ? [dict get $grow $layer_name] : 0}]
        odb::dbSBox_create $swire $layer [expr {$x + $dx1 - $g}] [expr {$y + $dy1 - $g}] [expr {$x + $dx2 + $g}] [expr {$y + $dy2 + $g}] NONE
        incr patches
    }
}
close $def_file
puts "minimum-area patches held: $patches"

# The DEF reader refuses a placement blockage that is both soft and partial, and placement
# blockages do not matter to routing: drop them from the scratch DEF
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
puts "held $trunk_count trunk nets as $shapes special shapes"
write_def $flow_dir/route/held.def
puts "hold took [expr {[clock seconds] - $t0}] s"
