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
distribution on engine-33: the trunks from the southwest corner up the west
strip and along the spine, the multiplexers and the stagger line where the
trunks reach the spine, and the region trees below them.

## Status

Both levels sign off on one clean build. `make signoff SIGNOFF_FLAGS=--record
NUM_CORES=8` rebuilt tile-17 and engine-33 from a clean clone of commit
93adc70 with an empty build folder in 4 hours 21 minutes
(runs/engine-33.rst, runs/tile-17.rst): SIGNOFF PASS at the tile (28
checks) and at the engine (29 checks), in all four modes, with the shift
workloads, the chain shift and reset simulations, the chain file and the
scan_en settle time passing. Of the project's own checks on the final
layouts, three fail: the clock report (insertion 598.6 ps, skew 103.9 ps)
and the stagger spacing at FF (245.6 ps), both at the top's core_clk tree
in its east strip, and flat timing (setup -12.3 ps at SS at
m_axis_tready's port budget, which it counts from another register than
sign-off). The design is therefore not yet signed off as a whole, and the
three stand in signoff/pending.

This build carries the fix of the BIST run reset (commit 82c818e): a
register reset alone during a BIST run now ends the run, and READY rises
as after any reset, where before it left the register port closed. The
commits after 93adc70 change the walker only in logic generated at five
and six lanes, which now refills its window at up to two words a cycle,
and add bench runs, CI steps and documents. The flow's synthesized tile
netlist at 043385c equals this build's once the src attributes (RTL line
numbers) are left out, and the top's RTL is unchanged, so the layouts stand
for the current RTL at LANES = 4. A build at the current commit still
redoes the tile, since the flow's stamps are digests of the RTL text.

The layouts are not a release. Release 1.0 is commit 2c8ff03
(runs/release-1.0.rst), whose engine does not sign off (setup -14.5 ps at
SS, 9 slew misses) and whose netlists carry the macro hold fault (known
weaknesses, below). Its hand-off views, which the notes for integration
describe, are the only ones written.

### Targets

Figures at SS (0.63 V, 100 C, 5% derate) unless a corner is named, from the
layouts named in each column. runs/runs.csv and runs/signoff.csv hold the
runs' figures, and runs/ a record of each run. Power and IR drop rest on the
SRAMs' abstract views and are estimates.

