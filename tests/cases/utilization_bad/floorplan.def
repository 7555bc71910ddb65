VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chartres_jde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
COMPONENTS 211 ;
    - u_offset.g_memory\[0\].u_ram.u_macro fakeram7_256x32 + FIXED ( 3080 3080 ) N + HALO 2000 2000 2000 2000 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - PHY_EDGE_ROW_1_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - PHY_EDGE_ROW_2_Left_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1620 ) N ;
    - PHY_EDGE_ROW_3_Left_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1890 ) FS ;
    - PHY_EDGE_ROW_4_Left_4 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2160 ) N ;
    - PHY_EDGE_ROW_5_Left_5 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2430 ) FS ;
    - PHY_EDGE_ROW_6_Left_6 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2700 ) N ;
    - PHY_EDGE_ROW_7_Left_7 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2970 ) FS ;
    - PHY_EDGE_ROW_8_Left_8 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 3240 ) N ;
    - PHY_EDGE_ROW_9_Left_9 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 3510 ) FS ;
    - u_regs.descriptor\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[15\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[16\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[17\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[18\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[19\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[20\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[21\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[22\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[23\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[24\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[25\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[26\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[27\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[28\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[29\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[30\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[31\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[32\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[33\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[34\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[35\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[36\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[37\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[38\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[39\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[40\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[41\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[42\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[43\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[44\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[45\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[46\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[47\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[48\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[49\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[50\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[51\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[52\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[53\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[54\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[55\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[56\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[57\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[58\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[59\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[60\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[61\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[62\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[63\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[64\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[65\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[66\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[67\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[68\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[69\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[70\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[71\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[72\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[73\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[74\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[75\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[76\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[77\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[78\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[79\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[80\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[81\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[82\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[83\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[84\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[85\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[86\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[87\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[88\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[89\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[90\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[91\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[92\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[93\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[94\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[95\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[96\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[97\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[98\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - u_regs.descriptor\[99\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ;
    - _000000_ NAND2xp5_ASAP7_75t_SL ;
    - _000001_ NAND2xp5_ASAP7_75t_SL ;
    - _000002_ NAND2xp5_ASAP7_75t_SL ;
    - _000003_ NAND2xp5_ASAP7_75t_SL ;
    - _000004_ NAND2xp5_ASAP7_75t_SL ;
    - _000005_ NAND2xp5_ASAP7_75t_SL ;
    - _000006_ NAND2xp5_ASAP7_75t_SL ;
    - _000007_ NAND2xp5_ASAP7_75t_SL ;
    - _000008_ NAND2xp5_ASAP7_75t_SL ;
    - _000009_ NAND2xp5_ASAP7_75t_SL ;
    - _000010_ NAND2xp5_ASAP7_75t_SL ;
    - _000011_ NAND2xp5_ASAP7_75t_SL ;
    - _000012_ NAND2xp5_ASAP7_75t_SL ;
    - _000013_ NAND2xp5_ASAP7_75t_SL ;
    - _000014_ NAND2xp5_ASAP7_75t_SL ;
    - _000015_ NAND2xp5_ASAP7_75t_SL ;
    - _000016_ NAND2xp5_ASAP7_75t_SL ;
    - _000017_ NAND2xp5_ASAP7_75t_SL ;
    - _000018_ NAND2xp5_ASAP7_75t_SL ;
    - _000019_ NAND2xp5_ASAP7_75t_SL ;
    - _000020_ NAND2xp5_ASAP7_75t_SL ;
    - _000021_ NAND2xp5_ASAP7_75t_SL ;
    - _000022_ NAND2xp5_ASAP7_75t_SL ;
    - _000023_ NAND2xp5_ASAP7_75t_SL ;
    - _000024_ NAND2xp5_ASAP7_75t_SL ;
    - _000025_ NAND2xp5_ASAP7_75t_SL ;
    - _000026_ NAND2xp5_ASAP7_75t_SL ;
    - _000027_ NAND2xp5_ASAP7_75t_SL ;
    - _000028_ NAND2xp5_ASAP7_75t_SL ;
    - _000029_ NAND2xp5_ASAP7_75t_SL ;
    - _000030_ NAND2xp5_ASAP7_75t_SL ;
    - _000031_ NAND2xp5_ASAP7_75t_SL ;
    - _000032_ NAND2xp5_ASAP7_75t_SL ;
    - _000033_ NAND2xp5_ASAP7_75t_SL ;
    - _000034_ NAND2xp5_ASAP7_75t_SL ;
    - _000035_ NAND2xp5_ASAP7_75t_SL ;
    - _000036_ NAND2xp5_ASAP7_75t_SL ;
    - _000037_ NAND2xp5_ASAP7_75t_SL ;
    - _000038_ NAND2xp5_ASAP7_75t_SL ;
    - _000039_ NAND2xp5_ASAP7_75t_SL ;
    - _000040_ NAND2xp5_ASAP7_75t_SL ;
    - _000041_ NAND2xp5_ASAP7_75t_SL ;
    - _000042_ NAND2xp5_ASAP7_75t_SL ;
    - _000043_ NAND2xp5_ASAP7_75t_SL ;
    - _000044_ NAND2xp5_ASAP7_75t_SL ;
    - _000045_ NAND2xp5_ASAP7_75t_SL ;
    - _000046_ NAND2xp5_ASAP7_75t_SL ;
    - _000047_ NAND2xp5_ASAP7_75t_SL ;
    - _000048_ NAND2xp5_ASAP7_75t_SL ;
    - _000049_ NAND2xp5_ASAP7_75t_SL ;
    - _000050_ NAND2xp5_ASAP7_75t_SL ;
    - _000051_ NAND2xp5_ASAP7_75t_SL ;
    - _000052_ NAND2xp5_ASAP7_75t_SL ;
    - _000053_ NAND2xp5_ASAP7_75t_SL ;
    - _000054_ NAND2xp5_ASAP7_75t_SL ;
    - _000055_ NAND2xp5_ASAP7_75t_SL ;
    - _000056_ NAND2xp5_ASAP7_75t_SL ;
    - _000057_ NAND2xp5_ASAP7_75t_SL ;
    - _000058_ NAND2xp5_ASAP7_75t_SL ;
    - _000059_ NAND2xp5_ASAP7_75t_SL ;
    - rebuffer0 BUFx4_ASAP7_75t_R ;
    - rebuffer1 BUFx4_ASAP7_75t_R ;
    - rebuffer2 BUFx4_ASAP7_75t_R ;
    - rebuffer3 BUFx4_ASAP7_75t_R ;
    - rebuffer4 BUFx4_ASAP7_75t_R ;
    - rebuffer5 BUFx4_ASAP7_75t_R ;
    - rebuffer6 BUFx4_ASAP7_75t_R ;
    - rebuffer7 BUFx4_ASAP7_75t_R ;
    - rebuffer8 BUFx4_ASAP7_75t_R ;
    - rebuffer9 BUFx4_ASAP7_75t_R ;
    - rebuffer10 BUFx4_ASAP7_75t_R ;
    - rebuffer11 BUFx4_ASAP7_75t_R ;
    - rebuffer12 BUFx4_ASAP7_75t_R ;
    - rebuffer13 BUFx4_ASAP7_75t_R ;
    - rebuffer14 BUFx4_ASAP7_75t_R ;
    - rebuffer15 BUFx4_ASAP7_75t_R ;
    - rebuffer16 BUFx4_ASAP7_75t_R ;
    - rebuffer17 BUFx4_ASAP7_75t_R ;
    - rebuffer18 BUFx4_ASAP7_75t_R ;
    - rebuffer19 BUFx4_ASAP7_75t_R ;
    - rebuffer20 BUFx4_ASAP7_75t_R ;
    - rebuffer21 BUFx4_ASAP7_75t_R ;
    - rebuffer22 BUFx4_ASAP7_75t_R ;
    - rebuffer23 BUFx4_ASAP7_75t_R ;
    - rebuffer24 BUFx4_ASAP7_75t_R ;
    - rebuffer25 BUFx4_ASAP7_75t_R ;
    - rebuffer26 BUFx4_ASAP7_75t_R ;
    - rebuffer27 BUFx4_ASAP7_75t_R ;
    - rebuffer28 BUFx4_ASAP7_75t_R ;
    - rebuffer29 BUFx4_ASAP7_75t_R ;
    - rebuffer30 BUFx4_ASAP7_75t_R ;
    - rebuffer31 BUFx4_ASAP7_75t_R ;
    - rebuffer32 BUFx4_ASAP7_75t_R ;
    - rebuffer33 BUFx4_ASAP7_75t_R ;
    - rebuffer34 BUFx4_ASAP7_75t_R ;
    - rebuffer35 BUFx4_ASAP7_75t_R ;
    - rebuffer36 BUFx4_ASAP7_75t_R ;
    - rebuffer37 BUFx4_ASAP7_75t_R ;
    - rebuffer38 BUFx4_ASAP7_75t_R ;
    - rebuffer39 BUFx4_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
