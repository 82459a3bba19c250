module tb_sampler;

  parameter int LANES = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // sampler
  logic [161:0]         rotation;
  logic [53:0]          translation;
  logic [95:0]          intrinsics;
  logic [15:0]          huber;
  logic                 start;
  logic [9:0]           pixel_count;
  logic [1:0]           row_ce;
  logic [1:0][7:0]      row_addr;
  logic [1:0]           row_stall;
  logic [1:0][127:0]    row_rdata;
  logic [5:0]           feature_ce;
  logic [5:0][7:0]      feature_addr;
  logic [5:0][127:0]    feature_rdata;
  logic                 busy;
  logic                 phase_active;
  logic                 done;
  logic [5:0][41:0]     gradient;
  logic [47:0]          cost;
  logic [9:0]           count;

  trk_sampler #(
    .LANES (LANES)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .rotation      (rotation),
    .translation   (translation),
    .intrinsics    (intrinsics),
    .huber         (huber),
    .start         (start),
    .pixel_count   (pixel_count),
    .row_ce        (row_ce),
    .row_addr      (row_addr),
    .row_stall     (row_stall),
    .row_rdata     (row_rdata),
    .feature_ce    (feature_ce),
    .feature_addr  (feature_addr),
    .feature_rdata (feature_rdata),
    .busy          (busy),
    .phase_active  (phase_active),
    .done          (done),
    .gradient      (gradient),
    .cost          (cost),
    .count         (count)
  );

  // banks, loaded through their ports; a stalled row read does not reach its bank
  logic              loading = 1'b0;
  logic [7:0]        load_addr;
  logic [5:0][127:0] load_feature;
  logic [1:0][127:0] load_row;
  int                stall_percent = 0;

  always @(negedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      row_stall[bank] <= ($urandom % 100) < stall_percent;
    end
  end

  for (genvar bank = 0; bank < 6; bank++) begin : features
    trk_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (loading || feature_ce[bank]),
      .we    (loading),
      .addr  (loading ? load_addr : feature_addr[bank]),
      .wdata (load_feature[bank]),
      .rdata (feature_rdata[bank])
    );
  end

  for (genvar bank = 0; bank < 2; bank++) begin : rows
    trk_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (loading || (row_ce[bank] && !row_stall[bank])),
      .we    (loading),
      .addr  (loading ? load_addr : row_addr[bank]),
      .wdata (load_row[bank]),
      .rdata (row_rdata[bank])
    );
  end

  // case files
  logic [127:0] row_words [512];
  logic [127:0] tile_words [1500];

  typedef struct {
    logic [161:0]     rotation;
    logic [53:0]      translation;
    logic [95:0]      intrinsics;
    logic [15:0]      huber;
    logic [9:0]       count;
    logic [7:0]       stall;
    logic [5:0][41:0] gradient;
    logic [47:0]      cost;
    logic [9:0]       valid;
  } run_t;

  run_t runs [$];
  int   errors = 0;

  // ports never go unknown, and addresses are known wherever a bank is enabled
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({busy, phase_active, done, row_ce, feature_ce})) begin
        errors++;
        $display("unknown control output at %0t", $time);
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (row_ce[bank] && $isunknown(row_addr[bank])) begin
          errors++;
          $display("unknown row address at %0t", $time);
        end
      end
      for (int bank = 0; bank < 6; bank++) begin
        if (feature_ce[bank] && $isunknown(feature_addr[bank])) begin
          errors++;
          $display("unknown feature address at %0t", $time);
        end
      end
    end
  end

  // rows beyond the pixel count are never read
  logic [9:0] pixels;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (row_ce[bank] && {row_addr[bank], 1'(bank)} >= {1'b0, pixels}) begin
          errors++;
          $display("row %0d read with %0d pixels", {row_addr[bank], 1'(bank)}, pixels);
        end
      end
    end
  end

  task automatic load_case(string folder);
    int file;
    run_t item;
    logic [41:0] g0, g1, g2, g3, g4, g5;

    $readmemh({folder, "/rows.hex"}, row_words);
    $readmemh({folder, "/tiles.hex"}, tile_words);
    file = $fopen({folder, "/runs.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/runs.txt", folder);
    end
    runs.delete();
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h", item.rotation,
                   item.translation, item.intrinsics, item.huber, item.count, item.stall,
                   g0, g1, g2, g3, g4, g5, item.cost, item.valid) == 14) begin
      item.gradient = {g5, g4, g3, g2, g1, g0};
      runs.push_back(item);
    end
    $fclose(file);
    if (runs.size() == 0) begin
      $fatal(1, "no runs in %s", folder);
    end

    @(negedge clk);
    loading = 1'b1;
    for (int address = 0; address < 256; address++) begin
      load_addr = 8'(address);
      for (int bank = 0; bank < 6; bank++) begin
        load_feature[bank] = (6 * address + bank < 1500) ? tile_words[6 * address + bank] : '0;
      end
      for (int bank = 0; bank < 2; bank++) begin
        load_row[bank] = row_words[2 * address + bank];
      end
      @(negedge clk);
    end
    loading = 1'b0;
  endtask

  // one start, checked against the model
  int total_samples = 0;
  int total_cycles = 0;

  task automatic run_one(run_t item, string name, int index);
    int cycles;
    int active;
    int limit;
    int done_seen;
    logic seen_phase;
    logic ended;
    logic [5:0][41:0] held_gradient;

    rotation      = item.rotation;
    translation   = item.translation;
    intrinsics    = item.intrinsics;
    huber         = item.huber;
    pixels        = item.count;
    stall_percent = item.stall;
    @(negedge clk);
    start       = 1'b1;
    pixel_count = item.count;
    @(negedge clk);
    start       = 1'b0;
    pixel_count = 'x;

    cycles = 0;
    active = 0;
    done_seen = 0;
    seen_phase = 1'b0;
    ended = 1'b0;
    limit = 6 * item.count + 200;
    while (!done && cycles < limit) begin
      if (!busy) begin
        errors++;
        $display("%s run %0d: busy fell before done", name, index);
      end
      if (phase_active) begin
        if (ended) begin
          errors++;
          $display("%s run %0d: phase_active rose twice", name, index);
        end
        if (!seen_phase && row_ce == 2'b00) begin
          errors++;
          $display("%s run %0d: phase_active rose without a row read", name, index);
        end
        seen_phase = 1'b1;
        active++;
      end else if (seen_phase) begin
        ended = 1'b1;
      end
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      errors++;
      $display("%s run %0d: no done after %0d cycles", name, index, cycles);
      return;
    end
    if (item.count == 0 && (seen_phase || cycles > 1)) begin
      errors++;
      $display("%s run %0d: an empty start took %0d cycles, phase %b", name, index, cycles + 1, seen_phase);
    end
    if (gradient !== item.gradient || cost !== item.cost || count !== item.valid) begin
      errors++;
      $display("%s run %0d: count %0d cost %h gradient %h", name, index, count, cost, gradient);
      $display("%s run %0d: expected %0d %h %h", name, index, item.valid, item.cost, item.gradient);
    end
    held_gradient = gradient;
    @(negedge clk);
    if (done || phase_active) begin
      errors++;
      $display("%s run %0d: done or phase_active after done", name, index);
    end
    repeat (3) @(negedge clk);
    if (gradient !== held_gradient || busy) begin
      errors++;
      $display("%s run %0d: results moved or busy stayed after done", name, index);
    end
    if (item.count != 0) begin
      $display("%s run %0d: %0d pixels, %0d valid, stall %0d%%, %0d sampling cycles, %.3f samples per lane per cycle",
               name, index, item.count, count, item.stall, active,
               real'(item.count) / (LANES * active));
      if (item.stall == 0 && item.count == 512) begin
        total_samples += item.count;
        total_cycles += active;
      end
    end
  endtask

  initial begin
    string folder;
    string names [$];
    string list;
    int    position;

    start = 1'b0;
    rotation = '0;
    translation = '0;
    intrinsics = '0;
    huber = '0;
    pixels = '0;
    pixel_count = '0;
    if (!$value$plusargs("cases=%s", list)) begin
      $fatal(1, "no +cases list");
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end
    position = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        names.push_back(list.substr(position, index - 1));
        position = index + 1;
      end
    end

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    foreach (names[case_index]) begin
      load_case({folder, "/", names[case_index]});
      foreach (runs[index]) begin
        run_one(runs[index], names[case_index], index);
      end
    end
    if (total_cycles > 0) begin
      $display("LANES=%0d overall: %.3f samples per lane per cycle", LANES,
               real'(total_samples) / (LANES * total_cycles));
    end
    $display("sampler with %0d lanes: %0d errors", LANES, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("sampler test failed");
    end
    $finish;
  end

endmodule
