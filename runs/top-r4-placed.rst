Top r4: the merge windows, write-port reset and job start copies placed
=======================================================================

The top RTL of commit 51884ed was synthesized and placed in the outline of r3, against the
lane views written from the r5 lane placement (pins as wide as their layer's wire)::

  make place LEVEL=jtb_top VARIANT=base

Synthesis gave 105,623 cells with 28,834 flops (r3: 105,737 and 28,633). The receive FIFOs
moved into the merge's windows with a head register beside each, the window takes a word
only from the lane whose turn it is, lane patch items are registered once more, the drain
buffer's lane-pair select comes from registered copies, the write ports have a reset
synchronizer of their own and each unit its own job start copy.

Setup repair after detailed placement ran 42 minutes and left::

  [INFO RSZ-0094] Found 3852 endpoints with setup violations.
  worst slack max -85.15
  tns max -114094.09

Violations of the placed database by start and end unit::

  u_writer.u_drain_buffer -> u_writer.u_drain_buffer       486   -85.1 ps
  u_writer.u_axi_writer -> u_writer.u_packer               411   -82.9 ps
  u_merge.u_summary_window -> u_merge.u_summary_window     353   -81.3 ps
  u_writer.u_drain_buffer -> u_writer.u_packer             184   -77.3 ps
  u_writer.u_axi_writer -> u_writer.u_axi_writer         1,480   -77.0 ps
  g_lane[0].u_east -> u_writer.u_drain_buffer               96   -75.0 ps
  scan_in[5] -> g_lane[0].u_lane                             1   -66.6 ps
  u_write_reset_sync.stage2 -> wr_bready                     1   -45.9 ps

========= ===================== ========= ========== =========== ======= =======
run       stage                 WNS       TNS        endpoints   cells   util
========= ===================== ========= ========== =========== ======= =======
top-r3b   3_4_place_resized     -401 ps   -292 ns    4,836
top-r3b   3_place               -185 ps   -230 ns    4,686       117,223 25.1%
top-r4    3_4_place_resized     -147 ps   -204 ns
top-r4    3_place               -85 ps    -114 ns    3,852       116,298 25.1%
========= ===================== ========= ========== =========== ======= =======

Timing is at the slow corner with ideal clocks, placement parasitics, 30 ps uncertainty and 5%
derates, with the lanes as their placed views. The merge's window no longer reaches the FIFOs;
its worst path now runs from a lane's registered room copy into the window's second word.

Synthesis merged the two reset synchronizers, since both register the same input on the same
clock: ``u_write_reset_sync`` remains alone and also gates ``rd_arvalid`` on the west edge, so
the write ports are again gated from one synchronizer that cannot sit beside both. Its
registers need a keep attribute, or the read side a different structure.

What the remaining paths need, in the RTL: the drain buffer's slot select and the lanes' drain
rows before the base add a stage of their own (about 1,040 flops in the scheme that keeps the
eight-cycle round trip), the AXI writer's eviction and queue-use terms a registered form, and
the summary window's room copies a shorter path into the window's second word. The scan input
of chain 5 runs from its port on the north edge straight to lane 0's pin, which the stitched
top puts behind the top's own registers.

Not run: the final revision of the top, scan stitching at the top (now in the flow, from
commit 1876b3a), clock tree, routing.

Picture: ``img/jtb_top-base-3_place.png``.
