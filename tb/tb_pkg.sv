// Testbench common state

package tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Outcome of an AXI4-Lite transfer
  localparam int ANSWERED = 0;
  localparam int DROPPED = 1;
  localparam int TIMED_OUT = 2;

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

endpackage
