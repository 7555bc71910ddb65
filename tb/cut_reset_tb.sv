`timescale 1ns/1ps

module cut_reset_tb;

  import jde_reference_pkg::*;

  // register map
  localparam logic [15:0] ID_ADDRESS         = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS    = 16'h0004;
  localparam logic [15:0] DESCRIPTOR_ADDRESS = 16'h0008;
  localparam logic [15:0] STATUS_ADDRESS     = 16'h000C;
  localparam logic [15:0] ERROR_ADDRESS      = 16'h0010;
  localparam logic [15:0] CUT_ADDRESS        = 16'h0014;
  localparam logic [15:0] BEATS_IN_ADDRESS   = 16'h0020;
  localparam logic [15:0] BEATS_OUT_ADDRESS  = 16'h0024;

  localparam logic [31:0] DONE  = 32'h2;
  localparam logic [31:0] ABORT = 32'h4;

`ifndef PORTS_ONLY
  // code of the register side's counter read state that follows a capture
  localparam logic [1:0] COUNTER_READY = 2'd3;
`endif

  // reg_clk edges after a counter read's request: the register side raises
  // its counter request on the third and first samples the core's
  // acknowledge on the fourth. The acknowledge rises 3 to 4 clk periods after
  // that request, so this holds for clk periods from 0.5 to 1 ns
  localparam int REQUEST_EDGE     = 3;
  localparam int ACKNOWLEDGE_EDGE = 4;

  localparam int MAX_STREAM   = 2048;
  localparam int CUT_CASES    = 20;
  localparam int READ_CASES   = 16;
  localparam int EXTRA_CYCLES = 20000;

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [255:0] len_in_tdata;
  logic         len_in_tvalid;
  logic         len_in_tlast;
  logic         len_in_tready;
  logic [511:0] jag_in_tdata;
  logic         jag_in_tvalid;
  logic         jag_in_tlast;
  logic         jag_in_tready;
  logic [511:0] grad_out_tdata;
  logic         grad_out_tvalid;
  logic         grad_out_tlast;
  logic         grad_out_tready;
  logic [511:0] tile_out_tdata;
  logic         tile_out_tvalid;
  logic         tile_out_tlast;
  logic         tile_out_tready;
  logic [511:0] grad_in_tdata;
  logic         grad_in_tvalid;
  logic         grad_in_tlast;
  logic         grad_in_tready;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  chartres_jde dut (.*);

  // settings
  real clock_period;
  real register_period;
  real clock_skew;
  real register_skew;
  int  lanes;

  // late cuts: samples, shortest and longest row (random lengths between),
  // M, cut tile and beat
  int cut_samples [CUT_CASES];
  int cut_shortest [CUT_CASES];
  int cut_longest [CUT_CASES];
  int cut_max [CUT_CASES];
  int cut_tile [CUT_CASES];
  int cut_beat [CUT_CASES];

  // counter reads: reset after the register side first sampled the
  // acknowledge, or after it raised its request, with its offset from that
  // reg_clk edge and its width
  bit  read_after_acknowledge [READ_CASES];
  real read_offset [READ_CASES];
  real read_width [READ_CASES];

  // outcome
  int errors;
  int jobs;
  int job_number;
  int unended;

  jde_reference model;
  logic [63:0]  length_random;

  // stimulus of the running job
  logic [255:0] length_beats [MAX_STREAM / 8];
  logic [511:0] stream_beats [MAX_STREAM];
  bit           stream_last [MAX_STREAM];
  logic [511:0] received [MAX_STREAM];
  int           length_count;
  int           stream_count;

  // ports by index: 0 len_in, 1 jag_in, 2 grad_in, 3 tile_out, 4 grad_out
  localparam int PORTS = 5;
  localparam int LEN_PORT = 0;
  localparam int JAG_PORT = 1;
  localparam int GRAD_IN_PORT = 2;
  localparam int TILE_PORT = 3;
  localparam int GRAD_OUT_PORT = 4;

  bit forward_window;
  bit backward_window;
  bit source_enable [3];
  int source_next [3];
  int port_beats [PORTS];
  int expected_out;
  int cycle;

`ifndef PORTS_ONLY
  // counter value at the register side's captures
  real counter_changed;
  real counter_changed_before;
  int  captures;
  real capture_steady;

  // where a counter read's reset fell
  int  register_edges;
  int  level_edge;
  real level_time;
  int  sampled_edge;
  real sampled_time;
