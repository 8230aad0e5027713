Fourth pass
===========

Run pass4-base takes the base revision of run pass3-base from its global route
through detailed routing, the final stage, GDS and the full sign-off run. Its
RTL is that of commit ``bbdda23``, the flow that of commit ``c9a7371`` for
routing, and its power grid the one of run pass2-base. The sign-off ran from
the same commit. Run pass4-eco then takes the routed database through the new
ECO stage (``flow/eco.tcl``, commit ``9d1a790`` and the change after it) and
the final stage again.

Detailed route
--------------

The router ran at 8 threads beside two placement jobs. It ended without a
violation after eight iterations, where run pass2-base had been capped at
23,375 markers in the west band.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:11:13, elapsed time = 01:57:32, memory = 21923.41 (MB), peak = 25876.94 (MB)
   USR route: 0 router markers left
   USR route: 0 antenna violations after detailed route

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          69,233      37
1          13,290      39
2          10,555      25
3          390         13
4          32          2
5 to 7     4, 4, 0     1
=========  ==========  =======

Pin access and track assignment took another 22 minutes, so the stage took
2 hours 17 minutes. The wires are 1,783,361 um long with 2,099,039 vias.

.. image:: pass4-base-routed.png
   :width: 400

Extracted timing
----------------

The final stage extracts the routes with the platform's rules and times them
at both corners.

.. code-block:: text

   USR final: slow corner setup WNS -272.7 ps, hold WNS -55.7 ps
   USR final: fast corner setup WNS 85.9 ps, hold WNS -32.4 ps
   USR final: setup TNS -462.3 ns

Setup is 38 ps worse than at global route (-234.7 ps). The worst paths are
still the walker's position loop. Every port register is within the skew
limit on the routed clock trees (link -25.1 ps, stream -22.9 ps, ring 1.3 ps
at the slow corner).

ECO stage
---------

The ECO stage repairs slew, setup and hold on the routed database. It reads
the extracted parasitics, so that the repair sees the routed wires, and every
net that the repair changes gets a placement estimate. The unchanged cells are
locked while the new and resized cells are legalized, and only the nets whose
pins changed or moved are unrouted. A global route then gives every net new
guides, and the detailed router keeps the wires of the nets that are still
routed.

Two attempts failed before the stage ran through. With the fillers removed
after the parasitics were estimated, incremental global routing stopped with
EST-0104 (inconsistent parasitics state). With incremental global routing,
the setup repair ran for 25 minutes and then stopped with GRT-0703 (no segment
at a pin position). The stage now removes the fillers first and routes the
changed nets with a plain global route.

.. code-block:: text

   USR eco: routed         setup WNS -272.7 ps, TNS -462.3 ns, hold WNS -55.7 ps
   USR eco: design repaired setup WNS -272.7 ps, TNS -460.1 ns, hold WNS -55.7 ps
   USR eco: setup repaired setup WNS -183.3 ps, TNS -271.1 ns, hold WNS -55.7 ps
   USR eco: hold repaired  setup WNS -193.4 ps, TNS -272.8 ns, hold WNS 10.0 ps
   USR eco: 5759 cells new or resized
   USR eco: 8934 nets unrouted for the repair

The repair added or resized 5,759 cells, whose legalization moved none by more
than 19.2 um, and unrouted 8,934 nets. The repaired placement is saved
(``eco_repaired.odb``) ahead of routing. The first run that got this far was
killed by the kernel for lack of memory during the router's pin access, beside
the sign-off run below. The second had not finished its detailed routing when
this record was written, so no routed or signed-off ECO database exists yet.

Sign-off
--------

``signoff run signoff/usr.toml -D rev=base`` ran on the final database and GDS
of run pass4-base from commit ``4cf24f1``, whose RTL is that of the layout.
The run was still in its timing checks when this record was written. The
checks that had ended:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Check
     - Result
     - Note
   * - size, design, bench, coverage, mutants
     - pass
     -
   * - structure
     - pass
     - 7 of 7
   * - gatesim
     - pass
     - 24 of 24, RTL and routed netlist
   * - grid, placement, power, corners
     - pass
     -
   * - drc
     - pass on every judged rule
     - fails only because the pending row ``usr:drc`` has nothing left
       under it, so the row is removed. 159 of 792 windows were checked.
   * - equiv
     - fail, then pass
     - 2,026 registers differed. The build folder held a synthesized netlist
       of the later RTL (commit ``0476367``), written over the layout's own
       after the layout was built, and the merged copies then paired
       differently. Against a new synthesis of the layout's RTL the check
       passes (6 of 6, 130 s).
   * - crossings
     - fail, then pass
     - 8 crossings from ``core_rst_n`` into the reset copies had no entry.
       The reset scheme takes chains of two or more flip-flops, and each copy
       is one flip-flop whose data is already synchronized, so the entry is
       of scheme ``other`` with its reason. The check then passes (8 of 8).

The timing reports of the sign-off, read before its verdict:

.. code-block:: text

   func SS setup  worst -0.2727 ns          func SS hold  worst -0.0557 ns
   func FF hold   worst -0.0324 ns          func TT hold  worst -0.0386 ns
   shift SS setup worst  5.2262 ns          shift SS hold worst -0.0577 ns
   shift FF hold  worst -0.0344 ns          shift TT hold worst -0.0406 ns
   max slew: 340 pins over at SS, 139 at FF
   scan_mode_tree_0_10/A                   0.320000    1.699692   -1.379691 (VIOLATED)

Most slew misses lie on the scan control trees. ``scan_mode`` drives the 16
buffers of its tree straight from the port, and the flow's repair never sees
it, because case analysis holds the scan controls at 0 and the timer then
computes no slew on them. The ECO stage now repairs slew and load with the
scan controls freed. The others are the output FIFO's side-band registers and
the register block's counters. Shift mode meets setup by over 5 ns at its
10 ns clock, and its worst hold miss is close to mission mode's (run pass2-base
had -137.4 ps there).

Current RTL (run pass5)
-----------------------

Both revisions of the RTL after commit ``2c41ef6`` were rebuilt from synthesis
on the flow and power grid of commit ``d7cd0f0``, at 4 threads each beside the
runs above, through global routing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - base (run pass5-base)
     - final revision (run pass5-fcs)
   * - Placed: setup WNS, cells, utilization
     - -595.9 ps, 161,151, 44.4%
     - -568.9 ps, 189,187, 51.8%
   * - Clock tree: setup and hold after legalization
     - -435.1 ps, -2.0 ps
     - -399.1 ps, -1.2 ps
   * - Port registers over the skew limit
     - none
     - none
   * - Global route: overflow, setup, hold
     - 0, -323.4 ps, -66.3 ps
     - 0, -397.0 ps, -35.3 ps

Placed setup is about 300 ps worse than in run pass3 on the same flow. The
base's worst paths run from the west staging macro to the parser's syndrome
register, where the macro pin drives 71 fF of wire to its first gate
(568 ps), and from the link's grant bank to the context groups' read skip. The
final revision's worst path is the latter (26 levels). Commit ``0476367`` also
set ``-nordff``, which keeps the flop memories' read-address registers in front
of their read multiplexers instead of folding them into the read ports. That
lengthens the context FIFO read paths, which is the suspected cause of the
read skip paths. It has not been checked.

What was not run
----------------

- Detailed routing, GDS and sign-off of the final revision, and of the current
  RTL.
- The ECO stage's routing, and a sign-off of its result.
- IR drop on the grid of commit ``d7cd0f0``.
