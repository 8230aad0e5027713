Fourteenth pass
===============

Run pass14 lays out both revisions of the mended RTL again from synthesis:
the DOCSIS HCS, the header that a failed codeword cuts, the walker's
hand-over between back-to-back grants of one flow and the ring response bus
across a core reset. Both revisions started from commit ``ef5c83c`` at
5 threads each, and the flow changes merged meanwhile (commit ``6ef5bd2``)
reached them before their tree stages. These keep SLVT out of the buffers
and hold cells of every stage after placement, judge the targets on the
delivered database and let the port register skew script fail. The base's
global route stage runs at 7 threads.

Placement and clock tree of the base
------------------------------------

The base places at -3.5 ps, on the walker's base register into its hot
position decoders, against +1.2 ps for the RTL of ``3082cfc`` (run
pass11-rtl):

.. code-block:: text

   USR place: setup WNS -3.5 ps, TNS -4.8 ps, hold WNS -11.6 ps
   USR place: 160994 cells, 24574 um2 of cells, 21090 um2 of macros, core 76631 um2, utilization 44.2%
   USR place: LVT 62506, RVT 67664, SLVT 30824 (19.1%)

The tree stage is the first with every macro clock pin on a buffer of its
own (commit ``8da5b28``) on the base. No register clock pin is over 60 ps at
the slow corner, against 93 (worst 106.5 ps) on the base's tree of run
pass12, and the port register skew script finds every interface within the
limit:

.. code-block:: text

   USR cts: final          setup WNS -43.9 ps, TNS -1.9 ns, hold WNS -4.6 ps, 167852 cells, SLVT 19.4%
   USR cts: 0 register clock pins over 60 ps at the slow corner, worst 59.8 ps
   link    core_clk  slow         298     614.0      -9.4      11.0      11.0      44.4  within
   stream  core_clk  slow         316     614.0      -4.6      35.9      35.9      44.4  within
   ring    rng_clk   slow          98     145.0      -4.8       4.0      -4.8     200.0  within

The worst path after the tree runs from a walker head copy to the relative
PDU pointer (``u_walker.g_copy[6].u_head/q[4]`` to ``u_walker.pdu_rel[6]``,
21 cells in SLVT, four of them placement buffers, and a carry chain of four
MAJx2), the same walker path that was second on the routed base of run
pass13. Its capture clock arrives at about 675 ps, with six delay buffers
that the tree builder put ahead of the register tree's root to balance it
with the macros.

The share of SLVT cells rose from 19.1% to 19.4% in the tree stage, through
the threshold voltage swaps of its setup repair. The setup repair of the
tree stage, run again on a tree of the RTL of ``6b1dc92`` built with commit
``af343fa``, ended at -39.2 ps without the swaps and at -21.8 ps with them, so
they stay, and the target check holds the share to 25% on the delivered
database.

Placement of the final revision
-------------------------------

The final revision places at -1.8 ps on one endpoint, the link's grant bank
into the FCS group's read skip, against -25.2 ps for the RTL of ``3082cfc``
placed from a saved global placement (run pass13-fcs):

.. code-block:: text

   USR place: setup WNS -1.8 ps, TNS -1.8 ps, hold WNS -11.6 ps
   USR place: 188960 cells, 28753 um2 of cells, 21090 um2 of macros, core 76631 um2, utilization 51.8%
   USR place: LVT 67460, RVT 85486, SLVT 36014 (19.1%)

Its tree stage reads -34.6 ps, against -50.0 ps on the tree of run
pass13-fcs. One register clock pin is over 60 ps at the slow corner, against
25 there, and every interface is within the port register skew limit:

.. code-block:: text

   USR cts: final          setup WNS -34.6 ps, TNS -0.5 ns, hold WNS -13.9 ps, 196455 cells, SLVT 18.9%
   USR cts: 1 register clock pins over 60 ps at the slow corner, worst 76.5 ps
   link    core_clk  slow         298     553.6      -4.5      16.8      16.8      44.4  within
   stream  core_clk  slow         318     553.6     -10.8       7.6     -10.8      44.4  within

Global route of the base
------------------------

The global route has no overflow (34.3% of the resources on M2 to M7,
2,164,068 um of wire), and the stage's repair ends at -27.0 ps:

