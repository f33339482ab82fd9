=====================================================================
Release run for 1.0 from a clean checkout
=====================================================================

Release 1.0 is commit 2c8ff03. Its release run rebuilt both levels from a
clean clone of that commit with an empty build folder, and recorded the
tile signing off and the engine short of sign-off by two classes, with a
design fault in the shift workload that the run found. Two earlier release
runs are kept below.

The run
=======

The clone at commit 2c8ff03 had build/ pointing at an empty cache folder.
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` started at 03:56 UTC on
2026-12-26 and ended at 07:59, 4 hours 3 minutes, with 9 steps passed and 3
failed. The engine's flow also ran from placement to global routing in a
separate build folder beside the tile's build, and its databases were
byte-equal to the release build's (runs/engine-31.rst). The steps are
listed below.

=====================  ==========  ========  =============================================
Step                   Result      Length    Figures
=====================  ==========  ========  =============================================
tile                   pass        4,267 s   tile-15; final netlist equal to tile-13's and
                                             tile-14's (MD5)
abstract-tile          pass        107 s
signoff-tile           PASS        1,565 s   SIGNOFF PASS, 28 checks; the figures written
                                             with --record equal tile-14's
signoff-tile-shift     pass        658 s     IR drop 0.066%, 25.0 mW
engine                 pass        5,816 s   engine-31, runs/engine-31.rst
signoff-engine         FAIL        3,228 s   SIGNOFF FAIL, 27 passed; electrical failed
                                             (slew), slack open (setup -14.5 ps)
signoff-engine-shift   FAIL        182 s     the shift workload fails its result check on
                                             the final netlist; power and IR not measured
netsim                 pass        1,848 s   chain shift at FF and SS, reset run
scan-chains-compare    pass        50 s      30,152 elements agree
scan-enable-settle     pass        556 s     880.0 ps at SS, 598.7 ps at FF
shift-power            pass        1,042 s   busiest window 3,148 events and 229 mA from
                                             VDD at FF as built (11,011 and 962 mA without
                                             the offsets), estimates
checks-final           FAIL        1,137 s   flat timing setup -14.5 ps at SS; clock
                                             report, stagger spacing, check-vt, floorplan,
                                             scan report and scan false paths pass
=====================  ==========  ========  =============================================

Both levels' figures were written to runs/signoff.csv (--record); the tile's
are unchanged.

Engine sign-off
===============

The engine's sign-off passed 27 checks, among them hold (+6.3 ps at FF in
every mode), clocks (port register skew 26.3 ps, clock slew 53.5 ps at TT),
IR drop in function (1.547% at 378.2 mW), gate simulation (24 of 24),
mutants (27 of 30, 19 of 20 in control), routing, DRC and LVS. It failed
two:

- slack, setup at SS in func and mbist, -14.5 ps at 4 of 13,102 endpoints,
  u_bist.fold_tile[1] into the BIST failure record (record_element[0..2],
  record_macro[0]) in the west strip. Timed on the flow's extraction of the
  ECO's layout, the same paths read +2.9 ps before the clock trim and
  -14.5 ps after it: the trim's five swaps in the west strip's branch moved
  their capture clock 17.4 ps earlier. The trim judges arrivals and skew
  alone (runs/engine-31.rst);
- electrical, slew over 0.32 ns at 9 pins at SS, 7 at TT and 19 at FF, the
  worst 0.330 ns at SS and 0.341 ns at FF: the B pins of the output buffer's
  write data multiplexer (AOI21x1) on the net of buffer place4854, which
  drives 64 or more of them, and that buffer's input. The ECO listed these
  pins and left them because their driver lies near.

Shift workload
==============

The shift workload's run on the final netlist (make signoff-engine-shift)
stopped with 22 beats of Y0 wrong after the shift and reset, at the bench's
seed 3. Runs of the same compiled model at seeds 1 to 5 failed at seeds 3,
4 and 5, and engine-30's model failed at seed 2 alone, so the failure
depends on the data that the shift leaves in the flops. Traced edge by edge
on the netlist model, the top's macro hold clears at the first functional
edge when the shift leaves u_clocking.core_rst (a scan flop) at 1. The
reset has not yet reached the BIST, whose shifted state is running, and it
writes the first March C+ element (0, ascending) into vector half 0 at
address 0, or 0 and 1. Held at 1 until the reset is released (a bench
force), the hold blocked those writes, and seeds 3, 4 and 5 passed. The tile
has the same fault, shown on its RTL with the reset register and the BIST
start set as a shift could leave them. The RTL bench cannot show it, since
the RTL has no chains. It needs an RTL change, to clear each hold only on a
reset indication that no shift can load, with a bench step that sets the
registers a shift loads before the clocks restart.

Hand-off
========

The hand-off steps ran in the same clone after ``make signoff``, at commit
32422c2, whose changes since 2c8ff03 touch only the hand-off scripts and
the integration notes. ``make handoff HANDOFF_ENGINE_LAYOUT=engine-31
HANDOFF_TILE_LAYOUT=tile-15`` passed and wrote the 28 files of its
manifest: the GDS holds the tile four times, equal to the tile's own, and
the LEF check passed. The checkout's working tree then held the run's
runs/signoff.csv, signoff/pending and pictures, which the manifest notes as
"+ working tree". ``make handoff-check`` passed at SS and FF: 2,472 arcs a
corner within 10 ps, the worst 2.3 ps at SS and 1.9 ps at FF (mbist_done's
clock-to-output), with each early clock-to-output arc set against the early
view. The 8 early input-to-output arcs from core_rst_n and cfg_rst_n are
not compared, since flat timing has no early path through their hold false
path.

Release bars
============

``signoff run signoff/sge_tile.toml --release -j 4`` (into its own folder,
beside the engine's build): SIGNOFF PASS with 29 checks passed, the record
check among them. ``signoff run signoff/sge_engine.toml --release -j 8``
(into its own folder, with the pending rows of engine-31's misses): SIGNOFF
FAIL with 28 checks passed, the record check among them (23 figures within
their bounds of runs/signoff.csv). Slack and electrical failed, their misses
being open where the release bars allow nothing open. The shift workload's
rows (power and IR drop in shift) read OPEN in a run of those two checks
alone.

Differences from the README
===========================

None. The README's figures were written from this run.

Earlier release runs
====================

First release run
-----------------

The checkout was laid anew on a new machine with no build products, and
build/ pointed at an empty cache folder. ``make engine NUM_CORES=8`` started
at 15:57 UTC on 2026-12-25 at commit 39270f3 and built the tile to its
views; it was stopped at 17:18 as the engine's synthesis began, and ``make
signoff SIGNOFF_FLAGS=--record`` took over at commit 865a4f5, whose changes
touched no stage's inputs (the tile's stages were up to date by their
digests, and the engine's results were removed, so that the engine was built
wholly by make signoff). The tile's build ran beside a CI run.

=====================  ==========  ========  =========================================
Step                   Result      Length    Figures
=====================  ==========  ========  =========================================
tile, abstract-tile    pass        80 min    built before make signoff took over
signoff-tile           PASS        1,800 s   SIGNOFF PASS, 28 checks; every figure
                                             equal to tile-13's (tile-14)
signoff-tile-shift     pass        549 s     IR drop 0.066%, 25.0 mW
engine                 pass        5,842 s   engine-27, runs/engine-27.rst
signoff-engine         FAIL        3,014 s   SIGNOFF FAIL, 23 passed; routing, drc,
                                             lvs, slack, clocks and electrical failed
signoff-engine-shift   pass        428 s     IR drop 0.729%, 114.6 mW
netsim                 pass        1,444 s   chain shift at FF and SS, reset run
scan-chains-compare    FAIL        13 s      no scan description of the final
                                             databases on a clean build
scan-enable-settle     pass        440 s     823.4 ps at SS, 555.3 ps at FF
checks-final           stopped     --        when the layout fault was found
shift-power            stopped     --        when the layout fault was found
=====================  ==========  ========  =========================================

Faults found and fixed
----------------------

- The clock trim wrote the database of the session that had extracted it,
  and the final layout carried router faults over the whole top (routing,
  drc and lvs at sign-off). Commit 3a0e1d6 splits the trim into a stage of
  its own with a measuring and an applying session (runs/engine-27.rst).
- scan-chains-compare needs the scan description of the final databases,
  which nothing wrote on a clean build. It now writes it first (3a0e1d6);
  run again on engine-27 it passed.

After the fix
-------------

The route stage's digest lost the trim's script, which now has a digest of
its own. The ECO's database of this run was kept: its reroute session, the
last command of the route stage, was run again to write 5_5_eco.odb, and
``make engine`` then ran the trim's two sessions, the finish and the GDS
(engine-28, runs/engine-28.rst). The final netlist is the same file as
engine-27's (equal MD5). Sign-off, the checks on the final layout, the
scan_en settle time, the chain compare, the shift workload and the shift
power analysis ran again on engine-28; the netlist simulations of this run
stand for it.

================================  ==========  ===================================================
Step on engine-28                 Result      Figures
================================  ==========  ===================================================
signoff-engine (--record)         FAIL        23 passed; slack, clocks, electrical open; routing,
                                              drc and lvs failed only on engine-27's pending rows,
                                              whose checks passed (rows removed)
checks-final                      FAIL        clock report 638.8 ps and 142.4 ps, stagger at FF
                                              221.4 ps, flat timing as sign-off; the other five
                                              checks passed
scan-enable-settle                pass        823.4 ps at SS, 555.3 ps at FF
scan-chains-compare               pass        30,152 elements equal
signoff-engine-shift              pass        IR drop 0.729%, 114.6 mW
shift-power                       pass        busiest 50 ps window at FF 2,968 events and
                                              235 mA from VDD (estimates), 10,443 and 902 mA
                                              without the group offsets; at SS 2,614 and
                                              212 mA, 11,222 and 547 mA
================================  ==========  ===================================================

The README of that time took its figures from this run.

Hand-off
--------

``make handoff`` wrote the 25 files of its manifest from engine-28 and
tile-14 and passed: the GDS holds the tile four times, equal to the
tile's own, and the LEF check passed its 15 checks, the M8 and M9 supply
pins among them. ``make handoff-check`` failed at SS and FF: every setup,
hold and late arc agreed with flat timing within 10 ps (6.1 ps at SS and
6.7 ps at FF the worst), and every early clock-to-output arc was outside,
since the views carry the late arc alone (17.9 to 71.6 ps at SS, 9.5 to
37.2 ps at FF).

Release bars
------------

``signoff run signoff/sge_tile.toml --release -j 4`` (into its own folder,
beside the engine's runs): SIGNOFF PASS with 29 checks passed, the record
check among them. ``signoff run signoff/sge_engine.toml --release -j 4``
(into its own folder, after the pending rows of the passing classes were
removed): slack, clocks and electrical failed, their misses being open
where the release bars allow nothing open, and every other check that had
ended passed, routing and lvs among them; DRC and the mutants had not
ended when this record was written, and their result is not known here.

Second release run (stopped)
----------------------------

A second release run started at 22:11 UTC on 2026-12-25 from a fresh clone
of main at commit 9a82928 with an empty build folder (``make signoff
SIGNOFF_FLAGS=--record NUM_CORES=8``), beside engine-29's build. The clone
was brought to commit 9ce6b58 before its engine step began; the commits
between them changed only the engine's flow, which the tile does not read.

=====================  ==========  =======  ========================================
Step                   Result      Length   Figures
=====================  ==========  =======  ========================================
tile                   pass        3,438 s  final netlist equal to tile-14's (MD5)
abstract-tile          pass        67 s
signoff-tile           PASS        1,247 s  SIGNOFF PASS, 28 checks; the 20 figures
                                            written with --record equal tile-14's
signoff-tile-shift     pass        480 s
engine                 stopped     --       in its detailed route, about 00:05 UTC
=====================  ==========  =======  ========================================

The engine step was stopped once sign-off on engine-29's first ECO form had
failed (runs/engine-29.rst): the run would have rebuilt that form, which
the flow no longer has, and its cores were needed for the second form and
engine-30. No release was named.
