// Power window of a bench run
`timescale 1ns/1ps

module power_window;

  string file;
  real from_ns;

  // start the dump at the window
  // The simulator keeps dumping to the end of the run, so the power script reads only up to the window's end.
  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns))
        $fatal(1, "power window: +power_from_ns is missing");
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0);
      $display("power window: dump starts at %0t", $realtime);
    end
  end

endmodule

bind rsp_tb power_window u_power_window();
