# =============================================================================
# config.mk
# Flow settings for the sge_engine top level
# =============================================================================

export PLATFORM               = asap7
export DESIGN_NAME            = sge_engine
export DESIGN_NICKNAME        = sge_engine

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES         ?= $(filter-out rtl/sge_tile.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE              ?= constraints/sge_engine.flow.sdc
export FLOW_SDC_FILE          = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
export ASAP7_USE_VT           = LVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast

export TOP_MACROS             = fakeram_256x64 fakeram7_256x256
export TOP_MACRO_LEFS         = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export TOP_MACRO_LIBS         = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY        = fake.*

# The tile's SRAM wrappers are in the RTL file list, and the SystemVerilog
# front end rejects their macros unless synthesis has the macros' Liberty.
export TILE_MACROS            = fakeram7_256x32 fakeram_256x128 fakeregfile_128x64
export TILE_MACRO_LIBS        = $(foreach m,$(TILE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# -----------------------------------------------------------------------------
# Tile abstract
# -----------------------------------------------------------------------------
# The tile is a hardened macro. Its views come from the tile's own run, one
# Liberty file per corner. Synthesis reads the slow view, which also keeps
# sge_tile a black box.
export TILE_RESULTS           = build/flow/results/asap7/sge_tile/base
export ADDITIONAL_LEFS        = $(TOP_MACRO_LEFS) $(TILE_RESULTS)/sge_tile.lef
export ADDITIONAL_LIBS        = $(TOP_MACRO_LIBS) $(TILE_MACRO_LIBS) $(TILE_RESULTS)/sge_tile_slow.lib
export ADDITIONAL_GDS         = $(TILE_RESULTS)/6_final.gds
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(TILE_RESULTS)/sge_tile_slow.lib
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(TILE_RESULTS)/sge_tile_fast.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Same mapping as the tile: adders left to ABC's default script
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export SYNTH_HIERARCHICAL     = 0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export ENGINE_ASPECT_RATIO    = 1.5
export ENGINE_WEST_STRIP      = 40
export ENGINE_EAST_STRIP      = 55
export ENGINE_CHANNEL         = 12
export PRE_FLOORPLAN_TCL      = flow/scripts/engine_outline.tcl
export POST_FLOORPLAN_TCL     = flow/scripts/engine_floorplan.tcl
export SCAN_SWAP_TCL         ?= flow/scripts/scan_swap.tcl
# The macro hold flop must keep its state through a shift, so it stays a plain
# flop outside the chains
export SCAN_EXCLUDE           = *macro_hold*
export POST_TAPCELL_TCL       = flow/scripts/engine_clock_cells.tcl
# Clock trunks (engine_clock_cells.tcl): at SS with the calibrated clock wire
# model, BUFx12f SLVT every 60 um gave 0.54 ps/um and 40 ps of slew at TT on
# the placed engine; every 80 um, 0.52 ps/um but 59 ps of slew, against
# sign-off's 60 ps (runs/clock-trunk.rst).
export ENGINE_TRUNK_CELL      = BUFx12f_ASAP7_75t_SL
export ENGINE_TRUNK_PITCH     = 60
export PDN_TCL                = flow/scripts/engine_pdn.tcl
export MACRO_PLACE_HALO       = 2 2
# A row halo of 6 um in x removes the rows of the 12 um channel between the
# tile columns, where rows would be under 14 um and get no tap.
export MACRO_ROWS_HALO_X      = 6.0
export MACRO_ROWS_HALO_Y      = 1.08
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY_LB_ADDON = 0.20
# The stream output's counters that read m_axis_tready, which has half a
# period, are held during global placement on the row at the height of its
# pin on the east edge (engine_pre_global_place.tcl). On engine-29 the
# placer had drawn them to the west strip, about 415 um from the pin, and
# sign-off read setup -30.0 ps at SS at 8 of them (eight repeaters, 290 ps,
# on the way). The hook orders the rows by their height alone, and the
# first row at the pin's height is the west strip's: on engine-30 the
# counters stood at x = 18 to 34 um on it, still in the west strip, and
# setup missed by 5.6 ps at 3 of them. Beside the pin needs the rows
# ordered by their distance from the pin in x as well.
export PRE_GLOBAL_PLACE_TCL   = flow/scripts/engine_pre_global_place.tcl
export ENGINE_PIN_REGISTERS   = m_axis_tready:u_stream_out.remaining* m_axis_tready:u_stream_out.slots*
export POST_GLOBAL_PLACE_TCL  = flow/scripts/engine_post_global_place.tcl
export SCAN_STITCH_TCL       ?= flow/scripts/scan_stitch.tcl

# Repair buffers long nets along straight lines, some of them over the tiles,
# where no row lies within the legalizer's default reach (DPL-0036). They may
# move as far as the spine or a strip.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {200 160}

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
export PRE_CTS_TCL            = flow/scripts/engine_pre_cts.tcl
# Clock wires as the first pass's extraction read them (runs/clock-tree-study.rst)
export ENGINE_CLOCK_WIRE_RES  = 0.035
export ENGINE_CLOCK_WIRE_CAP  = 0.16
export ENGINE_REGION_ROOT_CELL = BUFx12f_ASAP7_75t_SL
# SLVT clock buffers: the top's tree runs from the southwest corner over the
# whole die, and with LVT buffers its registers came out at up to 809.5 ps
# against the 595 ps insertion limit (engine-09). They are about 0.1% of the
# cells, so the SLVT share hardly moves.
export CTS_BUF_LIST           = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# Buffers every 60 um along the tree's long branches. Without them one
# branch from the spine's centre to the east strip carried 119 ps of wire
# between two buffers (engine-10). With them the top's mean early arrival at
# the fast corner fell from 390 to 359 ps and the worst setup slack before
# repair from -291 to -213 ps, and hold repair took 6,177 buffers (engine-11).
export CTS_BUF_DISTANCE       = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/scripts/engine_post_cts.tcl

# Mean early arrival at the tile's registers from its clock pin, at SS with
# extracted parasitics, which the top cannot see in the tile's views
# (make tile-latency: 168.7 ps on tile-13, from 150.1 to 187.5 ps; tile-08's
# tree gave 123 ps). Groups are balanced with one delay cell at a time.
export ENGINE_TILE_LATENCY_PS = 169
# Late arrivals at SS from the tile's clock pin to its registers, lowest and
# highest, read flat on the first engine routed on the clock distribution
# (t1: tile 1's pin at 342.3 ps and its earliest register at 529.7 ps, tile
# 0's pin at 363.1 ps and its latest at 595.9 ps); read by
# scripts/clock_estimate.tcl and flow/scripts/engine_clock_trim.tcl
export ENGINE_TILE_LATE_PS    = 187 233
export ENGINE_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
# Leaf nets ahead of the balancing (engine_post_cts.tcl, Long leaf nets): a
# leaf buffer farther than this from its sinks' centre, in um, moves there;
# a leaf net with a register or gate clock pin then still over this slew at
# SS, in ps, on the calibrated estimate is split, with this buffer on each
# half
export ENGINE_CLOCK_LEAF_MOVE = 15
export ENGINE_CLOCK_LEAF_SLEW = 65
export ENGINE_CLOCK_SPLIT_CELL = BUFx16f_ASAP7_75t_SL
# Repeaters on signal nets longer than this, in um, after the tree
export ENGINE_MAX_WIRE_LENGTH = 80
# engine-25 kept +0.85 ps of setup and +5.8 ps of hold at sign-off after six
# ECO passes; the repair aims past the 5 ps that sign-off should keep.
export HOLD_SLACK_MARGIN      = 12
export SETUP_SLACK_MARGIN     = 10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = flow/scripts/engine_pre_grt.tcl
# Tracks kept back on M2 to M7, and the signal and clock nets' layers
# (engine_pre_grt.tcl). The specification allows no signal above M7, so the
# spine is the top's only east-west path. In engine-12, with the tree's
# buffers every 60 um, clock nets on M4 to M7 routed without overflow at 5%
# and 7%, and detailed routing at 5% ended clean in about 15 minutes. With
# clock nets on M2 and M3 as well (12% and 8%), hold repair after global
# routing met 1,875 misses to -122 ps, as the clock wires there are slower
# than the tree was built for.
export ENGINE_GRT_ADJUSTMENT ?= 0.05
export ENGINE_SIGNAL_LAYERS  ?= M2-M7
export ENGINE_CLOCK_LAYERS   ?= M4-M7

export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion

# Slew margin of the repair after global routing, in percent
# (engine_pre_grt.tcl)
export ENGINE_GRT_SLEW_MARGIN = 20

# The flow's incremental routes cannot accept overflow (GRT-0116), so the
# first route must end without any. The incremental route after the flow's
# repair had not ended after seven minutes in engine-09 and engine-10, and
# the repair was skipped, which left slews up to 1.06 ns behind long wires.
# With M8 open it took about two minutes (engine-11: 13 slew misses
# repaired, no setup miss, 579 hold buffers).
export SKIP_INCREMENTAL_REPAIR = 0

# The flow's metrics report after global routing ran for over a quarter of an
# hour without end (engine-09), as reports from inputs that select a clock
# ahead of its reference can. The stage reports are left out.
export SKIP_REPORT_METRICS    = 1

# -----------------------------------------------------------------------------
# Post-route ECO
# -----------------------------------------------------------------------------
# Read by flow/scripts/engine_eco.tcl where make runs with ENGINE_ECO=1.
# Nets rerouted beside the ECO's own. On the tree builder's single tree
# (engine-17 to engine-21) the first pass's detailed route stopped with
# DRT-1231 at a scan enable pin, and rerouting every scan enable net avoided
# it (runs/engine-19.rst). On the designed distribution the ECO reroutes its
# own nets alone.
export ECO_SCAN_ENABLE_WIRES  = 0
export ECO_NEIGHBOUR_WIRES    = 0
# Rounds of clock net splits (engine_eco.tcl, Clock wires). The tree builder
# gave the gates whose registers stand along the spine leaf nets up to 100 um
# wide (t1: 158 register clock pins over sign-off's 60 ps at TT, the worst
# 163.5 ps at u_reduce.g_tile[2].g_entry[6].stored[2]). engine-27's two
# rounds after the route put the registers behind them 40 to 50 ps late;
# those nets are now split after the tree, ahead of the balancing
# (ENGINE_CLOCK_LEAF_SLEW), and the ECO splits none.
export ECO_CLOCK_SPLIT_ROUNDS = 0

# Clock branches trimmed on the routed extraction (engine_clock_trim.tcl):
# the spread and the latest register are held this far inside the 100 ps
# and 595 ps limits
export ENGINE_CLOCK_TRIM_MARGIN = 10

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = flow/scripts/engine_final.tcl
