Lane r1: first placement of the lane RTL, outline from the plan
================================================================

Both revisions of ``jtb_lane`` were synthesized and placed in a provisional outline of
239.544 x 112.32 um (core 235.224 x 108.0 um), sized before any netlist existed from
the plan's cell estimate plus an allowance for scan flops and repair.

Synthesis gave far fewer standard-cell square microns than that allowance::

  base   47,831 cells   Chip area 13576.5 um2 (7,628.9 of it SRAM)
  final  52,811 cells   Chip area 14143.0 um2

and the placed lane came out well under the utilization target:

======== ======= ============ ======== ======== ======== ========
variant  cells   cell area    util     WNS      TNS      hold
======== ======= ============ ======== ======== ======== ========
base     48,095  6,874.1 um2  38.7 %   -2.4 ps  -3.8 ps  11.4 ps
final    52,923  7,483.6 um2  42.1 %   -2.0 ps  -3.2 ps  11.3 ps
======== ======= ============ ======== ======== ======== ========

Utilization is standard cells and taps over the core less the macros, measured on
the placed database by ``flow/lib/report.tcl``.

Diagnosis
---------

The outline was too large. Timing was already within 3 ps of zero at the slow corner
with 5% OCV and 30 ps of setup uncertainty, so the outline could shrink.

Fix
---

The outline was set from the final revision's placed cell area, 7,483.6 um2, at 54%:
13,859 um2 of free core plus 7,628.9 um2 of SRAMs gives 21,488 um2. The core is
216.27 x 99.36 um (die 220.59 x 103.68 um, 2.13 to 1). The height is a multiple of
8.64 um, so that the lane's tracks and rows stay on the top's grid when the lanes are
stacked. The same outline serves both revisions (r2).

Not checked: scan chains (not stitched), clock tree, routing.
