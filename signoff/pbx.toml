include = ["signoff/pbx.limits.toml", "signoff/pbx.power.toml"]
# Time-outs for a flat design of 55,000 cells
patience = 3
design = "design.json"

[files]
synth = "build/pbx/synth.v"
odb = "build/pbx/final.odb"
gds = "build/pbx/final.gds"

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

# Clocks that the controllers' flops see outside their own modes, at the
# same period and uncertainty as in the mode that uses them
[[timing.clock]]
name = ["scan_clk*"]
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

[[timing.clock]]
name = ["core_clk*"]
modes = ["shift"]
period_ns = 0.888888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk*"]
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan ports outside shift, held to the primitive link's budget
[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

# Coverage
[[coverage.exclude]]
module = "pbx_async_fifo"
text = ["if (write_state_seen == STOP)"]
reason = "Only a power-up state with the read side in CLEAR and the write side running takes the read side from CLEAR back to STOP. After any reset the write side leaves RELEASE only once it has seen the read side in RELEASE, so the read side never sees the write side stop while it clears."
