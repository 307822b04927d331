include = ["signoff/rac_bank.limits.toml", "signoff/rac_bank.power.toml"]
design = "designs/rac_bank.json"
name = "rac_bank-$variant"

[vars]
variant = "base"

[files]
synth = "build/rac_bank/synth/rac_bank.v"
def = "build/rac_bank/final/rac_bank.def"
gds = "build/rac_bank/final/rac_bank.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rac_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rac_bank.shift.sdc"]

# PORT BUDGETS
# Every bank output leaves a flop and every input enters one after little logic,
# so the top keeps 450 ps of the period on each side of the bank's ports. The top
# launches every input at least 40 ps after the bank's mean clock at FF, and the
# bank counts on 30 ps of it, save on the diagnostic bus, the reset and the scan
# ports, which the top reaches sooner (doc/plan.rst, Hold).
[[timing.port]]
name = ["*"]
input_ns = [0.03, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["dg_*", "rst_n", "scan_*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["lk_group"]
reason = "the requester group of each lookup is a pin of the bank for the group-aware replacement of the final revision, and the base revision does not read it"

# SPARES
# The spare groups (spare_*) have no entry under [[allow]]. Their outputs drive no
# net and their inputs are tied low by each group's own tie cell, and the
# structure check finds nothing on them, so an entry would match no finding and fail.

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by location after synthesis, and the RTL ties the scan outputs low"

# CLOCK TREE AND CELLS' POWER
# Release 1.1's aims for the bank are about 200 ps of clock latency at SS and 10%
# less cells' power than v1.0.2. The base bank is held at least to its figures of
# release 1.1 before the diagnostic repair: sign-off's clock latency of
# 217.3 ps, and 5.15 mW for its cells, the level's power less its macros'.
[[goal]]
figure = "clock_latency_ns"
max = 0.2173

[[goal]]
figure = "cells_power_mw"
value = "power_mw - macro_power_mw"
max = 5.15
