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
scripts and documents.

The tile signs off: SIGNOFF PASS with 28 checks, and its release bars pass
(29 checks). Its final netlist is byte-equal to tile-13's and tile-14's.

The engine does not sign off. Its sign-off fails by two classes, setup at
SS (-14.5 ps at 4 endpoints in the BIST failure record) and slew (9 pins
over 0.32 ns at SS on one net of the output buffer's write data), and its
shift workload fails on the final netlist through a design fault found in
this run (below). Its release bars fail on the same two classes, with 28
checks passed. Hold (+6.3 ps at FF), clocks, IR drop, routing, DRC and
LVS pass, as do the clock report, the stagger spacing, the chain shift and
the other checks on the final layout. engine-30, the run before it, missed
setup by 5.6 ps alone (runs/engine-30.rst), and engine-25, on the first
pass's clock tree, is the last engine that signed off (runs/history.rst).

### Targets

Figures at SS (0.63 V, 100 C, 5% derate) unless a corner is named, from
the release run at commit 2c8ff03: engine-31 and tile-15. runs/runs.csv
and runs/signoff.csv hold the runs' figures, and runs/ a record of each
run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Scatter rate, slowest tile | at least 2.2 nonzeros per cycle | 2.273 | bench workload, engine-31 sign-off |
| Job-to-job rate | reported only | 0.930 nonzeros per cycle | bench workload, engine-31 sign-off |
| Testbench and coverage | every run passes; 90% lines and branches | every run passes; 100% lines and branches at both levels | engine-31 and tile-15 sign-off |
| Mutants | 26 of 30, and 14 of 20 in control | engine 27 of 30 and 19 of 20, tile 28 of 30 and 15 of 20 | engine-31 and tile-15 sign-off |
| Tile sign-off, whole run | every check passes | SIGNOFF PASS, 28 checks; release bars pass, 29 | tile-15 |
| Tile slack, four modes | not negative | setup +3.0 ps at SS, hold +10.4 ps at FF | tile-15 sign-off |
| Tile clocks | sign-off's clock checks | port register skew 15.8 ps (mean 202.6 ps), clock slew 44.0 ps at TT | tile-15 sign-off |
| Tile IR drop | at most 0.4% (0.5% at 1.25 times each workload) | 0.227% functional (88.7 mW), 0.066% shift (25.0 mW) | tile-15 sign-off and shift run |
| Engine sign-off, whole run | every check passes | SIGNOFF FAIL, 27 checks passed; slack and electrical fail | engine-31 |
| Engine setup slack | not negative | -14.5 ps in func and mbist, 4 endpoints, u_bist.fold_tile[1] into the failure record | engine-31 sign-off |
| Engine hold slack | not negative, SS and FF | +6.3 ps at FF, every mode | engine-31 sign-off |
| Engine slew | 0.32 ns | 0.330 ns at SS (9 pins), 0.341 ns at FF (19 pins), one net of the output buffer's write data | engine-31 sign-off |
| Engine clock slew at TT | at most 60 ps | 53.5 ps | engine-31 sign-off |
| Engine port register skew | 5% of the period (55.6 ps) | 26.3 ps | engine-31 sign-off |
| Engine gate simulation | every run on both netlists | 24 of 24 | engine-31 sign-off |
| Engine DRC, LVS, routing | pass | pass | engine-31 sign-off |
| Engine IR drop, function | at most 2% (2.5% at 1.25 times the workload) | 1.547% (378.2 mW) | engine-31 sign-off |
| Engine IR drop, shift | at most 2% at the shift workload | not measured: the workload fails its result check on the final netlist (engine-30: 0.771%, 114.6 mW) | engine-31 shift run |
| core_clk insertion delay | at most 595 ps | 585.0 ps at u_bist.record_address[5] | clock-report, engine-31 |
| Skew across the hierarchy | at most 100 ps | 89.7 ps (495.3 to 585.0 ps) | clock-report, engine-31 |
| Stagger spacing, rising edges | at least 250 ps, FF and SS, group 4 to group 0 included | FF 278.8 ps between the top and tile 0, 287.7 to 303.5 ps between the tiles, 2,176.4 ps from group 4 to group 0; SS 519.8 ps at the least | stagger-spacing, stagger-spacing-ss, engine-31 |
| Flat timing, four modes, SS and FF | not negative | setup -14.5 ps at SS in func and mbist (4 endpoints, the BIST failure record, as at sign-off); hold +6.3 ps at FF; shift and capture pass at SS and FF | flat-timing, engine-31 |
| SLVT share | at most 28% a level | tile 5.93%, top 6.40% | check-vt, engine-31 |
| Chain shift and four-state reset on the final netlists | pass | pass at FF and SS, 16 chains; reset pass | make netsim, engine-31 |
| Chain file against the scan description and netlist trace | no difference | 30,152 elements agree | scan-chains-compare, engine-31 |
| scan_en settle at SS and FF | reported | 880.0 and 598.7 ps | scan-enable-settle, engine-31 |
| Scan chains | 16, lengths within 5% | 1,880 or 1,881 flops | scan-chains, engine-31 |
| Liberty views against flat timing | within 10 ps | every arc within 10 ps at SS and FF, 2,472 a corner, the worst 2.3 ps at SS and 1.9 ps at FF; early clock-to-output against the early views | handoff-check, engine-31 |
| Cell count | about 120,000 | 36,363 at the top without taps, fill and macros (5,260 hold buffers), 47,075 a tile | engine-31 and tile-15 |
| SRAM macros | 47 | 47 | design |

### What is closed and what is open

Closed: the specification, the interface and the design review table; the
reference and cycle models; the RTL, frozen at 91f1037 with one later
change (f78e54f); the testbench, its mutants and coverage, in CI;
constraints for the four modes at both levels; scan insertion and
stitching; the tile through GDS and its whole sign-off in function and
shift; the designed top clock distribution, whose insertion delay, skew
across the hierarchy and stagger spacing meet their limits; the project's
checks, each with a planted-fault input; the hand-off views with early and
late Liberty (make handoff, handoff-check); the chain file, scan_en settle
time and shift power analysis; `make signoff`; release 1.0.

Open, each in signoff/pending with its figure:

- the engine's setup at SS, -14.5 ps at 4 endpoints into the BIST failure
  record in the west strip. The post-route ECO closed these paths on the
  route's extraction, and the clock trim, which runs after it and judges
  arrivals only, then made their capture clock 17.4 ps earlier;
- the engine's slew, 9 pins over 0.32 ns at SS on one buffer's net of 64
  loads in the output buffer's write data multiplexer, which the ECO leaves
  because its driver lies near;
- the shift workload on the final netlist (power and IR drop in shift at
  the engine), which fails its result check at bench seed 3 through the
  macro hold fault below;
- flat timing, which misses setup on the same paths (-14.5 ps at SS at 4
  endpoints);
- the cell count, about 1.9 times the plan's 120,000 (runs/lanes.rst).

## Known weaknesses

Found by runs, probes or reasoning.

- The macro hold that keeps the SRAMs disabled after a scan shift clears on
  u_clocking.core_rst, which is a scan flop. When the shift leaves it at 1,
  the hold clears at the first functional edge, before the reset has
  reached the BIST, and the BIST writes its first March element into the
  vector buffer with the data that the shift left in it. Loaded weights or
  vectors are then lost across a shift and reset. The tile's hold has the
  same fault. Found on engine-31's shift workload (22 beats of Y0 wrong at
  seed 3; engine-30's netlist fails at seed 2); the RTL bench cannot show
  it, since the RTL has no chains. It needs an RTL change.
- The clock trim runs after the post-route ECO and judges arrivals only,
  so its swaps can undo the ECO's setup repair (engine-31).
- Hold at FF is +6.3 ps on engine-31, inside the 5 ps that the flow aims to
  keep, with 5,260 hold buffers at the top.
- The ECO's useful skew delays SRAM clock pins too, bounded by the latest
  register's arrival at the time of the pass, and the clock report's
  insertion limit counts flops only.
- The branches are balanced on placement estimates with the tile's tree
  entered as fixed figures (tile-13); a tile hardened again needs them
  measured again.
- Flat timing counts core_clk port budgets from the register nearest the
  mean of every register it sees, the tiles' included; sign-off and the
  chip count from the top level's registers alone (specification, section
  "Port timing reference").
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
- scan_en needs most of a core_clk period to settle at SS (880.0 ps on
  engine-31), so the tester stretches the shift cycle in which it changes.
- The top waits a fixed 8 cycles after a BIST start and 15 after a reset or
  BIST before reading tile status; both rest on the tile's port latency.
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
and scan target check. The benches run beside the flow steps. At ccd2873
CI took 17 minutes beside a sign-off run, 9 of 9 steps passed (place-tile
563 s, bench-engine 471 s).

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

On this machine (15 cores, 8 threads a run) the release run's tile took 71
minutes from synthesis to GDS and 2 more for its views, and the engine 97
minutes from synthesis to GDS: placement 8 minutes, the tree 4, global
routing 4, detailed routing 47, the post-route ECO 26 and the clock trim
and finish 5. The tile's sign-off took 26 minutes and the engine's 54
(runs/release-1.0.rst).
