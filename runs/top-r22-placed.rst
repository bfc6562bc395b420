Top r22: both tops placed with ten drain buffer slots
=====================================================

Run top-r22 placed both tops at commit 8f6edba, whose tape writer has ten drain buffer slots
(commit 03d935c, ``runs/bench-partial-rows.rst``), against the placed views of the lanes laid out
again in this run's session (``make views LEVEL=jtb_lane VARIANT=V STAGE=3_place``, the lane RTL
and flow of lane-r19). Outline and floorplan are those of top-r21. Figures are from ``make place
LEVEL=jtb_top VARIANT=V``'s report at SS in func mode, on placement estimates; the cell count
excludes taps and the 12 macros.

============ =============== =============== =============== ===============
figure       top-r21 base    top-r22 base    top-r21 final   top-r22 final
============ =============== =============== =============== ===============
cells        133,010         136,670         145,108         150,434
cell area    22,754.1 um2    23,567.1 um2    24,461.9 um2    25,449.4 um2
utilization  24.65%          25.53%          26.50%          27.57%
SLVT         4.6%            3.7%            4.3%            4.0%
setup at SS  -2.1 ps         -26.6 ps        -5.9 ps         -30.1 ps
TNS at SS    -8.6 ps         -1,471.0 ps     -119.4 ps       -1,444.3 ps
hold at SS   +11.6 ps        +11.6 ps        +11.7 ps        +11.5 ps
============ =============== =============== =============== ===============

The worst paths start at lane 0's east drain data registers beside the lane and end in the
drain buffer: ``g_lane[0].u_east.writer_drain_data[202]`` to
``u_writer.u_drain_buffer.g_head[0].g_select[3].held[23]`` in the base (arrival 974.3 ps) and
``writer_drain_data[270]`` to ``g_row[7].stored[286]`` in the final (971.4 ps). With ten slots
the landing word drives ten slot rows and each parity's head selects from five, so the landing
path has more load than at top-r21, whose worst final path was the same path at -5.9 ps. Part
of the loss may also come from the lanes' placed views of this session, which were not compared
with lane-r19's. The floorplan check and the tree stage were not run.

``runs/img/jtb_top-final-3_place.png`` (``make image LEVEL=jtb_top VARIANT=final STAGE=3_place``)
shows the final top of this run placed.
