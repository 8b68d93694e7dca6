// Unit testbench of acq_code_mult against a direct computation
`timescale 1ns / 1ps
module acq_code_mult_tb;

  localparam int LATENCY   = acq_pkg::CM_LATENCY;
  localparam int CODE_LEAD = acq_pkg::SRAM_LATENCY;
  localparam int CYCLES    = 20000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               wr_en = 1'b0;
  logic [8:0]         wr_addr = '0;
  logic signed [11:0] wr_re = '0;
  logic signed [11:0] wr_im = '0;
  logic               rd_en = 1'b0;
  logic [8:0]         rd_addr = '0;
  logic [31:0]        code_word = '0;
  logic signed [11:0] prod_re;
  logic signed [11:0] prod_im;

  always #4.1665 clk = ~clk;

  acq_code_mult dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_re     (wr_re),
    .wr_im     (wr_im),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .code_word (code_word),
    .prod_re   (prod_re),
    .prod_im   (prod_im)
  );

  function automatic int sat(int value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  function automatic int rhe(int value, int k);
    return (value + (1 << (k - 1)) - 1 + ((value >>> k) & 1)) >>> k;
  endfunction

  // operand values, a third of them at the extremes
  function automatic logic [11:0] operand();
    case ($urandom_range(5))
      0: return 12'h800;
      1: return 12'h7FF;
      2: return 12'($urandom_range(3) == 0 ? 12'h801 : 12'hFFF);
      default: return 12'($urandom);
    endcase
  endfunction

  int memory_re [512];
  int memory_im [512];

  // expected products by the cycle in which they are presented
  bit read_valid   [CYCLES + 16];
  int read_x_re    [CYCLES + 16];
  int read_x_im    [CYCLES + 16];
  logic [31:0] code_at [CYCLES + 16];

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int saturated = 0;
  int most_negative = 0;
  int seed = 1;
  int c_re, c_im, x_re, x_im, expect_re, expect_im, sum_re, sum_im;
  int read_cycle;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    for (int i = 0; i < CYCLES + 16; i++) begin
      code_at[i] = {4'($urandom), operand(), 4'($urandom), operand()};
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      @(posedge clk);
      cycle++;
      @(negedge clk);

      // product of the read made LATENCY cycles ago
      read_cycle = cycle - LATENCY;
      if (read_cycle >= 0 && read_valid[read_cycle]) begin
        x_re      = read_x_re[read_cycle];
        x_im      = read_x_im[read_cycle];
        c_re      = int'(signed'(code_at[read_cycle + CODE_LEAD][11:0]));
        c_im      = int'(signed'(code_at[read_cycle + CODE_LEAD][27:16]));
        sum_re    = rhe(x_re * c_re + x_im * c_im, 11);
        sum_im    = rhe(x_im * c_re - x_re * c_im, 11);
        expect_re = sat(sum_re);
        expect_im = sat(sum_im);
        if (sum_re != expect_re || sum_im != expect_im) saturated++;
        if (x_re == -2048 || x_im == -2048 || c_re == -2048 || c_im == -2048) most_negative++;
        if (int'(prod_re) != expect_re || int'(prod_im) != expect_im) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d: X (%0d, %0d) C (%0d, %0d) got (%0d, %0d), expected (%0d, %0d)",
                     cycle, x_re, x_im, c_re, c_im, prod_re, prod_im, expect_re, expect_im);
          end
        end
        checked++;
      end

      // requests of this cycle: the first 512 cycles fill the buffer
      code_word = code_at[cycle];
      if (cycle < 512) begin
        wr_en   = 1'b1;
        wr_addr = 9'(cycle);
        rd_en   = 1'b0;
      end else begin
        wr_en   = ($urandom_range(3) == 0);
        rd_en   = ($urandom_range(7) != 0);
        rd_addr = 9'($urandom);
        wr_addr = 9'($urandom);
        if (wr_en && rd_en && wr_addr == rd_addr) begin
          wr_addr = wr_addr + 9'd1;
        end
      end
      wr_re = operand();
      wr_im = operand();

      // a read sees every write requested in an earlier cycle
      read_valid[cycle] = rd_en;
      if (rd_en) begin
        read_x_re[cycle] = memory_re[rd_addr];
        read_x_im[cycle] = memory_im[rd_addr];
      end
      if (wr_en) begin
        memory_re[wr_addr] = int'(wr_re);
        memory_im[wr_addr] = int'(wr_im);
      end

      if (cycle == CYCLES) begin
        $display("products checked %0d, saturated %0d, with -2048 operands %0d, errors %0d",
                 checked, saturated, most_negative, errors);
        $display("%0d passed, %0d failed", checked - errors, errors);
        $finish;
      end
    end
  end

endmodule
