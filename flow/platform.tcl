# ============================================================================
# platform.tcl : kit views and settings shared by the layout stages
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
# The build folders come from make, which names them by the lane count.
set flow_dir     [expr {[info exists ::env(FLOW_DIR)]  ? $::env(FLOW_DIR)  : "build/flow"}]
set synth_dir    [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set check_dir    [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]

# The level in the build, from make: iqe, iqe_l2, iqe_1g2 or iqe_h1. It
# names the constraints (iqe, iqe_l2 and iqe_h1 share iqe's), the history
# macro and the released outline.
set level     [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "iqe"}]
set level_sdc [expr {[info exists ::env(LEVEL_SDC)] ? $::env(LEVEL_SDC) : "iqe"}]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The window history is three 64x256 macros, or one 256x256 at iqe_h1. Only
# the level's own history view is read, so that the released levels read
# exactly the views that they were built with.
set capture_master  fakeram_256x64
set history_masters {iqe fakeram7_64x256 iqe_l2 fakeram7_64x256 iqe_1g2 fakeram7_64x256 iqe_h1 fakeram7_256x256}
set history_master  [dict get $history_masters $level]
set history_counts  {fakeram7_64x256 3 fakeram7_256x256 1}

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $lef_dir/$capture_master.lef \
    $lef_dir/$history_master.lef]

# Slow corner, SS 0.63 V 100 C
set slow_libs [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/$capture_master.lib \
    $lib_dir/$history_master.lib]

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

proc mode_sdc {mode} {
    return constraints/${::level_sdc}_$mode.sdc
}

# Floorplan. The cores of the released outlines, by level, are the ones
# that the top level has placed (iqe 1.1, iqe_l2 1.2, iqe_h1 1.7). The speed
# grade takes iqe's where its netlist fits that core within the utilization
# band, and otherwise a core of its own.
set target_utilization 0.54
set utilization_band   0.005
set released_core      {iqe {136.512 219.780} iqe_l2 {139.914 225.180} iqe_h1 {129.492 208.440}}
set outline_from       {iqe_1g2 iqe}
set max_die_area       33000
set die_aspect         1.6
set core_margin        1.08
set macro_halo_x       1.944
set macro_halo_y       0.54
set m4_pitch           0.048
set macro_gap          0.48
set narrow_row_width   14.0
set tap_distance       25
set tap_master         TAPCELL_ASAP7_75t_L
set site_name          asap7sc7p5t

# Pins
set west_pin_layer     M6
set south_pin_layer    M5

# Power grid
set rail_width         0.018
set mesh_width_m8      0.08
set mesh_pitch_m8      0.54
set mesh_width_m9      1.6
set mesh_pitch_m9      10.8

# Placement
set place_density      0.62
set signal_layers      M2-M7
set clock_layers       M4-M7

# Cloning
set clone_fanout         32
set clone_critical_group 16
set sink_limited_units   {u_moment_array u_solver}

# Scan
set scan_chains        16
set axi_chains         {15}
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Revision cells, one row of tie pairs centred on the AXI pins
set revision_row       4
set revision_gap       2

# Spare groups on a lattice centred on the core. Each group takes three
# rows, listed south to north by kind and count, with its ties in the middle.
set spare_pitch        25.0
set spare_port_band    5.0
set spare_suffix       _ASAP7_75t_L
set spare_high_kinds   {NAND2x1 AOI22x1}
set spare_mix {
    {SDFHx1 2 ICGx4 1}
    {NAND2x1 3 NOR2x1 2 TIEHIx1 1 TIELOx1 1 BUFx4 2 BUFx2 2 INVx4 2}
    {INVx2 2 AOI22x1 2 OAI22x1 2 XOR2x2 1 XNOR2x2 1}
}

# Cells that repair may not use: no flop without a scan twin, and none of
# the tiny cells that crowd pin access.
set barred_cells [list DFFHQx4_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*]

# ----------------------------------------------------------------------------
# Timing aims by level
# ----------------------------------------------------------------------------

# Setup repair aim from the tree stage on. At 941 ps every path is held to
# +80 ps. At 833 ps the aim is 20 ps: sign-off read release 1.5's gate
# enables 7.1 ps worse than the flow's extraction did, and the two released
# levels' differences on register ends lie 11.6 ps apart.
set setup_aims {iqe 80 iqe_l2 80 iqe_1g2 20 iqe_h1 80}
set setup_aim  [dict get $setup_aims $level]

# At 833 ps the SRAM views, typical only, are guarded apart from the aim.
# The flow times the macros' arcs 30 % later than the constraints do, 65 ps
# of the 218 ps access, so that paths from a macro output come out at
# +85 ps against sign-off's +80 ps, and the macro clock pins get 10 ps more
# setup uncertainty for +25 ps into a macro input. At two lanes sign-off
# reads the history column's trunk 9 ps later than the flow's extraction
# does (+74.3 ps against +81.4 ps from a history macro into the window
# sums), so those arcs are timed 5 % later, 12 ps of the 240 ps access.
set macro_guards {
    iqe_l2  {late_derate 1.05 input_uncertainty 0}
    iqe_1g2 {late_derate 1.40 input_uncertainty 10}
}

