module tb_ring_node #(
  parameter int TOP_DELAY = 2
);

  localparam int NODES = 5;
  localparam int LATENCY = TOP_DELAY + NODES;
  localparam int HISTORY = 65536;
  localparam logic [7:0] LIVE_ADDRESS = 8'hF0;
  localparam logic [7:0] FIRST_READ_ONLY = 8'hC0;

  logic clk = 1'b0;
  int   errors = 0;
  int   now = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    now++;
  end

  // reset pin, synchronizer at the top, one more flop in each partition
  logic pin_rst_n;
  logic top_rst_n;
  logic cam_rst_n;
  logic node_rst_n [NODES];

  trk_reset_sync u_reset_sync (
    .clk       (clk),
    .pin_rst_n (pin_rst_n),
    .rst_n     (top_rst_n)
  );

  always @(posedge clk) begin
    cam_rst_n <= top_rst_n;
  end

  assign node_rst_n[0] = top_rst_n;
  assign node_rst_n[1] = cam_rst_n;
  assign node_rst_n[2] = cam_rst_n;
  assign node_rst_n[3] = cam_rst_n;
  assign node_rst_n[4] = cam_rst_n;

  // ring of one top node and four partition nodes
  logic [7:0]  ring_in;
  logic [7:0]  ring [NODES];
  logic [7:0]  reg_addr [NODES];
  logic [31:0] reg_read_data [NODES];
  logic        reg_write [NODES];
  logic [31:0] reg_write_data [NODES];

  trk_ring_node #(
    .DELAY_STAGES (TOP_DELAY)
  ) u_top (
    .clk            (clk),
    .rst_n          (node_rst_n[0]),
    .scan_en        (1'b0),
    .ring_in        (ring_in),
    .ring_out       (ring[0]),
    .reg_addr       (reg_addr[0]),
    .reg_read_data  (reg_read_data[0]),
    .reg_write      (reg_write[0]),
    .reg_write_data (reg_write_data[0])
  );

  for (genvar node = 1; node < NODES; node++) begin : g_cam
    trk_ring_node u_node (
      .clk            (clk),
      .rst_n          (node_rst_n[node]),
      .scan_en        (1'b0),
      .ring_in        (ring[node-1]),
      .ring_out       (ring[node]),
      .reg_addr       (reg_addr[node]),
      .reg_read_data  (reg_read_data[node]),
      .reg_write      (reg_write[node]),
      .reg_write_data (reg_write_data[node])
    );
  end

  // register blocks: addresses from 0xc0 are read-only and refuse writes
  logic [31:0] regs [NODES][256];
  logic [7:0]  live_count = 8'd0;

  function automatic logic [31:0] fixed_value(input int node, input logic [7:0] address);
    return {8'(node), address, ~address, 8'h5a};
  endfunction

  always @(posedge clk) begin
    live_count <= live_count + 8'd1;
  end

  for (genvar node = 0; node < NODES; node++) begin : g_regs
    assign reg_read_data[node] = reg_addr[node] == LIVE_ADDRESS ? {4{live_count}} : regs[node][reg_addr[node]];

    always @(posedge clk) begin
      if (!node_rst_n[node]) begin
        for (int address = 0; address < 256; address++) begin
          regs[node][address] <= address < FIRST_READ_ONLY ? 32'h0 : fixed_value(node, 8'(address));
        end
      end else if (reg_write[node] && reg_addr[node] < FIRST_READ_ONLY) begin
        regs[node][reg_addr[node]] <= reg_write_data[node];
      end
    end
  end

  // reference model
  logic [31:0] model [NODES][256];
  logic [7:0]  expect_byte [HISTORY];
  logic        expect_valid [HISTORY];
  logic        expect_live [HISTORY];
  int          compared = 0;
  int          packets = 0;
  int          acted [NODES];

  typedef struct {
    int          cycle;
    logic [7:0]  address;
    logic [31:0] data;
  } write_t;

  // expected writes of each node, as a circular list
  write_t writes [NODES][64];
  int     write_head [NODES];
  int     write_tail [NODES];
  logic   write_window [NODES];

  function automatic void model_reset();
    for (int node = 0; node < NODES; node++) begin
      for (int address = 0; address < 256; address++) begin
        model[node][address] = address < FIRST_READ_ONLY ? 32'h0 : fixed_value(node, 8'(address));
      end
      write_head[node] = 0;
      write_tail[node] = 0;
    end
  endfunction

  // cycle in which a node's parser holds a byte sent in cycle sent
  function automatic int parse_cycle(input int node, input int sent);
    return sent + TOP_DELAY + node;
  endfunction

  // stimulus moves just after the falling edge, where the monitors look
  task automatic next_cycle();
    @(negedge clk);
    #1;
  endtask

  // sends one byte in the current cycle, with the byte expected back
  task automatic send(input logic [7:0] value, input logic [7:0] expected, input logic live);
    ring_in = value;
    expect_byte[now % HISTORY] = expected;
    expect_valid[now % HISTORY] = 1'b1;
    expect_live[now % HISTORY] = live;
    next_cycle();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      send(8'h00, 8'h00, 1'b0);
    end
  endtask

  task automatic packet(input logic [3:0] op, input logic [3:0] hops, input logic [7:0] address, input logic [31:0] data);
    logic [7:0]  header_out;
    logic [31:0] data_out;
    logic        live;
    int          target;
    int          start;

    header_out = {op, hops};
    data_out = data;
    live = 1'b0;
    target = -1;
    if ((op == 4'h1 || op == 4'h2) && hops != 4'h0) begin
      header_out = {op, hops > NODES ? 4'(hops - NODES) : 4'h0};
      if (hops <= NODES) begin
        target = hops - 1;
      end
    end
    start = now;
    if (target >= 0) begin
      acted[target]++;
      if (op == 4'h1) begin
        data_out = model[target][address];
        live = address == LIVE_ADDRESS;
      end else begin
        writes[target][write_tail[target] % 64] = '{parse_cycle(target, start + 5) + 1, address, data};
        write_tail[target]++;
        if (address < FIRST_READ_ONLY) begin
          model[target][address] = data;
        end
      end
    end
    packets++;
    send({op, hops}, header_out, 1'b0);
    send(address, address, 1'b0);
    for (int index = 0; index < 4; index++) begin
      send(data[8*index+:8], data_out[8*index+:8], live);
    end
  endtask

  function automatic logic [7:0] random_byte();
    return $urandom_range(0, 3) == 0 ? 8'h00 : 8'($urandom);
  endfunction

  function automatic logic [7:0] random_address();
    case ($urandom_range(0, 5))
      0: return 8'($urandom_range(0, 7));
      1: return FIRST_READ_ONLY + 8'($urandom_range(0, 3));
      2: return LIVE_ADDRESS;
      default: return 8'($urandom);
    endcase
  endfunction

  task automatic random_packet();
    logic [3:0] op;
    logic [3:0] hops;
    int         pick;

    pick = $urandom_range(0, 99);
    op = pick < 45 ? 4'h1 : pick < 90 ? 4'h2 : 4'($urandom_range(3, 15));
    pick = $urandom_range(0, 99);
    hops = pick < 80 ? 4'($urandom_range(1, NODES)) : pick < 90 ? 4'h0 : 4'($urandom_range(NODES + 1, 15));
    packet(op, hops, random_address(), {random_byte(), random_byte(), random_byte(), random_byte()});
    if ($urandom_range(0, 2) != 0) begin
      idle($urandom_range(1, 3));
    end
  endtask

  // output stream against the model
  logic [7:0] live_bytes [4];
  int         live_index = 0;

  always @(negedge clk) begin
    int sent;

    sent = now - LATENCY;
    if (sent >= 0 && expect_valid[sent % HISTORY]) begin
      compared++;
      if (expect_live[sent % HISTORY]) begin
        live_bytes[live_index] = ring[NODES-1];
        live_index++;
        if (live_index == 4) begin
          live_index = 0;
          if (live_bytes[1] !== live_bytes[0] || live_bytes[2] !== live_bytes[0] || live_bytes[3] !== live_bytes[0]) begin
            errors++;
            $display("torn read %h %h %h %h", live_bytes[3], live_bytes[2], live_bytes[1], live_bytes[0]);
          end
        end
      end else if (ring[NODES-1] !== expect_byte[sent % HISTORY]) begin
        errors++;
        $display("cycle %0d: ring byte %h expected %h (sent in cycle %0d)", now, ring[NODES-1], expect_byte[sent % HISTORY], sent);
      end
    end
  end

  // write strobes against the model
  // a strobe may still show in the first cycle of reset, where the register block ignores it
  for (genvar node = 0; node < NODES; node++) begin : g_strobe
    logic reset_seen = 1'b0;

    always @(negedge clk) begin
      if (reset_seen && reg_write[node] === 1'b1 && !write_window[node]) begin
        if (write_head[node] == write_tail[node]) begin
          errors++;
          $display("cycle %0d: node %0d wrote %h to %h unasked", now, node, reg_write_data[node], reg_addr[node]);
        end else begin
          write_t write;
          write = writes[node][write_head[node] % 64];
          write_head[node]++;
          if (write.cycle != now || write.address != reg_addr[node] || write.data != reg_write_data[node]) begin
            errors++;
            $display("cycle %0d: node %0d wrote %h to %h, expected %h to %h in cycle %0d",
                     now, node, reg_write_data[node], reg_addr[node], write.data, write.address, write.cycle);
          end
        end
      end
      if (reset_seen && reg_write[node] !== 1'b0 && reg_write[node] !== 1'b1) begin
        errors++;
        $display("cycle %0d: node %0d write strobe unknown", now, node);
      end
      if (node_rst_n[node] === 1'b0) begin
        write_window[node] = 1'b0;
        reset_seen = 1'b1;
      end
    end
  end

  // register contents against the model
  task automatic check_registers();
    for (int node = 0; node < NODES; node++) begin
      for (int address = 0; address < 256; address++) begin
        if (address != LIVE_ADDRESS && regs[node][address] !== model[node][address]) begin
          errors++;
          $display("node %0d register %h holds %h, expected %h", node, address, regs[node][address], model[node][address]);
        end
      end
    end
  endtask

  // reset of the ring alone; the master falls silent while the pin is low
  task automatic ring_reset(input int length, input logic early_packet, input logic through_packet);
    int silent;

    for (int back = 0; back < 16; back++) begin
      expect_valid[(now - back + HISTORY) % HISTORY] = 1'b0;
    end
    live_index = 0;
    for (int node = 0; node < NODES; node++) begin
      write_window[node] = 1'b1;
      write_head[node] = write_tail[node];
    end
    pin_rst_n = 1'b0;
    silent = length;

    // every parser is in reset when these bytes reach it, so they pass unchanged
    if (through_packet) begin
      send(8'h21, 8'h21, 1'b0);
      send(8'h07, 8'h07, 1'b0);
      for (int index = 0; index < 4; index++) begin
        send(8'h5a, 8'h5a, 1'b0);
      end
      silent = length - 6;
    end
    repeat (silent) begin
      ring_in = 8'h00;
      expect_valid[now % HISTORY] = 1'b0;
      next_cycle();
    end
    model_reset();

    // the pin rises between edges; with early_packet the header goes out with it, as a late synchronizer sees it
    if (early_packet) begin
      pin_rst_n = 1'b1;
    end else begin
      ring_in = 8'h00;
      expect_valid[now % HISTORY] = 1'b0;
      #2;
      pin_rst_n = 1'b1;
      next_cycle();
    end
  endtask

  // a read at the top cut by reset: the byte that meets its first reset cycle passes unchanged
  task automatic cut_read();
    logic [31:0] value;

    value = model[0][8'h02];
    send(8'h11, 8'h10, 1'b0);
    send(8'h02, 8'h02, 1'b0);
    send(8'ha5, value[7:0], 1'b0);
    for (int node = 0; node < NODES; node++) begin
      write_window[node] = 1'b1;
    end
    pin_rst_n = 1'b0;
    for (int index = 0; index < 3; index++) begin
      send(8'h5a, 8'h5a, 1'b0);
    end
    idle(5);
    model_reset();
    #2;
    pin_rst_n = 1'b1;
    idle(1);
  endtask

  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    for (int slot = 0; slot < HISTORY; slot++) begin
      expect_valid[slot] = 1'b0;
    end
    for (int node = 0; node < NODES; node++) begin
      acted[node] = 0;
      write_window[node] = 1'b1;
    end
    model_reset();
    pin_rst_n = 1'b0;
    ring_in = 8'h00;
    repeat (8) next_cycle();
    ring_reset(4, 1'b0, 1'b0);

    // each node in turn
    for (int node = 1; node <= NODES; node++) begin
      packet(4'h2, 4'(node), 8'h03, 32'h1100_0000 + node);
      packet(4'h1, 4'(node), 8'h03, 32'hffff_ffff);
      packet(4'h2, 4'(node), 8'hc1, 32'hdead_beef);
      packet(4'h1, 4'(node), 8'hc1, 32'h0);
      packet(4'h1, 4'(node), LIVE_ADDRESS, 32'h0);
      idle(2);
    end

    // hop count zero, past the last node, unknown operations, zero bytes inside a packet
    packet(4'h2, 4'h0, 8'h03, 32'h1234_5678);
    packet(4'h1, 4'h9, 8'h03, 32'h0);
    packet(4'h3, 4'h1, 8'h03, 32'h0);
    packet(4'h0, 4'h1, 8'h03, 32'h0);
    packet(4'hf, 4'hf, 8'h00, 32'h0);
    packet(4'h2, 4'h1, 8'h00, 32'h0000_0000);
    packet(4'h2, 4'h2, 8'h00, 32'h0021_0000);
    packet(4'h1, 4'h2, 8'h00, 32'h0);
    idle(10);
    check_registers();

    // random traffic
    for (int count = 0; count < 3000; count++) begin
      random_packet();
    end
    idle(LATENCY + 4);
    check_registers();

    // ring reset in mid-packet at several lengths, then a packet in the first cycle after the pin rises
    for (int trial = 0; trial < 60; trial++) begin
      repeat ($urandom_range(0, 5)) begin
        random_packet();
      end
      ring_in = 8'($urandom_range(1, 255));
      expect_valid[now % HISTORY] = 1'b0;
      next_cycle();
      if (trial % 5 == 4) begin
        ring_reset(12, trial % 2 == 0, 1'b1);
      end else begin
        ring_reset(4 + trial % 4, trial % 2 == 0, 1'b0);
      end
      packet(4'h2, 4'($urandom_range(1, NODES)), 8'h05, $urandom);
      packet(4'h1, 4'($urandom_range(1, NODES)), 8'h05, 32'h0);
      repeat ($urandom_range(0, 5)) begin
        random_packet();
      end
      idle(LATENCY + 4);
      check_registers();
    end

    packet(4'h2, 4'h1, 8'h02, 32'h7654_3210);
    idle(LATENCY + 4);
    cut_read();
    packet(4'h1, 4'h1, 8'h02, 32'h0);
    idle(LATENCY + 4);
    check_registers();

    for (int node = 0; node < NODES; node++) begin
      if (write_head[node] != write_tail[node]) begin
        errors++;
        $display("node %0d left %0d writes undone", node, write_tail[node] - write_head[node]);
      end
    end
    $display("packets %0d, bytes compared %0d, acted %0d %0d %0d %0d %0d", packets, compared, acted[0], acted[1], acted[2], acted[3], acted[4]);
    if (errors == 0 && compared > 10000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("ring node bench failed");
    end
    $finish;
  end

endmodule
