module dtlb_counters (
  input  logic             clk,
  input  logic             reset_in_n,
  input  logic             scan_en,
  input  logic             counter_enable,
  input  logic [1:0]       lookups_increment,
  input  logic [1:0]       hits_increment,
  input  logic [1:0]       misses_increment,
  input  logic [1:0]       merges_increment,
  input  logic [1:0]       ats_requests_increment,
  input  logic [1:0]       faults_increment,
  input  logic [1:0]       invalidations_increment,
  input  logic [1:0]       replays_increment,
  input  logic             snapshot_capture,
  output logic [7:0][31:0] snapshot
);

  // reset register of the unit, among its sinks, so that the synchronized reset reaches only flip-flops
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
  end

  // register order of the counter block
  logic [7:0][1:0]  increment;
  logic [7:0][31:0] counts;

  assign increment[0] = lookups_increment;
  assign increment[1] = hits_increment;
  assign increment[2] = misses_increment;
  assign increment[3] = merges_increment;
  assign increment[4] = ats_requests_increment;
  assign increment[5] = faults_increment;
  assign increment[6] = invalidations_increment;
  assign increment[7] = replays_increment;

  // each counter clocks only to clear or to count
  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic        update;
    logic        count_clk;
    logic [31:0] count;
    logic [16:0] low_sum;

    assign update = !reset_n | (counter_enable & (increment[i] != 2'd0));

    dtlb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (update),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    // the upper half is incremented apart and selected by the lower half's carry
    assign low_sum = {1'b0, count[15:0]} + 17'(increment[i]);

    always_ff @(posedge count_clk) begin
      if (!reset_n) begin
        count <= '0;
      end
      else begin
        count[15:0] <= low_sum[15:0];
        if (low_sum[16]) begin
          count[31:16] <= count[31:16] + 16'd1;
        end
      end
    end

    assign counts[i] = count;
  end

  // snapshot bank
  logic snapshot_update;
  logic snapshot_clk;

  assign snapshot_update = !reset_n | snapshot_capture;

  dtlb_clock_gate u_snapshot_clock_gate (
    .clk       (clk),
    .enable    (snapshot_update),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!reset_n) begin
      snapshot <= '0;
    end
    else begin
      snapshot <= counts;
    end
  end

endmodule
