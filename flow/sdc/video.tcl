# VIDEO IN

set video_inputs [get_ports {vin_rgb* vin_de vin_hsync vin_vsync}]

set vin_outside [list -clock vin_clk]

set_input_delay {*}$vin_outside -max 7.0 $video_inputs
set_input_delay {*}$vin_outside -min 1.0 $video_inputs

# VIDEO OUT

set video_outputs [get_ports {vout_rgb* vout_de vout_hsync vout_vsync}]

# counted at the vout_clk pin, where the panel samples
set_output_delay -clock vout_clk -max 8.0 $video_outputs
set_output_delay -clock vout_clk -min 0.0 $video_outputs

# The output registers load in every core cycle, but each pixel stays two
# cycles in the pipe, so their value changes only at the core_clk rise half
# a core cycle after vout_clk rises; the bench asserts that no output changes
# at the other core_clk rise. Setup runs from that edge to the next vout_clk
# rise, 13.02 ns later, so the launch moves back one core cycle.
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to $video_outputs
# hold against the vout_clk rise 4.34 ns before that same launch edge
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to $video_outputs

# VIDEO CROSSING

# vin_clk to core: the Gray write pointer enters two-flop synchronisers and
# the buffer entries are read three pixels behind the synchronised pointer
set_max_delay -ignore_clock_latency -from [get_clocks vin_clk] -to [get_clocks core_clk] $crossing_bound
# vin_clk is timed as asynchronous to core_clk
set_false_path -hold -from [get_clocks vin_clk] -to [get_clocks core_clk]

# SCAN INPUTS OUTSIDE TEST

# vin_rgb[7:0] also reach the chains' first flops at SCD, which load only
# while scan_en is high, and scan_en is low whenever test_mode is. These
# paths carry no data here, so they keep a bound of one vin_clk period
# instead of the crossing's core cycle, which their input delay would use up.
set_max_delay -ignore_clock_latency -through [get_pins u_core/g_scan_port*u_scan_in_buf/X] -to [get_clocks core_clk] [expr { 2 * $crossing_bound }]
