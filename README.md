# Kwidzyn-JTB

Kwidzyn-JTB is the JSON tape builder of a data-center parse accelerator. It reads a JSON
document over AXI4 at 64 bytes per cycle and writes a tape of 64-bit entries, one for each
scalar and bracket, with bracket matching across the whole document and, in the final
revision, element counts. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as a lane
partition `jtb_lane` placed four times under the top `jtb_top`, in two revisions, `base` and
`final`.

![The base top routed (run top-r13): four lanes under the M8 and M9 supply straps of the grid with 2 um straps every 10.8 um a rail, the scan outputs on the south edge under the last lane, the staging SRAMs and the distributor in the west column, the merge, the drain buffer and the tape writer in the east column, the global stack SRAMs at its east edge](runs/img/jtb_top-base-6_final.png)

**The design is not signed off.** The final lane is: run lane-final-r6 gave SIGNOFF PASS
with 28 checks passed at commit 6807db5 (`runs/lane-final-r6.rst`). The base lane gave SIGNOFF
OPEN with 26 checks passed at the same commit after three ECO rounds (run lane-r14,
`runs/lane-r14.rst`): setup met at every corner, hold -2.1 ps at FF on 9 tape SRAM write data
pins, and one pin over the slew limit. Neither top is routed at this commit. Every layout result of runs
before lane-final-r6, lane-r14 and top-r18 was lost with the build folders of the machines that
made them; the runs below were rebuilt from an empty build with `make` at the commits that
they name.

Eight RTL faults were found and mended in both revisions, each with a bench test that failed
before and passes after. At the top, a START taking effect in the first ring cycle that sees a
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

The bench now gives 64.00 bytes per cycle on the sustained workload, lengthened to 400 chunks
so that a steady loss would show, and on every document of the rate run, in both revisions.
The Throughput section still limits leftover closes to eight in a chunk, which narrows the
requirement's average: a document that closes 48 leftovers in one chunk gives 54.91 and is
recorded by the `burst` run (one that closes 24 gives 64.00). The section states the read
latency under which the rate holds as 56 cycles, which the `rate` run checks from 16 starts.
**The lane has not been laid out with the tape bank mends**: the lane runs below (lane-r15,
lane-final-r7) and the top's runs on them are of the lane RTL before them (commit d7ac68b).

The final lane was rebuilt from an empty build on a new machine (run lane-final-r6,
`runs/lane-final-r6.rst`) and repeated run lane-final-r5 pass for pass: detailed route clean
in nine passes, ECO rounds of 546 and 41 changed instances each routed to no router marker,
setup met at SS with 0 ns to spare and hold +2.3 ps at FF. Its sign-off at commit 6807db5 passed
every check, the record check within 2% of the figures in `runs/signoff.csv`.

The base lane (run lane-r14, the flow of lane-r13 with `ECO_ROUNDS` 3 in its revision's
settings) repeated lane-r13 through its route and its first two ECO rounds: route clean in
eight passes, round 1 with 406 changed instances ending at 1,562 router markers, round 2
routing to no marker. Lane-r13's sign-off after two rounds read setup -2.1 ps, hold -8.8 ps at
FF and 24 slew pins, 23 of them on one net of round 2's route. The third round repaired on
round 2's routed wires, changed 19 instances and routed 48 nets to no marker, with a repeater
on that net. Sign-off then met setup at every corner and missed hold at FF by 2.1 ps on 9
endpoints into tape SRAM 3's write data; the one slew pin left, at 273 ps, is the output of a
delay cell that round 2's hold repair put before tape SRAM 2, which no round repairs, since the
delay cells are barred while slew is repaired and the repeater pass looks at load pins only.

