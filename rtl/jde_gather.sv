module jde_gather #(
  parameter int XBAR_LANES  = 16,
  parameter int QUEUE_WORDS = 16,
  localparam int ENTRY_BITS = $clog2(QUEUE_WORDS)
) (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,

  output logic [511:0]                     grad_out_tdata,
  output logic                             grad_out_tvalid,
  output logic                             grad_out_tlast,
  input  logic                             grad_out_tready,

  input  logic                             job_start,
  input  logic                             job_backward,
  input  logic [9:0]                       job_samples,
  input  logic [7:0]                       job_max_length,
  input  logic [5:0]                       job_tiles,
  input  logic [3:0]                       job_skew,

  output logic [1:0]                       read_enable,
  output logic [1:0][7:0]                  read_address,
  input  logic [1:0]                       read_valid,
  input  logic [1:0][29:0]                 bounds_data,

  input  logic                             cut_valid,
  input  logic [4:0]                       cut_tile,
  input  logic [5:0]                       cut_beat,

  output logic [QUEUE_WORDS-1:0]           queue_valid,
  input  logic [15:0]                      grant_jagged,
  input  logic [15:0][ENTRY_BITS-1:0]      grant_entry,
  input  logic [QUEUE_WORDS-1:0]           entry_granted,
  output logic [15:0][7:0]                 bank_address,
  input  logic [15:0][63:0]                bank_read_data,

  input  logic [5:0]                       tiles_done,
  output logic [5:0]                       tiles_freed,
  output logic                             done,
  output logic                             beat_sent
);

  localparam int STORE_DEPTH = 3;
  localparam int ROW_DEPTH   = 8;

  logic        finished;
  logic        total_zero;
  logic        reads_idle;

  // bounds reads and row decode
  logic        row_valid;
  logic        row_take;
  logic [4:0]  row_start;
  logic [6:0]  row_width;
  logic [6:0]  row_pairs;
  logic [3:0]  row_first_bank;
  logic [2:0]  row_slot;
  logic        row_last;
  logic        row_tile_end;

  jde_gather_rows #(
    .DEPTH(ROW_DEPTH)
  ) u_rows (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .job_start     (job_start),
    .job_backward  (job_backward),
    .job_samples   (job_samples),
    .job_skew      (job_skew),
    .tiles_done    (tiles_done),
    .cut_valid     (cut_valid),
    .cut_tile      (cut_tile),
    .cut_beat      (cut_beat),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_valid    (read_valid),
    .bounds_data   (bounds_data),
    .stop          (finished),
    .total_zero    (total_zero),
    .reads_idle    (reads_idle),
    .row_valid     (row_valid),
    .row_take      (row_take),
    .row_start     (row_start),
    .row_width     (row_width),
    .row_pairs     (row_pairs),
    .row_first_bank(row_first_bank),
    .row_slot      (row_slot),
    .row_last      (row_last),
    .row_tile_end  (row_tile_end)
  );

  // word reads through the arbiter
  logic        build_push;
  logic        build_room;
  logic [3:0]  build_start_lane;
  logic [2:0]  build_span;
  logic [4:0]  build_stop;
  logic        build_has_data;
  logic [2:0]  build_data_span;
  logic [4:0]  build_data_stop;
  logic [4:0]  build_rotation;
  logic        build_last;
  logic [15:0] credit_ok;

  jde_gather_queue #(
    .QUEUE_WORDS(QUEUE_WORDS)
  ) u_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .job_start       (job_start),
    .job_backward    (job_backward),
    .job_tiles       (job_tiles),
    .row_valid       (row_valid),
    .row_take        (row_take),
    .row_start       (row_start),
    .row_width       (row_width),
    .row_pairs       (row_pairs),
    .row_first_bank  (row_first_bank),
    .row_slot        (row_slot),
    .row_last        (row_last),
    .row_tile_end    (row_tile_end),
    .build_push      (build_push),
    .build_room      (build_room),
    .build_start_lane(build_start_lane),
    .build_span      (build_span),
    .build_stop      (build_stop),
    .build_has_data  (build_has_data),
    .build_data_span (build_data_span),
    .build_data_stop (build_data_stop),
    .build_rotation  (build_rotation),
    .build_last      (build_last),
    .queue_valid     (queue_valid),
    .grant_jagged    (grant_jagged),
    .grant_entry     (grant_entry),
    .entry_granted   (entry_granted),
    .bank_address    (bank_address),
    .credit_ok       (credit_ok),
    .finished        (finished),
    .tiles_freed     (tiles_freed)
  );

  // reorder store, kept by bank
  logic                                pop_enable;
  logic [15:0][1:0]                    pop_count;
  logic [15:0]                         stored_one;
  logic [15:0]                         stored_two;
  logic [15:0][STORE_DEPTH:0]          select_first;
  logic [15:0][STORE_DEPTH:0]          select_second;
  logic [15:0][STORE_DEPTH:0][63:0]    stored_data;

  jde_gather_store #(
    .DEPTH       (STORE_DEPTH),
    .BANK_ENTRIES(QUEUE_WORDS / 16)
  ) u_store (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .job_start     (job_start),
    .job_backward  (job_backward),
    .grant_jagged  (grant_jagged),
    .bank_read_data(bank_read_data),
    .credit_ok     (credit_ok),
    .pop_enable    (pop_enable),
    .pop_count     (pop_count),
    .stored_one    (stored_one),
    .stored_two    (stored_two),
    .select_first  (select_first),
    .select_second (select_second),
    .stored_data   (stored_data)
  );

  // beat assembly and output slice
  jde_gather_build #(
    .XBAR_LANES (XBAR_LANES),
    .STORE_DEPTH(STORE_DEPTH),
    .ROW_DEPTH  (ROW_DEPTH)
  ) u_build (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .job_backward   (job_backward),
    .grad_out_tdata (grad_out_tdata),
    .grad_out_tvalid(grad_out_tvalid),
    .grad_out_tlast (grad_out_tlast),
    .grad_out_tready(grad_out_tready),
    .row_push       (build_push),
    .row_room       (build_room),
    .row_start_lane (build_start_lane),
    .row_span       (build_span),
    .row_stop       (build_stop),
    .row_has_data   (build_has_data),
    .row_data_span  (build_data_span),
    .row_data_stop  (build_data_stop),
    .row_rotation   (build_rotation),
    .row_last       (build_last),
    .stored_one     (stored_one),
    .stored_two     (stored_two),
    .select_first   (select_first),
    .select_second  (select_second),
    .stored_data    (stored_data),
    .pop_enable     (pop_enable),
    .pop_count      (pop_count),
    .total_zero     (total_zero),
    .finished       (finished),
    .beat_sent      (beat_sent)
  );

  // done once the last beat is taken and no bounds read is out
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      done <= 1'b0;
    end else begin
      done <= job_backward && finished && reads_idle;
    end
  end

  always @(posedge clk) begin
    for (int memory = 0; memory < 2; memory++) begin
      if (reset_n && job_backward && read_valid[memory]) begin
        assert (bounds_data[memory][7:0] <= job_max_length)
          else $error("clipped length above the maximum length");
      end
    end
  end

  initial begin
    assert (XBAR_LANES == 16 || XBAR_LANES == 8)
      else $error("XBAR_LANES must be 16 or 8");
  end

endmodule
