# ============================================================================
# allerion_rdc_func.sdc
# Functional mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 889  -waveform {0 444.5} [get_ports clk]
create_clock -name reg_clk -period 1778 -waveform {0 889}   [get_ports reg_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock ports may be 20 ps apart at the block boundary, so every
# crossing carries that skew on top of the common uncertainty.
set_clock_uncertainty -from [get_clocks clk]     -to [get_clocks reg_clk] -setup 45
set_clock_uncertainty -from [get_clocks clk]     -to [get_clocks reg_clk] -hold  28
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks clk]     -setup 45
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks clk]     -hold  28

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# The reset synchronizers are never bypassed in this mode.
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan_en low as well. The flow leaves it free, so that the
# shift paths through SE and SI get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Samples
set sample_inputs [get_ports {smp_valid smp_sos smp_data[*]}]
set_input_delay {*}$core_outside -max 355 $sample_inputs
set_input_delay {*}$core_outside -min 0   $sample_inputs

# History
set history_inputs [get_ports {hist_valid hist_first hist_data[*]}]
set_input_delay  {*}$core_outside -max 445 $history_inputs
set_input_delay  {*}$core_outside -min 0   $history_inputs
set_output_delay {*}$core_outside -max 445 [get_ports hist_ready]
set_output_delay {*}$core_outside -min 0   [get_ports hist_ready]

# Decisions
set decision_outputs [get_ports {dec_valid dec_sos dec_bits[*] dec_rel[*]}]
set_output_delay {*}$core_outside -max 400 $decision_outputs
set_output_delay {*}$core_outside -min 0   $decision_outputs

# Register port
set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$register_outside -max 800 $axi_inputs
set_input_delay  {*}$register_outside -min 0   $axi_inputs
set_output_delay {*}$register_outside -max 800 $axi_outputs
set_output_delay {*}$register_outside -min 0   $axi_outputs

# The test controls are static while the functional clocks run, so they
# arrive with the clock edge.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 0 $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls

# Scan data ports keep 40% of their clock period, the same share as in
# shift mode. Chains 13 to 15 hold the register-domain flops, a sixth of
# the flops, and chains 0 to 12 the core-domain flops.
set core_scan_inputs      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set register_scan_inputs  [get_ports {scan_in[13] scan_in[14] scan_in[15]}]
set register_scan_outputs [get_ports {scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_outside     -max 356 $core_scan_inputs
set_input_delay  {*}$core_outside     -min 0   $core_scan_inputs
set_output_delay {*}$core_outside     -max 356 $core_scan_outputs
set_output_delay {*}$core_outside     -min 0   $core_scan_outputs
set_input_delay  {*}$register_outside -max 711 $register_scan_inputs
set_input_delay  {*}$register_outside -min 0   $register_scan_inputs
set_output_delay {*}$register_outside -max 711 $register_scan_outputs
set_output_delay {*}$register_outside -min 0   $register_scan_outputs

# The flow gives the scan data ports every whole cycle of their clock that
# fits the 10 ns shift period (11 of clk, 5 of reg_clk), with hold kept at
# the launch edge. They carry data only in mode shift, and at the functional
# period the chain ends, which lie anywhere in the core, missed them by up
# to 1.3 ns. Sign-off holds scan_en low and times them in mode shift.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_multicycle_path -setup -end   11 -from $core_scan_inputs
    set_multicycle_path -hold  -end   10 -from $core_scan_inputs
    set_multicycle_path -setup -end   11 -to   $core_scan_outputs
    set_multicycle_path -hold  -end   10 -to   $core_scan_outputs
    set_multicycle_path -setup -start 5  -from $register_scan_inputs
    set_multicycle_path -hold  -start 4  -from $register_scan_inputs
    set_multicycle_path -setup -end   5  -to   $register_scan_outputs
    set_multicycle_path -hold  -end   4  -to   $register_scan_outputs
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous in this mode and reach the logic only through
# their synchronizers. Each is bounded by its own clock's period, and its
# hold check is removed because the synchronizer, not the port, sets the
# time of release.
set_input_delay {*}$core_outside     0 [get_ports rst_n]
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 889  -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1778 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
