// Tree pseudo-LRU state of every set and the choice of a victim way.
module dca_bank_replace (
  input  logic       clk,
  input  logic       clear,          // sweep after reset
  input  logic [5:0] clear_set,
  input  logic [5:0] set,
  input  logic [3:0] way_invalid,
  input  logic [3:0] way_pending,
  output logic [1:0] victim_way,
  input  logic       update,
  input  logic [1:0] update_way
);

  // Bit 0 points at the pair to replace next (0: ways 0-1, 1: ways 2-3),
  // bit 1 at the way within ways 0-1 and bit 2 at the way within ways 2-3.
  logic [2:0] plru [64];
  logic [2:0] current;
  logic [2:0] updated;
  logic [3:0] way_open;
  logic       left_open;
  logic       right_open;
  logic       pair;
  logic       pointer;
  logic [1:0] first_choice;
  logic [1:0] tree_way;
  logic [1:0] invalid_way;

  assign current = plru[set];

  // VICTIM CHOICE
  assign way_open   = ~way_pending;
  assign left_open  = way_open[0] || way_open[1];
  assign right_open = way_open[2] || way_open[3];

  assign pair         = current[0] ? right_open : !left_open;
  assign pointer      = pair ? current[2] : current[1];
  assign first_choice = {pair, pointer};
  assign tree_way     = way_open[first_choice] ? first_choice : {pair, !pointer};

  always_comb begin
    invalid_way = 2'd3;
    if (way_invalid[2]) begin
      invalid_way = 2'd2;
    end
    if (way_invalid[1]) begin
      invalid_way = 2'd1;
    end
    if (way_invalid[0]) begin
      invalid_way = 2'd0;
    end
  end

  assign victim_way   = (|way_invalid) ? invalid_way : tree_way;

  // UPDATE
  always_comb begin
    updated    = current;
    updated[0] = !update_way[1];
    if (update_way[1]) begin
      updated[2] = !update_way[0];
    end else begin
      updated[1] = !update_way[0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      plru[clear_set] <= 3'd0;
    end else if (update) begin
      plru[set] <= updated;
    end
  end

endmodule
