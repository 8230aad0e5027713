# USR: upstream segment reassembler

`usr` is the upstream segment reassembler of a DOCSIS 4.0 cable headend MAC
chip. It takes every decoded upstream grant of the chip from the LDPC decoder
cluster (a 256-bit credit-based link, 48 RF ports, about 240 Gb/s), rebuilds
the MAC frames of each of 1,024 service flows from their segments, and streams
them to the packet buffer on a 256-bit AXI4-Stream. It is one flat ASAP7 block
at 1.125 GHz with 18 SRAM macros, built in two revisions from one source tree:
`base`, and `fcs`, which adds an Ethernet FCS check on every packet PDU.

![Base revision of the mended RTL after its useful-skew stage, placement density (run pass14-base)](runs/pass14-base-global-skewed.png)

**The block is not signed off.** Both revisions of an earlier RTL were
routed, streamed to GDS and judged by the full `signoff run` (run `pass6`), and
the base of the RTL of commit `3082cfc` was routed in detail and judged again
(run `pass13-base`). The RTL has since had four mends, each with a bench case
that fails on the RTL before it (section RTL freeze), and the layout of the
mended RTL has started again from synthesis (run `pass14`). On the global
routes, after the useful-skew stage, its base misses setup by 2.6 ps with hold
met, and its final revision reads -21.6 ps before that stage. Neither is
routed in detail, so the sign-off figures below are those of the RTL of
`3082cfc` and earlier, and every miss stands in `signoff/pending` with its
figure and run.

On run `pass13-base` (flow of commit `7437b0e`), design, size, bench,
structure, coverage, equivalence, gate simulation, rtl, mutants, crossings,
DRC, grid, LVS, placement, macros, parasitics, corners and power pass. Setup
misses by 35.8 ps at SS on 232 of 67,418 endpoints (2.0 ns in all), on link
input paths that carry hold cells and on one walker path. Hold misses by
9.2 ps at FF (30 endpoints) and by 11.2 ps in shift mode, on codeword counter
sums, and 26 pins are over the slew limit at SS. The clock, routing, IR drop
and constraint checks and the record had not ended when those figures were
written, so the run gave no verdict. The views of that database read back
within 5 ps at both corners.

The sustained rate misses for one-beat grants whose consecutive grants share
a context bank: 0.566 beats per cycle for flows 0, 4, ..., 252 in turn, and
0.974 for 64 random flows (bench run `workload`). Every other workload keeps
one beat per cycle.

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
(run `pass11-rtl`). The base of this RTL was routed in run `pass13-base`.

Four mends followed, for faults found from the ports and from the crossing.
Each has a bench case that fails on the RTL before it, and commit `ef5c83c`
holds all four:

| Commit | Mend | Bench run |
|---|---|---|
| `b82d99a` | The segment and MAC header HCS is the DOCSIS HCS (CRC-CCITT of ITU-T X.25), where the RTL had checked a CRC of the wrong bit order and byte order | `errors` |
| `f6240f8` | A MAC header that a failed codeword cuts is dropped with no frame start, where it had been started and then ended as bad | `erasure` |
| `099329e` | A flow's grant that starts from the walker's own state after a kept beat recomputes where its header lies, where a stale flag had missed a frame end | `back_to_back` |
| `9ac196d` | The register block takes a ring request only once it has seen the request low, so that a core reset cannot rewrite the response bus while the ring node loads it; a simulation check in the top holds the bus from the acknowledge until the request falls | `core_reset` |

Commit `24ddd0d` removes `usr_fifo`, which no module instantiated.

## Targets and results

Figures come from the runs named beside them (records and the run table in
`runs/`). Bench, mutant and coverage figures are from the RTL and bench of
commit `54ff645`, run with `signoff run --only lock,design,bench,mutants,coverage`
on each revision in CI. Run `pass6` is the RTL of commit `2c41ef6` on the flow of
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
through its tree (`pass12-fcs`, `runs/pass12.rst`). Run `pass13` routes
that base in detail on the flow of commit `7437b0e`, writes and reads back
its views and judges it by the full sign-off (`pass13-base`), and places the
final revision again and takes it through its tree (`pass13-fcs`,
`runs/pass13.rst`). Run `pass14` lays out both revisions of the mended RTL
(commit `ef5c83c`) from synthesis on the flow of commit `6ef5bd2`, the base
through its useful-skew stage and the final revision through its global
route (`runs/pass14.rst`). Run `eco-base` takes a copy of the routed base
of commit `4231190` through the ECO stage's repair and two trial routes of
it (`runs/eco-base.rst`). Runs `pass3` and `pass4` are the frozen RTL (`runs/pass3.rst`,
`runs/pass4.rst`).

