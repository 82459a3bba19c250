// Inputs of the arrays in the RTL run, taken at every falling edge of core_clk, which holds the
// values that the next rising edge sees. The warp multiplier is written every cycle, and each
// multiply-accumulate unit only when one of its inputs changes, its addend included.
module tb_array_capture;
  string array_path;
  string unit_path;
  int    array_file;
  int    unit_file;
  logic [7:0][1023:0] held;
  logic [7:0][1023:0] seen;
  logic [7:0]         issuing;

  initial begin
    if (!$value$plusargs("array_inputs=%s", array_path) || !$value$plusargs("unit_inputs=%s", unit_path)) begin
      $fatal(1, "+array_inputs and +unit_inputs are needed");
    end
    array_file = $fopen(array_path, "w");
    unit_file = $fopen(unit_path, "w");
    if (array_file == 0 || unit_file == 0) begin
      $fatal(1, "cannot write %s or %s", array_path, unit_path);
    end
  end

  // warp multiplier of lane 0 in camera 0
  always @(negedge tb_seoul_trk.core_clk) begin
    $fwrite(array_file, "%0.3f %h %h %h %h\n", $realtime,
      tb_seoul_trk.dut.u_cam0.u_sampler.lanes[0].u_lane.u_warp.rotate[0].u_first.a,
      tb_seoul_trk.dut.u_cam0.u_sampler.lanes[0].u_lane.u_warp.rotate[0].u_first.b,
      tb_seoul_trk.dut.u_cam0.u_sampler.lanes[0].u_lane.u_warp.rotate[0].u_first.negate,
      tb_seoul_trk.dut.u_cam0.u_sampler.lanes[0].u_lane.u_warp.rotate[0].u_first.addend);
  end

  // multiply-accumulate units
  `define UNIT_INPUTS(U) {tb_seoul_trk.dut.u_arith.u_units.g_unit[U].u_mac.rst_n, \
    tb_seoul_trk.dut.u_arith.u_units.g_unit[U].u_mac.issuing, \
    tb_seoul_trk.dut.u_arith.u_units.g_unit[U].u_mac.operand_a, \
    tb_seoul_trk.dut.u_arith.u_units.g_unit[U].u_mac.operand_b, \
    tb_seoul_trk.dut.u_arith.u_units.g_unit[U].u_mac.base, \
    tb_seoul_trk.dut.u_arith.u_units.g_unit[U].u_mac.external, \
    tb_seoul_trk.dut.u_arith.u_units.g_unit[U].u_mac.negate, \
    tb_seoul_trk.dut.u_arith.u_units.g_unit[U].u_mac.quadruple, \
    tb_seoul_trk.dut.u_arith.u_units.g_unit[U].u_mac.shift, \
    tb_seoul_trk.dut.u_arith.u_units.g_unit[U].u_mac.externals, \
    tb_seoul_trk.dut.u_arith.u_units.g_unit[U].u_mac.addend}

  initial begin
    if ($bits(`UNIT_INPUTS(0)) > 1024) begin
      $fatal(1, "the inputs of a unit take %0d bits, more than the capture holds", $bits(`UNIT_INPUTS(0)));
    end
  end

  always @(negedge tb_seoul_trk.core_clk) begin
    held[0] = 1024'(`UNIT_INPUTS(0));
    issuing[0] = tb_seoul_trk.dut.u_arith.u_units.g_unit[0].u_mac.issuing;
    held[1] = 1024'(`UNIT_INPUTS(1));
    issuing[1] = tb_seoul_trk.dut.u_arith.u_units.g_unit[1].u_mac.issuing;
    held[2] = 1024'(`UNIT_INPUTS(2));
    issuing[2] = tb_seoul_trk.dut.u_arith.u_units.g_unit[2].u_mac.issuing;
    held[3] = 1024'(`UNIT_INPUTS(3));
    issuing[3] = tb_seoul_trk.dut.u_arith.u_units.g_unit[3].u_mac.issuing;
    held[4] = 1024'(`UNIT_INPUTS(4));
    issuing[4] = tb_seoul_trk.dut.u_arith.u_units.g_unit[4].u_mac.issuing;
    held[5] = 1024'(`UNIT_INPUTS(5));
    issuing[5] = tb_seoul_trk.dut.u_arith.u_units.g_unit[5].u_mac.issuing;
    held[6] = 1024'(`UNIT_INPUTS(6));
    issuing[6] = tb_seoul_trk.dut.u_arith.u_units.g_unit[6].u_mac.issuing;
    held[7] = 1024'(`UNIT_INPUTS(7));
    issuing[7] = tb_seoul_trk.dut.u_arith.u_units.g_unit[7].u_mac.issuing;
    for (int unit = 0; unit < 8; unit++) begin
      if (held[unit] !== seen[unit]) begin
        $fwrite(unit_file, "%0.3f %0d %b %h\n", $realtime, unit,
          issuing[unit], held[unit]);
      end
    end
    seen = held;
  end
endmodule

bind tb_seoul_trk tb_array_capture array_capture ();
