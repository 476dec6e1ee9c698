# Privet-EC hand-off views

source flow/common.tcl
set start [clock seconds]
set out_dir $flow_dir/views
set work_dir $flow_dir/views_work
file mkdir $out_dir $work_dir
set corner_suffix(typ) typ_1p20V_25C
set macro_suffix(typ) typ_1p20V_25C
set all_corners {slow typ fast}

# Read a text file
proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Write a text file
proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Abstract and netlists, from the database alone
if {[info exists ::env(VIEW)] && $::env(VIEW) eq "layout"} {
    read_db $flow_dir/final/$design.odb
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

    # Find the cells without a signal output: fill, antenna diodes, decaps and taps
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $physical} {
            continue
        }
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                incr outputs
            }
        }
        if {!$outputs} {
            lappend physical [$master getName]
        }
    }
    puts "views: physical cells [lsort $physical]"

    # Write the chip's LVS netlist with every cell and the supplies, and the logic netlist
    write_verilog -include_pwr_gnd $out_dir/${design}_lvs.v
    write_verilog -remove_cells $physical $out_dir/$design.v
    puts "views of $design: abstract and netlists took [expr {[clock seconds] - $start}] s"
    exit
}

# Read every corner with its parasitics
# A constraint file resolves each port budget against the register nearest the mean clock
# arrival, at every corner loaded, so the written file serves each corner alike. The
# parasitics come first, as in sign-off, since the arrival is measured on them.
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
    define_corners {*}$all_corners
    foreach corner $all_corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $flow_dir/final/$design.odb
    foreach corner $all_corners {
        read_spef -corner $corner $flow_dir/final/${design}_$corner.spef
    }

    # Write the mode's constraints as the timer holds them, with the tree built
    set ::clock_tree_built 1
    read_constraints $mode
    set sdc_file $out_dir/${design}_$mode.sdc
    write_sdc -no_timestamp $sdc_file
    puts "views of $design in $mode mode took [expr {[clock seconds] - $start}] s"
    exit
}
set corner $::env(CORNER)

# Name the model by corner, and by mode outside function
set model_mode func
if {[info exists ::env(MODEL_MODE)] && $::env(MODEL_MODE) ne ""} {
    set model_mode $::env(MODEL_MODE)
}
if {$model_mode ni {func shift}} {
    fail "no constraints for mode $model_mode"
}
set model_name ${design}_$corner
if {$model_mode ne "func"} {
    set model_name ${design}_${model_mode}_$corner
}

# Read the final database with this corner's Liberty only
# With several corners loaded, a timing model takes the slow corner's clock-to-output.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $flow_dir/final/$design.odb
read_spef $flow_dir/final/${design}_$corner.spef

