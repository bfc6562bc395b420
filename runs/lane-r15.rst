Lane r15: the base lane's ECO rounds with the skew buffers kept, and a fourth round
===================================================================================

Run lane-r15 took the base lane's routed database of run lane-r14 (detailed route clean in
eight passes) through its ECO rounds again with the ECO scripts of commit ab4020b, which keep
an earlier round's skew buffer at each tape SRAM and put a slew repeater on a driver pin over
the limit (``runs/lane-final-r7.rst`` gives the change). Rounds 1 to 3 ran from commit ab4020b;
the fourth, added at commit cfcea81 (``ECO_ROUNDS := 4`` in ``flow/jtb_lane/base.mk``), its
views and the sign-off ran from cfcea81, whose lane RTL is that of lane-r14: the tape bank
mends of commits ced601a and b9fcf90 came later and have not been laid out. ECO routes at eight
threads.

Rounds
------

====== ========= ========== ========== =========== =================== =====================
round  instances nets with  nets       router      delay cells (hold   after the route
       changed   new guides routed     markers     endpoints)          (flow's extraction)
====== ========= ========== ========== =========== =================== =====================
1      407       957        993        1,644       151 (132)           -366.5 ps, hold +2.4
2      273       538        595        0           217 (139)           -217.2 ps, hold +7.8
3      45        90         103        0           26 (22)             -299.2 ps, hold +8.6
4      7         12         27         0           2 (1)               0.0 ps, hold +10.0
====== ========= ========== ========== =========== =================== =====================

Round 1's repeater pass also took two driver pins whose nets end at tape SRAM 2's write data:
the delay cell ``hold16759`` before ``wd_in[200]`` at 272.5 ps, lane-r14's last slew pin, and
``hold16742`` at 482.1 ps. The round changed 407 instances (lane-r14: 406). Its route ended after 64 passes at
1,644 markers, which round 2's route cleared. Each of the routes of rounds 1 to 3 sent one
changed net round the tape SRAMs' pin channels, as lane-r12 and lane-r13 had: round 1's reached
tape SRAM 2's inputs at -366.5 ps, round 2's left ``_52491_/A2`` at 800 ps of slew (-217.2 ps),
round 3's, a repeater net of round 1, ``_53681_/A2`` at 832 ps (-299.2 ps). Each next round sized
its driver and put a repeater on it, on those routed wires. After round 3 the stage was left at
-299.2 ps, so the fourth round was added; it changed 7 instances, routed 27 nets to no marker,
and the flow's extraction then read setup 0.0 ps at SS and hold +10.0 ps at FF (+19.9 ps at SS),
56,288 cells, 56.38% of the core, 8.0% SLVT.

With the skew buffers kept, rounds 2 to 4 inserted no new one: in round 2 tape SRAMs 0, 1 and
3 went one or two cells further down the skew list from their kept buffers (to BUFx2, BUFx3 and
BUFx2), and tape SRAM 2 stayed at BUFx2, the last; in rounds 3 and 4 the SRAM whose inputs the
detoured net reached was already at the last cell. The hold repair of each round saw the routed
skew buffers.

Sign-off
--------

``signoff run signoff/jtb_lane.toml -D variant=base --record -j 4``, first at commit cfcea81::

  FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row jtb_lane-base:electrical: remove the row
  FAIL  slack        42 of 43 items passed
        fail pending/*: nothing fails under the pending row jtb_lane-base:slack: remove the row

The rows, written for lane-r14's hold miss and slew pin, were removed (commit a85c94f), and the
run was stopped and started again at that commit (21 minutes)::

  SIGNOFF OPEN jtb_lane-base (not signed off): 27 passed; open: goals
  OPEN  goals        0 of 2 items passed
        fail bench_input_bytes_per_cycle: 61.835 (at least 64)
        fail bench_leftover_alternate_bytes_per_cycle: 63.259 (at least 64)

Every design check passed: setup slack 0 ns at every corner and hold slack +8.7 ps at FF
(lane-r14: -2.1 ps on 9 endpoints), no slew, capacitance or fanout pin over (lane-r14: one),
DRC, LVS, equivalence, routing, IR drop, gate-level simulation, coverage and mutants among the
27. The two goals open at that commit are the input rate that the lane's tape bank then allowed,
which the tape bank mends bring to 64.00 in RTL (``runs/bench-rate-limits.rst``). Figures of the
run: 35,670 timed endpoints, 49.2 mW on the 400-chunk workload's activity (lane-r14: 46.0 mW on
the 112-chunk one), wire length 522,894 um, cell area 7,739.5 um2, recorded in
``runs/signoff.csv``.

``runs/img/jtb_lane-base-6_final.png`` (``make image LEVEL=jtb_lane VARIANT=base STAGE=eco``)
shows the lane after round 4.
