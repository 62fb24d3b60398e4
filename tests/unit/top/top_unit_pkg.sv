// State shared by the top unit bench and its partition stubs
package top_unit_pkg;

  int errors = 0;

  // Table bus: answer delay, commands seen and writes applied by each slice stub
  int answer_delay[4] = '{0, 0, 0, 0};
  int commands[4] = '{0, 0, 0, 0};
  int writes_applied[4] = '{0, 0, 0, 0};
  bit table_busy[4] = '{0, 0, 0, 0};
  logic [2:0] slice_flags[4];
  logic [5:0] slice_live[4];

  // Combiner status: flags to set, clear pulses seen and when
  logic [31:0] stat_set = '0;
  int clear_pulses[4] = '{0, 0, 0, 0};
  time last_clear_time[4];
  time last_set_time;

  // Random traffic on the partition links, and the beats of a completion or
  // result on the links between the slices and the combiner
  bit traffic = 1'b0;
  int link_beats = 2;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s", $time, message);
  endfunction

endpackage
