# Privet-EC receive clip hold, on the signed-off layout

source flow/common.tcl
set start [clock seconds]
set stage eco
set out_dir $flow_dir/$stage
file mkdir $out_dir
set start_odb build/flow/eco/$design.odb
if {[info exists ::env(CLIP_START)]} {
    set start_odb $::env(CLIP_START)
}

# Read the signed-off layout and the release constraints
read_kit
read_db $start_odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_constraints func
puts "clip: read $start_odb, [llength [$block getInsts]] cells"

# Settings
set prefix clip
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp
set search_rows 40
source flow/held.tcl
set held_dir $out_dir/held
file mkdir $held_dir

# Index the registers by the names that synthesis gave them
# A register that synthesis merged with an equal one keeps the name of one copy, so the
# engine step's bits 0, 2 and 3 go by engine_address[0..2], the port's ready flag by
# dither.port_ready, and the captured register address, data and group bit 0 by the level
# controller's copies of them. A register with a reset value of 1 is stored inverted. The
# database keeps the brackets of a bit's name escaped, as the netlist does.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_(S?DFF[A-Z]*)_([PN]*)([01]?)[PN]?_$} [$inst getName] -> base kind polarity value]} {
        dict set registers [string map {\\ {}} $base] [list $inst [expr {$value eq "1"}]]
    }
}
puts "clip: [dict size $registers] registers indexed"

proc register {name} {
    if {![dict exists $::registers $name]} {
        fail "no register $name in the layout"
    }
    return [lindex [dict get $::registers $name] 0]
}

# The output net of a register, which must be stored as its name says
proc register_net {name {inverted 0}} {
    lassign [dict get $::registers $name] inst stored_inverted
    if {$stored_inverted != $inverted} {
        fail "register $name is stored [expr {$stored_inverted ? "inverted" : "true"}], not as the change expects"
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        fail "register $name drives no net"
    }
    return $net
}

# Add a cell and its output net, and connect its inputs
# New cells and nets take the change's prefix; the new registers take the names that
# synthesis of the changed RTL gives them.
set added_cells {}
proc add_cell {master name inputs {output_pin ""} {output_name ""}} {
    set lib_master [$::db findMaster $master]
    if {$lib_master eq "NULL"} {
        fail "no cell $master"
    }
    set inst [odb::dbInst_create $::block $lib_master $name]
    if {$inst eq "NULL"} {
        fail "cannot add cell $name"
    }
    lappend ::added_cells $inst
    foreach {pin net} $inputs {
        join_pin [$inst findITerm $pin] $net
    }
    if {$output_pin eq ""} {
        return $inst
    }
    if {$output_name eq ""} {
        set output_name ${name}_net
    }
    set net [odb::dbNet_create $::block $output_name]
    join_pin [$inst findITerm $output_pin] $net
    return $net
}

# Connect a pin and note the net as changed
set touched [dict create]
proc join_pin {iterm net} {
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# Give a register a new data input, and return the old one
proc replace_data {register_name net} {
    set data [[register $register_name] findITerm D]
    set old [$data getNet]
    $data disconnect
    dict set ::touched [$old getName] 1
    join_pin $data $net
    return $old
}

# The net that a net's signal comes from through buffers
proc buffered_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} {
            return $net
        }
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL"} {
            return $net
        }
        set net $input
    }
    fail "no source found for [$net getName] through 40 buffers"
}

# A net with the same signal as a register pin's net and a load to spare
# The kit's cells allow 8 loads, the clock tree's buffers included. The neighbour's own net
# comes first; else the nearest other buffered copy of the same signal on registers' pins of
# that name, by the distance from its driver to the neighbour.
set fanout_limit 8
proc spare_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {[llength [$net getITerms]] - 1 < $::fanout_limit} {
        return $net
    }
    set source [buffered_source $net]
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance inf
    foreach {name entry} $::registers {
        set other [[lindex $entry 0] findITerm $pin]
        if {$other eq "NULL"} {
            continue
        }
        set candidate [$other getNet]
        if {$candidate eq "NULL" || [$candidate getFirstOutput] eq "NULL"
                || [llength [$candidate getITerms]] - 1 >= $::fanout_limit
                || [buffered_source $candidate] ne $source} {
            continue
        }
        lassign [[[$candidate getFirstOutput] getInst] getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        fail "no copy of [$net getName] with a load to spare for a register beside [$inst getName]"
    }
    return $best
}

