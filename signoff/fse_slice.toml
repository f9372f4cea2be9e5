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

# The slice's own testbench drives the split and the request link at the
# slice pins, where the top bench cannot: a later page's namespace never
# reaches a top output, and the top never holds a slice's link out of credit.
[[extra_bench]]
top = "fse_slice_tb"
files = ["tests/cases/fse_slice_tb.sv"]
plusargs = ["+seed=1"]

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each slice scan chain ends in a lockup latch at the partition boundary (specification, scan)"

[[allow]]
what = "constant_output"
names = ["req_data[9]", "req_data[10]", "req_data[11]"]
reason = "the slice drives the slice field of its tags as zero and the top inserts the slice number (interface, slice ports)"

[[allow]]
what = "unread_input"
names = ["beat_tag[9]", "beat_tag[10]", "beat_tag[11]"]
reason = "the slice ignores the slice field of the beat tag (interface, slice ports)"

[[allow]]
what = "unread_input"
names = ["core_cmd_data[27]", "core_cmd_data[28]", "core_cmd_data[29]", "core_cmd_data[30]", "core_cmd_data[31]", "core_cmd_data[32]", "core_cmd_data[33]", "core_cmd_data[34]", "core_cmd_data[35]", "core_cmd_data[36]", "core_cmd_data[37]", "core_cmd_data[38]", "core_cmd_data[39]", "core_cmd_data[40]", "core_cmd_data[41]", "core_cmd_data[42]", "core_cmd_data[43]", "core_cmd_data[44]", "core_cmd_data[45]", "core_cmd_data[46]", "core_cmd_data[47]", "core_cmd_data[48]", "core_cmd_data[49]", "core_cmd_data[50]", "core_cmd_data[51]", "core_cmd_data[52]", "core_cmd_data[53]", "core_cmd_data[54]", "core_cmd_data[55]", "core_cmd_data[56]", "core_cmd_data[57]", "core_cmd_data[58]", "core_cmd_data[59]", "core_cmd_data[60]", "core_cmd_data[61]", "core_cmd_data[62]", "core_cmd_data[63]"]
reason = "bits 63 to 27 of the command word are reserved (interface, command word)"