.. code-block:: text

   USR route: global route   setup WNS -67.8 ps, TNS -7.7 ns, hold WNS -40.7 ps
   USR route: setup repaired setup WNS -27.0 ps, TNS -1.3 ns, hold WNS -35.6 ps
   USR route: timing repaired setup WNS -27.0 ps, TNS -1.4 ns, hold WNS -1.3 ps

The worst path then runs from the walker's partial header CRC
(``u_walker.v1_part[12]``) through five XNOR2 of the HCS compare into a slot
record (``u_walker.g_slot[4].record[36]``), 20 cells in SLVT. Its capture
clock arrives 121 ps before its launch clock (556.2 against 677.4 ps), so it
is the kind of path that the useful-skew stage takes. The first of the
stage's four hold passes ran more than 3,500 iterations at -7.8 ps on
``u_link_rx.link_data[206]`` while it repaired the endpoints inside the
10 ps margin, most of the stage's 1 h 39 min at 7 threads.

Useful skew on the base
-----------------------

The skew stage delays 147 flip-flops with 106 buffers and then repairs
setup and hold on the global routes. It ends with setup 2.6 ps short and
hold met, against -16.1 ps and -5.3 ps at the same point of run pass13-base:

.. code-block:: text

   USR skew: global route     setup WNS -29.4 ps, TNS -3.5 ns, hold WNS -18.9 ps
   USR skew: 106 buffers delay 147 flip-flops
   USR skew: setup repaired   setup WNS -11.7 ps, TNS -0.5 ns, hold WNS -19.0 ps
   USR skew: setup repaired again setup WNS -2.0 ps, TNS -0.0 ns, hold WNS -25.7 ps
   USR skew: hold repaired    setup WNS -2.6 ps, TNS -0.0 ns, hold WNS 5.2 ps

The two worst endpoints are a link input into its port register
(``dl_data[191]`` to ``u_link_rx.link_data[191]``, -2.6 ps) and a walker
path into a slot record (``u_walker.wq_w_flow[2]`` to
``u_walker.g_slot[0].record[26]``, -2.0 ps). The database has 172,852 cells.
Its placement density (``runs/pass14-base-global-skewed.png``) is highest in
the channel between the two northern reserved context banks on the east
side (the FCS group's banks in the final revision) and
along the west edge, where the link's port registers and their hold cells
sit. The global route of the same placement had no overflow.

Global route of the final revision
----------------------------------

The final revision's global route has no overflow either (36.3% of the
resources, 2,303,658 um of wire), and its stage ends at -21.6 ps with hold
met:

.. code-block:: text

   USR route: global route   setup WNS -53.7 ps, TNS -4.8 ns, hold WNS -47.8 ps
   USR route: setup repaired setup WNS -21.6 ps, TNS -1.0 ns, hold WNS -35.4 ps
   USR route: timing repaired setup WNS -21.6 ps, TNS -1.0 ns, hold WNS 4.7 ps

Its worst paths run from a walker slot record into the hot position
registers (``u_walker.g_slot[2].record[19]`` to ``u_walker.u_hot_low/q[14]``
and ``u_hot_high/q[14]``), no longer from the link's grant bank into the FCS
group's read skip, which led the final revision in runs pass6 to pass13.

Checks of the tree database
---------------------------

The mends put an unreset synchronizer on the register block's request and a
simulation check on the ring response bus in the top, which synthesis leaves
out. To see early whether the sign-off takes them, its structure, crossings
and rtl checks were run on the tree databases of both revisions, with a copy
of the configuration outside the project whose database entry names
``cts.odb`` (``signoff run ... --only structure,crossings,rtl``). The base:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 41 s
   PASS  crossings    8 of 8 items passed, 101 s
   PASS  rtl          7 of 7 items passed, 578 s
           note: not a full proof: 12 of 101149 compare points rest on 20000 random cycles (u_seg_parser.in_syndrome[0], ...)

The final revision passes the same three (structure in 55 s, crossings in
181 s, rtl with 79 of 113,136 compare points on random cycles, most of them
in the FCS unit).

Useful skew on the final revision
---------------------------------

The final revision's skew stage delays 142 flip-flops with 100 buffers. Its
second hold repair costs setup 7.5 ps, and it ends at -16.0 ps with hold
met on the global routes:

