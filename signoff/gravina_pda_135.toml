# The chip at 135 MHz: the core clock at 7.407 ns, laid out with spare cells.
# The sources are a copy of rtl/ and tb/ that make writes with its own design
# description, and the constraints take the core period from the modes'
# variables.
include = "signoff/gravina_pda_135.limits.toml"
design = "$build/gravina_pda_135/sources/design.json"
patience = 3

# the flow's build folder; -D build=FOLDER judges a layout built elsewhere
[vars]
build = "build"

[files]
synth = "$build/gravina_pda_135/synth/gravina_pda.v"
def = "$build/gravina_pda_135/flow/results/6_final.def"
gds = "$build/gravina_pda_135/gds/gravina_pda.gds"

# the kit's views with the pad ring's cells and bond pads added
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# the kit's extra rules run on one core and take over an hour on this die
[decks]
extra_rules = false

# The memory self-test draws more than full load, so the IR drop is taken at
# its activity, in its heaviest fifth (the first, from the start of March C-
# on all eleven memories): 40.3 mW of core power at 135 MHz in run r43 against
# 24.5 mW averaged over the whole self-test and 12.0 mW at full load.
[power]
workload = "test=bist_135"
from_ns = 915261
to_ns = 937301

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gravina_pda.sdc"]
vars = { MODE = "func", CORE_PERIOD = "7.407" }

[[mode]]
name = "shift"
sdc = ["constraints/gravina_pda.sdc"]
vars = { MODE = "shift", CORE_PERIOD = "7.407" }

[[mode]]
name = "capture"
sdc = ["constraints/gravina_pda.sdc"]
vars = { MODE = "capture", CORE_PERIOD = "7.407" }

[[mode]]
name = "mbist"
sdc = ["constraints/gravina_pda.sdc"]
vars = { MODE = "mbist", CORE_PERIOD = "7.407" }

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# board loads of the slower outputs: a trace to the next module chip or controller
[[timing.port]]
name = "ring_out"
load_ff = 5000

[[timing.port]]
name = "status"
load_ff = 5000

# test modes: the tester drives inputs 5 to 10 ns after the shift clock's rising
# edge and strobes outputs 10 ns before the next one
[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "trigger"
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "ring_in"
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "ring_sel"
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = "out_data*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "ring_out"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "out_data*"
modes = ["capture"]
load_ff = 10000

[[timing.port]]
name = "out_clk"
modes = ["shift", "capture"]
load_ff = 10000

# crossings: every one passes a sync_2ff, or is held while its qualifier does
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_lane[*].u_lane_fifo.wr_gray", "u_core.g_lane[*].u_lane_fifo.rd_gray",
        "u_core.u_trigger_unit.u_trigger_fifo.wr_gray", "u_core.u_trigger_unit.u_trigger_fifo.rd_gray",
        "u_core.u_out_buffer_ctrl.write_gray", "u_core.u_out_buffer_ctrl.read_gray"]
reason = "Gray pointers of the lane and trigger FIFOs and of the frame buffer, of which one bit changes at a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_ctrl.core_reset_request", "u_core.u_ring_ctrl.bunch_reset_request",
        "u_core.u_reset_ctrl.fifo_request", "u_core.u_reset_ctrl.core_toggle", "u_core.u_reset_ctrl.bunch_toggle"]
reason = "soft reset requests, stretched by the ring to 16 ring cycles, and the toggles of the FIFO reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_ctrl.update_toggle", "u_core.u_ring_ctrl.read_toggle",
        "u_core.u_ring_ctrl.u_core_counters.toggle_seen", "u_core.u_ring_ctrl.u_bunch_counters.toggle_seen",
        "u_core.u_ring_ctrl.u_core_counters.g_counter[*].active", "u_core.u_ring_ctrl.u_bunch_counters.g_counter[*].active"]
reason = "toggles that load the shadows and capture the counters, and each counter's non-zero level for status"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_out_buffer.u_collar.check_toggle", "u_core.u_out_buffer.u_collar.check_invert",
        "u_core.u_out_buffer.u_read_check.done_toggle", "u_core.u_out_buffer.u_read_check.fail"]
reason = "the frame buffer's self-test request and pattern from the write side and its result from the read side, toggles and levels held until answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_trigger_unit.push_gray"]
reason = "Gray count of the triggers pushed into the trigger FIFO, read in the core domain to count the triggers that a FIFO reset loses"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_lane[*].u_lane_fifo.g_entry[*].word", "u_core.u_trigger_unit.u_trigger_fifo.g_entry[*].word"]
reason = "FIFO words, written before the write pointer moves and read only once its synchronized copy shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_ctrl.lane_enable", "u_core.u_ring_ctrl.tot_threshold", "u_core.u_ring_ctrl.timeout",
        "u_core.u_ring_ctrl.core_reset_bit", "u_core.u_ring_ctrl.bunch_reset_bit", "u_core.u_ring_ctrl.bist_start_bit",
        "u_core.u_ring_ctrl.counter_clear", "u_core.u_ring_ctrl.read_address"]
reason = "ring registers, held for 16 ring cycles after an access while the shadows load on the synchronized update toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_ctrl.u_core_counters.read_value", "u_core.u_ring_ctrl.u_bunch_counters.read_value"]
reason = "counter values captured on a synchronized request and held until the ring has shifted them out"

[[crossing]]
scheme = "static"
from = ["chip_id", "test_mode"]
reason = "strapped on the board and never changed while the clocks run"

[[crossing]]
scheme = "other"
from = ["lane0_data", "lane1_data", "lane2_data"]
to = ["u_core.g_lane[*].u_lane_rx.shift", "u_core.g_lane[*].u_lane_rx.idle_hold"]
modes = ["func", "capture", "mbist"]
reason = "the lane pins start the scan chains, so a lane register's scan input may take its own lane pin; outside shift that input is unread while scan_en is low and bounded by one bunch period, and the data input takes the pin in the lane's bunch-clock budget"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released in each domain through a reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode rst_n drives every reset directly, bypassing the synchronizers so that shifting never resets a chain, and the tester holds it high while the clocks run"

# scan: the layout flow swaps every flip-flop for its scan twin and stitches
# the twelve chains from the lane pads to the output link's test multiplexers
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis; with scan_en and test_mode low the chip works as its RTL, and the chains reach the pins only through the test multiplexers"

# The output pads' Liberty limits (0.7 to 2.6 pF) lie below the board's load,
# which their delay tables cover up to 10 pF and more.
[[timing.macro_pin]]
name = ["u_pad_out_data*/pad", "u_pad_out_clk/pad", "u_pad_ring_out/pad", "u_pad_status/pad"]
reason = "the board loads of 10 pF on the output link and 5 pF on ring_out and status lie inside the pads' delay tables but above their capacitance limits"
