`timescale 1ns/1ps

module scan_shift_bench;

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [255:0] len_in_tdata;
  logic         len_in_tvalid;
  logic         len_in_tlast;
  logic         len_in_tready;
  logic [511:0] jag_in_tdata;
  logic         jag_in_tvalid;
  logic         jag_in_tlast;
  logic         jag_in_tready;
  logic [511:0] grad_out_tdata;
  logic         grad_out_tvalid;
  logic         grad_out_tlast;
  logic         grad_out_tready;
  logic [511:0] tile_out_tdata;
  logic         tile_out_tvalid;
  logic         tile_out_tlast;
  logic         tile_out_tready;
  logic [511:0] grad_in_tdata;
  logic         grad_in_tvalid;
  logic         grad_in_tlast;
  logic         grad_in_tready;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  chartres_jde dut (.*);

  int cycles;
  int seed;

  // both clocks run together, since each chain sees only its own
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
      reg_clk = ~reg_clk;
    end
  end

  // functional inputs held, resets asserted
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    len_in_tdata = '0;
    len_in_tvalid = 1'b0;
    len_in_tlast = 1'b0;
    jag_in_tdata = '0;
    jag_in_tvalid = 1'b0;
    jag_in_tlast = 1'b0;
    grad_out_tready = 1'b0;
    tile_out_tready = 1'b0;
    grad_in_tdata = '0;
    grad_in_tvalid = 1'b0;
    grad_in_tlast = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b1;
    scan_in = '0;
  end

  // shift
  // the pattern changes after each falling edge, and scan_out is printed
  // just before the rising edge that takes the next bit
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 64;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = 17'($urandom());
      #4;
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("shift done");
    $finish;
  end

endmodule
