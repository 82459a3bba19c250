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

  // Bit 0 of the last word is stuck at 1 in the instance whose path contains the text of
  // +bank_sram_fault, compared in letters, digits and underscores only, so that the name matches
  // in RTL and in netlists. The fault is for BIST, and no run that sets it tracks from that word.
  reg [8*200-1:0] fault_text;
  reg [8*200-1:0] path;
  reg [8*200-1:0] text_letters;
  reg [8*200-1:0] path_letters;
  reg fault;
  reg match;
  integer text_length;
  integer path_length;
  integer offset;
  integer position;

  function is_letter(input [7:0] character);
    is_letter = (character >= "a" && character <= "z") || (character >= "A" && character <= "Z")
                || (character >= "0" && character <= "9") || character == "_";
  endfunction

  initial begin
    fault = 1'b0;
    fault_text = 0;
    if ($value$plusargs("bank_sram_fault=%s", fault_text)) begin
      $sformat(path, "%m");
      text_letters = 0;
      path_letters = 0;
      text_length = 0;
      path_length = 0;
      for (position = 0; position < 200; position = position + 1) begin
        if (is_letter(fault_text[8*position +: 8])) begin
          text_letters[8*text_length +: 8] = fault_text[8*position +: 8];
          text_length = text_length + 1;
        end
        if (is_letter(path[8*position +: 8])) begin
          path_letters[8*path_length +: 8] = path[8*position +: 8];
          path_length = path_length + 1;
        end
      end
      for (offset = 0; text_length > 0 && offset + text_length <= path_length; offset = offset + 1) begin
        match = 1'b1;
        for (position = 0; position < text_length; position = position + 1) begin
          if (path_letters[8*(offset+position) +: 8] != text_letters[8*position +: 8]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          fault = 1'b1;
        end
      end
    end
  end

  // a write replaces the word and a read in the same cycle returns the old one
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        mem[addr_in] <= (fault && addr_in == WORD_DEPTH - 1) ? (wd_in | 1) : wd_in;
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
