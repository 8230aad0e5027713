USR integration notes
=====================

The USR block is placed once per chip, between the LDPC decoder cluster on its
west edge and the packet buffer on its east edge, with the register ring and
the block's clocks, resets and scan ports on its south edge. The ports and the
behaviour at them are specified in the interface document.

Views
-----

``make views REV=base`` (or ``REV=fcs``) writes the hand-off views of one
revision from its routed database: GDS, LEF abstract, Liberty timing views for
the slow and fast corners, the netlist, SPEF for each corner and the constraints
of each mode (``usr_func.sdc`` and ``usr_shift.sdc``, written as the block
was timed, with the reference pins of the port budgets resolved). Each
Liberty view is written in a session of its own with one corner loaded, from
constraints without driving cells or output loads, so that the load you place
on an output at the top is counted once. Both revisions share one outline, one
pin placement and one macro placement, so either can be dropped into the same
hole.

The same target then reads the views back at each corner
(``make flow-views-readback-base`` alone). The block is timed from its routed
database and SPEF, and the LEF and Liberty view in a small top that places the
block as a macro. Both sides set every external delay to zero at the clock of
its port and leave out derates, because the Liberty view carries none and the
top applies its own. The setup and hold slack of every input and the latest
clock-to-output arrival of every output are compared, and the check fails when
any of them differs by more than 5 ps, or when a port, a pin or a figure is
missing on either side. The comparison is written to
``reports/views_readback_slow.rpt`` and ``views_readback_fast.rpt`` in the
revision's build folder. ``make flow-views-readback-test`` shows the check
failing on altered copies of the base revision's slow views.

Two limits of the Liberty views must be allowed for at the top:

- Each output has one clock-to-output arc, taken from the latest arrival, so
  the earliest arrival is overstated by the spread between the block's own
  latest and earliest paths to the port. The read-back lists this difference
  for every output without failing on it, and the hold margin of paths from the
  block must cover it.
- An input's setup arc counts from the clock at the block's clock pin, so it
  includes the block's clock insertion delay. The block bounds ``core_rst_n``
  and ``rng_rst_n`` by one period of their clock without that delay
  (``set_max_delay -ignore_clock_latency``), which the view cannot express. At
  the top, time these two inputs against the block's constraints, not against
  the view, which is optimistic there by the insertion delay. The read-back
  compares them with the latency counted on both sides.

.. note::

   The views of the base revision's routed database of the current RTL were
   written and read back in run ``pass13-base``: every one of the 744
   compared ports agreed within 5 ps at both corners (worst 2.7 ps at SS).
   That database is not signed off, and the final revision of the current RTL
   has no routed database yet. See the README for the state of the block.

Outline and pins
----------------

The die is 236.142 by 329.670 um, and the core lies 1.080 um (four rows)
inside it on every side. The pins below were counted on the clock tree
databases of runs ``pass9r-base`` and ``pass9r-fcs``, which give the same
figures. The north edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 24 8 7 7 7 27 20

   * - Interface
     - Edge
     - Layer
     - In
     - Out
     - Pin centres along the edge (um)
     - Closest pitch (um)
   * - Decoder link (``dl_*``)
     - west
     - M4
     - 297
     - 2
     - 85.356 to 244.332
     - 0.528
   * - Packet-buffer stream (``pb_*``)
     - east
     - M4
     - 1
     - 314
     - 85.356 to 244.332
     - 0.480
   * - Register ring (``rng_in_*``, ``rng_out_*``)
     - south
     - M5
     - 49
     - 49
     - 1.308 to 42.924
     - 0.384
   * - Clocks and resets
     - south
     - M5
     - 4
     - 0
     - 43.308 to 44.604
     - 0.432
   * - Scan (``scan_*``)
     - south
     - M5
     - 18
     - 16
     - 45.036 to 59.196
     - 0.384
   * - Total
     -
     -
     - 369
     - 381
     -
     -

Positions are measured from the die's south-west corner. Every pin is one
rectangle on the die edge, 0.024 um wide and 0.192 um deep, centred on a
routing track of its layer. From west to east the clock and reset pins are
``rng_clk``, ``rng_rst_n``, ``core_rst_n`` and ``core_clk``. M4 runs east and
west and M5 north and south in the kit, so every pin is reached in its
layer's preferred direction from outside the die. The west and east pin rows
face the central band between the two tiers of context macros, and the south
pins lie under the south-west corner, where the ring node and the register
block are placed.

