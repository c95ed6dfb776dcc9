--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=fec_stall",
       "+test=lane_reset",
       "+test=core_reset",
-      "+test=hreset",
+      "+test=hreset,bus_error",
       "+test=timeout",
       "+test=histogram",
       "+test=relock",
--- a/tb/edasich_cdr_tb.sv
+++ b/tb/edasich_cdr_tb.sv
@@ -673,6 +673,185 @@
       fail($sformatf("%s: %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
   endtask
 
+  // An ERROR decided in the address phase holds hreadyout low for exactly one cycle, with hresp
+  // already high
+  longint errors_expected = 0;
+  task automatic expect_error(input bit write, input logic [31:0] address, input logic [31:0] data, input string what);
+    logic [31:0] ignored;
+    bit error;
+    ahb(write, address, data, ignored, error);
+    errors_expected++;
+    if (!error)
+      fail($sformatf("%s: %s of %h answered OKAY, expected ERROR", what, access_name(write), address));
+    else if (ahb_last_cycles != 1)
+      fail($sformatf("%s: %s of %h answered ERROR after %0d cycles with hreadyout low, expected 1", what,
+                     access_name(write), address, ahb_last_cycles));
+  endtask
+
+  function automatic string access_name(input bit write);
+    if (write)
+      return "write";
+    return "read";
+  endfunction
+
+  // Every ERROR on the bus takes two cycles: hresp high with hreadyout low, then both high.
+  longint error_responses = 0;
+  bit error_second = 1'b0;
+  always @(posedge hclk) begin : ahb_error_monitor
+    if (!hresetn) begin
+      error_second = 1'b0;
+    end else begin
+      if (error_second && !(hresp && hreadyout))
+        fail($sformatf("ERROR response without its second cycle (hreadyout %b, hresp %b)", hreadyout, hresp));
+      if (!error_second && hresp && hreadyout)
+        fail("ERROR response without its first cycle");
+      if (hresp && hreadyout)
+        error_responses++;
+      error_second = hresp && !hreadyout;
+    end
+  end
+
+  // Lists of transfers
+  // A spaced list starts each transfer after the one before it has ended; a pipelined one overlaps
+  // each address phase with the data phase before it, as a master would issue them, so that an ERROR
+  // meets the transfers on either side of it. ROW_ERROR is an ERROR after wait states, from a lane or
+  // histogram access; a response of EITHER is not judged. A read's value is the expected word, or one
+  // that the test keeps track of.
+  localparam logic [1:0] OKAY = 2'd0;
+  localparam logic [1:0] ERROR = 2'd1;
+  localparam logic [1:0] ROW_ERROR = 2'd2;
+  localparam logic [1:0] EITHER = 2'd3;
+
+  localparam logic [2:0] WORD = 3'd0;
+  localparam logic [2:0] MARKER_SPACING = 3'd1;
+  localparam logic [2:0] KEPT_TIMEOUT = 3'd2;
+  localparam logic [2:0] KEPT_FREEZE = 3'd3;
+  localparam logic [2:0] KEPT_DESKEW = 3'd4;
+  localparam logic [2:0] LANE_LOCKED = 3'd5;
+
+  typedef struct packed {
+    logic [3:0] step;
+    logic write;
+    logic [31:0] address;
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [2:0] value;
+    logic [31:0] mask;
+    logic [31:0] expected;
+  } transfer_t;
+
+  localparam int LIST_MAX = 96;
+  int list_count = 0;
+  transfer_t list [LIST_MAX];
+
+  logic [31:0] kept_timeout;
+  logic [7:0] kept_freeze;
+  logic [7:0] kept_overflow;
+
+  function automatic logic [31:0] expected_value(input transfer_t transfer);
+    case (transfer.value)
+      MARKER_SPACING: return 32'h0003_0000 | spacing;
+      KEPT_TIMEOUT: return kept_timeout;
+      KEPT_FREEZE: return {24'h0, kept_freeze};
+      KEPT_DESKEW: return {8'(realigns_after_bring_up), kept_overflow, 16'hFF01};
+      LANE_LOCKED: return {19'h0, 5'(expected_offset(int'(transfer.address[10:8]))), 8'h02};
+      default: return transfer.expected;
+    endcase
+  endfunction
+
+  function automatic void judge(input transfer_t transfer, input bit error, input logic [31:0] read_data,
+                                input int waits, input string what);
+    string name;
+    logic [31:0] expected;
+    name = $sformatf("%s: %s of %h", what, access_name(transfer.write), transfer.address);
+    expected = expected_value(transfer);
+    if (transfer.response == ERROR || transfer.response == ROW_ERROR || (transfer.response == EITHER && error))
+      errors_expected++;
+    if (transfer.response == ERROR || transfer.response == ROW_ERROR) begin
+      if (!error)
+        fail($sformatf("%s answered OKAY, expected ERROR", name));
+      else if (transfer.response == ERROR && waits != 1)
+        fail($sformatf("%s answered ERROR after %0d cycles with hreadyout low, expected 1", name, waits));
+    end else if (transfer.response == OKAY) begin
+      if (error)
+        fail($sformatf("%s answered ERROR", name));
+      else if (!transfer.write && (read_data & transfer.mask) != (expected & transfer.mask))
+        fail($sformatf("%s read %h, expected %h (mask %h)", name, read_data, expected, transfer.mask));
+      else if (transfer.address[15:12] == 4'h0 && waits != 0)
+        fail($sformatf("%s took %0d wait states at a top register", name, waits));
+    end
+  endfunction
+
+  // from a drive point
+  task automatic ahb_list(input bit pipelined, input string what);
+    int current;
+    int presented;
+    int next;
+    int waits;
+    int stalled;
+    bit ready;
+    bit response;
+    bit first_error;
+    logic [31:0] read_data;
+    current = -1;
+    presented = -1;
+    next = 0;
+    waits = 0;
+    stalled = 0;
+    first_error = 1'b0;
+    hsize = 3'b010;
+    forever begin
+      if (next < list_count && presented < 0 && (pipelined || current < 0)) begin
+        hsel = 1'b1;
+        haddr = list[next].address;
+        htrans = 2'b10;
+        hwrite = list[next].write;
+        presented = next;
+        next++;
+      end else if (presented < 0) begin
+        hsel = 1'b0;
+        htrans = 2'b00;
+        hwrite = 1'b0;
+      end
+      if (current < 0 && presented < 0)
+        break;
+      ready = hreadyout;
+      response = hresp;
+      read_data = hrdata;
+      hclk_step();
+      if (!ready) begin
+        waits++;
+        if (response)
+          first_error = 1'b1;
+        stalled++;
+        if (stalled > 20000) begin
+          fail($sformatf("%s: transfer %0d of the list never completes", what, current));
+          break;
+        end
+        continue;
+      end
+      stalled = 0;
+      if (current >= 0) begin
+        if (response && !first_error)
+          fail($sformatf("%s: ERROR to %h without its first cycle", what, list[current].address));
+        if (first_error && !response)
+          fail($sformatf("%s: ERROR to %h withdrawn in its second cycle", what, list[current].address));
+        judge(list[current], response, read_data, waits, what);
+        ahb_transfers++;
+        current = -1;
+      end
+      if (presented >= 0) begin
+        current = presented;
+        presented = -1;
+        waits = 0;
+        first_error = 1'b0;
+        hwdata = list[current].write ? list[current].data : 32'h0;
+      end
+    end
+    hwdata = 32'h0;
+    list_count = 0;
+  endtask
+
   function automatic logic [31:0] lane_register(input int lane, input int word);
     return 32'h1000 + 32'h100 * lane + 4 * word;
   endfunction
@@ -924,15 +1103,13 @@
     ahb(1'b1, histogram_bin(2, 7), 32'h1234, data, error);
     if (!error)
       fail("write to a histogram bin answered OKAY");
-    ahb(1'b0, 32'h0000_0F00, 32'h0, data, error);
-    if (error || data != 32'h0)
-      fail($sformatf("unmapped read gave %h (error %b)", data, error));
-    write_ok(32'h0000_0F00, 32'hFFFF_FFFF);
+    expect_error(1'b0, 32'h0000_0F00, 32'h0, "unmapped top word");
+    expect_error(1'b1, 32'h0000_0F00, 32'hFFFF_FFFF, "unmapped top word");
     expect_read(BRIDGE_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_0100, "BRIDGE_TIMEOUT reset value");
     write_ok(BRIDGE_TIMEOUT, 32'hFFFF_0300);
     expect_read(BRIDGE_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_0300, "BRIDGE_TIMEOUT written");
     expect_read(DESKEW_CONTROL, 32'hFFFF_FFFF, 32'h0000_0001, "DESKEW_CONTROL reset value");
-    write_ok(ID, 32'h0);
+    expect_error(1'b1, ID, 32'h0, "read-only ID");
     expect_read(ID, 32'hFFFF_FFFF, 32'h4544_4352, "ID after a write");
 
     // throughput between marker rows
@@ -1669,10 +1846,402 @@
     report("reset_corners");
   endtask
 
+  // Release 1.1's ERROR on addresses that map to nothing and on writes to read-only top registers
+  localparam logic [31:0] STRAY = 32'h5A5A_A5FE;
+
+  localparam logic [3:0] EDGES = 4'd0;
+  localparam logic [3:0] UNMAPPED = 4'd1;
+  localparam logic [3:0] READ_ONLY = 4'd2;
+  localparam logic [3:0] WRITABLE = 4'd3;
+  localparam logic [3:0] ADDRESS_BITS = 4'd4;
+  localparam logic [3:0] MIXED = 4'd5;
+  localparam logic [3:0] HRESET_READ = 4'd6;
+  localparam logic [3:0] HRESET_WRITE = 4'd7;
+  localparam logic [3:0] LANE_RESET = 4'd8;
+  localparam logic [3:0] LANE_RELEASE = 4'd9;
+  localparam logic [3:0] AFTER_LANE_RESET = 4'd10;
+  localparam logic [3:0] CORE_RESET = 4'd11;
+  localparam logic [3:0] CORE_RELEASE = 4'd12;
+  localparam logic [3:0] AFTER_CORE_RESET = 4'd13;
+  localparam logic [3:0] REALIGN = 4'd14;
+  localparam logic [3:0] KEPT = 4'd15;
+
+  // The transfers of each step. STRAY written to DESKEW_CONTROL would stop the deskew and request
+  // a realignment, to BRIDGE_TIMEOUT or HISTOGRAM_CONTROL it would change their values, and to a
+  // lane's MARKER_CONFIG its spacing. The KEPT reads, which follow the steps that write STRAY, find
+  // every register that a stray write could reach as it was written. The unmapped words lie next to
+  // each mapped range or one bit away from a mapped word; 0x1824, 0x1C24 and 0x1F24 are one bit away
+  // from the MARKER_CONFIG of lanes 0, 4 and 7. Lane 0's words 0, 2 and 3 share haddr[11:2] with the
+  // read-only top registers and must still take writes; REALIGN writes them last, since a write to a
+  // loop register ends the bench's loop model of that lane.
+  localparam int TRANSFERS = 188;
+  transfer_t transfers [TRANSFERS] = '{
+    '{EDGES,            1'b1, 32'h0000_0010, 32'h0000_0300, OKAY,      WORD,           32'h0,         32'h0},
+    '{EDGES,            1'b1, 32'h0000_0014, 32'h0000_0040, OKAY,      WORD,           32'h0,         32'h0},
+    '{EDGES,            1'b0, 32'h0000_0014, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0040},
+    '{EDGES,            1'b0, 32'h0000_0018, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{EDGES,            1'b0, 32'h0000_0FFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{EDGES,            1'b0, 32'h0000_1000, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
+    '{EDGES,            1'b0, 32'h0000_17FC, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
+    '{EDGES,            1'b0, 32'h0000_1800, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{EDGES,            1'b0, 32'h0000_7FFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{EDGES,            1'b0, 32'h0000_8000, 32'h0,         OKAY,      WORD,           32'h0,         32'h0},
+    '{EDGES,            1'b0, 32'h0000_9FFC, 32'h0,         OKAY,      WORD,           32'h0,         32'h0},
+    '{EDGES,            1'b0, 32'h0000_A000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{EDGES,            1'b0, 32'h0000_FFFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{EDGES,            1'b1, 32'h0000_8000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{EDGES,            1'b1, 32'h0000_9FFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{EDGES,            1'b1, 32'h0000_17FC, STRAY,         OKAY,      WORD,           32'h0,         32'h0},
+    '{EDGES,            1'b0, 32'h0000_17FC, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_0018, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_0018, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_001C, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_001C, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_0020, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_0020, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_0040, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_0040, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_0080, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_0080, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_0100, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_0100, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_0200, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_0200, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_0400, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_0400, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_0800, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_0800, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_0FFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_0FFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_1800, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_1800, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_1824, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_1824, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_1F24, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_1F24, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_1FFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_1FFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_2000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_2000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_3000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_3000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_37FC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_37FC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_4000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_4000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_5000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_5000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_57FC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_57FC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_7FFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_7FFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_A000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_A000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_BFFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_BFFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_C000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_C000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_DFFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_DFFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_E000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_E000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b0, 32'h0000_FFFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{UNMAPPED,         1'b1, 32'h0000_FFFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{READ_ONLY,        1'b1, 32'h0000_0000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{READ_ONLY,        1'b1, 32'h0000_0008, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{READ_ONLY,        1'b1, 32'h0000_000C, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{READ_ONLY,        1'b1, 32'h0000_0000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{READ_ONLY,        1'b1, 32'h0000_0008, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{READ_ONLY,        1'b1, 32'h0000_000C, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{WRITABLE,         1'b1, 32'h0000_0010, 32'h0000_0280, OKAY,      WORD,           32'h0,         32'h0},
+    '{WRITABLE,         1'b0, 32'h0000_0010, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0280},
+    '{WRITABLE,         1'b1, 32'h0000_0014, 32'h0000_0081, OKAY,      WORD,           32'h0,         32'h0},
+    '{WRITABLE,         1'b0, 32'h0000_0014, 32'h0,         OKAY,      WORD,           32'h0000_00FF, 32'h0000_0081},
+    '{WRITABLE,         1'b1, 32'h0000_0004, 32'h0000_0001, OKAY,      WORD,           32'h0,         32'h0},
+    '{WRITABLE,         1'b0, 32'h0000_0004, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0001},
+    '{WRITABLE,         1'b1, 32'h0000_0014, 32'h0000_2040, OKAY,      WORD,           32'h0,         32'h0},
+    '{ADDRESS_BITS,     1'b0, 32'hFFFF_0000, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h4544_4352},
+    '{ADDRESS_BITS,     1'b0, 32'h0001_0017, 32'h0,         OKAY,      WORD,           32'h0000_00FF, 32'h0000_0040},
+    '{ADDRESS_BITS,     1'b0, 32'h0100_17FF, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
+    '{ADDRESS_BITS,     1'b0, 32'h8001_8003, 32'h0,         OKAY,      WORD,           32'h0,         32'h0},
+    '{ADDRESS_BITS,     1'b0, 32'hA5A5_0018, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{ADDRESS_BITS,     1'b1, 32'h8000_001B, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{ADDRESS_BITS,     1'b0, 32'h0002_1800, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{ADDRESS_BITS,     1'b0, 32'hFFFF_FFFF, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{ADDRESS_BITS,     1'b1, 32'h7FFF_0002, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{ADDRESS_BITS,     1'b1, 32'hFFFF_0009, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{ADDRESS_BITS,     1'b1, 32'h0003_000F, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{ADDRESS_BITS,     1'b1, 32'h1234_0012, 32'h0000_0290, OKAY,      WORD,           32'h0,         32'h0},
+    '{ADDRESS_BITS,     1'b0, 32'h0000_0010, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0290},
+    '{ADDRESS_BITS,     1'b1, 32'h0000_0012, 32'h0000_0300, OKAY,      WORD,           32'h0,         32'h0},
+    '{MIXED,            1'b0, 32'h0000_1224, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
+    '{MIXED,            1'b1, 32'h0000_0018, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{MIXED,            1'b0, 32'h0000_1524, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
+    '{MIXED,            1'b1, 32'h0000_0008, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{MIXED,            1'b1, 32'h0000_0000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{MIXED,            1'b0, 32'h0000_0000, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h4544_4352},
+    '{MIXED,            1'b0, 32'h0000_8D90, 32'h0,         OKAY,      WORD,           32'h0,         32'h0},
+    '{MIXED,            1'b0, 32'h0000_A000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{MIXED,            1'b0, 32'h0000_0010, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0300},
+    '{MIXED,            1'b1, 32'h0000_1824, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{MIXED,            1'b1, 32'h0000_1F24, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{MIXED,            1'b0, 32'h0000_1024, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
+    '{MIXED,            1'b1, 32'h0000_000C, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{MIXED,            1'b1, 32'h0000_0010, 32'h0000_0310, OKAY,      WORD,           32'h0,         32'h0},
+    '{MIXED,            1'b1, 32'h0000_4000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{MIXED,            1'b0, 32'h0000_0010, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0310},
+    '{MIXED,            1'b0, 32'h0000_7FFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{MIXED,            1'b0, 32'h0000_9FFC, 32'h0,         OKAY,      WORD,           32'h0,         32'h0},
+    '{MIXED,            1'b0, 32'h0000_0FFC, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{MIXED,            1'b0, 32'h0000_000C, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_00FF},
+    '{MIXED,            1'b1, 32'h0000_0010, 32'h0000_0300, OKAY,      WORD,           32'h0,         32'h0},
+    '{HRESET_READ,      1'b0, 32'h0000_0018, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{HRESET_READ,      1'b1, 32'h0000_0008, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{HRESET_READ,      1'b0, 32'h0000_0010, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0100},
+    '{HRESET_READ,      1'b1, 32'h0000_1FFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{HRESET_READ,      1'b0, 32'h0000_1624, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
+    '{HRESET_WRITE,     1'b1, 32'h0000_000C, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{HRESET_WRITE,     1'b1, 32'h0000_0008, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{HRESET_WRITE,     1'b0, 32'h0000_0010, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0100},
+    '{HRESET_WRITE,     1'b1, 32'h0000_1FFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{HRESET_WRITE,     1'b0, 32'h0000_1624, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
+    '{LANE_RESET,       1'b1, 32'h0000_1800, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{LANE_RESET,       1'b0, 32'h0000_1424, 32'h0,         ROW_ERROR, WORD,           32'h0,         32'h0},
+    '{LANE_RESET,       1'b1, 32'h0000_0000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{LANE_RESET,       1'b0, 32'h0000_1324, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
+    '{LANE_RESET,       1'b0, 32'h0000_0018, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{LANE_RESET,       1'b0, 32'h0000_000C, 32'h0,         OKAY,      WORD,           32'h0000_1000, 32'h0000_1000},
+    '{LANE_RELEASE,     1'b1, 32'h0000_1C24, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{LANE_RELEASE,     1'b1, 32'h0000_1424, 32'h0003_0080, EITHER,    WORD,           32'h0,         32'h0},
+    '{LANE_RELEASE,     1'b1, 32'h0000_0008, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{LANE_RELEASE,     1'b0, 32'h0000_1524, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
+    '{LANE_RELEASE,     1'b0, 32'h0000_E000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{CORE_RESET,       1'b0, 32'h0000_9180, 32'h0,         ROW_ERROR, WORD,           32'h0,         32'h0},
+    '{CORE_RESET,       1'b1, 32'h0000_0FFC, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{CORE_RESET,       1'b0, 32'h0000_0010, 32'h0,         OKAY,      KEPT_TIMEOUT,   32'hFFFF_FFFF, 32'h0},
+    '{CORE_RESET,       1'b1, 32'h0000_0008, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{CORE_RESET,       1'b0, 32'h0000_C000, 32'h0,         ERROR,     WORD,           32'h0,         32'h0},
+    '{CORE_RELEASE,     1'b1, 32'h0000_5000, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{CORE_RELEASE,     1'b0, 32'h0000_1424, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
+    '{CORE_RELEASE,     1'b1, 32'h0000_000C, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{CORE_RELEASE,     1'b0, 32'h0000_9190, 32'h0,         EITHER,    WORD,           32'h0,         32'h0},
+    '{CORE_RELEASE,     1'b1, 32'h0000_0020, STRAY,         ERROR,     WORD,           32'h0,         32'h0},
+    '{CORE_RELEASE,     1'b0, 32'h0000_0000, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h4544_4352},
+    '{REALIGN,          1'b1, 32'h0000_0004, 32'h0000_0003, OKAY,      WORD,           32'h0,         32'h0},
+    '{REALIGN,          1'b0, 32'h0000_0004, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0001},
+    '{REALIGN,          1'b1, 32'h0000_1000, 32'h0,         OKAY,      WORD,           32'h0,         32'h0},
+    '{REALIGN,          1'b1, 32'h0000_1008, 32'h0000_1000, OKAY,      WORD,           32'h0,         32'h0},
+    '{REALIGN,          1'b1, 32'h0000_100C, 32'h0012_123E, OKAY,      WORD,           32'h0,         32'h0},
+    '{REALIGN,          1'b0, 32'h0000_1008, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_1000},
+    '{REALIGN,          1'b0, 32'h0000_100C, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0012_123E},
+    '{KEPT,             1'b0, 32'h0000_0000, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h4544_4352},
+    '{KEPT,             1'b0, 32'h0000_0004, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_0001},
+    '{KEPT,             1'b0, 32'h0000_0008, 32'h0,         OKAY,      KEPT_DESKEW,    32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_000C, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0000_00FF},
+    '{KEPT,             1'b0, 32'h0000_0010, 32'h0,         OKAY,      KEPT_TIMEOUT,   32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_0014, 32'h0,         OKAY,      KEPT_FREEZE,    32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_1000, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_1024, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_102C, 32'h0,         OKAY,      LANE_LOCKED,    32'h0000_1F06, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_1100, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_1124, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_112C, 32'h0,         OKAY,      LANE_LOCKED,    32'h0000_1F06, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_1200, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_1224, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_122C, 32'h0,         OKAY,      LANE_LOCKED,    32'h0000_1F06, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_1300, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_1324, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_132C, 32'h0,         OKAY,      LANE_LOCKED,    32'h0000_1F06, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_1400, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_1424, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_142C, 32'h0,         OKAY,      LANE_LOCKED,    32'h0000_1F06, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_1500, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_1524, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_152C, 32'h0,         OKAY,      LANE_LOCKED,    32'h0000_1F06, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_1600, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_1624, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_162C, 32'h0,         OKAY,      LANE_LOCKED,    32'h0000_1F06, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_1700, 32'h0,         OKAY,      WORD,           32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_1724, 32'h0,         OKAY,      MARKER_SPACING, 32'hFFFF_FFFF, 32'h0},
+    '{KEPT,             1'b0, 32'h0000_172C, 32'h0,         OKAY,      LANE_LOCKED,    32'h0000_1F06, 32'h0}};
+
+  function automatic string step_name(input logic [3:0] step);
+    case (step)
+      EDGES: return "edges of the ranges";
+      UNMAPPED: return "unmapped words";
+      READ_ONLY: return "read-only registers";
+      WRITABLE: return "writable registers";
+      ADDRESS_BITS: return "haddr[31:16] and haddr[1:0]";
+      MIXED: return "mixed traffic";
+      HRESET_READ: return "read after hresetn";
+      HRESET_WRITE: return "write after hresetn";
+      LANE_RESET: return "lane 4 in reset";
+      LANE_RELEASE: return "lane 4 leaving reset";
+      AFTER_LANE_RESET: return "after the lane 4 reset";
+      CORE_RESET: return "core reset";
+      CORE_RELEASE: return "core reset released";
+      AFTER_CORE_RESET: return "after the core reset";
+      default: return "realign request";
+    endcase
+  endfunction
+
+  task automatic run_bus_error(input bit after_another);
+    logic [31:0] data;
+    bit error;
+    bit pipelined;
+    bit kept;
+    longint errors_before;
+    if (!after_another)
+      bring_up(small_skew);
+    core_cycles(200);
+    keep_block_state();
+    kept_timeout = 32'h0000_0300;
+    kept_freeze = 8'h40;
+    errors_before = error_responses;
+    errors_expected = 0;
+    for (int step = 0; step < KEPT; step++) begin
+      // before the transfers
+      pipelined = 1'b1;
+      case (4'(step))
+        HRESET_READ,
+        HRESET_WRITE: begin
+          // the first transfer in the first cycle after hresetn rises
+          hclk_step();
+          hresetn = 1'b0;
+          hclk_cycles(3);
+          #0.2;
+          hresetn = 1'b1;
+          kept_timeout = 32'h0000_0100;
+          kept_freeze = 8'h00;
+        end
+        LANE_RESET: begin
+          open_window();
+          @(negedge lane_clk[4]);
+          lane_rst_n[4] = 1'b0;
+          hclk_cycles(4);
+          hclk_step();
+        end
+        LANE_RELEASE: begin
+          hclk_cycles(4);
+          lane_rst_n[4] = 1'b1;
+          hclk_step();
+        end
+        CORE_RESET: begin
+          @(negedge core_clk);
+          core_rst_n = 1'b0;
+          core_quiet = 1'b1;
+          core_cycles(3);
+          hclk_step();
+        end
+        CORE_RELEASE: begin
+          core_cycles(20);
+          @(negedge core_clk);
+          core_rst_n = 1'b1;
+          out_state = 0;
+          core_quiet = 1'b0;
+          hclk_step();
+        end
+        REALIGN: begin
+          open_window();
+          hclk_step();
+        end
+        MIXED: hclk_step();
+        default: begin
+          pipelined = 1'b0;
+          hclk_step();
+        end
+      endcase
+
+      // The KEPT reads follow the steps that write STRAY, once a reset is over; WRITABLE's clear is
+      // still running at its end.
+      case (4'(step))
+        EDGES, UNMAPPED, READ_ONLY, ADDRESS_BITS, MIXED, HRESET_WRITE, AFTER_LANE_RESET, AFTER_CORE_RESET:
+          kept = 1'b1;
+        default: kept = 1'b0;
+      endcase
+      list_count = 0;
+      for (int i = 0; i < TRANSFERS; i++)
+        if (transfers[i].step == 4'(step) || (kept && transfers[i].step == KEPT)) begin
+          list[list_count] = transfers[i];
+          list_count++;
+        end
+      ahb_list(pipelined, step_name(4'(step)));
+
+      // after the transfers
+      case (4'(step))
+        WRITABLE: begin
+          for (int i = 0; i < 200; i++) begin
+            read_ok(HISTOGRAM_CONTROL, data);
+            if (data[13] == 1'b0)
+              break;
+          end
+          if (data != 32'h0000_0040)
+            fail($sformatf("HISTOGRAM_CONTROL %h after a clear of lane 5, expected 00000040", data));
+        end
+        LANE_RELEASE: begin
+          // Lane 4's aligner may take its first candidate at the reset spacing of 1,024 words, so
+          // the test waits for it to lock and then for the deskew to align all eight lanes again.
+          lane_write_retry(4, MARKER_CONFIG, 32'h0003_0000 | spacing, 32'h0003_0400);
+          for (int i = 0; i < 300; i++) begin
+            read_ok(lane_register(4, STATUS), data);
+            if (data[1])
+              break;
+          end
+          for (int i = 0; i < 300; i++) begin
+            read_ok(DESKEW_STATUS, data);
+            if (data[0] && data[15:8] == 8'hFF)
+              break;
+          end
+          core_cycles(300);
+          close_window("the lane 4 reset");
+          check_block(-1, 8'h00, 8'h10);
+          keep_block_state();
+        end
+        CORE_RELEASE: begin
+          for (int attempt = 0; attempt < 20; attempt++) begin
+            ahb(1'b0, histogram_bin(4, 100), 32'h0, data, error);
+            if (!error)
+              break;
+          end
+          if (error)
+            fail("histogram reads still refused long after the core reset");
+          // A row may overflow while the rows take their first markers after the core reset,
+          // depending on where the reset falls in the lanes' words; those bits are kept from here.
+          wait_aligned(4000);
+          core_cycles(600);
+          keep_block_state();
+        end
+        REALIGN: begin
+          core_cycles(700);
+          close_window("the realign request");
+          check_block(-1, 8'h00, 8'h00);
+        end
+        default: ;
+      endcase
+    end
+
+    $display("%0d ERROR responses checked cycle by cycle, %0d expected", error_responses - errors_before,
+             errors_expected);
+    if (error_responses - errors_before < errors_expected)
+      fail($sformatf("%0d ERROR responses seen on the bus, %0d expected", error_responses - errors_before,
+                     errors_expected));
+    report("bus_error");
+  endtask
+
+  // A lane or core reset may realign the block and set overflow bits, which are then kept
+  task automatic keep_block_state();
+    logic [31:0] data;
+    read_ok(DESKEW_STATUS, data);
+    realigns_after_bring_up = int'(data[31:24]);
+    kept_overflow = data[23:16];
+  endtask
+
   // main
 
   initial begin : main
     real period;
+    string first_test;
+    string second_test;
     void'($value$plusargs("debug=%d", debug_level));
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1690,21 +2259,37 @@
       lane_thresholds[n] = '{-256, 0, 256};
     end
     $display("edasich_cdr_tb: test %s", test_name);
-    case (test_name)
-      "workload": run_workload();
-      "ppm_plus": run_ppm(200.0);
-      "ppm_minus": run_ppm(-200.0);
-      "skew": run_skew();
-      "fec_stall": run_fec_stall();
-      "lane_reset": run_lane_reset();
-      "core_reset": run_core_reset();
-      "hreset": run_hreset();
-      "timeout": run_timeout();
-      "histogram": run_histogram();
-      "relock": run_relock();
-      "reset_corners": run_reset_corners();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A run names one test, or a test and bus_error after a comma, which keeps the bench within the
+    // sign-off's twelve runs. bus_error then starts from the block as the first test leaves it, which
+    // must be aligned with every lane as bring-up set it up, as hreset leaves it.
+    first_test = test_name;
+    second_test = "";
+    for (int i = 0; i < test_name.len(); i++)
+      if (test_name[i] == ",") begin
+        first_test = test_name.substr(0, i - 1);
+        second_test = test_name.substr(i + 1, test_name.len() - 1);
+        break;
+      end
+    if (first_test != "bus_error")
+      case (first_test)
+        "workload": run_workload();
+        "ppm_plus": run_ppm(200.0);
+        "ppm_minus": run_ppm(-200.0);
+        "skew": run_skew();
+        "fec_stall": run_fec_stall();
+        "lane_reset": run_lane_reset();
+        "core_reset": run_core_reset();
+        "hreset": run_hreset();
+        "timeout": run_timeout();
+        "histogram": run_histogram();
+        "relock": run_relock();
+        "reset_corners": run_reset_corners();
+        default: fail($sformatf("unknown test %s", first_test));
+      endcase
+    if (first_test == "bus_error" || second_test == "bus_error")
+      run_bus_error(first_test != "bus_error");
+    else if (second_test != "")
+      fail($sformatf("unknown test %s after %s", second_test, first_test));
     $display("%0d lane phase codes compared with the loop model", phase_codes_compared);
     finish_bench();
   end
