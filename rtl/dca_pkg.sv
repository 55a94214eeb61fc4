// Shared widths, CXL.cache encodings and the top-to-bank operation codes.
package dca_pkg;

  // ADDRESS SPLIT
  localparam int ADDR_W      = 46;
  localparam int LINE_W      = 40;   // line address, byte address [45:6]
  localparam int TAG_W       = 32;   // byte address [45:14]
  localparam int SET_W       = 6;    // byte address [13:8]
  localparam int DATA_W      = 512;
  localparam int STRB_W      = 64;
  localparam int ID_W        = 6;
  localparam int CQID_W      = 6;
  localparam int UQID_W      = 12;
  localparam int BANKS       = 4;
  localparam int WAYS        = 4;
  localparam int SETS        = 64;
  localparam int REF_W       = 8;

  // D2H REQUEST OPCODES
  localparam logic [4:0] D2H_RDSHARED    = 5'b00011;
  localparam logic [4:0] D2H_RDOWN       = 5'b00010;
  localparam logic [4:0] D2H_RDOWNNODATA = 5'b00101;
  localparam logic [4:0] D2H_CLEANEVICT  = 5'b01001;
  localparam logic [4:0] D2H_DIRTYEVICT  = 5'b01010;

  // D2H RESPONSE OPCODES
  localparam logic [4:0] RSP_IHITI  = 5'b00100;
  localparam logic [4:0] RSP_VHITV  = 5'b00110;
  localparam logic [4:0] RSP_IHITSE = 5'b00101;
  localparam logic [4:0] RSP_SHITSE = 5'b00001;
  localparam logic [4:0] RSP_IFWDM  = 5'b01111;
  localparam logic [4:0] RSP_VFWDV  = 5'b10110;

  // H2D SNOOP OPCODES
  localparam logic [2:0] SNP_DATA = 3'b001;
  localparam logic [2:0] SNP_INV  = 3'b010;
  localparam logic [2:0] SNP_CUR  = 3'b011;

  // H2D RESPONSE OPCODES AND GO STATES
  localparam logic [3:0] H2D_GO                = 4'b0100;
  localparam logic [3:0] H2D_GO_WRITEPULL      = 4'b0101;
  localparam logic [3:0] H2D_GO_WRITEPULL_DROP = 4'b1000;
  localparam logic [3:0] GO_I   = 4'b0011;
  localparam logic [3:0] GO_S   = 4'b0001;
  localparam logic [3:0] GO_E   = 4'b0010;
  localparam logic [3:0] GO_M   = 4'b0110;
  localparam logic [3:0] GO_ERR = 4'b0100;

  // AXI RESPONSES
  localparam logic [1:0] AXI_OKAY   = 2'b00;
  localparam logic [1:0] AXI_SLVERR = 2'b10;

  // LINE STATES IN THE TAG WORD
  localparam logic [1:0] LINE_I = 2'd0;
  localparam logic [1:0] LINE_S = 2'd1;
  localparam logic [1:0] LINE_E = 2'd2;
  localparam logic [1:0] LINE_P = 2'd3;

  // BANK OPERATIONS
  localparam logic [3:0] BANK_READ        = 4'd0;
  localparam logic [3:0] BANK_ALLOC       = 4'd1;
  localparam logic [3:0] BANK_SNOOP       = 4'd2;
  localparam logic [3:0] BANK_INVAL       = 4'd3;
  localparam logic [3:0] BANK_FILL_DATA   = 4'd4;
  localparam logic [3:0] BANK_FILL_GO     = 4'd5;
  localparam logic [3:0] BANK_FILL_GOI    = 4'd6;
  localparam logic [3:0] BANK_VICTIM_PULL = 4'd7;
  localparam logic [3:0] BANK_VICTIM_DROP = 4'd8;

  // BANK RESPONSE STATUS
  localparam logic [3:0] BST_OK          = 4'd0;
  localparam logic [3:0] BST_HIT         = 4'd1;
  localparam logic [3:0] BST_MISS        = 4'd2;
  localparam logic [3:0] BST_RETRY       = 4'd3;
  localparam logic [3:0] BST_ALLOC       = 4'd4;
  localparam logic [3:0] BST_ALLOC_EVICT = 4'd5;
  localparam logic [3:0] BST_VICTIM_HIT  = 4'd6;
  localparam logic [3:0] BST_FILL_HIT    = 4'd7;
  localparam logic [3:0] BST_DATA        = 4'd8;

  // Bank number hashed from line-address bits [13:6] so that power-of-two strides spread over all banks.
  function automatic logic [1:0] bank_of(input logic [LINE_W-1:0] line);
    return line[1:0] ^ line[3:2] ^ line[5:4] ^ line[7:6];
  endfunction

endpackage
