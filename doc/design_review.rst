=====================================================
Wezen-SGE sparse GEMM engine: design review
=====================================================

.. sectnum::

Findings
========

The plan was reviewed by reviewers who had no part in it and received only
the requirements and the plan. They worked concrete cases through it and
reported each fault with its failing case, and the plan was then fixed. A
second review of the fixed plan added rows 11 to 13, which the interface
document and the clock tree plan now settle. The revision that replaced the
top's clock tree with a designed distribution (specification, section on
the clock distribution) was reviewed in the same way and added rows 14 to
16. The findings are listed below.
Bench runs named as run passed at commit b66fb80 (make bench). Tests and runs
that have not been carried out yet are marked as planned.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Chains that start in the latest shift group clock their first flop
       1.3 ns (FF) to 2.4 ns (SS) after scan_clk at the port. Scan data that
       meets the 40% port budget is taken one shift early, and a port check
       counted from the registers' own arrival does not show it.
     - High
     - Chains run top, tile 0 to tile 3, with a DLLx1 lockup latch on the
       launching clock at each crossing, placed in the top, and a retiming
       flop on the group 0 clock before scan_out.
     - Run: flat timing in shift mode on the routed engine (setup +252.4 ps
       at SS in sign-off; hold fails on chain hops inside the top, open) and
       the chain shift simulation through all 16 chains with the stagger at
       FF and SS (make netsim; passing on the placed engine, engine-08, and
       run on the final netlists of engine-09, README).
   * - 2
     - The configuration registers run on cfg_clk, which had no shift
       multiplexer. In shift they are neither on scan_clk nor staggered, so a
       chain through them stops, and leaving them out breaks full scan.
     - High
     - A second group 0 root multiplexer on cfg_clk, with its own generated
       clock shift_clk_cfg.
     - Run: sign-off's constrained check passes in every mode on the routed
       engine, and the clock report finds every one of 30,096 flops on a
       shift group clock (engine-09). The chain shift simulation runs
       through the cfg_clk flops.
   * - 3
     - Separate delay lines of 250 ps times the group number at FF leave
       162 ps between the nearest registers of tiles 2 and 3 after 5%
       derates, and 137 ps between the top and tile 0 once 100 ps of
       hierarchy skew is counted.
     - High
     - One tapped line with a step of about 370 ps at FF (700 ps at SS), its
       taps routed along the functional trunk.
     - Run: the stagger spacing script at FF (scripts/stagger_spacing.tcl)
       read 225 ps between tiles 2 and 3 on the placed engine with ten cells
       a step, so a step is now twelve cells (commit 91f1037). Its figure on
       the routed engine is in the README (run engine-09).
   * - 4
     - Row r ends group k in one column and starts group k+1 in the next.
       The second update is granted one cycle after the first, waits in the
       bank's input register and writes eight cycles after its grant, past
       the seven-cycle limit.
     - Medium
     - The walker keeps nonzeros of one row at least four groups apart,
       inserting empty groups, so no update waits in the loop. An update
       granted four cycles after the one before it to the same row takes that
       sum by forwarding.
     - Run: cycle model (python3 model/cycle_model.py --check), nearest
       same-row grants four cycles apart at 3 to 6 lanes. Run: bench run
       edges, one row repeated at distances of 1 to 8 groups, bit-exact. The
       seven-cycle loop assertion stands in sge_bank.
   * - 5
     - A column of 2,048 nonzeros in rows 0 to 2,047 yields one group sum a
       cycle, but each add into the column sum waits three cycles on the one
       before, 1,533 cycles against 512.
     - Medium
     - Group k of a column goes into partial k mod 3, and the partials are
       joined as (a0 + a1) + a2 at the column end. The reference model
       follows the same order.
     - Run: cycle model, 799 cycles for that pass at four lanes against 1,821
       with one partial. Run: bench run transposed, bit-exact, with the job's
       cycles printed (1,476 for its mix of one full column and short
       columns).
   * - 6
     - Tile records reach sge_bist through two registered ports, so a tile
       macro failing three March steps before a top macro is recorded after
       it. Four tiles failing on one step had no tie-break.
     - Medium
     - All controllers start together and report their March element, and
       sge_bist keeps the smallest element and then the smallest macro number.
     - Run: bench runs bist_a (a tile macro and a top macro failing in
       different elements), bist_b (three tiles failing in one element) and
       bist_c (two macros of one tile in one element).
   * - 7
     - With eight banks the share of own peak falls to 52% at five lanes and
       46% at six, so a 55%-of-own-peak target fails there. At six lanes a
       group starting in the last field of a word needs three words.
     - Medium
     - The target is the absolute rate, 2.2 nonzeros a cycle per tile. The
       walker's window reaches three words at six lanes. A two-deep arbiter
       is added if the model shows under 2.3 at four lanes.
     - Run: cycle model at 3 to 6 lanes, 2.31 at four lanes, so the two-deep
       arbiter is not added. Run: bench run workload, figure
       scatter_nonzeros_per_cycle 2.273.
   * - 8
     - A forward scatter takes about 890 cycles and the 64-bit drain 1,024,
       so back-to-back jobs deliver about 27% of peak while the scatter
       figure reads about 57%.
     - Medium
     - None to the width. Four values a cycle would need twelve reduction
       adders against the top's 16,000-cell estimate. The job-to-job rate is
       measured and published beside the scatter rate.
     - Run: bench run workload, figure job_nonzeros_per_cycle 0.930.
   * - 9
     - At 1.25 times, a tile's macros alone draw about 1.35 W/mm2, and a top
       grid fed at one point per bump drops 2.7% at 1.6 W/mm2 against a 2.25%
       share.
     - Medium
     - Tile 0.5% and top 2.5% at 1.25 times (0.4% and 2.0% at the workload's
       own power), each bump modelled as points over its pad, M8 and M9
       straps sized from the tiles' density.
     - Run: sign-off ir check on the tile, 0.407% and 0.410% for the
       functional workload against 0.4% (open) and 0.117% for the shift
       workload (tile-10). The engine's figures are in the README (run
       engine-09).
   * - 10
     - About 1,470 macro inputs a tile need one or two hold buffers each at
       FF, and the tree and repair add more, so an engine sized on its
       synthesized count lands 10% or more over it as placed.
     - Medium
     - LANES is set from the first placed count and checked after the first
       clock tree and hold repair. The clock tree plan states how macro hold
       is met.
     - Run: counts at synthesis and placement (runs tile-04, tile-07,
       engine-05, recorded in runs/lanes.rst) and after the first tile clock
       tree and hold repair (run tile-05, 10.8% more). After routing the tile
       has 48,015 cells against 45,126 synthesized (tile-10), and the top
       40,641 after its tree and hold repair against 27,807 (engine-09).
       LANES stays at 4: the engine is off 120,000 by far more than a lane
       step (about 10,000 cells), and three lanes miss the 2.2 rate.
   * - 11
     - m_axis data is due 1,111 - 555 - 33 = 523 ps after the port's clock
       edge, while registers balanced to the tiles are clocked at about
       550 ps.
     - High
     - The stream port registers sit on an early branch of the clock tree
       (about 380 ps), and the tiles' insertion is cut to about 480 ps so
       that skew stays within 100 ps.
     - Run: sign-off's clocks check after the tree fails (engine-09): port
       register skew 88.7 ps against 55.6 ps at 271 of 819 port registers,
       and the top's registers arrive from 604.6 to 809.5 ps. The early
       branch was not built in this pass; the top's groups were balanced to
       the tiles instead (flow/scripts/post_cts.tcl). Open.
   * - 12
     - A reset of one clock domain alone could replay a job or lose one.
     - High
     - Either reset clears both sides of every crossing and drops the jobs,
       the ports stall until both domains are ready, and each reset has a
       minimum length (interface, section "Resets").
     - Run: bench runs reset_core, reset_cfg and reset_both, each reset alone
       and together in mid-traffic, at minimum length from a random state,
       and swept over every cycle of a JOB write crossing into core_clk.
   * - 13
     - Nothing cleared the partial sums, so a forward pass after a transposed
       pass added dy into y.
     - High
     - Zeros are written behind the drain's last read, the banks are cleared
       after reset, BIST and a transposed pass, and dy is loaded again for
       each transposed pass (interface, section "Jobs").
     - Run: bench runs transposed (FORWARD after TRANSPOSED), special
       (FORWARD after LOAD_GRADIENT) and traffic (LOAD_GRADIENT, TRANSPOSED,
       then FORWARD gives W x only).
   * - 14
     - The trunk budget first assumed about 0.35 ps/um, which nothing had
       measured. At the first pass's calibrated 0.6 ps/um, branches that
       doubled back from the spine's centre to the west strip put the top's
       registers at up to 575 ps and the skew at 91 ps.
     - High
     - A trial trunk is measured on the placed engine before the
       distribution is fixed, and no branch doubles back along a trunk: the
       top's multiplexers stand where the trunks reach the spine in the west
       strip, and the spine's and east strip's regions are tapped from a
       trunk that runs east from there.
     - Run: the trial trunk (make trunk-trial, runs/clock-trunk.rst), then
       the clock report on the placed, globally routed and final engine.
       On engine-28 the clock report failed: 638.8 ps of insertion and
       142.4 ps of skew (runs/engine-27.rst, runs/engine-28.rst). On the
       third attempt, engine-30, it passes: 588.9 ps of insertion and
       89.0 ps of skew (runs/engine-29.rst, runs/engine-30.rst).
   * - 15
     - At SS, with a step of 710 ps, the falling edges of groups 0 and 1 come
       about 130 ps from the rising edges of groups 3 and 4. Ten edges in a
       4 ns cycle cannot all stay 250 ps apart at both corners with a line
       that grows 1.8 times from FF to SS.
     - Medium
     - The spacing limit separates the groups' active (rising) edges, at
       which their flops switch, as the requirements' note of up to a
       nanosecond between groups implies (specification, section on clocks
       and modes).
     - Run: the stagger spacing script on rising edges at FF and at SS, and
       the shift power analysis of the integration notes, which reports the
       falling-edge coincidences with their switching counts. On engine-28
       SS passed (489.1 ps, and 689.2 ps from group 4 to group 0) and FF
       failed between the top and tile 0 (221.4 ps). On engine-30 both
       pass: 251.0 ps at FF between the top and tile 0, the least pair, and 521.5 ps at SS.
   * - 16
     - The size rule (LANES nearest 120,000 cells) and the decision (four
       lanes) disagreed, and the plan's reason was wrong: a tile's adders,
       walker and lanes come to about 24,900 cells, not over 26,000.
     - Medium
     - No lane count comes near 120,000 cells (about 210,000 at three lanes
       and 220,000 at four), so LANES is the smallest count that meets the
       2.2 rate, and the planned sizes are the first full pass's counts.
     - Run: a breakdown of both levels by unit from synthesis, adding up to
       each level's count (runs/lanes.rst), and the count at each stage of
       the rebuilt engine (runs/engine-29.rst and runs/engine-30.rst: the
       top at 27,701 cells after the floorplan, 28,627 placed, 36,398 after
       the tree, 36,566 after global routing and 37,110 at the end on
       engine-30).
