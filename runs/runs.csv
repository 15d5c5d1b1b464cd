run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,date,commit
lane_slice_synth,lane_slice,1_synth,,,,,,8178.7,,72446,2026-12-19,a7f6344
lane_slice_synth,lane_slice,1_synth,,,,,,6964.6,,60957,2026-12-19,9af02d3
lane_slice_synth,lane_slice,1_synth,,,,,,4863.1,,41726,2026-12-19,fb0b1ea
lane_slice_place,lane_slice,1_synth,,,,,,5042.0,,43370,2026-12-20,fcea73b
control_place,control,1_synth,,,,,,3098.4,,25073,2026-12-20,f594c87
lane_slice_place,lane_slice,4_3_place,-203.6,-359973.0,-2.2,,,5331.7,46.48,42740,2026-12-20,fb0b1ea
lane_slice_place,lane_slice,4_3_place,-80.6,-161855.7,-0.2,,,5364.3,46.66,41758,2026-12-20,f594c87
control_place,control,4_3_place,-879.8,-1696637.7,-9.9,,,4149.7,58.81,31305,2026-12-20,f594c87
control_place,control,4_3_place,-436.9,-1009844.1,-1.9,,,4301.5,60.09,29298,2026-12-20,fcea73b
lane_slice_place,lane_slice,4_3_place,-19.2,-1204.4,0.1,,,5511.1,46.33,43348,2026-12-20,fcea73b
control_place,control,4_3_place,-362.4,-308395.7,0.3,,,4436.6,59.06,30159,2026-12-20,fcea73b
vdsp_place,vdsp,4_3_place,-174.2,-707.5,1.0,,,1773.6,73.85,13331,2026-12-20,7b243d4
vdsp_place,vdsp,4_3_place,-196.3,-979.2,1.4,,,,73.85,13334,2026-12-20,3ae38ca
vdsp_place,vdsp,4_3_place,-78.8,-171.5,1.4,,,,73.85,13331,2026-12-20,3ae38ca
vdsp_place,vdsp,4_3_place,-47.2,-89.4,1.7,,,,73.85,13299,2026-12-20,3ae38ca
vdsp_place,vdsp,4_3_place,-47.2,-88.9,1.8,,,1766.6,73.85,13297,2026-12-20,3ae38ca
vdsp_route,vdsp,5_1_grt,-211.2,-18835.8,2.3,0,,1766.6,73.85,13297,2026-12-20,3ae38ca
vdsp_synth,vdsp,1_synth,,,,,,1085.2,,8868,2026-12-20,3ae38ca
lane_slice_route,lane_slice,5_1_cts,0.6,0.0,3.5,,,5815.5,46.35,45708,2026-12-20,2ef6a72
lane_slice_route,lane_slice,5_2_grt,-7.8,-36.1,6.1,0,,5872.2,46.66,46182,2026-12-20,2ef6a72
lane_slice_route,lane_slice,5_3_drt,-40.0,-2399.0,-4.4,,2,5872.2,46.66,46182,2026-12-20,2ef6a72
control_place,control,4_3_place,-3.2,-11.9,-4.1,,,4511.7,50.71,29275,2026-12-20,2ef6a72
control_route,control,5_1_cts,-7.0,-193.6,-1.0,,,4914.8,53.49,33120,2026-12-20,2ef6a72
vdsp_route,vdsp,5_1_cts,-77.3,-142.6,4.5,,,1797.3,73.9,13760,2026-12-20,2ef6a72
vdsp_route,vdsp,5_2_grt,-76.0,-124.0,4.4,0,,1824.4,73.93,13897,2026-12-20,2ef6a72
lane_slice_route,lane_slice,4_3_place,-3.8,-38.1,-0.1,,,5516.5,44.76,43342,2026-12-20,2ef6a72
lane_slice_route,lane_slice,4_3_place,-4.1,-30.8,-0.0,,,5430.8,44.76,42568,2026-12-20,ff729c6
lane_slice_route,lane_slice,5_1_cts,-21.1,-953.1,-6.0,,,5760.8,46.54,45405,2026-12-20,ff729c6
control_route,control,4_3_place,-6.0,-117.4,-0.4,,,4317.8,36.57,28163,2026-12-20,ff729c6
control_route,control,5_1_cts,1.7,0.0,-2.0,,,4904.0,39.56,34478,2026-12-20,ff729c6
control_route,control,4_3_place,-9.0,-21.8,-0.0,,,4435.9,37.21,28843,2026-12-20,f855605
control_route,control,5_1_cts,-0.7,-1.1,-1.2,,,5047.8,40.33,35607,2026-12-20,f855605
lane_slice_route,lane_slice,5_2_grt,-30.1,-685.0,-0.6,0,,5866.7,47.11,46357,2026-12-20,87c5595
control_route,control,4_3_place,-9.1,-616.2,-0.4,,,4382.5,36.9,28460,2026-12-20,87c5595
control_route,control,5_1_cts,-33.1,-6806.3,-1.8,,,4879.5,39.44,33583,2026-12-20,c50421a
control_route,control,5_2_grt,-163.5,-42010.0,-31.9,0,,5001.0,40.06,34734,2026-12-20,cad0716
control_route,control,4_3_place,-19.6,-534.0,0.6,,,4562.5,18.40,29525,2026-12-21,8b365e7
control_route,control,5_1_cts,-28.0,-2714.6,2.9,,,5114.1,19.76,35384,2026-12-21,8b365e7
lane_slice_route,lane_slice,4_3_place,-6.5,-108.5,-0.4,,,5435.3,44.72,42619,2026-12-21,8b365e7
control_route,control,4_3_place,-26.2,-1021.5,0.0,,,4578.3,18.44,29588,2026-12-21,d8bca0a
control_route,control,5_1_cts,-6.5,-21.2,-2.7,,,5122.0,19.78,35384,2026-12-21,d8bca0a
control_route,control,5_2_grt,-8.6,-13.9,-12.4,0,,5217.4,20.01,36357,2026-12-21,d8bca0a
lane_slice_route,lane_slice,5_1_cts,-12.4,-33.9,-4.6,,,5790.7,46.64,45800,2026-12-21,d8bca0a
lane_slice_route,lane_slice,5_2_grt,-17.6,-221.0,-9.6,17,,5865.9,47.04,46479,2026-12-21,d8bca0a
control_route,control,5_3_drt,-48.0,-1338.6,-37.8,,0,5217.4,20.01,36357,2026-12-21,dae6a2e
control_route,control,5_4_repair,-20.7,-67.5,-2.1,0,0,5310.3,20.24,37614,2026-12-21,8c3f30b
lane_slice_route,lane_slice,5_3_drt,-51.2,-1945.6,-11.7,,6,5865.9,47.04,46479,2026-12-21,dae6a2e
lane_slice_route,lane_slice,5_4_repair,-33.1,-1024.2,3.6,0,340,5881.1,47.12,46677,2026-12-21,8c3f30b
control_route,control,5_1_cts,-0.1,-0.1,5.2,,,5380.0,20.41,38781,2026-12-21,6f54c98
control_route,control,5_2_grt,-29.1,-60.3,-22.9,0,,5616.9,21.0,41670,2026-12-21,6f54c98
control_route,control,5_2_grt,-15.0,-48.1,-25.5,0,,5657.0,21.09,42125,2026-12-21,5f8a632
lane_slice_route,lane_slice,5_1_cts,1.4,0.0,6.0,,,5790.7,46.64,45800,2026-12-21,5f8a632
lane_slice_route,lane_slice,4_3_place,-6.5,-108.5,-0.4,,,5435.3,44.72,42619,2026-12-21,c67ae3a
control_route,control,4_3_place,-26.2,-1021.5,0.0,,,4578.3,18.44,29588,2026-12-21,c67ae3a
control_route,control,5_3_drt,-75.2,-1530.8,-36.3,,0,5616.9,21.0,41670,2026-12-21,6f54c98
lane_slice_route,lane_slice,5_2_grt,11.5,0.0,1.7,0,,5889.6,47.17,46737,2026-12-21,2c0e7a5
control_route,control,5_2_grt,-15.7,-834.6,-20.2,0,,5559.3,20.85,40873,2026-12-21,2c0e7a5
control_route,control,4_3_place,-2.5,-13.7,0.0,,,4586.0,18.46,29632,2026-12-21,3b20916
control_route,control,5_1_cts,2.0,0.0,5.3,,,5041.7,19.58,33902,2026-12-21,3b20916
control_route,control,5_2_grt,-27.1,-510.4,-15.1,0,,5088.6,19.69,34214,2026-12-21,3b20916
lane_slice_route,lane_slice,5_3_drt,-19.0,-191.3,-7.0,,25,5889.6,47.17,46737,2026-12-21,3b20916
control_route,control,5_3_drt,-67.4,-3019.0,-7.8,,0,5088.6,19.69,34214,2026-12-21,3b20916
control_route,control,5_4_repair,-9.2,-15.7,3.0,0,0,5112.1,19.75,34470,2026-12-22,846fa05
control_route,control,6_final,-9.2,-15.7,3.0,,,5112.1,19.75,34470,2026-12-22,846fa05
lane_slice_route,lane_slice,5_4_repair,-33.1,-646.5,4.9,0,17,5898.6,47.22,46843,2026-12-22,846fa05
control_route,control,5_5_eco,6.6,0.0,3.0,,,5112.1,19.75,34470,2026-12-22,60851d0
lane_slice_route,lane_slice,5_5_eco,18.3,0.0,4.9,,,5898.6,47.22,46843,2026-12-22,60851d0
control_route,control,5_5_eco,16.2,0.0,0.5,,,5112.1,19.75,34470,2026-12-22,d5040e0
lane_slice_route,lane_slice,5_5_eco,-3.4,-11.3,3.6,,,5898.6,47.22,46843,2026-12-22,d5040e0
control_route,control,4_3_place,-2.5,-13.7,0.0,,,4586.0,18.46,29632,2026-12-22,865880f
control_route,control,5_1_cts,2.0,0.0,5.3,,,5041.7,19.58,33902,2026-12-22,865880f
control_route,control,5_2_grt,-27.1,-510.4,-15.1,0,,5088.6,19.69,34214,2026-12-22,865880f
control_route,control,5_3_drt,-67.4,-3019.0,-7.8,,0,5088.6,19.69,34214,2026-12-22,865880f
control_route,control,5_4_repair,-9.2,-15.7,3.0,0,0,5112.1,19.75,34470,2026-12-22,865880f
control_route,control,5_5_eco,6.0,0.0,6.0,,,5112.1,19.75,34470,2026-12-22,453daa5
control_route,control,6_final,6.0,0.0,6.0,,,5112.1,19.75,34470,2026-12-22,453daa5
lane_slice_route,lane_slice,4_3_place,-6.5,-108.5,-0.4,,,5435.3,44.72,42619,2026-12-22,865880f
lane_slice_route,lane_slice,5_1_cts,1.4,0.0,6.0,,,5790.7,46.64,45800,2026-12-22,865880f
lane_slice_route,lane_slice,5_2_grt,11.5,0.0,1.7,0,,5889.6,47.17,46737,2026-12-22,865880f
lane_slice_route,lane_slice,5_3_drt,-19.0,-191.3,-7.0,,25,5889.6,47.17,46737,2026-12-22,865880f
lane_slice_route,lane_slice,5_4_repair,-33.1,-646.5,4.9,0,17,5898.6,47.22,46843,2026-12-22,865880f
lane_slice_route,lane_slice,5_4_clear,-33.1,-690.6,4.9,,0,5898.6,47.22,46843,2026-12-22,865880f
lane_slice_route,lane_slice,5_5_eco,-3.5,-16.6,6.1,,,5898.6,47.22,46843,2026-12-22,453daa5
lane_slice_route,lane_slice,6_final,-3.5,-16.6,6.1,,,5898.6,47.22,46843,2026-12-22,453daa5
vdsp_route,vdsp,4_3_place,-31.7,-31.7,-66.7,,,1828.2,70.83,13887,2026-12-22,b8d4fbb
vdsp_route,vdsp,5_1_cts,39.8,0.0,7.1,,,1892.6,70.87,14398,2026-12-22,b8d4fbb
vdsp_route,vdsp,5_2_grt,28.2,0.0,4.5,0,,1917.6,70.88,14615,2026-12-22,b8d4fbb
vdsp_route,vdsp,5_3_drt,-18.4,-22.3,-15.6,,0,1917.6,70.88,14615,2026-12-22,39788c5
vdsp_route,vdsp,4_3_place,-31.1,-31.1,-66.7,,,1883.1,70.86,14426,2026-12-23,61dc1f2
vdsp_route,vdsp,5_1_cts,40.1,0.0,5.1,,,1919.8,70.89,14653,2026-12-23,61dc1f2
vdsp_route,vdsp,5_2_grt,29.1,0.0,5.2,0,,1950.1,70.9,14829,2026-12-23,61dc1f2
vdsp_route,vdsp,5_3_drt,-3.6,-3.6,-6.9,,0,1950.1,70.9,14829,2026-12-23,61dc1f2
vdsp_route,vdsp,5_4_repair,6.8,0.0,6.3,0,0,1975.4,70.92,15004,2026-12-23,b41d70e
vdsp_route,vdsp,5_5_eco,33.6,0.0,6.9,,0,1980.8,70.92,15035,2026-12-23,78bc0b7
vdsp_route,vdsp,6_final,32.7,0.0,6.5,,0,1980.8,70.92,15035,2026-12-23,78bc0b7
vdsp_route,vdsp,4_3_place,-31.1,-31.1,-66.7,,0,1880.8,70.86,14421,2026-12-23,d49634a
vdsp_route,vdsp,5_1_cts,-42.8,-42.8,7.9,,0,1922.3,70.89,14660,2026-12-23,d49634a
vdsp_route,vdsp,5_2_grt,-0.0,-0.0,5.2,0,0,1954.8,70.91,14842,2026-12-23,d49634a
vdsp_route,vdsp,5_3_drt,-34.5,-34.5,-56.3,,0,1954.8,70.91,14842,2026-12-23,d49634a
vdsp_route,vdsp,5_4_repair,-38.0,-63.5,6.5,0,0,1978.0,70.92,14994,2026-12-23,d49634a
vdsp_route,vdsp,5_5_eco,-44.8,-137.0,3.2,,0,1984.0,70.92,15026,2026-12-23,d49634a
vdsp_route,vdsp,6_final,-39.1,-103.9,3.2,,0,1984.0,70.92,15026,2026-12-23,d49634a
vdsp_route,vdsp,4_3_place,174.1,0.0,-66.7,,0,1918.7,70.88,14727,2026-12-23,fbfc5f5
vdsp_route,vdsp,5_1_cts,69.1,0.0,5.0,,0,1963.9,70.91,14995,2026-12-23,fbfc5f5
vdsp_route,vdsp,5_2_grt,32.7,0.0,5.0,0,0,2006.1,70.94,15239,2026-12-23,fbfc5f5
vdsp_route,vdsp,5_3_drt,-27.2,-78.1,-65.0,,0,2006.1,70.94,15239,2026-12-23,fbfc5f5
vdsp_route,vdsp,5_4_repair,41.5,0.0,5.4,0,0,2029.3,70.95,15400,2026-12-23,fbfc5f5
vdsp_route,vdsp,5_5_eco,41.5,0.0,5.8,,0,2029.3,70.95,15400,2026-12-23,fbfc5f5
vdsp_route,vdsp,6_final,41.5,0.0,7.4,,0,2029.3,70.95,15400,2026-12-23,fbfc5f5
vdsp_route,vdsp,4_3_place,174.1,0.0,-66.7,,0,1918.7,70.88,14727,2026-12-23,d4d7a45
vdsp_route,vdsp,5_2_grt,32.7,0.0,5.0,0,0,2006.1,70.94,15239,2026-12-23,d4d7a45
vdsp_route,vdsp,5_4_repair,41.5,0.0,5.4,0,0,2029.3,70.95,15400,2026-12-23,d4d7a45
vdsp_route,vdsp,6_final,41.5,0.0,7.4,,0,2029.3,70.95,15400,2026-12-23,d4d7a45
lane_slice_route,lane_slice,4_3_place,-7.4,-266.5,-0.4,,,5495.6,44.76,43093,2026-12-24,6cf4501
control_route,control,4_3_place,-25.0,-2405.3,0.5,,,4597.3,18.46,29866,2026-12-24,6cf4501
lane_slice_route,lane_slice,5_2_grt,-15.6,-70.3,-1.6,0,,5886.0,46.84,46501,2026-12-24,6cf4501
control_route,control,5_2_grt,-20.5,-23.2,-2.4,0,,5094.7,19.68,34319,2026-12-24,6cf4501
lane_slice_route,lane_slice,5_3_drt,-49.2,-534.0,-0.3,,,5886.0,46.84,46501,2026-12-24,6cf4501
control_route,control,5_3_drt,-68.9,-1556.5,-5.2,,,5094.7,19.68,34319,2026-12-24,6cf4501
lane_slice_route,lane_slice,5_4_repair,-8.0,-25.2,6.1,0,,5890.0,46.87,46539,2026-12-24,6cf4501
control_route,control,5_4_repair,-45.9,-542.7,2.7,0,,5111.8,19.72,34500,2026-12-24,6cf4501
lane_slice_route,lane_slice,5_5_eco,2.8,0.0,6.1,,,5890.0,46.87,46539,2026-12-24,6cf4501
control_route,control,5_5_eco,9.1,0.0,3.2,,,5111.8,19.72,34500,2026-12-24,6cf4501
lane_slice_route,lane_slice,6_final,3.1,0.0,6.1,,,5890.0,46.87,46539,2026-12-24,6cf4501
control_route,control,6_final,9.1,0.0,3.2,,,5111.8,19.72,34500,2026-12-24,6cf4501
lane_slice_route,lane_slice,5_4_slew,-8.9,-82.9,6.0,,0,5891.3,46.87,46550,2026-12-24,82889d3
lane_slice_route,lane_slice,5_5_eco,2.8,0.0,6.0,,0,5891.3,46.87,46550,2026-12-24,82889d3
lane_slice_route,lane_slice,6_final,3.0,0.0,6.0,,0,5891.3,46.87,46550,2026-12-24,82889d3
control_route,control,5_4_slew,-48.9,-525.5,2.7,,0,5112.7,19.73,34507,2026-12-24,2963719
control_route,control,5_5_eco,9.7,0.0,3.4,,0,5112.7,19.73,34507,2026-12-24,2963719
control_route,control,6_final,9.7,0.0,3.4,,0,5112.7,19.73,34507,2026-12-24,2963719
vdsp_route,vdsp,6_final,37.5,0.0,-18.1,,0,2088.1,71.02,15980,2026-12-24,2963719
eco,control,eco_final,9.7,0.0,3.4,,0,,,,2026-12-24,957f13f
eco,lane_slice,eco_final,-0.7,-0.7,6.0,,0,,,,2026-12-24,219f34f
vdsp_route,vdsp,6_final,35.0,0.0,13.7,,0,2082.4,71.02,15869,2026-12-24,54f2bbb
vdsp_route,vdsp,6_final,44.5,0.0,12.7,,0,2083.0,71.02,15882,2026-12-25,e882551
