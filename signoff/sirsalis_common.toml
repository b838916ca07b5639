# CORNERS

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "bondpad_70x70"
lib = "views/bondpad_70x70.lib"
model = "views/bondpad_70x70.v"

# The I/O cells come in with one library LEF and GDS, given here through
# one of its cells.
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

# BOARD LOADS

[[timing.macro_pin]]
name = ["u_pad_bit_*/pad", "u_pad_spi_miso/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad", "u_pad_scan_out_*/pad"]
reason = "each output pad drives its board load (10 pF, and 5 pF on spi_miso), beyond the limits its Liberty states but within its tables"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are stitched after placement, and scan_en acts only in test mode"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi_cs_sync.meta_q"]
reason = "the SPI chip select is sampled on core_clk to frame register transfers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_fifo.wr_gray_q", "u_core.u_smp_fifo.rd_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_fifo.overflow_toggle_q", "u_core.u_spi_slave.req_toggle", "u_core.u_spi_slave.ack_toggle"]
reason = "single-bit toggles of the overflow event and the SPI request and acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_fifo.data_mem"]
to = ["u_core.u_smp_fifo.out_data_q"]
reason = "a FIFO word is read only after its write pointer has passed the Gray synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_kind", "u_core.u_spi_slave.req_addr", "u_core.u_spi_slave.req_wdata", "u_core.u_spi_slave.req_ahead", "u_core.u_spi_slave.req_fetch_addr"]
reason = "the SPI request words are held from before the request toggle until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.rdata_hold"]
to = ["u_core.u_spi_slave.rx_next"]
reason = "read data is held from before the acknowledge toggle until the next request"

[[crossing]]
scheme = "other"
from = ["rst_n", "spi_cs_n", "u_core.spi_armed"]
to = [
  "u_core.u_spi_slave.stage", "u_core.u_spi_slave.bit_count", "u_core.u_spi_slave.shift_in",
  "u_core.u_spi_slave.is_read", "u_core.u_spi_slave.later_word", "u_core.u_spi_slave.word_addr",
  "u_core.u_spi_slave.tx_shift", "u_core.u_spi_slave.miso_q",
  "u_core.u_spi_slave.req_toggle", "u_core.u_spi_slave.req_kind", "u_core.u_spi_slave.req_addr",
  "u_core.u_spi_slave.req_fetch_addr", "u_core.u_spi_slave.req_ahead", "u_core.u_spi_slave.req_wdata",
  "u_core.u_spi_slave.u_ack_sync.meta_q", "u_core.u_spi_slave.u_ack_sync.sync_q",
  "u_core.u_spi_slave.ack_seen", "u_core.u_spi_slave.rx_next",
  "u_core.spi_armed", "u_core.u_spi_cs_sync.meta_q", "u_core.u_spi_cs_sync.sync_q",
]
modes = ["func", "bist"]
reason = "spi_sclk may run while rst_n rises, since a frame may be under way and the bus may be shared, but whenever rst_n can rise each of these registers has its reset value on its D input. The shifter is still held in reset by spi_rst_n, because spi_cs_n is high or spi_armed is still 0, so no request is issued, and the core side's acknowledge toggle is still 0 under its own synchronized reset. The shifter leaves reset when spi_cs_n falls at least 50 ns before the first spi_sclk edge, timed as recovery. The chip select arms the port through the reset of its own synchronizer, whose first stage may then go metastable as any synchronizer's may, while its second stage and spi_armed hold their reset values on D"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reg_file.ctrl_q[1]"]
modes = ["func", "bist"]
reason = "the chip reset and the datapath reset bit assert asynchronously and are released through the reset synchronizer of each clocked domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan"]
reason = "in scan the synchronizers are bypassed and rst_n resets every flop directly; the tester holds it high through shift and capture"
