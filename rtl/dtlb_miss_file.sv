module dtlb_miss_file #(
  parameter int MISS_DEPTH = 32
) (
  input  logic             clk,
  input  logic             reset_in_n,
  input  logic             scan_en,
  input  logic             ports_enabled,
  input  logic [5:0]       miss_limit,

  // lookup key, registered at the end of I1
  input  logic [1:0]       key_valid,
  input  logic [1:0][19:0] key_pasid,
  input  logic [1:0][51:0] key_page,
  input  logic [1:0]       key_privileged,
  input  logic [1:0]       key_write,
  input  logic [1:0]       key_execute,

  // lane result in L2
  input  logic [1:0]       lane_miss,
  input  logic [1:0][1:0]  lane_way,
  input  logic [1:0]       lane_asked_write,
  input  logic [1:0]       lane_asked_execute,

  // merge or allocate decision, the cycle after L2
  output logic [1:0]       decision_valid,
  output logic [1:0]       decision_replay,
  output logic [1:0][5:0]  decision_entry,

  // ATS translation requests
  output logic             ats_req_valid,
  output logic [51:0]      ats_req_va,
  output logic [19:0]      ats_req_pasid,
  output logic [5:0]       ats_req_tag,
  output logic             ats_req_no_write,
  output logic             ats_req_privileged,
  output logic             ats_req_execute,
  input  logic             ats_req_ready,

  // ATS completions
  input  logic             ats_cpl_valid,
  input  logic [5:0]       ats_cpl_tag,
  input  logic [1:0]       ats_cpl_status,
  input  logic [39:0]      ats_cpl_pa,
  input  logic [5:0]       ats_cpl_size,
  input  logic             ats_cpl_read,
  input  logic             ats_cpl_write,
  input  logic             ats_cpl_execute,
  input  logic             ats_cpl_privileged,
  output logic             ats_cpl_ready,

  // array fill, one per bank
  output logic [1:0]       fill_valid,
  output logic [1:0][7:0]  fill_set,
  output logic [1:0][1:0]  fill_way,
  output logic [1:0][127:0] fill_row,
  input  logic [1:0]       fill_grant,

  // waiter wake-up, one entry per bank at a time
  output logic [1:0]       wake_valid,
  output logic [1:0][5:0]  wake_entry,
  output logic [1:0]       wake_replay,
  output logic [1:0]       wake_fault,
  output logic [1:0][1:0]  wake_status,
  output logic [1:0][39:0] wake_page,
  output logic [1:0]       wake_read,
  output logic [1:0]       wake_write,
  output logic [1:0]       wake_execute,
  output logic [1:0][5:0]  wake_size,
  input  logic [1:0]       waiters_present,

  // invalidation
  input  logic             mark_start,
  input  logic [19:0]      mark_pasid_in,
  output logic             mark_busy,
  input  logic             record_compare,

  // events
  output logic [1:0]       miss_event,
  output logic [1:0]       merge_event,
  output logic             ats_request_event
);

  // reset register of the unit, among its sinks, so that the synchronized reset reaches only flip-flops
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
  end

  // the invalidation's PASID, copied beside its compares; it changes only at the acceptance, a cycle before the
  // compares begin
  logic [19:0] mark_pasid;

  always_ff @(posedge clk) begin
    mark_pasid <= mark_pasid_in;
  end

  localparam int EW = 6;

  // entries
  logic [MISS_DEPTH-1:0] entry_valid;
  logic [MISS_DEPTH-1:0] entry_requested;
  logic [MISS_DEPTH-1:0] entry_completed;
  logic [MISS_DEPTH-1:0] entry_stale;
  logic [MISS_DEPTH-1:0] entry_bank;
  logic [19:0]           entry_pasid [MISS_DEPTH];
  logic [51:0]           entry_page [MISS_DEPTH];
  logic [MISS_DEPTH-1:0] entry_privileged;
  logic [MISS_DEPTH-1:0] entry_asked_write;
  logic [MISS_DEPTH-1:0] entry_asked_execute;
  logic [1:0]            entry_way [MISS_DEPTH];

  for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_entry_bank
    assign entry_bank[e] = entry_page[e][0];
  end

  // key pipeline, I1 to L1 to L2
  logic [1:0]       l1_valid;
  logic [1:0][19:0] l1_pasid;
  logic [1:0][51:0] l1_page;
  logic [1:0]       l1_privileged;
  logic [1:0]       l1_write;
  logic [1:0]       l1_execute;
  logic [1:0]       l2_valid;
  logic [1:0][19:0] l2_pasid;
  logic [1:0][51:0] l2_page;
  logic [1:0]       l2_privileged;
  logic [1:0]       l2_write;
  logic [1:0]       l2_execute;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l1_valid <= '0;
      l2_valid <= '0;
    end
    else begin
      l1_valid <= key_valid;
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    l1_pasid <= key_pasid;
    l1_page <= key_page;
    l1_privileged <= key_privileged;
    l1_write <= key_write;
    l1_execute <= key_execute;
    l2_pasid <= l1_pasid;
    l2_page <= l1_page;
    l2_privileged <= l1_privileged;
    l2_write <= l1_write;
    l2_execute <= l1_execute;
  end

  // CAM in L1: each entry compares with the key of its own bank's lane
  logic [1:0][MISS_DEPTH-1:0] match;
  logic [1:0][MISS_DEPTH-1:0] match_q;

  for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_cam
    logic        lane;
    logic        key_equal;
    logic        covers;
    logic        live;

    assign lane = entry_bank[e];
    assign key_equal = (entry_pasid[e] == l1_pasid[lane]) & (entry_page[e] == l1_page[lane])
                     & (entry_privileged[e] == l1_privileged[lane]);
    assign covers = (entry_asked_write[e] | !l1_write[lane]) & (entry_asked_execute[e] | !l1_execute[lane]);
    assign live = entry_valid[e] & !entry_stale[e];
    assign match[0][e] = l1_valid[0] & !lane & live & key_equal & covers;
    assign match[1][e] = l1_valid[1] & lane & live & key_equal & covers;
  end

  // bypass: key one cycle behind the L2 key of the same lane
  logic [1:0] bypass_equal;
  logic [1:0] bypass_equal_q;

  for (genvar b = 0; b < 2; b++) begin : g_bypass
    assign bypass_equal[b] = l1_valid[b] & l2_valid[b] & (l1_pasid[b] == l2_pasid[b]) & (l1_page[b] == l2_page[b])
                           & (l1_privileged[b] == l2_privileged[b]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_q <= '0;
      bypass_equal_q <= '0;
    end
    else begin
      match_q <= match;
      bypass_equal_q <= bypass_equal;
    end
  end

  // free entries and limit, from registered state
  logic [MISS_DEPTH-1:0] free_vector;
  logic [MISS_DEPTH-1:0] free_reversed;
  logic                  free_any;
  logic                  free_reversed_any;
  logic [EW-1:0]         first_free;
  logic [EW-1:0]         last_free_reversed;
  logic [EW-1:0]         last_free;
  logic [EW-1:0]         used_count;
  logic                  room_one;
  logic                  room_two;

  assign free_vector = ~entry_valid;

  for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_reverse
    assign free_reversed[e] = free_vector[MISS_DEPTH-1-e];
  end

  dtlb_priority_encoder #(
    .WIDTH       (MISS_DEPTH),
    .INDEX_WIDTH (EW)
  ) u_first_free (
    .request (free_vector),
    .found   (free_any),
    .index   (first_free)
  );

  dtlb_priority_encoder #(
    .WIDTH       (MISS_DEPTH),
    .INDEX_WIDTH (EW)
  ) u_last_free (
    .request (free_reversed),
    .found   (free_reversed_any),
    .index   (last_free_reversed)
  );

  assign last_free = EW'(MISS_DEPTH - 1) - last_free_reversed;
  assign room_one = free_any & (used_count < miss_limit);
  assign room_two = free_reversed_any & (first_free != last_free) & ((used_count + 6'd1) < miss_limit);

  // merge or allocate in L2
  logic [1:0][MISS_DEPTH-1:0] merge_vector;
  logic [1:0]                 cam_found;
  logic [1:0][EW-1:0]         cam_entry;
  logic [1:0]                 allocated_q;
  logic [1:0][EW-1:0]         allocated_entry_q;
  logic [1:0]                 allocated_write_q;
  logic [1:0]                 allocated_execute_q;
  logic [1:0]                 bypass_merge;
  logic [1:0]                 merge;
  logic [1:0]                 need;
  logic [1:0]                 allocate;
  logic [1:0][EW-1:0]         allocate_entry;

  for (genvar b = 0; b < 2; b++) begin : g_decide
    assign merge_vector[b] = match_q[b] & entry_valid;

    dtlb_priority_encoder #(
      .WIDTH       (MISS_DEPTH),
      .INDEX_WIDTH (EW)
    ) u_merge_entry (
      .request (merge_vector[b]),
      .found   (cam_found[b]),
      .index   (cam_entry[b])
    );

    assign bypass_merge[b] = bypass_equal_q[b] & allocated_q[b] & (allocated_write_q[b] | !l2_write[b])
                           & (allocated_execute_q[b] | !l2_execute[b]);
    assign merge[b] = cam_found[b] | bypass_merge[b];
    assign need[b] = l2_valid[b] & lane_miss[b] & !merge[b];
  end

  // lane 0 takes the lowest free entry, lane 1 the highest
  assign allocate[0] = need[0] & room_one;
  assign allocate[1] = need[1] & (room_two | (room_one & !need[0]));
  assign allocate_entry[0] = first_free;
  assign allocate_entry[1] = last_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_valid <= '0;
      decision_replay <= '0;
      allocated_q <= '0;
    end
    else begin
      decision_valid <= l2_valid & lane_miss;
      decision_replay <= need & ~allocate;
      allocated_q <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (cam_found[b]) begin
        decision_entry[b] <= cam_entry[b];
      end
      else if (bypass_merge[b]) begin
        decision_entry[b] <= allocated_entry_q[b];
      end
      else begin
        decision_entry[b] <= allocate_entry[b];
      end
    end
    allocated_entry_q <= allocate_entry;
    allocated_write_q <= lane_asked_write;
    allocated_execute_q <= lane_asked_execute;
  end

  assign miss_event = decision_valid & ~decision_replay;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_event <= '0;
    end
    else begin
      merge_event <= l2_valid & lane_miss & merge;
    end
  end

  // entry registers: the key is written through a clock gate at allocation
  logic [1:0][MISS_DEPTH-1:0] allocate_here;
  logic [MISS_DEPTH-1:0]      write_key;
  logic [MISS_DEPTH-1:0]      from_lane1;
  logic [MISS_DEPTH-1:0]      free_here;
  logic [MISS_DEPTH-1:0]      request_here;
  logic [MISS_DEPTH-1:0]      complete_here;
  logic [MISS_DEPTH-1:0]      stale_here;

  for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_entry
    logic entry_clk;

    assign allocate_here[0][e] = allocate[0] & (allocate_entry[0] == EW'(e));
    assign allocate_here[1][e] = allocate[1] & (allocate_entry[1] == EW'(e));
    assign write_key[e] = allocate_here[0][e] | allocate_here[1][e];
    assign from_lane1[e] = allocate_here[1][e];

    dtlb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write_key[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [19:0] pasid_q;
    logic [51:0] page_q;
    logic        privileged_q;
    logic        asked_write_q;
    logic        asked_execute_q;
    logic [1:0]  way_q;

    always_ff @(posedge entry_clk) begin
      pasid_q <= l2_pasid[from_lane1[e]];
      page_q <= l2_page[from_lane1[e]];
      privileged_q <= l2_privileged[from_lane1[e]];
      asked_write_q <= lane_asked_write[from_lane1[e]];
      asked_execute_q <= lane_asked_execute[from_lane1[e]];
      way_q <= lane_way[from_lane1[e]];
    end

    assign entry_pasid[e] = pasid_q;
    assign entry_page[e] = page_q;
    assign entry_privileged[e] = privileged_q;
    assign entry_asked_write[e] = asked_write_q;
    assign entry_asked_execute[e] = asked_execute_q;
    assign entry_way[e] = way_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_valid[e] <= 1'b0;
        entry_requested[e] <= 1'b0;
        entry_completed[e] <= 1'b0;
        entry_stale[e] <= 1'b0;
      end
      else if (write_key[e]) begin
        entry_valid[e] <= 1'b1;
        entry_requested[e] <= 1'b0;
        entry_completed[e] <= 1'b0;
        entry_stale[e] <= 1'b0;
      end
      else begin
        if (free_here[e]) begin
          entry_valid[e] <= 1'b0;
        end
        if (request_here[e]) begin
          entry_requested[e] <= 1'b1;
        end
        if (complete_here[e]) begin
          entry_completed[e] <= 1'b1;
        end
        if (stale_here[e]) begin
          entry_stale[e] <= 1'b1;
        end
      end
    end
  end

  // ATS request issue, lowest waiting entry first
  logic [MISS_DEPTH-1:0] unrequested;
  logic                  issue_found;
  logic [EW-1:0]         issue_entry;
  logic                  issue_load;
  logic                  marking;
  logic                  capture;

  // the next entry to issue is chosen a cycle ahead, passing over the one offered in this cycle
  logic                  next_found;
  logic [EW-1:0]         next_entry;
  logic [MISS_DEPTH-1:0] issue_onehot;
  logic                  issue_offered;

  for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_issue_onehot
    assign issue_onehot[e] = issue_entry == EW'(e);
  end

  assign unrequested = entry_valid & ~entry_requested;
  assign issue_offered = issue_found & |(unrequested & issue_onehot);

  dtlb_priority_encoder #(
    .WIDTH       (MISS_DEPTH),
    .INDEX_WIDTH (EW)
  ) u_issue_entry (
    .request (unrequested & ~(issue_onehot & {MISS_DEPTH{issue_found}})),
    .found   (next_found),
    .index   (next_entry)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_found <= 1'b0;
    end
    else begin
      issue_found <= next_found;
    end
  end

  always_ff @(posedge clk) begin
    issue_entry <= next_entry;
  end

  // the entry read port serves completion capture first
  assign issue_load = issue_offered & (!ats_req_valid | ats_req_ready) & !capture & !marking;

  for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_request
    assign request_here[e] = issue_load & (issue_entry == EW'(e));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ats_req_valid <= 1'b0;
    end
    else if (issue_load) begin
      ats_req_valid <= 1'b1;
    end
    else if (ats_req_ready) begin
      ats_req_valid <= 1'b0;
    end
  end

  // completion skid buffer
  logic [1:0]       skid_valid;
  logic             skid_head;
  logic [1:0][5:0]  skid_tag;
  logic [1:0][1:0]  skid_status;
  logic [1:0][39:0] skid_pa;
  logic [1:0][5:0]  skid_size;
  logic [1:0]       skid_read;
  logic [1:0]       skid_write;
  logic [1:0]       skid_execute;
  logic [1:0]       skid_privileged;
  logic             cpl_ready_q;
  logic             cpl_push;
  logic             cpl_pop;
  logic             skid_tail;

  assign ats_cpl_ready = cpl_ready_q & reset_n;
  assign cpl_push = ats_cpl_valid & ats_cpl_ready;
  assign skid_tail = skid_head ^ skid_valid[skid_head];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= '0;
      skid_head <= 1'b0;
      cpl_ready_q <= 1'b0;
    end
    else begin
      for (int i = 0; i < 2; i++) begin
        if (cpl_push & (skid_tail == 1'(i))) begin
          skid_valid[i] <= 1'b1;
        end
        else if (cpl_pop & (skid_head == 1'(i))) begin
          skid_valid[i] <= 1'b0;
        end
      end
      if (cpl_pop) begin
        skid_head <= !skid_head;
      end
      // room for one more after this cycle
      cpl_ready_q <= ports_enabled & ((skid_valid[0] + skid_valid[1] + cpl_push - cpl_pop) < 2'd2);
    end
  end

  // a free entry at the tail loads the pins every cycle, so that no pin reaches a load enable
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!skid_valid[i] & (skid_tail == 1'(i))) begin
        skid_tag[i] <= ats_cpl_tag;
        skid_status[i] <= ats_cpl_status;
        skid_pa[i] <= ats_cpl_pa;
        skid_size[i] <= ats_cpl_size;
        skid_read[i] <= ats_cpl_read;
        skid_write[i] <= ats_cpl_write;
        skid_execute[i] <= ats_cpl_execute;
        skid_privileged[i] <= ats_cpl_privileged;
      end
    end
  end

  // completion head state, through the head's decoded tag; a tag at or above MISS_DEPTH names no entry
  logic [EW-1:0]              head_tag;
  logic [1:0][MISS_DEPTH-1:0] skid_onehot;
  logic [MISS_DEPTH-1:0]      head_onehot;
  logic                       head_bank;
  logic                       head_waiting;
  logic [1:0]                 active_valid;

  for (genvar i = 0; i < 2; i++) begin : g_skid_onehot
    for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_entry
      assign skid_onehot[i][e] = skid_tag[i] == EW'(e);
    end
  end

  assign head_tag = skid_tag[skid_head];
  assign head_onehot = skid_onehot[skid_head];
  assign head_waiting = |(head_onehot & entry_valid & entry_requested & ~entry_completed);
  assign head_bank = |(head_onehot & entry_bank);
  assign capture = skid_valid[skid_head] & head_waiting & !active_valid[head_bank] & !marking;
  assign cpl_pop = skid_valid[skid_head] & !marking & (!head_waiting | !active_valid[head_bank]);

  // entry read port, shared by stale marking, completion capture and ATS request issue
  logic [EW-1:0]         mark_index;
  logic [MISS_DEPTH-1:0] mark_onehot;
  logic [MISS_DEPTH-1:0] read_onehot;
  logic                  read_valid;
  logic [51:0]           read_page;
  logic [19:0]           read_pasid;
  logic                  read_privileged;
  logic                  read_asked_write;
  logic                  read_asked_execute;
  logic [1:0]            read_way;

  for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_mark_onehot
    assign mark_onehot[e] = mark_index == EW'(e);
  end

  always_comb begin
    if (marking) begin
      read_onehot = mark_onehot;
    end
    else if (capture) begin
      read_onehot = head_onehot;
    end
    else begin
      read_onehot = issue_onehot;
    end
  end

  always_comb begin
    read_valid = 1'b0;
    read_page = '0;
    read_pasid = '0;
    read_privileged = 1'b0;
    read_asked_write = 1'b0;
    read_asked_execute = 1'b0;
    read_way = '0;
    for (int e = 0; e < MISS_DEPTH; e++) begin
      if (read_onehot[e]) begin
        read_valid = read_valid | entry_valid[e];
        read_page = read_page | entry_page[e];
        read_pasid = read_pasid | entry_pasid[e];
        read_privileged = read_privileged | entry_privileged[e];
        read_asked_write = read_asked_write | entry_asked_write[e];
        read_asked_execute = read_asked_execute | entry_asked_execute[e];
        read_way = read_way | entry_way[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      ats_req_va <= read_page;
      ats_req_pasid <= read_pasid;
      ats_req_tag <= issue_entry;
      ats_req_no_write <= !read_asked_write;
      ats_req_privileged <= read_privileged;
      ats_req_execute <= read_asked_execute;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ats_request_event <= 1'b0;
    end
    else begin
      ats_request_event <= ats_req_valid & ats_req_ready;
    end
  end

  // stale marking, one entry a cycle, compared a cycle after its read
  logic          mark_compare;
  logic [EW-1:0] mark_compare_index;
  logic          mark_compare_valid;
  logic [19:0]   mark_compare_pasid;
  logic          mark_match;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marking <= 1'b0;
      mark_index <= '0;
      mark_compare <= 1'b0;
    end
    else begin
      mark_compare <= marking;
      if (mark_start) begin
        marking <= 1'b1;
        mark_index <= '0;
      end
      else if (marking) begin
        mark_index <= mark_index + 6'd1;
        if (mark_index == EW'(MISS_DEPTH - 1)) begin
          marking <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    mark_compare_index <= mark_index;
    mark_compare_valid <= read_valid;
    mark_compare_pasid <= read_pasid;
  end

  // every entry of the PASID is stale, whatever its page: its completion may carry a translation that the host
  // changed, whose size is not known before it arrives
  assign mark_match = mark_compare & mark_compare_valid & (mark_compare_pasid == mark_pasid);
  assign mark_busy = marking | mark_start | mark_compare;

  // until the marking has passed every entry, an active record of the PASID is stale too
  logic [1:0]                 record_clear;
  logic [1:0][MISS_DEPTH-1:0] record_clear_here;

  for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_stale
    assign stale_here[e] = (mark_match & (mark_compare_index == EW'(e))) | record_clear_here[0][e]
                         | record_clear_here[1][e];
  end

  // completion capture into the bank's active record
  for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_complete
    assign complete_here[e] = capture & head_onehot[e];
  end

  // active records
  logic [1:0][EW-1:0] active_entry;
  logic [1:0]         active_success;
  logic [1:0][1:0]    active_fault_status;
  logic [1:0][39:0]   active_pa;
  logic [1:0][5:0]    active_size;
  logic [1:0]         active_grant_parity;
  logic [1:0]         active_read;
  logic [1:0]         active_write;
  logic [1:0]         active_execute;
  logic [1:0][51:0]   active_page;
  logic [1:0][19:0]   active_pasid;
  logic [1:0]         active_privileged;
  logic [1:0]         active_asked_write;
  logic [1:0]         active_asked_execute;
  logic [1:0][1:0]    active_way;
  logic [1:0]         active_filled;
  logic [1:0][1:0]    active_age;
  logic [1:0]         active_stale;
  logic [1:0]         active_hold;
  logic [1:0]         active_load;
  logic [1:0]         active_free;
  logic [1:0]         settled;
  logic [1:0]         match_active;
  logic [1:0][1:0]    match_active_q;

  for (genvar b = 0; b < 2; b++) begin : g_active
    logic [MISS_DEPTH-1:0] active_onehot;

    assign active_load[b] = capture & (head_bank == 1'(b));

    for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_onehot
      assign active_onehot[e] = active_entry[b] == EW'(e);
    end

    assign active_stale[b] = |(entry_stale & active_onehot);

    // while the records are compared, a record neither fills nor wakes in its first cycle, so that the compare
    // marks it stale first
    assign record_clear[b] = record_compare & active_valid[b] & (active_pasid[b] == mark_pasid);
    assign record_clear_here[b] = {MISS_DEPTH{record_clear[b]}} & active_onehot;
    assign active_hold[b] = record_compare & (active_age[b] == 2'd0) & !active_filled[b];

    assign match_active[b] = |(match_q[b] & active_onehot);

    // a fill writes the array at the end of its I1 cycle, and lookups up to two cycles behind it may still miss
    assign settled[b] = !active_success[b] | (active_filled[b] & (active_age[b] == 2'd3))
                      | (active_stale[b] & !active_filled[b]);
    // The release unit registers the record, so its waiter flag refers to this entry from the fourth cycle on.
    // A lookup that matched the entry in L2 in the last three cycles may still become a waiter.
    assign active_free[b] = active_valid[b] & (active_age[b] == 2'd3) & settled[b] & !waiters_present[b]
                          & !match_active[b] & (match_active_q[b] == 2'd0);

    assign fill_valid[b] = active_valid[b] & active_success[b] & !active_filled[b] & !active_stale[b] & !active_hold[b];
    assign fill_set[b] = active_page[b][8:1];
    assign fill_way[b] = active_way[b];

    assign wake_valid[b] = active_valid[b] & !active_hold[b];
    assign wake_entry[b] = active_entry[b];
    assign wake_replay[b] = active_stale[b];
    assign wake_fault[b] = !active_success[b];
    assign wake_status[b] = active_fault_status[b];
    assign wake_page[b] = active_pa[b];
    assign wake_read[b] = active_read[b];
    assign wake_write[b] = active_write[b];
    assign wake_execute[b] = active_execute[b];
    assign wake_size[b] = active_size[b];

    // array row: valid, tag, PASID, privileged, page, permissions, asked, size, parity
    always_comb begin
      fill_row[b] = '0;
      fill_row[b][0] = 1'b1;
      fill_row[b][43:1] = active_page[b][51:9];
      fill_row[b][63:44] = active_pasid[b];
      fill_row[b][64] = active_privileged[b];
      fill_row[b][104:65] = active_pa[b];
      fill_row[b][105] = active_read[b];
      fill_row[b][106] = active_write[b];
      fill_row[b][107] = active_execute[b];
      fill_row[b][108] = active_asked_write[b];
      fill_row[b][109] = active_asked_execute[b];
      fill_row[b][115:110] = active_size[b];
      fill_row[b][116] = ^{active_page[b][51:9], active_pasid[b]};
      fill_row[b][117] = active_grant_parity[b] ^ active_privileged[b] ^ active_asked_write[b] ^ active_asked_execute[b];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        active_valid[b] <= 1'b0;
        active_filled[b] <= 1'b0;
        active_age[b] <= '0;
        match_active_q[b] <= '0;
      end
      else begin
        match_active_q[b] <= {match_active_q[b][0], match_active[b]};
        if (active_load[b]) begin
          active_valid[b] <= 1'b1;
          active_filled[b] <= 1'b0;
          active_age[b] <= '0;
        end
        else begin
          if (active_free[b]) begin
            active_valid[b] <= 1'b0;
          end
          if (fill_valid[b] & fill_grant[b]) begin
            active_filled[b] <= 1'b1;
            active_age[b] <= '0;
          end
          else if (active_age[b] != 2'd3) begin
            active_age[b] <= active_age[b] + 2'd1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (active_load[b]) begin
        active_entry[b] <= head_tag;
        active_success[b] <= (skid_status[skid_head] == 2'd0) & (skid_privileged[skid_head] == read_privileged);
        active_fault_status[b] <= (skid_status[skid_head] == 2'd0) ? 2'd1 : 2'd2;
        active_pa[b] <= skid_pa[skid_head];
        active_size[b] <= skid_size[skid_head];
        // parity of the completion's fields, so that the fill's parity bit 117 needs four more inputs alone
        active_grant_parity[b] <= ^{skid_pa[skid_head], skid_read[skid_head], skid_write[skid_head],
                                    skid_execute[skid_head], skid_size[skid_head]};
        active_read[b] <= skid_read[skid_head];
        active_write[b] <= skid_write[skid_head];
        active_execute[b] <= skid_execute[skid_head];
        active_page[b] <= read_page;
        active_pasid[b] <= read_pasid;
        active_privileged[b] <= read_privileged;
        active_asked_write[b] <= read_asked_write;
        active_asked_execute[b] <= read_asked_execute;
        active_way[b] <= read_way;
      end
    end
  end

  for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_free
    assign free_here[e] = (active_free[0] & (active_entry[0] == EW'(e))) | (active_free[1] & (active_entry[1] == EW'(e)));
  end

  // entries in use: the frees are known early, the allocations select the sum last
  logic [EW-1:0] used_after_free;

  assign used_after_free = used_count - EW'(active_free[0]) - EW'(active_free[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used_count <= '0;
    end
    else if (allocate[0] & allocate[1]) begin
      used_count <= used_after_free + 6'd2;
    end
    else if (allocate[0] | allocate[1]) begin
      used_count <= used_after_free + 6'd1;
    end
    else begin
      used_count <= used_after_free;
    end
  end

endmodule
