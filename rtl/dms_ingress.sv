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
  // a ring of three entries that has room for every read in flight, and a read
  // never waits for out_take. The take moves only the head pointer and the
  // count, so that the late take from the window drives few loads.
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue_entry;
  logic [QUEUE_DEPTH-1:0]                 queue_head;
  logic [QUEUE_DEPTH-1:0]                 queue_tail;
  logic [1:0]                             queue_count;
  logic [1:0]                             count_next;
  logic                                   head_valid;
  logic                                   read_pending;
  logic                                   fifo_filled;
  logic                                   queue_pop;

  assign fifo_filled = gray_to_binary(write_gray_cclk) != read_pointer;
  assign read_issue = fifo_filled && (queue_count + 2'(read_pending) < 2'(QUEUE_DEPTH));
  assign queue_pop = out_take & head_valid;
  assign count_next = queue_count + 2'(read_pending) - 2'(queue_pop);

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

  // write the arriving read data at the tail, move the head on take
  logic [ENTRY_BITS-1:0] arrival_entry;

  assign arrival_entry = pack_flit(read_flit);

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      queue_entry <= '0;
      queue_head <= QUEUE_DEPTH'(1);
      queue_tail <= QUEUE_DEPTH'(1);
      queue_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (read_pending) begin
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
          if (queue_tail[index]) begin
            queue_entry[index] <= arrival_entry;
          end
        end
        queue_tail <= {queue_tail[QUEUE_DEPTH-2:0], queue_tail[QUEUE_DEPTH-1]};
      end
      if (queue_pop) begin
        queue_head <= {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
      end
      queue_count <= count_next;
      head_valid <= count_next != 2'd0;
    end
  end

  // decoded flit at the head, through a one-hot AND-OR of the entries
  logic [ENTRY_BITS-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      head_entry = head_entry | ({ENTRY_BITS{queue_head[index]}} & queue_entry[index]);
    end
  end

  assign out_valid = head_valid;
  assign out_opcode = head_entry[1:0];
  assign out_last = head_entry[2];
  assign out_stamp = head_entry[3 +: STAMP_BITS];
  assign out_addr = head_entry[3 + STAMP_BITS +: ADDR_BITS];
  assign out_data = head_entry[HEAD_BITS +: DATA_BITS];

  // reserved flit fields are neither stored nor read
  logic unused_reserved;

  assign unused_reserved = ^{req_flit[FLIT_STAMP_LSB-1:FLIT_LAST+1],
                             req_flit[FLIT_DATA_LSB-1:FLIT_ADDR_LSB+ADDR_BITS],
                             read_flit[FLIT_STAMP_LSB-1:FLIT_LAST+1],
                             read_flit[FLIT_DATA_LSB-1:FLIT_ADDR_LSB+ADDR_BITS]};

endmodule
