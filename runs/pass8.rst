Eighth pass
===========

Run pass8 takes the RTL of commit ``a41de9c`` (the RTL of run pass7) through
the flow again on a new machine, whose build cache started empty. Synthesis,
floorplan, scan replacement, power grid and global placement gave the figures
of run pass7 (placed base -396.3 ps, -467.6 ns, 160,274 cells). The base ran
at 4 threads.

Threshold voltages on failing paths
-----------------------------------

Synthesis maps with LVT and RVT, and design repair keeps SLVT out, so the
placed base held no SLVT cell and 57% of its cells were RVT. The setup repair
after the clock tree works on the worst 5% of the failing endpoints and stops
after 100 iterations, and it had left SLVT at 2.4% of the cells in run pass7.
The requirements allow a quarter of the cells in SLVT.

``runs/pass8/repair_exp.tcl`` tried the change on the placed base of this run
(slow corner, ideal clocks, placement estimate):

===============================================  ===========  =========  =========  ======
Change                                           Setup WNS    TNS        Failing    SLVT
===============================================  ===========  =========  =========  ======
none (placed as in run pass7)                    -396.3 ps    -467.6 ns  4,260      0.0%
setup repair as after the clock tree             -177.3 ps    -255.4 ns  4,108      2.4%
cells of failing paths to SLVT, worst first      -170.0 ps    -2.9 ns    113        20.0%
the swap, then the bounded repair                -26.1 ps     -0.2 ns    29         20.2%
the swap, the bounded repair, an unbounded one   -20.1 ps     0.0 ns     3          20.2%
===============================================  ===========  =========  =========  ======

Of the 151,010 cells, 39,291 had negative setup slack at an output, and the
30,202 worst of them filled the fifth of the cells given to the swap. The
swap costs about a minute; the unbounded repair took two minutes more for
6 ps, and was left out. A first trial without a new wire estimate after the
swap read -38.0 ps, and the repair behind it stopped with EST-0104
(inconsistent parasitics state), so ``swap_to_slvt`` estimates the wires
again after it.

The placement stage now moves the cells of failing paths to SLVT, up to a
fifth of the cells, and then runs the bounded setup repair
(``flow/vt_swap.tcl``, ``flow/detail_place.tcl``):

.. code-block:: text

   USR vt: 39291 of 151010 cells had setup slack under 0 ps; 30202 moved to SLVT, now 20.0% of 151010 cells
   USR place: setup WNS -22.5 ps, TNS -54.9 ps, hold WNS -12.0 ps
   USR place: 160276 cells, 24552 um2 of cells, 21090 um2 of macros, core 76631 um2, utilization 44.2%
   USR place: LVT 62870, RVT 66916, SLVT 30490 (19.0%)

The placed base meets the specification's placed target of -44 ps. Ten
endpoints of the base fail, the worst the register block's codeword counter increment
(-22.5 ps, 20 cells deep), then the packer's head to its byte stage
(-9.5 ps) and the walker's header check to its position copies (-9.0 ps).
Cell area and utilization did not change.

.. image:: pass8-base-placed.png
   :width: 400

The final revision, placed the same way, reads -10.1 ps on one endpoint
(the codeword counter increment), with 19.2% of its cells in SLVT and 52.0%
utilization (run pass6-fcs: -568.9 ps).

Clock tree
----------

The tree stage ran unchanged on the new placement (4 threads, 1 hour 50
minutes, most of it in the hold repair):

.. code-block:: text

   USR cts: tree built     setup WNS -213.7 ps, TNS -11.3 ns, hold WNS -97.6 ps, 163486 cells, SLVT 19.0%
   USR cts: setup repaired setup WNS -36.0 ps, TNS -3.7 ns, hold WNS -97.6 ps, 163496 cells, SLVT 19.6%
   USR cts: func hold      setup WNS -154.7 ps, TNS -47.1 ns, hold WNS -23.7 ps, 182848 cells, SLVT 17.5%
   USR cts: hold repaired  setup WNS -154.7 ps, TNS -47.1 ns, hold WNS 3.0 ps, 183605 cells, SLVT 17.5%
   USR cts: final          setup WNS -147.8 ps, TNS -44.6 ns, hold WNS -57.7 ps, 183605 cells, SLVT 17.5%
   USR cts: 112 register clock pins over 60 ps at the slow corner, worst 107.4 ps

The setup repair after the tree reached -36.0 ps (run pass7: -213.6 ps), and
the mission mode hold repair then took it back to -154.7 ps. It added about
19,000 buffers, as in run pass7, but the paths they now delay had little
slack left. The final revision's tree stage reads -215.8 ps after the tree
and -57.3 ps after the setup repair, and was still in the hold repair when
this record was written. Of the base's 1,248 failing endpoints after the stage (counted again on
the saved database by ``runs/pass8/failing.tcl``), 790 have a hold buffer on
their worst path:

