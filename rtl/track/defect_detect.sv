// Asperity and dropout detection on the undelayed samples. Each defect, and
// each cycle of xtrack_hold, becomes a window of sample indices widened by
// the lead and the trail, which the window FIFO merges and keeps.
module defect_detect (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [7:0] sample,
  input  logic [15:0]       sample_index,
  input  logic              sample_valid,
  input  logic              hold_request,
  input  logic [7:0]        asp_threshold,
  input  logic [7:0]        drop_threshold,
  input  logic [5:0]        drop_count,
  input  logic [10:0]       lead,
  input  logic [10:0]       trail,
  input  logic              head_pop,
  output logic              head_valid,
  output logic [15:0]       head_start,
  output logic [15:0]       head_end,
  output logic [1:0]        flags,
  output logic [15:0]       asperity_count,
  output logic [15:0]       dropout_count
);

  // Magnitude
  // The first edge out of reset still sees the input register's reset value,
  // so valid_1 keeps that cycle and magnitude's own reset out of the detectors.
  logic [7:0]  magnitude;
  logic        valid_1;
  logic [15:0] index_1;
  logic        hold_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      valid_1 <= 1'b0;
      index_1 <= '0;
      hold_1 <= 1'b0;
    end else begin
      magnitude <= sample[7] ? 8'(-9'(sample)) : 8'(sample);
      valid_1 <= sample_valid;
      index_1 <= sample_index;
      hold_1 <= hold_request;
    end
  end

  // Threshold and envelope over the last four samples
  logic [7:0]  history [3];
  logic [7:0]  envelope_low;
  logic [7:0]  envelope_high;
  logic        asperity;
  logic        below;
  logic [15:0] index_2;
  logic        hold_2;

  assign envelope_low = (magnitude > history[0]) ? magnitude : history[0];
  assign envelope_high = (history[1] > history[2]) ? history[1] : history[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        history[i] <= '0;
      end
      asperity <= 1'b0;
      below <= 1'b0;
      index_2 <= '0;
      hold_2 <= 1'b0;
    end else begin
      history[0] <= magnitude;
      history[1] <= history[0];
      history[2] <= history[1];
      asperity <= valid_1 && (magnitude >= asp_threshold);
      below <= valid_1 && (envelope_low < drop_threshold) && (envelope_high < drop_threshold);
      index_2 <= index_1;
      hold_2 <= hold_1;
    end
  end

  // Dropout run
  logic [5:0]  run_length;
  logic [15:0] run_start;
  logic        dropout;
  logic        confirm;
  logic        previous_asperity;

  assign confirm = below && !dropout && (run_length + 6'd1 >= drop_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_length <= '0;
      run_start <= '0;
      dropout <= 1'b0;
      previous_asperity <= 1'b0;
    end else begin
      previous_asperity <= asperity;
      if (!below) begin
        run_length <= '0;
        dropout <= 1'b0;
      end else begin
        if (run_length == 6'd0) begin
          run_start <= index_2;
        end
        if (run_length != 6'd63) begin
          run_length <= run_length + 6'd1;
        end
        if (confirm) begin
          dropout <= 1'b1;
        end
      end
    end
  end

  // Window of this cycle
  logic        event_valid;
  logic [15:0] event_start;
  logic [15:0] event_end;
  logic [15:0] first_index;

  assign first_index = (run_length == 6'd0) ? index_2 : run_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_start <= '0;
      event_end <= '0;
      flags <= '0;
    end else begin
      event_valid <= asperity || confirm || (dropout && below) || hold_2;
      event_start <= (confirm ? first_index : index_2) - 16'(lead);
      event_end <= index_2 + 16'(trail);
      flags <= {confirm || (dropout && below), asperity};
    end
  end

  window_fifo u_window_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (event_valid),
    .push_start (event_start),
    .push_end   (event_end),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_start (head_start),
    .head_end   (head_end)
  );

  // Defect counts, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      asperity_count <= '0;
      dropout_count <= '0;
    end else begin
      if (asperity && !previous_asperity && (asperity_count != 16'hFFFF)) begin
        asperity_count <= asperity_count + 16'd1;
      end
      if (confirm && (dropout_count != 16'hFFFF)) begin
        dropout_count <= dropout_count + 16'd1;
      end
    end
  end

endmodule
