=====================================================================
engine-30: the stream output's counters held beside m_axis_tready
=====================================================================

engine-30 is engine-29's flow (commit a3b5a7a) with the stream output's
counters that read m_axis_tready held on the row at its pin's height
during global placement (engine_pre_global_place.tcl, ENGINE_PIN_REGISTERS
= m_axis_tready:u_stream_out.remaining* m_axis_tready:u_stream_out.slots*),
built from the floorplan on in a build folder of its own at 8 threads,
from a worktree at a3b5a7a with the change that commit a8c10f2 then made
(a8c10f2 words the config's comment differently; comment lines are not part
of a stage's digest). On engine-29 the placer had drawn those counters to
the west strip, about 415 um from the pin, and sign-off read setup
-30.0 ps at SS at 8 of them (-39.7 ps at 14 with the ECO's first form),
with eight repeaters, 290 ps, between the pin and the counters' logic.
engine-15's trial of the same hook, on the tree builder's single tree and a
12% track reserve, had stopped at global routing on congestion at the
spine's east end (runs/engine-15.rst).

Stages
======

Global placement held 13 registers (10 of remaining*, 3 of slots*) on free
sites of the row at the pin's height, and the failure flags moved as on
engine-29.
After the tree's repair the flow's estimates read setup -36.5 ps and hold
+12.0 ps at SS and FF (engine-29: -19.2 ps and +12.0 ps), with 5,178 hold
buffers (4,793). Global routing ended without overflow; its repair left
setup -1.6 ps at SS at 5 endpoints, the worst s_axil_wready (engine-29:
-20.8 ps at the stream output's remaining count), and put in 156 hold
buffers.
The counters were held on the row at the pin's height (y = 190 um), but at
x = 18 to 34 um, in the west strip: the hook orders the rows by height
alone, and the first row at the pin's height is the west strip's. They
stayed there after detailed placement.

Detailed routing took 41.5 minutes and ended with 0 violations. The
post-route ECO (the second form of engine-29's) read setup -26.4 ps at SS
at 122 endpoints and hold +0.6 ps at FF on the route's extraction; it
added 14 useful skew cells, 39 cells to SLVT, three clock pin buffers and
hold buffers, 544 cells, in 1,574 s with 0 router violations, and read
setup +2.3 ps at SS and hold +2.9 ps at FF after. Top cells, without taps
and fill: 28,627 placed, 36,398 after the tree (5,178 hold buffers),
36,566 after global routing (5,334), 37,110 at the end (5,860).

The clock trim read the branches at 485.2 to 606.5 ps (skew 121.4 ps, the
latest tile 1's registers, the earliest the east strip's) and made 17
swaps: 14 delay cells of tiles 0 and 1, the west strip and the east strip
to SLVT, and the east strip's root and two upper buffers to LVT, ending at
491.1 to 580.2 ps, skew
89.0 ps and insertion 580.2 ps on the flow's extraction.

Sign-off
========

``signoff run signoff/sge_engine.toml -j 8 --record`` in its own build
folder:

- slack: setup -5.6 ps at SS in func and mbist, 3 of 13,102 endpoints,
  m_axis_tready into the stream output's remaining count (13.2 ps in all);
  hold passes at FF in every mode;
- clocks and electrical: every check passes;
- slack, clocks and electrical also failed on engine-28's pending rows
  under which nothing else failed.

Checks on the final layout
==========================

make checks-final (flat, with sign-off's extraction of both levels) failed
one of its eight checks:

- clock-report: insertion delay 588.9 ps at u_stream_out.m_axis_tlast
  (limit 595 ps) and skew 89.0 ps, 499.9 to 588.9 ps (limit 100 ps), both
  met; the tiles' registers at 525.0 to 579.1 ps. The SRAM clock pins came
  at 551.8 to 605.0 ps, the latest the output buffer's macro, behind the
  ECO's useful skew; the report's limits count flops. At TT (make
  clock-report-corners) 397.8 to 474.2 ps (76.4 ps), at FF 340.4 to
  415.9 ps (75.5 ps);
- stagger spacing at FF: 251.0 ps between groups 0 and 1 (limit 250 ps),
  280.5, 292.5 and 304.9 ps between the tiles, 2,186.6 ps from group 4 to
  group 0 of the next cycle; at SS 521.5 ps at the least (both pass);
- flat timing: setup -11.9 ps at SS in func and mbist at 6 endpoints, all
  from m_axis_tready into the stream output's counters (remaining[2],
  remaining[8], remaining[4], slots_free, remaining[7] and one more); hold
  +0.6 ps at FF; shift and capture pass at SS and FF (failed);
- check-vt: tile 5.93%, top 6.40% SLVT; the floorplan checks, the scan
  report (16 chains of 1,880 or 1,881 flops) and the scan false-path check
  pass.

A first run of these checks, started while the tile's sign-off results
were missing from this build folder, read the tiles from the flow's
extraction and gave the same clock report and stagger figures.

make scan-enable-settle read 824.3 ps at SS and 575.7 ps at FF (the
latest scan flop SE pin; the clock gates' SE pins 756.0 and 480.6 ps), and
the shift workload's sign-off (make signoff-engine-shift) gave 0.771% of
IR drop at 114.6 mW. The netlist simulations, the chain file, the shift
power analysis and the hand-off views were not run on engine-30.

The whole sign-off ran twice. The first run, in a build folder that held
no sign-off of the tile, also failed levels (no run of the tile's own had
judged its GDS) and counted the top's power alone (23.8 mW); the tile's
sign-off results were copied into the folder and the run repeated:
SIGNOFF FAIL with 26 checks passed, slack failing as above and clocks and
electrical only on engine-28's stale pending rows. Power 378.6 mW and IR
drop 1.811% in function, port register skew 38.3 ps, clock slew 55.4 ps
at TT, mutants 27 of 30 and 19 of 20 in control, gate simulation 24 of 24,
routing, DRC (the deck on 256 of 1,276 windows) and LVS passed. The
figures were written to runs/signoff.csv (--record).
