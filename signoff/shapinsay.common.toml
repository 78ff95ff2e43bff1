# Shapinsay-FGX sign-off settings
# signoff/shapinsay.toml includes this file and the locked limits, and names the layout's files.
design = "design.json"
patience = 4

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/shapinsay_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shapinsay_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/shapinsay_bist.sdc"]

# Average the workload's power over its traffic, not over its reset and set-up writes.
# Feed each core rail at the five pads of it that the package bonds: the point where the rail's
# strap lands on each pad's core-side supply band, as the own IR map does. Without the table the
# check feeds each rail at its one chip-pin shape on a pad (the flow keeps one shape a chip pin).
# The points are printed by scripts/power_sources.tcl from the final database.
[power]
from_ns = "traffic_start_ns"
sources.VDD = [["TopMetal2", 1797.25, 1095.00], ["TopMetal2", 611.00, 1797.25], ["TopMetal2", 893.00, 289.75], ["TopMetal2", 1295.00, 289.75], ["TopMetal2", 289.75, 842.00]]
sources.VSS = [["TopMetal2", 1778.00, 687.65], ["TopMetal2", 1011.65, 1778.00], ["TopMetal2", 688.65, 309.00], ["TopMetal2", 1090.65, 309.00], ["TopMetal2", 309.00, 746.65]]

# Output pads drive the board's 10 pF, above their Liberty limits
[[timing.macro_pin]]
name = ["u_pads.u_pad_tx_clk/pad", "u_pads.u_pad_tx_frame/pad", "u_pads.u_pad_tx_data_*/pad", "u_pads.u_pad_spi_miso/pad"]
reason = "The board loads each output with 10 pF, above the pad's Liberty max_capacitance of 2.6 pF and its 1.2 ns max_transition, but inside its delay tables, which reach 30 pF."

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_port.u_fifo.wr_gray", "u_core.u_rx_port.u_fifo.rd_gray", "u_core.u_tx_port.u_fifo.wr_gray", "u_core.u_tx_port.u_fifo.rd_gray", "u_core.u_rx_port.u_fifo.wr_bin[4]", "u_core.u_rx_port.u_fifo.rd_bin[4]", "u_core.u_tx_port.u_fifo.wr_bin[4]", "u_core.u_tx_port.u_fifo.rd_bin[4]"]
reason = "Gray-coded FIFO pointers, one bit changing per word, each bit through its own sync_2ff (stage1_q, stage2_q) in line_fifo. The top Gray bit equals the top binary bit, so synthesis keeps one register for both, named after the binary count."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_port.u_fifo.rd_out_of_reset", "u_core.u_tx_port.u_fifo.rd_out_of_reset", "u_core.u_rx_port.overflow_toggle", "u_core.u_tx_port.underflow_toggle"]
reason = "Level and toggle flags, each through a sync_2ff: the read side's reset release opens the write side, and the FIFO events reach the core as toggles."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle", "u_core.u_spi.ack_toggle"]
reason = "The SPI request and acknowledge toggles, each through a sync_2ff into the other domain."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.hold_rw", "u_core.u_spi.hold_addr", "u_core.u_spi.hold_wdata", "u_core.u_spi.rdata_q"]
reason = "SPI request and read-data holding registers, stable from their toggle until the other side has seen it through u_req_sync or u_ack_sync. The core takes each request before the next frame's edge 16 while rx_clk is at most 100 MHz, so a holding register never changes while the core reads it."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_port.u_fifo.storage", "u_core.u_tx_port.u_fifo.storage"]
reason = "FIFO words, written before the Gray write pointer moves and read only behind the synchronized pointer."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.u_select_seen", "u_core.u_spi.hold_*", "u_core.u_spi.req_toggle", "u_core.u_spi.u_ack_sync.*"]
reason = "spi_sck runs only during frames, so the SPI domain takes rst_n unsynchronized. A frame that overlaps rst_n is dropped by u_select_seen, so no SPI register loads in the frame in which rst_n is released."

[[crossing]]
scheme = "static"
from = ["bist_mode", "rst_n"]
to = ["u_core.u_test.bist_mode_q"]
reason = "bist_mode_q samples bist_mode while rst_n is low, so rst_n is its load enable and not a reset, and bist_mode must stay stable through the reset. The register then holds a static value whenever the core clock's logic runs (Shapinsay-FGX interface, Test modes)."

[[crossing]]
scheme = "static"
from = ["rst_n"]
to = ["u_core.u_test.bist_mode_q"]
modes = ["bist"]
reason = "As in the functional mode: rst_n is the load enable of bist_mode_q, which holds a static value once the reset has ended."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.u_select_seen", "u_core.u_spi.hold_*", "u_core.u_spi.req_toggle", "u_core.u_spi.u_ack_sync.*"]
modes = ["bist"]
reason = "As in the functional mode: spi_sck runs only during frames, so the SPI domain takes rst_n unsynchronized, and a frame that overlaps rst_n is dropped by u_select_seen. BIST mode changes nothing in the SPI front end."

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regs.line_reset", "u_core.u_test.u_dp_sync.u_sync.q", "u_core.u_test.u_line_sync.u_sync.q"]
modes = ["func"]
reason = "rst_n and the CONTROL resets, once combined in test_ctrl, assert at once and leave reset through a reset_sync (two sync_2ff stages) in each domain. The datapath and line resets reach the far side of each line FIFO the same way."

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regs.line_reset", "u_core.u_test.u_dp_sync.u_sync.q", "u_core.u_test.u_line_sync.u_sync.q"]
modes = ["bist"]
reason = "BIST runs with scan off, so the resets take the same reset_sync chains as in functional mode."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In scan mode every reset_sync is bypassed and rst_n drives the resets directly, as scan shift needs."

# Scan chains stitched at placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_en"]
stage = "layout"
reason = "The placement stitches 16 scan chains by location: scan_en, unread in the RTL, drives every scan enable, each chain starts at rx_data[k] through an AND gate with scan_mode and ends at the scan output mux of tx_data[k] through another. Functional mode holds both test pins low."

# Planted faults
[[fault]]
patch = "tests/faults/stall_every_100.patch"
fails = "bench:run/test=saturate"
