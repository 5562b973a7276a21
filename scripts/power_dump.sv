// Workload activity dump of one level

module power_dump;
  initial begin
    $dumpfile(`POWER_VCD);
    $dumpvars(1, `POWER_SCOPE);
  end
endmodule

bind lsc_tb power_dump u_power_dump();
