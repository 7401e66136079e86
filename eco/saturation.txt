Saturating event counters mapped onto the spare cells of the base
written by scripts/metal_patch.py saturation --groups 9 --steps 150000 --seed 4

gates 54, base pins moved 19
gates by function: AND2 2, AOI21 2, INV 2, MUX2 6, NAND2 26, NAND3 6, NOR2 2, NOR3 8
spare cells by kind: a21oi_1 9, inv_2 1, mux2_1 8, nand2_1 7, nand3_1 9, nor2_1 2, nor3_1 8, o21ai_1 9, xnor2_1 1
groups used 9: spare_15 5, spare_22 6, spare_23 7, spare_27 5, spare_28 8, spare_29 6, spare_34 6, spare_35 6, spare_42 5
worst path of the delay model 10.98 ns after the launching edge, chain included

ends by the delay model (net, arrival with the chain after it, path back to its source)
  eco_lost_data_1              10.98 ns  from _0323_ (253): spare_23_mux2_1(358) <- spare_35_nand3_1(829) <- spare_29_nor3_1(334) <- spare_29_a21oi_1(2)
  eco_lost_data_2              10.92 ns  from _0323_ (253): spare_29_mux2_1(337) <- spare_35_nand3_1(829) <- spare_29_nor3_1(334) <- spare_29_a21oi_1(2)
  eco_lost_data_0              10.79 ns  from _0323_ (253): spare_34_mux2_1(294) <- spare_35_nand3_1(829) <- spare_29_nor3_1(334) <- spare_29_a21oi_1(2)
  eco_repeat_data_0            10.43 ns  from net7921 (1161): spare_27_mux2_1(390)
  eco_repeat_data_2            10.20 ns  from u_control_registers._0017_ (1161): spare_15_mux2_1(315)
  eco_repeat_data_1            10.16 ns  from u_control_registers._0017_ (1161): spare_22_mux2_1(303)
  eco_drop_event                9.99 ns  from _0334_ (195): spare_28_mux2_1(63) <- spare_22_nand3_1(336) <- spare_23_nor3_1(334) <- spare_29_nand3_1(330)
  eco_zero_weight_event         9.22 ns  from _0291_ (315): spare_35_mux2_1(217) <- spare_42_nand3_1(336) <- spare_34_nor3_1(337) <- spare_34_nand2_1(6)
  eco_repeat_carry              8.24 ns  from _0192_ (488): spare_28_a21oi_1(75) <- spare_27_nor3_1(334) <- spare_27_nand3_1(2)
  eco_lost_carry                8.06 ns  from _0323_ (253): spare_35_a21oi_1(233) <- spare_29_nor3_1(334) <- spare_29_a21oi_1(2)

