module tb_warp;

  parameter bit HOLD = 1'b0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic         advance;
  logic         valid_in;
  logic [127:0] row;
  logic [161:0] rotation;
  logic [53:0]  translation;
  logic [95:0]  intrinsics;
  logic         valid_out;
  logic         level_out;
  logic [40:0]  point_x;
  logic [40:0]  point_y;
  logic [40:0]  point_z;
  logic [91:0]  payload_out;

  trk_warp #(
    .HOLD (HOLD)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .advance     (advance),
    .valid_in    (valid_in),
    .row         (row),
    .rotation    (rotation),
    .translation (translation),
    .intrinsics  (intrinsics),
    .valid_out   (valid_out),
    .level_out   (level_out),
    .point_x     (point_x),
    .point_y     (point_y),
    .point_z     (point_z),
    .payload_out (payload_out)
  );

  typedef struct {
    logic [127:0] row;
    logic [161:0] rotation;
    logic [53:0]  translation;
    logic [95:0]  intrinsics;
    logic [40:0]  x;
    logic [40:0]  y;
    logic [40:0]  z;
  } vector_t;

  vector_t vectors [$];
  vector_t waiting [$];
  int      errors = 0;
  int      checked = 0;

  initial begin
    string  path;
    int     file;
    vector_t item;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h %h %h %h", item.row, item.rotation, item.translation,
                   item.intrinsics, item.x, item.y, item.z) == 7) begin
      vectors.push_back(item);
    end
    $fclose(file);
    if (vectors.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  end

  // the warp must stay put while a pixel is in the pipeline, so a change of warp waits for it to drain
  initial begin
    int next;

    advance  = 1'b1;
    valid_in = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    next = 0;
    while (next < vectors.size()) begin
      @(negedge clk);
      advance  = HOLD ? ($urandom % 4 != 0) : 1'b1;
      valid_in = 1'b0;
      if (advance && ($urandom % 8 != 0)) begin
        if (waiting.size() == 0 || (vectors[next].rotation == rotation
                                    && vectors[next].translation == translation
                                    && vectors[next].intrinsics == intrinsics)) begin
          row         = vectors[next].row;
          rotation    = vectors[next].rotation;
          translation = vectors[next].translation;
          intrinsics  = vectors[next].intrinsics;
          valid_in    = 1'b1;
          waiting.push_back(vectors[next]);
          next++;
        end
      end
    end
    @(negedge clk);
    valid_in = 1'b0;
    advance  = 1'b1;
    repeat (20) @(posedge clk);
    if (waiting.size() != 0) begin
      errors++;
      $display("%0d pixels never left the pipeline", waiting.size());
    end
    if (checked != vectors.size()) begin
      errors++;
    end
    $display("warp: %0d vectors checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("warp test failed");
    end
    $finish;
  end

  always @(posedge clk) begin
    if (rst_n && valid_out && advance) begin
      if (waiting.size() == 0) begin
        errors++;
        $display("unexpected output at %0t", $time);
      end else begin
        vector_t item;
        item = waiting.pop_front();
        if (point_x !== item.x || point_y !== item.y || point_z !== item.z
            || payload_out !== {item.row[123:116], item.row[83:0]} || level_out !== item.row[84]) begin
          errors++;
          if (errors <= 10) begin
            $display("row %h: X %h Y %h Z %h, expected %h %h %h", item.row, point_x, point_y,
                     point_z, item.x, item.y, item.z);
          end
        end
        checked++;
      end
    end
  end

endmodule