`endif

  // checking and ending
  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns: %0s", $realtime, text);
    if (errors == 30)
      $display("further errors are only counted");
  endfunction

  task automatic finish_run();
    $display("CHECKED %0d jobs, %0d errors", jobs, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("cut and reset bench failed: %0d errors, %0d jobs did not end", errors, unended);
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic abort_run(input string text);
    fail(text);
    finish_run();
  endtask

  // distinct element values: an odd multiple of the element's index is a
  // bijection on 16 bits, and the offset moves from job to job
  function automatic logic [15:0] element_value(int index, int offset);
    return 16'(index * 40503 + offset);
  endfunction

  // multiples of four, which both lane counts take
  function automatic int random_length(int shortest, int longest);
    if (shortest == longest)
      return shortest;
    length_random ^= length_random << 13;
    length_random ^= length_random >> 7;
    length_random ^= length_random << 17;
    return shortest + 4 * int'(length_random[47:32] % 16'((longest - shortest) / 4 + 1));
  endfunction

  // streaming ports: handshakes are sampled at the edge, sources move a skew
  // after it; sinks are always ready
  initial begin
    cycle = 0;
    forever begin
      bit fire [PORTS];
      @(posedge clk);
      cycle++;
      fire[LEN_PORT] = len_in_tvalid === 1'b1 && len_in_tready === 1'b1;
      fire[JAG_PORT] = jag_in_tvalid === 1'b1 && jag_in_tready === 1'b1;
      fire[GRAD_IN_PORT] = grad_in_tvalid === 1'b1 && grad_in_tready === 1'b1;
      fire[TILE_PORT] = tile_out_tvalid === 1'b1 && tile_out_tready === 1'b1;
      fire[GRAD_OUT_PORT] = grad_out_tvalid === 1'b1 && grad_out_tready === 1'b1;

      if (rst_n === 1'b1) begin
        if ($isunknown({len_in_tready, jag_in_tready, grad_in_tready, tile_out_tvalid, grad_out_tvalid}))
          fail("a handshake output of the core is unknown");
        if (tile_out_tvalid === 1'b1 && !forward_window)
          fail("tile_out_tvalid is high with no forward job running");
        if (grad_out_tvalid === 1'b1 && !backward_window)
          fail("grad_out_tvalid is high with no backward job running");
      end

      // sinks
      if (fire[TILE_PORT] && forward_window)
        check_output(tile_out_tdata, tile_out_tlast, port_beats[TILE_PORT], "tile_out");
      if (fire[GRAD_OUT_PORT] && backward_window) begin
        check_output(grad_out_tdata, grad_out_tlast, port_beats[GRAD_OUT_PORT], "grad_out");
        if (port_beats[GRAD_OUT_PORT] < MAX_STREAM)
          received[port_beats[GRAD_OUT_PORT]] = grad_out_tdata;
      end
      for (int port = 0; port < PORTS; port++)
        if (fire[port])
          port_beats[port]++;

      // sources
      for (int port = 0; port < 3; port++)
        if (fire[port]) begin
          if (!source_enable[port] || source_next[port] >= (port == LEN_PORT ? length_count : stream_count))
            fail($sformatf("%0s took a beat that was not offered", port == LEN_PORT ? "len_in" :
                           port == JAG_PORT ? "jag_in" : "grad_in"));
          source_next[port]++;
        end
      #(clock_skew);
      drive_sources();
    end
  end

  function automatic void drive_sources();
    bit length_on;
    bit jagged_on;
    bit gradient_on;
    length_on = source_enable[LEN_PORT] && source_next[LEN_PORT] < length_count;
    jagged_on = source_enable[JAG_PORT] && source_next[JAG_PORT] < stream_count;
    gradient_on = source_enable[GRAD_IN_PORT] && source_next[GRAD_IN_PORT] < stream_count;
    len_in_tvalid = length_on;
    len_in_tdata = length_on ? length_beats[source_next[LEN_PORT]] : '0;
    len_in_tlast = length_on && source_next[LEN_PORT] == length_count - 1;
    jag_in_tvalid = jagged_on;
    jag_in_tdata = jagged_on ? stream_beats[source_next[JAG_PORT]] : '0;
    jag_in_tlast = jagged_on && source_next[JAG_PORT] == stream_count - 1;
    grad_in_tvalid = gradient_on;
    grad_in_tdata = gradient_on ? stream_beats[source_next[GRAD_IN_PORT]] : '0;
    grad_in_tlast = gradient_on && stream_last[source_next[GRAD_IN_PORT]];
  endfunction

  function automatic void check_output(logic [511:0] data, logic last, int beat, string port);
    if (beat >= expected_out) begin
      fail($sformatf("job %0d: %0s beat %0d beyond the %0d expected", job_number, port, beat, expected_out));
      return;
    end
    if (last !== model.output_last[beat])
      fail($sformatf("job %0d: %0s beat %0d has tlast %0b, expected %0b", job_number, port, beat,
                     last, model.output_last[beat]));
    if (data !== model.output_data[beat]) begin
      int wrong;
      int first;
      wrong = 0;
      first = -1;
      for (int element = 0; element < 32; element++)
        if (data[16 * element +: 16] !== model.output_data[beat][16 * element +: 16]) begin
          wrong++;
          if (first < 0)
            first = element;
        end
      fail($sformatf("job %0d: %0s beat %0d has %0d wrong elements, first %0d: 0x%04h, expected 0x%04h",
                     job_number, port, beat, wrong, first, data[16 * first +: 16],
                     model.output_data[beat][16 * first +: 16]));
    end
  endfunction

`ifndef PORTS_ONLY
  // counter value as the register side captures it: it has captured at an
  // edge when it shows the answer just after that edge
  always @(dut.u_ctrl.counter_value) begin
    counter_changed_before = counter_changed;
    counter_changed = $realtime;
  end

  initial begin
    captures = 0;
    capture_steady = 0.0;
    counter_changed = 0.0;
    counter_changed_before = 0.0;
    forever begin
      real edge_time;
      real changed;
      @(posedge reg_clk);
      edge_time = $realtime;
      #(0.001);
      if (dut.u_regs.counter_state == COUNTER_READY) begin
        changed = counter_changed <= edge_time ? counter_changed : counter_changed_before;
        capture_steady = edge_time - changed;
        captures++;
        if (capture_steady < clock_period - 0.0005)
          fail($sformatf("counter value changed %0.3f ns before the register side captured it, under one clk period (%0.3f ns)",
                         capture_steady, clock_period));
      end
    end
  end

  // counter request raised and acknowledge first sampled, by reg_clk edge
  initial begin
    register_edges = 0;
    forever begin
      @(posedge reg_clk);
      register_edges++;
    end
  end

  always @(posedge dut.u_regs.counter_level) begin
    level_edge = register_edges;
    level_time = $realtime;
  end

  always @(posedge dut.u_regs.u_counter_acknowledge_sync.first_stage) begin
    sampled_edge = register_edges;
    sampled_time = $realtime;
  end
