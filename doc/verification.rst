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
fails if the workload breaks its limit. ``tests/test_model.py`` checks the model against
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
     - 57,237
     - 6,823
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
     - 5,126
     - 4,135
     - 0.807
     - 374
     - type_mismatch, close_unmatched, depth_overflow
     - 1,024 levels and back, then 1,030 levels whose six deepest opens stay open to their
       chunk's end, mismatched pairs inside a chunk and across a chunk boundary, and a close
       at depth zero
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

Sustained workload
~~~~~~~~~~~~~~~~~~

The sustained limit is checked over windows of 16 consecutive chunks, one window starting at
every chunk up to the sixteenth from last. A window's entry rate is its entries over its bytes,
and its leftover rate is its leftovers over its 16 chunks. In every window of the workload the
entry rate must be at most one entry per 8 bytes and the leftover rate at most 8 per chunk.

The workload is one object whose ``records`` array holds nested objects and arrays of strings,
numbers and literals, padded with line breaks and indents. It is 112 chunks long. Every full
chunk holds 59 to 63 entries, never a multiple of 8, and the last chunk holds 405 bytes and 47
entries. Leftovers come in periods of eight chunks, four chunks of 12 followed by four of 4, so
that most containers that leave their chunk span two or four chunks (361 and 71 of them). 25
tokens cross a chunk boundary.

==================== ================ ===================
Workload             Entries per byte Leftovers per chunk
==================== ================ ===================
whole document       0.1192           8.00
highest window       0.1212           8.00
lowest window        0.1176           8.00
limit                0.1250           8.00
==================== ================ ===================

Testbench
---------

The testbench `tb/jtb_tb.sv` instantiates one `jtb_top` as `dut` and was written from this
specification and the interface manual. It drives `clk` at the period given by
`+period_ns` and `ring_clk` at 10 ns with a non-integer offset. Its models are an AXI4 read
subordinate holding the document (`tb/jtb_axi_read_memory.sv`), an AXI4 write subordinate
holding an image of the tape region (`tb/jtb_axi_write_memory.sv`), and a ring master
(`tb/jtb_ring_master.sv`). It reads `jtb_pkg::COUNTS` only to choose between a case's
`tape_on.hex` and `tape_off.hex`.

A job is programmed over the ring, started, and polled until DONE. The tape image is then
compared with the expected tape entry by entry, and TAPE_ENTRIES and the error bits with
`info.hex`. The write model checks that bursts never cross 4 KB, that WLAST closes each
burst, that strobes cover whole entries, that no write falls outside the tape, and that an
8-byte patch write follows the write response of the burst that wrote its beat. Both models
fail a run when a handshake completes while `rst_n` is low or before the synchronizer has
released.

====================== ==================================================================
Run                    What it checks
====================== ==================================================================
`workload`             the sustained workload with R and W never stalled by the models;
                       prints `FIGURE input_bytes_per_cycle` and fails below 64.0
`patchrace`            bank patches racing the drain and the packer case (review R5, S1,
                       S2), with write responses delayed up to 24 cycles and W stalled
`holdbuf`              hold-buffer overflow and eviction (R3, S5), responses delayed up to
                       64 cycles
`strings`              strings, escapes and scalars across beats and chunks, then again
                       with 10% gaps on R
`depth`                1,030 levels, overflow, type mismatch and a close at depth zero
`dense`                chunks at one entry per byte; reads LANE_STALLS of every lane
`axi`                  gaps and backpressure on every AXI channel
`ring`                 every register of the top and of the four lane nodes: reset values,
                       read-write and read-only behaviour, a job-register write during a job
`counts`               counts on and off in the final revision, both against the model
`reset_core`           both resets from a random start state at their minimum length, a core
                       reset alone inside a read and a write burst (ABORTED, ring registers
                       kept, the next job correct), and the start handshake met by a core
                       reset and by both resets in every ring cycle
`reset_ring`           a ring reset alone in mid-job (the job completes with its latched
                       parameters, ring registers at reset values) and the start handshake
                       met by a ring reset in every ring cycle
`truncated`            documents ending inside a string, inside a scalar, with open
                       containers (review S4)
====================== ==================================================================

Every run ends with BENCH PASS or prints BENCH FAIL with its reason, and a watchdog ends a run
that hangs. The lane's summary bound of 10 cycles is checked by an assertion inside
`jtb_lane` on every chunk of every run.

Not checked by the testbench: a lane's input stall under sustained dense chunks (measured only
in the lane's own tests), scan shift, gate-level netlists, coverage, the summary bound while
`summary_ready` is low, metastability at the clock crossings, and a core reset in every cycle
of the lane registers' handshake.

Mutants
-------

`signoff run --only mutants` on the base revision catches enough of the draw at both levels
(lane 358 s, top 869 s, at commit 3745cc5), and CI runs it on every landing. The survivors
still want better tests: at the top, a stuck slot compare in the tape bank's patch path, the
job control's COMMIT state constant, the summary queue's head select, a record bit in the
close queue, two drain-issue conditions in the tape bank, the hold buffer's patch accept, bit
31 of LANE_CHUNKS and a classifier state constant; in the lane's own draw, a data bit of the
classifier's byte classes, the ring reset synchronizer's second stage left unreset, a summary
queue data bit, the tape bank's slot compare, the classifier's state table and the chunk
totals' first-beat select.
