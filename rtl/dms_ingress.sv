// Ingress port and request FIFO

module dms_ingress
  import dms_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                  lclk,
  input  logic                  lclk_reset,
  input  logic                  port_open,
  input  logic                  req_valid,
  input  logic [FLIT_BITS-1:0]  req_flit,
  output logic                  req_ready,
  input  logic                  cclk,
  input  logic                  cclk_reset,
  output logic                  out_valid,
  output logic [1:0]            out_opcode,
  output logic                  out_last,
  output logic [STAMP_BITS-1:0] out_stamp,
  output logic [ADDR_BITS-1:0]  out_addr,
  output logic [DATA_BITS-1:0]  out_data,
  input  logic                  out_take
);

  localparam int POINTER_BITS = $clog2(INGRESS_DEPTH) + 1;
  localparam int INDEX_BITS = POINTER_BITS - 1;
  localparam int HEAD_BITS = 2 + 1 + STAMP_BITS + ADDR_BITS;
  localparam int ENTRY_BITS = HEAD_BITS + DATA_BITS;
  localparam int QUEUE_DEPTH = 3;

  // The ready register is seen by the sender one cycle late, and an accepted
  // flit spends one more cycle in the port register, so three places must be
  // free when ready is raised.
  localparam int READY_LIMIT = INGRESS_DEPTH - 3;

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // pack the fields that the window uses
  function automatic logic [ENTRY_BITS-1:0] pack_flit(input logic [FLIT_BITS-1:0] flit);
    return {flit[FLIT_DATA_LSB +: DATA_BITS],
            flit[FLIT_ADDR_LSB +: ADDR_BITS],
            flit[FLIT_STAMP_LSB +: STAMP_BITS],
            flit[FLIT_LAST],
            flit[FLIT_OP_LSB +: 2]};
  endfunction

  // ---------------------------------------------------------------- lclk side

  // synchronise the read pointer
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_lclk;

  dms_sync #(.WIDTH(POINTER_BITS)) u_sync_read (
    .clk   (lclk),
    .reset (lclk_reset),
    .d     (read_gray),
    .q     (read_gray_lclk)
  );

  // count the occupied places
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] used_lclk;

  assign used_lclk = write_pointer - gray_to_binary(read_gray_lclk);

  // port register
  logic                  ready_register;
  logic                  port_valid;
  logic [ENTRY_BITS-1:0] port_entry;
  logic                  accept;

  assign req_ready = ready_register & port_open;
  assign accept = req_valid & req_ready;

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      ready_register <= 1'b0;
      port_valid <= 1'b0;
      port_entry <= '0;
    end else begin
      ready_register <= used_lclk <= POINTER_BITS'(READY_LIMIT);
      port_valid <= accept;
      if (accept) begin
        port_entry <= pack_flit(req_flit);
      end
    end
  end

  // write the port register into the FIFO
  logic [POINTER_BITS-1:0] write_next;

  assign write_next = write_pointer + POINTER_BITS'(port_valid);

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // check that ready leaves room for every accepted flit
  always_ff @(posedge lclk) begin
    if (!lclk_reset && port_valid) begin
      assert (used_lclk < POINTER_BITS'(INGRESS_DEPTH))
        else $error("ingress %0d written while full", PORT);
    end
  end

  // lay the stored fields out as a request flit
  logic [FLIT_BITS-1:0] write_flit;

  assign write_flit = {port_entry[HEAD_BITS +: DATA_BITS],
                       {(FLIT_DATA_LSB - FLIT_ADDR_LSB - ADDR_BITS){1'b0}},
                       port_entry[3 +: STAMP_BITS + ADDR_BITS],
                       {(FLIT_STAMP_LSB - FLIT_LAST - 1){1'b0}},
                       port_entry[2:0]};

  // FIFO macros, low and high halves of the flit
  logic                  read_issue;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FLIT_BITS-1:0]  read_flit;

  dms_fifo_ram u_ram_low (
    .wclk         (lclk),
    .write_enable (port_valid),
    .write_addr   (write_pointer[INDEX_BITS-1:0]),
    .write_data   (write_flit[63:0]),
    .rclk         (cclk),
    .read_enable  (read_issue),
    .read_addr    (read_pointer[INDEX_BITS-1:0]),
    .read_data    (read_flit[63:0])
  );

  dms_fifo_ram u_ram_high (
    .wclk         (lclk),
    .write_enable (port_valid),
    .write_addr   (write_pointer[INDEX_BITS-1:0]),
    .write_data   (write_flit[127:64]),
    .rclk         (cclk),
    .read_enable  (read_issue),
    .read_addr    (read_pointer[INDEX_BITS-1:0]),
    .read_data    (read_flit[127:64])
  );

  // ---------------------------------------------------------------- cclk side

  // synchronise the write pointer
  logic [POINTER_BITS-1:0] write_gray_cclk;

  dms_sync #(.WIDTH(POINTER_BITS)) u_sync_write (
    .clk   (cclk),
    .reset (cclk_reset),
    .d     (write_gray),
    .q     (write_gray_cclk)
  );

  // Read data leave the macro a cycle after the read, so reads run ahead into
  // a queue of the output register and two skid entries. The queue has room
  // for every read in flight, so a read never waits for out_take.
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue_entry;
  logic [QUEUE_DEPTH-1:0]                 queue_valid;
  logic [QUEUE_DEPTH-1:0]                 kept_valid;
  logic [QUEUE_DEPTH-1:0]                 arrival_place;
  logic                                   read_pending;
  logic                                   fifo_filled;
  logic                                   queue_pop;

  assign fifo_filled = gray_to_binary(write_gray_cclk) != read_pointer;
  assign read_issue = fifo_filled & ~queue_valid[2] & ~(queue_valid[1] & read_pending);

  // find the first free entry after the take
  assign queue_pop = out_take & queue_valid[0];
  assign kept_valid = queue_pop ? {1'b0, queue_valid[QUEUE_DEPTH-1:1]} : queue_valid;
  assign arrival_place = {QUEUE_DEPTH{read_pending}} & ~kept_valid & {kept_valid[QUEUE_DEPTH-2:0], 1'b1};

  // advance the read pointer
  logic [POINTER_BITS-1:0] read_next;

  assign read_next = read_pointer + 1'b1;

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  // shift on take, append the arriving read data
  logic [ENTRY_BITS-1:0] arrival_entry;

  assign arrival_entry = pack_flit(read_flit);

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      queue_valid <= '0;
      queue_entry <= '0;
    end else begin
      queue_valid <= kept_valid | arrival_place;
      for (int index = 0; index < QUEUE_DEPTH - 1; index++) begin
        if (arrival_place[index]) begin
          queue_entry[index] <= arrival_entry;
        end else if (queue_pop) begin
          queue_entry[index] <= queue_entry[index+1];
        end
      end
      if (arrival_place[QUEUE_DEPTH-1]) begin
        queue_entry[QUEUE_DEPTH-1] <= arrival_entry;
      end
    end
  end

  // decoded flit at the head of the queue
  assign out_valid = queue_valid[0];
  assign out_opcode = queue_entry[0][1:0];
  assign out_last = queue_entry[0][2];
  assign out_stamp = queue_entry[0][3 +: STAMP_BITS];
  assign out_addr = queue_entry[0][3 + STAMP_BITS +: ADDR_BITS];
  assign out_data = queue_entry[0][HEAD_BITS +: DATA_BITS];

  // reserved flit fields are neither stored nor read
  logic unused_reserved;

  assign unused_reserved = ^{req_flit[FLIT_STAMP_LSB-1:FLIT_LAST+1],
                             req_flit[FLIT_DATA_LSB-1:FLIT_ADDR_LSB+ADDR_BITS],
                             read_flit[FLIT_STAMP_LSB-1:FLIT_LAST+1],
                             read_flit[FLIT_DATA_LSB-1:FLIT_ADDR_LSB+ADDR_BITS]};

endmodule
