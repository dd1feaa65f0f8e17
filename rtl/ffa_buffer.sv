module ffa_buffer
  import ffa_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      clk_macro,
  input  logic                                      rst,
  input  logic [BUFFER_MACROS-1:0]                  rd_en,
  input  logic [BANKS-1:0][ADDR_BITS-1:0]           rd_addr,
  input  logic [BUFFER_MACROS-1:0]                  wr_en,
  input  logic [BANKS-1:0][ADDR_BITS-1:0]           wr_addr,
  input  logic [BANKS-1:0][SEGMENT_BITS-1:0]        wr_data,
  output logic [BANKS-1:0][SEGMENT_BITS-1:0]        rd_data
);

  logic [BUFFER_MACROS-1:0][WORD_BITS-1:0] macro_data;
  logic [BUFFER_MACROS-1:0]                read_issued;
  logic [BUFFER_MACROS-1:0]                read_done;

  // bank 0
  ffa_sram u_sram_0 (
    .clk       (clk),
    .clk_macro (clk_macro),
    .rst       (rst),
    .rd_en     (rd_en[0]),
    .rd_addr   (rd_addr[0]),
    .wr_en     (wr_en[0]),
    .wr_addr   (wr_addr[0]),
    .wr_data   (wr_data[0][0*WORD_BITS +: WORD_BITS]),
    .rd_data   (macro_data[0])
  );

  ffa_sram u_sram_1 (
    .clk       (clk),
    .clk_macro (clk_macro),
    .rst       (rst),
    .rd_en     (rd_en[1]),
    .rd_addr   (rd_addr[0]),
    .wr_en     (wr_en[1]),
    .wr_addr   (wr_addr[0]),
    .wr_data   (wr_data[0][1*WORD_BITS +: WORD_BITS]),
    .rd_data   (macro_data[1])
  );

  ffa_sram u_sram_2 (
    .clk       (clk),
    .clk_macro (clk_macro),
    .rst       (rst),
    .rd_en     (rd_en[2]),
    .rd_addr   (rd_addr[0]),
    .wr_en     (wr_en[2]),
    .wr_addr   (wr_addr[0]),
    .wr_data   (wr_data[0][2*WORD_BITS +: WORD_BITS]),
    .rd_data   (macro_data[2])
  );

  ffa_sram u_sram_3 (
    .clk       (clk),
    .clk_macro (clk_macro),
    .rst       (rst),
    .rd_en     (rd_en[3]),
    .rd_addr   (rd_addr[0]),
    .wr_en     (wr_en[3]),
    .wr_addr   (wr_addr[0]),
    .wr_data   (wr_data[0][3*WORD_BITS +: WORD_BITS]),
    .rd_data   (macro_data[3])
  );

  // bank 1
  ffa_sram u_sram_4 (
    .clk       (clk),
    .clk_macro (clk_macro),
    .rst       (rst),
    .rd_en     (rd_en[4]),
    .rd_addr   (rd_addr[1]),
    .wr_en     (wr_en[4]),
    .wr_addr   (wr_addr[1]),
    .wr_data   (wr_data[1][0*WORD_BITS +: WORD_BITS]),
    .rd_data   (macro_data[4])
  );

  ffa_sram u_sram_5 (
    .clk       (clk),
    .clk_macro (clk_macro),
    .rst       (rst),
    .rd_en     (rd_en[5]),
    .rd_addr   (rd_addr[1]),
    .wr_en     (wr_en[5]),
    .wr_addr   (wr_addr[1]),
    .wr_data   (wr_data[1][1*WORD_BITS +: WORD_BITS]),
    .rd_data   (macro_data[5])
  );

  ffa_sram u_sram_6 (
    .clk       (clk),
    .clk_macro (clk_macro),
    .rst       (rst),
    .rd_en     (rd_en[6]),
    .rd_addr   (rd_addr[1]),
    .wr_en     (wr_en[6]),
    .wr_addr   (wr_addr[1]),
    .wr_data   (wr_data[1][2*WORD_BITS +: WORD_BITS]),
    .rd_data   (macro_data[6])
  );

  ffa_sram u_sram_7 (
    .clk       (clk),
    .clk_macro (clk_macro),
    .rst       (rst),
    .rd_en     (rd_en[7]),
    .rd_addr   (rd_addr[1]),
    .wr_en     (wr_en[7]),
    .wr_addr   (wr_addr[1]),
    .wr_data   (wr_data[1][3*WORD_BITS +: WORD_BITS]),
    .rd_data   (macro_data[7])
  );

  // read data valid two cycles after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= '0;
      read_done <= '0;
    end else begin
      read_issued <= rd_en;
      read_done <= read_issued;
    end
  end

  // read-data registers beside the macros
  always_ff @(posedge clk) begin
    for (int m = 0; m < BUFFER_MACROS; m++) begin
      if (read_done[m]) begin
        rd_data[m / BANK_MACROS][(m % BANK_MACROS)*WORD_BITS +: WORD_BITS] <= macro_data[m];
      end
    end
  end

endmodule
