`timescale 1ns/1ps

module reset_bench;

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

  localparam int OUTPUTS = 10;

  string names [OUTPUTS] = '{
    "len_in_tready", "jag_in_tready", "grad_in_tready",
    "tile_out_tvalid", "tile_out_tlast", "grad_out_tvalid", "grad_out_tlast",
    "reg_ack", "reg_rdata", "scan_out"
  };
  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int samples;
  bit checking;

  // clocks
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.3;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // inputs idle, sinks ready
  initial begin
    len_in_tdata = '0;
    len_in_tvalid = 1'b0;
    len_in_tlast = 1'b0;
    jag_in_tdata = '0;
    jag_in_tvalid = 1'b0;
    jag_in_tlast = 1'b0;
    grad_out_tready = 1'b1;
    tile_out_tready = 1'b1;
    grad_in_tdata = '0;
    grad_in_tvalid = 1'b0;
    grad_in_tlast = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(len_in_tready);
      1: return $isunknown(jag_in_tready);
      2: return $isunknown(grad_in_tready);
      3: return $isunknown(tile_out_tvalid);
      4: return $isunknown(tile_out_tlast);
      5: return $isunknown(grad_out_tvalid);
      6: return $isunknown(grad_out_tlast);
      7: return $isunknown(reg_ack);
      8: return $isunknown(reg_rdata);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  // outputs sampled at every falling edge of either clock
  always @(negedge clk or negedge reg_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown(index)) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_samples[index]++;
        end
      end
    end
  end

  // both resets asserted from the start, released apart
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 64;
    end
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    #0.1;
    rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    checking = 1'b1;
    repeat (cycles) @(posedge reg_clk);
    checking = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] == 0) begin
        $display("xprop %s known", names[index]);
      end else begin
        $display("xprop %s unknown in %0d samples from %0.1f", names[index], unknown_samples[index], first_unknown[index]);
      end
    end
    $display("xprop samples %0d", samples);
    $finish;
  end

endmodule
