=====================================================================
engine-18: first ECO pass with a whole reroute on DRT-1231 (not completed)
=====================================================================

engine-18 runs the three-pass post-route ECO on engine-13's routed database
at 8 threads with commit 12926ed, whose first-pass detailed route, on
DRT-1231, destroys every signal wire and routes the whole layout again from
its guides, once (21:17 to 23:02). It did not get past its first pass and
was not signed off.

First pass
----------

The edits were those of engine-17 (runs/engine-17.rst), as the database and
the code before the route were the same: 48 useful-skew delay cells, 4
delay cells at early port registers, 13 hold buffers swapped to SLVT on
scan_in[13]'s path, 24 cells swapped to SLVT, 259 slew buffers, 1,280 new
cells and 2,240 nets to reroute. The incremental global route took 1,342 s.
The detailed route met DRT-1231 at the same pin and iteration as
engine-17's::

    [INFO DRT-0199]   Number of violations = 9686.
    [INFO DRT-0199]   Number of violations = 1079.
    [ERROR DRT-1231] Pin u_stream_in.g_entry\[0\].stored\[153\]$_DFF_P_/SE does not have access point
    eco: DRT-1231 at {u_stream_in.g_entry\[0\].stored\[153\]$_DFF_P_/SE}, destroying the wires of all 39436 signal nets and routing them from their guides

The whole route went 16,720, 3,476, 2,540, 980, 926 and then stayed between
919 and 902 violations to its 64th iteration (3,615 s for the detailed
route in all). engine-13's own route had gone from 12,516 to none in 8
iterations. The router's report of the 902 left, counted by source:

=================================  ==========
Source                             Violations
=================================  ==========
eco_port_0_net14046                132
VDD                                127
VSS                                96
u_tile2 (obstruction)              71
eco_slew_113_net14222              24
eco_gate_clock_2_net14049          13
=================================  ==========

eco_port_0_net14046 is the load side of m_axis_tready's new input buffer,
which takes that input's original guides. The whole route laid it on M6
over u_tile2 (x 321 to 339 um, y 158 to 191 um), where the tile's
obstruction and supply straps lie; engine-16's incremental route of the same
net had ended clean. The ECO's own extraction after this route read
-30.1 ps setup at SS (24 endpoints) and -24.7 ps hold at FF (66 endpoints),
with the violations still in it. The reroute session that followed was
stopped, as it starts from the same wires.

Where DRT-1231 comes from
-------------------------

Both stopped pins of engine-17 lie by the west edge (x 4.9 to 6.3 um, y 145
and 158 um), among the flow's and the ECO's hold buffers on the stream
input's data. Neither flop has a new cell beside it in its own row; the
ECO's hold buffers hold11924, hold12107, hold12010 and others sit in the
rows above and below. The router stops with DRT-1231 when a worker holds a
pin, found through a wire of its net, but none of the pin's access points
lies inside the worker's route box. In a later iteration, whose workers are
offset, an untouched net's old wire can reach the pin away from the access
points that the router computed afresh for this session.

What changed after it
---------------------

Commit after 12926ed: a cell swapped to another Vt flavour has its nets
rerouted; ECO_NEIGHBOUR_WIRES = 1 also reroutes the nets of every existing
cell whose outline touches a new cell's (clock nets keep their wires); on
DRT-1231 the named pins' nets lose their wires and the route runs again
with the next seed, up to three more times (the remedy that "signoff help closing" gives),
in place of the whole reroute. engine-19 (ECO_NEIGHBOUR_WIRES = 0) and
engine-20 (= 1) run it side by side at 7 threads each.
