Top r10: scan outputs south, tree nets renamed, LVT trunk, bulk hold cells
==========================================================================

Run top-r10 is the flow of commit 9ab3f48 from the floorplan on::

  make place LEVEL=jtb_top VARIANT=base
  make cts LEVEL=jtb_top VARIANT=base
  make final LEVEL=jtb_top VARIANT=base ROUTE_CORES=12

Names in the tree
-----------------

The sign-off run of top-r9 stopped in every check that reads the routed netlist::

  ERROR: Cannot add cell `\clock_root' because a signal with the same name was already created

The tree script created each trunk, tap and feed buffer with a net of the same name, and
passed one name to ``insert_buffer`` for both. The same names also broke the SPEF: 106 clock
nets (taps, trunk, delays) were read without their wires, both in sign-off's parasitics check
and in the flow's own report, so every routed top-r9 figure on the clock (setup -429.4 ps and
hold -238.4 ps at the slow corner) is void. A scratch timing of the r9 database showed it:
branches with few delay buffers and a long trunk read up to 393 ps earlier routed than at
the tree stage, since their trunk wires counted as nothing. Nets now take a ``_net`` suffix,
and ``flow/lib/names_unique.tcl`` stops the tree stage on any net named like an instance. On
the r9 tree database it fails as intended::

  CHECK FAILED: 106 nets are named like instances, such as clock_tap_5_1 clock_tap_0_8 ...

Scan outputs on the south edge
------------------------------

Every top chain ends in lane 3, so the eight ``scan_out`` ports moved from the north edge to
the south edge under lane 3's own scan outputs (x from 136.7 um). The placement met timing
as before:

========== ========== ========== ======== ======== ===========
run        WNS        TNS        hold     cells    utilization
========== ========== ========== ======== ======== ===========
top-r9     -2.9 ps    -44.1 ps   11.8 ps  126,649  22.8%
top-r10    -0.9 ps    -0.9 ps    11.6 ps  127,087  23.9%
========== ========== ========== ======== ======== ===========

The tree
--------

The trunk buffers are now BUFx16f in LVT, the flavor of the delay buffers and the local
trees. At top-r9 (SLVT trunk) the registers behind many delay buffers arrived up to 90 ps
early at the fast corner. The branches met a target of 759.2 ps at the slow corner
(top-r9: 731.2 ps) with 974 delay buffers; 43 taps, 186 clock gates with 245 clones.

Clock arrival at the registers after the branch delays (database saved by the stage as
``4_1_balanced.odb``, one corner a session, placement wires with the clock on M5), by the
number of delay buffers in the register's branch:

=============== ========= ============ ============
delay buffers   registers slow median  fast median
=============== ========= ============ ============
0 to 2          3,084     764 ps       523 ps
9 to 11         5,904     761 ps       482 ps
21 to 23        1,503     764 ps       457 ps
24 to 26        436       761 ps       445 ps
=============== ========= ============ ============

All registers: 748 to 806 ps (p1 to p99) at the slow corner, 445 to 552 ps at the fast one.
The LVT trunk narrowed the fast corner's spread a little (top-r9 100 ps, now 107 ps over a
wider p1-p99 but 80 ps between the delay classes, against 95 ps), because most of the trunk's
delay is in its 130 um wires, whose delay does not shrink at the fast corner. Balance at both
corners needs delay that scales like those wires, or a trunk of equal length to every tap.

Setup repair: not run
---------------------

Repair against the built tree was first kept to 700 iterations. It had not printed its
first iteration after 20 minutes, on the enables of the cloned clock gates::

  [INFO RSZ-0094] Found 4456 endpoints with setup violations.
       0* | ... |  -339.898 |   -45502.7 |  -214035.3 |   4456 | u_writer.u_axi_writer.g_entry\[3\].u_gate.u_cell_clon...

and the stage was stopped and run without it. Before the hold cells, at the slow corner alone
(placement wires), 4,456 endpoints failed setup, TNS -214.0 ns, all but a hundred of them in
the tape writer: drain buffer 1,709, AXI writer 1,338, hold buffer 761 and packer 329 data
inputs, and 187 clock-gate enables. The worst are the enables of the write queue's gates,
fed from ``u_writer.u_packer.beat_pending``: a cloned gate is clocked about 250 ps ahead of
its registers, by the depth of the tree below it, so its enable loses that much of the
cycle (-339.9 ps). The writer's data paths met timing with ideal clocks (placement -0.9 ps)
and lose the 5% derates on a 760 ps insertion (about 76 ps between launch and capture on
branches that share only the root) besides the skew.

Hold: bulk delay cells
----------------------

The resizer's hold repair adds about 36 buffers a minute at this size. The stage now puts
chains of HB4xp67 at every pin whose hold slack in either corner is under 10 ps, within its
setup slack less 20 ps (``flow/lib/hold_bulk.tcl``)::

  cts: pass 1, 18984 pins under 10 ps of hold
  cts: pass 1, 18184 delay cells at 18184 pins, 800 pins left for want of setup slack
  cts: pass 2, 1726 pins under 10 ps of hold, a cell gives 43.5 ps of hold and costs 105.2 ps of setup
  cts: pass 2, 890 delay cells at 884 pins, 842 pins left for want of setup slack
  cts: pass 3, 847 pins under 10 ps of hold, a cell gives 39.1 ps of hold and costs 111.6 ps of setup
  cts: pass 3, 5 delay cells at 5 pins, 842 pins left for want of setup slack

Of the 18,984 pins, 6,598 failed hold at the fast corner and 2,505 at the slow one; the
others had under 10 ps of margin. The first pass gives every pin one cell, since a cell's
worth is not known yet, which is more than a pin a few picoseconds short needs: a cell
sized to the shortfall (BUFx2 gives about 11 ps at the fast corner and costs 19 ps at the
slow one) would cut both the count and the setup cost. Timing at the slow corner alone,
before and after the cells (placement wires):

============= ========== ============ ============= ===================
database      setup WNS  setup TNS    hold failing  worst hold
============= ========== ============ ============= ===================
balanced      -339.9 ps  -214.0 ns    2,505         -115.0 ps (rd_rdata)
after cells   -333.6 ps  -242.0 ns    251           -32.5 ps (scan_in[1])
============= ========== ============ ============= ===================

The ``rd_rdata`` inputs failed hold by 115 ps at the slow corner: the port budget counts from
the register nearest the mean arrival (``u_job_control.u_parameter_sync.stage1[54]``), whose
clock takes the early derate while the reader's registers take the late one, on 760 ps of
insertion. The stage's own report (both corners loaded, the platform's clock wire RC) reads
worse: slow -445.9 ps, TNS -766.5 ns, hold -183.5 ps; fast -71.3 ps, hold -251.8 ps;
154,246 cells, 27.6% utilization.

Global route
------------

Pin access took 13 minutes (top-r9: 6.6 minutes, with 19,000 cells fewer), and global
route ended with no overflow after its congestion iterations (wire 2,451,845 um, top-r9
2.09 m)::

  Total         15912272       3694315           23.22%             0 /  0 /  0

The final revision
------------------

The final revision of both levels was placed in the base's outlines (``make place
LEVEL=jtb_lane VARIANT=final``, its placed views, then ``make place LEVEL=jtb_top
VARIANT=final``). The lane placed at 53.85% utilization (52,683 cells, -0.9 ps, as at
lane-r5), the top at -37.5 ps (TNS -2.45 ns) with 141,074 cells and 25.9% utilization.
``make compare-revisions LEVEL=jtb_top STAGE=3_place``::

  PASS outline: ((0.0, 0.0), (394.848, 496.8))
  PASS pins: 1258 pins with equal layers, shapes and places

Detailed route, final stage and flat timing
-------------------------------------------

Detailed route took 49 minutes at 12 threads and ended with no violation (15,234 at the
middle of its first pass, 8,131 in its second, 2 and then 0 in the last)::

  [INFO DRT-0198] Complete detail routing.
  Total wire length = 2133350 um.

The final stage wrote the GDS with the lanes merged. Its report, read through the written
SPEF with each corner in a session of its own:

====== ========== ============= ========== ================ ==========
corner WNS        TNS           hold       clk insertion    clk skew
====== ========== ============= ========== ================ ==========
slow   -426.5 ps  -683,093 ps   -162.8 ps  574.3 to 870.4   296.1 ps
fast   n/a        n/a           see flat   n/a              n/a
====== ========== ============= ========== ================ ==========

154,246 cells, 27.6% utilization. The flow's own drop analysis (every top strap a source)
read 2.21% on VDD and 2.53% on VSS at 0.17 W; sign-off's, fed at the bumps, is the figure of
record.

``make flat-timing`` then timed the top with each lane's own routed netlist and SPEF
(lane-r8) inside it, one corner and mode a session in OpenSTA. Every driver of a loaded net
had parasitics; 3,329 drivers, the nets that cross a lane's edge, have their wires in two
files and count as partial:

====== ====== ========== ============= ========== ===================== ==========
mode   corner WNS        TNS           hold       clk insertion (both   clk skew
                                                  levels' registers)
====== ====== ========== ============= ========== ===================== ==========
func   slow   -426.5 ps  -685,989 ps   -162.8 ps  569.3 to 870.4 ps     301.1 ps
func   fast   met        0             -181.7 ps  328.7 to 637.1 ps     308.3 ps
shift  fast   +848.8 ps  0             -155.2 ps  345.0 to 622.8 ps     277.7 ps
shift  slow   +885.2 ps  0             -113.5 ps  574.3 to 849.7 ps     275.5 ps
====== ====== ========== ============= ========== ===================== ==========

The worst setup path ends in the drain buffer's head registers and the worst hold path in
the AXI writer's entries, whose clock arrives late after routing::

  u_writer.u_drain_buffer.g_head[0].g_select[2].held[7]$_DFF_P_/D  1573.8 2000.3 -426.5 (VIOLATED)
  u_writer.u_axi_writer.g_entry[2].stored_beat[4]$_DFF_P_/D         870.5  707.7 -162.8 (VIOLATED)

The writer's registers arrive 870 ps at the slow corner routed, against 784 ps median at the
tree stage's estimate, where the east column's congestion lengthened the clock wires. Hold
there needs a pass on the routed database, which the ECO stage is to give.

The annotation check of ``scripts/flat_timing.tcl`` fails as intended on a bad input, the
lane's SPEF given as the top's::

  flat timing: 132204 drivers of loaded nets without parasitics, 4362 partially annotated

and ``make flat-timing`` stops on a SPEF that names pins the netlist lacks, as the r9 SPEF
did (8,567 warnings of that kind on its clock nets).

Scan flush
----------

``make scan-flush LEVEL=jtb_top STAGE=4_cts`` shifted a pattern through the eight top chains
and on through the four lanes' chains (7,975 shift cycles in Icarus, 18 minutes; the
time-out for the top is now 90 minutes)::

  scan-flush: PASS, 8 chains, 62192 flops (1102 s)

Sign-off run
------------

::

  signoff run signoff/jtb_top.toml -D variant=base -j 8 --record

Checks by verdict (times from the run's start):

=========== ================ ==========================================================
check       verdict          figure or first miss
=========== ================ ==========================================================
lock        PASS
bench       PASS             16 of 16
structure   PASS             7 of 7 (lockup latches, constant address bits, unread RLAST
                             listed)
design      PASS             14 of 14
coverage    PASS             7 of 7
grid        PASS             7 of 7
gatesim     PASS             24 of 24
mutants     PASS             2 of 2
power       PASS             4 of 4
placement   PASS             4 of 4
parasitics  PASS             3 of 3 (every loaded net annotated, as the renamed tree allows)
corners     PASS             11 of 11
sdc         PASS             21 of 21
exceptions  PASS             3 of 3
constrained PASS             19 of 19
macros      PASS             15 of 15
lvs         PASS             7 of 7 (metal and vias traced to the cells' pins; lanes by their pins)
size        OPEN             102,050 cells against 54,000 (pending)
slack       OPEN             setup SS -426.5 ps (5,991 endpoints), hold SS -162.8 ps, FF -181.7 ps
electrical  FAIL             4,361 slew pins at SS, worst 2.435 ns
clocks      FAIL             port registers up to 92 ps (SS) and 136 ps (FF) off the mean;
                             141 clock pins over 60 ps slew at TT
ir          FAIL             5.09% VDD, 4.72% VSS, at the global stack SRAMs
drc         FAIL             M6.W.2 666, M7.W.2 38 markers (400 of 2,000 windows)
crossings   FAIL             161 crossings not listed; raw resets reach the lanes' pins
equiv       FAIL             8 of 2,348 macro inputs differ: g_lane[0].u_lane/scan_in
rtl         FAIL             the same 8 inputs; 14 registers undecided
=========== ================ ==========================================================

The routing check passed (6 of 6 items) after 108 minutes, and the run ended::

  SIGNOFF FAIL jtb_top-base (not signed off): 19 passed; failed: equiv, rtl, crossings, ir, drc, clocks, electrical, levels; open: size, slack

``levels`` fails because the lane's own run must say PASS on the same GDS, and lane-r8 is
OPEN. The run's figures are in ``runs/signoff.csv``.

The slack figures equal the flow's flat timing to the picosecond. The scan outputs, on the
south edge now, meet their output budget at every corner.

After the run the top's configuration lists the crossings (the raw resets into the lanes,
which each lane synchronizes itself, the core's reset bit and job status into the ring domain,
the job registers into the core), and ``signoff run --only crossings`` passes (3 of 3 items).
The equiv and rtl misses are the first lane's scan inputs, which each top chain reaches
through the top's own flops; ``[[inserted]]`` names ports only, and a lane pin there is
refused::

  error run: [[inserted]] ports: g_lane[0].u_lane/scan_in* matches no port of the final netlist

so both stand as ``tool:`` rows, with the scan shift simulation in their place.
