// Reset synchronizer: asserted asynchronously, released after two clock edges.
// In test mode the output is held inactive so that scan shift is never reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic clear_n;

  // The stages sit on a scan chain, and their reset input can come from
  // other scan flops, so test mode also holds the stages' own clear off.
  assign clear_n = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2 | test_mode;

endmodule
