module jde_scatter_bank #(
  parameter int SHOWN = 2
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             job_start,

  // words of the crossbar stage, the first one older
  input  logic             push_first,
  input  logic             push_second,
  input  logic [71:0]      first_request,
  input  logic [71:0]      second_request,
  output logic             room_one,
  output logic             room_two,

  // arbiter view
  output logic [SHOWN-1:0] shown,
  input  logic [SHOWN-1:0] granted,
  output logic [71:0]      bank_request,

  // oldest word not yet granted
  output logic             waiting,
  output logic [2:0]       waiting_slot,
  output logic             empty,

  // latency check
  input  logic             check_enable,
  input  logic [3:0]       latency_clock,
  input  logic [3:0]       entry_stamp,
  input  logic             entry_held
);

  localparam int BANK_DEPTH = 3;

  function automatic logic [1:0] step(input logic [1:0] pointer);
    return (pointer == 2'(BANK_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  logic [1:0]                  write_pointer;
  logic [1:0]                  write_next;
  logic [1:0]                  read_pointer;
  logic [1:0]                  read_next;
  logic [1:0]                  count;
  logic                        oldest_upper;
  logic                        pop;
  logic [BANK_DEPTH-1:0][71:0] request;

  assign write_next = step(write_pointer);
  assign read_next  = step(read_pointer);

  // a word granted in the last cycle leaves at this edge, so its place can be written now
  assign room_one = count != 2'(BANK_DEPTH) || pop;
  assign room_two = count < 2'(BANK_DEPTH - 1) || (count == 2'(BANK_DEPTH - 1) && pop);

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      oldest_upper  <= 1'b0;
    end else begin
      if (push_second) begin
        write_pointer <= step(write_next);
      end else if (push_first) begin
        write_pointer <= write_next;
      end
      if (pop) begin
        read_pointer <= read_next;
        oldest_upper <= SHOWN == 2 && !oldest_upper;
      end
      count <= count + 2'(push_first) + 2'(push_second) - 2'(pop);
    end
  end

  // storage
  for (genvar entry = 0; entry < BANK_DEPTH; entry++) begin : g_entry
    logic entry_clock;

    jde_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   ((push_first && write_pointer == 2'(entry)) || (push_second && write_next == 2'(entry))),
      .test_en  (scan_en),
      .gated_clk(entry_clock)
    );

    logic [71:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= (write_pointer == 2'(entry)) ? first_request : second_request;
    end

    assign request[entry] = stored;
  end

  // arbiter view
  if (SHOWN == 2) begin : g_two
    // the arbiter takes entry b as the older of the two, so the second word is held back
    // while the oldest sits in entry b+16 and has not been granted
    assign pop      = oldest_upper ? granted[1] : granted[0];
    assign shown[0] = oldest_upper ? count > 2'd1 && pop : count != 2'd0;
    assign shown[1] = oldest_upper ? count != 2'd0 : count > 2'd1;
  end else begin : g_one
    assign pop      = granted[0];
    assign shown[0] = count != 2'd0;
  end

  // a grant is always for the oldest word, since the one before it has left at this edge
  assign bank_request = request[read_pointer];

  assign waiting      = pop ? count > 2'd1 : count != 2'd0;
  assign waiting_slot = pop ? request[read_next][71:69] : request[read_pointer][71:69];
  assign empty        = count == 2'd0;

  // latency check
  logic [BANK_DEPTH-1:0]      occupied;
  logic [BANK_DEPTH-1:0][3:0] stamp;
  logic [BANK_DEPTH-1:0]      held;
  logic [BANK_DEPTH-1:0][1:0] cycles_shown;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BANK_DEPTH; entry++) begin
      if (!reset_n || job_start) begin
        occupied[entry] <= 1'b0;
      end else if ((push_first && write_pointer == 2'(entry)) || (push_second && write_next == 2'(entry))) begin
        occupied[entry]     <= 1'b1;
        stamp[entry]        <= entry_stamp;
        held[entry]         <= entry_held;
        cycles_shown[entry] <= 2'd0;
      end else if (pop && read_pointer == 2'(entry)) begin
        occupied[entry] <= 1'b0;
      end else if (occupied[entry] && cycles_shown[entry] != 2'd3) begin
        cycles_shown[entry] <= cycles_shown[entry] + 2'd1;
      end
    end
  end

  // a word granted at once after no wait is written six cycles after its beat at most
  always_ff @(posedge clk) begin
    if (reset_n && check_enable && granted != '0) begin
      if (cycles_shown[read_pointer] == 2'd1 && !held[read_pointer]) begin
        assert (4'(latency_clock + 4'd2 - stamp[read_pointer]) <= 4'd6)
          else $error("scatter: word written %0d cycles after its beat",
                      4'(latency_clock + 4'd2 - stamp[read_pointer]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && !job_start) begin
      assert (!(pop && count == 2'd0))
        else $error("scatter: bank granted with an empty queue");
      assert (!(push_first && !room_one) && !(push_second && (!room_two || !push_first)))
        else $error("scatter: bank written without room");
      assert (!(SHOWN == 2 && granted != '0 && !granted[oldest_upper]))
        else $error("scatter: bank granted its second word before the oldest");
    end
  end

endmodule
