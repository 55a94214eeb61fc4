// Scan shift bench that flushes a random pattern through all twelve chains of the top netlist.
`timescale 1ns/1ps
module scan_shift_top_tb;

  localparam int CHAINS = 12;

  // SETTINGS FROM THE COMMAND LINE
  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  int check_bits;
  int seed;

  // TOP IN SHIFT MODE
  // The resets are synchronous and every flop takes its scan input while scan_en is high, so both
  // are simply held inactive.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  dca_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awid(6'd0),
    .axi_awaddr(46'd0),
    .axi_awlen(8'd0),
    .axi_awsize(3'd0),
    .axi_awburst(2'd0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata(512'd0),
    .axi_wstrb(64'd0),
    .axi_wlast(1'b0),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_bid(),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_arid(6'd0),
    .axi_araddr(46'd0),
    .axi_arlen(8'd0),
    .axi_arsize(3'd0),
    .axi_arburst(2'd0),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .axi_rid(),
    .axi_rdata(),
    .axi_rresp(),
    .axi_rlast(),
    .cxl_d2h_req_valid(),
    .cxl_d2h_req_ready(1'b0),
    .cxl_d2h_req_opcode(),
    .cxl_d2h_req_cqid(),
    .cxl_d2h_req_addr(),
    .cxl_d2h_rsp_valid(),
    .cxl_d2h_rsp_ready(1'b0),
    .cxl_d2h_rsp_opcode(),
    .cxl_d2h_rsp_uqid(),
    .cxl_d2h_data_valid(),
    .cxl_d2h_data_ready(1'b0),
    .cxl_d2h_data_uqid(),
    .cxl_d2h_data_bogus(),
    .cxl_d2h_data_data(),
    .cxl_h2d_req_valid(1'b0),
    .cxl_h2d_req_ready(),
    .cxl_h2d_req_opcode(3'd0),
    .cxl_h2d_req_addr(40'd0),
    .cxl_h2d_req_uqid(12'd0),
    .cxl_h2d_rsp_valid(1'b0),
    .cxl_h2d_rsp_ready(),
    .cxl_h2d_rsp_opcode(4'd0),
    .cxl_h2d_rsp_state(4'd0),
    .cxl_h2d_rsp_cqid(6'd0),
    .cxl_h2d_rsp_uqid(12'd0),
    .cxl_h2d_data_valid(1'b0),
    .cxl_h2d_data_ready(),
    .cxl_h2d_data_cqid(6'd0),
    .cxl_h2d_data_data(512'd0),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(),
    .ring_out_data()
  );

  // SHIFT CLOCKS
  // Both clocks run at 100 MHz on the same edges. Chain 11 holds only ring_clk flops and the other
  // chains only clk flops, so no chain crosses between them.
  always #5 begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // PATTERN AND CHECK
  // Bit k enters before rising edge k, so after an L-stage chain has been flushed, scan_out after edge
  // k is bit k-L+1, inverted when the chain's flops and stitch inverters are odd in number.
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int cycles;
  int longest;
  int failed;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      int inverts;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), chain_length[c])
          || !$value$plusargs($sformatf("invert%0d=%%d", c), inverts)) begin
        $error("scan_shift_top_tb: +length%0d=N and +invert%0d=0|1 are required", c, c);
        $finish;
      end
      chain_inverts[c] = inverts[0];
      if (chain_length[c] > longest) longest = chain_length[c];
    end
    if (!$value$plusargs("bits=%d", check_bits)) check_bits = 256;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycles = longest + check_bits;

    for (int k = 1; k <= cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c].push_back(1'($urandom));
        scan_in[c] = pattern[c][k - 1];
      end
      @(posedge clk);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        automatic int first = k - chain_length[c] + 1;
        if (first >= 1 && checked[c] < check_bits) begin
          automatic bit expected = pattern[c][first - 1] ^ chain_inverts[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= 5)
              $display("chain %0d: edge %0d gave %b, expected %b", c, k, scan_out[c], expected);
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d stages, %0d bits checked, %0d mismatches", c, chain_length[c], checked[c], mismatches[c]);
      if (mismatches[c] != 0 || checked[c] != check_bits) failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0)
      $error("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