`endif

  // register port
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    int cycles;
    @(posedge reg_clk);
    #(register_skew);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > 64)
        abort_run($sformatf("no reg_ack for the %0s of address 0x%04h", write ? "write" : "read", address));
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    #(register_skew);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    register_access(1'b1, address, data, value);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what,
                                 input string when);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("%0s: %0s reads 0x%08h, expected 0x%08h", when, what, value, expected));
  endtask

  // resets
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(clock_period * 0.37);
    rst_n = 1'b0;
    forward_window = 1'b0;
    backward_window = 1'b0;
    model.core_reset();
    repeat (cycles) @(posedge clk);
    #(clock_period * 0.61);
    rst_n = 1'b1;
    wait_core_back();
  endtask

  // the core needs a few cycles after its reset before it takes a start
  task automatic wait_core_back();
    repeat (30) @(posedge reg_clk);
  endtask

  // stimulus and reference of a job
  function automatic void build_job(bit backward, int samples, int shortest, int longest, int max_length,
                                    int early_tile, int early_beat);
    int offset;
    offset = 7919 * job_number + 1;
    model.clear_job();
    model.backward = backward;
    model.samples = samples;
    model.max_length = max_length;
    model.check_start();

    if (!backward) begin
      for (int i = 0; i < MAX_SAMPLES; i++)
        model.lengths[i] = i < samples ? 32'(random_length(shortest, longest)) : '0;
      model.make_bounds();
      for (int pair = 0; pair < model.total_pairs; pair++)
        model.pairs[pair] = {element_value(2 * pair + 1, offset), element_value(2 * pair, offset)};
      length_count = model.length_beats();
      for (int beat = 0; beat < length_count; beat++)
        for (int lane = 0; lane < 8; lane++)
          length_beats[beat][32 * lane +: 32] = model.lengths[8 * beat + lane];
      stream_count = model.jagged_beats();
      for (int beat = 0; beat < stream_count; beat++)
        for (int lane = 0; lane < 16; lane++) begin
          int pair;
          pair = 16 * beat + lane;
          stream_beats[beat][32 * lane +: 32] = pair < model.total_pairs ? model.pairs[pair] : 32'hDEAD_BEEF;
        end
    end else begin
      length_count = 0;
      model.gradient_early_tile = early_tile;
      model.gradient_early_beat = early_beat;
      stream_count = early_tile * model.tile_beats() + early_beat + 1;
      for (int beat = 0; beat < model.tiles() * model.tile_beats(); beat++)
        for (int element = 0; element < 32; element++)
          model.gradient[beat][16 * element +: 16] = element_value(32 * beat + element, offset);
      for (int beat = 0; beat < stream_count; beat++) begin
        stream_beats[beat] = model.gradient[beat];
        stream_last[beat] = beat == stream_count - 1 || (beat + 1) % model.tile_beats() == 0;
      end
    end
    model.expect_job();
    expected_out = model.output_data.size();
  endfunction

  // the cut as the interface gives it: in the cut tile each row keeps its
  // positions below 2(k+1), and the later tiles are all zero
  function automatic void check_cut_rows(int tile, int beat);
    int wrong;
    string first;
    wrong = 0;
    first = "";
    for (int i = 16 * tile; i < model.bounds_samples; i++)
      for (int position = 0; position < 2 * model.bounds_width[i]; position++) begin
        int pair;
        logic [15:0] seen;
        logic [15:0] wanted;
        pair = model.bounds_start[i] + position / 2;
        if (pair / 16 >= port_beats[GRAD_OUT_PORT] || pair / 16 >= MAX_STREAM)
          continue;
        seen = received[pair / 16][32 * (pair % 16) + 16 * (position % 2) +: 16];
        wanted = '0;
        if (i / 16 == tile && position < 2 * (beat + 1) && position < model.bounds_clipped[i])
          wanted = stream_beats[tile * model.tile_beats() + position / 2][16 * (16 * (position % 2) + i % 16) +: 16];
        if (seen !== wanted) begin
          if (wrong == 0)
            first = $sformatf("sample %0d element %0d reads 0x%04h, expected 0x%04h", i, position, seen, wanted);
          wrong++;
        end
      end
    if (wrong != 0)
      fail($sformatf("job %0d: %0d elements from the cut on are wrong, first %0s", job_number, wrong, first));
  endfunction

  // one job, from the descriptor to its checked end; returns whether it ended
  task automatic run_job(input bit backward, input int samples, input int shortest, input int longest,
                         input int max_length, input int early_tile, input int early_beat, output bit ended);
    int deadline;
    int start_cycle;
    logic [31:0] status;
    job_number++;
    jobs++;
    build_job(backward, samples, shortest, longest, max_length, early_tile, early_beat);
    if (model.refused)
      abort_run($sformatf("job %0d (%0s N %0d M %0d) would be refused, error bits 0x%03h", job_number,
                          backward ? "backward" : "forward", samples, max_length, model.errors));

    register_write(DESCRIPTOR_ADDRESS, model.descriptor());

    // the sources are valid from before the start to their last beat
    @(posedge clk);
    for (int port = 0; port < PORTS; port++)
      port_beats[port] = 0;
    for (int port = 0; port < 3; port++)
      source_next[port] = 0;
    source_enable[LEN_PORT] = !backward;
    source_enable[JAG_PORT] = !backward;
    source_enable[GRAD_IN_PORT] = backward;
    forward_window = !backward;
    backward_window = backward;
    start_cycle = cycle;

    register_write(CONTROL_ADDRESS, 32'h1);

    // every beat in and out, then the end in STATUS
    deadline = cycle + EXTRA_CYCLES + length_count + stream_count + expected_out;
    while ((source_next[LEN_PORT] < length_count ||
            source_next[backward ? GRAD_IN_PORT : JAG_PORT] < stream_count ||
            port_beats[backward ? GRAD_OUT_PORT : TILE_PORT] < expected_out) && cycle < deadline)
      @(posedge clk);
    status = 32'h1;
    while (status[0] !== 1'b0 && cycle < deadline)
      register_read(STATUS_ADDRESS, status);
    ended = status[0] === 1'b0;

    if (!ended) begin
      unended++;
      fail($sformatf("job %0d did not end: %0s N %0d M %0d, %0d cycles after its start, %0s %0d of %0d beats taken, %0s %0d of %0d sent, %0s_tready %0b",
                     job_number, backward ? "backward" : "forward", samples, max_length, cycle - start_cycle,
                     backward ? "grad_in" : "jag_in", source_next[backward ? GRAD_IN_PORT : JAG_PORT], stream_count,
                     backward ? "grad_out" : "tile_out", port_beats[backward ? GRAD_OUT_PORT : TILE_PORT],
                     expected_out, backward ? "grad_in" : "jag_in", backward ? grad_in_tready : jag_in_tready));

      // a core reset abandons the job
      for (int port = 0; port < 3; port++)
        source_enable[port] = 1'b0;
      drive_sources();
      core_reset(40);
      expect_register(STATUS_ADDRESS, ABORT, "STATUS", $sformatf("job %0d abandoned by a core reset", job_number));
      $display("job %0d abandoned by a core reset", job_number);
      return;
    end

    if (status !== DONE)
      fail($sformatf("job %0d: STATUS reads 0x%08h at the end, expected DONE (0x00000002)", job_number, status));
    expect_register(ERROR_ADDRESS, {23'd0, model.errors}, "ERROR", $sformatf("job %0d", job_number));
    expect_register(CUT_ADDRESS, model.cut, "CUT", $sformatf("job %0d", job_number));
    expect_register(BEATS_IN_ADDRESS, 32'(model.beats_in), "BEATS_IN", $sformatf("job %0d", job_number));
    expect_register(BEATS_OUT_ADDRESS, 32'(expected_out), "BEATS_OUT", $sformatf("job %0d", job_number));

    // nothing more may come out
    repeat (20) @(posedge clk);
    forward_window = 1'b0;
    backward_window = 1'b0;
    for (int port = 0; port < 3; port++)
      source_enable[port] = 1'b0;
    if (port_beats[backward ? GRAD_OUT_PORT : TILE_PORT] != expected_out)
      fail($sformatf("job %0d: %0d output beats, expected %0d", job_number,
                     port_beats[backward ? GRAD_OUT_PORT : TILE_PORT], expected_out));
    if (source_next[backward ? GRAD_IN_PORT : JAG_PORT] != stream_count)
      fail($sformatf("job %0d: %0d input beats taken, expected %0d", job_number,
                     source_next[backward ? GRAD_IN_PORT : JAG_PORT], stream_count));
    if (backward && early_tile >= 0)
      check_cut_rows(early_tile, early_beat);
    model.job_ended();
    $display("job %0d %0s N %0d M %0d: %0d beats in, %0d out, tlast on beat %0d, ERROR 0x%03h, CUT 0x%08h, %0d cycles",
             job_number, backward ? "backward" : "forward", samples, max_length, stream_count, expected_out,
             expected_out - 1, model.errors, model.cut, cycle - start_cycle);
  endtask

  // late cuts
  task automatic cut_case(input int index);
    bit ended;
    string name;
    name = $sformatf("N %0d L %0s M %0d, grad_in ends on beat %0d of tile %0d", cut_samples[index],
                     cut_shortest[index] == cut_longest[index] ? $sformatf("%0d", cut_shortest[index])
                       : $sformatf("%0d to %0d", cut_shortest[index], cut_longest[index]),
                     cut_max[index], cut_beat[index], cut_tile[index]);
    run_job(1'b0, cut_samples[index], cut_shortest[index], cut_longest[index], cut_max[index], -1, 0, ended);
    if (ended)
      run_job(1'b1, cut_samples[index], cut_shortest[index], cut_longest[index], cut_max[index], cut_tile[index],
              cut_beat[index], ended);
    $display("CUT case %0d of %0d: %0s: %0s", index + 1, CUT_CASES, name,
             ended ? $sformatf("ERROR 0x%03h, CUT 0x%08h, %0d grad_out beats", model.errors, model.cut, expected_out)
                   : "did not end");
  endtask

  // a counter read with a core reset on its way back. Once the register side
  // has sampled the acknowledge it captures the count, which the core must
  // not answer again after its reset. A reset before the acknowledge leaves
  // the request unanswered, and the read ends with zero when the register
  // side sees the core restart
  task automatic read_case(input int index);
    bit ended;
    bit read_done;
    bit placed;
    int count;
    int edge_number;
    logic [31:0] value;
    logic [31:0] expected;
    string name;
    string where;
`ifndef PORTS_ONLY
    bit acknowledged;
    int request_edge;
    int raised_edge;
    int first_sampled_edge;
    real reset_after;
    int earlier_captures;
    bit read_captured;
    real read_steady;
