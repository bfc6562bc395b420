Lane r4: base revision with scan chains, clock tree and global route
====================================================================

The base lane of r3 was taken on from its placed database with the chains stitched,
through the clock tree and global route into detailed route, which was stopped in its
second iteration. Every stage ran from the Makefile at four threads::

  make place LEVEL=jtb_lane VARIANT=base
  make cts LEVEL=jtb_lane VARIANT=base
  make grt LEVEL=jtb_lane VARIANT=base
  make route LEVEL=jtb_lane VARIANT=base

The floorplan stage ran again because its settings changed, synthesis did not.

Scan chains
-----------

``flow/lib/scan_stitch.tcl`` runs after global placement. It cuts the core into eight
strips of equal register count, orders each strip in bands of 2.16 um from north to
south, and joins chain i from ``scan_in[i]`` to ``scan_out[i]`` through port buffers.
The 148 registers on ``ring_clk`` open chain 5, between a lockup latch on ``clk`` at the
entry and one on ``ring_clk`` after them. Each synchronizer's first stage is followed
by its own second stage::

  scan stitch: synchronizer u_lane_regs.u_acknowledge_sync.stage1$_DFF_P_ -> u_lane_regs.u_acknowledge_sync.sync_out$_DFF_P_
  scan stitch: synchronizer u_lane_regs.u_request_sync.stage1$_DFF_P_ -> u_lane_regs.u_request_sync.sync_out$_DFF_P_
  scan stitch: chain 5, 1002 cells, 1000 inversions

The chains hold 997 to 1002 cells. Their order and inversion count are written to
``build/jtb_lane-base/scan_chains.txt``, which the floorplan check traces through the
placed DEF, repeaters included::

  PASS scan_chains: 8 chains of 997 to 1002 cells, each traced from scan_in to scan_out

The same check fails on ``tests/cases/floorplan/bad_lane.def``, on a chain file with two
cells swapped (``chain 2: _03947_ does not lead to ...``) and on one without the ring
lockup latch (``changes clock ... without a lockup latch``).

The first placement of r4 left ``scan_en`` unbuffered with 8,039 loads and a slew of
32 ns, because the SDC's case analysis makes the net constant, so neither port
buffering nor repair touched it. The flow now reads the SDC with ``JTB_SCAN_FREE=1``,
which replaces the case analysis on ``scan_en`` with a false path. Sign-off still holds
the enable by case analysis in each mode. The second placement buffered it and met
timing with ideal clocks.

Clock tree
----------

The tree is built with two corners (slow and fast, the SRAM views in both), BUFx12 and
clock wires estimated on M5. The six SRAM clock pins are taken off before the tree and
hung on the nearest register leaf after it. After the tree, before repair::

  0* | ... | -149.396 |  -8708.8 | -52637.2 | 1343 | u_record_store.g_sram\[0\].u_sram.u_macro/wd_in[17]
  [INFO RSZ-0046] Found 3730 endpoints with hold violations.

Setup repair closed in the session (91 buffers, 248 cells resized), and hold repair
inserted 5,720 hold buffers (2.8% area). The worst hold miss before repair was a scan
path (``u_tape_bank.u_skid.data_out[227]$_DFF_P_/SI``, -59.4 ps). Insertion delays at
the registers spread over 187 ps, and on the worst setup path a gated branch is 66 ps
later than a free one, so a chain that alternates between them needs delay on each
such hop. The repair log ends on one miss::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  final | 0 | 5720 | 0 | +2.8% | -29.858 | -29.858 | scan_lockup_5_entry/D

Timed again alone at the fast corner in ``func``, the tree's database has 389 hold
misses: 221 from the lane's inputs, whose minimum delay of 0 counts from the mean
clock arrival, and 168 between registers, none worse than -11.7 ps. By input port:

=============== ======= ========
port            misses  worst
=============== ======= ========
``scan_in``     8       -42.6 ps
``chunk_data``  128     -27.7 ps
``drain_row``   6       -24.7 ps
``patch_value`` 48      -15.1 ps
others          31      -22.6 ps
=============== ======= ========

A scratch session on the same database ran ``repair_timing -hold`` at the fast corner
alone. It added 2,012 more buffers elsewhere and none on these paths, so the resizer
does not repair hold from an input port here. The port registers that miss are clocked
later than the mean (up to 263 ps against 177 ps at the fast corner). They need their
clock near the mean, which sign-off's port skew check asks for too (30 ps), or a delay
on their input that the flow places itself. The entry latch
of chain 5 is one of them. Putting the ring node at the end of chain 5 would let the
chain enter on a flip-flop like the other seven, but that flip-flop would still need
the same care.

Global route
------------

