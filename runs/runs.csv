run,date,level,stage,WNS,TNS,hold,overflow,DRC,area,cells,commit
001,2026-12-22,emt_tile,3_place,-237.0,-63819.9,12.0,0,,6560,48362,uncommitted
002,2026-12-22,emt_tile,3_place,-11.0,-14.3,6.7,0,,5833,41546,uncommitted
003,2026-12-22,emt_tile,3_place,-39.5,-391.4,10.2,0,,5938,42548,uncommitted
004,2026-12-22,emt_tile,3_place,0.0,0.0,9.4,0,,5230,35094,uncommitted
005,2026-12-22,emt_top,3_place,-21.7,-2980.4,-2.3,0,,11936,80433,uncommitted
006,2026-12-22,emt_top,3_place,-19.3,-99.8,-4.0,0,,11850,79651,uncommitted
007,2026-12-22,emt_tile,5_1_grt,-56.2,-56.2,14.7,0,,5891,42195,uncommitted
008,2026-12-22,emt_top,3_place,-285.0,-586009.1,-0.9,,,13072,86724,uncommitted
009,2026-12-22,emt_top,3_place,-78.9,-322.1,,,,13840,73424,ad27503
010,2026-12-22,emt_top,3_place,-2.4,-25.6,-4.3,0,,11545,74509,uncommitted
011,2026-12-22,emt_tile,6_final,8.1,0.0,6.4,0,0,5856,,4a1aefa
012,2026-12-22,emt_top,4_cts,-141.2,-32159.5,-134.3,85,,,,db8a08c
013,2026-12-22,emt_tile,6_final,16.8,0.0,6.4,0,0,5852,,db8a08c
014,2026-12-23,emt_top,5_1_grt,-74.0,-3075.6,-90.0,18,,13158,94895,3cdd28b
016,2026-12-23,emt_top,5_2_route,-735.7,-206115.2,-101.6,18,4599,13158,94895,3cdd28b
018,2026-12-23,emt_top,6_final,-673.6,-191500.0,-109.5,18,0,14168,112297,3e18563
019,2026-12-23,emt_top,5_1_grt,-101.5,-112674.8,-95.9,0,,13162,94910,uncommitted
019b,2026-12-23,emt_top,5_1_grt,-925.5,-235723.8,-212.1,94,,13172,95026,uncommitted
020,2026-12-23,emt_top,5_1_grt,-881.7,-260681.5,-189.4,106,,14213,112537,a719423
020,2026-12-23,emt_top,6_final,-729.3,-254895.8,-210.3,,0,14213,112537,a719423
021,2026-12-23,emt_top,5_1_grt,-91.9,-79993.1,-113.0,0,,14236,112932,1669c29
021,2026-12-23,emt_top,6_final,-113.5,-85290,-103.9,,0,14236,112932,1669c29
022,2026-12-23,emt_top,5_1_grt,-50.2,-57115.9,-56.7,0,,13878,108042,b300355
022,2026-12-23,emt_top,6_final,-66.0,-71930,-72.0,,,14146,108059,bb380cb
023,2026-12-23,emt_top,4_cts,-40.7,-3551,-37.1,,,,,173d1a1
023,2026-12-23,emt_top,5_1_grt,-2.7,-65.7,13.7,0,,,,854f6a5
024,2026-12-23,emt_top,3_place,-3.9,,,,,,,ae3bf67
025,2026-12-23,emt_top,4_cts,0.3,0.0,-42.9,,,,,bbe06c6
025,2026-12-23,emt_top,5_1_grt,-0.1,-0.1,11.1,,,13996,,bbe06c6
026,2026-12-24,emt_tile,6_final,15.2,0.0,8.9,0,0,5851,,a0dbd3e
026,2026-12-24,emt_top,4_cts,0.2,0.0,-34.5,,,,,a0dbd3e
026,2026-12-24,emt_top,5_1_grt,-1.0,-1.9,14.6,0,,,,a0dbd3e
026,2026-12-24,emt_top,6_final,-32.0,-3383,-11.6,,0,13902,106907,a0dbd3e
027,2026-12-24,emt_tile,6_final,9.0,0.0,6.2,0,0,5886,43141,06e6f35
027,2026-12-24,emt_top,5_1_grt,-6.9,-16.0,-28.8,0,,,,09c6c1d
027,2026-12-24,emt_top,6_final,-42.6,-3357,,,0,,,09c6c1d
028,2026-12-24,emt_top,signoff_without_drc,-42.6,-3357,-24.1,,,13194,,09c6c1d
029,2026-12-25,emt_top,signoff_drc_lvs_on_027,,,,,0,,,09c6c1d
030,2026-12-25,emt_tile,signoff,10.4,0,5.8,0,0,5771,40464,7db1cb0
030,2026-12-25,emt_top,5_1_grt_030a,-148.3,-20922,2.5,0,,,85920,dc4a6f7
030,2026-12-25,emt_top,5_1_grt_030b,-23.4,-776,2.8,0,,,85243,575d4f2
030,2026-12-25,emt_top,5_1_grt_030d,8.2,0,4.8,0,,,85126,96debf7
031,2026-12-25,emt_top,6_final_flow_report,-30.1,-755.7,-13.1,0,0,97077,,96debf7
033,2026-12-26,emt_tile,signoff,10.4,0,5.8,0,0,5771,,f98df79
033,2026-12-26,emt_top,3_place,-559.1,-103600.2,,,,100403,116310,4bc5bb3
033,2026-12-26,emt_top,3_place_687d644,-473.0,-133434.7,,,,100918,120500,687d644
033,2026-12-26,emt_top,3_place_probe_per_link_phase,-318.0,-83475.3,,,,,,1220cb9+patch
034,2026-12-26,emt_top,3_place_034a,-558.6,-55492.0,,,,,120406,3a876e0
034,2026-12-26,emt_top,3_place_034b,-301.7,-30062.7,,,,,122692,2e2e5a3
034,2026-12-26,emt_top,4_cts_repair_stopped_034b,-157.6,-138434.6,,,,,,2e2e5a3
034,2026-12-26,emt_top,3_place_034c,-328.2,-142870.6,,,,,,a0e0b10
034,2026-12-26,emt_top,3_place_034e_study_two_entry_store_sum,-303.9,-33841.8,,,,,,ab2c75b+patch
034,2026-12-26,emt_top,4_cts_repair_stopped_034d,-157.6,-120301.4,,,,,,ab2c75b
035,2026-12-26,emt_top,3_place_035a,-252.0,-143300.8,,,,,,ad68b21
035,2026-12-26,emt_top,3_place_035f,-137.9,-117781.7,,,,,119555,ad68b21+d42fa86
035,2026-12-26,emt_top,4_cts_035f,-147.7,-124156.8,2.1,,,,,ad68b21+d42fa86
035,2026-12-26,emt_top,5_1_grt_035f,-134.2,-89512.5,4.7,0,,,,ad68b21+d42fa86
035,2026-12-26,emt_top,3_place_035g,-94.2,-76252.5,,,,,119424,9b04cf5+d42fa86
035,2026-12-26,emt_top,4_cts_035g,-84.3,-56501.0,4.3,,,,,9b04cf5+d42fa86
035,2026-12-26,emt_top,5_1_grt_035g,-74.6,-21097.7,4.9,0,,,,9b04cf5+d42fa86
036,2026-12-27,emt_top,3_place_036a,-49.1,-8713.2,,,,,,ab83969-part
036,2026-12-27,emt_top,4_cts_036a,-85.2,-31734.9,,,,,,ab83969-part
036,2026-12-27,emt_top,3_place_036b,-20.1,-88.2,,,,,,ab83969-part+anchors
036,2026-12-27,emt_top,4_cts_036b_trimmed,-1.4,-1.4,2.8,,,,,ab83969-part+83ba4c6
036,2026-12-27,emt_top,5_1_grt_036b,-14.5,-103.7,-2.4,0,,,,ab83969-part+83ba4c6
036,2026-12-27,emt_top,3_place_036c,-13.1,-87.0,,,,,117929,ab83969+640ed71
036,2026-12-27,emt_top,4_cts_036c_trimmed,-6.7,-12.9,4.7,,,,,ab83969+640ed71+83ba4c6
036,2026-12-27,emt_top,3_place_036d,0.8,0.0,,,,,117765,31c0803
036,2026-12-27,emt_top,4_cts_036d,0.1,0.0,4.5,,,,,31c0803
036,2026-12-27,emt_top,5_1_grt_036d,6.9,0.0,4.9,0,,,,31c0803
037,2026-12-27,emt_top,5_2_route_037a_pass0,,,,,56155,,,31c0803
037,2026-12-27,emt_top,5_2_route_037a_pass1_stopped,,,,,10187,,,31c0803
037,2026-12-27,emt_top,5_1_grt_037c_adjust_only,,,,0,,,,31c0803
038,2026-12-27,emt_top,5_1_grt_038a_stopped_in_hold_repair,-1.5,-2.8,-18.8,0,,,,uncommitted
038,2026-12-27,emt_top,5_1_grt_038b_guides,-31.0,-803.3,-48.6,0,,,,79e534f
038,2026-12-27,emt_top,5_2_route_038c_pass0,,,,,44200,,,79e534f
038,2026-12-27,emt_top,5_2_route_038c_pass1,,,,,6000,,,79e534f
038,2026-12-27,emt_top,5_2_route_038c_pass2,,,,,4499,,,79e534f
039,2026-12-27,emt_tile,signoff,10.4,0,5.8,0,0,5771,,b45ddc9
039,2026-12-27,emt_top,3_place_039b,3.1,0.0,,,,,117762,b45ddc9
039,2026-12-28,emt_top,4_cts_039b,-0.03,0.0,,,,,,b45ddc9
039,2026-12-28,emt_top,5_1_grt_039b_repaired,15.6,0.0,5.0,0,,,,b45ddc9
039,2026-12-28,emt_top,5_1_grt_039b_guides,-18.9,-99.5,-19.6,0,,,,b45ddc9
039,2026-12-28,emt_top,5_2_route_039b_pass0,,,,,43475,,,b45ddc9
039,2026-12-28,emt_top,5_2_route_039b_pass1,,,,,5936,,,b45ddc9
