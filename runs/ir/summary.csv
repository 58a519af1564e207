placement,tile,region,rail,drop_pct,instance,x_um,y_um
0,u_tile0,tile,VDD,0.4744,u_tile0/clkbuf_leaf_3_clk,66.528,127.71
0,u_tile0,tile,VSS,0.6681,u_tile0/clkbuf_leaf_113_clk_regs,20.304,319.41
0,u_tile0,top,VDD,0.3251,clkbuf_tiles_clk,335.394,53.73
0,u_tile0,top,VSS,0.5766,FILLER_1293_46,2.754,349.65
1,u_tile1,tile,VDD,0.5134,u_tile1/FILLER_529_1124,149.418,201.15
1,u_tile1,tile,VSS,0.6470,u_tile1/u_cres/u_table/u_ram,124.622,327.888
1,u_tile1,top,VDD,0.3253,clkbuf_tiles_clk,335.394,53.73
1,u_tile1,top,VSS,0.4841,FILLER_1293_12284,663.606,349.65
2,u_tile2,tile,VDD,0.4419,u_tile2/clkbuf_leaf_290_clk_regs,232.308,186.03
2,u_tile2,tile,VSS,0.5193,u_tile2/FILLER_255_1118,232.362,127.17
2,u_tile2,top,VDD,0.3257,clkbuf_tiles_clk,335.394,53.73
2,u_tile2,top,VSS,0.4841,FILLER_1293_12284,663.606,349.65
3,u_tile3,tile,VDD,0.4893,u_tile3/clkbuf_leaf_113_clk_regs,269.136,319.41
3,u_tile3,tile,VSS,0.4963,u_tile3/clkbuf_leaf_18_clk_regs,266.004,202.23
3,u_tile3,top,VDD,0.3277,clkbuf_tiles_clk,335.394,53.73
3,u_tile3,top,VSS,0.4841,FILLER_1293_12284,663.606,349.65
4,u_tile4,tile,VDD,0.5250,u_tile4/u_cres/u_table/u_ram,373.454,327.888
4,u_tile4,tile,VSS,0.5906,u_tile4/clkbuf_leaf_18_clk_regs,348.948,202.23
4,u_tile4,top,VDD,0.2983,clkbuf_tiles_clk,335.394,53.73
4,u_tile4,top,VSS,0.4843,FILLER_1293_12284,663.606,349.65
5,u_tile5,tile,VDD,0.4566,u_tile5/clkbuf_leaf_3_clk,481.248,127.71
5,u_tile5,tile,VSS,0.5244,u_tile5/clkbuf_leaf_113_clk_regs,435.024,319.41
5,u_tile5,top,VDD,0.3249,clkbuf_tiles_clk,335.394,53.73
5,u_tile5,top,VSS,0.4846,FILLER_1293_12284,663.606,349.65
6,u_tile6,tile,VDD,0.4767,u_tile6/clkbuf_leaf_3_clk,564.192,127.71
6,u_tile6,tile,VSS,0.5617,u_tile6/clkbuf_leaf_113_clk_regs,517.968,319.41
6,u_tile6,top,VDD,0.3253,clkbuf_tiles_clk,335.394,53.73
6,u_tile6,top,VSS,0.4814,FILLER_1293_12284,663.606,349.65
7,u_tile7,tile,VDD,0.7156,u_tile7/clkbuf_leaf_290_clk_regs,647.028,186.03
7,u_tile7,tile,VSS,0.9081,u_tile7/u_bsch.g_queue[1].u_queue/u_ram,653.761,327.888
7,u_tile7,top,VDD,0.5899,FILLER_663_12284,663.606,179.55
7,u_tile7,top,VSS,0.7746,FILLER_1293_12284,663.606,349.65
