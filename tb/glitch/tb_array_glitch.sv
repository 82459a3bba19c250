`timescale 1ns/1ps
module tb_array_glitch;
  logic        clk = 1'b0;
  logic [17:0] a = '0;
  logic [17:0] b = '0;
  logic        negate = 1'b0;
  logic [34:0] addend = '0;
  logic [40:0] sum;
  logic [40:0] carry;
  string       inputs;
  string       dump;
  real         from_ns;
  real         to_ns;
  real         stamp;
  int          file;
  int          cycles;
  logic [17:0] next_a;
  logic [17:0] next_b;
  logic        next_negate;
  logic [34:0] next_addend;

  first_array dut (.clk, .a, .b, .negate, .addend, .sum, .carry);

  always #0.47 clk = ~clk;

  // Each captured line holds the inputs seen at one rising edge of the RTL run. They are applied
  // 20 ps after the edge before it, as from a register, and the line ahead of the window is
  // applied too, so that the first cycle of the window starts from its real state.
  initial begin
    if (!$value$plusargs("inputs=%s", inputs) || !$value$plusargs("dump=%s", dump)
        || !$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)) begin
      $fatal(1, "+inputs, +dump, +from_ns and +to_ns are needed");
    end
    file = $fopen(inputs, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", inputs);
    end
    $dumpfile(dump);
    $dumpvars(1, dut);
    cycles = 0;
    while ($fscanf(file, "%f %h %h %h %h\n", stamp, next_a, next_b, next_negate, next_addend) == 5) begin
      if (stamp < from_ns - 0.94 || stamp >= to_ns) begin
        continue;
      end
      @(posedge clk);
      #0.020;
      {a, b, negate, addend} = {next_a, next_b, next_negate, next_addend};
      cycles++;
    end
    if (cycles == 0) begin
      $fatal(1, "no captured inputs between %0.2f ns and %0.2f ns", from_ns, to_ns);
    end
    @(posedge clk);
    @(posedge clk);
    $display("CYCLES %0d", cycles);
    $display("BENCH PASS");
    $finish;
  end
endmodule
