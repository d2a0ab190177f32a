// Scan output gates

module cuesta_scan_out_gate (
  input  logic       test_mode,
  input  logic [7:0] scan_tail,
  output logic [7:0] scan_out
);

  // Scan stitching reconnects input B of each gate to the last flop of its chain.
  sg13g2_and2_1 u_scan_out_gate_0 (.A(test_mode), .B(scan_tail[0]), .X(scan_out[0]));
  sg13g2_and2_1 u_scan_out_gate_1 (.A(test_mode), .B(scan_tail[1]), .X(scan_out[1]));
  sg13g2_and2_1 u_scan_out_gate_2 (.A(test_mode), .B(scan_tail[2]), .X(scan_out[2]));
  sg13g2_and2_1 u_scan_out_gate_3 (.A(test_mode), .B(scan_tail[3]), .X(scan_out[3]));
  sg13g2_and2_1 u_scan_out_gate_4 (.A(test_mode), .B(scan_tail[4]), .X(scan_out[4]));
  sg13g2_and2_1 u_scan_out_gate_5 (.A(test_mode), .B(scan_tail[5]), .X(scan_out[5]));
  sg13g2_and2_1 u_scan_out_gate_6 (.A(test_mode), .B(scan_tail[6]), .X(scan_out[6]));
  sg13g2_and2_1 u_scan_out_gate_7 (.A(test_mode), .B(scan_tail[7]), .X(scan_out[7]));

endmodule
