Sixth pass
==========

Run pass6 rebuilds both revisions of the current RTL (commit ``2c41ef6``)
from synthesis on a new machine, whose build cache started empty. The flow
is that of commit ``d7b702c``, with three changes over run pass5:

- The scan enable and test mode trees end in one buffer at the port, and
  their upper levels drive eight BUFx12f loads each (commit ``cff9d45``). In
  run pass4-base the port drove the last 16 buffers of the ``scan_mode`` tree
  across the block, with 1.7 ns of slew.
- The global route stage repairs slew, setup and hold on the global routes,
  with incremental routing after each legalization (commit ``c80462b``). In
  run pass4-base the routed base missed hold by 55.7 ps, and the same repair on
  the routed database then needed a second detailed route.
- ``USR_ECO=0`` leaves the ECO stage out, so that the final stage reads the
  routed database (commit ``d7b702c``). Run pass6-base was finished that way.

The base ran at 8 threads through global routing and 10 in detailed routing,
the final revision at 4 and then 8.

Placement and clock tree
------------------------

Synthesis and placement gave exactly the figures of run pass5 (base 142,117
cells synthesized, placed at -595.9 ps and -752.8 ns; final revision 171,784
cells, placed at -568.9 ps). The placement does not change with the thread
count. The clock tree stage also matches run pass5 (base -435.1 ps setup and
-2.0 ps hold, final revision -399.1 and +2.2 ps), and every port register is
within the skew limit in both.

The new scan trees:

.. code-block:: text

   USR cts: scan_en has 32667 loads
   USR cts: scan_en level 0 has 1024 buffers
   USR cts: scan_en level 1 has 128 buffers
   USR cts: scan_en level 2 has 16 buffers
   USR cts: scan_en level 3 has 2 buffers
   USR cts: scan_en level 4 has 1 buffers
   USR cts: scan_en level port has 1 buffers
   USR cts: scan_mode has 399 loads
   USR cts: scan_mode level 0 has 16 buffers
   USR cts: scan_mode level 1 has 2 buffers
   USR cts: scan_mode level 2 has 1 buffers
   USR cts: scan_mode level port has 1 buffers

Global route with repair
------------------------

Both revisions route globally without overflow before and after the repair.
The legalization after each repair moved no cell more than 18.8 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step of the global route stage
     - base (setup WNS, TNS, hold WNS)
     - final revision
   * - Global route
     - -324.3 ps, -798.2 ns, -25.6 ps
     - -394.1 ps, -515.4 ns, -41.9 ps
   * - Slew and load repaired (73 and 11 slew misses)
     - -323.0 ps, -825.4 ns, -32.3 ps
     - -399.4 ps, -499.1 ns, -40.6 ps
   * - Setup repaired
     - -236.3 ps, -647.6 ns, -32.3 ps
     - -328.9 ps, -422.1 ns, -40.6 ps
   * - Hold repaired, legalized, routed again
     - -256.5 ps, -653.5 ns, +8.8 ps
     - -330.5 ps, -428.9 ns, +4.9 ps

The setup repair worked on 391 of 7,822 failing endpoints of the base (the
5% bound of the clock tree stage) and resized 3,689 cells, most of them to a
faster threshold voltage.

Detailed route of the base
--------------------------

The router ended without a violation after eight iterations, in 48 minutes at
10 threads (peak 27.5 GB). Run pass4-base took 1 hour 58 minutes at 8 threads
on the previous machine.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:13:53, elapsed time = 00:48:49, memory = 23415.60 (MB), peak = 27506.16 (MB)
   USR route: 0 antenna violations after detailed route
   USR route: 0 router markers left

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          74,171      16
1          15,028      15
2          12,300      11
3          515         5
4          44          1
5 to 7     4, 4, 0     1
=========  ==========  =======

The wires are 2,017,512 um long with 2,224,409 vias (run pass4-base:
1,783,361 um).

.. image:: pass6-base-routed.png
   :width: 400

Extracted timing of the base
----------------------------

.. code-block:: text

   USR final: slow corner setup WNS -255.0 ps, hold WNS -1.0 ps
   USR final: fast corner setup WNS 28.5 ps, hold WNS -1.6 ps
   USR final: setup TNS -701.4 ns

