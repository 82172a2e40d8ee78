=======================
LEDUC-MRX interface
=======================

LEDUC-MRX takes the in-order TCP payload of one 200 GbE port on its west edge, one 32-byte beat per
clk_core cycle, and delivers the ULPDUs it finds, left-justified in chunks with a descriptor each,
on its east edge to the DDP layer on clk_fab. Software reaches the configuration, the error counters
and every connection's context through a four-phase register port on clk_cfg. This document gives
everything that can be seen at these ports, so that a testbench can be written from it alone. The
design behind it is in the specification.

Every output is driven by a flip-flop, and every input lands in a flip-flop before any logic wider
than a buffer, except ``in_tvalid``. It also feeds the ingress's ready and capture logic and the
select that tags a beat followed by a pause, a few gates in all. Bytes travel lane 0 first. Multi-byte MPA fields are big-endian unless stated
otherwise.


Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 1.000 GHz core clock from the NIC PLL. Ingress, pipeline, context, FIFO write side and
       register file.
   * - ``clk_fab``
     - in
     - 1
     - 1.100 GHz (0.909 ns) clock from the host-fabric PLL, asynchronous to the others. FIFO read
       side and DDP port.
   * - ``clk_cfg``
     - in
     - 1
     - 100 MHz register-port clock, asynchronous to the others.
   * - ``scan_clk``
     - in
     - 1
     - 100 MHz tester clock, used in shift and for the cfg domain in test mode.
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, asynchronous, active low, synchronised to clk_core inside.
   * - ``rst_fab_n``
     - in
     - 1
     - Fabric reset, asynchronous, active low, synchronised to clk_fab inside.
   * - ``rst_cfg_n``
     - in
     - 1
     - Register-port reset, asynchronous, active low, synchronised to clk_cfg inside.

The registers have synchronous resets behind their domain's reset synchroniser, so a reset takes
effect only while its clock runs. A reset pin must be held low for at least 16 cycles of its own
clock, counted from when that clock runs, because the clock controller needs about ten cycles to
open its gate after the clock starts.

Ingress (west, clk_core)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - ``in_tvalid``
     - in
     - 1
     - Beat valid.
   * - ``in_tready``
     - out
     - 1
     - The beat is accepted in a cycle where ``in_tvalid`` and ``in_tready`` are both high.
   * - ``in_tdata``
     - in
     - 256
     - Lane k (byte k of the stream order) in bits 8k+7:8k.
   * - ``in_tlast``
     - in
     - 1
     - Last beat of a TCP segment.
   * - ``in_conn``
     - in
     - 10
     - Connection. Read on the first beat of a segment only.
   * - ``in_seq``
     - in
     - 32
     - TCP sequence number of lane 0. Read on the first beat of a segment only.
   * - ``in_count``
     - in
     - 6
     - Valid bytes from lane 0, 1 to 32.

DDP port (east, clk_fab)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - ``ddp_tvalid``
     - out
     - 1
     - Beat valid.
   * - ``ddp_tready``
     - in
     - 1
     - The beat is taken in a cycle where ``ddp_tvalid`` and ``ddp_tready`` are both high.
   * - ``ddp_tdata``
     - out
     - 320
     - Five 8-byte granules, granule g in bits 64g+63:64g. Byte j of a granule is in its bits
       8j+7:8j.
   * - ``ddp_tkeep``
     - out
     - 5
     - Bit g: granule g is present.
   * - ``ddp_tdesc``
     - out
     - 5
     - Bit g: granule g is a descriptor.
   * - ``ddp_tlast``
     - out
     - 5
     - Bit g: granule g ends its chunk.

Register port (south, clk_cfg)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - ``cfg_req``
     - in
     - 1
     - Request, four-phase.
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 8
     - Register index.
   * - ``cfg_wdata``
     - in
     - 32
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - Acknowledge, four-phase.
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_ack`` is high after a read.

