VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bluestem_pcc
  FOREIGN bluestem_pcc 0 0 ;
  CLASS BLOCK ;
  SIZE 2493.6 BY 1662.4 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1218.62 0 1218.82 0.72 ;
    END
  END clk_core
  PIN dec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 839.48 2493.6 839.68 ;
    END
  END dec_ready
  PIN dec_soft_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 820.58 2493.6 820.78 ;
    END
  END dec_soft_i[0]
  PIN dec_soft_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 822.68 2493.6 822.88 ;
    END
  END dec_soft_i[1]
  PIN dec_soft_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 824.78 2493.6 824.98 ;
    END
  END dec_soft_i[2]
  PIN dec_soft_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 826.88 2493.6 827.08 ;
    END
  END dec_soft_i[3]
  PIN dec_soft_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 828.98 2493.6 829.18 ;
    END
  END dec_soft_i[4]
  PIN dec_soft_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 831.08 2493.6 831.28 ;
    END
  END dec_soft_i[5]
  PIN dec_soft_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 833.18 2493.6 833.38 ;
    END
  END dec_soft_i[6]
  PIN dec_soft_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 835.28 2493.6 835.48 ;
    END
  END dec_soft_i[7]
  PIN dec_soft_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 841.58 2493.6 841.78 ;
    END
  END dec_soft_q[0]
  PIN dec_soft_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 843.68 2493.6 843.88 ;
    END
  END dec_soft_q[1]
  PIN dec_soft_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 845.78 2493.6 845.98 ;
    END
  END dec_soft_q[2]
  PIN dec_soft_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 847.88 2493.6 848.08 ;
    END
  END dec_soft_q[3]
  PIN dec_soft_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 849.98 2493.6 850.18 ;
    END
  END dec_soft_q[4]
  PIN dec_soft_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 852.08 2493.6 852.28 ;
    END
  END dec_soft_q[5]
  PIN dec_soft_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 854.18 2493.6 854.38 ;
    END
  END dec_soft_q[6]
  PIN dec_soft_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 856.28 2493.6 856.48 ;
    END
  END dec_soft_q[7]
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2492.88 837.38 2493.6 837.58 ;
    END
  END dec_valid
  PIN lane_i_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 931.88 0.72 932.08 ;
    END
  END lane_i_clk
  PIN lane_i_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 919.28 0.72 919.48 ;
    END
  END lane_i_data[0]
  PIN lane_i_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 942.38 0.72 942.58 ;
    END
  END lane_i_data[10]
  PIN lane_i_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 944.48 0.72 944.68 ;
    END
  END lane_i_data[11]
  PIN lane_i_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 921.38 0.72 921.58 ;
    END
  END lane_i_data[1]
  PIN lane_i_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 923.48 0.72 923.68 ;
    END
  END lane_i_data[2]
  PIN lane_i_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 925.58 0.72 925.78 ;
    END
  END lane_i_data[3]
  PIN lane_i_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 927.68 0.72 927.88 ;
    END
  END lane_i_data[4]
  PIN lane_i_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 929.78 0.72 929.98 ;
    END
  END lane_i_data[5]
  PIN lane_i_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 933.98 0.72 934.18 ;
    END
  END lane_i_data[6]
  PIN lane_i_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 936.08 0.72 936.28 ;
    END
  END lane_i_data[7]
  PIN lane_i_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 938.18 0.72 938.38 ;
    END
  END lane_i_data[8]
  PIN lane_i_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 940.28 0.72 940.48 ;
    END
  END lane_i_data[9]
  PIN lane_i_marker
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 946.58 0.72 946.78 ;
    END
  END lane_i_marker
  PIN lane_q_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 730.28 0.72 730.48 ;
    END
  END lane_q_clk
  PIN lane_q_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 717.68 0.72 717.88 ;
    END
  END lane_q_data[0]
  PIN lane_q_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 740.78 0.72 740.98 ;
    END
  END lane_q_data[10]
  PIN lane_q_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 742.88 0.72 743.08 ;
    END
  END lane_q_data[11]
  PIN lane_q_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 719.78 0.72 719.98 ;
    END
  END lane_q_data[1]
  PIN lane_q_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 721.88 0.72 722.08 ;
    END
  END lane_q_data[2]
  PIN lane_q_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 723.98 0.72 724.18 ;
    END
  END lane_q_data[3]
  PIN lane_q_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 726.08 0.72 726.28 ;
    END
  END lane_q_data[4]
  PIN lane_q_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 728.18 0.72 728.38 ;
    END
  END lane_q_data[5]
  PIN lane_q_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 732.38 0.72 732.58 ;
    END
  END lane_q_data[6]
  PIN lane_q_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 734.48 0.72 734.68 ;
    END
  END lane_q_data[7]
  PIN lane_q_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 736.58 0.72 736.78 ;
    END
  END lane_q_data[8]
  PIN lane_q_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 738.68 0.72 738.88 ;
    END
  END lane_q_data[9]
  PIN lane_q_marker
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 744.98 0.72 745.18 ;
    END
  END lane_q_marker
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1216.22 0 1216.42 0.72 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1192.22 0 1192.42 0.72 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1194.62 0 1194.82 0.72 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1197.02 0 1197.22 0.72 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1199.42 0 1199.62 0.72 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1201.82 0 1202.02 0.72 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1204.22 0 1204.42 0.72 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1206.62 0 1206.82 0.72 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1209.02 0 1209.22 0.72 ;
    END
  END ring_in_data[7]
  PIN ring_in_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1211.42 0 1211.62 0.72 ;
    END
  END ring_in_frame
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1228.22 0 1228.42 0.72 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1230.62 0 1230.82 0.72 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1233.02 0 1233.22 0.72 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1235.42 0 1235.62 0.72 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1237.82 0 1238.02 0.72 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1240.22 0 1240.42 0.72 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1242.62 0 1242.82 0.72 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1245.02 0 1245.22 0.72 ;
    END
  END ring_out_data[7]
  PIN ring_out_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1225.82 0 1226.02 0.72 ;
    END
  END ring_out_frame
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1221.02 0 1221.22 0.72 ;
    END
  END rst_core_n
  PIN rst_lane_i_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 948.68 0.72 948.88 ;
    END
  END rst_lane_i_n
  PIN rst_lane_q_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 747.08 0.72 747.28 ;
    END
  END rst_lane_q_n
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1213.82 0 1214.02 0.72 ;
    END
  END rst_ring_n
  PIN rst_tx_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1252.22 1661.68 1252.42 1662.4 ;
    END
  END rst_tx_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1223.42 0 1223.62 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1149.02 0 1149.22 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1173.02 0 1173.22 0.72 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1175.42 0 1175.62 0.72 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1177.82 0 1178.02 0.72 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1180.22 0 1180.42 0.72 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1182.62 0 1182.82 0.72 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1185.02 0 1185.22 0.72 ;
    END
  END scan_in[15]
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1187.42 0 1187.62 0.72 ;
    END
  END scan_in[16]
  PIN scan_in[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1189.82 0 1190.02 0.72 ;
    END
  END scan_in[17]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1151.42 0 1151.62 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1153.82 0 1154.02 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1156.22 0 1156.42 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1158.62 0 1158.82 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1161.02 0 1161.22 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1163.42 0 1163.62 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1165.82 0 1166.02 0.72 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1168.22 0 1168.42 0.72 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1170.62 0 1170.82 0.72 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1247.42 0 1247.62 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1271.42 0 1271.62 0.72 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1273.82 0 1274.02 0.72 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1276.22 0 1276.42 0.72 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1278.62 0 1278.82 0.72 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1281.02 0 1281.22 0.72 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1283.42 0 1283.62 0.72 ;
    END
  END scan_out[15]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1285.82 0 1286.02 0.72 ;
    END
  END scan_out[16]
  PIN scan_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1288.22 0 1288.42 0.72 ;
    END
  END scan_out[17]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1249.82 0 1250.02 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1252.22 0 1252.42 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1254.62 0 1254.82 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1257.02 0 1257.22 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1259.42 0 1259.62 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1261.82 0 1262.02 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1264.22 0 1264.42 0.72 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1266.62 0 1266.82 0.72 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1269.02 0 1269.22 0.72 ;
    END
  END scan_out[9]
  PIN tx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1249.82 1661.68 1250.02 1662.4 ;
    END
  END tx_clk
  PIN tx_marker
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1245.02 1661.68 1245.22 1662.4 ;
    END
  END tx_marker
  PIN tx_symbol[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1235.42 1661.68 1235.62 1662.4 ;
    END
  END tx_symbol[0]
  PIN tx_symbol[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1237.82 1661.68 1238.02 1662.4 ;
    END
  END tx_symbol[1]
  PIN tx_symbol[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1240.22 1661.68 1240.42 1662.4 ;
    END
  END tx_symbol[2]
  PIN tx_symbol[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1242.62 1661.68 1242.82 1662.4 ;
    END
  END tx_symbol[3]
  PIN tx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1247.42 1661.68 1247.62 1662.4 ;
    END
  END tx_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2430.6 22.46 2433 1637.37 ;
        RECT  2370.6 22.46 2373 1637.37 ;
        RECT  2310.6 22.46 2313 1637.37 ;
        RECT  2250.6 22.46 2253 1637.37 ;
        RECT  2190.6 22.46 2193 1637.37 ;
        RECT  2130.6 22.46 2133 1637.37 ;
        RECT  2070.6 22.46 2073 1637.37 ;
        RECT  2010.6 22.46 2013 1637.37 ;
        RECT  1950.6 22.46 1953 1636.96 ;
        RECT  1890.6 22.46 1893 1636.96 ;
        RECT  1830.6 22.46 1833 1636.96 ;
        RECT  1770.6 22.46 1773 1636.96 ;
        RECT  1710.6 22.46 1713 1636.96 ;
        RECT  1650.6 22.46 1653 1636.96 ;
        RECT  1590.6 22.46 1593 1636.96 ;
        RECT  1530.6 22.46 1533 1636.96 ;
        RECT  1470.6 22.46 1473 1636.96 ;
        RECT  1410.6 22.46 1413 1636.96 ;
        RECT  1350.6 22.46 1353 1636.96 ;
        RECT  1290.6 22.46 1293 1636.96 ;
        RECT  1230.6 22.46 1233 1637.37 ;
        RECT  1170.6 22.46 1173 1636.96 ;
        RECT  1110.6 22.46 1113 1636.96 ;
        RECT  1050.6 22.46 1053 1636.96 ;
        RECT  990.6 22.46 993 1636.96 ;
        RECT  930.6 22.46 933 1636.96 ;
        RECT  870.6 22.46 873 1636.96 ;
        RECT  810.6 22.46 813 1636.96 ;
        RECT  750.6 22.46 753 1636.96 ;
        RECT  690.6 22.46 693 1636.96 ;
        RECT  630.6 22.46 633 1636.96 ;
        RECT  570.6 22.46 573 1636.96 ;
        RECT  510.6 22.46 513 1636.96 ;
        RECT  450.6 22.46 453 1637.37 ;
        RECT  390.6 22.46 393 1637.37 ;
        RECT  330.6 22.46 333 1637.37 ;
        RECT  270.6 22.46 273 1637.37 ;
        RECT  210.6 22.46 213 1637.37 ;
        RECT  150.6 22.46 153 1637.37 ;
        RECT  90.6 22.46 93 1637.37 ;
        RECT  30.6 22.46 33 1637.37 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2460.6 22.05 2463 1636.96 ;
        RECT  2400.6 22.05 2403 1636.96 ;
        RECT  2340.6 22.05 2343 1636.96 ;
        RECT  2280.6 22.05 2283 1636.96 ;
        RECT  2220.6 22.05 2223 1636.96 ;
        RECT  2160.6 22.05 2163 1636.96 ;
        RECT  2100.6 22.05 2103 1636.96 ;
        RECT  2040.6 22.05 2043 1636.96 ;
        RECT  1980.6 22.05 1983 1636.96 ;
        RECT  1920.6 22.05 1923 1636.96 ;
        RECT  1860.6 22.05 1863 1636.96 ;
        RECT  1800.6 22.05 1803 1636.96 ;
        RECT  1740.6 22.46 1743 1636.96 ;
        RECT  1680.6 22.46 1683 1636.96 ;
        RECT  1620.6 22.46 1623 1636.96 ;
        RECT  1560.6 22.46 1563 1636.96 ;
        RECT  1500.6 22.46 1503 1636.96 ;
        RECT  1440.6 22.46 1443 1636.96 ;
        RECT  1380.6 22.46 1383 1636.96 ;
        RECT  1320.6 22.05 1323 1636.96 ;
        RECT  1260.6 22.05 1263 1636.96 ;
        RECT  1200.6 22.05 1203 1636.96 ;
        RECT  1140.6 22.46 1143 1636.96 ;
        RECT  1080.6 22.46 1083 1636.96 ;
        RECT  1020.6 22.46 1023 1636.96 ;
        RECT  960.6 22.46 963 1636.96 ;
        RECT  900.6 22.46 903 1636.96 ;
        RECT  840.6 22.46 843 1636.96 ;
        RECT  780.6 22.46 783 1636.96 ;
        RECT  720.6 22.46 723 1636.96 ;
        RECT  660.6 22.05 663 1636.96 ;
        RECT  600.6 22.05 603 1636.96 ;
        RECT  540.6 22.05 543 1636.96 ;
        RECT  480.6 22.05 483 1636.96 ;
        RECT  420.6 22.05 423 1636.96 ;
        RECT  360.6 22.05 363 1636.96 ;
        RECT  300.6 22.05 303 1636.96 ;
        RECT  240.6 22.05 243 1636.96 ;
        RECT  180.6 22.05 183 1636.96 ;
        RECT  120.6 22.05 123 1636.96 ;
        RECT  60.6 22.05 63 1636.96 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2493.6 1662.4 ;
    LAYER Metal2 ;
     RECT  0 0 2493.6 1662.4 ;
    LAYER Metal3 ;
     RECT  0 0 2493.6 1662.4 ;
    LAYER Metal4 ;
     RECT  0 0 2493.6 1662.4 ;
    LAYER Metal5 ;
     RECT  0 0 2493.6 1662.4 ;
    LAYER TopMetal1 ;
     RECT  0 0 2493.6 1662.4 ;
  END
END bluestem_pcc
END LIBRARY
