// Memory bank

module dms_bank
  import dms_pkg::*;
(
  input  logic                 cclk,
  input  logic                 cclk_reset,
  input  logic                 in_valid,
  input  logic                 in_write,
  input  logic [ROW_BITS-1:0]  in_row,
  input  logic [DATA_BITS-1:0] in_wdata,
  output logic [DATA_BITS-1:0] rdata
);

  // input register beside the SRAM pins
  logic                 access_valid;
  logic                 access_write;
  logic [ROW_BITS-1:0]  access_row;
  logic [DATA_BITS-1:0] access_wdata;

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_row <= '0;
      access_wdata <= '0;
    end else begin
      access_valid <= in_valid;
      access_write <= in_valid & in_write;
      if (in_valid) begin
        access_row <= in_row;
      end
      if (in_valid & in_write) begin
        access_wdata <= in_wdata;
      end
    end
  end

  // SRAM, enabled only when accessed
  logic [DATA_BITS-1:0] ram_rdata;

  dms_bank_ram u_ram (
    .clk    (cclk),
    .enable (access_valid),
    .write  (access_write),
    .addr   (access_row),
    .wdata  (access_wdata),
    .rdata  (ram_rdata)
  );

  // capture read data in the cycle after the access
  logic read_done;
  logic [DATA_BITS-1:0] read_data;

  always_ff @(posedge cclk) begin
    if (cclk_reset) begin
      read_done <= 1'b0;
      read_data <= '0;
    end else begin
      read_done <= access_valid & ~access_write;
      if (read_done) begin
        read_data <= ram_rdata;
      end
    end
  end

  assign rdata = read_data;

endmodule
