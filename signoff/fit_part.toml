include = "signoff/fit_part.limits.toml"
design = "designs/fit_part.json"

[files]
synth = "build/fit_part/results/asap7/fit_part/base/1_2_yosys.v"
odb = "build/fit_part/results/asap7/fit_part/base/6_final.odb"
gds = "build/fit_part/results/asap7/fit_part/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fit_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fit_part/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fit_part/bist.sdc"]

# PORT BUDGETS
# Half of each period on either side of the partition edge, and a split that suits the lockup latches
# on the scan ports; the derivation is in the plan, section Partition port budgets.
[[timing.port]]
name = "scan_in*"
input_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "scan_out*"
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# MUTANTS
[[mutants.keep]]
module = "clock_gate"
reason = "its latch and AND make the gated clock; read by Yosys the latch turns into logic that races the flops it clocks"
