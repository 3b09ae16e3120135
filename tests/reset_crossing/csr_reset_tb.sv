// Core reset asserted while the done synchronizer resolves one reg_clk edge late.
`timescale 1ns / 1ps

module csr_reset_tb;

  logic        reg_clk = 1'b0;
  logic        clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack = 1'b0;
  logic        control_shaper_enable;
  logic [10:0] express_reserve;

  localparam logic [15:0] ADDRESS_A = 16'h1003;
  localparam logic [31:0] DATA_A = 32'h0000_0123;
  localparam logic [15:0] ADDRESS_B = 16'h1042;
  localparam logic [31:0] DATA_B = 32'h0000_0456;

  // CLOCKS
  // The phases keep reg_clk edges away from clk edges, and the reset falls between reg_clk edges.
  always #20 reg_clk = ~reg_clk;

  initial begin
    #3;
    forever #5 clk = ~clk;
  end

  csr #(.GROUPS(8)) dut (
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_rst_n),
    .clk                   (clk),
    .rst_n                 (rst_n),
    .csr_req               (csr_req),
    .csr_write             (csr_write),
    .csr_addr              (csr_addr),
    .csr_wdata             (csr_wdata),
    .csr_ack               (csr_ack),
    .csr_rdata             (csr_rdata),
    .core_ready            (1'b1),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (32'b0),
    .control_shaper_enable (control_shaper_enable),
    .init_done             (1'b1),
    .bist_active           (1'b0),
    .express_reserve       (express_reserve),
    .drop_limit_inc        (1'b0),
    .drop_class_inc        (1'b0),
    .drop_nobuf_inc        (1'b0),
    .drop_queue_inc        (1'b0),
    .overlength_inc        (1'b0)
  );

  // CORE SIDE
  // Queue registers belong to the queue manager, which answers in the cycle after the request.
  int taken;
  logic        taken_write;
  logic [15:0] taken_addr;
  logic [31:0] taken_wdata;

  always @(posedge clk) begin
    reg_ack <= reg_req;
    if (reg_req) begin
      taken <= taken + 1;
      taken_write <= reg_write;
      taken_addr <= reg_addr;
      taken_wdata <= reg_wdata;
    end
  end

  // LOAD ENABLE
  // The held fields load on accept, which may change only at a reg_clk edge or with csr_req.
  realtime edge_time = -1.0;
  realtime request_time = -1.0;
  int errors;
  bit watching;

  always @(posedge reg_clk) edge_time = $realtime;
  always @(csr_req) request_time = $realtime;

  always @(dut.accept) begin
    if (watching && $realtime != edge_time && $realtime != request_time) begin
      $display("FAIL accept changed to %0b at %0.3f ns, between reg_clk edges", dut.accept, $realtime);
      errors++;
    end
  end

  task automatic access(input logic [15:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    csr_write <= 1'b1;
    csr_addr <= address;
    csr_wdata <= data;
    csr_req <= 1'b1;
  endtask

  initial begin
    taken = 0;
    errors = 0;
    watching = 1'b0;
    #100;
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    watching = 1'b1;

    // ACCESS A
    // The host answers each level of the handshake 2 ns after it changes, so access B is raised while
    // the front end still sees the core side of access A.
    access(ADDRESS_A, DATA_A);
    wait (csr_ack);
    fork
      begin
        @(negedge dut.engaged);
        @(posedge reg_clk);
        force dut.u_done_sync.first_stage = 1'b1;
        @(posedge reg_clk);
        release dut.u_done_sync.first_stage;
      end
    join_none
    #2;
    csr_req = 1'b0;
    wait (!csr_ack);
    #2;

    // ACCESS B, WITH THE DONE SYNCHRONIZER ONE EDGE LATE
    csr_addr = ADDRESS_B;
    csr_wdata = DATA_B;
    csr_req = 1'b1;
    @(negedge dut.engaged_seen);
    #1;
    if (dut.engaged_seen || !dut.done_seen) begin
      $display("FAIL the late resolution was not reached: engaged_seen %0b, done_seen %0b",
               dut.engaged_seen, dut.done_seen);
      errors++;
    end

    // CORE RESET BETWEEN EDGES
    #16;
    rst_n = 1'b0;
    #10;
    rst_n = 1'b1;

    fork
      wait (csr_ack);
      begin
        repeat (100) @(posedge reg_clk);
        $display("FAIL access B was not acknowledged");
        errors++;
      end
    join_any
    disable fork;
    if (taken != 2 || !taken_write || taken_addr != ADDRESS_B || taken_wdata != DATA_B) begin
      $display("FAIL core took %0d accesses, the last write %0b at %h with %h", taken, taken_write,
               taken_addr, taken_wdata);
      errors++;
    end

    if (errors == 0)
      $display("PASS reset crossing: the held fields loaded only at reg_clk edges, access B taken whole");
    else
      $display("FAIL reset crossing: %0d errors", errors);
    $finish;
  end

endmodule
