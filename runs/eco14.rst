ECO stage on the routed databases of run pass14
===============================================

Run eco14 takes the routed databases of run pass14 (RTL of commit
``ef5c83c``, flow of ``6ef5bd2``) through the ECO stage of commit
``a1da206`` and later. The stage now moves scan chain ends near the mean
clock arrival, repairs every violating setup endpoint with a 2 ps margin and
hold with a 3 ps margin, and opens no incremental global routing in its
repair session. The repair runs at 6 threads, the routes at 11.

Repair session
--------------

Both repairs ran to their end on the extracted routes (flow's timer):

.. code-block:: text

   base
   USR eco: routed         setup WNS -38.5 ps, TNS -1.1 ns, hold WNS -5.7 ps
   USR scan ends: 4 chain ends moved, 16 pins reconnected, 0 left in place without a cell near the mean
   USR eco: chain ends moved setup WNS -38.5 ps, TNS -1.1 ns, hold WNS -76.3 ps
   USR eco: design repaired setup WNS -38.5 ps, TNS -1.1 ns, hold WNS -71.0 ps
   [INFO RSZ-0099] Repairing 173 out of 173 (100.00%) violating endpoints...
   USR eco: setup repaired setup WNS 0.7 ps, TNS 0.0 ns, hold WNS -71.0 ps
   USR eco: hold repaired  setup WNS 0.7 ps, TNS 0.0 ns, hold WNS 1.3 ps
   USR eco: 153 cells new or resized
   USR eco: 260 nets unrouted for the repair

   final revision
   USR eco: routed         setup WNS -70.2 ps, TNS -2.3 ns, hold WNS -13.9 ps
   USR scan ends: 1 chain ends moved, 4 pins reconnected, 0 left in place without a cell near the mean
   USR eco: setup repaired setup WNS -8.4 ps, TNS -0.0 ns, hold WNS -92.6 ps
   USR eco: hold repaired  setup WNS -8.4 ps, TNS -0.1 ns, hold WNS 1.7 ps
   USR eco: 532 cells new or resized
   USR eco: 182 nets unrouted for the repair

Each session took 23 minutes with a peak of 8.5 and 9.2 GB.

Scan chain ends. The sign-off takes the scan ports as ports in mission mode,
so each chain's first and last cell is a port register. ``flow/scan_ends.tcl``
measures each end against the mean clock arrival at SS and FF, and an end more
than 30 ps off changes place with the nearest cell of its chain that lies
within 15 ps at both corners. It moved the four ends of the base that the
sign-off of run pass14 found over the limit, or near it, and the final
revision's one:

.. code-block:: text

   chain 0 tail u_regs.g_cw[4].count[21] (38.0/64.3 ps) changes place with u_regs.g_cw[6].count[21] (-8.7/-4.8 ps), 0.3 um away
   chain 2 head u_regs.g_cw[20].count[23] (42.4/22.4 ps) changes place with u_regs.g_cw[10].count[23] (0.9/7.2 ps), 2.2 um away
   chain 3 head u_regs.g_cw[62].count[25] (34.7/18.5 ps) changes place with u_regs.ring_sample[57] (14.5/8.1 ps), 1.5 um away
   chain 4 head u_regs.g_cw[70].count[28] (50.1/45.3 ps) changes place with u_regs.req_wdata[28] (-6.0/-5.4 ps), 1.4 um away
   final revision: chain 1 tail u_regs.g_cw[2].count[22] (79.9/56.5 ps) changes place with u_regs.cw_sum_3[23] (3.6/4.0 ps), 2.1 um away

Each link between two positions keeps its buffers and delay cells. A first
version reconnected every scan input along the changed chains straight to
the previous cell's output, which took the hold buffers off their links:
3,755 nets on the base. The moved late registers then captured from early
ones without delay, hence the hold of -76.3 ps before the hold repair, which
inserted 41 + 46 buffers on the base.

Three faults were met on the way and are mended in the stage:

- After the moves, repair_design stopped with EST-0104 (inconsistent
  parasitics state), since the reconnected nets kept their extracted
  parasitics. The stage now unwires them and extracts the block again.
- With incremental global routing open, repair_timing stopped with GRT-0703
  (no segment that connects to the pin position) on both databases. Two
  trials on the base located it: without the chain moves but with every
  endpoint, and with the moves but with 5% of the endpoints, both stopped
  after the same repair iterations; the session of run eco-base, with 5% and
  no margin, had run through. The repair session opens no incremental
  routing now.
- Upsizing the drivers of the two gated codeword counter clock nets whose
  subtree roots see 356 and 353 ps of slew (limit 320 ps) took BUFx12 to
  BUFx16f in two steps and left 347.5 and 343.7 ps: the wire dominates. The
  step was taken out again.

Routes
------

The first route gave every net a new global route, as the routing stage
does, and routed the base in detail without a marker or antenna violation
(1 h 1 min, 31.6 GB). The final stage then read:

.. code-block:: text

   USR final: slow corner setup WNS -23.6 ps, hold WNS -4.7 ps
   USR final: fast corner setup WNS 132.8 ps, hold WNS -27.8 ps
   USR final: setup TNS -0.4 ns
   scan    core_clk  slow          30     617.3     -26.1      30.3      30.3      44.4  within
   scan    core_clk  fast          30     379.2     -16.2      22.1      22.1      44.4  within

The chain ends are within the port register skew limit, but the new global
route moved every net, the clock nets too: the worst hold path is a scan
path into ``u_regs.g_cw[19].count[11]``, whose gated clock took 83.3 ps in
one buffer stage. The repair was made on the old routes, so it does not
hold on new ones.

The routing session now opens incremental global routing on the stored
guides, marks each net that the repair unwired, and gives new guides to
those alone; every other net is routed in detail again from the guide of
the routing stage.

With it the base routed without a marker or antenna violation again (59 min
46 s at 11 threads, 29.8 GB), and the final stage read:

.. code-block:: text

   USR eco: 1357 unwired nets marked for global routing
   USR eco: 0 router markers left
   USR final: slow corner setup WNS -21.9 ps, hold WNS 4.7 ps
   USR final: fast corner setup WNS 130.4 ps, hold WNS 0.0 ps
   USR final: setup TNS -0.5 ns
   link    core_clk  slow         298     618.0     -12.9      11.5     -12.9      44.4  within
   stream  core_clk  slow         316     618.0      -9.0      25.4      25.4      44.4  within
   scan    core_clk  slow          30     618.0     -21.3      23.8      23.8      44.4  within
   scan    core_clk  fast          30     380.6     -10.2      25.2      25.2      44.4  within

Of the 1,357 nets, 260 are those the repair unwired and the rest had no wire
in the routed database. Hold now holds at both corners, and every interface,
the scan chain ends among them, lies within the port register skew limit.
Setup lost 22.6 ps against the repair's estimate. The worst path is the
packer's open flag into its write-back data, the final revision's worst
class in run pass14: a BUFx4f placement buffer takes 112.7 ps on it, behind
a BUFx24 that the repair's slew fix put on the net (``wire46652``). The
repair timed the nets it changed from their placement, so its estimate of
these wires was short. A second round of the stage on this database is the
next step; it was not run.

==================  ==============  ================  ===================  ===================
Base                pass14 routed   ECO repaired      New global route     Repaired nets only
==================  ==============  ================  ===================  ===================
Setup (SS)          -38.5 ps        +0.7 ps           -23.6 ps             -21.9 ps
TNS                 -1.1 ns         0.0 ns            -0.4 ns              -0.5 ns
Hold (SS / FF)      -0.1 / -5.7 ps  1.3 ps            -4.7 / -27.8 ps      4.7 / 0.0 ps
Scan ends (SS, FF)  50.1, 64.3 ps   moved             30.3, 22.1 ps        23.8, 25.2 ps
Markers             0               --                0                    0
Timed on            sign-off        extraction and    extraction (final    extraction (final
                                    placement         stage)               stage)
==================  ==============  ================  ===================  ===================

``runs/eco14-base-routed.png`` is the base routed with the repaired nets'
guides alone.

Sign-off of the routed base
---------------------------

``signoff run --only slack,clocks,electrical`` on this final database
(``build/signoff/tgt-base``, -j 4):

.. code-block:: text

   FAIL  slack        40 of 45 items passed, 2589 s
         fail setup/func/SS: -0.021885 ns (at least 0), u_packer.d_open$_DFF_P_/QN to u_packer.wb_p_data[59]$_SDFFE_PP0P_/D; 78 of 67454 endpoints miss, by 0.4904 ns in all
         fail hold/shift/FF: -0.00197 ns (at least 0), dl_data[56] to u_link_rx.link_data[56]$_DFF_P_/D; 6 of 67453 endpoints miss, by 0.006424 ns in all
         fail pending/hold/func/FF, pending/hold/func/SS, pending/hold/shift/SS: nothing fails under the pending row
   OPEN  electrical   7 of 13 items passed, 2586 s
         fail slew/func/SS: 9 pins over; worst clkbuf_1_0_0_u_regs.g_cw[4].gated_clk_split_1/A 0.3648 ns (at most 0.32)

The sign-off reads the flow's setup figure to the picosecond. Hold in
mission mode passes at SS, TT and FF. The clocks check ran on its own later
(``build/signoff/clk-base``), and the port register skew passes, the scan
chain ends included:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 5746 s
         fail pending/port_skew/func/*/core_clk: nothing fails under the pending row usr-base:clocks:port_skew/func/*/core_clk: remove the row

Final revision
--------------

The final revision was routed with the repaired nets' guides as well: 1,133
nets marked for global routing, 0 markers and 0 antenna violations after
the first routing round (1 h 11 min at 10 threads beside other jobs,
31.8 GB). Its final stage read:

.. code-block:: text

   USR final: slow corner setup WNS -56.0 ps, hold WNS 8.2 ps
   USR final: fast corner setup WNS 138.2 ps, hold WNS -1.2 ps
   USR final: setup TNS -0.5 ns

``signoff run --only slack,clocks,electrical`` (``build/signoff/tgt-fcs``,
-j 4):

.. code-block:: text

   FAIL  slack        39 of 44 items passed, 2698 s
         fail setup/func/SS: -0.056023 ns (at least 0), u_ofifo.read_hot[66]$_SDFFE_PP0P_/QN to u_ofifo.side_read[28]$_DFFE_PP_/D; 74 of 75717 endpoints miss, by 0.4765 ns in all
         fail hold/func/FF: -0.001151 ns (at least 0), u_regs.g_cw[60].count[7]$_DFF_P_/QN to u_regs.g_cw[20].count[7]$_DFF_P_/SI; 1 of 75716 endpoints miss
         fail hold/shift/FF: -0.003151 ns (at least 0), u_regs.g_cw[60].count[7]$_DFF_P_/QN to u_regs.g_cw[20].count[7]$_DFF_P_/SI; 3 of 75716 endpoints miss
         fail pending/hold/*/SS, pending/hold/*/TT: nothing fails under the pending row
   FAIL  clocks       16 of 17 items passed, 5681 s
         fail pending/port_skew/func/*/core_clk: nothing fails under the pending row
   OPEN  electrical   slew: 10 pins over at SS; worst _268382_/A1 0.4186 ns (at most 0.32)

Setup went from -70.2 ps on 167 endpoints to -56.0 ps on 74, against the
repair's estimate of -8.4 ps. The worst path runs from the output FIFO's
read position through a fanout-16 BUFx5 placement buffer (57 fF) into an
OAI22 of 201 ps. Hold at FF went from -13.9 and -15.9 ps to -1.2 and
-3.2 ps, hold at SS and TT passes, and the chain end that sat 79.9 ps
late is within the port register skew limit.

==================  ==============  ==================
Final revision      pass14 routed   eco14 routed
==================  ==============  ==================
Setup (SS)          -70.2 ps        -56.0 ps
Endpoints, TNS      167, -2.3 ns    74, -0.48 ns
Hold func (FF)      -13.9 ps        -1.2 ps
Hold shift (FF)     -15.9 ps        -3.2 ps
Hold (SS, TT)       -3.3, -5.1 ps   pass
Port skew           79.9 ps         pass
Slew pins (SS)      9               10
Timed on            sign-off        sign-off
==================  ==============  ==================

A second round of the stage on both routed databases follows in run
eco15.

Nets left without wires
-----------------------

Both routed databases of this run are incomplete. A net that the repair
session creates, such as the output of a new hold or rebuffer cell, has no
global route, and the routing session's mark (one pin taken off and on
again) did not bring it into the incremental global route. Such a net got
no guide, so the detailed router did not route it and counted no marker.
The second round's first extraction found 105 multi-pin nets without a
wire in the routed base and 172 in the routed final revision. The final
stage and the sign-off of slack, clocks and electrical timed them with no
wire, so every figure above is optimistic on those nets, and neither
database can pass LVS. The sign-off's LVS, routing and DRC checks were not
run on them. Commit ``7a90a5b`` builds such nets again inside the
incremental window, and the routing session now stops on a multi-pin net
without a guide or a wire (run eco15).
