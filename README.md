# Kwidzyn-JTB

Kwidzyn-JTB is the JSON tape builder of a data-center parse accelerator. It reads a JSON
document over AXI4 at 64 bytes per cycle and writes a tape of 64-bit entries, one for each
scalar and bracket, with bracket matching across the whole document and, in the final
revision, element counts. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as a lane
partition `jtb_lane` placed four times under the top `jtb_top`, in two revisions, `base` and
`final`.

![The base top routed (run top-r13): four lanes under the M8 and M9 supply straps of the grid with 2 um straps every 10.8 um a rail, the scan outputs on the south edge under the last lane, the staging SRAMs and the distributor in the west column, the merge, the drain buffer and the tape writer in the east column, the global stack SRAMs at its east edge](runs/img/jtb_top-base-6_final.png)

**The design is not signed off.** The base lane was, at commit 25285aa: its sign-off run
gave SIGNOFF PASS with 27 checks passed (run lane-r10, the ECO stage's second attempt,
`runs/lane-r10-eco.rst`). The ECO stage (`make eco`) delays each tape SRAM's clock by one
buffer, which the paths out of those SRAMs had the slack for, and repairs setup and slew by
sizing on the extracted wires; setup is met with 0 ns to spare at a scan lockup latch and
hold by 1.9 ps at FF. Figures come from the runs they name: lane-r10 was built by the flow
of commit d8d788c and signed off at commit 25285aa, top-r11 by the flow of commit 6fd5f54,
top-r13 by that of commit 4ee772b (placed as top-r12, by f213fee) with the lane of lane-r10,
lane-final-r1 by that of commit cfb7938, lane-final-r3 by that of commit 5085edd and top-r14
by that of commit 439ab30, lane-r12 by that of commit 078e791 and lane-final-r4 by that of
commit 959728b. For each a second ECO round was started from its first round's database by
the stage's own commands, as the Makefile's two rounds now do (commit afc1f53). Since
lane-r10, the tape bank's early clock gates and hold mux have joined the base revision as
well, because run lane-r11 stopped on the same gates as the final revision
(`runs/lane-r11-route.rst`), so lane-r10's PASS stands for its own commit. The base lane at
this commit is run lane-r12 (`runs/lane-r12-eco.rst`): global route -5.8 ps, routed clean in
eight passes, and its first ECO round's repair reached 0 ns, but the round's route from
guides sent one 2-pin net between the tape SRAMs' pin channels round the lane's south edge,
so that sign-off read -232.8 ps and 132 slew pins. The ECO stage therefore runs a second
round, but its route from guides detoured another net in the same channels (-128.5 ps, 712
ps of slew), so the ECO route must keep the clean routes and route only the changed nets.

The top's latest routed run is top-r13 (`runs/top-r13-route.rst`). Setup is now repaired
after the tree in a session of its own (-337.2 to -101.6 ps on placement estimates, TNS
-194.0 to -11.0 ns), the second clock balance leaves the SRAMs alone and aims at the 90th
percentile of the gated branches, and the detailed route, at twelve threads, ended with two
shorts beside staging SRAM 2, in the box where top-r12's route had stalled. Routed and
extracted, setup is -348.3 ps at SS (TNS -383.8 ns) and hold -49.1 ps at SS and -76.6 ps at
FF (top-r11: -383.7 ps, -625.6 ns, -71.3 ps, -78.7 ps). Its sign-off run, with
lane-r10 merged in, passes DRC on the new grid, power, macros, crossings, gatesim and the
bench, and reads setup -348.3 ps at SS, hold -76.6 ps at FF, 1,244 slew pins at SS (top-r11:
3,325) and port skew up to 88 ps at FF. Static drop on the new grid is 1.54% on VDD and
1.51% on VSS, within the 2.0% target, and the levels check passes with the signed-off lane
inside. Its verdict is SIGNOFF FAIL with 19 checks passed: LVS and routing fail on the two
shorts, and slack, electrical, clocks, equiv, rtl and size stay open (the drop and levels
checks failed only on their now removed pending rows).
Four ECO sessions on the routed top could not clear the two shorts: the channel at staging
SRAM 2's pin edge holds 543 hold cells, and the router on a routed block found no clean path
there (`runs/top-r13-eco.rst`). Run top-r14 aimed the SRAMs' clocks at the median of their
writers and changed nothing that mattered, since the hold cells follow the earliest writers
(`runs/top-r14-grt.rst`).

