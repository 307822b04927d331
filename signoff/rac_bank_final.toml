include = ["signoff/rac_bank.limits.toml", "signoff/rac_bank.power.toml"]
design = "designs/rac_bank_final.json"
name = "rac_bank-$variant"

[vars]
variant = "final"

[files]
synth = "build/final/rac_bank/synth/rac_bank.v"
def = "build/final/rac_bank/final/rac_bank.def"
gds = "build/final/rac_bank/final/rac_bank.gds"

# FROZEN
# The final revision changes the bank's logic inside the outline, pins and pin
# order of the base revision's routed bank. Its macros are placed by the same script.
[frozen]
start = "build/rac_bank/final/rac_bank.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is a functional change laid out by the same floorplan scripts in the frozen die and core, so the ports, pin shapes, pin order and outline are held to the base revision"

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

# SPARES
# The spare groups (spare_*) have no entry under [[allow]]. Their outputs drive no
# net and their inputs are tied low by each group's own tie cell, and the
# structure check finds nothing on them, so an entry would match no finding and fail. The frozen
# comparison above holds no cell, so it needs no except for them either.

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by location after synthesis, and the RTL ties the scan outputs low"

# CLOCK TREE AND CELLS' POWER
# Release 1.1's aims for the bank are about 200 ps of clock latency at SS and 10%
# less cells' power than v1.0.2. The final bank is held at least to its figures of
# release 1.1 before the diagnostic repair: sign-off's clock latency of
# 214.3 ps, and 6.27 mW for its cells, the level's power less its macros'.
[[goal]]
figure = "clock_latency_ns"
max = 0.2143

[[goal]]
figure = "cells_power_mw"
value = "power_mw - macro_power_mw"
max = 6.27
