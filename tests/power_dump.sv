// Switching activity of the design under test over one window of a run.
`timescale 1ns / 1ps

module power_dump;

  real from_ns;
  real to_ns;
  string file_name;

  // Only the netlist's own nets are dumped, not the insides of the cell
  // models, which the power analysis does not read.
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("dump_file=%s", file_name))
        file_name = "activity.vcd";
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(1, `DUMP_SCOPE);
      #(to_ns - from_ns);
      $display("power_dump: %0.0f ns to %0.0f ns in %s", from_ns, to_ns, file_name);
      $finish;
    end
  end

endmodule
