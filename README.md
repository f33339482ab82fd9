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

![sge_tile after detailed placement](runs/sge_tile_placed.png)

The picture shows sge_tile after detailed placement (run tile-07): the
pointer and nonzero macros in the west beside the walker, the eight bank
register files in the east in face-to-face pairs, and every pin on the north
edge that faces the spine.

## Status

The design is not signed off. The RTL is complete at full size and passes its
self-checking testbench, and both levels are placed at 900 MHz. The tile has
had one clock tree and route (tile-08); the engine has not, and GDS and the
whole sign-off run have not been made at either level, so most layout figures
below come from placement with ideal clocks.

The table compares each target with the latest measurement, with the run and
commit that gave it. Targets without a measurement are open.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Scatter rate, slowest tile | at least 2.2 nonzeros per cycle | 2.273 | bench workload, b66fb80 |
| Job-to-job rate | reported only | 0.930 nonzeros per cycle | bench workload, b66fb80 |
| Testbench | every run passes | 12 of 12 runs pass | make bench, 05bb494 |
| Mutants, engine | 26 of 30, and 14 of 20 in control | 27 of 30, 19 of 20 | signoff --only mutants, 05bb494 |
| Mutants, tile | 26 of 30, and 14 of 20 in control | 28 of 30, 15 of 20 | signoff --only mutants, 05bb494 |
| Tile setup slack at SS | no worse than -55 ps at placement | +42.1 ps | tile-07, b66fb80 |
| Engine setup slack at SS, functional paths | no worse than -55 ps at placement | -5.1 ps (core_clk registers +11.3 ps) | engine-05, b66fb80 |
| Engine setup slack, all paths in the flow SDC | shift paths belong to shift mode | -235.9 ps (scan paths timed at 900 MHz) | engine-05, b66fb80 |
| Tile outline | 1.2:1 at 54% utilization | 1.200, 53.9% at floorplan | tile-07, b66fb80 |
| Tile route | no overflow, no router violation | 0 overflow, 0 violations; +0.9 ps setup, +14.7 ps hold at global route | tile-08, b66fb80 |
| Engine outline | 1.5:1 | 1.499 (437.184 x 291.600 um) | engine-05, b66fb80 |
| Channels between tiles | at most 12 um | 11.98 and 11.66 um | check_floorplan, engine-04 |
| Scan chains | 16, lengths within 5% | 16, 1,984 to 1,989 flops | scan_report, engine-04 |
| SLVT share | at most 28% per level | 8.5% in the tile | tile-07, b66fb80 |
| Cell count | about 120,000 for the engine | 202,545 as placed (4 x 43,571 + 28,261) | tile-07 and engine-05 |
| SRAM macros | 47 | 47 | design |
| core_clk insertion delay | at most 595 ps | not measured | open |
| Skew across the hierarchy | at most 100 ps | not measured (tile tree alone: 94.3 ps at global route, tile-08) | open |
| Hold in shift and capture, SS and FF | closed | not run | open |
| Static IR drop | tile 0.4%, top 2.0% of the supply | not run | open |
| Stagger spacing between groups at FF | at least 250 ps | not run | open |
| DRC and LVS | no class beyond a stock block's | not run | open |

What is closed: the specification, the interface and the design review
table; the reference model and the cycle model; the RTL of every unit at full
size with LANES = 4; the testbench and its mutation score; constraints for the
four modes at both levels; scan insertion and stitching; both levels placed
on their floorplans at 900 MHz.

What is open: the cell count, which is about 1.7 times the plan's 120,000
(runs/lanes.rst); clock trees, routing, GDS and the full sign-off run at both
levels; IR drop, hold in shift and capture, insertion delay and skew; the
project's own scripts for flat timing, stagger spacing, the chain flush and
the four-state simulation; coverage in CI; the integration notes and hand-off
views. signoff/pending is empty because every check that CI runs passes; the
whole sign-off run has not been made, so its failures are not listed yet.

## Known weaknesses

These were found by reasoning, probes or runs, and none is fixed yet.

- The flow SDC leaves scan_en free, so it times the top's scan segments and
  hops at 900 MHz (-235.9 ps in engine-05) and repair spends effort on them.
- The walker's deepest path is about 14 gates, through a select net of about
  320 loads before buffering. It met timing at placement, but it is the
  tile's weakest path after the adders.
- The top's BIST result waits a fixed 8 cycles after start before reading the
  tiles' done levels, and its job control a fixed 15 cycles after a reset or
  BIST before reading tile status. Both rest on the tile's port latency.
- The reduction writes the output buffer's data register field by field while
  the macro captures the previous word at the same edge, so it relies on hold
  repair at the macro's inputs.
- With input budgets counted from a zero minimum delay, s_axis data may change
  before an early-branch port register is clocked. The clock tree plan must
  settle this with the stream output case of the design review.
- Six mutants survive that no port shows before scan insertion or that change
  only timing: scan_out and the delay line (the tiles' scan outputs are tied
  low in the RTL), the output buffer's chip enable while idle, the arbiter's
  round-robin pointer, bit 7 of a bank adder's product operand and one bit of
  a tile command compare.
- Only LANES = 4 runs in the engine bench. The walker's unit runs covered 3 to
  6 lanes, and at 5 and 6 lanes its one word a cycle caps the rate.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | Specification: units, pipeline, clocks and modes, floorplan, budgets |
| doc/interface.rst | Ports, registers, stream layouts, resets, BIST record |
| doc/design_review.rst | Review findings, fixes and the tests that cover them |
| runs/ | Run table (runs.csv) and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with read_slang, Verilator 5 and Python 3. `.ci/run` checks for them and
installs the Debian packages it uses.

## Build and test

The test command is `make ci`. It runs the design, bench and mutant checks of
`signoff` at both levels, the tile's flow through global placement with the
placement checks, `signoff --early` at both levels and the floorplan and scan
target check.

| Target | Result |
|---|---|
| make bench | Verilator build and the twelve bench runs |
| make cases | Regenerates tests/cases from the reference model |
| make place-tile, place-tile-detailed, cts-tile, route-tile, tile | Tile flow stages |
| make abstract-tile | Tile LEF and Liberty, one corner per session |
| make place-engine, place-engine-detailed, engine | Engine flow stages |
| make signoff-tile, signoff-engine | Whole sign-off runs |
| make check-selftest | Each own check failing on its planted fault |

Build products go to build/, which may be a link to a cache folder. Every
result is rebuilt from the committed files by these targets.
