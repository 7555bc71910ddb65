module jde_readout (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  output logic [511:0]      tile_out_tdata,
  output logic              tile_out_tvalid,
  output logic              tile_out_tlast,
  input  logic              tile_out_tready,

  input  logic              job_start,
  input  logic              job_forward,
  input  logic [9:0]        job_samples,
  input  logic [7:0]        job_max_length,
  input  logic [5:0]        job_words,
  input  logic [5:0]        job_tiles,
  input  logic [3:0]        job_skew,

  input  logic [1:0]        landed_valid,
  input  logic [9:0]        landed_sample,
  input  logic [1:0][6:0]   landed_pairs,
  input  logic [9:0]        samples_landed,
  output logic [5:0]        tiles_fetched,

  input  logic              cut_valid,
  input  logic [9:0]        cut_sample,
  input  logic [7:0]        cut_element,

  output logic              column_request,
  output logic [15:0]       column_mask,
  output logic [7:0]        column_address,
  input  logic [15:0][63:0] bank_read_data,

  input  logic [5:0]        tiles_done,
  output logic [5:0]        tiles_freed,
  output logic [5:0]        tiles_sent,
  output logic              beat_sent
);

  // four beats behind the output register, with the two in the capture registers, cover the bank latency at one beat a clock
  localparam int RING_BEATS   = 4;
  localparam int FLIGHT_STEPS = 3;

  // kept lengths of the tile being read
  logic              current_valid;
  logic [15:0][6:0]  current_pairs;
  logic              current_release;
  logic              next_valid;
  logic [15:0][6:0]  next_pairs;

  jde_readout_lengths u_lengths (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .job_active     (job_forward),
    .job_samples    (job_samples),
    .job_tiles      (job_tiles),
    .tiles_ready    ({1'b0, tiles_done}),
    .landed_valid   (landed_valid),
    .landed_sample  (landed_sample),
    .landed_pairs   (landed_pairs),
    .samples_landed (samples_landed),
    .tiles_fetched  (tiles_fetched),
    .cut_valid      (cut_valid),
    .cut_sample     (cut_sample),
    .cut_element    (cut_element),
    .current_release(current_release),
    .current_valid  (current_valid),
    .current_pairs  (current_pairs),
    .next_valid     (next_valid),
    .next_pairs     (next_pairs)
  );

  // column staging
  logic [5:0]  staging_tile;
  logic [4:0]  staging_word;
  logic [4:0]  ahead_word;
  logic        staging_last;
  logic        live_valid;
  logic        live_load;
  logic [15:0] live_low;
  logic [15:0] live_high;
  logic [4:0]  compare_word;
  logic [15:0] compare_low;
  logic [15:0] compare_high;
  logic [15:0] live_skewed;
  logic [15:0] staging_mask;
  logic        stage_load;

  logic        stage_valid;
  logic [7:0]  stage_address;
  logic [15:0] stage_mask;
  logic [15:0] stage_low;
  logic [15:0] stage_high;
  logic        stage_single;
  logic        stage_last;

  logic        issue;
  logic        issue_gap;
  logic [2:0]  committed;

  assign stage_load      = current_valid & live_valid & (~stage_valid | issue);
  assign current_release = stage_load & staging_last;

  // a word is live below the kept length, elements 2 and 3 two elements later
  assign compare_word = live_valid ? ahead_word : staging_word;

  always_comb begin
    for (int sample = 0; sample < 16; sample++) begin
      logic above;
      logic level;
      above                = current_pairs[sample][6:1] > {1'b0, compare_word};
      level                = current_pairs[sample][6:1] == {1'b0, compare_word};
      compare_low[sample]  = above | (level & current_pairs[sample][0]);
      compare_high[sample] = above;
    end
  end

  // live words are found a column ahead, from the next tile's lengths at a tile end
  assign live_load = stage_load | (~live_valid & current_valid);

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      live_valid <= 1'b0;
    end else if (current_release) begin
      live_valid <= next_valid;
    end else if (current_valid) begin
      live_valid <= 1'b1;
    end
  end

  logic live_clock;

  jde_clock_gate u_live_gate (
    .clk      (clk),
    .enable   (live_load),
    .test_en  (scan_en),
    .gated_clk(live_clock)
  );

  always_ff @(posedge live_clock) begin
    for (int sample = 0; sample < 16; sample++) begin
      if (current_release) begin
        live_low[sample]  <= next_pairs[sample] != 7'd0;
        live_high[sample] <= next_pairs[sample][6:1] != 6'd0;
      end else begin
        live_low[sample]  <= compare_low[sample];
        live_high[sample] <= compare_high[sample];
      end
    end
  end

  // the mask is in bank order, sample s at position K s
  always_comb begin
    live_skewed = '0;
    for (int sample = 0; sample < 16; sample++) begin
      live_skewed[4'(job_skew * 4'(sample))] = live_low[sample];
    end
  end

  assign staging_mask = 16'({live_skewed, live_skewed} >> (5'd16 - {1'b0, staging_word[3:0]}));

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      staging_tile <= '0;
      staging_word <= '0;
      ahead_word   <= 5'd1;
      staging_last <= 1'b0;
      stage_valid  <= 1'b0;
    end else begin
      if (stage_load) begin
        staging_word <= staging_last ? 5'd0 : ahead_word;
        ahead_word   <= staging_last ? 5'd1 : ahead_word + 5'd1;
        staging_last <= ~staging_last & ({1'b0, ahead_word} == job_words - 6'd1);
      end
      if (current_release) begin
        staging_tile <= staging_tile + 6'd1;
      end
      stage_valid <= stage_load | (stage_valid & ~issue);
    end
  end

  logic stage_clock;

  jde_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (stage_load),
    .test_en  (scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_address <= {staging_tile[2:0], staging_word};
    stage_mask    <= staging_mask;
    stage_low     <= live_low;
    stage_high    <= live_high;
    stage_single  <= staging_last & job_max_length[1];
    stage_last    <= staging_last;
  end

  // issue only while all older beats fit in the ring and the output register, so no column lands on an unread one
  assign issue          = job_forward & stage_valid & ~issue_gap & (committed <= 3'd5);
  assign column_request = issue;
  assign column_mask    = stage_mask;
  assign column_address = stage_address;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      issue_gap   <= 1'b0;
      tiles_freed <= '0;
    end else begin
      issue_gap <= issue & ~stage_single;
      if (issue && stage_last) begin
        tiles_freed <= tiles_freed + 6'd1;
      end
    end
  end

  // columns in flight through the bank pipeline
  logic [FLIGHT_STEPS-1:0]       flight_valid;
  logic [FLIGHT_STEPS-1:0]       flight_enable;
  logic [FLIGHT_STEPS-1:0][15:0] flight_low;
  logic [FLIGHT_STEPS-1:0][15:0] flight_high;
  logic [FLIGHT_STEPS-1:0][3:0]  flight_rotation;
  logic [FLIGHT_STEPS-1:0]       flight_single;
  logic [FLIGHT_STEPS-1:0]       flight_last;

  assign flight_enable = {flight_valid[FLIGHT_STEPS-2:0], issue};

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[FLIGHT_STEPS-2:0], issue};
    end
  end

  for (genvar step = 0; step < FLIGHT_STEPS; step++) begin : g_flight
    logic flight_clock;

    jde_clock_gate u_flight_gate (
      .clk      (clk),
      .enable   (flight_enable[step]),
      .test_en  (scan_en),
      .gated_clk(flight_clock)
    );

    if (step == 0) begin : g_first
      always_ff @(posedge flight_clock) begin
        flight_low[step]      <= stage_low;
        flight_high[step]     <= stage_high;
        flight_rotation[step] <= stage_address[3:0];
        flight_single[step]   <= stage_single;
        flight_last[step]     <= stage_last;
      end
    end else begin : g_later
      always_ff @(posedge flight_clock) begin
        flight_low[step]      <= flight_low[step - 1];
        flight_high[step]     <= flight_high[step - 1];
        flight_rotation[step] <= flight_rotation[step - 1];
        flight_single[step]   <= flight_single[step - 1];
        flight_last[step]     <= flight_last[step - 1];
      end
    end
  end

  // column held in the bank capture registers
  logic        capture_land;
  logic [1:0]  capture_beats;
  logic        capture_half;
  logic [15:0] capture_low;
  logic [15:0] capture_high;
  logic [3:0]  capture_rotation;
  logic        capture_last;
  logic        capture_take;
  logic        beat_last;
  logic [2:0]  ring_count;

  assign capture_land = flight_valid[FLIGHT_STEPS-1];
  assign capture_take = (capture_beats != 2'd0) & (ring_count != 3'(RING_BEATS));
  assign beat_last    = capture_last & (capture_beats == 2'd1);

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      capture_beats <= '0;
      capture_half  <= 1'b0;
    end else if (capture_land) begin
      capture_beats <= flight_single[FLIGHT_STEPS-1] ? 2'd1 : 2'd2;
      capture_half  <= 1'b0;
    end else if (capture_take) begin
      capture_beats <= capture_beats - 2'd1;
      capture_half  <= 1'b1;
    end
  end

  logic capture_clock;

  jde_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (capture_land),
    .test_en  (scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_low      <= flight_low[FLIGHT_STEPS-1];
    capture_high     <= flight_high[FLIGHT_STEPS-1];
    capture_rotation <= flight_rotation[FLIGHT_STEPS-1];
    capture_last     <= flight_last[FLIGHT_STEPS-1];
  end

  always_ff @(posedge clk) begin
    if (reset_n && capture_land) begin
      assert (capture_beats == 2'(capture_take))
        else $error("column landed on an unread column");
    end
  end

  // sample s of word w is in bank K s + w. With K = -(1 + 4a) for a negative
  // skew, the last two steps rotate index i by 4 (w[3:2] + a i) and the
  // reversal maps s to -s
  logic [15:0][31:0] half_word;
  logic [15:0][31:0] rotate_one;
  logic [15:0][31:0] rotate_two;
  logic [15:0][31:0] rotate_four;
  logic [15:0][31:0] rotate_eight;
  logic [15:0][31:0] sample_word;
  logic [15:0]       live;
  logic [511:0]      beat_data;
  logic              reverse;
  logic [3:0]        skew_positive;
  logic [3:0][1:0]   upper_rotation;

  assign live          = capture_half ? capture_high : capture_low;
  assign reverse       = job_skew[1];
  assign skew_positive = reverse ? 4'd0 - job_skew : job_skew;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      upper_rotation[index] = capture_rotation[3:2] + 2'(skew_positive[3:2] * 2'(index));
    end
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      half_word[index] = capture_half ? bank_read_data[index][63:32] : bank_read_data[index][31:0];
    end
    for (int index = 0; index < 16; index++) begin
      rotate_one[index] = capture_rotation[0] ? half_word[(index + 1) % 16] : half_word[index];
    end
    for (int index = 0; index < 16; index++) begin
      rotate_two[index] = capture_rotation[1] ? rotate_one[(index + 2) % 16] : rotate_one[index];
    end
    for (int index = 0; index < 16; index++) begin
      rotate_four[index] = upper_rotation[index % 4][0] ? rotate_two[(index + 4) % 16] : rotate_two[index];
    end
    for (int index = 0; index < 16; index++) begin
      rotate_eight[index] = upper_rotation[index % 4][1] ? rotate_four[(index + 8) % 16] : rotate_four[index];
    end
    for (int sample = 0; sample < 16; sample++) begin
      sample_word[sample] = {32{live[sample]}}
                          & (reverse ? rotate_eight[(16 - sample) % 16] : rotate_eight[sample]);
    end
    for (int sample = 0; sample < 16; sample++) begin
      beat_data[16 * sample +: 16]       = sample_word[sample][15:0];
      beat_data[256 + 16 * sample +: 16] = sample_word[sample][31:16];
    end
  end

  // output register with its skid ring
  logic [RING_BEATS-1:0][511:0] ring_data;
  logic [RING_BEATS-1:0]        ring_last;
  logic [1:0]                   ring_write;
  logic [1:0]                   ring_read;
  logic                         ring_empty;
  logic                         output_open;
  logic                         output_bypass;
  logic                         ring_push;
  logic                         ring_pop;
  logic                         output_load;
  logic                         output_valid_next;
  logic                         beat_taken;
  logic [511:0]                 output_data;
  logic                         output_last;

  assign ring_empty    = ring_count == 3'd0;
  assign output_open   = ~tile_out_tvalid | tile_out_tready;
  assign output_bypass = capture_take & ring_empty & output_open;
  assign ring_push     = capture_take & ~output_bypass;
  assign ring_pop      = output_open & ~ring_empty;
  assign output_load   = ring_pop | output_bypass;
  assign beat_taken    = tile_out_tvalid & tile_out_tready;

  assign output_valid_next = output_load | (tile_out_tvalid & ~tile_out_tready);

  // the sink's ready arrives late, so it only selects between next states
  logic [2:0] count_open;
  logic [2:0] count_held;

  assign count_open = ring_empty ? 3'd0 : ring_count + 3'(capture_take) - 3'd1;
  assign count_held = ring_count + 3'(capture_take);

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      ring_write <= '0;
      ring_read  <= '0;
      ring_count <= '0;
    end else begin
      ring_write <= ring_write + 2'(ring_push);
      ring_read  <= ring_read + 2'(ring_pop);
      ring_count <= output_open ? count_open : count_held;
    end
  end

  for (genvar entry = 0; entry < RING_BEATS; entry++) begin : g_ring
    logic         ring_clock;
    logic [511:0] stored_data;
    logic         stored_last;

    jde_clock_gate u_ring_gate (
      .clk      (clk),
      .enable   (ring_push & (ring_write == 2'(entry))),
      .test_en  (scan_en),
      .gated_clk(ring_clock)
    );

    always_ff @(posedge ring_clock) begin
      stored_data <= beat_data;
      stored_last <= beat_last;
    end

    assign ring_data[entry] = stored_data;
    assign ring_last[entry] = stored_last;
  end

  always_comb begin
    output_data = ring_empty ? beat_data : '0;
    output_last = ring_empty & beat_last;
    for (int entry = 0; entry < RING_BEATS; entry++) begin
      if (!ring_empty && ring_read == 2'(entry)) begin
        output_data = output_data | ring_data[entry];
        output_last = output_last | ring_last[entry];
      end
    end
  end

  logic output_clock;

  jde_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (output_load),
    .test_en  (scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    tile_out_tdata <= output_data;
  end

  // a control output, so it is known from reset on
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_out_tlast <= 1'b0;
    end else if (output_load) begin
      tile_out_tlast <= output_last;
    end
  end

  jde_handshake_reg u_valid (
    .clk    (clk),
    .reset_n(reset_n),
    .d      (output_valid_next),
    .q      (tile_out_tvalid)
  );

  // beats issued and not yet taken
  logic [2:0] committed_held;

  assign committed_held = committed + (issue ? (stage_single ? 3'd1 : 3'd2) : 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      committed <= '0;
    end else begin
      committed <= beat_taken ? committed_held - 3'd1 : committed_held;
    end
  end

  // tiles are counted a cycle after their last beat is taken
  logic last_sent;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_sent <= 1'b0;
      last_sent <= 1'b0;
    end else begin
      beat_sent <= beat_taken;
      last_sent <= beat_taken & tile_out_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      tiles_sent <= '0;
    end else if (last_sent) begin
      tiles_sent <= tiles_sent + 6'd1;
    end
  end

endmodule
