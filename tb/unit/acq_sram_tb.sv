// Unit testbench of the SRAM wrappers: read latency, hold and write masks
`timescale 1ns / 1ps
module acq_sram_tb;

  localparam int LATENCY = acq_pkg::SRAM_LATENCY;
  localparam int CYCLES  = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  // two-port wrappers
  logic        wr_en = 1'b0;
  logic        rd_en = 1'b0;
  logic [8:0]  wr_addr = '0;
  logic [8:0]  rd_addr = '0;
  logic [31:0] wr_data = '0;
  logic [31:0] rd_data_2p512;
  logic [31:0] rd_data_2p256;

  acq_sram_2p_512x32 u_2p512 (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data_2p512)
  );

  acq_sram_2p_256x32 u_2p256 (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (wr_en),
    .wr_addr (wr_addr[7:0]),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr[7:0]),
    .rd_data (rd_data_2p256)
  );

  // single-port wrappers
  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [8:0]  addr = '0;
  logic [31:0] mask = '0;
  logic [31:0] rd_data_1p512;
  logic [31:0] rd_data_1p256;

  acq_sram_1p_512x32 u_1p512 (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (en),
    .we      (we),
    .addr    (addr),
    .wr_data (wr_data),
    .wr_mask (mask),
    .rd_data (rd_data_1p512)
  );

  acq_sram_1p_256x32 u_1p256 (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (en),
    .we      (we),
    .addr    (addr[7:0]),
    .wr_data (wr_data),
    .rd_data (rd_data_1p256)
  );

  // reference contents and expected read data by cycle
  logic [31:0] memory_2p512 [512];
  logic [31:0] memory_2p256 [256];
  logic [31:0] memory_1p512 [512];
  logic [31:0] memory_1p256 [256];
  logic [31:0] expect_2p512 [CYCLES + 8];
  logic [31:0] expect_2p256 [CYCLES + 8];
  logic [31:0] expect_1p512 [CYCLES + 8];
  logic [31:0] expect_1p256 [CYCLES + 8];
  bit          known_2p [CYCLES + 8];
  bit          known_1p [CYCLES + 8];

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int seed = 1;

  task automatic check(string name, logic [31:0] got, logic [31:0] expected);
    checked++;
    if (got !== expected) begin
      errors++;
      if (errors < 20) $display("cycle %0d %s: got %h, expected %h", cycle, name, got, expected);
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    for (int i = 0; i < 512; i++) begin
      memory_2p512[i] = '0;
      memory_1p512[i] = '0;
      if (i < 256) begin
        memory_2p256[i] = '0;
        memory_1p256[i] = '0;
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      @(posedge clk);
      cycle++;
      @(negedge clk);

      // read data presented in this cycle
      if (known_2p[cycle]) begin
        check("2p 512x32", rd_data_2p512, expect_2p512[cycle]);
        check("2p 256x32", rd_data_2p256, expect_2p256[cycle]);
      end
      if (known_1p[cycle]) begin
        check("1p 512x32", rd_data_1p512, expect_1p512[cycle]);
        check("1p 256x32", rd_data_1p256, expect_1p256[cycle]);
      end

      // every address is written once before the random traffic
      wr_data = $urandom;
      mask    = ($urandom_range(3) == 0) ? $urandom : '1;
      if (cycle <= 512) begin
        wr_en   = 1'b1;
        rd_en   = 1'b0;
        wr_addr = 9'(cycle - 1);
        en      = 1'b1;
        we      = 1'b1;
        addr    = 9'(cycle - 1);
        mask    = '1;
      end else begin
        wr_en   = ($urandom_range(2) == 0);
        rd_en   = ($urandom_range(2) != 0);
        wr_addr = 9'($urandom);
        rd_addr = 9'($urandom);
        if (wr_en && rd_en && wr_addr[7:0] == rd_addr[7:0]) begin
          wr_addr = wr_addr + 9'd1;
        end
        en   = ($urandom_range(3) != 0);
        we   = ($urandom_range(2) == 0);
        addr = 9'($urandom);
      end

      // a read returns the contents left by earlier cycles and is then held
      known_2p[cycle + LATENCY]     = known_2p[cycle + LATENCY - 1] || rd_en;
      expect_2p512[cycle + LATENCY] = rd_en ? memory_2p512[rd_addr] : expect_2p512[cycle + LATENCY - 1];
      expect_2p256[cycle + LATENCY] = rd_en ? memory_2p256[rd_addr[7:0]] : expect_2p256[cycle + LATENCY - 1];
      if (wr_en) begin
        memory_2p512[wr_addr]      = wr_data;
        memory_2p256[wr_addr[7:0]] = wr_data;
      end

      known_1p[cycle + LATENCY]     = known_1p[cycle + LATENCY - 1] || (en && !we);
      expect_1p512[cycle + LATENCY] = (en && !we) ? memory_1p512[addr] : expect_1p512[cycle + LATENCY - 1];
      expect_1p256[cycle + LATENCY] = (en && !we) ? memory_1p256[addr[7:0]] : expect_1p256[cycle + LATENCY - 1];
      if (en && we) begin
        memory_1p512[addr]      = (memory_1p512[addr] & ~mask) | (wr_data & mask);
        memory_1p256[addr[7:0]] = wr_data;
      end

      if (cycle == CYCLES) begin
        $display("words checked %0d, errors %0d", checked, errors);
        $display("%0d passed, %0d failed", checked - errors, errors);
        $finish;
      end
    end
  end

endmodule
