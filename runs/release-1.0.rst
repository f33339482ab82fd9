=====================================================================
Release run for 1.0 from a clean checkout
=====================================================================

Release 1.0 has not been named. Its release run, recorded here, rebuilt
both levels from an empty build folder and found the engine short of
sign-off; the fault that the run found in the flow was fixed and the
engine finished again from its ECO's database (engine-28), which is still
short of it.

The run
=======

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
======================

- The clock trim wrote the database of the session that had extracted it,
  and the final layout carried router faults over the whole top (routing,
  drc and lvs at sign-off). Commit 3a0e1d6 splits the trim into a stage of
  its own with a measuring and an applying session (runs/engine-27.rst).
- scan-chains-compare needs the scan description of the final databases,
  which nothing wrote on a clean build. It now writes it first (3a0e1d6);
  run again on engine-27 it passed.

After the fix
=============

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

Differences from the README: none; the README's figures were written from
this run.

Hand-off
========

``make handoff`` wrote the 25 files of its manifest from engine-28 and
tile-14 and passed: the GDS holds the tile four times, equal to the
tile's own, and the LEF check passed its 15 checks, the M8 and M9 supply
pins among them. ``make handoff-check`` failed at SS and FF: every setup,
hold and late arc agreed with flat timing within 10 ps (6.1 ps at SS and
6.7 ps at FF the worst), and every early clock-to-output arc was outside,
since the views carry the late arc alone (17.9 to 71.6 ps at SS, 9.5 to
37.2 ps at FF).

Release bars
============

``signoff run signoff/sge_tile.toml --release -j 4`` (into its own folder,
beside the engine's runs): SIGNOFF PASS with 29 checks passed, the record
check among them. ``signoff run signoff/sge_engine.toml --release -j 4``
(into its own folder, after the pending rows of the passing classes were
removed): slack, clocks and electrical failed, their misses being open
where the release bars allow nothing open, and every other check that had
ended passed, routing and lvs among them; DRC and the mutants had not
ended when this record was written, and their result is not known here.

Second release run (stopped)
============================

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
