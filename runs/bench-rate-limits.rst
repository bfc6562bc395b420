Bench: the input rate at the stated limits, and the read latency
================================================================

New bench documents at the Throughput section's limits showed three losses in the top's merge
and tape writer, mended at commits 8a10496, c7f990b and 6414681. The 400-chunk workload and one
of the new documents still miss 64 bytes per cycle after the mends, and two documents that
close more leftovers in one chunk than the section allows are recorded without a verdict.
Figures come from the bench (``tb/jtb_tb.sv``), seed 12 for the rate run, seed 1 for the
workload and seed 15 for the burst run; the base and the final revision gave the same figures.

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

Top synthesis (``make synth LEVEL=jtb_top VARIANT=base``): 115,386 cells before, 118,829 after
(+3.0%), 30,713 and 31,285 flops.

Figures
-------

======================= ================================================== ======== ========
Document                Layout                                             a2f8710  8acd09f
======================= ================================================== ======== ========
leftover_chain          400 chunks, four closes then four opens in each    61.85    64.00
leftover_alternate      160 chunks, eight opens then their eight closes    61.18    63.26
burst1                  400 chunks of 128 entries and none in turn         61.95    64.00
burst3_long             402 chunks, three of 128 entries, three empty      60.84    64.00
workload                400 chunks, the sustained workload                 60.88    61.84
leftover_burst24        24 opens closed two chunks later, one chunk in 16  60.79    60.57
leftover_burst48        48 opens closed eight chunks later                 50.32    48.25
======================= ================================================== ======== ========

The last two were measured at seed 12 before and at seed 15 in the burst run after (seed 12
after: 59.90 and 48.08). The burst run's other documents read 63.92, 62.30, 57.35, 48.91 and
52.35 before (burst2, burst4, burst8, leftover_lag12, leftover_sparse) and 64.00, 64.00, 61.98,
50.72 and 51.69 after.

Not met
-------

- The workload of 400 chunks gives 61.84 bytes per cycle. At its former 112 chunks (895 cycles)
  it gave 64.00, because the lane banks and staging slots absorb the loss for about 120 chunks.
  Its cause was not traced in this run.
- leftover_alternate gives 63.26. The merge now resolves the eight closes in eight cycles with
  no stall, but the even chunk's drain waits until its lane has applied the eight open
  patches, entries 60 to 63 on one SRAM of the half and 56 to 59 on the other, at one
  read-modify-write per two cycles in queue order, about 16 cycles. A mend is in the lane's
  tape bank.
- leftover_burst24 and leftover_burst48 close 24 and 48 leftovers in one chunk. The early grant
  moves the wait from chunk k - 1 to the closing chunk, whose drain waits for the patches of its
  own closes: one close a cycle is 24 or 48 cycles against a chunk's 8, and W, full at one entry
  per 8 bytes, has no spare cycle. With deeper lane queues the merge grants the closing chunk
  sooner while its lane still applies patches, and both read slightly lower than before. The
  Throughput section keeps its limit of eight closes in a chunk, and the burst run records
  both. Meeting them needs a faster patch path in the lane and, for 48 closes, more than one
  close resolved a cycle or more buffering between the drain and the input.

Both misses within the limits stay in their judged runs (``workload`` and ``rate``) and are
listed in ``signoff/pending``; the bench at the top reads OPEN with 15 of 17 items passed.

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
