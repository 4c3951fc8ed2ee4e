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

  // Newest window
  // A copy of the newest entry and its index are kept in registers, so the
  // merge test does not go through the pointer decrement and the 8-way read
  // mux before the write enables (7 ns at the slow corner).
  logic [2:0]  newest;
  logic [15:0] newest_start;
  logic [15:0] newest_end;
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

  assign touches = 1'(16'(newest_end + 16'd1 - push_start) >> 15) == 1'b0;
  assign pop_newest = pop && (count == 4'd1);
  logic        merge_test;

  assign merge_test = push && (count != 4'd0) && (touches || (count == 4'd8));
  assign merge = merge_test && !pop_newest;
  assign append = push && !merge;
  assign later_end = 1'(16'(newest_end - push_end) >> 15);

  // A push can start at most L + 62 samples before its own index, so once
  // the newest start lies 16,384 or more behind a merged push it can never
  // move again. newest_far records that, because the signed difference turns
  // over when a merged window grows past 32,767 samples.
  logic [15:0] start_difference;
  logic        newest_far;

  assign start_difference = push_start - newest_start;
  assign earlier_start = start_difference[15] && !newest_far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        window_start[i] <= '0;
        window_end[i] <= '0;
      end
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      newest <= 3'd7;
      newest_start <= '0;
      newest_end <= '0;
      newest_far <= 1'b0;
    end else begin
      // The entries are written without waiting for pop, which comes late
      // from the head compare. A push below eight entries always writes the
      // free entry at the write pointer, and a merge test always writes the
      // newest entry. Whichever of the two the pop decision rejects lies
      // outside the live entries and is never read.
      if (push && (count != 4'd8)) begin
        window_start[write_pointer] <= push_start;
        window_end[write_pointer] <= push_end;
      end
      if (merge_test) begin
        if (earlier_start) begin
          window_start[newest] <= push_start;
        end
        if (later_end) begin
          window_end[newest] <= push_end;
        end
      end

      if (append) begin
        write_pointer <= write_pointer + 3'd1;
        newest <= write_pointer;
        newest_start <= push_start;
        newest_end <= push_end;
        newest_far <= 1'b0;
      end else if (merge) begin
        if (earlier_start) begin
          newest_start <= push_start;
        end
        if (later_end) begin
          newest_end <= push_end;
        end
        if (start_difference[15:14] == 2'b01) begin
          newest_far <= 1'b1;
        end
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(append) - 4'(pop);
    end
  end

  // The copies always equal the entry that the write pointer last filled.
  // From a random start the registers hold arbitrary values until the first
  // reset, so the check is armed by a clock edge in reset and starts two
  // edges after it (simulation only; nothing reads check_armed).
  bit check_armed = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (check_armed && $past(check_armed, 2) && rst_n && $past(rst_n)) begin
      assert (newest == 3'(write_pointer - 3'd1) && newest_start == window_start[newest] &&
              newest_end == window_end[newest])
        else $error("newest window copy differs from its entry");
    end
  end

endmodule
