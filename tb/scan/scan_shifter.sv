module scan_shifter #(
  parameter int CHAINS = 4
) (
  input  logic              core_clk,
  input  logic              ring_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_REPORTS = 10;

  // chain table: index, clock, length, inversion
  string clock_name [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit present [CHAINS];

  // each chain's stream: a flush pattern as long as the chain, then random bits
  bit stream [CHAINS][$];
  int flush_bits [CHAINS];
  int random_bits;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int cycles [2];
  int reports;

  initial begin
    string table_file;
    int file;
    int index;
    int chain_length;
    int chain_inverted;
    string chain_clock;
    int seed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("BENCH FAIL no +chains table");
      $finish;
    end
    if (!$value$plusargs("random_bits=%d", random_bits)) begin
      random_bits = 512;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot read %s", table_file);
      $finish;
    end
    while ($fscanf(file, "%d %s %d %d", index, chain_clock, chain_length, chain_inverted) == 4) begin
      if (index < 0 || index >= CHAINS || present[index]) begin
        $display("BENCH FAIL chain %0d in %s is out of range or given twice", index, table_file);
        $finish;
      end
      present[index] = 1;
      clock_name[index] = chain_clock;
      length[index] = chain_length;
      inverted[index] = chain_inverted[0];
    end
    $fclose(file);

    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!present[chain]) begin
        $display("BENCH FAIL chain %0d is not in %s", chain, table_file);
        $finish;
      end
      if (clock_name[chain] != "core_clk" && clock_name[chain] != "ring_clk") begin
        $display("BENCH FAIL chain %0d has the clock %s", chain, clock_name[chain]);
        $finish;
      end
      flush_bits[chain] = (length[chain] + 3) / 4 * 4;
      for (int bit_index = 0; bit_index < flush_bits[chain]; bit_index++) begin
        stream[chain].push_back(bit_index % 4 >= 2);
      end
      for (int bit_index = 0; bit_index < random_bits; bit_index++) begin
        stream[chain].push_back($urandom_range(1, 0));
      end
    end
  end

  // a chain's output after n rising edges is its input from n - length edges before,
  // inverted once for every QN stage and every inverter on the way
  task automatic shift(input int clock_index, input string name);
    int cycle;
    int last_cycle;
    last_cycle = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock_name[chain] == name && length[chain] + stream[chain].size() > last_cycle) begin
        last_cycle = length[chain] + stream[chain].size();
      end
    end
    for (cycle = 0; cycle < last_cycle; cycle++) begin
      if (clock_index == 0) begin
        @(negedge core_clk);
      end else begin
        @(negedge ring_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        if (clock_name[chain] != name) begin
          continue;
        end
        position = cycle - length[chain];
        if (position >= 0 && position < stream[chain].size()) begin
          compared[chain]++;
          if (scan_out[chain] !== (stream[chain][position] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (reports < MAX_REPORTS) begin
              reports++;
              $display("ERROR chain %0d: scan_out is %b after %0d %s edges, %b expected", chain,
                       scan_out[chain], cycle, name, stream[chain][position] ^ inverted[chain]);
            end
          end
        end
        scan_in[chain] = cycle < stream[chain].size() ? stream[chain][cycle] : 1'b0;
      end
    end
    cycles[clock_index] = last_cycle;
  endtask

  initial begin
    scan_in = '0;
    #1;
    fork
      shift(0, "core_clk");
      shift(1, "ring_clk");
    join

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d %s: %0d flops %s, %0d flush and %0d random bits, %0d compared, %0d mismatches", chain,
                 clock_name[chain], length[chain], inverted[chain] ? "inverting" : "in phase", flush_bits[chain],
                 random_bits, compared[chain], mismatches[chain]);
        if (mismatches[chain] != 0 || compared[chain] != stream[chain].size()) begin
          failed++;
        end
      end
      $display("shifted %0d chains in %0d core_clk and %0d ring_clk cycles", CHAINS, cycles[0], cycles[1]);
      if (failed != 0) begin
        $display("BENCH FAIL %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("BENCH PASS");
      end
    end
    $finish;
  end

endmodule
