// Operation codes of the two issue lanes inside the top level.
package dca_top_pkg;

  // NIC LANE OPERATIONS
  localparam logic [2:0] NOP_NONE  = 3'd0;
  localparam logic [2:0] NOP_READ  = 3'd1;   // tag lookup of one beat
  localparam logic [2:0] NOP_ALLOC = 3'd2;   // allocating lookup of a missed read
  localparam logic [2:0] NOP_MREAD = 3'd3;   // read return from an entry's merge word
  localparam logic [2:0] NOP_ERR   = 3'd4;   // read return with SLVERR, no data
  localparam logic [2:0] NOP_WBEAT = 3'd5;   // write beat into a merge entry

  // HOST LANE OPERATIONS
  localparam logic [3:0] HOP_NONE      = 4'd0;
  localparam logic [3:0] HOP_SNOOP     = 4'd1;
  localparam logic [3:0] HOP_FILL_DATA = 4'd2;
  localparam logic [3:0] HOP_FILL_GO   = 4'd3;
  localparam logic [3:0] HOP_FILL_GOI  = 4'd4;
  localparam logic [3:0] HOP_VPULL     = 4'd5;
  localparam logic [3:0] HOP_VDROP     = 4'd6;
  localparam logic [3:0] HOP_INVAL     = 4'd7;
  localparam logic [3:0] HOP_MPULL     = 4'd8;   // DirtyEvict data from the merge words
  localparam logic [3:0] HOP_FWD       = 4'd9;   // forwarded data for a parked snoop
  localparam logic [3:0] HOP_BUBBLE    = 4'd10;  // keeps a bank free for its tag write buffer
  localparam logic [3:0] HOP_TABLE     = 4'd11;  // H2D response that only updates the table
  localparam logic [3:0] HOP_OWNDATA   = 4'd12;  // RdOwn data merged under the inverted mask

  // H2D MESSAGE CLASSES
  localparam logic [2:0] CLS_UNEXPECTED = 3'd0;
  localparam logic [2:0] CLS_TABLE      = 3'd1;
  localparam logic [2:0] CLS_FILL_GO    = 3'd2;
  localparam logic [2:0] CLS_VPULL      = 3'd3;
  localparam logic [2:0] CLS_VDROP      = 3'd4;
  localparam logic [2:0] CLS_FILL_DATA  = 3'd5;
  localparam logic [2:0] CLS_OWNDATA    = 3'd6;
  localparam logic [2:0] CLS_DISCARD    = 3'd7;   // data for a request answered GO-Err after it came

  // REPLAY SLOT STATES
  localparam logic [2:0] Q_WAIT   = 3'd0;   // next beat needs a lookup
  localparam logic [2:0] Q_ALLOC  = 3'd1;   // next beat needs an allocating lookup
  localparam logic [2:0] Q_JOIN   = 3'd2;   // waits for the fill of its entry
  localparam logic [2:0] Q_PARK   = 3'd3;   // waits for its entry to be freed
  localparam logic [2:0] Q_MERGE  = 3'd4;   // returns from the entry's merge word
  localparam logic [2:0] Q_ERR    = 3'd5;   // returns SLVERR after GO-Err
  localparam logic [2:0] Q_FLIGHT = 3'd6;   // operation in the pipeline
  localparam logic [2:0] Q_VICTIM = 3'd7;   // line waits in a victim slot; retries when one frees

  // ALLOCATING LOOKUP RESULTS AT THE CROSSBAR STAGE
  localparam logic [1:0] XRES_JOIN  = 2'd0;
  localparam logic [1:0] XRES_PARK  = 2'd1;
  localparam logic [1:0] XRES_RETRY = 2'd2;
  localparam logic [1:0] XRES_VICTIM = 2'd3;

  // READ RETURN RESULTS AT THE RESPONSE STAGE
  localparam logic [1:0] RRES_DONE  = 2'd0;
  localparam logic [1:0] RRES_MISS  = 2'd1;
  localparam logic [1:0] RRES_AGAIN = 2'd2;

endpackage
