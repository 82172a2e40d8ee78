=======================
LEDUC-MRX specification
=======================

LEDUC-MRX is the MPA receive deframer of one port of a dual-port 200 GbE iWARP NIC. The TCP receive
engine hands it the in-order payload of every connection as a 256-bit stream. The block removes the
MPA markers, finds every FPDU, checks its CRC32c and writes each ULPDU, left-justified and with a
descriptor, into a crossing FIFO that the DDP layer reads on its own clock. The framing is that of
RFC 5044 (Marker PDU Aligned Framing for TCP Specification), and the CRC is the CRC32c of RFC 3720,
section 12.1 (HeaderDigest and DataDigest).

The block is one flat level, ``leduc_mrx``, with 13 SRAM macros on ASAP7. The first estimate was
about 48,000 instances. The frozen RTL measures about 117,000 cells at synthesis and about 125,000
instances once routed, fillers aside, with ``CACHE_ENTRIES`` = 4 (section Size below).
It runs at 1.0 GHz and closes in three modes (functional, scan shift and at-speed capture) on one
routed database. What it shows at its ports and registers is specified in the interface
specification (doc/interface.rst). Here we describe how the design does it.


How a beat flows
================

One beat of up to 32 bytes enters on the west edge every clk_core cycle. The ingress registers it,
and on the first beat of a segment the context cache finds the connection's 128-bit context. The
marker stripper then removes any marker bytes, and the realigner packs the remaining bytes back into
full 32-byte beats. The length parser walks from header to header, one FPDU header per cycle, and
cuts each beat into emissions that hold at most one header. The CRC checker and the aligner work side
by side on each emission. The checker runs the CRC over the FPDU's bytes, and the aligner places the
ULPDU bytes into granules of 8 bytes and builds chunks. The FIFO write side writes up to five granules
a cycle into five SRAM macros and publishes whole rows to the fabric side, which presents one row per
clk_fab cycle on the east edge.

Take a 34-byte ULPDU of connection 5 as an example. Its FPDU is 40 bytes: 2 length bytes, 34 ULPDU
bytes, no pad and 4 CRC bytes. It can arrive spread over two beats. The parser finds the header and
knows from L = 34 that the next header lies 40 bytes on. The aligner opens a chunk, reserves one
granule for its descriptor and fills five data granules, the last holding 2 bytes and 6 zero bytes.
When the CRC field has passed, the checker gives the verdict, and the aligner writes the descriptor
(count 34, first, last, crc_valid, crc_ok) into its reserved slot. The chunk takes six granules, and
its rows are published once every granule in them is written.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 10 32 58

   * - stage
     - module
     - work
   * - S0
     - ``leduc_mrx_ingress``
     - Input register, skid queue, insertion of operation beats between segments.
   * - S1
     - ``leduc_mrx_context_cache`` with ``leduc_mrx_context_store`` and
       ``leduc_mrx_victim_register``
     - Lookup, fill in 3 cycles, LRU, pins, checks on each segment's first beat.
   * - S2
     - ``leduc_mrx_marker_stripper``
     - Removes marker bytes and passes them on as a sideband.
   * - S3, S4
     - ``leduc_mrx_realigner``
     - 64-byte accumulator, full 32-byte beats, flush at a segment's end or pause.
   * - S5, S6
     - ``leduc_mrx_length_parser``
     - One header per cycle, emissions of at most one header each.
   * - S7, S8
     - ``leduc_mrx_crc_checker`` beside ``leduc_mrx_aligner``
     - CRC over two parts per emission (tail and head), chunks and descriptors.
   * - S9, S10
     - ``leduc_mrx_fifo_write``
     - Per-macro write queues, row publishing, Gray write pointer.
   * - fabric
     - ``leduc_mrx_fifo_read``, ``leduc_mrx_ddp_port``
     - Row read, chunk walk, beat hold.
   * - cfg and core
     - ``leduc_mrx_cfg_port``, ``leduc_mrx_register_file``
     - Register handshake, registers, counters, context operations.

Stages pass beats with valid and ready, and every ready comes straight from a flip-flop, using skid
buffers where a stage can stall. No ready path spans more than one stage.

Ingress
-------

The ingress captures every port beat in a register with no logic in front of it. A two-entry skid
queue holds the beats that arrive while the stage behind it stalls, and ``in_tready`` falls early
enough that the beats still in flight always find room. A context operation from the register file
takes its place at the port's next segment boundary. The ingress then counts down the beats accepted
before that boundary that are still in its register or queue, and inserts the operation once they
have left. Beats accepted after the boundary wait behind it. The ``hold`` input (core sweep,
fabric-reset drain) stops the stage's output at the next segment boundary, so that a drain never
leaves half a segment in the pipeline. While ``hold`` is high, ``in_tready`` falls at the port's
next segment boundary. It is registered, so the port can take one beat more in the cycle after that
boundary and, when that beat does not end its segment, one more two cycles later. These beats wait
in the queue until ``hold`` falls.

Each beat leaves the ingress with a pause tag that is set when ``in_tvalid`` is low in the cycle
after it. The beat sits in the capture register in that cycle, so the tag is taken from the pin
through an inverter and goes out with the beat, or into the queue with it. Inside a segment the tag
makes the realigner flush and the aligner close the open chunk, and on any beat it lets the write
side pad the row sooner (section FIFO write side).

Context cache and store
-----------------------