The first global route ended with overflow after 30 iterations (37 minutes)::

  M3   521322   301170   57.77%   0 / 1 / 21
  M5   464456   142818   30.75%   0 / 2 / 270
  M6   371732   134039   36.06%   1 / 0 / 81
  Total 2138059 978663 45.77%   3 / 3 / 397
  [ERROR GRT-0116] Global routing finished with congestion.

The congestion report puts 90% of the overflow in the pin channel of the east tape
pair and over ``u_tape_bank.g_sram[3]``, on the read data of ``g_sram[2]`` and
``g_sram[3]``, which climbs the channel to the drain registers at the east edge. Only
M5 and M6 cross the macro, and the platform derates every layer by 0.25. The stage
now sets 0.05 on M5 and M6 before routing (``flow/lib/fastroute.tcl``). A first
attempt set it through ``FASTROUTE_TCL``, which the floorplan stage reads, so it
changed nothing and was stopped. With the hook, global route passed in 5 minutes::

  M5   572558   139744   24.41%   0 / 0 / 0
  M6   482114   148730   30.85%   0 / 0 / 0
  Total 2356543 883268 37.48%   0 / 0 / 0
  [INFO GRT-0018] Total wirelength: 616249 um

Repair on global-route parasitics was skipped in this pass to save its time.

Figures
-------

Slow corner (SS, 0.63 V, 100 C) unless marked, ``func`` mode, placement parasitics,
from ``make report`` on each stage's database. The SRAM views are typical only, so the
figures that rest on them are estimates.

=========== ======= ========== ====== ======== ========= ======== ======== ========
stage       cells   cell area  util   WNS      TNS       hold     hold     overflow
                                                         (slow)   (fast)
=========== ======= ========== ====== ======== ========= ======== ======== ========
r3 placed   48,528  6,873 um2  49.6 % -1.3 ps  -1.3 ps   11.4 ps  n/a      0.193
r4 placed   48,916  6,911 um2  49.9 % 0.0 ps   0         11.4 ps  n/a      0.100
r4 tree     56,319  7,621 um2  55.0 % -17.2 ps -297.9 ps -36.3 ps -42.6 ps n/a
r4 grt      56,319  7,621 um2  55.0 % -17.2 ps -297.9 ps -36.3 ps -42.6 ps 0
=========== ======= ========== ====== ======== ========= ======== ======== ========

Placement overflow is global placement's, the last column of the tree and global route
rows is global route's. The global route row is the tree's database timed again, since
repair on its parasitics was skipped. Clocks after the tree, at the registers and SRAMs:

========= ================= ====== ================= ======
clock     insertion (slow)  skew   insertion (fast)  skew
========= ================= ====== ================= ======
clk       214 to 401 ps     187 ps 152 to 264 ps     112 ps
ring_clk  127 to 163 ps     37 ps  83 to 111 ps      27 ps
========= ================= ====== ================= ======

The worst setup path after the tree runs from a register behind the clock gate of
``u_bracket_matcher.u_group`` (347 ps of insertion) to ``u_local_stack.records[126]``
on the free tree (281 ps), and misses by 17.2 ps.

Detailed route
--------------

Pin access took 13 minutes and the first iteration 60, at 3.9 hours of CPU and 17 GB::

  [INFO DRT-0199]   Number of violations = 25671.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  Metal Spacing       94    559      0   1272      0   1087      0    145      0     92
  Recheck             10   3332      0   2202      0    608      0    122      0     13
  Rect Only            0      0      0      0      0     57      0      6      0   1242
  Short                0   1984     80    591     22    308     35    174      8     20
  eolKeepOut           0   7560      0    903      0    731      0     84      0     14

The second iteration had done 10% after 9 minutes, so the stage would have taken well
over three hours, and it was stopped. Most markers are on M2 and M3, where the hold
buffers crowd the west zone and the north band (up to 86% in a 10 um bin). The 1,242
``Rect Only`` markers on M6 were not traced. No DRC report was written, since the router
writes one every fifth iteration.

Not run: detailed route to the end, fill, the final database and GDS, the routed
views (``make views STAGE=6_final``) and the full sign-off run. The placed views were
written again (``make views``), the CI checks pass on the stitched global placement,
and ``signoff run signoff/jtb_lane.toml -D variant=base --early
build/jtb_lane-base/placed.odb`` gives PARTIAL with lock, placement, constrained,
exceptions and sdc passed.

Open
----

- Detailed route does not converge in time. The hold buffers and the density they add
  are the first suspect, then the M6 markers.
- Hold from the input ports (221 misses at the fast corner, worst -42.6 ps at
  ``scan_lockup_5_entry/D``), which the resizer leaves alone.
- Setup after the tree (-17.2 ps) is left to repair on global-route parasitics, which
  this pass skipped.
- 5,720 hold buffers follow from the gated branches' skew; a tree that balances them
  would save most of them.

Picture: ``img/jtb_lane-base-5_1_grt.png`` (cells after the tree, before detailed route).
