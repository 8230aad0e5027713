Twelfth pass
============

Run pass12 takes the ECO stage to its end on the routed base of run pass11
(RTL of commit ``a41de9c``), and takes the restructured RTL of commit
``3082cfc`` through the clock tree, global route and useful-skew stages
(``pass12-base``) and the final revision through its tree and global route
(``pass12-fcs``). The base's ECO route ran at 10 threads, the other stages at
3 or 4, side by side.

ECO stage on the routed base
----------------------------

The repair session (``flow/eco.tcl``, run at the end of pass11) had left
``eco_repaired.odb`` at -18.8 ps setup on the extracted routes, with 505 new
or resized cells and 1,191 nets unrouted. Its detailed route was started again
on a free machine and did not converge:

.. code-block:: text

   Completing 10% with 0 violations.
   Completing 20% with 0 violations.
   Completing 30% with 3308743 violations.
   Completing 50% with 4955819 violations.
   elapsed time = 00:12:20, memory = 32343.10 (MB).

It was stopped at 34 GB. The repair session routes the whole block globally
before it opens incremental routing, so every net leaves it with a new guide,
while the nets that the repair did not touch keep their old detailed wires.
The router then works on every net, and the old wires and new guides no longer
agree.

The routing session (``flow/eco_route.tcl``) now removes the detailed wires of
every signal net and routes the block in detail from the repair session's
guides, as the routing stage does from its own. That route ran as the first
one had:

.. code-block:: text

   USR eco: detailed wires of 171203 nets removed
   [INFO DRT-0199]   Number of violations = 73632.
   [INFO DRT-0199]   Number of violations = 14999.
   [INFO DRT-0199]   Number of violations = 11935.
   [INFO DRT-0199]   Number of violations = 562.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 16:59:45, elapsed time = 01:54:46, memory = 22732.05 (MB), peak = 27581.28 (MB)
   USR eco: 0 antenna violations after routing round 1
   USR eco: 0 router markers left
   USR final: slow corner setup WNS -62.5 ps, hold WNS -10.5 ps
   USR final: fast corner setup WNS 132.6 ps, hold WNS -18.8 ps
   USR final: setup TNS -0.8 ns

The stage took 2 h 12 min with a peak of 28.2 GB, and the final stage and
GDS followed (``make flow-gds-base USR_ECO=1``).

==================  ==============  ===============  ==============
Base, RTL a41de9c   Routed          ECO, repaired    ECO, routed
==================  ==============  ===============  ==============
Setup (SS)          -57.4 ps        -18.8 ps         -62.5 ps
TNS                 -2.5 ns         -0.4 ns          -0.8 ns
Hold (FF)           -17.5 ps        -17.5 ps         -18.8 ps
Timed on            extraction      extraction and   extraction
                                    placement
==================  ==============  ===============  ==============

The repair took the total from -2.5 to -0.8 ns, but not the worst path. It is
still the 14-gate OR ripple of codeword counter 2's increment
(``u_regs.cw_value_2[4]`` to ``cw_value_2[31]``), and its longest wire
(``_182260_``) reads 110.5 ps after the new route, against 104.5 ps before it.
The repair's estimate of -18.8 ps held only as long as the other wires stayed
as they were. The RTL of ``e2659ca`` takes this ripple out, so no further ECO
was run on this database. The hold repair left 48 endpoints, for the reason
given below, and the plain-buffer pass that now follows it had not yet been
written when this repair ran.

The sign-off command ran a subset of its checks on this database
(``--only equiv,placement,antenna,drc,lvs,parasitics,slack,electrical,clocks``,
6 jobs). Equivalence with the synthesized netlist and placement passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 138 s
   PASS  placement    4 of 4 items passed, 178 s

The run was stopped after 50 minutes, in its DRC windows and the shift mode's
timing, when free memory fell under 3 GB beside the restructured base's
detailed route, so antenna, DRC, LVS, parasitics, slack, electrical and
clocks gave no verdict on the ECO-routed base.

.. image:: pass12-base-eco-routed.png
   :width: 400

Base of the restructured RTL
----------------------------

The placed base of run pass11-rtl (+1.2 ps) went through the tree stage of
commit ``d5260e3`` in 29 min at 4 threads:

.. code-block:: text

   USR cts: tree built     setup WNS -226.3 ps, TNS -13.2 ns, hold WNS -94.9 ps, 161277 cells, SLVT 19.4%
   USR cts: setup repaired setup WNS -36.2 ps, TNS -2.6 ns, hold WNS -94.9 ps, 161286 cells, SLVT 20.3%
   USR cts: func hold      setup WNS -36.2 ps, TNS -2.6 ns, hold WNS -11.4 ps, 166635 cells, SLVT 19.6%
   USR cts: final          setup WNS -33.6 ps, TNS -2.0 ns, hold WNS -10.8 ps, 166635 cells, SLVT 19.6%
   USR cts: 93 register clock pins over 60 ps at the slow corner, worst 106.5 ps