The final revision of both levels is placed in the base's outlines and pins (lane 53.85%,
top -37.5 ps). Run lane-final-r4 (`runs/lane-final-r4.rst`) routed the final lane clean in
nine passes, where lane-final-r3 stalled at 543 violations in a corner of the west zone: the
tree stage now spreads the tree buffers that it had stacked there beside the compactor's
rank multiplexers. Its global route met setup and hold, and after the first ECO round
sign-off gave SIGNOFF FAIL with 20 checks passed, setup met at every corner, hold -4.8 ps at
FF on three write data pins of tape SRAM 2 and 23 slew pins up to 0.303 ns. The tape SRAM
leaf, the gate-level simulations, equiv, rtl, power and drop checks that failed at
lane-final-r1 all pass, and failed only on their stale pending rows, which are removed.
Every miss stands in `signoff/pending`. The RTL is frozen at commit 9676c9c, with one later
change, the tape bank's early clock gates (commits 5085edd and 0f4dfb4).

## Targets and measured results

| Target (requirements) | Measured | Run |
|---|---|---|
| Tape equal to the reference model, both revisions | all bench runs pass at both levels in both revisions | bench, commits 52522c7 and 8e6ca63 (top base) |
| 64 bytes per cycle on the sustained workload | 64.00 (`FIGURE input_bytes_per_cycle`, 895 cycles) | bench `workload`, base and final |
| Summary at most 10 cycles after the chunk's last beat | 7 cycles, checked by an assertion on every chunk | lane RTL assertion, all bench runs |
| Lane about 26,000 cells (base) and 28,000 (final) | 48,916 and 52,683 placed | lane-r5, lane-r5 final |
| Top's own logic about 21,000 cells (plan) | 112,402 synthesized (r5); the size check counted 96,591 without buffers and ties at r3, against a ceiling of 54,000 | top-r5, top-r3 |
| 1.0 GHz at SS with 30 ps uncertainty and 5% OCV | lane: setup met with 0 ns to spare at a scan lockup latch, hold +1.9 ps at FF, no slew pin over (lane-r10 sign-off, commit 25285aa); at this commit -232.8 ps after one ECO round (lane-r12 sign-off); final lane: setup met at every corner, hold -4.8 ps at FF on 3 endpoints, 23 slew pins over (lane-final-r4 sign-off after one ECO round); top: -0.9 ps placed (r10 to r13) and -8.8 ps at this commit (top-r15), routed -348.3 ps setup at SS, hold -49.1 ps at SS and -76.6 ps at FF (top-r13 sign-off), -108.4 ps at FF with the lanes inside (flat timing); final top -37.5 ps placed | lane-r10, lane-r12, lane-final-r4, top-r13, top-r15 |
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
| SIGNOFF PASS at every level, both revisions | lane base: SIGNOFF PASS, 27 checks passed (lane-r10, at commit 25285aa); at this commit open on slack and electrical after one ECO round (lane-r12, run stopped before its last checks); lane final: SIGNOFF FAIL, 20 checks passed, open on hold and slew only, after one ECO round (lane-final-r4); top base: SIGNOFF FAIL, 19 checks passed (top-r11), and top-r13: SIGNOFF FAIL, 19 checks passed, DRC, drop and levels passing, LVS and routing failing on two shorts, open on slack, electrical, clocks, equiv, rtl and size; final top not routed | lane-r10, lane-r12, lane-final-r4, top-r11 and top-r13 sign-off |
| Line and branch coverage 90% at each level | lane 99.9% and 99.8% (base), top 99.7% and 99.4% (base); final higher | `signoff run --only coverage`, commit 62ccf2e |

