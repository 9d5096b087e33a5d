module dtlb_priority_select #(
  parameter int WIDTH = 32,
  parameter int DATA_WIDTH = 1,
  parameter int INDEX_WIDTH = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]                 request,
  input  logic [WIDTH-1:0][DATA_WIDTH-1:0] data,
  output logic                             found,
  output logic [INDEX_WIDTH-1:0]           index,
  output logic [DATA_WIDTH-1:0]            selected
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;
  localparam int PADDED = 1 << LEVELS;

  // binary tree, lowest index wins at every node and carries its data, so the data is ready with the index
  logic [PADDED-1:0]     node_found [LEVELS+1];
  logic [LEVELS-1:0]     node_index [LEVELS+1][PADDED];
  logic [DATA_WIDTH-1:0] node_data [LEVELS+1][PADDED];

  always_comb begin
    for (int n = 0; n < PADDED; n++) begin
      node_found[0][n] = (n < WIDTH) ? request[n] : 1'b0;
      node_index[0][n] = '0;
      node_data[0][n] = (n < WIDTH) ? data[n] : '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int n = 0; n < PADDED; n++) begin
        node_found[level][n] = 1'b0;
        node_index[level][n] = '0;
        node_data[level][n] = '0;
        if (n < (PADDED >> level)) begin
          node_found[level][n] = node_found[level-1][2*n] | node_found[level-1][2*n+1];
          if (node_found[level-1][2*n]) begin
            node_index[level][n] = node_index[level-1][2*n];
            node_data[level][n] = node_data[level-1][2*n];
          end
          else begin
            node_index[level][n] = node_index[level-1][2*n+1];
            node_index[level][n][level-1] = 1'b1;
            node_data[level][n] = node_data[level-1][2*n+1];
          end
        end
      end
    end
  end

  assign found = node_found[LEVELS][0];
  assign index = INDEX_WIDTH'(node_index[LEVELS][0]);
  assign selected = node_data[LEVELS][0];

endmodule
