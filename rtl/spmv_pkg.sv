package spmv_pkg;

  // descriptor kinds
  localparam logic [3:0] KIND_RUN      = 4'd1;
  localparam logic [3:0] KIND_BLOCK    = 4'd2;
  localparam logic [3:0] KIND_ROWBLOCK = 4'd3;
  localparam logic [3:0] KIND_VLOAD    = 4'd4;
  localparam logic [3:0] KIND_FLUSH    = 4'd5;

  // sizes
  localparam int LANES        = 4;
  localparam int COLUMN_BITS  = 9;
  localparam int ROW_BITS     = 9;
  localparam int BEAT_BITS    = 7;
  localparam int ERROR_BITS   = 4;

  // element FIFO entries in every lane
  localparam int ELEMENT_FIFO_DEPTH = 24;

  // status error flags
  localparam int ERROR_RUN_RANGE  = 0;
  localparam int ERROR_RUN_ROW    = 1;
  localparam int ERROR_ROW_CHANGE = 2;
  localparam int ERROR_BAD_KIND   = 3;

endpackage
