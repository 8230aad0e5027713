Thirteenth pass
===============

Run pass13 takes the base of the RTL of commit ``3082cfc`` from its saved
useful-skew input (run pass12-base) through the skew stage's repair again,
with the hold repair that now follows its last setup repair, then through
detailed routing, the final stage and the sign-off (``pass13-base``). The final
revision of the same RTL is placed again from its saved global placement with
the fractional drives barred after the threshold voltage swap, and taken
through the tree and global route stages (``pass13-fcs``). Both ran from
worktree builds of commit ``7437b0e``, the base at 8 threads and then 12, the
final revision at 4 and then 3.

Skew stage of the base
----------------------

``flow/skew_repair.tcl`` of ``7437b0e`` ran on the saved
``skew_buffered.odb`` of run pass12-base (141 buffers delaying 213
flip-flops) in 56 min at 8 threads. Up to its second setup repair it gave
the figures of run pass12 line for line. The new hold repair follows:

.. code-block:: text

   USR skew: setup repaired again setup WNS -9.7 ps, TNS -0.0 ns, hold WNS -34.8 ps
   [INFO RSZ-0046] Found 228 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   [INFO RSZ-0046] Found 213 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   USR skew: hold repaired    setup WNS -16.1 ps, TNS -0.1 ns, hold WNS -5.3 ps

Five buffers took the worst hold from -34.8 to -5.3 ps. The 212 endpoints
left are inside the 10 ps margin, and the worst of them,
``u_link_rx.link_data[45]``, reads -5.3 ps, as it did after the stage's first
hold repair. The repair gives up on it in every pass, with the delay cells and
with plain buffers, because any buffer there breaks the path's setup. Setup
went from -9.7 to -16.1 ps through the legalization and incremental route of
those five cells, against -12.8 ps when the same repair was tried on a
freshly routed copy (run pass12). That is within the 25 ps the flow asks for
before detailed routing, so the base was routed.

====================  ==============  ==============
Base, skew stage      pass12-base     pass13-base
====================  ==============  ==============
Setup (SS)            -9.7 ps         -16.1 ps
TNS                   0.0 ns          -0.1 ns
Hold (FF)             -34.8 ps        -5.3 ps
Timed on              global routes   global routes
====================  ==============  ==============

Final revision placed again
---------------------------

``flow/detail_place.tcl`` of ``3039d1f`` ran on the final revision's saved
global placement (``global.odb`` of run pass12-fcs) in 16 min at 4 threads.
With the fractional drives barred again after the swap, the grant bank to
read skip path no longer takes a NOR2xp67:

.. code-block:: text

   USR place: setup WNS -25.2 ps, TNS -25.2 ps, hold WNS -11.4 ps
   USR place:   reg        u_link_rx.grant_bank[2]$_SDFFE_PP0P_ u_ctx.u_group_f.read_skip$_SDFF_PP0_      1    -25.2   19
   USR place: 189081 cells, 28774 um2 of cells, 21090 um2 of macros, core 76631 um2, utilization 51.8%
   USR place: LVT 68304, RVT 84799, SLVT 35978 (19.0%)

The tree stage of ``7437b0e`` followed, at 4 threads:

.. code-block:: text

   USR cts: tree built     setup WNS -154.0 ps, TNS -5.3 ns, hold WNS -116.5 ps, 191724 cells, SLVT 19.1%
   USR cts: setup repaired setup WNS -51.9 ps, TNS -0.2 ns, hold WNS -116.5 ps, 191742 cells, SLVT 19.8%
   USR cts: func hold      setup WNS -51.9 ps, TNS -0.2 ns, hold WNS -9.9 ps, 196887 cells, SLVT 19.3%

   USR cts: hold repaired  setup WNS -51.9 ps, TNS -0.2 ns, hold WNS 0.0 ps, 196968 cells, SLVT 19.3%
   USR hold classes: no endpoint misses hold at the fast corner
   USR cts: final          setup WNS -50.0 ps, TNS -0.2 ns, hold WNS -10.2 ps, 196968 cells, SLVT 19.3%
   USR cts: 68 register clock pins over 60 ps at the slow corner, worst 192.4 ps

