`timescale 1ns/1ps

// Runs beside vffn_tb as a second top and ends the run at the close of a power window.
module power_window;

  longint end_ps;

  initial begin
    if (!$value$plusargs("window_end_ps=%d", end_ps) || end_ps <= 0) begin
      $display("POWER WINDOW FAIL: no +window_end_ps");
      $fatal(1, "no +window_end_ps");
    end
    #(end_ps * 1ps);
    $display("POWER WINDOW END %0d ps", longint'($realtime * 1000.0));
    $finish;
  end

endmodule