The store holds the 1,024 contexts in four banks of two ``fakeram_256x64``, 128 bits a word. The
bank is ``conn[1:0]`` and the row ``conn[9:2]``, with bits 63:0 in the bank's low macro and 127:64 in
its high one. In front of it sits a fully associative cache of ``CACHE_ENTRIES`` entries with
least-recently-used replacement. The plan gives 8 and accepts 4 to 12. The block is built with 4, the
setting nearest the planned size: every setting in range leaves the design at about twice the planned
48,000 instances, and 4 is the smallest (the run records give the counts).

The first beat of a segment, and every operation beat, looks its connection up. A hit gives the
entry's index, which the later beats of the segment carry too. A miss stalls S0 and S1 for a fill of
3 cycles (miss, store read, install). The victim moves into a 128-bit write-back register in the
cycle in which the store reads the new word, and it is written in the first cycle in which its bank
is free, which is the cycle in which the missing beat hits. No later fill reads the store before
that, so lookups never need the register, and a fill and a victim in one bank cost no extra cycle.

An entry is pinned from a segment's first beat at S1 until that segment's last emission leaves the
aligner, which then releases it. Operation and abort beats pin their entry the same way. Only
unpinned entries are evicted, and a lookup that finds every entry pinned stalls until one is
released. S1 also checks each segment's first beat against ``valid`` and ``expected_seq``, drops a
failing segment, and turns a sequence gap into an ABORT beat.

Marker stripper
---------------

The stripper keeps no state. From the beat's raw sequence number, ``markers_on`` and
``marker_base`` it finds the lanes of any marker bytes, removes them and packs the beat. At most one
marker's bytes fall in a beat, since markers are 512 bytes apart, but a marker can be split across
two beats or two segments. The removed bytes, their position and their raw sequence number go on as
the hole sideband, for the CRC and the marker check.

Realigner
---------

The realigner rotates each stripped beat into a 64-byte accumulator and sends out full 32-byte
beats. At the end of a segment it flushes what is left as a short beat. Without that flush a short
segment followed by idle would leave its CRC bytes in the accumulator and its entry pinned. It
flushes in the same way at a beat with the pause tag, but the segment goes on, so the parser, the
checker and the aligner also see short beats inside a segment. None of them assumes full beats
there, because the port already allows any count on any beat.

Length parser
-------------

The parser holds ``to_header`` and finds the next ULPDU_Length in the beat. For every lane it
precomputes the FPDU size S = 4 * ceil((L + 2) / 4) + 4 that a header at that lane would give, so the
loop that must close in one cycle is a 32:1 select of S, a 17-bit add to the header offset and the
compare with the beat end. All three are 17 bits wide, because L = 65528 gives S = 65536, which a
16-bit value would wrap to 0 and send the parser round the same header for ever. A beat with several
headers holds S5 for one cycle per header. Each emission carries at most a tail part, which
continues the current FPDU, and a head part, which starts a new one.

A length field split across beats takes its second byte from the next beat, and one split across
segments is kept in ``len_split`` and ``len_byte``. The parser compares every FPDUPTR with the
marker's distance from ``header_seq``, byte by byte as the bytes come. L is compared with MAX_ULPDU
once, after the header select in S6, against a copy of MAX_ULPDU taken with the beat, so a register
write still applies from the same beat. The error and output logic is formed for both outcomes of
that compare, which picks one at the end and so stays off the header loop.

A head's payload always starts behind its two length bytes, at lane 2 or later, since the parser
drops a head whose payload would begin past the beat. The aligner relies on this and keeps only 240
bits of the head stream (assertion ``head_behind_length``).

A segment that ends right after a whole length field with L not 0 leaves its ULPDU unstarted, which
``to_header`` cannot show. While ``len_split`` is 0 the parser therefore keeps this flag in
``len_byte`` bit 0, with bits 7:1 at 0, and marks the next segment's first ULPDU byte as the
ULPDU's first. A context read returns these values, not what software wrote, and a fresh connection
is written with ``len_byte`` = 0.

CRC checker
-----------

The checker runs a byte-granular CRC32c over the two parts of each emission, folding back in the
marker bytes that the hole sideband gives when the marker lies inside the FPDU. It starts from
0xFFFFFFFF at every FPDU's first byte, so the stored register matters only within an FPDU. After the
CRC field the register must hold the residue 0xB798B438, which gives the verdict without inverting or
reordering the field. Two FPDUs can end in one emission, so the checker can give two verdicts in a
cycle.

Aligner
-------

The aligner rotates each ULPDU piece to a granule boundary and carries the open chunk's partial
granule (up to 7 bytes) to the next emission. The carry is picked from the S8 registers that still
hold it, so it has no register of its own. When a chunk opens, it reserves the chunk's descriptor
granule. It fills data granules as bytes come and writes the descriptor into the reserved slot when
the chunk closes, once count and verdict are known. It also
writes the descriptor-only chunks (late verdicts, aborts and empty ULPDUs), releases cache entries,
and reports to the register file when an operation beat leaves the pipeline.

FIFO write side
---------------

The crossing FIFO is five ``fakeregfile_128x64`` macros of 128 rows. Granule g of row r lies in
macro g at address r, and granules are allocated in order, index i = 5r + g, wrapping at 640. The write
side rotates up to five consecutive granules to their macros each cycle, and a short write queue in
front of every macro absorbs the cycles in which two granules need one macro. With back-to-back
34-byte ULPDUs, for example, a chunk's descriptor and its fifth data granule are five slots apart and
so fall in the same macro in the same cycle. S7 stalls only when a queue is full.