# Macro clock advance at the fast corner, least, most and aim, by column:
# the capture buffers (west) and the history column (east). At 833 ps the
# history column is held 20 ps further ahead, since its read into the
# window sums is the slowest path from a macro and its inputs, now
# registered a cycle ahead, had over 120 ps in the trial. At 833 ps the
# ECO stage's routes put that column 2.4 to 4.7 ps further ahead than the
# trim's estimate (three builds, run 017), against 0.4 ps at 941 ps, and a
# band that ends 1.5 ps above the aim failed the clock tree check on the
# routes. The speed grade's band is 76 to 84 ps around the same aim, which
# takes the trim to the estimate nearest 78.5 ps and keeps the routed
# column under 84 ps, within the 120 ps of setup that the history inputs
# had in the trial with the column 70 ps ahead.
set advance_bands {
    iqe     {west {50.0 60.0 55.0} east {57.0 60.0 58.5}}
    iqe_l2  {west {50.0 60.0 55.0} east {57.0 60.0 58.5}}
    iqe_1g2 {west {50.0 60.0 55.0} east {76.0 84.0 78.5}}
    iqe_h1  {west {50.0 60.0 52.0} east {57.0 60.0 60.0}}
}
set advance_band [dict get $advance_bands $level]

# At the cost-down derivative the ECO stage's routes put the capture column
# nearest the pins 5.5 ps further ahead than the trim's estimate (60.8 ps
# against 55.0 ps) and the history macro 2.2 ps behind it (56.0 ps against
# 58.2 ps), so the aims sit at 52 and 60 ps inside the same bands (run 018).

# The tree stage sets each column's chain to this advance, and the ECO stage
# trims it into the band on extracted wires. The cost-down derivative's
# staging flops load straight from the history macro, whose typical-only
# clock-to-output does not grow at SS while the tree does, so their hold at
# SS is the macro's advance there. With the column 47 ps ahead at FF on the
# global routes they had 0.1 ps at SS and took 407 hold buffers, against
# +18.6 ps on the routed layout without them (run 018). The tree stage
# sets that column 40 ps ahead, and the ECO trim still brings it into the
# band.
set tree_advances {
    iqe     {west 50.0 east 50.0}
    iqe_l2  {west 50.0 east 50.0}
    iqe_1g2 {west 50.0 east 70.0}
    iqe_h1  {west 50.0 east 40.0}
}
set tree_advance [dict get $tree_advances $level]

# A gate joined to another's clock net goes back to its own when its branch
# lands more than 5 ps outside the group's branches, judged at FF. At the
# cost-down derivative the joined correction gate came late at SS and set
# the clock skew there with the accumulator total gate (20.3 ps against
# 15.0 ps, run 018), so there the joins are judged at SS too. That sends
# the correction gate back and leaves 18.4 ps, set by the total gate's
# registers, early, and the hold gate's, late.
set join_corners_by_level {iqe fast iqe_l2 fast iqe_1g2 fast iqe_h1 {fast slow}}
set join_corners [dict get $join_corners_by_level $level]
#
# The bound of 5 ps is kept at every level, and a joined gate is not held to
# the span of the whole tree's register arrivals (join_span 0). At the
# cost-down derivative a bound of 3 ps and, apart, the span rule each sent
# the accumulator total and hold gates back to their own nets: the clock
# skew at SS fell from 18.4 to 15.9 and 12.4 ps, and the hold buffers rose
# from 1,066 to 1,882 and 1,950 (run 018), so the joins stay.
set join_bound_by_level {iqe 5.0 iqe_l2 5.0 iqe_1g2 5.0 iqe_h1 5.0}
set join_bound [dict get $join_bound_by_level $level]
set join_span_by_level {iqe 0 iqe_l2 0 iqe_1g2 0 iqe_h1 0}
set join_span [dict get $join_span_by_level $level]

# Levels whose tree stage joins a gate group on a leaf buffer of its own,
# with the buffer and the gates sized to the group's branches before the
# move (flow/4_1_cts.tcl), and the sizes offered. iqe hangs the group on the
# anchor's leaf net, and its layout is release 1.8's: a trial with the group
# leaf took 985 hold buffers there against 962 (run 020).
set group_leaf [expr {$level in {iqe_l2 iqe_1g2 iqe_h1}}]
set size_unjoined [expr {$level in {iqe_1g2}}]
set join_gate_cells {ICGx2_ASAP7_75t_L ICGx2p67DC_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
                     ICGx4DC_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L
                     ICGx8DC_ASAP7_75t_L}
