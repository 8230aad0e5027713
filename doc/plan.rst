USR specification
=================

The upstream segment reassembler (``usr``) is one flat hardened block of the
DOCSIS 4.0 headend MAC chip. It takes every decoded upstream grant of the chip
from the LDPC decoder cluster, about 240 Gb/s from 48 RF ports, rebuilds the
MAC frames of each service flow from its segments, and streams them to the
packet buffer. It is built in ASAP7 at 1.125 GHz with 18 SRAM macros.

Two revisions come from one source tree and share one outline, one pin
placement and one macro placement. The base revision reports frame status
without a frame check. The final revision adds an Ethernet FCS check on every
packet PDU and reports it on ``pb_tuser``. The Verilog define ``USR_FCS``
selects the final revision.

What the block shows at its ports and registers is specified in the interface
document. This document covers how the block is built: its units and pipeline,
its memories, its clocks and resets, and its floorplan.

Data path
---------

Data flows from west to east. Each unit is one module.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``usr_link_rx``
     - West port registers, credit return, staging write, per-entry side
       band, codeword status and the MAP fields of each staged grant
   * - ``usr_stage``
     - Staging buffer of two single-port banks interleaved by beat, release
       of whole codewords, staging reader, insertion of flow set-ups
   * - ``usr_seg_parser``
     - Segment header check, compaction of the payload into dense beats,
       walker input FIFO
   * - ``usr_ctx``
     - Context store of 12 macros: read pipeline, context FIFOs, write-back
       queues, read skipping, initialization
   * - ``usr_walker``
     - Frame walker: segment verdict, MAC header step, header check, frame
       boundaries
   * - ``usr_packer``
     - Carry-over join, packing into output beats with one frame start and
       one frame end at most
   * - ``usr_fcs``
     - Final revision only: CRC-32 over each packet PDU
   * - ``usr_ofifo``
     - Output FIFO of four two-port macros, side band and east port registers
   * - ``usr_regs``
     - Configuration, set-up requests and counters on ``core_clk``
   * - ``usr_ring_node``
     - Ring node on ``rng_clk`` and its handshake to ``usr_regs``

Wrappers hold every SRAM (``usr_stg_ram``, ``usr_ctx_ram``,
``usr_ofifo_ram``), every clock gate (``usr_clock_gate``) and every synchronizer
(``usr_sync``, ``usr_reset_sync``), and ``usr_reset_copies`` holds the unit
copies of the core reset.

Staging and credits
-------------------

Every beat of the decoder link is written to a 128-entry staging buffer in two
``fakeram7_64x256`` banks. Entry ``e`` lies in bank ``e[0]`` at row
``e[6:1]``, so consecutive beats alternate between the banks. In a cycle in
which the link writes one bank, the reader reads the other. When the reader's
next entry lies in the bank being written, it waits one cycle, after which the
two pointers alternate in step. A gap in the input therefore costs the reader
at most one cycle.

A codeword's pass flag arrives with its last beat, so a codeword is released to
the reader only once its last beat is written. The staging side band holds, per
entry, the codeword end, grant end, valid bytes and pass flags, and the SID and
flow of the grant that the entry starts. The reader knows a grant start from
the grant end before it. Entries rotate over four banks of side-band flops,
and each bank keeps its next entry in a head register, so the reader sees flops
and no 128-to-1 multiplexer lies on its path.

A beat that arrives for the bank that the reader is reading in the same cycle
is parked in a register and written one cycle later, next to the following
beat, which always goes to the other bank. The reader therefore never waits for
a write.

The block owes the sender 128 credits from the cycle after ``dl_ready`` rises
and one more for every entry read out. The depth covers the longest codeword
(57 beats), which must be complete before any of it can be read, plus the
credit round trip of about 10 cycles through the port registers on both sides,
with 61 entries to spare.

Context timing
--------------

