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
# Registers that synthesis merged or replaced by constants
# ----------------------------------------------------------------------------
# Each set of equal registers is listed whole, the one that synthesis keeps too

[[retimed]]
registers = [
  "req[65]", "req[66]", "u_xbar.g_request[0].request_q[65]", "u_xbar.g_request[0].request_q[66]",
  "u_fe_rx.recent_valid[0]", "req[64]", "u_fe_rx.aligned", "u_xbar.g_request[0].request_q[64]"
]
reason    = "fe_rx sets its request's write and both mask bits together, and recent_valid[0] with aligned (same reset, clear and set); synthesis keeps req[64], the hub's request_q[64] and aligned"

[[retimed]]
registers = [
  "req[107]", "req[108]", "req[109]", "req[110]", "req[111]", "req[112]", "req[113]", "req[114]",
  "req[115]", "req[116]", "req[117]", "req[118]", "req[119]", "req[120]", "req[121]", "req[122]",
  "req[123]", "req[124]", "req[125]", "req[126]", "req[127]", "req[128]", "req[129]", "req[130]",
  "req[131]", "req[132]", "req[133]", "req[134]", "req[135]", "req[136]", "req[137]", "req[138]",
  "u_xbar.g_request[1].request_q[32]", "u_xbar.g_request[1].request_q[33]",
  "u_xbar.g_request[1].request_q[34]", "u_xbar.g_request[1].request_q[35]",
  "u_xbar.g_request[1].request_q[36]", "u_xbar.g_request[1].request_q[37]",
  "u_xbar.g_request[1].request_q[38]", "u_xbar.g_request[1].request_q[39]",
  "u_xbar.g_request[1].request_q[40]", "u_xbar.g_request[1].request_q[41]",
  "u_xbar.g_request[1].request_q[42]", "u_xbar.g_request[1].request_q[43]",
  "u_xbar.g_request[1].request_q[44]", "u_xbar.g_request[1].request_q[45]",
  "u_xbar.g_request[1].request_q[46]", "u_xbar.g_request[1].request_q[47]",
  "u_xbar.g_request[1].request_q[48]", "u_xbar.g_request[1].request_q[49]",
  "u_xbar.g_request[1].request_q[50]", "u_xbar.g_request[1].request_q[51]",
  "u_xbar.g_request[1].request_q[52]", "u_xbar.g_request[1].request_q[53]",
  "u_xbar.g_request[1].request_q[54]", "u_xbar.g_request[1].request_q[55]",
  "u_xbar.g_request[1].request_q[56]", "u_xbar.g_request[1].request_q[57]",
  "u_xbar.g_request[1].request_q[58]", "u_xbar.g_request[1].request_q[59]",
  "u_xbar.g_request[1].request_q[60]", "u_xbar.g_request[1].request_q[61]",
  "u_xbar.g_request[1].request_q[62]", "u_xbar.g_request[1].request_q[63]", "req[75]", "req[76]",
  "req[77]", "req[78]", "req[79]", "req[80]", "req[81]", "req[82]", "req[83]", "req[84]", "req[85]",
  "req[86]", "req[87]", "req[88]", "req[89]", "req[90]", "req[91]", "req[92]", "req[93]", "req[94]",
  "req[95]", "req[96]", "req[97]", "req[98]", "req[99]", "req[100]", "req[101]", "req[102]",
  "req[103]", "req[104]", "req[105]", "req[106]", "u_xbar.g_request[1].request_q[0]",
  "u_xbar.g_request[1].request_q[1]", "u_xbar.g_request[1].request_q[2]",
  "u_xbar.g_request[1].request_q[3]", "u_xbar.g_request[1].request_q[4]",
  "u_xbar.g_request[1].request_q[5]", "u_xbar.g_request[1].request_q[6]",
  "u_xbar.g_request[1].request_q[7]", "u_xbar.g_request[1].request_q[8]",
  "u_xbar.g_request[1].request_q[9]", "u_xbar.g_request[1].request_q[10]",
  "u_xbar.g_request[1].request_q[11]", "u_xbar.g_request[1].request_q[12]",
  "u_xbar.g_request[1].request_q[13]", "u_xbar.g_request[1].request_q[14]",
  "u_xbar.g_request[1].request_q[15]", "u_xbar.g_request[1].request_q[16]",
  "u_xbar.g_request[1].request_q[17]", "u_xbar.g_request[1].request_q[18]",
  "u_xbar.g_request[1].request_q[19]", "u_xbar.g_request[1].request_q[20]",
  "u_xbar.g_request[1].request_q[21]", "u_xbar.g_request[1].request_q[22]",
  "u_xbar.g_request[1].request_q[23]", "u_xbar.g_request[1].request_q[24]",
  "u_xbar.g_request[1].request_q[25]", "u_xbar.g_request[1].request_q[26]",
  "u_xbar.g_request[1].request_q[27]", "u_xbar.g_request[1].request_q[28]",
  "u_xbar.g_request[1].request_q[29]", "u_xbar.g_request[1].request_q[30]",
  "u_xbar.g_request[1].request_q[31]"
]
reason    = "acq writes the same point into both halves of its request data, so synthesis keeps the low half alone (req[106:75] and the hub's request_q[31:0])"

