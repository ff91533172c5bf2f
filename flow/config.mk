# ==============================================================================
# config.mk
# ORFS design settings of Ashcroft-MDU
# ==============================================================================

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export PLATFORM         = asap7
export DESIGN_NAME      = ashcroft_mdu
export DESIGN_NICKNAME  = ashcroft_mdu

# ------------------------------------------------------------------------------
# Sources and views
# ------------------------------------------------------------------------------

# The sensor stub is left out because its Liberty view is the black box.
# Releases 1.2 and 1.3 (FLOW_VARIANT eco1 and eco2) are synthesized from
# the patched copies of the RTL that 'make eco1-sources' and 'make
# eco2-sources' write.
ifneq ($(filter eco1 eco2,$(FLOW_VARIANT)),)
RTL_FILES         ?= $(filter-out %/thermal_sensor.sv,$(sort $(wildcard $(REPO_DIR)/build/$(FLOW_VARIANT)/rtl/*.sv)))
endif
RTL_FILES         ?= $(filter-out %/thermal_sensor.sv,$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
FLOW_SDC          ?= $(REPO_DIR)/constraints/ashcroft_mdu_flow.sdc
SENSOR_LEF        ?= $(REPO_DIR)/views/thermal_sensor.lef
SENSOR_SLOW_LIB   ?= $(REPO_DIR)/views/thermal_sensor_ss.lib
SENSOR_FAST_LIB   ?= $(REPO_DIR)/views/thermal_sensor_ff.lib

export VERILOG_FILES      = $(RTL_FILES)
export SDC_FILE           = $(FLOW_SDC)
export FLOW_SDC_FILE      = $(FLOW_SDC)
export MDU_CONSTRAINTS_DIR = $(dir $(FLOW_SDC))
export VERILOG_TOP_PARAMS = LANES $(LANES)
LANES                    ?= 8

SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
            $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export ADDITIONAL_LEFS  = $(SRAM_LEFS) $(SENSOR_LEF)
export ADDITIONAL_LIBS  = $(SRAM_LIBS) $(SENSOR_SLOW_LIB)

# ------------------------------------------------------------------------------
# Corners and threshold voltages
# ------------------------------------------------------------------------------

# The first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SENSOR_SLOW_LIB)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SENSOR_FAST_LIB)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_SCRIPT         = $(FLOW_DIR)/synth.tcl
export SCAN_MAP_FILE        = $(FLOW_DIR)/scan_map.v
export SYNTH_ARGS           = -noabc
export ABC_AREA             = 0
export ADDER_MAP_FILE       =
export SYNTH_HIERARCHICAL   = 0
export SYNTH_KEEP_MODULES   = mdu_sad_array mdu_sad_lane
export CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 8

# ------------------------------------------------------------------------------
# Floorplan and power grid
# ------------------------------------------------------------------------------

export START_UTILIZATION    = 0.53
export DIE_ASPECT           = 1.6
export SENSOR_CENTRE        = 0.40 0.55
export SENSOR_HALO          = 5.0
export MACRO_GAP            = 3.3
export SAD_REGION_RIGHT     = 0.557
export SAD_REGION_HEIGHT    = 110

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_insert.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_TAPCELL_TCL     = $(FLOW_DIR)/blockages.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/pdn_branches.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/pins.tcl
# The port registers are held beside their pins through global placement and
# released for legalization, so that the port budgets are met by placement.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PLACE_DENSITY         = 0.62
# With the SAD array's region, the placer diverged below about 15% overflow and
# fell back to a snapshot at 21%; it stops at 20% and leaves the rest to
# legalization.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.2
export SKIP_REPORT_METRICS   = 0
# Slew and load are repaired 20% inside their limits, since routed wires come
# out longer than placement and global route estimate them: the first routed
# pass, repaired to the limits, had 90 pins over 320 ps at the slow corner.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
# Hold is repaired to 10 ps after the tree and again after global route. The
# routed clock branches come earlier than global route estimates them, each
# by its own amount, and with 2 ps to spare there 17 register paths missed
# hold at FF after routing, most by the 6 to 9 ps that routing took.
export HOLD_SLACK_MARGIN      = 10
export GRT_HOLD_SLACK_MARGIN  = 10
# The clk inputs get 10 ps more at global route, for the register that their
# budgets count from in the flow (post_cts.tcl).
export GRT_INPUT_HOLD_MARGIN  = 10
# Setup is repaired at global route with 40 ps to spare: the second routed
# pass lost 35 ps on its worst path between global route and extraction.
export GRT_SETUP_SLACK_MARGIN = 40
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/post_grt.tcl
export ECO_HOLD_SLACK_MARGIN  = 2
# The ECO repairs setup with 10 ps to spare, for the wires of its new cells,
# which the timer sees only after the route. A swap of flavor for hold must
# leave that much setup at SS. A hold round that gains nothing ends the hold
# repair.
export ECO_SETUP_SLACK_MARGIN = 10
export ECO_HOLD_ROUNDS        = 6
# The ECO repairs each corner in a session of its own. In a two-corner
# session the port budgets' reference register took another corner's
# latency and gave input hold misses of up to -153 ps that a one-corner
# analysis does not show. Repair by new cells (ECO_REPAIR = 1) rewrites
# many nets, and its incremental route did not converge on the full design.
# The ECO swaps threshold-voltage flavors instead (vt), which keeps every
# wire. It can add a repeater on a net whose pins stay over the slew limit
# once its driver is at the fastest flavor (ECO_SLEW_REPEATERS).
export ECO_REPAIR             = vt
# A repeater needs the detailed router, which visits the whole die in every
# pass even for two new nets: about 50 minutes and 31 GB for one repeater,
# with 527 violations after the first pass and none after the fourth. With
# repeaters off the slow session lists the pins that stay over the limit.
export ECO_SLEW_REPEATERS     = 1

# ------------------------------------------------------------------------------
# Final stage
# ------------------------------------------------------------------------------

# The SRAMs and the sensor have no layout in the kit, so their cells stay
# empty in the GDS.
export GDS_ALLOW_EMPTY        = fakeram.*|thermal_sensor

# The flow's own drop analysis feeds every top strap and leaves out the
# bumps; the sign-off run analyses the drop from the bump feed points.
export PWR_NETS_VOLTAGES      =
export GND_NETS_VOLTAGES      =
