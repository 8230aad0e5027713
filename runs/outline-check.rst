Outline check on altered databases
==================================

The final revision must keep the base revision's die, pins and macro
placement. ``flow/check_outline.tcl`` reads the two databases and compares the
die and core boxes, the shapes of every pin by name (layer and box), and every
macro by master, location and orientation. Macros are matched by place rather
than by name, because the reserved banks of the base hold the FCS slice in the
final revision. The check prints one ``USR outline: pass`` or
``USR outline: MISS`` line for each comparison and exits 1 when anything
differs.

Run ``outline-check`` shows that the check also fails when it should.
``tests/outline/outline_negative.sh`` runs the check on the two databases as
given, then copies the final database to a scratch folder outside the checkout
and alters the copy with ``tests/outline/outline_edit.tcl``. Each case must
give the exit status, the number of differences and the lines listed below,
and a case whose edit or check cannot run counts as a failure.

=========  ==================================================  ========  ==================================================
case       alteration of the final database                    exit      lines required
=========  ==================================================  ========  ==================================================
unchanged  none                                                0         ``final revision matches the base``, no MISS line
pin        first shape of ``dl_bytes[2]`` moved 3 M4 tracks    non-zero  MISS on the pin count with 1 moved,
           (144 database units) along the west edge                      ``pin dl_bytes[2] differs``, ``1 differences``
macro      ``u_ofifo.g_ram[0]`` turned from R0 to MX, lower    non-zero  MISS naming the macro with MX,
           left corner kept                                              ``1 differences``
both       both alterations in one copy                        non-zero  all of the above, ``2 differences``
=========  ==================================================  ========  ==================================================

Note that the MISS line of the pins gives counts only. The names of the moved
pins (up to five) are printed on the lines before it, so the test requires
both lines.

Commands
--------

The build folder held only the two floorplan databases, so ``make`` was told
with ``-o`` not to rebuild them from synthesis.

.. code-block:: console

   tests/outline/outline_negative.sh /var/cache/outline/base/floorplan.odb /var/cache/outline/fcs/floorplan.odb
   tests/outline/outline_negative.sh /var/cache/outline/base/floorplan.odb /var/cache/outline/base/floorplan.odb
   make -o /var/cache/outline/base/floorplan.odb flow-outline-test FLOW_BUILD=/var/cache/outline
   make -o /var/cache/outline/base/floorplan.odb -o /var/cache/outline/fcs/floorplan.odb \
       flow-outline FLOW_BUILD=/var/cache/outline FLOW_THREADS=2

Every OpenROAD step ran with 2 threads. A run of the test takes about 28 s.

Lines from the check
--------------------

The final revision against the base, unchanged:

.. code-block:: text

   USR outline: pass  die and core 0 0 236142 329670 1080 1080 235062 328590
   USR outline: pass  750 pins, 0 moved or missing, 750 in the base
   USR outline: pass  18 macros, 18 in the base
   USR outline: final revision matches the base

The pin case:

.. code-block:: text

   USR outline edit: pin dl_bytes[2] M4 from 0 223536 192 223560 to 0 223680 192 223704
   USR outline:       pin dl_bytes[2] differs
   USR outline: MISS  750 pins, 1 moved or missing, 750 in the base
   USR outline: 1 differences

The macro case:

.. code-block:: text

   USR outline edit: macro u_ofifo.g_ram\[0\].u_ram.u_macro at 183622 148080 from R0 to MX
   USR outline: MISS  macro u_ofifo.g_ram\[0\].u_ram.u_macro fakeregfile_128x64 MX matches nothing
   USR outline: 1 differences

The case with both gave the pin's two lines, the macro's MISS line and
``USR outline: 2 differences``.

Results
-------

======================  ==========  ==========  ==========  ==========  ==========  ===========
base, final             unchanged   pin         macro       both        test        exit
======================  ==========  ==========  ==========  ==========  ==========  ===========
base, fcs               exit 0      exit 1, 1   exit 1, 1   exit 1, 2   PASS        0
base, base              exit 0      exit 1, 1   exit 1, 1   exit 1, 2   PASS        0
base, base (``make``)   exit 0      exit 1, 1   exit 1, 1   exit 1, 2   PASS        0
======================  ==========  ==========  ==========  ==========  ==========  ===========

The figure after each exit status is the number of differences that the check
counted. ``make flow-outline`` on the two floorplan databases exited 0 with
750 pins and 18 macros matched.

The test was also run where it must fail. A missing final database gave
``outline test: FAIL, /nonexistent/floorplan.odb is missing`` and exit 1. A
final database cut to its first 4,096 bytes made the check and every edit stop
on ``odb file ... is invalid``, and the test ended with
``FAIL: 4 of 4 outline cases did not give the expected result`` and exit 1. A
scratch copy of the check that ignores orientation passed the turned macro,
and the test reported the macro and both cases as failed:

.. code-block:: text

   outline test: case macro, exit 0: FAIL, exit 0, expected non-zero; not 1 differences; ...
   FAIL: 2 of 4 outline cases did not give the expected result

Make targets
------------

``make flow-outline-test`` runs the test on ``$(FLOW_BUILD)/base/floorplan.odb``
against itself, so it needs only the base revision that CI builds. It is not
yet part of ``make ci``.

``make flow-outline`` compares the floorplan databases by default. Set
``FLOW_OUTLINE_STAGE=final`` to compare the routed databases
(``$(FLOW_BUILD)/base/final.odb`` and ``$(FLOW_BUILD)/fcs/final.odb``).

Not checked
-----------

The routed databases were not compared, because the build folder held none.
Only the command line that ``make -n`` prints for ``FLOW_OUTLINE_STAGE=final``
was read. The test alters one pin on a horizontal layer of the west edge and
turns one macro in place. A pin on a vertical layer, a moved macro, a changed
die and a missing pin or macro were not tried.
