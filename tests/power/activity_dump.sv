// Activity dump of the design under test, bound into the locked testbench
module power_dump;
  timeunit 1ps;
  timeprecision 1ps;

  string path = "activity.vcd";

  initial begin
    void'($value$plusargs("power_vcd=%s", path));
    $dumpfile(path);
    // The simulator dumps the whole bench whatever scope is given here, and
    // read_vcd's -scope picks out the design.
    $dumpvars(0, iommu_tb.dut);
  end

  // end of the run, for the check that the file is complete
  final begin
    $dumpflush;
    $display("DUMP END %0d ps", $time);
  end

endmodule

bind iommu_tb power_dump u_power_dump ();
