module chartres_jde #(
  parameter int XBAR_LANES  = 8,
  parameter int QUEUE_WORDS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [255:0] len_in_tdata,
  input  logic         len_in_tvalid,
  input  logic         len_in_tlast,
  output logic         len_in_tready,

  input  logic [511:0] jag_in_tdata,
  input  logic         jag_in_tvalid,
  input  logic         jag_in_tlast,
  output logic         jag_in_tready,

  output logic [511:0] grad_out_tdata,
  output logic         grad_out_tvalid,
  output logic         grad_out_tlast,
  input  logic         grad_out_tready,

  output logic [511:0] tile_out_tdata,
  output logic         tile_out_tvalid,
  output logic         tile_out_tlast,
  input  logic         tile_out_tready,

  input  logic [511:0] grad_in_tdata,
  input  logic         grad_in_tvalid,
  input  logic         grad_in_tlast,
  output logic         grad_in_tready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int ENTRY_BITS = $clog2(QUEUE_WORDS);

  // resets
  logic core_reset_n;
  logic register_reset_n;

  jde_reset_sync u_core_reset_sync (
    .clk          (clk),
    .async_reset_n(rst_n),
    .reset_n      (core_reset_n)
  );

  jde_reset_sync u_register_reset_sync (
    .clk          (reg_clk),
    .async_reset_n(reg_rst_n),
    .reset_n      (register_reset_n)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // register port and crossings
  logic        start_request;
  logic [9:0]  request_samples;
  logic [7:0]  request_max_length;
  logic        request_backward;
  logic        start_acknowledge;
  logic        done_request;
  logic [7:0]  done_errors;
  logic [31:0] done_cut;
  logic        done_acknowledge;
  logic        core_alive;
  logic        alive_acknowledge;
  logic        core_busy;
  logic        counter_request;
  logic [1:0]  counter_select;
  logic        counter_acknowledge;
  logic [31:0] counter_value;

  jde_regs #(
    .XBAR_LANES(XBAR_LANES)
  ) u_regs (
    .reg_clk            (reg_clk),
    .register_reset_n   (register_reset_n),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .clk                (clk),
    .start_request      (start_request),
    .request_samples    (request_samples),
    .request_max_length (request_max_length),
    .request_backward   (request_backward),
    .start_acknowledge  (start_acknowledge),
    .done_request       (done_request),
    .done_errors        (done_errors),
    .done_cut           (done_cut),
    .done_acknowledge   (done_acknowledge),
    .core_alive         (core_alive),
    .alive_acknowledge  (alive_acknowledge),
    .core_busy          (core_busy),
    .counter_request    (counter_request),
    .counter_select     (counter_select),
    .counter_acknowledge(counter_acknowledge),
    .counter_value      (counter_value)
  );

  // job control
  logic        job_start;
  logic        job_forward;
  logic        job_backward;
  logic [9:0]  job_samples;
  logic [7:0]  job_max_length;
  logic [5:0]  job_words;
  logic [5:0]  job_tiles;
  logic [3:0]  job_skew;

  logic        lengths_done;
  logic [15:0] total_pairs;
  logic [9:0]  bounds_count;
  logic        error_length_bad;
  logic        error_length_early;
  logic        error_length_late;

  logic        scatter_done;
  logic [5:0]  scatter_tiles_done;
  logic        forward_cut_valid;
  logic [9:0]  forward_cut_sample;
  logic [7:0]  forward_cut_element;
  logic        scatter_error_early;
  logic        scatter_error_late;
  logic        scatter_beat;
  logic        scatter_stall;

  logic [5:0]  readout_tiles_freed;
  logic [5:0]  readout_tiles_sent;
  logic        readout_beat;

  logic        gradient_done;
  logic [5:0]  gradient_tiles_done;
  logic        backward_cut_valid;
  logic [4:0]  backward_cut_tile;
  logic [5:0]  backward_cut_beat;
  logic        gradient_error_early;
  logic        gradient_error_late;
  logic        gradient_beat;
  logic        gradient_stall;

  logic        gather_done;
  logic [5:0]  gather_tiles_freed;
  logic        gather_beat;

  jde_ctrl #(
    .XBAR_LANES(XBAR_LANES)
  ) u_ctrl (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .start_request       (start_request),
    .request_samples     (request_samples),
    .request_max_length  (request_max_length),
    .request_backward    (request_backward),
    .start_acknowledge   (start_acknowledge),
    .done_request        (done_request),
    .done_errors         (done_errors),
    .done_cut            (done_cut),
    .done_acknowledge    (done_acknowledge),
    .core_alive          (core_alive),
    .alive_acknowledge   (alive_acknowledge),
    .core_busy           (core_busy),
    .counter_request     (counter_request),
    .counter_select      (counter_select),
    .counter_acknowledge (counter_acknowledge),
    .counter_value       (counter_value),
    .job_start           (job_start),
    .job_forward         (job_forward),
    .job_backward        (job_backward),
    .job_samples         (job_samples),
    .job_max_length      (job_max_length),
    .job_words           (job_words),
    .job_tiles           (job_tiles),
    .job_skew            (job_skew),
    .lengths_done        (lengths_done),
    .error_length_bad    (error_length_bad),
    .error_length_early  (error_length_early),
    .error_length_late   (error_length_late),
    .scatter_done        (scatter_done),
    .forward_cut_valid   (forward_cut_valid),
    .forward_cut_sample  (forward_cut_sample),
    .forward_cut_element (forward_cut_element),
    .scatter_error_early (scatter_error_early),
    .scatter_error_late  (scatter_error_late),
    .scatter_beat        (scatter_beat),
    .scatter_stall       (scatter_stall),
    .readout_tiles_sent  (readout_tiles_sent),
    .readout_beat        (readout_beat),
    .gradient_done       (gradient_done),
    .backward_cut_valid  (backward_cut_valid),
    .backward_cut_tile   (backward_cut_tile),
    .backward_cut_beat   (backward_cut_beat),
    .gradient_error_early(gradient_error_early),
    .gradient_error_late (gradient_error_late),
    .gradient_beat       (gradient_beat),
    .gradient_stall      (gradient_stall),
    .gather_done         (gather_done),
    .gather_beat         (gather_beat)
  );

  // datapath clock: the units without memories run on a clock that passes
  // from a job's acceptance until the core is idle again, throughout a core
  // reset so that their synchronous resets take effect, while an input drops
  // the rest of a stream after its job (tready high), and while an output
  // beat waits (tvalid high); with no traffic the clock stops at this gate
  logic datapath_clk;
  logic datapath_active;

  assign datapath_active = core_busy | ~core_reset_n
                         | jag_in_tready | grad_in_tready
                         | tile_out_tvalid | grad_out_tvalid;

  jde_clock_gate u_datapath_gate (
    .clk      (clk),
    .enable   (datapath_active),
    .test_en  (scan_en),
    .gated_clk(datapath_clk)
  );

  // row-bounds memories
  logic [1:0]       row_read_enable;
  logic [1:0][7:0]  row_read_address;
  logic [1:0]       row_read_valid;
  logic [1:0]       column_read_enable;
  logic [1:0][7:0]  column_read_address;
  logic [1:0]       column_read_grant;
  logic [1:0]       column_read_valid;
  logic [1:0][29:0] bounds_data;

  logic [1:0]       scatter_read_enable;
  logic [1:0][7:0]  scatter_read_address;
  logic [1:0]       gather_read_enable;
  logic [1:0][7:0]  gather_read_address;
  logic [1:0]       gradient_read_enable;
  logic [1:0][7:0]  gradient_read_address;

  // the readout takes its lengths from the scatter's reads, so only the
  // gradient write uses the column port
  assign row_read_enable     = scatter_read_enable | gather_read_enable;
  assign row_read_address    = job_backward ? gather_read_address : scatter_read_address;
  assign column_read_enable  = gradient_read_enable;
  assign column_read_address = gradient_read_address;

  // lengths of the scatter's reads, for the readout
  logic [1:0]       landed_valid;
  logic [9:0]       landed_sample;
  logic [1:0][6:0]  landed_pairs;
  logic [9:0]       samples_landed;
  logic [5:0]       readout_tiles_fetched;

  jde_offset #(
    .XBAR_LANES(XBAR_LANES)
  ) u_offset (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .len_in_tdata       (len_in_tdata),
    .len_in_tvalid      (len_in_tvalid),
    .len_in_tlast       (len_in_tlast),
    .len_in_tready      (len_in_tready),
    .job_start          (job_start),
    .job_forward        (job_forward),
    .job_samples        (job_samples),
    .job_max_length     (job_max_length),
    .lengths_done       (lengths_done),
    .total_pairs        (total_pairs),
    .bounds_count       (bounds_count),
    .error_length_bad   (error_length_bad),
    .error_length_early (error_length_early),
    .error_length_late  (error_length_late),
    .row_read_enable    (row_read_enable),
    .row_read_address   (row_read_address),
    .row_read_valid     (row_read_valid),
    .column_read_enable (column_read_enable),
    .column_read_address(column_read_address),
    .column_read_grant  (column_read_grant),
    .column_read_valid  (column_read_valid),
    .bounds_data        (bounds_data)
  );

  // bank arbitration
  logic [QUEUE_WORDS-1:0]            scatter_queue_valid;
  logic [QUEUE_WORDS-1:0]            gather_queue_valid;
  logic                              readout_column_request;
  logic [15:0]                       readout_column_mask;
  logic [7:0]                        readout_column_address;
  logic                              gradient_column_request;
  logic [15:0]                       gradient_column_mask;
  logic [7:0]                        gradient_column_address;

  logic [15:0]                       grant_column;
  logic [7:0]                        grant_column_address;
  logic [15:0]                       grant_jagged;
  logic [15:0][ENTRY_BITS-1:0]       grant_entry;
  logic [QUEUE_WORDS-1:0]            entry_granted;

  logic [15:0][63:0]                 column_write_data;
  logic [15:0][7:0]                  scatter_address;
  logic [15:0][63:0]                 scatter_write_data;
  logic [15:0][7:0]                  gather_address;
  logic [15:0][63:0]                 bank_read_data;

  jde_arbiter #(
    .QUEUE_WORDS(QUEUE_WORDS)
  ) u_arbiter (
    .clk                 (datapath_clk),
    .reset_n             (core_reset_n),
    .column_request      (readout_column_request | gradient_column_request),
    .column_mask         (job_backward ? gradient_column_mask : readout_column_mask),
    .column_address      (job_backward ? gradient_column_address : readout_column_address),
    .queue_valid         (job_backward ? gather_queue_valid : scatter_queue_valid),
    .grant_column        (grant_column),
    .grant_column_address(grant_column_address),
    .grant_jagged        (grant_jagged),
    .grant_entry         (grant_entry),
    .entry_granted       (entry_granted)
  );

  jde_bank_array u_bank_array (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .forward             (~job_backward),
    .grant_column        (grant_column),
    .grant_column_address(grant_column_address),
    .grant_jagged        (grant_jagged),
    .column_write_data   (column_write_data),
    .jagged_address      (job_backward ? gather_address : scatter_address),
    .jagged_write_data   (scatter_write_data),
    .bank_read_data      (bank_read_data)
  );

  // forward direction
  jde_scatter #(
    .XBAR_LANES (XBAR_LANES),
    .QUEUE_WORDS(QUEUE_WORDS)
  ) u_scatter (
    .clk                (datapath_clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .jag_in_tdata       (jag_in_tdata),
    .jag_in_tvalid      (jag_in_tvalid),
    .jag_in_tlast       (jag_in_tlast),
    .jag_in_tready      (jag_in_tready),
    .job_start          (job_start),
    .job_forward        (job_forward),
    .job_samples        (job_samples),
    .job_max_length     (job_max_length),
    .job_tiles          (job_tiles),
    .job_skew           (job_skew),
    .tiles_fetched      (readout_tiles_fetched),
    .lengths_done       (lengths_done),
    .total_pairs        (total_pairs),
    .bounds_count       (bounds_count),
    .read_enable        (scatter_read_enable),
    .read_address       (scatter_read_address),
    .read_valid         (row_read_valid),
    .bounds_data        (bounds_data),
    .queue_valid        (scatter_queue_valid),
    .grant_jagged       (grant_jagged),
    .grant_entry        (grant_entry),
    .entry_granted      (entry_granted),
    .bank_address       (scatter_address),
    .bank_write_data    (scatter_write_data),
    .tiles_freed        (readout_tiles_freed),
    .tiles_done         (scatter_tiles_done),
    .landed_valid       (landed_valid),
    .landed_sample      (landed_sample),
    .landed_pairs       (landed_pairs),
    .samples_landed     (samples_landed),
    .done               (scatter_done),
    .cut_valid          (forward_cut_valid),
    .cut_sample         (forward_cut_sample),
    .cut_element        (forward_cut_element),
    .error_early        (scatter_error_early),
    .error_late         (scatter_error_late),
    .beat_taken         (scatter_beat),
    .stall_cycle        (scatter_stall)
  );

  jde_readout u_readout (
    .clk                (datapath_clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .tile_out_tdata     (tile_out_tdata),
    .tile_out_tvalid    (tile_out_tvalid),
    .tile_out_tlast     (tile_out_tlast),
    .tile_out_tready    (tile_out_tready),
    .job_start          (job_start),
    .job_forward        (job_forward),
    .job_samples        (job_samples),
    .job_max_length     (job_max_length),
    .job_words          (job_words),
    .job_tiles          (job_tiles),
    .job_skew           (job_skew),
    .landed_valid       (landed_valid),
    .landed_sample      (landed_sample),
    .landed_pairs       (landed_pairs),
    .samples_landed     (samples_landed),
    .tiles_fetched      (readout_tiles_fetched),
    .cut_valid          (forward_cut_valid),
    .cut_sample         (forward_cut_sample),
    .cut_element        (forward_cut_element),
    .column_request     (readout_column_request),
    .column_mask        (readout_column_mask),
    .column_address     (readout_column_address),
    .bank_read_data     (bank_read_data),
    .tiles_done         (scatter_tiles_done),
    .tiles_freed        (readout_tiles_freed),
    .tiles_sent         (readout_tiles_sent),
    .beat_sent          (readout_beat)
  );

  // backward direction
  jde_grad_write u_grad_write (
    .clk                (datapath_clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .grad_in_tdata      (grad_in_tdata),
    .grad_in_tvalid     (grad_in_tvalid),
    .grad_in_tlast      (grad_in_tlast),
    .grad_in_tready     (grad_in_tready),
    .job_start          (job_start),
    .job_backward       (job_backward),
    .job_samples        (job_samples),
    .job_max_length     (job_max_length),
    .job_words          (job_words),
    .job_tiles          (job_tiles),
    .job_skew           (job_skew),
    .read_enable        (gradient_read_enable),
    .read_address       (gradient_read_address),
    .read_grant         (column_read_grant),
    .read_valid         (column_read_valid),
    .bounds_data        (bounds_data),
    .column_request     (gradient_column_request),
    .column_mask        (gradient_column_mask),
    .column_address     (gradient_column_address),
    .column_write_data  (column_write_data),
    .tiles_freed        (gather_tiles_freed),
    .tiles_done         (gradient_tiles_done),
    .done               (gradient_done),
    .cut_valid          (backward_cut_valid),
    .cut_tile           (backward_cut_tile),
    .cut_beat           (backward_cut_beat),
    .error_early        (gradient_error_early),
    .error_late         (gradient_error_late),
    .beat_taken         (gradient_beat),
    .stall_cycle        (gradient_stall)
  );

  jde_gather #(
    .XBAR_LANES (XBAR_LANES),
    .QUEUE_WORDS(QUEUE_WORDS)
  ) u_gather (
    .clk                (datapath_clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .grad_out_tdata     (grad_out_tdata),
    .grad_out_tvalid    (grad_out_tvalid),
    .grad_out_tlast     (grad_out_tlast),
    .grad_out_tready    (grad_out_tready),
    .job_start          (job_start),
    .job_backward       (job_backward),
    .job_samples        (job_samples),
    .job_max_length     (job_max_length),
    .job_tiles          (job_tiles),
    .job_skew           (job_skew),
    .read_enable        (gather_read_enable),
    .read_address       (gather_read_address),
    .read_valid         (row_read_valid),
    .bounds_data        (bounds_data),
    .cut_valid          (backward_cut_valid),
    .cut_tile           (backward_cut_tile),
    .cut_beat           (backward_cut_beat),
    .queue_valid        (gather_queue_valid),
    .grant_jagged       (grant_jagged),
    .grant_entry        (grant_entry),
    .entry_granted      (entry_granted),
    .bank_address       (gather_address),
    .bank_read_data     (bank_read_data),
    .tiles_done         (gradient_tiles_done),
    .tiles_freed        (gather_tiles_freed),
    .done               (gather_done),
    .beat_sent          (gather_beat)
  );

endmodule
