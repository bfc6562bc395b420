Top r9: the tree stage with feeds and repair
============================================

The top-r9 placement (``runs/top-r9-floorplan.rst``) ran through the tree stage::

  make cts LEVEL=jtb_top VARIANT=base NUM_CORES=8

against the routed lane's views (lane-r8; insertion 225 to 308 ps on the clock pin of the
slow view, aimed at 267 ps).

The tree
--------

The stage inserted 15 lane feeds (five on each of lanes 1 to 3), placed 44 taps and cloned
186 clock gates into 242 copies, and the tree builder grew the local trees in 36 s. The
branch delays then brought every tap, gate, register tree, SRAM and lane pin to a target of
731.2 ps (the latest tap's median register arrival at the slow corner, placement wires), with
931 delay buffers::

  clock: round 1, target 731.2 ps, 88 branches delayed at 50.0 ps a buffer
  clock: round 2, target 731.2 ps, 169 branches delayed at 21.6 ps a buffer
  clock: round 3, target 731.2 ps, 42 branches delayed at 18.6 ps a buffer
  clock: round 4, target 731.2 ps, 2 branches delayed at 18.6 ps a buffer

The eight SRAMs now hang on taps 12 to 46 um away, for example::

  clock: u_merge.u_stack.g_bank\[1\].u_sram.u_macro on clock_tap_6_4, 12.744 um
  clock: u_merge.u_stack.g_bank\[2\].u_sram.u_macro on clock_tap_6_3, 45.9 um

Setup repair over every endpoint: stopped
-----------------------------------------

After the tree 4,385 endpoints failed setup (TNS -168.8 ns, WNS -250 ps)::

  [INFO RSZ-0094] Found 4385 endpoints with setup violations.
  [INFO RSZ-0099] Repairing 4385 out of 4385 (100.00%) violating endpoints...

Repair took TNS to -126 ns in its first 8 minutes (690 iterations) and then slowed to six
iterations a minute (750 iterations, -114 ns, after 29 minutes), with the worst path fixed
at -222 ps on ``scan_out[6]``. The stage was stopped. A second run repaired the worst 5% of
the endpoints (``-repair_tns 5``)::

  [INFO RSZ-0099] Repairing 219 out of 4385 (5.00%) violating endpoints...
       690* |      66 |     173 |       22 |      0 |     4 |    -0.0% | -222.424 |   -32214.6 |  -126145.6 |   4385 | scan_out[6]

and went exactly as the first, line for line, so it was stopped at the same point.

The worst endpoints are the eight ``scan_out`` ports. Each top chain ends in lane 3, the
southmost lane, and its last cell drives the port across the whole die: lane 3's
``scan_out[6]`` pin stands at (151.1, 26.1) um and the port at (54.1, 496.4) um, 567 um apart,
against a budget of 400 ps in the functional mode. That is a floorplan fault: the scan-out
pins belong on the south edge below lane 3, where the chains end. Not changed in this run.

Hold repair: stopped
--------------------

A third run repaired hold only, kept from taking setup slack below 30 ps. It found::

  [INFO RSZ-0046] Found 19922 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -106.853 | -101141.766 | u_writer.u_axi_writer.g_entry[3].stored_data[244]$_DFF_P_/SI

At one buffer an endpoint, and the 36 buffers a minute that hold repair added at the top in
run top-r5 (912 in 25 minutes), that is hours, so this run was stopped too. The first pass through routing goes without repair after
the tree (``flow/jtb_top/eco.tcl``); setup and hold after the top's tree stay open.

The database after the tree without repair (``4_cts.odb``) was timed again in a scratch
session, one corner at a time, with placement wires and the routed lane's views. Endpoints
failing hold::

  corner   failing   scan inputs (SI)   data inputs (D)   SRAM inputs
  fast       6,287              2,725             3,109           453
  slow       2,175              1,227               915            33

The flow's repair counted 19,922 with both corners loaded in one session; the difference is
not explained yet. Scan hops, register-to-register paths and SRAM write data and address
pins (bits up to 255, so the staging SRAMs among them) all fail at the fast corner, so the tree's balance at the slow corner does not hold there. Clock
arrival at the register clock pins of the same database (29,907 registers), and at the lanes'
and SRAMs' clock pins, by corner::

  corner   registers p1 to p99      spread p1-p99   lanes' pins     SRAMs' pins
  slow     721.7 to 783.6 ps        61.9 ps         462.4 to 474.9  732.0 to 791.0
  fast     447.5 to 547.6 ps        100.0 ps        283.0 to 320.9  446.4 to 504.6

The branch delays that balance the slow corner (931 BUFx2 delay buffers, 18.6 ps each there)
leave 100 ps between the earliest and latest registers at the fast corner, which is what the
scan hops and short register paths fail on. Next: balance the branches at both corners (delay
cells whose fast-to-slow ratio matches the wires' and the trunk's), then hold repair or delay
cells placed in bulk on what is left.

Global route
------------

The tree stage without repair went on to global route (``make final LEVEL=jtb_top
VARIANT=base NUM_CORES=8 ROUTE_CORES=12``; 30 congestion iterations, the flow's layer
adjustments): pin access took 6 minutes 39 s, and global route ended with no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2510183        607066           24.18%             0 /  0 /  0
  M3             3322914       1256754           37.82%             0 /  0 /  0
  M4             2531279        379856           15.01%             0 /  0 /  0
  M5             3131541        894638           28.57%             0 /  0 /  0
  M6             2492079        154771            6.21%             0 /  0 /  0
  M7             1924493        326847           16.98%             0 /  0 /  0
  Total         15912489       3619932           22.75%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 2390232 um
  [INFO GRT-0014] Routed nets: 136566
  [INFO ANT-0002] Found 0 net violations.

This is the first global route of the top without overflow (top-r7: 231,913 in the trial,
top-r8n: 42,003, top-r9's placement: 2,621); the feeds took the remaining overflow off the
lanes.

Detailed route
--------------

Detailed route of the same database (12 threads, 25.7 GB peak) took 43.5 minutes and ended
with no violation::

  iteration 0   42,446 violations
  iteration 1    8,673
  iteration 2    6,390
  iteration 3      217
  iteration 4       28
  iterations 5 to 7  2
  iteration 10       0
  [INFO DRT-0198] Complete detail routing.
  Total wire length = 2091902 um.   (M2 311,459  M3 739,970  M4 259,024  M5 507,179
                                     M6 87,100   M7 187,167; none on M1, M8, M9)
  Total number of vias = 1730307.

The top is routed on M2 to M7, M7 over the lanes, with M8 and M9 left to the supply straps.
Timing of the routed top is that of a tree without repair (setup and hold above).

The final stage filled the rows, extracted the wires and merged the lanes' layout into the
top's GDS (``build/jtb_top-base/final.gds``, 332 MB, no orphan cell; the SRAM abstracts have
no layout in the kit). Picture: ``img/jtb_top-base-6_final.png``.

The final stage's report (``flow/lib/report.tcl``, extracted wires, each corner in turn)::

  corner  cells    utilization  WNS        TNS           hold
  slow    134,611  25.43%       -429.4 ps  -589,378 ps   -238.4 ps
  fast    134,611  25.43%        -32.4 ps      -89.3 ps  -135.4 ps

Its clock figures (``insertion_clk_ps 51.5-771.5`` at the slow corner) count the lanes' clock
pins, which lead the registers by design, and say nothing of the registers' skew.

Sign-off run on the routed top
------------------------------

``signoff run signoff/jtb_top.toml -D variant=base --record`` was started on this database.
Its first checks: lock, design (14 of 14), placement (4 of 4) and bench (16 of 16) pass; size
is open as before (102,050 cells against 54,000); crossings and equiv stop with an error,
because the netlist written from the database names an instance and a net alike::

  ERROR: Cannot add cell `\clock_root' because a signal with the same name was already
  created at .../layout/final.v:124786

The top's tree script gives each trunk buffer, tap, feed and delay buffer the name of the
net that it drives (``clock_root``, ``clock_tap_*``, ``lane_feed_*``, ``clock_delay_*``,
``clock_sram_*``), which Verilog does not allow. Next: distinct names for the nets, and the
tree stage run again.

Checks of that run reported by the end of this session (the run had not finished; the
remaining checks, among them timing, electrical, routing and drc, have no result here)::

  PASS  lock         2 of 2
  ERROR rtl, structure, crossings, equiv   (the netlist error above)
  OPEN  size         1 of 2   (102,050 cells against 54,000)
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14
  PASS  placement    4 of 4
  PASS  bench        16 of 16
  PASS  grid         7 of 7
  PASS  coverage     7 of 7
  ERROR gatesim      12 of 13  (the netlist error above)
  ERROR power, ir    (the netlist error above)
  PASS  lvs          7 of 7

Reported later in the same run::

  PASS  macros       15 of 15
  FAIL  parasitics   0 of 3    106 of 136566 loaded nets have no or partial parasitics:
                               clock_tap_5_1, clock_tap_0_8, clock_tap_6_0, ... (the nets
                               that share their names with instances)
  FAIL  electrical   7 of 19
  FAIL  slack        28 of 45  setup/func/SS -0.429 ns (g_lane[0].u_east drain data to the
                               drain buffer), 4,307 of 63,141 endpoints; output_setup/func/SS
                               -0.379 ns on scan_out[7]; hold/func/SS -0.236 ns
                               (rd_rdata[304] to u_reader), 2,313 endpoints
  PASS  corners      11 of 11

So the routed top's layout matches its netlist and its grid passes; every check that reads
the written Verilog, and the parasitics of the nets named like instances, fail on the clash
of names; timing is that of a tree without repair.
