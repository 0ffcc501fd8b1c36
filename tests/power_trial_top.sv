// Power trial top

`timescale 1ns/1ps

module power_trial_top;

  xpic_tb bench ();

  // stop at the end of the activity window, when one is given
  // The bench prints its window only after the window has passed, so the first
  // run goes whole and the second is cut here.
  real window_end_ns;

  initial begin
    if ($value$plusargs("power_trial_end_ns=%f", window_end_ns)) begin
      #(window_end_ns);
      $display("power_trial: activity window closed at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
