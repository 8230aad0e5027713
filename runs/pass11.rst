Eleventh pass
=============

Run pass11 routes the base of run pass10 (RTL of commit ``a41de9c``, skew
stage of ``1ce21f5``) in detail, runs the full sign-off and the ECO stage's
repair on it, and places the base of a restructured RTL. It also repairs
the final revision's skew stage once more. The base's detailed route ran at
10 threads, the ECO stage at 8, the skew stage at 4, beside CI and the
sign-off.

Detailed route of the base
--------------------------

The route started from ``global_skewed.odb`` of run pass10-base and ended
without a violation after six iterations, in 2 h 16 min.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 74118.
   [INFO DRT-0199]   Number of violations = 15131.
   [INFO DRT-0199]   Number of violations = 11569.
   [INFO DRT-0199]   Number of violations = 515.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 16:48:20, elapsed time = 02:16:18, memory = 22983.14 (MB), peak = 26905.35 (MB)
   USR route: 0 antenna violations after detailed route
   USR final: slow corner setup WNS -57.4 ps, hold WNS -8.4 ps
   USR final: fast corner setup WNS 137.5 ps, hold WNS -17.5 ps
   USR final: setup TNS -2.5 ns

Setup on the extracted routes is 41.7 ps worse than on the global routes
(-15.7 ps). The worst path is the same increment of codeword counter 2, and
its data path is 35 ps longer: the 14-gate OR ripple of the +1 crosses the
register block, and its longest wire (``_182260_``) went from 80.5 to
104.5 ps. The capture clock also came 10 ps earlier. In run pass7-base the
extracted setup was 7 ps better than the global routes', so the estimate is
not a fixed offset. The next paths are the copy of the sum into
``cw_sum_3[31]`` (-41.2 ps) and the packer's ``d_count[1]`` into
``queue[0][4]`` (-34.0 ps), where BUFx2 cells drive 96 and 132 ps wires.

Hold misses at FF are two link port registers (``dl_data[118]`` to
``u_link_rx.link_data[118]``, -17.5 ps, and ``dl_eog``, -13.0 ps) and one
internal path (``u_seg_parser.u_fifo.g_slot[4].slot[106]`` to
``u_walker.g_slot[3].data[106]``, -15.2 ps).

.. image:: pass11-base-routed.png
   :width: 400

ECO stage
---------

``flow/eco.tcl`` had been written but never run to its end. It now follows
the usual round on a routed block: take out the fillers, route globally once
to rebuild the global router's state (the routed database keeps its guides,
but not that state), extract, repair with incremental global routing open,
legalize only new and resized cells with every other cell locked, unroute the
nets whose pins changed or moved, close the incremental route, route in
detail, then repeat the antenna check and repair up to three times.

The first run stopped at once:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_163259_/Y' and net '_120865_' at grid (155895, 308655): found route to 1 pins, expected 2
   Error: eco.tcl, 80 RSZ-0074

The repair had global-route estimates under the extracted parasitics.
It now takes placement estimates there (commit ``a054ee3``), as the stage
did before, and the incremental route still gives the changed nets their
guides.

.. code-block:: text

   USR eco: routed         setup WNS -57.4 ps, TNS -2.5 ns, hold WNS -17.5 ps
   USR eco: design repaired setup WNS -57.4 ps, TNS -2.5 ns, hold WNS -17.5 ps
   [INFO RSZ-0040] Inserted 3 buffers.
   [INFO RSZ-0051] Resized 459 instances: 2 up, 0 up match, 0 down, 457 VT
   USR eco: setup repaired setup WNS -18.8 ps, TNS -0.3 ns, hold WNS -17.5 ps
   [INFO RSZ-0046] Found 83 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 44 hold buffers.
   [INFO RSZ-0046] Found 48 endpoints with hold violations.
   USR eco: hold repaired  setup WNS -18.8 ps, TNS -0.4 ns, hold WNS -17.5 ps
   USR eco: 505 cells new or resized
   USR eco: 1191 nets unrouted for the repair

