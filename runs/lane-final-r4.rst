Lane final r4: the west zone's clock buffers spread, routed and repaired
=======================================================================

Cause
-----

The detailed route of lane-final-r3 stalled in one spot of the west zone. Its report after
pass 15 had 447 markers, 428 of them in x 14 to 24 um, y 14 to 24 um, mostly end-of-line
keep-outs and shorts on M2 to M5. The spot holds the compactor's rank multiplexers (OA22x2,
OA222x2, NAND2x1) and, at x 19 to 22 um, y 14 to 17 um, ten BUFx12 tree buffers of five
input entries' gated clocks (``clkbuf_4_4__f`` and ``clkbuf_4_5__f`` of
``u_input.g_entry[3..7].u_raw_gate``), which the tree builder had put on the same branch
points. Counted on the global route databases, with fillers, taps and decaps left out:

================ ========== ============ =========== ==================
window 10 x 12 um cells      cell area    pins        BUFx12 buffers
================ ========== ============ =========== ==================
lane-final-r1    714        98.3 um2     4,011       22
lane-final-r3    772        101.1 um2    4,411       38
lane-final-r4    705        95.5 um2     3,939       25
================ ========== ============ =========== ==================

Global placement could not spread the zone by itself. It raised its own target density
from 0.62 to 0.65 at the start (GPL-0302, too low for the free area), and each
routability iteration raised it again instead of spreading cells, up to 0.79, since no
filler area was left to give up for the inflated cells.

Fix
---

The final revision's tree stage (``flow/jtb_lane/final_tree.tcl``) legalizes the tree once
with two free sites each side of every tree buffer and one site left of every other cell.
Kept through the repairs, the wider pad left two registers unplaced after 4,380 hold cells
(DPL-0036), so the repairs' legalizations go back to the one-site pad. The run also starts
from synthesis, since the base revision's tape bank change moved the text of the module that
both revisions share; the final netlist's logic is the same.

The ECO stage now runs two rounds (``ECO_ROUNDS``): after the first, sign-off found 23 slew
pins over the limit and three hold misses of up to 4.8 ps at FF, all on write data of tape
SRAM 2.

Results
-------

Detailed route converged in nine passes (29,993, 5,677, 4,917, 382, 56, 4, 2, 2 and 0
violations), against lane-final-r3's 543 after pass 19. The flow's figures at SS, on
placement estimates up to global route and then on its own extraction:

=============================== ============== ==============
figure                          lane-final-r1  lane-final-r4
=============================== ============== ==============
setup, global route             -61.6 ps       0.0 ps
hold, global route              -23.2 ps       +10.0 ps
setup, routed                   -53.1 ps       -36.9 ps
hold at FF, routed              +6.0 ps        +4.0 ps
ECO round 1, repair session     -46.7 ps       0.0 ps, hold +10.0 ps
ECO round 1, routed again       not routed     0.0 ps, hold -4.8 ps
cells                           59,463         60,697
=============================== ============== ==============

The first round's route converged in ten passes (30,524, 5,853, 4,932, 312, 75, 18, 2, 1, 1
and 0). Sign-off on that database (``signoff run signoff/jtb_lane.toml -D variant=final
--record``) gave SIGNOFF FAIL with 20 checks passed:

- setup met at every corner in both modes (0 ns at a scan lockup latch), hold -4.8 ps at FF
  on 3 of 18,251 endpoints, from the tape bank's deferred queue into
  ``g_sram[2].u_sram.u_macro/wd_in[225]``;
- slew over 0.25 ns on 23 pins, worst ``_55848_/B`` at 0.290 ns (SS) and 0.303 ns (FF);
- equiv, rtl, gatesim, power, ir and record failed only on their pending rows from
  lane-final-r1, whose faults this run no longer has: the SRAM clock leaf is mended, so equiv
  and rtl pass, the gate-level simulations pass, and so do the activity and drop runs.

The second round's repair session read 0.0 ps and -4.8 ps of hold and ended at 0.0 ps and
+10.0 ps (77 instances changed). Its route from guides was killed by the kernel in its second
pass, when the machine ran out of memory with the base lane's route and a testbench build
beside it, and was not run again in the session. The final lane's database is therefore the
first round's, with the figures above, until the stage runs its two rounds.
