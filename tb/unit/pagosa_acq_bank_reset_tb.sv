// Unit testbench of the code banks' pin-register reset, in the top
`timescale 1ns / 1ps
module pagosa_acq_bank_reset_tb;

  localparam logic [31:0] CODE_WORD = 32'h0A5C_03E1;
  localparam int ERROR_LIMIT = 20;

  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;

  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [12:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [12:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        m_axis_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // s_axil_aclk rises 0.5 ns after every other clk rise
  always #4.1665 clk = ~clk;

  initial begin
    forever begin
      @(posedge clk);
      #0.5 s_axil_aclk = ~s_axil_aclk;
    end
  end

  pagosa_acq dut (.*);

  // With the engine idle the read word of the code banks comes from the
  // DOUT pin register of u_code0, so it shows whether that bank was reset.
  logic [31:0] code_rd_data;
  assign code_rd_data = dut.u_code_banks.code_rd_data;

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) cycle++;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // The read word in each of the next cycles, sampled before the edge
  task automatic expect_word(input logic [31:0] expected, input int cycles, input string where);
    repeat (cycles) begin
      @(negedge clk);
      if (code_rd_data !== expected)
        fail($sformatf("%s: code read word %h, expected %h", where, code_rd_data, expected));
    end
  endtask

  task automatic axil_write(input logic [12:0] address, input logic [31:0] data);
    @(negedge s_axil_aclk);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    do @(negedge s_axil_aclk); while (!(s_axil_awready && s_axil_wready));
    @(negedge s_axil_aclk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    while (!s_axil_bvalid) @(negedge s_axil_aclk);
    if (s_axil_bresp !== 2'd0) fail($sformatf("write of %h answered %0d", address, s_axil_bresp));
    @(negedge s_axil_aclk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [12:0] address, output logic [31:0] data);
    @(negedge s_axil_aclk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    do @(negedge s_axil_aclk); while (!s_axil_arready);
    @(negedge s_axil_aclk);
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    while (!s_axil_rvalid) @(negedge s_axil_aclk);
    data = s_axil_rdata;
    @(negedge s_axil_aclk);
    s_axil_rready = 1'b0;
  endtask

  // Resets at their minimum lengths, asserted 1 ns after an edge of both clocks
  task automatic pulse_resets(input bit core, input bit register);
    @(posedge s_axil_aclk);
    #1;
    if (core) rst_n = 1'b0;
    if (register) s_axil_aresetn = 1'b0;
    fork
      if (core) begin
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      if (register) begin
        repeat (4) @(posedge s_axil_aclk);
        #1 s_axil_aresetn = 1'b1;
      end
    join
  endtask

  logic [31:0] read_word;

  initial begin
    // Power-up from a random state, both resets low from time zero. The bank
    // domain is in reset from the second clk edge.
    repeat (2) @(posedge clk);
    expect_word('0, 6, "power-up reset");
    #1;
    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;
    expect_word('0, 8, "after the power-up reset");

    // Load the DOUT register of u_code0 with a host read of user 0, word 0
    axil_write(13'h1000, CODE_WORD);
    axil_read(13'h1000, read_word);
    if (read_word !== CODE_WORD) fail($sformatf("code word read back as %h, expected %h", read_word, CODE_WORD));
    expect_word(CODE_WORD, 2, "after the host read");

    // Neither reset alone touches the bank pin registers
    fork
      pulse_resets(1'b1, 1'b0);
      expect_word(CODE_WORD, 12, "core reset alone");
    join
    expect_word(CODE_WORD, 4, "after the core reset");
    fork
      pulse_resets(1'b0, 1'b1);
      expect_word(CODE_WORD, 16, "register reset alone");
    join
    expect_word(CODE_WORD, 4, "after the register reset");

    // Both together clear them, the read word included
    fork
      pulse_resets(1'b1, 1'b1);
      begin
        @(posedge s_axil_aclk);
        repeat (3) @(posedge clk);
        expect_word('0, 12, "both resets");
      end
    join
    expect_word('0, 8, "after both resets");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