Run top-r18 (`runs/top-r18.rst`) placed both tops exactly as top-r16 (-0.7 ps in the base with
128,630 cells and in the final with 140,800) and takes the final top through the tree and
global route with two changes: the AXI writer's W gate and its clones are clocked 100 ps after
the balance target, since their enable, from the `wr_wready` port within its budget, was the
worst setup endpoint after every stage of top-r17; and the setup repair on global routes has a
pass bound that this OpenROAD's legacy phase keeps. The final top's tree stage then ended its
setup repair at -67.3 ps (TNS -13.7 ns) in 2,309 s, against -113.8 ps (TNS -16.6 ns) in 3,496 s
at top-r17, worst on the hold buffer's entry gate enables, which the repair holds; the base
top's ended at -64.4 ps (TNS -8.1 ns; top-r17: -123.4 ps). On the final top's global routes,
after the stage's balance, slew, setup and hold repairs, the stage reports read -85.1 ps at SS
(TNS -50.7 ns), worst on the AXI writer's entry gate enables, with hold -35.2 ps at SS and
-53.7 ps at FF; top-r17 read -98.9 ps (TNS -23.4 ns) and -73.0 ps at FF. The stage took 1 hour
54 minutes (top-r17: 2 hours 14 minutes), and its hold repair put 30,261 delay cells on hold
paths. Neither top was routed: the timing on global routes is not near enough to start
detailed routing. The top's latest routed run is still top-r13 (commit 4ee772b, `runs/top-r13-route.rst`,
layout lost): setup -348.3 ps at SS, hold -76.6 ps at FF, two shorts beside staging SRAM 2 and
SIGNOFF FAIL with 19 checks passed.

## Targets and measured results

| Target (requirements) | Measured | Run |
|---|---|---|
| Tape equal to the reference model, both revisions | all bench runs pass at both levels in both revisions | bench, commit 8f4e2e8 (top base and final, lane base), lane-final-r6 sign-off and CI at 91b0775 |
| 64 bytes per cycle on the sustained workload | 64.00 on the 400-chunk workload (`FIGURE input_bytes_per_cycle`, 3,199 cycles) and on each document of the rate run, and no cycle lost at 56 cycles of read latency from every start; 54.91 to 64.00 on the burst run's documents beyond the section's limits | bench `workload`, `rate` and `burst`, commit 60b58e6, both revisions |
| Summary at most 10 cycles after the chunk's last beat | 7 cycles, checked by an assertion on every chunk | lane RTL assertion, all bench runs |
| Lane about 26,000 cells (base) and 28,000 (final) | 48,916 and 52,683 placed | lane-r5, lane-r5 final |
| Top's own logic about 21,000 cells (plan) | 128,630 placed cells in the base and 140,800 in the final, buffers, ties and taps included (top-r16); the size check counted 96,591 without buffers and ties at r3, against a ceiling of 54,000 | top-r16, top-r3 |
| 1.0 GHz at SS with 30 ps uncertainty and 5% OCV | lane base: setup met at every corner, hold -2.1 ps at FF on 9 endpoints at sign-off (lane-r14 after three ECO rounds, commit 6807db5; signed off at 25285aa, lane-r10); lane final: setup met at every corner with 0 ns to spare, hold +2.3 ps, no slew pin over (lane-final-r6 sign-off after two ECO rounds, commit 6807db5); top: -0.7 ps placed in both revisions (top-r16, top-r18), -67.3 ps after the final top's tree repair (top-r18; -113.8 ps at top-r17), -85.1 ps on global routes after their repair with hold -53.7 ps at FF (top-r18; top-r17: -98.9 ps and -73.0 ps), routed -348.3 ps at SS and hold -76.6 ps at FF (top-r13 sign-off), -108.4 ps at FF with the lanes inside (flat timing, top-r13) | lane-r14, lane-r10, lane-final-r6, top-r16, top-r17, top-r18, top-r13 |
| Each lane's clock pin ahead of the top's registers by the lane's insertion delay | registers of both levels within 604.3 to 1,009.7 ps at SS (skew 405.4 ps) and 346.9 to 606.5 ps at FF (259.5 ps) | `make flat-timing`, top-r13 with lane-r10 |
| Lane about 2:1, long axis east-west | 220.59 x 103.68 um (2.13:1) | lane-r5 |
| Lane utilization 54% final, near 50% base | 53.9% and 49.9% placed, 54.9% after the base's tree and global route | lane-r5 final, lane-r5, lane-r6 |
| Die areas that follow from 54% in the final | lane 220.59 x 103.68 um (22,871 um2), top 394.848 x 496.8 um (196,160 um2, east column widened at run top-r7) | lane-r5 final, top-r9 |
| Channels between lanes at most 12 um | 8.64 um | top-r5 |
| SLVT at most 32% of cells | 6.8% (base lane), 7.1% (final lane), 5.3% (top) | lane-r6, lane-r5 final, top-r5 |
| Lane M1 to M6, top M7, M8 and M9 for power | lane routed on M2 to M6, no router marker, sign-off routing passes (lane-r10, and both revisions at lane-r12 and lane-final-r4); top routed on M2 to M7 (M7 over the lanes), 2 router markers (shorts beside staging SRAM 2), DRC passes on the grid with M8 and M9 straps | lane-r10, lane-final-r4, top-r13 |
| Static IR drop 1.0% in a lane, 2.0% in the top | lane 0.50% VDD, 0.49% VSS (lane-r10 sign-off); top 1.54% VDD, 1.51% VSS on the grid with 2 um M8 and M9 straps every 10.8 um a rail and 16 um bump pads (top-r13 sign-off; top-r11 read 8.55% and 8.54%) | lane-r10 and top-r13 sign-off |
| Full scan, eight chains per level | lane: eight chains of 997 to 1,002 cells, flushed by the scan shift simulation; top: eight chains through the top's cells and the four lanes, 62,192 flops, flushed by the scan shift simulation | lane-r4, top-r10 |
| Final revision with counts off writes the base's tape | both compared with the same model tape in the bench | bench, both revisions |
| Same outlines and pins in both revisions | lane: outline and 908 pins equal; top: outline and 1,258 pins equal (`make compare-revisions`) | lane-r5 final, top-r10 final |
| No control output unknown after each reset (four-state) | passes at both levels in both revisions | `make reset-sim`, commit cfa6fd6 |
| SIGNOFF PASS at every level, both revisions | lane final: SIGNOFF PASS, 28 checks passed (lane-final-r6, commit 6807db5); lane base: SIGNOFF OPEN, 26 checks passed, slack and electrical open (lane-r14, commit 6807db5), SIGNOFF PASS at commit 25285aa only (lane-r10); top base: SIGNOFF FAIL, 19 checks passed (top-r13, commit 4ee772b); neither top routed at this commit | lane-final-r6, lane-r14, lane-r10, top-r13 |
| Line and branch coverage 90% at each level | lane 99.9% and 99.8% (base), top 99.7% and 99.4% (base), 99.8% and 99.4% (final); mutants 90% (control 95%) at the lane and 90% (control 80%) at the top | `signoff run --only bench,coverage,mutants`, commit 8f4e2e8 |

