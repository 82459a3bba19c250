// stands in for the hardened partition at the top: its scan chains only, as the
// partition's own shift run traced and checked them
module trk_cam (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [63:0]  cam_data,
  input  logic [7:0]   cam_frame,
  input  logic         cam_last,
  input  logic         cam_valid,
  output logic         cam_ready,
  input  logic         dl_valid,
  input  logic [9:0]   dl_addr,
  input  logic [127:0] dl_data,
  output logic         ul_valid,
  output logic         ul_last,
  output logic [63:0]  ul_data,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;

  bit on_ring [CHAINS];
  bit inverted [CHAINS];
  logic stages [CHAINS][$];

  assign cam_ready = 1'b0;
  assign ul_valid = 1'b0;
  assign ul_last = 1'b0;
  assign ul_data = '0;
  assign ring_out = '0;

  initial begin
    string table_file;
    int file;
    int index;
    int length;
    int chain_inverted;
    string clock_name;
    if (!$value$plusargs("partition_chains=%s", table_file)) begin
      $fatal(1, "no +partition_chains table");
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", table_file);
    end
    while ($fscanf(file, "%d %s %d %d", index, clock_name, length, chain_inverted) == 4) begin
      on_ring[index] = clock_name == "ring_clk";
      inverted[index] = chain_inverted[0];
      for (int stage = 0; stage < length; stage++) begin
        stages[index].push_back(1'bx);
      end
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (stages[chain].size() == 0) begin
        $fatal(1, "chain %0d is not in %s", chain, table_file);
      end
      scan_out[chain] = 1'bx;
    end
  end

  // one stage a rising edge of the chain's own clock pin; any other scan_en shifts in X
  task automatic shift(input bit ring);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_ring[chain] == ring) begin
        stages[chain].push_back(scan_en === 1'b1 ? scan_in[chain] : 1'bx);
        void'(stages[chain].pop_front());
        scan_out[chain] = stages[chain][0] ^ inverted[chain];
      end
    end
  endtask

  always @(posedge core_clk) shift(1'b0);
  always @(posedge ring_clk) shift(1'b1);

endmodule
