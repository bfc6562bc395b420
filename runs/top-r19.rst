Top r19: both tops placed with the mended merge and writer
==========================================================

Run top-r19 placed both tops at commit 8acd09f, whose top RTL has the merge and tape writer
mends of commits 8a10496, c7f990b and 6414681 and whose lane RTL is that of runs lane-r15 and
lane-final-r7 (before the tape bank mends), and took the final top through its tree stage
against lane-final-r7's ECO views. Figures at SS are the slow corner, at FF the fast one, in
func mode.

Placement
---------

============ =============== =============== =============== ===============
figure       top-r16 base    top-r19 base    top-r16 final   top-r19 final
============ =============== =============== =============== ===============
cells        128,630         133,414         140,800         145,314
setup at SS  -0.7 ps         -2.9 ps         -0.7 ps         -46.6 ps
TNS at SS    -1.1 ps         -11.2 ps        -3.2 ps         -5.3 ns
hold at SS   +11.8 ps        +11.8 ps        +11.5 ps        +11.7 ps
============ =============== =============== =============== ===============

The final top's worst path runs from lane 3's east drain data register to the drain buffer's
head select (``u_writer.u_drain_buffer.g_head[0].g_select[3].held[17]``), through two
BUFx16f wire repeaters of 48.7 and 76.7 ps on the way from the south lane to the east column
and an adder's carry, at -46.6 ps on placement estimates.

Tree stage, final top
---------------------

The lane pins' insertion read 237.2 to 407.6 ps, aimed at 322 ps, and the branch balance
targeted 719.8 ps with 913 delay buffers (top-r18: 701.8 ps, 869). The setup repair session
began at -408.9 ps with 4,989 failing endpoints (top-r18: -339.7 ps, 3,691) and ended at
-102.1 ps in the session after 4,100 passes, most of the last ones without a gain, on the AXI writer's entry
gate enable ``u_writer.u_axi_writer.g_entry[0]``, which the repair holds. The stage took 51
minutes. Its reports: setup -103.3 ps at SS (TNS -33.1 ns; top-r18: -67.3 ps, -13.7 ns), hold
-136.1 ps at SS and -81.6 ps at FF before the global route's hold repair, clk registers at 353.4
to 832.9 ps at SS, ring_clk skew 417.3 ps, 152,527 cells.

Tree stage, base top
--------------------

Against lane-r15's ECO views the base top's tree stage ended its setup repair at -84.8 ps (TNS
-22.9 ns; top-r18: -64.4 ps), with hold -144.0 ps at SS before repair, clk registers at 332.6 to
815.1 ps at SS, ring_clk skew 573.1 ps and 140,196 cells, in 44 minutes. Its global route was
not run in this session.

Global route, final top
-----------------------

The stage took 64 minutes (top-r18: 1 hour 54 minutes). Slew repair found 1,712 violations and
inserted 2,825 buffers. The setup repair began at 6,118 failing endpoints, took on a tenth of
them and ended at -94.8 ps (3,104 failing) on the AXI writer's entry gates. Hold repair then put
32,017 delay cells on hold paths in three passes (20,296, 9,174 and 2,547), and left 601 pins
for want of setup slack, so that the session read -142.7 ps of setup after it. The stage's
reports on the stored global routes:

================================ ============== ==============
figure at global route           top-r18 final  top-r19 final
================================ ============== ==============
setup at SS                      -85.1 ps       -142.7 ps
TNS at SS                        -50.7 ns       -125.4 ns
hold at SS                       -35.2 ps       -31.1 ps
hold at FF                       -53.7 ps       -54.0 ps
clk insertion at SS              531.4-1,047.8  514.5-1,012.7
ring_clk skew at SS              677.6 ps       426.7 ps
cells                            181,884        188,182
================================ ============== ==============

The worst setup paths now run from lane 3's feed head pointer to its lane data register
(-142.7 ps) and from lane 3's east drain data registers into the drain buffer's rows through the
base add (-140.5 ps), both on the south lane's long wires to the west and the east column, where
top-r18's were the AXI writer's entry gates. With -143 ps of setup and -54 ps of hold at FF on
global routes the final top is not near enough to start detailed routing.

Hold at the tree stage
----------------------

The tree stage of top-r18 (its database, with lane-final-r6's views, timed at FF on placement
estimates) had 6,097 endpoints below 0 ps of hold, TNS -105.2 ns, most of them wide data
registers: 1,240 of the lanes' east drain data registers, 849 in the lane feeds, 527 in the
drain buffer's rows, 497 of the AXI read data registers, 389 in the hold buffer and 373 in the
AXI writer's entries. Two paths read in full:

- ``rd_rdata[100]`` to ``u_reader.beat_data[100]``, -56.7 ps: the read port's input delay
  counts from the mean clock arrival, here a hold buffer register at 385.9 ps, while the read
  data register, behind a clone of the reader's intake gate, is clocked at 446.0 ps.
- lane 1's ``drain_data[100]`` to ``g_lane[1].u_east.writer_drain_data[100]``, -26.9 ps: the
  lane's clock pin is reached at 205.7 ps through six delay buffers, its drain data leaves at
  429.6 ps, and the east register, behind the drain gate, is clocked at 445.0 ps.

So the hold repair of the global-route stage pays for skew between gated branches and the
reference of the port budgets, not for short paths. This run made no change for it.

Picture
-------

``runs/img/jtb_top-final-5_1_grt.png`` (``make image LEVEL=jtb_top VARIANT=final
STAGE=5_1_grt``) shows the final top after its global-route stage: the four lanes in the middle
column, the four staging SRAMs in the west column, the four stack SRAMs at the east edge, and
the top's cells, the hold delay cells among them, densest in the east column.

Not run
-------

The base top's global route, and detailed routing of either top.
