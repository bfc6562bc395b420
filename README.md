# Kwidzyn-JTB

Kwidzyn-JTB is the JSON tape builder of a data-center parse accelerator. It reads a JSON
document over AXI4 at 64 bytes per cycle and writes a tape of 64-bit entries, one for each
scalar and bracket, with bracket matching across the whole document and, in the final
revision, element counts. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as a lane
partition `jtb_lane` placed four times under the top `jtb_top`, in two revisions, `base` and
`final`.

![The base top routed (run top-r13): four lanes under the M8 and M9 supply straps of the grid with 2 um straps every 10.8 um a rail, the scan outputs on the south edge under the last lane, the staging SRAMs and the distributor in the west column, the merge, the drain buffer and the tape writer in the east column, the global stack SRAMs at its east edge](runs/img/jtb_top-base-6_final.png)

**The design is not signed off.** Neither top is routed at this commit, and neither lane has
a sign-off of its present layout. The build folders of the earlier runs were lost with their
machine once more, so both lanes were laid out again from an empty build as run lane-r20
(`runs/lane-r20.rst`, lane RTL and flow of lane-r19): both reached detailed route without a
router marker, and the final lane's first ECO round routed to no marker, but no ECO round was
recorded as finished. Run lane-r19 (`runs/lane-r19.rst`) stopped in the same place. The last lane
sign-offs, of lane-r18, read SIGNOFF FAIL for the base lane (24 checks passed; setup -7.0 ps at
SS on 49 endpoints, 19 slew pins, 22 register clock pins over 60 ps at TT; commit d080286) and
SIGNOFF OPEN for the final lane (26 passed; open only on 18 register clock pins of the record
store's close queue at up to 96.4 ps at TT; commit e897ad8), both after three ECO rounds
(`runs/lane-r18.rst`). The lane RTL has not changed since.

The tape writer's drain buffer now has ten slots (commit 03d935c), so that its two-row read goes
at one row per cycle and a chunk that ends in a partial tape row costs no request cycle
(`runs/bench-partial-rows.rst`). Both tops were placed with it as run top-r22
(`runs/top-r22-placed.rst`): -26.6 ps in the base and -30.1 ps in the final at SS on placement
estimates, on the landing path from lane 0's east drain data into the drain buffer, against
-2.1 and -5.9 ps with eight slots (top-r21, `runs/top-r21-placed.rst`). Their tree stage waits
for the lanes' routed views.

Every layout result of runs before lane-final-r6, lane-r14 and top-r18 was lost with the build
folders of the machines that made them; the runs below were rebuilt from an empty build with
`make` at the commits that they name.

Ten RTL faults were found and mended in both revisions, each with a bench test that failed
before and passes after. The latest: the drain buffer's eight slots were all taken while the
writer requested a row in every cycle, so a chunk's partial last row went alone and W idled one
cycle in 17 on chunks of 63 and 65 entries in turn (61.93 bytes per cycle); ten slots give
64.00 on the rate run's four partial-row documents (commit 03d935c). Before it: with an empty chunk waiting beside the tape writer's chunk
queue, the two queued chunks could lie in one lane pair, whose last and first rows were then
requested in one cycle and landed together, so the job hung; the second row of a cycle now
comes only from the other lane pair (commit d61f898, tested by the `axi` run's empty chunk
documents under long write stalls). At the top, a START taking effect in the first ring cycle that sees a
core reset was dropped without ABORTED (commit 8e04f95). A lane pair waited for its last rows
before it moved to its other lane (c8d2207), and the tape writer took at most one patch every
third cycle (9253716), both starving W (`runs/bench-rate-faults.rst`). The merge's lane patch
queues of two entries let closes through at two in three cycles at eight leftovers a chunk
(8a10496), an empty chunk after a full one cost the writer a request cycle (c7f990b), and a
chunk's drain waited for every close of the next chunk, also those that could no longer reach
it (6414681). In the lane, the tape bank applied each patch as one read-modify-write, two
cycles on an SRAM, so a chunk's drain waited for its open patches and the 400-chunk workload
lost 112 R cycles once the banks had filled; patches to one SRAM word now share one
read-modify-write (ced601a), and the drain queue holds twelve reads (b9fcf90)
(`runs/bench-rate-limits.rst`).

The bench gives 64.00 bytes per cycle on the sustained workload, lengthened to 400 chunks so
that a steady loss would show, and on every document of the rate run, the partial-row documents
included, in both revisions. Two faults of the input rate are not mended. Periodic bursts of
leftover closes lose rate although they keep the requirement's average of eight leftovers a
chunk: 16 closes one chunk after their opens in one chunk of every 16 give 61.41 over 512
chunks, 24 closed two chunks later 56.77 over 256 chunks, and 48 closed eight chunks later 56.50
(burst run). The Throughput section still limits leftover closes to eight in a chunk, which
narrows the requirement. And two documents within every limit of the section read below 64:
chunks of 127 and 1 entries in turn (61.99) and chunks of 128, 128, 112, 2, 2 and 12 (58.66),
whose cause is not the slot count and has not been traced. The burst run records all of them.
The section states the read latency under which the rate holds as 56 cycles, which the `rate`
run checks from 16 starts.

The lanes' ECO rounds keep an earlier round's skew buffer for each skewed tape SRAM with its
routed wires, and the slew repeater pass takes driver pins (commit ab4020b); before that,
lane-r14's third round had read hold +10.0 ps in its session and -2.1 ps routed at tape SRAM 3's
inputs. The last lane layouts before the tape bank mends passed every design check of their
sign-off: the final lane (run lane-final-r7, `runs/lane-final-r7.rst`, commit d7ac68b) with
setup met and hold +3.9 ps at FF, the base lane (run lane-r15, `runs/lane-r15.rst`, four ECO
rounds, commit a85c94f) with setup met and hold +8.7 ps at FF, both SIGNOFF OPEN on the two
input rate goals that their lane RTL missed.

Run top-r20 (`runs/top-r20-placed.rst`) placed both tops at the wider outline of 401.328 x
496.8 um against lane-r18's placed views: -0.9 ps in the base (133,842 cells) and -1.3 ps in the
final (145,704). The tops' later stages were last run as top-r19 (`runs/top-r19.rst`), at the
old outline against lane-final-r7's views: the final top's tree stage ended its setup repair at
-103.3 ps (TNS -33.1 ns), stuck on the AXI writer's entry gate enables, and its global-route
stage read -142.7 ps at SS and hold -54.0 ps at FF after 32,017 hold delay cells, too far from
closed to start detailed routing; the base top's tree stage ended at -84.8 ps. The top's latest
routed run is still top-r13 (commit 4ee772b, `runs/top-r13-route.rst`, layout lost): setup
-348.3 ps at SS, hold -76.6 ps at FF, two shorts beside staging SRAM 2 and SIGNOFF FAIL with 19
checks passed.

## Targets and measured results

| Target (requirements) | Measured | Run |
|---|---|---|
| Tape equal to the reference model, both revisions | all bench runs pass in both revisions: `signoff run signoff/jtb_top.toml --only lock,design,bench` passed 16 of 16 bench items in the base at commit 0a035f3 and in the final at commit 2256010; its note reads that the runs took 44 s against 40 s, which slows gatesim and mutants | bench at commits 0a035f3 and 2256010; CI at commits 08bb9f3 and bc220c2 |
| 64 bytes per cycle on the sustained workload | 64.00 on the 400-chunk workload (`FIGURE input_bytes_per_cycle`, 3,199 cycles) and on each document of the rate run, the four partial-row documents included, and no cycle lost at 56 cycles of read latency from every start; not met on two documents within the section's limits (61.99 and 58.66) and on periodic close bursts that keep the requirement's average (56.50 to 61.41), all recorded by the burst run | bench `workload`, `rate` and `burst`, commits 0a035f3 (base) and 2256010 (final) |
| Summary at most 10 cycles after the chunk's last beat | 7 cycles, checked by an assertion on every chunk | lane RTL assertion, all bench runs |
| Lane about 26,000 cells (base) and 28,000 (final) | 51,915 and 55,092 placed, 57,872 and 61,246 routed, with the tape bank mends (lane-r18) | lane-r18 |
| Top's own logic about 21,000 cells (plan) | 133,842 placed cells in the base and 145,704 in the final, buffers, ties and taps included (top-r20); the size check counted 96,591 without buffers and ties at r3, against a ceiling of 54,000 | top-r20, top-r3 |
| 1.0 GHz at SS with 30 ps uncertainty and 5% OCV | lanes with the tape bank mends (lane-r18 sign-offs): base setup -7.0 ps at SS on 49 endpoints and 19 slew pins over after three ECO rounds; final setup and hold met at every corner and no slew pin over after three; lanes before the mends: setup met, hold +3.9 ps (final, lane-final-r7) and +8.7 ps (base, lane-r15) at FF; top: -0.9 ps (base) and -1.3 ps (final) placed (top-r20), -103.3 ps after the final top's tree repair and -142.7 ps on its global routes with hold -54.0 ps at FF (top-r19), routed -348.3 ps at SS and hold -76.6 ps at FF (top-r13 sign-off), -108.4 ps at FF with the lanes inside (flat timing, top-r13) | lane-r18, lane-final-r7, lane-r15, top-r20, top-r19, top-r13 |
| Each lane's clock pin ahead of the top's registers by the lane's insertion delay | registers of both levels within 604.3 to 1,009.7 ps at SS (skew 405.4 ps) and 346.9 to 606.5 ps at FF (259.5 ps) | `make flat-timing`, top-r13 with lane-r10 |
| Lane about 2:1, long axis east-west | 227.07 x 103.68 um (2.19:1) | lane-r18 |
| Lane utilization 54% final, near 50% base | 53.63% (final) and 50.19% (base) placed, floorplan check passed in both | lane-r18 |
| Die areas that follow from 54% in the final | lane 227.07 x 103.68 um (23,543 um2), top 401.328 x 496.8 um (199,380 um2, the east column 104.7 um beside the lanes) | lane-r18, top-r20 |
| Channels between lanes at most 12 um | 8.64 um | top-r5 |
| SLVT at most 32% of cells | 6.8% (base lane), 7.1% (final lane), 5.3% (top) | lane-r6, lane-r5 final, top-r5 |
| Lane M1 to M6, top M7, M8 and M9 for power | lane routed on M2 to M6, no router marker, sign-off routing passes (lane-r10, and both revisions at lane-r12 and lane-final-r4); top routed on M2 to M7 (M7 over the lanes), 2 router markers (shorts beside staging SRAM 2), DRC passes on the grid with M8 and M9 straps | lane-r10, lane-final-r4, top-r13 |
| Static IR drop 1.0% in a lane, 2.0% in the top | lane 0.50% VDD, 0.49% VSS (lane-r10 sign-off); top 1.54% VDD, 1.51% VSS on the grid with 2 um M8 and M9 straps every 10.8 um a rail and 16 um bump pads (top-r13 sign-off; top-r11 read 8.55% and 8.54%) | lane-r10 and top-r13 sign-off |
| Full scan, eight chains per level | lane: eight chains of 997 to 1,002 cells, flushed by the scan shift simulation; top: eight chains through the top's cells and the four lanes, 62,192 flops, flushed by the scan shift simulation | lane-r4, top-r10 |
| Final revision with counts off writes the base's tape | both compared with the same model tape in the bench | bench, both revisions |
| Same outlines and pins in both revisions | lane: outline and 908 pins equal; top: outline and 1,258 pins equal (`make compare-revisions STAGE=3_place`) | lane-r18, top-r20 |
| No control output unknown after each reset (four-state) | passes at both levels in both revisions | `make reset-sim`, commit cfa6fd6 |
| SIGNOFF PASS at every level, both revisions | lanes with the tape bank mends (lane-r18): final SIGNOFF OPEN, 26 checks passed, open on clock-pin slew at TT (commit e897ad8); base SIGNOFF FAIL, 24 passed, failed on slack (-7.0 ps), electrical and clocks (commit d080286); before the mends both lanes read SIGNOFF OPEN, 27 passed, open on the two input rate goals (lane-final-r7, lane-r15); top base: SIGNOFF FAIL, 19 checks passed (top-r13, commit 4ee772b); neither top routed at this commit | lane-r18, lane-final-r7, lane-r15, top-r13 |
| Line and branch coverage 90% at each level | lane 99.9% and 99.8% (base), 100% and 100% (final); top 99.7% and 99.3% (base), 99.8% and 99.3% (final); mutants 90% (control 95%) at the lane and 90% (control 80%) at the top | CI at commit 08bb9f3 (`signoff run --only lock,design,bench,coverage,mutants,goals`; coverage and mutants passed again at bc220c2) |

Figures rest on the SRAMs' typical-only timing view (derated 10%) and on an assumed 3 mW per
SRAM, so timing and power near the SRAMs are estimates. The runs are described in `runs/`,
with their table in `runs/runs.csv`. Post-route figures recorded before commit cbb2b54 were
timed on in-session extraction and are void (`runs/lane-r5-eco.rst`).

## What is closed and what is open

Closed: the specification and interface manual, the reference model and its test documents,
the full RTL of both levels and both revisions, the self-checking testbench and its mutant
draws at both levels, the input rate at the Throughput section's limits and its read latency
in RTL (bench, both revisions), the constraints of both modes, the four-state reset simulation,
the flow through placement of both levels and both revisions, the scan chains, the scan shift
simulation, and the flat timing check, which fails on negative setup or hold slack in any mode
or corner and is seen to fail on bad figures in CI (`make flat-timing-bad`).

Open, each listed in `signoff/pending` where a check measures it:

- Lane sign-off with the tape bank mends (commits ced601a and b9fcf90). Runs lane-r19
  and lane-r20 (`runs/lane-r19.rst`, `runs/lane-r20.rst`) laid out both lanes again at the
  outline of 227.07 x 103.68 um, to be followed by five ECO rounds of which the fourth is
  targeted (`flow/lib/eco_targeted.tcl`), and rounds before the last now stop their route after
  12 passes (commit 8f6edba, not yet run); neither run finished an ECO round (the records give
  why). Their stages repeat lane-r18's, whose sign-offs read: base (commit d080286) SIGNOFF FAIL, setup -7.0 ps at SS on 49 endpoints (TNS -0.17 ns)
  on the tape bank's current row registers behind about twenty gates from its tail slot, 19 pins
  over the 250 ps slew limit at SS (worst 0.498 ns behind a scan flop of the smallest drive) and
  22 register clock pins over 60 ps at TT; final (commit e897ad8) SIGNOFF OPEN, only on 18
  register clock pins of the record store's close queue over 60 ps at TT (worst 96.4 ps), whose
  leaf buffers the tree placed 25 to 38 um from their registers. The targeted round is aimed at
  these three causes. Each item stays listed in `signoff/pending` until a sign-off of lane-r19
  clears it. Both tops must then be laid out against the lanes' routed views.
- Input rate. Periodic close bursts within the requirement's average of eight leftovers a
  chunk: leftover_burst16 61.41, leftover_burst24_long 56.77, leftover_burst48 on a page 56.50
  (burst run, commit 0a035f3). The Throughput section still limits leftover closes to eight in
  a chunk. Every chunk's drain waits for the next chunk's summary, which the merge takes only
  after the chunk's own closes, one a cycle, and the drain of chunk k - 1 waits until the lane
  has applied the patches that chunk k's closes send, which the lane's patch port slows on runs
  to one word (Specification, Tape bank). At 64 entries a chunk W has no spare cycle, so a burst
  of closes loses its cycles for good once the lanes' banks have filled. Even with no close
  patch sent to the lane, 48 closes in one chunk gave 60.06 (`runs/bench-rate-limits.rst`), so
  the mend needs the merge, the lanes or both: draining a chunk before its closes are resolved
  (about 3,400 more flops at the top, estimated, not built) or a third tape bank half in each
  lane. Not started. Two documents within every limit of the section also read below 64:
  partial127_1 (61.99) and dense_tail (58.66), whose cause is not the drain buffer's slot count
  (twelve and sixteen slots gave 61.95 and 59.71 on scratch copies) and has not been traced
  (`runs/bench-partial-rows.rst`). Under sustained chunks of four leftover opens or closes per
  beat a lane also stalls its input (design-review finding R8).
- Top setup and hold. Placed with the present RTL (top-r22) the tops read -26.6 ps (base) and
  -30.1 ps (final) at SS on placement estimates, on the landing path into the ten-slot drain
  buffer (top-r21, with eight slots: -2.1 and -5.9 ps). On the mended merge and writer the final top's tree stage ended its
  setup repair at -103.3 ps (TNS -33.1 ns; top-r18: -67.3 ps) and its global-route stage read
  -142.7 ps with hold -54.0 ps at FF after 32,017 hold delay cells (top-r19; top-r18: -85.1 ps
  and -53.7 ps after 30,261). The worst endpoints are enables of clock gates (the AXI writer's
  entry gates, the hold buffer's entry gates, the drain buffer's row gates), which every
  repair holds because their nets are shared by the gates' clones across the die, and on
  top-r19's global routes the south lane's long wires to the feed and the drain buffer. At the
  tree stage of top-r18, 6,097 endpoints missed hold at FF before repair, most on wide data
  registers on branches clocked apart: the AXI read data registers clocked 60 ps after the
  mean arrival that the read port budget counts from, and the top's east drain registers of a
  lane, 26.9 ps short against the lane's drain data (`runs/top-r19.rst`). The latest routed
  run, top-r13, read -348.3 ps at SS and hold -76.6 ps at FF alone and -108.4 ps flat.
- Top routing and LVS: top-r13 left two shorts beside staging SRAM 2, on hold cells' nets in the
  channel at the SRAM's pin edge. Hung on the taps of their writers, with delay ahead of each
  SRAM's clock, the staging SRAMs would need 64 pins of hold repair there instead of 362
  (`runs/top-r13-analysis.rst`); that hang has not been through the flow.
- Top clock balance: after the tree stage the final top's registers lie at 353.4 to 832.9 ps at
  SS and ring_clk's skew is 417.3 ps (top-r19); 405 ps of register skew across both levels at
  top-r13 with lane-r10.
- Top slew (1,244 pins at SS), port skew (88 ps at FF) and size (96,591 cells at the r3
  count against 54,000), as at top-r13 and top-r3.
- Top equiv and rtl: the first lane's scan inputs, which each top chain reaches through the
  top's own flops, differ from the RTL, and the sign-off's list of inserted scan connections
  takes ports only (a `tool:` row; the scan shift simulation stands in). Not tried again at
  this commit, since no routed top exists.
- The top's hand-off views (`make views LEVEL=jtb_top`, an abstract LEF and one Liberty view per
  corner) are written by a target that has not yet run, since no routed top exists at this
  commit.
