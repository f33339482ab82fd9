==========================================
lanes: setting LANES from the placed count
==========================================

The plan sets the lane count (3 to 6) from the first placed netlist, to bring
the engine nearest 120,000 cells as placed. The first placed netlists give the
counts listed below (runs tile-04, tile-07 and engine-04, ideal clocks, taps
left out).

==========================  =============  ==============
Level                       Synthesis      Placement
==========================  =============  ==============
sge_tile, first walker      47,627         45,812
sge_tile, word walker       45,438         43,571
sge_engine top alone        27,950         28,645
Engine, four tiles and top  --             about 203,000
==========================  =============  ==============

The engine is about 1.7 times the plan's 120,000 cells at LANES = 4. Three
lanes would come nearest the target, but they would save only about 2,500
cells a tile, an estimate from the unit syntheses (one lane with its multiplier
is about 1,250 cells, and the walker at three lanes is 620 cells smaller), so
the engine would still be near 193,000. The cycle model gives 2.117 scatter
nonzeros per cycle at three lanes (python3 model/cycle_model.py), under the
specification's goal of 2.2, so three lanes would fail the throughput goal
while leaving the size target far out of reach.

LANES stays at 4, the smallest lane count that meets the throughput goal
(2.306 in the cycle model, 2.273 in the bench's workload run). The size target
is open. The counts come from the units themselves rather than from the lane
count: the eight FP32 adders of a tile (about 1,460 cells each), the walker
(8,216 cells), the lanes (4 x 1,250) and, at the top, six adders and the
2,048 drain buffer flops of the reduction.

The size is checked again after the first clock tree and hold repair, which
added 10.8% to the tile in run tile-05.
