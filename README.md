# Wezen-SGE sparse GEMM engine

Wezen-SGE is a transpose-free sparse GEMM engine for a training accelerator.
One column-compressed copy of a BF16 weight block (16-bit row indices, up to
2,048 nonzeros in each of four tiles) serves both the forward product
y = W x and the transposed input-gradient product dx = W^T dy, with FP32
accumulation rounded to nearest even. The engine (sge_engine) holds four
copies of one hardened tile partition (sge_tile) and a top level with 256-bit
AXI4-Stream ports, 32-bit AXI4-Lite registers, double-buffered vectors, a
four-way FP32 reduction and March C+ memory BIST over its 47 SRAM macros. It
is built in ASAP7 for 900 MHz at the slow corner, with full scan on staggered
shift clocks.

![sge_tile routed](runs/sge_tile_routed.png)

The picture shows the routed sge_tile (run tile-11): the pointer and nonzero
macros in the west beside the walker, the eight bank register files in the
east in face-to-face pairs, and every pin on the north edge that faces the
spine.

## Status

Both levels are signed off by the signoff command. The tile's whole run
(tile-13, a rebuild of tile-12 on a new machine, commit 61803e5, with equal
figures) is SIGNOFF PASS with 27 checks passed. The engine's layout of
record, engine-25 (runs/engine-25.rst, flow commit f93cf36), is SIGNOFF PASS
with 29 checks passed in all four modes at SS, TT and FF: setup +0.85 ps at
SS, hold +5.8 ps at FF, clock slew 51.2 ps at TT, worst slew 0.304 ns, IR
drop 1.82%, DRC, LVS and routing clean; signoff/pending is empty. The
default flow builds it: engine-13's routed layout (commit 702b346) with the
post-route ECO's six passes (ENGINE_ECO=1). The design is not finished
against the specification as a whole: the project's own clock report,
stagger spacing and flat timing checks still fail on engine-25, and the
cell count is about 1.6 times the plan (What is closed and what is open).
runs/signoff.csv holds engine-25's and tile-13's recorded figures, and the
figures below come from the runs named in the table.

The ECO's first three passes on engine-13 (engine-22, runs/engine-22.rst)
took the setup miss at SS from -135.6 ps (AXI4-Lite outputs) to -8.6 ps at
two endpoints (m_axis_tready into the stream output's remaining count), the
hold miss at FF from -31.1 ps at 144 endpoints to -15.2 ps at 21, port
register skew to a pass and the clock slew misses at TT from 65 pins to 2. A
fourth pass, with no clock split and hold repaired to 10 ps (engine-23),
cleared every hold miss, and a fifth, with useful skew at the two setup
misses (engine-24), cleared those. The slew misses stayed (48 pins at SS on
engine-24, 76 on engine-13, up to 0.513 ns), and so did two clock slew pins
at TT. A sixth pass (engine-25) repaired them behind their nets: one scan
enable net's 51 loads under a slow BUFx5 cut into five groups, 30 repeaters
on 15 long wires along the spine (up to 0.513 ns over 174 um of M2 from a
BUFx12f at 11 ps), and a small buffer at each of the two slow clock pins.
Sign-off then passed every class. The first three passes' clock splits
made the own clock report worse: the latest core_clk register moved from
817.6 ps (engine-13) to 863.3 ps (engine-24; 864.1 ps on engine-25) and the
skew across the hierarchy from 171.5 to 231.7 ps.

The road to engine-22 is in runs/: engine-13 balanced the top's clock
groups at the slow corner (runs/engine-13.rst); engine-14 to engine-16 ran
earlier forms of the ECO (long detours of new nets, a cfg_clk delay that
reached shift mode, and the slew and hold misses of its own estimates;
runs/engine-14.rst to runs/engine-16.rst); engine-17 to engine-21 stopped in
the ECO's first detailed route on DRT-1231 at scan enable pins, which
rerouting every scan enable net avoided (runs/engine-17.rst to
runs/engine-19.rst).

The first full pass took both levels through clock tree, routing and GDS and
ran every sign-off check at each level (tile-10, engine-09). The second pass
made the fixes those results called for: the register port's reset gate (a
crossings failure), scan segments kept to clock groups, the engine's power
grid and the tile's supply pins as the top's drop analysis sees them, the
tile's grid, register file clocks and scan enable slew (tile-11, which then
passed), and at the engine the tree's buffers every 60 um, clock nets on M4
to M7, the flow's repair after global routing and a gap between the vector
buffer halves (engine-12). engine-10 did not finish routing and engine-11,
which routed over M8, broke the specification's top signal layer; both are
recorded in runs/.

