// Track control and status registers on the always-on clock
module track_regs #(
  parameter int EQ_TAPS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [5:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  output logic                  reg_ack,
  output logic [10:0]           delay_length,
  output logic [10:0]           lead,
  output logic [10:0]           trail,
  output logic [7:0]            asp_threshold,
  output logic [7:0]            drop_threshold,
  output logic [5:0]            drop_count,
  output logic [9:0]            snap_period,
  output logic [1:0]            snap_skip,
  output logic [3:0]            gain_shift,
  output logic [3:0]            base_shift,
  output logic [3:0]            lms_shift,
  output logic [3:0]            kp_shift,
  output logic [3:0]            ki_shift,
  output logic [7:0]            pred_1,
  output logic [7:0]            pred_2,
  output logic [1:0]            cap_source,
  input  logic [11:0]           gain,
  input  logic [11:0]           baseline,
  input  logic [23:0]           frequency,
  input  logic                  window_open,
  input  logic                  delay_filled,
  input  logic [6:0]            valid_snapshots,
  input  logic [15:0]           reseed_count,
  input  logic [15:0]           asperity_count,
  input  logic [15:0]           dropout_count,
  input  logic [EQ_TAPS*12-1:0] taps
);

  localparam logic [5:0] ADDR_DELAY = 6'd0;
  localparam logic [5:0] ADDR_WINDOW = 6'd1;
  localparam logic [5:0] ADDR_ASPERITY = 6'd2;
  localparam logic [5:0] ADDR_DROPOUT = 6'd3;
  localparam logic [5:0] ADDR_SNAPSHOT = 6'd4;
  localparam logic [5:0] ADDR_LOOP_SHIFT = 6'd5;
  localparam logic [5:0] ADDR_PREDICTOR = 6'd6;
  localparam logic [5:0] ADDR_CAP_SOURCE = 6'd7;
  localparam logic [5:0] ADDR_GAIN = 6'd8;
  localparam logic [5:0] ADDR_BASELINE = 6'd9;
  localparam logic [5:0] ADDR_FREQUENCY = 6'd10;
  localparam logic [5:0] ADDR_STATUS = 6'd11;
  localparam logic [5:0] ADDR_DEFECTS = 6'd12;
  localparam logic [5:0] ADDR_TAP = 6'd16;

  // Request register
  logic        request;
  logic        write;
  logic [5:0]  address;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else begin
      request <= reg_req;
      if (reg_req) begin
        write <= reg_write;
        address <= reg_addr;
        write_data <= reg_wdata;
      end
    end
  end

  // Control registers, written values clamped to their ranges
  logic [10:0] delay_setting;
  logic [3:0]  loop_shift [5];
  logic        write_strobe;

  assign write_strobe = request && write;
  assign gain_shift = loop_shift[0];
  assign base_shift = loop_shift[1];
  assign lms_shift = loop_shift[2];
  assign kp_shift = loop_shift[3];
  assign ki_shift = loop_shift[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_setting <= 11'd512;
      lead <= 11'd96;
      trail <= 11'd16;
      asp_threshold <= 8'd110;
      drop_threshold <= 8'd12;
      drop_count <= 6'd16;
      snap_period <= 10'd64;
      snap_skip <= 2'd2;
      loop_shift[0] <= 4'd2;
      loop_shift[1] <= 4'd2;
      loop_shift[2] <= 4'd2;
      loop_shift[3] <= 4'd2;
      loop_shift[4] <= 4'd10;
      pred_1 <= 8'd0;
      pred_2 <= 8'd0;
      cap_source <= 2'd0;
    end else if (write_strobe) begin
      case (address)
        ADDR_DELAY: begin
          delay_setting <= clamp_delay(write_data[10:0]);
        end
        ADDR_WINDOW: begin
          lead <= write_data[10:0];
          trail <= write_data[26:16];
        end
        ADDR_ASPERITY: begin
          asp_threshold <= write_data[7:0];
        end
        ADDR_DROPOUT: begin
          drop_threshold <= write_data[7:0];
          drop_count <= (write_data[21:16] < 6'd4) ? 6'd4 : write_data[21:16];
        end
        ADDR_SNAPSHOT: begin
          snap_period <= (write_data[9:0] < 10'd16) ? 10'd16 : write_data[9:0];
          snap_skip <= write_data[17:16];
        end
        ADDR_LOOP_SHIFT: begin
          for (int i = 0; i < 5; i++) begin
            loop_shift[i] <= write_data[4*i +: 4];
          end
        end
        ADDR_PREDICTOR: begin
          pred_1 <= write_data[7:0];
          pred_2 <= write_data[15:8];
        end
        ADDR_CAP_SOURCE: begin
          cap_source <= write_data[1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // The datapath takes D only while the track is disabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_length <= 11'd512;
    end else if (!enable) begin
      delay_length <= delay_setting;
    end
  end

  // Read data and response
  logic [31:0] read_value;
  logic [31:0] baseline_word;
  logic [31:0] frequency_word;

  assign baseline_word = {{20{baseline[11]}}, baseline};
  assign frequency_word = {{8{frequency[23]}}, frequency};

  always_comb begin
    read_value = '0;
    case (address)
      ADDR_DELAY: read_value = {21'd0, delay_setting};
      ADDR_WINDOW: read_value = {5'd0, trail, 5'd0, lead};
      ADDR_ASPERITY: read_value = {24'd0, asp_threshold};
      ADDR_DROPOUT: read_value = {10'd0, drop_count, 8'd0, drop_threshold};
      ADDR_SNAPSHOT: read_value = {14'd0, snap_skip, 6'd0, snap_period};
      ADDR_LOOP_SHIFT: read_value = {12'd0, loop_shift[4], loop_shift[3], loop_shift[2], loop_shift[1], loop_shift[0]};
      ADDR_PREDICTOR: read_value = {16'd0, pred_2, pred_1};
      ADDR_CAP_SOURCE: read_value = {30'd0, cap_source};
      ADDR_GAIN: read_value = {20'd0, gain};
      ADDR_BASELINE: read_value = baseline_word;
      ADDR_FREQUENCY: read_value = frequency_word;
      ADDR_STATUS: read_value = {reseed_count, 7'd0, valid_snapshots, delay_filled, window_open};
      ADDR_DEFECTS: read_value = {dropout_count, asperity_count};
      default: begin
        for (int i = 0; i < EQ_TAPS; i++) begin
          if (address == ADDR_TAP + 6'(i)) begin
            read_value = {{20{taps[i*12+11]}}, taps[i*12 +: 12]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request;
      if (request && !write) begin
        reg_rdata <= read_value;
      end
    end
  end

  function automatic logic [10:0] clamp_delay(input logic [10:0] value);
    if (value < 11'd7) begin
      return 11'd7;
    end else if (value > 11'd1024) begin
      return 11'd1024;
    end
    return value;
  endfunction

endmodule
