Top r13: where setup went after the tree, and the staging SRAMs' hold
=====================================================================

Two questions about run top-r13 were answered on its own databases, in OpenROAD sessions
with the flow's libraries, ``constraints/jtb_top.sdc`` in func mode with the tree marked
built, and the lane views of lane-r10. Those sessions reproduce the stage reports: -101.6 ps
on ``4_cts.odb`` (placement estimates), -228.7 ps and -247.3 ns on ``5_1_grt.odb`` (its stored
global routes), and the sign-off's -348.3 ps and -383.8 ns on ``6_final.odb`` with its SPEF.
Only SS was timed for setup and only func mode was read.

Setup from the tree to the routed top
-------------------------------------

The 20 worst routed endpoints keep their launch and capture registers at every stage:

====================================== =================== =========== ==========
family                                 routed              5_1_grt     4_cts
====================================== =================== =========== ==========
feed 3, ``head[0]`` to ``lane_data``   -348.3, -297.2      -228.7      +38.9
lane 2 drain ``[251]`` to drain rows   -293.8 to -256.6    -141.1      +42.7
lane 3 drain ``[507]`` to drain rows   -266.6 to -250.6    -158.0      +29.7
====================================== =================== =========== ==========

Summed over the 20 paths the loss is 6,053 ps. The extracted wires take 5,688 ps of it, in
about equal parts as slower drivers under the larger load and as wire delay. On the worst
path an OR3x1 drives a net of 58 um half-perimeter routed over 164 um, and its load grows from
an estimated 10.1 fF to 35.5 fF. The 24 nets over 20 um on these paths are routed at 1.51
times their half-perimeter. The clock balance after global route moves launch and capture
arrivals by about 100 and 85 ps. No hold cell lies on the 20 paths, and among all 5,458
failing endpoints 51 carry one.

The tree stage's setup repair could not see these paths: on placement estimates 530 of the
5,458 routed failures failed, about 109 ps too optimistic on average. Global-route wires saw
4,412, 35 ps optimistic. Sizing the worst path's cells in place on the extracted wires takes it
from -348.3 to -98.1 ps, and to +14.6 ps with SLVT cells. The lane 2 drain family is
structural (18 levels, 741 um travelled between registers 94 um apart) and gets only to
-222.4 ps. The lane east edge registers also drift from their lanes (lane 3's at a median
y of 283 um, with the lane at 26 to 130 um).

The top's next run therefore repairs setup once more on global-route wires after the clock
balance, with the clock gates' enables held as in the tree stage's repair. The drain family
needs a cut in the RTL, whose report line is
``g_lane[2].u_east.writer_drain_data[251] to u_drain_buffer.even_pending[3]: -293.8 ps, 18
levels``.

Staging SRAM hold
-----------------

Staging SRAMs 0 and 2 share 550 writer registers, and SRAMs 1 and 3 another 550. With the
hold cells at their inputs taken out of a copy of ``5_1_grt.odb`` (417 cells at 371 pins,
each pin put back on its source net inside an incremental global route), the slack at
top-r13's clocks is:

====== ================= ============== =================== =========================
SRAM   write data hold   pins under     read data hold      input setup SS, data /
       FF                +10 ps         SS                  ``delay_valid``
====== ================= ============== =================== =========================
0      +52.2             0              +10.5               +63.4 / -83.9
1      -23.1             111            +49.0               +124.3 / +144.1
2      -47.1             243            +39.3               +325.0 / -20.5
3      +43.8             4              +43.2               +185.8 / -150.2
====== ================= ============== =================== =========================

Moving an SRAM's clock earlier on its own chain cannot close this. The SRAM views are typical
only, so the read data's clock-to-output (218 ps) is the same at SS and FF, and along the
chain the FF arrival moves only 0.55 times as far as the SS arrival: each picosecond of input
hold at FF costs about two of read-data hold at SS. The earliest writer branches, the delay
and intake gates' clones, lead SRAM 2's clock by 52 to 70 ps at FF. Hung on the tap that
clocks most of its writers and readers, with one BUFx12 at the pin and 3, 5, 7 and 2 BUFx2
ahead of it, the four SRAMs kept every data and read-data setup path above +25 ps at SS and
the pins under +10 ps of FF hold fell from 362 to 64. Delaying the early writer branches
instead only moves the hold upstream, to about 1,000 writer data pins.

The select net ``u_distributor.delay_valid`` (1,032 pins) misses setup into three of the
SRAMs whatever their clock, and needs a repair of its own.

Trials on the global route database
-----------------------------------

Both fixes were tried as flow scripts on the same ``5_1_grt.odb``, on a working branch that
has not joined the flow:

- SRAM hang by count. Each staging SRAM hung on the tap that clocks most of the registers
  that write its inputs or read its outputs. The 1,024 readers outweigh the 550 writers, so
  the rule picked taps 0_4, 0_4, 0_3 and 0_3 where the study above had 0_8, 0_5, 0_3 and 0_1.
  With 4, 3, 7 and 3 BUFx2 ahead of each SRAM (read data kept above +15 ps of hold at SS),
  224 pins stayed under +10 ps of FF hold, SRAM 1 alone 167, against 362 at top-r13's hang
  and 64 for the study's taps. The rule needs the writers weighted first.
- Setup repair by threshold voltage swaps, with the clock gate enables held: -228.7 to
  -136.3 ps in 17 iterations, where the AXI writer's held W gate enable stopped it, and TNS
  -247.4 to -92.4 ns after 900 iterations and 621 swaps, with SLVT at 3.6% of cells before.
  The pass slowed to a few iterations a minute and was stopped at iteration 930, so its run
  time needs a bound before the flow uses it. The sizing pass after it was not run.

A flow run of the top with both scripts was started and stopped in its tree stage's setup
repair, which could not reach global route in the session while two lane routes held the
machine.

What was not done
-----------------

Neither change has been through the flow yet, hold was read at FF in func mode only, and the
figures with the SRAMs moved rest on delay cells placed beside the pin by hand and legalized.
The RTL cut in the drain buffer was not written.
