Kwidzyn-JTB design review
=========================

The implementation plan was reviewed before design work with only the requirements and the
plan as input. Concrete cases were worked through it and its budgets recomputed.
The plan was fixed for every finding, and the specification carries the fixes. A second
reading of the plan later added the cases S1 to S5. The last column names the testbench run
(`+test=NAME`) or flow run that covers each case, and its state is given in the section
"Coverage of the findings" below the table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Drain reads whole rows. Chunks alternating 60 and 68 entries need 17 row reads per 16
       cycles, so W carries 60.2 bytes per cycle.
     - high
     - The writer reads up to two rows per cycle (the last of one chunk, the first of the
       next, in different lanes) into a packer that keeps one partial beat.
     - `workload` (chunk entry counts not multiples of 8, figure 64)
   * - R2
     - A dense last beat pushes the summary past 10 cycles (12 at four slots, about 21 with
       four dense beats in flight).
     - high
     - The summary is built from per-beat totals beside the classifier on a fixed path of six
       cycles. Records follow later.
     - lane assertion on every chunk, exercised by `dense` and `workload`
   * - R3
     - Memory patches have no room on W. Containers that close two or more chunks later turn
       into 8-byte writes, so W needs 12 beats per 8 cycles.
     - high
     - Beats with an open still on the stack wait in an eight-beat hold buffer and are
       written once, complete. Only overflow becomes an 8-byte write.
     - `workload`, `holdbuf`
   * - R4
     - The merge runs at exactly its rate. Leftovers in runs build a 16-cycle backlog and the
       lanes stall to 58 bytes per cycle.
     - high
     - Closes resolve one per cycle and opens are pushed three per cycle into the
       level-interleaved stack. Chunk j drains once chunk j + 1's closes are resolved.
     - `workload` (leftovers in runs)
   * - R5
     - A bank patch loses the race with its chunk's drain, and the tape keeps the
       placeholder.
     - medium
     - Bank patches go only to the chunk being merged or the one before it. The lane applies
       queued patches to a half before its drain reads.
     - `patchrace`
   * - R6
     - A core reset alone leaves AXI transfers owed, and RREADY is still high at the first
       edge after reset.
     - high
     - `rst_n` is ARESETn of both AXI interfaces, and every port valid and ready is gated by
       the asynchronously asserted synchronizer output.
     - `reset_core` (bench assertion that no handshake completes in reset)
   * - R7
     - One-sided resets misfire toggle-based start and status, and a ring reset mid-job
       restores the lanes' counts bit while the merge keeps its own.
     - high
     - Four-phase start handshake, status as levels, one counts bit latched at start and
       carried with every chunk.
     - `reset_core`, `reset_ring`, `ring`
   * - R8
     - Single-port record and bank stores run below SLOTS: four unmatched closes per beat need
       1.33 word writes per cycle, and 64 opens then 64 closes ask 8 bank accesses per cycle.
     - medium
     - The record store is two SRAMs interleaved by word parity. A register stack top, a line
       window and a deferred patch queue are sized for a whole chunk at one entry per slot.
     - `dense`
   * - R9
     - Utilization counted with macros cannot go from 50% to 54% with 8% more logic.
     - medium
     - Utilization is standard-cell area over the core less the macros. The outline is set
       from the final netlist at 54%.
     - floorplan check on the placed databases of both revisions
   * - R10
     - The tape SRAMs' pin channel is overfilled by write and drain data registers.
     - medium
     - Drain data is registered at the lane's east-edge port. Only write registers and hold
       buffers stay in the channel.
     - lane placement density map and global-route congestion report
   * - S1
     - A patch to an entry in the packer's partial beat waits for the next chunk's drain,
       which waits for the merge, which waits for the patch. A valid document hangs.
     - high
     - The writer applies a patch wherever its entry is: packer, hold buffer or memory. A
       patch waits only for its own entry to be drained.
     - `patchrace` (201 opens closed two chunks later)
   * - S2
     - A drain read overtakes the last bank patch, which is still in the top's port
       registers, and a stale entry is written.
     - high
     - The merge sends an end marker behind the half's last patch. The lane serves no drain
       read of the half before the marker has arrived and its queue is empty.
     - `patchrace`
   * - S3
     - A core reset during the start handshake leaves the request high, and the idle core
       starts the abandoned job again.
     - high
     - The ring side sees the core reset through a synchronizer, drops a pending request and
       sets ABORTED. After reset the core ignores the request until it has seen it low.
     - `reset_core`
   * - S4
     - A truncated document leaves held beats that are never written, and the tape is
       undefined.
     - medium
     - At the document's end every held beat is written with the unresolved fields as
       specified, and the error bits are set.
     - `truncated`
   * - S5
     - Long-lived outer containers fill the hold buffer, and every later patch becomes an
       8-byte write (51 bytes per cycle).
     - medium
     - When the buffer is full, the oldest held beat, which holds the outermost open, is
       written and patched later by an 8-byte write.
     - `holdbuf`

Coverage of the findings
------------------------

The bench runs below were run with `signoff run --only lock,design,bench` on both levels and
both revisions at commit 3745cc5, and every run named in the table passes there. The
workload's figure is 64.00 bytes per cycle.

===== ==========================================================================================
Case  State
===== ==========================================================================================
R1    passes: `workload`, 64.00 bytes per cycle with chunk entry counts of 59 to 63
R2    passes: the lane's assertion held on every chunk of every run (summary after 7 cycles)
R3    passes: `workload` and `holdbuf` tapes correct
R4    passes: `workload`, leftovers in runs of four chunks of 12 then four of 4
R5    passes: `patchrace`
R6    passes: `reset_core`, with the bench's assertion that no handshake completes in reset
R7    passes: `reset_core`, `reset_ring`, `ring`
R8    tape correct in `dense`; a lane still stalls its input under sustained chunks of four
      leftover opens or closes per beat (336 and 231 cycles of 512 in the lane's own test),
      because the record port carries one word per cycle and the stream shares the record
      store's two SRAMs with spills, so it stands open
R9    passes: the floorplan check on the placed lane, 49.6% base and 53.8% final (run lane-r3)
R10   not yet judged: global placement reports a routability-weighted congestion of 1.40 in the
      lane, and no global route has been run
S1    passes: `patchrace`
S2    passes: `patchrace`
S3    passes: `reset_core`
S4    passes: `truncated`
S5    passes: `holdbuf`
===== ==========================================================================================
