===============================================
Wezen-SGE sparse GEMM engine: interface
===============================================

.. sectnum::

This document specifies what is seen at the ports and registers of sge_engine
and of its tile partition sge_tile. It is complete enough to verify the engine
from its ports. Sizes follow the plan in the specification: four tiles of 256
columns each, 2,048 rows, at most 2,048 nonzeros per tile and LANES lanes per
tile (4 in this release).

Engine ports
============

The engine's ports are listed below. Every input and output of the functional
interfaces is sampled or launched on the rising edge of the clock named in the
table.

======================  =====  ========  ============================================
Port                    Dir    Clock     Function
======================  =====  ========  ============================================
core_clk                in     --        Engine clock, 900 MHz
cfg_clk                 in     --        Register clock, core_clk divided by two, rising edges aligned
scan_clk                in     --        Scan shift clock, 250 MHz, asynchronous
core_rst_n              in     async     core_clk domain reset, active low
cfg_rst_n               in     async     cfg_clk domain reset, active low
s_axis_tdata[255:0]     in     core_clk  Input stream data
s_axis_tvalid           in     core_clk  Input stream valid
s_axis_tlast            in     core_clk  Last beat of a load job
s_axis_tready           out    core_clk  Input stream ready
m_axis_tdata[255:0]     out    core_clk  Result stream data
m_axis_tvalid           out    core_clk  Result stream valid
m_axis_tlast            out    core_clk  Last beat of a READ_RESULTS job
m_axis_tready           in     core_clk  Result stream ready
s_axil_awaddr[11:0]     in     cfg_clk   Write address
s_axil_awvalid          in     cfg_clk   Write address valid
s_axil_awready          out    cfg_clk   Write address ready
s_axil_wdata[31:0]      in     cfg_clk   Write data
s_axil_wstrb[3:0]       in     cfg_clk   Write strobes (ignored, every write is a full word)
s_axil_wvalid           in     cfg_clk   Write data valid
s_axil_wready           out    cfg_clk   Write data ready
s_axil_bresp[1:0]       out    cfg_clk   Write response, OKAY (00) or SLVERR (10)
s_axil_bvalid           out    cfg_clk   Write response valid
s_axil_bready           in     cfg_clk   Write response ready
s_axil_araddr[11:0]     in     cfg_clk   Read address
s_axil_arvalid          in     cfg_clk   Read address valid
s_axil_arready          out    cfg_clk   Read address ready
s_axil_rdata[31:0]      out    cfg_clk   Read data
s_axil_rresp[1:0]       out    cfg_clk   Read response, OKAY (00) or SLVERR (10)
s_axil_rvalid           out    cfg_clk   Read data valid
s_axil_rready           in     cfg_clk   Read data ready
irq                     out    cfg_clk   Interrupt, active high level
scan_in[15:0]           in     scan      Scan chain inputs
scan_out[15:0]          out    scan      Scan chain outputs
scan_en                 in     static    Scan shift enable
scan_mode               in     static    Scan mode
mbist_mode              in     static    Memory BIST mode
mbist_start             in     async     BIST start, rising edge
mbist_done              out    core_clk  BIST finished
mbist_fail              out    core_clk  BIST found a failure
======================  =====  ========  ============================================

The stream ports follow AXI4-Stream. A transfer takes place on a rising edge
of core_clk at which tvalid and tready are both high. Once m_axis_tvalid is
asserted, m_axis_tdata and m_axis_tlast stay stable until the transfer.

The register port follows AXI4-Lite with one transaction outstanding on each
of the read and write sides. A write address and its data may arrive in
either order or together. Read and write transactions are independent, so a
read and a write issued together are both served, and the read returns the
register's value from before the write.

Number formats
==============

A nonzero is one 32-bit word with its BF16 value in bits 31:16 and its row in
bits 15:0. Rows are 0 to 2,047, and bits 15:11 of a row must be zero. Vector
elements (x and dy) are BF16. Results (y and dx) are IEEE 754 binary32.

Arithmetic
----------

The engine's arithmetic follows the rules below, so that the reference model
and the RTL agree bit for bit.

=====================  ===================================================================
Case                   Rule
=====================  ===================================================================
Subnormal operand      Read as zero of the same sign, for BF16 and FP32 operands alike.
Product                A BF16 by BF16 product is formed exactly. If its magnitude is below
                       2^-126 it is flushed to zero, and if it is 2^128 or more it is an
                       infinity, in both cases with the sign of the exact product.
