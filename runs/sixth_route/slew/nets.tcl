# Nets of run sixth_route and fifth_route: every pin with its slew and place, and report_net
source flow/common.tcl
read_db $::env(AN_DB)
foreach lib [corner_libs slow] { read_liberty $lib }
set ::clock_tree_built 1
read_constraints func
read_spef $::env(AN_SPEF)
foreach n $::env(AN_NETS) {
  set net [get_nets -quiet $n]
  if {![llength $net]} { puts "NET $n absent"; continue }
  puts "NET $n"
  foreach p [get_pins -of_objects $net] {
     set c [get_cells -of_objects $p]
     set loc [[sta::sta_to_db_inst $c] getLocation]
     puts [format "   %s %s %s slew %.3f at %.1f %.1f" [get_full_name $p] [get_property $p direction] [get_property $c ref_name] [get_property $p slew_max] [expr [lindex $loc 0]/1000.0] [expr [lindex $loc 1]/1000.0]]
  }
  report_net -digits 3 $n
}
exit
