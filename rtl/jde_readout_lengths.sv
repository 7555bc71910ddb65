module jde_readout_lengths (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              job_start,
  input  logic              job_active,
  input  logic [9:0]        job_samples,
  input  logic [5:0]        job_tiles,
  input  logic [6:0]        tiles_ready,

  input  logic [1:0]        landed_valid,
  input  logic [9:0]        landed_sample,
  input  logic [1:0][6:0]   landed_pairs,
  input  logic [9:0]        samples_landed,
  output logic [5:0]        tiles_fetched,

  input  logic              cut_valid,
  input  logic [9:0]        cut_sample,
  input  logic [7:0]        cut_element,

  input  logic              current_release,
  output logic              current_valid,
  output logic [15:0][6:0]  current_pairs,
  output logic              next_valid,
  output logic [15:0][6:0]  next_pairs
);

  // kept pairs of each sample as the scatter reads its bounds, a tile slot each
  logic [7:0][15:0][6:0] stored_pairs;
  logic [1:0][9:0]       write_sample;

  assign write_sample[0] = landed_sample;
  assign write_sample[1] = landed_sample + 10'd1;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [1:0] hit;
    logic       slot_clock;

    for (genvar port = 0; port < 2; port++) begin : g_port
      assign hit[port] = landed_valid[port] & (write_sample[port][6:4] == 3'(slot));
    end

    jde_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (|hit),
      .test_en  (scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      for (int local_sample = 0; local_sample < 16; local_sample++) begin
        if (hit[0] && write_sample[0][3:0] == 4'(local_sample)) begin
          stored_pairs[slot][local_sample] <= landed_pairs[0];
        end else if (hit[1] && write_sample[1][3:0] == 4'(local_sample)) begin
          stored_pairs[slot][local_sample] <= landed_pairs[1];
        end
      end
    end
  end

  // next tile, cut and padding applied
  logic [5:0]       fetch_tile;
  logic             fetch_start;
  logic             current_load;
  logic [15:0][6:0] fetch_pairs;

  assign current_load = next_valid & (~current_valid | current_release);
  assign fetch_start  = job_active
                      & (~next_valid | current_load)
                      & (fetch_tile < job_tiles)
                      & ({1'b0, fetch_tile} < tiles_ready);

  // a sample the scatter never read has no data: a zero length after the
  // last row, or a sample past the cut
  always_comb begin
    for (int local_sample = 0; local_sample < 16; local_sample++) begin
      logic [9:0] sample;
      logic [6:0] stored;
      sample = {fetch_tile[5:0], 4'(local_sample)};
      stored = stored_pairs[fetch_tile[2:0]][local_sample];
      if (sample >= job_samples || sample >= samples_landed || (cut_valid && sample > cut_sample)) begin
        fetch_pairs[local_sample] = '0;
      end else if (cut_valid && sample == cut_sample && stored > cut_element[7:1]) begin
        fetch_pairs[local_sample] = cut_element[7:1];
      end else begin
        fetch_pairs[local_sample] = stored;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      fetch_tile <= '0;
    end else if (fetch_start) begin
      fetch_tile <= fetch_tile + 6'd1;
    end
  end

  assign tiles_fetched = fetch_tile;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      next_valid    <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      next_valid    <= fetch_start | (next_valid & ~current_load);
      current_valid <= current_load | (current_valid & ~current_release);
    end
  end

  logic next_clock;
  logic current_clock;

  jde_clock_gate u_next_gate (
    .clk      (clk),
    .enable   (fetch_start),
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
    next_pairs <= fetch_pairs;
  end

  always_ff @(posedge current_clock) begin
    current_pairs <= next_pairs;
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset_n && !job_start && job_active) begin
      for (int port = 0; port < 2; port++) begin
        if (landed_valid[port]) begin
          assert (7'(write_sample[port][9:4]) < 7'(fetch_tile) + 7'd8)
            else $error("lengths of sample %0d land over an unread tile", write_sample[port]);
        end
      end
    end
  end

endmodule