Sum                    The exact sum is rounded to 24 significant bits, round to nearest
                       even, with unbounded exponent range. A rounded result below 2^-126
                       in magnitude is flushed to zero with its sign. A result of 2^128 or
                       more is an infinity.
Exact zero sum         x + (-x) and (+0) + (-0) give +0. (-0) + (-0) gives -0.
Infinities             Infinity times nonzero, and infinity plus a finite value or an
                       infinity of the same sign, give an infinity with the IEEE 754 sign.
NaN                    Any NaN operand, zero times infinity, and the sum of infinities of
                       opposite signs give the quiet NaN 0x7FC00000.
=====================  ===================================================================

Summation order
---------------

The order of additions is part of the specification.

================================  ==================================================================
Quantity                          Order
================================  ==================================================================
Tile forward partial sum y_t[r]   Starts at +0. Each product w * x[col] of a nonzero in row r is
                                  added in nonzero order (the order of the nonzero array).
Engine result y[r]                (y_0[r] + y_1[r]) + (y_2[r] + y_3[r]), tile numbers as subscripts.
Transposed group sum g            The products of one issue group, p_0 to p_{LANES-1} in nonzero
                                  order, with -0 for lanes that hold no nonzero. Four lanes:
                                  (p_0 + p_1) + (p_2 + p_3). Three lanes: (p_0 + p_1) + p_2. Five
                                  lanes: ((p_0 + p_1) + (p_2 + p_3)) + p_4. Six lanes:
                                  ((p_0 + p_1) + (p_2 + p_3)) + (p_4 + p_5).
Transposed column result dx[c]    Three partials a_0, a_1 and a_2 start at +0. Group k of the column
                                  (k counted from 0 within the column) is added into a_(k mod 3).
                                  At the column end dx[c] = (a_0 + a_1) + a_2.
================================  ==================================================================

In the transposed pass, an issue group holds up to LANES consecutive nonzeros
of one column, so the groups of a column of n nonzeros are nonzeros 0 to
LANES-1, LANES to 2 LANES-1 and so on, and the last group holds n mod LANES
nonzeros when that is not zero. A column with no nonzeros gives dx = +0. The
gradient dy is stored as FP32 with the BF16 bits in bits 31:16, so a product
w * dy is a BF16 by BF16 product.

Jobs
====

Software writes jobs to the JOB register, which pushes them onto a queue of
four. The job types are listed below, with the stream traffic of each.

====  =================  =====  ====================================================
Code  Job                Half   Stream traffic
====  =================  =====  ====================================================
1     LOAD_WEIGHTS       --     1,152 input beats: pointers and nonzeros of tiles 0 to 3
2     LOAD_VECTOR        yes    64 input beats: x, 1,024 BF16, into the given half
3     FORWARD            yes    none; computes y = W x with x from the given half
4     LOAD_GRADIENT      --     128 input beats: dy, 2,048 BF16, into every tile
5     TRANSPOSED         --     none; computes dx = W^T dy
6     READ_RESULTS       --     256 output beats after FORWARD, 128 after TRANSPOSED
====  =================  =====  ====================================================

Jobs run in queue order. The head job starts when the job before it has
finished, with one exception: a LOAD_VECTOR may start while a FORWARD runs if
it loads the other half of the vector buffer. A LOAD_VECTOR into the half that
a running FORWARD reads waits until that FORWARD has finished. A job's end is
its last effect: the last weight or dy written, the last result written into
the output buffer, or the last output beat transferred.

Results of a FORWARD or TRANSPOSED job stay in the output buffer until the
next one. READ_RESULTS returns the results of the latest compute job; with
none since reset it returns 256 beats of undefined data.

FORWARD leaves every partial sum at +0. LOAD_GRADIENT overwrites the partial
sums with dy. After a TRANSPOSED job, after either reset and after a BIST run
the tiles clear their partial sums to +0 before the engine reports READY.
Each TRANSPOSED job therefore needs its own LOAD_GRADIENT before it, and a
FORWARD after a LOAD_GRADIENT without a TRANSPOSED between them adds to dy.

Input stream layout
-------------------

