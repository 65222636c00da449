# Kemenche-BPP sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size: the first estimate of about 32,000 cells, corrected to the frozen synthesis at CORDIC_STAGES 6
# (52,669 cells without tie cells), the stage count nearest the first estimate
cells = 52700

[timing]
# crossings and reset releases
max_delay_ns = 8.0

# core clock, 118 MHz, 3% setup uncertainty
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.4746
uncertainty_ns = [0.05, 0.255]

# fabric clock, 50 MHz, asynchronous
[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, 20 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# input stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 4.2]

# output stream
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 4.2]

# AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# tester during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads on every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# bank-conflict stalls on the sustained workload
[[goal]]
figure = "bench_conflict_stall_pct"
max = 10

# tile readout at CORDIC_STAGES 6 (2,048 cycles at 12)
[[goal]]
figure = "bench_readout_cycles"
max = 4096

# the outline, 4:3 at 52% starting utilization, joins these goals again at release 2.0's RTL freeze
