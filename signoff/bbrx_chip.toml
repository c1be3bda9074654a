# Drohobych-BBRX chip: implementation settings
include = "signoff/bbrx_chip.limits.toml"
design  = "design.json"

[files]
synth = "build/bbrx_chip/synth.v"
odb   = "build/bbrx_chip/final.odb"
gds   = "build/bbrx_chip/final.gds"

# pad views at each corner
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
sdc  = ["constraints/bbrx_chip.func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/bbrx_chip.scan.sdc"]

[[macro]]
name = "bbrx_core"
lef  = "build/bbrx_chip/bbrx_core.lef"
gds  = "build/bbrx_core/final.gds"
lib  = { slow = "build/bbrx_core/views/bbrx_core_slow.lib", typical = "build/bbrx_core/views/bbrx_core_typ.lib", fast = "build/bbrx_core/views/bbrx_core_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The board's loads (5 pF, 10 pF on the host port) lie beyond the output
# pads' own Liberty limits, though within their tables' range.
[[timing.macro_pin]]
name   = ["u_pad_host_clk/pad", "u_pad_host_data_*/pad", "u_pad_host_valid/pad", "u_pad_host_last/pad",
          "u_pad_host_error/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "the board's load is beyond the output pad's Liberty limits (2.1 pF, 1.2 ns at the slow corner) but within its tables, which reach 10 to 30 pF"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Budgets of the pins that the specification leaves to the implementation
# ----------------------------------------------------------------------------
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_8"
load_ff = 5000.0

# irq, scan_in and the functional scan_out are asynchronous in functional
# mode, each with a bound (constraints/bbrx_chip.func.sdc)

# the tester drives every input at a fixed offset of 10 ns in each shift cycle
[[timing.port]]
name     = ["scan_in*", "rst_n", "fe_frame", "fe_tag*", "fe_data*", "host_ready", "spi_cs_n", "spi_mosi"]
modes    = ["scan"]
input_ns = [10.0, 10.0]

[[timing.port]]
name      = ["scan_out*", "host_data*", "host_valid", "host_last", "host_error", "spi_miso", "irq"]
modes     = ["scan"]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Crossings at the core's ports. The core block's own sign-off lists the
# synchronizers behind them (signoff/bbrx_core.toml).
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["scan"]
from   = ["fe_data", "fe_frame", "fe_tag", "spi_mosi", "spi_cs_n", "rst_n", "host_ready", "u_core.spi_miso"]
reason = "during shift the tester holds the functional inputs steady and ignores the functional outputs; the chains cross clocks only through the core's lockup latches"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.rst_n"]
reason = "the chip reset pin, asserted asynchronously; inside the core it is released through reset synchronizers in clk, fe_clk and the host port (the core's reset crossing entry)"

[[crossing]]
scheme = "other"
from   = ["spi_cs_n"]
to     = ["u_core.spi_cs_n"]
reason = "SPI chip select, asynchronous to clk: inside the core a two-flop synchronizer takes it into clk, and on spi_sck it clears the frame logic asynchronously (the core's crossing entries)"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_core.scan_in"]
reason = "in functional mode scan_in reaches only scan data pins, which scan_en = 0 deselects, and the board holds it steady"
