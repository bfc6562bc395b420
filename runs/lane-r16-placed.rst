Lane r16: both revisions placed with the tape bank mends
========================================================

Run lane-r16 placed both lanes at commit 3a44f72, whose lane RTL has the tape bank mends of
commits ced601a (patches to one SRAM word gathered into one read-modify-write) and b9fcf90 (a
drain queue of twelve reads), with the flow and outline of runs lane-r15 and lane-final-r7
(``make place``, then the placed views).

========================== ================= ================= =================
figure                     lane-final-r6     lane-r16 final    lane-r16 base
                           final, placed
========================== ================= ================= =================
cells                      53,836            55,308            51,782
cell area                  7,579.9 um2       7,819.0 um2       7,256.8 um2
utilization                54.7%             56.42%            52.36%
setup at SS (placement)    -0.8 ps           -1.4 ps           -4.1 ps
hold at SS                 +11.3 ps          +11.7 ps          +11.4 ps
SLVT                       n/a               9.0%              6.2%
========================== ================= ================= =================

The final lane's cell area grew by 3.2% over lane-final-r6's placement, where the base lane's
synthesis had shown +1.3%, and the floorplan check fails on it::

  FAIL utilization: 56.4% of 13860 um2 (target 52 to 56%)

Every other item of ``make check-floorplan LEVEL=jtb_lane VARIANT=final`` passed (outline, macro
pin edges, keep-outs, pin sides, routing layers, eight scan chains of 1,096 to 1,100 cells). The
base lane's check passes at 52.36% (CI at commit 08bb9f3). The outline is fixed by the final
netlist at 54% and shared by both revisions, so the miss stands in ``signoff/pending``: the
requirement's 54% for the final lane is not met by this netlist. Neither the area that the
gather register and the longer drain queue add nor the placement's own repair buffers were
broken down in this run.

Tree stage
----------

Both lanes' tree stage (``make final`` from the placement) then failed in its last
legalization, after the hold repair::

  [INFO RSZ-0032] Inserted 4131 hold buffers.
  [INFO DPL-0035]  u_tape_bank.drain_queue\[59\]$_DFFE_PP_
  [INFO DPL-0035]  u_input.g_entry\[7\].entry_data\[8\]$_DFF_P_
  ...
  [ERROR DPL-0036] Detailed placement failed.

The base lane left 9 instances unplaced, 8 of them registers of the lane's input entries at the
west edge and one of the new drain queue entries; the final lane, after 4,149 hold buffers,
left 92: 37 delay cells of the hold repair, 23 input entry registers, 4 compactor registers
and 28 other cells. The tree stage's padding is that of lane-final-r6 and lane-r14, whose
placements passed it with 4,380 hold cells; with about 3% more cells, the west zone, where the
chunk inputs' hold cells gather beside the input entries, has no room left for them. Neither
lane went on to its global route. The stage's density or padding at the west zone, or the hold
cells' place at the chunk inputs, must change before the lanes are laid out again; none of
these was tried.
