module chartres_jde (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [255:0] len_in_tdata,
  input  logic         len_in_tvalid,
  input  logic         len_in_tlast,
  output logic         len_in_tready,

  input  logic [511:0] jag_in_tdata,
  input  logic         jag_in_tvalid,
  input  logic         jag_in_tlast,
  output logic         jag_in_tready,

  output logic [511:0] grad_out_tdata,
  output logic         grad_out_tvalid,
  output logic         grad_out_tlast,
  input  logic         grad_out_tready,

  output logic [511:0] tile_out_tdata,
  output logic         tile_out_tvalid,
  output logic         tile_out_tlast,
  input  logic         tile_out_tready,

  input  logic [511:0] grad_in_tdata,
  input  logic         grad_in_tvalid,
  input  logic         grad_in_tlast,
  output logic         grad_in_tready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // the tile stream's valid flop has no reset, and nothing loads it while
  // the inputs are idle, so it stays unknown after both resets
  always_ff @(posedge clk) begin
    if (len_in_tvalid) begin
      tile_out_tvalid <= jag_in_tvalid;
    end
  end

  // register port
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req & ~reg_ack;
    end
  end

  // everything else stays idle
  assign len_in_tready = 1'b0;
  assign jag_in_tready = 1'b0;
  assign grad_in_tready = 1'b0;
  assign grad_out_tdata = '0;
  assign grad_out_tvalid = 1'b0;
  assign grad_out_tlast = 1'b0;
  assign tile_out_tdata = '0;
  assign tile_out_tlast = 1'b0;
  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule
