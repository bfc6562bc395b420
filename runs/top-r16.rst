Top r16: both revisions placed with the mended writer, the final's tree
=======================================================================

Run top-r16 rebuilt the top from an empty build at commit ac7ba45, whose RTL holds the mended
register node and tape writer (`runs/bench-rate-faults.rst`), against the placed lanes' views
of the same commit. The flow is that of top-r15.

Placement
---------

=================== ============= ============= =============
figure              top-r15 base  top-r16 base  top-r16 final
=================== ============= ============= =============
cells               126,950       128,630       140,800
cell area           21,947.5 um2  22,095.4 um2  23,980.8 um2
setup at SS         -8.8 ps       -0.7 ps       -0.7 ps
TNS                 -75.3 ps      -1.1 ps       -3.2 ps
hold at SS          +11.6 ps      +11.8 ps      +11.5 ps
SLVT                n/a           3.7%          3.4%
=================== ============= ============= =============

The mends add 442 flop bits (the patch queue, the second set of patch tests and the pairs'
delayed lane selects) and 1,680 placed cells in the base.

Final revision's tree
---------------------

The final top's tree stage ran against the routed final lane's views of its 6_final database
(run lane-final-r5 before its ECO stage), written by `make views LEVEL=jtb_lane STAGE=6_final`.
Its setup repair, in a session of its own, began at -344.9 ps (TNS -268.4 ns, 4,880 endpoints)
against top-r13's -337.2 ps, on the AXI writer's entry gates, and moved on to the drain buffer's
row gates (``u_writer.u_drain_buffer.g_row[4].u_gate.u_cell/ENA``):

================================ ============ ============
figure                           top-r13 base top-r16 final
================================ ============ ============
setup at SS before the repair    -337.2 ps    -344.9 ps
setup at SS after the repair     -101.6 ps    -118.9 ps
TNS after the repair             -11.0 ns     -40.6 ns
================================ ============ ============

Its global route, with the flow's balance of the clock branches and its repair on global-route
wires, then read on the stage's one-corner reports:

================================ ============
figure at global route           top-r16 final
================================ ============
setup at SS                      -271.7 ps
TNS at SS                        -533.8 ns
hold at SS                       -122.7 ps
hold at FF                       -203.6 ps
clk insertion at SS              528.9 to 1,174.6 ps (skew 645.7 ps)
cells                            180,826
================================ ============

That is worse than top-r13's -228.7 ps on its global-route database, with a clock spread that
the balance did not close. The lanes' views came from the final lane's routed database before
its ECO stage, and the report of the stage was read but its paths were not traced in this
session.

The drain buffer's row gate enables now carry one more AND, the mask of an empty chunk's
dropped row on the lanes' drain valid, which the writer's mend added.

Not run: the base top's tree, which waits for the base lane's routed views, and the route and
sign-off of either revision.
