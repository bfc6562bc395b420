Bench: the input rate at the stated limits, and the read latency
================================================================

New bench documents at the Throughput section's limits showed three losses in the top's merge
and tape writer, mended at commits 8a10496, c7f990b and 6414681. After them the 400-chunk
workload and leftover_alternate still missed 64 bytes per cycle, from the rate at which a lane
applied its patches, mended in the tape bank at commits ced601a and b9fcf90. Figures come from
the bench (``tb/jtb_tb.sv``), seed 12 for the rate run, seed 1 for the workload and seed 15 for
the burst run; the base and the final revision gave the same figures.

Causes and mends
----------------

- Merge (commit 8a10496). A close claims an entry in its own lane's patch queue and one in the
  previous chunk's lane's queue, and the entry comes back when the item pops, three cycles
  later at the earliest. With two entries a queue the closes went through at two in three
  cycles, stalling on ``room_current`` and ``room_previous``, so at eight leftovers a chunk the
  merge took 8 to 10 cycles a chunk where a chunk lasts 8. The lane queues now hold four
  entries: three keep one item a cycle moving, the fourth covers the cycles in which the
  previous chunk's lane holds ``patch_ready`` low.
- Tape writer (commit c7f990b). The chunk queue held two grants, and an empty chunk after a full
  one occupied an entry, so the next grant was taken one cycle late and W idled once every 17
  cycles on alternating full and empty chunks. An empty chunk now waits in a register beside
  the queue, and its drain read goes out beside the rows of older chunks.
- Merge (commit 6414681). The drain of chunk k - 1 was granted only after all of chunk k's
  closes. It is now granted in the first cycle in which the global stack holds none of chunk
  k - 1's opens, since no later close can patch that chunk's bank.

- Tape bank (commit ced601a). The lane applied each patch as one read-modify-write, so
  patches to one SRAM took two cycles each. The eight open patches of a leftover_alternate
  chunk all fall on row 7 of one half: lane 0 took 17 cycles for chunk 12's, holding
  ``patch_ready`` low, its drain queue filled and the writer requested nothing for 8 cycles.
  On the workload the drain has no cycle in hand, since each chunk of 59 to 63 entries needs
  eight rows over an eight-cycle round trip, so every such wait was lost: 1,631 lane cycles
  with ``patch_ready`` low, 372 to 383 rows requested per 400 cycles against 400, and R idle
  for 112 cycles once the banks and staging slots had filled (first at cycle 2,302). A gather
  register now holds one SRAM word's address and fields, later patches to the same word join
  it until its read, and the write carries every gathered field; the next patch's read goes
  out in the write cycle when it is on the half's other SRAM.
- Tape bank (commit b9fcf90). When a half's last patch write and its end marker came
  together, the half's first read left a cycle late, and the drain queue of eight dropped
  ``drain_ready`` at three reads in flight, stalling the writer for five cycles. The queue now
  holds twelve reads and drops ``drain_ready`` above six.

