Kwidzyn-JTB verification
========================

Reference model and test documents
----------------------------------

The reference model ``model/jtb_model.py`` computes the tape that the block must write for a
document, following the Kwidzyn-JTB specification, section Tape. It is Python 3 and uses only
the standard library. ``build_tape(document, counts)`` takes the document's bytes and returns
the tape entries as 64-bit integers, the error bits as they read in STATUS[15:8], and a summary
of every 512-byte chunk (its entries, and its unmatched closes and opens after the matching
inside the chunk). With ``counts`` false it gives the base revision's tape, which is also the
final revision's tape with counts disabled. Brackets are matched in the specification's two
steps, inside each chunk and then against the 1,024-level global stack, so the model gives the
hardware's pairs and errors when the stack overflows.

For inspection, the model prints the tape of a file with its entry numbers:

.. code-block:: none

   python3 model/jtb_model.py --counts DOCUMENT

``model/generate.py`` writes every test document and its expected results under
``tests/cases/<name>/``. Each case is built from a fixed seed, so a rerun writes identical files.
The generator prints the statistics of each case and the windows of the sustained workload, and
fails on a document that breaks the limits or the layout that it is built to keep (see Sustained
workload and Input rate documents). ``tests/test_model.py`` checks the model against
hand-worked documents for each rule of the Tape section, and checks that ``tests/cases/`` holds
exactly what the generator writes now, so the cases must be regenerated after any change to the
model or the generator.

.. code-block:: none

   python3 model/generate.py
   python3 -m pytest -q tests/test_model.py

Case files
~~~~~~~~~~

Every case folder holds four files for ``$readmemh``. Each begins with a ``//`` comment line,
which ``$readmemh`` skips.

============== ================================================================================
File           Content
============== ================================================================================
doc.hex        the document in 512-bit words, one word per line as 128 hex digits. Byte i of a
               word is at bits 8i+7 to 8i, so the document's first byte is the last two digits
               of the first line. The last word is padded with zero bytes.
tape_off.hex   the expected tape with counts off, one entry per line as 16 hex digits
tape_on.hex    the expected tape with counts on
info.hex       32-bit words, one per line as 8 hex digits, in the order below
============== ================================================================================

==== =========================================================================================
Word info.hex content
==== =========================================================================================
0    document length in bytes
1    tape entries
2    error bits with counts off, as STATUS[15:8]
3    error bits with counts on, as STATUS[15:8]
4    chunks
5    unmatched closes after in-chunk matching, summed over all chunks
6    unmatched opens after in-chunk matching, summed over all chunks
7    highest global depth at the end of any chunk
==== =========================================================================================

Cases
~~~~~

