// Single-port 256x32 SRAM, all pins registered
module acq_sram_1p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  logic        men_s1;
  logic        wen_s1;
  logic        ren_s1;
  logic [7:0]  addr_s1;
  logic [31:0] wr_data_s1;
  logic        ren_s2;
  logic [31:0] rd_data_s3;
  logic [31:0] mem_dout;
  logic        address_clk;
  logic        write_clk;
  logic        dout_clk;

  // Pin clock gates
  acq_clock_gate u_cg_address (
    .clk       (clk),
    .enable    (en | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  acq_clock_gate u_cg_write (
    .clk       (clk),
    .enable    ((en & we) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  acq_clock_gate u_cg_dout (
    .clk       (clk),
    .enable    (ren_s2 | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (dout_clk)
  );

  // Enable pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_s1 <= 1'b0;
      wen_s1 <= 1'b0;
      ren_s1 <= 1'b0;
      ren_s2 <= 1'b0;
    end else begin
      men_s1 <= en;
      wen_s1 <= en & we;
      ren_s1 <= en & ~we;
      ren_s2 <= ren_s1;
    end
  end

  // Address pin register
  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_s1 <= '0;
    end else begin
      addr_s1 <= addr;
    end
  end

  // Write data pin register
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_data_s1 <= '0;
    end else begin
      wr_data_s1 <= wr_data;
    end
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (men_s1),
    .A_WEN       (wen_s1),
    .A_REN       (ren_s1),
    .A_ADDR      (addr_s1),
    .A_DIN       (wr_data_s1),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // DOUT register, clocked only at the edge after a read, so a write leaves
  // rd_data alone. Nothing sits between the pin and the flop, because
  // clock-to-DOUT leaves little of the cycle.
  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_s3 <= '0;
    end else begin
      rd_data_s3 <= mem_dout;
    end
  end

  assign rd_data = rd_data_s3;

endmodule
