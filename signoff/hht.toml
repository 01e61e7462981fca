# Top level: implementation settings
include = "signoff/hht.limits.toml"
design = "designs/hht.json"

[files]
synth = "build/flow/results/asap7/hht/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hht/base/6_final.odb"
gds = "build/flow/results/asap7/hht/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hht.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hht.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "hht_stage"
lef = "build/flow/results/asap7/hht_stage/base/hht_stage.lef"
gds = "build/flow/results/asap7/hht_stage/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/hht_stage/base/hht_stage_slow.lib", fast = "build/flow/results/asap7/hht_stage/base/hht_stage_fast.lib", typical = "build/flow/results/asap7/hht_stage/base/hht_stage_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched in placement"
