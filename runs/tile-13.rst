======================================================
tile-13: tile-12 rebuilt on a new machine
======================================================

tile-13 rebuilt sge_tile from an empty build folder with ``make abstract-tile
NUM_CORES=8`` at commit 61803e5, whose tile inputs are tile-12's, on a
machine that had none of the earlier build products. It ran from synthesis
to GDS and its three timing views in 57 minutes.

=======================================  =====================================
Check                                    tile-13
=======================================  =====================================
``signoff run signoff/sge_tile.toml      SIGNOFF PASS, 27 checks passed
-j 5 --record``
Setup, SS / hold, FF                     +2.966 ps / +10.4 ps
Power, functional workload               88.7 mW
Cells after synthesis                    45,126
=======================================  =====================================

Every figure that sign-off writes came out equal to tile-12's, so
runs/signoff.csv did not change.

``make tile-latency`` (scripts/tile_latency.tcl, the slow corner alone, on
the final database and its extracted parasitics) read the mean early clock
arrival at the tile's 5,985 register clock pins from its clock pin as
168.7 ps, from 150.1 to 187.5 ps. The engine's balancing had taken 123 ps,
tile-08's figure, since then; from engine-13 it takes 169 ps.
