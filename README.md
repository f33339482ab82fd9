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
distribution on engine-30: the trunks from the southwest corner up the west
strip and along the spine, the multiplexers and the stagger line where the
trunks reach the spine, and the region trees below them.

## Status

The tile signs off. tile-14, the tile rebuilt by `make signoff` from an
empty build (commit 865a4f5), is SIGNOFF PASS with 28 checks and every
figure equal to tile-13's, and its release bars pass (`signoff run
signoff/sge_tile.toml --release`: SIGNOFF PASS, 29 checks). A second
rebuild from an empty build (commit 9a82928) gave the same final netlist and
SIGNOFF PASS again (runs/release-1.0.rst).

The engine does not sign off, by one class. engine-30 (commit a8c10f2) is
the current flow's engine: the designed top clock distribution in its third
attempt, one post-route ECO pass and the clock trim. Its sign-off fails
slack only: setup at SS misses by 5.6 ps at 3 endpoints, m_axis_tready into
the stream output's remaining count (signoff/pending). Hold, clocks,
electrical, routing, DRC and LVS pass. Its own clock report (insertion
delay 588.9 ps, skew 89.0 ps), stagger spacing at FF and SS and the other
checks on the final layout pass, all but flat timing, which misses setup
on the same paths (runs/engine-30.rst). engine-29, the same flow without
the counters' placement hook, missed setup by 30.0 ps and the clock report
(runs/engine-29.rst). Release 1.0 has not been named.

The last engine that signed off, engine-25 (SIGNOFF PASS, commit f93cf36),
was built on the first pass's clock tree, which the flow no longer builds,
and missed insertion delay (864.1 ps) and skew (231.3 ps)
(runs/history.rst).

### Targets

Figures at SS (0.63 V, 100 C, 5% derate) unless a corner is named, from
the run named in each row: engine-30 at commit a8c10f2, tile-14 at 865a4f5,
engine-27 and engine-28 at 865a4f5 and 3a0e1d6. runs/runs.csv and
runs/signoff.csv hold the runs' figures, and runs/ a record of each run.
The netlist simulations and the chain file were not run again on
engine-30; their rows name the engine they ran on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Scatter rate, slowest tile | at least 2.2 nonzeros per cycle | 2.273 | bench workload, engine-30 sign-off, a8c10f2 |
| Job-to-job rate | reported only | 0.930 nonzeros per cycle | bench workload, engine-30 sign-off, a8c10f2 |
| Testbench and coverage | every run passes; 90% lines and branches | every run passes; coverage check passes at both levels | engine-30 (a8c10f2) and tile-14 (865a4f5) sign-off |
| Mutants | 26 of 30, and 14 of 20 in control | engine 27 of 30 and 19 of 20, tile 28 of 30 and 15 of 20 | engine-30 (a8c10f2) and tile-14 (865a4f5) sign-off |
| Tile sign-off, whole run | every check passes | SIGNOFF PASS, 28 checks | tile-14, 865a4f5 (equal to tile-13) |
| Tile slack, four modes | not negative | setup +3.0 ps at SS, hold +10.4 ps at FF | tile-14 sign-off |
| Tile clocks | sign-off's clock checks | latency 202.6 ps, skew 41.4 ps, clock slew 44.0 ps at TT | tile-14 sign-off |
| Tile IR drop | 3% at 1.25 times each workload | 0.227% functional (88.7 mW), 0.066% shift (25.0 mW) | tile-14 sign-off and shift run |
| Engine sign-off, whole run | every check passes | SIGNOFF FAIL: slack open (setup), every other class passes | engine-30, a8c10f2 |
| Engine setup slack | not negative | -5.6 ps in func and mbist, 3 endpoints from m_axis_tready | engine-30 sign-off |
| Engine hold slack | not negative, SS and FF | +0.6 ps at FF (every mode passes) | engine-30 sign-off |
| Engine clock slew at TT | at most 60 ps | 55.4 ps | engine-30 sign-off |
| Engine slew | 0.32 ns | passes | engine-30 sign-off |
| Engine port register skew | 5% of the period (55.6 ps) | 38.3 ps | engine-30 sign-off |
| Engine gate simulation | every run on both netlists | 24 of 24 | engine-30 sign-off |
| Engine DRC, LVS, routing | pass | pass (DRC deck on 256 of 1,276 windows) | engine-30 sign-off |
| Engine IR drop | 3% at 1.25 times each workload | 1.811% functional (378.6 mW), 0.771% shift (114.6 mW) | engine-30 sign-off and shift run |
| core_clk insertion delay | at most 595 ps | 588.9 ps at u_stream_out.m_axis_tlast; the tiles' latest registers at 570.4 to 579.1 ps; the output buffer's macro clock pin at 605.0 ps, behind the ECO's useful skew (the limit counts flops) | clock-report, engine-30 |
| Skew across the hierarchy | at most 100 ps | 89.0 ps (499.9 to 588.9 ps) | clock-report, engine-30 |
| Stagger spacing, rising edges | at least 250 ps, FF and SS, group 4 to group 0 included | FF 251.0 ps between the top and tile 0, 280.5 to 304.9 ps between the tiles, 2,186.6 ps from group 4 to group 0; SS 521.5 ps at the least | stagger-spacing, stagger-spacing-ss, engine-30 |
| Flat timing, four modes, SS and FF | not negative | setup -11.9 ps at SS in func and mbist (6 endpoints, all from m_axis_tready); hold +0.6 ps at FF; shift and capture pass at SS and FF | flat-timing, engine-30 |
| SLVT share | at most 28% a level | tile 5.93%, top 6.40% | check-vt, engine-30 and tile-14 |
| Chain shift and four-state reset on the final netlists | pass | pass at FF and SS, 16 chains; reset pass | make netsim, engine-27 (not run on engine-30) |
| Chain file against the scan description and netlist trace | no difference | 30,152 elements agree | scan-chains-compare, engine-28 (not run on engine-30) |
| scan_en settle at SS and FF | reported | 824.3 and 575.7 ps | scan-enable-settle, engine-30 |
| Scan chains | 16, lengths within 5% | 1,880 or 1,881 flops | scan-chains, engine-30 |
| Cell count | about 120,000 | 37,110 at the top without taps and fill (5,860 hold buffers), 47,075 a tile, 225,410 in all; 191,232 as sign-off counts all levels | engine-30 and tile-14 |
| SRAM macros | 47 | 47 | design |

### What is closed and what is open

Closed: the specification, the interface and the design review table (rows
1 to 16); the reference and cycle models; the RTL, frozen at 91f1037 with
one later change (f78e54f, a crossings failure); the testbench, its mutants
and coverage, in CI; constraints for the four modes at both levels; scan
insertion and stitching; the tile through GDS and its whole sign-off in
function and shift; the designed top clock distribution (trunks, taps,
regions and balancing, specification section "Clock distribution"), whose
insertion delay, skew across the hierarchy and stagger spacing meet their
limits on engine-30; the project's checks, each with a planted-fault input;
the hand-off views (make handoff) and the script that compares the Liberty
with flat timing (make handoff-check); the chain file, scan_en settle time
and shift power analysis; `make signoff`.

Open, the first three in signoff/pending with their figures:

- the engine's setup at SS, -5.6 ps at 3 endpoints from m_axis_tready into
  the stream output's remaining count on engine-30. The placement hook that
  holds those counters beside the pin orders the rows by height alone and
  put them at the west end of the pin's row, about 400 um from the pin; the
  fix is to order the rows by their distance from the pin in x as well;
- flat timing, which misses on the same paths (setup -11.9 ps at SS at 6
  endpoints, from flat timing's port reference);
- the engine's Liberty against flat timing at the ports (make handoff-check
  on engine-28; the views were not written again on engine-30): every
  setup, hold and late arc agrees within 10 ps, but the views carry one
  clock-to-output arc, the late one, so the early clock-to-output that the
  chip's hold sees is 17.9 to 71.6 ps earlier flat than the view gives at
  SS (9.5 to 37.2 ps at FF);
- the netlist simulations, chain file, shift power analysis and hand-off
  views on engine-30's layout, which were run on engine-27 and engine-28
  only;
- the cell count, about 1.9 times the plan's 120,000 (1.6 as sign-off
  counts; the tile's 38 FP32 adders and the hold buffers; runs/lanes.rst);
- release 1.0.

## Known weaknesses

Found by runs, probes or reasoning.

- Setup at SS from m_axis_tready is the one sign-off miss (above). Hold at
  FF is +0.6 ps on engine-30, positive but under the 5 ps that the flow's
  repair aims for (HOLD_SLACK_MARGIN 12 ps at the tree, 10 ps in the ECO).
- The east strip's region tree (1,120 sinks) reads about 50 ps earlier on
  the route's extraction than on the global route's estimate; the clock
  trim makes up for it with Vt swaps of the east strip's root and upper
  buffers and of the latest branches' delay cells (17 swaps on engine-30),
  but when the latest and the earliest register are in one branch it
  speeds or slows that branch as a whole (engine-29: skew 130.9 ps).
- The ECO's useful skew delays SRAM clock pins too, bounded by the latest
  register's arrival at the time of the pass: on engine-30 the output
  buffer's macro clock pin came at 605.0 ps at SS, later than every flop
  (588.9 ps), and the clock report's insertion limit counts flops only.
- The ECO's clock pin buffers, at register clock pins over 62 ps of slew at
  SS, put those registers one buffer after their leaf: on engine-29 the
  latest register and the stagger pair 0-1 both came from one of them.
- Leaf splits after the tree put a buffer level on some of a gate's leaves
  and not others; the reduction's gates in tile 2's column, whose registers
  stand along the spine and in the east strip, spread their registers the
  most.
- The branches are balanced on placement estimates with the tile's tree
  entered as fixed figures (169 ps early mean, 187 to 233 ps late span from
  its clock pin, tile-13); a tile hardened again needs them measured again.
- The Liberty views carry late clock-to-output arcs only, so a chip timed
  with them sees the engine's outputs change later than they do (make
  handoff-check on engine-28).
- Flat timing counts core_clk port budgets from the register nearest the
  mean of every register it sees, the tiles' included; sign-off and the
  chip count from the top level's registers alone (specification, section
  "Port timing reference").
- Pointer tables that break the column rule give undefined results with no
  status flag (interface, section on the input stream).
- Four mutants of sign-off's draw survive the RTL bench: a scan output and a
  stagger line node that are empty in the RTL, where the tiles' scan
  outputs are tied low (only the chain shift on the final netlists reaches
  them), the output buffer's macro enable while idle, which changes
  m_axis_tdata only while m_axis_tvalid is low, and a bit of tile 0's
  round-robin pointer, which changes only the grant order that the
  interface leaves free.
- scan_en needs about one core_clk period to settle at SS (824.3 ps on
  engine-30), so the tester stretches the shift cycle in which it changes.
- The top waits a fixed 8 cycles after a BIST start and 15 after a reset or
  BIST before reading tile status; both rest on the tile's port latency.
- The reduction writes the output buffer's data register while the macro
  captures the previous word, so it relies on hold repair at the macro's
  inputs.
- The trunks keep the default width (the kit's width table allows no double
  width on M4 to M7) and route on M4 to M7 with twice the spacing.
- No ATPG was run and fault coverage is not measured.
- Only LANES = 4 runs in the engine bench.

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
and scan target check. The benches run beside the flow steps; at da768e7 CI
took 16 minutes (the flow steps 967 s, the benches, mutants and coverage
740 s) beside a sign-off run, at a3b5a7a 31 minutes beside two engine
builds and a sign-off run (place-tile 1,055 s, bench-engine 706 s), and at
0b93cf8 18 minutes, 9 of 9 steps passed (place-tile 499 s, bench-engine
447 s).

`make signoff` rebuilds both levels from the committed files to GDS, the
engine's post-route ECO and clock trim included, and then runs sign-off at
both levels (four modes, and the shift workloads), the checks on the final
layouts, the netlist simulations, the chain file, the scan_en settle time
and the shift power analysis; `make handoff` writes the views. Build
products go to build/, which may be a link to a cache folder.

| Target | Result |
|---|---|
| make bench | Verilator build and the bench runs |
| make tile, make engine | Each level to GDS, every stage before it as needed; engine includes the post-route ECO and clock trim (ENGINE_ECO=0 leaves them out) |
| make abstract-tile, tile-latency | Tile LEF and Liberty, one corner a session; the tile's mean early clock arrival at SS |
| make trunk-trial, clock-estimate, clock-picture, layout-picture | Trial trunks on the placed engine; core_clk arrivals before routing; the pictures of the clock distribution and of the routed engine |
| make signoff-tile, signoff-engine, signoff-tile-shift, signoff-engine-shift | Whole sign-off runs, and power and IR drop under the shift workload |
| make checks-final, checks-selftest, clock-report-corners | Flat timing, clock report, stagger spacing at FF and SS, SLVT share, floorplan and scan checks on the final layouts; the same failing on planted faults; the clock report's figures at TT and FF |
| make netsim | Chain shift at FF and SS and the four-state reset run on the final netlists; netsim-shift-bad and netsim-reset-bad must fail |
| make scan-chains-compare, scan-enable-settle | The chain file, compared with the scan description and the netlist trace; scan_en settle time at SS and FF |
| make shift-power | Switching events and estimated current in each 50 ps window of a shift cycle |
| make handoff, handoff-check | The hand-off views with their manifest; the engine's Liberty against flat timing at the ports |
| make synth-units, unit-cells | Cells by unit from hierarchical synthesis of both levels (runs/lanes.rst) |

On this machine (15 cores, 8 threads a run) the tile took 57 to 80 minutes
from synthesis to its views (runs/release-1.0.rst), and the engine about 90
more to GDS from its floorplan on engine-30: placement 7 minutes, the tree
4, global routing 4, detailed routing 42, the post-route ECO 26 and the
finish 5; the tile's sign-off took 21 to 30 minutes and the engine's 40 to
50.
