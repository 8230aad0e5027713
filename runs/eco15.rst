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
