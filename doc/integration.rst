USR integration notes
=====================

The USR block is placed once per chip, between the LDPC decoder cluster on its
west edge and the packet buffer on its east edge, with the register ring and
the block's clocks, resets and scan ports on its south edge. This note gives
what you need to place and connect it. The ports and the behaviour at them are
specified in the interface document.

Views
-----

``make views REV=base`` (or ``REV=fcs``) writes the hand-off views of one
revision from its routed database: GDS, LEF abstract, Liberty timing views for
the slow and fast corners, the netlist, SPEF for each corner and the SDC. Each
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

   No routed database exists yet, so no view has been delivered. See the
   README for the state of the block.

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

``core_rst_n`` must also reset the decoder link's sender and the packet
buffer's stream input. A core reset clears every flow context, so a frame that
was open at the packet buffer can no longer be closed from inside the block.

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

Scan
----

The block has 16 scan chains, 15 on ``core_clk`` and 1 on ``rng_clk``, between
``scan_in[i]`` and ``scan_out[i]``. ``scan_en`` selects shift, and
``scan_mode`` opens every clock gate. Both must be held at 0 in functional
mode. Shift runs at 100 MHz.

Power
-----

The block's supply pins are its M8 and M9 straps. The static IR drop limit of
3% per rail is shared with the chip level, since the drops of the two levels
add. The SRAM power estimates used for the block's power figures are 2.0 mW per
``fakeram_256x128``, 2.2 mW per ``fakeram7_64x256`` and 1.5 mW per
``fakeregfile_128x64``.
