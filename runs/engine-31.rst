======================================================================
engine-31: the release build, counters held at the east end of the row
======================================================================

engine-31 is the engine of the release run for 1.0 (runs/release-1.0.rst),
built by ``make signoff`` from a clean clone at commit 2c8ff03 with an empty
build folder, at 8 threads. Its flow is engine-30's with one change: the
placement hook (engine_pre_global_place.tcl) orders the row segments by their
distance from the pin across and along, where engine-30 ordered the rows by
height alone and held the stream output's counters in the west strip's
segment of m_axis_tready's row, about 400 um from the pin. On engine-30's
floorplan the hook now puts the 13 registers at x = 414 to 431 um, beside the
pin at 432.7 um (y = 190.4 um).

Judgement before detailed routing
=================================

The same flow ran from placement to global routing first in a separate build
folder, beside the tile's build, to judge it before the release reached the
engine. Its placement, tree and global route were byte-equal to the release
build's (the same database checksums in the stage logs), so its figures are
engine-31's.

After the tree's repair the flow's estimates read setup +10.7 ps at SS and
hold +12.0 ps at FF (engine-30: -36.5 ps and +12.0 ps). Global routing
ended without overflow. Its repair left setup +2.6 ps at SS, with 4
endpoints inside the 10 ps margin and the worst at s_axil_wready (engine-30:
-1.6 ps at 5 endpoints), and put in 81 hold buffers (engine-30: 156). Top cells without taps, fill
and macros: 28,610 placed, 36,228 after the tree (5,129 hold buffers) and
36,309 after global routing (5,210), against engine-30's 28,627, 36,398
(5,178) and 36,566 (5,334).

make clock-estimate gave the late arrivals at SS on the calibrated model
listed below, in ps.

=====================  ===============  ===============
Point                  4_cts            5_1_grt
=====================  ===============  ===============
Tile clock pins        392.4 to 401.8   373.3 to 395.0
Tile registers         579.4 to 634.8   560.3 to 628.0
Top registers          546.6 to 619.5   528.3 to 602.6
East strip region      565.7 to 590.4   532.3 to 558.1
Insertion delay        634.8            628.0
Skew                   88.1             99.7
=====================  ===============  ===============

The estimates run 40 to 50 ps later than the route's extraction, as on
engine-29 and engine-30, so the tree went on to detailed routing.

Route, ECO and clock trim
=========================

Detailed routing took 46.6 minutes and ended with 0 violations. The
post-route ECO read setup -34.4 ps at SS at 14 endpoints and hold +3.5 ps at
FF on the route's extraction. The worst paths ran from u_bist.fold_tile[1]
in the spine's region, through eight repeaters and the fold's carry chain,
into the BIST failure record (record_address, record_element) in the west
strip; the m_axis_tready paths of engine-30 no longer appeared among them.
The ECO put 4 useful skew cells ahead of those registers' leaves (bounded by
the latest register at 611.6 ps), swapped 29 cells to SLVT and added 50 hold
buffers, 54 cells in 1,544 s with 0 router violations, and read setup
-0.0 ps at SS at 1 endpoint and hold +7.7 ps at FF after.

The clock trim read the registers at 486.5 to 602.6 ps (skew 116.1 ps, the
latest tile 0's, the earliest the east strip's) and made 18 swaps to SLVT
(6 delay cells of tile 0, 5 of tile 1, one each of tiles 2 and 3 and 5 of
the west strip), ending at 486.5 to 576.5 ps and skew 90.0 ps on the flow's
extraction. The trim judges arrivals only. Timed on the flow's extraction
of the ECO's layout (5_6_clock_trim.spef), the BIST record's worst path read
+2.9 ps on 5_5_eco.odb and -14.5 ps on 5_route.odb, the same layout with the
trim's swaps: its five swaps in the west strip's branch moved the record's
capture clock 17.4 ps earlier after the ECO had closed those paths. This is
the setup miss at sign-off below.

Top cells without taps, fill and macros: 36,363 at the end (5,260 hold
buffers), against engine-30's 37,110 (5,860).

Stage lengths at 8 threads are listed below, in minutes.