The worst path after the tree is no longer the counters. It runs from the
walker's write queue (``u_walker.wq_w_flow[7]``) into a slot record
(``u_walker.g_slot[3].record[66]``), whose clock gate's registers are clocked
at 479 ps against 596 ps at the launch register.

The hold misses after the tree, before repair, by class (fast corner):

===================================  =========  ========  =======  ==============
Endpoint from startpoint             Endpoints  Worst     Sum      Capture less
                                                                   launch clock
===================================  =========  ========  =======  ==============
Gated scan input from gated reg.     2,644      -73.0 ps  49.6 ns  +90.1 ps
Macro input from gated register      665        -73.9 ps  21.7 ns  +90.2 ps
Gated register from ungated reg.     654        -25.5 ps  4.3 ns   +72.0 ps
Macro input from ungated register    613        -38.1 ps  9.0 ns   +102.2 ps
Ungated scan input from gated reg.   383        -62.4 ps  8.4 ns   +67.8 ps
Ungated register from port           296        -47.2 ps  10.2 ns  
Gated scan input from ungated reg.   252        -51.3 ps  4.1 ns   +62.5 ps
Ungated register from gated reg.     167        -46.4 ps  1.6 ns   +90.1 ps
Other classes                        50         -43.8 ps  0.4 ns
===================================  =========  ========  =======  ==============

Every register class misses with the capture clock 60 to 100 ps after the
launch clock, which is the spread between clock gates that the Clock tree
section of the specification lists as open.

Hold repair with plain buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mission-mode repair inserted 5,349 delay cells and then made no further
change in 6,140 iterations, leaving 85 link port registers at up to
-11.4 ps:

.. code-block:: text

     6140 |       0 |    5349 |            0 |    +1.1% | -11.426 | -222.457 | u_link_rx.link_vld$_SDFF_PP0_/D
   [WARNING RSZ-0066] Unable to repair all hold violations.

Those registers have 54 to 89 ps of setup slack, enough for a BUFx2 but not
for an HB3xp67 or HB4xp67 at the slow corner, and the repair offers only the
delay cells once they are freed. ``runs/pass12/hold_buffers.tcl`` repeated the
repair on the saved tree with the delay cells barred again:

.. code-block:: text

   USR exp: before hold WNS -12.550904810084642 setup WNS -33.5587114994386
   [INFO RSZ-0046] Found 195 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 185 hold buffers.
   USR exp: after func hold WNS 0.012545520228393694 setup WNS -33.5587114994386

Commit ``0db2bf3`` therefore follows each delay-cell pass with a plain-buffer
pass in both modes, in the tree, global route, skew and ECO stages.

Global route and useful skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route stage took 2 h at 4 threads:

.. code-block:: text

   USR route: global route   setup WNS -61.8 ps, TNS -8.5 ns, hold WNS -32.7 ps
   USR route: design repaired setup WNS -57.7 ps, TNS -7.9 ns, hold WNS -46.9 ps
   USR route: setup repaired setup WNS -22.0 ps, TNS -1.1 ns, hold WNS -46.9 ps
   [INFO RSZ-0032] Inserted 2783 hold buffers.
   USR route: timing repaired setup WNS -32.7 ps, TNS -1.2 ns, hold WNS -7.7 ps
   [INFO RSZ-0032] Inserted 119 hold buffers.
   USR route: timing repaired setup WNS -32.7 ps, TNS -1.2 ns, hold WNS 8.4 ps

The stage started with the script of ``d5260e3``. The plain-buffer pass was
written into ``flow/route.tcl`` while it ran, and OpenROAD, which reads a
script as it goes, ran the last part of the edited file after its first
"timing repaired" line: one more mission-mode pass with plain buffers (119
buffers), legalization and incremental routing. The database is legal and
timed, but the stage is not exactly what either commit's script gives. The
final revision's tree stage, also running at the time, did not run the new
pass. It wrote its database and then stopped in its last reports on a piece of
a shifted line (``invalid command name "k_expanded"``), so make counted the
stage as failed and its hold report after repair is missing. Flow scripts are
not edited while a stage runs them.

The useful-skew stage (``flow/skew.tcl``, ``flow/skew_repair.tcl`` of
``0db2bf3``):

.. code-block:: text

   USR skew: global route     setup WNS -36.2 ps, TNS -2.3 ns, hold WNS -40.0 ps
   USR skew: round 1 buffered 117 leaf groups, 10 flip-flops without room
   USR skew: round 2 buffered 24 leaf groups, 8 flip-flops without room
   USR skew: 141 buffers delay 213 flip-flops
   USR skew: routed again     setup WNS -12.8 ps, TNS -0.1 ns, hold WNS -26.2 ps
   USR skew: setup repaired   setup WNS -9.7 ps, TNS -0.0 ns, hold WNS -26.2 ps
   [INFO RSZ-0032] Inserted 587 hold buffers.
   [INFO RSZ-0032] Inserted 181 hold buffers.
   USR skew: timing repaired  setup WNS -14.7 ps, TNS -0.1 ns, hold WNS -5.3 ps
   [INFO RSZ-0051] Resized 44 instances: 0 up, 0 up match, 0 down, 44 VT
   USR skew: setup repaired again setup WNS -9.7 ps, TNS -0.0 ns, hold WNS -34.8 ps

