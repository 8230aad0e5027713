First full pass of both revisions
=================================

Both revisions ran from global placement through the clock tree stage and
global routing with the flow of commit ``1b4b774``, whose RTL is that of
commit ``43a9748``. The base revision went on to detailed routing. Everything
ran at 8 threads (base) and 4 threads (final revision) on this machine.

Placement
---------

Global placement held the channel between each staging macro and its first
context macro, and 40 um of the band at its mouth, to 40% density. The first
try kept the limits in the database, and the detailed placer then failed on
22 cells in the middle of the channels (DPL-0036), because it treats any
placement blockage as a full one. The limits are now removed before
legalization. ``full-base-placed.png`` shows the base revision's cell density,
with the two channels visibly lighter than the band.

.. code-block:: text

   USR place: staging channel 34.3 38.3 59.4 125.1 um at 40% density
   USR place: staging channel 34.3 204.6 59.4 291.4 um at 40% density
   USR place: setup WNS -813.4 ps, TNS -1479928.2 ps, hold WNS -11.7 ps
   USR place: 151659 cells, 23290 um2 of cells, 21090 um2 of macros, core 76631 um2, utilization 41.9%

Clock tree and repair
---------------------

The tree is now built with levels balanced across the clock gates. The
macros' clock pins were hung on the nearest register leaf, at most 55.8 um
away. Setup repair, bounded to 100 iterations on 5% of the failing endpoints,
took the base from -854.0 to -447.8 ps, mostly by threshold-voltage swaps (1,643
cells; SLVT 1.2% of the cells). Hold repair now frees ``scan_en`` and
``scan_mode``, so the shift paths are repaired too, and it inserted 18,483
buffers in the base and 19,430 in the final revision. It did not close: 42.6 ps
remain in the base, on the packer's data into the output FIFO macros, where
two buffers were added to each input and the repair stopped (RSZ-0064).

.. code-block:: text

   USR cts: tree built     setup WNS -854.0 ps, TNS -1744.0 ns, hold WNS -71.3 ps, 151550 cells, SLVT 0.3%
   USR cts: setup repaired setup WNS -447.8 ps, TNS -1310.4 ns, hold WNS -71.3 ps, 151559 cells, SLVT 1.3%
   USR cts: hold repaired  setup WNS -447.8 ps, TNS -1307.6 ns, hold WNS -42.6 ps, 170042 cells, SLVT 1.2%
   USR cts: final          setup WNS -445.6 ps, TNS -1297.8 ns, hold WNS -42.0 ps, 170042 cells, SLVT 1.2%

The port-register script finds the link and ring registers within 44.4 ps of
the mean arrival at both corners. The stream interface is over, because the
clock gate of the output data register (``u_ofifo.u_data_gate``), whose enable
comes from ``pb_tready``, now sits ahead of the balanced gated branch and
receives its clock 132.6 ps (slow) and 74.6 ps (fast) before the mean. The
registers of that branch are within the limit. Before levels were balanced,
the gated registers arrived about 120 ps late instead (run ``cts-base``).

=====================  ================  ================
clock tree stage       base              final revision
=====================  ================  ================
cells                  170,042           202,131
setup WNS              -445.6 ps         -633.2 ps
setup TNS              -1,297.8 ns       -1,905.0 ns
hold WNS               -42.0 ps          -50.7 ps
hold buffers           18,483            19,430
stream port skew       -132.6 ps         -124.5 ps
=====================  ================  ================

Global routing
--------------

At a layer adjustment of 0.25 the base kept 253 units of overflow after 30
extra iterations (45 minutes), and the final revision 498. The router proposed
0.18 and 0.16. At 0.18 both ended without overflow.

.. code-block:: text

   base, adjustment 0.25
   M4             1506631        476029           31.60%             2 /  1 / 115
   M6             1264005        209811           16.60%             3 /  1 / 83
   Total          9139772       3276306           35.85%             7 /  7 / 253
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%

   base, adjustment 0.18
   Total          9861252       3096460           31.40%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:07:29
   USR route: global route   setup WNS -694.3 ps, TNS -1471.5 ns, hold WNS -75.9 ps

   final revision, adjustment 0.18
   Total          9838110       3750989           38.13%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:25:46
   USR route: global route   setup WNS -907.5 ps, TNS -2200.3 ns, hold WNS -107.1 ps

The check found no antenna violation, as the kit's technology LEF states no
antenna rules.

=====================  ================  ================
global route, 0.18     base              final revision
=====================  ================  ================
overflow               0                 0
usage, all layers      31.4%             38.1%
wirelength             2.14 m            2.59 m
=====================  ================  ================

Detailed routing
----------------

The first detailed route stopped at once, because this OpenROAD refuses the
layer options of ``detailed_route`` (DRT-0509). Detailed routing is now a stage
of its own that starts from the global-routed database, with the layers set by
``set_routing_layers``. On the base revision it needed 26.7 GB, so the final
revision's detailed route cannot run beside it on this machine (47 GB) and
waits. The base's detailed route was stopped for time after 13 iterations of
about 25 minutes. Its markers by iteration were 117,849, 57,236, 58,827,
33,627, 27,321, 23,141, 21,198, 19,642, 18,313, 16,015, 12,296, 10,753 and
10,185, mostly end-of-line keep-out and shorts on M2 to M4.

Not done
--------

The final revision's detailed routing, and both revisions' extraction, GDS and
full sign-off runs, are listed in the run table as they complete. The hold
miss and the stream clock gate are open.
