include = "signoff/pbx.limits.toml"
design = "design.json"

[files]
synth = "build/pbx/1_synth.v"
odb = "build/pbx/6_final.odb"
gds = "build/pbx/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pbx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbx_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pbx_capture.sdc"]

# Register files
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_core_in*", "scan_core_out*", "scan_ring_in*", "scan_ring_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL ties the scan outputs low"
