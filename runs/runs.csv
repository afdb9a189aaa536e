run,date,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,record
001,2026-12-21,bf89b42,lfc_quadrant,trial synthesis,0,,,,,,32097,runs/001_trial_synthesis.rst
002,2026-12-21,aad3f7a,lfc_quadrant,final database and GDS,0,0,0,0,0,67479,38767,runs/002_quadrant_layout.rst
003,2026-12-21,aad3f7a,lfc_quadrant,whole sign-off (FAIL: slack drc lvs clocks record),0,0,-13.7,,GDS incomplete,68634,38767,runs/003_quadrant_signoff.rst
004,2026-12-21,7bc4eb4,lfc_cluster,global route,-279.9,-67288,0,15263,,353190,14075,runs/004_top_placement.rst
005,2026-12-21,7bc4eb4,lfc_quadrant,sign-off timing layout logic (all pass),0,0,4.4,0,0,67479,38767,runs/005_quadrant_timing_refresh.rst
006,2026-12-21,410acac,lfc_quadrant,GDS merge (lvs pass; drc 1 marker),0,0,4.4,0,1,67479,38767,runs/006_gds_merge.rst
007,2026-12-21,9dcb2a8,both,CI in a fresh clone (18 of 20 steps; fixed or listed),-629.3,-305234,-58.8,20000,0,,,runs/007_ci_dry_run.rst
008,2026-12-21,e8d451a,lfc_quadrant,final database (columns of four; two layouts),0,0,-7.6,9311,0,,,runs/008_quadrant_reshape.rst
009,2026-12-21,1ff9fa2,lfc_cluster,global route (five layouts on the square die),-285.8,-66322,-7.9,,,,,runs/009_top_timing_study.rst
010,2026-12-21,1ff9fa2,lfc_quadrant,whole sign-off (FAIL: slack clocks record; drc open),-19.9,,-8.1,,2,7124,38767,runs/010_quadrant_first_pass.rst
011,2026-12-21,1ff9fa2,lfc_cluster,whole sign-off (FAIL: gatesim structure crossings routing ir drc lvs slack clocks electrical levels; mutants open),-483.4,-125700,0,,130755,6820,14122,runs/011_top_first_pass.rst
012,2026-12-21,fed8527,both,CI in a fresh clone (23 of 24 steps; the bad case mended),-484.4,,0,,130755,,,runs/012_ci_dry_run.rst
013,2026-12-22,cb86c09,lfc_cluster,global route (fold feed stage; select registers in the south band),-240.5,-36437,-8.3,45,,,14682,runs/013_top_fold_feed.rst
014,2026-12-22,cb86c09,lfc_cluster,global route (scan_en setup false in layout; neighbour switch registers at the crossing),-298.9,-30857,0,3665,,,14682,runs/013_top_fold_feed.rst
015,2026-12-22,cb86c09,lfc_cluster,global route (neighbour switch registers at the arms' ends),-205.3,-22302,-0.7,22545,,,14682,runs/013_top_fold_feed.rst
016,2026-12-22,cb86c09,lfc_cluster,global route (neighbour switch registers 80 um from the crossing; routing stopped),-213.2,-24241,0,,,,14682,runs/013_top_fold_feed.rst
017,2026-12-22,4100471,lfc_cluster,detailed route (no buffering at global route; every port buffered),-105.3,-1676,0,57,144,,14682,runs/013_top_fold_feed.rst
018,2026-12-22,1e95b53,lfc_cluster,detailed route (gs_in switch registers below their pins; reset copy per 16; wide late nets),-31.6,-101,0,111,142,,14908,runs/013_top_fold_feed.rst
019,2026-12-22,a3034f2,lfc_cluster,detailed route (pins clear of the M5 straps),3.0,0,10.7,1112,0,,14908,runs/013_top_fold_feed.rst
020,2026-12-22,dd14dc7,both,quadrant through its ECO stage and whole sign-off; top through the ECO stage (SRAM clocks on cclk leaves),-6.4,-42.0,0,,0,,38767,runs/020_eco_and_top_close.rst
021,2026-12-22,ab805b1,lfc_cluster,final database (top's own ECO margins; SRAM clocks on fclk leaves),11.3,0,10.4,,0,,14908,runs/020_eco_and_top_close.rst
022,2026-12-22,33c1410,both,rebuild of runs 020 and 021 on a new machine (same figures); trial without the clock tree stage's separate clock-net repair (quadrant final -19.3 ps; not landed),-6.4,-42.0,0,,0,,38767,runs/022_rebuild_and_tree_repair.rst
023,2026-12-22,e0ce8c4,lfc_cluster,whole sign-off of the rebuilt run 021 top with drc (SIGNOFF FAIL on the stale record only; setup -21.3 ps at sign-off; 3 V0.M1.AUX.3 markers); trials not landed: top ECO design repair (-156.5 ps) and quadrant without the clock-net repair (-14.2 ps at sign-off),-21.3,-79.5,10.8,,0,,14908,runs/023_top_whole_signoff.rst
024,2026-12-22,e274cc0,both,skew check: SRAMs left out and routed layouts extracted (cluster 107.4 ps final and 113.9 ps after the tree; quadrant 89.9 ps),,,,,,,,runs/024_skew_check.rst
025,2026-12-22,1e38a2d,both,bench tests for surviving mutants (top 30 of 30 and 17 of 20 control; quadrant 29 of 30 and 20 of 20; bench 178 s in the sign-off check),,,,,,,,runs/025_bench_survivors.rst
026,2026-12-23,6d02d50,both,bench time (top bench check 185.3 s to 171.9 s and quadrant 196.3 s to 175.6 s; bounded by the image loads at over 130 s); row gate proof of mutants 99 and 103 and the quadrant's 7; reset check sees the loader without the reset of rp_ack,,,,,,,,runs/026_bench_time.rst
027,2026-12-23,be36676,lfc_quadrant,global route trial (channels 20.412 um from the die area alone; not kept),-171.7,-6118.2,-4.6,48746,,59218,,runs/027_outline.rst
027,2026-12-23,80ab004,lfc_quadrant,global route (channels 22.896 um; SRAM gaps 0.48 2.16 4.32 um; lane registers in the port band; not built further: overflow worse than run 020),-59.9,-1748.6,0,16603,,59290,,runs/027_outline.rst
027,2026-12-23,80ab004,lfc_cluster,global route (die 576.9 x 528.7 um at 57.1%; on the quadrant's abstract from its global route),-106.5,-1041.6,0,163,,304974,,runs/027_outline.rst
028,2026-12-23,37d5242,lfc_cluster,handoff views of revision A and their read-back (28 of 28 items pass; abstract leaves the keep-out open and M8 up free); trial of revision B's script at three threads did not route (122790 violations) so no views,11.4,,10.4,,0,,14908,runs/028_handoff_views.rst
029,2026-12-23,fd292f6,lfc_cluster_revb,revision B ECO on run 021's final top (two attempts: 4779 and 5246 cells added and moved against 2892; router left 25910 violations; ECO netlist equivalent to the RTL; own link check passes),-54.4,,9.8,,25910,,,runs/029_revision_b_eco.rst
031,2026-12-23,5597cb1,lfc_quadrant,trial: signal routing from M2 (no V0.M1.AUX.3 in 129 sampled windows; 4 new M4.S.2; setup -158.8 ps at the final database; not landed),-158.8,-4029.1,0,,4,,,runs/031_m1_stub_trial.rst
032,2026-12-23,c821b23,both,fold loop: the timer gives no reconvergence credit between a rising launch and a falling capture (flat timing -37.4 ps; 562.4 ps launch and 522.8 ps capture latency; 0.0 ps credit),-37.4,,,,,,,runs/032_fold_loop_crpr.rst
036,2026-12-23,4b947af,lfc_quadrant,trial A: M1 pins entered by a via inside the pin in the routing stage alone (no V0.M1.AUX.3 on the whole die and at three drc draws; one SRAM write-data net onto M1 in the ECO stage; superseded by B),-37.9,-103.8,0,,0,,,runs/036_v0_m1_rule.rst
036,2026-12-23,f7b84ca,lfc_quadrant,B: the same setting in every route of the quadrant (routed repair ECO and finish too); final database,-5.4,-49.8,-0.3,,0,,,runs/036_v0_m1_rule.rst
034,2026-12-23,a6d2023,lfc_cluster,final database and sign-off slack and electrical (half of M7 taken away over the quadrants at global route: slew 51 pins against 319; spacing rule on 1770 crossing nets did not route),-2.0,-2.0,10.7,,0,,14908,runs/034_long_nets.rst
037,2026-12-23,9811434,lfc_cluster_revb,revision B ECO third attempt: trunks to revision A's arm trees (2696 added and moved at global route; 3149 at the final database against 2892 after the finish stage's 453 hold buffers; router clean; final netlist equivalent to the RTL; own link check passes),-116.7,-1571.5,5.7,,0,,,runs/037_revision_b_third.rst
033,2026-12-23,0650c8d,lfc_quadrant,trial (not landed): final database with the tree buffering its own wires over 100 um; skew 44.3 and 53.9 ps by edge; neighbour latches 34.2 ps; sign-off setup -12.6 ps and hold +7.2 ps; port skew 27.0 ps),0,0,0,10532,0,,38767,runs/033_skew_definition.rst
033,2026-12-23,0650c8d,lfc_quadrant,trial: tree balanced on M4's clock wire values (neighbour latches 12.9 ps after the tree and 47.4 ps final; not landed),-1.7,-4.2,0,14215,0,,38767,runs/033_skew_definition.rst
033,2026-12-23,0650c8d,lfc_quadrant,trial: tree without BUFx4 (neighbour latches 47.3 ps after the tree; stopped in detailed routing; not landed),-73.4,-440.8,0,12999,,,38767,runs/033_skew_definition.rst
035,2026-12-23,1ae0dba,lfc_quadrant,trial (not landed): final database with the repair setting registers on an early clock buffer a row; view's minimum period 840.8 ps against 871.3 ps; fold-loop paths met; worst path lane data into SRAM 1; skew check 141.0 ps; one M4 short; sign-off slack group: setup -6.8 ps on SRAM 8 into switch banks and hold -5.7 ps at FF),-7.8,-35.2,0,,1,,38767,runs/035_fold_loop.rst
035,2026-12-23,7d74574,lfc_quadrant,trial: also no separate clock-net repair after the tree (routed repair at -8.3 ps with 67 pins over limits after 23 rounds; stopped; not landed),-8.3,-44.6,-1.4,,,,38767,runs/035_fold_loop.rst
038,2026-12-23,779b6f7,lfc_quadrant,final database and sign-off slack clocks electrical (repair settings out of setup timing; ECO without clock pin moves; flow met from placement on; view minimum period 819.9 ps; sign-off setup -8.6 ps on an input path and hold met),-8.6,-17.2,0,,0,61698,37298,runs/038_repair_settings.rst
038,2026-12-23,779b6f7,lfc_cluster,final database and whole sign-off (on run 038's quadrant; flow met; sign-off setup -1.8 ps; minimum period met; slew at 44 pins; flat timing met),-1.8,-1.8,0,,0,316627,14908,runs/038_repair_settings.rst
039,2026-12-24,c830338,lfc_quadrant,final database and whole sign-off (loader and SRAM write path mends; flow met from placement on; sign-off setup and hold met and data slew met; port skew 66.5 ps and clock slew 93.5 ps open),0,0,0,,0,61698,37371,runs/039_loader_mends.rst
039,2026-12-24,c830338,lfc_cluster,final database and sign-off (flow met after detailed route; sign-off setup -6.5 ps on 2 endpoints; slew at 33 pins; IR 4.850%; drc not ended),-6.5,-10.8,0,,0,316627,14958,runs/039_loader_mends.rst
039,2026-12-24,c830338,lfc_cluster_revb,ECO on run 039's revision A (3490 added and moved by sign-off; 24 router violations; sign-off setup -97.9 ps),-97.9,-6341,0,,24,316627,,runs/039_loader_mends.rst
040,2026-12-24,989ad2b,lfc_quadrant,final database and whole sign-off (tree kept within a channel and buffered every 100 um; ECO slew repair; SIGNOFF PASS),0,0,8.8,,0,61698,37350,runs/040_tree_and_status.rst
040,2026-12-24,629bea4,lfc_cluster,final database (STATUS mend on the run 040 quadrant; routed met; ECO with a 15 ps setup margin left -38.5 ps; not signed off),-38.5,-117.8,0,,0,316627,,runs/040_tree_and_status.rst
041,2026-12-24,1467283,lfc_cluster,final database (committed flow on the run 040 quadrant; flow met; sign-off --only: setup -23.9 ps on 3 endpoints; slew at 89 pins; port skew 55.1 ps at SS),-23.9,-26.4,,,0,316627,14877,runs/041_top_relayout.rst
042,2026-12-24,6ee8213,lfc_cluster,final database and whole sign-off (crossing nets at 250 ps or more routed with free adjacent tracks; SIGNOFF OPEN; setup -3.8 ps on 7 endpoints; slew at 42 pins; port skew 55.2 ps; drc clean),-3.8,-10.7,10.0,,0,316627,14877,runs/041_top_relayout.rst
042,2026-12-24,6ee8213,lfc_cluster_revb,ECO on run 042's revision A (2882 added and moved by the ECO's count; 11 router violations at the final database; sign-off --only setup -103.2 ps on 128 endpoints),-103.2,-2789,,,11,316627,,runs/041_top_relayout.rst
043,2026-12-25,4edf99f,lfc_cluster,trial (043a): final database with one ECO round (sign-off --only: setup -19.5 ps on 4 endpoints; slew at 7 pins; port skew 21.2 ps at SS),-19.5,,11.1,,0,316627,34806,runs/043_relayout.rst
043,2026-12-25,39cb152,lfc_cluster,final database and whole sign-off (loader of commit 9e5ee43 from synthesis; ECO with a second round and threshold swaps on the final wires; setup and hold met; port skew 21.6 ps; slew at 11 pins; IR 0.954%; drc clean),3.9,0,11.1,27688,0,316627,34862,runs/043_relayout.rst
043,2026-12-25,c3d1b3e,lfc_cluster_revb,ECO on run 043's revision A (2828 added and moved by sign-off; routed clean; sign-off --only: setup -119.9 ps on 97 endpoints; port skew 62.4 ps at FF; clock slew 194.7 ps; data slew at 397 pins),-119.9,-2357,6.8,,0,316627,,runs/043_relayout.rst
044,2026-12-25,a7290a3,lfc_quadrant,rebuilt from an empty build folder (bit-identical to run 040 through final.def) and whole sign-off SIGNOFF PASS (27 checks),0,0,8.8,,0,61698,50029,runs/044_relayout.rst
044,2026-12-25,0780704,lfc_cluster,trial (044a): east band leaves split on their parent (band 25 ps later; flow setup -8.5 ps at the final database),-8.5,-8.5,11.1,,0,316627,34241,runs/044_relayout.rst
044,2026-12-25,0780704,lfc_cluster,trial (044b): as 044a with buffering in the ECO's second round (flow setup -24.7 ps; not adopted),-24.7,-124.9,11.1,,0,316627,34600,runs/044_relayout.rst
044,2026-12-25,4b59ab2,lfc_cluster,final database and whole sign-off (24 east band leaves on a copy of their parent; setup +1.1 ps and hold +11.0 ps at sign-off; port skew 18.1 ps; slew at 5 pins; drc clean; ir 'tool:' item),1.1,0,11.0,14288,0,316627,35662,runs/044_relayout.rst
044,2026-12-25,4b59ab2,lfc_cluster_revb,ECO on run 044's revision A (2640 added and moved by sign-off; routed clean; sign-off --only: setup -102.4 ps on 65 endpoints; port skew 24.4 ps at FF; clock slew 85.1 ps; data slew at 416 pins),-102.4,-2225,9.1,,0,316627,,runs/044_relayout.rst
