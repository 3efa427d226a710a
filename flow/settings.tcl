# Layout settings

# Names known before the settings
set settings_before [list [info globals] [info procs] [array get ::env]]

# Paths
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design dpd_est
set layout_config [setting LAYOUT_CONFIG dpd_est]
set layout_dir [setting LAYOUT_DIR build/layout]
set synth_netlist [setting SYNTH_NETLIST build/synth/dpd_est.v]
set func_sdc [setting FUNC_SDC constraints/dpd_est_func_125.sdc]
set hook_dir [setting FLOW_HOOKS ""]
file mkdir $layout_dir

# Kit, with the graded technology LEF and slow Liberty
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set graded_dir [setting KIT_DIR build/kit]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set tech_lef $graded_dir/sg13g2_tech.lef
set cell_lefs [list \
    $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit_dir/sg13g2_sram/lef/$sram_master.lef]
set slow_libs [list \
    $graded_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
    $graded_dir/${sram_master}_slow_1p08V_125C.lib]
set typ_libs [list \
    $graded_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
    $graded_dir/${sram_master}_typ_1p20V_25C.lib]
set fast_libs [list \
    $graded_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $graded_dir/${sram_master}_fast_1p32V_m55C.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Timing corner that the SDC reads
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) slow_1p08V_125C
set ::env(SIGNOFF_ROLE) slow
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::SIGNOFF_CORNER $::env(SIGNOFF_CORNER)
set ::SIGNOFF_ROLE $::env(SIGNOFF_ROLE)

# Floorplan
set target_utilization 0.52
set aspect_ratio 1.6
# Keep the release 1.2 outline, which the floorplan stage computed from the
# release 1.1 netlist and the spare cells at 52% and 1.6:1
set frozen_core {2014.08 1258.74}
set core_margin {10.08 11.34}
set macro_halo 20.0
set gateway_width 120.0
set bank_register_depth 30.24
set pin_hor_layer Metal3
set pin_ver_layer Metal2
set pin_min_distance 0.96
# Order and spacing of the pins on each edge, kept from release 1.1
set pin_plan flow/pin_plan.txt
set signal_layers Metal2-Metal5
# The clock range binds only clock nets that reach no register or macro pin,
# which are the trunk nets of the tree.
set clock_layers Metal4-Metal5

# Scan
set scan_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_1
}
set scan_flop_patterns {sg13g2_sdfrbpq_* sg13g2_sdfrbp_*}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_enable_port scan_en
set scan_chain_count 6
set scan_balance 0.05
set scan_domain_order {hclk clk}
# Chain that takes every hclk flop, the column over the gateway where they sit
set scan_shared_chain 3
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set scan_buffer_master sg13g2_buf_1
set sync_first_stage {(u_sync_\w+|u_rst_sync)[./]stage_q(_reg)?\\?\[0\\?\]}

# Power grid
set rail_width 0.44
set m5_strap_width 2.0
set m5_strap_pitch 98.28
# Put each Metal5 strap midway between two rails. At 21.68 um every strap
# overlapped one rail of its own net, the grid joined the two by a single short
# via array at the core centre, and that rail lost its stacks to TopMetal1, so
# its east end dropped 2.5% to 3.6%.
set m5_strap_offset 20.79
set tm1_strap_width 2.2
set tm1_strap_pitch 60.0
set tm1_strap_offset 15.0
set supply_pin_layer TopMetal1
set sram_strap_width 2.0
set sram_strap_pitch 24.0
set sram_strap_offset 6.0

