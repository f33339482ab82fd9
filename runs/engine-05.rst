================================================
engine-05: stream output ready path and top size
================================================

This run placed sge_engine at commit b66fb80 on views of the placed tile
(tile-07), after two RTL changes: the word-window walker, which leaves the
tile's issue groups unchanged, and a shorter m_axis_tready path in the stream
output.

Ready path into the beat counter
--------------------------------

At engine-04 the worst functional path ran from m_axis_tready, with its
555 ps input budget, through the transfer and issue terms and a six-level
decrement of the beat counter::

  Startpoint: m_axis_tready (input port clocked by core_clk)
  Endpoint: u_stream_out.remaining[6]$_SDFFE_PP0P_
    555.00  555.00 ^ input external delay
     61.16  616.16 ^ input5/Y (BUFx2_ASAP7_75t_L)
     99.45  715.61 ^ _40192_/Y (AND2x2_ASAP7_75t_L)
     ...
     32.42 1118.96 v _40220_/Y (OA211x2_ASAP7_75t_SL)
                  -65.10   slack (VIOLATED)

tready must act in the cycle it is sampled, so it cannot be registered. The
count, its decrement and the two nonzero flags of sge_stream_out are now
prepared a cycle ahead, and tready only selects among them. All twelve bench
runs pass unchanged.

Figures
-------

The figures at SS with ideal clocks after detailed placement are listed
below. The functional figure is taken by scripts/functional_slack.tcl, with
scan_en, scan_mode and mbist_mode at 0 and the scan-in pins excluded. The flow SDC leaves scan_en free and so times the top's
scan segments and hops at 900 MHz, which gives the all-paths figure.

=====================================  ==========  ==========
Figure                                 engine-04   engine-05
=====================================  ==========  ==========
Worst slack, functional paths          -65.1 ps    -5.1 ps
Worst slack, core_clk registers        -65.1 ps    +11.3 ps
Worst slack, all paths in flow SDC     -217.5 ps   -235.9 ps
Top cells placed (taps left out)       28,645      28,261
=====================================  ==========  ==========

The functional worst path is now the core_rst_n pin's bound into the
m_axis_tvalid gating (a set_max_delay of one period), 5.1 ps over. The
all-paths figure is scan shift timing at the wrong clock and is left for the
shift-mode constraints of the flow.

Not checked
-----------

No clock tree was built at the engine, so insertion delay, skew and the port
registers' arrival are not known. Hold is before any repair.
