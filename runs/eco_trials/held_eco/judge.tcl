# Trial held_eco: read the final DEF and save a database for the trunk report and the checks
# The cell pins that the flow's database marks as clock pins are marked again from
# clock_mterms.txt (clock_mterms.py), since a database read from LEF and DEF has none and
# the trunk report tells leaf nets by them.
source flow/common.tcl
read_kit
read_def $flow_dir/final.def
set db [ord::get_db]
set marked 0
foreach line [split [string trim [exec cat $flow_dir/clock_mterms.txt]] "\n"] {
    lassign $line master_name pin
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$master findMTerm $pin] eq "NULL"} { error "no pin $master_name/$pin" }
    [$master findMTerm $pin] setSigType CLOCK
    incr marked
}
puts "clock pins marked: $marked"
set n [check_antennas -report_file $flow_dir/antenna.rpt]
puts "antenna nets: $n"
write_db $flow_dir/final.odb
