# Worst slew on data pins at slow, on the final database and its slow parasitics
source flow/common.tcl
read_db build/flow/final/privet_ec.odb
foreach lib [corner_libs slow] { read_liberty $lib }
set ::clock_tree_built 1
read_constraints func
read_spef build/flow/final/privet_ec_slow.spef
set worst {}
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    set s [get_property $pin slew_max]
    if {$s ne "" && $s > 0.7} { lappend worst [list $s [get_full_name $pin] [get_property $inst ref_name]] }
  }
}
foreach w [lrange [lsort -real -decreasing -index 0 $worst] 0 9] { puts "WORST $w" }
exit
