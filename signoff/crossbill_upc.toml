include = "signoff/crossbill_upc.limits.toml"
design = "design.json"
patience = 4

# The extra rule decks take over three hours each on this die, and a
# release leaves them out above 10,000 cells. They run to the end in a
# design-rule run of their own (runs/closure.rst).
[decks]
extra_rules = false

[files]
synth = "build/flow/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

# The tester's own timing of the scan enable in a capture cycle (test
# description, Shift and capture at 20 MHz): it changes 20 ns ahead of
# the clocks' rising edge, 30 ns after the previous one. At a pad the
# budget counts from the pin, as the specification's budgets do.
[[timing.port]]
name = "scan_en_i"
modes = ["capture"]
input_ns = [30.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 5000

[[timing.macro_pin]]
name = ["g_cell_data*.u_pad/pad", "u_pad_cell_clk/pad", "u_pad_cell_soc/pad", "u_pad_spi_miso/pad", "u_pad_tdo/pad"]
reason = "every output drives the 5 pF board load, which is over the output pads' Liberty max_capacitance (2.1 pF at the slow corner, 4.2 pF at the typical one) but inside their delay tables, which reach 15 pF (10 pF for the tri-state TDO pad)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch (sg13g2_dllrq_1, RESET_B tied high) that the scan stage puts where a chain passes from the line clock to the core clock; it is open while the line clock is low and holds the last line-domain bit for half a cycle in shift"


[[crossing]]
scheme = "other"
from = ["core_clk_i", "line_clk_i", "line_data_i", "line_valid_i", "rst_n_i", "scan_en_i", "spi_sclk_i", "spi_cs_n_i", "spi_mosi_i", "u_core.u_host.u_spi_slave.spi_miso", "u_core.u_output_stage.cell_data", "u_core.u_output_stage.cell_soc"]
to = ["u_core.u_tap.u_boundary.cells"]
reason = "boundary-register capture in SAMPLE/PRELOAD and EXTEST: the tester holds the pins and the core still while it captures, and no functional logic reads the captured value"

[[crossing]]
scheme = "other"
from = ["u_core.u_cell_buffer.u_output_fifo.u_macro.b_dout_q[21]", "u_core.u_pipeline.u_policer.write_passed[26]", "u_core.u_pipeline.u_policer.write_passed[27]", "u_core.u_pipeline.u_policer.u_peak.difference_q[4]", "u_core.u_cell_buffer.u_cell_mover.stage1_valid", "u_core.u_host.u_registers.counters[20]", "u_core.u_host.u_registers.counters[262]", "u_core.u_cell_buffer.u_input_fifo.u_macro.a_dout_q[18]"]
to = ["u_core.u_tap.u_boundary.cells"]
modes = ["capture"]
reason = "the last flop of each scan chain drives its cell-bus pad through the scan-out mux in test mode, and the boundary register reads the pads; with SCAN_MODE loaded the TAP never captures into the boundary register, and the tester holds TCK still while it scans. The chains are stitched in placement order, so this list is the chain tails of the current placement (the last flop of each chain in the chain description)"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk_i", "spi_cs_n_i", "spi_mosi_i"]
reason = "SPI pins are asynchronous to the core clock and sampled through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cell_buffer.u_input_fifo.u_core_pointer.gray", "u_core.u_cell_buffer.u_input_fifo.u_core_pointer.count[4]", "u_core.u_cell_buffer.u_input_fifo.u_line_pointer.gray", "u_core.u_cell_buffer.u_input_fifo.u_line_pointer.count[4]", "u_core.u_cell_buffer.u_output_fifo.u_core_pointer.gray", "u_core.u_cell_buffer.u_output_fifo.u_core_pointer.count[4]", "u_core.u_cell_buffer.u_output_fifo.u_line_pointer.gray", "u_core.u_cell_buffer.u_output_fifo.u_line_pointer.count[4]"]
reason = "FIFO cell pointers cross as 5-bit Gray codes through two-flop synchronizers; the top Gray bit equals the top count bit, which synthesis merges"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cell_buffer.u_input_fifo.u_core_handshake.acknowledge", "u_core.u_cell_buffer.u_input_fifo.u_core_handshake.request", "u_core.u_cell_buffer.u_input_fifo.u_line_handshake.acknowledge", "u_core.u_cell_buffer.u_input_fifo.u_line_handshake.request", "u_core.u_cell_buffer.u_output_fifo.u_core_handshake.acknowledge", "u_core.u_cell_buffer.u_output_fifo.u_core_handshake.request", "u_core.u_cell_buffer.u_output_fifo.u_line_handshake.acknowledge", "u_core.u_cell_buffer.u_output_fifo.u_line_handshake.request"]
reason = "FIFO flush request and acknowledge levels, each through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.u_registers.u_cell_in_sync.src_toggle", "u_core.u_host.u_registers.u_delineation_loss_sync.src_toggle", "u_core.u_host.u_registers.u_fifo_drop_sync.src_toggle", "u_core.u_host.u_registers.u_hec_corrected_sync.src_toggle", "u_core.u_host.u_registers.u_hec_discard_sync.src_toggle"]
reason = "line-side events cross as toggles and are edge-detected in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_delineator.state", "u_core.u_cell_buffer.line_ready", "u_core.u_host.u_registers.line_reset_req"]
reason = "Gray-coded delineation state, LINE_READY and LINE_RESET are levels through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.bist_request", "u_core.u_bist.bist_done"]
reason = "BIST request from the TAP and DONE back to it, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_bist.fail_result"]
to = ["u_core.u_tap.bist_shift"]
reason = "FAIL is stable once DONE is set, and the TAP captures it only while its synchronized DONE is high"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n_i"]
to = ["u_core.u_memory_reset.sync_stage1"]
modes = ["func", "bist", "jtag"]
reason = "the reset of the hash way, contract, TAT and counter controls samples rst_n_i through a two-flop synchronizer without asynchronous clear, so that it asserts and releases at a core clock edge and never cuts a macro write inside a cycle"

