source flow/common.tcl
set ::clock_tree_built 1
load_stage reconnect

# FILL
# Plain fill cells only: the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# VIEWS
save_stage final
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v
