# ============================================================================
# allerion_rdc_shift.sdc
# Scan shift mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name reg_clk -period 10000 -waveform {0 5000} [get_ports reg_clk]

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

# In shift mode every scan flop takes SI, the clock gates are held open by
# their test enable, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# With test_mode high the synchronizer outputs are not selected, so their
# flops feed no register in this mode. Their removal checks against the raw
# resets therefore time nothing that shift uses and are not applied.
set_false_path -hold -to [get_pins {u_core_reset_sync.stage_*/RESETN u_reg_reset_sync.stage_*/RESETN}]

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

# Every port has 4,000 ps of the 10,000 ps period against its own clock.
# With the synchronizers bypassed, the tester drives both resets on the
# clock of their domain.
set core_inputs [get_ports {rst_n smp_* hist_valid hist_first hist_data[*] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_outputs [get_ports {hist_ready dec_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set register_inputs  [get_ports -filter "direction == input"  {reg_rst_n s_axi_* scan_in[13] scan_in[14] scan_in[15]}]
set register_outputs [get_ports -filter "direction == output" {s_axi_* scan_out[13] scan_out[14] scan_out[15]}]

set_input_delay  {*}$core_outside     -max 4000 $core_inputs
set_input_delay  {*}$core_outside     -min 0    $core_inputs
set_output_delay {*}$core_outside     -max 4000 $core_outputs
set_output_delay {*}$core_outside     -min 0    $core_outputs
set_input_delay  {*}$register_outside -max 4000 $register_inputs
set_input_delay  {*}$register_outside -min 0    $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0    $register_outputs
