CI time
=======

From a clean clone of commit ``f087708``, ``make ci`` passed in 70 minutes
(4,174 s) beside a 10-thread detailed route, against the 20 minutes that the
requirements aim at. Each of its steps was timed on its own in the build
folder with ``/usr/bin/time``, with at most 4 threads. The machine's load
average stood at about 15 on 15 cores throughout (a 10-thread detailed route
and other syntheses), so the wall times are upper bounds, and the CPU times are
the better guide.

Steps before
------------

===================================  =======  ========  =======
step                                 threads  wall (s)  CPU (s)
===================================  =======  ========  =======
case check                           1        6         5
synthesis, base                      1        569       580
synthesis, final revision            1        1,040     1,050
bench, mutants, coverage, base       2        1,052     2,115
four-state check, base and final     1        9         8
floorplan, base                      1        41        41
scan flip-flops, base                1        35        35
power grid, base                     1        209       209
global placement, base               4        565       768
CI checks on the global placement    1        132       132
detailed placement, base             2        1,186     1,780
target checks                        1        42        42
early sign-off                       2        537       724
floorplan, final revision            1        46        46
outline check                        1        4         4
===================================  =======  ========  =======

The final revision's synthesis spends 400 s of its CPU time in elaboration
alone, where Yosys evaluates the constant functions of the parallel CRC-32.
The final revision's bench lane was not timed on its own. In the CI log of
commit ``f087708`` it took 445 s at 12 threads, against 430 s for the base.

Causes and fixes
----------------

Synthesis ran twice for each revision. ORFS gives ``1_2_yosys.v`` and
``1_2_yosys.sdc`` one rule with two independent targets, so under the parallel
make of CI the rule started once for each target. The CI log of ``f087708``
holds two whole runs of ``synth.tcl`` for the base, one after the other:

.. code-block:: text

   Elapsed time: 12:39.19[h:]min:sec. CPU time: user 580.11 sys 4.27 (76%). Peak memory: 782272KB.
   Elapsed time: 9:28.15[h:]min:sec. CPU time: user 559.18 sys 4.99 (99%). Peak memory: 784104KB.

The flow now runs the ORFS make with ``-j1``, which gives the same netlist
with one run.

Global placement spent most of its time in routability mode, which runs a
global route in each of its rounds:

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 1937
   [INFO GPL-1003] Routability mode iteration count: 1552

``USR_GPL_ROUTABILITY=0`` leaves the mode out, as ``USR_GPL_TIMING=0``
already left out the timing mode. The base then finished at iteration 422 in
174 s with 2 threads, and the CI checks passed on it. The full flow keeps both
modes.

CI ran the detailed placement stage only so that the target checks would see
legal cells, and that stage's buffering, swaps and timing repair took 20
minutes. On the global placement itself the targets miss, because the cells
are not yet legal:

.. code-block:: text

   USR check: MISS  1813 cells inside macro keep-outs

``flow/legalize.tcl`` legalizes the global placement without repair in 13 s
and writes ``legal.odb``. The target checks and the early sign-off read it.
Every target was met on it (utilization 42.3%, 0 cells in keep-outs, 750 pins
on their edges, 32,668 of 32,668 scan cells in chains).

The power grid stage checks both supply nets after ``pdngen``. Timed by
command, reading the database took 25 s, ``pdngen`` 2.5 s and the check of VDD
82 s, so the two checks take about 164 of the stage's 209 s. CI's own checks run
the same check on both nets after global placement, off the critical path, so
``USR_PDN_CHECK=0`` turns the stage's check off in CI.

The outline check waited for all three lanes, and each lane ran its steps in
series.
One parallel make now starts both revisions' bench lanes (bench, mutants and
coverage under ``signoff``, then the four-state check), both syntheses and the
base's flow at once, and each step starts when its inputs exist. The outline
check follows the two floorplans, and the CI checks, the target checks and the
early sign-off run side by side after global placement. The bench lanes take 6
threads each. In a first run of this order beside the same detailed route, their
12 threads left each synthesis about half a core (the final revision's
elaboration ran at 53% CPU), so they now run at nice 5.

Steps after
-----------

Commit ``eb8b892`` passed ``.ci/run`` from a clean clone with an empty HOME in
22.6 minutes (1,357 s) and 8,311 s of CPU, beside the same 10-thread detailed
route, a 4-thread skew repair and another sign-off run (load average 13 to 27).
The times below come from a time-stamped copy of its log. A run of commit
``0989334``, with the power grid stage's check still on, passed in 1,539 s.

==========================================  =======  ========  =========
step                                        threads  start     wall
==========================================  =======  ========  =========
synthesis, base                             1        0:05      10:53
floorplan, base                             1        10:58     0:50
scan flip-flops, base                       1        11:48     0:34
power grid, base, without its check         1        12:22     0:39
global placement, base, without both modes  8        13:01     3:59
CI checks on the global placement           8        17:00     2:07
legalization                                8        17:00     0:13
target checks on the legal placement        8        17:13     0:53
early sign-off on the legal placement       8        17:13     5:10
synthesis, final revision                   1        0:05      21:46
floorplan, final revision                   1        21:51     0:42
outline check                               8        22:33     0:03
bench lane, base                            6        0:03      15:51
bench lane, final revision                  6        0:03      16:16
total                                                          22:36
==========================================  =======  ========  =========

The final revision's synthesis is now the longest path. Its elaboration took 8
minutes and its ``synth.tcl`` 13 (786 s of CPU), and the flow's synthesis
settings are not changed for CI, so the 20 minutes are not reached beside these
runs. The base lane ended 13 s earlier with the early sign-off.

Not covered
-----------

The target checks no longer see the detailed placement's buffers and SLVT
swaps, so in CI the SLVT share reads 0% and the utilization is that before
repair. ``make signoff`` still runs them on the detailed placement of each
revision. In CI the supply check runs only with ``-floorplanning``, which
leaves out the cells that are not fixed. No run was timed on an idle machine.
