module trk_top_registers (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            ring_in,
  output logic [7:0]            ring_out,
  input  logic [7:0]            status,
  input  logic                  bist_taken,
  input  logic [23:0]           frames,
  input  logic [31:0]           cost,
  input  logic [11:0]           count,
  input  logic [1:0]            bist_fail,
  input  logic [15:0]           update_max,
  output logic                  run,
  output logic                  bist_request,
  output logic [3:0]            iterations,
  output logic [15:0]           huber,
  output logic [31:0]           damping,
  output logic [31:0]           pivot_floor,
  output logic [3:0]            jac_shift,
  output logic [3:0][8:0][31:0] camera
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_ITERATIONS = 8'h03;
  localparam logic [7:0] ADDR_HUBER = 8'h04;
  localparam logic [7:0] ADDR_DAMPING = 8'h05;
  localparam logic [7:0] ADDR_PIVOT_FLOOR = 8'h06;
  localparam logic [7:0] ADDR_JAC_SHIFT = 8'h07;
  localparam logic [7:0] ADDR_FRAMES = 8'h08;
  localparam logic [7:0] ADDR_COST = 8'h09;
  localparam logic [7:0] ADDR_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h0B;
  localparam logic [7:0] ADDR_UPDATE_MAX = 8'h0C;
  localparam logic [31:0] ID_VALUE = 32'h54524B54;

  logic [7:0]  reg_addr;
  logic [31:0] reg_read_data;
  logic        reg_write;
  logic [31:0] reg_write_data;

  // two unreset stages match the reset synchronizer ahead of the parser
  trk_ring_node #(
    .DELAY_STAGES (2)
  ) u_node (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .reg_addr       (reg_addr),
    .reg_read_data  (reg_read_data),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data)
  );

  // write acceptance
  logic stopped;
  logic config_open;
  logic control_write;
  logic write_run;
  logic write_bist;

  assign stopped = status[0];
  assign config_open = !run && stopped;
  assign control_write = reg_write && reg_addr == ADDR_CONTROL;
  assign write_run = reg_write_data[0];
  assign write_bist = reg_write_data[1];

  // run and bist request
  logic taken_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_seen <= 1'b0;
    end else begin
      taken_seen <= bist_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (control_write) begin
      if (!write_run) begin
        run <= 1'b0;
      end else if (config_open && !write_bist && !bist_request) begin
        run <= 1'b1;
      end
    end
  end

  // the request is cleared on the rising edge of the core's acknowledge, so a stale level after a core reset cannot cancel a new request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
    end else if (control_write && config_open && write_bist && !write_run) begin
      bist_request <= 1'b1;
    end else if (bist_taken && !taken_seen) begin
      bist_request <= 1'b0;
    end
  end

  // configuration registers, no reset
  logic       global_write;
  logic [3:0] camera_select;
  logic [3:0] camera_word;

  assign global_write = reg_write && config_open;
  assign camera_select = reg_addr[7:4];
  assign camera_word = reg_addr[3:0];

  logic iterations_clk;
  logic huber_clk;
  logic damping_clk;
  logic pivot_floor_clk;
  logic jac_shift_clk;

  trk_clock_gate u_iterations_gate (
    .clk         (clk),
    .enable      (global_write && reg_addr == ADDR_ITERATIONS),
    .test_enable (scan_en),
    .gated_clk   (iterations_clk)
  );

  trk_clock_gate u_huber_gate (
    .clk         (clk),
    .enable      (global_write && reg_addr == ADDR_HUBER),
    .test_enable (scan_en),
    .gated_clk   (huber_clk)
  );

  trk_clock_gate u_damping_gate (
    .clk         (clk),
    .enable      (global_write && reg_addr == ADDR_DAMPING),
    .test_enable (scan_en),
    .gated_clk   (damping_clk)
  );

  trk_clock_gate u_pivot_floor_gate (
    .clk         (clk),
    .enable      (global_write && reg_addr == ADDR_PIVOT_FLOOR),
    .test_enable (scan_en),
    .gated_clk   (pivot_floor_clk)
  );

  trk_clock_gate u_jac_shift_gate (
    .clk         (clk),
    .enable      (global_write && reg_addr == ADDR_JAC_SHIFT),
    .test_enable (scan_en),
    .gated_clk   (jac_shift_clk)
  );

  always_ff @(posedge iterations_clk) begin
    iterations <= reg_write_data[3:0];
  end

  always_ff @(posedge huber_clk) begin
    huber <= reg_write_data[15:0];
  end

  always_ff @(posedge damping_clk) begin
    damping <= reg_write_data;
  end

  always_ff @(posedge pivot_floor_clk) begin
    pivot_floor <= reg_write_data;
  end

  always_ff @(posedge jac_shift_clk) begin
    jac_shift <= reg_write_data[3:0];
  end

  // camera c at 0x10c + k
  for (genvar c = 0; c < 4; c++) begin : g_camera
    for (genvar k = 0; k < 9; k++) begin : g_word
      logic        word_clk;
      logic [31:0] word;

      trk_clock_gate u_gate (
        .clk         (clk),
        .enable      (global_write && camera_select == 4'(c + 1) && camera_word == 4'(k)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= reg_write_data;
      end

      assign camera[c][k] = word;
    end
  end

  // read mux
  logic        camera_hit;
  logic [31:0] camera_read;

  assign camera_hit = camera_select >= 4'd1 && camera_select <= 4'd4 && camera_word <= 4'd8;

  always_comb begin
    camera_read = '0;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 9; k++) begin
        if (camera_select == 4'(c + 1) && camera_word == 4'(k)) begin
          camera_read = camera[c][k];
        end
      end
    end
  end

  always_comb begin
    reg_read_data = '0;
    case (reg_addr)
      ADDR_ID: reg_read_data = ID_VALUE;
      ADDR_CONTROL: reg_read_data = {30'd0, bist_request, run};
      ADDR_STATUS: reg_read_data = {24'd0, status};
      ADDR_ITERATIONS: reg_read_data = {28'd0, iterations};
      ADDR_HUBER: reg_read_data = {16'd0, huber};
      ADDR_DAMPING: reg_read_data = damping;
      ADDR_PIVOT_FLOOR: reg_read_data = pivot_floor;
      ADDR_JAC_SHIFT: reg_read_data = {28'd0, jac_shift};
      ADDR_FRAMES: reg_read_data = {8'd0, frames};
      ADDR_COST: reg_read_data = cost;
      ADDR_COUNT: reg_read_data = {20'd0, count};
      ADDR_BIST_FAIL: reg_read_data = {30'd0, bist_fail};
      ADDR_UPDATE_MAX: reg_read_data = {16'd0, update_max};
      default: begin
        if (camera_hit) begin
          reg_read_data = camera_read;
        end
      end
    endcase
  end

endmodule
