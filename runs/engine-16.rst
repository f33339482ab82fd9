=====================================================================
engine-16: post-route ECO with the gate flops' delay and Vt swap
=====================================================================

engine-16 ran the post-route ECO (flow/scripts/engine_eco.tcl) on
engine-13's routed database at 8 threads, in the Makefile's order of
commit b887c8a: extraction, first pass, reroute with the detour check,
extraction, second pass, reroute, do-finish, do-gds (15:29 to 16:45). It
is the first run of the changes made after engine-15: the two cfg_clk
delay cells on the multiplexer's functional input (A1), three delay cells
at the end of the gate flops' clock line, the Vt swap at setup misses, the
290 ps slew target and the clock splits in the second pass.

ECO figures
-----------

The ECO's own figures (flow SDC with sign-off's BUFx4 driving cell, its
own extraction before and after each pass):

======  ======  ==========  ====  =========  ====  =====
Pass    Corner  Setup       Ends  Hold       Ends  Slews
======  ======  ==========  ====  =========  ====  =====
before  SS      -135.4 ps   86    +18.4 ps   0     407
before  FF      -70.7 ps    5     -31.1 ps   144   191
first   SS      -24.9 ps    14    -7.6 ps    1     77
first   FF      +85.8 ps    0     -36.9 ps   99    46
second  SS      +2.8 ps     0     +2.6 ps    0     81
second  FF      +83.2 ps    0     -14.7 ps   23    45
======  ======  ==========  ====  =========  ====  =====

Slews count pins over the ECO's 290 ps target. The first pass added 1,212
cells in 2,579 s: 54 clock buffers on 87 clock nets, the m_axis_tready
input buffer, 5 buffers and 3 delay cells on the gate flops' 331.2 um line,
2 cfg_clk delay cells, 51 useful-skew delay cells, 259 slew buffers (185 on
long wires) and 837 hold buffers, and swapped 16 cells to SLVT. The second
added 540 cells in 1,636 s: 27 clock buffers on 45 nets, 73 slew buffers,
440 hold buffers, and 66 cells swapped. Both routes ended with no router
violation, and the reroutes found no detour among 546 and 653 ECO nets.

Sign-off
--------

``make signoff-engine`` with engine-16 in the flow's base folder (16:45 to
17:22, 8 threads): SIGNOFF FAIL, 26 checks passed; slack, clocks and
electrical open; record failed, as the figures are not engine-13's
recorded ones (cell area 5489.3 against 5275.5 um2, setup -37.4 against
-135.6 ps, wire length 385,794 against 370,070 um).

==========  =====================================================================
Check       Result (engine-13 in brackets)
==========  =====================================================================
slack       open: setup -37.4 ps at SS in func and mbist at one endpoint,
            scan_in[13] through engine-13's 20 hold buffers to
            u_sync_cfg_port.q's SI (-135.6 ps at the s_axil outputs and
            -101.7 ps from m_axis_tready); hold -14.7 ps at FF at 23
            endpoints in every mode, u_reduce.g_pair[1].u_low.s1_small[22]
            to s1_big[22]'s SI, and -8.9 ps at TT at 3 (-31.1 ps at FF at
            144)
clocks      open: port register skew 76.2 ps at SS, u_stream_out.skid_count[1]
            at 590.4 ps against the mean of 666.6 ps, 12 of 809 port
            registers; 63.7 ps at TT, 57.2 ps at FF (85.2 ps); clock slew
            76.3 ps at TT at 4 pins of the reduction's registers (97.9 ps at
            65 pins)
electrical  open: 44 pins over 0.32 ns at SS, worst eco_slew_58's input at
            0.542 ns, a long-wire buffer of the second pass (76 pins, to
            0.481 ns)
ir, power   pass; 1.82% drop, 381.6 mW
routing,    pass
drc, lvs
others      pass: lock, placement, size, design, grid, structure, equiv, bench,
            parasitics, corners, crossings, coverage (100% lines and
            branches), constrained, exceptions, sdc, gatesim (24 of 24),
            rtl, mutants (27 of 30, 19 of 20)
==========  =====================================================================

The ECO's extraction after its second pass read the same hold misses as
sign-off (23 at FF, -14.7 ps), on nets whose repair had rested on the
second pass's own estimates.

Own checks
----------

``make checks-final CHECKS_WORK=build/checks_e16`` on engine-16:

=================  ===========================================================
Check              Result
=================  ===========================================================
clock-report       fail: insertion 838.9 ps (limit 595), at a skid register of
                   the stream output behind useful-skew delay cells; skew
                   210.5 ps (limit 100), 628.4 to 838.9 ps; tiles 641.7 to
                   698.5 ps
stagger-spacing    fail: 98.4 ps between groups 0 and 1 (limit 250); 282.2,
                   391.1 and 251.3 ps between the others
flat-timing        fail: func and mbist SS setup -4.3 ps (1 endpoint), hold
                   -4.0 ps (7); FF hold -23.5 ps (595, inputs with no minimum
                   input delay such as s_axis_tdata into the stream input);
                   shift FF hold -14.7 ps (23); shift SS passes
others             pass: check-vt, check-floorplan, scan report, scan false
                   path
=================  ===========================================================

What it shows
-------------

- The gate flops' delay cells, the cfg_clk cells on the functional input
  and the Vt swap closed the s_axil outputs and m_axis_tready, and the
  shift-mode hold misses of engine-15 are gone.
- Three misses are left to the ECO. The 20 hold buffers on scan_in[13]
  were sized for a gate flop clocked after the mean. The flow SDC leaves
  setup at scan inputs untimed, and the SDC written after the tree counts
  the port budgets from a register that is no longer at the mean, so the
  ECO did not see that miss. The second pass's hold and slew repairs rest
  on estimates of its own new nets. The first pass's leaf splits moved the
  skid registers 76 ps early, and its useful skew put the stream output's
  remaining count 67 ps late, both beyond the port register skew limit.
- Useful skew raises the skew across the hierarchy, which the project's
  clock report holds to 100 ps.

engine-16 is not adopted: the ECO was changed after it (a third pass, the
flow SDC read on the extraction, hold buffers at setup misses, port
register bounds), and the default flow no longer builds it.
