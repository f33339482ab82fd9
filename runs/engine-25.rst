=====================================================================
engine-25: a sixth post-route ECO pass, slews behind their nets
=====================================================================

engine-25 is engine-24 (runs/engine-23.rst) with the post-route ECO's sixth
pass (ECO_PASS=6 of flow/scripts/engine_eco.tcl, as commit f93cf36 took
it; later commits changed only its comments), run in a variant of its own from engine-24's routed database at 8
threads, then finished and written to GDS. It is the layout of record, and
its whole sign-off run is SIGNOFF PASS.

What engine-24 left
-------------------

engine-24's sign-off was OPEN on two classes: electrical (48 slew pins over
0.32 ns at SS, up to 0.513 ns) and clocks (two register clock pins over
60 ps at TT, 79.5 ps the worst). A session on engine-24's final database
and the flow's extraction (it reproduced sign-off's list to the picosecond)
read each pin's net, driver and wire:

- 34 of the pins, the six scan enable pins among them, were loads of one
  scan enable net, place5843 (a BUFx5) driving 51 loads, 37 of them the
  earlier passes' slew buffers. Its own output was at 288 ps at SS, under
  the ECO's 290 ps driver target, and its loads at up to 362 ps.
- 14 were behind two-pin nets of 170 to 250 um, all but two along the
  spine: 13 from the earlier passes' BUFx12f buffers, whose outputs were at
  10 to 21 ps, so that the wire alone made the slew, and one
  (bcast_valid[2]) from an INVx2 at 273 ps. Eight were routed on M2 within
  2 um of a tile's edge (0.513 ns over 174 um); on M4 the same length gave
  0.37 ns. Those buffers had been put halfway along nets that ran the
  spine's whole length, which left 170 um to the next one.
