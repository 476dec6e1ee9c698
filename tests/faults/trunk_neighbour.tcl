# deliberate test bug: a Metal4 wire inside the trunk's double spacing
# It adds a net whose Metal4 wire runs beside the first long Metal4 trunk wire of the clock
# port's net, 0.30 um away, which clears the layer's minimum space but not the rule's.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set net [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# Find a vertical Metal4 trunk wire at least 10 um long
set target ""
set iterator [odb::dbWirePathItr]
$iterator begin [$net getWire]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
while {$target eq "" && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
        set item [$shape cget -shape]
        if {[$item isVia] || [[$shape cget -layer] getName] ne "Metal4"} {
            continue
        }
        set box [$item getBox]
        if {[$box dy] >= 10 * $dbu && [$box dy] > [$box dx]} {
            set target $box
            break
        }
    }
}
if {$target eq ""} {
    puts "FAIL trunk_neighbour: no vertical Metal4 wire of 10 um on [$net getName]"
    exit 1
}

# Add the neighbour beside it
set width [$metal4 getWidth]
set gap [expr {round(0.30 * $dbu)}]
set x [expr {[$target xMax] + $gap + $width / 2}]
set neighbour [odb::dbNet_create $block trunk_neighbour]
set wire [odb::dbWire_create $neighbour]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $metal4 ROUTED
$encoder addPoint $x [expr {[$target yMin] + $width}]
$encoder addPoint $x [expr {[$target yMin] + $width + 8 * $dbu}]
$encoder end
puts [format "added net trunk_neighbour on Metal4 at x %.3f um, 0.30 um from [$net getName]" [expr {double($x) / $dbu}]]
file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
