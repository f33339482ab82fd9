======================================================================
tile-16: the tile after the macro hold change, with post-route Vt swaps
======================================================================

tile-16 is the tile of the engine-32 build (runs/engine-32.rst), built by
``make signoff`` from a clean clone at commit 4d31b24 with an empty build
folder, at 8 threads. Its RTL adds the macro hold count (commit f7475b1,
runs/macro-hold.rst): eight more plain flops off the chains, 5,993
registers in all.

Build
=====

Synthesis gave 44,545 cells. The outline, which tile_outline.tcl then
derived from the synthesized area, came out one width step narrower than
the frozen outline, 161.568 by 135.000 um, and the engine's outline, which
follows the tile's, with it (see Outline below). Cells without taps and
fill: 43,010 placed, 46,011 after the tree (2,291 hold buffers) and 46,414
routed (2,525). Synthesis to GDS took 53 minutes (detailed routing 30).

Sign-off of the router's layout (``make signoff-tile``) missed setup by
0.8 fs:

.. code-block:: text

   fail setup/func/SS: -0.000785 ns (at least 0), u_walker.off[0]$_SDFFE_PP0P_/QN to u_walker.entry[234]$_DFF_P_/D; 1 of 13447 endpoints miss

tile-15 had kept +3.0 ps on the same flow. The tile's repair stops at the
flow's estimates, and the route's extraction read the path at -0.78 ps.

Post-route Vt swaps
===================

Commit f7b35eb adds a stage between the route and the finish
(flow/scripts/tile_vt_eco.tcl, ``5_5_vt.odb``). On the routed extraction,
the cells on setup paths under 5 ps at SS take the SLVT cell of the same
footprint, so no wire changes. Registers, the cells of every port's input
and output cones and the cells that load a net of those cones keep their
Vt, so that the tile's timing views stay as they are: the engine's tree and
repair were balanced on them.

=====================================  ===========================
Figure                                 tile-16
=====================================  ===========================
Cells on the ports' paths kept         6,961 (1,143 nets), 6,987 loads
Cells swapped to SLVT                  32, in one round
LEF and the SS, TT and FF views        byte-equal to the unswapped tile's
=====================================  ===========================

The flow's worst setup slack stays at -3.6 ps in that stage, on scan_en
into the accumulator's SE pins: the flow SDC leaves scan_en free in func,
and sign-off holds it by case analysis, so these paths are not timed at
sign-off. The first form of the stage, which excluded only the cones'
cells, changed the scan_en arcs of the timing views (up to 13 ps on its
setup arc at SS), which would have rebuilt the engine from its tree; the
loads of those nets were then kept too.

The stage ran first on a copy of the tile's route, where ``signoff run
signoff/sge_tile.toml --only slack`` read +7.0 ps of setup at SS and +6.2 ps
of hold at FF, and then in the clone with ``make tile abstract-tile`` at
f7b35eb, with the same 32 swaps.

Sign-off
========

``make signoff-tile`` at f7b4414 (the second pass of the build, see
runs/engine-32.rst) gave SIGNOFF FAIL with 27 checks passed. Only the
outline goal failed:

.. code-block:: text

   fail die_area_um2/min: 21812 (at least 21860)

=====================================  ==============================
Figure                                 tile-16
=====================================  ==============================
Setup, SS (func and mbist)             +7.0 ps
Hold, FF                               +6.2 ps
Port register skew                     17.5 ps
Clock slew at TT                       42.0 ps
Clock latency, SS                      202.4 ps
IR drop, functional workload           0.233% (88.5 mW)
Gate simulation                        24 of 24
Mutants                                93.3%, control 75%
Die                                    161.568 x 135.000 um (21,812 um2)
=====================================  ==============================

Outline
=======

The outline goal holds the tile at 21,860 to 21,880 um2, the frozen
162.000 by 135.000 um. Commit 3a8766f fixes the outline in the flow
(TILE_OUTLINE) and keeps the derivation as a report, and the floorplan
check (scripts/check_floorplan.tcl, a CI step) now holds both levels'
outlines: it fails tile-16's and engine-32's placed databases and passes
tile-13's and engine-30's. A tile on the fixed outline has not been built
and signed off in this run.

A tile on the fixed outline was built from commit 3a8766f in a build folder
of its own, beside the sign-off steps, as a probe: its Vt stage found no
cell to swap off the ports' paths, and ``make signoff-tile`` passed slack
(72 of 72), clocks, routing, LVS, power and bench, and failed electrical:

.. code-block:: text

   fail slew/func/SS: 11 pins over; worst u_walker.word[8]$_DFFE_PP_/SE 0.3281 ns (at most 0.32), u_walker.word[0]$_DFFE_PP_/SE 0.328 ns (at most 0.32)

The run was stopped there, before DRC, mutants and the goals, to try the
Vt stage's slew swap (commit 94338e6) on the same route. It changed the
scan enable net's driver alone, and left 43 pins over the session's
290 ps at SS on the flow's extraction, under the kit's 320 ps. ``signoff
run signoff/sge_tile.toml --only electrical`` on the result then passed
(25 of 25), and ``--only placement,slack,goals`` passed with die area
21,870 um2, setup +13.3 ps at SS and hold +3.4 ps at FF. The probe's other
checks were not run again. Its hold is under the 5 ps that the flow aims
to keep, and once a build meets the outline the pending rows of the two
outline goals and of the engine's level check must go, since sign-off
fails a row that nothing fails under.