Each queue is a ring of six 71-bit slots (64 data bits and the 7-bit row) that takes up to three
entries a cycle: the macro's first granule, the granule five positions later and the descriptor.
The three entries always go to three consecutive slots, which lie in three different lanes (slot
number modulo 3), so each queue first forms three lane values and every slot then loads its own
lane or holds. This is why the ring depth must be a multiple of three. An empty queue hands its first
entry straight to the macro in the cycle it arrives.

A row is published when every granule in it is written and every chunk in it is closed. The
published pointer is an 8-bit Gray count, bit 7 being the wrap bit of the 128-row ring, and it moves
by at most one row per clk_core cycle, so exactly one bit changes at a time even when a long chunk
closes and makes several rows publishable at once. When the write side is idle with a row partly
filled, it closes the row with a pad chunk whose count covers the rest of the row, so that a tail is
published within a few cycles. The write side counts as idle when no chunk is open and nothing that
writes a granule has arrived for 2 cycles, so the emissions of a discarded segment or an operation beat
do not hold the pad chunk back. After the last emission of a beat with the pause tag one such cycle
is enough, since the ingress had no beat behind it, and the pad then takes the first cycle that S8
has free. A pad therefore never takes a write cycle from a chunk, and a chunk closed at a pause
never waits for input that the port has not taken. The write side
stalls when the next row would overwrite a row that the read side has not read.

FIFO read side and DDP port
---------------------------

The read side synchronises the write pointer and reads one row per clk_fab cycle, all five macros at
one address. It walks the chunk chain from descriptor to descriptor (each count gives the number of
data granules to skip), which gives ``ddp_tdesc``, ``ddp_tlast`` and, through the pad flag,
``ddp_tkeep``. A register behind the macros' read data takes the row first, because the macros' clock to
output is 240 ps at SS. The beat then goes into the output register and is held until ``ddp_tready``,
with a skid register behind it so that the read side sees ``ddp_tready`` only through a register. In the
port itself ``ddp_tready`` selects only whether the output and skid registers hold or load, which
AXI4-Stream needs on the edge that takes a beat. The read pointer goes back to the write side as an 8-bit
Gray count.

The FIFO holds 640 granules, 128 cycles of writing at the full rate of five a cycle. The pointer
round trip (publishing, two synchroniser stages each way and the row read) is under ten cycles, so
nearly all of it serves as buffer while ``ddp_tready`` is low.

Register file and register port
-------------------------------

The cfg side (``leduc_mrx_cfg_port``) takes a request, holds its address, data and a one-bit tag
that toggles with every request, and passes the request level to the core. The register file in the
core synchronises the level, does the access, and raises an acknowledge level that the cfg side
synchronises back with the tag of the request served. The cfg side takes an acknowledge only when
its tag is the current one, and then drops the request level at once rather than when ``cfg_req``
falls. A core reset can clear the acknowledge after the cfg side has taken it, and the core must not
find the served request still standing when it leaves the reset and serve it again. A late
acknowledge of that request is ignored by its tag. A context operation goes to the ingress as an
operation beat and completes when the aligner reports it. The register file holds MAX_ULPDU,
CTX_DATA, CTX_CMD and the counters, and counts the events that the units report each cycle.

Infrastructure
--------------

SRAMs, clock gates and synchronisers are used only through their wrappers:
``leduc_mrx_context_sram`` (``fakeram_256x64``), ``leduc_mrx_regfile_sram`` (``fakeregfile_128x64``),
``leduc_mrx_clock_gate`` (the kit's SLVT ICG) and ``leduc_mrx_synchronizer`` (two abutted SLVT
flops, ``DFFHQNx1`` in the RTL, with the second stage sized up to ``DFFHQNx3`` at placement). The kit gives only views of the two-clock register file, so simulation uses our own
model of it (sim/fakeregfile_128x64.sv). ``leduc_mrx_reset_sync`` synchronises each reset and is
bypassed in test mode. ``leduc_mrx_occ`` is the on-chip clock controller of a fast domain, and
``leduc_mrx_cfg_clock_mux`` replaces clk_cfg by scan_clk in test mode.


Context fields and their owners
===============================

The bit layout of the context word is given in the interface specification, section Connection
context. Each stage owns a group of fields, and only that stage writes them.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - owner
     - fields
     - written when
   * - S1 (cache, for the ingress checks)
     - ``valid``, ``expected_seq``, ``markers_on``, ``marker_base``, reserved bits
     - As a segment passes, operation beats.
   * - S2 (stripper)
     - reads ``markers_on`` and ``marker_base`` every beat
     - Never (S1 writes them).
   * - S5, S6 (parser)
     - ``framed``, ``to_header``, ``pad``, ``len_split``, ``len_byte``, ``header_seq``
     - Segment end, operation beats.
   * - S7, S8 (CRC checker)
     - ``crc``
     - Segment end, operation beats.
   * - S7, S8 (aligner)
     - ``abort``, ``ulpdu_open``, ``verdict_pending``
     - Segment end, operation beats, fabric-reset sweep.

A stage loads its fields from the cache entry, by the beat's index, when a segment's first beat
reaches it, keeps them in its own registers while the segment passes, and saves them back when the
segment's last beat leaves it. The pipeline is in order, so a stage's save for a connection always
comes before its next load for it, and no bypass between stages is needed. When a save and the next
load of the same entry fall in one cycle, the stage keeps the values it is saving.

An operation beat carries a whole context in its data. For a write, each stage writes its own group
from the beat into the entry as the beat passes. For a read, each stage copies its group from the
entry into the beat. Because the beat passes every stage after the segments before it and before the
segments after it, the operation sees and sets a consistent context with no extra locking. The
ingress inserts operation beats only between segments, because a stage's current fields exist only in
its registers while a segment passes, and a beat inserted in an idle gap within a segment would load
over them.