[[retimed]]
registers = [
  "u_xbar.write_low_q[0]", "u_xbar.write_low_q[2]", "u_xbar.write_high_q", "u_xbar.write_high_q[0]",
  "u_xbar.write_high_q[2]"
]
reason    = "requestors 0 and 2 always write both halves, so synthesis keeps one write select for each, named write_high_q"

[[retimed]]
registers = [
  "u_fe_rx.u_fifo.wr_bin[3]", "u_fe_rx.u_fifo.rd_bin[3]", "u_fe_rx.u_fifo.g_rd_to_wr[3].u_sync.d",
  "u_fe_rx.u_fifo.g_wr_to_rd[3].u_sync.d"
]
reason    = "the top bit of a binary count equals the top bit of its Gray code; synthesis keeps the Gray bit"

[[retimed]]
registers = [
  "u_acq.g_engine[0].u_cordic.x_in[21]", "u_acq.g_engine[0].u_cordic.y_in[21]", "u_acq.term_reg[18]",
  "u_acq.term_reg[19]", "u_acq.term_reg[20]", "u_acq.term_reg[21]", "u_acq.term_reg[22]",
  "u_acq.term_reg[23]", "u_eq.result[32]", "u_eq.u_cmul.first_hh[16]", "u_eq.u_cmul.first_hl[16]",
  "u_eq.u_cmul.first_lh[16]", "u_eq.u_cmul.second_hh[16]", "u_eq.u_cmul.second_hl[16]",
  "u_eq.u_cmul.second_lh[16]", "u_eq.u_cordic.z_carry", "u_eq.u_cordic.z_term[14]",
  "u_eq.u_cordic.z_term[15]", "u_fft.u_datapath.a_lh[16]", "u_fft.u_datapath.b_lh[16]",
  "u_fft.u_datapath.high_twiddle_imag[15]", "u_fft.u_datapath.pair_twiddle_imag[15]",
  "u_acq.g_engine[0].u_cordic.x_in[20]", "u_acq.g_engine[0].u_cordic.y_in[20]", "u_acq.term_reg[17]",
  "u_eq.u_cmul.first_hh[15]", "u_eq.u_cmul.first_hl[15]", "u_eq.u_cmul.first_lh[15]",
  "u_eq.u_cmul.second_hh[15]", "u_eq.u_cmul.second_hl[15]", "u_eq.u_cmul.second_lh[15]",
  "u_eq.u_cordic.x_carry", "u_fft.u_datapath.a_lh[15]", "u_fft.u_datapath.b_lh[15]",
  "u_fft.u_datapath.high_twiddle_imag[14]", "u_fft.u_datapath.pair_twiddle_imag[14]"
]
reason    = "sign-extended bits that always equal the bit below or another register's bit; synthesis keeps one register for each value"

