Lane r13: the base lane rebuilt to global route
===============================================

Run lane-r13 rebuilt the base lane from an empty build with the flow of commit dc52540, whose
lane RTL and flow up to the route are those of lane-r12. Its global route stage repeated
lane-r12: the repair session ended at -5.8 ps of setup (TNS -1.89 ns) and +3.6 ps of hold, as
lane-r12's record gives. The stage's reports, timed afterwards with the committed constraints
in a session of one corner, read otherwise:

=============================== ===================== =====================
figure at global route          repair session        report, one corner
=============================== ===================== =====================
setup at SS                     -5.8 ps               -23.0 ps (TNS -171.6 ps)
hold at FF                      +3.6 ps               -18.9 ps
=============================== ===================== =====================

The worst hold at FF in the report is a scan hop, ``u_bracket_matcher.u_local_stack.records[293]``
into the SI pin of ``u_compactor.ranked_index[1]``, whose capture clock arrives 57.5 ps after its
launch clock. The repair session, with both corners loaded, did not list that endpoint. Why the
two sessions differ was not traced; sign-off times one corner at a time, as the report does.

The detailed route was stopped twice to give the machine to the final lane's ECO route, since
two routes of 22 GB each do not fit beside each other, and then ran alone. It repeated
lane-r12: clean in eight passes (23,983, 4,396, 3,791, 207, 52, 2, 2 and 0 violations) and
-93.1 ps at SS and hold +0.9 ps at FF on the flow's extraction (TNS -967.8 ps at SS). Its ECO
stage, now routing only the changed nets, was started at the end of the session and its result
is not recorded here.