Figures rest on the SRAMs' typical-only timing view (derated 10%) and on an assumed 3 mW per
SRAM, so timing and power near the SRAMs are estimates. The runs are described in `runs/`,
with their table in `runs/runs.csv`. Post-route figures recorded before commit cbb2b54 were
timed on in-session extraction and are void (`runs/lane-r5-eco.rst`).

## What is closed and what is open

Closed: the specification and interface manual, the reference model and its test documents,
the full RTL of both levels and both revisions, the self-checking testbench and its mutant
draws at both levels, the constraints of both modes, the four-state reset simulation, the flow
through placement of both levels and both revisions, the scan chains, clock trees, routing
and GDS of both base levels, the scan shift simulation of both levels, the flat timing
across both levels, and the base lane's sign-off at commit 25285aa (SIGNOFF PASS, run
lane-r10), which is to be repeated at this commit (see below).

Open, each listed in `signoff/pending` where a check measures it:

- Size: the top's own logic is 96,591 cells (r3 count) against the ceiling of 54,000. The
  next cut needs a change of the plan's buffering, which takes a design review.
- Top setup: repair after the tree now runs in a session of its own and took -337.2 to
  -101.6 ps on placement estimates (top-r13), where it stopped on the AXI writer's W gate
  enable (held, and fed from the `wr_wready` port), but the routed and extracted top reads
  -348.3 ps again, now inside lane 3's feed (head pointer to lane data, 1.13 ns of data path
  between registers 166 and 80 ps below their taps). The loss from the tree to the routed
  database is in the routed wires (`runs/top-r13-analysis.rst`): on placement estimates 530
  of the 5,458 routed failures failed, on global-route wires 4,412. Threshold voltage swaps
  on the global-route database took -228.7 to -136.3 ps there (TNS -247.4 to -92.4 ns),
  but the pass needs a bound on its run time before the flow takes it. The drain select
  from the lanes' east edge registers needs a cut in the RTL (report line in the same
  record), which the frozen RTL allows.
- Top clock balance: the branches are aligned after global route by adding delay only, so the
  insertion is about 890 ps at SS on global-route wires, and one gated branch (lane 1's first
  feed entry) stays 78 ps behind the rest (top-r13). Across both levels the registers span
  405 ps at SS, since each lane's own registers spread over 155 ps behind its pin (lane-r10).
- Under sustained chunks of four leftover opens or closes per beat a lane still stalls its
  input (design-review finding R8), because the record port carries one word per cycle.
- Top hold after routing: -49.1 ps at SS and -76.6 ps at FF on the top alone, -108.4 ps at FF
  flat, worst from the lanes' tape bank drain registers into the top's east edge drain
  registers, which setup wants late (top-r13). Of about 19,700 pins that need hold cells at
  global route, three quarters are scan inputs, which chains stitched by location across
  clock branches make short paths. The top's ECO stage places the delay cells on a routed
  top with `TOP_ECO_HOLD=1`, but its detailed route on the whole routed top did not finish
  (`runs/top-r11-eco.rst`).
- Top routing and LVS: two shorts beside staging SRAM 2, one of them to VDD, on hold cells'
  nets, where the write data, hold cells, feed entries and leaves meet at the SRAM's pin edge
  (top-r13). Rerouting them on the routed top left 133 violations in that channel over 30
  passes (`runs/top-r13-eco.rst`). The channel needs fewer hold cells. With the hold cells
  taken out of top-r13's global route database, 362 staging SRAM pins are under +10 ps of FF
  hold; hung on the taps that carry most of their writers, with delay ahead of each SRAM's
  clock, 64 (`runs/top-r13-analysis.rst`). That hang has not been through the flow.
- Base lane at this commit: run lane-r12 (`runs/lane-r12-eco.rst`) is not signed off.
  After its first ECO round, sign-off read setup -232.8 ps at SS on 29 endpoints through
  one detoured net, 132 slew pins, one capacitance pin and hold -0.3 ps at FF. The second
  round's route detoured another net in the tape SRAMs' pin channels (-128.5 ps, hold
  -12.8 ps on its own extraction; no sign-off). Each round routes the whole block again
  from its guides; it must route only the nets that it changes.
