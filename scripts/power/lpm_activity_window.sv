// ============================================================================
// lpm_activity_window.sv   switching activity of the part over one window
// ============================================================================

`timescale 1ns/1ps

module lpm_activity_window;

  lpm_slice_tb bench ();

  real   start_ns;
  real   end_ns;
  string file = "activity.vcd";

  // The run ends with the window, so the bench reports no figures here.
  initial begin
    if (!$value$plusargs("window_start_ns=%f", start_ns) || !$value$plusargs("window_end_ns=%f", end_ns)) begin
      $error("ACTIVITY FAIL: +window_start_ns and +window_end_ns are required");
      $finish;
    end
    void'($value$plusargs("activity_file=%s", file));
    $dumpfile(file);
    #(start_ns);
    $dumpvars(0, bench.dut);
    #(end_ns - start_ns);
    $dumpall;
    $dumpflush;
    $display("ACTIVITY window %0.3f to %0.3f ns written to %s", start_ns, end_ns, file);
    $finish;
  end

endmodule
