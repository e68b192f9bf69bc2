# Speed grade 146.3 MHz (the 133 MHz grade's period divided by 1.1), AXI clock derived at half of it.
# Port budgets stay in ns: the decimator, the decoder and the AXI master keep their own delays.
# Outline, layers, IR drop, latency and throughput as at 133 MHz.
kind = "block"
kit = "ihp-sg13g2"
cells = 25000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 13.670

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 6.835
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["ant*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["str*"]
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["str*"]
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_symbol"
max = 2.0

[[goal]]
figure = "bench_sample_to_symbol_cycles"
max = 25

[[goal]]
figure = "bench_decision_to_phase_cycles"
max = 12

# Outline fixed at RTL freeze: 2,661.12 x 1,663.20 um (1.6:1), from 52% partition utilization.
[[goal]]
figure = "die_area_um2"
max = 4426000
