=====================================================================
engine-15: post-route ECO with corridor guides (not adopted)
=====================================================================

engine-15 ran the post-route ECO (flow/scripts/engine_eco.tcl) on
engine-13's routed database at 8 threads, in the order that the Makefile
now gives: extraction, first pass, reroute with the detour check,
extraction, second pass, reroute, do-finish, do-gds (09:40 to 10:23). It
ran the script in the form that commit aaaf9d9 describes as run: corridor
guides on M4 to M7 for new nets without a parent, the reroute between the
passes and the reroute's detour check, with three cfg_clk delay cells on
the cfg_clk multiplexer's output and the gate flops' clock line from the
top register tree's root without delay cells. The later changes listed in
the script's header were made after this run and have not been run.

ECO figures
-----------

The ECO's own figures (flow SDC with sign-off's BUFx4 driving cell, its
own extraction after each pass):

======  ======  ==========  ====  =========  ====  =====
Pass    Corner  Setup       Ends  Hold       Ends  Slews
======  ======  ==========  ====  =========  ====  =====
before  SS      -135.4 ps   86    +18.4 ps   0     76
before  FF      -70.7 ps    5     -31.1 ps   144   7
first   SS      -27.1 ps    8     -7.1 ps    1     3
first   FF      +85.6 ps    0     -36.8 ps   85    2
second  SS      -29.7 ps    8     +8.8 ps    0     2
second  FF      +74.0 ps    0     +3.7 ps    0     2
======  ======  ==========  ====  =========  ====  =====

The first pass added 1,046 cells (54 clock buffers, 5 on the gate flops'
line, 3 cfg_clk delay cells, 51 useful-skew delay cells, 71 slew buffers,
hold buffers), gave 40 new nets corridor guides, and its route ended with
no router violation (1,359 s). The second added 305 cells (947 s), also
with no violation. Both reroutes checked the ECO's nets (309 and 313) and
found no detour. Run on engine-14's routed database, the same check fails:
eco_gate_clock_0's net at 552.9 um routed for 82.5 um of pins, a hold
buffer's net at 628.8 um for 31.6 um, and eco_slew_2's at 597.0 um for
154.2 um.

The flow's final report on engine-15 (6_final.spef, SS): setup misses
only at the m_axis_tvalid register's D pin (-29.7 ps, from m_axis_tready)
and at the m_axis_tvalid pin (-2.4 ps); the s_axil ready and valid
outputs +23.1 to +55.8 ps; hold at FF +3.7 ps; two slews over 320 ps
(eco_slew_1's input 393.9 ps, wire6286's input 354.1 ps).

Sign-off
--------

``make signoff-engine`` with engine-15 in the flow's base folder (10:48 to
11:42, 8 threads): SIGNOFF FAIL, 26 checks passed; slack, clocks and
electrical open; record failed, as the run's figures are not engine-13's
recorded ones (cell area 5404.4 against 5275.5 um2, hold -62.1 against
-31.1 ps, setup -107.8 against -135.6 ps). Its figures are not in
runs/signoff.csv, which holds engine-13's.

==========  =====================================================================
Check       Result (engine-13 in brackets)
==========  =====================================================================
slack       open: setup -107.8 ps at SS in func and mbist, scan_in[13] through
            engine-13's 20 hold buffers to u_sync_cfg_port.q's SI, 2 endpoints
            (-135.6 ps at the s_axil outputs); shift hold -49.5 ps at SS, 71
            endpoints (u_sequencer.job_cycles[24] into
            u_registers.s_axil_rdata[24]), -40.5 ps at TT, -33.7 ps at FF
            (-20.5 ps at FF); shift output hold -62.1 ps at SS at the s_axil
            outputs from u_sync_cfg_port.q; func hold passes (-31.1 ps at FF)
clocks      open: port register skew 94.5 ps at SS, u_sync_cfg_port.q clocked at
            580.8 ps against the mean of 675.3 ps, 14 of 809 port registers
            (85.2 ps, the gate flops late); clock slew 76.9 ps at TT at 5 skid
            register pins of the stream output (97.9 ps at 65 pins)
electrical  open: 2 pins, eco_slew_1's input 0.394 ns and wire6286's input
            0.354 ns (76 pins, to 0.481 ns)
ir, power   pass; 381.3 mW
routing,    pass
drc, lvs
others      pass: lock, placement, size, design, grid, structure, equiv, bench,
            parasitics, corners, crossings, macros, coverage, constrained,
            exceptions, sdc, gatesim (24 of 24), rtl, mutants
==========  =====================================================================

The project's own checks and netlist simulations were not run on
engine-15.

What it shows
-------------

- Corridor guides and the detour check worked: no ECO net detoured, and
  neither pass left a router violation.
- The three cfg_clk delay cells on the multiplexer's output also delay
  cfg_clk's registers in shift mode, where core_clk's and cfg_clk's
  registers share scan_clk; the ECO repairs hold on the flow's functional
  SDC and did not see the shift-mode misses that sign-off found. The cells
  belong on the multiplexer's functional input.
- The gate flops' line from the root came out 94.5 ps before the port
  registers' mean once the clock splits had sped the tree's upper levels,
  and functional hold repair then padded the s_axil outputs behind them.
  The gate flops need delay at the end of the line.
- The m_axis_tvalid register still misses between its two half-period
  budgets.

Trial: registers held beside m_axis_tready (f16)
------------------------------------------------

From engine-13's floorplan, the global placement ran with the hooks
flow/scripts/engine_pre_global_place.tcl and engine_post_global_place.tcl
holding 16 registers of the stream output (m_axis_tvalid, remaining*,
slots*, read_valid, done) on free sites next to the m_axis_tready pin.
Placement, resizing and the clock tree ran (worst setup after the tree's
repair -73.9 ps, hold +5.0 ps, flow estimates), and global routing then
stopped with GRT-0232 (routing congestion too high). Its last congestion
report lists 11 global-routing cells over capacity by one track each, all
horizontal, at x = 373.35 to 373.92 um and y = 137.9 to 149.9 um: the
spine's east end, where it enters the east strip and where a 12% track
reserve had overflowed on engine-12. The held registers' nets to the read
side in the west strip add to the spine's east-west load there. The trial
is not in the flow's config.
