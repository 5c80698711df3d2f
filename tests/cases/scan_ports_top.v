// A top netlist that check_scan_ports.tcl must reject with the faults of the expect lines, and no others. The
// bank is a module with ports alone, so that no view is read. Bank 0 is joined as the flow joins it.
// expect CHECK FAIL: u_bank1/scan_en is from scan_en through an odd number of inverters (1)
// expect CHECK FAIL: scan_in[4] reaches gate/A (AND2x2_ASAP7_75t_R), which is not the scan input of
// expect CHECK FAIL: scan_in[5] reaches no bank scan input
// expect CHECK FAIL: u_bank1/scan_out[1] drives nothing
// expect CHECK FAIL: u_bank1/scan_out[2] reaches port scan_out[8], which the constraints do not count as
// expect CHECK FAIL: u_bank1/scan_out[3] reaches gate/B (AND2x2_ASAP7_75t_R), which is not the scan input of
// expect CHECK FAIL: scan_out[5] is driven by spine/QN (SDFHx1_ASAP7_75t_R), not by a bank scan output
// expect CHECK FAIL: scan_out[6] is driven by tie/L (TIELOx1_ASAP7_75t_R), not by a bank scan output
module vpf_bank (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
endmodule

module vpf_top (clk, scan_en, scan_in, scan_out, data_out);
  input clk;
  input scan_en;
  input [8:0] scan_in;
  output [8:0] scan_out;
  output data_out;

  wire enable;
  wire enable_low;
  wire low;
  wire [3:0] bank0_in;
  wire [3:0] bank0_out;
  wire [3:0] bank1_out;

  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
  INVx1_ASAP7_75t_R enable_inverter (.A(scan_en), .Y(enable_low));
  TIELOx1_ASAP7_75t_R tie (.L(low));

  BUFx2_ASAP7_75t_R in0 (.A(scan_in[0]), .Y(bank0_in[0]));
  BUFx2_ASAP7_75t_R in1 (.A(scan_in[1]), .Y(bank0_in[1]));
  BUFx2_ASAP7_75t_R in2 (.A(scan_in[2]), .Y(bank0_in[2]));
  BUFx2_ASAP7_75t_R in3 (.A(scan_in[3]), .Y(bank0_in[3]));
  vpf_bank u_bank0 (.clk(clk), .scan_en(enable), .scan_in(bank0_in), .scan_out(bank0_out));
  BUFx2_ASAP7_75t_R out0 (.A(bank0_out[0]), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R out1 (.A(bank0_out[1]), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R out2 (.A(bank0_out[2]), .Y(scan_out[2]));
  BUFx2_ASAP7_75t_R out3 (.A(bank0_out[3]), .Y(scan_out[3]));

  vpf_bank u_bank1 (.clk(clk), .scan_en(enable_low), .scan_in({scan_in[7], scan_in[6], low, scan_in[4]}),
                    .scan_out(bank1_out));
  AND2x2_ASAP7_75t_R gate (.A(scan_in[4]), .B(bank1_out[3]), .Y(data_out));
  BUFx2_ASAP7_75t_R out4 (.A(bank1_out[0]), .Y(scan_out[4]));
  BUFx2_ASAP7_75t_R out8 (.A(bank1_out[2]), .Y(scan_out[8]));
  BUFx2_ASAP7_75t_R out7 (.A(bank1_out[3]), .Y(scan_out[7]));

  SDFHx1_ASAP7_75t_R spine (.CLK(clk), .D(scan_in[8]), .SE(enable), .SI(scan_in[5]), .QN(scan_out[5]));
  BUFx2_ASAP7_75t_R out6 (.A(low), .Y(scan_out[6]));
endmodule
