Top r21: both tops placed with the tape writer's lane pair mend
===============================================================

Run top-r21 placed both tops at the RTL of commit a114d3f, whose tape writer sends the second
row of a cycle only from the other lane pair (commit d61f898), against the placed views of run
lane-r19's lanes. The outline and floorplan are those of top-r20 (401.328 x 496.8 um). Figures
are from ``make report LEVEL=jtb_top VARIANT=V STAGE=3_place`` at SS in func mode, on placement
estimates. The cell count excludes taps and the 12 macros and includes ties and buffers.

============ =============== =============== =============== ===============
figure       top-r20 base    top-r21 base    top-r20 final   top-r21 final
============ =============== =============== =============== ===============
cells        133,842         133,010         145,704         145,108
cell area    22,845.1 um2    22,754.1 um2    24,558.6 um2    24,461.9 um2
utilization  n/a             24.65%          n/a             26.50%
SLVT         n/a             4.6%            n/a             4.3%
setup at SS  -0.9 ps         -2.1 ps         -1.3 ps         -5.9 ps
TNS at SS    -2.3 ps         -8.6 ps         -2.2 ps         -119.4 ps
hold at SS   +11.7 ps        +11.6 ps        +11.7 ps        +11.7 ps
============ =============== =============== =============== ===============

The placement's setup repair began at -313.3 ps in the final top and ended at -5.9 ps. The
final top's worst path runs from lane 0's east drain data register
(``g_lane[0].u_east.writer_drain_data[143]``) through three wire repeaters to the drain
buffer's base add, a carry chain of six MAJx2 cells, into
``u_writer.u_drain_buffer.g_row[2].stored[158]``. The base top's worst endpoints are the
reset tree's copies (``u_reset_tree.g_copy[9].stage``), at -2.1 ps.

The floorplan check passes in both revisions (``make check-floorplan LEVEL=jtb_top
STAGE=3_place``): outline, macro pin edges, keep-outs, 1,256 pins on their sides, M7 as the top
layer, and eight chains of 3,888 to 4,046 cells in the base and 4,135 to 4,290 in the final.

``runs/img/jtb_top-final-3_place.png`` (``make image LEVEL=jtb_top VARIANT=final
STAGE=3_place``) shows the final top placed: the four lanes in the middle column, the staging
SRAMs in the west column, the stack SRAMs at the east edge and the top's logic densest in the
east column beside the lanes.

Not run: the tree stage and everything after it, which take the routed lanes' views. Lane-r19's
ECO rounds, which give them, had not ended when the session's time for top-level stages ran out.