Chunks and the descriptor
=========================

A chunk is one descriptor granule followed by the data granules of at most 256 bytes of one ULPDU.
The rules for closing chunks, the descriptor's bits and the beat flags are given in the interface
specification, sections Chunks, Descriptor and Beats. Here we add what follows inside.

A chunk closes at every segment end because the context has no room for the aligner's carry. Carrying
up to 28 bytes of connection A across a segment of connection B would need them stored per
connection, and holding B instead would stall the in-order pipeline. A closed chunk's rows can be
published, and the next piece of the ULPDU opens a new chunk that its sequence number places.

A chunk also closes where its segment pauses, at the last emission of a beat with the pause tag. A
row is published only when every chunk in it is closed, and the next chunk reserves its descriptor
slot in the row where the last one ended, so without this close a chunk would wait for the next
chunk of the row for as long as that chunk's segment paused. Padding the row at every close instead
would cost write cycles at full rate, where FPDUs of 32 to 40 bytes already take all five. While the
ingress streams, a chunk can still wait for the last chunk that opens in its row, of its own segment
or of the next one when no idle cycle comes between. That chunk closes at its CRC field, at 256
bytes, or at a pause or end of its segment. It starts within three granules of the first chunk's
end, so its closing byte lies at most 24 + 264 + 4 = 292 bytes on (small FPDUs in between, an FPDU
with L = 255, one marker). Its closing beat is therefore at most ten beats of 32 bytes after the
first chunk's.

A chunk of 256 bytes takes 33 granules, so it can span seven rows. The descriptor slot is reserved in
the first of them, and none of these rows is published until the chunk closes. Segments pass the
aligner one at a time and every chunk closes by its segment's end, so chunks of different
connections interleave only at chunk boundaries.


Rate
====

An FPDU of u ULPDU bytes needs ceil(u / 256) + ceil(u / 8) granules (one granule for an empty ULPDU)
and brings S = 4 * ceil((u + 2) / 4) + 4 bytes, plus any markers. The ingress takes 32 bytes a cycle
and the parser one FPDU a cycle, so FPDUs arrive at min(1, 32 / S) a cycle. The granule demand is
that rate times the granules per FPDU.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 16 18

   * - ULPDU u (bytes)
     - FPDU S (bytes)
     - granules
     - FPDUs a cycle
     - bytes a cycle
     - granules a cycle
   * - 0
     - 8
     - 1
     - 1
     - 8
     - 1.00
   * - 6
     - 12
     - 2
     - 1
     - 12
     - 2.00
   * - 22
     - 28
     - 4
     - 1
     - 28
     - 4.00
   * - 24
     - 32
     - 4
     - 1
     - 32
     - 4.00
   * - 25, 26
     - 32
     - 5
     - 1
     - 32
     - 5.00
   * - 27
     - 36
     - 5
     - 0.889
     - 32
     - 4.44
   * - 34
     - 40
     - 6
     - 0.8
     - 32
     - 4.80
   * - 58
     - 64
     - 9
     - 0.5
     - 32
     - 4.50
   * - 256
     - 264
     - 33
     - 0.121
     - 32
     - 4.00
   * - 257
     - 264
     - 35
     - 0.121
     - 32
     - 4.24
   * - 65535
     - 65544
     - 8,448
     - 0.000488
     - 32
     - 4.12

The worst demand over every u from 0 to 65535 is 5.0 granules a cycle, at ULPDUs of 25 and 26 bytes,
against 5 written per clk_core cycle and 5.5 read per nanosecond (5 per clk_fab cycle at 1.1 GHz). The
read side therefore has 10% in hand. The write side has none at those two sizes, so an extra granule
there (a chunk cut by a segment end, or a late verdict) costs a cycle. Markers lower the demand by
4 bytes in 512. The per-macro write queues make the count of writes, not their placement, the limit.

The testbench's workload run (``test=workload``) gives two figures, both counted from the first to
the last accepted ingress beat with ``ddp_tready`` high:

* ``FIGURE ingress_bytes_per_cycle``, over FPDUs of 32 bytes and up with sizes spread over that
  range, markers on, segments of whole beats, and as many active connections as cache entries
  (target 32.0),
* ``FIGURE fpdus_per_cycle``, over FPDUs of 8 to 31 bytes on one connection, markers off and
  segments of whole beats (target 1.0).

Inside a segment the parser gives one FPDU a cycle. At a segment end the realigner flushes a short
beat, and the parser spends a cycle on it even when it holds no FPDU header. A segment end whose
last beat holds no header after the markers are removed therefore costs one cycle. With markers on,
a segment of whole beats loses its marker bytes and usually ends in such a short beat, which is why
the FPDU figure is measured with markers off.

A sweep run (``test=sweep``) checks every FPDU size from 8 to 300 bytes against the same rate. The
figures measured are given in the run records. A cache miss costs the 3-cycle fill, so with more
active connections than entries the rate falls with ``CACHE_ENTRIES``, as the requirements allow.

Latency
-------

From the ingress register to the FIFO write the path may take at most 12 clk_core cycles without
stalls. The stages S0 to S10 take 11, which leaves one cycle for the holding that a marker or a
ULPDU that starts within a beat can cause in the realigner. The CRC checker runs beside the aligner
rather than before it to keep this cycle. The bound at the ports is given in the interface
specification, section Latency, and the latency run (``test=latency``) checks it.