Hold moved from -55.7 ps (run pass4-base) to -1.0 ps at the slow corner and
from -32.4 to -1.6 ps at the fast one, so the repair at global route took the
place of the ECO stage's hold repair. Setup is 1.5 ps better than at global
route. The worst paths are the staging bank select to the parser's header CRC
(-255.0 ps) and the decoder link's head to the packer group's read skip
(-251.4 ps). The project's skew script puts every port register that it takes
within the limit on the routed trees (the sign-off, which takes more, finds two
over, see below):

.. code-block:: text

   interface clock     corner registers   mean_ps    min_ps    max_ps  worst_ps  limit_ps  verdict
   link    core_clk  slow         298     620.5     -11.4      34.9      34.9      44.4  within
   stream  core_clk  slow         316     620.5     -12.2      32.1      32.1      44.4  within
   ring    rng_clk   slow          98     129.7      -3.2       3.3       3.3     200.0  within

The project's own checks on the placed base of run pass6 pass: the scan shift
simulation (``make scan-sim``, 16 chains, each bit of each chain checked) and
the target checks (``make flow-check-base``, all targets met, 32,667 scan
cells in 16 chains).

Sign-off of the base
--------------------

``signoff run signoff/usr.toml -D rev=base -j 6`` ran on the final database
and GDS of run pass6-base, from the worktree of commit ``d7b702c``, whose RTL
and synthesized netlist are those of the layout.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Check
     - Result
     - Note
   * - size, design, bench, structure, coverage, equiv, placement, gatesim, crossings, mutants, grid, parasitics, corners, macros, power
     - pass
     - gatesim 24 of 24, equiv 6 of 6, crossings 8 of 8
   * - drc
     - pass
     - 159 of 792 windows; 92,941 markers in 19 rules that stock blocks break too
   * - rtl, lvs
     - pass on every item
     - each fails only because its pending row (``usr:rtl``, ``usr:lvs``) has
       nothing left under it, so both rows are removed. LVS traces the GDS's
       metal and vias to the cells' pins, since the kit has no LVS deck.
   * - slack
     - open, 35 of 45 items
     - see below
   * - electrical
     - open, 7 of 13 items
     - slew only, see below
   * - sdc, constrained, exceptions, goals
     - pass
     - sdc 21 of 21, constrained 19 of 19
   * - routing
     - pass on every item
     - fails only on its pending row, which now names the final revision
   * - record
     - fail
     - ``runs/signoff.csv`` has no row (see below)
   * - ir
     - pass on every item
     - 1.12% on VDD (7.86 mV) and 1.31% on VSS (9.14 mV), fed over the 22 pin
       shapes of each net on M9; fails only on its stale pending row
       ``usr:ir``, which is removed
   * - clocks
     - open, 13 of 16 items
     - see below

.. code-block:: text

   fail setup/func/SS: -0.25504 ns, u_stage.g_quarter[0].read_bank$_DFF_P_/QN to u_seg_parser.in_syndrome[6]$_DFF_P_/D; 7553 of 67423 endpoints miss, by 699.8 ns in all
   fail output_setup/func/SS: -0.10122 ns, u_ofifo.g_side[122].held[12]$_DFF_P_/QN to scan_out[14]; 2 of 380 endpoints miss
   fail hold/func/SS: -0.000988 ns, u_ofifo.g_side[20].held[19]$_DFF_P_/QN to u_walker.v1_part[14]$_DFF_P_/SI; 1 of 67423 endpoints miss
   fail hold/func/FF: -0.001622 ns, u_packer.queue[0][242]$_DFFE_PP_/QN to u_packer.p_data[201]$_DFF_P_/D; 10 of 67423 endpoints miss
   fail removal/shift/SS: -0.01935 ns, rng_rst_n to u_rng_reset_sync.stage1$_DFF_PN1_/SETN; 2 of 12 endpoints miss
   fail hold/shift/FF: -0.003622 ns, u_packer.queue[0][242]$_DFFE_PP_/QN to u_packer.p_data[201]$_DFF_P_/D; 47 of 67423 endpoints miss
   fail slew/func/SS: 671 pins over; worst place31028/A 0.5468 ns (at most 0.32)

