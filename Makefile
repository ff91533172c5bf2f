# ==============================================================================
# Makefile
# Implementation flow of Ashcroft-MDU on ORFS
# ==============================================================================

ROOT          := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 8
VARIANT       ?= base
WORK_HOME     ?= $(ROOT)/build/ashcroft_mdu
FLOW_ARGS     ?=
OPENROAD      ?= openroad

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c

DESIGN_CONFIG := $(ROOT)/flow/config.mk
RESULTS       := $(WORK_HOME)/results/asap7/ashcroft_mdu/$(VARIANT)
REPORTS       := $(WORK_HOME)/reports/asap7/ashcroft_mdu/$(VARIANT)
LOGS          := $(WORK_HOME)/logs/asap7/ashcroft_mdu/$(VARIANT)
STAMPS        := $(WORK_HOME)/stamps/$(VARIANT)
CHECKS        := $(WORK_HOME)/checks/$(VARIANT)

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# In synthesis, DFFHQx4 has no scan twin, so the flops map to DFFHQNx1, which
# the scan map then swaps for SDFHx1; no scan flop is inferred directly. After
# synthesis the scan flops may be resized among SDFHx1 to SDFHx4.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

ORFS_WITH = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(1)' $(FLOW_ARGS)
ORFS       = $(call ORFS_WITH,$(DONT_USE))
ORFS_SYNTH = $(call ORFS_WITH,$(DONT_USE_SYNTH))
# The ECO times one corner a session: slow first, then fast, which routes,
# then both again on the routed result, timing only. Each session reads the
# SPEF of its input, which an extraction session writes just before it.
ECO_EXTRACT  = run RUN_SCRIPT=$(ROOT)/flow/eco_extract.tcl
ECO_RUN      = run RUN_SCRIPT=$(ROOT)/flow/eco.tcl
ECO_SESSIONS = \
  $(ORFS) ECO_INPUT=5_3_fillcell.odb RUN_LOG_NAME_STEM=5_4_eco_extract $(ECO_EXTRACT) && \
  $(ORFS) CORNERS=slow ECO_ROUTE=0 ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_slow.odb \
    RUN_LOG_NAME_STEM=5_4_eco_slow $(ECO_RUN) && \
  $(ORFS) ECO_INPUT=5_4_eco_slow.odb RUN_LOG_NAME_STEM=5_5_eco_extract $(ECO_EXTRACT) && \
  $(ORFS) CORNERS=fast ECO_ROUTE=1 ECO_INPUT=5_4_eco_slow.odb ECO_OUTPUT=5_route.odb \
    RUN_LOG_NAME_STEM=5_5_eco_fast $(ECO_RUN) && \
  $(ORFS) ECO_INPUT=5_route.odb RUN_LOG_NAME_STEM=5_6_eco_extract $(ECO_EXTRACT) && \
  $(ORFS) CORNERS=slow ECO_ROUTE=0 ECO_REPAIR=0 ECO_INPUT=5_route.odb ECO_OUTPUT= \
    RUN_LOG_NAME_STEM=5_6_eco_check_slow $(ECO_RUN) && \
  $(ORFS) CORNERS=fast ECO_ROUTE=0 ECO_REPAIR=0 ECO_INPUT=5_route.odb ECO_OUTPUT= \
    RUN_LOG_NAME_STEM=5_6_eco_check_fast $(ECO_RUN)
# Placement runs on 4 threads whatever NUM_CORES says. At 8 threads the
# initial placement's solver took another path in two clean checkouts of
# one commit, and the placements differed; at 4 it repeated bit for bit.
PLACE_THREADS = 4
ORFS_PLACE = $(ORFS) NUM_CORES=$(PLACE_THREADS)
ORFS_GRT   = $(ORFS) HOLD_SLACK_MARGIN=$(call flow_value,GRT_HOLD_SLACK_MARGIN) \
             SETUP_SLACK_MARGIN=$(call flow_value,GRT_SETUP_SLACK_MARGIN)

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# Values as the design configuration resolves them, command-line overrides included
flow_values = $(shell $(ORFS) $(addprefix print-,$(1)) 2>/dev/null)
flow_value  = $(strip $(patsubst $(1):%,%,$(call flow_values,$(1))))

SYNTH_SETTINGS     = VERILOG_FILES SDC_FILE SENSOR_SLOW_LIB SYNTH_ARGS ABC_AREA ADDER_MAP_FILE \
                     SYNTH_KEEP_MODULES CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS ASAP7_USE_VT CORNER \
                     VERILOG_TOP_PARAMS MDU_CONSTRAINTS_DIR
FLOORPLAN_SETTINGS = START_UTILIZATION DIE_ASPECT SENSOR_CENTRE SENSOR_HALO MACRO_GAP \
                     SAD_REGION_RIGHT SAD_REGION_HEIGHT ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES \
                     MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
GLOBAL_SETTINGS    = SLEW_MARGIN CAP_MARGIN PLACE_DENSITY GLOBAL_PLACEMENT_ARGS IO_PLACER_H IO_PLACER_V GPL_TIMING_DRIVEN \
                     GPL_ROUTABILITY_DRIVEN CELL_PAD_IN_SITES_GLOBAL_PLACEMENT PRE_GLOBAL_PLACE_TCL
PLACE_SETTINGS     = CELL_PAD_IN_SITES_DETAIL_PLACEMENT ENABLE_DPO DETAIL_PLACEMENT_ARGS SLEW_MARGIN CAP_MARGIN
CTS_SETTINGS       = SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN GRT_INPUT_HOLD_MARGIN CTS_BUF_LIST \
                     CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE
ROUTE_SETTINGS     = MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT GRT_HOLD_SLACK_MARGIN GRT_SETUP_SLACK_MARGIN \
                     SETUP_SLACK_MARGIN SKIP_ANTENNA_REPAIR DETAILED_ROUTE_ARGS POST_GLOBAL_ROUTE_TCL
ECO_SETTINGS       = ECO_HOLD_SLACK_MARGIN ECO_SETUP_SLACK_MARGIN ECO_HOLD_ROUNDS ECO_REPAIR ECO_SLEW_REPEATERS SLEW_MARGIN CAP_MARGIN
FINAL_SETTINGS     = GDS_ALLOW_EMPTY PWR_NETS_VOLTAGES GND_NETS_VOLTAGES

SYNTH_INPUTS       = $(call flow_value,VERILOG_FILES) $(call flow_value,SDC_FILE) \
                     $(wildcard $(dir $(call flow_value,SDC_FILE))*.tcl) \
                     $(call flow_value,SENSOR_SLOW_LIB) $(ROOT)/flow/synth.tcl $(ROOT)/flow/scan_map.v
FLOORPLAN_INPUTS   = $(call flow_value,SENSOR_LEF) $(call flow_value,SENSOR_FAST_LIB) \
                     $(addprefix $(ROOT)/flow/,floorplan.tcl scan_insert.tcl macros.tcl \
                       blockages.tcl pdn.tcl pdn_branches.tcl bumps.tcl)
GLOBAL_INPUTS      = $(addprefix $(ROOT)/flow/,pins.tcl port_registers.tcl global_place.tcl scan_stitch.tcl \
                       flow_checks.tcl)
PLACE_INPUTS       =
CTS_INPUTS         = $(addprefix $(ROOT)/flow/,pre_cts.tcl post_cts.tcl) \
                     $(call flow_value,SDC_FILE) $(wildcard $(dir $(call flow_value,SDC_FILE))*.tcl)
ROUTE_INPUTS       = $(addprefix $(ROOT)/flow/,post_grt.tcl clock_rc.tcl spef_merge.py)
ECO_INPUTS         = $(addprefix $(ROOT)/flow/,eco.tcl eco_vt.tcl eco_repeat.tcl eco_extract.tcl)
FINAL_INPUTS       =

# ------------------------------------------------------------------------------
# Stage reuse
# ------------------------------------------------------------------------------

# A stage is stamped with a hash of its input files' content, its settings and
# the stamp of the stage before it, so that a fresh checkout reuses the build
# cache while any change of content redoes the stage and all after it.
# A stamp is written only when every command of the stage succeeded. The
# ECO's sessions are one && chain, whose failure bash's -e does not catch,
# so the stamp must follow it by && as well.
# $(1) stage, $(2) and $(3) names of its input file and setting lists,
# $(4) previous stage, $(5) ORFS targets, $(6) result
stage_hash = $$( { sha256sum /dev/null $($(1)) | cut -d' ' -f1; \
  cat $(if $(3),$(STAMPS)/$(3).hash) /dev/null; \
  echo '$(DONT_USE_SYNTH) $(DONT_USE) $(call flow_values,$($(2)))' | sed 's|$(ROOT)/||g'; } | sha256sum | cut -c1-16 )

define stage
.PHONY: $(1)
$(1): $(4)
	@mkdir -p $(STAMPS)
	@hash=$$(call stage_hash,$(2),$(3),$(4)); \
	if [ -f $(6) ] && [ "$$$$(cat $(STAMPS)/$(1).hash 2>/dev/null)" = "$$$$hash" ]; then \
	  echo "$(1): inputs unchanged ($$$$hash), reusing $(6)"; \
	else \
	  rm -f $(STAMPS)/$(1).hash; \
	  $(if $(7),$(7),$(ORFS)) $(5) && \
	  echo "$$$$hash" > $(STAMPS)/$(1).hash; \
	fi

.PHONY: hash-$(1)
hash-$(1):
	@echo $$(call stage_hash,$(2),$(3),$(4))
endef

$(eval $(call stage,synth,SYNTH_INPUTS,SYNTH_SETTINGS,,clean_synth do-yosys-canonicalize do-yosys do-1_synth,$(RESULTS)/1_synth.odb,$(ORFS_SYNTH)))
$(eval $(call stage,floorplan,FLOORPLAN_INPUTS,FLOORPLAN_SETTINGS,synth,do-floorplan,$(RESULTS)/2_floorplan.odb))
$(eval $(call stage,global-place,GLOBAL_INPUTS,GLOBAL_SETTINGS,floorplan,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(RESULTS)/3_3_place_gp.odb,$(ORFS_PLACE)))
$(eval $(call stage,place,PLACE_INPUTS,PLACE_SETTINGS,global-place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(RESULTS)/3_place.odb,$(ORFS_PLACE)))
$(eval $(call stage,cts,CTS_INPUTS,CTS_SETTINGS,place,do-4_1_cts do-4_cts,$(RESULTS)/4_cts.odb))
$(eval $(call stage,global-route,ROUTE_INPUTS,ROUTE_SETTINGS,cts,do-5_1_grt,$(RESULTS)/5_1_grt.odb,$(ORFS_GRT)))
$(eval $(call stage,route,ROUTE_INPUTS,ROUTE_SETTINGS,global-route,do-5_2_route do-5_3_fillcell,$(RESULTS)/5_3_fillcell.odb))
$(eval $(call stage,eco,ECO_INPUTS,ECO_SETTINGS,route,,$(RESULTS)/5_route.odb,$(ECO_SESSIONS)))
$(eval $(call stage,final,FINAL_INPUTS,FINAL_SETTINGS,eco,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(RESULTS)/6_final.gds))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK = env MAX_ROUTING_LAYER=$(call flow_value,MAX_ROUTING_LAYER) \
  START_UTILIZATION=$(call flow_value,START_UTILIZATION) \
  DIE_ASPECT=$(call flow_value,DIE_ASPECT) \
  SENSOR_CENTRE='$(call flow_value,SENSOR_CENTRE)' \
  SENSOR_HALO=$(call flow_value,SENSOR_HALO) \
  SYNTH_STAT=$(REPORTS)/synth_stat.txt \
  $(OPENROAD) -exit -no_init -no_splash -threads 1 $(ROOT)/flow/check_floorplan.tcl

GLOBAL_PLACED = $(RESULTS)/3_3_place_gp.odb
LEGALIZED     = $(CHECKS)/3_3_place_gp_legalized.odb

