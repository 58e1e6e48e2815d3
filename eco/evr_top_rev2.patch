diff -ruN a/rtl/evr_axi_slave.v b/rtl/evr_axi_slave.v
--- a/rtl/evr_axi_slave.v
+++ b/rtl/evr_axi_slave.v
@@ -28,7 +28,8 @@
     output reg  [15:2] request_address,
     output reg  [24:0] request_data,
     input  wire        response_toggle,
-    input  wire [31:0] response_data
+    input  wire [31:0] response_data,
+    input  wire [4:0]  response_groups
 );
 
     reg        core_open;
@@ -235,7 +236,7 @@
         if (!rst_n) begin
             s_axi_rdata <= 32'd0;
         end else if (answered & ~request_write) begin
-            s_axi_rdata <= response_data;
+            s_axi_rdata <= {response_data[31:8], response_data[7:3] | response_groups, response_data[2:0]};
         end
     end
 
diff -ruN a/rtl/evr_bist_ctrl.v b/rtl/evr_bist_ctrl.v
--- a/rtl/evr_bist_ctrl.v
+++ b/rtl/evr_bist_ctrl.v
@@ -19,7 +19,8 @@
     input  wire       clear_running,
 
     output reg        status_done,
-    output reg        status_failed
+    output reg        status_failed,
+    output reg  [4:0] status_group_failed
 );
 
     localparam [2:0] STATE_IDLE = 3'd0;
@@ -92,6 +93,7 @@
             clear_request <= 1'b0;
             status_done <= 1'b0;
             status_failed <= 1'b0;
+            status_group_failed <= 5'd0;
         end else begin
             clear_request <= 1'b0;
             case (state)
@@ -101,6 +103,7 @@
                         histogram_locked <= 1'b1;
                         status_done <= 1'b0;
                         status_failed <= 1'b0;
+                        status_group_failed <= 5'd0;
                     end
                 end
                 STATE_DRAIN: begin
@@ -114,6 +117,7 @@
                         state <= STATE_REST;
                         bist_run <= 1'b0;
                         status_failed <= |bist_fail;
+                        status_group_failed <= bist_fail;
                     end
                 end
                 STATE_REST: begin
diff -ruN a/rtl/evr_regs.v b/rtl/evr_regs.v
--- a/rtl/evr_regs.v
+++ b/rtl/evr_regs.v
@@ -11,6 +11,7 @@
     input  wire [24:0]  request_data,
     output reg          response_toggle,
     output reg  [31:0]  response_data,
+    output reg  [4:0]   response_groups,
 
     output reg  [7:0]   enable_in_effect,
     output reg  [5:0]   cfg_window,
@@ -30,6 +31,7 @@
     input  wire         bist_running,
     input  wire         bist_done,
     input  wire         bist_failed,
+    input  wire [4:0]   bist_group_failed,
     input  wire         histogram_locked,
     input  wire         bist_clear_request,
     output wire         histogram_clear_running,
@@ -45,7 +47,7 @@
 );
 
     localparam [23:0] IDENTITY = 24'h45_5652;
-    localparam [7:0] REVISION = 8'h01;
+    localparam [7:0] REVISION = 8'h02;
 
     reg  [7:0]  cfg_enable;
     reg         core_active;
@@ -184,6 +186,20 @@
         end
     end
 
+    // The BIST group flags of a STATUS read are held beside the read data and
+    // joined to it at the AXI slave, so that the read data path stays as it was.
+    wire status_read = register_space & (request_address[7:2] == 6'd9);
+
+    // Like the read data, they are loaded by the slave without a synchronizer,
+    // and a read answered in reset takes the flags' reset value.
+    always @(posedge clk) begin
+        if ((request_new & ~request_write) | reset_read) begin
+            response_groups <= status_read ? bist_group_failed : 5'd0;
+        end else if (read_data_waiting & read_data_valid) begin
+            response_groups <= 5'd0;
+        end
+    end
+
     // configuration writes
     always @(posedge request_clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ruN a/rtl/evr_tap.v b/rtl/evr_tap.v
--- a/rtl/evr_tap.v
+++ b/rtl/evr_tap.v
@@ -9,6 +9,7 @@
     input  wire bist_running,
     input  wire bist_done,
     input  wire bist_failed,
+    input  wire [4:0] bist_group_failed,
     output reg  bist_start
 );
 
@@ -33,7 +34,7 @@
     localparam [3:0] MBIST_START = 4'h8;
     localparam [3:0] MBIST_STATUS = 4'h9;
     localparam [27:0] IDCODE_PART = 28'hE7A_0001;
-    localparam [3:0] VERSION = 4'h1;
+    localparam [3:0] VERSION = 4'h2;
 
     reg  [3:0]  state;
     reg  [3:0]  next_state;
@@ -43,6 +44,7 @@
     wire        running_synced;
     wire        done_synced;
     wire        failed_synced;
+    wire [4:0]  group_failed_synced;
     wire [3:0]  version;
 
     wire select_idcode = instruction == IDCODE;
@@ -79,6 +81,18 @@
         .data_out(failed_synced)
     );
 