[[retimed]]
registers = [
  "u_vit.u_acs.g_unit[1].metric_high[0]", "u_vit.u_acs.g_unit[1].metric_high[1]",
  "u_vit.u_acs.g_unit[1].metric_high[2]", "u_vit.u_acs.g_unit[1].metric_high[3]",
  "u_vit.u_acs.g_unit[1].metric_low[0]", "u_vit.u_acs.g_unit[1].metric_low[1]",
  "u_vit.u_acs.g_unit[1].metric_low[2]", "u_vit.u_acs.g_unit[1].metric_low[3]",
  "u_vit.u_acs.g_unit[3].metric_high[0]", "u_vit.u_acs.g_unit[3].metric_high[1]",
  "u_vit.u_acs.g_unit[3].metric_high[2]", "u_vit.u_acs.g_unit[3].metric_high[3]",
  "u_vit.u_acs.g_unit[3].metric_low[0]", "u_vit.u_acs.g_unit[3].metric_low[1]",
  "u_vit.u_acs.g_unit[3].metric_low[2]", "u_vit.u_acs.g_unit[3].metric_low[3]",
  "u_vit.u_acs.g_unit[1].metric_step[0]", "u_vit.u_acs.g_unit[3].metric_step[0]",
  "u_vit.u_acs.g_unit[4].metric_*", "u_vit.u_acs.g_unit[5].metric_*",
  "u_vit.u_acs.g_unit[6].metric_*", "u_vit.u_acs.g_unit[7].metric_*",
  "u_vit.u_acs.g_unit[*].metric_step", "u_vit.u_acs.g_unit[0].metric_high[0]",
  "u_vit.u_acs.g_unit[0].metric_high[1]", "u_vit.u_acs.g_unit[0].metric_high[2]",
  "u_vit.u_acs.g_unit[0].metric_high[3]", "u_vit.u_acs.g_unit[0].metric_low[0]",
  "u_vit.u_acs.g_unit[0].metric_low[1]", "u_vit.u_acs.g_unit[0].metric_low[2]",
  "u_vit.u_acs.g_unit[0].metric_low[3]", "u_vit.u_acs.g_unit[2].metric_high[0]",
  "u_vit.u_acs.g_unit[2].metric_high[1]", "u_vit.u_acs.g_unit[2].metric_high[2]",
  "u_vit.u_acs.g_unit[2].metric_high[3]", "u_vit.u_acs.g_unit[2].metric_low[0]",
  "u_vit.u_acs.g_unit[2].metric_low[1]", "u_vit.u_acs.g_unit[2].metric_low[2]",
  "u_vit.u_acs.g_unit[2].metric_low[3]"
]
reason    = "the add-compare-select units of mirrored butterflies hold equal metrics, some with high and low swapped, and equal step counts; synthesis keeps one register for each value"

[[retimed]]
registers = ["u_vit.u_acs.lane_source[3]", "u_vit.u_acs.lane_source[7]"]
reason    = "bits 3 and 7 of the one-hot lane select never leave zero and become constants in synthesis"

[[retimed]]
registers = ["u_acq.tag_line"]
reason    = "the five-stage array of 3-bit tags becomes one 15-bit shift register named tag_line[0][14:0]"

