include = "signoff/lillebaelt_oc.limits.toml"
design = "design.json"

[files]
synth = "build/lillebaelt_oc/synth/lillebaelt_oc.v"
def = "build/lillebaelt_oc/6_final.def"
gds = "build/lillebaelt_oc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