set group_buffer_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                        BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Levels whose ECO stage sizes the AXI clock gate for the hand-off
# constraints' reference register (flow/6_1_eco.tcl). On iqe's layout the
# hand-off timing check passes with the gated group 2.7 ps late at SS, and
# at iqe_l2 the check passed on the group leaf's layout without the trim,
# which cost 17 hold buffers there (run 020).
set axi_gate_trim [expr {$level in {iqe_1g2 iqe_h1}}]
# Levels whose ECO stage trims the clk skew at SS, with the aim in ps
# (flow/6_1_eco.tcl), and the sizes that a clock gate may take there. The
# aim is 2 ps under each level's 15.0 ps target; iqe and iqe_l2, whose
# targets are 17.2 and 17.3 ps, have no trim.
set skew_trim_aims {iqe_1g2 13.0 iqe_h1 13.0}
set clock_gate_cells $join_gate_cells
set axi_gate_cells {ICGx4_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L
                    ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

# Crossing window, late and early, in ps: the specification's least by
# level, and the one that the stages from the tree on repair to. On each
# side it is bounded by hold at FF in one direction and setup at SS in the
# other.
set crossing_targets {iqe {30.0 45.9} iqe_l2 {30.0 48.3} iqe_1g2 {30.0 45.9} iqe_h1 {30.0 45.9}}
set crossing_windows {iqe {22 38} iqe_l2 {22 40} iqe_1g2 {22 38} iqe_h1 {22 38}}

# Only the ECO stage repairs to the level's window. The stages before it
# keep release 1.5's 18 and 22 ps: a wider window there adds crossing ends
# to the hold census by which the tree stage judges its gate joins, and
# with 32 and 50 ps it refused every join and took the block from 890 to
# 1,588 hold buffers (run 017).
set crossing_tree_window {18 22}
set crossing_repair      0

# ----------------------------------------------------------------------------
# Stage entry
# ----------------------------------------------------------------------------

proc read_slow_corner {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# The flow times the functional mode with the scan pins left free, so that
# chain links get hold repair before the modes are judged apart. The macro
# guard is the flow's own and is left out where a check reads the block's
# constraints.
proc read_flow_constraints {{guard 1}} {
    read_sdc [mode_sdc func]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    source $::platform_dir/setRC.tcl
    set_dont_use $::barred_cells

    # The platform leaves M8 and M9 without resistance, which stops the
    # grid's drop analysis. These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    if {$guard && [dict exists $::macro_guards $::level]} {
        set guard  [dict get $::macro_guards $::level]
        set_timing_derate -late -cell_delay [dict get $guard late_derate] \
            [get_lib_cells [list */$::capture_master */$::history_master]]
        set_clock_uncertainty -setup [expr {30 + [dict get $guard input_uncertainty]}] [get_pins {*.u_macro/clk}]
    }
}

# Options of the tree and repair steps that only the router in use has
# come from the tool folder; without them the steps run on OpenROAD's own
# options.
set repair_setup_options {}
set repair_hold_options  {}
set tree_options         {}
if {[info exists ::env(ROUTER_OPTIONS)]} {
    source $::env(ROUTER_OPTIONS)
}

proc open_stage {odb} {
    read_db $odb
    read_slow_corner
    read_flow_constraints
}

# ----------------------------------------------------------------------------
# Fixed cells on free row sites
# ----------------------------------------------------------------------------

# The rows by height, each with its pieces and the spans that placed cells
# take, in database units. The floorplan and spare stages place their fixed
# cells on sites that these leave free.
proc read_row_sites {block} {
    set ::row_heights {}
    array unset ::row_pieces
    array unset ::row_taken
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        if {![info exists ::row_pieces($y)]} {
            lappend ::row_heights $y
            set ::row_taken($y) {}
        }
        lappend ::row_pieces($y) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set ::row_heights [lsort -integer $::row_heights]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach y $::row_heights {
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                lappend ::row_taken($y) [list [$box xMin] [$box xMax]]
            }
        }
    }
}

proc nearest_row {y} {
    set best 0
    set index 0
    foreach height $::row_heights {
        if {abs($height - $y) < abs([lindex $::row_heights $best] - $y)} {
            set best $index
        }
        incr index
    }
    return $best
}

# First free place at or east of x on a row for a cell of the given width,
# on a site of its piece, or an empty list where none is found before limit.
proc free_site {row x width limit} {
    set y [lindex $::row_heights $row]
    foreach piece [lsort -integer -index 0 $::row_pieces($y)] {
        lassign $piece low high orient site
        if {$high < $x + $width} continue
        set start [expr {max($x, $low)}]
        set start [expr {$low + (($start - $low + $site - 1) / $site) * $site}]
        while {$start + $width <= $high && $start <= $limit} {
            set blocked ""
            foreach span $::row_taken($y) {
                lassign $span taken_low taken_high
                if {$taken_low < $start + $width && $taken_high > $start} {
                    set blocked $taken_high
                    break
                }
            }
            if {$blocked eq ""} {
                return [list $start $orient]
            }
            set start [expr {$low + (($blocked - $low + $site - 1) / $site) * $site}]
        }
    }
    return {}
}

proc place_fixed {inst row x orient} {
    set y [lindex $::row_heights $row]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend ::row_taken($y) [list [$box xMin] [$box xMax]]
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_verilog $::flow_dir/$name.v
    write_def $::flow_dir/$name.def
}
