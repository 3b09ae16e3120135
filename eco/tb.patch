diff --git a/tb/gnateater_saturation_tb.sv b/tb/gnateater_saturation_tb.sv
new file mode 100644
index 0000000..621c602
--- /dev/null
+++ b/tb/gnateater_saturation_tb.sv
@@ -0,0 +1,563 @@
+module gnateater_saturation_tb;
+
+  import gnateater_model_pkg::*;
+  import gnateater_tb_pkg::*;
+
+  localparam real LEAD = 1.0;             // outputs are sampled this long before a rising edge
+  localparam int  COUNTERS = 5;
+  localparam bit [31:0] TOP_PRESET = 32'hFFFFFFFD;
+  localparam bit [31:0] TRIAL_PRESET = 32'h5A5A5A5A;
+  localparam int  DROPS_PAST_TOP = 5;
+  localparam int  TRIALS = 8;             // leads tried at one phase of reg_clk
+  localparam int  SETTLE = 64;            // cycles from the last beat of a frame to its count
+
+  // Queues of the drops, in groups that exist
+  localparam int  LIMIT_QUEUE = 20;
+  localparam int  CLASS_QUEUE = 21;
+  localparam int  NOBUF_QUEUE = 22;
+  localparam int  OVERLENGTH_QUEUE = 23;
+
+  // CLOCKS AND RESETS
+  real    clk_period;
+  real    reg_clk_period;
+  real    tck_period;
+  real    reg_clk_stretch;
+  logic   clk;
+  logic   clk_sample;
+  logic   reg_clk;
+  logic   reg_sample;
+  logic   tck;
+  logic   rst_n;
+  logic   reg_rst_n;
+  logic   trst_n;
+
+  // PORTS
+  logic        s_axis_tvalid;
+  logic        s_axis_tready;
+  logic [63:0] s_axis_tdata;
+  logic [7:0]  s_axis_tkeep;
+  logic        s_axis_tlast;
+  logic [8:0]  s_axis_tuser;
+  logic        m_axis_tvalid;
+  logic        m_axis_tready;
+  logic [63:0] m_axis_tdata;
+  logic [7:0]  m_axis_tkeep;
+  logic        m_axis_tlast;
+  logic [7:0]  m_axis_tuser;
+  logic [3:0]  acm_profile;
+  logic        acm_strobe;
+  logic        csr_req;
+  logic        csr_write;
+  logic [15:0] csr_addr;
+  logic [31:0] csr_wdata;
+  logic        csr_ack;
+  logic [31:0] csr_rdata;
+  logic        jtag_tms;
+  logic        jtag_tdi;
+  logic        jtag_tdo;
+  logic        scan_en;
+  logic [15:0] scan_in;
+  logic [15:0] scan_out;
+
+  gnateater dut (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .reg_clk       (reg_clk),
+    .reg_rst_n     (reg_rst_n),
+    .tck           (tck),
+    .trst_n        (trst_n),
+    .s_axis_tvalid (s_axis_tvalid),
+    .s_axis_tready (s_axis_tready),
+    .s_axis_tdata  (s_axis_tdata),
+    .s_axis_tkeep  (s_axis_tkeep),
+    .s_axis_tlast  (s_axis_tlast),
+    .s_axis_tuser  (s_axis_tuser),
+    .m_axis_tvalid (m_axis_tvalid),
+    .m_axis_tready (m_axis_tready),
+    .m_axis_tdata  (m_axis_tdata),
+    .m_axis_tkeep  (m_axis_tkeep),
+    .m_axis_tlast  (m_axis_tlast),
+    .m_axis_tuser  (m_axis_tuser),
+    .acm_profile   (acm_profile),
+    .acm_strobe    (acm_strobe),
+    .csr_req       (csr_req),
+    .csr_write     (csr_write),
+    .csr_addr      (csr_addr),
+    .csr_wdata     (csr_wdata),
+    .csr_ack       (csr_ack),
+    .csr_rdata     (csr_rdata),
+    .jtag_tms      (jtag_tms),
+    .jtag_tdi      (jtag_tdi),
+    .jtag_tdo      (jtag_tdo),
+    .scan_en       (scan_en),
+    .scan_in       (scan_in),
+    .scan_out      (scan_out)
+  );
+
+  // BENCH PARTS
+  ingress_driver u_ingress (
+    .clk           (clk),
+    .sample        (clk_sample),
+    .s_axis_tvalid (s_axis_tvalid),
+    .s_axis_tready (s_axis_tready),
+    .s_axis_tdata  (s_axis_tdata),
+    .s_axis_tkeep  (s_axis_tkeep),
+    .s_axis_tlast  (s_axis_tlast),
+    .s_axis_tuser  (s_axis_tuser)
+  );
+
+  egress_monitor u_egress (
+    .clk           (clk),
+    .sample        (clk_sample),
+    .m_axis_tvalid (m_axis_tvalid),
+    .m_axis_tready (m_axis_tready),
+    .m_axis_tdata  (m_axis_tdata),
+    .m_axis_tkeep  (m_axis_tkeep),
+    .m_axis_tlast  (m_axis_tlast),
+    .m_axis_tuser  (m_axis_tuser)
+  );
+
+  csr_driver u_csr (
+    .reg_clk   (reg_clk),
+    .sample    (reg_sample),
+    .csr_req   (csr_req),
+    .csr_write (csr_write),
+    .csr_addr  (csr_addr),
+    .csr_wdata (csr_wdata),
+    .csr_ack   (csr_ack),
+    .csr_rdata (csr_rdata)
+  );
+
+  acm_driver u_acm (
+    .clk         (clk),
+    .acm_profile (acm_profile),
+    .acm_strobe  (acm_strobe)
+  );
+
+  scoreboard    board;
+  bench_random  random;
+  frame_factory factory;
+  real          watchdog_us;
+  longint       reg_anchor;               // clk edges counted at the last rising edge of reg_clk
+  int           clock_ratio;              // clk edges per reg_clk period
+
+  // CLOCK GENERATORS
+  initial begin
+    clk = 1'b0;
+    clk_sample = 1'b0;
+    #(LEAD);
+    forever begin
+      clk = 1'b1;
+      clk_sample = 1'b0;
+      #(clk_period / 2.0);
+      clk = 1'b0;
+      #(clk_period / 2.0 - LEAD);
+      clk_sample = 1'b1;
+      #(LEAD);
+    end
+  end
+
+  // A stretch lengthens one low phase of reg_clk, which moves its later edges against clk
+  initial begin
+    real low;
+    reg_clk = 1'b0;
+    reg_sample = 1'b0;
+    #(3.0);
+    forever begin
+      reg_clk = 1'b1;
+      reg_sample = 1'b0;
+      #(reg_clk_period / 2.0);
+      reg_clk = 1'b0;
+      low = reg_clk_period / 2.0 + reg_clk_stretch;
+      reg_clk_stretch = 0.0;
+      #(low - LEAD);
+      reg_sample = 1'b1;
+      #(LEAD);
+    end
+  end
+
+  initial begin
+    tck = 1'b0;
+    #(7.0);
+    forever begin
+      tck = 1'b1;
+      #(tck_period / 2.0);
+      tck = 1'b0;
+      #(tck_period / 2.0);
+    end
+  end
+
+  always @(posedge clk)
+    clk_edges++;
+
+  always @(posedge reg_clk)
+    reg_anchor = clk_edges;
+
+  task automatic wait_clk(int cycles);
+    repeat (cycles)
+      @(posedge clk);
+  endtask
+
+  // Returns 2 ns after the rising edge of clk with this number
+  task automatic wait_edge(longint number);
+    if (clk_edges >= number)
+      fail($sformatf("bench: edge %0d is already past", number));
+    while (clk_edges < number) begin
+      @(posedge clk);
+      #1;
+    end
+    #1;
+  endtask
+
+  // COUNTER FLOPS
+  // The counters are preset by forcing their flops for 1 ns between clock edges. A released flop
+  // keeps the forced value until its next clock edge, where an idle counter holds it.
+  bit [31:0] preset_value;
+
+`ifdef NETLIST
+  `include "counter_flops.svh"
+`else
+  task automatic force_counter(int counter);
+    case (counter)
+      0: force dut.u_csr.u_drop_limit.count = preset_value;
+      1: force dut.u_csr.u_drop_class.count = preset_value;
+      2: force dut.u_csr.u_drop_nobuf.count = preset_value;
+      3: force dut.u_csr.u_drop_queue.count = preset_value;
+      4: force dut.u_csr.u_overlength.count = preset_value;
+      default: fail($sformatf("bench: no counter %0d", counter));
+    endcase
+  endtask
+
+  task automatic release_counter(int counter);
+    case (counter)
+      0: release dut.u_csr.u_drop_limit.count;
+      1: release dut.u_csr.u_drop_class.count;
+      2: release dut.u_csr.u_drop_nobuf.count;
+      3: release dut.u_csr.u_drop_queue.count;
+      4: release dut.u_csr.u_overlength.count;
+      default: fail($sformatf("bench: no counter %0d", counter));
+    endcase
+  endtask
+
+  function automatic bit [31:0] counter_flops(int counter);
+    case (counter)
+      0: return dut.u_csr.u_drop_limit.count;
+      1: return dut.u_csr.u_drop_class.count;
+      2: return dut.u_csr.u_drop_nobuf.count;
+      3: return dut.u_csr.u_drop_queue.count;
+      4: return dut.u_csr.u_overlength.count;
+      default: return '0;
+    endcase
+  endfunction
+`endif
+
+  function automatic string counter_name(int counter);
+    string names[COUNTERS] = '{"DROP_LIMIT", "DROP_CLASS", "DROP_NOBUF", "DROP_QUEUE", "OVERLENGTH"};
+    return names[counter];
+  endfunction
+
+  // COUNT FOLLOWER
+  // Every change of the watched counter's flops is logged. Outside a clear, a change other than a
+  // count of one is an error, which catches a wrap that a later read would not see.
+  int        watched;
+  bit [31:0] last_count;
+  bit        clear_window;
+  longint    change_edge[$];
+  bit [31:0] change_value[$];
+
+  initial begin
+    bit [31:0] count;
+    forever begin
+      @(posedge clk);
+      #1;
+      if (watched < 0)
+        continue;
+      count = counter_flops(watched);
+      if (count == last_count)
+        continue;
+      change_edge.push_back(clk_edges);
+      change_value.push_back(count);
+      if (!(count == drop_count(last_count, 1) || (clear_window && count <= 1)))
+        fail($sformatf("%s went from %08h to %08h at edge %0d", counter_name(watched), last_count, count, clk_edges));
+      last_count = count;
+    end
+  end
+
+  task automatic preset(int counter, bit [31:0] value);
+    watched = -1;
+    @(posedge clk);
+    #3;
+    preset_value = value;
+    force_counter(counter);
+    #1;
+    release_counter(counter);
+    #1;
+    last_count = counter_flops(counter);
+    if (last_count != value)
+      fail($sformatf("%s flops hold %08h after the preset to %08h", counter_name(counter), last_count, value));
+    change_edge.delete();
+    change_value.delete();
+    watched = counter;
+  endtask
+
+  // REGISTER ACCESS
+  task automatic expect_count(int counter, bit [31:0] expected, string when);
+    u_csr.expect_value(REG_DROP_LIMIT + counter, expected, $sformatf("%s %s", counter_name(counter), when));
+  endtask
+
+  task automatic set_limit(int queue, int value);
+    board.admission.limit_other[queue] = value;
+    u_csr.write(REG_QUEUE_LIMIT + 4 * queue, 32'(value));
+    board.admission.limit[queue] = value;
+    board.admission.limit_other[queue] = -1;
+  endtask
+
+  task automatic set_reserve(int value);
+    board.admission.reserve_other = value;
+    u_csr.write(REG_EXPRESS_RESERVE, 32'(value));
+    board.admission.reserve = value;
+    board.admission.reserve_other = -1;
+  endtask
+
+  // DROPS
+  // Each kind of frame fails exactly one admission check, or is overlength
+  function automatic model_frame drop_frame(int counter);
+    case (counter)
+      0: return factory.make(LIMIT_QUEUE, 1'b0, 64);
+      1: return factory.make(CLASS_QUEUE, 1'b1, 64);
+      2: return factory.make(NOBUF_QUEUE, 1'b0, 64);
+      3: return factory.make(ALL_QUEUES - 1, 1'b0, 64);
+      default: return factory.make(OVERLENGTH_QUEUE, 1'b0, MAX_FRAME + 8);
+    endcase
+  endfunction
+
+  // The queue limit of 0 and the reserve of 2047 cells drop every frame that reaches their checks
+  task automatic arrange(int counter, bit drops_on);
+    case (counter)
+      0: set_limit(LIMIT_QUEUE, drops_on ? 0 : BUFFER_CELLS);
+      2: set_reserve(drops_on ? 2047 : MAX_CELLS);
+      default: ;
+    endcase
+  endtask
+
+  task automatic drop(int counter);
+    u_ingress.send(drop_frame(counter));
+    u_ingress.wait_idle();
+    wait_clk(SETTLE);
+  endtask
+
+  // CLEAR MEETING A DROP
+  // The write starts just after the rising edge of reg_clk that follows clk edge anchor, and the
+  // frame's first beat is queued lead edges after the anchor. Both clocks run at fixed periods, so
+  // the same lead gives the same core cycles every time. The count changes that follow are
+  // returned as edges relative to the anchor.
+  task automatic clear_with_drop(int counter, int lead, output longint edges[$], output bit [31:0] values[$]);
+    longint anchor = reg_anchor;
+    while (anchor < clk_edges + (lead < 0 ? -lead : 0) + 8)
+      anchor += clock_ratio;
+    change_edge.delete();
+    change_value.delete();
+    clear_window = 1'b1;
+    fork
+      begin
+        while (reg_anchor < anchor) begin
+          @(posedge reg_clk);
+          #1;
+        end
+        if (reg_anchor != anchor)
+          fail("bench: reg_clk is out of step with clk");
+        u_csr.write(REG_DROP_LIMIT + counter, 32'h0);
+      end
+      begin
+        wait_edge(anchor + lead);
+        u_ingress.send(drop_frame(counter));
+        u_ingress.wait_idle();
+      end
+    join
+    wait_clk(SETTLE);
+    clear_window = 1'b0;
+    edges.delete();
+    values.delete();
+    foreach (change_edge[index]) begin
+      edges.push_back(change_edge[index] - anchor);
+      values.push_back(change_value[index]);
+    end
+  endtask
+
+  // From a count far from the top, the lead is moved until the clear and the drop land on one
+  // edge, which shows as a change straight to one. A drop's count can land on fewer edges than a
+  // clear, so when the lead starts to repeat, reg_clk is moved by one clk period and the search
+  // goes on.
+  task automatic find_lead(int counter, output int lead, output longint clear_edge);
+    longint edges[$];
+    bit [31:0] values[$];
+    bit tried[int];
+    lead = 0;
+    clear_edge = -1;
+    for (int shift = 0; shift < clock_ratio; shift++) begin
+      tried.delete();
+      while (!tried.exists(lead) && tried.size() < TRIALS) begin
+        tried[lead] = 1'b1;
+        preset(counter, TRIAL_PRESET);
+        clear_with_drop(counter, lead, edges, values);
+        if (edges.size() == 1 && values[0] == drop_count(0, 1)) begin
+          clear_edge = edges[0];
+          note($sformatf("%s: clear and drop meet at lead %0d, with reg_clk moved %0d times", counter_name(counter), lead, shift));
+          return;
+        end
+        if (edges.size() == 2 && values[0] == TRIAL_PRESET + 1 && values[1] == 0)
+          lead += int'(edges[1] - edges[0]);
+        else if (edges.size() == 2 && values[0] == 0 && values[1] == 1)
+          lead -= int'(edges[1] - edges[0]);
+        else begin
+          fail($sformatf("%s: a clear and one drop changed the count %0d times, last to %08h", counter_name(counter),
+                         edges.size(), edges.size() > 0 ? values[edges.size() - 1] : TRIAL_PRESET));
+          return;
+        end
+      end
+      reg_clk_stretch = clk_period;
+      repeat (2)
+        @(posedge reg_clk);
+    end
+    fail($sformatf("%s: no clear met a drop at any phase of reg_clk", counter_name(counter)));
+  endtask
+
+  // ONE COUNTER
+  task automatic saturate(int counter);
+    bit [31:0] expected;
+    longint edges[$];
+    bit [31:0] values[$];
+    longint clear_edge;
+    int lead;
+
+    arrange(counter, 1'b1);
+    find_lead(counter, lead, clear_edge);
+
+    // up to the top and past it
+    preset(counter, TOP_PRESET);
+    expected = TOP_PRESET;
+    expect_count(counter, expected, "after the preset");
+    for (int index = 1; index <= 2 + DROPS_PAST_TOP; index++) begin
+      drop(counter);
+      expected = drop_count(expected, 1);
+      expect_count(counter, expected, $sformatf("after %0d drops from %08h", index, TOP_PRESET));
+    end
+    if (expected != DROP_COUNT_MAX)
+      fail("bench: the drops did not reach the top");
+    wait_clk(500);
+    expect_count(counter, DROP_COUNT_MAX, "500 cycles later");
+
+    // a clear that meets a drop at the top
+    if (clear_edge >= 0) begin
+      clear_with_drop(counter, lead, edges, values);
+      if (edges.size() != 1 || edges[0] != clear_edge || values[0] != drop_count(0, 1))
+        fail($sformatf("%s: a clear meeting a drop at the top changed the count %0d times, first to %08h at edge %0d, not once to 1 at %0d",
+                       counter_name(counter), edges.size(), edges.size() > 0 ? values[0] : 32'h0, edges.size() > 0 ? edges[0] : -1,
+                       clear_edge));
+      expect_count(counter, drop_count(0, 1), "after a clear that met a drop");
+    end
+    watched = -1;
+    arrange(counter, 1'b0);
+  endtask
+
+  // RESET
+  task automatic power_on();
+    bit [31:0] value;
+    rst_n = 1'b0;
+    reg_rst_n = 1'b0;
+    trst_n = 1'b0;
+    fork
+      #(clk_period) rst_n = 1'b1;
+      #(reg_clk_period) reg_rst_n = 1'b1;
+      #(tck_period) trst_n = 1'b1;
+    join
+    u_egress.enabled = 1'b1;
+    u_csr.enabled = 1'b1;
+    u_csr.read(REG_STATUS, value);
+    if (value[0] !== 1'b1)
+      fail($sformatf("STATUS reads %08h after the initialization pass", value));
+  endtask
+
+  // Groups above GROUPS read 0 in GROUP_RATE, whose reset value is 0xFFFF
+  task automatic find_groups();
+    bit [31:0] value;
+    groups = 8;
+    for (int group = 15; group >= 8; group--) begin
+      u_csr.read(REG_GROUP_RATE + 2 * group, value);
+      if (value != 0) begin
+        groups = group + 1;
+        break;
+      end
+    end
+    queues = 16 * groups;
+    board.admission.queues = queues;
+    if (queues == ALL_QUEUES)
+      fail("all 256 queue numbers are valid, so DROP_QUEUE cannot count");
+  endtask
+
+  task automatic drain();
+    int cycles = 0;
+    u_ingress.wait_idle();
+    while (cycles < 100000) begin
+      if (board.outstanding() == 0 && !board.channel_open[0] && !board.channel_open[1] && clk_edges - u_egress.last_beat_edge > 300)
+        break;
+      wait_clk(16);
+      cycles += 16;
+    end
+    board.settle();
+  endtask
+
+  // RUN
+  initial begin
+    clk_period = 10.0;
+    reg_clk_period = 40.0;
+    tck_period = 50.0;
+    reg_clk_stretch = 0.0;
+    clock_ratio = int'(reg_clk_period / clk_period);
+    errors = 0;
+    clk_edges = 0;
+    reg_anchor = 0;
+    watched = -1;
+    clear_window = 1'b0;
+    watchdog_us = 2000.0;
+    random = new(64'h5A7_0F_C0DE_5A7E);
+    factory = new(random);
+    board = new(ALL_QUEUES);
+    u_ingress.board = board;
+    u_egress.board = board;
+    jtag_tms = 1'b1;
+    jtag_tdi = 1'b0;
+    scan_en = 1'b0;
+    scan_in = '0;
+
+    power_on();
+    find_groups();
+    u_csr.expect_value(REG_ID, ID_VALUE, "ID");
+    for (int counter = 0; counter < COUNTERS; counter++)
+      saturate(counter);
+    for (int counter = 0; counter < COUNTERS; counter++)
+      expect_count(counter, drop_count(0, 1), "at the end");
+    drain();
+
+    if (errors > 0) begin
+      $display("BENCH FAIL: %0d errors", errors);
+      $display("SATURATION FAIL");
+    end else begin
+      $display("BENCH PASS");
+      $display("SATURATION PASS");
+    end
+    $finish;
+  end
+
+  // WATCHDOG
+  initial begin
+    #1;
+    while ($realtime < watchdog_us * 1000.0)
+      #(10000.0);
+    $display("ERROR: watchdog after %0.0f us", watchdog_us);
+    $display("BENCH FAIL: watchdog");
+    $display("SATURATION FAIL");
+    $finish;
+  end
+
+endmodule
