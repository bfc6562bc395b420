Bench: the sustained workload from 53.7 to 64 bytes per cycle
=============================================================

The workload run (`+test=workload`, 57,237 bytes, 6,823 entries, 8.0 leftovers per chunk)
measures the bytes accepted on R over the cycles from the first to the last accepted beat.
R is never stalled by the bench, so every lost cycle is one in which the AXI reader had no
free staging slot because a lane held `chunk_ready` low. The ideal is 895 cycles.

First integration::

  BENCH FAIL workload at 2704.08 ns: input rate 54.552 bytes per cycle is below 64

Monitors in a copy of the bench showed that every cycle in which a lane's compactor was held
came from the matcher waiting, at a chunk's first group, for the bank half that the lane's
chunk before last still held until its drain. A chunk now starts into a draining half and
keeps its rows in the line window (commit f300540)::

  BENCH FAIL workload at 2564.08 ns: input rate 63.223 bytes per cycle is below 64

The remaining 11 cycles came from the tape writer. A drain-buffer slot returned nine cycles
after its request (port registers each way, the lane's drain queue, the SRAM read, and the
packer's take), so eight slots carried eight rows in nine cycles against one row per cycle,
and the drain fell a cycle behind for every chunk. Counting the row that the packer takes in
the same cycle as free room brings the round trip to eight cycles (commit 3745cc5)::

  FIGURE input_bytes_per_cycle 64.000

======== =================== ======== ===================== ========================
Commit   Bytes per cycle     Cycles   W beats / bursts      8-byte patch writes
======== =================== ======== ===================== ========================
1d3db33  54.55               1,049    853 / 311             0
f300540  63.22               906      853 / 299             0
3745cc5  64.00               895      855 / 295             2
======== =================== ======== ===================== ========================

With the drain closer behind the merge, the hold buffer fills twice on this workload, evicts a
beat each time and patches it by an 8-byte write, which the specification allows. Not checked:
the timing of the new path from the packer's take into the drain request (one or two gate
levels), and a lane drain request issued straight from its pin register, which would save a
further cycle.
