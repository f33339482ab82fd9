==================================================
tile-04: tile through detailed placement and views
==================================================

This run rebuilt sge_tile after an RTL update, through detailed
placement and wrote its abstract views (LEF, and Liberty for the slow and the
fast corner, each corner in a session of its own) from 3_place.odb for the
first engine runs.

Cell counts
-----------

The counts per stage are listed below.

====================================  =======
Stage                                 Cells
====================================  =======
Synthesis (11 macros included)        47,627
Floorplan, after scan swap            47,631
Global placement                      45,806
Detailed placement                    45,812
====================================  =======

The tile is 1.8 times its planned 26,000 cells, with 6,406 flip-flops. Four
tiles and the top (27,950 cells at synthesis) come to about 211,000 cells
against the specification's 120,000, before the clock tree and hold repair
add their share. This bears on the lane count, which the plan sets from the
first placed netlist. The drop from synthesis to placement is ABC's buffers,
which timing-driven placement removes.

Outline and timing
------------------

::

  tile outline: die 164.160 x 137.160 um (ratio 1.197)
  floorplan utilization: 53.72% (cells 47631, 6270.7 um2; taps 3487, 101.7 um2;
                macros 5407.2 um2; core 21928.3 um2)
  scan_stitch: segment lengths 400 to 401

The figures at SS with ideal clocks are listed below. Hold is before any
clock tree or hold repair.

==========================  ==============  ==================
Figure                      Global placem.  Detailed placement
==========================  ==============  ==================
Setup WNS                   +28.8 ps        +26.5 ps
Setup TNS                   0               0
Hold WNS                    -12.1 ps        -12.1 ps
SLVT share                  7.6%            7.6%
Utilization (placed)        53.26%          53.26%
==========================  ==============  ==================

The worst path is again the transposed register's fan-out into bank 2's
adder (s1_big), 442 ps to the first logic gate.

Not checked yet: clock tree, routing, congestion and IR drop. The views rest
on a placed database with ideal clocks, so the top's timing against them is
an estimate.
