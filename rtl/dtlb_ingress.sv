module dtlb_ingress (
  input  logic              clk,
  input  logic              reset_in_n,

  // request ports
  input  logic              req0_valid,
  input  logic [63:0]       req0_va,
  input  logic [19:0]       req0_pasid,
  input  logic [3:0]        req0_stream,
  input  logic [9:0]        req0_tag,
  input  logic              req0_write,
  input  logic              req0_relaxed,
  input  logic              req0_privileged,
  input  logic              req0_execute,
  output logic              req0_ready,
  input  logic              req1_valid,
  input  logic [63:0]       req1_va,
  input  logic [19:0]       req1_pasid,
  input  logic [3:0]        req1_stream,
  input  logic [9:0]        req1_tag,
  input  logic              req1_write,
  input  logic              req1_relaxed,
  input  logic              req1_privileged,
  input  logic              req1_execute,
  output logic              req1_ready,

  // holds
  input  logic              lanes_ready,
  input  logic              accept_hold,
  input  logic              issue_hold,
  input  logic [1:0]        lane_busy,
  input  logic              release_starved,
  output logic              buffers_empty,

  // new positions, one link write per payload bank
  output logic [1:0]        alloc_valid,
  output logic [1:0][6:0]   alloc_row,
  output logic [1:0]        alloc_link_valid,
  output logic [1:0][7:0]   alloc_link,

  // response handshakes of the previous cycle
  input  logic [1:0]        release_valid,
  input  logic [1:0][7:0]   release_position,
  input  logic [1:0]        release_write,
  input  logic [1:0]        release_link_valid,
  input  logic [1:0][7:0]   release_link,

  // replays and fills
  input  logic [1:0]        replay_valid,
  input  logic [1:0][6:0]   replay_row,
  input  logic [1:0][63:0]  replay_va,
  input  logic [1:0][19:0]  replay_pasid,
  input  logic [1:0]        replay_write,
  input  logic [1:0]        replay_privileged,
  input  logic [1:0]        replay_execute,
  input  logic [1:0]        replay_parity_error,
  output logic [1:0]        replay_taken,
  input  logic [1:0]        fill_valid,
  output logic [1:0]        fill_grant,
  input  logic [1:0]        wake_waiting,

  // lane issue in I1
  output logic [1:0]        issue_valid,
  output logic [1:0]        issue_first,
  output logic [1:0][6:0]   issue_row,
  output logic [1:0][63:0]  issue_va,
  output logic [1:0][19:0]  issue_pasid,
  output logic [1:0]        issue_write,
  output logic [1:0]        issue_relaxed,
  output logic [1:0]        issue_privileged,
  output logic [1:0]        issue_execute,
  output logic [1:0][3:0]   issue_stream,
  output logic [1:0][9:0]   issue_tag,
  output logic [1:0]        issue_parity_error,

  // events
  output logic [1:0]        lookups_increment,
  output logic [1:0]        replays_increment
);

  // reset register of the unit, among its sinks, so that the synchronized reset reaches only flip-flops
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
  end

  // link resolution against the released writes
  logic [1:0] unlink;

  assign unlink = release_valid & release_write;

  function automatic logic [8:0] resolve(input logic [8:0] link);
    if (link[8] & unlink[0] & (link[7:0] == release_position[0])) begin
      return {release_link_valid[0], release_link[0]};
    end
    else if (link[8] & unlink[1] & (link[7:0] == release_position[1])) begin
      return {release_link_valid[1], release_link[1]};
    end
    else begin
      return link;
    end
  endfunction

  // requests of both ports
  logic [1:0]       port_valid;
  logic [1:0][63:0] port_va;
  logic [1:0][19:0] port_pasid;
  logic [1:0][3:0]  port_stream;
  logic [1:0][9:0]  port_tag;
  logic [1:0]       port_write;
  logic [1:0]       port_relaxed;
  logic [1:0]       port_privileged;
  logic [1:0]       port_execute;
  logic [1:0]       ready_q;
  logic [1:0]       accept;
  logic [1:0]       accept_bank;

  assign port_valid = {req1_valid, req0_valid};
  assign port_va = {req1_va, req0_va};
  assign port_pasid = {req1_pasid, req0_pasid};
  assign port_stream = {req1_stream, req0_stream};
  assign port_tag = {req1_tag, req0_tag};
  assign port_write = {req1_write, req0_write};
  assign port_relaxed = {req1_relaxed, req0_relaxed};
  assign port_privileged = {req1_privileged, req0_privileged};
  assign port_execute = {req1_execute, req0_execute};

  // ready is forced low by the synchronized reset itself
  assign req0_ready = ready_q[0] & reset_n;
  assign req1_ready = ready_q[1] & reset_n;
  assign accept = port_valid & ready_q & {2{reset_n}};
  assign accept_bank = {port_va[1][12], port_va[0][12]};

  // free positions of each payload bank, lowest and highest; the previous cycle's allocations are masked here
  logic [255:0]    free;
  logic [255:0]    free_now;
  logic [1:0]      accepted_q;
  logic [1:0][7:0] accepted_position_q;
  logic [1:0][6:0] lowest_row;
  logic [1:0][6:0] highest_reversed;
  logic [1:0][6:0] highest_row;
  logic [1:0][7:0] free_count;

  for (genvar p = 0; p < 256; p++) begin : g_free_now
    assign free_now[p] = free[p] & !(accepted_q[0] & (accepted_position_q[0] == 8'(p)))
                       & !(accepted_q[1] & (accepted_position_q[1] == 8'(p)));
  end

  for (genvar b = 0; b < 2; b++) begin : g_free
    logic [127:0] reversed;
    logic [1:0]   found_unused;

    for (genvar r = 0; r < 128; r++) begin : g_reverse
      assign reversed[r] = free_now[128*b + 127 - r];
    end

    dtlb_priority_encoder #(
      .WIDTH (128)
    ) u_lowest (
      .request (free_now[128*b +: 128]),
      .found   (found_unused[0]),
      .index   (lowest_row[b])
    );

    dtlb_priority_encoder #(
      .WIDTH (128)
    ) u_highest (
      .request (reversed),
      .found   (found_unused[1]),
      .index   (highest_reversed[b])
    );

    assign highest_row[b] = 7'd127 - highest_reversed[b];
  end

  // allocation at acceptance, port 0 first
  logic [1:0][7:0] accept_position;
  logic            same_bank;

  // port 0 takes the lowest free row and port 1 the highest, so neither row waits for a valid input
  assign same_bank = accept[0] & accept[1] & (accept_bank[0] == accept_bank[1]);
  assign accept_position[0] = {accept_bank[0], lowest_row[accept_bank[0]]};
  assign accept_position[1] = {accept_bank[1], highest_row[accept_bank[1]]};

  // stream tails: youngest unreleased write of each stream
  logic [15:0][8:0] tail;
  logic [15:0][8:0] tail_resolved;
  logic [1:0][8:0]  accept_link;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      tail_resolved[s] = resolve(tail[s]);
    end
  end

  assign accept_link[0] = tail_resolved[port_stream[0]];
  assign accept_link[1] = (accept[0] & port_write[0] & (port_stream[0] == port_stream[1]))
                        ? {1'b1, accept_position[0]} : tail_resolved[port_stream[1]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= '0;
    end
    else begin
      for (int s = 0; s < 16; s++) begin
        if (accept[1] & port_write[1] & (port_stream[1] == 4'(s))) begin
          tail[s] <= {1'b1, accept_position[1]};
        end
        else if (accept[0] & port_write[0] & (port_stream[0] == 4'(s))) begin
          tail[s] <= {1'b1, accept_position[0]};
        end
        else begin
          tail[s] <= tail_resolved[s];
        end
      end
    end
  end

  // free vector, a cycle behind the acceptances
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted_q <= '0;
    end
    else begin
      accepted_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    accepted_position_q <= accept_position;
  end

  logic [255:0] release_decoded;

  for (genvar p = 0; p < 256; p++) begin : g_release
    assign release_decoded[p] = release_valid[p / 128] & (release_position[p / 128][6:0] == 7'(p % 128));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free <= '1;
    end
    else begin
      free <= free_now | release_decoded;
    end
  end

  // free counts: the acceptances of this cycle select among sums formed from registered state
  logic [1:0][1:0] taken;
  logic [1:0][7:0] free_count_next;
  logic [1:0]      bank_ok;

  for (genvar b = 0; b < 2; b++) begin : g_count
    logic [7:0] after_release;

    // a bank's handshakes are on its own response port
    assign after_release = free_count[b] + 8'(release_valid[b]);
    assign taken[b] = 2'(accept[0] & (accept_bank[0] == 1'(b))) + 2'(accept[1] & (accept_bank[1] == 1'(b)));

    always_comb begin
      case (taken[b])
        2'd0: begin
          free_count_next[b] = after_release;
          bank_ok[b] = after_release >= 8'd2;
        end
        2'd1: begin
          free_count_next[b] = after_release - 8'd1;
          bank_ok[b] = after_release >= 8'd3;
        end
        default: begin
          free_count_next[b] = after_release - 8'd2;
          bank_ok[b] = after_release >= 8'd4;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_count <= {8'd128, 8'd128};
    end
    else begin
      free_count <= free_count_next;
    end
  end

  // link writes: a second allocation in one bank waits a cycle, which the same-bank rule leaves free
  logic [1:0]      overflow_valid;
  logic [1:0][6:0] overflow_row;
  logic [1:0][8:0] overflow_link;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_valid <= '0;
      overflow_valid <= '0;
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        alloc_valid[b] <= overflow_valid[b] | (accept[0] & (accept_bank[0] == 1'(b)))
                        | (accept[1] & (accept_bank[1] == 1'(b)));
        overflow_valid[b] <= same_bank & (accept_bank[0] == 1'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (overflow_valid[b]) begin
        alloc_row[b] <= overflow_row[b];
        {alloc_link_valid[b], alloc_link[b]} <= resolve(overflow_link[b]);
      end
      else if (accept[0] & (accept_bank[0] == 1'(b))) begin
        alloc_row[b] <= accept_position[0][6:0];
        {alloc_link_valid[b], alloc_link[b]} <= accept_link[0];
      end
      else begin
        alloc_row[b] <= accept_position[1][6:0];
        {alloc_link_valid[b], alloc_link[b]} <= accept_link[1];
      end
      overflow_row[b] <= accept_position[1][6:0];
      overflow_link[b] <= accept_link[1];
    end
  end

  // skid buffers, two entries a port
  logic [2:0] stamp;
  logic [1:0] issue_port;

  typedef struct packed {
    logic [63:0] va;
    logic [19:0] pasid;
    logic [3:0]  stream;
    logic [9:0]  tag;
    logic        write;
    logic        relaxed;
    logic        privileged;
    logic        execute;
    logic [6:0]  row;
    logic [2:0]  stamp;
  } request_t;

  request_t [1:0]       head;
  logic [1:0]           head_valid;
  logic [1:0][1:0]      occupancy_next;

  for (genvar i = 0; i < 2; i++) begin : g_port
    request_t   slot [2];
    logic [1:0] slot_valid;
    logic       slot_head;
    logic       slot_tail;
    logic       pop;

    assign pop = issue_port[i];
    assign slot_tail = slot_head ^ slot_valid[slot_head];
    assign head[i] = slot[slot_head];
    assign head_valid[i] = slot_valid[slot_head];
    assign occupancy_next[i] = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(accept[i]) - 2'(pop);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_valid <= '0;
        slot_head <= 1'b0;
      end
      else begin
        for (int k = 0; k < 2; k++) begin
          if (accept[i] & (slot_tail == 1'(k))) begin
            slot_valid[k] <= 1'b1;
          end
          else if (pop & (slot_head == 1'(k))) begin
            slot_valid[k] <= 1'b0;
          end
        end
        if (pop) begin
          slot_head <= !slot_head;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 2; k++) begin
        if (accept[i] & (slot_tail == 1'(k))) begin
          slot[k] <= '{va: port_va[i], pasid: port_pasid[i], stream: port_stream[i], tag: port_tag[i],
                       write: port_write[i], relaxed: port_relaxed[i], privileged: port_privileged[i],
                       execute: port_execute[i], row: accept_position[i][6:0], stamp: stamp};
        end
      end
    end
  end

  assign buffers_empty = (head_valid == 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stamp <= '0;
    end
    else if (accept != 2'd0) begin
      stamp <= stamp + 3'd1;
    end
  end

  // lane arbitration: oldest accepted request, then replay, then fill
  logic       port0_older;
  logic [2:0] stamp_distance;

  assign stamp_distance = head[1].stamp - head[0].stamp;
  assign port0_older = stamp_distance < 3'd4;

  logic [1:0][1:0] wants;
  logic [1:0]      take_request;
  logic [1:0]      take_port1;
  logic [1:0]      lane_free;
  logic [1:0]      lookup_yield;

  for (genvar b = 0; b < 2; b++) begin : g_lane
    assign wants[b][0] = head_valid[0] & (head[0].va[12] == 1'(b));
    assign wants[b][1] = head_valid[1] & (head[1].va[12] == 1'(b));
    assign lane_free[b] = !issue_hold & !lane_busy[b];
    assign take_request[b] = lane_free[b] & (wants[b] != 2'd0);
    assign take_port1[b] = wants[b][1] & (!wants[b][0] | !port0_older);
    assign replay_taken[b] = lane_free[b] & (wants[b] == 2'd0) & replay_valid[b] & !lookup_yield[b];
    assign fill_grant[b] = lane_free[b] & (wants[b] == 2'd0) & (!replay_valid[b] | lookup_yield[b]) & fill_valid[b];

    always_comb begin
      issue_valid[b] = take_request[b] | replay_taken[b];
      issue_first[b] = take_request[b];
      if (take_request[b]) begin
        issue_row[b] = take_port1[b] ? head[1].row : head[0].row;
        issue_va[b] = take_port1[b] ? head[1].va : head[0].va;
        issue_pasid[b] = take_port1[b] ? head[1].pasid : head[0].pasid;
        issue_write[b] = take_port1[b] ? head[1].write : head[0].write;
        issue_relaxed[b] = take_port1[b] ? head[1].relaxed : head[0].relaxed;
        issue_privileged[b] = take_port1[b] ? head[1].privileged : head[0].privileged;
        issue_execute[b] = take_port1[b] ? head[1].execute : head[0].execute;
        issue_stream[b] = take_port1[b] ? head[1].stream : head[0].stream;
        issue_tag[b] = take_port1[b] ? head[1].tag : head[0].tag;
        issue_parity_error[b] = 1'b0;
      end
      else begin
        issue_row[b] = replay_row[b];
        issue_va[b] = replay_va[b];
        issue_pasid[b] = replay_pasid[b];
        issue_write[b] = replay_write[b];
        issue_relaxed[b] = 1'b0;
        issue_privileged[b] = replay_privileged[b];
        issue_execute[b] = replay_execute[b];
        issue_stream[b] = head[0].stream;
        issue_tag[b] = head[0].tag;
        issue_parity_error[b] = replay_parity_error[b];
      end
    end
  end

  assign issue_port[0] = (take_request[0] & !take_port1[0]) | (take_request[1] & !take_port1[1]);
  assign issue_port[1] = (take_request[0] & take_port1[0]) | (take_request[1] & take_port1[1]);

  // lane starvation: a replay, a fill or a wake-up waits while requests or another kind take its bank's lane cycles;
  // each kind counts its own wait, and one that has waited 32 cycles pauses acceptance for two cycles. A wake-up needs
  // a lane cycle without a lookup, whose L2 then leaves the payload row free.
  logic [1:0] lane_starved;
  logic       pause;

  for (genvar b = 0; b < 2; b++) begin : g_starve
    logic [2:0]      kind_waits;
    logic [2:0]      kind_starved;
    logic [2:0][4:0] kind_wait;

    assign kind_waits[0] = replay_valid[b] & !replay_taken[b];
    assign kind_waits[1] = fill_valid[b] & !fill_grant[b];
    assign kind_waits[2] = wake_waiting[b] & issue_valid[b];

    for (genvar k = 0; k < 3; k++) begin : g_kind
      assign kind_starved[k] = kind_waits[k] & (kind_wait[k] == 5'd31);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          kind_wait[k] <= '0;
        end
        else if (kind_waits[k]) begin
          kind_wait[k] <= kind_wait[k] + 5'd1;
        end
        else begin
          kind_wait[k] <= '0;
        end
      end
    end

    assign lane_starved[b] = kind_starved != 3'd0;

    // the kind that starved first is served first: lookups yield the next free lane cycle to a starved fill or
    // wake-up, which can share it, unless a replay starved before or with them
    logic replay_owed;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        replay_owed <= 1'b0;
        lookup_yield[b] <= 1'b0;
      end
      else begin
        replay_owed <= (replay_owed | (kind_starved[0] & !lookup_yield[b])) & !replay_taken[b];
        lookup_yield[b] <= (lookup_yield[b] | ((kind_starved[1] | kind_starved[2]) & !kind_starved[0] & !replay_owed))
                         & !(lane_free[b] & (wants[b] == 2'd0));
      end
    end
  end

  // the release unit's request also pauses two cycles, since the cycle after a same-bank pair takes no request anyway
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pause <= 1'b0;
    end
    else begin
      pause <= (lane_starved != 2'd0) | release_starved;
    end
  end

  // ready for the next cycle
  logic positions_ok;
  logic hold_next;

  assign positions_ok = bank_ok[0] & bank_ok[1];
  assign hold_next = !lanes_ready | accept_hold | same_bank | pause
                   | release_starved | (lane_starved != 2'd0) | !positions_ok;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= '0;
    end
    else begin
      ready_q[0] <= !hold_next & (occupancy_next[0] <= 2'd1);
      ready_q[1] <= !hold_next & (occupancy_next[1] <= 2'd1);
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookups_increment <= '0;
      replays_increment <= '0;
    end
    else begin
      lookups_increment <= 2'(accept[0]) + 2'(accept[1]);
      replays_increment <= 2'(replay_taken[0]) + 2'(replay_taken[1]);
    end
  end

endmodule
