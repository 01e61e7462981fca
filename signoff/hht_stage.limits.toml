# Stage partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 70.415
max = 70.417

[[goal]]
figure = "die_height_um"
min = 215.999
max = 216.001

[[goal]]
figure = "die_area_um2"
min = 15209
max = 15211