# Add a scan register on the clock, reset and scan enable of a neighbour, and in its chain
# The new register takes a leaf clock net, reset net and scan enable net of the neighbour's
# own signals, each with a load to spare, and goes into the neighbour's chain just ahead of
# it, so that the chain grows by one.
proc add_register {name neighbour data} {
    set next [register $neighbour]
    set name [string map {[ \\[ ] \\]} $name]
    set inst [add_cell sg13g2_sdfrbpq_1 $name [list \
        D $data \
        CLK [spare_net $next CLK] \
        RESET_B [spare_net $next RESET_B] \
        SCE [spare_net $next SCE] \
        SCD [[$next findITerm SCD] getNet]]]
    regexp {^(.*)\$_} $name -> base
    set output [odb::dbNet_create $::block $base]
    join_pin [$inst findITerm Q] $output
    [$next findITerm SCD] disconnect
    join_pin [$next findITerm SCD] $output
    puts "clip: register $base on [[[$inst findITerm CLK] getNet] getName], ahead of $neighbour in its chain"
    return $output
}

# Detect a full-scale receive sample on the port registers
# I or Q at 0x800 or 0x7ff: bits 10:0 all zero under a set sign, or all one under a clear one.
proc full_scale {part} {
    for {set bit 0} {$bit < 12} {incr bit} {
        set b($bit) [register_net pass.port_${part}\[$bit\]]
    }
    set zero_low [add_cell sg13g2_nor4_1 ${::prefix}_${part}_zero_low [list A $b(0) B $b(1) C $b(2) D $b(3)] Y]
    set zero_middle [add_cell sg13g2_nor4_1 ${::prefix}_${part}_zero_middle [list A $b(4) B $b(5) C $b(6) D $b(7)] Y]
    set zero_high [add_cell sg13g2_nor3_1 ${::prefix}_${part}_zero_high [list A $b(8) B $b(9) C $b(10)] Y]
    set ones_low [add_cell sg13g2_and4_1 ${::prefix}_${part}_ones_low [list A $b(0) B $b(1) C $b(2) D $b(3)] X]
    set ones_middle [add_cell sg13g2_and4_1 ${::prefix}_${part}_ones_middle [list A $b(4) B $b(5) C $b(6) D $b(7)] X]
    set ones_high [add_cell sg13g2_and3_1 ${::prefix}_${part}_ones_high [list A $b(8) B $b(9) C $b(10)] X]
    set zero [add_cell sg13g2_and3_1 ${::prefix}_${part}_zero [list A $zero_low B $zero_middle C $zero_high] X]
    set ones [add_cell sg13g2_and3_1 ${::prefix}_${part}_ones [list A $ones_low B $ones_middle C $ones_high] X]
    return [add_cell sg13g2_mux2_1 ${::prefix}_${part}_full_scale [list A0 $ones A1 $zero S $b(11)] X]
}

# Flag a full-scale sample
set full_scale_i [full_scale i]
set full_scale_q [full_scale q]
set full_scale [add_cell sg13g2_or2_1 ${prefix}_full_scale [list A $full_scale_i B $full_scale_q] X]

# Find the accept edge: a valid sample while ready, 8 edges after the last one
# Bit 3 of the edge count is stored inverted, so the NOR takes it as it is.
set sample_load [add_cell sg13g2_nor4_1 ${prefix}_sample_load [list \
    A [register_net pass.edges_since_accept\[3\] 1] \
    B [register_net pass.edges_since_accept\[2\]] \
    C [register_net pass.edges_since_accept\[1\]] \
    D [register_net pass.edges_since_accept\[0\]]] Y]
set rx_clip_set [add_cell sg13g2_and4_1 ${prefix}_rx_clip_set [list \
    A [register_net pass.port_valid] B [register_net dither.port_ready] C $sample_load D $full_scale] X]

