=======================================
tile-02: first tile placement with scan
=======================================

This run took sge_tile through the floorplan (own outline, macro and pin
placement, scan swap, taps, grid) and timing-driven global placement, with
the scan segments stitched after it. It fixed the floorplan that the later
runs keep.

Outline and utilization
-----------------------

The outline script sized the tile from the synthesized netlist as follows.

::

  tile outline: cells 5482.7 um2, scan growth 423.6 um2 (5811 flops),
                taps about 3920 (114.3 um2), macros 5407.2 um2
  tile outline: die 161.568 x 135.000 um (ratio 1.197)
  floorplan utilization: 53.76% (cells 45158, 5907.3 um2; taps 3447, 100.5 um2;
                macros 5407.2 um2; core 21233.1 um2)

Macros, pins and scan
---------------------

The layout picture after global placement shows the walker's cells between
the even and odd nonzero macros and under the pointer macro, and each bank
pair's logic in the channel between its two regfiles, so every macro's pin
edge faces its logic. The port pins stayed where the floorplan put them: the
io placement step found no pin to place (PPL-0002, 0 I/O). The north band
between the broadcast and drain pins and a pocket south of the lanes are
thinly filled, which suits the 54% target.

::

  scan_stitch: tile level, 5811 scan flops, 16 segments from the north edge
  scan_stitch: segment lengths 363 to 364

Timing at global placement
--------------------------

The worst setup paths at SS (ideal clock, placement parasitics) were all
scan_en loads. The flow SDC leaves scan_en free on core_clk with the tile's
60% input budget, and its distribution tree of five buffers took 383 ps.

::

  u_accumulator.g_bank[2].u_bank.u_add.s1_exp[2]$_DFF_P_/SE  1019.2 1049.7  -30.6 (VIOLATED)
  worst slack max -30.6
  tns max -1301.4

With scan_en cut in a scratch session, the worst functional path had
+10.0 ps. It starts at the tile's transposed register, which fans out through
about 360 ps of buffers to all eight banks' adders. Replicating that register
per bank in the RTL would return most of it.

=============================  ========
Figure                         Value
=============================  ========
Setup WNS, all paths           -30.6 ps
Setup WNS, functional only     +10.0 ps
Hold WNS (ideal clock)         -12.4 ps
=============================  ========

The scan_en tree met timing in the next runs once placement moved, and the
resizer handles it at repair, so nothing was changed in the flow.
