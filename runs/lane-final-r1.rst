Lane final r1: the final revision from its placed database to sign-off
======================================================================

The final lane was placed at run lane-r5 in the base's outline and pins, at 53.85% against
the base's 49.86%. Its first tree stage stopped in the legalization that follows setup and
hold repair::

  make LEVEL=jtb_lane VARIANT=final eco

  Total cells:                   59063
  Diamond Move Failure:             59
  Rip-up and replace Failure:       40
  Total Placement Failures:         73
  [ERROR DPL-0036] Detailed placement failed.
  Error: cts.tcl, 90 DPL-0036

Cause
-----

The 73 cells stand in three corners of the core. Most are ``u_input.g_entry[*].entry_data``
registers in the south-west corner of the west zone (x 2.4 to 18.2 um, y 2.2 to 11.6 um) and
in its north-west corner (y 100.2 to 101.3 um), and the rest are the output buffers of
``drain_data[450]`` to ``drain_data[491]``, three ``u_chunk_totals`` registers and their
neighbours in the north-east corner, where the east pins reach up to y 101 um. There is no
blockage near them, and the rows run to the core's edge. The legalizer searches 500 sites and
100 rows (27 um) in each direction, so at a corner only a quarter of its window lies in the
core.

``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1`` pads every cell by one site on each side, and the
pads of two neighbours add up. In ``3_place.odb`` of the final lane, 21,412 pairs of
neighbours stand exactly two sites apart, and none closer. Global placement reserves nothing
for the pads (``-pad_left 0 -pad_right 0``). With the final netlist it had no free area to
spare in the first place::

  [INFO GPL-0019] Utilization:                    64.125 %
  [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
  Automatically adjusting to uniform density 0.6500.

The base placed at 59.2% and kept its 0.62. The tree then added 1,722 clock buffers and
loads, setup repair 153 buffers and 16 clones, and hold repair with the delay-cell pass 4,505
hold cells, 1,988 of them in the west zone.
The share of the rows that cells and their pads take in 27 x 27 um windows at the corners of
the core, and in the whole west zone (x 2.2 to 32.0 um):

============ ============ ============ ================ ================ ================
window       base,        final,       base, after      final, after     final, after
             placed       placed       tree, two sites  tree, two sites  tree, one site
============ ============ ============ ================ ================ ================
south-west   77.5%        83.4%        93.5%            98.6%            91.0%
north-west   74.6%        82.0%        88.3%            96.6%            88.3%
north-east   78.3%        86.9%        89.7%            101.5%           93.1%
west zone    73.4%        79.8%        85.5%            92.5%            85.0%
============ ============ ============ ================ ================ ================

The base figures after the tree are those of lane-r8's tree stage, which legalized with a
largest move of 37.4 um. The final figures after the tree are counted on this run's repaired
database. With two free sites between neighbours the corner windows of the final lane are
full, and with one they come back to about the base's level.

Fix
---

A free site beside every cell is what the padding was added for at lane-r5, to keep M2
end-of-line spacing clear between hold cells, and one site between two neighbours gives that.
The final revision now legalizes from the tree on with the pad on the left side only, so that
each cell keeps one free site on its left and the next cell's pad gives one on its right.

The base is signed off, so the change applies to the final revision alone. The Makefile
reads ``flow/$(LEVEL)/$(VARIANT).mk`` where one exists, and ``flow/jtb_lane/final.mk`` gives
the final lane's stages from the tree on a hook of their own (``flow/jtb_lane/final_tree.tcl``),
which sets the one-sided pad, legalizes the tree once and then runs the lane's usual tree hook.
The same file sets ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0`` for the stock flow from the tree
on, since global route and the ECO round set the pad symmetrically from it, and would then
move every cell that stands one site from its neighbour. The few cells that those two stages
add are therefore placed without a pad. The file is an input of the final's tree stage only.
Every stage checksum of the base lane was computed again with the changed Makefile and came
out unchanged.

Results
-------

The tree stage then placed every cell. The legalization after the tree moved no cell more
than 6.6 um, and the one after repair 38.5 um, with a 9% longer wire estimate::

  Total cells:                   59089
  Total Placement Failures:          0
  max displacement           38.5 u

Figures of the flow's own report (``make report``) at each stage, on placement estimates up
to global route and on the flow's extraction after detailed route:

=========================== ============ ============ ============ ============ ==========
stage                       WNS, SS      TNS, SS      hold, SS     hold, FF     overflow
=========================== ============ ============ ============ ============ ==========
4_cts, attempt 1 (session)  -54.8 ps     n/a          n/a          -51.4 ps     n/a
4_cts                       -122.8 ps    -7,243 ps    +15.0 ps     -26.0 ps     n/a
5_1_grt                     -61.6 ps     -112 ps      +15.0 ps     -23.2 ps     0
5_route (extracted)         -53.1 ps     -1,153 ps    +9.0 ps      +6.0 ps      0
=========================== ============ ============ ============ ============ ==========

Attempt 1's figures are those of its repair session before the failed legalization. Most of
the tree stage's loss came with the legalization: the repair session ended at -49.7 ps, and
the report of the legalized database reads -122.8 ps on the fan-out of
``u_input.read_pointer[1]``. Repair on the global-route wires brought it back to -61.6 ps on
five endpoints. The two worst are clock gating checks of the tape bank, whose gates hang on
the short ``clk`` tree (clock at 134 ps) while the registers that drive their enables sit on
``clk_regs`` (362 ps)::

  Endpoint: u_tape_bank.u_current.u_gate.u_cell
          (rising clock gating-check end-point clocked by clk)
   3.8 1116.6 ^ u_tape_bank.u_current.u_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
         -61.6   slack (VIOLATED)

  Endpoint: u_tape_bank.u_skid.u_gate.u_cell
         -43.3   slack (VIOLATED)

Detailed route at eight threads ended with no marker after seven passes in 67 minutes
(30,456, 5,840, 5,240, 330, 46, 6 and 0 markers), against 69 minutes and 25,008 markers after
the first pass for the base at lane-r8. On the extracted wires the worst setup paths are the
fan-out of ``u_input.read_pointer[1]`` into ``u_compactor.held_data`` (-53.1 ps) and the two
clock gating checks (-47.6 ps and -35.9 ps), and 64 pins exceed the 250 ps slew limit, by up
to 55 ps.

ECO stage
---------

The repair session of the ECO round ran on the extracted wires of ``6_final.odb`` in three
minutes. It clocked each tape SRAM later through a buffer ahead of its clock pin (BUFx4 on
every SRAM, inputs then at +25.5 to +32.3 ps), sized 137 drivers of slow nets and put 11
repeaters on nets that sizing could not mend, resized 270 cells for setup and added 100 hold
cells and one delay cell, at ``scan_lockup_4_entry``. Legalization moved no cell more than
23.6 um. The session's figures after the edits::

  worst slack max -46.69
  worst slack min 10.01
  final | 0 | 270 | 0 | 0 | 0 | +0.0% | -46.695 | -1215.2 | -74.9 | 3 | u_tape_bank.u_current.u_gate.u_cell/ENA

Setup is left on three endpoints, the two clock gating checks among them, which sizing alone
cannot reach. The round's routing session, which routes the whole block again from its
guides, was terminated by a signal from outside in its fourth pass (30,381, 6,083 and 5,029
markers after the first three), 53 minutes in, while a detailed route of the top shared the
machine (the lane's router at 21.6 GB, the top's at 26 GB, of 47 GB). The stage therefore
wrote no database, and ``final.odb`` and ``final.gds`` are still those of the final stage.

Sign-off
--------

With no ECO database in time, the sign-off ran on the final stage's database, without
``--record`` so that its figures do not stand for the lane's::

  signoff run signoff/jtb_lane.toml -D variant=final -j 5 --out <work folder>/signoff-final/jtb_lane

  SIGNOFF FAIL jtb_lane-final (not signed off): 19 passed; failed: gatesim, equiv, rtl, power,
  ir, slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals,
  faults

Routing, DRC, LVS, clocks, crossings, bench, coverage and mutants pass. The failures:

=========== ===============================================================================
check       result
=========== ===============================================================================
slack       setup -53.1 ps at SS, ``u_input.read_pointer[1]`` to ``u_compactor.held_data[14]``,
            97 of 18,257 endpoints, 1.153 ns in all; hold met at every corner (+6.0 ps)
electrical  64 pins over the 0.25 ns slew limit at SS, worst 0.3055 ns (15 at TT, 14 at FF)
equiv       ``u_tape_bank.g_sram[1].u_sram.u_macro/clk`` differs from the synthesized netlist
gatesim     12 of 24: all twelve tests pass on the synthesized netlist and fail on the final one
power, ir   the activity run fails with the gatesim workload, so there is no figure
rtl         63 of 8,704 registers (``u_bracket_matcher.base_count[*]`` and others) and the SRAM
            clock of the equiv row
record      no row in ``runs/signoff.csv``, since the run was made without ``--record``
=========== ===============================================================================

Slack and slew are the misses that the ECO round repairs. The equiv and gatesim failures are
one fault of the tree stage. It hung tape SRAM 1 on ``clknet_leaf_22_u_tape_bank.u_current.gated_clk``,
a leaf behind the tape bank's clock gate, so the SRAM is clocked only when that gate is open.
``flow/lib/sram_clocks.tcl`` picks leaves by the pattern ``clknet_leaf_*_clk``, which the
gated leaves that end in ``gated_clk`` also match. Their loads are registers, so the leaf test
passes them, and the ECO round keeps such a leaf as well. In the base the nearest leaf of
every SRAM happened to be one of ``clk_regs``. Since equiv finds this pin to be the only
difference between the synthesized and the final netlist, and every test passes on the
synthesized one, the gate-level failures follow from it. The rtl check's 63 registers follow
from the same pin. Every one of them reads slot 0's depth in the bracket matcher's group
register (``group_register[74]`` and its copy ``group_item_depth[0]``), which is always 1 and
has no reset, so synthesis ties it to 1. The check's first reading of the RTL keeps these bits
as registers that start at 0. Its second reading folds them as synthesis does, but it is used
only when it finds no other difference, and the SRAM clock is one. On the placed database,
which has no clock tree, the rtl check passes with the same RTL and netlist. The lock
check found no locked limits beside this work tree and was not applicable.

What was not run
----------------

The ECO stage did not finish, so the final lane has no ECO database, no views (``make views
STAGE=eco``) and no sign-off of its ECO database. The flow's own report of the final stage
was not run, since the sign-off timed that database. Left for the next run:

- the SRAM clock leaves matched by the exact name ``clknet_leaf_<n>_<net>``, for the final
  revision only, or for both once the base is rebuilt;
- the two tape-bank clock gates (``u_tape_bank.u_current.u_gate``, ``u_tape_bank.u_skid.u_gate``)
  clocked later, as the ECO round does for the tape SRAMs: they take their clock at 134 to 144 ps
  on the short ``clk`` branch, while the registers that drive their enables sit at 362 ps;
- the ECO stage again, on a machine without a second detailed route in memory.
