# Rough timing of the synthesised tile at 1000 ps, wires ignored
foreach lib [glob $::env(LIBDIR)/*.lib] {
  read_liberty $lib
}
read_verilog $::env(OUT).v
link_design rtu_tile

# Register-to-register at 1.0 GHz; ports start and end at registers, so
# give them a flip-flop's clock-to-output delay
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]

report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
