Lane r19: both lanes rebuilt, with a targeted fourth ECO round
==============================================================

The build folders of run lane-r18 were lost with their machine, so run lane-r19 laid out both
lanes again from an empty build with ``make eco LEVEL=jtb_lane VARIANT=V`` at commit 92ab2c5.
Its lane RTL, floorplan and stages up to the third ECO round are those of lane-r18. The flow
repeats exactly at its fixed thread counts (four for the stages, eight for detailed routing),
and the lane's RTL has not changed since lane-r18. The fourth round is new: the targeted round
of ``flow/lib/eco_targeted.tcl``, followed by a fifth repair round.

Stages through detailed route
-----------------------------

Both lanes routed to no router marker, as at lane-r18, and the slack figures that lane-r18
recorded through detailed route came out the same. Routed, before
the ECO rounds, from the first round's extraction in a session of its own:

========================= ================ ================
figure, routed            lane-r19 base    lane-r19 final
========================= ================ ================
setup at SS               -50.88 ps        -29.92 ps
TNS at SS                 -254.79 ps       -994.22 ps
hold at FF                -5.35 ps         +0.73 ps
first round's changes     588 cells        711 cells
========================= ================ ================

The base lane's first ECO route stopped twice on a scan input without an access point
(``u_tape_bank.ring_entry[205]`` and then ``u_classifier.stage1_prefix[57]``), as at lane-r18,
and ran its third attempt. With both first-round routes at 19 to 21 GB beside each other the
machine had 3 GB left, and the final lane's first round spent over two hours in its passes,
ending with two markers still being worked on at the time of this record.

Not run at this record
----------------------

Rounds 2 to 5 of either lane, the targeted round among them, the lanes' sign-off and their
routed views. The tops' tree stage waits for those views.
