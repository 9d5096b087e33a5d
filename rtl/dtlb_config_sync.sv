module dtlb_config_sync #(
  parameter int MISS_DEPTH = 32
) (
  input  logic       clk,
  input  logic       reset_in_n,
  input  logic       config_request,
  input  logic       config_counter_enable,
  input  logic [5:0] config_miss_limit,
  output logic       config_acknowledge,
  output logic       config_loaded,
  input  logic       snapshot_request,
  output logic       snapshot_acknowledge,
  output logic       snapshot_capture,
  output logic       counter_enable,
  output logic [5:0] miss_limit
);

  // reset register of the unit, among its sinks, so that the synchronized reset reaches only flip-flops
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
  end

  logic config_request_synced;
  logic snapshot_request_synced;

  dtlb_synchronizer #(
    .WIDTH (1)
  ) u_config_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (config_request),
    .data_out (config_request_synced)
  );

  dtlb_synchronizer #(
    .WIDTH (1)
  ) u_snapshot_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_synced)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_loaded <= 1'b0;
      counter_enable <= 1'b1;
      miss_limit <= 6'(MISS_DEPTH);
    end
    else if (config_request_synced) begin
      // held configuration is stable while the request is high
      config_loaded <= 1'b1;
      counter_enable <= config_counter_enable;
      miss_limit <= config_miss_limit;
    end
  end

  // these follow the synchronizers, which reset, so they need no reset of their own
  always_ff @(posedge clk) begin
    config_acknowledge <= config_request_synced;
    snapshot_acknowledge <= snapshot_request_synced;
    snapshot_capture <= snapshot_request_synced & !snapshot_acknowledge;
  end

endmodule
