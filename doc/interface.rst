USR interface
=============

The upstream segment reassembler (``usr``) takes decoded upstream grants from
the LDPC decoder cluster on its west edge, rebuilds the MAC frames of each
service flow, and sends them to the packet buffer on its east edge. A register
ring on the south edge reaches its configuration and counters. This document
gives what you see at the ports and registers, with every rule that you need
to build a model of the block or to verify it.

Byte ``i`` of a 256-bit bus is bits ``[8i+7:8i]``, and byte 0 is the first byte
on the wire. Protocol fields of more than one byte are big-endian, except the
HCS.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz (888.889 ps)
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously
   * - ``rng_clk``
     - in
     - 1
     -
     - Ring clock, 250 MHz, asynchronous to ``core_clk``
   * - ``rng_rst_n``
     - in
     - 1
     -
     - Ring reset, active low, asserted asynchronously
   * - ``dl_vld``
     - in
     - 1
     - core
     - A beat is present
   * - ``dl_data``
     - in
     - 256
     - core
     - Beat data
   * - ``dl_sog``
     - in
     - 1
     - core
     - First beat of a grant
   * - ``dl_eocw``
     - in
     - 1
     - core
     - Last beat of a codeword
   * - ``dl_eog``
     - in
     - 1
     - core
     - With ``dl_eocw``: last codeword of the grant
   * - ``dl_bytes``
     - in
     - 6
     - core
     - With ``dl_eocw``: valid bytes in this beat (1 to 32, bytes 0 to n-1)
   * - ``dl_pass``
     - in
     - 1
     - core
     - With ``dl_eocw``: the codeword decoded correctly
   * - ``dl_chan``
     - in
     - 6
     - core
     - With ``dl_sog``: RF channel (0 to 47)
   * - ``dl_sid``
     - in
     - 14
     - core
     - With ``dl_sog``: SID from the MAP
   * - ``dl_flow``
     - in
     - 10
     - core
     - With ``dl_sog``: flow index
   * - ``dl_credit``
     - out
     - 1
     - core
     - One beat of staging returned to the sender
   * - ``dl_ready``
     - out
     - 1
     - core
     - Initialization done, the link may run
   * - ``pb_tvalid``
     - out
     - 1
     - core
     - AXI4-Stream valid
   * - ``pb_tready``
     - in
     - 1
     - core
     - AXI4-Stream ready
   * - ``pb_tdata``
     - out
     - 256
     - core
     - Beat data
   * - ``pb_tkeep``
     - out
     - 32
     - core
     - Valid bytes, one contiguous run of ones or all zero
   * - ``pb_tlast``
     - out
     - 1
     - core
     - Last beat of a segment's chunk
   * - ``pb_tuser``
     - out
     - 24
     - core
     - Flow index, frame boundaries and status (see below)
   * - ``rng_in_vld``
     - in
     - 1
     - ring
     - A flit is present
   * - ``rng_in_flit``
     - in
     - 48
     - ring
     - Incoming flit
   * - ``rng_out_vld``
     - out
     - 1
     - ring
     - A flit is present
   * - ``rng_out_flit``
     - out
     - 48
     - ring
     - Outgoing flit
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - Scan mode, opens every clock gate, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

Every input of the decoder link, the stream and the ring is registered in the
first flop after its pin, and every output of those interfaces comes straight
from a flop.

Clocks and resets
-----------------

``core_clk`` runs everything but the ring node, which runs on ``rng_clk``. The
two clocks have no phase relation.

In this document, a figure of n cycles after an event means that the output
has changed after the n-th rising edge of the named clock, counting the first
edge after the event as the first.

Each reset is asserted asynchronously and released through a synchronizer in
its own domain, two clock cycles after the pin rises. In the core domain each
unit takes its reset from a register copy of the synchronizer output, which is
asserted with the pin and released one cycle later, so the core units leave
reset three cycles after the pin rises. The registers behind the synchronizer
reset synchronously, so the outputs of a domain are defined from its second
clock edge after the reset pin falls, and hold their power-up values before
it. ``dl_ready`` rises 260 ``core_clk`` cycles after ``core_rst_n``
rises. The ring node drops a flit that arrives at the second ``rng_clk`` edge
after ``rng_rst_n`` rises, and takes flits from the third edge on.

