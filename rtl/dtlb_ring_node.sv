module dtlb_ring_node #(
  parameter int MISS_DEPTH = 32
) (
  input  logic             ring_clk,
  input  logic             reset_in_n,
  input  logic             ring_in_valid,
  input  logic [31:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [31:0]      ring_out_data,
  output logic             config_request,
  output logic             config_counter_enable,
  output logic [5:0]       config_miss_limit,
  input  logic             config_acknowledge,
  input  logic             config_loaded,
  output logic             snapshot_request,
  input  logic             snapshot_acknowledge,
  input  logic [7:0][31:0] snapshot,
  input  logic             main_ready
);

  // reset register of the unit, among its sinks, so that the synchronized reset reaches only flip-flops
  logic reset_n;

  always_ff @(posedge ring_clk) begin
    reset_n <= reset_in_n;
  end

  localparam logic [31:0] IDENTITY = 32'hD71B_0001;
  localparam logic [5:0] DEPTH_LIMIT = 6'(MISS_DEPTH);

  // main domain signals
  logic config_acknowledge_synced;
  logic config_loaded_synced;
  logic snapshot_acknowledge_synced;
  logic main_ready_synced;

  dtlb_synchronizer #(
    .WIDTH (1)
  ) u_config_acknowledge_sync (
    .clk      (ring_clk),
    .reset_n  (reset_n),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_synced)
  );

  dtlb_synchronizer #(
    .WIDTH (1)
  ) u_config_loaded_sync (
    .clk      (ring_clk),
    .reset_n  (reset_n),
    .data_in  (config_loaded),
    .data_out (config_loaded_synced)
  );

  dtlb_synchronizer #(
    .WIDTH (1)
  ) u_snapshot_acknowledge_sync (
    .clk      (ring_clk),
    .reset_n  (reset_n),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledge_synced)
  );

  dtlb_synchronizer #(
    .WIDTH (1)
  ) u_main_ready_sync (
    .clk      (ring_clk),
    .reset_n  (reset_n),
    .data_in  (main_ready),
    .data_out (main_ready_synced)
  );

  // header decode
  logic        aligned;
  logic        data_phase;
  logic        header_valid;
  logic        serve;
  logic        known_word;
  logic        mapped;
  logic [5:0]  hop_count;
  logic [31:0] header_out;

  assign header_valid = reset_n & ring_in_valid & aligned & !data_phase;
  assign hop_count = ring_in_data[29:24];
  assign serve = !ring_in_data[31] & (hop_count == 6'd0);

  always_comb begin
    case (ring_in_data[5:2])
      4'd3: known_word = 1'b0;
      4'd6: known_word = 1'b0;
      4'd7: known_word = 1'b0;
      default: known_word = 1'b1;
    endcase
  end

  assign mapped = known_word & (ring_in_data[15:6] == 10'd0) & (ring_in_data[1:0] == 2'd0);

  always_comb begin
    header_out = ring_in_data;
    if (serve) begin
      header_out[31] = 1'b1;
      header_out[23] = !mapped;
    end
    else if (!ring_in_data[31]) begin
      header_out[29:24] = hop_count - 6'd1;
    end
  end

  // access state for the data word
  logic       serve_read;
  logic       serve_write;
  logic       access_mapped;
  logic [3:0] access_index;
  logic       write_strobe;

  // after reset the node serves nothing before an idle cycle, so that it never takes a data word for a header
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      aligned <= 1'b0;
    end
    else begin
      aligned <= aligned | !ring_in_valid;
    end
  end

  // header_valid is low in reset, so these need no reset of their own
  always_ff @(posedge ring_clk) begin
    data_phase <= header_valid;
    serve_read <= header_valid & serve & !ring_in_data[30];
    serve_write <= header_valid & serve & ring_in_data[30];
    access_mapped <= mapped;
    access_index <= ring_in_data[5:2];
  end

  assign write_strobe = serve_write & ring_in_valid & access_mapped;

  // registers
  logic       control_counter_enable;
  logic [5:0] miss_limit_register;
  logic       snapshot_pending;
  logic       snapshot_start;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      control_counter_enable <= 1'b1;
      miss_limit_register <= DEPTH_LIMIT;
      snapshot_pending <= 1'b0;
    end
    else begin
      if (write_strobe & (access_index == 4'd1)) begin
        control_counter_enable <= ring_in_data[0];
      end
      if (write_strobe & (access_index == 4'd2)) begin
        miss_limit_register <= ring_in_data[5:0];
      end
      if (write_strobe & (access_index == 4'd5) & ring_in_data[0]) begin
        snapshot_pending <= 1'b1;
      end
      else if (snapshot_start) begin
        snapshot_pending <= 1'b0;
      end
    end
  end

  // configuration handshake
  logic [5:0] effective_miss_limit;
  logic       config_changed;
  logic       config_needed;
  logic       config_start;
  logic       config_busy;

  always_comb begin
    if (miss_limit_register == 6'd0) begin
      effective_miss_limit = 6'd1;
    end
    else if (miss_limit_register > DEPTH_LIMIT) begin
      effective_miss_limit = DEPTH_LIMIT;
    end
    else begin
      effective_miss_limit = miss_limit_register;
    end
  end

  assign config_changed = (config_counter_enable != control_counter_enable)
                        | (config_miss_limit != effective_miss_limit);

  // the loaded flag reads 0 through a ring reset, so every ring reset starts a transfer
  assign config_needed = !config_loaded_synced | config_changed;
  assign config_start = config_needed & !config_request & !config_acknowledge_synced;
  assign config_busy = config_needed | config_request | config_acknowledge_synced;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      config_request <= 1'b0;
    end
    else if (config_request) begin
      config_request <= !config_acknowledge_synced;
    end
    else begin
      config_request <= config_start;
    end
  end

  // held copy has no reset, because a ring reset can land while the main domain still samples the request
  always_ff @(posedge ring_clk) begin
    if (config_start) begin
      config_counter_enable <= control_counter_enable;
      config_miss_limit <= effective_miss_limit;
    end
  end

  // snapshot handshake
  logic snapshot_busy;
  logic counters_readable;

  assign snapshot_start = snapshot_pending & !snapshot_request & !snapshot_acknowledge_synced;
  assign snapshot_busy = snapshot_pending | snapshot_request | snapshot_acknowledge_synced;
  assign counters_readable = main_ready_synced & !snapshot_busy;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      snapshot_request <= 1'b0;
    end
    else if (snapshot_request) begin
      snapshot_request <= !snapshot_acknowledge_synced;
    end
    else begin
      snapshot_request <= snapshot_start;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (access_index)
      4'd0: read_value = IDENTITY;
      4'd1: read_value[0] = control_counter_enable;
      4'd2: read_value[5:0] = miss_limit_register;
      4'd4: read_value[2:0] = {snapshot_busy, config_busy, main_ready_synced};
      default: begin
        if (access_index[3] & counters_readable) begin
          read_value = snapshot[access_index[2:0]];
        end
      end
    endcase
  end

  // forwarding register has no reset, so words pass unchanged through a ring reset
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    if (header_valid) begin
      ring_out_data <= header_out;
    end
    else if (serve_read) begin
      ring_out_data <= access_mapped ? read_value : 32'd0;
    end
    else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
