module trk_operand_select
  import trk_arith_pkg::*;
#(
  parameter logic [7:0][SOURCES-1:0] A_USED = '0,
  parameter logic [7:0][SOURCES-1:0] B_USED = '0
) (
  input  logic                           clk,
  input  issue_t      [7:0]              next_issues,
  output logic        [7:0][SOURCES-1:0] a_select,
  output logic        [7:0][SOURCES-1:0] b_select
);

  // one register for each source that the program can give a unit, the others tied off
  for (genvar m = 0; m < 8; m++) begin : g_unit
    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      if (A_USED[m][s]) begin : g_a
        logic selected;

        always_ff @(posedge clk) begin
          selected <= next_issues[m].valid && next_issues[m].a == source_t'(s);
        end

        assign a_select[m][s] = selected;
      end else begin : g_no_a
        assign a_select[m][s] = 1'b0;
      end

      if (B_USED[m][s]) begin : g_b
        logic selected;

        always_ff @(posedge clk) begin
          selected <= next_issues[m].valid && next_issues[m].b == source_t'(s);
        end

        assign b_select[m][s] = selected;
      end else begin : g_no_b
        assign b_select[m][s] = 1'b0;
      end
    end
  end

endmodule
