// Register ring node: forwards ring frames and answers those addressed to it from the core-clock registers.
module dca_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        ev_hit,
  input  logic        ev_miss,
  input  logic        ev_snoop,
  input  logic        ev_write,
  input  logic [1:0]  err_count,         // unexpected messages logged in this cycle
  input  logic [1:0]  err_channel,
  input  logic [3:0]  err_opcode,
  input  logic [5:0]  err_cqid,
  input  logic [3:0]  sweep_done,

  output logic [15:0] close_timer,
  output logic        counters_enable
);

  // HEADER FIELDS
  localparam int WRITE_BIT     = 23;
  localparam int RESPONSE_BIT  = 22;
  localparam int NOT_READY_BIT = 21;
  localparam int ERROR_BIT     = 20;

  localparam int LAST = 5;  // last stage before ring_out

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_LOAD,
    RING_REQUEST,
    RING_DRAIN
  } ring_state_t;

  ring_state_t   ring_state;

  logic          data_phase;     // the word captured last was a header
  logic [LAST:1] stage_valid;
  logic          input_header;   // the input stage holds a header
  logic [LAST:2] stage_take;     // header of a frame addressed to this node
  logic [LAST:2] stage_started;  // its access was started
  logic [31:0]   stage_data [1:LAST];
  logic [7:0]    hop;

  logic          take;
  logic          start;
  logic          request;
  logic          request_sync;
  logic          acknowledge;
  logic          acknowledge_sync;
  logic          core_ready;     // rst_n as seen on ring_clk
  logic          access_write;
  logic [2:0]    access_index;
  logic [16:0]   access_data;
  logic [31:0]   read_data;

  logic          frame_ok;
  logic          unknown_address;
  logic [31:0]   answer_header;
  logic          answer_pending; // ring_out holds this node's answer header
  logic [31:0]   answer_word;

  // CROSSINGS
  dca_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  dca_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  dca_sync u_reset_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_ready)
  );

  // INPUT AND FORWARDING STAGES
  // The frame phase has no reset and follows ring_in during ring_rst_n too,
  // so that a data word in the first cycle after the release is never taken
  // for a header. The 8-cycle frame spacing puts an idle word into every
  // reset, which settles it.
  always_ff @(posedge ring_clk) begin
    data_phase <= ring_in_valid && !data_phase;
  end

  assign hop = stage_data[1][31:24];
  assign take = stage_valid[1] && input_header && !stage_data[1][RESPONSE_BIT] && hop == 8'd0;
  assign start = take && ring_state == RING_IDLE;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:1], ring_in_valid && (!data_phase || stage_valid[1])};
    end
  end

  always_ff @(posedge ring_clk) begin
    input_header <= !data_phase;
    stage_take <= {stage_take[LAST-1:2], take};
    stage_started <= {stage_started[LAST-1:2], start};
    stage_data[1] <= ring_in_data;
    if (input_header && !stage_data[1][RESPONSE_BIT] && hop != 8'd0) begin
      stage_data[2] <= {hop - 8'd1, stage_data[1][23:0]};
    end else begin
      stage_data[2] <= stage_data[1];
    end
    for (int stage = 3; stage <= LAST; stage++) begin
      stage_data[stage] <= stage_data[stage-1];
    end
  end

  // ACCESS HANDSHAKE
  // The request rises in the cycle after the data word is captured, and the
  // acknowledge is back through its synchronizer three cycles later, just in
  // time for the answer header. A core reset seen while the request is up
  // withdraws it, because the core side leaves reset waiting for the request
  // to fall. Address and data change only in RING_IDLE and RING_LOAD.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_DRAIN;
      request <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (start) begin
            ring_state <= RING_LOAD;
          end
        end
        RING_LOAD: begin
          ring_state <= RING_REQUEST;
          request <= 1'b1;
        end
        RING_REQUEST: begin
          if (acknowledge_sync || !core_ready) begin
            ring_state <= RING_DRAIN;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      access_write <= stage_data[1][WRITE_BIT];
      access_index <= stage_data[1][15:3] == 13'd0 ? stage_data[1][2:0] : 3'd7;
    end
    if (ring_state == RING_LOAD) begin
      access_data <= stage_data[1][16:0];
    end
  end

  dca_ring_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request_sync),
    .access_write    (access_write),
    .access_index    (access_index),
    .access_data     (access_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .ev_hit          (ev_hit),
    .ev_miss         (ev_miss),
    .ev_snoop        (ev_snoop),
    .ev_write        (ev_write),
    .err_count       (err_count),
    .err_channel     (err_channel),
    .err_opcode      (err_opcode),
    .err_cqid        (err_cqid),
    .sweep_done      (sweep_done),
    .close_timer     (close_timer),
    .counters_enable (counters_enable)
  );

  // ANSWER
  // An access is good only if its acknowledge arrives while the core is seen
  // out of reset. Every other outcome, and a frame that finds the previous
  // access still draining, is answered not_ready.
  assign frame_ok = stage_started[LAST] && ring_state == RING_REQUEST && acknowledge_sync && core_ready;
  assign unknown_address = stage_data[LAST][15:3] != 13'd0 || stage_data[LAST][2:0] == 3'd7;

  always_comb begin
    answer_header = {8'd0, stage_data[LAST][WRITE_BIT], 7'd0, stage_data[LAST][15:0]};
    answer_header[RESPONSE_BIT] = 1'b1;
    answer_header[NOT_READY_BIT] = !frame_ok;
    answer_header[ERROR_BIT] = unknown_address;
  end

  // The answer word has no reset and is loaded only by a taken read.
  always_ff @(posedge ring_clk) begin
    if (stage_valid[LAST] && stage_take[LAST] && !stage_data[LAST][WRITE_BIT]) begin
      answer_word <= frame_ok ? read_data : 32'd0;
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
      answer_pending <= 1'b0;
    end else begin
      ring_out_valid <= stage_valid[LAST];
      answer_pending <= stage_valid[LAST] && stage_take[LAST];
      if (!stage_valid[LAST]) begin
        ring_out_data <= 32'd0;
      end else if (stage_take[LAST]) begin
        ring_out_data <= answer_header;
      end else if (answer_pending && !ring_out_data[WRITE_BIT]) begin
        ring_out_data <= answer_word;
      end else begin
        ring_out_data <= stage_data[LAST];
      end
    end
  end

endmodule
