Ninth pass
==========

Run pass9 takes the placed databases of run pass8 (RTL of commit ``a41de9c``,
flow of ``cb3176c``) through the clock tree stage again with a new hold repair.
The tree itself is built as in run pass8 and gives the same figures (setup
-213.7 ps, hold -97.6 ps once built, -36.0 ps after the setup repair). Both
revisions ran at 4 threads, and the base's global route at 8.

Hold misses after the tree
--------------------------

The clock tree stage now saves its database ahead of the hold repair
(``cts_setup.odb``) and counts the endpoints that miss hold at FF in mission
mode by class (``flow/hold_classes.tcl``). A scan input is an endpoint of its
own class, since the kit's scan flip-flop checks hold at SI whatever the scan
enable.

.. code-block:: text

   USR hold classes: 13878 endpoints under 0.0 ps at the fast corner
   endpoint <- startpoint                       endpoints   worst ps       sum ns    skew ps
   gated_scan_in <- gated_register                  7633      -74.3       118.54       88.9
   gated_register <- ungated_register               2274      -46.2        32.07       84.9
   gated_scan_in <- ungated_register                1665      -69.0        50.24       77.8
   ungated_scan_in <- gated_register                 815      -64.5        10.91       57.3
   macro <- ungated_register                         621      -49.7        10.78      106.1
   macro <- gated_register                           309      -53.5         7.98       67.6
   ungated_register <- port                          296      -37.1         7.51          -
   ungated_scan_in <- ungated_register               184      -23.2         0.74       87.5
   gated_register <- gated_register                   71      -20.6         0.54      116.1
   ungated_scan_in <- port                             6      -29.5         0.13          -
   gated_scan_in <- port                               3      -70.2         0.15          -
   ungated_register <- gated_register                  1       -1.4         0.00       64.5

   Capture clock arrival less launch clock arrival (ps), register and macro startpoints
     >=25          274
     >=50        11197
     >=100        2102

The skew column is the capture clock's arrival less the launch clock's, with
the derate. Every miss has the capture clock 25 ps or more behind the launch
clock, and three quarters are scan inputs. The slow-corner arrivals of the
same tree (``runs/pass9/latency.tcl``) put the ungated registers at 594 ps
(8.7 ps standard deviation) and the clock gates' registers 28 ps later on
average, from -50 to +90 ps by gate. At FF a register pair that parts at the
trunk has about 300 ps of unshared clock path, and the 5% early and late
derates on it are worth about 30 ps, as much as a flip-flop's clock-to-output
delay into its neighbour's scan input (30.1 ps in the worst path of the
stage's hold report).

Hold repair without setup loss
------------------------------

Run pass8 repaired hold after the tree with a 10 ps margin and with setup
misses allowed. Its delay cells went where long paths pass too, in front of
the input buffer of ``pb_tready`` and on the parser's FIFO slot inputs, and
setup fell from -36.0 to -154.7 ps. The repair now works to the constraints'
own 8 ps uncertainty after the tree and may not take a path below zero setup
slack. At global route it keeps a 10 ps margin, in both modes, because hold at
FF in run pass7-base read 20 ps worse on the extracted routes than on the
global routes (+9.5 and -10.5 ps), and the ECO stage repairs to the
uncertainty alone on the extracted routes.

The base's repair ran from the saved database (``runs/pass9/hold_cts.tcl``,
which holds the rest of the committed clock tree stage); the final revision
ran the committed stage whole.

=====================================  ==============  ==============
Clock tree stage, base                 Run pass8       Run pass9
=====================================  ==============  ==============
Setup after the setup repair           -36.0 ps        -36.0 ps
Setup after the mission mode repair    -154.7 ps       -36.0 ps
TNS after the mission mode repair      -47.1 ns        -4.2 ns
Delay cells, mission and shift modes   19,352 + 757    7,349 + 632
Hold left, both modes                  +3.0 ps         -16.3 ps (14 port registers)
Cells                                  183,605         176,248
Setup at the end of the stage          -147.8 ps       -31.9 ps
=====================================  ==============  ==============

.. code-block:: text

   [INFO RSZ-0032] Inserted 7349 hold buffers.
   USR cts: func hold      setup WNS -36.0 ps, TNS -4.2 ns, hold WNS -23.7 ps, 175616 cells, SLVT 18.3%
   [INFO RSZ-0032] Inserted 632 hold buffers.
   USR cts: hold repaired  setup WNS -36.0 ps, TNS -4.2 ns, hold WNS -16.3 ps, 176248 cells, SLVT 18.2%
   USR hold classes: 14 endpoints under 0.0 ps at the fast corner