What the top must keep clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No keep-out distance is set around the block. Its abstract is
written with every occupied layer obstructed over the whole outline, and the
block uses M1 to M9 (signals on M2 to M7, the power grid on M1, M2 and M5 to
M9, the macros up to M4). The top can therefore route nothing across the
block below the Pad layer, and must take its own nets around it.

Keep top-level macros, routing blockages and straps out of the approach to
the pin rows: M4 in front of the west and east rows, and M5 in front of the
south row. The link and the stream each bring about 300 pins to an edge at a
pitch of about 0.5 um, and the top needs the tracks beside the edge to fan
them out. The block's macros stand on its core boundary, so the 1.080 um
margin inside the die edge is all that separates them from the top. The
block needs no halo of its own outside the die.

The supply pins are the block's M8 and M9 straps, which end at the core
boundary. The abstract obstructs M8 and M9 everywhere else in the outline, so
the top connects to the straps with vias from above, not by running its own
straps into them. Keep the top's M8 and M9 off the outline apart from those
connections.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Period
     - Notes
   * - ``core_clk``
     - 888.889 ps
     - Drives every register but the ring node and all 18 macros
   * - ``rng_clk``
     - 4.0 ns
     - Asynchronous to ``core_clk``
   * - ``core_rst_n``
     - asynchronous
     - Synchronized inside the block
   * - ``rng_rst_n``
     - asynchronous
     - Synchronized inside the block

Clock tree
~~~~~~~~~~

``core_clk`` enters on M5 at the south edge. Two buffers carry it from the
pin to the middle of the core, where the clock gates hang on a tree of their
own and the ungated registers on a register tree of nine levels. The macro
clock pins each have a buffer of their own on the register tree. ``rng_clk`` feeds
only the ring node, beside its pin.

The arrivals at the port registers below come from the routed databases of
run ``pass14``, with extracted parasitics, at the slow (SS) and fast (FF)
corners. The rows on the ungated registers, the clock gates and the macros
come from the clock tree stage of run ``pass8``, with placement parasitics,
and were not measured again on the routed databases.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Base
     - Final
     - Run
   * - Mean arrival at the ``core_clk`` port registers, SS
     - 619.5 ps
     - 559.7 ps
     - ``pass14``
   * - Mean arrival at the ``core_clk`` port registers, FF
     - 381.5 ps
     - 345.6 ps
     - ``pass14``
   * - Mean arrival at the ``rng_clk`` port registers, SS
     - 146.5 ps
     - 122.7 ps
     - ``pass14``
   * - Mean arrival at the ``rng_clk`` port registers, FF
     - 83.0 ps
     - 69.6 ps
     - ``pass14``
   * - Clock pins with a slew over 60 ps, TT (sign-off)
     - 0
     - 0
     - ``pass14``
   * - Mean arrival at the ungated registers, SS
     - 594 ps, 8.7 ps standard deviation
     -
     - ``pass8-base``
   * - Mean of each clock gate's registers against the ungated mean, SS
     - -50 to +90 ps
     -
     - ``pass8-base``
   * - Macro clock pins against the ungated mean, SS
     - +20 to +55 ps
     -
     - ``pass8-base``

