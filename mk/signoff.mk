# =============================================================================
# signoff.mk
# Sign-off runs, placed-design checks and the CI sequence
# =============================================================================

SIGNOFF        ?= signoff
SIGNOFF_CORES  ?= 8
SIGNOFF_OUT    := build/signoff
# Extra flags of the whole runs, such as --record or --release
SIGNOFF_FLAGS  ?=

TILE_PLACED    ?= build/flow/results/asap7/sge_tile/base/3_3_place_gp.odb
ENGINE_NETLIST ?= build/flow/results/asap7/sge_engine/base/1_2_yosys.v

.PHONY: lock signoff-bench bench-tile bench-engine early-tile early-engine \
        signoff-tile signoff-engine signoff-tile-shift signoff-engine-shift check-placed check-floorplan ci

# -----------------------------------------------------------------------------
# Lock
# -----------------------------------------------------------------------------
lock:
	$(SIGNOFF) lock

# -----------------------------------------------------------------------------
# Design and bench
# -----------------------------------------------------------------------------
bench-tile:
	$(SIGNOFF) run signoff/sge_tile.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/sge_tile.bench

bench-engine:
	$(SIGNOFF) run signoff/sge_engine.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/sge_engine.bench

signoff-bench: bench-tile bench-engine

# -----------------------------------------------------------------------------
# Constraints before routing
# -----------------------------------------------------------------------------
# The tile is judged on its placed database, with its taps and chains. The
# engine is judged on its synthesized netlist, since CI does not place it.
early-tile: $(TILE_PLACED)
	$(SIGNOFF) run signoff/sge_tile.toml --early $(TILE_PLACED) -j $(SIGNOFF_CORES)

early-engine: $(ENGINE_NETLIST)
	$(SIGNOFF) run signoff/sge_engine.toml --early $(ENGINE_NETLIST) -j $(SIGNOFF_CORES)

$(ENGINE_NETLIST): synth-engine

# -----------------------------------------------------------------------------
# Whole runs
# -----------------------------------------------------------------------------
signoff-tile:
	$(SIGNOFF) run signoff/sge_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-engine:
	$(SIGNOFF) run signoff/sge_engine.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Power and IR drop under the shift workload, each in a folder of its own
signoff-tile-shift:
	$(SIGNOFF) run signoff/sge_tile.shift.toml --only power,ir -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/sge_tile-shift

signoff-engine-shift:
	$(SIGNOFF) run signoff/sge_engine.shift.toml --only power,ir -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/sge_engine-shift

# -----------------------------------------------------------------------------
# Placed tile
# -----------------------------------------------------------------------------
check-placed: $(TILE_PLACED)
	mkdir -p $(SIGNOFF_OUT)/check_placed
	PLACED_DB=$(TILE_PLACED) PLACED_SDC=constraints/sge_tile.flow.sdc \
	PLACED_MACROS="fakeram7_256x32 fakeram_256x128 fakeregfile_128x64" \
	  openroad -no_init -no_splash -threads $(SIGNOFF_CORES) -exit scripts/check_placed.tcl \
	  2>&1 | tee $(SIGNOFF_OUT)/check_placed/check_placed.log

check-floorplan: $(TILE_PLACED)
	TILE_DB=$(TILE_PLACED) TILE_CONFIG=flow/sge_tile/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------
# Every step runs even when an earlier one fails, so one landing shows all
# its faults. The benches, mutants and coverage run beside the flow steps,
# whose engine synthesis reads the placed tile; their output follows. At
# a9f5453, one after the other but for bench-engine, the flow steps took
# 1,330 s and the others 891 s. bench-lanes6 adds one verilator build and
# its runs, 142 s at BENCH_JOBS = 4 beside a layout run; the two runs after
# bench-shift-state take a few seconds each.
CI_STEPS_SIDE := bench-engine bench-tile bench-shift-state bench-bist-cfg-reset bench-conflict-free \
                 bench-lanes6 coverage-tile coverage-engine
CI_STEPS_MAIN := place-tile check-placed early-tile early-engine check-floorplan
CI_STEPS      := $(CI_STEPS_MAIN) $(CI_STEPS_SIDE)
CI_WORK       := $(SIGNOFF_OUT)/ci

ci: export TILE_ABSTRACT_SOURCE := 3_place
ci:
	@rm -rf $(CI_WORK); mkdir -p $(CI_WORK); \
	run_step() { \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$1; then result=pass; else result=FAIL; fi; \
	  printf 'ci: %-16s %-4s %5d s\n' $$1 $$result $$(( $$(date +%s) - start )) > $(CI_WORK)/$$1.result; \
	}; \
	for step in $(CI_STEPS_SIDE); do run_step $$step; done > $(CI_WORK)/side.log 2>&1 & \
	side=$$!; \
	for step in $(CI_STEPS_MAIN); do run_step $$step; cat $(CI_WORK)/$$step.result; done; \
	wait $$side; \
	cat $(CI_WORK)/side.log; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_WORK)/$$step.result ]; then cat $(CI_WORK)/$$step.result; else echo "ci: $$step FAIL, no result"; fi; \
	  if grep -q ' pass ' $(CI_WORK)/$$step.result 2>/dev/null; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
