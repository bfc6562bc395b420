Kwidzyn-JTB specification
=========================

Kwidzyn-JTB is the JSON tape builder of a data-center parse accelerator. It reads a JSON
document of up to 2^32 bytes over AXI4 at 64 bytes per cycle and writes back a tape of
64-bit entries, one for each scalar and each bracket of the document. It is built in ASAP7
for 1.0 GHz at SS, 0.63 V, 100 C. The accelerator carries eight of these blocks, one for each
host queue group.

The block has two levels. The lane partition `jtb_lane` is hardened once and placed four
times as `g_lane[0].u_lane` to `g_lane[3].u_lane`, from north to south. The top `jtb_top` holds the AXI
managers, the distributor, the merge unit, the tape writer and the ring. Two revisions share
one lane outline, one top outline and one pin list. The base revision writes an element
count of zero. The final revision counts the elements of every container and can disable
the count by a ring register. Ports and registers are given in the Kwidzyn-JTB interface
manual.

Tape
----

Bytes and tokens
~~~~~~~~~~~~~~~~

The document is read as a sequence of bytes with a three-state scanner. Outside a string,
a quote (0x22) opens a string. Inside a string, a backslash (0x5C) escapes the next byte,
whatever it is, and an unescaped quote closes the string. Outside a string, the bytes are
classed as follows.

============================== =========================================================
Byte                           Class
============================== =========================================================
``{`` ``[``                    open bracket
``}`` ``]``                    close bracket
``,`` ``:``                    separator
0x20, 0x09, 0x0A, 0x0D         whitespace
``"``                          string start
any other byte                 unquoted scalar byte
============================== =========================================================

A token is a string, from its opening quote to its closing quote inclusive, or an unquoted
scalar, which is a maximal run of unquoted scalar bytes. A string that the document's end
cuts off ends at the document's last byte and sets the error `string_open`. No further JSON
grammar is checked: `tru`, `1.2.3` and `"a" "b"` are tokens like any other.

Entries
~~~~~~~

Each token and each bracket gives one entry, in the order of its first byte. Entries are
numbered from zero, and entry i is written to the tape address plus 8i.

============ ===================== ========================= =========================
Bits         Scalar                Open bracket              Close bracket
============ ===================== ========================= =========================
63:56        first byte of token   ``{`` or ``[``            ``}`` or ``]``
55:32        length in bytes,      element count, or 0       0
             saturating at 2^24-1
31:0         byte offset of the    index of the matching     index of the matching
             first byte            close                     open
============ ===================== ========================= =========================

A bracket without a match has the index field 0xFFFFFFFF.

Matching
~~~~~~~~

Brackets are matched in two steps, as the hardware does it. The document is cut into
512-byte chunks. Inside each chunk, each close is matched to the innermost open of the same
chunk that is still unmatched, whatever their types. The closes left unmatched in a chunk
and then its opens left unmatched are taken, in document order, against a global stack of
1,024 levels:

* The global depth starts at zero.
* A leftover close at depth zero has no match, sets the error `close_unmatched`, and leaves
  the depth at zero.
* A leftover close at a depth above 1,024 has no match and lowers the depth by one.
* Any other leftover close is matched to the open on the stack's top, which is popped, and
  lowers the depth by one.
* A leftover open raises the depth by one and is pushed if the new depth is 1,024 or less.
  Otherwise it is never matched and sets the error `depth_overflow`.

A matched pair of different types sets the error `type_mismatch`. Opens still on the stack at
the document's end have no match and set the error `open_at_end`. Without an overflow the two
steps give the same pairs as one stack over the whole document.

Element counts
~~~~~~~~~~~~~~

