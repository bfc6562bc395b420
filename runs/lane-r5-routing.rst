Lane r5: pins, padding and delay cells, routed to GDS
=====================================================

Detailed route of r4 did not converge: after its first pass it held 25,671 markers, and the
second pass had done a tenth of the die after nine minutes. Three causes were found in its
report and fixed together, and the lane ran again from the floorplan::

  make cts LEVEL=jtb_lane VARIANT=base
  make grt LEVEL=jtb_lane VARIANT=base
  make route LEVEL=jtb_lane VARIANT=base
  make final LEVEL=jtb_lane VARIANT=base

Causes and fixes
----------------

* **Pins.** The lane's pins were drawn 48 nm thick on every layer (``place_pin -pin_size
  {0.384 0.048}``), while wires are 24 nm wide on M4 and M5 and 32 nm on M6. M4 to M6 carry
  ``RECTONLY``, so a via landing on a pin left an L-shaped union. That gave the 1,242 ``Rect
  Only`` markers on M6 and made pin access slow (13 minutes). Pins are now exactly as wide as
  their layer's wire (``flow/lib/floorplan.tcl``), and pin access took 14 seconds.
* **Density.** Most markers were M2 end-of-line keep-outs and shorts (7,560 and 1,984) in bins
  that hold buffers had filled to 86%. Detailed placement now keeps a free site beside every
  cell (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``).
* **Hold buffers.** Hold repair after the tree inserted 5,573 BUFx2 cells, because the
  platform's dont-use list bars every ``*xp*`` cell and with it the kit's delay cells. From
  the clock tree on the flow now frees ``HB1xp67`` to ``HB4xp67`` (``dont_use_tree`` in the
  Makefile). HB4xp67 gives about 37 ps at the fast corner for 0.102 um2, against 17 ps for
  0.073 um2. The stock flow re-applies ``DONT_USE_CELLS`` inside the tree stage, so an
  ``unset_dont_use`` in the stage's hook had no effect. The first attempt with it still
  inserted 5,573 BUFx2.

The tree builder's ``-balance_levels`` option, tried first in a scratch run, is obsolete in
this OpenROAD (``CTS-0132``) and changed nothing.

Figures
-------

Slow corner, ``func``, placement parasitics, from ``make report`` on each stage's database:

=========== ======= ========= ====== ======== ========= ======== ======== ======== ========
stage       cells   cell area util   WNS      TNS       hold     hold     hold     overflow
                                                        (slow)   (fast)   buffers
=========== ======= ========= ====== ======== ========= ======== ======== ======== ========
r4 tree     56,319  7,621 um2 55.0 % -17.2 ps -298 ps   -36.3 ps -42.6 ps 5,720    0
r5 placed   48,916  6,911 um2 49.9 % 0.0 ps   0         11.4 ps  n/a      0        n/a
r5 tree     54,214  7,574 um2 54.7 % -27.6 ps -696 ps   -43.7 ps -49.2 ps 3,606    0
=========== ======= ========= ====== ======== ========= ======== ======== ======== ========

Global route passed without overflow (usage 50.9% on M2, 51.3% on M3, 39.4% in all). Detailed
route at eight threads converged to no marker in ten passes, 2 h 24 min in all:

====== ======= =======
pass   markers time
====== ======= =======
0      23,575  32 min
1      4,802   46 min
2      3,995   48 min
3      3,132   36 min
4      199     18 min
5      38      5 min
6      8       1.5 min
7      4       0.4 min
8      4       0.2 min
9      0       2.4 min
====== ======= =======

r4 held 25,671 markers after pass 0, which took 60 minutes at four threads after 13 minutes
of pin access. Passes 1 and 2 of r5 ran beside a second router on the same database, started
by an earlier make chain that had not stopped when it was meant to; that router ran out of
memory and was killed in pass 2 (one router peaks at 21 GB at eight threads). Its shell had
already renamed the stage's log, so the surviving router's stage ended with an error on the
log's rename after ``5_2_route.odb`` had been written. The stage's remaining steps (filler
cells, ``5_route``) were run by hand with the same command, and its stamp written.

Final database and GDS
----------------------

``make final`` added fill, extracted parasitics for each corner and wrote
``build/jtb_lane-base/final.odb`` and ``final.gds``. Timed by ``make report`` on the final
database with extracted parasitics:

=========== ======= ========= ====== ======== ========= ======== ================ ======
corner      cells   cell area util   WNS      TNS       hold     clk insertion    skew
=========== ======= ========= ====== ======== ========= ======== ================ ======
slow        54,214  7,574 um2 54.7 % 0        0         -34.8 ps 85 to 255 ps     170 ps
fast        54,214  7,574 um2 54.7 % 0        0         -24.4 ps 50 to 144 ps     95 ps
=========== ======= ========= ====== ======== ========= ======== ================ ======

Setup is met at both corners once the wires are extracted (-27.6 ps after the tree, on
placement estimates). The hold misses are the scan entry of chain 5 from its port
(``scan_in[5]`` into ``scan_lockup_5_entry``, -24.4 ps fast) and the other port paths of the
tree stage; they want an ECO on the routed database with delay cells at those inputs.

Picture of the routed lane: ``img/jtb_lane-base-6_final.png``.

Sign-off run
------------

``signoff run signoff/jtb_lane.toml -D variant=base`` on the final database (26 minutes at
eight jobs) gave ``SIGNOFF FAIL``, 21 checks passed, among them routing (no marker), drc,
lvs, equiv, grid, ir (0.50% drop), power (45.6 mW, 35.0 mW of it the SRAMs' assumed figure),
bench, coverage and mutants. Failed, each now a row of ``signoff/pending``::

  fail setup/func/SS: -0.17336 ns, u_tape_bank.patch_head[1] to u_tape_bank.g_sram[3]...wd_in[43]; 1255 of 17211 endpoints miss
  fail hold/func/SS: -0.027961 ns, scan_in[5] to scan_lockup_5_entry/D
  fail setup/shift/SS: -0.11413 ns, scan_lockup_5_entry/Q to u_lane_regs.u_ring_node.out_data[1]/SI
  fail slew/func/SS: 63 pins over; worst _52728_/B 0.4517 ns (at most 0.25)
  fail port_skew/func/SS/clk: 0.052051 ns (at most 0.05)
  fail unlisted/func: 101 crossings with no [[crossing]] entry
  fail constant_output: 40 constant outputs; fail unread_input: chunk_counts
  gatesim: every run fails with flops starting at one (jtb_merge queue_check assertion)
  error run: runs/signoff.csv has no row for jtb_lane-base

The setup miss into the tape SRAMs is seen only by sign-off: the flow's own report on the same
database reads no setup miss, so the two differ in the SRAM view's derate or in the SRAMs'
clock, which is hung on a register leaf after the tree. That is the first thing to trace.

The fast-corner hold misses after the tree are still those of r4: the scan inputs and the
chunk inputs into registers clocked later than the mean arrival (worst ``scan_in[5]`` into
``scan_lockup_5_entry``, -49.2 ps), which the resizer leaves alone. The clock tree puts the
ungated registers behind two delay buffers and a tree of their own, about 70 ps after the
gated ones at the fast corner, and its insertion delays still spread over 185 ps at the
slow corner.
