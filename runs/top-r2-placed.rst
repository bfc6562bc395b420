Top r2: base revision placed with the placed lane as a macro
=============================================================

Outline 368.928 x 496.8 um. The four lanes (base views of lane r2: abstract LEF and
one Liberty file per corner, each written in its own session from the lane SDC
without port drivers) are stacked north to south, ``g_lane[0]`` north, with 8.64 um
channels. The staging SRAMs stand in the west column with pins east, the global
stack SRAMs in the east column with pins west. The grid is that of r1's fix.

Synthesis gave 157,217 cells with 32,533 flops (plan: about 21,000 cells).

Global placement could not reach its routability target::

  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
  [WARNING GPL-0999] Revert to iter: 1378 overflow: 0.220 HPWL: 2099000959
  [INFO GPL-1012] Total routability artificial inflation: 6416.88 (+25.86%)

Setup repair after detailed placement found::

  worst slack max -1191.64
  tns max -7103247.50
  [INFO RSZ-0094] Found 18535 endpoints with setup violations.

and after 40 minutes and 900 iterations had not moved the worst slack, so it was
stopped. Detailed placement was then run without the repair hook, to leave a legal
database (``3_place.odb``); that step was run by the ORFS target directly, not by
``make place``, so its stamp is not set.

======== ======== ============ ======== ======== ============ ======== ======
variant  cells    own cells    util     WNS      TNS          hold     GPL
                                                                        ovfl
======== ======== ============ ======== ======== ============ ======== ======
base     177,921  26,155 um2   33.1 %   -1192 ps -7,103 ns    11.5 ps  0.220
======== ======== ============ ======== ======== ============ ======== ======

Utilization here counts the lanes as macros. Timing uses the lanes' placed views,
so paths inside the lanes are left out.

Diagnosis
---------

The failing endpoints, by start and end module::

  u_writer -> u_writer            11,604   -780 ps
  u_reset_sync -> u_writer         4,389   -543 ps
  u_merge -> u_merge               1,443  -1123 ps
  u_reset_sync -> u_merge            695   -526 ps

The worst path, ``u_merge.chunk[1]`` to ``u_merge.g_receive[1].u_record_fifo.count[2]``,
has 15 logic cells and 24 repeaters: the record FIFOs sit beside their lanes along a
440 um column and the merge's chunk pointer reaches all four in one cycle. The
synchronized core reset drives every flop's synchronous reset as one net. Both need
register stages in the RTL; the floorplan cannot recover a nanosecond.

Checks on the placed database: ``scripts/check_floorplan.py`` passes outline, macro
pin edges, keep-outs, pin sides and routing layers, and fails the scan chains (not
stitched). ``flow/lib/ci_checks.tcl`` on the global placement finds 16 unconstrained
endpoints: ``scan_out[0..7]`` (the lanes' scan outputs are constants until the chains
are stitched) and the eight reset pins of the lanes, whose view has a setup arc but no
clocked arrival from the asynchronous reset ports.

Not run: the final revision of the top (synthesized, 168,314 cells; its placement
was stopped during global placement to free the machine), clock tree, routing.

Picture: ``img/top-base-r2-place.png``.
