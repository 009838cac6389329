diff --git b/constraints/ogp_func.sdc a/constraints/ogp_func.sdc
index b7f7ae6..9b572fd 100644
--- b/constraints/ogp_func.sdc
+++ a/constraints/ogp_func.sdc
@@ -111,13 +111,6 @@ set_false_path -hold -from [get_ports rst_n]
 set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
 # No hold check on hresetn, as above
 set_false_path -hold -from [get_ports hresetn]
-# hresetn also reaches hreadyout through two gates, which hold it high while
-# hresetn is low. Only the falling hresetn, which is asynchronous, switches
-# that path. Masters drive IDLE in reset, so the data phase is clear when
-# hresetn rises, and the testbench asserts at every release that hreadyout
-# stays high. Two hclk periods with both port budgets counted leave one
-# period inside the block, far within any reset.
-set_max_delay [expr {2 * $hclk_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_ports hreadyout]
 
 # Crossings between clk and hclk
 # Every crossing is a request or acknowledge through a two-stage synchronizer,
diff --git b/constraints/ogp_shift.sdc a/constraints/ogp_shift.sdc
index d52845e..cc4488d 100644
--- b/constraints/ogp_shift.sdc
+++ a/constraints/ogp_shift.sdc
@@ -88,13 +88,6 @@ set_false_path -hold -from [get_ports rst_n]
 set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
 # No hold check on hresetn, as above
 set_false_path -hold -from [get_ports hresetn]
-# hresetn also reaches hreadyout through two gates, which hold it high while
-# hresetn is low. Only the falling hresetn, which is asynchronous, switches
-# that path. Masters drive IDLE in reset, so the data phase is clear when
-# hresetn rises, and the testbench asserts at every release that hreadyout
-# stays high. Two hclk periods with both port budgets counted leave one
-# period inside the block, far within any reset.
-set_max_delay [expr {2 * $hclk_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_ports hreadyout]
 
 # Crossings between clk and hclk
 # No chain crosses a domain, so these are the functional crossings, which
diff --git b/rtl/ogp.v a/rtl/ogp.v
index 1e36750..a0f6842 100644
--- b/rtl/ogp.v
+++ a/rtl/ogp.v
@@ -87,7 +87,6 @@ module ogp #(
     ) u_regs (
         .hclk(hclk),
         .bus_reset(bus_reset),
-        .hresetn(hresetn),
         .clk(clk),
         .core_reset(core_reset),
         .hsel(hsel),
diff --git b/rtl/ogp_regs.v a/rtl/ogp_regs.v
index 2b60f03..ef0291d 100644
--- b/rtl/ogp_regs.v
+++ a/rtl/ogp_regs.v
@@ -5,7 +5,6 @@ module ogp_regs #(
 ) (
     input  wire         hclk,
     input  wire         bus_reset,
-    input  wire         hresetn,
     input  wire         clk,
     input  wire         core_reset,
     input  wire         hsel,
@@ -58,7 +57,6 @@ module ogp_regs #(
     ) u_bus (
         .hclk(hclk),
         .bus_reset(bus_reset),
-        .hresetn(hresetn),
         .scan_en(scan_en),
         .hsel(hsel),
         .haddr(haddr[11:2]),
diff --git b/rtl/ogp_regs_bus.v a/rtl/ogp_regs_bus.v
index 7559f28..069035e 100644
--- b/rtl/ogp_regs_bus.v
+++ a/rtl/ogp_regs_bus.v
@@ -5,7 +5,6 @@ module ogp_regs_bus #(
 ) (
     input  wire         hclk,
     input  wire         bus_reset,
-    input  wire         hresetn,
     input  wire         scan_en,
     input  wire         hsel,
     input  wire [11:2]  haddr,
@@ -73,12 +72,7 @@ module ogp_regs_bus #(
         end
     end
 
-    // The ready output is high whenever hresetn is low, from power-up and
-    // before any hclk edge, as the bus protocol asks of a slave in reset.
-    // The data phase and the synchronized reset are unknown at power-up, so
-    // the port itself overrides them. Once hresetn is high, a transfer that
-    // arrives while the synchronized reset still holds gets wait states.
-    assign hreadyout = !(reset_wait && hresetn);
+    assign hreadyout = !reset_wait;
 
     wire bus_write = data_phase && data_write && !bus_reset;
     wire status_write = bus_write && data_addr == ADDR_STATUS;
