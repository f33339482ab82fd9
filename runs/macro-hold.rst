======================================================================
Macro hold after a shift: the fault and its fix
======================================================================

Fault
=====

Sign-off's shift workload (the bench's shift run at seed 3) failed its
result check on engine-31's final netlist: 22 beats of Y0 were wrong after
the shift and the reset that follows it (runs/release-1.0.rst, section
"Shift workload"). engine-30 failed the same way at seed 2. A trace of the
netlist simulation showed the cause at the top.

The macro hold flop keeps the SRAMs disabled after a shift until the reset
is seen. It cleared on the first high core_rst:

.. code-block:: systemverilog

   macro_hold <= scan_en | (macro_hold & ~core_rst);

core_rst is a scan flop, and so are the reset synchronizers' second stages
ahead of it. The shift left core_rst at 1 and the synchronizer stages at
"released", so the hold cleared at the first functional edge, core_rst then
fell for two cycles, and the top BIST, whose state had also been shifted in
as running, wrote March element 0 (zeros) into vector buffer half 0 at
addresses 0 and 1 before the real reset arrived. The tile's hold has the
same structure behind tile_rst and its own reset register. The RTL bench
never saw it, because the RTL has no chains and no register takes shifted
data there.

Fix
===

Commit f7475b1 clears each level's hold only after the reset has been seen
in eight consecutive cycles after scan_en falls. The count is a shift
register of eight flops, cleared while scan_en is high, and it stays off the
chains with the hold (the flow leaves out every flop named ``*macro_hold*``).
A shift can give at most three spurious reset cycles at the top (core_rst
and the two synchronizer second stages) and five at a tile's reset register
(tile_rst and the tile's own register added). The hold clears 12 core_clk
cycles after core_rst_n falls at the top and 14 at a tile, or up to 16 after
cfg_rst_n falls, inside both resets' minimum lengths (interface, section
"Resets").

Test
====

The bench's shift_state run (make bench-shift-state, a CI step) loads the
weights and vectors, runs a job, and takes a snapshot of 3,840 SRAM words
(both vector buffer halves, the output buffer and each tile's pointer and
nonzero macros). In each of 16 rounds it shifts, writes seeded random values
into the registers that a shift loads as scan_en falls (the reset
synchronizers' second stages, core_rst, core_only_rst, cfg_rst,
cfg_only_rst, tile_rst, each tile's reset register, the top and tile BIST
controllers and March sequencers, the sequencer's commands, the tiles'
command state and the walkers' and buffers' macro controls), leaves the hold
flops and the synchronizers' first stages alone, runs the usual exit and
reset, and compares every kept word with the snapshot and checks Y0. It
builds only with SGE_RTL_BENCH, since sign-off's bench runs may not reach
into the design, and it is not among the design's sign-off runs.

=====================  ==============================  ==========================
RTL                    Seeds 1 to 20                   Seeds 1 to 60
=====================  ==============================  ==========================
d3d4194 (before fix)   15 fail                         50 fail
f7475b1 (fix)          all pass                        all pass
=====================  ==============================  ==========================

At seed 14, the run's default, the RTL before the fix fails in the first
round as the netlist did:

.. code-block:: text

   Macro vector buffer half 0 word 0: 0x0, before the shift 0xbe8541203f91be77
   Macros after the reset of round 1: 3840 words compared, 2 macro(s) changed
   ERROR 8877.000 ns [shift_state] vector buffer half 0 after the reset of round 1: 2 word(s) differ from before the shift

At seeds 1, 4 and 13 it fails at the tiles too (zeros in a tile's pointer and
nonzero macros).

The run does not model everything. Only the listed registers take random
values, and the others keep their functional values (the stream, broadcast,
reduce and accumulator pipelines, the bank controls, the configuration
registers and the sequencer's queue). Each value appears at once as scan_en
falls, with no staggered shift edges or reset tree delays. There is no
capture phase, and the accumulator banks, which the reset clears, are not
compared. Vector buffer half 1 is not loaded before the shift, so zeros
written there would go unseen. The final netlist's shift workload at sign-off
is the run that covers the shifted state as built.
