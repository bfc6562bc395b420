# Kwidzyn-JTB

Kwidzyn-JTB is the JSON tape builder of a data-center parse accelerator. It reads a JSON
document over AXI4 at 64 bytes per cycle and writes a tape of 64-bit entries, one for each
scalar and bracket, with bracket matching across the whole document and, in the final
revision, element counts. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as a lane
partition `jtb_lane` placed four times under the top `jtb_top`, in two revisions, `base` and
`final`.

![The base top placed, with its four lanes, staging SRAMs (west) and global-stack SRAMs (east)](runs/img/top-base-r2-place.png)

**The design is not signed off.** Both levels of the base revision are placed at full size.
The lane meets the clock at placement, the top misses it by 1.2 ns, and no level has been
routed or run through a whole sign-off yet.

## Targets and measured results

| Target (requirements) | Measured | Run |
|---|---|---|
| Tape equal to the reference model, both revisions | all twelve bench runs pass at both levels in both revisions | bench, commit 3745cc5 |
| 64 bytes per cycle on the sustained workload | 64.00 (`FIGURE input_bytes_per_cycle`, 895 cycles) | bench `workload`, base and final, commit 3745cc5 |
| Summary at most 10 cycles after the chunk's last beat | 7 cycles, checked by an assertion on every chunk | lane RTL assertion, all bench runs |
| Lane about 26,000 cells (base) and 28,000 (final) | 48,528 and 52,410 placed | lane-r3 |
| Top's own logic about 21,000 cells (plan) | 157,217 synthesized | top-r2 |
| 1.0 GHz at SS with 30 ps uncertainty and 5% OCV | lane -1.3 ps (base) and +0.3 ps (final); top -1,192 ps; all placed, ideal clocks | lane-r3, top-r2 |
| Lane about 2:1, long axis east-west | 220.59 x 103.68 um (2.13:1) | lane-r3 |
| Lane utilization 54% final, near 50% base | 53.8% and 49.6% | lane-r3 |
| Channels between lanes at most 12 um | 8.64 um | top-r2 |
| SLVT at most 32% of cells | 6.6% (base lane), 7.1% (final lane) | lane-r3 |
| Lane M1 to M6, top M7, M8 and M9 for power | set in the flow, not yet routed | lane-r3, top-r2 |
| Static IR drop 1.0% in a lane, 2.0% in the top | not run | |
| Full scan, eight chains per level | scan flops swapped in, chains not stitched | lane-r3 |
| Final revision with counts off writes the base's tape | both compared with the same model tape in the bench | bench, both revisions |
| Same outlines and pins in both revisions | same settings, no script on the placed databases yet | |
| SIGNOFF PASS at every level, both revisions | not run beyond `lock`, `design`, `bench` and `--early` | |

The bench figures come from commit 3745cc5, whose RTL is the RTL of this commit. Run lane-r3
placed the lane RTL of commit f300540, which is also the current lane, in both revisions. Run
top-r2 placed an earlier snapshot of the RTL, before the lane's back end was reworked, the
merge and writer were finished and the first RTL commit, so its figures stand for the top until
it is placed again.

Figures rest on the SRAMs' typical-only timing view (derated 10%) and on an assumed 3 mW per
SRAM, so timing and power near the SRAMs are estimates. The runs are described in `runs/`,
with their table in `runs/runs.csv`.

## What is closed and what is open

Closed: the specification and interface manual, the reference model and its test documents,
the full RTL of both levels and both revisions, the self-checking testbench, the constraints
of both modes, and the flow through placement of both levels (base), with the lane also placed
in the final revision.

Open, each listed in `signoff/pending` where a check measures it:

- Under sustained chunks of four leftover opens or closes per beat a lane still stalls its
  input (design-review finding R8), because the record port carries one word per cycle.
- Size: the lane is about 1.8 times the plan and the top's own logic about 7 times. The tape
  writer (66,800 cells) and the merge (21,700) carry most of it.
- Top timing: the synchronized reset reaches every flop as one net, the merge's chunk pointer
  spans the four record FIFOs along the east column, and the writer's own paths miss by up to
  780 ps. Register stages in the RTL are needed.
- The final revision of the top is synthesized but not placed.
- Scan stitching, clock trees, routing, GDS, IR drop, the whole sign-off run, the scan flush
  simulation, the four-state reset simulation, flat timing across the hierarchy, and the
  scripts that compare the two revisions' outlines, pins and tapes.
- Coverage is not yet measured, and the mutant draw is run outside CI (see `signoff/pending`).

## Using the repository

Tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off. Nothing else is needed.

| Command | Result |
|---|---|
| `scripts/ci.sh` | the test command: model tests, `signoff run --only lock,design,bench` on both levels and revisions, the lane through placement with the constraint and floorplan checks, `signoff run --early` on both levels |
| `make place LEVEL=jtb_lane VARIANT=base` | synthesis, floorplan, power grid and placement of a level (`jtb_top` needs `make views LEVEL=jtb_lane` first) |
| `make views LEVEL=jtb_lane` | the lane's abstract LEF and one Liberty view per corner for the top |
| `make check-floorplan LEVEL=... VARIANT=...` | utilization, keep-outs, pin sides, macro orientation, routing layers and chains of a placed database |
| `python3 model/generate.py` | regenerates the test documents in `tests/cases/` |
| `signoff run signoff/jtb_top.toml -D variant=final` | the sign-off of a level and revision |

`build/` holds every result and may be a link to a cache folder. Each flow stage runs again
when the checksum of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `lane/`, `top/` |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the top-level testbench and its memory and ring models |
| `model/` | the Python reference model and the test-document generator |
| `tests/` | model tests and the test documents (`tests/cases/`) |
| `constraints/` | SDC of both levels, modes selected by `SIGNOFF_MODE` |
| `flow/` | the flow's Tcl library and each level's setup, floorplan, grid, clock and ECO files |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `doc/` | specification, interface manual, integration notes, verification plan, design review |
| `runs/` | the run table, run records and layout pictures |
