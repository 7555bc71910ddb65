module jde_grad_write (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [511:0]      grad_in_tdata,
  input  logic              grad_in_tvalid,
  input  logic              grad_in_tlast,
  output logic              grad_in_tready,

  input  logic              job_start,
  input  logic              job_backward,
  input  logic [9:0]        job_samples,
  input  logic [7:0]        job_max_length,
  input  logic [5:0]        job_words,
  input  logic [5:0]        job_tiles,
  input  logic [3:0]        job_skew,

  output logic [1:0]        read_enable,
  output logic [1:0][7:0]   read_address,
  input  logic [1:0]        read_grant,
  input  logic [1:0]        read_valid,
  input  logic [1:0][29:0]  bounds_data,

  output logic              column_request,
  output logic [15:0]       column_mask,
  output logic [7:0]        column_address,
  output logic [15:0][63:0] column_write_data,

  input  logic [5:0]        tiles_freed,
  output logic [5:0]        tiles_done,
  output logic              done,

  output logic              cut_valid,
  output logic [4:0]        cut_tile,
  output logic [5:0]        cut_beat,
  output logic              error_early,
  output logic              error_late,
  output logic              beat_taken,
  output logic              stall_cycle
);

  logic [5:0] tile_end_beat;

  assign tile_end_beat = 6'(job_max_length[7:1] - 7'd1);

  // input position and stream end
  logic       accept;
  logic       keep;
  logic       early;
  logic       drop;
  logic       drop_next;
  logic       stream_ended;
  logic       stream_ended_next;
  logic [5:0] input_beat;
  logic [4:0] input_tile;
  logic [5:0] input_beat_next;
  logic [4:0] input_tile_next;
  logic       input_tile_end;
  logic       input_final;

  assign accept = grad_in_tvalid & grad_in_tready;
  assign keep   = accept & ~drop;
  assign early  = keep & grad_in_tlast & ~input_tile_end;

  assign input_beat_next = input_tile_end ? 6'd0 : input_beat + 6'd1;
  assign input_tile_next = input_tile + 5'(input_tile_end);

  assign stream_ended_next = stream_ended | early | (keep & input_final);
  assign drop_next         = drop ? ~(accept & grad_in_tlast) : keep & input_final & ~grad_in_tlast;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      input_beat     <= '0;
      input_tile     <= '0;
      input_tile_end <= 1'b0;
      input_final    <= 1'b0;
      stream_ended   <= 1'b0;
    end else begin
      if (keep) begin
        input_beat     <= input_beat_next;
        input_tile     <= input_tile_next;
        input_tile_end <= input_beat_next == tile_end_beat;
        input_final    <= (input_beat_next == tile_end_beat) & ({1'b0, input_tile_next} == job_tiles - 6'd1);
      end
      stream_ended <= stream_ended_next;
    end
  end

  // the drop state outlives the job
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop <= 1'b0;
    end else begin
      drop <= drop_next;
    end
  end

  // errors and the cut
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      error_early <= 1'b0;
      error_late  <= 1'b0;
      cut_valid   <= 1'b0;
    end else begin
      if (early) begin
        error_early <= 1'b1;
        cut_valid   <= 1'b1;
      end
      if (keep && input_tile_end && !grad_in_tlast) begin
        error_late <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (early) begin
      cut_tile <= input_tile;
      cut_beat <= input_beat + 6'd1;
    end
  end

  // input register and skid
  logic [1:0][511:0] entry_data;
  logic [1:0]        entry_last;
  logic              entry_write;
  logic              entry_read;
  logic [1:0]        entry_count;
  logic [1:0]        entry_count_next;
  logic              consume;
  logic              ready_next;

  assign entry_count_next = entry_count + 2'(keep) - 2'(consume);
  assign ready_next       = drop_next | (job_backward & ~stream_ended_next & (entry_count_next != 2'd2));

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      entry_write <= 1'b0;
      entry_read  <= 1'b0;
      entry_count <= '0;
    end else begin
      entry_write <= entry_write ^ keep;
      entry_read  <= entry_read ^ consume;
      entry_count <= entry_count_next;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_clock;
    logic [511:0] stored_data;
    logic         stored_last;

    jde_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (keep & (entry_write == 1'(entry))),
      .test_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_data  <= grad_in_tdata;
      stored_last  <= grad_in_tlast;
    end

    assign entry_data[entry]  = stored_data;
    assign entry_last[entry]  = stored_last;
  end

  jde_handshake_reg u_ready (
    .clk    (clk),
    .reset_n(reset_n),
    .d      (ready_next),
    .q      (grad_in_tready)
  );

  // port activity
  logic valid_sample;
  logic ready_sample;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_sample <= 1'b0;
      ready_sample <= 1'b0;
      beat_taken   <= 1'b0;
      stall_cycle  <= 1'b0;
    end else begin
      valid_sample <= grad_in_tvalid;
      ready_sample <= grad_in_tready;
      beat_taken   <= keep;
      stall_cycle  <= job_backward & valid_sample & ~ready_sample;
    end
  end

  // kept lengths of the tile being written
  logic              current_valid;
  logic [15:0][6:0]  current_pairs;
  logic              current_release;
  logic              next_valid;
  logic [15:0][6:0]  next_pairs;
  logic [6:0]        tiles_open;
  logic [6:0]        tiles_cut;
  logic [6:0]        tiles_ready;

  // bounds are fetched for the tiles that have a free slot, and after a cut
  // up to the cut tile, whose early beat may have been taken ahead of its
  // bounds (the input slice holds two beats) and waits for its mask
  assign tiles_open  = {1'b0, tiles_freed} + 7'd8;
  assign tiles_cut   = {2'b0, cut_tile} + 7'd1;
  assign tiles_ready = (cut_valid && (tiles_cut < tiles_open)) ? tiles_cut : tiles_open;

  jde_readout_bounds u_bounds (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .job_active     (job_backward),
    .job_samples    (job_samples),
    .job_tiles      (job_tiles),
    .tiles_ready    (tiles_ready),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .read_valid     (read_valid),
    .bounds_data    (bounds_data),
    .cut_valid      (1'b0),
    .cut_sample     (10'd0),
    .cut_element    (8'd0),
    .current_release(current_release),
    .current_valid  (current_valid),
    .current_pairs  (current_pairs),
    .next_valid     (next_valid),
    .next_pairs     (next_pairs)
  );

  // column assembly
  logic [5:0]  consume_beat;
  logic [5:0]  consume_tile;
  logic        consume_tile_end;
  logic [4:0]  consume_word;
  logic        consume_high;
  logic        head_early;
  logic        column_done;
  logic        mask_valid;
  logic [15:0] mask;
  logic [4:0]  compare_word;
  logic [15:0] compare_live;
  logic [15:0] next_live;
  logic        mask_from_next;
  logic [3:0]  mask_word;
  logic [15:0] mask_live;
  logic [15:0] mask_skewed;
  logic [15:0] mask_banks;

  assign consume_word = consume_beat[5:1];
  assign consume_high = consume_beat[0];
  assign head_early   = entry_last[entry_read] & ~consume_tile_end;
  assign consume      = job_backward & (entry_count != 2'd0) & mask_valid;
  assign column_done  = consume & (consume_high | consume_tile_end | head_early);

  assign current_release = column_done & consume_tile_end;

  assign column_request = column_done;
  assign column_mask    = mask;
  assign column_address = {consume_tile[2:0], consume_word};

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      consume_beat     <= '0;
      consume_tile     <= '0;
      consume_tile_end <= 1'b0;
    end else if (consume) begin
      consume_beat     <= consume_tile_end ? 6'd0 : consume_beat + 6'd1;
      consume_tile     <= consume_tile + 6'(consume_tile_end);
      consume_tile_end <= ~consume_tile_end & (consume_beat + 6'd1 == tile_end_beat);
    end
  end

  // live words of the next column
  assign compare_word = mask_valid ? consume_word + 5'd1 : consume_word;

  always_comb begin
    for (int sample = 0; sample < 16; sample++) begin
      compare_live[sample] = (current_pairs[sample][6:1] > {1'b0, compare_word})
                           | ((current_pairs[sample][6:1] == {1'b0, compare_word}) & current_pairs[sample][0]);
      next_live[sample]    = next_pairs[sample] != 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      mask_valid <= 1'b0;
    end else if (column_done) begin
      mask_valid <= consume_tile_end ? next_valid : ~head_early;
    end else if (current_valid) begin
      mask_valid <= 1'b1;
    end
  end

  // the mask is in bank order
  assign mask_from_next = column_done & consume_tile_end;
  assign mask_word      = mask_from_next ? 4'd0 : compare_word[3:0];
  assign mask_live      = mask_from_next ? next_live : compare_live;

  always_comb begin
    mask_skewed = '0;
    for (int sample = 0; sample < 16; sample++) begin
      mask_skewed[4'(job_skew * 4'(sample))] = mask_live[sample];
    end
  end

  assign mask_banks = 16'({mask_skewed, mask_skewed} >> (5'd16 - {1'b0, mask_word}));

  always_ff @(posedge clk) begin
    if (column_done || (!mask_valid && current_valid)) begin
      mask <= mask_banks;
    end
  end

  // tiles written, or given up after a cut
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      tiles_done <= '0;
      done       <= 1'b0;
    end else begin
      if (column_done && head_early) begin
        tiles_done <= job_tiles;
      end else if (current_release) begin
        tiles_done <= tiles_done + 6'd1;
      end
      done <= done | (job_backward & (tiles_done == job_tiles));
    end
  end

  // bank b takes sample K^-1 (b - w), where K^-1 = K^3 since every odd K has
  // K^4 = 1 mod 16. A negative skew reverses the samples first, and the last
  // two steps rotate bank b back by 4 (w[3:2] - a (b - w)) for K^-1 = +-(1 + 4a)
  logic [511:0]      head;
  logic [15:0][31:0] half_word;
  logic [15:0][31:0] sample_order;
  logic [15:0][31:0] rotate_one;
  logic [15:0][31:0] rotate_two;
  logic [15:0][31:0] rotate_four;
  logic [15:0][31:0] bank_word;
  logic              reverse;
  logic [3:0]        skew_inverse;
  logic [3:0]        inverse_positive;
  logic [3:0][1:0]   upper_rotation;

  assign head             = entry_read ? entry_data[1] : entry_data[0];
  assign reverse          = job_skew[1];
  assign skew_inverse     = 4'(job_skew * job_skew * job_skew);
  assign inverse_positive = reverse ? 4'd0 - skew_inverse : skew_inverse;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      upper_rotation[index] = consume_word[3:2] - 2'(inverse_positive[3:2] * 2'(2'(index) - consume_word[1:0]));
    end
  end

  always_comb begin
    for (int sample = 0; sample < 16; sample++) begin
      half_word[sample] = {head[256 + 16 * sample +: 16], head[16 * sample +: 16]};
    end
    for (int sample = 0; sample < 16; sample++) begin
      sample_order[sample] = reverse ? half_word[(16 - sample) % 16] : half_word[sample];
    end
    for (int index = 0; index < 16; index++) begin
      rotate_one[index] = consume_word[0] ? sample_order[(index + 15) % 16] : sample_order[index];
    end
    for (int index = 0; index < 16; index++) begin
      rotate_two[index] = consume_word[1] ? rotate_one[(index + 14) % 16] : rotate_one[index];
    end
    for (int index = 0; index < 16; index++) begin
      rotate_four[index] = upper_rotation[index % 4][0] ? rotate_two[(index + 12) % 16] : rotate_two[index];
    end
    for (int bank = 0; bank < 16; bank++) begin
      bank_word[bank] = upper_rotation[bank % 4][1] ? rotate_four[(bank + 8) % 16] : rotate_four[bank];
    end
  end

  // low and high halves of the column, the high half zero when a column has one beat
  logic [15:0][31:0] low_half;
  logic [15:0][31:0] high_half;
  logic              low_clock;
  logic              high_clock;

  jde_clock_gate u_low_gate (
    .clk      (clk),
    .enable   (consume & ~consume_high),
    .test_en  (scan_en),
    .gated_clk(low_clock)
  );

  jde_clock_gate u_high_gate (
    .clk      (clk),
    .enable   (column_done),
    .test_en  (scan_en),
    .gated_clk(high_clock)
  );

  always_ff @(posedge low_clock) begin
    low_half <= bank_word;
  end

  always_ff @(posedge high_clock) begin
    high_half <= consume_high ? bank_word : '0;
  end

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      column_write_data[bank] = {high_half[bank], low_half[bank]};
    end
  end

endmodule
