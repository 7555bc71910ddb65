VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chartres_jde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 76 ;
    - u_bank_array.g_bank\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 10000 156920 ) FN + HALO 2000 2000 2000 2000 ;
    - u_bank_array.g_bank\[1\].u_ram.u_macro fakeram_256x64 + FIXED ( 34720 156920 ) N + HALO 2000 2000 2000 2000 ;
    - u_bank_array.g_bank\[2\].u_ram.u_macro fakeram_256x64 + FIXED ( 51440 156920 ) FN + HALO 2000 2000 2000 2000 ;
    - u_bank_array.g_bank\[3\].u_ram.u_macro fakeram_256x64 + FIXED ( 76160 156920 ) N + HALO 2000 2000 2000 2000 ;
    - u_bank_array.g_bank\[4\].u_ram.u_macro fakeram_256x64 + FIXED ( 92880 156920 ) N + HALO 2000 2000 2000 2000 ;
    - u_bank_array.g_bank\[5\].u_ram.u_macro fakeram_256x64 + FIXED ( 117600 156920 ) N + HALO 2000 2000 2000 2000 ;
    - u_bank_array.g_bank\[6\].u_ram.u_macro fakeram_256x64 + FIXED ( 134320 156920 ) FN + HALO 2000 2000 2000 2000 ;
    - u_bank_array.g_bank\[7\].u_ram.u_macro fakeram_256x64 + FIXED ( 159040 156920 ) N + HALO 2000 2000 2000 2000 ;
    - u_bank_array.g_bank\[8\].u_ram.u_macro fakeram_256x64 + FIXED ( 10000 1080 ) FN + HALO 2000 2000 2000 2000 ;
    - u_bank_array.g_bank\[9\].u_ram.u_macro fakeram_256x64 + FIXED ( 34720 1080 ) N + HALO 2000 2000 2000 2000 ;
    - u_bank_array.g_bank\[10\].u_ram.u_macro fakeram_256x64 + FIXED ( 51440 1080 ) FN + HALO 2000 2000 2000 2000 ;
    - u_bank_array.g_bank\[11\].u_ram.u_macro fakeram_256x64 + FIXED ( 76160 1080 ) N + HALO 2000 2000 2000 2000 ;
    - u_bank_array.g_bank\[12\].u_ram.u_macro fakeram_256x64 + FIXED ( 92880 1080 ) FN + HALO 2000 2000 2000 2000 ;
    - u_bank_array.g_bank\[13\].u_ram.u_macro fakeram_256x64 + FIXED ( 117600 1080 ) N + HALO 2000 2000 2000 2000 ;
    - u_bank_array.g_bank\[14\].u_ram.u_macro fakeram_256x64 + FIXED ( 134320 1080 ) FN + HALO 2000 2000 2000 2000 ;
    - u_bank_array.g_bank\[15\].u_ram.u_macro fakeram_256x64 + FIXED ( 159040 1080 ) N + HALO 2000 2000 2000 2000 ;
    - u_offset.u_memory_0.u_macro fakeram7_256x32 + FIXED ( 30000 60000 ) N + HALO 2000 2000 2000 2000 ;
    - u_offset.u_memory_1.u_macro fakeram7_256x32 + FIXED ( 150000 100000 ) N ;
    - u_offset.total_pairs\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 100000 ) N ;
    - scan_in_0_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
    - u_chain.flop_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 120000 ) N ;
    - u_chain.flop_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 20000 123000 ) N ;
    - u_chain.flop_0_2 SDFHx1_ASAP7_75t_R + PLACED ( 20000 126000 ) N ;
    - u_chain.flop_0_3 SDFHx1_ASAP7_75t_R + PLACED ( 20000 129000 ) N ;
    - u_chain.flop_0_4 SDFHx1_ASAP7_75t_R + PLACED ( 20000 132000 ) N ;
    - scan_out_0_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 54000 ) N ;
    - scan_in_1_buffer BUFx2_ASAP7_75t_R + PLACED ( 29000 50000 ) N ;
    - u_chain.flop_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 29000 120000 ) N ;
    - scan_out_1_buffer BUFx2_ASAP7_75t_R + PLACED ( 29000 54000 ) N ;
    - scan_in_2_buffer BUFx2_ASAP7_75t_R + PLACED ( 38000 50000 ) N ;
    - u_chain.flop_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 38000 120000 ) N ;
    - scan_out_2_buffer BUFx2_ASAP7_75t_R + PLACED ( 38000 54000 ) N ;
    - scan_in_3_buffer BUFx2_ASAP7_75t_R + PLACED ( 47000 50000 ) N ;
    - u_chain.flop_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 47000 120000 ) N ;
    - scan_out_3_buffer BUFx2_ASAP7_75t_R + PLACED ( 47000 54000 ) N ;
    - scan_in_4_buffer BUFx2_ASAP7_75t_R + PLACED ( 56000 50000 ) N ;
    - u_chain.flop_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 56000 120000 ) N ;
    - scan_out_4_buffer BUFx2_ASAP7_75t_R + PLACED ( 56000 54000 ) N ;
    - scan_in_5_buffer BUFx2_ASAP7_75t_R + PLACED ( 65000 50000 ) N ;
    - u_chain.flop_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 65000 120000 ) N ;
    - scan_out_5_buffer BUFx2_ASAP7_75t_R + PLACED ( 65000 54000 ) N ;
    - scan_in_6_buffer BUFx2_ASAP7_75t_R + PLACED ( 74000 50000 ) N ;
    - u_chain.flop_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 74000 120000 ) N ;
    - scan_out_6_buffer BUFx2_ASAP7_75t_R + PLACED ( 74000 54000 ) N ;
    - scan_in_7_buffer BUFx2_ASAP7_75t_R + PLACED ( 83000 50000 ) N ;
    - u_chain.flop_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 83000 120000 ) N ;
    - scan_out_7_buffer BUFx2_ASAP7_75t_R + PLACED ( 83000 54000 ) N ;
    - scan_in_8_buffer BUFx2_ASAP7_75t_R + PLACED ( 92000 50000 ) N ;
    - u_chain.flop_8_0 SDFHx1_ASAP7_75t_R + PLACED ( 92000 120000 ) N ;
    - scan_out_8_buffer BUFx2_ASAP7_75t_R + PLACED ( 92000 54000 ) N ;
    - scan_in_9_buffer BUFx2_ASAP7_75t_R + PLACED ( 101000 50000 ) N ;
    - u_chain.flop_9_0 SDFHx1_ASAP7_75t_R + PLACED ( 101000 120000 ) N ;
    - scan_out_9_buffer BUFx2_ASAP7_75t_R + PLACED ( 101000 54000 ) N ;
    - scan_in_10_buffer BUFx2_ASAP7_75t_R + PLACED ( 110000 50000 ) N ;
    - u_chain.flop_10_0 SDFHx1_ASAP7_75t_R + PLACED ( 110000 120000 ) N ;
    - scan_out_10_buffer BUFx2_ASAP7_75t_R + PLACED ( 110000 54000 ) N ;
    - scan_in_11_buffer BUFx2_ASAP7_75t_R + PLACED ( 119000 50000 ) N ;
    - u_chain.flop_11_0 SDFHx1_ASAP7_75t_R + PLACED ( 119000 120000 ) N ;
    - scan_out_11_buffer BUFx2_ASAP7_75t_R + PLACED ( 119000 54000 ) N ;
    - scan_in_12_buffer BUFx2_ASAP7_75t_R + PLACED ( 128000 50000 ) N ;
    - u_chain.flop_12_0 SDFHx1_ASAP7_75t_R + PLACED ( 128000 120000 ) N ;
    - scan_out_12_buffer BUFx2_ASAP7_75t_R + PLACED ( 128000 54000 ) N ;
    - scan_in_13_buffer BUFx2_ASAP7_75t_R + PLACED ( 137000 50000 ) N ;
    - u_chain.flop_13_0 SDFHx1_ASAP7_75t_R + PLACED ( 137000 120000 ) N ;
    - scan_out_13_buffer BUFx2_ASAP7_75t_R + PLACED ( 137000 54000 ) N ;
    - scan_in_14_buffer BUFx2_ASAP7_75t_R + PLACED ( 146000 50000 ) N ;
    - u_chain.flop_14_0 SDFHx1_ASAP7_75t_R + PLACED ( 146000 120000 ) N ;
    - scan_out_14_buffer BUFx2_ASAP7_75t_R + PLACED ( 146000 54000 ) N ;
    - scan_in_15_buffer BUFx2_ASAP7_75t_R + PLACED ( 155000 50000 ) N ;
    - u_chain.flop_15_0 SDFHx1_ASAP7_75t_R + PLACED ( 155000 120000 ) N ;
    - scan_out_15_buffer BUFx2_ASAP7_75t_R + PLACED ( 155000 54000 ) N ;
    - scan_in_16_buffer BUFx2_ASAP7_75t_R + PLACED ( 164000 50000 ) N ;
    - u_regs.u_sync_done.sync_out SDFHx1_ASAP7_75t_R + PLACED ( 164000 120000 ) N ;
    - u_regs.u_sync_done.first_stage SDFHx1_ASAP7_75t_R + PLACED ( 164000 123000 ) N ;
    - scan_out_16_buffer BUFx2_ASAP7_75t_R + PLACED ( 164000 54000 ) N ;
    - u_arbiter.grant_column\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 155920 ) N ;
