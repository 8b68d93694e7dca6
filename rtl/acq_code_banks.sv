// Code spectrum banks and their arbiter.
// u_code0 holds users 0 and 1 and u_code1 users 2 and 3. The engine reads
// its bank without waiting; a host access takes the first cycle in which
// the engine leaves that bank alone. Host accesses arrive from the register
// domain as a four-phase request with held data and are acknowledged after
// the write is registered at the pins or the read word is captured.
module acq_code_banks (
  input  logic        clk,
  input  logic        arbiter_rst_n,
  input  logic        bank_rst_n,
  input  logic        scan_en,

  input  logic        code_rd_en,
  input  logic [9:0]  code_rd_addr,
  output logic [31:0] code_rd_data,

  input  logic        host_req,
  input  logic        host_we,
  input  logic [9:0]  host_addr,
  input  logic [31:0] host_wdata,
  input  logic [3:0]  host_wstrb,
  output logic        host_ack,
  output logic [31:0] host_rdata
);

  logic        engine_bank;
  logic        host_bank;
  logic        engine_conflict;
  logic        host_grant;
  logic [1:0]  engine_en;
  logic [1:0]  host_en;
  logic [1:0]  bank_en;
  logic [8:0]  bank_addr [2];
  logic [31:0] bank_data [2];
  logic [31:0] host_mask;

  logic        engine_bank_s1;
  logic        engine_bank_s2;
  logic        engine_bank_s3;

  logic        ready_q;
  logic        ack_q;
  logic        read_s1;
  logic        read_s2;
  logic        read_s3;
  logic        read_bank_s1;
  logic        read_bank_s2;
  logic        read_bank_s3;
  logic [31:0] host_rdata_q;
  logic        host_rdata_clk;

  // Arbitration, engine first
  assign engine_bank     = code_rd_addr[9];
  assign host_bank       = host_addr[9];
  assign engine_conflict = code_rd_en & (engine_bank == host_bank);
  assign host_grant      = ready_q & host_req & ~ack_q & ~read_s1 & ~read_s2 & ~read_s3
                         & ~engine_conflict;

  assign engine_en = {code_rd_en & engine_bank, code_rd_en & ~engine_bank};
  assign host_en   = {host_grant & host_bank, host_grant & ~host_bank};
  assign bank_en   = engine_en | host_en;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      host_mask[i*8 +: 8] = {8{host_wstrb[i]}};
    end
    for (int b = 0; b < 2; b++) begin
      bank_addr[b] = host_en[b] ? host_addr[8:0] : code_rd_addr[8:0];
    end
  end

  acq_sram_1p_512x32 u_code0 (
    .clk     (clk),
    .rst_n   (bank_rst_n),
    .scan_en (scan_en),
    .en      (bank_en[0]),
    .we      (host_en[0] & host_we),
    .addr    (bank_addr[0]),
    .wr_data (host_wdata),
    .wr_mask (host_mask),
    .rd_data (bank_data[0])
  );

  acq_sram_1p_512x32 u_code1 (
    .clk     (clk),
    .rst_n   (bank_rst_n),
    .scan_en (scan_en),
    .en      (bank_en[1]),
    .we      (host_en[1] & host_we),
    .addr    (bank_addr[1]),
    .wr_data (host_wdata),
    .wr_mask (host_mask),
    .rd_data (bank_data[1])
  );

  // Engine read word
  always_ff @(posedge clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      engine_bank_s1 <= 1'b0;
      engine_bank_s2 <= 1'b0;
      engine_bank_s3 <= 1'b0;
    end else begin
      engine_bank_s1 <= engine_bank;
      engine_bank_s2 <= engine_bank_s1;
      engine_bank_s3 <= engine_bank_s2;
    end
  end

  assign code_rd_data = engine_bank_s3 ? bank_data[1] : bank_data[0];

  // Host handshake. Nothing is granted while the arbiter is in reset, and a
  // read whose request has gone (register reset) ends without an acknowledge.
  always_ff @(posedge clk or negedge arbiter_rst_n) begin
    if (!arbiter_rst_n) begin
      ready_q      <= 1'b0;
      ack_q        <= 1'b0;
      read_s1      <= 1'b0;
      read_s2      <= 1'b0;
      read_s3      <= 1'b0;
      read_bank_s1 <= 1'b0;
      read_bank_s2 <= 1'b0;
      read_bank_s3 <= 1'b0;
    end else begin
      ready_q      <= 1'b1;
      read_s1      <= host_grant & ~host_we;
      read_s2      <= read_s1;
      read_s3      <= read_s2;
      read_bank_s1 <= host_bank;
      read_bank_s2 <= read_bank_s1;
      read_bank_s3 <= read_bank_s2;
      ack_q        <= host_req & (ack_q | (host_grant & host_we) | read_s3);
    end
  end

  // Host read word
  acq_clock_gate u_cg_host_rdata (
    .clk       (clk),
    .enable    (read_s3 | ~arbiter_rst_n),
    .scan_en   (scan_en),
    .gated_clk (host_rdata_clk)
  );

  always_ff @(posedge host_rdata_clk or negedge arbiter_rst_n) begin
    if (!arbiter_rst_n) begin
      host_rdata_q <= '0;
    end else begin
      host_rdata_q <= read_bank_s3 ? bank_data[1] : bank_data[0];
    end
  end

  assign host_ack   = ack_q;
  assign host_rdata = host_rdata_q;

endmodule