===========================================  =========  ==========  ===============
Start and end                                Endpoints  Worst       Hold buffers
===========================================  =========  ==========  ===============
``pb_tready`` to the output FIFO             314        -173.4 ps   yes
decoder link data to the link receiver       26         -101.0 ps   yes
parser to its FIFO                           258        -99.1 ps    yes
walker                                       319        -97.0 ps    no
packer                                       98         -64.0 ps    no
===========================================  =========  ==========  ===============

The input ports carry a minimum input delay of 0 at the mean clock arrival,
so a port register clocked after the mean needs delay on its input path. The
repair puts the delay cell between the port and its input buffer, where it
delays every load of the port: ``hold58202`` (HB4xp67, 134.3 ps) sits in
front of ``pb_tready``'s buffer and in the path of all 256 data registers of
the output stream. In the parser, delay cells at the FIFO slot inputs serve
short paths from the pending registers and lie on the long paths from the
shifter.

Level of buffers under a gate's first buffer
--------------------------------------------

Run pass7 found the split of long gated clock nets loading the first buffer
behind the staging defer gate with 18 copies. ``runs/pass8/cts_exp.tcl``
tried a level of buffers under such a first buffer
(``runs/pass8/gate_level.tcl``), on the placed base of run pass7's flow. It
counts register clock pins and the inputs of the tree's own cells apart, at
the slow corner on the placement estimate:

=====================================  ===============  ===========  ==============  ===========
Variant                                Register pins    Tree inputs  Worst input     Hold WNS
                                       over 60 ps       over 60 ps   slew            fast
=====================================  ===============  ===========  ==============  ===========
split alone (the flow)                 0                2,616        234.9 ps        -97.8 ps
level where a first buffer has more    0                572          164.6 ps        -101.9 ps
than 8 loads, groups within 60 um
=====================================  ===============  ===========  ==============  ===========

The level went to 231 gates, since the split leaves most first buffers of
the counters' gates with more than eight loads, and the defer gate's first
buffer still drove nine buffers over 192.8 um, with 164.6 ps at their inputs.
A first version, which also took first buffers whose loads spanned more than
60 um and grouped within 30 um, went to 263 gates and read -119.2 ps of hold.
The level is not in the flow. The sign-off's clock slew check reads clock
pins, and the register pins stay under 60 ps at the slow corner without it.

Global route
------------

.. code-block:: text

   USR route: global route   setup WNS -184.6 ps, TNS -72.8 ns, hold WNS -70.7 ps
   USR route: design repaired setup WNS -189.6 ps, TNS -72.2 ns, hold WNS -27.8 ps
   USR route: setup repaired setup WNS -67.6 ps, TNS -16.5 ns, hold WNS -27.8 ps
   USR route: timing repaired setup WNS -148.1 ps, TNS -19.3 ns, hold WNS 9.8 ps
   USR route: 0 antenna violations on the global routes

The route ends without overflow (M3 at 61.3%, the fullest). Against run
pass7 at the same stage:

===================  ==============  ==============
Global route         run pass7-base  run pass8-base
===================  ==============  ==============
Setup WNS            -212.1 ps       -148.1 ps
Setup TNS            -360.5 ns       -19.3 ns
Hold WNS             9.5 ps          9.8 ps
===================  ==============  ==============

Again the setup repair reached -67.6 ps and the hold repair (1,847 delay
cells) took setup back to -148.1 ps. The worst path runs from the parser's
input register to its FIFO slot through two HB4xp67 delay cells
(130.3 and 168.6 ps), which serve the short paths into the same slot input:

.. code-block:: text

   Startpoint: u_seg_parser.in_data[13]$_DFF_P_
   Endpoint: u_seg_parser.u_fifo.g_slot[0].slot[13]$_DFF_P_
    130.27  806.14 v hold61525/Y (HB4xp67_ASAP7_75t_R)
    168.62 1547.66 ^ hold44839/Y (HB4xp67_ASAP7_75t_R)
           -148.07   slack (VIOLATED)

``runs/pass8/hold_exp.tcl`` tried one remedy on the saved global route
(4 threads, 19 minutes). It removes the 334 delay cells that input ports
drive, marks the port nets dont-touch so that the repair must place delay
behind the port buffers, and repairs hold and then setup again:

.. code-block:: text

   EXP start            setup -148.1 ps TNS -18.7 ns failing 936 hold 8.1 ps
   EXP 334 hold buffers on input port nets
   EXP removed          setup -148.1 ps TNS -17.9 ns failing 874 hold -38.3 ps
   EXP repaired         setup -46.1 ps TNS -8.2 ns failing 554 hold -17.2 ps

Setup came back to -46.1 ps, but hold now misses by 17.2 ps, so the setup
repair undid part of the hold repair. The trade has to be settled in the flow
by a hold repair that leaves setup-critical paths alone, and this was not
tried. The experiment's figures are on the flow's timer at global route.

What was not run
----------------

- Detailed routing, extraction and sign-off of this run. Setup at global
  route is not near enough to closure for them.
- The final revision past its placement: its clock tree stage was still in
  the hold repair when this record was written.
- A change to the hold repair itself. The delay cells at the input ports and
  the parser's FIFO inputs need either a repair that places them at the
  violating loads alone or less clock skew between those registers.
