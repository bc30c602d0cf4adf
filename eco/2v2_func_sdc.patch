Release 2.2: bist_en timed as a clk input at the BIST ports' 3.8 ns budget, with hold, in place of the
case analysis that left the pin untimed in the func mode.

--- a/func.sdc
+++ b/func.sdc
@@ -6,12 +6,10 @@
 set_clock_uncertainty -setup 0.25 [all_clocks]
 set_clock_uncertainty -hold 0.05 [all_clocks]
 
-# functional mode holds the scan and BIST controls low
+# functional mode holds the scan controls low
 set_case_analysis 0 [get_ports scan_mode]
 # scan enable is low outside shift
 set_case_analysis 0 [get_ports scan_en]
-# BIST is off while streaming
-set_case_analysis 0 [get_ports bist_en]
 
 # drivers and loads
 set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
@@ -37,9 +35,9 @@
 set_output_delay {*}$core_edge -max 3.4 $pixel_outputs
 set_output_delay {*}$core_edge -min 0.0 $pixel_outputs
 
-# memory BIST control, north edge
-set_input_delay {*}$core_edge -max 3.8 [get_ports bist_start]
-set_input_delay {*}$core_edge -min 0.0 [get_ports bist_start]
+# memory BIST control, north edge; bist_en changes between frames with clk running
+set_input_delay {*}$core_edge -max 3.8 [get_ports {bist_en bist_start}]
+set_input_delay {*}$core_edge -min 0.0 [get_ports {bist_en bist_start}]
 set_output_delay {*}$core_edge -max 3.8 [get_ports {bist_done bist_fail}]
 set_output_delay {*}$core_edge -min 0.0 [get_ports {bist_done bist_fail}]
 
