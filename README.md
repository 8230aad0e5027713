# USR: upstream segment reassembler

`usr` is the upstream segment reassembler of a DOCSIS 4.0 cable headend MAC
chip. It takes every decoded upstream grant of the chip from the LDPC decoder
cluster (a 256-bit credit-based link, 48 RF ports, about 240 Gb/s), rebuilds
the MAC frames of each of 1,024 service flows from their segments, and streams
them to the packet buffer on a 256-bit AXI4-Stream. It is one flat ASAP7 block
at 1.125 GHz with 18 SRAM macros, built in two revisions from one source tree:
`base`, and `fcs`, which adds an Ethernet FCS check on every packet PDU.

![Base revision of the mended RTL after the ECO stage, routed in detail (run eco14-base)](runs/eco14-base-routed.png)

**The block is not signed off.** Both revisions of the mended RTL (commit
`ef5c83c`, section RTL freeze) were laid out from synthesis and routed in
detail without a marker on the flow of commit `6ef5bd2` (run `pass14`,
`runs/pass14.rst`). The full `signoff run --record` gives SIGNOFF FAIL for
both. On each, 24 checks pass, among them bench, equivalence, gate
simulation, rtl, crossings, DRC, LVS, routing, grid, IR drop (at most
1.38%) and power. Slack, clocks, electrical and goals miss:

- Setup misses by 38.5 ps at SS on 146 endpoints (base) and by 70.2 ps on
  167 (final revision). The same databases read -2.6 and -16.0 ps on their
  global routes.
- Hold misses by 5.7 and 13.9 ps at FF in mission mode and by 7.7 and
  15.9 ps in shift mode, at codeword counter registers, and by up to 5.1 ps
  at SS and TT on scan paths between counters.
- Codeword counter registers at the ends of scan chains sit up to 79.9 ps
  from the mean clock arrival, against the 44.4 ps port register skew limit.
- 14 and 9 pins are over the slew limit at SS.
- The sustained rate goal misses (below).

The verdicts are FAIL rather than OPEN because some of these items were not
yet in `signoff/pending` when the runs were made, and some rows no longer
had a miss under them. `signoff/pending` lists every miss of both runs; the
base's slack and slew rows are rewritten from run `eco14-base` (below).
The routed final revision's cells also fill 57.2% of the free core, against
the 52% target.

The ECO stage (commits `a1da206` and `627fd69`, run `eco14`,
`runs/eco14.rst`) has now run to a routed database on the base. It moves
the scan chain ends that sat late onto registers near the mean clock
arrival, repairs setup and hold on the extracted routes, and routes the
block again in detail from the routing stage's guides, with new guides for
the repaired nets alone. The routed base then has no router marker or
antenna violation, and the final stage reads (flow's timer, run
`eco14-base`):

- setup -21.9 ps at SS (TNS -0.5 ns), against -38.5 ps before the stage;
  the worst path is the packer's open flag into its write-back data, whose
  new wires the repair had timed from placement;
- hold +4.7 ps at SS and 0.0 ps at FF, against -5.7 ps at FF;
- every interface within the port register skew limit, the scan chain ends
  at 23.8 ps at SS and 25.2 ps at FF, against 50.1 and 64.3 ps.

`signoff run --only slack,clocks,electrical` on this database (run
`eco14-base`) confirms the setup figure: -21.9 ps at SS on 78 endpoints,
-0.49 ns in all. Hold passes at every corner in mission mode, and in shift
mode misses by 2.0 ps at FF on 6 link input port registers. Slew is over
on 9 pins at SS, the gated clock subtree roots behind two codeword counter
gates; the clock gate enables that were over in run `pass14` now pass.
The clocks check of that run had not ended when these figures were written.

The final revision's repair reads -8.4 ps of setup and +1.7 ps of hold on its
estimate; its route has not reached a database yet.

The sustained rate misses in two cases (bench run `workload` of commit
`9452c8b`, RTL of `ef5c83c`, both revisions alike):

- One-beat grants whose consecutive grants share a context bank: 0.566 beats
  per cycle for flows 0, 4, ..., 252 in turn, and 0.974 for 64 random flows.