Figures rest on the SRAMs' typical-only timing view (derated 10%) and on an assumed 3 mW per
SRAM, so timing and power near the SRAMs are estimates. The runs are described in `runs/`,
with their table in `runs/runs.csv`. Post-route figures recorded before commit cbb2b54 were
timed on in-session extraction and are void (`runs/lane-r5-eco.rst`).

## What is closed and what is open

Closed: the specification and interface manual, the reference model and its test documents,
the full RTL of both levels and both revisions, the self-checking testbench and its mutant
draws at both levels, the constraints of both modes, the four-state reset simulation, the flow
through placement of both levels and both revisions, the scan chains, the scan shift
simulation, the flat timing check, which fails on negative setup or hold slack in any mode
or corner and is seen to fail on bad figures in CI (`make flat-timing-bad`), and the final
lane's sign-off at commit 6807db5 (SIGNOFF PASS, run lane-final-r6).

Open, each listed in `signoff/pending` where a check measures it:

- Base lane: SIGNOFF OPEN after three ECO rounds (lane-r14, commit 6807db5): hold -2.1 ps at FF
  on 9 tape SRAM 3 write data pins, and `hold16759/Y` at 273 ps of slew, a delay cell on the net
  to tape SRAM 2's `wd_in[200]` that the ECO round's slew repair cannot reach (delay cells
  barred, repeaters placed on load pins only). A change to the ECO scripts runs every round
  again, about 3 hours 45 minutes on this run's machine.
