// Activity dump for power runs

module power_window;
  real from_ns;
  real to_ns;
  string file_name;

  // Dump the design over the bench's power window. Verilator's SAIF ignores
  // $dumpoff and counts until the end, so the run stops where the window
  // closes, after a first run without the dump has passed.
  initial begin
    if ($value$plusargs("dump_file=%s", file_name)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns))
        $fatal(1, "power window: +dump_file needs +dump_from_ns and +dump_to_ns");
      #(from_ns);
      $display("power window: dumping from %0.1f ns to %0s", $realtime, file_name);
      $dumpfile(file_name);
      $dumpvars(0, bichir_dfe_tb.dut);
      #(to_ns - from_ns);
      $display("power window: closed at %0.1f ns", $realtime);
      $finish;
    end
  end
endmodule

bind bichir_dfe_tb power_window u_power_window ();