An entry lies directly inside the innermost container that is open at its first byte. The
element count of a matched open bracket is the number of scalar and open-bracket entries that
lie directly inside it. For an object (``{``) this number is halved, rounding down, so that
a member counts once. The count saturates at 2^24 - 1. An open without a match has a count of
zero.

Counts are written in the final revision while the job's `counts` bit is set. In the base
revision, and in the final revision with `counts` clear, the count field is zero, so the
final revision then writes the base revision's tape bit for bit.

Errors
~~~~~~

========== ===================== ===========================================================
STATUS bit Name                  Set when
========== ===================== ===========================================================
8          type_mismatch         a matched pair has brackets of different types
9          close_unmatched       a leftover close finds the depth at zero
10         depth_overflow        a leftover open would lie deeper than 1,024 levels
11         open_at_end           the document ends with containers open
12         string_open           the document ends inside a string
13         read_error            a read response other than OKAY
14         write_error           a write response other than OKAY
========== ===================== ===========================================================

An error never stops the job. The tape is written in full and the errors are reported with
completion.

Data flow
---------

A document is cut into 512-byte chunks, numbered from zero, and chunk k is built by lane
k mod 4. The AXI reader fetches the document in 64-byte beats. The distributor resolves the
scanner state at every chunk's first byte, stages each chunk in four 64x256 SRAMs and feeds
each lane 16 bytes per cycle, so the four lanes together take 64 bytes per cycle and a lane
spends 32 cycles on a full chunk.

Each lane classifies its bytes, compacts the chunk's entries into at most SLOTS (4) entries
per cycle, matches brackets inside the chunk and writes the entries into one half of its
tape bank. A chunk's summary leaves the lane on a fixed path beside the classifier. The lane
then streams the chunk's leftover brackets to the merge as records.

The merge takes summaries in chunk order. It forms each chunk's tape base, which is the sum of
the earlier chunks' entry counts, matches leftover brackets against the global stack and
sends patches. The tape writer drains the lanes' banks in chunk order, adds each chunk's base,
packs the entries into 64-byte beats and writes them over AXI4.

Entries in a bank are relative to their chunk. A bracket's index field holds the tape index
of its match less the chunk's tape base, modulo 2^32, and a scalar's offset field holds its
offset from the chunk's first byte. The tape writer adds the chunk's base and byte offset
(512 times the chunk number) as it drains. Two values in a bank mean that an entry is not yet
complete, and the writer tests for them:

* an open bracket whose index field is 0, because a match always lies after its open;
* a scalar whose length field is 0, because every token is at least one byte long.

Such an entry is pending. Every other entry in a bank is complete, including every close
bracket, since the merge patches each leftover close before the chunk is drained.

Chunking and scanner state
--------------------------

The scanner state before a byte is one of `out`, `string` and `escape` (inside a string, the
byte is escaped), together with a flag for an unquoted scalar in progress. The distributor
carries this state from beat to beat at 64 bytes per cycle. For each beat, the state at the
beat's end is computed for each of the three string states at its start, in pipeline stages
ahead of the carry register, so the loop that closes in one cycle is a 3:1 select. The
scalar flag at a beat's end follows from the last byte's class and the selected string state.

The state at a chunk's first byte travels with the chunk on `chunk_state`. A lane is
therefore speculative only about depth, which it counts from zero at its chunk's first byte.
Every chunk but the document's last holds 512 bytes. The last holds the rest and is marked by
`chunk_doc_end`, and its last beat may hold fewer than 16 bytes. A document of zero bytes has
no chunks and an empty tape.

Staging schedule
~~~~~~~~~~~~~~~~

The staging store holds 16 chunk slots of 512 bytes in four 64x256 SRAMs. Chunk word w (32
bytes) lies in SRAM w mod 4 at address 4s + w/4 for slot s. At the full rate the store must
carry two word writes and two word reads in every cycle, which is every port of all four
SRAMs, so a fixed schedule shares them. In even cycles SRAMs 0 and 1 take writes and SRAMs 2
and 3 serve reads, and in odd cycles the reverse. A 64-byte beat b of a chunk holds words 2b
and 2b + 1, which lie in SRAMs 0 and 1 for even b and in SRAMs 2 and 3 for odd b. A write
buffer of two beats holds a beat until its pair's write phase, which costs at most one cycle.

A lane takes one word every two cycles. Lane i reads SRAM s only in the cycles c for which
c mod 8 equals (2i + f(s)) mod 8, with f = 1, 3, 4 and 6 for SRAMs 0 to 3. Each read slot of
each SRAM then belongs to exactly one lane, and every lane gets four words in every eight
cycles, spaced 2, 1, 2 and 3 cycles apart. A slot is freed once its lane feed has read all 16
words. The AXI reader issues a burst only while the slots for all of its beats are free, so the
R channel is never stalled outside reset.

Each lane feed keeps one 256-bit entry for each SRAM. A read is issued in its SRAM's slot only
while that SRAM's entry is free, and its word is in the entry from the third cycle after the
issue. The word's two halves leave the entry in consecutive cycles, and the entry is free again
in the cycle after the second. Counted from the issue of a chunk's word 0, word w = 4q + j is
issued in cycle 8q + g(j), with g = 0, 2, 3 and 5 for j = 0 to 3. If its halves leave in
cycles T + 2w and T + 2w + 1, the word is in time when T is at least g(j) - 2j + 3 for every
j, which is T >= 3. The entry is free for word w + 4 when T + 2w + 1 < 8q + 8 + g(j) for
every j, which is T <= 5. The feed therefore runs without a gap for T from 3 to 5, and a
stall at the lane that moves T by up to two cycles costs no read slot.

No smaller buffer keeps that margin. Three entries shared by all SRAMs need word w - 3 to have
left before word w is issued, which holds only for T <= 3, so the feed would run only at
T = 3 and a one-cycle stall at the lane would miss a read slot and leave the lane without
data for up to eight cycles. Entries of 128 bits, one for each half, give T from 3 to 4 with
seven entries and only T = 3 with six. The four entries of 256 bits are therefore kept.

Lane
----

Pipeline
~~~~~~~~

============================ ====== =======================================================
Stage                        Cycles Function
============================ ====== =======================================================
input register and FIFO      1      port register, then the classified-beat buffer, an 8-beat
                                    FIFO behind `chunk_ready`
classify                     2      scanner state, in-string mask, byte classes, token ends
per-beat totals              1      entries, depth change and lowest depth, counts
summary                      1      chunk totals, scalar state at the chunk's edges
output register              1      the east-edge port register
============================ ====== =======================================================

The summary path takes six of the ten cycles allowed between the chunk's last beat entering the
west edge and its summary leaving the east edge, whatever the entries of the last beats are.
The compactor, matcher and bank work behind a buffer of classified beats and never hold up the
summary. The final revision's counts ride in the same stages. An assertion in the lane checks
the bound on every chunk while `summary_ready` is high.

The classifier needs the first byte of the next beat to know whether an unquoted scalar ends
at a beat's last byte, so a beat is classified once the next beat of its chunk has arrived or
once it is the chunk's last.

Token ends and entries
~~~~~~~~~~~~~~~~~~~~~~

An entry is produced at the last byte of its token: at the closing quote of a string, at the
last byte of an unquoted scalar (the next byte is of another class, or the document ends), and
at the bracket itself. No entry lies inside a token, so entries stay in document order, and
each byte gives at most one entry, which bounds a beat at 16 entries. A scalar that reaches
the end of a chunk that is not the document's last is written with length 0 and its length is
patched later. A scalar begun in an earlier chunk gives no entry in this chunk, and its bytes
in this chunk are counted in `summary_head_length`.

Compactor
~~~~~~~~~

The compactor takes the classified beats in order and emits at most SLOTS entries per cycle.
A beat with more than SLOTS entries takes several cycles, and the classified-beat buffer then
fills and stops the input. The lane absorbs one entry per slot per cycle without stalling.

The compactor passes entries to the bracket matcher in groups:

=================== ============ ==========================================================
Signal              Width        Function
=================== ============ ==========================================================
entry_valid         1            a group is presented
entry_ready         1            the matcher takes it in this cycle
entry_count         3            entries in the group, 0 to SLOTS, in slots 0 upwards
entry_kind          2 per slot   0 scalar, 1 open, 2 close
entry_char          8 per slot   bits 63 to 56 of the entry
entry_offset        9 per slot   the token's or bracket's first byte in the chunk
entry_length        10 per slot  a scalar's length, 0 when it continues past the chunk
entry_first         1            the group is the chunk's first
entry_last          1            the group is the chunk's last (it may hold no entry)
entry_counts        1            the chunk's counts bit (valid with entry_first)
=================== ============ ==========================================================

Bracket matcher and record store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The matcher numbers the chunk's entries from zero and tracks the relative depth. Opens are
pushed on the local stack, up to SLOTS in a cycle. A close pops the innermost open. The pair
is then complete: the close's index field is the open's index, and the open's index field is
the close's index, with the element count in the final revision. A close on an empty local
stack is a leftover close and becomes a close record. At the chunk's end the stack's contents
are the leftover opens.

A record holds the entry index (9 bits), the bracket type (1 bit, set for a curly bracket) and
a partial element count (10 bits): for a close, the entries directly inside its container
earlier in the chunk, and for an open, the entries directly inside it up to the chunk's end.

The record store is two 256x64 SRAMs, one store interleaved by word parity, with three records
in a word. It holds 1,536 records in two circular regions, one for the local open stack below
its register top and the leftover opens of finished chunks, the other for leftover closes.
A lane never has more than two chunks in the store (the chunk in progress and the finished
chunk that the merge has not read), which is at most 1,024 records, so no record is dropped.
A lane that would overwrite unread records stops its matcher.

After the summary, the lane streams the chunk's records on the record port: first the leftover
closes in order, then the leftover opens from the bottom of the stack, three to a word, and
last an end word with the chunk's error bits.

Element counts in the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every scalar and open entry adds one to the count of the level at which it lies. Levels above
the chunk's start that are opened in the chunk keep their counts with the open on the local
stack. At the chunk's own levels (relative depth zero and below) one count runs, and a
leftover close takes it into its record and restarts it. At the chunk's end it is the count at
the lowest level, `summary_low_count`. With counts disabled or not built, every count is zero.

Tape bank
~~~~~~~~~

The bank is four 64x256 SRAMs. Half 0 is SRAMs 0 and 1 and half 1 is SRAMs 2 and 3. A half
holds one chunk of up to 512 entries, row r holding entries 8r to 8r + 3 in the pair's first
SRAM and 8r + 4 to 8r + 7 in its second. The lane fills half 0 with its first chunk after
reset and then alternates. A half is free again after the drain read marked `drain_last`.

Entries are assembled into rows and written a row at a time. A line window keeps the latest
rows in registers, so that a close whose open lies in the window patches it there. Any other
in-chunk pair needs a read-modify-write of the open's SRAM word, two accesses of one SRAM,
which a deferred patch queue schedules in cycles that the row writes leave free. The queue's
patches to a half finish before any drain read of that half.

Patches from the merge go to a queue of eight and leave it in order, at most one per cycle. A
patch to a half is applied only after the lane has written every entry of the half's chunk and
its own deferred patches, as a read-modify-write of its SRAM word. Consecutive patches to one
word share one read-modify-write. The first is taken into a gather register, which holds the
word's address and the fields to be written, and the word is read as soon as its SRAM is free.
Every later patch to the same word that leaves the queue before that read, or in its cycle,
joins the gather, and where two patches write one field the later one wins. The write follows
in the next cycle, and in that cycle the next patch can already be taken into the gather.

While no other access holds the half's SRAMs, a patch taken into an empty gather, or in the
write cycle of a gather on the half's other SRAM, is read in the same cycle and written alone.
A patch taken in the write cycle of a gather on its own SRAM is read in the next cycle, and only
a patch to its word that leaves the queue in that cycle can join it. A gather thus takes one
cycle of the queue with one patch, or two cycles with one or two patches. A queue that never
runs dry is emptied at these rates:

================================================== ========================================
Patches in queue order                             Cycles
================================================== ========================================
alternating between the two SRAMs                  1 per patch
all to one word                                    1 per patch, two to a gather
each to another word of one SRAM                   2 per patch
runs of n to one word, the runs alternating SRAMs  n per run for odd n, n + 1 for even n
================================================== ========================================

`patch_ready` is high in a cycle only if the lane held at most two patches at the end of the
previous cycle, counting the queue and the port register. That is what it holds while one
patch arrives and one leaves in every cycle, so a single cycle in which none leaves drops
`patch_ready`. Under the four-cycle ready latency of the lane's ports the merge's patches to
the lane then stop for about six cycles and the queue runs dry. Runs of four patches to one
word, which take five cycles each at the gather, are applied at two patches in three cycles
when they are sent whenever the ready latency allows.

A drain read of a half is served only after the half's end marker has arrived on the patch
port and every patch to that half has been applied. An end marker leaves the queue once the
gather is empty or in its write cycle. From then until the read marked
`drain_last`, no patch, deferred patch or row write can start on the half, so once its first
read is served every later read of the half is served in the cycle after it enters the drain
queue.

A chunk may start while its half still holds the lane's chunk before last, which waits for its
drain. Its rows then wait in the line window, and its last group waits until the drain read
marked `drain_last` frees the half. Patches and end markers for a half whose end marker has
already arrived wait at the head of the patch queue until that drain read.

Merge
-----

The merge takes each chunk's summary and records in chunk order, from lane k mod 4. It keeps
the tape base, the global depth and the global stack, 1,024 levels in four 256x64 SRAMs,
level l in SRAM l mod 4, with the top entries in registers. A stack entry holds the open's
chunk number, entry index, type and running element count.

Summaries and record words are received into an 8-word FIFO for each lane, placed beside the
lane. Ready stays high while a FIFO holds at most one word that is not leaving in the cycle,
because seven more can still arrive once it falls: a word pushed in cycle t was allowed by the
FIFO's ready in cycle t - 6, and that ready is registered once by the top on its way out. The
last word of each FIFO is a head register, and a push into an empty FIFO goes straight to it.

Two windows of four words, one for summaries and one for record words, take the words in chunk
order. The lane whose turn it is sends its head word while a registered copy of the window's
room, kept beside its FIFO, is set. The four copies are equal, and synthesis is told to keep
them as four flops, because one merged flop would drive all four FIFOs. The turn is a flag at each FIFO. It passes to the next lane
with every summary, and with a chunk's end word for records. No decision of the merge reaches a
FIFO in its own cycle, and every word reaches the window from a register. A word pushed in
cycle t can be in the window from cycle t + 2. The room is judged from the window's count, the
word arriving and the room already granted, because the lanes see it two cycles later, so four
words keep a word per cycle moving whatever the merge takes. The merge thus still resolves a
close per cycle and pushes a record word of opens per cycle. It sees the chunk's end word
behind its last word of opens in the window and takes both in one cycle.

For chunk k the merge:

1. takes the summary, sets the chunk's base and, if a scalar of an earlier chunk is pending,
   adds `summary_head_length` to its length, and patches that length once
   `summary_head_open` is clear;
2. resolves the leftover closes one per cycle by the matching rules, patching the close and
   its open;
3. adds `summary_low_count` to the running count of the container that is then open;
4. pushes the leftover opens, up to a record word (three) per cycle;
5. sends the end marker to the half of chunk k - 1 and lets the writer drain chunk k - 1.

Step 5 does not wait for the end of step 2. From the cycle after the summary is taken, it is
done in the first cycle in which the stack holds no open of chunk k - 1, because no later close
of chunk k can then patch that chunk's bank, and the closes go on beside it. Otherwise it is
done with the first word of opens or the end word.

Its stack pointer and running depth update in a single cycle. That cycle's decision reads
only registers: the head words of the two windows, which are shift registers, the stack's
occupancy, flags for the depth (empty, full, and room for one, two or three pushes), the
depth's distance above the previous chunk's transition, which tells whether the open on top
belongs to that chunk, the room of each patch queue, and flags for the last two chunks of the
job and for the grant of the previous chunk. Each of these flags is formed a cycle ahead, from candidates for every stack operation
that the decision then selects, and the next depth is likewise one of the candidates one
lower and up to three higher. A patch queue's room comes from a count of its entries that no
item decided earlier has claimed. The close and open patches of a resolved pair are formed in
the next stage from registered copies of the close record and the stack's top, and registered
once more before they enter the lane patch queues, which stand beside the lanes. Each lane
patch queue holds four items. An item claims its entry when it is decided and frees it when it
pops, three cycles later at the earliest, so three entries keep one item per cycle moving and
the fourth covers a cycle in which the lane holds `patch_ready` low.

A tape index is a chunk's base plus a 9-bit entry index, so only nine bits are added and the
upper 23 come from the base or from its increment. Counters that the decision steps are kept in
two or three parts, and a carry or borrow owed to an upper part is added in the next cycle from
registers, so no long increment follows the decision. These are the base of the next chunk
(bits 8 to 0, 20 to 9 and 31 to 21), the chunk number (split at bit 4), the length of a pending
scalar (split at bit 10) and the count of opens beyond the stack's capacity (split at bits 8
and 20). Wherever a whole value is used, the owed carry is added to it. The one exception is
the test of the excess count for 2, which cannot hold while a carry or borrow is owed, because
the low byte then lies within two steps of its wrap. In the final revision the running count on
top of the stack is added in the same way, with the increment of each slot's upper 15 count
bits formed beside the slot.

