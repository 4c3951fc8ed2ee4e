// Defect windows as sample index ranges, eight deep. A new window that starts
// at or before the newest window's end plus one is merged into it, and so is
// any window that arrives while the FIFO is full.
module window_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [15:0] push_start,
  input  logic [15:0] push_end,
  input  logic        pop,
  output logic        head_valid,
  output logic [15:0] head_start,
  output logic [15:0] head_end
);

  logic [15:0] window_start [8];
  logic [15:0] window_end [8];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  count;
  logic [2:0]  newest;

  assign newest = write_pointer - 3'd1;
  assign head_valid = (count != 4'd0);
  assign head_start = window_start[read_pointer];
  assign head_end = window_end[read_pointer];

  // Merge decision against the newest window
  logic        touches;
  logic        pop_newest;
  logic        merge;
  logic        append;
  logic        later_end;
  logic        earlier_start;

  assign touches = 1'(16'(window_end[newest] + 16'd1 - push_start) >> 15) == 1'b0;
  assign pop_newest = pop && (count == 4'd1);
  assign merge = push && (count != 4'd0) && !pop_newest && (touches || (count == 4'd8));
  assign append = push && !merge;
  assign later_end = 1'(16'(window_end[newest] - push_end) >> 15);
  assign earlier_start = 1'(16'(push_start - window_start[newest]) >> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        window_start[i] <= '0;
        window_end[i] <= '0;
      end
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (append) begin
        window_start[write_pointer] <= push_start;
        window_end[write_pointer] <= push_end;
        write_pointer <= write_pointer + 3'd1;
      end else if (merge) begin
        if (earlier_start) begin
          window_start[newest] <= push_start;
        end
        if (later_end) begin
          window_end[newest] <= push_end;
        end
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(append) - 4'(pop);
    end
  end

endmodule