# Derive the model's constraints from the written constraints of its mode
# Port delays, loads and uncertainty belong to the chip. The clock ports lose their driving
# cell, since the chip's tree drives them, and the crossing bounds go, since the model
# states each arc against its own clock. Both clocks get one period, so every launch edge
# falls at 0 and every margin below reads the same whatever the pair of clocks.
set model_period 100.0
set port_clock {}
set clock_ports {}
set clock_of_port {}
set derates {}
set model_lines {}
set mode_sdc $out_dir/${design}_$model_mode.sdc
set sdc_lines [split [read_text $mode_sdc] "\n"]
foreach line $sdc_lines {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]} $line -> name port]} {
        lappend clock_ports $port
        dict set clock_of_port $port $name
    }
}
foreach line $sdc_lines {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> kind clock port]} {
        dict set port_clock $port $clock
        continue
    }
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
        continue
    }
    if {[regexp {^(set_load|set_clock_uncertainty)\M} $line]} {
        continue
    }
    if {[regexp {^set_(max_delay|false_path)\M.*-from \[get_clocks .*-to \[get_clocks } $line]} {
        continue
    }
    if {[regexp {^set_timing_derate\M} $line]} {
        lappend derates $line
    }
    if {[regexp {^create_clock\M} $line]} {
        regsub -- {-period \S+} $line "-period $model_period -waveform {0 [expr {$model_period / 2}]}" line
    }
    lappend model_lines $line
}
if {![llength $derates] || ![llength $clock_ports] || ![dict size $port_clock]} {
    fail "$mode_sdc gives no derates, clocks or port delays"
}
set model_sdc $work_dir/${model_name}_model.sdc
write_text $model_sdc [join $model_lines "\n"]
read_sdc $model_sdc
foreach port [dict keys $port_clock] {
    set clock [dict get $port_clock $port]
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}
if {![regexp -line {^set_load (?:-\S+ )*([0-9.]+) } [join $sdc_lines "\n"] -> port_load]} {
    fail "$mode_sdc gives no output load"
}
puts "views: model constraints $model_sdc, [dict size $port_clock] clocked ports, output load $port_load pF"

# Write the model as the timer makes it
# write_timing_model sets every derate aside while it works, so its arcs are nominal; the
# characterization below replaces each of them with the derated figure.
set stock_lib $work_dir/${model_name}_stock.lib
write_timing_model -library_name $model_name -cell_name $design $stock_lib
set stock [read_text $stock_lib]

# Find the load axis of the model's output tables
set loads {}
foreach {- axis} [regexp -all -inline {index_1\("([^"]+)"\)} $stock] {
    foreach value [split $axis ,] {
        set value [string trim $value]
        if {$value ni $loads} {
            lappend loads $value
        }
    }
}

# Measure every port arc as write_timing_model defines it
# Setup and recovery give data delay + check - capture latency, hold and removal give capture
# latency - data delay + check, both the worst over endpoints; a clock-to-output arc is the
# latest arrival at the port at each load; the clock tree arcs are the earliest and latest
# clock arrival at any register. Times are in ns.
proc measure_arcs {loads port_load} {
    set arcs {}
    set ns 1e9
    set inputs [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
    set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]

    # Inputs to registers
    foreach port $inputs {
        foreach rf {rise fall} {
            foreach side {max min} {
                foreach path_end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
                                      -group_path_count 100000 -endpoint_path_count 1] {
                    if {![$path_end is_check]} {
                        continue
                    }
                    set clock [get_name [$path_end target_clk]]
                    set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
                    set data [expr {[$path_end data_arrival_time] * $ns}]
                    set latency [expr {[$path_end target_clk_delay] * $ns}]
                    set check [expr {[$path_end margin] * $ns}]
                    if {$side eq "max"} {
                        set key [list $port $clock setup_$edge ${rf}_constraint]
                        set value [expr {$data - $latency + $check}]
                    } else {
                        set key [list $port $clock hold_$edge ${rf}_constraint]
                        set value [expr {$latency - $data + $check}]
                    }
                    if {![dict exists $arcs $key] || $value > [lindex [dict get $arcs $key] 0]} {
                        dict set arcs $key [list $value]
                    }
                }
            }
        }
    }

    # Registers to outputs, at each load of the table and at the constraints' load
    set table_loads [llength $loads]
    foreach load [concat $loads [list $port_load]] {
        set_load $load [all_outputs]
        incr table_loads -1
        foreach port $outputs {
            foreach rf {rise fall} {
                foreach side {max min} {
                    set path_end [lindex [find_timing_paths -${rf}_to [get_ports $port] -path_delay $side] 0]
                    if {$path_end eq "" || ![$path_end is_output_delay]} {
                        continue
                    }
                    set clock [get_name [$path_end target_clk]]
                    set arrival [expr {[$path_end data_arrival_time] * $ns}]
                    if {$side eq "max" && $table_loads >= 0} {
                        dict lappend arcs [list $port $clock rising_edge cell_$rf] $arrival
                    }
                    if {$table_loads < 0} {
                        dict set arcs [list $port $clock clock_to_output_$side $rf] [list $arrival]
                    }
                }
            }
        }
    }
    set_load 0 [all_outputs]

    # Clock arrivals at the registers
    foreach pin [all_registers -clock_pins] {
        set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
        set vertex [lindex [$pin vertices] 0]
        foreach rf {rise fall} {
            foreach side {min max} {
                set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
                if {$path eq "NULL" || $path eq ""} {
                    continue
                }
                set arrival [expr {[$path arrival] * $ns - ($rf eq "fall" ? $::model_period / 2 : 0)}]
                foreach clock_name $clock_names {
                    foreach port [get_property [get_clocks $clock_name] sources] {
                        set port [get_full_name $port]
                        set key [list $port $clock_name ${side}_clock_tree_path cell_$rf]
                        if {![dict exists $arcs $key]
                            || ($side eq "min" && $arrival < [lindex [dict get $arcs $key] 0])
                            || ($side eq "max" && $arrival > [lindex [dict get $arcs $key] 0])} {
                            dict set arcs $key [list $arrival]
                        }
                        if {$rf eq "rise"} {
                            dict lappend arcs [list $port $clock_name mean_arrival $side] $arrival
                        }
                    }
                }
            }
        }
    }
    return $arcs
}