The stack caches its top levels in eight slots, level l in slot l mod 8. Spills and fills are
chosen from the registered occupancy alone, and their enable, address and data reach the SRAM
pins from registers, so no decision of the current cycle drives an SRAM pin. When more than
five levels are cached, the lowest ones above five are written back, at most three, so three
pushes always fit. When at most three are cached and levels lie below, up to four are read,
one from each SRAM. The read levels land two cycles after the choice, the highest first and
only into slots that no cached level or push of that cycle holds. A spill chosen while a fill
is in flight drops the fill, which keeps the cached levels contiguous. At one pop per cycle a
fill of four levels arrives every four cycles, so a pop never waits for the SRAMs.

A close patch writes bits 31 to 0 and an open patch writes bits 55 to 0 (the count, then the
index). A patch to chunk k or to chunk k - 1 goes to the chunk's lane bank in chunk-relative
form. A patch to an earlier chunk goes to the tape writer with the absolute index. A close
without a match is patched with 0xFFFFFFFF less the chunk's base, which the writer turns into
0xFFFFFFFF. At the document's end the merge sends the last chunk's end marker, lets it drain
and tells the writer that no patch will follow.

The element count of an open is its running count plus the close record's partial count,
halved for a curly bracket and saturated at 2^24 - 1. Running counts saturate at 2^25 - 1.

