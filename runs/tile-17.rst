======================================================================
tile-17: the tile on the frozen outline, signed off
======================================================================

tile-17 is the tile of the engine-33 build (runs/engine-33.rst), built by
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` from a clean clone at
commit 93adc70 with an empty build folder. Against tile-16 it has the
frozen outline of 162.000 by 135.000 um (commit 3a8766f) and the Vt
stage's slew swap (commit 94338e6). Its RTL is tile-16's.

Build
=====

Synthesis gave 44,545 cells, as for tile-16. Cells without taps and fill
are listed below against tile-16, with hold buffers in parentheses.

=====================  ================  ================
Stage                  tile-17           tile-16
=====================  ================  ================
Placed                 42,948            43,010
Clock tree             46,138 (2,480)    46,011 (2,291)
Routed                 46,762 (2,878)    46,414 (2,525)
=====================  ================  ================

Synthesis to GDS took 75 minutes. Detailed routing took 48 of them: the
router held 11 violations from its third optimization pass to its sixth
guides pass, and its seventh stubborn pass left none. The Vt stage read
this on the flow's extraction and swapped one cell:

.. code-block:: text

   tile vt: before, setup -9.4 ps at SS, hold 3.4 ps at FF
   tile vt: 0 cells swapped to SLVT
   tile vt: slew round 0, 1 drivers swapped to SLVT
   tile vt: 1 drivers swapped for slew, 43 slew pins left at SS

The stage's -9.4 ps is on scan_en, which the flow SDC leaves free in func
and sign-off holds by case analysis (runs/tile-16.rst). The 43 pins are
over the stage's own 290 ps at SS and under the kit's 320 ps.

Sign-off
========

``make signoff-tile`` gave SIGNOFF PASS with 28 checks passed, in 1,462 s,
and ``make signoff-tile-shift`` passed power and IR drop under the shift
workload (534 s).
The outline goal, which tile-16 missed, passed, and its two pending rows
and the engine's level row had come out ahead of this build (commit
bdcd309).

.. code-block:: text

   SIGNOFF PASS sge_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ===============  ===============
Figure                                 tile-17          tile-16
=====================================  ===============  ===============
Setup, SS (func and mbist)             +13.3 ps         +7.0 ps
Hold, FF                               +3.4 ps          +6.2 ps
Port register skew                     13.8 ps          17.5 ps
Clock slew at TT                       36.6 ps          42.0 ps
Clock latency, SS                      205.8 ps         202.4 ps
IR drop, functional workload           0.242%           0.233%
Power, functional workload             88.58 mW         88.5 mW
IR drop and power, shift workload      0.070%,          0.067%,
                                       24.9 mW          24.9 mW
Gate simulation                        24 of 24         24 of 24
Mutants                                93.3%, control   93.3%, control
                                       75%              75%
Die                                    21,870 um2       21,812 um2
=====================================  ===============  ===============

The hold slack is under the 5 ps that the flow aims to keep at sign-off.
The same figures came from an earlier build of commit bdcd309, whose RTL,
constraints and flow are those of 93adc70, on a machine that was later
replaced; that build's records were lost with it.
