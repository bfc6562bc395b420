Lane r12: the base lane with the early tape bank gates, and a second ECO round
==============================================================================

Cause
-----

Run lane-r11 stopped on the tape bank's two clock gates, as lane-final-r2 had: global route
ended its repair at -29.8 to -39.7 ps on ``u_tape_bank.u_current.u_gate.u_cell/ENA`` and
``u_skid``, and the ECO round's sizing left -33.4 ps there (``runs/lane-r11-route.rst``).
The base revision now takes the early gates and the hold mux too (commit 0f4dfb4). The bench
and coverage pass on the lane and the top in the base revision, and the lane's mutants are
all killed.

Results
-------

The flow's figures at SS, on placement estimates up to global route and then on its own
extraction:

============================== ============== ==============
figure                         lane-r11       lane-r12
============================== ============== ==============
setup, global route            -37.3 ps       -5.8 ps
hold, global route             +5.4 ps        +3.6 ps
setup, routed                  -61.6 ps       -93.1 ps
hold at FF, routed             -7.5 ps        +0.9 ps
ECO round 1, repair session    -33.4 ps       0.0 ps, hold +10.0 ps
ECO round 1, routed again      not run        -232.8 ps, hold -0.3 ps
============================== ============== ==============

Detailed route converged in eight passes (23,983, 4,396, 3,791, 207, 52, 2, 2 and 0
violations). The routed miss sits on the write data of tape SRAM 2 (``wd_in[135]``, whose
net reached it with 363 ps of slew), which the ECO round's clock buffer and sizing repaired.

The first ECO round's route from guides, ten passes to 0 violations, made a new detour. The
2-pin net ``_19754_`` from ``_54804_`` (AND2x2, x 97.4 um, in the first tape SRAM pair's pin
channel) to ``_54805_/B`` (x 182.1 um, in the second pair's channel), 85 um apart, was
routed down to the lane's south edge on M4 and back up on M5 and M6, and reached its load
with 717 ps of slew. Sign-off of that database read setup -232.8 ps at SS on 29 endpoints, from
``u_tape_bank.drain_read_half`` through that net to ``drain_data[371]``, slew over the limit
on 132 pins (worst 0.717 ns), one pin over its capacitance limit (``hold16921/Y``, 23.7 fF
of 23.0) and hold -0.3 ps at FF on 2 endpoints. LVS, equiv, crossings, DRC and the structure
checks passed. The run was stopped before its routing, simulation and power checks ended,
since the database was to be replaced.

The ECO stage now runs a second round, which repairs on the first round's routed wires.
The second round was run from the first round's database by the stage's own commands. Its
repair session read -232.8 ps and ended at 0.0 ps with hold +10.1 ps (214 instances
changed). Its route from guides converged in nine passes (24,290, 4,493, 3,749, 145, 30, 12,
10, 10 and 0) and made a new detour in the second pin channel: the net of the round's own
slew repeater ``slew_repeater_617067`` (BUFx12f at x 180.3 um, y 42.0 um), whose 32 loads
lie within x 179 to 183 um, reached ``_53854_/B`` with 712 ps of slew. On the round's own
extraction:

=============================== ============== ==============
figure                          round 1        round 2
=============================== ============== ==============
setup at SS                     -232.8 ps      -128.5 ps
TNS at SS                       -1,377.9 ps    -847.1 ps
hold                            -0.3 ps        -12.8 ps
worst slew                      717 ps         712 ps
capacitance over                hold16921/Y    hold17113/Y, 26.5 fF
=============================== ============== ==============

Every round routes the whole block again from its guides, and in the tape SRAMs' 13 um pin
channels that route finds a different detour each time (lane-r10 passed at its second
attempt). The next step is to route only the nets that a round changes, on the routed
database, so that the routes that were clean stay as they are. Sign-off was not run on the
second round's database.
