===============================================
Wezen-SGE sparse GEMM engine: integration
===============================================

.. sectnum::

These notes give what chip integration needs to place and connect sge_engine,
and what a reader of the hardened tile sge_tile needs. The ports, registers
and resets are specified in the document "Wezen-SGE sparse GEMM engine:
interface" and the design in "Wezen-SGE sparse GEMM engine: specification".
Every measured figure names the run that gave it, and a figure without a
measurement is called a target.

The RTL is frozen at commit 91f1037, with one later change at f78e54f.
Each measured figure names its layout, and the README's table of targets
lists the layouts with their sign-off results. Most figures come from the
release run, in which make signoff rebuilt both levels from an empty build
at commit 2c8ff03 and made the layouts engine-31 and tile-15. The final
netlist of tile-15 is byte for byte that of tile-13 and tile-14. engine-31
is built on the designed clock distribution of section 3 and does not sign
off (section 9), and tile-15 signs off. A figure that the release run did
not measure keeps the run that gave it, such as the floorplan of engine-09,
the tile's clock latency from tile-13 and the engine's shift power from
engine-30.

Deliverables
============

The engine is handed to chip integration as the set of views listed below,
which make handoff writes into build/handoff/ from the final layouts of both
levels. The figures in this section come from the hand-off of engine-31 and
tile-15. make handoff wrote it in the release run's clone at commit 32422c2,
which includes the early views of commit d83520c that the release run's own
commit 2c8ff03 predates. The file build/handoff/MANIFEST, which
scripts/handoff.py generates, lists every file with the layout and the
commit that made it, its size and its SHA-256 checksum, and says whether
each level's database is the one that sign-off read. For engine-31 it lists
28 files and records a changed working tree beside the commit. None of these
files is committed. The repository holds the scripts and constraints that
make them, and a new layout is handed off by running the same target with
its names (HANDOFF_ENGINE_LAYOUT and HANDOFF_TILE_LAYOUT).

Views
-----

The views and the way each is made are listed below. Paths are relative to
build/handoff/.

============================  ================================  ================================================
View                          File                              Made by
============================  ================================  ================================================
Layout                        gds/sge_engine.gds                The engine's 6_final.gds after
                                                                scripts/check_engine_gds.py has found the tile's
                                                                layout in it, or merged it in
Abstract                      lef/sge_engine.lef                write_abstract_lef -bloat_occupied_layers on
                                                                the engine's 6_final.odb
Timing at SS, 0.63 V, 100 C   lib/sge_engine_slow.lib           write_timing_model, one corner a session
Timing at TT, 0.70 V, 25 C    lib/sge_engine_typ.lib            (scripts/write_engine_views.tcl), with the
Timing at FF, 0.77 V, 0 C     lib/sge_engine_fast.lib           late delay of each arc
Early timing at SS, TT, FF    lib/sge_engine_slow_early.lib,    The same corner's view with each
                              lib/sge_engine_typ_early.lib,     clock-to-output and input-to-output delay moved
                              lib/sge_engine_fast_early.lib     to the earliest arrival measured in its session
                                                                (scripts/early_view.py)
Netlists                      netlist/sge_engine.v,             The flow's 6_final.v of each level
                              netlist/sge_tile.v
Parasitics                    spef/<design>_<corner>.spef       Sign-off's extraction of each level, for SS, TT
                                                                and FF
Constraints                   sdc/<design>.<mode>.sdc           Copies of constraints/, four modes and the ports
                                                                file of each level
Checks of the layout views    reports/gds_check.txt,            scripts/check_engine_gds.py and
                              reports/lef_check.txt             scripts/check_engine_lef.py
============================  ================================  ================================================

A chip's timing run reads each corner's two views as a pair, the late view
for setup and late delays and the early view for hold and early delays. In
OpenSTA the late view is read with read_liberty -max and the early view with
read_liberty -min. Read so on engine-30's slow pair, a register fed by irq
took the early view's delay for its hold check and the late view's for its
setup check. The two files differ only in the delay tables, so transitions,
setup, hold and clock insertion are the late view's in both.

