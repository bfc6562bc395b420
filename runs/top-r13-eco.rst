Top r13 ECO: the two shorts beside staging SRAM 2
=================================================

Detailed route of run top-r13 stopped after its 30th pass with two markers, both on hold
cells' nets in the channel beside the write-data pins of staging SRAM 2::

  Short  M2  net39971, grt_hold_net_1_2217      (51.43, 186.48 um)
  Short  M3  VDD, grt_hold_net_1_3193            (51.21, 186.55 um)

They fail LVS and routing at sign-off. Four sessions tried to route them clean on the routed
database (``6_final.odb``), with every other net kept. None produced a clean database, and the
top stays at top-r13's routing.

Sessions
--------

Each session read the database, took the wires off the given nets, and ran
``detailed_route`` with a cap of 30 passes. Pin access over the whole block took 6 to 6.5
minutes at eight threads, and the router then held 22 to 24 GB.

1. The three marker nets at eight threads, fillers in place. Pass 0 stopped at 30%::

     [ERROR DRT-1231] Pin u_distributor.g_feed\[2\].u_feed.g_entry\[3\].stored\[240\]$_DFF_P_/D does not have access point

   The error raised in Tcl carries only ``DRT-1231``, and the pin is named only in the
   router's output. The retry in ``flow/jtb_top/hold_eco.tcl``, which matched the pin in the
   error, could therefore never have run. It now reads the router's output through
   ``utl::teeStringBegin``.
2. The same with the fillers removed: the same stop at the same pin, so the fillers are not
   its cause.
3. The same with that register's nets taken off too. Pass 0 stopped once more, at the scan
   enable of ``u_writer.u_hold_buffer.g_slot[7].g_entry[2].stored_index[1]``. With that
   register's nets also taken off, pass 0 ended with 335 violations, and passes 1 to 30 each
   ended with 133, with identical marker reports at passes 10, 15, 20 and 25::

     55 Lef58EolKeepOut, 48 Short, 12 Metal Spacing, 10 Lef58SpacingEndOfLine,
      7 Lef58CutSpacingTable, 1 Cut Short
     all in x 47.7 to 56.4 um, y 171.6 to 227.4 um; net39971 in 40 of them

4. Every net with a pin on an instance in x 44 to 56 um, y 180 to 232 um (3,020 nets, clock
   nets excluded) at four threads. Pass 0 reached 7,064 violations at 70% and was stopped,
   since with a lane route beside it the machine had 3 GB left.

Diagnosis
---------

The router on a routed block routes only the nets that lost their wires, and it repairs its
markers without moving the wires around them. In this channel every track near the SRAM's
pins is taken, so the three nets found no clean path, and more nets taken off only gave it
more to place in the same tracks. Nets that the router takes up for a marker elsewhere have
no access points computed and stop it with DRT-1231, one at a time. The shorts come from the
floorplan. Counted on the r13 database in a 10 um strip east of the staging SRAMs' pin edge
(x 48.4 to 58.4 um), the hold cells crowd the middle two SRAMs' pins:

============================ ============= ================ ============
strip (y, 20 um each)        staging SRAM  other cells      hold cells
============================ ============= ================ ============
400 to 440 um                0             1,145            0
280 to 320 um                1             1,621            409
180 to 200 um                2             793              403
200 to 220 um                2, north end  894              140
60 to 100 um                 3             1,221            8
============================ ============= ================ ============

The cure is room at the pin edge of staging SRAMs 1 and 2, and fewer hold cells on their
write data, as top-r12's stalled route had already shown. That needs a new placement of the
top.

Results
-------

=============================== ==================== =====================================
session                         router markers       note
=============================== ==================== =====================================
top-r13 route                   2                    after pass 30
1. three nets, fillers in       none reported        DRT-1231 at 30% of pass 0
2. three nets, fillers out      none reported        DRT-1231 at 30% of pass 0
3. and two registers' nets      133 after pass 30    unchanged from pass 1 on
4. 3,020 nets in the box        7,064 at 70%, pass 0 stopped, memory
=============================== ==================== =====================================

What was not run
----------------

No session wrote a database that was used further, and no sign-off, GDS or timing was run on
one. The delay cells for hold (``TOP_ECO_HOLD=1``) were not tried again. The sessions were
scripts outside the flow. The top's ECO stage now runs, without delay cells, what session 3
did (the marker nets, then the retry on each DRT-1231), so it would end as session 3 did on
this database, which was not run through ``make eco``.