Cycle 0 is the staging read of a grant's first beat. The flow index comes from
the MAP store in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Segment path
     - Context path
   * - 0
     - Staging read
     - Flow compared with the in-flight list and the queue (read skip)
   * - 1
     - Header beat out of the SRAM
     - Address and enables registered beside the macros
   * - 2
     - Header registered, HCS check
     - Bank read of each slice, unless skipped
   * - 3
     - Compaction
     - Bank select, push into each group's context FIFO
   * - 4
     - Walker input FIFO
     - Context available to the walker
   * - 5
     - Walker starts the segment at the earliest
     -

The context reaches the walker at cycle 4 and the walker can start at cycle 5,
inside the required 7 cycles. The macro inputs are registered beside the macros
because the context tiers lie up to 120 um from the central band.

The cycle-0 compare spans the block, from the reader at the west edge to the
three slice columns. Each context group therefore forms the grant itself, from
a term shared with the reader and its own copy of the reader's credit flag, and
selects the grant's flow three times (for the in-flight compares, the queue
compares and the rest), each time by its own copy of the pending set-up
request. The reader reads the head's valid flag and flow with its own copy of
the bank pointer. No grant or flow net is shared between the groups.

The copy of the bank pointer is one-hot, and the flow is selected in two kept
halves of two heads each. Each group joins its flow hits in kept groups of
four entries before the skip register. Without the kept nets, synthesis built
the select as a chain through the four heads and joined the 45 hits of the FCS
group as a chain, 24 levels from a head register to the skip register on the
global routes of run ``pass10-fcs``. With them the path of the synthesized
netlist passes 14 cells, buffers included, instead of 19.

Context groups
~~~~~~~~~~~~~~

A context has 384 bits in three slices of 128 bits. Each slice belongs to the
one unit that updates it, so each slice is written once per grant by its own
write-back queue and no slice needs a write mask.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Slice
     - Group
     - Contents
   * - 0
     - walker
     - Expected sequence number and its valid flag, SID and its valid flag,
       walker state (hunting, in a frame with its remaining byte count, or in
       a cut header with its bytes seen, fields and partial HCS), open-frame
       flag
   * - 1
     - packer
     - Up to 8 carried bytes and their count
   * - 2
     - FCS
     - CRC-32 running value of the open PDU and its flags in the final
       revision; reserved, written with zeros, in the base revision

The macros form 4 banks, selected by flow index bits [1:0], of three slices. The
row is flow index bits [9:2]. Flows numbered from 0 therefore spread over the
four banks.

Forwarding and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~

A grant's context is read at cycle 1, but the previous grant of its flow may
still be in the walker, the packer or the FCS unit. Each unit therefore takes
its group at its own entry, newest first: its own final state of the previous
grant when that grant was of the same flow, then the flow's entry in the
group's write-back queue, then the SRAM data that was read for the grant. The
SRAM data travels to the unit in the group's context FIFO, one entry per grant
in order.

A unit pushes its write-back no later than the cycle in which its next grant
enters, so every later entry sees it in the queue. A new write-back of a flow
replaces that flow's entry in the queue. An entry is written to its macro in a
cycle in which the macro has no read, and never while a grant of the same flow
is between its read and its write-back, or is being read in that cycle. An
entry thus stays visible to every grant that might have read an older copy
from the SRAM.

The SRAM read of a slice is skipped when the flow already has a grant in flight
for that group or an entry in its queue, because the unit will then find the
newest copy in its own state or in the queue. This frees the macro for a
write-back, so one-beat grants of a single flow do not load the bank with both a
read and a write per grant.

A grant reserves a queue entry only when it reads its bank. A grant that skips
will replace its flow's entry, which cannot drain while the grant is in flight,
so it needs none. Each group bounds three counts separately, and the staging
reader holds at a grant start while any of them is full. The reservation count
takes a grant one cycle after its flow compare and the hold adds that grant
back, so the compare does not feed the counter in the grant's own cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Group
     - Queue entries
     - Grants in flight
     - Context FIFO
   * - walker
     - 13
     - 10
     - 8
   * - packer
     - 16
     - 13
     - 10
   * - FCS
     - 24
     - 21
     - 19