- Segments that the frame walker does not start on its fast path. An erased
  segment, or one whose header fails its HCS, waits for the previous
  segment's write-back and loads its context from its record, so its grant
  takes at least three cycles. A segment whose entry check fails is
  started, cancelled and loaded again, so its grant takes about three cycles
  more than its beats. A sequence gap fails the check, and so does every
  pointer mismatch, whatever flow the previous grant belongs to. Measured in
  steady state over grants of one codeword, flows whose bank changes at
  every grant, 64 grants a window (24, 16 and 12 for pointer mismatches,
  whose grants each carry a frame):

  | Grant | Erased | Header error | Sequence gap | Pointer mismatch |
  |---|---|---|---|---|
  | 1 beat | 3.17 cycles (0.315 beats per cycle) | 3.00 (0.333) | 4.00 (0.250) | not measured |
  | 2 beats | 3.00 (0.667) | 3.00 (0.667) | 5.00 (0.400) | 4.38 (0.457) |
  | 4 beats | 4.00 (1.000) | 4.00 (1.000) | 7.00 (0.571) | 7.56 (0.529) |
  | 10 beats | 10.00 (1.000) | 10.00 (1.000) | 13.00 (0.769) | 13.50 (0.741) |

  A SID mismatch takes the same path in the RTL as a sequence gap; the bench
  does not measure it.

One beat per cycle holds for segments that are good and pass their entry
check (no sequence gap, SID mismatch or pointer mismatch), in grants of two
beats or more with any mix of flows and in one-beat grants whose bank
changes at every grant. Of the faulty segments measured, only erased and
header-error grants of four and ten beats keep it.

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
`runs/`). Bench figures are from the bench of commit `9452c8b`, run with
`signoff run --only lock,design,bench` on each revision. Mutant and coverage
figures are from the RTL and bench of commit `3f5397d`, run with
`signoff run --only lock,design,bench,mutants,coverage` on each revision in
CI, and have not been run on the bench of `9452c8b`. Run `pass6` is the RTL
of commit `2c41ef6` on the flow of commit `d7b702c`, built from synthesis through detailed routing, GDS, views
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
(commit `ef5c83c`) from synthesis to GDS on the flow of commit `6ef5bd2`,
and judges both by the full sign-off with `--record` (`runs/pass14.rst`). The
target checks of the routed databases ran with commit `0a879ab`. Run
`eco-base` takes a copy of the routed base of run `pass14` through the ECO
stage's repair and trial routes of it (`runs/eco-base.rst`). Run `eco14`
takes both routed databases of run `pass14` through the ECO stage of commits
`a1da206` and `627fd69`, and the base on through the final stage
(`runs/eco14.rst`). Runs `pass3` and `pass4` are the frozen RTL
(`runs/pass3.rst`, `runs/pass4.rst`).

