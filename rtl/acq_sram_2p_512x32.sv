// Two-port 512x32 SRAM, port A writes and port B reads, all pins registered
module acq_sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        wr_en_s1;
  logic [8:0]  wr_addr_s1;
  logic [31:0] wr_data_s1;
  logic        rd_en_s1;
  logic [8:0]  rd_addr_s1;
  logic        rd_en_s2;
  logic [31:0] rd_data_s3;
  logic [31:0] mem_dout;
  logic        write_clk;
  logic        read_clk;
  logic        dout_clk;

  // Pin clock gates
  acq_clock_gate u_cg_write (
    .clk       (clk),
    .enable    (wr_en | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  acq_clock_gate u_cg_read (
    .clk       (clk),
    .enable    (rd_en | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  acq_clock_gate u_cg_dout (
    .clk       (clk),
    .enable    (rd_en_s2 | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (dout_clk)
  );

  // Enable pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_s1 <= 1'b0;
      rd_en_s1 <= 1'b0;
      rd_en_s2 <= 1'b0;
    end else begin
      wr_en_s1 <= wr_en;
      rd_en_s1 <= rd_en;
      rd_en_s2 <= rd_en_s1;
    end
  end

  // Write pin registers
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr_s1 <= '0;
      wr_data_s1 <= '0;
    end else begin
      wr_addr_s1 <= wr_addr;
      wr_data_s1 <= wr_data;
    end
  end

  // Read address pin register
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr_s1 <= '0;
    end else begin
      rd_addr_s1 <= rd_addr;
    end
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (wr_en_s1),
    .A_WEN       (wr_en_s1),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr_s1),
    .A_DIN       (wr_data_s1),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (rd_en_s1),
    .B_WEN       (1'b0),
    .B_REN       (rd_en_s1),
    .B_ADDR      (rd_addr_s1),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (mem_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // DOUT register, clocked at the edge after each read. Nothing sits between
  // the pin and the flop, because clock-to-DOUT leaves little of the cycle.
  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_s3 <= '0;
    end else begin
      rd_data_s3 <= mem_dout;
    end
  end

  assign rd_data = rd_data_s3;

endmodule