patch and base nets by half-perimeter of their new pins
  net7921                                    1161.4 um
  u_control_registers._0017_                 1161.4 um
  eco_lost_no_overflow                        829.4 um
  net11350                                    829.4 um
  eco_repeat_no_overflow                      663.8 um
  _0331_                                      500.6 um
  _0330_                                      488.8 um
  _0192_                                      488.0 um
  _0191_                                      484.7 um
  _0188_                                      474.7 um
  _0190_                                      472.3 um
  _0189_                                      463.1 um
  _0328_                                      457.7 um
  _0329_                                      454.0 um
  _1918_                                      445.6 um
  _0187_                                      442.0 um
  _0186_                                      434.9 um
  _0327_                                      428.8 um
  u_control_registers._0450_                  396.4 um
  eco_repeat_data_0                           390.2 um
  _0326_                                      383.8 um
  _0185_                                      374.1 um
  _0293_                                      361.5 um
  _0184_                                      358.9 um
  eco_lost_data_1                             357.5 um
  _0294_                                      351.8 um
  _0315_                                      351.1 um
  _0183_                                      349.4 um
  _0182_                                      348.1 um
  _0180_                                      346.9 um
  eco_zero_weight_full_nor_2                  342.1 um
  _0314_                                      341.0 um
  u_control_registers._0721_                  340.7 um
  eco_repeat_high_nor_0                       337.4 um
  eco_lost_data_2                             337.1 um
  eco_zero_weight_full_nor_0                  337.1 um
  eco_lost_carry_low                          336.8 um
  _0181_                                      336.7 um
  eco_zero_weight_not_full                    335.7 um
  eco_drop_not_full                           335.7 um
  eco_lost_high_nor_1                         334.3 um
  eco_repeat_high_nor_1                       333.6 um
  eco_lost_high_nand_0                        333.6 um
  eco_drop_full_nor_1                         333.6 um
  _0313_                                      332.2 um
  u_control_registers._0724_                  332.0 um
  u_control_registers._0725_                  330.4 um
  u_control_registers._0461_                  330.0 um
  _0297_                                      329.6 um
  eco_drop_full_nand_4                        329.5 um
  eco_drop_full_nor_2                         329.3 um
  _0292_                                      323.7 um
  _0291_                                      315.3 um
  _0295_                                      315.2 um
  eco_repeat_data_2                           314.8 um
  u_control_registers._0457_                  312.5 um
  eco_repeat_data_1                           303.5 um
  _0296_                                      303.3 um
  u_control_registers._0714_                  295.0 um
  eco_lost_data_0                             294.0 um
  _0290_                                      289.2 um
  _0289_                                      288.7 um
  _1913_                                      273.1 um
  _0287_                                      266.5 um
  _0332_                                      266.3 um
  _0286_                                      264.8 um
  _0288_                                      263.8 um
  _0325_                                      260.5 um
  _0323_                                      252.5 um
  _0324_                                      248.6 um
  eco_lost_carry                              233.3 um
  _0322_                                      231.0 um
  _0320_                                      229.2 um
  eco_zero_weight_event                       216.5 um
  _0333_                                      213.3 um
  _0301_                                      206.6 um
  _0316_                                      197.3 um
  _0334_                                      195.4 um
  _0321_                                      190.1 um
  _0318_                                      189.7 um
  _0336_                                      180.1 um
  _0300_                                      179.1 um
  _0339_                                      176.9 um
  _0299_                                      176.6 um
  _0338_                                      175.3 um
  _0317_                                      174.4 um
  _0335_                                      173.5 um
  _0337_                                      172.7 um
  _0340_                                      162.7 um
  _0341_                                      158.4 um
  _0298_                                      157.6 um
  _0319_                                      148.4 um
  u_control_registers._0460_                   80.5 um
  eco_repeat_carry                             75.2 um
  eco_drop_event                               62.5 um
  eco_repeat_carry_low                         13.4 um
  eco_drop_full_nand_7                          9.1 um
  eco_zero_weight_full_nand_6                   9.1 um
  eco_drop_full_nand_2                          6.2 um
  eco_lost_high_nand_1                          6.2 um
  eco_lost_high_nand_5                          6.2 um
  eco_zero_weight_full_nand_2                   6.2 um
  eco_zero_weight_full_nand_3                   6.2 um
  eco_lost_high_nand_2                          4.8 um
  eco_repeat_high_nand_3                        4.8 um
  eco_drop_full_nand_0                          4.8 um
  eco_lost_high_nand_3                          4.8 um
  eco_lost_high_nor_0                           4.8 um
  eco_repeat_high_nand_2                        4.8 um
  eco_zero_weight_full_nand_0                   4.8 um
  eco_zero_weight_full_nand_4                   4.8 um
  eco_drop_full_nand_5                          2.4 um
  eco_drop_full_nor_0                           2.4 um
  eco_repeat_high_nand_0                        2.4 um
  eco_repeat_high_nand_1                        2.4 um
  eco_repeat_high_nand_4                        2.4 um
  eco_zero_weight_full_nand_5                   2.4 um
  eco_zero_weight_full_nor_1                    2.4 um
  eco_repeat_high_nand_5                        2.4 um
  eco_drop_full_nand_1                          2.4 um
  eco_drop_full_nand_3                          2.4 um
  eco_lost_high_nand_4                          2.4 um
  eco_zero_weight_full_nand_1                   2.4 um
  eco_drop_full_nand_6                          1.9 um
  eco_zero_weight_full_nand_7                   1.9 um
