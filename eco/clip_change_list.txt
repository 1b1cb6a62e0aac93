# =============================================================================
# clip_change_list.txt -- CLIP change on the spare cells, release 1.3
# =============================================================================
# generator: eco/clip_change_gen.py
# input build/jargeau_pwm/reports/4_spares.txt sha256 95dd60f73d02e1c88cac340c4b50235b5a7319a7c4597c627ba84dac44ba3bd9
# input build/jargeau_pwm/eco/10_eco.odb sha256 2694261997d61086c0bab8856ddbdf5a10c23f15325bfa420d7e0daf9522ed34
# input build/jargeau_pwm/meco/change/clip_change_farrow.v sha256 b08b6c21776ee8670b6d6310d8f4000765be9aa0b56d7f17fd90fe3ed53b800d
# input build/jargeau_pwm/meco/change/clip_change_cfg.v sha256 3ff5b7454ffbede511a02ac74839e9b376eca605638b218e9e356c660a11a332
# connect INSTANCE PIN NET / splice INSTANCE PIN OLD_NET NEW_NET / net NET DRIVER_INSTANCE DRIVER_PIN LENGTH_UM
# LENGTH_UM: rectilinear spanning tree over the driver's and loads' pins
#
# site farrow at (1223.5, 372.3) um
# port farrow clk_core -
# port farrow frame_cyc[0] net8087  (u_sched.frame_cyc[0], by spare_g02_buf_4_1 12 um from its net)
# port farrow frame_cyc[1] net8085  (u_sched.frame_cyc[1], by spare_g03_buf_4_1 38 um from its net)
# port farrow frame_cyc[2] frame_cyc\[2\]  (u_sched.frame_cyc[2], by spare_g12_buf_4_1 73 um from its net)
# port farrow frame_cyc[3] net8080  (u_sched.frame_cyc[3], by spare_g21_buf_4_1 108 um from its net)
# port farrow frame_cyc[4] net8590  (u_sched.frame_cyc[4], by spare_g13_buf_4_1 13 um from its net)
# port farrow fw_data[0] fw_data\[0\]  (u_farrow.fw_data[0], 28 um from the site)
# port farrow fw_data[1] fw_data\[1\]  (u_farrow.fw_data[1], 40 um from the site)
# port farrow fw_data[2] fw_data\[2\]  (u_farrow.fw_data[2], 39 um from the site)
# port farrow fw_data[3] fw_data\[3\]  (u_farrow.fw_data[3], 46 um from the site)
# port farrow fw_data[4] fw_data\[4\]  (u_farrow.fw_data[4], 52 um from the site)
# port farrow fw_data[5] fw_data\[5\]  (u_farrow.fw_data[5], 42 um from the site)
# port farrow fw_data[6] fw_data\[6\]  (u_farrow.fw_data[6], 47 um from the site)
# port farrow fw_data[7] fw_data\[7\]  (u_farrow.fw_data[7], 48 um from the site)
# port farrow fw_data[8] fw_data\[8\]  (u_farrow.fw_data[8], 54 um from the site)
# port farrow fw_data[9] fw_data\[9\]  (u_farrow.fw_data[9], 64 um from the site)
# port farrow fw_data[10] fw_data\[10\]  (u_farrow.fw_data[10], 66 um from the site)
# port farrow fw_data[11] fw_data\[11\]  (u_farrow.fw_data[11], 56 um from the site)
# port farrow fw_data[12] fw_data\[12\]  (u_farrow.fw_data[12], 50 um from the site)
# port farrow fw_data[13] fw_data\[13\]  (u_farrow.fw_data[13], 46 um from the site)
# port farrow fw_data[14] fw_data\[14\]  (u_farrow.fw_data[14], 50 um from the site)
# port farrow fw_data[15] fw_data\[15\]  (u_farrow.fw_data[15], 54 um from the site)
# port farrow fw_data[16] fw_data\[16\]  (u_farrow.fw_data[16], 36 um from the site)
# port farrow fw_data[17] fw_data\[17\]  (u_farrow.fw_data[17], 42 um from the site)
# port farrow fw_data[18] fw_data\[18\]  (u_farrow.fw_data[18], 45 um from the site)
# port farrow fw_data[19] fw_data\[19\]  (u_farrow.fw_data[19], 43 um from the site)
# port farrow fw_data[20] fw_data\[20\]  (u_farrow.fw_data[20], 92 um from the site)
# port farrow fw_data[21] fw_data\[21\]  (u_farrow.fw_data[21], 77 um from the site)
# port farrow fw_data[22] fw_data\[22\]  (u_farrow.fw_data[22], 75 um from the site)
# port farrow fw_data[23] fw_data\[23\]  (u_farrow.fw_data[23], 101 um from the site)
# port farrow fw_data[24] fw_data\[24\]  (u_farrow.fw_data[24], 95 um from the site)
# port farrow core_rst_n net8493  (u_core_reset_sync output _07373_, 85 um from the site)
# port farrow clear_req clip_clear_req  (from the configuration site)
# port farrow clear_mask[0] clip_clear_mask_0  (from the configuration site)
# port farrow clear_mask[1] clip_clear_mask_1  (from the configuration site)
# port farrow clear_mask[2] clip_clear_mask_2  (from the configuration site)
# port farrow clear_mask[3] clip_clear_mask_3  (from the configuration site)
# port farrow clear_mask[4] clip_clear_mask_4  (from the configuration site)
# port farrow clear_mask[5] clip_clear_mask_5  (from the configuration site)
# port farrow clear_mask[6] clip_clear_mask_6  (from the configuration site)
# port farrow clear_mask[7] clip_clear_mask_7  (from the configuration site)
# port farrow clip[0] scan_chain_1_604  (the spare flop's Q net, its scan chain net)
# port farrow clip[1] scan_chain_1_602  (the spare flop's Q net, its scan chain net)
# port farrow clip[2] scan_chain_1_605  (the spare flop's Q net, its scan chain net)
# port farrow clip[3] scan_chain_1_601  (the spare flop's Q net, its scan chain net)
# port farrow clip[4] scan_chain_1_606  (the spare flop's Q net, its scan chain net)
# port farrow clip[5] scan_chain_1_600  (the spare flop's Q net, its scan chain net)
# port farrow clip[6] scan_chain_1_607  (the spare flop's Q net, its scan chain net)
# port farrow clip[7] scan_chain_1_599  (the spare flop's Q net, its scan chain net)
# bind farrow _062_ spare_farrow_inv_1_2 sg13g2_inv_1
# bind farrow _063_ spare_g24_nand2_2_2 sg13g2_nand2_2
# bind farrow _064_ spare_farrow_nor2_1_3 sg13g2_nor2_1
# bind farrow _065_ spare_farrow_nor2_1_1 sg13g2_nor2_1
# bind farrow _066_ spare_farrow_nand2_1_1 sg13g2_nand2_1
# bind farrow _067_ spare_farrow_nor4_1_1 sg13g2_nor4_1
# bind farrow _068_ spare_farrow_nand2b_1_1 sg13g2_nand2b_1
# bind farrow _069_ spare_farrow_o21ai_1_3 sg13g2_o21ai_1
# bind farrow _070_ spare_farrow_nor2_1_2 sg13g2_nor2_1
# bind farrow _071_ spare_farrow_nor2_1_7 sg13g2_nor2_1
# bind farrow _072_ spare_farrow_nand4_1_2 sg13g2_nand4_1
# bind farrow _073_ spare_farrow_inv_1_4 sg13g2_inv_1
# bind farrow _074_ spare_farrow_nand2b_1_2 sg13g2_nand2b_1
# bind farrow _075_ spare_farrow_inv_1_3 sg13g2_inv_1
# bind farrow _076_ spare_farrow_a22oi_1_2 sg13g2_a22oi_1
# bind farrow _077_ spare_farrow_nor4_1_3 sg13g2_nor4_1
# bind farrow _078_ spare_farrow_nor2_1_10 sg13g2_nor2_1
# bind farrow _079_ spare_farrow_nor2_1_5 sg13g2_nor2_1
# bind farrow _080_ spare_farrow_inv_1_5 sg13g2_inv_1
# bind farrow _081_ spare_farrow_nor4_1_4 sg13g2_nor4_1
# bind farrow _082_ spare_farrow_nand4_1_4 sg13g2_nand4_1
# bind farrow _083_ spare_farrow_nor2_1_4 sg13g2_nor2_1
# bind farrow _084_ spare_farrow_inv_1_6 sg13g2_inv_1
# bind farrow _085_ spare_farrow_nand4_1_3 sg13g2_nand4_1
# bind farrow _086_ spare_farrow_inv_1_9 sg13g2_inv_1
# bind farrow _087_ spare_farrow_buf_4_10 sg13g2_buf_4
# bind farrow _088_ spare_farrow_o21ai_1_2 sg13g2_o21ai_1
# bind farrow _089_ spare_farrow_inv_1_12 sg13g2_inv_1
# bind farrow _090_ spare_farrow_a21oi_1_4 sg13g2_a21oi_1
# bind farrow _091_ spare_farrow_inv_1_8 sg13g2_inv_1
# bind farrow _092_ spare_farrow_nand4_1_6 sg13g2_nand4_1
# bind farrow _093_ spare_farrow_inv_1_10 sg13g2_inv_1
# bind farrow _094_ spare_farrow_o21ai_1_6 sg13g2_o21ai_1
# bind farrow _095_ spare_farrow_a21oi_1_5 sg13g2_a21oi_1
# bind farrow _096_ spare_farrow_nand4_1_5 sg13g2_nand4_1
# bind farrow _097_ spare_farrow_inv_1_15 sg13g2_inv_1
# bind farrow _098_ spare_farrow_o21ai_1_4 sg13g2_o21ai_1
# bind farrow _099_ spare_farrow_a21oi_1_6 sg13g2_a21oi_1
# bind farrow _100_ spare_farrow_inv_1_14 sg13g2_inv_1
# bind farrow _101_ spare_farrow_nand4_1_7 sg13g2_nand4_1
# bind farrow _102_ spare_farrow_inv_1_17 sg13g2_inv_1
# bind farrow _103_ spare_farrow_o21ai_1_9 sg13g2_o21ai_1
# bind farrow _104_ spare_farrow_a21oi_1_7 sg13g2_a21oi_1
# bind farrow _105_ spare_farrow_nand4_1_1 sg13g2_nand4_1
# bind farrow _106_ spare_farrow_inv_1_1 sg13g2_inv_1
# bind farrow _107_ spare_farrow_o21ai_1_11 sg13g2_o21ai_1
# bind farrow _108_ spare_farrow_a21oi_1_1 sg13g2_a21oi_1
# bind farrow _109_ spare_farrow_nand4_1_10 sg13g2_nand4_1
# bind farrow _110_ spare_farrow_inv_1_21 sg13g2_inv_1
# bind farrow _111_ spare_farrow_o21ai_1_8 sg13g2_o21ai_1
# bind farrow _112_ spare_farrow_a21oi_1_3 sg13g2_a21oi_1
# bind farrow _113_ spare_farrow_nand4_1_8 sg13g2_nand4_1
# bind farrow _114_ spare_farrow_inv_1_23 sg13g2_inv_1
# bind farrow _115_ spare_farrow_o21ai_1_1 sg13g2_o21ai_1
# bind farrow _116_ spare_farrow_a21oi_1_2 sg13g2_a21oi_1
# bind farrow _117_ spare_farrow_nand2_1_2 sg13g2_nand2_1
# bind farrow _118_ spare_farrow_inv_1_11 sg13g2_inv_1
# bind farrow _119_ spare_farrow_nand4_1_11 sg13g2_nand4_1
# bind farrow _120_ spare_farrow_inv_1_7 sg13g2_inv_1
# bind farrow _121_ spare_farrow_o21ai_1_5 sg13g2_o21ai_1
# bind farrow _122_ spare_farrow_a21oi_1_9 sg13g2_a21oi_1
# bind farrow clear_seen$_SDFF_PN0_ spare_farrow_sdfrbp_1_1 sg13g2_sdfrbp_1
# bind farrow clip[0]$_SDFF_PN0_ spare_farrow_sdfrbp_1_3 sg13g2_sdfrbp_1
# bind farrow clip[1]$_SDFF_PN0_ spare_farrow_sdfrbp_1_2 sg13g2_sdfrbp_1
# bind farrow clip[2]$_SDFF_PN0_ spare_farrow_sdfrbp_1_5 sg13g2_sdfrbp_1
# bind farrow clip[3]$_SDFF_PN0_ spare_farrow_sdfrbp_1_4 sg13g2_sdfrbp_1
# bind farrow clip[4]$_SDFF_PN0_ spare_farrow_sdfrbp_1_7 sg13g2_sdfrbp_1
# bind farrow clip[5]$_SDFF_PN0_ spare_farrow_sdfrbp_1_6 sg13g2_sdfrbp_1
# bind farrow clip[6]$_SDFF_PN0_ spare_farrow_sdfrbp_1_9 sg13g2_sdfrbp_1
# bind farrow clip[7]$_SDFF_PN0_ spare_farrow_sdfrbp_1_8 sg13g2_sdfrbp_1
connect spare_farrow_sdfrbp_1_1 D clip_farrow_n02
connect spare_farrow_sdfrbp_1_3 D clip_farrow_n03
connect spare_farrow_sdfrbp_1_2 D clip_farrow_n04
connect spare_farrow_sdfrbp_1_5 D clip_farrow_n05
connect spare_farrow_sdfrbp_1_4 D clip_farrow_n06
connect spare_farrow_sdfrbp_1_7 D clip_farrow_n07
connect spare_farrow_sdfrbp_1_6 D clip_farrow_n08
connect spare_farrow_sdfrbp_1_9 D clip_farrow_n09
connect spare_farrow_sdfrbp_1_8 D clip_farrow_n10
connect spare_farrow_inv_1_2 A scan_chain_1_603
connect spare_farrow_inv_1_2 Y clip_farrow_n11
connect spare_g24_nand2_2_2 A clip_farrow_n11
connect spare_g24_nand2_2_2 B clip_clear_req
connect spare_g24_nand2_2_2 Y clip_farrow_n12
connect spare_farrow_nor2_1_3 A fw_data\[3\]
connect spare_farrow_nor2_1_3 B fw_data\[0\]
connect spare_farrow_nor2_1_3 Y clip_farrow_n13
connect spare_farrow_nor2_1_1 A fw_data\[6\]
connect spare_farrow_nor2_1_1 B fw_data\[5\]
connect spare_farrow_nor2_1_1 Y clip_farrow_n14
connect spare_farrow_nand2_1_1 A clip_farrow_n13
connect spare_farrow_nand2_1_1 B clip_farrow_n14
connect spare_farrow_nand2_1_1 Y clip_farrow_n15
connect spare_farrow_nor4_1_1 A fw_data\[18\]
connect spare_farrow_nor4_1_1 B fw_data\[19\]
connect spare_farrow_nor4_1_1 C fw_data\[16\]
connect spare_farrow_nor4_1_1 D clip_farrow_n15
connect spare_farrow_nor4_1_1 Y clip_farrow_n16
connect spare_farrow_nand2b_1_1 A_N fw_data\[24\]
connect spare_farrow_nand2b_1_1 B fw_data\[21\]
connect spare_farrow_nand2b_1_1 Y clip_farrow_n17
connect spare_farrow_o21ai_1_3 A1 fw_data\[22\]
connect spare_farrow_o21ai_1_3 A2 fw_data\[23\]
connect spare_farrow_o21ai_1_3 B1 clip_farrow_n17
connect spare_farrow_o21ai_1_3 Y clip_farrow_n18
connect spare_farrow_nor2_1_2 A fw_data\[10\]
connect spare_farrow_nor2_1_2 B fw_data\[9\]
connect spare_farrow_nor2_1_2 Y clip_farrow_n19
connect spare_farrow_nor2_1_7 A fw_data\[15\]
connect spare_farrow_nor2_1_7 B fw_data\[12\]
connect spare_farrow_nor2_1_7 Y clip_farrow_n20
connect spare_farrow_nand4_1_2 A clip_farrow_n16
connect spare_farrow_nand4_1_2 B clip_farrow_n18
connect spare_farrow_nand4_1_2 C clip_farrow_n19
connect spare_farrow_nand4_1_2 D clip_farrow_n20
connect spare_farrow_nand4_1_2 Y clip_farrow_n21
connect spare_farrow_inv_1_4 A fw_data\[13\]
connect spare_farrow_inv_1_4 Y clip_farrow_n22
connect spare_farrow_nand2b_1_2 A_N fw_data\[14\]
connect spare_farrow_nand2b_1_2 B clip_farrow_n22
connect spare_farrow_nand2b_1_2 Y clip_farrow_n23
connect spare_farrow_inv_1_3 A fw_data\[21\]
connect spare_farrow_inv_1_3 Y clip_farrow_n24
connect spare_farrow_a22oi_1_2 A1 fw_data\[22\]
connect spare_farrow_a22oi_1_2 A2 fw_data\[23\]
connect spare_farrow_a22oi_1_2 B1 fw_data\[24\]
connect spare_farrow_a22oi_1_2 B2 clip_farrow_n24
connect spare_farrow_a22oi_1_2 Y clip_farrow_n25
connect spare_farrow_nor4_1_3 A fw_data\[11\]
connect spare_farrow_nor4_1_3 B fw_data\[8\]
connect spare_farrow_nor4_1_3 C clip_farrow_n23
connect spare_farrow_nor4_1_3 D clip_farrow_n25
connect spare_farrow_nor4_1_3 Y clip_farrow_n26
connect spare_farrow_nor2_1_10 A fw_data\[2\]
connect spare_farrow_nor2_1_10 B fw_data\[1\]
connect spare_farrow_nor2_1_10 Y clip_farrow_n27
connect spare_farrow_nor2_1_5 A fw_data\[7\]
connect spare_farrow_nor2_1_5 B fw_data\[4\]
connect spare_farrow_nor2_1_5 Y clip_farrow_n28
connect spare_farrow_inv_1_5 A fw_data\[20\]
connect spare_farrow_inv_1_5 Y clip_farrow_n29
connect spare_farrow_nor4_1_4 A clip_tap_frame_cyc_0
connect spare_farrow_nor4_1_4 B clip_tap_frame_cyc_1
connect spare_farrow_nor4_1_4 C fw_data\[17\]
connect spare_farrow_nor4_1_4 D clip_farrow_n29
connect spare_farrow_nor4_1_4 Y clip_farrow_n30
connect spare_farrow_nand4_1_4 A clip_farrow_n26
connect spare_farrow_nand4_1_4 B clip_farrow_n27
connect spare_farrow_nand4_1_4 C clip_farrow_n28
connect spare_farrow_nand4_1_4 D clip_farrow_n30
connect spare_farrow_nand4_1_4 Y clip_farrow_n31
connect spare_farrow_nor2_1_4 A clip_farrow_n21
connect spare_farrow_nor2_1_4 B clip_farrow_n31
connect spare_farrow_nor2_1_4 Y clip_farrow_n32
connect spare_farrow_inv_1_6 A clip_tap_frame_cyc_2
connect spare_farrow_inv_1_6 Y clip_farrow_n33
connect spare_farrow_nand4_1_3 A clip_farrow_n32
connect spare_farrow_nand4_1_3 B clip_farrow_n33
connect spare_farrow_nand4_1_3 C clip_tap_frame_cyc_3
connect spare_farrow_nand4_1_3 D clip_tap_frame_cyc_4
connect spare_farrow_nand4_1_3 Y clip_farrow_n34
connect spare_farrow_inv_1_9 A clip_clear_mask_6
connect spare_farrow_inv_1_9 Y clip_farrow_n35
connect spare_farrow_buf_4_10 A clip_farrow_n12
connect spare_farrow_buf_4_10 X clip_farrow_n36
connect spare_farrow_o21ai_1_2 A1 clip_farrow_n35
connect spare_farrow_o21ai_1_2 A2 clip_farrow_n36
connect spare_farrow_o21ai_1_2 B1 scan_chain_1_607
connect spare_farrow_o21ai_1_2 Y clip_farrow_n37
connect spare_farrow_inv_1_12 A net8493
connect spare_farrow_inv_1_12 Y clip_farrow_n38
connect spare_farrow_a21oi_1_4 A1 clip_farrow_n34
connect spare_farrow_a21oi_1_4 A2 clip_farrow_n37
connect spare_farrow_a21oi_1_4 B1 clip_farrow_n38
connect spare_farrow_a21oi_1_4 Y clip_farrow_n09
connect spare_farrow_inv_1_8 A clip_tap_frame_cyc_3
connect spare_farrow_inv_1_8 Y clip_farrow_n39
connect spare_farrow_nand4_1_6 A clip_farrow_n32
connect spare_farrow_nand4_1_6 B clip_tap_frame_cyc_2
connect spare_farrow_nand4_1_6 C clip_farrow_n39
connect spare_farrow_nand4_1_6 D clip_tap_frame_cyc_4
connect spare_farrow_nand4_1_6 Y clip_farrow_n40
connect spare_farrow_inv_1_10 A clip_clear_mask_5
connect spare_farrow_inv_1_10 Y clip_farrow_n41
connect spare_farrow_o21ai_1_6 A1 clip_farrow_n41
connect spare_farrow_o21ai_1_6 A2 clip_farrow_n36
connect spare_farrow_o21ai_1_6 B1 scan_chain_1_600
connect spare_farrow_o21ai_1_6 Y clip_farrow_n42
connect spare_farrow_a21oi_1_5 A1 clip_farrow_n40
connect spare_farrow_a21oi_1_5 A2 clip_farrow_n42
connect spare_farrow_a21oi_1_5 B1 clip_farrow_n38
connect spare_farrow_a21oi_1_5 Y clip_farrow_n08
connect spare_farrow_nand4_1_5 A clip_farrow_n32
connect spare_farrow_nand4_1_5 B clip_farrow_n33
connect spare_farrow_nand4_1_5 C clip_farrow_n39
connect spare_farrow_nand4_1_5 D clip_tap_frame_cyc_4
connect spare_farrow_nand4_1_5 Y clip_farrow_n43
connect spare_farrow_inv_1_15 A clip_clear_mask_4
connect spare_farrow_inv_1_15 Y clip_farrow_n44
connect spare_farrow_o21ai_1_4 A1 clip_farrow_n44
connect spare_farrow_o21ai_1_4 A2 clip_farrow_n36
connect spare_farrow_o21ai_1_4 B1 scan_chain_1_606
connect spare_farrow_o21ai_1_4 Y clip_farrow_n45
connect spare_farrow_a21oi_1_6 A1 clip_farrow_n43
connect spare_farrow_a21oi_1_6 A2 clip_farrow_n45
connect spare_farrow_a21oi_1_6 B1 clip_farrow_n38
connect spare_farrow_a21oi_1_6 Y clip_farrow_n07
connect spare_farrow_inv_1_14 A clip_tap_frame_cyc_4
connect spare_farrow_inv_1_14 Y clip_farrow_n46
connect spare_farrow_nand4_1_7 A clip_farrow_n32
connect spare_farrow_nand4_1_7 B clip_tap_frame_cyc_2
connect spare_farrow_nand4_1_7 C clip_tap_frame_cyc_3
connect spare_farrow_nand4_1_7 D clip_farrow_n46
connect spare_farrow_nand4_1_7 Y clip_farrow_n47
connect spare_farrow_inv_1_17 A clip_clear_mask_3
connect spare_farrow_inv_1_17 Y clip_farrow_n48
connect spare_farrow_o21ai_1_9 A1 clip_farrow_n48
connect spare_farrow_o21ai_1_9 A2 clip_farrow_n36
connect spare_farrow_o21ai_1_9 B1 scan_chain_1_601
connect spare_farrow_o21ai_1_9 Y clip_farrow_n49
connect spare_farrow_a21oi_1_7 A1 clip_farrow_n47
connect spare_farrow_a21oi_1_7 A2 clip_farrow_n49
connect spare_farrow_a21oi_1_7 B1 clip_farrow_n38
connect spare_farrow_a21oi_1_7 Y clip_farrow_n06
connect spare_farrow_nand4_1_1 A clip_farrow_n32
connect spare_farrow_nand4_1_1 B clip_farrow_n33
connect spare_farrow_nand4_1_1 C clip_tap_frame_cyc_3
connect spare_farrow_nand4_1_1 D clip_farrow_n46
connect spare_farrow_nand4_1_1 Y clip_farrow_n50
connect spare_farrow_inv_1_1 A clip_clear_mask_2
connect spare_farrow_inv_1_1 Y clip_farrow_n51
connect spare_farrow_o21ai_1_11 A1 clip_farrow_n51
connect spare_farrow_o21ai_1_11 A2 clip_farrow_n36
connect spare_farrow_o21ai_1_11 B1 scan_chain_1_605
connect spare_farrow_o21ai_1_11 Y clip_farrow_n52
connect spare_farrow_a21oi_1_1 A1 clip_farrow_n50
connect spare_farrow_a21oi_1_1 A2 clip_farrow_n52
connect spare_farrow_a21oi_1_1 B1 clip_farrow_n38
connect spare_farrow_a21oi_1_1 Y clip_farrow_n05
connect spare_farrow_nand4_1_10 A clip_farrow_n32
connect spare_farrow_nand4_1_10 B clip_tap_frame_cyc_2
connect spare_farrow_nand4_1_10 C clip_farrow_n39
connect spare_farrow_nand4_1_10 D clip_farrow_n46
connect spare_farrow_nand4_1_10 Y clip_farrow_n53
connect spare_farrow_inv_1_21 A clip_clear_mask_1
connect spare_farrow_inv_1_21 Y clip_farrow_n54
connect spare_farrow_o21ai_1_8 A1 clip_farrow_n54
connect spare_farrow_o21ai_1_8 A2 clip_farrow_n36
connect spare_farrow_o21ai_1_8 B1 scan_chain_1_602
connect spare_farrow_o21ai_1_8 Y clip_farrow_n55
connect spare_farrow_a21oi_1_3 A1 clip_farrow_n53
connect spare_farrow_a21oi_1_3 A2 clip_farrow_n55
connect spare_farrow_a21oi_1_3 B1 clip_farrow_n38
connect spare_farrow_a21oi_1_3 Y clip_farrow_n04
connect spare_farrow_nand4_1_8 A clip_farrow_n32
connect spare_farrow_nand4_1_8 B clip_farrow_n33
connect spare_farrow_nand4_1_8 C clip_farrow_n39
connect spare_farrow_nand4_1_8 D clip_farrow_n46
connect spare_farrow_nand4_1_8 Y clip_farrow_n56
connect spare_farrow_inv_1_23 A clip_clear_mask_0
connect spare_farrow_inv_1_23 Y clip_farrow_n57
connect spare_farrow_o21ai_1_1 A1 clip_farrow_n57
connect spare_farrow_o21ai_1_1 A2 clip_farrow_n36
connect spare_farrow_o21ai_1_1 B1 scan_chain_1_604
connect spare_farrow_o21ai_1_1 Y clip_farrow_n58
connect spare_farrow_a21oi_1_2 A1 clip_farrow_n56
connect spare_farrow_a21oi_1_2 A2 clip_farrow_n58
connect spare_farrow_a21oi_1_2 B1 clip_farrow_n38
connect spare_farrow_a21oi_1_2 Y clip_farrow_n03
connect spare_farrow_nand2_1_2 A net8493
connect spare_farrow_nand2_1_2 B clip_clear_req
connect spare_farrow_nand2_1_2 Y clip_farrow_n59
connect spare_farrow_inv_1_11 A clip_farrow_n59
connect spare_farrow_inv_1_11 Y clip_farrow_n02
connect spare_farrow_nand4_1_11 A clip_farrow_n32
connect spare_farrow_nand4_1_11 B clip_tap_frame_cyc_2
connect spare_farrow_nand4_1_11 C clip_tap_frame_cyc_3
connect spare_farrow_nand4_1_11 D clip_tap_frame_cyc_4
connect spare_farrow_nand4_1_11 Y clip_farrow_n60
connect spare_farrow_inv_1_7 A clip_clear_mask_7
connect spare_farrow_inv_1_7 Y clip_farrow_n61
connect spare_farrow_o21ai_1_5 A1 clip_farrow_n61
connect spare_farrow_o21ai_1_5 A2 clip_farrow_n36
connect spare_farrow_o21ai_1_5 B1 scan_chain_1_599
connect spare_farrow_o21ai_1_5 Y clip_farrow_n62
connect spare_farrow_a21oi_1_9 A1 clip_farrow_n60
connect spare_farrow_a21oi_1_9 A2 clip_farrow_n62
connect spare_farrow_a21oi_1_9 B1 clip_farrow_n38
connect spare_farrow_a21oi_1_9 Y clip_farrow_n10
#
# site cfg at (274.3, 1086.8) um
# port cfg reg_start u_cfg_regs.reg_start  (u_cfg_regs.u_axil.reg_start, 300 um from the site)
# port cfg state_write u_cfg_regs.reg_write  (u_cfg_regs.u_axil.state[2], 232 um from the site)
# port cfg state_read u_cfg_regs.u_axil.state\[1\]  (u_cfg_regs.u_axil.state[1], by spare_g55_buf_4_1 81 um from its net)
# port cfg aw_addr[2] u_cfg_regs.u_axil.aw_addr\[2\]  (u_cfg_regs.u_axil.aw_addr[2], 174 um from the site)
# port cfg ar_addr[2] u_cfg_regs.u_axil.ar_addr\[2\]  (u_cfg_regs.u_axil.ar_addr[2], 181 um from the site)
# port cfg aw_addr[3] u_cfg_regs.u_axil.aw_addr\[3\]  (u_cfg_regs.u_axil.aw_addr[3], 165 um from the site)
# port cfg ar_addr[3] u_cfg_regs.u_axil.ar_addr\[3\]  (u_cfg_regs.u_axil.ar_addr[3], 183 um from the site)
# port cfg aw_addr[4] u_cfg_regs.u_axil.aw_addr\[4\]  (u_cfg_regs.u_axil.aw_addr[4], 167 um from the site)
# port cfg ar_addr[4] u_cfg_regs.u_axil.ar_addr\[4\]  (u_cfg_regs.u_axil.ar_addr[4], 168 um from the site)
# port cfg aw_addr[5] u_cfg_regs.u_axil.aw_addr\[5\]  (u_cfg_regs.u_axil.aw_addr[5], 160 um from the site)
# port cfg ar_addr[5] u_cfg_regs.u_axil.ar_addr\[5\]  (u_cfg_regs.u_axil.ar_addr[5], 160 um from the site)
# port cfg aw_addr[6] u_cfg_regs.u_axil.aw_addr\[6\]  (u_cfg_regs.u_axil.aw_addr[6], 162 um from the site)
# port cfg ar_addr[6] u_cfg_regs.u_axil.ar_addr\[6\]  (u_cfg_regs.u_axil.ar_addr[6], 170 um from the site)
# port cfg aw_addr[7] u_cfg_regs.u_axil.aw_addr\[7\]  (u_cfg_regs.u_axil.aw_addr[7], 168 um from the site)
# port cfg ar_addr[7] u_cfg_regs.u_axil.ar_addr\[7\]  (u_cfg_regs.u_axil.ar_addr[7], 163 um from the site)
# port cfg aw_addr[8] u_cfg_regs.u_axil.aw_addr\[8\]  (u_cfg_regs.u_axil.aw_addr[8], 171 um from the site)
# port cfg ar_addr[8] u_cfg_regs.u_axil.ar_addr\[8\]  (u_cfg_regs.u_axil.ar_addr[8], 174 um from the site)
# port cfg aw_addr[9] u_cfg_regs.u_axil.aw_addr\[9\]  (u_cfg_regs.u_axil.aw_addr[9], 173 um from the site)
# port cfg ar_addr[9] u_cfg_regs.u_axil.ar_addr\[9\]  (u_cfg_regs.u_axil.ar_addr[9], 165 um from the site)
# port cfg aw_addr[10] u_cfg_regs.u_axil.aw_addr\[10\]  (u_cfg_regs.u_axil.aw_addr[10], 294 um from the site)
# port cfg ar_addr[10] u_cfg_regs.u_axil.ar_addr\[10\]  (u_cfg_regs.u_axil.ar_addr[10], 183 um from the site)
# port cfg aw_addr[11] u_cfg_regs.u_axil.aw_addr\[11\]  (u_cfg_regs.u_axil.aw_addr[11], 188 um from the site)
# port cfg ar_addr[11] u_cfg_regs.u_axil.ar_addr\[11\]  (u_cfg_regs.u_axil.ar_addr[11], 190 um from the site)
# port cfg w_strb_0 u_cfg_regs.reg_wstrb\[0\]  (u_cfg_regs.u_axil.w_strb[0], 267 um from the site)
# port cfg core_rst_n net7496  (u_core_reset_sync output _07373_, 226 um from the site)
# port cfg cfg_rst_n net7416  (u_cfg_reset_sync output _14374_, 211 um from the site)
# port cfg clip[0] clip_flag_0  (from the Farrow site)
# port cfg rdata_d_old[0] _02265_  (now on u_cfg_regs.u_axil.rdata_q\[0\]$_SDFFE_PN0P_/D)
# port cfg rdata_d_new[0] clip_rdata_q_d_0
# port cfg clip[1] clip_flag_1  (from the Farrow site)
# port cfg rdata_d_old[1] _02264_  (now on u_cfg_regs.u_axil.rdata_q\[1\]$_SDFFE_PN0P_/D)
# port cfg rdata_d_new[1] clip_rdata_q_d_1
# port cfg clip[2] clip_flag_2  (from the Farrow site)
# port cfg rdata_d_old[2] _02263_  (now on u_cfg_regs.u_axil.rdata_q\[2\]$_SDFFE_PN0P_/D)
# port cfg rdata_d_new[2] clip_rdata_q_d_2
# port cfg clip[3] clip_flag_3  (from the Farrow site)
# port cfg rdata_d_old[3] _02262_  (now on u_cfg_regs.u_axil.rdata_q\[3\]$_SDFFE_PN0P_/D)
# port cfg rdata_d_new[3] clip_rdata_q_d_3
# port cfg clip[4] clip_flag_4  (from the Farrow site)
# port cfg rdata_d_old[4] _02261_  (now on u_cfg_regs.u_axil.rdata_q\[4\]$_SDFFE_PN0P_/D)
# port cfg rdata_d_new[4] clip_rdata_q_d_4
# port cfg clip[5] clip_flag_5  (from the Farrow site)
# port cfg rdata_d_old[5] _02260_  (now on u_cfg_regs.u_axil.rdata_q\[5\]$_SDFFE_PN0P_/D)
# port cfg rdata_d_new[5] clip_rdata_q_d_5
# port cfg clip[6] clip_flag_6  (from the Farrow site)
# port cfg rdata_d_old[6] _02259_  (now on u_cfg_regs.u_axil.rdata_q\[6\]$_SDFFE_PN0P_/D)
# port cfg rdata_d_new[6] clip_rdata_q_d_6
# port cfg clip[7] clip_flag_7  (from the Farrow site)
# port cfg rdata_d_old[7] _02258_  (now on u_cfg_regs.u_axil.rdata_q\[7\]$_SDFFE_PN0P_/D)
# port cfg rdata_d_new[7] clip_rdata_q_d_7
# port cfg rresp_1_d_old _01269_  (now on u_cfg_regs.u_axil.rresp_q\[1\]$_SDFFE_PN0P_/D)
# port cfg rresp_1_d_new clip_rresp_q_1_d
# port cfg bresp_1_d_old _01259_  (now on u_cfg_regs.u_axil.bresp_q\[1\]$_SDFFE_PN0P_/D)
# port cfg bresp_1_d_new clip_bresp_q_1_d
# port cfg clear_req clip_clear_req_source  (to the Farrow site through a buffer)
# port cfg w_data[0] u_cfg_regs.reg_wdata\[0\]  (u_cfg_regs.u_axil.w_data[0], 144 um from the site)
# port cfg w_data[1] u_cfg_regs.reg_wdata\[1\]  (u_cfg_regs.u_axil.w_data[1], 259 um from the site)
# port cfg w_data[2] u_cfg_regs.reg_wdata\[2\]  (u_cfg_regs.u_axil.w_data[2], 252 um from the site)
# port cfg w_data[3] u_cfg_regs.reg_wdata\[3\]  (u_cfg_regs.u_axil.w_data[3], 260 um from the site)
# port cfg w_data[4] u_cfg_regs.reg_wdata\[4\]  (u_cfg_regs.u_axil.w_data[4], 212 um from the site)
# port cfg w_data[5] u_cfg_regs.reg_wdata\[5\]  (u_cfg_regs.u_axil.w_data[5], 194 um from the site)
# port cfg w_data[6] u_cfg_regs.reg_wdata\[6\]  (u_cfg_regs.u_axil.w_data[6], 241 um from the site)
# port cfg w_data[7] u_cfg_regs.reg_wdata\[7\]  (u_cfg_regs.u_axil.w_data[7], 243 um from the site)
# bind cfg _43_ spare_cfg_or4_1_1 sg13g2_or4_1
# bind cfg _44_ spare_cfg_inv_1_1 sg13g2_inv_1
# bind cfg _45_ spare_cfg_nor3_1_2 sg13g2_nor3_1
# bind cfg _46_ spare_cfg_nor2_1_2 sg13g2_nor2_1
# bind cfg _47_ spare_cfg_nand4_1_1 sg13g2_nand4_1
# bind cfg _48_ spare_cfg_nand2b_1_7 sg13g2_nand2b_1
# bind cfg _49_ spare_cfg_inv_1_4 sg13g2_inv_1
# bind cfg _50_ spare_cfg_or4_1_2 sg13g2_or4_1
# bind cfg _51_ spare_g46_o21ai_1_1 sg13g2_o21ai_1
# bind cfg _52_ spare_cfg_nand3_1_4 sg13g2_nand3_1
# bind cfg _53_ spare_cfg_inv_1_5 sg13g2_inv_1
# bind cfg _54_ spare_cfg_buf_4_8 sg13g2_buf_4
# bind cfg _55_ spare_cfg_nand2_1_1 sg13g2_nand2_1
# bind cfg _56_ spare_cfg_nor2_1_5 sg13g2_nor2_1
# bind cfg _57_ spare_cfg_nand3_1_8 sg13g2_nand3_1
# bind cfg _58_ spare_cfg_nand2b_1_8 sg13g2_nand2b_1
# bind cfg _59_ spare_cfg_nand3_1_3 sg13g2_nand3_1
# bind cfg _60_ spare_cfg_nand2b_1_14 sg13g2_nand2b_1
# bind cfg _61_ spare_cfg_nand3_1_5 sg13g2_nand3_1
# bind cfg _62_ spare_cfg_nand2b_1_1 sg13g2_nand2b_1
# bind cfg _63_ spare_cfg_nand3_1_9 sg13g2_nand3_1
# bind cfg _64_ spare_cfg_nand2b_1_3 sg13g2_nand2b_1
# bind cfg _65_ spare_cfg_nand3_1_16 sg13g2_nand3_1
# bind cfg _66_ spare_cfg_nand2b_1_5 sg13g2_nand2b_1
# bind cfg _67_ spare_cfg_nand3_1_7 sg13g2_nand3_1
# bind cfg _68_ spare_cfg_nand2b_1_9 sg13g2_nand2b_1
# bind cfg _69_ spare_cfg_nand3_1_1 sg13g2_nand3_1
# bind cfg _70_ spare_cfg_nand2b_1_16 sg13g2_nand2b_1
# bind cfg _71_ spare_cfg_inv_1_2 sg13g2_inv_1
# bind cfg _72_ spare_cfg_inv_1_3 sg13g2_inv_1
# bind cfg _73_ spare_cfg_inv_1_7 sg13g2_inv_1
# bind cfg _74_ spare_cfg_nand4_1_2 sg13g2_nand4_1
# bind cfg _75_ spare_cfg_nor2_1_1 sg13g2_nor2_1
# bind cfg _76_ spare_cfg_nand2_1_2 sg13g2_nand2_1
# bind cfg _77_ spare_cfg_nand3_1_2 sg13g2_nand3_1
# bind cfg _78_ spare_cfg_nor3_1_1 sg13g2_nor3_1
# bind cfg _79_ spare_cfg_inv_1_6 sg13g2_inv_1
# bind cfg _80_ spare_cfg_inv_1_8 sg13g2_inv_1
# bind cfg _81_ spare_cfg_nor2_1_3 sg13g2_nor2_1
# bind cfg _82_ spare_cfg_nor2_1_6 sg13g2_nor2_1
# bind cfg _83_ spare_cfg_a21oi_1_1 sg13g2_a21oi_1
# bind cfg _84_ spare_cfg_nand3_1_10 sg13g2_nand3_1
# bind cfg _85_ spare_cfg_nand2b_1_2 sg13g2_nand2b_1
# bind cfg _86_ spare_g46_inv_2_2 sg13g2_inv_2
# bind cfg _87_ spare_cfg_nand2b_1_4 sg13g2_nand2b_1
# bind cfg _88_ spare_cfg_nor2_1_4 sg13g2_nor2_1
# bind cfg _89_ spare_cfg_nand3_1_6 sg13g2_nand3_1
# bind cfg _90_ spare_g46_nand2_2_2 sg13g2_nand2_2
# bind cfg _91_ spare_g46_nand2_2_1 sg13g2_nand2_2
# bind cfg _92_ spare_g46_inv_2_1 sg13g2_inv_2
# bind cfg _93_ spare_g46_nor2_2_1 sg13g2_nor2_2
# bind cfg _94_ spare_g46_nor2_2_2 sg13g2_nor2_2
# bind cfg _95_ spare_g55_nor2_2_2 sg13g2_nor2_2
# bind cfg _96_ spare_g55_nor2_2_1 sg13g2_nor2_2
connect spare_cfg_or4_1_1 A u_cfg_regs.u_axil.ar_addr\[2\]
connect spare_cfg_or4_1_1 B u_cfg_regs.u_axil.ar_addr\[10\]
connect spare_cfg_or4_1_1 C u_cfg_regs.u_axil.ar_addr\[9\]
connect spare_cfg_or4_1_1 D u_cfg_regs.u_axil.ar_addr\[6\]
connect spare_cfg_or4_1_1 X clip_cfg_n01
connect spare_cfg_inv_1_1 A u_cfg_regs.u_axil.ar_addr\[5\]
connect spare_cfg_inv_1_1 Y clip_cfg_n02
connect spare_cfg_nor3_1_2 A u_cfg_regs.u_axil.ar_addr\[4\]
connect spare_cfg_nor3_1_2 B u_cfg_regs.u_axil.ar_addr\[11\]
connect spare_cfg_nor3_1_2 C clip_cfg_n02
connect spare_cfg_nor3_1_2 Y clip_cfg_n03
connect spare_cfg_nor2_1_2 A u_cfg_regs.u_axil.ar_addr\[8\]
connect spare_cfg_nor2_1_2 B u_cfg_regs.u_axil.ar_addr\[7\]
connect spare_cfg_nor2_1_2 Y clip_cfg_n04
connect spare_cfg_nand4_1_1 A clip_cfg_n03
connect spare_cfg_nand4_1_1 B clip_tap_state_read
connect spare_cfg_nand4_1_1 C u_cfg_regs.u_axil.ar_addr\[3\]
connect spare_cfg_nand4_1_1 D clip_cfg_n04
connect spare_cfg_nand4_1_1 Y clip_cfg_n05
connect spare_cfg_nand2b_1_7 A_N u_cfg_regs.u_axil.aw_addr\[4\]
connect spare_cfg_nand2b_1_7 B u_cfg_regs.u_axil.aw_addr\[5\]
connect spare_cfg_nand2b_1_7 Y clip_cfg_n06
connect spare_cfg_inv_1_4 A u_cfg_regs.u_axil.aw_addr\[3\]
connect spare_cfg_inv_1_4 Y clip_cfg_n07
connect spare_cfg_or4_1_2 A u_cfg_regs.u_axil.aw_addr\[2\]
connect spare_cfg_or4_1_2 B u_cfg_regs.u_axil.aw_addr\[8\]
connect spare_cfg_or4_1_2 C u_cfg_regs.u_axil.aw_addr\[7\]
connect spare_cfg_or4_1_2 D clip_cfg_n07
connect spare_cfg_or4_1_2 X clip_cfg_n08
connect spare_g46_o21ai_1_1 A1 clip_cfg_n01
connect spare_g46_o21ai_1_1 A2 clip_cfg_n05
connect spare_g46_o21ai_1_1 B1 clip_cfg_n09
connect spare_g46_o21ai_1_1 Y clip_cfg_n10
connect spare_cfg_nand3_1_4 A clip_cfg_n10
connect spare_cfg_nand3_1_4 B clip_tap_state_read
connect spare_cfg_nand3_1_4 C u_cfg_regs.reg_start
connect spare_cfg_nand3_1_4 Y clip_cfg_n11
connect spare_cfg_inv_1_5 A clip_cfg_n11
connect spare_cfg_inv_1_5 Y clip_cfg_n12
connect spare_cfg_buf_4_8 A clip_cfg_n12
connect spare_cfg_buf_4_8 X clip_cfg_n13
connect spare_cfg_nand2_1_1 A net7496
connect spare_cfg_nand2_1_1 B net7416
connect spare_cfg_nand2_1_1 Y clip_cfg_n14
connect spare_cfg_nor2_1_5 A u_cfg_regs.reg_write
connect spare_cfg_nor2_1_5 B clip_cfg_n14
connect spare_cfg_nor2_1_5 Y clip_cfg_n15
connect spare_cfg_nand3_1_8 A clip_cfg_n13
connect spare_cfg_nand3_1_8 B clip_flag_6
connect spare_cfg_nand3_1_8 C clip_cfg_n15
connect spare_cfg_nand3_1_8 Y clip_cfg_n16
connect spare_cfg_nand2b_1_8 A_N _02259_
connect spare_cfg_nand2b_1_8 B clip_cfg_n16
connect spare_cfg_nand2b_1_8 Y clip_rdata_q_d_6
connect spare_cfg_nand3_1_3 A clip_cfg_n13
connect spare_cfg_nand3_1_3 B clip_flag_5
connect spare_cfg_nand3_1_3 C clip_cfg_n15
connect spare_cfg_nand3_1_3 Y clip_cfg_n17
connect spare_cfg_nand2b_1_14 A_N _02260_
connect spare_cfg_nand2b_1_14 B clip_cfg_n17
connect spare_cfg_nand2b_1_14 Y clip_rdata_q_d_5
connect spare_cfg_nand3_1_5 A clip_cfg_n13
connect spare_cfg_nand3_1_5 B clip_flag_4
connect spare_cfg_nand3_1_5 C clip_cfg_n15
connect spare_cfg_nand3_1_5 Y clip_cfg_n18
connect spare_cfg_nand2b_1_1 A_N _02261_
connect spare_cfg_nand2b_1_1 B clip_cfg_n18
connect spare_cfg_nand2b_1_1 Y clip_rdata_q_d_4
connect spare_cfg_nand3_1_9 A clip_cfg_n13
connect spare_cfg_nand3_1_9 B clip_flag_3
connect spare_cfg_nand3_1_9 C clip_cfg_n15
connect spare_cfg_nand3_1_9 Y clip_cfg_n19
connect spare_cfg_nand2b_1_3 A_N _02262_
connect spare_cfg_nand2b_1_3 B clip_cfg_n19
connect spare_cfg_nand2b_1_3 Y clip_rdata_q_d_3
connect spare_cfg_nand3_1_16 A clip_cfg_n13
connect spare_cfg_nand3_1_16 B clip_flag_2
connect spare_cfg_nand3_1_16 C clip_cfg_n15
connect spare_cfg_nand3_1_16 Y clip_cfg_n20
connect spare_cfg_nand2b_1_5 A_N _02263_
connect spare_cfg_nand2b_1_5 B clip_cfg_n20
connect spare_cfg_nand2b_1_5 Y clip_rdata_q_d_2
connect spare_cfg_nand3_1_7 A clip_cfg_n13
connect spare_cfg_nand3_1_7 B clip_flag_1
connect spare_cfg_nand3_1_7 C clip_cfg_n15
connect spare_cfg_nand3_1_7 Y clip_cfg_n21
connect spare_cfg_nand2b_1_9 A_N _02264_
connect spare_cfg_nand2b_1_9 B clip_cfg_n21
connect spare_cfg_nand2b_1_9 Y clip_rdata_q_d_1
connect spare_cfg_nand3_1_1 A clip_cfg_n13
connect spare_cfg_nand3_1_1 B clip_flag_0
connect spare_cfg_nand3_1_1 C clip_cfg_n15
connect spare_cfg_nand3_1_1 Y clip_cfg_n22
connect spare_cfg_nand2b_1_16 A_N _02265_
connect spare_cfg_nand2b_1_16 B clip_cfg_n22
connect spare_cfg_nand2b_1_16 Y clip_rdata_q_d_0
connect spare_cfg_inv_1_2 A u_cfg_regs.reg_wstrb\[0\]
connect spare_cfg_inv_1_2 Y clip_cfg_n23
connect spare_cfg_inv_1_3 A u_cfg_regs.u_axil.ar_addr\[2\]
connect spare_cfg_inv_1_3 Y clip_cfg_n24
connect spare_cfg_inv_1_7 A u_cfg_regs.u_axil.ar_addr\[10\]
connect spare_cfg_inv_1_7 Y clip_cfg_n25
connect spare_cfg_nand4_1_2 A clip_cfg_n24
connect spare_cfg_nand4_1_2 B clip_cfg_n25
connect spare_cfg_nand4_1_2 C clip_tap_state_read
connect spare_cfg_nand4_1_2 D u_cfg_regs.u_axil.ar_addr\[3\]
connect spare_cfg_nand4_1_2 Y clip_cfg_n26
connect spare_cfg_nor2_1_1 A clip_cfg_n26
connect spare_cfg_nor2_1_1 B clip_cfg_n27
connect spare_cfg_nor2_1_1 Y clip_cfg_n28
connect spare_cfg_nand2_1_2 A clip_cfg_n28
connect spare_cfg_nand2_1_2 B clip_cfg_n03
connect spare_cfg_nand2_1_2 Y clip_cfg_n29
connect spare_cfg_nand3_1_2 A clip_cfg_n30
connect spare_cfg_nand3_1_2 B u_cfg_regs.reg_write
connect spare_cfg_nand3_1_2 C u_cfg_regs.reg_start
connect spare_cfg_nand3_1_2 Y clip_cfg_n31
connect spare_cfg_nor3_1_1 A clip_cfg_n23
connect spare_cfg_nor3_1_1 B clip_cfg_n14
connect spare_cfg_nor3_1_1 C clip_cfg_n31
connect spare_cfg_nor3_1_1 Y clip_clear_req_source
connect spare_cfg_inv_1_6 A _01259_
connect spare_cfg_inv_1_6 Y clip_cfg_n32
connect spare_cfg_inv_1_8 A net7496
connect spare_cfg_inv_1_8 Y clip_cfg_n33
connect spare_cfg_nor2_1_3 A clip_cfg_n33
connect spare_cfg_nor2_1_3 B clip_cfg_n31
connect spare_cfg_nor2_1_3 Y clip_cfg_n34
connect spare_cfg_nor2_1_6 A clip_cfg_n32
connect spare_cfg_nor2_1_6 B clip_cfg_n34
connect spare_cfg_nor2_1_6 Y clip_bresp_q_1_d
connect spare_cfg_a21oi_1_1 A1 clip_cfg_n13
connect spare_cfg_a21oi_1_1 A2 net7496
connect spare_cfg_a21oi_1_1 B1 clip_cfg_n35
connect spare_cfg_a21oi_1_1 Y clip_rresp_q_1_d
connect spare_cfg_nand3_1_10 A clip_cfg_n12
connect spare_cfg_nand3_1_10 B clip_flag_7
connect spare_cfg_nand3_1_10 C clip_cfg_n15
connect spare_cfg_nand3_1_10 Y clip_cfg_n36
connect spare_cfg_nand2b_1_2 A_N _02258_
connect spare_cfg_nand2b_1_2 B clip_cfg_n36
connect spare_cfg_nand2b_1_2 Y clip_rdata_q_d_7
connect spare_g46_inv_2_2 A u_cfg_regs.u_axil.aw_addr\[11\]
connect spare_g46_inv_2_2 Y clip_cfg_n37
connect spare_cfg_nand2b_1_4 A_N u_cfg_regs.u_axil.aw_addr\[10\]
connect spare_cfg_nand2b_1_4 B clip_cfg_n37
connect spare_cfg_nand2b_1_4 Y clip_cfg_n38
connect spare_cfg_nor2_1_4 A clip_cfg_n06
connect spare_cfg_nor2_1_4 B clip_cfg_n38
connect spare_cfg_nor2_1_4 Y clip_cfg_n39
connect spare_cfg_nand3_1_6 A clip_cfg_n39
connect spare_cfg_nand3_1_6 B clip_cfg_n40
connect spare_cfg_nand3_1_6 C clip_cfg_n41
connect spare_cfg_nand3_1_6 Y clip_cfg_n09
connect spare_g46_nand2_2_2 A clip_cfg_n42
connect spare_g46_nand2_2_2 B clip_cfg_n43
connect spare_g46_nand2_2_2 Y clip_cfg_n27
connect spare_g46_nand2_2_1 A clip_cfg_n09
connect spare_g46_nand2_2_1 B clip_cfg_n29
connect spare_g46_nand2_2_1 Y clip_cfg_n30
connect spare_g46_inv_2_1 A _01269_
connect spare_g46_inv_2_1 Y clip_cfg_n35
connect spare_g46_nor2_2_1 A u_cfg_regs.u_axil.aw_addr\[9\]
connect spare_g46_nor2_2_1 B u_cfg_regs.u_axil.aw_addr\[6\]
connect spare_g46_nor2_2_1 Y clip_cfg_n40
connect spare_g46_nor2_2_2 A clip_cfg_n08
connect spare_g46_nor2_2_2 B clip_tap_state_read
connect spare_g46_nor2_2_2 Y clip_cfg_n41
connect spare_g55_nor2_2_2 A u_cfg_regs.u_axil.ar_addr\[9\]
connect spare_g55_nor2_2_2 B u_cfg_regs.u_axil.ar_addr\[8\]
connect spare_g55_nor2_2_2 Y clip_cfg_n42
connect spare_g55_nor2_2_1 A u_cfg_regs.u_axil.ar_addr\[7\]
connect spare_g55_nor2_2_1 B u_cfg_regs.u_axil.ar_addr\[6\]
connect spare_g55_nor2_2_1 Y clip_cfg_n43
#
# taps brought to their site by a sg13g2_buf_4 near the tapped net
# remote farrow frame_cyc[0] net8087 by spare_g02_buf_4_1 (12 um) as clip_tap_frame_cyc_0
connect spare_g02_buf_4_1 A net8087
connect spare_g02_buf_4_1 X clip_tap_frame_cyc_0
# remote farrow frame_cyc[1] net8085 by spare_g03_buf_4_1 (38 um) as clip_tap_frame_cyc_1
connect spare_g03_buf_4_1 A net8085
connect spare_g03_buf_4_1 X clip_tap_frame_cyc_1
# remote farrow frame_cyc[2] frame_cyc\[2\] by spare_g12_buf_4_1 (73 um) as clip_tap_frame_cyc_2
connect spare_g12_buf_4_1 A frame_cyc\[2\]
connect spare_g12_buf_4_1 X clip_tap_frame_cyc_2
# remote farrow frame_cyc[3] net8080 by spare_g21_buf_4_1 (108 um) as clip_tap_frame_cyc_3
connect spare_g21_buf_4_1 A net8080
connect spare_g21_buf_4_1 X clip_tap_frame_cyc_3
# remote farrow frame_cyc[4] net8590 by spare_g13_buf_4_1 (13 um) as clip_tap_frame_cyc_4
connect spare_g13_buf_4_1 A net8590
connect spare_g13_buf_4_1 X clip_tap_frame_cyc_4
# remote cfg state_read u_cfg_regs.u_axil.state\[1\] by spare_g55_buf_4_1 (81 um) as clip_tap_state_read
connect spare_g55_buf_4_1 A u_cfg_regs.u_axil.state\[1\]
connect spare_g55_buf_4_1 X clip_tap_state_read
#
# nets between the sites, each driven by a sg13g2_buf_4 of the cluster at its source
# inter-site clip_clear_req from cfg by spare_cfg_buf_4_3 from clip_clear_req_source
connect spare_cfg_buf_4_3 A clip_clear_req_source
connect spare_cfg_buf_4_3 X clip_clear_req
# inter-site clip_clear_mask_0 from cfg by spare_cfg_buf_4_1 from u_cfg_regs.reg_wdata\[0\]
connect spare_cfg_buf_4_1 A u_cfg_regs.reg_wdata\[0\]
connect spare_cfg_buf_4_1 X clip_clear_mask_0
# inter-site clip_clear_mask_1 from cfg by spare_cfg_buf_4_2 from u_cfg_regs.reg_wdata\[1\]
connect spare_cfg_buf_4_2 A u_cfg_regs.reg_wdata\[1\]
connect spare_cfg_buf_4_2 X clip_clear_mask_1
# inter-site clip_clear_mask_2 from cfg by spare_cfg_buf_4_6 from u_cfg_regs.reg_wdata\[2\]
connect spare_cfg_buf_4_6 A u_cfg_regs.reg_wdata\[2\]
connect spare_cfg_buf_4_6 X clip_clear_mask_2
# inter-site clip_clear_mask_3 from cfg by spare_cfg_buf_4_9 from u_cfg_regs.reg_wdata\[3\]
connect spare_cfg_buf_4_9 A u_cfg_regs.reg_wdata\[3\]
connect spare_cfg_buf_4_9 X clip_clear_mask_3
# inter-site clip_clear_mask_4 from cfg by spare_cfg_buf_4_11 from u_cfg_regs.reg_wdata\[4\]
connect spare_cfg_buf_4_11 A u_cfg_regs.reg_wdata\[4\]
connect spare_cfg_buf_4_11 X clip_clear_mask_4
# inter-site clip_clear_mask_5 from cfg by spare_cfg_buf_4_4 from u_cfg_regs.reg_wdata\[5\]
connect spare_cfg_buf_4_4 A u_cfg_regs.reg_wdata\[5\]
connect spare_cfg_buf_4_4 X clip_clear_mask_5
# inter-site clip_clear_mask_6 from cfg by spare_cfg_buf_4_7 from u_cfg_regs.reg_wdata\[6\]
connect spare_cfg_buf_4_7 A u_cfg_regs.reg_wdata\[6\]
connect spare_cfg_buf_4_7 X clip_clear_mask_6
# inter-site clip_clear_mask_7 from cfg by spare_cfg_buf_4_5 from u_cfg_regs.reg_wdata\[7\]
connect spare_cfg_buf_4_5 A u_cfg_regs.reg_wdata\[7\]
connect spare_cfg_buf_4_5 X clip_clear_mask_7
# inter-site clip_flag_0 from farrow by spare_farrow_buf_4_3 from scan_chain_1_604
connect spare_farrow_buf_4_3 A scan_chain_1_604
connect spare_farrow_buf_4_3 X clip_flag_0
# inter-site clip_flag_1 from farrow by spare_farrow_buf_4_4 from scan_chain_1_602
connect spare_farrow_buf_4_4 A scan_chain_1_602
connect spare_farrow_buf_4_4 X clip_flag_1
# inter-site clip_flag_2 from farrow by spare_farrow_buf_4_1 from scan_chain_1_605
connect spare_farrow_buf_4_1 A scan_chain_1_605
connect spare_farrow_buf_4_1 X clip_flag_2
# inter-site clip_flag_3 from farrow by spare_farrow_buf_4_2 from scan_chain_1_601
connect spare_farrow_buf_4_2 A scan_chain_1_601
connect spare_farrow_buf_4_2 X clip_flag_3
# inter-site clip_flag_4 from farrow by spare_farrow_buf_4_11 from scan_chain_1_606
connect spare_farrow_buf_4_11 A scan_chain_1_606
connect spare_farrow_buf_4_11 X clip_flag_4
# inter-site clip_flag_5 from farrow by spare_farrow_buf_4_9 from scan_chain_1_600
connect spare_farrow_buf_4_9 A scan_chain_1_600
connect spare_farrow_buf_4_9 X clip_flag_5
# inter-site clip_flag_6 from farrow by spare_farrow_buf_4_5 from scan_chain_1_607
connect spare_farrow_buf_4_5 A scan_chain_1_607
connect spare_farrow_buf_4_5 X clip_flag_6
# inter-site clip_flag_7 from farrow by spare_farrow_buf_4_7 from scan_chain_1_599
connect spare_farrow_buf_4_7 A scan_chain_1_599
connect spare_farrow_buf_4_7 X clip_flag_7
#
# D pins moved to the new gates' outputs
splice u_cfg_regs.u_axil.rdata_q\[0\]$_SDFFE_PN0P_ D _02265_ clip_rdata_q_d_0
splice u_cfg_regs.u_axil.rdata_q\[1\]$_SDFFE_PN0P_ D _02264_ clip_rdata_q_d_1
splice u_cfg_regs.u_axil.rdata_q\[2\]$_SDFFE_PN0P_ D _02263_ clip_rdata_q_d_2
splice u_cfg_regs.u_axil.rdata_q\[3\]$_SDFFE_PN0P_ D _02262_ clip_rdata_q_d_3
splice u_cfg_regs.u_axil.rdata_q\[4\]$_SDFFE_PN0P_ D _02261_ clip_rdata_q_d_4
splice u_cfg_regs.u_axil.rdata_q\[5\]$_SDFFE_PN0P_ D _02260_ clip_rdata_q_d_5
splice u_cfg_regs.u_axil.rdata_q\[6\]$_SDFFE_PN0P_ D _02259_ clip_rdata_q_d_6
splice u_cfg_regs.u_axil.rdata_q\[7\]$_SDFFE_PN0P_ D _02258_ clip_rdata_q_d_7
splice u_cfg_regs.u_axil.rresp_q\[1\]$_SDFFE_PN0P_ D _01269_ clip_rresp_q_1_d
splice u_cfg_regs.u_axil.bresp_q\[1\]$_SDFFE_PN0P_ D _01259_ clip_bresp_q_1_d
#
# new nets
net clip_bresp_q_1_d spare_cfg_nor2_1_6 Y 193.2
net clip_cfg_n01 spare_cfg_or4_1_1 X 90.4
net clip_cfg_n02 spare_cfg_inv_1_1 Y 33.3
net clip_cfg_n03 spare_cfg_nor3_1_2 Y 42.5
net clip_cfg_n04 spare_cfg_nor2_1_2 Y 8.4
net clip_cfg_n05 spare_cfg_nand4_1_1 Y 100.0
net clip_cfg_n06 spare_cfg_nand2b_1_7 Y 33.8
net clip_cfg_n07 spare_cfg_inv_1_4 Y 23.4
net clip_cfg_n08 spare_cfg_or4_1_2 X 107.1
net clip_cfg_n09 spare_cfg_nand3_1_6 Y 88.2
net clip_cfg_n10 spare_g46_o21ai_1_1 Y 102.8
net clip_cfg_n11 spare_cfg_nand3_1_4 Y 32.9
net clip_cfg_n12 spare_cfg_inv_1_5 Y 18.5
net clip_cfg_n13 spare_cfg_buf_4_8 X 60.4
net clip_cfg_n14 spare_cfg_nand2_1_1 Y 64.1
net clip_cfg_n15 spare_cfg_nor2_1_5 Y 68.5
net clip_cfg_n16 spare_cfg_nand3_1_8 Y 9.9
net clip_cfg_n17 spare_cfg_nand3_1_3 Y 12.7
net clip_cfg_n18 spare_cfg_nand3_1_5 Y 28.6
net clip_cfg_n19 spare_cfg_nand3_1_9 Y 17.0
net clip_cfg_n20 spare_cfg_nand3_1_16 Y 12.9
net clip_cfg_n21 spare_cfg_nand3_1_7 Y 28.9
net clip_cfg_n22 spare_cfg_nand3_1_1 Y 31.4
net clip_cfg_n23 spare_cfg_inv_1_2 Y 33.2
net clip_cfg_n24 spare_cfg_inv_1_3 Y 32.1
net clip_cfg_n25 spare_cfg_inv_1_7 Y 32.7
net clip_cfg_n26 spare_cfg_nand4_1_2 Y 16.2
net clip_cfg_n27 spare_g46_nand2_2_2 Y 96.4
net clip_cfg_n28 spare_cfg_nor2_1_1 Y 36.1
net clip_cfg_n29 spare_cfg_nand2_1_2 Y 89.3
net clip_cfg_n30 spare_g46_nand2_2_1 Y 86.2
net clip_cfg_n31 spare_cfg_nand3_1_2 Y 46.6
net clip_cfg_n32 spare_cfg_inv_1_6 Y 35.2
net clip_cfg_n33 spare_cfg_inv_1_8 Y 19.1
net clip_cfg_n34 spare_cfg_nor2_1_3 Y 14.7
net clip_cfg_n35 spare_g46_inv_2_1 Y 104.2
net clip_cfg_n36 spare_cfg_nand3_1_10 Y 15.9
net clip_cfg_n37 spare_g46_inv_2_2 Y 73.1
net clip_cfg_n38 spare_cfg_nand2b_1_4 Y 17.2
net clip_cfg_n39 spare_cfg_nor2_1_4 Y 2.9
net clip_cfg_n40 spare_g46_nor2_2_1 Y 83.7
net clip_cfg_n41 spare_g46_nor2_2_2 Y 90.2
net clip_cfg_n42 spare_g55_nor2_2_2 Y 194.1
net clip_cfg_n43 spare_g55_nor2_2_1 Y 200.1
net clip_clear_mask_0 spare_cfg_buf_4_1 X 1641.8
net clip_clear_mask_1 spare_cfg_buf_4_2 X 1694.7
net clip_clear_mask_2 spare_cfg_buf_4_6 X 1690.7
net clip_clear_mask_3 spare_cfg_buf_4_9 X 1660.0
net clip_clear_mask_4 spare_cfg_buf_4_11 X 1645.5
net clip_clear_mask_5 spare_cfg_buf_4_4 X 1624.0
net clip_clear_mask_6 spare_cfg_buf_4_7 X 1706.0
net clip_clear_mask_7 spare_cfg_buf_4_5 X 1683.4
net clip_clear_req spare_cfg_buf_4_3 X 1632.6
net clip_clear_req_source spare_cfg_nor3_1_1 Y 24.3
net clip_farrow_n02 spare_farrow_inv_1_11 Y 40.7
net clip_farrow_n03 spare_farrow_a21oi_1_2 Y 26.9
net clip_farrow_n04 spare_farrow_a21oi_1_3 Y 32.1
net clip_farrow_n05 spare_farrow_a21oi_1_1 Y 42.8
net clip_farrow_n06 spare_farrow_a21oi_1_7 Y 43.4
net clip_farrow_n07 spare_farrow_a21oi_1_6 Y 11.4
net clip_farrow_n08 spare_farrow_a21oi_1_5 Y 46.6
net clip_farrow_n09 spare_farrow_a21oi_1_4 Y 15.3
net clip_farrow_n10 spare_farrow_a21oi_1_9 Y 51.6
net clip_farrow_n11 spare_farrow_inv_1_2 Y 86.2
net clip_farrow_n12 spare_g24_nand2_2_2 Y 62.4
net clip_farrow_n13 spare_farrow_nor2_1_3 Y 57.2
net clip_farrow_n14 spare_farrow_nor2_1_1 Y 64.4
net clip_farrow_n15 spare_farrow_nand2_1_1 Y 60.9
net clip_farrow_n16 spare_farrow_nor4_1_1 Y 33.2
net clip_farrow_n17 spare_farrow_nand2b_1_1 Y 15.2
net clip_farrow_n18 spare_farrow_o21ai_1_3 Y 57.1
net clip_farrow_n19 spare_farrow_nor2_1_2 Y 58.9
net clip_farrow_n20 spare_farrow_nor2_1_7 Y 6.6
net clip_farrow_n21 spare_farrow_nand4_1_2 Y 39.3
net clip_farrow_n22 spare_farrow_inv_1_4 Y 65.3
net clip_farrow_n23 spare_farrow_nand2b_1_2 Y 59.9
net clip_farrow_n24 spare_farrow_inv_1_3 Y 59.4
net clip_farrow_n25 spare_farrow_a22oi_1_2 Y 26.4
net clip_farrow_n26 spare_farrow_nor4_1_3 Y 33.1
net clip_farrow_n27 spare_farrow_nor2_1_10 Y 35.9
net clip_farrow_n28 spare_farrow_nor2_1_5 Y 38.4
net clip_farrow_n29 spare_farrow_inv_1_5 Y 46.9
net clip_farrow_n30 spare_farrow_nor4_1_4 Y 22.7
net clip_farrow_n31 spare_farrow_nand4_1_4 Y 59.6
net clip_farrow_n32 spare_farrow_nor2_1_4 Y 112.8
net clip_farrow_n33 spare_farrow_inv_1_6 Y 103.7
net clip_farrow_n34 spare_farrow_nand4_1_3 Y 27.0
net clip_farrow_n35 spare_farrow_inv_1_9 Y 66.1
net clip_farrow_n36 spare_farrow_buf_4_10 X 109.1
net clip_farrow_n37 spare_farrow_o21ai_1_2 Y 2.8
net clip_farrow_n38 spare_farrow_inv_1_12 Y 122.1
net clip_farrow_n39 spare_farrow_inv_1_8 Y 65.6
net clip_farrow_n40 spare_farrow_nand4_1_6 Y 27.5
net clip_farrow_n41 spare_farrow_inv_1_10 Y 18.8
net clip_farrow_n42 spare_farrow_o21ai_1_6 Y 2.4
net clip_farrow_n43 spare_farrow_nand4_1_5 Y 19.0
net clip_farrow_n44 spare_farrow_inv_1_15 Y 20.9
net clip_farrow_n45 spare_farrow_o21ai_1_4 Y 4.8
net clip_farrow_n46 spare_farrow_inv_1_14 Y 65.5
net clip_farrow_n47 spare_farrow_nand4_1_7 Y 19.5
net clip_farrow_n48 spare_farrow_inv_1_17 Y 10.4
net clip_farrow_n49 spare_farrow_o21ai_1_9 Y 5.3
net clip_farrow_n50 spare_farrow_nand4_1_1 Y 19.5
net clip_farrow_n51 spare_farrow_inv_1_1 Y 41.0
net clip_farrow_n52 spare_farrow_o21ai_1_11 Y 39.8
net clip_farrow_n53 spare_farrow_nand4_1_10 Y 48.7
net clip_farrow_n54 spare_farrow_inv_1_21 Y 59.0
net clip_farrow_n55 spare_farrow_o21ai_1_8 Y 61.3
net clip_farrow_n56 spare_farrow_nand4_1_8 Y 48.9
net clip_farrow_n57 spare_farrow_inv_1_23 Y 66.7
net clip_farrow_n58 spare_farrow_o21ai_1_1 Y 27.6
net clip_farrow_n59 spare_farrow_nand2_1_2 Y 61.0
net clip_farrow_n60 spare_farrow_nand4_1_11 Y 4.3
net clip_farrow_n61 spare_farrow_inv_1_7 Y 12.1
net clip_farrow_n62 spare_farrow_o21ai_1_5 Y 62.0
net clip_flag_0 spare_farrow_buf_4_3 X 1628.3
net clip_flag_1 spare_farrow_buf_4_4 X 1683.1
net clip_flag_2 spare_farrow_buf_4_1 X 1659.5
net clip_flag_3 spare_farrow_buf_4_2 X 1674.1
net clip_flag_4 spare_farrow_buf_4_11 X 1678.2
net clip_flag_5 spare_farrow_buf_4_9 X 1655.6
net clip_flag_6 spare_farrow_buf_4_5 X 1648.7
net clip_flag_7 spare_farrow_buf_4_7 X 1702.4
net clip_rdata_q_d_0 spare_cfg_nand2b_1_16 Y 329.8
net clip_rdata_q_d_1 spare_cfg_nand2b_1_9 Y 257.3
net clip_rdata_q_d_2 spare_cfg_nand2b_1_5 Y 242.4
net clip_rdata_q_d_3 spare_cfg_nand2b_1_3 Y 234.7
net clip_rdata_q_d_4 spare_cfg_nand2b_1_1 Y 231.8
net clip_rdata_q_d_5 spare_cfg_nand2b_1_14 Y 273.1
net clip_rdata_q_d_6 spare_cfg_nand2b_1_8 Y 268.2
net clip_rdata_q_d_7 spare_cfg_nand2b_1_2 Y 266.4
net clip_rresp_q_1_d spare_cfg_a21oi_1_1 Y 226.1
net clip_tap_frame_cyc_0 spare_g02_buf_4_1 X 1117.1
net clip_tap_frame_cyc_1 spare_g03_buf_4_1 X 927.5
net clip_tap_frame_cyc_2 spare_g12_buf_4_1 X 770.4
net clip_tap_frame_cyc_3 spare_g21_buf_4_1 X 713.6
net clip_tap_frame_cyc_4 spare_g13_buf_4_1 X 571.3
net clip_tap_state_read spare_g55_buf_4_1 X 255.4
