module jde_gather_queue #(
  parameter int QUEUE_WORDS = 16,
  localparam int ENTRY_BITS = $clog2(QUEUE_WORDS)
) (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,

  input  logic                             job_start,
  input  logic                             job_backward,
  input  logic [5:0]                       job_tiles,

  input  logic                             row_valid,
  output logic                             row_take,
  input  logic [4:0]                       row_start,
  input  logic [6:0]                       row_width,
  input  logic [6:0]                       row_pairs,
  input  logic [3:0]                       row_first_bank,
  input  logic [2:0]                       row_slot,
  input  logic                             row_last,
  input  logic                             row_tile_end,

  output logic                             build_push,
  input  logic                             build_room,
  output logic [3:0]                       build_start_lane,
  output logic [2:0]                       build_span,
  output logic [4:0]                       build_stop,
  output logic                             build_has_data,
  output logic [2:0]                       build_data_span,
  output logic [4:0]                       build_data_stop,
  output logic [4:0]                       build_rotation,
  output logic                             build_last,

  output logic [QUEUE_WORDS-1:0]           queue_valid,
  input  logic [15:0][ENTRY_BITS-1:0]      grant_entry,
  input  logic [15:0]                      grant_jagged,
  input  logic [QUEUE_WORDS-1:0]           entry_granted,
  output logic [15:0][7:0]                 bank_address,

  input  logic [15:0]                      credit_ok,

  input  logic                             finished,
  output logic [5:0]                       tiles_freed
);

  // run of banks turned to start at the first bank
  function automatic logic [15:0] bank_range(input logic [3:0] first, input logic [15:0] run);
    logic [31:0] turned;
    turned = {16'd0, run} << first;
    return turned[15:0] | turned[31:16];
  endfunction

  // row preparation
  logic [6:0]  row_reach;
  logic [6:0]  data_reach;
  logic        prepare_take;

  assign row_reach  = {3'd0, row_start[3:0]} + row_width - 7'd1;
  assign data_reach = {3'd0, row_start[3:0]} + row_pairs - 7'd1;

  // prepared row, held while its one or two chunks of sixteen words are issued
  logic        prepared_valid;
  logic        prepared_chunk;
  logic        prepared_two;
  logic [2:0]  prepared_slot;
  logic [3:0]  prepared_first_bank;
  logic [15:0] prepared_first_run;
  logic [15:0] prepared_second_run;
  logic        prepared_push;
  logic [3:0]  prepared_start_lane;
  logic [2:0]  prepared_span;
  logic [4:0]  prepared_stop;
  logic        prepared_has_data;
  logic [2:0]  prepared_data_span;
  logic [4:0]  prepared_data_stop;
  logic [4:0]  prepared_rotation;
  logic        prepared_last;
  logic        prepared_tile_end;
  logic        prepared_clock;
  logic        prepared_done;
  logic        chunk_load;

  assign prepared_done = prepared_chunk == prepared_two;
  assign prepare_take  = row_valid && (!prepared_valid || (chunk_load && prepared_done));
  assign row_take      = prepare_take;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      prepared_valid <= 1'b0;
      prepared_chunk <= 1'b0;
    end else if (prepare_take) begin
      prepared_valid <= 1'b1;
      prepared_chunk <= 1'b0;
    end else if (chunk_load) begin
      prepared_valid <= !prepared_done;
      prepared_chunk <= 1'b1;
    end
  end

  jde_clock_gate u_prepared_gate (
    .clk      (clk),
    .enable   (prepare_take),
    .test_en  (scan_en),
    .gated_clk(prepared_clock)
  );

  always_ff @(posedge prepared_clock) begin
    prepared_two           <= row_pairs > 7'd32;
    prepared_slot          <= row_slot;
    prepared_first_bank    <= row_first_bank;
    for (int bank = 0; bank < 16; bank++) begin
      prepared_first_run[bank]  <= row_pairs > 7'(2 * bank);
      prepared_second_run[bank] <= row_pairs > 7'(2 * bank + 32);
    end
    prepared_push          <= row_width != 7'd0;
    prepared_start_lane    <= row_start[3:0];
    prepared_span          <= row_reach[6:4];
    prepared_stop          <= {1'b0, row_reach[3:0]} + 5'd1;
    prepared_has_data      <= row_pairs != 7'd0;
    prepared_data_span     <= data_reach[6:4];
    prepared_data_stop     <= {1'b0, data_reach[3:0]} + 5'd1;
    prepared_rotation      <= {row_first_bank, 1'b0} - row_start;
    prepared_last          <= row_last;
    prepared_tile_end      <= row_tile_end;
  end

  // chunk waiting for room in the bank queues
  logic        chunk_valid;
  logic [15:0] chunk_write;
  logic        chunk_upper;
  logic [3:0]  chunk_first_bank;
  logic [2:0]  chunk_slot;
  logic        chunk_push;
  logic        chunk_tile_end;
  logic [3:0]  chunk_start_lane;
  logic [2:0]  chunk_span;
  logic [4:0]  chunk_stop;
  logic        chunk_has_data;
  logic [2:0]  chunk_data_span;
  logic [4:0]  chunk_data_stop;
  logic [4:0]  chunk_rotation;
  logic        chunk_last;
  logic        chunk_fire;
  logic        chunk_clock;

  assign chunk_load = prepared_valid && (!chunk_valid || chunk_fire);

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      chunk_valid <= 1'b0;
    end else if (chunk_load) begin
      chunk_valid <= 1'b1;
    end else if (chunk_fire) begin
      chunk_valid <= 1'b0;
    end
  end

  jde_clock_gate u_chunk_gate (
    .clk      (clk),
    .enable   (chunk_load),
    .test_en  (scan_en),
    .gated_clk(chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    chunk_write      <= bank_range(prepared_first_bank, prepared_chunk ? prepared_second_run : prepared_first_run);
    chunk_upper      <= prepared_chunk;
    chunk_first_bank <= prepared_first_bank;
    chunk_slot       <= prepared_slot;
    chunk_push       <= prepared_push && !prepared_chunk;
    chunk_tile_end   <= prepared_tile_end && prepared_done;
    chunk_start_lane <= prepared_start_lane;
    chunk_span       <= prepared_span;
    chunk_stop       <= prepared_stop;
    chunk_has_data   <= prepared_has_data;
    chunk_data_span  <= prepared_data_span;
    chunk_data_stop  <= prepared_data_stop;
    chunk_rotation   <= prepared_rotation;
    chunk_last       <= prepared_last;
  end

  // one queue a bank, shown in entry b, and with 32 entries also in entry b+16 so that a bank
  // the column side leaves free can take a read every cycle
  localparam int BANK_ENTRIES = QUEUE_WORDS / 16;
  localparam int BANK_DEPTH   = 4;
  localparam int BANK_POINTER = $clog2(BANK_DEPTH);

  logic [15:0]                  bank_full;
  logic [QUEUE_WORDS-1:0]       granted;
  logic [15:0]                  oldest_in_slot;
  logic [QUEUE_WORDS-1:0]       entry_shown;
  logic [QUEUE_WORDS-1:0][7:0]  entry_address;

  assign chunk_fire = chunk_valid && (chunk_write & bank_full) == 16'd0 && (!chunk_push || build_room);

  // grants are taken only in backward jobs, and none can come in the first cycle of one
  logic backward;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      backward <= 1'b0;
    end else begin
      backward <= job_backward;
    end
  end

  assign granted = backward ? entry_granted : '0;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [BANK_DEPTH-1:0][7:0] addresses;
    logic [BANK_POINTER-1:0]    write_pointer;
    logic [BANK_POINTER-1:0]    read_pointer;
    logic [BANK_POINTER:0]      count;
    logic                       push;
    logic                       pop;
    logic [3:0]                 low_word;
    logic [7:0]                 oldest;
    logic [2:0]                 next_slot;
    logic [2:0]                 oldest_slot;
    logic                       bank_clock;

    // word address in this bank
    assign low_word  = 4'(bank) - chunk_first_bank;
    assign push      = chunk_fire && chunk_write[bank];
    assign oldest    = addresses[read_pointer];
    assign next_slot = addresses[BANK_POINTER'(read_pointer + 1'b1)][7:5];

    // every word has left when the job ends, so a bank queue needs no clear at the start
    always_ff @(posedge clk) begin
      if (!reset_n) begin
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
        count <= count + (BANK_POINTER+1)'(push) - (BANK_POINTER+1)'(pop);
      end
    end

    jde_clock_gate u_bank_gate (
      .clk      (clk),
      .enable   (push),
      .test_en  (scan_en),
      .gated_clk(bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      addresses[write_pointer] <= {chunk_slot, chunk_upper, low_word};
    end

    assign bank_full[bank] = count == (BANK_POINTER+1)'(BANK_DEPTH);

    if (BANK_ENTRIES == 1) begin : g_one
      assign pop                  = granted[bank];
      assign entry_shown[bank]    = count != '0;
      assign entry_address[bank]  = oldest;
      assign bank_address[bank]   = entry_address[bank];
    end else begin : g_two
      logic       oldest_upper;
      logic       oldest_granted;
      logic [7:0] second;

      assign second = addresses[BANK_POINTER'(read_pointer + 1'b1)];

      // the arbiter takes entry b as the older of the two, so the second word is held back
      // while the oldest sits in entry b+16 and has not been granted
      assign oldest_granted           = oldest_upper ? granted[bank+16] : granted[bank];
      assign pop                      = oldest_granted;
      assign entry_address[bank]      = oldest_upper ? second : oldest;
      assign entry_address[bank+16]   = oldest_upper ? oldest : second;
      assign entry_shown[bank]        = oldest_upper ? count > (BANK_POINTER+1)'(1) && oldest_granted : count != '0;
      assign entry_shown[bank+16]     = oldest_upper ? count != '0 : count > (BANK_POINTER+1)'(1);
      assign bank_address[bank]       = grant_entry[bank][4] ? entry_address[bank+16] : entry_address[bank];

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          oldest_upper <= 1'b0;
        end else if (pop) begin
          oldest_upper <= !oldest_upper;
        end
      end

      always @(posedge clk) begin
        if (reset_n && job_backward && grant_jagged[bank]) begin
          assert (grant_entry[bank] == (oldest_upper ? ENTRY_BITS'(bank + 16) : ENTRY_BITS'(bank)))
            else $error("bank %0d granted its second word before the oldest", bank);
        end
      end
    end

    // a granted word stays one more cycle, the word behind it is then the oldest
    assign oldest_slot          = pop ? next_slot : oldest[7:5];
    assign oldest_in_slot[bank] = (pop ? count > (BANK_POINTER+1)'(1) : count != '0) && oldest_slot == tiles_freed[2:0];

    always @(posedge clk) begin
      if (reset_n && pop) begin
        assert (count != '0)
          else $error("bank %0d granted with an empty queue", bank);
      end
      if (reset_n && job_start) begin
        assert (count == '0)
          else $error("bank %0d still holds words at a job start", bank);
      end
    end
  end

  // arbiter view
  always_comb begin
    for (int entry = 0; entry < QUEUE_WORDS; entry++) begin
      queue_valid[entry] = entry_shown[entry] && credit_ok[entry % 16];
    end
  end

  always @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++) begin
      if (reset_n && job_backward && grant_jagged[bank]) begin
        assert (grant_entry[bank][3:0] == 4'(bank))
          else $error("bank %0d granted another bank's entry", bank);
      end
    end
  end

  // rows to the build side
  assign build_push       = chunk_fire && chunk_push;
  assign build_start_lane = chunk_start_lane;
  assign build_span       = chunk_span;
  assign build_stop       = chunk_stop;
  assign build_has_data   = chunk_has_data;
  assign build_data_span  = chunk_data_span;
  assign build_data_stop  = chunk_data_stop;
  assign build_rotation   = chunk_rotation;
  assign build_last       = chunk_last;

  // a bank's words leave in order, so only its oldest word can still hold the freed slot
  logic [5:0] tiles_issued;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      tiles_issued <= '0;
      tiles_freed  <= '0;
    end else begin
      if (chunk_fire && chunk_tile_end) begin
        tiles_issued <= tiles_issued + 6'd1;
      end
      if (finished) begin
        tiles_freed <= job_tiles;
      end else if (tiles_freed < tiles_issued && oldest_in_slot == 16'd0) begin
        tiles_freed <= tiles_freed + 6'd1;
      end
    end
  end

  initial begin
    assert (QUEUE_WORDS == 16 || QUEUE_WORDS == 32)
      else $error("QUEUE_WORDS must be 16 or 32");
  end

endmodule