Test (south)
------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - ``scan_mode``
     - in
     - 1
     - Static. 0 for functional operation, 1 for shift and capture.
   * - ``scan_en``
     - in
     - 1
     - Shift enable, timed against ``scan_clk``. Must be 0 in functional operation.
   * - ``scan_occ_sel``
     - in
     - 1
     - Static. The domain that captures at speed: 0 core, 1 fabric.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs. Unread in the RTL, since the flow stitches the chains.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. Tied to 0 in the RTL, since the flow stitches the chains.

The chains, the modes and the tester sequence are described in the integration notes.


Ingress
=======

Beats and segments
------------------

A TCP segment of one connection arrives as consecutive accepted beats, from its first beat to the
beat with ``in_tlast`` high. The first beat of a segment is the first beat accepted after a reset or
after an accepted ``in_tlast`` beat. ``in_conn`` and ``in_seq`` are sampled on that beat alone. Bytes
are valid in lanes 0 to ``in_count`` - 1, and the other lanes are ignored. The receive engine sends 32
bytes on every beat except a segment's last, and the block accepts any count from 1 to 32 on any beat. A
count of 0 or above 32 is not allowed, and its outcome is not specified.

The beats of one segment are contiguous in sequence space, so lane 0 of a later beat has the
sequence number of the first beat plus the counts of the beats before it. Segments of different
connections may follow each other directly, with no idle cycle between them.

``in_tready`` comes from a flip-flop and does not depend on ``in_tvalid`` in the same cycle. It can
fall in any cycle, for example on a cache miss or a full FIFO, and the engine then holds its beat as
AXI4-Stream requires. With every active connection cached and the FIFO not full, one beat is accepted
every cycle, except for one cycle at a segment boundary whenever a context operation is inserted.

Checks on the first beat
------------------------

The first beat of every segment is checked against the connection's context, in this order:

#. If the context has ``valid`` = 0, the whole segment is accepted and dropped, and UNINIT_DROP counts
   one.
#. If ``in_seq`` differs from ``expected_seq``, the whole segment is accepted and dropped, SEQ_GAP
   counts one, ``valid`` is cleared, and the connection's open ULPDU is ended (see Aborts below).
#. Otherwise the segment is taken, and ``expected_seq`` advances by the segment's total count,
   modulo 2\ :sup:`32`.

A segment of a valid connection with ``framed`` = 0 is taken at ingress, so ``expected_seq``
advances, but its bytes are discarded and UNINIT_DROP counts one for it. Every accepted beat counts
in BEATS_IN, dropped or not.

MPA framing as implemented
--------------------------

The stream follows RFC 5044 (Marker PDU Aligned Framing for TCP Specification), in its sections on
the FPDU format, the marker format and the CRC. The rules that the block checks are these.

Markers are present when the connection's ``markers_on`` is 1. A 4-byte marker then starts at every
raw sequence number s with s[8:0] equal to the connection's ``marker_base``. Marker bytes 0 and 1 are
reserved and not checked. Bytes 2 and 3 hold FPDUPTR, byte 2 high.

With the markers removed, the stream is a sequence of FPDUs. Each FPDU is ULPDU_Length (2 bytes,
the value L), the ULPDU (L bytes), a pad of 0 to 3 bytes that makes 2 + L + pad a multiple of 4, and
the CRC field (4 bytes). Its size without markers is S = 4 * ceil((L + 2) / 4) + 4, which needs 17 bits
(L = 65535 gives S = 65544).

A marker belongs to the FPDU within which it lies. A marker that sits immediately before an FPDU's
ULPDU_Length field belongs to that FPDU and must carry FPDUPTR = 0. Every other marker must carry
FPDUPTR = (marker_seq - header_seq) mod 65536, where marker_seq is the raw sequence number of the
marker's byte 0 and header_seq that of the first ULPDU_Length byte of its FPDU. FPDUPTR is compared
byte by byte as it arrives, so a marker split across beats or segments is still checked.

