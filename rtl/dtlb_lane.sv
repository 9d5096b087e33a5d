module dtlb_lane #(
  parameter logic BANK = 1'b0
) (
  input  logic              clk,
  input  logic              reset_n,

  // lookup issued in I1
  input  logic              issue_valid,
  input  logic              issue_first,
  input  logic [6:0]        issue_row,
  input  logic [63:0]       issue_va,
  input  logic [19:0]       issue_pasid,
  input  logic              issue_write,
  input  logic              issue_relaxed,
  input  logic              issue_privileged,
  input  logic              issue_execute,
  input  logic [3:0]        issue_stream,
  input  logic [9:0]        issue_tag,
  input  logic              issue_parity_error,

  // fill granted in I1
  input  logic              fill_grant,
  input  logic [7:0]        fill_set,
  input  logic [1:0]        fill_way,
  input  logic [127:0]      fill_row,

  // array ways
  output logic [3:0]        array_enable,
  output logic [3:0]        array_write,
  output logic [7:0]        array_address,
  output logic [127:0]      array_write_data,
  input  logic [3:0][127:0] array_read_data,

  // clear walk after reset, invalidation walk
  output logic              clear_done,
  input  logic              walk_start,
  input  logic [19:0]       walk_pasid,
  input  logic [51:0]       walk_page,
  input  logic [51:0]       walk_mask,
  output logic              walk_busy,

  // result in L2
  output logic              lookup_valid,
  output logic [6:0]        lookup_row,
  output logic              lookup_first,
  output logic              lookup_done,
  output logic              lookup_miss,
  output logic [3:0]        lookup_stream,
  output logic [9:0]        lookup_tag,
  output logic              lookup_write,
  output logic              lookup_relaxed,
  output logic              lookup_privileged,
  output logic              lookup_execute,
  output logic [127:0]      lookup_payload,
  output logic [1:0]        miss_way,
  output logic              miss_asked_write,
  output logic              miss_asked_execute,
  output logic              hit_event
);

  // walks
  logic       clearing;
  logic [7:0] clear_set;
  logic       walking;
  logic       walk_phase;
  logic [7:0] walk_set;
  logic [3:0] walk_clear;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_set <= '0;
      clear_done <= 1'b0;
      walking <= 1'b0;
      walk_phase <= 1'b0;
      walk_set <= '0;
    end
    else begin
      if (clearing) begin
        clear_set <= clear_set + 8'd1;
        if (clear_set == 8'd255) begin
          clearing <= 1'b0;
          clear_done <= 1'b1;
        end
      end
      if (walk_start) begin
        walking <= 1'b1;
        walk_phase <= 1'b0;
        walk_set <= '0;
      end
      else if (walking) begin
        walk_phase <= !walk_phase;
        if (walk_phase) begin
          walk_set <= walk_set + 8'd1;
          if (walk_set == 8'd255) begin
            walking <= 1'b0;
          end
        end
      end
    end
  end

  assign walk_busy = walking | walk_start;

  // array access in I1
  always_comb begin
    array_write_data = '0;
    if (clearing) begin
      array_enable = 4'b1111;
      array_write = 4'b1111;
      array_address = clear_set;
    end
    else if (walking) begin
      array_enable = walk_phase ? walk_clear : 4'b1111;
      array_write = walk_phase ? walk_clear : 4'b0000;
      array_address = walk_set;
    end
    else if (fill_grant) begin
      array_enable = 4'b0001 << fill_way;
      array_write = 4'b0001 << fill_way;
      array_address = fill_set;
      array_write_data = fill_row;
    end
    else begin
      array_enable = {4{issue_valid}};
      array_write = 4'b0000;
      array_address = issue_va[20:13];
    end
  end

  // I1 to L1
  logic        l1_valid;
  logic        l1_first;
  logic [6:0]  l1_row;
  logic [63:0] l1_va;
  logic [19:0] l1_pasid;
  logic        l1_write;
  logic        l1_relaxed;
  logic        l1_privileged;
  logic        l1_execute;
  logic [3:0]  l1_stream;
  logic [9:0]  l1_tag;
  logic        l1_parity_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l1_valid <= 1'b0;
    end
    else begin
      l1_valid <= issue_valid & !fill_grant & !clearing & !walking;
    end
  end

  always_ff @(posedge clk) begin
    l1_first <= issue_first;
    l1_row <= issue_row;
    l1_va <= issue_va;
    l1_pasid <= issue_pasid;
    l1_write <= issue_write;
    l1_relaxed <= issue_relaxed;
    l1_privileged <= issue_privileged;
    l1_execute <= issue_execute;
    l1_stream <= issue_stream;
    l1_tag <= issue_tag;
    l1_parity_error <= issue_parity_error;
  end

  // L1: four-way compare
  logic [3:0]       way_valid;
  logic [3:0]       way_parity_good;
  logic [3:0]       way_hit;
  logic [3:0]       way_free;
  logic [3:0][39:0] way_pa;
  logic [3:0]       way_read;
  logic [3:0]       way_write;
  logic [3:0]       way_execute;
  logic [3:0]       way_asked_write;
  logic [3:0]       way_asked_execute;
  logic [3:0][5:0]  way_size;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [117:0] row;

    assign row = array_read_data[w][117:0];
    assign way_valid[w] = row[0];
    assign way_parity_good[w] = (^row[63:1] == row[116]) & (^row[115:64] == row[117]);
    assign way_hit[w] = way_valid[w] & way_parity_good[w] & (row[43:1] == l1_va[63:21]) & (row[63:44] == l1_pasid)
                      & (row[64] == l1_privileged);
    assign way_free[w] = !way_valid[w] | !way_parity_good[w];
    assign way_pa[w] = row[104:65];
    assign way_read[w] = row[105];
    assign way_write[w] = row[106];
    assign way_execute[w] = row[107];
    assign way_asked_write[w] = row[108];
    assign way_asked_execute[w] = row[109];
    assign way_size[w] = row[115:110];
  end

  // lowest hitting way
  logic       hit;
  logic [1:0] hit_way;
  logic       free_found;
  logic [1:0] free_way;
  logic [1:0] victim;

  always_comb begin
    hit = |way_hit;
    if (way_hit[0]) begin
      hit_way = 2'd0;
    end
    else if (way_hit[1]) begin
      hit_way = 2'd1;
    end
    else if (way_hit[2]) begin
      hit_way = 2'd2;
    end
    else begin
      hit_way = 2'd3;
    end
    free_found = |way_free;
    if (way_free[0]) begin
      free_way = 2'd0;
    end
    else if (way_free[1]) begin
      free_way = 2'd1;
    end
    else if (way_free[2]) begin
      free_way = 2'd2;
    end
    else begin
      free_way = 2'd3;
    end
  end

  // permission check on the hitting way
  logic need_read;
  logic need_write;
  logic missing_read;
  logic missing_write;
  logic missing_execute;
  logic denied;
  logic upgrade;

  assign need_read = !l1_write;
  assign need_write = l1_write;
  assign missing_read = need_read & !way_read[hit_way];
  assign missing_write = need_write & !way_write[hit_way];
  assign missing_execute = l1_execute & !way_execute[hit_way];
  assign denied = missing_read | (missing_write & way_asked_write[hit_way])
                | (missing_execute & way_asked_execute[hit_way]);
  assign upgrade = !denied & (missing_write | missing_execute);

  // replacement: first free way, else round robin
  logic [1:0] replace_pointer;

  assign victim = free_found ? free_way : replace_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replace_pointer <= '0;
    end
    else if (l1_valid & !hit & !free_found) begin
      replace_pointer <= replace_pointer + 2'd1;
    end
  end

  // L1 to L2
  logic        l2_valid;
  logic [1:0]  lookup_status;
  logic [63:0] l2_va;
  logic [19:0] l2_pasid;
  logic [39:0] l2_pa;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l2_valid <= 1'b0;
    end
    else begin
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_first <= l1_first;
    lookup_row <= l1_row;
    lookup_stream <= l1_stream;
    lookup_tag <= l1_tag;
    lookup_write <= l1_write;
    lookup_relaxed <= l1_relaxed;
    lookup_privileged <= l1_privileged;
    lookup_execute <= l1_execute;
    l2_va <= l1_va;
    l2_pasid <= l1_pasid;
    if (l1_parity_error) begin
      lookup_done <= 1'b1;
      lookup_status <= 2'd3;
      lookup_miss <= 1'b0;
    end
    else if (hit & !upgrade) begin
      lookup_done <= 1'b1;
      lookup_status <= denied ? 2'd1 : 2'd0;
      lookup_miss <= 1'b0;
    end
    else begin
      lookup_done <= 1'b0;
      lookup_status <= 2'd0;
      lookup_miss <= 1'b1;
    end
    l2_pa <= (hit & !denied & !upgrade & !l1_parity_error) ? way_pa[hit_way] : 40'd0;
    miss_way <= hit ? hit_way : victim;
    miss_asked_write <= l1_write | (hit & way_asked_write[hit_way]);
    miss_asked_execute <= l1_execute | (hit & way_asked_execute[hit_way]);
  end

  assign lookup_valid = l2_valid;

  // L2: payload row, with the status and two parity bits
  always_comb begin
    lookup_payload[51:0] = l2_va[63:12];
    lookup_payload[63:52] = l2_va[11:0];
    lookup_payload[83:64] = l2_pasid;
    lookup_payload[123:84] = l2_pa;
    lookup_payload[125:124] = lookup_status;
    lookup_payload[126] = ^lookup_payload[83:0];
    lookup_payload[127] = ^lookup_payload[125:84];
  end

  assign hit_event = l2_valid & lookup_first & lookup_done & (lookup_status == 2'd0);

  // invalidation walk: clear ways of the PASID that overlap the range by their own size
  for (genvar w = 0; w < 4; w++) begin : g_walk
    logic [42:0] row_tag;
    logic [19:0] row_pasid;
    logic [51:0] row_page;
    logic [51:0] size_mask;

    assign row_tag = array_read_data[w][43:1];
    assign row_pasid = array_read_data[w][63:44];
    assign row_page = {row_tag, walk_set, BANK};

    for (genvar i = 0; i < 52; i++) begin : g_size
      assign size_mask[i] = way_size[w] > 6'(i);
    end

    assign walk_clear[w] = way_valid[w] & (!way_parity_good[w]
                         | ((row_pasid == walk_pasid) & (((row_page ^ walk_page) & ~(walk_mask | size_mask)) == 52'd0)));
  end

endmodule
