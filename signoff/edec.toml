include = "signoff/edec.limits.toml"
design = "design.json"
patience = 4

# A stage's database can be judged before routing with -D stage=3_place,
# and a kept build folder with -D build=build/NAME.
[vars]
stage = "6_final"
build = "build/edec"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/6_final.gds"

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["lat_lane[2]"]
reason = "the lane tag is three bits wide for up to eight lanes, and with four lanes its top bit is always 0"

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches of the scan chains, placed where a chain passes from one clock group to another"

# CROSSINGS
# Register accesses cross by a toggle handshake. The request and acknowledge
# toggles pass two-flop synchronizers, and the address, data and read value
# are held stable until the far side has seen the toggle change.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.request_toggle", "u_regs.ack_toggle"]
reason = "request and acknowledge toggles of the register-port handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.request_write", "u_regs.u_port.request_addr", "u_regs.u_port.request_wdata"]
to = ["u_regs.access_write", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "request held in the rp_clk domain from its toggle until the acknowledge; loaded in the core after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata"]
to = ["u_regs.u_port.rp_rdata"]
reason = "read value held in the core from the acknowledge toggle until the next request; loaded in the rp_clk domain after the synchronized toggle changes"

# Each reset is released through a synchronizer of its own domain and
# reaches the other domain through a second one.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta"]
modes = ["func"]
reason = "core reset, asserted asynchronously, released by the core clock"

[[crossing]]
scheme = "reset"
from = ["rp_rst_n"]
to = ["u_rp_reset.meta"]
modes = ["func"]
reason = "register-port reset, asserted asynchronously, released by rp_clk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.sync", "u_rp_reset.sync"]
modes = ["func"]
reason = "each domain's synchronized reset clears the other half of the handshake through a synchronizer in that domain"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/*.lef"
built = "$build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$build/views/*.lib"
