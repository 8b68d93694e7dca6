// AXI4-Lite slave and register bank.
// The slave takes one access at a time, a write once both its address and
// data are valid and ahead of a read offered in the same cycle. Registers
// answer in the cycle after the address is taken; a code window access is
// handed to acq_code_banks as a four-phase request and answered on its
// acknowledge.
module acq_axil_regs #(
  parameter int PEAK_DEPTH = acq_pkg::PEAK_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [12:0] s_axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [12:0] s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        ctrl_enable,
  input  logic        status_busy,
  input  logic [1:0]  status_user,
  input  logic        status_report,
  input  logic        status_stall,
  input  logic [15:0] short_count,
  input  logic [15:0] long_count,
  input  logic [15:0] user_count,

  output logic        host_req,
  output logic        host_we,
  output logic [9:0]  host_addr,
  output logic [31:0] host_wdata,
  output logic [3:0]  host_wstrb,
  input  logic        host_ack,
  input  logic [31:0] host_rdata
);

  localparam logic [31:0] IdValue = 32'h5041_4351;
  localparam logic [1:0]  Okay    = 2'b00;
  localparam logic [1:0]  SlvErr  = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    ADDRESS,
    DECODE,
    CODE,
    RESPONSE
  } state_t;

  state_t      state_q;
  logic        write_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  bresp_q;
  logic [1:0]  rresp_q;
  logic        req_q;

  logic        bank_clk;
  logic        bank_enable;
  logic [10:0] address_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        ctrl_enable_q;
  logic [31:0] rdata_q;

  logic        code_access;
  logic        mapped;
  logic [31:0] register_value;

  // Decode of the held word address
  assign code_access = address_q[10];
  assign mapped      = code_access | (address_q < 11'd6);

  always_comb begin
    unique case (address_q)
      11'd0:   register_value = IdValue;
      11'd1:   register_value = {31'd0, ctrl_enable_q};
      11'd2:   register_value = {16'd0, 8'(PEAK_DEPTH), 3'd0, status_stall, status_report, status_user, status_busy};
      11'd3:   register_value = {16'd0, short_count};
      11'd4:   register_value = {16'd0, long_count};
      11'd5:   register_value = {16'd0, user_count};
      default: register_value = '0;
    endcase
  end

  // Access state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      write_q   <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
      bresp_q   <= Okay;
      rresp_q   <= Okay;
      req_q     <= 1'b0;
    end else begin
      unique case (state_q)
        IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid) begin
            awready_q <= 1'b1;
            wready_q  <= 1'b1;
            write_q   <= 1'b1;
            state_q   <= ADDRESS;
          end else if (s_axil_arvalid) begin
            arready_q <= 1'b1;
            write_q   <= 1'b0;
            state_q   <= ADDRESS;
          end
        end

        ADDRESS: begin
          awready_q <= 1'b0;
          wready_q  <= 1'b0;
          arready_q <= 1'b0;
          state_q   <= DECODE;
        end

        DECODE: begin
          if (code_access) begin
            // A new request waits until the last acknowledge has gone
            if (!host_ack) begin
              req_q   <= 1'b1;
              state_q <= CODE;
            end
          end else begin
            bvalid_q <= write_q;
            rvalid_q <= ~write_q;
            bresp_q  <= mapped ? Okay : SlvErr;
            rresp_q  <= mapped ? Okay : SlvErr;
            state_q  <= RESPONSE;
          end
        end

        CODE: begin
          if (host_ack) begin
            req_q    <= 1'b0;
            bvalid_q <= write_q;
            rvalid_q <= ~write_q;
            bresp_q  <= Okay;
            rresp_q  <= Okay;
            state_q  <= RESPONSE;
          end
        end

        RESPONSE: begin
          if ((bvalid_q && s_axil_bready) || (rvalid_q && s_axil_rready)) begin
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            state_q  <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Register bank, clocked only while an access is being taken or answered
  // The gate also opens during reset, see the top's clock gates
  assign bank_enable = (state_q == ADDRESS) | (state_q == DECODE) | (state_q == CODE) | ~rst_n;

  acq_clock_gate u_cg_regs (
    .clk       (clk),
    .enable    (bank_enable),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q     <= '0;
      wdata_q       <= '0;
      wstrb_q       <= '0;
      ctrl_enable_q <= 1'b0;
      rdata_q       <= '0;
    end else begin
      unique case (state_q)
        ADDRESS: begin
          address_q <= write_q ? s_axil_awaddr[12:2] : s_axil_araddr[12:2];
          wdata_q   <= s_axil_wdata;
          wstrb_q   <= s_axil_wstrb;
        end

        DECODE: begin
          if (write_q && address_q == 11'd1 && wstrb_q[0]) begin
            ctrl_enable_q <= wdata_q[0];
          end
          if (!write_q && !code_access) begin
            rdata_q <= register_value;
          end
        end

        CODE: begin
          // Loaded in every cycle of a code read. The word is held from the
          // acknowledge on, which ends the state, so the last load takes it, and
          // host_ack drives no read-data enable.
          if (!write_q) begin
            rdata_q <= host_rdata;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready  = wready_q;
  assign s_axil_arready = arready_q;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_bresp   = bresp_q;
  assign s_axil_rvalid  = rvalid_q;
  assign s_axil_rresp   = rresp_q;
  assign s_axil_rdata   = rdata_q;

  assign ctrl_enable = ctrl_enable_q;
  assign host_req    = req_q;
  assign host_we     = write_q;
  assign host_addr   = address_q[9:0];
  assign host_wdata  = wdata_q;
  assign host_wstrb  = wstrb_q;

endmodule
