// Control outputs of a netlist after both resets, in four states
`timescale 1ns / 1ps
module reset_xcheck_tb;

  localparam real PERIOD_NS = 8.333;
  localparam real ACLK_OFFSET_NS = 0.5;
  localparam int RESET_CYCLES = 16;
  parameter int FIRST_SAMPLE = 12;
  localparam int AFTER_CYCLES = 64;

  logic        clk = 1'b0;
  logic        s_axil_aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axil_aresetn = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic [12:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [12:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  pagosa_acq dut (.*);

  // s_axil_aclk is clk divided by two, a little after every other clk rise
  always #(PERIOD_NS / 2) clk = ~clk;
  always @(posedge clk) begin
    if (!s_axil_aclk) #(ACLK_OFFSET_NS) s_axil_aclk = 1'b1;
    else #(ACLK_OFFSET_NS) s_axil_aclk = 1'b0;
  end

  // Control outputs, in the order printed
  wire [11:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                         s_axil_arready, s_axil_bvalid, s_axil_rvalid, s_axil_bresp, s_axil_rresp};
  string names [12] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready",
                        "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid", "s_axil_bresp[1]", "s_axil_bresp[0]",
                        "s_axil_rresp[1]", "s_axil_rresp[0]"};
  int unknown [12];
  int first [12];
  int samples = 0;

  // Outputs are sampled mid-cycle, from the sixth register-clock cycle of the reset, when
  // both synchronizers have passed it on.
  task automatic sample(input int cycle);
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (control[11 - bit_index] !== 1'b0 && control[11 - bit_index] !== 1'b1) begin
        if (unknown[bit_index] == 0) first[bit_index] = cycle;
        unknown[bit_index]++;
      end
    end
    samples++;
  endtask

  // STATUS in the first read after both resets: every defined field known, and the
  // sticky REPORT_STALL bit clear
  logic [31:0] status_word;
  task automatic read_status();
    @(negedge s_axil_aclk);
    s_axil_araddr = 13'h008;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    @(posedge s_axil_aclk);
    while (s_axil_arready !== 1'b1) @(posedge s_axil_aclk);
    @(negedge s_axil_aclk);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1) @(negedge s_axil_aclk);
    status_word = s_axil_rdata;
  endtask

  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES + AFTER_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
      end
      if (cycle >= FIRST_SAMPLE) sample(cycle);
    end
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      $display("OUTPUT %s UNKNOWN %0d FIRST %0d", names[bit_index], unknown[bit_index],
               unknown[bit_index] ? first[bit_index] : -1);
    end
    $display("SAMPLES %0d FROM %0d RELEASE %0d", samples, FIRST_SAMPLE, RESET_CYCLES);
    fork
      read_status();
      begin
        repeat (64) @(posedge clk);
        status_word = 'x;
        $display("STATUS read not answered");
      end
    join_any
    $display("STATUS %b", status_word);
    $finish;
  end
endmodule
