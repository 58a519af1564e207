placement,tile,region,rail,drop_pct,instance,x_um,y_um
0,u_tile0,tile,VDD,0.7587,u_tile0/FILLER_281_1126,66.555,134.19
0,u_tile0,tile,VSS,0.6620,u_tile0/clkbuf_leaf_4_clk,25.326,125.01
0,u_tile0,top,VDD,0.4551,u_sin.u_slice.skid_data[3]$_SDFF_PN0_,247.509,46.17
0,u_tile0,top,VSS,0.5330,clkload29,242.298,46.71
1,u_tile1,tile,VDD,0.7473,u_tile1/FILLER_281_1126,149.499,134.19
1,u_tile1,tile,VSS,0.8704,u_tile1/clkbuf_leaf_3_clk,149.472,134.19
1,u_tile1,top,VDD,0.4564,u_sin.u_slice.skid_data[3]$_SDFF_PN0_,247.509,46.17
1,u_tile1,top,VSS,0.5344,clkload29,242.298,46.71
2,u_tile2,tile,VDD,0.5790,u_tile2/clkbuf_leaf_3_clk,232.416,134.19
2,u_tile2,tile,VSS,0.8163,u_tile2/clkbuf_leaf_3_clk,232.416,134.19
2,u_tile2,top,VDD,0.4634,u_sin.u_slice.skid_data[3]$_SDFF_PN0_,247.509,46.17
2,u_tile2,top,VSS,0.5250,clkload29,242.298,46.71
3,u_tile3,tile,VDD,0.5794,u_tile3/clkbuf_leaf_4_clk,274.158,125.01
3,u_tile3,tile,VSS,0.7681,u_tile3/clkbuf_leaf_3_clk,315.36,134.19
3,u_tile3,top,VDD,0.4617,u_sin.u_slice.skid_data[3]$_SDFF_PN0_,247.509,46.17
3,u_tile3,top,VSS,0.5434,clkload29,242.298,46.71
4,u_tile4,tile,VDD,0.7861,u_tile4/FILLER_281_1126,398.331,134.19
4,u_tile4,tile,VSS,0.7657,u_tile4/clkbuf_leaf_3_clk,398.304,134.19
4,u_tile4,top,VDD,0.4544,u_sin.u_push_round.q[99]$_SDFF_PN0_,247.131,46.17
4,u_tile4,top,VSS,0.5340,clkload29,242.298,46.71
5,u_tile5,tile,VDD,0.7479,u_tile5/FILLER_281_1126,481.275,134.19
5,u_tile5,tile,VSS,0.6040,u_tile5/clkbuf_leaf_3_clk,481.248,134.19
5,u_tile5,top,VDD,0.4551,u_sin.u_slice.skid_data[3]$_SDFF_PN0_,247.509,46.17
5,u_tile5,top,VSS,0.5330,clkload29,242.298,46.71
6,u_tile6,tile,VDD,0.7617,u_tile6/FILLER_281_1126,564.219,134.19
6,u_tile6,tile,VSS,0.6734,u_tile6/clkbuf_leaf_3_clk,564.192,134.19
6,u_tile6,top,VDD,0.4551,u_sin.u_slice.skid_data[3]$_SDFF_PN0_,247.509,46.17
6,u_tile6,top,VSS,0.5330,clkload29,242.298,46.71
7,u_tile7,tile,VDD,0.8440,u_tile7/FILLER_281_1126,647.163,134.19
7,u_tile7,tile,VSS,1.0119,u_tile7/clkbuf_leaf_3_clk,647.136,134.19
7,u_tile7,top,VDD,0.4551,u_sin.u_slice.skid_data[3]$_SDFF_PN0_,247.509,46.17
7,u_tile7,top,VSS,0.5330,clkload29,242.298,46.71
