placement,tile,region,rail,drop_pct,instance,x_um,y_um
0,u_tile0,tile,VDD,0.4940,u_tile0/clkbuf_leaf_3_clk,66.798,132.03
0,u_tile0,tile,VSS,0.7244,u_tile0/clkbuf_leaf_103_clk_regs,29.862,341.55
0,u_tile0,top,VDD,0.3951,clkbuf_tiles_clk,334.368,54.27
0,u_tile0,top,VSS,0.5849,FILLER_1293_46,2.754,349.65
1,u_tile1,tile,VDD,0.5051,u_tile1/clkbuf_5_12__f_clk_regs,126.576,171.99
1,u_tile1,tile,VSS,0.7003,u_tile1/clkbuf_leaf_103_clk_regs,112.806,341.55
1,u_tile1,top,VDD,0.3953,clkbuf_tiles_clk,334.368,54.27
1,u_tile1,top,VSS,0.4807,FILLER_1293_12284,663.606,349.65
2,u_tile2,tile,VDD,0.4640,u_tile2/clkbuf_leaf_249_clk_regs,232.308,177.93
2,u_tile2,tile,VSS,0.5361,u_tile2/clkbuf_leaf_3_clk,232.686,132.03
2,u_tile2,top,VDD,0.3957,clkbuf_tiles_clk,334.368,54.27
2,u_tile2,top,VSS,0.4807,FILLER_1293_12284,663.606,349.65
3,u_tile3,tile,VDD,0.5330,u_tile3/clkbuf_leaf_103_clk_regs,278.694,341.55
3,u_tile3,tile,VSS,0.5306,u_tile3/clkbuf_leaf_17_clk_regs,266.922,194.13
3,u_tile3,top,VDD,0.3991,clkbuf_tiles_clk,334.368,54.27
3,u_tile3,top,VSS,0.4807,FILLER_1293_12284,663.606,349.65
4,u_tile4,tile,VDD,0.5617,u_tile4/clkbuf_leaf_103_clk_regs,361.638,341.55
4,u_tile4,tile,VSS,0.5940,u_tile4/clkbuf_leaf_17_clk_regs,349.866,194.13
4,u_tile4,top,VDD,0.3714,clkbuf_tiles_clk,334.368,54.27
4,u_tile4,top,VSS,0.4809,FILLER_1293_12284,663.606,349.65
5,u_tile5,tile,VDD,0.4790,u_tile5/clkbuf_leaf_3_clk,481.518,132.03
5,u_tile5,tile,VSS,0.5464,u_tile5/clkbuf_leaf_103_clk_regs,444.582,341.55
5,u_tile5,top,VDD,0.3950,clkbuf_tiles_clk,334.368,54.27
5,u_tile5,top,VSS,0.4811,FILLER_1293_12284,663.606,349.65
6,u_tile6,tile,VDD,0.4964,u_tile6/clkbuf_leaf_3_clk,564.462,132.03
6,u_tile6,tile,VSS,0.6286,u_tile6/clkbuf_leaf_103_clk_regs,527.526,341.55
6,u_tile6,top,VDD,0.3953,clkbuf_tiles_clk,334.368,54.27
6,u_tile6,top,VSS,0.4779,FILLER_1293_12284,663.606,349.65
7,u_tile7,tile,VDD,0.7357,u_tile7/clkbuf_leaf_249_clk_regs,647.028,177.93
7,u_tile7,tile,VSS,0.9386,u_tile7/u_bsch.g_queue[1].u_queue/u_ram,653.761,327.888
7,u_tile7,top,VDD,0.5847,FILLER_663_12284,663.606,179.55
7,u_tile7,top,VSS,0.8024,FILLER_1293_12284,663.606,349.65