==================  ==============  ==============
Final revision      pass12-fcs      pass13-fcs
==================  ==============  ==============
Placed, setup       -89.7 ps        -25.2 ps
After the tree      -125.0 ps       -50.0 ps
Hold after the tree -10.2 ps        -10.2 ps
==================  ==============  ==============

With the plain-buffer pass the tree stage repairs every hold miss on its own
estimate. The -10.2 ps of its last line comes from the legalization after the
repair, and the global route stage repairs hold again. Its global route
reached the setup repair before it was stopped for the change below:

.. code-block:: text

   USR route: global route   setup WNS -84.3 ps, TNS -4.2 ns, hold WNS -46.0 ps
   USR route: setup repaired setup WNS -36.0 ps, TNS -0.8 ns, hold WNS -46.0 ps

Macro clock slew
----------------

Of the 68 clock pins over 60 ps after the final revision's tree, 33 sit on
three leaf nets that also carry macro clock pins. A macro clock pin loads
25 fF, against 0.4 fF for a flip-flop's, and the tree stage hung every macro
pin within 20 um of a leaf on that leaf's BUFx8. One leaf drove the read and
write clocks of two output FIFO register files and nine flip-flops:

.. code-block:: text

   Net clknet_leaf_680_core_clk_regs
    Pin capacitance: 103.54-104.85
    Wire capacitance: 4.88-4.88
   clkbuf_leaf_680_core_clk_regs/A slew 20.9 ps
   clkbuf_leaf_680_core_clk_regs/Y slew 190.7 ps

A BUFx8 with one macro pin alone, as the far pins had, gave 61.6 ps. Commit
``8da5b28`` gives every macro clock pin a BUFx16f of its own beside its
nearest leaf, driven from the leaf's input. Tried on the saved tree with the
pins moved to such buffers (``runs/pass13/macro_clock.tcl``, placement
estimate, slow corner):

==============================  ==============  ==============
Final revision, after the tree  Leaf BUFx8      Own BUFx16f
==============================  ==============  ==============
Clock pins over 60 ps           68              25
Worst clock pin slew            192.4 ps        99.4 ps
Macro clock slew                41.8-150.8 ps   23.3-80.5 ps
Macro clock arrival             607.2-681.2 ps  609.4-655.6 ps
==============================  ==============  ==============

The macro still over 60 ps is ``u_ctx.u_group_w.bank[3]``, the farthest from
its leaf. The 25 pins left are on gated trees of the link's entry registers
(worst ``clknet_2_0_0_u_link_rx.g_entry[16].entry_clk``). The final revision's
global route was stopped, and its tree stage started again with the change.
The base was already in detailed routing and keeps the old connection.

The stopped make removed the final revision's ``placed.odb`` on its way out,
as an intermediate file of the pattern chain that ``-o`` had marked old, so
the placement stage was run again from the same global placement at the same
4 threads. It gave the same figures line for line (-25.2 ps, 189,081 cells,
SLVT 19.0%). The tree stage of ``8da5b28`` then ran at 3 threads:

.. code-block:: text

   USR cts: 22 macro clock buffers
   USR cts: setup repaired setup WNS -51.9 ps, TNS -0.2 ns, hold WNS -116.5 ps, 191761 cells, SLVT 19.8%
   USR hold classes: no endpoint misses hold at the fast corner
   USR cts: final          setup WNS -50.0 ps, TNS -0.2 ns, hold WNS -10.2 ps, 196759 cells, SLVT 19.3%
   USR cts: 25 register clock pins over 60 ps at the slow corner, worst 99.4 ps
   USR skew: 0 interface corners over the limit

The count and worst slew are those of the trial on the saved tree. The global
route stage started from this tree at 3 threads and had reached its setup
repair when this record was written:

