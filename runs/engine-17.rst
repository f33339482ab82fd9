=====================================================================
engine-17: three-pass post-route ECO (not completed)
=====================================================================

engine-17 runs the post-route ECO in the Makefile's three-pass order on
engine-13's routed database at 8 threads. It is the first run of the
changes made after engine-16 (runs/engine-16.rst): the flow SDC read on the
ECO's extraction with setup at the scan inputs timed, the Vt swap of hold
buffers on setup misses, the port register bounds and a third pass. It did
not get past its first pass's detailed route and was not signed off.

First attempt (commit e87c14a)
------------------------------

An earlier form removed hold buffers with remove_buffers, which stopped
the first pass inside the incremental global route::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The hold buffers now take the SLVT cell instead (commit e87c14a). The
first pass then ran to its detailed route, which stopped on a pin without
an access point, was retried once with that net's wires destroyed, and
stopped again on another pin of the same kind::

    [ERROR DRT-1231] Pin u_stream_in.g_entry\[0\].stored\[153\]$_DFF_P_/SE does not have access point
    eco: DRT-1231, rerouting 1 more nets in their guides
    [ERROR DRT-1231] Pin u_stream_in.g_entry\[1\].stored\[57\]$_DFF_P_/SE does not have access point

Second attempt (commit 982baf1)
-------------------------------

The route is now retried up to three times on DRT-1231, and scan enable
endpoints, which sign-off holds by case analysis, take no hold buffer swap.
The first pass's figures before its edits (flow SDC read on engine-13's
extraction, sign-off's BUFx4 driving cell):

======  ======  ==========  ====  =========  ====  =====
Pass    Corner  Setup       Ends  Hold       Ends  Slews
======  ======  ==========  ====  =========  ====  =====
before  SS      -135.6 ps   111   +18.4 ps   0     407
before  FF      -71.0 ps    5     -31.1 ps   149   191
======  ======  ==========  ====  =========  ====  =====

With the SDC read on the extraction, the ECO's worst setup now equals
sign-off's on engine-13 (-135.6 ps); the SDC written after the tree had
read -135.4 ps at 86 endpoints. The pass chose core_clk's port budget
reference at u_reduce.g_tile[0].g_entry[0].stored[0], found 826 core_clk
port registers (sign-off counts 809), put 48 useful-skew delay cells and 4
delay cells at early port registers, swapped 13 of the 20 hold buffers on
scan_in[13]'s path to SLVT (setup +11.2 ps at SS, hold +116.3 ps at FF),
swapped 24 other cells, and added 259 slew buffers, 904 hold buffers and
1,280 cells in all. Its detailed route met DRT-1231 on the same two SE
pins as before, one after the other (u_stream_in.g_entry[0].stored[153]
and g_entry[1].stored[57]). The third route got past them, but from its
tenth iteration on it stayed at 1,664 violations (20:15), where engine-16's
first-pass route had ended with none. The run was stopped there with the
session, so it has no database after the first pass and no sign-off.

What is left
------------

The cause of the repeated DRT-1231 on the stream input's SE pins and of
the stalled route was not found. engine-16's first pass routed without
either; engine-17's differs by the port register cells, the hold buffer
swaps, the Vt swaps on paths that the timed scan inputs add, 3 fewer
useful-skew cells and 67 more hold buffers. The SE pin shapes of the LVT
and SLVT scan flops are the same in the kit's LEFs, so a swap alone does not
change them. A route that stops for good now writes 5_4_eco_stopped.odb for
a look at those pins in place.
