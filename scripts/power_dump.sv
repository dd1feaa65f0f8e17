// The netlist is flat, so its first level holds every net of the engine and nothing inside the cell models.
module power_dump;
  string file;

  initial
    if ($value$plusargs("dump=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, ffa_engine_tb.dut);
    end
endmodule
