module jde_regs #(
  parameter int XBAR_LANES = 16
) (
  input  logic        reg_clk,
  input  logic        register_reset_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side of the crossings
  input  logic        clk,
  output logic        start_request,
  output logic [9:0]  request_samples,
  output logic [7:0]  request_max_length,
  output logic        request_backward,
  input  logic        start_acknowledge,
  input  logic        done_request,
  input  logic [7:0]  done_errors,
  input  logic [31:0] done_cut,
  output logic        done_acknowledge,
  input  logic        core_alive,
  output logic        alive_acknowledge,
  input  logic        core_busy,
  output logic        counter_request,
  output logic [1:0]  counter_select,
  input  logic        counter_acknowledge,
  input  logic [31:0] counter_value
);

  localparam logic [15:0] ADDRESS_ID         = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL    = 16'h0004;
  localparam logic [15:0] ADDRESS_DESCRIPTOR = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS     = 16'h000c;
  localparam logic [15:0] ADDRESS_ERROR      = 16'h0010;
  localparam logic [15:0] ADDRESS_CUT        = 16'h0014;
  localparam logic [15:0] ADDRESS_BEATS_IN   = 16'h0020;
  localparam logic [15:0] ADDRESS_BEATS_OUT  = 16'h0024;
  localparam logic [15:0] ADDRESS_STALLS     = 16'h0028;

  typedef enum logic [1:0] {
    COUNTER_IDLE,
    COUNTER_REST,
    COUNTER_WAIT,
    COUNTER_READY
  } counter_state_t;

  counter_state_t counter_state;

  // levels into the core
  logic start_level;
  logic done_level;
  logic alive_level;
  logic counter_level;

  jde_sync u_start_sync (
    .clk     (clk),
    .async_in(start_level),
    .sync_out(start_request)
  );

  jde_sync u_done_sync (
    .clk     (clk),
    .async_in(done_level),
    .sync_out(done_acknowledge)
  );

  jde_sync u_alive_sync (
    .clk     (clk),
    .async_in(alive_level),
    .sync_out(alive_acknowledge)
  );

  jde_sync u_counter_sync (
    .clk     (clk),
    .async_in(counter_level),
    .sync_out(counter_request)
  );

  // levels from the core
  logic acknowledge_seen;
  logic completion_seen;
  logic alive_seen;
  logic busy_seen;
  logic counter_seen;

  jde_sync u_acknowledge_sync (
    .clk     (reg_clk),
    .async_in(start_acknowledge),
    .sync_out(acknowledge_seen)
  );

  jde_sync u_completion_sync (
    .clk     (reg_clk),
    .async_in(done_request),
    .sync_out(completion_seen)
  );

  jde_sync u_core_alive_sync (
    .clk     (reg_clk),
    .async_in(core_alive),
    .sync_out(alive_seen)
  );

  jde_sync u_busy_sync (
    .clk     (reg_clk),
    .async_in(core_busy),
    .sync_out(busy_seen)
  );

  jde_sync u_counter_acknowledge_sync (
    .clk     (reg_clk),
    .async_in(counter_acknowledge),
    .sync_out(counter_seen)
  );

  // request intake
  logic        request_level;
  logic        armed;
  logic        take;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [9:0]  access_samples;
  logic [7:0]  access_max_length;
  logic        access_backward;

  assign take = request_level & armed;

  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      request_level <= 1'b0;
      armed         <= 1'b1;
      access_valid  <= 1'b0;
    end else begin
      request_level <= reg_req;
      access_valid  <= take;
      if (take) begin
        armed <= 1'b0;
      end else if (!request_level && !access_valid && (counter_state == COUNTER_IDLE)) begin
        armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (take) begin
      access_write      <= reg_we;
      access_address    <= reg_addr;
      access_samples    <= reg_wdata[9:0];
      access_max_length <= reg_wdata[23:16];
      access_backward   <= reg_wdata[31];
    end
  end

  // decode
  logic access_read;
  logic counter_read;
  logic descriptor_write;
  logic start_write;

  assign access_read      = access_valid & ~access_write;
  assign counter_read     = access_read
                          & ((access_address == ADDRESS_BEATS_IN)
                           | (access_address == ADDRESS_BEATS_OUT)
                           | (access_address == ADDRESS_STALLS));
  assign descriptor_write = access_valid & access_write & (access_address == ADDRESS_DESCRIPTOR);
  assign start_write      = access_valid & access_write & (access_address == ADDRESS_CONTROL) & access_samples[0];

  // job status
  logic       job_busy;
  logic       start_pending;
  logic       done_flag;
  logic       abort_flag;
  logic       start_busy_flag;
  logic       result_shown;
  logic       counters_shown;
  logic       resync;
  logic [1:0] settle;
  logic       busy_status;
  logic       start_taken;
  logic       completion_take;
  logic       core_lost;
  logic       core_ready;
  logic       start_raise;

  logic [9:0] descriptor_samples;
  logic [7:0] descriptor_max_length;
  logic       descriptor_backward;

  logic [7:0]  error_capture;
  logic [31:0] cut_capture;

  assign busy_status     = job_busy | resync;
  assign start_taken     = start_write & ~busy_status;
  assign completion_take = completion_seen & ~done_level & job_busy;
  assign core_lost       = alive_level & ~alive_seen;
  assign core_ready      = alive_level & alive_seen;
  assign start_raise     = start_pending & ~start_level & ~acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      job_busy              <= 1'b0;
      start_pending         <= 1'b0;
      start_level           <= 1'b0;
      done_level            <= 1'b0;
      alive_level           <= 1'b0;
      done_flag             <= 1'b0;
      abort_flag            <= 1'b0;
      start_busy_flag       <= 1'b0;
      result_shown          <= 1'b0;
      counters_shown        <= 1'b0;
      resync                <= 1'b1;
      settle                <= 2'd0;
      descriptor_samples    <= 10'd0;
      descriptor_max_length <= 8'd0;
      descriptor_backward   <= 1'b0;
    end else begin
      done_level  <= completion_seen;
      alive_level <= alive_seen;

      // after a register reset the core may still run a job of its own, and
      // one it took from the withdrawn request needs a few cycles to show as busy
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end else if (!busy_seen && !completion_seen && !counter_seen && alive_seen) begin
        resync <= 1'b0;
      end

      if (descriptor_write) begin
        descriptor_samples    <= access_samples;
        descriptor_max_length <= access_max_length;
        descriptor_backward   <= access_backward;
      end

      if (start_write && busy_status) begin
        start_busy_flag <= 1'b1;
      end

      // the core keeps counting a job that a register reset left running
      if (start_taken) begin
        counters_shown <= 1'b1;
      end

      if (start_taken) begin
        done_flag       <= 1'b0;
        abort_flag      <= ~core_ready;
        result_shown    <= 1'b0;
        start_busy_flag <= 1'b0;
        job_busy        <= core_ready;
      end else if (completion_take) begin
        done_flag    <= 1'b1;
        result_shown <= 1'b1;
        job_busy     <= 1'b0;
      end else if (core_lost && job_busy) begin
        abort_flag <= 1'b1;
        job_busy   <= 1'b0;
      end

      if (core_lost) begin
        start_level   <= 1'b0;
        start_pending <= 1'b0;
      end else begin
        if (start_level && acknowledge_seen) begin
          start_level <= 1'b0;
        end else if (start_raise) begin
          start_level <= 1'b1;
        end
        if (start_taken && core_ready) begin
          start_pending <= 1'b1;
        end else if (start_raise) begin
          start_pending <= 1'b0;
        end
      end
    end
  end

  // held while start_request is high
  always_ff @(posedge reg_clk) begin
    if (start_taken) begin
      request_samples    <= descriptor_samples;
      request_max_length <= descriptor_max_length;
      request_backward   <= descriptor_backward;
    end
  end

  // job results, captured when the completion is seen
  always_ff @(posedge reg_clk) begin
    if (completion_take) begin
      error_capture <= done_errors;
      cut_capture   <= done_cut;
    end
  end

  // counter reads
  logic        counter_zero;
  logic [31:0] counter_capture;

  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      counter_state <= COUNTER_IDLE;
      counter_level <= 1'b0;
      counter_zero  <= 1'b0;
    end else begin
      counter_zero <= 1'b0;
      case (counter_state)
        COUNTER_IDLE: begin
          if (counter_read && alive_seen && counters_shown) begin
            counter_state <= counter_seen ? COUNTER_REST : COUNTER_WAIT;
            counter_level <= ~counter_seen;
          end
        end
        COUNTER_REST: begin
          if (!alive_seen) begin
            counter_state <= COUNTER_IDLE;
            counter_zero  <= 1'b1;
          end else if (!counter_seen) begin
            counter_state <= COUNTER_WAIT;
            counter_level <= 1'b1;
          end
        end
        COUNTER_WAIT: begin
          if (counter_seen) begin
            counter_state <= COUNTER_READY;
            counter_level <= 1'b0;
          end else if (!alive_seen) begin
            counter_state <= COUNTER_IDLE;
            counter_level <= 1'b0;
            counter_zero  <= 1'b1;
          end
        end
        COUNTER_READY: begin
          counter_state <= COUNTER_IDLE;
        end
        default: begin
          counter_state <= COUNTER_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (counter_read) begin
      counter_select <= access_address[3:2];
    end
    if ((counter_state == COUNTER_WAIT) && counter_seen) begin
      counter_capture <= counter_value;
    end
  end

  // read data
  logic [31:0] read_value;
  logic        respond;
  logic [31:0] rdata_next;

  always_comb begin
    case (access_address)
      ADDRESS_ID:         read_value = {16'h4a44, 8'h01, 8'(XBAR_LANES)};
      ADDRESS_DESCRIPTOR: read_value = {descriptor_backward, 7'd0, descriptor_max_length, 6'd0, descriptor_samples};
      ADDRESS_STATUS:     read_value = {29'd0, abort_flag, done_flag, busy_status};
      ADDRESS_ERROR:      read_value = {23'd0, start_busy_flag, result_shown ? error_capture : 8'd0};
      ADDRESS_CUT:        read_value = result_shown ? cut_capture : 32'd0;
      default:            read_value = 32'd0;
    endcase
  end

  assign respond = (access_valid & ~(counter_read & alive_seen & counters_shown))
                 | counter_zero
                 | (counter_state == COUNTER_READY);

  always_comb begin
    if (access_read) begin
      rdata_next = read_value;
    end else if (counter_state == COUNTER_READY) begin
      rdata_next = counter_capture;
    end else begin
      rdata_next = 32'd0;
    end
  end

  // port outputs, cleared as soon as the reset is asserted
  jde_handshake_reg u_ack (
    .clk    (reg_clk),
    .reset_n(register_reset_n),
    .d      (respond),
    .q      (reg_ack)
  );

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_rdata
    jde_handshake_reg u_rdata (
      .clk    (reg_clk),
      .reset_n(register_reset_n),
      .d      (rdata_next[bit_index]),
      .q      (reg_rdata[bit_index])
    );
  end

endmodule
