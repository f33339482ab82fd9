# Wezen-SGE sparse GEMM engine

Wezen-SGE is a transpose-free sparse GEMM engine for a training accelerator.
One column-compressed copy of a BF16 weight block (16-bit row indices, up to
2,048 nonzeros in each of four tiles) serves both the forward product
y = W x and the transposed input-gradient product dx = W^T dy, with FP32
accumulation rounded to nearest even. The engine (sge_engine) holds four
copies of one hardened tile partition (sge_tile) and a top level with 256-bit
AXI4-Stream ports, 32-bit AXI4-Lite registers, double-buffered vectors, a
four-way FP32 reduction and March C+ memory BIST over its 47 SRAM macros. It
is built in ASAP7 for 900 MHz at the slow corner, with full scan on five
staggered shift clocks.

![sge_engine clock distribution](runs/sge_engine_clock.png)

The picture (make clock-picture) shows the routed engine's clock
distribution on engine-31: the trunks from the southwest corner up the west
strip and along the spine, the multiplexers and the stagger line where the
trunks reach the spine, and the region trees below them.

## Status

Release 1.0 is commit 2c8ff03. `make signoff` rebuilt both levels from that
commit in a clean checkout with an empty build folder (tile-15 and
engine-31, runs/release-1.0.rst), and the hand-off views were written from
those layouts at commit 32422c2, whose changes touch only the hand-off
scripts and documents. The tile signs off there (SIGNOFF PASS, 28 checks,
release bars 29). The engine does not: setup at SS misses by 14.5 ps, 9
pins miss the slew limit, and its shift workload fails through a design
fault of the macro hold, which the notes for integration describe.

