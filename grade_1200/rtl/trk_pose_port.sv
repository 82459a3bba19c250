module trk_pose_port (
  input  logic         clk,
  input  logic         port_open,
  input  logic         scan_en,
  input  logic         load,
  input  logic [191:0] pose,
  input  logic [7:0]   tag,
  output logic         full,
  output logic [191:0] pose_data,
  output logic [7:0]   pose_tag,
  output logic         pose_valid,
  input  logic         pose_ready
);

  logic valid;
  logic load_clk;

  trk_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    pose_data <= pose;
    pose_tag <= tag;
  end

  // pose_ready reaches this one flop through a single gate, because the register must empty in the cycle of the transfer
  // port_open falls a cycle ahead of the logic's reset and withdraws the pose before the reset reaches it
  always_ff @(posedge clk) begin
    valid <= port_open && (load || (valid && !pose_ready));
  end

  assign pose_valid = valid;
  assign full = valid;

endmodule
