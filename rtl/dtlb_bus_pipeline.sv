module dtlb_bus_pipeline (
  input  logic         clk,
  input  logic [511:0] bus_in_data,
  input  logic [31:0]  bus_in_ctrl,
  output logic [511:0] bus_out_data,
  output logic [31:0]  bus_out_ctrl
);

  logic [511:0] stage1_data;
  logic [31:0]  stage1_ctrl;
  logic [511:0] stage2_data;
  logic [31:0]  stage2_ctrl;

  always_ff @(posedge clk) begin
    stage1_data <= bus_in_data;
    stage1_ctrl <= bus_in_ctrl;
    stage2_data <= stage1_data;
    stage2_ctrl <= stage1_ctrl;
  end

  assign bus_out_data = stage2_data;
  assign bus_out_ctrl = stage2_ctrl;

endmodule
