// One track's detection channel. The datapath runs on the root-gated clock and
// is held in reset while the track is disabled, so every enable starts it from
// its reset state with an empty delay. Registers, the register bus slave and
// the valid and defect port flops stay on the always-on branch.
module rdc_track #(
  parameter int EQ_TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched by the scan insertion step of the flow.
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        track_enable,
  input  logic [7:0]  sample_in,
  output logic        det_bit,
  output logic        det_valid,
  output logic        det_erasure,
  output logic [1:0]  defect_flag,
  input  logic        xtrack_hold,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic [31:0] cap_data,
  output logic        cap_valid
);

  // Last loop update after the delay output, with margin
  localparam int DRAIN_CYCLES = EQ_TAPS + 20;

  // Interpolator input register to mu register
  localparam int TIMING_LOOP_CYCLES = 6;

  assign scan_out = '0;

  // Enable, root gate and datapath reset
  logic enable;
  logic datapath_clk;
  logic datapath_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= track_enable;
    end
  end

  // The root gate also opens while rst_n is asserted, so that every datapath
  // register takes its reset value on a clock edge as well. The datapath
  // synchronizer can power up low, and then its asynchronous reset never has
  // an edge for a two-state simulator to act on.
  logic root_enable;

  assign root_enable = enable || !rst_n;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  reset_sync u_datapath_reset (
    .clk       (clk),
    .rst_n_in  (rst_n && enable),
    .test_mode (test_mode),
    .rst_n_out (datapath_rst_n)
  );

  // Registers
  logic [10:0]           delay_length;
  logic [10:0]           lead;
  logic [10:0]           trail;
  logic [7:0]            asp_threshold;
  logic [7:0]            drop_threshold;
  logic [5:0]            drop_count;
  logic [9:0]            snap_period;
  logic [1:0]            snap_skip;
  logic [3:0]            gain_shift;
  logic [3:0]            base_shift;
  logic [3:0]            lms_shift;
  logic [3:0]            kp_shift;
  logic [3:0]            ki_shift;
  logic [7:0]            pred_1;
  logic [7:0]            pred_2;
  logic [1:0]            cap_source;
  logic [11:0]           gain;
  logic [11:0]           baseline;
  logic signed [23:0]    frequency;
  logic                  window_open;
  logic                  delay_filled;
  logic [6:0]            valid_snapshots;
  logic [15:0]           reseed_count;
  logic [15:0]           asperity_count;
  logic [15:0]           dropout_count;
  logic [EQ_TAPS*12-1:0] taps;

  track_regs #(
    .EQ_TAPS (EQ_TAPS)
  ) u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .delay_length    (delay_length),
    .lead            (lead),
    .trail           (trail),
    .asp_threshold   (asp_threshold),
    .drop_threshold  (drop_threshold),
    .drop_count      (drop_count),
    .snap_period     (snap_period),
    .snap_skip       (snap_skip),
    .gain_shift      (gain_shift),
    .base_shift      (base_shift),
    .lms_shift       (lms_shift),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .pred_1          (pred_1),
    .pred_2          (pred_2),
    .cap_source      (cap_source),
    .gain            (gain),
    .baseline        (baseline),
    .frequency       (frequency),
    .window_open     (window_open),
    .delay_filled    (delay_filled),
    .valid_snapshots (valid_snapshots),
    .reseed_count    (reseed_count),
    .asperity_count  (asperity_count),
    .dropout_count   (dropout_count),
    .taps            (taps)
  );

  // Input register and sample index
  logic signed [7:0] sample;
  logic [15:0]       sample_index;
  logic              sample_valid;
  logic              hold_request;

  always_ff @(posedge datapath_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      sample <= '0;
      sample_index <= '1;
      sample_valid <= 1'b0;
      hold_request <= 1'b0;
    end else begin
      sample <= sample_in;
      sample_index <= sample_index + 16'd1;
      sample_valid <= 1'b1;
      hold_request <= xtrack_hold;
    end
  end

  // Defects and windows
  logic        head_valid;
  logic [15:0] head_start;
  logic [15:0] head_end;
  logic        head_pop;
  logic [1:0]  flags;

  defect_detect u_defect (
    .clk            (datapath_clk),
    .rst_n          (datapath_rst_n),
    .sample         (sample),
    .sample_index   (sample_index),
    .sample_valid   (sample_valid),
    .hold_request   (hold_request),
    .asp_threshold  (asp_threshold),
    .drop_threshold (drop_threshold),
    .drop_count     (drop_count),
    .lead           (lead),
    .trail          (trail),
    .head_pop       (head_pop),
    .head_valid     (head_valid),
    .head_start     (head_start),
    .head_end       (head_end),
    .flags          (flags),
    .asperity_count (asperity_count),
    .dropout_count  (dropout_count)
  );

  // Look-ahead delay
  logic              delay_ram_enable;
  logic              delay_ram_write;
  logic [7:0]        delay_ram_address;
  logic [31:0]       delay_ram_write_data;
  logic [31:0]       delay_ram_read_data;
  logic signed [7:0] delayed;
  logic              delayed_hold;

  sram_256x32 u_delay_ram (
    .clk        (datapath_clk),
    .enable     (delay_ram_enable),
    .write      (delay_ram_write),
    .address    (delay_ram_address),
    .write_data (delay_ram_write_data),
    .read_data  (delay_ram_read_data)
  );

  lookahead_delay u_delay (
    .clk            (datapath_clk),
    .rst_n          (datapath_rst_n),
    .sample_in      (sample),
    .sample_index   (sample_index),
    .delay_length   (delay_length),
    .head_valid     (head_valid),
    .head_start     (head_start),
    .head_end       (head_end),
    .head_pop       (head_pop),
    .ram_enable     (delay_ram_enable),
    .ram_write      (delay_ram_write),
    .ram_address    (delay_ram_address),
    .ram_write_data (delay_ram_write_data),
    .ram_read_data  (delay_ram_read_data),
    .sample_out     (delayed),
    .out_hold       (delayed_hold),
    .out_window     (window_open),
    .filled         (delay_filled)
  );

  // Loop errors from the slicer
  logic signed [10:0] error;
  logic signed [1:0]  decision;
  logic               error_valid;
  logic               error_hold;
  logic               error_late;
  logic               error_tone;
  logic signed [10:0] baseline_error;

  // Reseed
  logic                  reseed_load;
  logic [11:0]           reseed_gain;
  logic [11:0]           reseed_baseline;
  logic [23:0]           reseed_frequency;
  logic [EQ_TAPS*14-1:0] reseed_taps;

  // Gain and baseline
  logic signed [9:0] scaled;
  logic              scaled_hold;

  gain_baseline u_gain (
    .clk             (datapath_clk),
    .rst_n           (datapath_rst_n),
    .sample_in       (delayed),
    .sample_hold     (delayed_hold),
    .error           (error),
    .decision        (decision),
    .baseline_error  (baseline_error),
    .error_valid     (error_valid),
    .error_hold      (error_hold),
    .gain_shift      (gain_shift),
    .base_shift      (base_shift),
    .reseed_load     (reseed_load),
    .reseed_gain     (reseed_gain),
    .reseed_baseline (reseed_baseline),
    .sample_out      (scaled),
    .out_hold        (scaled_hold),
    .gain            (gain),
    .baseline        (baseline)
  );

  // Equalizer
  logic signed [9:0]     equalized;
  logic                  equalized_hold;
  logic [EQ_TAPS*14-1:0] tap_msbs;

  fir_equalizer #(
    .EQ_TAPS (EQ_TAPS)
  ) u_equalizer (
    .clk         (datapath_clk),
    .rst_n       (datapath_rst_n),
    .sample_in   (scaled),
    .sample_hold (scaled_hold),
    .error       (error),
    .error_valid (error_valid),
    .error_hold  (error_hold),
    .error_late  (error_late),
    .error_tone  (error_tone),
    .lms_shift   (lms_shift),
    .reseed_load (reseed_load),
    .reseed_taps (reseed_taps),
    .sample_out  (equalized),
    .out_hold    (equalized_hold),
    .taps        (taps),
    .tap_msbs    (tap_msbs)
  );

  // Interpolator and timing recovery
  logic [7:0]        mu;
  logic              strobe;
  logic signed [9:0] interpolated;
  logic              interpolated_valid;
  logic              interpolated_hold;
  logic              interpolated_late;
  logic              interpolator_strobe;
  logic              phase_update;

  interpolator u_interpolator (
    .clk          (datapath_clk),
    .rst_n        (datapath_rst_n),
    .sample_in    (equalized),
    .sample_hold  (equalized_hold),
    .mu           (mu),
    .strobe       (strobe),
    .sample_out   (interpolated),
    .out_valid    (interpolated_valid),
    .out_hold     (interpolated_hold),
    .out_late     (interpolated_late),
    .input_strobe (interpolator_strobe)
  );

  timing_recovery u_timing (
    .clk              (datapath_clk),
    .rst_n            (datapath_rst_n),
    .sample           (interpolated),
    .sample_valid     (interpolated_valid),
    .sample_hold      (interpolated_hold),
    .sample_late      (interpolated_late),
    .kp_shift         (kp_shift),
    .ki_shift         (ki_shift),
    .reseed_load      (reseed_load),
    .reseed_frequency (reseed_frequency),
    .mu               (mu),
    .strobe           (strobe),
    .error            (error),
    .decision         (decision),
    .error_valid      (error_valid),
    .error_hold       (error_hold),
    .error_late       (error_late),
    .error_tone       (error_tone),
    .baseline_error   (baseline_error),
    .frequency        (frequency),
    .phase_update     (phase_update)
  );

  // Detector
  logic detected_bit;
  logic detected_valid;
  logic detected_erasure;

  npml_viterbi u_detector (
    .clk            (datapath_clk),
    .rst_n          (datapath_rst_n),
    .sample         (interpolated),
    .sample_valid   (interpolated_valid),
    .sample_hold    (interpolated_hold),
    .pred_1         (pred_1),
    .pred_2         (pred_2),
    .bit_out        (detected_bit),
    .bit_valid      (detected_valid),
    .bit_erasure    (detected_erasure)
  );

  // Snapshot ring
  logic        snap_ram_enable;
  logic        snap_ram_write;
  logic [7:0]  snap_ram_address;
  logic [63:0] snap_ram_write_data;
  logic [63:0] snap_ram_read_data;
  logic        snapshot_due;

  sram_256x64 u_snap_ram (
    .clk        (datapath_clk),
    .enable     (snap_ram_enable),
    .write      (snap_ram_write),
    .address    (snap_ram_address),
    .write_data (snap_ram_write_data),
    .read_data  (snap_ram_read_data)
  );

  snapshot #(
    .EQ_TAPS      (EQ_TAPS),
    .DRAIN_CYCLES (DRAIN_CYCLES)
  ) u_snapshot (
    .clk              (datapath_clk),
    .rst_n            (datapath_rst_n),
    .strobe           (error_valid),
    .strobe_hold      (error_hold),
    .delay_hold       (delayed_hold),
    .snap_period      (snap_period),
    .snap_skip        (snap_skip),
    .gain             (gain),
    .baseline         (baseline),
    .frequency        (frequency),
    .tap_msbs         (tap_msbs),
    .ram_enable       (snap_ram_enable),
    .ram_write        (snap_ram_write),
    .ram_address      (snap_ram_address),
    .ram_write_data   (snap_ram_write_data),
    .ram_read_data    (snap_ram_read_data),
    .reseed_load      (reseed_load),
    .reseed_gain      (reseed_gain),
    .reseed_baseline  (reseed_baseline),
    .reseed_frequency (reseed_frequency),
    .reseed_taps      (reseed_taps),
    .valid_count      (valid_snapshots),
    .reseed_count     (reseed_count),
    .snapshot_due     (snapshot_due)
  );

  // Capture word
  logic [14:0] packed_bits;
  logic [14:0] packed_erasures;
  logic [3:0]  packed_count;
  logic [31:0] capture_word;
  logic        capture_strobe;
  logic [31:0] loop_word;

  assign loop_word = {gain, baseline, frequency[17:10]};

  always_ff @(posedge datapath_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      packed_bits <= '0;
      packed_erasures <= '0;
      packed_count <= '0;
    end else if (detected_valid) begin
      packed_bits <= {packed_bits[13:0], detected_bit};
      packed_erasures <= {packed_erasures[13:0], detected_erasure};
      packed_count <= packed_count + 4'd1;
    end
  end

  always_comb begin
    case (cap_source)
      2'd0: begin
        capture_word = {sample_index, 8'd0, sample};
        capture_strobe = sample_valid;
      end
      2'd1: begin
        capture_word = {15'd0, equalized_hold, 6'd0, equalized};
        capture_strobe = sample_valid;
      end
      2'd2: begin
        capture_word = {packed_erasures, detected_erasure, packed_bits, detected_bit};
        capture_strobe = detected_valid && (packed_count == 4'd15);
      end
      default: begin
        capture_word = loop_word;
        capture_strobe = snapshot_due;
      end
    endcase
  end

  always_ff @(posedge datapath_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      cap_data <= '0;
    end else if (capture_strobe) begin
      cap_data <= capture_word;
    end
  end

  // Port flops on the always-on branch, cleared while disabled
  // cap_valid also takes track_enable itself, because the disable clears
  // cap_data through the datapath reset right after the edge that registers it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_bit <= 1'b0;
      det_valid <= 1'b0;
      det_erasure <= 1'b0;
      defect_flag <= '0;
      cap_valid <= 1'b0;
    end else begin
      det_bit <= detected_bit;
      det_valid <= enable && detected_valid;
      det_erasure <= detected_erasure;
      defect_flag <= enable ? flags : 2'b00;
      cap_valid <= enable && track_enable && capture_strobe;
    end
  end

  // A strobe in the interpolator input register reaches the mu register
  // TIMING_LOOP_CYCLES later: the loop filter output of that strobe is
  // valid one cycle before. From a random start the loop's registers hold
  // arbitrary values until the first datapath reset, so the latency check is
  // armed by a clock edge in reset and starts TIMING_LOOP_CYCLES edges after
  // it (simulation only; nothing reads loop_check_armed). A top-level
  // gate-level run from random starts fired it before any reset.
  bit loop_check_armed = 1'b0;
  always @(posedge datapath_clk) begin
    if (!datapath_rst_n) begin
      loop_check_armed <= 1'b1;
    end
  end

  always @(posedge datapath_clk) begin
    assert (TIMING_LOOP_CYCLES <= 8)
      else $error("timing loop longer than 8 cycles");
    if (loop_check_armed && $past(loop_check_armed, TIMING_LOOP_CYCLES) && datapath_rst_n &&
        $past(datapath_rst_n, TIMING_LOOP_CYCLES - 1) && phase_update) begin
      assert ($past(interpolator_strobe, TIMING_LOOP_CYCLES - 1))
        else $error("timing loop latency differs from %0d cycles", TIMING_LOOP_CYCLES);
    end
  end

endmodule
