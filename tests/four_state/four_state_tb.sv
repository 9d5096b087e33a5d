`timescale 1ns/1ps

module four_state_tb;

  localparam int reset_cycles = 8;
  localparam int ring_reset_cycles = 4;
  localparam int idle_cycles = 300;
  localparam int wait_bound = 3000;
  localparam int reports = 5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  `include "dtlb_idle_inputs.svh"

  always #0.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  dtlb dut (.*);

  // checks start at the first rising edge that sees the domain's reset low
  bit main_acted;
  bit ring_acted;
  int main_cycles;
  int ring_cycles;
  int misses;
  int judged [string];
  int unknown_count [string];

  always @(posedge clk) if (rst_n === 1'b0) main_acted <= 1'b1;
  always @(posedge ring_clk) if (ring_rst_n === 1'b0) ring_acted <= 1'b1;

  function automatic void known(input string name, input logic [511:0] value, input int width, input int cycle);
    logic [511:0] mask = width == 512 ? '1 : (512'd1 << width) - 1;
    judged[name]++;
    if (!unknown_count.exists(name)) unknown_count[name] = 0;
    if ($isunknown(value & mask) || $isunknown(value | ~mask)) begin
      if (unknown_count[name] < reports) $display("%s unknown in cycle %0d", name, cycle);
      unknown_count[name]++;
      misses++;
    end
  endfunction

  // a data output is judged only in cycles in which its valid is high
  function automatic void payload(input string name, input logic valid, input logic [511:0] value, input int width,
                                  input int cycle);
    if (!judged.exists(name)) begin
      judged[name] = 0;
      unknown_count[name] = 0;
    end
    if (valid === 1'b1) known(name, value, width, cycle);
  endfunction

  always @(negedge clk) begin
    if (main_acted) begin
      main_cycles++;
      known("req0_ready", req0_ready, 1, main_cycles);
      known("req1_ready", req1_ready, 1, main_cycles);
      known("ats_cpl_ready", ats_cpl_ready, 1, main_cycles);
      known("inv_req_ready", inv_req_ready, 1, main_cycles);
      known("scan_out", scan_out, 8, main_cycles);
    end
    // the units' reset registers take the reset at the first edge, so valid registers clear at the second
    if (main_acted && main_cycles >= 2) begin
      known("rsp0_valid", rsp0_valid, 1, main_cycles);
      known("rsp1_valid", rsp1_valid, 1, main_cycles);
      known("ats_req_valid", ats_req_valid, 1, main_cycles);
      known("inv_cpl_valid", inv_cpl_valid, 1, main_cycles);
      payload("rsp0 payload", rsp0_valid, {rsp0_pa, rsp0_stream, rsp0_tag, rsp0_write, rsp0_status}, 69, main_cycles);
      payload("rsp1 payload", rsp1_valid, {rsp1_pa, rsp1_stream, rsp1_tag, rsp1_write, rsp1_status}, 69, main_cycles);
      payload("ats_req payload", ats_req_valid, {ats_req_va, ats_req_pasid, ats_req_tag, ats_req_no_write,
              ats_req_privileged, ats_req_execute}, 81, main_cycles);
      payload("inv_cpl payload", inv_cpl_valid, inv_cpl_itag, 5, main_cycles);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_acted) begin
      ring_cycles++;
      known("ring_out_valid", ring_out_valid, 1, ring_cycles);
      payload("ring_out payload", ring_out_valid, ring_out_data, 32, ring_cycles);
    end
  end

  // resets from X: asserted, held for a few cycles of each clock, released
  initial begin
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (ring_reset_cycles) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
  end

  // the host side answers every ATS request with a translation that grants read and write
  logic [5:0] ats_tags [$];
  int ats_requests;
  int responses;

  always @(negedge clk) begin
    if (ats_req_valid === 1'b1 && ats_req_ready) begin
      ats_tags.push_back(ats_req_tag);
      ats_requests++;
    end
    if (rsp0_valid === 1'b1 && rsp0_ready) responses++;
    if (rsp1_valid === 1'b1 && rsp1_ready) responses++;
  end

  initial begin
    forever begin
      @(negedge clk);
      if (ats_tags.size() != 0) begin
        ats_cpl_tag = ats_tags.pop_front();
        ats_cpl_status = 2'd0;
        ats_cpl_pa = 40'h01_2345_6789;
        ats_cpl_size = '0;
        ats_cpl_read = 1'b1;
        ats_cpl_write = 1'b1;
        ats_cpl_execute = 1'b0;
        ats_cpl_privileged = 1'b0;
        ats_cpl_valid = 1'b1;
        while (ats_cpl_ready !== 1'b1) @(negedge clk);
        @(negedge clk);
        ats_cpl_valid = 1'b0;
      end
    end
  end

  // the rising edge after a falling edge that sees valid and ready high takes the transfer
  task automatic request(input bit port, input logic [63:0] va, input logic [9:0] tag);
    @(negedge clk);
    if (port) begin
      {req1_va, req1_pasid, req1_stream, req1_tag} = {va, 20'd1, 4'd1, tag};
      req1_valid = 1'b1;
      while (req1_ready !== 1'b1) @(negedge clk);
      @(negedge clk);
      req1_valid = 1'b0;
    end
    else begin
      {req0_va, req0_pasid, req0_stream, req0_tag} = {va, 20'd1, 4'd0, tag};
      req0_valid = 1'b1;
      while (req0_ready !== 1'b1) @(negedge clk);
      @(negedge clk);
      req0_valid = 1'b0;
    end
  endtask

  task automatic invalidate();
    @(negedge clk);
    {inv_req_pasid, inv_req_va, inv_req_size, inv_req_itag} = {20'd1, 52'h0_0000_0040_0, 6'd8, 5'd3};
    inv_req_valid = 1'b1;
    while (inv_req_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    inv_req_valid = 1'b0;
  endtask

  // a read of the identity register: header, then a data word
  task automatic ring_read();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 32'h0000_0000;
    @(negedge ring_clk);
    ring_in_data = 32'h0000_0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  int invalidations;
  always @(negedge clk) if (inv_cpl_valid === 1'b1 && inv_cpl_ready) invalidations++;

  // idle until the clear walk has ended and a while after, then one miss on each port, a ring read and an
  // invalidation, so that every valid rises once
  initial begin
    wait (rst_n === 1'b1);
    for (int cycle = 0; !(req0_ready === 1'b1 && req1_ready === 1'b1); cycle++) begin
      if (cycle == wait_bound) finish("the ready outputs did not rise after reset");
      @(negedge clk);
    end
    repeat (idle_cycles) @(negedge clk);
    fork
      request(1'b0, 64'h0000_0000_0040_0000, 10'd5);
      request(1'b1, 64'h0000_0000_0040_1000, 10'd6);
      ring_read();
    join
    for (int cycle = 0; responses < 2; cycle++) begin
      if (cycle == wait_bound) finish("the two requests were not answered");
      @(negedge clk);
    end
    invalidate();
    for (int cycle = 0; invalidations < 1; cycle++) begin
      if (cycle == wait_bound) finish("the invalidation did not complete");
      @(negedge clk);
    end
    repeat (100) @(negedge clk);
    finish("");
  end

  initial begin
    #100us;
    finish("time-out");
  end

  task automatic finish(input string stall);
    $display("checked %0d clk cycles and %0d ring_clk cycles after reset acted", main_cycles, ring_cycles);
    $display("traffic: %0d ATS requests, %0d responses, %0d invalidations", ats_requests, responses, invalidations);
    foreach (judged[name])
      $display("%0s: %0d cycles judged, %0d unknown", name, judged[name], unknown_count[name]);
    if (stall != "") $display("stalled: %s", stall);
    if (misses == 0 && stall == "") $display("FOUR STATE PASS");
    else $error("FOUR STATE FAIL: %0d unknown values%s", misses, stall == "" ? "" : ", stalled");
    $finish;
  endtask

endmodule
