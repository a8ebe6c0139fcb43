// Testbench common state

package tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Lane count of the build under test
  localparam int LANES = isc_pkg::LANES;

  // The specification's cycle table, three lanes then four
  localparam real NONZEROS_PER_CYCLE_OF [2] = '{0.75, 1.0};
  localparam int  NZ_COUNT_DELAY_OF [2] = '{14, 14};
  localparam int  SCALE_CYCLES_OF [2] = '{3104, 3104};
  localparam int  FIRST_SUM_CYCLES_OF [2] = '{2826, 2826};
  localparam int  SUM_GROUP_CYCLES_OF [2] = '{19, 19};
  localparam int  SUM_EXTRA_CYCLES_OF [2] = '{10, 10};
  localparam int  LAST_SUM_CYCLES_OF [2] = '{20, 20};
  localparam int  FOLD_GROUP_CYCLES_OF [2] = '{27, 27};
  localparam int  FOLD_EXTRA_CYCLES_OF [2] = '{2, 2};
  localparam int  LAST_FOLD_CYCLES_OF [2] = '{22, 22};

  // Column of this build
  // Any other lane count reads column 0 here, and check_table_column() fails the run.
  localparam int COLUMN = (LANES == 4) ? 1 : 0;
  localparam real NONZEROS_PER_CYCLE = NONZEROS_PER_CYCLE_OF[COLUMN];
  localparam int  NZ_COUNT_DELAY = NZ_COUNT_DELAY_OF[COLUMN];
  localparam int  SCALE_CYCLES = SCALE_CYCLES_OF[COLUMN];
  localparam int  LAST_FOLD_CYCLES = LAST_FOLD_CYCLES_OF[COLUMN];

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

  function automatic void check_table_column();
    if (LANES != 3 && LANES != 4) begin
      fail($sformatf("LANES is %0d, and the cycle table has columns for 3 and 4 only", LANES));
    end
  endfunction

  // Groups of round j, 2^(9 - j)
  function automatic int groups(input int round);
    return 1 << (9 - round);
  endfunction

  // SUM of a round, from its first cycle to the unit's own share being ready
  function automatic int sum_cycles(input int round);
    if (round == 1) begin
      return FIRST_SUM_CYCLES_OF[COLUMN];
    end
    if (round == 10) begin
      return LAST_SUM_CYCLES_OF[COLUMN];
    end
    return groups(round) * SUM_GROUP_CYCLES_OF[COLUMN] + SUM_EXTRA_CYCLES_OF[COLUMN];
  endfunction

  // FOLD of rounds 1 to 9, cycles with PHASE = FOLD
  function automatic int fold_cycles(input int round);
    return groups(round) * FOLD_GROUP_CYCLES_OF[COLUMN] + FOLD_EXTRA_CYCLES_OF[COLUMN];
  endfunction

endpackage