The depths follow from each unit's span from the grant's read to its
write-back (about 6, 9 and 15 cycles plus the grant's beats), so that two-beat
grants of any flow mix and one-beat grants of consecutive banks never hold the
reader. The FCS group's depths were 22, 19 and 16 until the bench's
bank-change phase (one-beat grants whose bank changes on every grant) held the
link for 1,111 cycles in 10,000 grants: the group's reservation count reached
16 to 20 and held the staging reader. At 24, 21 and 19 the same phase holds it
for none. Each group carries only its used bits (104, 81 and 36) through its
FIFO and queue.

Each macro sees at most one read and one write every two cycles in grants of
two beats or more, so the context store holds one beat per cycle there with
any mix of flows. One-beat grants run at full rate while consecutive grants
fall in different banks, and are correct for any mix. The block's rate also
depends on the frame walker, which starts only good segments that pass their
entry check without a lost cycle (Frame walker).

A flow set-up from the ring enters the staging reader at a grant boundary as a
grant without data, takes the same path, and each unit applies the set-up
values at its entry. It is therefore ordered with the flow's grants.

After a core reset, ``usr_ctx`` writes zeros, which encode the initial context,
to all 256 rows of all 12 macros in 256 cycles, and then raises ``dl_ready``.

Segment parser
--------------

The parser registers the beat that leaves the SRAM, checks the segment header
of a grant's first beat, and classifies the segment as good, erased (first
codeword failed), header error, or set-up. It then compacts the payload into a
dense byte stream: the 8 header bytes and the gaps at codeword ends are
removed, and the stream stops at the first failed codeword after the header
codeword, which is marked as a cut. The stream goes to the walker input FIFO,
which has 6 entries read through one-hot pointers. The depth covers
the credit loop (a slot taken at the staging read comes back 4 cycles later),
the second output beat of a grant's last input beat, and a walker that holds
the head until the next entry is visible.

The header CRC of the first 8 bytes is taken in the staging unit, from each
bank's read data ahead of the bank select. Each set of XOR trees then sits
beside its macro, and only the selected 16 bits travel to the parser, which
registers them with the beat.

Frame walker
------------

The next header's position depends on the LEN just read, so the walker steps
from one MAC header to the next in one cycle. To keep that loop short, a table
of the next position for every one of the 32 byte positions of a beat is built
a cycle ahead, from the two-beat window (position plus 6 plus LEN, with the
flags that say whether the next header falls in this beat, the next, or
further). The loop is then a one-hot pick from the table and a select.
Erasure and pointer reload take effect in the same cycle.

The walker keeps its input beats in place in five clock-gated slots read by
one-hot pointers, so the late decision to advance drives pointers and not
data, and it takes each queued segment's context a few cycles ahead of its
entry. For a good segment that passes its entry check this costs no cycle at
the segment boundary. Other segments cost cycles:

- A segment of another class (erased, header error, set-up) enters the slow
  phase at its boundary. There it waits until the previous segment's context
  has been written back and loads the segment from its record; it then
  discards the segment's payload, or aborts the flow's open frame. An erased
  or header-error grant therefore takes at least three cycles.
- A good segment whose entry check fails (a sequence gap, a SID mismatch, or
  a pointer mismatch, whatever flow the previous segment belongs to) has
  been started on the guess that it passes. Its first cycle is cancelled,
  and the walker rewinds and loads it through the slow phase, which costs
  about three cycles more than its beats. A segment started from its record
  has its pointer field compared with the record's remaining count ahead of
  time, and one started from the walker's own state has it compared with
  the final distance, so both paths fail every pointer mismatch.

The testbench's ``workload`` run measures both (Verification), and the
interface specification gives the rates.

The header check starts beside the step, from the same position register. The
header is shifted to byte 0, the bytes beyond the header length are masked to
zero, and eight partial CRCs of the 32 bytes are registered. Beside them the
residue of a good header of that length is registered from a constant table.
The residue depends on the length, because the zero bytes behind a good header
move the value that the X.25 register reaches after the HCS. The next cycle
joins the partial CRCs and compares the result with the registered residue, so
no shift of the result is needed. The verdict is registered. When it fails, the
walker discards the work of the following cycle and repeats it from the
corrected state, so a failing header costs one cycle. The failing frame is
never started.