The flow's GDS step already merges the tile into the engine. On engine-31
the check finds sge_tile placed four times, with the same geometry, labels
and placements in each of its 164 cells as the tile's own GDS. It merges the
tile's GDS into a copy of the engine's where that is not so (make
handoff-layout-selftest shows it doing this). In the flow's merged file, 153
of the standard and via cells under the tile hold each of their shapes
twice, with unchanged geometry. The five SRAM macros (fakeram7_256x256,
fakeram_256x64 and the tile's three) are abstracts with no layout of their
own, so their cells are empty and must be replaced by the SRAM vendor's
layout.

The abstract has the 668 signal pins on M4 and M5 as placed in the layout
(section 2.3), and obstructions over the whole core on M1 to M9 and on the
four threshold-voltage implant layers. The VDD and VSS pins are the
engine's straps on M8 and M9, 27 VDD and 28 VSS straps on M8 and 43 of each
net on M9. Every one of these 141 pin shapes lies under the obstruction of
its own layer, so a chip router sees the supply straps as blocked. make
handoff checks the abstract against the layout's pins and straps
(reports/lef_check.txt), and on engine-31 all 15 of its checks pass.

The kit has a single RC corner, so the SS, TT and FF parasitics of a level
are one extraction (OpenRCX with the platform's rcx_patterns.rules), copied
once per corner. Sign-off's extraction is used where sign-off read the same
database, which is the case for engine-31 and tile-15. Otherwise the flow's
own 6_final.spef is used and MANIFEST says so.

Every constraints file sources /opt/signoff/sdc.tcl for its reference points
(at_mean_arrival), so the files load only where the sign-off command is
installed.

Timing views
------------

The Liberty views are written in func mode, from the mode's constraints with
the driving cell and the output load left out. write_timing_model keeps both
in the arcs, the driver's delay in every input's and the 5 fF load in every
clock-to-output table, to which a chip's own load is then added a second
time. scan_mode, scan_en and mbist_mode are held low in this mode, so they
carry no arcs, and the views do not serve the test modes. The libraries read
at each corner are listed below.

======  =========================================  ==============================================
Corner  Standard cells                             Macros
======  =========================================  ==============================================
SS      LVT and SLVT, SS NLDM                      fakeram_256x64 and fakeram7_256x256 (typical
TT      LVT and SLVT, TT NLDM                      views only), and the tile's view of the same
FF      LVT and SLVT, FF NLDM                      corner from tile-15 (sge_tile_slow.lib,
                                                   sge_tile_typ.lib, sge_tile_fast.lib)
======  =========================================  ==============================================

The arcs of each view are listed below, with the counts of engine-31's
views.

==============================  =====  ==========================================================
Arc                             Count  Content
==============================  =====  ==========================================================
Setup and hold                  1,240  One value for each input transition against the capture
                                       clock's pin, core_clk or cfg_clk
Clock-to-output                 612    A table over the output load for each output transition
Input-to-output                 8      core_rst_n and cfg_rst_n to m_axis_tvalid and
                                       s_axis_tready
Clock insertion                 8      Earliest and latest clock tree path of core_clk and
                                       cfg_clk
==============================  =====  ==========================================================

The views carry no derate, clock uncertainty or driver, which the chip's own
timing adds. write_timing_model writes one delay for each arc, the late one.
The early views take each clock-to-output and input-to-output delay from the
earliest arrival that the same session measures at the output, so a chip's
hold check at a register fed by an engine output must read the early view.
The views must be timed with propagated clocks. With ideal clocks, OpenSTA
took the view's clock tree path off each clock-to-output delay in a trial
with the slow view. VDD and VSS appear in the views as signal inputs without
arcs.

Comparison with flat timing
---------------------------

make handoff-check times the engine flat in func mode at SS and FF and sets
every arc of the slow and fast views, late and early, against it
(scripts/port_timing.tcl and scripts/compare_port_timing.py). The flat run
loads both levels' netlists and parasitics from build/handoff/ as the
project's flat timing does. It leaves out the port budgets and the driving
cell and removes the derates, as the views do, and keeps the 5 fF output
load, which the comparison adds to each output pin's own capacitance as a
chip's timing run does. Setup and hold are reckoned as write_timing_model
reckons them, from the data delay from the port, the capture clock's latency
and the register's own setup or hold time.

Every arc must agree within 10 ps either way, 0.9% of the core_clk period.
The check fails on an arc outside that tolerance, on an arc that the view
lacks or that flat timing does not have, and on any line of the view that
its reader or OpenSTA cannot read. make handoff-check-selftest plants four
faults, a setup arc scaled by 5%, a setup arc removed and a hold arc given a
condition in the late view, and an early clock-to-output arc made 40 ps
later in the early view. On engine-31's views each failed the check by
name, and the unchanged views passed.

The results on engine-31 with tile-15 are listed below, from make
handoff-check on the release run's hand-off. A difference is the view's
figure less the flat one. A late arc is taken from the late view against
the latest flat arrival, and an early clock-to-output from the early view
against the earliest flat arrival.

=============================  =====  ==========  ==========  ==========  ================
Arcs                           Count  Worst, SS   Worst, FF   Outside,    Worst port
                                      (ps)        (ps)        SS and FF
=============================  =====  ==========  ==========  ==========  ================
Setup                          624    0.00        -0.01       0 and 0     s_axis_tdata
Hold                           616    0.00        +0.01       0 and 0     s_axil_wvalid
Clock-to-output, late          612    -2.3        -1.9        0 and 0     mbist_done
Input-to-output, late          8      -1.0        -1.0        0 and 0     s_axis_tready
Clock-to-output, early         612    -2.3        -1.9        0 and 0     mbist_done
=============================  =====  ==========  ==========  ==========  ================

The views therefore pass the comparison at both corners, all 2,472 arcs
within the tolerance. Setup and hold at every input agree to 0.01 ps. Every
clock-to-output and input-to-output delay of the views is 0.1 to 2.3 ps
shorter than flat timing's, so a chip's setup check at a register fed by an
engine output is optimistic by at most 2.3 ps. m_axis_tvalid, whose late arc
was 13.8 ps early in engine-25's views, now agrees within 0.6 ps. The eight
early input-to-output delays, from core_rst_n and cfg_rst_n, are not
compared, since flat timing has no early path from the resets, and the eight
clock insertion values are not compared either.

TT was not compared, and the views of the other modes were not written.

Scan description
----------------

The scan descriptions are not part of make handoff. They are written to
build/dft/ by a second command, with the final databases given::

    make scan-report-engine \
      DFT_TILE_DB=build/flow/results/asap7/sge_tile/base/6_final.odb \
      DFT_ENGINE_DB=build/flow/results/asap7/sge_engine/base/6_final.odb


Outline and pins
================

Outlines
--------

The outlines of the two levels are listed below. Utilization is the
floorplan figure, and at the engine it counts the tiles as macros.

======  =====================  ======  ===========  =========
Level   Die (um)               Aspect  Utilization  Run
======  =====================  ======  ===========  =========
Tile    162.000 x 135.000      1.200   53.9%        tile-07
Engine  432.864 x 288.900      1.498   78.95%       engine-09
======  =====================  ======  ===========  =========

The routed tile's LEF has the same size. flow/scripts/engine_outline.tcl
derives the engine's outline from the tile's size, the two strips and the
channel. The engine's utilization is the figure of run engine-05, which used
the same floorplan scripts.

The tiles stand in the engine as listed below (engine floorplan of run
engine-09). The spine between the tile rows is 11.976 um high, the channel
between the tile columns is 11.664 um wide and carries routing only, and the
west and east strips are 40.176 um and 55.296 um wide. Tile origins lie on a
0.432 um grid in x, so the tiles' M5 pins land on the top's tracks.

========  =========================  ===========  ==========
Tile      Lower-left corner (um)     Orientation  Position
========  =========================  ===========  ==========
u_tile0   41.040, 3.264              R0           Southwest
u_tile3   214.704, 3.264             R0           Southeast
u_tile1   41.040, 150.240            MX           Northwest
u_tile2   214.704, 150.240           MX           Northeast
========  =========================  ===========  ==========

Tile pins
---------

Every signal pin of the tile lies on M5 on its north edge, 0.024 by 0.24 um,
at a pitch of 0.48 um (every tenth M5 track). The northern tiles are mirrored,
so every tile faces its pins to the spine. The pin groups are listed below
from west to east, with their x range in the tile's own frame (LEF of the
routed tile).

==========  ====  ===================  ===============================================
Group       Pins  x (um)               Ports
==========  ====  ===================  ===============================================
Broadcast   66    13.200 to 44.400     bcast_valid, bcast_data[63:0], bcast_credit
Control     7     75.648 to 78.528     rst, cmd_valid, cmd_op[2:0], status_done,
                                       status_ready
Clock       1     80.976               clk
Test        51    82.992 to 106.992    scan_en, scan_in[15:0], scan_out[15:0], mbist_*
Drain       66    125.424 to 156.624   drain_credit, drain_valid, drain_data[63:0]
==========  ====  ===================  ===============================================

The tile's supply pins are its VDD and VSS straps on M6, which cross the whole
core at a pitch of 5.4 um. The LEF blocks M1 to M6 over the whole core, so the
top routes over a tile only on M7.

Engine pins
-----------

The engine's pins are placed by flow/scripts/engine_floorplan.tcl on the
sides given in the specification, section "Engine outline". Their layers and
positions are listed below (engine floorplan of run engine-09). The south pins
are 0.024 by 0.24 um and the west and east pins 0.24 by 0.024 um.

=====  =====  ==========  ======================  ================================================
Edge   Layer  Pitch (um)  Span (um)               Ports in order
=====  =====  ==========  ======================  ================================================
South  M5     0.240       x 1.968 to 37.728       core_clk, cfg_clk, scan_clk, core_rst_n,
                                                  cfg_rst_n, mbist_mode, mbist_start, mbist_done,
                                                  mbist_fail, scan_mode, scan_en, scan_in[0] to
                                                  scan_in[15], scan_out[0] to scan_out[15], the
                                                  s_axil_* ports by name, irq
West   M4     0.192       y 121.248 to 170.784    s_axis_tvalid, s_axis_tlast, s_axis_tready,
                                                  s_axis_tdata[0] to s_axis_tdata[255]
East   M4     0.192       y 190.224 to 239.760    m_axis_tvalid, m_axis_tlast, m_axis_tready,
                                                  m_axis_tdata[0] to m_axis_tdata[255]
=====  =====  ==========  ======================  ================================================

Routing layers
--------------

The layers of each level are listed below, from the flow configurations
(flow/sge_tile/config.mk, flow/sge_engine/config.mk) and the limits files.
M8 and M9 carry power only.

======  ========  ======  ===================================================
Level   Signals   Pins    Supply
======  ========  ======  ===================================================
Tile    M2 to M6  M5      M1 and M2 rails, M5 and M6 straps, pins on M6
Engine  M2 to M7  M4, M5  M1 and M2 rails, M5 to M9 straps, pins on M9
======  ========  ======  ===================================================

Power grid
----------

Each level has one supply domain with the nets VDD and VSS. The straps are
listed below (flow/scripts/tile_pdn.tcl and flow/scripts/engine_pdn.tcl),
with widths, spacings and pitches in um.

=====  ============  =====  =======  =====  ==================================================
Layer  Level         Width  Spacing  Pitch  Use
=====  ============  =====  =======  =====  ==================================================
M1     Both          0.018  --       0.54   Rails on the cell rows
M2     Both          0.018  --       0.54   Rails on the cell rows
M5     Tile          0.120  0.072    2.7    Straps over the whole core, SRAMs included
M5     Engine        0.120  0.072    5.4    Straps, and at a pitch of 2.7 over each SRAM to
                                            take its M4 supply pins
M6     Both          0.288  0.096    5.4    Straps, and the tile's supply pins
M7     Engine        0.544  0.544    10.8   Straps over the whole engine, tiles included,
                                            joined to the tiles' M6 pins
M8     Engine        1.6    3.4      10     VSS and VDD alternating every 5 um, aligned to
                                            the bump rows
M9     Engine        1.6    3.4      10     VSS and VDD alternating every 5 um, aligned to
                                            the bump columns, and the engine's supply pins
=====  ============  =====  =======  =====  ==================================================

The bumps stand on a 50 um grid from (25, 25) um, alternating VDD and VSS
with VDD first, so every bump row and column carries both nets. The sign-off
configuration (signoff/sge_engine.common.toml, [power.sources]) models 54 bumps over
the die, 27 of each net, as the sources of the IR analysis. Under each bump
column the M9 pair has VSS 4.0 um west and VDD 2.4 um east of the bump
centre, and each bump feeds its own net's strap at four points across its
16 um pad. The static IR limits are 2.0% at the top and 0.4% in the tile at
the workload's own power (the limits files).

Sign-off's power at TT and static IR drop are listed below for each level
under the functional workload and the shift workload at a 4 ns shift period.
The engine's power counts each tile with the power of the tile's own run.
A figure marked "--" was not measured.

======  ========  ==========  ==========  ==========  =========
Level   Workload  Power (mW)  VDD drop    VSS drop    Run
======  ========  ==========  ==========  ==========  =========
Tile    Function  88.7        0.206%      0.227%      tile-15
Tile    Shift     25.0        0.056%      0.066%      tile-15
Engine  Function  378.2       1.547%      1.351%      engine-31
Engine  Shift     --          --          --          engine-31
Engine  Shift     114.6       0.760%      0.771%      engine-30
======  ========  ==========  ==========  ==========  =========

On engine-31 the shift workload's simulation (the bench test shift with
core_clk at 4 ns) failed on the final netlist. After the shift, 22 beats of
the READ_RESULTS that follows it differed from the reference model, the
first at 39,717.5 ns, so sign-off measured neither the shift power nor its
IR drop. The same test at the functional period passed in sign-off's gate
simulation of that netlist. The engine's last shift figures are therefore
those of engine-30.

Clocks
======

Periods by mode
---------------

The clock periods of each mode are listed below, from
signoff/sge_engine.limits.toml and the mode constraints. A clock marked "--"
is not defined in that mode.

==========  ========  ========  ========  ========  ==============================================
Clock       func      mbist     shift     capture   Relation
==========  ========  ========  ========  ========  ==============================================
core_clk    1.111 ns  1.111 ns  --        10.0 ns   Reference
cfg_clk     2.222 ns  2.222 ns  --        20.0 ns   core_clk divided by two outside the engine,
                                                    rising edges aligned
scan_clk    --        --        4.0 ns    --        Asynchronous to both, reaches the flops only
                                                    through the root multiplexers in shift
==========  ========  ========  ========  ========  ==============================================