The port budgets are counted from the mean arrival at the port registers,
not from the clock pin, so balance the neighbours' clocks against that
arrival. On the routed databases the registers wired straight to a port lie
within 25 ps of that mean. The codeword counter registers at the ends of
scan chains 0 and 4 of the base and chain 1 of the final revision lie 50 to
80 ps from it, behind their clock gates, so give the scan ports of those
chains that margin.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. In the core domain the synchronizer output is
repeated in one register for each unit (8 in the base, 9 in the final
revision), which is set with the pin and released one edge after the
synchronizer. The synchronizers and these copies are the only registers with
an asynchronous set. Every other register resets synchronously, so a
domain's outputs take their reset values from its second clock edge after
the pin falls. Keep the clock of a domain running while its reset is low.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``core_rst_n`` alone
     - ``rng_rst_n`` alone
   * - Cleared
     - The staging buffer, every flow context, every counter, SCRATCH and
       the output FIFO. The core's ready flag to the ring node falls.
     - The ring node. Flits inside it are lost. The request bus to the core
       keeps its value. SCRATCH is not cleared.
   * - Release
     - The units leave reset at the third ``core_clk`` edge after the pin
       rises, and then write the initial context of all 1,024 flows.
       ``dl_ready`` rises at the 260th edge. Until then ``dl_ready``,
       ``dl_credit`` and ``pb_tvalid`` stay low and link beats are ignored.
     - A flit that arrives at the second ``rng_clk`` edge after the pin rises
       is dropped, and flits are taken from the third edge on.
   * - The other domain
     - The ring node keeps running and answers every access with an error
       response until the initialization ends. An access that was waiting
       for the core gets an error response. It gets its result instead if the
       core had completed it at least one ``rng_clk`` period before the pin
       fell, and either of the two if the core completed it within that
       period. An access that arrives in the 2 ``rng_clk`` cycles after
       ``dl_ready`` rises may still get the error response.
     - The data path keeps running. An access that was waiting for the core
       is abandoned without a response, and the core side finishes its half
       of the handshake alone. A write may or may not take effect, and a
       flow set-up is applied once or not at all.

The two resets are independent, and either can be asserted alone at any
time. The top must keep these rules:

- At power-up, assert both resets. Before its first reset a domain's outputs
  hold their power-up values, and the ring node learns that the core is ready
  only from a core reset.
- ``core_rst_n`` must also reset the decoder link's sender and the packet
  buffer's stream input. A core reset clears every flow context, so a frame
  that was open at the packet buffer can no longer be closed from inside the
  block. The sender must hold its credit count at zero while ``dl_ready`` is
  low.
- After a ring reset, the ring master must read back the target of a write
  that got no response before it retries. FLOW_SETUP reads 0, so a set-up that
  got no response is written again, and the repeated set-up also ends as bad
  a frame of that flow that opened after the first.
- Time the release of both pins against the block's constraints, as the
  Views section describes.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Interface
     - Edge
     - Delay outside the block, counted from the mean clock arrival at the port registers
   * - Decoder link (``dl_*``)
     - west
     - 578 ps in and out
   * - Packet-buffer stream (``pb_*``)
     - east
     - 356 ps in and out
   * - Register ring (``rng_*``)
     - south
     - 2.0 ns in and out
   * - Scan (``scan_*``)
     - south
     - 40% of the 10 ns shift period

Every port of the three interfaces is registered in the block's first or last
flop, and the block's constraints assume a BUFx4_ASAP7_75t_R driver and a
10 fF load on every port.

Register ring
-------------

The ring node addresses requests by hop count, so it needs no node number: a
request reaches this block when its hop count is 0 on arrival. The ring master
must leave idle slots for responses and must keep at most one request
outstanding to the block. The ID register (address 0x00) tells the two
revisions apart.

Power
-----

The grid uses M1 and M2 rails on every row, straps on M5 to M9, and a denser
grid of M5 and M7 over the output FIFO macros. Its pitches are given in the
Floorplan section of the specification. The supply pins are the straps of
the two top layers, counted on the clock tree database of run
``pass9r-base``:

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Layer
     - ``VDD``
     - ``VSS``
     - Straps
   * - M9
     - 22
     - 22
     - North to south, 1.6 um wide and 327.528 um long, 10.8 um apart
   * - M8
     - 30
     - 31
     - East to west, 1.6 um wide and 233.982 um long, 10.8 um apart

On the sustained workload of the testbench, the final revision draws
189.5 mW (full sign-off of run ``pass6-fcs``). No figure was recorded for the
base revision. The power and the drop below are estimates, because the
macros count only their Liberty power and the SRAM estimates of 2.0 mW per
``fakeram_256x128``, 2.2 mW per ``fakeram7_64x256`` and 1.5 mW per
``fakeregfile_128x64``.

The static IR drop limit of 3% per rail is shared with the chip level, since
the drops of the two levels add. The block's own drop, from the full sign-off
of run ``pass6``, leaves the top the rest:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Revision
     - Block, ``VDD``
     - Block, ``VSS``
     - Left to the top, ``VDD``
     - Left to the top, ``VSS``
   * - Base
     - 1.12% (7.86 mV)
     - 1.31% (9.14 mV)
     - 1.88%
     - 1.69%
   * - Final
     - 1.05%
     - 1.34%
     - 1.95%
     - 1.66%

