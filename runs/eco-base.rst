ECO stage on the routed base of the current RTL
===============================================

The ECO stage ran on a copy of the routed base of run pass14 (RTL of commit
``ef5c83c``, detailed route without markers or antenna violations), at 4
threads, beside a 28 GB detailed route and two sign-off runs. The repair
session now opens incremental global routing straight on the routed database,
without the full global route that had given every net a new guide. The
detailed route of the repair did not reach a database, so the ECO has no
result after routing and the final stage was not run on it.

Repair session
--------------

With OpenROAD 26Q2, ``global_route -start_incremental`` on the routed database
did not stop the repair with GRT-0703. ``repair_timing`` switches the
parasitics of the nets it changes to the incremental router's global routes
on a routed database, and every later step ran through:

.. code-block:: text

   USR eco: routed         setup WNS -38.5 ps, TNS -1.1 ns, hold WNS -5.7 ps
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [INFO RSZ-0051] Resized 247 instances: 10 up, 0 up match, 0 down, 237 VT
   [INFO RSZ-0043] Swapped pins on 29 instances.
   USR eco: setup repaired setup WNS -9.6 ps, TNS -0.1 ns, hold WNS -5.7 ps
   USR eco: hold repaired  setup WNS -9.6 ps, TNS -0.1 ns, hold WNS 0.0 ps
   USR eco: 271 cells new or resized
   USR eco: 743 nets unrouted for the repair

The legalization moved the new and resized cells by 9.6 um at most. The
session took 19 min 53 s with a peak of 7.4 GB. Its database has 769 nets
without wires, and each of them has a guide from the incremental route.

Of the 247 resized cells, 237 only changed their threshold voltage. The
kit's L, R and SL cells have the same pin shapes (the three LEF files differ
only in the implant layers of all 212 cells), so those cells' nets keep their
wires now. The same repair then unroutes 116 nets instead of 743 (19 min 13 s,
8.9 GB). The routes below were run on the database with 743 nets unrouted.

Detailed route
--------------

The detailed router takes up every regular net, however few lack wires. Left
with the unchanged nets' wires, it reached 19.4 GB (22 GB resident) at 20% of
its first iteration, without a marker, after 15 minutes of pin access. The
machine's swap then fell under 3 GB and the route was stopped.

A second script (``runs/eco/held_route.tcl``) holds every unchanged net
as special wiring during the route, with its detailed wire detached and its
guides taken off, so that the router works on the 769 changed nets alone.
With the guides left on, the router stopped at once with DRT-0218 (a guide not
connected to the design). Without them it routed the changed nets against the
172,428 held ones:

.. code-block:: text

   USR eco: 172428 unchanged nets held
   [INFO DRT-0157] Number of guides:     18590
   [INFO DRT-0199]   Number of violations = 2993.
   [INFO DRT-0199]   Number of violations = 768.
   [INFO DRT-0199]   Number of violations = 484.
   [INFO DRT-0199]   Number of violations = 68.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0267] cpu time = 00:59:23, elapsed time = 00:16:18, memory = 15653.46 (MB), peak = 17162.10 (MB)
   [ERROR DRT-0300] Preferred access point is not found

The last five markers are M2 shorts between a changed net and a held one,
which the router cannot move. The script would release such nets and route
again, but the router stopped first while writing its access points back to
the database (DRT-0300), before it wrote any wire, so no routed database was
left. The run took 30 min 29 s with a peak of 17.8 GB.

The router reads the access points that the routing stage saved in the
database. With them cleared before the route (4,982 sets on the masters' pins
and the preferred points of every instance pin), a trial limited to two
iterations wrote its wires back without DRT-0300 and released 253 held nets
from its 768 markers (23 min 25 s, 17.3 GB). It was stopped there, so the
full script, with the clearing now in it, has not run to its end.

==========================  ==================  ==================  ==================
Session (4 threads)         Wall time           Peak memory         Result
==========================  ==================  ==================  ==================
Repair                      19 min 53 s         7.4 GB              -9.6 ps, hold 0.0 ps (estimate)
Route, wires kept           28 min, stopped     22 GB at 20%        0 markers at 20%
Route, nets held, guides    12 min 34 s         6.1 GB              DRT-0218
Route, nets held            30 min 29 s         17.8 GB             5 markers, DRT-0300
Same, access cleared        23 min 25 s         17.3 GB             2 iterations, written
==========================  ==================  ==================  ==================

==================  ==============  ===============  ==============
Base, pass14        Routed          ECO, repaired    ECO, routed
==================  ==============  ===============  ==============
Setup (SS)          -38.5 ps        -9.6 ps          not measured
TNS                 -1.1 ns         -0.1 ns          not measured
Hold (FF)           -5.7 ps         0.0 ps           not measured
Timed on            extraction      extraction and   none
                                    global routes
==================  ==============  ===============  ==============

Route with the wires kept, on the 116-net repair
------------------------------------------------

The routing session without its wire removal (the round that the sign-off
command's notes describe) was run once more, on the repair that unroutes
116 nets, at 6 threads. Its first iteration counted no marker up to a fifth
of the block and then millions, as the route of run pass11 had after a
full global route:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       Completing 30% with 3293352 violations.
       elapsed time = 00:04:45, memory = 31208.90 (MB).
       Completing 40% with 3293352 violations.

It was stopped at 31 GB, when the machine's free memory ran out beside the
final revision's sign-off and CI. So the unchanged nets' guides were not
the cause of the markers of run pass11; the kept wires themselves are, in a
way that these lines do not show. The script was a copy of
``flow/eco_route.tcl`` without the wire removal and is not kept.

Open
----

- No routed ECO database exists for this base, so router markers, antenna
  violations and the final stage's slack at both corners after the ECO were
  not measured.
- The held route (``runs/eco/held_route.tcl``) should be run to its end on
  the repair that unroutes 116 nets, and then the final stage. Each of its
  attempts repeats the 12 minutes of pin access.
- The route with the unchanged nets' wires kept gave 3,293,352 markers at
  30% of its first iteration; the cause of those markers is not known.
- The stage in the flow still removes every wire and routes the whole block
  again (about 2 hours and 28 GB in run pass12), and ``USR_ECO`` stays 0.
