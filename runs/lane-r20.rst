Lane r20: both lanes laid out again, first ECO round only
========================================================

The build folders of run lane-r19 were lost with their machine, so ``make eco
LEVEL=jtb_lane VARIANT=V`` laid out both lanes again from an empty build, at the lane RTL and
flow of lane-r19 (commit be76011). Synthesis to detailed route took about 1.5 hours at four
threads (eight for routing), both lanes beside each other, and ended without a router marker.

The first ECO round's route of the base lane stopped on a scan input without an access point
(``u_tape_bank.ring_entry[205]``, DRT-1231), as at lane-r18 and lane-r19, and its retry was
ended after 25 minutes, so that the tops could be placed in the memory that it held
(two lane routes took 40 GB of the machine's 47). The final lane's first round routed its 1,981
nets in 45 passes and about two hours, its violations falling from 12,412 to 30 by the 14th
pass, 17 to 18 over many passes, and none at the end::

  eco: round 1, 0 router markers

The session then failed in the same script (``Error: eco_route.tcl, 47 invalid command name
"ire"``), because ``flow/lib/eco_route.tcl`` was changed (commit 8f6edba) while OpenROAD was still
reading it, so no round was recorded as finished. That change stops rounds before the last
after 12 passes. On this final lane's first round, 12 passes would have left 138 markers for the
second round, which lane-r18's base lane cleared in its second round; the change has not yet
run.

Not run: ECO rounds 2 to 5 of either lane, the lanes' sign-off and routed views, and the tops'
tree stage.