# Capture a step size of 0 for a full-scale sample
set keep_step [add_cell sg13g2_nand2_1 ${prefix}_keep_step [list A $sample_load B $full_scale] Y]
for {set bit 0} {$bit < 8} {incr bit} {
    set gated [odb::dbNet_create $block ${prefix}_sample_mu_${bit}_net]
    set old [replace_data pass.sample_mu\[$bit\] $gated]
    set gate [add_cell sg13g2_and2_1 ${prefix}_sample_mu_$bit [list A $old B $keep_step]]
    join_pin [$gate findITerm X] $gated
}

# Carry the clip flag with the pass to the correlator's decision
# Each register holds its value until the load of its stage, as the sample's subband does.
set sample_clip_data [odb::dbNet_create $block ${prefix}_sample_clip_data]
set sample_clip [add_register {pass.sample_clip$_DFFE_PN0P_} pass.sample_mu\[0\] $sample_clip_data]
add_cell sg13g2_mux2_1 ${prefix}_sample_clip_load [list A0 $sample_clip A1 $full_scale S $sample_load]
join_pin [[$block findInst ${prefix}_sample_clip_load] findITerm X] $sample_clip_data

set out_clip_data [odb::dbNet_create $block ${prefix}_out_clip_data]
set out_clip [add_register {pass.out_clip$_DFFE_PN0P_} pass.out_subband\[0\] $out_clip_data]
add_cell sg13g2_mux2_1 ${prefix}_out_clip_load [list A0 $out_clip A1 $sample_clip S [register_net pass.sample_token\[8\]]]
join_pin [[$block findInst ${prefix}_out_clip_load] findITerm X] $out_clip_data

set update_clip_data [odb::dbNet_create $block ${prefix}_update_clip_data]
set update_clip [add_register {correlator.update_clip$_DFFE_PN0P_} correlator.update_subband\[0\] $update_clip_data]
add_cell sg13g2_mux2_1 ${prefix}_update_clip_load [list A0 $update_clip A1 $out_clip S [register_net pass.pass_token\[13\]]]
join_pin [[$block findInst ${prefix}_update_clip_load] findITerm X] $update_clip_data

# Find a full queue: an update waits while the engine runs short of its last access
set engine_running [add_cell sg13g2_nand4_1 ${prefix}_engine_running [list \
    A [register_net correlator.engine_address\[0\]] B [register_net correlator.engine_step\[1\]] \
    C [register_net correlator.engine_address\[1\]] D [register_net correlator.engine_address\[2\]]] Y]
set queue_full [add_cell sg13g2_and3_1 ${prefix}_queue_full [list \
    A [register_net correlator.queue_valid] B [register_net correlator.engine_busy] C $engine_running] X]

# Keep a clipped update out of the queue and out of the skip count
set queue_kept [add_cell sg13g2_nand2b_1 ${prefix}_queue_kept [list A_N $queue_full B $update_clip] Y]
set queue_data [odb::dbNet_create $block ${prefix}_queue_valid_data]
set old [replace_data correlator.queue_valid $queue_data]
add_cell sg13g2_and2_1 ${prefix}_queue_valid [list A $old B $queue_kept]
join_pin [[$block findInst ${prefix}_queue_valid] findITerm X] $queue_data

set skip_data [odb::dbNet_create $block ${prefix}_skip_data]
set old [replace_data corr_skip_set $skip_data]
add_cell sg13g2_nor2b_1 ${prefix}_skip [list A $update_clip B_N $old]
join_pin [[$block findInst ${prefix}_skip] findITerm Y] $skip_data

# Clear the due flag of a clipped update that would have been skipped
# Only a due subband of a full queue keeps its flag today, so only that case changes. The
# subband is decoded in two groups, bits 1:0 with the clipped update and bits 4:2.
set clip_wait [add_cell sg13g2_nand3_1 ${prefix}_clip_wait [list \
    A $update_clip B [register_net correlator.update_valid] C $queue_full] Y]