The walker sends the beat to the packer as emissions. An emission is one
contiguous byte range of the beat with at most one frame start, one frame end
and one PDU start. A beat that holds the end of one frame and the start of the
next is one emission, so frames of 32 bytes or more take one cycle per beat.
A beat with more frame ends takes one cycle more for each.

A header that the segment end cuts is finished at the start of the flow's next
segment. The context keeps the header bytes seen, their count and the partial
HCS, which the walker continues over the header's remaining bytes.

Packer
------

The packer joins the carried bytes of the flow ahead of the new segment, which
shifts the segment by 0 to 8 bytes, and packs the emissions into output beats
with one frame start and one frame end at most. It holds one beat back, so
``pb_tlast`` lands on the real last beat of the chunk.

At segment end the bytes up to the last frame end leave at once. At most 8
bytes of an open frame are carried. A segment of N beats holds at most
32N - 8 payload bytes, so with at most 8 carried bytes ahead of it it fills no
more than N output beats, unless it holds a frame shorter than 32 bytes or
ends a frame as bad.

FCS unit
--------

In the final revision, the FCS unit computes the CRC-32 of each packet PDU on
the packed stream, 32 bytes per cycle, and carries the running value of an
open PDU in slice 2. Masks and constant tables handle PDUs that start or end
within a beat, and a beat in which one PDU ends and the next starts uses two
CRC terms. The verdict is set on the frame's end beat.

Output FIFO
-----------

The output FIFO holds 128 beats. Data lies in four ``fakeregfile_128x64``
macros side by side, and the side band (kept range, ``pb_tuser`` and
``pb_tlast``) in flops. The read pointer is also kept one-hot, and each of its
bits selects one side-band entry. A skid stage at the east edge keeps every
``pb_*`` output on a flop and registers ``pb_tready`` at its pin. The output
data register loads through an enable rather than a clock gate. A gate enabled
from ``pb_tready`` would itself be a port register, clocked a gate delay and a
tree branch ahead of the other port registers, which is outside the port skew
limit (run full-pass measured it 132.6 ps early).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 15 25 10 50

   * - Group
     - Macro
     - Count
     - Organization
   * - Staging
     - ``fakeram7_64x256``
     - 2
     - 128 beats, even beats in one bank and odd beats in the other
   * - Contexts
     - ``fakeram_256x128``
     - 12
     - 4 banks by flow index bits [1:0], 3 slices of 128 bits, 1,024
       contexts of 384 bits
   * - Output FIFO
     - ``fakeregfile_128x64``
     - 4
     - 128 entries of 256 bits

``USR_FLOWS`` is 1,024. The twelve context macros are then full, and the block
holds the 18 macros of the requirements. Fewer flows would leave whole macros
unused, and more would need a fifth bank and an 11-bit flow index that the pin
set does not hold.

Every macro view is typical only, with 218 ps from clock to output and 50 ps
of setup and hold. Timing applies a 10% derate to them. The kit ships no model
that matches their pins, so the project's own behavioural models stand in for
them in simulation.

Clocks, resets and test
-----------------------

``core_clk`` drives about 15,000 registers and all 18 macros on one tree. The
macros' clock pins hang on the register tree, not on a separate macro tree, so
that SRAM and flop clocks arrive together. ``rng_clk`` drives only the ring
node. The two domains meet at the ring node's four-phase handshake and at the
reset synchronizers.

In the handshake, ``xreq``, ``xack`` and the core's ready flag each cross
through a two-flop synchronizer, and each side loads the other's bus on the
synchronized level. The ring node holds its request bus from before ``xreq``
rises until the acknowledge returns. The register block writes its response bus
at the edge that raises ``xack`` and holds it until ``xreq`` falls, a core
reset included. After a core reset it takes no request until it has seen
``xreq`` low, so a request that was up across the reset is never run again.
The ring node closes that request on the held response or, once it sees the
ready flag fall, with an error response. The request synchronizer has no reset,
so that its first output after a core reset is ``xreq`` itself.

