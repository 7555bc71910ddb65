module jde_readout_bounds (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              job_start,
  input  logic              job_active,
  input  logic [9:0]        job_samples,
  input  logic [5:0]        job_tiles,
  input  logic [6:0]        tiles_ready,

  output logic [1:0]        read_enable,
  output logic [1:0][7:0]   read_address,
  input  logic [1:0]        read_grant,
  input  logic [1:0]        read_valid,
  input  logic [1:0][29:0]  bounds_data,

  input  logic              cut_valid,
  input  logic [9:0]        cut_sample,
  input  logic [7:0]        cut_element,

  input  logic              current_release,
  output logic              current_valid,
  output logic [15:0][6:0]  current_pairs,
  output logic              next_valid,
  output logic [15:0][6:0]  next_pairs
);

  logic [5:0]            fetch_tile;
  logic [4:0]            request_tile;
  logic                  fetch_start;
  logic [1:0][8:0]       sample_limit;

  logic [1:0]            step_active;
  logic [1:0][2:0]       step_index;
  logic [1:0]            step_skip;
  logic [1:0]            step_equal;
  logic [1:0]            step_advance;
  logic [1:0]            step_last;

  logic [1:0]            early_valid;
  logic [1:0]            early_skip;
  logic [1:0]            early_equal;
  logic [1:0]            late_valid;
  logic [1:0]            late_skip;
  logic [1:0]            late_equal;
  logic [1:0]            land_valid;
  logic [1:0]            land_skip;
  logic [1:0]            land_equal;
  logic [1:0][7:0]       land_length;
  logic [1:0][6:0]       land_pairs;

  logic [1:0][7:0][6:0]  fill_pairs;
  logic [1:0][3:0]       fill_count;
  logic                  fill_complete;
  logic                  next_load;
  logic                  current_load;

  // samples held by each memory
  assign sample_limit[0] = 9'((job_samples + 10'd1) >> 1);
  assign sample_limit[1] = 9'(job_samples >> 1);

  // the next tile starts as the last steps advance
  assign fetch_start = job_active
                     & ~|(step_active & ~(step_advance & step_last))
                     & ~next_valid
                     & (fetch_tile < job_tiles)
                     & ({1'b0, fetch_tile} < tiles_ready);

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      fetch_tile <= '0;
    end else if (fetch_start) begin
      fetch_tile <= fetch_tile + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      request_tile <= fetch_tile[4:0];
    end
  end

  // requests, one memory each
  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    logic [4:0] setup_tile;
    logic [2:0] setup_index;
    logic [7:0] setup_address;
    logic [9:0] setup_sample;
    logic       setup_after;

    assign step_last[memory]    = step_index[memory] == 3'd7;
    assign step_advance[memory] = job_active & step_active[memory] & (step_skip[memory] | read_grant[memory]);
    assign read_enable[memory]  = job_active & step_active[memory] & ~step_skip[memory];

    assign setup_tile    = fetch_start ? fetch_tile[4:0] : request_tile;
    assign setup_index   = fetch_start ? 3'd0 : step_index[memory] + 3'd1;
    assign setup_address = {setup_tile, setup_index};
    assign setup_sample  = {1'b0, setup_tile, setup_index, 1'(memory)};
    assign setup_after   = cut_valid & (setup_sample > cut_sample);

    always_ff @(posedge clk) begin
      if (!reset_n || job_start) begin
        step_active[memory] <= 1'b0;
      end else if (fetch_start) begin
        step_active[memory] <= 1'b1;
      end else if (step_advance[memory] && step_last[memory]) begin
        step_active[memory] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (fetch_start || step_advance[memory]) begin
        step_index[memory]   <= setup_index;
        read_address[memory] <= setup_address;
        step_skip[memory]    <= ({1'b0, setup_address} >= sample_limit[memory]) | setup_after;
        step_equal[memory]   <= cut_valid & (setup_sample == cut_sample);
      end
    end

    // returns two cycles after the grant
    always_ff @(posedge clk) begin
      if (!reset_n || job_start) begin
        early_valid[memory] <= 1'b0;
        late_valid[memory]  <= 1'b0;
        land_valid[memory]  <= 1'b0;
      end else begin
        early_valid[memory] <= step_advance[memory];
        late_valid[memory]  <= early_valid[memory];
        land_valid[memory]  <= late_valid[memory];
      end
    end

    always_ff @(posedge clk) begin
      early_skip[memory]  <= step_skip[memory];
      early_equal[memory] <= step_equal[memory];
      late_skip[memory]   <= early_skip[memory];
      late_equal[memory]  <= early_equal[memory];
      land_skip[memory]   <= late_skip[memory];
      land_equal[memory]  <= late_equal[memory];
    end

    always_ff @(posedge clk) begin
      if (late_valid[memory] && !late_skip[memory]) begin
        land_length[memory] <= bounds_data[memory][7:0];
      end
    end

    // cut and padding limit the kept length
    always_comb begin
      if (land_skip[memory]) begin
        land_pairs[memory] = '0;
      end else if (land_equal[memory] && land_length[memory] > cut_element) begin
        land_pairs[memory] = cut_element[7:1];
      end else begin
        land_pairs[memory] = land_length[memory][7:1];
      end
    end

    logic            fill_clock;
    logic [7:0][6:0] fill_shift;

    jde_clock_gate u_fill_gate (
      .clk      (clk),
      .enable   (land_valid[memory]),
      .test_en  (scan_en),
      .gated_clk(fill_clock)
    );

    always_ff @(posedge fill_clock) begin
      fill_shift <= {land_pairs[memory], fill_shift[7:1]};
    end

    assign fill_pairs[memory] = fill_shift;

    always_ff @(posedge clk) begin
      if (!reset_n || job_start) begin
        fill_count[memory] <= '0;
      end else if (next_load) begin
        fill_count[memory] <= 4'(land_valid[memory]);
      end else begin
        fill_count[memory] <= fill_count[memory] + 4'(land_valid[memory]);
      end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (reset_n && late_valid[memory] && !late_skip[memory]) begin
        assert (read_valid[memory])
          else $error("bounds word missing on memory %0d", memory);
      end
    end
`endif
  end

  // hand-over from fill to next to current
  assign fill_complete = (fill_count[0] == 4'd8) & (fill_count[1] == 4'd8);
  assign current_load  = next_valid & (~current_valid | current_release);
  assign next_load     = fill_complete & (~next_valid | current_load);

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      next_valid    <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      next_valid    <= next_load | (next_valid & ~current_load);
      current_valid <= current_load | (current_valid & ~current_release);
    end
  end

  logic next_clock;
  logic current_clock;

  jde_clock_gate u_next_gate (
    .clk      (clk),
    .enable   (next_load),
    .test_en  (scan_en),
    .gated_clk(next_clock)
  );

  jde_clock_gate u_current_gate (
    .clk      (clk),
    .enable   (current_load),
    .test_en  (scan_en),
    .gated_clk(current_clock)
  );

  always_ff @(posedge next_clock) begin
    for (int index = 0; index < 8; index++) begin
      next_pairs[2 * index]     <= fill_pairs[0][index];
      next_pairs[2 * index + 1] <= fill_pairs[1][index];
    end
  end

  always_ff @(posedge current_clock) begin
    current_pairs <= next_pairs;
  end

endmodule
