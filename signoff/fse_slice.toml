include = "signoff/fse_slice.limits.toml"
design = "designs/fse_slice.json"

[files]
synth = "build/slice/synth/fse_slice.v"
odb = "build/slice/final.odb"
gds = "build/slice/final.gds"

# Partition budgets, derived from the top's wire lengths in the constraints
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["flow/sdc/fse_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/fse_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/fse_slice_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/fse_slice_bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds the test inputs low"
