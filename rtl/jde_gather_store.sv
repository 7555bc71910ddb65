module jde_gather_store #(
  parameter int DEPTH        = 4,
  parameter int BANK_ENTRIES = 1,
  localparam int WORDS = DEPTH + 1
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  input  logic                          job_start,
  input  logic                          job_backward,

  input  logic [15:0]                   grant_jagged,
  input  logic [15:0][63:0]             bank_read_data,
  output logic [15:0]                   credit_ok,

  input  logic                          pop_enable,
  input  logic [15:0][1:0]              pop_count,
  output logic [15:0]                   stored_one,
  output logic [15:0]                   stored_two,
  output logic [15:0][WORDS-1:0]        select_first,
  output logic [15:0][WORDS-1:0]        select_second,
  output logic [15:0][WORDS-1:0][63:0]  stored_data
);

  // a granted read reaches the bank's capture register three cycles after its grant
  logic [15:0] granted;
  logic [15:0] returning_2;
  logic [15:0] returning_3;

  // grants are taken only in backward jobs, and none can come in the first cycle of one
  logic backward;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      backward <= 1'b0;
    end else begin
      backward <= job_backward;
    end
  end

  assign granted = backward ? grant_jagged : 16'd0;

  // every read has returned and every word has left when the job ends, so the store needs no
  // clear at the start
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      returning_2 <= '0;
      returning_3 <= '0;
    end else begin
      returning_2 <= granted;
      returning_3 <= returning_2;
    end
  end

  // oldest and second oldest word
  function automatic logic [WORDS-1:0] oldest_select(input logic stored, input logic newest,
                                                      input logic [DEPTH-1:0] pointer);
    if (stored) begin
      return {1'b0, pointer};
    end
    return {newest, DEPTH'(0)};
  endfunction

  function automatic logic [WORDS-1:0] second_select(input logic [1:0] stored, input logic newest,
                                                      input logic [DEPTH-1:0] pointer);
    if (stored[1]) begin
      return {1'b0, pointer[DEPTH-2:0], pointer[DEPTH-1]};
    end else if (stored[0]) begin
      return {newest, DEPTH'(0)};
    end
    return '0;
  endfunction

  // the capture register holds a bank's newest word until the next read returns and serves as
  // its last slot, and a word is copied into a store slot only when a newer one will replace it
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [DEPTH-1:0] write_pointer;
    logic [DEPTH-1:0] read_pointer;
    // thermometer counts, bit i set when more than i words are held
    logic [DEPTH-1:0] stored;
    logic             held;
    logic [WORDS-1:0] credit;
    logic             save;

    // next state with the planned pops and without them, chosen late by pop_enable
    logic             from_held;
    logic [DEPTH-1:0] popped_pointer;
    logic [DEPTH-1:0] stored_popped;
    logic [DEPTH-1:0] stored_kept;
    logic             held_popped;
    logic             held_kept;
    logic             save_popped;
    logic             save_kept;
    logic [WORDS-1:0] credit_kept;
    logic [WORDS-1:0] credit_popped;

    always_comb begin
      case (pop_count[bank])
        2'd1: begin
          from_held      = !stored[0];
          popped_pointer = stored[0] ? {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]} : read_pointer;
          stored_popped  = stored >> 1;
        end
        2'd2: begin
          from_held      = !stored[1];
          popped_pointer = stored[1] ? {read_pointer[DEPTH-3:0], read_pointer[DEPTH-1:DEPTH-2]}
                         : {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
          stored_popped  = stored >> 2;
        end
        default: begin
          from_held      = 1'b0;
          popped_pointer = read_pointer;
          stored_popped  = stored;
        end
      endcase
      save_popped = returning_3[bank] && held && !from_held;
      save_kept   = returning_3[bank] && held;
      held_popped = returning_3[bank] || (held && !from_held);
      held_kept   = returning_3[bank] || held;
      if (save_popped) begin
        stored_popped = {stored_popped[DEPTH-2:0], 1'b1};
      end
      stored_kept   = save_kept ? {stored[DEPTH-2:0], 1'b1} : stored;
      credit_kept   = granted[bank] ? credit >> 1 : credit;
      case (pop_count[bank])
        2'd1:    credit_popped = {credit_kept[WORDS-2:0], 1'b1};
        2'd2:    credit_popped = {credit_kept[WORDS-3:0], 2'b11};
        default: credit_popped = credit_kept;
      endcase
    end

    assign save = pop_enable ? save_popped : save_kept;

    // the grant seen now is not yet counted, and with two entries a bank the other entry
    // may be granted at the next edge as well
    assign credit_ok[bank] = credit[1] || (credit[0] && (BANK_ENTRIES == 1 || !granted[bank]));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer       <= DEPTH'(1);
        read_pointer        <= DEPTH'(1);
        stored              <= '0;
        held                <= 1'b0;
        credit              <= '1;
        stored_one[bank]    <= 1'b0;
        stored_two[bank]    <= 1'b0;
        select_first[bank]  <= '0;
        select_second[bank] <= '0;
      end else begin
        if (save) begin
          write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
        end
        if (pop_enable) begin
          read_pointer        <= popped_pointer;
          stored              <= stored_popped;
          held                <= held_popped;
          credit              <= credit_popped;
          stored_one[bank]    <= stored_popped[0] || held_popped;
          stored_two[bank]    <= stored_popped[1] || (stored_popped[0] && held_popped);
          select_first[bank]  <= oldest_select(stored_popped[0], held_popped, popped_pointer);
          select_second[bank] <= second_select(stored_popped[1:0], held_popped, popped_pointer);
        end else begin
          stored              <= stored_kept;
          held                <= held_kept;
          credit              <= credit_kept;
          stored_one[bank]    <= stored_kept[0] || held_kept;
          stored_two[bank]    <= stored_kept[1] || (stored_kept[0] && held_kept);
          select_first[bank]  <= oldest_select(stored_kept[0], held_kept, read_pointer);
          select_second[bank] <= second_select(stored_kept[1:0], held_kept, read_pointer);
        end
      end
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic slot_clock;
      logic [63:0] word;

      jde_clock_gate u_slot_gate (
        .clk      (clk),
        .enable   (save && write_pointer[slot]),
        .test_en  (scan_en),
        .gated_clk(slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        word <= bank_read_data[bank];
      end

      assign stored_data[bank][slot] = word;
    end

    assign stored_data[bank][DEPTH] = bank_read_data[bank];

    always @(posedge clk) begin
      if (reset_n && job_start) begin
        assert (credit == '1 && stored == '0 && !held && returning_3[bank] == 1'b0)
          else $error("store bank %0d not idle at a job start", bank);
      end
      if (reset_n && !job_start) begin
        assert (!pop_enable || !from_held || held)
          else $error("store bank %0d popped a word it does not hold", bank);
        assert (!pop_enable || pop_count[bank] != 2'd2 || stored[0])
          else $error("store bank %0d popped two words it does not hold", bank);
        assert (!save || !stored[DEPTH-1])
          else $error("store bank %0d overflows", bank);
        assert (credit[0] || !granted[bank])
          else $error("store bank %0d granted a read with no room", bank);
      end
    end
  end

  initial begin
    assert (DEPTH >= 3)
      else $error("the store needs at least three words a bank");
  end

endmodule