A chunk that closes at a pause, or at a segment end with an idle cycle behind it, meets that bound
with its pad. A chunk that shares its last row with the next chunk of a streaming segment waits for
that chunk, whose closing beat is at most ten beats of 32 bytes later (section Chunks and the
descriptor), so the bound carries a term for it. A pause costs no rate, because the port left a
cycle idle for the extra chunk and the pad.


Errors and counters
===================

The port-visible outcome of each error is given in the interface specification, section Errors.
Inside, S1 detects an invalid context and a sequence gap on a segment's first beat. It drops the
segment, and for a gap it clears ``valid`` and sends an ABORT beat down the pipeline, which the aligner
turns into an abort chunk if the connection has a ULPDU open or waiting for its verdict. The parser
detects bad lengths, marker errors and unframed segments. It flags the emission to discard the rest
of the segment, and for a marker error it marks the emission so that the aligner closes the open
chunk and sends an abort chunk. The checker gives the CRC verdicts.

Every unit reports its events each cycle, and the register file adds them to the counters. FPDU_OK
and CRC_ERR can count two in one cycle. FAB_RESET_LOSS is counted on the write side, which discards
chunks while the FIFO is closed and learns how many of the rows it had allocated were still unread
when the fabric reset came. It takes the rows allocated a cycle after it has seen the reset, so that
they include the list taken in the last open cycle, and the rows read a cycle later, since the read
pointer's last step can cross a cycle later than the reset notice. Only then does it echo the reset.
The read side keeps its pointer through the reset and clears it only when it sees that echo, so the
count never sees the pointer's jump back to zero. Chunks that the write side discards are not
counted in ABORT_CHUNKS, even when they carry ``abort``.


Resets
======

Each of the three domains can be reset alone. The registers have synchronous resets behind their
domain's reset synchroniser, since the kit's scan flops have no asynchronous reset. The synchroniser
is bypassed in test mode so that the tester controls the reset directly. Synchroniser and controller
flops have no reset.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - reset
     - clears
     - keeps
   * - core
     - Pipeline, cache (no write-back), victim register, FIFO write side, register file (counters 0,
       MAX_ULPDU 0xFFFF). Then sweeps all 256 rows of the four banks to zero in 256 cycles, with
       ``in_tready`` low and STATUS bit 0 set.
     - FIFO read side and the beat held on the DDP port.
   * - fabric
     - FIFO read side and DDP port, with ``ddp_tvalid`` low during the reset.
     - Contexts (apart from the abort bit), counters and registers.
   * - cfg
     - The cfg side of the register port and the handshake state on both sides.
     - Everything in the core and fabric domains. An operation in flight completes and its
       acknowledge is discarded.

After a core reset the write side closes, clears its pointer, and reopens only when the read side has
seen the core reset and its release. The read side, seeing the core reset through its synchroniser,
drops the rows it has not read (except a beat already presented) and clears its pointer.

After a fabric reset the core side learns of it through a synchroniser. The FIFO closes, and chunks
written while it is closed are discarded and counted. The ingress lets the segment whose first
beat has already left it go through and stops its output at the next segment boundary. Beats taken
at the port that have not left it wait in its queue, and ``in_tready`` falls once the port is
between segments. The pipeline drains, so every stage has saved its fields. The store then sets the
abort bit in every context. It sets it in every cache entry and in the victim register at once, and
in every store word by a read-modify-write pass over the four high macros, two cycles a row and 512
cycles in all. STATUS bit 2 shows this sweep. Lookups wait while it runs, since a
fill from a word not yet swept would later write back a copy without the bit. The FIFO reopens when both
sides are out of reset, and only then do the waiting beats go on, so their chunks carry the abort
bit where their ULPDU was open at the reset. We use an abort bit rather than an epoch bit, because
two fabric resets would restore a one-bit epoch and let a damaged ULPDU through with a good verdict.

Either reset can cut a chunk that the DDP layer is receiving, because a chunk can span seven rows
and a reset drops the unread ones. So after either reset the read side first presents a reset marker,
which ends the chunk and voids every open ULPDU at the DDP layer. In every case no port accepts a
transfer while the logic behind it is in reset.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 20 20

   * - domain
     - registers
     - functional
     - shift
     - capture
   * - core
     - Pipeline, cache, store, FIFO write side, register file
     - clk_core through ``occ_core``
     - scan_clk through ``occ_core``
     - two clk_core pulses when ``scan_occ_sel`` is 0
   * - fabric
     - FIFO read side, DDP port
     - clk_fab through ``occ_fab``
     - scan_clk through ``occ_fab``
     - two clk_fab pulses when ``scan_occ_sel`` is 1
   * - cfg
     - Register port and its handshake
     - clk_cfg through the static test mux
     - scan_clk
     - scan_clk

The periods are 1.000 ns (clk_core), 0.909 ns (clk_fab), 10 ns (clk_cfg) and 10 ns (scan_clk). The
three functional clocks are asynchronous to each other.

On-chip clock controllers
-------------------------

Each fast domain enters through its own controller, made of SLVT cells and placed at the root of the
domain's tree. A controller is a glitch-free mux between the PLL clock and scan_clk, followed by a
pulse gate (an ICG). Every decision is taken on the PLL clock. ``scan_mode`` and ``scan_en`` are
synchronised into the PLL domain, and a six-stage history of the synchronised shift request drives
the mux and the gate. The history has no feedback, so from any start state, an unknown one in
simulation too, it settles within six cycles.

* With ``scan_mode`` at 0 the mux selects the PLL clock and the gate stays open.
* When ``scan_en`` rises in test mode, the gate closes, the mux breaks from the PLL clock before it
  makes to scan_clk, and the gate opens once the history agrees.
