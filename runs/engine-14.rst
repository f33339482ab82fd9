===========================================================
engine-14: post-route ECO with clock sections (not adopted)
===========================================================

engine-14 ran the post-route ECO of commit 98aba03
(flow/scripts/engine_eco.tcl, both passes, then
flow/scripts/engine_eco_reroute.tcl, do-finish and do-gds at 8 threads) on
engine-13's routed database, and was signed off whole. It is not adopted:
two nets that the ECO created were routed as long resistive detours, and
the layout misses more than engine-13 did at the AXI4-Lite outputs, at
m_axis_tready, in port register skew and in the project's clock checks. The
design's figures elsewhere in the project remain engine-13's, and the flow's
default (ENGINE_ECO=0) builds engine-13's layout.

What the ECO did
----------------

First pass, on engine-13's router database and its own extraction:

- Clock wires: 34 clock nets with a buffer input over 250 ps or a register
  or clock gate input over 55 ps of slew at SS were split, with 54
  BUFx16f buffers: the two 260 um nets to the southwest branch of the top's
  register tree, the core_clk and cfg_clk trunks from their pins, and the
  leaf nets of the reduction's and stream output's gated clocks.
- m_axis_tready got a buffer at its pin (its farthest load 156.5 um away).
- The register port's gate flops (u_sync_cfg_port.q and
  u_clocking.u_sync_core_rst.q) got a line of five BUFx16f buffers of their
  own from clk_top, 313.9 um along the spine and down the west strip.
- 56 delay cells went on the clock pins of registers that missed setup, in
  28 groups, the stream output's beat counter among them. The stream
  output's m_axis_tvalid register missed by 53.5 ps and had no launch
  slack for them.
- 71 slew buffers, then hold repair at both corners: 1,063 cells in all,
  1,932 nets routed again in their guides, one DRT-1231 restart, 337
  router violations, 42 minutes.

Second pass, on the first pass's database and extraction: 5 slew buffers
and hold repair, 502 cells, 839 nets, no new router violation, 19
minutes. The reroute session then routed every net from the guides and
ended with no violation in 7 minutes.

The ECO's own figures (flow SDC with sign-off's BUFx4 driving cell,
extracted after each pass):

======  ======  ==========  ====  =========  ====  =====
Pass    Corner  Setup       Ends  Hold       Ends  Slews
======  ======  ==========  ====  =========  ====  =====
before  SS      -135.4 ps   86    +18.4 ps   0     76
before  FF      -70.7 ps    5     -31.1 ps   144   7
first   SS      -562.2 ps   30    -406.2 ps  5     6
first   FF      -467.2 ps   28    -427.2 ps  95    6
second  SS      -586.1 ps   30    +25.6 ps   0     6
second  FF      -467.1 ps   29    -7.9 ps    1     6
======  ======  ==========  ====  =========  ====  =====

What went wrong
---------------

- The first net of the gate flops' line, from eco_gate_clock_0 beside
  clk_top's driver to eco_gate_clock_1 80 um west, was extracted at
  67.6 fF and 18.2 kOhm (622 ps at SS): a detour on resistive layers,
  where 80 um on M4 to M7 would be 2 to 4 kOhm. The gate flops' clock
  then arrived at 1158.6 ps. The line's nets are new nets with no parent,
  so they took the guides of the ECO's incremental global route, and the
  reroute kept them. The same happened on the m_axis_tready side: a second
  pass slew buffer (eco_slew_2) drove 64.9 fF to the input buffer input5,
  612 ps at SS.
- The second pass repaired hold on the first pass's extraction, which held
  those detours and 337 router violations, so it also buffered misses that
  the reroute then removed. One of them put more than 32 buffers between
  scan_in[13] and chain 13's first flop (u_sync_cfg_port.q's SI), and the
  project's chain trace stops there (scan-report and check-floorplan fail
  on chain 13, below).
- In a trial before this run (the same first pass with the line from the
  register tree's root, and with a section that moved a register left with
  a setup miss from an input port next to that port), the line brought the
  gate flops to 693 ps, extracted (-20.7 ps at s_axil_awready, against
  -135.6 ps on engine-13), and the two moved cells (the m_axis_tvalid
  register and one gate) left 400 um unbuffered nets behind them
  (-1377 ps). The move section was taken out before engine-14.
