=====================================================================
engine-29: the third attempt at the designed clock distribution
=====================================================================

engine-29 is the third attempt at the engine's designed clock distribution
(specification, section "Clock distribution", Balancing), built in the
build cache of engine-28 from its floorplan on (synthesis and floorplan were
up to date by their digests) at 8 threads. Each change answers a cause that
engine-27's and engine-28's reports had shown:

- the SRAM wrappers' failure flags are placed beside their compare trees
  (setup -59.7 ps at SS, a path that crossed the die twice);
- after the tree, leaf buffers far from their sinks move to their centre,
  and leaf nets still over 65 ps at SS on the estimate are split once,
  ahead of the balancing; the post-route ECO splits no clock net (its
  splits had put registers 40 to 50 ps behind their balanced branches);
- a gate moved up its branch never lands on a net that a delay cell
  drives, and may go as far as its branch's trunk tap;
- the repair after global routing keeps a 20% slew margin (46 pins over
  0.32 ns on engine-28).

Two post-route ECO forms ran on the same route: the first at commit 9ce6b58
(engine-29a in runs/runs.csv) and the second at commit a3b5a7a (engine-29).
engine-30 (runs/engine-30.rst) is the same flow with the stream output's
counters held on the m_axis_tready pin's row.

Placement
=========

The output buffer's failure flag moved from (33.4, 133.2) um to
(388.6, 129.7) um, beside its compare tree's last gate, and the three
repeaters that the placer had laid between them were removed; the vector
buffer's two flags moved about 5 um. The top had 28,622 cells after
placement (27,701 at the floorplan), against 28,617 on engine-27.

Clock tree
==========

A first trial split leaf nets in two rounds without moving leaf buffers:
88 buffers, and the reduction's gates in tile 2's column spread their
registers over about 90 ps on the estimate (make clock-estimate at 4_cts:
insertion 633.1 ps, skew 104.5 ps). It was stopped at global routing. A second
trial moved only the leaf buffers of nets whose sinks were all registers
(13 moved) and was replaced before routing by the run kept, which moved
the leaf buffer of every net that drives a register or gate clock pin: 50
leaf buffers moved (up to 79.9 um: 37 of the reduction's gates in tile 2's
column, 6 of tile 0's, 4 of tile 1's, 2 of the west strip's region and 1
of the east strip's), and 15 leaf nets, all in the reduction's gates of
tile 2's column, were split once (30 buffers). The moves did not bring
those 15 nets under 65 ps on the estimate; the upper nets of those gates'
trees, which feed the leaf buffers, reach from the spine to the east strip
(not measured further).

The branches' first balancing targeted 482.8 ps (early mean at SS, on the
estimate; 482.5 ps on engine-27). The gates' moves then lowered the second
balancing's target only from engine-27's 520.7 ps to 513.4 ps: the east
strip's region, with its gates counted, was the latest branch after the
moves, 18 ps after its own registers (495.5 ps). Delay cells: 60 on the
branches, 26 ahead of gates, 15 on the branches after the gates; 31 gates
moved up. Setup after the tree's repair -19.2 ps and hold +12.0 ps on the
flow's estimates (engine-27: -30.0 ps and +12.0 ps); 4,793 hold buffers;
35,952 cells.

make clock-estimate, late arrivals at SS on the calibrated model, in ps:

=====================  ===============  ===============
Point                  4_cts            5_1_grt
=====================  ===============  ===============
Tile clock pins        392.4 to 400.1   373.8 to 390.2
Tile registers         579.4 to 633.1   560.8 to 623.2
Top registers          530.7 to 623.5   516.5 to 611.9
East strip region      543.3 to 599.6   520.4 to 560.8
Insertion delay        633.1            623.2
Skew                   102.3            106.8
=====================  ===============  ===============

Global route and detailed route
===============================

Global routing (3.6 minutes) ended without overflow. Its repair found 5
slew violations under the 20% margin (4 buffers), left setup at -20.8 ps
at SS on the estimate at 7 endpoints, the worst the stream output's
remaining count from m_axis_tready, and put in 145 hold buffers (36,107
cells). Detailed routing took 49.9 minutes, beside the release run's tile,
and ended with 0 violations.

Post-route ECO, first form (with a branch balance)
==================================================

The ECO's first form read the route's extraction: setup -64.6 ps at SS
(88 endpoints), hold +3.8 ps at FF. Its branch balance read the branches
as listed below (late at SS, flow extraction, tiles as their clock pin plus
187 to 233 ps) and put two delay cells at the east strip's head:

==========  ===============
Branch      Routed
==========  ===============
tile0       561.8 to 607.8
tile1       563.1 to 609.1
tile2       541.8 to 587.8
tile3       543.6 to 589.6
west        527.8 to 560.4
spine0      547.6 to 575.1
spine1      545.4 to 577.0
spine2      539.5 to 547.3
spine3      532.0 to 545.5
east        480.8 to 555.9
cfg         527.7 to 537.8
Skew        128.3
==========  ===============

