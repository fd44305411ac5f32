.. ===========================================================================
.. runs.rst : table of the implementation runs
.. ===========================================================================

=====================================
Trammel-BCONV runs
=====================================

Every run that reached a stage of the flow is listed in the following table,
newest last. Timing is setup at SS in the functional mode; before the clock
tree the clocks are ideal and hold is not judged. Area is standard-cell area
without fill, taps or macros. The records beside this file explain the runs
that decided something.

=========  ===========  ==============  ========  ========  =========  ==============  ==============  ======  ==========  ======================================================
Run        Level        Stage           WNS (ps)  TNS (ps)  Hold (ps)  Overflow        DRC             Cells   Area (um2)  Record
=========  ===========  ==============  ========  ========  =========  ==============  ==============  ======  ==========  ======================================================
synth-m    bconv_lane   synthesis                                                                      22,008  3,654       lane_multipliers.rst (M = 1)
synth-m    bconv_lane   synthesis                                                                      37,198  5,541       lane_multipliers.rst (M = 2)
place-1    bconv_lane   placement       -3.7      -7.1      n/a                                        37,131  5,164       placement.rst (M = 2)
place-1    bconv_xpose  placement       +119.3    0         n/a                                        15,339  1,695       placement.rst
place-1    bconv_tile   placement       -76.9     -813.1    n/a                                        20,012  2,932       placement.rst (M = 2)
place-2    bconv_lane   placement       +126.6    0         n/a                                        21,898  3,232       placement.rst
place-2    bconv_xpose  placement       +97.3     0         n/a                                        14,305  1,651       placement.rst
place-2    bconv_tile   placement       +24.8     0         n/a                                        13,079  1,761       placement.rst
eco-trial  bconv_xpose  placement       +113.2    0         n/a                                        14,330  1,657       eco_trial.rst
place-3    bconv_lane   placement       +132.2    0         n/a                                        22,044  3,202       placement.rst, rtl_freeze.rst
place-3    bconv_xpose  placement       +115.4    0         n/a                                        14,316  1,538       placement.rst, rtl_freeze.rst
place-3    bconv_tile   placement       +57.1     0         n/a                                        13,035  1,659       placement.rst, rtl_freeze.rst
route-1    bconv_lane   GDS (place-2)   +91.5     0         -13.9      0               0               40,150              backend.rst (flow's own timing)
route-1    bconv_xpose  detailed route                                 11,431 at 0.25  4               13,530              backend.rst (stopped)
route-2    bconv_lane   GDS, signoff    +122.5    0         +6.1       0               0 (stock only)  24,264  3,565       backend.rst; signoff: IR 1.89% fails
route-2    bconv_xpose  clock tree                          -138.8                                                         backend.rst (DPL-0036)
route-3    bconv_lane   GDS, signoff                                   0               2 (M4)                              backend.rst (strap pitch halved, IR 1.86%, not landed)
place-4    bconv_lane   placement       +132.2    0         n/a                                        22,044  3,202       backend.rst (grid vias at the halo edge)
place-4    bconv_xpose  placement       +101.4    0         n/a                                        14,238  1,535       backend.rst (bank halo 0.54 um)
route-4    bconv_lane   GDS, signoff    +124.0    0         +6.1       0               0               24,121  3,532       backend.rst; SIGNOFF PASS
route-4    bconv_xpose  detailed route  +51.8     0         -0.3       0 at 0.05       5 (M2)          12,067              backend.rst (SRAM tree of its own)
tile-1     bconv_tile   global route    +10.8     0         -26.8      11,275 at 0.25                  16,154              backend.rst (scratch, not landed)
route-5    bconv_xpose  GDS, signoff    +17.1     0         -1.3       0 at 0.05       1 (M4)          12,071  1,711       backend.rst; SIGNOFF OPEN
eco        bconv_xpose  GDS, signoff    +34.0     0         +1.8       0               4 (M2)                              eco.rst (base of route-4); signoff fails
eco-2      bconv_xpose  GDS, signoff    +19.1     0         -4.7       0               1 (M4)          11,926  1,694       eco.rst (base of route-5); SIGNOFF OPEN
route-6    bconv_lane   GDS, signoff    +124.0    0         +6.1       0               0               24,121  3,532       backend.rst (rebuild from an empty build folder); SIGNOFF PASS
route-6    bconv_xpose  GDS, signoff    +33.9     0         +4.6       0 at 0.05       0               12,826  1,763       backend.rst 2.3; electrical open (5 pins at FF)
route-6    bconv_tile   placement       +0.6      0         n/a                                        13,279  1,685       backend.rst (crossings cut, 109 nets)
route-6    bconv_tile   global route    -64.4     -208.5    +4.8       0 at 0.25                       14,505              backend.rst (first early views counted the clock driver; stopped)
route-6    bconv_tile   global route    -276.0    -4,782    -457.1     0 at 0.25                       15,262              backend.rst (clock trunk detours, spread 552 ps; stopped)
route-6    bconv_tile   global route                                   n/a                                                 scratch: 0.10, clock M4-M7, no repair; route/bconv_tile_route6_gr.txt
route-6    bconv_tile   global route                                   n/a                                                 scratch: 0.25, clock M3-M7, detours of 543 um; route/bconv_tile_route6_gr.txt
route-6    bconv_tile   global route    +11.8     0         +5.3       0 at 0.10                       14,205              backend.rst
route-6    bconv_tile   GDS, signoff    -13.6     -13.6     -54.2      0 at 0.10       0               14,205  2,082       backend.rst 3.3 (no repair stage); signoff fails on stale rows
route-7    bconv_xpose  GDS, signoff    +33.9     0         +4.6       0 at 0.05       0               12,826  1,763       backend.rst 2.4 (7 SLVT swaps on route-6); SIGNOFF PASS
route-7    bconv_tile   placement       +3.7      0         n/a                                        13,266  1,685       backend.rst 3.4 (grid with three more M7 straps per 12 um)
route-7    bconv_tile   global route    +5.2      0         +2.4       0 at 0.10                       14,588              backend.rst 3.4 (tree against routed views)
route-7    bconv_tile   detailed route  +8.3      0         -2.9       0 at 0.10       0                                   backend.rst 3.4 (extracted; 94 min on eight threads)
route-7b   bconv_tile   global route    -21.2     -46.3     +1.3       0 at 0.10                       14,729              backend.rst 3.4 (clock leaves after the tree)
route-7b   bconv_tile   detailed route  -24.3     -96.8     +0.3       0 at 0.10       0                                   backend.rst 3.4 (extracted; input out_ready into u_output)
eco-3      bconv_xpose  detailed route                                 0 at 0.05       52                                  eco.rst (base of route-7); 52 markers on one net after 7 iterations, stopped
route-7    bconv_tile   repair stage                                   0 at 0.10       n/a                                 route/bconv_tile_route7_repair.txt; DRT-1231 twice, stopped in its third attempt
route-7b   bconv_tile   repair stage                                   0 at 0.10       n/a                                 route/bconv_tile_route7_repair.txt; DRT-1231, stopped in its second attempt
route-7b   bconv_tile   GDS, signoff    +16.2     0         -14.3      0 at 0.10       0               14,729  2,121       backend.rst 3.4 (no repair stage); SIGNOFF OPEN, IR, DRC, LVS, levels pass
route-8    bconv_tile   global route    -49.8     -342.6    +5.1       0 at 0.10                       14,350              views.rst (views with their wires; register tree delayed behind the partitions)
route-8    bconv_tile   detailed route  -23.7     -45.6     -24.7      0 at 0.10       0                                   views.rst (extracted; 118 min on eight threads)
route-8    bconv_tile   repair stage                                   0 at 0.10       n/a                                 route/bconv_tile_route9_repair.txt; DRT-1231 on a lane queue's SE pin in its router's 2nd iteration; the retry read an unflushed log and stopped
eco-4      bconv_xpose  GDS, signoff    +35.1     0         +1.8       0 at 0.05       0               12,639  1,744       eco.rst 6.2 (routes of nets that only lost loads kept); SIGNOFF PASS
route-9    bconv_tile   global route    -6.0      -6.0      +4.0       0 at 0.10                       15,333              views.rst (views with an input slew budget as pin limit, early arcs scaled)
route-9    bconv_tile   detailed route  -18.8     -55.5     -5.5       0 at 0.10       0                                   views.rst (extracted; about 120 min on six threads beside other runs)
route-9    bconv_tile   repair stage                                   0 at 0.10       n/a                                 route/bconv_tile_route9_repair.txt; DRT-1231 on four lane-queue scan inputs in the 2nd iteration; the retry stuck at 559 markers (549 metal spacing, clock nets against VDD and VSS) from its 10th to its 64th iteration, stopped
route-9    bconv_tile   GDS, signoff    -46.4     -308.7    -5.5       0 at 0.10       0               15,333              views.rst 4 (no repair stage; flat timing -24.4 ps setup, -11.0 ps hold); SIGNOFF FAIL on the views' derate (sdc)
route-10   bconv_tile   placement       +1.0      0         n/a                                        14,068  1,753       views.rst 5 (views without derates; designed scan-enable tree)
route-10   bconv_tile   clock tree      +1.0      0         -2.3                                       15,117              views.rst 5 (clock leaves started up the tree by arrival)
route-10   bconv_tile   global route    -172.9    -4,026    -57.2      0 at 0.10                       15,354              route/bconv_tile_route10.txt; incremental route after repair overflowed (GRT-0116), routed again in full; a leaf chain across the transpose partition (+230 ps) and a repair buffer legalized across it (wire7216)
route-10   bconv_tile   detailed route  -174.8    -5,216    -18.4      0 at 0.10       0                                   extracted; 75 min on twelve threads
route-10   bconv_tile   repair stage                                   0 at 0.10                                           first attempt stopped in gate_skew (nine buffers wanted); run again as a test with the chain capped at eight: the input queue's 241 port registers came 103 to 127 ps late, hold repair added 3,175 buffers and its incremental global route ran 25 min; stopped (gate chains now keep port registers within 40 ps)
route-11   bconv_tile   clock tree      -0.3      -0.3      -8.0                                       15,199              views.rst 5 (route-10's placement; clock leaves clear of macros; views with measured input constraints, early derate 0.90)
route-11   bconv_tile   global route    +4.2      0         +3.1       0 at 0.10                       15,430              repair buffers kept off macros; spread 118 ps at SS
route-11   bconv_tile   detailed route  -35.0     -44.8     +4.5       0 at 0.10       0                                   extracted; 81 min on ten threads
route-11   bconv_tile   repair stage                                   0 at 0.10                                           first attempt: 32 cells changed (26 slew buffers, 1 hold, port registers 2 moved and 4 delay buffers); DRT-1231 on two lane-queue SI pins in the router's 3rd iteration, the retry (168 nets more) stopped to run the stage again with the lanes' scan_en joined
route-11c  bconv_tile   GDS, signoff    -35.0     -44.8     >= 0       0 at 0.10       0               15,430              route/bconv_tile_signoff_route11_norepair.txt, flat_timing_route11c.txt, own_checks_route11c.txt, picture route/bconv_tile.png (no repair stage); SIGNOFF FAIL: the lanes' scan_en undriven by the scan-enable tree (structure, equiv, rtl, constrained, gatesim); port skew 51.2 ps on one register, slew 13 pins at SS; DRC, LVS, IR, routing, sdc pass
route-11   bconv_tile   repair stage                                   0 at 0.10                                           second attempt from the detailed route, the lanes' scan_en joined to their port: DRT-1231 at the same two SI pins in the router's 3rd iteration; its retry (168 nets more unrouted) passed that iteration but held at 546 markers from its 5th iteration on (525 metal spacing between clock-tree nets with their double-spacing rule and VDD or VSS; backend.rst 3.5), stopped
route-11   bconv_tile   repair stage    -23.7     -43.8     +3.3       0 at 0.10       0               15,462              backend.rst 3.5 (third attempt: every net's double-spacing rule dropped before the ECO route; 0 markers in 13 min, no DRT-1231)
route-11   bconv_tile   repair round 2  -9.6      -9.6      -10.6      0 at 0.10       0               15,485              backend.rst 3.5 (second round on the first round's routes; its estimates met, routed it missed)
route-11   bconv_tile   repair round 2  +6.0      0         +4.0       0 at 0.10       0               15,481              backend.rst 3.5 (far sink split off a 44-pin net, gate delay only on failing enables); 3 transpose-partition inputs over the slew limit
route-11   bconv_tile   repair round 2  +5.9      0         +4.3       0 at 0.10       0               15,481              backend.rst 3.5 (macro_escape keeps a splitting buffer near the net's middle); slack, clocks, electrical pass in sign-off
route-11   bconv_tile   GDS, signoff    +5.9      0         +4.3       0 at 0.10       0               15,481  2,189       route/bconv_tile_signoff_route11.txt, flat_timing_route11.txt, own_checks_route11.txt, picture route/bconv_tile.png; SIGNOFF PASS (29 checks, recorded); flat timing, scan shift, four-state reset, SLVT share and clock report pass
route-11   bconv_tile   rev 2 signoff   +5.9      0         +4.3       0 at 0.10       0               15,481  2,189       route/bconv_tile_eco_signoff_route11.txt, flat_timing_eco_route11.txt (route-11 with eco-4); SIGNOFF PASS (29 checks, recorded); hand-off package of both revisions, route/handoff_manifest_route11.txt
route-11b  bconv_tile   repair stage    -19.8               +3.3       0 at 0.10       0               15,463              backend.rst 3.5 (route-11's detailed route, first round again with the flow of e651c03)
route-11b  bconv_tile   repair round 2  +2.3      0         -1.5       0 at 0.10       0                                   backend.rst 3.5 (hold into u_config.held_words behind a new delay on u_held_gate)
route-11b  bconv_tile   repair round 3  -17.3               +2.8       0 at 0.10       0               15,535              backend.rst 3.5 route/bconv_tile_route11b.txt (56 hold buffers; the stage's setup figure is a port path that sign-off times at +2.1 ps); sign-off's slack, clocks and electrical pass (setup +2.1 ps, hold +2.8 ps); other checks not run
xb         bconv_xpose  placement       +98.3     0         n/a                                        14,382  1,542       drive_registers.rst, placement/bconv_xpose_xb.png (scripts on branch xpose-banks: drive registers held at their pins, banks 4 and 11 facing the scheduler; logic side 16 of 16)
xb         bconv_xpose  clock tree      +34.3     0         +8.6                                       12,570              drive_registers.rst (SRAM tree without dummy loads)
xb         bconv_xpose  global route    +38.2     0         -0.7       0 at 0.05                       12,589              drive_registers.rst
xb         bconv_xpose  detailed route                                                 8 (11 passes)                       drive_registers.rst (stopped, not converging: clock-gate nets under their double-spacing rule against the rails; no repair, finish or sign-off)
xb2        bconv_xpose  detailed route                                                 0 (13 passes)                       drive_registers.rst 5 (xb's global route, no double-spacing rule; 46 min on seven threads; trial only)
rel-1      bconv_lane   GDS             +89.8     0         +4.7       0               0               24,121              release.rst 2 (global-route figures; detailed route 86 min on seven threads; same cell count as route-6; sign-off stopped with the run)
rel-1      bconv_xpose  GDS, signoff    +18.4     0         +3.9       0 at 0.05       0               12,595  1,747       release.rst 2; SIGNOFF FAIL: slew at FF, 15 SE pins of a 63-pin net up to 11.9 ps over; every other check, record included, passes; detailed route 56 min
rel-2      bconv_lane   GDS, signoff    +124.0    0         +6.1       0               0               24,121  3,532       release.rst 3; SIGNOFF PASS with the release bars (29 checks); the same layout as route-6
rel-2      bconv_xpose  placement       +102.6    0         n/a                                                1,557       release.rst 3 (designed scan-enable tree, 196 leaves); floorplan check 20 of 20
rel-2      bconv_xpose  global route    +14.8     0         +6.6       0 at 0.05                       12,801              release.rst 3
rel-2      bconv_xpose  GDS, signoff    +10.1     0         +7.3       0 at 0.05       0               12,801  1,763       release.rst 3; release bars: FAIL on the record only; SIGNOFF PASS (28 checks) with --record
rel-2      bconv_xpose  ECO, signoff    +9.2      0         +7.5       0               0                       1,744       release.rst 3; 90 cells changed; release bars: FAIL on the record only; SIGNOFF PASS (29 checks) with --record
rel-2      bconv_tile   placement       +1.4      0         n/a                                        14,073              release.rst 4
rel-2      bconv_tile   clock tree      +3.4      0                                                    15,033              release.rst 4
rel-2      bconv_tile   global route    -32.4               +5.0       0 at 0.10                       15,305              release.rst 4 (out_ready into u_output.u_beat_gate)
rel-2      bconv_tile   detailed route  -11.7     -31.6     -4.0       0 at 0.10       0                                   release.rst 4 (extracted; 57 min on twelve threads)
rel-2      bconv_tile   repair stage                                   0 at 0.10       0                                   release.rst 4; 105 cells changed, 98 nets routed again without a marker, then stopped on constraints/3.func.sdc (port_skew.tcl left level at 3); the run restarted as rel-3
rel-2b     bconv_tile   repair stage    +13.0     0         +0.3       0 at 0.10       0                                   release.rst 4 (scratch trial, rounds 2 and 3 on rel-2's first-round database; 444 cells in round 3)
rel-2b     bconv_tile   GDS, signoff    +12.7     0         +0.3                                       15,882              release.rst 5; --only timing: slack passes; electrical fails (5 pins over the slew limit at SS, u_xpose/scan_en at TT and FF), clocks fail (66.7 ps at TT against 60)
rel-3      bconv_lane   GDS, signoff    +124.0    0         +6.1       0               0               24,121  3,532       release.rst 6; SIGNOFF PASS with the release bars (29 checks); the same layout as rel-2
rel-3      bconv_xpose  GDS, signoff    +10.1     0         +7.3       0 at 0.05       0               12,801  1,763       release.rst 6; SIGNOFF PASS with the release bars (29 checks, record included); the same layout as rel-2
rel-3      bconv_xpose  ECO, signoff    +9.2      0         +12.7                                                          release.rst 6; the same patch and layout as rel-2; SIGNOFF PASS with the release bars (30 checks); loop at SS +311.9 / +110.2 ps (fixed timing script)
rel-3      bconv_tile   clock tree      +3.4      0         -5.9                                       15,038              release.rst 6 (settings of 43fb95f: scan-enable regions of 30 um)
rel-3      bconv_tile   global route    -9.3      -27.4     +2.4       0 at 0.10                       15,530              release.rst 6; crossing_W_222 to _14179_ at 407 ps of slew; run stopped in the detailed route
grtest     bconv_tile   global route    -5.9      -11.7     +3.2       0 at 0.10                       15,532              release.rst 6 (rel-3's tree, slew repaired again after timing repair: no slew violation)
rel-2c     bconv_tile   GDS, signoff    +10.4     0         +0.9                       0               15,981              release.rst 6 (scratch: rel-2b's third round again with port-skew buffers at 30 um, resizer estimating from placement); --only timing: slack passes, clock slew passes, port skew fails (lane_res_ready[0] 62.3 ps), slew fails as in rel-2b
rel-4      bconv_lane   GDS, signoff    +124.0    0         +6.1       0               0               24,121  3,532       release.rst 7 (commit 1b1e03c; a first start at 09e1504 was stopped after 22 minutes); SIGNOFF PASS with the release bars (29 checks); the same layout as rel-3
rel-4      bconv_xpose  GDS, signoff    +10.1     0         +7.3       0 at 0.05       0               12,801  1,763       release.rst 7; SIGNOFF PASS with the release bars (29 checks); the same layout as rel-3
rel-4      bconv_tile   global route    -5.9      -11.7     +3.2       0 at 0.10                       15,532              release.rst 7; no pin over the slew limit
rel-4      bconv_xpose  ECO, signoff    +9.2      0         +7.5                                                           release.rst 7; SIGNOFF PASS with the release bars (30 checks)
rel-4      bconv_tile   detailed route  -30.6     -55.6     -3.8                       0                                   release.rst 7 (extracted)
rel-4      bconv_tile   repair stage    +8.6      0         -10.3                      0               15,991              release.rst 7; three rounds, 314 + 104 + 44 cells
rel-4      bconv_tile   GDS, signoff    +8.6      0         -10.3                                      15,991              release.rst 7; release bars: FAIL slack (hold at FF) and clocks (port-register skew 65.2 ps at SS); electrical and clock slew pass; runs/route/release_rel4_signoff.txt, bconv_tile_rel4.png
t5         bconv_tile   global route    -5.9      -5.9      +3.2       0 at 0.10                       15,363              release.rst 8 (scratch: rel-4's placement, clock-leaf groups largest first; port registers within +33.8 ps at SS)
t5         bconv_tile   detailed route  -2.2      -2.2      -8.1                       0                                   release.rst 8 (extracted; 14 port registers of branch clk_regs at +40.7 to +42.5 ps)
t5         bconv_tile   repair stage    +5.2      0         +6.0                       0                                   release.rst 8; two rounds (137 + 38 cells); 4 port registers up to +53.7 ps after the second; third round stopped
t6         bconv_tile   repair stage    +4.8      0         +6.1                       0               15,537              release.rst 8 (scratch: t5's detailed route, delay chain above clk_regs shortened by one buffer); rounds of 141, 34 and 0 cells; no port register over 40 ps after the first
t6         bconv_tile   GDS, signoff    +5.8      0         +6.1                                       15,537              release.rst 8; --only timing,clocks,electrical: all pass (port-register skew 35.0 ps, clock slew 37.5 ps); runs/route/t6_timing_signoff.txt, bconv_tile_t6.png; flat timing passes, views against flat fail by up to 13.3 ps (t6_flat_timing.txt)
rel-5      (all)        detailed route                                                                                       release.rst 9; started at 98f6015, stopped by the end of its session in the partitions' detailed routes
t7         bconv_tile   global route    -14.7     -44.9     -0.6       0 at 0.10                       15,365              release.rst 9 (scratch: rel-4's partitions and floorplan, ba45a50's 58 pin buffers and derates, four threads); views against flat with estimates: FF output setup 0.0 ps (t5: +5.9); placed picture bconv_tile_t7_placed.png
rel-6      bconv_lane   GDS, signoff    +124.0    0         +6.1       0               0               24,121  3,532       release.rst 10 (commit ba45a50, empty build folder); SIGNOFF PASS with the release bars (29 checks); the same layout as rel-4
rel-6      bconv_xpose  GDS, signoff    +10.1     0         +7.3       0 at 0.05       0               12,801  1,763       release.rst 10; SIGNOFF PASS with the release bars (29 checks); the same layout as rel-4
rel-6      bconv_xpose  ECO, signoff    +9.2      0         +7.5                                                           release.rst 10; SIGNOFF PASS with the release bars (30 checks)
rel-6      bconv_tile   global route    -14.7     -44.9     -0.6       0 at 0.10                       15,365              release.rst 10; the same as t7
rel-6      bconv_tile   repair stage    +4.0      0         +6.1                       0               15,449              release.rst 10; three rounds, 71 + 14 + 0 cells; detailed route 66 min, no marker
rel-6      bconv_tile   GDS, signoff    +3.8      0         +6.1                       0               15,449  2,195       release.rst 10; SIGNOFF PASS with the release bars (30 checks; port-register skew 33.6 ps, clock slew 39.2 ps); runs/route/release_rel6_signoff.txt, bconv_tile_rel6.png; flat timing: views within 5.4 ps, flat hold at FF -3.3 ps on two input-port paths (rel6_flat_timing.txt)
rel-6      bconv_tile   ECO, signoff    +3.8      0         +6.1                       0               15,449              release.rst 10; the tile's second revision: SIGNOFF PASS with the release bars (30 checks)
t8         bconv_tile   repair stage    +4.0      0         +6.1                       0               15,457              release.rst 11; the input-port hold step run by hand on rel-6's 5_4 database: 8 buffers on 7 endpoints, every one over its targets; flat timing passes in both revisions, input-port hold +26.1 ps SS, +9.4 ps FF (route/port_hold_trial.txt)
rel-7      bconv_tile   repair stage    +4.0      0         +6.1                       0               15,457              release.rst 12; release 1.0 at 55452c5; three rounds as rel-6, then the input-port hold step: 8 buffers, no marker
rel-7      bconv_tile   GDS, signoff    +3.8      0         +6.1                       0               15,457  2,195       release.rst 12; SIGNOFF PASS with the release bars (30 checks; input-port hold +60.5 ps SS, +21.3 ps FF); every own check passes, flat timing of both revisions included; runs/route/release_rel7_signoff.txt, bconv_tile_rel7.png
rel-7      bconv_tile   ECO, signoff    +3.8      0         +6.1                       0               15,457              release.rst 12; the tile's second revision: SIGNOFF PASS with the release bars (30 checks); flat timing passes
rel-8      (all)        global route                                                                                         release.rst 14; started at d82a148 from an empty build folder; lost with its machine, the top in global route; no result kept
rel-9      bconv_xpose  GDS, signoff    +10.1     0         +7.3                       0               12,801  1,763       release.rst 14 (commit e90513b, empty build folder); SIGNOFF PASS with the release bars (29 checks); the same layout as rel-7
rel-9      bconv_lane   GDS, signoff    +61.5     0         +4.4                       0               24,002  3,521       release.rst 14; lane synthesised with the scale window as an extra AND term (21,366 cells): SIGNOFF FAIL, clocks (clock slew 71.9 ps at TT on 8 pins, limit 60) and record; the run was stopped with the top in global route; runs/route/release_rel9_signoff.txt, bconv_lane_rel9.png
rel-10     bconv_lane   GDS, signoff    +124.0    0         +6.1                       0               24,121  3,532       release.rst 14 (commit 7c99d21, empty build folder); SIGNOFF PASS with the release bars (29 checks); the same layout as rel-7
rel-10     bconv_xpose  GDS, signoff    +10.1     0         +7.3                       0               12,801  1,763       release.rst 14; SIGNOFF PASS with the release bars (29 checks); the same layout as rel-7
rel-10     bconv_xpose  ECO, signoff    +9.2      0         +7.5                                                           release.rst 14; SIGNOFF PASS with the release bars (30 checks); 90 cells changed, as rel-7
rel-10     bconv_tile   global route    -52.0               +5.0       0                               15,158              release.rst 14; the top laid out anew (configuration serializer mended)
rel-10     bconv_tile   repair stage    +4.4      0         +6.1                       0               15,328              release.rst 14; detailed route 32 min, no marker (-98.1 ps extracted); rounds of 108, 49 and 3 cells, then the input-port hold step: 11 buffers, no marker
rel-10     bconv_tile   GDS, signoff    +4.4      0         +6.1                       0               15,328  2,188       release.rst 14; SIGNOFF FAIL with the release bars: clocks (port-register skew 52.0 ps at SS, limit 50), 29 other checks pass; flat timing passes (+2.3 ps setup, +5.1 ps FF hold); runs/route/release_rel10_signoff.txt, bconv_tile_rel10.png
rel-10     bconv_tile   ECO, signoff    +4.4      0         +6.1                       0               15,328              release.rst 14; the second revision: SIGNOFF FAIL, clocks as the first and electrical (u_xpose/scan_en slew 121.6 ps at SS, limit 120); flat timing passes
rel-11     bconv_lane   GDS, signoff    +124.0    0         +6.1                       0               24,121  3,532       release.rst 15 (commit af16bf1, empty build folder); SIGNOFF PASS with the release bars (29 checks); the same layout as rel-7
rel-11     bconv_xpose  GDS, signoff    +10.1     0         +7.3                       0               12,801  1,763       release.rst 15; SIGNOFF PASS with the release bars (29 checks); the same layout as rel-7
rel-11     bconv_xpose  ECO, signoff    +8.5      0         +7.6                       0               12,614  1,744       release.rst 15; SIGNOFF PASS with the release bars (30 checks); 90 cells changed; patch pins moved off scan_en to its tree; 84 nets routed again
rel-11     bconv_tile   global route    -52.0               +5.0       0                               15,158              release.rst 15; as rel-10
rel-11     bconv_tile   repair stage    +4.3      0         +6.1                       0               15,336              release.rst 15; rounds of 108, 61 and 0 cells, then the input-port hold step (10 buffers); second round: 22 port registers moved, 18 through 6 buffers of their own
rel-11     bconv_tile   GDS, signoff    +4.3      0         +6.1                       0               15,336  2,189       release.rst 15; SIGNOFF PASS with the release bars (30 checks); port-register skew 38.3 ps at SS; flat timing passes (+2.1 ps setup, +5.1 ps FF hold); runs/route/release_rel11_signoff.txt, bconv_tile_rel11.png
rel-11     bconv_tile   ECO, signoff    +4.3      0         +6.1                       0               15,336              release.rst 15; the second revision: SIGNOFF PASS with the release bars (30 checks), u_xpose/scan_en no longer the worst slew; flat timing passes; release 1.1
=========  ===========  ==============  ========  ========  =========  ==============  ==============  ======  ==========  ======================================================