Tape writer
-----------

The writer drains chunks in order. Chunk j is drained once no leftover close of chunk j + 1 can
still reach one of its opens, or the document has ended. It reads up to two rows per cycle, the
last row of one queued chunk and the first row of the next, so that a partial row at a chunk's
end costs no cycle. The two rows of a cycle always lie in different lane pairs. It adds each
chunk's base to bracket index fields of complete entries and the chunk's byte offset to scalar
offsets, and packs the entries into 512-bit beats so that the tape is contiguous across chunks.

An empty chunk other than the document's last holds nothing to write, but its lane frees the
half only on a drain read marked `drain_last`. The writer sends that read without a slot of the
drain buffer and outside its lane pair's order, and drops the row when it lands. Each lane
counts its rows in flight, so the dropped row is the one that follows the rows that were in
flight when the read was sent. A lane has at most one such read outstanding, and the job is
done only once every one has returned.

The writer's chunk queue holds two granted chunks that hold entries, and the document's last
chunk even when it is empty. Any other empty chunk waits beside the queue in a register of its
own, and no further grant is taken while it waits, so every queued chunk is older. Its read is
sent once no queued chunk lies in its lane, while the rows of the chunks ahead of it are still
being requested, so an empty chunk costs no request cycle.

With empty chunks between them, the two queued chunks can lie in one lane pair (chunks k and
k + 2) or in one lane (k and k + 4). The later chunk's first row is then requested in a later
cycle than the earlier chunk's last row, as that cycle's first row, once the pair may move on to
its lane (see Drain buffer).

A beat that holds a pending entry goes to a hold buffer of eight beats. A patch from the merge
is applied wherever its entry is: in the packer, in the hold buffer, or in memory. A held beat
whose last pending entry is patched is written as a one-beat burst. When a beat must be held
and the buffer is full, the oldest held beat, which holds the outermost open, is written with
its pending fields as they will read if never patched (index 0xFFFFFFFF, count 0), and its
later patches become 8-byte writes. An 8-byte write is issued only after the write response of
the burst that carried its beat. Complete beats are written in bursts of consecutive beats
that never cross 4 KB.

At the document's end, after the merge's last patch, every held beat is written with its
pending fields as if never patched, which sets the error `open_at_end`. The job is done when
every tape write has its response. The last beat of the tape strobes only its entries.

Drain buffer
~~~~~~~~~~~~

Each lane pair (lanes 0 and 2, lanes 1 and 3) shares one landing path, so its rows must return
in request order and the lane that returns each row must be known before it arrives. A pair
moves on to its other lane once none of its rows is outstanding, or once the first row of its
present chunk has returned in the seventh cycle after its request. A lane that has served the
first read of a half serves each later read of that half as soon as it reaches the drain queue
(see Tape bank), so every row still outstanding then returns before the other lane's first
row can. A chunk with fewer rows than the round trip between two chunks of the other pair thus
costs no cycle, except when its own first row came back late. A row is requested only while a slot of the drain buffer is free for it.
The number of slots is the drain round trip, counted from the cycle c in which the request is
decided:

======== ==========================================================================
Cycle    Stage
======== ==========================================================================
c        request decided and slot allocated
c + 1    writer's drain port register
c + 2    top's east register beside the lane, at the lane's pin
c + 3    lane's drain port register
c + 4    lane's drain queue issues the read
c + 5    SRAM read
c + 6    lane's drain data register
c + 7    top's east register, and the row lands in its slot at the end of the cycle
c + 8    the packer takes the row, and the slot is free for a request decided in this cycle
======== ==========================================================================

A slot thus serves one row every eight cycles. At one request per cycle the rows of the
previous eight requests hold eight slots, and the row that the packer takes in the cycle frees
one for the cycle's first request. The second row of a two-row read needs a slot beyond these
and holds it for eight cycles. The buffer has ten slots, so a two-row read can be made in any
cycle in which at most one of the previous eight cycles made one. At the sustained rate a chunk
is drained every eight cycles on average, and its boundary needs one two-row read, so the tenth
slot leaves room for a second boundary within the same eight cycles. The count must be even,
because consecutive rows take slots of alternating parity, also across the wrap from the last
slot to slot 0. The same ten slots hold every requested row while the W channel stalls, so no
second buffer of rows or beats is needed for backpressure. A lane that delays its reads holds
its slots longer and slows the drain, but no row can arrive without a slot.