# Global placement leaves cells over the macros and in the sensor's halo,
# which only legalization clears, so the floorplan check reads a legalized
# copy of the globally placed database.
.PHONY: legalized-copy
legalized-copy: global-place
	@mkdir -p $(CHECKS)
	printf '%s\n' 'read_db $(GLOBAL_PLACED)' detailed_placement check_placement \
	  'write_db $(LEGALIZED)' > $(CHECKS)/legalize.tcl
	$(OPENROAD) -exit -no_init -no_splash -threads 1 $(CHECKS)/legalize.tcl > $(CHECKS)/legalize.log

.PHONY: check-floorplan
check-floorplan: legalized-copy
	CHECK_DB=$(LEGALIZED) $(CHECK)

# A database with one west-zone macro turned to R0 must fail the check.
.PHONY: check-floorplan-bad
check-floorplan-bad: legalized-copy
	@mkdir -p $(CHECKS)
	echo 'read_db $(LEGALIZED); \
	  set inst [[ord::get_db_block] findInst {ref_field\[0\].ref_bank\[0\].u_sram.u_macro}]; \
	  $$inst setPlacementStatus PLACED; $$inst setOrient R0; $$inst setPlacementStatus LOCKED; write_db $(CHECKS)/flipped_macro.odb' | $(OPENROAD) -exit -no_init -no_splash
	if CHECK_DB=$(CHECKS)/flipped_macro.odb $(CHECK) > $(CHECKS)/flipped_macro.log 2>&1; then \
	  cat $(CHECKS)/flipped_macro.log; echo "check passed a flipped macro"; exit 1; fi
	cat $(CHECKS)/flipped_macro.log
	grep -q '^FAIL *macro_orientation' $(CHECKS)/flipped_macro.log
	@echo "check failed on the flipped macro as it should"

# The ECO's reading of the slew report must stop on a line it does not know.
.PHONY: eco-parse-check
eco-parse-check:
	$(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/eco_vt_parse.tcl

# Checks of the continuous integration flow, which ends at global placement
.PHONY: ci-flow
ci-flow: check-floorplan check-floorplan-bad eco-parse-check

# Setup and hold at both corners after detailed placement
.PHONY: place-timing
place-timing: place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/place_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

# Scan shift through every chain of the globally placed netlist, and the
# same run against one wrong chain length, which must fail. SCAN_JOBS=2 runs
# the two side by side.
SCAN_JOBS ?= 1

.PHONY: scan-sim
scan-sim: global-place
	python3 $(ROOT)/tests/scan/run_scan_shift.py --jobs $(SCAN_JOBS) $(GLOBAL_PLACED) $(CHECKS)/scan

# Four-state run of the globally placed netlist: no control output unknown
# after the resets, and the same run without reset must fail
.PHONY: xcheck
xcheck: global-place
	python3 $(ROOT)/tests/xcheck/run_reset_x.py $(GLOBAL_PLACED) $(CHECKS)/xcheck

# ------------------------------------------------------------------------------
# Views of the placed design
# ------------------------------------------------------------------------------

.PHONY: layout-image
layout-image: place
	CHECK_DB=$(RESULTS)/3_place.odb OUT=$(REPORTS)/3_place_dump.txt \
	  $(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/layout_dump.tcl
	python3 $(ROOT)/flow/draw_layout.py $(REPORTS)/3_place_dump.txt $(REPORTS)/3_place.png \
	  $(REPORTS)/3_place_congestion.png | tee $(REPORTS)/3_place_congestion.txt
	@echo "layout pictures: $(REPORTS)/3_place.png $(REPORTS)/3_place_congestion.png"

# Bump feed points of the sign-off IR check, from the floorplan's M9 straps.
# signoff/power_sources.toml is the committed copy, which the sign-off run
# holds equal to this one.
.PHONY: power-sources
power-sources: floorplan
	@mkdir -p $(CHECKS)
	ODB=$(RESULTS)/2_floorplan.odb OUT=$(CHECKS)/power_sources.toml FLOW_DIR=$(ROOT)/flow \
	  $(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/power_sources.tcl

.PHONY: update-power-sources
update-power-sources: power-sources
	cp $(CHECKS)/power_sources.toml $(ROOT)/signoff/power_sources.toml

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Targets that signoff does not measure, on the final database
.PHONY: targets
targets: final
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/final_targets.tcl RUN_LOG_NAME_STEM=6_targets
	CHECK_DB=$(RESULTS)/6_final.odb $(CHECK)

.PHONY: scan-sim-final xcheck-final
scan-sim-final: final
	python3 $(ROOT)/tests/scan/run_scan_shift.py $(RESULTS)/6_final.odb $(CHECKS)/scan-final

xcheck-final: final
	python3 $(ROOT)/tests/xcheck/run_reset_x.py $(RESULTS)/6_final.odb $(CHECKS)/xcheck-final

# The sensor's supply pins, from the sign-off IR run's pin voltages
.PHONY: sensor-ir
sensor-ir:
	python3 $(ROOT)/flow/sensor_ir.py build/signoff/ashcroft_mdu/ir $(CHECKS)/sensor_ir.txt

# Release 1.3 is built from release 1.1's routed database through ECO 1's
# route and repair and ECO 2 (eco2-signoff), and signed off with ECO 2's
# configuration. The sign-off runs of releases 1.1 and 1.2 are kept as
# signoff-1.1 and signoff-1.2, outside make signoff.
SIGNOFF_BUILD_STEPS = eco1-global-route eco1-route eco1-repair
SIGNOFF_1_1_STEPS   = signoff-run views-repeat targets scan-sim-final xcheck-final sensor-ir

# The closing run of a change renews runs/signoff.csv with SIGNOFF_ARGS=--record.
SIGNOFF_ARGS ?=

.PHONY: signoff-run
signoff-run: final power-sources views
	@mkdir -p $(CHECKS)
	signoff run signoff/ashcroft_mdu.toml $(SIGNOFF_ARGS) 2>&1 | tee $(CHECKS)/signoff.log
	tail -1 $(CHECKS)/signoff.log | grep -q '^SIGNOFF PASS'

.PHONY: signoff signoff-1.1 signoff-1.2
signoff: eco power-sources
	@failed=""; \
	for step in $(SIGNOFF_BUILD_STEPS) eco2-signoff; do \
	  $(MAKE) --no-print-directory $$step || { failed="$$failed $$step"; break; }; \
	done; \
	echo "signoff verdict: $$(tail -1 $(ECO2_CHECKS)/signoff.log 2>/dev/null)"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every sign-off step passed"

# Every check runs, whatever an earlier one gave; make fails if any failed.
signoff-1.1: final power-sources
	@failed=""; \
	for step in $(SIGNOFF_1_1_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "signoff verdict: $$(tail -1 $(CHECKS)/signoff.log 2>/dev/null)"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every sign-off step passed"

signoff-1.2: eco power-sources
	$(MAKE) --no-print-directory eco1-signoff

# ------------------------------------------------------------------------------
# Mutant proofs
# ------------------------------------------------------------------------------

# Equivalence of the surviving mutants with the RTL by k-induction, and the
# same proofs on changes that are not equivalent, which they must reject
.PHONY: formal
formal:
	python3 $(ROOT)/formal/miter.py --out $(ROOT)/build/formal

.PHONY: formal-bad
formal-bad:
	python3 $(ROOT)/formal/miter.py --bad --out $(ROOT)/build/formal

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, LEF abstract, netlists, SPEF, constraints of each mode and corner,
# Liberty models, and the sensor's views, in build/views. Each constraint file
# is read back in a fresh OpenSTA with the netlist and SPEF, and its worst
# slacks go to ashcroft_mdu_slacks.txt.
VIEWS         := $(ROOT)/build/views
VIEW_MODES    := func shift
VIEW_CORNERS  := slow typical fast
MODEL_CORNERS := slow fast
VIEW_OPENROAD  = $(OPENROAD) -exit -no_init -no_splash -threads 1
VIEW_STA       = sta -no_splash -exit

# With the kit's sequential libraries, the shift constraints took other
# reference registers than the sign-off timing (clk at the slow corner:
# u_sensor_interface.ticks[13] against u_merge_builder.multiplicand[13]),
# which reads copies without the when condition on the clock gates' falling
# delay arc. The views are timed on such copies too.
GATE_CONDITION = when : "(ENA) + (!ENA \* SE)";

view_libs = $(if $(filter typical,$(1)),$(call flow_value,TC_NLDM_LIB_FILES) $(call flow_value,SRAM_LIBS) \
  $(ROOT)/views/thermal_sensor_tt.lib,$(call flow_value,$(if $(filter slow,$(1)),SLOW,FAST)_LIB_FILES))
view_env  = LIB_FILES="$$(cat $(VIEWS)/logs/$(1).libs)" SPEF=$(VIEWS)/ashcroft_mdu.spef

.PHONY: views views-write
views: final
	$(MAKE) --no-print-directory views-write

# The views of whatever final database RESULTS holds, without its stages
views-write:
	@test -f $(RESULTS)/6_final.odb || { echo "no final database in $(RESULTS)"; exit 1; }
	rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)/logs
	$(foreach corner,$(VIEW_CORNERS),echo '$(call view_libs,$(corner))' > $(VIEWS)/logs/$(corner).kit_libs;)
	@mkdir -p $(VIEWS)/logs/liberty
	for corner in $(VIEW_CORNERS); do \
	  for lib in $$(cat $(VIEWS)/logs/$$corner.kit_libs); do \
	    case $$lib in \
	      *_SEQ_*) copy=$(VIEWS)/logs/liberty/$$(basename $$lib .gz); \
	        zcat -f $$lib | sed '/timing_type : combinational_fall;/{n;/$(GATE_CONDITION)/d}' > $$copy; \
	        ! cmp -s <(zcat -f $$lib) $$copy || { echo "no clock gate condition in $$lib" >&2; exit 1; }; \
	        echo $$copy;; \
	      *) echo $$lib;; \
	    esac; \
	  done > $(VIEWS)/logs/$$corner.libs; \
	done
	cp $(RESULTS)/6_final.gds  $(VIEWS)/ashcroft_mdu.gds
	cp $(RESULTS)/6_final.spef $(VIEWS)/ashcroft_mdu.spef
	cp $(addprefix $(ROOT)/views/,thermal_sensor.lef thermal_sensor_ss.lib thermal_sensor_tt.lib thermal_sensor_ff.lib) $(VIEWS)/
	$(call view_env,slow) ODB=$(RESULTS)/6_final.odb OUT_DIR=$(VIEWS) \
	  POWER_LIMITS=$(ROOT)/signoff/ashcroft_mdu.limits.toml \
	  $(VIEW_OPENROAD) $(ROOT)/flow/views_layout.tcl > $(VIEWS)/logs/layout.log 2>&1
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(call view_env,$$corner) ODB=$(RESULTS)/6_final.odb MODE_SDC=$(ROOT)/constraints/ashcroft_mdu_$$mode.sdc \
	    OUT=$(VIEWS)/ashcroft_mdu_$${mode}_$$corner.sdc MODEL_OUT=$(VIEWS)/logs/model_$${mode}_$$corner.sdc \
	    $(VIEW_OPENROAD) $(ROOT)/flow/views_sdc.tcl > $(VIEWS)/logs/sdc_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	for corner in $(MODEL_CORNERS); do \
	  $(call view_env,$$corner) NETLIST=$(VIEWS)/ashcroft_mdu.v MODEL_SDC=$(VIEWS)/logs/model_func_$$corner.sdc \
	    LIBRARY_NAME=ashcroft_mdu_$$corner OUT=$(VIEWS)/ashcroft_mdu_$$corner.lib \
	    $(VIEW_STA) $(ROOT)/flow/views_model.tcl > $(VIEWS)/logs/model_$$corner.log 2>&1 || exit 1; \
	done
	python3 $(ROOT)/flow/lib_order.py $(addprefix $(VIEWS)/ashcroft_mdu_,$(addsuffix .lib,$(MODEL_CORNERS)))
	$(MAKE) --no-print-directory views-headers VIEWS=$(VIEWS)
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  model=; if [ $$mode = func ] && [ -f $(VIEWS)/ashcroft_mdu_$$corner.lib ]; then model=$(VIEWS)/ashcroft_mdu_$$corner.lib; fi; \
	  $(call view_env,$$corner) NETLIST=$(VIEWS)/ashcroft_mdu.v SDC=$(VIEWS)/ashcroft_mdu_$${mode}_$$corner.sdc \
	    MODE=$$mode CORNER=$$corner MODEL=$$model RESULT=$(VIEWS)/ashcroft_mdu_slacks.txt \
	    $(VIEW_STA) $(ROOT)/flow/views_check.tcl > $(VIEWS)/logs/check_$${mode}_$$corner.log 2>&1 \
	    || { tail -3 $(VIEWS)/logs/check_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(VIEWS)/ashcroft_mdu_slacks.txt $(VIEWS)/ashcroft_mdu_macro_power.txt
	@echo "views: $(VIEWS)"

# The committed copies of the views say how they were made. The same lines
# go into every build, so that [[rebuilt]] compares like with like.
VIEW_HEADER = Written by make views from the final database; do not edit
LIB_HEADER  = Written by make views from the final database (flow/views_model.tcl, timing groups ordered by flow/lib_order.py); do not edit

.PHONY: views-headers
views-headers:
	sed -i '1i # $(VIEW_HEADER)' $(VIEWS)/ashcroft_mdu.lef $(VIEWS)/ashcroft_mdu_macro_power.txt
	sed -i '1i # $(VIEW_HEADER)' $(addprefix $(VIEWS)/ashcroft_mdu_,$(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(addsuffix .sdc,$(VIEW_CORNERS)))))
	sed -i '0,/^  comment *: "";/s||  comment : "$(LIB_HEADER)";|' $(addprefix $(VIEWS)/ashcroft_mdu_,$(addsuffix .lib,$(MODEL_CORNERS)))
	for lib in $(addprefix $(VIEWS)/ashcroft_mdu_,$(addsuffix .lib,$(MODEL_CORNERS))); do \
	  grep -qF '$(LIB_HEADER)' $$lib || { echo "no comment line in $$lib"; exit 1; }; \
	done

# Repeat of the views: each is written twice more from the same final
# database, in folders of its own and in tool runs of its own, and every file
# must equal the one in VIEWS.
VIEW_REPEATS := 1 2

.PHONY: views-repeat
views-repeat: final
	@test -f $(VIEWS)/ashcroft_mdu.lef || { echo "no views in $(VIEWS)"; exit 1; }
	rm -rf $(VIEWS)_repeat
	for run in $(VIEW_REPEATS); do \
	  $(MAKE) --no-print-directory views-write VIEWS=$(VIEWS)_repeat/$$run \
	    > $(VIEWS)_repeat_$$run.log 2>&1 & \
	done; \
	failed=0; for run in $(VIEW_REPEATS); do wait -n || failed=1; done; \
	[ $$failed -eq 0 ] || { tail -5 $(VIEWS)_repeat_*.log; exit 1; }
	mv $(VIEWS)_repeat_*.log $(VIEWS)_repeat/
	failed=0; for run in $(VIEW_REPEATS); do \
	  for view in $$(cd $(VIEWS) && find . -maxdepth 1 -type f | sort); do \
	    cmp -s $(VIEWS)/$$view $(VIEWS)_repeat/$$run/$$view \
	      || { echo "differs in repeat $$run: $$view"; failed=1; }; \
	  done; \
	  echo "repeat $$run: $$(cd $(VIEWS) && find . -maxdepth 1 -type f | wc -l) views compared"; \
	done; \
	python3 $(ROOT)/flow/lib_order.py --check $(VIEWS)/ashcroft_mdu_*.lib || failed=1; \
	[ $$failed -eq 0 ] && echo "VIEWS REPEAT PASS" || { echo "VIEWS REPEAT FAIL"; exit 1; }

# The order check must fail on the committed fast model with the timing
# groups of rst_n swapped, and the repeat's compare on that copy
.PHONY: views-order-bad
views-order-bad:
	python3 $(ROOT)/flow/lib_order.py --check $(ROOT)/views/ashcroft_mdu_fast.lib $(ROOT)/views/ashcroft_mdu_slow.lib
	@mkdir -p $(ROOT)/build/views_order_bad
	awk '/pin\("rst_n"\)/ { in_pin = 1 } \
	  in_pin && /timing\(\) *\{/ { grab = 1; depth = 0; group = "" } \
	  grab { group = group $$0 "\n"; depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); \
	    if (depth == 0) { grab = 0; groups[++count] = group } next } \
	  in_pin && /^    \}/ { for (i = count; i >= 1; i--) printf "%s", groups[i]; in_pin = 0 } { print }' \
	  $(ROOT)/views/ashcroft_mdu_fast.lib > $(ROOT)/build/views_order_bad/ashcroft_mdu_fast.lib
	if python3 $(ROOT)/flow/lib_order.py --check $(ROOT)/build/views_order_bad/ashcroft_mdu_fast.lib; then \
	  echo "order check passed rst_n with its timing groups swapped"; exit 1; fi
	if cmp -s $(ROOT)/views/ashcroft_mdu_fast.lib $(ROOT)/build/views_order_bad/ashcroft_mdu_fast.lib; then \
	  echo "compare passed rst_n with its timing groups swapped"; exit 1; fi
	cp $(ROOT)/build/views_order_bad/ashcroft_mdu_fast.lib $(ROOT)/build/views_order_bad/reordered.lib
	python3 $(ROOT)/flow/lib_order.py $(ROOT)/build/views_order_bad/reordered.lib
	cmp $(ROOT)/views/ashcroft_mdu_fast.lib $(ROOT)/build/views_order_bad/reordered.lib
	@echo "order check and compare failed on the swapped copy as they should, and ordering restores it"

# After 'make views', the read-back check must fail on the func slow
# constraints with their reference pins renamed, and on the slow model
# without the arc of res_valid
.PHONY: views-check-bad
views-check-bad:
	sed 's/-reference_pin \[get_pins {\([^}]*\)}\]/-reference_pin [get_pins {\1_renamed}]/' \
	  $(VIEWS)/ashcroft_mdu_func_slow.sdc > $(VIEWS)/logs/renamed_pin.sdc
	if $(call view_env,slow) NETLIST=$(VIEWS)/ashcroft_mdu.v SDC=$(VIEWS)/logs/renamed_pin.sdc MODE=func CORNER=slow \
	  MODEL= RESULT=$(VIEWS)/logs/bad_slacks.txt $(VIEW_STA) $(ROOT)/flow/views_check.tcl \
	  > $(VIEWS)/logs/renamed_pin.log 2>&1; then \
	  echo "check passed a renamed reference pin"; exit 1; fi
	grep '^FAIL' $(VIEWS)/logs/renamed_pin.log | cut -c1-160
	mkdir -p $(VIEWS)/logs/bad
	awk '/pin\("res_valid"\)/ { in_pin = 1 } \
	  in_pin && /timing\(\) *\{/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
	  { print } in_pin && /^    \}/ { in_pin = 0 }' \
	  $(VIEWS)/ashcroft_mdu_slow.lib > $(VIEWS)/logs/bad/ashcroft_mdu_slow.lib
	if $(call view_env,slow) NETLIST=$(VIEWS)/ashcroft_mdu.v SDC=$(VIEWS)/ashcroft_mdu_func_slow.sdc MODE=func CORNER=slow \
	  MODEL=$(VIEWS)/logs/bad/ashcroft_mdu_slow.lib RESULT=$(VIEWS)/logs/bad_slacks.txt $(VIEW_STA) \
	  $(ROOT)/flow/views_check.tcl > $(VIEWS)/logs/missing_arc.log 2>&1; then \
	  echo "check passed a model without the arc of res_valid"; exit 1; fi
	grep '^FAIL' $(VIEWS)/logs/missing_arc.log | cut -c1-160
	@echo "check failed on both bad inputs as it should"

