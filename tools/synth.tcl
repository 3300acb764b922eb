# ============================================================================
# synth.tcl : gatesyn script for the iqe netlist at the slow corner
# ============================================================================

set out_dir [lindex $argv 0]
# Lanes of the moment array, as the project define IQE_LANES: 1 unless given
set lanes    [expr {[llength $argv] > 1 ? [lindex $argv 1] : 1}]
# Metal revision, as the project define IQE_REVISION: 1 unless given
set revision [expr {[llength $argv] > 2 ? [lindex $argv 2] : 1}]
# Window history macros, as the project define IQE_HISTORY_MACROS: three
# 64x256 unless given, or one 256x256
set history_macros [expr {[llength $argv] > 3 ? [lindex $argv 3] : 3}]
set history_view   [expr {$history_macros == 1 ? "fakeram7_256x256" : "fakeram7_64x256"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries, SS 0.63 V 100 C
# ----------------------------------------------------------------------------

# LVT comes first and sets the units. SLVT logic is offered for the critical
# paths, while every flop and clock gate stays LVT. The macros come last,
# since their views are in ns and pF.
read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/fakeram_256x64.lib \
    $lib_dir/$history_view.lib]

read_lef [list \
    $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/fakeram_256x64.lef \
    $lef_dir/$history_view.lef]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every flop must have a scan twin for the swap after the floorplan, so only
# the DFFHQN family stays (SDFH has the same QN output). The tiny xp and x1p
# cells are barred as in the platform, to ease pin access.
set_dont_use [list \
    DFFHQx4_* \
    DFFLQ* \
    DHL* \
    DLL* \
    SDF* \
    *x1p*_ASAP7* \
    *xp*_ASAP7*]

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers pair by name with the RTL for the register-level checks, keep
# their polarity and are never merged, even where equal from reset.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set sources [concat \
    [lsort [glob -nocomplain rtl/*_pkg.sv]] \
    [lsort [lsearch -all -inline -not [glob rtl/*.sv] *_pkg.sv]]]

# A count by unit keeps the units apart. The layout's netlist is flat.
if {[llength $argv] > 4 && [lindex $argv 4] eq "units"} {
    set_keep_hierarchy iqe_capture iqe_moment_lane iqe_moment_array iqe_accum iqe_window \
        iqe_solver iqe_correction iqe_regs
}

read_rtl -top iqe -define IQE_LANES=$lanes -define IQE_HISTORY_MACROS=$history_macros \
    -define IQE_REVISION=$revision {*}$sources

# The level's functional constraints: iqe, iqe_l2 and iqe_h1 share iqe's,
# and the speed grade iqe_1g2 has its own periods.
set level_sdc [expr {[info exists ::env(LEVEL_SDC)] ? $::env(LEVEL_SDC) : "iqe"}]
read_sdc -read_dir /opt/signoff constraints/${level_sdc}_func.sdc

# Logic is built 5% beyond the layout's late derate, which leaves room for
# the wires, scan flops and clones that placement adds.
set_timing_derate -late -cell_delay 1.10

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/iqe_synth.v
write_register_record $out_dir/iqe_synth.registers.tsv

report_cell_usage                 > $out_dir/cells.rpt
report_design_area                > $out_dir/area.rpt
report_estimate                   > $out_dir/estimate.rpt
report_checks -path_count 20      > $out_dir/paths.rpt
report_results                    > $out_dir/results.rpt
