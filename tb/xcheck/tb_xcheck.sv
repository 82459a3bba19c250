module tb_xcheck;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 8;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.3;
  localparam int MAX_REPORTS = 20;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic [63:0] cam0_data;
  logic [7:0] cam0_frame;
  logic cam0_last;
  logic cam0_valid;
  logic cam0_ready;
  logic [63:0] cam1_data;
  logic [7:0] cam1_frame;
  logic cam1_last;
  logic cam1_valid;
  logic cam1_ready;
  logic [63:0] cam2_data;
  logic [7:0] cam2_frame;
  logic cam2_last;
  logic cam2_valid;
  logic cam2_ready;
  logic [63:0] cam3_data;
  logic [7:0] cam3_frame;
  logic cam3_last;
  logic cam3_valid;
  logic cam3_ready;
  logic [77:0] rec_data;
  logic [1:0] rec_cam;
  logic rec_head;
  logic rec_last;
  logic rec_valid;
  logic rec_ready;
  logic [191:0] pose_data;
  logic [7:0] pose_tag;
  logic pose_valid;
  logic pose_ready;
  logic [7:0] ring_in;
  logic [7:0] ring_out;
  logic scan_en;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  real core_period;
  int run_cycles;

  // data unknown, every valid low, the ring idle, functional mode
  assign {cam0_data, cam1_data, cam2_data, cam3_data} = 'x;
  assign {cam0_frame, cam1_frame, cam2_frame, cam3_frame} = 'x;
  assign {cam0_last, cam1_last, cam2_last, cam3_last} = 'x;
  assign {cam0_valid, cam1_valid, cam2_valid, cam3_valid} = '0;
  assign rec_data = 'x;
  assign rec_cam = 'x;
  assign {rec_head, rec_last} = 'x;
  assign rec_valid = 1'b0;
  assign pose_ready = 1'b1;
  assign ring_in = 8'h00;
  assign scan_en = 1'b0;
  assign scan_in = 'x;

  seoul_trk dut (.*);

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.94;
    end
    if (!$value$plusargs("run_cycles=%d", run_cycles)) begin
      run_cycles = 2000;
    end
    core_clk = 1'b0;
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #RING_PHASE;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // both resets from power-up for exactly their minimum length, checked from the release on
  bit core_checked;
  bit ring_checked;

  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_checked = 1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("core_rst_n released at %0.1f ns after %0d core_clk cycles", $realtime, CORE_RESET_CYCLES);
  end

  initial begin
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    ring_checked = 1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("ring_rst_n released at %0.1f ns after %0d ring_clk cycles", $realtime, RING_RESET_CYCLES);
  end

  // control outputs of the top and of each partition, by clock
  localparam int CORE_CONTROLS = 22;
  localparam int RING_CONTROLS = 5;

  logic core_controls [CORE_CONTROLS];
  logic [7:0] ring_controls [RING_CONTROLS];
  string core_names [CORE_CONTROLS];

  assign core_controls[0] = cam0_ready;
  assign core_controls[1] = cam1_ready;
  assign core_controls[2] = cam2_ready;
  assign core_controls[3] = cam3_ready;
  assign core_controls[4] = rec_ready;
  assign core_controls[5] = pose_valid;
  assign core_controls[6] = dut.u_cam0.cam_ready;
  assign core_controls[7] = dut.u_cam0.ul_valid;
  assign core_controls[8] = dut.u_cam0.ul_last;
  assign core_controls[9] = dut.u_cam0.dl_valid;
  assign core_controls[10] = dut.u_cam1.cam_ready;
  assign core_controls[11] = dut.u_cam1.ul_valid;
  assign core_controls[12] = dut.u_cam1.ul_last;
  assign core_controls[13] = dut.u_cam1.dl_valid;
  assign core_controls[14] = dut.u_cam2.cam_ready;
  assign core_controls[15] = dut.u_cam2.ul_valid;
  assign core_controls[16] = dut.u_cam2.ul_last;
  assign core_controls[17] = dut.u_cam2.dl_valid;
  assign core_controls[18] = dut.u_cam3.cam_ready;
  assign core_controls[19] = dut.u_cam3.ul_valid;
  assign core_controls[20] = dut.u_cam3.ul_last;
  assign core_controls[21] = dut.u_cam3.dl_valid;

  assign ring_controls[0] = ring_out;
  assign ring_controls[1] = dut.u_cam0.ring_out;
  assign ring_controls[2] = dut.u_cam1.ring_out;
  assign ring_controls[3] = dut.u_cam2.ring_out;
  assign ring_controls[4] = dut.u_cam3.ring_out;

  initial begin
    core_names[0] = "cam0_ready";
    core_names[1] = "cam1_ready";
    core_names[2] = "cam2_ready";
    core_names[3] = "cam3_ready";
    core_names[4] = "rec_ready";
    core_names[5] = "pose_valid";
    for (int cam = 0; cam < 4; cam++) begin
      core_names[6 + 4 * cam] = $sformatf("u_cam%0d.cam_ready", cam);
      core_names[7 + 4 * cam] = $sformatf("u_cam%0d.ul_valid", cam);
      core_names[8 + 4 * cam] = $sformatf("u_cam%0d.ul_last", cam);
      core_names[9 + 4 * cam] = $sformatf("u_cam%0d.dl_valid", cam);
    end
  end

  function automatic string ring_name(int index);
    return index == 0 ? "ring_out" : $sformatf("u_cam%0d.ring_out", index - 1);
  endfunction

  int core_samples;
  int ring_samples;
  int unknown [CORE_CONTROLS + RING_CONTROLS];
  int reports;

  always @(negedge core_clk) begin
    if (core_checked) begin
      core_samples++;
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        if ($isunknown(core_controls[index])) begin
          unknown[index]++;
          if (reports < MAX_REPORTS) begin
            reports++;
            $display("ERROR %s is %b at %0.1f ns", core_names[index], core_controls[index], $realtime);
          end
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      for (int index = 0; index < RING_CONTROLS; index++) begin
        if ($isunknown(ring_controls[index])) begin
          unknown[CORE_CONTROLS + index]++;
          if (reports < MAX_REPORTS) begin
            reports++;
            $display("ERROR %s is %b at %0.1f ns", ring_name(index), ring_controls[index], $realtime);
          end
        end
      end
    end
  end

  initial begin
    int failed;
    #1;
    wait (core_checked && ring_checked);
    repeat (run_cycles) @(posedge core_clk);
    @(negedge core_clk);
    failed = 0;
    for (int index = 0; index < CORE_CONTROLS; index++) begin
      $display("%s: %0d core_clk samples, %0d unknown", core_names[index], core_samples, unknown[index]);
      failed += unknown[index] != 0;
    end
    for (int index = 0; index < RING_CONTROLS; index++) begin
      $display("%s[7:0]: %0d ring_clk samples, %0d unknown", ring_name(index), ring_samples, unknown[CORE_CONTROLS + index]);
      failed += unknown[CORE_CONTROLS + index] != 0;
    end
    if (failed != 0) begin
      $display("BENCH FAIL %0d control outputs unknown after reset", failed);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