- Top setup and hold. At this commit (run top-r18) the final top's tree stage ended its setup
  repair at -67.3 ps (TNS -13.7 ns) and its global-route stage at -85.1 ps (TNS -50.7 ns), with
  hold -35.2 ps at SS and -53.7 ps at FF after 30,261 hold delay cells; the base top's tree stage
  ended at -64.4 ps. The worst endpoints are enables of clock gates (the AXI writer's entry
  gates, the hold buffer's entry gates, the drain buffer's row gates), which every repair holds
  because their nets are shared by the gates' clones across the die. The W gate, clocked
  100 ps after the balance target since top-r18, is no longer among them. The latest routed run, top-r13, read -348.3 ps at SS and hold -76.6 ps at FF
  alone and -108.4 ps flat.
- Top routing and LVS: top-r13 left two shorts beside staging SRAM 2, on hold cells' nets in the
  channel at the SRAM's pin edge. Hung on the taps of their writers, with delay ahead of each
  SRAM's clock, the staging SRAMs would need 64 pins of hold repair there instead of 362
  (`runs/top-r13-analysis.rst`); that hang has not been through the flow.
- Top clock balance: on global routes the final top's taps spread over 197 ps that the tree
  stage's estimates had balanced, and after the two balances there its registers lie at 531.4
  to 1,047.8 ps at SS and ring_clk's skew is 677.6 ps (top-r18); 405 ps of register skew across
  both levels at top-r13 with lane-r10.
- Top slew (1,244 pins at SS), port skew (88 ps at FF) and size (96,591 cells at the r3
  count against 54,000), as at top-r13 and top-r3.
- Top equiv and rtl: the first lane's scan inputs, which each top chain reaches through the
  top's own flops, differ from the RTL, and the sign-off's list of inserted scan connections
  takes ports only (a `tool:` row; the scan shift simulation stands in). Not tried again at
  this commit, since no routed top exists.
- The top's hand-off views (`make views LEVEL=jtb_top`, an abstract LEF and one Liberty view per
  corner) are written by a target that has not yet run, since no routed top exists at this
  commit.
- Input rate beyond the Throughput section's limits: four or more chunks of 128 entries in a
  row, or more than eight leftover closes in a chunk, stall the input (burst run,
  `runs/bench-rate-faults.rst`). The 16-chunk average for leftovers that the specification
  stated before holds only where no chunk exceeds eight closes. Under sustained chunks of four
  leftover opens or closes per beat a lane also stalls its input (design-review finding R8).
- A full `make signoff` run end to end (the target is written; its steps were run one by one).

## RTL freeze

The RTL of both levels and both revisions is frozen at commit 9676c9c (the drain buffer's
base add ahead of the slots, called for by the placed paths of run top-r8 in
`runs/top-r8-placed.rst`). Line and branch coverage is checked in CI at each level (`signoff
run --only coverage`). A later RTL change needs a reason from a report, a review or a failing
test, named in `runs/`. Two have been made since. The tape bank's current and skid groups
open their clock gates on the shallow part of their loads and hold through a mux, first in
the final revision (commits f26fe1d and 5085edd), since global route of run lane-final-r2
left the gates' enables at -62.7 ps (`runs/lane-final-r3.rst`), then in the base revision too
(commit 0f4dfb4), since run lane-r11 stopped on the same enables at -33.4 ps
(`runs/lane-r11-route.rst`). The top's register node, merge and tape writer were mended for six
faults that new bench tests caught (commits 8e04f95, c8d2207 and 9253716,
`runs/bench-rate-faults.rst`; 8a10496, c7f990b and 6414681, `runs/bench-rate-limits.rst`),
and the lane's tape bank for two (ced601a and b9fcf90, `runs/bench-rate-limits.rst`), which
no layout has taken yet.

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
HOME it passed at commit 16fbee7 (23 passed, at the lowest priority beside two top runs); later
commits change only run records, pictures and this file.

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
