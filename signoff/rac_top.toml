include = ["signoff/rac_top.limits.toml", "signoff/rac_top.power.toml"]
design = "design.json"
name = "rac_top-$variant"

[vars]
variant = "base"

[files]
synth = "build/rac_top/synth/rac_top.v"
def = "build/rac_top/final/rac_top.def"
gds = "build/rac_top/final/rac_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rac_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rac_top.shift.sdc"]

# PORT BUDGETS
# The functional budgets stand in both modes. Scan ports have a core budget in
# functional mode, and take 4 ns of the 10 ns shift period on each side in shift mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["fill_*", "miss_*", "xlat_*", "inv_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["apb_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv", "model/sram/rac_sram_model.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv", "model/sram/rac_sram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv", "model/sram/rac_sram_model.sv"]

[[macro]]
name = "rac_bank"
lef = "build/rac_bank/views/rac_bank.lef"
gds = "build/rac_bank/final/rac_bank.gds"
lib = { slow = "build/rac_bank/views/rac_bank_ss.lib", typical = "build/rac_bank/views/rac_bank_tt.lib", fast = "build/rac_bank/views/rac_bank_ff.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "each reset pin asserts at once through its own two-stage synchronizer, which releases it on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.bus_req"]
reason = "the request of the four-phase register handshake, taken on clk by the synchronizer in u_regs"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bus_ack", "core_ready"]
reason = "the acknowledge of the register handshake and the core-ready bit, taken on apb_clk by the synchronizer in u_apb_slave"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.bus_write", "u_apb_slave.bus_addr", "u_apb_slave.bus_wdata"]
reason = "held by the APB half while its request is up, and read on clk only in the cycle that the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_rdata", "u_regs.bus_error"]
reason = "held by the core half while its acknowledge is up, and read on apb_clk only once the synchronized acknowledge is seen"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["req_va[0]", "req_va[1]", "req_va[2]", "req_va[3]", "req_va[4]", "req_va[5]", "apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "a request names a whole 64-byte line, so the offset bits of req_va are not read; registers are 32-bit words, so apb_paddr[1:0] are not read; the APB slave starts its access in the setup phase, the first cycle of psel, and so needs no penable"

# SPARES
# The spare groups (spare_*) have no entry under [[allow]]. Their outputs drive no
# net and their inputs are tied low by each group's own tie cell, and the
# structure check finds nothing on them, so an entry would match no finding and fail.

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by location after synthesis, and each top chain leaves its bank for the top's own flops before it reaches its scan_out pin"

# CLOCK TREE
# Release 1.1's aim for the top is at most 420 ps of clock latency at SS.
[[goal]]
figure = "clock_latency_ns"
max = 0.420
