include = ["signoff/lillebaelt_oc_1200.limits.toml", "signoff/lillebaelt_oc.common.toml"]
design = "design_1200.json"

# the constraints take the main clock period from CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }

# scan ports in func mode: release 2.0 was built with the 380 ps of the 1.05 GHz part,
# which release 2.1 brings to 40% of the grade's period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[files]
synth = "build/lillebaelt_oc_1200/synth/lillebaelt_oc.v"
def = "build/lillebaelt_oc_1200/9_final.def"
gds = "build/lillebaelt_oc_1200/9_final.gds"

# the grade is pin compatible with release 1.1, whose layout make builds from the same commit
[frozen]
start = "build/lillebaelt_oc_eco/9_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade is a new layout that the SM floorplan takes in place of release 1.1, so only its pins, their order and the outline are held"