A landing row is made absolute on its way into its slot, so slots and head registers hold
finished rows. Bracket index fields take the chunk's tape base and scalar offsets the chunk's
byte offset (512 times the chunk number). Among the row's requested entries, an open bracket
with index 0 and a scalar with length 0 are marked pending. A pending open is stored with index
0xFFFFFFFF, the value that it carries if it is never patched. A slot holds the finished row with
its eight pending flags.

The slot of each lane pair's next row, and that row's base, chunk, entry mask and rotation, are
held in registers, so a landing row passes the lane select, the base add and the slot's write
select, and meets no slot decode. The next choice is made from registers alone, as the oldest
slot of the pair that still waits for its row, other than the one expected now. The drain valid
only enables the load of this choice. While a pair expects no row, the choice is loaded in every
cycle, so a slot allocated in cycle c is expected from c + 2. The lane select of each pair
names the lane of the pair's latest request decided seven or more cycles earlier, which is the
lane of any row that lands in that cycle. The writer delays the pair's lane by five cycles, and
the drain buffer takes the select from registers that follow it two cycles late, a copy for
each entry of the row and then a copy for each byte and lane, so that the select ahead of the
base add drives only eight bits.

The even slots and the odd slots each have a head register, which holds the finished row,
pending flags and rotation of the oldest slot of its parity. A slot pointer for each parity
steps to the next slot of the parity when its row is released. A row that lands in the cycle
in which its head register needs it is loaded straight from the landing word, beside its slot,
so the head register is ready in c + 8 and the round trip stays at eight cycles. The source of
the head register is decided from registers alone, in this order:

1. the landing word of the lane pair that expects the parity's current slot,
2. the landing word of the lane pair that expects the parity's next slot,
3. the parity's next slot.

The head register's clock gate opens on a release of its parity, or on the drain valid of the
pair that expects the current slot. A head is released only once its row has arrived, so a
release never meets an expected current slot. The pointer that selects the slot is kept in nine
copies, one for each entry of the row and one for the flags and rotation.

The head's two ready flags, the parity of the oldest slot and the request details of the two
oldest rows (entry count, chunk base, end of chunk and end of tape) are registered from the
head position of the next cycle, so the packer and the writer's fit test start from registers.
The request details are loaded in every cycle from the slots' stored requests. For one cycle
after a slot is allocated they may still read its previous request, which is harmless because
its row lands in c + 7 at the earliest.

================== ================ ==================================================
Register           Bits             Contents
================== ================ ==================================================
slot row           10 x 520         finished row and pending flags, stored inverted
slot request       10 x 70          request details, lane pair
slot state         4 x 10           one-hot allocation and head positions, outstanding
                                    and arrived flags
parity pointer     2 x 10 x 5       one-hot slot of each parity's oldest row, and its
                                    nine copies
expected slot      2 x 10           one-hot slot of each lane pair's next row
expected details   2 x 69           entry mask, base, chunk and rotation of that row
head register      2 x 526          finished row, pending flags and rotation per parity
head details       2 x 68           request details of the two oldest rows
head flags         2 + 1            ready flags of the two oldest rows, parity of the oldest
lane select        2 x (8 + 128)    lane of each pair, a copy per entry, then per byte
                                    for each lane
================== ================ ==================================================

Packer
~~~~~~

Entry i of chunk j lies at position (b + i) mod 8 of its beat, where b is the chunk's tape
base, so every row of a chunk is rotated by the same amount, b mod 8. The rotation comes with
the request, and for the chunk's first row it equals the fill of the partial beat. The packer
keeps one partial beat. In each cycle it takes the oldest row, and at a chunk boundary also the
next one when the partial beat and both rows hold at most 15 entries, and it sends at most one
finished beat to its output register. The first row starts at the fill, so the two rows fit
exactly when either of them leaves the beat where it starts unfilled. Each row carries that as
a flag, set at its request when its rotation plus its entry count is at most 7, and the packer
tests the two flags of the head rows. The positions that a load would fill are planned from the
fill and the head rows' entry counts before the load is known, and the load, which follows the
write queue's room, selects that plan or the partial beat's own. The two oldest rows always lie
in an even and an odd slot of the drain buffer, so the packer reads them straight from the two
head registers, with their pending flags and rotations.

Write queue
~~~~~~~~~~~

Finished beats, released or evicted held beats and 8-byte patch writes enter a write queue of
four beats, at most one a cycle. The queue issues each burst's address before its data and
closes a burst after two consecutive beats, at a beat that does not follow, at a 4 KB
boundary, or after a cycle without a push. A beat pushed in cycle t is in the queue in t + 1.
Its successor arrives in t + 2, when the burst's address is issued, and the W register takes
the first beat in t + 3. A beat therefore spends three cycles in the queue. Room is a register,
set when the occupancy left after the cycle's take is at most two, so a push in that same cycle
still finds an entry. With a beat leaving in every cycle the occupancy stays at three, so four
entries carry one beat per cycle.
Held beats, evicted beats and 8-byte writes are one-beat bursts. A finished beat continues a
burst only if a finished beat was pushed in the cycle before, so a held beat or a single write
between two beats ends the burst even while the address channel stalls and the burst waits
for its address.

Write responses return in burst order. The queue counts the responses owed, and when it issues
the address of an evicted beat it loads a second count with the responses owed up to and
including that burst, which then falls with each response. An 8-byte write waits while this
count, or the count of evicted beats still without an address, is not zero, however many bursts
have passed since the eviction. AWREADY and BVALID arrive late in the cycle, so the counts take
an address issue and a response from registers, a cycle late, and the flag that allows an
8-byte write is itself a register. An 8-byte write therefore starts at the earliest two cycles
after the response that it waits for.

Hold buffer and patches
~~~~~~~~~~~~~~~~~~~~~~~

Patches from the merge enter a queue of four. The oldest is held and applied once its entry
has entered the packer, and the next one is held from the following cycle, so patches are
applied at one per cycle. The queue takes new patches while the held one waits for its entry,
and patches are applied in the order in which they arrive. A patch to the partial beat is applied before the
beat is merged, so a beat that leaves in the same cycle carries it. Otherwise the patch's beat
index is compared with the eight tags of the hold buffer, and the entry is selected by the
index's low three bits. Only bits 55 to 0 of an entry are written by a patch. Inserted beats
and patches share one write bus per entry, so a patch waits in a cycle in which a beat is
inserted. The hold buffer reads one slot per cycle, for a release, an eviction or the flush. A
patch that finds its beat in neither place becomes an 8-byte write, in a cycle in which the
packer offers no beat.