Input beats are 256 bits. Field k of a beat is bits 32k+31 to 32k for 32-bit
words and 16k+15 to 16k for 16-bit values.

=================  ==================================================================
Job                Layout
=================  ==================================================================
LOAD_WEIGHTS       For each tile t from 0 to 3: 32 pointer beats, then 256 nonzero
                   beats. Pointer beat i holds the pointers of columns 8i to 8i+7 of the
                   tile in fields 0 to 7. Nonzero beat i holds nonzeros 8i to 8i+7.
LOAD_VECTOR        Beat i holds x[16i] to x[16i+15] in fields 0 to 15. Engine column
                   j belongs to tile j / 256.
LOAD_GRADIENT      Beat i holds dy[16i] to dy[16i+15] in fields 0 to 15.
=================  ==================================================================

A column pointer holds the column's first nonzero (start) in bits 15:0 and
its count of nonzeros in bits 31:16. The nonzeros of a tile are stored column
by column, with rows in any order within a column, so start[0] is 0 and
start[c+1] = start[c] + count[c]. The counts of a tile sum to at most 2,048.
Pointers that break these rules, and two nonzeros of one column with the same
row, give undefined results. Nonzero words beyond the last column's end are
ignored.

The input stream accepts beats only while a load job is running and the
engine is ready; otherwise s_axis_tready is low and a waiting beat stays on the
port. Each load job takes exactly its number of beats. s_axis_tlast must be
high on the last beat of the job and low on the others. A beat whose tlast
differs sets IRQ_STATUS.STREAM_ERROR, and the job still takes its full count
and loads every beat as usual.

Output stream layout
--------------------

Output beats are 256 bits. After FORWARD, beat i holds y[8i] to y[8i+7] in
fields 0 to 7. After TRANSPOSED, beat i holds, for each tile t, dx of tile
column 2i in field 2t and of tile column 2i+1 in field 2t+1, where tile column
c of tile t is engine column 256t + c. m_axis_tlast is high on the last beat.

Registers
=========

The registers are 32 bits wide on 4-byte aligned addresses, listed below.
Reads of an unlisted address return zero with SLVERR. Writes to an unlisted
or read-only address change nothing and answer SLVERR.

=======  ==============  ======  ==============================================================
Offset   Name            Access  Fields
=======  ==============  ======  ==============================================================
0x000    ID              RO      0x5347_0001 with LANES in bits 11:8 (0x5347_0401)
0x004    CONTROL         RW      bit 0 IRQ_ENABLE. Reset 0.
0x008    STATUS          RO      bit 0 BUSY (a job running or queued), bit 1 READY, bits 6:4
                                 queue level (0 to 4), bit 8 BIST_DONE, bit 9 BIST_FAIL
0x00C    JOB             WO      bits 2:0 job code, bit 4 vector half. Pushes one job.
0x010    IRQ_STATUS      RW1C    bit 0 JOB_DONE, bit 1 STREAM_ERROR, bit 2 BIST_DONE. Reset 0.
0x014    JOBS_DONE       RO      Jobs finished since the last reset of either domain
0x018    SCATTER_CYCLES  RO      core_clk cycles of the last FORWARD, from its start to the last
                                 accumulator write of the slowest tile
0x01C    JOB_CYCLES      RO      core_clk cycles of the last FORWARD or TRANSPOSED job, from its
                                 start to its end
0x020    BIST_RECORD     RO      bits 7:0 address, bits 10:8 March element, bits 21:16 macro,
                                 bit 30 DONE, bit 31 FAIL
=======  ==============  ======  ==============================================================

Bits outside the listed fields, and the half bit of a job without a half,
are ignored on write and read as zero. SCATTER_CYCLES is written when the
tiles report the scatter pass done and JOB_CYCLES at the job's end, so a
FORWARD dropped by a reset in its drain has already written SCATTER_CYCLES.
A FORWARD with no nonzeros counts to the end of the walker's pass over the
256 columns (283 cycles).

A JOB write with an unused code (0 or 7), with the queue full, in mbist_mode
or while READY is low is dropped and answered SLVERR. READY is high when both
domains are out of reset, the clear of the partial sums that follows a reset
or a BIST run has finished, and no BIST runs. The clear that follows a
TRANSPOSED job is part of that job and does not lower READY. A read of JOB
returns zero with OKAY.

