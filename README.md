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
self-checking testbench, and both levels are placed at 900 MHz. Clock trees,
routing, GDS and the whole sign-off run have not been done yet, so every
layout figure below comes from placement with ideal clocks.

The table compares each target with the latest measurement, with the run and
commit that gave it. Targets without a measurement are open.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Scatter rate, slowest tile | at least 2.2 nonzeros per cycle | 2.273 | bench workload, b66fb80 |
| Job-to-job rate | reported only | 0.930 nonzeros per cycle | bench workload, b66fb80 |
| Testbench | every run passes | 12 of 12 runs pass | make bench, b66fb80 |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 19 of 20 | signoff --only mutants, f9b1bae |
| Tile setup slack at SS | no worse than -55 ps at placement | +42.1 ps | tile-07, b66fb80 |
| Engine setup slack at SS, functional paths | no worse than -55 ps at placement | -5.1 ps (core_clk registers +11.3 ps) | engine-05, b66fb80 |
| Engine setup slack, all paths in the flow SDC | shift paths belong to shift mode | -235.9 ps (scan paths timed at 900 MHz) | engine-05, b66fb80 |
| Tile outline | 1.2:1 at 54% utilization | 1.200, 53.9% at floorplan | tile-07, b66fb80 |
| Engine outline | 1.5:1 | 1.499 (437.184 x 291.600 um) | engine-05, b66fb80 |
| Channels between tiles | at most 12 um | 11.98 and 11.66 um | check_floorplan, engine-04 |
| Scan chains | 16, lengths within 5% | 16, 1,984 to 1,989 flops | scan_report, engine-04 |
| SLVT share | at most 28% per level | 8.5% in the tile | tile-07, b66fb80 |
| Cell count | about 120,000 for the engine | 202,545 as placed (4 x 43,571 + 28,261) | tile-07 and engine-05 |
| SRAM macros | 47 | 47 | design |
| core_clk insertion delay | at most 595 ps | not measured | open |
| Skew across the hierarchy | at most 100 ps | not measured (tile tree alone: 136.5 ps, tile-05) | open |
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
views. signoff/pending lists the sign-off items that are known to fail.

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