+    genvar group;
+    generate
+        for (group = 0; group < 5; group = group + 1) begin : g_group
+            evr_sync u_failed_sync (
+                .clk(tck),
+                .rst_n(rst_n),
+                .data_in(bist_group_failed[group]),
+                .data_out(group_failed_synced[group])
+            );
+        end
+    endgenerate
+
     // state machine
     always @(*) begin
         case (state)
@@ -138,7 +152,7 @@
             if (select_idcode) begin
                 data_shift <= {version, IDCODE_PART};
             end else if (select_status) begin
-                data_shift[2:0] <= {failed_synced, done_synced, running_synced};
+                data_shift[7:0] <= {group_failed_synced, failed_synced, done_synced, running_synced};
             end else begin
                 data_shift[0] <= 1'b0;
             end
@@ -146,7 +160,7 @@
             if (select_idcode) begin
                 data_shift <= {tdi, data_shift[31:1]};
             end else if (select_status) begin
-                data_shift[2:0] <= {tdi, data_shift[2:1]};
+                data_shift[7:0] <= {tdi, data_shift[7:1]};
             end else begin
                 data_shift[0] <= tdi;
             end
diff -ruN a/rtl/evr_top.v b/rtl/evr_top.v
--- a/rtl/evr_top.v
+++ b/rtl/evr_top.v
@@ -143,6 +143,7 @@
     wire [24:0]  request_data;
     wire         response_toggle;
     wire [31:0]  response_data;
+    wire [4:0]   response_groups;
 
     wire         bist_start;
     wire         bist_stop;
@@ -153,6 +154,7 @@
     wire         bist_clear_request;
     wire         bist_status_done;
     wire         bist_status_failed;
+    wire [4:0]   bist_status_group_failed;
     wire         histogram_clear_running;
     wire         histogram_quiet;
 
@@ -642,7 +644,8 @@
         .request_address(request_address),
         .request_data(request_data),
         .response_toggle(response_toggle),
-        .response_data(response_data)
+        .response_data(response_data),
+        .response_groups(response_groups)
     );
 
     assign s_axi_bresp = 2'b00;
@@ -659,6 +662,7 @@
         .request_data(request_data),
         .response_toggle(response_toggle),
         .response_data(response_data),
+        .response_groups(response_groups),
         .enable_in_effect(enable_in_effect),
         .cfg_window(cfg_window),
         .cfg_longest(cfg_longest),
@@ -675,6 +679,7 @@
         .bist_running(bist_stop),
         .bist_done(bist_status_done),
         .bist_failed(bist_status_failed),
+        .bist_group_failed(bist_status_group_failed),
         .histogram_locked(histogram_locked),
         .bist_clear_request(bist_clear_request),
         .histogram_clear_running(histogram_clear_running),
@@ -698,6 +703,7 @@
         .bist_running(bist_stop),
         .bist_done(bist_status_done),
         .bist_failed(bist_status_failed),
+        .bist_group_failed(bist_status_group_failed),
         .bist_start(bist_start)
     );
 
@@ -716,7 +722,8 @@
         .clear_request(bist_clear_request),
         .clear_running(histogram_clear_running),
         .status_done(bist_status_done),
-        .status_failed(bist_status_failed)
+        .status_failed(bist_status_failed),
+        .status_group_failed(bist_status_group_failed)
     );
 
 endmodule
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -290,12 +290,22 @@
           their hit buffers holds a word that is not a test background.
           Memory BIST started at rest, with no event left anywhere, must run,
           pass and open the ports again.