`endif
    edge_number = read_after_acknowledge[index] ? ACKNOWLEDGE_EDGE : REQUEST_EDGE;
    name = $sformatf("reset %0.1f ns after reg_clk edge %0d of the request, %0s, %0.1f ns wide", read_offset[index],
                     edge_number, read_after_acknowledge[index] ? "after the acknowledge reached the register side"
                                                               : "before the core's acknowledge",
                     read_width[index]);

    run_job(1'b0, 64, 64, 64, 64, -1, 0, ended);
    if (!ended) begin
      $display("COUNTER read %0d of %0d: %0s: no job", index + 1, READ_CASES, name);
      return;
    end
    count = model.beats_in;
    expected = read_after_acknowledge[index] ? 32'(count) : 32'h0;
    expect_register(BEATS_IN_ADDRESS, 32'(count), "BEATS_IN", $sformatf("job %0d before the read", job_number));

    read_done = 1'b0;
    placed = 1'b0;
`ifndef PORTS_ONLY
    acknowledged = 1'b0;
    raised_edge = 0;
    first_sampled_edge = 0;
    reset_after = 0.0;
    level_time = -1.0;
    sampled_time = -1.0;
    earlier_captures = captures;
`endif
    fork
      begin
        register_read(BEATS_IN_ADDRESS, value);
        read_done = 1'b1;
      end
      begin
        wait (reg_req === 1'b1);
`ifndef PORTS_ONLY
        request_edge = register_edges;