Hold is within 4 ps everywhere, where run pass4-base missed by 55.7 ps. None
of the 671 slew misses at SS lies on the scan control trees any more, which
gave the worst 1.7 ns in run pass4-base. They sit on 227 nets, most of them
high-fanout nets of the placement's buffers. The worst is the decoder link's
``read_bank[0]`` select, whose BUFx5 drives 56 loads on 38.6 fF of wire
(66 to 77 fF in all). The global route stage's repair found only 73 slew misses.
The flow's own timer, given the final stage's extracted parasitics, counts 673,
so the flow and the sign-off agree on the routed design. The misses appear
between the global route's estimate and the detailed routes. The ECO stage's
repair on the extracted parasitics is meant for them, and a slew margin on the
repair at global route would act earlier. Neither was run.

The clocks check finds two port registers over the skew limit and slow
clock edges behind some clock gates:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.047355 ns (at most 0.044444), u_link_rx.g_entry[39].info[25]$_DFF_P_/CLK at 0.6679, mean 0.6205; 2 of 644 port registers over
   fail slew/func/TT: 201.48 ps (at most 60), u_regs.g_cw[48].count[12]$_DFF_P_/CLK; 1058 of 32679 pins over

The project's skew script takes only the registers wired straight to a port
(614 on ``core_clk``) and reads 34.9 ps. The sign-off takes 644, and the two
over the limit lie among the ones the script leaves out. The worst clock slew
lies behind the clock gate of ``u_regs.g_cw[48]``, whose gated net carries a
BUFx16f named ``wire41678``, a buffer from a repair step rather than from the
tree builder. It is absent from the placed database and present after the
clock tree stage, whose timing repair is therefore the likely source. The
stage's log was not traced further.

The run ended after 1 hour 56 minutes:

.. code-block:: text

   SIGNOFF FAIL usr-base (not signed off): 20 passed; failed: rtl, routing, ir, lvs, record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The routing check passes on every item (no router marker, open, short or wire
outside the die) and, like rtl, ir and lvs, fails only on a pending row with
nothing left under it. That row now names the final revision alone
(``usr-fcs:routing``). The record check fails because ``runs/signoff.csv``
has no row yet. It is written by a full run with ``--record``, which this run
was not, so it stands as a pending row. The constrained, exceptions and goals checks pass.
Lock is not applicable because the worktree has no copy of the locked limits
beside it. In the main checkout ``signoff run --only lock`` passes. The kit
states no antenna rules, so that check has nothing to judge.

The final revision
------------------

The final revision's third detailed route, started alone on the machine in
the next session from the same global route, ended without a violation after
nine iterations, in 56 minutes at 10 threads (peak 29.2 GB). The first had
been killed by the kernel for lack of memory beside the base's sign-off run,
and the second ended with the session.

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          82,867      18
1          18,627      16
2          14,903      12
3          754         6
4          82          1
5          22          0.4
6          22          0.4
7          1           2
8          0           0
=========  ==========  =======

The wires are 1,937,434 um long with 2,493,598 vias. The final stage (without
the ECO stage) and GDS followed:

.. code-block:: text

   USR final: slow corner setup WNS -366.2 ps, hold WNS 4.9 ps
   USR final: fast corner setup WNS 75.9 ps, hold WNS -11.9 ps
   USR final: setup TNS -468.7 ns
   USR skew: 0 interface corners over the limit

.. image:: pass6-fcs-routed.png
   :width: 400

``signoff run signoff/usr.toml -D rev=fcs -j 6 --record`` ran on that
database and GDS from the worktree of commit ``d7b702c``, in 2 hours 19
minutes, and wrote the first rows of ``runs/signoff.csv`` (25 figures of
``usr-fcs``):

.. code-block:: text

   SIGNOFF FAIL usr-fcs (not signed off): 18 passed; failed: size, rtl, structure, routing, ir, lvs; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Check
     - Result
     - Note
   * - bench, design, coverage, equiv, gatesim, grid, mutants, crossings, drc, placement, parasitics, corners, power, exceptions, constrained, sdc, macros, goals
     - pass
     - drc on 159 of 792 windows, 101,900 markers in 18 rules that stock blocks break too
   * - rtl, lvs, ir, routing
     - pass on every item
     - each fails only on its pending row, which that worktree still carried
       and which is already gone from the main checkout (``usr-fcs:routing``
       is removed now). IR drop: 1.05% on VDD and 1.34% on VSS.
   * - size
     - fail
     - 155,820 cells, buffers and ties aside, against at most 150,000 (1.5
       times the locked 100,000); the base passes
   * - structure
     - fail
     - the base revision's ``[[allow]]`` entry for ``pb_tuser[23]`` matches
       nothing, since the final revision drives that bit. Commit ``62651c2``
       moves it to ``signoff/usr-base.toml``, and ``--only structure`` then
       passes on this database and on the base's.
   * - slack, clocks, electrical
     - open
     - below
   * - record
     - not applicable
     - the run wrote the row that later runs are compared with