The drained test and both beat tests are registered, and each is formed twice, for the held
patch and for the queue's head, which is the patch held in the next cycle if the held one is
applied. A register that follows the load of the held patch selects the pair's result. The
drained test compares the entry's index with the packer's fill position. The packer compares
both patches with both values that its beat number can take in the next cycle, and the number's
step selects one. The hold buffer compares them with each slot's tag, or with the inserted
beat's number for a slot that is being written.

================== ============ =========================================== ===================
Register           Unit         Formed from                                 Decides
================== ============ =========================================== ===================
room               write queue  occupancy and the cycle's take              packer advance,
                                                                            hold release,
                                                                            8-byte write
evictions written  write queue  counts of evictions, issues and responses   8-byte write
drained (2)        writer       held and queued patch, packer position      patch applied
patch beat test    packer       held and queued patch, beat number and its  patch to the
(4)                             increment                                   partial beat
tag match (2 x 8)  hold buffer  held and queued patch, slot tags, inserted  patch to a held
                                beat                                        beat, 8-byte write
within (meta bit)  drain buffer rotation and entry count at the request     second row taken
room copy (4)      each window  the window's room                           word sent by a
                                                                            lane FIFO
================== ============ =========================================== ===================

Throughput
----------

The block sustains 64 bytes per cycle while documents average at most one entry per 8 bytes
over every window of 6 chunks and eight leftover brackets per chunk over every window of 16
chunks, with no more than eight leftover closes in any chunk, and while the AXI read data
arrives without gaps, each burst's first beat at most 56 cycles after its address, and the
write channels do not stall. A chunk at one entry per slot per cycle holds 128 entries, and the
lanes absorb three such chunks in a row. The figure is the bytes accepted on R divided by the
cycles from the first to the last accepted beat, both included, printed by the workload run as
`FIGURE input_bytes_per_cycle`. The reader issues at most one burst every four cycles, so a
document that starts n < 4 beats before a 1 KB line leaves R idle for 4 - n cycles after its
first burst.

Denser stretches stall the input. Each lane's bank holds one finished chunk while the lane
fills the next, so a long run of chunks of 128 entries fills the banks before the drain has
caught up. The merge resolves one close per cycle, and the drain of chunk k - 1 waits until
the patches that chunk k's closes send to its opens have been applied, which its lane does at
the same rate, so more than eight such closes in a chunk hold that drain for longer than a
chunk's eight cycles. A chunk's drain also waits for the next chunk's summary, which the merge
takes only after the chunk's own closes, so 48 closes in one chunk hold its drain about 40
cycles past the chunk's eight, whatever chunk their opens are in. The bench's `burst` run
records such documents (seed 15, commit 57ce0d8):

=========================================================== ==================
Document                                                    Bytes per cycle
=========================================================== ==================
2 chunks of 128 entries and 2 empty ones in turn            64.00
4 chunks of 128 entries and 4 empty ones in turn            64.00
8 chunks of 128 entries and 8 empty ones in turn            61.98
12 opens closed two chunks later, in one chunk of every 4   56.82
24 opens closed two chunks later, in one chunk of every 16  56.69
16 opens closed one chunk later, 512 chunks of 64 entries   61.41
24 opens closed two chunks later, 64 chunks of 64 entries   64.00
24 opens closed two chunks later, 256 chunks of 64 entries  56.77
48 opens closed eight chunks later, 80 chunks of 64 entries 56.50
48 opens closed eight chunks later, read latency 8 to 16    54.91
=========================================================== ==================

============================ ========================================= ==================
Resource                     Demand at the limit                       Capacity
============================ ========================================= ==================
R channel                    1 beat per cycle                          1
staging SRAM ports           4 accesses per cycle                      4
lane input                   16 bytes per cycle per lane               16
lane slots                   2 entries per cycle per lane on average   SLOTS
merge                        4 closes and 4 opens per chunk, a chunk   1 close or 3 opens
                             every 8 cycles, so 6 of 8 cycles          per cycle
record store                 1.67 word accesses per cycle              2
lane patch queue             1 patch per cycle per lane during closes  1 per cycle
drain                        8 entries per cycle                       2 rows
W channel                    1 beat per cycle                          1
============================ ========================================= ==================

Clocks, resets and modes
------------------------

=========== ========= ============================================ ============================
Clock       Port      Period                                       Clocks
=========== ========= ============================================ ============================
clk         clk       1.0 ns in `func`, 10 ns in `shift`           everything but the ring
ring_clk    ring_clk  10 ns, asynchronous to clk                   the ring nodes
=========== ========= ============================================ ============================

Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% on-chip variation on cells and
nets and 10% on the SRAMs, whose timing view is typical only. The two sign-off modes are
`func` and `shift` (scan shift, with `scan_en` and `test_mode` high and both clocks at 100 MHz).
In `shift` the tester drives both clocks in phase, so the chains are timed as synchronous
where they change clock, and the lockup latches take the skew between the two trees.

Each level has its own reset synchronizers, one for each clock, and the top has a second one
for `clk` beside the AXI write ports. A reset is asserted
asynchronously at the synchronizer and released after two edges of its clock. Every other
flop resets synchronously, because the kit's scan flops have no asynchronous reset. Every valid
and ready at a port is gated by the synchronizer's output, so no port completes a transfer
from the first moment of a reset.

Core reset
~~~~~~~~~~

`rst_n` resets the `clk` domain and is also ARESETn of both AXI interfaces, so the DMA
neighbor and the memory fabric reset with the block and no transfer is owed across it. A core
reset alone abandons the job.

In the top, the synchronizer's output drives no unit's flops directly. A reset tree
(`jtb_reset_tree`) gives each unit its own copy through two flops: one placed between the
synchronizer and the unit, one among the unit's flops. The reader, the distributor, the merge,
the job control, the tape writer and each lane's west and east registers have a copy of their
own. The copies
are kept apart in synthesis, so no net carries the reset across the top. A copy asserts
with the synchronizer, because its second flop clears asynchronously from the synchronizer's
output, and releases two cycles after it. A port's valid and ready are gated by both the
synchronizer's output and the copy of the unit behind it, so the port closes at once and opens
only when that unit has left reset. Counting the first cycle in which the synchronizer's output
is high as cycle 1, the ports open as follows.

====================================== ======= ================================================
Port                                   Cycle   Reason
====================================== ======= ================================================
RREADY                                 1       the read intake register resets from the
                                               synchronizer, and no R beat can come before an AR