It added 288 cells (8 useful skew cells in the west strip, 70 cells to
SLVT, 3 clock pin buffers on the stream output's stored_last and
m_axis_tlast registers at 64 to 68 ps of clock slew, hold buffers) in
1,405 s, with 0 router violations, and read setup -18.9 ps at SS at 5
endpoints and hold +6.2 ps at FF after. The trim then read 518.4 to
621.5 ps (the east strip's latest, behind the clock pin buffers) and
swapped one of the east strip's delay cells to SLVT: skew 98.6 ps and
insertion 617.0 ps on the flow's extraction.

``signoff run signoff/sge_engine.toml -j 6`` on that layout: electrical
passed (no slew over 0.32 ns), hold passed at FF in every mode, clock slew
passed at TT; setup failed at SS in func and mbist by -39.7 ps at 14
endpoints, all from m_axis_tready into the stream output's remaining
count, which the placer had put in the west strip 415 um from its pin
(eight repeaters, 290 ps, on the way; its clock 496.4 ps against the port
reference register's 556.3 ps); and port register skew failed at
u_stream_out.m_axis_tlast, 66.3 ps after the port registers' mean at SS
(limit 55.6 ps), behind the east strip's two branch cells and its clock
pin buffer. The branch balance was taken out of the ECO.

Post-route ECO, second form (commit a3b5a7a)
============================================

The second form is the first without the branch balance, and its useful
skew at setup misses keeps a register under the latest register's arrival
(609.1 ps, tile 1) rather than under a fixed 580 ps. It ran again from the
same route and extraction (setup -64.6 ps at SS at 88 endpoints, hold
+3.8 ps at FF before): 21 delay cells for useful skew on 15 leaf nets of
the west and east strips, 74 cells to SLVT, the same three clock pin
buffers, and hold buffers, 1,174 cells in all, in 2,721 s beside the
trial below, with 0 router violations. Its own extraction after the pass
read setup -28.8 ps at SS at 8 endpoints and hold +2.5 ps at FF: the
useful skew's hold buffers cost more than its cells gained.

The trim read 471.0 to 601.9 ps (skew 130.9 ps), the latest and the
earliest both in the east strip (a register behind three useful skew
cells, and its early leaves). It swapped three delay cells to SLVT, the
east strip's and two of tiles 0 and 1, and stopped at 464.1 to 595.0 ps:
insertion 595.0 ps, skew 130.9 ps on the flow's extraction. The trim's
rule, which speeds the latest branch as a whole, made the east strip's
earliest register earlier too.

Sign-off of the second form
===========================

``make signoff-engine SIGNOFF_FLAGS=--record`` (``signoff run
signoff/sge_engine.toml -j 6 --record``, beside the trial below and a CI
run) on the second form's layout:

- slack: setup -30.0 ps at SS in func and mbist, 8 of 13,102 endpoints,
  all m_axis_tready into the stream output's remaining count (118.8 ps in
  all); hold passes at FF in every mode;
- clocks: every check passes, clock slew at TT and port register skew
  among them;
- electrical: every check passes (no slew over 0.32 ns);
- slack, clocks and electrical also failed on pending rows of engine-28
  under which nothing else failed (the hold, clocks and electrical rows),
  which were removed.
- every other check passed: routing, lvs, drc (the deck on 256 of 1,276
  windows), gatesim (24 of 24), mutants, power 378.3 mW and IR drop.
  Hold at FF is +2.5 ps, under the 5 ps that the flow's repair aims for
  (HOLD_SLACK_MARGIN), though not negative.

Checks on the final layout
==========================

make checks-final (flat, with sign-off's extraction):

- clock-report: insertion delay 603.8 ps at
  u_stream_out.g_skid[0].stored_last (behind one of the ECO's clock pin
  buffers), skew 130.9 ps (472.9 to 603.8 ps, the earliest a reduction
  register of the east strip);
- stagger spacing at FF: 248.9 ps between groups 0 and 1 (limit 250 ps),
  from the same register to tile 0's earliest; 286.4, 288.6 and 300.8 ps
  between the tiles; at SS 513.1 ps at the least (pass);
- flat timing: setup -51.6 ps at SS in func and mbist (17 endpoints), hold
  +2.5 ps at FF; shift and capture pass;
- check-vt: tile 5.93%, top 6.36% SLVT; the floorplan and scan checks
  pass (16 chains of 1,880 or 1,881 flops).

Cells and hold buffers
======================

Standard cells without taps and fill, counted on each stage's database;
hold buffers by the flow's names (hold*), cumulative.

===================  ===========  ============  ============
Stage                Engine, min  Top cells     Hold buffers
===================  ===========  ============  ============
Floorplan            --           27,701        --
Placement            4.6          28,622        --
Clock tree           3.0          35,952        4,793
Global route         3.6          36,107        4,938
Detailed route       49.9         36,107        4,938
ECO, first form      23.4         36,395        5,213
ECO, second form     45.4         37,281        6,088
===================  ===========  ============  ============

The second form's ECO ran beside engine-30's build and a sign-off run.
