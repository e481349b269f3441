--- /dev/null
+++ b/tb/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv
@@ -0,0 +1,87 @@
+// Single-port 1024x64 SRAM model
+
+module RM_IHPSG13_1P_1024x64_c2_bm_bist (
+  input  logic        A_CLK,
+  input  logic        A_MEN,
+  input  logic        A_WEN,
+  input  logic        A_REN,
+  input  logic [9:0]  A_ADDR,
+  input  logic [63:0] A_DIN,
+  input  logic        A_DLY,
+  output logic [63:0] A_DOUT,
+  input  logic [63:0] A_BM,
+  input  logic        A_BIST_CLK,
+  input  logic        A_BIST_EN,
+  input  logic        A_BIST_MEN,
+  input  logic        A_BIST_WEN,
+  input  logic        A_BIST_REN,
+  input  logic [9:0]  A_BIST_ADDR,
+  input  logic [63:0] A_BIST_DIN,
+  input  logic [63:0] A_BIST_BM
+);
+
+  logic [63:0] memory [1024];
+  logic [63:0] read_data = '0;
+
+  // select functional or BIST pins
+  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
+  wire        men = A_BIST_EN ? A_BIST_MEN : A_MEN;
+  wire        wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
+  wire        ren = A_BIST_EN ? A_BIST_REN : A_REN;
+  wire [9:0]  addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
+  wire [63:0] din = A_BIST_EN ? A_BIST_DIN : A_DIN;
+  wire [63:0] bm = A_BIST_EN ? A_BIST_BM : A_BM;
+
+  wire write = men & wen;
+  wire read = men & ren;
+
+  assign A_DOUT = read_data;
+
+  // fill with a fixed pattern so that a read of an unwritten entry shows
+  initial begin
+    logic [31:0] seed;
+    seed = 32'h85eb_ca6b;
+    for (int i = 0; i < 1024; i++) begin
+      seed = seed ^ (seed << 13);
+      seed = seed ^ (seed >> 17);
+      seed = seed ^ (seed << 5);
+      memory[i][31:0] = seed;
+      seed = seed ^ (seed << 13);
+      seed = seed ^ (seed >> 17);
+      seed = seed ^ (seed << 5);
+      memory[i][63:32] = seed;
+    end
+  end
+
+  // write, read, or write through
+  always @(posedge clock) begin
+    if (write) begin
+      memory[addr] <= (memory[addr] & ~bm) | (din & bm);
+      if (ren) begin
+        read_data <= (memory[addr] & ~bm) | (din & bm);
+      end
+    end else if (read) begin
+      read_data <= memory[addr];
+    end
+  end
+
+  // Check the BIST switching rule once the macro has been idle for two edges,
+  // so that the random state before the reset has acted is not judged.
+  logic [1:0] enable_history = '0;
+  logic       access_before = 1'b0;
+  logic [1:0] idle_history = '0;
+  logic       armed = 1'b0;
+
+  always @(posedge A_BIST_CLK) begin
+    if (armed && ((A_BIST_EN != enable_history[0] && (access_before || read || write)) || (enable_history[0] != enable_history[1] && (read || write)))) begin
+      $error("%m: accessed within one cycle of A_BIST_EN changing");
+    end
+    enable_history <= {enable_history[0], A_BIST_EN};
+    access_before <= read | write;
+    idle_history <= {idle_history[0], !A_BIST_EN && !read && !write};
+    if (idle_history == 2'b11) begin
+      armed <= 1'b1;
+    end
+  end
+
+endmodule
