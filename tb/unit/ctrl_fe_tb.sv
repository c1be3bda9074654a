// ============================================================================
// ctrl_fe_tb.sv  --  front-end capture, FIFO and history testbench
// ============================================================================
`timescale 1ns/1ps

module ctrl_fe_tb;
  import bbrx_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================
  localparam int SAMPLES = 12000;

  real   period_ns    = 7.5;
  real   fe_period_ns = 93.75 * 1.00031;
  string test_name    = "traffic";
  int    seed         = 1;
  int    break_run    = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("break=%d", break_run));
    void'($urandom(seed));
  end

  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic pad_rst_n = 1'b0;
  logic rst_n;

  always #(period_ns / 2.0) clk = ~clk;

  initial begin
    #(3.3 + $urandom_range(0, 9000) / 100.0);
    forever #(fe_period_ns / 2.0) fe_clk = ~fe_clk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors < 30) $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  reset_sync u_reset (
    .clk     (clk),
    .arst_n  (pad_rst_n),
    .scan_en (1'b0),
    .rst_n   (rst_n)
  );

  // ==========================================================================
  // DUT
  // ==========================================================================
  logic       fe_frame = 1'b0;
  logic [2:0] fe_tag = 3'd0;
  logic [9:0] fe_data = 10'd0;
  logic       fe_reset = 1'b0;
  logic       fe_reset_busy;
  logic       fifo_overflow;
  logic       frame_error;
  logic       smp_valid;
  logic       smp_room;
  logic [2:0] smp_channel;
  logic [9:0] smp_i;
  logic [9:0] smp_q;
  logic [6:0] smp_index;
  logic       req_valid;
  logic [2:0] req_bank;
  bank_req_t  req;
  logic       req_grant;

  fe_rx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pad_rst_n     (pad_rst_n),
    .scan_en       (1'b0),
    .fe_clk        (fe_clk),
    .fe_frame      (fe_frame),
    .fe_tag        (fe_tag),
    .fe_data       (fe_data),
    .fe_reset      (fe_reset),
    .fe_reset_busy (fe_reset_busy),
    .fifo_overflow (fifo_overflow),
    .frame_error   (frame_error),
    .smp_valid     (smp_valid),
    .smp_room      (smp_room),
    .smp_channel   (smp_channel),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_index     (smp_index),
    .req_valid     (req_valid),
    .req_bank      (req_bank),
    .req           (req),
    .req_grant     (req_grant)
  );

  // ==========================================================================
  // Acquisition queue: four places, a sample taken every eleven cycles
  // ==========================================================================
  int queue_used  = 0;
  int queue_timer = 0;
  int room_waits  = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_used  = 0;
      queue_timer = 0;
      smp_room   <= 1'b0;
    end else begin
      if (queue_timer > 0) queue_timer--;
      if (queue_used > 0 && queue_timer == 0) begin
        queue_used--;
        queue_timer = 11;
      end
      if (smp_valid) begin
        if (queue_used == 4) fail("sample passed with the acquisition queue full");
        queue_used++;
      end
      if (queue_used == 4) room_waits++;
      smp_room <= queue_used < 4;
    end
  end

  // ==========================================================================
  // Front-end driver: sample n carries n in its 20 bits
  // ==========================================================================
  // I follows the rising edge and Q the falling edge, each settling between
  // 2 ns and 20 ns after its edge, with junk in between.
  int  sent = 0;
  int  misframed [$];
  int  misframed_sent = 0;
  int  sent_at_cycle [int];

  always @(posedge fe_clk) begin
    int   n;
    logic bad;
    n   = sent;
    bad = (n % 977 == 500) && (n % 8 != 0) && (test_name == "traffic");
    #2.0;
    fe_data  <= 10'($urandom());
    fe_tag   <= 3'($urandom());
    fe_frame <= 1'($urandom());
    #($urandom_range(0, 17000) / 1000.0);
    fe_data  <= n[9:0];
    fe_tag   <= 3'(n % 8);
    fe_frame <= (n % 8 == 0);
    if (bad) begin
      fe_frame <= 1'b1;
      misframed.push_back(n);
      misframed_sent++;
    end
    sent_at_cycle[n] = cycle;
    sent = n + 1;
  end

  always @(negedge fe_clk) begin
    int n;
    n = sent - 1;
    #2.0;
    fe_data <= 10'($urandom());
    #($urandom_range(0, 17000) / 1000.0);
    fe_data <= n[19:10];
  end

  // ==========================================================================
  // Bank port: FE requests are granted at once unless a test holds them
  // ==========================================================================
  logic      hold_grant = 1'b0;
  logic      held = 1'b0;
  bank_req_t held_req;
  logic [2:0] held_bank;

  assign req_grant = req_valid & ~hold_grant;

  always @(posedge clk) begin
    if (held && (!req_valid || req != held_req || req_bank != held_bank)) begin
      fail("history write changed before its grant");
    end
    held      <= req_valid & ~req_grant;
    held_req  <= req;
    held_bank <= req_bank;
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  int          last_n       = -1;
  bit          resync       = 1'b1;
  int          reset_floor  = 0;
  int          release_n    = 0;
  bit          gap_allowed  = 1'b0;
  int          last_pulse   = -100;
  int          accepted     = 0;
  logic [2:0]  recent_channels [$];
  int          writes       = 0;
  int          overflow_seen = 0;
  int          framing_seen = 0;
  int          resets_done  = 0;
  logic [19:0] history [8][72];
  int          next_index [8];

  always @(posedge clk) begin
    if (fifo_overflow) overflow_seen++;
    if (frame_error) framing_seen++;

    if (smp_valid) begin
      int n;
      n = {smp_q, smp_i};
      accepted++;
      if (cycle - last_pulse < 8) fail($sformatf("sample pulses %0d cycles apart", cycle - last_pulse));
      last_pulse = cycle;
      if (smp_channel != 3'(n % 8)) fail($sformatf("sample %0d on channel %0d", n, smp_channel));
      if (resync) recent_channels.delete();
      foreach (recent_channels[k]) begin
        if (recent_channels[k] == smp_channel) begin
          fail($sformatf("sample %0d on channel %0d, %0d samples after that channel's last", n, smp_channel, k));
        end
      end
      recent_channels.push_front(smp_channel);
      if (recent_channels.size() > 5) void'(recent_channels.pop_back());
      if (resync) begin
        if (n % 8 != 0) fail($sformatf("first sample %0d after a reset is not a frame start", n));
        if (n < reset_floor) fail($sformatf("sample %0d from before the reset came out", n));
        if (n > release_n + 24) fail($sformatf("first sample %0d after a reset is late (released at %0d)", n, release_n));
        resync = 1'b0;
        for (int c = 0; c < 8; c++) next_index[c] = 0;
      end else if (n != last_n + 1) begin
        if (misframed.size() != 0 && misframed[0] == last_n + 1 && n == last_n + 2) begin
          void'(misframed.pop_front());
        end else if (!gap_allowed) begin
          fail($sformatf("sample %0d follows %0d", n, last_n));
        end
      end
      if (break_run != 0 && accepted == 3000) n ^= 1;
      if (smp_index != 7'(next_index[n % 8])) begin
        fail($sformatf("sample %0d at history index %0d, expected %0d", n, smp_index, next_index[n % 8]));
      end
      history[n % 8][smp_index] = 20'(n);
      next_index[n % 8] = (next_index[n % 8] + 1) % 72;
      last_n = n;
    end

    if (req_valid && req_grant) begin
      int c;
      int w;
      writes++;
      c = req_bank;
      w = req.addr - ADDR_HIST;
      if (!req.write || req.mask != 2'b11 || w < 0 || w >= HIST_WORDS) begin
        fail($sformatf("history write to %h mask %b", req.addr, req.mask));
      end else if (req.wdata != {4'd0, history[c][3 * w + 2], history[c][3 * w + 1], history[c][3 * w]}) begin
        fail($sformatf("channel %0d history word %0d holds %h", c, w, req.wdata));
      end
    end
  end

  // ==========================================================================
  // Resets and stalls
  // ==========================================================================
  task automatic front_end_reset();
    int length;
    length = 67 + $urandom_range(0, 60);
    @(posedge clk);
    fe_reset    <= 1'b1;
    reset_floor = sent;
    // FE_RESET and the hold are registered, so a sample accepted in the
    // cycle before the request or in the two after it still comes out
    repeat (3) @(posedge clk);
    #1.0;
    resync = 1'b1;
    if (!fe_reset_busy) fail("FE_BUSY low during the front-end reset");
    repeat (length) @(posedge clk);
    fe_reset <= 1'b0;
    @(posedge clk);
    release_n = sent;
    while (fe_reset_busy) begin
      @(posedge clk);
      if (smp_valid) fail("sample passed while the front end is busy");
    end
    release_n = sent;
    resets_done++;
  endtask

  task automatic pad_reset();
    int length;
    length = 27 + $urandom_range(0, 20);
    #($urandom_range(0, 7000) / 1000.0);
    pad_rst_n   <= 1'b0;
    reset_floor = sent;
    resync      = 1'b1;
    repeat (length) @(posedge clk);
    #1.1;
    pad_rst_n <= 1'b1;
    release_n = sent;
    while (fe_reset_busy) @(posedge clk);
    release_n = sent;
    resets_done++;
  endtask

  initial begin
    repeat (5) @(posedge clk);
    #1.1;
    pad_rst_n <= 1'b1;
    while (sent < SAMPLES) begin
      @(posedge clk);
      if (test_name == "fe_reset" && cycle % 9000 == 4000) front_end_reset();
      if (test_name == "reset" && cycle % 9000 == 4000) pad_reset();
      if (test_name == "overflow" && cycle % 20000 == 10000) begin
        hold_grant  <= 1'b1;
        gap_allowed = 1'b1;
        repeat (400) @(posedge clk);
        hold_grant <= 1'b0;
        repeat (300) @(posedge clk);
        gap_allowed = 1'b0;
      end
      if (cycle > 40 * SAMPLES) begin
        fail("watchdog");
        break;
      end
    end
    repeat (200) @(posedge clk);

    $display("samples sent %0d accepted %0d, history writes %0d, resets %0d, overflow pulses %0d, framing pulses %0d, full-queue cycles %0d",
             sent, accepted, writes, resets_done, overflow_seen, framing_seen, room_waits);
    if (accepted < SAMPLES / 2) fail("too few samples accepted");
    if (test_name == "overflow" && overflow_seen == 0) fail("no overflow reported");
    if (test_name != "overflow" && overflow_seen != 0) fail("overflow reported without a stall");
    if (framing_seen != misframed_sent) fail($sformatf("%0d framing errors reported, %0d sent", framing_seen, misframed_sent));
    if ((test_name == "fe_reset" || test_name == "reset") && resets_done < 5) fail("too few resets");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
