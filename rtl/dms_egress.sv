// Egress reply FIFO

module dms_egress
  import dms_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 cclk,
  input  logic                 cclk_reset,
  input  logic                 wr_valid,
  input  logic [FLIT_BITS-1:0] wr_flit,
  output logic [4:0]           read_count,
  input  logic                 lclk,
  input  logic                 lclk_reset,
  input  logic                 port_open,
  output logic                 rsp_valid,
  output logic [FLIT_BITS-1:0] rsp_flit,
  input  logic                 rsp_ready
);

  localparam int POINTER_BITS = $clog2(EGRESS_DEPTH) + 1;
  localparam int INDEX_BITS = POINTER_BITS - 1;
  localparam int ENTRY_BITS = STAMP_BITS + ADDR_BITS + DATA_BITS;

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------- cclk side

  // synchronise the read pointer
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_cclk;

  dms_sync #(.WIDTH(POINTER_BITS)) u_sync_read (
    .clk   (cclk),
    .reset (cclk_reset),
    .d     (read_gray),
    .q     (read_gray_cclk)
  );

  assign read_count = gray_to_binary(read_gray_cclk);

  // Only the stamp, address and data of a reply are stored. The other fields
  // of a reply flit are constant and are formed again at the output.
  logic [ENTRY_BITS-1:0] write_entry;

  assign write_entry = {wr_flit[FLIT_DATA_LSB +: DATA_BITS],
                        wr_flit[FLIT_ADDR_LSB +: ADDR_BITS],
                        wr_flit[FLIT_STAMP_LSB +: STAMP_BITS]};

  // write the reply and advance the write pointer
  logic [EGRESS_DEPTH-1:0][ENTRY_BITS-1:0] storage;
  logic [POINTER_BITS-1:0]                 write_pointer;
  logic [POINTER_BITS-1:0]                 write_gray;
  logic [POINTER_BITS-1:0]                 write_next;

  assign write_next = write_pointer + 1'b1;

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
      storage <= '0;
    end else if (wr_valid) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
      storage[write_pointer[INDEX_BITS-1:0]] <= write_entry;
    end
  end

  // ---------------------------------------------------------------- lclk side

  // synchronise the write pointer
  logic [POINTER_BITS-1:0] write_gray_lclk;

  dms_sync #(.WIDTH(POINTER_BITS)) u_sync_write (
    .clk   (lclk),
    .reset (lclk_reset),
    .d     (write_gray),
    .q     (write_gray_lclk)
  );

  // output register, loaded when empty or taken
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_next;
  logic                    output_valid;
  logic [ENTRY_BITS-1:0]   output_entry;
  logic                    fifo_filled;
  logic                    output_load;

  // read the oldest entry through a one-hot AND-OR
  logic [INDEX_BITS-1:0] read_index;
  logic [ENTRY_BITS-1:0] read_entry;

  assign read_index = read_pointer[INDEX_BITS-1:0];

  always_comb begin
    read_entry = '0;
    for (int index = 0; index < EGRESS_DEPTH; index++) begin
      read_entry = read_entry | ({ENTRY_BITS{read_index == INDEX_BITS'(index)}} & storage[index]);
    end
  end

  assign rsp_valid = output_valid & port_open;
  assign fifo_filled = gray_to_binary(write_gray_lclk) != read_pointer;
  assign output_load = fifo_filled & (~output_valid | (rsp_valid & rsp_ready));
  assign read_next = read_pointer + 1'b1;

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      output_valid <= 1'b0;
      output_entry <= '0;
    end else begin
      if (output_load) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
        output_entry <= read_entry;
        output_valid <= 1'b1;
      end else if (rsp_valid & rsp_ready) begin
        output_valid <= 1'b0;
      end
    end
  end

  // form the reply flit
  assign rsp_flit = {output_entry[STAMP_BITS + ADDR_BITS +: DATA_BITS],
                     {(FLIT_DATA_LSB - FLIT_ADDR_LSB - ADDR_BITS){1'b0}},
                     output_entry[0 +: ADDR_BITS + STAMP_BITS],
                     {(FLIT_STAMP_LSB - FLIT_OP_LSB - 2){1'b0}},
                     OP_READ};

  // check that the scheduler never writes a full FIFO, and the reply layout
  logic [POINTER_BITS-1:0] used_cclk;

  assign used_cclk = write_pointer - read_count;

  always_ff @(posedge cclk) begin
    if (!cclk_reset && wr_valid) begin
      assert (used_cclk < POINTER_BITS'(EGRESS_DEPTH))
        else $error("egress %0d written while full", PORT);
      assert (wr_flit[FLIT_OP_LSB +: 2] == OP_READ
              && wr_flit[FLIT_STAMP_LSB-1:FLIT_OP_LSB+2] == '0
              && wr_flit[FLIT_DATA_LSB-1:FLIT_ADDR_LSB+ADDR_BITS] == '0)
        else $error("egress %0d written with a flit that is not a reply", PORT);
    end
  end

endmodule
