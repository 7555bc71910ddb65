module jde_arbiter #(
  parameter int QUEUE_WORDS = 32,
  localparam int ENTRY_BITS = $clog2(QUEUE_WORDS)
) (
  input  logic                                   clk,
  input  logic                                   reset_n,

  // column side, presented in cycle t
  input  logic                                   column_request,
  input  logic [15:0]                            column_mask,
  input  logic [7:0]                             column_address,

  // jagged side: entry e serves bank e mod 16, and entry b is older than b+16
  input  logic [QUEUE_WORDS-1:0]                 queue_valid,

  // grants, registered at edge t+1
  output logic [15:0]                            grant_column,
  output logic [7:0]                             grant_column_address,
  output logic [15:0]                            grant_jagged,
  output logic [15:0][ENTRY_BITS-1:0]            grant_entry,
  output logic [QUEUE_WORDS-1:0]                 entry_granted
);

  localparam int SHOWN = QUEUE_WORDS / 16;

  logic [15:0]                  bank_free;
  logic [QUEUE_WORDS-1:0]       eligible;
  logic [15:0]                  next_jagged;
  logic [15:0][ENTRY_BITS-1:0]  next_entry;
  logic [QUEUE_WORDS-1:0]       next_granted;

  // column side wins every bank in its mask
  assign bank_free = column_request ? ~column_mask : 16'hffff;

  // entries granted last cycle are still in the queue until the next edge
  assign eligible = queue_valid & ~entry_granted;

  // oldest eligible entry of each free bank
  always_comb begin
    next_jagged  = '0;
    next_entry   = '0;
    next_granted = '0;
    for (int bank = 0; bank < 16; bank++) begin
      for (int copy = SHOWN - 1; copy >= 0; copy--) begin
        if (bank_free[bank] && eligible[bank + 16 * copy]) begin
          next_jagged[bank] = 1'b1;
          next_entry[bank]  = ENTRY_BITS'(bank + 16 * copy);
        end
      end
      if (next_jagged[bank]) begin
        next_granted[next_entry[bank]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_column  <= '0;
      grant_jagged  <= '0;
      entry_granted <= '0;
    end else begin
      grant_column  <= column_request ? column_mask : 16'd0;
      grant_jagged  <= next_jagged;
      entry_granted <= next_granted;
    end
  end

  always_ff @(posedge clk) begin
    grant_column_address <= column_address;
    grant_entry          <= next_entry;
  end

endmodule
