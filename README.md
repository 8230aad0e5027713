# USR: upstream segment reassembler

`usr` is the upstream segment reassembler of a DOCSIS 4.0 cable headend MAC
chip. It takes every decoded upstream grant of the chip from the LDPC decoder
cluster (a 256-bit credit-based link, 48 RF ports, about 240 Gb/s), rebuilds
the MAC frames of each of 1,024 service flows from their segments, and streams
them to the packet buffer on a 256-bit AXI4-Stream. It is one flat ASAP7 block
at 1.125 GHz with 18 SRAM macros, built in two revisions from one source tree:
`base`, and `fcs`, which adds an Ethernet FCS check on every packet PDU.

![Final revision of the mended RTL after its second ECO round, routed in detail (run eco15-fcs)](runs/eco15-fcs-routed.png)

**The block is not signed off.** Both revisions of the mended RTL (commit
`ef5c83c`, section RTL freeze) were laid out from synthesis and routed in
detail without a marker on the flow of commit `6ef5bd2` (run `pass14`,
`runs/pass14.rst`). The full `signoff run --record` gives SIGNOFF FAIL for
both. On each, 24 checks pass, among them bench, equivalence, gate
simulation, rtl, crossings, DRC, LVS, routing, grid, IR drop (at most
1.38%) and power. Slack, clocks, electrical and goals miss: setup by 38.5
and 70.2 ps at SS, hold by up to 15.9 ps at FF, scan chain ends up to
79.9 ps from the mean clock arrival (limit 44.4 ps), 14 and 9 slew pins,
and the sustained rate (below).

The ECO stage repairs a routed database on its extracted routes and routes
it again in detail, with new guides for the repaired nets and the routing
stage's guides for the rest. Its first round (run `eco14`,
`runs/eco14.rst`) moved the late scan chain ends, and `signoff run --only
slack,clocks,electrical` then passed the port register skew on both
revisions and read setup at -21.9 ps (base) and -56.0 ps (final revision).
Those routed databases are incomplete, however: 105 and 172 nets that the
repair had created got no guide and no wire, and the router counted no
marker. Their figures are optimistic on those nets, and they cannot pass
LVS. Commit `7a90a5b` mends the routing session, which now stops on a
multi-pin net without a guide or a wire.

Run `eco15` (`runs/eco15.rst`, flow of commits `1060191` to `7a90a5b`)
takes both revisions through further rounds, with clock repeaters on the
gated clock nets that broke the slew limit, placement estimates for the
nets that a round reconnects, and hold repair under the shift constraints:

- Final revision, second round (run `eco15-fcs`): every net of two pins or more has a wire, without a router marker. The sign-off of slack and electrical reads setup at -60.2 ps on 52 endpoints (-0.29 ns), on one class of path from the output FIFO's load flag into its read position registers, where two BUFx24 repair buffers drive a NAND2x2 of 209.8 ps; the next endpoints miss by 25.1 ps. Hold passes at every corner in mission mode, and three link inputs miss by up to 0.5 ps at FF in shift mode. Slew passes at SS and TT, with 10 pins over at FF by up to 9.4 ps. The project's script reads every interface within the port register skew limit; the sign-off's clocks check had not ended.
- Base, second and third rounds (run `eco15-base`): the second round put repeaters on the gated clock nets of three codeword counters, and its route left them and 164 more nets without a wire, before the mend. The third round repaired on their estimates and routed every net, without a marker. The final stage reads setup at -12.1 ps at SS (TNS -0.2 ns), and hold at +9.8 ps at SS and -0.8 ps at FF in mission mode (flow's timer). The gated clock nets are within the slew limit, but 25 signal pins are now over it at SS, up to 0.452 ns (flow's timer). The sign-off of this database was started and did not end before these figures were written.

`signoff/pending` lists every known miss. Its slack and slew rows give the
sign-off figures of run `eco15-fcs` for the final revision and run `eco14-base` for the base, whose routed database kept 105 nets without a wire. The routed final revision's cells also
fill 57.2% of the free core (run `pass14`), against the 52% target.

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
`runs/`). Bench, mutant and coverage figures are from the bench of commit
`9452c8b`, run with `signoff run --only lock,design,bench,mutants,coverage`
on each revision in the CI of commit `bd6da07`. Run `pass6` is the RTL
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
(`runs/eco14.rst`); its routed databases kept 105 and 172 nets without a
wire. Run `eco15` takes the final revision through a second round and the
base through a second and third, on the flow of commits `1060191` to
`7a90a5b`, whose routing session leaves no net without a wire
(`runs/eco15.rst`). Runs `pass3` and `pass4` are the frozen RTL
(`runs/pass3.rst`, `runs/pass4.rst`).

