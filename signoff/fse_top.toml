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