=========================  ==========  ==========
Stage                      engine-31   engine-30
=========================  ==========  ==========
Placement                  7.6         7
Clock tree                 3.9         4
Global route               3.6         4
Detailed route             46.6        42
Post-route ECO             25.7        26
Clock trim and finish      5           5
=========================  ==========  ==========

Sign-off
========

``make signoff-engine`` in the release run (``signoff run
signoff/sge_engine.toml -j 6 --record``) gave SIGNOFF FAIL with 27 checks
passed:

- slack: setup -14.5 ps at SS in func and mbist at 4 of 13,102 endpoints,
  u_bist.fold_tile[1] into record_element[0..2] and record_macro[0]; hold
  +6.3 ps at FF in every mode (engine-30: +0.6 ps);
- electrical: slew 0.330 ns at SS at 9 pins, 0.327 ns at TT at 7 and
  0.341 ns at FF at 19 (limit 0.32 ns), the AOI21x1 B pins of the output
  buffer's write data multiplexer on place4854's net and that buffer's
  input. The ECO's slew pass listed those loads and left them, since their
  driver lies near;
- clocks pass (port register skew 26.3 ps, clock slew 53.5 ps at TT), IR
  drop 1.547% at 378.2 mW, gate simulation 24 of 24, mutants 27 of 30 and
  19 of 20, routing, DRC and LVS.

The shift workload's sign-off (make signoff-engine-shift) failed before it
measured anything: the workload's result check fails on the final netlist
(runs/release-1.0.rst, section "Shift workload").

Checks on the final layout
==========================

The checks that are listed below ran flat with sign-off's extraction of
both levels (make checks-final and the steps beside it).

=============================  =======  ==================================================
Check                          Result   Figures
=============================  =======  ==================================================
Clock report                   pass     insertion 585.0 ps at u_bist.record_address[5],
                                        skew 89.7 ps (495.3 to 585.0 ps); tiles 525.6 to
                                        576.9 ps; SRAM clock pins 526.9 to 577.3 ps
Stagger spacing at FF          pass     278.8 ps (0-1), 288.1, 287.7 and 303.5 ps,
                                        2,176.4 ps from group 4 to group 0
Stagger spacing at SS          pass     519.8 ps at the least (0-1)
Flat timing                    fail     setup -14.5 ps at SS in func and mbist (4
                                        endpoints, the BIST record); hold +6.3 ps at FF;
                                        shift and capture pass at SS and FF
check-vt                       pass     tile 5.93%, top 6.40% SLVT
Floorplan, scan report, scan   pass     16 chains of 1,880 or 1,881 flops
false paths
Chain shift, reset run         pass     at FF and SS, 16 chains (make netsim)
Chain file compare             pass     30,152 elements agree
scan_en settle                 --       880.0 ps at SS, 598.7 ps at FF
=============================  =======  ==================================================

Against engine-30, the clock report moved from 588.9 ps and 89.0 ps to
585.0 ps and 89.7 ps, and the stagger's closest pair from 251.0 ps to
278.8 ps at FF.

Next
====

Both sign-off misses come from the post-route stages, not from the tree or
the placement. The west strip's branch was the trim's latest because of the
ECO's own useful skew: its delay cells put the BIST record's registers last
(u_bist.record_address[5] is the latest top register in the clock report,
585.0 ps), and the trim then sped up the whole branch, record included. The
trim should run before the ECO's pass, so that the pass repairs setup and
hold on the final clock arrivals and bounds its useful skew by them, or
leave out of its spans the registers behind the ECO's useful skew cells.
The second alone would not do: without the west swaps the record's
registers would have come about 17 ps later, near 602 ps, over the 595 ps
insertion limit (an estimate from the two timings above), since the ECO
bounds its useful skew by the latest register at the time of its pass
(611.6 ps on the flow's extraction) rather than by the insertion target.
Running the trim first, and bounding the useful skew by the lower of the
two, covers both. The ECO's slew
pass should size up a driver whose loads it leaves. The macro hold fault
needs an RTL change and a bench step (runs/release-1.0.rst).
