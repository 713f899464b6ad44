// Power activity dump

module power_dump;
  string vcd_path;

  // Dump the netlist down to the cell pins
  initial begin
    if (!$value$plusargs("power_vcd=%s", vcd_path))
      $fatal(1, "power_dump: +power_vcd=FILE is required");
    $dumpfile(vcd_path);
    $dumpvars(0, `POWER_SCOPE);
  end
endmodule