BREADY, AWVALID, WVALID                1 or 2  gated by the write-side synchronizer
ARVALID                                3       gated by the reader's copy
lane pins: chunk_valid, patch_valid,   3       gated by the copy of the lane's west or east
drain_valid                                    registers
lane pins: summary_ready, record_ready 4       the registered ready of the east registers
====================================== ======= ================================================

The write ports lie on the east edge, far from the synchronizer on the north edge, so their
valids and BREADY are gated by the write-side synchronizer beside them. It asserts together
with the first one. Its release may differ from the first one's by a cycle, which only BREADY
shows. No transfer depends on it, because the writer's own copy releases two cycles after the
first synchronizer and BREADY has no response to take before the writer's first address.

The ring domain keeps its registers, but DONE, the error bits and TAPE_ENTRIES show the
core's levels, so a core reset clears them. The ring side sees the core in reset, through a
synchronizer, from the synchronizer's assertion until the job control's copy releases. It then
drops a pending start request and sets ABORTED if a request was pending or the job was busy. A
START written while the ring side sees the core in reset, its first cycle included, is dropped
in the same way and sets ABORTED. After the reset the core ignores the start request until it has seen it
low, so an abandoned request never starts a job. `rst_n` must stay low for at least 40 ns,
which covers four edges of `ring_clk` (three to pass the ring's synchronizer) and every
pipeline of the core. The reset tree only delays the release by two cycles and does not
shorten the reset, so the minimum is unchanged.

Ring reset
~~~~~~~~~~

`ring_rst_n` resets the ring domain: the ring registers return to their reset values and a
pending start request is dropped. A running job keeps the parameters that it latched at start
and runs to completion. STATUS and TAPE_ENTRIES then read the core's values again, also for a
job that ended before the reset. `ring_rst_n` must
stay low for at least 40 ns, four edges of `ring_clk`.

Both resets together return the whole block to its reset state. A ring access is accepted in
the first cycle after the ring's synchronizer releases, and the core's ports open in the cycles
given under Core reset.

Start and status handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~

Start crosses into `clk` as a four-phase request and acknowledge. Writing START while no
request is pending and the job is not busy raises the request. The core, if it has seen the
request low since its reset and is idle, latches the job registers and the counts bit,
clears DONE and the error bits, raises BUSY and acknowledges. The ring side drops the request
when it sees the acknowledge, and the core drops the acknowledge when it sees the request low.
Status returns as BUSY, DONE and the error bits, levels synchronized into `ring_clk`. Either
side's reset returns its half to idle with no false start and no false completion. The job
registers change only while the core is idle, so they cross as static values.

Each unit of the core (the reader, the distributor, the merge, the tape writer and the tape
writer's write queue) takes the start pulse from a register of its own, so every unit starts
one cycle after the job control raises BUSY, and all of them in the same cycle.

Scan
~~~~

Full scan uses the kit's scan flops and clock gates with a test enable, behind the wrapper
`jtb_clock_gate`. Each level has eight chains. Top chain i runs through the top's own flops and
then through lanes 0 to 3 on their `scan_in[i]` and `scan_out[i]`, with a lockup latch wherever
a chain changes clock. No chain ends on a synchronizer's first stage.

Floorplan
---------

Utilization is the standard-cell area, taps included and fill and decap left out, over the
core area less the macros' area. Under this definition the final revision's extra logic moves
the lane from about 50% to 54%, as the requirements state. Counting the macros would move it
by less than two points.

Lane
~~~~

The lane's outline is set from the final revision's placed cell area at 54% and kept for both
revisions. Placed with the tape bank's patch gather and twelve drain reads (run lane-r16), the
final lane has 7,819 um2 of cells, so the core needs 7,819 / 0.54 = 14,480 um2 besides the six
SRAMs' 7,629 um2, 22,109 um2 in all. The core is 222.75 x 99.36 um (die 227.07 x 103.68 um,
2.19 to 1). The six SRAMs stand 166 um wide side by side, which is why the lane is somewhat
longer than 2 to 1. The tape banks and the record column are placed from the east edge, so
the width beyond them goes to the west part, which holds the classifier and compactor. The
lane's height is a multiple of 8.64 um, so its rows and tracks stay on the top's grid when
the lanes are stacked.

A tape SRAM is 46.8 um high, more than half the core's height, so the four tape SRAMs stand in
one row along the south edge as two mirrored pairs. Each pair faces one 12.96 um pin channel
that holds its write registers and hold buffers. Drain data is registered at the east-edge
port, where the SRAM's clock-to-output of about 240 ps leaves over 600 ps for the wire. The
two record-store SRAMs stand in a column west of the tape banks, pins facing west to the
bracket matcher. The classifier and compactor take the west part of the lane.

======================= ============ ===================================================
Pins                    Edge         Layers
======================= ============ ===================================================
chunk_*                 west         M4, M6
summary_*, record_*,    east, above  M4, M6
patch_*, drain_*        the SRAMs
clocks, resets, test    north        M5
ring_in_*, scan_in*     north        M5
ring_out_*, scan_out*   south        M5, under their inputs
supply                  M6 straps
======================= ============ ===================================================

The lane routes on M1 to M6.

Top
~~~

The four lanes are stacked north to south in one orientation, lane 0 north, with channels of
8.64 um, so each lane's south edge faces the next lane's north edge and the ring and scan
chains run straight down. The outline is 401.33 x 496.8 um, with a west column of 65.2 um and
an east column of 104.7 um beside the lanes. The west column holds the AXI read
pins, the distributor and the four staging SRAMs with their pins facing east. The east column
holds the merge with the four global-stack SRAMs, pins facing west, the tape writer and the
AXI write pins. Top signals route on M7 over the lanes. M8 and M9 carry only supply straps,
and the top's supply pins are on M9.

The AXI read pins take the west edge and the write pins the east edge, north and south of the
stack column. Clocks, resets, the test inputs and both ring ports are on the north edge over
the west column. The scan outputs are the exception to the plan's north edge. Every top chain
ends in lane 3, so they stand on the south edge under that lane's scan outputs. On the north
edge (run top-r9) the last cell of each chain drove its port across 567 um and missed the
400 ps budget of the functional mode by up to 379 ps.

Clock distribution
------------------

Each lane builds its own tree for `clk` and `ring_clk`. The top's tree drives each lane's
`clk` pin ahead of the top's own flops by the lane's insertion delay, so that every path
between the levels, which runs flop to flop across a channel, sees the two trees balanced. The
SRAM clock pins hang on the register tree rather than on a separate macro tree. The plan
leaves 40% of the period to a lane's pin paths on each side of the channel.

Top tree
~~~~~~~~

The top's `clk` tree is built in the tree stage from a trunk of placed buffers, local trees
that the tree builder grows below the trunk's taps and below the clock gates, and delay
buffers that align the branches. `ring_clk` keeps the tree builder's own tree.

The die is divided into squares of 60 um. Every square that holds registers gets one tap
buffer at the centroid of its registers, gated or not. Most of the top's registers sit behind
clock gates, and one gate's registers can cover most of the die (a drain buffer row gate
clocks 512 registers over 330 x 270 um), so each gate is cloned into every square that its
registers occupy and the clone is clocked from that square's tap. A group of fewer than eight
registers joins the gate's largest group in a neighbouring square instead. The clones share
the gate's enable and test enable, and the enable nets are buffered after the tree.

