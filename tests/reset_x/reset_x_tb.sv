`timescale 1ns/1ps
// Four-state reset run of the cluster netlist: no output may be unknown once
// the resets are asserted
module reset_x_tb;

  localparam real CLK_HALF_NS = 3.75;
  localparam real PCLK_HALF_NS = 10.0;
  localparam real RESET_NS = 100.0;
  localparam int  APB_WAIT_LIMIT = 100;
  localparam int  RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  // Every input but the mode pins starts unknown
  logic        rst_n;
  logic        presetn;
  logic [7:0]  afe_sample [4];
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  nbr_north_in;
  logic [3:0]  nbr_south_in;
  logic [35:0] scan_in;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  wire  [7:0]  out_data [4];
  wire  [3:0]  out_valid;
  wire  [3:0]  out_erasure;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [3:0]  nbr_north_out;
  wire  [3:0]  nbr_south_out;
  wire  [35:0] scan_out;

  rdc_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .afe_sample_0  (afe_sample[0]),
    .afe_sample_1  (afe_sample[1]),
    .afe_sample_2  (afe_sample[2]),
    .afe_sample_3  (afe_sample[3]),
    .out_data_0    (out_data[0]),
    .out_data_1    (out_data[1]),
    .out_data_2    (out_data[2]),
    .out_data_3    (out_data[3]),
    .out_valid_0   (out_valid[0]),
    .out_valid_1   (out_valid[1]),
    .out_valid_2   (out_valid[2]),
    .out_valid_3   (out_valid[3]),
    .out_erasure_0 (out_erasure[0]),
    .out_erasure_1 (out_erasure[1]),
    .out_erasure_2 (out_erasure[2]),
    .out_erasure_3 (out_erasure[3]),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .nbr_north_in  (nbr_north_in),
    .nbr_south_in  (nbr_south_in),
    .nbr_north_out (nbr_north_out),
    .nbr_south_out (nbr_south_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks, pclk off phase so that the crossings see both orders
  initial begin
    #1.3;
    forever #CLK_HALF_NS clk = ~clk;
  end

  initial begin
    #4.1;
    forever #PCLK_HALF_NS pclk = ~pclk;
  end

  // Output watch
  bit   watching = 1'b0;
  int   unknown_count = 0;
  int   error_count = 0;
  int   checked_edges = 0;

  task automatic check_outputs(string clock_name);
    string unknown;
    unknown = "";
    for (int t = 0; t < 4; t++) begin
      if ($isunknown(out_valid[t])) unknown = {unknown, $sformatf(" out_valid_%0d", t)};
      if ($isunknown(out_erasure[t])) unknown = {unknown, $sformatf(" out_erasure_%0d", t)};
      if ($isunknown(out_data[t])) unknown = {unknown, $sformatf(" out_data_%0d", t)};
    end
    if ($isunknown(apb_pready)) unknown = {unknown, " apb_pready"};
    if ($isunknown(apb_pslverr)) unknown = {unknown, " apb_pslverr"};
    if ($isunknown(apb_prdata)) unknown = {unknown, " apb_prdata"};
    if ($isunknown(nbr_north_out)) unknown = {unknown, " nbr_north_out"};
    if ($isunknown(nbr_south_out)) unknown = {unknown, " nbr_south_out"};
    checked_edges++;
    if (unknown != "") begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("%t, %s edge: unknown%s", $realtime, clock_name, unknown);
      end
    end
  endtask

  always @(negedge clk) begin
    if (watching) check_outputs("clk");
  end

  always @(negedge pclk) begin
    if (watching) check_outputs("pclk");
  end

  // APB master on pclk
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (waited >= APB_WAIT_LIMIT) begin
      $display("APB access to %04x never ended", address);
      error_count++;
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (data !== value || error !== 1'b0) begin
      $display("read %04x gave %08x error %b, expected %08x", address, data, error, value);
      error_count++;
    end
  endtask

  // Samples are random but known from the release on, so that an unknown
  // output can only come from state that the reset left unknown.
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int t = 0; t < 4; t++) begin
        afe_sample[t] <= 8'($urandom_range(0, 255));
      end
    end
  end

  initial begin
    logic [31:0] data;
    logic        error;

    $timeformat(-9, 1, " ns", 10);

    // Resets asserted together for the minimum length
    #20;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #2 watching = 1'b1;
    #(RESET_NS - 2);
    rst_n = 1'b1;
    presetn = 1'b1;
    nbr_north_in = 4'd0;
    nbr_south_in = 4'd0;
    apb_pwrite = 1'b0;
    apb_paddr = 16'd0;
    apb_pwdata = 32'd0;
    scan_in = 36'd0;

    // Served from the fifth pclk edge after the release
    repeat (5) @(posedge pclk);
    expect_read(16'h0000, 32'h5244_4301);
    expect_read(16'h0400, 32'h0000_0200);

    // Shortest delay, then every track on
    for (int t = 0; t < 4; t++) begin
      apb_access(1'b1, 16'h0400 + 16'(t * 16'h100), 32'd7, data, error);
      apb_access(1'b1, 16'h0404 + 16'(t * 16'h100), 32'h0010_0007, data, error);
    end
    apb_access(1'b1, 16'h0004, 32'h0000_000F, data, error);
    repeat (RUN_CYCLES) @(posedge clk);

    // Track 0 status, with the delay filled by now
    apb_access(1'b0, 16'h042C, 32'd0, data, error);
    if ($isunknown(data) || data[1] !== 1'b1 || error !== 1'b0) begin
      $display("track 0 STATUS read gave %08x error %b", data, error);
      error_count++;
    end

    $display("run: %0d edges checked, %0d with an unknown output, %0d other errors",
             checked_edges, unknown_count, error_count);
    $finish;
  end

endmodule
