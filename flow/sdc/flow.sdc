# CLOCKS

create_clock -name core_clk -period 8.6806 [get_ports core_clk]
create_clock -name vin_clk -period 17.3611 [get_ports vin_clk]
create_clock -name tck -period 50.0 [get_ports tck]

# the panel's pixel clock, core_clk / 2 from a register on core_clk's falling edge
create_generated_clock -name vout_clk -source [get_ports core_clk] -edges {2 4 6} [get_ports vout_clk]

# TEST CONTROLS

# The flow leaves test_mode and mbist_mode free, unlike the sign-off modes, so
# that repair buffers the scan enable and mends hold on the shift paths, and
# the memory test's paths are timed at the functional period as well. Both
# are static: a TAP instruction sets them before a test and holds them to its
# end, so no path through them is timed.
set_false_path -through [get_pins u_core/u_tap/u_test_mode_buf/X]
set_false_path -through [get_pins u_core/u_tap/u_mbist_mode_buf/X]

# vin_de is the scan enable only in test mode; its paths to the scan pins are
# timed in the capture mode's constraints, at 25 MHz, where it arrives 16 ns
# after the clock and must settle within the next 24 ns. Every path from it
# to a core_clk register goes through the scan enable, since its own path is
# to the vin_clk capture register. The bound keeps the 24 ns on top of this
# file's 7 ns input delay, so that repair builds the scan enable's tree.
set_max_delay -ignore_clock_latency -from [get_ports vin_de] -to [get_clocks core_clk] 31.0
set_false_path -hold -from [get_ports vin_de] -to [get_clocks core_clk]

# In test mode vin_vsync is the reset; the tester holds it through shift and
# capture. Its own path is to the vin_clk capture register, so every path
# from it to a core_clk register goes through the test reset. Pins named
# here would not survive the scan flops' swap, so clocks are named instead.
# Its removal side is timed once the tree is built, below.
set_false_path -from [get_ports vin_vsync] -to [get_clocks core_clk]

# SHARED PARTS

# the flow reads a copy of this file from its results folder
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $sdc_dir common.tcl]]} {
    set sdc_dir [file dirname [file normalize $::env(SDC_FILE)]]
}

source [file join $sdc_dir common.tcl]
source [file join $sdc_dir video.tcl]

# FLOW ONLY: VIDEO OUTPUT HOLD
# With the slow and fast corners loaded in one session, the divided vout_clk
# gets the slow corner's latency up to its divider at the fast corner too, so
# the flow saw a -6.66 ns hold miss on vout_rgb[6] that no single corner has
# (run 7 at clock tree synthesis). Repair would pad the outputs by that much.
# The sign-off modes time these holds one corner at a time and keep them.
set_false_path -hold -to [get_ports {vout_rgb* vout_de vout_hsync vout_vsync}]

# TEST MODES WITH THE TREE
# These paths are repaired from the clock tree on. Before it, timing-driven
# placement stopped twice in the timer's required-time search with the test
# reset cut for setup alone (run 13, RequiredCmp::requiredsSave), and the
# paths need the tree's latency anyway.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {

    # The registers on core_clk's falling edge capture the enable half a
    # capture period after the tester's edge, 4 ns after its budget. Their
    # bound keeps 2.5 ns of their clock latency, less than the slow corner
    # gives (3.8 ns in run 12), for the routing to come.
    set_max_delay -ignore_clock_latency -from [get_ports vin_de] -fall_to [get_clocks core_clk] 13.5

    # The test reset's removal side is timed from here on.
    unset_path_exceptions -from [get_ports vin_vsync] -to [get_clocks core_clk]
    set_false_path -setup -from [get_ports vin_vsync] -to [get_clocks core_clk]

    # In shift and capture the tester drives the scan inputs, the scan
    # enable and the test reset 0 ns after the clock edges at the pins
    # (scan.tcl), 1 ns earlier than the video inputs' functional budget.
    # These minimum budgets are repeated against core_clk, after the shared
    # parts, so that hold repair sees the paths to the chains' first flops,
    # to the vin_clk registers and to the reset pins as the test modes time
    # them. They carry no maximum, so no setup check is added.
    set scan_hold_inputs [get_ports {vin_rgb[0] vin_rgb[1] vin_rgb[2] vin_rgb[3] vin_rgb[4] vin_rgb[5] vin_rgb[6] vin_rgb[7] vin_de vin_vsync}]
    set_input_delay -clock core_clk -min 0.0 -add_delay $scan_hold_inputs

    # Every other port has the same 0 ns minimum in shift and capture, and
    # the video inputs reach the vin_clk registers, which the tester clocks
    # with core_clk's edges; run 12's ECO left vin_hsync 0.90 ns short of hold
    # there at slow with func's 1 ns. The maximum stays as above. Without
    # -add_delay this would drop the core_clk minimum set just above: run
    # 14 then left the scan inputs 2.17 ns short of hold at slow.
    set_input_delay -clock vin_clk -min 0.0 -add_delay [get_ports {vin_rgb* vin_de vin_hsync vin_vsync}]
}
