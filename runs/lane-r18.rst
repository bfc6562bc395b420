Lane r18: both revisions at the outline of the tape bank mends
==============================================================

Run lane-r18 laid out both lanes from the floorplan at the outline that the final netlist with
the tape bank mends gives at 54% (227.07 x 103.68 um, run lane-r17), with the flow of commits
4c24d28 to 68cc018: the tree stage repairs hold to 5 ps, global route takes 60 congestion
passes, the base lane's global route legalizes without a pad, and the final lane's global
route derates M3 by 20% and M5 not at all. Figures at SS are the slow corner, at FF the fast
one, in func mode.

Placement and tree stage
------------------------

========================= ================ ================ ================ ================
figure                    lane-r16 base    lane-r18 base    lane-r16 final   lane-r18 final
========================= ================ ================ ================ ================
core area less macros     13,860 um2       14,504 um2       13,860 um2       14,504 um2
cells placed              51,782           51,915           55,308           55,092
cell area placed          7,256.8 um2      7,279.6 um2      7,819.0 um2      7,778.7 um2
utilization               52.36%           50.19%           56.42%           53.63%
setup at SS, placed       -4.1 ps          -2.6 ps          -1.4 ps          -3.2 ps
tree stage hold cells     4,131 (failed)   2,347            4,149 (failed)   2,674
========================= ================ ================ ================ ================

The floorplan check passes in both revisions (53.6% and 50.2% of 14,504 um2, targets 52 to 56%
and 48 to 56%). The west zone's bins (10 x 10 um, x under 40 um) stand at 44 to 70% after the
final lane's placement, against 52 to 88% at lane-r16. Both tree stages legalized with their
pads, and their setup repair ended at 0 ps on placement estimates.

Global route
------------

With the stock layer derating the final lane's global route oscillated at 100 to 150 gcells
over capacity from pass 10 to pass 35, all vertical, in and beside the east pair's pin channel
at y 30 to 40 um, where both SRAMs' data pins climb north::

   y    x=170  180  190  200
  40       0     3    0    0
  30      11    57   21    0
  20       1     0    0    0

Region adjustments of M3 in the channels and of M5 beside them made it worse (384 gcells at
pass 25, the west pair's channel among them). With M3 derated by 20% instead of 25% and M5 not
at all, the counts were 36, 3, 2 and 3 at passes 5 to 20, and the route converged. The base
lane's route converged by pass 15 with the stock derating.

========================= ================ ================
figure at global route    lane-r18 base    lane-r18 final
========================= ================ ================
setup endpoints repaired  752              1,273
setup at SS after repair  -20.3 ps         0.0 ps
hold endpoints repaired   1,521            1,525
========================= ================ ================

The base lane's setup repair stopped at -20.3 ps (227 endpoints, TNS -1.7 ns) on the tape
bank's current group (``u_tape_bank.u_current.data_out``) and its gather registers, after
moves on those paths were taken back again and again (1,359 seconds for setup and hold repair).

Detailed route
--------------

Both lanes routed to no router marker, the base in 47 minutes and the final in 53 (peaks of
21.9 and 22.4 GB), at eight threads each.

========================= ================ ================
figure, routed            lane-r18 base    lane-r18 final
========================= ================ ================
cells                     57,872           61,246
cell area                 8,017.3 um2      8,540.2 um2
setup at SS               -50.9 ps         -29.9 ps
TNS at SS                 -254.8 ps        -994.2 ps
hold at FF                -5.4 ps          +0.7 ps
clk insertion at SS       245.8-366.7 ps   242.1-345.1 ps
clk skew at SS            120.8 ps         102.9 ps
========================= ================ ================

ECO rounds
----------

Each round extracts the routed database in a session of its own, repairs against those wires
and routes the nets that it changed (``make eco``).

========================= ======================================= =======================================
round                     lane-r18 base                           lane-r18 final
========================= ======================================= =======================================
1                         588 cells changed, 1,362 nets routed;   711 cells changed, 1,981 nets routed;
                          532 router markers left after 64        no marker, after a worker that ran for
                          passes, 412 of them at clock nets       19 minutes in one pass; extracted
                          against the rails on M1 and M2          setup -55.2 ps at SS, hold +2.2 ps
2                         406 cells changed, 914 nets routed;     108 cells changed, 214 nets routed;
                          no marker; the flow's extraction read   no marker; the flow's extraction read
                          setup -5.4 ps at SS, hold -1.0 ps at FF setup -16.9 ps at SS, hold +9.8 ps at FF
3                         82 cells changed, 258 nets routed       not run
========================= ======================================= =======================================

The base lane's first route stopped twice on a scan input without an access point (DRT-1231,
``u_tape_bank.ring_entry[205]`` and then ``u_classifier.stage1_prefix[57]``), whose instance's
nets were then routed again, and its third attempt ran its 64 passes. Its 532 markers (439
metal spacing, 48 shorts, 30 end-of-line keep-outs), most of them at clock gate outputs and
clock nets that the round had routed again beside the supply rails, stood unchanged from the
10th pass to the 64th; the second round's route cleared them. The final lane's first route spent 19
minutes in the last tenth of one pass with a single marker left, and ended with none.