A core reset clears the staging buffer, every flow context, every counter,
SCRATCH and the output FIFO. After its release the block writes the initial
context of all 1,024 flows, which takes 256 core cycles. Until that ends,
``dl_ready``, ``dl_credit`` and ``pb_tvalid`` stay low, beats on the decoder
link are ignored, and the ring node answers every access with an error
response. The initial context of a flow accepts any SID, expects no particular
sequence number and hunts for the next pointer field.

Because frames that were open at the packet buffer cannot be closed once the
contexts are cleared, ``core_rst_n`` must also reset the decoder link's sender
and the packet buffer's stream input.

A ring reset clears the ring node alone, and SCRATCH keeps its value. Flits
inside the node are lost, and an access that was waiting for the core is
abandoned without a response. The data path keeps running, and the core side
finishes its half of the handshake on its own.

Decoder link
------------

The sender may send a beat only while it holds a credit. It clears its credit
count while ``dl_ready`` is low. From the cycle after ``dl_ready`` rises, the
block owes the sender 128 credits (the staging depth), and every staging entry
that is read out adds one more. ``dl_credit`` pulses once per cycle while the
block owes credits, so the first 128 credits arrive in the 128 cycles after
``dl_ready`` rises.

A grant is one or more codewords, and a codeword is one or more beats. A
codeword starts on a beat boundary. ``dl_sog`` marks the first beat of a grant,
and the MAP fields ``dl_chan``, ``dl_sid`` and ``dl_flow`` are valid with it.
``dl_eocw`` marks the last beat of every codeword, and ``dl_bytes``,
``dl_pass`` and ``dl_eog`` are valid with it. Beats of one grant need not be
sent in consecutive cycles.

Segment header
~~~~~~~~~~~~~~

Every grant opens with an 8-byte segment header in bytes 0 to 7 of its first
beat.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bytes
     - Field
   * - 0, bit 7
     - PFV, the pointer field is valid
   * - 0, bit 6
     - Reserved
   * - 0 bits 5:0, 1
     - Pointer field (14 bits): offset of the first MAC header that starts in
       this segment, counted from the first payload byte
   * - 2, 3 bits 7:3
     - Sequence number (13 bits)
   * - 3, bits 2:0
     - SID cluster
   * - 4 bits 7:6
     - Reserved
   * - 4 bits 5:0, 5
     - Piggyback request (14 bits), not used by the block
   * - 6, 7
     - HCS, with byte 6 the low-order byte

The HCS covers bytes 0 to 5 and is the DOCSIS HCS, which uses the CRC-CCITT
polynomial x^16 + x^12 + x^5 + 1 as ITU-T X.25 defines it (DOCSIS MAC and Upper
Layer Protocols Interface Specification, sections MAC Header Format and Segment
Header Format). The bits of each byte enter least significant first, so the
register shifts right with the reflected polynomial 0x8408. The register is
preset to 0xFFFF, and the ones' complement of the final register is sent,
low-order byte first. Over the ASCII string "123456789" the complemented value
is 0x906E. A header passes when the same register run over all eight bytes ends
at 0xF0B8. For example, the segment header ``80 00 00 00 00 00`` is followed by
the HCS bytes ``2D F2``, and the MAC header ``00 00 00 40`` by ``DA BE``.

The segment payload is every byte of the grant after the header, each
codeword's valid bytes in order with the gaps at codeword ends removed.

Packet-buffer stream
--------------------

The stream follows AXI4-Stream. A beat transfers when ``pb_tvalid`` and
``pb_tready`` are both high, and while ``pb_tvalid`` is high and ``pb_tready``
is low the beat is held unchanged.

.. list-table:: ``pb_tuser`` fields
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Name
     - Meaning
   * - 9:0
     - flow
     - Flow index of the beat
   * - 10
     - sof
     - A frame starts in this beat
   * - 15:11
     - sof_offset
     - Byte of the frame's first byte
   * - 16
     - eof
     - A frame ends in this beat
   * - 21:17
     - eof_offset
     - Byte of the frame's last byte
   * - 22
     - bad
     - With eof: the frame that ends here is bad
   * - 23
     - fcs_error
     - With eof: the Ethernet FCS of the frame failed (final revision; the
       base revision drives 0)

