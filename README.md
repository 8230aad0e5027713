# USR: upstream segment reassembler

`usr` is the upstream segment reassembler of a DOCSIS 4.0 cable headend MAC
chip. It takes every decoded upstream grant of the chip from the LDPC decoder
cluster (a 256-bit credit-based link, 48 RF ports, about 240 Gb/s), rebuilds
the MAC frames of each of 1,024 service flows from their segments, and streams
them to the packet buffer on a 256-bit AXI4-Stream. It is one flat ASAP7 block
at 1.125 GHz with 18 SRAM macros, built in two revisions from one source tree:
`base`, and `fcs`, which adds an Ethernet FCS check on every packet PDU.

![Base revision after detailed routing (run pass6-base)](runs/pass6-base-routed.png)

**The block is not signed off.** The RTL of both revisions is complete, passes
its testbench at one beat per cycle and is frozen. The base revision of the
current RTL has been routed in detail without a violation, streamed to GDS and
judged by the full `signoff run` (run `pass6-base`). DRC on every judged rule,
LVS, routing, IR drop, structure, equivalence, crossings, the rtl check, the
bench on the routed netlist, placement, grid, power and corners pass. Setup
misses by 255 ps, hold by under 4 ps, and the slew and clock checks stay open.
The final revision has been through global routing only. Every miss stands in
`signoff/pending` with its figure.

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
the first two, and run `hcs-base` has all three.

## Targets and results

Figures come from the runs named beside them (records and the run table in
`runs/`). Bench, mutant and coverage figures are from commit `bbdda23`, whose
RTL is the frozen RTL; the RTL changes since gave the same figures in CI
(commit `b4290c4`). Run `pass6` is the RTL of commit `2c41ef6` on the flow of
commit `d7b702c`, built from synthesis through detailed routing, GDS and
sign-off for the base, and through global routing for the final revision
(`runs/pass6.rst`). Run `hcs-base` is the RTL of commit `a41de9c`, placed on
the same flow. Runs `pass3` and `pass4` are the frozen RTL (`runs/pass3.rst`,
`runs/pass4.rst`).

