module dtlb #(
  parameter int MISS_DEPTH = 24
) (
  // clocks, resets and test
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // register ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // request ports
  input  logic         req0_valid,
  input  logic [63:0]  req0_va,
  input  logic [19:0]  req0_pasid,
  input  logic [3:0]   req0_stream,
  input  logic [9:0]   req0_tag,
  input  logic         req0_write,
  input  logic         req0_relaxed,
  input  logic         req0_privileged,
  input  logic         req0_execute,
  output logic         req0_ready,
  input  logic         req1_valid,
  input  logic [63:0]  req1_va,
  input  logic [19:0]  req1_pasid,
  input  logic [3:0]   req1_stream,
  input  logic [9:0]   req1_tag,
  input  logic         req1_write,
  input  logic         req1_relaxed,
  input  logic         req1_privileged,
  input  logic         req1_execute,
  output logic         req1_ready,

  // response ports
  output logic         rsp0_valid,
  output logic [51:0]  rsp0_pa,
  output logic [3:0]   rsp0_stream,
  output logic [9:0]   rsp0_tag,
  output logic         rsp0_write,
  output logic [1:0]   rsp0_status,
  input  logic         rsp0_ready,
  output logic         rsp1_valid,
  output logic [51:0]  rsp1_pa,
  output logic [3:0]   rsp1_stream,
  output logic [9:0]   rsp1_tag,
  output logic         rsp1_write,
  output logic [1:0]   rsp1_status,
  input  logic         rsp1_ready,

  // ATS
  output logic         ats_req_valid,
  output logic [63:12] ats_req_va,
  output logic [19:0]  ats_req_pasid,
  output logic [5:0]   ats_req_tag,
  output logic         ats_req_no_write,
  output logic         ats_req_privileged,
  output logic         ats_req_execute,
  input  logic         ats_req_ready,
  input  logic         ats_cpl_valid,
  input  logic [5:0]   ats_cpl_tag,
  input  logic [1:0]   ats_cpl_status,
  input  logic [51:12] ats_cpl_pa,
  input  logic [5:0]   ats_cpl_size,
  input  logic         ats_cpl_read,
  input  logic         ats_cpl_write,
  input  logic         ats_cpl_execute,
  input  logic         ats_cpl_privileged,
  output logic         ats_cpl_ready,

  // invalidation
  input  logic         inv_req_valid,
  input  logic [19:0]  inv_req_pasid,
  input  logic [63:12] inv_req_va,
  input  logic [5:0]   inv_req_size,
  input  logic [4:0]   inv_req_itag,
  output logic         inv_req_ready,
  output logic         inv_cpl_valid,
  output logic [4:0]   inv_cpl_itag,
  input  logic         inv_cpl_ready,

  // read-data bus
  input  logic [511:0] bus_in_data,
  input  logic [31:0]  bus_in_ctrl,
  output logic [511:0] bus_out_data,
  output logic [31:0]  bus_out_ctrl
);

  // chains are stitched after placement
  logic scan_in_unused;

  assign scan_in_unused = ^scan_in;
  assign scan_out = 8'd0;

  // resets
  logic reset_n;
  logic ring_reset_n;

  dtlb_reset_synchronizer u_main_reset_synchronizer (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  dtlb_reset_synchronizer u_ring_reset_synchronizer (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  // unit interconnect
  logic              lanes_ready;
  logic [1:0]        clear_done;
  logic              accept_hold;
  logic              issue_hold;
  logic              buffers_empty;
  logic              release_starved;

  logic [1:0]        alloc_valid;
  logic [1:0][6:0]   alloc_row;
  logic [1:0]        alloc_link_valid;
  logic [1:0][7:0]   alloc_link;
  logic [1:0]        release_valid;
  logic [1:0][7:0]   release_position;
  logic [1:0]        release_write;
  logic [1:0]        release_link_valid;
  logic [1:0][7:0]   release_link;

  logic [1:0]        replay_valid;
  logic [1:0][6:0]   replay_row;
  logic [1:0][63:0]  replay_va;
  logic [1:0][19:0]  replay_pasid;
  logic [1:0]        replay_write;
  logic [1:0]        replay_privileged;
  logic [1:0]        replay_execute;
  logic [1:0]        replay_parity_error;
  logic [1:0]        replay_taken;

  logic [1:0]        fill_valid;
  logic [1:0]        fill_grant;
  logic [1:0][7:0]   fill_set;
  logic [1:0][1:0]   fill_way;
  logic [1:0][127:0] fill_row;

  logic [1:0]        issue_valid;
  logic [1:0]        issue_first;
  logic [1:0][6:0]   issue_row;
  logic [1:0][63:0]  issue_va;
  logic [1:0][19:0]  issue_pasid;
  logic [1:0]        issue_write;
  logic [1:0]        issue_relaxed;
  logic [1:0]        issue_privileged;
  logic [1:0]        issue_execute;
  logic [1:0][3:0]   issue_stream;
  logic [1:0][9:0]   issue_tag;
  logic [1:0]        issue_parity_error;

  logic [1:0]        lookup_valid;
  logic [1:0][6:0]   lookup_row;
  logic [1:0]        lookup_first;
  logic [1:0]        lookup_done;
  logic [1:0]        lookup_miss;
  logic [1:0][3:0]   lookup_stream;
  logic [1:0][9:0]   lookup_tag;
  logic [1:0]        lookup_write;
  logic [1:0]        lookup_relaxed;
  logic [1:0]        lookup_privileged;
  logic [1:0]        lookup_execute;
  logic [1:0][127:0] lookup_payload;
  logic [1:0][5:0]   lookup_size;
  logic [1:0][1:0]   miss_way;
  logic [1:0]        miss_asked_write;
  logic [1:0]        miss_asked_execute;

  logic [1:0]        decision_valid;
  logic [1:0]        decision_replay;
  logic [1:0][5:0]   decision_entry;

  logic [1:0]        wake_valid;
  logic [1:0][5:0]   wake_entry;
  logic [1:0]        wake_replay;
  logic [1:0]        wake_fault;
  logic [1:0][1:0]   wake_status;
  logic [1:0][39:0]  wake_page;
  logic [1:0]        wake_read;
  logic [1:0]        wake_write;
  logic [1:0]        wake_execute;
  logic [1:0][5:0]   wake_size;
  logic [1:0]        waiters_present;
  logic [1:0]        wake_waiting;

  logic [19:0]       range_pasid;
  logic [51:0]       range_page;
  logic [51:0]       range_mask;
  logic              mark_start;
  logic              mark_busy;
  logic              range_accepted;
  logic              record_compare;
  logic              walk_start;
  logic [1:0]        lane_walk_busy;
  logic              position_walk_busy;
  logic              selection_stall;
  logic              settle_start;
  logic              replays_pending;
  logic              selected_pending;

  logic [1:0][3:0]        array_enable;
  logic [1:0][3:0]        array_write;
  logic [1:0][7:0]        array_address;
  logic [1:0][127:0]      array_write_data;
  logic [1:0][3:0][127:0] array_read_data;

  logic              counter_enable;
  logic [5:0]        miss_limit;
  logic [1:0]        lookups_increment;
  logic [1:0]        hit_event;
  logic [1:0]        miss_event;
  logic [1:0]        merge_event;
  logic              ats_request_event;
  logic [1:0]        fault_event;
  logic              invalidation_event;
  logic [1:0]        replays_increment;

  assign lanes_ready = clear_done == 2'b11;

  // main ready crosses to ring_clk, so it leaves a register, with a reset register of its own
  logic main_ready;
  logic main_ready_reset_n;

  always_ff @(posedge clk) begin
    main_ready_reset_n <= reset_n;
  end

  always_ff @(posedge clk) begin
    if (!main_ready_reset_n) begin
      main_ready <= 1'b0;
    end else begin
      main_ready <= lanes_ready;
    end
  end

  // ingress
  dtlb_ingress u_ingress (
    .clk                 (clk),
    .reset_in_n          (reset_n),
    .req0_valid          (req0_valid),
    .req0_va             (req0_va),
    .req0_pasid          (req0_pasid),
    .req0_stream         (req0_stream),
    .req0_tag            (req0_tag),
    .req0_write          (req0_write),
    .req0_relaxed        (req0_relaxed),
    .req0_privileged     (req0_privileged),
    .req0_execute        (req0_execute),
    .req0_ready          (req0_ready),
    .req1_valid          (req1_valid),
    .req1_va             (req1_va),
    .req1_pasid          (req1_pasid),
    .req1_stream         (req1_stream),
    .req1_tag            (req1_tag),
    .req1_write          (req1_write),
    .req1_relaxed        (req1_relaxed),
    .req1_privileged     (req1_privileged),
    .req1_execute        (req1_execute),
    .req1_ready          (req1_ready),
    .lanes_ready         (lanes_ready),
    .accept_hold         (accept_hold),
    .issue_hold          (issue_hold),
    .lane_busy           (lane_walk_busy),
    .release_starved     (release_starved),
    .buffers_empty       (buffers_empty),
    .alloc_valid         (alloc_valid),
    .alloc_row           (alloc_row),
    .alloc_link_valid    (alloc_link_valid),
    .alloc_link          (alloc_link),
    .release_valid       (release_valid),
    .release_position    (release_position),
    .release_write       (release_write),
    .release_link_valid  (release_link_valid),
    .release_link        (release_link),
    .replay_valid        (replay_valid),
    .replay_row          (replay_row),
    .replay_va           (replay_va),
    .replay_pasid        (replay_pasid),
    .replay_write        (replay_write),
    .replay_privileged   (replay_privileged),
    .replay_execute      (replay_execute),
    .replay_parity_error (replay_parity_error),
    .replay_taken        (replay_taken),
    .fill_valid          (fill_valid),
    .fill_grant          (fill_grant),
    .wake_waiting        (wake_waiting),
    .issue_valid         (issue_valid),
    .issue_first         (issue_first),
    .issue_row           (issue_row),
    .issue_va            (issue_va),
    .issue_pasid         (issue_pasid),
    .issue_write         (issue_write),
    .issue_relaxed       (issue_relaxed),
    .issue_privileged    (issue_privileged),
    .issue_execute       (issue_execute),
    .issue_stream        (issue_stream),
    .issue_tag           (issue_tag),
    .issue_parity_error  (issue_parity_error),
    .lookups_increment   (lookups_increment),
    .replays_increment   (replays_increment)
  );

  // lookup lanes, one per array bank
  dtlb_lane #(
    .BANK (1'b0)
  ) u_lane0 (
    .clk                (clk),
    .reset_in_n         (reset_n),
    .issue_valid        (issue_valid[0]),
    .issue_first        (issue_first[0]),
    .issue_row          (issue_row[0]),
    .issue_va           (issue_va[0]),
    .issue_pasid        (issue_pasid[0]),
    .issue_write        (issue_write[0]),
    .issue_relaxed      (issue_relaxed[0]),
    .issue_privileged   (issue_privileged[0]),
    .issue_execute      (issue_execute[0]),
    .issue_stream       (issue_stream[0]),
    .issue_tag          (issue_tag[0]),
    .issue_parity_error (issue_parity_error[0]),
    .fill_grant         (fill_grant[0]),
    .fill_set           (fill_set[0]),
    .fill_way           (fill_way[0]),
    .fill_row           (fill_row[0]),
    .array_enable       (array_enable[0]),
    .array_write        (array_write[0]),
    .array_address      (array_address[0]),
    .array_write_data   (array_write_data[0]),
    .array_read_data    (array_read_data[0]),
    .clear_done         (clear_done[0]),
    .walk_start         (walk_start),
    .walk_pasid_in      (range_pasid),
    .walk_page_in       (range_page),
    .walk_mask_in       (range_mask),
    .walk_busy          (lane_walk_busy[0]),
    .lookup_valid       (lookup_valid[0]),
    .lookup_row         (lookup_row[0]),
    .lookup_first       (lookup_first[0]),
    .lookup_done        (lookup_done[0]),
    .lookup_miss        (lookup_miss[0]),
    .lookup_stream      (lookup_stream[0]),
    .lookup_tag         (lookup_tag[0]),
    .lookup_write       (lookup_write[0]),
    .lookup_relaxed     (lookup_relaxed[0]),
    .lookup_privileged  (lookup_privileged[0]),
    .lookup_execute     (lookup_execute[0]),
    .lookup_payload     (lookup_payload[0]),
    .lookup_size        (lookup_size[0]),
    .miss_way           (miss_way[0]),
    .miss_asked_write   (miss_asked_write[0]),
    .miss_asked_execute (miss_asked_execute[0]),
    .hit_event          (hit_event[0])
  );

  dtlb_lane #(
    .BANK (1'b1)
  ) u_lane1 (
    .clk                (clk),
    .reset_in_n         (reset_n),
    .issue_valid        (issue_valid[1]),
    .issue_first        (issue_first[1]),
    .issue_row          (issue_row[1]),
    .issue_va           (issue_va[1]),
    .issue_pasid        (issue_pasid[1]),
    .issue_write        (issue_write[1]),
    .issue_relaxed      (issue_relaxed[1]),
    .issue_privileged   (issue_privileged[1]),
    .issue_execute      (issue_execute[1]),
    .issue_stream       (issue_stream[1]),
    .issue_tag          (issue_tag[1]),
    .issue_parity_error (issue_parity_error[1]),
    .fill_grant         (fill_grant[1]),
    .fill_set           (fill_set[1]),
    .fill_way           (fill_way[1]),
    .fill_row           (fill_row[1]),
    .array_enable       (array_enable[1]),
    .array_write        (array_write[1]),
    .array_address      (array_address[1]),
    .array_write_data   (array_write_data[1]),
    .array_read_data    (array_read_data[1]),
    .clear_done         (clear_done[1]),
    .walk_start         (walk_start),
    .walk_pasid_in      (range_pasid),
    .walk_page_in       (range_page),
    .walk_mask_in       (range_mask),
    .walk_busy          (lane_walk_busy[1]),
    .lookup_valid       (lookup_valid[1]),
    .lookup_row         (lookup_row[1]),
    .lookup_first       (lookup_first[1]),
    .lookup_done        (lookup_done[1]),
    .lookup_miss        (lookup_miss[1]),
    .lookup_stream      (lookup_stream[1]),
    .lookup_tag         (lookup_tag[1]),
    .lookup_write       (lookup_write[1]),
    .lookup_relaxed     (lookup_relaxed[1]),
    .lookup_privileged  (lookup_privileged[1]),
    .lookup_execute     (lookup_execute[1]),
    .lookup_payload     (lookup_payload[1]),
    .lookup_size        (lookup_size[1]),
    .miss_way           (miss_way[1]),
    .miss_asked_write   (miss_asked_write[1]),
    .miss_asked_execute (miss_asked_execute[1]),
    .hit_event          (hit_event[1])
  );

  // translation array: bank b way w
  dtlb_array_way u_array_b0_w0 (
    .clk          (clk),
    .enable       (array_enable[0][0]),
    .write_enable (array_write[0][0]),
    .address      (array_address[0]),
    .write_data   (array_write_data[0]),
    .read_data    (array_read_data[0][0])
  );

  dtlb_array_way u_array_b0_w1 (
    .clk          (clk),
    .enable       (array_enable[0][1]),
    .write_enable (array_write[0][1]),
    .address      (array_address[0]),
    .write_data   (array_write_data[0]),
    .read_data    (array_read_data[0][1])
  );

  dtlb_array_way u_array_b0_w2 (
    .clk          (clk),
    .enable       (array_enable[0][2]),
    .write_enable (array_write[0][2]),
    .address      (array_address[0]),
    .write_data   (array_write_data[0]),
    .read_data    (array_read_data[0][2])
  );

  dtlb_array_way u_array_b0_w3 (
    .clk          (clk),
    .enable       (array_enable[0][3]),
    .write_enable (array_write[0][3]),
    .address      (array_address[0]),
    .write_data   (array_write_data[0]),
    .read_data    (array_read_data[0][3])
  );

  dtlb_array_way u_array_b1_w0 (
    .clk          (clk),
    .enable       (array_enable[1][0]),
    .write_enable (array_write[1][0]),
    .address      (array_address[1]),
    .write_data   (array_write_data[1]),
    .read_data    (array_read_data[1][0])
  );

  dtlb_array_way u_array_b1_w1 (
    .clk          (clk),
    .enable       (array_enable[1][1]),
    .write_enable (array_write[1][1]),
    .address      (array_address[1]),
    .write_data   (array_write_data[1]),
    .read_data    (array_read_data[1][1])
  );

  dtlb_array_way u_array_b1_w2 (
    .clk          (clk),
    .enable       (array_enable[1][2]),
    .write_enable (array_write[1][2]),
    .address      (array_address[1]),
    .write_data   (array_write_data[1]),
    .read_data    (array_read_data[1][2])
  );

  dtlb_array_way u_array_b1_w3 (
    .clk          (clk),
    .enable       (array_enable[1][3]),
    .write_enable (array_write[1][3]),
    .address      (array_address[1]),
    .write_data   (array_write_data[1]),
    .read_data    (array_read_data[1][3])
  );

  // miss file
  dtlb_miss_file #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_miss_file (
    .clk                (clk),
    .reset_in_n         (reset_n),
    .scan_en            (scan_en),
    .ports_enabled      (lanes_ready),
    .miss_limit         (miss_limit),
    .key_valid          (issue_valid),
    .key_pasid          (issue_pasid),
    .key_page           ({issue_va[1][63:12], issue_va[0][63:12]}),
    .key_privileged     (issue_privileged),
    .key_write          (issue_write),
    .key_execute        (issue_execute),
    .lane_miss          (lookup_miss),
    .lane_way           (miss_way),
    .lane_asked_write   (miss_asked_write),
    .lane_asked_execute (miss_asked_execute),
    .decision_valid     (decision_valid),
    .decision_replay    (decision_replay),
    .decision_entry     (decision_entry),
    .ats_req_valid      (ats_req_valid),
    .ats_req_va         (ats_req_va),
    .ats_req_pasid      (ats_req_pasid),
    .ats_req_tag        (ats_req_tag),
    .ats_req_no_write   (ats_req_no_write),
    .ats_req_privileged (ats_req_privileged),
    .ats_req_execute    (ats_req_execute),
    .ats_req_ready      (ats_req_ready),
    .ats_cpl_valid      (ats_cpl_valid),
    .ats_cpl_tag        (ats_cpl_tag),
    .ats_cpl_status     (ats_cpl_status),
    .ats_cpl_pa         (ats_cpl_pa),
    .ats_cpl_size       (ats_cpl_size),
    .ats_cpl_read       (ats_cpl_read),
    .ats_cpl_write      (ats_cpl_write),
    .ats_cpl_execute    (ats_cpl_execute),
    .ats_cpl_privileged (ats_cpl_privileged),
    .ats_cpl_ready      (ats_cpl_ready),
    .fill_valid         (fill_valid),
    .fill_set           (fill_set),
    .fill_way           (fill_way),
    .fill_row           (fill_row),
    .fill_grant         (fill_grant),
    .wake_valid         (wake_valid),
    .wake_entry         (wake_entry),
    .wake_replay        (wake_replay),
    .wake_fault         (wake_fault),
    .wake_status        (wake_status),
    .wake_page          (wake_page),
    .wake_read          (wake_read),
    .wake_write         (wake_write),
    .wake_execute       (wake_execute),
    .wake_size          (wake_size),
    .waiters_present    (waiters_present),
    .mark_start         (mark_start),
    .mark_pasid_in      (range_pasid),
    .mark_busy          (mark_busy),
    .record_compare     (record_compare),
    .miss_event         (miss_event),
    .merge_event        (merge_event),
    .ats_request_event  (ats_request_event)
  );

  // release positions and response ports
  dtlb_release u_release (
    .clk                 (clk),
    .reset_in_n          (reset_n),
    .scan_en             (scan_en),
    .alloc_valid         (alloc_valid),
    .alloc_row           (alloc_row),
    .alloc_link_valid    (alloc_link_valid),
    .alloc_link          (alloc_link),
    .release_valid       (release_valid),
    .release_position    (release_position),
    .release_write       (release_write),
    .release_link_valid  (release_link_valid),
    .release_link        (release_link),
    .lookup_valid        (lookup_valid),
    .lookup_row          (lookup_row),
    .lookup_first        (lookup_first),
    .lookup_done         (lookup_done),
    .lookup_miss         (lookup_miss),
    .lookup_stream       (lookup_stream),
    .lookup_tag          (lookup_tag),
    .lookup_write        (lookup_write),
    .lookup_relaxed      (lookup_relaxed),
    .lookup_privileged   (lookup_privileged),
    .lookup_execute      (lookup_execute),
    .lookup_payload      (lookup_payload),
    .lookup_size         (lookup_size),
    .decision_valid      (decision_valid),
    .decision_replay     (decision_replay),
    .decision_entry      (decision_entry),
    .wake_valid          (wake_valid),
    .wake_entry          (wake_entry),
    .wake_replay         (wake_replay),
    .wake_fault          (wake_fault),
    .wake_status         (wake_status),
    .wake_page           (wake_page),
    .wake_read           (wake_read),
    .wake_write          (wake_write),
    .wake_execute        (wake_execute),
    .wake_size           (wake_size),
    .waiters_present     (waiters_present),
    .wake_waiting        (wake_waiting),
    .replay_valid        (replay_valid),
    .replay_row          (replay_row),
    .replay_va           (replay_va),
    .replay_pasid        (replay_pasid),
    .replay_write        (replay_write),
    .replay_privileged   (replay_privileged),
    .replay_execute      (replay_execute),
    .replay_parity_error (replay_parity_error),
    .replay_taken        (replay_taken),
    .rsp0_valid          (rsp0_valid),
    .rsp0_pa             (rsp0_pa),
    .rsp0_stream         (rsp0_stream),
    .rsp0_tag            (rsp0_tag),
    .rsp0_write          (rsp0_write),
    .rsp0_status         (rsp0_status),
    .rsp0_ready          (rsp0_ready),
    .rsp1_valid          (rsp1_valid),
    .rsp1_pa             (rsp1_pa),
    .rsp1_stream         (rsp1_stream),
    .rsp1_tag            (rsp1_tag),
    .rsp1_write          (rsp1_write),
    .rsp1_status         (rsp1_status),
    .rsp1_ready          (rsp1_ready),
    .selection_stall     (selection_stall),
    .settle_start        (settle_start),
    .walk_start          (walk_start),
    .walk_pasid_in       (range_pasid),
    .walk_page_in        (range_page),
    .walk_mask_in        (range_mask),
    .walk_busy           (position_walk_busy),
    .replays_pending     (replays_pending),
    .selected_pending    (selected_pending),
    .starved             (release_starved),
    .fault_event         (fault_event)
  );

  // invalidation engine
  dtlb_invalidate u_invalidate (
    .clk                (clk),
    .reset_in_n         (reset_n),
    .ports_enabled      (lanes_ready),
    .inv_req_valid      (inv_req_valid),
    .inv_req_pasid      (inv_req_pasid),
    .inv_req_va         (inv_req_va),
    .inv_req_size       (inv_req_size),
    .inv_req_itag       (inv_req_itag),
    .inv_req_ready      (inv_req_ready),
    .inv_cpl_valid      (inv_cpl_valid),
    .inv_cpl_itag       (inv_cpl_itag),
    .inv_cpl_ready      (inv_cpl_ready),
    .range_pasid        (range_pasid),
    .range_page         (range_page),
    .range_mask         (range_mask),
    .accept_hold        (accept_hold),
    .issue_hold         (issue_hold),
    .buffers_empty      (buffers_empty),
    .mark_start         (mark_start),
    .mark_busy          (mark_busy),
    .accepted           (range_accepted),
    .record_compare     (record_compare),
    .walk_start         (walk_start),
    .lane_walk_busy     (lane_walk_busy),
    .position_walk_busy (position_walk_busy),
    .selection_stall    (selection_stall),
    .settle_start       (settle_start),
    .replays_pending    (replays_pending),
    .selected_pending   (selected_pending),
    .invalidation_event (invalidation_event)
  );

  // ring node, configuration and counters
  logic             config_request;
  logic             config_counter_enable;
  logic [5:0]       config_miss_limit;
  logic             config_acknowledge;
  logic             config_loaded;
  logic             snapshot_request;
  logic             snapshot_acknowledge;
  logic             snapshot_capture;
  logic [7:0][31:0] snapshot;

  dtlb_ring_node #(
    .MISS_DEPTH (MISS_DEPTH)
  ) u_ring_node (
    .ring_clk              (ring_clk),
    .reset_in_n            (ring_reset_n),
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
    .reset_in_n            (reset_n),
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
    .reset_in_n              (reset_n),
    .scan_en                 (scan_en),
    .counter_enable          (counter_enable),
    .lookups_increment       (lookups_increment),
    .hits_increment          (2'(hit_event[0]) + 2'(hit_event[1])),
    .misses_increment        (2'(miss_event[0]) + 2'(miss_event[1])),
    .merges_increment        (2'(merge_event[0]) + 2'(merge_event[1])),
    .ats_requests_increment  ({1'b0, ats_request_event}),
    .faults_increment        (2'(fault_event[0]) + 2'(fault_event[1])),
    .invalidations_increment ({1'b0, invalidation_event}),
    .replays_increment       (replays_increment),
    .snapshot_capture        (snapshot_capture),
    .snapshot                (snapshot)
  );

  // read-data bus pass-through
  dtlb_bus_pipeline u_bus_pipeline (
    .clk          (clk),
    .bus_in_data  (bus_in_data),
    .bus_in_ctrl  (bus_in_ctrl),
    .bus_out_data (bus_out_data),
    .bus_out_ctrl (bus_out_ctrl)
  );

endmodule
