// PLL model settings

package pll_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Set by a testbench: LOCK is low and CLKOUT stops while this is 1
  bit force_unlock = 1'b0;

  // Time from a stable RESET and DIV to LOCK
  int unsigned lock_time_ns = 2000;

endpackage
