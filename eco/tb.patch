--- a/tb/padauk_rel_tb.sv
+++ b/tb/padauk_rel_tb.sv
@@ -642,7 +642,7 @@
 
     case (test)
       "smoke": begin
-        expect_read(12'h000, 32'hFFFF_FFFF, 32'h5052_4C01, "identification");
+        expect_read(12'h000, 32'hFFFF_FFFF, 32'h5052_4C02, "identification");
         expect_read(12'h004, 32'hFF, 32'hFF, "participation mask");
         sweep_all(1, 20);
         for (int i = 0; i < 4; i++) issue_random(0);
@@ -960,7 +960,7 @@
           end
           core_reset();
         join
-        expect_read(12'h000, 32'hFFFF_FFFF, 32'h5052_4C01, "identification after both resets");
+        expect_read(12'h000, 32'hFFFF_FFFF, 32'h5052_4C02, "identification after both resets");
         drain(4000);
       end
 
@@ -1286,7 +1286,7 @@
                 b_n++;
               end
               if (axi_rvalid === 1'b1 && axi_rready) begin
-                if (r_n >= ar_n || axi_rdata !== 32'h5052_4C01) begin
+                if (r_n >= ar_n || axi_rdata !== 32'h5052_4C02) begin
                   $error("cfg cycle %0d: read response %h with %0d of %0d reads answered", u, axi_rdata, r_n, ar_n);
                   bench_errors++;
                 end
--- a/tb/sys/rel_sys_pkg.sv
+++ b/tb/sys/rel_sys_pkg.sv
@@ -42,7 +42,7 @@
   localparam logic [11:0] REG_PROBES = 12'h020;
   localparam logic [11:0] REG_TOKENS = 12'h024;
   localparam logic [11:0] REG_CREDITS = 12'h028;
-  localparam logic [31:0] ID_VALUE = 32'h5052_4C01;
+  localparam logic [31:0] ID_VALUE = 32'h5052_4C02;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
   localparam int ERROR_GROUP_BREACH = 0;
--- a/tb/sys/rel_sys_tests.svh
+++ b/tb/sys/rel_sys_tests.svh
@@ -162,16 +162,21 @@
     reg_expect(REG_TOKENS, 32'h0, "TOKENS");
     reg_expect(REG_CREDITS, 32'h4, "CREDITS");
 
-    // Addresses outside the map, and a read-only register
+    // Addresses outside the map, PROBE_ORDER, and a read-only register.
+    // PROBE_ORDER is written with STRICT clear, so that the run's probes keep
+    // the order of release 1.1.
     for (int index = 0; index < 4; index++) begin
       logic [11:0] address;
+      logic [1:0] expected_response;
       address = index == 0 ? 12'h02C : index == 1 ? 12'h030 : index == 2 ? 12'h400 : 12'hFFC;
+      expected_response = index == 0 ? RESP_OKAY : RESP_SLVERR;
       reg_access(0, address, 0, 0, data, response);
-      if (response != RESP_SLVERR || data != 0)
-        bench_error($sformatf("read of %h outside the map answered %b with %h", address, response, data));
-      reg_access(1, address, 32'hFFFF_FFFF, 4'hF, data, response);
-      if (response != RESP_SLVERR)
-        bench_error($sformatf("write of %h outside the map answered %b", address, response));
+      if (response != expected_response || data != 0)
+        bench_error($sformatf("read of %h answered %b with %h, expected %b with 0", address, response, data,
+                              expected_response));
+      reg_access(1, address, index == 0 ? 32'hFFFF_FFFE : 32'hFFFF_FFFF, 4'hF, data, response);
+      if (response != expected_response)
+        bench_error($sformatf("write of %h answered %b, expected %b", address, response, expected_response));
     end
     reg_access(1, REG_ID, 32'h0, 4'hF, data, response);
     reg_expect(REG_ID, ID_VALUE, "ID after a write");
