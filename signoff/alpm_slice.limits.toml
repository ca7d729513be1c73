# Dalaba-ALPM slice partition (alpm_slice): limits from the specification

kind = "block"
kit = "asap7"
# cells is a ceiling on synthesis at twice the estimate of 23,000, not the planned size
cells = 46000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2 }

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline at the specification's 52% utilization of the routed slice's cell and SRAM area, with one point of tolerance
[[goal]]
figure = "die_area_um2"
max = 15900
