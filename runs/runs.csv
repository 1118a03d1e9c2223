run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
first_route,l2_slice,2d40386,place,0.0587,0.0,,,,17444
first_route,l2_slice,2d40386,cts,0.0621,0.0,0.0100,,,17667
first_route,l2_slice,2d40386,global_route,0.0513,0.0,0.0107,0,,17788
first_route,l2_slice,2d40386,route,0.0730,0.0,0.0083,0,0,17787
first_route,l2_slice,2d40386,signoff,0.0819,0.0,0.0059,0,0,17643
dense_grid,l2_slice,47ab136,place,0.0361,0.0,,,,17482
dense_grid,l2_slice,47ab136,cts,0.0592,0.0,0.0100,,,17760
dense_grid,l2_slice,47ab136,global_route,0.0406,0.0,0.0109,0,,17898
dense_grid,l2_slice,47ab136,route,0.0560,0.0,0.0090,0,0,17898
dense_grid,l2_slice,47ab136,signoff,0.0688,0.0,0.0053,0,0,17754
first_route,sumatra_l2,cc4ea3b,place,-0.0054,-0.0100,,,,268584
first_route,sumatra_l2,cc4ea3b,global_route,-0.0441,-0.1149,0.0100,0,,
first_route,sumatra_l2,cc4ea3b,route,-0.0028,-0.0031,0.0190,0,469,270667
first_route,sumatra_l2,cc4ea3b,cts,-0.0962,-0.2760,0.0100,,,269141
first_route,sumatra_l2,cc4ea3b,signoff,-0.0057,-0.0074,-0.0001,,2198,270667
control_word_tree,sumatra_l2,f3e89aa,place,-0.0763,-1.9014,,,,268484
control_word_tree,sumatra_l2,f3e89aa,cts,-0.0867,-0.3318,0.0099,,,269266
control_word_tree,sumatra_l2,f3e89aa,global_route,-0.0236,-0.0465,0.0100,12,,270613
control_word_tree,sumatra_l2,f3e89aa,route,0.0191,0.0,0.0063,12,477,270613
control_word_tree,sumatra_l2,f3e89aa,signoff,0.0112,0.0,0.0047,,,270613
pin_keepouts,sumatra_l2,e595fd9,place,-0.0763,-1.9014,,,,268484
pin_keepouts,sumatra_l2,e595fd9,cts,-0.0867,-0.3318,0.0099,,,269266
pin_keepouts,sumatra_l2,e595fd9,global_route,-0.0136,-0.0274,0.0100,0,,270618
pin_keepouts,sumatra_l2,e595fd9,route,0.0218,0.0,0.0045,0,477,270618
pin_keepouts,sumatra_l2,e595fd9,signoff,0.0131,0.0,0.0063,,5,270618
strap_spacing,sumatra_l2,1c5e4bd,place,-0.0460,-0.5350,,,,269506
strap_spacing,sumatra_l2,1c5e4bd,cts,-0.1100,-0.6916,0.0100,,,269506
strap_spacing,sumatra_l2,1c5e4bd,global_route,-0.0456,-0.0638,0.0101,1,,271451
strap_spacing,sumatra_l2,1c5e4bd,route,-0.0045,-0.0037,0.0037,0,21,271937
strap_spacing,sumatra_l2,1c5e4bd,signoff,-0.0008,,,,,271937
port_rtl_keepouts,sumatra_l2,7f98c34,place,-0.0061,-0.0061,,,,
port_rtl_keepouts,sumatra_l2,7f98c34,cts,0.0018,0.0,0.0098,,,
port_rtl_keepouts,sumatra_l2,7f98c34,global_route,0.0050,0.0,0.0100,1,,
port_rtl_keepouts,sumatra_l2,7f98c34,route,,,,,4077,
port_rtl_plain,sumatra_l2,0b5f8f1,place,-0.1452,,,,,
port_rtl_plain,sumatra_l2,0b5f8f1,cts,-0.1223,,0.0071,,,
port_rtl_plain,sumatra_l2,0b5f8f1,global_route,-0.0858,,0.0101,1,,
port_rtl_regions,sumatra_l2,0b5f8f1,place,-0.2085,,,,,
port_rtl_regions,sumatra_l2,0b5f8f1,cts,-0.1755,,0.0019,,,
slice_port_rtl,l2_slice,0b5f8f1,signoff,0.0492,0.0,0.0085,,0,
slice_inputs,l2_slice,691d57a,signoff,0.0891,0.0,0.0098,,0,
inputs,sumatra_l2,691d57a,place,0.0201,0.0,,,,268998
inputs,sumatra_l2,691d57a,cts,-0.0000,0.0,0.0100,,,
inputs,sumatra_l2,691d57a,global_route,-0.0715,,0.0100,4,,
inputs,sumatra_l2,691d57a,route,,,,0,62,
inputs,sumatra_l2,535f2b5,eco,0.0077,0.0,0.0104,,42,
side_pins,sumatra_l2,a085499,global_route,0.0128,0.0,0.0101,5,,
side_pins,sumatra_l2,a085499,route,,,,0,0,
side_pins,sumatra_l2,a085499,eco,0.0107,0.0,0.0113,,0,
south_keepouts,sumatra_l2,cc9c501,global_route,0.0116,0.0,0.0100,2,,
south_keepouts,sumatra_l2,cc9c501,route,,,,0,0,
south_keepouts,sumatra_l2,cc9c501,eco,0.0100,0.0,0.0102,,0,271975
south_keepouts,sumatra_l2,cc9c501,signoff,0.0106,0.0,0.0101,,0,271975
pin_stubs,sumatra_l2,abe48bf,global_route,0.0129,0.0,0.0100,4,,
pin_stubs,sumatra_l2,abe48bf,route,,,,0,0,
pin_stubs,sumatra_l2,abe48bf,eco,0.0098,0.0,0.0108,,0,
pin_stubs,sumatra_l2,abe48bf,signoff,0.0110,0.0,0.0102,,3,
rail_band,sumatra_l2,b17f897,global_route,0.0089,0.0,0.0101,4,,
rail_band,sumatra_l2,b17f897,route,,,,0,0,
rail_band,sumatra_l2,b17f897,eco,0.0114,0.0,0.0114,,0,
rail_band,sumatra_l2,b17f897,signoff,0.0113,0.0,0.0111,,0,
port_clock_retap,sumatra_l2,b36d5e9,cts,0.0013,0.0,0.0100,,,
port_clock_chains_b,sumatra_l2,b36d5e9,cts,0.0024,0.0,0.0098,,,
port_clock_chains_c,sumatra_l2,b36d5e9,cts,0.0003,0.0,0.0100,,,
port_clock_chains_d,sumatra_l2,b36d5e9,cts,-0.0050,-0.0248,0.0014,,,
port_clock_chains_e,sumatra_l2,b36d5e9,cts,-0.0620,-7.0341,0.0011,,,
signoff_release,sumatra_l2,1e29307,signoff,0.0110,0.0,0.0111,,0,11310
top_drc_seed2,sumatra_l2,1e29307,signoff,,,,,0,
clean_checkout_4,sumatra_l2,aaeb395,signoff,0.0110,0.0,0.0111,,0,11310
top_drc_seed3,sumatra_l2,1e29307,signoff,,,,,0,
top_drc_seed4,sumatra_l2,1e29307,signoff,,,,,0,
scan_mode_eco,sumatra_l2,cc195a0,eco,0.0114,0.0,0.0114,,,
scan_mode_slack_electrical,sumatra_l2,cc195a0,signoff,0.0110,0.0,0.0111,,,
clean_checkout_5,sumatra_l2,a6bdd1b,signoff,0.0110,0.0,0.0111,,0,11311
clock_rebuild,l2_slice,3be5d06,place,0.0180,0.0,,,,
clock_rebuild,l2_slice,3be5d06,cts,0.0421,0.0,0.0100,,,
clock_rebuild,l2_slice,3be5d06,global_route,0.0419,0.0,0.0113,2,,
clock_rebuild,l2_slice,3be5d06,route,,,,,0,
clean_checkout_6,l2_slice,3be5d06,signoff,0.0706,0.0,0.0060,,0,
clock_rebuild,sumatra_l2,3be5d06,place,0.0311,0.0,,,,
clock_rebuild,sumatra_l2,3be5d06,cts,0.0088,0.0,0.0100,,,
clock_rebuild,sumatra_l2,3be5d06,global_route,0.0154,0.0,0.0101,1,,
clock_rebuild,sumatra_l2,3be5d06,eco,0.0151,0.0,0.0101,,0,
clean_checkout_6,sumatra_l2,3be5d06,signoff,0.0028,0.0,0.0101,,0,11487
port_repairs,l2_slice,4aa84c3,place,0.0259,0.0,,,,17663
port_repairs,l2_slice,4aa84c3,cts,0.0336,0.0,0.0097,,,17905
port_repairs,l2_slice,4aa84c3,global_route,0.0640,0.0,0.0108,3,,18045
port_repairs,l2_slice,4aa84c3,eco,0.0740,0.0,0.0094,,0,
port_repairs,l2_slice,aafbbc6,signoff,0.0843,0.0,0.0092,,0,5109
port_repairs_run1,sumatra_l2,a16dd6f,place,-0.3230,-17.5004,,,,268964
port_repairs_run1,sumatra_l2,a16dd6f,cts,-0.0521,-0.4279,0.0053,,,269697
port_repairs_run1,sumatra_l2,a16dd6f,global_route,-0.0947,-13.6544,0.0072,,,271555
port_repairs_run2,sumatra_l2,288b2b6,place,-0.1070,-0.4254,,,,268968
port_repairs_run2,sumatra_l2,288b2b6,cts,0.0110,0.0,0.0100,,,269871
port_repairs_run2,sumatra_l2,288b2b6,global_route,0.0095,0.0,0.0101,,,271709
port_repairs_run2,sumatra_l2,288b2b6,eco,0.0103,0.0,0.0101,,0,
port_repairs_run3,sumatra_l2,uncommitted,place,-0.1510,-5.2432,,,,268925
port_repairs_run3,sumatra_l2,uncommitted,cts,-0.0332,-0.1862,0.0100,,,
port_repairs_run3,sumatra_l2,uncommitted,global_route,-0.0348,-1.1568,0.0100,,,
port_repairs_run3,sumatra_l2,uncommitted,eco,0.0142,0.0,0.0109,,0,
port_repairs_run4,sumatra_l2,06d698e,place,-0.0766,-1.4683,,,,268933
port_repairs_run4,sumatra_l2,06d698e,cts,-0.0660,-0.5127,0.0100,,,
port_repairs_run4,sumatra_l2,06d698e,global_route,0.0156,0.0,0.0100,,,
port_repairs_run4,sumatra_l2,06d698e,eco,0.0190,0.0,0.0123,,0,
bist_reset_slice,l2_slice,21ca207,place,0.0259,0.0,,,,17663
bist_reset_slice,l2_slice,21ca207,cts,0.0628,0.0,0.0092,,,17916
bist_reset_slice,l2_slice,21ca207,global_route,0.0547,0.0,0.0105,0,,18068
bist_reset_slice,l2_slice,21ca207,final,0.0665,0.0,0.0096,,0,18068
bist_reset_region_unbuffered,sumatra_l2,48d0f95,place,-0.3222,-7.2287,,,,
bist_reset_region_unbuffered,sumatra_l2,48d0f95,cts,-0.0502,-0.2436,0.0100,,,
bist_reset_region_unbuffered,sumatra_l2,48d0f95,final,-0.0030,-0.0032,0.0120,,0,
bist_reset_region_buffered,sumatra_l2,48d0f95+,place,-0.0455,-1.1689,,,,
bist_reset_region_buffered,sumatra_l2,48d0f95+,cts,-0.0268,-0.0268,0.0100,,,
bist_reset_region_buffered,sumatra_l2,48d0f95+,global_route,-0.1042,,,20,,
bist_reset_region_buffered_nosplit,sumatra_l2,48d0f95+,global_route,-0.0928,-10.9920,0.0039,7,,
bist_reset_region_unbuffered_box,sumatra_l2,48d0f95+,place,-0.0657,-1.6241,,,,
bist_reset_region_unbuffered_box,sumatra_l2,48d0f95+,cts,-0.0335,-0.3470,0.0100,,,
bist_reset_region_unbuffered_box,sumatra_l2,48d0f95+,global_route,-0.1045,-8.5926,-0.0126,16,,
bist_reset_top,sumatra_l2,e11ec41,place,-0.1428,-2.2723,,,,269006
bist_reset_top,sumatra_l2,e11ec41,cts,0.0145,0.0,0.0100,,,269886
bist_reset_top,sumatra_l2,e11ec41,global_route,0.0139,0.0,0.0100,2,,271044
bist_reset_top,sumatra_l2,e11ec41,eco,0.0120,0.0,0.0126,,0,271640
bist_reset_final,sumatra_l2,228a703,place,-0.0893,-0.7755,,,,268949
bist_reset_final,sumatra_l2,228a703,cts,-0.0065,-0.0065,0.0100,,,269834
bist_reset_final,sumatra_l2,228a703,global_route,0.0076,0.0,0.0102,0,,271634
bist_reset_final,sumatra_l2,228a703,eco,0.0166,0.0,0.0105,,0,272041
port_stages_slice,l2_slice,5795585,place,0.0259,0.0,,,,17663
port_stages_slice,l2_slice,5795585,cts,0.0596,0.0,0.0098,,,17910
port_stages_slice,l2_slice,5795585,global_route,0.0511,0.0,0.0110,1,,18066
port_stages_slice,l2_slice,5795585,final,0.0600,0.0,0.0082,,0,18066
port_stages_top,sumatra_l2,1b3c31c,place,-0.1272,-2.8520,,,,268969
port_stages_top,sumatra_l2,1b3c31c,cts,0.0130,0.0,0.0100,,,269354
port_stages_top,sumatra_l2,1b3c31c,global_route,0.0166,0.0,0.0100,2,,270649
port_stages_top,sumatra_l2,1b3c31c,eco,0.0104,0.0,0.0121,,0,
port_stages_outputs_tight,sumatra_l2,1b3c31c+,place,-0.0675,-1.1604,,,,268979
port_stages_outputs_tight,sumatra_l2,1b3c31c+,cts,0.0032,0.0,0.0100,,,269487
port_stages_ports_tight,sumatra_l2,1b3c31c+,place,-0.0343,-0.5927,,,,
port_stages_ports_tight,sumatra_l2,1b3c31c+,cts,-0.0036,-0.0089,0.0100,,,
port_stages_region_tight,sumatra_l2,1b3c31c+,place,-0.2451,-3.8077,,,,269109
port_stages_region_tight,sumatra_l2,1b3c31c+,cts,0.0008,0.0,0.0100,,,269901
port_stages_region,sumatra_l2,1b3c31c+,place,-0.0953,-1.7829,,,,
port_stages_region,sumatra_l2,1b3c31c+,cts,0.0013,0.0,0.0100,,,
gate_copies_parts100,sumatra_l2,1b3c31c+,cts,-0.0357,-0.1312,0.0100,,,269446
gate_copies_region_parts100,sumatra_l2,1b3c31c+,place,-0.0412,-1.2207,,,,269082
gate_copies_region_parts100,sumatra_l2,1b3c31c+,cts,0.0058,0.0,0.0099,,,269508
gate_copies_region_parts100,sumatra_l2,1b3c31c+,global_route,-0.0153,-0.0681,0.0100,3,,271088
gate_copies_region_parts100,sumatra_l2,1b3c31c+,eco,0.0115,0.0,0.0114,,0,
gate_copies_region_least12,sumatra_l2,1b3c31c+,cts,0.0000,0.0,0.0100,,,269863
gate_copies_region_parts100_slvt,sumatra_l2,1b3c31c+,cts,0.0046,0.0,0.0100,,,269489
gate_copies_region_parts60_slvt,sumatra_l2,6563ab9,cts,0.0026,0.0,0.0100,,,269574
gate_copies_top,sumatra_l2,a8feb4e,place,-0.0444,-0.2164,,,,269062
gate_copies_top,sumatra_l2,a8feb4e,cts,0.0046,0.0,0.0100,,,269562
gate_copies_top,sumatra_l2,a8feb4e,global_route,-0.0062,-0.0089,0.0102,4,,270985
gate_copies_top,sumatra_l2,a8feb4e,eco,0.0034,0.0,0.0120,,0,
