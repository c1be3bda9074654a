// ============================================================================
// sched_chan.sv  --  frame state and pending jobs of one channel
// ============================================================================
module sched_chan
  import bbrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic        depth_select,
  input  logic        restart_request,

  // symbols and errors from acquisition
  input  logic        sym_hit,
  input  logic [1:0]  sym_kind,
  input  logic        sym_buf,
  input  logic        overrun_hit,

  // decoded PHR, after the length arithmetic
  input  logic        phr_hit,
  input  logic        phr_accept,
  input  logic        phr_drop,
  input  logic [1:0]  phr_mcs,
  input  logic [1:0]  phr_seed,
  input  logic [10:0] phr_last_symbol,
  input  logic [6:0]  phr_last_steps,

  // engine events for this channel
  input  logic        engine_busy,
  input  logic        dei_busy,
  input  logic        vit_busy,
  input  logic        fft_issue,
  input  logic        fft_done,
  input  logic        fft_done_buf,
  input  logic        eq_issue,
  input  logic        eq_done,
  input  logic        eq_done_buf,
  input  logic        eq_done_end,
  input  logic        eq_done_last,
  input  logic        eq_done_phr,
  input  logic        dei_issue,
  input  logic        dei_done,
  input  logic        vit_issue,

  // candidate jobs
  output logic        fft_ready,
  output logic        fft_buf,
  output logic        eq_ready,
  output logic        eq_buf,
  output logic [1:0]  eq_kind,
  output logic [1:0]  eq_slot,
  output logic [10:0] eq_symbol,
  output logic [1:0]  eq_mcs,
  output logic        eq_depth,
  output logic        eq_end,
  output logic        eq_last,
  output logic        dei_ready,
  output logic [1:0]  dei_mcs,
  output logic        dei_depth,
  output logic        dei_phr,
  output logic        vit_ready,
  output logic [1:0]  vit_kind,
  output logic [1:0]  vit_mcs,
  output logic        vit_depth,
  output logic [7:0]  vit_steps,
  output logic [1:0]  vit_seed,

  // status
  output logic [1:0]  buf_busy,
  output logic        chan_search,
  output logic        chan_stop,
  output logic        restart_busy,
  output logic        abort_busy,
  output logic        phr_wait,
  output logic        frame_depth,
  output logic [1:0]  state,
  output logic [1:0]  mcs
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------
  localparam logic [1:0] FRAME_SEARCH = 2'd1;
  localparam logic [1:0] FRAME_PHR    = 2'd2;
  localparam logic [1:0] FRAME_PSDU   = 2'd3;

  // EQ_WAIT is told by bit 2 alone and FFT_WAIT by bits 1 and 0
  localparam logic [2:0] BUF_EMPTY    = 3'b000;
  localparam logic [2:0] BUF_FFT_RUN  = 3'b001;
  localparam logic [2:0] BUF_EQ_RUN   = 3'b010;
  localparam logic [2:0] BUF_FFT_WAIT = 3'b011;
  localparam logic [2:0] BUF_EQ_WAIT  = 3'b100;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // The receive side follows arriving symbols and the equalizer side the
  // next symbol to equalize. The equalizer side changes frame only when it
  // reaches the LTF, since a new LTF can arrive while the last symbol of the
  // previous frame still waits for its equalizer job.
  logic [1:0]       frame;
  logic             restarting;
  logic             aborting;
  logic             hold;
  logic             quiet_q;
  logic             rx_depth;
  logic             rx_phr_known;
  logic             rx_accepted;
  logic [10:0]      rx_count;
  logic             depth;
  logic             phr_known;
  logic             accepted;
  logic [10:0]      eq_count;
  logic [1:0]       seed;
  logic [10:0]      last_symbol;
  logic [6:0]       last_steps;
  logic             count_phr;
  logic             count_past;
  logic             count_last;
  logic             count_first;
  logic             count_fresh;
  logic             eq_next;
  logic             fft_next;
  logic [1:0][2:0]  buffer;
  logic [1:0]       buffer_ltf;
  logic             ltf_pending;
  logic             other_pending;
  logic             dei_pending;
  logic             dei_last;
  logic             vit_pending;

  logic             restarting_next;
  logic             aborting_next;
  logic             start_restart;
  logic             start_abort;
  logic             hold_now;
  logic             quiet;
  logic             in_frame;

  assign in_frame      = (frame == FRAME_PHR) | (frame == FRAME_PSDU);
  assign start_restart = restart_request & ~restarting;
  assign start_abort   = overrun_hit & ~hold & in_frame;
  assign hold_now      = hold | restart_request | start_abort;
  assign quiet         = ~engine_busy;

  // restart and abort: hold until no engine has a job of the channel
  assign restarting_next = restart_request | (restarting & ~(quiet & quiet_q));
  assign aborting_next   = start_abort | (aborting & ~(quiet & quiet_q));

  // --------------------------------------------------------------------------
  // Symbol and block arithmetic for the next equalizer job
  // --------------------------------------------------------------------------
  logic [2:0]  phr_symbols;
  logic [1:0]  block_mask;
  logic        is_phr;
  logic        is_data;
  logic [1:0]  data_slot;
  logic        discard;
  logic        slot_zero;
  logic        soft_free;
  logic        eq_wait;

  assign phr_symbols = depth ? 3'd4 : 3'd3;

  // symbols in an interleaver block, minus one, as a mask
  always_comb begin
    if (!depth) begin
      block_mask = 2'd0;
    end else begin
      case (mcs)
        2'd0    : block_mask = 2'd3;
        2'd3    : block_mask = 2'd0;
        default : block_mask = 2'd1;
      endcase
    end
  end

  assign ltf_pending = buffer_ltf[eq_next];
  assign is_phr    = ~ltf_pending & count_phr;
  assign is_data   = ~ltf_pending & ~is_phr;
  assign data_slot = (eq_count[1:0] - phr_symbols[1:0]) & block_mask;
  assign discard   = is_data & phr_known & count_past;
  assign eq_buf    = eq_next;
  assign eq_wait   = buffer[eq_next][2];
  assign soft_free = ~dei_pending & ~dei_busy;

  always_comb begin
    eq_kind   = KIND_DATA;
    eq_slot   = data_slot;
    eq_mcs    = mcs;
    eq_end    = (data_slot == block_mask);
    if (ltf_pending) begin
      eq_kind = KIND_LTF;
      eq_slot = 2'd0;
      eq_mcs  = 2'd0;
      eq_end  = 1'b0;
    end else if (is_phr) begin
      eq_kind = KIND_PHR;
      eq_slot = eq_count[1:0];
      eq_mcs  = 2'd0;
      eq_end  = (eq_count[2:0] == phr_symbols - 3'd1);
    end
  end

  assign slot_zero = ~ltf_pending & count_first;
  assign eq_symbol = ltf_pending ? 11'd0 : eq_count;
  assign eq_depth  = ltf_pending ? rx_depth : depth;
  assign eq_last   = is_data & count_last;
  assign eq_ready  = ~hold & count_fresh & eq_wait & (~slot_zero | soft_free) & (~is_data | accepted) & ~discard;

  // --------------------------------------------------------------------------
  // Other candidates
  // --------------------------------------------------------------------------
  logic       dei_phr_q;
  logic       dei_depth_q;
  logic [1:0] vit_kind_q;
  logic       vit_depth_q;

  assign fft_buf   = fft_next;
  assign fft_ready = ~hold & (&buffer[fft_next][1:0]);

  assign dei_ready = ~hold & dei_pending & ~vit_pending & ~vit_busy;
  assign dei_mcs   = dei_phr_q ? 2'd0 : mcs;
  assign dei_depth = dei_depth_q;
  assign dei_phr   = dei_phr_q;

  assign vit_ready = ~hold & vit_pending;
  assign vit_kind  = vit_kind_q;
  assign vit_depth = vit_depth_q;
  assign vit_mcs   = (vit_kind_q == VJOB_PHR) ? 2'd0 : mcs;
  assign vit_seed  = (vit_kind_q == VJOB_PHR) ? 2'd0 : seed;

  // trellis steps of one block: 12, 24, 48, 96 by rate, doubled or four
  // times at depth SF as long as the block holds 96 steps or fewer
  always_comb begin
    case (vit_kind_q)
      VJOB_PHR       : vit_steps = 8'd36;
      VJOB_PSDU_LAST : vit_steps = {1'b0, last_steps};
      default : begin
        case ({vit_depth_q, mcs})
          3'b000  : vit_steps = 8'd12;
          3'b001  : vit_steps = 8'd24;
          3'b010  : vit_steps = 8'd48;
          3'b011  : vit_steps = 8'd96;
          3'b100  : vit_steps = 8'd48;
          3'b101  : vit_steps = 8'd48;
          default : vit_steps = 8'd96;
        endcase
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------
  logic        sym_take;
  logic        ltf_take;
  logic        data_take;
  logic [10:0] rx_count_up;
  logic        rx_past_end;
  logic        phr_take;
  logic        eq_skip;
  logic        fft_other_waits;

  assign sym_take    = sym_hit & ~hold_now;
  assign ltf_take    = sym_take & (sym_kind == KIND_LTF) & (frame == FRAME_SEARCH);
  assign data_take   = sym_take & (sym_kind != KIND_LTF) & in_frame;
  assign rx_count_up = rx_count + 11'd1;
  assign phr_take    = phr_hit & ~hold_now & (frame == FRAME_PHR) & ~rx_phr_known;
  assign eq_skip     = ~hold & count_fresh & eq_wait & discard;
  assign phr_wait    = ~hold & (frame == FRAME_PHR) & ~rx_phr_known;

  // both counts are compared, so the hold reaches chan_stop as a select
  assign rx_past_end = data_take ? (rx_count_up > phr_last_symbol) : (rx_count > phr_last_symbol);

  // --------------------------------------------------------------------------
  // Symbol count flags
  // --------------------------------------------------------------------------
  // The compares of eq_count with the PHR length and the last symbol are
  // made for the count after a step and without one, and the step selects
  // the flag, so the engine pick sees no 11-bit compare. A decoded PHR
  // changes the last symbol, and the flags take one cycle to follow, in
  // which the equalizer side of the channel waits (count_fresh low).
  logic        eq_step;
  logic [10:0] eq_count_up;
  logic        step_phr;
  logic        step_past;
  logic        step_last;

  assign eq_step     = eq_issue | eq_skip;
  assign eq_count_up = eq_count + 11'd1;

  // first symbol of an interleaver block, from the count, the PHR flag and
  // the rate
  function automatic logic first_slot(input logic [1:0] count, input logic phr,
                                      input logic [1:0] skip, input logic [1:0] mask);
    if (phr) begin
      first_slot = (count == 2'd0);
    end else begin
      first_slot = (((count - skip) & mask) == 2'd0);
    end
  endfunction

  assign step_phr  = ltf_pending | (eq_count_up < {8'd0, phr_symbols});
  assign step_past = ~ltf_pending & (eq_count_up > last_symbol);
  assign step_last = ltf_pending ? (last_symbol == 11'd0) : (eq_count_up == last_symbol);

  // an older symbol in the other buffer keeps its place in the job order
  assign fft_other_waits = (buffer[~sym_buf] == BUF_FFT_WAIT);
  assign other_pending   = (buffer[~sym_buf] == BUF_FFT_WAIT) | (buffer[~sym_buf] == BUF_FFT_RUN)
                         | (buffer[~sym_buf] == BUF_EQ_WAIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame       <= FRAME_SEARCH;
      restarting  <= 1'b0;
      aborting    <= 1'b0;
      hold        <= 1'b0;
      quiet_q     <= 1'b0;
      chan_stop   <= 1'b0;
      rx_depth     <= 1'b0;
      rx_phr_known <= 1'b0;
      rx_accepted  <= 1'b0;
      rx_count     <= 11'd0;
      depth        <= 1'b0;
      phr_known    <= 1'b0;
      accepted     <= 1'b0;
      eq_count     <= 11'd0;
      mcs          <= 2'd0;
      seed         <= 2'd0;
      last_symbol  <= 11'd0;
      last_steps   <= 7'd0;
      count_phr    <= 1'b1;
      count_past   <= 1'b0;
      count_last   <= 1'b1;
      count_first  <= 1'b1;
      count_fresh  <= 1'b1;
      eq_next      <= 1'b0;
      fft_next     <= 1'b0;
      buffer       <= '0;
      buffer_ltf   <= '0;
      dei_pending <= 1'b0;
      dei_phr_q   <= 1'b0;
      dei_depth_q <= 1'b0;
      dei_last    <= 1'b0;
      vit_pending <= 1'b0;
      vit_kind_q  <= VJOB_PHR;
      vit_depth_q <= 1'b0;
    end else begin
      chan_stop   <= 1'b0;
      quiet_q     <= quiet;
      count_fresh <= ~phr_take;

      if (eq_step) begin
        count_phr   <= step_phr;
        count_past  <= step_past;
        count_last  <= step_last;
        count_first <= ltf_pending | first_slot(eq_count_up[1:0], step_phr, phr_symbols[1:0], block_mask);
      end else begin
        count_past  <= (eq_count > last_symbol);
        count_last  <= (eq_count == last_symbol);
        count_first <= first_slot(eq_count[1:0], count_phr, phr_symbols[1:0], block_mask);
      end

      // hold is a register of its own, because it gates every candidate
      restarting <= restarting_next;
      aborting   <= aborting_next;
      hold       <= restarting_next | aborting_next;

      if (start_restart || start_abort) begin
        frame        <= FRAME_SEARCH;
        chan_stop    <= 1'b1;
        rx_phr_known <= 1'b0;
        rx_accepted  <= 1'b0;
        phr_known    <= 1'b0;
        accepted     <= 1'b0;
        dei_pending  <= 1'b0;
        vit_pending  <= 1'b0;
        for (int b = 0; b < 2; b++) begin
          if (buffer[b] == BUF_FFT_WAIT || buffer[b] == BUF_EQ_WAIT) begin
            buffer[b]     <= BUF_EMPTY;
            buffer_ltf[b] <= 1'b0;
          end
        end
      end

      // symbols
      if (ltf_take) begin
        frame               <= FRAME_PHR;
        rx_depth            <= depth_select;
        rx_phr_known        <= 1'b0;
        rx_accepted         <= 1'b0;
        rx_count            <= 11'd0;
        buffer[sym_buf]     <= BUF_FFT_WAIT;
        buffer_ltf[sym_buf] <= 1'b1;
        if (!fft_other_waits) begin
          fft_next <= sym_buf;
        end
        if (!other_pending) begin
          eq_next <= sym_buf;
        end
      end

      if (data_take) begin
        rx_count        <= rx_count_up;
        buffer[sym_buf] <= BUF_FFT_WAIT;
        if (rx_accepted && rx_count == last_symbol) begin
          frame     <= FRAME_SEARCH;
          chan_stop <= 1'b1;
        end
      end

      // decoded PHR
      if (phr_take) begin
        rx_phr_known <= 1'b1;
        phr_known    <= 1'b1;
        // CH_STATE shows the MCS of every PHR that passes its check, a
        // dropped frame's included; a dropped frame issues no data job, so
        // nothing decodes with it
        if (phr_accept || phr_drop) begin
          mcs <= phr_mcs;
        end
        if (phr_accept) begin
          rx_accepted <= 1'b1;
          accepted    <= 1'b1;
          frame       <= FRAME_PSDU;
          seed        <= phr_seed;
          last_symbol <= phr_last_symbol;
          last_steps  <= phr_last_steps;
          if (rx_past_end) begin
            frame     <= FRAME_SEARCH;
            chan_stop <= 1'b1;
          end
        end else begin
          last_symbol <= rx_depth ? 11'd3 : 11'd2;
          frame       <= FRAME_SEARCH;
          chan_stop   <= 1'b1;
        end
      end

      // FFT
      if (fft_issue) begin
        buffer[fft_next] <= BUF_FFT_RUN;
        fft_next         <= ~fft_next;
      end
      if (fft_done) begin
        buffer[fft_done_buf] <= hold_now ? BUF_EMPTY : BUF_EQ_WAIT;
        if (hold_now) begin
          buffer_ltf[fft_done_buf] <= 1'b0;
        end
      end

      // equalizer, or a symbol past the end of the frame dropped unseen
      if (eq_issue || eq_skip) begin
        buffer[eq_next]     <= eq_issue ? BUF_EQ_RUN : BUF_EMPTY;
        buffer_ltf[eq_next] <= 1'b0;
        eq_next             <= ~eq_next;
        if (ltf_pending) begin
          depth     <= rx_depth;
          phr_known <= 1'b0;
          accepted  <= 1'b0;
          eq_count  <= 11'd0;
        end else begin
          eq_count <= eq_count + 11'd1;
        end
      end
      if (eq_done) begin
        buffer[eq_done_buf] <= BUF_EMPTY;
        if (eq_done_end && !hold_now) begin
          dei_pending <= 1'b1;
          dei_phr_q   <= eq_done_phr;
          dei_last    <= eq_done_last;
          dei_depth_q <= depth;
        end
      end

      // deinterleaver and decoder
      if (dei_issue) begin
        dei_pending <= 1'b0;
      end
      if (dei_done && !hold_now) begin
        vit_pending <= 1'b1;
        vit_depth_q <= dei_depth_q;
        if (dei_phr_q) begin
          vit_kind_q <= VJOB_PHR;
        end else if (dei_last) begin
          vit_kind_q <= VJOB_PSDU_LAST;
        end else begin
          vit_kind_q <= VJOB_PSDU;
        end
      end
      if (vit_issue) begin
        vit_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign buf_busy[0]  = (buffer[0] != BUF_EMPTY);
  assign buf_busy[1]  = (buffer[1] != BUF_EMPTY);
  assign chan_search  = enable & (frame == FRAME_SEARCH) & ~hold;
  assign restart_busy = restarting;
  assign abort_busy   = aborting & ~restarting;
  assign frame_depth  = rx_depth;
  assign state        = (frame == FRAME_SEARCH && !enable) ? 2'd0 : frame;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) hold == (restarting | aborting))
    else $error("sched_chan: hold differs from restart and abort");

  assert property (@(posedge clk) disable iff (!rst_n) count_phr == (eq_count < {8'd0, phr_symbols}))
    else $error("sched_chan: PHR count flag differs from eq_count");

  assert property (@(posedge clk) disable iff (!rst_n) count_fresh |-> (count_past == (eq_count > last_symbol)))
    else $error("sched_chan: past-end flag differs from eq_count");

  assert property (@(posedge clk) disable iff (!rst_n) count_fresh |-> (count_last == (eq_count == last_symbol)))
    else $error("sched_chan: last-symbol flag differs from eq_count");

  assert property (@(posedge clk) disable iff (!rst_n) (count_fresh && !ltf_pending) |-> (count_first == (eq_slot == 2'd0)))
    else $error("sched_chan: first-slot flag differs from eq_count");

endmodule
