# USR: upstream segment reassembler

`usr` is the upstream segment reassembler of a DOCSIS 4.0 cable headend MAC
chip. It takes every decoded upstream grant of the chip from the LDPC decoder
cluster (a 256-bit credit-based link, 48 RF ports, about 240 Gb/s), rebuilds
the MAC frames of each of 1,024 service flows from their segments, and streams
them to the packet buffer on a 256-bit AXI4-Stream. It is one flat ASAP7 block
at 1.125 GHz with 18 SRAM macros, built in two revisions from one source tree:
`base`, and `fcs`, which adds an Ethernet FCS check on every packet PDU.

![Base revision of the RTL of a41de9c after the ECO stage's detailed route (run pass12-eco)](runs/pass12-base-eco-routed.png)

**The block is not signed off.** The RTL of both revisions is complete and
passes its testbench at one beat per cycle. Both revisions of an earlier RTL
were routed, streamed to GDS and judged by the full `signoff run` (run
`pass6`), where DRC, LVS, routing, IR drop, equivalence, crossings and the
bench on the routed netlist pass and timing, slew and the clock checks stay
open. Since then the flow has gained SLVT placement of failing paths, hold
repair that takes no path below zero setup slack, scan chains ordered by
clock leaf, and a useful-skew stage after global route (runs `pass8` to
`pass10`).

On that flow the base of the RTL of `a41de9c` was routed in detail without a
violation and judged by the full `signoff run` with `--record` (run
`pass11-base`), which was still in its routing check after 2 h 55 min and gave
no verdict and no record row. Of its checks that ended, design, size, bench,
structure, coverage, placement, equivalence, gate simulation, rtl, mutants,
LVS, DRC, grid, power, crossings, macros, IR drop, parasitics and corners
pass, and slack and electrical are open. Setup misses by 57.4 ps on 246 of
67,415 endpoints (2.5 ns in all), nearly all on the codeword counters'
increment, hold by 17.7 ps at FF at link port registers, and 21 pins are over
the slew limit at SS. The ECO stage has now run to its end on that database
(run `pass12-eco`): it repaired on the extracted routes and routed the block
again in detail without a violation. On the flow's timer this took the total
from -2.5 to -0.8 ns, but the worst path, the counters' increment, read
-62.5 ps after the new route, and hold -18.8 ps.

Two RTL changes made after `pass11-base` was routed take the counters'
increment and the final revision's worst path from 17 and 19 cells of logic to
10 and 14. The base of that RTL (commit `3082cfc`) places at +1.2 ps and
reaches -9.7 ps setup on its global routes after the useful-skew stage (run
`pass12-base`, against -15.7 ps for the old RTL), but that stage's last setup
repair left hold at -34.8 ps at link port registers. Its detailed route had
not finished when these figures were written. The final revision of that RTL reads -125.0 ps after the clock tree
on one path, from the link's grant bank into the FCS context group's read
skip (run `pass12-fcs`). Every miss stands in `signoff/pending` with its
figure.

## RTL freeze

The RTL is frozen at the commit that carries this section. From here on, an
RTL change needs a reason from a report, a review finding or a failing test,
and that reason goes into its commit message. The outline that the
specification derives (Floorplan section of `doc/plan.rst`) stays: 233.982 by
327.510 um of core, 1.4:1 with the long edges west and east, set by the final
revision's placed cell area at 52% utilization.

Three RTL changes have been made since, and each keeps the behaviour cycle for
cycle. The first two are for the sign-off's rtl check. Commit `0476367` reads the kept
register copies in place of the originals that synthesis merged into them.
Commit `2c41ef6` takes the walker's next-beat select from its head select, so
that synthesis no longer merges the two registers bit by bit. The rtl check
passes on the base synthesized after it and on the routed base of run
`pass6-base`. Commit `a41de9c` takes the header CRC terms from each staging
bank ahead of the bank select, because the routed base's worst path ran
through that select and the CRC trees (run `pass6-base`, -255.0 ps). Runs
`pass3` and `pass4` predate all three changes, runs `pass5` and `pass6` have
the first two, and runs `hcs-base` to `pass11` have all three.

Two more changes followed, each for a path that no clock skew or sizing could
close, and each proved equal to the RTL before it in Yosys. Commit `e2659ca`
builds the codeword counter's +1 from groups of four bits, because synthesis
had built its carry as a ripple of 14 OR gates, the worst path of the routed
base of run `pass11-base` (-57.4 ps). Commit `3082cfc` selects the grant's
flow by a one-hot copy of the bank pointer and joins each context group's
flow hits in groups of four, because the final revision's worst path, from
the link's heads into the FCS group's read skip, was 19 cells deep. In
synthesis the two paths went from 17 to 10 and from 19 to 14 cells
(`runs/synth-depth.rst`), and the base of this RTL places at +1.2 ps setup
(run `pass11-rtl`). Neither has been routed.

## Targets and results

Figures come from the runs named beside them (records and the run table in
`runs/`). Bench, mutant and coverage figures are from the RTL of commit
`3082cfc`, run with `signoff run --only lock,design,bench,mutants,coverage`
on each revision. Run `pass6` is the RTL of commit `2c41ef6` on the flow of
commit `d7b702c`, built from synthesis through detailed routing, GDS, views
and the full sign-off for both revisions (`runs/pass6.rst`). Run `hcs-base`
is the RTL of commit `a41de9c`, placed on the same flow. Run `pass7-base` is
the RTL of commit `a41de9c` on the flow of commit `0b2fc1a`
(`runs/pass7.rst`). Run `pass8` is the same RTL on the flow of commit `cb3176c`
(`runs/pass8.rst`). Run `pass9` takes run `pass8`'s placed databases through
the clock tree and global route stages of commit `f2be176` (`pass9-base`,
`pass9-fcs`) and of commit `70a2c37` (`pass9r-base`, `pass9r-fcs`), which
adds the scan order (`runs/pass9.rst`). Run `pass10` takes run `pass9r`'s
global-routed databases through the useful-skew stage of commit `1ce21f5`
(`runs/pass10.rst`). Run `pass11` routes the base of run `pass10` in detail
and judges it by the full sign-off (`pass11-base`), runs the ECO stage on it,
repeats the final revision's skew stage on the flow of commit `faedbff`
(`pass11-fcs`), and places the base of the RTL of commit `3082cfc`
(`pass11-rtl`, `runs/pass11.rst`). Run `pass12` takes the ECO stage to its end on
run `pass11-base` (`pass12-eco`) and takes the RTL of commit `3082cfc` through
the tree, global route and skew stages (`pass12-base`) and the final revision
through its tree (`pass12-fcs`, `runs/pass12.rst`). Runs `pass3` and `pass4` are the frozen RTL (`runs/pass3.rst`,
`runs/pass4.rst`).

| Target | Requirement | Result | Run |
|---|---|---|---|
| Sustained rate | one beat per cycle, `link_stall_cycles` 0 | 0 in every run of both revisions, including one-beat grants of mixed flows, two-beat grants in one bank, one-beat grants whose bank changes every grant, and the 33/79-byte carry case | bench `workload`, `bank_stress`, `two_beat_56` |
| Erasure resume | resume at the next pointer field | checked per frame | bench `erasure`, `core_reset` |
| Testbench | every run passes | base 16 of 16, fcs 16 of 16 items, 12 runs each | `make bench` |
| Mutants | 85% of 30, 70% of 20 control | base 29 of 30 and 18 of 20, final 30 of 30 and 18 of 20 (RTL of `3082cfc`); the survivors are discussed in the Verification section of `doc/plan.rst` | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | base 98.0% and 98.0%, final 99.0% and 99.2% (RTL of `3082cfc`) | `signoff run --only coverage` |
| Core clock | 888.889 ps at SS, 25 ps setup uncertainty | routed base of the RTL of `a41de9c` with useful skew: -57.4 ps, 246 endpoints, -2.5 ns (sign-off; -15.7 ps on the global routes); after the ECO stage's repair and new route -62.5 ps, -0.8 ns (flow's timer); final revision of that RTL -28.5 ps on the global routes; base of the RTL of `3082cfc` placed at +1.2 ps and -9.7 ps on the global routes after the skew stage, its final revision -125.0 ps after the tree; earlier: routed base -255.0 ps and final -366.2 ps (sign-off of the RTL of `2c41ef6`) | `pass11`, `pass12`, `pass6` |
| Hold | 8 ps uncertainty | routed base: -17.7 ps at FF in mission mode (80 endpoints) and -19.7 ps in shift mode, at link port registers (`dl_data[118]`) (sign-off); -18.8 ps after the ECO stage (flow's timer); base of the RTL of `3082cfc` -34.8 ps at link port registers on the global routes after the skew stage's last setup repair | `pass11`, `pass12` |
| Port budgets | 578 ps west, 356 ps east, 2.0 ns south | constrained with `at_mean_arrival`; early sign-off passes sdc, constrained and exceptions | `make ci` |
| Port register skew | 5% of the period (44.4 ps) | sign-off: base 2 of 644 port registers over (47.4 ps at a link entry register), final 4 of 646 (82.9 ps at `u_walker.step_table[220]`); the project's script read at most 34.9 ps (base) and 25.4 ps (final), but through a recipe fault (fixed in commit `757150a`) it read the clock tree stage's database, not the routed one | `pass6` |
| Utilization | 52% final, about 48% base | final 52.0%, base 44.2% (open) | `pass8` |
| Outline | 1.4:1, long west and east edges | 233.982 by 327.510 um core | `place-234` |
| Same outline, pins and macros | script finds every final pin and macro at the base's place | 750 pins and 18 macros matched; the check fails on copies with one pin moved, one macro turned, and both (`tests/outline/outline_negative.sh`, `runs/outline-check.rst`); `make signoff` compares the routed databases | `place-234`, `outline-check` |
| SLVT | at most 25% of cells | placed base 19.0% and final 19.2%, base 17.5% after the clock tree stage | `pass8` |
| Size | about 50,000 instances (the requirements' estimate); corrected to 160,000 synthesized cells for the final revision, buffers and ties aside, with the lock's ceiling of 320,000 (sign-off bar 1.5 times that) | the sign-off's size check counts 128,754 (base) and 156,768 (final) synthesized cells, buffers and ties aside, and passes both; placed: base 160,276, final 190,414 cells | `pass8` |
| Scan | 16 chains, no chain mixes clocks | 16 chains shifted bit-exact through the placed netlist of both revisions | `make scan-sim` |
| Routing | M2 to M7, no overflow | detailed routing without a violation: base of the RTL of `a41de9c` after 6 iterations (2 h 16 min at 10 threads, 26.9 GB peak), and again after the ECO stage's repair in 6 iterations (1 h 55 min, 27.6 GB); earlier base after 8 iterations and final after 9 | `pass11-base`, `pass12-eco`, `pass6` |
| Sign-off run, base | `signoff run` in full | pass: size, design, bench, structure, coverage, equiv, placement, rtl, gatesim, crossings, mutants, grid, drc, lvs, routing, parasitics, corners, macros, power, sdc, constrained, exceptions, goals, ir; open: slack, electrical, clocks; fail: record (no `runs/signoff.csv` row for the base) | `pass6-base` |
| Sign-off run, final | `signoff run` in full, with `--record` | pass: design, bench, coverage, equiv, gatesim, grid, mutants, crossings, drc, placement, parasitics, corners, power, exceptions, constrained, sdc, macros, goals, and every item of rtl, lvs, ir and routing; open: slack, electrical, clocks; fail: size, and structure on the base's constant-output entry (moved by commit `62651c2`, after which `--only structure` passes) | `pass6-fcs` |
| Structure, crossings, equivalence | no unlisted constant, unread input or second driver; every crossing listed; routed netlist equal to synthesis | all pass; crossings pass with the reset copies listed as scheme `other` (taken on their reason, not verified by the check) | `pass6-base` |
| Slew | Liberty and SDC limits | routed base of the RTL of `a41de9c`: 21 pins over at SS, 20 at TT and 36 at FF, worst 0.381 ns at SS against 0.32 ns (sign-off); earlier 671 pins at SS (run `pass6-base`) before the 30% slew margin at global route | `pass11-base`, `pass6` |
| Clock slew | 60 ps at TT | 1,058 clock pins over (base, up to 201.5 ps) and 1,216 (final, 188.7 ps), behind the codeword counters' clock gates; with the tree stage's split of long gated nets, 142 clock pins over 60 ps at the slow corner on the routed base against 1,563 in run `pass6-base` (flow's timer; not yet signed off) | `pass6`, `pass7-base` |
| DRC | no rule beyond a stock block's | every judged rule passes on both routed revisions (159 of 792 windows) | `pass6` |
| Power | sign-off on the workload | passes (an estimate: the macros count only their Liberty and stated power) | `pass6-base` |
| Static IR drop | 3% per rail | base 1.12% VDD and 1.31% VSS, final 1.05% and 1.34%, on the grid of commit `d7cd0f0` (estimate: the macros count only their Liberty power) | `pass6` |
| LVS | sign-off | passes on both routed revisions (metal and vias traced to the cells' pins, since the kit has no LVS deck) | `pass6` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written for both routed revisions by `make views`, one Liberty model per corner, each from a session of its own; since commit `690e7b1` `make views` reads the LEF and Liberty back in a top that places the block as a macro and compares every port within 5 ps (`make flow-views-readback-test` shows it failing on a raised arc, a removed pin and a missing view); not yet run on a routed database of the current RTL | `pass6` |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the design review with both rounds of findings (`doc/design_review.rst`) and
  the protocol models (`doc/protocol_models.rst`, `make model`).
- The RTL of both revisions, the reference model, the case generator and the
  testbench. Every bench run passes on both revisions with no link stall, and
  coverage and the mutant bars pass on both (RTL of `3082cfc`).
- Constraints for `func` and `shift`, the flow through detailed placement with
  scan chains on both revisions, and CI.
- Both revisions of the RTL of commit `2c41ef6` routed in detail without a
  violation, streamed to GDS, given hand-off views and judged by the full
  `signoff run`: DRC, LVS, routing, IR drop (at most 1.34%), the rtl check,
  equivalence, crossings and the bench on the routed netlist pass on both
  (`runs/pass6.rst`).
- The base of the RTL of commit `a41de9c`, with the useful-skew stage, routed
  in detail without a violation (run `pass11-base`, `runs/pass11.rst`). Its
  full `signoff run` passed every check that ended except slack and
  electrical, and had not ended its routing check when these figures were
  written.
- The placed setup target of -44 ps: -22.5 ps on the base and -10.1 ps on the
  final revision, with the cells of failing paths in SLVT (run `pass8`).
- `make signoff` runs every step, whatever fails, and exits non-zero unless
  every step passes and both revisions give SIGNOFF PASS.
- The specification's Size section gives the corrected size estimate (160,000
  synthesized cells for the final revision, buffers and ties aside) and the
  counts of run `pass8`. The sign-off's size check (`--only size`) passes
  both revisions, at 128,754 and 156,768 of 320,000 cells.

Open (also in `signoff/pending`):
- Setup timing: the routed base of run `pass11-base` misses by 57.4 ps on 246
  endpoints (2.5 ns in all), nearly all on the codeword counters' +1, which
  synthesis had built as an OR ripple, and by 62.5 ps after the ECO stage
  (run `pass12-eco`). The RTL of `3082cfc` builds the +1 from groups of four
  bits and shortens the final revision's grant flow to read skip path. Its
  base reads -9.7 ps on the global routes after the skew stage (run
  `pass12-base`) and has no routed figure yet. Its final revision reads
  -125.0 ps after the tree on that same grant flow to read skip path (run
  `pass12-fcs`). The final revision of `a41de9c` reads -28.5 ps on its global
  routes (run `pass11-fcs`). The history of this item,
  from -255.0 ps and -366.2 ps in run `pass6`, is in the records of runs
  `pass7` to `pass11`.
- Clock tree: the specification's targets of 450 ps insertion delay and
  15 ps between a clock gate's registers and the ungated mean at SS are not
  met (594 ps, and -50 to +90 ps by gate, run `pass8-base`). A balance of the
  gates at SS did not reduce the hold misses and cost setup, and was left out
  (`runs/pass9.rst`).
- Hold: the routed base misses by 17.7 ps at FF in mission mode and 19.7 ps
  in shift mode, at link port registers, and by 18.8 ps after the ECO stage.
  On the restructured base's tree the repair left the same registers, because
  once the delay cells are freed it offers only them, and their slow-corner
  delay does not fit those paths' setup slack. Since commit `0db2bf3` each
  hold repair is followed by a pass with plain buffers, which repaired all 195
  misses when tried on that tree (run `pass12-base`). On that run's global
  routes the skew stage's last setup repair then took hold at the same
  registers from -5.3 to -34.8 ps. A hold repair after it, tried on the
  saved database, brought hold back to -5.2 ps at 0.3 ps of setup, but is not
  yet in the stage.
- Slew: 21 pins over the 0.32 ns limit at SS on the routed base (worst
  0.381 ns), 36 at FF.
- Clocks: clock slew up to 201.5 ps against 60 ps at TT behind the codeword
  counters' clock gates, and 2 (base) and 4 (final) port registers over the
  skew limit. The tree stage splits long gated clock nets since commit
  `c6f6e63`: the routed base of run `pass7-base` has 142 clock pins over
  60 ps at the slow corner (1,563 in run `pass6-base`), not yet judged at TT
  by the sign-off. In run `pass7-base` the split also loaded the
  staging defer tree's first buffer, which clocked its flip-flops 118 ps late
  at the fast corner; a better rule is still to be found (`runs/pass7.rst`).
- Shift mode and scan: in run `pass6` the ring reset synchronizer's removal
  check misses by up to 19.4 ps, and `scan_out[14]` misses its mission-mode
  output budget by up to 122.7 ps. With the resets timed as in mission mode
  (commit `5a312d9`) and the chains ending at the south edge (commit
  `0690b0e`), both pass in the sign-off's slack check of run `pass7-base`.
- The ECO stage (`flow/eco.tcl`, then `flow/eco_route.tcl` for its detailed
  route) has run to its end once, on the routed base of the old RTL (run
  `pass12-eco`): the new route has no violation, and the sign-off's
  equivalence and placement checks pass on it (its DRC, LVS and timing checks were stopped for memory). It took TNS from -2.5 to
  -0.8 ns but the worst path from -57.4 to -62.5 ps, because the block is
  routed again in full and the repair's estimate holds only for unchanged
  wires. Its routing session alone took 2 h 12 min. The flow leaves it out
  unless `USR_ECO=1` is given, until it has improved a routed database of the
  current RTL.
- The record check: `runs/signoff.csv` holds the final revision's figures of
  run `pass6-fcs`; the base's row is still missing, since the full run of
  `pass11-base` had not ended.
- The release: no view of a routed database of the RTL of `3082cfc` exists,
  `make signoff` has not been run from a clean checkout, and 1.0 is not
  released or tagged. A clean `make signoff` runs both revisions from
  synthesis to sign-off, about 10 hours each on this machine, so it does not
  fit in one working session.
- Size: the final revision is 18% larger than the base in placed cell area
  (run `pass8`) rather than the planned 8%, so the base places at 44.2% in
  the shared outline against the planned 48% (pending row
  `utilization_base`). No cell is added to the base to reach it. The
  requirements' estimate of about 50,000 instances stands beside the measured
  count, 160,276 placed cells for the base and 190,414 for the final revision;
  the specification's Size section gives the corrected estimate.
- The reset copies' crossing is listed as scheme `other`, so the crossings
  check takes it on its reason. Plain copies without the asynchronous set would
  let the check verify it, at the cost of one cycle of assertion delay.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/models/` behavioural models of the three macros |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model (`usr_model.py`) and the Murphi protocol models (`murphi/`) |
| `tests/` | case generator `gen_cases.py` and the cases it writes (`cases/`), scan shift simulation (`scan/`), four-state check (`xcheck/`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the block's own Tcl stages |
| `designs/`, `signoff/` | design files of both revisions, sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table (`runs.csv`), run records and pictures |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off, and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys, Verilator, Icarus Verilog and Python 3. `make model` also
needs Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: case check, then in one parallel make the bench, mutants and coverage of both revisions under `signoff` with their four-state checks, both syntheses, the base revision through global placement (without its timing and routability modes) with its constraint checks, that placement legalized without repair for the target checks and `signoff run --early`, and the outline check on both floorplans |
| `make bench REV=base` | the testbench of one revision under `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (outside CI) |
| `make flow-place-base` | the flow of one revision through detailed placement (`flow-cts-`, `flow-skewed-`, `flow-routed-`, `flow-eco-`, `flow-final-`, `flow-gds-` go further; the ECO stage repairs in one session and routes in another, and the final stage reads the routed database unless `USR_ECO=1` puts the ECO stage in) |
| `make scan-sim REV=base` | shifts every scan chain of the routed netlist (`SCAN_SIM_STAGE=cts` for the database after the clock tree) |
| `make xcheck REV=base` | four-state check of the control outputs after reset |
| `make views REV=base` | hand-off views of one revision, then their read-back against the block at each corner |
| `make flow-views-readback-test` | the read-back on altered copies of the base revision's slow views (outside CI) |
| `make signoff` | both revisions to GDS and views, the outline check on the routed databases, each revision's own checks (targets, port register skew, scan shift, four-state) and `signoff run` on each; every step runs, and the target exits non-zero if any step fails or any revision's verdict is not SIGNOFF PASS |

`.ci/run` installs what is missing and calls `make ci`. From a clean clone of commit `f087708` with an empty HOME it passed in 70 minutes (4,174 s) beside a 10-thread detailed route and a 6-thread flow run. Run record `ci-time` gives the steps that took this time and the changes that followed. From a clean clone of commit `eb8b892` it passed in 23 minutes (1,357 s) beside a 10-thread detailed route and a 4-thread flow run, and of commit `9f22718`, which has every code change behind the README's figures, in 19 minutes (1,145 s) beside the sign-off run. Commit `8599266`, which has the hold repair and ECO route changes of run `pass12`, passed in 56 minutes (3,369 s), run at a lower priority beside a 12-thread detailed route and a 3-thread global route. The commits after it change documents, records and the placement stage, which CI does not run. A run of commit `ff4294b` failed once in the sign-off command's mutant runner, which could not start a bench script (`Text file busy`); the same commands passed before and after it.
