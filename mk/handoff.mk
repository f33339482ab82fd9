# =============================================================================
# handoff.mk
# Engine views for chip integration, and their checks
# =============================================================================

HANDOFF_DIR            ?= build/handoff
HANDOFF_WORK           := $(HANDOFF_DIR)/work
HANDOFF_CHECK          := $(HANDOFF_DIR)/check
HANDOFF_PYTHON         ?= $(PYTHON_EXE)
HANDOFF_SIGNOFF        ?= build/signoff

# The layouts' names, as runs/runs.csv records them. A new layout is
# named on the command line, e.g. HANDOFF_ENGINE_LAYOUT=engine-26.
HANDOFF_ENGINE_LAYOUT  ?= engine-25
HANDOFF_TILE_LAYOUT    ?= tile-13

HANDOFF_ENGINE_RESULTS ?= build/flow/results/asap7/sge_engine/base
HANDOFF_TILE_RESULTS   ?= build/flow/results/asap7/sge_tile/base

# The flow's results are named by absolute path where they are
# prerequisites. Make then takes them as plain files and never runs the
# Makefile's flow or digest rules for them, which would rebuild stages.
HANDOFF_ENGINE_FILES   := $(abspath $(HANDOFF_ENGINE_RESULTS))
HANDOFF_TILE_FILES     := $(abspath $(HANDOFF_TILE_RESULTS))

# Mode of the Liberty views and of their comparison with flat timing
HANDOFF_MODE           ?= func
HANDOFF_TOLERANCE_PS   ?= 10

# -----------------------------------------------------------------------------
# Libraries by corner
# -----------------------------------------------------------------------------
# The flow's own lists: the engine's cell flavours, the top's SRAM views and
# the tile's view of the same corner. The engine's config has no typical
# list, so TT takes the platform's one as the tile's config does.
handoff_flow_list = $(shell $(ENGINE_FLOW) print-$(1) | sed -n 's/^$(1): //p')

HANDOFF_LIBS_SS         = $(call handoff_flow_list,SLOW_LIB_FILES)
HANDOFF_LIBS_FF         = $(call handoff_flow_list,FAST_LIB_FILES)
HANDOFF_LIBS_TT         = $(call handoff_flow_list,TC_NLDM_LIB_FILES) $(call handoff_flow_list,TOP_MACRO_LIBS) \
                          $(HANDOFF_TILE_RESULTS)/sge_tile_typ.lib

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------
HANDOFF_CORNERS        := SS TT FF
HANDOFF_SDC_NAMES      := $(foreach level,sge_engine sge_tile, \
                            $(foreach mode,func mbist shift capture ports,$(level).$(mode).sdc))

HANDOFF_GDS            := $(HANDOFF_DIR)/gds/sge_engine.gds
HANDOFF_LEF            := $(HANDOFF_DIR)/lef/sge_engine.lef
HANDOFF_LIBERTY        := $(HANDOFF_DIR)/lib/sge_engine_slow.lib $(HANDOFF_DIR)/lib/sge_engine_typ.lib \
                          $(HANDOFF_DIR)/lib/sge_engine_fast.lib
HANDOFF_EARLY_LIBERTY  := $(HANDOFF_LIBERTY:.lib=_early.lib)
HANDOFF_NETLISTS       := $(HANDOFF_DIR)/netlist/sge_engine.v $(HANDOFF_DIR)/netlist/sge_tile.v
HANDOFF_SPEF           := $(foreach level,sge_engine sge_tile, \
                            $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef))
HANDOFF_SDC            := $(addprefix $(HANDOFF_DIR)/sdc/,$(HANDOFF_SDC_NAMES))
HANDOFF_REPORTS        := $(HANDOFF_DIR)/reports/gds_check.txt $(HANDOFF_DIR)/reports/lef_check.txt
HANDOFF_FILES          := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_EARLY_LIBERTY) \
                          $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_REPORTS)

HANDOFF_VIEWS_SDC      := $(HANDOFF_WORK)/sdc/sge_engine.$(HANDOFF_MODE).sdc
HANDOFF_PINS           := $(HANDOFF_WORK)/engine_pins.tsv
HANDOFF_RECORD          = python3 scripts/handoff.py --records $(HANDOFF_WORK)/sources