Since either revision fills the same place, keep the top's drop at the
block's straps within 1.88% on ``VDD`` and 1.66% on ``VSS``. The block's drop
was computed with every M9 strap of a net held at the supply, so connect the
top's grid to all 22 straps of each net. Run ``pass6`` routed the RTL of
commit ``2c41ef6``, an older database than the current RTL and flow, on the
same grid as the current flow. The drop of the current RTL has not been
measured.

Scan
----

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``.
Every flip-flop is on a chain except the two reset synchronizers and the core
reset copies, whose asynchronous set the kit's scan flip-flop lacks (12
flip-flops in the base, 13 in the final revision). Chains 0 to 14 shift on
``core_clk`` and chain 15 on ``rng_clk``, and no chain mixes clocks.

To shift, hold ``scan_en`` and ``scan_mode`` at 1, keep both reset pins high,
and run both clocks at 100 MHz. ``scan_en`` selects the scan input of every
flip-flop, and ``scan_mode`` opens every clock gate. Both must be held at 0 in
functional mode.

Each flip-flop passes its inverted output to the next scan input, and no
chain holds an inverter cell, so a chain with an odd number of cells inverts
its data. The chains were traced from each ``scan_in`` port to its
``scan_out`` on the clock tree databases of runs ``pass9r-base`` and
``pass9r-fcs``, after the chains were ordered by clock leaf. They pass
through 2 to 485 buffers each, and every scan flip-flop lies on exactly one
chain (32,668 in the base, 36,714 in the final revision). The scan shift
simulation shifted all 16 chains of the base bit-exact on the same database
(run ``pass9r-base``).

.. list-table:: Base revision, run ``pass9r-base``
   :header-rows: 1
   :widths: 20 30 25 25

   * - Chain
     - Clock
     - Cells
     - Inverts
   * - 0, 1, 2
     - ``core_clk``
     - 2,166
     - no
   * - 3
     - ``core_clk``
     - 2,165
     - yes
   * - 4
     - ``core_clk``
     - 2,167
     - yes
   * - 5 to 10
     - ``core_clk``
     - 2,166
     - no
   * - 11
     - ``core_clk``
     - 2,165
     - yes
   * - 12, 13, 14
     - ``core_clk``
     - 2,166
     - no
   * - 15
     - ``rng_clk``
     - 179
     - yes

.. list-table:: Final revision, run ``pass9r-fcs``
   :header-rows: 1
   :widths: 20 30 25 25

   * - Chain
     - Clock
     - Cells
     - Inverts
   * - 0, 2, 3, 4, 5, 7, 9, 10, 12, 14
     - ``core_clk``
     - 2,436
     - no
   * - 1, 6, 8, 11, 13
     - ``core_clk``
     - 2,435
     - yes
   * - 15
     - ``rng_clk``
     - 179
     - yes

A full load therefore takes 2,167 shift cycles in the base and 2,436 in the
final revision.

Open items
----------

The block is not signed off. These items are open and bear on the views and
the figures in this note:

- Setup at SS misses by 35.8 ps on the routed base of the current RTL (run
  ``pass13-base``), on link inputs and one walker path. The final revision of
  this RTL has not been routed.
- Hold misses by up to 9.2 ps at FF in functional mode and 11.2 ps in shift
  mode on the same database, at codeword counter registers inside the block.
- Data slew exceeds its limit at SS on 26 pins of that database.
- Clock slew at TT reaches 201.5 ps against 60 ps behind the codeword
  counters' clock gates, and 2 (base) and 4 (final) port registers lie over
  the skew limit in the sign-off of run ``pass6``.
- The clock tree misses the specification's targets of 450 ps insertion
  delay and 15 ps between a clock gate's registers and the ungated mean (see
  Clock tree above).
- The ring reset synchronizer's removal check in shift mode and the
  functional output budget of ``scan_out[14]`` failed in run ``pass6``. Both
  pass in the full sign-off of run ``pass13-base``.
- The ECO stage has run to its end once, on the routed base of an earlier
  RTL (run ``pass12-eco``), and is not yet part of the flow that builds
  your views.
- The sign-off record holds the final revision's figures only.
- The base places at 44.2% utilization against the planned 48%, since the
  final revision sets the shared outline.
- The crossing check takes the core reset copies on their stated reason,
  without verifying them.
