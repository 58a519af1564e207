VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7020 270 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 130 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- cell_0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_1 INVx1_ASAP7_75t_L + PLACED ( 162 0 ) N ;
- cell_2 INVx1_ASAP7_75t_L + PLACED ( 324 0 ) N ;
- cell_3 INVx1_ASAP7_75t_L + PLACED ( 486 0 ) N ;
- cell_4 INVx1_ASAP7_75t_L + PLACED ( 648 0 ) N ;
- cell_5 INVx1_ASAP7_75t_L + PLACED ( 810 0 ) N ;
- cell_6 INVx1_ASAP7_75t_L + PLACED ( 972 0 ) N ;
- cell_7 INVx1_ASAP7_75t_L + PLACED ( 1134 0 ) N ;
- cell_8 INVx1_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
- cell_9 INVx1_ASAP7_75t_L + PLACED ( 1458 0 ) N ;
- cell_10 TAPCELL_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
- cell_11 TAPCELL_ASAP7_75t_L + PLACED ( 1728 0 ) N ;
END COMPONENTS
END DESIGN