`endif
        repeat (edge_number) @(posedge reg_clk);
        #(read_offset[index]);
        if (!read_done) begin
          placed = 1'b1;
`ifndef PORTS_ONLY
          acknowledged = dut.u_ctrl.counter_acknowledge === 1'b1;
          raised_edge = level_time >= 0.0 ? level_edge - request_edge : 0;
          first_sampled_edge = sampled_time >= 0.0 ? sampled_edge - request_edge : 0;
          reset_after = $realtime - (read_after_acknowledge[index] ? sampled_time : level_time);
`endif
          rst_n = 1'b0;
          #(read_width[index]);
          rst_n = 1'b1;
        end
      end
    join
    if (!placed)
      fail($sformatf("counter read %0d: the read ended before the reset could be placed", index + 1));
    if (value !== expected)
      fail($sformatf("counter read %0d (%0s): BEATS_IN reads 0x%08h, expected 0x%08h", index + 1, name, value,
                     expected));
    where = "";

`ifndef PORTS_ONLY
    // the schedule against the crossing it stands for
    read_steady = capture_steady;
    read_captured = captures > earlier_captures;
    where = $sformatf("; request raised on edge %0d, %0s, reset %0.3f ns after the %0s with the acknowledge %0s, %0s",
                      raised_edge, first_sampled_edge != 0
                        ? $sformatf("acknowledge sampled on edge %0d", first_sampled_edge)
                        : "acknowledge not sampled",
                      reset_after, read_after_acknowledge[index] ? "sample" : "request",
                      acknowledged ? "high" : "low",
                      read_captured ? $sformatf("value steady %0.3f ns at the capture", read_steady) : "no capture");
    if (placed && (raised_edge != REQUEST_EDGE || acknowledged != read_after_acknowledge[index] ||
                   first_sampled_edge != (read_after_acknowledge[index] ? ACKNOWLEDGE_EDGE : 0) ||
                   reset_after < read_offset[index] - 0.0005 || reset_after > read_offset[index] + 0.0005))
      fail($sformatf("counter read %0d: the reset fell off its schedule%0s", index + 1, where));
