module dtlb_lane #(
  parameter logic BANK = 1'b0
) (
  input  logic              clk,
  input  logic              reset_in_n,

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
  input  logic [19:0]       walk_pasid_in,
  input  logic [51:0]       walk_page_in,
  input  logic [51:0]       walk_mask_in,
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
  output logic [5:0]        lookup_size,
  output logic [1:0]        miss_way,
  output logic              miss_asked_write,
  output logic              miss_asked_execute,
  output logic              hit_event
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

  // walks
  logic       clearing;
  logic [7:0] clear_set;
  logic       walking;
  logic [1:0] walk_phase;
  logic [6:0] walk_pair;
  logic [3:0] walk_clear;
  logic [1:0][3:0] clear_ways;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_set <= '0;
      clear_done <= 1'b0;
      walking <= 1'b0;
      walk_phase <= '0;
      walk_pair <= '0;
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
        walk_phase <= '0;
        walk_pair <= '0;
      end
      else if (walking) begin
        walk_phase <= walk_phase + 2'd1;
        if (walk_phase == 2'd3) begin
          walk_pair <= walk_pair + 7'd1;
          if (walk_pair == 7'd127) begin
            walking <= 1'b0;
          end
        end
      end
    end
  end

  // the invalidation walk takes two sets at a time: read both, then write the ways to clear, which are
  // registered from the read data so that no path runs from the array's output to its enables
  always_ff @(posedge clk) begin
    if (walk_phase == 2'd1) begin
      clear_ways[0] <= walk_clear;
    end
    if (walk_phase == 2'd2) begin
      clear_ways[1] <= walk_clear;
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
      array_enable = walk_phase[1] ? clear_ways[walk_phase[0]] : 4'b1111;
      array_write = walk_phase[1] ? clear_ways[walk_phase[0]] : 4'b0000;
      array_address = {walk_pair, walk_phase[0]};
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
  // A way whose tag and PASID equal the key holds the key's parity in bit 116, so the lowest matching way and
  // its outcome are known before the check of parity bit 117, the last signal to arrive, which only confirms
  // the hit. A matching way with bad parity makes the lookup a miss whose fill replaces that way.
  logic             key_parity;
  logic [3:0]       way_valid;
  logic [3:0]       way_key;
  logic [3:0]       way_payload_good;
  logic [3:0]       way_parity_good;
  logic [3:0]       way_free;
  logic [3:0][39:0] way_pa;
  logic [3:0]       way_denied;
  logic [3:0]       way_upgrade;
  logic [3:0]       way_granted;
  logic [3:0]       way_asked_write;
  logic [3:0]       way_asked_execute;
  logic [3:0][5:0]  way_size;

  assign key_parity = ^{l1_va[63:21], l1_pasid};

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [117:0] row;
    logic         missing_read;
    logic         missing_write;
    logic         missing_execute;

    assign row = array_read_data[w][117:0];
    assign way_valid[w] = row[0];
    assign way_key[w] = way_valid[w] & (row[116] == key_parity) & (row[43:1] == l1_va[63:21])
                      & (row[63:44] == l1_pasid) & (row[64] == l1_privileged);
    assign way_payload_good[w] = ^{row[117], row[115:64]} == 1'b0;
    assign way_parity_good[w] = (^row[63:1] == row[116]) & way_payload_good[w];
    assign way_free[w] = !way_valid[w] | !way_parity_good[w];
    assign way_pa[w] = row[104:65];
    assign way_asked_write[w] = row[108];
    assign way_asked_execute[w] = row[109];
    assign way_size[w] = row[115:110];

    // permission check as if this way were the one that hits
    assign missing_read = !l1_write & !row[105];
    assign missing_write = l1_write & !row[106];
    assign missing_execute = l1_execute & !row[107];
    assign way_denied[w] = missing_read | (missing_write & way_asked_write[w])
                         | (missing_execute & way_asked_execute[w]);
    assign way_upgrade[w] = !way_denied[w] & (missing_write | missing_execute);
    assign way_granted[w] = !way_denied[w] & !way_upgrade[w];
  end

  // lowest matching way, one-hot
  logic [3:0]  first_key;
  logic        hit;
  logic [1:0]  hit_way;
  logic        hit_upgrade;
  logic        hit_denied;
  logic        hit_asked_write;
  logic        hit_asked_execute;
  logic [39:0] hit_pa;
  logic [5:0]  hit_size;
  logic        served;

  assign first_key[0] = way_key[0];
  assign first_key[1] = way_key[1] & !way_key[0];
  assign first_key[2] = way_key[2] & !way_key[1] & !way_key[0];
  assign first_key[3] = way_key[3] & !way_key[2] & !way_key[1] & !way_key[0];
  assign hit = |(first_key & way_payload_good);
  assign hit_way = {first_key[3] | first_key[2], first_key[3] | first_key[1]};
  assign hit_upgrade = |(first_key & way_upgrade);
  assign hit_denied = |(first_key & way_denied);
  assign hit_asked_write = |(first_key & way_asked_write);
  assign hit_asked_execute = |(first_key & way_asked_execute);
  // a hit that needs no upgrade ends the lookup, granted or denied
  assign served = hit & !hit_upgrade;

  always_comb begin
    hit_pa = '0;
    hit_size = '0;
    for (int w = 0; w < 4; w++) begin
      hit_pa = hit_pa | ({40{first_key[w] & way_granted[w]}} & way_pa[w]);
      hit_size = hit_size | ({6{first_key[w]}} & way_size[w]);
    end
  end

  // L1 to L2
  logic        l2_valid;
  logic [1:0]  lookup_status;
  logic [63:0] l2_va;
  logic [19:0] l2_pasid;
  logic [39:0] l2_pa;
  logic        l2_hit;
  logic [1:0]  l2_hit_way;
  logic [3:0]  l2_way_free;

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
    lookup_done <= l1_parity_error | served;
    lookup_miss <= !l1_parity_error & !served;
    lookup_status <= l1_parity_error ? 2'd3 : {1'b0, hit & hit_denied};
    l2_pa <= {40{!l1_parity_error}} & hit_pa;
    lookup_size <= hit_size;
    miss_asked_write <= l1_write | (hit & hit_asked_write);
    miss_asked_execute <= l1_execute | (hit & hit_asked_execute);
    l2_hit <= hit;
    l2_hit_way <= hit_way;
    l2_way_free <= way_free;
  end

  // way to fill in L2: the way that hit, else the first free way, else round robin
  logic       free_found;
  logic [1:0] free_way;
  logic [1:0] replace_pointer;

  always_comb begin
    free_found = |l2_way_free;
    if (l2_way_free[0]) begin
      free_way = 2'd0;
    end
    else if (l2_way_free[1]) begin
      free_way = 2'd1;
    end
    else if (l2_way_free[2]) begin
      free_way = 2'd2;
    end
    else begin
      free_way = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replace_pointer <= '0;
    end
    else if (l2_valid & !l2_hit & !free_found) begin
      replace_pointer <= replace_pointer + 2'd1;
    end
  end

  assign miss_way = l2_hit ? l2_hit_way : (free_found ? free_way : replace_pointer);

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
    assign row_page = {row_tag, walk_pair, walk_phase[1], BANK};

    for (genvar i = 0; i < 52; i++) begin : g_size
      assign size_mask[i] = way_size[w] > 6'(i);
    end

    assign walk_clear[w] = way_valid[w] & (!way_parity_good[w]
                         | ((row_pasid == walk_pasid) & (((row_page ^ walk_page) & ~(walk_mask | size_mask)) == 52'd0)));
  end

endmodule