.. code-block:: text

   USR route: global route   setup WNS -86.2 ps, TNS -4.1 ns, hold WNS -52.5 ps
   USR route: setup repaired setup WNS -40.1 ps, TNS -0.4 ns, hold WNS -48.6 ps

Detailed route of the base
--------------------------

``flow/detail_route.tcl`` routed the skew stage's database at 12 threads in
1 h 51 min, with a peak of 27.5 GB, beside the final revision's stages:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 72686.
   [INFO DRT-0199]   Number of violations = 14289.
   [INFO DRT-0199]   Number of violations = 11788.
   [INFO DRT-0199]   Number of violations = 536.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   USR route: 0 antenna violations after detailed route
   USR route: 0 router markers left
   USR final: slow corner setup WNS -35.7 ps, hold WNS 11.2 ps
   USR final: fast corner setup WNS 119.6 ps, hold WNS -9.2 ps
   USR final: setup TNS -1.9 ns

======================  ==============  ==============
Routed base             pass11-base     pass13-base
======================  ==============  ==============
RTL                     a41de9c         3082cfc
Setup (SS)              -57.4 ps        -35.7 ps
TNS                     -2.5 ns         -1.9 ns
Hold (FF)               -17.5 ps        -9.2 ps
Router iterations       6               6
======================  ==============  ==============

The figures are the flow's timer on the extracted routes. The counters'
increment is gone from the worst paths. Two classes of path now lead:

- Walker logic, from a continuation flag (``u_walker.g_cont[2].u_cont/q``) to
  the relative pointer (``u_walker.pdu_rel[5]``), 19 cells and 7 placement
  buffers, -35.7 ps.
- Link inputs to their port registers, -34.8 ps (``dl_sid[9]`` to
  ``u_link_rx.link_sid[9]``) and -33.8 ps (``dl_flow[1]``). These paths carry a
  hold cell (HB4xp67, 127.8 ps at SS) and two hold buffers ahead of the input
  buffer.

The link input delay counts from the reference register that the sign-off's
``at_mean_arrival`` gives, clocked at 591.9 ps at SS, while the link port
registers are clocked at 557.3 ps on average (``final_port_skew.rpt``) and
``link_sid[9]`` at 516.3 ps. That register's capture edge thus comes 75.6 ps
before the edge that the budget counts from, and the hold cell that the fast corner needs, with no clock
reconvergence credit between the reference and the port register, takes
128 ps more at the slow corner. The hold repair's estimate on the global
routes left these paths above zero, and the extracted routes took the rest.

The worst hold path is a codeword counter's sum into its count register
(``u_regs.cw_sum_3[11]`` to ``u_regs.g_cw[85].count[11]``, -9.2 ps), then the
parser FIFO into the walker's slots (-8.4 ps).

Views of the routed base
------------------------

``make views REV=base`` wrote the views of the routed base and read them back
at both corners in 17 min at 2 threads, beside the sign-off run:

.. code-block:: text

   USR readback: 744 ports compared at the slow corner, report in .../views_readback_slow.rpt
   USR readback: worst difference -2.70 ps (dl_ready late)
   USR readback: 0 ports over 5 ps in setup, hold or latest arrival
   USR readback: 380 early arrivals over 5 ps, worst 31.56 ps, not held to the threshold
   USR readback: PASS, the slow views match the block within 5.0 ps
   USR readback: 744 ports compared at the fast corner, report in .../views_readback_fast.rpt
   USR readback: worst difference -1.95 ps (dl_ready late)
   USR readback: 330 early arrivals over 5 ps, worst 17.06 ps, not held to the threshold
   USR readback: PASS, the fast views match the block within 5.0 ps

