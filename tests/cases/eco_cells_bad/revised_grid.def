VERSION 5.8 ;
DESIGN chartres_jde ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 23 ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 1080 ) N ;
    - u_ram_0.u_macro fakeram_256x64 + FIXED ( 20000 1104 ) N + HALO 2000 2000 2000 2000 ;
    - u_ram_1.u_macro fakeram_256x64 + FIXED ( 50000 1104 ) N + HALO 2000 2000 2000 2000 ;
    - u_cell_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_cell_1 BUFx2_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_cell_2 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_cell_3 BUFx2_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - u_cell_4 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_cell_5 BUFx2_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - u_cell_6 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_cell_7 BUFx2_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - u_cell_8 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_cell_9 BUFx2_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - u_cell_10 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_cell_11 BUFx2_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
    - u_cell_12 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_cell_13 BUFx2_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - u_cell_14 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - u_cell_15 BUFx2_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - u_cell_16 BUFx2_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - u_cell_17 BUFx2_ASAP7_75t_R + PLACED ( 10260 1080 ) N ;
    - u_cell_18 BUFx2_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - u_cell_19 BUFx2_ASAP7_75t_R + PLACED ( 11340 1080 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 4584 0 ) ( 4584 40000 )
      NEW M6 0 + SHAPE STRIPE ( 4584 20000 ) via6_7_544_288_4_7_78_78
    ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 3224 0 ) ( 3224 40000 )
      NEW M6 0 + SHAPE STRIPE ( 3080 20000 ) via6_7_544_288_4_7_78_78
    ;
END SPECIALNETS
END DESIGN
