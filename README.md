# USR: upstream segment reassembler

`usr` is the upstream segment reassembler of a DOCSIS 4.0 cable headend MAC
chip. It takes every decoded upstream grant of the chip from the LDPC decoder
cluster (a 256-bit credit-based link, 48 RF ports, about 240 Gb/s), rebuilds
the MAC frames of each of 1,024 service flows from their segments, and streams
them to the packet buffer on a 256-bit AXI4-Stream. It is one flat ASAP7 block
at 1.125 GHz with 18 SRAM macros, built in two revisions from one source tree:
`base`, and `fcs`, which adds an Ethernet FCS check on every packet PDU.

![Base revision after detailed routing (run pass4-base)](runs/pass4-base-routed.png)

**The block is not signed off.** The RTL of both revisions is complete, passes
its testbench at one beat per cycle and is frozen. The base revision of the
frozen RTL has been routed in detail without a violation, streamed to GDS and
judged by the full `signoff run` (run `pass4-base`): DRC on every judged rule,
structure, the bench on the routed netlist, placement, grid, power and corners
pass, equivalence and crossings pass after two fixes, and setup timing misses
by about 270 ps. The final revision has
been through global routing only. Every miss stands in `signoff/pending` with
its figure.

## RTL freeze

The RTL is frozen at the commit that carries this section. From here on, an
RTL change needs a reason from a report, a review finding or a failing test,
and that reason goes into its commit message. The outline that the
specification derives (Floorplan section of `doc/plan.rst`) stays: 233.982 by
327.510 um of core, 1.4:1 with the long edges west and east, set by the final
revision's placed cell area at 52% utilization.

Two RTL changes have been made since, both for the sign-off's rtl check, and
both keep the behaviour cycle for cycle. Commit `0476367` reads the kept
register copies in place of the originals that synthesis merged into them.
Commit `2c41ef6` takes the walker's next-beat select from its head select, so
that synthesis no longer merges the two registers bit by bit. The rtl check
passes on the base synthesized after it. Runs `pass3` and `pass4` predate both
changes. Run `pass5` has them.

## Targets and results

