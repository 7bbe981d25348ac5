include = ["signoff/lillebaelt_oc.limits.toml", "signoff/lillebaelt_oc.common.toml"]
design = "design.json"

# the constraints take the main clock period from CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "952" }

# scan ports in func mode: 40% of the clk period. They carry no data while scan_en is low
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[files]
synth = "build/status_lillebaelt_oc/synth/lillebaelt_oc.v"
def = "build/lillebaelt_oc_status/9_final.def"
gds = "build/lillebaelt_oc_status/9_final.gds"

# release 1.3 is a metal-only change on the routed layout of release 1.1, built by make from the same commit
[frozen]
start = "build/lillebaelt_oc_eco/9_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the fix uses a spare cell of release 1.1 and metal below M6 only, so every cell, fill and decap stays in place, and M6 to M9 with their vias keep every shape"
