# Stage partition, aging revision: implementation settings
include = "signoff/hht_stage.limits.toml"
design = "designs/hht_stage.aging.json"

# the aging revision, as make REVISION=aging built it
[vars]
revision = "aging"

[files]
synth = "build/flow/results/asap7/hht_stage/$revision/1_2_yosys.v"
odb = "build/flow/results/asap7/hht_stage/$revision/6_final.odb"
gds = "build/flow/results/asap7/hht_stage/$revision/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hht_stage.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hht_stage.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/aging/src/rtl/models/fakeregfile_128x64.sv"]

# Port budgets of the partition, derived from the top's timing in the
# specification's partition budget section.
[[timing.port]]
name = "lane_in_*"
modes = ["func"]
input_ns = [-0.020, 0.650]

[[timing.port]]
name = "lane_out_*"
modes = ["func"]
output_ns = [-0.025, 0.650]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "stage_first"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "epoch"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched in placement"

# The aging revision keeps the base revision's outline, pins and pin order.
[frozen]
start = "build/flow/results/asap7/hht_stage/base/6_final.odb"
keep = ["outline", "pins", "pin_order"]
reason = "the aging revision is an RTL ECO in the frozen outline and pins of the base revision"

# Release 1.1 recovers the hold and repair buffers: the cell area and the
# power stay below release build 6's (5452.0 um2 and 68.79 mW at this level and
# revision, runs/signoff.csv as recorded at commit 82a6160).
[[goal]]
figure = "cell_area_um2"
max = 5451.9

[[goal]]
figure = "power_mw"
max = 68.78