END COMPONENTS
PINS 40 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60200 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60400 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60600 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60800 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61000 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61200 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61400 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61600 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61800 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62000 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62200 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62400 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62600 42 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62800 42 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63000 42 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63200 42 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63400 42 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63600 42 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63800 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 64000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 64200 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 64400 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 64600 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 64800 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65000 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65200 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65400 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65600 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65800 42 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 66000 42 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 66200 42 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 66400 42 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 66600 42 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 66800 42 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 67000 42 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 67200 42 ) N ;
    - grad_in_tdata[0] + NET grad_in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42 100000 ) N ;
    - tile_out_tdata[0] + NET tile_out_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + PLACED ( 199958 170000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100000 100000 ) N ;
END PINS
NETS 76 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_0_buffer A ) + USE SIGNAL ;
    - clk ( u_chain.flop_0_0 CLK ) ( u_chain.flop_0_1 CLK ) ( u_chain.flop_0_2 CLK ) ( u_chain.flop_0_3 CLK ) ( u_chain.flop_0_4 CLK ) ( u_chain.flop_1_0 CLK ) ( u_chain.flop_2_0 CLK ) ( u_chain.flop_4_0 CLK ) ( u_chain.flop_5_0 CLK ) ( u_chain.flop_6_0 CLK ) ( u_chain.flop_7_0 CLK ) ( u_chain.flop_8_0 CLK ) ( u_chain.flop_9_0 CLK ) ( u_chain.flop_10_0 CLK ) ( u_chain.flop_11_0 CLK ) ( u_chain.flop_12_0 CLK ) ( u_chain.flop_13_0 CLK ) ( u_chain.flop_14_0 CLK ) ( u_chain.flop_15_0 CLK ) ( PIN clk ) ( u_arbiter.grant_column\[0\]$_DFF_P_ CLK ) ( u_offset.total_pairs\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - chain_0_0 ( scan_in_0_buffer Y ) ( u_chain.flop_0_0 SI ) + USE SIGNAL ;
    - scan_enable ( u_chain.flop_0_0 SE ) ( u_chain.flop_0_1 SE ) ( u_chain.flop_0_2 SE ) ( u_chain.flop_0_3 SE ) ( u_chain.flop_0_4 SE ) ( u_chain.flop_1_0 SE ) ( u_chain.flop_2_0 SE ) ( u_chain.flop_3_0 SE ) ( u_chain.flop_4_0 SE ) ( u_chain.flop_5_0 SE ) ( u_chain.flop_6_0 SE ) ( u_chain.flop_7_0 SE ) ( u_chain.flop_8_0 SE ) ( u_chain.flop_9_0 SE ) ( u_chain.flop_10_0 SE ) ( u_chain.flop_11_0 SE ) ( u_chain.flop_12_0 SE ) ( u_chain.flop_13_0 SE ) ( u_chain.flop_14_0 SE ) ( u_chain.flop_15_0 SE ) ( u_regs.u_sync_done.sync_out SE ) ( u_regs.u_sync_done.first_stage SE ) ( PIN scan_en ) + USE SIGNAL ;
    - chain_0_1 ( u_chain.flop_0_0 QN ) ( u_chain.flop_0_1 SI ) ( u_regs.u_sync_done.first_stage D ) + USE SIGNAL ;
    - chain_0_2 ( u_chain.flop_0_1 QN ) ( u_chain.flop_0_2 SI ) + USE SIGNAL ;
    - chain_0_3 ( u_chain.flop_0_2 QN ) ( u_chain.flop_0_3 SI ) + USE SIGNAL ;
    - chain_0_4 ( u_chain.flop_0_3 QN ) ( u_chain.flop_0_4 SI ) + USE SIGNAL ;
    - chain_0_out ( u_chain.flop_0_4 QN ) ( scan_out_0_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_0_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_in_1_buffer A ) + USE SIGNAL ;
    - chain_1_0 ( scan_in_1_buffer Y ) ( u_chain.flop_1_0 SI ) + USE SIGNAL ;
    - chain_1_out ( u_chain.flop_1_0 QN ) ( scan_out_1_buffer A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_1_buffer Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( scan_in_2_buffer A ) + USE SIGNAL ;
    - chain_2_0 ( scan_in_2_buffer Y ) ( u_chain.flop_2_0 SI ) + USE SIGNAL ;
    - chain_2_out ( u_chain.flop_2_0 QN ) ( scan_out_2_buffer A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_2_buffer Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_in_3_buffer A ) + USE SIGNAL ;
    - reg_clk ( u_chain.flop_3_0 CLK ) ( u_regs.u_sync_done.sync_out CLK ) ( u_regs.u_sync_done.first_stage CLK ) ( PIN reg_clk ) + USE SIGNAL ;
    - chain_3_0 ( scan_in_3_buffer Y ) ( u_chain.flop_3_0 SI ) + USE SIGNAL ;
    - chain_3_out ( u_chain.flop_3_0 QN ) ( scan_out_3_buffer A ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_3_buffer Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( scan_in_4_buffer A ) + USE SIGNAL ;
    - chain_4_0 ( scan_in_4_buffer Y ) ( u_chain.flop_4_0 SI ) + USE SIGNAL ;
    - chain_4_out ( u_chain.flop_4_0 QN ) ( scan_out_4_buffer A ) + USE SIGNAL ;
    - scan_out[4] ( scan_out_4_buffer Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( scan_in_5_buffer A ) + USE SIGNAL ;
    - chain_5_0 ( scan_in_5_buffer Y ) ( u_chain.flop_5_0 SI ) + USE SIGNAL ;
    - chain_5_out ( u_chain.flop_5_0 QN ) ( scan_out_5_buffer A ) + USE SIGNAL ;
    - scan_out[5] ( scan_out_5_buffer Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( scan_in_6_buffer A ) + USE SIGNAL ;
    - chain_6_0 ( scan_in_6_buffer Y ) ( u_chain.flop_6_0 SI ) + USE SIGNAL ;
    - chain_6_out ( u_chain.flop_6_0 QN ) ( scan_out_6_buffer A ) + USE SIGNAL ;
    - scan_out[6] ( scan_out_6_buffer Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( scan_in_7_buffer A ) + USE SIGNAL ;
    - chain_7_0 ( scan_in_7_buffer Y ) ( u_chain.flop_7_0 SI ) + USE SIGNAL ;
    - chain_7_out ( u_chain.flop_7_0 QN ) ( scan_out_7_buffer A ) + USE SIGNAL ;
    - scan_out[7] ( scan_out_7_buffer Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( scan_in_8_buffer A ) + USE SIGNAL ;
    - chain_8_0 ( scan_in_8_buffer Y ) ( u_chain.flop_8_0 SI ) + USE SIGNAL ;
    - chain_8_out ( u_chain.flop_8_0 QN ) ( scan_out_8_buffer A ) + USE SIGNAL ;
    - scan_out[8] ( scan_out_8_buffer Y ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( scan_in_9_buffer A ) + USE SIGNAL ;
    - chain_9_0 ( scan_in_9_buffer Y ) ( u_chain.flop_9_0 SI ) + USE SIGNAL ;
    - chain_9_out ( u_chain.flop_9_0 QN ) ( scan_out_9_buffer A ) + USE SIGNAL ;
    - scan_out[9] ( scan_out_9_buffer Y ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( scan_in_10_buffer A ) + USE SIGNAL ;
    - chain_10_0 ( scan_in_10_buffer Y ) ( u_chain.flop_10_0 SI ) + USE SIGNAL ;
    - chain_10_out ( u_chain.flop_10_0 QN ) ( scan_out_10_buffer A ) + USE SIGNAL ;
    - scan_out[10] ( scan_out_10_buffer Y ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( scan_in_11_buffer A ) + USE SIGNAL ;
    - chain_11_0 ( scan_in_11_buffer Y ) ( u_chain.flop_11_0 SI ) + USE SIGNAL ;
    - chain_11_out ( u_chain.flop_11_0 QN ) ( scan_out_11_buffer A ) + USE SIGNAL ;
    - scan_out[11] ( scan_out_11_buffer Y ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( scan_in_12_buffer A ) + USE SIGNAL ;
    - chain_12_0 ( scan_in_12_buffer Y ) ( u_chain.flop_12_0 SI ) + USE SIGNAL ;
    - chain_12_out ( u_chain.flop_12_0 QN ) ( scan_out_12_buffer A ) + USE SIGNAL ;
    - scan_out[12] ( scan_out_12_buffer Y ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( scan_in_13_buffer A ) + USE SIGNAL ;
    - chain_13_0 ( scan_in_13_buffer Y ) ( u_chain.flop_13_0 SI ) + USE SIGNAL ;
    - chain_13_out ( u_chain.flop_13_0 QN ) ( scan_out_13_buffer A ) + USE SIGNAL ;
    - scan_out[13] ( scan_out_13_buffer Y ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( scan_in_14_buffer A ) + USE SIGNAL ;
    - chain_14_0 ( scan_in_14_buffer Y ) ( u_chain.flop_14_0 SI ) + USE SIGNAL ;
    - chain_14_out ( u_chain.flop_14_0 QN ) ( scan_out_14_buffer A ) + USE SIGNAL ;
    - scan_out[14] ( scan_out_14_buffer Y ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( scan_in_15_buffer A ) + USE SIGNAL ;
    - chain_15_0 ( scan_in_15_buffer Y ) ( u_chain.flop_15_0 SI ) + USE SIGNAL ;
    - chain_15_out ( u_chain.flop_15_0 QN ) ( scan_out_15_buffer A ) + USE SIGNAL ;
    - scan_out[15] ( scan_out_15_buffer Y ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( scan_in_16_buffer A ) + USE SIGNAL ;
    - chain_16_0 ( scan_in_16_buffer Y ) ( u_regs.u_sync_done.sync_out SI ) + USE SIGNAL ;
    - chain_16_1 ( u_regs.u_sync_done.sync_out QN ) ( u_regs.u_sync_done.first_stage SI ) + USE SIGNAL ;
    - chain_16_out ( u_regs.u_sync_done.first_stage QN ) ( scan_out_16_buffer A ) ( u_regs.u_sync_done.sync_out D ) + USE SIGNAL ;
    - scan_out[16] ( scan_out_16_buffer Y ) ( PIN scan_out[16] ) + USE SIGNAL ;
END NETS
END DESIGN