### RTL freeze

The RTL is frozen at commit 91f1037. Both layouts of this pass (tile-10 and
engine-09) were built from it. From here on an RTL change needs a reason from
a report, a review or a failing test, given in its commit message.

The last changes before the freeze, each with its reason:

| Commit | Change | Reason |
|---|---|---|
| b386e4f | a plain flop per level holds every macro disabled from a scan shift until the reset has landed | signoff gatesim: the shift run failed on the final tile netlist (the March sequencer wrote the walker macros with shifted state) |
| 91f1037 | twelve delay cells a stagger step instead of ten | own check: 225 ps between tiles 2 and 3 at FF against 250 ps on the placed engine |

One RTL change followed the freeze, with its reason:

| Commit | Change | Reason |
|---|---|---|
| f78e54f | the register port's handshakes are reset through synchronizers on core_clk | signoff crossings: core_rst_n and cfg_rst_n reached u_registers.address_held and 55 more registers beside their synchronizers (engine-09) |

### Outline

| Level | Die (um) | Aspect | Utilization |
|---|---|---|---|
| sge_tile | 162.000 x 135.000 | 1.200 | 54% target, 55.5% of the core at the end (tile-10) |
| sge_engine | 432.864 x 288.900 | 1.498 | tiles at 54%, four copies R0 and MX |

The engine's outline follows from the tile's size, the 12 um channels and the
40 and 55 um side strips (flow/scripts/engine_outline.tcl).

### Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Scatter rate, slowest tile | at least 2.2 nonzeros per cycle | 2.273 | bench workload in the tile-10 sign-off |
| Job-to-job rate | reported only | 0.930 nonzeros per cycle | bench workload in the tile-10 sign-off |
| Testbench | every run passes | 12 of 12 runs pass | make bench, 5d84bca |
| Coverage | 90% lines and branches | tile 100% and 100%, engine 100% and 99.84% | signoff coverage, CI at 5d84bca |
| Mutants, tile | 26 of 30, and 14 of 20 in control | 28 of 30, 15 of 20 | tile-10 sign-off |
| Mutants, engine | 26 of 30, and 14 of 20 in control | 27 of 30, 19 of 20 | engine-25 sign-off |
| Tile sign-off, whole run | every check passes | SIGNOFF PASS, 27 checks | tile-11, tile-12, tile-13 |
| Tile slack, four modes, SS and FF | not negative | setup +3.0 ps (SS), hold +10.4 ps (FF) | tile-11 sign-off |
| Tile clocks | sign-off's clock checks | pass: latency 202.6 ps, skew 41.4 ps, clock slew 44.0 ps against 60 ps | tile-11 sign-off |
| Tile IR drop, functional workload | 0.4% | 0.206% on VDD, 0.227% on VSS at 88.7 mW | tile-11 sign-off |
| Tile IR drop, shift workload | 0.4% | 0.066% at 25.0 mW | tile-11 sign-off, shift variant |
| Tile DRC and LVS | pass | pass | tile-11 sign-off |
| Tile cells | size check | 45,126 synthesized, 47,075 placed at the end | tile-11 |
| Engine top cells | size check | 27,660 synthesized, 40,639 placed at the end (tree, 6,329 hold buffers after the tree and 1,312 after global routing on engine-13, then 3,143 from the post-route ECO's six passes) | engine-25 sign-off |
| Cell count | about 120,000 for the engine | 191,232 at all levels as sign-off counts them | engine-25 sign-off |
| SRAM macros | 47 | 47 | design |
| SLVT share, tile | at most 28% per level | 5.93% | check-vt, tile-12 |
| Scan chains | 16, lengths within 5% | 1,880 or 1,881 flops; segments 374 in each tile, 383 or 384 in the top | check-floorplan (engine-25) and stitch log (engine-13) |
| Engine sign-off, whole run | every check passes | SIGNOFF PASS, 29 checks pass (frozen, antenna, rebuilt, faults and record not applicable) | engine-25 |
| Engine setup slack at SS | not negative | +0.85 ps in func and mbist (m_axis_tready into the stream output's slot count), +222.1 ps in shift | engine-25 sign-off |
| Engine hold slack | not negative | +5.8 ps at FF in every mode (a reduction register's scan input), +15.8 ps at SS | engine-25 sign-off |
| Engine clock slew at TT | at most 60 ps | 51.2 ps, no pin over | engine-25 sign-off |
| Engine slew and capacitance | 0.32 ns, library capacitance | 0.304 ns at SS, no pin over; 14.6 fF the most | engine-25 sign-off |
| Engine port register skew | 5% of the period (55.6 ps) | 42.2 ps | engine-25 sign-off |
| Engine gate simulation | every run on both netlists | 24 of 24, BIST runs with planted faults included | engine-25 sign-off |
| Engine DRC and LVS | pass | pass | engine-25 sign-off |
| Engine router violations | none | 0 | engine-25 sign-off |
| core_clk insertion delay | at most 595 ps | 864.1 ps (late, a stream output skid register behind the ECO's clock splits); 817.6 ps on engine-13 | clock-report, engine-25 |
| Skew across the hierarchy | at most 100 ps | 231.3 ps (632.8 to 864.1 ps); 171.5 ps on engine-13 | clock-report, engine-25 |
| Stagger spacing at FF | at least 250 ps | 85.5 ps between groups 0 and 1 (98.1 ps on engine-13) | stagger-spacing, engine-25 |
| Flat timing | not negative | func, mbist and capture fail: SS setup -23.0 ps (the m_axis_tvalid output, func and mbist); hold -12.3 ps at SS (15 endpoints, scan_in into the register port's SI pins) and -21.2 ps at FF (535 endpoints, s_axis_tdata into the stream input). Shift passes at SS and FF. Its core_clk port budgets count from a tile register nearest the mean across the hierarchy, sign-off's from a top register | flat-timing, engine-25 |
| Engine IR drop | 2.0% | 1.82% (functional), 0.78% (shift workload) | engine-25 sign-off, shift variant |
| Engine power | reported | 381.7 mW functional, 115.8 mW shift | engine-25 sign-off, shift variant |
| SLVT share, engine top | at most 28% | 6.26% of 40,639 cells | check-vt, engine-25 |
| Chain shift on the final netlists | every bit of flush and random pattern | pass at FF and SS, 16 chains | make netsim, engine-25 |
| Four-state reset run on the final netlists | no control output X or Z after reset | pass | make netsim, engine-25 |
| Channels between tiles | at most 12 um | 11.98 and 11.66 um | check-floorplan, engine-25 |

### What is closed and what is open

Closed: the specification, the interface and the design review table; the
reference model and the cycle model; the RTL (frozen); the testbench, its
mutation score and coverage, now in CI; constraints for the four modes at
both levels; scan insertion and stitching; the tile through GDS and its whole
sign-off run with the functional and the shift workload; the project's own
checks (flat timing, clock report, SLVT share, stagger spacing, scan-in
fanout, scan enables) and the final-netlist simulations (chain shift and
four-state reset), run on the final layouts. Each has a planted-fault input:
the tile's timing, clock and SLVT cases each pass on the real tile and
fail on their planted fault (make checks-selftest); check-scan-in-fanout and
check-scan-enable fail on theirs; netsim-shift-bad and netsim-reset-bad
failed on an earlier placed engine. The engine's own timing, clock and
stagger cases cannot show a passing input while the engine itself fails
those checks, so they have not yet been seen to pass and then fail.

Closed since engine-25: the engine's whole sign-off run (SIGNOFF PASS).

Open, each with its figure above (signoff/pending is empty):

- insertion delay (864.1 ps against 595 ps) and skew across the hierarchy
  (231.3 ps against 100 ps) and the stagger spacing between the top and
  tile 0 (85.5 ps against 250 ps), which need a shallower top tree with less
  spread. On engine-13 the core_clk path from the southwest pin to the
  tree's root took 220 ps at SS and the top register tree below the root
  multiplexer about 400 ps more, with two balancing delay cells and a
  balancing buffer of the tree builder (about 97 ps) at its head
  (runs/clock-tree-study.rst). A longer stagger line between the top and
  tile 0 would cost the last hop from tile 3 to the scan_out retiming flops,
  whose shift setup at SS was 171.4 ps (flat timing, engine-16);
- flat timing in func, mbist and capture: the m_axis_tvalid output's setup
  and hold at the stream input's and the register port's scan inputs, where
  its port budgets count from a tile register and sign-off's, which pass,
  from a top register;
- the cell count, about 1.6 times the plan's 120,000: the tile's 38 FP32
  adders and the hold buffers at both levels make most of it
  (runs/lanes.rst).

## Known weaknesses

These were found by reasoning, probes or runs. Those that the second pass
addresses say so.

- engine-09's scan chains were stitched by location, so consecutive flops of
  the top sat on different gated clock subtrees. Hold repair on those hops
  stopped at 13,936 buffers with -85 ps left, and the flow left their hold to
  sign-off's shift mode. The stitch now keeps clock groups together (74 hops
  between groups on engine-09's placement, against 3,247), and the flow
  repairs the hops' hold again.
- The top's single tree from the spine's centre reaches both strips, and its
  late arrivals spread from 646.1 to 817.6 ps across the hierarchy with
  extracted parasitics (engine-13). The tree builder sizes it with M5's
  wire resistance, which read the top's registers at a mean early arrival
  of 536 ps at SS; extraction read 612 ps, and the platform's clock wire
  estimate 686 ps (runs/engine-13.rst). The latest registers are in the
  southwest corner, the far end of the tree from its root. Hold repair
  after the tree added 6,329 buffers at the top and 1,312 more after global
  routing. Up to engine-12 the flow balanced the groups on fast-corner
  arrivals against the tile's slow-corner latency; the "SS" arrivals in
  engine-11's record are fast-corner figures. The flow still builds and
  balances the tree on M5's resistance, which read engine-13's top 84.5 ps
  early on the mean late arrival against its extraction, where 35 ohm/um
  and 0.16 fF/um came within 19 ps (runs/clock-tree-study.rst); the
  balancing therefore put two delay cells on the top's branch, which was
  already the latest.
- flow/scripts/post_cts.tcl, which the tile uses, still holds the engine's
  old balancing section (fast-corner arrivals), which runs only where
  ENGINE_TILE_LATENCY_PS is set; the engine now uses
  flow/scripts/engine_post_cts.tcl. It was left in place because any change
  to that file reruns the tile from its clock tree.
- The post-route ECO's detailed route stopped with DRT-1231 (a pin without
  an access point) at scan enable pins of nets that it had not touched, on
  five runs in a row (engine-17 to engine-21). Rerouting every scan enable
  net avoided it on engine-22, but the cause was not found, and a restart
  after a stop stalled on each run that made one, with the m_axis_tready
  buffer's net laid over u_tile2 (runs/engine-19.rst). The first pass's
  incremental global route took about 20 minutes on each of these runs
  (45 s in engine-22's second pass); why was not looked into.
- The post-route ECO repairs hold on the flow's functional SDC only. Shift
  and capture hold is seen first at sign-off; on engine-15 a cfg_clk delay
  that reached shift mode gave -49.5 ps there. On engine-14 two new nets
  without a parent net took detoured routes (18.2 kOhm for an 80 um hop);
  since engine-15 such nets get corridor guides and each reroute stops on
  a detour. Its estimates of the split clock nets also differed from their
  extraction: after the first pass, 83 registers behind the reduction's
  split leaves missed hold at FF by up to 37.1 ps in a trial, which is why
  the second pass exists. On engine-22 each pass split clock nets again,
  each adding a buffer level ahead of some reduction and stream output
  registers: the hold misses left after the third pass (-15.2 ps at FF) sit
  behind them, and the own clock report's latest register moved from 817.6
  to 863.1 ps. Its long-wire slew buffers take the guides of the net that
  they split, which lay on M2 and M3 along the spine, so the nets between
  them stayed slow (38 of engine-22's 44 slew pins, 41 of engine-24's 48).
  Rerouting such nets in corridors on M4 to M7 over their pins' bounding
  box crashed the detailed router on a net whose box crosses tile 0
  (engine-23's first trial, runs/engine-23.rst), so the fourth and fifth
  passes leave them; the sixth puts repeaters on their routed wires
  (engine-25). Every pass reroutes all scan enable nets (against DRT-1231),
  and their slews moved with each route. The sixth pass's repeaters and
  clock pin buffers are placed and timed on estimates, like the earlier
  passes' cells: on engine-25 sign-off's hold at FF fell to +5.8 ps at the
  scan input of a reduction register behind a new clock pin buffer, where
  the repair aimed at 10 ps, and setup at SS stands at +0.85 ps. One spine
  net at 0.304 ns (0.32 ns limit) was left, as the ECO read it under its
  310 ps repeater threshold.
- The spine is the top's only east-west path below M7, and it routes only
  with 5% of its tracks kept back and the clock nets on M4 to M7 (engine-12).
  At 12% it overflowed at its east end, where the drain buses enter the east
  strip.
- The flow balances the top's groups on early arrivals at SS with the tile's
  tree entered as a fixed 169 ps (make tile-latency on tile-13). A change of
  the tile's tree needs that figure measured again.
- scan_en needs about one core_clk period to settle, more than the 0.7 ns
  left in a shift cycle at SS, so the tester must stretch that cycle.
- The walker's deepest path is about 14 gates, through a select net of about
  320 loads before buffering. It met timing, but with the adders it sets the
  tile's +2.0 ps setup slack at SS.
- The top's BIST result waits a fixed 8 cycles after start before reading the
  tiles' done levels, and its job control a fixed 15 cycles after a reset or
  BIST before reading tile status. Both rest on the tile's port latency.
- The reduction writes the output buffer's data register field by field while
  the macro captures the previous word at the same edge, so it relies on hold
  repair at the macro's inputs.
- Four mutants of sign-off's draw survive the RTL bench (engine-15 sign-off,
  and a mutants run after bist_c gained its fourth BIST run). Two sit on scan
  logic that is empty in the RTL, where the tiles' scan outputs are tied low:
  scan_out[12] of the chain hops and a node of the stagger delay line. Only
  the chain shift on the final netlists (make netsim) reaches them. The third
  holds the output buffer's macro enabled while idle, which changes
  m_axis_tdata only while m_axis_tvalid is low, where the interface leaves it
  undefined. The fourth fixes a bit of tile 0's round-robin grant pointer,
  which changes only the order of grants within an issue group; the
  interface leaves that order free. A trace of every output port in every
  run, on sign-off's unmutated and mutated netlists, was identical for the
  scan and grant mutants, and for the chip enable differed only in
  m_axis_tdata while m_axis_tvalid was low.
  The macro hold flops added at the freeze are exercised only by the shift
  run on a netlist, so a mutant on them would survive the RTL bench.
- Only LANES = 4 runs in the engine bench. The walker's unit runs covered 3 to
  6 lanes, and at 5 and 6 lanes its one word a cycle caps the rate.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | Specification: units, pipeline, clocks and modes, floorplan, budgets |
| doc/interface.rst | Ports, registers, stream layouts, resets, BIST record |
| doc/integration.rst | Views, outline, pins, clocks, scan and BIST for chip integration |
| doc/design_review.rst | Review findings, fixes and the tests that cover them |
| runs/ | Run table (runs.csv), sign-off figures (signoff.csv) and a record of each run that decided something |
| tb/netlist/README.md | The final-netlist simulations |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog (the netlist
simulations), KLayout's Python module (the layout pictures) and Python 3.
`.ci/run` checks for the tools that CI uses and installs the Debian packages
it uses.

## Build and test

The test command is `make ci`. It runs the design, bench and mutant checks of
`signoff` at both levels, its coverage check at both levels, the tile's flow
through global placement with the placement checks, `signoff --early` at both
levels and the floorplan and scan target check.

| Target | Result |
|---|---|
| make bench | Verilator build and the twelve bench runs |
| make cases | Regenerates tests/cases from the reference model |
| make place-tile, place-tile-detailed, cts-tile, route-tile, tile | Tile flow stages |
| make abstract-tile | Tile LEF and Liberty, one corner per session |
| make tile-latency | The routed tile's mean early clock arrival at SS, which the engine's ENGINE_TILE_LATENCY_PS follows |
| make place-engine, place-engine-detailed, cts-engine, route-engine, engine | Engine flow stages; route-engine includes the post-route ECO (five passes, each rerouted), which ENGINE_ECO=0 leaves out |
| make clock-calibration, cts-trial | Clock arrivals of the final engine against three clock wire models, and a trial tree on the placed engine (runs/clock-tree-study.rst) |
| make signoff-tile, signoff-engine | Whole sign-off runs |
| make signoff-tile-shift, signoff-engine-shift | Power and IR drop under the shift workload |
| make coverage-tile, coverage-engine | signoff's coverage check |
| make checks-final | Flat timing, clock report, SLVT share, stagger spacing, floorplan and scan checks on the final layouts |
| make checks-selftest | The own timing and clock checks failing on their planted faults |
| make check-scan-in-fanout, check-scan-enable | Proofs behind the scan false paths, each with a -selftest target |
| make netsim | Chain shift at FF and SS and the four-state reset run on the final netlists; netsim-shift-bad and netsim-reset-bad must fail |
| make check-selftest | The floorplan and scan checks failing on their planted faults |

Build products go to build/, which may be a link to a cache folder. Every
result is rebuilt from the committed files by these targets, `make engine`
running every stage of both levels in order.
On this machine (15 cores, 8 threads a run) the tile takes about an hour to
its abstract, the engine about 20 minutes from synthesis to its clock tree
and about 75 minutes through routing, and the post-route ECO's six passes
about 2.9 hours more (3,315, 1,542, 1,379, 1,670, 1,539 and 1,044 s on
engine-22 to engine-25, each pass's own log, and a reroute session of under
a minute after each); the engine's whole sign-off run takes about 40
minutes.
