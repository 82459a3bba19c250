module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 39;
  parameter WORD_DEPTH = 2048;
  parameter ADDR_WIDTH = 11;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer word;

  // Bit 0 of the last word is stuck at 1 in the instance whose path holds the parts of
  // +record_sram_fault, split at dots, in their order. Parts and path are compared in letters, digits
  // and underscores only, so that the name matches in RTL and in netlists, whose flattening may
  // add to a name. The fault is for BIST, and no run that sets it tracks from that word.
  reg [8*200-1:0] fault_text;
  reg [8*200-1:0] path;
  reg [8*200-1:0] part;
  reg [8*200-1:0] path_letters;
  reg [7:0] character;
  reg fault;
  reg found;
  reg match;
  integer part_length;
  integer path_length;
  integer parts;
  integer search_from;
  integer offset;
  integer position;
  integer index;

  function is_letter(input [7:0] character);
    is_letter = (character >= "a" && character <= "z") || (character >= "A" && character <= "Z")
                || (character >= "0" && character <= "9") || character == "_";
  endfunction

  initial begin
    fault = 1'b0;
    fault_text = 0;
    if ($value$plusargs("record_sram_fault=%s", fault_text)) begin
      $sformat(path, "%m");
      path_letters = 0;
      path_length = 0;
      for (position = 0; position < 200; position = position + 1) begin
        if (is_letter(path[8*position +: 8])) begin
          path_letters[8*path_length +: 8] = path[8*position +: 8];
          path_length = path_length + 1;
        end
      end

      // both strings are read from their last character, so the parts are found from the last one back
      fault = 1'b1;
      part = 0;
      part_length = 0;
      parts = 0;
      search_from = 0;
      for (position = 0; position <= 200; position = position + 1) begin
        character = position < 200 ? fault_text[8*position +: 8] : ".";
        if (is_letter(character)) begin
          part[8*part_length +: 8] = character;
          part_length = part_length + 1;
        end else if (character == "." && part_length > 0) begin
          found = 1'b0;
          for (offset = search_from; !found && offset + part_length <= path_length; offset = offset + 1) begin
            match = 1'b1;
            for (index = 0; index < part_length; index = index + 1) begin
              if (path_letters[8*(offset+index) +: 8] != part[8*index +: 8]) begin
                match = 1'b0;
              end
            end
            if (match) begin
              found = 1'b1;
              search_from = offset + part_length;
            end
          end
          if (!found) begin
            fault = 1'b0;
          end
          parts = parts + 1;
          part = 0;
          part_length = 0;
        end
      end
      if (parts == 0) begin
        fault = 1'b0;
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
