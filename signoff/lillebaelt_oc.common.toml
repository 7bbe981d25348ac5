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

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "req_data[21]", "req_data[22]", "req_data[23]"]
reason = "registers are word aligned and 32 bits wide, NONSEQ and SEQ differ only in htrans[0], and request bits 23 to 21 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write data bits that no register holds: CTRL keeps bits 0, 1 and 10 to 8, and the other registers are read-only or take no data"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every transfer completes with OKAY; unmapped offsets read as zero and ignore writes"

# budgets the locked limits leave to the project
[[timing.port]]
name = "hresetn"
modes = ["func", "shift"]
input_ns = [0.0, 0.800]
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
