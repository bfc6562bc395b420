# Kwidzyn-JTB

Kwidzyn-JTB is the JSON tape builder of a data-center parse accelerator. It reads a JSON
document over AXI4 at 64 bytes per cycle and writes a tape of 64-bit entries, one for each
scalar and bracket, with bracket matching across the whole document and, in the final
revision, element counts. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as a lane
partition `jtb_lane` placed four times under the top `jtb_top`, in two revisions, `base` and
`final`.

![The base top after global placement (run top-r4, placed): four lanes, the staging SRAMs in the west column and the global stack SRAMs gathered in the east column](runs/img/jtb_top-base-3_place.png)

**The design is not signed off.** Both levels of the base revision are placed at full size. The
base lane is routed on M2 to M6 without a router marker and has its GDS (run lane-r5,
`runs/lane-r5-routing.rst`): setup is met at both corners with extracted parasitics, and hold
misses by 34.8 ps on its scan and data inputs. The top misses the clock by 85 ps at
placement (r4, down from 185 ps in r3b after RTL fixes in the merge, the write ports and the
job start), is twice the size that its cell ceiling allows, and is not routed.

## Targets and measured results

| Target (requirements) | Measured | Run |
|---|---|---|
| Tape equal to the reference model, both revisions | all twelve bench runs pass at both levels in both revisions | bench, commit 8ef4390 (top also cfa6fd6) |
| 64 bytes per cycle on the sustained workload | 64.00 (`FIGURE input_bytes_per_cycle`, 895 cycles) | bench `workload`, base and final |
| Summary at most 10 cycles after the chunk's last beat | 7 cycles, checked by an assertion on every chunk | lane RTL assertion, all bench runs |
| Lane about 26,000 cells (base) and 28,000 (final) | 48,916 and 52,683 placed | lane-r4, lane-r4 final |
| Top's own logic about 21,000 cells (plan) | 105,623 synthesized (r4); the size check counted 96,591 without buffers and ties at r3, against a ceiling of 54,000 | top-r4, top-r3 |
| 1.0 GHz at SS with 30 ps uncertainty and 5% OCV | lane 0.0 ps placed and -27.6 ps after the clock tree (base), -1.7 ps placed (final); top -85.1 ps placed (base) | lane-r5, lane-r4 final, top-r4 |
| Lane about 2:1, long axis east-west | 220.59 x 103.68 um (2.13:1) | lane-r4 |
| Lane utilization 54% final, near 50% base | 53.9% and 49.9% placed, 54.7% after the base's clock tree | lane-r4, lane-r5 |
| Channels between lanes at most 12 um | 8.64 um | top-r4 |
| SLVT at most 32% of cells | 6.5% (base lane), 7.1% (final lane) | lane-r4 |
| Lane M1 to M6, top M7, M8 and M9 for power | lane routed on M2 to M6, no router marker; top not routed | lane-r5 |
| Static IR drop 1.0% in a lane, 2.0% in the top | not run | |
| Full scan, eight chains per level | lane: eight chains of 997 to 1,002 cells, traced by the floorplan check and flushed by the scan shift simulation; top: not stitched | lane-r4, `make scan-flush` |
| Final revision with counts off writes the base's tape | both compared with the same model tape in the bench | bench, both revisions |
| Same outlines and pins in both revisions | lane: outline and 908 pins equal on the r4 placed databases (`make compare-revisions`); r5 narrowed the base's pins, and the final revision is not placed again yet | lane-r4 |
| No control output unknown after each reset (four-state) | passes at both levels in both revisions | `make reset-sim`, commit cfa6fd6 |
| SIGNOFF PASS at every level, both revisions | lane base: FAIL, 21 checks passed, 7 failed (slack -173 ps setup and -28 ps hold, slew, port skew, crossings, structure, gatesim, record), all in `signoff/pending`; top: not run | lane-r5 |
| Line and branch coverage 90% at each level | lane 99.9% and 99.8% (base), top 99.7% and 99.4% (base); final higher | `signoff run --only coverage`, commit 62ccf2e |

Figures rest on the SRAMs' typical-only timing view (derated 10%) and on an assumed 3 mW per
SRAM, so timing and power near the SRAMs are estimates. The runs are described in `runs/`,
with their table in `runs/runs.csv`. The lane RTL of every lane run is that of this commit;
top-r4 placed the top RTL of commit 51884ed.

## What is closed and what is open

Closed: the specification and interface manual, the reference model and its test documents,
the full RTL of both levels and both revisions, the self-checking testbench and its mutant
draws at both levels, the constraints of both modes, the four-state reset simulation, the flow
through placement of both levels, and for the lane scan stitching, the clock tree and global
route.

Open, each listed in `signoff/pending` where a check measures it:

- Size: the top's own logic is 96,591 cells against the ceiling of 54,000. Its flops alone are
  28,600: the writer's eight drain landing rows and eight held beats, the distributor's four
  lane feeds of four words and the merge's receive FIFOs. The next cut needs a change of the
  plan's buffering, which takes a design review.
- Top timing: -85 ps at placement (`runs/top-r4-placed.rst`, the limit is -50 ps). The drain
  buffer's slot select and the lanes' drain rows before the base add have no stage of their
  own, the AXI writer's queue terms and the summary window's room copies are long, and
  synthesis merged the write ports' reset synchronizer with the core's, so one synchronizer
  again gates ports on both edges.
- Lane hold: the fast-corner misses from the lane's inputs into registers clocked later than
  the mean (worst -24.4 ps fast, -34.8 ps slow, on the routed lane) remain; the resizer leaves
  them alone, and the tree's insertion delays spread over 170 ps at the slow corner.
- Under sustained chunks of four leftover opens or closes per beat a lane still stalls its
  input (design-review finding R8), because the record port carries one word per cycle.
- The final revision of the top is synthesized but not placed.
- Top scan stitching, clock trees of the top, routing, GDS, IR drop, the whole sign-off runs,
  flat timing across the hierarchy, and the check of the final revision's tape against the
  base's on the workload.

## Using the repository

Tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off. Nothing else is needed.

| Command | Result |
|---|---|
| `scripts/ci.sh` | the test command: model tests, reset simulations, `signoff run --only lock,design,bench,coverage` on both levels and revisions with mutants on the base, the lane through placement with the constraint and floorplan checks and the scan shift simulation, the top's synthesis, `signoff run --early` on both levels |
| `make place LEVEL=jtb_lane VARIANT=base` | synthesis, floorplan, power grid, scan chains and placement of a level (`jtb_top` needs `make views LEVEL=jtb_lane` first) |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route, detailed route and fill, final database and GDS |
| `make views LEVEL=jtb_lane [STAGE=6_final]` | the lane's abstract LEF and one Liberty view per corner for the top |
| `make check-floorplan LEVEL=... VARIANT=...` | utilization, keep-outs, pin sides, macro orientation, routing layers and chains of a placed database |
| `make compare-revisions LEVEL=... STAGE=3_place` | the final revision's outline and pins against the base's |
| `make reset-sim LEVEL=... VARIANT=...` | the four-state reset simulation in Icarus |
| `make scan-flush LEVEL=... STAGE=...` | a pattern shifted through every scan chain of a stage's database |
| `python3 model/generate.py` | regenerates the test documents in `tests/cases/` |
| `signoff run signoff/jtb_top.toml -D variant=final` | the sign-off of a level and revision |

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