- One first-pass session stopped at once on a Tcl error ("can't read
  iterm") whose cause was not found; the same script ran through
  afterwards.

Sign-off
--------

``signoff run signoff/sge_engine.toml -j 8`` on engine-14's layout (about
35 minutes, most of it DRC) gave SIGNOFF OPEN with 26 checks passed, the
same classes open as on engine-13. Its figures were not kept in
runs/signoff.csv, which holds engine-13's.

==========  =====================================================================
Check       Result (engine-13 in brackets)
==========  =====================================================================
slack       open, setup only: -555.2 ps at SS from u_clocking.u_sync_core_rst.q
            to s_axil_awready, 5 of 301 outputs (-135.6 ps); -597.9 ps from
            m_axis_tready into the m_axis_tvalid register, 25 endpoints
            (-101.7 ps). Hold passes in every mode at SS, TT and FF: func
            +3.8 ps at FF (-31.1 ps), shift +2.3 ps at FF and +8.5 ps at SS
            (-20.5 and -0.7 ps). Shift setup +213.1 ps at SS
clocks      open: port register skew 411.7 ps at SS against 55.6 ps
            (u_clocking.u_sync_core_rst.q at 1.092 ns, 14 of 809 port
            registers; 85.2 ps); clock slew 77.7 ps at TT at 5 pins of the
            stream output's skid registers (97.9 ps at 65 pins)
electrical  open: 6 pins over 0.32 ns, all on the ECO's new nets:
            eco_slew_3/A 2.438 ns, eco_gate_clock_1/A 1.634 ns, input5/A
            1.335 ns, then 0.35 to 0.40 ns (76 pins, to 0.481 ns)
ir          pass: 1.98% (13.9 mV) at 381.5 mW, the peak at eco_gate_clock_1
            (1.81%); shift workload 0.78% at 115.4 mW (make
            signoff-engine-shift, 0.77%)
routing     pass: no router violation, no open, no net above M7
drc, lvs    pass
others      pass: lock, design, bench, coverage, mutants, gatesim (24 of 24),
            size, equiv, rtl, structure, crossings, placement, macros, grid,
            parasitics, corners, power, sdc, constrained, exceptions
==========  =====================================================================

The top holds 39,061 placed cells (37,496 on engine-13).

Own checks and simulations
--------------------------

=====================  ==========================================================
Check                  Result (make checks-final, make netsim on engine-14)
=====================  ==========================================================
clock-report           fail: insertion 1158.6 ps (u_clocking.u_sync_core_rst.q),
                       skew 515.6 ps (642.9 to 1158.6 ps)
stagger-spacing        fail: -253.4 ps between groups 0 and 1 at FF
flat-timing            fail: func and mbist SS setup -568.4 ps (31 endpoints),
                       func FF setup -467.4 ps; func, mbist and capture FF hold
                       -25.0 ps (550 endpoints); SS hold +11.7 ps; shift SS
                       and FF pass (FF hold +3.1 ps, -20.5 ps on engine-13)
check-vt               pass: 6.22% SLVT in the top (39,061 cells)
check-floorplan        fail: chain 13 not traced (above); outline, channels,
                       ports and layers pass
scan-report            fail: chain 13 breaks at scan_in[13] (more than 32
                       buffers); the other 15 chains 1,880 or 1,881 flops
check-scan-false-path  pass
netsim                 pass: chain shift at FF and SS through all 16 chains,
                       chain 13 included; four-state reset run
=====================  ==========================================================

What it shows
-------------

Split at their extracted slews, the clock wires took the electrical slews
of engine-13 (76 pins) down to the ECO's own new nets, and the clock slew
at TT from 65 pins to 5; hold repair on an extraction closed hold in every
mode at every corner, shift included. The ECO's new nets that have no
parent net need guides of their own on the clock layers, or a route
checked for length, before their timing counts; and a second pass must
start from a database without router violations.