for {set bit 0} {$bit < 5} {incr bit} {
    set subband($bit) [register_net correlator.update_subband\[$bit\]]
    set subband_inverted($bit) [add_cell sg13g2_inv_1 ${prefix}_subband_inverted_$bit [list A $subband($bit)] Y]
}
for {set low 0} {$low < 4} {incr low} {
    set literals {}
    foreach bit {0 1} {
        lappend literals [expr {($low >> $bit) & 1 ? $subband_inverted($bit) : $subband($bit)}]
    }
    set low_select($low) [add_cell sg13g2_nor3_1 ${prefix}_due_low_$low [list A $clip_wait B [lindex $literals 0] C [lindex $literals 1]] Y]
}
for {set high 0} {$high < 8} {incr high} {
    set literals {}
    foreach bit {2 3 4} {
        lappend literals [expr {($high >> ($bit - 2)) & 1 ? $subband_inverted($bit) : $subband($bit)}]
    }
    set high_select($high) [add_cell sg13g2_nor3_1 ${prefix}_due_high_$high [list A [lindex $literals 0] B [lindex $literals 1] C [lindex $literals 2]] Y]
}
for {set s 0} {$s < 32} {incr s} {
    set name correlator.due\[$s\]
    set inverted [lindex [dict get $registers $name] 1]
    set due [register_net $name $inverted]
    set data [odb::dbNet_create $block ${prefix}_due_${s}_data]
    set old [replace_data $name $data]
    if {$inverted} {
        set keep [add_cell sg13g2_nand3b_1 ${prefix}_due_keep_$s [list A_N $due B $low_select([expr {$s & 3}]) C $high_select([expr {$s >> 2}])] Y]
        add_cell sg13g2_nand2b_1 ${prefix}_due_$s [list A_N $old B $keep]
        join_pin [[$block findInst ${prefix}_due_$s] findITerm Y] $data
    } else {
        set keep [add_cell sg13g2_nand3_1 ${prefix}_due_keep_$s [list A $due B $low_select([expr {$s & 3}]) C $high_select([expr {$s >> 2}])] Y]
        add_cell sg13g2_and2_1 ${prefix}_due_$s [list A $old B $keep]
        join_pin [[$block findInst ${prefix}_due_$s] findITerm X] $data
    }
}

# Hold the clip flag in STATUS bit 5, cleared by a write of 1 to STATUS
# The write decode repeats the one of the other status bits: address 0x02, a committed write.
set address {}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend address [register_net level.subband_write_index\[$bit\]]
}
set address_one [add_cell sg13g2_nand2b_1 ${prefix}_status_address_one [list A_N [lindex $address 0] B [lindex $address 1]] Y]
set address_low [add_cell sg13g2_nor3_1 ${prefix}_status_address_low [list A [lindex $address 2] B [lindex $address 3] C $address_one] Y]
set group_zero [add_cell sg13g2_nor3_1 ${prefix}_status_group_zero [list \
    A [register_net regs.address_group\[1\]] B [register_net regs.address_group\[2\]] C [register_net level.subband_write_is_mu]] Y]
set group_other [add_cell sg13g2_inv_1 ${prefix}_status_group_other [list A $group_zero] Y]
set commit [add_cell sg13g2_and2_1 ${prefix}_status_commit [list A [register_net regs.request_seen] B [register_net regs.commit_due]] X]
set no_write [add_cell sg13g2_nand2_1 ${prefix}_status_no_write [list A [register_net regs.captured_we] B $commit] Y]
set address_high [add_cell sg13g2_nor3_1 ${prefix}_status_address_high [list A [lindex $address 4] B $group_other C $no_write] Y]
set status_kept [add_cell sg13g2_nand3_1 ${prefix}_status_kept [list A $address_low B $address_high C [register_net level.subband_write_data\[5\]]] Y]
set status_data [odb::dbNet_create $block ${prefix}_status_5_data]
set status [add_register {regs.status[5]$_DFF_PN0_} regs.status\[4\] $status_data]
add_cell sg13g2_a21o_1 ${prefix}_status_5 [list A1 $status A2 $status_kept B1 $rx_clip_set]
join_pin [[$block findInst ${prefix}_status_5] findITerm X] $status_data

# Read STATUS bit 5 with the other configuration registers
set status_read [add_cell sg13g2_and3_1 ${prefix}_status_read [list \
    A [register_net regs.read_config] B [register_net level.port_select\[2\]] C $status] X]
