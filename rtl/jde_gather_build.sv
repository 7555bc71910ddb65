module jde_gather_build #(
  parameter int XBAR_LANES  = 16,
  parameter int STORE_DEPTH = 4,
  parameter int ROW_DEPTH   = 4
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  input  logic                                 job_start,
  input  logic                                 job_backward,

  output logic [511:0]                         grad_out_tdata,
  output logic                                 grad_out_tvalid,
  output logic                                 grad_out_tlast,
  input  logic                                 grad_out_tready,

  input  logic                                 row_push,
  output logic                                 row_room,
  input  logic [3:0]                           row_start_lane,
  input  logic [2:0]                           row_span,
  input  logic [4:0]                           row_stop,
  input  logic                                 row_has_data,
  input  logic [2:0]                           row_data_span,
  input  logic [4:0]                           row_data_stop,
  input  logic [4:0]                           row_rotation,
  input  logic                                 row_last,

  input  logic [15:0]                          stored_one,
  input  logic [15:0]                          stored_two,
  input  logic [15:0][STORE_DEPTH:0]           select_first,
  input  logic [15:0][STORE_DEPTH:0]           select_second,
  input  logic [15:0][STORE_DEPTH:0][63:0]     stored_data,
  output logic                                 pop_enable,
  output logic [15:0][1:0]                     pop_count,

  input  logic                                 total_zero,
  output logic                                 finished,
  output logic                                 beat_sent
);

  localparam int ROW_BITS = 27;

  function automatic logic [15:0] lanes_below(input logic [4:0] limit);
    return 16'(17'h0ffff >> (5'd16 - limit));
  endfunction

  // banks first to last, wrapping after bank 15
  function automatic logic [15:0] bank_range(input logic [3:0] first, input logic [3:0] last);
    logic [15:0] from_first;
    logic [15:0] to_last;
    for (int bank = 0; bank < 16; bank++) begin
      from_first[bank] = 4'(bank) >= first;
      to_last[bank]    = 4'(bank) <= last;
    end
    return (first <= last) ? (from_first & to_last) : (from_first | to_last);
  endfunction

  // rows whose words are queued, with the next one held in a register
  logic [ROW_BITS-1:0]      fifo_row;
  logic                     fifo_valid;
  logic [$clog2(ROW_DEPTH):0] fifo_count;
  logic                     next_load;
  logic                     next_valid;
  logic                     next_take;
  logic [3:0]               next_start_lane;
  logic [2:0]               next_span;
  logic [4:0]               next_stop;
  logic                     next_has_data;
  logic [2:0]               next_data_span;
  logic [4:0]               next_data_stop;
  logic [4:0]               next_rotation;
  logic                     next_last;
  logic                     next_clock;

  assign row_room = fifo_count != ($clog2(ROW_DEPTH)+1)'(ROW_DEPTH);

  jde_gather_fifo #(
    .WIDTH(ROW_BITS),
    .DEPTH(ROW_DEPTH)
  ) u_row_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .clear     (job_start),
    .push      (row_push),
    .push_data ({row_start_lane, row_span, row_stop, row_has_data, row_data_span, row_data_stop, row_rotation, row_last}),
    .pop       (next_load),
    .head_valid(fifo_valid),
    .head_data (fifo_row),
    .count     (fifo_count)
  );

  assign next_load = fifo_valid && (!next_valid || next_take);

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= 1'b1;
    end else if (next_take) begin
      next_valid <= 1'b0;
    end
  end

  jde_clock_gate u_next_gate (
    .clk      (clk),
    .enable   (next_load),
    .test_en  (scan_en),
    .gated_clk(next_clock)
  );

  always_ff @(posedge next_clock) begin
    {next_start_lane, next_span, next_stop, next_has_data, next_data_span, next_data_stop, next_rotation, next_last} <= fifo_row;
  end

  // cursor
  logic       current_valid;
  logic [2:0] current_left;
  logic [4:0] current_stop;
  logic       current_data;
  logic [2:0] current_data_left;
  logic [4:0] current_data_stop;
  logic [4:0] current_rotation;
  logic       current_last;
  logic [3:0] position;
  logic       parity;
  logic       stream_done;

  // lane bounds, rotations and bank ranges of the coming step
  logic        current_ends;
  logic [4:0]  current_end;
  logic [4:0]  current_data_end;
  logic        current_closes;
  logic        next_use;
  logic        next_ends;
  logic [4:0]  next_end;
  logic [4:0]  next_data_end;
  logic [4:0]  step_end;
  logic        step_valid;
  logic        step_closes;
  logic        step_complete;
  logic [4:0]  step_rotation_current;
  logic [4:0]  step_rotation_next;
  logic [3:0]  last_bank_current;
  logic [3:0]  first_bank_next;
  logic [3:0]  last_bank_next;

  always_comb begin
    current_ends     = current_left == 3'd0;
    current_end      = current_ends ? current_stop : 5'd16;
    current_data_end = (current_data_left == 3'd0) ? current_data_stop : 5'd16;
    if (!current_valid) begin
      current_end = {1'b0, position};
    end
    current_closes = current_valid && current_ends && current_last;
    next_use       = next_valid && !stream_done && !current_closes && current_end != 5'd16;
    next_ends      = next_span == 3'd0;
    next_end       = next_ends ? next_stop : 5'd16;
    next_data_end  = (next_data_span == 3'd0) ? next_data_stop : 5'd16;
    step_end       = next_use ? next_end : current_end;
    step_valid     = !stream_done && (current_valid || next_use);
    step_closes    = current_closes || (next_use && next_ends && next_last);
    step_complete  = step_closes || step_end == 5'd16;

    // lane l holds pair (l + rotation) mod 32 of the sixteen banks in bank order
    step_rotation_current = current_valid ? {current_rotation[4] ^ parity, current_rotation[3:0]} : 5'd0;
    step_rotation_next    = next_use ? {next_rotation[4] ^ parity, next_rotation[3:0]} : 5'd0;
    last_bank_current     = 4'((current_data_end - 5'd1 + step_rotation_current) >> 1);
    first_bank_next       = 4'((current_end + step_rotation_next) >> 1);
    last_bank_next        = 4'((next_data_end - 5'd1 + step_rotation_next) >> 1);
  end

  // planned segments
  logic        segment_valid;
  logic        segment_load;
  logic        segment_complete;
  logic        segment_closes;
  logic        segment_current;
  logic [4:0]  segment_current_end;
  logic [4:0]  segment_rotation_current;
  logic [15:0] segment_touch_current;
  logic [15:0] segment_keep_current;
  logic        segment_next;
  logic [4:0]  segment_next_start;
  logic [4:0]  segment_next_end;
  logic [4:0]  segment_rotation_next;
  logic [15:0] segment_touch_next;
  logic [15:0] segment_keep_next;
  logic [3:0]  segment_keep_end;
  logic        segment_clock;
  logic        plan_load;

  assign segment_load = step_valid && (!segment_valid || plan_load);
  assign next_take    = segment_load && next_use;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      segment_valid <= 1'b0;
      current_valid <= 1'b0;
      position      <= '0;
      parity        <= 1'b0;
      stream_done   <= 1'b0;
    end else begin
      if (segment_load) begin
        segment_valid <= 1'b1;
        parity        <= parity ^ step_complete;
        stream_done   <= step_closes;
        if (next_use && !next_ends) begin
          current_valid     <= 1'b1;
          current_left      <= next_span - 3'd1;
          current_stop      <= next_stop;
          current_data      <= next_has_data && next_data_span != 3'd0;
          current_data_left <= next_data_span - 3'd1;
          current_data_stop <= next_data_stop;
          current_rotation  <= next_rotation;
          current_last      <= next_last;
          position          <= '0;
        end else if (current_valid && !current_ends && !next_use) begin
          current_left      <= current_left - 3'd1;
          current_data      <= current_data && current_data_left != 3'd0;
          current_data_left <= current_data_left - 3'd1;
          position          <= '0;
        end else begin
          current_valid <= 1'b0;
          position      <= step_complete ? 4'd0 : step_end[3:0];
        end
      end else if (plan_load) begin
        segment_valid <= 1'b0;
      end
    end
  end

  jde_clock_gate u_segment_gate (
    .clk      (clk),
    .enable   (segment_load),
    .test_en  (scan_en),
    .gated_clk(segment_clock)
  );

  // a word whose upper pair falls in the next beat stays in the store for it
  always_ff @(posedge segment_clock) begin
    segment_complete           <= step_complete;
    segment_closes             <= step_closes;
    segment_current            <= current_valid && current_data;
    segment_current_end        <= current_data_end;
    segment_rotation_current   <= step_rotation_current;
    segment_touch_current      <= (current_valid && current_data) ? bank_range(step_rotation_current[4:1], last_bank_current) : 16'd0;
    segment_keep_current       <= (current_data_end == 5'd16 && current_data_left != 3'd0 && step_rotation_current[0])
                                  ? 16'd1 << last_bank_current : 16'd0;
    segment_next               <= next_use && next_has_data;
    segment_next_start         <= current_end;
    segment_next_end           <= next_data_end;
    segment_rotation_next      <= step_rotation_next;
    segment_touch_next         <= (next_use && next_has_data) ? bank_range(first_bank_next, last_bank_next) : 16'd0;
    segment_keep_next          <= (next_data_end == 5'd16 && next_data_span != 3'd0 && step_rotation_next[0])
                                  ? 16'd1 << last_bank_next : 16'd0;
    segment_keep_end           <= current_valid ? 4'd0 : position;
  end

  // masks of the planned step
  logic [15:0] touch_current;
  logic [15:0] touch_next;
  logic [15:0] step_fold_current;
  logic [15:0] step_fold_next;
  logic [15:0][1:0] step_pop;

  always_comb begin
    touch_current = segment_touch_current;
    touch_next    = segment_touch_next;
    for (int pair = 0; pair < 16; pair++) begin
      step_fold_current[pair] = segment_rotation_current[4] ^ (pair < segment_rotation_current[3:0]);
      step_fold_next[pair]    = segment_rotation_next[4] ^ (pair < segment_rotation_next[3:0]);
    end
    for (int bank = 0; bank < 16; bank++) begin
      step_pop[bank] = 2'(touch_current[bank] && !segment_keep_current[bank]) + 2'(touch_next[bank] && !segment_keep_next[bank]);
    end
  end

  // planned step
  logic        plan_valid;
  logic        plan_complete;
  logic        plan_closes;
  logic [15:0] plan_lanes_current;
  logic [15:0] plan_lanes_next;
  logic [15:0] plan_lanes_keep;
  logic [3:0]  plan_shift_current;
  logic [3:0]  plan_shift_next;
  logic [15:0] plan_fold_current;
  logic [15:0] plan_fold_next;
  logic [15:0] plan_depth;
  logic [15:0] plan_need_one;
  logic [15:0] plan_need_two;
  logic [15:0][1:0] plan_pop;
  logic        plan_clock;
  logic        execute;

  assign plan_load = segment_valid && (!plan_valid || execute);

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      plan_valid <= 1'b0;
    end else if (plan_load) begin
      plan_valid <= 1'b1;
    end else if (execute) begin
      plan_valid <= 1'b0;
    end
  end

  jde_clock_gate u_plan_gate (
    .clk      (clk),
    .enable   (plan_load),
    .test_en  (scan_en),
    .gated_clk(plan_clock)
  );

  always_ff @(posedge plan_clock) begin
    plan_complete      <= segment_complete;
    plan_closes        <= segment_closes;
    plan_lanes_current <= segment_current ? lanes_below(segment_current_end) : 16'd0;
    plan_lanes_next    <= segment_next ? lanes_below(segment_next_end) & ~lanes_below(segment_next_start) : 16'd0;
    plan_lanes_keep    <= lanes_below({1'b0, segment_keep_end});
    plan_shift_current <= segment_rotation_current[3:0];
    plan_shift_next    <= segment_rotation_next[3:0];
    plan_fold_current  <= step_fold_current;
    plan_fold_next     <= step_fold_next;
    plan_depth         <= touch_current;
    plan_need_one      <= touch_current | touch_next;
    plan_need_two      <= touch_current & touch_next;
    plan_pop           <= step_pop;
  end

  // output register and second entry, which also holds a beat in assembly
  logic         out_valid;
  logic         out_valid_next;
  logic         out_free;
  logic         out_load;
  logic         skid_full;
  logic         skid_partial;
  logic         skid_load;
  logic [511:0] skid_data;
  logic         skid_last;
  logic         words_ready;

  assign words_ready = ((plan_need_one & ~stored_one) | (plan_need_two & ~stored_two)) == 16'd0;
  assign execute     = plan_valid && words_ready && !skid_full;
  assign pop_enable  = execute;
  assign pop_count   = plan_pop;

  // beat assembly
  logic [15:0][STORE_DEPTH:0]   select_current;
  logic [15:0][STORE_DEPTH:0]   select_next;
  logic [15:0][31:0]            gathered_current;
  logic [15:0][31:0]            gathered_next;
  logic [15:0][31:0]            placed_current;
  logic [15:0][31:0]            placed_next;
  logic [15:0][31:0]            beat;

  // the next row reads one word deeper in banks the current row also reads
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      select_current[bank] = select_first[bank];
      select_next[bank]    = plan_depth[bank] ? select_second[bank] : select_first[bank];
    end
  end

  always_comb begin
    for (int pair = 0; pair < 16; pair++) begin
      gathered_current[pair] = '0;
      gathered_next[pair]    = '0;
      for (int slot = 0; slot <= STORE_DEPTH; slot++) begin
        gathered_current[pair] |= {32{!plan_fold_current[pair] && select_current[pair/2][slot]}}
                                  & stored_data[pair/2][slot][32*(pair%2) +: 32];
        gathered_current[pair] |= {32{plan_fold_current[pair] && select_current[pair/2+8][slot]}}
                                  & stored_data[pair/2+8][slot][32*(pair%2) +: 32];
        gathered_next[pair]    |= {32{!plan_fold_next[pair] && select_next[pair/2][slot]}}
                                  & stored_data[pair/2][slot][32*(pair%2) +: 32];
        gathered_next[pair]    |= {32{plan_fold_next[pair] && select_next[pair/2+8][slot]}}
                                  & stored_data[pair/2+8][slot][32*(pair%2) +: 32];
      end
    end
  end

  // compaction crossbars, a rotation of each row's pairs onto the output lanes
  localparam int LANES      = XBAR_LANES;
  localparam int LANE_BITS  = 512 / XBAR_LANES;
  localparam int SHIFT_BITS = $clog2(XBAR_LANES);

  logic [LANES-1:0][SHIFT_BITS-1:0] lane_current;
  logic [LANES-1:0][SHIFT_BITS-1:0] lane_next;

  // with word lanes every row is word aligned, so the rotation is an even number of pairs
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_current[lane] = SHIFT_BITS'(lane) + plan_shift_current[3:4-SHIFT_BITS];
      lane_next[lane]    = SHIFT_BITS'(lane) + plan_shift_next[3:4-SHIFT_BITS];
    end
  end

  jde_xbar #(
    .INPUTS (LANES),
    .OUTPUTS(LANES),
    .WIDTH  (LANE_BITS)
  ) u_xbar_current (
    .in_data     (gathered_current),
    .select      (lane_current),
    .select_valid('1),
    .out_data    (placed_current)
  );

  jde_xbar #(
    .INPUTS (LANES),
    .OUTPUTS(LANES),
    .WIDTH  (LANE_BITS)
  ) u_xbar_next (
    .in_data     (gathered_next),
    .select      (lane_next),
    .select_valid('1),
    .out_data    (placed_next)
  );

  if (XBAR_LANES == 8) begin : g_word_lanes
    always @(posedge clk) begin
      if (reset_n && execute) begin
        assert ((!plan_shift_current[0] || plan_lanes_current == 16'd0) && (!plan_shift_next[0] || plan_lanes_next == 16'd0))
          else $error("row not word aligned in the word-lane configuration");
      end
    end
  end

  // the merge also forwards the second entry, as no step runs while it is full
  logic [15:0] merge_current;
  logic [15:0] merge_next;
  logic [15:0] merge_keep;

  assign merge_current = skid_full ? 16'd0 : plan_lanes_current;
  assign merge_next    = skid_full ? 16'd0 : plan_lanes_next;
  assign merge_keep    = skid_full ? 16'hffff : plan_lanes_keep;

  always_comb begin
    for (int pair = 0; pair < 16; pair++) begin
      beat[pair] = ({32{merge_current[pair]}} & placed_current[pair])
                 | ({32{merge_next[pair]}} & placed_next[pair])
                 | ({32{merge_keep[pair]}} & skid_data[32*pair +: 32]);
    end
  end

  // output register loads straight from grad_out_tready
  assign out_free       = !out_valid || grad_out_tready;
  assign out_load       = out_free && (skid_full || (execute && plan_complete));
  assign skid_load      = execute && (!plan_complete || !out_free);
  assign out_valid_next = out_load || (out_valid && !grad_out_tready);

  jde_handshake_reg u_out_valid (
    .clk    (clk),
    .reset_n(reset_n),
    .d      (out_valid_next),
    .q      (out_valid)
  );

  assign grad_out_tvalid = out_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      skid_full    <= 1'b0;
      skid_partial <= 1'b0;
    end else begin
      if (skid_full) begin
        skid_full <= !out_free;
      end else begin
        skid_full <= execute && plan_complete && !out_free;
      end
      if (execute) begin
        skid_partial <= !plan_complete;
      end
    end
  end

  for (genvar group = 0; group < 8; group++) begin : g_out_group
    logic out_clock;
    logic skid_clock;

    jde_clock_gate u_out_gate (
      .clk      (clk),
      .enable   (out_load),
      .test_en  (scan_en),
      .gated_clk(out_clock)
    );

    jde_clock_gate u_skid_gate (
      .clk      (clk),
      .enable   (skid_load),
      .test_en  (scan_en),
      .gated_clk(skid_clock)
    );

    logic [63:0] out_word;
    logic [63:0] skid_word;

    always_ff @(posedge out_clock) begin
      out_word <= beat[2*group +: 2];
    end

    always_ff @(posedge skid_clock) begin
      skid_word <= beat[2*group +: 2];
    end

    assign grad_out_tdata[64*group +: 64] = out_word;
    assign skid_data[64*group +: 64]      = skid_word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grad_out_tlast <= 1'b0;
    end else if (out_load) begin
      grad_out_tlast <= skid_full ? skid_last : plan_closes;
    end
    if (skid_load) begin
      skid_last <= plan_closes;
    end
  end

  // job end
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      finished  <= 1'b0;
      beat_sent <= 1'b0;
    end else begin
      beat_sent <= job_backward && out_valid && grad_out_tready;
      if ((out_valid && grad_out_tready && grad_out_tlast) || total_zero) begin
        finished <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset_n && !job_start && next_take) begin
      assert ({1'b0, next_start_lane} == current_end)
        else $error("row does not start where the previous row ends");
    end
    if (reset_n && execute) begin
      assert (skid_partial == (plan_lanes_keep != 16'd0))
        else $error("partial beat and planned step disagree");
    end
  end

endmodule