`endif

    wait_core_back();
    model.core_reset();
    expect_register(STATUS_ADDRESS, DONE, "STATUS", $sformatf("after counter read %0d", index + 1));
    expect_register(BEATS_IN_ADDRESS, 32'h0, "BEATS_IN", $sformatf("after counter read %0d", index + 1));
    $display("COUNTER read %0d of %0d: %0s: BEATS_IN 0x%08h of 0x%08h%0s", index + 1, READ_CASES, name, value,
             count, where);
  endtask

  function automatic void set_cut(int index, int samples, int shortest, int longest, int max_length, int tile,
                                   int beat);
    cut_samples[index] = samples;
    cut_shortest[index] = shortest;
    cut_longest[index] = longest;
    cut_max[index] = max_length;
    cut_tile[index] = tile;
    cut_beat[index] = beat;
  endfunction

  function automatic void plan_cases();
    int index;
    int geometry [8][3];
    geometry = '{'{128, 16, 9}, '{96, 16, 10}, '{64, 16, 11}, '{128, 32, 10}, '{96, 32, 11}, '{128, 64, 14},
                 '{96, 64, 20}, '{128, 96, 25}};
    set_cut(0, 145, 128, 128, 16, 9, 0);
    index = 1;
    for (int row = 0; row < 8; row++)
      for (int beat = 0; beat < 2; beat++) begin
        set_cut(index, 512, geometry[row][0], geometry[row][0], geometry[row][1], geometry[row][2], beat);
        index++;
      end

    // with rows of 16 to 128 the input is not eight tiles ahead of the
    // output by tile 8, so that cut finds its bounds already fetched; rows
    // of 96 to 128 get that far ahead by tile 12
    set_cut(index, 202, 16, 128, 44, 8, 0);
    set_cut(index + 1, 202, 96, 128, 44, 12, 0);

    // control: a cut past the two beats that the input slice holds
    set_cut(index + 2, 145, 128, 128, 16, 9, 2);

    index = 0;
    for (int place = 0; place < 4; place++)
      for (int size = 0; size < 3; size++) begin
        read_after_acknowledge[index] = 1'b1;
        read_offset[index] = place == 0 ? 0.2 : place == 1 ? 1.5 : place == 2 ? 3.0 : 5.0;
        read_width[index] = size == 0 ? 0.5 : size == 1 ? 2.0 : 4.1;
        index++;
      end
    for (int place = 0; place < 2; place++)
      for (int size = 0; size < 2; size++) begin
        read_after_acknowledge[index] = 1'b0;
        read_offset[index] = place == 0 ? 0.2 : 1.5;
        read_width[index] = size == 0 ? 0.5 : 4.1;
        index++;
      end
  endfunction

  // main sequence
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    len_in_tdata = '0;
    len_in_tvalid = 1'b0;
    len_in_tlast = 1'b0;
    jag_in_tdata = '0;
    jag_in_tvalid = 1'b0;
    jag_in_tlast = 1'b0;
    grad_out_tready = 1'b1;
    tile_out_tready = 1'b1;
    grad_in_tdata = '0;
    grad_in_tvalid = 1'b0;
    grad_in_tlast = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    jobs = 0;
    job_number = 0;
    unended = 0;
    lanes = 0;
    length_count = 0;
    stream_count = 0;
    expected_out = 0;
    forward_window = 1'b0;
    backward_window = 1'b0;
    for (int port = 0; port < 3; port++) begin
      source_enable[port] = 1'b0;
      source_next[port] = 0;
    end
    for (int port = 0; port < PORTS; port++)
      port_beats[port] = 0;
    length_random = 64'h9E37_79B9_7F4A_7C15;
    model = new();
    plan_cases();

    clk = 1'b0;
    reg_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 0.938;
    register_period = 4.0;
    clock_skew = clock_period * 0.1;
    register_skew = register_period * 0.1;
    $display("cut_reset_tb: clk %0.3f ns, reg_clk %0.3f ns, %0d cut cases, %0d counter reads",
             clock_period, register_period, CUT_CASES, READ_CASES);
    if (!(clock_period > 0.05 && clock_period < 1000.0))
      abort_run($sformatf("clk period %0.3f ns is out of range", clock_period));
    if (!(clock_period > 0.5 && clock_period < register_period / 4.0))
      abort_run($sformatf("clk period %0.3f ns is outside the counter reads' schedule, 0.5 to %0.3f ns",
                          clock_period, register_period / 4.0));
`ifdef PORTS_ONLY
    $display("ports only: counter resets on their schedule alone");
