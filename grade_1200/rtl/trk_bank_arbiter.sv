module trk_bank_arbiter #(
  parameter int LANES = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [LANES-1:0][1:0]          occupied,
  input  logic [LANES-1:0][1:0][5:0]     used,
  input  logic [LANES-1:0][1:0][5:0][7:0] address,
  output logic [LANES-1:0][1:0]          grant,
  output logic [5:0]                     feature_ce,
  output logic [5:0][7:0]                feature_addr
);

  if (LANES == 1) begin : single
    // the four tiles of a footprint lie in four banks, so every request is granted
    assign grant[0] = {1'b0, occupied[0][0]};
  end else begin : pair
    logic first;

    // priority alternates every cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first <= 1'b0;
      end else begin
        first <= !first;
      end
    end

    // two footprints fit together when every bank they share is read at one word
    function automatic logic fits(logic [5:0] used_a, logic [5:0][7:0] address_a,
                                  logic [5:0] used_b, logic [5:0][7:0] address_b);
      logic clash;
      clash = 1'b0;
      for (int bank = 0; bank < 6; bank++) begin
        clash = clash | (used_a[bank] & used_b[bank] & (address_a[bank] != address_b[bank]));
      end
      return !clash;
    endfunction

    logic oldest_pair;
    logic lane1_younger;
    logic lane0_younger;

    assign oldest_pair   = fits(used[0][0], address[0][0], used[1][0], address[1][0]);
    assign lane1_younger = fits(used[0][0], address[0][0], used[1][1], address[1][1]);
    assign lane0_younger = fits(used[0][1], address[0][1], used[1][0], address[1][0]);

    // the lane with priority issues its oldest pixel, the other lane the oldest of its two that fits
    always_comb begin
      if (!first) begin
        grant[0][0] = occupied[0][0];
        grant[0][1] = 1'b0;
        grant[1][0] = occupied[1][0] && (!occupied[0][0] || oldest_pair);
        grant[1][1] = occupied[0][0] && !(occupied[1][0] && oldest_pair)
                   && occupied[1][1] && lane1_younger;
      end else begin
        grant[1][0] = occupied[1][0];
        grant[1][1] = 1'b0;
        grant[0][0] = occupied[0][0] && (!occupied[1][0] || oldest_pair);
        grant[0][1] = occupied[1][0] && !(occupied[0][0] && oldest_pair)
                   && occupied[0][1] && lane0_younger;
      end
    end
  end

  // address issue, equal words of two lanes merge into one read
  always_comb begin
    feature_ce   = '0;
    feature_addr = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int candidate = 0; candidate < 2; candidate++) begin
        for (int bank = 0; bank < 6; bank++) begin
          if (grant[lane][candidate] && used[lane][candidate][bank]) begin
            feature_ce[bank]   = 1'b1;
            feature_addr[bank] = feature_addr[bank] | address[lane][candidate][bank];
          end
        end
      end
    end
  end

endmodule
