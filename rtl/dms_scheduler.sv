// Issue scheduler

module dms_scheduler
  import dms_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic                              cclk,
  input  logic                              cclk_reset,

  // entries
  input  logic [ENTRIES-1:0][ADDR_BITS-1:0] entry_addr,
  input  logic [ENTRIES-1:0]                entry_read_ready,
  input  logic [ENTRIES-1:0]                entry_write_ready,
  input  logic [ENTRIES-1:0]                entry_speculative,
  input  logic [ENTRIES-1:0]                entry_oldest_read,
  input  logic [ENTRIES-1:0]                entry_oldest_write,
  input  logic [ENTRIES-1:0][PORTS-1:0]     entry_reply_mask,
  input  logic [ENTRIES-1:0][1:0]           entry_tag,
  input  logic [ENTRIES-1:0][DATA_BITS-1:0] entry_wdata,
  input  logic [STAMP_BITS-1:0]             oldest_cycle,

  // grants
  output logic [ENTRIES-1:0]                grant_read,
  output logic [ENTRIES-1:0]                grant_write,
  output logic [PORTS-1:0][PORTS-1:0]       grant_mask,

  // egress credits
  input  logic [PORTS-1:0][4:0]             egress_read_count,

  // issue registers
  output logic [PORTS-1:0]                  issue_valid,
  output logic [PORTS-1:0]                  issue_write,
  output logic [PORTS-1:0][BANK_BITS-1:0]   issue_bank,
  output logic [PORTS-1:0][ROW_BITS-1:0]    issue_row,
  output logic [PORTS-1:0][DATA_BITS-1:0]   issue_wdata,
  output logic [PORTS-1:0][PORTS-1:0]       issue_mask,
  output logic [PORTS-1:0][ADDR_BITS-1:0]   issue_addr,
  output logic [PORTS-1:0][STAMP_BITS-1:0]  issue_cycle,
  output logic [PORTS-1:0][BANKS-1:0]       issue_select,
  output logic [BANKS-1:0]                  issue_bank_valid,
  output logic [BANKS-1:0]                  issue_bank_write,

  // events
  output logic [2:0]                        event_reads_issued,
  output logic [2:0]                        event_writes_issued
);

  localparam int SLOTS = PORTS;
  localparam int POOL = ENTRIES / SLOTS;

  // credits
  logic [PORTS-1:0][4:0] granted_count;
  logic [PORTS-1:0]      credit_ok;

  // candidates
  logic [SLOTS-1:0]                 cand_valid;
  logic [SLOTS-1:0][POOL-1:0]       cand_onehot;
  logic [SLOTS-1:0]                 cand_write;
  logic [SLOTS-1:0]                 cand_spec;
  logic [SLOTS-1:0]                 cand_oldest;
  logic [SLOTS-1:0][ADDR_BITS-1:0]  cand_addr;
  logic [SLOTS-1:0][PORTS-1:0]      cand_mask;
  logic [SLOTS-1:0][DATA_BITS-1:0]  cand_wdata;
  logic [SLOTS-1:0][1:0]            cand_tag;
  logic [1:0]                       rotate;
  logic [ENTRIES-1:0]               oldest_last;

  // pre-select one entry per slot from its own pool
  // The preference for cycle A uses the entries of one clock earlier, like the
  // registered ready flags, to keep the cycle decode off this path.
  logic [SLOTS-1:0]                 pick_valid;
  logic [SLOTS-1:0][POOL-1:0]       pick_onehot;
  logic [SLOTS-1:0]                 pick_write;
  logic [SLOTS-1:0]                 pick_spec;
  logic [SLOTS-1:0]                 pick_oldest;
  logic [SLOTS-1:0][ADDR_BITS-1:0]  pick_addr;
  logic [SLOTS-1:0][PORTS-1:0]      pick_mask;
  logic [SLOTS-1:0][DATA_BITS-1:0]  pick_wdata;
  logic [SLOTS-1:0][1:0]            pick_tag;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [POOL-1:0] ready;
      logic [POOL-1:0] preferred;
      logic [POOL-1:0] first_ready;
      logic [POOL-1:0] first_preferred;
      logic [POOL-1:0] present;
      logic [POOL-1:0] pick;

      // find ready entries with credit, other than the present candidate
      present = cand_onehot[s];
      for (int i = 0; i < POOL; i++) begin
        int e;
        logic fits;
        e = i*SLOTS + s;
        fits = &(~entry_reply_mask[e] | credit_ok);
        ready[i] = ((entry_read_ready[e] & fits) | entry_write_ready[e]) & ~(cand_valid[s] & present[i]);
        preferred[i] = ready[i] & oldest_last[e];
      end

      // pick the lowest, cycle A first
      for (int i = 0; i < POOL; i++) begin
        first_ready[i] = ready[i] & ~(|(ready & ((POOL'(1) << i) - POOL'(1))));
        first_preferred[i] = preferred[i] & ~(|(preferred & ((POOL'(1) << i) - POOL'(1))));
      end
      pick = (|preferred) ? first_preferred : first_ready;
      pick_valid[s] = |ready;
      pick_onehot[s] = pick;

      // select the fields
      pick_write[s] = 1'b0;
      pick_spec[s] = 1'b0;
      pick_oldest[s] = 1'b0;
      pick_addr[s] = '0;
      pick_mask[s] = '0;
      pick_wdata[s] = '0;
      pick_tag[s] = '0;
      for (int i = 0; i < POOL; i++) begin
        int e;
        e = i*SLOTS + s;
        if (pick[i]) begin
          pick_write[s] = pick_write[s] | entry_write_ready[e];
          pick_spec[s] = pick_spec[s] | entry_speculative[e];
          pick_oldest[s] = pick_oldest[s] | entry_oldest_read[e] | entry_oldest_write[e];
          pick_addr[s] = pick_addr[s] | entry_addr[e];
          pick_mask[s] = pick_mask[s] | entry_reply_mask[e];
          pick_wdata[s] = pick_wdata[s] | entry_wdata[e];
          pick_tag[s] = pick_tag[s] | entry_tag[e];
        end
      end
    end
  end

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      cand_valid <= '0;
      cand_onehot <= '0;
      cand_write <= '0;
      cand_spec <= '0;
      cand_oldest <= '0;
      cand_addr <= '0;
      cand_mask <= '0;
      cand_wdata <= '0;
      cand_tag <= '0;
      oldest_last <= '0;
    end else begin
      cand_valid <= pick_valid;
      cand_onehot <= pick_onehot;
      cand_write <= pick_write;
      cand_spec <= pick_spec;
      cand_oldest <= pick_oldest;
      cand_addr <= pick_addr;
      cand_mask <= pick_mask;
      cand_wdata <= pick_wdata;
      cand_tag <= pick_tag;
      oldest_last <= entry_oldest_read | entry_oldest_write;
    end
  end

  // find conflicts between slots
  logic [SLOTS-1:0]            cand_read;
  logic [SLOTS-1:0]            cand_ok;
  logic [SLOTS-1:0][SLOTS-1:0] conflict;
  logic [SLOTS-1:0][SLOTS-1:0] ahead;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      cand_read[s] = cand_valid[s] & ~cand_write[s];
      cand_ok[s] = cand_valid[s] & (cand_write[s] | (&(~cand_mask[s] | credit_ok)));
    end
    for (int i = 0; i < SLOTS; i++) begin
      logic [SLOTS-1:0] ahead_row;
      logic [SLOTS-1:0] conflict_row;
      for (int j = 0; j < SLOTS; j++) begin
        logic [1:0] place_i;
        logic [1:0] place_j;
        place_i = 2'(i) - rotate;
        place_j = 2'(j) - rotate;
        ahead_row[j] = place_i < place_j;
        conflict_row[j] = (i != j) & ((BANK_BITS'(cand_addr[i]) == BANK_BITS'(cand_addr[j])) | (cand_read[i] & cand_read[j] & (|(cand_mask[i] & cand_mask[j]))));
      end
      ahead[i] = ahead_row;
      conflict[i] = conflict_row;
    end
  end

  // find accesses of cycle A outside this round
  logic [ENTRIES-1:0] round_read;
  logic [ENTRIES-1:0] round_write;
  logic               other_reads;
  logic               other_writes;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [POOL-1:0] onehot;
      onehot = cand_onehot[e % SLOTS];
      round_read[e] = cand_read[e % SLOTS] & onehot[e / SLOTS];
      round_write[e] = cand_valid[e % SLOTS] & cand_write[e % SLOTS] & onehot[e / SLOTS];
    end
    other_reads = |(entry_oldest_read & ~round_read);
    other_writes = |(entry_oldest_write & ~round_write);
  end

  // grant settled candidates, then speculative ones
  // A settled candidate loses to any eligible conflicting candidate ahead of it,
  // won or not, so the grant needs one level of conflict logic.
  logic [SLOTS-1:0] settled;
  logic [SLOTS-1:0] settled_win;
  logic             oldest_writes_win;
  logic             oldest_all_win;
  logic [SLOTS-1:0] spec_ok;
  logic [SLOTS-1:0] spec_win;
  logic [SLOTS-1:0] win;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      settled[s] = cand_ok[s] & ~cand_spec[s];
    end
    for (int j = 0; j < SLOTS; j++) begin
      settled_win[j] = settled[j];
      for (int i = 0; i < SLOTS; i++) begin
        logic [SLOTS-1:0] ahead_row;
        logic [SLOTS-1:0] conflict_row;
        ahead_row = ahead[i];
        conflict_row = conflict[i];
        if (settled[i] & ahead_row[j] & conflict_row[j]) begin
          settled_win[j] = 1'b0;
        end
      end
    end
    oldest_writes_win = ~other_writes;
    oldest_all_win = ~other_writes & ~other_reads;
    for (int s = 0; s < SLOTS; s++) begin
      if (cand_valid[s] & cand_oldest[s] & ~settled_win[s]) begin
        oldest_all_win = 1'b0;
        if (cand_write[s]) begin
          oldest_writes_win = 1'b0;
        end
      end
    end
    for (int j = 0; j < SLOTS; j++) begin
      spec_ok[j] = cand_ok[j] & cand_spec[j] & (cand_write[j] ? oldest_all_win : oldest_writes_win);
      spec_win[j] = spec_ok[j];
      for (int i = 0; i < SLOTS; i++) begin
        logic [SLOTS-1:0] conflict_row;
        conflict_row = conflict[i];
        if (cand_ok[i] & conflict_row[j]) begin
          spec_win[j] = 1'b0;
        end
      end
      win[j] = settled_win[j] | spec_win[j];
    end
  end

  // return grants to the window
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [POOL-1:0] onehot;
      onehot = cand_onehot[e % SLOTS];
      grant_read[e] = win[e % SLOTS] & ~cand_write[e % SLOTS] & onehot[e / SLOTS];
      grant_write[e] = win[e % SLOTS] & cand_write[e % SLOTS] & onehot[e / SLOTS];
    end
    grant_mask = cand_mask;
  end

  // count granted replies per port
  // The flag already counts the grant of this clock, so all EGRESS_DEPTH
  // places of the egress FIFO are used.
  logic [PORTS-1:0] reply_granted;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      reply_granted[p] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        logic [PORTS-1:0] mask;
        mask = cand_mask[s];
        if (win[s] & ~cand_write[s] & mask[p]) begin
          reply_granted[p] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      granted_count <= '0;
      credit_ok <= '1;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic [4:0] outstanding;
        logic [4:0] outstanding_granted;
        outstanding = granted_count[p] - egress_read_count[p];
        outstanding_granted = outstanding + 5'd1;
        granted_count[p] <= granted_count[p] + 5'(reply_granted[p]);
        credit_ok[p] <= reply_granted[p] ? (outstanding_granted < 5'(EGRESS_DEPTH)) : (outstanding < 5'(EGRESS_DEPTH));
      end
    end
  end

  // name the cycle of each tag from cycle A
  logic [3:0][STAMP_BITS-1:0] tag_cycle;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [1:0] position;
      position = 2'(t) - oldest_cycle[1:0];
      tag_cycle[t] = oldest_cycle + STAMP_BITS'(position);
    end
  end

  // load the issue registers
  logic [2:0] count_reads;
  logic [2:0] count_writes;

  always_comb begin
    count_reads = '0;
    count_writes = '0;
    for (int s = 0; s < SLOTS; s++) begin
      count_reads = count_reads + {2'b00, win[s] & ~cand_write[s]};
      count_writes = count_writes + {2'b00, win[s] & cand_write[s]};
    end
  end

  // decode the bank of each granted slot
  // The one-hot select and the bank enables are registered here, so that the
  // bank input registers across the block see no address decode.
  logic [PORTS-1:0][BANKS-1:0] select_next;
  logic [BANKS-1:0]            bank_valid_next;
  logic [BANKS-1:0]            bank_write_next;

  always_comb begin
    bank_valid_next = '0;
    bank_write_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      logic [ADDR_BITS-1:0] address;
      logic [BANKS-1:0]     slot_select;
      address = cand_addr[s];
      for (int b = 0; b < BANKS; b++) begin
        slot_select[b] = win[s] & (address[BANK_BITS-1:0] == BANK_BITS'(b));
      end
      select_next[s] = slot_select;
      bank_valid_next = bank_valid_next | select_next[s];
      if (cand_write[s]) begin
        bank_write_next = bank_write_next | select_next[s];
      end
    end
  end

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      issue_select <= '0;
      issue_bank_valid <= '0;
      issue_bank_write <= '0;
    end else begin
      issue_select <= select_next;
      issue_bank_valid <= bank_valid_next;
      issue_bank_write <= bank_write_next;
    end
  end

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      rotate <= '0;
      issue_valid <= '0;
      issue_write <= '0;
      issue_bank <= '0;
      issue_row <= '0;
      issue_wdata <= '0;
      issue_mask <= '0;
      issue_addr <= '0;
      issue_cycle <= '0;
      event_reads_issued <= '0;
      event_writes_issued <= '0;
    end else begin
      rotate <= rotate + 1'b1;
      for (int s = 0; s < SLOTS; s++) begin
        logic [ADDR_BITS-1:0] address;
        address = cand_addr[s];
        issue_valid[s] <= win[s];
        issue_write[s] <= cand_write[s];
        issue_bank[s] <= address[BANK_BITS-1:0];
        issue_row[s] <= address[ADDR_BITS-1:BANK_BITS];
        issue_wdata[s] <= cand_wdata[s];
        issue_mask[s] <= cand_write[s] ? '0 : cand_mask[s];
        issue_addr[s] <= cand_addr[s];
        issue_cycle[s] <= tag_cycle[cand_tag[s]];
      end
      event_reads_issued <= count_reads;
      event_writes_issued <= count_writes;
    end
  end

endmodule