set pick_data [odb::dbNet_create $block ${prefix}_config_pick_5_data]
set old [replace_data regs.config_pick\[5\] $pick_data]
add_cell sg13g2_or2_1 ${prefix}_config_pick_5 [list A $old B $status_read]
join_pin [[$block findInst ${prefix}_config_pick_5] findITerm X] $pick_data

global_connect
puts "clip: [llength $added_cells] cells added"

# Place the new cells in fill sites near their pins, moving no other cell
# A cell goes where its pins' centre is, or as near as the fill allows: the fill cells that
# it covers are removed, and a fill cell that it covers in part is replaced by a smaller one
# on the sites left over. Cells are placed in the order added, and a cell whose pins are all
# on new cells takes the centre of those placed so far.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]
set fill_masters [dict create]
foreach master $fill_cells {
    set lib_master [$db findMaster $master]
    dict set fill_masters [expr {[$lib_master getWidth] / $site_width}] $lib_master
}
set fill_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        lassign [$inst getLocation] x y
        dict lappend fill_by_row $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
    }
}
foreach y [dict keys $fill_by_row] {
    dict set fill_by_row $y [lsort -integer -index 0 [dict get $fill_by_row $y]]
}
set removed_fill {}
set added_fill 0
set fill_names 0

# The centre of an instance's connected pins, on placed cells and at the targets of new ones
# Supply and clock nets, and nets of more than 16 pins such as resets and scan enables, do
# not pull a cell.
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $::target [$other_inst getName]]} {
                lassign [dict get $::target [$other_inst getName]] x y
            } elseif {[$other_inst getPlacementStatus] ne "NONE"} {
                set box [$other getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                continue
            }
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The best run of fill sites for a width, near a point
proc fill_site {width target_x target_y} {
    set best {}
    set best_cost inf
    set by_distance [lsort -integer -index 0 [lmap entry $::rows {list [expr {abs([lindex $entry 0] + $::row_height / 2 - $target_y)}] {*}$entry}]]
    foreach entry [lrange $by_distance 0 $::search_rows] {
        lassign $entry distance y row
        if {$distance >= $best_cost} {
            break
        }
        if {![dict exists $::fill_by_row $y]} {
            continue
        }
        set run_start -1
        set run_end -1
        foreach fill [concat [dict get $::fill_by_row $y] {{-1 0 {}}}] {
            lassign $fill x w
            if {$x == $run_end} {
                set run_end [expr {$x + $w}]
                continue
            }
            if {$run_start >= 0 && $run_end - $run_start >= $width} {
                set left [expr {$target_x - $width / 2}]
                set left [expr {$run_start + (($left - $run_start) / $::site_width) * $::site_width}]
                set left [expr {max($run_start, min($left, $run_end - $width))}]
                set cost [expr {abs($left + $width / 2 - $target_x) + $distance}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $left $y $row]
                }
            }
            set run_start $x
            set run_end [expr {$x + $w}]
        }
    }
    return $best
}

# Put a cell on fill sites, removing the fill under it and filling what is left over
proc place_on_fill {inst target} {
    set width [[$inst getMaster] getWidth]
    set spot [fill_site $width {*}$target]
    if {![llength $spot]} {
        fail "no fill sites for [$inst getName] near $target"
    }
    lassign $spot left y row
    set right [expr {$left + $width}]
    set kept {}
    foreach fill [dict get $::fill_by_row $y] {
        lassign $fill x w name
        if {$x + $w <= $left || $x >= $right} {
            lappend kept $fill
            continue
        }
        odb::dbInst_destroy [$::block findInst $name]
        if {[string match ${::prefix}_fill_* $name]} {
            incr ::added_fill -1
        } else {
            lappend ::removed_fill $name
        }
        foreach {from to} [list $x $left $right [expr {$x + $w}]] {
            for {set site $from} {$site < $to} {incr site $::site_width} {
                set fill_name ${::prefix}_fill_$::fill_names
                incr ::fill_names
                incr ::added_fill
                set filler [odb::dbInst_create $::block [dict get $::fill_masters 1] $fill_name]
                $filler setOrient [$row getOrient]
                $filler setLocation $site $y
                $filler setPlacementStatus PLACED
                lappend kept [list $site $::site_width $fill_name]
            }
        }
    }
    dict set ::fill_by_row $y [lsort -integer -index 0 $kept]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
}