The latest build, engine-32 with tile-16 at commit f7b4414
(runs/engine-32.rst and runs/tile-16.rst), is not a release. It carries the
RTL fix of the macro hold (runs/macro-hold.rst), the clock trim ahead of the
post-route ECO, the ECO's wider setup target and a post-route Vt swap stage
at the tile. At sign-off both levels pass every check but the outline goal
(and, at the engine, the level check that follows from the tile's run):
setup +2.0 ps at SS and hold +4.3 ps at FF at the engine, +7.0 ps and
+6.2 ps at the tile, no slew miss, and the shift workload passes on the
final netlist with 0.721% of IR drop. Three of the project's own checks
fail there: the clock report (insertion 616.7 ps, skew 114.2 ps), the
stagger spacing at FF (232.2 ps) and flat timing (setup -4.7 ps at SS).

The outline and the first two of these come from two causes, which the
committed flow addresses, though no build of it has run yet:

- the tile's outline, which the flow derived from the synthesized area,
  came out one width step narrower after the RTL change (161.568 um
  against the frozen 162.000 um), and the engine's with it. It is fixed in
  the flow from commit 3a8766f, and the floorplan check in CI now holds
  both outlines;
- two clock pin buffers that the ECO put below tile 2's reduction gates
  after the trim, which made their registers the top's latest and so fail
  the clock report and the stagger spacing. The ECO now puts a copy of the
  net's driver beside such pins, so that their registers keep their depth.

The flat timing miss is at m_axis_tready's port budget, which flat timing
counts from another register than sign-off (known weaknesses, below).

### Targets

Figures at SS (0.63 V, 100 C, 5% derate) unless a corner is named, from the
layouts named in each column. runs/runs.csv and runs/signoff.csv hold the
runs' figures, and runs/ a record of each run.

| Target | Limit | engine-32, tile-16 (f7b4414) | Release 1.0: engine-31, tile-15 (2c8ff03) |
|---|---|---|---|
| Scatter rate, slowest tile | at least 2.2 nonzeros per cycle | 2.273 | 2.273 |
| Job-to-job rate | reported only | 0.930 nonzeros per cycle | 0.930 |
| Testbench and coverage | every run passes; 90% lines and branches | every run passes; 100% at both levels | the same |
| Mutants | 26 of 30, and 14 of 20 in control | engine 27 of 30 and 19 of 20, tile 28 of 30 and 15 of 20 | the same |
| Tile sign-off | every check passes | SIGNOFF FAIL, 27 passed; only the outline goal fails (21,812 um2, limit 21,860 to 21,880), which is now a pending row | SIGNOFF PASS, 28; release bars pass, 29 |
| Tile slack, four modes | not negative | setup +7.0 ps, hold +6.2 ps at FF | +3.0 ps, +10.4 ps |
| Tile clocks | sign-off's clock checks | port register skew 17.5 ps, clock slew 42.0 ps at TT | 15.8 ps, 44.0 ps |
| Tile IR drop | at most 0.4% | 0.233% functional (88.5 mW), 0.067% shift (24.9 mW) | 0.227%, 0.066% |
| Engine sign-off | every check passes | SIGNOFF FAIL, 25 passed; slack and electrical failed only on pending rows that no longer fail, levels and goals on the outline | SIGNOFF FAIL, 27 passed; slack and electrical |
| Engine setup slack | not negative | +2.0 ps (core_rst_n to m_axis_tvalid) | -14.5 ps at 4 endpoints |
| Engine hold slack | not negative, SS and FF | +4.3 ps at FF | +6.3 ps |
| Engine slew | 0.32 ns | pass | 0.330 ns at 9 pins |
| Engine clock slew at TT | at most 60 ps | 46.4 ps | 53.5 ps |
| Engine port register skew | 5% of the period (55.6 ps) | 36.5 ps | 26.3 ps |
| Engine gate simulation | every run on both netlists | 24 of 24 | 24 of 24 |
| Engine DRC, LVS, routing | pass | pass | pass |
| Engine IR drop, function | at most 2% | 1.550% | 1.547% (378.2 mW) |
| Engine IR drop, shift | at most 2% | 0.721% (114.4 mW) | not measured: the workload failed its result check |
| Outline | tile 162.000 x 135.000 um, engine 432.864 x 288.900 um | tile 161.568 x 135.000, engine 432.000 x 288.360 (fail) | met |
| core_clk insertion delay | at most 595 ps | 616.7 ps (fail) | 585.0 ps |
| Skew across the hierarchy | at most 100 ps | 114.2 ps (fail) | 89.7 ps |
| Stagger spacing, rising edges | at least 250 ps, FF and SS | FF 232.2 ps between the top and tile 0 (fail), 291.2 to 300.5 ps between the tiles; SS 494.3 ps | FF 278.8 ps; SS 519.8 ps |
| Flat timing, four modes, SS and FF | not negative | setup -4.7 ps at SS in func and mbist (fail); hold pass | setup -14.5 ps (fail) |
| SLVT share | at most 28% a level | tile 4.85%, top 6.22% | 5.93%, 6.40% |
| Chain shift and four-state reset on the final netlists | pass | pass at FF and SS; reset pass | pass |
| Chain file against the netlist trace | no difference | 30,152 elements agree | the same |
| scan_en settle at SS and FF | reported | 924.1 and 624.2 ps | 880.0 and 598.7 ps |
| Liberty views against flat timing | within 10 ps | not run on these layouts | every arc within 2.3 ps |
| Cell count | about 120,000 | top 37,225 (6,306 hold buffers), tile 46,414 | 36,363, 47,075 |
| SRAM macros | 47 | 47 | 47 |

### What is closed and what is open

Closed: the specification, the interface and the design review table; the
reference and cycle models; the RTL, frozen at 91f1037 with two later
changes (f78e54f, and the macro hold count at f7475b1); the testbench, its
mutants and coverage, and the shift_state run, in CI; constraints for the
four modes at both levels; scan insertion and stitching; the designed top
clock distribution; the project's checks, each with a planted-fault input;
the hand-off views with early and late Liberty (make handoff,
handoff-check); the chain file, scan_en settle time and shift power
analysis; `make signoff`; release 1.0.

Open (the first two items stand in signoff/pending with their figures):

- the outline goals at both levels on engine-32 and tile-16, and the
  engine's level check behind the tile's run. The flow fixes the outline
  from 3a8766f;
- the clock report, the stagger spacing at FF and flat timing on engine-32;
- a release with the macro hold fix: both levels at SIGNOFF PASS on one
  clean build, which needs a full rebuild from the committed flow;
- the tile on the frozen outline: a probe build of it passed slack and
  failed the slew limit at 11 of the walker's scan enable pins (0.328 ns at
  SS against 0.32 ns). With the Vt stage's slew swap on the same route its
  electrical, slack and outline checks passed (setup +13.3 ps, hold
  +3.4 ps); its whole sign-off has not run (runs/tile-16.rst);