The CRC is CRC32c as defined in RFC 3720, section 12.1 (HeaderDigest and DataDigest): reflected
polynomial 0x82F63B78, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF. It covers, in stream order,
ULPDU_Length, the ULPDU, the pad, and every marker that lies strictly inside the FPDU, that is with at
least one FPDU byte before it and the FPDU's first CRC byte at or after it. A marker right before
ULPDU_Length, or one inside the CRC field, is not covered. The CRC field carries the 32-bit result
least significant byte first.

For example, take ``markers_on`` = 1 and ``marker_base`` = 0, so that markers start at sequence
numbers 512, 1024 and so on. An FPDU whose header starts at sequence number 1000 with L = 90 has
S = 96. Its bytes 1000 to 1023 come first, then the marker at 1024 to 1027 with FPDUPTR = 24, then its
remaining 72 bytes at 1028 to 1099. The CRC covers the 24 bytes, the 4 marker bytes and the 68 bytes
before the CRC field.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - error
     - outcome
   * - bad length (L above MAX_ULPDU)
     - LEN_ERR counts one and ``framed`` is cleared. The rest of the segment is discarded, and no
       chunk is opened for this FPDU.
   * - marker error (FPDUPTR mismatch)
     - MARKER_ERR counts one and ``framed`` is cleared. The segment is discarded from that marker on.
       Bytes before the marker are delivered, and the open ULPDU is then ended (see Aborts below).
   * - CRC error
     - CRC_ERR counts one, and the verdict says ``crc_ok`` = 0. Framing goes on.
   * - good CRC
     - FPDU_OK counts one.
   * - sequence gap, context not valid, connection not framed
     - As in Checks on the first beat above.

The reset value of MAX_ULPDU is 0xFFFF, so no length is bad by default. A connection that has lost
``valid`` or ``framed`` stays unusable until software writes its context again. Its later segments
are dropped and counted as above.


DDP port
========

Chunks
------

The block writes each ULPDU as one or more chunks. A chunk is one descriptor granule followed by
ceil(count / 8) data granules that hold count bytes of one ULPDU, with the first byte in byte 0 of the
first data granule and the unused bytes of the last granule set to 0. A chunk closes in any of these
cases:

* its ULPDU's CRC field completes, and the descriptor then carries the verdict,
* it holds 256 bytes and its ULPDU has more bytes,
* the segment ends (``in_tlast``), or the rest of the segment is discarded after a marker error,
* the segment pauses, that is a beat of the segment other than its last is accepted and ``in_tvalid``
  is low in the next clk_core cycle, and the chunk then holds the ULPDU's bytes up to the end of
  that beat,
* an abort ends its ULPDU.

The next piece of a ULPDU opens a new chunk with ``first`` = 0, whose ``seq`` places it. If the segment
ends or pauses after the ULPDU's last byte but before its CRC field completes, the chunk closes with ``last`` = 1 and
``crc_valid`` = 0. The verdict then comes as a descriptor-only chunk with ``count`` = 0, ``first`` = 0,
``last`` = 0 and ``crc_valid`` = 1, before any chunk of the connection's next ULPDU. A ULPDU of length 0
gives one descriptor-only chunk with ``first`` = 1 and ``last`` = 1. That chunk carries the verdict
unless the segment ends or pauses before the CRC field completes, and the verdict then follows as a
descriptor-only chunk, as for any other ULPDU. Chunks of different connections interleave only at
chunk boundaries, and the chunks of one connection arrive in stream order.

