// Request crossbar

module dms_xbar_req
  import dms_pkg::*;
(
  input  logic                            cclk,
  input  logic                            cclk_reset,
  input  logic [PORTS-1:0]                issue_valid,
  input  logic [PORTS-1:0]                issue_write,
  input  logic [PORTS-1:0][BANK_BITS-1:0] issue_bank,
  input  logic [PORTS-1:0][ROW_BITS-1:0]  issue_row,
  input  logic [PORTS-1:0][DATA_BITS-1:0] issue_wdata,
  input  logic [PORTS-1:0][BANKS-1:0]     issue_select,
  input  logic [BANKS-1:0]                issue_bank_valid,
  input  logic [BANKS-1:0]                issue_bank_write,
  output logic [BANKS-1:0]                bank_valid,
  output logic [BANKS-1:0]                bank_write,
  output logic [BANKS-1:0][ROW_BITS-1:0]  bank_row,
  output logic [BANKS-1:0][DATA_BITS-1:0] bank_wdata
);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    // take the registered select of each slot
    logic [PORTS-1:0] select;

    for (genvar slot = 0; slot < PORTS; slot++) begin : g_slot
      assign select[slot] = issue_select[slot][bank];
    end

    // merge the selected slot into the bank input
    logic [ROW_BITS-1:0]  row;
    logic [DATA_BITS-1:0] wdata;

    always_comb begin
      row = '0;
      wdata = '0;
      for (int slot = 0; slot < PORTS; slot++) begin
        row = row | ({ROW_BITS{select[slot]}} & issue_row[slot]);
        wdata = wdata | ({DATA_BITS{select[slot]}} & issue_wdata[slot]);
      end
    end

    assign bank_valid[bank] = issue_bank_valid[bank];
    assign bank_write[bank] = issue_bank_write[bank];
    assign bank_row[bank] = row;
    assign bank_wdata[bank] = wdata;

    // check the registered select against the issue fields
    logic [PORTS-1:0] decoded;

    for (genvar slot = 0; slot < PORTS; slot++) begin : g_check
      assign decoded[slot] = issue_valid[slot] && (issue_bank[slot] == BANK_BITS'(bank));
    end

    always_ff @(posedge cclk) begin
      if (!cclk_reset) begin
        assert (select == decoded)
          else $error("bank %0d select %b differs from the issued banks %b", bank, select, decoded);
        assert (issue_bank_valid[bank] == (|decoded))
          else $error("bank %0d valid differs from the issued banks %b", bank, decoded);
        assert (issue_bank_write[bank] == (|(decoded & issue_write)))
          else $error("bank %0d write differs from the issued banks %b", bank, decoded);
      end
    end
  end

endmodule