A bit of IRQ_STATUS is set by its event and cleared by a write of one. When
an event and a clearing write meet in one cfg_clk cycle, the bit stays set.
irq is high while IRQ_ENABLE is set and any bit of IRQ_STATUS is set.

A write takes effect at the cfg_clk edge that raises s_axil_bvalid, or
before the reset when its response is held across a core reset. A CONTROL
write during a job changes only the interrupt. A JOB write during a job
queues behind it.

Resets
======

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The effects of each are listed below.

============  =================  ===================================================================
Reset         Minimum length     Effect
============  =================  ===================================================================
core_rst_n    16 core_clk        All core_clk logic resets. The running job and every queued job
                                 are dropped. JOBS_DONE, SCATTER_CYCLES, JOB_CYCLES, IRQ_STATUS
                                 and the BIST record clear, and CONTROL is kept. The cfg side of
                                 every crossing resets too, so no job is replayed. A write or read
                                 accepted on s_axil before the reset is still answered after READY,
                                 a read with the value from the cycle in which it was taken. A JOB
                                 write accepted before the reset is answered OKAY after READY, and
                                 its job is dropped with the queue. Weights, vectors and results in
                                 the SRAMs are kept, and the partial sums are cleared after release.
cfg_rst_n     8 cfg_clk          CONTROL and IRQ_STATUS reset, irq falls, JOBS_DONE clears. The
                                 core side of every crossing resets, so the running job and every
                                 queued job are dropped as for core_rst_n. SCATTER_CYCLES,
                                 JOB_CYCLES, the BIST record and the SRAM contents are kept. A
                                 BIST run in progress ends without a result: mbist_done and
                                 BIST_RECORD's DONE stay low until a run started by a later rising
                                 edge of mbist_start ends, and READY rises as after any reset. cfg_rst_n is the register port's ARESETn, so requests
                                 outstanding at the reset are not answered.
============  =================  ===================================================================

While either reset is asserted, and until READY rises after it, no port
accepts a transfer: s_axis_tready, s_axil_awready, s_axil_wready and
s_axil_arready are low, and m_axis_tvalid, s_axil_bvalid and s_axil_rvalid are
low. The stream ports close as the reset pin falls. The register port closes
at the second core_clk rising edge after either pin falls, inside the first
cfg_clk cycle of the reset, since its channels keep their state across a core
reset and must not see an unsynchronized pin. A register transfer completed
before then counts as accepted before the reset, and so does a transfer at
that edge. A transfer that was offered
is taken once the engine is ready again.
READY rises at most 300 core_clk cycles after the later of the two releases.
Both resets must be applied at power-up with both functional clocks running.

Memory BIST
===========

BIST runs March C+ on all 47 macros at once, on core_clk. mbist_mode is
static and may change only while core_rst_n is asserted. With mbist_mode high
no job starts, and a rising edge of mbist_start (synchronized in the engine)
starts every controller in the same cycle. The March elements are numbered as
below, with 0 and 1 standing for an all-zero and an all-one word.

=======  =====================
Element  Operations
=======  =====================
0        any order: w0
1        up: r0, w1, r1
2        up: r1, w0, r0
3        down: r0, w1, r1
4        down: r1, w0, r0
5        any order: r0
=======  =====================

Every controller steps through addresses 0 to 255 in each element in
lockstep, and a 128-word macro takes part at addresses 0 to 127 only. Each
macro keeps its first failing read. The engine keeps the failure with the
smallest element number, and among those the smallest macro number, with that
macro's failing address. The macro numbers are listed below.

========  ================================================
Macro     Memory
========  ================================================
0, 1      Vector buffer halves 0 and 1
2         Output buffer
3 + 11t   Tile t column pointers
4 + 11t   Tile t nonzeros, even words
5 + 11t   Tile t nonzeros, odd words
6 + 11t   Tile t bank 0, up to 13 + 11t for bank 7
========  ================================================

mbist_done rises when every controller has finished, with mbist_fail and
BIST_RECORD valid from the same cycle. Both stay until the next start or a
core reset. A BIST run overwrites every macro, so weights and vectors must be
loaded again, and the partial sums are cleared before READY rises.

Test ports
==========

