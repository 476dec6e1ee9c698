# Privet-EC synthesis

yosys -import
source flow/config.tcl
set out_dir $flow_dir/synth
if {$lanes != 2} {
    set out_dir $flow_dir/synth_lanes$lanes
}
file mkdir $out_dir
set start [clock seconds]

# Read the cell and macro libraries as black boxes
set slow_libs [corner_libs slow]
foreach lib $slow_libs {
    read_liberty -lib -ignore_miss_func $lib
}

# Read the RTL
set sources {}
set list [open $rtl_list]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend sources $line
    }
}
close $list
read_slang --top $design -G LANES=$lanes --ignore-assertions {*}$sources
hierarchy -check -top $design

# Elaborate and flatten
synth -top $design -flatten -run :fine
# Carries of 16 bits and more are mapped to library cells here, so that ABC, which relaxes
# every path to its own worst delay, cannot fold them back into a ripple
synth -top $design -run fine:check -noabc -extra-map flow/lcu_prefix_cells.v \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flip-flops
set cell_lib [lindex $slow_libs 0]
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for the delay target at the slow corner
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -D $abc_delay_ps -liberty $cell_lib {*}$dont_use_args -constr $out_dir/abc.constr

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
opt_clean -purge

# Check and count
tee -o $out_dir/check.txt check -mapped
tee -o $out_dir/stat.txt stat {*}[concat {*}[lmap lib $slow_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
puts "synthesis of $design with LANES=$lanes at an ABC delay target of $abc_delay_ps ps took [expr {[clock seconds] - $start}] s"