- A full `make signoff` run end to end (the target is written; its steps were run one by one).

## RTL freeze

The RTL of both levels and both revisions is frozen at commit 9676c9c (the drain buffer's
base add ahead of the slots, called for by the placed paths of run top-r8 in
`runs/top-r8-placed.rst`). Line and branch coverage is checked in CI at each level (`signoff
run --only coverage`). A later RTL change needs a reason from a report, a review or a failing
test, named in `runs/`. The changes made since are these. The tape bank's current and skid groups
open their clock gates on the shallow part of their loads and hold through a mux, first in
the final revision (commits f26fe1d and 5085edd), since global route of run lane-final-r2
left the gates' enables at -62.7 ps (`runs/lane-final-r3.rst`), then in the base revision too
(commit 0f4dfb4), since run lane-r11 stopped on the same enables at -33.4 ps
(`runs/lane-r11-route.rst`). The top's register node, merge and tape writer were mended for six
faults that new bench tests caught (commits 8e04f95, c8d2207 and 9253716,
`runs/bench-rate-faults.rst`; 8a10496, c7f990b and 6414681, `runs/bench-rate-limits.rst`),
and the lane's tape bank for two (ced601a and b9fcf90, `runs/bench-rate-limits.rst`), which
run lane-r18 is the first layout to take. The tape writer was mended once more for a hang that
the `axi` run's empty chunk documents catch (d61f898), which run top-r21 is the first layout to
take, and its drain buffer was given ten slots for the rate run's partial-row documents
(03d935c, `runs/bench-partial-rows.rst`), which run top-r22 is the first layout to take.

