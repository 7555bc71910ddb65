module jde_gather_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  clear,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,

  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [POINTER_BITS:0] count
);

  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clock;

    jde_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (push && write_pointer == POINTER_BITS'(index)),
      .test_en  (scan_en),
      .gated_clk(entry_clock)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clock) begin
      entry <= push_data;
    end

    assign entries[index] = entry;
  end

  assign head_valid = count != '0;
  assign head_data  = entries[read_pointer];

  always @(posedge clk) begin
    if (reset_n && !clear) begin
      assert (!push || pop || count != (POINTER_BITS+1)'(DEPTH))
        else $error("push into a full buffer");
      assert (!pop || head_valid)
        else $error("pop from an empty buffer");
    end
  end

endmodule