# Spare cells
# Each cluster holds register bits, gates for an enable, a mux for a datapath
# bit and a buffer, every input tied low by the cluster's own tie cells, which
# drive at most the fanout limit each.
set spare_prefix spare
set spare_mix {
    sg13g2_dfrbpq_1 2
    sg13g2_mux2_1 1
    sg13g2_nand2_1 1
    sg13g2_nor2_1 1
    sg13g2_and2_1 1
    sg13g2_a21oi_1 1
    sg13g2_inv_1 1
    sg13g2_buf_4 1
}
set spare_tie sg13g2_tielo
set spare_ties 3
# Clusters on a grid over the band between the strips, and more over the units
# that most changes touch, spread along each unit
set spare_grid {6 3}
set spare_units {u_estimator.u_seq 6 u_ahb 4 u_estimator.u_taps 6}
set spare_clusters [expr {[lindex $spare_grid 0] * [lindex $spare_grid 1]
    + [tcl::mathop::+ {*}[dict values $spare_units]]}]

# Placement
set place_density 0.62
# Width and height in um of the spot at the west core edge that holds the capture
# join and its four port buffers, centred between the two tvalid and tready pairs
set join_spot {20.0 15.12}
set fanout_limit 8
# Nets into these pins hold still in function and get planned fanout trees, each
# buffer sized by the span of its group: the smallest buffer whose reach, in um,
# covers it.
set static_pins {SCE RESET_B}
set static_share 0.9
set tree_buffers {120 sg13g2_buf_1 300 sg13g2_buf_2 700 sg13g2_buf_4 1e9 sg13g2_buf_8}
set tree_slew_margin 20
# A tie net holds at most the fanout limit, within a span (half the perimeter
# of its pins' bounding box) short enough that its slew stays far under 0.6 ns
set tie_cells {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_fanout $fanout_limit
set tie_span 200.0
set setup_margin 0.05

# Clock tree
set trunk_rule clock_trunk
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set trunk_columns 8
set taps_per_rib 2
set trunk_repeater_distance 350.0
# Drive each cluster of register clock pins from a buf_4 and keep buf_16 out of
# the leaf trees below the taps. Left to choose, the tree builder drove the
# clusters from buf_8 and buf_16 cells, which cost 1.8 mW more at typical on the
# workload. The trees behind clock gates still come out in buf_16.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set leaf_buffer sg13g2_buf_4
set leaf_fanout 8
set clock_slew_aim 0.2
set clock_skew_aim 0.3
set balance_buffer sg13g2_buf_2
set balance_step 0.1
set balance_rounds 8
# SRAM taps aim 0.5 ns ahead of the registers that launch into their macros,
# which takes hold delay off the SRAM inputs at the fast corner. The macro clock
# pins are then the earliest sinks, and the reach holds the skew at slow with
# maximum-RC wires to 0.531 ns in release 2.0 and 0.522 ns in the derivative,
# under the 0.6 ns limit.
set sram_clock_advance 0.5
set sram_clock_reach 0.52
# Repair hold to 65 ps at the fast corner. The repair at global route times
# estimated wires, which read up to 66 ps more hold than sign-off's routed minimum
# RC at the ends that sign-off reads under 80 ps (median 30 ps). The worst end at
# sign-off was one that the estimate read at 107 ps, so a wider margin bought
# cells and cost setup slack but gained no hold (run R24).
set hold_margin 0.065

# Timing ECO on the routed design
# The ECO times the slow corner on the routed parasitics, which equal sign-off's,
# so its margins only cover the rerouting of the nets that it touches.
set eco_setup_margin 0.05
set eco_slew_margin 10

# Settings of the four-memory derivative
if {$layout_config eq "dpd_est_m4"} {
    source [file join [file dirname [info script]] settings_m4.tcl]
} elseif {$layout_config ne "dpd_est"} {
    error "settings: LAYOUT_CONFIG must be dpd_est or dpd_est_m4, not '$layout_config'"
}

# Libraries and a stage checkpoint, at the slow corner or at several
proc load_stage {checkpoint {corners slow}} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    if {[llength $corners] == 1} {
        foreach lib [set ::${corners}_libs] {
            read_liberty $lib
        }
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [set ::${corner}_libs] {
                read_liberty -corner $corner $lib
            }
        }
    }
    if {$checkpoint ne ""} {
        read_db $::layout_dir/$checkpoint.odb
    }
}

