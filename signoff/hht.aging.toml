# Top level, aging revision: implementation settings
include = "signoff/hht.limits.toml"
design = "designs/hht.aging.json"

# the aging revision, as make REVISION=aging built it
[vars]
revision = "aging"

[files]
synth = "build/flow/results/asap7/hht/$revision/1_2_yosys.v"
odb = "build/flow/results/asap7/hht/$revision/6_final.odb"
gds = "build/flow/results/asap7/hht/$revision/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hht.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hht.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/aging/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "hht_stage"
lef = "build/flow/results/asap7/hht_stage/$revision/hht_stage.lef"
gds = "build/flow/results/asap7/hht_stage/$revision/6_final.gds"
report = "build/signoff/$revision/hht_stage/report.json"
lib = { slow = "build/flow/results/asap7/hht_stage/$revision/hht_stage_slow.lib", fast = "build/flow/results/asap7/hht_stage/$revision/hht_stage_fast.lib", typical = "build/flow/results/asap7/hht_stage/$revision/hht_stage_typical.lib" }

# The partitions' chains reach the top's scan ports in the RTL, so their
# functional budget is stated here as the constraints give it.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched in placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta*"]
modes = ["func"]
reason = "The core reset pin is asynchronous and is sampled as data by the two-flop synchronizer u_core_reset, because the scan flops have no asynchronous reset."

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_front_reset.meta*"]
modes = ["func"]
reason = "The register port reset pin is asynchronous and is sampled as data by the two-flop synchronizer u_front_reset, because the scan flops have no asynchronous reset."

# register port handshake, reg_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.front_req*", "u_front_reset.rst_n*"]
to = ["u_reg_core.u_front_sync.meta*"]
reason = "The level request and the front end's reset state enter the core through the two-flop synchronizer u_front_sync."

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.front_addr*", "u_reg_front.front_write*", "u_reg_front.front_wdata*"]
reason = "Address, write flag and write data are loaded before the request rises and held until the acknowledge returns, and the core uses them only while the synchronized request is high."

# register port handshake, clk to reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_ack*", "u_reg_core.core_active*", "u_reg_core.core_clearing*", "u_core_reset.rst_n*"]
to = ["u_reg_front.u_core_sync.meta*"]
reason = "The level acknowledge, the core's active and clearing flags and its reset state enter the front end through the two-flop synchronizer u_core_sync."

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata*"]
reason = "Read data is held from before the acknowledge rises until the request falls, and the front end captures it through a clock gate that the synchronized acknowledge opens."

# The aging revision keeps the base revision's outline, pins and pin order.
[frozen]
start = "build/flow/results/asap7/hht/base/6_final.odb"
keep = ["outline", "pins", "pin_order"]
reason = "the aging revision is an RTL ECO in the frozen outline and pins of the base revision"

# Release 1.1 recovers the hold and repair buffers: the cell area and the
# power stay below release build 6's (2190.7 um2 and 416.39 mW at this level and
# revision, runs/signoff.csv as recorded at commit 82a6160).
[[goal]]
figure = "cell_area_um2"
max = 2190.6

[[goal]]
figure = "power_mw"
max = 416.3