Base lane sign-off
------------------

After round 3 the flow's extraction read setup -7.0 ps at SS (TNS -169.8 ps) and hold +7.7 ps
at FF. ``signoff run signoff/jtb_lane.toml -D variant=base --record -j 4`` at commit d080286
(about 22 minutes)::

  SIGNOFF FAIL jtb_lane-base (not signed off): 24 passed; failed: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  fail setup/func/SS: -0.00704 ns (at least 0), u_tape_bank.tail_slot[1]$_SDFFE_PN0P_/QN to
    u_tape_bank.u_current.data_out[201]$_DFFE_PP_/D; 49 of 17745 endpoints miss, by 0.1698 ns in all
  fail slew/func/SS: 19 pins over; worst place13637/A 0.4979 ns (at most 0.25), hold19432/A
    0.4546 ns (at most 0.25)
  fail slew/func/TT: 102.99 ps (at most 60), u_record_store.g_close_queue[5].u_entry.data_out[41]$_DFF_P_/CLK;
    22 of 8258 pins over

Hold, DRC, LVS, equivalence, the RTL check, IR drop, crossings, the bench (16 items),
gate-level simulation, coverage and mutants passed. The worst setup path runs from the tape
bank's tail slot through about twenty gates (OR4 and OA211 chains, two rebuffer cells and two
placement buffers) to the current row register's data input, whose gated clock arrives at
1,252.6 ps in the report's second cycle. The slew pins and the clock pins over 60 ps at TT are
on nets that the rounds routed again. The rows ``jtb_lane-base:slack``, ``:electrical`` and
``:clocks`` stand in ``signoff/pending``. ``runs/img/jtb_lane-base-6_final.png`` (``make image
LEVEL=jtb_lane VARIANT=base STAGE=eco``) shows the lane after round 3.

Final lane sign-off
-------------------

``signoff run signoff/jtb_lane.toml -D variant=final --record -j 4`` at commit 2b88d1d, after
the final lane's two rounds (about 25 minutes)::

  SIGNOFF FAIL jtb_lane-final (not signed off): 24 passed; failed: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  fail setup/func/SS: -0.016939 ns (at least 0), u_bracket_matcher.u_local_stack.resident[1]$_SDFF_PN0_/QN
    to u_record_store.g_sram[1].u_sram.u_macro/wd_in[43]; 2 of 18791 endpoints miss, by 0.02482 ns in all
  fail slew/func/SS: 2 pins over; worst u_tape_bank.g_sram[2].u_sram.u_macro/wd_in[134] 0.3012 ns
  fail slew/func/TT: 96.473 ps (at most 60), u_record_store.g_close_queue[0].u_entry.data_out[27]$_DFF_P_/CLK;
    18 of 8781 pins over

The same checks pass as in the base lane. Setup misses on two endpoints only, the record
store's write data from the local stack, and the two slew pins are on tape SRAM 2's write data
and the buffer before it. The rows ``jtb_lane-final:slack``, ``:electrical`` and ``:clocks``
stand in ``signoff/pending``. The picture of the lane is
that after round 3, below.

Third round of the final lane
-----------------------------

The final lane's third round changed 27 cells and routed 76 nets to no marker, and the flow's
extraction then read setup 0.0 ps at SS and hold +9.9 ps at FF. Its first sign-off after it,
at commit 0fffbf3, passed slack and electrical but failed both, since their pending rows stood
with nothing failing under them, and kept clocks open on the same 18 clock pins at TT (96.4
ps). With those two rows removed, ``signoff run signoff/jtb_lane.toml -D variant=final --record
-j 8`` at commit e897ad8::

  SIGNOFF OPEN jtb_lane-final (not signed off): 26 passed; open: clocks; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults, record
  slew/func/TT: 96.421 ps (at most 60), u_record_store.g_close_queue[0].u_entry.data_out[27]$_DFF_P_/CLK;
    18 of 8781 pins over

Setup and hold are met at every corner and no pin is over the slew limit. The one open item
is the clock-pin slew at TT on 18 registers of the record store's close queue, behind their
entries' clock gates, which no ECO round resizes.

``runs/img/jtb_lane-final-6_final.png`` shows the lane after round 3.

Fourth round of the base lane
-----------------------------

A fourth base round, run with ``ECO_ROUNDS=4`` on the command line and not committed as a
setting, changed 60 cells and routed 202 nets to no marker, and the flow's extraction read
setup -6.7 ps at SS (TNS -153.3 ps) and hold +8.2 ps at FF, so the tape bank's current row
path does not close by further rounds. The base lane's sign-off above stands for its three
committed rounds.

Not run
-------

A sign-off of the base lane's fourth round. Neither lane's views have been read by a top
beyond placement.
