// Four-entry tag write buffer with bypass of the newest word of a set.
module dca_bank_tag_buffer #(
  parameter int WORD_W = 136
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // new words from the compare stage
  input  logic              push,
  input  logic [5:0]        push_set,
  input  logic [WORD_W-1:0] push_word,

  // lookup in the tag read stage, word used in the compare stage
  input  logic              lookup,
  input  logic [5:0]        lookup_set,
  output logic              bypass_valid,
  output logic [WORD_W-1:0] bypass_word,

  // writes into the tag macro
  input  logic              drain_enable,
  output logic              drain_valid,
  output logic [5:0]        drain_set,
  output logic [WORD_W-1:0] drain_word,
  output logic              entry_free      // one entry drained in the last cycle
);

  logic [3:0]        entry_valid;
  logic [3:0]        entry_newest;
  logic [5:0]        entry_set [4];
  logic [WORD_W-1:0] entry_word [4];
  logic [3:0]        entry_clk;
  logic [1:0]        head;
  logic [1:0]        tail;
  logic [3:0]        tail_onehot;
  logic [3:0]        set_match;
  logic [3:0]        select_next;
  logic [3:0]        select;
  logic              push_match;

  assign tail_onehot = 4'b0001 << tail;

  // BYPASS SELECT
  // The entry is chosen in the read stage, where no drain can happen, so a
  // chosen entry keeps its word until the compare stage has used it.
  for (genvar i = 0; i < 4; i++) begin : g_match
    assign set_match[i] = entry_valid[i] && entry_newest[i] && (entry_set[i] == lookup_set);
  end

  assign push_match = push && (push_set == lookup_set);

  always_comb begin
    select_next = 4'd0;
    if (lookup && push_match) begin
      select_next = tail_onehot;
    end else if (lookup) begin
      select_next = set_match;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 4'd0;
    end else begin
      select <= select_next;
    end
  end

  always_comb begin
    bypass_word = '0;
    for (int i = 0; i < 4; i++) begin
      bypass_word = bypass_word | (entry_word[i] & {WORD_W{select[i]}});
    end
  end

  assign bypass_valid = |select;

  // DRAIN
  assign drain_valid = drain_enable && entry_valid[head];
  assign drain_set   = entry_set[head];
  assign drain_word  = entry_word[head];

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 4'd0;
      head        <= 2'd0;
      tail        <= 2'd0;
      entry_free  <= 1'b0;
    end else begin
      entry_free <= drain_valid;
      if (push) begin
        entry_valid[tail] <= 1'b1;
        tail              <= tail + 2'd1;
      end
      if (drain_valid) begin
        entry_valid[head] <= 1'b0;
        head              <= head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && entry_valid[i] && (entry_set[i] == push_set)) begin
        entry_newest[i] <= 1'b0;
      end
    end
    if (push) begin
      entry_newest[tail] <= 1'b1;
      entry_set[tail]    <= push_set;
    end
  end

  // ENTRY WORDS
  for (genvar i = 0; i < 4; i++) begin : g_entry
    dca_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WORD_W-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= push_word;
    end

    assign entry_word[i] = word;
  end

endmodule
