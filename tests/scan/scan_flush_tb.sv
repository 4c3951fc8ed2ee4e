// Scan shift flush of one netlist level, every chain at once
module scan_flush_tb;

`ifdef LEVEL_CLUSTER
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_CYCLES = 4096;
  // A measured lag must hold over at least this many bits to count.
  localparam int MIN_OVERLAP = 64;
  localparam int UNTRACED = 32'h20000;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode: both clocks at the shift rate, resets inactive
`ifdef LEVEL_CLUSTER
  rdc_cluster dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (clk),
    .presetn       (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .afe_sample_0  (8'd0),
    .afe_sample_1  (8'd0),
    .afe_sample_2  (8'd0),
    .afe_sample_3  (8'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (16'd0),
    .apb_pwdata    (32'd0),
    .nbr_north_in  (4'd0),
    .nbr_south_in  (4'd0),
    .out_data_0    (),
    .out_data_1    (),
    .out_data_2    (),
    .out_data_3    (),
    .out_valid_0   (),
    .out_valid_1   (),
    .out_valid_2   (),
    .out_valid_3   (),
    .out_erasure_0 (),
    .out_erasure_1 (),
    .out_erasure_2 (),
    .out_erasure_3 (),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .nbr_north_out (),
    .nbr_south_out ()
  );
`else
  rdc_track dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .track_enable (1'b0),
    .sample_in    (8'd0),
    .xtrack_hold  (1'b0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (6'd0),
    .reg_wdata    (32'd0),
    .det_bit      (),
    .det_valid    (),
    .det_erasure  (),
    .defect_flag  (),
    .reg_rdata    (),
    .reg_ack      (),
    .cap_data     (),
    .cap_valid    ()
  );
`endif

  int unsigned expected [CHAINS];
  bit          shifted_in [CHAINS][MAX_CYCLES];
  bit          shifted_out [CHAINS][MAX_CYCLES];
  logic [15:0] lfsr [CHAINS];

  int cycles;
  int failures;
  int longest;
  string lengths_file;

  // Lowest lag at which the output repeats the input, or -1
  function automatic int measure(int chain, bit invert);
    for (int lag = 0; lag + MIN_OVERLAP <= cycles; lag++) begin
      bit match;
      match = 1'b1;
      for (int t = lag; t < cycles && match; t++) begin
        if (shifted_out[chain][t] != (shifted_in[chain][t - lag] ^ invert)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths= file");
    end
    $readmemh(lengths_file, expected);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ((expected[c] & 32'hFFFF) > longest) begin
        longest = expected[c] & 32'hFFFF;
      end
      lfsr[c] = 16'hACE1 ^ 16'(c * 16'h9E37);
    end
    cycles = longest + 256;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops are longer than the testbench holds", longest);
    end

    // Shift a different pseudo-random stream into every chain. The input
    // changes while the clock is low and the output is sampled just before
    // each rising edge, so a chain of L flops returns bit t at sample t + L.
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][14:0], lfsr[c][15] ^ lfsr[c][13] ^ lfsr[c][12] ^ lfsr[c][10]};
        scan_in[c] = lfsr[c][0];
        shifted_in[c][t] = lfsr[c][0];
      end
      #18;
      for (int c = 0; c < CHAINS; c++) begin
        shifted_out[c][t] = (scan_out[c] === 1'b1);
      end
      #2 clk = 1'b1;
      #20 clk = 1'b0;
    end

    // Compare
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      bit invert;
      int lag;
      length = expected[c] & 32'hFFFF;
      invert = expected[c][16];
      lag = measure(c, invert);
      if (lag < 0) begin
        $display("chain %0d: FAIL %0d flops traced, pattern never seen at scan_out", c, length);
        failures++;
      end else if (expected[c] >= UNTRACED) begin
        $display("chain %0d: FAIL not traced, pattern seen after %0d shifts", c, lag);
        failures++;
      end else if (lag != length) begin
        $display("chain %0d: FAIL %0d flops traced, pattern seen after %0d shifts", c, length, lag);
        failures++;
      end else begin
        $display("chain %0d: pass %0d flops", c, length);
      end
    end
    $display("flush: %0d chains, %0d failed, %0d shift cycles", CHAINS, failures, cycles);
    $finish;
  end

endmodule