A beat carries at most one frame start and at most one frame end. When it
carries both and sof_offset is at most eof_offset, the whole frame lies in the
beat and the kept bytes are exactly that frame. When eof_offset is below
sof_offset, one frame ends and the next one starts at the following byte.

``pb_tkeep`` is one contiguous run of ones. A beat with ``pb_tkeep`` all zero
is an abort beat: it carries eof and bad with eof_offset 0, no start, and
closes a frame whose bytes have already been sent.

A frame is the kept bytes from its start to its end over the beats of its flow.
A flow's beats leave in order. The beats of one segment of one flow form a
chunk, whose last beat carries ``pb_tlast``, and beats of different flows
interleave only at chunk boundaries. A segment that sends neither a byte nor a
frame end sends no chunk. A segment that ends an open frame as bad without a
byte of its own, such as an erased one, sends a chunk that holds the bad frame
end (an abort beat, or the kept bytes with the end). The bad frame end that a
flow set-up causes is a chunk of its own.

A good frame is sent exactly as transmitted. A bad frame holds the bytes that
were sent before the block found the fault, so it can be shorter than the
transmitted frame, down to zero bytes in an abort beat. A frame whose MAC
header fails its check is never started, so it does not appear at all.

Frames of 32 bytes or more leave at one beat per cycle. Shorter frames can take
more beats than their bytes require, because a 32-byte word of output that
holds more than one frame start or end leaves as several beats (see Segment
end).

The link keeps one beat per cycle only for segments that are good and pass
the walker's entry check, and, for one-beat grants, only while consecutive
grants fall in different context banks. The contexts lie in four banks
selected by flow index bits 1:0, so flows whose indices are equal modulo 4
share a bank (flows 0, 4, 8 and so on share bank 0). Consecutive one-beat
grants in one bank run below one beat per cycle.

Faulty segments take more cycles than their beats, and the link then waits
for credits:

- An erased segment, or one whose segment header fails its HCS, takes at
  least three cycles, so grants of one and two beats run below one beat per
  cycle.
- A segment that fails the walker's entry check takes about three cycles
  more than its beats, at every size. A sequence gap fails it, and so do a
  SID mismatch and every pointer mismatch, whatever flow the previous grant
  belongs to.

The testbench measures the rate over one-codeword grants of one kind, with
flows whose bank changes at every grant. Each window holds 64 grants, or
24, 16 and 12 grants for pointer mismatches, whose grants each carry a
frame. One-beat grants with a pointer mismatch and SID mismatches are not
measured.

.. list-table::
   :header-rows: 1

   * - Grant
     - Erased
     - Header error
     - Sequence gap
     - Pointer mismatch
   * - 1 beat
     - 0.315 beats per cycle
     - 0.333
     - 0.250
     - not measured
   * - 2 beats
     - 0.667
     - 0.667
     - 0.400
     - 0.457
   * - 4 beats
     - 1.000
     - 1.000
     - 0.571
     - 0.529
   * - 10 beats
     - 1.000
     - 1.000
     - 0.769
     - 0.741

Frame reassembly
----------------

The block treats each grant as one segment of its flow and keeps a context for
each of the 1,024 flows. The segments of one flow arrive in grant order.

Segment verdict
~~~~~~~~~~~~~~~

Each segment gets one verdict from its header and its codewords.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Verdict
     - Condition and outcome
   * - erased
     - The first codeword failed. An open frame is ended as bad, the flow
       hunts, the expected sequence number is kept, and the payload is
       discarded.
   * - header error
     - The HCS is wrong, or the first beat holds fewer than 8 bytes. As for
       erased.
   * - SID mismatch
     - The flow was set up with a SID and ``dl_sid`` differs. The segment is
       discarded and the context is left as it was.
   * - good
     - Otherwise. The payload is walked as described below.

The first row that applies gives the verdict.

For a good segment, the sequence number is compared with the flow's expected
number once the flow has received one good segment. A difference is a
sequence gap: an open frame is ended as bad and the flow hunts. Whatever the
outcome, the expected number becomes the received number plus one, modulo
8,192. A hunting flow therefore restarts at any good segment, whatever its
number.

A hunting flow starts at the payload byte that the pointer field gives, and
discards the bytes before it. Without a valid pointer field, or with a pointer
at or beyond the end of the payload, the flow discards the segment and goes on
hunting.