Each reset is asserted asynchronously and released through ``usr_reset_sync``.
Every other register resets synchronously, because the ASAP7 scan flip-flops
have no reset pin. The behaviour of each reset alone is given in the interface
document.

The synchronized core reset is repeated in ``usr_reset_copies``, one register
for each unit. A copy is set with the pin, like the synchronizer, and released
one cycle after it, and it drives only its own unit. A single reset net reached
about 2,500 loads across the block, and its buffer tree cost up to 566 ps of
slack at placement. The largest copies now drive 1,061 loads (walker) and 671
(register block) within their own units, and every reset path has positive
slack at placement. The copies move the release of the core units to the
third ``core_clk`` edge after ``core_rst_n`` rises. The context store then
writes its 256 rows, and ``dl_ready``, registered at the port, rises at the
260th edge. The context store keeps its initialization flag in the same way,
in one register for each context group, for the reader hold and for the
staging reader.

Scan replaces every register with a scan flip-flop in 16 chains, 15 on
``core_clk`` and 1 on ``rng_clk``, and no chain mixes clocks. ``scan_mode``
opens every clock gate. Shift runs at 100 MHz.

Clock tree
----------

``core_clk`` enters on M5 at the south edge, 44.6 um from the west corner,
and ``rng_clk`` beside it. Two buffers carry ``core_clk`` from the pin to the
middle of the core, where the tree builder takes over. The clock gates
(389 in the base) hang on a gate tree of their own, and each gate drives its
own tree below it. Gated nets whose loads span more than 30 um are split, so
that each part has a buffer beside its loads. The ungated registers (12,751
on ``core_clk`` in the base) hang on a register tree of nine levels below its
root, which the builder delays by four buffers to match the levels of the
gated branches. Each of the 22 macro clock pins gets a BUFx16f of its own
beside the nearest leaf of the register tree, driven from that leaf's input,
so that it is clocked at the leaf's level. A macro clock pin loads 25 fF
against 0.4 fF for a flip-flop, and on a flip-flop leaf it slowed the leaf's
edges to 190 ps at SS. Clock wires use M4 to M7 with the default rule.

The tree is judged at the slow corner, on placement parasitics with clock wires
estimated on M5.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Target
     - Run ``pass8-base``
   * - Insertion delay at the ungated registers
     - 450 ps at most
     - 594 ps mean, 8.7 ps standard deviation
   * - Mean of a clock gate's registers against the ungated mean
     - within 15 ps
     - -50 to +90 ps, +28 ps on average
   * - Spread within one clock gate's registers
     - 10 ps standard deviation
     - 5 ps, worst 107 ps from first to last (staging defer gate)
   * - Macro clock pins against the ungated mean
     - within 15 ps
     - +20 to +55 ps
   * - Clock slew at register clock pins
     - 60 ps at TT
     - 112 pins over 60 ps at SS
   * - Port registers against the mean arrival
     - 44.4 ps (Port budgets)
     - within at both corners

The insertion target follows from the derate. Cell and net delays are derated
by 5% early and late, so two registers whose clock paths part at the trunk see
up to a tenth of the unshared insertion delay as skew, in setup and in hold.
At 450 ps that is 45 ps, 5% of the period.

The tree misses the insertion and gate targets. At FF, about 300 ps of clock
path is unshared between registers under different gates or far apart in the
register tree, and its derate alone exceeds the 30 ps from a flip-flop's clock
to a neighbour's scan input. After the tree of run ``pass9-base``, 13,878
endpoints missed hold at FF, 10,297 of them scan inputs, and in every miss the
capture clock arrived 25 ps or more after the launch clock. The scan chains,
stitched by location before the tree exists, are therefore ordered again by
clock leaf once it is built, so that most neighbours on a chain share their
whole clock path. On the same tree the chains then change leaf 8,816 times
instead of 28,111, the misses fall to 7,173, and hold repair adds 2,726 delay
cells instead of 7,981 (run ``pass9r-base``). Delaying the ungated tree by one
buffer and moving or delaying each gate to within 15 ps of the ungated mean at
SS left 13,550 misses and took setup from -36.0 to -80.9 ps, so it is not in
the flow. Clock gates cloned for each leaf cluster, so that the register tree
needs no buffers to match levels, are expected to shorten the insertion delay.