## Using the repository

Tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off. Nothing else is needed.

| Command | Result |
|---|---|
| `scripts/ci.sh` | the test command: model tests, reset simulations, the write queue simulation, the flat timing verdict on bad figures, `signoff run --only lock,design,bench,coverage,goals` on both levels and revisions with mutants on the base, the lane through placement with the constraint and floorplan checks and the scan shift simulation, the top's synthesis, `signoff run --early` on both levels |
| `make place LEVEL=jtb_lane VARIANT=base` | synthesis, floorplan, power grid, scan chains and placement of a level (`jtb_top` needs `make views LEVEL=jtb_lane` first) |
| `make cts`, `make grt`, `make route`, `make final` | clock tree (at the top followed by setup repair in a session of its own), global route (at the top followed by the clock branches' balance and slew, setup and hold repair on its global routes), detailed route and fill, final database and GDS |
| `make flat-timing VARIANT=base` | the routed top with each lane's own routed netlist and SPEF inside, in OpenSTA, both corners and modes, with the clock insertion and skew over both levels' registers; fails on a driver without parasitics, and, once all four sessions have written their reports, on negative setup or hold slack in any mode or corner or on a figure that is missing or not a number (`scripts/check_flat_timing.py`) |
| `make flat-timing-bad` | the flat timing verdict on the figures in `tests/cases/flat_timing/`: one set passes, and sets with negative setup, negative hold, a missing file, a missing line and a value that is not a number each fail with their own message |
| `make eco` | repair of the routed database against its wires extracted in a session of their own, then the nets that the repair changed routed again with every other wire kept, in `ECO_ROUNDS` rounds; the lane's final database. For `LEVEL=jtb_top`, the router's marker nets rerouted, with delay cells on the hold paths when `TOP_ECO_HOLD=1`, in one session (`flow/jtb_top/hold_eco.tcl`); on top-r13 neither gave a clean route (`runs/top-r13-eco.rst`) |
| `make views LEVEL=jtb_lane [STAGE=3_place\|4_cts\|6_final\|eco]` | the lane's abstract LEF and one Liberty view per corner for the top, into `views-placed`, `views-cts` or `views`, in the functional mode, with no driving cell on any port |
| `make views LEVEL=jtb_top [STAGE=6_final\|eco]` | the top's abstract LEF and Liberty views at slow, fast and typical, one session a corner, on its extracted wires with the routed lane's views for the four lanes, into `build/jtb_top-VARIANT/views`; both clocks, in the functional mode only, with no driving cell on any port; not yet run on a routed top |
| `make signoff VARIANT=base` | both levels from an empty folder to GDS, the project's scripts and `signoff run` at both levels |
| `make grt-trial LEVEL=... STAGE=3_place` | a global-route trial of a stage's database (two congestion iterations) and its overflow map by `scripts/congestion_map.py` |
| `make check-floorplan LEVEL=... VARIANT=...` | utilization, keep-outs, pin sides, macro orientation, routing layers and chains of a placed database |
| `make compare-revisions LEVEL=... STAGE=3_place` | the final revision's outline and pins against the base's |
| `make reset-sim LEVEL=... VARIANT=...` | the four-state reset simulation in Icarus |
| `make writer-sim` | the AXI writer alone in Icarus: 40,000 one-beat bursts and the order of 8-byte writes after evictions |
| `make scan-flush LEVEL=... STAGE=...` | a pattern shifted through every scan chain of a stage's database |
| `python3 model/generate.py` | regenerates the test documents in `tests/cases/` |
| `signoff run signoff/jtb_top.toml -D variant=final` | the sign-off of a level and revision |

`.ci/run` installs what the test command needs and runs it; in a clean clone with an empty
HOME it passed at commit bc220c2 (23 passed, about 20 minutes at the lowest priority beside
layout runs). Later commits change the RTL, the bench and its documents, the global route and
ECO settings, run records, pictures, pending rows and this file; of the test command's steps,
the model tests (71 passed) and `signoff run --only lock,design,bench` (base at commit 0a035f3,
final at 2256010) were run on them, and the whole command has not been run since bc220c2.

`build/` holds every result and may be a link to a cache folder. Each flow stage runs again
when the checksum of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `lane/`, `top/` |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the top-level testbench and its memory and ring models, and the reset simulation benches |
| `model/` | the Python reference model and the test-document generator |
| `tests/` | model tests and the test documents (`tests/cases/`) |
| `constraints/` | SDC of both levels, modes selected by `SIGNOFF_MODE` |
| `flow/` | the flow's Tcl library and each level's setup, floorplan, grid, clock and ECO files |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `doc/` | specification, interface manual, integration notes, verification plan, design review |
| `runs/` | the run table, run records and layout pictures |
