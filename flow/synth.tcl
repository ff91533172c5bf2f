# ==============================================================================
# synth.tcl
# Yosys synthesis with kept SAD hierarchy and clock gates
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# Checkout path
# The checkpoint names internal objects after the RTL's absolute path
# ($add$/checkout/rtl/mdu_sad_lane.sv:53$14708_Y), and the netlist changed
# with the folder of the checkout. The path is cut to the repository's own
# before the design is read, so that every checkout maps alike.
set root [file dirname [file dirname [file normalize [info script]]]]/
set file [open $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil]
set text [string map [list $root ""] [read $file]]
close $file
set file [open $::env(RESULTS_DIR)/1_1_yosys_relative.rtlil w]
puts -nonewline $file $text
close $file
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_relative.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Kept hierarchy
# The SAD array and its lanes are synthesized as their own modules, so that
# flat optimization cannot merge the per-lane register copies, and they are
# flattened only once mapping is done.
foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module "\$paramod\\$module\\*"
}

# Coarse synthesis
# These are the steps of Yosys 'synth -flatten -noabc', changed so that every
# RTL register stays in the netlist under its own name, which the sign-off rtl
# check needs to pair it. Case statements are not made into ROMs, because a
# ROM absorbs the register that drives its address (u_registers.write_address)
# and leaves a flop with no RTL counterpart. Flops that load a constant and
# have no reset (u_merge_builder.stage_inside, u_decision.result_header[63])
# are kept, where plain opt_dff would turn them into constants.
if {[env_var_or_empty SYNTH_ARGS] ni {"" -noabc}} {
  error "flow/synth.tcl runs its own synthesis steps and takes no SYNTH_ARGS: [env_var_or_empty SYNTH_ARGS]"
}
yosys proc -norom
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff -noff
opt_dff -nodffe -nosdff -keepdc
fsm
opt -noff
opt_dff -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -noff
opt_dff -keepdc
memory -nomap
opt_clean

# Fine synthesis
opt -fast -full -noff
opt_dff -keepdc
memory_map
opt -full -noff
opt_dff -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -noff
opt_dff -keepdc

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge -noff
opt_dff -keepdc
opt_clean -purge

# Latches
techmap -map $::env(LATCH_MAP_FILE)

# Inferred clock gates
# Their test enable is tied low here and joined to scan_en after floorplan,
# together with the scan flop swap.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Flops
# Each flop that has a scan twin is swapped for it here, under its own name,
# so that the constraints read after synthesis name the flops that stay.
dfflibmap {*}$lib_args {*}$lib_dont_use_args
techmap -map $::env(SCAN_MAP_FILE)
attrmap -remove src t:SDF*
opt
setundef -zero

# Logic mapping
# From splitnets on, Yosys keeps wires and cells in an order that follows
# their memory addresses, and later passes number new names in that order,
# so two runs of one commit gave different netlists. The design is sorted by
# name after each of these passes, as write_rtlil -sort does in place.
proc sort_design {} {
  tee -q write_rtlil -sort /dev/null
}
log_cmd abc {*}$abc_args
splitnets
sort_design
opt_clean -purge
sort_design

# Flatten kept modules
# Their cells get public names first, so that flattening prefixes them with
# the instance path and the SAD array stays identifiable in the netlist.
yosys rename -enumerate -pattern _%_ A:keep_hierarchy
sort_design
setattr -mod -unset keep_hierarchy
flatten
sort_design
opt_clean -purge
sort_design

# Ties and port buffers
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
sort_design

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
