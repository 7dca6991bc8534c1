// Activity dump over the power window

module power_window (
  input real power_from_ns
);
  string file;

  // Start the dump where the bench opens its window; the script cuts it where the window closes
  initial begin
    if ($value$plusargs("activity=%s", file)) begin
      wait (power_from_ns >= 0.0);
      if (power_from_ns > $realtime) #(power_from_ns - $realtime);
      $display("POWER: dumping activity to %s from %0.3f ns", file, $realtime);
      $dumpfile(file);
      $dumpvars(0, francolin_bic_tb.dut);
    end
  end
endmodule

bind francolin_bic_tb power_window window (.power_from_ns(power_from_ns));
