Lane r17: tree stage and global route on lane-r16's placements
===============================================================

Run lane-r17 took both of lane-r16's placements (tape bank mends, outline 220.59 x 103.68 um)
on from the tree stage at commits eb5e37f and cc1feb2. Neither lane reached detailed routing,
and the final lane's global route showed that its west zone cannot be routed at that outline.

Tree stage
----------

Hold repair after the tree had stopped both lanes in legalization at lane-r16. Of the 3,906
endpoints under the 10 ps margin there before repair (the final lane's database with its hold
cells removed, timed at FF on placement estimates), 3,382 were scan inputs, where the next
register on the chain is clocked later on another gated branch (79 ps later on the path read
in full, from a ring entry to a deferred queue entry of the tape bank), and 128 the chunk data
port registers (-55.7 ps), which the tree reaches at 235 to 261 ps, late among the lane's
registers at 200 to 280 ps. 2,501 endpoints were under 5 ps. The tree stage now repairs to
5 ps and leaves the rest to global route's repair on its own wires.

========================= ================ ================ ================ ================
figure                    lane-r16 base    lane-r17 base    lane-r16 final   lane-r17 final
========================= ================ ================ ================ ================
hold margin               10 ps            5 ps             10 ps            5 ps
hold endpoints repaired   4,131            2,404            4,139            2,417
hold cells                4,131            2,474            4,149            2,456
cells unplaced            9                0                92               1
========================= ================ ================ ================ ================

The final lane's last register (``u_input.g_entry[0].entry_data[14]``) found no padded site
within the legalizer's reach. Its tree hook then drops the pad of the 16,539 cells west of the
record column (x under 34.13 um) and legalizes again, which placed every cell. The west zone's
bins (10 x 10 um, cell area without pad) on the failed database::

   y    x=0   10   20   30
  90     68   84   84   14
  50     67   85   76   42
  20     68   87   83   16
  10     68   88   85   18
   0     54   68   70   13

Global route
------------

The base lane's global route kept an overflow of 4 on M5 over tape SRAM 3 after the stock 30
congestion passes (GRT-0116), with its congestion reports falling from 144 kB at pass 5 to
1.8 kB at pass 30. With 60 passes it routed without overflow, and its repair took 1,468 hold
endpoints below 10 ps. The stage's symmetric one-site pad then left 4 cells unplaced
(DPL-0036): two input entry registers, a drain queue register and one gate. The base lane's
global route now legalizes without a pad, as the final's does, but the run was stopped for
the new outline before it ran again.

The final lane's global route did not converge. After 30 passes it took the non-default rule
off two clock nets and started 30 more, and the congestion report of pass 25 still listed
3,644 gcells over capacity (12,851 tracks in all, 6,798 vertical and 6,053 horizontal), every
one in x 0 to 40 um and y 0 to 40 um::

   y    x=0    10    20    30
  30    578   677    25    11
  20  1,645 1,846   271    42
  10  1,242 2,672   945   369
   0      0 1,130   730   327

The run was stopped in the second set of passes. That corner is the south end of the west zone
that the tree stage had legalized without its pad.

Result
------

The west zone of the final lane has no room at this outline for the tape bank mends' 3% of
cells and the hold cells of its scan and port paths. The outline is set from the final
netlist's placed cell area at 54% (Specification, Floorplan), and lane-r16's 7,819 um2 give
a core of 222.75 x 99.36 um (die 227.07 x 103.68 um), 6.48 um wider, all of it in the west
zone, since the SRAMs are placed from the east edge. The top's die grows by the same 6.48 um.
Both lanes are laid out again from the floorplan as run lane-r18.
