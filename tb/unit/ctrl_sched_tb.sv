// ============================================================================
// ctrl_sched_tb.sv  --  scheduler testbench with stub engines
// ============================================================================
`timescale 1ns/1ps

module ctrl_sched_tb;
  import bbrx_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================
  localparam int SYMBOL_CYCLES  = 4000;
  localparam int FRAME_GAP      = 2 * SYMBOL_CYCLES;
  localparam int CYCLE_LIMIT    = 3000000;
  localparam int LENGTH_CASES   = 2 * 4 * 2047;
  localparam int RECORD_CHANNEL = 2;

  real   period_ns = 7.5;
  string test_name = "frames";
  int    depth_run = 0;
  int    seed      = 1;
  int    break_run = 0;

  // short engine latencies, and symbols paced by their buffers
  bit    quick = 1'b0;
  int    symbol_cycles = SYMBOL_CYCLES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("depth=%d", depth_run));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("break=%d", break_run));
    void'($urandom(seed));
    if (test_name == "max_length") begin
      quick         = 1'b1;
      symbol_cycles = 16;
    end
  end

  always #(period_ns / 2.0) clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // DUT
  // ==========================================================================
  logic [7:0]      reg_chan_enable = 8'hFF;
  logic            reg_depth = 1'b0;
  logic [7:0]      restart_pulse = 8'd0;
  logic [7:0]      restart_busy;
  logic            fe_reset_busy = 1'b0;
  logic [7:0]      chan_search;
  logic [7:0]      chan_stop;
  logic [7:0][1:0] buf_busy;
  logic            sym_valid = 1'b0;
  logic [2:0]      sym_channel = 3'd0;
  logic [1:0]      sym_kind = 2'd0;
  logic            sym_buf = 1'b0;
  logic            overrun_valid = 1'b0;
  logic [2:0]      overrun_channel = 3'd0;

  logic            fft_job_valid;
  logic            fft_job_ready;
  logic [2:0]      fft_job_channel;
  logic            fft_job_buf;
  logic            fft_job_done;
  logic            eq_job_valid;
  logic            eq_job_ready;
  logic [2:0]      eq_job_channel;
  logic            eq_job_buf;
  logic [1:0]      eq_job_kind;
  logic [1:0]      eq_job_mcs;
  logic            eq_job_depth;
  logic [1:0]      eq_job_slot;
  logic [10:0]     eq_job_symbol;
  logic            eq_job_done;
  logic            dei_job_valid;
  logic            dei_job_ready;
  logic [2:0]      dei_job_channel;
  logic [1:0]      dei_job_mcs;
  logic            dei_job_depth;
  logic            dei_job_phr;
  logic            dei_job_done;
  logic            vit_job_valid;
  logic            vit_job_ready;
  logic [2:0]      vit_job_channel;
  logic [1:0]      vit_job_kind;
  logic [1:0]      vit_job_mcs;
  logic            vit_job_depth;
  logic [7:0]      vit_job_steps;
  logic [1:0]      vit_job_seed;
  logic            vit_job_done;

  logic            phr_valid = 1'b0;
  logic [2:0]      phr_channel = 3'd0;
  logic            phr_ok = 1'b0;
  logic [1:0]      phr_mcs = 2'd0;
  logic [10:0]     phr_length = 11'd0;
  logic [1:0]      phr_seed = 2'd0;
  logic [7:0]      endq_full = 8'd0;
  logic [7:0]      chan_flush;
  logic [7:0]      chan_abort;
  logic [7:0][1:0] chan_state;
  logic [7:0][1:0] chan_mcs;
  logic            phr_reject;
  logic            frame_drop;

  sched dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .reg_chan_enable (reg_chan_enable),
    .reg_depth       (reg_depth),
    .restart_pulse   (restart_pulse),
    .restart_busy    (restart_busy),
    .fe_reset_busy   (fe_reset_busy),
    .chan_search     (chan_search),
    .chan_stop       (chan_stop),
    .buf_busy        (buf_busy),
    .sym_valid       (sym_valid),
    .sym_channel     (sym_channel),
    .sym_kind        (sym_kind),
    .sym_buf         (sym_buf),
    .overrun_valid   (overrun_valid),
    .overrun_channel (overrun_channel),
    .fft_job_valid   (fft_job_valid),
    .fft_job_ready   (fft_job_ready),
    .fft_job_channel (fft_job_channel),
    .fft_job_buf     (fft_job_buf),
    .fft_job_done    (fft_job_done),
    .eq_job_valid    (eq_job_valid),
    .eq_job_ready    (eq_job_ready),
    .eq_job_channel  (eq_job_channel),
    .eq_job_buf      (eq_job_buf),
    .eq_job_kind     (eq_job_kind),
    .eq_job_mcs      (eq_job_mcs),
    .eq_job_depth    (eq_job_depth),
    .eq_job_slot     (eq_job_slot),
    .eq_job_symbol   (eq_job_symbol),
    .eq_job_done     (eq_job_done),
    .dei_job_valid   (dei_job_valid),
    .dei_job_ready   (dei_job_ready),
    .dei_job_channel (dei_job_channel),
    .dei_job_mcs     (dei_job_mcs),
    .dei_job_depth   (dei_job_depth),
    .dei_job_phr     (dei_job_phr),
    .dei_job_done    (dei_job_done),
    .vit_job_valid   (vit_job_valid),
    .vit_job_ready   (vit_job_ready),
    .vit_job_channel (vit_job_channel),
    .vit_job_kind    (vit_job_kind),
    .vit_job_mcs     (vit_job_mcs),
    .vit_job_depth   (vit_job_depth),
    .vit_job_steps   (vit_job_steps),
    .vit_job_seed    (vit_job_seed),
    .vit_job_done    (vit_job_done),
    .phr_valid       (phr_valid),
    .phr_channel     (phr_channel),
    .phr_ok          (phr_ok),
    .phr_mcs         (phr_mcs),
    .phr_length      (phr_length),
    .phr_seed        (phr_seed),
    .endq_full       (endq_full),
    .chan_flush      (chan_flush),
    .chan_abort      (chan_abort),
    .chan_state      (chan_state),
    .chan_mcs        (chan_mcs),
    .phr_reject      (phr_reject),
    .frame_drop      (frame_drop)
  );

  // ==========================================================================
  // Frame plan and expected jobs
  // ==========================================================================
  // outcome: 0 intact, 1 PHR rejected, 2 dropped (end queue full),
  // 3 restarted after a few symbols, 4 overrun after a few symbols
  typedef struct {
    int mcs;
    int length;
    int seed;
    int outcome;
  } frame_t;

  // each expected job carries the done counts that must precede it
  typedef struct {
    logic [19:0] key;
    int          need_dei;
  } eq_rec_t;

  typedef struct {
    logic [3:0]  key;
    int          need_eq;
    int          need_vit;
  } dei_rec_t;

  typedef struct {
    logic [14:0] key;
    int          need_dei;
  } vit_rec_t;

  frame_t   plan       [8][$];
  eq_rec_t  expect_eq  [8][$];
  dei_rec_t expect_dei [8][$];
  vit_rec_t expect_vit [8][$];
  logic     expect_fft [8][$];

  int n_dbps [4] = '{12, 24, 48, 96};
  int spread [4] = '{4, 2, 2, 1};

  int  n_eq          [8];
  int  n_dei         [8];
  int  n_vit         [8];
  int  eq_done_count [8];
  int  dei_done_count[8];
  int  vit_done_count[8];
  bit  fft_finished  [8][2];
  int  symbols_total [8];
  int  symbols_sent  [8];
  int  frame_outcome [8];
  bit  frame_active  [8];
  int  frames_done   [8];
  int  stop_seen     [8];
  int  phr_tally = 0;
  int  drop_tally = 0;
  int  reject_tally = 0;
  int  job_tally = 0;

  function automatic logic [19:0] eq_key(int buffer, int kind, int mcs, int depth, int slot, int symbol);
    return {1'(buffer), 2'(kind), 2'(mcs), 1'(depth), 2'(slot), 11'(symbol), 1'b0};
  endfunction

  function automatic logic [3:0] dei_key(int mcs, int depth, int phr);
    return {2'(mcs), 1'(depth), 1'(phr)};
  endfunction

  function automatic logic [14:0] vit_key(int kind, int mcs, int depth, int steps, int seed);
    return {2'(kind), 2'(mcs), 1'(depth), 8'(steps), 2'(seed)};
  endfunction

  task automatic push_eq(input int c, input logic [19:0] key, input bit first_of_block);
    eq_rec_t r;
    r.key      = key;
    r.need_dei = first_of_block ? n_dei[c] : 0;
    expect_eq[c].push_back(r);
    n_eq[c]++;
  endtask

  task automatic push_block(input int c, input logic [3:0] dkey, input logic [14:0] vkey);
    dei_rec_t d;
    vit_rec_t v;
    d.key      = dkey;
    d.need_eq  = n_eq[c];
    d.need_vit = n_vit[c];
    expect_dei[c].push_back(d);
    n_dei[c]++;
    v.key      = vkey;
    v.need_dei = n_dei[c];
    expect_vit[c].push_back(v);
    n_vit[c]++;
  endtask

  // expected jobs of one frame, from its rate, length and depth
  task automatic expect_frame(input int c, input frame_t f, input int depth);
    int phr;
    int bsyms;
    int bsteps;
    int total;
    int blocks;
    int steps;
    phr    = depth ? 4 : 3;
    bsyms  = depth ? spread[f.mcs] : 1;
    bsteps = n_dbps[f.mcs] * bsyms;
    total  = 8 * f.length + 6;
    blocks = (total + bsteps - 1) / bsteps;
    symbols_total[c] = phr + ((f.outcome == 0) ? blocks * bsyms : 0);
    push_eq(c, eq_key(0, KIND_LTF, 0, depth, 0, 0), 1'b0);
    for (int s = 0; s < phr; s++) begin
      push_eq(c, eq_key((s % 2 == 0) ? 1 : 0, KIND_PHR, 0, depth, s, s), s == 0);
    end
    push_block(c, dei_key(0, depth, 1), vit_key(VJOB_PHR, 0, depth, 36, 0));
    if (f.outcome == 0) begin
      for (int b = 0; b < blocks; b++) begin
        for (int k = 0; k < bsyms; k++) begin
          int s;
          s = phr + b * bsyms + k;
          push_eq(c, eq_key((s % 2 == 0) ? 1 : 0, KIND_DATA, f.mcs, depth, k, s), k == 0);
        end
        steps = (b < blocks - 1) ? bsteps : total - (blocks - 1) * bsteps;
        push_block(c, dei_key(f.mcs, depth, 0),
                   vit_key((b < blocks - 1) ? VJOB_PSDU : VJOB_PSDU_LAST, f.mcs, depth, steps, f.seed));
      end
    end
  endtask

  // ==========================================================================
  // Stub acquisition: LTF, then one symbol a period until chan_stop
  // ==========================================================================
  int  next_due   [8];
  bit  next_buf   [8];
  bit  want_ltf   [8];
  bit  stopped    [8];
  int  stop_after [8];

  always @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (chan_stop[c]) begin
        stop_seen[c]++;
        stopped[c] = 1'b1;
      end
    end
  end

  task automatic acq_step();
    bit sent;
    sent = 1'b0;
    sym_valid     <= 1'b0;
    overrun_valid <= 1'b0;
    for (int c = 0; c < 8; c++) begin
      // the LTF waits for its buffer, as the STF search would take that long
      if (!sent && frame_active[c] && !stopped[c] && cycle >= next_due[c]
          && !((want_ltf[c] || quick) && buf_busy[c][next_buf[c]])) begin
        if (buf_busy[c][next_buf[c]]) begin
          fail($sformatf("channel %0d: buffer %0d busy when symbol %0d is due", c, next_buf[c], symbols_sent[c]));
        end
        sym_valid   <= 1'b1;
        sym_channel <= 3'(c);
        sym_kind    <= want_ltf[c] ? KIND_LTF : KIND_DATA;
        sym_buf     <= next_buf[c];
        expect_fft[c].push_back(next_buf[c]);
        if (!want_ltf[c]) begin
          symbols_sent[c]++;
        end
        want_ltf[c] = 1'b0;
        next_buf[c] = ~next_buf[c];
        next_due[c] = cycle + symbol_cycles + c;
        sent = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Stub engines
  // ==========================================================================
  int  fft_left = 0;
  int  eq_left  = 0;
  int  dei_left = 0;
  int  vit_left = 0;
  bit  fft_run  = 0;
  bit  eq_run   = 0;
  bit  dei_run  = 0;
  bit  vit_run  = 0;
  int  fft_chan;
  int  eq_chan;
  int  dei_chan;
  int  vit_chan;
  int  fft_buf_run;
  bit  vit_phr_run;
  bit  vit_last_run;
  bit  ignore_chan [8];
  int  records     [8];

  function automatic int latency(input int base, input int spread);
    return quick ? 2 + $urandom_range(0, 6) : base + $urandom_range(0, spread);
  endfunction

  // ready is driven like a register, low from the cycle after a job is
  // taken until the cycle after its job_done
  initial begin
    fft_job_ready = 1'b1;
    eq_job_ready  = 1'b1;
    dei_job_ready = 1'b1;
    vit_job_ready = 1'b1;
    fft_job_done = 1'b0;
    eq_job_done  = 1'b0;
    dei_job_done = 1'b0;
    vit_job_done = 1'b0;
  end

  task automatic take_jobs();
    int c;
    if (fft_job_valid && fft_job_ready) begin
      c = fft_job_channel;
      fft_job_ready <= 1'b0;
      fft_run = 1; fft_chan = c; fft_buf_run = fft_job_buf;
      fft_left = latency(80, 400);
      job_tally++;
      if (!ignore_chan[c]) begin
        if (expect_fft[c].size() == 0) begin
          fail($sformatf("channel %0d: unexpected FFT job", c));
        end else begin
          logic b;
          b = expect_fft[c].pop_front();
          if (b != fft_job_buf) fail($sformatf("channel %0d: FFT job buffer %0d, expected %0d", c, fft_job_buf, b));
        end
      end
    end

    if (eq_job_valid && eq_job_ready) begin
      logic [19:0] got;
      c = eq_job_channel;
      eq_job_ready <= 1'b0;
      eq_run = 1; eq_chan = c;
      eq_left = latency(40, 300);
      job_tally++;
      got = eq_key(eq_job_buf, eq_job_kind, eq_job_mcs, eq_job_depth, eq_job_slot, eq_job_symbol);
      if (!ignore_chan[c]) begin
        if (!fft_finished[c][eq_job_buf]) fail($sformatf("channel %0d: EQ on buffer %0d before its FFT", c, eq_job_buf));
        fft_finished[c][eq_job_buf] = 1'b0;
        if (expect_eq[c].size() == 0) begin
          fail($sformatf("channel %0d: unexpected EQ job %h", c, got));
        end else begin
          eq_rec_t want;
          want = expect_eq[c].pop_front();
          if (break_run != 0 && c == 2 && eq_job_kind == KIND_DATA) want.key ^= 20'h2;
          if (got != want.key) fail($sformatf("channel %0d: EQ job %h, expected %h", c, got, want.key));
          if (dei_done_count[c] < want.need_dei) fail($sformatf("channel %0d: EQ %h while soft frame A is still in use", c, got));
        end
      end
    end

    if (dei_job_valid && dei_job_ready) begin
      logic [3:0] got;
      c = dei_job_channel;
      dei_job_ready <= 1'b0;
      dei_run = 1; dei_chan = c;
      dei_left = latency(20, 60);
      job_tally++;
      got = dei_key(dei_job_mcs, dei_job_depth, dei_job_phr);
      if (!ignore_chan[c]) begin
        if (expect_dei[c].size() == 0) begin
          fail($sformatf("channel %0d: unexpected deinterleave job", c));
        end else begin
          dei_rec_t want;
          want = expect_dei[c].pop_front();
          if (got != want.key) fail($sformatf("channel %0d: deinterleave job %h, expected %h", c, got, want.key));
          if (eq_done_count[c] < want.need_eq) fail($sformatf("channel %0d: deinterleave before its block was equalized", c));
          if (vit_done_count[c] < want.need_vit) fail($sformatf("channel %0d: deinterleave before the previous decode", c));
        end
      end
    end

    if (vit_job_valid && vit_job_ready) begin
      logic [14:0] got;
      c = vit_job_channel;
      vit_job_ready <= 1'b0;
      vit_run = 1; vit_chan = c; vit_phr_run = (vit_job_kind == VJOB_PHR);
      vit_last_run = (vit_job_kind == VJOB_PSDU_LAST);
      vit_left = latency(60, 500);
      job_tally++;
      got = vit_key(vit_job_kind, vit_job_mcs, vit_job_depth, vit_job_steps, vit_job_seed);
      if (!ignore_chan[c]) begin
        if (expect_vit[c].size() == 0) begin
          fail($sformatf("channel %0d: unexpected decoder job", c));
        end else begin
          vit_rec_t want;
          want = expect_vit[c].pop_front();
          if (got != want.key) fail($sformatf("channel %0d: decoder job %h, expected %h", c, got, want.key));
          if (dei_done_count[c] < want.need_dei) fail($sformatf("channel %0d: decode before its deinterleave", c));
        end
      end
    end
  endtask

  task automatic run_engines();
    if (fft_job_done) fft_job_ready <= 1'b1;
    if (eq_job_done) eq_job_ready <= 1'b1;
    if (dei_job_done) dei_job_ready <= 1'b1;
    if (vit_job_done) vit_job_ready <= 1'b1;
    fft_job_done <= 1'b0;
    eq_job_done  <= 1'b0;
    dei_job_done <= 1'b0;
    vit_job_done <= 1'b0;
    phr_valid    <= 1'b0;
    if (fft_run) begin
      fft_left--;
      if (fft_left == 0) begin
        fft_job_done <= 1'b1;
        fft_run = 0;
        if (!ignore_chan[fft_chan]) fft_finished[fft_chan][fft_buf_run] = 1'b1;
      end
    end
    if (eq_run) begin
      eq_left--;
      if (eq_left == 0) begin
        eq_job_done <= 1'b1;
        eq_run = 0;
        if (!ignore_chan[eq_chan]) eq_done_count[eq_chan]++;
      end
    end
    if (dei_run) begin
      dei_left--;
      if (dei_left == 0) begin
        dei_job_done <= 1'b1;
        dei_run = 0;
        if (!ignore_chan[dei_chan]) dei_done_count[dei_chan]++;
      end
    end
    if (vit_run) begin
      vit_left--;
      if (vit_left == 1 && vit_phr_run && plan[vit_chan].size() != 0) begin
        frame_t f;
        f = plan[vit_chan][0];
        phr_valid   <= 1'b1;
        phr_channel <= 3'(vit_chan);
        phr_ok      <= (f.outcome != 1);
        phr_mcs     <= 2'(f.mcs);
        phr_length  <= 11'(f.length);
        phr_seed    <= 2'(f.seed);
        if (test_name != "ch_state") begin
          endq_full[vit_chan] <= (f.outcome == 2);
        end else if (f.outcome != 1 && (f.outcome == 2) != (records[vit_chan] == 2)) begin
          fail($sformatf("channel %0d: PHR of a frame with outcome %0d while %0d frame-end records are in use",
                         vit_chan, f.outcome, records[vit_chan]));
        end
        phr_tally++;
      end
      if (vit_left == 0) begin
        vit_job_done <= 1'b1;
        vit_run = 0;
        if (!ignore_chan[vit_chan]) vit_done_count[vit_chan]++;
        if (vit_last_run && !ignore_chan[vit_chan]) records[vit_chan]++;
      end
    end
  endtask

  // ==========================================================================
  // Frame sequencing per channel
  // ==========================================================================
  // The next frame starts soon after chan_stop, while the decoder may still
  // hold jobs of the last one, as with back-to-back frames on air.
  bit breaking    [8];
  bit break_pops  [8];
  int break_cycle [8];
  int fe_reset_at = 150000;
  int fe_reset_end = 0;

  int overlaps = 0;

  // CH_STATE MCS: that of the last PHR that passed its check, unknown after
  // a frame cut by a restart or an overrun
  int shown_mcs [8];
  bit mcs_known [8];

  task automatic begin_frame(input int c);
    frame_t f;
    f = plan[c][0];
    if (expect_vit[c].size() != 0 || expect_dei[c].size() != 0) overlaps++;
    expect_frame(c, f, reg_depth);
    symbols_sent[c]  = 0;
    frame_outcome[c] = f.outcome;
    frame_active[c]  = 1'b1;
    want_ltf[c]      = 1'b1;
    next_buf[c]      = 1'b0;
    next_due[c]      = cycle;
    stopped[c]       = 1'b0;
    stop_seen[c]     = 0;
    stop_after[c]    = 1 + $urandom_range(0, 2);
  endtask

  task automatic end_frame(input int c);
    if (frame_outcome[c] == 0 && symbols_sent[c] != symbols_total[c]) begin
      fail($sformatf("channel %0d: %0d symbols before chan_stop, expected %0d", c, symbols_sent[c], symbols_total[c]));
    end
    if (frame_outcome[c] != 0) begin
      // data symbols that came before the PHR was refused get no jobs
      expect_eq[c].delete();
      n_eq[c] = eq_done_count[c] + (eq_run && eq_chan == c ? 1 : 0);
    end

    if (frame_outcome[c] != 1) begin
      shown_mcs[c] = plan[c][0].mcs;
      mcs_known[c] = 1'b1;
    end
    if (test_name == "ch_state") begin
      $display("channel %0d: frame at MCS%0d with outcome %0d ended, CH_STATE MCS %0d, frame-end records in use %0d",
               c, plan[c][0].mcs, frame_outcome[c], chan_mcs[c], records[c]);
    end
    if (mcs_known[c] && chan_mcs[c] != 2'(shown_mcs[c])) begin
      fail($sformatf("channel %0d: CH_STATE MCS %0d after a frame at MCS%0d with outcome %0d, expected %0d",
                     c, chan_mcs[c], plan[c][0].mcs, frame_outcome[c], shown_mcs[c]));
    end

    // the host takes one frame-end record after the refused PHR
    if (test_name == "ch_state" && frame_outcome[c] == 1) begin
      records[c]--;
    end
    frame_active[c] = 1'b0;
    frames_done[c]++;
    void'(plan[c].pop_front());
    next_due[c] = cycle + $urandom_range(100, 2 * SYMBOL_CYCLES);
  endtask

  task automatic clear_channel(input int c);
    expect_eq[c].delete();
    expect_dei[c].delete();
    expect_vit[c].delete();
    expect_fft[c].delete();
    n_eq[c]           = 0;
    n_dei[c]          = 0;
    n_vit[c]          = 0;
    eq_done_count[c]  = 0;
    dei_done_count[c] = 0;
    vit_done_count[c] = 0;
    fft_finished[c]   = '{1'b0, 1'b0};
  endtask

  task automatic sequence_frames();
    restart_pulse <= 8'd0;

    // frame-end records of the host
    if (test_name == "ch_state") begin
      for (int c = 0; c < 8; c++) begin
        endq_full[c] <= (records[c] >= 2);
      end
    end

    // a front-end reset restarts every channel, open frames included
    if (test_name == "fe_reset" && cycle == fe_reset_at) begin
      fe_reset_busy <= 1'b1;
      fe_reset_end  = cycle + 60;
      for (int c = 0; c < 8; c++) begin
        if (!breaking[c]) begin
          ignore_chan[c] = 1'b1;
          break_pops[c]  = frame_active[c];
          frame_active[c] = 1'b0;
          breaking[c]    = 1'b1;
          break_cycle[c] = cycle + 60;
          mcs_known[c]   = 1'b0;
        end
      end
    end
    if (cycle == fe_reset_end) begin
      fe_reset_busy <= 1'b0;
    end

    for (int c = 0; c < 8; c++) begin
      if (breaking[c]) begin
        if (cycle > break_cycle[c] + 2 && !restart_busy[c] && !chan_abort[c]) begin
          if ((fft_run && fft_chan == c) || (eq_run && eq_chan == c)
              || (dei_run && dei_chan == c) || (vit_run && vit_chan == c)) begin
            fail($sformatf("channel %0d: hold ended while an engine still has its job", c));
          end
          if (buf_busy[c] != 2'b00) fail($sformatf("channel %0d: buffers still busy after its hold", c));
          breaking[c]    = 1'b0;
          ignore_chan[c] = 1'b0;
          clear_channel(c);
          if (break_pops[c]) begin
            frames_done[c]++;
            void'(plan[c].pop_front());
          end
          next_due[c] = cycle + 100;
        end
      end else if (frame_active[c]) begin
        if ((frame_outcome[c] == 3 || frame_outcome[c] == 4) && symbols_sent[c] >= stop_after[c]
            && cycle == next_due[c] - SYMBOL_CYCLES / 2) begin
          if (frame_outcome[c] == 3) begin
            restart_pulse[c] <= 1'b1;
          end else begin
            overrun_valid   <= 1'b1;
            overrun_channel <= 3'(c);
          end
          ignore_chan[c]  = 1'b1;
          frame_active[c] = 1'b0;
          breaking[c]     = 1'b1;
          break_pops[c]   = 1'b1;
          break_cycle[c]  = cycle;
          mcs_known[c]    = 1'b0;
        end else if (stopped[c]) begin
          end_frame(c);
        end
      end else if (plan[c].size() != 0 && cycle >= next_due[c] && chan_search[c]) begin
        begin_frame(c);
      end
    end
  endtask

  // ==========================================================================
  // Hold checks
  // ==========================================================================
  logic [7:0] busy_prev;
  logic fft_valid_q;
  logic eq_valid_q;
  logic dei_valid_q;
  logic vit_valid_q;

  always @(posedge clk) begin
    fft_valid_q <= fft_job_valid;
    eq_valid_q  <= eq_job_valid;
    dei_valid_q <= dei_job_valid;
    vit_valid_q <= vit_job_valid;
    busy_prev   <= restart_busy | chan_abort;
    if (rst_n) begin
      for (int c = 0; c < 8; c++) begin
        if (busy_prev[c] && ((fft_job_valid && !fft_valid_q && fft_job_channel == c)
                          || (eq_job_valid && !eq_valid_q && eq_job_channel == c)
                          || (dei_job_valid && !dei_valid_q && dei_job_channel == c)
                          || (vit_job_valid && !vit_valid_q && vit_job_channel == c))) begin
          fail($sformatf("channel %0d: job issued during its restart", c));
        end
        if (chan_flush[c] != restart_busy[c]) fail($sformatf("channel %0d: chan_flush differs from restart_busy", c));
        if ((restart_busy[c] || chan_abort[c]) && chan_search[c]) fail($sformatf("channel %0d: searching while held", c));
      end
    end
  end

  // ==========================================================================
  // PHR length sweep
  // ==========================================================================
  // The arithmetic's stage registers are read by hierarchical name, because
  // a frame of every length through the stub engines would take about 16
  // million cycles.
  logic [79:0] length_table [LENGTH_CASES];
  int          seen_steps       [LENGTH_CASES];
  int          seen_thirds      [LENGTH_CASES];
  int          seen_blocks      [LENGTH_CASES];
  int          seen_last_symbol [LENGTH_CASES];
  int          seen_last_steps  [LENGTH_CASES];
  int          steps_count  = 0;
  int          blocks_count = 0;
  int          last_count   = 0;

  always @(posedge clk) begin
    if (test_name == "phr_length" && rst_n) begin
      if (dut.p2_valid && steps_count < LENGTH_CASES) begin
        seen_steps[steps_count]  = dut.p2_total;
        seen_thirds[steps_count] = dut.p2_units;
        steps_count++;
      end
      if (dut.p4_valid && blocks_count < LENGTH_CASES) begin
        seen_blocks[blocks_count] = dut.p4_blocks;
        blocks_count++;
      end
      if (dut.p5_valid && last_count < LENGTH_CASES) begin
        seen_last_symbol[last_count] = dut.p5_last_symbol;
        seen_last_steps[last_count]  = dut.p5_last_steps;
        last_count++;
      end
    end
  end

  task automatic sweep_lengths();
    $readmemh("tests/cases/unit/sched/phr_length.hex", length_table);
    if (break_run != 0) length_table[LENGTH_CASES - 1][8] ^= 1'b1;

    // channels 0 to 3 take their LTF at depth one, 4 to 7 at depth SF
    for (int depth = 0; depth < 2; depth++) begin
      reg_depth <= 1'(depth);
      @(posedge clk);
      for (int k = 0; k < 4; k++) begin
        sym_valid   <= 1'b1;
        sym_channel <= 3'(4 * depth + k);
        sym_kind    <= KIND_LTF;
        sym_buf     <= 1'b0;
        @(posedge clk);
      end
      sym_valid <= 1'b0;
      repeat (3) @(posedge clk);
    end
    for (int c = 0; c < 8; c++) begin
      if (chan_state[c] != 2'd2) fail($sformatf("channel %0d: state %0d after its LTF, expected 2", c, chan_state[c]));
    end

    // one PHR a cycle, each to the channel of its depth and MCS
    for (int i = 0; i < LENGTH_CASES; i++) begin
      int depth;
      int mcs;
      int length;
      depth  = i / (4 * 2047);
      mcs    = (i / 2047) % 4;
      length = i % 2047 + 1;
      if (length_table[i][79:64] != {1'b0, 1'(depth), 2'(mcs), 12'(length)}) begin
        fail($sformatf("line %0d of phr_length.hex is %h, expected depth %0d MCS%0d length %0d",
                       i + 2, length_table[i], depth, mcs, length));
      end
      phr_valid   <= 1'b1;
      phr_channel <= 3'(4 * depth + mcs);
      phr_ok      <= 1'b1;
      phr_mcs     <= 2'(mcs);
      phr_length  <= 11'(length);
      phr_seed    <= 2'd0;
      endq_full   <= 8'd0;
      @(posedge clk);
    end
    phr_valid <= 1'b0;
    repeat (8) @(posedge clk);

    if (steps_count != LENGTH_CASES || blocks_count != LENGTH_CASES || last_count != LENGTH_CASES) begin
      fail($sformatf("%0d PHRs sent, stages saw %0d, %0d and %0d", LENGTH_CASES, steps_count, blocks_count, last_count));
    end

    // one line for each depth and MCS, with the first length that differs
    for (int group = 0; group < 8; group++) begin
      int differ;
      int first;
      differ = 0;
      first  = -1;
      for (int i = group * 2047; i < (group + 1) * 2047; i++) begin
        if (seen_steps[i] != int'(length_table[i][63:48]) || seen_thirds[i] != int'(length_table[i][47:32])
            || seen_blocks[i] != int'(length_table[i][31:20]) || seen_last_symbol[i] != int'(length_table[i][19:8])
            || seen_last_steps[i] != int'(length_table[i][7:0])) begin
          differ++;
          if (first < 0) first = i;
        end
      end
      if (differ == 0) begin
        $display("depth %0d MCS%0d: lengths 1 to 2047 match the model", group / 4, group % 4);
      end else begin
        fail({$sformatf("depth %0d MCS%0d: %0d lengths differ from the model, the first at length %0d: ",
                        group / 4, group % 4, differ, first % 2047 + 1),
              $sformatf("steps %0d thirds %0d blocks %0d last symbol %0d last block %0d steps, ",
                        seen_steps[first], seen_thirds[first], seen_blocks[first], seen_last_symbol[first],
                        seen_last_steps[first]),
              $sformatf("model %0d %0d %0d %0d %0d",
                        length_table[first][63:48], length_table[first][47:32], length_table[first][31:20],
                        length_table[first][19:8], length_table[first][7:0])});
      end
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  task automatic build_plan();
    if (test_name == "max_length") begin
      for (int c = 0; c < 8; c++) begin
        frame_t f;
        f.mcs     = c % 4;
        f.length  = 2047;
        f.seed    = $urandom_range(0, 3);
        f.outcome = 0;
        plan[c].push_back(f);
      end
      return;
    end

    // two MCS3 frames fill both frame-end records, then an MCS0 frame is
    // dropped, an MCS2 PHR fails its check, and an MCS1 frame is taken once
    // the host has freed a record
    if (test_name == "ch_state") begin
      int mcs_order [5] = '{3, 3, 0, 2, 1};
      int outcomes  [5] = '{0, 0, 2, 1, 0};
      for (int k = 0; k < 5; k++) begin
        frame_t f;
        f.mcs     = mcs_order[k];
        f.length  = 20 + $urandom_range(0, 40);
        f.seed    = $urandom_range(0, 3);
        f.outcome = outcomes[k];
        plan[RECORD_CHANNEL].push_back(f);
      end
      return;
    end

    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 3; k++) begin
        frame_t f;
        f.mcs     = (c + k) % 4;
        f.length  = 1 + $urandom_range(0, 60);
        f.seed    = $urandom_range(0, 3);
        f.outcome = 0;
        if (test_name == "errors") begin
          if (k == 1) f.outcome = 1 + (c % 4);
        end
        if (test_name == "fe_reset") begin
          f.length = 20 + $urandom_range(0, 40);
        end
        plan[c].push_back(f);
      end
    end
    // long frames on two channels
    plan[0][0].length = 300;
    plan[5][0].length = 120;
  endtask

  // the bench steps as a clocked process, so its writes land like
  // register outputs
  bit running = 1'b0;

  always @(posedge clk) begin
    if (running) begin
      take_jobs();
      run_engines();
      acq_step();
      sequence_frames();
    end
  end

  initial begin
    int limit;
    reg_depth = 1'(depth_run);
    build_plan();
    for (int c = 0; c < 8; c++) begin
      next_due[c] = 20 + 13 * c;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (test_name == "phr_length") begin
      sweep_lengths();
      $display("PHRs %0d", LENGTH_CASES);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
    running = 1'b1;
    limit = quick ? 400000 : CYCLE_LIMIT;
    while (limit > 0) begin
      bit all_done;
      @(negedge clk);
      all_done = !fft_run && !eq_run && !dei_run && !vit_run;
      for (int c = 0; c < 8; c++) begin
        if (plan[c].size() != 0 || breaking[c] || expect_eq[c].size() != 0 || expect_dei[c].size() != 0
            || expect_vit[c].size() != 0 || expect_fft[c].size() != 0) all_done = 1'b0;
      end
      if (all_done) break;
      limit--;
    end
    if (limit == 0) begin
      fail("watchdog: frames did not finish");
      for (int c = 0; c < 8; c++) begin
        $display("channel %0d: plan %0d active %0d breaking %0d stopped %0d queues fft %0d eq %0d dei %0d vit %0d state %0d busy %b restart %0d abort %0d",
                 c, plan[c].size(), frame_active[c], breaking[c], stopped[c], expect_fft[c].size(), expect_eq[c].size(),
                 expect_dei[c].size(), expect_vit[c].size(), chan_state[c], buf_busy[c], restart_busy[c], chan_abort[c]);
      end
    end
    for (int c = 0; c < 8; c++) begin
      $display("channel %0d: %0d frames", c, frames_done[c]);
    end
    $display("PHR results %0d, rejects %0d, drops %0d", phr_tally, reject_tally, drop_tally);
    if (test_name == "errors" && (reject_tally != 2 || drop_tally != 2)) begin
      fail($sformatf("expected 2 rejects and 2 drops, saw %0d and %0d", reject_tally, drop_tally));
    end
    if (test_name == "ch_state") begin
      if (reject_tally != 1 || drop_tally != 1) begin
        fail($sformatf("expected 1 reject and 1 drop, saw %0d and %0d", reject_tally, drop_tally));
      end
      $display("channel %0d: CH_STATE MCS %0d, frame-end records in use %0d", RECORD_CHANNEL,
               chan_mcs[RECORD_CHANNEL], records[RECORD_CHANNEL]);
    end
    $display("jobs taken %0d, frames started before the last one was decoded %0d", job_tally, overlaps);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  always @(posedge clk) begin
    if (phr_reject) reject_tally++;
    if (frame_drop) drop_tally++;
  end

endmodule