+       6. After the case, memory BIST at rest six times: with a read data
+          bit held in hit buffer 0 of partitions 0 and 2, in hit buffer 1 of
+          partitions 1 and 3, in histogram bank 3, and without a fault.
+          ``MBIST_STATUS``, read with all 8 bits, and bits 7:0 of STATUS
+          must show bit 2 and the failed flag of exactly that memory's
+          group, and 00000010 after the last test. The first poll of a
+          running test must show every failed flag clear. A marker shifted
+          through ``MBIST_STATUS`` must come out after 8 bits. The sign-off
+          bench has no watchers and cannot hold a fault, so it only reads
+          the flags after phase 5 and measures the length.
 
        Every test must show MBIST_STATUS running for at least 10 x 512
        cycles after the start, the length of one March C- pass over 512
        words at one operation a cycle.
-     - 43,700
-     - 2.1
+     - 110,900 (44,200 in sign-off)
+     - 7.7 (1.7 in sign-off)
    * - ``bist_march`` (project only)
      - 1. Memory BIST started from the TAP at rest three times: with bit 5 of
           the read data of partition 1's hit buffer 0 held at 0, without a
@@ -904,9 +914,11 @@
    * - ``bist-final``
      - ``tb/bist_final_tb.sv``
      - top
-     - March C- started from the TAP ends with bit 2 (failed) clear in the
-       first ``MBIST_STATUS`` capture that shows bit 1 (done), and each of
-       the 24 memory ports sees exactly one whole March C- in order
+     - two tests with a read data bit held in one memory set only the
+       failed flag of its group, and then March C- started from the TAP
+       ends with bit 2 (failed) and every group flag clear in the first
+       ``MBIST_STATUS`` capture that shows bit 1 (done), and each of the 24
+       memory ports sees exactly one whole March C- in order
 
 Run them from the project root after ``make final``:
 
@@ -994,6 +1006,17 @@
 running, done and failed reach the TAP through separate synchronizers, so
 bit 0 may still read 1 in it. The last run took 10,938 cycles to that poll.
 
+Before that main test, five tests run, each with a read data bit held by the
+watcher of one memory of one group: hit buffer 0 of partitions 0 and 3, hit
+buffer 1 of partitions 1 and 2, and histogram bank 3. Each must end with
+``MBIST_STATUS`` showing the failed flag of its own group alone and bit 2
+(00001110, 00010110, 00100110, 01000110 and 10000110, bit 0 aside) in the
+capture that shows done, and the first poll of
+each running test must show the flags clear. After the main test all 8 bits
+must read 00000010 (with ``+stuck``, bit 2 and the flag of the held memory's
+group as well), and a marker shifted through ``MBIST_STATUS`` must come out
+after 8 bits. The five tests add about 55,000 cycles.
+
 The netlists keep the kit's macro modules, so the target compiles
 ``tb/evr_tb_bind.sv`` with them, and the watchers of ``bist_march`` follow
 every memory port as they do in the RTL. The testbench requires watchers at