.. code-block:: text

   USR skew: global route     setup WNS -32.8 ps, TNS -1.4 ns, hold WNS -47.8 ps
   USR skew: 100 buffers delay 142 flip-flops
   USR skew: setup repaired   setup WNS -8.5 ps, TNS -0.1 ns, hold WNS -51.0 ps
   USR skew: setup repaired again setup WNS -8.5 ps, TNS -0.1 ns, hold WNS -20.2 ps
   USR skew: hold repaired    setup WNS -16.0 ps, TNS -0.1 ns, hold WNS 5.2 ps

Its worst endpoints are link inputs into their port registers
(``dl_data[111]`` to ``u_link_rx.link_data[111]``), whose paths carry a
112 ps HB4 delay cell for hold.

Detailed route
--------------

Both revisions routed without a marker, the base in 50 min and the final
revision in 60 min at 11 threads (peaks of 27.2 and 28.0 GB):

.. code-block:: text

   base  [INFO DRT-0199]   Number of violations = 75129 ... 15394 ... 12657 ... 557 ... 25 ... 6 ... 2 ... 2 ... 0
   fcs   [INFO DRT-0199]   Number of violations = 82575 ... 17207 ... 13913 ... 624 ... 19 ... 4 ... 3 ... 3 ... 0
   USR route: 0 antenna violations after detailed route
   USR route: 0 router markers left

The final stage extracts the routes and times them at both corners:

.. code-block:: text

   base  USR final: slow corner setup WNS -38.5 ps, hold WNS -0.1 ps
   base  USR final: fast corner setup WNS 132.0 ps, hold WNS -5.7 ps
   base  USR final: setup TNS -1.1 ns
   fcs   USR final: slow corner setup WNS -70.2 ps, hold WNS -1.3 ps
   fcs   USR final: fast corner setup WNS 134.5 ps, hold WNS -13.9 ps
   fcs   USR final: setup TNS -2.3 ns

Setup lost 36 ps on the base and 54 ps on the final revision between the
global routes and the extracted detailed routes. On the base, the worst path
runs from the west context group's read flow register into its north write
data (``u_ctx.u_group_w.read_flow[0]`` to ``ram_wdata_north[72]``). The
select that it drives reaches the write data of both banks through a
BUFx10 at 132 ps and an OA222 at 188 ps, a long net whose detailed route is
longer than its global route. On the final revision the worst path runs
from the packer's open flag (``u_packer.d_open``) into its write-back data,
through single-drive AOI21, AO32 and OR5 cells of 76 to 120 ps each, and its
capture clock arrives 92 ps before its launch clock. Hold misses at the fast
corner are on the codeword counters' sums into the counters
(``u_regs.cw_sum_3`` to ``u_regs.g_cw[*].count``).

The routed layout of the base is in ``runs/pass14-base-routed.png``.

Target and own checks of the routed databases
---------------------------------------------

The target check now judges ``final.odb``. Its routing-layer step called a
method that the database's wire does not have, and stopped on the first
routed database it was given. Commit ``0a879ab`` reads the wires with the
wire decoder; a copy with the locked top layer set to M6 reports 16,934
shapes above it and exits 1. Run on the two final databases:

.. code-block:: text

   base  USR check: pass  utilization 49.8% (limit 52%, base target 48%)
   base  USR check: pass  SLVT 19.4% of 172852 cells (limit 25%)
   fcs   USR check: MISS  utilization 57.2% (limit 52%, base target 48%)
   fcs   USR check: pass  SLVT 19.0% of 200475 cells (limit 25%)

Every other target passes on both (core, macros, keep-outs, 750 pins on
their edges, routing layers, 390 and 388 clock gates on ``scan_mode``, every
scan cell in a chain). The SLVT share stays under 20% after routing. The
final revision's cell area grew from 51.8% at placement to 57.2% in the
routed database, through the clock tree, the hold cells and the repairs, so
it misses the 52% at which the outline was set. The base grew from 44.2% to
49.8%.

