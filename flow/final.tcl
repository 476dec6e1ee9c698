# Privet-EC final database and layout

source flow/common.tcl
set start [clock seconds]
set out_dir $flow_dir/final
file mkdir $out_dir

# Read the repaired routed database of the ECO stage
read_db $flow_dir/eco/$design.odb

# Write the database, the DEF and the netlist without fill
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells $fill_cells $out_dir/$design.v

# Point a copy of the kit's layer file at the LEFs, relative to the DEF, as KLayout reads them from there
set lyt_file [open $platform_dir/sg13g2.lyt]
set lyt [read $lyt_file]
close $lyt_file
set lef_entries ""
foreach lef [list $tech_lef $cell_lef {*}[macro_lefs]] {
    append lef_entries "<lef-files>[exec realpath --relative-to=$out_dir $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $lyt $lef_entries lyt
regsub {<map-file>.*?</map-file>} $lyt "<map-file>[file normalize $platform_dir/sg13g2.map]</map-file>" lyt
set lyt_file [open $out_dir/klayout.lyt w]
puts -nonewline $lyt_file $lyt
close $lyt_file

# Stream the layout, merging the cell and macro layouts
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $macro_masters {
    lappend gds_files [kit_view gds $master.gds]
}
# Allow the SRAM layouts' empty placeholder cells, which the kit ships without shapes
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz \
    -rd design_name=[[ord::get_db_block] getName] \
    -rd in_def=$out_dir/$design.def \
    -rd in_files=[join $gds_files] \
    -rd seal_file= \
    -rd out_file=$out_dir/$design.gds \
    -rd tech_file=$out_dir/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "final stage of $design took [expr {[clock seconds] - $start}] s"
