Tenth pass
==========

Run pass10 takes the global-routed databases of run pass9r (RTL of commit
``a41de9c``, flow of ``70a2c37``) through a new useful-skew stage, then routes
the base in detail. Both revisions ran the skew stage at 6 threads, and the
base's detailed route at 10.

Why the capture clocks
----------------------

``runs/pass10/skew_scan.tcl`` lists every failing endpoint on the global
routes of run pass9r with its capture clock's arrival and the setup slack of
the paths that the capture register launches itself (``slack_max`` on its
QN pin). Its launch and leaf columns came out empty (0 and ``NA``) and are not
used.

==========================================  ============  ============
Failing endpoints on the global routes      pass9r-base   pass9r-fcs
==========================================  ============  ============
Endpoints                                   513           495
Capture clock, mean arrival at SS           535.5 ps      530.9 ps
Captured before 560 ps                      464           479
Launched paths with more slack than needed  503           467
==========================================  ============  ============

The ungated registers sit at 594 ps on this tree (run pass8-base), so most
failing registers are clocked early, on branches of the gate tree, and have
time to give on the paths they launch. The worst path of run pass9r-base is
an example: ``u_packer.head[290]`` is clocked at 621 ps and
``u_packer.stage_bytes[60]`` at 521 ps, and the paths that
``stage_bytes[60]`` launches have 602.8 ps of slack.

The skew stage
--------------

``flow/skew.tcl`` routes the database again, then runs up to four rounds.
Each round gives the failing flip-flops of one leaf net, where their launched
paths keep 10 ps after a further 20 ps, a common BUFx2 between the leaf and
their clock pins, legalizes the buffers and routes them incrementally. A
clock gate whose enable fails is delayed the same way if only buffers and
flip-flops lie below it. Port registers and macros are left alone.
``flow/skew_repair.tcl`` then repairs setup and hold as at the end of global
route, in a session of its own.

.. code-block:: text

   USR skew: global route     setup WNS -53.3 ps, TNS -5.8 ns, hold WNS -30.9 ps
   USR skew: 754 port registers left on the tree
   USR skew: round 1          setup WNS -37.0 ps, TNS -1.0 ns, hold WNS -30.9 ps
   USR skew: round 1 buffered 257 leaf groups, 23 flip-flops without room
   USR skew: round 2          setup WNS -23.4 ps, TNS -0.4 ns, hold WNS -30.9 ps
   USR skew: round 3          setup WNS -23.4 ps, TNS -0.4 ns, hold WNS -30.9 ps
   USR skew: round 4          setup WNS -23.4 ps, TNS -0.4 ns, hold WNS -31.1 ps
   USR skew: 356 buffers delay 465 flip-flops
   USR skew: routed again     setup WNS -26.1 ps, TNS -1.0 ns, hold WNS -48.6 ps
   [INFO RSZ-0051] Resized 247 instances: 12 up, 0 up match, 0 down, 235 VT
   USR skew: setup repaired   setup WNS -15.1 ps, TNS -0.1 ns, hold WNS -48.6 ps
   [INFO RSZ-0046] Found 707 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 308 hold buffers.
   [INFO RSZ-0046] Found 63 endpoints with hold violations.
   USR skew: timing repaired  setup WNS -15.7 ps, TNS -0.1 ns, hold WNS -10.6 ps
   USR skew: 0 antenna violations on the global routes

The first line is the pass9r database routed again from scratch. It reads
-53.3 ps where run pass9r ended its stage at -46.4 ps on incremental routes,
and hold -30.9 ps where it read -1.6 ps, so the global routes alone move
slack by 7 ps in setup and 29 ps in hold.

==================================  ==============  ==============
Base, on the global routes          Run pass9r      Run pass10
==================================  ==============  ==============
Setup                               -46.4 ps        -15.7 ps
TNS                                 -5.9 ns         -0.1 ns
Hold (FF)                           -1.6 ps         -10.6 ps
Clock buffers added by the stage    0               356
Hold delay cells added              3,318           3,318 + 308
==================================  ==============  ==============

