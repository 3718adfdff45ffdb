include = ["signoff/fit_top.limits.toml", "flow/fit_top/power_sources.toml"]
design = "design.json"
# The top holds eight partitions and 48 SRAMs, so every tool gets three times its time-out.
patience = 3

[files]
synth = "build/fit_top/results/asap7/fit_top/base/1_2_yosys.v"
odb = "build/fit_top/results/asap7/fit_top/base/6_final.odb"
gds = "build/fit_top/results/asap7/fit_top/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fit_part"
lef = "build/fit_part/views/fit_part.lef"
gds = "build/fit_part/results/asap7/fit_part/base/6_final.gds"
lib = { slow = "build/fit_part/views/fit_part_slow.lib", fast = "build/fit_part/views/fit_part_fast.lib", typical = "build/fit_part/views/fit_part_typical.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fit_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fit_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fit_top/bist.sdc"]

# PORT BUDGETS
# Clocks, resets and static test controls carry no budget of their own; the locked entries
# above bind every data port.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# MUTANTS
[[mutants.keep]]
module = "clock_gate"
reason = "its latch and AND make the gated clock; read by Yosys the latch turns into logic that races the flops it clocks"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops, the scan muxes of reset flops and the top's own chains are added after synthesis, and the clock gates' test enables move to scan_en then"
