module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer word;

  // a write replaces the word and a read in the same cycle returns the old one
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      // an unknown enable, write or address may have hit any word
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1) begin
          mem[word] <= {BITS{1'bx}};
        end
      end
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
