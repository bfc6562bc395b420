Lane r3: base revision placed on the reworked back end
======================================================

The first two rows are the base revision and the third the final revision of r3.

The lane back end changed after r2 so that a chunk can start into a bank half that is still
waiting for its drain (commit f300540). The stage stamps saw new RTL and the lane ran again
from synthesis to placement in the r2 outline, at four threads.

======== ======= ============ ======== ======== ======== ======== ======== ======
run      cells   cell area    util     SLVT     WNS      TNS      hold     GPL
                                                                           ovfl
======== ======= ============ ======== ======== ======== ======== ======== ======
lane-r2  48,074  6,873.5 um2  49.6 %   7.4 %    +3.8 ps  0        11.3 ps  0.099
lane-r3  48,528  6,873.1 um2  49.6 %   6.6 %    -1.3 ps  -1.3 ps  11.4 ps  0.193
final r3 52,410  7,452.4 um2  53.8 %   7.1 %    +0.3 ps  0        11.3 ps  0.194
======== ======= ============ ======== ======== ======== ======== ======== ======

The one failing endpoint runs from the record store's chunk head to a register of the local
stack's top::

  Startpoint: u_record_store.chunk_head$_SDFFE_PN0P_
  Endpoint: u_bracket_matcher.u_local_stack.records[252]$_DFFE_PP_
          948.5   data arrival time
           -1.3   slack (VIOLATED)

This is the spill cap added in r3: while a finished chunk streams, the stack top spills at
most one word per cycle, and that decision now depends on the record store's chunk head. The
path is within the trial's bound of -50 ps, but the lane has no margin left for clock skew,
so the decision needs a register stage before the clock tree is built.

Global placement ended at an overflow of 0.193, against 0.099 in r2, with 12% of its tiles
overflowed. The final revision, placed afterwards on the same RTL, meets the clock by 0.3 ps at
53.8% utilization, and the floorplan check passes on both databases but for the scan chains,
which are not stitched. Not run: clock tree, global route.
