Seventh pass
============

Run pass7 takes the base revision of the current RTL (commit ``a41de9c``,
with the header CRC terms per staging bank) through the flow of commit
``0b2fc1a``. Its flow changes answer the sign-off of run pass6-base:

- The clock tree stage splits long gated clock nets (commit ``c6f6e63``),
  for the clock slew check.
- Every core scan chain starts and ends at the south edge (commit
  ``0690b0e``), for the output budget of ``scan_out[14]``.
- The shift mode times both resets as the mission mode does (commit
  ``5a312d9``), for the removal check at the ring reset synchronizer.
- The repair at global route keeps a 30% slew margin (commit ``0b2fc1a``),
  for the slew misses that came with detailed routing.
- The base revision's constant-output entry for ``pb_tuser[23]`` moves to
  ``signoff/usr-base.toml`` (commit ``62651c2``), because the full sign-off of
  the final revision failed structure on it (run pass6-fcs).

Synthesis, floorplan, scan replacement and power grid are those of run
hcs-base, whose inputs have the same content; global placement was run again
for the new chains. The base ran at 4 threads. The scripts of the experiments
below are in ``runs/pass7/``.

Clock slew behind the clock gates
---------------------------------

The sign-off of run pass6-base found 1,058 clock pins over the 60 ps clock
slew limit at TT, 921 of them on the register block's codeword counters
(``u_regs.g_cw[*].count``) and 102 on the decoder link's entries. Each
channel's 32 counter bits share one clock gate, but the placer spreads them
along the 32 read multiplexers, one for each bit: the 32 loads of the
``g_cw[48]`` gate span 357 um of half-perimeter before the tree. The tree
builder gives such a gate an H-tree of four leaves, each a BUFx12 driving 6
to 12 flip-flops over up to 150 um:

.. code-block:: text

   clknet_2_3__leaf_u_regs.g_cw\[90\].gated_clk drv clkbuf_2_3__f_...:BUFx12_ASAP7_75t_L loads 8 hpwl 91.644 worst_load_slew 97.175095
   clknet_2_2__leaf_u_regs.g_cw\[90\].gated_clk drv clkbuf_2_2__f_...:BUFx12_ASAP7_75t_L loads 8 hpwl 150.822 worst_load_slew 145.532120

The flow's timer sees the same misses right after the tree is built (slow
corner, placement estimate, clock wires on M5), so each idea was judged there,
on the placed base of this run's RTL, by ``runs/pass7/cts_exp.tcl``. The
BUFx16f ``wire41678`` that run pass6's record suspected sits on one of these
long leaves and is not their cause.

========  ===============================================  ===========  ===========  ==========  ===========
Variant   Change after the tree builder                    Pins >45 ps  Pins >60 ps  Worst (ps)  Setup skew
========  ===============================================  ===========  ===========  ==========  ===========
A         none (the stage as in run pass6)                 1,893        749          145.5       300.2 ps
B         ``configure_cts_characterization -max_slew 50``  1,893        749          145.5       300.2 ps
C         B, clusters of 12 sinks within 40 um             1,919        748          145.5       300.2 ps
L40       leaves of flip-flops only, split at 40 um        620          126          98.3        300.2 ps
M30       every clock net split at 30 um                   2            0            48.2        636.0 ps
G30       gated nets split at 30 um                        2            0            48.2        623.3 ps
H40       gated nets, none fed by a gate, at 40 um         39           10           97.2        300.2 ps
H30       gated nets, none fed by a gate, at 30 um         2            0            48.2        300.2 ps
========  ===============================================  ===========  ===========  ==========  ===========

A split cuts a net's loads in halves across their longer side until each
part spans at most the limit (width plus height), and gives each part a copy
of the net's buffer beside it, driven from the same input, so the tree keeps
its number of levels. The tree builder's own settings (B, C) changed nothing,
since a 32-sink net gets no sink clustering. Splitting the leaves alone (L)
leaves their parent nets long. Splitting every clock net (M) or gated nets
including those fed straight from a gate (G) loads the ICGx1 gates with the
copies of their first buffer and the main tree with copies of its trunk: the
clock of a walker slot flip-flop then arrived at 1,039.6 ps, against 420.9 ps
at the clock pin of another slot's gate. Variant H30 removes every pin over
60 ps and keeps the worst setup skew of variant A, with 2,427 buffers added.
It is the clock tree stage's split since commit ``c6f6e63``.

In the stage itself (see below) the split cascaded through the staging
area's ``defer_clk`` tree, whose leaves were all short: its first-level nets
spanned more than 30 um with three or more loads, so their buffers were copied
up to eight times, and all the copies hang on the one BUFx12 behind the gate.
That buffer then took 118.3 ps at the fast corner to reach a copy, the
``defer_data`` flip-flops were clocked that much later, and hold at them read
-58.5 ps after the stage. Narrower rules were tried afterwards on this run's
placed base, none of them in the flow:

