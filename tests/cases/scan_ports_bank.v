// A bank netlist that check_scan_ports.tcl must reject with the faults of the expect lines, and no others.
// Chain 0 is stitched as the flow stitches it, and every other scan input is joined wrongly.
// expect CHECK FAIL: scan_in[1] reaches gate/A (NAND2xp33_ASAP7_75t_R), which is not the scan input of
// expect CHECK FAIL: scan_in[2] reaches flop2/SI (SDFHx1_ASAP7_75t_R), which has its scan enable from scan_en through
// expect CHECK FAIL: scan_in[2] reaches output port scan_out[3]
// expect CHECK FAIL: scan_in[3] reaches flop3/SI (SDFHx1_ASAP7_75t_R), which has its scan enable from tie/H (TIEHIx1
// expect CHECK FAIL: scan_in[3] reaches flop0/D (SDFHx1_ASAP7_75t_R), which is not the scan input of
module vpf_bank (clk, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input data_in;
  output data_out;

  wire enable;
  wire enable_low;
  wire high;
  wire chain0;
  wire chain2;
  wire chain3;

  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
  INVx1_ASAP7_75t_R enable_inverter (.A(scan_en), .Y(enable_low));
  TIEHIx1_ASAP7_75t_R tie (.H(high));

  BUFx2_ASAP7_75t_R buffer0 (.A(scan_in[0]), .Y(chain0));
  SDFHx1_ASAP7_75t_R flop0 (.CLK(clk), .D(scan_in[3]), .SE(enable), .SI(chain0), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_R flop1 (.CLK(clk), .D(data_in), .SE(enable), .SI(scan_in[1]), .QN(scan_out[1]));
  NAND2xp33_ASAP7_75t_R gate (.A(scan_in[1]), .B(data_in), .Y(data_out));

  INVx1_ASAP7_75t_R inverter2 (.A(scan_in[2]), .Y(chain2));
  SDFHx1_ASAP7_75t_R flop2 (.CLK(clk), .D(data_in), .SE(enable_low), .SI(chain2), .QN(scan_out[2]));
  BUFx2_ASAP7_75t_R bypass2 (.A(chain2), .Y(scan_out[3]));

  BUFx2_ASAP7_75t_R buffer3 (.A(scan_in[3]), .Y(chain3));
  SDFHx1_ASAP7_75t_R flop3 (.CLK(clk), .D(data_in), .SE(high), .SI(chain3), .QN());
endmodule