- The two clock pins were reduction registers on leaf nets of about 100 um
  of M2 and M3 wire (82.0 ps and 74.8 ps at SS in the flow's extraction).

The sixth pass
--------------

The pass (section Slews at loads) reads every miss before its first edit:

- a net whose driver is over 150 ps with 8 or more loads has its loads cut
  into groups of at most 12 along the longer side of their box, each under
  a new BUFx12f at its centre (place5843's 51 loads into 5 groups);
- a load over 310 ps whose driver lies 40 um or more away gets repeaters
  (BUFx12f) on its routed wire, so that no segment is over 80 um of the
  way: each at the wire point nearest its share of the way, among the
  points whose distances to driver and load add up to within 10% of the
  least (which leaves the net's other branches out) and outside every
  macro. 15 pins got 30 repeaters; for wire6286's 250 um net one of three
  places lay over the vector buffer's macros and was left;
- a register clock pin over 62 ps at SS gets a BUFx4f of its own beside it
  (at the worst pin on engine-24 sign-off read 79.5 ps at TT against 60 ps,
  and the flow's extraction 82.0 ps at SS): 2 pins, at 82.0 and 74.8 ps.

A tile's input pins are left out: the tile's timing view has no slew
limit, and sign-off lists none there. The first trials of the pass were
stopped before their routes: one compared picosecond slews with a figure in
seconds and would have buffered 627 clock nets, and one kept repeaters 2 um
clear of the tiles, which left most of the spine's wires with none.

The hold repair that follows (10 ps margin) added 4 buffers; 41 cells in
all. The incremental global route took 12 s, the detailed route 918 s,
ending with 0 violations (4,554, 468, 200, 1, 0), and the pass 1,044 s. The
reroute session found no detour among the 766 nets of the ECO's cells.

The ECO's own figures (flow SDC with sign-off's BUFx4 driving cell, its
extraction before and after the pass; slews count pins over 290 ps, tile
inputs among them):

======  ======  ==========  ====  =========  ====  =====
Stage   Corner  Setup       Ends  Hold       Ends  Slews
======  ======  ==========  ====  =========  ====  =====
before  SS      +2.1 ps     0     +15.6 ps   0     81
before  FF      +87.0 ps    0     +9.2 ps    0     47
after   SS      +1.2 ps     0     +15.8 ps   0     17
after   FF      +85.7 ps    0     +5.8 ps    0     10
======  ======  ==========  ====  =========  ====  =====

Sign-off
--------

``signoff run signoff/sge_engine.toml -j 8 --record`` (40 minutes), with
signoff/pending emptied first: SIGNOFF PASS, 29 checks passed (frozen,
antenna, rebuilt, faults and record not applicable). runs/signoff.csv holds
its figures.

==================  =========================================  ===========================
Figure              engine-25                                  engine-24
==================  =========================================  ===========================
Setup at SS         +0.85 ps (func and mbist, m_axis_tready    +2.9 ps
                    into u_stream_out.slots[1]); shift
                    +222.1 ps
Hold                +5.8 ps at FF (func, mbist, shift and      +9.2 ps at FF; shift
                    capture; the reduction's stored[36] into   +10.0 ps
                    stored[42]'s scan input, the register
                    behind the new clock pin buffer);
                    +15.8 ps at SS
Clock slew at TT    51.2 ps, 0 of 6,222 pins over 60 ps        79.5 ps at 2 pins
Slew                0.304 ns at SS, 0 pins over 0.32 ns        0.513 ns at 48 pins
Port register skew  42.2 ps (at most 55.6 ps)                  42.4 ps
Power, functional   381.7 mW; IR drop 1.82%                    381.7 mW; 1.82%
Shift workload      115.8 mW, IR drop 0.78%                    115.8 mW, 0.78%
                    (make signoff-engine-shift)
Cells               40,639 placed in the top; 191,232 at       40,598; 191,232
                    all levels
Mutants             27 of 30, 19 of 20 in control              the same
==================  =========================================  ===========================

The setup margin at SS is thin (0.85 ps) and the hold margin at FF is
5.8 ps, where the ECO's repair aimed at 10 ps on its estimates. The worst
slew, 0.304 ns at eco_slew_1416091/A, lies behind a 187 um spine net that
the pass left, as the ECO's extraction put it under the 310 ps repeater
threshold.

Own checks and simulations
--------------------------

make checks-final (on engine-25's final netlists and sign-off's
extraction) and make netsim (on the final netlists):

=====================  ==========================================================
Check                  Result (make checks-final, make netsim)
=====================  ==========================================================
clock-report           fail: insertion 864.1 ps against 595 ps
                       (u_stream_out.g_skid[1].stored_data[10]), skew 231.3 ps
                       against 100 ps (632.8 to 864.1 ps); tiles 640.7 to
                       697.9 ps, SRAMs 667.6 to 766.5 ps
stagger-spacing        fail: 85.5 ps between groups 0 and 1 at FF (limit 250)
flat-timing            fail in func, mbist and capture: SS setup -23.0 ps (the
                       m_axis_tvalid output, func and mbist); hold -12.3 ps at
                       SS (15 endpoints, scan_in into the register port's SI
                       pins) and -21.2 ps at FF (535 endpoints, s_axis_tdata
                       into the stream input). Shift passes at SS (setup
                       +208.6 ps, hold +15.8 ps) and FF (hold +3.0 ps)
check-vt               pass: 5.93% SLVT in the tile, 6.26% of 40,639 cells in
                       the top
check-floorplan        pass: aspect 1.498, channels 11.98 and 11.66 um, 16
                       chains of 1,880 and 1,881 flops
scan-report            pass
check-scan-false-path  pass
netsim                 pass: chain shift at FF and SS through all 16 chains,
                       four-state reset run
=====================  ==========================================================

The pass changed no verdict here, and the figures by under 3 ps: its clock
pin buffers sit on two reduction registers that lie neither at the latest
nor at the earliest arrival, and flat timing's misses are at ports, where
its port budgets count from a tile register nearest the mean across the
hierarchy and sign-off's, which pass, from a top register.

![sge_engine routed](sge_engine_routed.png)

The picture is scripts/layout_picture.py on engine-25's final DEF, with the
tile's LEF (EXTRA_LEFS).
