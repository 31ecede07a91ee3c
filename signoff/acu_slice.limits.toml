kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 2.4, fakeregfile_128x64 = 1.6, fakeregfile_32x46 = 0.8 }

[[timing.clock]]
name = "CORE_CLK"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "MEM_CLK"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "CORE_CLK"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "MEM_CLK"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: core 113.184 x 136.080 um from 52% utilization of the first synthesis, 1.2 times taller than wide
[[goal]]
figure = "die_area_um2"
max = 15560
