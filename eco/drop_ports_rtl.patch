diff -ru a/rtl/bistre_sc_pkg.sv b/rtl/bistre_sc_pkg.sv
--- a/rtl/bistre_sc_pkg.sv
+++ b/rtl/bistre_sc_pkg.sv
@@ -35,6 +35,7 @@
   localparam logic [7:0] ADDR_STATUS = 8'h08;
   localparam logic [7:0] ADDR_DROPPED = 8'h0C;
   localparam logic [7:0] ADDR_BANK_BASE = 8'h10;
+  localparam logic [7:0] ADDR_DROP_PORTS = 8'h50;
 
   // partial as it travels from a port head to a bank
   typedef struct packed {
diff -ru a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -134,6 +134,21 @@
     end
   end
 
+  // drop sources
+  // A drop in the cycle of the write that clears its bit keeps the bit set.
+  logic [NUM_PORTS-1:0] drop_ports;
+  logic [NUM_PORTS-1:0] drop_ports_clear;
+
+  assign drop_ports_clear = (write_strobe && (word_addr == ADDR_DROP_PORTS[7:2])) ? access.wdata[NUM_PORTS-1:0] : '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_ports <= '0;
+    end else begin
+      drop_ports <= ev_drop | (drop_ports & ~drop_ports_clear);
+    end
+  end
+
   // bits below each byte of a counter
   localparam logic [3:1][31:0] LOW_BITS = '{32'h00ff_ffff, 32'h0000_ffff, 32'h0000_00ff};
 
@@ -177,6 +192,7 @@
       ADDR_SCRATCH[7:2]: read_data = scratch;
       ADDR_STATUS[7:2]: read_data = {31'd0, rate};
       ADDR_DROPPED[7:2]: read_data = dropped;
+      ADDR_DROP_PORTS[7:2]: read_data = {(32 - NUM_PORTS)'(0), drop_ports};
       default: begin
         if ((word_addr[7:4] != 4'd0) && (word_addr[7:4] <= 4'(NUM_BANKS))) begin
           read_data = bank_counter[2'(word_addr[7:4] - 4'd1)][word_addr[3:2]];