Hold is repaired after the tree to the constraints' 8 ps uncertainty, and on
the global routes to 10 ps above it, because hold at FF in run ``pass7-base``
read 20 ps worse on the extracted routes than on the global routes. Neither
repair may take a path below zero setup slack. Each repair first uses the
kit's delay cells and then plain buffers, because a delay cell's slow-corner
delay does not fit the setup slack of the link port registers (54 to 89 ps
in run ``pass12-base``), and the repair leaves such an endpoint rather than
choose a smaller cell.

Useful skew
~~~~~~~~~~~

After global route, most failing capture registers are clocked early and
launch paths with room to spare. In run ``pass9r-base`` the worst endpoint,
``u_packer.stage_bytes[60]``, was clocked at 521 ps against 621 ps at its
launch register, and 503 of the 513 failing registers had more setup slack on
the paths they launch than they lacked on the paths they capture. The flow
therefore delays their clocks, on the global routes, in a stage of its own
(``flow/skew.tcl``):

- Each round takes every failing flip-flop whose launched paths keep at
  least 10 ps of setup slack after a further 20 ps, and gives the flip-flops of
  one leaf net a common BUFx2 between the leaf and their clock pins. The
  design is timed again before the next round, and at most four rounds run.
- A clock gate whose enable fails is treated the same way, through every
  flip-flop below it, and only where nothing but buffers and flip-flops lies
  below it.
- Port registers keep their place on the tree, because the port budgets count
  from the mean arrival there. Macros are left alone.

Setup and hold are then repaired as at the end of global route, in a session
of its own (``flow/skew_repair.tcl``). The rounds move hold misses onto the
data and scan inputs of the delayed flip-flops, and the hold repair puts its
delay cells there, on short paths.

Size
----

The plan estimated about 50,000 placed instances and 15,000 registers. The
first synthesis of the complete RTL (run ``synth-vt`` in the run records) gave
far more. Registers dominate: the staging side band and MAP store (128
entries), the walker input FIFO, the emission and packed-stream buffers, the
context FIFOs and write-back queues of three groups, the output FIFO side band
(128 entries) and 106 counters of 32 bits.

The corrected estimate is 160,000 synthesized cells for the final revision,
buffers and ties aside, and the sign-off's cell ceiling is twice that,
320,000. The figures below are for the frozen RTL, from run ``pass8``: the
sign-off's size count of the synthesized netlist (buffers and ties aside), the
flip-flops in that netlist, and the cells of the placed database.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Revision
     - Synthesized, sign-off count
     - Flip-flops
     - Placed cells
   * - Base
     - 128,754
     - 32,448
     - 160,276
   * - Final (FCS)
     - 156,768
     - 36,495
     - 190,414

The final revision is 22% larger than the base in synthesized cells and 18%
larger in placed cell area (28,882 against 24,552 um2), where about 8% was
planned: the FCS unit and the context group of slice 2 add about 4,000
flip-flops. Since one outline
serves both revisions and the final revision sets it (see Floorplan), the base
places at 44.2% utilization rather than the planned 48%.

Floorplan
---------

The core is a rectangle 1.4 times as tall as it is wide, with the long edges
west and east. The final revision's placed standard-cell area sets the
outline at 52% utilization, where utilization is the standard-cell area over
the core area less the macro area. The base revision, with the same outline,
pins and macro placement, lands below that. The derivation from the first
placement (run ``place-234``) is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Macro area (2 + 12 + 4 macros)
     - 21,090 um2
   * - Final revision, placed cell area
     - 28,649 um2
   * - Free area at 52%
     - 55,094 um2
   * - Core area (free area plus macros)
     - 76,184 um2
   * - Core width at 1.4:1
     - 233.3 um, set to 234 um
   * - Core on the rows
     - 233.982 by 327.510 um

