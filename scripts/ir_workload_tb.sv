// Workload bench with a value dump

`timescale 1ns/1ps

module ir_workload_tb;

  cau_tb bench ();

  // Dump the nets of the top and of each partition, but not those inside
  // the cells, which the power analysis finds from the nets.
  string dump_file = "workload.vcd";

  initial begin
    void'($value$plusargs("ir_vcd=%s", dump_file));
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_part0);
    $dumpvars(1, bench.dut.u_part1);
    $dumpvars(1, bench.dut.u_part2);
    $dumpvars(1, bench.dut.u_part3);
  end

endmodule
