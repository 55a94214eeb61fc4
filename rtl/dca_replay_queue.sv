// Replay queue of dropped reads, kept in order per AXI ID by a linked list through the slots.
module dca_replay_queue
  import dca_pkg::*;
  import dca_top_pkg::*;
#(
  parameter int SLOTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // ID lookups at the response stage and at the read address head
  input  logic [5:0]   rsp_id,
  output logic         rsp_id_queued,
  input  logic [5:0]   head_id,
  output logic         head_id_queued,
  output logic [4:0]   free_count,

  // push of a dropped read at the response stage
  input  logic         push_drop,
  input  logic [39:0]  push_drop_line,
  input  logic         push_drop_last,
  input  logic         push_drop_bad,
  input  logic [2:0]   push_drop_state,

  // push of the rest of a burst from the read address head
  input  logic         push_park,
  input  logic [39:0]  push_park_line,
  input  logic [8:0]   push_park_beats,
  input  logic         push_park_bad,

  // issue
  input  logic [3:0]   credit_ok,
  output logic         pick_valid,
  output logic [3:0]   pick_slot,
  output logic [2:0]   pick_kind,
  output logic [5:0]   pick_id,
  output logic [39:0]  pick_line,
  output logic         pick_last,
  output logic         pick_bad,
  output logic [4:0]   pick_entry,
  input  logic         issue,

  // result of an allocating lookup at the crossbar stage
  input  logic         xbr_result,
  input  logic [3:0]   xbr_slot,
  input  logic [1:0]   xbr_code,
  input  logic [4:0]   xbr_entry,

  // result of a return at the response stage
  input  logic         rsp_result,
  input  logic [3:0]   rsp_slot,
  input  logic [1:0]   rsp_code,

  // table events, registered in the table
  input  logic [31:0]  entry_freed,
  input  logic [31:0]  entry_ready,
  input  logic [31:0]  entry_error,
  input  logic         victim_freed
);

  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] head;
  logic [SLOTS-1:0] tail;
  logic [3:0]       next [SLOTS];
  logic [5:0]       id [SLOTS];
  logic [39:0]      line [SLOTS];
  logic [8:0]       beats [SLOTS];
  logic [SLOTS-1:0] ends_burst;
  logic [SLOTS-1:0] bad;
  logic [2:0]       state [SLOTS];
  logic [2:0]       resume [SLOTS];  // state to return to when a return has to be repeated
  logic [4:0]       entry [SLOTS];

  // ID LOOKUPS
  logic [SLOTS-1:0] rsp_match, head_match;
  logic [SLOTS-1:0] rsp_tail_match, head_tail_match;

  for (genvar i = 0; i < SLOTS; i++) begin : g_match
    assign rsp_match[i] = valid[i] && id[i] == rsp_id;
    assign head_match[i] = valid[i] && id[i] == head_id;
    assign rsp_tail_match[i] = rsp_match[i] && tail[i];
    assign head_tail_match[i] = head_match[i] && tail[i];
  end

  assign rsp_id_queued = |rsp_match;
  assign head_id_queued = |head_match;

  always_comb begin
    free_count = 5'd0;
    for (int i = 0; i < SLOTS; i++) begin
      free_count = free_count + {4'd0, !valid[i]};
    end
  end

  // FREE SLOTS FOR THE TWO PUSHES
  // The park takes the first free slot, or the second when a drop comes in the same cycle. The arbiter
  // parks only while the queue keeps a slot for every fresh read in flight, so both exist.
  logic [3:0] first_free, second_free;
  logic [3:0] drop_slot, park_slot;

  always_comb begin
    first_free = 4'd0;
    second_free = 4'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        second_free = first_free;
        first_free = i[3:0];
      end
    end
  end

  assign drop_slot = first_free;
  assign park_slot = push_drop ? second_free : first_free;

  // PICK
  logic [SLOTS-1:0] ready;

  for (genvar i = 0; i < SLOTS; i++) begin : g_ready
    logic alloc_ok;
    assign alloc_ok = credit_ok[bank_of(line[i])];
    assign ready[i] = valid[i] && head[i]
                      && (state[i] == Q_WAIT || state[i] == Q_MERGE || state[i] == Q_ERR
                          || (state[i] == Q_ALLOC && (alloc_ok || bad[i])));
  end

  // The choice is registered. It is not offered in the cycle after an issue, because it was made
  // before that issue.
  logic       pick_found;
  logic [3:0] pick_next;
  logic       pick_found_q;
  logic       pick_block;

  always_comb begin
    pick_found = 1'b0;
    pick_next = 4'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (ready[i]) begin
        pick_found = 1'b1;
        pick_next = i[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_found_q <= 1'b0;
      pick_block <= 1'b0;
    end else begin
      pick_found_q <= pick_found;
      pick_block <= issue;
    end
  end

  // A ready slot stays ready, and keeps its state, until it issues, so the registered choice and its
  // fields stay true.
  always_ff @(posedge clk) begin
    pick_slot <= pick_next;
    pick_id <= id[pick_next];
    pick_line <= line[pick_next];
    pick_last <= ends_burst[pick_next] && beats[pick_next] == 9'd1;
    pick_bad <= bad[pick_next];
    pick_entry <= entry[pick_next];
    case (state[pick_next])
      Q_ALLOC: pick_kind <= bad[pick_next] ? NOP_ERR : NOP_ALLOC;
      Q_MERGE: pick_kind <= NOP_MREAD;
      Q_ERR:   pick_kind <= NOP_ERR;
      default: pick_kind <= bad[pick_next] ? NOP_ERR : NOP_READ;
    endcase
  end

  assign pick_valid = pick_found_q && !pick_block;


  // REMOVAL OF A FINISHED SLOT
  logic       remove;
  logic [3:0] remove_slot;

  assign remove = rsp_result && rsp_code == RRES_DONE && beats[rsp_slot] == 9'd1;
  assign remove_slot = rsp_slot;

  // LINKING OF NEW SLOTS
  // A pushed slot follows the tail of its ID. The drop is older than the park when both come at once.
  logic       drop_link;
  logic [3:0] drop_prev;
  logic       park_link;
  logic [3:0] park_prev;
  logic       park_after_drop;

  always_comb begin
    drop_link = 1'b0;
    drop_prev = 4'd0;
    park_link = 1'b0;
    park_prev = 4'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (rsp_tail_match[i] && !(remove && remove_slot == i[3:0])) begin
        drop_link = 1'b1;
        drop_prev = i[3:0];
      end
      if (head_tail_match[i] && !(remove && remove_slot == i[3:0])) begin
        park_link = 1'b1;
        park_prev = i[3:0];
      end
    end
  end

  assign park_after_drop = push_drop && push_park && rsp_id == head_id;

  // CONTINUATION OF A TAIL SLOT
  // Reads of one ID are pushed in order, so a read that follows a tail slot whose last beat does not
  // end its burst is the next beat of that burst. It extends the slot instead of taking one, so that a
  // burst held behind a miss keeps the queue free for fresh reads of other IDs.
  logic drop_merge, park_merge;

  assign drop_merge = push_drop && drop_link && !ends_burst[drop_prev];
  assign park_merge = push_park && !park_after_drop && park_link && !ends_burst[park_prev];

  // BEAT COUNTS
  // A slot's count is set by a new push, grows by a merged push and shrinks by a returned beat, the
  // last two possibly in one cycle.
  logic [8:0] beats_next [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      beats_next[i] = beats[i] - {8'd0, rsp_result && rsp_code == RRES_DONE && rsp_slot == i[3:0]};
      if (drop_merge && drop_prev == i[3:0]) begin
        beats_next[i] = beats_next[i] + 9'd1;
      end
      if (park_merge && park_prev == i[3:0]) begin
        beats_next[i] = beats_next[i] + push_park_beats;
      end
      if (push_drop && !drop_merge && drop_slot == i[3:0]) begin
        beats_next[i] = 9'd1;
      end
      if (push_park && !park_merge && park_slot == i[3:0]) begin
        beats_next[i] = push_park_beats;
      end
    end
  end

  // SLOT UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      if (remove) begin
        valid[remove_slot] <= 1'b0;
      end
      if (push_drop && !drop_merge) begin
        valid[drop_slot] <= 1'b1;
      end
      if (push_park && !park_merge) begin
        valid[park_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (state[i] == Q_JOIN && entry_freed[entry[i]]) begin
        state[i] <= Q_WAIT;
      end else if (state[i] == Q_JOIN && entry_ready[entry[i]]) begin
        state[i] <= entry_error[entry[i]] ? Q_ERR : Q_MERGE;
      end else if (state[i] == Q_PARK && entry_freed[entry[i]]) begin
        state[i] <= Q_WAIT;
      end else if (state[i] == Q_VICTIM && victim_freed) begin
        state[i] <= Q_ALLOC;
      end
    end

    if (issue) begin
      state[pick_slot] <= Q_FLIGHT;
      resume[pick_slot] <= state[pick_slot];
    end

    if (xbr_result) begin
      case (xbr_code)
        XRES_JOIN:  state[xbr_slot] <= Q_JOIN;
        XRES_PARK:  state[xbr_slot] <= Q_PARK;
        XRES_VICTIM: state[xbr_slot] <= Q_VICTIM;
        default:    state[xbr_slot] <= Q_ALLOC;
      endcase
      entry[xbr_slot] <= xbr_entry;
    end

    if (rsp_result) begin
      case (rsp_code)
        RRES_DONE: begin
          state[rsp_slot] <= Q_WAIT;
          line[rsp_slot][5:0] <= line[rsp_slot][5:0] + 6'd1;
        end
        RRES_MISS: state[rsp_slot] <= Q_ALLOC;
        default:   state[rsp_slot] <= resume[rsp_slot];
      endcase
    end

    if (remove && !tail[remove_slot]) begin
      head[next[remove_slot]] <= 1'b1;
    end

    for (int i = 0; i < SLOTS; i++) begin
      beats[i] <= beats_next[i];
    end

    if (drop_merge) begin
      ends_burst[drop_prev] <= push_drop_last;
    end

    if (park_merge) begin
      ends_burst[park_prev] <= 1'b1;
    end

    if (push_drop && !drop_merge) begin
      id[drop_slot] <= rsp_id;
      line[drop_slot] <= push_drop_line;
      ends_burst[drop_slot] <= push_drop_last;
      bad[drop_slot] <= push_drop_bad;
      state[drop_slot] <= push_drop_state;
      head[drop_slot] <= !drop_link;
      tail[drop_slot] <= 1'b1;
      if (drop_link) begin
        next[drop_prev] <= drop_slot;
        tail[drop_prev] <= 1'b0;
      end
    end

    if (push_park && !park_merge) begin
      id[park_slot] <= head_id;
      line[park_slot] <= push_park_line;
      ends_burst[park_slot] <= 1'b1;
      bad[park_slot] <= push_park_bad;
      state[park_slot] <= Q_WAIT;
      tail[park_slot] <= 1'b1;
      if (park_after_drop && drop_merge) begin
        head[park_slot] <= 1'b0;
        next[drop_prev] <= park_slot;
        tail[drop_prev] <= 1'b0;
      end else if (park_after_drop) begin
        head[park_slot] <= 1'b0;
        next[drop_slot] <= park_slot;
        tail[drop_slot] <= 1'b0;
      end else begin
        head[park_slot] <= !park_link;
        if (park_link) begin
          next[park_prev] <= park_slot;
          tail[park_prev] <= 1'b0;
        end
      end
    end
  end

endmodule