# Worst setup and hold slack of each interface, timed on the views after
# 'make views'. Not part of sign-off.
INTERFACE_CORNERS := slow typical fast
INTERFACES_TXT    := $(VIEWS)/ashcroft_mdu_interfaces.txt

.PHONY: views-interfaces
views-interfaces:
	@test -f $(VIEWS)/ashcroft_mdu.v || { echo "no views in $(VIEWS)"; exit 1; }
	rm -f $(INTERFACES_TXT) $(VIEWS)/logs/interfaces.txt
	for mode in $(VIEW_MODES); do for corner in $(INTERFACE_CORNERS); do \
	  $(call view_env,$$corner) NETLIST=$(VIEWS)/ashcroft_mdu.v SDC=$(VIEWS)/ashcroft_mdu_$${mode}_$$corner.sdc \
	    MODE=$$mode CORNER=$$corner RESULT=$(VIEWS)/logs/interfaces.txt \
	    $(VIEW_STA) $(ROOT)/flow/views_interfaces.tcl > $(VIEWS)/logs/interfaces_$${mode}_$$corner.log 2>&1 \
	    || { grep '^FAIL' $(VIEWS)/logs/interfaces_$${mode}_$$corner.log || tail -3 $(VIEWS)/logs/interfaces_$${mode}_$$corner.log; exit 1; }; \
	done; done
	{ printf '%-6s %-8s %-14s %-7s %-6s %5s %6s %10s  %s\n' \
	    mode corner interface dir check ports paths slack_ps "worst path"; \
	  cat $(VIEWS)/logs/interfaces.txt; } > $(INTERFACES_TXT)
	cat $(INTERFACES_TXT)

# ------------------------------------------------------------------------------
# ECO 1 sources
# ------------------------------------------------------------------------------

# The RTL and testbench of release 1.1 stay locked, so release 1.2 is built
# from a copy in build/eco1 with every ECO 1 patch of eco/ applied. A hunk
# that is rejected or would need fuzz stops the target and removes the copy.
ECO1         := $(ROOT)/build/eco1
ECO1_PATCHES  = $(sort $(wildcard $(ROOT)/eco/eco1_*.patch))

.PHONY: eco1-sources
eco1-sources:
	rm -rf $(ECO1)
	@test -n '$(ECO1_PATCHES)' || { echo "no ECO 1 patch in eco/"; exit 1; }
	@mkdir -p $(ECO1)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO1)/
	for file in $(ECO1_PATCHES); do \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO1) -i $$file || { rm -rf $(ECO1); echo "$${file#$(ROOT)/} does not apply"; exit 1; }; \
	done
	@echo "ECO 1 sources: $(ECO1)"

# ------------------------------------------------------------------------------
# ECO 2 sources
# ------------------------------------------------------------------------------

# Release 1.3 is built from a copy in build/eco2 with every ECO 1 patch and
# then every ECO 2 patch of eco/ applied, in the same way.
ECO2         := $(ROOT)/build/eco2
ECO2_PATCHES  = $(ECO1_PATCHES) $(sort $(wildcard $(ROOT)/eco/eco2_*.patch))

.PHONY: eco2-sources
eco2-sources:
	rm -rf $(ECO2)
	@test -n '$(filter %eco2_rtl.patch,$(ECO2_PATCHES))' || { echo "no ECO 2 RTL patch in eco/"; exit 1; }
	@mkdir -p $(ECO2)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO2)/
	for file in $(ECO2_PATCHES); do \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO2) -i $$file || { rm -rf $(ECO2); echo "$${file#$(ROOT)/} does not apply"; exit 1; }; \
	done
	@echo "ECO 2 sources: $(ECO2)"

# ------------------------------------------------------------------------------
# ECO 1 netlist edit
# ------------------------------------------------------------------------------

