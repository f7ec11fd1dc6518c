// ===========================================================================
// activity_window.sv : ends a bench run at the close of a window
// ===========================================================================

`timescale 1ns / 1ps

module activity_window;

  real end_ns;

  initial begin
    if ($value$plusargs("window_end_ns=%f", end_ns)) begin
      #(end_ns);
      $display("%0.1f ns: activity window closed", $realtime);
      $finish;
    end
  end

endmodule