- the cell count, about 1.9 times the plan's 120,000 (runs/lanes.rst).

## Known weaknesses

Found by runs, probes or reasoning.

- Release 1.0's netlists carry the macro hold fault: a shift can leave the
  reset registers and the BIST so that the BIST writes the vector buffer
  and the tiles' macros before the reset lands. The test controller must
  reload the weights and vectors after a scan test on that release. The RTL
  fix at f7475b1 is in engine-32, whose shift workload passes; the
  shift_state bench run emulates the shifted state on the RTL and does not
  model every register or a capture phase (runs/macro-hold.rst).
- engine-32 keeps less than the 5 ps of setup and hold slack that the flow
  aims for at sign-off (+2.0 and +4.3 ps).
- The post-route ECO's clock pin repair now copies the net's driver, and
  its setup Vt swaps run again after the slew pass. Both ran only as a
  trial of the ECO session on engine-32's trimmed route, which left setup
  -1.2 ps at SS at one end on the ECO's own extraction (runs/engine-32.rst),
  and neither has been signed off.
- The tile's Vt swap stage leaves every cell on a port's path as it is, so
  a near-critical port path is not helped there.
- The branches are balanced on placement estimates with the tile's tree
  entered as fixed figures (tile-13); a tile hardened again needs them
  measured again (tile-16 was not measured).
- Flat timing counts core_clk port budgets from the register nearest the
  mean of every register it sees, the tiles' included; sign-off and the
  chip count from the top level's registers alone (specification, section
  "Port timing reference"). engine-32's flat timing miss is of that kind.
- The early Liberty views take each clock-to-output delay from the earliest
  arrival at the view's own reference load and slew, and keep the late
  view's transition tables.
- Pointer tables that break the column rule give undefined results with no
  status flag (interface, section on the input stream).
- Three mutants of sign-off's draw survive the engine's RTL bench (a scan
  output and a stagger line node that are empty in the RTL, where only the
  chain shift on the final netlists reaches them, and the output buffer's
  macro enable while idle), and one of the control draw (a bit of tile 0's
  round-robin pointer, which changes only the grant order that the
  interface leaves free).
- scan_en needs most of a core_clk period to settle at SS (924.1 ps on
  engine-32), so the tester stretches the shift cycle in which it changes.
- The top waits a fixed 8 cycles after a BIST start and 15 after a reset or
  BIST before reading tile status; both rest on the tile's port latency.
- The trunks keep the default width (the kit's width table allows no double
  width on M4 to M7) and route on M4 to M7 with twice the spacing. M7 over
  the tiles is open to the top's signals, and a net that dropped from it
  into the edge of a tile's M6 obstruction needed the ECO's blocked
  reroute on engine-32.
- No ATPG was run and fault coverage is not measured.
- Only LANES = 4 runs the whole engine bench. The conflict_free run alone
  also runs at LANES = 6 in CI, on a bench built from a copy of the package.
  Its rows never repeat within a tile, so it does not check the row
  distances of the walker's pair path: a walker that drops the second
  word's look-back into the word register still passes it, while workload,
  edges, traffic, bist_b, the reset runs and shift fail at LANES = 6 on
  cases generated at six lanes. Those cases are not kept in tests/cases,
  which holds the LANES = 4 set.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | Specification: units, pipeline, clocks and modes, clock distribution, floorplan, budgets |
