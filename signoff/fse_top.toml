include = "signoff/fse_top.limits.toml"
design = "designs/fse_top.json"

[files]
synth = "build/top/synth/fse_top.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

# Clock and reset inputs: driver and load only, since resets are asynchronous
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "tck"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "trst_n"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Scan ports outside shift keep the tester's budget
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["flow/sdc/fse_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/fse_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/fse_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/fse_top_bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fse_slice"
lef = "build/slice/views/fse_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/views/fse_slice_SS.lib", typical = "build/slice/views/fse_slice_TT.lib", fast = "build/slice/views/fse_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds the test inputs low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what = "constant_output"
names = ["flash_req_data[45]", "flash_req_data[46]", "flash_req_data[47]", "flash_req_data[93]", "flash_req_data[94]", "flash_req_data[95]", "flash_req_data[141]", "flash_req_data[142]", "flash_req_data[143]", "flash_req_data[189]", "flash_req_data[190]", "flash_req_data[191]", "flash_req_data[237]", "flash_req_data[238]", "flash_req_data[239]", "flash_req_data[285]", "flash_req_data[286]", "flash_req_data[287]", "flash_req_data[333]", "flash_req_data[334]", "flash_req_data[335]", "flash_req_data[381]", "flash_req_data[382]", "flash_req_data[383]"]
reason = "bits 47 to 45 of each channel's request word are reserved and driven low (interface, request word)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset of the APB address is ignored (interface, APB ports)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Each reset enters through a two-flop synchronizer with asynchronous
# assertion. In capture and shift, scan_mode bypasses the synchronizers.
[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n", "presetn"]
to = ["u_reset_sync_clk.stage", "u_reset_sync_pclk.stage"]
reason = "rst_n and presetn are asynchronous resets; each domain releases them through its reset synchronizer, and the clk synchronizer feeds the reset distribution flops (specification, clocks, resets and modes)"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "presetn"]
reason = "in shift and capture scan_mode bypasses the reset synchronizers, so the tester drives the resets directly (specification, clocks, resets and modes)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_slice[*].u_slice.rst_n"]
reason = "each slice releases rst_n through its own reset synchronizer, which the slice's own crossings check covers"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP asynchronously even with tck stopped, as IEEE 1149.1 allows; tck does not run while trst_n is released (specification, clocks, resets and modes)"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan_in is read only while scan_en shifts the chains; in the other modes the slices' scan inputs are not selected"

# Four-phase handshakes between pclk, tck and clk, each level through sync_2ff
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ns_ack", "u_apb.ns_req", "u_apb.reload_request", "u_apb.sb_ack", "u_apb.sb_req", "u_apb.snap_ack", "u_apb.snap_req", "u_apb.start_ack", "u_apb.start_req", "u_tap.start_ack", "u_tap.start_req", "u_tap.status_ack", "u_tap.status_req"]
reason = "request and acknowledge levels of the APB and TAP handshakes, each into a two-flop synchronizer (specification, clocks, resets and modes)"

# Data held in the sending domain while the handshake is open, and captured
# on the synchronized request or acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_apb.ns_offset_reg", "u_apb.die_bits_reg", "u_apb.reload_held", "u_apb.sb_index_held", "u_apb.sb_slice_held", "u_apb.sb_sequence", "u_apb.sb_sequence_held", "u_apb.sb_data_held", "u_apb.snap_copy", "u_tap.status_held"]
reason = "held in the sending domain from request to acknowledge and captured on the synchronized handshake level (specification, clocks, resets and modes)"
