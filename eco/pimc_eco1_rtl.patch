diff --git a/rtl/pimc_capture.sv b/rtl/pimc_capture.sv
index 0b51725..cfead2f 100644
--- a/rtl/pimc_capture.sv
+++ b/rtl/pimc_capture.sv
@@ -253,21 +253,23 @@ module pimc_capture (
     end
 
     pimc_sram_256x128 u_basis (
-      .clk        (clk),
-      .enable     (basis_enable),
-      .write      (basis_we),
-      .address    (basis_address),
-      .write_data ({20'd0, write_word}),
-      .read_data  (basis_data[buffer])
+      .clk         (clk),
+      .test_enable (scan_en),
+      .enable      (basis_enable),
+      .write       (basis_we),
+      .address     (basis_address),
+      .write_data  ({20'd0, write_word}),
+      .read_data   (basis_data[buffer])
     );
 
     pimc_sram_256x32 u_sample (
-      .clk        (clk),
-      .enable     (sample_enable),
-      .write      (sample_we),
-      .address    (sample_address),
-      .write_data (slot_sample),
-      .read_data  (sample_data[buffer])
+      .clk         (clk),
+      .test_enable (scan_en),
+      .enable      (sample_enable),
+      .write       (sample_we),
+      .address     (sample_address),
+      .write_data  (slot_sample),
+      .read_data   (sample_data[buffer])
     );
   end
 
diff --git b/rtl/pimc_macro_clock_gate.sv b/rtl/pimc_macro_clock_gate.sv
new file mode 100644
index 0000000..bdde8a8
--- /dev/null
+++ b/rtl/pimc_macro_clock_gate.sv
@@ -0,0 +1,22 @@
+// ============================================================================
+// pimc_macro_clock_gate.sv  Clock gate of one SRAM clock pin
+// ============================================================================
+
+// A macro clock pin is 25 fF, which the ICGx1 of pimc_clock_gate drives at
+// about 290 ps of slew at SS. ICGx8DC drives it at about 41 ps and arrives a
+// little ahead of the clock buffer that it replaces.
+module pimc_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  ICGx8DC_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff --git a/rtl/pimc_rotation_cell.sv b/rtl/pimc_rotation_cell.sv
index 3b89d81..5d2e7a3 100644
--- a/rtl/pimc_rotation_cell.sv
+++ b/rtl/pimc_rotation_cell.sv
@@ -292,6 +292,7 @@ module pimc_rotation_cell
 
   pimc_sram_64x64 u_bank (
     .clk           (clk),
+    .test_enable   (scan_en),
     .read_enable   (bank_read),
     .read_address  (issue.address),
     .read_data     (bank_data),
diff --git a/rtl/pimc_sram_256x128.sv b/rtl/pimc_sram_256x128.sv
index 4328f03..958163d 100644
--- a/rtl/pimc_sram_256x128.sv
+++ b/rtl/pimc_sram_256x128.sv
@@ -4,6 +4,7 @@
 
 module pimc_sram_256x128 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -11,8 +12,18 @@ module pimc_sram_256x128 (
   output logic [127:0] read_data
 );
 
+  logic macro_clk;
+
+  // The macro is clocked only in cycles that access it
+  pimc_macro_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff --git a/rtl/pimc_sram_256x32.sv b/rtl/pimc_sram_256x32.sv
index 6999f59..504f9bc 100644
--- a/rtl/pimc_sram_256x32.sv
+++ b/rtl/pimc_sram_256x32.sv
@@ -4,6 +4,7 @@
 
 module pimc_sram_256x32 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -11,8 +12,18 @@ module pimc_sram_256x32 (
   output logic [31:0] read_data
 );
 
+  logic macro_clk;
+
+  // The macro is clocked only in cycles that access it
+  pimc_macro_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff --git a/rtl/pimc_sram_64x64.sv b/rtl/pimc_sram_64x64.sv
index b38f8be..2706c70 100644
--- a/rtl/pimc_sram_64x64.sv
+++ b/rtl/pimc_sram_64x64.sv
@@ -4,6 +4,7 @@
 
 module pimc_sram_64x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        read_enable,
   input  logic [5:0]  read_address,
   output logic [63:0] read_data,
@@ -16,9 +17,29 @@ module pimc_sram_64x64 (
   // replaces the whole word.
   localparam logic [63:0] WRITE_MASK = '1;
 
+  logic read_clk;
+  logic write_clk;
+
+  // Each port is clocked only in cycles that use it. The schedule never
+  // reads a word in the cycle that writes it, so the two clocks may
+  // arrive a few ps apart.
+  pimc_macro_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
+
+  pimc_macro_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clk),
+    .wclk      (write_clk),
     .ren_in    (read_enable),
     .wen_in    (write_enable),
     .raddr_in  (read_address),