Setup on the global routes is -9.7 ps, against -15.7 ps for the old RTL in
run pass10, and within the 25 ps that the flow asks before detailed routing.
Hold is not. The second setup repair, which follows the hold repair, moved 44
cells to a faster threshold voltage, and its changes were legalized and
routed again. Hold at the link port registers fell from -5.3 to -34.8 ps
(``dl_data[91]`` to ``u_link_rx.link_data[91]``). Which of these changes
moved the port paths was not traced:

.. code-block:: text

   309.80  309.80   clock network delay (propagated)
     0.00  309.80 v input external delay
    11.59  330.00 v hold49474/Y (BUFx2_ASAP7_75t_SL)
     9.17  339.17 v hold48724/Y (BUFx2_ASAP7_75t_SL)
    12.68  351.85 v hold40171/Y (BUFx4_ASAP7_75t_SL)
     9.61  361.46 v input39203/Y (BUFx2_ASAP7_75t_SL)
   383.03  383.03   clock network delay (propagated)
   -34.76   slack (VIOLATED)

The input delay counts from the reference register's early clock (309.8 ps
at FF), the port register's late clock arrives at 383.0 ps, and no clock
reconvergence credit applies between the two, so the derate on both whole
clock paths lands on this window. The same registers have 54 to 89 ps of
setup slack at SS, and every hold buffer costs about three times its fast
delay there, so the window is narrow from both sides. The base was routed in
detail from this database regardless, to have the restructured RTL's routed
setup figure, with hold left to the ECO stage.

A hold repair after the last setup repair was then tried on the saved
database (``runs/pass12/hold_after.tcl``: delay cells, then plain buffers, at
the stage's 10 ps margin, then legalization and incremental routing):

.. code-block:: text

   USR exp: skew stage       setup WNS -12.5 ps, TNS -0.1 ns, hold WNS -34.7 ps
   [INFO RSZ-0032] Inserted 177 hold buffers.
   USR exp: hold repaired    setup WNS -12.5 ps, TNS -0.1 ns, hold WNS -5.2 ps
   USR exp: legalized        setup WNS -12.8 ps, TNS -0.2 ns, hold WNS -5.2 ps

It recovers hold at almost no setup cost, but is not yet in
``flow/skew_repair.tcl``.

Final revision of the restructured RTL
--------------------------------------

The final revision was placed in 2 h 5 min at 3 threads (3.4 GB): 189,086
cells, 51.8% utilization, SLVT 19.0%. Placed setup is -89.7 ps on one
endpoint, from the link's grant bank (``u_link_rx.grant_bank[2]``) into the
FCS context group's read skip (``u_ctx.u_group_f.read_skip``), 22 cells deep
with the placement buffers, and hold is -11.4 ps. Its tree stage ran the
script of ``d5260e3``, without the plain-buffer pass:

.. code-block:: text

   USR cts: tree built     setup WNS -154.0 ps, TNS -5.3 ns, hold WNS -116.5 ps, 191730 cells, SLVT 19.1%
   USR cts: setup repaired setup WNS -128.1 ps, TNS -0.3 ns, hold WNS -116.5 ps, 191730 cells, SLVT 19.8%
   USR cts: final          setup WNS -125.0 ps, TNS -0.3 ns, hold WNS -10.2 ps, 196879 cells, SLVT 19.3%
   USR cts: 68 register clock pins over 60 ps at the slow corner, worst 192.4 ps

The worst path after the tree is the placed one. On it, a NOR2x1 of the
synthesized netlist has become a NOR2xp67 in SLVT, which drives a long wire in
110.9 ps. The platform bars the fractional drives, but the placement stage
freed every SLVT cell for its threshold voltage swap, and with it their SLVT
versions. Commit ``3039d1f`` bars them again after the swap's release. The
final revision has not been placed again with it.

The final revision's global route stage (``flow/route.tcl`` of ``0db2bf3``)
had reached its setup repair when these figures were written:

.. code-block:: text

   USR route: design repaired setup WNS -126.7 ps, TNS -5.0 ns, hold WNS -57.0 ps
   USR route: setup repaired setup WNS -97.6 ps, TNS -1.0 ns, hold WNS -57.0 ps

Not run
-------

- Detailed routing of either revision of the restructured RTL to its end. The
  base's route started at 12 threads from its skew-stage database and was in
  its third iteration (11,898 markers after the second) when these figures
  were written. The final revision's global route was still in its hold
  repair.
- A whole sign-off of the ECO-routed base. Of the subset that was started,
  only equivalence and placement ended.
- The skew stage's hold repair after its last setup repair was tried on the
  saved database only, not put in the flow.
