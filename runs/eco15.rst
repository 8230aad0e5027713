Second ECO round on both routed databases
=========================================

Run eco15 takes the routed databases of run eco14 (RTL of commit
``ef5c83c``) through a second round of the ECO stage, on the flow of commits
``1060191`` (base) and ``ff287e0`` (final revision). The round reads
``eco.odb``, repairs on the extracted routes of the first round, and routes
the repaired nets from new guides as in run eco14. The repair runs at 4
threads and the routes at 10.

What the round adds
-------------------

- Clock repeaters (``flow/clock_repeaters.tcl``). A clock net over 300 ps of
  slew at its loads gets one repeater of the driver's cell for each half of
  its loads, split across the longer side, midway between the driver and the
  half's centre. On the base it takes the three gated clock nets behind the
  gates of ``u_regs.g_cw[4]``, ``g_cw[31]`` and ``g_cw[38]``, whose nine
  subtree buffers each span about 100 by 110 um from one BUFx12.
- Estimates for unrouted nets (``flow/spef_fill.py``). ``read_spef`` left
  every net without wires at zero parasitics, so the repair timed the nets
  that the stage reconnects as if they had no wire. The placement estimate
  of each such net is now written into the extracted SPEF of each corner.
- Hold repair in shift mode reads the shift constraints' hold uncertainty of
  ``core_clk`` (10 ps against 8), and a last step buffers the data pins that
  hold repair leaves, where their setup slack can take the buffer.

Repair session
--------------

.. code-block:: text

   base
   USR eco: routed         setup WNS -21.9 ps, TNS -0.5 ns, hold WNS 0.0 ps
   USR eco: clock net clknet_0_u_regs.g_cw\[4\].gated_clk, 364.8 ps at its loads, 9 loads on 2 repeaters of BUFx12_ASAP7_75t_L
   USR eco: clock net clknet_0_u_regs.g_cw\[38\].gated_clk, 304.3 ps at its loads, 9 loads on 2 repeaters of BUFx12_ASAP7_75t_L
   USR eco: clock net clknet_0_u_regs.g_cw\[31\].gated_clk, 348.7 ps at its loads, 9 loads on 2 repeaters of BUFx12_ASAP7_75t_L
   USR scan ends: 0 chain ends moved, 0 pins reconnected, 0 left in place without a cell near the mean
   USR eco: chain ends moved setup WNS -21.9 ps, TNS -0.5 ns, hold WNS -17.0 ps
   USR eco: setup repaired setup WNS -5.6 ps, TNS -0.0 ns, hold WNS -17.0 ps
   USR eco: hold repaired  setup WNS -5.6 ps, TNS -0.0 ns, hold WNS 0.0 ps
   USR eco: 80 cells new or resized
   USR eco: 122 nets unrouted for the repair

   final revision
   USR eco: routed         setup WNS -56.0 ps, TNS -0.5 ns, hold WNS -1.2 ps
   USR eco: 0 clock repeaters added
   USR eco: design repaired setup WNS -50.9 ps, TNS -0.4 ns, hold WNS -1.2 ps
   USR eco: setup repaired setup WNS 1.9 ps, TNS 0.0 ns, hold WNS -17.0 ps
   USR eco: u_link_rx.link_data[11]$_DFF_P_/D hold -10.2 ps, setup 73.7 ps, BUFx2_ASAP7_75t_R at the pin
   USR eco: u_link_rx.link_data[17]$_DFF_P_/D hold -5.2 ps, setup 53.3 ps, BUFx2_ASAP7_75t_R at the pin
   USR eco: u_link_rx.link_chan[0]$_DFF_P_/D hold -4.7 ps, setup 51.1 ps, BUFx2_ASAP7_75t_R at the pin
   USR eco: u_link_rx.link_data[108]$_DFF_P_/D hold -1.7 ps, setup 31.2 ps, left
   USR eco: u_link_rx.link_data[77]$_DFF_P_/D hold -1.4 ps, setup 32.9 ps, left
   USR eco: hold repaired  setup WNS 1.6 ps, TNS 0.0 ns, hold WNS 0.3 ps
   USR eco: 111 cells new or resized
   USR eco: 113 nets unrouted for the repair

The sessions took 20 and 18 minutes, with peaks of 8.4 and 8.7 GB.

Each database was repaired once before these sessions, and both first
results were set aside:

- The base's first session ran before the estimates for unrouted nets. With
  the repeaters' nets at zero parasitics, the three counters' clocks read
  about 100 ps early: hold fell to -105.5 ps on scan paths out of them, and
  hold repair inserted 128 buffers for paths that were not short. With the
  estimates the same repeaters read -17.0 ps, which the repair took to
  0.0 ps with 54 buffers. In a separate session on the same database, the
  loads of the ``g_cw[4]`` repeaters read 67 to 214 ps of slew on their
  estimate, against 364.8 ps before.
