module jde_scatter #(
  parameter int XBAR_LANES  = 16,
  parameter int QUEUE_WORDS = 16,
  localparam int ENTRY_BITS = $clog2(QUEUE_WORDS)
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  input  logic [511:0]                    jag_in_tdata,
  input  logic                            jag_in_tvalid,
  input  logic                            jag_in_tlast,
  output logic                            jag_in_tready,

  input  logic                            job_start,
  input  logic                            job_forward,
  input  logic [9:0]                      job_samples,
  input  logic [7:0]                      job_max_length,
  input  logic [5:0]                      job_tiles,
  input  logic [3:0]                      job_skew,
  input  logic [5:0]                      tiles_fetched,

  input  logic                            lengths_done,
  input  logic [15:0]                     total_pairs,
  input  logic [9:0]                      bounds_count,
  output logic [1:0]                      read_enable,
  output logic [1:0][7:0]                 read_address,
  input  logic [1:0]                      read_valid,
  input  logic [1:0][29:0]                bounds_data,

  output logic [QUEUE_WORDS-1:0]          queue_valid,
  input  logic [15:0]                     grant_jagged,
  input  logic [15:0][ENTRY_BITS-1:0]     grant_entry,
  input  logic [QUEUE_WORDS-1:0]          entry_granted,
  output logic [15:0][7:0]                bank_address,
  output logic [15:0][63:0]               bank_write_data,

  input  logic [5:0]                      tiles_freed,
  output logic [5:0]                      tiles_done,
  output logic [1:0]                      landed_valid,
  output logic [9:0]                      landed_sample,
  output logic [1:0][6:0]                 landed_pairs,
  output logic [9:0]                      samples_landed,
  output logic                            done,
  output logic                            cut_valid,
  output logic [9:0]                      cut_sample,
  output logic [7:0]                      cut_element,
  output logic                            error_early,
  output logic                            error_late,
  output logic                            beat_taken,
  output logic                            stall_cycle
);

  localparam int SLOTS = (XBAR_LANES == 16) ? 9 : 8;

  // job progress
  logic        stream_ended;
  logic        input_closed;
  logic        drop;
  logic [11:0] beats_taken;
  logic        active;

  assign active = job_forward && !stream_ended;

  // bounds prefetch
  logic [1:0]      pop;
  logic [3:0]      row_valid;
  logic [3:0][8:0] row_end;
  logic [3:0][8:0] row_kept_end;
  logic [3:0][9:0] row_sample;
  logic [11:0]     known_beats;
  logic [5:0]      examined_tile;

  jde_scatter_bounds #(
    .DEPTH(8)
  ) u_bounds (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .job_start     (job_start),
    .active        (active),
    .job_samples   (job_samples),
    .bounds_count  (bounds_count),
    .tiles_fetched (tiles_fetched),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_valid    (read_valid),
    .bounds_data   (bounds_data),
    .pop           (pop),
    .row_valid     (row_valid),
    .row_end       (row_end),
    .row_kept_end  (row_kept_end),
    .row_sample    (row_sample),
    .known_beats   (known_beats),
    .examined_tile (examined_tile),
    .landed_valid  (landed_valid),
    .landed_sample (landed_sample),
    .landed_pairs  (landed_pairs),
    .samples_landed(samples_landed)
  );

  // segment decode
  logic                  consume;
  logic                  pass_valid;
  logic [SLOTS-1:0][4:0] slot_select;
  logic [SLOTS-1:0]      slot_upper;
  logic [SLOTS-1:0][1:0] slot_segment;
  logic [2:0][5:0]       segment_word;
  logic [2:0][3:0]       segment_bank;
  logic [2:0][2:0]       segment_slot;
  logic [3:0]            word_count;
  logic                  carry_word;
  logic [3:0]            carry_bank;
  logic [7:0]            carry_address;
  logic                  last_pass;
  logic                  last_beat;
  logic [9:0]            pass_cut_sample;
  logic [7:0]            pass_cut_element;
  logic [5:0]            pass_first_tile;
  logic [5:0]            pass_last_tile;
  logic                  pending_valid;
  logic [5:0]            pending_tile;
  logic                  no_beats;

  jde_scatter_decode #(
    .SLOTS(SLOTS)
  ) u_decode (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .job_start    (job_start),
    .active       (active),
    .job_skew     (job_skew),
    .lengths_done (lengths_done),
    .total_pairs  (total_pairs),
    .row_valid    (row_valid),
    .row_end      (row_end),
    .row_kept_end (row_kept_end),
    .row_sample   (row_sample),
    .pop          (pop),
    .advance      (consume),
    .pass_valid   (pass_valid),
    .slot_select  (slot_select),
    .slot_upper   (slot_upper),
    .slot_segment (slot_segment),
    .segment_word (segment_word),
    .segment_bank (segment_bank),
    .segment_slot (segment_slot),
    .word_count   (word_count),
    .carry_word   (carry_word),
    .carry_bank   (carry_bank),
    .carry_address(carry_address),
    .last_pass    (last_pass),
    .last_beat    (last_beat),
    .cut_sample   (pass_cut_sample),
    .cut_element  (pass_cut_element),
    .first_tile   (pass_first_tile),
    .last_tile    (pass_last_tile),
    .pending_valid(pending_valid),
    .pending_tile (pending_tile),
    .no_beats     (no_beats)
  );

  // input slice, register and skid in turn
  logic [1:0]        input_valid;
  logic              input_write;
  logic              input_read;
  logic [1:0][511:0] input_data;
  logic [1:0]        input_last;
  logic              port_beat;
  logic              job_beat;
  logic              crossbar_full;
  logic              beat_done;
  logic              beat_last;
  logic              early;
  logic              late;
  logic              ending;
  logic              flushing;
  logic              flush_load;
  logic              crossbar_load;
  logic [3:0]        flush_bank;
  logic [7:0]        flush_address;
  logic [5:0]        flush_tile;
  logic [3:0]        live_words;

  assign port_beat = jag_in_tvalid && jag_in_tready;
  assign job_beat  = port_beat && !drop;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_input
    logic input_clock;

    jde_clock_gate u_input_gate (
      .clk      (clk),
      .enable   (jag_in_tready && !drop && input_write == buffer[0]),
      .test_en  (scan_en),
      .gated_clk(input_clock)
    );

    logic [511:0] data;
    logic         last;

    always_ff @(posedge input_clock) begin
      data <= jag_in_tdata;
      last <= jag_in_tlast;
    end

    assign input_data[buffer] = data;
    assign input_last[buffer] = last;
  end

  assign consume   = input_valid[input_read] && pass_valid && !crossbar_full && !stream_ended && !flushing;
  assign beat_done = consume && last_pass;
  assign beat_last = input_last[input_read];
  assign early     = beat_done && beat_last && !last_beat;
  assign late      = beat_done && !beat_last && last_beat;
  assign ending    = beat_done && (beat_last || last_beat) && !(early && carry_word);

  // an early end writes the word still waiting for its upper half alone, a cycle later
  assign flush_load    = flushing && !crossbar_full;
  assign crossbar_load = consume || flush_load;
  assign live_words    = flushing ? 4'd1 : word_count;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      flushing <= 1'b0;
    end else if (early && carry_word) begin
      flushing <= 1'b1;
    end else if (flush_load) begin
      flushing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (early) begin
      flush_bank    <= carry_bank;
      flush_address <= carry_address;
      flush_tile    <= pass_last_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      input_valid <= '0;
      input_write <= 1'b0;
      input_read  <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        input_valid[buffer] <= (input_valid[buffer] && !(beat_done && input_read == buffer[0]))
                               || (job_beat && input_write == buffer[0]);
      end
      input_write <= input_write ^ job_beat;
      input_read  <= input_read ^ beat_done;
    end
  end

  // ready is registered, so it assumes that a beat lands now
  logic       assumed_landing;
  logic       assumed_write;
  logic [1:0] assumed_valid;
  logic       normal_ready;
  logic       ready_next;

  always_comb begin
    assumed_landing = jag_in_tready && !drop;
    assumed_write   = input_write ^ assumed_landing;
    for (int buffer = 0; buffer < 2; buffer++) begin
      assumed_valid[buffer] = (input_valid[buffer] && !(beat_done && input_read == buffer[0]))
                              || (assumed_landing && input_write == buffer[0]);
    end
    normal_ready = job_forward && !drop && !late && !ending && !stream_ended && !input_closed
                   && !assumed_valid[assumed_write]
                   && known_beats > beats_taken + 12'(assumed_landing);
    // a beat with tlast always closes the port for at least a cycle
    ready_next   = (normal_ready || drop || late) && !(jag_in_tvalid && jag_in_tlast && jag_in_tready);
  end

  jde_handshake_reg u_ready (
    .clk    (clk),
    .reset_n(reset_n),
    .d      (ready_next),
    .q      (jag_in_tready)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop <= 1'b0;
    end else begin
      drop <= late || (drop && !(port_beat && jag_in_tlast));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      input_closed <= 1'b0;
      stream_ended <= 1'b0;
      beats_taken  <= '0;
    end else begin
      if (job_beat && jag_in_tlast) begin
        input_closed <= 1'b1;
      end
      if (ending || flush_load || no_beats) begin
        stream_ended <= 1'b1;
      end
      beats_taken <= beats_taken + 12'(job_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_taken  <= 1'b0;
      stall_cycle <= 1'b0;
    end else begin
      beat_taken  <= job_forward && job_beat;
      stall_cycle <= job_forward && jag_in_tvalid && !jag_in_tready;
    end
  end

  // errors and the cut
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      error_early <= 1'b0;
      error_late  <= 1'b0;
      cut_valid   <= 1'b0;
      cut_sample  <= '0;
      cut_element <= '0;
    end else begin
      if (early) begin
        error_early <= 1'b1;
        cut_valid   <= 1'b1;
        cut_sample  <= pass_cut_sample;
        cut_element <= pass_cut_element;
      end
      if (late) begin
        error_late <= 1'b1;
      end
    end
  end

  // lane crossbar
  logic [511:0]          beat_data;
  logic [SLOTS-1:0]      slot_live;
  logic [SLOTS-1:0][63:0] slot_word;
  logic [SLOTS-1:0][3:0] slot_bank;
  logic [SLOTS-1:0][7:0] slot_address;

  assign beat_data = input_data[input_read];

  logic [SLOTS-1:0][4:0] select;
  logic [SLOTS-1:0]      upper;
  logic [5:0]            load_first_tile;
  logic [5:0]            load_last_tile;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_live[slot]    = 4'(slot) < live_words;
      slot_bank[slot]    = segment_bank[slot_segment[slot]] + 4'(slot);
      slot_address[slot] = {segment_slot[slot_segment[slot]],
                            5'(segment_word[slot_segment[slot]] + 6'(slot))};
    end
    select     = slot_select;
    upper      = slot_upper;
    load_first_tile = pass_first_tile;
    load_last_tile  = pass_last_tile;
    // the carry is pair -1 of the word at select 0
    if (flushing) begin
      select[0]       = 5'd0;
      upper[0]        = 1'b0;
      slot_bank[0]    = flush_bank;
      slot_address[0] = flush_address;
      load_first_tile = flush_tile;
      load_last_tile  = flush_tile;
    end
  end

  if (XBAR_LANES == 16) begin : g_pairs
    logic [31:0]       carry;
    logic              carry_clock;
    logic [16:0][63:0] pair_word;

    // lane 15 of every beat, for a word that goes on in the next beat
    jde_clock_gate u_carry_gate (
      .clk      (clk),
      .enable   (beat_done),
      .test_en  (scan_en),
      .gated_clk(carry_clock)
    );

    always_ff @(posedge carry_clock) begin
      carry <= beat_data[511:480];
    end

    // word x starts at pair x-1 of the beat, pair -1 being the carry
    always_comb begin
      pair_word[0] = {beat_data[31:0], carry};
      for (int start = 1; start < 16; start++) begin
        pair_word[start] = beat_data[32*start-32 +: 64];
      end
      pair_word[16] = {32'd0, beat_data[511:480]};
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      localparam int INPUTS      = 17 - slot;
      localparam int SELECT_BITS = $clog2(INPUTS);
      logic [SELECT_BITS-1:0] offset;
      logic [63:0]            picked;

      assign offset = SELECT_BITS'(select[slot] - 5'(slot));

      jde_xbar #(
        .INPUTS (INPUTS),
        .OUTPUTS(1),
        .WIDTH  (64)
      ) u_slot_xbar (
        .in_data     (pair_word[16:slot]),
        .select      (offset),
        .select_valid(slot_live[slot]),
        .out_data    (picked)
      );

      assign slot_word[slot] = {upper[slot] ? picked[63:32] : 32'd0, picked[31:0]};
    end
  end else begin : g_words
    logic [7:0][63:0] lane_word;

    assign lane_word = beat_data;

    // rows are word aligned here, so every word is one lane
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      localparam int INPUTS      = 8 - slot;
      localparam int SELECT_BITS = (INPUTS > 1) ? $clog2(INPUTS) : 1;
      logic [SELECT_BITS-1:0] offset;

      assign offset = SELECT_BITS'(select[slot][4:1] - 4'(slot));

      jde_xbar #(
        .INPUTS (INPUTS),
        .OUTPUTS(1),
        .WIDTH  (64)
      ) u_slot_xbar (
        .in_data     (lane_word[7:slot]),
        .select      (offset),
        .select_valid(slot_live[slot]),
        .out_data    (slot_word[slot])
      );
    end
  end

  // order of each word among the words of the pass that go to the same bank
  logic [SLOTS-1:0][1:0] slot_rank;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [SLOTS-1:0] same;
      logic             two;

      same = '0;
      two  = 1'b0;
      for (int earlier = 0; earlier < slot; earlier++) begin
        same[earlier] = slot_bank[earlier] == slot_bank[slot];
      end
      for (int first = 0; first < slot; first++) begin
        for (int second = first + 1; second < slot; second++) begin
          two = two || (same[first] && same[second]);
        end
      end
      slot_rank[slot] = two ? 2'd2 : {1'b0, |same};
    end
  end

  // crossbar stage, with a second buffer so that the bank queues can refuse a pass behind a registered stall
  logic [1:0]                        crossbar_valid;
  logic                              crossbar_write;
  logic                              crossbar_read;
  logic [1:0][SLOTS-1:0][71:0]       crossbar_request;
  logic [1:0][SLOTS-1:0][3:0]        crossbar_bank;
  logic [1:0][SLOTS-1:0][1:0]        crossbar_rank;
  logic [1:0][SLOTS-1:0]             crossbar_live;
  logic [1:0][5:0]                   crossbar_first_tile;
  logic [1:0][5:0]                   crossbar_last_tile;
  logic                              pass_done;

  assign crossbar_full = crossbar_valid[crossbar_write];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_crossbar
    logic crossbar_clock;

    jde_clock_gate u_crossbar_gate (
      .clk      (clk),
      .enable   (crossbar_load && crossbar_write == buffer[0]),
      .test_en  (scan_en),
      .gated_clk(crossbar_clock)
    );

    logic [SLOTS-1:0][63:0]   word;
    logic [SLOTS-1:0][3:0]    bank;
    logic [SLOTS-1:0][7:0]    address;
    logic [SLOTS-1:1][1:0]    rank;
    logic [SLOTS-1:0]         live;
    logic [5:0]               first_tile;
    logic [5:0]               last_tile;

    always_ff @(posedge crossbar_clock) begin
      word       <= slot_word;
      bank       <= slot_bank;
      address    <= slot_address;
      live       <= slot_live;
      first_tile <= load_first_tile;
      last_tile  <= load_last_tile;
      for (int slot = 1; slot < SLOTS; slot++) begin
        rank[slot] <= slot_rank[slot];
      end
    end

    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        crossbar_request[buffer][slot] = {address[slot], word[slot]};
      end
      crossbar_rank[buffer][0] = 2'd0;
      for (int slot = 1; slot < SLOTS; slot++) begin
        crossbar_rank[buffer][slot] = rank[slot];
      end
    end

    assign crossbar_bank[buffer]       = bank;
    assign crossbar_live[buffer]       = live;
    assign crossbar_first_tile[buffer] = first_tile;
    assign crossbar_last_tile[buffer]  = last_tile;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      crossbar_valid <= '0;
      crossbar_write <= 1'b0;
      crossbar_read  <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        crossbar_valid[buffer] <= (crossbar_valid[buffer] && !(pass_done && crossbar_read == buffer[0]))
                                  || (crossbar_load && crossbar_write == buffer[0]);
      end
      crossbar_write <= crossbar_write ^ crossbar_load;
      crossbar_read  <= crossbar_read ^ pass_done;
    end
  end

  // grants are taken only in forward jobs, and none can come in the first cycle of one
  logic                   forward;
  logic [QUEUE_WORDS-1:0] granted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward <= 1'b0;
    end else begin
      forward <= job_forward;
    end
  end

  assign granted = forward ? entry_granted : '0;

  // bank queue entry, up to two words a bank a cycle, each bank in row order
  localparam int SHOWN = QUEUE_WORDS / 16;

  logic [SLOTS-1:0][71:0]  pass_request;
  logic [SLOTS-1:0][3:0]   pass_bank;
  logic [SLOTS-1:0][1:0]   pass_rank;
  logic [SLOTS-1:0]        pass_live;
  logic                    pass_ready;
  logic [15:0][1:0]        entered;
  logic [15:0][SLOTS-1:0]  first_hit;
  logic [15:0][SLOTS-1:0]  second_hit;
  logic [15:0]             has_first;
  logic [15:0]             has_second;
  logic [15:0]             has_third;
  logic [15:0]             room_one;
  logic [15:0]             room_two;
  logic [15:0]             take_first;
  logic [15:0]             take_second;
  logic [15:0]             bank_finished;
  logic [15:0][71:0]       first_request;
  logic [15:0][71:0]       second_request;
  logic                    slots_free;

  assign pass_request = crossbar_request[crossbar_read];
  assign pass_bank    = crossbar_bank[crossbar_read];
  assign pass_rank    = crossbar_rank[crossbar_read];
  assign pass_live    = crossbar_live[crossbar_read];
  assign slots_free   = {1'b0, crossbar_last_tile[crossbar_read]} < {1'b0, tiles_freed} + 7'd8;
  assign pass_ready   = crossbar_valid[crossbar_read] && slots_free;

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      logic [SLOTS-1:0] third_hit;

      for (int slot = 0; slot < SLOTS; slot++) begin
        logic mine;

        mine                   = pass_live[slot] && pass_bank[slot] == 4'(bank);
        first_hit[bank][slot]  = mine && pass_rank[slot] == entered[bank];
        second_hit[bank][slot] = mine && pass_rank[slot] == entered[bank] + 2'd1;
        third_hit[slot]        = mine && pass_rank[slot] == entered[bank] + 2'd2;
      end
      has_first[bank]  = |first_hit[bank];
      has_second[bank] = |second_hit[bank];
      has_third[bank]  = |third_hit;

      take_first[bank]    = pass_ready && has_first[bank] && room_one[bank];
      take_second[bank]   = take_first[bank] && has_second[bank] && room_two[bank];
      bank_finished[bank] = !has_first[bank]
                            || (take_first[bank] && (!has_second[bank] || (take_second[bank] && !has_third[bank])));

      first_request[bank]  = '0;
      second_request[bank] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        first_request[bank] = first_request[bank] | ({72{first_hit[bank][slot]}} & pass_request[slot]);
      end
      for (int slot = 1; slot < SLOTS; slot++) begin
        second_request[bank] = second_request[bank] | ({72{second_hit[bank][slot]}} & pass_request[slot]);
      end
    end
  end

  assign pass_done = pass_ready && &bank_finished;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++) begin
      if (!reset_n || job_start || pass_done) begin
        entered[bank] <= '0;
      end else begin
        entered[bank] <= entered[bank] + 2'(take_first[bank]) + 2'(take_second[bank]);
      end
    end
  end

  // latency stamp of the pass in the bank queues
  logic [3:0]  pass_stamp;
  logic        pass_held;

  // bank queues
  logic [15:0]        bank_waiting;
  logic [15:0][2:0]   bank_waiting_slot;
  logic [15:0]        bank_empty;
  logic [15:0][71:0]  bank_request;
  logic [3:0]         latency_clock;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [SHOWN-1:0] shown;
    logic [SHOWN-1:0] bank_granted;

    for (genvar copy = 0; copy < SHOWN; copy++) begin : g_copy
      assign queue_valid[bank + 16 * copy] = shown[copy];
      assign bank_granted[copy]            = granted[bank + 16 * copy];
    end

    jde_scatter_bank #(
      .SHOWN(SHOWN)
    ) u_queue (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .job_start     (job_start),
      .push_first    (take_first[bank]),
      .push_second   (take_second[bank]),
      .first_request (first_request[bank]),
      .second_request(second_request[bank]),
      .room_one      (room_one[bank]),
      .room_two      (room_two[bank]),
      .shown         (shown),
      .granted       (bank_granted),
      .bank_request  (bank_request[bank]),
      .waiting       (bank_waiting[bank]),
      .waiting_slot  (bank_waiting_slot[bank]),
      .empty         (bank_empty[bank]),
      .check_enable  (job_forward),
      .latency_clock (latency_clock),
      .entry_stamp   (pass_stamp),
      .entry_held    (pass_held)
    );

    always_ff @(posedge clk) begin
      if (reset_n && forward) begin
        assert (grant_jagged[bank] == (bank_granted != '0))
          else $error("scatter: bank %0d grant does not match its entries", bank);
        assert (!grant_jagged[bank] || grant_entry[bank][3:0] == 4'(bank))
          else $error("scatter: bank %0d granted another bank's entry", bank);
      end
    end

    assign bank_address[bank]    = bank_request[bank][71:64];
    assign bank_write_data[bank] = bank_request[bank][63:0];
  end

  // tiles done, a step a cycle while the bank queues hold words
  logic [5:0] snapshot_tile;
  logic [5:0] later_tile;
  logic       queue_waiting;
  logic       queue_hold;
  logic [5:0] done_candidate;

  always_comb begin
    if (flushing) begin
      later_tile = flush_tile;
    end else if (stream_ended) begin
      later_tile = job_tiles;
    end else if (pending_valid) begin
      later_tile = pending_tile;
    end else if (row_valid[0]) begin
      later_tile = row_sample[0][9:4];
    end else begin
      later_tile = examined_tile;
    end
    queue_waiting = |bank_waiting;
    queue_hold    = 1'b0;
    for (int bank = 0; bank < 16; bank++) begin
      queue_hold = queue_hold || (bank_waiting[bank] && bank_waiting_slot[bank] == tiles_done[2:0]);
    end
    done_candidate = snapshot_tile;
    if (queue_waiting && done_candidate > tiles_done) begin
      done_candidate = queue_hold ? tiles_done : tiles_done + 6'd1;
    end
    if (done_candidate > job_tiles) begin
      done_candidate = job_tiles;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      snapshot_tile <= '0;
      tiles_done    <= '0;
      done          <= 1'b0;
    end else begin
      snapshot_tile <= crossbar_valid[crossbar_read] ? crossbar_first_tile[crossbar_read] : later_tile;
      if (done_candidate > tiles_done) begin
        tiles_done <= done_candidate;
      end
      done <= stream_ended && crossbar_valid == 2'b00 && bank_empty == 16'hffff;
    end
  end

  // latency check
  logic [1:0][3:0]              input_stamp;
  logic [1:0]                   input_held;
  logic [1:0][3:0]              crossbar_stamp;
  logic [1:0]                   crossbar_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      latency_clock <= '0;
    end else begin
      latency_clock <= latency_clock + 4'd1;
    end
  end

  // stamp each beat when both it and its decode are in place, and mark any later wait
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (job_beat && input_write == buffer[0]) begin
        input_stamp[buffer] <= latency_clock + 4'd1;
        input_held[buffer]  <= 1'b0;
      end else if (input_valid[buffer] && input_read == buffer[0] && !pass_valid) begin
        input_stamp[buffer] <= latency_clock + 4'd1;
      end else if (input_valid[buffer] && !(consume && input_read == buffer[0])) begin
        input_held[buffer] <= 1'b1;
      end
      if (crossbar_load && crossbar_write == buffer[0]) begin
        crossbar_stamp[buffer] <= input_stamp[input_read];
        crossbar_held[buffer]  <= input_held[input_read] || flushing;
      end else if (crossbar_valid[buffer] && !(pass_done && crossbar_read == buffer[0])) begin
        crossbar_held[buffer] <= 1'b1;
      end
    end
  end

  assign pass_stamp = crossbar_stamp[crossbar_read];
  assign pass_held  = crossbar_held[crossbar_read];

  // pass checks
  always_ff @(posedge clk) begin
    if (reset_n && !job_start) begin
      if (crossbar_load) begin
        assert (live_words <= 4'(SLOTS))
          else $error("scatter: pass of %0d words", live_words);
        assert (!pass_valid || 7'(pass_last_tile) < 7'(pass_first_tile) + 7'd8)
          else $error("scatter: pass spans tiles %0d to %0d", pass_first_tile, pass_last_tile);
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (crossbar_load && slot_live[slot]) begin
          assert (select[slot] >= 5'(slot) && select[slot] <= 5'd16)
            else $error("scatter: slot %0d selects pair %0d", slot, select[slot]);
          if (XBAR_LANES != 16) begin
            assert (select[slot][0] && upper[slot])
              else $error("scatter: slot %0d is not word aligned", slot);
          end
          assert (6'(slot_address[slot][4:0]) < 6'(job_max_length[7:2]) + 6'(job_max_length[1]))
            else $error("scatter: word %0d beyond the clipped row", slot_address[slot][4:0]);
        end
      end
    end
  end

endmodule
