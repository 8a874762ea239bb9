include = "signoff/edec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/edec/1_synth.v"
odb = "build/edec/6_final.odb"
gds = "build/edec/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/edec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edec_shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The specification budgets scan ports in shift mode only; in mode func the
# chains' last flops still reach scan_out, so the ports take the bitstream's budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by location after global placement"