.. code-block:: text

   fail setup/func/SS: -0.3662 ns, u_link_rx.grant_bank[0]$_SDFFE_PP0P_/QN to u_ctx.u_group_f.read_skip$_SDFF_PP0_/D; 6856 of 75677 endpoints miss, by 467.6 ns in all
   fail output_setup/func/SS: -0.1227 ns, u_ofifo.g_side[0].held[0]$_DFF_P_/QN to scan_out[14]; 3 of 381 endpoints miss
   fail hold/func/FF: -0.011916 ns, u_ctx.u_group_f.bank[2].ram_ce$_SDFF_PP0_/QN to u_ctx.u_group_f.bank[2].u_ram.u_macro/ce_in; 64 of 75677 endpoints miss
   fail removal/shift/SS: -0.012574 ns, rng_rst_n to u_rng_reset_sync.stage2$_DFF_PN1_/SETN; 2 of 13 endpoints miss
   fail hold/shift/FF: -0.013916 ns, u_ctx.u_group_f.bank[2].ram_ce$_SDFF_PP0_/QN to u_ctx.u_group_f.bank[2].u_ram.u_macro/ce_in; 84 of 75677 endpoints miss
   fail slew/func/SS: 84 pins over; worst _209099_/A 0.4669 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.082896 ns (at most 0.044444), u_walker.step_table[220]$_DFF_P_/CLK at 0.4768, mean 0.5597; 4 of 646 port registers over
   fail slew/func/TT: 188.65 ps (at most 60), u_regs.g_cw[30].count[22]$_DFF_P_/CLK; 1216 of 36726 pins over

The final revision misses setup by 366.2 ps, on the decoder link's grant bank
to the FCS context group's read skip, the same kind of path as the base's
second worst. Hold misses by 11.9 ps at FF on the FCS group's macro enables.
It has fewer slew misses than the base (84 pins at SS against 671). The clock
slew misses behind the counters' gates are the same as the base's, and one
port register, ``u_walker.step_table[220]``, is clocked 83 ps ahead of the
port registers' mean. The project's skew script, which takes only registers
wired straight to a port, puts every one within the limit (link 25.4 ps,
stream 19.4 ps, ring 2.6 ps at the slow corner).

The hand-off views of both routed revisions were written with ``make views``
(``flow-views-base`` and ``flow-views-fcs``, with ``USR_ECO=0``): LEF, a
Liberty model for each corner from a session of its own, netlist, SDC, SPEF
for each corner and GDS. The models differ by corner as they should, for
instance ``pb_tvalid``'s first clock-to-output entry is 764.0 ps in the slow
model and 458.2 ps in the fast one (base). No top level has read them.

Placed timing of the current RTL
--------------------------------

Run pass5 placed the base about 300 ps worse than run pass3 on the frozen
RTL. Commit ``0476367`` had also set ``-nordff``, which was suspected. Seven
netlists of the base were synthesized to find the cause (runs rg-a to rg-g)
and timed without wires in OpenSTA at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 8 42 16 17 17

   * - Run
     - Netlist
     - Cells
     - Link grant bank to read skip
     - Staging macro to header CRC
   * - rg-a
     - current RTL, ``-nordff`` (run pass5)
     - 142,117
     - 754.5 ps, 19 levels
     - 657.4 ps, 9 levels
   * - rg-b
     - current RTL without ``-nordff``
     - 142,276
     - 818.2 ps, 19 levels
     - 661.2 ps, 9 levels
   * - rg-c
     - frozen RTL, ``-nordff``
     - 141,545
     - 803.1 ps, 19 levels
     - 661.3 ps, 9 levels
   * - rg-e
     - frozen RTL without ``-nordff`` (run pass3)
     - 142,219
     - 756.7 ps, 18 levels
     - 656.3 ps, 9 levels

