======================================================================
engine-33: the rebuild on the frozen outline with the BIST reset fix
======================================================================

engine-33 is the engine of a full rebuild with tile-17 (runs/tile-17.rst).
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` started from a clean
clone at commit 93adc70 with an empty build folder at 00:56 UTC on
2026-12-27 and ran every stage and step in one pass, ending at 05:17 with
11 steps passed and one failed (checks-final). Against engine-32 it has
three changes:

- the BIST controller's run state is cleared by either reset, so that a
  register reset during a BIST run no longer leaves the register port
  closed (commit 82c818e). The record keeps the core reset alone;
- the frozen outlines, 162.000 by 135.000 um for the tile and
  432.864 by 288.900 um for the engine (commit 3a8766f);
- the post-route ECO's clock pin repair copies the net's driver beside the
  pins, and its setup Vt swaps run again after the slew pass (commits
  51e70eb and 94338e6).

The commits after 93adc70 change the walker only in logic generated at
five and six lanes. The flow's synthesized tile netlist at 043385c is the
same as this build's once the src attributes, which carry RTL line
numbers, are left out (MD5 a9f67de1 for both), and the top's RTL is
unchanged.

Judgement before detailed routing
=================================

After the tree's repair the flow read setup +10.1 ps at SS and hold
-7.5 ps at FF. The repair after global routing ended at setup +9.8 ps (the
worst at s_axil_wready) and hold +12.0 ps with 516 more hold buffers, and
global routing had no overflow. Top cells without taps, fill and macros are
listed below against engine-32, with hold buffers in parentheses.

=====================  ================  ================
Stage                  engine-33         engine-32
=====================  ================  ================
Placed                 28,358            28,404
Clock tree             36,669 (5,820)    36,445 (5,554)
Global route           37,197 (6,336)    36,747 (5,836)
Final                  37,255 (6,388)    37,225 (6,306)
=====================  ================  ================

Route, trim and ECO
===================

Detailed routing took 46 minutes and ended with no violation after its
sixth (stubborn) pass. The clock trim on the route's extraction read
486.9 to 608.8 ps (skew 121.8 ps, latest in tile 1) and after 14 swaps
485.7 to 587.1 ps (101.4 ps). It stopped there because its latest and
earliest registers were both in the east strip, which alone spans
486.9 to 588.4 ps:

.. code-block:: text

   clock trim: round 14, registers 485.7 to 587.1 ps, skew 101.4 ps, latest east, earliest east; ...
   clock trim: neither east nor east has a cell left to swap

The ECO read setup -19.0 ps at SS at 10 endpoints and hold -4.1 ps at FF
at 4, and left +8.1 ps and +6.3 ps on its own extraction: three useful skew
cells, 44 SLVT swaps and three clock pin buffers, each a copy of its net's
driver (at u_scan_hops.u_retime_7, at tile 2's reduction gates and at five
registers of u_reduce.g_pair[0]), 58 cells in all. Its route ended with no
violation (30 minutes for the ECO with its route), so the blocked reroute
did not run.

.. code-block:: text

   after    slow          8.1      0       13.9      0      0
   after    fast         82.6      0        6.3      0      0
   eco: 58 cells added (0 for slew, 0 extra for hold), 0 router violations, 1825 s

Synthesis to GDS took 99 minutes (the engine step, 5,951 s).

Sign-off
========

``make signoff-engine`` (``signoff run signoff/sge_engine.toml -j 6
--record``, 3,727 s) gave SIGNOFF PASS with 29 checks passed, the level
check on tile-17's passing run among them. ``make signoff-engine-shift``
passed power and IR drop under the shift workload, whose result check
passes on the final netlist.

.. code-block:: text

   SIGNOFF PASS sge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==============================  ==============================
Figure                                 engine-33                       engine-32
=====================================  ==============================  ==============================
Setup, SS, func and mbist              +7.5 ps (m_axis_tready to       +2.0 ps (core_rst_n to
                                       u_stream_out.remaining[6])      m_axis_tvalid)
Hold, FF, every mode                   +6.3 ps                         +4.3 ps
Slew, worst pin                        0.283 ns at SS                  pass
Port register skew                     52.5 ps                         36.5 ps
Clock slew at TT                       56.3 ps                         46.4 ps
IR drop, function                      1.628% (377.8 mW)               1.550%
Gate simulation                        24 of 24                        24 of 24
Mutants                                27 of 30, 19 of 20 in control   27 of 30, 19 of 20
DRC, LVS, routing                      pass                            pass
Shift workload (power and IR in        114.4 mW, 0.739%                114.4 mW, 0.721%
shift)
Outline                                432.864 x 288.900 um            432.000 x 288.360 um (fail)
=====================================  ==============================  ==============================

The port register skew is set by u_stream_out.m_axis_tdata[196], 52.5 ps
after the mean of the core_clk port registers, against a limit of 55.6 ps.

Checks on the final layout
==========================

``make checks-final`` failed three checks, two of them at the top's
core_clk tree in the east strip. The clock report, on the sign-off extraction of
both levels, read:

.. code-block:: text

   FAIL  core_clk insertion delay           598.6 ps at u_reduce.g_tile[1].g_entry[3].stored[0]$_DFF_P_/CLK (limit 595)
   FAIL  core_clk skew across hierarchy     103.9 ps, 494.7 to 598.6, earliest u_reduce.in_data[195]$_DFF_P_/CLK (limit 100)

The top's registers span 494.7 to 598.6 ps and the tiles' 538.4 to
590.7 ps. Both ends are the reduction's registers in the east strip: its
input registers are the top's earliest and its gated entries the latest.
The trim had left the strip at 485.7 to 587.1 ps on the route's
extraction, and its own spread is beyond what swapping the branch cells
above it can change. The stagger spacing at FF between the top and tile 0
read 245.6 ps (limit 250), its latest top register being the stream
output's u_stream_out.m_axis_tdata[196], the one that sets the port
register skew. Flat timing missed setup at m_axis_tready's port budget,
which it counts from a register near the mean of every register
(u_tile2/forward_tail[1]), where sign-off counts from the top's registers
alone and reads +7.5 ps on the same path.

=============================  =======  ==================================================
Check                          Result   Figures
=============================  =======  ==================================================
Clock report                   fail     insertion 598.6 ps, skew 103.9 ps (494.7 to 598.6 ps)
Stagger spacing at FF          fail     245.6 ps (0-1), 273.8, 285.4 and 286.1 ps
Stagger spacing at SS          pass     505.8 ps at the least (0-1)
Flat timing                    fail     setup -12.3 ps at SS in func and mbist (3 ends,
                                        m_axis_tready into u_stream_out.remaining[6],
                                        remaining[8] and the g_skid[1] gate); hold +3.4 ps at FF; shift and capture pass
check-vt                       pass     tile 4.88%, top 5.09% SLVT
Floorplan, scan report, scan   pass     both outlines as frozen; 16 chains traced
false paths
Chain shift, reset run         pass     at FF and SS, 16 chains (make netsim)
Chain file compare             pass     30,152 elements agree
scan_en settle                 --       926.1 ps at SS, 690.1 ps at FF
=============================  =======  ==================================================

Next
====

The clock report and the stagger spacing share the east strip's spread,
which the trim cannot narrow. Closing them needs the strip's own tree balanced, for example by
delaying the reduction's input registers or by moving the gated entries'
leaf buffers nearer their registers, and a new route and sign-off of the
engine. No such change has been made or tried.
