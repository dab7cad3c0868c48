# run 033 (release 2.0, clean clone of 340935e, make -j3 signoff): written by scripts/report_excerpts.py from the sign-off's setup report, func at ss_100C_1v60
Startpoint: u_combiner.g_lane[3].u_lane.prod_qq[1][0]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: u_combiner.g_lane[3].u_lane.rot_i[1][15]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock clk (rise edge)
                              0.0000    0.0000   clock source latency
     1   34.2195    0.2719    0.2085    0.2085 ^ clk (in)
     1  137.7404    0.1418    0.2062    0.4147 v clkbuf_0_clk/Y (sky130_fd_sc_hd__inv_12)
     1  175.3742    0.1843    0.2315    0.6462 ^ clkbuf_1_0_0_clk/Y (sky130_fd_sc_hd__clkinv_16)
     3   46.2883    0.0778    0.1765    0.8227 v clkbuf_2_0_0_clk/Y (sky130_fd_sc_hd__clkinv_16)
     1   26.1118    0.1210    0.1456    0.9682 ^ clkbuf_3_0_0_clk/Y (sky130_fd_sc_hd__inv_4)
     1  144.6049    0.2711    0.2740    1.2423 v clkbuf_4_0_0_clk/Y (sky130_fd_sc_hd__clkinv_8)
     3  164.4965    0.1865    0.2919    1.5342 ^ clkbuf_5_0_0_clk/Y (sky130_fd_sc_hd__clkinv_16)
     1    1.9577    0.0342    0.2119    1.7461 ^ clkbuf_6_1__f_clk/X (sky130_fd_sc_hd__buf_6)
     1    5.4238    0.0636    0.1784    1.9244 ^ clkbuf_leaf_2_clk/X (sky130_fd_sc_hd__buf_2)
     1   15.5665    0.1137    0.3481    2.2726 ^ u_combiner.u_clock_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     3   66.8809    0.1062    0.1413    2.4139 v clkbuf_0__00513_/Y (sky130_fd_sc_hd__inv_6)
     1   26.2044    0.1514    0.1774    2.5913 ^ clkbuf_2_2_0__00513_/Y (sky130_fd_sc_hd__clkinv_2)
     2  103.2676    0.1593    0.1989    2.7902 v clkbuf_3_4_0__00513_/Y (sky130_fd_sc_hd__inv_6)
     3  136.8829    0.1493    0.2056    2.9958 ^ clkbuf_4_7_0__00513_/Y (sky130_fd_sc_hd__clkinv_16)
     4  120.8274    0.1074    0.1569    3.1527 v clkbuf_5_22__f__00513_/Y (sky130_fd_sc_hd__inv_12)
    16   65.0439    0.1208    0.1616    3.3143 ^ clkbuf_leaf_106__00513_/Y (sky130_fd_sc_hd__clkinv_8)
                    0.1208    0.0018    3.3161 ^ u_combiner.g_lane[3].u_lane.prod_qq[1][0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
     3   11.6342    0.1138    0.7514    4.0676 ^ u_combiner.g_lane[3].u_lane.prod_qq[1][0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
     2    7.6178    0.0845    0.1428    4.2104 v _46700_/Y (sky130_fd_sc_hd__nand2_2)
     1    4.1966    0.1156    0.7157    4.9261 v _46710_/COUT (sky130_fd_sc_hd__fa_2)
     1    5.6638    0.0671    0.1103    5.0364 ^ _46711_/Y (sky130_fd_sc_hd__clkinv_1)
     1    6.9205    0.1140    0.3907    5.4271 ^ _46712_/COUT (sky130_fd_sc_hd__fa_2)
     1    6.1686    0.1346    0.3683    5.7954 ^ _46713_/COUT (sky130_fd_sc_hd__fa_1)
     2    8.8987    0.1714    0.4119    6.2073 ^ _46714_/COUT (sky130_fd_sc_hd__fa_1)
     1    7.6670    0.0966    0.1656    6.3729 v remap17908/Y (sky130_fd_sc_hd__o21ai_2)
     1    7.1177    0.1783    0.9170    7.2899 v _46717_/COUT (sky130_fd_sc_hd__fa_1)
     1    6.4828    0.1723    0.9411    8.2310 v _46718_/COUT (sky130_fd_sc_hd__fa_1)
     1    6.4643    0.1719    0.9383    9.1693 v _46719_/COUT (sky130_fd_sc_hd__fa_1)
     1    6.2261    0.1697    0.9347   10.1040 v _46721_/COUT (sky130_fd_sc_hd__fa_1)
     1    5.4935    0.1633    0.9232   11.0272 v _46723_/COUT (sky130_fd_sc_hd__fa_1)
     1    7.1389    0.1785    0.9443   11.9715 v _46725_/COUT (sky130_fd_sc_hd__fa_1)
     1    5.2873    0.1615    0.9239   12.8953 v _46727_/COUT (sky130_fd_sc_hd__fa_1)
     1    3.8753    0.1461    0.8922   13.7875 v _46729_/COUT (sky130_fd_sc_hd__fa_1)
     1    5.1402    0.0690    0.1200   13.9075 ^ _70317_/Y (sky130_fd_sc_hd__clkinv_1)
     1    5.0215    0.1196    0.3337   14.2411 ^ _70318_/COUT (sky130_fd_sc_hd__fa_1)
     1    3.3931    0.1524    0.9498   15.1909 v _70319_/SUM (sky130_fd_sc_hd__fa_1)
     1    2.6830    0.0659    0.1146   15.3055 ^ _70320_/Y (sky130_fd_sc_hd__inv_1)
                    0.0659    0.0001   15.3056 ^ u_combiner.g_lane[3].u_lane.rot_i[1][15]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                       15.3056   data arrival time

                             13.3330   13.3330   clock clk (rise edge)
                              0.0000   13.3330   clock source latency
     1   34.2195    0.2719    0.1886   13.5216 ^ clk (in)
     1  137.7404    0.1418    0.1866   13.7082 v clkbuf_0_clk/Y (sky130_fd_sc_hd__inv_12)
     1  175.3742    0.1843    0.2094   13.9177 ^ clkbuf_1_0_0_clk/Y (sky130_fd_sc_hd__clkinv_16)
     3   46.2883    0.0778    0.1597   14.0773 v clkbuf_2_0_0_clk/Y (sky130_fd_sc_hd__clkinv_16)
     1   26.1118    0.1210    0.1317   14.2090 ^ clkbuf_3_0_0_clk/Y (sky130_fd_sc_hd__inv_4)
     1  144.6049    0.2711    0.2479   14.4569 v clkbuf_4_0_0_clk/Y (sky130_fd_sc_hd__clkinv_8)
     3  164.4965    0.1865    0.2641   14.7211 ^ clkbuf_5_0_0_clk/Y (sky130_fd_sc_hd__clkinv_16)
     1    1.9577    0.0342    0.1917   14.9128 ^ clkbuf_6_1__f_clk/X (sky130_fd_sc_hd__buf_6)
     1    5.4238    0.0636    0.1614   15.0742 ^ clkbuf_leaf_2_clk/X (sky130_fd_sc_hd__buf_2)
     1   15.5665    0.1137    0.3150   15.3891 ^ u_combiner.u_clock_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     3   66.8809    0.1062    0.1279   15.5170 v clkbuf_0__00513_/Y (sky130_fd_sc_hd__inv_6)
     1   26.2044    0.1514    0.1605   15.6775 ^ clkbuf_2_2_0__00513_/Y (sky130_fd_sc_hd__clkinv_2)
     2  103.2676    0.1593    0.1800   15.8574 v clkbuf_3_4_0__00513_/Y (sky130_fd_sc_hd__inv_6)
     3  137.9958    0.1503    0.1869   16.0443 ^ clkbuf_4_6_0__00513_/Y (sky130_fd_sc_hd__clkinv_16)
     5  117.0894    0.1046    0.1415   16.1858 v clkbuf_5_20__f__00513_/Y (sky130_fd_sc_hd__inv_12)
    18   55.7062    0.1057    0.1326   16.3184 ^ clkbuf_leaf_96__00513_/Y (sky130_fd_sc_hd__clkinv_8)
                    0.1059    0.0039   16.3223 ^ u_combiner.g_lane[3].u_lane.rot_i[1][15]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                             -0.4000   15.9223   clock uncertainty
                              0.2657   16.1881   clock reconvergence pessimism
                             -0.2397   15.9484   library setup time
                                       15.9484   data required time
-------------------------------------------------------------------------------------
                                       15.9484   data required time
                                      -15.3056   data arrival time
-------------------------------------------------------------------------------------
                                        0.6428   slack (MET)