| Target | Requirement | Result | Run |
|---|---|---|---|
| Sustained rate | one beat per cycle, `link_stall_cycles` 0 | misses: 4,498 cycles without a credit (RTL of `ef5c83c`, bench of `9452c8b`, both revisions). One-beat grants whose consecutive grants share a context bank run at 0.566 beats per cycle for flows 0, 4, ..., 252 in turn (4,000 grants, 3,071 cycles without a credit) and at 0.974 for 64 random flows in turn (108 cycles). Grants of faulty segments, 64 of one codeword in each window, with flows whose bank changes every grant: erased 0.315, 0.667, 1.000 and 1.000 beats per cycle at 1, 2, 4 and 10 beats; header error 0.333, 0.667, 1.000 and 1.000; sequence gap 0.250, 0.400, 0.571 and 0.769 (1,163 cycles without a credit in all). Every pointer mismatch fails the entry check: 24, 16 and 12 grants a window run at 0.457, 0.529 and 0.741 beats per cycle at 2, 4 and 10 beats (156 cycles without a credit in all); one-beat grants with a pointer mismatch and SID mismatches are not measured. The rate holds for good segments that pass their entry check, while consecutive one-beat grants fall in different banks (flow index bits 1:0): the realistic workload, one-beat grants whose bank changes every grant, two-beat grants in one bank and the 33/79-byte carry case stall 0 cycles | bench `workload`, `bank_stress`, `two_beat_56`; pending row `usr:goals:bench_link_stall_cycles` |
| Erasure resume | resume at the next pointer field | checked per frame | bench `erasure`, `core_reset` |
| Testbench | every run passes | base 16 of 16, fcs 16 of 16 items, 12 runs each, 6.7 and 6.8 s of simulation (RTL of `ef5c83c`, bench of `9452c8b`) | `make bench` |
| Mutants | 85% of 30, 70% of 20 control | base 29 of 30 and 18 of 20, final 30 of 30 and 18 of 20 (CI of `bd6da07`). On both revisions the control survivors are `cut_now` stuck at 0 in the logic of `nx_pdu`, which the CI of `0b997aa` had proved equivalent, and `next_at_head` stuck at 0 in the logic of `own_dist`; the survivors are discussed in the Verification section of `doc/plan.rst` | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | base 98.3% and 98.2%, final 99.3% and 99.4% (CI of `bd6da07`) | `signoff run --only coverage` |
| Core clock | 888.889 ps at SS, 25 ps setup uncertainty | mended RTL after the ECO stage, routed with every net wired: final revision -60.2 ps on 52 endpoints, -0.29 ns in all (sign-off, `eco15-fcs`, two rounds); base -12.1 ps, TNS -0.2 ns (final stage, flow's timer, `eco15-base`, three rounds). Run `eco14` read -21.9 and -56.0 ps with 105 and 172 nets left unrouted. Routed before the ECO stage (sign-off): base -38.5 ps on 146 endpoints, -1.1 ns in all; final revision -70.2 ps on 167 endpoints, -2.3 ns. On the global routes after the skew stage (flow's timer): base -2.6 ps, final -16.0 ps. Earlier routed bases: -35.8 ps (RTL of `3082cfc`), -57.4 ps (RTL of `a41de9c`), -255.0 ps and final -366.2 ps (RTL of `2c41ef6`) | `eco15`, `eco14`, `pass14`, `pass13`, `pass11`, `pass6` |
| Hold | 8 ps uncertainty | mended RTL after the ECO stage, routed with every net wired: the final revision passes at every corner in mission mode and misses by 0.5 ps at FF in shift mode on 3 link inputs (sign-off, `eco15-fcs`); the base reads +9.8 ps at SS and -0.8 ps at FF in mission mode, on 2 link inputs (final stage and a timing session on it, flow's timer, `eco15-base`). Routed before the ECO stage (sign-off): base -5.7 ps at FF in mission mode (14 endpoints) and -7.7 ps in shift mode (64), on codeword counter sums into their count registers; final revision -13.9 and -15.9 ps at FF (22 and 32 endpoints) on the same class, and up to -5.1 ps at SS and TT on scan paths between counters | `eco15`, `pass14` |
| Port budgets | 578 ps west, 356 ps east, 2.0 ns south | constrained with `at_mean_arrival`; early sign-off passes sdc, constrained and exceptions | `make ci` |
| Port register skew | 5% of the period (44.4 ps) | after the ECO stage, which moves late scan chain ends, the sign-off passes the port register skew on both routed revisions of run `eco14` (with their unrouted nets). On the complete routes of run `eco15` the project's script reads every interface within the limit, the scan chain ends at 29.9 ps (final revision) and 25.2 ps (base) at SS, and 26.0 and 26.3 ps at FF; the sign-off's clocks check had not ended on them. Routed before the ECO stage (sign-off): base 50.1 ps at SS, 55.5 ps at TT and 64.3 ps at FF, on codeword counter registers behind their clock gates that head chain 4 and end chain 0; final revision 79.9 ps at SS at the counter register that ends chain 1. The project's script traces the chain ends since commit `ff6d990` | `eco15`, `eco14`, `pass14` |
| Utilization | 52% final, about 48% base | routed (target check on `final.odb`): final revision 57.2% (miss; 51.8% placed), base 49.8% (44.2% placed) | `pass14` |
| Outline | 1.4:1, long west and east edges | 233.982 by 327.510 um core | `place-234` |
| Same outline, pins and macros | script finds every final pin and macro at the base's place | 750 pins and 18 macros matched; the check fails on copies with one pin moved, one macro turned, and both (`tests/outline/outline_negative.sh`, `runs/outline-check.rst`); `make signoff` compares the routed databases | `place-234`, `outline-check` |
| SLVT | at most 25% of cells | routed (target check on `final.odb`): base 19.4% of 172,852 cells, final revision 19.0% of 200,475 | `pass14` |
| Size | about 50,000 instances (the requirements' estimate); corrected to 160,000 synthesized cells for the final revision, buffers and ties aside, with the lock's ceiling of 320,000 (sign-off bar 1.5 times that) | the sign-off's size check counts 128,754 (base) and 156,768 (final) synthesized cells, buffers and ties aside, and passes both; placed: base 160,276, final 190,414 cells | `pass8` |
| Scan | 16 chains, no chain mixes clocks | 16 chains shifted bit-exact through the routed netlists of both revisions | `pass14`, `make scan-sim` |
| Routing | M2 to M7, no overflow | both revisions of the mended RTL routed in detail without a marker (base 8 iterations in 50 min, final revision 8 in 60 min, at 11 threads, peaks 27.2 and 28.0 GB); the sign-off's routing check passes on both (`pass14`). After the ECO stage every net of two pins or more has a wire on both revisions, without a marker (`eco15`: 57 and 80 min, 30.8 and 33.2 GB); the routes of run `eco14` had left 105 and 172 nets that the repair created without a wire, which the router did not count | `eco15`, `eco14`, `pass14` |
| Sign-off run, base | `signoff run` in full, with `--record` | routed base of the mended RTL: SIGNOFF FAIL. Pass: lock, design, size, structure, placement, bench, equiv, coverage, crossings, lvs, rtl, gatesim, grid, drc, macros, power, mutants, parasitics, corners, exceptions, constrained, sdc, ir, routing. Open: electrical, goals. Fail: slack and clocks, on items that were not yet listed or no longer missed (now in `signoff/pending`). N/A: antenna (the kit has no antenna rules), levels, faults, rebuilt, frozen; record wrote 31 figures to `runs/signoff.csv` | `pass14-base` |
| Sign-off run, final | `signoff run` in full, with `--record` | routed final revision of the mended RTL: SIGNOFF FAIL. Pass: lock, size, design, structure, bench, coverage, equiv, crossings, grid, rtl, gatesim, placement, drc, mutants, lvs, power, macros, parasitics, corners, exceptions, constrained, sdc, ir, routing. Open: goals. Fail: slack, clocks and electrical, on items that were not yet listed or no longer missed (now in `signoff/pending`). N/A: antenna, levels, faults, rebuilt, frozen; record wrote 31 figures to `runs/signoff.csv` | `pass14-fcs` |
| Structure, crossings, equivalence | no unlisted constant, unread input or second driver; every crossing listed; routed netlist equal to synthesis | all pass on both routed revisions; crossings pass with the reset copies listed as scheme `other` (taken on their reason, not verified by the check) | `pass14` |
| Slew | Liberty and SDC limits | final revision after two ECO rounds (sign-off, `eco15-fcs`): passes at SS and TT, 10 pins over at FF (worst 0.329 ns). Base after three rounds (flow's timer, `eco15-base`): the repeaters of the second round take the gated clock nets that were over (0.365 ns at SS in run `eco14-base`) to 0.136 ns at most, but 25 signal pins are now over at SS, up to 0.452 ns, on the loads of nets that the third round's repair timed from their estimate. Routed before the ECO stage (sign-off): base 14 pins over at SS, final revision 9 | `eco15`, `eco14`, `pass14` |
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
- Setup: after the ECO stage, with every net routed, the final revision misses by 60.2 ps at SS on 52 endpoints (sign-off, run `eco15-fcs`), on one class from the output FIFO's load flag into its read position registers, where two BUFx24 repair buffers drive a NAND2x2 of 209.8 ps; the next endpoints miss by 25.1 ps. The base reads -12.1 ps on the frame walker's PDU position and slot records (flow's timer, run `eco15-base`). Each round's repair times the nets it changes from their placement, and the routes came out 9 ps (base) and 62 ps (final revision) slower than its estimate.
- Hold: the final revision misses by 0.5 ps at FF in shift mode on 3 link inputs, whose setup slack at SS (31 to 33 ps) cannot take the ECO stage's BUFx2; mission mode passes at every corner (sign-off, run `eco15-fcs`). The base reads -0.8 ps at FF in mission mode on 2 link inputs of the same kind (flow's timer, run `eco15-base`). TT is not loaded in the flow.
- Clocks: on the complete routes of run `eco15` the project's script reads every interface within the port register skew limit; the sign-off's clocks check has not ended on them (it passed on the routes of run `eco14`). The clock tree misses the specification's targets of 450 ps insertion delay (about 620 ps at SS on the routed base) and 15 ps between a clock gate's registers and the ungated mean.
- Slew: the final revision has 10 pins over the 0.32 ns limit at FF, and passes at SS and TT (sign-off, run `eco15-fcs`). On the base the clock repeaters take the two gated clock nets that were over to 0.136 ns at most, but 25 signal pins are now over at SS, up to 0.452 ns (flow's timer, run `eco15-base`).
- The base after three ECO rounds (run `eco15-base`) has not been judged by the sign-off; `signoff/pending` still gives its rows from run `eco14-base`, whose routed database kept 105 nets without a wire. Neither revision's ECO database has been judged by the full `signoff run --record`, so DRC, LVS and the other layout checks have not run on them.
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
| `make flow-place-base` | the flow of one revision through detailed placement (`flow-cts-`, `flow-skewed-`, `flow-routed-`, `flow-eco-`, `flow-final-`, `flow-gds-` go further; the ECO stage repairs in one session and routes in another, three rounds on the base and two on the final revision, and the final stage reads the last round's database; `USR_ECO=N` sets the rounds, 0 to 3) |
| `make scan-sim REV=base` | shifts every scan chain of the routed netlist (`SCAN_SIM_STAGE=cts` for the database after the clock tree) |
| `make xcheck REV=base` | four-state check of the control outputs after reset |
| `make views REV=base` | hand-off views of one revision, then their read-back against the block at each corner |
| `make flow-views-readback-test` | the read-back on altered copies of the base revision's slow views (outside CI) |
| `make signoff` | both revisions to GDS and views, the outline check on the routed databases, each revision's own checks on its delivered database (targets, port register skew, scan shift, four-state) and `signoff run` on each; every step runs, and the target exits non-zero if any step fails or any revision's verdict is not SIGNOFF PASS |

`.ci/run` installs what is missing and calls `make ci`. From a clean clone of commit `f087708` with an empty HOME it passed in 70 minutes (4,174 s) beside a 10-thread detailed route and a 6-thread flow run. Run record `ci-time` gives the steps that took this time and the changes that followed. From a clean clone of commit `eb8b892` it passed in 23 minutes (1,357 s) beside a 10-thread detailed route and a 4-thread flow run, and of commit `9f22718`, which has every code change behind the README's figures, in 19 minutes (1,145 s) beside the sign-off run. Commit `8599266`, which has the hold repair and ECO route changes of run `pass12`, passed in 56 minutes (3,369 s), run at a lower priority beside a 12-thread detailed route and a 3-thread global route. Commit `7437b0e`, which adds the skew stage's hold repair, passed in 21 minutes (1,238 s) at a lower priority beside a 12-thread detailed route and a 4-thread tree stage. Commit `65b9e5e`, which adds the macro clock buffers and the views of both modes' constraints, passed in 21 minutes (1,250 s) at a lower priority beside the sign-off run and a 3-thread global route. Commit `54ff645`, which has the four RTL mends, their bench cases and the flow's check fixes, passed in 11 minutes (638 s) beside two 5-thread flow runs. The commit before it, `dc4b534`, failed there in the four-state check, whose Icarus compile did not take the top's assertion until it compiled as SystemVerilog. Commit `0b997aa`, which has the target check's wire decoder and the ECO repair session behind this README's figures, passed in 12 minutes (690 s) beside the final revision's sign-off run. A run of commit `ff4294b` failed once in the sign-off command's mutant runner, which could not start a bench script (`Text file busy`); the same commands passed before and after it.
