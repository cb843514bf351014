# Liger-AMBR slice partition (ambr_slice): limits from the requirements.
# Port budgets of the partition are the project's own and are not set here.
kind = "block"
kit = "asap7"
# Ceiling: twice the planned 24,000 cells of one slice.
cells = 48000

[limits]
# Static IR drop within 3% on each rail.
ir_drop_pct = 3

[routing]
# Partitions route signals and supplies on M1 to M6; M7 stays free for the top.
top_layer = "M6"
top_supply_layer = "M6"

[power]
# IR analysis assumes 4 mW per SRAM (an estimate in the requirements).
macro_mw.fakeram7_128x64 = 4.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 4.0

# Core clock, 900 MHz, in the functional mode.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Each slice sustains one enqueue and one dequeue every four cycles.
[[goal]]
figure = "bench_enq_per_kcycle"
min = 250

[[goal]]
figure = "bench_deq_per_kcycle"
min = 250

# Outline fixed at the RTL freeze of release 2.0 from 54% starting utilization:
# 93.744 x 128.52 um (12,048 um2).
[[goal]]
figure = "die_area_um2"
min = 12040
max = 12056