A flow with an open frame continues it into the segment. When PFV is set and
the next header does not begin at the pointer field, the open frame is ended
as bad and the flow restarts at the pointer field (pointer mismatch). A flow
whose last frame ended at the end of the previous segment expects its next
header at byte 0, so a valid pointer field other than 0 is a pointer mismatch.
A pointer at or beyond the end of the payload is a pointer mismatch unless the
open frame ends exactly where it points, and after such a mismatch the flow
hunts. A flow whose open frame was cut inside its MAC header skips these
comparisons.

A failed codeword after the first one cuts the payload. The bytes before the
failed codeword are walked as usual. At the cut, an open frame is ended as bad,
the rest of the grant is discarded and the flow hunts. A MAC header that begins
in the segment and is cut by the failed codeword is dropped, and its frame is
never started. A header that an earlier segment end cut has already sent its
first bytes, so its frame is ended as bad.

MAC frames
~~~~~~~~~~

Each frame starts with a DOCSIS MAC header: FC (1 byte, FC_TYPE in bits 7:6 and
EHDR_ON in bit 0), MAC_PARM (1 byte, the extended header length when EHDR_ON is
set), LEN (2 bytes), the extended header, and HCS (2 bytes). The header is
6 bytes plus the extended header, and the frame is 6 bytes plus LEN. The HCS is
computed and sent as the segment header's, over every header byte before it.

A header fails when its HCS is wrong, when its extended header is longer than
26 bytes (so the header is longer than 32 bytes), or when LEN is less than the
extended header length. A header is judged once its first 32 bytes, or all of
it when shorter, have arrived. A failed header that lies inside one segment is
dropped before its frame starts, the rest of the segment is discarded and the
flow hunts. A failed header that a segment end cut has already sent its first
bytes, so its frame is ended as bad. The flow then restarts at the pointer field
when the segment in which the header failed has PFV set and its pointer lies at
or beyond the first byte after the judged header bytes, and otherwise discards
the rest of that segment and hunts. A frame can span any number of segments,
and a segment can end anywhere inside a frame, its header included.

Segment end
~~~~~~~~~~~

The output of a segment is packed into 32-byte words. A word that holds more
than one frame start or frame end is sent as several beats that keep their
byte lanes. At the end of a segment the bytes up to the last frame end leave
at once. The carry is decided on the segment's last word, which is partial
when its bytes end below byte 31. When that partial word holds at most 8 bytes
of a frame that is still open, those bytes are kept in the flow's context and
sent ahead of the flow's next segment. More than 8 open bytes leave in the
partial word. When the flow's next event ends the open frame as bad, the kept
bytes leave with the bad frame end.

Because the segment header removes 8 bytes from every grant and no more than 8
bytes are carried into the next one, a grant of N input beats that holds no
frame shorter than 32 bytes and ends no frame as bad never produces more than
N output beats, so frames of 32 bytes or more keep one beat per cycle across
segment ends.

Frame check sequence
~~~~~~~~~~~~~~~~~~~~

In the final revision, each frame with FC_TYPE 00 (packet PDU) carries an
Ethernet frame as its PDU, which is every byte after the MAC header. The block
computes the IEEE 802.3 CRC-32 over the PDU, carrying its running value across
segments in the flow's context, and sets fcs_error on the frame end when the
last four bytes are not the CRC of the bytes before them, or when the PDU is
shorter than 4 bytes. Bad frames and frames of other types report 0. The base
revision always reports 0.

Register ring
-------------

The ring runs on ``rng_clk`` and carries 48-bit flits from node to node.

.. list-table:: Flit
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 47:46
     - Type: 01 read request, 10 write request, 11 response, 00 error response
   * - 45:40
     - Hops
   * - 39:32
     - Register address (32-bit words)
   * - 31:0
     - Write data in a write request, read data in a response, otherwise 0

A request whose hop count is 0 is for this node and is consumed. Any other
request leaves with its hop count reduced by one, and responses leave
unchanged. A flit that passes through leaves on ``rng_out_*`` exactly 2
``rng_clk`` cycles after it arrived, so a flit taken at one edge leaves from
the next.

A consumed request produces one response with the same address and a hop count
of 0: a response with the read data, or with 0 for a write, or an error
response. The response leaves in the first cycle in which no passing flit
needs the output, at least 2 cycles after the request arrived. The ring master
must leave idle slots on the ring for responses.