# Find each new cell's place from its pins, the new cells' places included
# Repeated rounds pull a chain of new cells between its placed ends.
set target [dict create]
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added_cells {
        set centre [pin_centre $inst]
        if {[llength $centre]} {
            dict set target [$inst getName] $centre
        }
    }
}
foreach inst $added_cells {
    if {![dict exists $target [$inst getName]]} {
        fail "new cell [$inst getName] has no placed neighbour"
    }
    lassign [dict get $target [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
    $inst setPlacementStatus PLACED
}

# Repair the change alone
# Every net but the new and changed ones is held, and every cell that is on none of them. A
# cell on a changed net stays free, since a held cell cannot have a pin reconnected
# (RSZ-3006), but an old one keeps its size: a wider cell would overlap its neighbours, so
# the repair's resizing of an old cell is undone and reported. Returns the repair's new cells.
proc repair_change {command} {
    set new_names [dict create]
    foreach inst $::added_cells {
        dict set new_names [$inst getName] 1
    }
    set names_before [dict create]
    set free_masters [dict create]
    set held_cells {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        dict set names_before $name 1
        if {[dict exists $new_names $name]} {
            continue
        }
        set on_change 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $::touched [$net getName]]} {
                set on_change 1
                break
            }
        }
        if {$on_change} {
            dict set free_masters $name [[$inst getMaster] getName]
        } elseif {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    set held_nets {}
    foreach net [$::block getNets] {
        if {![dict exists $::touched [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    uplevel #0 $command
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    set restored 0
    dict for {name master} $free_masters {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            fail "the repair removed the cell $name"
        }
        if {[[$inst getMaster] getName] ne $master} {
            puts "clip: the repair resized $name to [[$inst getMaster] getName], taken back to $master"
            $inst swapMaster [$::db findMaster $master]
            incr restored
        }
    }
    set repair_cells {}
    foreach inst [$::block getInsts] {
        if {![dict exists $names_before [$inst getName]]} {
            lappend repair_cells $inst
            lappend ::added_cells $inst
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set ::touched [$net getName] 1
                }
            }
        }
    }
    puts "clip: the repair added [llength $repair_cells] cells; [dict size $free_masters] old cells on changed nets kept their sizes, $restored taken back"
    return $repair_cells
}

# Put cells on the fill sites nearest their places, the widest first
proc place_cells {insts} {
    set by_width [lsort -integer -decreasing -index 0 [lmap inst $insts {list [[$inst getMaster] getWidth] $inst}]]
    foreach entry $by_width {
        set inst [lindex $entry 1]
        set box [$inst getBBox]
        place_on_fill $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    global_connect
}

# Take the wires off nets and route them with the trunk and every other net held
# Held nets that the router's markers name are routed again too, and count as changed.
# Antenna violations then get a diode beside the gate, placed on fill like any new cell.
proc route_nets {names label} {
    set trunk [held_trunk_nets]
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            fail "changed net $name is not in the layout"
        }
        if {[dict exists $trunk $name]} {
            fail "the change touches the trunk net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "clip: $label routes [llength $names] nets"
    route_released $label
    for {set round 0} {$round < 3} {incr round} {
        set report_file $::out_dir/${label}_antenna_$round.rpt
        set antenna_nets [check_antennas -report_file $report_file]
        if {!$antenna_nets} {
            break
        }
        set report [exec cat $report_file]
        set diodes 0
        foreach {-> name gate} [regexp -all -inline {Net: (\S+)\s+Pin:\s+(\S+)/} $report] {
            set net [$::block findNet $name]
            if {$net eq "NULL" || ![dict exists $::touched $name]} {
                fail "antenna violation on $name, which the change did not route"
            }
            set gate_inst [$::block findInst $gate]
            if {$gate_inst eq "NULL"} {
                fail "antenna report names the unknown cell $gate"
            }
            set box [$gate_inst getBBox]
            set diode [add_cell $::diode_cell ${::prefix}_${label}_antenna_${round}_$diodes [list A $net]]
            place_on_fill $diode [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            odb::dbWire_destroy [$net getWire]
            incr diodes
        }
        if {!$diodes} {
            fail "no net read from $report_file"
        }
        global_connect
        puts "clip: $label antenna round $round, $antenna_nets nets, $diodes diodes"
        route_released ${label}_antenna_$round
    }
    if {[check_antennas -report_file $::out_dir/antenna.rpt]} {
        fail "antenna violations left, see $::out_dir/antenna.rpt"
    }
}
proc route_released {label} {
    held_route {} $label
    set handle [open $::held_dir/route.txt]
    foreach name [split [string trim [read $handle]] "\n"] {
        if {$name ne "" && ![dict exists $::touched $name]} {
            dict set ::touched $name 1
            incr ::released
        }
    }
    close $handle
}

# Save the database, extract it at every corner and read the parasitics back
proc extract_layout {} {
    write_db $::out_dir/$::design.odb
    set extract_dir $::out_dir/extract
    file mkdir $extract_dir
    file copy -force $::out_dir/$::design.odb $extract_dir/$::design.odb
    set ::env(STAGE) extract
    set ::env(FLOW_DIR) $::out_dir
    set failed [catch {exec openroad -no_init -threads $::threads -exit flow/extract.tcl >& $extract_dir/extract.log}]
    set ::env(FLOW_DIR) $::flow_dir
    unset ::env(STAGE)
    if {$failed} {
        fail "extraction failed, see $extract_dir/extract.log"
    }
    foreach corner {slow typ fast} {
        file copy -force $extract_dir/${::design}_$corner.spef $::out_dir/${::design}_$corner.spef
    }
    file delete $extract_dir/$::design.odb
    foreach corner $::corners {
        read_spef -corner $corner $::out_dir/${::design}_$corner.spef
    }
}

# Repair the change on the placement estimate, and place it
global_connect
set_parasitics
estimate_parasitics -placement
use_repair_cells
set_dont_use [get_lib_cells */sg13g2_sdfrbpq_*]
repair_change {repair_design -slew_margin 30 -cap_margin 30}
place_cells $added_cells
puts "clip: placed [llength $added_cells] cells on fill, [llength $removed_fill] fill cells removed, $added_fill added"

# Route the new and changed nets
set released 0
set_routing_layers -signal [join $signal_layers -] -clock Metal4-Metal5
route_nets [dict keys $touched] clip
puts "clip: $released held nets released and routed again"
extract_layout

# Repair hold on the change to the release ECO's margin at slow and fast
# A changed net can route shorter than before, and so take delay off a short path. The
# repair sees the test inputs free, so that scan shift paths are repaired too, and only
# the nets of its own cells are routed again.
set hold_margin 0.10
set test_inputs {test_mode scan_en}
foreach corner $corners {
    puts [format "clip: hold at %s %.3f ns, setup %.3f ns after routing" $corner [sta::worst_slack -min -scene $corner] [sta::worst_slack -max -scene $corner]]
}
unset_case_analysis [get_ports $test_inputs]
set hold_slack [sta::worst_slack -min]
if {$hold_slack < $hold_margin} {
    set hold_cells [repair_change {repair_timing -hold -hold_margin $hold_margin -verbose}]
    set_case_analysis 0 [get_ports $test_inputs]
    place_cells $hold_cells
    set hold_nets [dict create]
    foreach inst $hold_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set hold_nets [$net getName] 1
            }
        }
    }
    route_nets [dict keys $hold_nets] clip_hold
    extract_layout
} else {
    set_case_analysis 0 [get_ports $test_inputs]
}
check_placement
report_stage $stage $start
write_stage $stage/$design
write_def $out_dir/$design.def

# Write the lists that sign-off's frozen check needs
set handle [open $out_dir/removed_fill.txt w]
puts $handle [join [lsort $removed_fill] "\n"]
close $handle
set handle [open $out_dir/added.txt w]
puts $handle [join [lsort [lmap inst $added_cells {$inst getName}]] "\n"]
close $handle
puts "clip: [llength $added_cells] cells and $added_fill fill cells added, [llength $removed_fill] fill cells removed, [dict size $touched] nets routed"

# Time every corner and mode one session each, and check the clock tree
source flow/eco_check.tcl
puts "clip: done in [expr {[clock seconds] - $start}] s"
