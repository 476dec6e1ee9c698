# Trial tool: read the regular wiring of chosen nets from a DEF into the database in memory
# Neither read_def -incremental (which updates pins and components only) nor the odb interface
# reads a net's wiring into an existing database, so this parses the DEF's NETS section and
# writes each chosen net's wire with the wire encoder, as the DEF reader does: each ROUTED,
# FIXED or NEW statement starts a path on its layer, under the net's non-default rule unless
# marked TAPER; points (with * for a repeated coordinate and an optional extension), vias and
# RECT patches follow. Anything else in the wiring stops the read.
#   import_wiring DEF NAMES   -> number of nets read; NAMES is a dict of net names
proc import_wiring {def_file names} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set count 0
    set handle [open $def_file]
    set in_nets 0
    set text ""
    set name ""
    while {[gets $handle line] >= 0} {
        if {!$in_nets} {
            set in_nets [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> next_name]} {
            if {$name ne "" && [dict exists $names $name]} {
                import_net_wiring $block $tech $name $text
                incr count
            }
            set name $next_name
            set text $line
            continue
        }
        if {[dict exists $names $name]} {
            append text " " $line
        }
    }
    close $handle
    if {$name ne "" && [dict exists $names $name]} {
        import_net_wiring $block $tech $name $text
        incr count
    }
    return $count
}

proc import_net_wiring {block tech name text} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "import_wiring: net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set start [string first "+ ROUTED " $text]
    foreach type {FIXED COVER} {
        if {$start < 0} { set start [string first "+ $type " $text] }
    }
    if {$start < 0} {
        return
    }
    set rule [$net getNonDefaultRule]
    set tokens [regexp -all -inline {\S+} [string range $text $start end]]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set index 0
    set total [llength $tokens]
    set x ""
    set y ""
    while {$index < $total} {
        set token [lindex $tokens $index]
        if {$token eq ";"} {
            break
        }
        if {$token eq "+"} {
            set keyword [lindex $tokens [incr index]]
            if {$keyword ni {ROUTED FIXED COVER}} {
                error "import_wiring: $name: unread + $keyword after the wiring"
            }
            set wire_type $keyword
            set token NEW
        }
        if {$token eq "NEW"} {
            set layer [$tech findLayer [lindex $tokens [incr index]]]
            if {$layer eq "NULL"} {
                error "import_wiring: $name: no layer [lindex $tokens $index]"
            }
            incr index
            set taper 0
            if {[lindex $tokens $index] eq "TAPER"} {
                set taper 1
                incr index
            }
            if {!$taper && $rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
                $encoder newPath $layer $wire_type [$rule getLayerRule $layer]
            } else {
                $encoder newPath $layer $wire_type
            }
            continue
        }
        if {$token eq "("} {
            set values {}
            while {[set value [lindex $tokens [incr index]]] ne ")"} {
                lappend values $value
            }
            incr index
            lassign $values px py ext
            if {$px ne "*"} { set x $px }
            if {$py ne "*"} { set y $py }
            if {$ext eq ""} {
                $encoder addPoint $x $y
            } else {
                # With three arguments the encoder takes the third as the extension (checked by decoding)
                $encoder addPoint $x $y $ext
            }
            continue
        }
        if {$token eq "RECT"} {
            set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
            if {[lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")"} {
                error "import_wiring: $name: unread RECT"
            }
            $encoder addRect {*}$values
            incr index 7
            continue
        }
        if {[regexp {^[A-Za-z_][\w\[\]]*$} $token]} {
            set via [$tech findVia $token]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                set via [$block findVia $token]
                if {$via eq "NULL"} {
                    error "import_wiring: $name: no via $token"
                }
                $encoder addVia $via
            }
            incr index
            continue
        }
        error "import_wiring: $name: unread token $token"
    }
    $encoder end
}
