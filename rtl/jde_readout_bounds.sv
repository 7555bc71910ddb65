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

  logic [1:0]            granted_valid;
  logic [1:0]            granted_skip;
  logic [1:0]            granted_equal;
  logic [1:0]            returning_valid;
  logic [1:0]            returning_skip;
  logic [1:0]            returning_equal;
  logic [1:0]            land_valid;
  logic [1:0]            land_skip;
  logic [1:0]            land_equal;
  logic [1:0][7:0]       land_length;
  logic [1:0][6:0]       land_pairs;

  logic [1:0][7:0][6:0]  fill_pairs;
  logic [1:0][3:0]       fill_count;
  logic                  fill_complete;
  logic                  fill_idle;
  logic                  next_load;
  logic                  current_load;

  // samples held by each memory
  assign sample_limit[0] = 9'((job_samples + 10'd1) >> 1);
  assign sample_limit[1] = 9'(job_samples >> 1);

  // start the next tile as the last steps advance, once its lengths are sure to land in an empty fill buffer
  assign fill_idle = ~|fill_count & ~|granted_valid & ~|returning_valid & ~|land_valid;

  assign fetch_start = job_active
                     & ~|(step_active & ~(step_advance & step_last))
                     & (~next_valid | fill_idle)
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
    logic [7:0] start_address;
    logic [9:0] start_sample;
    logic       start_skip;
    logic       start_equal;
    logic [2:0] advance_index;
    logic [7:0] advance_address;
    logic [9:0] advance_sample;
    logic       advance_skip;
    logic       advance_equal;

    assign step_last[memory]    = step_index[memory] == 3'd7;
    assign step_advance[memory] = job_active & step_active[memory] & (step_skip[memory] | read_grant[memory]);
    assign read_enable[memory]  = job_active & step_active[memory] & ~step_skip[memory];

    // both next steps are prepared, the grant picks one
    assign start_address   = {fetch_tile[4:0], 3'd0};
    assign start_sample    = {1'b0, start_address, 1'(memory)};
    assign start_skip      = ({1'b0, start_address} >= sample_limit[memory]) | (cut_valid & (start_sample > cut_sample));
    assign start_equal     = cut_valid & (start_sample == cut_sample);
    assign advance_index   = step_index[memory] + 3'd1;
    assign advance_address = {request_tile, advance_index};
    assign advance_sample  = {1'b0, advance_address, 1'(memory)};
    assign advance_skip    = ({1'b0, advance_address} >= sample_limit[memory]) | (cut_valid & (advance_sample > cut_sample));
    assign advance_equal   = cut_valid & (advance_sample == cut_sample);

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
      if (fetch_start) begin
        step_index[memory]   <= 3'd0;
        read_address[memory] <= start_address;
        step_skip[memory]    <= start_skip;
        step_equal[memory]   <= start_equal;
      end else if (step_advance[memory]) begin
        step_index[memory]   <= advance_index;
        read_address[memory] <= advance_address;
        step_skip[memory]    <= advance_skip;
        step_equal[memory]   <= advance_equal;
      end
    end

    // words return two cycles after the grant
    always_ff @(posedge clk) begin
      if (!reset_n || job_start) begin
        granted_valid[memory] <= 1'b0;
        returning_valid[memory]  <= 1'b0;
        land_valid[memory]  <= 1'b0;
      end else begin
        granted_valid[memory] <= step_advance[memory];
        returning_valid[memory]  <= granted_valid[memory];
        land_valid[memory]  <= returning_valid[memory];
      end
    end

    always_ff @(posedge clk) begin
      granted_skip[memory]  <= step_skip[memory];
      granted_equal[memory] <= step_equal[memory];
      returning_skip[memory]   <= granted_skip[memory];
      returning_equal[memory]  <= granted_equal[memory];
      land_skip[memory]   <= returning_skip[memory];
      land_equal[memory]  <= returning_equal[memory];
    end

    always_ff @(posedge clk) begin
      if (returning_valid[memory] && !returning_skip[memory]) begin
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

    always_ff @(posedge clk) begin
      if (reset_n && returning_valid[memory] && !returning_skip[memory]) begin
        assert (read_valid[memory])
          else $error("bounds word missing on memory %0d", memory);
      end
    end
  end

  // fill, next and current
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
