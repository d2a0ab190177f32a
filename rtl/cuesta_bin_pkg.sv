// Bin operation codes

package cuesta_bin_pkg;

  typedef enum logic [1:0] {
    BIN_UPDATE  = 2'd0,
    BIN_READ    = 2'd1,
    BIN_PRELOAD = 2'd2,
    BIN_CLEAR   = 2'd3
  } bin_op_t;

endpackage
