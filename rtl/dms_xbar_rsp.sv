// Return crossbar

module dms_xbar_rsp
  import dms_pkg::*;
(
  input  logic                             cclk,
  input  logic                             cclk_reset,
  input  logic [PORTS-1:0]                 issue_valid,
  input  logic [PORTS-1:0]                 issue_write,
  input  logic [PORTS-1:0][BANK_BITS-1:0]  issue_bank,
  input  logic [PORTS-1:0][PORTS-1:0]      issue_mask,
  input  logic [PORTS-1:0][ADDR_BITS-1:0]  issue_addr,
  input  logic [PORTS-1:0][STAMP_BITS-1:0] issue_cycle,
  input  logic [BANKS-1:0][DATA_BITS-1:0]  bank_rdata,
  output logic [PORTS-1:0]                 return_valid,
  output logic [PORTS-1:0][PORTS-1:0]      return_mask,
  output logic [PORTS-1:0][ADDR_BITS-1:0]  return_addr,
  output logic [PORTS-1:0][STAMP_BITS-1:0] return_cycle,
  output logic [PORTS-1:0][DATA_BITS-1:0]  return_data
);

  localparam int TAG_STAGES = 3;
  localparam int HIGH_BITS = ADDR_BITS - BANK_BITS;

  for (genvar slot = 0; slot < PORTS; slot++) begin : g_slot

    // read tags from the issue register, cycles 2 to 4
    logic [TAG_STAGES-1:0]                 tag_read;
    logic [TAG_STAGES-1:0][BANK_BITS-1:0]  tag_bank;
    logic [TAG_STAGES-1:0][HIGH_BITS-1:0]  tag_row;
    logic [TAG_STAGES-1:0][PORTS-1:0]      tag_mask;
    logic [TAG_STAGES-1:0][STAMP_BITS-1:0] tag_cycle;

    always_ff @(posedge cclk) begin
      if (cclk_reset) begin
        tag_read <= '0;
        tag_bank <= '0;
        tag_row <= '0;
        tag_mask <= '0;
        tag_cycle <= '0;
      end else begin
        tag_read <= {tag_read[TAG_STAGES-2:0], issue_valid[slot] & ~issue_write[slot]};
        tag_bank <= {tag_bank[TAG_STAGES-2:0], issue_bank[slot]};
        tag_row <= {tag_row[TAG_STAGES-2:0], issue_addr[slot][ADDR_BITS-1:BANK_BITS]};
        tag_mask <= {tag_mask[TAG_STAGES-2:0], issue_mask[slot]};
        tag_cycle <= {tag_cycle[TAG_STAGES-2:0], issue_cycle[slot]};
      end
    end

    // select the bank output register through a one-hot AND-OR
    logic [BANK_BITS-1:0] bank;
    logic [BANKS-1:0]     bank_hit;
    logic [DATA_BITS-1:0] bank_data;

    assign bank = tag_bank[TAG_STAGES-1];

    always_comb begin
      bank_data = '0;
      for (int index = 0; index < BANKS; index++) begin
        bank_hit[index] = bank == BANK_BITS'(index);
        bank_data = bank_data | ({DATA_BITS{bank_hit[index]}} & bank_rdata[index]);
      end
    end

    // return slot register, cycle 5

    always_ff @(posedge cclk) begin
      if (cclk_reset) begin
        return_valid[slot] <= 1'b0;
        return_mask[slot] <= '0;
        return_addr[slot] <= '0;
        return_cycle[slot] <= '0;
        return_data[slot] <= '0;
      end else begin
        return_valid[slot] <= tag_read[TAG_STAGES-1];
        if (tag_read[TAG_STAGES-1]) begin
          return_mask[slot] <= tag_mask[TAG_STAGES-1];
          return_addr[slot] <= {tag_row[TAG_STAGES-1], bank};
          return_cycle[slot] <= tag_cycle[TAG_STAGES-1];
          return_data[slot] <= bank_data;
        end
      end
    end

    // check that the bank is the one of the address
    always_ff @(posedge cclk) begin
      if (!cclk_reset && issue_valid[slot]) begin
        assert (issue_bank[slot] == issue_addr[slot][BANK_BITS-1:0])
          else $error("issue slot %0d bank %0d differs from address %h", slot, issue_bank[slot], issue_addr[slot]);
      end
    end
  end

  // check that no two issue slots share a bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [PORTS-1:0] select;

    for (genvar slot = 0; slot < PORTS; slot++) begin : g_select
      assign select[slot] = issue_valid[slot] && (issue_bank[slot] == BANK_BITS'(bank));
    end

    always_ff @(posedge cclk) begin
      if (!cclk_reset) begin
        assert ((select & (select - 1'b1)) == '0)
          else $error("issue slots %b share bank %0d", select, bank);
      end
    end
  end

endmodule
