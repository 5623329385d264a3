# Sunyani-TSA limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the 32,000-cell estimate, a ceiling only
cells = 64000

[limits]
# Static drop of 2% per rail at 1.25 times peak power. The drop is linear in
# load current, so signoff's figure at 1.0 times the workload's power must be
# at most 2 / 1.25 = 1.6%.
ir_drop_pct = 1.6

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# main clock: 133 MHz at the slow corner
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

# scan shift at 25 MHz on the same port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# IEEE 1149.1 test clock, asynchronous
[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

# west edge: input stream
[[timing.port]]
name = "s_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# east edge: results
[[timing.port]]
name = "m_axis_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# north edge: TAP
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# north edge: scan, at the TAP's budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# drivers and loads of every other port, in every mode
[[timing.port]]
name = "*"
modes = ["func", "shift", "mbist"]
driver = "sg13g2_buf_4"
load_ff = 10

# one pulse per cycle
[[goal]]
figure = "bench_pulses_per_kcycle"
min = 1000

# record leaves within 18 cycles of the word that completes its window
[[goal]]
figure = "bench_record_latency_cycles"
max = 18

# timing error updates the interpolation phase within 11 cycles
[[goal]]
figure = "bench_loop_latency_cycles"
max = 11

# outline at 53% utilization, from the frozen RTL's 51,341 cells and the 11 macros:
# die 2,612.64 x 1,455.30 um = 3.802 mm2; a larger die would lower the utilization
[[goal]]
figure = "die_area_um2"
max = 3810000

# a rectangle about 1.8 times as wide as tall
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.75
max = 1.85
