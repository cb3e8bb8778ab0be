# Lichen-TSF chip level
include = "signoff/lichen_chip.limits.toml"
design = "design.json"

# The full run's tools take several times their default time on a 2.55 mm die.
patience = 4

# Flow outputs
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# corners, with the pad ring's Liberty beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes, which the SDC selects by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/lichen_chip.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/lichen_chip.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/lichen_chip.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lichen_chip.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/lichen_chip.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "lichen_analog"
lef = "views/lichen_analog.lef"
lib = { slow = "views/lichen_analog_slow.lib", typical = "views/lichen_analog_typ.lib", fast = "views/lichen_analog_fast.lib" }
model = ["rtl/lichen_analog.v"]

# board loads of the outputs beside the segment link
[[timing.port]]
name = ["overflow", "tdo"]
load_ff = 5000.0

# Port budgets of the scan and jtag modes, which the specification leaves to us. The tester drives and
# strobes the scan pins within 45% of the 50 ns scan clock, like the TAP pins. Under EXTEST the link
# pins keep their functional budgets, and the outputs need only settle before the next rising TCK edge.
[[timing.port]]
name = ["hit_data*", "rst_n"]
modes = ["scan_shift", "scan_capture"]
input_ns = [2.5, 22.5]

[[timing.port]]
name = ["seg_data*", "seg_valid", "overflow"]
modes = ["scan_shift", "scan_capture"]
output_ns = [0.0, 22.5]

[[timing.port]]
name = ["tms", "tdi", "trst_n"]
modes = ["scan_shift", "scan_capture"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["tdo"]
modes = ["scan_shift", "scan_capture"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["hit_data*", "hit_valid"]
modes = ["jtag"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = ["rst_n"]
modes = ["jtag"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["seg_clk", "seg_data*", "seg_valid", "overflow"]
modes = ["jtag"]
output_ns = [0.0, 0.0]

[[timing.analog_port]]
name = ["ana_bias_0", "ana_bias_1", "ana_vref", "ana_temp"]
reason = "pins of the analog block, which pass straight through analog pads and carry no digital timing"

# The board loads (8 pF on the segment link, 5 pF on overflow and tdo) lie above the output pads' Liberty
# limit at the slow corner, 2.1 pF for 16 mA and 2.6 pF for 30 mA, and the kit has no stronger pad.
# seg_tx's output flops and the forwarded seg_clk come from one east link
# branch, while most link registers sit on the short west branch that keeps
# the hit inputs' hold, so these flops stand about 1 ns after the clock's mean
[[timing.offset]]
name = ["u_core.u_seg_tx.seg_data_out*", "u_core.u_seg_tx.seg_valid_out*"]
reason = "registers clocked apart for pin timing: seg_tx's output flops are timed against seg_clk, forwarded from the same east clk_link branch that clocks them, while most clk_link registers sit on the short west branch for the hit inputs' hold"

[[timing.macro_pin]]
name = ["u_pad_seg_clk/pad", "u_pad_seg_valid/pad", "g_seg_data*/pad", "u_pad_overflow/pad", "u_pad_tdo/pad"]
reason = "the board load lies above the pad's Liberty limit but inside its delay tables, which reach 15 pF (16 mA) and 30 pF (30 mA)"

# clock-domain crossings, in the order of the specification's table
[[crossing]]
scheme = "synchroniser"
from = ["*hit_rx.write_gray", "*hit_rx.release_gray"]
reason = "Gray pointers of the 16-entry input FIFO, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*hit_rx.entry"]
reason = "input FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["*out_fifo.store_gray", "*out_fifo.release_gray"]
reason = "Gray pointers of the output FIFO in the two-port macro, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*hit_rx.drop_toggle"]
reason = "one toggle for each hit lost at the full input FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["*config_regs.overflow_core"]
reason = "the sticky overflow flag into clk_link, ahead of its output flop"

[[crossing]]
scheme = "synchroniser"
from = ["*config_regs.config_toggle", "*config_regs.status_toggle", "*config_regs.mbist_toggle"]
reason = "request toggles of the CONFIG, STATUS and MBIST handshakes from tck into clk_core"

[[crossing]]
scheme = "qualified"
from = ["*config_regs.config_tap"]
reason = "the TAP-side CONFIG register, held while its update toggle crosses"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["*trst_reset_sync.stage1", "*trst_reset_sync.stage2"]
modes = ["func", "mbist", "jtag"]
reason = "trst_n into clk_core through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*config_regs.status_done_toggle", "*mbist.busy", "*mbist.done"]
reason = "STATUS done toggle and the MBIST busy and done levels from clk_core into tck"

[[crossing]]
scheme = "qualified"
from = ["*config_regs.snapshot", "*mbist.fail"]
reason = "STATUS snapshot and MBIST result, held until the synchronized done flag lets tck capture them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["*core_reset_sync.stage1", "*core_reset_sync.stage2", "*link_west_reset_sync.stage1", "*link_west_reset_sync.stage2", "*link_east_reset_sync.stage1", "*link_east_reset_sync.stage2"]
modes = ["func", "mbist", "jtag"]
reason = "rst_n is asserted at once and released through a two-flop reset synchronizer in each of clk_core and clk_link"

[[crossing]]
scheme = "other"
from = ["clk_core", "hit_clk", "hit_data", "hit_valid", "rst_n", "*flag_out.u_pad_flop", "*seg_tx.seg_data_out", "*seg_tx.seg_valid_out"]
to = ["*boundary_scan.cell_shift"]
reason = "the boundary register samples the pins and the values bound for the output pads at Capture-DR as they stand, as IEEE 1149.1 intends, and the result leaves only through TDO"

# scan
# The flow puts a lockup latch wherever a chain passes from one clock branch
# to another, so that the chain shifts across the branches' skew.
[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches between scan chain sections on different clock branches, open while the clock is low"

[[inserted]]
hold = { test_mode = 0 }
stage = "layout"
reason = "scan flops and their chains are added in placement, and test_mode 0 holds every scan enable and test mux in its functional state"

# power from the saturated part of the peak-load run
[power]
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