For example, a 600-byte ULPDU that arrives in one segment gives three chunks: 256 bytes with
``first`` = 1, then 256 bytes, then 88 bytes with ``last`` = 1 and the verdict. The first chunk takes
33 granules and the last takes 12.

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 31:0
     - ``seq``
     - Raw TCP sequence number of the chunk's first data byte, 0 in a descriptor-only chunk.
   * - 41:32
     - ``conn``
     - Connection.
   * - 50:42
     - ``count``
     - Data bytes in the chunk, 0 to 256.
   * - 51
     - ``first``
     - The chunk holds the ULPDU's first byte.
   * - 52
     - ``last``
     - The chunk holds the ULPDU's last byte. Also set on an abort chunk.
   * - 53
     - ``crc_valid``
     - The verdict is in this descriptor.
   * - 54
     - ``crc_ok``
     - The CRC matched. Meaningful when ``crc_valid`` is 1.
   * - 55
     - ``abort``
     - The ULPDU is aborted.
   * - 56
     - ``pad``
     - Filler chunk. Never presented on the port.
   * - 57
     - ``reset_marker``
     - Reset marker (see below).
   * - 63:58
     -
     - Always 0.

Beats
-----

Each beat, apart from the reset marker, is one row of the crossing FIFO. It holds five granules,
granule 0 first in stream order. A chunk can start at any granule and can span several beats. The
flags mark the granules as follows:

* ``ddp_tkeep`` marks every granule that does not belong to a pad chunk. The kept granules of a beat
  are always granules 0 to k for some k, because a pad chunk fills only the end of a row.
* ``ddp_tdesc`` marks descriptor granules and ``ddp_tlast`` the last granule of each chunk (the
  descriptor itself for a descriptor-only chunk). Both are 0 on granules that are not kept.
* A beat with no kept granule is never presented. The data of a granule that is not kept has no
  meaning.

``ddp_tvalid`` does not wait for ``ddp_tready``. A presented beat is held unchanged until it is taken,
unless the fabric side is reset. The port can deliver one beat per clk_fab cycle.

Aborts
------

An abort ends a connection's ULPDU with a descriptor-only chunk that has ``abort`` = 1, ``last`` = 1,
``count`` = 0, ``seq`` = 0, ``first`` = 0 and ``crc_valid`` = 0. A sequence gap and a marker error send
one when the connection has a ULPDU open (``ulpdu_open``) or waiting for its verdict
(``verdict_pending``), and clear both flags. The DDP layer must void the ULPDU when it sees the chunk.
Every chunk written with ``abort`` = 1 counts in ABORT_CHUNKS. A chunk that a fabric reset discards
counts only in FAB_RESET_LOSS.

A fabric reset sets ``abort`` in every context. Later chunks of a ULPDU that was open then carry
``abort`` = 1, up to and including its last chunk, and the bit clears when the connection's next
ULPDU starts. This includes the chunks of beats that were taken around the reset and waited inside
the block for the FIFO to reopen (see Where requests meet).

Reset marker
------------

After a core reset or a fabric reset ends, the first beat presented is a reset marker. Its granule 0
is a descriptor with ``reset_marker`` = 1 and every other field 0, and ``ddp_tkeep``, ``ddp_tdesc`` and
``ddp_tlast`` are all 5'b00001. It precedes every row written after the reset. Resets whose low times
overlap give one marker, and so can a reset that comes before the marker of an earlier one has been
presented. It may arrive inside a chunk that the DDP layer was receiving. It then ends that chunk
and voids its descriptor, and it voids every open ULPDU.

Latency
-------

With the DDP port idle and ``ddp_tready`` high, the row that holds a chunk's last granule is presented
no later than this after the clk_core edge that accepts the ingress beat closing the chunk:

* 12 clk_core cycles (ingress register to FIFO write),
* plus the parser's backlog at the closing beat, in clk_core cycles (below),
* plus 2 clk_core cycles (publishing),
* plus 1 clk_core cycle for every further unpublished row ahead of it,
* plus 1 clk_core cycle when the row ends in a pad chunk,
* plus, when later chunks open in the same row, 10 clk_core cycles and every cycle in which
  ``in_tready`` is low meanwhile,
* plus 5 clk_fab cycles (pointer synchroniser, row read, read-data register, output register).