========  ====================================================================  ===========  ===========  ==========
Variant   Rule                                                                  Pins >45 ps  Pins >60 ps  Worst (ps)
========  ====================================================================  ===========  ===========  ==========
E0        H30 (the stage's rule)                                                2            0            48.2
E1        gated nets of flip-flops only, one pass                               602          118          98.3
E2        H30, and never a net whose buffer is two levels below a gate          1,691        649          100.1
E3        H30 for nets of flip-flops; nets of buffers only from 4 loads, at 90  463          109          98.1
          um
E5        H30, cutting in two only where the input comes from the gate's first  2            0            48.2
          buffer
========  ====================================================================  ===========  ===========  ==========

The counts take register clock pins only, so they miss slew at the inputs of
the tree's own buffers, which is where E0 and E5 fail: in both, the first
buffer of ``defer_clk`` drives 18 copies over 231.6 um, with 264.5 ps of slew
at their inputs, since E5's cuts repeat over the passes. E1 to E3 leave the
counters' upper nets long. A rule that serves both is still to be found; one
candidate is a level of buffers under a gate's first buffer where its loads
spread wide, which delays that gate's flip-flops by one buffer.

Slew misses after detailed routing
----------------------------------

The 671 pins of run pass6-base over the slew limit at SS lie on 116 nets (a
recount of the sign-off's list by ``runs/pass7/slewcmp.tcl``; run pass6's
record gave 227). The worst are buffered nets of 34 to 56 loads, such as
``net38930`` (47 of the pins) and ``net38257`` (34). On 668 of the pins the
placement estimate read 30 to 100% of the extracted slew
(``runs/pass7/pass6-base-slew.txt``):

============================  =====
estimate over extracted slew  pins
============================  =====
0.3 to 0.4                    21
0.4 to 0.5                    72
0.5 to 0.6                    109
0.6 to 0.7                    100
0.7 to 0.8                    134
0.8 to 0.9                    164
0.9 to 1.0                    68
1.0 and more                  3
============================  =====

Two fixes were tried. A fanout limit of 24 at the placement stage's repair
took the placed base from -396.3 ps and -470.7 ns of TNS (run hcs-base) to
-466.8 ps and -991.3 ns, with the walker's wide nets buffered into its worst
paths, and was withdrawn (commit ``0b2fc1a``). The repair at global route now
keeps a 30% slew margin, which repairs a net whose estimate passes 70% of the
limit.

Placement
---------

With the new chains the placed base gave the figures of run hcs-base, with the
same worst path (the staging bank select's buffer tree into the parser):

.. code-block:: text

   USR place: setup WNS -396.3 ps, TNS -467567.1 ps, hold WNS -12.2 ps
   USR place: 160274 cells, 24550 um2 of cells, 21090 um2 of macros, core 76631 um2, utilization 44.2%

The 15 core chains hold 2,165 to 2,167 cells each and the ring chain 179.
Each core chain's last flip-flop now lies at the south end of its strip,
where run pass6 ended chain 14 at the north edge. The first placement of this
run, with the fanout limit of 24 (commit ``d652194``), read -466.8 ps and
-991.3 ns at 162,385 cells, and was not taken further.

Clock tree
----------

.. code-block:: text

   USR cts: pass 1 split 1116 gated clock nets longer than 30 um, 2200 buffers added
   USR cts: pass 2 split 77 gated clock nets longer than 30 um, 208 buffers added
   USR cts: pass 3 split 12 gated clock nets longer than 30 um, 17 buffers added
   USR cts: pass 4 split 0 gated clock nets longer than 30 um, 0 buffers added
   USR cts: setup repaired setup WNS -213.6 ps, TNS -456.6 ns, hold WNS -97.8 ps, 163456 cells, SLVT 2.7%
   USR cts: hold repaired  setup WNS -213.7 ps, TNS -478.0 ns, hold WNS 3.0 ps, 183299 cells, SLVT 2.4%
   USR cts: final          setup WNS -211.0 ps, TNS -468.3 ns, hold WNS -58.5 ps, 183299 cells, SLVT 2.4%
   USR cts: 110 register clock pins over 60 ps at the slow corner, worst 107.4 ps

Setup after the tree's repair is -213.6 ps, against -435.1 ps in run
pass6-base, from the header CRC change. The clock pins over 60 ps at the slow
corner fell from 1,186 (run pass6-base's tree stage, measured the same way) to
110, now spread over the context store (36), output FIFO (33), walker (17) and
others, with 8 left on the counters; the worst is 107.4 ps at
``u_ofifo.pb_tdata[152]``. The hold of -58.5 ps after the stage is the
``defer_data`` case described above. Every port register is within the skew
limit on the project's script (link -19.7 ps, stream -20.2 ps, ring 1.6 ps at
the slow corner).

Global route
------------

.. code-block:: text

   USR route: global route   setup WNS -241.3 ps, TNS -551.9 ns, hold WNS -76.0 ps
   USR route: design repaired setup WNS -242.4 ps, TNS -547.5 ns, hold WNS -41.8 ps
   USR route: setup repaired setup WNS -212.1 ps, TNS -329.2 ns, hold WNS -41.8 ps
   USR route: timing repaired setup WNS -212.1 ps, TNS -360.5 ns, hold WNS 9.5 ps
   USR route: 0 antenna violations on the global routes

With the 30% margin the slew repair found 403 slew violations (run
pass6-base: 73) and inserted 738 buffers in 380 nets. The route ends with no overflow on any
layer (M3 at 61.3%, the fullest). Setup at -212.1 ps is 44.4 ps better than
run pass6-base at the same stage.

Detailed route and extracted timing
-----------------------------------

The router ended without a violation after nine iterations, in 56 minutes at
10 threads (peak 27.5 GB): 71,812 violations after the first iteration,
14,260, 11,055, 481, 19, 1, 1 and 0 after the others. The wires are
1,845,753 um long with 2,184,417 vias (run pass6-base: 2,017,512 um). The
final stage (without the ECO stage) and GDS followed:

.. code-block:: text

   USR final: slow corner setup WNS -204.8 ps, hold WNS 7.1 ps
   USR final: fast corner setup WNS 100.9 ps, hold WNS -10.5 ps
   USR final: setup TNS -360.8 ns
   USR skew: 0 interface corners over the limit

.. image:: pass7-base-routed.png
   :width: 400

Setup is 50.2 ps better than run pass6-base's extracted -255.0 ps, and TNS
fell from -701.4 to -360.8 ns. The worst paths now lie in the walker, from its
slot data and table copies to ``step_table`` (-204.8, -202.9 and -202.3 ps).
Hold misses by 10.5 ps at the fast corner, from the parser's FIFO to the
walker's slot data and between codeword counters of different channels. The
project's skew script puts every port register within the limit (link
-15.4 ps, stream 20.6 ps, ring 2.5 ps at the slow corner).

``runs/pass7/final_slews.tcl`` counts slew on the extracted parasitics, with
the scan controls free. On run pass6-base it gives the sign-off's 671 data
pins at SS, and 1,563 clock pins over 60 ps at the slow corner, where the
sign-off found 1,058 at TT:

===================================  ===============  ===============
Extracted, flow's timer              run pass6-base   run pass7-base
===================================  ===============  ===============
Data pins over the slew limit, slow  671              2
Data pins over the slew limit, fast  not counted      22
Clock pins over 60 ps, slow          1,563            142
Clock pins over 60 ps, fast          not counted      0 (worst 59.3)
===================================  ===============  ===============

The 142 clock pins over 60 ps at the slow corner are spread over the context
store (59), output FIFO (33), parser (16), counters (14) and walker (11); the
worst is 107.2 ps at ``u_ofifo.pb_tdata[152]``.

Sign-off of slack and electrical
--------------------------------

``signoff run signoff/usr.toml -D rev=base -j 6 --only slack,electrical`` ran
on the final database from the worktree of commit ``0b2fc1a`` (38 minutes):

.. code-block:: text

   fail setup/func/SS: -0.20483 ns, u_walker.g_slot[3].data[88]$_DFF_P_/QN to u_walker.step_table[212]$_DFF_P_/D; 5127 of 67415 endpoints miss, by 360.9 ns in all
   fail hold/func/FF: -0.01054 ns, u_seg_parser.u_fifo.g_slot[4].slot[96]$_DFF_P_/QN to u_walker.g_slot[4].data[96]$_DFF_P_/D; 56 of 67415 endpoints miss
   fail hold/shift/FF: -0.01254 ns, u_seg_parser.u_fifo.g_slot[4].slot[96]$_DFF_P_/QN to u_walker.g_slot[4].data[96]$_DFF_P_/D; 110 of 67415 endpoints miss
   fail slew/func/SS: 2 pins over; worst _177901_/B 0.3428 ns (at most 0.32)
   fail slew/func/FF: 22 pins over; worst _185134_/B 0.3237 ns (at most 0.32)
   SIGNOFF PARTIAL usr-base (not signed off): 0 passed; open: slack, electrical

The sign-off agrees with the flow's timer (setup -204.8 ps, slew 2 pins at
SS and 22 at FF). The output budget of ``scan_out[14]`` and the shift mode
removal check at the ring reset synchronizer, which failed in run pass6-base,
now pass, as do the other 37 slack items; hold misses by up to 12.5 ps at FF.

What was not run
----------------

- The full sign-off of this run, and with it the clocks check, which took
  1 hour 40 minutes of run pass6-base's sign-off. How far the slow-corner
  counts above carry to the sign-off's TT limit is not known from this run.
- The final revision on this flow and RTL.
- The ECO stage.
