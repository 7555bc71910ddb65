module jde_xbar #(
  parameter int INPUTS  = 16,
  parameter int OUTPUTS = 16,
  parameter int WIDTH   = 64,
  localparam int SELECT_BITS = (INPUTS > 1) ? $clog2(INPUTS) : 1
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]        in_data,
  input  logic [OUTPUTS-1:0][SELECT_BITS-1:0] select,
  input  logic [OUTPUTS-1:0]                  select_valid,
  output logic [OUTPUTS-1:0][WIDTH-1:0]       out_data
);

  always_comb begin
    for (int out = 0; out < OUTPUTS; out++) begin
      out_data[out] = select_valid[out] ? in_data[select[out]] : '0;
    end
  end

endmodule
