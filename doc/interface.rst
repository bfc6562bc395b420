Kwidzyn-JTB interface
=====================

Kwidzyn-JTB reads a JSON document over an AXI4 read manager and writes its tape over an AXI4
write manager. It is configured and observed over an 8-bit register ring. This manual gives
every port of the two levels, `jtb_top` and the lane partition `jtb_lane`, the ring's frame
format and register map, and the outcome wherever two requests can meet on one address or
resource. Times are in cycles of `clk` unless a port names `ring_clk`.

Top level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ===========================================================
Port            Dir   Width  Function
=============== ===== ====== ===========================================================
clk             in    1      core clock, 1.0 GHz in `func`, 100 MHz in `shift`
ring_clk        in    1      ring clock, 100 MHz, asynchronous to `clk`
rst_n           in    1      core reset, active low, asynchronous assertion
ring_rst_n      in    1      ring reset, active low, asynchronous assertion
scan_en         in    1      scan shift enable, and test enable of the clock gates
test_mode       in    1      test mode: reset synchronizers bypassed
scan_in         in    8      scan chain inputs
scan_out        out   8      scan chain outputs
=============== ===== ====== ===========================================================

`rst_n` is also ARESETn of both AXI interfaces. `scan_en` and `test_mode` must be low in
functional operation. These ports are on the north edge, except `scan_out`, which is on the
south edge below the last lane, where the chains end.

