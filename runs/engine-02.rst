=================================================
engine-02: first engine placement, tiles as views
=================================================

This run took sge_engine through its floorplan and timing-driven global
placement, with the four tiles as hardened macros from the views of run
tile-04 (placed tile, ideal clocks).

Floorplan
---------

The outline comes from the tile's size, the two strips and the channels, at
an aspect ratio of 1.5.

::

  engine outline: tile 164.160 x 137.160 um, strips 40 and 55 um, channel 12 um
  engine outline: die 437.184 x 291.600 um (ratio 1.499), core 0.864 2.430 436.320 289.170
  engine floorplan: spine 11.976 um, column channel 11.664 um, west strip 40.176 um,
                    east strip 55.296 um
  floorplan utilization: 79.06% (cells 27944, 4236.0 um2; taps 7630, 222.5 um2;
                    macros 94262.2 um2; core 124862.7 um2)

Utilization here counts the tiles as macros, so it mostly reflects the tile
array. The top's own cells fill about 3% of the core.

Timing at global placement
--------------------------

The cell count in the table is the top's synthesized count. The figures are
at SS with ideal clocks.

==================================  ============
Figure                              Value
==================================  ============
Setup WNS, all paths                -326.0 ps
Setup TNS, all paths                -680,446.6 ps
Setup WNS, functional paths         -155.9 ps
Setup TNS, functional paths         -4,894.8 ps
Hold WNS                            -13.3 ps
==================================  ============

The worst paths overall were scan paths timed at 900 MHz: the scan hops into
u_tile0/scan_in (-326.0 ps) and scan_en to the SE pins of every scan flop,
which the flow SDC gives half the core_clk period as its input delay. These
paths run at 250 MHz in shift mode, so the functional figure was read with
them cut in a scratch session. The worst functional path was the last stage
of the reduction adder (u_reduce.u_sum_low), whose SDFHx1 register drove a
fan-out of 8 over a long wire (360 ps clock to QN), left for the resizer.
