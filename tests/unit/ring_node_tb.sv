`timescale 1ns/1ps

module ring_node_tb;

  localparam int MISS_DEPTH = 32;
  localparam int CONFIG_BOUND = 10;
  localparam int CLEAR_WALK_CYCLES = 256;
  localparam logic [31:0] IDENTITY = 32'hD71B_0001;

  localparam logic [15:0] ADDRESS_ID = 16'h000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h004;
  localparam logic [15:0] ADDRESS_MISS_LIMIT = 16'h008;
  localparam logic [15:0] ADDRESS_STATUS = 16'h010;
  localparam logic [15:0] ADDRESS_SNAPSHOT = 16'h014;
  localparam logic [15:0] ADDRESS_COUNTERS = 16'h020;

  // clocks, ring_clk at a random phase to clk
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int   ring_phase_ps;

  always #0.5 clk = ~clk;

  initial begin
    ring_phase_ps = $urandom_range(999, 1);
    #(ring_phase_ps * 1ps);
    forever #2.5 ring_clk = ~ring_clk;
  end

  // resets
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic main_reset_n;
  logic ring_reset_n;
  logic bypass_reset_n;

  dtlb_reset_synchronizer u_main_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .reset_out_n (main_reset_n)
  );

  dtlb_reset_synchronizer u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (ring_reset_n)
  );

  dtlb_reset_synchronizer u_bypass_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (1'b1),
    .reset_out_n (bypass_reset_n)
  );

  // ring node and its main domain side
  logic             ring_in_valid = 1'b0;
  logic [31:0]      ring_in_data = 32'd0;
  logic             ring_out_valid;
  logic [31:0]      ring_out_data;
  logic             config_request;
  logic             config_counter_enable;
  logic [5:0]       config_miss_limit;
  logic             config_acknowledge;
  logic             config_loaded;
  logic             snapshot_request;
  logic             snapshot_acknowledge;
  logic             snapshot_capture;
  logic [7:0][31:0] snapshot;
  logic             main_ready = 1'b0;
  logic             counter_enable;
  logic [5:0]       miss_limit;
  logic [7:0][1:0]  increment = '0;

  dtlb_ring_node #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_ring_node (
    .ring_clk              (ring_clk),
    .reset_n               (ring_reset_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .config_request        (config_request),
    .config_counter_enable (config_counter_enable),
    .config_miss_limit     (config_miss_limit),
    .config_acknowledge    (config_acknowledge),
    .config_loaded         (config_loaded),
    .snapshot_request      (snapshot_request),
    .snapshot_acknowledge  (snapshot_acknowledge),
    .snapshot              (snapshot),
    .main_ready            (main_ready)
  );

  dtlb_config_sync #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_config_sync (
    .clk                   (clk),
    .reset_n               (main_reset_n),
    .config_request        (config_request),
    .config_counter_enable (config_counter_enable),
    .config_miss_limit     (config_miss_limit),
    .config_acknowledge    (config_acknowledge),
    .config_loaded         (config_loaded),
    .snapshot_request      (snapshot_request),
    .snapshot_acknowledge  (snapshot_acknowledge),
    .snapshot_capture      (snapshot_capture),
    .counter_enable        (counter_enable),
    .miss_limit            (miss_limit)
  );

  dtlb_counters u_counters (
    .clk                     (clk),
    .reset_n                 (main_reset_n),
    .scan_en                 (1'b0),
    .counter_enable          (counter_enable),
    .lookups_increment       (increment[0]),
    .hits_increment          (increment[1]),
    .misses_increment        (increment[2]),
    .merges_increment        (increment[3]),
    .ats_requests_increment  (increment[4]),
    .faults_increment        (increment[5]),
    .invalidations_increment (increment[6]),
    .replays_increment       (increment[7]),
    .snapshot_capture        (snapshot_capture),
    .snapshot                (snapshot)
  );

  // clear walk of the main domain, and a hold that keeps it not ready
  int   walk_count = 0;
  logic ready_hold = 1'b0;

  always @(posedge clk) begin
    if (!main_reset_n) begin
      walk_count <= 0;
      main_ready <= 1'b0;
    end
    else begin
      if (walk_count < CLEAR_WALK_CYCLES) begin
        walk_count <= walk_count + 1;
      end
      main_ready <= (walk_count == CLEAR_WALK_CYCLES) & !ready_hold;
    end
  end

  // checking
  int  errors = 0;
  int  checks = 0;
  int  settle_start = 0;
  int  settle_worst = 0;
  int  ring_cycle = 0;
  logic [31:0] out_words [$];
  logic [31:0] sent_words [$];
  int  out_cycles [$];

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("BENCH FAIL: %s (ring cycle %0d)", message, ring_cycle);
    end
  endtask

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      out_words.push_back(ring_out_data);
      out_cycles.push_back(ring_cycle);
    end
    if (ring_reset_n === 1'b1 && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      errors++;
      $display("BENCH FAIL: ring_out_valid unknown out of reset (ring cycle %0d)", ring_cycle);
    end
    ring_cycle <= ring_cycle + 1;
  end

  always @(posedge clk) begin
    if (main_reset_n === 1'b1) begin
      if ($isunknown({counter_enable, miss_limit, config_acknowledge, config_loaded, snapshot_acknowledge,
                      snapshot_capture})) begin
        errors++;
        $display("BENCH FAIL: main domain output unknown out of reset");
      end
      if (miss_limit == 6'd0 || miss_limit > 6'(MISS_DEPTH)) begin
        errors++;
        $display("BENCH FAIL: main miss limit %0d is no effective limit (ring cycle %0d)", miss_limit, ring_cycle);
      end
    end
  end

  // four-phase rule seen from the node: a request rises only after the acknowledge was seen low
  logic       previous_config_request = 1'b0;
  logic       previous_config_acknowledge = 1'b0;
  logic       previous_snapshot_request = 1'b0;
  logic       previous_snapshot_acknowledge = 1'b0;

  always @(negedge ring_clk) begin
    if (config_request === 1'b1 && previous_config_request === 1'b0 && previous_config_acknowledge !== 1'b0) begin
      errors++;
      $display("BENCH FAIL: configuration request rose before the acknowledge fell (ring cycle %0d)", ring_cycle);
    end
    if (snapshot_request === 1'b1 && previous_snapshot_request === 1'b0 && previous_snapshot_acknowledge !== 1'b0) begin
      errors++;
      $display("BENCH FAIL: snapshot request rose before the acknowledge fell (ring cycle %0d)", ring_cycle);
    end
    previous_config_request = config_request;
    previous_config_acknowledge = u_ring_node.config_acknowledge_synced;
    previous_snapshot_request = snapshot_request;
    previous_snapshot_acknowledge = u_ring_node.snapshot_acknowledge_synced;
  end

  // the main copy takes only the held value of a request
  logic [6:0] requested_copy = 7'd0;
  logic [6:0] main_copy = 7'd0;

  always @(posedge config_request) begin
    #10ps;
    requested_copy = {config_counter_enable, config_miss_limit};
  end

  always @(posedge clk) begin
    #10ps;
    if (main_reset_n === 1'b1 && {counter_enable, miss_limit} !== main_copy
        && {counter_enable, miss_limit} !== requested_copy) begin
      errors++;
      $display("BENCH FAIL: main copy %h was never requested (ring cycle %0d)", {counter_enable, miss_limit},
               ring_cycle);
    end
    main_copy = {counter_enable, miss_limit};
  end

  // reference behaviour
  function automatic bit mapped(input logic [15:0] address);
    if (address[15:6] != 10'd0 || address[1:0] != 2'd0) begin
      return 1'b0;
    end
    return !(address[5:2] inside {4'd3, 4'd6, 4'd7});
  endfunction

  function automatic logic [5:0] effective_limit(input logic [5:0] raw);
    if (raw == 6'd0) begin
      return 6'd1;
    end
    if (raw > 6'(MISS_DEPTH)) begin
      return 6'(MISS_DEPTH);
    end
    return raw;
  endfunction

  function automatic logic [31:0] header(input logic response, input logic write, input logic [5:0] hop,
                                         input logic error, input logic [6:0] spare, input logic [15:0] address);
    return {response, write, hop, error, spare, address};
  endfunction

  // ring words are driven on the falling edge
  task automatic send(input logic valid, input logic [31:0] word);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = word;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      send(1'b0, $urandom());
    end
  endtask

  // one packet, with the one-cycle latency of each word checked
  task automatic transact(input logic [31:0] head, input logic [31:0] data,
                          output logic [31:0] head_out, output logic [31:0] data_out);
    int first;
    send(1'b1, head);
    first = ring_cycle;
    out_words.delete();
    out_cycles.delete();
    send(1'b1, data);
    idle(3);
    check(out_words.size() == 2, $sformatf("packet %h: %0d words out", head, out_words.size()));
    head_out = 32'hx;
    data_out = 32'hx;
    if (out_words.size() == 2) begin
      check(out_cycles[0] == first + 1 && out_cycles[1] == first + 2, $sformatf("packet %h: latency", head));
      head_out = out_words[0];
      data_out = out_words[1];
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] head_out;
    transact(header(1'b0, 1'b0, 6'd0, 1'b0, 7'd0, address), $urandom(), head_out, value);
    check(head_out === header(1'b1, 1'b0, 6'd0, !mapped(address), 7'd0, address),
          $sformatf("read %h: header %h", address, head_out));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] head_out;
    logic [31:0] data_out;
    transact(header(1'b0, 1'b1, 6'd0, 1'b0, 7'd0, address), value, head_out, data_out);
    check(head_out === header(1'b1, 1'b1, 6'd0, !mapped(address), 7'd0, address),
          $sformatf("write %h: header %h", address, head_out));
    check(data_out === value, $sformatf("write %h: data %h", address, data_out));
    settle_start = ring_cycle - 2;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("read %h: %h, expected %h", address, value, expected));
  endtask

  // main configuration must follow the registers within the bound
  task automatic expect_configuration(input logic enable_expected, input logic [5:0] limit_expected);
    int waited = 0;
    int settled;
    while (!(main_reset_n === 1'b1 && ring_reset_n === 1'b1)) begin
      @(negedge ring_clk);
    end
    while (!(counter_enable === enable_expected && miss_limit === limit_expected) && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    check(counter_enable === enable_expected && miss_limit === limit_expected,
          $sformatf("main configuration %b %0d, expected %b %0d", counter_enable, miss_limit, enable_expected,
                    limit_expected));
    if (ring_cycle - settle_start > settle_worst) begin
      settle_worst = ring_cycle - settle_start;
    end
    settled = ring_cycle;
    check(settled - settle_start <= CONFIG_BOUND,
          $sformatf("configuration took %0d ring cycles", settled - settle_start));
    repeat (20) begin
      @(negedge ring_clk);
      check(counter_enable === enable_expected && miss_limit === limit_expected, "main configuration stays");
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int polls = 0;
    do begin
      read_register(ADDRESS_STATUS, value);
      polls++;
    end while ((value & mask) !== expected && polls < 200);
    check((value & mask) === expected, $sformatf("%s: status %h", what, value));
  endtask

  // main domain events
  longint unsigned driven [8];
  longint unsigned snapped [8];

  task automatic clear_driven();
    for (int i = 0; i < 8; i++) begin
      driven[i] = 0;
      snapped[i] = 0;
    end
  endtask

  task automatic burst(input int cycles, input bit counting);
    repeat (cycles) begin
      @(negedge clk);
      for (int i = 0; i < 8; i++) begin
        increment[i] = 2'($urandom_range(2, 0));
        if (counting) begin
          driven[i] += increment[i];
        end
      end
    end
    @(negedge clk);
    increment = '0;
  endtask

  task automatic expect_counters(input string what);
    int errors_before;
    errors_before = errors;
    for (int i = 0; i < 8; i++) begin
      expect_register(ADDRESS_COUNTERS + 16'(4 * i), 32'(snapped[i]));
    end
    if (errors != errors_before) begin
      $display("  after %s", what);
    end
  endtask

  task automatic take_snapshot();
    write_register(ADDRESS_SNAPSHOT, 32'd1);
    wait_status(32'd4, 32'd0, "snapshot");
    for (int i = 0; i < 8; i++) begin
      snapped[i] = driven[i];
    end
  endtask

  // header and data word only, for resets that hit the transfer it starts
  task automatic post_write(input logic [15:0] address, input logic [31:0] value);
    send(1'b1, header(1'b0, 1'b1, 6'd0, 1'b0, 7'd0, address));
    send(1'b1, value);
    settle_start = ring_cycle + 1;
    send(1'b0, 32'd0);
  endtask

  task automatic pulse_main_reset(input int length_ps);
    rst_n = 1'b0;
    #(length_ps * 1ps);
    rst_n = 1'b1;
    clear_driven();
    settle_start = ring_cycle;
  endtask

  task automatic pulse_ring_reset(input int length_ps);
    ring_rst_n = 1'b0;
    #(length_ps * 1ps);
    ring_rst_n = 1'b1;
    settle_start = ring_cycle;
  endtask

  // phase of the configuration transfer that a reset hits
  int phase_hits [4];

  task automatic note_phase();
    phase_hits[{config_request, config_acknowledge}]++;
  endtask

  task automatic reset_in_transfer(input int domain, input int delay, input bit after_request);
    if (after_request) begin
      fork
        @(posedge config_request);
        repeat (10) @(posedge ring_clk);
      join_any
      disable fork;
    end
    repeat (delay) @(posedge clk);
    #($urandom_range(999, 0) * 1ps);
    note_phase();
    if (domain == 0) begin
      pulse_main_reset($urandom_range(20000, 200));
    end
    else if (domain == 1) begin
      pulse_ring_reset($urandom_range(20000, 200));
    end
    else begin
      fork
        pulse_main_reset($urandom_range(20000, 200));
        pulse_ring_reset($urandom_range(20000, 200));
      join
    end
    idle(1);
  endtask

  localparam logic [15:0] UNMAPPED [10] = '{16'h00C, 16'h018, 16'h01C, 16'h040, 16'h044, 16'h048, 16'h006, 16'h009,
                                             16'h801C, 16'hFFFC};
  localparam logic [5:0] LIMITS [8] = '{6'd0, 6'd5, 6'd24, 6'd32, 6'd33, 6'd48, 6'd63, 6'd1};

  logic [31:0] value;
  logic [31:0] head_out;
  logic [31:0] data_out;
  logic        control_now;
  logic [5:0]  limit_now;
  logic [31:0] identity_expected;

  initial begin
    #(3ms);
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    identity_expected = $test$plusargs("wrong_identity") ? IDENTITY ^ 32'd1 : IDENTITY;
    $display("ring_clk phase %0d ps", ring_phase_ps);

    // words pass unchanged through a ring reset, and after it until an idle cycle
    clear_driven();
    repeat (4) @(posedge ring_clk);
    sent_words.delete();
    for (int i = 0; i < 16; i++) begin
      logic [31:0] word;
      word = i[0] ? $urandom() & 32'h007F_FFFF : header(1'b0, i[1], 6'(i % 3), 1'b0, 7'd0, ADDRESS_CONTROL);
      if (i == 7) begin
        ring_rst_n = 1'b1;
      end
      send(1'b1, word);
      if (i == 0) begin
        out_words.delete();
        out_cycles.delete();
      end
      sent_words.push_back(word);
      check(bypass_reset_n === ring_rst_n, "test mode bypass");
    end
    idle(2);
    check(out_words == sent_words, "words through a ring reset changed");
    for (int i = 1; i < out_cycles.size(); i++) begin
      check(out_cycles[i] == out_cycles[i - 1] + 1, "words passed one a cycle");
    end

    // a ring reset after the header of a read completes the packet, one before it passes the packet unchanged
    for (int early = 0; early < 2; early++) begin
      sent_words.delete();
      send(1'b1, header(1'b0, 1'b0, 6'd0, 1'b0, 7'd0, ADDRESS_ID));
      out_words.delete();
      if (early == 1) begin
        ring_rst_n = 1'b0;
        sent_words.push_back(header(1'b0, 1'b0, 6'd0, 1'b0, 7'd0, ADDRESS_ID));
        sent_words.push_back(32'd0);
      end
      else begin
        @(posedge ring_clk);
        #100ps;
        ring_rst_n = 1'b0;
        sent_words.push_back(header(1'b1, 1'b0, 6'd0, 1'b0, 7'd0, ADDRESS_ID));
        sent_words.push_back(identity_expected);
      end
      send(1'b1, 32'd0);
      for (int i = 0; i < 6; i++) begin
        logic [31:0] word;
        word = $urandom() & 32'h007F_FFFF;
        send(1'b1, word);
        sent_words.push_back(word);
      end
      ring_rst_n = 1'b1;
      idle(3);
      check(out_words == sent_words, $sformatf("read cut by a ring reset, early %0d", early));
    end

    // defaults, clear walk
    rst_n = 1'b1;
    read_register(ADDRESS_STATUS, value);
    check(value[0] === 1'b0, "main ready during the clear walk");
    for (int i = 0; i < 8; i++) begin
      expect_register(ADDRESS_COUNTERS + 16'(4 * i), 32'd0);
    end
    wait_status(32'hFFFF_FFFF, 32'd1, "main ready after the clear walk");
    expect_register(ADDRESS_ID, identity_expected);
    expect_register(ADDRESS_CONTROL, 32'd1);
    expect_register(ADDRESS_MISS_LIMIT, 32'(MISS_DEPTH));
    expect_register(ADDRESS_SNAPSHOT, 32'd0);
    check(counter_enable === 1'b1 && miss_limit === 6'(MISS_DEPTH), "main defaults");

    // hop count and pass-through
    for (int hop = 1; hop < 64; hop += 5) begin
      logic [6:0]  spare;
      logic [31:0] data;
      spare = 7'($urandom());
      data = $urandom();
      transact(header(1'b0, hop[0], 6'(hop), hop[1], spare, 16'($urandom())), data, head_out, data_out);
      check(head_out[31] === 1'b0 && head_out[29:24] === 6'(hop - 1), $sformatf("hop %0d: header %h", hop, head_out));
      check(head_out[30] === hop[0] && head_out[23] === hop[1] && head_out[22:16] === spare, "forwarded fields");
      check(data_out === data, "forwarded data");
    end
    for (int i = 0; i < 4; i++) begin
      logic [31:0] head;
      logic [31:0] data;
      head = $urandom() | 32'h8000_0000;
      data = $urandom();
      if (i == 0) begin
        head[29:24] = 6'd0;
      end
      transact(head, data, head_out, data_out);
      check(head_out === head && data_out === data, $sformatf("response %h passes unchanged", head));
    end
    transact(header(1'b1, 1'b0, 6'd0, 1'b0, 7'd0, ADDRESS_ID), 32'h0BAD_0BAD, head_out, data_out);
    check(head_out === header(1'b1, 1'b0, 6'd0, 1'b0, 7'd0, ADDRESS_ID) && data_out === 32'h0BAD_0BAD,
          "read response at hop 0 passes unchanged");
    transact(header(1'b1, 1'b1, 6'd0, 1'b0, 7'd0, ADDRESS_CONTROL), 32'd0, head_out, data_out);
    check(head_out === header(1'b1, 1'b1, 6'd0, 1'b0, 7'd0, ADDRESS_CONTROL) && data_out === 32'd0,
          "write response at hop 0 passes unchanged");
    expect_register(ADDRESS_CONTROL, 32'd1);
    transact(header(1'b0, 1'b0, 6'd0, 1'b0, 7'h55, ADDRESS_ID), 32'd0, head_out, data_out);
    check(head_out === header(1'b1, 1'b0, 6'd0, 1'b0, 7'h55, ADDRESS_ID), "served header keeps its other fields");

    // unmapped addresses: error, reads zero, writes ignored
    foreach (UNMAPPED[i]) begin
      expect_register(UNMAPPED[i], 32'd0);
      write_register(UNMAPPED[i], 32'hFFFF_FFC0);
    end
    expect_register(ADDRESS_CONTROL, 32'd1);
    expect_register(ADDRESS_MISS_LIMIT, 32'(MISS_DEPTH));

    // read-only registers ignore writes
    write_register(ADDRESS_ID, 32'h1234_5678);
    expect_register(ADDRESS_ID, identity_expected);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    write_register(ADDRESS_COUNTERS + 16'd8, 32'hFFFF_FFFF);
    wait_status(32'hFFFF_FFFF, 32'd1, "status after writes to read-only registers");
    expect_register(ADDRESS_COUNTERS + 16'd8, 32'd0);

    // control and miss limit, with the main copy following
    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    read_register(ADDRESS_STATUS, value);
    check(value[1] === 1'b1, "config busy after a write");
    expect_configuration(1'b0, 6'(MISS_DEPTH));
    expect_register(ADDRESS_CONTROL, 32'd0);
    foreach (LIMITS[i]) begin
      write_register(ADDRESS_MISS_LIMIT, {26'h3FF_FFFF, LIMITS[i]});
      expect_configuration(1'b0, effective_limit(LIMITS[i]));
      expect_register(ADDRESS_MISS_LIMIT, 32'(LIMITS[i]));
    end
    write_register(ADDRESS_CONTROL, 32'd1);
    expect_configuration(1'b1, 6'd1);
    wait_status(32'd2, 32'd0, "config idle");

    // back-to-back packets
    out_words.delete();
    send(1'b1, header(1'b0, 1'b1, 6'd0, 1'b0, 7'd0, ADDRESS_MISS_LIMIT));
    send(1'b1, 32'd9);
    settle_start = ring_cycle + 1;
    send(1'b1, header(1'b0, 1'b0, 6'd0, 1'b0, 7'd0, ADDRESS_MISS_LIMIT));
    send(1'b1, 32'd0);
    send(1'b1, header(1'b0, 1'b0, 6'd2, 1'b0, 7'd0, ADDRESS_ID));
    send(1'b1, 32'hCAFE_0000);
    idle(1);
    expect_configuration(1'b1, 6'd9);
    idle(2);
    check(out_words.size() == 6, "back-to-back packets");
    if (out_words.size() == 6) begin
      check(out_words[3] === 32'd9, "read after write, back to back");
      check(out_words[4] === header(1'b0, 1'b0, 6'd1, 1'b0, 7'd0, ADDRESS_ID) && out_words[5] === 32'hCAFE_0000,
            "forward between served packets");
    end

    // a header whose data word is missing leaves the next word a header
    out_words.delete();
    send(1'b1, header(1'b0, 1'b1, 6'd0, 1'b0, 7'd0, ADDRESS_CONTROL));
    send(1'b0, 32'd0);
    send(1'b1, header(1'b0, 1'b0, 6'd0, 1'b0, 7'd0, ADDRESS_CONTROL));
    send(1'b1, 32'd0);
    idle(3);
    check(out_words.size() == 3 && out_words[2] === 32'd1, "broken packet");

    // counters through the snapshot
    burst(300, 1'b1);
    expect_counters("no snapshot yet");
    take_snapshot();
    expect_counters("first snapshot");
    burst(100, 1'b1);
    write_register(ADDRESS_SNAPSHOT, 32'd1);
    expect_register(ADDRESS_COUNTERS + 16'd4, 32'd0);
    wait_status(32'd4, 32'd0, "snapshot");
    for (int i = 0; i < 8; i++) begin
      snapped[i] = driven[i];
    end
    expect_counters("second snapshot");
    burst(50, 1'b1);
    write_register(ADDRESS_SNAPSHOT, 32'hFFFF_FFFE);
    wait_status(32'd4, 32'd0, "snapshot written with bit 0 low");
    expect_counters("snapshot written with bit 0 low");
    write_register(ADDRESS_CONTROL, 32'd0);
    expect_configuration(1'b0, 6'd9);
    burst(100, 1'b0);
    take_snapshot();
    expect_counters("counting disabled");
    write_register(ADDRESS_CONTROL, 32'd1);
    expect_configuration(1'b1, 6'd9);
    burst(100, 1'b1);
    take_snapshot();
    expect_counters("counting enabled again");

    // counters read zero while the main domain is not ready
    ready_hold = 1'b1;
    wait_status(32'd1, 32'd0, "main ready held low");
    expect_register(ADDRESS_COUNTERS, 32'd0);
    expect_register(ADDRESS_COUNTERS + 16'd28, 32'd0);
    ready_hold = 1'b0;
    wait_status(32'd1, 32'd1, "main ready again");
    expect_counters("main ready again");

    // a main reset clears the snapshot
    pulse_main_reset($urandom_range(3000, 200));
    expect_configuration(1'b1, 6'd9);
    wait_status(32'd7, 32'd1, "main ready after a reset");
    expect_counters("main reset");

    // snapshot writes that land in a snapshot transfer
    for (int i = 0; i < 8; i++) begin
      burst(20, 1'b1);
      post_write(ADDRESS_SNAPSHOT, 32'd1);
      idle($urandom_range(6, 0));
      post_write(ADDRESS_SNAPSHOT, 32'd1);
      wait_status(32'd4, 32'd0, "repeated snapshot");
      for (int j = 0; j < 8; j++) begin
        snapped[j] = driven[j];
      end
    end
    expect_counters("repeated snapshots");

    // resets of each domain and of both in snapshot transfers
    limit_now = 6'd9;
    for (int round = 0; round < 12; round++) begin
      burst(50, 1'b1);
      post_write(ADDRESS_SNAPSHOT, 32'd1);
      repeat ($urandom_range(30, 0)) @(posedge clk);
      #($urandom_range(999, 0) * 1ps);
      case (round % 3)
        0: pulse_main_reset($urandom_range(3000, 200));
        1: pulse_ring_reset($urandom_range(3000, 200));
        default: begin
          fork
            pulse_main_reset($urandom_range(3000, 200));
            pulse_ring_reset($urandom_range(3000, 200));
          join
        end
      endcase
      idle(1);
      if (round % 3 != 0) begin
        limit_now = 6'(MISS_DEPTH);
      end
      expect_configuration(1'b1, limit_now);
      wait_status(32'd7, 32'd1, $sformatf("snapshot idle after reset round %0d", round));
      if (round % 3 == 0) begin
        expect_counters("main reset in a snapshot");
      end
      take_snapshot();
      expect_counters("reset in a snapshot");
    end

    // a long main reset: the ring keeps serving, and the main copy follows at its end
    rst_n = 1'b0;
    clear_driven();
    idle(4);
    write_register(ADDRESS_CONTROL, 32'd0);
    wait_status(32'd7, 32'd2, "config busy while the main domain is in reset");
    expect_register(ADDRESS_COUNTERS, 32'd0);
    rst_n = 1'b1;
    settle_start = ring_cycle;
    expect_configuration(1'b0, 6'(MISS_DEPTH));
    wait_status(32'd7, 32'd1, "main ready after a long reset");

    // a long ring reset: the main domain keeps its copy until the ring leaves reset
    write_register(ADDRESS_MISS_LIMIT, 32'd17);
    expect_configuration(1'b0, 6'd17);
    burst(40, 1'b0);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (20) @(posedge ring_clk);
    check(counter_enable === 1'b0 && miss_limit === 6'd17, "main copy held while the ring is in reset");
    ring_rst_n = 1'b1;
    settle_start = ring_cycle;
    idle(1);
    expect_configuration(1'b1, 6'(MISS_DEPTH));
    wait_status(32'd7, 32'd1, "idle after a long ring reset");

    // resets of each domain and of both, in every phase of a configuration transfer
    control_now = 1'b1;
    limit_now = 6'(MISS_DEPTH);
    for (int round = 0; round < 120; round++) begin
      int domain;
      domain = round % 3;
      control_now = !control_now;
      limit_now = 6'($urandom_range(63, 0));
      post_write(ADDRESS_CONTROL, 32'(control_now));
      post_write(ADDRESS_MISS_LIMIT, 32'(limit_now));
      case ($urandom_range(2, 0))
        0: reset_in_transfer(domain, $urandom_range(3, 0), 1'b1);
        1: reset_in_transfer(domain, $urandom_range(4, 0), 1'b0);
        default: reset_in_transfer(domain, $urandom_range(30, 0), 1'b0);
      endcase
      if (domain != 0) begin
        control_now = 1'b1;
        limit_now = 6'(MISS_DEPTH);
      end
      expect_configuration(control_now, effective_limit(limit_now));
      wait_status(32'd7, 32'd1, $sformatf("idle after reset round %0d", round));
      expect_register(ADDRESS_CONTROL, 32'(control_now));
      expect_register(ADDRESS_MISS_LIMIT, 32'(limit_now));
    end
    check(phase_hits[2] > 0 && phase_hits[3] > 0 && phase_hits[1] > 0, "resets hit every phase of a transfer");

    // a write that lands while a transfer is in flight
    post_write(ADDRESS_MISS_LIMIT, 32'd20);
    post_write(ADDRESS_MISS_LIMIT, 32'd21);
    expect_configuration(control_now, 6'd21);

    $display("resets by transfer phase (request, acknowledge): 00 %0d, 01 %0d, 10 %0d, 11 %0d", phase_hits[0],
             phase_hits[1], phase_hits[2], phase_hits[3]);
    $display("FIGURE config_settle_ring_cycles %0d", settle_worst);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
