# Allerion-RDC sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000
related_clocks = [["clk", "reg_clk"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_128x64 = 4.0

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets in functional mode

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["hist_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# Throughput and fixed latencies from the testbench

[[goal]]
figure = "bench_bits_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_decision_latency_cycles"
max = 27

[[goal]]
figure = "bench_max_adaptation_latency_cycles"
max = 15

# Outline frozen at RTL freeze: 52% starting utilization, 1.6:1, long edge
# south (die 266.976 x 167.940 um)

[[goal]]
figure = "die_area_um2"
min = 44835
max = 44837
