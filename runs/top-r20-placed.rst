Top r20: both tops placed at the wider outline
==============================================

Run top-r20 placed both tops at commit 4c24d28's outline, 401.328 x 496.8 um, which grows with
the lane's by 6.48 um so that the east column keeps its 104.7 um, against the placed views of
run lane-r18's lanes (tape bank mends, 227.07 x 103.68 um). The top's RTL is that of top-r19.
Figures are on placement estimates at SS, func mode.

============ =============== =============== =============== ===============
figure       top-r19 base    top-r20 base    top-r19 final   top-r20 final
============ =============== =============== =============== ===============
cells        133,414         133,842         145,314         145,704
cell area    n/a             22,845.1 um2    n/a             24,558.6 um2
setup at SS  -2.9 ps         -0.9 ps         -46.6 ps        -1.3 ps
TNS at SS    -11.2 ps        -2.3 ps         -5.3 ns         -2.2 ps
hold at SS   +11.8 ps        +11.7 ps        +11.7 ps        +11.7 ps
============ =============== =============== =============== ===============

The floorplan check passes at both revisions (``make check-floorplan LEVEL=jtb_top
STAGE=3_place``: outline, macro pin edges, keep-outs, 1,256 pins on their sides, M7 as the top
layer, and eight chains of 3,888 to 4,046 cells in the base and 4,135 to 4,293 in the final).
The final top's worst path at top-r19, from lane 3's drain data to the drain buffer's head
select, no longer leads.

``runs/img/jtb_top-final-3_place.png`` (``make image LEVEL=jtb_top VARIANT=final
STAGE=3_place``) shows the four lanes in the middle column, the staging SRAMs in the west
column and the stack SRAMs at the east edge, with the east column's logic densest beside the
lanes.

Not run: the tree stage and everything after it, which need the routed lanes' views.
