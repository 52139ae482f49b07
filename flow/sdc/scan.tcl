# SCAN PINS
# scan_in on vin_rgb[7:0], scan_en on vin_de, reset on vin_vsync,
# scan_out on vout_rgb[7:0]; every other timed pin has the same budget

set core_outside [list -clock core_clk]
set vin_outside [list -clock vin_clk]

# scan enable, reset and scan inputs load the core's registers the most
set scan_inputs [get_ports {vin_rgb[0] vin_rgb[1] vin_rgb[2] vin_rgb[3] vin_rgb[4] vin_rgb[5] vin_rgb[6] vin_rgb[7] vin_de vin_vsync}]

set_input_delay {*}$core_outside -max 16.0 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs

# the other video inputs reach only the capture register
set video_inputs [get_ports {vin_rgb[8] vin_rgb[9] vin_rgb[10] vin_rgb[11] vin_rgb[12] vin_rgb[13] vin_rgb[14] vin_rgb[15] vin_rgb[16] vin_rgb[17] vin_hsync}]

set_input_delay {*}$vin_outside -max 16.0 $video_inputs
set_input_delay {*}$vin_outside -min 0.0 $video_inputs

set video_outputs [get_ports {vout_rgb* vout_de vout_hsync vout_vsync}]

set_output_delay {*}$core_outside -max 16.0 $video_outputs
set_output_delay {*}$core_outside -min 0.0 $video_outputs

# the vout_clk register is clocked on the falling edge of core_clk
set_output_delay {*}$core_outside -clock_fall -max 16.0 [get_ports vout_clk]
set_output_delay {*}$core_outside -clock_fall -min 0.0 [get_ports vout_clk]
