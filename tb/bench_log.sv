// Testbench messages and error count

`timescale 1ns/1ps

class bench_log;

  static string test_name = "";
  static int errors = 0;
  static int limit = 30;

  static function void note(string message);
    $display("[%s] %0.1f ns: %s", test_name, $realtime, message);
  endfunction

  static function void stop_failed();
    $display("[%s] %0.1f ns: %0d errors", test_name, $realtime, errors);
    $display("BENCH FAIL");
    $fatal(1, "testbench run %s failed", test_name);
  endfunction

  static function void fail(string message);
    errors++;
    $display("ERROR [%s] %0.1f ns: %s", test_name, $realtime, message);
    if (errors >= limit) stop_failed();
  endfunction

  static function void abort(string message);
    fail(message);
    stop_failed();
  endfunction

endclass