proc read_timing {} {
    read_sdc $::func_sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

# Sign-off role and corner name of each layout corner
set corner_roles {
    slow {slow slow_1p08V_125C}
    fast {fast fast_1p32V_m40C}
}

proc set_corner_role {corner} {
    lassign [dict get $::corner_roles $corner] role name
    set ::env(SIGNOFF_ROLE) $role
    set ::env(SIGNOFF_CORNER) $name
    set ::SIGNOFF_ROLE $role
    set ::SIGNOFF_CORNER $name
}

# Libraries and a checkpoint with one mode and scene a corner
# Each corner reads the constraints in a mode of its own, because the SDC sets
# the late derate by SIGNOFF_ROLE. With both corners in one mode, the slow
# corner's 1.10 also delayed every capture clock at the fast corner, and hold
# there read up to 28 ps less than sign-off.
proc load_scenes {checkpoint} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach corner [dict keys $::corner_roles] {
        foreach lib [set ::${corner}_libs] {
            read_liberty $lib
        }
    }
    read_db $::layout_dir/$checkpoint.odb
    foreach corner [dict keys $::corner_roles] {
        set_mode func_$corner
        define_scene $corner -mode func_$corner -liberty [set ::${corner}_libs]
    }
}

proc read_scene_timing {} {
    foreach corner [dict keys $::corner_roles] {
        set_corner_role $corner
        read_sdc -mode func_$corner $::func_sdc
        set_mode func_$corner
        set_propagated_clock [all_clocks]
    }
    set_corner_role slow
    set_mode func_slow
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

# Run a command in every corner's mode
proc in_each_mode {script} {
    foreach corner [dict keys $::corner_roles] {
        set_mode func_$corner
        uplevel 1 $script
    }
    set_mode func_slow
}

proc save_stage {name} {
    write_db $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
}

proc is_scan_flop {master_name} {
    foreach pattern $::scan_flop_patterns {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

# Tool-specific additions kept outside the flow
proc run_hook {name} {
    if {$::hook_dir ne "" && [file exists $::hook_dir/$name.tcl]} {
        puts "hook $name"
        source $::hook_dir/$name.tcl
    }
}

# Settings that a session reads
# A layout step reruns when a setting that its last run read changes value. With
# LAYOUT_READS set, the session writes each variable, procedure and environment
# entry of this file to that file when it is first used, and then drops the trace
# to keep loops fast.
proc list_settings {before} {
    lassign $before globals procs environment
    set names {}
    foreach name [info globals] {
        if {$name ni $globals && $name ne "settings_before"} {
            lappend names [list variable $name]
        }
    }
    foreach name [info procs] {
        if {$name ni $procs && $name ne "list_settings"} {
            lappend names [list procedure $name]
        }
    }
    foreach {name value} [array get ::env] {
        if {![dict exists $environment $name] || [dict get $environment $name] ne $value} {
            lappend names [list environment $name]
        }
    }
    return [lsort $names]
}

set settings_names [list_settings $settings_before]
unset settings_before

proc record_read {kind name args} {
    puts $::settings_record "$kind $name"
    flush $::settings_record
    switch $kind {
        variable { trace remove variable ::$name read [list record_read $kind $name] }
        environment { trace remove variable ::env($name) read [list record_read $kind $name] }
        procedure { trace remove execution $name enter [list record_read $kind $name] }
    }
}

if {[info exists ::env(LAYOUT_READS)] && $::env(LAYOUT_READS) ne ""} {
    set settings_record [open $::env(LAYOUT_READS) w]
    foreach setting $settings_names {
        lassign $setting kind name
        switch $kind {
            variable { trace add variable ::$name read [list record_read $kind $name] }
            environment { trace add variable ::env($name) read [list record_read $kind $name] }
            procedure { trace add execution $name enter [list record_read $kind $name] }
        }
    }
    unset setting kind name
}
