===============================================
tile-08: first clock tree and route of the tile
===============================================

This run took sge_tile from tile-07's placement through the clock tree, the
post-tree repair, global and detailed routing, at commit b66fb80 with 6
threads in 38 minutes. It was started to see the tile's classes of violation
early, so nothing in the flow was changed for it.

The figures after each stage are listed below, at SS with placement or
global-route parasitics, from the flow's own reports.

=============================  ===========  =============  ==============
Figure                         After tree   Global route   Detailed route
=============================  ===========  =============  ==============
Setup WNS                      -84.6 ps     +0.9 ps        not timed
Hold WNS                       -316.8 ps    +14.7 ps       not timed
Setup skew                     112.6 ps     94.3 ps        --
Hold buffers inserted          2,119        392            --
Router violations              --           --             0
Global route overflow          --           0              --
=============================  ===========  =============  ==============

The first tree column is before the repair that post_cts.tcl runs with the
SDC read again. After repair the tile has 47,981 cells (taps left out), 10.1%
more than at placement, mostly the hold buffers counted above. Where they
sit (SRAM inputs or shift paths) was not read. Global routing used at most 36% of any layer (M2).

::

  M2   420332   151459   36.03%   0 / 0 / 0
  Total 2245735  485074  21.60%   0 / 0 / 0
  [INFO DRT-0199]   Number of violations = 0.

Not checked: timing with extracted parasitics, the clock's insertion delay
against its 250 ps share, the fast corner, GDS, DRC and LVS, and the whole
sign-off run. The engine was not routed.
