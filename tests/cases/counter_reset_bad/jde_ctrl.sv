module jde_ctrl #(
  parameter int XBAR_LANES = 16
) (
  input  logic        clk,
  input  logic        reset_n,

  // register port crossings, levels already synchronised
  input  logic        start_request,
  input  logic [9:0]  request_samples,
  input  logic [7:0]  request_max_length,
  input  logic        request_backward,
  output logic        start_acknowledge,
  output logic        done_request,
  output logic [7:0]  done_errors,
  output logic [31:0] done_cut,
  input  logic        done_acknowledge,
  output logic        core_alive,
  input  logic        alive_acknowledge,
  output logic        core_busy,
  input  logic        counter_request,
  input  logic [1:0]  counter_select,
  output logic        counter_acknowledge,
  output logic [31:0] counter_value,

  // job
  output logic        job_start,
  output logic        job_forward,
  output logic        job_backward,
  output logic [9:0]  job_samples,
  output logic [7:0]  job_max_length,
  output logic [5:0]  job_words,
  output logic [5:0]  job_tiles,
  output logic [3:0]  job_skew,

  // unit status
  input  logic        lengths_done,
  input  logic        error_length_bad,
  input  logic        error_length_early,
  input  logic        error_length_late,
  input  logic        scatter_done,
  input  logic        forward_cut_valid,
  input  logic [9:0]  forward_cut_sample,
  input  logic [7:0]  forward_cut_element,
  input  logic        scatter_error_early,
  input  logic        scatter_error_late,
  input  logic        scatter_beat,
  input  logic        scatter_stall,
  input  logic [5:0]  readout_tiles_sent,
  input  logic        readout_beat,
  input  logic        gradient_done,
  input  logic        backward_cut_valid,
  input  logic [4:0]  backward_cut_tile,
  input  logic [5:0]  backward_cut_beat,
  input  logic        gradient_error_early,
  input  logic        gradient_error_late,
  input  logic        gradient_beat,
  input  logic        gradient_stall,
  input  logic        gather_done,
  input  logic        gather_beat
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CHECK,
    STATE_RUN,
    STATE_REPORT,
    STATE_RELEASE
  } state_t;

  state_t state;
  state_t state_next;

  logic request_seen_low;
  logic accept;
  logic descriptor_backward;

  // a request left high by a core reset is never taken, even when its
  // withdrawal is synchronised a cycle later than the alive handshake
  assign accept = (state == STATE_IDLE) & core_alive & request_seen_low & start_request & ~start_acknowledge;

  // descriptor checks
  logic       samples_bad;
  logic       length_bad;
  logic       bounds_missing;
  logic       bounds_differ;
  logic       refuse;
  logic [7:0] refuse_errors;

  logic       bounds_valid;
  logic [9:0] bounds_samples;
  logic [7:0] bounds_max_length;

  assign samples_bad    = (job_samples == 10'd0) | (job_samples > 10'd512);
  assign length_bad     = job_max_length[0]
                        | (job_max_length < 8'd16)
                        | (job_max_length > 8'd128)
                        | ((XBAR_LANES == 8) & job_max_length[1]);
  assign bounds_missing = descriptor_backward & ~bounds_valid;
  assign bounds_differ  = descriptor_backward
                        & ((job_samples != bounds_samples) | (job_max_length != bounds_max_length));
  assign refuse         = samples_bad | length_bad | bounds_missing | bounds_differ;

  always_comb begin
    refuse_errors = 8'd0;
    if (samples_bad || length_bad) begin
      refuse_errors[1] = 1'b1;
    end else if (bounds_missing) begin
      refuse_errors[6] = 1'b1;
    end else if (bounds_differ) begin
      refuse_errors[7] = 1'b1;
    end
  end

  // job geometry
  logic [5:0] words;
  logic [5:0] tiles;

  assign words = job_max_length[7:2] + 6'(job_max_length[1:0] != 2'd0);
  assign tiles = job_samples[9:4] + 6'(job_samples[3:0] != 4'd0);

  // bank skew K, odd, from M (Specification, Bank mapping). Values of 3 mod 4
  // reverse the columns and stand only where M is 2 mod 4, which the 8-lane
  // configuration refuses, so that its column data path needs no reversal
  logic [3:0] skew;

  always_comb begin
    case ({(XBAR_LANES == 16) & job_max_length[1], words[3:0]})
      5'h01:          skew = 4'd1;
      5'h03, 5'h04,
      5'h05, 5'h0a,
      5'h0f, 5'h15,
      5'h16:          skew = 4'd5;
      5'h0c, 5'h0d,
      5'h0e, 5'h1a,
      5'h1c, 5'h1d,
      5'h1e:          skew = 4'd13;
      5'h13, 5'h14:   skew = 4'd3;
      5'h17:          skew = 4'd7;
      5'h1b:          skew = 4'd11;
      5'h1f:          skew = 4'd15;
      default:        skew = 4'd9;
    endcase
  end

  // bit 1 is held low at 8 lanes, so that synthesis drops the reversal
  logic [3:1] skew_held;

  assign job_skew = {skew_held[3:2], (XBAR_LANES == 16) & skew_held[1], 1'b1};

  // job end
  logic        forward_end;
  logic        backward_end;
  logic        job_end;
  logic [7:0]  end_errors;
  logic [31:0] end_cut;

  assign forward_end  = job_forward & lengths_done & scatter_done & (readout_tiles_sent == job_tiles);
  assign backward_end = job_backward & gradient_done & gather_done;
  assign job_end      = forward_end | backward_end;

  always_comb begin
    end_errors = 8'd0;
    end_cut    = 32'd0;
    if (job_forward) begin
      end_errors[0] = error_length_bad;
      end_errors[2] = error_length_early;
      end_errors[3] = error_length_late;
      end_errors[4] = scatter_error_early;
      end_errors[5] = scatter_error_late;
      if (forward_cut_valid) begin
        end_cut = {1'b1, 5'd0, forward_cut_sample, 8'd0, forward_cut_element};
      end
    end else begin
      end_errors[4] = gradient_error_early;
      end_errors[5] = gradient_error_late;
      if (backward_cut_valid) begin
        end_cut = {1'b1, 10'd0, backward_cut_tile, 10'd0, backward_cut_beat};
      end
    end
  end

  // job state
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (accept) begin
          state_next = STATE_CHECK;
        end
      end
      STATE_CHECK: begin
        state_next = refuse ? STATE_REPORT : STATE_RUN;
      end
      STATE_RUN: begin
        if (job_end) begin
          state_next = STATE_REPORT;
        end
      end
      STATE_REPORT: begin
        if (done_acknowledge) begin
          state_next = STATE_RELEASE;
        end
      end
      STATE_RELEASE: begin
        if (!done_acknowledge) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state             <= STATE_IDLE;
      core_busy         <= 1'b0;
      core_alive        <= 1'b0;
      request_seen_low  <= 1'b0;
      start_acknowledge <= 1'b0;
      job_start         <= 1'b0;
      job_forward       <= 1'b0;
      job_backward      <= 1'b0;
      done_request      <= 1'b0;
      bounds_valid      <= 1'b0;
    end else begin
      state             <= state_next;
      core_busy         <= state_next != STATE_IDLE;
      core_alive        <= core_alive | ~alive_acknowledge;
      request_seen_low  <= request_seen_low | ~start_request;
      start_acknowledge <= accept | (start_acknowledge & start_request);
      job_start         <= (state == STATE_CHECK) & ~refuse;

      if (job_start) begin
        job_forward  <= ~descriptor_backward;
        job_backward <= descriptor_backward;
      end else if (job_end) begin
        job_forward  <= 1'b0;
        job_backward <= 1'b0;
      end

      if ((state == STATE_CHECK) || job_end) begin
        done_request <= (state == STATE_CHECK) ? refuse : 1'b1;
      end else if (done_acknowledge) begin
        done_request <= 1'b0;
      end

      if ((state == STATE_CHECK) && !refuse && !descriptor_backward) begin
        bounds_valid <= 1'b0;
      end else if (forward_end) begin
        bounds_valid <= 1'b1;
      end
    end
  end

  // job registers, loaded from the held request bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_samples         <= 10'd0;
      job_max_length      <= 8'd0;
      descriptor_backward <= 1'b0;
      job_words           <= 6'd0;
      job_tiles           <= 6'd0;
      skew_held           <= 3'b100;
      bounds_samples      <= 10'd0;
      bounds_max_length   <= 8'd0;
    end else begin
      if (accept) begin
        job_samples         <= request_samples;
        job_max_length      <= request_max_length;
        descriptor_backward <= request_backward;
      end

      if (state == STATE_CHECK) begin
        job_words <= words;
        job_tiles <= tiles;
        skew_held <= skew[3:1];
      end

      if (forward_end) begin
        bounds_samples    <= job_samples;
        bounds_max_length <= job_max_length;
      end
    end
  end

  // results, held through a core reset so that a capture in flight sees no change
  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      done_errors <= refuse_errors;
      done_cut    <= 32'd0;
    end else if (job_end) begin
      done_errors <= end_errors;
      done_cut    <= end_cut;
    end
  end

  // counters
  logic        count_in;
  logic        count_out;
  logic        count_stall;
  logic [31:0] beats_in;
  logic [31:0] beats_out;
  logic [31:0] stalls;

  // only while the job runs: with the core idle the datapath clock stops and
  // the units' activity flags hold their last value
  assign count_in    = core_busy & ((job_forward & scatter_beat) | (job_backward & gradient_beat));
  assign count_out   = core_busy & ((job_forward & readout_beat) | (job_backward & gather_beat));
  assign count_stall = core_busy & ((job_forward & scatter_stall) | (job_backward & gradient_stall));

  always_ff @(posedge clk) begin
    if (!reset_n || accept) begin
      beats_in  <= 32'd0;
      beats_out <= 32'd0;
      stalls    <= 32'd0;
    end else begin
      if (count_in && (beats_in != 32'hffff_ffff)) begin
        beats_in <= beats_in + 32'd1;
      end
      if (count_out && (beats_out != 32'hffff_ffff)) begin
        beats_out <= beats_out + 32'd1;
      end
      if (count_stall && (stalls != 32'hffff_ffff)) begin
        stalls <= stalls + 32'd1;
      end
    end
  end

  // counter snapshot. A request left high by a core reset is never answered:
  // the register side may capture counter_value from the answer given before
  // the reset, and a second answer would change it under that capture
  logic       counter_pending;
  logic [1:0] counter_selected;
  logic       counter_seen_low;
  logic       counter_answer;

  assign counter_answer = counter_request & ~counter_acknowledge & ~counter_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter_pending     <= 1'b0;
      counter_acknowledge <= 1'b0;
      counter_seen_low    <= 1'b0;
    end else begin
      counter_seen_low <= counter_seen_low | ~counter_request;
      counter_pending  <= counter_answer;
      if (counter_pending) begin
        counter_acknowledge <= 1'b1;
      end else if (!counter_request) begin
        counter_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && counter_pending) begin
      assert (counter_seen_low)
        else $error("counter request answered that was not seen low since the core reset");
    end
  end

  always_ff @(posedge clk) begin
    if (counter_answer) begin
      counter_selected <= counter_select;
    end
    if (counter_pending) begin
      case (counter_selected)
        2'd0:    counter_value <= beats_in;
        2'd1:    counter_value <= beats_out;
        2'd2:    counter_value <= stalls;
        default: counter_value <= 32'd0;
      endcase
    end
  end

endmodule
