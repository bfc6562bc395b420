Lane r11: the base lane built again after the final revision's tape bank change
===============================================================================

The final revision's hold mux in the tape bank (``runs/lane-final-r3.rst``) is switched off in
the base by ``jtb_pkg::COUNTS``, yet the base's synthesized netlist changed with it: 48,142
cells against lane-r10's 48,195, from the same logic. At commit 63f239e, before the change,
synthesis gave lane-r10's netlist byte for byte; a first version of the change with named
wires gave 48,260. The tree stage's SRAM leaf step had changed as well. Lane-r10's sign-off
therefore stands for its own commit, and run lane-r11 builds the base lane at the present
flow, in a build folder of its own, from synthesis on.

Results
-------

The flow's report of each stage, at SS unless named (placement estimates up to global route,
then the extracted wires read back from SPEF):

============================ ============== ================
figure                       lane-r8        lane-r11
============================ ============== ================
cells, global route          not read       54,745
utilization, global route    not read       55.09%
setup, global route          not read       -37.3 ps
setup, routed                -41.8 ps       -61.6 ps
TNS, routed                  -563.6 ps      -2,923.3 ps
hold, routed, FF             -5.9 ps        -6.0 ps
clk skew, routed             not read       104.1 ps
============================ ============== ================

Lane-r8 is the last base run whose final stage's own figures are recorded in the table of
runs. Detailed route of lane-r11 ended clean after seven passes (24,746, 4,266, 3,628, 325,
57, 7 and 0 violations), as lane-r8's ended with no marker.

ECO stage
---------

The ECO stage's repair session (``make eco``, one round) read the routed database at
-61.6 ps and hold -7.5 ps on its own extraction. The SRAM clock buffers and the sizing pass
took setup to -33.4 ps and hold to +10.0 ps, and stopped on the tape bank's clock gate::

  final | 0 | 207 | 0 | 0 | 0 | +0.0% | -33.366 | -1964.9 | -49.0 | 3 | u_tape_bank.u_current.u_gate.u_cell/ENA

The global route had stopped on the same two gates (``u_current`` and ``u_skid``, -29.8 to
-39.7 ps over its last iterations). Sizing cannot reach them, since the gate and the
registers that launch its enable share the short ``clk`` branch. The base revision therefore
takes the final revision's early gates and hold mux as well (commit 0f4dfb4), and lane-r11
is replaced by lane-r12. The ECO round's routing session was stopped in its first pass, at
the end of a working session, and was not run again.

What was not run
----------------

Views, flat timing and sign-off of lane-r11 were not run, so the base lane's SIGNOFF PASS is
still lane-r10's, for commit 25285aa.