# Release 1.2 is synthesized as its own variant with the settings of release
# 1.1. Its netlist is compared with release 1.1's register by register, and
# the changed cones are copied into release 1.1's routed database, which is
# then routed globally and timed at each corner.
ECO1_VARIANT  := eco1
ECO1_RESULTS   = $(WORK_HOME)/results/asap7/ashcroft_mdu/$(ECO1_VARIANT)
ECO1_REPORTS   = $(WORK_HOME)/reports/asap7/ashcroft_mdu/$(ECO1_VARIANT)
BASE_RESULTS   = $(WORK_HOME)/results/asap7/ashcroft_mdu/base
BASE_REPORTS   = $(WORK_HOME)/reports/asap7/ashcroft_mdu/base

.PHONY: eco1-synth
eco1-synth: eco1-sources
	$(MAKE) --no-print-directory synth VARIANT=$(ECO1_VARIANT)

ECO1_CHANGES = $(ECO1_RESULTS)/eco1_changes.txt

.PHONY: eco1-extract
eco1-extract: eco1-synth
	@mkdir -p $(ECO1_REPORTS)
	python3 $(ROOT)/flow/eco1_extract.py --base $(BASE_RESULTS)/1_2_yosys.v --eco $(ECO1_RESULTS)/1_2_yosys.v \
	  --out $(ECO1_CHANGES) --report $(ECO1_REPORTS)/eco1_compare.txt $(call flow_value,SLOW_LIB_FILES) \
	  | tee $(ECO1_REPORTS)/eco1_extract.log

# The comparison must fail on release 1.1 against itself, where no register
# of the RTL change is new or changed.
.PHONY: eco1-extract-bad
eco1-extract-bad:
	@mkdir -p $(ECO1_REPORTS)
	if python3 $(ROOT)/flow/eco1_extract.py --base $(BASE_RESULTS)/1_2_yosys.v --eco $(BASE_RESULTS)/1_2_yosys.v \
	  --out $(ECO1_REPORTS)/eco1_bad_changes.txt --report $(ECO1_REPORTS)/eco1_bad_compare.txt \
	  $(call flow_value,SLOW_LIB_FILES) > $(ECO1_REPORTS)/eco1_extract_bad.log 2>&1; then \
	  cat $(ECO1_REPORTS)/eco1_extract_bad.log; echo "comparison passed release 1.1 against itself"; exit 1; fi
	tail -1 $(ECO1_REPORTS)/eco1_extract_bad.log | cut -c1-120
	@echo "comparison failed on release 1.1 against itself as it should"

# The edit starts from release 1.1's routed database, before its final stage.
# Hold is then repaired by delay buffers in two sessions: the slow one lists
# the setup slack that the fast one may spend. The global route ends in
# 5_eco1_grt.odb.
ECO1_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO1_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(FLOW_ARGS)
ECO1_EDIT  = 5_eco1_edit.odb
ECO1_GRT   = 5_eco1_grt.odb
ECO1_ROUTE = 5_eco1_route.odb
ECO1_HOLD  = $(ECO1_ORFS) ECO1_INPUT=$(ECO1_EDIT) ECO1_NETS=$(ECO1_RESULTS)/$(basename $(ECO1_EDIT))_nets.txt \
  ECO1_SPEF=$(BASE_RESULTS)/5_route.spef run RUN_SCRIPT=$(ROOT)/flow/eco1_hold.tcl

.PHONY: eco1-global-route
eco1-global-route: eco1-extract
	@test -f $(BASE_RESULTS)/5_route.odb || { echo "no routed database of release 1.1"; exit 1; }
	$(ECO1_ORFS) ECO1_INPUT=../base/5_route.odb ECO1_CHANGES=$(ECO1_CHANGES) ECO1_OUTPUT=$(ECO1_EDIT) \
	  RUN_LOG_NAME_STEM=5_eco1_edit run RUN_SCRIPT=$(ROOT)/flow/eco1.tcl
	$(ECO1_HOLD) CORNERS=slow RUN_LOG_NAME_STEM=5_eco1_hold_slow
	$(ECO1_HOLD) CORNERS=fast ECO1_OUTPUT=$(ECO1_GRT) RUN_LOG_NAME_STEM=5_eco1_hold_fast

# The frozen check's except list names the cells that the edit removed. The
# committed copy is held by [[rebuilt]] in the ECO configuration.
ECO1_FROZEN  = $(WORK_HOME)/checks/$(ECO1_VARIANT)/ashcroft_mdu_eco1_frozen.toml

.PHONY: eco1-frozen update-eco1-frozen eco1-frozen-bad
eco1-frozen:
	@test -f $(ECO1_RESULTS)/$(basename $(ECO1_EDIT))_removed.txt || { echo "no list of removed cells: run make eco1-global-route"; exit 1; }
	@mkdir -p $(ECO1_CHECKS)
	python3 $(ROOT)/flow/eco1_frozen.py $(ECO1_RESULTS)/$(basename $(ECO1_EDIT))_removed.txt \
	  --start build/ashcroft_mdu/results/asap7/ashcroft_mdu/base/5_route.odb --out $(ECO1_FROZEN)

update-eco1-frozen: eco1-frozen
	cp $(ECO1_FROZEN) $(ROOT)/signoff/ashcroft_mdu_eco1_frozen.toml

# The writer must stop on a list with a line it cannot read
eco1-frozen-bad:
	@mkdir -p $(ECO1_CHECKS)
	printf '_39082_ NAND2xp33_ASAP7_75t_R\nhold15015\n' > $(ECO1_CHECKS)/removed_bad.txt
	if python3 $(ROOT)/flow/eco1_frozen.py $(ECO1_CHECKS)/removed_bad.txt --start start.odb \
	  --out $(ECO1_CHECKS)/frozen_bad.toml; then echo "writer took a line without a master"; exit 1; fi
	@echo "writer stopped on the bad list as it should"

# One corner a session, as in the timing ECO, with the flow's constraints
# and each sign-off mode's. ECO1_TIMED=5_eco1_edit.odb times the edit
# before the hold repair.
ECO1_TIMED  ?= $(ECO1_GRT)
ECO1_MODES  ?= flow func shift
ECO1_TIMING  = $(ECO1_ORFS) ECO1_INPUT=$(ECO1_TIMED) ECO1_NETS=$(ECO1_RESULTS)/$(basename $(ECO1_TIMED))_nets.txt \
  ECO1_SPEF=$(BASE_RESULTS)/5_route.spef run RUN_SCRIPT=$(ROOT)/flow/eco1_timing.tcl

.PHONY: eco1-timing
eco1-timing:
	@test -f $(ECO1_RESULTS)/$(ECO1_TIMED) || { echo "no $(ECO1_TIMED): run make eco1-global-route"; exit 1; }
	for mode in $(ECO1_MODES); do \
	  for corner in slow fast; do \
	    $(ECO1_TIMING) CORNERS=$$corner ECO1_MODE=$$mode \
	      RUN_LOG_NAME_STEM=$(basename $(ECO1_TIMED))_timing_$${mode}_$$corner || exit 1; \
	  done; \
	done
	cd $(ECO1_REPORTS) && cat $(foreach mode,$(ECO1_MODES),$(basename $(ECO1_TIMED))_timing_$(mode)_{slow,fast}.rpt)