The trunk starts at a root buffer under the `clk` port. The lanes' clock pins are placed on
it first and then the taps, each set in order of distance from the root. A node joins the
placed node that reaches it through the fewest buffers while its path from the root stays
within 1.2 times its direct distance plus one square, and the nearest such node on a tie.
No trunk buffer drives more than four nodes. The trunk buffers are BUFx16f in LVT, the
flavor of the delay buffers and the local trees, so that a branch balanced at the slow corner
stays balanced at the fast one. A wire longer than 130 um gets repeaters along it. The tree builder then
builds a tree below each tap and each gate. Each SRAM's clock pin hangs on the register leaf
whose driver is nearest, outside the gates. The merge's registers are all gated, so its
SRAMs hang on leaves up to 130 um away, and those wires get a buffer every 50 um.

The trunk reaches the taps near the port first, so every branch is delayed with BUFx2 cells
until it meets a common target. A branch can only be made later, so the latest tap sets the
target and with it the insertion delay.

=============================== ======================= ======================================
Branch                          Delay cells at          Aligned quantity
=============================== ======================= ======================================
Tap                             the tap's input         median arrival at its registers
Clock gate                      the gate's clock input  median arrival at its registers
Tap's register tree             the tree's first buffer median arrival at its registers
SRAM                            the SRAM's clock pin    arrival at the pin
Lane                            the lane's `clk` pin    arrival plus the lane's insertion delay
=============================== ======================= ======================================

The target is the latest tap's median after the taps are aligned. The lane's insertion delay
is the mean of the rising `min_clock_tree_path` and `max_clock_tree_path` on the `clk` pin
of its slow view (259 and 343 ps in the views written from the lane's tree stage, so
301 ps).

The tree stage aligns the branches on placement estimates, which take every clock wire as
M5. Global route lays the long trunk nets that cross the lanes on M7, where they are faster,
so after routing the far taps arrived up to 140 ps early (run top-r10). After global route,
the taps and the lanes' pins are therefore aligned again on the routed wires. Each moves to
the earliest arrival that every one of them can reach, by taking BUFx2 cells off its input
chain or adding more, in up to three rounds.

Repair follows on the routed wires, each step routed again before the next. Slew,
capacitance and fanout are repaired with 5 ps and 5 fF of margin, and setup by sizing and pin
swaps only, because rebuffering the cloned gates' enables, which reach across the die, held a
single iteration for 20 minutes. Then every endpoint whose hold slack in either corner is
under 10 ps gets a chain of delay cells at its pin, as many as its setup slack allows with
20 ps to spare. The chain is counted in HB1xp67 cells, and every three of them are taken as
one HB4xp67, whose delay is 2.9 times as long, so that a small shortfall costs little setup. The cells are inserted in bulk, three passes in all, because the
resizer's hold repair adds one buffer at a time with a full timing update between, which at
the top's size takes hours.

The `test_mode` and `scan_en` inputs are under case analysis in both modes, so the
floorplan's port buffering skips them. Each gets a buffer beside its pin at the tree stage,
before the design repair there.

Power
-----

The static IR-drop limit of 3% per rail is shared as 1.0% inside a lane, fed at its M6 pins,
and 2.0% in the top, fed at bump points on M9, because the two levels' drops add. Every SRAM is
taken at 3 mW. Each rail has a bump every 43.2 um both ways, a 16 um pad between two of its
M9 straps, with the VSS pads 27 um east of the VDD pads and half a pitch higher, and one more
column at an edge that would otherwise be bare for over 21.6 um. M8 and M9
straps are 2 um wide, every 10.8 um a rail, and M8 also runs over the lanes. The drop
analysis feeds each lane's current in on the lane's vertical centre line, where two pairs of
M7 straps take it up to M8. Via stacks keep their M6 and M7 landings within the kit's 640 nm.
SLVT cells are at most 32% of each level's cells. LVT is the main flavor, and RVT is allowed.

Size
----

The first syntheses corrected the plan's estimates:

=================== =========== =========== ================================================
Level               Plan        Measured    Main contributors
=================== =========== =========== ================================================
lane, base          26,000      48,916      tape bank 14,800, matcher and stack 7,000,
                                            record store 3,900, input FIFO 3,200
lane, final         28,000      52,683      counts in the matcher, bank and records
top's own, base     21,000      105,737     28,600 flops: lane feeds 4,900, drain landing
                                            rows 4,900, held beats 4,600, lane edge
                                            registers 3,200, write queue 2,800, merge
                                            FIFOs 2,200
=================== =========== =========== ================================================

Lane figures are placed cells (run lane-r4, with the scan chains). The contributors were
measured by unit syntheses at run lane-r2. The top's figure is its synthesized cells (run
top-r3), and its flops are counted by instance name. Run top-r2 gave 157,217 before the tape
writer and the merge were rebuilt.

The tape writer was rebuilt after top-r2 around the buffers described under Tape writer. Its
unit synthesis (run writer-u8, flat onto LVT cells at the slow corner
and timed at 1.0 GHz without wires) gives 51,940 cells with 13,687 flops and a worst slack of
132 ps, against 85,649 cells with 16,754 flops and a worst slack of -230 ps before. The final
revision gives the same figures, since the writer carries the count field as data.

Unit syntheses of the other top units (run merge-u11, on the same terms) give the merge 26,807
cells with 4,690 flops in the base revision and 37,657 cells with 6,436 flops in the final,
after its decision was cut down to registers and its SRAM pins were registered. In the base
revision the distributor with its four lane feeds takes 18,985 cells with 5,630 flops and the
AXI reader 1,760 cells, against plans of 4,000 for the merge, 5,000 and 1,500.

SLOTS is kept at 4. With SLOTS at 3 the lane synthesized to 45,446 cells against 47,831 at 4,
which is 5% nearer the plan's figure, but a lane already stalls at four slots under sustained
chunks of four leftover brackets per beat, and three slots would stall more beats.
