run,date,commit,revision,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,utilization,notes
synth-vt-slvt,2026-12-21,uncommitted,base,synthesis,,,,,,21116,,LVT RVT SLVT mapping; 160512 cells; SLVT 30.3% over the 25% limit
synth-vt,2026-12-21,uncommitted,base,synthesis,,,,,,21144,,LVT RVT mapping; 160523 cells; 30691 flops; SLVT 0%
synth-vt,2026-12-21,uncommitted,fcs,synthesis,,,,,,24890,,LVT RVT mapping; 189867 cells; 34044 flops; SLVT 0%
pdn-ties,2026-12-21,uncommitted,base,power grid (failed),,,,,,,,PSM-0069 on tie cells placed off the rows; 222 um core
place-rmbuf-222,2026-12-21,uncommitted,base,detailed placement,-2508.3,-10362.1,-8.8,,,24934,52.1%,synthesis buffers removed; 15087 repair buffers; placement overflow 0.099
place-rmbuf-222,2026-12-21,uncommitted,fcs,detailed placement,-2268.9,-11692.3,-6.0,,,29360,61.3%,synthesis buffers removed; 222 um core too small for fcs
place-keepbuf-222,2026-12-21,uncommitted,base,detailed placement,-1098.5,-2860.5,-10.0,,,24407,51.0%,synthesis buffers kept; 4868 repair buffers; global route stopped unfinished after 10 min
early-base-1,2026-12-21,uncommitted,base,early sign-off,,,,,,,,sdc failed on scan port delays in func mode
early-base-2,2026-12-21,uncommitted,base,early sign-off,,,,,,,,scan delays removed; constrained failed
early-base-3,2026-12-21,uncommitted,base,early sign-off,,,,,,,,scan delays kept and func scan port entry in a copy of the configuration; PARTIAL
place-234,2026-12-21,uncommitted,base,detailed placement,-1106.7,-2833.7,-10.0,0,,24433,44.0%,global route 7 min with clocks and scan_en left out; outline 234 um; synthesis buffers kept; 5072 repair buffers; placement overflow 0.0999
place-234,2026-12-21,uncommitted,fcs,detailed placement,-1119.1,-3488.4,-2.5,0,,28649,51.6%,global route 8 min; outline 234 um set from this run (52% needs 233.3 um); placement overflow 0.0988
flow-ci,2026-12-21,2b87744 RTL with uncommitted flow,base,global placement,,,,,,23792,42.8%,make flow-ci 10 min 20 s; all CI checks passed; area and utilization before placement repair
synth-rtl-2354,2026-12-21,uncommitted,base,synthesis (failed),,,,,,,,usr.v and usr_stage.v disagree on port ent_sog; RTL under edit
early-base-234,2026-12-21,uncommitted,base,early sign-off,,,,,,,,234 um placement; committed configuration FAIL on sdc; with the scan port entry PARTIAL
cts-unbounded,2026-12-22,uncommitted,base,clock tree (stopped),-740.6,-2519.0,-61.4,,,,,setup repair on 5% of endpoints with no iteration limit stopped after 21 min and 570 iterations; hold not reached
cts-base,2026-12-22,uncommitted,base,clock tree,-802.0,-2414.0,-44.4,,,26700,48.1%,RTL of 23:07; setup repair 100 iterations and no last gasp; 12343 hold buffers; hold short of margin on gated-to-ungated scan paths; port registers within 5% of the period at both corners; 28 min
place-hier,2026-12-22,4827362,base,detailed placement,-1590.0,-1396.2,-11.0,,,25754,46.4%,hierarchical synthesis; 174183 placed cells; walker 744 failing endpoints at depth up to 40
place-flat,2026-12-22,4827362 with packer and ofifo of a32cc8f,base,detailed placement,-999.6,-1602.0,-11.9,,,23228,41.8%,flat synthesis (SYNTH_HIERARCHICAL 0); 137946 synthesized and 151549 placed cells; walker 726 failing endpoints
route-base,2026-12-22,uncommitted,base,global route (stopped),,,,,,26700,48.1%,M2 to M7 at 0.25 adjustment; still removing overflow at extra iteration 29 after 30 min; detailed route not started
route-base-diag,2026-12-22,uncommitted,base,global route (congestion allowed),,,,2294,,26700,48.1%,3 iterations; 1995 of 2240 overflow in the staging channel beside u_stage/u_bank0 (u_regs and u_stage nets); usage 31.8%; 2.03 m
route-base-spread,2026-12-22,uncommitted,base,global route (congestion allowed),,,,99,,,,trial: 40% placement blockage over the staging channel and global placement again from the clock tree stage's database; 3 iterations; 41 overflow left in the channel; 2.18 m
walker4,2026-12-22,0d0de60,base,detailed placement,-625.2,-1050.0,,,,,,walker select copies; not kept: the mutant front end's reading of this RTL fails test=errors where Verilator passes
place-ci,2026-12-22,8b6f6b7,base,detailed placement,-833.4,-1466.4,-11.1,,,23253,41.9%,make ci from a clean clone (flat synthesis 138052 cells; 151392 placed); all CI checks and target checks passed; early sign-off PARTIAL with lock placement exceptions constrained sdc passing
full-base,2026-12-22,1b4b774 (RTL of 43a9748),base,detailed placement,-813.4,-1479.9,-11.7,,,23290,41.9%,staging channels at 40% density during global placement; 151659 cells
full-base,2026-12-22,1b4b774 (RTL of 43a9748),base,clock tree,-445.6,-1297.8,-42.0,,,,,levels balanced across clock gates; 18483 hold buffers with shift paths freed; 170042 cells; SLVT 1.2%
full-base,2026-12-22,1b4b774 (RTL of 43a9748),base,global route (failed),,,,253,,,,layer adjustment 0.25; overflow left after 30 extra iterations in 45 min
full-base,2026-12-22,1b4b774 (RTL of 43a9748),base,global route,-694.3,-1471.5,-75.9,0,,,,layer adjustment 0.18; 7.5 min; usage 31.4%; 2.14 m
full-fcs,2026-12-22,1b4b774 (RTL of 43a9748),fcs,detailed placement,-1080.1,-2421.2,-11.8,,,27499,49.5%,macros and pins copied from the base floorplan; 180852 cells
full-fcs,2026-12-22,1b4b774 (RTL of 43a9748),fcs,clock tree,-633.2,-1905.0,-50.7,,,,,19430 hold buffers; 202131 cells; SLVT 1.7%
full-fcs,2026-12-22,1b4b774 (RTL of 43a9748),fcs,global route (failed),,,,498,,,,layer adjustment 0.25
full-fcs,2026-12-22,1b4b774 (RTL of 43a9748),fcs,global route,-907.5,-2200.3,-107.1,0,,,,layer adjustment 0.18; 25.8 min; usage 38.1%; 2.59 m
walker8,2026-12-22,234bb69 with the global placement of 43a9748,base,detailed placement,-565.9,,,,,,,walker worst -464.4 ps (was -833.4); block worst is the synchronized reset into usr_regs
full-base,2026-12-22,1b4b774 (RTL of 43a9748),base,detailed route (stopped),,,,,10185,,,13 iterations of about 25 min at 8 threads; stopped for time
rtl-timing-1,2026-12-22,uncommitted,base,detailed placement,-636.8,-1102.8,-12.0,,,23529,42.4%,reset and initialization copies; worst the ring read in usr_regs
rtl-timing-2,2026-12-22,uncommitted,base,detailed placement,-686.9,-1139.7,-11.2,,,23820,42.9%,ring read in two cycles and counter selects; worst the set-up request into the context groups
rtl-timing-3,2026-12-22,uncommitted,base,detailed placement,-652.8,-1283.1,-11.7,,,23804,42.9%,set-up copy and late reservation count; worst the set-up copy into the context groups
rtl-timing-4,2026-12-22,uncommitted,base,detailed placement,-454.4,-899.8,-11.9,,,23799,42.8%,flow select in each context group; worst the walker step table
rtl-timing-5,2026-12-22,uncommitted,base,detailed placement,-453.4,-1023.5,-11.8,,,23867,43.0%,grant in each context group; worst the packer group drain
rtl-timing-6,2026-12-22,uncommitted,base,detailed placement,-477.6,-973.9,-12.0,,,24092,43.4%,step table compares and multiplexer groups; worst the packer lookup
rtl-timing-7,2026-12-22,b4ff993,base,detailed placement,-421.8,-959.1,-11.6,,,24012,43.2%,head bank copy and merged lookup; worst the walker position loop
rtl-timing-fcs,2026-12-22,b4ff993,fcs,detailed placement,-722.5,-1382.9,-11.6,,,28447,51.2%,RTL of rtl-timing run 7; worst the reader's head flow into the FCS group
pass2-base,2026-12-22,0f29bb8 (flow of 8a7381a),base,detailed placement,-554.4,-1355.6,-11.6,,,23616,42.5%,154157 cells
pass2-base,2026-12-22,0f29bb8 (flow of 8a7381a),base,clock tree,-336.9,-884.4,-46.7,,,,,20123 hold buffers (14941 on scan inputs); 174268 cells; SLVT 1.8%; stream port skew -141.7 ps
pass2-base,2026-12-22,0f29bb8 (flow of 8a7381a),base,global route,-672.8,-1071.8,-92.3,0,,,,layer adjustment 0.18; 7.5 min
pass2-base,2026-12-22,0f29bb8 (flow of 8a7381a),base,detailed route (capped),,,,,23375,,,iterations 0 to 5 in 1 h 47 min at 12 threads; 20944 of 20974 located markers in the west band
pass2-base,2026-12-22,82a0521 (RTL of 0f29bb8),base,final,-910.6,-1228.0,-137.4,,,,,extracted; setup at the slow corner and hold at the fast corner
probe-base,2026-12-22,0f29bb8 (flow of 8a7381a),base,global route probe,,,,1014,,,,0.25 adjustment on the pass2-base clock tree database; all 406 located units in the west band
pass2-fcs,2026-12-22,0f29bb8,fcs,detailed placement,-919.0,-1994.5,-11.6,,,27950,50.3%,183538 cells
pass2-fcs,2026-12-22,5a4a0fe (RTL of 0f29bb8),fcs,clock tree,-692.7,-1896.6,2.2,,,,,16551 hold buffers with the delay cells freed; 202168 cells; SLVT 1.5%
pass2-fcs,2026-12-22,5a4a0fe (RTL of 0f29bb8),fcs,global route (failed),,,,437,,,,layer adjustment 0.18 after 30 extra iterations; overflow beside the register block
westband-base,2026-12-22,uncommitted (RTL of bbdda23),base,detailed placement (stopped),-2642.9,-4978.3,-6.6,,,30004,54.0%,45% density over the west band emptied it; 35616 repair buffers; not kept
pass2-base,2026-12-22,82a0521 (RTL of 0f29bb8),base,sign-off,-910.7,-1228.0,-137.4,,,,,slack electrical drc structure crossings equiv rtl fail; gatesim grid placement corners pass; layout checks unfinished when recorded
pass2-base,2026-12-22,f2ef4ef (RTL of 0f29bb8),base,sign-off of structure crossings equiv rtl gatesim,,,,,,,,structure crossings equiv gatesim pass; rtl fails (5275 registers and dl_ready) and fails likewise against the RTL of 0f29bb8
pass3-base,2026-12-22,7b97a54 (RTL of bbdda23),base,detailed placement,-299.6,-496.7,-11.8,,,24583,44.3%,target density 0.55 with routability and timing modes; 160748 cells; west band 41.8%
pass3-base,2026-12-22,7b97a54 (RTL of bbdda23),base,clock tree,-203.9,-399.9,0.3,,,,,19985 hold buffers; 181322 cells; SLVT 2.2%; port registers within skew
pass3-base,2026-12-22,c9a7371 (RTL of bbdda23),base,global route,-234.7,-507.4,-30.0,0,,,,layer adjustment 0.25
pass3-fcs,2026-12-22,7b97a54 (RTL of bbdda23),fcs,detailed placement,-361.4,-314.9,-12.1,,,28793,51.8%,189403 cells
pass3-fcs,2026-12-22,7b97a54 (RTL of bbdda23),fcs,clock tree,-264.8,-368.9,-0.7,,,,,19154 hold buffers; 210987 cells; SLVT 1.8%; port registers within skew
pass3-fcs,2026-12-23,c9a7371 (RTL of bbdda23),fcs,global route,-320.9,-536.9,-40.9,0,,,,layer adjustment 0.25
pass4-base,2026-12-23,c9a7371 (RTL of bbdda23),base,detailed route,,,,,0,,,router clean after 8 iterations in 1 h 58 min at 8 threads; 1783361 um of wire
pass4-base,2026-12-23,c9a7371 (RTL of bbdda23),base,final (extracted),-272.7,-462.3,-55.7,,,,,hold -55.7 ps at the slow corner and -32.4 ps at the fast one; port registers within skew
pass4-eco,2026-12-23,d066b0c (RTL of bbdda23),base,ECO repair (extracted),-193.4,-272.8,10.0,,,,,5759 cells new or resized; 8934 nets unrouted; routing not finished
pass5-base,2026-12-23,559dba4 (RTL of 2c41ef6),base,detailed placement,-595.9,-752.8,-11.5,,,24655,44.4%,161151 cells; staging macro to parser syndrome 71 fF wire
pass5-base,2026-12-23,559dba4 (RTL of 2c41ef6),base,clock tree,-435.1,-644.2,-2.0,,,,,182080 cells; SLVT 1.9%; port registers within skew
pass5-base,2026-12-23,559dba4 (RTL of 2c41ef6),base,global route,-323.4,-818.6,-66.3,0,,,,layer adjustment 0.25
pass5-fcs,2026-12-23,559dba4 (RTL of 2c41ef6),fcs,detailed placement,-568.9,-406.9,-11.6,,,28753,51.8%,189187 cells
pass5-fcs,2026-12-23,559dba4 (RTL of 2c41ef6),fcs,clock tree,-399.1,-374.3,-1.2,,,,,210315 cells; SLVT 1.2%; port registers within skew
pass5-fcs,2026-12-23,559dba4 (RTL of 2c41ef6),fcs,global route,-397.0,-505.2,-35.3,0,,,,layer adjustment 0.25
pass6-base,2026-12-23,cff9d45 (RTL of 2c41ef6),base,detailed placement,-595.9,-752.8,-11.5,,,24655,44.4%,161151 cells; same as pass5-base at 8 threads
pass6-base,2026-12-23,cff9d45 (RTL of 2c41ef6),base,clock tree,-435.1,-644.3,-2.0,,,,,182155 cells; SLVT 1.9%; scan trees end in a port buffer; port registers within skew
pass6-base,2026-12-23,c80462b (RTL of 2c41ef6),base,global route,-256.5,-653.5,8.8,0,,,,repair at global route (-324.3 ps and hold -25.6 ps before it)
pass6-base,2026-12-23,c80462b (RTL of 2c41ef6),base,detailed route,,,,,0,,,router clean after 8 iterations in 49 min at 10 threads; 2017512 um of wire
pass6-base,2026-12-23,d7b702c (RTL of 2c41ef6),base,final (extracted),-255.0,-701.4,-1.0,,,,,ECO stage left out; hold -1.6 ps at the fast corner; port registers within skew by the project script; sign-off finds 2 of 644 over (47.4 ps)
pass6-fcs,2026-12-23,cff9d45 (RTL of 2c41ef6),fcs,detailed placement,-568.9,-406.9,-11.6,,,28753,51.8%,189187 cells
pass6-fcs,2026-12-23,cff9d45 (RTL of 2c41ef6),fcs,clock tree,-399.1,-375.3,2.2,,,,,210537 cells; SLVT 1.2%; port registers within skew
pass6-fcs,2026-12-23,c80462b (RTL of 2c41ef6),fcs,global route,-330.5,-428.9,4.9,0,,,,repair at global route (-394.1 ps and hold -41.9 ps before it)
hcs-base,2026-12-23,a41de9c,base,detailed placement,-396.3,-470.7,-11.9,,,24562,44.2%,160345 cells; header CRC per staging bank
pass6-fcs,2026-12-23,d7b702c (RTL of 2c41ef6),fcs,detailed route,,,,0,0,,,0 router violations after 9 iterations (56 min at 10 threads; peak 29.2 GB); 1937434 um of wire
pass6-fcs,2026-12-23,d7b702c (RTL of 2c41ef6),fcs,final (extracted),-366.2,-468.7,-11.9,,,,,hold at FF; slow-corner hold +4.9 ps; no ECO stage
pass7-base,2026-12-23,d652194 (RTL of a41de9c),base,detailed placement,-466.8,-991.3,-12.2,,,24712,44.5%,162385 cells; fanout limit of 24 at placement (withdrawn)
pass7-base,2026-12-23,0b2fc1a (RTL of a41de9c),base,detailed placement,-396.3,-467.6,-12.2,,,24550,44.2%,160274 cells; chains start and end at the south edge
pass7-base,2026-12-23,0b2fc1a (RTL of a41de9c),base,clock tree,-211.0,-468.3,-58.5,,,,,183299 cells; SLVT 2.4%; gated clock nets split (2425 buffers); 110 clock pins over 60 ps at slow; port registers within skew
pass7-base,2026-12-23,0b2fc1a (RTL of a41de9c),base,global route,-212.1,-360.5,9.5,0,,,,30% slew margin: 403 slew violations repaired with 738 buffers; 1678 hold buffers
pass7-base,2026-12-23,0b2fc1a (RTL of a41de9c),base,detailed route,,,,0,0,,,0 router violations after 9 iterations (56 min at 10 threads); 1845753 um of wire
pass7-base,2026-12-23,0b2fc1a (RTL of a41de9c),base,final (extracted),-204.8,-360.8,-10.5,,,,,hold at FF; slow-corner hold +7.1 ps; 2 data pins over the slew limit and 142 clock pins over 60 ps at slow (flow's timer)
pass7-base,2026-12-23,0b2fc1a (RTL of a41de9c),base,sign-off (slack; electrical),-204.8,-360.9,-12.5,,,,,setup 5127 endpoints; hold at FF in shift mode; scan_out budget and shift removal pass; slew 2 pins at SS and 22 at FF
pass8-base,2026-12-24,cb3176c (RTL of a41de9c),base,detailed placement,-22.5,-0.1,-12.0,,,24552,44.2%,160276 cells; 30202 cells of failing paths moved to SLVT then bounded setup repair; SLVT 19.0%; 10 failing endpoints
pass8-fcs,2026-12-24,cb3176c (RTL of a41de9c),fcs,detailed placement,-10.1,-0.0,-14.8,,,28882,52.0%,190414 cells; 36231 cells moved to SLVT; SLVT 19.2%; 1 failing endpoint
pass8-base,2026-12-24,cb3176c (RTL of a41de9c),base,clock tree,-147.8,-44.6,-57.7,,,,,183605 cells; SLVT 17.5%; -36.0 ps after setup repair and -154.7 ps after the hold repair; 112 clock pins over 60 ps at slow
pass8-base,2026-12-24,cb3176c (RTL of a41de9c),base,global route,-148.1,-19.3,9.8,0,,,,-67.6 ps after setup repair; 1847 hold buffers; worst path through two hold delay cells (parser input to FIFO slot)
pass9-base,2026-12-24,f2be176 (RTL of a41de9c),base,clock tree,-31.9,-3.5,-73.4,,,,,176248 cells; hold repair without setup loss (7349 + 632 delay cells; pass8: 19352 + 757); -36.0 ps after the hold repair; 14 port registers miss hold by up to 16.3 ps before legalization; 112 clock pins over 60 ps at slow
pass9-base,2026-12-24,f2be176 (RTL of a41de9c),base,global route,-41.3,-5.2,-25.3,0,,,,figures after the setup repair (pass8: -67.6 ps); stopped in the hold repair at a 10 ps margin (8980 endpoints at about 85 a minute)
pass9-fcs,2026-12-24,f2be176 (RTL of a41de9c),fcs,clock tree,-58.9,-2.2,-14.9,,,,,208164 cells; -57.3 ps after the hold repair (pass8: -134.8 ps); 59 clock pins over 60 ps at slow; port registers within skew
pass9r-base,2026-12-24,70a2c37 (RTL of a41de9c),base,clock tree,-37.2,-4.4,-73.4,,,,,167162 cells; scan chains ordered by clock leaf (leaf changes 28111 to 8816); 2726 delay cells; -38.0 ps after the hold repair; 7 port registers miss hold by up to 14.2 ps before legalization; 119 clock pins over 60 ps at slow
pass9r-base,2026-12-24,70a2c37 (RTL of a41de9c),base,global route,-46.4,-5.9,-1.6,0,,,,3318 hold buffers at a 10 ps margin (about 75 minutes); -46.4 ps after the setup repair too; 513 failing endpoints (packer head to byte stage worst); not routed in detail (setup not within 25 ps)
pass9r-fcs,2026-12-24,70a2c37 (RTL of a41de9c),fcs,global route,-40.6,-5.5,-13.6,0,,,,-40.3 ps after the setup repair; the hold repair placed 10 + 3 delay cells and left 13.6 ps where a delay cell would take a setup path below zero; not routed in detail
pass10-base,2026-12-24,1ce21f5 (RTL of a41de9c),base,useful skew,-15.7,-0.1,-10.6,0,,,,356 clock buffers delay 465 flip-flops (-53.3 ps on the pass9r database routed again; -23.4 ps after the rounds; -26.1 ps routed again); 4 buffers and 247 resized in the setup repair; 308 hold buffers; hold left at link port registers
pass10-fcs,2026-12-24,1ce21f5 (RTL of a41de9c),fcs,useful skew,-42.6,-0.5,-14.8,0,,,,348 clock buffers delay 550 flip-flops (-52.7 ps routed again; -41.9 ps after the rounds); -20.5 ps after the setup repair; 3 hold buffers (1570 endpoints under the margin); after legalization the grant bank to group f read skip path is worst; not routed in detail
synth-depth,2026-12-24,3082cfc,base,synthesis,,,,,,,,142238 cells (141606 at 518b751); counter loop 10 cells and 600 ps at SS with ideal clocks (17 and 834 ps); head to walker group read skip 12 cells (18)
synth-depth,2026-12-24,3082cfc,fcs,synthesis,,,,,,,,172011 cells (172519 at 518b751); counter loop 10 cells (17); head to FCS group read skip 14 cells and 612 ps (19 and 795 ps); worst slack into that register +144.1 ps (-1.1 ps)
ci-time,2026-12-24,eb8b892,base,global placement (legalized),,,,,,,42.3%,make ci from a clean clone in 1357 s beside a 10-thread detailed route; global placement without the timing and routability modes; all CI checks and target checks passed; early sign-off PARTIAL with placement exceptions constrained sdc passing
pass11-base,2026-12-25,1ce21f5 (RTL of a41de9c),base,detailed route,-57.4,-2.5,-17.7,0,0,,,pass10-base routed in 6 iterations (2 h 16 min at 10 threads; 26.9 GB peak); sign-off slack check: 246 endpoints miss setup (codeword counter 2 increment); hold at link port registers; 21 slew pins at SS; ECO stage left out
pass11-fcs,2026-12-25,faedbff (RTL of a41de9c),fcs,useful skew,-28.5,-0.2,-26.2,0,,,,skew stage with a second setup repair after legalization (-42.6 ps before it); hold at link port registers; not routed in detail
pass11-rtl,2026-12-25,3082cfc,base,detailed placement,1.2,0.0,-11.7,,,24484,44.1%,RTL with the counter increment in groups of four bits and the grant flow and read skip in kept groups; 160327 cells; SLVT 19.2%
pass12-eco,2026-12-25,5ab0c96 (RTL of a41de9c),base,ECO route,-62.5,-0.8,-18.8,0,0,,,ECO stage on pass11-base: repair of the end of pass11 (505 cells) then every signal wire removed and the block routed again from the repair's guides (6 iterations; 1 h 55 min at 10 threads; 27.6 GB); a first route over the old wires stopped at 4955819 markers; flow's timer on the extracted routes; worst path still the counter 2 ripple
pass12-base,2026-12-25,0db2bf3 (RTL of 3082cfc),base,useful skew,-9.7,0.0,-34.8,0,,,,tree and global route of d5260e3 (the global route with one extra plain-buffer hold pass from a script edited while it ran); tree -33.6 ps; global route -32.7 ps hold +8.4 ps; skew stage 141 buffers delay 213 flip-flops; the second setup repair left hold -34.8 ps at link port registers (dl_data[91]); -14.7 ps and hold -5.3 ps before it
pass12-fcs,2026-12-25,d5260e3 (RTL of 3082cfc),fcs,clock tree,-125.0,-0.3,-10.2,,,,,placed at -89.7 ps on one endpoint (link grant bank to the FCS group's read skip; 189086 cells; 28773 um2; 51.8%; SLVT 19.0%); tree stage without the plain-buffer pass; its last reports lost to a script edited while it ran
pass13-base,2026-12-25,7437b0e (RTL of 3082cfc),base,detailed route,-35.8,-2.0,-9.2,0,0,,,skew stage of 7437b0e from the saved skew_buffered.odb of pass12-base (hold repaired after the last setup repair: 5 buffers; -16.1 ps and hold -5.3 ps on the global routes); detailed route 6 iterations in 1 h 51 min at 12 threads (27.5 GB); sign-off figures (flow's timer -35.7 ps and -1.9 ns); worst on link inputs carrying hold cells and on u_walker.g_cont[2] to pdu_rel[5]; hold at codeword counter count registers; 26 slew pins at SS; views read back within 5 ps
pass13-fcs,2026-12-25,8da5b28 (RTL of 3082cfc),fcs,clock tree,-50.0,-0.2,-10.2,,,28774,51.8%,placed again from the global placement of pass12-fcs with the fractional drives barred after the VT swap (3039d1f): -25.2 ps on one endpoint (grant bank to the FCS group's read skip); tree with every macro clock pin on its own BUFx16f: 25 register clock pins over 60 ps at SS (worst 99.4 ps) against 68 (worst 192.4 ps) on the tree of 7437b0e; SLVT 19.3%
pass14-base,2026-12-26,ef5c83c (flow of 6ef5bd2),base,useful skew,-2.6,-0.0,5.2,0,,24574,44.2%,mended RTL laid out again from synthesis; placed -3.5 ps (160994 cells; SLVT 19.1%); tree -43.9 ps with no register clock pin over 60 ps at SS (worst 59.8 ps) and every interface within the port skew limit (SLVT 19.4%); global route no overflow and -27.0 ps after its repair; skew stage 106 buffers on 147 flip-flops then repair: -2.6 ps on a link input and hold +5.2 ps on the global routes (172852 cells); structure crossings and rtl pass on the tree database (probe)
pass14-fcs,2026-12-26,ef5c83c (flow of 6ef5bd2),fcs,global route,-21.6,-1.0,4.7,0,,28753,51.8%,mended RTL laid out again from synthesis; placed -1.8 ps (188960 cells; SLVT 19.1%); tree -34.6 ps with one register clock pin over 60 ps at SS (76.5 ps) and every interface within the port skew limit (SLVT 18.9%); global route no overflow; worst from a walker slot record to the hot position registers; structure crossings and rtl pass on the tree database (probe); skew stage not ended
eco-base,2026-12-26,fd67b46 (routed base of pass14; RTL of ef5c83c),base,ECO repair,-9.6,-0.1,0.0,,,,,incremental global routing opened on the routed database without a full global route and no GRT-0703; from -38.5 ps (-1.1 ns) and hold -5.7 ps on the extracted routes; 271 cells new or resized (237 VT only); 743 nets unrouted (116 once cells that only changed threshold voltage keep their wires); 19 min 53 s and 7.4 GB at 4 threads; no detailed route reached a database (wires kept: stopped at 22 GB in its first iteration for want of memory; unchanged nets held as special wiring: 5 markers then DRT-0300); final stage not run
pass14-base-routed,2026-12-26,ef5c83c (flow of 6ef5bd2),base,routed,-38.5,-1.1,-7.7,0,0,27365,49.8%,detailed route of the skew stage's database: 0 markers after 8 iterations (50 min at 11 threads; 27.2 GB); sign-off with --record: SIGNOFF FAIL; 24 checks pass; setup -38.5 ps on 146 endpoints (context group read-flow select into both banks' write data); hold -5.7 ps func and -7.7 ps shift at FF on codeword counters; port skew 50.1 to 64.3 ps at two scan-chain-end counter registers; 14 slew pins; IR 1.26/1.38%; SLVT 19.4%; views read back within 1.1 ps
pass14-fcs-routed,2026-12-26,ef5c83c (flow of 6ef5bd2),fcs,routed,-70.2,-2.3,-15.9,0,0,31484,57.2%,skew stage 100 buffers on 142 flip-flops then repair: -16.0 ps and hold +5.2 ps on the global routes; detailed route 0 markers after 8 iterations (60 min at 11 threads; 28.0 GB); sign-off with --record: SIGNOFF FAIL; 24 checks pass; setup -70.2 ps on 167 endpoints (packer open flag to write-back data); hold -13.9 ps func and -15.9 ps shift at FF on codeword counters; 9 slew pins; SLVT 19.0%; utilization 57.2% over the 52% target; views read back within 1.07 ps
eco14-base-repair,2026-12-26,a1da206 (routed base of pass14; RTL of ef5c83c),base,ECO repair,0.7,0.0,1.3,,,,,4 scan chain ends moved near the mean clock (16 pins); every violating endpoint repaired with a 2 ps margin and hold with 3 ps; 153 cells new or resized; 260 nets unwired; no incremental global routing (GRT-0703 with it); 23 min and 8.5 GB at 6 threads
eco14-fcs-repair,2026-12-26,a1da206 (routed final revision of pass14; RTL of ef5c83c),fcs,ECO repair,-8.4,-0.1,1.7,,,,,1 scan chain end moved (4 pins); 532 cells new or resized; 182 nets unwired; 23 min and 9.2 GB at 6 threads
eco14-base-newgr,2026-12-26,a1da206 (routed base of pass14; RTL of ef5c83c),base,ECO routed,-23.6,-0.4,-27.8,0,0,,,every net given a new global route then routed in detail: 0 markers (1 h 1 min at 11 threads; 31.6 GB); final stage: hold -4.7 ps at SS and -27.8 ps at FF on scan paths behind rerouted gated clocks; scan chain ends within the port skew limit (30.3 ps)
eco14-base,2026-12-26,627fd69 (routed base of pass14; RTL of ef5c83c),base,ECO routed,-21.9,-0.5,0.0,0,0,,,new guides for the 1357 unwired nets alone then every net routed in detail: 0 markers and 0 antenna violations (59 min at 11 threads; 29.8 GB); final stage: hold +4.7 ps at SS and 0.0 ps at FF; every interface within the port skew limit (scan chain ends 23.8 ps at SS and 25.2 ps at FF); worst setup the packer open flag into its write-back data through a 112.7 ps BUFx4f placement buffer; clocks check (run on its own): port register skew passes; 105 multi-pin nets that the repair created left without a wire (no guide); the timing is optimistic on them and LVS cannot pass
eco14-fcs,2026-12-26,627fd69 (routed final revision of pass14; RTL of ef5c83c),fcs,ECO routed,-56.0,-0.48,-1.2,0,0,,,new guides for the 1133 unwired nets alone then every net routed in detail: 0 markers and 0 antenna violations (1 h 11 min at 10 threads; 31.8 GB); sign-off of slack clocks and electrical: setup -56.0 ps on 74 endpoints (output FIFO read position through a fanout-16 placement buffer); hold -1.2 ps func and -3.2 ps shift at FF on one scan path between codeword counters; hold at SS and TT and port register skew pass; 10 slew pins at SS; 172 multi-pin nets that the repair created left without a wire (no guide); the timing is optimistic on them and LVS cannot pass
eco15-fcs,2026-12-26,ff287e0 repair and 7a90a5b route (routed final revision of eco14; RTL of ef5c83c),fcs,ECO routed,-60.2,-0.29,1.3,0,0,,57.2%,second ECO round: repair on the extracted routes with placement estimates for the 172 unrouted nets; link input pins buffered where hold repair stopped; route with 240 nets built again for new guides: 0 markers and every net of two pins or more wired (1 h 20 min at 10 threads; 33.2 GB); sign-off of slack and electrical: setup -60.2 ps on 52 endpoints (output FIFO load flag into read positions through a NAND2x2 of 209.8 ps); hold passes in mission mode at every corner and misses by 0.5 ps at FF in shift mode on 3 link inputs; slew 10 pins at FF only; port skew within by the project script; views read back within 1.07 ps; clocks check not ended
eco15-base-round2,2026-12-26,1060191 repair and route (routed base of eco14; RTL of ef5c83c),base,ECO routed,-25.7,-0.5,-42.5,0,0,,,second ECO round: clock repeaters on the gated clock nets of g_cw[4] g_cw[31] g_cw[38]; route left the repeaters and 164 more nets without a wire (no guide) so the final-stage figures do not describe a routed block
eco15-base,2026-12-26,7a90a5b (routed base of eco15-base-round2; RTL of ef5c83c),base,ECO routed,-12.1,-0.2,-0.8,0,0,,,third ECO round on the estimates of the 170 unrouted nets with clock wires estimated on M5: repair -2.8 ps estimate; route with 195 nets built again: 0 markers and every net of two pins or more wired (57 min at 11 threads; 30.8 GB); final stage: hold +9.8 ps at SS and -0.8 ps at FF on 2 link inputs; gated clock nets within the slew limit but 25 signal pins over at SS up to 0.452 ns (flow timer); port skew within by the project script; sign-off not ended
