module ffa_sram
  import ffa_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk_macro,
  input  logic                 rst,
  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WORD_BITS-1:0] wr_data,
  output logic [WORD_BITS-1:0] rd_data
);

  logic                 enable_q;
  logic                 write_q;
  logic [ADDR_BITS-1:0] addr_q;

  // port register beside the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= rd_en | wr_en;
      write_q <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en | wr_en) begin
      addr_q <= wr_en ? wr_addr : rd_addr;
    end
  end

  // write data is applied in the access cycle, straight from the permutation register
  fakeram_256x64 u_macro (
    .rd_out  (rd_data),
    .addr_in (addr_q),
    .we_in   (write_q),
    .wd_in   (wr_data),
    .clk     (clk_macro),
    .ce_in   (enable_q)
  );

  // single port
  one_access : assert property (@(posedge clk) disable iff (rst) !(rd_en && wr_en));

endmodule
