include = ["signoff/lillebaelt_oc.limits.toml", "signoff/lillebaelt_oc.common.toml"]
design = "design.json"

[files]
synth = "build/eco/synth/lillebaelt_oc.v"
def = "build/lillebaelt_oc_eco/9_final.def"
gds = "build/lillebaelt_oc_eco/9_final.gds"

# release 1.1 is an ECO on the routed layout of release 1.0, built by make from the same commit
[frozen]
start = "build/lillebaelt_oc/9_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the fix's cells and the spare cells take sites of fillers and decaps of release 1.0, which the check does not count as cells, so no exception is listed"

# crossings between clk and hclk, in functional operation
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_crossing.request", "u_ctrl_crossing.u_request_sync.q", "u_snapshot_request.request", "u_snapshot_request.u_request_sync.q", "u_snapshot_return.request", "u_snapshot_return.u_request_sync.q"]
modes = ["func"]
reason = "request and acknowledge of the four-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_crossing.held_data", "u_snapshot_return.held_data"]
to = ["u_ctrl_crossing.destination_data", "u_snapshot_return.destination_data"]
modes = ["func"]
reason = "held data of the handshakes, stable from before the request rises until its acknowledge, loaded on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.first_stage"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches the clk domain through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_seen.first_stage"]
modes = ["func"]
reason = "the main domain sees the fabric reset through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["crossing_closed", "u_main_reset_seen.q"]
modes = ["func"]
reason = "the main ends' closure after a main reset reaches the fabric through a two-flop synchronizer, and the fabric's view of it returns to the main domain through another"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last chain ends on hclk flip-flops behind its lockup latch, and scan_out carries no data while scan_en is low"