| Target | Limit | engine-33, tile-17 (93adc70) | Release 1.0: engine-31, tile-15 (2c8ff03) |
|---|---|---|---|
| Scatter rate, slowest tile | at least 2.2 nonzeros per cycle | 2.273 | 2.273 |
| Job-to-job rate | reported only | 0.930 nonzeros per cycle | 0.930 |
| Testbench and coverage | every run passes; 90% lines and branches | every run passes; 100% at both levels | the same |
| Mutants | 26 of 30, and 14 of 20 in control | engine 27 of 30 and 19 of 20, tile 28 of 30 and 15 of 20 | the same |
| Tile sign-off | every check passes | SIGNOFF PASS, 28 | SIGNOFF PASS, 28; release bars pass, 29 |
| Tile slack, four modes | not negative | setup +13.3 ps, hold +3.4 ps at FF | +3.0 ps, +10.4 ps |
| Tile clocks | sign-off's clock checks | port register skew 13.8 ps, clock slew 36.6 ps at TT | 15.8 ps, 44.0 ps |
| Tile IR drop | at most 0.4% | 0.242% functional (88.6 mW), 0.070% shift (24.9 mW) | 0.227%, 0.066% |
| Engine sign-off | every check passes | SIGNOFF PASS, 29 | SIGNOFF FAIL, 27 passed; slack and electrical |
| Engine setup slack | not negative | +7.5 ps (m_axis_tready to u_stream_out.remaining[6]) | -14.5 ps at 4 endpoints |
| Engine hold slack | not negative, SS and FF | +6.3 ps at FF | +6.3 ps |
| Engine slew | 0.32 ns | pass, 0.283 ns at worst | 0.330 ns at 9 pins |
| Engine clock slew at TT | at most 60 ps | 56.3 ps | 53.5 ps |
| Engine port register skew | 5% of the period (55.6 ps) | 52.5 ps | 26.3 ps |
| Engine gate simulation | every run on both netlists | 24 of 24 | 24 of 24 |
| Engine DRC, LVS, routing | pass | pass | pass |
| Engine IR drop, function | at most 2% | 1.628% (377.8 mW) | 1.547% (378.2 mW) |
| Engine IR drop, shift | at most 2% | 0.739% (114.4 mW) | not measured: the workload failed its result check |
| Outline | tile 162.000 x 135.000 um, engine 432.864 x 288.900 um | met | met |
| core_clk insertion delay | at most 595 ps | 598.6 ps (fail) | 585.0 ps |
| Skew across the hierarchy | at most 100 ps | 103.9 ps (fail) | 89.7 ps |
| Stagger spacing, rising edges | at least 250 ps, FF and SS | FF 245.6 ps between the top and tile 0 (fail), 273.8 to 286.1 ps between the tiles; SS 505.8 ps | FF 278.8 ps; SS 519.8 ps |
| Flat timing, four modes, SS and FF | not negative | setup -12.3 ps at SS in func and mbist (fail); hold +3.4 ps at FF; shift and capture pass | setup -14.5 ps (fail) |
| SLVT share | at most 28% a level | tile 4.88%, top 5.09% | 5.93%, 6.40% |
| Chain shift and four-state reset on the final netlists | pass | pass at FF and SS; reset pass | pass |
| Chain file against the netlist trace | no difference | 30,152 elements agree | the same |
| scan_en settle at SS and FF | reported | 926.1 and 690.1 ps | 880.0 and 598.7 ps |
| Liberty views against flat timing | within 10 ps | not run on these layouts | every arc within 2.3 ps |
| Cell count | about 120,000 | top 37,255 (6,388 hold buffers), tile 46,762 | 36,363, 47,075 |
| SRAM macros | 47 | 47 | 47 |

### What is closed and what is open

Closed: the specification, the interface and the design review table; the
reference and cycle models; the RTL, frozen at 91f1037 with four later
changes (f78e54f, the macro hold count at f7475b1, the BIST run reset at
82c818e and the walker's two-word refill above four lanes at 616e20e); the
testbench, its mutants and coverage, and the runs outside the design's
list (shift_state, bist_cfg_reset, conflict_free and the bench at
LANES = 6), in CI; constraints for the four modes at both levels; scan
insertion and stitching; the designed top clock distribution; the
project's checks, each with a planted-fault input; the hand-off views with
early and late Liberty (make handoff, handoff-check); the chain file,
scan_en settle time and shift power analysis; `make signoff`; release 1.0;
sign-off of both levels on one clean build (engine-33 and tile-17).

Open (the first three stand in signoff/pending with their figures):

- the clock report on engine-33: insertion 598.6 ps and skew 103.9 ps,
  both ends in the east strip, which spread over 101.5 ps at the clock
  trim before the ECO, with no branch left for the trim to swap;
- the stagger spacing at FF between the top and tile 0 (245.6 ps), whose
  top register is the stream output's u_stream_out.m_axis_tdata[196] in
  the same strip;
- flat timing at m_axis_tready's port budget (setup -12.3 ps at SS), which
  it counts from another register than sign-off (known weaknesses, below);
- a release from these layouts: the release bars (signoff --release) and
  the hand-off views have not run on them, and the notes for integration
  give release 1.0's figures;
- the cell count, about 1.9 times the plan's 120,000 (runs/lanes.rst).

## Known weaknesses

Found by runs, probes or reasoning.

- Release 1.0's netlists carry the macro hold fault: a shift can leave the
  reset registers and the BIST so that the BIST writes the vector buffer
  and the tiles' macros before the reset lands. The test controller must
  reload the weights and vectors after a scan test on that release. The RTL
  fix at f7475b1 is in engine-32 and engine-33, whose shift workloads
  pass; the shift_state bench run emulates the shifted state on the RTL and does not
  model every register or a capture phase (runs/macro-hold.rst).
- The tile keeps less than the 5 ps of hold slack that the flow aims for
  at sign-off (+3.4 ps at FF on tile-17), and the engine's port register
  skew is 52.5 ps against its limit of 55.6 ps.
- The engine's clock trim swaps whole branches, so it cannot narrow the
  spread inside one region. On engine-33 the east strip alone spans
  101.5 ps, from the reduction's input registers to its gated entries and
  the stream output's data registers (runs/engine-33.rst).
- The tile's Vt swap stage leaves every cell on a port's path as it is, so
  a near-critical port path is not helped there.
- The branches are balanced on placement estimates with the tile's tree
  entered as fixed figures (tile-13); a tile hardened again needs them
  measured again (tile-16 and tile-17 were not measured).
- Flat timing counts core_clk port budgets from the register nearest the
  mean of every register it sees, the tiles' included; sign-off and the
  chip count from the top level's registers alone (specification, section
  "Port timing reference"). engine-33's flat timing miss is of that kind.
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
- scan_en needs most of a core_clk period to settle at SS (926.1 ps on
  engine-33), so the tester stretches the shift cycle in which it changes.