The 12 context macros, each 16.72 by 84 um, stand in two tiers of six along the
north and south edges. In each tier they form three pairs whose pin edges face
a shared vertical channel: MY and R0 in the north tier, R180 and MX in the
south tier, so that every macro's read pins lie next to the central band.
Channel k carries slice k of the two banks of its tier, so the slice's bank
multiplexer, write bus, write-back queue and context FIFO sit in one column
that runs through both tiers.

The staging macros (33.25 by 46.8 um) stand at the west ends of the tiers with
their pin edges facing east. The decoder link's port registers lie along the
west edge of the central band. The four output FIFO macros (8.36 by 33.6 um)
stand at the east end of the band with their pins facing the packer, and the
stream's port registers lie along the east edge. The ring node and
``usr_regs`` fill the south-west corner, beside the ring pins.

Each region has an area budget of 70% of its rows, which leaves room for
repair, the clock tree and routing. The placement record reports the density
of each region against it.

The staging channels need a lower density. Each staging macro has 512 data pins
on its east edge, and the register block's counters settle beside the south
one, near the ring pins. Global placement therefore holds the channel between
each staging macro and the first context macro, and 40 um of the band beyond
its mouth, to 40% density. At the placer's own density the earlier netlist's
global route overflowed there by 1,995 of its 2,294 units.

The rest of the core is placed at a target density of 0.55 with the placer's
routability and timing modes. At a target of 0.62 the west end of the band,
between the staging macros, filled to 60% while the core stood at 43%, and
detailed routing could not finish there. At 0.55 it stands at 42% after
placement.

The final revision takes the place and orientation of every macro and the
shapes of every pin from the base revision's floorplan database. Its FCS
context slice stands where the base keeps its reserved banks.

Pins are placed by interface: ``dl_*`` on the west edge and ``pb_*`` on the east
edge on M4, and the ring, clock, reset and scan pins on the south edge on M5.
Signal routing uses M2 to M7. The power grid uses M1 and M2 rails, M5 and M6
straps at 5.4 um, M7 straps at 21.6 um, and M8 and M9 straps at 10.8 um that
carry the block's supply pins. The output FIFO macros, which draw the densest
current, have their own grid of M5 straps at 1.08 um and an M7 pair above them.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Interface
     - Outside delay
     - Inside the block
   * - Decoder link (west)
     - 578 ps
     - 311 ps, less 25 ps uncertainty and the flop's setup, for the wire
       from the pin to the port register, so every input and output is
       registered at the pin
   * - Packet-buffer stream (east)
     - 356 ps
     - 533 ps, less uncertainty and setup
   * - Ring (south)
     - 2.0 ns
     - 2.0 ns of the 4 ns ring period

An SRAM read into a register takes the 218 ps clock-to-output of the macro
plus 10% derate, 240 ps, which leaves about 600 ps for the wire and the first
logic after it.

Verification
------------

