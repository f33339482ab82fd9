# =============================================================================
# bench.mk
# Reference cases, testbench runs and model self-checks
# =============================================================================

BENCH_DIR      ?= build/bench
BENCH_PERIOD   ?= 1.111
BENCH_JOBS     ?= 2

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
BENCH_RTL      := rtl/sge_pkg.sv $(filter-out rtl/sge_pkg.sv,$(wildcard rtl/*.sv))
BENCH_MODELS   := $(wildcard tb/sram/*.sv) tb/sim/asap7_cells.sv
BENCH_TOP      := tb/sge_engine_tb.sv
BENCH_BINARY   := $(BENCH_DIR)/obj/Vsge_engine_tb

# -----------------------------------------------------------------------------
# Runs, one plusargs entry each
# -----------------------------------------------------------------------------
BIST_A_FAULTS  := +sram_fault0=u_tile2.u_accumulator.g_bank[5].u_bank.u_ram:77:40:1:0 \
                  +sram_fault1=u_tile2.u_accumulator.g_bank[5].u_bank.u_ram:100:3:1:0 \
                  +sram_fault2=u_output_buffer.u_ram:0:100:1:5100 \
                  +sram_fault3=u_tile2.u_walker.u_pointer_ram:200:5:0:0
BIST_B_FAULTS  := +sram_fault0=u_tile3.u_walker.u_nonzero_even:3:7:1:30000 \
                  +sram_fault1=u_tile1.u_walker.u_pointer_ram:200:31:0:30000 \
                  +sram_fault2=u_tile2.u_accumulator.g_bank[7].u_bank.u_ram:5:60:0:30000 \
                  +sram_fault3=u_tile0.u_accumulator.g_bank[7].u_bank.u_ram:20:33:0:40000
BIST_C_FAULTS  := +sram_fault0=u_tile3.u_walker.u_nonzero_odd:129:100:0:0 \
                  +sram_fault1=u_tile1.u_accumulator.g_bank[1].u_bank.u_ram:90:50:0:8000 \
                  +sram_fault2=u_tile1.u_accumulator.g_bank[2].u_bank.u_ram:20:9:1:8000 \
                  +sram_fault3=u_vector_buffer.u_half1:150:33:1:14000 \
                  +sram_fault4=u_vector_buffer.u_half0:200:5:1:20000

BENCH_RUNS     := workload transposed edges special traffic bist_a bist_b bist_c \
                  reset_core reset_cfg reset_both shift shift_state

bench_args_workload   := +test=workload
bench_args_transposed := +test=transposed
bench_args_edges      := +test=edges
bench_args_special    := +test=special
bench_args_traffic    := +test=traffic +seed=5
bench_args_bist_a     := +test=bist_a $(BIST_A_FAULTS)
bench_args_bist_b     := +test=bist_b $(BIST_B_FAULTS)
bench_args_bist_c     := +test=bist_c $(BIST_C_FAULTS)
bench_args_reset_core := +test=reset_core +seed=11
bench_args_reset_cfg  := +test=reset_cfg +seed=12
bench_args_reset_both := +test=reset_both +seed=13
bench_args_shift      := +test=shift +seed=3
bench_args_shift_state := +test=shift_state +seed=14

# Runs outside the design's list
bench_args_bist_cfg_reset := +test=bist_cfg_reset +seed=15
bench_args_conflict_free  := +test=conflict_free +seed=16

.PHONY: cases bench bench-build bench-shift-state bench-bist-cfg-reset bench-conflict-free \
        model-test

# -----------------------------------------------------------------------------
# Cases and model
# -----------------------------------------------------------------------------
cases:
	python3 model/make_cases.py

model-test:
	python3 model/check_model.py

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
# SGE_RTL_BENCH opens the runs that reach into the RTL hierarchy (shift_state).
$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TOP)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DSGE_RTL_BENCH \
	  --top-module sge_engine_tb -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TOP) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BINARY)

# -----------------------------------------------------------------------------
# Runs outside the design's list
# -----------------------------------------------------------------------------
# One run, judged as in bench. Arguments: binary, log, plusargs.
define bench_side_run
	@$(1) $(3) +period_ns=$(BENCH_PERIOD) > $(2) 2>&1; \
	 grep -v '^- ' $(2) | grep -v '^FIGURE' | tail -n 4; \
	 test "$$(grep -v '^- ' $(2) | tail -n 1)" = "BENCH PASS" \
	   && ! grep -q "BENCH FAIL" $(2)
endef

# shift_state reaches into the RTL hierarchy, which sign-off's bench runs may
# not, so it stays out of the design's run list and CI runs it here
bench-shift-state: $(BENCH_BINARY)
	$(call bench_side_run,$(BENCH_BINARY),$(BENCH_DIR)/shift_state.log,$(bench_args_shift_state))

# The design's run list is full, so these two run here as well
bench-bist-cfg-reset: $(BENCH_BINARY)
	$(call bench_side_run,$(BENCH_BINARY),$(BENCH_DIR)/bist_cfg_reset.log,$(bench_args_bist_cfg_reset))

bench-conflict-free: $(BENCH_BINARY)
	$(call bench_side_run,$(BENCH_BINARY),$(BENCH_DIR)/conflict_free.log,$(bench_args_conflict_free))

# -----------------------------------------------------------------------------
# Benches at other lane counts
# -----------------------------------------------------------------------------
# make bench-conflict-free-lanesN builds a bench at LANES = N in
# $(BENCH_DIR)_lanesN from a copy of the package, read in place of
# rtl/sge_pkg.sv. SGE_RTL_BENCH stays off there, since shift_state names the
# walker's registers as they are at four lanes.
LANES_RTL      := $(filter-out rtl/sge_pkg.sv,$(BENCH_RTL))

.PRECIOUS: $(BENCH_DIR)_lanes%/sge_pkg.sv $(BENCH_DIR)_lanes%/obj/Vsge_engine_tb \
           $(BENCH_DIR)_lanes%/tests/cases/meta.hex

$(BENCH_DIR)_lanes%/sge_pkg.sv: rtl/sge_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(localparam int LANES +=) *[0-9]+;/\1 $*;/' $< > $@
	grep -Eq 'localparam int LANES += $*;' $@

$(BENCH_DIR)_lanes%/obj/Vsge_engine_tb: $(BENCH_DIR)_lanes%/sge_pkg.sv $(LANES_RTL) $(BENCH_MODELS) $(BENCH_TOP)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module sge_engine_tb -Mdir $(BENCH_DIR)_lanes$*/obj \
	  $< $(LANES_RTL) $(BENCH_MODELS) $(BENCH_TOP) > $(BENCH_DIR)_lanes$*/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)_lanes$*/build.log; exit 1)