A later chunk opens in the row only while its segment streams, or when the next segment follows with
no idle cycle. It then closes no later than ten beats of 32 bytes after the closing beat, at its CRC
field, at 256 bytes, at its segment's end or at a pause.

The parser takes one cycle for each beat after the markers are removed (32 bytes, or fewer at a
segment end or a pause) and one more for each FPDU header in that beat after the first. Its backlog
starts at 0. Each accepted ingress beat adds the cycles of the parser beats that it completes, less
one, and every clk_core cycle in which no beat is accepted takes one off, down to 0. A cycle in
which a context operation is inserted counts as an accepted beat.

The bound assumes that every beat of a segment except its last carries 32 bytes, as the engine sends
them, and that no cache fill stalls the pipeline meanwhile. With shorter beats inside a segment the
latency is not specified, and each fill adds its 3 cycles.


Register port
=============

Handshake
---------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - phase
     - action
   * - 1
     - The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable.
   * - 2
     - The block raises ``cfg_ack`` when the access is done, with ``cfg_rdata`` valid on a read.
   * - 3
     - The requester drops ``cfg_req``.
   * - 4
     - The block drops ``cfg_ack``. Only then may ``cfg_req`` rise again.

The inputs must stay stable while ``cfg_req`` is high. The register file is in the core domain, and
the request crosses to it as a synchronised level with address and data held stable. An access other
than a context operation takes a few clk_cfg cycles (two synchroniser stages each way and the access
itself), and a testbench must not rely on an exact count. A context operation acknowledges when the
operation has left the pipeline. While the core domain is in reset, no new request is
taken, and a request completes after the release, except one acknowledged just before the reset,
whose ``cfg_ack`` can still rise during it.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - addr
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ID
     - RO
     - 0x4D525801
     - Block identifier.
   * - 0x01
     - MAX_ULPDU
     - RW
     - 0x0000FFFF
     - Bits 15:0. A larger ULPDU_Length is a bad length. Bits 31:16 read 0.
   * - 0x02
     - STATUS
     - RO
     -
     - Bit 0: core reset sweep busy. Bit 1: FIFO write side open. Bit 2: fabric-reset sweep busy.
       Bits 31:3 read 0.
   * - 0x04 to 0x07
     - CTX_DATA0 to CTX_DATA3
     - RW
     - 0
     - Context bits 31:0, 63:32, 95:64 and 127:96.
   * - 0x08
     - CTX_CMD
     - RW
     - 0
     - A write starts a context operation on connection bits 9:0. Bit 31 = 1 writes CTX_DATA to the
       context, bit 31 = 0 reads the context into CTX_DATA. A read returns bits 31 and 9:0 of the last
       command, other bits 0.
   * - 0x10
     - FPDU_OK
     - RO, write clears
     - 0
     - FPDUs with a good CRC.
   * - 0x11
     - CRC_ERR
     - RO, write clears
     - 0
     - FPDUs with a bad CRC.
   * - 0x12
     - LEN_ERR
     - RO, write clears
     - 0
     - Bad lengths.
   * - 0x13
     - MARKER_ERR
     - RO, write clears
     - 0
     - Marker pointer mismatches.
   * - 0x14
     - SEQ_GAP
     - RO, write clears
     - 0
     - Segments dropped for a sequence gap.
   * - 0x15
     - UNINIT_DROP
     - RO, write clears
     - 0
     - Segments dropped because the context was not valid or not framed.
   * - 0x16
     - ABORT_CHUNKS
     - RO, write clears
     - 0
     - Chunks written with ``abort`` = 1.
   * - 0x17
     - FAB_RESET_LOSS
     - RO, write clears
     - 0
     - Chunks discarded at a fabric reset, and the rows lost then: the rows that the write side had
       allocated when the reset reached it, a partly filled row included, less the rows that the read
       side had handed to the DDP port. A beat held in the port's output registers counts as read.
   * - 0x18
     - BEATS_IN
     - RO, write clears
     - 0
     - Accepted ingress beats.
   * - 0x19
     - CACHE_MISS
     - RO, write clears
     - 0
     - Lookups that find no cache entry, including those of a connection just evicted.