Top synthesis (``make synth LEVEL=jtb_top VARIANT=base``): 115,386 cells before the merge and
writer mends, 118,829 after (+3.0%), 30,713 and 31,285 flops. Lane synthesis (``make synth
LEVEL=jtb_lane VARIANT=base``): 48,974 cells before the tape bank mends, 50,438 after (+3.0%),
cell area 13,688.9 and 13,864.4 um2 (+1.3%). On the synthesized lane without wires at SS the
paths that got longer keep over 200 ps of slack (the patch queue head into its pointers, the
drain issue into the SRAMs' ``ce_in`` and the half state); the lane has not been laid out with
them.

Figures
-------

======================= ================================================== ======== ======== ========
Document                Layout                                             a2f8710  8acd09f  60b58e6
======================= ================================================== ======== ======== ========
leftover_chain          400 chunks, four closes then four opens in each    61.85    64.00    64.00
leftover_alternate      160 chunks, eight opens then their eight closes    61.18    63.26    64.00
burst1                  400 chunks of 128 entries and none in turn         61.95    64.00    64.00
burst3_long             402 chunks, three of 128 entries, three empty      60.84    64.00    64.00
workload                400 chunks, the sustained workload                 60.88    61.84    64.00
leftover_burst24        24 opens closed two chunks later, one chunk in 16  60.79    60.57    64.00
leftover_burst48        48 opens closed eight chunks later                 50.32    48.25    54.91
======================= ================================================== ======== ======== ========

Commit a2f8710 is the RTL before these mends, 8acd09f has the merge and writer mends, 60b58e6
the tape bank's as well. The last two documents were measured at seed 12 before and at seed
15 in the burst run after (seed 12 at 8acd09f: 59.90 and 48.08). The burst run's other
documents (burst2, burst4, burst8, leftover_lag12, leftover_sparse) read 63.92, 62.30, 57.35,
48.91 and 52.35 before, 64.00, 64.00, 61.98, 50.72 and 51.69 at 8acd09f, and 64.00, 64.00,
61.67, 56.56 and 56.85 at 60b58e6. At 60b58e6 the bench passes all 16 items in both revisions
at the top (``signoff run --only design,bench,goals``, goals 1 of 1).

Not met
-------

- leftover_burst48 closes 48 leftovers in one chunk and gives 54.91. A probe of the first
  period (base, seed 15, probes in a copy of the testbench outside the repository) reads it
  cycle by cycle. The merge takes chunk 8's summary at cycle 3065 and grants chunk 7's drain
  in the next cycle, since the stack's top is chunk 0's open. The 48 closes take 65 cycles
  (3070 to 3134), in runs of 15, 12, 12 and 9 with three pauses of 5 to 6 cycles, and chunk 8
  is granted at 3136, 71 cycles after its summary, once chunk 9's summary has given its end
  word. W is idle in 48 of the 71 cycles from 3090 to 3160. Every pause is lane 0's patch queue
  without room while the stack and the writer are ready: the lane's patch port drops its ready
  with three patches queued, and it applies a run of patches to one SRAM word at about four in
  five cycles, where the Specification's Tape bank section gives one a cycle. A variant of the
  testbench that sends lane 0 no close patches at all (its tape is wrong) resolves the 48
  closes in 48 cycles and gives 60.06, which bounds any pacing or queueing at the top. With
  fewer closes in chunk 8 the figure falls from 64.00 at 24 and 28 closes to 62.82, 60.59,
  59.80 and 58.35 at 32, 36, 40 and 44. Reaching 64.00 needs chunk 8 drained before its own
  closes are resolved, with their payloads sent to the writer. The writer cannot tell such a
  close from one matched to entry 0, takes one patch a cycle (each close already sends it the
  open's), and its hold buffer would need 12 slots instead of 8; the estimate for that top
  design is about 3,400 flops, against a top that is already over its size. In the lane, a
  third tape bank half would remove the need. None of these was built. The Throughput section
  keeps its limit of eight closes in a chunk, and the burst run records the document.
- After the tape bank mends the writer still requests 392 to 399 rows per 400 cycles on the
  workload against 400: each idle request cycle has every drain slot taken when a first read
  leaves a cycle late. Over 400 chunks the banks and staging slots absorb it and R never idles,
  but a workload of this layout several times longer (about 1,500 chunks, estimated from those
  rates and not run) would likely show a loss; spare drain slots would remove it.
- The lane has not been laid out with the tape bank mends: the layouts of this session's lane
  runs are of the lane RTL before them.

Read latency
------------

The read latency check (``+test=latency``, and the end of the `rate` run) starts leftover_chain48 at 1 to 16 beats before a 1 KB line at a fixed read
latency and counts the cycles lost beyond the first burst's allowed gap. On the RTL before the
mends (seeds 16 to 35, both revisions), the largest loss at each start:

========= ========================================= ==============
Latency   Starts 1, 2, 3, 4 ... 9, 10 beats before   Seeds failing
========= ========================================= ==============
48 to 61  3 2 1 0 ... 0 0                            0 of 20
62        3 3 1 0 ... 0 0                            4 of 20
63        3 4 1 0 ... 1 0                            16 of 20
64        7 5 1 1 ... 2 1                            20 of 20
========= ========================================= ==============

The first three starts are allowed 3, 2 and 1 cycles. On the mended RTL 64 and 66 cycles held at
every start and 68 failed on 4 of 10 seeds. The Throughput section now states 56 cycles, and
the check holds that latency by default (``latency_excess_cycles`` 0 in both revisions). It
ran first as a thirteenth bench run, over the sign-off's limit of twelve (the design check
failed with "13 runs (at most 12)"), and is now the last part of the `rate` run.