# Scan shift and four-state reset runs on the edited database, as on the
# final one. The shift run takes each chain's length from the database, so
# chain 14 must also trace to its 170 flops of release 1.1 and the 12
# hysteresis flops. eco1-scan-length-bad gives that check a chain 14 one
# flop short, which must fail.
ECO1_CHECKS  = $(WORK_HOME)/checks/$(ECO1_VARIANT)
ECO1_CHAIN14 = 182
eco1_chain14 = length=$$((16\#$$(sed -n 15p $(1)))); test "$$length" = $(ECO1_CHAIN14) || \
  { echo "chain 14 traces to $$length flops, not $(ECO1_CHAIN14)"; exit 1; }; \
  echo "chain 14: $$length flops"

.PHONY: eco1-scan-sim eco1-scan-length-bad eco1-xcheck
eco1-scan-sim:
	@test -f $(ECO1_RESULTS)/$(ECO1_GRT) || { echo "no $(ECO1_GRT): run make eco1-global-route"; exit 1; }
	python3 $(ROOT)/tests/scan/run_scan_shift.py --jobs $(SCAN_JOBS) $(ECO1_RESULTS)/$(ECO1_GRT) $(ECO1_CHECKS)/scan
	@$(call eco1_chain14,$(ECO1_CHECKS)/scan/lengths.hex)

eco1-scan-length-bad:
	@test -f $(ECO1_CHECKS)/scan/lengths.hex || { echo "no chain lengths: run make eco1-scan-sim"; exit 1; }
	length=$$((16#$$(sed -n 15p $(ECO1_CHECKS)/scan/lengths.hex))); \
	  sed "15s/.*/$$(printf %x $$((length - 1)))/" $(ECO1_CHECKS)/scan/lengths.hex > $(ECO1_CHECKS)/scan/lengths_short14.hex
	if ( $(call eco1_chain14,$(ECO1_CHECKS)/scan/lengths_short14.hex) ); then \
	  echo "chain 14 check passed a chain one flop short"; exit 1; fi
	@echo "chain 14 check failed on a chain one flop short as it should"

eco1-xcheck:
	@test -f $(ECO1_RESULTS)/$(ECO1_GRT) || { echo "no $(ECO1_GRT): run make eco1-global-route"; exit 1; }
	python3 $(ROOT)/tests/xcheck/run_reset_x.py $(ECO1_RESULTS)/$(ECO1_GRT) $(ECO1_CHECKS)/xcheck

# Detailed route of the nets without wires, then fill, report and GDS as in
# the final stage of the flow. The flow's final steps read 5_route.odb, so
# the routed ECO is copied to that name. ECO1_ROUTE_DETAILED=0 runs the
# session without the router and writes nothing. The kept nets lose their
# non-default rule for the route (flow/eco1_route.tcl says why), and the
# session lists the kept nets whose wires the route changed. The router still
# visits the whole die in its first pass: at 8 threads the route took 21 min
# and 30 GB.
ECO1_ROUTE_DETAILED ?= 1

.PHONY: eco1-route eco1-final
eco1-route:
	@test -f $(ECO1_RESULTS)/$(ECO1_GRT) || { echo "no $(ECO1_GRT): run make eco1-global-route"; exit 1; }
	$(ECO1_ORFS) ECO1_INPUT=$(ECO1_GRT) ECO1_OUTPUT=$(if $(filter 1,$(ECO1_ROUTE_DETAILED)),$(ECO1_ROUTE)) \
	  ECO_ROUTE=$(ECO1_ROUTE_DETAILED) RUN_LOG_NAME_STEM=5_eco1_route run RUN_SCRIPT=$(ROOT)/flow/eco1_route.tcl

# Setup repair of the routed database by flavor swaps of the ECO's own
# cells (flow/eco1_repair.tcl): the fast session lists the FF hold through
# each new cell, the slow one swaps and writes 5_eco1_repair.odb, and the
# result is timed in both modes at SS and FF, where a miss fails the target.
ECO1_REPAIRED    = 5_eco1_repair.odb
ECO1_SWAP_ROUNDS = 40
ECO1_REPAIR_RUN  = $(ECO1_ORFS) ECO1_SWAP_ROUNDS=$(ECO1_SWAP_ROUNDS) run RUN_SCRIPT=$(ROOT)/flow/eco1_repair.tcl
ECO1_HOLD_LIST   = $(ECO1_RESULTS)/$(basename $(ECO1_ROUTE))_hold_fast.txt

.PHONY: eco1-repair
eco1-repair:
	@test -f $(ECO1_RESULTS)/$(ECO1_ROUTE) || { echo "no $(ECO1_ROUTE): run make eco1-route"; exit 1; }
	$(ECO1_ORFS) ECO_INPUT=$(ECO1_ROUTE) RUN_LOG_NAME_STEM=5_eco1_route_extract $(ECO_EXTRACT)
	$(ECO1_REPAIR_RUN) ECO1_INPUT=$(ECO1_ROUTE) ECO1_MODE=func CORNERS=fast ECO1_REPAIR=0 ECO1_OUTPUT= \
	  ECO1_HOLD_LIST=$(ECO1_HOLD_LIST) RUN_LOG_NAME_STEM=5_eco1_repair_hold_fast
	$(ECO1_REPAIR_RUN) ECO1_INPUT=$(ECO1_ROUTE) ECO1_MODE=func CORNERS=slow ECO1_REPAIR=1 \
	  ECO1_HOLD_INPUT=$(ECO1_HOLD_LIST) ECO1_OUTPUT=$(ECO1_REPAIRED) RUN_LOG_NAME_STEM=5_eco1_repair_slow
	$(ECO1_ORFS) ECO_INPUT=$(ECO1_REPAIRED) RUN_LOG_NAME_STEM=5_eco1_repair_extract $(ECO_EXTRACT)
	for mode in func shift; do for corner in slow fast; do \
	  $(ECO1_REPAIR_RUN) ECO1_INPUT=$(ECO1_REPAIRED) ECO1_MODE=$$mode CORNERS=$$corner ECO1_REPAIR=0 ECO1_OUTPUT= \
	    RUN_LOG_NAME_STEM=5_eco1_repair_timing_$${mode}_$$corner || exit 1; \
	done; done
	cd $(ECO1_REPORTS) && cat 5_eco1_repair_hold_fast.rpt 5_eco1_repair_slow.rpt \
	  $(foreach mode,func shift,5_eco1_repair_timing_$(mode)_{slow,fast}.rpt)

# Picture of the ECO's cells and of the kept nets that its route changed,
# around the new cones at the south edge, from the final database
ECO1_PICTURE_AREA = 165 0 215 32
.PHONY: eco1-picture
eco1-picture:
	QT_QPA_PLATFORM=offscreen ODB=$(ECO1_RESULTS)/6_final.odb \
	  REROUTED=$(ECO1_REPORTS)/$(basename $(ECO1_ROUTE))_rerouted.txt AREA="$(ECO1_PICTURE_AREA)" \
	  OUT=$(ECO1_REPORTS)/eco1_cells.png $(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/eco1_picture.tcl
	@echo "pictures: $(ECO1_REPORTS)/eco1_cells.png $(ECO1_REPORTS)/final_routing.webp.png"

# ECO wires that run closer to a kept clock wire than the clock tree's
# non-default rule asks, which the route allows by lifting the rule from
# kept nets; with ECO1_SPACING_WINDOW, all nets with a pin in the window,
# on release 1.1's routed database as well, for reference
ECO1_SPACING_WINDOW = 165 0 215 32
ECO1_SPACING        = $(ECO1_CHECKS)/ndr_spacing
.PHONY: eco1-ndr-spacing
eco1-ndr-spacing:
	@mkdir -p $(ECO1_SPACING)
	ODB=$(ECO1_RESULTS)/6_final.odb ECO_NETS=$(ECO1_RESULTS)/$(basename $(ECO1_GRT))_nets.txt \
	  OUT=$(ECO1_SPACING)/eco.txt $(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/eco1_ndr_spacing.tcl
	python3 $(ROOT)/flow/eco1_ndr_spacing.py $(ECO1_SPACING)/eco.txt $(ECO1_SPACING)/eco.rpt
	for db in base/5_route eco1/6_final; do name=$$(dirname $$db); \
	  ODB=$(WORK_HOME)/results/asap7/ashcroft_mdu/$$db.odb ECO_NETS=window WINDOW="$(ECO1_SPACING_WINDOW)" \
	    OUT=$(ECO1_SPACING)/window_$$name.txt $(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/eco1_ndr_spacing.tcl || exit 1; \
	  python3 $(ROOT)/flow/eco1_ndr_spacing.py $(ECO1_SPACING)/window_$$name.txt $(ECO1_SPACING)/window_$$name.rpt || exit 1; \
	done

# Study of the spacing that the ECO route gives up: the ECO nets that
# eco1-ndr-spacing found beside kept clock wires take the clock tree's double
# spacing, lose their wires and are routed again by flow/eco1_route.tcl,
# from the repaired database, into 5_eco1_spacing.odb. Not a step of the ECO.
.PHONY: eco1-spacing-probe
eco1-spacing-probe:
	@test -f $(ECO1_SPACING)/eco.rpt || { echo "no spacing report: run make eco1-ndr-spacing"; exit 1; }
	sed -n 's/^  near net: //p' $(ECO1_SPACING)/eco.rpt > $(ECO1_SPACING)/near_nets.txt
	$(ECO1_ORFS) ECO1_INPUT=$(ECO1_REPAIRED) ECO1_OUTPUT=5_eco1_spacing_input.odb \
	  SPACING_NETS=$(ECO1_SPACING)/near_nets.txt RUN_LOG_NAME_STEM=5_eco1_spacing_input \
	  run RUN_SCRIPT=$(ROOT)/flow/eco1_spacing_probe.tcl
	$(ECO1_ORFS) ECO1_INPUT=5_eco1_spacing_input.odb ECO1_OUTPUT=5_eco1_spacing.odb ECO_ROUTE=1 \
	  RUN_LOG_NAME_STEM=5_eco1_spacing run RUN_SCRIPT=$(ROOT)/flow/eco1_route.tcl
	ODB=$(ECO1_RESULTS)/5_eco1_spacing.odb ECO_NETS=$(ECO1_RESULTS)/$(basename $(ECO1_GRT))_nets.txt \
	  OUT=$(ECO1_SPACING)/probe.txt $(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/eco1_ndr_spacing.tcl
	python3 $(ROOT)/flow/eco1_ndr_spacing.py $(ECO1_SPACING)/probe.txt $(ECO1_SPACING)/probe.rpt

# Study of the coupling that an ECO's wires add to the clock tree: the
# coupling capacitors between a ruled net and an ECO net of the ECO build's
# SPEF scaled by 0 or 2 on either side (an aggressor that switches with the
# victim or against it), then timed in mode func at each corner. Sign-off
# grounds them at 1. Not a step of either ECO. Arguments: views folder,
# results folder, list of the nets that the ECO routed, output folder, and
# the target that writes the views.
COUPLING_VARIANTS = base:1:1 slow:2:2 fast:0:0 clockslow:2:0 clockfast:0:2
define COUPLING_BOUND
@test -f $(1)/ashcroft_mdu.spef || { echo "no views of the ECO build: run make $(5)"; exit 1; }
rm -rf $(4)
@mkdir -p $(4)
ODB=$(2)/6_final.odb OUT=$(4)/ruled.txt \
  $(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/eco1_coupling_nets.tcl
sed '0,/^[0-9]* \*[0-9]*:[0-9]* \*[0-9]*:[0-9]* /s//& 1.0 /' $(1)/ashcroft_mdu.spef > $(4)/bad.spef
if python3 $(ROOT)/flow/eco1_coupling.py $(4)/bad.spef $(4)/ruled.txt \
  $(3) 1 1 $(4)/bad_out.spef $(4)/bad.txt; then \
  echo "the scaler took a capacitor line with five fields"; exit 1; fi
rm -f $(4)/bad.spef $(4)/bad_out.spef
for variant in $(COUPLING_VARIANTS); do name=$${variant%%:*}; factors=$${variant#*:}; \
  python3 $(ROOT)/flow/eco1_coupling.py $(1)/ashcroft_mdu.spef $(4)/ruled.txt \
    $(3) $${factors%:*} $${factors#*:} \
    $(4)/$$name.spef $(4)/$$name.txt || exit 1; \
done
for corner in $(VIEW_CORNERS); do for variant in $(COUPLING_VARIANTS); do name=$${variant%%:*}; \
  LIB_FILES="$$(cat $(1)/logs/$$corner.libs)" NETLIST=$(1)/ashcroft_mdu.v \
    SDC=$(1)/ashcroft_mdu_func_$$corner.sdc SPEF=$(4)/$$name.spef VARIANT=$$name CORNER=$$corner \
    RESULT=$(4)/slacks_$${name}_$$corner.txt \
    $(VIEW_STA) $(ROOT)/flow/eco1_coupling.tcl > $(4)/sta_$${name}_$$corner.log 2>&1 & \
done; wait; done
for corner in $(VIEW_CORNERS); do for variant in $(COUPLING_VARIANTS); do name=$${variant%%:*}; \
  test "$$(wc -l < $(4)/slacks_$${name}_$$corner.txt)" = 7 || { tail -3 $(4)/sta_$${name}_$$corner.log; exit 1; }; \
  cat $(4)/slacks_$${name}_$$corner.txt; \
done; done > $(4)/slacks.txt
rm -f $(4)/*.spef
cat $(4)/slow.txt $(4)/slacks.txt
endef

ECO1_COUPLING = $(ECO1_CHECKS)/coupling
.PHONY: eco1-coupling-bound
eco1-coupling-bound:
	$(call COUPLING_BOUND,$(ECO1_VIEWS),$(ECO1_RESULTS),$(ECO1_RESULTS)/$(basename $(ECO1_GRT))_nets.txt,$(ECO1_COUPLING),eco1-views)

# The timing sessions must fail on the routed database before the repair,
# and the repair session on a hold list with a line it cannot read
.PHONY: eco1-repair-bad
eco1-repair-bad:
	@test -f $(ECO1_RESULTS)/$(basename $(ECO1_ROUTE)).spef || { echo "no SPEF of $(ECO1_ROUTE): run make eco1-repair"; exit 1; }
	if $(ECO1_REPAIR_RUN) ECO1_INPUT=$(ECO1_ROUTE) ECO1_MODE=func CORNERS=slow ECO1_REPAIR=0 ECO1_OUTPUT= \
	  RUN_LOG_NAME_STEM=5_eco1_repair_bad_timing; then echo "timing passed the routed database before the repair"; exit 1; fi
	@mkdir -p $(ECO1_CHECKS)
	printf 'eco1_46004 41.200\neco1_46012\n' > $(ECO1_CHECKS)/hold_bad.txt
	if $(ECO1_REPAIR_RUN) ECO1_INPUT=$(ECO1_ROUTE) ECO1_MODE=func CORNERS=slow ECO1_REPAIR=1 ECO1_OUTPUT= \
	  ECO1_HOLD_INPUT=$(ECO1_CHECKS)/hold_bad.txt RUN_LOG_NAME_STEM=5_eco1_repair_bad_list; then \
	  echo "repair took a hold list with a line it cannot read"; exit 1; fi
	@echo "timing failed before the repair and the repair stopped on the bad list, as they should"

eco1-final:
	@test -f $(ECO1_RESULTS)/$(ECO1_REPAIRED) || { echo "no $(ECO1_REPAIRED): run make eco1-repair"; exit 1; }
	cp $(ECO1_RESULTS)/$(ECO1_REPAIRED) $(ECO1_RESULTS)/5_route.odb
	cp $(ECO1_RESULTS)/$(basename $(ECO1_REPAIRED)).sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ------------------------------------------------------------------------------
# ECO 1 build and sign-off
# ------------------------------------------------------------------------------

# Release 1.2 from release 1.1's routed database: the edit with its hold
# repair, the route, the final stage, the frozen list and the views, then the
# ECO configuration's sign-off and the project's own checks on its final
# database. Each step runs whatever an earlier one gave.
ECO1_VIEWS    := $(ROOT)/build/views_eco1
ECO1_SIGNOFF   = $(ROOT)/build/signoff/ashcroft_mdu_eco1
ECO1_BUILD_STEPS   = eco1-global-route eco1-route eco1-repair eco1-final eco1-frozen eco1-views
ECO1_SIGNOFF_STEPS = eco1-signoff-run eco1-targets eco1-scan-sim-final eco1-xcheck-final eco1-sensor-ir eco1-ndr-spacing

.PHONY: eco1-views eco1-signoff-run eco1-targets eco1-scan-sim-final eco1-xcheck-final eco1-sensor-ir eco1-signoff
eco1-views:
	$(MAKE) --no-print-directory views-write VARIANT=$(ECO1_VARIANT) VIEWS=$(ECO1_VIEWS)
	$(MAKE) --no-print-directory -o final views-repeat VARIANT=$(ECO1_VARIANT) VIEWS=$(ECO1_VIEWS)

eco1-signoff-run:
	@mkdir -p $(ECO1_CHECKS)
	signoff run signoff/ashcroft_mdu_eco1.toml $(SIGNOFF_ARGS) 2>&1 | tee $(ECO1_CHECKS)/signoff.log
	tail -1 $(ECO1_CHECKS)/signoff.log | grep -q '^SIGNOFF PASS'

# The ECO keeps release 1.1's floorplan, whose size report the utilization
# target reads
eco1-targets:
	cp $(BASE_REPORTS)/2_floorplan_size.txt $(ECO1_REPORTS)/2_floorplan_size.txt
	$(ECO1_ORFS) run RUN_SCRIPT=$(ROOT)/flow/final_targets.tcl RUN_LOG_NAME_STEM=6_targets
	CHECK_DB=$(ECO1_RESULTS)/6_final.odb $(CHECK)

eco1-scan-sim-final:
	python3 $(ROOT)/tests/scan/run_scan_shift.py $(ECO1_RESULTS)/6_final.odb $(ECO1_CHECKS)/scan-final
	@$(call eco1_chain14,$(ECO1_CHECKS)/scan-final/lengths.hex)

eco1-xcheck-final:
	python3 $(ROOT)/tests/xcheck/run_reset_x.py $(ECO1_RESULTS)/6_final.odb $(ECO1_CHECKS)/xcheck-final

eco1-sensor-ir:
	python3 $(ROOT)/flow/sensor_ir.py $(ECO1_SIGNOFF)/ir $(ECO1_CHECKS)/sensor_ir.txt

eco1-signoff:
	@failed=""; \
	for step in $(ECO1_BUILD_STEPS); do \
	  [ -z "$$failed" ] || break; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -z "$$failed" ]; then for step in $(ECO1_SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; fi; \
	echo "ECO 1 signoff verdict: $$(tail -1 $(ECO1_CHECKS)/signoff.log 2>/dev/null)"; \
	if [ -n "$$failed" ]; then echo "ECO 1 failed:$$failed"; exit 1; fi; \
	echo "every ECO 1 sign-off step passed"

# ------------------------------------------------------------------------------
# ECO 2 netlist edit
# ------------------------------------------------------------------------------

# Release 1.3 is synthesized as its own variant and compared, register by
# register, with release 1.1's netlist, whose cell names release 1.2's
# routed database still carries outside ECO 1's cones. The cones of the
# registers and sensor input in eco/eco2_registers.txt are copied into
# release 1.2's routed database with the same scripts as in ECO 1. The new
# flop joins the sensor_clk leaf and chain 15 beside the conversion flop.
ECO2_VARIANT   := eco2
ECO2_RESULTS    = $(WORK_HOME)/results/asap7/ashcroft_mdu/$(ECO2_VARIANT)
ECO2_REPORTS    = $(WORK_HOME)/reports/asap7/ashcroft_mdu/$(ECO2_VARIANT)
ECO2_CHECKS     = $(WORK_HOME)/checks/$(ECO2_VARIANT)
ECO2_CHANGES    = $(ECO2_RESULTS)/eco2_changes.txt
ECO2_REGISTERS  = $(ROOT)/eco/eco2_registers.txt
ECO2_EXTRACT    = python3 $(ROOT)/flow/eco1_extract.py --base $(BASE_RESULTS)/1_2_yosys.v \
  --registers $(ECO2_REGISTERS) --base-name "release 1.1"

.PHONY: eco2-synth eco2-extract eco2-extract-bad
eco2-synth: eco2-sources
	$(MAKE) --no-print-directory synth VARIANT=$(ECO2_VARIANT)

eco2-extract: eco2-synth
	@mkdir -p $(ECO2_REPORTS)
	$(ECO2_EXTRACT) --eco $(ECO2_RESULTS)/1_2_yosys.v --eco-name "release 1.3" \
	  --out $(ECO2_CHANGES) --report $(ECO2_REPORTS)/eco2_compare.txt $(call flow_value,SLOW_LIB_FILES) \
	  | tee $(ECO2_REPORTS)/eco2_extract.log

# The comparison must fail on release 1.2's netlist, where no register of
# the ECO 2 change differs from release 1.1.
eco2-extract-bad:
	@test -f $(ECO1_RESULTS)/1_2_yosys.v || { echo "no netlist of release 1.2: run make eco1-synth"; exit 1; }
	@mkdir -p $(ECO2_REPORTS)
	if $(ECO2_EXTRACT) --eco $(ECO1_RESULTS)/1_2_yosys.v --eco-name "release 1.2" \
	  --out $(ECO2_REPORTS)/eco2_bad_changes.txt --report $(ECO2_REPORTS)/eco2_bad_compare.txt \
	  $(call flow_value,SLOW_LIB_FILES) > $(ECO2_REPORTS)/eco2_extract_bad.log 2>&1; then \
	  cat $(ECO2_REPORTS)/eco2_extract_bad.log; echo "comparison passed release 1.2 for ECO 2"; exit 1; fi
	tail -1 $(ECO2_REPORTS)/eco2_extract_bad.log | cut -c1-120
	@echo "comparison failed on release 1.2 as it should"

# The edit starts from release 1.2's routed and repaired database, before
# its final stage, with the SPEF of that database for the kept nets.
ECO2_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO2_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(FLOW_ARGS) ECO_PREFIX=eco2 \
  ECO_NEW_FLOPS='u_sensor_interface.flushing*' \
  ECO_EDITED='u_sensor_interface.converting*/D u_sensor_interface.request_seen*/D u_merge_builder.merge_loop_*/D u_thermal_sensor/start'
ECO2_START = $(ECO1_RESULTS)/$(ECO1_REPAIRED)
ECO2_SPEF  = $(ECO1_RESULTS)/$(basename $(ECO1_REPAIRED)).spef
ECO2_EDIT  = 5_eco2_edit.odb
ECO2_GRT   = 5_eco2_grt.odb
ECO2_ROUTE = 5_eco2_route.odb
ECO2_HOLD  = $(ECO2_ORFS) ECO1_INPUT=$(ECO2_EDIT) ECO1_NETS=$(ECO2_RESULTS)/$(basename $(ECO2_EDIT))_nets.txt \
  ECO1_SPEF=$(ECO2_SPEF) run RUN_SCRIPT=$(ROOT)/flow/eco1_hold.tcl

.PHONY: eco2-global-route
eco2-global-route: eco2-extract
	@test -f $(ECO2_START) || { echo "no routed database of release 1.2: run make eco1-repair"; exit 1; }
	@test -f $(ECO2_SPEF) || { echo "no SPEF of release 1.2's routed database: run make eco1-repair"; exit 1; }
	$(ECO2_ORFS) ECO1_INPUT=../eco1/$(ECO1_REPAIRED) ECO1_CHANGES=$(ECO2_CHANGES) ECO1_OUTPUT=$(ECO2_EDIT) \
	  ECO_NEIGHBOUR=u_sensor_interface.converting ECO_CHAIN=15 \
	  RUN_LOG_NAME_STEM=5_eco2_edit run RUN_SCRIPT=$(ROOT)/flow/eco1.tcl
	$(ECO2_HOLD) CORNERS=slow RUN_LOG_NAME_STEM=5_eco2_hold_slow
	$(ECO2_HOLD) CORNERS=fast ECO1_OUTPUT=$(ECO2_GRT) RUN_LOG_NAME_STEM=5_eco2_hold_fast

# The frozen check's except list names the cells that the edit removed,
# against release 1.2's routed database. It does not count fillers: ECO 1's
# route placed all of them anew and passed with only logic cells listed.
ECO2_FROZEN = $(ECO2_CHECKS)/ashcroft_mdu_eco2_frozen.toml
ECO2_FROZEN_REASON = Old cones of the sensor start, the conversion and request flops and the merge loop registers that ECO 2 changes, removed with them

.PHONY: eco2-frozen update-eco2-frozen
eco2-frozen:
	@test -f $(ECO2_RESULTS)/$(basename $(ECO2_EDIT))_removed.txt || { echo "no list of removed cells: run make eco2-global-route"; exit 1; }
	@mkdir -p $(ECO2_CHECKS)
	python3 $(ROOT)/flow/eco1_frozen.py $(ECO2_RESULTS)/$(basename $(ECO2_EDIT))_removed.txt \
	  --start build/ashcroft_mdu/results/asap7/ashcroft_mdu/eco1/$(ECO1_REPAIRED) --out $(ECO2_FROZEN) \
	  --eco 2 --against "release 1.2" --reason "$(ECO2_FROZEN_REASON)"

update-eco2-frozen: eco2-frozen
	cp $(ECO2_FROZEN) $(ROOT)/signoff/ashcroft_mdu_eco2_frozen.toml

# Timing of the edit at each corner and mode, as for ECO 1
ECO2_TIMED  ?= $(ECO2_GRT)
ECO2_TIMING  = $(ECO2_ORFS) ECO1_INPUT=$(ECO2_TIMED) ECO1_NETS=$(ECO2_RESULTS)/$(basename $(ECO2_TIMED))_nets.txt \
  ECO1_SPEF=$(ECO2_SPEF) run RUN_SCRIPT=$(ROOT)/flow/eco1_timing.tcl

.PHONY: eco2-timing
eco2-timing:
	@test -f $(ECO2_RESULTS)/$(ECO2_TIMED) || { echo "no $(ECO2_TIMED): run make eco2-global-route"; exit 1; }
	for mode in $(ECO1_MODES); do \
	  for corner in slow fast; do \
	    $(ECO2_TIMING) CORNERS=$$corner ECO1_MODE=$$mode \
	      RUN_LOG_NAME_STEM=$(basename $(ECO2_TIMED))_timing_$${mode}_$$corner || exit 1; \
	  done; \
	done
	cd $(ECO2_REPORTS) && cat $(foreach mode,$(ECO1_MODES),$(basename $(ECO2_TIMED))_timing_$(mode)_{slow,fast}.rpt)

# Scan shift and four-state reset runs on the edited database. Chain 15
# must trace to its 24 flops of release 1.2 and the flush flop, and
# eco2-scan-length-bad gives that check a chain one flop short.
ECO2_CHAIN15 = 25
eco2_chain15 = length=$$((16\#$$(sed -n 16p $(1)))); test "$$length" = $(ECO2_CHAIN15) || \
  { echo "chain 15 traces to $$length flops, not $(ECO2_CHAIN15)"; exit 1; }; \
  echo "chain 15: $$length flops"

.PHONY: eco2-scan-sim eco2-scan-length-bad eco2-xcheck
eco2-scan-sim:
	@test -f $(ECO2_RESULTS)/$(ECO2_GRT) || { echo "no $(ECO2_GRT): run make eco2-global-route"; exit 1; }
	python3 $(ROOT)/tests/scan/run_scan_shift.py --jobs $(SCAN_JOBS) $(ECO2_RESULTS)/$(ECO2_GRT) $(ECO2_CHECKS)/scan
	@$(call eco2_chain15,$(ECO2_CHECKS)/scan/lengths.hex)

eco2-scan-length-bad:
	@test -f $(ECO2_CHECKS)/scan/lengths.hex || { echo "no chain lengths: run make eco2-scan-sim"; exit 1; }
	length=$$((16#$$(sed -n 16p $(ECO2_CHECKS)/scan/lengths.hex))); \
	  sed "16s/.*/$$(printf %x $$((length - 1)))/" $(ECO2_CHECKS)/scan/lengths.hex > $(ECO2_CHECKS)/scan/lengths_short15.hex
	if ( $(call eco2_chain15,$(ECO2_CHECKS)/scan/lengths_short15.hex) ); then \
	  echo "chain 15 check passed a chain one flop short"; exit 1; fi
	@echo "chain 15 check failed on a chain one flop short as it should"

eco2-xcheck:
	@test -f $(ECO2_RESULTS)/$(ECO2_GRT) || { echo "no $(ECO2_GRT): run make eco2-global-route"; exit 1; }
	python3 $(ROOT)/tests/xcheck/run_reset_x.py $(ECO2_RESULTS)/$(ECO2_GRT) $(ECO2_CHECKS)/xcheck

# Detailed route, setup repair by flavor swaps of the ECO's own cells, and
# the final stage, as for ECO 1
ECO2_ROUTE_DETAILED ?= 1
ECO2_REPAIRED        = 5_eco2_repair.odb
ECO2_REPAIR_RUN      = $(ECO2_ORFS) ECO1_SWAP_ROUNDS=$(ECO1_SWAP_ROUNDS) run RUN_SCRIPT=$(ROOT)/flow/eco1_repair.tcl
ECO2_HOLD_LIST       = $(ECO2_RESULTS)/$(basename $(ECO2_ROUTE))_hold_fast.txt

.PHONY: eco2-route eco2-repair eco2-final
eco2-route:
	@test -f $(ECO2_RESULTS)/$(ECO2_GRT) || { echo "no $(ECO2_GRT): run make eco2-global-route"; exit 1; }
	$(ECO2_ORFS) ECO1_INPUT=$(ECO2_GRT) ECO1_OUTPUT=$(if $(filter 1,$(ECO2_ROUTE_DETAILED)),$(ECO2_ROUTE)) \
	  ECO_ROUTE=$(ECO2_ROUTE_DETAILED) RUN_LOG_NAME_STEM=5_eco2_route run RUN_SCRIPT=$(ROOT)/flow/eco1_route.tcl

eco2-repair:
	@test -f $(ECO2_RESULTS)/$(ECO2_ROUTE) || { echo "no $(ECO2_ROUTE): run make eco2-route"; exit 1; }
	$(ECO2_ORFS) ECO_INPUT=$(ECO2_ROUTE) RUN_LOG_NAME_STEM=5_eco2_route_extract $(ECO_EXTRACT)
	$(ECO2_REPAIR_RUN) ECO1_INPUT=$(ECO2_ROUTE) ECO1_MODE=func CORNERS=fast ECO1_REPAIR=0 ECO1_OUTPUT= \
	  ECO1_HOLD_LIST=$(ECO2_HOLD_LIST) RUN_LOG_NAME_STEM=5_eco2_repair_hold_fast
	$(ECO2_REPAIR_RUN) ECO1_INPUT=$(ECO2_ROUTE) ECO1_MODE=func CORNERS=slow ECO1_REPAIR=1 \
	  ECO1_HOLD_INPUT=$(ECO2_HOLD_LIST) ECO1_OUTPUT=$(ECO2_REPAIRED) RUN_LOG_NAME_STEM=5_eco2_repair_slow
	$(ECO2_ORFS) ECO_INPUT=$(ECO2_REPAIRED) RUN_LOG_NAME_STEM=5_eco2_repair_extract $(ECO_EXTRACT)
	for mode in func shift; do for corner in slow fast; do \
	  $(ECO2_REPAIR_RUN) ECO1_INPUT=$(ECO2_REPAIRED) ECO1_MODE=$$mode CORNERS=$$corner ECO1_REPAIR=0 ECO1_OUTPUT= \
	    RUN_LOG_NAME_STEM=5_eco2_repair_timing_$${mode}_$$corner || exit 1; \
	done; done
	cd $(ECO2_REPORTS) && cat 5_eco2_repair_hold_fast.rpt 5_eco2_repair_slow.rpt \
	  $(foreach mode,func shift,5_eco2_repair_timing_$(mode)_{slow,fast}.rpt)

eco2-final:
	@test -f $(ECO2_RESULTS)/$(ECO2_REPAIRED) || { echo "no $(ECO2_REPAIRED): run make eco2-repair"; exit 1; }
	cp $(ECO2_RESULTS)/$(ECO2_REPAIRED) $(ECO2_RESULTS)/5_route.odb
	cp $(ECO2_RESULTS)/$(basename $(ECO2_REPAIRED)).sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Picture of the ECO's cells and of the kept nets that its route changed
ECO2_PICTURE_AREA ?= 100 85 215 125
.PHONY: eco2-picture
eco2-picture:
	QT_QPA_PLATFORM=offscreen ODB=$(ECO2_RESULTS)/6_final.odb ECO_PREFIX=eco2 ECO_NEW_FLOPS='u_sensor_interface.flushing*' \
	  ECO_FLOP_COUNT=1 REROUTED=$(ECO2_REPORTS)/$(basename $(ECO2_ROUTE))_rerouted.txt AREA="$(ECO2_PICTURE_AREA)" \
	  OUT=$(ECO2_REPORTS)/eco2_cells.png $(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/eco1_picture.tcl
	@echo "pictures: $(ECO2_REPORTS)/eco2_cells.png $(ECO2_REPORTS)/final_routing.webp.png"

# ECO wires closer to a kept clock wire than the clock tree's rule asks
ECO2_SPACING = $(ECO2_CHECKS)/ndr_spacing
.PHONY: eco2-ndr-spacing
eco2-ndr-spacing:
	@mkdir -p $(ECO2_SPACING)
	ODB=$(ECO2_RESULTS)/6_final.odb ECO_NETS=$(ECO2_RESULTS)/$(basename $(ECO2_GRT))_nets.txt \
	  OUT=$(ECO2_SPACING)/eco.txt $(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/eco1_ndr_spacing.tcl
	python3 $(ROOT)/flow/eco1_ndr_spacing.py $(ECO2_SPACING)/eco.txt $(ECO2_SPACING)/eco.rpt

# Study of the shift-mode setup at SS, which fell from release 1.2 to 1.3:
# the worst path of each release's routed netlist and wires, timed with its
# delivered constraints, with the loads of every net on it. Release 1.2's
# netlist and wires are ECO 1's final stage, its constraints those of
# views_eco1/. Not a step of the ECO.
ECO2_SHIFT_TRACE = $(ECO2_CHECKS)/shift_trace
.PHONY: eco2-shift-trace
eco2-shift-trace:
	@test -f $(ECO2_VIEWS)/ashcroft_mdu.spef || { echo "no views of the ECO 2 build: run make eco2-views"; exit 1; }
	@test -f $(ECO1_RESULTS)/6_final.spef || { echo "no final stage of ECO 1: run make eco1-final"; exit 1; }
	rm -rf $(ECO2_SHIFT_TRACE)
	@mkdir -p $(ECO2_SHIFT_TRACE)
	LIB_FILES="$$(cat $(ECO2_VIEWS)/logs/slow.libs)" NETLIST=$(ECO1_RESULTS)/6_final.v SPEF=$(ECO1_RESULTS)/6_final.spef \
	  SDC=$(ROOT)/views_eco1/ashcroft_mdu_shift_slow.sdc \
	  $(VIEW_STA) $(ROOT)/flow/eco2_shift_trace.tcl > $(ECO2_SHIFT_TRACE)/release_1.2.txt 2>&1
	LIB_FILES="$$(cat $(ECO2_VIEWS)/logs/slow.libs)" NETLIST=$(ECO2_VIEWS)/ashcroft_mdu.v SPEF=$(ECO2_VIEWS)/ashcroft_mdu.spef \
	  SDC=$(ECO2_VIEWS)/ashcroft_mdu_shift_slow.sdc \
	  $(VIEW_STA) $(ROOT)/flow/eco2_shift_trace.tcl > $(ECO2_SHIFT_TRACE)/release_1.3.txt 2>&1
	diff $(ECO2_SHIFT_TRACE)/release_1.2.txt $(ECO2_SHIFT_TRACE)/release_1.3.txt > $(ECO2_SHIFT_TRACE)/diff.txt || test $$? = 1
	grep -H "worst setup slack" $(ECO2_SHIFT_TRACE)/release_1.2.txt $(ECO2_SHIFT_TRACE)/release_1.3.txt

# Study of the transition that the chip may give the clock ports: release
# 1.3's netlist and wires timed with each delivered constraint file, whose
# driving cell on clk, aclk and sensor_clk is taken out and replaced by
# each pair of transitions (ps) at clk and aclk of CLOCK_SLEWS; the window
# of aclk's arrival against clk's that each pair leaves; and what the
# delivered driving cell gives at the two ports. Not a step of the ECO.
CLOCK_SLEW       = $(ECO2_CHECKS)/clock_slew
CLOCK_SLEW_STEPS = 5 10 20 35 50 70 100 150
CLOCK_SLEWS      = $(foreach c,$(CLOCK_SLEW_STEPS),$(foreach a,$(CLOCK_SLEW_STEPS),$(c):$(a)))
CLOCK_SLEW_PORTS = set_driving_cell .*\[get_ports {\(clk\|aclk\|sensor_clk\)}\]$$
.PHONY: eco2-clock-slew
eco2-clock-slew:
	@test -f $(ECO2_VIEWS)/ashcroft_mdu.spef || { echo "no views of the ECO 2 build: run make eco2-views"; exit 1; }
	rm -rf $(CLOCK_SLEW)
	@mkdir -p $(CLOCK_SLEW)
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  sdc=$(ROOT)/views_eco2/ashcroft_mdu_$${mode}_$$corner.sdc; \
	  test "$$(grep -c '$(CLOCK_SLEW_PORTS)' $$sdc)" = 3 || { echo "$$sdc: not three clock port driving cells"; exit 1; }; \
	  grep -v '$(CLOCK_SLEW_PORTS)' $$sdc > $(CLOCK_SLEW)/$${mode}_$$corner.sdc; \
	done; done
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  LIB_FILES="$$(cat $(ECO2_VIEWS)/logs/$$corner.libs)" NETLIST=$(ECO2_VIEWS)/ashcroft_mdu.v SPEF=$(ECO2_VIEWS)/ashcroft_mdu.spef \
	    SDC=$(CLOCK_SLEW)/$${mode}_$$corner.sdc MODE=$$mode CORNER=$$corner TRANSITIONS="$(CLOCK_SLEWS)" \
	    RESULT=$(CLOCK_SLEW)/$${mode}_$$corner.txt \
	    $(VIEW_STA) $(ROOT)/flow/clock_port_slew.tcl > $(CLOCK_SLEW)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  test "$$(wc -l < $(CLOCK_SLEW)/$${mode}_$$corner.txt)" = $$(( $(words $(CLOCK_SLEWS)) + 1 )) \
	    || { tail -3 $(CLOCK_SLEW)/$${mode}_$$corner.log; exit 1; }; \
	  cat $(CLOCK_SLEW)/$${mode}_$$corner.txt; \
	done; done > $(CLOCK_SLEW)/slacks.txt
	for corner in $(VIEW_CORNERS); do \
	  LIB_FILES="$$(cat $(ECO2_VIEWS)/logs/$$corner.libs)" NETLIST=$(ECO2_VIEWS)/ashcroft_mdu.v SPEF=$(ECO2_VIEWS)/ashcroft_mdu.spef \
	    SDC=$(ROOT)/views_eco2/ashcroft_mdu_func_$$corner.sdc CORNER=$$corner RESULT=$(CLOCK_SLEW)/drive_$$corner.txt \
	    $(VIEW_STA) $(ROOT)/flow/clock_port_drive.tcl > $(CLOCK_SLEW)/drive_$$corner.log 2>&1 || { tail -3 $(CLOCK_SLEW)/drive_$$corner.log; exit 1; }; \
	  cat $(CLOCK_SLEW)/drive_$$corner.txt; \
	done > $(CLOCK_SLEW)/drive.txt
	cat $(CLOCK_SLEW)/drive.txt
	python3 $(ROOT)/flow/clock_slew_window.py $(CLOCK_SLEW)/slacks.txt 10 $(CLOCK_SLEW)/window.txt
	cat $(CLOCK_SLEW)/window.txt
	@# The window must stop on a row with a missing figure
	sed '2s/ [-+0-9.]*$$/ -/' $(CLOCK_SLEW)/slacks.txt > $(CLOCK_SLEW)/bad_slacks.txt
	if python3 $(ROOT)/flow/clock_slew_window.py $(CLOCK_SLEW)/bad_slacks.txt 10 $(CLOCK_SLEW)/bad_window.txt; then \
	  echo "the window took a row with a missing figure"; exit 1; fi
	@# The session must refuse a constraint file that still drives the clock ports
	if LIB_FILES="$$(cat $(ECO2_VIEWS)/logs/fast.libs)" NETLIST=$(ECO2_VIEWS)/ashcroft_mdu.v SPEF=$(ECO2_VIEWS)/ashcroft_mdu.spef \
	  SDC=$(ROOT)/views_eco2/ashcroft_mdu_func_fast.sdc MODE=func CORNER=fast TRANSITIONS="20:20" \
	  RESULT=$(CLOCK_SLEW)/bad.txt $(VIEW_STA) $(ROOT)/flow/clock_port_slew.tcl > $(CLOCK_SLEW)/bad.log 2>&1; then \
	  echo "the study took a constraint file with a driving cell on the clock ports"; exit 1; fi
	grep "^FAIL clk port slew" $(CLOCK_SLEW)/bad.log
	@echo "driven clock ports refused, as they should be"

ECO2_COUPLING = $(ECO2_CHECKS)/coupling
.PHONY: eco2-coupling-bound
eco2-coupling-bound:
	@mkdir -p $(ECO2_CHECKS)
	sort -u $(ECO1_RESULTS)/$(basename $(ECO1_GRT))_nets.txt $(ECO2_RESULTS)/$(basename $(ECO2_GRT))_nets.txt > $(ECO2_CHECKS)/coupling_nets.txt
	$(call COUPLING_BOUND,$(ECO2_VIEWS),$(ECO2_RESULTS),$(ECO2_CHECKS)/coupling_nets.txt,$(ECO2_COUPLING),eco2-views)

# ------------------------------------------------------------------------------
# ECO 2 build and sign-off
# ------------------------------------------------------------------------------

# Release 1.3 from release 1.2's routed database, which the ECO 1 build
# steps make, then the ECO 2 configuration's sign-off and the project's own
# checks on its final database
ECO2_VIEWS    := $(ROOT)/build/views_eco2
ECO2_SIGNOFF   = $(ROOT)/build/signoff/ashcroft_mdu_eco2
ECO2_BUILD_STEPS   = eco2-global-route eco2-route eco2-repair eco2-final eco2-frozen eco2-views
ECO2_SIGNOFF_STEPS = eco2-signoff-run eco2-targets eco2-scan-sim-final eco2-xcheck-final eco2-sensor-ir eco2-ndr-spacing

.PHONY: eco2-views eco2-signoff-run eco2-targets eco2-scan-sim-final eco2-xcheck-final eco2-sensor-ir eco2-signoff
eco2-views:
	$(MAKE) --no-print-directory views-write VARIANT=$(ECO2_VARIANT) VIEWS=$(ECO2_VIEWS)
	$(MAKE) --no-print-directory -o final views-repeat VARIANT=$(ECO2_VARIANT) VIEWS=$(ECO2_VIEWS)

eco2-signoff-run:
	@mkdir -p $(ECO2_CHECKS)
	signoff run signoff/ashcroft_mdu_eco2.toml $(SIGNOFF_ARGS) 2>&1 | tee $(ECO2_CHECKS)/signoff.log
	tail -1 $(ECO2_CHECKS)/signoff.log | grep -q '^SIGNOFF PASS'

eco2-targets:
	cp $(BASE_REPORTS)/2_floorplan_size.txt $(ECO2_REPORTS)/2_floorplan_size.txt
	$(ECO2_ORFS) run RUN_SCRIPT=$(ROOT)/flow/final_targets.tcl RUN_LOG_NAME_STEM=6_targets
	CHECK_DB=$(ECO2_RESULTS)/6_final.odb $(CHECK)

eco2-scan-sim-final:
	python3 $(ROOT)/tests/scan/run_scan_shift.py $(ECO2_RESULTS)/6_final.odb $(ECO2_CHECKS)/scan-final
	@$(call eco2_chain15,$(ECO2_CHECKS)/scan-final/lengths.hex)

eco2-xcheck-final:
	python3 $(ROOT)/tests/xcheck/run_reset_x.py $(ECO2_RESULTS)/6_final.odb $(ECO2_CHECKS)/xcheck-final

eco2-sensor-ir:
	python3 $(ROOT)/flow/sensor_ir.py $(ECO2_SIGNOFF)/ir $(ECO2_CHECKS)/sensor_ir.txt

eco2-signoff:
	@failed=""; \
	for step in $(ECO2_BUILD_STEPS); do \
	  [ -z "$$failed" ] || break; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -z "$$failed" ]; then for step in $(ECO2_SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; fi; \
	echo "ECO 2 signoff verdict: $$(tail -1 $(ECO2_CHECKS)/signoff.log 2>/dev/null)"; \
	if [ -n "$$failed" ]; then echo "ECO 2 failed:$$failed"; exit 1; fi; \
	echo "every ECO 2 sign-off step passed"

# ------------------------------------------------------------------------------
# ECO route probe
# ------------------------------------------------------------------------------

# The fast ECO session's edit and the first passes of its route, in a work
# folder of its own, with a marker report per pass. The inputs are copied
# from ECO_PROBE_SOURCE and never written there. ECO_PROBE_ROUTE=0 stops
# before the router, which otherwise needs about 31 GB.
ECO_PROBE                ?= $(ROOT)/build/eco_probe
ECO_PROBE_SOURCE         ?= $(RESULTS)
ECO_PROBE_SOURCE_REPORTS ?= $(REPORTS)
ECO_PROBE_SOURCE_LOGS    ?= $(LOGS)
ECO_PROBE_ROUTE          ?= 1
ECO_PROBE_END_ITER       ?= 3
ECO_PROBE_THREADS        ?= $(NUM_CORES)
ECO_PROBE_RESULTS         = $(ECO_PROBE)/results/asap7/ashcroft_mdu/base
ECO_PROBE_REPORTS         = $(ECO_PROBE)/reports/asap7/ashcroft_mdu/base
ECO_PROBE_LOGS            = $(ECO_PROBE)/logs/asap7/ashcroft_mdu/base
ECO_PROBE_LISTS           = $(ECO_PROBE)/lists
ECO_PROBE_INPUTS          = 5_1_grt.sdc 5_3_fillcell.odb 5_4_eco_slow.odb 5_4_eco_slow.spef \
                            5_4_eco_slow_kept.txt 5_4_eco_slow_setup.txt
ECO_PROBE_MARKERS         = python3 $(ROOT)/flow/eco_route_markers.py --lists $(ECO_PROBE_LISTS)

# The edit must repeat the fast session's report line for line up to the
# count of nets without wires, which ends the edit.
edit_lines = sed '/^Signal nets without wires:/q' $(1)

.PHONY: eco-route-probe
eco-route-probe:
	@case '$(abspath $(ECO_PROBE))/' in '$(abspath $(WORK_HOME))/'*|'$(abspath $(ROOT))/') \
	  echo "ECO_PROBE must lie outside WORK_HOME"; exit 1;; esac
	@case '$(abspath $(WORK_HOME))/' in '$(abspath $(ECO_PROBE))/'*) \
	  echo "ECO_PROBE must not contain WORK_HOME"; exit 1;; esac
	@case '$(abspath $(ECO_PROBE_SOURCE))/' in '$(abspath $(ECO_PROBE))/'*) \
	  echo "ECO_PROBE_SOURCE must lie outside ECO_PROBE"; exit 1;; esac
	rm -rf $(ECO_PROBE)
	mkdir -p $(ECO_PROBE_RESULTS) $(ECO_PROBE_LISTS)
	cp -p $(addprefix $(ECO_PROBE_SOURCE)/,$(ECO_PROBE_INPUTS)) $(ECO_PROBE_RESULTS)/
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(ECO_PROBE) \
	  FLOW_VARIANT=base NUM_CORES=$(ECO_PROBE_THREADS) DONT_USE_CELLS='$(DONT_USE)' $(FLOW_ARGS) \
	  CORNERS=fast ECO_ROUTE=0 ECO_INPUT=5_4_eco_slow.odb ECO_OUTPUT=5_5_probe_edit.odb \
	  ECO_PROBE_DIR=$(ECO_PROBE_LISTS) ECO_PROBE_REFERENCE=5_3_fillcell.odb \
	  ECO_PROBE_ROUTE=$(ECO_PROBE_ROUTE) ECO_PROBE_END_ITER=$(ECO_PROBE_END_ITER) \
	  RUN_LOG_NAME_STEM=5_5_probe run RUN_SCRIPT=$(ROOT)/flow/eco_route_probe.tcl
	diff <($(call edit_lines,$(ECO_PROBE_SOURCE_REPORTS)/5_5_eco_fast.rpt)) \
	  <($(call edit_lines,$(ECO_PROBE_REPORTS)/5_5_probe.rpt)) > $(ECO_PROBE)/edit_diff.txt \
	  || { head -20 $(ECO_PROBE)/edit_diff.txt; echo "the edit differs from the fast session's"; exit 1; }
	status=0; $(ECO_PROBE_MARKERS) $(if $(filter 0,$(ECO_PROBE_ROUTE)),--lists-only,--log $(ECO_PROBE_LOGS)/5_5_probe.log \
	  --reference-log $(ECO_PROBE_SOURCE_LOGS)/5_5_eco_fast.log $(ECO_PROBE_LISTS)/drc.rpt-*.rpt $(ECO_PROBE_LISTS)/drc.rpt) \
	  --out $(ECO_PROBE)/summary.txt || status=$$?; \
	cat $(ECO_PROBE)/summary.txt 2>/dev/null; exit $$status

# The marker reading must stop on a line it does not know: a report of the
# base route with one line garbled, read with the lists of a probe run.
ECO_PROBE_SAMPLE ?= $(REPORTS)/5_route_drc.rpt-5.rpt

.PHONY: eco-route-markers-bad
eco-route-markers-bad:
	@test -f $(ECO_PROBE_LISTS)/nets.txt || { echo "no probe lists in $(ECO_PROBE_LISTS)"; exit 1; }
	@mkdir -p $(ECO_PROBE)/bad
	$(ECO_PROBE_MARKERS) $(ECO_PROBE_SAMPLE) --out $(ECO_PROBE)/bad/sample_summary.txt
	sed '3s/^\tbbox = (/\tbbox = [/' $(ECO_PROBE_SAMPLE) > $(ECO_PROBE)/bad/garbled.rpt
	! cmp -s $(ECO_PROBE_SAMPLE) $(ECO_PROBE)/bad/garbled.rpt
	if $(ECO_PROBE_MARKERS) $(ECO_PROBE)/bad/garbled.rpt --out $(ECO_PROBE)/bad/garbled_summary.txt \
	  > $(ECO_PROBE)/bad/garbled.log 2>&1; then \
	  cat $(ECO_PROBE)/bad/garbled.log; echo "marker reading passed a garbled line"; exit 1; fi
	tail -1 $(ECO_PROBE)/bad/garbled.log
	@echo "marker reading failed on the garbled line as it should"

# ------------------------------------------------------------------------------
# Flow access
# ------------------------------------------------------------------------------

.PHONY: orfs-%
orfs-%:
	$(ORFS) $*

.PHONY: print-%
print-%:
	@echo '$*: $(call flow_value,$*)'
