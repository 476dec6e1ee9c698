# Privet-EC pin placement

source flow/common.tcl
set start [clock seconds]
read_stage 2_macros
set block [ord::get_db_block]

# Find the macros that bound the pin regions
foreach role [array names macro_role] {
    lassign $macro_role($role) master pattern
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            set box($role) [$inst getBBox]
        }
    }
}
proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Collect the ports of each side in bus order
proc side_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $matched]} {
            fail "no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}
set north [side_ports $north_pins]
set west [side_ports $west_pins]
set east [side_ports $east_pins]
set placed [concat $north $west $east]
foreach port [lmap port [all_inputs] {get_full_name $port}] {
    if {$port ni $placed} {
        fail "input $port has no side"
    }
}
foreach port [lmap port [all_outputs] {get_full_name $port}] {
    if {$port ni $placed} {
        fail "output $port has no side"
    }
}

# Spread one side's pins evenly over a span, on the tracks of their layer
proc spread_pins {names layer edge low high pitch} {
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        set offset [expr {round(($low + ($index + 0.5) * $step) / $pitch) * $pitch}]
        switch $edge {
            north {
                set location [list $offset $::die_y1]
                set size {0.2 1.0}
            }
            west {
                set location [list 0 $offset]
                set size {1.0 0.2}
            }
            east {
                set location [list $::die_x1 $offset]
                set size {1.0 0.2}
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set margin 10.0

# Put the register port, clocks, resets and test pins in the north gap, clk_core in its middle
# The clock pin stands above the die centre, where the trunk comes down.
set gap_x0 [expr {[microns [[set box(tap_bank_0)] xMax]] + $margin}]
set gap_x1 [expr {[microns [[set box(tap_bank_1)] xMin]] - $margin}]
set others [lsearch -all -inline -not -exact $north clk_core]
set middle [expr {[llength $others] / 2}]
set north [linsert $others $middle clk_core]
spread_pins $north $pin_layer_vertical north $gap_x0 $gap_x1 $track_pitch_x

# Move the clock pins up to the trunk's layer, in their places
foreach port $clock_pins {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    place_pin -pin_name $port -layer $clock_pin_layer -location [list $x $die_y1] -pin_size $clock_pin_size -force_to_die_boundary
}

# Put the west and east ports beside the upper band, between the middle strip and the tap banks
set band_y0 [expr {[microns [[set box(history_0)] yMax]] + $margin}]
set band_y1 [expr {[microns [[set box(tap_bank_0)] yMin]] - $margin}]
spread_pins $west $pin_layer_horizontal west $band_y0 $band_y1 $track_pitch_y
spread_pins $east $pin_layer_horizontal east $band_y0 $band_y1 $track_pitch_y

report_stage 3_pins $start
write_stage 3_pins
