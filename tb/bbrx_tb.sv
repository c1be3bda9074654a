// ============================================================================
// bbrx_tb.sv  --  self-checking chip testbench
// ============================================================================
`timescale 1ns / 1ps

module bbrx_tb;
  import bbrx_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Chip pins
  // --------------------------------------------------------------------------
  logic       clk;
  logic       rst_n;
  logic       fe_clk;
  logic       fe_frame;
  logic [2:0] fe_tag;
  logic [9:0] fe_data;
  logic       host_clk;
  logic [7:0] host_data;
  logic       host_valid;
  logic       host_last;
  logic       host_error;
  logic       host_ready;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       irq;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  bbrx_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fe_clk     (fe_clk),
    .fe_frame   (fe_frame),
    .fe_tag     (fe_tag),
    .fe_data    (fe_data),
    .host_ready (host_ready),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .host_clk   (host_clk),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_last  (host_last),
    .host_error (host_error),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .scan_out   (scan_out)
  );

  fe_driver u_fe (
    .fe_clk   (fe_clk),
    .fe_frame (fe_frame),
    .fe_tag   (fe_tag),
    .fe_data  (fe_data)
  );

  host_model u_host (
    .clk        (clk),
    .rst_n      (rst_n),
    .host_clk   (host_clk),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_last  (host_last),
    .host_error (host_error),
    .host_ready (host_ready)
  );

  spi_master u_spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string       test_name;
  string       sources [0:7];
  int          shifts [0:7];
  logic [7:0]  played_channels [0:7];
  int          resumes [0:7][0:CHANNELS-1];
  int          source_count;
  int          channel_mcs [0:CHANNELS-1];
  int          seed;
  real         clk_period;
  real         fe_period;
  real         drain_limit_ns;
  bit          depth;
  int          depth_switch;
  int          gap_restart;
  bit          gap_restart_done;
  bit          overflow_first;
  int          backlog_at [$];
  bit          poll_states;
  logic [7:0]  enabled;
  logic [7:0]  stf_reset_value;
  logic [31:0] rng;
  int          errors;
  int          reset_pulses;
  int          reset_index [0:CHANNELS-1];
  int          reset_width [0:CHANNELS-1];
  logic [7:0]  read_buffer [0:127];
  bit          seen_receiving [0:CHANNELS-1];
  int          intact_before_end [0:CHANNELS-1];

  initial begin
    clk             = 1'b0;
    rst_n           = 1'b1;
    // high until just after rst_n falls: see the power-up note in main
    scan_en         = 1'b1;
    scan_in         = 4'd0;
    clk_period      = 0.0;
    errors          = 0;
    reset_pulses    = 0;
    enabled         = 8'h00;
    stf_reset_value = 8'h00;
    for (int c = 0; c < CHANNELS; c++) begin
      reset_index[c]    = 0;
      reset_width[c]    = 2;
      seen_receiving[c] = 1'b0;
    end
  end

  function automatic logic [31:0] next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic real random_ns(input real limit);
    return real'(next_random() % 1000000) / 1000000.0 * limit;
  endfunction

  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
  endfunction

  task automatic wait_until(input real t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  // A slow phase (slow_half_ns above 0) stretches every half period, so
  // that the sample FIFO fills faster than the core empties it.
  real slow_half_ns;

  initial begin
    slow_half_ns = 0.0;
  end

  initial begin : clock
    wait (clk_period > 0.0);
    forever begin
      #((slow_half_ns > 0.0) ? slow_half_ns : clk_period / 2.0);
      clk = ~clk;
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  task automatic reg_write_burst(input logic [6:0] address, input int count, input real start_at);
    u_spi.tx[0] = {1'b0, address};
    for (int i = 0; i < count; i++) begin
      u_spi.tx[i + 1] = read_buffer[i];
    end
    u_spi.transfer(count + 1, count + 1, start_at);
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [7:0] value);
    read_buffer[0] = value;
    reg_write_burst(address, 1, 0.0);
  endtask

  // Write whose data byte ends its last rising spi_sck edge at a given time
  task automatic reg_write_ending(input logic [6:0] address, input logic [7:0] value,
                                  input real last_rise);
    real start;
    start = last_rise - u_spi.byte_rise_offset(1);
    if (start < u_spi.earliest_start()) begin
      fail("scheduled SPI write is in the past");
    end
    read_buffer[0] = value;
    reg_write_burst(address, 1, start);
  endtask

  task automatic reg_read_burst(input logic [6:0] address, input int count);
    u_spi.tx[0] = {1'b1, address};
    for (int i = 1; i < count + 2; i++) begin
      u_spi.tx[i] = 8'h00;
    end
    u_spi.transfer(count + 2, 2, 0.0);
    for (int i = 0; i < count; i++) begin
      read_buffer[i] = u_spi.rx[i + 2];
    end
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [7:0] value);
    reg_read_burst(address, 1);
    value = read_buffer[0];
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [7:0] value, input string what);
    logic [7:0] actual;
    reg_read(address, actual);
    if (actual !== value) begin
      fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h", what, address,
                     actual, value));
    end
  endtask

  // The write's effect on irq is due 10 clk periods after its last rising
  // spi_sck edge; one more period is allowed for the irq output register.
  task automatic expect_irq_after_write(input logic level, input string what);
    wait_until(u_spi.byte_rise_ns[1] + (WRITE_EFFECT_CLKS + 1) * clk_period);
    if (irq !== level) begin
      fail($sformatf("irq is %b 11 clk periods after %s", irq, what));
    end
  endtask

  task automatic configure_chip();
    read_buffer[0] = 8'(depth) << CTRL_DEPTH;
    read_buffer[1] = enabled;
    reg_write_burst(REG_CTRL, 2, 0.0);
    read_buffer[0] = 8'hFF;
    read_buffer[1] = 8'h3F;
    read_buffer[2] = 8'h3F;
    reg_write_burst(REG_IRQ_MASK, 3, 0.0);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Before a series of resets the frames that it may cut are marked: the
  // first frame that the host has not received on each channel, and the
  // next one, which may start during the series. Every frame is longer
  // than the series, so no third frame can be cut.
  task automatic read_reset_widths();
    reg_read_burst(REG_CH_STATE, CHANNELS);
    for (int c = 0; c < CHANNELS; c++) begin
      reset_width[c] = 2;
      reset_index[c] = u_host.next_index[c];
    end
    $display("CH_STATE before the resets at case sample %0d: %02h %02h %02h %02h %02h %02h %02h %02h",
             case_sample(), read_buffer[0], read_buffer[1], read_buffer[2], read_buffer[3],
             read_buffer[4], read_buffer[5], read_buffer[6], read_buffer[7]);
  endtask

  task automatic mark_reset(input logic [7:0] channels, input bit close_open);
    for (int c = 0; c < CHANNELS; c++) begin
      if (channels[c]) begin
        u_host.mark_reset(c, reset_index[c], reset_width[c], close_open);
        u_host.error_window[c] = 1'b1;
      end
    end
  endtask

  task automatic pulse_rst_n(input real fall_at, input real low_ns);
    mark_reset(8'hFF, 1'b0);
    wait_until(fall_at);
    rst_n = 1'b0;
    reset_pulses++;
    wait_until(fall_at + low_ns);
    rst_n = 1'b1;
  endtask

  // First access after rst_n: a write at the earliest time the SPI guard allows
  task automatic first_write_after_reset(input logic [6:0] address, input logic [7:0] value);
    read_buffer[0] = value;
    reg_write_burst(address, 1, $realtime + SPI_RESET_GUARD_NS + 1.0);
  endtask

  // A write that ends at fe phase `phase` clk periods after a rising fe_clk edge
  function automatic real fe_phase_time(input real not_before, input int phase);
    longint cycle;
    cycle = u_fe.next_rise_cycle(not_before);
    return u_fe.rise_time(cycle) + phase * clk_period + random_ns(clk_period);
  endfunction

  task automatic close_error_windows();
    for (int c = 0; c < CHANNELS; c++) begin
      if (!u_host.in_chunk || u_host.chunk_channel != c) begin
        u_host.error_window[c] = 1'b0;
      end
    end
  endtask

  // A chunk still being sent when a restart takes effect must end with its
  // next byte; the check is armed at the latest time the write may act.
  bit         cut_armed;
  real        cut_time;
  logic [7:0] cut_channels;

  initial begin : cut_scheduler
    cut_armed    = 1'b0;
    cut_time     = 0.0;
    cut_channels = 8'h00;
    forever begin
      wait (cut_armed);
      wait_until(cut_time);
      cut_armed = 1'b0;
      if (u_host.in_chunk && cut_channels[u_host.chunk_channel]) begin
        u_host.expect_cut(u_host.chunk_channel);
      end
    end
  end

  task automatic arm_cut(input logic [7:0] channels, input real last_rise);
    cut_channels = channels;
    cut_time     = last_rise + WRITE_EFFECT_CLKS * clk_period;
    cut_armed    = 1'b1;
  endtask

  // The host is slowed until a chunk of one of the channels has begun and
  // then stalled, so that a restart lands inside the chunk.
  task automatic stall_host_in_chunk(input logic [7:0] channels);
    real deadline;
    u_host.ready_percent = 5;
    deadline = $realtime + 500000.0;
    while (!(u_host.in_chunk && channels[u_host.chunk_channel]) && $realtime < deadline) begin
      @(posedge host_clk);
    end
    u_host.stall = 1'b1;
  endtask

  function automatic real next_last_rise(input int bytes);
    return u_spi.earliest_start() + u_spi.byte_rise_offset(bytes - 1);
  endfunction

  // --------------------------------------------------------------------------
  // Channel states
  // --------------------------------------------------------------------------
  task automatic check_states(input bit restarts_allowed);
    logic [7:0] state;
    int         frames_before [0:CHANNELS-1];
    for (int c = 0; c < CHANNELS; c++) begin
      frames_before[c] = u_host.sof_count[c];
    end
    reg_read_burst(REG_CH_STATE, CHANNELS);
    for (int c = 0; c < CHANNELS; c++) begin
      state = read_buffer[c];
      if (state[7:5] != 3'd0) begin
        fail($sformatf("CH_STATE[%0d] = 0x%02h has reserved bits set", c, state));
      end
      if (state[4] && !restarts_allowed) begin
        fail($sformatf("CH_STATE[%0d] shows a restart that was never requested", c));
      end
      if (state[1:0] >= 2) begin
        seen_receiving[c] = 1'b1;
      end
      if (!enabled[c] && state[1:0] == 2'd1) begin
        fail($sformatf("CH_STATE[%0d] searching while the channel is disabled", c));
      end
      if (enabled[c] && state[1:0] == 2'd0 && !state[4]) begin
        fail($sformatf("CH_STATE[%0d] idle while the channel is enabled", c));
      end
      if (channel_mcs[c] >= 0 && (state[1:0] == 2'd3 || frames_before[c] > 0)
          && state[3:2] != 2'(channel_mcs[c])) begin
        fail($sformatf("CH_STATE[%0d] = 0x%02h shows MCS%0d, the case is MCS%0d", c, state,
                       state[3:2], channel_mcs[c]));
      end
    end
  endtask

  // Sample of each channel in the case files now on the bus
  function automatic int case_sample();
    return int'(($realtime - u_fe.rise_time(u_fe.stream_first_cycle)) / u_fe.period_ns) / CHANNELS;
  endfunction

  // --------------------------------------------------------------------------
  // Waiting for traffic
  // --------------------------------------------------------------------------
  function automatic bit all_concluded();
    int f;
    for (int c = 0; c < CHANNELS; c++) begin
      if (u_host.frame_open[c]) begin
        return 1'b0;
      end
      for (int k = u_host.next_index[c]; k < u_host.channel_total[c]; k++) begin
        f = u_host.channel_frame[c][k];
        if (!u_host.may_skip[f]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic int total_sof();
    int count;
    count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      count += u_host.sof_count[c];
    end
    return count;
  endfunction

  task automatic wait_for_traffic(input real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (total_sof() == 0 && $realtime < deadline) begin
      #1000.0;
    end
    if (total_sof() == 0) begin
      fail("no frame reached the host");
    end
  endtask

  // Mid-traffic: a random time after traffic starts, at a byte of a chunk
  task automatic wait_mid_traffic();
    real deadline;
    wait_for_traffic(4.0e6);
    #(random_ns(150000.0));
    deadline = $realtime + 200000.0;
    while (!u_host.in_chunk && $realtime < deadline) begin
      @(posedge clk);
    end
    repeat (int'(next_random() % 12)) @(posedge clk);
    #(random_ns(clk_period));
  endtask

  // CTRL.DEPTH is switched once, at a case sample that the case keeps clear
  // of every LTF, so frames begun before it finish at depth 1 and frames
  // whose LTF follows it are received at depth SF.
  task automatic switch_depth();
    depth = 1'b1;
    reg_write(REG_CTRL, 8'(depth) << CTRL_DEPTH);
    $display("CTRL.DEPTH set to 1 at case sample %0d", case_sample());
    expect_reg(REG_CTRL, 8'(depth) << CTRL_DEPTH, "CTRL after the depth switch");
  endtask

  // A restart while the host holds an open frame of the channel and no chunk
  // of it is under way must end that frame with a chunk of its own that
  // carries host_error.
  task automatic restart_between_chunks(input int channel);
    int         f;
    real        deadline;
    logic [7:0] value;
    gap_restart_done = 1'b1;
    f = u_host.channel_frame_at(channel, u_host.next_index[channel]);
    u_host.may_skip[f]  = 1'b1;
    u_host.may_error[f] = 1'b1;
    u_host.mark_must_fail(channel, u_host.next_index[channel]);
    u_host.error_window[channel] = 1'b1;
    $display("restarting channel %0d between chunks of frame %0d at case sample %0d", channel,
             u_host.next_index[channel], case_sample());
    arm_cut(8'h01 << channel, next_last_rise(2));
    reg_write(REG_CH_RESTART, 8'h01 << channel);
    deadline = $realtime + 200000.0;
    value    = 8'hFF;
    while (value != 8'h00 && $realtime < deadline) begin
      reg_read(REG_CH_RESTART, value);
    end
    if (value != 8'h00) begin
      fail($sformatf("CH_RESTART reads 0x%02h 200 us after the restart", value));
    end
    deadline = $realtime + 100000.0;
    while (u_host.outcome[f] == OUTCOME_PENDING && $realtime < deadline) begin
      #1000.0;
    end
    if (u_host.outcome[f] != OUTCOME_ERROR || u_host.frame_open[channel]) begin
      fail($sformatf("channel %0d frame open at the host was not ended with host_error after its restart",
                     channel));
    end
    u_host.error_window[channel] = 1'b0;
  endtask

  task automatic run_to_end();
    real deadline;
    real end_of_stream;
    int  polls;
    polls = 0;
    while (!u_fe.finished && !all_concluded()) begin
      #20000.0;
      polls++;
      if (!depth && depth_switch > 0 && u_fe.streaming && case_sample() >= depth_switch) begin
        switch_depth();
      end
      if (gap_restart >= 0 && !gap_restart_done && u_host.frame_open[gap_restart]
          && !(u_host.in_chunk && u_host.chunk_channel == gap_restart)) begin
        restart_between_chunks(gap_restart);
      end
      if (poll_states && polls % 10 == 0) begin
        check_states(1'b0);
      end
    end
    end_of_stream = u_fe.finished ? u_fe.stream_end_time() : $realtime;
    deadline      = end_of_stream + drain_limit_ns;
    while (!all_concluded() && $realtime < deadline) begin
      #10000.0;
    end
    if (!all_concluded()) begin
      fail($sformatf("frames missing %0.0f us after the case ended:%s", drain_limit_ns / 1000.0,
                     u_host.missing_frames()));
    end
    if (gap_restart >= 0 && !gap_restart_done) begin
      fail($sformatf("channel %0d never held an open frame between chunks", gap_restart));
    end
    #20000.0;
    u_host.close_run();
  endtask

  // --------------------------------------------------------------------------
  // Sample backlog
  // --------------------------------------------------------------------------
  // In the backlog run clk first runs at a 100 ns period until the sample
  // FIFO has overflowed, in the STF of the frames of OVERFLOW_CHANNELS. The
  // FIFO then holds samples whose neighbours were dropped, two of one
  // channel possibly in a row, and those frames may be lost. Later, and in
  // the workload run, clk runs at 100 ns for BACKLOG_PERIODS fe_clk periods
  // at a time, which leaves a backlog in the FIFO and in acquisition's
  // queue without an overflow. No sample is lost then, so every other frame
  // must still arrive intact.
  task automatic wait_case_sample(input int sample);
    while (case_sample() < sample) begin
      #1000.0;
    end
  endtask

  task automatic overflow_in_stf();
    logic [7:0] value;
    int         f;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < u_host.channel_total[c] && OVERFLOW_CHANNELS[c]; k++) begin
        f = u_host.channel_frame[c][k];
        u_host.may_skip[f]  = 1'b1;
        u_host.may_error[f] = 1'b1;
      end
    end
    wait (u_fe.streaming);
    wait_case_sample(OVERFLOW_SAMPLE);
    @(posedge clk);
    $display("clk slowed at %0.3f us for %0d fe_clk periods, case sample %0d",
             $realtime / 1000.0, OVERFLOW_PERIODS, case_sample());
    slow_half_ns = 50.0;
    #(OVERFLOW_PERIODS * u_fe.period_ns);
    @(posedge clk);
    slow_half_ns = 0.0;
    #10000.0;
    reg_read(REG_ERR_STATUS, value);
    if (!value[ERR_FIFO_OVERFLOW]) begin
      fail($sformatf("ERR_STATUS reads 0x%02h after clk ran at 100 ns for %0d fe_clk periods",
                     value, OVERFLOW_PERIODS));
    end
    reg_write(REG_ERR_STATUS, 8'h01 << ERR_FIFO_OVERFLOW);
  endtask

  // Runs beside run_to_end, so it leaves SPI alone. A FIFO overflow here
  // shows in the final ERR_STATUS check.
  task automatic slow_clock_backlogs();
    real start;
    if (backlog_at.size() == 0) begin
      return;
    end
    wait (u_fe.streaming);
    foreach (backlog_at[k]) begin
      wait_case_sample(backlog_at[k]);
      start = u_fe.rise_time(u_fe.next_rise_cycle($realtime + 100.0)) + 10.0;
      wait_until(start);
      $display("clk slowed at %0.3f us for %0.1f fe_clk periods, case sample %0d",
               $realtime / 1000.0, BACKLOG_PERIODS, case_sample());
      slow_half_ns = 50.0;
      wait_until(start + BACKLOG_PERIODS * u_fe.period_ns);
      slow_half_ns = 0.0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Final register checks
  // --------------------------------------------------------------------------
  task automatic check_counters(input bit exact_frames);
    int intact;
    int skipped;
    skipped = 0;
    reg_read_burst(REG_FRAMES, CHANNELS + 1);
    for (int c = 0; c < CHANNELS; c++) begin
      intact = u_host.intact_count[c];
      skipped += u_host.skipped_count[c];
      if (exact_frames && read_buffer[c] != 8'(intact)) begin
        fail($sformatf("FRAMES[%0d] reads %0d, %0d frames were delivered intact", c,
                       read_buffer[c], intact));
      end
    end
    // frames that lost samples in a FIFO overflow are not dropped whole
    if (overflow_first) begin
      skipped = 0;
    end
    if (exact_frames && read_buffer[CHANNELS] != 8'(skipped)) begin
      fail($sformatf("DROPS reads %0d, %0d frames were dropped", read_buffer[CHANNELS],
                     skipped));
    end
  endtask

  task automatic check_errors(input logic [7:0] must_be_clear);
    logic [7:0] value;
    reg_read(REG_ERR_STATUS, value);
    $display("ERR_STATUS 0x%02h", value);
    if ((value & must_be_clear) != 8'h00) begin
      fail($sformatf("ERR_STATUS reads 0x%02h", value));
    end
  endtask

  // Every channel that closed a frame, intact or in error, has its
  // IRQ_STATUS bit, irq follows the masks, and writing ones clears the bits
  task automatic check_interrupts();
    logic [7:0] value;
    logic [7:0] closed;
    closed = 8'h00;
    for (int c = 0; c < CHANNELS; c++) begin
      closed[c] = u_host.intact_count[c] + u_host.error_count[c] > 0;
    end
    reg_read(REG_IRQ_STATUS, value);
    if ((value & closed) != closed) begin
      fail($sformatf("IRQ_STATUS reads 0x%02h, channels 0x%02h closed frames", value, closed));
    end
    if (value != 8'h00 && irq !== 1'b1) begin
      fail("irq low with IRQ_STATUS set and IRQ_MASK all ones");
    end

    // each set bit raises irq through its own mask bit alone
    reg_write(REG_ERR_MASK, 8'h00);
    for (int c = 0; c < CHANNELS; c++) begin
      if (value[c]) begin
        reg_write(REG_IRQ_MASK, 8'h01 << c);
        expect_irq_after_write(1'b1, $sformatf("setting IRQ_MASK to bit %0d alone", c));
      end
    end
    reg_write(REG_IRQ_MASK, ~value);
    expect_irq_after_write(1'b0, "masking every set IRQ_STATUS bit");
    read_buffer[0] = 8'hFF;
    read_buffer[1] = 8'hFF;
    read_buffer[2] = 8'hFF;
    reg_write_burst(REG_IRQ_STATUS, 3, 0.0);
    reg_write(REG_ERR_STATUS, 8'hFF);
    expect_irq_after_write(1'b0, "clearing IRQ_STATUS and ERR_STATUS");
    expect_reg(REG_IRQ_STATUS, 8'h00, "IRQ_STATUS after writing ones");
    expect_reg(REG_ERR_STATUS, 8'h00, "ERR_STATUS after writing ones");
  endtask

  // FRAMES and DROPS are left out after a reset, which clears them
  task automatic final_checks(input bit counters, input logic [7:0] must_be_clear);
    check_states(1'b0);
    check_counters(counters);
    check_errors(must_be_clear);
    check_interrupts();
  endtask

  // --------------------------------------------------------------------------
  // Register test: reset values, access types, irq timing
  // --------------------------------------------------------------------------
  function automatic logic [7:0] reset_value(input int address);
    case (address)
      REG_ID:         return ID_VALUE;
      REG_STF_THRESH: return stf_reset_value;
      default:        return 8'h00;
    endcase
  endfunction

  task automatic check_reset_values(input logic [7:0] written_address, input logic [7:0] written,
                                    input logic [7:0] live, input string what);
    logic [7:0] expected;
    reg_read_burst(7'h00, 33);
    stf_reset_value = read_buffer[REG_STF_THRESH];
    for (int a = 0; a <= 32; a++) begin
      expected = (a == int'(written_address)) ? written : reset_value(a);
      // The front end and the channels may still be in reset, which shows
      // as FE_BUSY, CH_RESTART and the CH_STATE restart bit at 1
      if (a == REG_STATUS) begin
        read_buffer[a][0] = 1'b0;
      end
      if (a == REG_CH_RESTART) begin
        read_buffer[a] = 8'h00;
      end
      if (a >= REG_CH_STATE && a < REG_CH_STATE + CHANNELS) begin
        if (live[a - REG_CH_STATE]) begin
          continue;
        end
        read_buffer[a][4] = 1'b0;
      end
      if (read_buffer[a] !== expected) begin
        fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h", what, a,
                       read_buffer[a], expected));
      end
    end
    wait_released(what);
  endtask

  // After rst_n the front end and every channel leave reset once fe_clk
  // runs. The 10 us limit is the testbench's own.
  task automatic wait_released(input string what);
    logic [7:0] busy;
    logic [7:0] restarts;
    real        deadline;
    deadline = $realtime + 10000.0;
    busy     = 8'h01;
    restarts = 8'hFF;
    while ((busy[0] || restarts != 8'h00) && $realtime < deadline) begin
      reg_read(REG_STATUS, busy);
      reg_read(REG_CH_RESTART, restarts);
    end
    if (busy[0] || restarts != 8'h00) begin
      fail($sformatf("%s: STATUS 0x%02h and CH_RESTART 0x%02h 10 us after rst_n", what, busy,
                     restarts));
    end
    reg_read_burst(REG_CH_STATE, CHANNELS);
    for (int c = 0; c < CHANNELS; c++) begin
      if (read_buffer[c][4]) begin
        fail($sformatf("%s: CH_STATE[%0d] reads 0x%02h with CH_RESTART clear", what, c,
                       read_buffer[c]));
      end
    end
  endtask

  // With fe_clk stopped since before rst_n rose, the front end and the
  // channels stay in reset. fe_clk runs for at least one period inside the
  // reset, so that its registers are cleared in a two-state simulation.
  task automatic check_fe_clock_stopped();
    logic [7:0] status;
    logic [7:0] restarts;
    string      states;
    bit         wrong;
    #10000.0;
    reg_read(REG_STATUS, status);
    reg_read(REG_CH_RESTART, restarts);
    reg_read_burst(REG_CH_STATE, CHANNELS);
    wrong  = status !== 8'h01 || restarts !== 8'hFF;
    states = "";
    for (int c = 0; c < CHANNELS; c++) begin
      wrong  = wrong || read_buffer[c] !== 8'h10;
      states = {states, $sformatf(" %02h", read_buffer[c])};
    end
    $display("fe_clk stopped: STATUS %02h, CH_RESTART %02h, CH_STATE%s", status, restarts,
             states);
    if (wrong) begin
      fail($sformatf("with fe_clk stopped after rst_n, STATUS 0x%02h, CH_RESTART 0x%02h and CH_STATE%s read, expected 01, FF and 10",
                     status, restarts, states));
    end
  endtask

  task automatic check_read_write(input logic [6:0] address, input logic [7:0] mask);
    logic [7:0] patterns [0:3];
    patterns[0] = 8'hFF;
    patterns[1] = 8'h00;
    patterns[2] = 8'hA5;
    patterns[3] = 8'h5A;
    for (int p = 0; p < 4; p++) begin
      reg_write(address, patterns[p]);
      expect_reg(address, patterns[p] & mask, "read-write register");
    end
  endtask

  task automatic check_read_only(input logic [6:0] address, input int count);
    logic [7:0] original [0:63];
    reg_read_burst(address, count);
    for (int i = 0; i < count; i++) begin
      original[i] = read_buffer[i];
    end
    for (int i = 0; i < count; i++) begin
      read_buffer[i] = ~original[i];
    end
    reg_write_burst(address, count, 0.0);
    reg_read_burst(address, count);
    for (int i = 0; i < count; i++) begin
      if (read_buffer[i] !== original[i]) begin
        fail($sformatf("read-only register 0x%02h changed from 0x%02h to 0x%02h on a write",
                       address + i, original[i], read_buffer[i]));
      end
    end
  endtask

  // A framing error: fe_frame high in a period whose tag is not 0
  function automatic longint framing_cycle(input real not_before);
    longint cycle;
    cycle = u_fe.next_rise_cycle(not_before);
    if (cycle % 8 == 0) begin
      cycle++;
    end
    return cycle;
  endfunction

  task automatic inject_framing_error();
    u_fe.inject_cycle = framing_cycle($realtime + 200.0);
    wait_until(u_fe.rise_time(u_fe.inject_cycle + 4));
  endtask

  // An event that sets ERR_STATUS.FE_FRAMING at a given offset from the
  // last rising edge of a write that clears it. Events at least two fe_clk
  // periods ahead must be cleared, and events after the write's effect
  // must survive; between those the outcome is free and is printed.
  task automatic clear_against_event(input real offset);
    longint     cycle;
    real        capture;
    real        last_rise;
    logic [7:0] value;
    inject_framing_error();
    cycle     = framing_cycle($realtime + u_spi.byte_rise_offset(1) + 3000.0);
    capture   = u_fe.rise_time(cycle) + u_fe.period_ns / 2.0;
    last_rise = capture - offset;
    u_fe.inject_cycle = cycle;
    reg_write_ending(REG_ERR_STATUS, 8'h01 << ERR_FE_FRAMING, last_rise);
    wait_until(capture + 2000.0);
    reg_read(REG_ERR_STATUS, value);
    $display("W1C against event at %0.1f ns: FE_FRAMING %0d", offset, value[ERR_FE_FRAMING]);
    if (offset <= -2.0 * u_fe.period_ns && value[ERR_FE_FRAMING]) begin
      fail($sformatf("FE_FRAMING event %0.1f ns before its clear survived it", -offset));
    end
    if (offset >= WRITE_EFFECT_CLKS * clk_period && !value[ERR_FE_FRAMING]) begin
      fail($sformatf("FE_FRAMING event %0.1f ns after its clear was lost", offset));
    end
    reg_write(REG_ERR_STATUS, 8'hFF);
  endtask

  // Clears of FE_FRAMING against an event in almost every fe_clk period,
  // at 26 half-clk steps across one period. At the step where an event
  // meets the clearing cycle the bit must stay set, so irq must stay high
  // through at least one clear.
  bit irq_watch;
  bit irq_dropped;

  initial begin
    irq_watch   = 1'b0;
    irq_dropped = 1'b0;
  end

  always @(posedge clk) begin
    if (irq_watch && irq !== 1'b1) begin
      irq_dropped = 1'b1;
    end
  end

  task automatic clear_against_stream();
    longint cycle;
    real    last_rise;
    int     held;
    held = 0;
    reg_write(REG_ERR_MASK, 8'h01 << ERR_FE_FRAMING);
    u_fe.inject_all = 1'b1;
    #3000.0;
    for (int step = 0; step < 26; step++) begin
      cycle = u_fe.next_rise_cycle(next_last_rise(2) + 100.0);
      while (cycle % 8 != 2) begin
        cycle++;
      end
      last_rise = u_fe.rise_time(cycle) + step * clk_period / 2.0;
      if (irq !== 1'b1) begin
        fail("irq low under a stream of unmasked FE_FRAMING events");
      end
      fork
        reg_write_ending(REG_ERR_STATUS, 8'h01 << ERR_FE_FRAMING, last_rise);
        begin
          wait_until(last_rise);
          irq_dropped = 1'b0;
          irq_watch   = 1'b1;
          wait_until(last_rise + 30 * clk_period);
          irq_watch = 1'b0;
        end
      join
      if (!irq_dropped) begin
        held++;
      end
    end
    u_fe.inject_all = 1'b0;
    $display("clears against an event stream: irq held through %0d of 26", held);
    if (held == 0) begin
      fail("every clear of FE_FRAMING dropped irq, so an event in the clearing cycle was lost");
    end
    #2000.0;
    reg_write(REG_ERR_STATUS, 8'hFF);
    reg_write(REG_ERR_MASK, 8'h00);
  endtask

  // With clk slowed to a 100 ns period for 40 fe_clk periods the core
  // cannot keep up and the front end overfills the sample FIFO. No channel
  // is enabled here. Every sample but channel 0's carries a framing error
  // meanwhile, so that the samples left side by side by the overflow are
  // dropped rather than passed on to acquisition. The backlog run passes
  // them on.
  task automatic fifo_overflow_test();
    logic [7:0] value;
    logic [7:0] overflow;
    overflow = 8'h01 << ERR_FIFO_OVERFLOW;
    reg_write(REG_ERR_MASK, overflow);
    expect_reg(REG_ERR_STATUS, 8'h00, "ERR_STATUS before the FIFO overflow");
    if (irq !== 1'b0) begin
      fail("irq high before the FIFO overflow");
    end
    u_fe.inject_all = 1'b1;
    #(2.0 * u_fe.period_ns);
    @(posedge clk);
    slow_half_ns = 50.0;
    #(40.0 * u_fe.period_ns);
    @(posedge clk);
    slow_half_ns = 0.0;
    #2000.0;
    u_fe.inject_all = 1'b0;
    #1000.0;
    reg_read(REG_ERR_STATUS, value);
    $display("ERR_STATUS 0x%02h after clk ran at 100 ns for 40 fe_clk periods", value);
    if ((value & ~(8'h01 << ERR_FE_FRAMING)) !== overflow) begin
      fail($sformatf("ERR_STATUS reads 0x%02h after a FIFO overflow", value));
    end
    if (irq !== 1'b1) begin
      fail("irq low with FIFO_OVERFLOW set and unmasked");
    end
    reg_write(REG_ERR_STATUS, overflow);
    expect_irq_after_write(1'b0, "clearing FIFO_OVERFLOW");
    reg_write(REG_ERR_STATUS, 8'hFF);
    expect_reg(REG_ERR_STATUS, 8'h00, "ERR_STATUS after clearing FIFO_OVERFLOW");
    reg_write(REG_ERR_MASK, 8'h00);
  endtask

  // FE_FRAMING is set by every period with fe_frame high and a tag other
  // than 0, and a sample that finds the FIFO full may be lost unseen. Here
  // the framing errors sit only in samples 3 to 5 after clk slows, which
  // still find room in the eight-entry FIFO, because at most two entries
  // wait when clk slows and the core pops at most one in eight cycles.
  // The overflow that follows must not lose them.
  task automatic framing_before_overflow();
    longint     first;
    logic [7:0] value;
    logic [7:0] expected;
    expected = 8'h01 << ERR_FIFO_OVERFLOW | 8'h01 << ERR_FE_FRAMING;
    expect_reg(REG_ERR_STATUS, 8'h00, "ERR_STATUS before the framing errors");
    first = u_fe.next_rise_cycle($realtime + 500.0);
    if ((first + 1) % 8 == 0) begin
      first++;
    end
    u_fe.inject_count = 3;
    u_fe.inject_cycle = first + 1;
    wait_until(u_fe.rise_time(first) - 2.0 * clk_period);
    slow_half_ns = 50.0;
    wait_until(u_fe.rise_time(first + FRAMING_SLOW_PERIODS));
    @(posedge clk);
    slow_half_ns = 0.0;
    u_fe.inject_count = 1;
    #2000.0;
    reg_read(REG_ERR_STATUS, value);
    $display("ERR_STATUS 0x%02h after framing errors ahead of a FIFO overflow", value);
    if ((value & expected) !== expected) begin
      fail($sformatf("ERR_STATUS reads 0x%02h after framing errors in samples that the FIFO took before it overflowed, expected 0x%02h",
                     value, expected));
    end
    reg_write(REG_ERR_STATUS, 8'hFF);
    expect_reg(REG_ERR_STATUS, 8'h00, "ERR_STATUS after clearing FE_FRAMING and FIFO_OVERFLOW");
  endtask

  // --------------------------------------------------------------------------
  // Framing errors in samples that find the FIFO full
  // --------------------------------------------------------------------------
  // fe_clk pauses until the sample FIFO is empty, and clk then stays low
  // from before fe_clk resumes until FULL_STOP_SAMPLES samples later. No
  // sample leaves the FIFO without a clk edge. The sample of the period
  // before the pause joins the FIFO at the first rising edge after it,
  // when its Q half is taken, so sample n after the resume finds n
  // waiting. fe_clk resumes at slot 6, so samples 4 to 10 carry tags
  // other than 0.
  task automatic full_framing_test();
    longint     pause_cycle;
    longint     resume_cycle;
    int         sample;
    int         waiting;
    int         wrong;
    real        resume_after;
    logic [7:0] value;
    logic [7:0] expected;
    wrong = 0;
    expect_reg(REG_ERR_STATUS, 8'h00, "ERR_STATUS before the stopped clk phases");
    for (int phase = 0; phase < FULL_FRAMING_PHASES; phase++) begin
      sample = FULL_FRAMING_FIRST + phase;

      // pause after a period of slot 5 and let the FIFO drain
      pause_cycle = u_fe.next_rise_cycle($realtime + 200.0);
      while (pause_cycle % 8 != 5) begin
        pause_cycle++;
      end
      wait_until(u_fe.rise_time(pause_cycle) + u_fe.period_ns / 4.0);
      u_fe.paused = 1'b1;
      #(FULL_DRAIN_NS);

      // The clock process takes the length of a half period when it
      // starts it, so the long low phase is set up before the falling
      // edge and taken back after it.
      resume_after = 20.0 + random_ns(u_fe.period_ns);
      @(posedge clk);
      slow_half_ns = resume_after + (FULL_STOP_SAMPLES - 0.5) * u_fe.period_ns;
      @(negedge clk);
      slow_half_ns = 0.0;
      u_fe.resume_clock(resume_after);
      resume_cycle = u_fe.cycle;
      if (resume_cycle % 8 != 6) begin
        fail($sformatf("fe_clk resumed at slot %0d, not 6", resume_cycle % 8));
      end
      u_fe.inject_cycle = resume_cycle + sample - 1;
      @(posedge clk);

      // FIFO model: the held sample and every one since the resume wait
      waiting  = sample;
      expected = 8'h01 << ERR_FIFO_OVERFLOW;
      if (waiting < FE_FIFO_DEPTH) begin
        expected |= 8'h01 << ERR_FE_FRAMING;
      end
      #2000.0;
      reg_read(REG_ERR_STATUS, value);
      $display("stopped clk phase %0d: framing error in sample %0d after the resume, %0d waiting (%s): ERR_STATUS 0x%02h, expected 0x%02h",
               phase, sample, waiting, (waiting < FE_FIFO_DEPTH) ? "stored" : "lost", value,
               expected);
      if (value !== expected) begin
        wrong++;
      end
      reg_write(REG_ERR_STATUS, 8'hFF);
      expect_reg(REG_ERR_STATUS, 8'h00, "ERR_STATUS after a stopped clk phase");
    end
    if (wrong > 0) begin
      fail($sformatf("ERR_STATUS differed from the FIFO model after %0d of %0d stopped clk phases",
                     wrong, FULL_FRAMING_PHASES));
    end
  endtask

  // --------------------------------------------------------------------------
  // SPI access at the end of rst_n
  // --------------------------------------------------------------------------
  // rst_n rises 0.5 ns after a clk edge ahead of the first access, where
  // the SPI logic leaves reset latest, and 0.5 ns before one ahead of the
  // early transfers, where it leaves reset earliest.
  task automatic set_clk_period(input real period);
    @(posedge clk);
    slow_half_ns         = (period == clk_period) ? 0.0 : period / 2.0;
    u_host.clk_period_ns = period;
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic reset_at_clk_phase(input real period, input bit after_edge, output real rise);
    rst_n = 1'b0;
    reset_pulses++;
    #(RESET_MIN_NS);
    @(posedge clk);
    #(after_edge ? 0.5 : period - 0.5);
    rst_n = 1'b1;
    rise  = $realtime;
  endtask

  function automatic real larger(input real a, input real b);
    return (a > b) ? a : b;
  endfunction

  task automatic first_access_at_minimum(input real period);
    real rise;
    real guard;
    reset_at_clk_phase(period, 1'b1, rise);
    guard          = larger(SPI_RESET_GUARD_NS, SPI_RESET_GUARD_CLKS * period);
    read_buffer[0] = 8'hA5;
    reg_write_burst(REG_IRQ_MASK, 1, rise + guard);
    $display("clk at %0.1f ns: first write with spi_cs_n falling %0.2f ns after rst_n rose",
             period, u_spi.cs_fall_ns - rise);
    if (u_spi.cs_fall_ns - rise > guard + 0.01) begin
      fail("first write after rst_n started later than the minimum");
    end
    wait_until(u_spi.byte_rise_ns[1] + (WRITE_EFFECT_CLKS + 1) * period);
  endtask

  // A write whose spi_cs_n falls cs_after ns after rst_n rises must be
  // ignored, and a write after the least spi_cs_n high time must act.
  task automatic early_transfer(input real period, input real cs_after);
    real rise;
    real gap;
    real gap_start;
    reset_at_clk_phase(period, 1'b0, rise);
    read_buffer[0] = 8'h5A;
    reg_write_burst(REG_IRQ_MASK, 1, rise + cs_after);
    cs_after       = u_spi.cs_fall_ns - rise;
    gap            = larger(SPI_CS_GAP_NS, SPI_REOPEN_CLKS * period);
    gap_start      = u_spi.cs_rise_ns;
    read_buffer[0] = 8'h2A;
    reg_write_burst(REG_ERR_MASK, 1, gap_start + gap);
    gap            = u_spi.cs_fall_ns - gap_start;
    wait_until(u_spi.byte_rise_ns[1] + (WRITE_EFFECT_CLKS + 1) * period);
    reg_read_burst(REG_IRQ_MASK, 3);
    $display("clk at %0.1f ns: write from %0.2f ns after rst_n rose, then one %0.2f ns after spi_cs_n rose: IRQ_MASK 0x%02h, ERR_MASK 0x%02h",
             period, cs_after, gap, read_buffer[0], read_buffer[2]);
    if (read_buffer[0] !== 8'h00) begin
      fail($sformatf("clk at %0.1f ns: a write whose spi_cs_n fell %0.2f ns after rst_n rose set IRQ_MASK to 0x%02h",
                     period, cs_after, read_buffer[0]));
    end
    if (read_buffer[2] !== 8'h2A) begin
      fail($sformatf("clk at %0.1f ns: ERR_MASK reads 0x%02h after the write that followed an ignored one",
                     period, read_buffer[2]));
    end
  endtask

  task automatic slow_reset_test();
    real periods [0:1];
    periods[0] = SLOW_RESET_PERIOD_NS;
    periods[1] = clk_period;
    foreach (periods[p]) begin
      set_clk_period(periods[p]);
      first_access_at_minimum(periods[p]);
      set_clk_period(clk_period);

      // The core falls behind the front end at 40 ns, so FIFO_OVERFLOW is
      // cleared before the reset values are read.
      #2000.0;
      if (periods[p] > clk_period) begin
        reg_write(REG_ERR_STATUS, 8'h01 << ERR_FIFO_OVERFLOW);
      end
      check_reset_values(REG_IRQ_MASK, 8'hA5, 8'h00,
                         $sformatf("first write after rst_n, clk at %0.1f ns", periods[p]));

      set_clk_period(periods[p]);
      foreach (EARLY_CS_CLKS[k]) begin
        early_transfer(periods[p], EARLY_CS_CLKS[k] * periods[p]);
      end
      early_transfer(periods[p], SPI_IGNORED_CLKS * periods[p] - 0.5);
      set_clk_period(clk_period);
      #2000.0;
      if (periods[p] > clk_period) begin
        reg_write(REG_ERR_STATUS, 8'h01 << ERR_FIFO_OVERFLOW);
      end
      expect_reg(REG_ERR_STATUS, 8'h00, "ERR_STATUS after the early transfers");
    end
  endtask

  task automatic register_test();
    logic [7:0] value;
    real        offsets [0:11];
    real        deadline;

    // reset values, unlisted addresses
    check_reset_values(REG_IRQ_MASK, 8'h5A, 8'h00, "after reset");
    reg_read_burst(7'h21, 95);
    for (int i = 0; i < 95; i++) begin
      if (read_buffer[i] != 8'h00) begin
        fail($sformatf("unlisted address 0x%02h reads 0x%02h", 8'h21 + i, read_buffer[i]));
      end
    end

    // read-write registers
    check_read_write(REG_CH_ENABLE, 8'hFF);
    check_read_write(REG_STF_THRESH, 8'hFF);
    check_read_write(REG_IRQ_MASK, 8'hFF);
    check_read_write(REG_ERR_MASK, 8'h3F);
    reg_write(REG_CTRL, 8'hFE);
    expect_reg(REG_CTRL, 8'h02, "CTRL");
    reg_write(REG_CTRL, 8'h00);
    expect_reg(REG_CTRL, 8'h00, "CTRL");
    reg_write(REG_STF_THRESH, stf_reset_value);
    reg_write(REG_CH_ENABLE, 8'h00);

    // burst write and read
    read_buffer[0] = 8'hC3;
    read_buffer[1] = 8'h00;
    read_buffer[2] = 8'h2A;
    reg_write_burst(REG_IRQ_MASK, 3, 0.0);
    reg_read_burst(REG_IRQ_MASK, 3);
    if (read_buffer[0] != 8'hC3 || read_buffer[1] != 8'h00 || read_buffer[2] != 8'h2A) begin
      fail($sformatf("burst write read back 0x%02h 0x%02h 0x%02h", read_buffer[0],
                     read_buffer[1], read_buffer[2]));
    end

    // read-only and unlisted registers ignore writes
    check_read_only(REG_ID, 1);
    check_read_only(REG_STATUS, 1);
    check_read_only(7'h0A, 6);
    check_read_only(REG_CH_STATE, 17);
    check_read_only(7'h21, 15);
    check_read_only(7'h7F, 1);

    // channel restart of idle channels
    reg_write(REG_CH_RESTART, 8'h00);
    expect_reg(REG_CH_RESTART, 8'h00, "CH_RESTART after writing 0");
    reg_write(REG_CH_RESTART, 8'h81);
    deadline = $realtime + 50000.0;
    value    = 8'hFF;
    while (value != 8'h00 && $realtime < deadline) begin
      reg_read(REG_CH_RESTART, value);
    end
    if (value != 8'h00) begin
      fail($sformatf("CH_RESTART reads 0x%02h 50 us after restarting idle channels", value));
    end
    reg_read_burst(REG_CH_STATE, CHANNELS);
    for (int c = 0; c < CHANNELS; c++) begin
      if (read_buffer[c] != 8'h00) begin
        fail($sformatf("CH_STATE[%0d] reads 0x%02h after an idle restart", c, read_buffer[c]));
      end
    end

    // FE_FRAMING, its mask and irq
    reg_write(REG_IRQ_MASK, 8'h00);
    reg_write(REG_ERR_MASK, 8'h00);
    inject_framing_error();
    expect_reg(REG_ERR_STATUS, 8'h01 << ERR_FE_FRAMING, "ERR_STATUS after a framing error");
    if (irq !== 1'b0) begin
      fail("irq high with every mask clear");
    end
    reg_write(REG_ERR_MASK, 8'h01 << ERR_FE_FRAMING);
    expect_irq_after_write(1'b1, "unmasking FE_FRAMING");
    reg_write(REG_ERR_MASK, 8'h3F ^ (8'h01 << ERR_FE_FRAMING));
    expect_irq_after_write(1'b0, "masking FE_FRAMING");
    reg_write(REG_ERR_MASK, 8'h3F);
    expect_irq_after_write(1'b1, "unmasking every error");
    reg_write(REG_ERR_STATUS, 8'hFF ^ (8'h01 << ERR_FE_FRAMING));
    expect_reg(REG_ERR_STATUS, 8'h01 << ERR_FE_FRAMING, "ERR_STATUS after writing ones elsewhere");
    reg_write(REG_ERR_STATUS, 8'h01 << ERR_FE_FRAMING);
    expect_irq_after_write(1'b0, "clearing FE_FRAMING");
    expect_reg(REG_ERR_STATUS, 8'h00, "ERR_STATUS after clearing FE_FRAMING");
    reg_write(REG_IRQ_STATUS, 8'hFF);
    expect_reg(REG_IRQ_STATUS, 8'h00, "IRQ_STATUS with no frames");

    // clear against event
    offsets[0]  = -4.0 * u_fe.period_ns;
    offsets[1]  = -2.0 * u_fe.period_ns;
    offsets[2]  = -4.0 * clk_period;
    offsets[3]  = -2.0 * clk_period;
    offsets[4]  = -clk_period;
    offsets[5]  = 0.0;
    offsets[6]  = clk_period;
    offsets[7]  = 2.0 * clk_period;
    offsets[8]  = 5.0 * clk_period;
    offsets[9]  = WRITE_EFFECT_CLKS * clk_period;
    offsets[10] = (WRITE_EFFECT_CLKS + 3) * clk_period;
    offsets[11] = 2.0 * u_fe.period_ns;
    for (int i = 0; i < 12; i++) begin
      clear_against_event(offsets[i]);
    end
    clear_against_stream();
    fifo_overflow_test();
    reg_read(REG_STATUS, value);
    if (value != 8'h00) begin
      fail($sformatf("STATUS reads 0x%02h with the front end running", value));
    end
  endtask

  // --------------------------------------------------------------------------
  // Host back-pressure
  // --------------------------------------------------------------------------
  // host_ready is held low from inside the case's longest frame until that
  // channel's ring has overflowed and every frame after a channel's second
  // has been dropped whole. Every channel closes its first frame after the
  // stall has begun, so only its third frame or a later one can find both
  // frame-end records in use, and each of those must. Channels whose frames
  // fit two to a ring lose frames only whole.
  task automatic stall_test();
    int         longest;
    int         channel;
    int         drops_due;
    bit         long_channel [0:CHANNELS-1];
    bit         queued;
    logic [7:0] value;
    real        deadline;
    real        stall_start;
    longest   = 0;
    queued    = 1'b0;
    drops_due = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      long_channel[c] = 1'b0;
    end
    for (int f = 0; f < u_host.frame_total; f++) begin
      if (u_host.frame_length[f] > u_host.frame_length[longest]) begin
        longest = f;
      end
      if (u_host.frame_length[f] > RING_BYTES / 2) begin
        long_channel[u_host.frame_channel[f]] = 1'b1;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < u_host.channel_total[c]; k++) begin
        u_host.may_skip[u_host.channel_frame[c][k]]  = k >= 2;
        u_host.may_error[u_host.channel_frame[c][k]] = long_channel[c];
      end
      if (!long_channel[c] && u_host.channel_total[c] >= 3) begin
        queued = 1'b1;
      end
      if (u_host.channel_total[c] > 2) begin
        drops_due += u_host.channel_total[c] - 2;
      end
    end
    if (!queued) begin
      fail("no channel has three short frames, so FRAME_DROPPED is not exercised");
    end
    if (drops_due < DROPS_NEEDED) begin
      fail($sformatf("%0d frames follow a channel's second, so DROPS bit 4 is not exercised",
                     drops_due));
    end
    channel = u_host.frame_channel[longest];
    if (u_host.frame_length[longest] <= RING_BYTES + CHUNK_BYTES) begin
      fail($sformatf("case %s has no frame longer than a ring", sources[0]));
    end
    deadline = $realtime + 8.0e6;
    while (!(u_host.frame_open[channel]
             && u_host.channel_frame_at(channel, u_host.next_index[channel]) == longest)
           && $realtime < deadline) begin
      #1000.0;
    end
    if ($realtime >= deadline) begin
      fail("the longest frame never started at the host");
    end
    u_host.must_fail[longest] = 1'b1;
    u_host.stall = 1'b1;
    stall_start  = $realtime;
    $display("host stalled at %0.1f us, case sample %0d, in frame %0d (channel %0d, %0d bytes)",
             $realtime / 1000.0, case_sample(), longest, channel, u_host.frame_length[longest]);
    deadline = $realtime + 6.0e6;
    value    = 8'h00;
    while (!(value[ERR_RING_OVERFLOW] && (value[ERR_FRAME_DROPPED] || !queued))
           && $realtime < deadline) begin
      #25000.0;
      reg_read(REG_ERR_STATUS, value);
    end
    if (!value[ERR_RING_OVERFLOW]) begin
      fail("no ring overflowed while the host was stalled");
    end
    if (queued && !value[ERR_FRAME_DROPPED]) begin
      fail("no frame was dropped whole while the host was stalled");
    end
    if (irq !== 1'b1) begin
      fail("irq low with RING_OVERFLOW set and unmasked");
    end

    // stall kept until every due drop
    value = 8'h00;
    while (value != 8'(drops_due) && !u_fe.finished) begin
      #25000.0;
      reg_read(REG_DROPS, value);
    end
    if (value != 8'(drops_due)) begin
      fail($sformatf("DROPS reads %0d at the end of the stream, %0d frames were due to be dropped",
                     value, drops_due));
    end
    #20000.0;
    u_host.stall = 1'b0;
    $display("host released after %0.1f us, case sample %0d", ($realtime - stall_start) / 1000.0,
             case_sample());
    run_to_end();
    if (u_host.outcome[longest] != OUTCOME_ERROR) begin
      fail("the frame stalled past its ring did not end in error");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 2; k < u_host.channel_total[c]; k++) begin
        if (u_host.outcome[u_host.channel_frame[c][k]] != OUTCOME_SKIPPED) begin
          fail($sformatf("channel %0d frame %0d was not dropped, though two frame ends were held",
                         c, k));
        end
      end
    end
    check_counters(1'b1);
    check_errors(8'h01 << ERR_FIFO_OVERFLOW | 8'h01 << ERR_OVERRUN);
    check_states(1'b0);
    check_interrupts();

    // framing errors ahead of an overflow, after the frames, with no search
    reg_write(REG_CH_ENABLE, 8'h00);
    framing_before_overflow();
  endtask

  // --------------------------------------------------------------------------
  // Resets, each alone and then together
  // --------------------------------------------------------------------------
  task automatic resets_test();
    real        fall;
    real        last_rise;
    logic [7:0] value;
    logic [7:0] control;
    control = 8'(depth) << CTRL_DEPTH;

    // one channel restarted in the middle of a frame
    restart_test();
    wait_restarted();

    // rst_n mid-traffic at its minimum length, with a byte offered and held
    // by the host, at a random time in a low phase of host_clk; the sweep
    // below covers the high phases
    wait_mid_traffic();
    read_reset_widths();
    reg_write(REG_STF_THRESH, stf_reset_value ^ 8'h01);
    reg_write(REG_IRQ_MASK, 8'hA5);
    stall_host_in_chunk(8'hFF);
    wait (host_valid === 1'b1);
    @(negedge host_clk);
    #(random_ns(2.0 * clk_period - 0.5));
    pulse_rst_n($realtime, RESET_MIN_NS);
    u_host.stall         = 1'b0;
    u_host.ready_percent = 80;
    first_write_after_reset(REG_CH_ENABLE, enabled);
    check_reset_values(REG_CH_ENABLE, enabled, enabled, "after rst_n in traffic");
    configure_chip();

    // scan_en raised in traffic, then rst_n
    scan_in_functional_use();

    // a transfer that starts before the reset and ends inside it
    read_buffer[0] = 8'hFF;
    read_buffer[1] = 8'h00;
    read_buffer[2] = 8'h3F;
    fall = u_spi.earliest_start() + u_spi.cs_setup_ns + 12.5 * u_spi.period_ns;
    mark_reset(8'hFF, 1'b0);
    fork
      reg_write_burst(REG_IRQ_MASK, 3, 0.0);
      begin
        wait_until(fall);
        rst_n = 1'b0;
        reset_pulses++;
      end
    join
    wait_until(u_spi.cs_rise_ns + SPI_RESET_GUARD_NS + 1.0);
    rst_n = 1'b1;
    first_write_after_reset(REG_CH_ENABLE, enabled);
    expect_reg(REG_IRQ_MASK, 8'h00, "IRQ_MASK after a write cut by rst_n");
    expect_reg(REG_ERR_MASK, 8'h00, "ERR_MASK after a write cut by rst_n");

    // a transfer wholly inside the reset
    mark_reset(8'hFF, 1'b0);
    rst_n = 1'b0;
    reset_pulses++;
    #(50.0);
    read_buffer[0] = 8'hFF;
    reg_write_burst(REG_IRQ_MASK, 1, 0.0);
    wait_until(u_spi.cs_rise_ns + SPI_RESET_GUARD_NS + 1.0);
    rst_n = 1'b1;
    first_write_after_reset(REG_CH_ENABLE, enabled);
    expect_reg(REG_IRQ_MASK, 8'h00, "IRQ_MASK after a write inside rst_n");

    // rst_n k clk periods after a write and after a rising fe_clk edge
    // Every other pulse follows one more write, so that a write request
    // held across the reset is seen at either handshake parity.
    for (int k = 0; k <= 12; k++) begin
      if (k % 2 == 1) begin
        reg_write(REG_ERR_MASK, 8'h00);
      end
      last_rise = fe_phase_time(next_last_rise(2), 0);
      fall      = last_rise + k * clk_period;
      mark_reset(8'hFF, 1'b0);
      fork
        reg_write_ending(REG_IRQ_MASK, 8'hFF, last_rise);
        begin
          wait_until(fall);
          rst_n = 1'b0;
          reset_pulses++;
          wait_until(fall + RESET_MIN_NS);
        end
      join
      wait_until(u_spi.cs_rise_ns + SPI_RESET_GUARD_NS + 1.0);
      rst_n = 1'b1;
      first_write_after_reset(REG_CH_ENABLE, enabled);
      reg_read(REG_IRQ_MASK, value);
      if (value != 8'h00) begin
        fail($sformatf("IRQ_MASK reads 0x%02h after rst_n %0d clk periods behind its write",
                       value, k));
      end
    end
    configure_chip();

    // front-end reset alone, with FE_BUSY read inside it
    mark_reset(8'hFF, 1'b1);
    arm_cut(8'hFF, next_last_rise(2));
    reg_write(REG_CTRL, control | 8'h01);
    reg_read(REG_STATUS, value);
    if (!value[0]) begin
      fail("STATUS.FE_BUSY reads 0 while CTRL.FE_RESET is 1");
    end
    reg_write(REG_CTRL, control);
    wait_fe_idle("the first front-end reset");

    // minimum-length front-end resets at every clk phase of the fe_clk period
    for (int k = 0; k <= 12; k++) begin
      fe_reset_pulse(k);
    end
    wait_fe_idle("the last front-end reset");
    expect_reg(REG_CTRL, control, "CTRL after the front-end resets");

    // front-end reset, every channel restart and rst_n together
    #(random_ns(20000.0));
    mark_reset(8'hFF, 1'b1);
    read_buffer[0] = (8'(depth) << CTRL_DEPTH) | 8'h01;
    read_buffer[1] = enabled;
    read_buffer[2] = 8'hFF;
    last_rise = next_last_rise(4);
    arm_cut(8'hFF, last_rise);
    fall      = last_rise + (next_random() % 13) * clk_period + random_ns(clk_period);
    fork
      reg_write_burst(REG_CTRL, 3, 0.0);
      begin
        wait_until(fall);
        rst_n = 1'b0;
        reset_pulses++;
        #(RESET_MIN_NS);
      end
    join
    wait_until(u_spi.cs_rise_ns + SPI_RESET_GUARD_NS + 1.0);
    rst_n = 1'b1;
    read_buffer[0] = 8'(depth) << CTRL_DEPTH;
    read_buffer[1] = enabled;
    reg_write_burst(REG_CTRL, 2, $realtime + SPI_RESET_GUARD_NS + 1.0);
    wait_released("rst_n with every reset");
    $display("resets done at %0.1f us, case sample %0d", $realtime / 1000.0, case_sample());
    for (int c = 0; c < CHANNELS; c++) begin
      intact_before_end[c] = u_host.intact_count[c];
    end
    configure_chip();
    #20000.0;
    close_error_windows();

    // frames that the resets may have cut can still arrive, so the case is
    // played to its end
    wait (u_fe.finished);
    run_to_end();
    check_errors(8'h01 << ERR_FIFO_OVERFLOW | 8'h01 << ERR_FE_FRAMING | 8'h01 << ERR_OVERRUN
                 | 8'h01 << ERR_RING_OVERFLOW);
    check_after_resets();
  endtask

  // --------------------------------------------------------------------------
  // scan_en in functional use
  // --------------------------------------------------------------------------
  // With scan_en high every clock edge shifts the chains of the final
  // netlist, so the chip's state and its outputs are undefined until rst_n
  // has acted. The host port is not judged from the rise of scan_en until
  // rst_n has risen again, and every frame in flight may be lost. fe_clk
  // stops first and the sample FIFO drains, because the RTL's assertions
  // in acquisition stay armed in shift and would judge samples taken then.
  task automatic scan_in_functional_use();
    mark_reset(8'hFF, 1'b0);
    u_fe.paused = 1'b1;
    #(SCAN_DRAIN_NS);
    u_host.monitoring = 1'b0;
    u_host.seen_reset = 1'b0;
    u_host.abandon_all();
    @(negedge clk);
    #(random_ns(clk_period));
    scan_en = 1'b1;
    #(SCAN_PULSE_CLKS * clk_period);
    scan_en = 1'b0;
    #(random_ns(clk_period));
    rst_n = 1'b0;
    reset_pulses++;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    u_fe.resume_clock(random_ns(fe_period));
    first_write_after_reset(REG_CH_ENABLE, enabled);
    check_reset_values(REG_CH_ENABLE, enabled, enabled, "after scan_en in functional use");
    configure_chip();
  endtask

  // --------------------------------------------------------------------------
  // Front-end reset pulses
  // --------------------------------------------------------------------------
  task automatic fe_reset_pulse(input int phase);
    real        last_rise;
    logic [7:0] control;
    control = 8'(depth) << CTRL_DEPTH;
    mark_reset(8'hFF, 1'b1);
    last_rise = fe_phase_time(u_spi.earliest_start() + u_spi.byte_rise_offset(1), phase);
    arm_cut(8'hFF, last_rise);
    reg_write_ending(REG_CTRL, control | 8'h01, last_rise);
    last_rise = fe_phase_time(u_spi.earliest_start() + u_spi.byte_rise_offset(1), phase);
    reg_write_ending(REG_CTRL, control, last_rise);
  endtask

  task automatic wait_fe_idle(input string what);
    logic [7:0] value;
    real        deadline;
    deadline = $realtime + 10000.0;
    value    = 8'h01;
    while (value[0] && $realtime < deadline) begin
      reg_read(REG_STATUS, value);
    end
    if (value[0]) begin
      fail($sformatf("STATUS.FE_BUSY still 1 10 us after %s", what));
    end
  endtask

  // --------------------------------------------------------------------------
  // Channel restart in the middle of a frame
  // --------------------------------------------------------------------------
  int restarted_channel;
  int restarted_index;

  initial begin
    restarted_channel = -1;
    restarted_index   = 0;
  end

  task automatic restart_test();
    int         channel;
    int         index;
    int         ready_percent;
    logic [7:0] value;
    real        deadline;

    // the channel whose first frame ends first, among those with a frame
    // after the one that is cut
    channel = -1;
    for (int f = 0; f < u_host.frame_total && channel < 0; f++) begin
      if (u_host.channel_total[u_host.frame_channel[f]] >= 2) begin
        channel = u_host.frame_channel[f];
      end
    end
    if (channel < 0) begin
      fail($sformatf("case %s has no channel with two frames", sources[0]));
      return;
    end
    deadline = $realtime + 4.0e6;
    value    = 8'h00;
    while (value[1:0] != 2'd3 && $realtime < deadline) begin
      reg_read(REG_CH_STATE + 7'(channel), value);
    end
    if (value[1:0] != 2'd3) begin
      fail($sformatf("channel %0d never seen receiving a PSDU", channel));
      return;
    end

    // the frame being received is cut, the next one must arrive
    index = u_host.next_index[channel];
    if (index + 1 >= u_host.channel_total[channel]) begin
      fail($sformatf("case %s has no frame on channel %0d after the one restarted", sources[0],
                     channel));
      return;
    end
    u_host.may_skip[u_host.channel_frame_at(channel, index)]  = 1'b1;
    u_host.may_error[u_host.channel_frame_at(channel, index)] = 1'b1;
    u_host.mark_must_fail(channel, index);
    u_host.error_window[channel] = 1'b1;
    $display("restarting channel %0d in frame %0d at %0.1f us, case sample %0d", channel, index,
             $realtime / 1000.0, case_sample());
    ready_percent = u_host.ready_percent;
    stall_host_in_chunk(8'h01 << channel);
    arm_cut(8'h01 << channel, next_last_rise(2));
    reg_write(REG_CH_RESTART, 8'h01 << channel);
    u_host.stall         = 1'b0;
    u_host.ready_percent = ready_percent;
    deadline = $realtime + 200000.0;
    value    = 8'hFF;
    while (value != 8'h00 && $realtime < deadline) begin
      reg_read(REG_CH_RESTART, value);
    end
    if (value != 8'h00) begin
      fail($sformatf("CH_RESTART reads 0x%02h 200 us after the restart", value));
    end
    reg_read(REG_CH_STATE + 7'(channel), value);
    if (value[4]) begin
      fail("CH_STATE shows a restart in progress after CH_RESTART cleared");
    end
    restarted_channel = channel;
    restarted_index   = index;
  endtask

  // The restarted channel's next frame must arrive intact before any other
  // reset is tried
  task automatic wait_restarted();
    int  f;
    real deadline;
    if (restarted_channel < 0) begin
      return;
    end
    f        = u_host.channel_frame_at(restarted_channel, restarted_index + 1);
    deadline = $realtime + 4.0e6;
    while (u_host.outcome[f] == OUTCOME_PENDING && $realtime < deadline) begin
      #10000.0;
    end
    if (u_host.outcome[f] != OUTCOME_INTACT) begin
      fail($sformatf("channel %0d did not receive its frame after the restart", restarted_channel));
    end
    $display("channel %0d received frame %0d after its restart at %0.1f us, case sample %0d",
             restarted_channel, restarted_index + 1, $realtime / 1000.0, case_sample());
  endtask

  // --------------------------------------------------------------------------
  // Recovery from front-end disturbances
  // --------------------------------------------------------------------------
  // Frame k of every channel must arrive intact by the deadline
  task automatic wait_frame_set(input int index, input real deadline, input string what);
    int  f;
    bit  pending;
    pending = 1'b1;
    while (pending && $realtime < deadline) begin
      pending = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        f = u_host.channel_frame_at(c, index);
        if (f >= 0 && u_host.outcome[f] == OUTCOME_PENDING) begin
          pending = 1'b1;
        end
      end
      if (pending) begin
        #2000.0;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      f = u_host.channel_frame_at(c, index);
      if (f >= 0 && u_host.outcome[f] != OUTCOME_INTACT) begin
        fail($sformatf("channel %0d frame %0d (%0d bytes) not received intact %s", c, index,
                       u_host.frame_length[f], what));
      end
    end
  endtask

  task automatic wait_searching(input string what);
    real deadline;
    bit  searching;
    deadline  = $realtime + 100000.0;
    searching = 1'b0;
    while (!searching && $realtime < deadline) begin
      reg_read_burst(REG_CH_STATE, CHANNELS);
      searching = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        searching = searching && read_buffer[c][1:0] == 2'd1;
      end
    end
    if (!searching) begin
      fail($sformatf("not every channel searching 100 us before %s", what));
    end
  endtask

  // Four misframed slot sets at nominal clocks and one FIFO overflow, each
  // with every channel searching and no frame on air. The chip may drop a
  // few more samples around the flagged ones, but the frames that start
  // after the host has cleared ERR_STATUS must all arrive intact.
  task automatic recovery_test();
    longint     first;
    logic [7:0] value;
    logic [7:0] expected;
    real        frames_at;
    real        cleared_at;
    string      what;
    wait (u_fe.streaming);
    for (int k = 0; k < 5; k++) begin
      wait_case_sample(RECOVERY_SAMPLES[k]);
      if (k > 0) begin
        wait_frame_set(k - 1, $realtime + 300000.0,
                       $sformatf("after disturbance %0d", k - 1));
      end
      what = (k < 4) ? $sformatf("framing errors in slots 0x%04h", RECOVERY_SLOTS[k])
                     : $sformatf("clk at %0.1f ns for %0.0f us", RECOVERY_SLOW_NS,
                                 RECOVERY_SLOW_TIME_NS / 1000.0);
      wait_searching(what);

      // disturbance
      if (k < 4) begin
        first = u_fe.next_rise_cycle($realtime + 200.0);
        while (first % 8 != 0) begin
          first++;
        end
        u_fe.misframe(first, RECOVERY_SLOTS[k], 3'(1 + next_random() % 7));
        wait_until(u_fe.rise_time(first + 20));
        expected = 8'h01 << ERR_FE_FRAMING;
      end else begin
        @(posedge clk);
        slow_half_ns = RECOVERY_SLOW_NS / 2.0;
        #(RECOVERY_SLOW_TIME_NS);
        @(posedge clk);
        slow_half_ns = 0.0;
        #1000.0;
        expected = 8'h01 << ERR_FIFO_OVERFLOW;
      end

      // flag read and cleared ahead of the frames
      reg_read(REG_ERR_STATUS, value);
      $display("disturbance %0d at case sample %0d, %s: ERR_STATUS 0x%02h", k, case_sample(),
               what, value);
      if (value !== expected) begin
        fail($sformatf("ERR_STATUS reads 0x%02h after %s, expected 0x%02h", value, what,
                       expected));
      end
      reg_write(REG_ERR_STATUS, 8'hFF);
      cleared_at = u_spi.byte_rise_ns[1];
      frames_at  = u_fe.rise_time(u_fe.stream_first_cycle
                                  + (RECOVERY_SAMPLES[k] + RECOVERY_LEAD) * CHANNELS);
      if (frames_at - cleared_at < RECOVERY_CLEAR_MIN_NS
          || frames_at - cleared_at > RECOVERY_CLEAR_MAX_NS) begin
        fail($sformatf("ERR_STATUS cleared %0.1f us ahead of the frames after disturbance %0d",
                       (frames_at - cleared_at) / 1000.0, k));
      end
    end
    run_to_end();
  endtask

  // --------------------------------------------------------------------------
  // rst_n in a frame's STF, with fe_clk stopped through the reset
  // --------------------------------------------------------------------------
  // Each reset cuts the frames of one set in their STF. fe_clk stops
  // inside the reset, the channels are enabled, and fe_clk starts again
  // 50 us ahead of the next set, which must arrive intact without
  // PHR_REJECTED. The three offsets from a rising fe_clk edge fall where
  // acquisition is in the middle of a sample, with products in flight,
  // which a reset must not carry over to the next sample.
  task automatic reset_on_air_test();
    longint     cycle;
    real        fall;
    logic [7:0] value;
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        u_host.may_skip[u_host.channel_frame_at(c, 2 * i)]  = 1'b1;
        u_host.may_error[u_host.channel_frame_at(c, 2 * i)] = 1'b1;
      end
      wait (u_fe.position >= ON_AIR_CUTS[i] * CHANNELS);
      if (i > 0) begin
        wait_frame_set(2 * i - 1, $realtime, $sformatf("after reset %0d", i - 1));
        reg_read(REG_ERR_STATUS, value);
        if (value !== 8'h00) begin
          fail($sformatf("ERR_STATUS reads 0x%02h after the frames that followed reset %0d",
                         value, i - 1));
        end
      end

      // rst_n, then fe_clk stopped
      cycle = u_fe.next_rise_cycle($realtime + 1.0);
      fall  = u_fe.rise_time(cycle) + ON_AIR_RESET_CLKS[i] * clk_period;
      wait_until(fall);
      rst_n = 1'b0;
      reset_pulses++;
      u_fe.paused = 1'b1;
      #(RESET_MIN_NS + fe_period);
      rst_n = 1'b1;
      $display("rst_n at %0.3f us, %0.2f clk periods after a rising fe_clk edge, case sample %0d",
               fall / 1000.0, ON_AIR_RESET_CLKS[i], ON_AIR_CUTS[i]);

      // channels enabled, then fe_clk 50 us ahead of the next frames
      first_write_after_reset(REG_CH_ENABLE, enabled);
      configure_chip();
      u_fe.seek(ON_AIR_RESUMES[i]);
      u_fe.resume_clock(random_ns(fe_period));
    end
    run_to_end();
  endtask

  // --------------------------------------------------------------------------
  // MCS of frames dropped whole
  // --------------------------------------------------------------------------
  // With the host stalled, two MCS3 frames hold both frame-end records of
  // the channel, so the MCS1 and MCS0 frames after them are dropped whole.
  // CH_STATE must show the MCS of each dropped frame's PHR.
  task automatic drop_mcs_test();
    int         channel;
    logic [7:0] value;
    logic [7:0] state;
    real        deadline;
    channel = DROP_MCS_CHANNEL;
    for (int k = 2; k < 4; k++) begin
      u_host.may_skip[u_host.channel_frame_at(channel, k)] = 1'b1;
    end
    for (int drops = 1; drops <= 2; drops++) begin
      deadline = $realtime + 6.0e6;
      value    = 8'h00;
      while (value != 8'(drops) && $realtime < deadline) begin
        #20000.0;
        reg_read(REG_DROPS, value);
      end
      reg_read(REG_CH_STATE + 7'(channel), state);
      $display("DROPS %0d at case sample %0d, CH_STATE[%0d] 0x%02h", value, case_sample(),
               channel, state);
      if (value != 8'(drops)) begin
        fail($sformatf("DROPS reads %0d, %0d frames were due to be dropped", value, drops));
      end
      if (state[1:0] != 2'd1 || state[3:2] != 2'(DROP_MCS_RATES[drops + 1])) begin
        fail($sformatf("CH_STATE[%0d] reads 0x%02h after frame %0d was dropped, MCS%0d expected, searching",
                       channel, state, drops + 1, DROP_MCS_RATES[drops + 1]));
      end
    end
    reg_read(REG_ERR_STATUS, value);
    if (value !== 8'h01 << ERR_FRAME_DROPPED) begin
      fail($sformatf("ERR_STATUS reads 0x%02h after two frames were dropped whole", value));
    end
    u_host.stall = 1'b0;
    run_to_end();
    for (int k = 0; k < 4; k++) begin
      if (u_host.outcome[u_host.channel_frame_at(channel, k)] != (k < 2 ? OUTCOME_INTACT
                                                                         : OUTCOME_SKIPPED)) begin
        fail($sformatf("channel %0d frame %0d delivered against the frame-end rule", channel, k));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Longest PSDU
  // --------------------------------------------------------------------------
  // Two data symbols into the 2047-byte PSDU the channel must be receiving
  // it at MCS3
  task automatic longest_test();
    wait (u_fe.streaming);
    wait_case_sample(LONGEST_START + PSDU_FIRST_SAMPLE + 2 * SYMBOL_SAMPLES);
    expect_reg(REG_CH_STATE + 7'(LONGEST_CHANNEL), 8'h0F, "CH_STATE in the longest PSDU");
    run_to_end();
  endtask

  // --------------------------------------------------------------------------
  // Frames after the last reset must have arrived
  // --------------------------------------------------------------------------
  task automatic check_after_resets();
    int exercised;
    exercised = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (u_host.intact_count[c] > intact_before_end[c]) begin
        exercised++;
      end
    end
    $display("channels with a frame received after the last reset: %0d", exercised);
    if (exercised == 0) begin
      fail($sformatf("case %s has no frame after the last reset", sources[0]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Throughput on the worst channel
  // --------------------------------------------------------------------------
  task automatic report_throughput();
    longint sent;
    longint delivered;
    real    fraction;
    real    worst;
    int     f;
    worst = 1.0;
    for (int c = 0; c < CHANNELS; c++) begin
      sent      = 0;
      delivered = 0;
      for (int k = 0; k < u_host.channel_total[c]; k++) begin
        f = u_host.channel_frame[c][k];
        sent += mcs3_symbols(u_host.frame_length[f]);
        if (u_host.outcome[f] == OUTCOME_INTACT) begin
          delivered += mcs3_symbols(u_host.frame_length[f]);
        end
      end
      if (sent > 0) begin
        fraction = real'(delivered) / real'(sent);
        $display("channel %0d: %0d of %0d data symbols delivered intact", c, delivered, sent);
        if (fraction < worst) begin
          worst = fraction;
        end
      end
    end
    $display("FIGURE data_kbps %0.1f", 6400.0 * worst);
  endtask

  // --------------------------------------------------------------------------
  // No unknown output once reset has acted
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    if (u_spi.checking && $isunknown({irq, spi_miso})) begin
      fail("irq or spi_miso unknown after reset");
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  real watchdog_ns;

  initial begin : watchdog
    watchdog_ns = 0.0;
    wait (watchdog_ns > 0.0);
    wait_until(watchdog_ns);
    fail($sformatf("watchdog at %0.1f us", $realtime / 1000.0));
    $finish;
  end

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------
  // MCS of a case's frames on one of its channels
  function automatic int case_mcs(input string name, input int channel);
    int rates_mcs [0:CHANNELS-1] = '{0, 0, 0, 1, 1, 2, 2, 1};
    if (name == "workload" || name == "long" || name == "queued" || name == "short"
        || name == "backlog" || name == "on_air" || name == "longest") begin
      return 3;
    end
    if (name == "rates") begin
      return rates_mcs[channel];
    end
    if (name == "dropped") begin
      return (channel == 4 || channel == 6) ? 2 : 3;
    end
    if (name.len() >= 4 && name.substr(0, 2) == "mcs") begin
      return name.substr(3, 3).atoi();
    end
    return -1;
  endfunction

  // Cases played side by side must use different channels. A later case is
  // moved by its shift where it would meet an earlier one, and only its
  // channels set in `played` are sent.
  task automatic add_source(input string name, input int shift, input logic [7:0] played);
    sources[source_count]         = name;
    shifts[source_count]          = shift;
    played_channels[source_count] = played;
    for (int c = 0; c < CHANNELS; c++) begin
      resumes[source_count][c] = 0;
    end
    source_count++;
  endtask

  // A case that takes over channels from a case sample on, after the
  // frames of the earlier cases there
  task automatic add_continuation(input string name, input int resume [0:CHANNELS-1]);
    logic [7:0] played;
    for (int c = 0; c < CHANNELS; c++) begin
      played[c] = resume[c] > 0;
    end
    add_source(name, 0, played);
    resumes[source_count - 1] = resume;
  endtask

  task automatic select_run();
    real   fe_ppm;
    string single;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 7.5;
    end
    u_host.clk_period_ns = clk_period;
    source_count     = 0;
    depth            = 1'b0;
    depth_switch     = 0;
    gap_restart      = -1;
    gap_restart_done = 1'b0;
    overflow_first   = 1'b0;
    backlog_at       = {};
    poll_states      = 1'b1;
    enabled          = 8'hFF;
    drain_limit_ns   = 1.5e6;
    fe_ppm           = 40.0;
    u_host.ready_percent = 100;
    u_spi.period_ns      = 100.0;
    case (test_name)
      "workload": begin
        add_source("workload", 0, 8'hFF);
        foreach (WORKLOAD_BACKLOGS[k]) begin
          backlog_at.push_back(WORKLOAD_BACKLOGS[k]);
        end
      end
      "rates": begin
        add_source("rates", 0, 8'hFF);
        depth_switch         = 1300;
        gap_restart          = 5;
        u_host.ready_percent = 60;
        fe_ppm               = 45.0;
        u_spi.period_ns      = 150.0;
      end
      "stall": begin
        add_source("long", 0, 8'hFF);
        add_source("aligned", 0, 8'hFF);
        add_source("mcs2", 0, 8'h50);
        add_source("queued", 0, 8'hFF);
        add_continuation("dropped", DROPPED_RESUME);
        fe_ppm = -20.0;
      end
      "backlog": begin
        add_source("backlog", 0, 8'hFF);
        depth          = 1'b1;
        overflow_first = 1'b1;
        foreach (BACKLOG_SAMPLES[k]) begin
          backlog_at.push_back(BACKLOG_SAMPLES[k]);
        end
        fe_ppm         = 30.0;
      end
      "resets": begin
        add_source("short", 0, 8'hFF);
        poll_states          = 1'b0;
        u_host.ready_percent = 80;
        fe_ppm               = -60.0;
      end
      "full_framing", "slow_reset": begin
        enabled = 8'h00;
      end
      "recovery": begin
        add_source("recovery", 0, 8'hFF);
        poll_states = 1'b0;
        fe_ppm      = 25.0;
      end
      "reset_on_air": begin
        add_source("on_air", 0, 8'hFF);
        poll_states = 1'b0;
        fe_ppm      = -35.0;
      end
      "drop_mcs": begin
        add_source("drop_mcs", 0, 8'hFF);
        poll_states = 1'b0;
        u_host.stall = 1'b1;
        fe_ppm      = 10.0;
      end
      "longest": begin
        add_source("longest", 0, 8'hFF);
        fe_ppm = -45.0;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    if ($value$plusargs("case=%s", single)) begin
      source_count = 0;
      add_source(single, 0, 8'hFF);
    end
    rng = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    for (int i = 0; i < test_name.len(); i++) begin
      rng = rng ^ (32'(test_name[i]) << (8 * (i % 4)));
      void'(next_random());
    end
    if (rng == 0) begin
      rng = 32'h1;
    end
    u_host.rng = next_random() | 32'h1;
    u_spi.rng  = next_random() | 32'h1;
    fe_period  = FE_PERIOD_NS * (1.0 + fe_ppm * 1.0e-6);
    $display("run %s: seed %0d, clk %0.3f ns, fe_clk %0.4f ns, spi_sck %0.1f ns, depth %0d",
             test_name, seed, clk_period, fe_period, u_spi.period_ns, depth);
  endtask

  task automatic load_sources();
    logic [7:0] channels;
    logic [7:0] continued;
    int         target;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_mcs[c] = -1;
    end
    for (int i = 0; i < source_count; i++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        continued[c] = resumes[i][c] > 0;
      end
      u_host.load(sources[i], shifts[i], played_channels[i], continued, channels);
      u_fe.add_case(sources[i], (i == 0) ? played_channels[i] : channels, shifts[i], resumes[i]);
      $display("case %s on channels %08b (shifted by %0d)", sources[i], channels, shifts[i]);
      for (int c = 0; c < CHANNELS; c++) begin
        target = (c + shifts[i]) % CHANNELS;
        if (!channels[c]) begin
          continue;
        end
        // a continued channel keeps one MCS only if both cases agree
        if (continued[target] && channel_mcs[target] != case_mcs(sources[i], c)) begin
          channel_mcs[target] = -1;
        end else begin
          channel_mcs[target] = case_mcs(sources[i], c);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  // The main sequence starts 1 ns in, after every module has set its own
  // defaults, so that the run's settings are not overwritten. rst_n falls
  // at 0.5 ns rather than starting low, because a two-state simulator sees
  // no edge at time 0 and registers without a running clock would then
  // miss their asynchronous reset.
  initial begin : main
    // Power-up. A flip-flop with an asynchronous reset clears on the reset's
    // level; the event-driven simulators clear it only on an edge. From a
    // random start a unit's reset stage can hold 1 while the core reset below
    // it already reads 0, and would clear only at the first clk edge, after
    // the assertions had judged the unit's random state. The core reset is
    // core_rst_n = held | scan_en: scan_en falling after rst_n gives it the
    // edge, so every reset stage is clear before clk starts.
    #0.5;
    rst_n = 1'b0;
    #0.25;
    scan_en = 1'b0;
    #0.25;
    select_run();
    load_sources();
    u_fe.start_clock(fe_period, random_ns(fe_period), next_random());

    // power-on reset at its minimum, then a write as the first access; in
    // the stall run fe_clk stops inside the reset
    if (test_name == "stall") begin
      wait_until(96.0);
      u_fe.paused = 1'b1;
    end
    wait_until(0.5 + RESET_MIN_NS + random_ns(clk_period));
    rst_n = 1'b1;
    u_spi.checking = 1'b1;
    watchdog_ns = $realtime + u_fe.length * fe_period + drain_limit_ns + 3.0e6
                  + ((test_name == "stall") ? 6.0e6 : 0.0);
    if (test_name == "stall") begin
      first_write_after_reset(REG_IRQ_MASK, 8'h5A);
      check_fe_clock_stopped();
      u_fe.resume_clock(random_ns(fe_period));
      register_test();

      // The register test drops samples and overflows the FIFO, so the
      // frames start from a reset to be received the same way whatever it
      // did. Acquisition's two CORDIC engines take samples in turn, and one
      // dropped sample after the reset puts channel 0, whose noisy frame
      // shows a change in engine 0's arithmetic, on that engine.
      rst_n = 1'b0;
      reset_pulses++;
      #(RESET_MIN_NS);
      rst_n = 1'b1;
      first_write_after_reset(REG_CTRL, 8'(depth) << CTRL_DEPTH);
      wait_released("rst_n after the register test");
      inject_framing_error();
      expect_reg(REG_ERR_STATUS, 8'h01 << ERR_FE_FRAMING, "ERR_STATUS after the dropped sample");
    end else begin
      first_write_after_reset(REG_CTRL, 8'(depth) << CTRL_DEPTH);
      reg_read(REG_STF_THRESH, stf_reset_value);
    end
    configure_chip();
    expect_reg(REG_CTRL, 8'(depth) << CTRL_DEPTH, "CTRL");
    expect_reg(REG_CH_ENABLE, enabled, "CH_ENABLE");
    u_fe.start_request = source_count > 0;

    case (test_name)
      "stall": begin
        stall_test();
      end
      "resets": begin
        resets_test();
      end
      "full_framing": begin
        full_framing_test();
      end
      "slow_reset": begin
        slow_reset_test();
      end
      "recovery": begin
        recovery_test();
        final_checks(1'b1, 8'hFF);
      end
      "longest": begin
        longest_test();
        final_checks(1'b1, 8'hFF);
      end
      "reset_on_air": begin
        reset_on_air_test();
        final_checks(1'b0, 8'hFF);
      end
      "drop_mcs": begin
        drop_mcs_test();
        final_checks(1'b1, 8'hFF ^ (8'h01 << ERR_FRAME_DROPPED));
      end
      default: begin
        if (overflow_first) begin
          overflow_in_stf();
        end
        fork
          slow_clock_backlogs();
        join_none
        run_to_end();
        check_states(1'b0);
        check_counters(1'b1);
        check_errors(8'hFF ^ (8'h01 << ERR_PHR_REJECTED));
        check_interrupts();
        for (int c = 0; c < CHANNELS; c++) begin
          if (u_host.channel_total[c] > 0 && !seen_receiving[c]) begin
            $display("note: channel %0d was never polled while receiving", c);
          end
        end
      end
    endcase

    if (test_name == "workload") begin
      report_throughput();
    end
    $display("delivered by %0.2f ms: %0d bytes in %0d chunks, %0d restart cuts seen, %0d resets",
             $realtime / 1.0e6, u_host.bytes_taken, u_host.chunks_taken, u_host.cuts_seen,
             reset_pulses);
    if (reset_pulses > 0) begin
      $display("after rst_n fell: host_valid high in %0d, host_clk rose in %0d", u_host.late_offers,
               u_host.late_rises);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: %0d frames expected, %0d intact, %0d error, %0d lost", c,
               u_host.channel_total[c], u_host.intact_count[c], u_host.error_count[c],
               u_host.skipped_count[c]);
    end
    errors += u_host.errors + u_spi.errors + u_fe.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
