Lane r5: pins, padding and delay cells for detailed route
=========================================================

Detailed route of r4 did not converge: after its first pass it held 25,671 markers, and the
second pass had done a tenth of the die after nine minutes. Three causes were found in its
report and fixed together, and the lane ran again from the floorplan::

  make cts LEVEL=jtb_lane VARIANT=base
  make grt LEVEL=jtb_lane VARIANT=base
  make route LEVEL=jtb_lane VARIANT=base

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
route at eight threads::

  iteration 0   23,575 markers   32 min
  iteration 1    4,802 markers   46 min

against 25,671 after iteration 0 of r4, which took 60 minutes at four threads, with pin
access 13 minutes. Iteration 1 ran beside a second router on the same database, started by
an earlier make chain that had not stopped; that router ran out of memory and was killed, and
the memory peak of one router is 21 GB at eight threads.

The fast-corner hold misses after the tree are still those of r4: the scan inputs and the
chunk inputs into registers clocked later than the mean arrival (worst ``scan_in[5]`` into
``scan_lockup_5_entry``, -49.2 ps), which the resizer leaves alone. The clock tree puts the
ungated registers behind two delay buffers and a tree of their own, about 70 ps after the
gated ones at the fast corner, and its insertion delays still spread over 185 ps at the
slow corner.