[[crossing]]
scheme = "reset"
from = ["rst_n_i"]
modes = ["func", "bist", "jtag"]
reason = "rst_n_i asserts asynchronously and is released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n_i"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers pass rst_n_i straight through, and the tester holds it still while clocks run"

[[crossing]]
scheme = "other"
from = ["trst_n_i"]
reason = "trst_n_i resets the TAP asynchronously as IEEE 1149.1 requires; the tester changes it only while TCK is still"

[[crossing]]
scheme = "other"
from = ["tms_i", "tdi_i"]
modes = ["shift", "capture", "bist"]
reason = "in scan the TAP holds its instruction and the tester keeps TMS and TDI still; in BIST the tester may poll DONE through the TAP, and those TAP paths are timed with their pin budgets in the jtag mode, which clocks the same registers"

[[crossing]]
scheme = "other"
from = ["line_data_i", "line_valid_i", "scan_en_i"]
modes = ["shift", "capture", "bist", "jtag"]
reason = "in scan the line pins carry scan data and the scan enable from the tester, timed against the tester clock; in BIST and EXTEST the line input is not used by the core"

[[inserted]]
hold = { scan_en_i = 0, "u_core.g_scan_out[*].u_scan_out.u_select/S" = 0 }
stage = "layout"
reason = "scan flops replace plain flops before the power grid and the chains are stitched after placement, and the stitching ties the last flop of chains 0 to 7 into the scan-out muxes of cell_data_o[7:0], which the RTL leaves tied low; with scan_en_i low and the scan-out muxes on their functional input, which test mode clear gives, the chains do nothing"

# Power and IR drop at the heaviest load: the BIST run, counted while
# BIST_EN is high (434.93 to 533.76 us of the run), at the slow corner,
# since the 2% drop limit is taken of its 1.08 V. The extra quarter of
# the 1.25 factor is added as an equal share of macro power on each of
# the eleven SRAMs, 1.25 mW each, as derived in the power notes.
[power]
workload = "test=bist"
mode = "bist"
corner = "slow_1p08V_125C"
from_ns = 435000
to_ns = 533700
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.25
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 1.25
macro_mw.RM_IHPSG13_2P_1024x32_c2_bm_bist = 1.25
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 1.25

# feed points on the core rings beside the VDD and VSS pads, as the grid
# stage writes them to reports/grid_sources.toml
sources.VDD = [["TopMetal2", 1672.000, 327.820], ["TopMetal1", 2552.300, 1301.000], ["TopMetal2", 930.000, 2548.760], ["TopMetal1", 327.700, 1301.000]]
sources.VSS = [["TopMetal2", 1765.000, 342.820], ["TopMetal1", 2537.300, 1394.000], ["TopMetal2", 1022.000, 2533.760], ["TopMetal1", 342.700, 1394.000]]
