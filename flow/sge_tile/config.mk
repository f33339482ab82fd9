# =============================================================================
# config.mk
# Flow settings for the sge_tile partition
# =============================================================================

export PLATFORM               = asap7
export DESIGN_NAME            = sge_tile
export DESIGN_NICKNAME        = sge_tile

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES         ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE              ?= constraints/sge_tile.flow.sdc
export FLOW_SDC_FILE          = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
# ABC chooses freely among the listed flavours. With RVT in the list it
# became the main flavour, so only LVT and SLVT are offered.
export ASAP7_USE_VT           = LVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast

export TILE_MACROS            = fakeram7_256x32 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS        = $(foreach m,$(TILE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS        = $(foreach m,$(TILE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY        = fake.*

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The stock adder map (FAx1, HAxp5) gives slow carry chains at SS, so adders
# are left to ABC. ABC_AREA stays 0, because that script maps for delay and
# can push the SLVT share past its 28% limit.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export SYNTH_HIERARCHICAL     = 0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export TILE_UTILIZATION       = 54
export TILE_ASPECT_RATIO      = 1.2
# Die width and height fixed at RTL freeze (tile_outline.tcl)
export TILE_OUTLINE           = 162.000 135.000
export PRE_FLOORPLAN_TCL      = flow/scripts/tile_outline.tcl
export POST_FLOORPLAN_TCL     = flow/scripts/tile_floorplan.tcl
export SCAN_SWAP_TCL         ?= flow/scripts/scan_swap.tcl
# The macro hold flop must keep its state through a shift, so it stays a plain
# flop outside the chains
export SCAN_EXCLUDE           = *macro_hold*
export POST_TAPCELL_TCL       = flow/scripts/report_utilization.tcl
export PDN_TCL                = flow/scripts/tile_pdn.tcl
export MACRO_PLACE_HALO       = 2 2
export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 1.08
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL  = flow/scripts/post_global_place.tcl
export SCAN_STITCH_TCL       ?= flow/scripts/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
export PRE_CTS_TCL            = flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
# repair_design at placement and global route aims 40% under each slew limit.
# Global-route wires read a 131-load scan enable net at 267 ps, and routed it
# came to 470 ps against 320, while smaller nets routed within 25% of their
# estimates.
export SLEW_MARGIN            = 40

# -----------------------------------------------------------------------------
# Post-route Vt swaps
# -----------------------------------------------------------------------------
# Setup ends under this many ps at SS on the routed extraction take SLVT
# cells on their paths (flow/scripts/tile_vt_eco.tcl)
export TILE_VT_TARGET         = 5

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------
# The engine's sign-off reads a typical view of the tile beside the slow and
# fast ones. It is written in a session of its own like the others.
export TYP_LIB_FILES          = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
