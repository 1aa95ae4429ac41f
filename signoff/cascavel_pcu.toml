include = "signoff/cascavel_pcu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/cascavel_pcu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cascavel_pcu/base/6_final.odb"
gds = "build/flow/results/asap7/cascavel_pcu/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into chains before the clock tree"
