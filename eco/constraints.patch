--- a/constraints/bonnethead_par.func.sdc
+++ b/constraints/bonnethead_par.func.sdc
@@ -43,16 +43,16 @@
 
 # Mapper link
 set mapper_inputs [get_ports {map_valid map_data[*] map_index[*] map_last}]
-set_input_delay {*}$at_clk -max 3.3 $mapper_inputs
+set_input_delay {*}$at_clk -max 4.2 $mapper_inputs
 set_input_delay {*}$at_clk -min 0.0 $mapper_inputs
-set_output_delay {*}$at_clk -max 3.3 [get_ports map_ready]
+set_output_delay {*}$at_clk -max 4.2 [get_ports map_ready]
 set_output_delay {*}$at_clk -min 0.0 [get_ports map_ready]
 
-# Pulse-shaper link
+# Pulse-shaper link, on the east edge
 set shaper_outputs [get_ports {ps_valid ps_data[*] ps_last}]
-set_input_delay {*}$at_clk -max 3.7 [get_ports ps_ready]
+set_input_delay {*}$at_clk -max 5.1 [get_ports ps_ready]
 set_input_delay {*}$at_clk -min 0.0 [get_ports ps_ready]
-set_output_delay {*}$at_clk -max 3.7 $shaper_outputs
+set_output_delay {*}$at_clk -max 5.1 $shaper_outputs
 set_output_delay {*}$at_clk -min 0.0 $shaper_outputs
 
 # APB slave