The repair took setup from -57.4 to -18.8 ps with 457 cells moved to a faster
threshold voltage, 2 upsized and 3 buffers, and placed 44 hold cells. Hold is
left at -17.5 ps on the link port registers. The detailed route of the 1,191
changed nets then grew to 34 GB in the same session and was stopped by the
kernel, with the full sign-off run (about 13 GB) beside it. The route now
runs in a session of its own (``flow/eco_route.tcl``, from
``eco_repaired.odb``, commit ``aca0e99``), but there too it reached 31 GB,
4 GB more than the base's full detailed route, and was stopped again beside
the sign-off run. The ECO stage has therefore still not run to its end, has no
routed figure, and the final stage still leaves it out (``USR_ECO=0``). It
needs the machine to itself, or nearly so.

Sign-off of the routed base
---------------------------

``signoff run signoff/usr.toml -D rev=base -j 6 --record`` ran on the final
stage of the routed database, without the ECO stage. After 2 h 55 min it was
still in its routing check, and it had given no verdict and written no row
to ``runs/signoff.csv`` when this record was written. The checks that ended:

.. code-block:: text

   PASS  design       14 of 14 items passed, 71 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  bench        16 of 16 items passed, 110 s
   PASS  structure    7 of 7 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  placement    4 of 4 items passed, 397 s
   PASS  equiv        6 of 6 items passed, 503 s
   PASS  gatesim      24 of 24 items passed, 1233 s
   PASS  rtl          7 of 7 items passed, 1359 s
   PASS  mutants      2 of 2 items passed, 2015 s
   PASS  lvs          7 of 7 items passed, 2881 s
   PASS  drc          3 of 3 items passed, 2948 s
   PASS  grid         7 of 7 items passed, 3561 s
   PASS  power        4 of 4 items passed, 3985 s
   PASS  crossings    8 of 8 items passed, 4581 s
   PASS  macros       15 of 15 items passed, 4958 s
   PASS  ir           2 of 2 items passed, 5326 s
   OPEN  electrical   7 of 13 items passed, 5797 s
   PASS  parasitics   3 of 3 items passed, 5802 s
   OPEN  slack        35 of 42 items passed, 5811 s
   PASS  corners      11 of 11 items passed, 5811 s
   fail setup/func/SS: -0.057385 ns (at least 0), u_regs.cw_value_2[0]$_SDFF_PP0_/QN to u_regs.cw_value_2[31]$_SDFF_PP0_/D; 246 of 67415 endpoints miss, by 2.533 ns in all
   fail hold/func/FF: -0.017659 ns (at least 0), dl_data[118] to u_link_rx.link_data[118]$_DFF_P_/D; 80 of 67415 endpoints miss, by 0.4168 ns in all
   fail hold/shift/FF: -0.019659 ns (at least 0), dl_data[118] to u_link_rx.link_data[118]$_DFF_P_/D; 107 of 67415 endpoints miss, by 0.603 ns in all
   fail slew/func/SS: 21 pins over; worst _204646_/A3 0.3809 ns (at most 0.32), _204660_/A3 0.3808 ns (at most 0.32)

The sign-off's setup and hold figures match the flow's timer on the same
extracted routes. The clock checks (clock slew, port register skew) had not
run.

Final revision
--------------

In run pass10 the final revision's skew stage ended at -42.6 ps, after its
setup repair had read -20.5 ps. Two changes were tried.

Opening incremental global routing ahead of the setup repair, so that the
repair would time its own cells on their routes, gave exactly the same
figures (-20.5 ps after the repair, -42.6 ps at the end) and was dropped.

The loss comes from legalization: the first repair's 34 buffers and 38
upsized cells are placed over their neighbours, and legalizing them moved
cells by up to 10.5 um (2,580 um in all). ``runs/pass11/rerepair.tcl`` ran a
second setup repair on the stage's output with incremental routing open:

