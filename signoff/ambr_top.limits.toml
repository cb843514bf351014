# Liger-AMBR top level (ambr_top): limits from the requirements.
kind = "block"
kit = "asap7"
# Ceiling: twice the planned 15,000 cells of the top's own logic.
cells = 30000

[limits]
# Static IR drop within 3% on each rail.
ir_drop_pct = 3

[routing]
# The top routes signals up to M7; M8 and M9 carry supplies only.
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 900 MHz, in the functional mode.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# AXI4-Lite clock, 450 MHz, divided and synchronous.
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz, on both clock ports.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Clock ports: driver only.
[[timing.port]]
name = ["clk", "axi_clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# Descriptor ingress: 500 ps.
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Egress: 450 ps.
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Packet-buffer write bus: 610 ps at each end.
[[timing.port]]
name = ["pb_*"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# AXI4-Lite: 1,000 ps, against axi_clk.
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Reset and scan ports in the functional mode: as the descriptor ingress.
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift: 3 ns of the 10 ns shift clock outside the block.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# The block accepts and releases one descriptor per cycle in aggregate.
[[goal]]
figure = "bench_accept_per_kcycle"
min = 1000

[[goal]]
figure = "bench_release_per_kcycle"
min = 1000

# Ingress to egress in at most 10 cycles, with tokens, an empty bearer queue and no contention.
[[goal]]
figure = "bench_latency_cycles"
max = 10

# Outline fixed at the RTL freeze of release 2.0 from the slices' outline:
# 405.648 x 270.0 um (109,525 um2), 1.50:1.
[[goal]]
figure = "die_area_um2"
min = 109500
max = 109550
