// Core-clock side of the register ring: control, status, event counters and the error log.
module dca_ring_regs (
  input  logic        clk,
  input  logic        rst_n,

  // access from the ring side, held stable while request is high
  input  logic        request,           // already synchronized to clk
  input  logic        access_write,
  input  logic [2:0]  access_index,      // 0 to 6, 7 for an unknown address
  input  logic [16:0] access_data,       // only CONTROL takes the written value
  output logic        acknowledge,
  output logic [31:0] read_data,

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

  localparam logic [2:0] INDEX_CONTROL = 3'd0;
  localparam logic [2:0] INDEX_STATUS  = 3'd1;
  localparam logic [2:0] INDEX_HIT     = 3'd2;
  localparam logic [2:0] INDEX_MISS    = 3'd3;
  localparam logic [2:0] INDEX_SNOOP   = 3'd4;
  localparam logic [2:0] INDEX_WRITE   = 3'd5;
  localparam logic [2:0] INDEX_ERRLOG  = 3'd6;

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_ACCESS,
    HANDSHAKE_HOLD
  } handshake_state_t;

  handshake_state_t handshake_state;

  logic        command_write;
  logic [2:0]  command_index;
  logic [16:0] command_data;

  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] snoop_count;
  logic [31:0] write_count;
  logic        hit_event;
  logic        miss_event;
  logic        snoop_event;
  logic        write_event;

  logic        error_valid;
  logic [1:0]  error_channel;
  logic [3:0]  error_opcode;
  logic [5:0]  error_cqid;
  logic [7:0]  error_count;

  logic        access;
  logic        write_strobe;
  logic        write_control;
  logic        clear_hit;
  logic        clear_miss;
  logic        clear_snoop;
  logic        clear_write;
  logic        clear_errlog;
  logic [31:0] read_select;

  // HANDSHAKE
  // The state leaves reset in HOLD, so that a request still high from an
  // access that the reset cut short is not taken as a new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake_state <= HANDSHAKE_HOLD;
      acknowledge <= 1'b0;
    end else begin
      case (handshake_state)
        HANDSHAKE_IDLE: begin
          if (request) begin
            handshake_state <= HANDSHAKE_ACCESS;
          end
        end
        HANDSHAKE_ACCESS: begin
          handshake_state <= HANDSHAKE_HOLD;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request) begin
            handshake_state <= HANDSHAKE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // COMMAND CAPTURE
  // The ring side holds the command while its request is high, so taking it
  // in every such cycle is safe and keeps the enable straight from the
  // synchronizer.
  always_ff @(posedge clk) begin
    if (request) begin
      command_write <= access_write;
      command_index <= access_index;
      command_data <= access_data;
    end
  end

  assign access = handshake_state == HANDSHAKE_ACCESS;
  assign write_strobe = access && command_write;
  assign write_control = write_strobe && command_index == INDEX_CONTROL;
  assign clear_hit = write_strobe && command_index == INDEX_HIT;
  assign clear_miss = write_strobe && command_index == INDEX_MISS;
  assign clear_snoop = write_strobe && command_index == INDEX_SNOOP;
  assign clear_write = write_strobe && command_index == INDEX_WRITE;
  assign clear_errlog = write_strobe && command_index == INDEX_ERRLOG;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_timer <= 16'd16;
      counters_enable <= 1'b1;
    end else if (write_control) begin
      close_timer <= command_data[15:0];
      counters_enable <= command_data[16];
    end
  end

  // EVENT COUNTERS
  // A clearing write and an event in the same cycle leave the count at one.
  assign hit_event = ev_hit && counters_enable;
  assign miss_event = ev_miss && counters_enable;
  assign snoop_event = ev_snoop && counters_enable;
  assign write_event = ev_write && counters_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count <= '0;
      miss_count <= '0;
      snoop_count <= '0;
      write_count <= '0;
    end else begin
      hit_count <= clear_hit ? 32'(hit_event) : hit_count + 32'(hit_event);
      miss_count <= clear_miss ? 32'(miss_event) : miss_count + 32'(miss_event);
      snoop_count <= clear_snoop ? 32'(snoop_event) : snoop_count + 32'(snoop_event);
      write_count <= clear_write ? 32'(write_event) : write_count + 32'(write_event);
    end
  end

  // ERROR LOG
  // The log keeps the first unexpected message after a clear and counts
  // every one, saturating at 255. A message in the cycle of the clearing
  // write is the first of the new log.
  logic       err_valid;
  logic [8:0] error_sum;

  assign err_valid = err_count != 2'd0;
  assign error_sum = {1'b0, error_count} + {7'd0, err_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_channel <= 2'd0;
      error_opcode <= 4'd0;
      error_cqid <= 6'd0;
      error_count <= 8'd0;
    end else if (clear_errlog) begin
      error_valid <= err_valid;
      error_channel <= err_valid ? err_channel : 2'd0;
      error_opcode <= err_valid ? err_opcode : 4'd0;
      error_cqid <= err_valid ? err_cqid : 6'd0;
      error_count <= {6'd0, err_count};
    end else if (err_valid) begin
      error_valid <= 1'b1;
      if (!error_valid) begin
        error_channel <= err_channel;
        error_opcode <= err_opcode;
        error_cqid <= err_cqid;
      end
      error_count <= error_sum[8] ? 8'hff : error_sum[7:0];
    end
  end

  // READ DATA
  always_comb begin
    case (command_index)
      INDEX_CONTROL: read_select = {15'd0, counters_enable, close_timer};
      INDEX_STATUS:  read_select = {27'd0, &sweep_done, sweep_done};
      INDEX_HIT:     read_select = hit_count;
      INDEX_MISS:    read_select = miss_count;
      INDEX_SNOOP:   read_select = snoop_count;
      INDEX_WRITE:   read_select = write_count;
      INDEX_ERRLOG:  read_select = {error_count, 11'd0, error_cqid, error_opcode, error_channel, error_valid};
      default:       read_select = 32'd0;
    endcase
  end

  // The hold register has no reset. A core reset after the acknowledge must
  // not change the word that the ring side is about to take.
  always_ff @(posedge clk) begin
    if (access && !command_write) begin
      read_data <= read_select;
    end
  end

endmodule