The outline check on the two final databases passes (every pin and macro of
the final revision at the base's place). The scan shift simulation passes on
both routed netlists (16 chains), as does the four-state check of both
revisions. The port register skew at the end of the final stage is within
44.4 ps on every interface and corner (base link -13.1 and stream 24.3 ps
at SS, final revision link 14.7 and stream -24.5 ps).

Sign-off of the routed base
---------------------------

``signoff run signoff/usr.toml -D rev=base -j 4 --record`` ran on the final
stage's database from 04:41 to 07:26, beside the final revision's detailed
route and sign-off:

.. code-block:: text

   PASS  design       14 of 14 items passed, 45 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  placement    4 of 4 items passed, 183 s
   PASS  bench        16 of 16 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  coverage     3 of 3 items passed, 436 s
   PASS  crossings    8 of 8 items passed, 737 s
   PASS  lvs          7 of 7 items passed, 1530 s
   PASS  rtl          7 of 7 items passed, 1613 s
   PASS  gatesim      24 of 24 items passed, 1922 s
   PASS  grid         7 of 7 items passed, 2101 s
   PASS  drc          3 of 3 items passed, 3769 s
   PASS  macros       15 of 15 items passed, 3928 s
   PASS  power        4 of 4 items passed, 3929 s
   PASS  mutants      2 of 2 items passed, 3950 s
   OPEN  electrical   7 of 13 items passed, 4968 s
   FAIL  slack        37 of 43 items passed, 4993 s
   FAIL  clocks       13 of 17 items passed, 8871 s
   PASS  ir           2 of 2 items passed, 9450 s
   PASS  routing      5 of 5 items passed, 9902 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL usr-base (not signed off): 24 passed; failed: slack, clocks; open: electrical, goals

The failures are items that were not yet listed and rows that no longer
had a miss under them:

.. code-block:: text

   fail hold/func/SS: -0.000135 ns, u_regs.g_cw[4].count[23]$_DFF_P_/QN to u_regs.g_cw[20].count[24]$_DFF_P_/SI; 1 of 67453 endpoints
   fail hold/shift/SS: -0.002135 ns, the same path
   fail pending/hold/shift/TT: nothing fails under the pending row usr-base:slack:hold/shift/TT: remove the row
   fail setup/func/SS: -0.038535 ns, u_ctx.u_group_w.read_flow[0]$_DFF_P_/QN to u_ctx.u_group_w.ram_wdata_north[72]$_DFF_P_/D; 146 of 67454 endpoints miss, by 1.118 ns in all
   fail hold/func/FF: -0.005713 ns, u_regs.cw_sum_3[2]$_SDFF_PP0_/QN to u_regs.g_cw[59].count[2]$_DFF_P_/D; 14 of 67453 endpoints
   fail hold/shift/FF: -0.007713 ns, the same path; 64 of 67453 endpoints
   fail port_skew/func/SS/core_clk: 0.050061 ns (at most 0.044444), u_regs.g_cw[70].count[28]$_DFF_P_/CLK at 0.6695, mean 0.6195; 1 of 643 port registers over
   fail port_skew/func/TT/core_clk: 0.055505 ns, u_regs.g_cw[4].count[21]$_DFF_P_/CLK at 0.5227, mean 0.4672; 2 of 643
   fail port_skew/func/FF/core_clk: 0.064259 ns, the same register; 2 of 643
   fail pending/slew/func/TT: nothing fails under the pending row usr:clocks:slew/func/TT: remove the row
   fail slew/func/SS: 14 pins over; worst clkbuf_1_0_0_u_regs.g_cw[4].gated_clk_split_1/A 0.3565 ns (at most 0.32)

The two port registers over the skew limit are codeword counter bits
behind their clock gates, at the head of scan chain 4
(``scan_in[4]`` to ``u_regs.g_cw[70].count[28]/SI``) and the end of chain 0
(``u_regs.g_cw[4].count[21]/QN`` to ``scan_out[0]``). The sign-off takes the
scan ports as ports in mission mode, and the project's port register skew
script, which takes only registers wired straight to a port, does not see
them. The clock slew at TT, which failed in run pass6 with 1,058 pins over,
passes. IR drop is 1.26% on VDD and 1.38% on VSS, and power 183.7 mW (both
estimates, since the macros count only their Liberty power).
``signoff/pending`` now lists every miss of this run, and the
``runs/signoff.csv`` rows of the base are this run's.

The base's hand-off views were written from this database by ``make views
REV=base``. The read-back compares 744 ports at each corner, and the worst
difference is -1.02 ps at the slow corner (``dl_credit``) and -1.06 ps at the
fast corner (``dl_ready``).

Sign-off of the routed final revision
-------------------------------------

``signoff run signoff/usr.toml -D rev=fcs -j 4 --record`` ran on the final
revision's final stage database from 05:56 to 08:28, beside the base's
sign-off, the ECO trials, the views and CI:

.. code-block:: text

   PASS  size         2 of 2 items passed, 94 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  structure    7 of 7 items passed, 143 s
   PASS  bench        16 of 16 items passed, 292 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 401 s
   PASS  crossings    8 of 8 items passed, 599 s
   PASS  grid         7 of 7 items passed, 1067 s
   PASS  rtl          7 of 7 items passed, 1441 s
   PASS  gatesim      24 of 24 items passed, 1473 s
   PASS  placement    4 of 4 items passed, 1878 s
   PASS  drc          3 of 3 items passed, 3448 s
   PASS  mutants      2 of 2 items passed, 3500 s
   PASS  lvs          7 of 7 items passed, 3719 s
   PASS  power        4 of 4 items passed, 3949 s
   PASS  macros       15 of 15 items passed, 4015 s
   FAIL  electrical   7 of 13 items passed, 4402 s
   PASS  parasitics   3 of 3 items passed, 4418 s
   FAIL  slack        35 of 44 items passed, 4431 s
   PASS  corners      11 of 11 items passed, 4431 s
   PASS  exceptions   3 of 3 items passed, 8259 s
   FAIL  clocks       13 of 17 items passed, 8260 s
   PASS  constrained  19 of 19 items passed, 8260 s
   PASS  sdc          21 of 21 items passed, 8260 s
   PASS  ir           2 of 2 items passed, 8474 s
   PASS  routing      5 of 5 items passed, 9239 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL usr-fcs (not signed off): 24 passed; failed: slack, clocks, electrical; open: goals

.. code-block:: text

   fail setup/func/SS: -0.070234 ns, u_packer.d_open$_DFF_P_/QN to u_packer.wb_p_data[45]$_SDFFE_PP0P_/D; 167 of 75717 endpoints miss, by 2.302 ns in all
   fail hold/func/FF: -0.01394 ns, u_regs.cw_sum_3[22]$_SDFF_PP0_/QN to u_regs.g_cw[41].count[22]$_DFF_P_/D; 22 of 75716 endpoints
   fail hold/shift/FF: -0.01594 ns, the same path; 32 of 75716 endpoints
   fail hold/func/SS: -0.001284 ns, u_regs.g_cw[26].count[13]$_DFF_P_/QN to u_regs.g_cw[58].count[13]$_DFF_P_/SI; 3 of 75716 endpoints
   fail hold/shift/TT: -0.00514 ns, u_regs.g_cw[27].count[22]$_DFF_P_/QN to u_regs.g_cw[58].count[22]$_DFF_P_/SI; 1 of 75716 endpoints
   fail pending/output_setup/func/SS: nothing fails under the pending row usr-fcs:slack:output_setup/func/SS: remove the row
   fail pending/removal/shift/SS: nothing fails under the pending row usr-fcs:slack:removal/shift/SS: remove the row
   fail slew/func/SS: 9 pins over; worst _268280_/A1 0.3663 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.079903 ns (at most 0.044444), u_regs.g_cw[2].count[22]$_DFF_P_/CLK at 0.6396, mean 0.5597; 1 of 645 port registers over
   fail pending/slew/func/TT: nothing fails under the pending row usr:clocks:slew/func/TT: remove the row

The register over the port skew limit is the codeword counter bit that ends
scan chain 1 (``u_regs.g_cw[2].count[22]`` to ``scan_out[1]``), as on the
base. Clock slew at TT passes here too, so its row is gone. IR drop is 1.05%
on VDD and 1.28% on VSS, and power 195.7 mW (estimates). The output budget of
``scan_out[14]`` and the removal check at the ring reset
synchronizer, which failed in run pass6, pass, and their rows are gone from
``signoff/pending``. The slew misses are the inputs of 18 OAI22 and AOI cells
that one placement buffer (``place42532``, BUFx8) drives over a long net.

The final revision's views were written from this database by ``make views
REV=fcs`` and read back within 1.07 ps at the slow corner and 0.98 ps at the
fast corner (``dl_ready``).

Not run
-------

- The ECO stage on the routed databases of this run. Its repair session and
  trial routes on a copy of the base are in ``runs/eco-base.rst``; no route
  of the repair reached a database, so ``make signoff`` still reads the
  routed databases.
- ``make signoff`` from a clean checkout. The stages, the target checks, the
  outline check, the scan shift simulation, the four-state check, the views
  and the two sign-off runs were each run by hand on the same databases.
