// ============================================================================
// sched.sv  --  job scheduler and per-channel frame control
// ============================================================================
module sched
  import bbrx_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [7:0]      reg_chan_enable,
  input  logic            reg_depth,
  input  logic [7:0]      restart_pulse,
  output logic [7:0]      restart_busy,
  input  logic            fe_reset_busy,

  output logic [7:0]      chan_search,
  output logic [7:0]      chan_stop,
  output logic [7:0][1:0] buf_busy,
  input  logic            sym_valid,
  input  logic [2:0]      sym_channel,
  input  logic [1:0]      sym_kind,
  input  logic            sym_buf,
  input  logic            overrun_valid,
  input  logic [2:0]      overrun_channel,

  output logic            fft_job_valid,
  input  logic            fft_job_ready,
  output logic [2:0]      fft_job_channel,
  output logic            fft_job_buf,
  input  logic            fft_job_done,

  output logic            eq_job_valid,
  input  logic            eq_job_ready,
  output logic [2:0]      eq_job_channel,
  output logic            eq_job_buf,
  output logic [1:0]      eq_job_kind,
  output logic [1:0]      eq_job_mcs,
  output logic            eq_job_depth,
  output logic [1:0]      eq_job_slot,
  output logic [10:0]     eq_job_symbol,
  input  logic            eq_job_done,

  output logic            dei_job_valid,
  input  logic            dei_job_ready,
  output logic [2:0]      dei_job_channel,
  output logic [1:0]      dei_job_mcs,
  output logic            dei_job_depth,
  output logic            dei_job_phr,
  input  logic            dei_job_done,

  output logic            vit_job_valid,
  input  logic            vit_job_ready,
  output logic [2:0]      vit_job_channel,
  output logic [1:0]      vit_job_kind,
  output logic [1:0]      vit_job_mcs,
  output logic            vit_job_depth,
  output logic [7:0]      vit_job_steps,
  output logic [1:0]      vit_job_seed,
  input  logic            vit_job_done,

  input  logic            phr_valid,
  input  logic [2:0]      phr_channel,
  input  logic            phr_ok,
  input  logic [1:0]      phr_mcs,
  input  logic [10:0]     phr_length,
  input  logic [1:0]      phr_seed,
  input  logic [7:0]      endq_full,

  output logic [7:0]      chan_flush,
  output logic [7:0]      chan_abort,
  output logic [7:0][1:0] chan_state,
  output logic [7:0][1:0] chan_mcs,
  output logic            phr_reject,
  output logic            frame_drop
);

  // --------------------------------------------------------------------------
  // Round-robin pick, starting after the last channel served
  // --------------------------------------------------------------------------
  // The pick is one-hot, and the channels after the last one served are
  // kept as a mask, so no index is compared or decoded on the way from the
  // ready flags to the pick.
  function automatic logic [7:0] pick(input logic [7:0] ready, input logic [7:0] after);
    logic [7:0] candidates;
    candidates = ready & after;
    if (candidates == 8'd0) begin
      candidates = ready;
    end
    pick = candidates & (~candidates + 8'd1);
  endfunction

  function automatic logic [7:0] after_pick(input logic [7:0] chosen);
    for (int c = 0; c < 8; c++) begin
      after_pick[c] = 1'b0;
      for (int k = 0; k < c; k++) begin
        after_pick[c] = after_pick[c] | chosen[k];
      end
    end
  endfunction

  function automatic logic [2:0] index(input logic [7:0] chosen);
    index = 3'd0;
    for (int c = 0; c < 8; c++) begin
      index = index | (chosen[c] ? 3'(c) : 3'd0);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Channel interface nets
  // --------------------------------------------------------------------------
  logic [7:0]       fft_ready;
  logic [7:0]       fft_buf;
  logic [7:0]       eq_ready;
  logic [7:0]       eq_buf;
  logic [7:0][1:0]  eq_kind;
  logic [7:0][1:0]  eq_slot;
  logic [7:0][10:0] eq_symbol;
  logic [7:0][1:0]  eq_mcs;
  logic [7:0]       eq_depth;
  logic [7:0]       eq_end;
  logic [7:0]       eq_last;
  logic [7:0]       dei_ready;
  logic [7:0][1:0]  dei_mcs;
  logic [7:0]       dei_depth;
  logic [7:0]       dei_phr;
  logic [7:0]       vit_ready;
  logic [7:0][1:0]  vit_kind;
  logic [7:0][1:0]  vit_mcs;
  logic [7:0]       vit_depth;
  logic [7:0][7:0]  vit_steps;
  logic [7:0][1:0]  vit_seed;
  logic [7:0]       phr_wait;
  logic [7:0]       frame_depth;
  logic [7:0]       abort_busy;

  logic [7:0]       fft_issue;
  logic [7:0]       eq_issue;
  logic [7:0]       dei_issue;
  logic [7:0]       vit_issue;

  // --------------------------------------------------------------------------
  // Engines: one job each, held from selection until job_done
  // --------------------------------------------------------------------------
  logic             fft_busy;
  logic             eq_busy;
  logic             dei_busy;
  logic             vit_busy;
  logic [7:0]       fft_after;
  logic [7:0]       eq_after;
  logic [7:0]       dei_after;
  logic [7:0]       vit_after;
  logic [7:0]       fft_pick;
  logic [7:0]       eq_pick;
  logic [7:0]       dei_pick;
  logic [7:0]       vit_pick;
  logic [7:0]       fft_take;
  logic [7:0]       eq_take;
  logic [7:0]       dei_take;
  logic [7:0]       vit_take;
  logic             fft_start;
  logic             eq_start;
  logic             dei_start;
  logic             vit_start;
  logic             eq_job_end;
  logic             eq_job_last;

  // Each engine's pick is registered every cycle and issued only if its
  // channel is still ready, so the ready flags reach the channel state
  // through one AND instead of the round-robin. A channel that drops out
  // loses the cycle, and the pick of the next cycle passes it over.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_pick <= 8'd0;
      eq_pick  <= 8'd0;
      dei_pick <= 8'd0;
      vit_pick <= 8'd0;
    end else begin
      fft_pick <= pick(fft_ready, fft_after);
      eq_pick  <= pick(eq_ready, eq_after);
      dei_pick <= pick(dei_ready, dei_after);
      vit_pick <= pick(vit_ready, vit_after);
    end
  end

  assign fft_take  = fft_pick & fft_ready;
  assign eq_take   = eq_pick & eq_ready;
  assign dei_take  = dei_pick & dei_ready;
  assign vit_take  = vit_pick & vit_ready;
  assign fft_start = ~fft_busy & (|fft_take);
  assign eq_start  = ~eq_busy & (|eq_take);
  assign dei_start = ~dei_busy & (|dei_take);
  assign vit_start = ~vit_busy & (|vit_take);

  assign fft_issue = fft_take & {8{~fft_busy}};
  assign eq_issue  = eq_take & {8{~eq_busy}};
  assign dei_issue = dei_take & {8{~dei_busy}};
  assign vit_issue = vit_take & {8{~vit_busy}};

  // job fields of the picked channel, AND-OR by the one-hot pick
  logic             fft_pick_buf;
  logic             eq_pick_buf;
  logic [1:0]       eq_pick_kind;
  logic [1:0]       eq_pick_mcs;
  logic             eq_pick_depth;
  logic [1:0]       eq_pick_slot;
  logic [10:0]      eq_pick_symbol;
  logic             eq_pick_end;
  logic             eq_pick_last;
  logic [1:0]       dei_pick_mcs;
  logic             dei_pick_depth;
  logic             dei_pick_phr;
  logic [1:0]       vit_pick_kind;
  logic [1:0]       vit_pick_mcs;
  logic             vit_pick_depth;
  logic [7:0]       vit_pick_steps;
  logic [1:0]       vit_pick_seed;

  always_comb begin
    fft_pick_buf   = 1'b0;
    eq_pick_buf    = 1'b0;
    eq_pick_kind   = 2'd0;
    eq_pick_mcs    = 2'd0;
    eq_pick_depth  = 1'b0;
    eq_pick_slot   = 2'd0;
    eq_pick_symbol = 11'd0;
    eq_pick_end    = 1'b0;
    eq_pick_last   = 1'b0;
    dei_pick_mcs   = 2'd0;
    dei_pick_depth = 1'b0;
    dei_pick_phr   = 1'b0;
    vit_pick_kind  = 2'd0;
    vit_pick_mcs   = 2'd0;
    vit_pick_depth = 1'b0;
    vit_pick_steps = 8'd0;
    vit_pick_seed  = 2'd0;
    for (int c = 0; c < 8; c++) begin
      fft_pick_buf   = fft_pick_buf | (fft_pick[c] & fft_buf[c]);
      eq_pick_buf    = eq_pick_buf | (eq_pick[c] & eq_buf[c]);
      eq_pick_kind   = eq_pick_kind | ({2{eq_pick[c]}} & eq_kind[c]);
      eq_pick_mcs    = eq_pick_mcs | ({2{eq_pick[c]}} & eq_mcs[c]);
      eq_pick_depth  = eq_pick_depth | (eq_pick[c] & eq_depth[c]);
      eq_pick_slot   = eq_pick_slot | ({2{eq_pick[c]}} & eq_slot[c]);
      eq_pick_symbol = eq_pick_symbol | ({11{eq_pick[c]}} & eq_symbol[c]);
      eq_pick_end    = eq_pick_end | (eq_pick[c] & eq_end[c]);
      eq_pick_last   = eq_pick_last | (eq_pick[c] & eq_last[c]);
      dei_pick_mcs   = dei_pick_mcs | ({2{dei_pick[c]}} & dei_mcs[c]);
      dei_pick_depth = dei_pick_depth | (dei_pick[c] & dei_depth[c]);
      dei_pick_phr   = dei_pick_phr | (dei_pick[c] & dei_phr[c]);
      vit_pick_kind  = vit_pick_kind | ({2{vit_pick[c]}} & vit_kind[c]);
      vit_pick_mcs   = vit_pick_mcs | ({2{vit_pick[c]}} & vit_mcs[c]);
      vit_pick_depth = vit_pick_depth | (vit_pick[c] & vit_depth[c]);
      vit_pick_steps = vit_pick_steps | ({8{vit_pick[c]}} & vit_steps[c]);
      vit_pick_seed  = vit_pick_seed | ({2{vit_pick[c]}} & vit_seed[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_busy        <= 1'b0;
      fft_after       <= 8'd0;
      fft_job_valid   <= 1'b0;
      fft_job_channel <= 3'd0;
      fft_job_buf     <= 1'b0;
    end else begin
      if (fft_job_valid && fft_job_ready) begin
        fft_job_valid <= 1'b0;
      end
      if (fft_job_done) begin
        fft_busy <= 1'b0;
      end
      if (fft_start) begin
        fft_busy        <= 1'b1;
        fft_after       <= after_pick(fft_pick);
        fft_job_valid   <= 1'b1;
        fft_job_channel <= index(fft_pick);
        fft_job_buf     <= fft_pick_buf;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_busy        <= 1'b0;
      eq_after       <= 8'd0;
      eq_job_valid   <= 1'b0;
      eq_job_channel <= 3'd0;
      eq_job_buf     <= 1'b0;
      eq_job_kind    <= KIND_LTF;
      eq_job_mcs     <= 2'd0;
      eq_job_depth   <= 1'b0;
      eq_job_slot    <= 2'd0;
      eq_job_symbol  <= 11'd0;
      eq_job_end     <= 1'b0;
      eq_job_last    <= 1'b0;
    end else begin
      if (eq_job_valid && eq_job_ready) begin
        eq_job_valid <= 1'b0;
      end
      if (eq_job_done) begin
        eq_busy <= 1'b0;
      end
      if (eq_start) begin
        eq_busy        <= 1'b1;
        eq_after       <= after_pick(eq_pick);
        eq_job_valid   <= 1'b1;
        eq_job_channel <= index(eq_pick);
        eq_job_buf     <= eq_pick_buf;
        eq_job_kind    <= eq_pick_kind;
        eq_job_mcs     <= eq_pick_mcs;
        eq_job_depth   <= eq_pick_depth;
        eq_job_slot    <= eq_pick_slot;
        eq_job_symbol  <= eq_pick_symbol;
        eq_job_end     <= eq_pick_end;
        eq_job_last    <= eq_pick_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dei_busy        <= 1'b0;
      dei_after       <= 8'd0;
      dei_job_valid   <= 1'b0;
      dei_job_channel <= 3'd0;
      dei_job_mcs     <= 2'd0;
      dei_job_depth   <= 1'b0;
      dei_job_phr     <= 1'b0;
    end else begin
      if (dei_job_valid && dei_job_ready) begin
        dei_job_valid <= 1'b0;
      end
      if (dei_job_done) begin
        dei_busy <= 1'b0;
      end
      if (dei_start) begin
        dei_busy        <= 1'b1;
        dei_after       <= after_pick(dei_pick);
        dei_job_valid   <= 1'b1;
        dei_job_channel <= index(dei_pick);
        dei_job_mcs     <= dei_pick_mcs;
        dei_job_depth   <= dei_pick_depth;
        dei_job_phr     <= dei_pick_phr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vit_busy        <= 1'b0;
      vit_after       <= 8'd0;
      vit_job_valid   <= 1'b0;
      vit_job_channel <= 3'd0;
      vit_job_kind    <= VJOB_PHR;
      vit_job_mcs     <= 2'd0;
      vit_job_depth   <= 1'b0;
      vit_job_steps   <= 8'd0;
      vit_job_seed    <= 2'd0;
    end else begin
      if (vit_job_valid && vit_job_ready) begin
        vit_job_valid <= 1'b0;
      end
      if (vit_job_done) begin
        vit_busy <= 1'b0;
      end
      if (vit_start) begin
        vit_busy        <= 1'b1;
        vit_after       <= after_pick(vit_pick);
        vit_job_valid   <= 1'b1;
        vit_job_channel <= index(vit_pick);
        vit_job_kind    <= vit_pick_kind;
        vit_job_mcs     <= vit_pick_mcs;
        vit_job_depth   <= vit_pick_depth;
        vit_job_steps   <= vit_pick_steps;
        vit_job_seed    <= vit_pick_seed;
      end
    end
  end

  // --------------------------------------------------------------------------
  // PHR length arithmetic, five stages
  // --------------------------------------------------------------------------
  // A block holds 3 x 2^shift trellis steps, so the block count is
  // ceil(ceil(steps / 2^shift) / 3), and the division by three is a
  // multiply by 21846 / 65536, exact for the 13-bit operand used here. The
  // multiply is split into two partial products (0x5500 and 0x56) that are
  // added in the following stage. The rounding sum is one bit wider than
  // the total, which reaches 16,382 at 2047 bytes.
  logic        p1_valid;
  logic [2:0]  p1_channel;
  logic        p1_ok;
  logic        p1_full;
  logic [1:0]  p1_mcs;
  logic [1:0]  p1_seed;
  logic [10:0] p1_length;
  logic        p1_depth;

  logic        p2_valid;
  logic [2:0]  p2_channel;
  logic        p2_ok;
  logic        p2_full;
  logic [1:0]  p2_mcs;
  logic [1:0]  p2_seed;
  logic        p2_depth;
  logic [13:0] p2_total;
  logic [2:0]  p2_shift;
  logic [12:0] p2_units;

  logic        p3_valid;
  logic [2:0]  p3_channel;
  logic        p3_ok;
  logic        p3_full;
  logic [1:0]  p3_mcs;
  logic [1:0]  p3_seed;
  logic        p3_depth;
  logic [13:0] p3_total;
  logic [2:0]  p3_shift;
  logic [20:0] p3_high;
  logic [20:0] p3_low;

  logic        p4_valid;
  logic [2:0]  p4_channel;
  logic        p4_ok;
  logic        p4_full;
  logic [1:0]  p4_mcs;
  logic [1:0]  p4_seed;
  logic        p4_depth;
  logic [13:0] p4_total;
  logic [2:0]  p4_shift;
  logic [10:0] p4_blocks;

  logic        p5_valid;
  logic [2:0]  p5_channel;
  logic        p5_ok;
  logic        p5_full;
  logic [1:0]  p5_mcs;
  logic [1:0]  p5_seed;
  logic [10:0] p5_last_symbol;
  logic [6:0]  p5_last_steps;

  logic [13:0] total;
  logic [2:0]  shift;
  logic [12:0] units;
  logic [13:0] units_up;
  logic [28:0] third;
  logic [1:0]  block_log;
  logic [10:0] data_symbols;
  logic [16:0] steps_before;
  logic [13:0] last_steps_wide;

  assign total = {p1_length, 3'd0} + 14'd6;

  always_comb begin
    if (!p1_depth) begin
      shift = 3'd2 + {1'b0, p1_mcs};
    end else if (p1_mcs[1]) begin
      shift = 3'd5;
    end else begin
      shift = 3'd4;
    end
  end

  assign units    = 13'(({1'b0, total} + ((15'd1 << shift) - 15'd1)) >> shift);
  assign units_up = {1'b0, p2_units} + 14'd2;
  assign third    = {p3_high, 8'd0} + {8'd0, p3_low};

  always_comb begin
    if (!p4_depth) begin
      block_log = 2'd0;
    end else begin
      case (p4_mcs)
        2'd0    : block_log = 2'd2;
        2'd3    : block_log = 2'd0;
        default : block_log = 2'd1;
      endcase
    end
  end

  assign data_symbols    = p4_blocks << block_log;
  assign steps_before    = ({6'd0, p4_blocks} - 17'd1) * 17'd3 << p4_shift;
  assign last_steps_wide = p4_total - steps_before[13:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
    end else begin
      p1_valid <= phr_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_channel     <= 3'd0;
      p1_ok          <= 1'b0;
      p1_full        <= 1'b0;
      p1_mcs         <= 2'd0;
      p1_seed        <= 2'd0;
      p1_length      <= 11'd0;
      p1_depth       <= 1'b0;
      p2_channel     <= 3'd0;
      p2_ok          <= 1'b0;
      p2_full        <= 1'b0;
      p2_mcs         <= 2'd0;
      p2_seed        <= 2'd0;
      p2_depth       <= 1'b0;
      p2_total       <= 14'd0;
      p2_shift       <= 3'd0;
      p2_units       <= 13'd0;
      p3_channel     <= 3'd0;
      p3_ok          <= 1'b0;
      p3_full        <= 1'b0;
      p3_mcs         <= 2'd0;
      p3_seed        <= 2'd0;
      p3_depth       <= 1'b0;
      p3_total       <= 14'd0;
      p3_shift       <= 3'd0;
      p3_high        <= 21'd0;
      p3_low         <= 21'd0;
      p4_channel     <= 3'd0;
      p4_ok          <= 1'b0;
      p4_full        <= 1'b0;
      p4_mcs         <= 2'd0;
      p4_seed        <= 2'd0;
      p4_depth       <= 1'b0;
      p4_total       <= 14'd0;
      p4_shift       <= 3'd0;
      p4_blocks      <= 11'd0;
      p5_channel     <= 3'd0;
      p5_ok          <= 1'b0;
      p5_full        <= 1'b0;
      p5_mcs         <= 2'd0;
      p5_seed        <= 2'd0;
      p5_last_symbol <= 11'd0;
      p5_last_steps  <= 7'd0;
    end else begin
      if (phr_valid) begin
        p1_channel <= phr_channel;
        p1_ok      <= phr_ok;
        p1_full    <= endq_full[phr_channel];
        p1_mcs     <= phr_mcs;
        p1_seed    <= phr_seed;
        p1_length  <= phr_length;
        p1_depth   <= frame_depth[phr_channel];
      end
      if (p1_valid) begin
        p2_channel <= p1_channel;
        p2_ok      <= p1_ok;
        p2_full    <= p1_full;
        p2_mcs     <= p1_mcs;
        p2_seed    <= p1_seed;
        p2_depth   <= p1_depth;
        p2_total   <= total;
        p2_shift   <= shift;
        p2_units   <= units;
      end
      if (p2_valid) begin
        p3_channel <= p2_channel;
        p3_ok      <= p2_ok;
        p3_full    <= p2_full;
        p3_mcs     <= p2_mcs;
        p3_seed    <= p2_seed;
        p3_depth   <= p2_depth;
        p3_total   <= p2_total;
        p3_shift   <= p2_shift;
        p3_high    <= {7'd0, units_up} * 21'd85;
        p3_low     <= {7'd0, units_up} * 21'd86;
      end
      if (p3_valid) begin
        p4_channel <= p3_channel;
        p4_ok      <= p3_ok;
        p4_full    <= p3_full;
        p4_mcs     <= p3_mcs;
        p4_seed    <= p3_seed;
        p4_depth   <= p3_depth;
        p4_total   <= p3_total;
        p4_shift   <= p3_shift;
        p4_blocks  <= third[26:16];
      end
      if (p4_valid) begin
        p5_channel     <= p4_channel;
        p5_ok          <= p4_ok;
        p5_full        <= p4_full;
        p5_mcs         <= p4_mcs;
        p5_seed        <= p4_seed;
        p5_last_symbol <= data_symbols + (p4_depth ? 11'd3 : 11'd2);
        p5_last_steps  <= last_steps_wide[6:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // PHR outcome events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phr_reject <= 1'b0;
      frame_drop <= 1'b0;
    end else begin
      phr_reject <= p5_valid & phr_wait[p5_channel] & ~p5_ok;
      frame_drop <= p5_valid & phr_wait[p5_channel] & p5_ok & p5_full;
    end
  end

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------
  // Restart requests, symbols and overruns come from across the die and
  // reach most registers of a channel, so they are registered here first.
  logic [7:0] restart_q;
  logic [7:0] restart_request;
  logic [7:0] overrun_q;
  logic [7:0] symbol_q;
  logic [1:0] symbol_kind_q;
  logic       symbol_buf_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q     <= '0;
      overrun_q     <= '0;
      symbol_q      <= '0;
      symbol_kind_q <= KIND_LTF;
      symbol_buf_q  <= 1'b0;
    end else begin
      restart_q     <= restart_pulse | {8{fe_reset_busy}};
      overrun_q     <= {8{overrun_valid}} & (8'd1 << overrun_channel);
      symbol_q      <= {8{sym_valid}} & (8'd1 << sym_channel);
      symbol_kind_q <= sym_kind;
      symbol_buf_q  <= sym_buf;
    end
  end

  assign restart_request = restart_q & ~{8{scan_en}};

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_chan
    logic engine_busy;
    logic dei_busy_here;
    logic vit_busy_here;

    assign dei_busy_here = dei_busy & (dei_job_channel == 3'(c));
    assign vit_busy_here = vit_busy & (vit_job_channel == 3'(c));
    assign engine_busy   = (fft_busy & (fft_job_channel == 3'(c)))
                         | (eq_busy & (eq_job_channel == 3'(c)))
                         | dei_busy_here
                         | vit_busy_here;

    sched_chan u_chan (
      .clk             (clk),
      .rst_n           (rst_n),
      .enable          (reg_chan_enable[c]),
      .depth_select    (reg_depth),
      .restart_request (restart_request[c]),
      .sym_hit         (symbol_q[c]),
      .sym_kind        (symbol_kind_q),
      .sym_buf         (symbol_buf_q),
      .overrun_hit     (overrun_q[c]),
      .phr_hit         (p5_valid & (p5_channel == 3'(c))),
      .phr_accept      (p5_ok & ~p5_full),
      .phr_drop        (p5_ok & p5_full),
      .phr_mcs         (p5_mcs),
      .phr_seed        (p5_seed),
      .phr_last_symbol (p5_last_symbol),
      .phr_last_steps  (p5_last_steps),
      .engine_busy     (engine_busy),
      .dei_busy        (dei_busy_here),
      .vit_busy        (vit_busy_here),
      .fft_issue       (fft_issue[c]),
      .fft_done        (fft_job_done & (fft_job_channel == 3'(c))),
      .fft_done_buf    (fft_job_buf),
      .eq_issue        (eq_issue[c]),
      .eq_done         (eq_job_done & (eq_job_channel == 3'(c))),
      .eq_done_buf     (eq_job_buf),
      .eq_done_end     (eq_job_end),
      .eq_done_last    (eq_job_last),
      .eq_done_phr     (eq_job_kind == KIND_PHR),
      .dei_issue       (dei_issue[c]),
      .dei_done        (dei_job_done & (dei_job_channel == 3'(c))),
      .vit_issue       (vit_issue[c]),
      .fft_ready       (fft_ready[c]),
      .fft_buf         (fft_buf[c]),
      .eq_ready        (eq_ready[c]),
      .eq_buf          (eq_buf[c]),
      .eq_kind         (eq_kind[c]),
      .eq_slot         (eq_slot[c]),
      .eq_symbol       (eq_symbol[c]),
      .eq_mcs          (eq_mcs[c]),
      .eq_depth        (eq_depth[c]),
      .eq_end          (eq_end[c]),
      .eq_last         (eq_last[c]),
      .dei_ready       (dei_ready[c]),
      .dei_mcs         (dei_mcs[c]),
      .dei_depth       (dei_depth[c]),
      .dei_phr         (dei_phr[c]),
      .vit_ready       (vit_ready[c]),
      .vit_kind        (vit_kind[c]),
      .vit_mcs         (vit_mcs[c]),
      .vit_depth       (vit_depth[c]),
      .vit_steps       (vit_steps[c]),
      .vit_seed        (vit_seed[c]),
      .buf_busy        (buf_busy[c]),
      .chan_search     (chan_search[c]),
      .chan_stop       (chan_stop[c]),
      .restart_busy    (restart_busy[c]),
      .abort_busy      (abort_busy[c]),
      .phr_wait        (phr_wait[c]),
      .frame_depth     (frame_depth[c]),
      .state           (chan_state[c]),
      .mcs             (chan_mcs[c])
    );
  end

  assign chan_flush = restart_busy;
  assign chan_abort = abort_busy;

endmodule
