// Partition output clamps

module lsc_clamp (
  input  logic         enable,
  input  logic [144:0] sw_out,
  output logic [144:0] clamped
);

  // Place one kit AND gate per bit so isolation is explicit in the netlist
  for (genvar i = 0; i < 145; i++) begin : gen_bit
    sg13g2_and2_1 u_and (
      .A (sw_out[i]),
      .B (enable),
      .X (clamped[i])
    );
  end

endmodule