- The final revision's first session ended at -10.2 ps of hold at FF on
  ``u_link_rx.link_data[11]``. Setup repair had sized the link inputs' hold
  delay cells (HB4xp67) up to BUFx4, since their setup slack sat at -4.4
  and 0.0 ps (``u_link_rx.link_data[17]`` and ``[11]``, sign-off of run
  eco14-fcs), and hold repair then stopped (RSZ-0064) on three link inputs
  although their setup slack was now 46 to 74 ps. The step that buffers
  the left data pins mends them.

Routes of the second round
--------------------------

The base routed with 1,270 nets marked for new guides, without a marker or
antenna violation (1 h 1 min at 10 threads, 29.6 GB), and its final stage
read:

.. code-block:: text

   USR final: slow corner setup WNS -25.7 ps, hold WNS -49.6 ps
   USR final: fast corner setup WNS 133.4 ps, hold WNS -42.5 ps
   scan    core_clk  slow          30     618.0     -20.8      24.7      24.7      44.4  within
   scan    core_clk  fast          30     380.4     -10.1      23.9      23.9      44.4  within

The worst hold path runs from ``u_regs.g_cw[38].count[25]`` into the scan
input of ``u_regs.g_cw[30].count[25]``, and its launch clock passes one of
the new repeaters. That repeater's net, and 169 more that the first and
second repair sessions created, had no wire: the incremental global router
had given them no guide, so the detailed router skipped them without a
marker. The final stage timed them with no wire, and its figures above do
not describe a routed block. The fault was in the routing session from run
eco14 on (its record says so); commit ``7a90a5b`` mends it, and the
session now stops on a multi-pin net without a guide or a wire.

The final revision's second-round route was stopped twice and started
again: once when the base's post-route jobs were stopped together with it,
and once to take the mended routing session. With the mend it read:

.. code-block:: text

   USR eco: 113 unwired nets marked for global routing, 240 new nets built again
   USR eco: 0 antenna violations after routing round 1
   USR eco: 0 router markers left
   USR eco: every net of two pins or more has a wire
   USR final: slow corner setup WNS -60.2 ps, hold WNS 5.5 ps
   USR final: fast corner setup WNS 141.4 ps, hold WNS 1.3 ps
   USR final: setup TNS -0.3 ns

The route took 1 h 20 min at 10 threads (33.2 GB). Every net of two pins or
more now has a wire, so these are the first figures of the ECO stage on a
complete routing of the final revision. Hold passes in mission mode at both
corners. Setup misses by 60.2 ps on one class of path, from the output
FIFO's load flag into its read position registers
(``u_ofifo.load_done`` to ``u_ofifo.read_hot[98]``): a chain of BUFx8 and
two BUFx24 placement and repair buffers drives a NAND2x2 that takes
209.8 ps. The next endpoints miss by 25.1 ps (``u_ofifo.side_read[28]``)
and 21.6 ps (``u_packer.wb_p_data[9]``). The repair's estimate was +1.6 ps;
its nets are timed from placement, and the 240 nets that the first two
repair sessions created were routed for the first time here.
``runs/eco15-fcs-routed.png`` is this database.

``signoff run --only slack,clocks,electrical`` on this database
(``build/signoff/tgt3-fcs``, -j 4; the clocks check had not ended when this
record was written):

.. code-block:: text

   FAIL  slack        40 of 43 items passed, 2403 s
         fail setup/func/SS: -0.060193 ns (at least 0), u_ofifo.load_done$_SDFF_PP0_/QN to u_ofifo.read_hot[98]$_SDFFE_PP0P_/D; 52 of 75717 endpoints miss, by 0.2897 ns in all
         fail hold/shift/FF: -0.000518 ns (at least 0), dl_data[108] to u_link_rx.link_data[108]$_DFF_P_/D; 3 of 75716 endpoints miss, by 0.001144 ns in all
         fail pending/hold/func/FF: nothing fails under the pending row
   OPEN  electrical   11 of 13 items passed, 2401 s
         fail slew/func/FF: 10 pins over; worst _259222_/A2 0.3294 ns (at most 0.32)

The sign-off reads the flow's setup figure to the picosecond. Hold passes at
every corner in mission mode. In shift mode three link inputs miss by up to
0.5 ps at FF: they are the two that the repair session left at -1.7 and
-1.4 ps, whose setup slack at SS could not take a BUFx2. Slew passes at SS
and TT, and 10 pins are over at FF by up to 9.4 ps. The project's port
register skew script reads every interface within the limit (final stage):

