Top r17: the clock trunk around the lanes, and setup repair on global-route wires
================================================================================

Run top-r17 takes the final top of run top-r16 (placed at commit ac7ba45; its placement
stages' inputs are unchanged) through the tree and global route again, against the views of
the final lane's ECO database (run lane-final-r5, ``make views LEVEL=jtb_lane VARIANT=final
STAGE=eco``). Figures at SS are the slow corner, at FF the fast one, in func mode.

What top-r16 showed
-------------------

Top-r16's global-route report (-271.7 ps) had its worst paths launched from registers whose
clock came through two trunk spans of 237.7 and 319.2 ps. The trunk's repeaters were spaced
along straight lines between its nodes, so a span that crossed the lanes, where no cell can
stand, ran about 250 um without a repeater; the tree builder's ``-repair_clock_nets`` then put a
BUFx12f and a BUFx6f (``wire61216``, ``wire61217``) beside the far end of each, which did not
shorten them. Clock delay in wires does not scale from SS to FF as the lanes' own trees do,
and that top's hold from the lanes into the east edge drain registers failed by 203.6 ps at FF.

Changes
-------

- Commit f003440 (``flow/jtb_top/clock.tcl``): each trunk wire takes the cheapest of two L
  shapes and four Z shapes through the corridors beside the lanes' stack (the strips north
  and south of it, the columns west and east of it), where a unit of length over the lanes,
  their channels or an SRAM counts ten times, and its repeaters stand every 80 um along that
  path, none over an obstacle. The tree's choice of parent uses the same path length. On the
  placed final top, in a trial outside the flow with the trunk alone on placement estimates,
  the latest tap's input moved from 606.6 to 537.3 ps at SS and lane 3's clock pin from
  421.2 to 379.9 ps, with 89 trunk buffers instead of 68.
- Commit 3f8f111 (``flow/lib/report.tcl``): a stage report on placement estimates now
  estimates clock wires on M5, as the flow does from the tree on. With the platform's estimate
  (51 ohm/um against 19) the report read this run's tree stage at -169.0 ps (TNS -209.2 ns);
  on M5 it reads -113.2 ps (TNS -16.6 ns), as the flow's repair session ended.
- Commit 2d09023: the global-route stage's report times the stage's stored global routes. On
  lane-r13's global-route database at SS, placement estimates read -10.1 ps, the stored global
  routes -74.1 ps, and the routed lane -93.1 ps. Top-r16's -271.7 ps and earlier global-route
  figures were read on placement estimates with the platform's clock estimate, so they do not
  compare with the figures below.

Tree stage (flow at f003440)
----------------------------

================================ ============= =============
figure                           top-r16 final top-r17 final
================================ ============= =============
balance target at the tree       781.5 ps      701.8 ps
delay buffers in the branches    1,026         845
setup at SS before the repair    -344.9 ps     -338.8 ps
setup at SS after the repair     -118.9 ps     -113.8 ps
TNS after the repair             -40.6 ns      -16.6 ns
hold at SS / FF (stage report)   n/a           -127.4 / -152.1 ps
================================ ============= =============

The lanes' views give an insertion of 237.3 to 406.6 ps at SS (aimed at 322 ps), against
237.1 to 326.2 ps in the views of the routed lane before its ECO. The repair stops, as before,
on the AXI writer's W gate enable (``u_writer.u_axi_writer.u_w_gate``), a clock gating check
whose enable is held: the next worst are the W gate's first clone (-98.9 ps), a drain buffer row
gate (-86.5 ps) and two hold buffer gates (-79 ps), all clock gate enables.

The base top's tree stage ran at commit 4c9c90d against the base lane's ECO views (run
lane-r13): its lanes' insertion reads 231.7 to 422.7 ps at SS (aimed at 327 ps), the balance
target was 713.9 ps with 830 delay buffers, and its setup repair took -276.0 ps to -123.4 ps
(TNS -15.2 ns, 1,006 endpoints left) in 4,771 s, against the final top's 3,496 s and 716
endpoints left.

Global route without setup repair (flow at f003440)
---------------------------------------------------

On global-route wires the taps' inputs spread over 703.7 to 871.5 ps at SS, 168 ps where the
tree stage's estimates had balanced them; the first balance added 298 delay buffers to bring
them to the latest, and the second 544 more to bring the gated branches, register trees and
lane pins to 886.4 to 934.0 ps. Slew repair found 1,746 violations and inserted 2,852 buffers.
The stage report on its global routes:

================================ =============
figure at global route           top-r17 final
================================ =============
setup at SS                      -421.4 ps
TNS at SS                        -274.9 ns
hold at SS                       -31.2 ps
hold at FF                       -62.2 ps
clk insertion at SS              511.5 to 980.9 ps
clk insertion at FF              294.2 to 635.3 ps
cells                            179,404
================================ =============

