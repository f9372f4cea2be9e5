include = "signoff/fse_top.limits.toml"
design = "designs/fse_top.json"

[files]
synth = "build/top/synth/fse_top.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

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
