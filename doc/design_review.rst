Kwidzyn-JTB design review
=========================

The implementation plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and recomputed its budgets.
The plan was fixed for every finding, and the specification carries the fixes. A second
reading of the plan later added the cases S1 to S5. The last column names the testbench run
(`+test=NAME`) or flow run that covers each case, and its state is given in the section
"Coverage of the findings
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
R9    passes: the floorplan check on the placed lane, 49.6% base and 53.9% final (run lane-r2)
R10   not yet judged: global placement reports a routability-weighted congestion of 1.40 in the
      lane, and no global route has been run
S1    passes: `patchrace`
S2    passes: `patchrace`
S3    passes: `reset_core`
S4    passes: `truncated`
S5    passes: `holdbuf`
===== ==========================================================================================
