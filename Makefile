# =============================================================================
# Makefile
# Flow, bench and sign-off targets for sge_engine
# =============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

.DEFAULT_GOAL := all

-include mk/*.mk

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------
NUM_CORES            ?= 8
FLOW_WORK            := build/flow
FLOW_STAMPS          := $(FLOW_WORK)/stamps
FLOW_DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*
VERILOG_FILES        ?= $(sort $(wildcard rtl/*.sv))

# The top reads the tile as its abstract only. With sge_tile.sv in its file
# list, the front end hands the black box the tile's generate names as
# parameters, which the abstract does not have.
ENGINE_VERILOG_FILES := $(filter-out rtl/sge_tile.sv,$(VERILOG_FILES))

# The tile reads only its own units, so a change at the top leaves it alone
TILE_UNITS           := pkg fp32_add bf16_product bf16_mul lane sram_256x32 sram_256x128 \
                        regfile_128x64 march tile_bist walker arbiter bank accumulator tile
TILE_VERILOG_FILES   := $(sort $(foreach unit,$(TILE_UNITS),rtl/sge_$(unit).sv))

TILE_CONFIG          := flow/sge_tile/config.mk
TILE_SDC             ?= constraints/sge_tile.flow.sdc
TILE_RESULTS         := $(FLOW_WORK)/results/asap7/sge_tile/base
# The engine reads the routed tile's views. CI, which does not route, reads
# the placed tile's instead (TILE_ABSTRACT_SOURCE=3_place).
TILE_ABSTRACT_SOURCE ?= 6_final

ENGINE_CONFIG        := flow/sge_engine/config.mk
ENGINE_SDC           ?= constraints/sge_engine.flow.sdc
ENGINE_RESULTS       := $(FLOW_WORK)/results/asap7/sge_engine/base

# The platform assigns DONT_USE_CELLS outright, so it is only overridden from
# the command line. DFFHQx4 has no scan twin and is kept out of synthesis.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(FLOW_DONT_USE)'

TILE_FLOW   = $(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) SDC_FILE=$(TILE_SDC) \
                VERILOG_FILES='$(TILE_VERILOG_FILES)'
ENGINE_FLOW = $(ORFS) DESIGN_CONFIG=$(ENGINE_CONFIG) SDC_FILE=$(ENGINE_SDC) \
                VERILOG_FILES='$(ENGINE_VERILOG_FILES)'

# -----------------------------------------------------------------------------
# Input digests
# -----------------------------------------------------------------------------
# A stage reruns when the digest of its inputs changes: its files, and the
# settings lines of its sections of the design's config.mk. The digest file is
# rewritten only when its content differs, so make sees a new time stamp only
# then. Arguments: digest file, input files, config file, config sections.
define flow_digest
	@mkdir -p $(dir $(1))
	@{ for file in $(2); do \
	     if [ -f "$$file" ]; then sha256sum "$$file"; else echo "missing $$file"; fi; \
	   done; \
	   awk -v sections='$(4)' \
	     '/^# -----/ { if (title != "") { keep = (title ~ sections); title = "" } else { ruled = 1 }; next } \
	      ruled && /^# / { title = $$0; ruled = 0; next } \
	      { ruled = 0; title = "" } \
	      keep && !/^#/' $(3); \
	   echo 'DONT_USE_CELLS=$(FLOW_DONT_USE)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

SYNTH_SECTIONS   := Sources|Libraries|Synthesis|Tile abstract
FLOOR_SECTIONS   := Floorplan
PLACE_SECTIONS   := Placement
CTS_SECTIONS     := Clock tree
ROUTE_SECTIONS   := Routing
FINAL_SECTIONS   := Final

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Tile partition
# -----------------------------------------------------------------------------
TILE_STAMPS := $(FLOW_STAMPS)/sge_tile

$(TILE_STAMPS)/synth.sum: FORCE
	$(call flow_digest,$@,$(TILE_VERILOG_FILES) $(TILE_SDC),$(TILE_CONFIG),$(SYNTH_SECTIONS))

$(TILE_STAMPS)/floorplan.sum: FORCE
	$(call flow_digest,$@,$(TILE_SDC) flow/scripts/tile_outline.tcl flow/scripts/tile_floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/report_utilization.tcl flow/scripts/tile_pdn.tcl,$(TILE_CONFIG),$(FLOOR_SECTIONS))

$(TILE_STAMPS)/place.sum: FORCE
	$(call flow_digest,$@,flow/scripts/post_global_place.tcl flow/scripts/scan_stitch.tcl,$(TILE_CONFIG),$(PLACE_SECTIONS))

$(TILE_STAMPS)/cts.sum: FORCE
	$(call flow_digest,$@,flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl,$(TILE_CONFIG),$(CTS_SECTIONS))

$(TILE_STAMPS)/route.sum: FORCE
	$(call flow_digest,$@,,$(TILE_CONFIG),$(ROUTE_SECTIONS))

$(TILE_STAMPS)/vt.sum: FORCE
	$(call flow_digest,$@,flow/scripts/tile_vt_eco.tcl,$(TILE_CONFIG),Post-route Vt swaps)

$(TILE_STAMPS)/final.sum: FORCE
	$(call flow_digest,$@,,$(TILE_CONFIG),$(FINAL_SECTIONS))

$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.sum
	$(TILE_FLOW) do-yosys-canonicalize do-yosys do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_STAMPS)/floorplan.sum
	$(TILE_FLOW) do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place.sum
	$(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts.sum
	$(TILE_FLOW) do-cts

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_STAMPS)/route.sum
	$(TILE_FLOW) do-route

# Vt swaps at near-critical setup ends on the routed extraction
# (flow/scripts/tile_vt_eco.tcl). The sessions read the router's copy,
# 5_3_fillcell.odb, and the result replaces 5_route.odb, which the finish
# reads; 5_5_vt.odb is touched after the copy so that it stays the newer.
$(TILE_RESULTS)/5_5_vt.odb: $(TILE_RESULTS)/5_route.odb $(TILE_STAMPS)/vt.sum
	$(TILE_FLOW) run RUN_SCRIPT=flow/scripts/tile_vt_eco.tcl RUN_LOG_NAME_STEM=5_5_vt_extract TILE_VT_STEP=extract
	$(TILE_FLOW) run RUN_SCRIPT=flow/scripts/tile_vt_eco.tcl RUN_LOG_NAME_STEM=5_5_vt TILE_VT_STEP=measure
	$(TILE_FLOW) run RUN_SCRIPT=flow/scripts/tile_vt_eco.tcl RUN_LOG_NAME_STEM=5_5_vt_apply TILE_VT_STEP=apply
	cp $@ $(TILE_RESULTS)/5_route.odb
	touch $@

$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds &: $(TILE_RESULTS)/5_5_vt.odb $(TILE_STAMPS)/final.sum
	$(TILE_FLOW) do-finish
	$(TILE_FLOW) do-gds

# Each corner's view is written in a session of its own. With both corners
# loaded, the fast view takes the slow clock-to-output and hides hold at the top.
# The supply pins are then cut at the tile's M5 strap pitch. The top's drop
# analysis draws a macro's current at the middle of each pin shape, and the
# whole 160 um straps put each tile's current at 25 points (13% at engine-09).
TILE_ABSTRACT := $(TILE_RESULTS)/sge_tile.lef $(TILE_RESULTS)/sge_tile_slow.lib $(TILE_RESULTS)/sge_tile_typ.lib \
                 $(TILE_RESULTS)/sge_tile_fast.lib

$(TILE_ABSTRACT) &: $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb
	$(TILE_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) CORNERS=slow
	$(TILE_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) CORNERS=typ
	$(TILE_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) CORNERS=fast
	python3 scripts/split_supply_pins.py $(TILE_RESULTS)/sge_tile.lef --macro sge_tile --length 2.7 \
	  --centre VDD=1.058 --centre VSS=0.866 -o $(TILE_RESULTS)/sge_tile.lef

# Mean early clock arrival at the routed tile's registers at SS, which the
# engine's ENGINE_TILE_LATENCY_PS follows (scripts/tile_latency.tcl)
.PHONY: tile-latency
tile-latency: $(TILE_RESULTS)/6_final.odb
	$(TILE_FLOW) run RUN_SCRIPT=scripts/tile_latency.tcl RUN_LOG_NAME_STEM=tile_latency CORNERS=slow

.PHONY: synth-tile floorplan-tile place-tile place-tile-detailed cts-tile route-tile tile abstract-tile
synth-tile:          $(TILE_RESULTS)/1_synth.odb
floorplan-tile:      $(TILE_RESULTS)/2_floorplan.odb
place-tile:          $(TILE_RESULTS)/3_3_place_gp.odb
place-tile-detailed: $(TILE_RESULTS)/3_place.odb
cts-tile:            $(TILE_RESULTS)/4_cts.odb
route-tile:          $(TILE_RESULTS)/5_route.odb
tile:                $(TILE_RESULTS)/6_final.gds
abstract-tile:       $(TILE_ABSTRACT)

# -----------------------------------------------------------------------------
# Engine top level
# -----------------------------------------------------------------------------
ENGINE_STAMPS := $(FLOW_STAMPS)/sge_engine

# Synthesis and placement take the tile as a black box and its pins, so they
# follow the tile's LEF. The tile's timing views reach the top at the clock
# tree, where the top is balanced to the tile's own tree.
$(ENGINE_STAMPS)/synth.sum: FORCE | $(TILE_ABSTRACT)
	$(call flow_digest,$@,$(ENGINE_VERILOG_FILES) $(ENGINE_SDC) $(TILE_RESULTS)/sge_tile.lef,$(ENGINE_CONFIG),$(SYNTH_SECTIONS))

$(ENGINE_STAMPS)/floorplan.sum: FORCE
	$(call flow_digest,$@,$(ENGINE_SDC) flow/scripts/engine_outline.tcl flow/scripts/engine_floorplan.tcl flow/scripts/engine_clock_cells.tcl flow/scripts/scan_swap.tcl flow/scripts/report_utilization.tcl flow/scripts/engine_pdn.tcl,$(ENGINE_CONFIG),$(FLOOR_SECTIONS))

$(ENGINE_STAMPS)/place.sum: FORCE
	$(call flow_digest,$@,flow/scripts/engine_pre_global_place.tcl flow/scripts/engine_post_global_place.tcl flow/scripts/post_global_place.tcl flow/scripts/scan_stitch.tcl,$(ENGINE_CONFIG),$(PLACE_SECTIONS))

$(ENGINE_STAMPS)/cts.sum: FORCE | $(TILE_ABSTRACT)
	$(call flow_digest,$@,flow/scripts/pre_cts.tcl flow/scripts/engine_pre_cts.tcl flow/scripts/engine_post_cts.tcl $(filter %.lib,$(TILE_ABSTRACT)),$(ENGINE_CONFIG),$(CTS_SECTIONS))

$(ENGINE_STAMPS)/route.sum: FORCE
	$(call flow_digest,$@,flow/scripts/engine_pre_grt.tcl $(if $(filter 1,$(ENGINE_ECO)),flow/scripts/engine_clock_trim.tcl flow/scripts/engine_eco.tcl flow/scripts/engine_eco_reroute.tcl),$(ENGINE_CONFIG),$(ROUTE_SECTIONS)$(if $(filter 1,$(ENGINE_ECO)),|Post-route ECO))

$(ENGINE_STAMPS)/final.sum: FORCE
	$(call flow_digest,$@,flow/scripts/engine_final.tcl,$(ENGINE_CONFIG),$(FINAL_SECTIONS))

$(ENGINE_RESULTS)/1_synth.odb: $(ENGINE_STAMPS)/synth.sum
	$(ENGINE_FLOW) do-yosys-canonicalize do-yosys do-1_synth

$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_RESULTS)/1_synth.odb $(ENGINE_STAMPS)/floorplan.sum
	$(ENGINE_FLOW) do-floorplan

$(ENGINE_RESULTS)/3_3_place_gp.odb: $(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_STAMPS)/place.sum
	$(ENGINE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_RESULTS)/3_3_place_gp.odb
	$(ENGINE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(ENGINE_RESULTS)/4_cts.odb: $(ENGINE_RESULTS)/3_place.odb $(ENGINE_STAMPS)/cts.sum
	$(ENGINE_FLOW) do-cts

# Clock trim and post-route ECO, with ENGINE_ECO=1, on the router's
# 5_3_fillcell.odb. The router's copy of 5_route.odb is removed first, so
# that a failed step leaves the stage undone.
#
# The clock trim (flow/scripts/engine_clock_trim.tcl) swaps branch delay
# cells between LVT and SLVT on the routed extraction until the spread and
# the latest register are inside the targets. Its first session measures
# and lists the swaps, and its second applies them to a database that was
# never extracted (5_4_clock_trim.odb). On engine-27 the trim wrote the
# database of its extracting session, and the final layout had 43,767
# router markers in a 40 um square of the east strip. The trim runs ahead
# of the ECO, so that the ECO repairs on the final clock arrivals; on
# engine-31 it ran after, and undid 17.4 ps of the ECO's useful skew.
#
# The ECO (flow/scripts/engine_eco.tcl) has three sessions: extraction of
# the trimmed layout; one pass of its later form (ECO_PASS=6: useful skew
# and Vt swaps at setup misses, slews behind their nets, hold to 10 ps);
# a reroute of the changed nets into 5_5_eco.odb. The first pass's clock
# splits, input buffers and the register port gate's clock line served the
# tree builder's single tree and are not run on the designed distribution.
# With ENGINE_ECO=0 the router's layout is finished as it is.
ENGINE_ECO ?= 1

$(ENGINE_RESULTS)/5_5_eco.odb: $(ENGINE_RESULTS)/4_cts.odb $(ENGINE_STAMPS)/route.sum
	$(ENGINE_FLOW) do-route
ifeq ($(ENGINE_ECO),1)
	rm $(ENGINE_RESULTS)/5_route.odb
	$(ENGINE_FLOW) run RUN_SCRIPT=flow/scripts/engine_clock_trim.tcl RUN_LOG_NAME_STEM=5_4_clock_trim CORNERS=slow \
	  ENGINE_CLOCK_TRIM_STEP=measure
	$(ENGINE_FLOW) run RUN_SCRIPT=flow/scripts/engine_clock_trim.tcl RUN_LOG_NAME_STEM=5_4_clock_trim_apply \
	  CORNERS=slow ENGINE_CLOCK_TRIM_STEP=apply
	$(ENGINE_FLOW) run RUN_SCRIPT=flow/scripts/engine_eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_STEP=extract \
	  ECO_PASS=6 ECO_FROM_ROUTE=1 ECO_INPUT=5_4_clock_trim.odb
	$(ENGINE_FLOW) run RUN_SCRIPT=flow/scripts/engine_eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_PASS=6 ECO_FROM_ROUTE=1 \
	  ECO_INPUT=5_4_clock_trim.odb
	$(ENGINE_FLOW) run RUN_SCRIPT=flow/scripts/engine_eco_reroute.tcl RUN_LOG_NAME_STEM=5_5_eco_reroute \
	  ECO_REROUTE_OUT=5_5_eco.odb
else
	cp $(ENGINE_RESULTS)/5_route.odb $@
endif

$(ENGINE_RESULTS)/5_route.odb: $(ENGINE_RESULTS)/5_5_eco.odb
	cp $< $@

$(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.gds &: $(ENGINE_RESULTS)/5_route.odb $(ENGINE_STAMPS)/final.sum $(TILE_RESULTS)/6_final.gds
	$(ENGINE_FLOW) do-finish
	$(ENGINE_FLOW) do-gds

ENGINE_ABSTRACT := $(ENGINE_RESULTS)/sge_engine.lef $(ENGINE_RESULTS)/sge_engine_slow.lib $(ENGINE_RESULTS)/sge_engine_fast.lib

$(ENGINE_ABSTRACT) &: $(ENGINE_RESULTS)/6_final.gds
	$(ENGINE_FLOW) do-generate_abstract CORNERS=slow
	$(ENGINE_FLOW) do-generate_abstract CORNERS=fast

# Clock tree studies (runs/clock-tree-study.rst): clock arrivals of the final
# layout against placement estimates with three clock wire models, and a
# trial tree on the placed engine (CTSX_* settings in scripts/cts_trial.tcl)
.PHONY: clock-calibration cts-trial
clock-calibration:
	$(ENGINE_FLOW) run RUN_SCRIPT=scripts/clock_wire_calibration.tcl RUN_LOG_NAME_STEM=clock_wire_calibration
cts-trial:
	$(ENGINE_FLOW) run RUN_SCRIPT=scripts/cts_trial.tcl RUN_LOG_NAME_STEM=cts_trial_$(or $(CTSX_NAME),run)

# core_clk arrivals of a stage before routing, on estimates (CLOCK_STAGE=4_cts
# or 5_1_grt)
.PHONY: clock-estimate
CLOCK_STAGE ?= 4_cts
clock-estimate:
	$(ENGINE_FLOW) run RUN_SCRIPT=scripts/clock_estimate.tcl RUN_LOG_NAME_STEM=clock_estimate_$(CLOCK_STAGE) \
	  CORNERS=slow CLOCK_STAGE=$(CLOCK_STAGE)

# Picture of the final engine's clock distribution (runs/sge_engine_clock.png)
.PHONY: clock-picture
clock-picture: $(ENGINE_RESULTS)/6_final.odb
	@mkdir -p build/picture
	CLOCK_PICTURE_DB=$(ENGINE_RESULTS)/6_final.odb CLOCK_PICTURE_TXT=build/picture/clock.txt \
	  openroad -exit -no_init -no_splash scripts/clock_picture.tcl
	$(PYTHON_EXE) scripts/clock_picture.py build/picture/clock.txt runs/sge_engine_clock.png

# Picture of the routed engine (runs/sge_engine_routed.png), the tiles drawn
# from their LEF
.PHONY: layout-picture
layout-picture: $(ENGINE_RESULTS)/6_final.odb
	@mkdir -p build/picture
	PICTURE_ODB=$(ENGINE_RESULTS)/6_final.odb PICTURE_DEF=build/picture/sge_engine.def \
	  openroad -exit -no_init -no_splash scripts/write_def.tcl
	EXTRA_LEFS=$(TILE_RESULTS)/sge_tile.lef $(PYTHON_EXE) scripts/layout_picture.py build/picture/sge_engine.def \
	  runs/sge_engine_routed.png

# Trial clock trunks on the placed engine, one corner a session
# (runs/clock-trunk.rst)
.PHONY: trunk-trial
trunk-trial: $(ENGINE_RESULTS)/3_place.odb
	@mkdir -p build/trunk
	for corner in SS TT FF; do \
	  TRUNK_CORNER=$$corner TRUNK_DB=$(ENGINE_RESULTS)/3_place.odb \
	    openroad -exit -no_init -no_splash scripts/trunk_trial.tcl | tee build/trunk/trunk_trial_$$corner.log; \
	done

# Functional setup slack at placement, with the scan paths left out
.PHONY: slack-engine
slack-engine: $(ENGINE_RESULTS)/3_place.odb $(TILE_ABSTRACT)
	SLACK_ODB=$(ENGINE_RESULTS)/3_place.odb SLACK_TILE_LIB=$(TILE_RESULTS)/sge_tile_slow.lib \
	  openroad -exit -no_init -no_splash scripts/functional_slack.tcl

.PHONY: synth-engine floorplan-engine place-engine place-engine-detailed cts-engine route-engine engine abstract-engine
synth-engine:          $(ENGINE_RESULTS)/1_synth.odb
floorplan-engine:      $(ENGINE_RESULTS)/2_floorplan.odb
place-engine:          $(ENGINE_RESULTS)/3_3_place_gp.odb
place-engine-detailed: $(ENGINE_RESULTS)/3_place.odb
cts-engine:            $(ENGINE_RESULTS)/4_cts.odb
route-engine:          $(ENGINE_RESULTS)/5_route.odb
engine:                $(ENGINE_RESULTS)/6_final.gds
abstract-engine:       $(ENGINE_ABSTRACT)

# -----------------------------------------------------------------------------
# Housekeeping
# -----------------------------------------------------------------------------
.PHONY: all clean-flow
all: engine

clean-flow:
	rm -rf $(FLOW_STAMPS)
	rm -rf $(foreach dir,results logs reports objects,$(FLOW_WORK)/$(dir))