Leftovers are a chunk's unmatched closes and opens after the matching inside the chunk.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 9 10 18 40

   * - Case
     - Bytes
     - Entries
     - Entries per byte
     - Leftovers per chunk
     - Errors
     - Content
   * - small
     - 87
     - 22
     - 0.253
     - 0
     - none
     - every token kind in one short document, for a smoke run
   * - workload
     - 204,693
     - 24,349
     - 0.119
     - 8.00
     - none
     - the sustained workload, described below
   * - strings
     - 13,435
     - 64
     - 0.005
     - 0.22
     - none
     - tokens starting at chunk offsets 510, 511, 512 and 513 and across 16-byte beats,
       backslash runs of odd and even length across both, a backslash as a chunk's last byte,
       strings of 1.3 KB and 3 KB and a 700-byte number that leave chunks without an entry,
       scalars directly followed by brackets and quotes, empty strings
   * - depth
     - 7,686
     - 6,735
     - 0.876
     - 420
     - type_mismatch, close_unmatched, depth_overflow
     - 1,024 levels and back, then 1,030 levels whose six deepest opens stay open to their
       chunk's end, 1,300 levels opened in one chunk and closed in a later one (276 beyond
       the global stack, so the merge's excess count carries and borrows), mismatched pairs
       inside a chunk and across a chunk boundary, and a close at depth zero
   * - dense
     - 5,120
     - 5,120
     - 1.000
     - 205
     - none
     - ten chunks of one entry per byte: 512 opens, 512 closes, ``[]`` runs, random brackets
       and single digits, 64 opens then 64 closes, chunks leaving 256 opens and 256 closes
   * - truncated_string
     - 658
     - 6
     - 0.009
     - 1.00
     - open_at_end, string_open
     - ends inside a string that began in the previous chunk, with an escape pending
   * - truncated_scalar
     - 517
     - 154
     - 0.298
     - 1.00
     - open_at_end
     - ends inside a number that began in the previous chunk (``[1,2``)
   * - truncated_open
     - 2,760
     - 482
     - 0.175
     - 3.67
     - open_at_end
     - ends with eight containers open, the last opened by the final byte
   * - counts
     - 17,876
     - 4,697
     - 0.263
     - 0.57
     - none
     - containers of known element counts, records across chunk boundaries, an array of 1,500
       elements, an object of 1,100 members, and an object of 300 members across seven chunks
       with arrays between them
   * - holdbuf
     - 10,812
     - 1,344
     - 0.124
     - 8.00
     - none
     - eight outer containers opened in eight different tape beats and closed by the
       document's last bytes, around five rounds of chunks A, B, C and D of 61 to 65 entries,
       where A and B each leave eight opens, C closes those of B and D those of A
   * - patchrace
     - 3,478
     - 828
     - 0.238
     - 87.7
     - none
     - chunks that start with 1, 16 and 64 closes matching opens that end the chunk before,
       24 closes interleaved with scalars, and a chunk ending with 201 opens followed by a
       chunk of scalars only and a chunk starting with 201 closes
   * - pairs
     - 20,481
     - 12,388
     - 0.605
     - 0.05
     - none
     - 32 chunks of short nested containers and one-digit scalars, every bracket matched
       inside its chunk, so that opens are patched in the line window and by read-modify-write
       from every slot of a group and at every position of a row, then 8 chunks of arrays of
       14 to 30 digits
   * - escapes
     - 12,562
     - 1,359
     - 0.108
     - 0.08
     - none
     - short strings of escaped quotes and backslashes, brackets and separators, so that
       beats start in each of the three scanner states, and numbers that end a beat before a
       space, tab, line feed or carriage return
   * - lag
     - 17,409
     - 2,380
     - 0.137
     - 58.6
     - none
     - two chunks of 512 closes (chunks 4 and 21), each after a chunk of 512 opens and ahead
       of twelve chunks of 8 to 19 entries with short arrays, all different, so that every
       lane finishes chunks while the merge resolves the closes one per cycle and the
       summaries wait in the lane
   * - heldpatch
     - 16,384
     - 3,521
     - 0.215
     - 12.0
     - none
     - top-level values. Twice 64 opens end a chunk and are closed at the start of the chunk
       after next, the first at beat position 0 and then 3, so that every entry of eight
       held beats is patched. Eight rounds follow of eight nested opens, each alone in its
       beat at position r + i (round r, open i) and closed two chunks later, after a chunk of
       whitespace, so that every slot and position holds the patch that completes a beat
   * - empty_alternate
     - 24,576
     - 96
     - 0.004
     - 0
     - none
     - 48 chunks, every odd one a lane beat of ``1,2,3,4,`` and 31 blank lane beats, every
       even one blank, so that the writer holds two chunks of one lane pair while the empty
       chunk between them waits beside its queue
   * - empty_runs1 to empty_runs4
     - 40,960
     - 1,028 to 1,889
     - 0.025 to 0.046
     - 0
     - none
     - 80 random chunks each (seeds 2901 to 2904) of one row (one to eight entries) or of 9 to
       128 numbers and short arrays, each followed by up to three empty chunks. The generator
       requires at least six one-row chunks followed by a single empty chunk and then a chunk
       with entries, and one run of two or more empty chunks.

Sustained workload
~~~~~~~~~~~~~~~~~~

The sustained limits are checked over windows of consecutive chunks, one window starting at
every chunk up to the last whole window. A window's entry rate is its entries over its bytes,
and its leftover rate is its leftovers over its chunks. In every window of 6 chunks the entry
rate must be at most one entry per 8 bytes, and in every window of 16 chunks the leftover rate
at most 8 per chunk. The generator stops on a workload or input rate document that breaks these
limits, on an input rate document that closes more than eight leftovers in a chunk unless it is
built to, and on a document meant to lie beyond the limits that keeps every one of them.

The workload is one object whose ``records`` array holds nested objects and arrays of strings,
numbers and literals, padded with line breaks and indents. It is 400 chunks long, so that a
steady loss shows after the lane banks and staging slots have filled. Every full chunk holds 59
to 63 entries, never a multiple of 8, and the last chunk holds 405 bytes and 46 entries.
Leftovers come in periods of eight chunks, four chunks of 12 followed by four of 4, so that
most containers that leave their chunk span two or four chunks (1,297 and 251 of them). Some
chunks close up to 11 leftovers. 135 tokens cross a chunk boundary.

==================== ================ ===================
Workload             Entries per byte Leftovers per chunk
==================== ================ ===================
whole document       0.1190           8.00
highest window       0.1206           8.00
lowest window        0.1174           8.00
limit                0.1250           8.00
==================== ================ ===================

Input rate documents
~~~~~~~~~~~~~~~~~~~~

The input rate documents are built of 16-byte lane beats. A lane beat of ``x`` is ``x`` padded
with spaces, and a scalar pair is the lane beat ``"abcdef",123456,``, two entries. Every document
averages one entry per 8 bytes over every 6 chunks. For those of the list below the generator
also checks every chunk's entries, leftover closes and opens, and the chunk count.

====================== ======= ==================================================================
Document               Chunks  Layout
====================== ======= ==================================================================
alternating            160     chunks of 112 and 16 entries in turn
burst1                 400     32 lane beats of ``1,2,3,4,`` (128 entries) and 32 blank lane
                               beats in turn
burst3                 96      three chunks of 128 entries, then three blank chunks, repeated
burst3_long            402     as burst3
partial63_65           400     15 lane beats of ``1,2,3,4,`` and one of ``1,2,3,`` (63 entries),
                               then 16 blank lane beats, and 16 lane beats of ``1,2,3,4,`` and
                               one of ``1,`` (65 entries), then 15 blank ones, in turn, so that
                               every chunk ends in a partial tape row
partial127_65          402     chunks of 127, 65 and 0 entries in turn, the chunk of 127 of 31
                               lane beats of ``1,2,3,4,`` and one of ``1,2,3,``
partial57_71           400     chunks of 57 and 71 entries in turn, each of lane beats of
                               ``1,2,3,4,``, one lane beat of the remaining entries and blank
                               lane beats
partial33_95           400     as partial57_71, 33 and 95 entries
partial127_1           400     as partial57_71, 127 and 1 entries
dense_tail             402     as partial57_71, with 128, 128, 112, 2, 2 and 12 entries in turn
leftover_lag           90      28 scalar pairs, two blank lane beats and two of ``[[[[`` (eight
                               opens), a chunk of 32 scalar pairs, then a chunk that starts with
                               the eight closes, repeated
leftover_next8         96      chunks of 28 scalar pairs, two blank lane beats and two of
                               ``[[[[``, each followed by a chunk of two lane beats of ``]]]]``,
                               28 scalar pairs and two blank lane beats
leftover_alternate     160     as leftover_next8, with the closing chunk's blank lane beats
                               before its scalar pairs
leftover_chain         400     chunk 0 of 30 scalar pairs and two lane beats of ``[[``, then
                               chunks of two lane beats of ``]]``, 28 scalar pairs and two of
                               ``[[``, so that every later chunk closes the four opens that end
                               the one before and every chunk holds 64 entries. The last four
                               opens stay open (open_at_end)
leftover_chain48       48      as leftover_chain
leftover_burst24       64      in every 16 chunks, chunk 0 of six lane beats of ``[[[[``, six
                               blank lane beats and 20 scalar pairs, chunk 2 the same with
                               ``]]]]``, the others of 32 scalar pairs, so 24 opens are closed two
                               chunks later (three leftovers a chunk on average)
leftover_burst48       80      as leftover_burst24 with 12 lane beats of brackets, 12 blank lane
                               beats and 8 scalar pairs, closed in chunk 8 (six leftovers a chunk
                               on average)
leftover_burst16       512     as leftover_burst24 with four lane beats of brackets, four blank
                               lane beats and 24 scalar pairs, closed in chunk 1 (two leftovers
                               a chunk on average)
leftover_burst24_long  256     as leftover_burst24
burst2                 96      two chunks of 128 entries and two blank chunks in turn
burst4                 96      as burst2, four and four
burst8                 96      as burst2, eight and eight
leftover_lag12         96      twelve opens in one chunk of every four, closed at the start of
                               the chunk after next
leftover_sparse        160     24 opens ending one chunk of every 16, closed at the start of the
                               chunk after next
====================== ======= ==================================================================

The generator's list within the limits runs from alternating to leftover_burst24_long.
partial127_1 and dense_tail lie within every limit of the Throughput section but stay below 64
bytes per cycle with the drain buffer's ten slots, so the burst run records them until the
design meets them.
leftover_burst16, leftover_burst24, leftover_burst24_long and leftover_burst48 close 16, 24 and
48 leftovers in one chunk, so they keep the requirement's average of eight leftovers a chunk but
not the Throughput section's limit of eight leftover closes in any chunk, and the burst run
records them. The documents from burst2 on are beyond the limits.

Testbench
---------

The self-checking testbench ``tb/jtb_tb.sv`` (module ``jtb_tb``) places one ``jtb_top`` as
``dut`` and surrounds it with models of its three neighbors. It is built from the design's file
list, then ``sim/*.sv``, then the files below, with ``verilator --binary --timing``. It sees the
block only at its ports, imports ``jtb_pkg`` only for ``COUNTS`` to know the revision, and
reads the case files of the section above with ``$readmemh``.

============================== ======================= =============================================
File                           Module                  Function
============================== ======================= =============================================
tb/jtb_tb.sv                   jtb_tb                  clocks, resets, job flow and the runs
tb/jtb_axi_read_memory.sv      jtb_axi_read_memory     AXI4 read subordinate holding the document
tb/jtb_axi_write_memory.sv     jtb_axi_write_memory    AXI4 write subordinate holding the tape image
tb/jtb_ring_master.sv          jtb_ring_master         ring master and frame checker
============================== ======================= =============================================

Clocks and resets
~~~~~~~~~~~~~~~~~

`clk` runs at the period given by ``+period_ns`` (1.0 ns unless given). `ring_clk` runs at
10 ns with its first rising edge at 3.373 + 0.711 (seed mod 5) ns, so its edges never meet a
`clk` edge or a reset edge. Every run begins with both resets falling at 0.1 ns, before the
first clock edge, so the synchronizers are cleared asynchronously whatever the simulator's
start state. Outside the reset runs the ring reset is held for 100 ns and the core reset for
117 ns. A reset in mid-traffic is asserted at a random point between 5% and 95% of a
`clk` cycle.

The models judge a reset window for their own clock. It begins at the first edge at which the
reset input is low and ends with the second edge after it rises, which is when the
specification's synchronizer releases. No handshake may complete at an edge inside the window,
and at the next edge RREADY, BREADY and the ring's first frame must be served. The models start
judging at the first reset of a run, so a random start state is not judged. In the two reset
runs the design's assertions are off until the first reset is released, because a
synchronizer that starts low gives its reset copies no falling edge in simulation, so a copy
can hold its start state up to the first clock edge, which a flop's level-sensitive clear
would not.

Job flow
~~~~~~~~

A job places the case's document at a random 64-byte aligned 48-bit address and the tape at
another, programs DOC_ADDR_LO, DOC_ADDR_HI, DOC_LENGTH, TAPE_ADDR_LO and TAPE_ADDR_HI over the
ring, and writes CONTROL with START and the job's COUNTS bit. It polls STATUS until DONE and
then checks, in this order:

* STATUS reads DONE with the case's error bits, and BUSY and ABORTED clear;
* TAPE_ENTRIES equals the case's entry count;
* every word of the document was read once and no read is outstanding;
* every write has had its response;
* every tape entry was written, has its response and equals the expected file entry by entry.
  The first eight differences are printed with their index.

A document of zero bytes needs no case folder. Its job has DOC_LENGTH 0 and expects DONE with no
error bits, TAPE_ENTRIES 0 and no transfer on either AXI port.

The expected tape is ``tape_on.hex`` when the final revision runs a job with COUNTS set and
``tape_off.hex`` otherwise, so the base revision is also checked to ignore COUNTS. AXI traffic
is allowed only between a start and its check. The runs that follow a lane's counters keep the
chunks and entries of every job since the last core reset and check LANE_CHUNKS of each lane,
the sum of LANE_ENTRIES over the four lanes and LANE_STATUS at zero, 200 ns after the job.

Models and their checks
~~~~~~~~~~~~~~~~~~~~~~~

A failed check prints ``BENCH FAIL`` with the time and the first symptom and stops the run with
``$fatal``.

====================== =========================================================================
Model                  Checks
====================== =========================================================================
AXI read subordinate   ARADDR 64-byte aligned, ARLEN at most 63, no burst across 4 KB, every
                       beat inside the document, no document word read twice in a job, no AR
                       outside a job, AR held stable until its handshake, RREADY high at every
                       edge outside the reset window, no AR or R handshake inside it
AXI write subordinate  AWLEN at most 63, no burst across 4 KB, AW and W held stable until their
                       handshakes, WLAST on exactly the burst's last beat, strobes covering
                       whole 8-byte entries and none below an unaligned address, every strobed
                       entry inside the tape, the first write of a beat strobing exactly the
                       tape's entries in it, a rewrite being a one-beat burst of one entry whose
                       AW or W was first presented after the write response of the burst that
                       wrote the entry, no write outside a job, BREADY high outside the reset
                       window, no AW, W or B handshake inside it
Ring master            returned hop count h - 5, acknowledge bit set exactly for h = 0 to 4,
                       other command bits, address and write data unchanged, data of a frame
                       that no node takes unchanged, seven symbols per returned frame, every
                       symbol's frame bit and every idle symbol out unchanged five `ring_clk`
                       cycles after it went in, no frame bit out inside the ring reset window,
                       every frame back within 64 cycles
====================== =========================================================================

The read subordinate returns beats in order and can leave random gaps on R and hold ARREADY low.
A burst's first beat comes no sooner than a set number of cycles after its AR handshake, or,
where a run gives a range, a number drawn for each burst from the seed.
The write subordinate accepts W ahead of AW, can hold AWREADY and WREADY low, and returns each
response after a random delay, in order. It can also close AW and W together until a set cycle,
or for stretches of random length up to a set maximum, each of which begins with a set chance in
every cycle in which both are open. Either can answer SLVERR on a chosen beat or burst.
Reads measure the bytes accepted on R (64 per beat) over the cycles from the first to the last
accepted beat, both counted.

Runs
~~~~

Each run is one line of ``tb/runs.txt``, a ``+test`` name and a fixed ``+seed``. The two reset
runs also start the simulator from random values (``+verilator+rand+reset+2``). A run ends with
``BENCH PASS`` as its last line. A watchdog fails a run that is still going after 1 ms of
simulated time, and every wait for DONE or for a returned frame has its own limit.

============ ===================================== ==============================================
Run          Jobs                                  Checks beyond the job checks
============ ===================================== ==============================================
workload     workload, COUNTS set                  `FIGURE input_bytes_per_cycle` at least 64.0,
                                                   with no gap on R and no stall on AW, W or B
patches      small, patchrace, lag, patchrace      patches racing the drain, with W held 20% of
             (COUNTS clear), heldpatch, holdbuf    cycles and responses up to 24 cycles late,
             twice (the second with COUNTS clear)  summaries waiting in every lane for the
                                                   merge, then patches to held beats, hold
                                                   buffer overflow and the 8-byte patch order
                                                   with responses up to 64 cycles late
strings      strings, escapes, strings (the last   scanner state across beats and chunks
             with 10% gaps on R and COUNTS clear)
errors       depth twice (COUNTS set and clear),   1,024 levels, overflow, mismatched brackets,
             truncated_string, truncated_scalar,   errors and held beats at the document's end,
             truncated_open twice, an empty        the errors cleared by the start of an empty
             document, small                       document, which is done with no AXI transfer
dense        dense, pairs                          in-chunk pairs, lane counters after dense
                                                   chunks, printing LANE_STALLS of each lane
axi          counts and patchrace under gaps and   read_error after SLVERR on one R beat,
             backpressure on every channel, then   write_error after SLVERR on one B, both
             small three times, empty_alternate    cleared by the next start, then the drain
             16 times, empty_runs1 to empty_runs4  of empty chunks after long write stalls
                                                   (see below)
ring         workload, depth, workload             reset values of every register of the top and
                                                   the four lanes, read-write registers with
                                                   three patterns, read-only registers and
                                                   undecoded addresses unchanged by writes, hops
                                                   5 to 7 and 255 untaken, writes of COUNTS,
                                                   DOC_LENGTH, TAPE_ADDR_LO, DOC_ADDR_LO and
                                                   START during a job changing the registers and
                                                   not the job, DONE and errors cleared at start
counts       counts with COUNTS set and clear,     element counts, and the final revision with
             workload with COUNTS clear            COUNTS clear writing the base tape
reset_core   small, workload, counts, then 48      see below
             trials
reset_ring   small, workload, then 14 trials       see below
rate         alternating, leftover_lag,            `FIGURE NAME_bytes_per_cycle` at least 64.0
             leftover_next8, burst3,               for each, then the read latency (see below)
             leftover_chain, leftover_alternate,
             burst1, burst3_long, partial63_65,
             partial127_65, partial57_71,
             partial33_95, then leftover_chain48
             16 times
burst        leftover_burst24, leftover_burst48,   `FIGURE NAME_bytes_per_cycle` printed, not
             burst2, burst4, burst8,               judged
             leftover_lag12, leftover_sparse,
             leftover_burst16,
             leftover_burst24_long,
             leftover_burst48 again,
             partial127_1, dense_tail
============ ===================================== ==============================================

Input rate runs
~~~~~~~~~~~~~~~

The documents of the `rate` and `burst` runs stand in one table of ``tb/jtb_tb.sv``
(``rate_documents``), one line each with the run that holds it and its read peers, so a
document moves between the two runs by a change of one line. `+case=FIGURE` runs one line alone,
and a name that matches no line fails the run (``BENCH FAIL rate at 177.40 ns: no document of run
rate matches case 'nosuch'`` at commit 0a035f3). R is never gapped, AWREADY and
WREADY stay high and write responses come with no added delay. A burst's first R beat comes
4 cycles after its AR, and the document starts on a 4 KB page, so the reader's first burst is
a whole one. leftover_burst48 runs twice. The first time its first beats come 8 to 16 cycles
after their AR, drawn for each burst, and the document starts at a random 64-byte address off a
4 KB page. The second time it has the peers of the other documents, and its figure is
`FIGURE leftover_burst48_page_bytes_per_cycle`. Every document of the run runs before the
verdict, so that each prints its figure. ``+case=NAME`` runs the line of the table whose figure
is named NAME, with its own peers.

After its documents the `rate` run holds leftover_chain48 to the Throughput section's read
latency (``+test=latency`` runs this part alone). Each burst's
first beat comes exactly ``+latency`` cycles after its AR (56 unless given), R is never gapped,
and AWREADY and WREADY stay high. The document runs 16 times, starting 1 to 16 beats before a
1 KB line (the 16th on the line). A start n beats before the line may leave R idle for
4 - n cycles after the first burst when n < 4, and for none otherwise. The run prints the
cycles lost at each start (cycles without a beat between the first and the last) and fails if
any start loses more than its allowance. `FIGURE latency_excess_cycles` is the largest excess.

The partial-row documents are 400 and 402 chunks long because their loss shows only once the
lane banks have filled. At 160 chunks partial63_65 and partial57_71 read 64.00, and at 256
chunks partial63_65 reads 62.93. With the drain buffer's eight slots of commit be76011 the rate
run fails in both revisions with the line below, and its read latency part is not reached. With
the ten slots of commit 03d935c it passes.

.. code-block:: none

   BENCH FAIL rate at 44704.79 ns: input rate below 64 bytes per cycle: partial63_65 61.93
   partial127_65 63.08 partial57_71 61.93 partial33_95 61.93

Empty chunk runs
~~~~~~~~~~~~~~~~

The `axi` run ends with the documents in which an empty chunk lies between two chunks of one
lane pair, drained after the write channels have been closed for a long time. R is never
gapped, and each write response comes in the cycle after its burst's last beat.
empty_alternate starts on a 4 KB page and runs 16 times, with COUNTS set in every other job.
Each burst's first R beat comes 2 cycles after its AR. AWREADY and WREADY are held low from the
start until n cycles after R's first beat, for n from 620 to 635, so that the drain, backed up
behind W, restarts at 16 successive alignments with the chunks that the lanes still deliver.
empty_runs1 to empty_runs4 follow at random 64-byte aligned addresses. Their first R beats come
2 to 8 cycles after the AR, drawn for each burst, and AW and W close together for stretches of
up to 800 cycles, each of which begins with a chance of 1% in every open cycle.
``+test=empty`` runs these jobs alone, and ``+case=NAME`` one of their documents.

A tape writer whose two queued chunks can request rows of one lane pair in the same cycle fails
the first empty_alternate job (n = 620) at the drain buffer's `pair_check` assertion, and
empty_runs1 and empty_runs4 fail there too when each runs alone (``+case``, seed 7).

Reset runs
~~~~~~~~~~

Both reset runs start from random flop and memory values and hold both resets for exactly 40 ns,
the specification's minimum. The first ring frame is presented in the first `ring_clk` cycle
after the ring synchronizer releases, and the registers must read their reset values. A job
then runs from that state.

`reset_core` then resets the core alone for 40 ns at a cycle in which both AXI channels are
inside a burst and R is presenting a beat. STATUS must read ABORTED alone, the job registers must
keep their values, the lanes must read zero chunks and entries, and a new job must run
correctly and clear ABORTED. Two sweeps follow in steps of 7.37 ns, so that every `ring_clk`
cycle of their window holds at least one trial, each at a different phase:

* the core reset alone, from 59 ns before to 96 ns after the START frame is handed to the ring
  master (22 trials), which covers a start written after the reset, a start written while the
  ring still sees the reset, the start request, its acknowledge and the small job's completion;
* both resets together, 0 to 96 ns (14 trials) after the START frame's last symbol;
* a core reset of 150 ns whose start lies 39 to 66.5 ns after the START frame is handed over,
  in steps of 2.5 ns (12 trials), so that the write lands in the first ring cycle in which the
  ring side sees the reset and in the cycle either side. STATUS must read ABORTED alone 1.5 us
  later, with START clear and no AR or AW.

`reset_ring` resets the ring alone in the middle of a workload job, for about 100 ns with a write
to DOC_LENGTH sent while it is held. The first frame after it is presented in the first cycle,
the registers read their reset values (DOC_LENGTH too), and the job completes correctly with the
parameters and COUNTS bit that it latched. A sweep of 14 trials follows, each a ring reset alone
0 to 96 ns after the START frame's last symbol, preceded by a core reset so that DONE starts
clear.

After each trial the bench waits until BUSY is clear and START no longer reads pending. If DONE
is set, the job must have run after the reset, ABORTED must be clear and the job must pass every
job check. A trial whose START was accepted and ran no job must end with ABORTED set. Otherwise
no AXI transfer may follow the reset and STATUS must stay without BUSY and
DONE for another 300 ns. After both resets STATUS must read zero. Every trial ends with the same
job started again, which must run correctly.

Not checked
~~~~~~~~~~~

* The lane's 10-cycle summary bound and its port ready latency, which assertions in the lane
  check, and any other internal port.
* Input stalls at one entry per slot per cycle. The dense case holds one entry per byte, which
  stalls by design, so LANE_STALLS is printed and not judged. The input rates of the burst
  run's documents are printed and not judged.
* LANE_ENTRIES of each lane (only their sum), because the cases give no entry count per chunk,
  and LANE_STATUS while a job runs.
* Throughput with gaps or backpressure, and the number of 8-byte patch writes, which depends on
  timing.
* A ring reset that cuts a frame, and a ring reset before the START write lands. The request
  reaches the core within a `ring_clk` cycle of the write, so every trial of the ring sweep sees
  the job run, and a ring reset that drops a request before the core has taken it is not
  reached.
* SLVERR on more than one beat, DECERR, and read errors on the last beat.
* Saturation of lengths and counts, documents over 512 KB, and addresses whose
  regions wrap at 2^48.
* Register bits that the interface leaves undefined (DOC_ADDR_HI and TAPE_ADDR_HI above bit 15,
  CONTROL above bit 1, STATUS outside its fields).
* Metastability at the crossings, which simulate as ideal two-flop synchronizers, and clock
  ratios other than ten.
* Scan. `scan_en`, `test_mode` and `scan_in` are held low and `scan_out` is not observed.

Reset simulation
----------------

The reset simulation runs each level, `jtb_lane` and `jtb_top`, from its RTL in Icarus Verilog
with four-state values, so that a flop without a reset shows as unknown (X) at the ports. The
testbench ``tb/reset/<level>_reset_tb.sv`` places the level with the models under ``sim/``. Every
flop and SRAM word starts unknown. Both clocks run, `clk` at 1.0 ns and `ring_clk` at 10 ns with
its first rising edge at 3.373 ns. Every input is held at an idle value: valids low, the readies
that the level receives high, data, `scan_en`, `test_mode` and the ring input at zero.

Four resets follow, each held for exactly 40 ns, the specification's minimum, and asserted
500 ns apart between clock edges. The ring is reset first and the core next, so that each domain
leaves its first reset from an unknown state.

================= ====================== ==================================================
Case              Reset                  Outputs judged
================= ====================== ==================================================
ring_alone_first  `ring_rst_n` alone     `ring_out_data` and `ring_out_frame` (the core has
                                         not been reset yet)
core_alone        `rst_n` alone          all
both              both together          all
ring_alone        `ring_rst_n` alone     all, with the core running
================= ====================== ==================================================

Cycles of a domain are counted in rising edges of its own clock after its reset input rises.
The synchronizer's second stage rises at edge 2. In the lane every other flop resets directly
from it. In the top each unit resets from its own two-flop copy, released at edge 4, and the
port gates take both, so the rule below from cycle 2 is stricter than the top needs.
Outputs are sampled at the falling edge of their clock. The following rules are checked:

* from cycle 2 after the release to the next reset, no control output may be unknown or
  floating (X or Z);
* from the first edge after the assertion up to cycle 1 after the release, every valid and
  ready output must be low, and so must `ring_out_frame` in a ring reset;
* with idle inputs no valid output, and no frame bit on the ring, may rise after the reset.

The control outputs are judged in every cycle. On the lane they are `chunk_ready`,
`summary_valid`, `record_valid`, `patch_ready`, `drain_ready`, `drain_data_valid`,
`ring_out_data` and `ring_out_frame`. On the top they are `rd_arvalid`, `rd_rready`,
`wr_awvalid`, `wr_wvalid`, `wr_wlast`, `wr_bready`, `ring_out_data` and `ring_out_frame`. Every
other output except `scan_out` is payload, judged only in cycles in which its valid is high.

====== ================== ===========================================================
Level  Valid              Payload
====== ================== ===========================================================
lane   summary_valid      summary_entries, summary_closes, summary_opens,
                          summary_low_count, summary_head_length, summary_head_open,
                          summary_tail_open, summary_tail_offset, summary_error
lane   record_valid       record_kind, record_count, record_data
lane   drain_data_valid   drain_data
top    rd_arvalid         rd_araddr, rd_arlen
top    wr_awvalid         wr_awaddr, wr_awlen
top    wr_wvalid          wr_wdata, wr_wstrb
====== ================== ===========================================================

`scan_out` is not judged, because `scan_en` is held low. In functional mode it carries the last
flop of each chain, which may be a data flop without a reset, and nothing samples it. The number
of cycles in which it was unknown is printed.

``scripts/reset_sim.py`` compiles the testbench with ``iverilog -g2012 -gsupported-assertions``,
runs it with ``vvp`` and reads its report. Icarus cannot evaluate concurrent assertions
(``assert property``) and stops with an error on them unless told otherwise, so the flag leaves
them out and keeps immediate assertions. The lane's concurrent assertions are evaluated by the
Verilator testbench instead. The script fails on a compile or run error, a time-out (600 s for
each step), a missing report line, a case that judged no cycle, control outputs that were all
known before the first reset (which would mean the simulation did not start unknown), and every
fault. A fault is printed with its port, case and first cycle.

.. code-block:: none

   make reset-sim LEVEL=jtb_lane VARIANT=base
   make reset-sim LEVEL=jtb_top VARIANT=base
   make reset-sim-bad

``reset-sim-bad`` runs the lane with ``tests/cases/reset/jtb_summary_noreset.sv`` in place of
`jtb_summary`, a copy whose summary queue count has no reset, and passes only if the run
completes and reports `summary_valid` unknown.

========================= ======================================================================
Run                       Result
========================= ======================================================================
jtb_lane base and final   pass, with 459 to 500 `clk` cycles (none in ring_alone_first) and 45
                          to 50 `ring_clk` cycles judged in each case
jtb_top base and final    pass, with 459 to 500 `clk` cycles and 45 to 50 `ring_clk` cycles
                          judged in each case. The first run that compiled found `wr_wlast`
                          unknown from cycle 2 after each core release, a flop without reset,
                          which now resets to 0.
reset-sim-bad             `summary_valid` unknown from cycle 6 after the release of `rst_n`
========================= ======================================================================

Not checked
~~~~~~~~~~~

* Traffic. The inputs stay idle, so an unknown that only a transfer would carry to a port is not
  seen, and payload is not judged at all when no valid rises.
* Unknown values hidden by the simulator. An unknown condition of an ``if`` or ``case`` takes the
  default branch in RTL simulation, so a flop without a reset that is read only through such a
  condition can look known.
* The later resets of a domain start from the known state that the earlier ones left.
* Resets shorter than 40 ns, scan shift and `test_mode`, and the gate-level netlist.

Write queue simulation
----------------------

``make writer-sim`` runs the AXI writer alone in Icarus Verilog from ``tb/jtb_axi_writer_tb.sv``.
It pushes 40,000 beats, each a one-beat burst, with an evicted beat first and another at beat
36,000, while AWREADY, WREADY and the write responses stall at random. Every W beat must come in
order with WLAST set. The flag that allows an 8-byte write must be low in every cycle in which
an evicted beat pushed so far still lacks its response, and high from the second cycle after
the last such response on. The run passes with ``PASS writer`` once all 40,000 responses are in
and the writer is idle. The writer as it was before its response counts were replaced fails at
the 32,769th response after the first eviction, where its flag fell and stayed low. Only the
flag, the W order and the completion are checked. Bursts of two beats, addresses and strobes
are left to the top's testbench.

Coverage
--------

`signoff run --only coverage` measures line and branch coverage over every run of the bench, and CI
runs it at both levels in both revisions. The figures below come from the bench of commit
62ccf2e (lane and top RTL as at commit cfa6fd6):

====== ======== ===================== =====================
Level  Revision Lines                 Branches
====== ======== ===================== =====================
lane   base     99.9 % (1,477/1,479)  99.8 % (576/577)
lane   final    100 % (1,475/1,475)   100 % (577/577)
top    base     99.7 % (2,932/2,940)  99.4 % (1,123/1,130)
top    final    99.8 % (2,944/2,950)  99.4 % (1,129/1,136)
====== ======== ===================== =====================

Four exclusions stand in the level configurations, each with its reason: the test-mode bypass
of the reset synchronizer, the symbol position's saturation on an over-long ring frame, the
job control's request-dropped arms of CONFIRM and COMMIT, whose ring_clk request cannot fall
within two clk cycles, and its unused state codes. What stays uncovered is reachable but not
run: the count logic of the local and global stacks in the base revision (the final covers it),
and the saturation of the merge's scalar length, element count and excess count and of the
global stack's running count, which need documents of 16 MB and more.

Scan shift simulation
---------------------

``scripts/scan_flush.py`` shifts a pattern through every scan chain of a placed or routed
database (``make scan-flush LEVEL=... STAGE=...``). It writes the netlist out of the database,
builds cell models from the kit's typical Liberty files with Yosys (the clock gate's model is
``sim/asap7_icg.sv``), and simulates in Icarus with four-state values. `scan_en` and
`test_mode` are held high, both resets are held low for 50 ns, and all clocks pulse in phase at
10 ns. Each chain receives its own pseudo-random pattern for its length plus 64 cycles, and
`scan_out[i]` must equal the pattern delayed by the chain length and inverted as many times as
the chain file says. Every flop of every chain is read after the last shift, so a failure names
the first wrong flop. An unknown value after the flush length fails. Only the cells that reach
a scan input, a scan enable, a clock pin or a scan output are simulated, since leaving out a
flop's functional input can only make a chain fail. At the top, a chain continues through the
lanes' chains, read from the lane's database and chain file.

The simulation is zero-delay: it checks connections, polarity, the scan enable, the clock
gates and the lockup latches, not hold in shift, which sign-off times. The four reset
synchronizer flops of each level are not scan flops and are on no chain.

``make scan-flush-bad`` breaks chain 3 of the placed lane (the scan inputs of the flops a third
and two thirds along it swapped) and passes only if exactly that chain fails, and it runs a
chain file without chains, which must fail. Figures of the last runs (lane, base, at placement
and after the clock tree, 22 to 37 s):

================================= ==============================================================
Run                               Result
================================= ==============================================================
lane, placed                      PASS, 8 chains, 7,985 flops (997 to 1,000 a chain)
lane, after the clock tree        PASS, 15,200 of 58,771 cells simulated
lane, every cell (``--full``)     PASS, 85 s
chain 3 broken (swap)             chain 3 FAIL at shift 998, first wrong flop at position 332,
                                  the other seven PASS
chain 5 broken (cross)            chain 5 FAIL at shift 1,000, first wrong flop at position 503
`scan_en` held low                every chain FAIL with 64 to 67 unknown bits
top, unstitched (scratch chains)  PASS, 8 chains of 3,988 to 4,000 flops through lanes 0 to 3,
                                  585 s
================================= ==============================================================

The top's run takes about ten minutes and is not part of CI. The stitched top has not been
simulated yet.

Mutants
-------

`signoff run --only mutants` draws its mutants from the base revision, and CI runs it at both
levels on every landing. The top's draw was taken again on the restructured tape writer and
merge (commit 8ef4390, 1,196 s): it passes both items, with two more mutants of the draw over all modules proved equivalent and replaced, and mutants that hang a run counted as caught. The lane's figures come from the bench
of commit 270d0b6, whose lane RTL is unchanged since.

===== ================== ================ ========== ===========
Level Draw               Caught           Required   Commit
===== ================== ================ ========== ===========
top   all modules        27 of 30         26 of 30   94f7b67
top   control logic      16 of 20         14 of 20   94f7b67
lane  all modules        27 of 30         26 of 30   270d0b6
lane  control logic      19 of 20         14 of 20   270d0b6
===== ================== ================ ========== ===========

The top's survivors at commit 8ef4390 are, in the draw over all modules, the east register's
`active` term in the summary ready, a constant of the global stack's fill test, the reset
synchronizer term of the ring's view of the core reset, and bit 59 of a close queue word, and,
in the control draw, two terms of the tape bank's drain issue, the hold buffer's insert select
of slot 5, the burst-level 4 KB test of the AXI writer and bit 31 of the chunk counter. The
hold buffer's insert of slot 5 is a test gap: no run evicts while a pending scalar is held and
its length arrives later. The burst-level 4 KB test is redundant, because a beat at a page
start never continues a burst.

At commit 94f7b67 (1,035 s) the survivors are the east register's `active` term, the global
stack's constant, bit 59 of a close queue word, the two terms of the tape bank's drain issue,
the hold buffer's insert select of slot 5 and bit 31 of the chunk counter. The RTL of commit
3e404a7, before the merge windows' room copies were split and the writer's terms registered,
caught 27 of 30 and 15 of 20 with the same settings. Its control draw held the burst-level 4 KB
test, which survived, where the later draw holds a mutant of a room copy's reset value, which
the workload run catches by hanging.

The cases pairs, escapes, lag and heldpatch and the empty document were added for survivors of
earlier draws. At the top they catch the line window's slot compare (dense run), the job
control's COMMIT state constant, which started no job for an empty document and so left the
last job's errors in STATUS (truncated run), the summary queue's head select (patchrace run)
and the STRING entry of the classifier's state table (strings run). In the lane's draw escapes
catches a data bit of the classifier's byte classes.

Some survivors change nothing that the ports can show:

* The test of `job_done` in the tape writer's completion condition. The same condition tests
  `done_sent`, which rises with `job_done` and falls only at a reset or a start, so the term is
  redundant.
* Two terms of the tape bank's drain issue: the check that no deferred read-modify-write of the
  drain's half starts, and the check that the half's second SRAM is not busy. A drain read
  needs a settled half that has had its end marker. A deferred patch queued for the half keeps
  it unsettled, also in its second phase. A merge patch starts only on a half without its end
  marker, and the marker pops at the latest in the second phase of the patches before it, which
  has ended by the half's first read. Rows of the next chunk in the half wait in the line window
  until the drain's last read.
* Bit 59 of a close queue word in the record store, which is bit 9 of the third record's
  partial count. The base revision's merge keeps bits 9 to 0 of a record, so the bit reaches no
  port. The final revision reads it.
* Bit 31 of the chunk counter behind LANE_CHUNKS, which needs 2^31 chunks.
* A data bit of the lane's summary queue (bit 6 of `summary_closes` in entry 3). A summary
  waits in the queue only while the lane has two summaries ahead of the merge, and the rows of
  its chunk then wait for their half in the four-row line window, so a queued chunk holds at
  most 32 entries and never 64 closes.

These survivors still want a test:

* The hold buffer's patch accept, inverted for one entry. The entry then takes the patch value
  one cycle late, while the writer still presents the patch, and in every run the beat leaves
  the buffer after that cycle. The heldpatch case patches every slot and position of held
  beats, also as the entry that completes its beat, and does not catch it.
* The line window's compare for ring slot 0 in the lane's draw. A pair whose open lies in ring
  slot 2 also writes slot 0, which matters only while slot 0 holds a row that is still to be
  written, that is while rows wait for a busy half or behind a read-modify-write.
* The lane's ring reset synchronizer with an unreset second stage, and the chunk totals'
  first-beat select, which the lane's draw leaves as survivors.
