module jde_gather_rows #(
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             job_start,
  input  logic             job_backward,
  input  logic [9:0]       job_samples,
  input  logic [3:0]       job_skew,
  input  logic [5:0]       tiles_done,
  input  logic             cut_valid,
  input  logic [4:0]       cut_tile,
  input  logic [5:0]       cut_beat,

  output logic [1:0]       read_enable,
  output logic [1:0][7:0]  read_address,
  input  logic [1:0]       read_valid,
  input  logic [1:0][29:0] bounds_data,

  input  logic             stop,
  output logic             total_zero,
  output logic             reads_idle,

  output logic             row_valid,
  input  logic             row_take,
  output logic [4:0]       row_start,
  output logic [6:0]       row_width,
  output logic [6:0]       row_pairs,
  output logic [3:0]       row_first_bank,
  output logic [2:0]       row_slot,
  output logic             row_last,
  output logic             row_tile_end
);

  localparam int PENDING_BITS = $clog2(DEPTH + 2);
  localparam int ROW_BITS     = 28;

  logic                    total_requested;
  logic                    total_known;
  logic [15:0]             total_pairs;
  logic [9:0]              next_sample;
  logic [9:0]              last_sample;
  logic [PENDING_BITS-1:0] rows_pending;
  logic                    issue_total;
  logic                    issue_row;
  logic [9:0]              read_sample;

  // sample N-1 is read first for the stream length, then every sample in order
  assign last_sample = job_samples - 10'd1;
  assign issue_total = job_backward && !total_requested;
  assign issue_row   = job_backward && total_known && !total_zero && !stop
                       && next_sample != job_samples
                       && tiles_done > next_sample[9:4]
                       && rows_pending != PENDING_BITS'(DEPTH + 1);
  assign read_sample = issue_total ? last_sample : next_sample;

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      read_enable[memory]  = (issue_total || issue_row) && read_sample[0] == memory[0];
      read_address[memory] = read_sample[8:1];
    end
  end

  // reads in flight, data two cycles later
  logic [1:0]      request_valid;
  logic [1:0]      request_total;
  logic [1:0][9:0] request_sample;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      request_valid <= '0;
    end else begin
      request_valid <= {request_valid[0], issue_total || issue_row};
    end
  end

  always_ff @(posedge clk) begin
    request_total  <= {request_total[0], issue_total};
    request_sample <= {request_sample[0], read_sample};
  end

  assign reads_idle = request_valid == '0;

  // capture the returned word
  logic        captured_valid;
  logic        captured_total;
  logic [9:0]  captured_sample;
  logic [29:0] captured_word;
  logic        capture_clock;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= request_valid[1];
    end
  end

  jde_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (request_valid[1]),
    .test_en  (scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured_total  <= request_total[1];
    captured_sample <= request_sample[1];
    captured_word   <= bounds_data[request_sample[1][0]];
  end

  // decode
  logic [14:0] start;
  logic [6:0]  width;
  logic [7:0]  clipped;
  logic [4:0]  tile;
  logic [3:0]  local_sample;
  logic [6:0]  pairs;
  logic [15:0] row_end;
  logic [ROW_BITS-1:0] decoded_row;
  logic [ROW_BITS-1:0] fifo_row;
  logic                fifo_valid;
  logic                head_load;
  logic                head_clock;
  logic                row_taken;
  logic [$clog2(DEPTH):0] row_count;

  assign start        = captured_word[29:15];
  assign width        = captured_word[14:8];
  assign clipped      = captured_word[7:0];
  assign tile         = captured_sample[8:4];
  assign local_sample = captured_sample[3:0];
  assign row_end      = {1'b0, start} + {9'd0, width};

  // backward cut
  always_comb begin
    pairs = clipped[7:1];
    if (cut_valid && tile > cut_tile) begin
      pairs = 7'd0;
    end else if (cut_valid && tile == cut_tile && pairs > {1'b0, cut_beat}) begin
      pairs = {1'b0, cut_beat};
    end
  end

  assign decoded_row = {
    start[4:0],
    width,
    pairs,
    4'(job_skew * local_sample),
    tile[2:0],
    width != 7'd0 && row_end == total_pairs,
    local_sample == 4'd15 || captured_sample == last_sample
  };

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      total_requested <= 1'b0;
      total_known     <= 1'b0;
      total_zero      <= 1'b0;
      next_sample     <= '0;
      rows_pending    <= '0;
      row_taken       <= 1'b0;
      row_valid       <= 1'b0;
    end else begin
      if (issue_total) begin
        total_requested <= 1'b1;
      end
      if (captured_valid && captured_total) begin
        total_known <= 1'b1;
        total_zero  <= row_end == 16'd0;
      end
      if (issue_row) begin
        next_sample <= next_sample + 10'd1;
      end
      // the row count drops a cycle late, which only holds back a read
      row_taken <= row_take;
      if (head_load) begin
        row_valid <= 1'b1;
      end else if (row_take) begin
        row_valid <= 1'b0;
      end
      rows_pending <= rows_pending + PENDING_BITS'(issue_row) - PENDING_BITS'(row_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (captured_valid && captured_total) begin
      total_pairs <= row_end;
    end
  end

  jde_gather_fifo #(
    .WIDTH(ROW_BITS),
    .DEPTH(DEPTH)
  ) u_row_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .clear     (job_start),
    .push      (captured_valid && !captured_total),
    .push_data (decoded_row),
    .pop       (head_load),
    .head_valid(fifo_valid),
    .head_data (fifo_row),
    .count     (row_count)
  );

  // row handed on, held in a register
  assign head_load = fifo_valid && (!row_valid || row_take);

  jde_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .test_en  (scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    {row_start, row_width, row_pairs, row_first_bank, row_slot, row_last, row_tile_end} <= fifo_row;
  end

  always @(posedge clk) begin
    if (reset_n && request_valid[1]) begin
      assert (read_valid[request_sample[1][0]])
        else $error("row read returned without read_valid");
    end
    if (reset_n && captured_valid && !captured_total && job_backward) begin
      assert (clipped <= 8'd128 && width <= 7'd64 && !clipped[0])
        else $error("bounds word out of range");
    end
    if (reset_n) begin
      assert (row_count <= ($clog2(DEPTH)+1)'(rows_pending) && (row_count != ($clog2(DEPTH)+1)'(DEPTH) || !captured_valid || captured_total || head_load))
        else $error("row buffer overflows");
    end
  end

endmodule