| Target | Requirement | Result | Run |
|---|---|---|---|
| Sustained rate | one beat per cycle, `link_stall_cycles` 0 | misses: 3,179 cycles without a credit (RTL of `ef5c83c`, both revisions). One-beat grants whose consecutive grants share a context bank run at 0.566 beats per cycle for flows 0, 4, ..., 252 in turn (4,000 grants, 3,071 cycles without a credit) and at 0.974 for 64 random flows in turn (108 cycles). The rate holds while consecutive one-beat grants fall in different banks (flow index bits 1:0): the realistic workload, one-beat grants whose bank changes every grant, two-beat grants in one bank and the 33/79-byte carry case stall 0 cycles | bench `workload`, `bank_stress`, `two_beat_56`; pending row `usr:goals:bench_link_stall_cycles` |
| Erasure resume | resume at the next pointer field | checked per frame | bench `erasure`, `core_reset` |
| Testbench | every run passes | base 16 of 16, fcs 16 of 16 items, 12 runs each (RTL of `54ff645`) | `make bench` |
| Mutants | 85% of 30, 70% of 20 control | base 29 of 30 and 19 of 20, final 30 of 30 and 18 of 20 (RTL of `54ff645`); the survivors are discussed in the Verification section of `doc/plan.rst` | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | base 98.3% and 98.2%, final 99.3% and 99.4% (RTL of `54ff645`) | `signoff run --only coverage` |
| Core clock | 888.889 ps at SS, 25 ps setup uncertainty | mended RTL (flow's timer, `pass14`): base -3.5 ps placed, -43.9 ps after the tree and -2.6 ps after the skew stage on the global routes, final revision -1.8 ps placed, -34.6 ps after the tree and -21.6 ps after global route; routed base of the RTL of `3082cfc`: -35.8 ps, 232 endpoints, -2.0 ns (sign-off; -16.1 ps on the global routes after the skew stage), worst on link inputs that carry hold cells and on one walker path; its final revision -25.2 ps placed and -50.0 ps after the tree; routed base of the RTL of `a41de9c`: -57.4 ps, 246 endpoints (sign-off), -62.5 ps after the ECO stage (flow's timer); earlier: routed base -255.0 ps and final -366.2 ps (sign-off of the RTL of `2c41ef6`) | `pass13`, `pass11`, `pass12`, `pass6` |
| Hold | 8 ps uncertainty | routed base of the RTL of `3082cfc`: -9.2 ps at FF in mission mode (30 endpoints) and -11.2 ps in shift mode (48), at a codeword counter's count register (`u_regs.g_cw[85].count[11]`) (sign-off); routed base of the RTL of `a41de9c`: -17.7 ps and -19.7 ps at link port registers (sign-off) | `pass13`, `pass11` |
| Port budgets | 578 ps west, 356 ps east, 2.0 ns south | constrained with `at_mean_arrival`; early sign-off passes sdc, constrained and exceptions | `make ci` |
| Port register skew | 5% of the period (44.4 ps) | base of the mended RTL after its clock tree: link 11.0 ps, stream 35.9 ps, ring 4.8 ps at SS by the project's script, which now fails on a miss (`pass14-base`); last sign-off: base 2 of 644 port registers over (47.4 ps at a link entry register), final 4 of 646 (82.9 ps at `u_walker.step_table[220]`), where the project's script, which takes only registers wired straight to a port, read at most 34.9 ps | `pass14`, `pass6` |
| Utilization | 52% final, about 48% base | final 52.0%, base 44.2% (open) | `pass8` |
| Outline | 1.4:1, long west and east edges | 233.982 by 327.510 um core | `place-234` |
| Same outline, pins and macros | script finds every final pin and macro at the base's place | 750 pins and 18 macros matched; the check fails on copies with one pin moved, one macro turned, and both (`tests/outline/outline_negative.sh`, `runs/outline-check.rst`); `make signoff` compares the routed databases | `place-234`, `outline-check` |
| SLVT | at most 25% of cells | base of the mended RTL 19.1% placed and 19.4% after the clock tree (`pass14-base`); every stage after placement keeps SLVT out of its buffers and hold cells, and the target check judges the share on the delivered database, where it has not yet been measured; earlier placed base 19.0% and final 19.2% (`pass8`) | `pass14`, `pass8` |
| Size | about 50,000 instances (the requirements' estimate); corrected to 160,000 synthesized cells for the final revision, buffers and ties aside, with the lock's ceiling of 320,000 (sign-off bar 1.5 times that) | the sign-off's size check counts 128,754 (base) and 156,768 (final) synthesized cells, buffers and ties aside, and passes both; placed: base 160,276, final 190,414 cells | `pass8` |
| Scan | 16 chains, no chain mixes clocks | 16 chains shifted bit-exact through the placed netlist of both revisions | `make scan-sim` |
| Routing | M2 to M7, no overflow | detailed routing without a violation: base of the RTL of `3082cfc` after 6 iterations (1 h 51 min at 12 threads, 27.5 GB peak); base of the RTL of `a41de9c` after 6 iterations, and again after the ECO stage's repair; earlier base after 8 iterations and final after 9 | `pass13-base`, `pass11-base`, `pass12-eco`, `pass6` |
| Sign-off run, base | `signoff run` in full, with `--record` | routed base of the RTL of `3082cfc`: pass: size, design, bench, structure, coverage, equiv, gatesim, mutants, rtl, crossings, drc, grid, lvs, placement, parasitics, corners, power, macros; open: slack, electrical; N/A: antenna (the kit has no antenna rules), lock (the run was made from a build worktree without the locked copies; `signoff lock` passes on the project); not ended when these figures were written: routing, ir, clocks, sdc, constrained, exceptions, goals, record; earlier (RTL of `2c41ef6`) routing, ir, macros, sdc, constrained, exceptions and goals passed and clocks was open | `pass13-base`, `pass6-base` |
| Sign-off run, final | `signoff run` in full, with `--record` | pass: design, bench, coverage, equiv, gatesim, grid, mutants, crossings, drc, placement, parasitics, corners, power, exceptions, constrained, sdc, macros, goals, and every item of rtl, lvs, ir and routing; open: slack, electrical, clocks; fail: size, and structure on the base's constant-output entry (moved by commit `62651c2`, after which `--only structure` passes) | `pass6-fcs` |
| Structure, crossings, equivalence | no unlisted constant, unread input or second driver; every crossing listed; routed netlist equal to synthesis | all pass; crossings pass with the reset copies listed as scheme `other` (taken on their reason, not verified by the check) | `pass6-base` |
| Slew | Liberty and SDC limits | routed base of the RTL of `3082cfc`: 26 pins over at SS, 25 at TT and 31 at FF, worst 0.364 ns at SS against 0.32 ns (sign-off); base of the RTL of `a41de9c`: 21 pins at SS | `pass13-base`, `pass11-base` |
| Clock slew | 60 ps at TT | mended RTL after its tree (flow's timer, `pass14`): base 0 register clock pins over 60 ps at SS (worst 59.8 ps), final revision 1 (76.5 ps); final revision of the RTL of `3082cfc` after its tree: 25 register clock pins over 60 ps at SS (worst 99.4 ps), against 68 (worst 192.4 ps) before every macro clock pin got a buffer of its own (flow's timer); not yet judged at TT on a routed database of this RTL; earlier 1,058 clock pins over at TT (base, up to 201.5 ps, sign-off) | `pass13`, `pass6` |
| DRC | no rule beyond a stock block's | every judged rule passes on both routed revisions (159 of 792 windows) | `pass6` |
| Power | sign-off on the workload | passes (an estimate: the macros count only their Liberty and stated power) | `pass6-base` |
| Static IR drop | 3% per rail | base 1.12% VDD and 1.31% VSS, final 1.05% and 1.34%, on the grid of commit `d7cd0f0` (estimate: the macros count only their Liberty power) | `pass6` |
| LVS | sign-off | passes on both routed revisions (metal and vias traced to the cells' pins, since the kit has no LVS deck) | `pass6` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written for the routed base of the RTL of `3082cfc` by `make views`, one Liberty model per corner, each from a session of its own, and read back in a top that places the block as a macro: all 744 compared ports within 5 ps at both corners (worst 2.7 ps at SS); since commit `65b9e5e` the SDC of both modes; not yet written for the final revision of this RTL; `make flow-views-readback-test` shows the read-back failing on a raised arc, a removed pin and a missing view | `pass13-base` |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the design review with both rounds of findings (`doc/design_review.rst`) and
  the protocol models (`doc/protocol_models.rst`, `make model`).
- The RTL of both revisions, the reference model, the case generator and the
  testbench. Every bench run passes on both revisions, and coverage and the
  mutant bars pass on both (RTL of `54ff645`). The four mends of the RTL
  freeze section each have a bench case that fails on the RTL before them.
- Constraints for `func` and `shift`, the flow through detailed placement with
  scan chains on both revisions, and CI.
- Both revisions of the RTL of commit `2c41ef6` routed in detail without a
  violation, streamed to GDS, given hand-off views and judged by the full
  `signoff run`: DRC, LVS, routing, IR drop (at most 1.34%), the rtl check,
  equivalence, crossings and the bench on the routed netlist pass on both
  (`runs/pass6.rst`).
- The base of the RTL of commit `3082cfc` routed in detail without a
  violation, streamed to GDS and given hand-off views that read back within
  5 ps at both corners (run `pass13-base`, `runs/pass13.rst`). Of its full
  `signoff run`, every check that ended passed except slack and electrical.
- The placed setup target of -44 ps: -22.5 ps on the base and -10.1 ps on the
  final revision, with the cells of failing paths in SLVT (run `pass8`).
- `make signoff` runs every step, whatever fails, and exits non-zero unless
  every step passes and both revisions give SIGNOFF PASS.
- The specification's Size section gives the corrected size estimate (160,000
  synthesized cells for the final revision, buffers and ties aside) and the
  counts of run `pass8`. The sign-off's size check (`--only size`) passes
  both revisions, at 128,754 and 156,768 of 320,000 cells.

Open (also in `signoff/pending`):
- The layout of the mended RTL (run `pass14`, flow's timer): the base places
  at -3.5 ps, reads -43.9 ps after its clock tree with no register clock pin
  over 60 ps at SS, and -2.6 ps with hold met after its useful-skew stage on
  the global routes. The final revision places at -1.8 ps, reads -34.6 ps
  after its tree (one clock pin over 60 ps) and -21.6 ps after its global
  route, and its skew stage had not ended at this commit. Both global routes
  have no overflow. Neither has been routed in detail, so the sign-off
  figures below are those of the RTL before the mends.
- Sustained rate: one-beat grants whose consecutive grants share a context
  bank run below one beat per cycle (0.566 beats per cycle for flows 0, 4,
  ..., 252 in turn, 0.974 for 64 random flows), which the interface
  specification states. Restoring the rate would change the context store's
  banking and needs a design review.
- The sign-off has not judged a routed database of the mended RTL. Its
  structure, crossings and rtl checks pass on the tree databases of both
  revisions (run `pass14`, with a copy of the configuration that names the tree stage's
  database), so the unreset request synchronizer of the register block and
  the top's simulation check on the ring response bus, which synthesis leaves
  out, pass them.
- Setup timing: the routed base of the RTL of `3082cfc` misses by 35.8 ps
  at SS on 232 endpoints, 2.0 ns in all (run `pass13-base`, sign-off). The
  worst paths are link inputs to their port registers, which carry a hold
  cell (HB4xp67, 127.8 ps at SS) and two hold buffers. Their input delay
  counts from the block's mean clock arrival at the late derate, and the port
  register's clock at the early one, with no reconvergence credit between
  them, so the window between setup at SS and hold at FF is about 60 ps
  narrower than the budget. A walker path (continuation flag to relative
  pointer, 19 cells and 7 placement buffers) misses by as much. The final
  revision of this RTL reads -50.0 ps after its tree and has not been routed
  (run `pass13-fcs`). The history of this item, from -255.0 ps and -366.2 ps
  in run `pass6`, is in the records of runs `pass7` to `pass13`.
- Clock tree: the specification's targets of 450 ps insertion delay and
  15 ps between a clock gate's registers and the ungated mean at SS are not
  met (594 ps, and -50 to +90 ps by gate, run `pass8-base`). A balance of the
  gates at SS did not reduce the hold misses and cost setup, and was left out
  (`runs/pass9.rst`).
- Hold: the routed base of the RTL of `3082cfc` misses by 9.2 ps at FF in
  mission mode on 30 endpoints and by 11.2 ps in shift mode on 48, at
  codeword counter count registers fed from their sums, and by 1.0 ps at TT in
  shift mode on 2 (run `pass13-base`). The skew stage now repairs hold after
  its last setup repair (commit `7437b0e`), which took that stage's hold from
  -34.8 to -5.3 ps at the link port registers, and the port registers no
  longer lead the hold misses. The ECO stage, which repairs on the extracted
  routes, has not been run on this database.
- Slew: 26 pins over the 0.32 ns limit at SS on the routed base (worst
  0.364 ns), 31 at FF (run `pass13-base`).
- Clocks: the tree stage hung macro clock pins (25 fF each, against 0.4 fF
  for a flip-flop) on register leaves, and a leaf with two output FIFO
  register files reached 190.7 ps of slew at SS (run `pass13-fcs`). Since
  commit `8da5b28` every macro clock pin has a BUFx16f of its own, which took
  the final revision's tree from 68 clock pins over 60 ps at SS (worst
  192.4 ps) to 25 (worst 99.4 ps), on the gated trees of two link entries and
  the farthest SRAM. The routed base of run `pass13-base` was built before
  this change. The sign-off judges clock slew at TT and port register skew
  against 44.4 ps; their last full verdict is that of run `pass6` (1,058 and
  1,216 clock pins over, 2 and 4 port registers over).
- Shift mode and scan: in run `pass6` the ring reset synchronizer's removal
  check misses by up to 19.4 ps, and `scan_out[14]` misses its mission-mode
  output budget by up to 122.7 ps. With the resets timed as in mission mode
  (commit `5a312d9`) and the chains ending at the south edge (commit
  `0690b0e`), both pass in the sign-off's slack check of run `pass7-base`.
- The ECO stage (`flow/eco.tcl`, then `flow/eco_route.tcl` for its detailed
  route) has run to its end once, on the routed base of the old RTL (run
  `pass12-eco`): the new route has no violation. It took TNS from -2.5 to
  -0.8 ns but the worst path from -57.4 to -62.5 ps, because the block is
  routed again in full and the repair's estimate holds only for unchanged
  wires. On the routed base of the current RTL the repair session, which no
  longer routes the block globally first, took the estimate from -38.5 to
  -9.6 ps and hold to 0.0 ps in 20 minutes (run `eco-base`), but no route of
  that repair reached a database. The flow leaves the stage out unless
  `USR_ECO=1` is given.
- The record check: `runs/signoff.csv` holds the final revision's figures of
  run `pass6-fcs` and no row of the base. The full runs with `--record` on
  the routed bases of runs `pass11-base` and `pass13-base` had not ended
  their routing checks, which check the die in strips one job at a time,
  when their figures were written. The record check is no longer waived, so
  a full run of either revision compares its figures with that table.
- The release: the final revision of the RTL of `3082cfc` has no routed
  database and no views, `make signoff` has not been run from a clean
  checkout, and 1.0 is not released or tagged. A clean `make signoff` runs
  both revisions from synthesis to sign-off, about 10 hours each on this
  machine, so it does not fit in one working session.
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
| `runs/` | run table (`runs.csv`), run records and pictures; `runs/passN/` holds the scripts of that run's experiments and trial repairs, outside the build and CI, each for the databases of the commit that its record names (for example `runs/pass13/macro_clock.tcl` on the tree of commit `7437b0e`) |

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
| `make signoff` | both revisions to GDS and views, the outline check on the routed databases, each revision's own checks on its delivered database (targets, port register skew, scan shift, four-state) and `signoff run` on each; every step runs, and the target exits non-zero if any step fails or any revision's verdict is not SIGNOFF PASS |

`.ci/run` installs what is missing and calls `make ci`. From a clean clone of commit `f087708` with an empty HOME it passed in 70 minutes (4,174 s) beside a 10-thread detailed route and a 6-thread flow run. Run record `ci-time` gives the steps that took this time and the changes that followed. From a clean clone of commit `eb8b892` it passed in 23 minutes (1,357 s) beside a 10-thread detailed route and a 4-thread flow run, and of commit `9f22718`, which has every code change behind the README's figures, in 19 minutes (1,145 s) beside the sign-off run. Commit `8599266`, which has the hold repair and ECO route changes of run `pass12`, passed in 56 minutes (3,369 s), run at a lower priority beside a 12-thread detailed route and a 3-thread global route. Commit `7437b0e`, which adds the skew stage's hold repair, passed in 21 minutes (1,238 s) at a lower priority beside a 12-thread detailed route and a 4-thread tree stage. Commit `65b9e5e`, which adds the macro clock buffers and the views of both modes' constraints, passed in 21 minutes (1,250 s) at a lower priority beside the sign-off run and a 3-thread global route. Commit `54ff645`, which has the four RTL mends, their bench cases and the flow's check fixes, passed in 11 minutes (638 s) beside two 5-thread flow runs. The commit before it, `dc4b534`, failed there in the four-state check, whose Icarus compile did not take the top's assertion until it compiled as SystemVerilog. A run of commit `ff4294b` failed once in the sign-off command's mutant runner, which could not start a bench script (`Text file busy`); the same commands passed before and after it.
