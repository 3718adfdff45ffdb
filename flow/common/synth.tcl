source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ARRAYS
# Unpacked arrays are mapped to flops word by word before coarse synthesis, so every flop keeps its
# RTL name (slot_group[39][27]). The memory pass of synth would pack the words into wide rows and
# number the flops by row instead.
procs
memory_collect
memory_map

# REGISTERS KEPT
# Every register is kept, so that synthesis merges no two registers of equal next state into one
# flop and each RTL register keeps a flop of its own for sign-off's register pairing. A register
# that is loaded only with a constant still becomes that constant (u_level_seq's
# push_buffer_address[1][0] in run part-9, record 016).
setattr -set keep 1 t:$*dff* t:$*dlatch*

# COARSE SYNTHESIS
# Modules above SYNTH_MINIMUM_KEEP_SIZE keep their boundary, so cells keep their unit's name.
# FSM extraction is off because it recodes state registers (one-hot level_seq state) away from the RTL.
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine -nofsm
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine -nofsm {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# LATCHES AND CLOCK GATES
techmap -map $::env(LATCH_MAP_FILE)

# Inferred gates get their test enable tied low here, and the scan swap moves it to scan_en.
# Enables of fewer than four flops keep their mux, since a gate would cost more area than it saves.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
opt_clean

# FLOPS
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
