// Request window

module dms_window
  import dms_pkg::*;
#(
  parameter int ENTRIES = 48,
  parameter bit ADDRESS_ORDER = 1'b0
) (
  input  logic                              cclk,
  input  logic                              cclk_reset,

  // ingress
  input  logic [PORTS-1:0]                  in_valid,
  input  logic [PORTS-1:0][1:0]             in_opcode,
  input  logic [PORTS-1:0]                  in_last,
  input  logic [PORTS-1:0][STAMP_BITS-1:0]  in_stamp,
  input  logic [PORTS-1:0][ADDR_BITS-1:0]   in_addr,
  input  logic [PORTS-1:0][DATA_BITS-1:0]   in_data,
  output logic [PORTS-1:0]                  in_take,

  // priority shadow
  input  logic [7:0]                        priority_order,
  input  logic                              order_valid,

  // entries
  output logic [ENTRIES-1:0][ADDR_BITS-1:0] entry_addr,
  output logic [ENTRIES-1:0]                entry_read_ready,
  output logic [ENTRIES-1:0]                entry_write_ready,
  output logic [ENTRIES-1:0]                entry_speculative,
  output logic [ENTRIES-1:0]                entry_oldest_read,
  output logic [ENTRIES-1:0]                entry_oldest_write,
  output logic [ENTRIES-1:0][PORTS-1:0]     entry_reply_mask,
  output logic [ENTRIES-1:0][1:0]           entry_tag,
  output logic [ENTRIES-1:0][DATA_BITS-1:0] entry_wdata,
  output logic [STAMP_BITS-1:0]             oldest_cycle,

  // grants
  input  logic [ENTRIES-1:0]                grant_read,
  input  logic [ENTRIES-1:0]                grant_write,
  input  logic [PORTS-1:0][PORTS-1:0]       grant_mask,

  // events
  output logic [2:0]                        event_reads_merged,
  output logic [2:0]                        event_writes_dropped,
  output logic [2:0]                        event_stamp_mismatch,
  output logic [2:0]                        event_bad_opcode,
  output logic                              event_split,
  output logic [1:0]                        event_cycles_closed
);

  localparam int POOL = ENTRIES / PORTS;
  localparam int LATER_LIMIT = ENTRIES / 3;
  localparam int COUNT_BITS = 7;
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  localparam logic [1:0] START_WAIT = 2'd0;
  localparam logic [1:0] START_LOAD = 2'd1;
  localparam logic [1:0] START_RUN = 2'd2;

  // entry state
  logic [ENTRIES-1:0]                entry_valid_q;
  logic [ENTRIES-1:0]                entry_sealed_q;
  logic [ENTRIES-1:0][1:0]           entry_tag_q;
  logic [ENTRIES-1:0][ADDR_BITS-1:0] entry_addr_q;
  logic [ENTRIES-1:0][PORTS-1:0]     entry_reply_q;
  logic [ENTRIES-1:0]                entry_wpend_q;
  logic [ENTRIES-1:0][1:0]           entry_writer_q;
  logic [ENTRIES-1:0][DATA_BITS-1:0] entry_wdata_q;
  logic [ENTRIES-1:0]                entry_data_late;
  logic [ENTRIES-1:0][1:0]           entry_data_port;
  logic [PORTS-1:0][DATA_BITS-1:0]   late_data;
  logic [ENTRIES-1:0]                older_write_pending;
  logic [ENTRIES-1:0]                older_read_pending;

  // cycle and port counts
  logic [1:0]                        start_state;
  logic [STAMP_BITS-1:0]             oldest_q;
  logic [PORTS-1:0][STAMP_BITS-1:0]  port_count;
  logic [PORTS-1:0][STAMP_BITS-1:0]  port_offset;
  logic [PORTS-1:0][STAMP_BITS-1:0]  done_offset;
  logic [PORTS-1:0][4:0]             port_at_level;
  logic [PORTS-1:0][2:0]             done_level;
  logic [3:1][COUNT_BITS-1:0]        later_sum;
  logic [3:0][7:0]                   order_table;
  logic [3:0]                        order_latched;

  // barrier and closure flags
  logic                              seal_apply;
  logic                              no_sealed_q;
  logic                              next_read_clear_q;
  logic                              next_write_clear_q;
  logic                              finish_q;
  logic [2:0]                        closed_level_q;
  logic                              shift_q;

  // allocation candidates
  logic [2:0]                        rotate;
  logic [PORTS-1:0][ENTRIES-1:0]     cand_onehot;
  logic [PORTS-1:0]                  cand_valid;

  // stage 3 registers
  logic [PORTS-1:0]                  s3_valid;
  logic [PORTS-1:0]                  s3_read;
  logic [PORTS-1:0]                  s3_write;
  logic [PORTS-1:0]                  s3_last;
  logic [PORTS-1:0][1:0]             s3_tag;
  logic [PORTS-1:0][3:1]             s3_later;
  logic [PORTS-1:0][ADDR_BITS-1:0]   s3_addr;
  logic [PORTS-1:0][DATA_BITS-1:0]   s3_data;
  logic [PORTS-1:0][ENTRIES-1:0]     s3_target;
  logic [PORTS-1:0]                  s3_allocator;
  logic [PORTS-1:0][ENTRIES-1:0]     s3_alloc;
  logic [PORTS-1:0][PORTS-1:0]       s3_group;
  logic [PORTS-1:0][PORTS-1:0]       s3_same;
  logic [PORTS-1:0][PORTS-1:0]       s3_beats;
  logic [PORTS-1:0]                  s3_mismatch;
  logic [PORTS-1:0]                  s3_bad_opcode;

  // cycle position and closure
  logic [1:0]                        oldest_tag;
  logic                              running;
  logic [3:0]                        closed;
  logic [2:0]                        closed_level;
  logic                              shift;

  assign oldest_tag = oldest_q[1:0];
  assign running = start_state == START_RUN;
  assign shift = finish_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      closed[k] = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (done_level[p] <= 3'(k)) begin
          closed[k] = 1'b0;
        end
      end
    end
    closed_level = 3'(closed[0]) + 3'(closed[1]) + 3'(closed[2]) + 3'(closed[3]);
  end

  // place each entry relative to cycle A
  logic [ENTRIES-1:0][1:0] entry_slot;
  logic [ENTRIES-1:0]      entry_closed;
  logic [ENTRIES-1:0]      entry_oldest;
  logic [ENTRIES-1:0]      entry_reading;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_slot[e] = entry_tag_q[e] - oldest_tag;
      entry_closed[e] = closed[entry_slot[e]];
      entry_oldest[e] = entry_valid_q[e] & (entry_slot[e] == 2'd0);
      entry_reading[e] = |entry_reply_q[e];
    end
  end

  // flag ready accesses
  // A read waits for its cycle to close, so that every port reading the
  // address has joined the entry before its one bank read. Continuation
  // writes also wait for the sealed entries, so that they cannot overtake a
  // sealed access of the same address that waits for credit.
  logic [ENTRIES-1:0] read_ready_d;
  logic [ENTRIES-1:0] write_ready_d;
  logic [ENTRIES-1:0] speculative_d;
  logic [ENTRIES-1:0] read_ready_q;
  logic [ENTRIES-1:0] write_ready_q;
  logic [ENTRIES-1:0] speculative_q;
  logic [ENTRIES-1:0] granted_last;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_addr[e] = entry_addr_q[e];
      entry_reply_mask[e] = entry_reply_q[e];
      entry_tag[e] = entry_tag_q[e];
      entry_wdata[e] = entry_wdata_q[e];
      entry_oldest_read[e] = entry_oldest[e] & entry_reading[e];
      entry_oldest_write[e] = entry_oldest[e] & entry_wpend_q[e];
      read_ready_d[e] = 1'b0;
      write_ready_d[e] = 1'b0;
      speculative_d[e] = 1'b0;
      if (entry_valid_q[e] & entry_reading[e]) begin
        if (entry_slot[e] == 2'd0) begin
          read_ready_d[e] = entry_sealed_q[e] | (closed[0] & no_sealed_q);
        end
        if ((entry_slot[e] == 2'd1) & ADDRESS_ORDER) begin
          read_ready_d[e] = closed[1] & no_sealed_q & ~older_write_pending[e];
        end
        if ((entry_slot[e] == 2'd1) & ~ADDRESS_ORDER) begin
          read_ready_d[e] = closed[1];
          speculative_d[e] = ~next_read_clear_q;
        end
      end
      if (entry_valid_q[e] & entry_wpend_q[e] & ~entry_reading[e] & ~entry_data_late[e]) begin
        if (entry_slot[e] == 2'd0) begin
          write_ready_d[e] = entry_sealed_q[e] | (closed[0] & no_sealed_q);
        end
        if ((entry_slot[e] == 2'd1) & ADDRESS_ORDER) begin
          write_ready_d[e] = closed[1] & no_sealed_q & ~older_write_pending[e] & ~older_read_pending[e];
        end
        if ((entry_slot[e] == 2'd1) & ~ADDRESS_ORDER) begin
          write_ready_d[e] = closed[1];
          speculative_d[e] = ~next_write_clear_q;
        end
      end
    end
  end

  // register the ready flags
  // The flags describe the entries one clock earlier, so an access granted in
  // the last clock is masked until its own update shows.
  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      read_ready_q <= '0;
      write_ready_q <= '0;
      speculative_q <= '0;
      granted_last <= '0;
    end else begin
      read_ready_q <= read_ready_d;
      write_ready_q <= write_ready_d;
      speculative_q <= speculative_d;
      granted_last <= grant_read | grant_write;
    end
  end

  assign entry_read_ready = read_ready_q & ~granted_last;
  assign entry_write_ready = write_ready_q & ~granted_last;
  assign entry_speculative = speculative_q;
  assign oldest_cycle = oldest_q;

  // decode the presented flits
  logic [PORTS-1:0]      flit_read;
  logic [PORTS-1:0]      flit_write;
  logic [PORTS-1:0]      flit_access;
  logic [PORTS-1:0][1:0] flit_tag;
  logic [PORTS-1:0]      flit_oldest;
  logic [PORTS-1:0]      flit_newest;
  logic [PORTS-1:0]      flit_capped;
  logic [PORTS-1:0]      admit;
  logic [PORTS-1:0]      sealed_off;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [4:0] level;
      level = port_at_level[p];
      flit_read[p] = in_opcode[p] == OP_READ;
      flit_write[p] = in_opcode[p] == OP_WRITE;
      flit_access[p] = flit_read[p] | flit_write[p];
      flit_tag[p] = 2'(port_count[p]);
      flit_oldest[p] = level[0];
      flit_newest[p] = level[3];
      flit_capped[p] = (level[1] & ~closed[0]) | (level[2] & ~closed[1]) | (level[3] & ~closed[2]);
      admit[p] = running & order_valid & in_valid[p] & ~level[4];
      sealed_off[p] = seal_apply & flit_oldest[p];
    end
  end

  // compare with the entries and the update stage
  logic [PORTS-1:0][ENTRIES-1:0] address_equal;
  logic [PORTS-1:0][PORTS-1:0]   bypass_equal;
  logic [PORTS-1:0][ENTRIES-1:0] entry_match;
  logic [PORTS-1:0][PORTS-1:0]   bypass_match;
  logic [PORTS-1:0][PORTS-1:0]   peer_equal;
  logic [PORTS-1:0][ENTRIES-1:0] target_next;
  logic [PORTS-1:0]              need;

  // A flit of a port in a cycle being sealed matches nothing. The seal is
  // applied after the compare, so the level flags stay out of the wide cone.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [ENTRIES-1:0] hits;
      logic [ENTRIES-1:0] targets;
      logic [PORTS-1:0]   bypass;
      logic [PORTS-1:0]   peers;

      logic [ENTRIES-1:0] equal;
      logic [PORTS-1:0]   bypass_same;

      for (int e = 0; e < ENTRIES; e++) begin
        equal[e] = entry_addr_q[e] == in_addr[p];
        hits[e] = entry_valid_q[e] & ~entry_sealed_q[e] & (entry_tag_q[e] == flit_tag[p]) & equal[e];
      end
      for (int q = 0; q < PORTS; q++) begin
        bypass_same[q] = s3_addr[q] == in_addr[p];
        bypass[q] = s3_valid[q] & s3_allocator[q] & (s3_tag[q] == flit_tag[p]) & bypass_same[q];
        peers[q] = (q != p) & flit_access[p] & flit_access[q] & in_valid[q] & (flit_tag[q] == flit_tag[p]) & (in_addr[q] == in_addr[p]);
      end
      address_equal[p] = equal;
      bypass_equal[p] = bypass_same;
      entry_match[p] = sealed_off[p] ? '0 : hits;
      bypass_match[p] = sealed_off[p] ? '0 : bypass;
      targets = hits;
      for (int q = 0; q < PORTS; q++) begin
        if (bypass[q]) begin
          targets = targets | s3_alloc[q];
        end
      end
      peer_equal[p] = peers;
      target_next[p] = sealed_off[p] ? '0 : targets;
      need[p] = flit_access[p] & (sealed_off[p] | (~(|hits) & ~(|bypass)));
    end
  end

  // keep each port's offsets from cycle A and their levels, saturated at 4 and decoded
  logic [PORTS-1:0][STAMP_BITS-1:0] port_offset_stay;
  logic [PORTS-1:0][STAMP_BITS-1:0] port_offset_step;
  logic [PORTS-1:0][STAMP_BITS-1:0] done_offset_d;
  logic [PORTS-1:0][4:0]            port_at_level_stay;
  logic [PORTS-1:0][4:0]            port_at_level_step;
  logic [PORTS-1:0][2:0]            done_level_d;
  logic [PORTS-1:0][STAMP_BITS-1:0] port_count_step;
  logic [PORTS-1:0][STAMP_BITS-1:0] start_lead;
  logic [PORTS-1:0][2:0]            start_level;
  logic [PORTS-1:0][4:0]            start_at_level;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_count_step[p] = port_count[p] + 1'b1;
      start_lead[p] = in_stamp[p] - oldest_q;
      start_level[p] = (start_lead[p] > STAMP_BITS'(4)) ? 3'd4 : 3'(start_lead[p]);
      start_at_level[p] = 5'd1 << start_level[p];
      port_offset_stay[p] = port_offset[p] - STAMP_BITS'(shift);
      port_offset_step[p] = port_offset_stay[p] + 1'b1;
      done_offset_d[p] = done_offset[p] + STAMP_BITS'(s3_valid[p] & s3_last[p]) - STAMP_BITS'(shift);
      port_at_level_stay[p] = 5'd1 << ((port_offset_stay[p] > STAMP_BITS'(4)) ? 3'd4 : 3'(port_offset_stay[p]));
      port_at_level_step[p] = 5'd1 << ((port_offset_step[p] > STAMP_BITS'(4)) ? 3'd4 : 3'(port_offset_step[p]));
      done_level_d[p] = (done_offset_d[p] > STAMP_BITS'(4)) ? 3'd4 : 3'(done_offset_d[p]);
    end
  end

  // mark each flit's cycle as later than A+1, A+2 or A+3
  logic [PORTS-1:0][3:1] later_next;
  for (genvar p = 0; p < PORTS; p++) begin : g_later
    assign later_next[p] = {port_at_level_stay[p][3], |port_at_level_stay[p][3:2], |port_at_level_stay[p][3:1]};
  end

  // check room for cycles after the oldest open one
  // The registered count holds the entries of capped cycles and one more for
  // each capped access presented in the clock before, which covers the
  // allocations in the update stage. Port p also assumes that every lower port
  // takes a capped entry in this clock. The capped cycles always run up to
  // A+3, so the counts are kept as sums from A+k to A+3. Each sum gets this
  // clock's additions before the closure picks one, which leaves one wide add
  // on the path. The update stage finds the cycle of each allocation from a
  // level registered with the flit after this clock's advance of A, which
  // keeps the tag subtraction out of the count.
  logic [3:1][2:0]            inflight;
  logic [3:1][COUNT_BITS-1:0] later_kept;
  logic [3:1][2:0]            later_new;
  logic [3:1][3:0]            later_step;
  logic [3:1][COUNT_BITS-1:0] later_total;
  logic [3:1][COUNT_BITS-1:0] later_sum_d;
  logic [2:0]                 closed_d;
  logic [2:0]                 capped_presented;
  logic [COUNT_BITS-1:0]      later_used_d;
  logic [COUNT_BITS-1:0]      later_used_q;
  logic [PORTS-1:0]           room_ok;

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      inflight[k] = '0;
      for (int p = 0; p < PORTS; p++) begin
        logic [3:1] later;
        later = s3_later[p];
        if (s3_valid[p] & s3_allocator[p] & later[k]) begin
          inflight[k] = inflight[k] + 3'd1;
        end
      end
    end
    if (shift) begin
      later_kept = {COUNT_BITS'(0), later_sum[3], later_sum[2]};
      later_new = {3'd0, inflight[3], inflight[2]};
    end else begin
      later_kept = later_sum;
      later_new = inflight;
    end
    for (int k = 0; k < 3; k++) begin
      closed_d[k] = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (done_level_d[p] <= 3'(k)) begin
          closed_d[k] = 1'b0;
        end
      end
    end
    capped_presented = '0;
    for (int p = 0; p < PORTS; p++) begin
      capped_presented = capped_presented + {2'b00, in_valid[p] & flit_access[p] & flit_capped[p]};
    end
    for (int k = 1; k < 4; k++) begin
      later_sum_d[k] = later_kept[k] + COUNT_BITS'(later_new[k]);
      later_step[k] = 4'(later_new[k]) + 4'(capped_presented);
      later_total[k] = later_kept[k] + COUNT_BITS'(later_step[k]);
    end
    if (~closed_d[0]) begin
      later_used_d = later_total[1];
    end else if (~closed_d[1]) begin
      later_used_d = later_total[2];
    end else if (~closed_d[2]) begin
      later_used_d = later_total[3];
    end else begin
      later_used_d = COUNT_BITS'(capped_presented);
    end
    for (int p = 0; p < PORTS; p++) begin
      room_ok[p] = (later_used_q + COUNT_BITS'(p + 1)) <= COUNT_BITS'(LATER_LIMIT);
    end
  end

  // decide take, allocation and split
  logic [PORTS-1:0] alloc_ok;
  logic [PORTS-1:0] lower_taken;
  logic [PORTS-1:0] take;
  logic [PORTS-1:0] allocator;
  logic [ENTRIES-1:0] alloc_now;
  logic             window_full;
  logic             any_sealed;
  logic             split_want;
  logic             split_now;

  always_comb begin
    alloc_now = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (s3_valid[p] & s3_allocator[p]) begin
        alloc_now = alloc_now | s3_alloc[p];
      end
    end
    window_full = ~(|(~entry_valid_q & ~alloc_now));
    any_sealed = |(entry_valid_q & entry_sealed_q);
    split_want = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      logic [PORTS-1:0] peers;
      peers = peer_equal[p];
      alloc_ok[p] = cand_valid[p] & (~flit_capped[p] | room_ok[p]);
      lower_taken[p] = 1'b0;
      for (int q = 0; q < p; q++) begin
        lower_taken[p] = lower_taken[p] | (peers[q] & admit[q] & alloc_ok[q]);
      end
      take[p] = admit[p] & (~need[p] | lower_taken[p] | alloc_ok[p]);
      allocator[p] = admit[p] & need[p] & ~lower_taken[p] & alloc_ok[p];
      split_want = split_want | (admit[p] & need[p] & ~lower_taken[p] & ~alloc_ok[p] & flit_oldest[p]);
    end
    split_now = split_want & window_full & ~seal_apply & ~any_sealed;
  end

  assign in_take = take;

  // rank writers in the order of each flit's cycle
  logic [PORTS-1:0][PORTS-1:0] beats;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [7:0]            order_now;
      logic [PORTS-1:0][1:0] rank_of;
      logic [PORTS-1:0]      beat;

      order_now = order_latched[flit_tag[p]] ? order_table[flit_tag[p]] : priority_order;
      for (int w = 0; w < PORTS; w++) begin
        rank_of[w] = '0;
        for (int r = 0; r < PORTS; r++) begin
          if (order_now[2*r +: 2] == 2'(w)) begin
            rank_of[w] = 2'(r);
          end
        end
      end
      for (int w = 0; w < PORTS; w++) begin
        beat[w] = (w == p) | (rank_of[p] < rank_of[w]);
      end
      beats[p] = beat;
    end
  end

  // resolve stage 3 targets and kept writes
  // Each entry decides its kept write from its own writer, so that the update
  // does not wait for the selected writer of the target entry. That selection
  // feeds only the event counts.
  logic [PORTS-1:0][ENTRIES-1:0] target;
  logic [PORTS-1:0]              exist_write;
  logic [PORTS-1:0][1:0]         exist_writer;
  logic [PORTS-1:0]              group_win;
  logic [PORTS-1:0]              write_win;
  logic [PORTS-1:0]              write_drop;
  logic [PORTS-1:0][ENTRIES-1:0] entry_write_win;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [ENTRIES-1:0] targets;
      logic [PORTS-1:0]   group;
      logic [PORTS-1:0]   same;
      logic [PORTS-1:0]   beat;
      logic [ENTRIES-1:0] wins;

      group = s3_group[p];
      same = s3_same[p];
      beat = s3_beats[p];
      targets = s3_target[p];
      if (s3_allocator[p]) begin
        targets = targets | s3_alloc[p];
      end
      for (int q = 0; q < PORTS; q++) begin
        if (group[q] & s3_allocator[q]) begin
          targets = targets | s3_alloc[q];
        end
      end
      if (~s3_valid[p]) begin
        targets = '0;
      end
      target[p] = targets;
      exist_write[p] = |(targets & entry_wpend_q);
      exist_writer[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (targets[e]) begin
          exist_writer[p] = exist_writer[p] | entry_writer_q[e];
        end
      end
      group_win[p] = 1'b1;
      for (int q = 0; q < PORTS; q++) begin
        if (same[q] & s3_valid[q] & s3_write[q] & ~beat[q]) begin
          group_win[p] = 1'b0;
        end
      end
      write_win[p] = s3_valid[p] & s3_write[p] & group_win[p] & (~exist_write[p] | beat[exist_writer[p]]);
      for (int e = 0; e < ENTRIES; e++) begin
        wins[e] = targets[e] & s3_write[p] & group_win[p] & (~entry_wpend_q[e] | beat[entry_writer_q[e]]);
      end
      entry_write_win[p] = wins;
      write_drop[p] = s3_valid[p] & s3_write[p] & (~write_win[p] | exist_write[p]);
    end
  end

  // update entries, grants first
  // Write data is written one clock after the update stage, from a copy of
  // the stage 3 data, to keep the kept-write decision off the wide data
  // enables. The entry's write is not ready until its data has landed.
  logic [ENTRIES-1:0]                entry_valid_d;
  logic [ENTRIES-1:0]                entry_sealed_d;
  logic [ENTRIES-1:0][1:0]           entry_tag_d;
  logic [ENTRIES-1:0][ADDR_BITS-1:0] entry_addr_d;
  logic [ENTRIES-1:0][PORTS-1:0]     entry_reply_d;
  logic [ENTRIES-1:0]                entry_wpend_d;
  logic [ENTRIES-1:0][1:0]           entry_writer_d;
  logic [ENTRIES-1:0][DATA_BITS-1:0] entry_wdata_d;
  logic [ENTRIES-1:0]                entry_data_late_d;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic             allocated;
      logic [PORTS-1:0] reply_now;
      logic [PORTS-1:0] issued;
      logic [PORTS-1:0] joined;
      logic             wrote;
      logic             released;

      // allocate
      allocated = 1'b0;
      entry_tag_d[e] = entry_tag_q[e];
      entry_addr_d[e] = entry_addr_q[e];
      for (int p = 0; p < PORTS; p++) begin
        logic [ENTRIES-1:0] alloc_row;
        alloc_row = s3_alloc[p];
        if (s3_valid[p] & s3_allocator[p] & alloc_row[e]) begin
          allocated = 1'b1;
          entry_tag_d[e] = s3_tag[p];
          entry_addr_d[e] = s3_addr[p];
        end
      end

      // apply the read grant and merge reads
      reply_now = entry_valid_q[e] ? entry_reply_q[e] : '0;
      issued = grant_read[e] ? grant_mask[e % PORTS] : '0;
      for (int p = 0; p < PORTS; p++) begin
        logic [ENTRIES-1:0] target_row;
        target_row = target[p];
        joined[p] = s3_read[p] & target_row[e];
      end
      entry_reply_d[e] = (reply_now & ~issued) | joined;

      // apply the write grant and merge writes
      wrote = 1'b0;
      entry_writer_d[e] = entry_writer_q[e];
      for (int p = 0; p < PORTS; p++) begin
        logic [ENTRIES-1:0] win_row;
        win_row = entry_write_win[p];
        if (win_row[e]) begin
          wrote = 1'b1;
          entry_writer_d[e] = 2'(p);
        end
      end
      entry_wpend_d[e] = (entry_wpend_q[e] & entry_valid_q[e] & ~grant_write[e]) | wrote;
      entry_data_late_d[e] = wrote;
      entry_wdata_d[e] = entry_data_late[e] ? late_data[entry_data_port[e]] : entry_wdata_q[e];

      // free once closed or sealed with nothing pending
      // No flit of a closed cycle is in the update stage and a sealed entry takes
      // no merges, so only the grants can empty the entry here.
      released = entry_valid_q[e] & (entry_closed[e] | entry_sealed_q[e]) & ~(|(reply_now & ~issued)) & ~(entry_wpend_q[e] & ~grant_write[e]);
      entry_valid_d[e] = allocated | (entry_valid_q[e] & ~released);
      entry_sealed_d[e] = allocated ? (seal_apply & (entry_tag_d[e] == oldest_tag)) : (entry_sealed_q[e] | (seal_apply & entry_valid_q[e] & (entry_tag_q[e] == oldest_tag)));
    end
  end

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      entry_valid_q <= '0;
      entry_sealed_q <= '0;
      entry_tag_q <= '0;
      entry_addr_q <= '0;
      entry_reply_q <= '0;
      entry_wpend_q <= '0;
      entry_writer_q <= '0;
      entry_wdata_q <= '0;
      entry_data_late <= '0;
      entry_data_port <= '0;
      late_data <= '0;
    end else begin
      entry_valid_q <= entry_valid_d;
      entry_sealed_q <= entry_sealed_d;
      entry_tag_q <= entry_tag_d;
      entry_addr_q <= entry_addr_d;
      entry_reply_q <= entry_reply_d;
      entry_wpend_q <= entry_wpend_d;
      entry_writer_q <= entry_writer_d;
      entry_wdata_q <= entry_wdata_d;
      entry_data_late <= entry_data_late_d;
      entry_data_port <= entry_writer_d;
      late_data <= s3_data;
    end
  end

  // check that a read is granted only after every read of its cycle has joined
  always_ff @(posedge cclk) begin
    if (!cclk_reset) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (grant_read[e]) begin
          assert (entry_sealed_q[e] || entry_closed[e])
            else $error("window entry %0d read granted before its cycle closed", e);
        end
      end
    end
  end

  // link entries of one address in consecutive cycles
  // An entry keeps the index of the entry of its address in the cycle before,
  // and its accesses wait for that entry's accesses. The link is made by the
  // flit that allocates second, whichever cycle it belongs to, because a late
  // port can bring the older cycle's flit after the newer entry exists.
  if (ADDRESS_ORDER) begin : g_address_order
    logic [ENTRIES-1:0]                 entry_after_q;
    logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry_before_q;
    logic [ENTRIES-1:0]                 entry_after_d;
    logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry_before_d;
    logic [PORTS-1:0]                   older_found;
    logic [PORTS-1:0][ENTRY_BITS-1:0]   older_index;
    logic [PORTS-1:0]                   newer_found;
    logic [PORTS-1:0][ENTRY_BITS-1:0]   newer_index;
    logic [PORTS-1:0]                   s3_oldest;
    logic [PORTS-1:0]                   s3_older_found;
    logic [PORTS-1:0][ENTRY_BITS-1:0]   s3_older_index;
    logic [PORTS-1:0]                   s3_newer_found;
    logic [PORTS-1:0][ENTRY_BITS-1:0]   s3_newer_index;
    logic [PORTS-1:0][ENTRY_BITS-1:0]   s3_alloc_index;
    logic [PORTS-1:0]                   link_found;
    logic [PORTS-1:0][ENTRY_BITS-1:0]   link_index;

    // find the entries of the flit's address one cycle before and after
    // Sealed entries are left out, since a read or write of the next cycle
    // waits for every sealed entry anyway. The tags of A and A+3 are one
    // apart modulo 4, so a flit of A looks for no older entry and a flit of
    // A+3 for no newer one.
    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        logic [ENTRIES-1:0] equal;
        logic [PORTS-1:0]   bypass_same;
        logic [ENTRIES-1:0] older;
        logic [ENTRIES-1:0] newer;
        equal = address_equal[p];
        bypass_same = bypass_equal[p];
        for (int e = 0; e < ENTRIES; e++) begin
          older[e] = entry_valid_q[e] & equal[e] & ~entry_sealed_q[e] & (entry_tag_q[e] == flit_tag[p] - 2'd1);
          newer[e] = entry_valid_q[e] & equal[e] & (entry_tag_q[e] == flit_tag[p] + 2'd1);
        end
        for (int q = 0; q < PORTS; q++) begin
          if (s3_valid[q] & s3_allocator[q] & bypass_same[q]) begin
            if (s3_tag[q] == flit_tag[p] - 2'd1) begin
              older = older | s3_alloc[q];
            end
            if (s3_tag[q] == flit_tag[p] + 2'd1) begin
              newer = newer | s3_alloc[q];
            end
          end
        end
        older_found[p] = ~flit_oldest[p] & (|older);
        newer_found[p] = ~flit_newest[p] & (|newer);
        older_index[p] = '0;
        newer_index[p] = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          if (older[e]) begin
            older_index[p] = older_index[p] | ENTRY_BITS'(e);
          end
          if (newer[e]) begin
            newer_index[p] = newer_index[p] | ENTRY_BITS'(e);
          end
        end
      end
    end

    always_ff @(posedge cclk) begin
      if (cclk_reset) begin
        s3_oldest <= '0;
        s3_older_found <= '0;
        s3_older_index <= '0;
        s3_newer_found <= '0;
        s3_newer_index <= '0;
      end else begin
        s3_oldest <= flit_oldest;
        s3_older_found <= older_found;
        s3_older_index <= older_index;
        s3_newer_found <= newer_found;
        s3_newer_index <= newer_index;
      end
    end

    // choose the older entry of each allocation
    // An older flit that allocates in the same clock is newer than any entry
    // found by the compare, so it takes precedence.
    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        logic [ENTRIES-1:0] alloc_row;
        alloc_row = s3_alloc[p];
        s3_alloc_index[p] = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          if (alloc_row[e]) begin
            s3_alloc_index[p] = s3_alloc_index[p] | ENTRY_BITS'(e);
          end
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        logic                  peer_found;
        logic [ENTRY_BITS-1:0] peer_index;
        peer_found = 1'b0;
        peer_index = '0;
        for (int q = 0; q < PORTS; q++) begin
          if ((q != p) & ~s3_oldest[p] & s3_valid[q] & s3_allocator[q] & (s3_addr[q] == s3_addr[p]) & (s3_tag[q] == s3_tag[p] - 2'd1)) begin
            peer_found = 1'b1;
            peer_index = peer_index | s3_alloc_index[q];
          end
        end
        link_found[p] = peer_found | (s3_older_found[p] & entry_valid_q[s3_older_index[p]]);
        link_index[p] = peer_found ? peer_index : s3_older_index[p];
      end
    end

    // update the links, dropping one whose older entry has freed
    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_after_d[e] = entry_after_q[e] & entry_valid_q[entry_before_q[e]];
        entry_before_d[e] = entry_before_q[e];
        for (int p = 0; p < PORTS; p++) begin
          logic [ENTRIES-1:0] alloc_row;
          alloc_row = s3_alloc[p];
          if (s3_valid[p] & s3_allocator[p] & alloc_row[e]) begin
            entry_after_d[e] = link_found[p];
            entry_before_d[e] = link_index[p];
          end
          if (s3_valid[p] & s3_allocator[p] & s3_newer_found[p] & (s3_newer_index[p] == ENTRY_BITS'(e)) & entry_valid_q[e]) begin
            entry_after_d[e] = 1'b1;
            entry_before_d[e] = s3_alloc_index[p];
          end
        end
      end
    end

    always_ff @(posedge cclk) begin
      if (cclk_reset) begin
        entry_after_q <= '0;
        entry_before_q <= '0;
      end else begin
        entry_after_q <= entry_after_d;
        entry_before_q <= entry_before_d;
      end
    end

    // flag pending accesses of each older entry
    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        older_write_pending[e] = entry_after_q[e] & entry_wpend_q[entry_before_q[e]];
        older_read_pending[e] = entry_after_q[e] & entry_reading[entry_before_q[e]];
      end
    end

    // check that a link names the entry of its address in the cycle before
    // A link may name a free entry for the clock after that entry frees, so only a
    // valid target is checked.
    always_ff @(posedge cclk) begin
      if (!cclk_reset) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (entry_valid_q[e] & entry_after_q[e] & entry_valid_q[entry_before_q[e]]) begin
            assert (entry_addr_q[entry_before_q[e]] == entry_addr_q[e]
                    && entry_slot[entry_before_q[e]] + 2'd1 == entry_slot[e])
              else $error("window entry %0d linked to entry %0d of another address or cycle", e, entry_before_q[e]);
          end
        end
      end
    end

    // check that an entry with an unsealed entry of its address in the cycle before links to it
    // A link that is never made passes the check above, so this one looks from the other side.
    always_ff @(posedge cclk) begin
      if (!cclk_reset) begin
        for (int e = 0; e < ENTRIES; e++) begin
          for (int o = 0; o < ENTRIES; o++) begin
            if (entry_valid_q[e] & entry_valid_q[o] & ~entry_sealed_q[o] & (entry_addr_q[o] == entry_addr_q[e])
                & (entry_slot[e] != 2'd0) & (entry_slot[o] == entry_slot[e] - 2'd1)) begin
              assert (entry_after_q[e] && entry_before_q[e] == ENTRY_BITS'(o))
                else $error("window entry %0d has no link to entry %0d of its address in the cycle before", e, o);
            end
          end
        end
      end
    end
  end else begin : g_cycle_order
    assign older_write_pending = '0;
    assign older_read_pending = '0;
  end

  // register stage 3
  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      s3_valid <= '0;
      s3_read <= '0;
      s3_write <= '0;
      s3_last <= '0;
      s3_tag <= '0;
      s3_later <= '0;
      s3_addr <= '0;
      s3_data <= '0;
      s3_target <= '0;
      s3_allocator <= '0;
      s3_alloc <= '0;
      s3_group <= '0;
      s3_same <= '0;
      s3_beats <= '0;
      s3_mismatch <= '0;
      s3_bad_opcode <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        s3_valid[p] <= take[p];
        s3_read[p] <= flit_read[p];
        s3_write[p] <= flit_write[p];
        s3_last[p] <= in_last[p];
        s3_tag[p] <= flit_tag[p];
        s3_later[p] <= later_next[p];
        s3_addr[p] <= in_addr[p];
        s3_data[p] <= in_data[p];
        s3_target[p] <= target_next[p];
        s3_allocator[p] <= allocator[p];
        s3_alloc[p] <= cand_onehot[p];
        s3_group[p] <= ((PORTS'(1) << p) - PORTS'(1)) & {PORTS{need[p]}} & peer_equal[p];
        s3_same[p] <= peer_equal[p];
        s3_beats[p] <= beats[p];
        s3_mismatch[p] <= in_stamp[p] != port_count[p];
        s3_bad_opcode[p] <= in_opcode[p] == OP_RESERVED;
      end
    end
  end

  // find the earliest first stamp after reset
  logic [PORTS-1:0]      stamp_earliest;
  logic [STAMP_BITS-1:0] start_cycle;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      stamp_earliest[p] = 1'b1;
      for (int q = 0; q < PORTS; q++) begin
        logic [STAMP_BITS-1:0] distance;
        distance = in_stamp[q] - in_stamp[p];
        if (distance[STAMP_BITS-1]) begin
          stamp_earliest[p] = 1'b0;
        end
      end
    end
    start_cycle = in_stamp[0];
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (stamp_earliest[p]) begin
        start_cycle = in_stamp[p];
      end
    end
  end

  // count cycles per port and advance cycle A
  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      start_state <= START_WAIT;
      oldest_q <= '0;
      port_count <= '0;
      port_offset <= '0;
      done_offset <= '0;
      port_at_level <= {PORTS{5'd1}};
      done_level <= '0;
      later_sum <= '0;
      later_used_q <= '0;
      order_table <= '0;
      order_latched <= '0;
    end else begin
      case (start_state)
        START_WAIT: begin
          if (order_valid & (&in_valid)) begin
            oldest_q <= start_cycle;
            start_state <= START_LOAD;
          end
        end
        START_LOAD: begin
          for (int p = 0; p < PORTS; p++) begin
            port_count[p] <= in_stamp[p];
            port_offset[p] <= start_lead[p];
            done_offset[p] <= start_lead[p];
            port_at_level[p] <= start_at_level[p];
            done_level[p] <= start_level[p];
          end
          start_state <= START_RUN;
        end
        default: begin
          for (int p = 0; p < PORTS; p++) begin
            port_count[p] <= (take[p] & in_last[p]) ? port_count_step[p] : port_count[p];
            port_offset[p] <= (take[p] & in_last[p]) ? port_offset_step[p] : port_offset_stay[p];
            port_at_level[p] <= (take[p] & in_last[p]) ? port_at_level_step[p] : port_at_level_stay[p];
            done_offset[p] <= done_offset_d[p];
            done_level[p] <= done_level_d[p];
          end
          if (shift) begin
            oldest_q <= oldest_q + 1'b1;
          end
          later_sum <= later_sum_d;
          later_used_q <= later_used_d;
          for (int t = 0; t < 4; t++) begin
            logic first_flit;
            first_flit = 1'b0;
            for (int p = 0; p < PORTS; p++) begin
              if (take[p] & (flit_tag[p] == 2'(t))) begin
                first_flit = 1'b1;
              end
            end
            if (first_flit & ~order_latched[t]) begin
              order_table[t] <= priority_order;
              order_latched[t] <= 1'b1;
            end
            if (shift & (oldest_tag == 2'(t))) begin
              order_latched[t] <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // register the barrier flags
  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      seal_apply <= 1'b0;
      no_sealed_q <= 1'b1;
      next_read_clear_q <= 1'b0;
      next_write_clear_q <= 1'b0;
      finish_q <= 1'b0;
    end else begin
      seal_apply <= split_now;
      no_sealed_q <= ~any_sealed;
      next_read_clear_q <= running & ~shift & closed[0] & ~(|entry_oldest_write);
      next_write_clear_q <= running & ~shift & closed[0] & ~(|entry_oldest_write) & ~(|entry_oldest_read);
      finish_q <= running & ~shift & closed[0] & ~(|entry_oldest);
    end
  end

  // reserve candidates for the next clock
  // A present candidate is withheld for a clock while its port presents a
  // flit, because the compare of this clock may be reserving it.
  logic [ENTRIES-1:0]             held;
  logic [ENTRIES-1:0]             avail;
  logic [PORTS-1:0][POOL-1:0]     pool_first;
  logic [PORTS-1:0]               pool_any;
  logic [PORTS-1:0][ENTRIES-1:0]  cand_onehot_d;
  logic [PORTS-1:0]               cand_valid_d;

  always_comb begin
    held = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (in_valid[p] & cand_valid[p]) begin
        held = held | cand_onehot[p];
      end
    end
    avail = ~entry_valid_q & ~alloc_now & ~held;
    for (int q = 0; q < PORTS; q++) begin
      logic [POOL-1:0] pool_avail;
      logic [POOL-1:0] first;
      for (int i = 0; i < POOL; i++) begin
        pool_avail[i] = avail[i*PORTS + q];
      end
      for (int i = 0; i < POOL; i++) begin
        first[i] = pool_avail[i] & ~(|(pool_avail & ((POOL'(1) << i) - POOL'(1))));
      end
      pool_first[q] = first;
      pool_any[q] = |pool_avail;
    end
    for (int p = 0; p < PORTS; p++) begin
      logic [1:0]         pool;
      logic [POOL-1:0]    first;
      logic [ENTRIES-1:0] onehot;
      pool = 2'(p) + rotate[2:1];
      first = pool_first[pool];
      cand_valid_d[p] = pool_any[pool];
      onehot = '0;
      for (int i = 0; i < POOL; i++) begin
        onehot[i*PORTS + int'(pool)] = first[i];
      end
      cand_onehot_d[p] = onehot;
    end
  end

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      rotate <= '0;
      cand_onehot <= '0;
      cand_valid <= '0;
    end else begin
      rotate <= rotate + 1'b1;
      cand_onehot <= cand_onehot_d;
      cand_valid <= cand_valid_d;
    end
  end

  // count events
  logic [2:0] count_merged;
  logic [2:0] count_dropped;
  logic [2:0] count_mismatch;
  logic [2:0] count_bad;

  always_comb begin
    count_merged = '0;
    count_dropped = '0;
    count_mismatch = '0;
    count_bad = '0;
    for (int p = 0; p < PORTS; p++) begin
      count_merged = count_merged + {2'b00, s3_valid[p] & s3_read[p] & ~s3_allocator[p]};
      count_dropped = count_dropped + {2'b00, write_drop[p]};
      count_mismatch = count_mismatch + {2'b00, s3_valid[p] & s3_mismatch[p]};
      count_bad = count_bad + {2'b00, s3_valid[p] & s3_bad_opcode[p]};
    end
  end

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      event_reads_merged <= '0;
      event_writes_dropped <= '0;
      event_stamp_mismatch <= '0;
      event_bad_opcode <= '0;
      event_split <= 1'b0;
      event_cycles_closed <= '0;
      closed_level_q <= '0;
      shift_q <= 1'b0;
    end else begin
      event_reads_merged <= count_merged;
      event_writes_dropped <= count_dropped;
      event_stamp_mismatch <= count_mismatch;
      event_bad_opcode <= count_bad;
      event_split <= split_now;
      event_cycles_closed <= running ? 2'(closed_level + 3'(shift_q) - closed_level_q) : 2'd0;
      closed_level_q <= closed_level;
      shift_q <= shift;
    end
  end

endmodule
