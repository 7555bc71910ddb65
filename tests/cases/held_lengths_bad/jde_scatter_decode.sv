module jde_scatter_decode #(
  parameter int SLOTS = 9
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  job_start,
  input  logic                  active,
  input  logic [3:0]            job_skew,
  input  logic                  lengths_done,
  input  logic [15:0]           total_pairs,

  input  logic [3:0]            row_valid,
  input  logic [3:0][8:0]       row_end,
  input  logic [3:0][8:0]       row_kept_end,
  input  logic [3:0][9:0]       row_sample,
  output logic [1:0]            pop,

  input  logic                  advance,
  output logic                  pass_valid,
  output logic [SLOTS-1:0][4:0] slot_select,
  output logic [SLOTS-1:0]      slot_upper,
  output logic [SLOTS-1:0][1:0] slot_segment,
  output logic [2:0][5:0]       segment_word,
  output logic [2:0][3:0]       segment_bank,
  output logic [2:0][2:0]       segment_slot,
  output logic [3:0]            word_count,
  output logic                  carry_word,
  output logic [3:0]            carry_bank,
  output logic [7:0]            carry_address,
  output logic                  last_pass,
  output logic                  last_beat,
  output logic [9:0]            cut_sample,
  output logic [7:0]            cut_element,
  output logic [5:0]            first_tile,
  output logic [5:0]            last_tile,

  output logic                  pending_valid,
  output logic [5:0]            pending_tile,
  output logic                  no_beats
);

  // pass record after the row step
  typedef struct packed {
    logic [2:0]      used;
    logic [2:0][3:0] first_lane;
    logic [2:0][4:0] kept_lane;
    logic [2:0]      kept_ends;
    logic            upper_first;
    logic [4:0]      first_word;
    logic [2:0][6:0] sample;
  } rows_t;

  // pass record after the count step
  typedef struct packed {
    logic [2:0][5:0] select_base;
    logic [2:0][5:0] word_base;
    logic [2:0][3:0] bank_base;
    logic [2:0][2:0] slot;
    logic [2:0][3:0] partial_slot;
    logic [3:0]      second_start;
    logic [3:0]      third_start;
    logic [3:0]      count;
    logic            carry;
  } counts_t;

  typedef struct packed {
    logic       last_pass;
    logic       last_beat;
    logic [9:0] cut_sample;
    logic [7:0] cut_element;
    logic [5:0] first_tile;
    logic [5:0] last_tile;
  } pass_t;

  // stream length
  logic        lengths_known;
  logic [11:0] last_beat_index;
  logic [4:0]  last_beat_pairs;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      lengths_known   <= 1'b0;
      no_beats        <= 1'b0;
      last_beat_index <= '0;
      last_beat_pairs <= '0;
    end else if (active && lengths_done && !lengths_known) begin
      lengths_known   <= 1'b1;
      no_beats        <= total_pairs == 16'd0;
      last_beat_index <= 12'((total_pairs - 16'd1) >> 4);
      last_beat_pairs <= 5'((total_pairs - 16'd1) & 16'd15) + 5'd1;
    end
  end

  // row step
  logic [11:0]     beat;
  logic [8:0]      row_start;
  logic            finished;
  logic            is_last;
  logic [8:0]      position;
  logic [8:0]      start_offset;
  logic [3:0][8:0] end_offset;
  logic [3:0][8:0] kept_offset;
  logic [3:0]      ends_inside;
  logic [3:0]      ends_by_edge;
  logic [3:1]      far_tile;
  logic [2:0]      used;
  logic [1:0]      last_row;
  logic [1:0]      next_row;
  logic            covered;
  logic            continuing;
  logic            split;
  logic            ready;
  logic            issue;
  logic [1:0]      pop_count;
  logic [8:0]      last_start;
  rows_t           rows_d;
  pass_t           pass_d;
  logic            rows_advance;

  assign is_last  = lengths_known && beat == last_beat_index;
  assign position = {beat[4:0], 4'd0};

  always_comb begin
    start_offset = row_start - position;
    for (int row = 0; row < 4; row++) begin
      end_offset[row]   = row_end[row] - position;
      kept_offset[row]  = row_kept_end[row] - position;
      ends_inside[row]  = end_offset[row] < 9'd16;
      ends_by_edge[row] = end_offset[row] <= 9'd16;
    end
    for (int row = 1; row < 4; row++) begin
      far_tile[row] = 6'(row_sample[row][9:4] - row_sample[0][9:4]) >= 6'd8;
    end

    // a pass takes at most three rows and none eight tiles past its first, so the slot check cannot deadlock
    used[0] = row_valid[0];
    used[1] = used[0] && row_valid[1] && ends_inside[0] && !far_tile[1];
    used[2] = used[1] && row_valid[2] && ends_inside[1] && !far_tile[2];
    last_row = used[2] ? 2'd2 : (used[1] ? 2'd1 : 2'd0);
    next_row = last_row + 2'd1;

    covered    = !ends_inside[last_row]
                 || (is_last && end_offset[last_row] == 9'(last_beat_pairs));
    continuing = !ends_by_edge[last_row];
    split      = !covered && (last_row == 2'd2 || (row_valid[next_row] || far_tile[next_row]));

    // the cut needs the next row when a beat ends on a row boundary
    ready = used[0] && (covered ? (is_last || continuing || row_valid[next_row]) : split);
    issue = ready && active && !finished && rows_advance;

    pop_count = last_row + 2'(ends_by_edge[last_row]);
    pop       = issue ? pop_count : 2'd0;
    last_start = (last_row == 2'd0) ? start_offset : end_offset[last_row - 2'd1];
  end

  always_comb begin
    rows_d.used          = used;
    rows_d.first_lane[0] = start_offset[8] ? 4'd0 : start_offset[3:0];
    rows_d.first_lane[1] = end_offset[0][3:0];
    rows_d.first_lane[2] = end_offset[1][3:0];
    for (int row = 0; row < 3; row++) begin
      if ($signed(kept_offset[row]) <= $signed({5'd0, rows_d.first_lane[row]})) begin
        rows_d.kept_lane[row] = {1'b0, rows_d.first_lane[row]};
      end else if ($signed(kept_offset[row]) >= $signed(9'd16)) begin
        rows_d.kept_lane[row] = 5'd16;
      end else begin
        rows_d.kept_lane[row] = kept_offset[row][4:0];
      end
      rows_d.kept_ends[row] = $signed(kept_offset[row]) <= $signed(9'd16);
      rows_d.sample[row]    = row_sample[row][6:0];
    end
    rows_d.upper_first = start_offset[8] && start_offset[0];
    rows_d.first_word  = start_offset[8] ? 5'((9'd0 - start_offset) >> 1) : 5'd0;

    pass_d.last_pass   = covered;
    pass_d.last_beat   = covered && is_last;
    pass_d.cut_sample  = continuing ? row_sample[last_row] : row_sample[next_row];
    pass_d.cut_element = continuing ? {7'(9'd16 - last_start), 1'b0} : 8'd0;
    pass_d.first_tile  = row_sample[0][9:4];
    pass_d.last_tile   = row_sample[last_row][9:4];
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      beat      <= '0;
      row_start <= '0;
      finished  <= 1'b0;
    end else if (issue) begin
      beat      <= beat + 12'(covered);
      finished  <= covered && is_last;
      if (pop_count != 2'd0) begin
        row_start <= row_end[pop_count - 2'd1];
      end
    end
  end

  // pipeline of pass records
  logic    rows_valid;
  logic    counts_valid;
  logic    counts_advance;
  logic    select_advance;
  rows_t   rows_q;
  pass_t   rows_pass;
  counts_t counts_d;
  counts_t counts_q;
  pass_t   counts_pass;

  assign select_advance = advance || !pass_valid;
  assign counts_advance = select_advance || !counts_valid;
  assign rows_advance   = counts_advance || !rows_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      rows_valid   <= 1'b0;
      counts_valid <= 1'b0;
      pass_valid   <= 1'b0;
    end else begin
      if (rows_advance) begin
        rows_valid <= issue;
      end
      if (counts_advance) begin
        counts_valid <= rows_valid;
      end
      if (select_advance) begin
        pass_valid <= counts_valid;
      end
    end
  end

  logic rows_clock;

  jde_clock_gate u_rows_gate (
    .clk      (clk),
    .enable   (issue),
    .test_en  (scan_en),
    .gated_clk(rows_clock)
  );

  always_ff @(posedge rows_clock) begin
    rows_q    <= rows_d;
    rows_pass <= pass_d;
  end

  // count step
  logic [2:0][4:0] kept_count;
  logic [2:0][3:0] words;
  logic [2:0]      odd_end;
  logic [3:0]      second_start;
  logic [3:0]      third_start;
  logic [2:0][3:0] segment_start;
  logic [2:0]      upper;
  logic [2:0][3:0] sigma;

  always_comb begin
    upper = {2'b00, rows_q.upper_first};
    for (int row = 0; row < 3; row++) begin
      kept_count[row] = rows_q.used[row] ? rows_q.kept_lane[row] - {1'b0, rows_q.first_lane[row]} : 5'd0;
      odd_end[row]    = kept_count[row][0] ^ upper[row];
      words[row]      = (kept_count[row] == 5'd0)
                        ? 4'd0
                        : 4'((kept_count[row] + 5'(upper[row]) + 5'(rows_q.kept_ends[row])) >> 1);
    end
    second_start     = words[0];
    third_start      = words[0] + words[1];
    segment_start[0] = 4'd0;
    segment_start[1] = second_start;
    segment_start[2] = third_start;

    counts_d.count        = third_start + words[2];
    counts_d.second_start = rows_q.used[1] ? second_start : 4'hf;
    counts_d.third_start  = rows_q.used[2] ? third_start : 4'hf;
    counts_d.carry        = 1'b0;

    for (int row = 0; row < 3; row++) begin
      // a row cut by the beat edge on a lower half leaves that lane in the carry
      if (kept_count[row] != 5'd0 && !rows_q.kept_ends[row] && odd_end[row]) begin
        counts_d.carry = 1'b1;
      end
      counts_d.partial_slot[row] = (kept_count[row] != 5'd0 && rows_q.kept_ends[row] && odd_end[row])
                                   ? segment_start[row] + words[row] - 4'd1
                                   : 4'hf;
      counts_d.select_base[row]  = 6'(rows_q.first_lane[row]) + 6'd1 - 6'(upper[row])
                                   - {1'b0, segment_start[row], 1'b0};
      counts_d.word_base[row]    = ((row == 0) ? 6'(rows_q.first_word) : 6'd0) - 6'(segment_start[row]);
      sigma[row]                 = 4'(job_skew * rows_q.sample[row][3:0]);
      counts_d.bank_base[row]    = sigma[row] + counts_d.word_base[row][3:0];
      counts_d.slot[row]         = rows_q.sample[row][6:4];
    end
  end

  logic counts_clock;

  jde_clock_gate u_counts_gate (
    .clk      (clk),
    .enable   (counts_advance && rows_valid),
    .test_en  (scan_en),
    .gated_clk(counts_clock)
  );

  always_ff @(posedge counts_clock) begin
    counts_q    <= counts_d;
    counts_pass <= rows_pass;
  end

  // select step
  logic [SLOTS-1:0][4:0] select_d;
  logic [SLOTS-1:0]      upper_d;
  logic [SLOTS-1:0][1:0] segment_d;
  logic [1:0]            carry_segment;
  logic [3:0]            carry_bank_d;
  logic [7:0]            carry_address_d;

  always_comb begin
    // the word left in the carry follows the last word of the pass
    if (counts_q.count < counts_q.second_start) begin
      carry_segment = 2'd0;
    end else if (counts_q.count < counts_q.third_start) begin
      carry_segment = 2'd1;
    end else begin
      carry_segment = 2'd2;
    end
    carry_bank_d    = counts_q.bank_base[carry_segment] + counts_q.count;
    carry_address_d = {counts_q.slot[carry_segment],
                       5'(counts_q.word_base[carry_segment] + 6'(counts_q.count))};
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (4'(slot) < counts_q.second_start) begin
        segment_d[slot] = 2'd0;
      end else if (4'(slot) < counts_q.third_start) begin
        segment_d[slot] = 2'd1;
      end else begin
        segment_d[slot] = 2'd2;
      end
      select_d[slot] = 5'(counts_q.select_base[segment_d[slot]] + 6'(2 * slot));
      upper_d[slot]  = counts_q.partial_slot[segment_d[slot]] != 4'(slot);
    end
  end

  logic select_clock;

  jde_clock_gate u_select_gate (
    .clk      (clk),
    .enable   (select_advance && counts_valid),
    .test_en  (scan_en),
    .gated_clk(select_clock)
  );

  always_ff @(posedge select_clock) begin
    slot_select  <= select_d;
    slot_upper   <= upper_d;
    slot_segment <= segment_d;
    for (int row = 0; row < 3; row++) begin
      segment_word[row] <= counts_q.word_base[row];
      segment_bank[row] <= counts_q.bank_base[row];
      segment_slot[row] <= counts_q.slot[row];
    end
    word_count    <= counts_q.count;
    carry_word    <= counts_q.carry;
    carry_bank    <= carry_bank_d;
    carry_address <= carry_address_d;
    last_pass   <= counts_pass.last_pass;
    last_beat   <= counts_pass.last_beat;
    cut_sample  <= counts_pass.cut_sample;
    cut_element <= counts_pass.cut_element;
    first_tile  <= counts_pass.first_tile;
    last_tile   <= counts_pass.last_tile;
  end

  // oldest record for the tile count
  always_comb begin
    pending_valid = pass_valid || counts_valid || rows_valid;
    if (pass_valid) begin
      pending_tile = first_tile;
    end else if (counts_valid) begin
      pending_tile = counts_pass.first_tile;
    end else begin
      pending_tile = rows_pass.first_tile;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset_n && !job_start && counts_valid) begin
      assert (counts_q.count <= 4'(SLOTS))
        else $error("decode: pass of %0d words", counts_q.count);
    end
  end

endmodule
