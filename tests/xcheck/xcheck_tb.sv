`timescale 1ns/10ps

module xcheck_tb;

  localparam logic [31:0] IDCODE = 32'h10A7E001;
  logic [31:0] id = 32'h474E5401;        // revision 1; +id= gives another revision's value

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic        csr_req = 1'b0;
  logic [15:0] csr_addr = '0;

  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire  [63:0] m_axis_tdata;
  wire  [7:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire  [7:0]  m_axis_tuser;
  wire         csr_ack;
  wire  [31:0] csr_rdata;

  gnateater dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .tck           (tck),
    .trst_n        (trst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (64'd0),
    .s_axis_tkeep  (8'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (9'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .acm_profile   (4'd0),
    .acm_strobe    (1'b0),
    .csr_req       (csr_req),
    .csr_write     (1'b0),
    .csr_addr      (csr_addr),
    .csr_wdata     (32'd0),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // clk and reg_clk run free in function and are pulsed together in shift. tck moves only in the TAP tasks.
  logic shifting = 1'b0;

  always begin
    #5ns;
    if (!shifting)
      clk = !clk;
  end

  always begin
    #20ns;
    if (!shifting)
      reg_clk = !reg_clk;
  end

  task automatic shift_pulse();
    #20ns;
    clk = 1'b1;
    reg_clk = 1'b1;
    #20ns;
    clk = 1'b0;
    reg_clk = 1'b0;
  endtask

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #25ns;
    tdo = jtag_tdo;
    tck = 1'b1;
    #25ns;
    tck = 1'b0;
  endtask

  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    data_out = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], tdo);
      data_out[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      tap_step(bit_index == 3, code[bit_index], tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // MONITORS
  // Each control output is sampled at every edge of its own clock once the resets have acted.
  logic checking = 1'b0;
  logic checking_scan = 1'b0;
  int   unknowns = 0;
  int   failures = 0;

  task automatic unknown(input string name);
    unknowns++;
    if (unknowns <= 10)
      $display("%t: %s is unknown", $time, name);
  endtask

  always @(posedge clk) begin
    if (checking && $isunknown(s_axis_tready))
      unknown("s_axis_tready");
    if (checking && $isunknown(m_axis_tvalid))
      unknown("m_axis_tvalid");
    if (checking_scan && $isunknown(scan_out))
      unknown("scan_out");
  end

  always @(posedge reg_clk) begin
    if (checking && $isunknown(csr_ack))
      unknown("csr_ack");
  end

  always @(posedge tck) begin
    if (checking && $isunknown(jtag_tdo))
      unknown("jtag_tdo");
  end

  initial begin
    void'($value$plusargs("id=%h", id));
  end

  initial begin
    logic [31:0] readback;
    logic        tdo;
    int          flush;
    int          ready_cycles;

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("flush=%d", flush))
      flush = 1000;

    // RESET
    // Every reset is asserted from the start and the TAP is clocked through it.
    repeat (3) tap_step(1'b1, 1'b0, tdo);
    #200ns;
    checking = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);

    // FUNCTION
    ready_cycles = 0;
    repeat (1500) begin
      @(posedge clk);
      if (s_axis_tready === 1'b1)
        ready_cycles++;
    end
    @(negedge reg_clk);
    csr_addr = 16'h0000;
    csr_req = 1'b1;
    for (int cycle = 0; cycle < 200 && csr_ack !== 1'b1; cycle++)
      @(negedge reg_clk);
    if (csr_ack !== 1'b1 || csr_rdata !== id) begin
      $display("ID read: csr_ack %b, csr_rdata %h", csr_ack, csr_rdata);
      failures++;
    end
    csr_req = 1'b0;
    repeat (20) @(posedge reg_clk);
    tap_data(32, '0, readback);
    if (readback !== IDCODE) begin
      $display("IDCODE reads %h", readback);
      failures++;
    end

    // SHIFT
    // Flops without a reset are unknown until the chains have been flushed with known data, and while
    // they shift through, so outputs are checked again only after the flush.
    tap_instruction(4'b0010);
    tap_data(1, 32'd1, readback);
    @(negedge clk);
    checking = 1'b0;
    shifting = 1'b1;
    clk = 1'b0;
    reg_clk = 1'b0;
    scan_en = 1'b1;
    repeat (flush) shift_pulse();
    checking = 1'b1;
    checking_scan = 1'b1;
    repeat (64) begin
      scan_in = 16'($urandom);
      shift_pulse();
    end

    if (ready_cycles == 0)
      $display("note: s_axis_tready stayed low for 1500 cycles after reset");
    if (unknowns || failures)
      $display("XCHECK FAIL: %0d unknown samples of control outputs, %0d failed reads", unknowns, failures);
    else
      $display("XCHECK PASS: s_axis_tready, m_axis_tvalid, csr_ack, jtag_tdo and scan_out known after reset and flush");
    $finish;
  end

endmodule
