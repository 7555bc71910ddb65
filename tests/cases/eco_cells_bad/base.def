VERSION 5.8 ;
DESIGN chartres_jde ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 21 ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 1080 ) N ;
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
END DESIGN
