// Scan shift bench that flushes a random pattern through both chains of the partition netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  // SETTINGS FROM THE COMMAND LINE
  int chain_length [2];
  int check_bits;
  int seed;

  // PARTITION IN SHIFT MODE
  logic clk = 1'b0;
  logic [1:0] scan_in = '0;
  wire [1:0] scan_out;

  dca_bank dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_op(4'd0),
    .req_set(6'd0),
    .req_tag(32'd0),
    .req_snoop(3'd0),
    .req_state(2'd0),
    .req_slot(1'b0),
    .req_ref(8'd0),
    .req_fill_data(512'd0),
    .rsp_valid(),
    .rsp_op(),
    .rsp_ref(),
    .rsp_status(),
    .rsp_line_state(),
    .rsp_slot(),
    .rsp_victim_slot(),
    .rsp_victim_addr(),
    .rsp_bogus(),
    .rsp_data(),
    .rsp_install(),
    .rsp_install_slot(),
    .rsp_tagbuf_free(),
    .rsp_ready()
  );

  // SHIFT CLOCK
  // 100 MHz, the shift mode's clock.
  always #5 clk = ~clk;

  // PATTERN AND CHECK
  // Bit k enters before rising edge k. Every SDFH stage inverts, so after an L-stage chain has been
  // flushed, scan_out after edge k is bit k-L+1 inverted L times.
  bit pattern [2][$];
  int mismatches [2];
  int checked [2];
  int cycles;

  initial begin
    if (!$value$plusargs("chain0=%d", chain_length[0]) || !$value$plusargs("chain1=%d", chain_length[1])) begin
      $error("scan_shift_tb: +chain0=N and +chain1=N are required");
      $finish;
    end
    if (!$value$plusargs("bits=%d", check_bits)) check_bits = 256;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycles = (chain_length[0] > chain_length[1] ? chain_length[0] : chain_length[1]) + check_bits;

    for (int k = 1; k <= cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < 2; c++) begin
        pattern[c].push_back(1'($urandom));
        scan_in[c] = pattern[c][k - 1];
      end
      @(posedge clk);
      #1;
      for (int c = 0; c < 2; c++) begin
        int first = k - chain_length[c] + 1;
        if (first >= 1 && checked[c] < check_bits) begin
          bit expected = pattern[c][first - 1] ^ chain_length[c][0];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= 5)
              $display("chain %0d: edge %0d gave %b, expected %b", c, k, scan_out[c], expected);
          end
        end
      end
    end

    for (int c = 0; c < 2; c++)
      $display("chain %0d: %0d stages, %0d bits checked, %0d mismatches", c, chain_length[c], checked[c], mismatches[c]);
    $display("%0d passed, %0d failed", int'(mismatches[0] == 0) + int'(mismatches[1] == 0),
             int'(mismatches[0] != 0) + int'(mismatches[1] != 0));
    if (mismatches[0] != 0 || mismatches[1] != 0)
      $error("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