- The top waits a fixed 8 cycles after a BIST start and 15 after a reset or
  BIST before reading tile status; both rest on the tile's port latency.
- The trunks keep the default width (the kit's width table allows no double
  width on M4 to M7) and route on M4 to M7 with twice the spacing. M7 over
  the tiles is open to the top's signals, and a net that dropped from it
  into the edge of a tile's M6 obstruction needed the ECO's blocked
  reroute on engine-32.
- No ATPG was run and fault coverage is not measured.
- The engine bench runs in full at LANES = 4, and at LANES = 6 in CI
  (make bench-lanes6) on cases that the model writes at six lanes, with
  every run but shift_state, which names the walker's four-lane registers.
  LANES = 5 ran once by hand on the current walker, every run passing. No
  layout or timing run exists at five or six lanes.
- The walker ends at most one column a cycle, so a forward pass of many
  short columns stays under the full issue rate at every lane count
  (specification, section "Column walker").
- In bist_cfg_reset, the checks that IRQ_STATUS and JOBS_DONE read zero
  after the reset have not been seen to fail, and its read is answered
  within 324 core_clk cycles of the release, the interface's 300 and the
  24 that the reset runs allow for the read itself. Its watch of mbist_done
  30 cycles into a run assumes that the start has passed its synchronizer
  by then.
- The case files' lane check is skipped for conflict_free, whose data is
  the same at every lane count.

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
and scan target check, the bench runs outside the design's list
(shift_state, bist_cfg_reset and conflict_free) and the engine bench at
LANES = 6. The benches run beside the flow steps. At d9b3b02, on a clean
clone with an empty HOME, CI took 16 minutes and 13 of 13 steps passed
(place-tile 473 s, bench-engine 418 s, bench-lanes6 87 s).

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
| make bench-lanesN, bench-conflict-free-lanesN, bench-lanesN-build | On a bench built at LANES = N in build/bench_lanesN: the design's runs but shift_state, with bist_cfg_reset and conflict_free, on cases written at N lanes; conflict_free alone; the build alone |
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

On this machine (15 cores, 8 threads a run) engine-33's tile took 75
minutes from synthesis to GDS (48 of them in detailed routing), and its
engine 18 minutes from synthesis to global routing, 46 for detailed
routing, 1 for the clock trim, 31 for the post-route ECO with its route and
3 for the finish. The tile's sign-off took 24 minutes and the engine's 62
(runs/engine-33.rst).