The views then held one SDC, the functional mode's. Commit ``65b9e5e`` writes
the constraints of both modes, each from a session of its own, and was run by
hand on this database (``usr_func.sdc``, 338,845 bytes, equal in size to the
final stage's ``final.sdc``, and ``usr_shift.sdc``, 353,630 bytes). These are
views of a block that is not signed off. The early arrivals are the spread
between each output's latest and earliest path, which the Liberty view cannot
carry; the integration notes say how the top allows for it.

Sign-off of the routed base
---------------------------

``signoff run signoff/usr.toml -D rev=base -j 8 --record`` started on the
final stage's database at 11:29, beside the views and the final revision's
tree and global route stages. The checks that had ended when this record was
written:

.. code-block:: text

   PASS  size         2 of 2 items passed, 78 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  bench        16 of 16 items passed, 117 s
   PASS  structure    7 of 7 items passed, 150 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 381 s
   PASS  equiv        6 of 6 items passed, 500 s
   PASS  gatesim      24 of 24 items passed, 991 s
   PASS  mutants      2 of 2 items passed, 1003 s
   PASS  rtl          7 of 7 items passed, 1522 s
   PASS  crossings    8 of 8 items passed, 2047 s
   PASS  drc          3 of 3 items passed, 2575 s
   PASS  grid         7 of 7 items passed, 2768 s
   PASS  lvs          7 of 7 items passed, 3501 s
   PASS  placement    4 of 4 items passed, 3520 s
   OPEN  electrical   7 of 13 items passed, 4741 s
   fail slew/func/SS: 26 pins over; worst _226930_/B 0.3635 ns (at most 0.32), _226931_/A2 0.3633 ns (at most 0.32)
   fail slew/func/FF: 31 pins over; worst _226930_/B 0.3816 ns (at most 0.32), _226931_/A2 0.3814 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 4755 s
   OPEN  slack        38 of 42 items passed, 4764 s
   fail setup/func/SS: -0.035751 ns (at least 0), dl_sid[9] to u_link_rx.link_sid[9]$_DFF_P_/D; 232 of 67418 endpoints miss, by 2.038 ns in all
   fail hold/func/FF: -0.009196 ns (at least 0), u_regs.cw_sum_3[11]$_SDFF_PP0_/QN to u_regs.g_cw[85].count[11]$_DFF_P_/D; 30 of 67418 endpoints miss, by 0.1011 ns in all
   fail hold/shift/TT: -0.000956 ns (at least 0), u_packer.queue[4][273]$_DFFE_PP_/QN to u_packer.beat_data[234]$_DFF_P_/SI; 2 of 67418 endpoints miss, by 0.001571 ns in all
   fail hold/shift/FF: -0.011196 ns (at least 0), u_regs.cw_sum_3[11]$_SDFF_PP0_/QN to u_regs.g_cw[85].count[11]$_DFF_P_/D; 48 of 67418 endpoints miss, by 0.1742 ns in all
   PASS  corners      11 of 11 items passed, 4764 s
   PASS  power        4 of 4 items passed, 5662 s
   PASS  macros       15 of 15 items passed, 8764 s

The lock check read N/A because the run was made from a build worktree
without the locked copies beside it. ``signoff lock`` passes on the project.
The sign-off's setup and hold figures match the flow's timer on the same
extracted routes to 0.1 ps. The shift mode's removal check at the ring reset
synchronizer and the functional budget of ``scan_out[14]``, which failed in
run pass6, pass. The mutant survivors are those of the bench runs of the same
RTL (one of 30, two of 20 in control logic).

The routing check reads the die in strips, one job at a time, and each strip
waited for a free job while the timing checks ran. At 14:00 it had checked
four of them, and the clock, IR drop and constraint checks and the record
had not ended, so no row was written to ``runs/signoff.csv``.

Not run
-------

- The ECO stage on the routed base. It takes about 3 hours and did not fit
  beside the sign-off in this pass.
- The final revision's global route, skew stage and detailed route with the
  new tree. Its global route started at 12:54.
- A tree of the base with the macro clock buffers. The routed base keeps the
  macro pins on their leaves, so its clock slew figure is that of the old
  connection.
