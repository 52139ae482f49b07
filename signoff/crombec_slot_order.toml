include = ["signoff/crombec.limits.toml", "signoff/crombec_slot_order_frozen.toml"]
design = "eco/slot_order/design.json"
patience = 6

# The tester drives core_clk and vin_clk with the same edges in scan shift and
# capture; in func and mbist the SDC times them as asynchronous.
related_clocks = [["core_clk", "vin_clk"]]

# base: v1.2's final database after the pad spacing ECO; variant: the ECO's
# database built on it
[vars]
base = "base_eco_ant_pad"
variant = "base_eco_ant_pad_order"

[files]
# the patched RTL resynthesised with v1.2's synthesis settings
synth = "build/flow/results/ihp-sg13g2/crombec/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/crombec/$variant/6_final.odb"
# the flow's GDS with the seal ring and fill of flow/seal_fill.py (make gds)
gds = "build/flow/results/ihp-sg13g2/crombec/$variant/6_final_filled.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PAD VIEWS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]
[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]
[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]
[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]

# BOARD
# Every input is driven as by a buffer of drive 4, clocks too.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# The host's and the JTAG connector's pins: 8 pF at most by the board rule of
# doc/integration.rst, inside the tri-state pad's tables, which end at 10 pF.
[[timing.port]]
name = ["irq", "spi_miso", "tdo"]
load_ff = 8000

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_vout_*/u_io/pad", "u_pad_irq/u_io/pad", "u_pad_spi_miso/u_io/pad", "u_pad_tdo/u_io/pad"]
reason = "the board loads the video outputs with 10 pF and irq, spi_miso and tdo with up to 8 pF, above the output pads' Liberty limit of 2.1 pF; the delay tables reach 15 pF (sg13g2_IOPadOut16mA) and 10 pF (sg13g2_IOPadTriOut16mA)"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode both domains take their reset from vin_vsync, bypassing the reset synchronisers; rst_n stays high while the SCAN instruction is held"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_elastic_buffer/write_gray", "u_core/u_elastic_buffer/write_address[2]"]
gated_by = ["vin_de"]
reason = "Gray write pointer of the elastic buffer, into two-flop synchronisers on the rising and on the falling edge of core_clk; its top bit equals the binary address's, and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_elastic_buffer/entries"]
reason = "elastic buffer entries, held words read three pixels behind the synchronised write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_cs_n", "spi_mosi"]
gated_by = ["vin_de"]
reason = "SPI pins are sampled by the core clock through two-flop synchronisers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core/u_tap/test_enable", "u_core/u_tap/tap_was_reset"]
reason = "rst_n clears the TAP's test enable and its reset-seen flag; the enable loads 1 only in Update-IR and the flag only in Test-Logic-Reset, so in every other TAP state their release keeps the reset value, and a release in Test-Logic-Reset, where the instruction is IDCODE, may set the flag either way"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "power-on reset, released through a synchroniser in each domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset, asynchronous both ways as IEEE 1149.1 requires; with tms high the TAP stays in Test-Logic-Reset, where every TAP register but the done synchroniser loads its reset value"

[[crossing]]
scheme = "static"
from = ["u_core/u_tap/mbist_selected", "u_core/u_tap/test_enable"]
reason = "mbist_mode: set by an instruction and held for the whole test (test_mode is held by case analysis in every mode)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_tap/mbist_start_toggle"]
gated_by = ["vin_de"]
reason = "MBIST start toggle from the TAP, into a two-flop synchroniser in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_mbist_ctrl/done"]
reason = "MBIST done, into a two-flop synchroniser in the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_*_collar/fail", "u_core/u_*_collar/signature"]
reason = "MBIST fail flags and signatures, held words that the TAP captures only after the synchronised done"

# SCAN
[[inserted]]
hold = { "u_core/u_tap/u_test_mode_buf/A" = 0 }
stage = "layout"
reason = "the flow stitches the scan chains after placement; test_mode 0 deselects every scan input, the scan-out multiplexers and the clock gates' scan enable"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock domain to the other"

# ECO
# The [frozen] table, with every cell of v1.2 that the ECO removed, is
# generated: signoff/crombec_slot_order_frozen.toml (make slot-order-frozen).

# The patch's size, read on a trial of the netlist patch on run20's final
# database: 389 register inputs driven again (384 in the slots, the fetch's
# slot and two of its state bits), 884 cells copied from the new netlist;
# the slot-recovery ECO alone removed 994 dead cells and added 120 repair
# buffers and 3,242 rerouted nets.
[[goal]]
figure = "cells_added"
max = 1300
[[goal]]
figure = "cells_removed"
max = 1300
[[goal]]
figure = "nets_rerouted"
max = 6000

# v1.2 has +0.200 ns of setup (the crossbar's rotation, which the ECO does
# not touch) and +0.045 ns of hold. The new paths are repaired with 0.2 ns
# of setup and 0.1 ns of hold margin on placement estimates; their
# neighbours' wires may move when the router passes again.
[[goal]]
figure = "setup_slack_ns"
min = 0.15
[[goal]]
figure = "hold_slack_ns"
min = 0.03
