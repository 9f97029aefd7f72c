`timescale 1ns/1ps

package bench_report_pkg;

  int checks_passed = 0;

  function automatic void bench_fail(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
  endfunction

  function automatic void bench_check(bit condition, string message);
    if (!condition) bench_fail(message);
    checks_passed++;
  endfunction

endpackage
