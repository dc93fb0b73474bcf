# TEST CONTROLS
# test_mode and scan_en are static during capture and reach registers of every clock. They are launched from clk_core
# with no outside delay, and the bound below replaces the setup check against every capturing clock.
set_input_delay -clock clk_core 0 [get_ports {test_mode scan_en}]
# Static controls get the resets' bound, so that synthesis and repair still buffer both trees. Each level sets its share.
set_max_delay $control_bound -ignore_clock_latency -from [get_ports {test_mode scan_en}]
# A static control has no hold requirement, and hold repair is left to the scan paths.
set_false_path -hold -from [get_ports {test_mode scan_en}]
