Lane final r7: ECO rounds that keep the tape SRAMs' skew buffers
================================================================

Run lane-final-r7 took the final lane's routed database of run lane-final-r6 (detailed route
clean in nine passes) through its two ECO rounds again with the ECO scripts of commit ab4020b,
and was signed off at commit d7ac68b, whose lane RTL is that of lane-final-r6: the tape bank
mends of commits ced601a and b9fcf90 came later and have not been laid out. ECO routes at
eight threads, beside the base lane's.

Change
------

Every ECO round took each skewed tape SRAM's clock pin off its skew buffer, hung it on a
register leaf again and inserted a new buffer, which the round's repair timed without wires
and which left the old buffer without a load (3 such buffers in lane-final-r6's lane, 8 in
lane-r14's). A round now keeps an earlier round's skew buffer with its routed wires and goes
on down the skew list from its cell. The slew repeater pass also takes a driver pin over the
limit, with its net's farthest load, since an SRAM's input pins carry no slew of their own.

Rounds
------

================ ================ ==================== ==========================
round            instances        nets with new        router
                 changed          guides (routed)      markers left
================ ================ ==================== ==========================
1                546              1,263 (1,297)        0
2                184 (r6: 41)     370 (422)            0
================ ================ ==================== ==========================

Round 1 changed as many instances and nets as lane-final-r6's round 1 and routed to no marker
(the two databases were not compared cell by cell). Round 2 repaired on round 1's routed wires with every skew buffer kept: hold repair
found 73 endpoints under its 10 ps margin and put in 161 delay cells, where lane-final-r6's
second round, timing a new unrouted skew buffer at each SRAM, had changed 41 instances. The
run's ECO stage was stopped once, during round 2's route, when the machine ran short of memory,
and started again; round 1 was kept by its checksum.

The stage's reports on the flow's extraction: setup 0.0 ps at SS, hold +26.1 ps at SS and
+3.3 ps at FF, 60,859 cells (lane-final-r6: 60,715), 60.86% of the core, 8.6% SLVT.

Sign-off
--------

``signoff run signoff/jtb_lane.toml -D variant=final --record -j 4`` at commit d7ac68b
(about 25 minutes)::

  SIGNOFF OPEN jtb_lane-final (not signed off): 27 passed; open: goals
  OPEN  goals        0 of 2 items passed
        fail bench_input_bytes_per_cycle: 61.835 (at least 64)
        fail bench_leftover_alternate_bytes_per_cycle: 63.259 (at least 64)

Every design check passed: setup slack 0 ns, hold slack +3.9 ps (lane-final-r6: +2.3 ps), no
slew, capacitance or fanout pin over, DRC, LVS, equivalence, routing, IR drop, gate-level
simulation, coverage and mutants among the 27. The two goals open at that commit are the input
rate that the lane's tape bank then allowed (the 400-chunk workload and leftover_alternate),
which the tape bank mends bring to 64.00 in RTL (``runs/bench-rate-limits.rst``). Figures of
the run: 37,842 timed endpoints, 49.9 mW on the 400-chunk workload's activity (46.4 mW on the
112-chunk one at lane-final-r6), wire length 598,574 um, cell area 8,359.5 um2. The record
file ``runs/signoff.csv`` holds them.

``runs/img/jtb_lane-final-6_final.png`` (``make image LEVEL=jtb_lane VARIANT=final STAGE=eco``)
shows the lane after round 2.
