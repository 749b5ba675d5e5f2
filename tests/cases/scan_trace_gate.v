// ----------------------------------------------------------------------------
// scan_trace_gate.v   Scan tracer input: one chain that leaves through an
// AND gate. Written for the tracer's gate case; the module name is the hop's
// so that the tracer reads it as a level of its own. GATE_INPUT is replaced
// by test_mode (good netlist) or by other_in (bad netlist).
// ----------------------------------------------------------------------------
module nxr_hop (scan_in, scan_out, test_mode, other_in, clk);
  input  [0:0] scan_in;
  output [0:0] scan_out;
  input        test_mode;
  input        other_in;
  input        clk;
  wire         test_mode_buffered;
  wire         chain_end;
  wire         unused_d;
  BUFx2_ASAP7_75t_L test_mode_port_buffer (.A(test_mode), .Y(test_mode_buffered));
  SDFHx1_ASAP7_75t_L flop (.CLK(clk), .D(unused_d), .SE(test_mode), .SI(scan_in[0]), .QN(chain_end));
  AND2x2_ASAP7_75t_L scan_out_gate_0 (.A(chain_end), .B(GATE_INPUT), .Y(scan_out[0]));
endmodule