.. code-block:: text

   link    core_clk  slow         298     561.9      -8.7      14.6      14.6      44.4  within
   stream  core_clk  slow         318     561.9     -25.7       5.5     -25.7      44.4  within
   scan    core_clk  slow          30     561.9     -28.2      29.9      29.9      44.4  within
   scan    core_clk  fast          30     347.4     -17.1      26.0      26.0      44.4  within

The views were written again and read back (every port within 1.07 ps in
setup, hold and latest arrival), and the scan shift simulation and the
four-state check pass on the routed netlist. The target check misses only
the utilization (57.2% against 52%).

==================  ==============  ===================  ===================
Final revision      pass14 routed   eco14 routed         eco15 routed
==================  ==============  ===================  ===================
Nets without wire   0               172                  0
Setup (SS)          -70.2 ps        -56.0 ps             -60.2 ps
Endpoints, TNS      167, -2.3 ns    74, -0.48 ns         52, -0.29 ns
Hold func (FF)      -13.9 ps        -1.2 ps              pass
Hold shift (FF)     -15.9 ps        -3.2 ps              -0.5 ps
Port skew           79.9 ps         pass                 within (script)
Slew pins           9 (SS)          10 (SS)              10 (FF only)
==================  ==============  ===================  ===================

Third round on the base
-----------------------

The base's third round reads the second round's routed database, whose 170
nets without a wire, the repeaters' among them, are timed from their
placement estimate; clock wires are now estimated on M5 (commit
``7a90a5b``). Its hold then reads -11.9 ps, not the -42.5 ps that the final
stage had read with those nets at no wire:

.. code-block:: text

   USR eco: routed         setup WNS -25.7 ps, TNS -0.5 ns, hold WNS -11.9 ps
   USR eco: 0 clock repeaters added
   USR eco: setup repaired setup WNS -2.8 ps, TNS -0.0 ns, hold WNS -11.9 ps
   USR eco: u_link_rx.link_data[56]$_DFF_P_/D hold -1.2 ps, setup 33.2 ps, left
   USR eco: u_link_rx.link_data[16]$_DFF_P_/D hold -0.1 ps, setup 31.1 ps, left
   USR eco: u_link_rx.link_data[55]$_DFF_P_/D hold -0.1 ps, setup 30.6 ps, left
   USR eco: hold repaired  setup WNS -2.8 ps, TNS -0.0 ns, hold WNS 0.8 ps
   USR eco: 42 cells new or resized
   USR eco: 73 nets unrouted for the repair

   USR eco: 73 unwired nets marked for global routing, 195 new nets built again
   USR eco: 0 router markers left
   USR eco: every net of two pins or more has a wire
   USR final: slow corner setup WNS -12.1 ps, hold WNS 9.8 ps
   USR final: fast corner setup WNS 132.7 ps, hold WNS -0.8 ps
   USR final: setup TNS -0.2 ns

The repair took 27 minutes (7.9 GB) and the route 57 minutes at 11 threads
(30.8 GB), without a marker or antenna violation. These are the first
figures of the ECO stage on a complete routing of the base: setup -12.1 ps
at SS (TNS -0.2 ns), against -21.9 ps in run eco14 with 105 nets
unrouted, and hold +9.8 ps at SS and -0.8 ps at FF in mission mode.
``runs/eco15-base-routed.png`` is this database. Its sign-off was started
but had not ended when this record was written.

A timing session on this final database (flow's timer, both corners loaded)
read the repeaters' inputs at 136 ps of slew at most and their loads at
118 ps at most, against 364.8 ps before the round. Slew is over the limit
on 25 signal pins at SS instead, up to 0.452 ns (``_190053_/A2``), on the
loads of nets that the third round timed from their estimate. The two hold
misses at FF are the link inputs ``link_data[56]`` and ``[16]`` (-0.75 and
-0.42 ps), which the repair left because their setup slack could not take
a BUFx2. The worst setup paths end at the frame walker's PDU position and
slot records (``u_walker.pdu_rel[4]``, -12.1 ps).

What was not run
----------------

- The sign-off of the base after its third round was started and stopped
  unfinished at the end of the session. The final revision's clocks check
  had not ended either.
- Neither ECO database has been judged by the full ``signoff run
  --record``, so DRC, LVS, antenna and the other layout checks have not
  run on them.
- The base's views, GDS and own checks were not written again for this
  database.
- The second-round repair of the final revision estimated clock wires at
  the platform's 51 ohm/um; the M5 estimate came in with the base's third
  round. The final revision added no clock repeater, so only its
  unrouted clock nets, if any, were timed from that estimate.