The limits file declares core_clk and cfg_clk related, and the constraints
set no clock groups, so every path between them is timed as synchronous. The
chip therefore derives cfg_clk from core_clk's source, with its rising edges
on core_clk's. The constraints create both clocks at the pins with no offset,
so any skew between the two pins comes out of the clock uncertainty of 33 ps
for setup and 8 ps for hold.

Clock roots and stagger line
----------------------------

Every clock tree starts at one root multiplexer in u_clocking, an AO22x2
cell that passes the functional clock, or its group's tap of the stagger line
while scan_mode and scan_en are both high. The select changes only while every
clock is stopped, so the cell cannot glitch. The roots are listed below with
the generated clock that the shift constraints name at each.

======================  =====  ==========  ===  ===============  ===========================================
Root                    Group  Functional  Tap  Shift clock      Clocks
======================  =====  ==========  ===  ===============  ===========================================
u_clocking.u_mux_top    0      core_clk    0    shift_clk_top    The top's core_clk registers, the lockup
                                                                 latches into tile 0, the retiming flops
u_clocking.u_mux_cfg    0      cfg_clk     0    shift_clk_cfg    The register port and the configuration
                                                                 registers
u_clocking.u_mux_tile0  1      core_clk    1    shift_clk_tile0  u_tile0/clk, the lockup latches into tile 1
u_clocking.u_mux_tile1  2      core_clk    2    shift_clk_tile1  u_tile1/clk, the lockup latches into tile 2
u_clocking.u_mux_tile2  3      core_clk    3    shift_clk_tile2  u_tile2/clk, the lockup latches into tile 3
u_clocking.u_mux_tile3  4      core_clk    4    shift_clk_tile3  u_tile3/clk
======================  =====  ==========  ===  ===============  ===========================================