Figures come from the runs named beside them (records and the run table in
`runs/`). Bench, mutant and coverage figures are from commit `bbdda23`, whose
RTL is the frozen RTL, and both RTL changes for the rtl check gave the same
figures. Run `pass3` is the frozen RTL on the flow of commits `7b97a54`
(through the clock tree) and `c9a7371` (routing), and run `pass4-base`
continues its base through detailed routing, GDS and sign-off. Run `pass5` is
the RTL of commit `2c41ef6` on the flow and power grid of commit `d7cd0f0`. The routed and
sign-off figures of run `pass2-base` come from the RTL of commit `0f29bb8`,
before the timing and output FIFO changes.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Sustained rate | one beat per cycle, `link_stall_cycles` 0 | 0 in every run of both revisions, including one-beat grants of mixed flows, two-beat grants in one bank, one-beat grants whose bank changes every grant, and the 33/79-byte carry case | bench `workload`, `bank_stress`, `two_beat_56` |
| Erasure resume | resume at the next pointer field | checked per frame | bench `erasure`, `core_reset` |
| Testbench | every run passes | base 16 of 16, fcs 16 of 16 items, 12 runs each | `make bench` |
| Mutants | 85% of 30, 70% of 20 control | base 29 of 30 and 19 of 20, final 30 of 30 and 18 of 20; the survivors are discussed in the Verification section of `doc/plan.rst` | `make ci` |
| Coverage | 90% of lines and branches | base 98.0% and 98.0%, final 99.0% and 99.2% | `make ci` |
| Core clock | 888.889 ps at SS, 25 ps setup uncertainty | routed base -272.7 ps (sign-off timing report), -193.4 ps after the ECO stage's repair, before its routing; on the current RTL: base placed -595.9 ps, global route -323.4 ps, final revision placed -568.9 ps, global route -397.0 ps | `pass4-base`, `pass4-eco`, `pass5` |
| Hold | 8 ps uncertainty | routed base -55.7 ps at SS, -32.4 ps at FF; +10.0 ps after the ECO stage's repair, before its routing | `pass4-base`, `pass4-eco` |
| Port budgets | 578 ps west, 356 ps east, 2.0 ns south | constrained with `at_mean_arrival`; early sign-off passes sdc, constrained and exceptions | `make ci` |
| Port register skew | 5% of the period (44.4 ps) | every interface within on the routed base (link -25.1 ps, stream -22.9 ps at SS) and after the clock tree stage of both revisions on the current RTL | `pass4-base`, `pass5` |
| Utilization | 52% final, about 48% base | final 51.8%, base 44.3% (open) | `pass3` |
| Outline | 1.4:1, long west and east edges | 233.982 by 327.510 um core | `place-234` |
| Same outline, pins and macros | script finds every final pin and macro at the base's place | 750 pins and 18 macros matched | `place-234` |
| SLVT | at most 25% of cells | base 2.2%, final 1.8% after the clock tree stage | `pass3` |
| Size | about 50,000 instances (lock ceiling 100,000) | base 141,236 cells synthesized and 160,748 placed, final 171,225 and 189,403 (open) | `pass3` |
| Scan | 16 chains, no chain mixes clocks | 16 chains shifted bit-exact through the placed netlist of both revisions | `make scan-sim` |
| Routing | M2 to M7, no overflow | base detailed routing without a violation after 8 iterations (1 h 58 min at 8 threads); global route without overflow on both revisions of the current RTL | `pass4-base`, `pass5` |
| Sign-off run, base | `signoff run` in full | pass: size, design, bench, coverage, mutants, structure, gatesim, grid, placement, power, corners, drc, and equiv and crossings after their fixes; the run was still in its timing checks when the record was written; see `runs/pass4.rst` | `pass4-base` |
| Structure, crossings, equivalence | no unlisted constant, unread input or second driver; every crossing listed; routed netlist equal to synthesis | structure passes; equiv passes against the layout's own synthesis; crossings pass with the reset copies listed as scheme `other` (taken on their reason, not verified by the check) | `pass4-base` |
| Slew | Liberty and SDC limits | 340 pins over at SS, 139 at FF: the scan control trees, which the flow's repair does not see under case analysis (the ECO stage now repairs them, in no run yet), and some output FIFO and counter registers | `pass4-base` |
| DRC | no rule beyond a stock block's | every judged rule passes on the routed base (159 of 792 windows) | `pass4-base` |
| Power | sign-off on the workload | passes (an estimate: the macros count only their Liberty and stated power) | `pass4-base` |
| Static IR drop | 3% per rail | 3.90% VDD, 3.88% VSS at the output FIFO macros (estimate); the grid of commit `d7cd0f0` is not yet in a routed run | `pass2-base` |
| LVS | sign-off | 122 shorts from the capped routing, VDD to VSS among them | `pass2-base` |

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
- The rtl check on the current RTL: it passes on the synthesized base after
  commit `2c41ef6`.

Open (also in `signoff/pending`):
- Setup timing. The routed base misses by 272.7 ps, and the ECO stage's repair
  took it to -193.4 ps before its routing. The walker's position loop is the
  worst path, after eight walker structures (`runs/walker-timing.rst`). The
  current RTL places about 300 ps worse than the frozen RTL on the same flow
  (run `pass5`), at the staging macro's read into the parser and the context
  groups' read skip. The second is suspected to come from `-nordff`, unchecked.
- The ECO stage exists (`flow/eco.tcl`) and repairs slew, setup and hold on the
  routed database, but its routing has not yet finished in any run.
- Slew: 340 pins over at SS on the routed base, most on the scan control
  trees, which the ECO stage now repairs.
- Detailed routing, GDS and sign-off of the final revision, and of the current
  RTL on both revisions. Both are routed globally without overflow (run
  `pass5`). A detailed route of the base takes about 2 hours 20 minutes at 8
  threads and 26 GB.
- The timing, clock, electrical, IR, LVS and rtl verdicts of the sign-off run
  of run `pass4-base`, which had not ended when the record was written.
- Static IR drop of 3.9% against 3% in run `pass2-base`. The grid now carries
  denser M8 and M9 straps and a grid of its own over the output FIFO macros,
  which no routed run has yet.
- Size: about 141,000 cells against the plan's 50,000, because flip-flop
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
| `make flow-place-base` | the flow of one revision through detailed placement (`flow-cts-`, `flow-routed-`, `flow-eco-`, `flow-final-` go further) |
| `make scan-sim REV=base` | shifts every scan chain of the placed netlist |
| `make xcheck REV=base` | four-state check of the control outputs after reset |
| `make views REV=base` | hand-off views of one revision |

`.ci/run` installs what is missing and calls `make ci`. From a clean clone of commit `4daa7e3` with an empty HOME it took 58 minutes on this machine, beside place-and-route jobs (25 minutes for commit `3f5a0e0` on an idle machine).