AXI4 read manager (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ===========================================================
Port            Dir   Width  Function
=============== ===== ====== ===========================================================
rd_araddr       out   48     burst address, 64-byte aligned
rd_arlen        out   8      beats minus one, at most 63
rd_arvalid      out   1      address valid
rd_arready      in    1      address ready
rd_rdata        in    512    read data, byte i of the beat at bits 8i+7 to 8i
rd_rresp        in    2      read response
rd_rlast        in    1      last beat of a burst
rd_rvalid       in    1      read data valid
rd_rready       out   1      read data ready, high whenever the block is out of reset
=============== ===== ====== ===========================================================

Signals that the block holds constant are not ports. The integration ties them as follows:
ARSIZE 3'b110 (64 bytes), ARBURST INCR, ARID 0, ARLOCK 0, ARCACHE 4'b0011, ARPROT 3'b000.
Bursts never cross a 4 KB boundary. Reads are issued only while staging space for every
beat of the burst is free, so RREADY never falls outside reset. A response other than OKAY
sets the read error bit of STATUS, and the job continues with the data as delivered.

AXI4 write manager (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ===========================================================
Port            Dir   Width  Function
=============== ===== ====== ===========================================================
wr_awaddr       out   48     burst address
wr_awlen        out   8      beats minus one, at most 63
wr_awvalid      out   1      address valid
wr_awready      in    1      address ready
wr_wdata        out   512    write data
wr_wstrb        out   64     byte strobes
wr_wlast        out   1      last beat of a burst
wr_wvalid       out   1      write data valid
wr_wready       in    1      write data ready
wr_bresp        in    2      write response
wr_bvalid       in    1      write response valid
wr_bready       out   1      write response ready, high whenever the block is out of reset
=============== ===== ====== ===========================================================

The integration ties AWSIZE 3'b110, AWBURST INCR, AWID 0, AWLOCK 0, AWCACHE 4'b0011 and
AWPROT 3'b000. An 8-byte patch write is a one-beat burst to its beat's 64-byte-aligned address whose strobe
selects one entry.

Register ring (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ===========================================================
Port            Dir   Width  Function
=============== ===== ====== ===========================================================
ring_in_data    in    8      symbol in, on `ring_clk`
ring_in_frame   in    1      frame bit in
ring_out_data   out   8      symbol out
ring_out_frame  out   1      frame bit out
=============== ===== ====== ===========================================================

Lane partition ports
--------------------

Every lane port is registered next to its pin. All lane ports except the ring are on `clk`.

Clocks, resets, test and ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane has `clk`, `ring_clk`, `rst_n`, `ring_rst_n`, `scan_en`, `test_mode` on its north
edge, `scan_in[7:0]` and `ring_in_data[7:0]`, `ring_in_frame` on its north edge, and
`scan_out[7:0]` and `ring_out_data[7:0]`, `ring_out_frame` on its south edge.

Chunk input (west edge)
~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== =======================================================
Port                Dir   Width  Function
=================== ===== ====== =======================================================
chunk_valid         in    1      a beat is presented
chunk_ready         out   1      space for beats, with the ready latency below
chunk_data          in    128    16 bytes, byte i at bits 8i+7 to 8i
chunk_bytes         in    5      valid bytes in the beat, 1 to 16
chunk_first         in    1      first beat of a chunk
chunk_last          in    1      last beat of a chunk
chunk_state         in    3      state before the chunk's first byte: [0] in a string,
                                 [1] escape pending, [2] in an unquoted scalar
chunk_counts        in    1      element counts enabled for this chunk
chunk_doc_end       in    1      this chunk is the last of the document
=================== ===== ====== =======================================================

Summary (east edge)
~~~~~~~~~~~~~~~~~~~

=================== ===== ====== =======================================================
Port                Dir   Width  Function
=================== ===== ====== =======================================================
summary_valid       out   1      a chunk summary is presented
summary_ready       in    1      the top can take summaries, with the ready latency below
summary_entries     out   10     tape entries in the chunk, 0 to 512
summary_closes      out   10     unmatched closes, which is minus the lowest relative depth
summary_opens       out   10     unmatched opens, the end depth less the lowest depth
summary_low_count   out   10     entries directly inside the container that is open at the
                                 lowest depth (0 when counts are off or not built)
summary_head_length out   10     bytes of this chunk that belong to a scalar begun in an
                                 earlier chunk
summary_head_open   out   1      that scalar does not end in this chunk
summary_tail_open   out   1      the chunk's last entry is a scalar that continues into the
                                 next chunk (its length field is 0 in the bank)
summary_tail_offset out   9      byte offset of that scalar in the chunk
summary_error       out   1      the chunk ended inside a string and was the document's last
=================== ===== ====== =======================================================

Leftover records (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== =======================================================
Port                Dir   Width  Function
=================== ===== ====== =======================================================
record_valid        out   1      a record word is presented
record_ready        in    1      the top can take words, with the ready latency below
record_kind         out   2      0 closes, 1 opens, 2 end of the chunk's records
record_count        out   2      records in the word, 1 to 3 (0 on the end word)
record_data         out   60     three 20-bit records, the first at bits 19 to 0
=================== ===== ====== =======================================================

A record holds the entry's index in its chunk at bits 8 to 0, the bracket type at bit 9
(1 for a curly bracket) and a 10-bit partial element count at bits 19 to 10. The end word
carries the chunk's error bits in record_data: bit 0 is set when a bracket inside the chunk
closed a container of the other type.

Patch (east edge)
~~~~~~~~~~~~~~~~~

=================== ===== ====== =======================================================
Port                Dir   Width  Function
=================== ===== ====== =======================================================
patch_valid         in    1      a patch or an end marker is presented
patch_ready         out   1      space for patches, with the ready latency below
patch_half          in    1      bank half
patch_end           in    1      end marker: no further patch to this half for its chunk
patch_entry         in    9      entry index in the half
patch_mask          in    2      [0] writes bits 31 to 0, [1] writes bits 55 to 32
patch_value         in    56     the new bits 55 to 0
=================== ===== ====== =======================================================

Drain (east edge)
~~~~~~~~~~~~~~~~~

=================== ===== ====== =======================================================
Port                Dir   Width  Function
=================== ===== ====== =======================================================
drain_valid         in    1      a row read is requested
drain_ready         out   1      space for requests, with the ready latency below
drain_half          in    1      bank half
drain_row           in    6      row, entries 8r to 8r+7
drain_last          in    1      last read of this half for its chunk: the half is freed
drain_data          out   512    the row, entry 8r+i at bits 64i+63 to 64i
drain_data_valid    out   1      a row is returned, in request order
=================== ===== ====== =======================================================

Ready latency
~~~~~~~~~~~~~

Every valid and ready pair on the lane follows one rule at the lane's pins: a source may
present a transfer in cycle t only if ready was high in cycle t - 4. A transfer takes place
in every cycle in which valid is high, and the receiver must have room for it. The latency
lets both levels register the signals at their edges.

After a core reset the top drives `chunk_valid`, `patch_valid` and `drain_valid` low until the
third cycle after the top's reset synchronizer releases, and `summary_ready` and
`record_ready` low until the fourth, counting the first cycle with the synchronizer released as
the first. On the AXI ports RREADY is high from the first such cycle and BREADY within a cycle of it.

Register ring
-------------

Frames
~~~~~~

The ring carries one 8-bit symbol and a frame bit per hop in each `ring_clk` cycle. It enters
the top's north edge, passes the top's node and then lanes 0 to 3, and leaves on the top's
north edge. Every node registers the ring once, so a symbol takes one cycle per node and five
cycles through the block. A frame is seven consecutive symbols with the frame bit high:

====== ================================================================================
Symbol Contents
====== ================================================================================
0      hop count
1      command: bit 0 write, bit 7 acknowledge, other bits passed unchanged
2      register address
3 to 6 data, least significant byte first
====== ================================================================================

Frames are separated by at least one symbol with the frame bit low. Each node passes every
frame on with the hop count less one (modulo 256). The node that receives a frame with a hop
count of zero takes it: it sets the acknowledge bit and, for a read, replaces the data with the
register's value. A write takes effect after the frame's last symbol. A frame sent with hop
count h is taken by the top's node for h = 0 and by lane h - 1 for h = 1 to 4, and returns
with hop count h - 5. An address that a node does not decode reads as zero and ignores writes,
and the frame is still acknowledged. Symbols with the frame bit low pass unchanged.

Top node registers
~~~~~~~~~~~~~~~~~~

======= ============= ====== ======================================================== =======
Address Name          Access Function                                                 Reset
======= ============= ====== ======================================================== =======
0x00    ID            RO     0x4A544201                                               
0x01    CONTROL       RW     bit 0 START (reads 1 while a start request is pending),  0
                             bit 1 COUNTS (element counts for the next job)
0x02    STATUS        RO     bit 0 BUSY, bit 1 DONE, bit 2 ABORTED, bits 14 to 8      0
                             errors
0x03    DOC_ADDR_LO   RW     document address bits 31 to 6 (bits 5 to 0 read as 0)    0
0x04    DOC_ADDR_HI   RW     document address bits 47 to 32 in bits 15 to 0           0
0x05    DOC_LENGTH    RW     document length in bytes                                 0
0x06    TAPE_ADDR_LO  RW     tape address bits 31 to 6 (bits 5 to 0 read as 0)        0
0x07    TAPE_ADDR_HI  RW     tape address bits 47 to 32 in bits 15 to 0               0
0x08    TAPE_ENTRIES  RO     entries of the last job, valid with DONE                 0
======= ============= ====== ======================================================== =======

Writing START as 1 raises the start request if none is pending, BUSY is clear and the last
handshake has ended. Otherwise the write of START is ignored. The job registers and COUNTS are
latched by the core at start, and a write to them during a job changes the register but not
the running job. DONE and the error bits clear when the next job starts. ABORTED is set when a
core reset is seen while a request is pending or BUSY is set, and when START is written as 1
while the core is seen in reset. It clears when START is next written as 1 outside a core
reset. The error bits are the specification's.

Lane node registers
~~~~~~~~~~~~~~~~~~~

======= ============= ====== ======================================================== =======
Address Name          Access Function                                                 Reset
======= ============= ====== ======================================================== =======
0x00    LANE_STATUS   RO     bit 0 a chunk in progress, bit 1 half 0 holds a chunk,   0
                             bit 2 half 1 holds a chunk
0x01    LANE_CHUNKS   RO     chunks finished since the core reset                     0
0x02    LANE_ENTRIES  RO     entries written since the core reset                     0
0x03    LANE_STALLS   RO     cycles with `chunk_ready` low during a chunk since the   0
                             core reset
======= ============= ====== ======================================================== =======

The lane's values are copied into the ring domain continuously by a four-phase handshake, so a
read returns a value at most about 100 ns old. All lanes decode the same addresses. The
counters wrap at 2^32.

In both register maps, bits that the tables do not name read as 0 and ignore writes.