`endif

    // clocks, with reg_clk at an odd phase to clk
    fork
      forever #(clock_period / 2.0) clk = ~clk;
      begin
        #(1.317);
        forever #(register_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    // watchdog on simulated time, beside the limit of each job: two jobs a
    // case, each under 25000 cycles and 10 us of register traffic
    fork
      begin
        #(10000.0 + (CUT_CASES + READ_CASES) * 2.0 * (25000.0 * clock_period + 10000.0));
        abort_run("watchdog: the run took too long in simulated time");
      end
    join_none

    // both resets, released away from the edges
    repeat (12) @(posedge clk);
    repeat (3) @(posedge reg_clk);
    #(clock_period * 0.3);
    rst_n = 1'b1;
    #(register_period * 0.55);
    reg_rst_n = 1'b1;
    wait_core_back();

    begin
      logic [31:0] identity;
      register_read(ID_ADDRESS, identity);
      if (identity[31:8] !== 24'h4A44_01 || (identity[7:0] !== 8'h08 && identity[7:0] !== 8'h10))
        abort_run($sformatf("ID reads 0x%08h, expected 0x4a440108 or 0x4a440110", identity));
      lanes = identity[7:0] == 8'h08 ? 8 : 16;
      model.lanes = lanes;
      $display("ID 0x%08h, %0d lanes", identity, lanes);
    end

    for (int index = 0; index < CUT_CASES; index++)
      cut_case(index);
    for (int index = 0; index < READ_CASES; index++)
      read_case(index);

    finish_run();
  end

endmodule