# -----------------------------------------------------------------------------
# Netlists, parasitics and constraints
# -----------------------------------------------------------------------------
$(HANDOFF_DIR)/netlist/sge_engine.v: $(HANDOFF_ENGINE_FILES)/6_final.v
	@mkdir -p $(@D)
	$(HANDOFF_RECORD) copy --level engine --text "flow netlist $(HANDOFF_ENGINE_RESULTS)/6_final.v" $< $@

$(HANDOFF_DIR)/netlist/sge_tile.v: $(HANDOFF_TILE_FILES)/6_final.v
	@mkdir -p $(@D)
	$(HANDOFF_RECORD) copy --level tile --text "flow netlist $(HANDOFF_TILE_RESULTS)/6_final.v" $< $@

# Sign-off's own extraction where its run read this layout, else the flow's
$(HANDOFF_DIR)/spef/sge_engine_%.spef: $(HANDOFF_ENGINE_FILES)/6_final.odb $(HANDOFF_ENGINE_FILES)/6_final.spef \
                                      $(abspath $(wildcard $(HANDOFF_SIGNOFF)/sge_engine/parasitics/*.spef))
	@mkdir -p $(@D)
	$(HANDOFF_RECORD) spef --design sge_engine --level engine --corner $* --results $(HANDOFF_ENGINE_RESULTS) \
	  --signoff $(HANDOFF_SIGNOFF) --output $@

$(HANDOFF_DIR)/spef/sge_tile_%.spef: $(HANDOFF_TILE_FILES)/6_final.odb $(HANDOFF_TILE_FILES)/6_final.spef \
                                    $(abspath $(wildcard $(HANDOFF_SIGNOFF)/sge_tile/parasitics/*.spef))
	@mkdir -p $(@D)
	$(HANDOFF_RECORD) spef --design sge_tile --level tile --corner $* --results $(HANDOFF_TILE_RESULTS) \
	  --signoff $(HANDOFF_SIGNOFF) --output $@

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	$(HANDOFF_RECORD) copy --level constraints --text "$<" $< $@

# The views are written from the mode's constraints without their driving
# cell and output load. write_timing_model keeps both in the arcs: the
# driver's delay in every input's, and the 5 fF load in each clock-to-output
# table's base, to which a chip's run adds its own load (12 to 15 ps too
# late at SS on engine-25). The mode file sources the ports file from its
# own folder, so both are copied.
HANDOFF_PORT_SETTINGS  := set_driving_cell set_load
HANDOFF_PORT_PATTERN   := set_driving_cell|set_load

$(HANDOFF_VIEWS_SDC): constraints/sge_engine.$(HANDOFF_MODE).sdc constraints/sge_engine.ports.sdc
	@mkdir -p $(@D)
	@for command in $(HANDOFF_PORT_SETTINGS); do \
	  removed=0; \
	  for file in $^; do \
	    if grep -B1 "^[[:space:]]*$$command" $$file | grep -q '\\$$'; then \
	      echo "handoff: FAIL, a $$command command in $$file continues a line"; exit 1; \
	    fi; \
	    removed=$$((removed + $$(grep -c "^[[:space:]]*$$command" $$file))); \
	  done; \
	  if [ $$removed -eq 0 ]; then echo "handoff: FAIL, no $$command in $^"; exit 1; fi; \
	  echo "handoff: $$removed $$command commands left out of $@"; \
	done
	@for file in $^; do \
	  grep -v -E "^[[:space:]]*($(HANDOFF_PORT_PATTERN))" $$file > $(@D)/$$(basename $$file); \
	done
	@if grep -n -E '$(HANDOFF_PORT_PATTERN)' $(@D)/*.sdc; then \
	  echo "handoff: FAIL, port settings left in $(@D)"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Liberty views and LEF abstract
# -----------------------------------------------------------------------------
# One session a corner, so that no other corner's libraries are loaded.
# The session also measures the early and late arrival at every output,
# from which scripts/early_view.py makes the early view out of the late one.
# Arguments: corner, view name, libraries, LEF, pin rows.
define handoff_views
	@mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/lef $(HANDOFF_WORK)/logs
	VIEWS_DB=$(HANDOFF_ENGINE_RESULTS)/6_final.odb VIEWS_SPEF=$(HANDOFF_DIR)/spef/sge_engine_$(1).spef \
	  VIEWS_SDC=$(HANDOFF_VIEWS_SDC) VIEWS_LIBS='$(3)' VIEWS_CORNER=$(1) \
	  VIEWS_LIBERTY=$(HANDOFF_DIR)/lib/sge_engine_$(2).lib VIEWS_ARRIVALS=$(HANDOFF_WORK)/arrivals_$(1).tsv \
	  VIEWS_LEF=$(4) VIEWS_PINS=$(5) VIEWS_THREADS=2 \
	  openroad -no_init -no_splash -exit scripts/write_engine_views.tcl > $(HANDOFF_WORK)/logs/views_$(1).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/logs/views_$(1).log; exit 1; }
	@grep -E '^(INPUT|OUTPUT|write_engine_views)' $(HANDOFF_WORK)/logs/views_$(1).log
	$(HANDOFF_RECORD) source --level engine --text "write_timing_model at $(1), $(HANDOFF_MODE) mode \
	  ($(HANDOFF_VIEWS_SDC)), parasitics $(HANDOFF_DIR)/spef/sge_engine_$(1).spef, tile view sge_tile_$(2).lib \
	  (scripts/write_engine_views.tcl)" $(HANDOFF_DIR)/lib/sge_engine_$(2).lib
	python3 scripts/early_view.py $(HANDOFF_DIR)/lib/sge_engine_$(2).lib $(HANDOFF_WORK)/arrivals_$(1).tsv \
	  $(HANDOFF_DIR)/lib/sge_engine_$(2)_early.lib
	$(HANDOFF_RECORD) source --level engine --text "sge_engine_$(2).lib with each clock-to-output and \
	  input-to-output delay moved to the earliest arrival at $(1), measured in the view's own session \
	  (scripts/write_engine_views.tcl and scripts/early_view.py)" $(HANDOFF_DIR)/lib/sge_engine_$(2)_early.lib
endef

$(HANDOFF_LIBERTY) $(HANDOFF_EARLY_LIBERTY) $(HANDOFF_LEF) $(HANDOFF_PINS) &: $(HANDOFF_ENGINE_FILES)/6_final.odb \
    $(HANDOFF_VIEWS_SDC) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/sge_engine_$(corner).spef) \
    $(foreach view,slow typ fast,$(HANDOFF_TILE_FILES)/sge_tile_$(view).lib) scripts/write_engine_views.tcl \
    scripts/early_view.py scripts/liberty_view.py
	$(call handoff_views,SS,slow,$(HANDOFF_LIBS_SS),$(HANDOFF_LEF),$(HANDOFF_PINS))
	$(call handoff_views,TT,typ,$(HANDOFF_LIBS_TT),,)
	$(call handoff_views,FF,fast,$(HANDOFF_LIBS_FF),,)
	$(HANDOFF_RECORD) source --level engine --text "write_abstract_lef -bloat_occupied_layers from \
	  $(HANDOFF_ENGINE_RESULTS)/6_final.odb (scripts/write_engine_views.tcl)" $(HANDOFF_LEF)

# The abstract is checked against the layout's own pins and straps. A
# failure is recorded and fails make handoff once every file is written.
$(HANDOFF_DIR)/reports/lef_check.txt: $(HANDOFF_LEF) $(HANDOFF_PINS) scripts/check_engine_lef.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@python3 scripts/check_engine_lef.py $(HANDOFF_LEF) $(HANDOFF_PINS) > $@; \
	  echo $$? > $(HANDOFF_WORK)/lef_check.status; cat $@
	@$(HANDOFF_RECORD) source --level engine --text "scripts/check_engine_lef.py on $(HANDOFF_LEF)" $@

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
$(HANDOFF_GDS) $(HANDOFF_DIR)/reports/gds_check.txt &: $(HANDOFF_ENGINE_FILES)/6_final.gds \
    $(HANDOFF_TILE_FILES)/6_final.gds $(HANDOFF_ENGINE_FILES)/6_final.v scripts/check_engine_gds.py
	@mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/reports
	@if [ -z "$(HANDOFF_PYTHON)" ]; then echo "handoff: FAIL, PYTHON_EXE (with KLayout's module) is not set"; exit 1; fi
	$(HANDOFF_PYTHON) scripts/check_engine_gds.py $(HANDOFF_ENGINE_RESULTS)/6_final.gds \
	  $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_ENGINE_RESULTS)/6_final.v $(HANDOFF_GDS) \
	  | tee $(HANDOFF_DIR)/reports/gds_check.txt
	$(HANDOFF_RECORD) source --level both --text "$(HANDOFF_ENGINE_RESULTS)/6_final.gds with \
	  $(HANDOFF_TILE_RESULTS)/6_final.gds merged and checked (scripts/check_engine_gds.py)" $(HANDOFF_GDS)
	$(HANDOFF_RECORD) source --level both --text "scripts/check_engine_gds.py" $(HANDOFF_DIR)/reports/gds_check.txt

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) scripts/handoff.py
	$(HANDOFF_RECORD) manifest --root $(HANDOFF_DIR) --output $@ \
	  --layout engine=$(HANDOFF_ENGINE_LAYOUT) --layout tile=$(HANDOFF_TILE_LAYOUT) \
	  --engine-results $(HANDOFF_ENGINE_RESULTS) --tile-results $(HANDOFF_TILE_RESULTS) \
	  --signoff $(HANDOFF_SIGNOFF) $(HANDOFF_FILES)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST
	@status=$$(cat $(HANDOFF_WORK)/lef_check.status 2>/dev/null || echo missing); \
	  if [ "$$status" != 0 ]; then \
	    grep '^FAIL' $(HANDOFF_DIR)/reports/lef_check.txt; \
	    echo "handoff: FAIL, every view is written ($(HANDOFF_DIR)/MANIFEST) but the LEF abstract lacks the above"; \
	    exit 1; \
	  fi; \
	  echo "handoff: PASS, $(HANDOFF_DIR)/MANIFEST"

# -----------------------------------------------------------------------------
# Liberty against flat timing
# -----------------------------------------------------------------------------
# Flat port timing reads the hand-off's own netlists and parasitics, and its
# rows serve the comparison and its self-test alike.
HANDOFF_CHECK_CORNERS  := SS FF
# One thread a session, so both corners run side by side within two
HANDOFF_CHECK_JOBS     ?= 2
HANDOFF_FLAT_ENV        = TIMING_TOP=sge_engine TIMING_MODE=$(HANDOFF_MODE) \
                          TIMING_TILE_NETLIST=$(HANDOFF_DIR)/netlist/sge_tile.v \
                          TIMING_TILE_SPEF=$(HANDOFF_DIR)/spef/sge_tile_%CORNER%.spef \
                          TIMING_ENGINE_NETLIST=$(HANDOFF_DIR)/netlist/sge_engine.v \
                          TIMING_ENGINE_SPEF=$(HANDOFF_DIR)/spef/sge_engine_%CORNER%.spef \
                          TIMING_WORK=$(HANDOFF_CHECK)/timing
handoff_view_name       = $(if $(filter SS,$(1)),slow,fast)

$(HANDOFF_CHECK)/flat_$(HANDOFF_MODE)_%.tsv: $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/spef/sge_engine_%.spef \
    $(HANDOFF_DIR)/spef/sge_tile_%.spef constraints/sge_engine.$(HANDOFF_MODE).sdc constraints/sge_engine.ports.sdc \
    scripts/port_timing.tcl scripts/flat_timing.tcl
	@mkdir -p $(@D)/logs
	$(HANDOFF_FLAT_ENV) TIMING_CORNER=$* PORT_TIMING_OUT=$@.new \
	  sta -no_splash -exit scripts/port_timing.tcl > $(@D)/logs/flat_$(HANDOFF_MODE)_$*.log 2>&1 \
	  || { grep -v '^Warning' $(@D)/logs/flat_$(HANDOFF_MODE)_$*.log | tail -5; exit 1; }
	@grep -E '^(INPUT|NOTE|port_timing)' $(@D)/logs/flat_$(HANDOFF_MODE)_$*.log
	mv $@.new $@

.PHONY: $(addprefix handoff-check-,$(HANDOFF_CHECK_CORNERS))
$(addprefix handoff-check-,$(HANDOFF_CHECK_CORNERS)): handoff-check-%: $(HANDOFF_CHECK)/flat_$(HANDOFF_MODE)_%.tsv \
    $(HANDOFF_LIBERTY) $(HANDOFF_EARLY_LIBERTY) scripts/compare_port_timing.py scripts/liberty_view.py
	@rm -f $(HANDOFF_CHECK)/compare_$*.status
	@python3 scripts/compare_port_timing.py $(HANDOFF_DIR)/lib/sge_engine_$(call handoff_view_name,$*).lib $< \
	  --early-view $(HANDOFF_DIR)/lib/sge_engine_$(call handoff_view_name,$*)_early.lib \
	  --tolerance $(HANDOFF_TOLERANCE_PS) --label "$(HANDOFF_MODE) $*" \
	  --report $(HANDOFF_CHECK)/compare_$(HANDOFF_MODE)_$*.tsv | tee $(HANDOFF_CHECK)/compare_$(HANDOFF_MODE)_$*.txt; \
	  status=$${PIPESTATUS[0]}; echo $$status > $(HANDOFF_CHECK)/compare_$*.status; exit $$status

# Both corners run, and the check fails if either does
.PHONY: handoff-check
handoff-check:
	-@$(MAKE) --no-print-directory -k -j$(HANDOFF_CHECK_JOBS) $(addprefix handoff-check-,$(HANDOFF_CHECK_CORNERS))
	@failed=0; \
	  for corner in $(HANDOFF_CHECK_CORNERS); do \
	    status=$$(cat $(HANDOFF_CHECK)/compare_$$corner.status 2>/dev/null || echo missing); \
	    printf '%-4s  %s %s (exit %s)\n' $$([ "$$status" = 0 ] && echo PASS || echo FAIL) $(HANDOFF_MODE) $$corner "$$status"; \
	    [ "$$status" = 0 ] || failed=$$((failed + 1)); \
	  done; \
	  [ $$failed -eq 0 ] && echo "handoff-check: PASS" || { echo "handoff-check: FAIL, $$failed corners"; exit 1; }

# Planted faults in copies of the slow views: in the late view one arc
# scaled, one removed and one the reader cannot take, and in the early view
# one clock-to-output arc made 40 ps later. Each must fail the comparison
# by name.
.PHONY: handoff-check-selftest
handoff-check-selftest: $(HANDOFF_CHECK)/flat_$(HANDOFF_MODE)_SS.tsv $(HANDOFF_DIR)/lib/sge_engine_slow.lib \
    $(HANDOFF_DIR)/lib/sge_engine_slow_early.lib
	python3 tests/checks/handoff_selftest.py --view $(HANDOFF_DIR)/lib/sge_engine_slow.lib \
	  --early-view $(HANDOFF_DIR)/lib/sge_engine_slow_early.lib \
	  --flat $(HANDOFF_CHECK)/flat_$(HANDOFF_MODE)_SS.tsv --tolerance $(HANDOFF_TOLERANCE_PS) \
	  --work $(HANDOFF_CHECK)/selftest

# The layout checks on planted faults: the tile's cell emptied in the
# engine's GDS (merged back, so the check passes), the engine's top cell
# renamed, and one signal pin taken out of the abstract
.PHONY: handoff-layout-selftest
handoff-layout-selftest: $(HANDOFF_LEF) $(HANDOFF_PINS)
	@if [ -z "$(HANDOFF_PYTHON)" ]; then echo "handoff: FAIL, PYTHON_EXE (with KLayout's module) is not set"; exit 1; fi
	$(HANDOFF_PYTHON) tests/checks/handoff_layout_selftest.py --engine-gds $(HANDOFF_ENGINE_RESULTS)/6_final.gds \
	  --tile-gds $(HANDOFF_TILE_RESULTS)/6_final.gds --netlist $(HANDOFF_ENGINE_RESULTS)/6_final.v \
	  --lef $(HANDOFF_LEF) --pins $(HANDOFF_PINS) --work $(HANDOFF_CHECK)/layout_selftest
