`timescale 1ns / 1ps

module rhe_power_tb;

  rhe_tb tb ();

  // WINDOW DUMP
  // The run ends at the window's end, so the VCD carries no $dumpoff values.
  initial begin
    string vcd_file;
    real from_ns;
    real to_ns;
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("POWER WINDOW FAIL: +from_ns and +to_ns missing or empty");
        $finish;
      end
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, tb.dut);
      #(to_ns - from_ns);
      $display("POWER WINDOW %0.1f %0.1f %s", from_ns, to_ns, vcd_file);
      $finish;
    end
  end

endmodule