- Final lane: run lane-final-r4 (`runs/lane-final-r4.rst`) needs its second ECO round,
  whose route was killed when the machine ran out of memory, and a sign-off. After the
  first, hold -4.8 ps at FF on three write data pins of tape SRAM 2 and 23 slew pins up to
  0.303 ns were open.
- Top slew: 1,244 pins over at SS (top-r13; top-r11: 3,325), worst on the scan enable pins of
  lane 2's feed, whose tree is constant under case analysis in both modes.
- Top equiv and rtl: the first lane's scan inputs, which each top chain reaches through the
  top's own flops, differ from the RTL, and the sign-off's list of inserted scan connections
  takes ports only (a `tool:` row; the scan shift simulation stands in).
- The top's crossings and structure allowances were listed after the recorded run; each
  check passes alone with them.
- A full `make signoff` run end to end (the target is written; its steps were run one by one).

## RTL freeze

The RTL of both levels and both revisions is frozen at commit 9676c9c (the drain buffer's
base add ahead of the slots, called for by the placed paths of run top-r8 in
`runs/top-r8-placed.rst`). Line and branch coverage is checked in CI at each level (`signoff
run --only coverage`). A later RTL change needs a reason from a report, a review or a failing
test, named in `runs/`. One has been made since: the tape bank's current and skid groups
open their clock gates on the shallow part of their loads and hold through a mux, first in
the final revision (commits f26fe1d and 5085edd), since global route of run lane-final-r2
left the gates' enables at -62.7 ps (`runs/lane-final-r3.rst`), then in the base revision too
(commit 0f4dfb4), since run lane-r11 stopped on the same enables at -33.4 ps
(`runs/lane-r11-route.rst`).

## Using the repository

Tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off. Nothing else is needed.

| Command | Result |
|---|---|
| `scripts/ci.sh` | the test command: model tests, reset simulations, `signoff run --only lock,design,bench,coverage` on both levels and revisions with mutants on the base, the lane through placement with the constraint and floorplan checks and the scan shift simulation, the top's synthesis, `signoff run --early` on both levels |
| `make place LEVEL=jtb_lane VARIANT=base` | synthesis, floorplan, power grid, scan chains and placement of a level (`jtb_top` needs `make views LEVEL=jtb_lane` first) |
| `make cts`, `make grt`, `make route`, `make final` | clock tree (at the top followed by setup repair in a session of its own), global route, detailed route and fill, final database and GDS |
| `make flat-timing VARIANT=base` | the routed top with each lane's own routed netlist and SPEF inside, in OpenSTA, both corners and modes, with the clock insertion and skew over both levels' registers; fails on a driver without parasitics, and, once all four sessions have written their reports, on negative setup or hold slack in any mode or corner or on a figure that is missing or not a number (`scripts/check_flat_timing.py`) |
| `make flat-timing-bad` | the flat timing verdict on the figures in `tests/cases/flat_timing/`: one set passes, and sets with negative setup, negative hold, a missing file, a missing line and a value that is not a number each fail with their own message |
| `make eco` | repair of the routed database against its extracted wires, then the block routed again from its guides, in `ECO_ROUNDS` rounds; the lane's final database. For `LEVEL=jtb_top`, the router's marker nets rerouted, with delay cells on the hold paths when `TOP_ECO_HOLD=1`, in one session (`flow/jtb_top/hold_eco.tcl`); on top-r13 neither gave a clean route (`runs/top-r13-eco.rst`) |
| `make views LEVEL=jtb_lane [STAGE=3_place\|4_cts\|6_final\|eco]` | the lane's abstract LEF and one Liberty view per corner for the top, into `views-placed`, `views-cts` or `views`, in the functional mode, with no driving cell on the clock ports |
| `make views LEVEL=jtb_top [STAGE=6_final\|eco]` | the top's abstract LEF and Liberty views at slow, fast and typical, one session a corner, on its extracted wires with the routed lane's views for the four lanes, into `build/jtb_top-VARIANT/views`; both clocks, in the functional mode only, with no driving cell on the clock ports; not yet run on a routed top |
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
HOME it passed at commit 5e667ae (22 passed, 18 minutes 19 seconds).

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
