Top r18: the W gate clocked 100 ps after the balance target, and a bounded repair on global routes
==================================================================================================

Every result of run top-r17 was lost with the machine that made it. Run top-r18 rebuilt both
tops from an empty build at commit 91b0775 (placement) and 6807db5 (tree and global route),
against the lanes of runs lane-r14 and lane-final-r6. Figures at SS are the slow corner, at
FF the fast one, in func mode.

Changes
-------

- Commit 91b0775 (``flow/lib/clock_branches.tcl``, ``flow/jtb_top/eco.tcl``,
  ``flow/jtb_top/route_repair.tcl``): both branch balances aim a branch listed in
  ``jtb_branch_offsets`` that many ps after their target. The list holds the AXI writer's W
  gate and its clones at 100 ps, after the trial of top-r17, where the six gates clocked about
  100 ps later took their enables from -158.6 to -71.1 ps with the write ports still +80 ps.
- Commit 6807db5 (``flow/jtb_top/route_repair.tcl``): the setup repair on global routes is
  bounded by ``-max_iterations 1500``, ``-max_passes 200`` and ``-repair_tns 10``. In the
  legacy phase of this OpenROAD, ``-max_iterations`` ends only the endpoint in hand, and every
  endpoint of the ``-repair_tns`` share not yet visited still gets one pass, so the passes are
  at most 1,500 plus a tenth of the failing endpoints (read in the resizer's source and shown
  on a small netlist outside the project; at top-r17 the same repair with a fifth of the
  endpoints ran about 2,900 passes in 6,426 s).

Placement
---------

Both tops placed exactly as top-r16 (``make place``, 19 and 20 minutes): base 128,630 cells,
-0.7 ps (TNS -1.1 ps), hold +11.8 ps; final 140,800 cells, -0.7 ps (TNS -3.2 ps), hold +11.5 ps.

Tree stage, final top
---------------------

================================ ============= =============
figure                           top-r17 final top-r18 final
================================ ============= =============
balance target at the tree       701.8 ps      701.8 ps
delay buffers in the branches    845           869
failing endpoints before repair  not recorded  3,691
setup at SS before the repair    -338.8 ps     -339.7 ps
setup at SS after the repair     -113.8 ps     -67.3 ps
TNS after the repair             -16.6 ns      -13.7 ns
repair session                   3,496 s       2,309 s
hold at SS (stage report)        -127.4 ps     -176.7 ps
clk insertion at SS              n/a           330.1 to 820.8 ps
cells                            147,781       147,809
================================ ============= =============

The 24 further delay buffers are the W gate's offset. The repair no longer stops on the W
gate: its worst endpoints are now the enables of the hold buffer's entry gates
(``u_writer.u_hold_buffer.g_slot[4].g_entry[4].u_upper_gate``, -67.3 ps at the end), the AXI
writer's entry gates and the drain buffer's row gates, all held. The stage took 62 minutes.

Tree stage, base top
--------------------

Against the base lane's ECO views (run lane-r14), with the same balance target as top-r17
(713.9 ps) and 853 delay buffers, the setup repair took the base top from -277.3 ps (3,566
failing endpoints) to -64.4 ps (TNS -8.1 ns) in 3,343 s, against -123.4 ps (TNS -15.2 ns) in
4,771 s at top-r17, worst on the hold buffer's entry gate enables. Its global route was not
run in this session.

Global route, final top
-----------------------

The branch balance on global routes put the taps at 703.7 to 901.1 ps at SS before it (top-r17:
703.7 to 871.5 ps) and added 379 delay buffers to bring them to 897.6 to 927.3 ps; the second
balance brought the gated branches, register trees and lane pins to 921.2 to 1,039.9 ps with a
target of 931.1 ps, the latest five being the W gate and its clones, as the offset aims them.
Slew repair found 1,745 violations and inserted 2,848 buffers. The setup repair then began at
-250.1 ps with 5,213 failing endpoints (top-r17: -421.4 ps, 4,997), took on 521 of them and
ended after about 1,800 passes at -87.5 ps (TNS -45.0 ns); the whole repair script took 4,968 s
and the stage 1 hour 54 minutes (top-r17: 6,426 s and 2 hours 14 minutes). Hold repair put
30,261 delay cells on hold paths in three passes (20,460, 8,573 and 1,228), and left 1,048 pins
for want of setup slack.

The stage's reports, one corner each on the stored global routes:

================================ ============== ==============
figure at global route           top-r17 final  top-r18 final
================================ ============== ==============
setup at SS                      -98.9 ps       -85.1 ps
TNS at SS                        -23.4 ns       -50.7 ns
hold at SS                       -86.6 ps       -35.2 ps
hold at FF                       -73.0 ps       -53.7 ps
clk insertion at SS              506.8-975.6 ps 531.4-1,047.8 ps
clk insertion at FF              n/a            305.6-665.0 ps
ring_clk skew at SS              n/a            677.6 ps
cells                            181,160        181,884
SLVT                             4.4%           4.3%
================================ ============== ==============

The worst setup endpoints are now the AXI writer's entry gate enables
(``u_writer.u_axi_writer.g_entry[0].u_gate.u_cell`` and its clone 209, -85.1 and -81.0 ps at
SS), from the packer's fill count. The repair's bound held, and its worst slack is 14 ps better
than top-r17's, but it took on a tenth of the failing endpoints where top-r17 took a fifth, and
TNS ended twice as large. The final top was not routed: with -85 ps of setup and -54 ps of hold
at FF on global routes, its timing is still not near enough to start detailed routing, and the
30,261 hold cells, most of them placed in one pass, point to a hold problem at the top's clock
that was not traced in this run.

Picture
-------

This run's picture of the final top after its global-route stage was replaced by top-r19's at
the same path (``runs/img/jtb_top-final-5_1_grt.png``).
