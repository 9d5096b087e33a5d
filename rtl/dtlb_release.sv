module dtlb_release (
  input  logic              clk,
  input  logic              reset_in_n,
  input  logic              scan_en,

  // links of new positions, one per payload bank
  input  logic [1:0]        alloc_valid,
  input  logic [1:0][6:0]   alloc_row,
  input  logic [1:0]        alloc_link_valid,
  input  logic [1:0][7:0]   alloc_link,

  // response handshakes of the previous cycle, links resolved
  output logic [1:0]        release_valid,
  output logic [1:0][7:0]   release_position,
  output logic [1:0]        release_write,
  output logic [1:0]        release_link_valid,
  output logic [1:0][7:0]   release_link,

  // lookup results in L2, one per bank
  input  logic [1:0]        lookup_valid,
  input  logic [1:0][6:0]   lookup_row,
  input  logic [1:0]        lookup_first,
  input  logic [1:0]        lookup_done,
  input  logic [1:0]        lookup_miss,
  input  logic [1:0][3:0]   lookup_stream,
  input  logic [1:0][9:0]   lookup_tag,
  input  logic [1:0]        lookup_write,
  input  logic [1:0]        lookup_relaxed,
  input  logic [1:0]        lookup_privileged,
  input  logic [1:0]        lookup_execute,
  input  logic [1:0][127:0] lookup_payload,
  input  logic [1:0][5:0]   lookup_size,

  // miss-file decision for the lookup of the previous cycle
  input  logic [1:0]        decision_valid,
  input  logic [1:0]        decision_replay,
  input  logic [1:0][5:0]   decision_entry,

  // waiter wake-up
  input  logic [1:0]        wake_valid,
  input  logic [1:0][5:0]   wake_entry,
  input  logic [1:0]        wake_replay,
  input  logic [1:0]        wake_fault,
  input  logic [1:0][1:0]   wake_status,
  input  logic [1:0][39:0]  wake_page,
  input  logic [1:0]        wake_read,
  input  logic [1:0]        wake_write,
  input  logic [1:0]        wake_execute,
  input  logic [1:0][5:0]   wake_size,
  output logic [1:0]        waiters_present,
  output logic [1:0]        wake_waiting,

  // replays back to lookup
  output logic [1:0]        replay_valid,
  output logic [1:0][6:0]   replay_row,
  output logic [1:0][63:0]  replay_va,
  output logic [1:0][19:0]  replay_pasid,
  output logic [1:0]        replay_write,
  output logic [1:0]        replay_privileged,
  output logic [1:0]        replay_execute,
  output logic [1:0]        replay_parity_error,
  input  logic [1:0]        replay_taken,

  // responses
  output logic              rsp0_valid,
  output logic [51:0]       rsp0_pa,
  output logic [3:0]        rsp0_stream,
  output logic [9:0]        rsp0_tag,
  output logic              rsp0_write,
  output logic [1:0]        rsp0_status,
  input  logic              rsp0_ready,
  output logic              rsp1_valid,
  output logic [51:0]       rsp1_pa,
  output logic [3:0]        rsp1_stream,
  output logic [9:0]        rsp1_tag,
  output logic              rsp1_write,
  output logic [1:0]        rsp1_status,
  input  logic              rsp1_ready,

  // invalidation
  input  logic              selection_stall,
  input  logic              settle_start,
  input  logic              walk_start,
  input  logic [19:0]       walk_pasid_in,
  input  logic [51:0]       walk_page_in,
  input  logic [51:0]       walk_mask_in,
  output logic              walk_busy,
  output logic              replays_pending,
  output logic              selected_pending,

  // starvation valve and events
  output logic              starved,
  output logic [1:0]        fault_event
);

  // reset register of the unit, among its sinks, so that the synchronized reset reaches only flip-flops
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
  end

  // the invalidation's range, copied beside its compare; the range changes only at the acceptance and in the drain
  // state, at least four cycles before the mark state, where the compares begin
  logic [19:0] walk_pasid;
  logic [51:0] walk_page;
  logic [51:0] walk_mask;

  always_ff @(posedge clk) begin
    walk_pasid <= walk_pasid_in;
    walk_page <= walk_page_in;
    walk_mask <= walk_mask_in;
  end

  // wake-up record of each bank, registered at the unit boundary
  logic [1:0]       record_valid;
  logic [1:0][5:0]  record_entry;
  logic [1:0]       record_replay;
  logic [1:0]       record_fault;
  logic [1:0][1:0]  record_status;
  logic [1:0][39:0] record_page;
  logic [1:0]       record_page_parity;
  logic [1:0]       record_read;
  logic [1:0]       record_write;
  logic [1:0]       record_execute;
  logic [1:0][5:0]  record_size;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= '0;
    end
    else begin
      record_valid <= wake_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_entry <= wake_entry;
    record_replay <= wake_replay;
    record_fault <= wake_fault;
    record_status <= wake_status;
    record_page <= wake_page;
    for (int b = 0; b < 2; b++) begin
      record_page_parity[b] <= ^wake_page[b];
    end
    record_read <= wake_read;
    record_write <= wake_write;
    record_execute <= wake_execute;
    record_size <= wake_size;
  end

  // response handshakes, processed in the cycle after
  logic [1:0]      hs_valid;
  logic [1:0][7:0] hs_position;
  logic [1:0]      hs_write;
  logic [1:0]      hs_link_valid;
  logic [1:0][7:0] hs_link;
  logic [1:0]      hs_fault;
  logic [1:0]      unlink;
  logic [1:0][8:0] effective;

  assign unlink = hs_valid & hs_write;

  // two chained writes released together resolve through both links
  for (genvar b = 0; b < 2; b++) begin : g_effective
    assign effective[b] = (hs_link_valid[b] & unlink[1-b] & (hs_link[b] == hs_position[1-b]))
                        ? {hs_link_valid[1-b], hs_link[1-b]} : {hs_link_valid[b], hs_link[b]};
  end

  assign release_valid = hs_valid;
  assign release_position = hs_position;
  assign release_write = hs_write;

  for (genvar b = 0; b < 2; b++) begin : g_release
    assign release_link_valid[b] = effective[b][8];
    assign release_link[b] = effective[b][7:0];
  end

  function automatic logic [8:0] resolve(input logic [8:0] link);
    if (link[8] & unlink[0] & (link[7:0] == hs_position[0])) begin
      return effective[0];
    end
    else if (link[8] & unlink[1] & (link[7:0] == hs_position[1])) begin
      return effective[1];
    end
    else begin
      return link;
    end
  endfunction

  // miss decisions apply to the lookup of the previous cycle
  logic [1:0]      pending_valid;
  logic [1:0][6:0] pending_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= '0;
    end
    else begin
      pending_valid <= lookup_valid & lookup_miss;
    end
  end

  always_ff @(posedge clk) begin
    pending_row <= lookup_row;
  end

  // walk of both banks, paused while a response waits in R2 on the payload read data
  logic       walking;
  logic       walk_read;
  logic       walk_compare;
  logic [6:0] walk_row;
  logic [6:0] walk_compare_row;
  logic [1:0] r2_busy;

  assign walk_read = walking & (r2_busy == 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walking <= 1'b0;
      walk_compare <= 1'b0;
      walk_row <= '0;
    end
    else begin
      walk_compare <= walk_read;
      if (walk_start) begin
        walking <= 1'b1;
        walk_row <= '0;
      end
      else if (walk_read) begin
        walk_row <= walk_row + 7'd1;
        if (walk_row == 7'd127) begin
          walking <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_compare_row <= walk_row;
  end

  assign walk_busy = walking | walk_compare | walk_start;

  logic [1:0]        payload_read_enable;
  logic [1:0][6:0]   payload_read_address;
  logic [1:0][127:0] payload_read_data;
  logic [1:0]        payload_write_enable;
  logic [1:0][6:0]   payload_write_address;
  logic [1:0][127:0] payload_write_data;
  logic [1:0][127:0] payload_write_mask;
  logic [1:0]        starved_bank;
  logic [1:0]        replay_pending_bank;
  logic [1:0] selected_pending_bank;
  logic [1:0] rsp_ready;
  logic [1:0] rsp_valid;

  typedef struct packed {
    logic [6:0]  row;
    logic        write;
    logic [3:0]  stream;
    logic [9:0]  tag;
    logic [8:0]  link;
    logic [1:0]  status;
    logic [51:0] pa;
  } response_t;

  assign rsp_ready = {rsp1_ready, rsp0_ready};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    // position registers
    logic [127:0] state_wait;
    logic [127:0] state_ready;
    logic [127:0] state_replay;
    logic [127:0] urgent;
    logic [127:0] link_valid;
    logic [7:0]   link [128];
    logic [1:0][127:0] link_released;
    logic [5:0]   entry [128];
    logic [3:0]   stream [128];
    logic [9:0]   tag [128];
    logic [127:0] write;
    logic [127:0] relaxed;
    logic [127:0] privileged;
    logic [127:0] execute;

    // row events, one-hot
    logic [127:0] lookup_here;
    logic [127:0] alloc_here;
    logic [127:0] decision_here;
    logic [127:0] wake_here;
    logic [127:0] select_here;
    logic [127:0] walk_here;
    logic [127:0] replay_here;

    // payload ports
    logic         read_enable;
    logic [6:0]   read_address;
    logic [127:0] read_data;
    logic         write_enable;
    logic [6:0]   write_address;
    logic [127:0] write_data;
    logic [127:0] write_mask;

    // wake-up, one waiter a cycle: the lowest waiter is chosen and registered with its grant, and woken in a
    // later cycle; the choice passes over the chosen waiter, which counts as waiting until it is woken
    logic [127:0] waiting;
    logic [127:0] granted;
    logic [127:0] chosen_here;
    logic         waiting_found;
    logic [6:0]   waiting_row;
    logic         waiting_granted;
    logic         chosen_valid;
    logic [6:0]   chosen_row;
    logic         chosen_granted;
    logic         choose;
    logic         wake_go;
    logic [1:0]   waiter_status;

    for (genvar r = 0; r < 128; r++) begin : g_waiting
      assign chosen_here[r] = chosen_valid & (chosen_row == 7'(r));
      assign waiting[r] = state_wait[r] & (entry[r] == record_entry[b]) & !chosen_here[r];
      assign granted[r] = (write[r] ? record_write[b] : record_read[b]) & (!execute[r] | record_execute[b]);
    end

    dtlb_priority_select #(
      .WIDTH (128)
    ) u_waiting (
      .request  (waiting),
      .data     (granted),
      .found    (waiting_found),
      .index    (waiting_row),
      .selected (waiting_granted)
    );

    // every wake-up but a replay writes the page and status into the payload row
    assign wake_go = chosen_valid & (record_replay[b] | !lookup_valid[b]);
    assign choose = !chosen_valid | wake_go;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        chosen_valid <= 1'b0;
      end
      else if (choose) begin
        chosen_valid <= record_valid[b] & waiting_found;
      end
    end

    always_ff @(posedge clk) begin
      if (choose) begin
        chosen_row <= waiting_row;
        chosen_granted <= waiting_granted;
      end
    end

    always_comb begin
      if (record_fault[b]) begin
        waiter_status = record_status[b];
      end
      else if (chosen_granted) begin
        waiter_status = 2'd0;
      end
      else begin
        waiter_status = 2'd1;
      end
    end

    assign wake_waiting[b] = chosen_valid & !record_replay[b];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        waiters_present[b] <= 1'b0;
      end
      else begin
        waiters_present[b] <= waiting_found | chosen_valid;
      end
    end

    // release selection in R1
    logic [127:0] eligible;
    logic [127:0] eligible_urgent;
    logic [127:0] eligible_normal;
    logic [255:0] normal_rotated;
    logic [6:0]   pointer;
    logic [127:0] pointer_mask;
    logic         urgent_found;
    logic [6:0]   urgent_row;
    logic         normal_found;
    logic [6:0]   normal_index;
    logic         replay_found;
    logic [6:0]   replay_candidate;
    logic         replay_candidate_owed;
    logic         read_free;
    logic         select_valid;
    logic [6:0]   select_row;
    logic         select_normal;
    logic         replay_read;
    logic         replay_data;
    logic         replay_buffer_valid;
    logic [127:0] replay_owed;
    logic         owed_any;
    logic         flight_owed;

    // same-port rule: a position whose link names a write selected on this port, with no older write of the stream
    // left behind that write, is passed and its link cleared, since its response then leaves after the write's. The
    // link is compared with the selected row in the selection cycle and passed in the next, so that neither step
    // lengthens R1.
    logic [127:0] passing;
    logic [127:0] ordered;
    logic         select_taken;
    logic         select_ordered;

    for (genvar r = 0; r < 128; r++) begin : g_eligible
      assign eligible[r] = state_ready[r] & !(link_valid[r] & !(write[r] & relaxed[r]) & !passing[r]);
      assign ordered[r] = !link_valid[r] | passing[r];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        select_taken <= 1'b0;
      end
      else begin
        select_taken <= select_valid;
      end
    end

    always_ff @(posedge clk) begin
      select_ordered <= |(select_here & ordered);
    end

    assign pointer_mask = ~((128'd1 << pointer) - 128'd1);
    assign eligible_urgent = eligible & urgent;
    assign eligible_normal = eligible & ~urgent;

    // round robin: rows from the pointer up, then all rows
    assign normal_rotated = {eligible_normal, eligible_normal & pointer_mask};

    dtlb_priority_encoder #(
      .WIDTH (128)
    ) u_urgent (
      .request (eligible_urgent),
      .found   (urgent_found),
      .index   (urgent_row)
    );

    dtlb_priority_encoder #(
      .WIDTH       (256),
      .INDEX_WIDTH (7)
    ) u_normal (
      .request (normal_rotated),
      .found   (normal_found),
      .index   (normal_index)
    );

    dtlb_priority_select #(
      .WIDTH (128)
    ) u_replay (
      .request  (state_replay & (replay_owed | {128{!owed_any}})),
      .data     (replay_owed),
      .found    (replay_found),
      .index    (replay_candidate),
      .selected (replay_candidate_owed)
    );

    // R2 moves into a two-entry output buffer whenever the buffer's spare entry is empty, so a read depends on
    // registered state alone and the port's ready enables only the buffer
    logic r2_valid;
    logic spare_valid;

    assign read_free = !r2_valid | !spare_valid;
    assign r2_busy[b] = r2_valid;

    // the row comes from registered state alone, the response port's ready only enables the read
    logic       normal_first;
    logic       candidate_select;
    logic       candidate_normal;
    logic       candidate_replay;
    logic [6:0] candidate_row;
    logic       read_go;

    always_comb begin
      candidate_select = 1'b0;
      candidate_normal = 1'b0;
      candidate_replay = 1'b0;
      candidate_row = urgent_row;
      if (!selection_stall & urgent_found) begin
        candidate_select = 1'b1;
      end
      else if (replay_found & !replay_buffer_valid & !replay_data & !normal_first) begin
        candidate_replay = 1'b1;
        candidate_row = replay_candidate;
      end
      else if (!selection_stall & normal_found) begin
        candidate_select = 1'b1;
        candidate_normal = 1'b1;
        candidate_row = normal_index;
      end
    end

    assign read_go = !walking & read_free;
    assign select_valid = read_go & candidate_select;
    assign select_normal = read_go & candidate_normal;
    assign replay_read = read_go & candidate_replay;
    assign select_row = candidate_row;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pointer <= '0;
      end
      else if (select_normal) begin
        pointer <= select_row + 7'd1;
      end
    end

    // starvation: a non-urgent position or a replay passed over for 32 cycles, each counted alone. The kind that
    // starved first is served first: a starved non-urgent position takes the next free read before replays, unless a
    // replay starved before or with it, and except while selection is stalled, when the invalidation needs the
    // replays
    logic [4:0] normal_wait;
    logic [4:0] replay_wait;
    logic       normal_passed;
    logic       replay_passed;
    logic       normal_starved;
    logic       replay_starved;
    logic       replay_owed_read;

    assign normal_passed = normal_found & !select_normal;
    assign replay_passed = replay_found & !replay_read;
    assign normal_starved = normal_passed & (normal_wait == 5'd31);
    assign replay_starved = replay_passed & (replay_wait == 5'd31);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        normal_wait <= '0;
        replay_wait <= '0;
        normal_first <= 1'b0;
        replay_owed_read <= 1'b0;
        starved_bank[b] <= 1'b0;
      end
      else begin
        starved_bank[b] <= normal_starved | replay_starved;
        normal_first <= (normal_first | (normal_starved & !replay_starved & !replay_owed_read)) & normal_passed
                      & !selection_stall;
        replay_owed_read <= (replay_owed_read | (replay_starved & !normal_first)) & replay_passed;
        normal_wait <= normal_passed ? normal_wait + 5'd1 : 5'd0;
        replay_wait <= replay_passed ? replay_wait + 5'd1 : 5'd0;
      end
    end

    // payload read port: walk, selection or replay
    assign read_enable = walk_read | select_valid | replay_read;
    assign read_address = walking ? walk_row : candidate_row;

    for (genvar r = 0; r < 128; r++) begin : g_events
      assign lookup_here[r] = lookup_valid[b] & (lookup_row[b] == 7'(r));
      assign alloc_here[r] = alloc_valid[b] & (alloc_row[b] == 7'(r));
      assign decision_here[r] = decision_valid[b] & pending_valid[b] & (pending_row[b] == 7'(r));
      assign wake_here[r] = wake_go & (chosen_row == 7'(r));
      assign select_here[r] = select_valid & (select_row == 7'(r));
      assign walk_here[r] = walk_compare & (walk_compare_row == 7'(r));
      assign replay_here[r] = replay_read & (replay_candidate == 7'(r));
    end

    // fields of the row read in the previous cycle, so that R1 ends at the payload address
    logic [6:0] read_row;
    logic [3:0] read_stream;
    logic [9:0] read_tag;
    logic       read_write;
    logic [8:0] read_link;
    logic [1:0] read_released;
    logic       read_privileged;
    logic       read_execute;

    always_comb begin
      read_stream = '0;
      read_tag = '0;
      read_write = 1'b0;
      read_link = '0;
      read_released = '0;
      read_privileged = 1'b0;
      read_execute = 1'b0;
      for (int r = 0; r < 128; r++) begin
        if (read_row == 7'(r)) begin
          read_stream = read_stream | stream[r];
          read_tag = read_tag | tag[r];
          read_write = read_write | write[r];
          read_link = read_link | {link_valid[r], link[r]};
          read_released = read_released | {link_released[1][r], link_released[0][r]};
          read_privileged = read_privileged | privileged[r];
          read_execute = read_execute | execute[r];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        r2_valid <= 1'b0;
      end
      else if (read_free) begin
        r2_valid <= select_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (select_valid | replay_read) begin
        read_row <= candidate_row;
      end
    end

    // response formed in R2 from the payload row and the position's fields; the link is resolved against this
    // cycle's releases by the position's own comparisons
    logic      parity_good;
    logic      r2_enter;
    logic      out_take;
    response_t r2_response;
    response_t out_response;
    response_t spare_response;

    assign parity_good = (^read_data[83:0] == read_data[126]) & (^read_data[125:84] == read_data[127]);
    assign r2_enter = r2_valid & !spare_valid;
    assign out_take = !rsp_valid[b] | rsp_ready[b];

    always_comb begin
      r2_response.row = read_row;
      r2_response.write = read_write;
      r2_response.stream = read_stream;
      r2_response.tag = read_tag;
      if (read_released[0]) begin
        r2_response.link = effective[0];
      end
      else if (read_released[1]) begin
        r2_response.link = effective[1];
      end
      else begin
        r2_response.link = read_link;
      end
      if (!parity_good) begin
        r2_response.status = 2'd3;
        r2_response.pa = '0;
      end
      else if (read_data[125:124] != 2'd0) begin
        r2_response.status = read_data[125:124];
        r2_response.pa = '0;
      end
      else begin
        r2_response.status = 2'd0;
        r2_response.pa = {read_data[123:84], read_data[63:52]};
      end
    end

    // output buffer: the head drives the port, the spare entry takes R2 while the head waits
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        rsp_valid[b] <= 1'b0;
        spare_valid <= 1'b0;
      end
      else begin
        rsp_valid[b] <= !out_take | spare_valid | r2_enter;
        spare_valid <= !out_take & (spare_valid | r2_enter);
      end
    end

    always_ff @(posedge clk) begin
      if (out_take & spare_valid) begin
        out_response <= spare_response;
        out_response.link <= resolve(spare_response.link);
      end
      else if (out_take & r2_enter) begin
        out_response <= r2_response;
      end
      else begin
        out_response.link <= resolve(out_response.link);
      end
      if (r2_enter) begin
        spare_response <= r2_response;
      end
      else begin
        spare_response.link <= resolve(spare_response.link);
      end
    end

    if (b == 0) begin : g_port0
      assign rsp0_valid = rsp_valid[0];
      assign rsp0_pa = out_response.pa;
      assign rsp0_stream = out_response.stream;
      assign rsp0_tag = out_response.tag;
      assign rsp0_write = out_response.write;
      assign rsp0_status = out_response.status;
    end
    else begin : g_port1
      assign rsp1_valid = rsp_valid[1];
      assign rsp1_pa = out_response.pa;
      assign rsp1_stream = out_response.stream;
      assign rsp1_tag = out_response.tag;
      assign rsp1_write = out_response.write;
      assign rsp1_status = out_response.status;
    end

    // handshake
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        hs_valid[b] <= 1'b0;
        hs_fault[b] <= 1'b0;
      end
      else begin
        hs_valid[b] <= rsp_valid[b] & rsp_ready[b];
        hs_fault[b] <= rsp_valid[b] & rsp_ready[b] & (out_response.status != 2'd0);
      end
    end

    always_ff @(posedge clk) begin
      hs_position[b] <= {1'(b), out_response.row};
      hs_write[b] <= out_response.write;
      {hs_link_valid[b], hs_link[b]} <= resolve(out_response.link);
    end

    assign fault_event[b] = hs_fault[b];

    // replay buffer: payload row read in one cycle, captured in the next

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        replay_data <= 1'b0;
        replay_buffer_valid <= 1'b0;
      end
      else begin
        replay_data <= replay_read;
        if (replay_data) begin
          replay_buffer_valid <= 1'b1;
        end
        else if (replay_taken[b]) begin
          replay_buffer_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (replay_data) begin
        replay_row[b] <= read_row;
        replay_write[b] <= read_write;
        replay_privileged[b] <= read_privileged;
        replay_execute[b] <= read_execute;
        replay_va[b] <= {read_data[51:0], read_data[63:52]};
        replay_pasid[b] <= read_data[83:64];
        replay_parity_error[b] <= ^read_data[83:0] != read_data[126];
      end
    end

    assign replay_valid[b] = replay_buffer_valid;
    // Replays pending when the invalidation's walks end are owed to it, each until it re-enters lookup. Capacity
    // replays made later are not, because they may recur until the host answers.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        owed_any <= 1'b0;
        flight_owed <= 1'b0;
      end
      else begin
        owed_any <= |replay_owed;
        if (settle_start) begin
          flight_owed <= replay_read | replay_data | (replay_buffer_valid & !replay_taken[b]);
        end
        else if (replay_read) begin
          flight_owed <= replay_candidate_owed;
        end
        else if (replay_taken[b]) begin
          flight_owed <= 1'b0;
        end
      end
    end

    assign replay_pending_bank[b] = |replay_owed | flight_owed;
    // a selected position waits in R2, in the output buffer or in the handshake stage
    assign selected_pending_bank[b] = r2_valid | rsp_valid[b] | spare_valid | hs_valid[b];

    // invalidation walk: a ready row holding a translation that overlaps the range goes back to lookup, compared
    // above the larger of the two sizes
    logic        walk_match;
    logic [5:0]  walk_size_read;
    logic [5:0]  walk_size;
    logic [51:0] walk_size_mask;

    // the size is read with the payload row and takes the row's write of that cycle, so it equals the position's
    // register in the compare cycle
    logic walk_decision;
    logic walk_lookup;
    logic walk_wake;

    assign walk_decision = decision_valid[b] & pending_valid[b] & (pending_row[b] == walk_row);
    assign walk_lookup = lookup_valid[b] & (lookup_row[b] == walk_row);
    assign walk_wake = wake_go & (chosen_row == walk_row);

    always_comb begin
      walk_size_read = '0;
      for (int r = 0; r < 128; r++) begin
        if (walk_row == 7'(r)) begin
          walk_size_read = walk_size_read | entry[r];
        end
      end
      if (walk_decision | (walk_lookup & lookup_done[b]) | walk_wake) begin
        if (walk_decision) begin
          walk_size_read = decision_entry[b];
        end
        else if (walk_lookup) begin
          walk_size_read = lookup_size[b];
        end
        else begin
          walk_size_read = record_size[b];
        end
      end
    end

    always_ff @(posedge clk) begin
      walk_size <= walk_size_read;
    end

    for (genvar i = 0; i < 52; i++) begin : g_walk_size
      assign walk_size_mask[i] = walk_size > 6'(i);
    end

    assign walk_match = walk_compare & (read_data[125:124] == 2'd0) & (read_data[83:64] == walk_pasid)
                      & (((read_data[51:0] ^ walk_page) & ~(walk_mask | walk_size_mask)) == 52'd0);

    // payload write port: lookup rows in L2, wake-up pages in free cycles
    assign write_enable = lookup_valid[b] | (wake_go & !record_replay[b]);
    assign write_address = lookup_valid[b] ? lookup_row[b] : chosen_row;

    always_comb begin
      if (lookup_valid[b]) begin
        write_data = lookup_payload[b];
        write_mask = '1;
      end
      else begin
        // the page is written unless the completion failed, and a denied waiter's status makes it unused
        write_data = '0;
        if (!record_fault[b]) begin
          write_data[123:84] = record_page[b];
        end
        write_data[125:124] = waiter_status;
        write_data[127] = (!record_fault[b] & record_page_parity[b]) ^ (^waiter_status);
        write_mask = '0;
        write_mask[125:84] = '1;
        write_mask[127] = 1'b1;
      end
    end

    assign payload_read_enable[b] = read_enable;
    assign payload_read_address[b] = read_address;
    assign read_data = payload_read_data[b];
    assign payload_write_enable[b] = write_enable;
    assign payload_write_address[b] = write_address;
    assign payload_write_data[b] = write_data;
    assign payload_write_mask[b] = write_mask;

    // a link written at allocation may name a write whose release is processed in the same cycle
    logic [8:0] alloc_link_resolved;

    always_comb begin
      alloc_link_resolved = resolve({alloc_link_valid[b], alloc_link[b]});
    end

    // per-position registers
    for (genvar r = 0; r < 128; r++) begin : g_position
      logic       unlink0;
      logic       unlink1;
      logic       link_enable;
      logic       link_clk;
      logic       static_clk;
      logic       entry_clk;
      logic [8:0] link_q;
      logic [5:0] entry_q;
      logic [3:0] stream_q;
      logic [9:0] tag_q;
      logic       write_q;
      logic       relaxed_q;
      logic       privileged_q;
      logic       execute_q;

      logic       match;
      logic       pass;

      // link: written at allocation, moved back at each release of the write that it names, cleared when passed
      assign unlink0 = link_q[8] & unlink[0] & (link_q[7:0] == hs_position[0]);
      assign unlink1 = link_q[8] & unlink[1] & (link_q[7:0] == hs_position[1]);
      assign pass = match & select_taken & select_ordered;
      assign link_enable = alloc_here[r] | unlink0 | unlink1 | pass | !reset_n;
      assign link_released[0][r] = unlink0;
      assign link_released[1][r] = unlink1;
      assign passing[r] = pass;

      dtlb_clock_gate u_link_clock_gate (
        .clk       (clk),
        .enable    (link_enable),
        .scan_en   (scan_en),
        .gated_clk (link_clk)
      );

      always_ff @(posedge link_clk) begin
        if (alloc_here[r]) begin
          link_q <= alloc_link_resolved;
        end
        else begin
          link_q <= ({9{unlink0}} & effective[0]) | ({9{unlink1}} & effective[1]);
        end
      end

      // a link written in the selection cycle is not compared
      always_ff @(posedge clk) begin
        match <= link_q[8] & !alloc_here[r] & (link_q[7:0] == {1'(b), select_row});
      end

      assign link_valid[r] = link_q[8];
      assign link[r] = link_q[7:0];

      // request attributes, written by the first lookup
      dtlb_clock_gate u_static_clock_gate (
        .clk       (clk),
        .enable    (lookup_here[r] & lookup_first[b]),
        .scan_en   (scan_en),
        .gated_clk (static_clk)
      );

      always_ff @(posedge static_clk) begin
        stream_q <= lookup_stream[b];
        tag_q <= lookup_tag[b];
        write_q <= lookup_write[b];
        relaxed_q <= lookup_relaxed[b];
        privileged_q <= lookup_privileged[b];
        execute_q <= lookup_execute[b];
      end

      assign stream[r] = stream_q;
      assign tag[r] = tag_q;
      assign write[r] = write_q;
      assign relaxed[r] = relaxed_q;
      assign privileged[r] = privileged_q;
      assign execute[r] = execute_q;

      // the miss entry while the position waits, the translation's size once it is ready
      dtlb_clock_gate u_entry_clock_gate (
        .clk       (clk),
        .enable    (decision_here[r] | (lookup_here[r] & lookup_done[b]) | wake_here[r]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (decision_here[r]) begin
          entry_q <= decision_entry[b];
        end
        else if (lookup_here[r]) begin
          entry_q <= lookup_size[b];
        end
        else begin
          entry_q <= record_size[b];
        end
      end

      assign entry[r] = entry_q;

      // state
      logic leave_ready;
      logic unheld;

      assign leave_ready = select_here[r] | (walk_here[r] & walk_match & state_ready[r]);
      assign unheld = !link_q[8] | (lookup_write[b] & lookup_relaxed[b]);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          state_wait[r] <= 1'b0;
          state_ready[r] <= 1'b0;
          state_replay[r] <= 1'b0;
          replay_owed[r] <= 1'b0;
          urgent[r] <= 1'b0;
        end
        else begin
          state_ready[r] <= (state_ready[r] & !leave_ready) | (lookup_here[r] & lookup_done[b])
                          | (wake_here[r] & !record_replay[b]);
          urgent[r] <= (urgent[r] & !leave_ready) | (lookup_here[r] & lookup_done[b] & lookup_first[b] & unheld);
          state_wait[r] <= (state_wait[r] & !wake_here[r]) | (decision_here[r] & !decision_replay[b]);
          state_replay[r] <= (state_replay[r] & !replay_here[r]) | (decision_here[r] & decision_replay[b])
                           | (walk_here[r] & walk_match & state_ready[r]) | (wake_here[r] & record_replay[b]);
          replay_owed[r] <= (settle_start ? state_replay[r] : replay_owed[r]) & !replay_here[r];
        end
      end
    end
  end

  // payload macros, bank b half h holds row bits 64h+63 to 64h
  dtlb_payload_half u_payload_b0_h0 (
    .clk           (clk),
    .read_enable   (payload_read_enable[0]),
    .read_address  (payload_read_address[0]),
    .read_data     (payload_read_data[0][63:0]),
    .write_enable  (payload_write_enable[0]),
    .write_address (payload_write_address[0]),
    .write_data    (payload_write_data[0][63:0]),
    .write_mask    (payload_write_mask[0][63:0])
  );

  dtlb_payload_half u_payload_b0_h1 (
    .clk           (clk),
    .read_enable   (payload_read_enable[0]),
    .read_address  (payload_read_address[0]),
    .read_data     (payload_read_data[0][127:64]),
    .write_enable  (payload_write_enable[0]),
    .write_address (payload_write_address[0]),
    .write_data    (payload_write_data[0][127:64]),
    .write_mask    (payload_write_mask[0][127:64])
  );

  dtlb_payload_half u_payload_b1_h0 (
    .clk           (clk),
    .read_enable   (payload_read_enable[1]),
    .read_address  (payload_read_address[1]),
    .read_data     (payload_read_data[1][63:0]),
    .write_enable  (payload_write_enable[1]),
    .write_address (payload_write_address[1]),
    .write_data    (payload_write_data[1][63:0]),
    .write_mask    (payload_write_mask[1][63:0])
  );

  dtlb_payload_half u_payload_b1_h1 (
    .clk           (clk),
    .read_enable   (payload_read_enable[1]),
    .read_address  (payload_read_address[1]),
    .read_data     (payload_read_data[1][127:64]),
    .write_enable  (payload_write_enable[1]),
    .write_address (payload_write_address[1]),
    .write_data    (payload_write_data[1][127:64]),
    .write_mask    (payload_write_mask[1][127:64])
  );

  assign replays_pending = |replay_pending_bank;
  assign selected_pending = |selected_pending_bank;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      starved <= 1'b0;
    end
    else begin
      starved <= |starved_bank;
    end
  end

endmodule
