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
  input  logic                            job_skew,

  input  logic                            lengths_done,
  input  logic [15:0]                     total_pairs,
  input  logic [9:0]                      bounds_count,
  output logic [1:0]                      read_enable,
  output logic [1:0][7:0]                 read_address,
  input  logic [1:0]                      read_valid,
  input  logic [1:0][29:0]                bounds_data,

  output logic [QUEUE_WORDS-1:0]          queue_valid,
  output logic [QUEUE_WORDS-1:0][3:0]     queue_bank,
  output logic [ENTRY_BITS-1:0]           queue_head,
  input  logic [15:0]                     grant_jagged,
  input  logic [15:0][ENTRY_BITS-1:0]     grant_entry,
  input  logic [QUEUE_WORDS-1:0]          entry_granted,
  output logic [15:0][7:0]                bank_address,
  output logic [15:0][63:0]               bank_write_data,

  input  logic [5:0]                      tiles_freed,
  output logic [5:0]                      tiles_done,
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
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .job_start    (job_start),
    .active       (active),
    .job_samples  (job_samples),
    .bounds_count (bounds_count),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_valid   (read_valid),
    .bounds_data  (bounds_data),
    .pop          (pop),
    .row_valid    (row_valid),
    .row_end      (row_end),
    .row_kept_end (row_kept_end),
    .row_sample   (row_sample),
    .known_beats  (known_beats),
    .examined_tile(examined_tile)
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

  // crossbar stage, with a second buffer so that the queue can refuse a pass behind a registered stall
  logic [1:0]                        crossbar_valid;
  logic                              crossbar_write;
  logic                              crossbar_read;
  logic [1:0][SLOTS-1:0][63:0]       crossbar_word;
  logic [1:0][SLOTS-1:0][3:0]        crossbar_bank;
  logic [1:0][SLOTS-1:0][7:0]        crossbar_address;
  logic [1:0][ENTRY_BITS-1:0]        crossbar_end;
  logic [1:0][QUEUE_WORDS-1:0]       crossbar_range;
  logic [1:0][5:0]                   crossbar_first_tile;
  logic [1:0][5:0]                   crossbar_last_tile;
  logic [ENTRY_BITS-1:0]             next_base;
  logic [QUEUE_WORDS-1:0]            range_d;
  logic [QUEUE_WORDS-1:0]            queue_write;
  logic                              pass_done;

  assign crossbar_full = crossbar_valid[crossbar_write];

  // entries the words of the pass will take, in order from the queue tail
  always_comb begin
    for (int entry = 0; entry < QUEUE_WORDS; entry++) begin
      range_d[entry] = 6'(ENTRY_BITS'(ENTRY_BITS'(entry) - next_base)) < 6'(live_words);
    end
  end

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
    logic [ENTRY_BITS-1:0]    pass_end;
    logic [QUEUE_WORDS-1:0]   range;
    logic [5:0]               first_tile;
    logic [5:0]               last_tile;

    always_ff @(posedge crossbar_clock) begin
      word       <= slot_word;
      bank       <= slot_bank;
      address    <= slot_address;
      pass_end   <= next_base + ENTRY_BITS'(live_words);
      range      <= range_d;
      first_tile <= load_first_tile;
      last_tile  <= load_last_tile;
    end

    assign crossbar_word[buffer]       = word;
    assign crossbar_bank[buffer]       = bank;
    assign crossbar_address[buffer]    = address;
    assign crossbar_end[buffer]        = pass_end;
    assign crossbar_range[buffer]      = range;
    assign crossbar_first_tile[buffer] = first_tile;
    assign crossbar_last_tile[buffer]  = last_tile;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      crossbar_valid <= '0;
      crossbar_write <= 1'b0;
      crossbar_read  <= 1'b0;
      next_base      <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        crossbar_valid[buffer] <= (crossbar_valid[buffer] && !(pass_done && crossbar_read == buffer[0]))
                                  || (crossbar_load && crossbar_write == buffer[0]);
      end
      crossbar_write <= crossbar_write ^ crossbar_load;
      crossbar_read  <= crossbar_read ^ pass_done;
      if (crossbar_load) begin
        next_base <= next_base + ENTRY_BITS'(live_words);
      end
    end
  end

  // a pass enters the queue whole, once all of its entries are free
  logic [ENTRY_BITS-1:0]             queue_tail;
  logic [QUEUE_WORDS-1:0]            pending;
  logic                              fits;
  logic                              slots_free;

  assign pending    = crossbar_range[crossbar_read];
  assign fits       = &(~pending | ~queue_valid | entry_granted);
  assign slots_free = {1'b0, crossbar_last_tile[crossbar_read]} < {1'b0, tiles_freed} + 7'd8;
  assign pass_done  = crossbar_valid[crossbar_read] && fits && slots_free;
  assign queue_write = pass_done ? pending : '0;

  // request queue
  logic [QUEUE_WORDS-1:0][63:0]      queue_data;
  logic [QUEUE_WORDS-1:0][7:0]       queue_address;

  // rotate the words of the pass onto their entries
  logic [ENTRY_BITS:0][QUEUE_WORDS-1:0][75:0] rotation;

  always_comb begin
    for (int entry = 0; entry < QUEUE_WORDS; entry++) begin
      if (entry < SLOTS) begin
        rotation[0][entry] = {crossbar_address[crossbar_read][entry], crossbar_bank[crossbar_read][entry],
                              crossbar_word[crossbar_read][entry]};
      end else begin
        rotation[0][entry] = '0;
      end
    end
  end

  for (genvar level = 0; level < ENTRY_BITS; level++) begin : g_rotate
    for (genvar entry = 0; entry < QUEUE_WORDS; entry++) begin : g_entry
      assign rotation[level+1][entry] = queue_tail[level]
                                        ? rotation[level][(entry - (1 << level)) & (QUEUE_WORDS - 1)]
                                        : rotation[level][entry];
    end
  end

  for (genvar entry = 0; entry < QUEUE_WORDS; entry++) begin : g_entry
    logic entry_clock;

    jde_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (queue_write[entry]),
      .test_en  (scan_en),
      .gated_clk(entry_clock)
    );

    logic [75:0] request;

    always_ff @(posedge entry_clock) begin
      request <= rotation[ENTRY_BITS][entry];
    end

    assign {queue_address[entry], queue_bank[entry], queue_data[entry]} = request;
  end

  // head moves to the oldest entry still waiting
  logic [QUEUE_WORDS-1:0] waiting;
  logic [QUEUE_WORDS-1:0] waiting_by_age;
  logic                   any_waiting;
  logic [ENTRY_BITS-1:0]  oldest_age;
  logic [ENTRY_BITS-1:0]  head_next;

  always_comb begin
    waiting     = queue_valid & ~entry_granted;
    for (int age = 0; age < QUEUE_WORDS; age++) begin
      waiting_by_age[age] = waiting[ENTRY_BITS'(queue_head + ENTRY_BITS'(age))];
    end
    any_waiting = |waiting;
    oldest_age  = '0;
    for (int age = QUEUE_WORDS - 1; age >= 0; age--) begin
      if (waiting_by_age[age]) begin
        oldest_age = ENTRY_BITS'(age);
      end
    end
    head_next = any_waiting ? queue_head + oldest_age : queue_tail;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      queue_valid <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      queue_valid <= waiting | queue_write;
      queue_head  <= head_next;
      if (pass_done) begin
        queue_tail <= crossbar_end[crossbar_read];
      end
    end
  end

  // granted entries to their banks
  logic [QUEUE_WORDS-1:0][71:0] entry_request;
  logic [15:0][71:0]            bank_request;

  always_comb begin
    for (int entry = 0; entry < QUEUE_WORDS; entry++) begin
      entry_request[entry] = {queue_address[entry], queue_data[entry]};
    end
    for (int bank = 0; bank < 16; bank++) begin
      bank_address[bank]    = bank_request[bank][71:64];
      bank_write_data[bank] = bank_request[bank][63:0];
    end
  end

  jde_xbar #(
    .INPUTS (QUEUE_WORDS),
    .OUTPUTS(16),
    .WIDTH  (72)
  ) u_bank_xbar (
    .in_data     (entry_request),
    .select      (grant_entry),
    .select_valid(grant_jagged & {16{job_forward}}),
    .out_data    (bank_request)
  );

  // tiles done, from a snapshot of the oldest word still waiting
  logic       snapshot_queue_busy;
  logic [2:0] snapshot_queue_slot;
  logic [5:0] snapshot_tile;
  logic [5:0] later_tile;
  logic [5:0] queue_tile;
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
    queue_tile     = tiles_done + 6'(3'(snapshot_queue_slot - tiles_done[2:0]));
    done_candidate = snapshot_queue_busy ? queue_tile : snapshot_tile;
    if (done_candidate > job_tiles) begin
      done_candidate = job_tiles;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      snapshot_queue_busy <= 1'b0;
      snapshot_queue_slot <= '0;
      snapshot_tile       <= '0;
      tiles_done          <= '0;
      done                <= 1'b0;
    end else begin
      snapshot_queue_busy <= queue_valid[queue_head];
      snapshot_queue_slot <= queue_address[queue_head][7:5];
      snapshot_tile       <= crossbar_valid[crossbar_read] ? crossbar_first_tile[crossbar_read] : later_tile;
      if (done_candidate > tiles_done) begin
        tiles_done <= done_candidate;
      end
      done <= stream_ended && crossbar_valid == 2'b00 && queue_valid == '0;
    end
  end

  // latency check
  logic [3:0]                   latency_clock;
  logic [1:0][3:0]              input_stamp;
  logic [1:0]                   input_held;
  logic [1:0][3:0]              crossbar_stamp;
  logic [1:0]                   crossbar_held;
  logic [QUEUE_WORDS-1:0][3:0]  queue_stamp;
  logic [QUEUE_WORDS-1:0]       queue_held;
  logic [QUEUE_WORDS-1:0][1:0]  queue_shown;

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
    // cycles in which each word has been shown to the arbiter
    for (int entry = 0; entry < QUEUE_WORDS; entry++) begin
      if (queue_write[entry]) begin
        queue_stamp[entry] <= crossbar_stamp[crossbar_read];
        queue_held[entry]  <= crossbar_held[crossbar_read];
        queue_shown[entry] <= 2'd0;
      end else if (queue_valid[entry] && queue_shown[entry] != 2'd3) begin
        queue_shown[entry] <= queue_shown[entry] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && job_forward) begin
      // a word granted at once after no wait is written six cycles after its beat at most
      for (int entry = 0; entry < QUEUE_WORDS; entry++) begin
        if (entry_granted[entry] && queue_shown[entry] == 2'd1 && !queue_held[entry]) begin
          assert (4'(latency_clock + 4'd2 - queue_stamp[entry]) <= 4'd6)
            else $error("scatter: entry %0d written %0d cycles after its beat", entry,
                        4'(latency_clock + 4'd2 - queue_stamp[entry]));
        end
      end
    end
  end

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
      if (queue_write != '0) begin
        assert (queue_write[queue_tail])
          else $error("scatter: words do not enter at the queue tail");
      end
    end
  end

endmodule