.. code-block:: text

   PASS11 routed           setup WNS -44.7 ps, TNS -0.6 ns, hold WNS -28.9 ps
   PASS11 setup repaired   setup WNS -22.6 ps, TNS -0.3 ns, hold WNS -28.9 ps
   PASS11 legalized        setup WNS -22.6 ps, TNS -0.3 ns, hold WNS -28.9 ps

Its legalization moved no cell by more than 0.6 um. The skew stage now ends
with that second repair (commit ``faedbff``), and run pass11-fcs reran the
stage with it:

.. code-block:: text

   USR skew: timing repaired  setup WNS -42.6 ps, TNS -0.5 ns, hold WNS -14.8 ps
   [INFO RSZ-0040] Inserted 9 buffers.
   [INFO RSZ-0051] Resized 109 instances: 2 up, 0 up match, 0 down, 107 VT
   max displacement            0.6 u
   USR skew: setup repaired again setup WNS -28.5 ps, TNS -0.2 ns, hold WNS -26.2 ps

==================================  ==============  ==============
Final revision, on global routes    Run pass10      Run pass11
==================================  ==============  ==============
Setup                               -42.6 ps        -28.5 ps
TNS                                 -0.5 ns         -0.2 ns
Hold (FF)                           -14.8 ps        -26.2 ps
==================================  ==============  ==============

The worst path is still the grant bank into the FCS group's read skip
(``u_link_rx.g_bank[2].head[2]`` to ``u_ctx.u_group_f.read_skip``), and the
hold misses are link port registers (``dl_data[18]`` to
``u_link_rx.link_data[18]``, -26.2 ps), where the setup path of the same input
leaves no room for a delay cell. Setup is not within 25 ps, so the final
revision of this RTL was not routed in detail. The base's skew stage has not
been rerun with the second repair.

Placement of the restructured RTL
---------------------------------

Run pass11-rtl places the base of commit ``3082cfc`` (the codeword counter's
+1 in groups of four bits, and the grant's flow and the context groups' read
skip in kept groups; ``runs/synth-depth.rst``) on the placement stage of run
pass8, at 3 threads.

.. code-block:: text

   USR place: setup WNS 1.2 ps, TNS 0.0 ps, hold WNS -11.7 ps
   USR place: 160327 cells, 24484 um2 of cells, 21090 um2 of macros, core 76631 um2, utilization 44.1%
   USR place: LVT 62256, RVT 67252, SLVT 30819 (19.2%)

======================  ==============  ==============
Base, placed            Run pass8-base  Run pass11-rtl
======================  ==============  ==============
RTL                     ``a41de9c``     ``3082cfc``
Setup                   -22.5 ps        +1.2 ps
TNS                     -54.9 ps        0
Hold                    -12.0 ps        -11.7 ps
Cells                   160,276         160,327
SLVT                    19.0%           19.2%
======================  ==============  ==============

The final revision of the same RTL was started beside it and stopped in its
global placement, to leave memory for the ECO stage. Neither revision of this
RTL has been taken through the clock tree.

Faults found
------------

- The recipe of ``flow-skew-final-%`` gave ``USR_SKEW_STAGE=final`` to
  ``mkdir`` alone, so the port register skew script read ``cts.odb`` when
  ``make signoff`` ran it. The figures that the script gave for routed
  databases (run pass6) are therefore those of the clock tree stage. Commit
  ``757150a`` exports the variable.
- A CI run of commit ``ff4294b`` failed in the base's mutant run, which could
  not start its bench (``prlimit: failed to execute .../test=workload.sh:
  Text file busy``). The same commands passed on commit ``53dafcb``, and the
  run was repeated on the next commit. This fault lies in the sign-off
  command's mutant runner, not in the design.

Not run
-------

- The ECO stage's detailed route to its end, and so the final stage from it.
- The final revision's detailed route, ECO and sign-off.
- The base's views and their read-back, and the project's own checks on the
  routed base (port register skew, scan shift, four-state).
