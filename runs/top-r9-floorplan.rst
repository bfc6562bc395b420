Top r9: the stack SRAMs at the east edge, and feeds for the lanes' channel-side pins
====================================================================================

Where run top-r8n overflowed
----------------------------

The global-route trial (``make grt-trial LEVEL=jtb_top STAGE=3_place``: two congestion
iterations, ``flow/lib/grt_trial.tcl``) of the r8n placement left 42,003 overflow, and that of
the density 0.45 placement (top-r8d) 23,408::

  top-r8n   M2 13188  M3 10461  M4 5924  M5 5833  M6 4494  M7 2103   total 42003
  top-r8d   M2   934  M3 11416  M4  922  M5 6416  M6 1210  M7 2510   total 23408

``scripts/congestion_map.py`` sums the router's overflow report in 25 um squares. At top-r8d
the vertical overflow lay in three columns of squares, x = 250 to 325 um, y = 225 to 340 um
(lines per 25 um square, lower left corner named)::

          250   275   300
    325   370   225   621
    300  1113  1846  3595
    275  1567   351  1944
    250  1564   928  2488
    225    29   626  1090

That is the 17.28 um gap between the lanes' east edge (x = 288.0) and the stack SRAM column
(x = 305.3 to 322.0, y = 146.9 to 337.9), and the lanes' edge beside it. The column blocks M1
to M4 over 191 um of height, and lanes 1 and 2 stand wholly behind it. Their east-edge pins
(724 a lane, 512 of them drain data) lead to the drain buffer in the rest of the column, and
global route took their wires north and south along the gap, the only way round the SRAMs
below M5.

The change
----------

The stack column moved to the east edge of the core (x = 373.8, 2.16 um inside it), pins
west as before, at the same height. The AXI write pins, which took the whole east edge, now
take it north and south of the column (``jtb_place_column_spans`` in
``flow/lib/floorplan.tcl``), since the column blocks their M4 tracks. The merge's cells and
the drain buffer then share 86 um of open rows between the lanes and the SRAMs.

========= ======================================= ========= =========== ========= ==========
run       placement                               WNS       TNS         cells     overflow
========= ======================================= ========= =========== ========= ==========
top-r8n   column beside the lanes, density 0.60   -1.8 ps   -11.2 ps    122,779   42,003
top-r8d   column beside the lanes, density 0.45   -7.9 ps   -126.1 ps   125,360   23,408
top-r9    column at the east edge, density 0.45   -2.9 ps   -44.1 ps    126,649   2,621
top-r9l   column at the east edge, density 0.35   -104.6 ps -66,634 ps  129,958   not run
========= ======================================= ========= =========== ========= ==========

Timing at the slow corner with ideal clocks and placement estimates (``make place``,
``NUM_CORES=4``); overflow from the global-route trials. At a density of 0.35 placement
spread the merge's and the drain buffer's cells further than their one-cycle paths allow;
0.45 stays. Top-r9 utilization 23.92%, cell area 21,958 um2.

The trial of top-r9::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2510578        550878           21.94%             1 /  0 /  3
  M3             3322914       1242517           37.39%             0 /  3 / 2348
  M4             2531279        378016           14.93%             2 /  0 /  3
  M5             3131541        864223           27.60%             0 /  2 / 83
  M6             2492079        138329            5.55%             5 /  0 / 144
  M7             1924493        323783           16.82%             0 /  2 / 40
  Total         15912884       3497746           21.98%             8 /  7 / 2621

The east column is clear. What is left runs in straight vertical lines over the lanes, and
six nets make up 1,500 of it (cells of the overflow report that name them)::

       728 net:ring_clk
       728 net:test_mode
       182 net:net53919     (and three more nets of 182, each one lane's reset or scan enable)

Their guides run on M3 straight through lanes 0 to 2, for example for ``test_mode``::

  M3 156.18 131.10 156.75 243.96
  M3 156.18 243.39 156.75 355.68
  M3 156.18 355.11 156.75 467.97

Each of these nets ends on M5 pins at the north edges of the lanes. The pin of lanes 1 to 3
lies in a routing cell that is mostly inside the lane, whose abstract blocks M1 to M6, so the
router cannot rise to M7 there: it would have to leave the pin northwards into the channel
first, which a route assigned layer by layer along a straight two-dimensional path does not
do. The channels hold no rows, so the flow places no buffer there either.

The feeds
---------

Before the top's tree is built (``flow/jtb_top/clock.tcl``), every north-edge input of
lanes 1 to 3 that the top drives gets a buffer of its own in the west column beside the
channel north of its lane, 4.32 um above the lane's edge. Its wire runs east along the channel
and reaches the pin from the north; the shared net stays in the west column. Pins driven by
the lane to the north (the ring and scan hops) cross the channel directly and are left as
they are. On top-r9 that made 15 feeds, five a lane (``ring_clk``, ``ring_rst_n``, ``rst_n``,
``scan_en``, ``test_mode``); the trunk's nodes for the lanes' clock pins moved to the same
place. A quick session on the placed database inserted them as listed.

Also in this run
----------------

- The flow's constraints leave the top's ``scan_en`` free, as the lane's do (held at 0 by case
  analysis, it fed 30,000 scan pins unbuffered at top-r8n); sign-off's modes still hold it.
- The SRAMs' clock pins hang on the nearest tap, above the local trees, so that the branch
  delays can bring them to the registers' arrival (on a register leaf at top-r8n they stood
  100 to 250 ps late).
- The tree stage repairs setup and then hold, with hold repair kept from taking setup slack
  below 30 ps, and puts delay cells at the pins hold repair leaves short.

The clock tree stage of top-r9 is recorded in ``top-r9-tree.rst``.
