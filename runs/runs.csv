run,record,stage,H,synth_cells,placed_cells,core_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,gp_overflow_tiles,drc,ir_vdd_pct,ir_vss_pct,note
synth_h1,Choice of H from the first synthesis,synth,1,53146,,,,,,,,,,,first synthesis for the choice of H
synth_h2,Choice of H from the first synthesis,synth,2,72446,,,,,,,,,,,first synthesis for the choice of H
synth_h3,Choice of H from the first synthesis,synth,3,92678,,,,,,,,,,,first synthesis for the choice of H
development,Flow development run,detailed place,2,72446,,28121,54.0,-39.5,-276.6,18.6,75,not run,not run,not run,scratch run of the floorplan scripts
run1,First placement at H = 2,detailed place,2,72093,71760,28014,54.0,-81.2,-3451.4,17.8,41,not run,4.19,4.66,row under the keep-out unpowered
run2,Second placement at H = 2,detailed place,2,73259,72528,28328,54.0,-39.6,-437.9,17.3,48,not run,2.99,3.16,VSS drop over 3%
run3,Grid runs at H = 2,detailed place,2,75699,75203,28994,54.1,-77.1,-1230.3,17.5,71,not run,1.10,1.06,M5 straps at 2.7 um
run4,Grid runs at H = 2,detailed place,2,75870,76526,29070,54.0,-135.3,-9357.7,12.0,35,not run,2.99,2.82,newer RTL on the same grid
run5,Grid runs at H = 2,detailed place,2,75870,76526,29070,54.0,-135.3,-9357.7,12.0,54,not run,2.63,2.31,M7 straps at 5.4 um
run6,Placement with the carry-save requantizer,detailed place,2,73098,71921,28644,54.0,-13.3,-50.7,17.1,91,not run,2.02,2.13,first run through CI from a clean clone
run7a,First route attempt,detailed route (stopped),2,73098,71921,28644,54.0,0.02,0.0,4.2,0,not run,not run,not run,DRT-0255 at bank pins off the M4 tracks; setup and hold after global route repair
run7b,First route attempt,detailed route (stopped),2,73098,,28644,54.0,0.04,0.0,10.0,0,not run,not run,not run,M5 straps moved from the bank pin edges; same DRT-0255
run7,First route attempt,GDS,2,73098,79489,28644,57.1,13.9,0.0,3.6,0,0,0.52,0.66,sign-off figures; SLVT 2.0%; insertion 293.5 ps and skew 73.8 ps at SS
run7r,Sign-off from a fresh clone,GDS,2,73098,79489,28644,57.1,13.9,0.0,3.6,0,0,0.52,0.66,run 7 rebuilt by make signoff in a fresh clone; equal netlist and DEF; SIGNOFF PASS and 22 of 22 own steps
run8,Sign-off of run 8,GDS,2,73098,79560,28644,57.1,9.1,0.0,2.6,0,0,0.52,0.66,scan buffers at the ports; worst output transition 77.1 ps at SS; insertion 294.0 ps and skew 74.1 ps at SS; 6001 hold buffers
run8r,Sign-off of run 8,GDS,2,73098,79560,28644,57.1,9.1,0.0,2.6,0,0,0.52,0.66,run 8 rebuilt by make signoff in a fresh clone of 21ef071; equal netlist and DEF; steps again at 0fc8634: SIGNOFF PASS and 0 of 28 own steps failed
run9,Release 1.1,GDS,2,59126,60137,25218,56,1.5,0.0,0.0,0,0,0.49,0.48,first build of the 1.1 RTL; chains by clock leaf; write data hold multicycle; 1231 hold buffers; skew 101.3 ps at SS and 85.4 ps at TT over 80; 26 scan enable pins at 330 ps over 320
run10,Release 1.1,GDS,2,59126,60002,25218,56,1.9,,,0,0,,,early clk leaves delayed by one buffer on placement estimates; SRAM clocks two levels up; 955 hold buffers; skew 97.3 ps at SS and 84.3 ps at TT over 80; flow figures only (its build folder was lost before its sign-off record was complete)
run11,Release 1.1,GDS,2,59126,60002,25218,56,4.3,0.0,2.4,0,0,0.48,0.48,run 10's routing with the clock skew ECO (438 threshold voltage swaps); skew 69.7 ps at SS; signoff run --record: SIGNOFF PASS
run11r,Release 1.1,GDS,2,59126,60002,25218,56,4.3,0.0,2.4,0,0,0.48,0.48,run 11 rebuilt by make signoff in a fresh clone of 61c70e0 with an empty build folder; same 438 ECO swaps; SIGNOFF PASS and 0 of 29 own steps failed; --release passed with the lock compared
run12,Release 1.2,GDS,2,59126,60265,25218,56,6.0,0.0,6.8,0,0,0.46,0.47,port buffers beside their pins (krn_ready 68.5 ps at SS); hold ECO after the clock ECO (350 swaps): 181 buffers; hold +6.8 ps at FF; built in a working folder; signoff run --record: SIGNOFF PASS; its fresh-clone rebuild is run12r
run12r,Release 1.2,GDS,2,59126,60265,25218,56,6.0,0.0,6.8,0,0,0.46,0.47,run 12 rebuilt by make signoff in a fresh clone of 0f0562b with an empty build folder in 172 min; netlist and DEF identical to run 12's; SIGNOFF PASS and 0 of 37 steps failed; --release passed with the lock compared
run8p,Release 1.2,GDS,2,73098,79560,28644,,,,,,,,,clone of 0fc8634 routed again from its global route after a detailed route stopped for memory; signoff run --only power: 79.32 mW at TT against run 8's 79.29 mW; power by group and drop at SS (0.74% VDD and 0.73% VSS) for the release 1.2 record; no full sign-off run
run12k,Release 1.2,GDS,2,59126,60265,25218,56,6.0,0.0,6.8,0,0,0.46,0.47,run 12 rebuilt by make signoff in the working checkout at 4737b43 with an empty build folder in 158 min; views identical to run 12's; the routed check's new keep-out items passed on 6_final.odb; SIGNOFF PASS (30 passed with the lock) and 0 of 38 steps failed
