module trk_divider_step (
  input  logic [25:0] remainder,
  input  logic [1:0]  entering,
  input  logic [25:0] divisor,
  input  logic [27:0] divisor_triple,
  output logic [1:0]  digit,
  output logic [25:0] remainder_next
);

  // the three trial subtractions run side by side
  logic [27:0] trial;
  logic [28:0] less_once;
  logic [28:0] less_twice;
  logic [28:0] less_thrice;

  assign trial       = {remainder, entering};
  assign less_once   = {1'b0, trial} - {3'b000, divisor};
  assign less_twice  = {1'b0, trial} - {2'b00, divisor, 1'b0};
  assign less_thrice = {1'b0, trial} - {1'b0, divisor_triple};

  always_comb begin
    if (!less_thrice[28]) begin
      digit          = 2'd3;
      remainder_next = less_thrice[25:0];
    end else if (!less_twice[28]) begin
      digit          = 2'd2;
      remainder_next = less_twice[25:0];
    end else if (!less_once[28]) begin
      digit          = 2'd1;
      remainder_next = less_once[25:0];
    end else begin
      digit          = 2'd0;
      remainder_next = trial[25:0];
    end
  end

endmodule