The stagger line u_clocking.u_delay_line is a chain of 48 HB4xp67 cells in
four steps of twelve, and each of its five taps leaves through a BUFx4 cell,
53 cells in all. The clock distribution (specification, section "Clock
distribution") places the line's cells side by side in the west strip where
the trunks reach the spine, feeds u_mux_top and u_mux_cfg from its first
tap, and takes each other tap to its tile multiplexers on a trunk of the
functional trunks' build. u_mux_top and u_mux_cfg stand there too, and
u_mux_tile0 to u_mux_tile3 in the spine beside each tile's clock pin. The
groups' edges as built are given in section 5.3, and make stagger-spacing
(FF) and stagger-spacing-ss (SS) measure the spacing between adjacent
groups' rising edges at their registers.

Insertion delay and skew
------------------------

The limits are 595 ps of core_clk insertion delay and 100 ps of skew across
the hierarchy, late arrivals at SS with the 5% derate (the specification,
section "Timing budgets"). The distribution's trunks, regions, balancing and
budget are in the specification, section "Clock distribution". The figures
of the layout of record are given by make clock-report and are listed in the
README's targets table with their run.

The top's registers are balanced to the tiles' registers, so a chip that
clocks the engine sees one insertion delay for the whole block. The
arrivals on engine-31 with tile-15 are listed below in ps from the core_clk
edge at the port. They come from make clock-report in the release run's
checks and make clock-report-corners after it, flat, with sign-off's
extraction and late arrivals with the 5% derate. They meet the limits at SS.

======  ===========  ==========  ==========  ====================  ===========
Corner  Earliest     Latest      Skew        Tiles' registers      SRAM clocks
======  ===========  ==========  ==========  ====================  ===========
SS      495.3        585.0       89.7        525.6 to 576.9        526.9-577.3
TT      391.0        455.2       64.1        414.4 to 455.2        410.3-456.6
FF      331.9        390.5       58.7        349.8 to 390.5        345.8-391.8
======  ===========  ==========  ==========  ====================  ===========

The latest register at SS is u_bist.record_address[5] in the top, and at TT
and FF a tile register (u_tile3's u_walker.history_row[1][20] at TT and
u_tile2's u_accumulator.g_bank[0].u_bank.u_add.s2_exp_exact[4] at FF). The
earliest is a reduction register of the top at SS and TT and
u_sequencer.queue_tail[0] at FF. The latest SRAM clock pin is a tile's
pointer memory at every corner. At SS it comes 7.7 ps before the latest
flop, and at TT and FF 1.4 ps and 1.3 ps after it. The clock report's
limits count flops.

Port budgets count from the mean clock arrival at the top level's
registers, midway between early and late, which is the reference to balance
to (section 8.2). On engine-31 sign-off puts this reference at 496.5 ps at
SS, 391.6 ps at TT and 334.3 ps at FF. The 809 core_clk port registers lie
within 26.3 ps of it at SS, against the limit of 55.6 ps.

At both levels the flow prepares the tree in flow/scripts/pre_cts.tcl. The
SRAM clock pins leave the clock nets, so the tree builder makes no macro
tree of its own, and every clock gate moves to the middle of the registers
that it clocks. After the tree, each SRAM clock pin joins the leaf net of
the nearest register on its own clock, so the macro is clocked with the
registers that drive and read it. The top's balancing takes a tile as its
clock pin's arrival plus 169 ps, the early mean of the tile's own tree at SS
with extracted parasitics in run tile-13 (make tile-latency), which the top
cannot see in the tile's views. A tile hardened again needs that figure,
and the late span that the clock trim uses (ENGINE_TILE_LATE_PS), measured
again.

Resets and mode pins
====================

Synchronizers and static pins
-----------------------------

The reset and mode pins are listed below with what they meet inside the
engine and how the constraints treat them. The asynchronous inputs are bounded
to one core_clk period, and to one shift period in shift mode, with clock
latency ignored and no hold check.

===========  ================================================  =================================
Port         Inside the engine                                 Constraint
===========  ================================================  =================================
core_rst_n   Two-flop synchronizer on the group 0 core_clk     Maximum delay 1,111 ps
             root, then combined with cfg_rst_n. A second
             two-flop synchronizer on the same root closes
             the register port.
cfg_rst_n    Two-flop synchronizer on the cfg_clk root, then   Maximum delay 1,111 ps
             combined with core_rst_n. A second two-flop
             synchronizer on the group 0 core_clk root
             closes the register port.
mbist_start  Two-flop synchronizer on core_clk in u_bist,      Maximum delay 1,111 ps
             then a rising-edge detector
scan_mode    Static. With scan_en it selects the shift taps,   Case analysis in each mode
             and it lets scan_out follow the chains.
scan_en      Scan enable of every scan flop and test enable    Case analysis in each mode, one
             of every clock gate. While high it holds every    core_clk period to settle in
             macro's chip enable low.                          the flow constraints
mbist_mode   Static. Hands every SRAM to its BIST controller.  Case analysis in each mode
===========  ================================================  =================================

A reset may change at any time against its clock, and it reaches the logic
only through its synchronizer. It therefore takes effect and is released only
while its clock runs, which is why both resets are applied with both
functional clocks running and for at least their minimum lengths (the
interface document, section "Resets"). Either synchronized reset clears both
sides of every crossing, and each tile receives its reset from the top as the
registered, active-high synchronous input rst. The first stage of each of the
five synchronizers is a plain flop that the scan swap keeps out of the chains.

Power-up and function
---------------------

A controller brings the engine up in the order below.

1. Start core_clk and cfg_clk, and hold scan_mode, scan_en, mbist_mode and
   mbist_start low.
2. Assert core_rst_n and cfg_rst_n for at least their minimum lengths and
   release them in either order.
3. Wait for STATUS.READY, which rises at most 300 core_clk cycles after the
   later release.

Memory BIST session
-------------------

A BIST session takes the order below. Its pins, registers and record are
described in section 6.

1. With both functional clocks running and core_rst_n asserted, raise
   mbist_mode. It may change only while core_rst_n is asserted.
2. Release the resets and wait for STATUS.READY, as at power-up. In
   mbist_mode the engine starts no job, and a write to JOB is answered
   SLVERR.
3. Set CONTROL.IRQ_ENABLE if the end of the run is to raise irq.
4. Raise mbist_start from low. Only a rising edge starts a run, and a level
   that is already high when the reset is released starts none.
5. Wait for mbist_done, about 3,600 core_clk cycles (4.0 us at 900 MHz), or
   for irq. Then read mbist_fail and BIST_RECORD. STATUS.READY rises again
   once the tiles have cleared their partial sums.
6. Write 1 to IRQ_STATUS.BIST_DONE to clear the interrupt.
7. For another run, hold mbist_start low for at least two core_clk cycles,
   so that its synchronizer sees the low, and raise it again. No reset is
   needed between runs.
8. To return to function, assert core_rst_n, lower mbist_mode, release the
   reset and load the weights and vectors again.

Scan test
---------

A scan test uses three mode pins and three clocks. The pins take the
levels listed below in each phase, and scan_en changes only while every clock
is stopped (the specification, section "Modes").

=========  =========  =======  ==========  =================================================
Phase      scan_mode  scan_en  mbist_mode  Clocks
=========  =========  =======  ==========  =================================================
Entry      1          0        0           All stopped
Shift      1          1        0           scan_clk, core_clk and cfg_clk stopped
Capture    1          0        0           core_clk and cfg_clk pulses, scan_clk stopped
Exit       0          0        0           All stopped, then the functional clocks
=========  =========  =======  ==========  =================================================

A scan test takes the order below.

1. Stop every clock low. Hold mbist_mode low and raise scan_mode, which stays
   high for the whole test.
2. Raise scan_en and wait at least its settle time (section 5.3) before the
   first scan_clk edge.
3. Shift with scan_clk for as many cycles as the longest chain, 1,881
   (section 5.2), which loads the first pattern.
4. Stop scan_clk low after its last rising edge. Lower scan_en only after that
   edge has reached the last group's registers, 3.76 ns after the scan_clk
   edge at the port at SS and 2.12 ns at FF.
5. Wait at least scan_en's settle time, then pulse core_clk, with cfg_clk at
   half its rate and rising edges aligned, at no more than 100 MHz for
   capture. Stop both.
6. Once the capture edges have passed their trees (core_clk's latest
   register at 585.0 ps at SS by make clock-report on engine-31), raise
   scan_en, wait its settle time and shift the response out while the next
   pattern shifts in.
7. After the last pattern, lower scan_en and then scan_mode with the clocks
   stopped, assert both resets, start the functional clocks and release the
   resets as at power-up.
8. On release 1.0, load the weights and vectors again before the next job.
   A shift can leave its macros written (section 9), so their contents are
   lost across a scan test. The RTL from commit f7475b1 on keeps every
   macro disabled from the first shift until the reset of step 7 has been
   seen for eight core_clk cycles, and keeps their contents; on engine-32,
   built from it, the shift workload's result check passes on the final
   netlist. That build is not a release.

scan_en must have settled at every scan flop and clock gate before the next
clock edge. At SS its latest SE pin settles 0.88 ns after the edge at the
port (section 5.3), so at least 4.64 ns (3,755.5 ps and 880.0 ps) must pass
from the last shift edge to the first capture edge at the ports. The
specification asks the tester to stretch the shift cycle in which scan_en
changes by at least 1.1 ns, to 5.1 ns, which leaves 0.46 ns of margin at SS.
At FF the change fits in an unstretched 4 ns cycle, with 2.72 ns needed
(2,117.3 ps and 598.7 ps). These sums count from the ports and ignore the
capture clock's own insertion delay, so they err on the safe side. The last
group's edge comes later than the specification's estimate of about 3.3 ns,
and the settle time is shorter than the one core_clk period (1.111 ns) that
the flow constraints give scan_en.

The files set no level for the resets and mbist_start during a scan test. In
capture the synchronizers stay in the path and are clocked by the capture
pulses. The shift run on the final netlists (make netsim) holds both resets
released and the functional clocks stopped, and has no capture.

Scan
====

Chains
------

There are 16 chains, and chain k runs from scan_in[k] to scan_out[k] through
the elements listed below in shift order. Every scan flop shifts on the rising
edge.

=====  =================================================  ===================  =====
Order  Element                                            Cell                 Group
=====  =================================================  ===================  =====
1      Top segment                                        SDFH scan flops      0
2      u_scan_hops.u_lockup_top_k                         DLL latch            0
3      Tile 0 segment, u_tile0/scan_in[k] to              SDFH scan flops      1
       u_tile0/scan_out[k]
4      u_scan_hops.u_lockup_tile0_k                       DLL latch            1
5      Tile 1 segment                                     SDFH scan flops      2
6      u_scan_hops.u_lockup_tile1_k                       DLL latch            2
7      Tile 2 segment                                     SDFH scan flops      3
8      u_scan_hops.u_lockup_tile2_k                       DLL latch            3
9      Tile 3 segment                                     SDFH scan flops      4
10     u_scan_hops.u_retime_k                             DFFHQN flop          0
11     AND with scan_mode, so scan_out is low without it  --                   --
=====  =================================================  ===================  =====

The segments are stitched after global placement
(flow/scripts/scan_stitch.tcl). The flops follow a space-filling curve one
clock group at a time, a group being the flops behind one clock gate or one
root multiplexer, so a segment crosses between gated subtrees only a few
times. Each segment starts at the flop nearest its scan_in and ends at the
one nearest its lockup latch or scan_out, and the segments of one partition
differ by at most one flop. Scan insertion leaves out the lockup latches and
retiming flops, which the RTL places as kit cells, the first stage of each
synchronizer and each level's macro hold flop, which must keep its state
through a shift.

Each lockup latch is transparent while its clock is low and is clocked by the
launching group. It holds the bit until the launching clock falls, which
leaves about half a shift period less one step, about 1.3 ns at SS, of hold
margin for the later group (an estimate from the designed step). The step
from tile 3 back to the retiming flop on group 0 is setup-limited and has no
latch.

Lengths and inversions
----------------------

The chain lengths below were traced on the final databases of engine-31 and
tile-15 (make scan-chains in the release run). A length counts the scan
flops and the retiming flop, and not the lockup latches, which add no shift
cycle.

=======  ===========  ============  =======  ======  ========
Chains   Top segment  Tile segment  Retime   Length  Inverted
=======  ===========  ============  =======  ======  ========
0 to 7   384          374           1        1,881   no
8 to 15  383          374           1        1,880   yes
=======  ===========  ============  =======  ======  ========

The chains hold 6,136 scan flops of the top, 5,984 of each tile, 64 lockup
latches and 16 retiming flops, and every scan flop of both databases is on
exactly one chain.

Every SDFH scan flop passes its bit to the next scan input from its inverting
output QN, so consecutive flops hold alternate polarities. The lockup latches
do not invert. An inverter sits between tile 3's scan output and each
retiming flop, which outputs QN, so the pair passes the bit true while the
retiming flop itself holds its complement. A chain therefore inverts when it
holds an odd number of scan flops, which with even tile segments are chains 8
to 15. The chain file gives the polarity of every cell (section 5.4).

Shift timing
------------

Each group shifts on its own tap of the stagger line, group 0 first and tile
3 last. The clock waveforms at the engine's pins are listed below. The
periods are those of the specification's mode table, and the constraints
assume a 50% duty cycle.

=========  =======  ==========================  ===============================================
Clock      Mode     Period                      Waveform
=========  =======  ==========================  ===============================================
scan_clk   shift    4.0 ns (250 MHz) or longer  Rises at 0, falls at half the period, stopped
                                                low outside shift
core_clk   capture  10.0 ns (100 MHz) or        Rises at 0, falls at half the period
                    longer
cfg_clk    capture  20.0 ns (50 MHz), twice     Rises with core_clk at 0, falls at half its
                    core_clk's period           period
=========  =======  ==========================  ===============================================

The stagger as built is listed below for engine-31 with tile-15, in ps from
the scan_clk edge at the port to the rising edge at each group's registers,
with the shift mode's 5% derates (make scan-enable-settle in the release run,
with the flow's parasitics of both levels). The earliest figure is the early
arrival, and the mean and latest are late arrivals.

=====  ========  ========  ========  ========  ========  ========
Group  SS first  SS mean   SS last   FF first  FF mean   FF last
=====  ========  ========  ========  ========  ========  ========
0      450.4     558.3     610.3     293.8     370.0     398.3
1      1,120.7   1,347.9   1,370.1   670.9     800.1     816.2
2      1,770.4   2,130.5   2,152.7   1,033.2   1,228.0   1,244.2
3      2,411.9   2,905.5   2,927.7   1,395.7   1,657.1   1,673.2
4      3,108.4   3,733.3   3,755.5   1,775.5   2,101.2   2,117.3
=====  ========  ========  ========  ========  ========  ========

Group 0 counts 6,158 registers (the top's 6,136 scan flops, the 16 retiming
flops and the six plain flops that stay off the chains) and each tile group
5,985 (its 5,984 scan flops and its macro hold flop). make
stagger-spacing holds adjacent groups to 250 ps at their nearest registers at
FF, counted after their common part of the line. On engine-31 it measured
278.8 ps between groups 0 and 1, the closest pair, and 288.1, 287.7 and
303.5 ps between the later pairs, so the check passes. At SS (make
stagger-spacing-ss) the four pairs lie 519.8 to 586.2 ps apart.

scan_en reaches 30,072 scan flop SE pins (6,136 in the top and 5,984 in each
tile) and the top's 43 clock gates, and the tiles have no clock gate. Its
settle time on engine-31 with tile-15 is listed below, from the same run of
make scan-enable-settle, in ps from a scan_en edge at the port to the latest
SE pin, with the mode's BUFx4 driver on the port and 5% late derate.

======  ==============  =====  =====  ====================================================
Corner  Pins            Rise   Fall   Latest pin
======  ==============  =====  =====  ====================================================
SS      Scan flop SE    880.0  876.9  u_reduce.g_tile[3].g_entry[3].stored[16]$_DFF_P_/SE
SS      Clock gate SE   761.7  775.0  u_reduce.g_field[1].u_icg.u_cell/SE
FF      Scan flop SE    558.1  598.7  u_tile2/u_walker.u_pointer_ram.bist_fail$_DFF_P_/SE
FF      Clock gate SE   479.9  505.9  u_reduce.g_field[1].u_icg.u_cell/SE
======  ==============  =====  =====  ====================================================

Both scan ports are timed to the group 0 clock, since scan_in feeds the top
segment and scan_out leaves the retiming flop. The shift constraints count
both budgets from the mean arrival of shift_clk_top at its registers. What a
tester applies is listed below.

===========================  ================================================================
Item                         Value
===========================  ================================================================
Shift period                 4.0 ns (250 MHz) or longer
scan_in                      Settled at most 1.6 ns (40% of the period) after the group 0
                             edge, and may change at the edge itself (minimum delay 0)
scan_out                     Settled at least 1.6 ns before the next group 0 edge, and
                             changes no earlier than the current one
Other ports in shift         The same 1.6 ns budget
Shift cycles per load        The longest chain, 1,881
Capture clocks               core_clk at 100 MHz and cfg_clk at 50 MHz, rising edges aligned
scan_en                      Changed no earlier than 3.76 ns after the last shift edge at SS,
                             in a shift cycle stretched by at least 1.1 ns, as in section 4.4
===========================  ================================================================

Scan description
----------------

Two files describe the chains. The scan report (scripts/scan_report.tcl,
make scan-report-tile and make scan-report-engine) writes each level's
description as JSON, the engine's taking each tile's cells from the tile's
description. The chain file for a test controller,
build/dft/sge_engine_scan_chains.txt, is written by make scan-chains
(scripts/scan_chains.tcl) from the final databases of both levels, with the
same trace. Its databases default to the two 6_final.odb files and are set
with DFT_CHAINS_ENGINE_DB and DFT_CHAINS_TILE_DB.

make scan-chains fails and writes no file on a broken, forked or looping
chain, a cell that the trace does not know, a missing lockup latch or
retiming flop, chain lengths more than 5% apart, segments of one partition
more than one flop apart, or a scan flop that is on no chain or on two. make
scan-chains-selftest plants three faults in the engine database (an open SI
pin, an XOR gate inside a chain and a flop left out of a chain) and passes
only when each stops the file with its own message. make
scan-chains-compare compares the file element by element with the engine's
scan description and with a trace of the final netlists by the netlist
simulation's tracer, and its lengths and inversions with that simulation's
report. On engine-31 and tile-15 in the release run all 30,152 elements
agreed, as did the lengths and inversions of all 16 chains.

The chain file is plain text, one record a line, with fields separated by
spaces. Lines starting with # are comments, and the first ones name the file,
the script that wrote it and the two databases with their times. The records
are listed below.

==========  ==================================================  ================================
Record      Fields                                              Content
==========  ==================================================  ================================
format      1                                                   Format version
design      sge_engine                                          Top module
shift_edge  rising                                              Shift edge of every element
chains      16                                                  Number of chains
chain       k, scan_in, scan_out, length, inverted, lockups     One chain, before its cells
cell        k, stage, group, kind, inverts, inverted, cell,     One element of chain k, in shift
            instance                                            order from scan_in
end         none                                                Last line of a complete file
==========  ==================================================  ================================

The fields of the cell record are listed below.

==========  ==============================================================================
Field       Content
==========  ==============================================================================
stage       Shift stage, 0 next to scan_in and length - 1 for the retiming flop, or - for
            a lockup latch
group       Shift group, 0 for the top and the retiming flop, 1 to 4 for u_tile0 to
            u_tile3. A lockup latch belongs to the group that launches into it.
kind        scan, lockup or retime
inverts     1 when the cell passes its bit on from QN (scan flops and retiming flops), 0
            for a lockup latch
inverted    1 when the cell holds the complement of the bit that entered at scan_in
cell        Library cell
instance    Full hierarchical instance name, tile flops as u_tileN/<flop>
==========  ==============================================================================

A cell's state is the value it stores, the complement of QN for the scan
and retiming flops and Q for a lockup latch. After a load of L rising
edges of scan_clk on a chain of length L, the bit applied at scan_in before
edge n (n = 1 for the first) is in stage L - n, and the cell there holds that
bit XOR its inverted flag. On unload, the state of stage s reaches scan_out
after L - 1 - s further edges, as the state XOR the cell's inverted flag XOR
the chain's. Because the scan flops have QN only, synthesis may keep a
register's RTL value inverted in its cell, so the file gives cell states and
not RTL values.

No ATPG tool is installed on the project's machine. No ATPG was run, so no
test patterns exist and fault coverage has not been measured. What was run
on the final netlists is the chain shift (make netsim), a flush and a random
pattern through all 16 chains at the FF and SS stagger steps, which passed
on engine-31 with tile-15 in the release run. Its four-state reset run
passed on the same netlists.

Memory BIST
===========

Memory BIST runs March C+ over all 47 SRAM macros at once on core_clk. The
top's controller u_bist tests the top's three macros, and each tile's
controller (u_tile0 to u_tile3, instance u_bist in the tile) tests the
tile's eleven. Every controller runs the same March sequencer (sge_march)
and starts in the same cycle, so all macros step through their addresses in
lockstep, one operation a cycle. The controllers write and expect whole
words of zeros or ones, and each macro's BIST multiplexer compares the read
word one cycle after the read. A run overwrites every macro.

Pins
----

The BIST pins of the engine are listed below.

============  ===  ========  ===============================================================
Port          Dir  Clock     Function
============  ===  ========  ===============================================================
mbist_mode    in   static    High for the whole session. It enables the start and holds off
                             every job. A controller takes its macros over only while it runs.
mbist_start   in   async     A rising edge starts a run. It passes a two-flop synchronizer on
                             core_clk in u_bist and an edge detector, and is ignored while
                             mbist_mode is low.
mbist_done    out  core_clk  High when every controller has finished and the record is final.
                             It stays high until the next start or a core reset.
mbist_fail    out  core_clk  Valid from the cycle in which mbist_done rises. High when any read
                             failed. It stays until the next start or a core reset.
============  ===  ========  ===============================================================

The tile has no mbist_mode pin. Its controller starts on a one-cycle
mbist_start strobe from the top and returns its own result on mbist_done,
mbist_fail, mbist_macro[3:0], mbist_element[2:0] and mbist_address[7:0],
with the local macro numbers of section 6.4.

Registers
---------

The AXI4-Lite registers that take part in a session are listed below. Their
full definitions are in the interface document, section "Registers".

=======  ===========  ======  ====================================================================
Offset   Register     Access  Fields used in BIST
=======  ===========  ======  ====================================================================
0x004    CONTROL      RW      Bit 0 IRQ_ENABLE. irq is high while it is set and any bit of
                              IRQ_STATUS is set.
0x008    STATUS       RO      Bit 1 READY, low from the start of a run until the partial sums have
                              been cleared after it. Bit 8 BIST_DONE and bit 9 BIST_FAIL follow
                              mbist_done and mbist_fail.
0x00C    JOB          WO      Every write in mbist_mode is dropped and answered SLVERR.
0x010    IRQ_STATUS   RW1C    Bit 2 BIST_DONE, set when mbist_done rises and cleared by writing 1.
0x020    BIST_RECORD  RO      Bits 7:0 address, bits 10:8 March element, bits 21:16 macro (0 to
                              46), bit 30 DONE (mbist_done), bit 31 FAIL (mbist_fail). Other bits
                              read zero.
=======  ===========  ======  ====================================================================

The register port stays open through a run, so STATUS can be polled while
it runs. BIST_RECORD reads 0x0000_0000 after a core reset. From the start of
a run until its end DONE and FAIL read 0, while the other fields may already
hold a failure of the top's own macros. A run without a failure ends with
0x4000_0000. A failure of macro 25 in element 1 at address 200 reads
0xC019_01C8. A reset of cfg_rst_n alone keeps the record, and during a run
it ends the run with DONE low (the interface document, section "Resets").

March elements
--------------

The elements are listed below in the order in which the sequencer runs
them. An address step of an element issues its operations in consecutive
cycles, 0 stands for a word of zeros and 1 for a word of ones, and every
element covers addresses 0 to 255.

=======  =========  ==============  ======
Element  Direction  Operations      Cycles
=======  =========  ==============  ======
0        up         w0              256
1        up         r0, w1, r1      768
2        up         r1, w0, r0      768
3        down       r0, w1, r1      768
4        down       r1, w0, r0      768
5        up         r0              256
Total                               3,584
=======  =========  ==============  ======

Up runs from address 0 to 255 and down from 255 to 0. March C+ leaves the
order of elements 0 and 5 free, and the sequencer runs both up. A 128-word
register file takes part at addresses 0 to 127 only. It is idle and
unchecked for the other half of every element, which is the second half of
an up element and the first half of a down element.

Macro numbers
-------------

The macros are listed below with the engine's macro number, which
BIST_RECORD reports, and the local number that a tile reports on its
mbist_macro pins. A tile macro's number is 3 + 11t plus its local number for
tile t. The instance names are those of the final netlists (engine-31 for
the top, tile-15 inside u_tile0 to u_tile3).

======  =====  ====================================================  ==================  ============
Macro   Local  Instance                                              Cell                Words x bits
======  =====  ====================================================  ==================  ============
0       --     u_vector_buffer.u_half0.u_macro                       fakeram_256x64      256 x 64
1       --     u_vector_buffer.u_half1.u_macro                       fakeram_256x64      256 x 64
2       --     u_output_buffer.u_ram.u_macro                         fakeram7_256x256    256 x 256
3       0      u_tile0/u_walker.u_pointer_ram.u_macro                fakeram7_256x32     256 x 32
4       1      u_tile0/u_walker.u_nonzero_even.u_macro               fakeram_256x128     256 x 128
5       2      u_tile0/u_walker.u_nonzero_odd.u_macro                fakeram_256x128     256 x 128
6       3      u_tile0/u_accumulator.g_bank[0].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
7       4      u_tile0/u_accumulator.g_bank[1].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
8       5      u_tile0/u_accumulator.g_bank[2].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
9       6      u_tile0/u_accumulator.g_bank[3].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
10      7      u_tile0/u_accumulator.g_bank[4].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
11      8      u_tile0/u_accumulator.g_bank[5].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
12      9      u_tile0/u_accumulator.g_bank[6].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
13      10     u_tile0/u_accumulator.g_bank[7].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
14      0      u_tile1/u_walker.u_pointer_ram.u_macro                fakeram7_256x32     256 x 32
15      1      u_tile1/u_walker.u_nonzero_even.u_macro               fakeram_256x128     256 x 128
16      2      u_tile1/u_walker.u_nonzero_odd.u_macro                fakeram_256x128     256 x 128
17      3      u_tile1/u_accumulator.g_bank[0].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
18      4      u_tile1/u_accumulator.g_bank[1].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
19      5      u_tile1/u_accumulator.g_bank[2].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
20      6      u_tile1/u_accumulator.g_bank[3].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
21      7      u_tile1/u_accumulator.g_bank[4].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
22      8      u_tile1/u_accumulator.g_bank[5].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
23      9      u_tile1/u_accumulator.g_bank[6].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
24      10     u_tile1/u_accumulator.g_bank[7].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
25      0      u_tile2/u_walker.u_pointer_ram.u_macro                fakeram7_256x32     256 x 32
26      1      u_tile2/u_walker.u_nonzero_even.u_macro               fakeram_256x128     256 x 128
27      2      u_tile2/u_walker.u_nonzero_odd.u_macro                fakeram_256x128     256 x 128
28      3      u_tile2/u_accumulator.g_bank[0].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
29      4      u_tile2/u_accumulator.g_bank[1].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
30      5      u_tile2/u_accumulator.g_bank[2].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
31      6      u_tile2/u_accumulator.g_bank[3].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
32      7      u_tile2/u_accumulator.g_bank[4].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
33      8      u_tile2/u_accumulator.g_bank[5].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
34      9      u_tile2/u_accumulator.g_bank[6].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
35      10     u_tile2/u_accumulator.g_bank[7].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
36      0      u_tile3/u_walker.u_pointer_ram.u_macro                fakeram7_256x32     256 x 32
37      1      u_tile3/u_walker.u_nonzero_even.u_macro               fakeram_256x128     256 x 128
38      2      u_tile3/u_walker.u_nonzero_odd.u_macro                fakeram_256x128     256 x 128
39      3      u_tile3/u_accumulator.g_bank[0].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
40      4      u_tile3/u_accumulator.g_bank[1].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
41      5      u_tile3/u_accumulator.g_bank[2].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
42      6      u_tile3/u_accumulator.g_bank[3].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
43      7      u_tile3/u_accumulator.g_bank[4].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
44      8      u_tile3/u_accumulator.g_bank[5].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
45      9      u_tile3/u_accumulator.g_bank[6].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
46      10     u_tile3/u_accumulator.g_bank[7].u_bank.u_ram.u_macro  fakeregfile_128x64  128 x 64
======  =====  ====================================================  ==================  ============

The names inside a tile are flat names of the tile's own netlist, so in
u_tile0/u_walker.u_pointer_ram.u_macro the part after the slash is a single
instance name.

Failure record
--------------

Each controller keeps a single record of macro, element and address. A
failing read replaces the record when its element is smaller, or when its
element is the same and its macro number is smaller. When several macros
fail in one cycle, the smallest of them is the candidate. A macro's later
failures in the same element never replace its own record, so the address
is that macro's first failing address in the element, the lowest in an up
element and the highest in a down element.

The top applies the same rule to its own macros while the March runs. Once
every controller has finished, it takes the four tile records one after the
other, each as macro 3 + 11t plus the local number, under the same rule.
The first failure of the engine is therefore the failure with the smallest
element and, within that element, the smallest macro number, with that
macro's first failing address. It does not depend on when a macro failed
within the element or on when a tile's record arrived. A lower macro that
fails later in an element takes the record from a higher one that failed
earlier, and only one failure is reported for each run.

Run time
--------

mbist_done is raised by the 3,599th core_clk edge after the first edge at
which mbist_start is high, or one edge later when the synchronizer misses
that edge, since mbist_start is asynchronous. A run thus takes 4.0 us at
900 MHz. The table below counts the 3,600 registers that a run passes, the
first of them clocked at that first edge.

=======================================  ======
Step                                     Cycles
=======================================  ======
Start synchronizer and edge detector     3
Start registers into the controllers     2
Sequencer start                          1
March C+, 14 operations x 256 addresses  3,584
Read, compare and report, then done      3
Tile done into the top                   2
Tile records taken by the top            5
Total                                    3,600
=======================================  ======

A tile's start passes the top's start register and the tile's pin
register, and the top's own controller two delay registers, so every
controller starts in the same cycle. A tile's done passes the tile's pin
register and the top's result register. The top then takes one cycle to see
every controller done and one cycle for each tile record.

The testbench measures the same figure. Each of the nine runs of make
bench's bist_a, bist_b and bist_c ended after 3,600 core_clk cycles, counted
from the cycle in which mbist_start rose to the cycle in which mbist_done
was first sampled high (commit f562eed, RTL).

Verification
------------

The runs that cover BIST are listed below with what each checks. The bench
runs plant stuck-at faults in the SRAM models at given times, and every run
compares BIST_RECORD with the word that the reference model
(model/make_cases.py) expects.

===========================  ====================================================================
Run                          Checks
===========================  ====================================================================
bist_a (make bench)          From power-up in mbist_mode, BIST_RECORD reads zero and JOB is
                             refused before the run. Two faults in tile 2 bank 5 fail in
                             element 1 before a fault in tile 2's pointer memory, and the record
                             must name the pointer memory (macro 25, address 200). A fault in
                             the output buffer (macro 2) that appears during the run fails in a
                             later element and must not take the record, although its number
                             is lower. STATUS reads zero and JOB is refused during the run, irq
                             follows IRQ_ENABLE and IRQ_STATUS.BIST_DONE, and a core reset
                             clears the record.
bist_b (make bench)          A run without faults ends with mbist_fail low and 0x4000_0000.
                             Function after leaving mbist_mode (weights, vector, FORWARD and
                             READ_RESULTS against the reference model). Faults in three tiles
                             (record macro 14), a restart with a new rising edge without reset,
                             in which mbist_done must fall, and then a fault in tile 0 bank 7
                             (macro 13) that takes the record.
bist_c (make bench)          Four runs, each after a core reset in mbist_mode: a stuck-at-0 bit
                             in tile 3's odd nonzero memory above address 127 (macro 38), tile 1
                             banks 1 and 2 in one element with the higher bank failing first
                             (macro 18), vector buffer half 1 (macro 1), then half 0 failing
                             later in the element than half 1 (macro 0).
bist_a to bist_c             After every run, mbist_done and mbist_fail stay unchanged until the
                             next start or core reset, and both are low after a core reset.
Sign-off gate simulation     The twelve bench runs, bist_a to bist_c included, on the
                             synthesized and the final netlists. 24 of 24 pass at engine-31 and
                             at tile-15.
Sign-off timing, mode mbist  The mbist constraints of each level. On engine-31 setup misses by
                             14.5 ps at SS at 4 endpoints, in u_bist's record (section 9), and
                             hold is +6.3 ps at FF. On tile-15 setup is +3.0 ps and hold
                             +10.4 ps.
make netsim-reset            On the final netlists (engine-31, tile-15), mbist_done and
                             mbist_fail are known, neither X nor Z, after both resets. It holds
                             mbist_mode low and runs no BIST.
===========================  ====================================================================

No run of make netsim (mk/netsim.mk) starts BIST. The shift runs hold
mbist_mode low, so BIST on the final netlists is covered only by sign-off's
gate simulation. The bench plants stuck-at bits only, and every expected
record names element 1, so no run checks a record from a later element.

Shift power
===========

Scan shift clocks the engine's 30,098 flip-flops and 64 lockup latches on
five group clocks, each behind its own tap of the stagger line (section
"Clock roots and stagger line"). Static IR drop in shift is signed off at a
50% toggle workload, which spreads the switching evenly over the cycle. In
the layout, each group's registers and clock tree switch within a few hundred
picoseconds of that group's edges, and the stagger keeps the five groups'
edges apart. This section counts the registers and clock cells that switch
in each 50 ps window of one 4 ns shift cycle, and estimates the current they
draw, once as built and once with the group offsets removed. It is an
analysis for integration, not a sign-off check. Every figure comes from
make shift-power in the release run, on the layouts engine-31 and tile-15,
and is an estimate.

Method
------

make shift-power writes the analysis to build/shift_power/, with the report
in shift_power.rpt and every window in shift_power.csv. It takes three steps.

The register activity comes from a netlist simulation
(tb/netlist/sge_engine_shift_power_tb.sv). The engine's final netlist, with
the tile's final netlist in its four instances, runs in Icarus Verilog with
the cell models of the chain shift run on the final netlists. scan_mode and
scan_en are high, the functional clocks are stopped, and a random word
enters scan_in in every cycle. After 1,881 cycles, the length of the longest
chain, every register holds a known value. The state of each of the 30,162
registers is then recorded after each of 200 cycles. On average 49.9% of the
registers change state in a cycle (14,987 to 15,067).

The clock arrivals come from static timing (scripts/shift_power_timing.tcl).
It loads both levels flat, as the project's flat timing does, with each
level's final netlist, the flow's SPEF and the shift constraints, one corner
a session. The tile's registers are thus timed in each of the four
instances, and no figure rests on the tile's abstract. The mode's 5% derates
are removed, so that the arrivals are those of the layout at the corner. The
same SPEF serves at FF and at SS. The script reports the arrival from the
rising and from the falling scan_clk edge at every register's clock pin and
output, and at the output of every cell that carries a shift clock. Those
4,202 clock cells are listed below.

=================================================  =====
Clock cells                                        Cells
=================================================  =====
Tree buffers, with the repeaters on the tap wires  2,365
Dummy loads of the tree builder                    1,735
Stagger line cells (HB4xp67)                       48
Clock gates (ICGx2)                                43
Root multiplexers (AO22x2)                         6
Tap buffers (BUFx4)                                5
=================================================  =====

scripts/shift_power.py then places every event at its arrival, folded into
one 4,000 ps period, and counts the events in each 50 ps window. A register
switches at its output arrival in a cycle in which its state changes. The
flip-flops do so on the rising edge of their group clock and the lockup
latches on its falling edge. A clock cell switches at its output arrival on
both edges. The charge of an event is taken per supply. It is the cell's
Liberty internal energy for that supply, at the event's input slew and
output load, divided by the supply voltage (0.77 V at FF, 0.63 V at SS),
plus C V of the output net, which a rising output draws from VDD and a
falling one returns to VSS. The clock pin energy of every register is added
on both edges, whether the register switches or not. A window's current is
its charge over 50 ps.

Without offsets, each group's events move earlier by the line's delay from
tap 0 to that group's tap, taken separately for rising and falling edges,
and the 48 line cells are left out. The trees behind the taps stay as built.

The estimate leaves out the combinational logic, which switches with the
flops in shift (the scan multiplexers, the functional logic behind every
flop and the hold buffers on the scan paths), the SRAM macros, the scan_en
tree and the other static nets, glitches, leakage, and the supply grid with
its decoupling. Wires count only as the loads of the clock nets and of the
register outputs. Each event counts in the window of its 50% crossing,
without spreading over its transition.

Group edges
-----------

The arrivals of each group's edges at its registers are listed below, in ps
from the scan_clk edge at the pin, with the line's delay to the group's tap.
Group 0 holds the 16 lockup latches into tile 0, and groups 1 to 3 the
latches into the next tile.

======  =====  =========  ===========  =================  ==============  ============  ============
Corner  Group  Registers  Clock cells  Rising edge        Falling edge    Tap delay,    Tap delay,
                                       (median and span)  (median)        rising edge   falling edge
======  =====  =========  ===========  =================  ==============  ============  ============
FF      0      6,174      1,214        354 (317 to 379)   2,374           0             0
FF      1      6,001      736          762 (647 to 777)   2,841           403           467
FF      2      6,001      736          1,170 (1,056 to    3,313           808           934
                                       1,185)
FF      3      6,001      735          1,578 (1,463 to    3,787           1,213         1,402
                                       1,594)
FF      4      5,985      730          2,001 (1,982 to    4,273           1,635         1,886
                                       2,017)
SS      0      6,174      1,214        526 (496 to 581)   2,579           0             0
SS      1      6,001      736          1,284 (1,113 to    3,540           736           932
                                       1,305)
SS      2      6,001      736          2,030 (1,861 to    4,483           1,479         1,869
                                       2,050)
SS      3      6,001      735          2,768 (2,597 to    5,408           2,220         2,805
                                       2,788)
SS      4      5,985      730          3,556 (3,533 to    6,387           3,001         3,773
                                       3,577)
======  =====  =========  ===========  =================  ==============  ============  ============

The line's steps measure 403 to 422 ps at FF and 736 to 781 ps at SS for a
rising edge. The line delays a falling edge more than a rising one, by about
63 ps a step at FF and 193 ps a step at SS, so the later groups' clocks are
high for more than half the cycle. At SS, group 4's clock is high for
2.83 ns of the 4 ns.

Peak switching
--------------

The busiest window of each case is listed below with the registers and clock
cells that switch in it, as the mean of the 200 cycles and as the most in
any single cycle. In every case it falls on a rising edge.

==================  ===========  =========  ===========  ======  ==============
Case                Window (ps)  Registers  Clock cells  Total   Most in one
                                                                 cycle
==================  ===========  =========  ===========  ======  ==============
FF, as built        350 to 400   2,501      647          3,148   3,200
FF, no offsets      350 to 400   7,805      3,206        11,011  11,098
SS, as built        3,600 to     2,486      1            2,487   2,534
                    3,650
SS, no offsets      600 to 650   11,747     0            11,747  11,815
==================  ===========  =========  ===========  ======  ==============

The largest current in one window is listed below for each supply, with the
mean current drawn from VDD over the whole cycle. As built at SS, the clock
trees set the current peaks. About 570 to 750 tree cells switching in one
window draw 97 to 142 mA from VDD, while 1,400 to 2,500 registers switching
in one window with few tree cells draw 36 to 78 mA, because their outputs
carry small loads. At FF the largest VDD current comes in the window
where group 0's registers and 647 cells of its tree switch together, and the
largest VSS current on the falling edge of group 0's tree, 896 cells in one
window. Without offsets, the largest VDD current at FF comes where the
registers of all five groups and 3,206 tree cells switch in one window, and
the largest VSS current where 3,513 tree cells fall in one window. At SS
without offsets both come on the falling edge, 2,757 tree cells in one
window.

==================  ========  ===========  ========  ===========  ===========
Case                VDD (mA)  Window (ps)  VSS (mA)  Window (ps)  VDD mean
                                                                  (mA)
==================  ========  ===========  ========  ===========  ===========
FF, as built        229.2     350 to 400   261.5     2,350 to     32.17
                                                     2,400
FF, no offsets      962.3     350 to 400   1,069.1   2,350 to     32.15
                                                     2,400
SS, as built        141.8     450 to 500   156.7     450 to 500   24.24
SS, no offsets      447.2     2,600 to     585.9     2,600 to     24.23
                              2,650                  2,650
==================  ========  ===========  ========  ===========  ===========

Falling edges against rising edges
----------------------------------

The pairs of groups whose edges meet, the falling edge of one within 400 ps
of the rising edge of another, are listed below. The separation is between
the median arrivals at the registers, and each span holds the windows with
at least 10 events of that edge.

==================  =======  ==============  ======  ==============  ==========
Case                Falling  Span (ps)       Rising  Span (ps)       Rising
                    group                    group                   minus
                                                                     falling
==================  =======  ==============  ======  ==============  ==========
FF, as built        4        200 to 300      0       100 to 450      +81 ps
FF, as built        0        2,100 to 2,450  4       1,900 to 2,100  -373 ps
SS, as built        1        3,400 to 3,600  4       3,450 to 3,700  +16 ps
SS, as built        2        350 to 550      0       200 to 700      +43 ps
SS, as built        3        1,300 to 1,450  1       1,200 to 1,450  -124 ps
SS, as built        0        2,250 to 2,700  3       2,700 to 2,900  +188 ps
SS, as built        4        2,250 to 2,450  2       1,900 to 2,200  -358 ps
SS, as built        4        2,250 to 2,450  3       2,700 to 2,900  +381 ps
==================  =======  ==============  ======  ==============  ==========

Without offsets no pair meets at either corner. At SS the falling edge of
each group meets the rising edge of the group three steps later. Group 3's
rising edge comes 2,242 ps after group 0's and group 0's falling edge
2,054 ps after its rising one, so the two lie 188 ps apart. Group 4's
rising edge comes 2,272 ps after group 1's, but group 1's falling edge
comes 2,256 ps after its rising one, mostly because the line has delayed a
falling edge 196 ps more than a rising one by tap 1, so those two lie only
16 ps apart. At FF group 4's falling edge wraps into the next cycle 81 ps ahead
of group 0's rising edge.

A falling edge carries a group's clock tree and at most 16 latches, so few
windows hold many events of both edges. Windows with at least 10 of each
lie at 200 to 300 ps at FF (group 4 falling, group 0 rising), and at SS at
350 to 550 ps (group 2 falling, group 0 rising), 1,300 to 1,450 ps (group 3
falling, group 1 rising) and 3,450 to 3,600 ps (group 1 falling, group 4
rising). The most events in one of them are 2,039, at 1,350 to 1,400 ps at
SS, where about 100 falling cells of group 3's tree join 1,937 registers of
group 1. The busiest window of each case holds rising events with at most
one falling event, so no meeting raises the peak count. At SS,
however, the meetings set the largest currents as built. Group 2's falling
tree (573 cells) and the first 120 cells of group 0's rising tree switch at
450 to 500 ps and draw 141.8 mA from VDD and 156.7 mA into VSS, and group
1's falling tree with group 4's rising tree at 3,500 to 3,550 ps draws
136.4 mA and 151.4 mA.

What the stagger buys
---------------------

With the offsets removed, the median rising edges of the five groups lie
within 12 ps of each other at FF and 29 ps at SS, group 0 being the
earliest and group 4 the latest at both corners. As built, the stagger
holds every window to about one group's edge. It lowers the busiest window
from 11,011 to 3,148 events at FF and from 11,747 to 2,487 at SS (3.5 and
4.7 times). It lowers the largest current from VDD from 962 to 229 mA at FF
(4.2 times) and from 447 to 142 mA at SS (3.2 times), and into VSS from
1,069 to 262 mA at FF (4.1 times) and from 586 to 157 mA at SS (3.7 times).
The charge over the whole cycle is the same with and without the stagger,
about 32.2 mA from VDD at FF, so the stagger changes the peak current and not the
static IR drop workload.

Running the analysis
--------------------

The make targets are listed below. In the release run make shift-power took
1,042 s on engine-31 with its steps one after another, 442 s for the
simulation and 222 s and 234 s for the timing sessions at FF and SS. With
make -j2 the simulation runs beside the timing sessions, and the whole
analysis took 493 s on engine-25. Each timing session runs at 2 threads and
holds about 5 GB, and the two corners run one after the other.

=====================  ==============================================================
Target                 Result
=====================  ==============================================================
shift-power            Report build/shift_power/shift_power.rpt and windows
                       build/shift_power/shift_power.csv. SHIFT_POWER_LAYOUT names
                       the layout in the report, and SHIFT_POWER_*_NETLIST and
                       SHIFT_POWER_*_SPEF point at other files.
shift-power-timing     Timing tables alone, one a corner
shift-power-selftest   Fails the report on four damaged inputs: an unknown register
                       state, a register missing from a timing table, a timing table
                       cut short, and a table timed on another netlist
=====================  ==============================================================

The report fails, and writes nothing, when a register's state is unknown, a
simulated register has no arrival, a clock cell has no Liberty power data or
not exactly one clock, a table does not end where it should, or a netlist or
SPEF changed after a step read it.


Constraints
===========

Files by mode
-------------

The constraint files of each mode are listed below, all in constraints/.

=======  ======================  ====================  ===============================================
Mode     Engine                  Tile                  Clocks
=======  ======================  ====================  ===============================================
func     sge_engine.func.sdc     sge_tile.func.sdc     core_clk and cfg_clk, in the tile core_clk on
                                                       clk
mbist    sge_engine.mbist.sdc    sge_tile.mbist.sdc    core_clk and cfg_clk, in the tile core_clk on
                                                       clk
shift    sge_engine.shift.sdc    sge_tile.shift.sdc    scan_clk with shift_clk_top, shift_clk_cfg and
                                                       shift_clk_tile0 to shift_clk_tile3, in the
                                                       tile scan_clk on clk
capture  sge_engine.capture.sdc  sge_tile.capture.sdc  core_clk at 10 ns and cfg_clk at 20 ns, in the
                                                       tile core_clk at 10 ns on clk
=======  ======================  ====================  ===============================================

The func, mbist and capture files set the static pins by case analysis and
source the level's ports file (sge_engine.ports.sdc or sge_tile.ports.sdc) for
derates, drivers, loads and budgets. The shift files hold their own. The flow
files (sge_engine.flow.sdc and sge_tile.flow.sdc) serve synthesis, placement
and routing only. They leave the static pins free and set no driving cell,
because the Liberty views are written from them and a driving cell would add
its delay to every arc. Every file reads /opt/signoff/sdc.tcl for its
reference point (at_mean_arrival), so it loads only where the sign-off command
is installed.

Budgets by mode
---------------

The engine's functional budgets are those of the specification, section
"Port budgets", and the tile's are those of its section "Tile port budgets".
Both count from the mean clock arrival at the level's own registers. The
other modes differ as listed below.

=======  ==========================================================================================
Mode     Budgets
=======  ==========================================================================================
func     As in the specification. The scan ports take half the core_clk period, 556 ps.
mbist    As in func
capture  The stream and register budgets unchanged in ps against the 10 ns and 20 ns periods,
         half the period for irq and the BIST status, and 1.6 ns on the scan ports
shift    1.6 ns (40% of 4 ns) on every port, from shift_clk_top, or from shift_clk_cfg for the
         register port and irq. The resets and mbist_start are bounded to 4 ns.
=======  ==========================================================================================

In shift the engine's constraints set hold-only false paths from
shift_clk_top and shift_clk_cfg to the tiles' functional input pins, since
scan_en deselects the D inputs they reach. They never name a tile's scan_in,
so every chain hop into a tile keeps its hold check.

In func, mbist and capture the engine's constraints set a false path to the
tiles' scan_in pins, which reach only the scan inputs of the tiles' flops and
are deselected while scan_en is low. make check-scan-in-fanout proves that
fanout on the tile's final database. The flow constraints set only a setup
false path to those pins, so their hold is repaired.

The flow constraints also set a setup false path to the SI pin of every scan
flop of the top. The setup of those paths belongs to shift, which the shift
constraints time at 4 ns on the staggered clocks, and make check-scan-enable
proves that every SE pin follows scan_en. Their hold stays timed, so the flow
repairs it.

What the chip supplies
----------------------

Sign-off times the ports with the drivers and loads of the limits files, in
every mode. The chip's side of the boundary must meet them, or the ports must
be timed again with its own values. What the chip supplies is listed below.

=====================  ======================================================================
Item                   Requirement
=====================  ======================================================================
Input drivers          At least the strength of BUFx4_ASAP7_75t_L on every input
Output loads           At most 5 fF on every output
core_clk and cfg_clk   1.111 ns and 2.222 ns from one source, rising edges aligned at the pins
scan_clk               4.0 ns or longer in shift
Static pins            scan_mode, scan_en and mbist_mode low in function
scan_en in scan test   Changed in a shift cycle stretched by at least 1.1 ns (section 4.4)
Resets                 Both asserted at power-up with both functional clocks running
Supply                 VDD and VSS on the engine's M9 straps at the bump grid of section 2.5
=====================  ======================================================================

The Liberty views carry no driver delay, so the chip's own driver adds to
their arcs in its timing.

Known limits
============

The limits below bear on integration. The README lists the targets with
their figures and runs, and what is closed and open.

- The engine of the release run, engine-31, does not sign off (SIGNOFF
  FAIL, 27 checks passed). Setup at SS misses by 14.5 ps at 4 endpoints in
  func and mbist, from u_bist.fold_tile[1] to u_bist.record_element[1] in
  the top's BIST record, and the project's flat timing of both levels
  (make checks-final) finds the same miss. Nine pins exceed the 0.32 ns slew
  limit at SS (0.330 ns at worst) and 19 at FF (0.341 ns), all on net4854,
  which a BUFx10 cell drives to 64 gates of the output buffer's macro write
  data. Hold at FF is +6.3 ps, and every other sign-off class passes. The
  clock report and the stagger spacing meet their limits (sections 3.3 and
  5.3). The last engine that signed off, engine-25, was built on the first
  pass's clock tree, which the flow no longer builds, and missed insertion
  delay and skew. The tile signs off (tile-15, SIGNOFF PASS with 28
  checks).
- The shift workload's simulation fails on engine-31's final netlist
  (section 2.5), so the engine's shift power and IR drop were not signed off
  on the release layout. Its last figures are those of engine-30, 0.771% of
  IR drop at 114.6 mW. The cause is a design fault. The macro hold that
  keeps the SRAMs disabled after a shift clears on u_clocking.core_rst,
  which is a scan flop, so when the shift leaves it at 1 the BIST runs on
  the shifted data for a few cycles before the reset reaches it, and writes
  its first March C+ element into the vector buffer. The tiles' hold has the
  same fault. On release 1.0 the test controller must treat every macro's
  contents as lost after a scan shift, and reload the weights and vectors
  after the reset that follows it. The RTL fix (commit f7475b1,
  runs/macro-hold.rst) clears the hold only after eight consecutive reset
  cycles after scan_en falls. On engine-32, built from it but not a
  release, the shift workload passes at 0.721% of IR drop and 114.4 mW.
- The top's groups are balanced with the tile's tree entered as a fixed
  169 ps of early arrival and 187 to 233 ps of late arrival from its clock
  pin (make tile-latency on tile-13). A tile hardened again needs both
  measured again.
- scan_en needs about one core_clk period to settle, so the tester stretches
  the shift cycle in which it changes (section 4.4).
- The top waits a fixed 8 cycles after a BIST start before reading the tiles'
  done levels, and a fixed 15 cycles after a reset or BIST before reading tile
  status. Both rest on the tile's port latency, so a tile hardened again must
  keep the same port latency.
- The reduction relies on hold repair at the output buffer's inputs, because
  it writes the macro's data register while the macro captures the previous
  word at the same edge.
- The tiles' scan outputs are tied low in the RTL, so the chains exist only in
  the netlists. The shift through every chain and the four-state reset run on
  the final netlists are make netsim.
- No ATPG was run, and fault coverage is not measured.
- write_timing_model gives each arc its late delay only, so a chip's hold
  checks at the engine's outputs must read the early view of the same
  corner (section 1.2). The late view alone was 17.4 to 73.4 ps late against
  the earliest flat arrival at SS on engine-30, the last layout measured
  that way. On engine-31 both views agree with flat timing within 2.3 ps at
  SS and FF (section 1.3). TT was not compared, and only func mode has
  views.
- Flat timing counts the core_clk port budgets from the register nearest
  the mean arrival of every register it sees, the tiles' included, while
  sign-off and the chip count from the top level's registers alone
  (specification, section "Port timing reference").
- The cell count is about 1.9 times the plan's 120,000. engine-31 places
  36,363 cells at the top and tile-15 47,075 in each tile, 224,663 in all
  without taps and fill, and sign-off counts 191,232 at all levels.
- Only LANES = 4 runs in the engine bench.
