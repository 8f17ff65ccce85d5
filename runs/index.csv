run,date,level,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,cell_area_um2,record
port-banks-only,2026-12-20,fta_port,5_place,-4.822,-531.013,-0.277,not measured,not run,107988,port-banks-only.rst
top-place-1,2026-12-20,fta_top,3_place,-0.192,-0.346,-0.177,13095,not run,358983,top-place-1.rst
top-place-2,2026-12-20,fta_top,3_place,-0.192,-0.346,-0.177,1604,not run,358888,top-place-2.rst
lanes-choice,2026-12-20,fta_port,1_synth,not timed,not timed,not timed,not measured,not run,336424,lanes-choice.rst
port-local-wiring-free,2026-12-20,fta_port,5_place,-0.062,-0.491,-0.268,7350 (estimate),not run,440264,port-local-wiring.rst
port-local-wiring-fenced,2026-12-20,fta_port,5_place,-0.232,-9.339,-0.283,7067 (estimate),not run,440335,port-local-wiring.rst
port-abc-delay,2026-12-20,fta_port,5_place,-0.044,-0.395,-0.282,0 (estimate),not run,434289,port-abc-compare.rst
port-placed-1,2026-12-20,fta_port,5_place,-0.009,-0.130,-0.274,0 (estimate),not run,424022,port-placed-1.rst
port-cts-1,2026-12-20,fta_port,6_cts,-0.056,-0.468,0.050,not measured,not run,457612,port-cts-1.rst
port-route-1,2026-12-20,fta_port,8_final,-0.303,-0.303,-0.024,0,0,465874,port-route-1.rst
port-route-1-repair,2026-12-20,fta_port,7_route,-0.877,-258.295,0.020,0,0 (router only),467101,port-route-1.rst
port-route-2,2026-12-20,fta_port,8_final,0.063,0.000,0.074,0,0,475053,port-route-2.rst
top-cts-1,2026-12-20,fta_top,4_cts,0.035,0.000,0.019,129 (placement estimate),not run,396276,top-cts-1.rst
top-groute-1,2026-12-20,fta_top,5_groute (stopped),0.035,0.000,0.019,677,not run,396276,top-groute-1.rst
eco-function-dev,2026-12-20,fta_port,eco swap on 6_cts,-0.010,-0.088,0.080,not measured,not run,470349,eco-function-dev.rst
port-eco-1,2026-12-20,fta_port,eco 7_route (every wire routed again),-0.920,-6.009,0.032,not measured,not run,479116,port-eco-1.rst
port-eco-2,2026-12-20,fta_port,eco 7_route (one round),-0.232,-0.627,0.062,not measured,not run,482346,port-eco-2.rst
port-eco-3,2026-12-20,fta_port,eco 8_final (two rounds),0.060,0.000,0.046,not measured,not run,483327,port-eco-3.rst
port-eco-4,2026-12-20,fta_port,eco 8_final (two rounds; sign-off OPEN on frozen logic),-0.051,-0.380,0.081,not measured,0,482598,port-eco-4.rst
port-route-3,2026-12-20,fta_port,"8_final (signoff FAIL: setup, one slew)",-0.132,-0.501,0.084,0,0,475229,port-route-3.rst
top-groute-2,2026-12-20,fta_top,"5_groute (runs E to G, provisional views)",not measured,not measured,not measured,132,not run,not measured,top-groute-2.rst
port-route-4,2026-12-20,fta_port,8_final (SIGNOFF PASS),0.054,0.000,0.086,0,0,475839,port-route-4.rst
port-eco-5,2026-12-20,fta_port,eco 8_final on port-route-4 (SIGNOFF PASS),0.057,0.000,0.104,not measured,0,483311,port-eco-5.rst
top-route-2,2026-12-21,fta_top,5_route (stopped: 258 faults over the upper SRAM),-0.304 (global route),-0.648,0.030,0,258 (router),389974,top-route-2.rst
top-route-3,2026-12-21,fta_top,5_route (stopped: 175 faults over the upper SRAM),-0.304 (global route),-0.648,0.030,0,175 (router),389974,top-route-3.rst
top-route-4,2026-12-21,fta_top,"6_final, routed (signoff: slack and electrical fail; DRC not ended)",-1.836,-6.141,0.022 (flow),0,0 (router),390163,top-route-4.rst
flat-timing-2,2026-12-21,fta_top+fta_port,flat timing on the routed top,-1.928,-11.575,0.025,n/a,n/a,n/a,flat-timing-2.rst
top-route-5,2026-12-21,fta_top,"6_final, routed (flow figures; its sign-off did not end)",-2.821 (flow extraction),-4.546,0.050 (flow),0,0 (router),420235,top-route-5.rst
make-signoff-1,2026-12-21,fta_top+fta_port,"make signoff in a clean clone: 8 of 15 steps failed, the top at global route",n/a,n/a,n/a,27 (top),n/a,n/a,make-signoff-1.rst
make-signoff-2,2026-12-21,fta_top+fta_port,"make signoff stopped at the top's sign-off: top built on the partition's abstract",0.301 (top flow; abstract),0.000,-0.012 (top signoff),0,2 (router),418513,make-signoff-2.rst
top-route-6,2026-12-21,fta_top,"6_final on the partition's final views (signoff: 29 passed; slack failed on a stale pending row; record open)",0.332 (signoff),0.000,0.070 (signoff),0,0 (signoff DRC),416564,top-route-6.rst
make-signoff-3,2026-12-21,fta_top+fta_port,"make signoff from c94ce6c; see its record for the steps that ran",0.332 (top signoff),0.000,0.070 (top signoff),0,0,n/a,make-signoff-3.rst
top-record-1,2026-12-21,fta_top,"signoff --record on top-route-6: SIGNOFF PASS fta_top, 30 passed",0.332,0.000,0.070,0,0 (signoff DRC),422808,make-signoff-3.rst
top-eco-record-1,2026-12-21,fta_top-eco,"signoff --record on the top ECO build of make-signoff-3: SIGNOFF PASS fta_top-eco, 31 passed",0.500,0.000,0.055,0,0 (signoff DRC),424909,make-signoff-3.rst
make-signoff-4,2026-12-21,fta_top+fta_port,"make signoff from f969347 in a clean clone: 6 of 16 steps failed (partition electrical, top levels, strict antenna 1 net, both ECO builds' steps); see its record",0.327 (top signoff),0.000,0.072 (top signoff),0,0 (signoff DRC),422986,make-signoff-4.rst
port-limits-1,2026-12-21,fta_port,"limit stage of b3661ab on make-signoff-4's 7_route: SIGNOFF PASS fta_port, 29 passed",0.085,0.000,0.079,0,0 (signoff DRC),477064,make-signoff-4.rst
top-limits-1,2026-12-21,fta_top,"top of e3fe780 on port-limits-1's views: SIGNOFF PASS fta_top, 30 passed; strict antenna 1 net over 220 (241.9)",0.298 (signoff),0.000,0.072 (signoff),0,0 (signoff DRC),423624,make-signoff-4.rst
top-limits-2,2026-12-21,fta_top,"top of db016f6 (88 SRAM input diodes) on port-limits-1's views: strict antenna PASS, worst 200.2; signoff FAIL on antenna (2 nets into repair wire buffers)",0.129 (flow),0.000,0.049 (flow),0,2 (router),417345,make-signoff-4.rst
eco-top-round2-trials,2026-12-22,fta_top-eco,"second top ECO round on make-signoff-4's first-round database: six changes met EST-0104 or RSZ-0074; the retry with sizing and pin swaps alone completed (a1cd728)",-0.082 (flow estimate),not measured,0.050 (flow estimate),not measured,0 (router),not measured,make-signoff-5.rst
top-antenna-1,2026-12-22,fta_top,"5_repair of db016f6 with a diode at each new gate on a partition net (trial, not landed): 0 antenna nets, 11 TopMetal1 shorts over u_port1",0.140 (flow),0.000,0.050 (flow),not measured,11 (router),417267,make-signoff-5.rst
top-antenna-2,2026-12-22,fta_top,"larger-gate passes of ce3e548 on top-limits-2's repaired database: 3 passes, 0 antenna nets",not measured,not measured,not measured,not measured,0 (router),not measured,make-signoff-5.rst
make-signoff-5,2026-12-22,fta_top+fta_port,"make signoff from ce3e548 beside the lock: 16 of 16 steps passed; SIGNOFF PASS fta_port 30, fta_top 31, fta_port-eco 32, fta_top-eco 32",0.277 (top signoff),0.000,0.072 (top signoff),0,0 (signoff DRC),424210,make-signoff-5.rst
handoff-1,2026-12-22,fta_top+fta_port,"make handoff at 941af9c on copies of make-signoff-5's frozen and ECO builds: 44 views collected (md5 equal to that run's own), all read back; ECO counts partition 2388 added 919 removed 33 resized, top 2126 1055 9; banned after 0",not measured,not measured,not measured,not measured,not run,not measured,handoff-1.rst
handoff-2,2026-12-22,fta_top+fta_port,"make handoff at fcb8225 with its defaults on the same copies: all 44 views read back again, the same md5s and counts (209 s)",not measured,not measured,not measured,not measured,not run,not measured,handoff-1.rst
interface-cases-1,2026-12-22,fta_port,"RTL bench: directed runs keep_header, shared_eaxc, sweep_strobe pass at LANES 1 and 2, 0 mismatches; 4 wrong model rules failed; hold_room silent before reset, fires after; 1_synth.v unchanged",not run,not run,not run,not run,not run,not run,interface-cases-1.rst
port-split-1,2026-12-22,fta_port,"7_1_global_route of b23c5a1 (clock fanout split in the clock-tree stage) on make-signoff-5's 5_place: 0 nets split; 6_cts and 7_1_global_route databases byte-identical to make-signoff-5's",0.002,0.000,0.117 (fast),0,not run,474578,port-split-1.rst
top-limits-3,2026-12-22,fta_top,"5_repair with repair_limits.tcl on make-signoff-5's 5_route: 0 pins over the flow's limits (35 in make-signoff-5); 34 partition output pins held to their own limit, worst 1.41 ns",0.123 (flow),0.000,0.050 (flow),not measured,2 (router),417477,top-limits-3.rst
correlation-1,2026-12-22,fta_top,6_final (readings of make-signoff-5),-0.095,-0.098,0.049,not measured,not run,417403,timing-correlation.rst
correlation-2,2026-12-22,fta_top,6_final (finish stage rerun on new views),0.277,0.000,0.072,not measured,not run,417403,timing-correlation.rst
eco-top-round2-routes,2026-12-22,fta_top-eco,"second top ECO round on make-signoff-5's first-round database with the route read of 42a766e: completed without the retry, 0 RSZ-0074, 0 RSZ-0075",-0.111 (flow),-0.132 (flow),0.042 (flow),0 (incremental route),0 (router),419424,eco-top-round2-routes.rst
eco-port-routes,2026-12-22,fta_port-eco,"partition ECO at 42a766e from make-signoff-5's frozen database, in a clone away from the lock: SIGNOFF PASS fta_port-eco 31 (lock N/A); 29 RSZ-0075 per round remain",0.081292 (signoff),-0.373 (flow),0.10266 (signoff),not measured,0 (router),484920,eco-top-round2-routes.rst
eco-top-routes,2026-12-22,fta_top-eco,"top ECO at 42a766e on make-signoff-5's frozen top and partition ECO views: both rounds without RSZ-0074 or the retry; SIGNOFF PASS fta_top-eco 32",0.46434 (signoff),-0.081 (flow),0.058411 (signoff),not measured,0 (router),426250,eco-top-round2-routes.rst
top-markers-1,2026-12-22,fta_top,"5_repair of 4f86728 on make-signoff-5's 5_route: touched nets routed by a fresh global route after their wires are removed; 0 router markers (2 before), overflow 0, 0 guides over partitions",0.149 (flow),not measured,0.050 (flow),0,0 (router),not measured,top-markers-1.rst
ci-7,2026-12-22,both,"make ci through .ci/run at 99256f6 in a clean clone, empty HOME: 16 passed, 0 failed",not measured,not measured,not measured,not measured,not run,not measured,ci-7.rst
eco-faults-1,2026-12-22,fta_port-eco,"make eco-faults at 99256f6 on make-signoff-6's partition: 4 planted faults, each failed as it must (guides_missing: ECO FAIL, the global router read no routes)",not measured,not measured,not measured,not measured,not run,not measured,eco-faults-1.rst
bench-reset-1,2026-12-22,fta_top,"RTL bench from random starts (rma, 24 seeds, assertions on): power-on reset after time zero, 24 of 24 pass (19 of 24 before: cfg_tx frame bytes on 42, 45, 48, 51, 60); rst_n 0 at time zero still fails seed 42; one_head and decode_apart wait for a reset, fire when forced after it; 1_synth.v of fta_port unchanged",not run,not run,not run,not run,not run,not run,bench-reset-1.rst
views-1,2026-12-22,fta_port,"Liberty views of the partition's final database at 59c926e: clk clock tree path 1.674 / 2.119 ns at slow from 4,169 flip-flops (write_timing_model gave 0.234 min, the SRAMs); read-back within 0.00000 ns, planted +0.020 ns fails",not measured,not measured,not measured,not measured,not run,not measured,views-1.rst
handoff-sdc-1,2026-12-22,fta_port,"make handoff-sdc and handoff-sdc-faults at ae3be50 on a copy of a frozen partition build (final database md5 d694b75a, its netlist and SPEFs): plain func and shift SDC at slow, typ and fast; worst ten paths of all, from inputs and to outputs and every port agree with the project's SDC within 0.05 ps (setup at slow, hold at fast); a reference 5 ps late fails 408 comparisons, one port delay 5 ps larger 35; top and ECO build not run",not measured,not measured,not measured,not measured,not run,not measured,handoff-sdc-1.rst
ci-8,2026-12-22,both,".ci/run at da26ae3 in a clean clone with an empty HOME: 18 passed, 0 failed, about 13 min",not run,not run,not run,not run,not run,not run,ci-8.rst
eco-base-1,2026-12-22,fta_port,"ECO rounds at 6b7f8bf (make-signoff-6's ECO with path reports) on a rebuilt frozen partition (+0.035 ns): repeats make-signoff-6 to the ps; repair's worst endpoints on scan_en to the clock gates, all 56 RSZ-0075 drivers on that path, new nets without parasitics (bank paths +0.012 ns repaired, -0.104 ns routed); after -0.216 ns (+0.008 ns without scan_en)",-0.216,-2.007,0.078,not measured,0,474086,eco-base-1.rst
eco-fix-1,2026-12-22,fta_port,"ECO rounds at da26ae3 on the same frozen partition: round 1 +0.027 ns repaired, +0.037 ns routed; round 2 +0.156 ns; after +0.155 ns; 0 RSZ-0075",0.155,0.000,0.080,not measured,0,473981,eco-fix-1.rst
make-signoff-7,2026-12-22,both,"make signoff at da26ae3 from an empty build, in progress at 23:27 UTC: finish-port, views-port, antenna-strict-port, measure-clock-port, finish-top, measure-channels, hold-buffers PASS; signoff-port FAIL (clocks: 2 flop clock pins over 150 ps), signoff-eco-port FAIL (setup -0.80761 ns), signoff-top FAIL (antenna 234.5, levels, record; setup +0.12222 ns), antenna-strict-top FAIL (236.9)",0.057,not measured,0.053,0,not measured,475150,make-signoff-7.rst
eco-fix-2,2026-12-22,fta_port,"ECO at 01b063d on the frozen partition of eco-base-1: scan_en timed as sign-off does; after +0.097 ns (flow), sign-off --only slack PASS +0.22429 ns setup, +0.077768 ns hold; 0 RSZ-0075",0.097,0.000,0.081,not measured,0,474157,eco-fix-2.rst
output-loads-1,2026-12-22,fta_top,"partition output loads on make-signoff-7's top (da26ae3), 6_final and the repair stage's extractions: north worst 0.5388 pF against 0.250 pF, 103 of 568 pins over (outer partitions); iq_* 0.0227 of 0.035 pF; rx_tready 0.0195 of 0.025 pF; 0 partition output nets over 1.0 ns (worst 0.755 ns), so the 1.6 ns limit is no longer needed",not measured,not measured,not measured,not measured,not run,not measured,output-loads-1.rst
top-view-1,2026-12-22,fta_top,"the top's Liberty view of make-signoff-7's 6_final (da26ae3) against flat timing, ten worst inputs and outputs: the writer of da26ae3 fails (rst_n checked against both clocks), fixed on branch; setup at slow worst optimism 0.0046 ns within 0.035 ns, rst_n fall has no view arc; hold at fast iq2_* outputs 0.0749 to 0.0797 ns optimistic, over; planted 0.040 ns fault fails",not measured,not measured,not measured,not measured,not run,not measured,top-view-1.rst
clock-sinks-1,2026-12-22,fta_port,"make-signoff-7's partition rerun from global route at h/clock-sinks: 3 flop clock pins over 0.15 ns at slow before, 2 clock buffers, 0 after; signoff --only clocks,slack,electrical PASS (setup +0.048507 ns, hold +0.052368 ns)",0.049,not measured,0.052,0,0,not measured,clock-sinks-1.rst
extract-vias-1,2026-12-22,fta_port,"extraction trial on a routed partition database (md5 d694b75a): the database's cut resistances (2 ohm) against the kit LEF's (20 ohm), each in a session of its own; SPEFs equal but for their date, setup the same (a first try with both in one session is void)",0.032 (both),0.000,not measured,not measured,not run,not measured,timing-correlation.rst
reference-corners-1,2026-12-22,fta_port,"port budgets' reference register with three corners in one session against the slow corner alone, on the same database: another register, slow arrival and port paths the same within 0.1 ps",0.035 (both),not measured,not measured,not measured,not run,not measured,timing-correlation.rst
correlation-3,2026-12-22,fta_top,"6_final of make-signoff-7 (da26ae3), flow, sign-off and flat readings: flow - sign-off within 0.005 ns on crossing paths (0.151 ns read with the SDC before the SPEFs); clk slew 0.1855 to 0.2517 ns at slow at the partition pins, 0.089 to 0.121 ns of insertion that the views lack, 35 ps tolerance not held",0.122,0.000,0.053,not measured,not run,406988,timing-correlation.rst
ci-9,2026-12-22,both,".ci/run at bada318 in a clean clone with an empty HOME: 18 passed, 0 failed, about 15 min",not run,not run,not run,not run,not run,not run,ci-9.rst
antenna-rounds-1,2026-12-22,fta_top,"make-signoff-7's top, repair stage rerun at 72b1675 with four diode rounds: the third round's one diode clears the last antenna net (0 left, 0 router markers)",0.123,not measured,0.053,0,0,not measured,antenna-rounds-1.rst
views-2,2026-12-23,both,"hand-off Liberty views of make-signoff-7's finals (da26ae3) by flow/handoff/write_liberty.tcl at d3b992f, compared at f03a6dc: checks and arcs over the clock pin's slew, arcs underated; iq2_* hold optimism 0.0749-0.0797 to 0.0066-0.0119 ns, every hold path within 12.5 ps; setup at slow into the partitions 0.0147-0.0239 ns and from scan_in up to 0.0257 ns optimistic (lumped clock pin), guard band; rst_n fall is a max-delay path to an antenna diode; planted 40 ps fault fails",not measured,not measured,not measured,not measured,not run,not measured,views-2.rst
views-3,2026-12-23,both,"hand-off Liberty views of the 1f1a9c6 proof run's finals, all six written at d3b992f; comparison stopped: 2 open nets in that top (_06512_ and net1351, sign-off's routing and lvs fail), FLAT FAIL on their parasitics",not measured,not measured,not measured,not measured,not run,not measured,views-3.rst
eco-corr-port-1,2026-12-23,fta_port,"eco-fix-2's partition ECO build read at a04208c, trials at a0b9f59 and 33e3f44: the ECO's +0.0971 ns against sign-off's +0.224289 ns is sign-off's SPEF at nominal RC (+0.1291 ns) less three corners' reference register (0.0020 ns); with the RC corner rules sign-off --only slack reads +0.097984 ns setup, +0.08086 ns hold; read_spef had dropped round 1's estimate, now appended (1,190 nets, swapped figure -0.107 ns either way)",0.098,0.000,0.081,not measured,not run,474157,eco-corr-port-1.rst
eco-corr-top-1,2026-12-23,fta_top,"make-signoff-7's top ECO build (da26ae3) read at a04208c, trials at a0b9f59 and 33e3f44: the ECO's -0.2461 ns against sign-off --only slack +0.093759 ns is all parasitics (+0.3399 ns, sign-off at nominal RC); with the RC corner rules sign-off reads -0.24611 ns (3 of 8461 endpoints), within 2.29 ps of the ECO on every endpoint; round 2's repair rebuilt: +0.019 ns at nominal RC, -0.088 ns at the corner RC, -0.246 ns routed",-0.246,-0.409,0.047,not measured,not run,409037,eco-corr-top-1.rst
eco-top-rc-1,2026-12-23,fta_top,"top ECO at 33e3f44 on make-signoff-7's frozen top and partition ECO views: estimates at each corner's RC and kept beside the SPEFs; after round 2 -0.091 ns (make-signoff-7 -0.246 ns), sign-off --only slack at the RC corners -0.090928 ns setup, +0.046635 ns hold: still fails, round 2 route loss 0.118 ns on the counter path, repair ended at -0.027 ns (RSZ-0062)",-0.091,-0.120,0.047,not measured,0,409038,eco-top-rc-1.rst
eco-corr-proof9-1,2026-12-23,fta_port,"the proof run's partition ECO (1f1a9c6) read at a04208c: the ECO's -0.0004 ns against sign-off's sta.tsv +0.143711 ns is sign-off's SPEF at nominal RC (+0.1384 ns) and three corners' reference register (+0.0057 ns); sign-off --only slack with the RC corner rules (a0b9f59) +0.004634 ns setup, +0.081393 ns hold",0.005,0.000,0.081,not measured,not run,481353,eco-corr-proof9-1.rst
eco-top-rc-2,2026-12-23,fta_top,"top ECO at ba15ef5 (eco-top-rc-1 with a 0.12 ns setup margin) on make-signoff-7's frozen top and partition ECO views: after round 2 +0.092 ns, sign-off --only slack at the RC corners PASS +0.092052 ns setup, +0.047095 ns hold; other sign-off groups not run",0.092,0.000,0.047,not measured,0,409102,eco-top-rc-2.rst
scan-tree-trial-1,2026-12-23,fta_port-eco,"scan_en tree of make-signoff-8 pass 4 partition ECO result (2fa5b12) removed and rebuilt by repair_design, placement estimates at the RC corners: 757 buffers for 4,196 sinks; scan_en worst setup -0.262 ns as built, -3.033 ns rebuilt",-0.262 (estimate),not measured,not measured,not measured,not run,not measured,scan-tree-trial-1.rst
views-4,2026-12-23,both,"hand-off Liberty views of make-signoff-8's finals (partition of 1f1a9c6, top repaired at 26539c5, both kept at d6a1c93), written and compared at d6a1c93: every hold path within 12.5 ps (worst 0.0088 ns); setup at slow into the partitions +0.0086 to +0.0178 ns (5 of 10 over) and from scan_in up to +0.0205 ns (6 of 10 over), inside the 24 and 26 ps guard bands; clock pins 8.2 to 10.6 ps late at slow; planted 40 ps fault fails at 0.0363 ns; ECO views not compared",not measured,not measured,not measured,not measured,not run,not measured,views-4.rst
make-signoff-8,2026-12-23,both,"make signoff SIGNOFF_RECORD=1 from an empty build, four passes in one build (1f1a9c6, 26539c5, d6a1c93, 2fa5b12), in progress at 05:53 UTC: pass 1 top FAIL on 2 nets opened by pin swaps (fixed bd893f3); pass 3 top sign-off read a partition folder being emptied (fixed 2fa5b12); pass 4 SIGNOFF PASS fta_port 29 and fta_top 30; partition ECO at the RC corners -0.036 ns in the flow on scan_en",0.023 (port) / 0.13825 (top),not measured,0.060379 (port) / 0.057151 (top),0,0 (router),412550 (top),make-signoff-8.rst
scan-tree-build-1,2026-12-23,fta_port-eco,"scan_en's tree of the frozen partition (1f1a9c6) rebuilt for arrival by eco/scan_enable_tree.tcl (39be722), placement estimates at slow under the updated kit, before swap and repair: 735 buffers replaced by 601; scan_en worst setup -0.433 ns before, +0.391 ns after",+0.391 (estimate),not measured,not measured,not measured,not run,not measured,scan-tree-build-1.rst
eco-limits-fault-1,2026-12-23,fta_port-eco,the ECO's after-measure limit check (39be722) on make-signoff-8 pass 4's partition ECO result (2fa5b12): fails with the 3 pins over 300 fF that sign-off named,-0.036,-0.327,0.080,not measured,not run,not measured,eco-limits-fault-1.rst
release-1,2026-12-23,both,"make release at 71a5845 on make-signoff-8 pass 6's build: SIGNOFF PASS fta_port 30, fta_top 31, fta_port-eco 32, fta_top-eco 32; record and lock pass on each",0.023 / 0.13825 / 0.11784 / 0.062031,not measured,0.060379 / 0.057151 / 0.081707 / 0.048949,0,0,412555 (top),release-1.rst
views-5,2026-12-23,both-eco,"ECO builds' hand-off views of make-signoff-8 pass 6 against flat timing: hold within 12.5 ps (9.6 ps); setup at slow over it up to 22.2 ps (scan_in) and 18.5 ps (into partitions), inside the 26 and 24 ps guard bands; planted fault fails at 36.3 ps",not measured,not measured,not measured,not measured,not run,not measured,views-5.rst
ci-10,2026-12-23,both,"make ci through .ci/run at 71a5845 in a clean clone with an empty HOME: 18 passed, 0 failed (10:18 to 10:31 UTC)",not measured,not measured,not measured,not measured,not run,not measured,make-signoff-8.rst
transitions-fault-1,2026-12-23,both,"make transitions on make-signoff-8 pass 6's build (release 1.0): fails on all four; partition 1,201 pins over 1.0 ns (worst 2.458 ns), flat top 4,804, partition ECO 1,586, flat top ECO 6,349",not measured,not measured,not measured,not measured,not run,not measured,transitions-fault-1.rst
ties-slew-cts-1,2026-12-23,fta_port,"6_cts at 61a2b79 with shared ties and the 1.0 ns flow limit: 540 ties (3,967), cell area 446,350 um2 (461,030), 27 pins over 1.0 ns (782)",0.008,0.000,0.033,not measured,not run,446350,ties-slew-cts-1.rst
eco-top-round3-trial-1,2026-12-23,fta_top-eco,"a third ECO round on make-signoff-9 pass 3's top ECO result in a scratch folder: 5 cells and 4 nets changed; setup -0.042 to +0.174 ns at slow, hold +0.045 ns at fast; not signed off",0.174,0.000,0.045,not measured,not run,not measured,eco-top-round3-trial-1.rst
power-compare-1,2026-12-23,fta_port,"sign-off instance power by class, release 1.0 against make-signoff-9 pass 3: 27.232 to 27.314 mW; buffers and inverters +0.369 mW, flops and gates -0.195 mW",not measured,not measured,not measured,not measured,not run,not measured,power-compare-1.rst
make-signoff-9,2026-12-23,both,"make signoff SIGNOFF_RECORD=1 for release 1.1; pass 3 at 67b8523: fta_top-eco FAIL on setup -0.04207 ns; pass 4 at 48e4b0d: all four SIGNOFF PASS, flat timing, IR and transitions pass, handoff not ended at session end",0.25975 / 0.17254 / 0.088312 / 0.17396,not measured,0.093551 / 0.051524 / 0.08389 / 0.045216,0,0,471964 (partition),make-signoff-9.rst
ci-11,2026-12-23,both,"make ci through .ci/run at 1bf3ae5 in a clean clone with an empty HOME: 18 passed, 0 failed (16:01 to 16:18 UTC)",not measured,not measured,not measured,not measured,not run,not measured,make-signoff-9.rst
ci-12,2026-12-23,both,"make ci through .ci/run at e0c0d1c in a clean clone with an empty HOME: 19 passed, 0 failed (20:27 to 20:47 UTC)",not measured,not measured,not measured,not measured,not run,not measured,make-signoff-9.rst
power-recover-1,2026-12-23,fta_port,"repair_timing -recover_power on make-signoff-10's partition (6_cts and 8_final, in memory): -0.55 and -0.59 mW at typ, but 467 and 606 pins over 1.0 ns; after the slew repair the saving is 0.006 mW; not taken into the flow",0.045,not measured,0.0288,not measured,not run,not measured,power-recover-1.rst
power-slew-margin-1,2026-12-23,fta_port,"placement repair on make-signoff-10's 4_global_place with 20% and 0% slew margin: the margin costs 0.456 mW at typ (OpenSTA's activity) and 3,396 um2; not taken into the flow, whose margin policy is the top's",-0.6163,not measured,not measured,not measured,not run,not measured,power-slew-margin-1.rst
ci-13,2026-12-23,both,"make ci through .ci/run at 698befb in a clean clone with an empty HOME: 19 passed, 0 failed (22:57 to 23:07 UTC, 584 s)",not measured,not measured,not measured,not measured,not run,not measured,make-signoff-10.rst
make-signoff-10,2026-12-24,both,"make signoff SIGNOFF_RECORD=1 at 698befb from an empty build, one pass: 0 of 19 steps failed in 2 h 16 min; four SIGNOFF PASS; runs/signoff.csv unchanged; databases equal to make-signoff-9's",0.25975 / 0.17254 / 0.088312 / 0.17396,0.000,0.093551 / 0.051524 / 0.08389 / 0.045216,0,0,471960 (partition),make-signoff-10.rst
release-2,2026-12-24,both,"make release at 698befb (release 1.1): SIGNOFF PASS fta_port 30, fta_top 31, fta_port-eco 32, fta_top-eco 32 passed, record and lock compared",0.25975 / 0.17254 / 0.088312 / 0.17396,0.000,0.093551 / 0.051524 / 0.08389 / 0.045216,not measured,0,471960 (partition),release-2.rst
views-6,2026-12-24,both,"make view-boundary on make-signoff-10's frozen views (release 1.1): hold within 12.5 ps (worst 10.3 ps); setup at slow 24.6 ps on the top's scan_in (band 26 ps) and 24.9 ps into the partitions (band 24 ps, 0.9 ps outside); clock pins 18.4 to 19.1 ps late; planted fault caught",not measured,not measured,not measured,not measured,not run,not measured,views-6.rst
views-7,2026-12-24,both,"make view-boundary on make-signoff-10's ECO views (release 1.1): hold within 12.5 ps (worst 12.0 ps); setup at slow 27.6 ps on the top's scan_in (band 26 ps) and 26.5 ps into the partitions (band 24 ps), both outside; clock pins 21.0 to 21.9 ps late; planted fault caught",not measured,not measured,not measured,not measured,not run,not measured,views-7.rst
integration-figures-2,2026-12-24,both,"integration notes' prose brought to make-signoff-10 (698befb): frozen and partition ECO figures re-read and equal to make-signoff-9's; top ECO SIGNOFF PASS (31 passed) in place of make-signoff-5's figures; abstracts, 16 plain SDC checks, top view clock tree paths and ECO change counts from its hand-off; 7 script sessions on copies gave make-signoff-9's figures",not measured,not measured,not measured,not measured,not run,not measured,integration-figures-2.rst
ci-14,2026-12-24,both,"make ci through .ci/run at b8c6282 (README as release 1.1's record) in a clean clone with an empty HOME: 19 passed, 0 failed (01:26 to 01:35 UTC, 564 s)",not measured,not measured,not measured,not measured,not run,not measured,make-signoff-10.rst
views-8,2026-12-24,both,"release 1.0 rebuilt at 71a5845 (partition md5 equal to 1.0's, top not), make view-boundary: clock pins 7.9 to 8.9 ps late at slow against 18.4 to 19.1 ps in 1.1; partition clk net and top partition clock nets the same in both; the change is in 1.1's top build",not measured,not measured,not measured,not measured,not run,not measured,views-8.rst
gating-report-1,2026-12-24,both,"make gating-report at 698befb (release 1.1): fta_port 4,169 flops, 1,619 behind 10 gates, 2,550 on clk; fta_top 3,880 flops, 1,515 behind 16 gates, 2,303 on clk, 62 on samp_clk; runs/gating-1.1.txt; fault run: 4 faulty inputs fail, untouched inputs pass",not measured,not measured,not measured,not measured,not run,not measured,gating-report-1.rst
budget-1,2026-12-24,both,"make budget: the plan's gating groups priced with make-signoff-10's instance power and enables measured on 698befb's RTL; planned gates save 10.12 mW in fta_port (17.20 mW against 24.03) and 49.26 mW at fta_top (81.76 mW against 117.91); doc/generated/power_budget.rst",not measured,not measured,not measured,not measured,not run,not measured,budget-1.rst
gating-report-2,2026-12-24,both,"gating report of the release 1.2 RTL before its merge (partition 85bd8cd, top rtl/top of 4ddd2a2): fta_port 3,603 of 4,169 flops behind 38 gates, 566 on clk; fta_top 3,277 of 3,880 behind 51 gates, 541 on clk, 62 on samp_clk; figures of the specification's gate tables",not measured,not measured,not measured,not measured,not run,not measured,gating-report-2.rst
power-by-class-1,2026-12-24,both,"sign-off instance power by class of make-signoff-10 (698befb), four builds: partition 27.314 mW (flops and gates 13.210, clock tree 8.951), top 131.021 mW (own 21.765), ECO partition 27.913 mW, ECO top 133.751 mW; each sum equal to sign-off power_mw",not measured,not measured,not measured,not measured,not run,not measured,power-by-class-1.rst
sram-access-energy-1,2026-12-24,both,"workload SRAM edges by enable state (probe bound into every macro, locked benches, release 1.1 RTL) at the kit typ_1p20V_25C A_CLK energies, 117.5 MHz: partition 391.9 reads and 461.8 writes per 1,400 cycles, 5.368 mW against sign-off 1.025 mW (make-signoff-10); top counter SRAMs 0.226 against 0.222 mW; sign-off weighs the enable states by independent pin duties",not measured,not measured,not measured,not measured,not run,not measured,sram-access-energy-1.rst
view-pairing-1,2026-12-24,both,"make view-boundary and view-boundary-faults with the pairing check (scripts/view_pairing.tcl, fc95454) on make-signoff-10's frozen and ECO views and release 1.0 rebuilt: every own pairing within 0.06 fF on 187 partition and 348 top input pins at slow and fast, views-6 and views-7 figures again; run views-7's pairing (ECO views, frozen netlists) fails on 168 of 187 and 340 of 348 pins and nothing is timed; planted other-build fault and 40 ps hold fault caught in both builds",not measured,not measured,not measured,not measured,not run,not measured,view-pairing-1.rst
views-9,2026-12-24,both,"clock path from clk to the partitions' clk pins in 1.0 (rebuilt) and 1.1: the lag is made at the partition clock buffers (sg13g2_buf_16) by the lumped pin, Ceff 0.335 against 0.281 pF flat, delay +19.1 ps at slow (1.0: +13.3 ps); grew with 1.1's shorter top route to the far pins (408 against 561 ohm) and the antenna diode nearer the pin in 1.1's partition (about 4 ps of reading point); fix proposed: a clock input buffer at the partition's clk pin",not measured,not measured,not measured,not measured,not run,not measured,views-9.rst
budget-2,2026-12-24,both,"make budget-rtl: the release 1.2 RTL's gates (gating-report-2) priced with budget-1's model on make-signoff-10's power: fta_port saves 9.95 mW (17.36 mW against 24.03), fta_top 50.90 mW (80.12 mW against 117.91); 96 renamed evcnt flops not priced",not measured,not measured,not measured,not measured,not run,not measured,budget-2.rst
clock-tree-1.1,2026-12-24,fta_port,"clock tree of make-signoff-10's final partition (release 1.1) by scripts/report_clock_tree.tcl: 1,210 cells, 29,333.4 um2 (869 sg13g2_buf_8, 135 buf_16, 195 dummy loads, 10 gates), 9.392 mW, equal to sign-off's clock power",not measured,not measured,not measured,not measured,not run,not measured,clock-tree-1.1/README.rst
scan-tree-size-1,2026-12-24,fta_port,"5_place with scan_en's tree sized to its load (e7e2554) on release 1.1's RTL: 602 buffers, 6,156 um2 (512 sg13g2_buf_2) against 603 and 16,038 um2 (513 buf_8, 86 buf_16); scan_en setup at slow after the tree +0.453 ns to flops, +0.518 ns to gates; scan_en and test_mode at activity 0 in sign-off's power run",0.029,0.000,-0.286,0 (estimate),not run,414244,scan-tree-size-1.rst
clock-tree-trial-1,2026-12-24,fta_port,"6_cts, five clock tree options on release 1.1's placement; taken: sg13g2_buf_2 leaves and no dummy loads, tree 18,897 um2 against 29,079, 7.55 mW against 10.49 mW (typical, estimate), skew 0.476 ns against 0.426",0.042,0.000,0.033,not measured,not run,446052,clock-tree-trial-1.rst
clock-tree-trial-2,2026-12-24,fta_port,"6_cts on the gated RTL (76d15e1) in 1.1's outline: sg13g2_buf_8 root and gates' branches balanced, tree 26,136 um2 against 35,673, skew 0.561 ns against 0.744, 343 hold buffers against 560; setup misses on gate enables driven from rst_n",-0.106,-0.115,0.048,not measured,not run,431326,clock-tree-trial-2.rst
flow-trial-1,2026-12-24,fta_port,"7_route, release 1.1's RTL, 4 threads, flow of f8b1a82 (sized scan-enable tree, sg13g2_buf_4 leaves, sg13g2_buf_8 root, no dummy loads, gates balanced): clock tree 19,131 um2 at 6_cts against 29,079; cell area 449,577 um2 at 7_route against 470,759; setup +0.099 ns against +0.233; an earlier pass with sg13g2_buf_2 leaves had 199 leaves swapped for sg13g2_buf_16 by the route stage",0.099,0.000,0.075,0,0,449577,flow-trial-1.rst
flow-trial-2,2026-12-24,fta_port,"7_route, the gated RTL (76d15e1) in 1.1's outline, 4 threads, flow of f8b1a82: clock tree 28,586 um2 (1,340 cells, 38 gates); cell area 446,484 um2; gate enables driven from rst_n and tg_next_tag miss setup at 6_cts, 7_1 and 7_2 (down to -0.296 ns) and meet +0.042 ns at 7_route",0.042,0.000,0.081,0,0,446484,flow-trial-2.rst
gating-report-3,2026-12-24,both,"make gating-report on main's merged release 1.2 RTL (6af9e86): fta_port 3,603 of 4,169 flops behind 38 gates, 566 on clk, the same as gating-report-2; fta_top 3,277 of 3,880 behind 51 gates, 541 on clk, 62 on samp_clk, weighted duty 3.45% (evcnt's pre-counter, cfg_parse emit and cfg_tx beat gates open in reset); runs/gating-1.2.txt",not measured,not measured,not measured,not measured,not run,not measured,gating-report-3.rst
budget-3,2026-12-24,both,"make budget-rtl on main's merged release 1.2 RTL (gating-report-3) with budget-1's model on make-signoff-10's power: fta_port saves 9.950 mW (17.36 mW against 24.03; 33.0% of the saving needed frozen, 33.7% ECO), fta_top 50.893 mW (80.13 mW against 117.91; 25.8% and 26.3%); 96 renamed evcnt flops not priced",not measured,not measured,not measured,not measured,not run,not measured,budget-3.rst
reset-rule-1,2026-12-24,fta_top,"tests of the gates' reset rule on main's RTL (6af9e86): evcnt from two-state random starts with rst_n 0 from time zero, seeds 2, 42, 7 pass, the planted closed pre-counter gate fails; top bench rma from 24 random starts passes, +reset_at_zero on seed 42 fails only on SCRATCH (response 0 bytes 38 to 41), release 1.1's gate, as in 1.1",not measured,not measured,not measured,not measured,not run,not measured,reset-rule-1.rst
release-targets-1,2026-12-24,both,"scripts/check_release_targets.py on make-signoff-10's build (release 1.1): 2 of 6 met, the four power_mw rows missed as they must (27.31, 27.91, 131.02, 133.75 mW against 24.03, 24.56, 117.91, 120.37); unit tests 5 of 5",not measured,not measured,not measured,not measured,not run,not measured,release-targets-1.rst
gate-enables-1.1,2026-12-24,both,"make gate-enables on make-signoff-10's build (release 1.1), frozen and ECO, both levels: 4 of 4 GATE ENABLES PASS; worst setup at a gate at slow: partition 0.261 ns from rst_n and 0.604 ns from scan_en at SCE (ECO 0.172 and 0.090), top 0.334 ns from a register (ECO 0.378); hold at GATE at fast at least 0.478 ns; gate clock lead at slow 0.769 to 1.380 ns in the partition, 0.545 to 1.054 ns at the top",not measured,not measured,not measured,not measured,not run,not measured,gate-enables-1.1.rst
gate-enables-faults-1,2026-12-24,fta_port,"make gate-enables-faults on make-signoff-10's partition: 4 of 4 bad inputs end in GATE ENABLES FAIL for their own reason (6.0 ns clock: 11 slacks below 0 ns, worst -1.906 ns; missing files; netlist without gates; cut table)",not measured,not measured,not measured,not measured,not run,not measured,gate-enables-faults-1.rst
rst-budget-1,2026-12-24,both,"scripts/report_rst_arrival.tcl on make-signoff-10's build, flat at slow: the top brings rst_n to the partitions' first reset buffers 1.75 to 3.71 ns after their registers' mean clock arrival; basis of the 4.0 / 4.25 ns split",not measured,not measured,not measured,not measured,not run,not measured,rst-budget-1.rst
gated-build-1,2026-12-24,both,"make signoff SIGNOFF_RECORD=1, pass 1 at 6af9e86 from an empty build: fta_port SIGNOFF PASS (16.326 mW, 447,640 um2); fta_port-eco FAIL on clock slew at typical (160.44 ps, 5 pins); fta_top FAIL on scan_in[17]'s port buffer; stopped for fixes 1407fcd and cbaf941",0.21696,0.000,0.035603,not measured,0,447640,gated-build-1.rst
ci-15,2026-12-24,both,"make ci through .ci/run at 063a9c1 in a clean clone with an empty HOME: 23 passed, 0 failed (751 s)",not measured,not measured,not measured,not measured,not run,not measured,gated-build-1.rst
top-clock-tree-trial-1,2026-12-24,fta_top,"the top's tree with an sg13g2_buf_8 root, sg13g2_buf_4 leaves and no dummy loads, from gated-build-1 pass 2's placement through the repair stage: cell area 398,404 um2 against 411,606, but setup -0.019 ns and 9 slew or capacitance misses left; not taken",-0.019,-0.019,0.052,0,0,398404,top-clock-tree-trial-1.rst
power-by-class-2,2026-12-24,both,"scripts/compare_instance_power.py, release 1.1 (make-signoff-10) against gated-build-1 pass 2: partition 27.314 to 16.408 mW, ECO partition 27.913 to 16.879 mW, top 131.021 to 74.350 mW; ECO top not yet signed off",not measured,not measured,not measured,not measured,not run,not measured,power-by-class-2.rst
sram-access-energy-2,2026-12-24,both,"make sram-access-energy on release 1.2's gated RTL and build (gated-build-1): accesses equal to release 1.1's (391.9 reads, 461.8 writes per 1,400 cycles in the partition); 5.368 mW from accesses against sign-off's 0.995 mW (1.1: 1.025)",not measured,not measured,not measured,not measured,not run,not measured,sram-access-energy-2.rst
gate-enables-1.2-port,2026-12-24,fta_port,"make gate-enables on gated-build-1's partition, frozen and ECO: 2 of 2 GATE ENABLES PASS, 38 gates; worst setup at a gate +0.134 ns from rst_n (ECO +0.236), +0.398 ns from tg_next_tag (ECO +0.283), +0.693 ns from scan_en (ECO +0.264)",not measured,not measured,not measured,not measured,not run,not measured,gated-build-1.rst
gated-build-1-pass3,2026-12-24,both,"make signoff SIGNOFF_RECORD=1 pass 3 at dd3387e in gated-build-1's build: fta_port and fta_port-eco SIGNOFF PASS; fta_top FAIL on setup -0.11908 ns (one path), 2 pins over 1.0 ns; ECO top stopped (ECO LIMITS FAIL on two long nets); channels, hold buffers, IR, scan flush pass",-0.119,-0.119,0.050868,0,0,417980,gated-build-1.rst
ring-late-1,2026-12-24,fta_port,"RTL benches of records around their strobe: on main's RTL held loses 5 PRBs, rewritten tears 2, spread leaves 400 records uncounted (LANES 1 and 2); after the kill at the strobe all 8 runs, the directed run late_spread and the queue bench pass; outputs and SRAM pins equal to release 1.1 on the 12 bench runs; Murphi 29,408 and 4,834,021 states with no error; placed estimate WNS +0.136 ns (main +0.410 ns, both in the release's output stage)",0.136,0.000,-0.277,0,not run,406315,ring-late-1.rst
scan-assert-1,2026-12-24,both,"RTL benches: a scan shift in mid-traffic fires wq's one_head on main's RTL, in the partition and at the top; after the assertions stop from the shift to the next reset, no assertion fires and three forced ones fire after the reset; netlists of the partition and the flat top byte-identical",not run,not run,not run,not run,not run,not run,scan-assert-1.rst
gating-report-4,2026-12-24,both,"make gating-report on the repaired RTL (commit 221b813; cell models of run ci-16): partition 3,641 of 4,222 flops behind 39 gates (u_queue.u_torn_gate new), top 3,314 of 3,915 behind 51; mean enable duty 12.10% and 3.42% weighted by flops",not measured,not measured,not measured,not measured,not run,not measured,gating-1.2.txt
top-skew-1,2026-12-24,fta_top,"gated-build-1 pass 3 rebuilt (7b5e560) and its top repair stage run again with useful skew and the limit split (135bf84): setup -0.119 to +0.102 ns in the stage, 0 pins over the flow limits, 242 hold cells; sign-off then failed routing and LVS on 6 TopMetal1 shorts from a split at the loads end (fixed in 221b813)",0.102,0.000,0.051,0,16 (router),not measured,top-skew-1.rst
ci-16,2026-12-24,both,".ci/run in a clean clone of fd51086 (the six defects mended) with an empty HOME, 23:22 to 23:43 UTC: 31 passed, 0 failed, 1,261 s",not measured,not measured,not measured,not measured,not run,not measured,README.md
ci-17,2026-12-25,both,".ci/run in a clean clone of 0c8e9ba with an empty HOME, 00:14 to 00:30 UTC: 31 passed, 0 failed, 949 s",not measured,not measured,not measured,not measured,not run,not measured,README.md
defects-build-1,2026-12-25,both,"make signoff SIGNOFF_RECORD=1 of the repaired RTL, passes 1 to 4 (0c8e9ba, then 62587a1 and 3d1cd4a): fta_port SIGNOFF PASS (29), fta_port-eco PASS (31), fta_top PASS (30); fta_top-eco FAIL on pass 3 (setup -0.057896 ns, port skew), not built on pass 4",0.12657,0.000,0.050017,0,0,426380,defects-build-1.rst
ci-18,2026-12-25,both,".ci/run in a clean clone of 9738a9c with an empty HOME, 02:46 to 03:01 UTC: 31 passed, 0 failed",not measured,not measured,not measured,not measured,not run,not measured,README.md
eco-top-reserves-1,2026-12-25,fta_top,"make eco-top twice on defects-build-1 pass 4 frozen top: with the kits 30% route reserve three rounds end at setup -0.112 ns and 1 pin over its limit (target fails); with the tops own reserves (2c7b289) at +0.122 ns, hold +0.047 ns, 0 pins; round 1 detours counter nets round u_evcnt.u_bank1 SRAM in both (channel Metal3 73%, Metal5 62% of tracks); no sign-off",0.122,not measured,0.047,0,not run,not measured,eco-top-reserves-1.rst
top-survivors-1,2026-12-25,fta_top,"the five survivors of the mutant draw of fta_top in defects-build-1 pass 4 on the project benches at ebe48e7: draws 5 and 94 fail make wq-late and make ingress-faults on their planted faults, draws 1, 8 and 9 proved equivalent by make never-reset (26 s); the four CI steps pass in 88 s",not timed,not timed,not timed,not measured,not run,not measured,top-survivors-1.rst
ci-19,2026-12-25,both,".ci/run in a clean clone of cf09e60 (tests of the top mutant survivors added) with an empty HOME, 05:22 to 05:39 UTC: 34 passed, 0 failed, 967 s",not measured,not measured,not measured,not measured,not run,not measured,README.md
make-signoff-11,2026-12-25,both,"make signoff SIGNOFF_RECORD=1 of main at 2b248f9 from an empty build (three passes, the last from 04:33 to 06:33 UTC): four SIGNOFF PASS (fta_port 29, fta_top 30, fta_port-eco 31, fta_top-eco 31); flat timing, IR, transitions, gate enables and hand-off (68 views) pass; strict antenna fails on one partition net (234.6); release targets 5 of 6 (top cell area); slack columns the worst of the four builds, area the top ECO",0.067142,0.000,0.046667,0,0,429290,make-signoff-11.rst
ci-20,2026-12-25,both,".ci/run in a clean clone of ae34cdd (make-signoff-11 records and README) with an empty HOME, 06:52 to 07:06 UTC: 34 passed, 0 failed, 857 s",not measured,not measured,not measured,not measured,not run,not measured,README.md
integration-figures-3,2026-12-25,both,"integration notes' prose brought to make-signoff-11 (2b248f9): figures read from its build; 7 script sessions on copies of its databases (partition clock slews 0.1866 to 0.3022 ns, their delay 0.088 to 0.142 ns, feed points 105 and 104) and make sram-access-energy beside its sign-off power (0.995 mW a partition); view guard bands from its make view-boundary (top inputs 22 ps)",not measured,not measured,not measured,not measured,not run,not measured,integration-figures-3.rst
ci-21,2026-12-25,both,".ci/run in a clean clone of d1a4f70 (the spec's shift sentence, the top flow comment and the integration notes' figures) with an empty HOME, 08:32 to 08:47 UTC: 34 passed, 0 failed, 903 s",not measured,not measured,not measured,not measured,not run,not measured,README.md
ci-22,2026-12-26,both,".ci/run in a clean clone of fbdf8eb (diodes beside the hardened blocks, their test in CI, setup sizing in the limits stage) with an empty HOME under nice beside run make-signoff-12, 13:51 to 14:11 UTC: 35 passed, 0 failed, 1,191 s",not measured,not measured,not measured,not measured,not run,not measured,README.md
ci-23,2026-12-26,both,".ci/run in a clean clone of c60b5f0 (the flow of run make-signoff-12) with an empty HOME under nice beside that run, 15:42 to 16:04 UTC: 35 passed, 0 failed, 1,326 s",not measured,not measured,not measured,not measured,not run,not measured,README.md
make-signoff-12,2026-12-26,both,"make signoff SIGNOFF_RECORD=1 with diodes beside the hardened blocks (four passes, the last at c60b5f0 from 15:41 UTC): SIGNOFF PASS fta_port 29, fta_top 30, fta_port-eco 31; SIGNOFF FAIL fta_top-eco (clocks: clock pin slew 181.58 ps at typ, 5 pins); strict antenna passes on all four GDS (partition 0 nets over 200, top 1 at 202.4); flat timing, IR, transitions pass; release targets 5 of 6 (top cell area); slack columns the worst of the four builds, area the top ECO",0.035216,0.000,0.044011,0,0,429684,make-signoff-12.rst
eco-clock-trial-1,2026-12-26,both,"the ECO chain of d3a2011 (cells with a clock pin held, clock-net check) on copies of make-signoff-12's frozen final databases, 19:25 to 21:50 UTC: make eco-faults passes (planted resized register fails as it must), no clock net released in any round at either level, make eco-clock-nets passes (growth at most 7.7 um and 9.1 um), SIGNOFF PASS fta_top-eco 32 passed without --record; its ECO databases are those of make-signoff-13",not measured,not measured,not measured,not measured,not run,not measured,make-signoff-13.rst
ci-24,2026-12-26,both,".ci/run in a clean clone of d3a2011 (the flow of run make-signoff-13) with an empty HOME under nice beside that run, 20:57 to 21:32 UTC: 35 passed, 0 failed, 2,101 s",not measured,not measured,not measured,not measured,not run,not measured,README.md
make-signoff-13,2026-12-26,both,"make signoff SIGNOFF_RECORD=1 at d3a2011 from an empty build, 19:24 to 23:02 UTC: SIGNOFF PASS fta_port 29, fta_top 30, fta_port-eco 31, fta_top-eco 31 (clock pin slew 104.89 ps at typ); no clock net rerouted by the ECO; strict antenna passes on all four GDS; flat timing, IR, transitions pass; release targets 5 of 6 (top cell area); make view-boundary fails at slow on setup into the partitions (top 22.0 and 30.1 ps, partition 20.7 and 27.5 ps); slack columns the worst of the four builds, area the top ECO",0.035216,0.000,0.043506,0,0,430630,make-signoff-13.rst
integration-figures-4,2026-12-26,both,"integration notes brought to make-signoff-13 (d3a2011): figures read from its build; 5 script sessions (partition clock slews 0.1844 to 0.1995 ns, their delay 0.086 to 0.101 ns, feed points 105 and 104), make sram-access-energy (0.996 mW a partition), make docs-tables, make view-boundary on both builds (guard bands 31 ps top inputs, 28 ps partition inputs)",not measured,not measured,not measured,not measured,not run,not measured,integration-figures-4.rst
ci-25,2026-12-26,both,".ci/run in a clean clone of 3773be0 (run make-signoff-13's records, the integration notes, README and one comment of flow/lib/eco.tcl after d3a2011) with an empty HOME, 23:18 to 23:38 UTC: 35 passed, 0 failed, 1,226 s",not measured,not measured,not measured,not measured,not run,not measured,README.md
