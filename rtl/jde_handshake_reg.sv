module jde_handshake_reg (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  // cleared as soon as the domain's reset is asserted
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end

endmodule