* When ``scan_en`` falls, the gate closes, the mux switches to the PLL clock in the same way, and in
  the domain selected by ``scan_occ_sel`` the gate then opens for exactly two PLL cycles and closes.
  The other domain gets no pulse.

From the fall of ``scan_en`` at the pin, the two pulses are over after about ten PLL cycles (two or
three to synchronise, four to settle, one to register the enable and the two pulses). The tester
sequence is given in the integration notes. A netlist simulation of both controllers counts the
pulses and looks for glitches at every mode change, and its results are given in the run records.

Modes
-----

The modes are set by case analysis. In ``func``, ``scan_mode`` = 0 and ``scan_en`` = 0. In ``shift``,
``scan_mode`` = 1, and ``scan_en`` is left free and timed against scan_clk at every SE pin, while each
controller's select and gate pins are held on the shift side by case analysis on their own pins. In
``capture``, ``scan_mode`` = 1 and ``scan_en`` = 0, with the controllers held on the PLL side. A
constant on the ``scan_en`` port would not pass the controllers' synchronisers, which is why the case
analysis is set on the controllers' own pins.

In capture only one fast domain is pulsed per pattern, so core-to-fabric paths go untimed in that
mode. The only such paths are the FIFO crossings, and their bounds (below) already carry no setup or
hold check, so nothing more is removed. The reason is written beside them in the constraints.

Crossings
---------

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``,
never by clock groups, as *Dealing with asynchronous clock groups in SDC* (EE Times India), in its
part on set_max_delay for asynchronous paths, recommends.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - crossing
     - bound
     - margin
   * - Gray row pointers, 8 bits each way
     - 0.7 ns data path
     - The FIFO block abuts the fabric strip, so the wire is a few micrometres.
   * - synchroniser first stage to second stage
     - 60 ps
     - SLVT ``DFFHQNx1`` clock to QN into an abutted D pin is 40.3 ps at SS (42.3 ps with the 5%
       derate), and its setup is 18.4 ps, so a pair of them needs 61 ps. The second stage is
       therefore a ``DFFHQNx3``, whose setup is 13.2 ps, for about 56 ps in all. RVT flops (75 to
       85 ps) and scan flops (65 to 73 ps) would not fit.
   * - register handshake (request, tag, address, data, acknowledge, its tag, read data)
     - 1.0 ns
     - The lower of the two periods. Address and data are held for at least two core cycles before
       use.
   * - reset inputs
     - 1.0 ns
     - The same bound.

Synchronisers are placed by script as abutted pairs and kept off the scan chains, as are the
controllers' flops.


Size
====

