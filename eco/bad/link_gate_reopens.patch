--- a/rtl/flush_control.sv
+++ b/rtl/flush_control.sv
@@ -45,7 +45,7 @@
     .rst_n_out (port_link_open)
   );
 
-  assign gen_link_enable = gen_reset_pin & gen_link_open;
+  assign gen_link_enable = gen_reset_pin | ~gen_link_open;
   assign port_link_enable = port_reset_pin & port_link_open;
 
   // OTHER DOMAIN'S RESET
