// ============================================================================
// bbrx_core.sv  --  core partition: engines, crossbar and banks
// ============================================================================
module bbrx_core
  import bbrx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       fe_clk,
  input  logic       fe_frame,
  input  logic [2:0] fe_tag,
  input  logic [9:0] fe_data,

  output logic       host_clk,
  output logic [7:0] host_data,
  output logic       host_valid,
  output logic       host_last,
  output logic       host_error,
  input  logic       host_ready,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  output logic       irq,

  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // ------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk     (clk),
    .arst_n  (rst_n),
    .scan_en (scan_en),
    .rst_n   (core_rst_n)
  );

  // ------------------------------------------------------------------------
  // Unit resets
  // ------------------------------------------------------------------------
  // Each unit releases from its own stage placed beside it, so the core
  // reset net reaches one register per unit instead of every register.
  logic spi_regs_rst_n;
  logic fe_rx_rst_n;
  logic acq_rst_n;
  logic sched_rst_n;
  logic fft_rst_n;
  logic eq_rst_n;
  logic deint_rst_n;
  logic vit_rst_n;
  logic host_tx_rst_n;
  logic ring_mux_rst_n;
  logic xbar_rst_n;

  reset_sync u_reset_spi_regs (
    .clk     (clk),
    .arst_n  (core_rst_n),
    .scan_en (scan_en),
    .rst_n   (spi_regs_rst_n)
  );

  reset_sync u_reset_fe_rx (
    .clk     (clk),
    .arst_n  (core_rst_n),
    .scan_en (scan_en),
    .rst_n   (fe_rx_rst_n)
  );

  reset_sync u_reset_acq (
    .clk     (clk),
    .arst_n  (core_rst_n),
    .scan_en (scan_en),
    .rst_n   (acq_rst_n)
  );

  reset_sync u_reset_sched (
    .clk     (clk),
    .arst_n  (core_rst_n),
    .scan_en (scan_en),
    .rst_n   (sched_rst_n)
  );

  reset_sync u_reset_fft (
    .clk     (clk),
    .arst_n  (core_rst_n),
    .scan_en (scan_en),
    .rst_n   (fft_rst_n)
  );

  reset_sync u_reset_eq (
    .clk     (clk),
    .arst_n  (core_rst_n),
    .scan_en (scan_en),
    .rst_n   (eq_rst_n)
  );

  reset_sync u_reset_deint (
    .clk     (clk),
    .arst_n  (core_rst_n),
    .scan_en (scan_en),
    .rst_n   (deint_rst_n)
  );

  reset_sync u_reset_vit (
    .clk     (clk),
    .arst_n  (core_rst_n),
    .scan_en (scan_en),
    .rst_n   (vit_rst_n)
  );

  reset_sync u_reset_host_tx (
    .clk     (clk),
    .arst_n  (core_rst_n),
    .scan_en (scan_en),
    .rst_n   (host_tx_rst_n)
  );

  reset_sync u_reset_ring_mux (
    .clk     (clk),
    .arst_n  (core_rst_n),
    .scan_en (scan_en),
    .rst_n   (ring_mux_rst_n)
  );

  reset_sync u_reset_xbar (
    .clk     (clk),
    .arst_n  (core_rst_n),
    .scan_en (scan_en),
    .rst_n   (xbar_rst_n)
  );

  // chains are stitched by the flow
  assign scan_out = 4'b0000;

  // ------------------------------------------------------------------------
  // Crossbar ports
  // ------------------------------------------------------------------------
  logic [NUM_REQ-1:0]             req_valid;
  logic [NUM_REQ-1:0][2:0]        req_bank;
  bank_req_t [NUM_REQ-1:0]        req;
  logic [NUM_REQ-1:0]             req_grant;
  logic [NUM_REQ-1:0]             rsp_valid;
  logic [NUM_REQ-1:0][63:0]       rsp_data;

  // ------------------------------------------------------------------------
  // Control and status
  // ------------------------------------------------------------------------
  logic                           reg_fe_reset;
  logic                           reg_depth;
  logic [7:0]                     reg_chan_enable;
  logic [7:0]                     reg_stf_threshold;
  logic [7:0]                     restart_pulse;
  logic [7:0]                     restart_busy;
  logic                           fe_reset_busy;
  logic                           fifo_overflow;
  logic                           fe_frame_error;
  logic [7:0][1:0]                chan_state;
  logic [7:0][1:0]                chan_mcs;
  logic                           phr_reject;
  logic                           frame_drop;
  logic [7:0]                     frame_closed;
  logic [7:0]                     frame_intact;
  logic                           ring_overflow;

  // ------------------------------------------------------------------------
  // Sample stream, symbols and slips
  // ------------------------------------------------------------------------
  logic                           smp_valid;
  logic                           smp_room;
  logic [2:0]                     smp_channel;
  logic [9:0]                     smp_i;
  logic [9:0]                     smp_q;
  logic [6:0]                     smp_index;

  logic                           sym_valid;
  logic [2:0]                     sym_channel;
  logic [1:0]                     sym_kind;
  logic                           sym_buf;
  logic                           overrun_valid;
  logic [2:0]                     overrun_channel;
  logic                           stf_found;
  logic [2:0]                     stf_channel;
  logic [7:0]                     chan_search;
  logic [7:0]                     chan_stop;
  logic [7:0][1:0]                buf_busy;

  logic                           slip_valid;
  logic [2:0]                     slip_channel;
  logic                           slip_late;

  // ------------------------------------------------------------------------
  // Engine jobs
  // ------------------------------------------------------------------------
  logic                           fft_job_valid;
  logic                           fft_job_ready;
  logic [2:0]                     fft_job_channel;
  logic                           fft_job_buf;
  logic                           fft_job_done;

  logic                           eq_job_valid;
  logic                           eq_job_ready;
  logic [2:0]                     eq_job_channel;
  logic                           eq_job_buf;
  logic [1:0]                     eq_job_kind;
  logic [1:0]                     eq_job_mcs;
  logic                           eq_job_depth;
  logic [1:0]                     eq_job_slot;
  logic [10:0]                    eq_job_symbol;
  logic                           eq_job_done;

  logic                           dei_job_valid;
  logic                           dei_job_ready;
  logic [2:0]                     dei_job_channel;
  logic [1:0]                     dei_job_mcs;
  logic                           dei_job_depth;
  logic                           dei_job_phr;
  logic                           dei_job_done;

  logic                           vit_job_valid;
  logic                           vit_job_ready;
  logic [2:0]                     vit_job_channel;
  logic [1:0]                     vit_job_kind;
  logic [1:0]                     vit_job_mcs;
  logic                           vit_job_depth;
  logic [7:0]                     vit_job_steps;
  logic [1:0]                     vit_job_seed;
  logic                           vit_job_done;

  // ------------------------------------------------------------------------
  // Decoder results and rings
  // ------------------------------------------------------------------------
  logic                           phr_valid;
  logic [2:0]                     phr_channel;
  logic                           phr_ok;
  logic [1:0]                     phr_mcs;
  logic [10:0]                    phr_length;
  logic [1:0]                     phr_seed;

  logic [7:0][4:0]                ring_free_hw;
  logic [7:0][4:0]                ring_wr_hw;
  logic [7:0]                     endq_full;
  logic                           ring_push_valid;
  logic [2:0]                     ring_push_channel;
  logic                           ring_push_data;
  logic [2:0]                     ring_push_bytes;
  logic                           ring_push_end;
  logic                           ring_push_error;
  logic [7:0]                     chan_flush;
  logic [7:0]                     chan_abort;

  logic                           vit_req_valid;
  logic [2:0]                     vit_req_bank;
  bank_req_t                      vit_req;
  logic                           vit_req_grant;
  logic                           vit_rsp_valid;
  logic [63:0]                    vit_rsp_data;

  logic                           host_req_valid;
  logic [2:0]                     host_req_bank;
  bank_req_t                      host_req;
  logic                           host_req_grant;
  logic                           host_rsp_valid;
  logic [63:0]                    host_rsp_data;

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------
  spi_regs u_spi_regs (
    .clk               (clk),
    .rst_n             (spi_regs_rst_n),
    .scan_en           (scan_en),
    .spi_sck           (spi_sck),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .reg_fe_reset      (reg_fe_reset),
    .reg_depth         (reg_depth),
    .reg_chan_enable   (reg_chan_enable),
    .reg_stf_threshold (reg_stf_threshold),
    .restart_pulse     (restart_pulse),
    .restart_busy      (restart_busy),
    .fe_reset_busy     (fe_reset_busy),
    .fifo_overflow     (fifo_overflow),
    .fe_frame_error    (fe_frame_error),
    .overrun_valid     (overrun_valid),
    .phr_reject        (phr_reject),
    .frame_drop        (frame_drop),
    .ring_overflow     (ring_overflow),
    .frame_closed      (frame_closed),
    .frame_intact      (frame_intact),
    .chan_state        (chan_state),
    .chan_mcs          (chan_mcs),
    .irq               (irq)
  );

  // ------------------------------------------------------------------------
  // Front end
  // ------------------------------------------------------------------------
  fe_rx u_fe_rx (
    .clk            (clk),
    .rst_n          (fe_rx_rst_n),
    .pad_rst_n      (rst_n),
    .scan_en        (scan_en),
    .fe_clk         (fe_clk),
    .fe_frame       (fe_frame),
    .fe_tag         (fe_tag),
    .fe_data        (fe_data),
    .fe_reset       (reg_fe_reset),
    .fe_reset_busy  (fe_reset_busy),
    .fifo_overflow  (fifo_overflow),
    .frame_error    (fe_frame_error),
    .smp_valid      (smp_valid),
    .smp_room       (smp_room),
    .smp_channel    (smp_channel),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_index      (smp_index),
    .req_valid      (req_valid[REQ_FE]),
    .req_bank       (req_bank[REQ_FE]),
    .req            (req[REQ_FE]),
    .req_grant      (req_grant[REQ_FE])
  );

  // ------------------------------------------------------------------------
  // Acquisition
  // ------------------------------------------------------------------------
  acq u_acq (
    .clk             (clk),
    .rst_n           (acq_rst_n),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_room        (smp_room),
    .smp_channel     (smp_channel),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_index       (smp_index),
    .chan_search     (chan_search),
    .chan_stop       (chan_stop),
    .buf_busy        (buf_busy),
    .stf_threshold   (reg_stf_threshold),
    .slip_valid      (slip_valid),
    .slip_channel    (slip_channel),
    .slip_late       (slip_late),
    .sym_valid       (sym_valid),
    .sym_channel     (sym_channel),
    .sym_kind        (sym_kind),
    .sym_buf         (sym_buf),
    .stf_found       (stf_found),
    .stf_channel     (stf_channel),
    .overrun_valid   (overrun_valid),
    .overrun_channel (overrun_channel),
    .req_valid       (req_valid[REQ_ACQ]),
    .req_bank        (req_bank[REQ_ACQ]),
    .req             (req[REQ_ACQ]),
    .req_grant       (req_grant[REQ_ACQ]),
    .rsp_valid       (rsp_valid[REQ_ACQ]),
    .rsp_data        (rsp_data[REQ_ACQ])
  );

  // ------------------------------------------------------------------------
  // Job scheduler
  // ------------------------------------------------------------------------
  sched u_sched (
    .clk               (clk),
    .rst_n             (sched_rst_n),
    .scan_en           (scan_en),
    .reg_chan_enable   (reg_chan_enable),
    .reg_depth         (reg_depth),
    .restart_pulse     (restart_pulse),
    .restart_busy      (restart_busy),
    .fe_reset_busy     (fe_reset_busy),
    .chan_search       (chan_search),
    .chan_stop         (chan_stop),
    .buf_busy          (buf_busy),
    .sym_valid         (sym_valid),
    .sym_channel       (sym_channel),
    .sym_kind          (sym_kind),
    .sym_buf           (sym_buf),
    .overrun_valid     (overrun_valid),
    .overrun_channel   (overrun_channel),
    .fft_job_valid     (fft_job_valid),
    .fft_job_ready     (fft_job_ready),
    .fft_job_channel   (fft_job_channel),
    .fft_job_buf       (fft_job_buf),
    .fft_job_done      (fft_job_done),
    .eq_job_valid      (eq_job_valid),
    .eq_job_ready      (eq_job_ready),
    .eq_job_channel    (eq_job_channel),
    .eq_job_buf        (eq_job_buf),
    .eq_job_kind       (eq_job_kind),
    .eq_job_mcs        (eq_job_mcs),
    .eq_job_depth      (eq_job_depth),
    .eq_job_slot       (eq_job_slot),
    .eq_job_symbol     (eq_job_symbol),
    .eq_job_done       (eq_job_done),
    .dei_job_valid     (dei_job_valid),
    .dei_job_ready     (dei_job_ready),
    .dei_job_channel   (dei_job_channel),
    .dei_job_mcs       (dei_job_mcs),
    .dei_job_depth     (dei_job_depth),
    .dei_job_phr       (dei_job_phr),
    .dei_job_done      (dei_job_done),
    .vit_job_valid     (vit_job_valid),
    .vit_job_ready     (vit_job_ready),
    .vit_job_channel   (vit_job_channel),
    .vit_job_kind      (vit_job_kind),
    .vit_job_mcs       (vit_job_mcs),
    .vit_job_depth     (vit_job_depth),
    .vit_job_steps     (vit_job_steps),
    .vit_job_seed      (vit_job_seed),
    .vit_job_done      (vit_job_done),
    .phr_valid         (phr_valid),
    .phr_channel       (phr_channel),
    .phr_ok            (phr_ok),
    .phr_mcs           (phr_mcs),
    .phr_length        (phr_length),
    .phr_seed          (phr_seed),
    .endq_full         (endq_full),
    .chan_flush        (chan_flush),
    .chan_abort        (chan_abort),
    .chan_state        (chan_state),
    .chan_mcs          (chan_mcs),
    .phr_reject        (phr_reject),
    .frame_drop        (frame_drop)
  );

  // ------------------------------------------------------------------------
  // FFT
  // ------------------------------------------------------------------------
  fft u_fft (
    .clk         (clk),
    .rst_n       (fft_rst_n),
    .scan_en     (scan_en),
    .job_valid   (fft_job_valid),
    .job_ready   (fft_job_ready),
    .job_channel (fft_job_channel),
    .job_buf     (fft_job_buf),
    .job_done    (fft_job_done),
    .req_valid   (req_valid[REQ_FFT]),
    .req_bank    (req_bank[REQ_FFT]),
    .req         (req[REQ_FFT]),
    .req_grant   (req_grant[REQ_FFT]),
    .rsp_valid   (rsp_valid[REQ_FFT]),
    .rsp_data    (rsp_data[REQ_FFT])
  );

  // ------------------------------------------------------------------------
  // Equalizer
  // ------------------------------------------------------------------------
  eq u_eq (
    .clk          (clk),
    .rst_n        (eq_rst_n),
    .scan_en      (scan_en),
    .job_valid    (eq_job_valid),
    .job_ready    (eq_job_ready),
    .job_channel  (eq_job_channel),
    .job_buf      (eq_job_buf),
    .job_kind     (eq_job_kind),
    .job_mcs      (eq_job_mcs),
    .job_depth    (eq_job_depth),
    .job_slot     (eq_job_slot),
    .job_symbol   (eq_job_symbol),
    .job_done     (eq_job_done),
    .slip_valid   (slip_valid),
    .slip_channel (slip_channel),
    .slip_late    (slip_late),
    .req_valid    (req_valid[REQ_EQ]),
    .req_bank     (req_bank[REQ_EQ]),
    .req          (req[REQ_EQ]),
    .req_grant    (req_grant[REQ_EQ]),
    .rsp_valid    (rsp_valid[REQ_EQ]),
    .rsp_data     (rsp_data[REQ_EQ])
  );

  // ------------------------------------------------------------------------
  // Deinterleaver
  // ------------------------------------------------------------------------
  deint u_deint (
    .clk         (clk),
    .rst_n       (deint_rst_n),
    .scan_en     (scan_en),
    .job_valid   (dei_job_valid),
    .job_ready   (dei_job_ready),
    .job_channel (dei_job_channel),
    .job_mcs     (dei_job_mcs),
    .job_depth   (dei_job_depth),
    .job_phr     (dei_job_phr),
    .job_done    (dei_job_done),
    .req_valid   (req_valid[REQ_DEI]),
    .req_bank    (req_bank[REQ_DEI]),
    .req         (req[REQ_DEI]),
    .req_grant   (req_grant[REQ_DEI]),
    .rsp_valid   (rsp_valid[REQ_DEI]),
    .rsp_data    (rsp_data[REQ_DEI])
  );

  // ------------------------------------------------------------------------
  // Decoder
  // ------------------------------------------------------------------------
  vit u_vit (
    .clk               (clk),
    .rst_n             (vit_rst_n),
    .scan_en           (scan_en),
    .job_valid         (vit_job_valid),
    .job_ready         (vit_job_ready),
    .job_channel       (vit_job_channel),
    .job_kind          (vit_job_kind),
    .job_mcs           (vit_job_mcs),
    .job_depth         (vit_job_depth),
    .job_steps         (vit_job_steps),
    .job_seed          (vit_job_seed),
    .job_done          (vit_job_done),
    .phr_valid         (phr_valid),
    .phr_channel       (phr_channel),
    .phr_ok            (phr_ok),
    .phr_mcs           (phr_mcs),
    .phr_length        (phr_length),
    .phr_seed          (phr_seed),
    .ring_free_hw      (ring_free_hw),
    .ring_wr_hw        (ring_wr_hw),
    .endq_full         (endq_full),
    .ring_push_valid   (ring_push_valid),
    .ring_push_channel (ring_push_channel),
    .ring_push_data    (ring_push_data),
    .ring_push_bytes   (ring_push_bytes),
    .ring_push_end     (ring_push_end),
    .ring_push_error   (ring_push_error),
    .req_valid         (vit_req_valid),
    .req_bank          (vit_req_bank),
    .req               (vit_req),
    .req_grant         (vit_req_grant),
    .rsp_valid         (vit_rsp_valid),
    .rsp_data          (vit_rsp_data)
  );

  // ------------------------------------------------------------------------
  // Host port
  // ------------------------------------------------------------------------
  host_tx u_host_tx (
    .clk               (clk),
    .rst_n             (host_tx_rst_n),
    .pad_rst_n         (rst_n),
    .scan_en           (scan_en),
    .host_clk          (host_clk),
    .host_data         (host_data),
    .host_valid        (host_valid),
    .host_last         (host_last),
    .host_error        (host_error),
    .host_ready        (host_ready),
    .ring_free_hw      (ring_free_hw),
    .ring_wr_hw        (ring_wr_hw),
    .endq_full         (endq_full),
    .ring_push_valid   (ring_push_valid),
    .ring_push_channel (ring_push_channel),
    .ring_push_data    (ring_push_data),
    .ring_push_bytes   (ring_push_bytes),
    .ring_push_end     (ring_push_end),
    .ring_push_error   (ring_push_error),
    .chan_flush        (chan_flush),
    .chan_abort        (chan_abort),
    .frame_closed      (frame_closed),
    .frame_intact      (frame_intact),
    .ring_overflow     (ring_overflow),
    .req_valid         (host_req_valid),
    .req_bank          (host_req_bank),
    .req               (host_req),
    .req_grant         (host_req_grant),
    .rsp_valid         (host_rsp_valid),
    .rsp_data          (host_rsp_data)
  );

  // decoder and host share requestor 5
  ring_mux u_ring_mux (
    .clk            (clk),
    .rst_n          (ring_mux_rst_n),
    .a_req_valid    (vit_req_valid),
    .a_req_bank     (vit_req_bank),
    .a_req          (vit_req),
    .a_req_grant    (vit_req_grant),
    .a_rsp_valid    (vit_rsp_valid),
    .a_rsp_data     (vit_rsp_data),
    .b_req_valid    (host_req_valid),
    .b_req_bank     (host_req_bank),
    .b_req          (host_req),
    .b_req_grant    (host_req_grant),
    .b_rsp_valid    (host_rsp_valid),
    .b_rsp_data     (host_rsp_data),
    .req_valid      (req_valid[REQ_VIT]),
    .req_bank       (req_bank[REQ_VIT]),
    .req            (req[REQ_VIT]),
    .req_grant      (req_grant[REQ_VIT]),
    .rsp_valid      (rsp_valid[REQ_VIT]),
    .rsp_data       (rsp_data[REQ_VIT])
  );

  // ------------------------------------------------------------------------
  // Crossbar and banks
  // ------------------------------------------------------------------------
  xbar u_xbar (
    .clk       (clk),
    .rst_n     (xbar_rst_n),
    .scan_en   (scan_en),
    .req_valid (req_valid),
    .req_bank  (req_bank),
    .req       (req),
    .req_grant (req_grant),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data)
  );

endmodule
