module jde_scatter_bounds #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             job_start,
  input  logic             active,
  input  logic [9:0]       job_samples,
  input  logic [9:0]       bounds_count,
  input  logic [5:0]       tiles_fetched,

  output logic [1:0]       read_enable,
  output logic [1:0][7:0]  read_address,
  input  logic [1:0]       read_valid,
  input  logic [1:0][29:0] bounds_data,

  input  logic [1:0]       pop,
  output logic [3:0]       row_valid,
  output logic [3:0][8:0]  row_end,
  output logic [3:0][8:0]  row_kept_end,
  output logic [3:0][9:0]  row_sample,
  output logic [11:0]      known_beats,
  output logic [5:0]       examined_tile,

  output logic [1:0]       landed_valid,
  output logic [9:0]       landed_sample,
  output logic [1:0][6:0]  landed_pairs,
  output logic [9:0]       samples_landed
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [8:0] row_end;
    logic [8:0] kept_end;
    logic [9:0] sample;
  } row_t;

  logic [9:0]            next_sample;
  logic [9:0]            second_sample;
  logic [COUNT_BITS-1:0] row_count;
  logic [1:0]            waiting_count;
  logic [9:0]            waiting_sample;
  logic [1:0]            arriving_count;
  logic [9:0]            arriving_sample;
  logic [1:0]            landing_count;
  logic [9:0]            landing_sample;
  logic [1:0][29:0]      landing_word;
  logic [9:0]            examined;
  logic [COUNT_BITS+1:0] credit;
  logic                  issue_first;
  logic                  issue_second;
  logic [1:0]            issue_count;

  // prefetch two samples a cycle, one from each memory. The readout keeps the
  // kept lengths of eight tiles from these reads, so a sample is read only once
  // the readout has taken the tile eight before it
  logic [6:0] tile_limit;

  assign second_sample = next_sample + 10'd1;
  assign tile_limit    = 7'(tiles_fetched) + 7'd8;
  assign credit = (COUNT_BITS+2)'(DEPTH) - (COUNT_BITS+2)'(row_count) - (COUNT_BITS+2)'(waiting_count)
                - (COUNT_BITS+2)'(arriving_count) - (COUNT_BITS+2)'(landing_count);

  assign issue_first  = active && (next_sample < job_samples) && (bounds_count > next_sample)
                        && (7'(next_sample[9:4]) < tile_limit) && (credit != '0);
  assign issue_second = issue_first && (second_sample < job_samples)
                        && (bounds_count > second_sample) && (7'(second_sample[9:4]) < tile_limit)
                        && (credit > (COUNT_BITS+2)'(1));
  assign issue_count  = {1'b0, issue_first} + {1'b0, issue_second};

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      read_enable[memory]  = (issue_first && next_sample[0] == memory[0])
                             || (issue_second && second_sample[0] == memory[0]);
      read_address[memory] = (next_sample[0] == memory[0]) ? next_sample[8:1] : second_sample[8:1];
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      next_sample    <= '0;
      waiting_count  <= '0;
      arriving_count <= '0;
    end else begin
      next_sample    <= next_sample + 10'(issue_count);
      waiting_count  <= issue_count;
      arriving_count <= waiting_count;
    end
  end

  always_ff @(posedge clk) begin
    waiting_sample  <= next_sample;
    arriving_sample <= waiting_sample;
  end

  // landing register ahead of the row filter
  logic landing_clock;

  jde_clock_gate u_landing_gate (
    .clk      (clk),
    .enable   (arriving_count != 2'd0),
    .test_en  (scan_en),
    .gated_clk(landing_clock)
  );

  always_ff @(posedge landing_clock) begin
    landing_sample  <= arriving_sample;
    landing_word[0] <= bounds_data[arriving_sample[0]];
    landing_word[1] <= bounds_data[~arriving_sample[0]];
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      landing_count <= '0;
    end else begin
      landing_count <= arriving_count;
    end
  end

  // drop rows of width 0
  logic [1:0] keep;
  row_t [1:0] landed;
  row_t [1:0] pushed;
  logic [1:0] push_count;
  logic [1:0][15:0] landed_end;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      keep[slot]                = (landing_count > 2'(slot)) && (landing_word[slot][14:8] != 7'd0);
      landed[slot].row_end      = landing_word[slot][23:15] + 9'(landing_word[slot][14:8]);
      landed[slot].kept_end     = landing_word[slot][23:15] + 9'(landing_word[slot][7:1]);
      landed[slot].sample       = landing_sample + 10'(slot);
      landed_end[slot]          = 16'(landing_word[slot][29:15]) + 16'(landing_word[slot][14:8]);
    end
    push_count = {1'b0, keep[0]} + {1'b0, keep[1]};
    pushed[0]  = keep[0] ? landed[0] : landed[1];
    pushed[1]  = landed[1];
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      known_beats <= '0;
      examined    <= '0;
    end else begin
      if (keep[1]) begin
        known_beats <= 12'((landed_end[1] + 16'd15) >> 4);
      end else if (keep[0]) begin
        known_beats <= 12'((landed_end[0] + 16'd15) >> 4);
      end
      examined <= examined + 10'(landing_count);
    end
  end

  // row queue, head always at entry 0
  row_t [DEPTH-1:0]      rows;
  row_t [DEPTH-1:0]      rows_next;
  logic [COUNT_BITS-1:0] count_after_pop;
  logic                  rows_clock;

  assign count_after_pop = row_count - COUNT_BITS'(pop);

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      // rows are at least eight pairs wide, so a pass frees at most two
      if (pop[1]) begin
        rows_next[entry] = (entry + 2 < DEPTH) ? rows[(entry + 2) % DEPTH] : rows[entry];
      end else if (pop[0]) begin
        rows_next[entry] = (entry + 1 < DEPTH) ? rows[(entry + 1) % DEPTH] : rows[entry];
      end else begin
        rows_next[entry] = rows[entry];
      end
      if (push_count != 2'd0 && COUNT_BITS'(entry) == count_after_pop) begin
        rows_next[entry] = pushed[0];
      end
      if (push_count == 2'd2 && COUNT_BITS'(entry) == count_after_pop + COUNT_BITS'(1)) begin
        rows_next[entry] = pushed[1];
      end
    end
  end

  jde_clock_gate u_rows_gate (
    .clk      (clk),
    .enable   (pop != 2'd0 || push_count != 2'd0),
    .test_en  (scan_en),
    .gated_clk(rows_clock)
  );

  always_ff @(posedge rows_clock) begin
    rows <= rows_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      row_count <= '0;
    end else begin
      row_count <= count_after_pop + COUNT_BITS'(push_count);
    end
  end

  assign examined_tile  = examined[9:4];
  assign samples_landed = examined;
  assign landed_valid   = {landing_count == 2'd2, landing_count != 2'd0};
  assign landed_sample  = landing_sample;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      landed_pairs[slot] = landing_word[slot][7:1];
    end
  end

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      row_valid[row]    = row_count > COUNT_BITS'(row);
      row_end[row]      = rows[row].row_end;
      row_kept_end[row] = rows[row].kept_end;
      row_sample[row]   = rows[row].sample;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset_n && !job_start) begin
      assert (pop != 2'd3)
        else $error("bounds: pass frees three rows");
      assert (COUNT_BITS'(pop) <= row_count)
        else $error("bounds: pop of %0d rows with %0d held", pop, row_count);
      assert (count_after_pop + COUNT_BITS'(push_count) <= COUNT_BITS'(DEPTH))
        else $error("bounds: row queue overflow");
      if (arriving_count != 2'd0) begin
        assert (read_valid[arriving_sample[0]])
          else $error("bounds: no read data for sample %0d", arriving_sample);
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (keep[slot]) begin
          assert (landing_word[slot][14:8] >= 7'd8 && landing_word[slot][14:8] <= 7'd64
                  && landing_word[slot][7:0] >= 8'd16
                  && landing_word[slot][7:1] <= landing_word[slot][14:8]
                  && !landing_word[slot][0])
            else $error("bounds: sample %0d has bounds word %h", landed[slot].sample,
                        landing_word[slot]);
        end
      end
    end
  end

endmodule