# Measure the arcs with the derates set aside, then in force
unset_timing_derate
set nominal [measure_arcs $loads $port_load]
foreach line $derates {
    eval $line
}
set derated [measure_arcs $loads $port_load]

# Replace every arc value of the model with its derated figure
# The stock model must agree with the nominal figures, which shows that the measurement
# reads each arc as write_timing_model does; its output tables may differ a little, since
# it leaves out the block's own wire on the output nets.
set lines {}
set pin ""
set related ""
set type ""
set group ""
set replaced 0
array set deviation {check 0.0 table 0.0 check,at none table,at none}
set missing {}
foreach line [split $stock "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related $pin
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related $pin
    } elseif {[regexp {^\s*(\w+)\((scalar|\w+)\)\s*\{} $line -> group]} {
    } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent text]
              && $group in {rise_constraint fall_constraint cell_rise cell_fall}} {
        set clock_port [expr {[string match *clock_tree_path $type] ? $pin : $related}]
        if {![dict exists $clock_of_port $clock_port]} {
            lappend missing "$pin $related $type $group"
            lappend lines $line
            continue
        }
        set key [list $pin [dict get $clock_of_port $clock_port] $type $group]
        set stock_values [lmap value [split $text ,] {string trim $value}]
        if {![dict exists $derated $key] || [llength [dict get $derated $key]] != [llength $stock_values]} {
            lappend missing "$pin $related $type $group"
            lappend lines $line
            continue
        }
        set kind [expr {[llength $stock_values] > 1 ? "table" : "check"}]
        foreach stock_value $stock_values nominal_value [dict get $nominal $key] {
            if {abs($stock_value - $nominal_value) > $deviation($kind)} {
                set deviation($kind) [expr {abs($stock_value - $nominal_value)}]
                set deviation($kind,at) "$key: stock $stock_value, nominal [format %.5f $nominal_value]"
            }
        }
        set values [lmap value [dict get $derated $key] {format %.5f $value}]
        lappend lines "${indent}values(\"[join $values {, }]\");"
        incr replaced
        continue
    }
    lappend lines $line
}
if {[llength $missing]} {
    fail "[llength $missing] arcs of the stock model were not measured, such as [lrange $missing 0 3]"
}
puts "views: $replaced arc values replaced; stock model against nominal measurement: checks and clock paths within [format %.4f $deviation(check)] ns (largest at $deviation(check,at)), output tables within [format %.4f $deviation(table)] ns (largest at $deviation(table,at))"
if {$deviation(check) > 0.002} {
    fail "the nominal measurement differs from write_timing_model by $deviation(check) ns at $deviation(check,at)"
}
if {$deviation(table) > 0.1} {
    fail "the nominal measurement differs from write_timing_model by $deviation(table) ns at $deviation(table,at)"
}

# Name the derates in the model's comment
set text [join $lines "\n"]
set derate_text [join [lmap line $derates {string map {set_timing_derate ""} $line}] ","]
regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$design at $corner, $model_mode mode, derates of the constraints in every arc:$derate_text\";" text
write_text $out_dir/$model_name.lib $text

# Report the block's port timing with and without the derates
set report {}
dict for {key values} $derated {
    set nominal_values [dict get $nominal $key]
    if {[lindex $key 2] eq "mean_arrival"} {
        set values [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        set nominal_values [list [expr {[tcl::mathop::+ {*}$nominal_values] / [llength $nominal_values]}]]
    }
    set nominal_text [join [lmap value $nominal_values {format %.5f $value}] ,]
    set derated_text [join [lmap value $values {format %.5f $value}] ,]
    lappend report [concat $key [list $nominal_text $derated_text]]
}
set handle [open $out_dir/${model_name}_ports.txt w]
puts $handle "# port clock arc edge nominal_ns derated_ns: $design at $corner in $model_mode mode, output load $port_load pF"
foreach row [lsort -index 0 $report] {
    puts $handle [join $row " "]
}
close $handle
puts "views of $design at $corner in $model_mode mode took [expr {[clock seconds] - $start}] s"
