# Trial tool test: take the wires off chosen nets of a routed database, read them back from the
# DEF written from it, and compare each chosen net's DEF entry with the original
# Environment: ODB (routed database), DEF (written from it), OUT (folder), COUNT (signal nets
# chosen besides every net of rule clock_trunk).
source flow/config.tcl
source runs/trunk_trials/import/import_wiring.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set chosen [dict create]
set others 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial]} { continue }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        dict set chosen [$net getName] 1
    } elseif {[$net getId] % 29 == 0 && $others < $::env(COUNT)} {
        dict set chosen [$net getName] 1
        incr others
    }
}
foreach name [dict keys $chosen] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
set start [clock seconds]
set read [import_wiring $::env(DEF) $chosen]
puts "import_wiring: read $read of [dict size $chosen] nets in [expr {[clock seconds] - $start}] s"
file mkdir $::env(OUT)
write_def $::env(OUT)/imported.def