The worst paths run from a lane feed's head pointer into its lane data register
(``u_distributor.g_feed[1].u_feed.head[0]`` to ``lane_data[101]``, -421.4 ps). The head bit
selects among the feed's four 256-bit entries for each of the 128 lane data bits, and its
register's output takes 225.6 ps and the INVx2 after it 313.7 ps into the routed load. The
launch register is also clocked 111 ps after the capture register, the one in tap 0_3's
register tree and the other in tap 0_5's. The same family was at +38.9 ps on the tree stage's
estimates at top-r13 and at -348.3 ps once routed.

Setup repair on global-route wires
----------------------------------

Setup is repaired in the global-route stage itself, after the balance and the slew repair,
by sizing, threshold voltage and pin swaps, with the clock gates' enables held as in the tree
stage (commit 4c9c90d, ``flow/jtb_top/route_repair.tcl``). As a trial on the database above
(four threads, the same command without the bound on TNS), it took the top from -421.4 ps to
-126.1 ps and TNS from -273.7 to -115.7 ns in 911 iterations and about 15 minutes, where it was
stopped; the held W gate enable stops its worst slack.

A later clock for the W gate (trial)
------------------------------------

The W gate's enable, ``beat_take``, comes from the ``wr_wready`` port within the port's
budget and fans out to the gate and its five clones, so that its clock gating check at each
gate's clock pin is the worst setup endpoint at every stage. As a trial on the database of the
global route without setup repair, five BUFx2 at the clock pin of each of the six gates moved
their clocks by about 100 ps at SS; the table gives the enables' setup slack and the worst
write port, at SS, on global routes:

================================ ========== ==========
figure                           as built   W gates later
================================ ========== ==========
``u_w_gate.u_cell`` enable       -158.6 ps  -71.1 ps
worst clone enable (180)         -150.1 ps  -56.9 ps
worst write output port          +118.4 ps  +80.0 ps
worst hold at SS                 -31.2 ps   -75.7 ps
================================ ========== ==========

The W data registers' outputs reach the write ports with room to spare, so the gates' branches
can run later than the balance target; the hold that this costs at SS (endpoints not traced
in the trial) falls to the stage's hold repair. The flow does not yet give a branch an offset
from the target, and the other gated families whose enables miss after the tree (drain buffer
rows, hold buffer entries, the AXI writer's entries) were not tried.

Global route with setup repair (flow at 4c9c90d)
------------------------------------------------

The final top's global-route stage ran again with the repair. Its balance repeated the run
above exactly (298 and 534 delay buffers in the first rounds, the same branch spreads), and
the repair began at -421.4 ps on 4,997 failing endpoints. WNS reached -124.3 ps, on the held W
gate enable, within its first few hundred iterations; TNS then fell slowly:

================= ========== ===========
iteration         WNS        TNS
================= ========== ===========
610               -124.3 ps  -167.9 ns
1,220             -124.3 ps  -131.2 ns
1,950             -124.3 ps  -92.8 ns
2,700             -124.3 ps  -69.8 ns
2,888             -124.3 ps  -47.9 ns
end               -123.7 ps  -16.7 ns
================= ========== ===========

The bound of a fifth of the endpoints did not bound its run time: the repair ended after
about 2,900 iterations at -123.7 ps with TNS -16.7 ns and 908 endpoints failing, and the
stage's repair script took 6,426 s, the whole stage 2 hours 14 minutes. Hold repair after it
left the session at -123.7 ps, TNS -24.6 ns and hold -86.6 ps. The stage's reports, one
corner each on the stored global routes:

================================ ============== ==============
figure at global route           without repair with repair
================================ ============== ==============
setup at SS                      -421.4 ps      -98.9 ps
TNS at SS                        -274.9 ns      -23.4 ns
hold at SS                       -31.2 ps       -86.6 ps
hold at FF                       -62.2 ps       -73.0 ps
clk insertion at SS              511.5-980.9 ps 506.8-975.6 ps
cells                            179,404        181,160
SLVT                             3.5%           4.4%
================================ ============== ==============

The worst setup paths are now the W gate's enables from ``wr_wready`` (-98.9 and -90.4 ps) and
the merge's record window into the global stack's entries (-84.9 ps); the feeds' head pointers
are off the list. The worst hold at FF runs inside the drain buffer, from its meta registers to
its expected chunk registers (-73.0 ps). Neither top was routed: with -99 to -124 ps of setup
and -87 ps of hold on global routes the timing is not near enough to start detailed routing,
and the stage's run time needs a bound that holds. The W gate's later clock (above) is aimed
at the worst endpoints and has not been through the flow. ``flow/jtb_top/setup_repair.tcl``
keeps its own list of the clock gates' enables, which ``flow/lib/clock_gate_enables.tcl`` now
gives to the global-route stage, so as not to change the tree stage's inputs while both tops
were in it.

Picture
-------

This run's picture of the final top's global route without setup repair was replaced by later
runs' at the same path (``runs/img/jtb_top-final-5_1_grt.png``, top-r19's now).
