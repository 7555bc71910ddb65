`timescale 1ns/1ps

// Forward jobs whose length stream is held back by its source, so that the
// block has taken the jagged beats that it knows of and waits for lengths with
// a row in hand. In the trailing cases every sample after the last row has a
// bad length (taken as length 0), and the length beats after that row's beat
// come only once jag_in has been still for a while: the last row then ends
// inside a beat, and only the stream's length, which comes with those held
// beats, tells that the beat is the stream's last. In the middle cases every
// length is good and a middle length beat is held. A job always ends once its
// input streams have arrived (Chartres-JDE interface, Errors); each job is
// checked to end, beat by beat on tile_out, and in STATUS, ERROR, CUT and the
// beat counters.
module held_lengths_tb;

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

  localparam logic [31:0] DONE = 32'h2;

  localparam int MAX_STREAM = 2048;
  localparam int MAX_CASES  = 64;

  // clk cycles that the block gets to end a job once its last input beat has
  // been taken: a whole job of 512 rows of 128 elements takes under 25,000
  localparam int END_CYCLES = 30000;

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

  // cases: samples N, shortest and longest row (random multiples of four
  // between), M, last row (every later sample has length 0, which is bad;
  // -1 when every length is good), first held length beat, the clk cycles
  // that jag_in must stay still before the held beats come, and the clk
  // cycles from the start before jag_in offers its first beat
  int case_count;
  int case_samples [MAX_CASES];
  int case_shortest [MAX_CASES];
  int case_longest [MAX_CASES];
  int case_max [MAX_CASES];
  int case_last_row [MAX_CASES];
  int case_held_beat [MAX_CASES];
  int case_still [MAX_CASES];
  int case_jag_delay [MAX_CASES];
  int cases_dropped;

  // outcome
  int errors;
  int jobs;
  int job_number;
  int unended;
  int waits;

  jde_reference model;
  logic [63:0]  length_random;

  // stimulus of the running job
  logic [255:0] length_beats [MAX_STREAM / 8];
  logic [511:0] stream_beats [MAX_STREAM];
  int           length_count;
  int           stream_count;
  int           held_beat;
  int           still_cycles;
  int           jag_delay;

  // ports by index: 0 len_in, 1 jag_in, 2 tile_out, 3 grad_out
  localparam int PORTS = 4;
  localparam int LEN_PORT = 0;
  localparam int JAG_PORT = 1;
  localparam int TILE_PORT = 2;
  localparam int GRAD_OUT_PORT = 3;

  bit forward_window;
  bit source_enable;
  bit released;
  int jag_still;
  int source_next [2];
  int port_beats [PORTS];
  int expected_out;
  int cycle;
  int release_cycle;
  int start_cycle;
  int taken_at_release;
  int last_input_cycle;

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
      $error("held lengths bench failed: %0d errors, %0d jobs did not end", errors, unended);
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
  // after it; sinks are always ready. Length beats from the held one on are
  // offered once jag_in has taken a beat and then none for still_cycles
  initial begin
    cycle = 0;
    forever begin
      bit fire [PORTS];
      @(posedge clk);
      cycle++;
      fire[LEN_PORT] = len_in_tvalid === 1'b1 && len_in_tready === 1'b1;
      fire[JAG_PORT] = jag_in_tvalid === 1'b1 && jag_in_tready === 1'b1;
      fire[TILE_PORT] = tile_out_tvalid === 1'b1 && tile_out_tready === 1'b1;
      fire[GRAD_OUT_PORT] = grad_out_tvalid === 1'b1 && grad_out_tready === 1'b1;

      if (rst_n === 1'b1) begin
        if ($isunknown({len_in_tready, jag_in_tready, grad_in_tready, tile_out_tvalid, grad_out_tvalid}))
          fail("a handshake output of the core is unknown");
        if (tile_out_tvalid === 1'b1 && !forward_window)
          fail("tile_out_tvalid is high with no job running");
        if (grad_out_tvalid === 1'b1)
          fail("grad_out_tvalid is high in a forward job");
      end

      if (fire[TILE_PORT] && forward_window)
        check_output(tile_out_tdata, tile_out_tlast, port_beats[TILE_PORT]);
      for (int port = 0; port < PORTS; port++)
        if (fire[port])
          port_beats[port]++;

      for (int port = 0; port < 2; port++)
        if (fire[port]) begin
          if (!source_enable || source_next[port] >= (port == LEN_PORT ? length_count : stream_count))
            fail($sformatf("%0s took a beat that was not offered", port == LEN_PORT ? "len_in" : "jag_in"));
          source_next[port]++;
          last_input_cycle = cycle;
        end

      if (source_enable && !released) begin
        jag_still = fire[JAG_PORT] ? 0 : jag_still + 1;
        if (source_next[JAG_PORT] > 0 && jag_still >= still_cycles) begin
          released = 1'b1;
          release_cycle = cycle;
          taken_at_release = source_next[JAG_PORT];
          if (source_next[LEN_PORT] < held_beat)
            fail($sformatf("job %0d: len_in took %0d of the %0d beats before the held one", job_number,
                           source_next[LEN_PORT], held_beat));
        end
      end
      #(clock_skew);
      drive_sources();
    end
  end

  function automatic void drive_sources();
    bit length_on;
    bit jagged_on;
    length_on = source_enable && source_next[LEN_PORT] < length_count
                && (released || source_next[LEN_PORT] < held_beat);
    jagged_on = source_enable && source_next[JAG_PORT] < stream_count && cycle >= start_cycle + jag_delay;
    len_in_tvalid = length_on;
    len_in_tdata = length_on ? length_beats[source_next[LEN_PORT]] : '0;
    len_in_tlast = length_on && source_next[LEN_PORT] == length_count - 1;
    jag_in_tvalid = jagged_on;
    jag_in_tdata = jagged_on ? stream_beats[source_next[JAG_PORT]] : '0;
    jag_in_tlast = jagged_on && source_next[JAG_PORT] == stream_count - 1;
  endfunction

  function automatic void check_output(logic [511:0] data, logic last, int beat);
    if (beat >= expected_out) begin
      fail($sformatf("job %0d: tile_out beat %0d beyond the %0d expected", job_number, beat, expected_out));
      return;
    end
    if (last !== model.output_last[beat])
      fail($sformatf("job %0d: tile_out beat %0d has tlast %0b, expected %0b", job_number, beat, last,
                     model.output_last[beat]));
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
      fail($sformatf("job %0d: tile_out beat %0d has %0d wrong elements, first %0d: 0x%04h, expected 0x%04h",
                     job_number, beat, wrong, first, data[16 * first +: 16],
                     model.output_data[beat][16 * first +: 16]));
    end
  endfunction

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

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("job %0d: %0s reads 0x%08h, expected 0x%08h", job_number, what, value, expected));
  endtask

  // a core reset, after a job that did not end
  task automatic core_reset();
    @(posedge clk);
    #(clock_period * 0.37);
    rst_n = 1'b0;
    forward_window = 1'b0;
    model.core_reset();
    repeat (40) @(posedge clk);
    #(clock_period * 0.61);
    rst_n = 1'b1;
    repeat (30) @(posedge reg_clk);
  endtask

  // stimulus and reference of a job
  function automatic void build_job(int index);
    int offset;
    offset = 7919 * job_number + 1;
    model.clear_job();
    model.backward = 1'b0;
    model.samples = case_samples[index];
    model.max_length = case_max[index];
    model.check_start();
    for (int i = 0; i < MAX_SAMPLES; i++)
      model.lengths[i] = i < case_samples[index]
                         && (case_last_row[index] < 0 || i <= case_last_row[index])
                         ? 32'(random_length(case_shortest[index], case_longest[index])) : '0;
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
    model.expect_job();
    expected_out = model.output_data.size();
    held_beat = case_held_beat[index];
    still_cycles = case_still[index];
    jag_delay = case_jag_delay[index];
  endfunction

  // one job, from the descriptor to its checked end
  task automatic run_job(input int index);
    int deadline;
    bit ended;
    string name;
    logic [31:0] status;
    job_number++;
    jobs++;
    build_job(index);
    name = $sformatf("N %0d L %0d to %0d M %0d, %0s, length beats from %0d of %0d held until jag_in is still for %0d cycles%0s",
                     case_samples[index], case_shortest[index], case_longest[index], case_max[index],
                     case_last_row[index] < 0 ? "every length good"
                       : $sformatf("last row %0d, later lengths 0", case_last_row[index]),
                     held_beat, length_count, still_cycles,
                     jag_delay > 0 ? $sformatf(", jag_in from cycle %0d", jag_delay) : "");
    if (model.refused)
      abort_run($sformatf("case %0d (%0s) would be refused, error bits 0x%03h", index + 1, name, model.errors));
    if (held_beat < 1 || held_beat >= length_count)
      abort_run($sformatf("case %0d (%0s): the held beat is not one of beats 1 to %0d", index + 1, name,
                          length_count - 1));
    if (stream_count > MAX_STREAM)
      abort_run($sformatf("case %0d (%0s): %0d jagged beats, more than %0d", index + 1, name, stream_count,
                          MAX_STREAM));

    register_write(DESCRIPTOR_ADDRESS, model.descriptor());

    @(posedge clk);
    for (int port = 0; port < PORTS; port++)
      port_beats[port] = 0;
    for (int port = 0; port < 2; port++)
      source_next[port] = 0;
    released = 1'b0;
    jag_still = 0;
    release_cycle = -1;
    taken_at_release = 0;
    last_input_cycle = cycle;
    source_enable = 1'b1;
    forward_window = 1'b1;
    start_cycle = cycle;

    register_write(CONTROL_ADDRESS, 32'h1);

    // every input beat, each within END_CYCLES of the one before
    while ((source_next[LEN_PORT] < length_count || source_next[JAG_PORT] < stream_count)
           && cycle < last_input_cycle + END_CYCLES)
      @(posedge clk);
    if (released)
      waits++;

    // then every output beat and the end in STATUS
    deadline = cycle + END_CYCLES;
    while (port_beats[TILE_PORT] < expected_out && cycle < deadline)
      @(posedge clk);
    status = 32'h1;
    while (status[0] !== 1'b0 && cycle < deadline)
      register_read(STATUS_ADDRESS, status);
    ended = status[0] === 1'b0;

    if (!ended) begin
      unended++;
      fail($sformatf("job %0d did not end: %0s; len_in %0d of %0d beats taken, jag_in %0d of %0d, tile_out %0d of %0d sent, %0d cycles after the last input beat, jag_in_tready %0b",
                     job_number, name, source_next[LEN_PORT], length_count, source_next[JAG_PORT], stream_count,
                     port_beats[TILE_PORT], expected_out, cycle - last_input_cycle, jag_in_tready));
      source_enable = 1'b0;
      drive_sources();
      core_reset();
      $display("CASE %0d of %0d: %0s: did not end", index + 1, case_count, name);
      return;
    end

    if (status !== DONE)
      fail($sformatf("job %0d: STATUS reads 0x%08h at the end, expected DONE (0x00000002)", job_number, status));
    expect_register(ERROR_ADDRESS, {23'd0, model.errors}, "ERROR");
    expect_register(CUT_ADDRESS, model.cut, "CUT");
    expect_register(BEATS_IN_ADDRESS, 32'(model.beats_in), "BEATS_IN");
    expect_register(BEATS_OUT_ADDRESS, 32'(expected_out), "BEATS_OUT");

    // nothing more may come out
    repeat (20) @(posedge clk);
    forward_window = 1'b0;
    source_enable = 1'b0;
    if (port_beats[TILE_PORT] != expected_out)
      fail($sformatf("job %0d: %0d tile_out beats, expected %0d", job_number, port_beats[TILE_PORT], expected_out));
    if (source_next[JAG_PORT] != stream_count || source_next[LEN_PORT] != length_count)
      fail($sformatf("job %0d: %0d len_in and %0d jag_in beats taken, expected %0d and %0d", job_number,
                     source_next[LEN_PORT], source_next[JAG_PORT], length_count, stream_count));
    model.job_ended();
    $display("CASE %0d of %0d: %0s: %0d of %0d jag_in beats taken before the release, %0d tile_out beats, ERROR 0x%03h, ended %0d cycles after the last input beat",
             index + 1, case_count, name, taken_at_release, stream_count, expected_out, model.errors, cycle - last_input_cycle);
  endtask

  function automatic void add_case(int samples, int shortest, int longest, int max_length, int last_row,
                                   int held, int still, int delay);
    if (case_count == MAX_CASES) begin
      cases_dropped++;
      return;
    end
    case_samples[case_count] = samples;
    case_shortest[case_count] = shortest;
    case_longest[case_count] = longest;
    case_max[case_count] = max_length;
    case_last_row[case_count] = last_row;
    case_held_beat[case_count] = held;
    case_still[case_count] = still;
    case_jag_delay[case_count] = delay;
    case_count++;
  endfunction

  // case list "N:shortest:longest:M:last:held:still:delay", comma-separated
  function automatic bit parse_cases(string text);
    int value [8];
    int field;
    int number;
    bit digits;
    case_count = 0;
    field = 0;
    number = 0;
    digits = 1'b0;
    for (int position = 0; position <= text.len(); position++) begin
      byte character;
      character = position < text.len() ? text[position] : ",";
      if (character >= "0" && character <= "9") begin
        number = 10 * number + (character - "0");
        digits = 1'b1;
      end else if (character == "-" && !digits && number == 0) begin
        number = -1;
        digits = 1'b1;
      end else if (character == ":" || character == ",") begin
        if (!digits || field > 7)
          return 1'b0;
        value[field] = number;
        field++;
        number = 0;
        digits = 1'b0;
        if (character == ",") begin
          if (field != 8)
            return 1'b0;
          add_case(value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]);
          field = 0;
        end
      end else
        return 1'b0;
    end
    return case_count > 0;
  endfunction

  function automatic void plan_cases();
    case_count = 0;
    // every length good, a middle length beat held: the block waits for the
    // next row in the middle of the stream. In the first job jag_in begins
    // late, so that the block's row queue fills before any row ends
    add_case(32, 128, 128, 128, -1, 2, 64, 64);
    add_case(64, 20, 124, 128, -1, 3, 64, 0);
    add_case(96, 16, 128, 96, -1, 6, 64, 0);
    // the last row begins a tile, or lies a few rows into it, and ends inside
    // a beat; the samples after it fill the rest of its length beat and the
    // held ones
    for (int tile = 1; tile <= 3; tile++)
      for (int row = 0; row < 4; row++)
        add_case(16 * tile + 24, 20, 124, 128, 16 * tile + 2 * row, (16 * tile + 2 * row) / 8 + 1, 64, 0);
    // rows of one length: with 64 elements the last row ends on a beat's
    // edge, with 36 inside a beat
    add_case(64, 64, 64, 64, 32, 5, 64, 0);
    add_case(64, 36, 36, 64, 48, 7, 64, 0);
  endfunction

  // main sequence
  initial begin
    string cases_text;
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
    waits = 0;
    lanes = 0;
    length_count = 0;
    stream_count = 0;
    expected_out = 0;
    held_beat = 0;
    still_cycles = 0;
    jag_delay = 0;
    start_cycle = 0;
    forward_window = 1'b0;
    source_enable = 1'b0;
    released = 1'b0;
    for (int port = 0; port < 2; port++)
      source_next[port] = 0;
    for (int port = 0; port < PORTS; port++)
      port_beats[port] = 0;
    length_random = 64'h2545_F491_4F6C_DD1D;
    model = new();

    clk = 1'b0;
    reg_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 0.938;
    register_period = 4.0;
    clock_skew = clock_period * 0.1;
    register_skew = register_period * 0.1;
    cases_dropped = 0;
    if ($value$plusargs("cases=%s", cases_text)) begin
      if (!parse_cases(cases_text))
        abort_run($sformatf("cannot read the case list '%0s' (N:shortest:longest:M:last:held:still:delay, comma-separated)",
                            cases_text));
    end else
      plan_cases();
    $display("held_lengths_tb: clk %0.3f ns, reg_clk %0.3f ns, %0d cases", clock_period, register_period,
             case_count);
    if (cases_dropped != 0)
      abort_run($sformatf("%0d cases beyond the %0d that the bench holds", cases_dropped, MAX_CASES));
    if (!(clock_period > 0.05 && clock_period < 1000.0))
      abort_run($sformatf("clk period %0.3f ns is out of range", clock_period));

    fork
      forever #(clock_period / 2.0) clk = ~clk;
      begin
        #(1.317);
        forever #(register_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    // watchdog on simulated time, beside the limit of each job
    fork
      begin
        #(10000.0 + case_count * (3.0 * END_CYCLES * clock_period + 20000.0));
        abort_run("watchdog: the run took too long in simulated time");
      end
    join_none

    repeat (12) @(posedge clk);
    repeat (3) @(posedge reg_clk);
    #(clock_period * 0.3);
    rst_n = 1'b1;
    #(register_period * 0.55);
    reg_rst_n = 1'b1;
    repeat (30) @(posedge reg_clk);

    begin
      logic [31:0] identity;
      register_read(ID_ADDRESS, identity);
      if (identity[31:8] !== 24'h4A44_01 || (identity[7:0] !== 8'h08 && identity[7:0] !== 8'h10))
        abort_run($sformatf("ID reads 0x%08h, expected 0x4a440108 or 0x4a440110", identity));
      lanes = identity[7:0] == 8'h08 ? 8 : 16;
      model.lanes = lanes;
      $display("ID 0x%08h, %0d lanes", identity, lanes);
    end

    for (int index = 0; index < case_count; index++)
      run_job(index);
    if (waits != case_count)
      fail($sformatf("the length source held its beats in %0d of %0d jobs", waits, case_count));

    finish_run();
  end

endmodule