The reference model (``model/usr_model.py``) follows the interface document at
frame level. The case generator (``tests/gen_cases.py``) builds segments,
codewords and beats from it and writes the inputs and expected frames and
counters of each run to ``tests/cases``. The testbench (``tb/usr_tb.sv``)
drives the decoder link with its credit protocol, the stream's ready and the
ring, rebuilds the frames of every flow from the stream, compares them with the
expected ones, and checks the beat rules on every transfer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Checks
   * - ``workload``
     - Frames of 32 bytes to 16 kB in realistic grants, ready always high,
       failing on any stall; then 4,000 one-beat grants over flows 0, 4, ...,
       252 in turn (one bank) and 4,000 over 64 random flows in turn; then
       windows of 64 one-codeword grants, erased, with a header HCS error or
       with a sequence gap, at 1, 2, 4 and 10 beats, and windows of 24, 16
       and 12 grants with a pointer mismatch at 2, 4 and 10 beats, each
       grant's frame ending on its last byte, over flows whose bank changes
       at every grant, each behind enough grants of its kind to fill the 128
       credits; each window prints its beats per cycle and cycles without a
       credit, and ``FIGURE link_stall_cycles`` is the sum of all measured
       windows' stall cycles; the activity run for power
   * - ``erasure``
     - Failed codewords first, middle, last and in a row, resume at the next
       pointer field; MAC headers cut by a failed codeword, which leave no
       frame
   * - ``errors``
     - Header errors, sequence gaps, MAC header failures, LEN below the
       extended-header length, short frames, every last-beat byte count;
       segment and MAC headers with the DOCSIS HCS written out in the
       generator; HCS errors that change one bit of the checked register, for
       each of its 16 bits, in segment headers read from both staging banks
       and in MAC headers of every length, whole or cut by a segment end
   * - ``back_to_back``
     - Grants of one flow of 1, 2 and 3 beats, the spacing of DR-2, headers cut
       at every offset and failing in the next segment, grants that start from
       the walker's own state after two PDU starts in the last beat
   * - ``bank_stress``
     - One-beat grants of mixed flows and two-beat grants in one bank; fails
       on any stall
   * - ``two_beat_56``
     - The carry-over rate case, and header-only packets that start at the
       last byte of a beat ahead of a packet whose PDU starts in the next
       beat; fails on any stall
   * - ``idle_exit``
     - A frame followed by an idle link, with a bound on its exit time
   * - ``backpressure``
     - Ready patterns, 64 flows piling up behind long ready-low stretches,
       one-beat grants rotating over the banks at full rate, set-ups and SID
       mismatches
   * - ``ring``
     - Register values, error responses, forwarding latency, counter reads
       during traffic, set-ups
   * - ``ring_reset``, ``core_reset``
     - Each reset alone in mid-traffic, and an access in the first cycle after
       it ends; in ``core_reset``, 160 reads of ID, each cut by a 0.3 ns core
       reset pulse at a phase from before to 4.85 ns after the core's
       acknowledge, at four ring clock phases
   * - ``fcs``
     - Good and bad FCS inside one segment and across segments, PDUs of 0 to
       4 bytes, a frame start and its PDU start in the carried bytes

Three survivors of the mutant check are left, and no run of the bench can
catch them. Bit 22 of SID_MISMATCH stuck at 0
appears only at the 4,194,304th discarded segment. Every segment takes at
least one link beat, so such a run needs at least 4.2 million core cycles
(3.73 ms). Verilator simulates the bench at 17 to 35 us per second, so that
run alone would take at least 105 s against 40 s for all runs together, and
the register map cannot preset a counter. The other two were not seen to
change an output, and the reasoning below says that they cannot. That is not
a proof: the check's own proof runs out of time on both, and the only other
evidence is the twelve runs and about 2,900 random segments of cut headers,
SID mismatches, idle gaps and header errors run against mutated copies.
When the walker starts a segment of its own flow from idle, its registered
header distance equals the distance it would hand on at a segment end, so
``next_at_head`` stuck at 0 in ``own_dist`` selects the same value. With
``cut_now`` stuck at 0 in the logic of ``nx_pdu`` (final revision, and the
base in runs whose proof did not end in time), a header
that the segment end cuts leaves the PDU flag set. Its PDU start lies past
that end, so no beat reads the flag before the segment end clears it.

The project's own scripts cover what the sign-off command does not: a shift
simulation through every scan chain of the routed netlist (``make scan-sim``),
a four-state simulation in which no control output is unknown after reset and
the test frame leaves (``make xcheck``), the floorplan, scan and threshold
voltage targets of the final database (``flow/check_targets.tcl``, which CI
also runs on the legalized global placement), the final revision's outline,
pins and macros against the base (``flow/check_outline.tcl``), and skew and
insertion delay at the port registers of the final database
(``flow/port_skew.tcl``). Each of them fails ``make signoff`` on a miss. The
block is flat, so no timing across levels is needed.