Every other address reads 0, ignores writes and is acknowledged. Writes to ID and STATUS are
ignored. The counters are 32 bits wide and wrap. A write to a counter, with any data, sets it to the
number of events in the core cycle in which the write is taken. That number is 0 or 1, except for
FPDU_OK and CRC_ERR, where two FPDUs can end in one cycle and it can be 2. A counter read returns the
value in the core cycle in which the request is taken, before that cycle's events.


Connection context
==================

Each of the 1,024 connections has a 128-bit context, which software reaches through CTX_DATA and
CTX_CMD.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - bits
     - field
     - meaning
   * - 0
     - ``valid``
     - Written by software. Cleared by a sequence gap.
   * - 1
     - ``framed``
     - Framing is known. Cleared by a bad length or a marker error.
   * - 2
     - ``markers_on``
     - Markers are present in the connection's stream.
   * - 11:3
     - ``marker_base``
     - Raw seq[8:0] at which every marker starts.
   * - 43:12
     - ``expected_seq``
     - Raw sequence number of the next byte expected.
   * - 60:44
     - ``to_header``
     - Bytes without markers from the next byte to the next ULPDU_Length. 0 when the next byte is a
       header.
   * - 62:61
     - ``pad``
     - Pad length of the current FPDU.
   * - 63
     - ``len_split``
     - The first ULPDU_Length byte has arrived and the second not yet. ``to_header`` is then 0.
   * - 71:64
     - ``len_byte``
     - While ``len_split`` is 1, that first byte. While ``len_split`` is 0, bit 0 is 1 when the
       current FPDU's ULPDU_Length has been read with L not 0 and no byte of its ULPDU has arrived
       yet, and bits 7:1 are 0.
   * - 87:72
     - ``header_seq``
     - Raw seq[15:0] of the current FPDU's first byte.
   * - 119:88
     - ``crc``
     - The CRC register over the covered bytes, and any bytes of the CRC field received so far, not
       inverted.
   * - 120
     - ``abort``
     - The connection's open ULPDU is aborted. Set in every context by a fabric reset, cleared when
       a new ULPDU starts.
   * - 121
     - ``ulpdu_open``
     - Some of the current ULPDU's bytes went out, and its last byte not yet.
   * - 122
     - ``verdict_pending``
     - The ULPDU's last byte went out, and its verdict not yet.
   * - 127:123
     - reserved
     - Written as 0, read as written.

Software starts a connection by writing ``valid`` = 1, ``framed`` = 1, ``markers_on``,
``marker_base``, ``expected_seq`` = the raw sequence number of the next byte, and every other field 0.
The next byte is then the start of an FPDU. After a core reset every context reads as all zeros.
After a fabric reset every context reads with ``abort`` = 1 until its next ULPDU starts.

Bit 0 of ``len_byte`` is needed when a segment ends right after a length field, because
``to_header`` alone cannot tell whether the next ULPDU byte is the first of its ULPDU. For example,
a segment that ends with a ULPDU_Length of L = 100 leaves ``to_header`` = 106, ``pad`` = 2,
``len_split`` = 0 and ``len_byte`` = 0x01. Once the next segment has brought ULPDU bytes,
``len_byte`` reads 0x00. A fresh connection is written with ``len_byte`` = 0. A write with
``len_split`` = 0 keeps bit 0 as this flag and drops bits 7:1, so a read then returns bits 7:1 as 0
and not as written.

``header_seq`` and ``crc`` have a meaning only within an FPDU, that is while ``to_header`` is not 0
or ``len_split`` is 1. ``pad`` has a meaning only while ``to_header`` is not 0, because it is not
known before the second ULPDU_Length byte. The parser's fields have a meaning only while
``framed`` is 1. A testbench must not compare these fields outside those conditions, except that a
read with no segment of the connection taken since a write returns the value written, with
``len_byte`` as above.


