include = ["signoff/lillebaelt_oc_lp.limits.toml", "signoff/lillebaelt_oc.common.toml"]
design = "design_lp.json"

# the constraints take the main clock period from CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "952" }

# scan ports in func mode: 40% of the clk period, as release 1.1. They carry no data while scan_en is low
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# release 1.2 is run 34's layout with the STATUS change by a spare cell and metal (eco/status.mk)
[files]
synth = "build/status_lillebaelt_oc_lp/synth/lillebaelt_oc.v"
def = "build/lillebaelt_oc_lp_status/9_final.def"
gds = "build/lillebaelt_oc_lp_status/9_final.gds"

# release 1.2 is pin compatible with release 1.1, whose layout make builds from the same commit
[frozen]
start = "build/lillebaelt_oc_eco/9_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.2 is a new layout of the 1.05 GHz part that the SM floorplan takes in place of release 1.1, so only its pins, their order and the outline are held"
