module tb_record_store;

  logic clk = 1'b0;
  int   errors = 0;
  int   checks = 0;

  always #5 clk = ~clk;

  // as at the top, the logic leaves and enters reset a cycle after the port registers
  always @(posedge clk) begin
    rst_n <= port_open;
  end

  logic             port_open;
  logic             rst_n;
  logic [77:0]      rec_data;
  logic [1:0]       rec_cam;
  logic             rec_head;
  logic             rec_last;
  logic             rec_valid;
  logic             rec_ready;
  logic             beat_valid;
  logic [77:0]      beat_data;
  logic [1:0]       beat_cam;
  logic             beat_head;
  logic             beat_last;
  logic             accepting;
  logic             accepting_next;
  logic             bist_active;
  logic             clear;
  logic             full;
  logic [3:0][9:0]  counts;
  logic [191:0]     header_pose;
  logic [7:0]       header_tag;
  logic             free;
  logic             rejected;
  logic             read_enable;
  logic [10:0]      read_address;
  logic             read_valid;
  logic [77:0]      read_data;
  logic [1:0][38:0] bist_rdata;

  trk_record_port u_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_open      (port_open),
    .scan_en        (1'b0),
    .rec_data       (rec_data),
    .rec_cam        (rec_cam),
    .rec_head       (rec_head),
    .rec_last       (rec_last),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_cam       (beat_cam),
    .beat_head      (beat_head),
    .beat_last      (beat_last),
    .accepting      (accepting),
    .accepting_next (accepting_next)
  );

  trk_record_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_cam       (beat_cam),
    .beat_head      (beat_head),
    .beat_last      (beat_last),
    .accepting      (accepting),
    .accepting_next (accepting_next),
    .bist_active    (bist_active),
    .clear          (clear),
    .full           (full),
    .counts         (counts),
    .header_pose    (header_pose),
    .header_tag     (header_tag),
    .free           (free),
    .rejected       (rejected),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .bist_ce        (1'b0),
    .bist_we        (1'b0),
    .bist_addr      (11'd0),
    .bist_wdata     (39'd0),
    .bist_rdata     (bist_rdata)
  );

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("at %0t FAIL %s", $time, what);
    end
  endtask

  // beats are {cam, head, last, data}
  logic [81:0] queue[$];
  int          gap_percent = 30;
  int          sent = 0;

  function automatic logic [81:0] header_beat(input int word, input logic [63:0] pose_word, input logic [7:0] tag, input logic last);
    return {2'd0, 1'b1, last, 6'd0, word == 0 ? tag : 8'd0, pose_word};
  endfunction

  function automatic logic [81:0] record_beat(input logic [1:0] camera, input logic [77:0] data, input logic last);
    return {camera, 1'b0, last, data};
  endfunction

  // pins change just after the rising edge, and a transfer is decided on the values of the falling edge
  logic transfer;

  initial begin
    rec_valid = 1'b0;
    rec_data = '0;
    rec_cam = '0;
    rec_head = 1'b0;
    rec_last = 1'b0;
    forever begin
      @(negedge clk);
      transfer = rec_valid && rec_ready;
      @(posedge clk);
      #1;
      if (transfer) begin
        void'(queue.pop_front());
        sent++;
        rec_valid = 1'b0;
      end
      if (!rec_valid && queue.size() != 0 && $urandom_range(0, 99) >= gap_percent) begin
        rec_valid = 1'b1;
        {rec_cam, rec_head, rec_last, rec_data} = queue[0];
      end
    end
  end

  // no beat is ever lost or doubled behind the pin register
  always @(posedge clk) begin
    if (rst_n && u_port.skid_valid && u_port.taken && !accepting) begin
      errors++;
      $display("at %0t FAIL skid overflow", $time);
    end
  end

  // expected keyframe
  logic [77:0]  expected_records[4][$];
  logic [191:0] expected_pose;
  logic [7:0]   expected_tag;

  function automatic logic [77:0] random_record();
    return {$urandom(), $urandom(), 14'($urandom())};
  endfunction

  // a keyframe of the given counts in random camera order, queued and recorded as expected
  task automatic queue_keyframe(input int count0, input int count1, input int count2, input int count3);
    int left[4];
    int total;
    logic [63:0] words[3];
    logic [7:0] tag;
    left[0] = count0;
    left[1] = count1;
    left[2] = count2;
    left[3] = count3;
    total = count0 + count1 + count2 + count3;
    tag = 8'($urandom());
    for (int word = 0; word < 3; word++) begin
      words[word] = {$urandom(), $urandom()};
      queue.push_back(header_beat(word, words[word], tag, 1'b0));
    end
    expected_pose = {words[2], words[1], words[0]};
    expected_tag = tag;
    for (int camera = 0; camera < 4; camera++) begin
      expected_records[camera].delete();
    end
    for (int beat = 0; beat < total; beat++) begin
      int camera;
      logic [77:0] data;
      do begin
        camera = $urandom_range(0, 3);
      end while (left[camera] == 0);
      left[camera]--;
      data = random_record();
      expected_records[camera].push_back(data);
      queue.push_back(record_beat(2'(camera), data, beat == total - 1));
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic wait_sent(input int beats);
    int target = sent + beats;
    while (sent < target) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic wait_full(input int limit);
    int cycles = 0;
    while (!full && cycles < limit) begin
      @(posedge clk);
      #1;
      cycles++;
    end
  endtask

  // reads the store as the switch does, then frees it
  task automatic read_and_check(input string name);
    logic [77:0] value;
    check(full, {name, ": keyframe complete"});
    check(!rec_ready, {name, ": ready low while full"});
    check(header_pose == expected_pose, {name, ": header pose"});
    check(header_tag == expected_tag, {name, ": keyframe tag"});
    for (int camera = 0; camera < 4; camera++) begin
      check(counts[camera] == 10'(expected_records[camera].size()), $sformatf("%s: camera %0d count %0d expected %0d", name, camera, counts[camera], expected_records[camera].size()));
      for (int index = 0; index < expected_records[camera].size(); index++) begin
        read_enable = 1'b1;
        read_address = {2'(camera), 9'(index)};
        @(posedge clk);
        #1;
        read_enable = 1'b0;
        @(posedge clk);
        #1;
        check(read_valid, {name, ": read valid"});
        value = read_data;
        if (value != expected_records[camera][index]) begin
          check(1'b0, $sformatf("%s: camera %0d record %0d", name, camera, index));
        end else begin
          checks++;
        end
        if ($urandom_range(0, 3) == 0) begin
          wait_cycles($urandom_range(1, 5));
        end
      end
    end
    free = 1'b1;
    @(posedge clk);
    #1;
    free = 1'b0;
  endtask

  task automatic drain(input int cycles);
    int waited = 0;
    while ((queue.size() != 0 || rec_valid) && waited < cycles) begin
      @(posedge clk);
      #1;
      waited++;
    end
    wait_cycles(4);
  endtask

  task automatic reset(input int cycles);
    port_open = 1'b0;
    wait_cycles(1);
    check(!rec_ready, "ready low as the reset reaches the store");
    wait_cycles(cycles);
    check(!rec_ready, "ready low in reset");
    port_open = 1'b1;
  endtask

  task automatic good_keyframe(input string name);
    queue_keyframe($urandom_range(0, 12), $urandom_range(0, 12), $urandom_range(1, 12), $urandom_range(0, 12));
    wait_full(2000);
    read_and_check(name);
  endtask

  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    port_open = 1'b0;
    bist_active = 1'b0;
    clear = 1'b0;
    free = 1'b0;
    read_enable = 1'b0;
    read_address = '0;
    wait_cycles(4);
    check(!rec_ready, "ready low in reset");
    port_open = 1'b1;

    // ready one edge after the port opens, while the store leaves reset
    wait_cycles(1);
    check(rec_ready, "ready after reset");

    // good keyframes, the second one queued behind the first, so its beats wait at the port
    queue_keyframe(5, 0, 3, 7);
    wait_full(2000);
    begin
      logic [77:0]  first_records[4][$];
      logic [191:0] first_pose;
      logic [7:0]   first_tag;
      logic [77:0]  second_records[4][$];
      logic [191:0] second_pose;
      logic [7:0]   second_tag;
      for (int camera = 0; camera < 4; camera++) begin
        first_records[camera] = expected_records[camera];
      end
      first_pose = expected_pose;
      first_tag = expected_tag;
      queue_keyframe(1, 2, 3, 4);
      for (int camera = 0; camera < 4; camera++) begin
        second_records[camera] = expected_records[camera];
      end
      second_pose = expected_pose;
      second_tag = expected_tag;
      wait_cycles(20);
      check(queue.size() != 0, "second keyframe waits behind the full store");
      for (int camera = 0; camera < 4; camera++) begin
        expected_records[camera] = first_records[camera];
      end
      expected_pose = first_pose;
      expected_tag = first_tag;
      read_and_check("first keyframe");
      for (int camera = 0; camera < 4; camera++) begin
        expected_records[camera] = second_records[camera];
      end
      expected_pose = second_pose;
      expected_tag = second_tag;
      wait_full(2000);
      read_and_check("second keyframe");
    end
    check(!rejected, "no reject after good keyframes");

    // back-to-back stream without gaps
    gap_percent = 0;
    for (int round = 0; round < 20; round++) begin
      good_keyframe($sformatf("keyframe %0d", round));
    end
    gap_percent = 30;

    // a full camera of 512 records is accepted
    queue_keyframe(0, 512, 0, 1);
    wait_full(5000);
    read_and_check("512 records");
    check(!rejected, "512 records are not rejected");

    // records before the first header after a reset are dropped without a reject
    reset(8);
    for (int beat = 0; beat < 5; beat++) begin
      queue.push_back(record_beat(2'd1, random_record(), beat == 2));
    end
    good_keyframe("after reset");
    check(!rejected, "records after reset are dropped silently");

    // a reset in mid-keyframe loses that keyframe only
    queue_keyframe(20, 20, 20, 20);
    wait_sent(10);
    reset(8);
    check(!full, "partial keyframe not taken");
    drain(2000);
    check(!full, "rest of the cut keyframe dropped");
    good_keyframe("after reset in mid-keyframe");
    check(!rejected, "cut keyframe is not a reject");

    // bist holds ready low and leaves the store waiting for a header
    queue_keyframe(10, 10, 10, 10);
    wait_sent(8);
    bist_active = 1'b1;
    wait_cycles(2);
    check(!rec_ready, "ready low during bist");
    wait_cycles(50);
    check(!rec_ready, "ready still low during bist");
    clear = 1'b1;
    bist_active = 1'b0;
    wait_cycles(1);
    clear = 1'b0;
    drain(2000);
    check(!full, "keyframe cut by bist dropped");
    good_keyframe("after bist");
    check(!rejected, "cut keyframe by bist is not a reject");

    // each reject case alone, then a good keyframe
    for (int test_case = 0; test_case < 7; test_case++) begin
      string name;
      reset(8);
      wait_cycles(2);
      case (test_case)
        0: begin
          name = "fourth header";
          for (int word = 0; word < 4; word++) begin
            queue.push_back(header_beat(word % 3, 64'd0, 8'd0, 1'b0));
          end
          queue.push_back(record_beat(2'd0, random_record(), 1'b0));
          queue.push_back(record_beat(2'd0, random_record(), 1'b1));
        end
        1: begin
          name = "record after two headers";
          queue.push_back(header_beat(0, 64'd0, 8'd0, 1'b0));
          queue.push_back(header_beat(1, 64'd0, 8'd0, 1'b0));
          queue.push_back(record_beat(2'd3, random_record(), 1'b0));
          queue.push_back(record_beat(2'd3, random_record(), 1'b1));
        end
        2: begin
          name = "header among records";
          for (int word = 0; word < 3; word++) begin
            queue.push_back(header_beat(word, 64'd0, 8'd0, 1'b0));
          end
          queue.push_back(record_beat(2'd2, random_record(), 1'b0));
          queue.push_back(header_beat(0, 64'd0, 8'd0, 1'b0));
          queue.push_back(record_beat(2'd2, random_record(), 1'b0));
          queue.push_back(record_beat(2'd2, random_record(), 1'b1));
        end
        3: begin
          name = "last on a header";
          queue.push_back(header_beat(0, 64'd0, 8'd0, 1'b0));
          queue.push_back(header_beat(1, 64'd0, 8'd0, 1'b1));
        end
        4: begin
          name = "last on the first header";
          queue.push_back(header_beat(0, 64'd0, 8'd0, 1'b1));
        end
        5: begin
          name = "513th record";
          for (int word = 0; word < 3; word++) begin
            queue.push_back(header_beat(word, 64'd0, 8'd0, 1'b0));
          end
          for (int beat = 0; beat < 514; beat++) begin
            queue.push_back(record_beat(2'd2, random_record(), beat == 513));
          end
        end
        6: begin
          name = "record with no header after a keyframe";
          queue_keyframe(1, 1, 1, 1);
          wait_full(2000);
          read_and_check("keyframe before the stray record");
          check(!rejected, "no reject before the stray record");
          queue.push_back(record_beat(2'd1, random_record(), 1'b0));
          queue.push_back(record_beat(2'd1, random_record(), 1'b1));
        end
        default: begin
        end
      endcase
      drain(5000);
      check(!full, {name, ": no keyframe"});
      check(rejected, {name, ": rejected"});
      good_keyframe({name, ": next keyframe"});
    end

    $display("checks %0d", checks);
    if (errors == 0 && checks > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("record store bench failed");
    end
    $finish;
  end

endmodule
