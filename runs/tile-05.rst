=====================================
tile-05: first clock tree of the tile
=====================================

This run took sge_tile (RTL of run tile-04, grid with the smaller macro grid
halo) through the stock clock tree and the flow's post-tree repair: the flow
SDC read again with the tree built, then setup and hold repair at both
corners with a hold margin of 15 ps, then detailed placement.

Tree and repair
---------------

::

  [INFO CTS-0011]  Clock net "clk" for macros has 19 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 6406 sinks.
  [INFO CTS-0018]     Created 384 clock buffers.
  [INFO RSZ-0046] Found 2549 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1150 hold buffers.

The tree builder put the 19 macro clock pins on a tree of their own, three
buffers deep, and the registers on one five buffers deep. The figures below
are at SS with placement parasitics, and hold is with both corners loaded.

==============================  ===========
Figure                          Value
==============================  ===========
Cells after repair              50,740
Growth over detailed placement  +10.8%
Setup WNS                       +0.1 ps
Setup TNS                       0
Hold WNS                        +14.1 ps
Latest register clock arrival   342.0 ps
Earliest register arrival       214.4 ps
Setup skew (with uncertainty)   136.5 ps
SLVT share                      7.1%
==============================  ===========

Diagnosis
---------

The latest arrival is 92 ps over the plan's 250 ps inside the tile, and the
spread of 128 ps between registers is above the 100 ps allowed across the
hierarchy. The tree uses the platform's clock wire estimate (51 ohm/um), and
the macros hang on a tree of their own. The 2,549 hold endpoints were not
yet split into macro inputs, scan inputs and functional paths. The next clock
tree run sets the clock wire resistance from M5, moves the macro clock pins
onto the register tree after the tree is built, and checks insertion against
250 ps. Nothing here is routed, so the figures are estimates.
