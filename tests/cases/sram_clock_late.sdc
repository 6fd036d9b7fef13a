# Bad input for the SRAM clock check: u_coef_ram0 clocked 2 ns late

source [file join [file dirname [info script]] .. .. constraints func.sdc]

# Delay the net from the clock gate to the macro's A_CLK
set macro_clock [get_pins u_core.u_solver.u_coef_ram0.g_512x64.u_macro/A_CLK]
set clock_driver [get_pins -of_objects [get_nets -of_objects $macro_clock] -filter "direction == output"]
set_assigned_delay -net -from $clock_driver -to $macro_clock 2.0
puts "sram_clock_late: 2 ns added from [get_full_name $clock_driver] to [get_full_name $macro_clock]"
