// APB register file and counters

module dms_apb
  import dms_pkg::*;
(
  input  logic        pclk,
  input  logic        pclk_reset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        cclk,
  input  logic        cclk_reset,
  input  logic        cclk_running,
  input  logic        lclk_running,
  output logic [7:0]  priority_order,
  output logic        order_valid,
  input  logic [2:0]  event_reads_issued,
  input  logic [2:0]  event_writes_issued,
  input  logic [2:0]  event_reads_merged,
  input  logic [2:0]  event_writes_dropped,
  input  logic [2:0]  event_stamp_mismatch,
  input  logic        event_split,
  input  logic [1:0]  event_cycles_closed,
  input  logic [2:0]  event_bad_opcode
);

  localparam int COUNTERS = 8;
  localparam logic [31:0] ID_VALUE = 32'h444D_5301;

  // register indices, address bits [5:2]
  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_PRIORITY = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_SNAPSHOT = 4'd3;
  localparam logic [3:0] INDEX_FIRST_COUNTER = 4'd4;
  localparam logic [3:0] INDEX_LAST_COUNTER = 4'd11;

  // snapshot handshake states
  localparam logic [1:0] SNAPSHOT_IDLE = 2'd0;
  localparam logic [1:0] SNAPSHOT_ARM = 2'd1;
  localparam logic [1:0] SNAPSHOT_REQUEST = 2'd2;
  localparam logic [1:0] SNAPSHOT_RELEASE = 2'd3;

  function automatic logic is_permutation(input logic [7:0] order);
    logic [3:0] ports_seen;
    ports_seen = '0;
    for (int rank = 0; rank < PORTS; rank++) begin
      ports_seen[order[2*rank +: 2]] = 1'b1;
    end
    return &ports_seen;
  endfunction

  // ---------------------------------------------------------------- crossings

  logic order_request;
  logic snapshot_request;
  logic order_ack;
  logic snapshot_ack;

  logic [1:0] request_cclk;
  logic       order_request_cclk;
  logic       snapshot_request_cclk;

  dms_sync #(.WIDTH(2)) u_sync_request (
    .clk   (cclk),
    .reset (cclk_reset),
    .d     ({snapshot_request, order_request}),
    .q     (request_cclk)
  );

  assign {snapshot_request_cclk, order_request_cclk} = request_cclk;

  logic [3:0] cclk_state_pclk;
  logic       order_ack_pclk;
  logic       order_valid_pclk;
  logic       snapshot_ack_pclk;
  logic       cclk_running_pclk;
  logic       lclk_running_pclk;

  dms_sync #(.WIDTH(4)) u_sync_cclk_state (
    .clk   (pclk),
    .reset (pclk_reset),
    .d     ({cclk_running, snapshot_ack, order_valid, order_ack}),
    .q     (cclk_state_pclk)
  );

  assign {cclk_running_pclk, snapshot_ack_pclk, order_valid_pclk, order_ack_pclk} = cclk_state_pclk;

  dms_sync #(.WIDTH(1)) u_sync_lclk_state (
    .clk   (pclk),
    .reset (pclk_reset),
    .d     (lclk_running),
    .q     (lclk_running_pclk)
  );

  // ---------------------------------------------------------------- pclk side

  // decode the transfer
  logic       setup_phase;
  logic       access_phase;
  logic       transfer_ready;
  logic       transfer_done;
  logic [3:0] index;
  logic       mapped;
  logic       order_legal;
  logic       write_priority;
  logic       write_snapshot;

  assign setup_phase = psel & ~penable;
  assign access_phase = psel & penable;
  assign transfer_done = access_phase & transfer_ready;
  assign index = paddr[5:2];
  assign mapped = (paddr[11:6] == '0) && (index <= INDEX_LAST_COUNTER);
  assign order_legal = is_permutation(pwdata[7:0]);
  assign write_priority = transfer_done & pwrite & mapped & (index == INDEX_PRIORITY) & order_legal;
  assign write_snapshot = transfer_done & pwrite & mapped & (index == INDEX_SNAPSHOT) & pwdata[0];

  // byte lanes and upper write data are not decoded
  logic unused_bits;

  assign unused_bits = ^{paddr[1:0], pwdata[31:8]};

  // PRIORITY register
  logic [7:0] priority_register;

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      priority_register <= PRIORITY_DEFAULT;
    end else if (write_priority) begin
      priority_register <= pwdata[7:0];
    end
  end

  // The order is sent after every PRIORITY write, after a pclk reset, and
  // whenever the cclk shadow is invalid. A four-phase handshake holds
  // order_data steady from the rise of order_request until order_ack is seen.
  logic       order_pending;
  logic [7:0] order_data;
  logic       order_start;

  assign order_start = order_pending & ~order_request & ~order_ack_pclk;

  // order_data changes only after order_request has been low for a whole pclk
  // cycle, so the cclk side never loads it while it moves. The reset therefore
  // waits one cycle when it finds a request raised.
  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      order_pending <= 1'b1;
      order_request <= 1'b0;
      if (~order_request) begin
        order_data <= PRIORITY_DEFAULT;
      end
    end else begin
      if (write_priority) begin
        order_pending <= 1'b1;
      end else if (order_start) begin
        order_pending <= 1'b0;
      end else if (~order_valid_pclk & ~order_request & ~order_ack_pclk) begin
        order_pending <= 1'b1;
      end

      if (order_start) begin
        order_request <= 1'b1;
        order_data <= priority_register;
      end else if (order_ack_pclk) begin
        order_request <= 1'b0;
      end
    end
  end

  // snapshot handshake
  logic [1:0]                  snapshot_state;
  logic [COUNTERS-1:0][31:0]   counter_hold;
  logic [COUNTERS-1:0][31:0]   snapshot;

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      snapshot_state <= SNAPSHOT_IDLE;
      snapshot_request <= 1'b0;
      snapshot <= '0;
    end else begin
      case (snapshot_state)
        SNAPSHOT_IDLE: begin
          if (write_snapshot) begin
            snapshot_state <= SNAPSHOT_ARM;
          end
        end
        SNAPSHOT_ARM: begin
          if (~snapshot_ack_pclk) begin
            snapshot_state <= SNAPSHOT_REQUEST;
            snapshot_request <= 1'b1;
          end
        end
        SNAPSHOT_REQUEST: begin
          if (snapshot_ack_pclk) begin
            snapshot_state <= SNAPSHOT_RELEASE;
            snapshot_request <= 1'b0;
            snapshot <= counter_hold;
          end
        end
        default: begin
          if (~snapshot_ack_pclk) begin
            snapshot_state <= SNAPSHOT_IDLE;
          end
        end
      endcase
    end
  end

  // read data and error, registered in the setup phase
  logic [31:0] read_value;
  logic [31:0] status;
  logic        transfer_error;

  assign status = {28'd0,
                   snapshot_state != SNAPSHOT_IDLE,
                   lclk_running_pclk,
                   cclk_running_pclk,
                   order_valid_pclk & ~order_pending & ~order_request & ~order_ack_pclk};

  always_comb begin
    read_value = '0;
    case (index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_PRIORITY: read_value = {24'd0, priority_register};
      INDEX_STATUS: read_value = status;
      INDEX_SNAPSHOT: read_value = '0;
      default: begin
        if (index >= INDEX_FIRST_COUNTER && index <= INDEX_LAST_COUNTER) begin
          read_value = snapshot[index - INDEX_FIRST_COUNTER];
        end
      end
    endcase
  end

  assign transfer_error = ~mapped | (pwrite & (index == INDEX_PRIORITY) & ~order_legal);

  // A transfer that reaches its access phase in reset waits with pready low.
  // The first edge out of reset forms its read data and error, and it
  // completes on the next edge.
  logic [31:0] read_register;
  logic        error_register;
  logic        ready_register;

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      read_register <= '0;
      error_register <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      ready_register <= 1'b1;
      if (setup_phase | (access_phase & ~ready_register)) begin
        read_register <= (mapped & ~pwrite) ? read_value : '0;
        error_register <= transfer_error;
      end else if (access_phase) begin
        error_register <= 1'b0;
      end
    end
  end

  // Gate ready with the reset itself, which rises one edge before it clears
  // ready_register, so that no transfer completes on that edge.
  assign transfer_ready = ready_register & ~pclk_reset;

  assign prdata = read_register;
  assign pslverr = error_register;
  assign pready = transfer_ready;

  // ---------------------------------------------------------------- cclk side

  // load the shadow on a new order request
  logic [7:0] order_shadow;

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      order_ack <= 1'b0;
      order_valid <= 1'b0;
      order_shadow <= PRIORITY_DEFAULT;
    end else begin
      order_ack <= order_request_cclk;
      if (order_request_cclk & ~order_ack) begin
        order_shadow <= order_data;
        order_valid <= 1'b1;
      end
    end
  end

  assign priority_order = order_shadow;

  // register the events
  logic [COUNTERS-1:0][2:0] event_count;

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      event_count <= '0;
    end else begin
      event_count[0] <= event_reads_issued;
      event_count[1] <= event_writes_issued;
      event_count[2] <= event_reads_merged;
      event_count[3] <= event_writes_dropped;
      event_count[4] <= event_stamp_mismatch;
      event_count[5] <= {2'd0, event_split};
      event_count[6] <= {1'd0, event_cycles_closed};
      event_count[7] <= event_bad_opcode;
    end
  end

  // count, and hold a copy for the snapshot
  logic [COUNTERS-1:0][31:0] counter;

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      counter <= '0;
      counter_hold <= '0;
      snapshot_ack <= 1'b0;
    end else begin
      for (int number = 0; number < COUNTERS; number++) begin
        counter[number] <= counter[number] + 32'(event_count[number]);
      end
      snapshot_ack <= snapshot_request_cclk;
      if (snapshot_request_cclk & ~snapshot_ack) begin
        counter_hold <= counter;
      end
    end
  end

endmodule
