# ============================================================================
# iqe_func.sdc : functional mode constraints, times in ps, loads in fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks come from one source, so axi_clk rises with every other clk
# edge and the crossings between them are timed as synchronous paths.
create_clock -name clk     -period 941  -waveform {0 470.5} [get_ports clk]
create_clock -name axi_clk -period 1882 -waveform {0 941}   [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 3 [all_outputs]
set_load 5 [get_ports s_axi_* -filter "direction == output"]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros come with a typical view only, so they take twice the
# derate of the cells.
set macro_cells [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late  -cell_delay 1.10 $macro_cells

# ----------------------------------------------------------------------------
# Symbol tap and correction bus, against clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]
set tap_inputs   [get_ports {sym_valid sym_first sym_data[*]}]
set corr_outputs [get_ports {corr_strobe corr_data[*]}]

set_input_delay  {*}$core_edge -max 400 $tap_inputs
set_input_delay  {*}$core_edge -min 0   $tap_inputs
set_output_delay {*}$core_edge -max 330 $corr_outputs
set_output_delay {*}$core_edge -min 0   $corr_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite, against axi_clk
# ----------------------------------------------------------------------------

set axi_edge [at_mean_arrival axi_clk]
set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]

set_input_delay  {*}$axi_edge -max 940 $axi_inputs
set_input_delay  {*}$axi_edge -min 0   $axi_inputs
set_output_delay {*}$axi_edge -max 940 $axi_outputs
set_output_delay {*}$axi_edge -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset clears its synchronizer at once. The arc has no launching
# clock, so it is bounded by one period of the clock that it resets: the
# core reset by 941 ps and the AXI reset by 1,882 ps.
set_max_delay 941  -ignore_clock_latency -from [get_ports rst_n]     -to [all_registers]
set_max_delay 1882 -ignore_clock_latency -from [get_ports axi_rst_n] -to [all_registers]

# The core reset drops corr_strobe at once. The bound counts to the
# equalizer's flops, so the arc itself has 611 ps.
set_max_delay 941  -ignore_clock_latency -from [get_ports rst_n] -to [get_ports corr_strobe]

# The AXI ready and valid outputs drop with axi_rst_n in the same way, within
# one AXI period. Less their 940 ps output budget, the arcs have 942 ps.
set axi_handshake_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
set_max_delay 1882 -ignore_clock_latency -from [get_ports axi_rst_n] -to $axi_handshake_outputs

# Reset assertion has no hold requirement, and its release is resampled by
# the synchronizer stages.
set reset_ports [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester reads the chains in shift mode only. Here the chain ports are
# quiet and get a nominal 100 ps against the clock of their chain (chain 15
# is the axi_clk chain), because a zero delay from the mean clock arrival
# would count as no budget at all.
set scan_port_delay 100
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs  [get_ports [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]

set_input_delay  {*}$core_edge -max $scan_port_delay $core_scan_inputs
set_input_delay  {*}$core_edge -min 0                $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_port_delay $core_scan_outputs
set_output_delay {*}$core_edge -min 0                $core_scan_outputs
set_input_delay  {*}$axi_edge  -max $scan_port_delay [get_ports {scan_in[15]}]
set_input_delay  {*}$axi_edge  -min 0                [get_ports {scan_in[15]}]
set_output_delay {*}$axi_edge  -max $scan_port_delay [get_ports {scan_out[15]}]
set_output_delay {*}$axi_edge  -min 0                [get_ports {scan_out[15]}]
