Bench: partial last rows and the drain buffer's slot count
=========================================================

Four documents of chunks whose last tape rows are partial read below 64 bytes per cycle in
the rate run, although each lies within every limit of the Throughput section. The cause was
the drain buffer's eight slots, which left the tape writer no room for its two-row read at one
row per cycle. Ten slots (commit 03d935c) mend it. Figures are from the bench
(``tb/jtb_tb.sv``), rate run seed 12 and burst run seed 15.

Cause and mend
--------------

A slot is allocated when its row is requested and freed when the packer takes the row, eight
cycles later (Specification, Drain buffer). While the writer requested a row in every cycle all
eight slots were taken, the room was one, and ``request[1]``, which needs two, never went. The
last row of a chunk then went alone and the next chunk's first row took a cycle of its own. On
partial63_65 (63 and 65 entries in turn) 17 request cycles carried 16 beats, so W idled one
cycle in 17 and R idled once the lane banks had filled.

Each two-row read holds one more slot for eight cycles, so with N slots a second row can go
whenever at most N - 9 of the previous eight cycles carried one. Ten slots allow one chunk
boundary in every eight cycles, the rate of chunks at 64 bytes per cycle, and 10 is the
smallest even count, which the even and odd head registers need. The allocation pointer became
one-hot and a slot's distance from the head wraps at the slot count, since the binary pointer
wrapped correctly only at a power of two. The landing path still meets no slot decode. The
mend adds about 1,220 flops (two slots of about 590 and wider slot state), counted from the
RTL.

Figures
-------

=================================== ============ ============ ============
Document                            8 slots      10 slots     run
=================================== ============ ============ ============
partial63_65 (63 and 65)            61.93        64.00        rate
partial127_65 (127, 65 and 0)       63.08        64.00        rate
partial57_71                        61.93        64.00        rate
partial33_95                        61.93        64.00        rate
400-chunk workload                  64.00        64.00        workload
burst8                              61.67        61.98        burst
leftover_lag12                      56.56        56.82        burst
leftover_sparse                     56.85        56.69        burst
leftover_burst16 (512 chunks)       61.35        61.41        burst
leftover_burst24_long (256 chunks)  56.86        56.77        burst
leftover_burst48 on a page          55.88        56.50        burst
partial127_1 (127 and 1)            n/a          61.99        burst
dense_tail                          n/a          58.66        burst
=================================== ============ ============ ============

The eight-slot column is from the bench at commit be76011 with the new documents. The ten-slot
column is from ``signoff run signoff/jtb_top.toml -D variant=base --only lock,design,bench``
at commit 0a035f3 (16 of 16 bench items passed, about 44 s of runs against the 40 s that the
command notes) and, for the final revision, the same run at commit 2256010 (16 of 16 passed,
same figures, without partial127_1 and dense_tail, which came later). With eight slots the rate
run failed in both revisions::

  BENCH FAIL rate at 44704.79 ns: input rate below 64 bytes per cycle: partial63_65 61.93
  partial127_65 63.08 partial57_71 61.93 partial33_95 61.93

Still open
----------

partial127_1 (127 and 1 entries in turn) and dense_tail (128, 128, 112, 2, 2 and 12 in turn) lie
within the Throughput section's limits and read 61.99 and 58.66. Twelve and sixteen slots gave
61.95 and 59.71 on scratch copies of them, so their cause is not the slot count; it has not been
traced. The burst run records them. The periodic close bursts (leftover_burst16,
leftover_burst24_long, leftover_burst48) are unchanged by the mend and stay open.

Top placement with the mend (run top-r22, ``runs/top-r22-placed.rst``) reads -26.6 ps in the
base and -30.1 ps in the final at SS, on the landing path from lane 0's east drain data into the
drain buffer, against -2.1 and -5.9 ps before the mend (top-r21).
