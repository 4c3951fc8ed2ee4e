// Core register bus with a fixed response latency.
//
// The bridge's command is decoded to the global registers, one of the four
// tracks, or the capture RAM, and every response returns exactly five cycles
// after cmd_valid. Track accesses pass one register stage in the east column
// opposite the track on the way out and one on the way back, so the long
// wires to the north band run flop to flop. The track answers two cycles after
// its reg_req, and the other targets are delayed to the same slot.
module reg_bus (
  input  logic             clk,
  input  logic             rst_n,

  // bridge command and response
  input  logic             cmd_valid,
  input  logic             cmd_write,
  input  logic [13:0]      cmd_addr,
  input  logic [31:0]      cmd_wdata,
  output logic             rsp_valid,
  output logic [31:0]      rsp_rdata,
  output logic             rsp_error,

  // global registers
  output logic             global_write,
  output logic [2:0]       global_addr,
  output logic [15:0]      global_wdata,
  input  logic [31:0]      global_rdata,

  // capture RAM
  input  logic             capture_running,
  output logic             capture_read,
  output logic [9:0]       capture_addr,
  input  logic [31:0]      capture_rdata,

  // track register ports
  output logic [3:0]       reg_req,
  output logic [3:0]       reg_write,
  output logic [3:0][5:0]  reg_addr,
  output logic [3:0][31:0] reg_wdata,
  input  logic [3:0][31:0] reg_rdata,
  input  logic [3:0]       reg_ack
);

  logic             hit_global;
  logic             hit_track;
  logic             hit_capture;
  logic [1:0]       track;

  logic [3:0]       pending;
  logic             read_q;
  logic             global_q;
  logic             track_q;
  logic             capture_q;
  logic             error_q;
  logic [31:0]      global_rdata_q;
  logic [3:0][31:0] track_rdata_q;
  logic [31:0]      track_rdata;

  // address decode
  assign hit_global  = cmd_addr[13:3] == 11'd0;
  assign hit_track   = cmd_addr[13:8] == 6'd1;
  assign hit_capture = cmd_addr[13:10] == 4'd1;
  assign track       = cmd_addr[7:6];

  assign global_write = cmd_valid & cmd_write & hit_global;
  assign global_addr  = cmd_addr[2:0];
  assign global_wdata = cmd_wdata[15:0];

  assign capture_read = cmd_valid & ~cmd_write & hit_capture & ~capture_running;
  assign capture_addr = cmd_addr[9:0];

  // latency pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= 4'd0;
      read_q    <= 1'b0;
      global_q  <= 1'b0;
      track_q   <= 1'b0;
      capture_q <= 1'b0;
      error_q   <= 1'b0;
    end else begin
      pending <= {pending[2:0], cmd_valid};
      if (cmd_valid) begin
        read_q    <= ~cmd_write;
        global_q  <= hit_global;
        track_q   <= hit_track;
        capture_q <= hit_capture;
        error_q   <= ~cmd_write & hit_capture & capture_running;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid & hit_global) begin
      global_rdata_q <= global_rdata;
    end
  end

  // east column stages
  for (genvar t = 0; t < 4; t++) begin : g_track_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reg_req[t]       <= 1'b0;
        track_rdata_q[t] <= 32'd0;
      end else begin
        reg_req[t]       <= cmd_valid & hit_track & (track == t);
        track_rdata_q[t] <= reg_ack[t] ? reg_rdata[t] : 32'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (cmd_valid & hit_track & (track == t)) begin
        reg_write[t] <= cmd_write;
        reg_addr[t]  <= cmd_addr[5:0];
        reg_wdata[t] <= cmd_wdata;
      end
    end
  end

  assign track_rdata = track_rdata_q[0] | track_rdata_q[1] | track_rdata_q[2] | track_rdata_q[3];

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_rdata <= 32'd0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= pending[3];
      if (pending[3]) begin
        rsp_error <= error_q;
        if (!read_q | error_q) begin
          rsp_rdata <= 32'd0;
        end else if (global_q) begin
          rsp_rdata <= global_rdata_q;
        end else if (track_q) begin
          rsp_rdata <= track_rdata;
        end else if (capture_q) begin
          rsp_rdata <= capture_rdata;
        end else begin
          rsp_rdata <= 32'd0;
        end
      end
    end
  end

endmodule
