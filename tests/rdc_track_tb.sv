// Track-level runs at the ports of rdc_track, for the edges that the cluster
// masks: cap_valid around an enable and a disable, the first dropout flag
// after an enable, and a window longer than 32,767 samples. The acquisition
// runs take many tones, each from a reset, at the corners of the
// acquisition range.
`timescale 1ns/1ps

module rdc_track_tb #(
  parameter int EQ_TAPS = 8
);

  localparam real PERIOD_NS = 7.5;
  localparam int WATCHDOG_EDGES = 200_000;
  localparam int TONE_EDGES_MAX = 7_000;

  localparam logic [5:0] ADDR_DELAY = 6'd0;
  localparam logic [5:0] ADDR_WINDOW = 6'd1;
  localparam logic [5:0] ADDR_ASPERITY = 6'd2;
  localparam logic [5:0] ADDR_DROPOUT = 6'd3;
  localparam logic [5:0] ADDR_LOOP_SHIFT = 6'd5;
  localparam logic [5:0] ADDR_CAP_SOURCE = 6'd7;
  localparam logic [5:0] ADDR_GAIN = 6'd8;
  localparam logic [5:0] ADDR_BASELINE = 6'd9;
  localparam logic [5:0] ADDR_TAP = 6'd16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        track_enable = 1'b0;
  logic [7:0]  sample_in = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        det_bit;
  logic        det_valid;
  logic        det_erasure;
  logic [1:0]  defect_flag;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic [31:0] cap_data;
  logic        cap_valid;
  logic [7:0]  scan_out;

  rdc_track #(
    .EQ_TAPS (EQ_TAPS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .track_enable (track_enable),
    .sample_in    (sample_in),
    .det_bit      (det_bit),
    .det_valid    (det_valid),
    .det_erasure  (det_erasure),
    .defect_flag  (defect_flag),
    .xtrack_hold  (1'b0),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .cap_data     (cap_data),
    .cap_valid    (cap_valid)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // Edge count and the sample each edge registers
  int unsigned edge_count = 0;
  logic [7:0]  sample_at_edge [int unsigned];
  int          errors = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    sample_at_edge[edge_count + 1] = sample_in;
  end

  // Each acquisition tone adds its own share.
  initial begin
    int tones;
    longint edges;
    edges = WATCHDOG_EDGES;
    if ($value$plusargs("tones=%d", tones)) begin
      edges += longint'(tones) * TONE_EDGES_MAX;
    end
    #(PERIOD_NS * edges);
    $display("watchdog: no end after %0d edges", edges);
    $display("BENCH FAIL");
    $finish;
  end

  // Ports are driven and read at the falling edge, so a value read there is
  // the one after the last rising edge (edge_count).
  task automatic next_edge();
    @(negedge clk);
  endtask

  task automatic wait_edges(input int count);
    repeat (count) next_edge();
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL edge %0d: %s", edge_count, text);
    end
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] data);
    next_edge();
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    next_edge();
    reg_req = 1'b0;
    reg_write = 1'b0;
    wait_edges(3);
  endtask

  // The samples of earlier edges are dropped, so that a run of many resets
  // does not keep them all.
  task automatic core_reset();
    sample_at_edge.delete();
    track_enable = 1'b0;
    rst_n = 1'b0;
    wait_edges(4);
    rst_n = 1'b1;
    wait_edges(4);
  endtask

  // Raises track_enable so that the next rising edge registers it, and
  // returns that edge (a).
  task automatic enable_track(output int unsigned edge_a);
    next_edge();
    track_enable = 1'b1;
    edge_a = edge_count + 1;
  endtask

  task automatic disable_track(output int unsigned edge_d);
    next_edge();
    track_enable = 1'b0;
    edge_d = edge_count + 1;
    wait_edges(8);
  endtask

  function automatic logic [7:0] ramp(input int unsigned at_edge);
    return 8'((at_edge * 7) + 1);
  endfunction

  // cap_valid after an enable

  task automatic test_enable(input logic [1:0] source);
    int unsigned edge_a;
    int unsigned edge_0;
    logic [31:0] expected;

    core_reset();
    write_register(ADDR_CAP_SOURCE, 32'(source));
    enable_track(edge_a);
    edge_0 = edge_a + 3;
    sample_in = ramp(edge_count + 1);
    while (edge_count < edge_a + 40) begin
      next_edge();
      sample_in = ramp(edge_count + 1);
      if (edge_count <= edge_0) begin
        if (cap_valid) begin
          fail($sformatf("source %0d: cap_valid 1 after edge a + %0d, cap_data 0x%08x, before sample 0",
                         source, edge_count - edge_a, cap_data));
        end
      end else if (!cap_valid) begin
        fail($sformatf("source %0d: cap_valid 0 after edge a + %0d", source, edge_count - edge_a));
      end else if (source == 2'd0) begin
        expected = {16'(edge_count - edge_0 - 1), 8'd0, sample_at_edge[edge_count - 1]};
        if (cap_data !== expected) begin
          fail($sformatf("source 0: cap_data 0x%08x after edge a + %0d, expected 0x%08x",
                         cap_data, edge_count - edge_a, expected));
        end
      end
    end
    disable_track(edge_a);
  endtask

  // cap_valid after a disable

  task automatic test_disable(input logic [1:0] source);
    int unsigned edge_a;
    int unsigned edge_0;
    int unsigned edge_d;
    logic [31:0] last_word;

    core_reset();
    write_register(ADDR_CAP_SOURCE, 32'(source));
    enable_track(edge_a);
    edge_0 = edge_a + 3;
    while (edge_count < edge_a + 200) begin
      next_edge();
      sample_in = ramp(edge_count + 1);
    end

    next_edge();
    track_enable = 1'b0;
    edge_d = edge_count + 1;
    last_word = cap_data;
    next_edge();
    sample_in = ramp(edge_count + 1);
    if (source == 2'd0) begin
      last_word = {16'(edge_d - 1 - edge_0), 8'd0, sample_at_edge[edge_d - 1]};
    end
    if (cap_valid && (cap_data !== last_word)) begin
      fail($sformatf("source %0d: cap_valid 1 after the disable edge d with cap_data 0x%08x, the last word is 0x%08x",
                     source, cap_data, last_word));
    end
    repeat (6) begin
      next_edge();
      if (cap_valid) begin
        fail($sformatf("source %0d: cap_valid 1 at edge d + %0d", source, edge_count - edge_d));
      end
    end
  endtask

  // First dropout flag and first asperity flag after an enable

  task automatic test_first_flag(input int flag, input int unsigned expected_edge);
    int unsigned edge_a;
    int unsigned edge_0;
    int unsigned first_edge;

    disable_track(edge_a);
    sample_in = 8'd3;
    enable_track(edge_a);
    edge_0 = edge_a + 3;
    first_edge = 0;
    while (edge_count < edge_0 + 40) begin
      next_edge();
      if (defect_flag[flag] && (first_edge == 0)) begin
        first_edge = edge_count;
      end
    end
    if (first_edge != edge_0 + expected_edge) begin
      fail($sformatf("defect_flag[%0d] first 1 after edge E0 + %0d, expected E0 + %0d",
                     flag, first_edge - edge_0, expected_edge));
    end else begin
      $display("defect_flag[%0d] first 1 after edge E0 + %0d", flag, first_edge - edge_0);
    end
  endtask

  task automatic test_dropout_start();
    core_reset();
    write_register(ADDR_DROPOUT, 32'h0013_000C);
    test_first_flag(1, 22);
    write_register(ADDR_DROPOUT, 32'h0004_000C);
    test_first_flag(1, 7);
    write_register(ADDR_DROPOUT, 32'h0010_0000);
    write_register(ADDR_ASPERITY, 32'h0000_0000);
    test_first_flag(0, 4);
  endtask

  // A dropout of 40,000 samples after 2,000 of PR4 data

  task automatic test_long_window(input int unsigned seed);
    localparam int DATA_SAMPLES = 2_000;
    localparam int DROPOUT_SAMPLES = 40_000;
    int unsigned delay;
    int unsigned lead;
    int unsigned trail;
    int unsigned edge_a;
    int unsigned edge_0;
    int unsigned check_from;
    int unsigned check_to;
    int unsigned index;
    int unsigned checked;
    int unsigned first_miss;
    int unsigned misses;
    logic [2:0]  bits;
    int          level;

    void'($urandom(seed));
    delay = $urandom_range(600, 100);
    lead = $urandom_range(96, 20);
    trail = $urandom_range(20, 5);
    $display("long window: D %0d, L %0d, T %0d", delay, lead, trail);

    core_reset();
    write_register(ADDR_LOOP_SHIFT, 32'h000A_2FFF);
    write_register(ADDR_DELAY, 32'(delay));
    write_register(ADDR_WINDOW, {5'd0, 11'(trail), 5'd0, 11'(lead)});
    sample_in = '0;
    bits = '0;
    enable_track(edge_a);
    edge_0 = edge_a + 3;
    check_from = edge_0 + DATA_SAMPLES + delay + 300;
    check_to = edge_0 + DATA_SAMPLES + DROPOUT_SAMPLES + delay;
    checked = 0;
    misses = 0;
    first_miss = 0;
    while (edge_count < check_to + 2_000) begin
      next_edge();
      index = edge_count + 1 - edge_0;
      bits = {bits[1:0], 1'($urandom)};
      if ((edge_count + 1 >= edge_0) && (index >= DATA_SAMPLES) && (index < DATA_SAMPLES + DROPOUT_SAMPLES)) begin
        sample_in = 8'($signed($urandom_range(2, 0)) - 1);
      end else begin
        level = 40 * (int'(bits[0]) - int'(bits[2])) + $signed($urandom_range(2, 0)) - 1;
        sample_in = 8'(level);
      end
      if ((edge_count >= check_from) && (edge_count <= check_to) && det_valid) begin
        checked++;
        if (!det_erasure) begin
          misses++;
          if (first_miss == 0) begin
            first_miss = edge_count;
          end
        end
      end
    end
    if (misses != 0) begin
      fail($sformatf("%0d of %0d bits inside the dropout not erased, the first after edge E0 + %0d",
                     misses, checked, first_miss - edge_0));
    end else if (checked < DROPOUT_SAMPLES * 3 / 4) begin
      fail($sformatf("only %0d detected bits inside the dropout", checked));
    end else begin
      $display("long window: %0d detected bits inside the dropout, all erased", checked);
    end
  endtask

  // Acquisition on a preamble tone at reset settings

  localparam int  TONE_BITS = 2400;
  localparam int  DATA_BITS_CHECKED = 2000;
  localparam int  TONE_BITS_CHECKED = 256;
  localparam int  TONE_BITS_MIN = 192;
  localparam int  DATA_REPEAT_MAX = 10;
  localparam int  DATA_SILENCE_MAX = 7;
  localparam int  PULSE_SPAN = 64;
  localparam int  TONE_READ_CYCLES = 300;
  localparam int  BASELINE_WINDOW = 230;
  localparam real BASELINE_ERROR_MAX = 0.6;
  localparam real PI = 3.14159265358979;

  typedef struct {
    string       name;
    real         level;
    real         dc;
    real         speed;
    real         phase;
    int unsigned delay;
    int unsigned seed;
  } tone_t;

  // xorshift32, so that a tone seed gives the same tape and noise on any simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Every seed lies on the one xorshift sequence, and the tone seeds are
  // drawn from the run's own sequence a few words apart, so used directly
  // they would give the next tone the same tape and noise a few words later.
  // Each tone therefore starts from its seed through a mixing function.
  function automatic int unsigned mixed(input int unsigned seed);
    int unsigned value;
    value = seed;
    value ^= value >> 16;
    value *= 32'h85EB_CA6B;
    value ^= value >> 13;
    value *= 32'hC2B2_AE35;
    value ^= value >> 16;
    return (value == 0) ? 32'h1234_5678 : value;
  endfunction

  function automatic real uniform();
    return (real'(random_word() >> 8) + 1.0) / 16777217.0;
  endfunction

  function automatic real uniform_range(input real low, input real high);
    return low + (high - low) * uniform();
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * PI * uniform());
  endfunction

  // Sample stream of the running tone, driven at every falling edge. Sample n
  // is taken by the rising edge stream_edge_0 + n.
  bit          streaming = 1'b0;
  int unsigned stream_edge_0;
  int          stream_samples [];
  bit          detected [$];
  bit          erased [$];
  int unsigned defect_edges;

  always @(negedge clk) begin
    if (streaming) begin
      longint index;
      index = longint'(edge_count) + 1 - longint'(stream_edge_0);
      sample_in = (index >= 0 && index < stream_samples.size()) ? 8'(stream_samples[index]) : 8'd0;
      if (det_valid) begin
        detected.push_back(det_bit);
        erased.push_back(det_erasure);
      end
      if (defect_flag != 2'b00) begin
        defect_edges++;
      end
    end
  end

  task automatic read_register(input logic [5:0] address, output logic [31:0] data);
    next_edge();
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    next_edge();
    reg_req = 1'b0;
    repeat (4) begin
      next_edge();
      if (reg_ack) begin
        break;
      end
    end
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for a read of address %0d", address));
    end
    data = reg_rdata;
  endtask

  // Read whose reg_req the track registers at edge request_edge. The track
  // loads reg_rdata at the next edge with the value that the register holds
  // in the cycle between the two, and raises reg_ack with it.
  task automatic read_register_at(input logic [5:0] address, input int unsigned request_edge, output logic [31:0] data);
    if (edge_count + 1 > request_edge) begin
      fail($sformatf("a read of address %0d due at edge %0d came too late", address, request_edge));
    end
    while (edge_count + 1 < request_edge) begin
      next_edge();
    end
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    next_edge();
    reg_req = 1'b0;
    next_edge();
    if (!reg_ack || (edge_count != request_edge + 1)) begin
      fail($sformatf("no reg_ack after edge %0d for a read of address %0d registered at edge %0d",
                     request_edge + 1, address, request_edge));
    end
    data = reg_rdata;
  endtask

  // Tape: the 1100 tone, then random data in which no more than
  // DATA_REPEAT_MAX bits in a row repeat the bit four before and no more than
  // DATA_SILENCE_MAX repeat the bit two before. The first is the run that the
  // slicer's tone rule counts, so a longer one would read as tone. The second
  // is PR4 silence, and at 25 LSB with a 6 LSB offset 12 such bits already
  // complete a dropout.
  function automatic int repeats(ref bit tape [], input int k, input int distance);
    int count;
    count = 0;
    for (int j = k - 1; j >= TONE_BITS && tape[j] == tape[j - distance]; j--) begin
      count++;
    end
    return count;
  endfunction

  function automatic void write_tape(ref bit tape [], input int bits);
    tape = new[bits];
    for (int k = 0; k < TONE_BITS; k++) begin
      tape[k] = ((k / 2) % 2) == 0;
    end
    for (int k = TONE_BITS; k < bits; k++) begin
      bit candidate;
      candidate = random_word() >> 16;
      if ((candidate == tape[k - 4] && repeats(tape, k, 4) >= DATA_REPEAT_MAX) ||
          (candidate == tape[k - 2] && repeats(tape, k, 2) >= DATA_SILENCE_MAX)) begin
        candidate = !candidate;
      end
      tape[k] = candidate;
    end
  endfunction

  // Read-back of sample n at t = (n - p) / T bits: level / 2 times the sum of
  // a_k (sinc(t - k) - sinc(t - k - 2)), with no bits before bit 0. The sum
  // is cut PULSE_SPAN bits each side of t. The PR4 pulse falls off as the
  // square of the distance, so the cut leaves under 0.1 LSB at 60 LSB. The
  // sine is the same for every k up to its sign.
  function automatic int read_sample(ref bit tape [], input tone_t tone, input int n);
    real bit_samples;
    real t;
    real fraction;
    real sine;
    real value;
    longint centre;
    int result;
    bit_samples = (10.0 / 9.0) / (1.0 + tone.speed);
    t = (real'(n) - tone.phase) / bit_samples;
    centre = longint'($floor(t));
    fraction = t - real'(centre);
    sine = $sin(PI * fraction);
    value = 0.0;
    for (longint k = centre - PULSE_SPAN; k <= centre + PULSE_SPAN; k++) begin
      real pulse;
      if (k < 0 || k >= tape.size()) begin
        continue;
      end
      if (fraction == 0.0) begin
        pulse = ((k == centre) ? 1.0 : 0.0) - ((k + 2 == centre) ? 1.0 : 0.0);
      end else begin
        pulse = ((((centre - k) % 2) == 0) ? sine : -sine) / PI * (1.0 / (t - real'(k)) - 1.0 / (t - real'(k) - 2.0));
      end
      value += tape[k] ? pulse : -pulse;
    end
    value = tone.level / 2.0 * value + tone.dc + gaussian();
    result = (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(-value + 0.5);
    if (result > 127) result = 127;
    if (result < -128) result = -128;
    return result;
  endfunction

  function automatic string signed_text(input real value, input int digits);
    string text;
    text = (digits == 4) ? $sformatf("%0.4f", value) : $sformatf("%0.6f", value);
    return (value < 0.0) ? text : {"+", text};
  endfunction

  // Enough digits to run the tone again alone
  function automatic string tone_text(input tone_t tone);
    return $sformatf("EQ_TAPS %0d, %s, A %0.4f LSB, dc %s LSB, speed %s%%, p %0.6f, DELAY %0d, seed %0d",
                     EQ_TAPS, tone.name, tone.level, signed_text(tone.dc, 4), signed_text(100.0 * tone.speed, 6),
                     tone.phase, tone.delay, tone.seed);
  endfunction

  // One tone from a core reset. Returns 1 when a data bit was wrong or
  // erased, the tone was held off its phase or BASELINE near the tone's end
  // was off the offset, and how far BASELINE was from it.
  task automatic run_tone(input tone_t tone, output bit failed, output real baseline_miss);
    bit          tape [];
    real         bit_samples;
    int          samples;
    int          tone_end;
    int          last_sample;
    int unsigned edge_a;
    int unsigned loop_end;
    int unsigned baseline_lead;
    int unsigned stop_edge;
    logic [31:0] value;
    logic [31:0] gain;
    logic [31:0] baseline;
    real         baseline_lsb;
    string       taps_text;
    longint      shift;
    longint      best_shift;
    int          best_errors;
    int          tone_follows;
    string       where;

    bit_samples = (10.0 / 9.0) / (1.0 + tone.speed);
    samples = int'(tone.phase + real'(TONE_BITS + DATA_BITS_CHECKED + 100) * bit_samples) + int'(tone.delay) + 150;
    random_state = mixed(tone.seed);
    write_tape(tape, int'(real'(samples) / bit_samples) + PULSE_SPAN + 8);
    stream_samples = new[samples];
    foreach (stream_samples[n]) begin
      stream_samples[n] = read_sample(tape, tone, n);
    end

    // The tone runs on through any first data bits that happen to follow
    // the 1100 pattern, as in the cluster testbench. Its last sample is the
    // last one whose nearest bit instant is a tone bit.
    tone_end = TONE_BITS;
    while (tape[tone_end] == (((tone_end / 2) % 2) == 0)) begin
      tone_end++;
    end
    last_sample = int'($ceil(tone.phase + (real'(tone_end) - 0.5) * bit_samples)) - 1;

    core_reset();
    write_register(ADDR_DELAY, 32'(tone.delay));
    detected.delete();
    erased.delete();
    defect_edges = 0;
    enable_track(edge_a);
    stream_edge_0 = edge_a + 3;
    streaming = 1'b1;

    // Sample n enters the input register at edge stream_edge_0 + n, and
    // lookahead_delay puts it in its output register, which gain_baseline
    // takes, D + 2 edges later (one edge for the output index, one for the
    // output register). loop_end is that edge for the tone's last sample.
    // The figure is the RTL's, not the cluster testbench's D alone.
    loop_end = stream_edge_0 + last_sample + tone.delay + 2;

    // GAIN and taps late in the tone, ahead of the BASELINE window
    while (edge_count < loop_end - TONE_READ_CYCLES) begin
      next_edge();
    end
    read_register(ADDR_GAIN, gain);
    taps_text = "";
    for (int i = 0; i < EQ_TAPS; i++) begin
      read_register(ADDR_TAP + 6'(i), value);
      taps_text = {taps_text, $sformatf(" %0d", $signed(value))};
    end

    // BASELINE once in the 230 cycles before loop_end. The request edge is
    // drawn for each tone from loop_end - 230 to loop_end - 2, so that the
    // reg_rdata load at the edge after it also falls inside.
    baseline_lead = 2 + (random_word() % (BASELINE_WINDOW - 1));
    read_register_at(ADDR_BASELINE, loop_end - baseline_lead, baseline);
    baseline_lsb = real'($signed(baseline[11:0])) / 16.0;
    baseline_miss = (baseline_lsb > tone.dc) ? baseline_lsb - tone.dc : tone.dc - baseline_lsb;

    stop_edge = stream_edge_0 + samples;
    while (edge_count < stop_edge) begin
      next_edge();
    end
    streaming = 1'b0;
    sample_in = '0;

    // Alignment of the detected bits on tape, detected bit i being tape bit
    // i + shift: the one with the fewest wrong or erased data bits
    best_errors = DATA_BITS_CHECKED + 1;
    best_shift = 0;
    for (shift = TONE_BITS + DATA_BITS_CHECKED - longint'(detected.size()); shift <= TONE_BITS - TONE_BITS_CHECKED - 34; shift++) begin
      int count;
      count = 0;
      for (int j = 0; j < DATA_BITS_CHECKED; j++) begin
        longint i;
        i = TONE_BITS + j - shift;
        if (erased[i] || detected[i] != tape[TONE_BITS + j]) begin
          count++;
        end
        if (count >= best_errors) begin
          break;
        end
      end
      if (count < best_errors) begin
        best_errors = count;
        best_shift = shift;
      end
    end

    // Tone phase from the tone rule: each bit the negative of the one two before
    tone_follows = 0;
    where = "";
    if (best_errors <= DATA_BITS_CHECKED) begin
      for (longint i = TONE_BITS - 32 - TONE_BITS_CHECKED - best_shift; i < TONE_BITS - 32 - best_shift; i++) begin
        if (detected[i] != detected[i - 2]) begin
          tone_follows++;
        end
      end
      for (int j = 0; j < DATA_BITS_CHECKED; j++) begin
        longint i;
        i = TONE_BITS + j - best_shift;
        if (erased[i]) begin
          where = {where, $sformatf(" %0d (erased)", j)};
        end else if (detected[i] != tape[TONE_BITS + j]) begin
          where = {where, $sformatf(" %0d", j)};
        end
      end
    end

    failed = (best_errors != 0) || (tone_follows < TONE_BITS_MIN) || (baseline_miss > BASELINE_ERROR_MAX);
    if (failed || (tone.name.substr(0, 4) == "case ")) begin
      string label;
      label = failed ? "TONE FAIL" : "TONE";
      $display("%s %s: %0d of %0d data bits after the tone wrong or erased:%s; %0d of %0d tone bits follow the tone; BASELINE %s LSB %0d cycles before the tone's end, %0.4f LSB from dc (%0.1f allowed); %0d detected bits, shift %0d, %0d edges with a defect flag; GAIN 0x%03x and taps%s %0d cycles before the tone's end",
               label, tone_text(tone), best_errors, DATA_BITS_CHECKED, where, tone_follows, TONE_BITS_CHECKED,
               signed_text(baseline_lsb, 4), baseline_lead, baseline_miss, BASELINE_ERROR_MAX,
               detected.size(), best_shift, defect_edges, gain[11:0], taps_text, TONE_READ_CYCLES);
    end
  endtask

  // Tone settings of one corner. DELAY and the instant of bit 0 are drawn
  // for every tone, p over one bit period.
  function automatic tone_t draw_tone(input string corner);
    tone_t tone;
    tone.name = corner;
    case (corner)
      "low": begin
        tone.level = 25.0;
        tone.dc = (random_word() & 1) ? 6.0 : -6.0;
        tone.speed = uniform_range(0.0090, 0.0100);
      end
      "high": begin
        tone.level = 60.0;
        tone.dc = -6.0;
        tone.speed = uniform_range(0.0070, 0.0080);
      end
      default: begin
        tone.level = uniform_range(25.0, 60.0);
        tone.dc = uniform_range(-6.0, 6.0);
        tone.speed = uniform_range(-0.0012, 0.0100);
      end
    endcase
    tone.delay = 150 + (random_word() % 551);
    tone.phase = uniform() * (10.0 / 9.0) / (1.0 + tone.speed);
    tone.seed = random_word();
    return tone;
  endfunction

  // Four fixed settings at the corners, each tone with its own tape and noise
  function automatic tone_t case_tone(input int index);
    tone_t tone;
    case (index % 4)
      0: tone = '{"case a", 25.0, -6.0, 0.0098, 1.009, 549, 0};
      1: tone = '{"case b", 60.0, -6.0, 0.0078, 0.612, 164, 0};
      2: tone = '{"case c", 25.0, -6.0, 0.0098, 0.375, 661, 0};
      default: tone = '{"case d", 25.0, 6.0, 0.0100, 0.238, 400, 0};
    endcase
    tone.seed = random_word();
    return tone;
  endfunction

  task automatic test_acquisition(input string corner, input int unsigned seed, input int tones);
    int    failures;
    bit    failed;
    tone_t tone;
    real   baseline_miss;
    real   largest_miss;
    int    largest_tone;

    if (corner != "low" && corner != "high" && corner != "range" && corner != "cases" && corner != "single") begin
      fail($sformatf("unknown corner %s", corner));
      return;
    end
    random_state = mixed(seed * 32'h9E37_79B9);
    failures = 0;
    largest_miss = -1.0;
    largest_tone = -1;
    for (int i = 0; i < tones; i++) begin
      int unsigned run_state;
      // A single tone takes its speed in percent, as the reports print it.
      if (corner == "single") begin
        tone.name = "single";
        tone.seed = seed;
        if (!$value$plusargs("level=%f", tone.level) || !$value$plusargs("dc=%f", tone.dc) ||
            !$value$plusargs("speed=%f", tone.speed) || !$value$plusargs("phase=%f", tone.phase) ||
            !$value$plusargs("delay=%d", tone.delay)) begin
          fail("a single tone needs +level, +dc, +speed, +phase and +delay");
          return;
        end
        tone.speed = tone.speed / 100.0;
      end else if (corner == "cases") begin
        tone = case_tone(i);
      end else begin
        tone = draw_tone(corner);
      end
      run_state = random_state;
      run_tone(tone, failed, baseline_miss);
      random_state = run_state;
      if (baseline_miss > largest_miss) begin
        largest_miss = baseline_miss;
        largest_tone = i;
      end
      if (failed) begin
        failures++;
        fail($sformatf("tone %0d: %s", i, tone_text(tone)));
      end
    end
    $display("ACQUISITION EQ_TAPS %0d, corner %s, seed %0d: %0d tones, %0d failed, largest |BASELINE - dc| %0.4f LSB (tone %0d)",
             EQ_TAPS, corner, seed, tones, failures, largest_miss, largest_tone);
  endtask

  // Runs

  initial begin
    string       test;
    int unsigned seed;

    if (!$value$plusargs("test=%s", test)) begin
      test = "enable";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("rdc_track_tb: test %s, seed %0d", test, seed);
    case (test)
      "enable": begin
        test_enable(2'd0);
        test_enable(2'd1);
        test_disable(2'd0);
        test_disable(2'd1);
      end
      "dropout_start": begin
        test_dropout_start();
      end
      "long_window": begin
        test_long_window(seed);
      end
      "acquisition": begin
        string corner;
        int    tones;
        if (!$value$plusargs("corner=%s", corner)) begin
          corner = "range";
        end
        if (!$value$plusargs("tones=%d", tones)) begin
          tones = 1;
        end
        test_acquisition(corner, seed, tones);
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
