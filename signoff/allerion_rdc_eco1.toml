# ============================================================================
# allerion_rdc_eco1.toml
# Sign-off configuration of release 1.1, the ECO on release 1.0
# ============================================================================

include = "signoff/allerion_rdc.limits.toml"
design  = "build/eco1/src/design.json"
patience = 4

# ECO work folder and release 1.0's flow folder, set with -D to judge
# another run
[vars]
flow  = "build/eco1/flow"
start = "build/flow"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

# The patched RTL is synthesized with release 1.0's settings, and that
# netlist is the reference of the changed function.
[files]
synth = "$flow/results/asap7/allerion_rdc/base/1_2_yosys.v"
odb   = "$flow/results/asap7/allerion_rdc/base/6_final.odb"
gds   = "$flow/results/asap7/allerion_rdc/base/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.0
# ----------------------------------------------------------------------------

[frozen]
start  = "$start/results/asap7/allerion_rdc/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 changes the function by an ECO on release 1.0's routed database"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/allerion_rdc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/allerion_rdc_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the shift mode, drivers and loads
# ----------------------------------------------------------------------------

# In scan shift at 100 MHz every port has 4 ns of the 10 ns period against
# its clock (Specification, section 5.5, and Interface, section 2).
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan data ports in mode func carry no data, since scan_en is held low,
# but the SDC keeps them timed at 40% of their clock's period, the share
# they have in mode shift (Specification, section 5.5). The register-domain
# chains have 711 ps of reg_clk, which covers this bound too.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Internal checks
# ----------------------------------------------------------------------------

# Checks of the datapath clock gate and the delay buffer read timing reach
# inside dut, which the main bench must not do, so they run here on two of
# its tests. This bench counts for coverage and mutants only.
[[extra_bench]]
top       = "allerion_rdc_internal_tb"
files     = [
  "build/eco1/src/tb/rdc_reg_bus_if.sv",
  "build/eco1/src/tb/rdc_tb_case_pkg.sv",
  "build/eco1/src/tb/rdc_tb_axi_pkg.sv",
  "build/eco1/src/tb/allerion_rdc_tb.sv",
  "build/eco1/src/tb/allerion_rdc_internal_tb.sv",
]
timescale = "1ns/1ps"
plusargs  = ["+test=limits", "+test=protocol"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "the protection attributes are ignored, as the interface specification states"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage_first", "u_core_reset_sync.stage_second"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset_sync.stage_first", "u_reg_reset_sync.stage_second"]
modes  = ["func"]
reason = "register reset, asserted asynchronously and released through a two-flop synchronizer"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# The stage adds 10 cells for the change and 1,291 spare and tie cells on
# release 1.0's database, and no repair step adds a cell, so 2% covers any
# difference in the tie count.
[[goal]]
figure = "cells_added"
max = 1330

# The stage reroutes 334 nets. In its trial at four threads the router also
# moved the wires of 201 more (535 in all), so half as much again is allowed.
[[goal]]
figure = "nets_rerouted"
max = 800

# The hold swaps aim at 3 ps. A rebuild of release 1.0 on another machine
# read hold 1.55 ps below R13's, and this keeps twice that in hand.
[[goal]]
figure = "hold_slack_ns"
min = 0.003
