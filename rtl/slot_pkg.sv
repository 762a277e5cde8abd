package slot_pkg;

  // slot kinds, also used for decoded descriptors
  localparam logic [2:0] SLOT_GROUP    = 3'd0;
  localparam logic [2:0] SLOT_CLOSE    = 3'd1;
  localparam logic [2:0] SLOT_DISCARD  = 3'd2;
  localparam logic [2:0] SLOT_ALIGN    = 3'd3;
  localparam logic [2:0] SLOT_WRITE    = 3'd4;
  localparam logic [2:0] SLOT_FLUSH    = 3'd5;
  localparam logic [2:0] SLOT_ROWBLOCK = 3'd6;
  localparam logic [2:0] SLOT_ERROR    = 3'd7;

  // one decoded descriptor, expanded into slots by the run expander. Discard and
  // error entries carry their error flags in row[3:0].
  typedef struct packed {
    logic [2:0] kind;
    logic [8:0] column;
    logic [8:0] remaining;
    logic [8:0] row;
    logic       row_end;
    logic       slice;
  } decoded_t;

  // one slot of the issue order
  typedef struct packed {
    logic [2:0] kind;
    logic [8:0] column;
    logic [3:0] mask;
    logic [8:0] row;
    logic       last;
    logic       slice;
  } slot_t;

  localparam int DECODED_BITS = 32;
  localparam int SLOT_BITS    = 27;

endpackage