bench-lanes%-build: $(BENCH_DIR)_lanes%/obj/Vsge_engine_tb
	@:

bench-conflict-free-lanes%: $(BENCH_DIR)_lanes%/obj/Vsge_engine_tb
	$(call bench_side_run,$<,$(BENCH_DIR)_lanes$*/conflict_free.log,$(bench_args_conflict_free))

# make bench-lanesN runs the design's list, bist_cfg_reset and conflict_free
# on that bench, from cases that the model writes at LANES = N into its
# folder, where the bench reads tests/cases.
LANES_RUNS     := $(filter-out shift_state,$(BENCH_RUNS)) bist_cfg_reset conflict_free

$(BENCH_DIR)_lanes%/tests/cases/meta.hex: $(wildcard model/*.py)
	mkdir -p $(@D)
	python3 model/make_cases.py --lanes $* --out $(@D) > $(BENCH_DIR)_lanes$*/cases.log 2>&1 \
	  || (tail -20 $(BENCH_DIR)_lanes$*/cases.log; exit 1)

bench-lanes%: $(BENCH_DIR)_lanes%/obj/Vsge_engine_tb $(BENCH_DIR)_lanes%/tests/cases/meta.hex
	@status=0; \
	 $(foreach run,$(LANES_RUNS), \
	   (cd $(BENCH_DIR)_lanes$* && obj/Vsge_engine_tb $(bench_args_$(run)) +period_ns=$(BENCH_PERIOD) \
	     > $(run).log 2>&1); \
	   last=$$(grep -v '^- ' $(BENCH_DIR)_lanes$*/$(run).log | tail -n 1); \
	   if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)_lanes$*/$(run).log; then \
	     verdict=pass; else verdict=FAIL; status=1; fi; \
	   printf 'LANES $* %-14s %s\n' $(run) $$verdict;) \
	 exit $$status

# A run passes when its last line, after the simulator's own report lines
# (starting with "- "), is BENCH PASS.
bench: $(BENCH_BINARY)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  case $$run in \
	    workload)   args="$(bench_args_workload)" ;; \
	    transposed) args="$(bench_args_transposed)" ;; \
	    edges)      args="$(bench_args_edges)" ;; \
	    special)    args="$(bench_args_special)" ;; \
	    traffic)    args="$(bench_args_traffic)" ;; \
	    bist_a)     args="$(bench_args_bist_a)" ;; \
	    bist_b)     args="$(bench_args_bist_b)" ;; \
	    bist_c)     args="$(bench_args_bist_c)" ;; \
	    reset_core) args="$(bench_args_reset_core)" ;; \
	    reset_cfg)  args="$(bench_args_reset_cfg)" ;; \
	    reset_both) args="$(bench_args_reset_both)" ;; \
	    shift)      args="$(bench_args_shift)" ;; \
	    shift_state) args="$(bench_args_shift_state)" ;; \
	  esac; \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then \
	    verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-11s %-4s %6.1f s\n' $$run $$verdict $$(echo "$$end - $$start" | bc); \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/*.log || true; \
	exit $$status
