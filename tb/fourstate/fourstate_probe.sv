// Unknown-value monitor for one output port
module fourstate_probe #(
  parameter string NAME = "",
  parameter int    WIDTH = 1
) (
  input logic             clock,
  input logic             reset_window,
  input logic             run_window,
  input logic             qualifier,
  input logic [WIDTH-1:0] value
);

  int reset_samples = 0;
  int reset_unknown = 0;
  int run_cycles = 0;
  int run_samples = 0;
  int run_unknown = 0;
  realtime first_time = 0;
  logic [WIDTH-1:0] first_value;

  // Sampled mid-cycle, away from the clock's own edge
  always @(negedge clock) begin
    if (reset_window === 1'b1) begin
      reset_samples++;
      if ($isunknown(value)) begin
        if (reset_unknown == 0 && run_unknown == 0) begin
          first_time = $realtime;
          first_value = value;
        end
        reset_unknown++;
      end
    end

    if (run_window === 1'b1) begin
      run_cycles++;
      if (qualifier === 1'b1) begin
        run_samples++;
        if ($isunknown(value)) begin
          if (reset_unknown == 0 && run_unknown == 0) begin
            first_time = $realtime;
            first_value = value;
          end
          run_unknown++;
        end
      end
    end
  end

  // A window in which the probe never sampled counts as a miss, because
  // then the clock or the window is broken and nothing was checked.
  task automatic report(output bit failed);
    string verdict;
    string note;

    failed = reset_samples == 0 || run_cycles == 0 || reset_unknown != 0 || run_unknown != 0;
    verdict = failed ? "FAIL" : "pass";
    note = "";
    if (reset_samples == 0 || run_cycles == 0) begin
      note = "  not sampled";
    end else if (reset_unknown != 0 || run_unknown != 0) begin
      note = $sformatf("  first unknown sample at %0.2f ns: %h", first_time, first_value);
    end else if (run_samples == 0) begin
      note = "  never valid after reset";
    end
    $display("%-18s %5d  %6d %6d  %6d %6d  %s%s", NAME, WIDTH, reset_samples, reset_unknown,
             run_samples, run_unknown, verdict, note);
  endtask

endmodule
