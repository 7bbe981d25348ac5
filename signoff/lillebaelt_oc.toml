include = "signoff/lillebaelt_oc.limits.toml"
design = "design.json"

[files]
synth = "build/lillebaelt_oc/synth/lillebaelt_oc.v"
def = "build/lillebaelt_oc/9_final.def"
gds = "build/lillebaelt_oc/9_final.gds"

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
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement, so the scan ports have no function in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk flip-flops to the hclk ones, added by the scan stitching stage"

# budgets the locked limits leave to the project
[[timing.port]]
name = "hresetn"
modes = ["func", "shift"]
input_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "feed_*"
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
