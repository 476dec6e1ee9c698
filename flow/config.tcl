# Privet-EC flow settings

# Design
set design privet_ec
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne ""} {
    set flow_dir $::env(FLOW_DIR)
}
set rtl_list rtl/files.f
set lanes 2
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    set lanes $::env(LANES)
}
set threads 4
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set threads $::env(THREADS)
}

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set rc_script $platform_dir/setRC.tcl
set two_port_master RM_IHPSG13_2P_256x32_c2_bm_bist
set single_port_master RM_IHPSG13_1P_256x48_c2_bm_bist
set macro_masters [list $two_port_master $single_port_master]
set corners {slow fast}
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(fast) fast_1p32V_m40C
set macro_suffix(slow) slow_1p08V_125C
set macro_suffix(fast) fast_1p32V_m55C

# Find a macro's view in the SRAM library, then in the flow platform
# The platform's copy of the 1P 256x48 Liberty gives its outputs a maximum capacitance in
# farads (6.4e-14 pF), which stops repair_design, so the kit's own SRAM library comes first.
proc kit_view {kind name} {
    foreach folder [list $::sram_dir $::platform_dir] {
        set found [glob -nocomplain $folder/$kind/$name]
        if {[llength $found]} {
            return [lindex $found 0]
        }
    }
    error "no $kind view $name in the platform or the SRAM library"
}

proc corner_libs {corner} {
    set libs [list $::platform_dir/lib/sg13g2_stdcell_$::corner_suffix($corner).lib]
    foreach master $::macro_masters {
        lappend libs [kit_view lib ${master}_$::macro_suffix($corner).lib]
    }
    return $libs
}

proc macro_lefs {} {
    set lefs {}
    foreach master $::macro_masters {
        lappend lefs [kit_view lef $master.lef]
    }
    return $lefs
}

# Constraints
set sdc(func) constraints/privet_ec_func.sdc
set sdc(shift) constraints/privet_ec_shift.sdc

# Synthesis
set clock_period_ps 7270
# ABC's delay target is the clock period less what its delay model leaves out: the aging
# derate, the setup uncertainty, the flop's clock-to-output and setup, and the routed wire
# (see the specification, "Synthesis delay target")
set aging_derate 1.12
set setup_uncertainty_ps 218
set flop_overhead_ps 450
set wire_share 0.30
set abc_delay_ps [expr {round(($clock_period_ps / $aging_derate - $setup_uncertainty_ps - $flop_overhead_ps) * (1.0 - $wire_share))}]
if {[info exists ::env(ABC_DELAY_PS)] && $::env(ABC_DELAY_PS) ne ""} {
    set abc_delay_ps $::env(ABC_DELAY_PS)
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# Repairs after synthesis also leave out the weakest buffer: on the routed wires of the first
# routed run its chains drove the reset and select nets at 0.4 to 0.9 ns a stage.
set repair_dont_use_cells [concat $dont_use_cells sg13g2_buf_1]
set hold_delay_cell sg13g2_dlygate4sd3_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# Floorplan
# The outline was fixed at RTL freeze, from the frozen netlist at 52% utilization and 1.45 to 1
# (see the specification, "Outline"), so later netlists keep it.
set utilization 0.52
set aspect_ratio 1.45
set die_size {1964.16 1353.24}
set utilization_ceiling 0.60
# Margins are whole tracks and sites in x and whole rows in y
set core_margin {10.08 11.34}
set site CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal2 Metal5}
set routing_adjustment 0.3

# Macros, found by master and instance path
set macro_role(tap_bank_0) [list $two_port_master {lane\W+0\W+tap_lane\W+tap_bank\W}]
set macro_role(tap_bank_1) [list $two_port_master {lane\W+1\W+tap_lane\W+tap_bank\W}]
set macro_role(history_0) [list $two_port_master {history\W+gen_bank\W+0\W+history_bank\W}]
set macro_role(history_1) [list $two_port_master {history\W+gen_bank\W+1\W+history_bank\W}]
set macro_role(integrator_0) [list $single_port_master {correlator\W+lanes\W+0\W+integrators\W}]
set macro_role(integrator_1) [list $single_port_master {correlator\W+lanes\W+1\W+integrators\W}]
set history_height_fraction 0.40
set middle_gap_min 80.0
set keepout_depth 40.0
set keepout_density 40
set capture_distance 20.0
set row_halo 2.0

# Pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
# The clock pins stand on the trunk's own layer, so the trunk leaves them without a jog below it
set clock_pins {clk_core clk_reg}
set clock_pin_layer Metal4
set clock_pin_size {0.4 1.0}
set north_pins {clk_core clk_reg rst_core_n rst_reg_n test_mode scan_en scan_in* scan_out* reg_*}
set west_pins {ds_*}
set east_pins {rx_* ec_*}

# Power grid
set rail_width 0.44
# Metal5 straps of 1.6 um and wider left the rails beside them without a via stack to
# TopMetal1 (PDN-0179), so they stay at 1.4 um.
set strap_m5_width 1.4
set strap_m5_pitch 75.6
set strap_tm1_width 3.0
set strap_tm1_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Scan
set scan_chains(clk_core) 8
set scan_chains(clk_reg) 1
set scan_first_chain(clk_core) 0
set scan_first_chain(clk_reg) 8
set synchronizer_first_stage {_sync\W+first_stage\W}

# Placement
set place_density 0.60
# Signal wire estimate against extraction, from the third routed run (see set_parasitics)
set wire_scale 1.25

# Repair
set port_buffer sg13g2_buf_4
set slew_margin 10
set cap_margin 10