diff -ruN a/tb/bist_final_groups.svh b/tb/bist_final_groups.svh
--- a/tb/bist_final_groups.svh
+++ b/tb/bist_final_groups.svh
@@ -0,0 +1,115 @@
+// Failed flags of the BIST groups
+
+  localparam int MBIST_STATUS_LENGTH = 8;
+  localparam logic [7:0] STATUS_PASSED = 8'b0000_0010;
+  localparam logic [15:0] STATUS_MARKER = 16'hA5C3;
+
+  task automatic read_status_all(output logic [7:0] status);
+    logic [31:0] value;
+    tap_shift_dr(32'd0, MBIST_STATUS_LENGTH, value);
+    status = value[7:0];
+  endtask
+
+  // Hit buffers of partition P fail group P, the histogram memories group 4.
+  function automatic logic [7:0] failed_status(input string memory);
+    int partition;
+    partition = evr_tb_memories::number_after(memory, "partition ");
+    return STATUS_PASSED | 8'b0000_0100 | (8'b0000_1000 << (partition >= 0 ? partition : 4));
+  endfunction
+
+  // Run one test from the TAP with a read data bit held in the named memory.
+  task automatic bist_group_pass(input string memory);
+    logic [7:0] status;
+    logic [7:0] expected;
+    logic [31:0] value;
+    longint start_cycle;
+    bit saw_running;
+    bit done;
+
+    if (!watched(memory) && !watched({memory, " port A"})) begin
+      fail($sformatf("no watcher is bound to %s, so its fault cannot be held", memory));
+      return;
+    end
+    expected = failed_status(memory);
+    evr_tb_memories::inject(memory);
+    $display("bist: a read data bit of %s held by its watcher", memory);
+    tap_shift_ir(IR_MBIST_START);
+    tap_shift_dr(32'd1, 1, value);
+    start_cycle = core_cycles;
+
+    // poll until done
+    tap_shift_ir(IR_MBIST_STATUS);
+    saw_running = 1'b0;
+    done = 1'b0;
+    while (!done && core_cycles - start_cycle < TIMEOUT_CYCLES) begin
+      read_status_all(status);
+      if (status[0] === 1'b1) begin
+        // The flags of the previous test must be gone by the first poll.
+        if (!saw_running && status[7:2] !== 6'd0) begin
+          fail($sformatf("MBIST_STATUS %b at the first poll of a running test, where the failed flags are clear",
+                         status));
+        end
+        saw_running = 1'b1;
+      end
+      done = status[1] === 1'b1;
+      if (!done) begin
+        repeat (POLL_CYCLES) @(negedge core_clk);
+      end
+    end
+    evr_tb_memories::inject("");
+
+    $display("bist: MBIST_STATUS %b with a fault in %s, %0d cycles after the start", status, memory,
+             core_cycles - start_cycle);
+    if (!done) begin
+      fail($sformatf("no result within %0d cycles with a fault in %s, last MBIST_STATUS %b", TIMEOUT_CYCLES, memory,
+                     status));
+    end else if (status[7:1] !== expected[7:1]) begin
+      // bit 0 (running) may still read 1 in the capture that first shows done
+      fail($sformatf("MBIST_STATUS %b with a fault in %s, where %b is expected, bit 0 aside", status, memory, expected));
+    end
+    if (!saw_running) begin
+      fail($sformatf("MBIST_STATUS never showed the test with a fault in %s running", memory));
+    end
+  endtask
+
+  // Hold a bit in one memory of each group before the main test.
+  task automatic run_group_passes();
+    logic [7:0] status;
+    read_status_all(status);
+    if (status !== 8'd0) begin
+      fail($sformatf("MBIST_STATUS %b before the first test, where 00000000 is expected", status));
+    end
+    bist_group_pass("partition 0 hit buffer 0");
+    bist_group_pass("partition 1 hit buffer 1");
+    bist_group_pass("partition 2 hit buffer 1");
+    bist_group_pass("partition 3 hit buffer 0");
+    bist_group_pass("histogram bank 3");
+  endtask
+
+  // After the main test, the flags must name the group of a held bit, or none.
+  task automatic check_final_flags();
+    logic [7:0] expected;
+    logic [7:0] status;
+    logic [31:0] value;
+    int length;
+    expected = evr_tb_memories::fault_armed ? failed_status(evr_tb_memories::fault_memory) : STATUS_PASSED;
+    read_status_all(status);
+    if (status !== expected) begin
+      fail($sformatf("MBIST_STATUS %b after the main test, where %b is expected", status, expected));
+    end
+
+    // shift a marker through, which must come out behind the eight captured bits
+    tap_shift_dr({16'd0, STATUS_MARKER}, 32, value);
+    length = -1;
+    for (int place = 0; place <= 16; place++) begin
+      if (value[place +: 16] === STATUS_MARKER) begin
+        length = place;
+        break;
+      end
+    end
+    if (length != MBIST_STATUS_LENGTH) begin
+      fail($sformatf("MBIST_STATUS shifted out %h, so its measured length is %0d, where %0d is expected", value,
+                     length, MBIST_STATUS_LENGTH));
+    end
+    $display("bist: MBIST_STATUS %b after the main test, %0d bits long", status, length);
+  endtask
diff -ruN a/tb/bist_final_tb.sv b/tb/bist_final_tb.sv
--- a/tb/bist_final_tb.sv
+++ b/tb/bist_final_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [3:0] IR_IDCODE = 4'h1;
   localparam logic [3:0] IR_MBIST_START = 4'h8;
   localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1E7A_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2E7A_0001;
 
   logic core_clk = 1'b0;
   logic jtag_tck = 1'b0;
@@ -218,6 +218,8 @@
     status = value[2:0];
   endtask
 
+  `include "bist_final_groups.svh"
+
   initial begin
     logic [31:0] value;
     logic [2:0] status;
@@ -261,6 +263,8 @@
       fail($sformatf("hit ports %b before the start, where every disabled port is ready", hit_ready));
     end
 
+    run_group_passes();
+
     // Start the test from the TAP
     inject_fault(injected);
     evr_tb_memories::start_pass();
@@ -327,6 +331,7 @@
       if (hit_ready !== 8'hFF) begin
         fail($sformatf("hit ports %b after the test, where every disabled port is ready again", hit_ready));
       end
+      check_final_flags();
     end
     evr_tb_memories::watching = 1'b0;
     evr_tb_memories::inject("");
diff -ruN a/tb/evr_tb.sv b/tb/evr_tb.sv
--- a/tb/evr_tb.sv
+++ b/tb/evr_tb.sv
@@ -11,10 +11,10 @@
   localparam int EVENT_DEPTH = 16384;
   localparam int BINS = 4096;
   localparam int BARRIERS = 32;
-  localparam longint RUN_LIMIT_CYCLES = 100000;
+  localparam longint RUN_LIMIT_CYCLES = 150000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4556_5201;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1E7A_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4556_5202;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2E7A_0001;
 
   // stream operations
   localparam logic [7:0] STREAM_END = 8'h00;
@@ -310,6 +310,7 @@
   `include "evr_tb_calls.svh"
   `include "evr_tb_workload.svh"
   `include "evr_tb_march.svh"
+  `include "evr_tb_bist_groups.svh"
 
   // Take a pair that leaves apart as its expected event, and expect the other half later.
   task automatic observe_split(input logic [63:0] word);
@@ -486,6 +487,9 @@
       load_case();
       run_script();
       finish_case();
+      if (test_name == "bist") begin
+        bist_group_flags();
+      end
     end
 
     if (errors == 0) begin
diff -ruN a/tb/evr_tb_bist_groups.svh b/tb/evr_tb_bist_groups.svh
--- a/tb/evr_tb_bist_groups.svh
+++ b/tb/evr_tb_bist_groups.svh
@@ -0,0 +1,142 @@
+// Failed flags of the BIST groups
+
+  localparam int BIST_GROUPS = 5;
+  localparam int MBIST_STATUS_LENGTH = 8;
+  localparam longint unsigned GROUP_PASS_LIMIT = 40000;
+  localparam logic [7:0] STATUS_PASSED = 8'b0000_0010;
+  localparam logic [15:0] STATUS_MARKER = 16'hA5C3;
+
+  // one memory of each group, both hit buffer instances among the partitions
+  function automatic string group_memory(input int group);
+    if (group < BIST_GROUPS - 1) begin
+      return $sformatf("partition %0d hit buffer %0d", group, group % 2);
+    end
+    return "histogram bank 3";
+  endfunction
+
+  function automatic logic [7:0] group_failed_status(input int group);
+    return STATUS_PASSED | 8'b0000_0100 | (8'b0000_1000 << group);
+  endfunction
+
+  function automatic bit memory_watched(input string memory);
+    foreach (evr_tb_memories::ports[i]) begin
+      if (evr_tb_memories::ports[i] == memory || evr_tb_memories::ports[i] == {memory, " port A"}) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic tap_mbist_status_all(output logic [7:0] status);
+    logic [63:0] value;
+    tap_shift_dr(64'h0, MBIST_STATUS_LENGTH, value);
+    status = value[7:0];
+  endtask
+
+  // Hold a read bit in one memory of each group in turn, then run a clean test.
+  // The sign-off bench binds no watchers, so there it reads the flags that the
+  // case's last passing test left.
+  task automatic bist_group_flags();
+    progress("failed flags of the BIST groups");
+    if (evr_tb_memories::ports.size() == 0) begin
+      progress("no memory watchers are bound, so the flags are read after the passing test of the case only");
+      tap_instruction(IR_MBIST_STATUS);
+      check_group_status(STATUS_PASSED, "after the passing test");
+    end else begin
+      for (int group = 0; group < BIST_GROUPS; group++) begin
+        bist_group_pass(group_memory(group), group_failed_status(group));
+      end
+      bist_group_pass("", STATUS_PASSED);
+    end
+    check_mbist_status_length(STATUS_PASSED);
+  endtask
+
+  task automatic bist_group_pass(input string faulty, input logic [7:0] expected);
+    logic [7:0] status;
+    longint unsigned start_cycle;
+    longint unsigned limit;
+    bit saw_running;
+
+    if (faulty != "" && !memory_watched(faulty)) begin
+      fail({"no watcher is bound to ", faulty, ", so its fault cannot be held"});
+      return;
+    end
+    evr_tb_memories::inject(faulty);
+    if (faulty == "") begin
+      progress("memory BIST without a fault");
+    end else begin
+      progress({"memory BIST with a read data bit held in ", faulty});
+    end
+
+    // start and poll until done
+    tap_mbist_start();
+    start_cycle = cycle;
+    tap_instruction(IR_MBIST_STATUS);
+    limit = cycle + GROUP_PASS_LIMIT;
+    saw_running = 1'b0;
+    forever begin
+      tap_mbist_status_all(status);
+      if (status[0] === 1'b1) begin
+        // The flags of the previous test must be gone by the first poll.
+        if (!saw_running && status[7:2] !== 6'd0) begin
+          fail($sformatf("MBIST_STATUS %b at the first poll of a running test, where the failed flags are clear",
+                         status));
+        end
+        saw_running = 1'b1;
+      end else if (status[1] === 1'b1) begin
+        break;
+      end
+      if (cycle > limit) begin
+        fail($sformatf("memory BIST did not finish within %0d cycles, MBIST_STATUS %b", GROUP_PASS_LIMIT, status));
+        evr_tb_memories::inject("");
+        return;
+      end
+    end
+    evr_tb_memories::inject("");
+    progress($sformatf("MBIST_STATUS %b, %0d cycles after the start", status, cycle - start_cycle));
+    if (!saw_running) begin
+      fail("MBIST_STATUS never showed the test running");
+    end
+    if (faulty == "") begin
+      check_group_status(expected, "after a passing test");
+    end else begin
+      check_group_status(expected, {"with a fault in ", faulty});
+    end
+  endtask
+
+  // Compare MBIST_STATUS and bits 7:0 of STATUS with the expected flags.
+  task automatic check_group_status(input logic [7:0] expected, input string where);
+    logic [7:0] status;
+    logic [31:0] value;
+    tap_mbist_status_all(status);
+    if (status !== expected) begin
+      fail($sformatf("MBIST_STATUS %b %s, where %b is expected", status, where, expected));
+    end
+    axi_read(ADDRESS_STATUS, value);
+    if (value[7:0] !== expected) begin
+      fail($sformatf("STATUS bits 7:0 read %b %s, where %b is expected", value[7:0], where, expected));
+    end
+  endtask
+
+  // Shift a marker through MBIST_STATUS. It must come out behind the eight captured bits.
+  task automatic check_mbist_status_length(input logic [7:0] expected);
+    logic [63:0] value;
+    int length;
+    tap_instruction(IR_MBIST_STATUS);
+    tap_shift_dr({48'd0, STATUS_MARKER}, 32, value);
+    length = -1;
+    for (int place = 0; place <= 16; place++) begin
+      if (value[place +: 16] === STATUS_MARKER) begin
+        length = place;
+        break;
+      end
+    end
+    if (length != MBIST_STATUS_LENGTH) begin
+      fail($sformatf("MBIST_STATUS shifted out %h, so its measured length is %0d, where %0d is expected",
+                     value[31:0], length, MBIST_STATUS_LENGTH));
+    end else if (value[7:0] !== expected) begin
+      fail($sformatf("MBIST_STATUS captured %b before the marker, where %b is expected", value[7:0], expected));
+    end else begin
+      progress($sformatf("MBIST_STATUS is %0d bits long", length));
+    end
+  endtask