The first estimate was about 48,000 instances. The RTL gives 117,018 cells at synthesis with
``CACHE_ENTRIES`` = 4 (run release-1; route-3, on the RTL before the parser's 45 flip-flops went, gave
116,874 and about 125,000 instances in the routed database, fillers aside). The datapath sets the size,
not the cache. A hierarchical synthesis of the RTL before that change to generic gates (103,201 in
all, route-3's RTL) shows where the cells go:

.. list-table::
   :header-rows: 1

   * - unit
     - generic gates
     - share
   * - aligner with its CRC checker
     - 32,052
     - 31%
   * - FIFO write side with its five write queues
     - 28,150
     - 27%
   * - length parser
     - 14,054
     - 14%
   * - context cache, store controller and victim register
     - 8,231
     - 8%
   * - marker stripper
     - 7,617
     - 7%
   * - realigner
     - 6,072
     - 6%
   * - register file, ingress, DDP port, FIFO read side and the rest
     - 7,025
     - 7%

The aligner's S8 layout and CRC lanes and the write queues' 64-bit slots are wide by design (32 bytes
a cycle at one FPDU a cycle), so no setting in range brings the block near the first estimate.

Release 1.2 gives 117,697 cells at synthesis and 125,415 placed in its final database, fillers and
taps aside (release-7). Release 1.3 reworks the structures that were larger than their function
needed (runs/README.rst, area-1) and gives 103,743 cells at synthesis, 12,910 um2 of standard cells
against release 1.2's 14,507 (bench-13). Every rate, the latency and the port behaviour are as before.
Release 1.4, which adds the register file's wait after a core reset, gives 103,820 cells at synthesis
and 110,154 placed in its final database, fillers and taps aside (release-10).
We report the size as the RTL gives it, with no logic added to reach the estimate and none cut to
approach it.

Floorplan
=========

The core is a rectangle 1.4 times as wide as it is high at 48% utilisation, taken as cells and
macros over the core area. The first estimate was about 7,000 um\ :sup:`2` of standard cells for about
48,000 instances. The frozen RTL needed about 16,000 um\ :sup:`2` of cells at placement, so the core is
sized from the measured netlist (257 x 184 um in release 1.2, 248 x 177 um in release 1.3 after the
area recovery). The macros add up to 7,022 um\ :sup:`2`:

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - macro
     - count
     - size (um)
     - area each (um2)
     - area (um2)
   * - ``fakeram_256x64``
     - 8
     - 16.72 x 42.00
     - 702.2
     - 5,617.9
   * - ``fakeregfile_128x64``
     - 5
     - 8.36 x 33.60
     - 280.9
     - 1,404.5

So the core needs (7,000 + 7,022) / 0.48 = 29,210 um\ :sup:`2`, and at 1.4:1 its height is
sqrt(29,210 / 1.4) = 144 um and its width 202 um. These are estimates, and the core size is set from
the measured area at RTL freeze. The measured area and utilisation are given in the run records.

Data flows from west to east:

* The 307 ingress pins spread over the full height of the west edge, 0.47 um apart on average (about
  ten M4 tracks each), with the ingress register and the cache within about 20 um of the edge.
* The context store is two rows of four ``fakeram_256x64``, along the north and south edges of the
  western half and set in from the west edge by the ingress region. Each row is two back-to-back pairs
  (R0 and MY) whose pin edges face the channels. A row is 42 um high, so the band between the rows is
  144 - 2 x 42 = 60 um high. A pair is 33.44 um wide, so a row with a 20 um channel between its pairs
  ends about 107 um from the west edge. No cells go into a channel narrower than 14 um.
* The stripper and the realigner fill the middle band between the rows. The parser, the CRC checker
  and the aligner lie east of the rows at full height. The byte rotators of these units are the
  expected congestion at 48%.
* The crossing FIFO's five ``fakeregfile_128x64`` form a back-to-back block of a column of three
  (100.8 um) and a column of two (67.2 um), 16.72 um wide, centred near the east edge.
* The fabric domain (read pointer, output register and DDP port) lies in the strip between that
  block and the east edge, so the fabric tree is small and the Gray pointers cross a few
  micrometres. The 337 DDP pins spread over the east edge, 0.43 um apart on average.
* The 75 register pins and 35 test pins sit near the centre of the south edge, with the register
  handshake between them and the core register file. The four clock pins and three reset pins are on the
  south edge too. Each clock pin sits as near as the macros allow to its domain's controller, which
  is moved to the centre of the domain's sinks at the root of its tree. clk_core and scan_clk enter
  side by side right below the core's controller, so that each reaches it through one trunk buffer.

Signals and clocks route on M1 to M7.


Power
=====

Power is judged at TT on the testbench's workload run, over the whole run of 15,452 ns at the
functional periods. The run opens four connections through the register port, one for each cache
entry, and sends 8,000 beats of FPDUs of 32 bytes and more over them at 32 bytes a cycle with
``ddp_tready`` high, so this window has no cache miss. It then opens a fifth connection and sends
2,400 beats of FPDUs of 8 to 31 bytes on it, and drains. The context macros are enabled in 2% of the
cycles, nearly all of them the sweep of 256 rows after reset. The FIFO macros are written in 58% of the
core cycles and read in 53% of the fabric cycles. Each figure of power therefore assumes this traffic.
With more active connections than cache entries, every miss enables two context macros for the fill
and two for the write-back, and the FIFO's write clocks run in every cycle at its full rate of five
granules.

Release 1.1 drew 123.0 mW on this run (signoff-13), split as follows (power-1).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - part
     - mW
     - share
   * - FIFO macros (five ``fakeregfile_128x64``)
     - 36.5
     - 30%
   * - context macros (eight ``fakeram_256x64``)
     - 32.1
     - 26%
   * - FIFO write side
     - 7.5
     - 6%
   * - length parser
     - 7.1
     - 6%
   * - CRC checker
     - 6.6
     - 5%
   * - realigner
     - 5.4
     - 4%
   * - aligner, cache, stripper, ingress, FIFO read side, DDP port, register file and the rest
     - 15.7
     - 13%
   * - clock trees (clk_core 10.9, the other three 1.1)
     - 12.0
     - 10%

By cell class that is 68.7 mW in the macros, 23.1 mW in registers, 19.2 mW in combinational cells and
12.0 mW in the clock network. The macros' part includes the fixed power of the section on the power
grid (17.1 mW in all). The other 51.6 mW comes from the kit's SRAM views, which charge the clock pins
on every edge whether the macro is enabled or not, so it did not follow the traffic. That is why each
macro clock is gated (see the section on clock gating). With the gates, release 1.2 draws 89.4 mW on the
same run (release-7, signoff-15): 34.9 mW in the macros, 23.1 mW in registers, 19.3 mW in
combinational cells and 12.0 mW in the clock network. The saving is measured with these views and is
an estimate, since a compiled SRAM's idle clock may cost less than the views charge.

The datapath moves 32 bytes in every cycle, so its register banks load in almost every cycle. In the
workload, every bank wider than 32 bits in the stripper, realigner, parser, aligner, CRC checker and
FIFO write side loads in at least 99.9% of cycles, and gating them would save nothing. Seven banks load
rarely, because they hold state for stalls, misses and register accesses: the ingress queue (610
bits), the cache's skid register (312), victim register (128), tags (40) and CRC groups (128, 0.7% of
cycles), the register file's context data (128) and the cache entries (372, 9%). Their registers drew
about 2.2 mW in release 1.1, so gating them would save about 2 to 3 mW with their share of the tree.
They are not gated in release 1.4 either. A gate with its own subtree adds a cell and a few levels to a
clk_core tree whose latest register sat at 346.9 ps against the 350 ps limit, and the tree builder
does not balance gated branches against the rest. Gating them needs one gate for each leaf cluster,
hung on the tree as the macro gates are. The error counters (320 bits) have no enable and change in
9.3% of cycles. power-1 lists every bank.

Power grid
==========

The grid uses M1 to M7 only. M1 rails follow the cell rows, with straps on M5, M6 and M7, and the
block's supply pins (VDD and VSS) are the M7 straps. Each SRAM's M4 supply stripes are joined by M5
straps across the macro. Static IR drop must stay within 3% per rail (21 mV of the nominal 0.7 V),
with 1.2 mW added for each ``fakeram_256x64`` and 1.5 mW for each ``fakeregfile_128x64``. The macros
thus add 8 x 1.2 + 5 x 1.5 = 17.1 mW, about 24 mA at 0.7 V. The cells' power comes from the workload
run's activity, and the drop found is given in the run records.


Clock trees
===========

Each domain has a planned tree, made of a buffered trunk from its controller to the centre of its sinks
and then an H-tree, or a tree built with its nets listed. The macros' clock pins sit on the register
tree rather than on a tree of their own. The core tree drives the eight context macros and the write
clocks of the five FIFO macros, and the fabric tree their read clocks.

The budget per domain and mode is 350 ps of insertion delay and 80 ps of skew, so that the neighbours
can balance to us. We plan about 100 ps for the controller and trunk and 220 ps for the tree, which
leaves 30 ps. Thirteen macro clock pins scattered over the die, with controllers at the south pins
and a stock tree, would have given about 400 ps of insertion and about 165 ps of skew. The measured
insertion and skew per domain and mode are given in the run records.

Clock gating
------------

The kit's SRAM views charge a full clock event on every rising edge, whether the macro is enabled or
not, so each macro clock pin is driven by a clock gate of its own (an SLVT ``ICGx4``) inside the
macro's wrapper. A context macro's gate opens with the macro's chip enable, which is high on a read,
a write-back, a fill, the sweep after reset and the abort sweep. A FIFO macro has one gate on its
write clock, opened by that macro's write enable, and one on its read clock, opened by the read side's
row read. The macro's own enable pins keep their logic, including the hold by ``scan_en`` that stops
every access in shift. The gates' test enables are tied low, because no macro is part of a scan chain.

An edge that the gate stops is an edge on which the macro would not have been enabled, so the stored
words are unchanged. In function the read data then hold their value, where the kit's model makes them
unknown after an edge without an enable. The design samples read data only in the cycle after the
access that produced it (the cache's fill and the abort sweep's read-modify-write in the store, the
row register behind the FIFO's read data), so it sees no difference. Note that a read used a cycle too
late would no longer show as unknown in a functional simulation. In shift the gates follow their
functional enables and pass edges while the macros' enable pins are held low, so the read data go
unknown there as before. In capture the two pulses reach a macro when its enable, computed from the
captured state, is high.

Each gate is placed beside its macro's clock pin. Its clock input takes the place that the macro's
clock pin had on the register tree, so insertion and skew are measured at the macro pins through the
gates.

The timing corners are SS (0.63 V, 100 C) for setup and SS and FF for hold, with 3% setup and 10 ps
hold uncertainty and 5% OCV. The fakeram views are typical only, so they carry a 10% derate and every
figure that rests on them is an estimate. SLVT cells may be at most 32% of all cells.

Building the trees
------------------

The tree stage adds three steps to the stock builder, each for a reason seen in a run:

* Each SRAM's clock gate is hung at the tree level, up to two above the leaf, whose measured arrival
  lies nearest the median. A gate adds 31 to 38 ps at SS, and hung where the macro pin was it would
  have taken the FIFO write clocks to about 367 to 384 ps (review case G1).
* Each synchroniser pair outside the controllers takes its clock from a buffer of its own (a BUFx4)
  driven from its leaf's input net, so that the first stage does not sit on a slow leaf. This took the
  worst stage-to-stage time from 59.72 to 56.81 ps (checks-11 and checks-12).
* Each tree buffer whose loads see more than 60 ps of slew becomes a BUFx16f (27 on clk_core's tree in
  release-7), and the cfg clock select is the SLVT AO21x2 (trial-4).


Registers
=========

The register map is given in the interface specification (doc/interface.rst), section Register map.


Protocol models
===============

The cache protocol and the pipeline's ownership rules, with operation beats and the victim register,
are model-checked in Murphi before the cache RTL is written. The models live in model/, and their
findings, what their writer had to decide and what each model leaves out are listed in
model/README.rst. ``make model`` runs them, outside CI.


Timing closure
==============

Setup is repaired to a margin of 25 ps at placement, after the clock tree and at global route,
because that is what detailed routing took back in route-2 (drift-1). After the tree, hold is also
repaired in shift and capture, each mode in a session of its own with its own constraints
(flow/modes_hold.tcl). The shift and capture constraints bound the controllers' scan-leg enables and
the scan ports as crossings, each with its reason (integration notes, section Timing exceptions).

The ECO stage (``make eco``, also run by ``make final``) swaps cell flavors on the routed database for
setup, hold, slew and capacitance, in one OpenSTA session for each mode and corner
(flow/eco_vt.tcl). A swap needs no new wire. In release-1, for example, four swaps took func at SS
from -7.20 to +0.01 ps. In release-6 and release-7 the swaps alone were enough (four and one setup
swaps at SS), so no route step ran.

What no swap mends goes to the route step, ``make eco-route`` (flow/eco_route.tcl), the last step of
``make eco``. It changes the netlist in three cases and routes the changed nets again:

* A net over its capacitance limit at FF is split by a buffer (eco-route-1).
* A register that the tree builder left on a branch net of a clock tree is moved to the nearest leaf
  of that branch (eco-5 moved one register 4.4 um).
* A macro pin with less than 2 ps of hold at FF gets a buffer of its own (eco-6).

The step costs a detailed route over the whole die (eco-route-1 took 42 min and 46 GB at 14 threads).
After a round that changed the database it looks again on its own extraction, up to
``ECO_ROUTE_ROUNDS`` = 2 rounds. Note that a register on a branch net is caused at the tree stage. A
tree-stage version of the move has had no full run, so the route step's move stands in for it. The
trees of release-4, release-6 and release-7 left no such register.
