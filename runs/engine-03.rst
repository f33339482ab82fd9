========================================
engine-03: legalization around the tiles
========================================

Detailed placement of the engine failed twice after engine-02.

Buffers over the tiles
----------------------

::

  [INFO DPL-0034] Detailed placement failed on the following 33 instances:
  [INFO DPL-0035]  wire5314
  [ERROR DPL-0036] Detailed placement failed.

The 33 cells were buffers that timing-driven placement and repair_design put
on straight lines between distant pins, for example a scan segment of the top
running from the south pins at the southwest corner to u_reduce in the east
strip along the engine's south edge, over u_tile0 and u_tile3. No row lies
within the legalizer's default reach of the tiles' interior. The engine's
DETAIL_PLACEMENT_ARGS now allow -max_displacement {200 160} um, enough to reach
the spine or a strip from anywhere over a tile.

End caps in the column channel
------------------------------

::

  [WARNING DPL-0004] Placed in rows check failed (2038).
  [ERROR DPL-0033] detailed placement checks failed.

The failing instances were all end caps (PHY_EDGE_ROW_*) in the 11.7 um
channel between the tile columns, which the floorplan had covered with a hard
placement blockage. The blockage takes the channel's sites out of the
legalizer's grid, but tapcell had already placed end caps there. The
blockage was removed, and the engine's row halo in x is now 6 um, so tapcell
cuts the channel's rows away on both sides. Rows there would have been under
14 um long and without taps in any case.

Result
------

Run engine-04 placed every cell legally. Its figures are at SS with ideal
clocks; the tiles are timed through their placed-tile views, so paths into
and out of the tiles are estimates.

==================================  ==============
Figure                              engine-04
==================================  ==============
Top cells, global placement         28,521
Top cells, detailed placement       28,645
Utilization (tiles as macros)       79.08%
Setup WNS, all paths                -206.8 ps
Setup TNS, all paths                -531,102.0 ps
Setup WNS, functional paths         0.0 ps
Hold WNS                            -13.6 ps
Spine cell density                  37.3%
==================================  ==============

The functional 0.0 ps is time borrowed by the scan lockup latches; the next
paths (u_bist.record_address) have +1.6 ps. The all-paths figures remain the
scan_en distribution, now 1.2 to 1.7 ns deep across the die, timed at half
the core_clk period. Congestion in the spine is not judged yet: global
routing has not run.
