// Reply builder

module dms_reply
  import dms_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                             cclk,
  input  logic                             cclk_reset,
  input  logic [PORTS-1:0]                 return_valid,
  input  logic [PORTS-1:0][PORTS-1:0]      return_mask,
  input  logic [PORTS-1:0][ADDR_BITS-1:0]  return_addr,
  input  logic [PORTS-1:0][STAMP_BITS-1:0] return_cycle,
  input  logic [PORTS-1:0][DATA_BITS-1:0]  return_data,
  output logic                             reply_valid,
  output logic [FLIT_BITS-1:0]             reply_flit
);

  // find the return slot that carries this port
  logic [PORTS-1:0]       select;
  logic [ADDR_BITS-1:0]   select_addr;
  logic [STAMP_BITS-1:0]  select_cycle;
  logic [DATA_BITS-1:0]   select_data;

  for (genvar slot = 0; slot < PORTS; slot++) begin : g_slot
    assign select[slot] = return_valid[slot] & return_mask[slot][PORT];
  end

  always_comb begin
    select_addr = '0;
    select_cycle = '0;
    select_data = '0;
    for (int slot = 0; slot < PORTS; slot++) begin
      select_addr = select_addr | ({ADDR_BITS{select[slot]}} & return_addr[slot]);
      select_cycle = select_cycle | ({STAMP_BITS{select[slot]}} & return_cycle[slot]);
      select_data = select_data | ({DATA_BITS{select[slot]}} & return_data[slot]);
    end
  end

  // reply register, cycle 6
  logic                  reply_pending;
  logic [ADDR_BITS-1:0]  reply_addr;
  logic [STAMP_BITS-1:0] reply_cycle;
  logic [DATA_BITS-1:0]  reply_data;

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      reply_pending <= 1'b0;
      reply_addr <= '0;
      reply_cycle <= '0;
      reply_data <= '0;
    end else begin
      reply_pending <= |select;
      if (|select) begin
        reply_addr <= select_addr;
        reply_cycle <= select_cycle;
        reply_data <= select_data;
      end
    end
  end

  // form the reply flit
  assign reply_flit = {reply_data,
                       {(FLIT_DATA_LSB - FLIT_ADDR_LSB - ADDR_BITS){1'b0}},
                       reply_addr,
                       reply_cycle,
                       {(FLIT_STAMP_LSB - FLIT_OP_LSB - 2){1'b0}},
                       OP_READ};

  assign reply_valid = reply_pending;

  // check that one slot at most replies to this port
  always_ff @(posedge cclk) begin
    if (!cclk_reset) begin
      assert ((select & (select - 1'b1)) == '0)
        else $error("port %0d is in the masks of return slots %b", PORT, select);
    end
  end

endmodule
