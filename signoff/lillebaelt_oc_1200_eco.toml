include = ["signoff/lillebaelt_oc_1200.limits.toml", "signoff/lillebaelt_oc.common.toml"]
design = "design_1200_eco.json"

# release 2.2 takes rtl/ with eco/rtl_1200.patch, copied by make to build/status_lillebaelt_oc_1200/src,
# the bench of tb/, and the func constraints of release 2.1 with the scan budget of its own period
[[mode]]
name = "func"
sdc = ["build/lillebaelt_oc_1200_eco/constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }

# scan ports in func mode: 40% of the clk period, rounded down. They carry no data while scan_en is low
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[files]
synth = "build/status_lillebaelt_oc_1200/synth/lillebaelt_oc.v"
def = "build/lillebaelt_oc_1200_status/9_final.def"
gds = "build/lillebaelt_oc_1200_status/9_final.gds"

# release 2.2 is a metal-only change on the routed layout of release 2.1, built by make from the same commit
[frozen]
start = "build/lillebaelt_oc_1200_eco/9_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the fix uses a spare cell of release 2.1 and metal below M6 only, so every cell, fill and decap stays in place, and the clock trees on M6 and M7 and the supply grid on M8 and M9 keep every shape"