Scan shift is selected by scan_mode and scan_en both high. scan_en changes
only while every clock is stopped. In scan mode the clock of each shift group
is a tap of a delay line on scan_clk, and every macro's chip enable is held
low while scan_en is high. The 16 chains each run from scan_in[k] through the
top, tile 0, tile 1, tile 2 and tile 3 to scan_out[k]. Their order and
lengths are given in the scan description delivered with the layout. With
scan_mode low, scan_out is low.

Tile partition ports
====================

Each tile has the ports listed below, all on clk. Every port is registered
next to its pin on both sides of the boundary.

=====================  =====  =====================================================
Port                   Dir    Function
=====================  =====  =====================================================
clk                    in     Tile clock
rst                    in     Synchronous reset, active high, registered in the top
cmd_valid              in     Command strobe, one cycle
cmd_op[2:0]            in     Command code
status_done            out    One-cycle pulse when a command has finished
status_ready           out    Idle: no command, clear or BIST running
bcast_valid            in     Broadcast beat for this tile
bcast_data[63:0]       in     Broadcast beat
bcast_credit           out    One-cycle pulse per input buffer entry freed
drain_valid            out    Drain beat
drain_data[63:0]       out    Drain beat
drain_credit           in     One-cycle pulse per drain buffer entry freed in the top
mbist_start            in     BIST start strobe, one cycle
mbist_done             out    BIST finished
mbist_fail             out    BIST found a failure
mbist_macro[3:0]       out    Local macro of the first failure (0 pointers, 1 and 2 nonzeros, 3 to 10 banks)
mbist_element[2:0]     out    March element of the first failure
mbist_address[7:0]     out    Address of the first failure
scan_en                in     Scan shift enable
scan_in[15:0]          in     Scan segment inputs
scan_out[15:0]         out    Scan segment outputs
=====================  =====  =====================================================

The top sends a beat to a tile only against a credit. It holds 8 broadcast
credits for each tile after reset, and the tile holds 8 drain credits. The
top sends a command only while status_ready is high, except that OP_DRAIN
follows OP_FORWARD. A tile is idle, with status_ready high, after
OP_LOAD_GRADIENT even though its partial sums then hold dy. The commands are listed below.

========  ================  ====================================================================
cmd_op    Command           Tile traffic
========  ================  ====================================================================
1         OP_LOAD_WEIGHTS   128 pointer beats, beat i with columns 2i and 2i+1 in bits 31:0 and
                            63:32, then 1,024 nonzero beats, beat i with nonzeros 2i and 2i+1
2         OP_FORWARD        64 x beats, beat i with x of tile columns 4i to 4i+3 in bits 15:0 up
                            to 63:48. status_done follows the last accumulator write.
3         OP_DRAIN          1,024 drain beats, beat j with y_t[2j] in bits 31:0 and y_t[2j+1]
                            in bits 63:32. Each partial sum is cleared to +0 after it is read.
4         OP_LOAD_GRADIENT  512 dy beats, beat i with dy[4i] to dy[4i+3] in bits 15:0 up to 63:48
5         OP_TRANSPOSED     128 drain beats, beat j with dx of tile columns 2j and 2j+1. The
                            partial sums are cleared afterwards.
========  ================  ====================================================================

Partial sums are kept in eight banks of 128 words of 64 bits. Row r lies in
bank r[2:0], word r[10:4], bits 31:0 for r[3] = 0 and bits 63:32 for r[3] = 1.

Where requests meet
===================

The outcome where two requests meet on one address or resource is listed
below.

=====================================  ======================================================================
Case                                   Outcome
=====================================  ======================================================================
Two updates to one row in a tile       Applied in nonzero order. The walker keeps them at least four issue
                                       groups apart, and a later update takes the earlier sum by forwarding.
Two lanes on one bank                  One is granted per cycle, round robin. The grant order is free and
                                       changes no result, since lanes of one group have different rows.
Stream beat while no load job runs     Waits on the port with s_axis_tready low.
Register write during a job            CONTROL takes effect at once, JOB queues, IRQ_STATUS clears as written.
IRQ event and its clearing write       The bit stays set.
Vector load into the half in use       Waits until the FORWARD reading that half has finished.
READ_RESULTS behind a compute job      Waits until the compute job has written its last result.
JOB write in mbist_mode                Dropped with SLVERR. No job starts in mbist_mode.
Read and write in one cfg_clk cycle    Both served. The read returns the value from before the write.
=====================================  ======================================================================