No netlist has a deeper or slower path than run pass3's. ``-nordff`` does not
move the read multiplexers of the three flop memories that it touches. Without
it, Yosys gives each read pointer an unnamed copy that drives the multiplexer;
with it, the named pointer drives both. The rtl check also pairs every
register of rg-b (32,820 of 32,923 points proved, 103 left to random runs), so
the option is no longer needed for the check either. It stays, since removing
it gains nothing measured.

Three netlists were then placed on the current flow at 2 threads:

======  ==========================================  =========  =========
Run     Netlist                                     Setup WNS  TNS
======  ==========================================  =========  =========
rg-e    frozen RTL (run pass3's netlist)            -414.1 ps  -554.5 ns
rg-f    current RTL with named read-pointer copies  -674.3 ps  -531.9 ns
rg-g    rg-f with run pass3's choice of kept copy   -779.6 ps  -525.5 ns
======  ==========================================  =========  =========

TNS stays within 6%, while WNS spreads over 365 ps. In rg-f and rg-g, as in
run pass5, the worst paths run from the staging bank select through the bank
multiplexer and the header CRC trees into the parser, with cells left hundreds
of microns from the staging macros. In rg-f the macro pin ``rd_out[4]`` of
``u_stage.u_bank0`` at (34.3, 84.8) drives a 424 um net to an AND2 at
(215.3, 327.6). The regression is in placement, not in logic depth: the
placed WNS of this block is set by where a few cells of that multiplexer land.
The pass3 netlist alone also places 114.5 ps worse on today's flow than in
run pass3. Run pass6 placed exactly as run pass5 at twice the threads, so the
thread count is an unlikely cause. That leaves the power grid of commit
``d7cd0f0``, whose denser straps the routability mode sees. It was not tested.

Buffering long wires does not help. ``repair_design -max_wire_length 120`` on
the placed base of run pass6 inserted 893 buffers in 816 nets and took setup
from -595.9 to -637.2 ps, because the cells stayed where they were.

Header CRC per staging bank (run hcs-base)
------------------------------------------

The routed base's worst path runs from a copy of the staging bank select,
through the bank multiplexer and the 16 header CRC trees, into the parser:

.. code-block:: text

   Startpoint: u_stage.g_quarter[0].read_bank$_DFF_P_
   Endpoint: u_seg_parser.in_syndrome[6]$_DFF_P_
           -255.04   slack (VIOLATED)

The trees read the first 64 bits of the selected beat, so every tree input is
a multiplexer whose data come from both macros and whose select comes from a
register shared with 63 other multiplexers. Commit ``a41de9c`` takes the CRC
terms from each bank's read data ahead of the select, in the staging unit, and
selects the 16 result bits with a register of their own. The header CRC is
linear, so the result is the same in every cycle. Each set of trees now reads
one macro only. The bench of both revisions passes (16 of 16 each).

The base of the new RTL was placed on the flow of run pass6 at 4 threads:

==============================  ==============  ==============
Placed base                     run pass6-base  run hcs-base
==============================  ==============  ==============
Cells synthesized               142,117         141,606
Setup WNS                       -595.9 ps       -396.3 ps
Setup TNS                       -752.8 ns       -470.7 ns
Hold WNS                        -11.5 ps        -11.9 ps
Utilization                     44.4%           44.2%
==============================  ==============  ==============

.. code-block:: text

   USR place:   reg  u_stage.g_quarter[1].read_bank  u_seg_parser.in_data[103]   -396.3   13
   USR place:   reg  u_packer.head[290]              u_packer.stage_bytes[47]    -333.3   17
   USR place:   reg  u_regs.cw_value_2[3]            u_regs.cw_value_2[31]       -321.3   21
   USR place:   reg  u_ctx.u_group_p.read_skip       u_ctx.u_group_p.bank[2].ram_addr[3]  -195.2   19

The worst path still starts at a bank select copy, now into the registered
beat itself through the select's buffer tree. Run hcs-base was not taken past
detailed placement.

What was not run
----------------

- The ECO stage, on any database of this run.
- Routing of the RTL of commit ``a41de9c`` (run hcs-base stops at detailed
  placement); run pass7 takes it up for the base.
- A sign-off run of the base with ``--record``, so ``runs/signoff.csv`` has
  rows for the final revision only.
