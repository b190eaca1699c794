// Window occupancy monitor

module window_monitor #(
  parameter int ENTRIES = 28
) (
  input logic               cclk,
  input logic [ENTRIES-1:0] valid,
  input logic [ENTRIES-1:0] write_pending,
  input logic [ENTRIES-1:0] closed,
  input logic [3:0]         presented,
  input logic [3:0]         taken,
  input logic [3:0]         admitted,
  input logic [3:0]         needs_entry,
  input logic [3:0]         candidate,
  input logic [3:0]         capped,
  input logic [3:0]         room
);

  longint now = 0;
  longint allocated_at[ENTRIES];
  longint closed_at[ENTRIES];
  bit     wrote[ENTRIES];
  bit     seen_closed[ENTRIES];
  bit     measuring_before = 0;

  // totals over one measured stream
  longint clocks = 0;
  longint occupancy = 0;
  longint allocations = 0;
  longint writes = 0;
  longint gather = 0;
  longint drain = 0;
  longint others = 0;
  longint other_life = 0;
  longint held = 0;
  longint beyond = 0;
  longint no_entry = 0;
  longint no_room = 0;

  initial begin
    for (int e = 0; e < ENTRIES; e++) begin
      allocated_at[e] = -1;
    end
  end

  always @(posedge cclk) begin
    bit measuring;
    measuring = dms_home_tb.measuring;
    now++;

    // count occupancy and the reasons a presented flit waits
    if (measuring) begin
      clocks++;
      occupancy += $countones(valid);
      for (int p = 0; p < 4; p++) begin
        if (presented[p] & ~taken[p]) begin
          held++;
          if (~admitted[p]) begin
            beyond++;
          end else if (needs_entry[p] & ~candidate[p]) begin
            no_entry++;
          end else if (needs_entry[p] & capped[p] & ~room[p]) begin
            no_room++;
          end
        end
      end
    end

    // follow each entry from allocation through closure to release
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid[e] & write_pending[e]) begin
        wrote[e] = 1;
      end
      if (valid[e] & closed[e] & !seen_closed[e]) begin
        seen_closed[e] = 1;
        closed_at[e] = now;
      end
      if (valid[e] && allocated_at[e] < 0) begin
        allocated_at[e] = now;
        if (measuring) begin
          allocations++;
        end
      end
      if (!valid[e] && allocated_at[e] >= 0) begin
        if (measuring && wrote[e]) begin
          writes++;
          gather += closed_at[e] - allocated_at[e];
          drain += now - closed_at[e];
        end else if (measuring) begin
          others++;
          other_life += now - allocated_at[e];
        end
        allocated_at[e] = -1;
        wrote[e] = 0;
        seen_closed[e] = 0;
      end
    end

    // report at the end of each measured stream
    if (measuring_before && !measuring) begin
      $display("MONITOR occupancy %0.2f entries, %0.3f allocations per cclk cycle, lifetime %0.2f cclk cycles",
               real'(occupancy) / clocks, real'(allocations) / clocks, real'(occupancy) / allocations);
      if (writes > 0) begin
        $display("MONITOR write entries %0d: allocation to closure %0.2f, closure to release %0.2f cclk cycles",
                 writes, real'(gather) / writes, real'(drain) / writes);
      end
      if (others > 0) begin
        $display("MONITOR read entries %0d: lifetime %0.2f cclk cycles", others, real'(other_life) / others);
      end
      $display("MONITOR flits waiting %0d port-cycles: cycle not admitted %0d, no free entry %0d, later-cycle cap %0d",
               held, beyond, no_entry, no_room);
      clocks = 0;
      occupancy = 0;
      allocations = 0;
      writes = 0;
      gather = 0;
      drain = 0;
      others = 0;
      other_life = 0;
      held = 0;
      beyond = 0;
      no_entry = 0;
      no_room = 0;
    end
    measuring_before = measuring;
  end

endmodule

bind dms_window window_monitor #(.ENTRIES(ENTRIES)) u_window_monitor (
  .cclk          (cclk),
  .valid         (entry_valid_q),
  .write_pending (entry_wpend_q),
  .closed        (entry_closed),
  .presented     (in_valid),
  .taken         (take),
  .admitted      (admit),
  .needs_entry   (need),
  .candidate     (cand_valid),
  .capped        (flit_capped),
  .room          (room_ok)
);
