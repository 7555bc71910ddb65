module chartres_jde (clk,
    rst_n,
    reg_clk,
    reg_rst_n,
    len_in_tdata,
    len_in_tvalid,
    len_in_tlast,
    len_in_tready,
    jag_in_tdata,
    jag_in_tvalid,
    jag_in_tlast,
    jag_in_tready,
    grad_out_tdata,
    grad_out_tvalid,
    grad_out_tlast,
    grad_out_tready,
    tile_out_tdata,
    tile_out_tvalid,
    tile_out_tlast,
    tile_out_tready,
    grad_in_tdata,
    grad_in_tvalid,
    grad_in_tlast,
    grad_in_tready,
    reg_req,
    reg_we,
    reg_addr,
    reg_wdata,
    reg_ack,
    reg_rdata,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input reg_clk;
 input reg_rst_n;
 input [255:0] len_in_tdata;
 input len_in_tvalid;
 input len_in_tlast;
 output len_in_tready;
 input [511:0] jag_in_tdata;
 input jag_in_tvalid;
 input jag_in_tlast;
 output jag_in_tready;
 output [511:0] grad_out_tdata;
 output grad_out_tvalid;
 output grad_out_tlast;
 input grad_out_tready;
 output [511:0] tile_out_tdata;
 output tile_out_tvalid;
 output tile_out_tlast;
 input tile_out_tready;
 input [511:0] grad_in_tdata;
 input grad_in_tvalid;
 input grad_in_tlast;
 output grad_in_tready;
 input reg_req;
 input reg_we;
 input [15:0] reg_addr;
 input [31:0] reg_wdata;
 output reg_ack;
 output [31:0] reg_rdata;
 input scan_en;
 input [16:0] scan_in;
 output [16:0] scan_out;

 wire low;
 wire scan_enable;
 wire chain_0_input;
 wire chain_0_flop_0;
 wire chain_0_flop_1;
 wire chain_1_input;
 wire chain_1_flop_0;
 wire chain_1_flop_1;
 wire chain_2_input;
 wire chain_2_flop_0;
 wire chain_2_flop_1;
 wire chain_3_input;
 wire chain_3_flop_0;
 wire chain_3_flop_1;
 wire chain_4_input;
 wire chain_4_flop_0;
 wire chain_4_flop_1;
 wire chain_5_input;
 wire chain_5_flop_0;
 wire chain_5_flop_1;
 wire chain_6_input;
 wire chain_6_flop_0;
 wire chain_6_flop_1;
 wire chain_7_input;
 wire chain_7_flop_0;
 wire chain_7_flop_1;
 wire chain_8_input;
 wire chain_8_flop_0;
 wire chain_8_flop_1;
 wire chain_9_input;
 wire chain_9_flop_0;
 wire chain_9_flop_1;
 wire chain_10_input;
 wire chain_10_flop_0;
 wire chain_10_flop_1;
 wire chain_11_input;
 wire chain_11_flop_0;
 wire chain_11_flop_1;
 wire chain_12_input;
 wire chain_12_flop_0;
 wire chain_12_flop_1;
 wire chain_13_input;
 wire chain_13_flop_0;
 wire chain_13_flop_1;
 wire chain_14_input;
 wire chain_14_flop_0;
 wire chain_14_flop_1;
 wire chain_15_input;
 wire chain_15_flop_0;
 wire chain_15_flop_1;
 wire chain_16_input;
 wire chain_16_flop_0;
 wire chain_16_flop_1;
 wire chain_16_flop_2;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 BUFx4_ASAP7_75t_R scan_enable_buffer (.A(scan_en),
    .Y(scan_enable));
 BUFx4_ASAP7_75t_R scan_in_0_buffer (.A(scan_in[0]),
    .Y(chain_0_input));
 SDFHx1_ASAP7_75t_R chain_0_flop_0_reg (.CLK(clk),
    .QN(chain_0_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_0_input));
 SDFHx1_ASAP7_75t_R chain_0_flop_1_reg (.CLK(clk),
    .QN(chain_0_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_0_flop_0));
 BUFx4_ASAP7_75t_R scan_out_0_buffer (.A(chain_0_flop_1),
    .Y(scan_out[0]));
 BUFx4_ASAP7_75t_R scan_in_1_buffer (.A(scan_in[1]),
    .Y(chain_1_input));
 SDFHx1_ASAP7_75t_R chain_1_flop_0_reg (.CLK(clk),
    .QN(chain_1_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_1_input));
 SDFHx1_ASAP7_75t_R chain_1_flop_1_reg (.CLK(clk),
    .QN(chain_1_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_1_flop_0));
 BUFx4_ASAP7_75t_R scan_out_1_buffer (.A(chain_1_flop_1),
    .Y(scan_out[1]));
 BUFx4_ASAP7_75t_R scan_in_2_buffer (.A(scan_in[2]),
    .Y(chain_2_input));
 SDFHx1_ASAP7_75t_R chain_2_flop_0_reg (.CLK(clk),
    .QN(chain_2_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_2_input));
 SDFHx1_ASAP7_75t_R chain_2_flop_1_reg (.CLK(clk),
    .QN(chain_2_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_2_flop_0));
 BUFx4_ASAP7_75t_R scan_out_2_buffer (.A(chain_2_flop_1),
    .Y(scan_out[2]));
 BUFx4_ASAP7_75t_L scan_in_3_buffer (.A(scan_in[3]),
    .Y(chain_3_input));
 SDFHx1_ASAP7_75t_R chain_3_flop_0_reg (.CLK(clk),
    .QN(chain_3_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_3_input));
 SDFHx1_ASAP7_75t_R chain_3_flop_1_reg (.CLK(clk),
    .QN(chain_3_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_3_flop_0));
 BUFx4_ASAP7_75t_R scan_out_3_buffer (.A(chain_3_flop_1),
    .Y(scan_out[3]));
 BUFx4_ASAP7_75t_R scan_in_4_buffer (.A(scan_in[4]),
    .Y(chain_4_input));
 SDFHx1_ASAP7_75t_R chain_4_flop_0_reg (.CLK(clk),
    .QN(chain_4_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_4_input));
 SDFHx1_ASAP7_75t_R chain_4_flop_1_reg (.CLK(clk),
    .QN(chain_4_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_4_flop_0));
 BUFx4_ASAP7_75t_R scan_out_4_buffer (.A(chain_4_flop_1),
    .Y(scan_out[4]));
 BUFx4_ASAP7_75t_R scan_in_5_buffer (.A(scan_in[5]),
    .Y(chain_5_input));
 SDFHx1_ASAP7_75t_R chain_5_flop_0_reg (.CLK(clk),
    .QN(chain_5_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_5_input));
 SDFHx1_ASAP7_75t_R chain_5_flop_1_reg (.CLK(clk),
    .QN(chain_5_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_5_flop_0));
 BUFx4_ASAP7_75t_R scan_out_5_buffer (.A(chain_5_flop_1),
    .Y(scan_out[5]));
 BUFx4_ASAP7_75t_R scan_in_6_buffer (.A(scan_in[6]),
    .Y(chain_6_input));
 SDFHx1_ASAP7_75t_R chain_6_flop_0_reg (.CLK(clk),
    .QN(chain_6_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_6_input));
 SDFHx1_ASAP7_75t_R chain_6_flop_1_reg (.CLK(clk),
    .QN(chain_6_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_6_flop_0));
 BUFx4_ASAP7_75t_R scan_out_6_buffer (.A(chain_6_flop_1),
    .Y(scan_out[6]));
 BUFx4_ASAP7_75t_R scan_in_7_buffer (.A(scan_in[7]),
    .Y(chain_7_input));
 SDFHx1_ASAP7_75t_R chain_7_flop_0_reg (.CLK(clk),
    .QN(chain_7_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_7_input));
 SDFHx1_ASAP7_75t_SL chain_7_flop_1_reg (.CLK(clk),
    .QN(chain_7_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_7_flop_0));
 BUFx4_ASAP7_75t_R scan_out_7_buffer (.A(chain_7_flop_1),
    .Y(scan_out[7]));
 BUFx4_ASAP7_75t_R scan_in_8_buffer (.A(scan_in[8]),
    .Y(chain_8_input));
 SDFHx1_ASAP7_75t_R chain_8_flop_0_reg (.CLK(clk),
    .QN(chain_8_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_8_input));
 SDFHx1_ASAP7_75t_R chain_8_flop_1_reg (.CLK(clk),
    .QN(chain_8_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_8_flop_0));
 BUFx4_ASAP7_75t_R scan_out_8_buffer (.A(chain_8_flop_1),
    .Y(scan_out[8]));
 BUFx4_ASAP7_75t_R scan_in_9_buffer (.A(scan_in[9]),
    .Y(chain_9_input));
 SDFHx1_ASAP7_75t_R chain_9_flop_0_reg (.CLK(clk),
    .QN(chain_9_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_9_input));
 SDFHx1_ASAP7_75t_R chain_9_flop_1_reg (.CLK(clk),
    .QN(chain_9_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_8_flop_0));
 BUFx4_ASAP7_75t_R scan_out_9_buffer (.A(chain_9_flop_1),
    .Y(scan_out[9]));
 BUFx4_ASAP7_75t_R scan_in_10_buffer (.A(scan_in[10]),
    .Y(chain_10_input));
 SDFHx1_ASAP7_75t_R chain_10_flop_0_reg (.CLK(clk),
    .QN(chain_10_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_10_input));
 SDFHx1_ASAP7_75t_R chain_10_flop_1_reg (.CLK(clk),
    .QN(chain_10_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_10_flop_0));
 BUFx4_ASAP7_75t_R scan_out_10_buffer (.A(chain_10_flop_1),
    .Y(scan_out[10]));
 BUFx4_ASAP7_75t_R scan_in_11_buffer (.A(scan_in[11]),
    .Y(chain_11_input));
 SDFHx1_ASAP7_75t_R chain_11_flop_0_reg (.CLK(clk),
    .QN(chain_11_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_11_input));
 SDFHx1_ASAP7_75t_R chain_11_flop_1_reg (.CLK(clk),
    .QN(chain_11_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_11_flop_0));
 BUFx4_ASAP7_75t_R scan_out_11_buffer (.A(chain_11_flop_1),
    .Y(scan_out[11]));
 BUFx4_ASAP7_75t_R scan_in_12_buffer (.A(scan_in[12]),
    .Y(chain_12_input));
 SDFHx1_ASAP7_75t_R chain_12_flop_0_reg (.CLK(clk),
    .QN(chain_12_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_12_input));
 SDFHx1_ASAP7_75t_R chain_12_flop_1_reg (.CLK(clk),
    .QN(chain_12_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_12_flop_0));
 BUFx4_ASAP7_75t_R scan_out_12_buffer (.A(chain_12_flop_1),
    .Y(scan_out[12]));
 BUFx4_ASAP7_75t_R scan_in_13_buffer (.A(scan_in[13]),
    .Y(chain_13_input));
 SDFHx1_ASAP7_75t_R chain_13_flop_0_reg (.CLK(clk),
    .QN(chain_13_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_13_input));
 SDFHx1_ASAP7_75t_R chain_13_flop_1_reg (.CLK(clk),
    .QN(chain_13_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_13_flop_0));
 BUFx4_ASAP7_75t_R scan_out_13_buffer (.A(chain_13_flop_1),
    .Y(scan_out[13]));
 BUFx4_ASAP7_75t_R scan_in_14_buffer (.A(scan_in[14]),
    .Y(chain_14_input));
 SDFHx1_ASAP7_75t_R chain_14_flop_0_reg (.CLK(clk),
    .QN(chain_14_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_14_input));
 SDFHx1_ASAP7_75t_R chain_14_flop_1_reg (.CLK(clk),
    .QN(chain_14_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_14_flop_0));
 BUFx4_ASAP7_75t_R scan_out_14_buffer (.A(chain_14_flop_1),
    .Y(scan_out[14]));
 BUFx4_ASAP7_75t_R scan_in_15_buffer (.A(scan_in[15]),
    .Y(chain_15_input));
 SDFHx1_ASAP7_75t_R chain_15_flop_0_reg (.CLK(clk),
    .QN(chain_15_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_15_input));
 SDFHx1_ASAP7_75t_R chain_15_flop_1_reg (.CLK(clk),
    .QN(chain_15_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_15_flop_0));
 BUFx4_ASAP7_75t_R scan_out_15_buffer (.A(chain_15_flop_1),
    .Y(scan_out[15]));
 BUFx4_ASAP7_75t_R scan_in_16_buffer (.A(scan_in[16]),
    .Y(chain_16_input));
 SDFHx1_ASAP7_75t_R chain_16_flop_0_reg (.CLK(reg_clk),
    .QN(chain_16_flop_0),
    .D(low),
    .SE(scan_enable),
    .SI(chain_16_input));
 SDFHx1_ASAP7_75t_R chain_16_flop_1_reg (.CLK(reg_clk),
    .QN(chain_16_flop_1),
    .D(low),
    .SE(scan_enable),
    .SI(chain_16_flop_0));
 SDFHx1_ASAP7_75t_R chain_16_flop_2_reg (.CLK(reg_clk),
    .QN(chain_16_flop_2),
    .D(low),
    .SE(scan_enable),
    .SI(chain_16_flop_1));
 BUFx4_ASAP7_75t_R scan_out_16_buffer (.A(chain_16_flop_2),
    .Y(scan_out[16]));
 assign len_in_tready = low;
 assign jag_in_tready = low;
 assign grad_out_tdata = {512{low}};
 assign grad_out_tvalid = low;
 assign grad_out_tlast = low;
 assign tile_out_tdata = {512{low}};
 assign tile_out_tvalid = low;
 assign tile_out_tlast = low;
 assign grad_in_tready = low;
 assign reg_ack = low;
 assign reg_rdata = {32{low}};
endmodule