| Target | Requirement | Result | Run |
|---|---|---|---|
| Sustained rate | one beat per cycle, `link_stall_cycles` 0 | misses: 4,498 cycles without a credit (RTL of `ef5c83c`, bench of `9452c8b`, both revisions). One-beat grants whose consecutive grants share a context bank run at 0.566 beats per cycle for flows 0, 4, ..., 252 in turn (4,000 grants, 3,071 cycles without a credit) and at 0.974 for 64 random flows in turn (108 cycles). Grants of faulty segments, 64 of one codeword in each window, with flows whose bank changes every grant: erased 0.315, 0.667, 1.000 and 1.000 beats per cycle at 1, 2, 4 and 10 beats; header error 0.333, 0.667, 1.000 and 1.000; sequence gap 0.250, 0.400, 0.571 and 0.769 (1,163 cycles without a credit in all). Every pointer mismatch fails the entry check: 24, 16 and 12 grants a window run at 0.457, 0.529 and 0.741 beats per cycle at 2, 4 and 10 beats (156 cycles without a credit in all); one-beat grants with a pointer mismatch and SID mismatches are not measured. The rate holds for good segments that pass their entry check, while consecutive one-beat grants fall in different banks (flow index bits 1:0): the realistic workload, one-beat grants whose bank changes every grant, two-beat grants in one bank and the 33/79-byte carry case stall 0 cycles | bench `workload`, `bank_stress`, `two_beat_56`; pending row `usr:goals:bench_link_stall_cycles` |
| Erasure resume | resume at the next pointer field | checked per frame | bench `erasure`, `core_reset` |
| Testbench | every run passes | base 16 of 16, fcs 16 of 16 items, 12 runs each, 6.7 and 6.8 s of simulation (RTL of `ef5c83c`, bench of `9452c8b`) | `make bench` |
| Mutants | 85% of 30, 70% of 20 control | base 29 of 30 and 18 of 20, final 30 of 30 and 18 of 20 (CI of `3f5397d`). The base's new control survivor, `cut_now` stuck at 0 in the logic of `nx_pdu`, was proved equivalent in the CI of `0b997aa` and left undecided in this one, which ran beside two layout jobs; the survivors are discussed in the Verification section of `doc/plan.rst` | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | base 98.3% and 98.2%, final 99.3% and 99.4% (CI of `3f5397d`) | `signoff run --only coverage` |
| Core clock | 888.889 ps at SS, 25 ps setup uncertainty | mended RTL after the ECO stage, routed (final stage, flow's timer): base -21.9 ps, TNS -0.5 ns (`eco14-base`). Routed (sign-off): base -38.5 ps on 146 endpoints, -1.1 ns in all; final revision -70.2 ps on 167 endpoints, -2.3 ns. On the global routes after the skew stage (flow's timer): base -2.6 ps, final -16.0 ps. Earlier routed bases: -35.8 ps (RTL of `3082cfc`), -57.4 ps (RTL of `a41de9c`), -255.0 ps and final -366.2 ps (RTL of `2c41ef6`) | `eco14`, `pass14`, `pass13`, `pass11`, `pass6` |
| Hold | 8 ps uncertainty | mended RTL after the ECO stage, routed (final stage, flow's timer): base +4.7 ps at SS and 0.0 ps at FF in mission mode (`eco14-base`). Routed (sign-off): base -5.7 ps at FF in mission mode (14 endpoints) and -7.7 ps in shift mode (64), on codeword counter sums into their count registers, and -0.1 and -2.1 ps at SS on one scan path between two counters; final revision -13.9 and -15.9 ps at FF (22 and 32 endpoints) on the same class, and up to -5.1 ps at SS and TT on scan paths between counters | `eco14`, `pass14` |
| Port budgets | 578 ps west, 356 ps east, 2.0 ns south | constrained with `at_mean_arrival`; early sign-off passes sdc, constrained and exceptions | `make ci` |
| Port register skew | 5% of the period (44.4 ps) | after the ECO stage, which moves late scan chain ends, the routed base reads every interface within the limit, the scan chain ends at 23.8 ps at SS and 25.2 ps at FF (project's script on the final stage, `eco14-base`). Routed (sign-off): base 50.1 ps at SS, 55.5 ps at TT and 64.3 ps at FF, on codeword counter registers behind their clock gates that head chain 4 and end chain 0 (1 and 2 of 643 port registers); final revision 79.9 ps at SS at the counter register that ends chain 1 (1 of 645). The project's script traces the chain ends since commit `ff6d990` and reads the routed base of `pass14` as the sign-off does (50.1 and 64.3 ps) | `eco14`, `pass14` |
| Utilization | 52% final, about 48% base | routed (target check on `final.odb`): final revision 57.2% (miss; 51.8% placed), base 49.8% (44.2% placed) | `pass14` |
| Outline | 1.4:1, long west and east edges | 233.982 by 327.510 um core | `place-234` |
| Same outline, pins and macros | script finds every final pin and macro at the base's place | 750 pins and 18 macros matched; the check fails on copies with one pin moved, one macro turned, and both (`tests/outline/outline_negative.sh`, `runs/outline-check.rst`); `make signoff` compares the routed databases | `place-234`, `outline-check` |
| SLVT | at most 25% of cells | routed (target check on `final.odb`): base 19.4% of 172,852 cells, final revision 19.0% of 200,475 | `pass14` |
| Size | about 50,000 instances (the requirements' estimate); corrected to 160,000 synthesized cells for the final revision, buffers and ties aside, with the lock's ceiling of 320,000 (sign-off bar 1.5 times that) | the sign-off's size check counts 128,754 (base) and 156,768 (final) synthesized cells, buffers and ties aside, and passes both; placed: base 160,276, final 190,414 cells | `pass8` |
| Scan | 16 chains, no chain mixes clocks | 16 chains shifted bit-exact through the routed netlists of both revisions | `pass14`, `make scan-sim` |
| Routing | M2 to M7, no overflow | both revisions of the mended RTL routed in detail without a marker (base 8 iterations in 50 min, final revision 8 in 60 min, at 11 threads, peaks 27.2 and 28.0 GB); the sign-off's routing check passes on both | `pass14` |
| Sign-off run, base | `signoff run` in full, with `--record` | routed base of the mended RTL: SIGNOFF FAIL. Pass: lock, design, size, structure, placement, bench, equiv, coverage, crossings, lvs, rtl, gatesim, grid, drc, macros, power, mutants, parasitics, corners, exceptions, constrained, sdc, ir, routing. Open: electrical, goals. Fail: slack and clocks, on items that were not yet listed or no longer missed (now in `signoff/pending`). N/A: antenna (the kit has no antenna rules), levels, faults, rebuilt, frozen; record wrote 31 figures to `runs/signoff.csv` | `pass14-base` |
| Sign-off run, final | `signoff run` in full, with `--record` | routed final revision of the mended RTL: SIGNOFF FAIL. Pass: lock, size, design, structure, bench, coverage, equiv, crossings, grid, rtl, gatesim, placement, drc, mutants, lvs, power, macros, parasitics, corners, exceptions, constrained, sdc, ir, routing. Open: goals. Fail: slack, clocks and electrical, on items that were not yet listed or no longer missed (now in `signoff/pending`). N/A: antenna, levels, faults, rebuilt, frozen; record wrote 31 figures to `runs/signoff.csv` | `pass14-fcs` |
| Structure, crossings, equivalence | no unlisted constant, unread input or second driver; every crossing listed; routed netlist equal to synthesis | all pass on both routed revisions; crossings pass with the reset copies listed as scheme `other` (taken on their reason, not verified by the check) | `pass14` |
| Slew | Liberty and SDC limits | routed (sign-off): base 14 pins over at SS and 7 at TT and FF (worst 0.356 ns against 0.32 ns), on the gated clock nets of two codeword counters and four clock gate enables; final revision 9 at SS and 8 at TT and FF (worst 0.366 ns), on the loads of one placement buffer | `pass14` |
| Clock slew | 60 ps at TT | both routed revisions of the mended RTL: every clock pin within 60 ps at TT (sign-off), where the routed databases of run `pass6` had 1,058 and 1,216 pins over (up to 201.5 ps); every macro clock pin now has a buffer of its own | `pass14`, `pass6` |
| DRC | no rule beyond a stock block's | every judged rule passes on both routed revisions (159 of 792 windows) | `pass14` |
| Power | sign-off on the workload | passes on both routed revisions: base 183.7 mW, final revision 195.7 mW (estimates: the macros count only their Liberty and stated power), on the activity of the workload run before commit `4ab521e` added its faulty-segment windows | `pass14` |
| Static IR drop | 3% per rail | routed base 1.26% VDD and 1.38% VSS, final revision 1.05% and 1.28% (estimates: the macros count only their Liberty power) | `pass14` |
| LVS | sign-off | passes on both routed revisions (metal and vias traced to the cells' pins, since the kit has no LVS deck) | `pass14` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written for both routed revisions of the mended RTL by `make views`, one Liberty model per corner, each from a session of its own, and read back in a top that places the block as a macro: all 744 compared ports within 1.1 ps at both corners on both revisions; `make flow-views-readback-test` shows the read-back failing on a raised arc, a removed pin and a missing view | `pass14` |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the design review with both rounds of findings (`doc/design_review.rst`) and
  the protocol models (`doc/protocol_models.rst`, `make model`).
- The RTL of both revisions, the reference model, the case generator and the
  testbench. Every bench run passes on both revisions, and coverage and the
  mutant bars pass on both. The four mends of the RTL freeze section each
  have a bench case that fails on the RTL before them.
- Constraints for `func` and `shift`, the flow from synthesis to GDS with
  scan chains on both revisions, and CI.
- Both revisions of the mended RTL routed in detail without a marker,
  streamed to GDS and judged by the full `signoff run --record` (run
  `pass14`). DRC, LVS, routing, grid, IR drop, power, the rtl check,
  equivalence, crossings, gate simulation and the bench on the routed netlist
  pass. On the routed databases the outline check, the scan shift simulation,
  the four-state check and the SLVT share (19.4% and 19.0%) pass, and the
  hand-off views of both revisions read back within 1.1 ps.
- `make signoff` runs every step, whatever fails, and exits non-zero unless
  every step passes and both revisions give SIGNOFF PASS.
- The specification's Size section gives the corrected size estimate (160,000
  synthesized cells for the final revision, buffers and ties aside). The
  sign-off's size check passes both revisions.

Open (also in `signoff/pending`):
- Setup: the routed base of run `pass14` misses by 38.5 ps at SS on 146
  endpoints and the final revision by 70.2 ps on 167 (sign-off). The base's
  worst path is a context group's read-flow select, which a BUFx10 drives
  over a long net into both banks' write data; the final revision's worst
  runs from the packer's open flag through single-drive cells into its
  write-back data. After the ECO stage the base reads -21.9 ps (flow's
  timer, run `eco14-base`), on the packer's open flag, whose new wires the
  repair had timed from placement; a second round of the stage on that
  database has not been run. The final revision's repair reads -8.4 ps on
  its estimate.
- Hold: on the routed databases of run `pass14` the codeword counter sums
  into their count registers miss by 5.7 ps (base) and 13.9 ps (final
  revision) at FF in mission mode, and by 7.7 and 15.9 ps in shift mode; a
  few scan paths between codeword counters, whose gated clocks differ, miss
  by up to 5.1 ps at SS and TT. After the ECO stage the base reads +4.7 ps
  at SS and 0.0 ps at FF (flow's timer); TT is not loaded in the flow.
- Clocks: on the routed databases of run `pass14`, codeword counter
  registers at the ends of scan chains sit 50.1 to 64.3 ps (base, chains 0
  and 4) and up to 79.9 ps (final revision, chain 1) from the mean clock
  arrival, against the 44.4 ps port register skew limit, since the sign-off
  takes the scan ports as ports in mission mode. The ECO stage moves them
  (run `eco14`), and the routed base then reads 25.2 ps at most. The clock
  tree misses the specification's targets of 450 ps insertion delay (about
  620 ps at SS on the routed base) and 15 ps between a clock gate's
  registers and the ungated mean.
- Slew: 14 pins on the base and 9 on the final revision over the 0.32 ns
  limit at SS, on two gated clock nets and some clock gate enables (base)
  and the loads of one placement buffer (final revision). The gated clock
  nets are the subtree roots behind two codeword counter gates, whose root
  buffers drive them at 356 and 353 ps; taking those buffers to BUFx16f
  left 347.5 and 343.7 ps, since the wire dominates, so the ECO stage does
  not do it (run `eco14`).
- Utilization: the routed final revision fills 57.2% of the free core
  against the 52% that set the outline; it placed at 51.8%.
- Sustained rate: one-beat grants whose consecutive grants share a context
  bank run below one beat per cycle (0.566 beats per cycle for flows 0, 4,
  ..., 252 in turn, 0.974 for 64 random flows), and so do grants of erased
  and header-error segments of one and two beats (0.315 to 0.667), grants
  with a sequence gap at every size measured (0.250 at one beat to 0.769 at
  ten), and grants with a pointer mismatch of any flow mix at every size
  measured (0.457 at two beats to 0.741 at ten). The interface specification
  states both. The bench measures neither SID mismatches nor one-beat grants
  with a pointer mismatch. Restoring the rate would change the context
  store's banking and the frame walker's start of a segment, and each needs
  a design review. No mend has been tried for the faulty segments.
- The release: `make signoff` has not been run from a clean checkout, and
  1.0 is not released or tagged.
- Weaknesses found and not yet mended: the reset copies' crossing is
  listed as scheme `other`, so the crossings check takes it on its reason.
  The project's port register skew script (`flow/port_skew.tcl`) traces the
  scan chain ends as a fourth interface since commit `ff6d990`; before, it
  took only registers wired straight to a port and missed them. On the
  routed base of run `pass14` it now reads the chain ends over the limit
  (50.1 ps at SS, 64.3 ps at FF), as the sign-off does, and exits 1.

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
| `runs/` | run table (`runs.csv`), run records and pictures; `runs/passN/` holds the scripts of that run's experiments and trial repairs, outside the build and CI, each for the databases of the commit that its record names (for example `runs/pass13/macro_clock.tcl` on the tree of commit `7437b0e`); `runs/eco/held_route.tcl` routes the ECO repair that `flow/eco.tcl` of commit `008a4f0` writes |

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
| `make flow-place-base` | the flow of one revision through detailed placement (`flow-cts-`, `flow-skewed-`, `flow-routed-`, `flow-eco-`, `flow-final-`, `flow-gds-` go further; the ECO stage repairs in one session and routes in another, and the final stage reads the ECO stage's database unless `USR_ECO=0` leaves the stage out) |
| `make scan-sim REV=base` | shifts every scan chain of the routed netlist (`SCAN_SIM_STAGE=cts` for the database after the clock tree) |
| `make xcheck REV=base` | four-state check of the control outputs after reset |
| `make views REV=base` | hand-off views of one revision, then their read-back against the block at each corner |
| `make flow-views-readback-test` | the read-back on altered copies of the base revision's slow views (outside CI) |
| `make signoff` | both revisions to GDS and views, the outline check on the routed databases, each revision's own checks on its delivered database (targets, port register skew, scan shift, four-state) and `signoff run` on each; every step runs, and the target exits non-zero if any step fails or any revision's verdict is not SIGNOFF PASS |

`.ci/run` installs what is missing and calls `make ci`. From a clean clone of commit `f087708` with an empty HOME it passed in 70 minutes (4,174 s) beside a 10-thread detailed route and a 6-thread flow run. Run record `ci-time` gives the steps that took this time and the changes that followed. From a clean clone of commit `eb8b892` it passed in 23 minutes (1,357 s) beside a 10-thread detailed route and a 4-thread flow run, and of commit `9f22718`, which has every code change behind the README's figures, in 19 minutes (1,145 s) beside the sign-off run. Commit `8599266`, which has the hold repair and ECO route changes of run `pass12`, passed in 56 minutes (3,369 s), run at a lower priority beside a 12-thread detailed route and a 3-thread global route. Commit `7437b0e`, which adds the skew stage's hold repair, passed in 21 minutes (1,238 s) at a lower priority beside a 12-thread detailed route and a 4-thread tree stage. Commit `65b9e5e`, which adds the macro clock buffers and the views of both modes' constraints, passed in 21 minutes (1,250 s) at a lower priority beside the sign-off run and a 3-thread global route. Commit `54ff645`, which has the four RTL mends, their bench cases and the flow's check fixes, passed in 11 minutes (638 s) beside two 5-thread flow runs. The commit before it, `dc4b534`, failed there in the four-state check, whose Icarus compile did not take the top's assertion until it compiled as SystemVerilog. Commit `0b997aa`, which has the target check's wire decoder and the ECO repair session behind this README's figures, passed in 12 minutes (690 s) beside the final revision's sign-off run. A run of commit `ff4294b` failed once in the sign-off command's mutant runner, which could not start a bench script (`Text file busy`); the same commands passed before and after it.
