Top r3: the restructured writer and merge placed, then the global stack gathered
================================================================================

The top was synthesized again after the tape writer, the merge and the reset distribution
were reworked (commits 1180280, 8ef4390, cfa6fd6) and placed twice in the outline of r2,
368.928 x 496.8 um, with the placed base lane's views::

  make synth LEVEL=jtb_top VARIANT=base
  make place LEVEL=jtb_top VARIANT=base

Synthesis gave 105,737 cells, against 157,217 in r2, with 28,633 flops. The sign-off size
check counts 96,591 cells without buffers and ties, against a ceiling of 54,000::

  fail cells: 96591 cells (at most 54000), buffers and ties aside; 36000 planned

Largest flop groups (synthesized netlist, by instance name)::

  u_distributor.g_feed[*]      4,920    four lane feeds of four 256-bit words
  u_writer.u_drain_buffer      4,861    eight landing rows of 512 bits
  u_writer.u_hold_buffer       4,584    eight held beats
  g_lane[*] (edge registers)   3,220
  u_writer.u_axi_writer        2,846    four-beat write queue and the W register
  u_merge.g_receive[*]         2,192    summary and record FIFOs per lane

r3a: global stack beside the lanes
----------------------------------

The floorplan of r2 put one global stack SRAM beside each lane along the east column.
After global placement and repair_design (``3_4_place_resized``) the worst slack was
-479 ps. Setup repair after detailed placement worsened it::

  420* | ... | -556.209 | -20023.9 | -332353.0 | 3942 | u_merge.g_receive\[1\].u_summary_fifo.count\[3\]$_SDFF_PP0_/D
  760* | ... | -555.039 | -19916.3 | -332454.2 | 3942 | u_merge.g_receive\[0\].u_summary_fifo.count

and was stopped. The reset paths of r2 were gone, but two kinds of path were made of wire:

* the merge's summary window selects a pop in one of the four per-lane FIFOs: 14 repeaters
  of about 65 ps each out of 1,421 ps;
* the merge's reset copy reached the stack's bank enables through 19 repeaters
  (1,306 ps), because the merge's cells followed the four SRAMs over 440 um.

Every merge cycle reads or writes all four stack SRAMs (level l in SRAM l mod 4), so they
belong together beside the merge.

r3b: global stack gathered in the middle of the east column
-----------------------------------------------------------

``flow/jtb_top/floorplan.tcl`` now stacks the four SRAMs in one column centred on the lane
stack, 6.48 um apart, pins west. After global placement and repair_design the violations
by start and end unit were::

  u_merge.u_summary_window -> u_merge.g_receive[0..3]      28   -401 ps
  u_merge.u_summary_window -> u_merge.u_summary_window    101   -239 ps
  g_lane[*] -> u_writer.u_drain_buffer                     82   -233 ps
  u_reset_sync -> wr_awvalid, wr_wvalid                     2   -132 ps
  u_writer.u_drain_buffer -> u_writer.u_packer            512   -127 ps
  u_job_control -> u_merge                                 ~60  -119 ps
  u_writer.stream_lane[3] -> u_writer.u_drain_buffer      872   -114 ps

Setup repair after detailed placement then ran to its end (``make place`` completed)::

  [INFO RSZ-0094] Found 4686 endpoints with setup violations.
  worst slack max -185.20
  tns max -229525.06

and the placed database's violations by start and end unit were::

  u_merge.u_summary_window -> u_merge.g_receive[0..3]      28   -185 ps
  u_merge.u_summary_window -> u_merge.u_summary_window    100   -160 ps
  u_writer.u_drain_buffer -> u_writer.u_packer            502   -131 ps
  g_lane[*] -> u_writer.u_drain_buffer                     76   -127 ps
  u_writer.stream_lane[*] -> u_writer.u_drain_buffer    1,714   -120 ps
  u_merge.a_open[0] -> u_merge.g_patch[0]                  26   -107 ps
  u_merge.u_record_window -> u_merge.*                    106   -103 ps
  u_reset_sync -> wr_awvalid                                1    -86 ps
  u_writer.u_axi_writer -> u_writer.u_axi_writer        1,816    -86 ps

========= ===================== ========= ========== =========== ======= =======
run       stage                 WNS       TNS        endpoints   cells   util
========= ===================== ========= ========== =========== ======= =======
top-r2    3_place               -1,192 ps -7,103 ns  18,535      177,921 33.1%
top-r3a   3_4_place_resized     -479 ps   -363 ns
top-r3a   3_5 + repair, stopped -555 ps   -332 ns    3,942
top-r3b   3_4_place_resized     -401 ps   -292 ns    4,836
top-r3b   3_place               -185 ps   -230 ns    4,686       117,223 25.1%
========= ===================== ========= ========== =========== ======= =======

Utilization counts the lanes as macros. The floorplan check passes on the placed database
but for the scan chains, which the top does not stitch yet.

Timing is at the slow corner with ideal clocks, placement parasitics, 30 ps uncertainty
and 5% derates, with the lanes as their placed views (paths inside a lane left out).

The miss is still 3.7 times the 50 ps allowed at placement. What the remaining paths need, in the RTL: the summary and record windows must hand each
FIFO its pop from a register beside that FIFO; the lanes' drain rows need a register at the
east edge before the base add, and the writer's slot selects a stage of their own; the AXI write valids need their own reset synchronizer by
the east edge, since the one on the north edge is 370 um away from the write ports; the
job start needs a registered copy per unit. Global placement again stopped short of its
routability target (overflow 0.22).

Not run: the final revision of the top, clock tree, routing.

Picture of r3b placed: ``img/jtb_top-base-3_place.png``.
