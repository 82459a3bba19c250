module trk_reset_sync (
  input  logic clk,
  input  logic pin_rst_n,
  output logic rst_n
);

  logic meta;

  // plain flops, because the scan flops of the kit have no asynchronous reset
  always_ff @(posedge clk) begin
    meta <= pin_rst_n;
    rst_n <= meta;
  end

endmodule
