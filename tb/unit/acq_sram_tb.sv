// Unit testbench of the SRAM wrappers: read latency, hold, write masks and resets
`timescale 1ns / 1ps
module acq_sram_tb;

  localparam int LATENCY = acq_pkg::SRAM_LATENCY;
  localparam int CYCLES  = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #4.1665 clk = ~clk;

  // two-port wrappers
  logic        wr_en = 1'b0;
  logic        rd_en = 1'b0;
  logic [8:0]  wr_addr = '0;
  logic [8:0]  rd_addr = '0;
  logic [31:0] wr_data = '0;
  logic [31:0] rd_data_2p512;
  logic [31:0] rd_data_2p256;
  logic [31:0] rd_data_2p256_free;

  acq_sram_2p_512x32 u_2p512 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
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
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr[7:0]),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr[7:0]),
    .rd_data (rd_data_2p256)
  );

  acq_sram_2p_256x32 #(
    .GATED (1'b0)
  ) u_2p256_free (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr[7:0]),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr[7:0]),
    .rd_data (rd_data_2p256_free)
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
    .scan_en (scan_en),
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
    .scan_en (scan_en),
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

  // The ungated DOUT register takes the macro's held DOUT again after a reset
  logic [31:0] expect_free [CYCLES + 8];
  logic [31:0] stale_dout;

  // A request reaches the macro at the second edge after it is driven, so a
  // reset cancels the one still in the pin registers.
  bit          pending_2p_write = 1'b0;
  logic [8:0]  pending_2p_addr;
  logic [31:0] pending_2p_data;
  bit          pending_1p_write = 1'b0;
  logic [8:0]  pending_1p_addr;
  logic [31:0] pending_1p_data;
  logic [31:0] pending_1p_mask;

  // gated pin registers hold the last request, or zero after a reset
  logic [8:0]  last_wr_addr = '0;
  logic [31:0] last_wr_data = '0;
  logic [8:0]  last_rd_addr = '0;
  logic [8:0]  last_addr = '0;
  logic [31:0] last_data = '0;
  logic [31:0] last_mask = '0;

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int resets = 0;
  int reset_left = 0;
  int next_reset = 1500;
  bit release_cycle;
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
    for (int i = 0; i <= LATENCY; i++) begin
      expect_2p512[i] = '0;
      expect_2p256[i] = '0;
      expect_1p512[i] = '0;
      expect_1p256[i] = '0;
      expect_free[i]  = '0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      @(posedge clk);
      cycle++;
      @(negedge clk);

      // read data of this cycle, zero until the first read returns
      check("2p 512x32", rd_data_2p512, expect_2p512[cycle]);
      check("2p 256x32", rd_data_2p256, expect_2p256[cycle]);
      check("2p 256x32 ungated", rd_data_2p256_free, expect_free[cycle]);
      check("1p 512x32", rd_data_1p512, expect_1p512[cycle]);
      check("1p 256x32", rd_data_1p256, expect_1p256[cycle]);

      // gated pin registers
      check("2p 512x32 wr_addr_s1", 32'(u_2p512.wr_addr_s1), 32'(last_wr_addr));
      check("2p 512x32 wr_data_s1", u_2p512.wr_data_s1, last_wr_data);
      check("2p 512x32 rd_addr_s1", 32'(u_2p512.rd_addr_s1), 32'(last_rd_addr));
      check("2p 256x32 wr_addr_s1", 32'(u_2p256.wr_addr_s1), 32'(last_wr_addr[7:0]));
      check("2p 256x32 wr_data_s1", u_2p256.wr_data_s1, last_wr_data);
      check("2p 256x32 rd_addr_s1", 32'(u_2p256.rd_addr_s1), 32'(last_rd_addr[7:0]));
      check("1p 512x32 addr_s1", 32'(u_1p512.addr_s1), 32'(last_addr));
      check("1p 512x32 wr_data_s1", u_1p512.wr_data_s1, last_data);
      check("1p 512x32 wr_mask_s1", u_1p512.wr_mask_s1, last_mask);
      check("1p 256x32 addr_s1", 32'(u_1p256.addr_s1), 32'(last_addr[7:0]));
      check("1p 256x32 wr_data_s1", u_1p256.wr_data_s1, last_data);

      // A reset of 1 to 4 cycles every 1,500 cycles of random traffic. It
      // clears the reads in flight and the write still in the pin registers.
      release_cycle = 1'b0;
      if (cycle == next_reset) begin
        rst_n            = 1'b0;
        reset_left       = $urandom_range(4, 1);
        next_reset       = cycle + 1500 + $urandom_range(20);
        resets++;
        pending_2p_write = 1'b0;
        pending_1p_write = 1'b0;
        stale_dout       = expect_2p256[cycle + 1];
        for (int i = 1; i < LATENCY; i++) begin
          expect_2p512[cycle + i] = '0;
          expect_2p256[cycle + i] = '0;
          expect_1p512[cycle + i] = '0;
          expect_1p256[cycle + i] = '0;
          expect_free[cycle + i]  = '0;
        end
        last_wr_addr = '0;
        last_wr_data = '0;
        last_rd_addr = '0;
        last_addr    = '0;
        last_data    = '0;
        last_mask    = '0;
      end else if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          rst_n         = 1'b1;
          release_cycle = 1'b1;
          for (int i = 1; i < LATENCY; i++) begin
            expect_free[cycle + i] = stale_dout;
          end
        end
      end

      // writes reach the memories one cycle after they are driven
      if (pending_2p_write) begin
        memory_2p512[pending_2p_addr]      = pending_2p_data;
        memory_2p256[pending_2p_addr[7:0]] = pending_2p_data;
      end
      if (pending_1p_write) begin
        memory_1p512[pending_1p_addr]      = (memory_1p512[pending_1p_addr] & ~pending_1p_mask)
                                           | (pending_1p_data & pending_1p_mask);
        memory_1p256[pending_1p_addr[7:0]] = pending_1p_data;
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
        rd_en   = ($urandom_range(2) != 0) || release_cycle;
        wr_addr = 9'($urandom);
        rd_addr = 9'($urandom);
        if (wr_en && rd_en && wr_addr[7:0] == rd_addr[7:0]) begin
          wr_addr = wr_addr + 9'd1;
        end
        en   = ($urandom_range(3) != 0) || release_cycle;
        we   = ($urandom_range(2) == 0);
        addr = 9'($urandom);
      end

      // Requests driven during reset are dropped. A read returns the contents
      // left by earlier cycles and is then held, across writes too.
      if (!rst_n) begin
        expect_2p512[cycle + LATENCY] = expect_2p512[cycle + LATENCY - 1];
        expect_2p256[cycle + LATENCY] = expect_2p256[cycle + LATENCY - 1];
        expect_1p512[cycle + LATENCY] = expect_1p512[cycle + LATENCY - 1];
        expect_1p256[cycle + LATENCY] = expect_1p256[cycle + LATENCY - 1];
        pending_2p_write = 1'b0;
        pending_1p_write = 1'b0;
      end else begin
        expect_2p512[cycle + LATENCY] = rd_en ? memory_2p512[rd_addr] : expect_2p512[cycle + LATENCY - 1];
        expect_2p256[cycle + LATENCY] = rd_en ? memory_2p256[rd_addr[7:0]] : expect_2p256[cycle + LATENCY - 1];
        pending_2p_write = wr_en;
        pending_2p_addr  = wr_addr;
        pending_2p_data  = wr_data;
        if (wr_en) begin
          last_wr_addr = wr_addr;
          last_wr_data = wr_data;
        end
        if (rd_en) begin
          last_rd_addr = rd_addr;
        end

        expect_1p512[cycle + LATENCY] = (en && !we) ? memory_1p512[addr] : expect_1p512[cycle + LATENCY - 1];
        expect_1p256[cycle + LATENCY] = (en && !we) ? memory_1p256[addr[7:0]] : expect_1p256[cycle + LATENCY - 1];
        pending_1p_write = en && we;
        pending_1p_addr  = addr;
        pending_1p_data  = wr_data;
        pending_1p_mask  = mask;
        if (en) begin
          last_addr = addr;
        end
        if (en && we) begin
          last_data = wr_data;
          last_mask = mask;
        end
      end

      expect_free[cycle + LATENCY] = expect_2p256[cycle + LATENCY];

      if (cycle == CYCLES) begin
        $display("words checked %0d, resets %0d, errors %0d", checked, resets, errors);
        $display("%0d passed, %0d failed", checked - errors, errors);
        $finish;
      end
    end
  end

endmodule