| doc/interface.rst | Ports, registers, stream layouts, resets, BIST record |
| doc/integration.rst | Outline, pins, clocks, I/O budgets, power, scan and BIST procedures, views |
| doc/design_review.rst | Review findings, fixes and the tests or runs that cover them |
| runs/ | Run table (runs.csv), sign-off figures (signoff.csv), a record of each run that decided something, and the history of the first pass (history.rst) |
| tb/netlist/README.md | The final-netlist simulations |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog (the netlist
simulations), KLayout's Python module (the pictures) and Python 3.
`.ci/run` checks for the tools that CI uses and installs the Debian packages
that it uses. No ATPG tool is on this machine: no ATPG was run, and fault
coverage is not measured.

## Build and test

The test command is `make ci`: signoff's design, bench and mutant checks and
its coverage check at both levels, the tile's flow through global placement
with the placement checks, `signoff --early` at both levels and the floorplan
and scan target check, and the bench runs outside the design's list
(shift_state, bist_cfg_reset, conflict_free, and conflict_free at
LANES = 6). The benches run beside the flow steps. At 51e70eb CI took 18
minutes beside a build and a trial ECO, 10 of 10 steps passed (place-tile
525 s, bench-engine 460 s, bench-shift-state 167 s). The LANES = 6 bench
adds one verilator build to the side steps (150 to 240 s at BENCH_JOBS = 2
on this machine), and each of the newer runs takes a few seconds.

`make signoff` rebuilds both levels from the committed files to GDS, the
engine's post-route ECO and clock trim included, and then runs sign-off at
both levels (four modes, and the shift workloads), the checks on the final
layouts, the netlist simulations, the chain file, the scan_en settle time
and the shift power analysis; `make handoff` writes the views. Build
products go to build/, which may be a link to a cache folder.

| Target | Result |
|---|---|
| make bench | Verilator build and the bench runs |
| make bench-shift-state, bench-bist-cfg-reset, bench-conflict-free | Bench runs outside the design's run list, judged as make bench judges |
| make bench-conflict-free-lanesN, bench-lanesN-build | The conflict_free run on a bench built at LANES = N in build/bench_lanesN |
| make tile, make engine | Each level to GDS, every stage before it as needed; tile includes its post-route Vt swaps, engine the clock trim and post-route ECO (ENGINE_ECO=0 leaves them out) |
| make abstract-tile, tile-latency | Tile LEF and Liberty, one corner a session; the tile's mean early clock arrival at SS |
| make trunk-trial, clock-estimate, clock-picture, layout-picture | Trial trunks on the placed engine; core_clk arrivals before routing; the pictures of the clock distribution and of the routed engine |
| make signoff-tile, signoff-engine, signoff-tile-shift, signoff-engine-shift | Whole sign-off runs, and power and IR drop under the shift workload |
| make checks-final, checks-selftest, clock-report-corners | Flat timing, clock report, stagger spacing at FF and SS, SLVT share, floorplan and scan checks on the final layouts; the same failing on planted faults; the clock report's figures at TT and FF |
| make netsim | Chain shift at FF and SS and the four-state reset run on the final netlists; netsim-shift-bad and netsim-reset-bad must fail |
| make scan-chains-compare, scan-enable-settle | The chain file, compared with the scan description and the netlist trace; scan_en settle time at SS and FF |
| make shift-power | Switching events and estimated current in each 50 ps window of a shift cycle |
| make handoff, handoff-check | The hand-off views with their manifest; the engine's Liberty against flat timing at the ports |
| make synth-units, unit-cells | Cells by unit from hierarchical synthesis of both levels (runs/lanes.rst) |

On this machine (15 cores, 8 threads a run) engine-32's tile took 53
minutes from synthesis to GDS, and its engine 12 minutes from synthesis to
global routing, 36 for detailed routing, 2 for the clock trim, 27 for the
post-route ECO, 16 for its blocked reroute and 4 for the finish. The
tile's sign-off took 20 minutes and the engine's 50 (runs/engine-32.rst).
The release run for 1.0 took 4 hours 3 minutes (runs/release-1.0.rst).
