// Unknown-value counting and verdict of the reset checks

  // The including bench sets LEVEL and CHECK_CYCLES.

  integer failures = 0;
  integer samples = 0;

  task report(input [8*24-1:0] name, input value_unknown);
    if (value_unknown) begin
      failures = failures + 1;
      if (failures <= 20) $display("XCHECK FAIL %0s: %0s is X or Z at %0.1f ns", LEVEL, name, $realtime);
    end
  endtask

  task finish_check;
    $display("xcheck %0s: %0d cycles sampled, %0d unknown values", LEVEL, samples, failures);
    if (failures == 0 && samples >= CHECK_CYCLES) $display("XCHECK PASS %0s", LEVEL);
    else $display("XCHECK FAIL %0s", LEVEL);
    $finish;
  endtask

  // Watchdog
  initial begin
    #((CHECK_CYCLES + 400) * 1.0);
    $display("XCHECK FAIL %0s: watchdog", LEVEL);
    $finish;
  end
