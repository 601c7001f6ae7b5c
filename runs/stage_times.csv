build,commit,stage,seconds,peak_gb
fifth,f9c92d8,1_synth,154,0.9
fifth,f9c92d8,2_floorplan,18,0.6
fifth,f9c92d8,3_place,606,1.1
fifth,f9c92d8,4_scan,160,1.5
fifth,f9c92d8,5_cts,905,2.1
fifth,f9c92d8,6_grt_slow,1089,2.5
fifth,39f3186,6_grt,822,2.5
fifth,39f3186,6_route,5070,36.1
sixth,492844b,1_synth,75,0.9
sixth,492844b,2_floorplan,12,0.7
sixth,492844b,3_place,221,1.2
sixth,492844b,4_scan,54,1.6
sixth,492844b,5_cts,323,2.1
sixth,e8fcc2e,6_grt_slow,396,2.6
sixth,e8fcc2e,6_grt_fast,355,2.6
sixth,e8fcc2e,6_grt_setup,224,2.6
sixth,e8fcc2e,6_grt,569,2.6
sixth,b796d43,6_route,1725,36.1
sixth,01e9a07,6_eco_parasitics,39,0.5
sixth,01e9a07,6_eco_slow,92,2.2
sixth,01e9a07,6_eco_fast,71,2.2
sixth,01e9a07,6_eco,1201,36.2
sixth,01e9a07,6_eco_clean,1166,36.2
sixth,01e9a07,6_final,168,3.9
sixth,01e9a07,6_gds,16,1.2
sixth,01e9a07,6_image,9,1.0
sixth,01e9a07,views_ss,86,2.3
sixth,01e9a07,views_tt,62,1.9
sixth,01e9a07,views_ff,61,1.9
sixth,01e9a07,views_func,52,1.9
sixth,01e9a07,views_shift,42,1.7
sixth,01e9a07,views_capture,58,1.9
sixth,01e9a07,views_mbist,52,1.9
sixth,01e9a07,signoff_run,1902,12.7
sixth-first-eco,7ec7742,6_eco_parasitics,34,0.5
sixth-first-eco,7ec7742,6_eco_slow,86,2.2
sixth-first-eco,7ec7742,6_eco_fast,69,2.2
sixth-first-eco,7ec7742,6_eco,1082,36.3
sixth-first-eco,7ec7742,6_eco_clean,1175,36.6
sixth-first-eco,7ec7742,signoff_run,1806,12.5
release_1_0_1,df76694,1_synth,82,0.9
release_1_0_1,df76694,2_floorplan,13,0.7
release_1_0_1,df76694,3_place,358,1.2
release_1_0_1,df76694,4_scan,63,1.6
release_1_0_1,df76694,5_cts,376,2.1
release_1_0_1,df76694,6_grt_slow,464,2.6
release_1_0_1,df76694,6_grt_fast,480,2.6
release_1_0_1,df76694,6_grt_setup,241,2.6
release_1_0_1,df76694,6_grt,789,2.6
release_1_0_1,df76694,6_route,2165,36.1
release_1_0_1,df76694,6_eco_parasitics,50,0.5
release_1_0_1,df76694,6_eco_slow,117,2.2
release_1_0_1,df76694,6_eco_fast,85,2.2
release_1_0_1,df76694,6_eco,1278,36.3
release_1_0_1,df76694,6_eco_clean,1462,36.6
release_1_0_1,df76694,6_final,211,3.9
release_1_0_1,df76694,6_gds,17,1.2
release_1_0_1,df76694,6_image,10,1.0
release_1_0_1,df76694,views_func_ss,724,2.4
release_1_0_1,df76694,views_func_tt,738,1.9
release_1_0_1,df76694,views_func_ff,746,1.9
release_1_0_1,df76694,views_shift_tt,819,2.0
release_1_0_1,df76694,views_shift_ss,834,2.0
release_1_0_1,df76694,views_shift_ff,848,2.0
release_1_0_1,df76694,views_capture_ss,690,1.9
release_1_0_1,df76694,views_capture_tt,706,2.0
release_1_0_1,df76694,views_capture_ff,702,1.9
release_1_0_1,df76694,views_mbist_ss,614,1.9
release_1_0_1,df76694,views_mbist_tt,618,1.9
release_1_0_1,df76694,views_func,78,1.9
release_1_0_1,df76694,views_shift,58,1.7
release_1_0_1,df76694,views_mbist_ff,662,1.9
release_1_0_1,df76694,views_capture,71,1.9
release_1_0_1,df76694,views_mbist,71,1.9
release_1_0_1,df76694,views_release_1_0_tt,70,1.9
release_1_0_1,df76694,views_release_1_0_ss,72,1.9
release_1_0_1,df76694,views_release_1_0_ff,73,1.9
release_1_0_1,df76694,signoff_run,2292,10.9
release_1_1,52393e1,1_synth,68,0.9
release_1_1,52393e1,2_floorplan,10,0.7
release_1_1,52393e1,3_place,233,1.2
release_1_1,52393e1,4_scan,53,1.6
release_1_1,52393e1,5_cts,340,2.1
release_1_1,52393e1,6_grt_slow,474,2.6
release_1_1,52393e1,6_grt_fast,537,2.6
release_1_1,52393e1,6_grt_setup,232,2.6
release_1_1,52393e1,6_grt,998,2.6
release_1_1,52393e1,6_route,2157,36.5
release_1_1,52393e1,6_eco_parasitics,44,0.5
release_1_1,52393e1,6_eco_slow,107,2.2
release_1_1,52393e1,6_eco_fast,90,2.2
release_1_1,52393e1,6_eco,1245,36.7
release_1_1,52393e1,6_eco_clean,1114,36.1
release_1_1,52393e1,6_final,173,3.9
release_1_1,52393e1,6_gds,16,1.2
release_1_1,52393e1,6_image,10,1.0
release_1_1,52393e1,views_func_ss,557,2.4
release_1_1,52393e1,views_func_tt,563,1.9
release_1_1,52393e1,views_func_ff,589,1.9
release_1_1,52393e1,views_shift_ss,678,2.0
release_1_1,52393e1,views_shift_tt,687,2.0
release_1_1,52393e1,views_shift_ff,697,2.0
release_1_1,52393e1,views_capture_ss,514,2.0
release_1_1,52393e1,views_capture_tt,527,2.0
release_1_1,52393e1,views_capture_ff,533,2.0
release_1_1,52393e1,views_mbist_ss,469,1.9
release_1_1,52393e1,views_mbist_tt,497,1.9
release_1_1,52393e1,views_func,67,1.9
release_1_1,52393e1,views_shift,50,1.7
release_1_1,52393e1,views_capture,63,1.9
release_1_1,52393e1,views_mbist_ff,535,1.9
release_1_1,52393e1,views_mbist,57,1.9
release_1_1,52393e1,views_release_1_0_tt,64,1.9
release_1_1,52393e1,views_release_1_0_ss,65,1.9
release_1_1,52393e1,views_release_1_0_ff,65,1.9
release_1_1,52393e1,signoff_run,1809,10.6
release_1_1,52393e1,eco1_1_synth,69,0.9
release_1_1,4b34bff,eco1_first_6_eco1_edit,33,1.8
release_1_1,4b34bff,eco1_first_6_eco_parasitics,39,0.7
release_1_1,4b34bff,eco1_first_6_eco_slow,105,2.4
release_1_1,4b34bff,eco1_first_6_eco_fast,81,2.4
release_1_1,4b34bff,eco1_first_6_eco,2708,37.4
release_1_1,4b34bff,eco1_6_eco_parasitics,47,0.7
release_1_1,4b34bff,eco1_6_eco_slow,116,2.4
release_1_1,4b34bff,eco1_6_eco_fast,80,2.4
release_1_1,4b34bff,eco1_6_eco,2418,36.8
release_1_1,4b34bff,eco1_6_eco_clean,1275,36.9
release_1_1,4b34bff,eco1_6_final,182,3.9
release_1_1,4b34bff,eco1_6_gds,16,1.2
release_1_1,4b34bff,eco1_6_image,9,1.0
release_1_1_second,a8f0e01,1_synth,85,0.9
release_1_1_second,a8f0e01,2_floorplan,11,0.7
release_1_1_second,a8f0e01,3_place,255,1.2
release_1_1_second,a8f0e01,4_scan,65,1.6
release_1_1_second,a8f0e01,5_cts,406,2.1
release_1_1_second,a8f0e01,6_grt_slow,543,2.6
release_1_1_second,a8f0e01,6_grt_fast,551,2.6
release_1_1_second,a8f0e01,6_grt_setup,271,2.6
release_1_1_second,a8f0e01,6_grt,1056,2.6
release_1_1_second,a8f0e01,6_route,2309,36.2
release_1_1_second,a8f0e01,6_eco_parasitics,48,0.5
release_1_1_second,a8f0e01,6_eco_slow,115,2.2
release_1_1_second,a8f0e01,6_eco_fast,88,2.2
release_1_1_second,a8f0e01,6_eco,1421,36.4
release_1_1_second,a8f0e01,6_eco_clean,1231,36.2
release_1_1_second,a8f0e01,6_final,169,3.9
release_1_1_second,a8f0e01,6_gds,15,1.2
release_1_1_second,a8f0e01,6_image,8,1.0
release_1_1_second,a8f0e01,views_shift,54,1.7
release_1_1_second,a8f0e01,views_func,65,1.9
release_1_1_second,a8f0e01,views_capture,69,1.9
release_1_1_second,a8f0e01,views_mbist,56,1.8
release_1_1_second,a8f0e01,views_func_ss,608,2.4
release_1_1_second,a8f0e01,views_func_tt,619,1.9
release_1_1_second,a8f0e01,views_func_ff,631,1.9
release_1_1_second,a8f0e01,views_shift_ss,693,2.0
release_1_1_second,a8f0e01,views_shift_tt,688,2.0
release_1_1_second,a8f0e01,views_shift_ff,690,2.0
release_1_1_second,a8f0e01,views_capture_ss,570,1.9
release_1_1_second,a8f0e01,views_capture_tt,577,2.0
release_1_1_second,a8f0e01,views_capture_ff,600,1.9
release_1_1_second,a8f0e01,views_mbist_ss,533,1.9
release_1_1_second,a8f0e01,views_mbist_tt,538,1.9
release_1_1_second,a8f0e01,views_mbist_ff,544,1.9
release_1_1_second,a8f0e01,views_release_1_0_ss,69,1.9
release_1_1_second,a8f0e01,views_release_1_0_ff,71,1.9
release_1_1_second,a8f0e01,views_release_1_0_tt,72,1.9
release_1_1_second,a8f0e01,signoff_run,1953,10.3
release_1_1_second,a8f0e01,eco1_1_synth,76,0.9
release_1_1_second,a8f0e01,eco1_first_6_eco1_edit,32,1.8
release_1_1_second,a8f0e01,eco1_first_6_eco_parasitics,39,0.7
release_1_1_second,a8f0e01,eco1_first_6_eco_slow,94,2.4
release_1_1_second,a8f0e01,eco1_first_6_eco_fast,71,2.4
release_1_1_second,a8f0e01,eco1_first_6_eco,2412,36.9
release_1_1_second,a8f0e01,eco1_6_eco_parasitics,40,0.7
release_1_1_second,a8f0e01,eco1_6_eco_slow,106,2.4
release_1_1_second,a8f0e01,eco1_6_eco_fast,78,2.4
release_1_1_second,a8f0e01,eco1_6_eco,2303,36.7
release_1_1_second,a8f0e01,eco1_6_eco_clean,1219,36.4
release_1_1_second,a8f0e01,eco1_6_final,170,3.9
release_1_1_second,a8f0e01,eco1_6_gds,15,1.2
release_1_1_second,a8f0e01,eco1_6_image,8,1.0
release_1_1_second,7264451,eco1_views_func_ss,553,2.4
release_1_1_second,7264451,eco1_views_func_tt,556,1.9
release_1_1_second,7264451,eco1_views_func_ff,564,2.0
release_1_1_second,7264451,eco1_views_shift_ss,587,2.0
release_1_1_second,7264451,eco1_views_shift_tt,591,2.0
release_1_1_second,7264451,eco1_views_shift_ff,612,2.0
release_1_1_second,7264451,eco1_views_capture_ss,651,1.9
release_1_1_second,7264451,eco1_views_capture_tt,671,1.9
release_1_1_second,7264451,eco1_views_capture_ff,685,1.9
release_1_1_second,7264451,eco1_views_mbist_ss,620,1.9
release_1_1_second,7264451,eco1_views_mbist_tt,622,1.9
release_1_1_second,7264451,eco1_views_func,66,1.9
release_1_1_second,7264451,eco1_views_mbist_ff,630,1.9
release_1_1_second,7264451,eco1_views_shift,52,1.7
release_1_1_second,7264451,eco1_views_capture,65,1.9
release_1_1_second,7264451,eco1_views_mbist,61,1.9
release_1_1_second,7264451,eco1_signoff_run,2233,13.7
release_1_1_third,0ce0a9e,1_synth,94,0.9
release_1_1_third,0ce0a9e,2_floorplan,14,0.7
release_1_1_third,0ce0a9e,3_place,287,1.2
release_1_1_third,0ce0a9e,4_scan,68,1.6
release_1_1_third,0ce0a9e,5_cts,395,2.1
release_1_1_third,0ce0a9e,6_grt_slow,536,2.6
release_1_1_third,0ce0a9e,6_grt_fast,554,2.6
release_1_1_third,0ce0a9e,6_grt_setup,273,2.6
release_1_1_third,0ce0a9e,6_grt,958,2.6
release_1_1_third,0ce0a9e,6_route,2291,36.2
release_1_1_third,0ce0a9e,6_eco_parasitics,48,0.5
release_1_1_third,0ce0a9e,6_eco_slow,119,2.2
release_1_1_third,0ce0a9e,6_eco_fast,84,2.2
release_1_1_third,0ce0a9e,6_eco,1506,36.8
release_1_1_third,0ce0a9e,6_eco_clean,1475,36.7
release_1_1_third,0ce0a9e,6_final,220,3.9
release_1_1_third,0ce0a9e,6_gds,22,1.2
release_1_1_third,0ce0a9e,6_image,15,1.0
release_1_1_third,0ce0a9e,views_func_ss,809,2.4
release_1_1_third,0ce0a9e,views_func_tt,820,1.9
release_1_1_third,0ce0a9e,views_func_ff,847,1.9
release_1_1_third,0ce0a9e,views_shift_ss,834,2.0
release_1_1_third,0ce0a9e,views_shift_tt,830,2.0
release_1_1_third,0ce0a9e,views_shift_ff,855,2.0
release_1_1_third,0ce0a9e,views_capture_ss,708,2.0
release_1_1_third,0ce0a9e,views_capture_tt,737,2.0
release_1_1_third,0ce0a9e,signoff_run,2394,11.0
release_1_1_third,0ce0a9e,views_capture_ff,728,1.9
release_1_1_third,0ce0a9e,views_mbist_ss,693,1.9
release_1_1_third,0ce0a9e,views_mbist_tt,721,1.9
release_1_1_third,0ce0a9e,views_func,76,1.9
release_1_1_third,0ce0a9e,views_mbist_ff,733,1.9
release_1_1_third,0ce0a9e,views_shift,60,1.7
release_1_1_third,0ce0a9e,views_capture,76,1.9
release_1_1_third,0ce0a9e,views_mbist,67,1.9
release_1_1_third,0ce0a9e,views_release_1_0_ss,79,1.9
release_1_1_third,0ce0a9e,views_release_1_0_ff,80,1.9
release_1_1_third,0ce0a9e,views_release_1_0_tt,82,1.9
release_1_1_third,0ce0a9e,eco1_1_synth,85,0.9
release_1_1_third,0ce0a9e,eco1_first_6_eco1_edit,38,1.8
release_1_1_third,0ce0a9e,eco1_first_6_eco_parasitics,48,0.7
release_1_1_third,0ce0a9e,eco1_first_6_eco_slow,117,2.4
release_1_1_third,0ce0a9e,eco1_first_6_eco_fast,99,2.4
release_1_1_third,0ce0a9e,eco1_first_6_eco,2530,37.1
release_1_1_third,0ce0a9e,eco1_6_eco_parasitics,47,0.7
release_1_1_third,0ce0a9e,eco1_6_eco_slow,108,2.4
release_1_1_third,0ce0a9e,eco1_6_eco_fast,85,2.4
release_1_1_third,0ce0a9e,eco1_6_eco,2334,37.1
release_1_1_third,0ce0a9e,eco1_6_eco_clean,1124,36.4
release_1_1_third,0ce0a9e,eco1_6_final,163,3.9
release_1_1_third,0ce0a9e,eco1_6_gds,16,1.2
release_1_1_third,0ce0a9e,eco1_6_image,8,1.0
release_1_1_third,0ce0a9e,eco1_views_func_ss,525,2.4
release_1_1_third,0ce0a9e,eco1_views_func_tt,537,1.9
release_1_1_third,0ce0a9e,eco1_views_func_ff,549,1.9
release_1_1_third,0ce0a9e,eco1_views_shift_ss,605,2.0
release_1_1_third,0ce0a9e,eco1_views_shift_tt,617,2.0
release_1_1_third,0ce0a9e,eco1_views_shift_ff,643,2.0
release_1_1_third,0ce0a9e,eco1_views_capture_ss,671,1.9
release_1_1_third,0ce0a9e,eco1_views_capture_tt,671,2.0
release_1_1_third,0ce0a9e,eco1_views_capture_ff,696,1.9
release_1_1_third,0ce0a9e,eco1_signoff_run,2297,13.1
release_1_1_third,0ce0a9e,eco1_views_mbist_ss,553,1.9
release_1_1_third,0ce0a9e,eco1_views_mbist_tt,549,1.9
release_1_1_third,0ce0a9e,eco1_views_func,63,1.9
release_1_1_third,0ce0a9e,eco1_views_shift,53,1.7
release_1_1_third,0ce0a9e,eco1_views_mbist_ff,563,1.9
release_1_1_third,0ce0a9e,eco1_views_capture,67,1.9
release_1_1_third,0ce0a9e,eco1_views_mbist,63,1.9
release_1_2,b692028,1_synth,161,0.9
release_1_2,b692028,2_floorplan,26,0.7
release_1_2,b692028,3_place,737,1.2
release_1_2,b692028,4_scan,121,1.6
release_1_2,b692028,5_cts,881,2.2
release_1_2,b692028,6_grt_slow,1656,2.6
release_1_2,b692028,6_grt_fast,1758,2.7
release_1_2,b692028,6_grt_setup,1122,2.7
release_1_2,b692028,6_grt,1734,2.7
release_1_2,b692028,6_route,4403,36.7
release_1_2,b692028,6_eco_parasitics,62,0.6
release_1_2,b692028,6_eco_slow,164,2.3
release_1_2,b692028,6_eco_fast,111,2.2
release_1_2,a544adb,6_eco,5742,37.7
release_1_2,a544adb,6_eco_clean,3660,37.6
release_1_2,a544adb,6_final,379,4.0
release_1_2,a544adb,6_gds,38,1.2
release_1_2,a544adb,6_image,22,1.0
release_1_2,a544adb,views_func_ss,1474,2.4
release_1_2,a544adb,views_func_tt,1470,2.0
release_1_2,a544adb,views_func_ff,1486,2.0
release_1_2,a544adb,views_shift_ss,1417,2.0
release_1_2,a544adb,views_shift_tt,1426,2.0
release_1_2,a544adb,views_shift_ff,1436,2.0
release_1_2,a544adb,views_capture_ss,1188,2.0
release_1_2,a544adb,views_capture_tt,1191,2.0
release_1_2,a544adb,views_capture_ff,1205,2.0
release_1_2,a544adb,views_mbist_ss,1085,2.0
release_1_2,a544adb,views_mbist_tt,1092,2.0
release_1_2,a544adb,views_mbist_ff,1096,2.0
release_1_2,a544adb,views_func,111,2.0
release_1_2,a544adb,views_shift,120,1.9
release_1_2,a544adb,views_capture,136,2.0
release_1_2,a544adb,views_mbist,121,1.9
release_1_2,a544adb,signoff_run,5707,10.3
release_1_2_second,747d2fe,1_synth,135,0.9
release_1_2_second,747d2fe,2_floorplan,17,0.7
release_1_2_second,747d2fe,3_place,474,1.2
release_1_2_second,747d2fe,4_scan,143,1.6
release_1_2_second,747d2fe,5_cts,889,2.3
release_1_2_second,747d2fe,6_grt_slow,1682,2.7
release_1_2_second,747d2fe,6_grt_fast,831,2.7
release_1_2_second,747d2fe,6_grt_setup,860,2.7
release_1_2_second,747d2fe,6_grt,1676,2.8
release_1_2_second,747d2fe,6_route,5140,37.0
release_1_2_second,32e1cda,6_eco_parasitics,97,0.6
release_1_2_second,32e1cda,6_eco_slow,265,2.4
release_1_2_second,32e1cda,6_eco_fast,160,2.3
release_1_2_second,32e1cda,6_eco,8909,37.7
release_1_2_second,32e1cda,6_eco_clean,3231,37.0
release_1_2_second,32e1cda,6_final,360,4.1
release_1_2_second,32e1cda,6_gds,35,1.2
release_1_2_second,32e1cda,6_image,18,1.0
release_1_2_third,cc9b6fc,1_synth,122,1.0
release_1_2_third,cc9b6fc,2_floorplan,20,0.7
release_1_2_third,cc9b6fc,3_place,390,1.2
release_1_2_third,cc9b6fc,4_scan,127,1.6
release_1_2_third,cc9b6fc,5_cts,649,2.3
release_1_2_third,cc9b6fc,6_grt_slow,1513,2.7
release_1_2_third,cc9b6fc,6_grt_fast,892,2.7
release_1_2_third,cc9b6fc,6_grt_setup,568,2.7
release_1_2_third,cc9b6fc,6_grt,1267,2.7
release_1_2_third,cc9b6fc,6_grt_final,359,2.7
release_1_2_third,cc9b6fc,6_route,2154,38.1
release_1_2_third,cc9b6fc,6_eco_parasitics,47,0.6
release_1_2_third,cc9b6fc,6_eco_slow,110,2.4
release_1_2_third,cc9b6fc,6_eco_fast,96,2.9
release_1_2_third,cc9b6fc,6_eco,3792,38.8
release_1_2_third,cc9b6fc,6_eco_clean,1436,37.7
release_1_2_third,cc9b6fc,6_final,200,4.1
release_1_2_third,cc9b6fc,6_gds,17,1.2
release_1_2_third,cc9b6fc,6_image,9,1.0