The node answers with an error response when the core is in reset or
initializing, when the address is not in the register map, when a read-only
register is written, and when a request arrives while the node still has an
access pending. The node serves one access at a time. A busy error leaves in
the slot of the request it answers, and a waiting response never delays a
passing flit. A read of FLOW_SETUP returns 0 with an OK response.

A request that arrives in the cycle in which the pending access's response
leaves may be served or get a busy error. An access that arrives in the 2
``rng_clk`` cycles after ``dl_ready`` rises may still get the error response
for initialization, and later ones are served.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x55535201 in the base revision, 0x55535202 in the final revision
   * - 0x01
     - STATUS
     - RO
     - Bit 0: initialization done. Bits 31:1 read 0.
   * - 0x02
     - SCRATCH
     - RW
     - 32 bits, cleared by a core reset
   * - 0x03
     - FLOW_SETUP
     - WO
     - Bits 9:0 flow, bits 23:10 SID
   * - 0x10
     - SEG_GOOD
     - RO
     - Good segments
   * - 0x11
     - SEG_HCS_BAD
     - RO
     - Segment header errors
   * - 0x12
     - SEG_ERASED
     - RO
     - Segments whose first codeword failed
   * - 0x13
     - SEQ_GAP
     - RO
     - Sequence gaps
   * - 0x14
     - SID_MISMATCH
     - RO
     - Segments discarded for their SID
   * - 0x15
     - PTR_MISMATCH
     - RO
     - Pointer mismatches
   * - 0x16
     - MAC_HDR_BAD
     - RO
     - MAC header failures
   * - 0x17
     - FRAMES_OUT
     - RO
     - Frame ends sent, good and bad
   * - 0x18
     - FRAMES_BAD
     - RO
     - Frame ends sent as bad
   * - 0x19
     - FCS_ERRORS
     - RO
     - Frame ends sent with fcs_error
   * - 0x40 + c
     - CW_PASS[c]
     - RO
     - Codewords received on channel c (0 to 47) that passed
   * - 0x80 + c
     - CW_FAIL[c]
     - RO
     - Codewords received on channel c that failed

Counters are 32 bits wide, wrap, and are cleared only by a core reset.
Codeword counters count at the decoder link, when the codeword's last beat
arrives. Codewords on channels 48 to 63 are not counted. The frame counters
count when the frame's end beat transfers on the stream.

A write to FLOW_SETUP sets up one flow: its SID is stored and checked from then
on, its expected sequence number is forgotten, it hunts, and an open frame is
ended as bad. The write's response is sent once the set-up has entered the
context pipeline.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two grants of one flow, back to back or interleaved with others, and
       the write-back of the earlier one against the context read of the later
       one on the same bank
     - The later grant always starts from the context that the earlier one
       left. The order of the SRAM read and write is internal and is not
       visible.
   * - Flow set-up against grants of that flow
     - The set-up takes its place between grants when the staging reader
       reaches a grant boundary. Grants read before it use the old context,
       and grants read after it the new one. The write's response follows
       that point. A grant whose beats are still arriving therefore delays
       the response until its last beat has been read, and other accesses
       get busy errors meanwhile.
   * - Flow set-up during initialization
     - Answered with an error response, nothing is set up.
   * - Counter read while events are counted
     - The read includes every event counted before its request arrived on
       ``rng_in_*`` and none counted after its response left on
       ``rng_out_*``. An event counted in between is in this read or the
       next, and is never lost.
   * - Ring access while the core is in reset or initializing
     - Error response.
   * - Second request to the node while one is pending
     - Error response to the second, the first completes normally.
   * - Core reset while a ring access waits for the core
     - The access gets an error response, unless the core had completed it
       at least one ``rng_clk`` period before ``core_rst_n`` fell, in which
       case the response carries that result. An access that the core
       completed within that period gets either its result or an error
       response.
   * - Ring reset while an access waits for the core
     - The access is lost without a response. The core side may still carry
       it out: a write may or may not take effect, and a FLOW_SETUP is applied
       once or not at all. The ring master must read back a write's target
       before it retries. FLOW_SETUP cannot be read back, so the master
       writes it again, and the repeated set-up also ends as bad a frame of
       that flow that opened after the first.