[[retimed]]
registers = [
  "u_eq.pilot_table[8]", "u_eq.pilot_table[15]", "u_eq.pilot_table[26]", "u_eq.pilot_table[32]",
  "u_eq.pilot_table[33]", "u_eq.pilot_table[34]", "u_eq.pilot_table[35]", "u_eq.pilot_table[42]",
  "u_eq.pilot_table[48]", "u_eq.pilot_table[49]", "u_eq.pilot_table[53]", "u_eq.pilot_table[55]",
  "u_eq.u_cmul.constant[3]", "u_eq.u_cmul.constant[4]", "u_eq.u_cmul.constant[5]",
  "u_eq.u_cmul.constant[16]", "u_eq.u_cmul.op_bias[1]", "u_eq.u_cmul.op_bias[2]",
  "u_eq.u_cmul.op_bias[3]", "u_eq.u_cmul.op_bias[4]", "u_eq.u_cmul.op_bias[5]", "u_eq.copies_last[1]",
  "u_eq.soft_shift[1]", "u_eq.unique_last[4]", "u_eq.unique_last[5]", "u_eq.unique_last[6]",
  "u_eq.copies_last[0]", "u_eq.pilot_table[1]", "u_eq.pilot_table[21]", "u_eq.pilot_table[22]",
  "u_eq.pilot_table[52]", "u_eq.soft_shift[0]", "u_eq.u_cmul.constant[2]", "u_eq.u_cmul.constant[9]",
  "u_eq.u_cmul.op_bias[0]"
]
reason    = "pilot_table bits, the multiplier's constant and bias, and copy counts (unique_last, copies_last, soft_shift) loaded with equal values; synthesis keeps one register for each value"

[[retimed]]
registers = [
  "host_req[72]", "host_req[73]", "host_req[74]", "u_host_tx.chunk_header[0]",
  "u_host_tx.chunk_header[1]", "u_host_tx.chunk_header[2]", "u_host_tx.chunk_header[4]",
  "u_host_tx.chunk_header[5]", "u_host_tx.chunk_header[6]", "req[374]", "req[449]",
  "u_ring_mux.a_req[74]", "u_xbar.g_request[4].request_q[74]", "u_xbar.g_request[5].request_q[74]",
  "u_vit.snap_step[0]", "u_vit.snap_step[1]", "u_vit.snap_step[2]", "u_vit.snap_step[3]",
  "u_vit.snap_step[4]", "u_vit.snap_step[5]", "u_deint.block_bits[3]", "u_deint.job_bits[5]",
  "u_deint.job_bits[7]", "u_sched.p2_total[2]", "u_sched.p3_total[2]", "u_sched.p4_total[2]",
  "u_acq.lag_sum[0]", "u_acq.theta_step[0]", "u_acq.theta_step[1]", "u_acq.theta_step[2]",
  "host_req[71]", "host_req_bank[0]", "host_req_bank[1]", "host_req_bank[2]", "req[373]", "req[448]",
  "u_acq.lag_difference[0]", "u_acq.theta_fine[0]", "u_acq.theta_fine[1]", "u_acq.theta_fine[2]",
  "u_deint.block_bits[5]", "u_deint.block_bits[7]", "u_deint.partial", "u_host_tx.chunk_eof",
  "u_host_tx.chunk_last_error", "u_host_tx.chunk_sof", "u_ring_mux.a_req[73]", "u_sched.p2_total[1]",
  "u_sched.p3_total[1]", "u_sched.p4_total[1]", "u_vit.length[0]", "u_vit.length[1]",
  "u_vit.length[2]", "u_vit.length[3]", "u_vit.length[4]", "u_vit.length[5]",
  "u_xbar.g_request[4].request_q[73]", "u_xbar.g_request[5].request_q[73]"
]
reason    = "request bank and address bits, chunk header fields, step lengths and totals that always equal another register; synthesis keeps one register for each value"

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
reason = "clk-domain flag in the SPI frame clear: it is set only by the core reset and cleared only while the synchronized spi_cs_n is high, so for transfers that keep to interface section 7 (spi_cs_n high until 100 ns and 8 clk periods after rst_n rises) its release never ends the frame clear while spi_cs_n is low (the frame logic is already held clear by spi_cs_n); a transfer whose spi_cs_n falls 4 to 8 clk periods after rst_n rises can meet the release mid-frame, and section 7 leaves its outcome undefined"

[[crossing]]
scheme = "other"
from   = ["u_reset_spi_regs.held"]
to     = ["u_spi_regs.rd_addr", "u_spi_regs.rd_toggle", "u_spi_regs.u_target.wr_addr", "u_spi_regs.u_target.wr_data", "u_spi_regs.u_target.wr_toggle"]
reason = "the clk-domain reset of the SPI request registers on spi_sck: released while spi_sck is idle, since the host starts SPI transfers only after the core reset ends"
