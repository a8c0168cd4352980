layout,change,cell,master,was,x_um,y_um
1.6,added,fanout11496,sg13g2_buf_1,,444.48,619.92
1.6,added,hold11497,sg13g2_dlygate4sd3_1,,899.52,1311.66
1.6,added,hold11498,sg13g2_dlygate4sd2_1,,31.68,506.52
1.6,added,hold11499,sg13g2_dlygate4sd2_1,,109.44,506.52
1.6,added,hold11500,sg13g2_dlygate4sd2_1,,126.72,506.52
1.6,added,hold11501,sg13g2_dlygate4sd2_1,,420.96,502.74
1.6,added,hold11502,sg13g2_dlygate4sd2_1,,1333.44,1304.1
1.6,added,hold11503,sg13g2_dlygate4sd2_1,,1361.76,1326.78
1.6,added,hold11504,sg13g2_dlygate4sd2_1,,442.56,396.9
1.6,added,hold11505,sg13g2_dlygate4sd3_1,,828.96,1304.1
1.6,added,hold11506,sg13g2_dlygate4sd2_1,,406.08,1304.1
1.6,added,hold11507,sg13g2_dlygate4sd2_1,,462.24,434.7
1.6,added,hold11508,sg13g2_dlygate4sd2_1,,443.52,434.7
1.6,added,hold11509,sg13g2_dlygate4sd2_1,,458.88,461.16
1.6,added,hold11510,sg13g2_dlygate4sd2_1,,451.68,438.48
1.6,added,hold11511,sg13g2_dlygate4sd2_1,,481.44,464.94
1.6,added,hold11512,sg13g2_dlygate4sd2_1,,1335.36,1311.66
1.6,added,hold11513,sg13g2_dlygate4sd2_1,,468.0,498.96
1.6,added,hold11514,sg13g2_dlygate4sd2_1,,434.4,495.18
1.6,added,hold11515,sg13g2_dlygate4sd2_1,,434.4,510.3
1.6,added,hold11516,sg13g2_dlygate4sd2_1,,450.24,464.94
1.6,added,hold11517,sg13g2_dlygate4sd2_1,,444.96,419.58
1.6,added,hold11518,sg13g2_dlygate4sd1_1,,458.88,442.26
1.6,added,hold11519,sg13g2_dlygate4sd2_1,,239.04,476.28
1.6,added,hold11520,sg13g2_dlygate4sd1_1,,442.56,453.6
1.6,added,hold11521,sg13g2_buf_1,,319.68,502.74
1.6,added,hold11522,sg13g2_dlygate4sd1_1,,224.16,480.06
1.6,added,hold11523,sg13g2_dlygate4sd1_1,,220.32,480.06
1.6,added,hold11524,sg13g2_dlygate4sd1_1,,1916.64,1602.72
1.6,added,hold11525,sg13g2_dlygate4sd1_1,,207.36,468.72
1.6,added,hold11526,sg13g2_buf_2,,1920.48,1330.56
1.6,added,hold11527,sg13g2_buf_4,,1851.36,1549.8
1.6,added,hold11528,sg13g2_buf_1,,246.24,472.5
1.6,added,hold11529,sg13g2_buf_4,,402.24,1663.2
1.6,added,hold11530,sg13g2_buf_4,,405.12,1655.64
1.6,added,hold11531,sg13g2_buf_1,,249.6,476.28
1.6,added,hold11532,sg13g2_buf_1,,1848.96,1693.44
1.6,added,hold11533,sg13g2_buf_4,,1847.52,1481.76
1.6,added,hold11534,sg13g2_buf_1,,1852.8,1496.88
1.6,added,hold11535,sg13g2_buf_1,,1850.4,1432.62
1.6,added,hold11536,sg13g2_buf_1,,1852.32,1459.08
1.6,added,hold11537,sg13g2_buf_1,,410.4,1470.42
1.6,added,hold11538,sg13g2_buf_1,,407.04,1379.7
1.6,added,hold11539,sg13g2_buf_1,,1854.24,1391.04
1.6,added,hold11540,sg13g2_buf_1,,407.04,1572.48
1.6,added,hold11541,sg13g2_buf_1,,1324.8,1701.0
1.6,added,hold11542,sg13g2_buf_1,,824.16,1436.4
1.6,added,hold11543,sg13g2_buf_1,,1849.92,1379.7
1.6,added,hold11544,sg13g2_buf_1,,1849.92,1402.38
1.6,added,hold11545,sg13g2_buf_1,,909.6,1534.68
1.6,added,hold11546,sg13g2_buf_1,,910.56,1614.06
1.6,added,hold11547,sg13g2_buf_1,,910.56,1512.0
1.6,added,hold11548,sg13g2_buf_1,,908.64,1557.36
1.6,added,hold11549,sg13g2_buf_1,,1856.64,1580.04
1.6,added,hold11550,sg13g2_buf_1,,1850.4,1425.06
1.6,added,hold11551,sg13g2_buf_1,,909.6,1493.1
1.6,added,hold11552,sg13g2_buf_1,,1831.68,1375.92
1.6,added,hold11553,sg13g2_buf_1,,908.16,1466.64
1.6,added,hold11554,sg13g2_buf_1,,910.56,1523.34
1.6,added,hold11555,sg13g2_buf_1,,911.52,1504.44
1.6,added,hold11556,sg13g2_buf_1,,910.08,1447.74
1.6,added,hold11557,sg13g2_buf_1,,914.88,1595.16
1.6,added,hold11558,sg13g2_buf_1,,911.52,1602.72
1.6,added,hold11559,sg13g2_buf_1,,828.48,1648.08
1.6,added,hold11560,sg13g2_buf_1,,913.44,1417.5
1.6,added,hold11561,sg13g2_buf_1,,828.48,1644.3
1.6,added,hold11562,sg13g2_buf_1,,913.44,1477.98
1.6,added,hold11563,sg13g2_buf_1,,324.0,1009.26
1.6,added,hold11564,sg13g2_buf_1,,908.16,1583.82
1.6,added,hold11565,sg13g2_buf_1,,412.8,1493.1
1.6,added,hold11566,sg13g2_buf_1,,910.56,1387.26
1.6,added,hold11567,sg13g2_buf_1,,911.52,1379.7
1.6,added,hold11568,sg13g2_buf_1,,828.48,1564.92
1.6,added,hold11569,sg13g2_buf_1,,826.08,1546.02
1.6,added,hold11570,sg13g2_buf_1,,909.12,1425.06
1.6,added,hold11571,sg13g2_buf_1,,321.6,1606.5
1.6,added,hold11572,sg13g2_buf_1,,1850.4,1459.08
1.6,added,hold11573,sg13g2_buf_1,,914.88,1375.92
1.6,added,hold11574,sg13g2_buf_1,,415.2,1447.74
1.6,added,hold11575,sg13g2_buf_1,,915.84,1047.06
1.6,added,hold11576,sg13g2_buf_1,,826.56,1459.08
1.6,added,hold11577,sg13g2_buf_1,,407.04,1413.72
1.6,added,hold11578,sg13g2_buf_1,,417.12,1360.8
1.6,added,hold11579,sg13g2_buf_1,,828.48,1402.38
1.6,added,hold11580,sg13g2_buf_1,,1329.12,1183.14
1.6,added,hold11581,sg13g2_buf_1,,826.08,1436.4
1.6,added,hold11582,sg13g2_buf_1,,408.48,1470.42
1.6,added,hold11583,sg13g2_buf_1,,1922.4,1436.4
1.6,added,hold11584,sg13g2_dlygate4sd3_1,,826.56,1326.78
1.6,added,hold11585,sg13g2_dlygate4sd2_1,,44.16,506.52
1.6,added,hold11586,sg13g2_dlygate4sd2_1,,92.64,510.3
1.6,added,hold11587,sg13g2_dlygate4sd2_1,,76.8,506.52
1.6,added,hold11588,sg13g2_dlygate4sd3_1,,156.48,502.74
1.6,added,hold11589,sg13g2_dlygate4sd2_1,,122.4,506.52
1.6,added,hold11590,sg13g2_dlygate4sd2_1,,21.6,506.52
1.6,added,hold11591,sg13g2_dlygate4sd2_1,,212.16,476.28
1.6,added,hold11592,sg13g2_buf_1,,903.84,1304.1
1.6,added,hold11593,sg13g2_buf_1,,830.88,1315.44
1.6,added,hold11594,sg13g2_buf_1,,1324.8,1307.88
1.6,added,hold11595,sg13g2_buf_1,,325.92,1315.44
1.6,added,hold11596,sg13g2_buf_1,,1324.8,1323.0
1.6,added,hold11597,sg13g2_buf_1,,902.88,1319.22
1.6,added,hold11598,sg13g2_buf_1,,417.12,1307.88
1.6,added,hold11599,sg13g2_buf_1,,833.76,1311.66
1.6,added,hold11600,sg13g2_buf_1,,1330.56,1319.22
1.6,added,hold11601,sg13g2_buf_1,,901.92,1304.1
1.6,added,hold11602,sg13g2_buf_1,,411.36,1300.32
1.6,added,hold11603,sg13g2_buf_1,,1330.56,1307.88
1.6,added,hold11604,sg13g2_buf_1,,900.0,1315.44
1.6,added,hold11605,sg13g2_buf_1,,832.32,1323.0
1.6,added,hold11606,sg13g2_buf_1,,325.44,1311.66
1.6,added,hold11607,sg13g2_buf_1,,835.68,1311.66
1.6,added,hold11608,sg13g2_buf_1,,1419.84,1190.7
1.6,added,hold11609,sg13g2_buf_1,,319.68,1364.58
1.6,resized,_26003_,sg13g2_inv_2,sg13g2_inv_1,,
1.6,resized,_30601_,sg13g2_inv_4,sg13g2_inv_1,,
1.6,resized,_30710_,sg13g2_inv_4,sg13g2_inv_2,,
1.6,resized,_30711_,sg13g2_inv_2,sg13g2_inv_1,,
1.6,resized,_30712_,sg13g2_inv_2,sg13g2_inv_1,,
1.6,resized,_31950_,sg13g2_nand2_2,sg13g2_nand2_1,,
1.6,resized,_31999_,sg13g2_a21oi_2,sg13g2_a21oi_1,,
1.6,resized,_38415_,sg13g2_inv_4,sg13g2_inv_2,,
1.6,resized,_38818_,sg13g2_inv_2,sg13g2_inv_1,,
1.6,resized,_38820_,sg13g2_inv_2,sg13g2_inv_1,,
1.6,resized,_40838_,sg13g2_inv_2,sg13g2_inv_1,,
1.6,resized,_43044_,sg13g2_nand2_2,sg13g2_nand2_1,,
1.6,resized,_47711_,sg13g2_nand2_2,sg13g2_nand2_1,,
1.6,resized,_50198_,sg13g2_nand2_2,sg13g2_nand2_1,,
1.6,resized,fanout3329,sg13g2_buf_4,sg13g2_buf_2,,
1.6,resized,fanout3386,sg13g2_buf_4,sg13g2_buf_2,,
1.6,resized,fanout3387,sg13g2_buf_2,sg13g2_buf_1,,
1.6,resized,fanout3391,sg13g2_buf_2,sg13g2_buf_1,,
1.6,resized,fanout3535,sg13g2_buf_4,sg13g2_buf_2,,
1.6,resized,fanout3855,sg13g2_buf_4,sg13g2_buf_2,,
1.6,resized,fanout3895,sg13g2_buf_2,sg13g2_buf_1,,
1.6,resized,fanout4136,sg13g2_buf_2,sg13g2_buf_1,,
1.6,resized,fanout4280,sg13g2_buf_2,sg13g2_buf_1,,
1.6,resized,fanout4694,sg13g2_buf_4,sg13g2_buf_2,,
1.6,resized,hold10913,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.6,resized,hold10914,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.6,resized,hold10916,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.6,resized,hold11026,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11055,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11057,sg13g2_buf_1,sg13g2_buf_2,,
1.6,resized,hold11065,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11067,sg13g2_buf_1,sg13g2_buf_2,,
1.6,resized,hold11080,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11083,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11086,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11088,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11098,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11100,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11102,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11104,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11106,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11108,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11112,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11114,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11116,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11118,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11120,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11124,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11129,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11131,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11135,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11137,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.6,resized,hold11327,sg13g2_dlygate4sd2_1,sg13g2_dlygate4sd1_1,,
1.6,resized,hold11355,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.6,resized,hold11377,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.6,resized,hold11379,sg13g2_dlygate4sd1_1,sg13g2_buf_1,,
1.6,resized,hold11385,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.6,resized,hold11427,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.6,resized,hold11428,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.6,resized,hold11434,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.6,resized,hold11436,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.6,resized,hold11439,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.6,resized,hold11441,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.6,resized,hold11465,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.6,resized,hold11466,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.6,resized,hold11467,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.6,resized,hold11468,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.6,resized,hold11469,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.6,resized,hold11470,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.6,resized,hold11471,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.6,resized,hold11472,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.6,resized,hold11473,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.6,resized,hold11474,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.6,resized,hold11475,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.6,resized,hold11476,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.6,resized,hold11477,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.6,resized,hold11478,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.6,resized,hold11479,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.6,resized,hold11480,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.6,resized,hold11481,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.6,resized,hold11484,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.6,resized,hold11485,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.6,resized,hold11486,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.6,resized,hold11487,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.6,resized,hold11490,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,hold11491,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,hold11492,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,hold11493,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,input49,sg13g2_dlygate4sd2_1,sg13g2_dlygate4sd1_1,,
1.6,resized,input50,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.6,resized,input51,sg13g2_dlygate4sd2_1,sg13g2_dlygate4sd1_1,,
1.6,resized,input53,sg13g2_dlygate4sd2_1,sg13g2_dlygate4sd1_1,,
1.6,resized,input54,sg13g2_dlygate4sd2_1,sg13g2_dlygate4sd1_1,,
1.6,resized,input59,sg13g2_dlygate4sd2_1,sg13g2_dlygate4sd1_1,,
1.6,resized,input64,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.6,resized,input65,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.6,resized,input66,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.6,resized,input69,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.6,resized,input70,sg13g2_dlygate4sd1_1,sg13g2_buf_1,,
1.6,resized,load_slew2920,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,load_slew2923,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,load_slew2924,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,load_slew2926,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,load_slew2927,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,load_slew2943,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,load_slew2947,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,load_slew2963,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,load_slew2964,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,load_slew2966,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,load_slew2976,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,load_slew2986,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.6,resized,load_slew2987,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,load_slew2995,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,load_slew3028,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,load_slew3029,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,load_slew3035,sg13g2_buf_1,sg13g2_buf_2,,
1.6,resized,load_slew3041,sg13g2_dlygate4sd2_1,sg13g2_buf_2,,
1.6,resized,load_slew3056,sg13g2_buf_1,sg13g2_buf_2,,
1.6,resized,load_slew3059,sg13g2_buf_1,sg13g2_buf_2,,
1.6,resized,max_cap2770,sg13g2_buf_8,sg13g2_buf_2,,
1.6,resized,max_cap2772,sg13g2_buf_8,sg13g2_buf_4,,
1.6,resized,max_cap2856,sg13g2_buf_8,sg13g2_buf_4,,
1.6,resized,max_cap2857,sg13g2_buf_8,sg13g2_buf_4,,
1.6,resized,max_cap2858,sg13g2_buf_8,sg13g2_buf_4,,
1.6,resized,max_cap2859,sg13g2_buf_8,sg13g2_buf_4,,
1.6,resized,max_cap2862,sg13g2_buf_4,sg13g2_buf_2,,
1.6,resized,max_cap2863,sg13g2_buf_4,sg13g2_buf_2,,
1.6,resized,max_cap7986,sg13g2_buf_4,sg13g2_buf_2,,
1.6,resized,rebuffer10159,sg13g2_inv_1,sg13g2_inv_8,,
1.6,resized,rebuffer8624,sg13g2_buf_4,sg13g2_buf_2,,
1.6,resized,rebuffer8649,sg13g2_buf_4,sg13g2_buf_2,,
1.6,resized,rebuffer8650,sg13g2_buf_4,sg13g2_buf_2,,
1.6,resized,rebuffer8651,sg13g2_buf_4,sg13g2_buf_2,,
1.6,resized,rebuffer8802,sg13g2_inv_4,sg13g2_inv_2,,
1.6,resized,rebuffer8887,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.6,resized,u_window.g_row\[3\].g_kept.row_q\[49\]$_DFF_P_,sg13g2_sdfrbpq_2,sg13g2_sdfrbpq_1,,
1.6,resized,u_window.g_row\[3\].g_kept.row_q\[64\]$_DFF_P_,sg13g2_sdfrbpq_2,sg13g2_sdfrbpq_1,,
1.6,resized,u_window.g_row\[4\].g_kept.row_q\[129\]$_DFF_P_,sg13g2_sdfrbpq_2,sg13g2_sdfrbpq_1,,
1.7,added,fanout11496,sg13g2_buf_1,,444.48,619.92
1.7,added,hold11497,sg13g2_dlygate4sd2_1,,44.16,506.52
1.7,added,hold11498,sg13g2_dlygate4sd3_1,,1417.92,1292.76
1.7,added,hold11499,sg13g2_dlygate4sd2_1,,406.08,1304.1
1.7,added,hold11500,sg13g2_dlygate4sd2_1,,1335.36,1311.66
1.7,added,hold11501,sg13g2_dlygate4sd2_1,,443.52,434.7
1.7,added,hold11502,sg13g2_dlygate4sd2_1,,468.0,498.96
1.7,added,hold11503,sg13g2_dlygate4sd1_1,,444.96,419.58
1.7,added,hold11504,sg13g2_buf_1,,287.04,510.3
1.7,added,hold11505,sg13g2_dlygate4sd1_1,,239.04,476.28
1.7,added,hold11506,sg13g2_buf_1,,338.4,510.3
1.7,added,hold11507,sg13g2_buf_1,,66.72,510.3
1.7,added,hold11508,sg13g2_dlygate4sd1_1,,442.56,453.6
1.7,added,hold11509,sg13g2_buf_1,,55.2,510.3
1.7,added,hold11510,sg13g2_buf_4,,1836.0,1338.12
1.7,added,hold11511,sg13g2_buf_1,,319.68,502.74
1.7,added,hold11512,sg13g2_dlygate4sd1_1,,224.64,480.06
1.7,added,hold11513,sg13g2_dlygate4sd1_1,,220.8,480.06
1.7,added,hold11514,sg13g2_buf_1,,209.28,468.72
1.7,added,hold11515,sg13g2_buf_1,,1918.56,1602.72
1.7,added,hold11516,sg13g2_buf_1,,912.96,1636.74
1.7,added,hold11517,sg13g2_buf_1,,912.96,1648.08
1.7,added,hold11518,sg13g2_buf_1,,918.72,1353.24
1.7,added,hold11519,sg13g2_buf_1,,918.72,1572.48
1.7,added,hold11520,sg13g2_buf_1,,919.2,1406.16
1.7,added,hold11521,sg13g2_buf_1,,1852.32,1549.8
1.7,added,hold11522,sg13g2_buf_1,,918.24,1546.02
1.7,added,hold11523,sg13g2_buf_1,,246.24,472.5
1.7,added,hold11524,sg13g2_buf_1,,245.28,476.28
1.7,added,hold11525,sg13g2_buf_1,,1849.44,1481.76
1.7,added,hold11526,sg13g2_buf_1,,1852.8,1496.88
1.7,added,hold11527,sg13g2_buf_1,,1850.4,1432.62
1.7,added,hold11528,sg13g2_buf_1,,1852.32,1459.08
1.7,added,hold11529,sg13g2_buf_1,,417.12,1360.8
1.7,added,hold11530,sg13g2_buf_1,,410.88,1655.64
1.7,added,hold11531,sg13g2_buf_1,,1833.6,1693.44
1.7,added,hold11532,sg13g2_buf_1,,404.16,1670.76
1.7,added,hold11533,sg13g2_buf_1,,912.0,1440.18
1.7,added,hold11534,sg13g2_buf_1,,413.28,1443.96
1.7,added,hold11535,sg13g2_buf_1,,410.4,1470.42
1.7,added,hold11536,sg13g2_buf_1,,1854.24,1391.04
1.7,added,hold11537,sg13g2_buf_1,,407.04,1379.7
1.7,added,hold11538,sg13g2_buf_1,,407.04,1572.48
1.7,added,hold11539,sg13g2_buf_1,,1324.8,1701.0
1.7,added,hold11540,sg13g2_buf_1,,1831.68,1375.92
1.7,added,hold11541,sg13g2_buf_1,,1833.6,1402.38
1.7,added,hold11542,sg13g2_buf_1,,1833.6,1425.06
1.7,added,hold11543,sg13g2_buf_1,,912.96,1659.42
1.7,added,hold11544,sg13g2_buf_1,,1856.64,1580.04
1.7,added,hold11545,sg13g2_buf_1,,919.68,1534.68
1.7,added,hold11546,sg13g2_buf_1,,415.2,1553.58
1.7,added,hold11547,sg13g2_buf_1,,912.96,1561.14
1.7,added,hold11548,sg13g2_buf_1,,916.8,1678.32
1.7,added,hold11549,sg13g2_buf_1,,408.96,1629.18
1.7,added,hold11550,sg13g2_buf_1,,407.04,1530.9
1.7,added,hold11551,sg13g2_buf_1,,413.28,1553.58
1.7,added,hold11552,sg13g2_buf_1,,415.2,1598.94
1.7,added,hold11553,sg13g2_buf_1,,914.88,1617.84
1.7,added,hold11554,sg13g2_buf_1,,1837.44,1372.14
1.7,added,hold11555,sg13g2_buf_1,,910.56,1512.0
1.7,added,hold11556,sg13g2_buf_1,,408.96,1655.64
1.7,added,hold11557,sg13g2_buf_1,,410.88,1587.6
1.7,added,hold11558,sg13g2_buf_1,,914.4,1489.32
1.7,added,hold11559,sg13g2_buf_1,,409.44,1538.46
1.7,added,hold11560,sg13g2_buf_1,,408.96,1617.84
1.7,added,hold11561,sg13g2_buf_1,,324.0,1009.26
1.7,added,hold11562,sg13g2_buf_1,,919.68,1625.4
1.7,added,hold11563,sg13g2_buf_1,,914.88,1651.86
1.7,added,hold11564,sg13g2_buf_1,,916.8,1640.52
1.7,added,hold11565,sg13g2_dlygate4sd2_1,,92.64,510.3
1.7,added,hold11566,sg13g2_dlygate4sd3_1,,895.2,1326.78
1.7,added,hold11567,sg13g2_dlygate4sd2_1,,76.8,506.52
1.7,added,hold11568,sg13g2_dlygate4sd3_1,,156.48,502.74
1.7,added,hold11569,sg13g2_dlygate4sd2_1,,109.44,506.52
1.7,added,hold11570,sg13g2_dlygate4sd2_1,,31.68,506.52
1.7,added,hold11571,sg13g2_dlygate4sd2_1,,215.52,498.96
1.7,added,hold11572,sg13g2_dlygate4sd2_1,,319.68,1326.78
1.7,added,hold11573,sg13g2_dlygate4sd2_1,,247.2,476.28
1.7,added,hold11574,sg13g2_dlygate4sd2_1,,171.84,502.74
1.7,added,hold11575,sg13g2_dlygate4sd2_1,,1361.76,1326.78
1.7,added,hold11576,sg13g2_dlygate4sd2_1,,451.2,385.56
1.7,added,hold11577,sg13g2_dlygate4sd2_1,,442.56,396.9
1.7,added,hold11578,sg13g2_dlygate4sd2_1,,462.24,434.7
1.7,added,hold11579,sg13g2_dlygate4sd2_1,,458.88,461.16
1.7,added,hold11580,sg13g2_dlygate4sd2_1,,451.68,438.48
1.7,added,hold11581,sg13g2_dlygate4sd2_1,,481.44,464.94
1.7,added,hold11582,sg13g2_dlygate4sd1_1,,212.16,476.28
1.7,added,hold11583,sg13g2_buf_1,,901.92,1311.66
1.7,added,hold11584,sg13g2_buf_1,,830.88,1315.44
1.7,added,hold11585,sg13g2_buf_1,,1324.8,1307.88
1.7,added,hold11586,sg13g2_buf_1,,417.12,1307.88
1.7,added,hold11587,sg13g2_buf_1,,411.36,1300.32
1.7,added,hold11588,sg13g2_buf_1,,1324.8,1323.0
1.7,added,hold11589,sg13g2_buf_1,,903.84,1304.1
1.7,added,hold11590,sg13g2_buf_1,,321.6,1527.12
1.7,added,hold11591,sg13g2_buf_1,,824.16,1659.42
1.7,added,hold11592,sg13g2_buf_1,,321.6,1625.4
1.7,added,hold11593,sg13g2_buf_1,,321.6,1591.38
1.7,added,hold11594,sg13g2_buf_1,,319.68,1534.68
1.7,added,hold11595,sg13g2_buf_1,,321.6,1659.42
1.7,added,hold11596,sg13g2_buf_1,,321.6,1557.36
1.7,added,hold11597,sg13g2_buf_1,,321.6,1549.8
1.7,added,hold11598,sg13g2_buf_1,,321.6,1595.16
1.7,added,hold11599,sg13g2_buf_1,,321.6,1614.06
1.7,added,hold11600,sg13g2_buf_1,,822.24,1682.1
1.7,added,hold11601,sg13g2_buf_1,,1324.8,1258.74
1.7,added,hold11602,sg13g2_buf_1,,1330.56,1319.22
1.7,added,hold11603,sg13g2_buf_1,,1330.56,1307.88
1.7,added,hold11604,sg13g2_buf_1,,1417.92,1262.52
1.7,resized,_26003_,sg13g2_inv_2,sg13g2_inv_1,,
1.7,resized,_30601_,sg13g2_inv_4,sg13g2_inv_1,,
1.7,resized,_31999_,sg13g2_a21oi_2,sg13g2_a21oi_1,,
1.7,resized,fanout3387,sg13g2_buf_2,sg13g2_buf_1,,
1.7,resized,hold10913,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.7,resized,hold10914,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.7,resized,hold10916,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.7,resized,hold11086,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.7,resized,hold11102,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.7,resized,hold11355,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.7,resized,hold11465,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,hold11466,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,hold11467,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.7,resized,hold11468,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,hold11469,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,hold11470,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.7,resized,hold11471,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.7,resized,hold11472,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.7,resized,hold11473,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.7,resized,hold11474,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.7,resized,hold11475,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.7,resized,hold11476,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,hold11477,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.7,resized,hold11478,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.7,resized,hold11479,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.7,resized,hold11480,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.7,resized,hold11481,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd1_1,,
1.7,resized,hold11484,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,hold11485,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,hold11486,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,hold11487,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,hold11490,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,hold11491,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,hold11492,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,hold11493,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,input49,sg13g2_dlygate4sd2_1,sg13g2_dlygate4sd1_1,,
1.7,resized,input50,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.7,resized,input51,sg13g2_dlygate4sd2_1,sg13g2_dlygate4sd1_1,,
1.7,resized,input52,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,input53,sg13g2_dlygate4sd2_1,sg13g2_dlygate4sd1_1,,
1.7,resized,input54,sg13g2_dlygate4sd2_1,sg13g2_dlygate4sd1_1,,
1.7,resized,input55,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,input56,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,input57,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,input58,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,input59,sg13g2_dlygate4sd2_1,sg13g2_dlygate4sd1_1,,
1.7,resized,input60,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,input61,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,input62,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,input63,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,input64,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.7,resized,input65,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.7,resized,input66,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.7,resized,input68,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,input69,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.7,resized,input70,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.7,resized,input72,sg13g2_dlygate4sd3_1,sg13g2_dlygate4sd2_1,,
1.7,resized,load_slew2920,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,load_slew2923,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,load_slew2924,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,load_slew2926,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,load_slew2927,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,load_slew2943,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.7,resized,load_slew2947,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,load_slew2948,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,load_slew2963,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.7,resized,load_slew2964,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,load_slew2966,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,load_slew2976,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,load_slew2986,sg13g2_dlygate4sd2_1,sg13g2_buf_1,,
1.7,resized,load_slew2987,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,load_slew2995,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,load_slew3028,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,load_slew3029,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,load_slew3031,sg13g2_buf_1,sg13g2_buf_4,,
1.7,resized,load_slew3035,sg13g2_buf_1,sg13g2_buf_2,,
1.7,resized,load_slew3036,sg13g2_buf_1,sg13g2_buf_2,,
1.7,resized,load_slew3041,sg13g2_dlygate4sd1_1,sg13g2_buf_2,,
1.7,resized,load_slew3047,sg13g2_buf_1,sg13g2_buf_8,,
1.7,resized,load_slew3048,sg13g2_buf_1,sg13g2_buf_8,,
1.7,resized,load_slew3061,sg13g2_buf_1,sg13g2_buf_2,,
1.7,resized,rebuffer10159,sg13g2_inv_1,sg13g2_inv_8,,
1.7,resized,rebuffer8802,sg13g2_inv_4,sg13g2_inv_2,,
1.7,resized,rebuffer8887,sg13g2_dlygate4sd3_1,sg13g2_buf_1,,
1.7,resized,u_window.g_row\[3\].g_kept.row_q\[64\]$_DFF_P_,sg13g2_sdfrbpq_2,sg13g2_sdfrbpq_1,,
