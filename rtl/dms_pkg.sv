// Home node common definitions

package dms_pkg;

  // sizes
  localparam int PORTS = 4;
  localparam int BANKS = 16;
  localparam int FLIT_BITS = 128;
  localparam int DATA_BITS = 64;
  localparam int ADDR_BITS = 12;
  localparam int ROW_BITS = 8;
  localparam int BANK_BITS = 4;
  localparam int STAMP_BITS = 16;
  localparam int PORT_BITS = 2;
  localparam int INGRESS_DEPTH = 64;
  localparam int EGRESS_DEPTH = 16;

  // request opcodes
  localparam logic [1:0] OP_EMPTY = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // flit fields
  localparam int FLIT_OP_LSB = 0;
  localparam int FLIT_LAST = 2;
  localparam int FLIT_STAMP_LSB = 16;
  localparam int FLIT_ADDR_LSB = 32;
  localparam int FLIT_DATA_LSB = 64;

  // priority order after reset: ranks 0 to 3 held by ports 0 to 3
  localparam logic [7:0] PRIORITY_DEFAULT = 8'hE4;

  // scan chains, each within one clock domain
  localparam int SCAN_CHAINS = 17;

  // window ordering between cycles: 1 per address, 0 for the whole cycle
  // A bench selects the whole-cycle rule with the define DMS_WHOLE_CYCLE_ORDER,
  // because it may not override the top's parameters.
`ifdef DMS_WHOLE_CYCLE_ORDER
  localparam bit ADDRESS_ORDER_DEFAULT = 1'b0;
`else
  localparam bit ADDRESS_ORDER_DEFAULT = 1'b1;
`endif

endpackage
