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
