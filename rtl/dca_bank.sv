// Cache bank partition: tag pipeline, data array, fill and victim buffers.
module dca_bank
  import dca_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         req_valid,
  input  logic [3:0]   req_op,
  input  logic [5:0]   req_set,
  input  logic [31:0]  req_tag,
  input  logic [2:0]   req_snoop,
  input  logic [1:0]   req_state,
  input  logic         req_slot,
  input  logic [7:0]   req_ref,
  input  logic [511:0] req_fill_data,

  output logic         rsp_valid,
  output logic [3:0]   rsp_op,
  output logic [7:0]   rsp_ref,
  output logic [3:0]   rsp_status,
  output logic [1:0]   rsp_line_state,
  output logic         rsp_slot,
  output logic         rsp_victim_slot,
  output logic [39:0]  rsp_victim_addr,
  output logic         rsp_bogus,
  output logic [511:0] rsp_data,
  output logic         rsp_install,
  output logic         rsp_install_slot,
  output logic         rsp_tagbuf_free,
  output logic         rsp_ready
);

  localparam int WAY_W  = 34;          // tag and state of one way, bits 33:0 of its 64
  localparam int WORD_W = 4 * WAY_W;

  localparam logic [1:0] SOURCE_MACRO  = 2'd0;
  localparam logic [1:0] SOURCE_VICTIM = 2'd1;
  localparam logic [1:0] SOURCE_FILL   = 2'd2;

  // Chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // UNIT OUTPUTS
  logic                sweep_active;
  logic [5:0]          sweep_set;
  logic                sweep_done;

  logic                bypass_valid;
  logic [WORD_W-1:0]   bypass_word;
  logic                drain_valid;
  logic [5:0]          drain_set;
  logic [WORD_W-1:0]   drain_word;
  logic                entry_free;

  logic [1:0]          fill_match;
  logic [1:0]          fill_busy;
  logic [1:0]          fill_have_data;
  logic [1:0]          fill_granted;
  logic [1:0]          fill_go_invalid;
  logic [1:0][1:0]     fill_state;
  logic [1:0][5:0]     fill_set;
  logic [1:0][1:0]     fill_way;
  logic [1:0][511:0]   fill_data;

  logic [1:0]          victim_match;
  logic [1:0]          victim_valid;
  logic [1:0]          victim_snooped;
  logic [1:0][39:0]    victim_line;
  logic [1:0][511:0]   victim_data;

  logic [1:0]          victim_way;

  // REQUEST REGISTER (TRD)
  logic        trd_valid;
  logic [3:0]  trd_op;
  logic [5:0]  trd_set;
  logic [31:0] trd_tag;
  logic [2:0]  trd_snoop;
  logic [1:0]  trd_state;
  logic        trd_slot;
  logic [7:0]  trd_ref;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trd_valid <= 1'b0;
    end else begin
      trd_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    trd_op    <= req_op;
    trd_set   <= req_set;
    trd_tag   <= req_tag;
    trd_snoop <= req_snoop;
    trd_state <= req_state;
    trd_slot  <= req_slot;
    trd_ref   <= req_ref;
  end

  // TAG READ
  // Fill operations read the set of their slot, because their tag write is a
  // read-modify-write of that whole set word.
  logic       trd_fill_op;
  logic       trd_lookup;
  logic [5:0] trd_lookup_set;

  assign trd_fill_op    = (trd_op == BANK_FILL_DATA) || (trd_op == BANK_FILL_GO) || (trd_op == BANK_FILL_GOI);
  assign trd_lookup     = trd_valid && (trd_op != BANK_VICTIM_PULL) && (trd_op != BANK_VICTIM_DROP);
  assign trd_lookup_set = trd_fill_op ? fill_set[trd_slot] : trd_set;

  // TAG MACRO
  logic         drain_enable;
  logic         tag_enable;
  logic         tag_write;
  logic [5:0]   tag_address;
  logic [255:0] tag_write_data;
  logic [255:0] tag_read_data;

  assign drain_enable = !trd_lookup && !sweep_active;
  assign tag_enable   = sweep_active || trd_lookup || drain_valid;
  assign tag_write    = sweep_active || drain_valid;

  always_comb begin
    tag_address = trd_lookup_set;
    if (sweep_active) begin
      tag_address = sweep_set;
    end else if (drain_valid) begin
      tag_address = drain_set;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_tag_write
    assign tag_write_data[64*w +: 64] = {30'd0, drain_word[WAY_W*w +: WAY_W] & {WAY_W{!sweep_active}}};
  end

  dca_sram_tag u_tag_sram (
    .clk          (clk),
    .chip_enable  (tag_enable),
    .write_enable (tag_write),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data)
  );

  dca_bank_tag_sweep u_tag_sweep (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (sweep_active),
    .set    (sweep_set),
    .done   (sweep_done)
  );

  // COMPARE STAGE REGISTER (TCM)
  logic        tcm_valid;
  logic [3:0]  tcm_op;
  logic [5:0]  tcm_set;
  logic [31:0] tcm_tag;
  logic [2:0]  tcm_snoop;
  logic [1:0]  tcm_state;
  logic        tcm_slot;
  logic [7:0]  tcm_ref;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tcm_valid <= 1'b0;
    end else begin
      tcm_valid <= trd_valid;
    end
  end

  always_ff @(posedge clk) begin
    tcm_op    <= trd_op;
    tcm_set   <= trd_lookup_set;
    tcm_tag   <= trd_tag;
    tcm_snoop <= trd_snoop;
    tcm_state <= trd_state;
    tcm_slot  <= trd_slot;
    tcm_ref   <= trd_ref;
  end

  // TAG COMPARE
  logic [WORD_W-1:0] tcm_word;
  logic [WORD_W-1:0] tag_read_word;
  logic [3:0][1:0]   way_state;
  logic [3:0][31:0]  way_tag;
  logic [3:0]        way_hit;
  logic [3:0]        way_invalid;
  logic [3:0]        way_pending;
  logic              hit;
  logic [1:0]        hit_way;
  logic [1:0]        hit_state;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign tag_read_word[WAY_W*w +: WAY_W] = tag_read_data[64*w +: WAY_W];
    assign way_tag[w]     = tcm_word[WAY_W*w +: 32];
    assign way_state[w]   = tcm_word[WAY_W*w + 32 +: 2];
    assign way_invalid[w] = (way_state[w] == LINE_I);
    assign way_pending[w] = (way_state[w] == LINE_P);
    assign way_hit[w]     = (way_state[w] == LINE_S || way_state[w] == LINE_E) && (way_tag[w] == tcm_tag);
  end

  assign tcm_word  = bypass_valid ? bypass_word : tag_read_word;
  assign hit       = |way_hit;
  assign hit_way   = {way_hit[2] || way_hit[3], way_hit[1] || way_hit[3]};
  assign hit_state = way_state[hit_way];

  // OPERATION DECODE
  logic op_read;
  logic op_alloc;
  logic op_snoop;
  logic op_inval;
  logic op_fill_data;
  logic op_fill_go;
  logic op_fill_goi;
  logic op_victim_pull;
  logic op_victim_drop;

  assign op_read        = tcm_valid && (tcm_op == BANK_READ);
  assign op_alloc       = tcm_valid && (tcm_op == BANK_ALLOC);
  assign op_snoop       = tcm_valid && (tcm_op == BANK_SNOOP);
  assign op_inval       = tcm_valid && (tcm_op == BANK_INVAL);
  assign op_fill_data   = tcm_valid && (tcm_op == BANK_FILL_DATA);
  assign op_fill_go     = tcm_valid && (tcm_op == BANK_FILL_GO);
  assign op_fill_goi    = tcm_valid && (tcm_op == BANK_FILL_GOI);
  assign op_victim_pull = tcm_valid && (tcm_op == BANK_VICTIM_PULL);
  assign op_victim_drop = tcm_valid && (tcm_op == BANK_VICTIM_DROP);

  // FILL COMPLETION
  // The second of FILL_DATA and FILL_GO installs the line. Its data-macro
  // write falls in its own data read stage, which no lookup uses, and every
  // later lookup reads the data macros after that write.
  logic       install;
  logic [1:0] install_state;
  logic       goi_data;

  assign install       = (op_fill_data && fill_granted[tcm_slot] && !fill_go_invalid[tcm_slot]) || (op_fill_go && fill_have_data[tcm_slot]);
  assign install_state = op_fill_go ? tcm_state : fill_state[tcm_slot];
  assign goi_data      = (tcm_state == LINE_I) || fill_go_invalid[tcm_slot];

  // ALLOCATION
  // A way is pending only while a fill slot holds it, so with two fill slots
  // at least two ways of every set can always be replaced.
  logic alloc_miss;
  logic alloc_ok;
  logic alloc_evict;
  logic evict_needed;
  logic fill_free_found;
  logic fill_free_slot;
  logic victim_free_found;
  logic victim_free_slot;

  assign fill_free_found   = !(&fill_busy);
  assign fill_free_slot    = fill_busy[0];
  assign victim_free_found = !(&victim_valid);
  assign victim_free_slot  = victim_valid[0];

  assign evict_needed = !(|way_invalid);
  assign alloc_miss   = op_alloc && !hit;
  assign alloc_ok     = alloc_miss && fill_free_found && (victim_free_found || !evict_needed);
  assign alloc_evict  = alloc_ok && evict_needed;

  // SNOOP AND INVALIDATION
  logic       snoop_invalidate;
  logic       snoop_share;
  logic       snoop_tag;
  logic       snoop_victim;
  logic       snoop_fill;
  logic       inval_victim;
  logic       inval_tag;
  logic       victim_hit_slot;
  logic       fill_hit_slot;
  logic [1:0] snoop_next_state;

  assign snoop_invalidate = (tcm_snoop == SNP_INV);
  assign snoop_share      = (tcm_snoop == SNP_DATA);
  assign victim_hit_slot  = victim_match[1];
  assign fill_hit_slot    = fill_match[1];

  assign snoop_tag    = op_snoop && hit;
  assign snoop_victim = op_snoop && !hit && (|victim_match);
  assign snoop_fill   = op_snoop && !hit && !(|victim_match) && (|fill_match);
  assign inval_victim = op_inval && (|victim_match);
  assign inval_tag    = op_inval && !(|victim_match) && hit;

  always_comb begin
    snoop_next_state = hit_state;
    if (snoop_invalidate) begin
      snoop_next_state = LINE_I;
    end else if (snoop_share && (hit_state == LINE_E)) begin
      snoop_next_state = LINE_S;
    end
  end

  // TAG WORD UPDATE
  // Every credited operation pushes its set word, changed or not, so that
  // each credit comes back with exactly one drained entry.
  logic              modify;
  logic [1:0]        modify_way;
  logic [1:0]        modify_state;
  logic              modify_tag;
  logic [WORD_W-1:0] new_word;
  logic              push;

  always_comb begin
    modify       = 1'b0;
    modify_way   = hit_way;
    modify_state = LINE_I;
    modify_tag   = 1'b0;
    if (alloc_ok) begin
      modify       = 1'b1;
      modify_way   = victim_way;
      modify_state = LINE_P;
      modify_tag   = 1'b1;
    end else if (snoop_tag) begin
      modify       = 1'b1;
      modify_state = snoop_next_state;
    end else if (inval_tag) begin
      modify       = 1'b1;
    end else if (install) begin
      modify       = 1'b1;
      modify_way   = fill_way[tcm_slot];
      modify_state = install_state;
    end else if (op_fill_goi) begin
      modify       = 1'b1;
      modify_way   = fill_way[tcm_slot];
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_new_way
    logic way_selected;

    assign way_selected = modify && (modify_way == w);
    assign new_word[WAY_W*w +: 32]     = (way_selected && modify_tag) ? tcm_tag : way_tag[w];
    assign new_word[WAY_W*w + 32 +: 2] = way_selected ? modify_state : way_state[w];
  end

  assign push = op_alloc || op_snoop || op_inval || op_fill_goi || install;

  dca_bank_tag_buffer #(
    .WORD_W (WORD_W)
  ) u_tag_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_set     (tcm_set),
    .push_word    (new_word),
    .lookup       (trd_lookup),
    .lookup_set   (trd_lookup_set),
    .bypass_valid (bypass_valid),
    .bypass_word  (bypass_word),
    .drain_enable (drain_enable),
    .drain_valid  (drain_valid),
    .drain_set    (drain_set),
    .drain_word   (drain_word),
    .entry_free   (entry_free)
  );

  // REPLACEMENT
  logic       replace_update;
  logic [1:0] replace_way;

  assign replace_update = ((op_read || op_alloc) && hit) || alloc_ok;
  assign replace_way    = hit ? hit_way : victim_way;

  dca_bank_replace u_replace (
    .clk          (clk),
    .clear        (sweep_active),
    .clear_set    (sweep_set),
    .set          (tcm_set),
    .way_invalid  (way_invalid),
    .way_pending  (way_pending),
    .victim_way   (victim_way),
    .update       (replace_update),
    .update_way   (replace_way)
  );

  // FILL AND VICTIM BUFFERS
  dca_bank_fill_buffer u_fill_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .data_load        (req_valid && (req_op == BANK_FILL_DATA)),
    .data_slot        (req_slot),
    .data_in          (req_fill_data),
    .allocate         (alloc_ok),
    .allocate_slot    (fill_free_slot),
    .allocate_set     (tcm_set),
    .allocate_way     (victim_way),
    .allocate_tag     (tcm_tag),
    .event_slot       (tcm_slot),
    .mark_data        (op_fill_data),
    .mark_go          (op_fill_go),
    .go_state         (tcm_state),
    .retire           (install || op_fill_goi),
    .snoop_hit        (snoop_fill),
    .snoop_slot       (fill_hit_slot),
    .snoop_invalidate (snoop_invalidate),
    .snoop_share      (snoop_share),
    .lookup_tag       (tcm_tag),
    .lookup_set       (tcm_set),
    .match            (fill_match),
    .busy             (fill_busy),
    .have_data        (fill_have_data),
    .granted          (fill_granted),
    .go_invalid       (fill_go_invalid),
    .state            (fill_state),
    .set              (fill_set),
    .way              (fill_way),
    .data             (fill_data)
  );

  logic       capture_valid;
  logic       capture_slot;

  dca_bank_victim_buffer u_victim_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .allocate      (alloc_evict),
    .allocate_slot (victim_free_slot),
    .allocate_tag  (way_tag[victim_way]),
    .allocate_set  (tcm_set),
    .snoop_hit     (snoop_victim),
    .snoop_slot    (victim_hit_slot),
    .retire        (op_victim_pull || op_victim_drop),
    .retire_slot   (tcm_slot),
    .capture       (capture_valid),
    .capture_slot  (capture_slot),
    .capture_data  (rsp_data),
    .lookup_tag    (tcm_tag),
    .lookup_set    (tcm_set),
    .match         (victim_match),
    .valid         (victim_valid),
    .snooped       (victim_snooped),
    .line_address  (victim_line),
    .data          (victim_data)
  );

  // RESPONSE FIELDS
  logic [3:0] status;
  logic [1:0] line_state;
  logic       response_slot;
  logic       data_read;
  logic       data_load;
  logic [1:0] data_source;

  always_comb begin
    case (tcm_op)
      BANK_READ:        status = hit ? BST_HIT : BST_MISS;
      BANK_ALLOC:       status = hit ? BST_HIT : (alloc_ok ? (evict_needed ? BST_ALLOC_EVICT : BST_ALLOC) : BST_RETRY);
      BANK_SNOOP:       status = hit ? BST_HIT : ((|victim_match) ? BST_VICTIM_HIT : ((|fill_match) ? BST_FILL_HIT : BST_MISS));
      BANK_INVAL:       status = (|victim_match) ? BST_VICTIM_HIT : (hit ? BST_HIT : BST_MISS);
      BANK_FILL_GOI:    status = goi_data ? BST_DATA : BST_OK;
      BANK_VICTIM_PULL: status = BST_DATA;
      default:          status = BST_OK;
    endcase
  end

  always_comb begin
    line_state = LINE_I;
    if (hit && (op_read || op_alloc || op_snoop || inval_tag)) begin
      line_state = hit_state;
    end else if (snoop_fill) begin
      line_state = fill_state[fill_hit_slot];
    end
  end

  always_comb begin
    response_slot = tcm_slot;
    if (alloc_ok) begin
      response_slot = fill_free_slot;
    end else if (snoop_victim || inval_victim) begin
      response_slot = victim_hit_slot;
    end else if (snoop_fill) begin
      response_slot = fill_hit_slot;
    end
  end

  assign data_read = ((op_read || op_alloc) && hit) || alloc_evict;

  always_comb begin
    data_source = SOURCE_MACRO;
    if (op_victim_pull) begin
      data_source = SOURCE_VICTIM;
    end else if (op_fill_goi) begin
      data_source = SOURCE_FILL;
    end
  end

  assign data_load = data_read || op_victim_pull || (op_fill_goi && goi_data);

  // DATA READ STAGE REGISTER (DRD)
  logic       drd_valid;
  logic [3:0] drd_op;
  logic [7:0] drd_ref;
  logic [3:0] drd_status;
  logic [1:0] drd_line_state;
  logic       drd_slot;
  logic       drd_victim_slot;
  logic       drd_bogus;
  logic       drd_install;
  logic       drd_data_read;
  logic       drd_data_write;
  logic [7:0] drd_address;
  logic       drd_load;
  logic [1:0] drd_source;
  logic       drd_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drd_valid <= 1'b0;
    end else begin
      drd_valid <= tcm_valid;
    end
  end

  always_ff @(posedge clk) begin
    drd_op          <= tcm_op;
    drd_ref         <= tcm_ref;
    drd_status      <= status;
    drd_line_state  <= line_state;
    drd_slot        <= response_slot;
    drd_victim_slot <= victim_free_slot;
    drd_bogus       <= op_victim_pull && victim_snooped[tcm_slot];
    drd_install     <= install;
    drd_data_read   <= data_read;
    drd_data_write  <= install;
    drd_address     <= {tcm_set, install ? fill_way[tcm_slot] : replace_way};
    drd_load        <= data_load;
    drd_source      <= data_source;
    drd_capture     <= alloc_evict;
  end

  // DATA ARRAY AND OUTPUT REGISTER (DOUT)
  logic       dout_valid;
  logic [3:0] dout_op;
  logic [7:0] dout_ref;
  logic [3:0] dout_status;
  logic [1:0] dout_line_state;
  logic       dout_slot;
  logic       dout_victim_slot;
  logic       dout_bogus;
  logic       dout_install;
  logic       dout_load;
  logic [1:0] dout_source;
  logic       dout_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
    end else begin
      dout_valid <= drd_valid;
    end
  end

  always_ff @(posedge clk) begin
    dout_op          <= drd_op;
    dout_ref         <= drd_ref;
    dout_status      <= drd_status;
    dout_line_state  <= drd_line_state;
    dout_slot        <= drd_slot;
    dout_victim_slot <= drd_victim_slot;
    dout_bogus       <= drd_bogus;
    dout_install     <= drd_install;
    dout_load        <= drd_load;
    dout_source      <= drd_source;
    dout_capture     <= drd_capture;
  end

  // The install write reuses the data-slot select, since the slot it names is
  // the one being installed.
  dca_bank_data_array u_data_array (
    .clk           (clk),
    .scan_en       (scan_en),
    .macro_enable  (drd_valid && (drd_data_read || drd_data_write)),
    .macro_write   (drd_valid && drd_data_write),
    .macro_address (drd_address),
    .write_slot    (drd_slot),
    .fill_data     (fill_data),
    .load          (dout_valid && dout_load),
    .source        (dout_source),
    .source_slot   (dout_slot),
    .victim_data   (victim_data),
    .out_data      (rsp_data)
  );

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid        <= 1'b0;
      rsp_op           <= 4'd0;
      rsp_ref          <= 8'd0;
      rsp_status       <= 4'd0;
      rsp_line_state   <= 2'd0;
      rsp_slot         <= 1'b0;
      rsp_victim_slot  <= 1'b0;
      rsp_victim_addr  <= 40'd0;
      rsp_bogus        <= 1'b0;
      rsp_install      <= 1'b0;
      rsp_install_slot <= 1'b0;
    end else begin
      rsp_valid   <= dout_valid;
      rsp_install <= dout_valid && dout_install;
      if (dout_valid) begin
        rsp_op           <= dout_op;
        rsp_ref          <= dout_ref;
        rsp_status       <= dout_status;
        rsp_line_state   <= dout_line_state;
        rsp_slot         <= dout_slot;
        rsp_victim_slot  <= dout_victim_slot;
        rsp_bogus        <= dout_bogus;
        rsp_install_slot <= dout_slot;
      end
      if (dout_valid && dout_capture) begin
        rsp_victim_addr <= victim_line[dout_victim_slot];
      end
    end
  end

  // VICTIM CAPTURE
  // Victim data reaches its slot from the output register one cycle after the
  // read, which keeps each data macro's output on its own lane register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= dout_valid && dout_capture;
    end
  end

  always_ff @(posedge clk) begin
    capture_slot <= dout_victim_slot;
  end

  assign rsp_tagbuf_free = entry_free;
  assign rsp_ready       = sweep_done;

endmodule