The 14 misses left are link port registers (``ungated_register <- port``,
worst -16.3 ps at ``u_link_rx.link_data[118]``), where a delay cell would take
a setup path below zero. The stage's last report reads hold -73.4 ps after the
tree buffers are legalized, on scan inputs of the staging defer gate's
registers, whose branch spreads over 107 ps at SS; the global route stage
repairs hold again.

On the global routes the base read -82.9 ps (TNS -19.9 ns), -65.9 ps after
design repair and -41.3 ps (TNS -5.2 ns) after the setup repair, where run
pass8 read -184.6, -67.6 ps after its setup repair and -148.1 ps after its hold
repair. The route had no overflow (M3 at 61.1%). The hold repair that follows
found 8,980 endpoints under its 10 ps margin and worked through about 85 of
them a minute, so the stage was stopped, and the base went on from the scan
order below.

Scan chains ordered by clock leaf
---------------------------------

Global placement stitches the chains by location, before the tree exists, so
two neighbours on a chain often hang on different gates or leaves and share
only the trunk. The clock tree stage now orders each chain again by the net on
its clock pins (``flow/scan_reorder.tcl``): leaves follow in the order in
which they first appear on the chain, each chain keeps its cells, its first
and last cell, and every synchronizer's second stage stays behind its first.
Buffers that drove only a scan input are removed. ``runs/pass9/scan_order_exp.tcl``
tried it on the saved tree:

.. code-block:: text

   USR scan order: 26250 scan inputs moved, leaf changes along the chains 28111 before and 8816 after, 2133 idle buffers removed
   EXP reordered        setup -43.2 ps TNS -4.8 ns hold -97.6 ps
   USR hold classes: 7173 endpoints under 0.0 ps at the fast corner

Scan inputs fell from 10,297 to 3,553 of the misses. The stage with the order
in it (run pass9r-base) gave:

======================================  ==============  ==============
Clock tree stage, base                  Run pass9       Run pass9r
======================================  ==============  ==============
Hold misses after the tree              13,878          7,173
Delay cells, mission and shift modes    7,349 + 632     2,726 + 0
Setup after the hold repair             -36.0 ps        -38.0 ps
Hold left                               -16.3 ps        -14.2 ps
Cells                                   176,248         167,162
Clock pins over 60 ps at SS             112             119
======================================  ==============  ==============

``make scan-sim`` on the tree of run pass9r-base (``SCAN_SIM_STAGE=cts``)
shifted all 16 chains bit-exact, with the chain lengths of run pass8 (2,165 to
2,167 cells, and 179 on ``rng_clk``). The shift simulation now reads the routed
database by default, since the chains of the placed database are no longer
those of the block.

Global route with the scan order
--------------------------------

Run pass9r-base went on through the global route stage of commit ``f2be176``
(8 threads for the router, the repairs single-threaded):

.. code-block:: text

   USR route: global route   setup WNS -74.6 ps, TNS -22.0 ns, hold WNS -87.3 ps
   USR route: design repaired setup WNS -66.0 ps, TNS -19.4 ns, hold WNS -49.9 ps
   USR route: setup repaired setup WNS -46.4 ps, TNS -5.7 ns, hold WNS -49.9 ps
   [INFO RSZ-0046] Found 3808 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3318 hold buffers.
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
   USR route: timing repaired setup WNS -46.4 ps, TNS -5.9 ns, hold WNS -1.6 ps
   USR route: 0 antenna violations on the global routes

The route has no overflow (M3 at 61.6%, 2,195,548 um of wire). The hold repair
no longer costs setup: the run ends at -46.4 ps and -5.9 ns, where run
pass8-base ended at -148.1 ps and -19.3 ns. The mission-mode hold repair at
the 10 ps margin worked through about 55 endpoints a minute and took about
75 minutes of the stage's two hours. The worst hold path on the global routes before repair
(-87.3 ps) runs into the staging defer gate's registers, clocked 113 ps after
their launch register at FF.

``runs/pass8/failing.tcl`` lists the 513 failing endpoints on the global
routes, grouped here by unit:

======================  =========  ==========  ========  ==================
Start to end            Endpoints  Worst       Sum       With a delay cell
======================  =========  ==========  ========  ==================
packer                  98         -46.4 ps    -0.99 ns  15
context store           34         -42.3 ps    -0.51 ns  0
walker                  226        -34.4 ps    -2.06 ns  0
segment parser          89         -31.9 ps    -1.18 ns  34
register block          11         -28.7 ps    -0.14 ns  0
link ports to link      43         -17.7 ps    -0.25 ns  43
walker to context       9          -8.8 ps     -0.04 ns  0
other                   3          -6.3 ps     -0.01 ns  0
======================  =========  ==========  ========  ==================

The worst paths are the packer's head to its byte stage
(``u_packer.head[290]`` to ``u_packer.stage_bytes[60]``, -46.4 ps), the read
skip of context group ``u_group_p`` into its north write data
(``u_ctx.u_group_p.read_skip``, -42.3 ps) and the packer's queue read into its data stage (-40.5 ps). Only 92
of the 513 carry a delay cell, and all 43 link port paths do, where the port
registers need hold delay against the input budget.

The flow's rule for detailed routing, setup within about 25 ps on the global
routes, is not met, so run pass9r-base was not routed in detail. The final
revision's global route (run pass9r-fcs) read -58.0 ps after design repair and
-40.3 ps (TNS -5.1 ns) after the setup repair, and ended at -40.6 ps
(TNS -5.5 ns) with no overflow. Its hold repair placed only 13 delay cells and
left hold at -13.6 ps, where a delay cell would take a setup path below zero.

.. image:: pass9r-base-global-routed.png
   :width: 400

Clock gate balance, left out
----------------------------

``runs/pass9/clock_balance.tcl`` tried to bring every clock gate's registers
and every macro clock pin to within 15 ps of the ungated registers' mean at
SS. Most gates arrive late, and a gate can only be made earlier by removing a
buffer that serves it alone, so the ungated tree was first delayed by one
buffer (ungated mean 596.1 to 619.7 ps), and each round then moved late gates
past such buffers and put a buffer in front of early ones.
``runs/pass9/balance_exp.tcl`` ran it on the saved tree:

.. code-block:: text

   USR clock balance: round 1, ungated mean 619.7 ps, 389 gates and 14 macro pins, worst offset -79.3 ps, 10 moved up, 62 delayed
   USR clock balance: round 4, ungated mean 622.1 ps, 389 gates and 14 macro pins, worst offset +47.7 ps, 1 moved up, 6 delayed
   EXP balanced         setup -80.9 ps TNS -7.7 ns hold -143.2 ps
   USR hold classes: 13550 endpoints under 0.0 ps at the fast corner

Gate offsets went from -50 to +90 ps to mostly within 20 ps, but the hold
misses at FF fell only from 13,878 to 13,550, since they come from the derate
on the unshared clock path rather than from the gates' mean arrival, and setup
fell from -36.0 to -80.9 ps. The balance is not in the flow. A first version
that also moved sinks onto shared tree nets overloaded them, and its worst
offset grew from 88.2 to 183.4 ps in two rounds.

Clock buffers with many loads
-----------------------------

The split of long gated nets hangs its copies on the gate's first buffer, so
that buffer drives 17 to 19 loads behind each codeword counter gate, the
staging defer gate and the packer's output gate, with 94 to 107 ps of slew
at SS. ``runs/pass9/upsize_exp.tcl`` swapped the 192 clock buffers that drive
more than 12 loads to BUFx24 on the saved tree of run pass9r-base. Their slew
fell to 57 to 68 ps, but the hold misses at FF went from 7,173 to 7,319 and
setup from -38.0 to -41.2 ps, so the swap is not in the flow. Its effect on
the clock slew at the registers was not measured.

A port into the walker's step table
-----------------------------------

The sign-off of run pass6-fcs (RTL of ``2c41ef6``) counted
``u_walker.step_table[220]`` among the port registers. On the synthesized
netlists of run pass8 (RTL of ``a41de9c``), a Yosys cone from that register's
inputs, stopped at flip-flop and SRAM outputs (``runs/pass9/port_cone.sh``),
reaches no input port in either revision (723 objects in the base's cone),
while the same script finds ``dl_data`` behind ``u_link_rx.link_data[118]``.
A forward cone from the register reaches no output port either. The register is therefore not
on a port path in the frozen RTL; whether the sign-off still counts it is for
the next full run to show.