Context operations
==================

A write to CTX_CMD becomes an operation beat that travels down the pipeline in order with the traffic.
The ingress inserts it only between segments, after an accepted ``in_tlast`` beat and before the next
segment's first beat, and the port can lose one cycle of ``in_tready`` for it. The operation takes its
place at the first segment boundary at the port after the request reaches the core, so beats accepted
before that boundary and still waiting inside the block go ahead of it. A write sets every field
of the context. Segments accepted before it see the old context and segments after it the new one. A
read returns the context as it stands after every segment accepted before it. ``cfg_ack`` returns when
the operation has left the pipeline, so the wait is the rest of the segment in progress plus the
pipeline, and longer while the pipeline is stalled.

A write sends no chunk. If it clears ``ulpdu_open`` or ``verdict_pending`` of a connection whose
ULPDU is open, that ULPDU gets no last chunk, and the DDP layer must void it when the connection's
next chunk with ``first`` = 1 arrives. Software should normally write a connection only after an
error has stopped it, or before its first segment.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or resource. Where it
says the order is free, a testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - Context write while its connection streams, segments back to back
     - The write waits for the next accepted ``in_tlast``, and ``in_tready`` can be low for one
       cycle to insert it. Segments before it use the old context and segments after it the new one. If
       the written ``expected_seq`` differs from the next segment's ``in_seq``, that segment is a
       sequence gap.
   * - Context write while its connection's segment has an idle gap
     - The write is not inserted in the gap. It waits for the segment's ``in_tlast``, so a segment
       that never ends holds the operation and its ``cfg_ack``.
   * - Context write while the connection's cache entry is being evicted
     - The operation looks the connection up like a segment. It finds the current copy in the cache or,
       once the evicted copy has been written back, in the store, so the write lands on the
       current copy and no older copy is written back over it. Later segments and reads see the
       value written.
   * - Context read while the connection streams
     - The read is inserted between segments as above and returns the context after every segment
       accepted before it, with the aligner's flags as those segments left them.
   * - Two context operations on one connection back to back
     - The handshake serialises them, and the second is inserted only after the first has left the
       pipeline. They take effect in order. Segments accepted between them see the first.
   * - Context operation and a sequence-gap abort of the same connection
     - They take effect in ingress order. A write after the gap makes the connection valid again.
   * - Counter read while the counter counts
     - The read returns the value before the events of the cycle in which it is taken.
   * - Counter write in a cycle with an event
     - The counter is set to that cycle's event count, so no event is lost or counted twice.
   * - MAX_ULPDU write while traffic flows
     - Headers of beats accepted after ``cfg_ack`` rises use the new value. For beats already in the
       pipeline the order is free. A length field whose two bytes come in beats on either side of the
       rise of ``cfg_ack`` may use either value.
   * - Back-to-back register requests
     - The handshake serialises them in the order they are made. A request raised before
       ``cfg_ack`` has fallen breaks the protocol, and its outcome is not specified.
   * - FIFO full
     - The write side stalls the pipeline and ``in_tready`` falls. Nothing is dropped. Context
       operations wait behind the stalled traffic. Other registers still answer.
   * - ``ddp_tready`` low for a long time
     - The presented beat is held unchanged. The FIFO fills 128 rows, then behaves as FIFO full.
       There is no time-out.
   * - Core reset in mid-transfer
     - ``in_tready`` falls as the reset takes effect and stays low for the context sweep. If the FIFO
       is not open again by then, for example because the fabric side is still in reset, beats are
       taken until the pipeline is full and wait for the FIFO to open. A beat held on the DDP port
       stays until it is taken. Unread rows are lost, and the reset marker follows. A register request
       waits, and is served after the release.
   * - Fabric reset in mid-transfer
     - ``ddp_tvalid`` is low during the reset, and a held beat is lost. The core side sees the reset
       at most seven clk_core cycles after ``rst_fab_n`` falls (the fabric reset synchroniser, the
       read side's notice and its synchroniser into the core). It then closes the FIFO and lets
       only the segment that has already entered the pipeline go on. That segment's remaining beats
       are still taken at the port, and the chunks that it closes from then on are discarded.
       ``in_tready`` can stay high until the port has taken the last beat of the segment in progress
       there (it falls sooner if the beats waiting in the ingress fill its queue), and falls at once
       when the port is between segments. Because it is registered, one more beat can be taken in
       the cycle after and, when that beat does not end its segment, one more two cycles later. It
       then stays low until the FIFO reopens. Every beat taken that had not entered the pipeline
       (those extra beats, or beats that waited in the ingress while the pipeline was
       stalled) waits inside the block. The pipeline drains, ``abort`` is set in every context, the
       FIFO reopens, and only then are the waiting beats processed. Their chunks follow the reset
       marker, and those of a ULPDU that was open at the reset carry ``abort`` = 1. Which segment
       is the last to go through before the reset depends on the synchroniser and on stalls, so for
       segments taken in the cycles around the assertion the order is free. Losses count in
       FAB_RESET_LOSS. Register requests are served meanwhile, and context operations as in the
       last two rows. A fabric reset that comes before the FIFO has reopened after an earlier one is
       handled with the earlier one, by one drain and one abort sweep, because no segment enters the
       pipeline in between and every context is left with ``abort`` set.
   * - Cfg reset in mid-transfer
     - ``cfg_ack`` is low during the reset, and the handshake is cleared on both sides. An operation
       already in the core completes, and its acknowledge is discarded. Ingress and DDP traffic go on.
       A request held high across the reset is served after that operation has completed.
   * - Core reset with a register request taken but not yet acknowledged
     - The core side forgets it and takes no request for 40 clk_core cycles after the release. A
       request whose acknowledge reached the register port before the reset completes once, with the
       data it read before the reset, and is not served again, and every later request gets its own
       reply. If ``cfg_req`` is still high after the release and the request was not acknowledged,
       it is served again after that wait. A repeated register write gives the same result, except
       a context write. The same reset clears CTX_DATA, so the context write lands after the sweep
       with CTX_DATA all zeros, and the connection reads all zeros like every other. Software must
       write CTX_DATA and then CTX_CMD again after a core reset.
   * - Request in the first cycle after a core reset
     - An ingress beat waits, since ``in_tready`` stays low for the sweep of 256 cycles. If the FIFO
       is not open again by then, beats are taken until the pipeline is full and wait for the FIFO to
       open, as in the row on a core reset in mid-transfer. A register request is served, reading
       STATUS bit 0 as 1 during the sweep. A context operation waits for the end of the sweep.
   * - Request in the first cycle after a fabric reset
     - ``ddp_tvalid`` stays low until the reset marker, which is the first beat. Ingress beats wait
       until the core side has reopened the FIFO.
   * - Request in the first cycle after a cfg reset
     - The request waits until the internal reset has ended (two clk_cfg cycles of synchroniser) and
       is then served. A request still high when the reset ends is taken as a new request.
   * - Context operation during the core sweep or the fabric-reset sweep
     - The operation waits until the sweep has ended, so the sweep never clears or marks the value
       that it writes or reads.
   * - Context write between a fabric reset and the reopening of the FIFO
     - A write that enters the pipeline before the abort sweep starts gets ``abort`` = 1 from the
       sweep, and a later one keeps ``abort`` as written. Software cannot see when the drain ends,
       so the order is free. A write made after STATUS bit 1 is high again keeps its value.

Rate
====

The sustained rate at the ingress is 32 bytes per clk_core cycle for FPDUs of 32 bytes and up, and
one FPDU per cycle below that, with every active connection cached. The rate law, the workload figures
and how they are measured are given in the specification, section Rate.
