--- a/constraints/tck_reset.sdc
+++ b/constraints/tck_reset.sdc
@@ -24,6 +24,11 @@
 set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
 set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
 
+# The BIST fail bits are set one clk cycle before done. Their own bound of half a cycle keeps them
+# settled at the synchronizers at least 500 ps before done can arrive there, so that a tck edge
+# that sees done also sees the fail bits of the same run.
+set_max_delay 500 -ignore_clock_latency -from [get_cells {u_mbist.fail*}] -to [get_clocks tck]
+
 # The synchronizers resolve the crossings, so hold between the clocks has no meaning.
 set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
 set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
