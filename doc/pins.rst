.. written by scripts/compare_pins.py

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Layer
     - Base x, y (um)
     - Narrowed x, y (um)
     - Base shape (um)
     - Narrowed shape (um)
     - Status
   * - ``ds_tdata[31]``
     - west
     - met3
     - 0.150, 482.460
     - 0.150, 482.460
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[30]``
     - west
     - met3
     - 0.150, 493.340
     - 0.150, 493.340
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[29]``
     - west
     - met3
     - 0.150, 504.900
     - 0.150, 504.900
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[28]``
     - west
     - met3
     - 0.150, 515.780
     - 0.150, 515.780
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[27]``
     - west
     - met3
     - 0.150, 527.340
     - 0.150, 527.340
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[26]``
     - west
     - met3
     - 0.150, 538.220
     - 0.150, 538.220
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[25]``
     - west
     - met3
     - 0.150, 549.780
     - 0.150, 549.780
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[24]``
     - west
     - met3
     - 0.150, 561.340
     - 0.150, 561.340
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[23]``
     - west
     - met3
     - 0.150, 572.220
     - 0.150, 572.220
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[22]``
     - west
     - met3
     - 0.150, 583.780
     - 0.150, 583.780
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[21]``
     - west
     - met3
     - 0.150, 594.660
     - 0.150, 594.660
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[20]``
     - west
     - met3
     - 0.150, 606.220
     - 0.150, 606.220
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[19]``
     - west
     - met3
     - 0.150, 617.100
     - 0.150, 617.100
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[18]``
     - west
     - met3
     - 0.150, 628.660
     - 0.150, 628.660
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[17]``
     - west
     - met3
     - 0.150, 639.540
     - 0.150, 639.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[16]``
     - west
     - met3
     - 0.150, 651.100
     - 0.150, 651.100
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[15]``
     - west
     - met3
     - 0.150, 661.980
     - 0.150, 661.980
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[14]``
     - west
     - met3
     - 0.150, 673.540
     - 0.150, 673.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[13]``
     - west
     - met3
     - 0.150, 684.420
     - 0.150, 684.420
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[12]``
     - west
     - met3
     - 0.150, 695.980
     - 0.150, 695.980
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[11]``
     - west
     - met3
     - 0.150, 706.860
     - 0.150, 706.860
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[10]``
     - west
     - met3
     - 0.150, 718.420
     - 0.150, 718.420
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[9]``
     - west
     - met3
     - 0.150, 729.300
     - 0.150, 729.300
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[8]``
     - west
     - met3
     - 0.150, 740.860
     - 0.150, 740.860
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[7]``
     - west
     - met3
     - 0.150, 751.740
     - 0.150, 751.740
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[6]``
     - west
     - met3
     - 0.150, 763.300
     - 0.150, 763.300
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[5]``
     - west
     - met3
     - 0.150, 774.180
     - 0.150, 774.180
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[4]``
     - west
     - met3
     - 0.150, 785.740
     - 0.150, 785.740
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[3]``
     - west
     - met3
     - 0.150, 796.620
     - 0.150, 796.620
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[2]``
     - west
     - met3
     - 0.150, 808.180
     - 0.150, 808.180
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[1]``
     - west
     - met3
     - 0.150, 819.060
     - 0.150, 819.060
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tdata[0]``
     - west
     - met3
     - 0.150, 830.620
     - 0.150, 830.620
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tvalid``
     - west
     - met3
     - 0.150, 841.500
     - 0.150, 841.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tready``
     - west
     - met3
     - 0.150, 853.060
     - 0.150, 853.060
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tlast``
     - west
     - met3
     - 0.150, 863.940
     - 0.150, 863.940
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tuser[8]``
     - west
     - met3
     - 0.150, 875.500
     - 0.150, 875.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tuser[7]``
     - west
     - met3
     - 0.150, 886.380
     - 0.150, 886.380
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tuser[6]``
     - west
     - met3
     - 0.150, 897.940
     - 0.150, 897.940
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tuser[5]``
     - west
     - met3
     - 0.150, 908.820
     - 0.150, 908.820
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tuser[4]``
     - west
     - met3
     - 0.150, 920.380
     - 0.150, 920.380
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tuser[3]``
     - west
     - met3
     - 0.150, 931.260
     - 0.150, 931.260
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tuser[2]``
     - west
     - met3
     - 0.150, 942.820
     - 0.150, 942.820
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tuser[1]``
     - west
     - met3
     - 0.150, 953.700
     - 0.150, 953.700
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``ds_tuser[0]``
     - west
     - met3
     - 0.150, 965.260
     - 0.150, 965.260
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``so_tdata[15]``
     - north
     - met2
     - 801.090, 1530.860
     - 801.090, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdata[14]``
     - north
     - met2
     - 805.690, 1530.860
     - 805.690, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdata[13]``
     - north
     - met2
     - 809.830, 1530.860
     - 809.830, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdata[12]``
     - north
     - met2
     - 814.430, 1530.860
     - 814.430, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdata[11]``
     - north
     - met2
     - 818.570, 1530.860
     - 818.570, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdata[10]``
     - north
     - met2
     - 823.170, 1530.860
     - 823.170, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdata[9]``
     - north
     - met2
     - 827.310, 1530.860
     - 827.310, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdata[8]``
     - north
     - met2
     - 831.910, 1530.860
     - 831.910, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdata[7]``
     - north
     - met2
     - 836.050, 1530.860
     - 836.050, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdata[6]``
     - north
     - met2
     - 840.650, 1530.860
     - 840.650, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdata[5]``
     - north
     - met2
     - 844.790, 1530.860
     - 844.790, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdata[4]``
     - north
     - met2
     - 849.390, 1530.860
     - 849.390, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdata[3]``
     - north
     - met2
     - 853.530, 1530.860
     - 853.530, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdata[2]``
     - north
     - met2
     - 858.130, 1530.860
     - 858.130, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdata[1]``
     - north
     - met2
     - 862.270, 1530.860
     - 862.270, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdata[0]``
     - north
     - met2
     - 866.870, 1530.860
     - 866.870, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tvalid``
     - north
     - met2
     - 871.010, 1530.860
     - 871.010, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tready``
     - north
     - met2
     - 875.610, 1530.860
     - 875.610, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdest[3]``
     - north
     - met2
     - 879.750, 1530.860
     - 879.750, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdest[2]``
     - north
     - met2
     - 884.350, 1530.860
     - 884.350, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdest[1]``
     - north
     - met2
     - 888.490, 1530.860
     - 888.490, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tdest[0]``
     - north
     - met2
     - 892.630, 1530.860
     - 892.630, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``so_tuser``
     - north
     - met2
     - 897.230, 1530.860
     - 897.230, 1446.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - moved in y with the edge
   * - ``cr_tdata[63]``
     - east
     - met3
     - 2284.210, 482.460
     - 2284.210, 482.460
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[62]``
     - east
     - met3
     - 2284.210, 488.580
     - 2284.210, 488.580
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[61]``
     - east
     - met3
     - 2284.210, 495.380
     - 2284.210, 495.380
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[60]``
     - east
     - met3
     - 2284.210, 501.500
     - 2284.210, 501.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[59]``
     - east
     - met3
     - 2284.210, 508.300
     - 2284.210, 508.300
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[58]``
     - east
     - met3
     - 2284.210, 514.420
     - 2284.210, 514.420
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[57]``
     - east
     - met3
     - 2284.210, 521.220
     - 2284.210, 521.220
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[56]``
     - east
     - met3
     - 2284.210, 527.340
     - 2284.210, 527.340
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[55]``
     - east
     - met3
     - 2284.210, 534.140
     - 2284.210, 534.140
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[54]``
     - east
     - met3
     - 2284.210, 540.260
     - 2284.210, 540.260
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[53]``
     - east
     - met3
     - 2284.210, 547.060
     - 2284.210, 547.060
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[52]``
     - east
     - met3
     - 2284.210, 553.180
     - 2284.210, 553.180
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[51]``
     - east
     - met3
     - 2284.210, 559.980
     - 2284.210, 559.980
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[50]``
     - east
     - met3
     - 2284.210, 566.100
     - 2284.210, 566.100
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[49]``
     - east
     - met3
     - 2284.210, 572.220
     - 2284.210, 572.220
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[48]``
     - east
     - met3
     - 2284.210, 579.020
     - 2284.210, 579.020
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[47]``
     - east
     - met3
     - 2284.210, 585.140
     - 2284.210, 585.140
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[46]``
     - east
     - met3
     - 2284.210, 591.940
     - 2284.210, 591.940
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[45]``
     - east
     - met3
     - 2284.210, 598.060
     - 2284.210, 598.060
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[44]``
     - east
     - met3
     - 2284.210, 604.860
     - 2284.210, 604.860
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[43]``
     - east
     - met3
     - 2284.210, 610.980
     - 2284.210, 610.980
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[42]``
     - east
     - met3
     - 2284.210, 617.780
     - 2284.210, 617.780
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[41]``
     - east
     - met3
     - 2284.210, 623.900
     - 2284.210, 623.900
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[40]``
     - east
     - met3
     - 2284.210, 630.700
     - 2284.210, 630.700
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[39]``
     - east
     - met3
     - 2284.210, 636.820
     - 2284.210, 636.820
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[38]``
     - east
     - met3
     - 2284.210, 643.620
     - 2284.210, 643.620
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[37]``
     - east
     - met3
     - 2284.210, 649.740
     - 2284.210, 649.740
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[36]``
     - east
     - met3
     - 2284.210, 655.860
     - 2284.210, 655.860
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[35]``
     - east
     - met3
     - 2284.210, 662.660
     - 2284.210, 662.660
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[34]``
     - east
     - met3
     - 2284.210, 668.780
     - 2284.210, 668.780
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[33]``
     - east
     - met3
     - 2284.210, 675.580
     - 2284.210, 675.580
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[32]``
     - east
     - met3
     - 2284.210, 681.700
     - 2284.210, 681.700
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[31]``
     - east
     - met3
     - 2284.210, 688.500
     - 2284.210, 688.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[30]``
     - east
     - met3
     - 2284.210, 694.620
     - 2284.210, 694.620
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[29]``
     - east
     - met3
     - 2284.210, 701.420
     - 2284.210, 701.420
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[28]``
     - east
     - met3
     - 2284.210, 707.540
     - 2284.210, 707.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[27]``
     - east
     - met3
     - 2284.210, 714.340
     - 2284.210, 714.340
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[26]``
     - east
     - met3
     - 2284.210, 720.460
     - 2284.210, 720.460
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[25]``
     - east
     - met3
     - 2284.210, 727.260
     - 2284.210, 727.260
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[24]``
     - east
     - met3
     - 2284.210, 733.380
     - 2284.210, 733.380
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[23]``
     - east
     - met3
     - 2284.210, 740.180
     - 2284.210, 740.180
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[22]``
     - east
     - met3
     - 2284.210, 746.300
     - 2284.210, 746.300
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[21]``
     - east
     - met3
     - 2284.210, 752.420
     - 2284.210, 752.420
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[20]``
     - east
     - met3
     - 2284.210, 759.220
     - 2284.210, 759.220
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[19]``
     - east
     - met3
     - 2284.210, 765.340
     - 2284.210, 765.340
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[18]``
     - east
     - met3
     - 2284.210, 772.140
     - 2284.210, 772.140
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[17]``
     - east
     - met3
     - 2284.210, 778.260
     - 2284.210, 778.260
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[16]``
     - east
     - met3
     - 2284.210, 785.060
     - 2284.210, 785.060
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[15]``
     - east
     - met3
     - 2284.210, 791.180
     - 2284.210, 791.180
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[14]``
     - east
     - met3
     - 2284.210, 797.980
     - 2284.210, 797.980
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[13]``
     - east
     - met3
     - 2284.210, 804.100
     - 2284.210, 804.100
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[12]``
     - east
     - met3
     - 2284.210, 810.900
     - 2284.210, 810.900
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[11]``
     - east
     - met3
     - 2284.210, 817.020
     - 2284.210, 817.020
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[10]``
     - east
     - met3
     - 2284.210, 823.820
     - 2284.210, 823.820
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[9]``
     - east
     - met3
     - 2284.210, 829.940
     - 2284.210, 829.940
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[8]``
     - east
     - met3
     - 2284.210, 836.740
     - 2284.210, 836.740
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[7]``
     - east
     - met3
     - 2284.210, 842.860
     - 2284.210, 842.860
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[6]``
     - east
     - met3
     - 2284.210, 848.980
     - 2284.210, 848.980
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[5]``
     - east
     - met3
     - 2284.210, 855.780
     - 2284.210, 855.780
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[4]``
     - east
     - met3
     - 2284.210, 861.900
     - 2284.210, 861.900
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[3]``
     - east
     - met3
     - 2284.210, 868.700
     - 2284.210, 868.700
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[2]``
     - east
     - met3
     - 2284.210, 874.820
     - 2284.210, 874.820
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[1]``
     - east
     - met3
     - 2284.210, 881.620
     - 2284.210, 881.620
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tdata[0]``
     - east
     - met3
     - 2284.210, 887.740
     - 2284.210, 887.740
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tvalid``
     - east
     - met3
     - 2284.210, 894.540
     - 2284.210, 894.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tready``
     - east
     - met3
     - 2284.210, 900.660
     - 2284.210, 900.660
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tlast``
     - east
     - met3
     - 2284.210, 907.460
     - 2284.210, 907.460
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tuser[8]``
     - east
     - met3
     - 2284.210, 913.580
     - 2284.210, 913.580
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tuser[7]``
     - east
     - met3
     - 2284.210, 920.380
     - 2284.210, 920.380
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tuser[6]``
     - east
     - met3
     - 2284.210, 926.500
     - 2284.210, 926.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tuser[5]``
     - east
     - met3
     - 2284.210, 932.620
     - 2284.210, 932.620
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tuser[4]``
     - east
     - met3
     - 2284.210, 939.420
     - 2284.210, 939.420
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tuser[3]``
     - east
     - met3
     - 2284.210, 945.540
     - 2284.210, 945.540
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tuser[2]``
     - east
     - met3
     - 2284.210, 952.340
     - 2284.210, 952.340
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tuser[1]``
     - east
     - met3
     - 2284.210, 958.460
     - 2284.210, 958.460
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cr_tuser[0]``
     - east
     - met3
     - 2284.210, 965.260
     - 2284.210, 965.260
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``test_mode``
     - south
     - met2
     - 497.030, 0.500
     - 497.030, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_en``
     - south
     - met2
     - 513.590, 0.500
     - 513.590, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_in[7]``
     - south
     - met2
     - 530.150, 0.500
     - 530.150, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_in[6]``
     - south
     - met2
     - 546.710, 0.500
     - 546.710, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_in[5]``
     - south
     - met2
     - 563.270, 0.500
     - 563.270, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_in[4]``
     - south
     - met2
     - 579.370, 0.500
     - 579.370, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_in[3]``
     - south
     - met2
     - 595.930, 0.500
     - 595.930, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_in[2]``
     - south
     - met2
     - 612.490, 0.500
     - 612.490, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_in[1]``
     - south
     - met2
     - 629.050, 0.500
     - 629.050, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_in[0]``
     - south
     - met2
     - 645.610, 0.500
     - 645.610, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_out[7]``
     - south
     - met2
     - 661.710, 0.500
     - 661.710, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_out[6]``
     - south
     - met2
     - 678.270, 0.500
     - 678.270, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_out[5]``
     - south
     - met2
     - 694.830, 0.500
     - 694.830, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_out[4]``
     - south
     - met2
     - 711.390, 0.500
     - 711.390, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_out[3]``
     - south
     - met2
     - 727.950, 0.500
     - 727.950, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_out[2]``
     - south
     - met2
     - 744.050, 0.500
     - 744.050, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_out[1]``
     - south
     - met2
     - 760.610, 0.500
     - 760.610, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``scan_out[0]``
     - south
     - met2
     - 777.170, 0.500
     - 777.170, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``rst_cfg_n``
     - south
     - met2
     - 805.230, 0.500
     - 805.230, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``rst_core_n``
     - south
     - met2
     - 809.370, 0.500
     - 809.370, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``clk_cfg``
     - south
     - met2
     - 815.350, 0.500
     - 815.350, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``clk_core``
     - south
     - met2
     - 819.030, 0.500
     - 819.030, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_arready``
     - south
     - met2
     - 921.150, 0.500
     - 921.150, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_arvalid``
     - south
     - met2
     - 925.750, 0.500
     - 925.750, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_awready``
     - south
     - met2
     - 930.810, 0.500
     - 930.810, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_awvalid``
     - south
     - met2
     - 935.410, 0.500
     - 935.410, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_bready``
     - south
     - met2
     - 940.010, 0.500
     - 940.010, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_bvalid``
     - south
     - met2
     - 945.070, 0.500
     - 945.070, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rready``
     - south
     - met2
     - 949.670, 0.500
     - 949.670, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rvalid``
     - south
     - met2
     - 954.270, 0.500
     - 954.270, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wready``
     - south
     - met2
     - 958.870, 0.500
     - 958.870, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wvalid``
     - south
     - met2
     - 963.930, 0.500
     - 963.930, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_araddr[5]``
     - south
     - met2
     - 968.530, 0.500
     - 968.530, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_araddr[4]``
     - south
     - met2
     - 973.130, 0.500
     - 973.130, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_araddr[3]``
     - south
     - met2
     - 978.190, 0.500
     - 978.190, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_araddr[2]``
     - south
     - met2
     - 982.790, 0.500
     - 982.790, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_araddr[1]``
     - south
     - met2
     - 987.390, 0.500
     - 987.390, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_araddr[0]``
     - south
     - met2
     - 991.990, 0.500
     - 991.990, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_awaddr[5]``
     - south
     - met2
     - 997.050, 0.500
     - 997.050, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_awaddr[4]``
     - south
     - met2
     - 1001.650, 0.500
     - 1001.650, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_awaddr[3]``
     - south
     - met2
     - 1006.250, 0.500
     - 1006.250, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_awaddr[2]``
     - south
     - met2
     - 1010.850, 0.500
     - 1010.850, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_awaddr[1]``
     - south
     - met2
     - 1015.910, 0.500
     - 1015.910, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_awaddr[0]``
     - south
     - met2
     - 1020.510, 0.500
     - 1020.510, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_bresp[1]``
     - south
     - met2
     - 1025.110, 0.500
     - 1025.110, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_bresp[0]``
     - south
     - met2
     - 1030.170, 0.500
     - 1030.170, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[31]``
     - south
     - met2
     - 1034.770, 0.500
     - 1034.770, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[30]``
     - south
     - met2
     - 1039.370, 0.500
     - 1039.370, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[29]``
     - south
     - met2
     - 1043.970, 0.500
     - 1043.970, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[28]``
     - south
     - met2
     - 1049.030, 0.500
     - 1049.030, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[27]``
     - south
     - met2
     - 1053.630, 0.500
     - 1053.630, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[26]``
     - south
     - met2
     - 1058.230, 0.500
     - 1058.230, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[25]``
     - south
     - met2
     - 1063.290, 0.500
     - 1063.290, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[24]``
     - south
     - met2
     - 1067.890, 0.500
     - 1067.890, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[23]``
     - south
     - met2
     - 1072.490, 0.500
     - 1072.490, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[22]``
     - south
     - met2
     - 1077.090, 0.500
     - 1077.090, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[21]``
     - south
     - met2
     - 1082.150, 0.500
     - 1082.150, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[20]``
     - south
     - met2
     - 1086.750, 0.500
     - 1086.750, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[19]``
     - south
     - met2
     - 1091.350, 0.500
     - 1091.350, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[18]``
     - south
     - met2
     - 1096.410, 0.500
     - 1096.410, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[17]``
     - south
     - met2
     - 1101.010, 0.500
     - 1101.010, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[16]``
     - south
     - met2
     - 1105.610, 0.500
     - 1105.610, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[15]``
     - south
     - met2
     - 1110.210, 0.500
     - 1110.210, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[14]``
     - south
     - met2
     - 1115.270, 0.500
     - 1115.270, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[13]``
     - south
     - met2
     - 1119.870, 0.500
     - 1119.870, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[12]``
     - south
     - met2
     - 1124.470, 0.500
     - 1124.470, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[11]``
     - south
     - met2
     - 1129.070, 0.500
     - 1129.070, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[10]``
     - south
     - met2
     - 1134.130, 0.500
     - 1134.130, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[9]``
     - south
     - met2
     - 1138.730, 0.500
     - 1138.730, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[8]``
     - south
     - met2
     - 1143.330, 0.500
     - 1143.330, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[7]``
     - south
     - met2
     - 1148.390, 0.500
     - 1148.390, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[6]``
     - south
     - met2
     - 1152.990, 0.500
     - 1152.990, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[5]``
     - south
     - met2
     - 1157.590, 0.500
     - 1157.590, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[4]``
     - south
     - met2
     - 1162.190, 0.500
     - 1162.190, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[3]``
     - south
     - met2
     - 1167.250, 0.500
     - 1167.250, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[2]``
     - south
     - met2
     - 1171.850, 0.500
     - 1171.850, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[1]``
     - south
     - met2
     - 1176.450, 0.500
     - 1176.450, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rdata[0]``
     - south
     - met2
     - 1181.510, 0.500
     - 1181.510, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rresp[1]``
     - south
     - met2
     - 1186.110, 0.500
     - 1186.110, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_rresp[0]``
     - south
     - met2
     - 1190.710, 0.500
     - 1190.710, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[31]``
     - south
     - met2
     - 1195.310, 0.500
     - 1195.310, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[30]``
     - south
     - met2
     - 1200.370, 0.500
     - 1200.370, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[29]``
     - south
     - met2
     - 1204.970, 0.500
     - 1204.970, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[28]``
     - south
     - met2
     - 1209.570, 0.500
     - 1209.570, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[27]``
     - south
     - met2
     - 1214.630, 0.500
     - 1214.630, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[26]``
     - south
     - met2
     - 1219.230, 0.500
     - 1219.230, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[25]``
     - south
     - met2
     - 1223.830, 0.500
     - 1223.830, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[24]``
     - south
     - met2
     - 1228.430, 0.500
     - 1228.430, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[23]``
     - south
     - met2
     - 1233.490, 0.500
     - 1233.490, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[22]``
     - south
     - met2
     - 1238.090, 0.500
     - 1238.090, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[21]``
     - south
     - met2
     - 1242.690, 0.500
     - 1242.690, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[20]``
     - south
     - met2
     - 1247.290, 0.500
     - 1247.290, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[19]``
     - south
     - met2
     - 1252.350, 0.500
     - 1252.350, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[18]``
     - south
     - met2
     - 1256.950, 0.500
     - 1256.950, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[17]``
     - south
     - met2
     - 1261.550, 0.500
     - 1261.550, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[16]``
     - south
     - met2
     - 1266.610, 0.500
     - 1266.610, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[15]``
     - south
     - met2
     - 1271.210, 0.500
     - 1271.210, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[14]``
     - south
     - met2
     - 1275.810, 0.500
     - 1275.810, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[13]``
     - south
     - met2
     - 1280.410, 0.500
     - 1280.410, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[12]``
     - south
     - met2
     - 1285.470, 0.500
     - 1285.470, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[11]``
     - south
     - met2
     - 1290.070, 0.500
     - 1290.070, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[10]``
     - south
     - met2
     - 1294.670, 0.500
     - 1294.670, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[9]``
     - south
     - met2
     - 1299.730, 0.500
     - 1299.730, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[8]``
     - south
     - met2
     - 1304.330, 0.500
     - 1304.330, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[7]``
     - south
     - met2
     - 1308.930, 0.500
     - 1308.930, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[6]``
     - south
     - met2
     - 1313.530, 0.500
     - 1313.530, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[5]``
     - south
     - met2
     - 1318.590, 0.500
     - 1318.590, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[4]``
     - south
     - met2
     - 1323.190, 0.500
     - 1323.190, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[3]``
     - south
     - met2
     - 1327.790, 0.500
     - 1327.790, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[2]``
     - south
     - met2
     - 1332.850, 0.500
     - 1332.850, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[1]``
     - south
     - met2
     - 1337.450, 0.500
     - 1337.450, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wdata[0]``
     - south
     - met2
     - 1342.050, 0.500
     - 1342.050, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wstrb[3]``
     - south
     - met2
     - 1346.650, 0.500
     - 1346.650, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wstrb[2]``
     - south
     - met2
     - 1351.710, 0.500
     - 1351.710, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wstrb[1]``
     - south
     - met2
     - 1356.310, 0.500
     - 1356.310, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``cfg_wstrb[0]``
     - south
     - met2
     - 1360.910, 0.500
     - 1360.910, 0.500
     - 0.300 x 1.000
     - 0.300 x 1.000
     - same
   * - ``VDD``
     - supply
     - met5
     - 55 shapes
     - 52 shapes
     - 2264.120 x 1.600
     - 2264.120 x 1.600
     - 3 shapes dropped at north
   * - ``VSS``
     - supply
     - met5
     - 56 shapes
     - 52 shapes
     - 2264.120 x 1.600
     - 2264.120 x 1.600
     - 4 shapes dropped at north
