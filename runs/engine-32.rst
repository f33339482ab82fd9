======================================================================
engine-32: the macro hold change, the trim ahead of the ECO
======================================================================

engine-32 is the engine of a full rebuild after the macro hold change
(runs/macro-hold.rst), with tile-16 (runs/tile-16.rst). It is not a
release. ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` started from a
clean clone at commit 4d31b24 with an empty build folder at 08:56 UTC on
2026-12-26. Three later commits came into the clone during the build, each
before the stage that reads it, and the build's stages are those that an
empty build at f7b4414 runs, in the same order, on the same inputs (the
stamps are content digests):

- b4f0b33 (the ECO's Vt swaps at ends under 5 ps), fetched at 09:57 while
  the engine's tree was built, before the route's digest was taken;
- f7b35eb (the tile's post-route Vt swaps), after the tile's sign-off had
  missed setup by 0.8 fs. The first ``make signoff`` was stopped with the
  engine's make held between steps, ``make tile abstract-tile`` ran the new
  stage (the four timing views and the LEF came out byte-equal), and the
  engine's make then went on to its finish with the new tile GDS;
- f7b4414 (the blocked reroute below), after the ECO's reroute had stopped
  on a router violation. The route's digest was renewed first and the
  reroute session run by hand, so that make found the stage current.

A second ``make signoff SIGNOFF_FLAGS=--record`` at f7b4414 (11:49 to
13:04 UTC) found every build stage current but the engine's finish, and
ran every sign-off step: 8 steps passed and 4 failed (signoff-tile on the
outline goal, signoff-engine, signoff-engine-shift on its two pending rows
alone, and checks-final).

Flow
====

Against engine-31 the flow has three changes: the clock trim runs on the
router's database ahead of the post-route ECO, the ECO's useful skew stays
under the trim's insertion target (585 ps) as well as under the latest
register, and the ECO's Vt swaps and hold buffer swaps take every setup end
under 5 ps at SS. Its slew pass cuts a net whose slow load lies near its
driver into groups, or moves its far loads to a buffer beside the driver.

Judgement before detailed routing
=================================

After the tree's repair the flow read setup +11.4 ps at SS and hold
-23.2 ps at FF (u_stream_out.g_skid[1].stored_data[189]/SI, 315 hold
buffers added). The repair after global routing ended at setup +10.7 ps
(the worst at s_axil_wready) and hold +12.0 ps with 282 more hold buffers,
and global routing had no overflow. Top cells without taps, fill and
macros are listed below against engine-31.

=====================  ================  ================
Stage                  engine-32         engine-31
=====================  ================  ================
Placed                 28,404            28,610
Clock tree             36,445 (5,554)    36,228 (5,129)
Global route           36,747 (5,836)    36,309 (5,210)
Final                  37,225 (6,306)    36,363 (5,260)
=====================  ================  ================

The figures in parentheses are hold buffers.

Route, trim and ECO
===================

Detailed routing took 36 minutes and left one short on M6:

.. code-block:: text

   violation type: Short
       srcs: inst:u_tile2 net:net12443
       bbox = (374.7730, 154.0480) - (374.9760, 154.0800) on Layer M6

net12443 joins two hold buffers, from the spine under tile 2's corner
(373.8, 147.5 um) to the east strip (382.0, 152.4 um). It runs up M7 over
the tile's corner, where the tile's LEF has no M7 obstruction, and drops
to M6 at x = 374.8 um, inside the M6 obstruction, which ends 0.86 um short
of the tile's east edge.

The trim on the route's extraction read 493.0 to 606.4 ps (skew 113.5 ps)
and after 17 swaps 493.6 to 588.5 ps (94.9 ps). It stopped there because
its latest and earliest registers were both in the east strip: the stream
output's data registers stand behind the output gate and its delay cell
(clock_delay_gate_55866, 76 ps on the trim's extraction), about 75 ps after
the strip's earliest registers, which no branch swap moves apart.

The ECO read setup -15.5 ps at SS at 5 endpoints and hold +2.4 ps at FF,
and left +2.6 ps and +4.3 ps on its own extraction: one useful skew cell,
31 SLVT swaps, one net cut into load groups, two clock pin buffers and 478
cells in all, mostly hold buffers. Its route kept the short, and the
reroute's whole detailed route of every net (64 iterations, 21 minutes)
ended with it too, which stopped the stage. Commit f7b4414 first routes
the nets named in the ECO's violations again with the marker's layer and
the one above blocked 1.5 um around it: after two iterations no violation
was left (16 minutes), and no ECO net was a detour.

Sign-off
========

``make signoff-engine`` (``signoff run signoff/sge_engine.toml -j 6
--record``) passed 25 checks and failed four. Slack and electrical failed
only on their pending rows, which nothing failed under any more:

.. code-block:: text

   fail pending/setup/*/SS: nothing fails under the pending row sge_engine:slack:setup/*/SS: remove the row
   fail pending/slew/*/*: nothing fails under the pending row sge_engine:electrical:slew/*/*: remove the row
   fail sge_tile: no run of its own has judged this GDS; see 'signoff help levels'
   fail die_area_um2/min: 1.2457e+05 (at least 1.25e+05)

Levels failed because the tile's own run failed on its outline goal, and
the outline goal because the engine's outline follows the tile's
(432.000 by 288.360 um, runs/tile-16.rst). With the pending rows of the
outline goals and of the tile's level, ``signoff run --only
placement,goals,levels`` reads both items open. The figures are below.

=====================================  ==============================
Figure                                 engine-32
=====================================  ==============================
Setup, SS, func and mbist              +2.0 ps (core_rst_n to m_axis_tvalid)
Hold, FF, every mode                   +4.3 ps
Port register skew                     36.5 ps
Clock slew at TT                       46.4 ps
IR drop, function                      1.550%
Gate simulation                        24 of 24
Mutants                                pass
DRC, LVS, routing                      pass
Shift workload (power and IR in shift) 114.4 mW, 0.721%, its result
                                       check passes
=====================================  ==============================

Sign-off's power figure at the top, 23.4 mW, leaves out the tiles, whose
own run did not pass; engine-31 read 378.2 mW with them. The shift run
failed only on its two pending rows, which the macro hold change closed.
The setup and hold slacks are short of the 5 ps that the flow aims to keep
at sign-off.

Checks on the final layout
==========================

The clock report, from the sign-off extraction of both levels, read the
top's registers at 502.5 to 616.7 ps and the tiles' at 531.7 to 576.2 ps:
insertion 616.7 ps at u_reduce.g_tile[2].g_entry[6].stored[13] (limit
595 ps) and skew 114.2 ps (limit 100 ps), both failed. The stagger spacing
at FF read 232.2 ps between the top and tile 0 (limit 250 ps), with the
same register as group 0's latest, and 291.2, 292.4 and 300.5 ps between
the tiles. The register is behind one of the ECO's two clock pin buffers,
which it put below tile 2's reduction gates, whose clock pins read 71.2 and
74.7 ps at SS against its 62 ps: a level under arrivals that the trim had
already balanced, after the trim. The three misses share that cause.

=============================  =======  ==================================================
Check                          Result   Figures
=============================  =======  ==================================================
Clock report                   fail     insertion 616.7 ps, skew 114.2 ps (502.5 to 616.7 ps)
Stagger spacing at FF          fail     232.2 ps (0-1), 291.2, 292.4 and 300.5 ps
Stagger spacing at SS          pass     494.3 ps at the least (0-1)
Flat timing                    fail     setup -4.7 ps at SS in func and mbist (2 ends,
                                        m_axis_tready into the stream output's
                                        remaining count and done); hold pass
check-vt                       pass     tile 4.85%, top 6.22% SLVT
Floorplan, scan report, scan   pass     16 chains of 1,880 or 1,881 flops; the
false paths                             floorplan check at f7b4414 had no outline
                                        check yet, and 3a8766f's fails these layouts
Chain shift, reset run         pass     at FF and SS, 16 chains (make netsim)
Chain file compare             pass     30,152 elements agree
scan_en settle                 --       924.1 ps at SS, 624.2 ps at FF
=============================  =======  ==================================================

Next
====

Two causes are left, and the committed flow addresses both, but no build
of it has run:

- the outline, fixed at 162.000 by 135.000 um for the tile from commit
  3a8766f;
- the ECO's clock pin buffers. From commit 51e70eb, a clock pin over the
  ECO's limit gets a copy of its net's driver beside it, on the driver's
  own input, so that its registers keep their depth in the tree, and from
  94338e6 the setup Vt swaps run again after the slew pass.

Both ECO changes ran as trials of the ECO session on this build's trimmed
route (in a copy of its build folder), judged on the ECO's own extraction
only, with no reroute session, finish or sign-off:

=====================================  ============  ============  ============
ECO after                              engine-32     copies        copies, late swaps
=====================================  ============  ============  ============
Setup at SS (ends)                     +2.6 ps (0)   -1.1 ps (5)   -1.2 ps (1)
Hold at FF                             +4.3 ps       +5.6 ps       +5.6 ps
Cells added                            478           384           384
Router violations of the ECO's route   1             0             0
=====================================  ============  ============  ============

With the copies, the ICG clock pins of tile 2's reduction gates read 12.8
to 20.6 ps of slew at SS, and u_reduce.g_tile[2].g_entry[6].stored[13]
about 492 ps on the ECO's extraction, inside the east strip's span, where
the buffers had put it at 616.7 ps at the clock report. The one end left
at -1.2 ps was not traced.