| Target | Requirement | Result | Run |
|---|---|---|---|
| Sustained rate | one beat per cycle, `link_stall_cycles` 0 | 0 in every run of both revisions, including one-beat grants of mixed flows, two-beat grants in one bank, one-beat grants whose bank changes every grant, and the 33/79-byte carry case | bench `workload`, `bank_stress`, `two_beat_56` |
| Erasure resume | resume at the next pointer field | checked per frame | bench `erasure`, `core_reset` |
| Testbench | every run passes | base 16 of 16, fcs 16 of 16 items, 12 runs each | `make bench` |
| Mutants | 85% of 30, 70% of 20 control | base 29 of 30 and 19 of 20, final 30 of 30 and 18 of 20; the survivors are discussed in the Verification section of `doc/plan.rst` | `make ci` |
| Coverage | 90% of lines and branches | base 98.0% and 98.0%, final 99.0% and 99.2% | `make ci` |
| Core clock | 888.889 ps at SS, 25 ps setup uncertainty | routed base -255.0 ps (sign-off, 7,553 endpoints, -699.8 ns); final revision at global route -330.5 ps; placed base -396.3 ps on the RTL of `a41de9c` (was -595.9 ps) | `pass6`, `hcs-base` |
| Hold | 8 ps uncertainty | routed base -1.0 ps at SS and -1.6 ps at FF in mission mode, -3.6 ps at FF in shift mode (sign-off) | `pass6-base` |
| Port budgets | 578 ps west, 356 ps east, 2.0 ns south | constrained with `at_mean_arrival`; early sign-off passes sdc, constrained and exceptions | `make ci` |
| Port register skew | 5% of the period (44.4 ps) | routed base: 2 of 644 port registers over in the sign-off (47.4 ps at a link entry register); the project's script, which takes only registers wired straight to a port, reads link 34.9 ps, stream 32.1 ps, ring 3.3 ps | `pass6` |
| Utilization | 52% final, about 48% base | final 51.8%, base 44.4% (open) | `pass6` |
| Outline | 1.4:1, long west and east edges | 233.982 by 327.510 um core | `place-234` |
| Same outline, pins and macros | script finds every final pin and macro at the base's place | 750 pins and 18 macros matched | `place-234` |
| SLVT | at most 25% of cells | base 1.9%, final 1.2% after the clock tree stage | `pass6` |
| Size | about 50,000 instances (lock ceiling 100,000) | base 142,117 cells synthesized and 161,151 placed, final 171,784 and 189,187 (open) | `pass6` |
| Scan | 16 chains, no chain mixes clocks | 16 chains shifted bit-exact through the placed netlist of both revisions | `make scan-sim` |
| Routing | M2 to M7, no overflow | base detailed routing without a violation after 8 iterations (49 min at 10 threads); final revision globally without overflow | `pass6` |
| Sign-off run, base | `signoff run` in full | pass: size, design, bench, structure, coverage, equiv, placement, rtl, gatesim, crossings, mutants, grid, drc, lvs, routing, parasitics, corners, macros, power, sdc, constrained, exceptions, goals, ir; open: slack, electrical, clocks; fail: record (no `runs/signoff.csv` row yet) | `pass6-base` |
| Structure, crossings, equivalence | no unlisted constant, unread input or second driver; every crossing listed; routed netlist equal to synthesis | all pass; crossings pass with the reset copies listed as scheme `other` (taken on their reason, not verified by the check) | `pass6-base` |
| Slew | Liberty and SDC limits | 671 pins on 227 nets over at SS, 313 at FF, worst 0.547 ns on high-fanout nets of the placement's buffers; the scan control trees are clean since commit `cff9d45` | `pass6-base` |
| DRC | no rule beyond a stock block's | every judged rule passes on the routed base (159 of 792 windows) | `pass6-base` |
| Power | sign-off on the workload | passes (an estimate: the macros count only their Liberty and stated power) | `pass6-base` |
| Static IR drop | 3% per rail | 1.12% VDD, 1.31% VSS on the grid of commit `d7cd0f0` (estimate: the macros count only their Liberty power) | `pass6-base` |
| LVS | sign-off | passes on the routed base (metal and vias traced to the cells' pins, since the kit has no LVS deck) | `pass6-base` |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the design review with both rounds of findings (`doc/design_review.rst`) and
  the protocol models (`doc/protocol_models.rst`, `make model`).
- The RTL of both revisions, frozen, the reference model, the case generator
  and the testbench. Every bench run passes on both revisions with no link
  stall, and coverage and the mutant bars pass on both.
- Constraints for `func` and `shift`, the flow through detailed placement with
  scan chains on both revisions, and CI.
- One pass of the base revision through detailed routing, GDS, the hand-off
  views and the full `signoff run` (`runs/pass2.rst`).
- Both revisions of the frozen RTL through global routing without overflow,
  with every port register within the skew limit (`runs/pass3.rst`).
- The base revision of the frozen RTL routed in detail without a violation,
  streamed to GDS and judged by the full `signoff run`, with DRC clean on the
  judged rules (`runs/pass4.rst`).
- Static IR drop: 1.12% on VDD and 1.31% on VSS on the routed base with the
  grid of commit `d7cd0f0` (run `pass6-base`).
- The base revision of the current RTL routed in detail without a violation,
  with hold repaired at global route, streamed to GDS and judged by the
  `signoff run`: DRC, LVS, the rtl check, equivalence and crossings pass
  (`runs/pass6.rst`).

Open (also in `signoff/pending`):
- Setup timing. The routed base misses by 255.0 ps at the staging bank select
  through the header CRC trees and by 251.4 ps at the decoder link's head to
  the packer group's read skip. Commit `a41de9c` moves the CRC trees ahead of
  the bank select, which took the placed base from -595.9 to -396.3 ps (run
  `hcs-base`); it is not yet routed. The placed target of -44 ps is missed
  after the walker structures (`runs/walker-timing.rst`), the timing
  restructuring, the placement settings and this change. The worst placed
  paths are now the staging select's buffer tree into the parser, the
  packer's head to its byte stage and the register block's codeword counters.
- The ECO stage exists (`flow/eco.tcl`) but has not run to the end on any
  routed database. With hold repaired at global route, run `pass6-base` was
  finished without it (`USR_ECO=0`).
- Slew: 671 pins over at SS on the routed base, on high-fanout nets of the
  placement's buffers. The repair at global route saw 73 on its estimate, and
  the flow's timer counts 673 on the extracted routes, so they come with
  detailed routing. The ECO stage is meant to repair them.
- Shift mode: the ring reset synchronizer's removal check misses by 19.4 ps,
  and one scan output misses its mission-mode output budget by 101.2 ps.
- Detailed routing, GDS and sign-off of the final revision. Its global route
  is clean (run `pass6-fcs`). Its detailed route was killed by the kernel for
  lack of memory beside the base's sign-off run.
- Clocks: two port registers over the skew limit (47.4 ps against 44.4 ps),
  and clock slew up to 201.5 ps against 60 ps at TT on 1,058 clock pins behind
  clock gates.
- The sign-off's record check: `runs/signoff.csv` is written by a full run
  with `--record`, which has not yet been made.
- Size: about 142,000 cells against the plan's 50,000, because flip-flop
  storage is twice the planned 15,000 registers, and the final revision is 17%
  larger than the base rather than 8%, so the base places at 44% in the shared
  outline.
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
| `make ci` | the test command: case check, bench, mutants and coverage of both revisions under `signoff`, the four-state check of both revisions, the base revision through detailed placement (global placement without its timing mode) with its constraint and target checks, and `signoff run --early` on the placed database |
| `make bench REV=base` | the testbench of one revision under `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (outside CI) |
| `make flow-place-base` | the flow of one revision through detailed placement (`flow-cts-`, `flow-routed-`, `flow-eco-`, `flow-final-`, `flow-gds-` go further; `USR_ECO=0` leaves the ECO stage out) |
| `make scan-sim REV=base` | shifts every scan chain of the placed netlist |
| `make xcheck REV=base` | four-state check of the control outputs after reset |
| `make views REV=base` | hand-off views of one revision |

`.ci/run` installs what is missing and calls `make ci`. From a clean clone of commit `b4290c4` with an empty HOME it took 30 minutes, beside a sign-off run and a detailed route.
