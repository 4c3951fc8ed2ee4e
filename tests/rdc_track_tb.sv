// Track-level runs at the ports of rdc_track, for the edges that the cluster
// masks: cap_valid around an enable and a disable, the first dropout flag
// after an enable, and a window longer than 32,767 samples.
`timescale 1ns/1ps

module rdc_track_tb;

  localparam real PERIOD_NS = 7.5;
  localparam int WATCHDOG_EDGES = 200_000;

  localparam logic [5:0] ADDR_DELAY = 6'd0;
  localparam logic [5:0] ADDR_WINDOW = 6'd1;
  localparam logic [5:0] ADDR_ASPERITY = 6'd2;
  localparam logic [5:0] ADDR_DROPOUT = 6'd3;
  localparam logic [5:0] ADDR_LOOP_SHIFT = 6'd5;
  localparam logic [5:0] ADDR_CAP_SOURCE = 6'd7;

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

  rdc_track dut (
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

  initial begin
    #(PERIOD_NS * WATCHDOG_EDGES);
    $display("watchdog: no end after %0d edges", WATCHDOG_EDGES);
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

  task automatic core_reset();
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
