# Drohobych-BBRX core partition: implementation settings
include = "signoff/bbrx_core.limits.toml"
design  = "designs/bbrx_core.json"

[files]
synth = "build/bbrx_core/synth.v"
odb   = "build/bbrx_core/final.odb"
gds   = "build/bbrx_core/final.gds"

# pad views: the chip's testbench instantiates the core inside the pad ring
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc  = ["constraints/bbrx_core.func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/bbrx_core.scan.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Core port budgets, derived from the chip's through the pads
# (doc/constraints.rst)
# ----------------------------------------------------------------------------
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name       = ["fe_data*"]
modes      = ["func"]
input_ns   = [2.0, 21.0]
both_edges = true

[[timing.port]]
name     = ["fe_tag*", "fe_frame"]
modes    = ["func"]
input_ns = [2.0, 21.0]

[[timing.port]]
name      = ["host_data*", "host_valid", "host_last", "host_error"]
modes     = ["func"]
output_ns = [-2.0, 12.0]

[[timing.port]]
name     = ["host_ready"]
modes    = ["func"]
input_ns = [0.0, 14.0]

[[timing.port]]
name     = ["spi_cs_n", "spi_mosi"]
modes    = ["func"]
input_ns = [0.0, 21.0]

[[timing.port]]
name      = ["spi_miso"]
modes     = ["func"]
output_ns = [2.0, 23.0]

[[timing.port]]
name      = ["irq"]
modes     = ["func"]
output_ns = [0.0, 5.7]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.5, 2.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 5.7]

[[timing.port]]
name     = ["scan_in*", "rst_n", "fe_frame", "fe_tag*", "fe_data*", "host_ready", "spi_cs_n", "spi_mosi"]
modes    = ["scan"]
input_ns = [1.0, 10.0]

[[timing.port]]
name      = ["scan_out*", "host_data*", "host_valid", "host_last", "host_error", "spi_miso", "irq"]
modes     = ["scan"]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Scan lockup latches
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock (flow/bbrx_core/scan_stitch.tcl); transparent while the launching clock is low, reset held off"

# ----------------------------------------------------------------------------
# Clock-domain crossings (doc/constraints.rst lists the schemes)
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.held", "u_core_reset.meta", "u_fe_rx.u_fe_reset.held", "u_fe_rx.u_fe_reset.meta", "u_host_tx.u_port_reset.meta"]
reason = "the chip reset pin is asserted asynchronously and released through two-flop reset synchronisers in clk, fe_clk and the host port"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_spi_regs.u_cs_sync.meta"]
reason = "SPI chip select, asynchronous to clk (SPI target to 10 MHz, asynchronous); its clk copy clears the frame block flag"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fe_rx.clear_request", "u_fe_rx.fe_held", "u_fe_rx.overflow_toggle", "u_fe_rx.u_fifo.g_rd_to_wr[*].u_sync.d", "u_fe_rx.u_fifo.g_wr_to_rd[*].u_sync.d", "u_spi_regs.rd_toggle", "u_spi_regs.u_target.wr_toggle"]
reason = "single-bit levels and toggles, and the front-end FIFO's Gray-coded pointers (one bit changes per push or pop), each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_fe_rx.u_fifo.storage"]
to     = ["u_fe_rx.entry", "u_fe_rx.entry_frame"]
reason = "FIFO words, read only while the synchronised write pointer shows them written; a word is not rewritten until the synchronised read pointer has passed it"

[[crossing]]
scheme = "qualified"
from   = ["u_spi_regs.rd_addr"]
to     = ["u_spi_regs.read_address"]
reason = "read address from spi_sck, held from its toggle until the next byte ends (800 ns at 10 MHz); loaded in clk only on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_spi_regs.u_target.wr_addr", "u_spi_regs.u_target.wr_data"]
reason = "write address and data from spi_sck, held from their toggle until the next byte ends (800 ns at 10 MHz); taken in clk only on the synchronised toggle"

[[crossing]]
scheme = "other"
from   = ["u_spi_regs.rd_data"]
to     = ["u_spi_regs.u_target.shift_out"]
reason = "read data, written in clk within six clk cycles (45 ns) of the read toggle, and loaded into shift_out on spi_sck only at the end of the next byte, eight spi_sck cycles (800 ns at 10 MHz) after the toggle; the SPI unit bench (tb/unit/ctrl_spi_tb.sv) reads registers back at a 105 ns spi_sck period, near that limit"

[[crossing]]
scheme = "other"
from   = ["u_spi_regs.blocked"]
reason = "clk-domain flag in the SPI frame clear: it is set only by the core reset and cleared only while spi_cs_n is seen high, so its release never ends the frame clear while spi_cs_n is low (the frame logic is already held clear by spi_cs_n)"

[[crossing]]
scheme = "other"
from   = ["u_reset_spi_regs.held"]
to     = ["u_spi_regs.rd_addr", "u_spi_regs.rd_toggle", "u_spi_regs.u_target.wr_addr", "u_spi_regs.u_target.wr_data", "u_spi_regs.u_target.wr_toggle"]
reason = "the clk-domain reset of the SPI request registers on spi_sck: released while spi_sck is idle, since the host starts SPI transfers only after the core reset ends"
