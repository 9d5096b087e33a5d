module dtlb_invalidate (
  input  logic        clk,
  input  logic        reset_in_n,
  input  logic        ports_enabled,

  // invalidation ports
  input  logic        inv_req_valid,
  input  logic [19:0] inv_req_pasid,
  input  logic [51:0] inv_req_va,
  input  logic [5:0]  inv_req_size,
  input  logic [4:0]  inv_req_itag,
  output logic        inv_req_ready,
  output logic        inv_cpl_valid,
  output logic [4:0]  inv_cpl_itag,
  input  logic        inv_cpl_ready,

  // range to clear
  output logic [19:0] range_pasid,
  output logic [51:0] range_page,
  output logic [51:0] range_mask,

  // ingress
  output logic        accept_hold,
  output logic        issue_hold,
  input  logic        buffers_empty,

  // miss file
  output logic        mark_start,
  input  logic        mark_busy,
  output logic        accepted,
  output logic        record_compare,

  // array walks in both lanes, position walk in the release unit
  output logic        walk_start,
  input  logic [1:0]  lane_walk_busy,
  input  logic        position_walk_busy,
  output logic        selection_stall,
  output logic        settle_start,
  input  logic        replays_pending,
  input  logic        selected_pending,

  output logic        invalidation_event
);

  // reset register of the unit, among its sinks, so that the synchronized reset reaches only flip-flops
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
  end

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    STOP,
    MARK,
    WALK,
    SETTLE,
    COMPLETE
  } state_t;

  state_t     state;
  logic       ready_q;
  logic       accept;
  logic [1:0] stop_count;
  logic       marking;
  logic       walking;

  // port register beside the pins, loaded every cycle; the engine takes the request in the cycle after its handshake
  logic        handshake;
  logic        request_valid;
  logic [19:0] request_pasid;
  logic [51:0] request_va;
  logic [5:0]  request_size;
  logic [4:0]  request_itag;

  assign inv_req_ready = ready_q & reset_n;
  assign handshake = inv_req_valid & inv_req_ready;
  assign accept = request_valid;
  assign accepted = accept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end
    else begin
      request_valid <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    request_pasid <= inv_req_pasid;
    request_va <= inv_req_va;
    request_size <= inv_req_size;
    request_itag <= inv_req_itag;
  end

  // ingress takes no request from the second cycle after the handshake
  assign accept_hold = accept | (state != IDLE);
  assign issue_hold = (state == STOP) | (state == MARK) | (state == WALK);
  assign selection_stall = state != IDLE;
  assign settle_start = (state == WALK) & !walking & (lane_walk_busy == 2'd0) & !position_walk_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      ready_q <= 1'b0;
      stop_count <= '0;
      mark_start <= 1'b0;
      walk_start <= 1'b0;
      marking <= 1'b0;
      walking <= 1'b0;
      inv_cpl_valid <= 1'b0;
      invalidation_event <= 1'b0;
      record_compare <= 1'b0;
    end
    else begin
      // from the second cycle after the acceptance, when the miss file's copy of the PASID is valid, until the
      // stale marking has passed every entry
      record_compare <= (state == DRAIN) | (state == STOP) | (state == MARK);
      mark_start <= 1'b0;
      walk_start <= 1'b0;
      invalidation_event <= inv_cpl_valid & inv_cpl_ready;
      ready_q <= ports_enabled & (state == IDLE) & !accept & !handshake;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DRAIN;
          end
        end
        // requests accepted up to the invalidation's cycle are looked up first
        DRAIN: begin
          if (buffers_empty) begin
            state <= STOP;
            stop_count <= '0;
          end
        end
        // lanes, miss decisions and position updates settle in four cycles
        STOP: begin
          stop_count <= stop_count + 2'd1;
          if (stop_count == 2'd3) begin
            state <= MARK;
            mark_start <= 1'b1;
            marking <= 1'b1;
          end
        end
        MARK: begin
          if (marking) begin
            marking <= 1'b0;
          end
          else if (!mark_busy) begin
            state <= WALK;
            walk_start <= 1'b1;
            walking <= 1'b1;
          end
        end
        WALK: begin
          if (walking) begin
            walking <= 1'b0;
          end
          else if (settle_start) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (!replays_pending & !selected_pending) begin
            state <= COMPLETE;
            inv_cpl_valid <= 1'b1;
          end
        end
        default: begin
          if (inv_cpl_ready) begin
            inv_cpl_valid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // range registers, the mask covers the page bits below the range size and is ready in DRAIN
  logic [5:0] range_size;

  always_ff @(posedge clk) begin
    if (accept) begin
      range_pasid <= request_pasid;
      range_page <= request_va;
      range_size <= request_size;
      inv_cpl_itag <= request_itag;
    end
    if (state == DRAIN) begin
      for (int i = 0; i < 52; i++) begin
        range_mask[i] <= range_size > 6'(i);
      end
    end
  end

endmodule
