module trk_stream_slice #(
  parameter int WIDTH = 73
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  // two entries written and read in turn
  logic [1:0]            held;
  logic [1:0]            held_next;
  logic [1:0][WIDTH-1:0] entry;
  logic                  write_side;
  logic                  read_side;
  logic                  ready;
  logic                  take;
  logic                  give;

  assign take = in_valid && ready;
  assign give = out_valid && out_ready;

  assign held_next[0] = held[0] ? !(give && !read_side) : take && !write_side;
  assign held_next[1] = held[1] ? !(give && read_side) : take && write_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'b00;
      write_side <= 1'b0;
      read_side <= 1'b0;
      ready <= 1'b0;
    end else begin
      held <= held_next;
      write_side <= write_side ^ take;
      read_side <= read_side ^ give;
      ready <= !(held_next[0] && held_next[1]);
    end
  end

  // A free entry loads the input in every cycle, offered or not, so that in_valid and out_ready reach only the
  // control flops and each wide enable is a register output.
  always_ff @(posedge clk) begin
    if (!held[0]) begin
      entry[0] <= in_data;
    end
    if (!held[1]) begin
      entry[1] <= in_data;
    end
  end

  assign in_ready = ready;
  assign out_valid = held[0] || held[1];
  assign out_data = entry[read_side];
  assign empty = !out_valid;

endmodule
