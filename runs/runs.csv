run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,superseded_by
place_slice_1,placement,52.8,0,-10.9,0.0999,,8223,
route_slice_1,finish,25.1,0,8.4,0,0,8381,
place_top_1,placement,13.9,0,18.5,0.0971,,125820,release_2
route_slice_2a,finish,37.9,0,8.2,0,0,8405,
signoff_slice_1,signoff,48.0,0,2.1,0,0,8353,
route_slice_2c,finish,38.8,0,8.9,0,0,8425,
signoff_slice_2,signoff,49.7,0,8.6,0,0,8372,
place_top_2,placement,-107.8,-2473.4,11.8,0.0997,,125862,release_2
route_top_1,finish,112.7,0,7.7,77,0,126446,release_2
route_top_2,finish,9.6,0,7.3,132,0,126585,release_2
signoff_top_1a,signoff,134.7,0,1.7,,0,126307,release_2
signoff_top_1d,signoff,53.9,0,7.2,,0,126446,release_2
signoff_slice_3,signoff,49.7,0,8.6,0,0,8372,
slice_mut_1,function,,,,,,,
slice_mut_2,function,,,,,,,
slice_mut_3,function,,,,,,,
slice_mut_4,function,,,,,,,
ci_time,CI through the slice placement: 26.6 min (38.7 before),,,,,,,
flat_timing_1,flat timing,49.7,0,-3.2,,,,release_2
flat_timing_2,flat timing,49.7,0,7.2,,,,release_2
signoff_slice_4,signoff,49.7,0,8.6,0,0,8372,
eco_slice_1,function,,,,,,,
eco_top_1,function,,,,,,,
place_top_3,global route,-51.1,-53.1,-32.8,1926,,126486,
route_top_3,finish,154.1,0,3.3,56,0,126297,release_2
eco_slice_layout_1a,eco,-5.1,-18.8,7.2,,0,8371,
eco_slice_layout_1b,eco,11.8,0,8.3,,0,8383,
eco_top_layout_1,eco,53.9,0,7.2,,,,release_2
signoff_top_2,signoff,154.1,0,3.3,,0,126297,release_2
eco_slice_signoff_1,signoff,11.8,0,8.3,,0,8384,
ci_time_2,CI from a clean clone: 15.4 min,,,,,,,
grt_top_4,global route,95.5,0,-0.7,1,,,
route_top_4,finish,117.0,0,6.9,1,0,126348,
top_scheduler_1,function,,,,,,,
signoff_top_3,signoff,141.7,0,3.4,,0,,release_2
eco_top_signoff_1,signoff,141.7,0,3.4,,0,,release_2
ci_time_3,CI from a clean clone: 13.8 min,,,,,,,
eco_slice_release_1,release bars,11.8,0,8.3,,0,,
top_rebuild_1,clean rebuild of the top; record renewed,90.5,0,6.0,,,,
release_2,make signoff from a clean checkout of 73326e0: 3 of 4 PASS (ambr_top_eco FAIL on its tool row),90.5,0,6.0,97,0,,
handoff_1,hand-off of Release 2: 38 views; 27 of 27 read-back checks pass; 7 of 7 damaged checks fail,,,,,,,
route_top_5,finish,75.8,0,1.6,0,0,126142,
route_top_6,finish,141.4,0,1.8,1,0,,
route_top_7,finish,116.0,0,2.5,0,0,,
release_3,make signoff from a clean checkout of e351763: 3 of 4 PASS (ambr_top_eco FAIL on its tool row),116.0,0,2.5,0,0,,
handoff_2,hand-off of Release 3: 38 views; 27 of 27 read-back checks pass; 7 of 7 damaged checks fail,,,,,,,
synthesis_2,synthesis of the release 2.0 RTL freeze: slice 20402 cells (20395 standard) and 4339 flops; top 13218,,,,,,5791,
wheel_compare_1,the wheel against release 1.1's: 10000000 cycles at seeds 1 and 2 with no output difference; planted fault fails at cycle 708,,,,,,,
route_top_8,finish,139.2,0,3.1,4,0,,
pass_2_0_1,whole sign-off of the four configurations of release 2.0: all SIGNOFF OPEN (die area goals; top mutants 83.3%),139.2,0,0.9,4,0,,
ci_2_0,CI rehearsal of 9b5c08b from a clean clone: 11 of 11 steps pass in 902 s,,,,,,,
hold_top_1,the top's hold step on sign-off's extraction (cut resistance): sign-off's slack check hold +2.77 ps at FF (first pass +0.9),139.2,0,2.8,4,0,,
route_top_9,three attempts at the top's spine overflow (M5 pair blockages 6/3; wider column fences 223/315; clock trunks on M6-M7 19/19); none adopted,,,,3,,,
record_2_0,whole --record runs of the four configurations on commit 1f6f81d's bench and the layout of commit 32d1923: slice and ECO slice SIGNOFF PASS; top and ECO top FAIL on gatesim (release timing of the bench of commit 97e2ecb; mended in commit 49222c5),139.2,0,2.8,4,0,,
release_4,make signoff from a clean clone of 49222c5: all four SIGNOFF PASS under the release bars; measure and measure-eco pass; 1 h 59 min,139.2,0,2.8,4,0,,
handoff_3,make handoff on Release 4's build: 38 files; handoff-check 27 of 27 pass; 7 of 7 damaged views fail,,,,,,,
ci_2_0_release,CI rehearsal of 49222c5 from a clean clone: 11 of 11 steps pass in 790 s (niced beside Release 4),,,,,,,
wheel_compare_2,the wheel with the session-write rule against release 1.1's with the same rule in bitmap form: 10000000 cycles at seeds 1 and 2 with no output difference; planted fault fails at cycle 324,,,,,,,
wheel_write_1,benches follow the wheel's SESSION_CONFIG-write rule; test rewrite passes on the mended wheel and fails on 8181f9b^ (68 errors); slice and top 120 of 120 runs with seeds 1 to 10; slice mutants 26 of 30 after run drr's change,,,,,,,
release_timing_1,release-timing bound restated as B = 53 + 7n + 2p and G = B - 2; 120 top runs with seeds 1 to 10 with no wait over B or G (longest 46 cycles; least margin 30); with B = 24 run sessions fails with 28 errors,,,,,,,
ci_2_1_release,CI rehearsal of ed3a6ff from a clean clone: 11 of 11 steps pass in 997 s (niced beside Release 5); the rehearsal of 0512592 failed ci-fourstate on a warning line after BENCH PASS,,,,,,,
release_5,make signoff from a clean clone of ed3a6ff (00:27 to 02:34 UTC 2026-12-25): all four configurations SIGNOFF PASS under the release bars; fourstate measure measure-eco pass; top overflow 11/13 tracks,,,,,,,
