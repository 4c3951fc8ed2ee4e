# Copies of two track RTL files with registers added inside the fixed loops:
# three stages on the phase error ahead of the loop filter, and a copy of the
# state metrics that the add-compare-select reads instead of the metrics.
#
# tclsh loop_extra_stages.tcl RTL_DIR OUTPUT_DIR

lassign $argv rtl output
file mkdir $output

proc edit {source target replacements} {
    set handle [open $source]
    set text [read $handle]
    close $handle
    foreach {old new} $replacements {
        if {[string first $old $text] < 0} {
            puts stderr "loop_extra_stages: '$old' not found in $source"
            exit 1
        }
        set text [string map [list $old $new] $text]
    }
    set handle [open $target w]
    puts -nonewline $handle "// Written by tests/cases/loop_extra_stages.tcl from $source\n$text"
    close $handle
}

edit $rtl/timing_recovery.sv $output/timing_recovery.sv {
    "assign phase_scaled = 24'(phase_error) <<< 12;"
    "logic signed \[11:0\] phase_error_late \[3\];

  always_ff @(posedge clk) begin
    phase_error_late\[0\] <= phase_error;
    phase_error_late\[1\] <= phase_error_late\[0\];
    phase_error_late\[2\] <= phase_error_late\[1\];
  end

  assign phase_scaled = 24'(phase_error_late\[2\]) <<< 12;"
}

edit $rtl/npml_viterbi.sv $output/npml_viterbi.sv {
    "logic \[STATES-1:0\]            decision;"
    "logic \[STATES-1:0\]            decision;
  logic \[STATES-1:0\]\[11:0\]      metric_late;

  always_ff @(posedge clk) begin
    metric_late <= metric;
  end"
    "candidate_0 = metric\[pred_0\]"
    "candidate_0 = metric_late\[pred_0\]"
    "candidate_1 = metric\[pred_x\]"
    "candidate_1 = metric_late\[pred_x\]"
}
puts "loop_extra_stages: phase error delayed by 3 cycles, state metrics read through a register"