The 23 endpoints that went without room in some round
(``reports/skew_no_room.rpt``, 15 in the last round) are 20 flip-flops of the
walker's relative-pointer loop (``u_walker.rel_hot``, ``u_walker.v1_part``),
whose launched paths fail too, and three clock gates (``u_walker.u_table_gate``
and the parser FIFO's slot gates 4 and 5), below which the trace meets cells
other than buffers and clock pins. Below ``u_walker.u_table_gate`` these are
inverters on the gated nets. The worst paths left after the repair
are the increment of codeword counter 2 (``u_regs.cw_value_2[0]`` to
``cw_value_2[31]``, -15.7 ps), the walker's head fields into ``v1_part[127]``
(-11.7 ps) and the read skip of context group ``u_group_p`` (-10.8 ps). The
hold misses left are link port registers (``dl_bytes[3]`` to
``u_link_rx.link_bytes[3]``, -10.6 ps), where a delay cell would take a setup
path below zero. The router wrote no congestion report, which it does only on
overflow.

.. image:: pass10-base-global-skewed.png
   :width: 400

Detailed route of the base
--------------------------

The base's detailed route started from the skew stage's database at 10
threads, beside the final revision's skew repair and a CI run.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 74118.
   [INFO DRT-0267] cpu time = 05:47:58, elapsed time = 00:37:49, memory = 24667.66 (MB), peak = 26556.53 (MB)

That is the router's first iteration, in line with run pass6-fcs (82,867 after
its first). The route was still in its later iterations when this record was
written, so it gives no routed or extracted figure yet.

Final revision
--------------

.. code-block:: text

   USR skew: global route     setup WNS -52.7 ps, TNS -8.9 ns, hold WNS -40.4 ps
   USR skew: round 1          setup WNS -41.9 ps, TNS -2.0 ns, hold WNS -40.4 ps
   USR skew: round 1 buffered 228 leaf groups, 54 flip-flops without room
   USR skew: round 4          setup WNS -41.9 ps, TNS -0.4 ns, hold WNS -40.4 ps
   USR skew: 348 buffers delay 550 flip-flops
   USR skew: routed again     setup WNS -42.7 ps, TNS -0.9 ns, hold WNS -30.8 ps
   [INFO RSZ-0040] Inserted 34 buffers.
   USR skew: setup repaired   setup WNS -20.5 ps, TNS -0.3 ns, hold WNS -30.8 ps
   [INFO RSZ-0046] Found 1570 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO RSZ-0046] Found 268 endpoints with hold violations.
   USR skew: timing repaired  setup WNS -42.6 ps, TNS -0.5 ns, hold WNS -14.8 ps

The rounds left -41.9 ps at the enable of ``u_walker.u_table_gate``, a clock
gate high in the tree (clocked at 305 ps against 617 ps at the launch
register of ``u_walker.head_fields[0]``), and the setup repair then buffered
that path. The 48 flip-flops without room are again mostly in the walker's
pointer loop and its table copies, with the packer's head and three clock
gates.

The final revision's hold repair placed 3 delay cells for 1,570 endpoints,
because nearly every fix would have taken a setup path below zero, and left
hold at -14.8 ps on link port registers (``dl_eocw`` to
``u_link_rx.link_eocw``). After the cells were legalized and routed again, the
worst setup path is the link's grant bank into the FCS context group's read
skip (``u_link_rx.g_bank[2].head[2]`` to ``u_ctx.u_group_f.read_skip``,
-42.6 ps), whose capture register is clocked 91 ps before its launch register
and has only 3.8 ps of room on the paths it launches, and whose wire from
``place29264`` takes 98 ps. The final revision therefore stays at global
route, with setup not within 25 ps.

Attempts that failed
--------------------

- The first two skew runs repaired timing in the session that had inserted
  the clock buffers through the database, and ``repair_timing`` stopped with
  EST-0104 (inconsistent parasitics state), first after an incremental route
  and then after a full one. The repair now runs in a session of its own.
- Tracing clock gates through inverters led the trace onto data nets (an
  inverter on a gated clock net drove data logic), and the round stalled on
  register counts of whole buffer trees. The trace now follows buffers only
  and stops at anything but a flip-flop's clock pin. It was stopped by hand
  after 20 minutes.
