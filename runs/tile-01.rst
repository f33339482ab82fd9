=============================================
tile-01: threshold flavours at tile synthesis
=============================================

The first synthesis of sge_tile with the complete RTL ran with
ASAP7_USE_VT = LVT RVT SLVT, an empty adder map, SYNTH_ARGS = -noabc and
ABC's default (speed) script. The cell mix came out mostly RVT, with LVT only
in the flip-flops, against the plan's rule that LVT is the main flavour.

=======  =======  ======
Flavour  Cells    Share
=======  =======  ======
RVT      29,839   66%
SLVT      8,710   19%
LVT       6,939   15%
=======  =======  ======

ABC picks freely among all libraries it is given, and the first flavour in the
list only sets the flip-flops, tie cells and clock buffers. A second
synthesis with ASAP7_USE_VT = LVT SLVT (FLOW_VARIANT lvt, same RTL) gave the
mix below at almost the same size, so the tile and the top now use LVT SLVT.

==========================  ==============  ===========
Figure                      LVT RVT SLVT    LVT SLVT
==========================  ==============  ===========
Cells                       45,499          45,154
Chip area (um2, macros in)  10,810          10,780
LVT share                   15%             85%
SLVT share                  19%             15%
==========================  ==============  ===========

The SLVT share must stay at or under 28% of the cells at each level, so it is
read again after every repair stage. It was 6.4% after detailed placement
(run tile-03), because the placer's buffer removal takes out most of ABC's
SLVT buffers.
