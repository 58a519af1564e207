placement,tile,region,rail,drop_pct,instance,x_um,y_um
0,u_tile0,tile,VDD,0.5143,u_tile0/clkbuf_leaf_4_clk,55.08,117.45
0,u_tile0,tile,VSS,0.7094,u_tile0/clkbuf_leaf_2_clk,30.834,309.15
0,u_tile0,top,VDD,0.4580,wire753,247.536,47.25
0,u_tile0,top,VSS,0.5254,u_sin.u_slice.skid_data[3]$_SDFF_PN0_,244.377,46.71
1,u_tile1,tile,VDD,0.5377,u_tile1/clkbuf_leaf_0_clk,109.188,173.61
1,u_tile1,tile,VSS,0.7221,u_tile1/clkbuf_leaf_2_clk,113.778,309.15
1,u_tile1,top,VDD,0.4593,wire753,247.536,47.25
1,u_tile1,top,VSS,0.5269,u_sin.u_slice.skid_data[3]$_SDFF_PN0_,244.377,46.71
2,u_tile2,tile,VDD,0.5096,u_tile2/u_cres/delaybuf_1_clk,196.614,309.15
2,u_tile2,tile,VSS,0.6390,u_tile2/FILLER_220_912,221.022,117.99
2,u_tile2,top,VDD,0.4666,wire753,247.536,47.25
2,u_tile2,top,VSS,0.5181,u_sin.u_slice.skid_data[3]$_SDFF_PN0_,244.377,46.71
3,u_tile3,tile,VDD,0.5831,u_tile3/u_cres/delaybuf_1_clk,279.558,309.15
3,u_tile3,tile,VSS,0.5797,u_tile3/clkbuf_leaf_4_clk,303.912,117.45
3,u_tile3,top,VDD,0.4647,wire753,247.536,47.25
3,u_tile3,top,VSS,0.5364,u_sin.u_slice.skid_data[3]$_SDFF_PN0_,244.377,46.71
4,u_tile4,tile,VDD,0.6089,u_tile4/u_cres/delaybuf_1_clk,362.502,309.15
4,u_tile4,tile,VSS,0.6114,u_tile4/clkbuf_5_12__f_clk_regs,376.38,171.99
4,u_tile4,top,VDD,0.4573,wire753,247.536,47.25
4,u_tile4,top,VSS,0.5266,u_sin.u_slice.skid_data[3]$_SDFF_PN0_,244.377,46.71
5,u_tile5,tile,VDD,0.5291,u_tile5/clkbuf_leaf_4_clk,469.8,117.45
5,u_tile5,tile,VSS,0.6059,u_tile5/clkbuf_leaf_2_clk,445.554,309.15
5,u_tile5,top,VDD,0.4581,wire753,247.536,47.25
5,u_tile5,top,VSS,0.5254,u_sin.u_slice.skid_data[3]$_SDFF_PN0_,244.377,46.71
6,u_tile6,tile,VDD,0.5217,u_tile6/clkbuf_leaf_4_clk,552.744,117.45
6,u_tile6,tile,VSS,0.6419,u_tile6/clkbuf_leaf_2_clk,528.498,309.15
6,u_tile6,top,VDD,0.4581,wire753,247.536,47.25
6,u_tile6,top,VSS,0.5254,u_sin.u_slice.skid_data[3]$_SDFF_PN0_,244.377,46.71
7,u_tile7,tile,VDD,0.6930,u_tile7/clkbuf_leaf_239_clk_regs,647.028,175.77
7,u_tile7,tile,VSS,0.8893,u_tile7/u_bsch.g_queue[1].u_queue/u_ram,653.761,327.888
7,u_tile7,top,VDD,0.4581,wire753,247.536,47.25
7,u_tile7,top,VSS,0.5254,u_sin.u_slice.skid_data[3]$_SDFF_PN0_,244.377,46.71
