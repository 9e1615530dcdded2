# Table of runs, a row for each run record and level. Rows up to the top's row of record 06 are typed in from the run records (runs 03 and 05 ran no layout); from the partition's row of record 06 on, every row is written by scripts/run_row.py from the level's build folder, except rows whose note begins with 'typed from the logs' (runs whose build was overwritten).
# A blank field does not apply at the stage reached, and "not recorded" marks a figure that the record does not give. Slacks are the worst over the modes, setup at SS and hold at FF.
record,level,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,groute_overflow,router_drc,die_area_um2,design_area_um2,utilization_pct,cells,note
01,vrc_part,7942e7a,synth,,,,,,,,,74073,four lanes
01,vrc_top,7942e7a,synth,,,,,,,,,26446,four lanes
01,vrc_part,not recorded,synth,,,,,,,,,58633,three lanes
01,vrc_top,not recorded,synth,,,,,,,,,26092,three lanes
02,vrc_part,8e631bb,place,-80.4,not recorded,,,,not recorded,18096,63,not recorded,worst path to scan_out; 218.9 x 131.5 um at first placement
02,vrc_top,8e631bb,place,32.0,0.0,,,,146430.0,not recorded,not recorded,not recorded,die 450.0 x 325.4 um
02,vrc_part,258e7a1,gds,34.2,0.0,4.7,0,0,not recorded,not recorded,not recorded,68642,SLVT 9.8%
02,vrc_top,258e7a1,gds,44.7,0.0,1.5,0,0,not recorded,not recorded,not recorded,31637,SLVT 10.9%; ports without buffers
04,vrc_top,85dab0d,final,61.6,0.0,6.6,0,0,not recorded,not recorded,not recorded,34071,worst setup in capture; SLVT 7.9%
06,vrc_top,6d9fc34,gds,85.5,0.0,6.6,not recorded,not recorded,146521,not recorded,not recorded,not recorded,setup of func only; sign-off setup +74.7 and hold +6.6 ps
06,vrc_part,6d9fc34,gds,34.2,0.0,4.7,0,0,28815.9,18659,65,68642,"layout of run 02, every stage up to date; scripts/run_row.py; timing of final"
07,vrc_top,2ddb790,gds,72.8,0.0,7.8,0,0,146521.4,123439,85,33245,rebuilt from the power grid stage; scripts/run_row.py; timing of final
09,vrc_part,f822e05,gds,28.3,0.0,1.5,0,0,29645.6,18678,64,68103,first run on the 62% outline; sign-off electrical failed (scan_en tree slew); scripts/run_row.py; timing of final
09,vrc_top,f822e05,gds,49.1,0.0,8.2,0,0,150324.2,126782,85,33340,first run on the 62% outline; scripts/run_row.py; timing of final
09,vrc_part,998fade,gds,28.3,0.0,8.8,0,0,29645.6,not recorded,not recorded,not recorded,"typed from the logs; hold repair after routing put in 1,536 hold buffers; taken back"
09,vrc_top,998fade,route,not recorded,not recorded,not recorded,0,37478,150324.2,not recorded,not recorded,not recorded,"typed from the logs; setup repair at global route inserted 5,656 buffers; extraction refused the layout"
09,vrc_top,8977cf8,route,not recorded,not recorded,not recorded,0,not recorded,150324.2,not recorded,not recorded,not recorded,"typed from the logs; with the partition slew repair of dd99071 in the working tree; setup repair at global route inserted 5,611 buffers; extraction refused the layout (2,303 faults)"
09,vrc_part,dd99071,gds,28.3,0.0,1.5,0,0,29645.6,18678,64,68104,slew repair after routing; scripts/run_row.py; timing of final
09,vrc_part,894e249,gds,28.3,0.0,1.5,0,0,29645.6,18678,64,68104,clean make signoff from a fresh clone; scripts/run_row.py; timing of final
09,vrc_top,894e249,gds,31.0,0.0,7.3,0,0,150324.2,126768,85,33312,clean make signoff from a fresh clone; scripts/run_row.py; timing of final
10,vrc_top,58eea91 edited 1,final,-51.8,-68.9,6.2,not recorded,0,150324.2,not recorded,not recorded,not recorded,"typed from the logs; working tree with the macro gap and the centre buffer held on the bar; route-stage slew repair left fill_data[195] behind weak RVT buffers"
10,vrc_top,58eea91 edited 2,final,-59.7,-84.8,9.8,not recorded,0,150324.2,not recorded,not recorded,not recorded,"typed from the logs; setup sizing after the slew repair ran with scan_en free and chased -6,471 ps scan_en paths"
10,vrc_top,58eea91 edited 3,final,-24.4,-24.4,6.2,not recorded,0,150324.2,not recorded,not recorded,not recorded,"typed from the logs; setup sizing with scan_en held saw no miss on the estimates; the extracted wires failed"
10,vrc_top,66a6ffd,final,11.7,0.0,6.2,2,0,150324.2,126794,85,33748,sizing on the extracted wires after the second detailed route; flow files as in 66a6ffd; scripts/run_row.py; timing of final
10,vrc_part,66a6ffd,gds,28.3,0.0,1.5,0,0,29645.6,18678,64,68104,clean make signoff from a fresh clone; scripts/run_row.py; timing of final
10,vrc_top,66a6ffd,gds,11.7,0.0,6.2,2,0,150324.2,126794,85,33748,clean make signoff from a fresh clone; scripts/run_row.py; timing of final
11,vrc_top_eco1,caf0a3d,final,11.7,0.0,6.2,,0,150324.2,126803,85,33876,typed from the logs of the ECO stage (scripts/run_row.py follows a level from its netlist and the ECO starts from the release database); trial round on a scratch copy of the release top; timing of final
11,vrc_part,d8c3dfa,gds,28.3,0.0,1.5,0,0,29645.6,18678,64,68104,clean make signoff from a fresh clone; scripts/run_row.py; timing of final
11,vrc_top,d8c3dfa,gds,11.7,0.0,6.2,2,0,150324.2,126794,85,33748,clean make signoff from a fresh clone; scripts/run_row.py; timing of final
11,vrc_top_eco1,d8c3dfa,gds,11.7,0.0,6.2,,0,150324.2,126803,85,33876,typed from the logs of the ECO stage (scripts/run_row.py follows a level from its netlist and the ECO starts from the release database); clean make signoff from a fresh clone; timing of final
12,vrc_part_1100,14cda5c,gds,33.3,0.0,5.4,0,0,29645.6,18667,63,68963,"first grade build at 0.909 ns, leakage price 0.1; the second build from da46a71 gave the same DEF; scripts/run_row.py; timing of final"
12,vrc_top_1100,14cda5c,gds,11.0,0.0,8.6,0,0,150324.2,126834,85,33634,"first grade build at 0.909 ns, leakage price 0.1; the second build from da46a71 gave the same DEF; scripts/run_row.py; timing of final"
12,vrc_part_1100,da46a71,gds,33.3,0.0,5.4,0,0,29645.6,18667,63,68963,"clean make signoff from a fresh clone (killed by the out-of-memory killer in the third sign-off run, then finished by hand in the same build); scripts/run_row.py; timing of final"
12,vrc_top_1100,da46a71,gds,11.0,0.0,8.6,0,0,150324.2,126834,85,33634,"clean make signoff from a fresh clone (killed by the out-of-memory killer in the third sign-off run, then finished by hand in the same build); scripts/run_row.py; timing of final"
12,vrc_part,da46a71,gds,28.3,0.0,1.5,0,0,29645.6,18678,64,68104,clean make signoff from a fresh clone; DEF equal to run 11's; scripts/run_row.py; timing of final
12,vrc_top,da46a71,gds,11.7,0.0,6.2,2,0,150324.2,126794,85,33748,clean make signoff from a fresh clone; DEF equal to run 11's; scripts/run_row.py; timing of final
12,vrc_part,f421fbd,gds,28.3,0.0,1.5,0,0,29645.6,18678,64,68104,"uninterrupted clean make signoff of the five configurations from a fresh clone, 9,982 s; DEF equal to the working build's; scripts/run_row.py; timing of final"
12,vrc_top,f421fbd,gds,11.7,0.0,6.2,2,0,150324.2,126794,85,33748,"uninterrupted clean make signoff of the five configurations from a fresh clone, 9,982 s; DEF equal to the working build's; scripts/run_row.py; timing of final"
12,vrc_part_1100,f421fbd,gds,33.3,0.0,5.4,0,0,29645.6,18667,63,68963,"uninterrupted clean make signoff of the five configurations from a fresh clone, 9,982 s; DEF equal to the working build's; scripts/run_row.py; timing of final"
12,vrc_top_1100,f421fbd,gds,11.0,0.0,8.6,0,0,150324.2,126834,85,33634,"uninterrupted clean make signoff of the five configurations from a fresh clone, 9,982 s; DEF equal to the working build's; scripts/run_row.py; timing of final"
