// ============================================================================
// host_model.sv  --  host port receiver, frame checker and port assertions
// ============================================================================
`timescale 1ns / 1ps

module host_model
  import bbrx_tb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       host_clk,
  input  logic [7:0] host_data,
  input  logic       host_valid,
  input  logic       host_last,
  input  logic       host_error,
  output logic       host_ready
);

  // --------------------------------------------------------------------------
  // Expected frames
  // --------------------------------------------------------------------------
  logic [7:0] expected [0:EXPECTED_BYTES-1];
  int         frame_total;
  int         expected_used;
  int         frame_channel [0:MAX_FRAMES-1];
  int         frame_length  [0:MAX_FRAMES-1];
  int         frame_offset  [0:MAX_FRAMES-1];
  int         outcome       [0:MAX_FRAMES-1];
  bit         may_skip      [0:MAX_FRAMES-1];
  bit         may_error     [0:MAX_FRAMES-1];
  bit         must_fail     [0:MAX_FRAMES-1];
  int         channel_total [0:CHANNELS-1];
  int         channel_frame [0:CHANNELS-1][0:MAX_CHAN_FRAMES-1];

  // --------------------------------------------------------------------------
  // Reception state
  // --------------------------------------------------------------------------
  int         next_index    [0:CHANNELS-1];
  bit         frame_open    [0:CHANNELS-1];
  int         rx_length     [0:CHANNELS-1];
  logic [7:0] rx_bytes      [0:CHANNELS-1][0:MAX_PSDU];
  bit         error_window  [0:CHANNELS-1];
  int         intact_count  [0:CHANNELS-1];
  int         error_count   [0:CHANNELS-1];
  int         skipped_count [0:CHANNELS-1];
  int         sof_count     [0:CHANNELS-1];
  bit         in_chunk;
  logic [7:0] header;
  int         chunk_channel;
  int         chunk_length;
  bit         cut_pending;
  int         cut_channel;
  real        cut_from_ns;
  real        offer_ns;
  bit         offer_taken;
  int         cuts_seen;
  longint     bytes_taken;
  longint     chunks_taken;
  real        last_transfer_ns;
  int         errors;

  // --------------------------------------------------------------------------
  // Control from the testbench
  // --------------------------------------------------------------------------
  int          ready_percent;
  bit          stall;
  logic [31:0] rng;

  initial begin
    frame_total      = 0;
    expected_used    = 0;
    in_chunk         = 1'b0;
    header           = 8'h00;
    chunk_channel    = 0;
    chunk_length     = 0;
    cut_pending      = 1'b0;
    cut_channel      = 0;
    cut_from_ns      = 0.0;
    offer_ns         = 0.0;
    offer_taken      = 1'b0;
    cuts_seen        = 0;
    bytes_taken      = 0;
    chunks_taken     = 0;
    last_transfer_ns = 0.0;
    errors           = 0;
    ready_percent    = 100;
    stall            = 1'b0;
    rng              = 32'h0BAD_CAFE;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_total[c] = 0;
      next_index[c]    = 0;
      frame_open[c]    = 1'b0;
      rx_length[c]     = 0;
      error_window[c]  = 1'b0;
      intact_count[c]  = 0;
      error_count[c]   = 0;
      skipped_count[c] = 0;
      sof_count[c]     = 0;
    end
  end

  function automatic logic [31:0] next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL host_model: %s", reason);
    $error("host_model: %s", reason);
  endfunction

  // --------------------------------------------------------------------------
  // Case file
  // --------------------------------------------------------------------------
  // A case's frames on the channels in `played` are added to those already
  // loaded, channel c moved to c + shift; the file goes into the byte store
  // after the earlier ones. Only the channels in `continued` may already
  // hold frames, which then come first.
  task automatic load(input string name, input int shift, input logic [7:0] played,
                      input logic [7:0] continued, output logic [7:0] sources);
    string      path;
    int         base;
    int         position;
    int         channel;
    int         length;
    int         f;
    logic [7:0] taken;
    taken   = channels_with_frames();
    sources = 8'h00;
    path = {"tests/cases/", name, ".exp.hex"};
    base = expected_used;
    for (int i = base; i < EXPECTED_BYTES; i++) begin
      expected[i] = 8'hFF;
    end
    $readmemh(path, expected, base);
    position = base;
    while (expected[position] != 8'hFF) begin
      if (position + 3 >= EXPECTED_BYTES || frame_total == MAX_FRAMES) begin
        fail($sformatf("%s overruns the testbench arrays", path));
        return;
      end
      channel = int'(expected[position]);
      length  = {expected[position + 1], expected[position + 2]};
      if (channel >= CHANNELS || length < 1 || length > MAX_PSDU
          || position + 3 + length >= EXPECTED_BYTES) begin
        fail($sformatf("%s has a bad frame record at byte %0d", path, position - base));
        return;
      end
      if (!played[channel]) begin
        position += 3 + length;
        continue;
      end
      sources[channel] = 1'b1;
      channel          = (channel + shift) % CHANNELS;
      if (taken[channel] && !continued[channel]) begin
        fail($sformatf("%s puts frames on channel %0d, which another case uses", path, channel));
        return;
      end
      f                = frame_total;
      frame_channel[f] = channel;
      frame_length[f]  = length;
      frame_offset[f]  = position + 3;
      outcome[f]       = OUTCOME_PENDING;
      may_skip[f]      = 1'b0;
      may_error[f]     = 1'b0;
      must_fail[f]     = 1'b0;
      channel_frame[channel][channel_total[channel]] = f;
      channel_total[channel]++;
      frame_total++;
      position += 3 + length;
    end
    expected_used = position + 1;
    if (frame_total == 0) begin
      fail($sformatf("%s holds no frame", path));
    end
  endtask

  function automatic logic [7:0] channels_with_frames();
    logic [7:0] channels;
    for (int c = 0; c < CHANNELS; c++) begin
      channels[c] = channel_total[c] > 0;
    end
    return channels;
  endfunction

  function automatic int channel_frame_at(input int channel, input int index);
    if (index < channel_total[channel]) begin
      return channel_frame[channel][index];
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Loss rules, set by the testbench before a reset or a stall
  // --------------------------------------------------------------------------
  // Frames first to first + width - 1 of a channel may be lost or end in
  // error; a frame open at the host must not end intact when close_open is
  // set.
  function automatic void mark_reset(input int channel, input int first, input int width,
                                     input bit close_open);
    int f;
    for (int w = 0; w < width; w++) begin
      f = channel_frame_at(channel, first + w);
      if (f >= 0) begin
        may_skip[f]  = 1'b1;
        may_error[f] = 1'b1;
      end
    end
    f = channel_frame_at(channel, next_index[channel]);
    if (close_open && frame_open[channel] && f >= 0) begin
      must_fail[f] = 1'b1;
    end
  endfunction

  function automatic void mark_must_fail(input int channel, input int index);
    int f;
    f = channel_frame_at(channel, index);
    if (f >= 0) begin
      must_fail[f] = 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Frame comparison
  // --------------------------------------------------------------------------
  function automatic int first_difference(input int f, input int channel, input int count);
    for (int i = 0; i < count; i++) begin
      if (rx_bytes[channel][i] != expected[frame_offset[f] + i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void conclude(input int channel, input bit in_error);
    int  index;
    int  f;
    int  difference;
    bit  fits;
    index = next_index[channel];
    forever begin
      f = channel_frame_at(channel, index);
      if (f < 0) begin
        fail($sformatf("unexpected frame on channel %0d (%0d bytes, %s), %0d frames expected",
                       channel, rx_length[channel], in_error ? "error" : "intact",
                       channel_total[channel]));
        return;
      end
      fits       = in_error ? (rx_length[channel] <= frame_length[f])
                            : (rx_length[channel] == frame_length[f]);
      difference = fits ? first_difference(f, channel, rx_length[channel]) : 0;
      if (fits && difference < 0 && (!in_error || may_error[f])) begin
        if (!in_error && must_fail[f]) begin
          fail($sformatf("channel %0d frame %0d was open at a restart but ended intact",
                         channel, index));
        end
        outcome[f]          = in_error ? OUTCOME_ERROR : OUTCOME_INTACT;
        next_index[channel] = index + 1;
        if (in_error) begin
          error_count[channel]++;
        end else begin
          intact_count[channel]++;
        end
        return;
      end
      if (may_skip[f]) begin
        outcome[f] = OUTCOME_SKIPPED;
        skipped_count[channel]++;
        index++;
        next_index[channel] = index;
      end else begin
        if (!fits) begin
          fail($sformatf("channel %0d frame %0d: %0d bytes received (%s), %0d expected",
                         channel, index, rx_length[channel], in_error ? "error" : "intact",
                         frame_length[f]));
        end else if (difference >= 0) begin
          fail($sformatf("channel %0d frame %0d byte %0d: 0x%02h received, 0x%02h expected",
                         channel, index, difference, rx_bytes[channel][difference],
                         expected[frame_offset[f] + difference]));
        end else begin
          fail($sformatf("channel %0d frame %0d (%0d bytes) ended in error",
                         channel, index, frame_length[f]));
        end
        return;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Chunk parser
  // --------------------------------------------------------------------------
  function automatic void finish_chunk(input bit in_error);
    int channel;
    channel  = chunk_channel;
    in_chunk = 1'b0;
    chunks_taken++;
    if (header[HDR_ERR] && !in_error) begin
      fail($sformatf("chunk on channel %0d has ERR set but ends without host_error", channel));
    end
    if (in_error) begin
      // Only a restart or front-end reset may cut a chunk short of EOF and ERR
      if (!(header[HDR_ERR] && header[HDR_EOF]) && !error_window[channel]) begin
        fail($sformatf("host_error on channel %0d with header 0x%02h and no restart",
                       channel, header));
      end
      conclude(channel, 1'b1);
      frame_open[channel] = 1'b0;
    end else if (header[HDR_EOF]) begin
      conclude(channel, 1'b0);
      frame_open[channel] = 1'b0;
    end
  endfunction

  function automatic void take(input logic [7:0] data, input bit last, input bit in_error);
    int channel;
    bytes_taken++;
    last_transfer_ns = $realtime;
    if (in_error && !last) begin
      fail("host_error high without host_last");
    end
    // A byte already offered when the restart acted may still go as an
    // ordinary byte; the first one offered after it must end the chunk.
    if (cut_pending && offer_ns > cut_from_ns) begin
      cut_pending = 1'b0;
      cuts_seen++;
      if (!(last && in_error)) begin
        fail($sformatf("chunk on channel %0d went on after its restart (restart due by %0.1f ns, byte offered at %0.1f ns)",
                       cut_channel, cut_from_ns, offer_ns));
      end
    end else if (cut_pending && last) begin
      cut_pending = 1'b0;
    end
    if (!in_chunk) begin
      header        = data;
      channel       = int'(data[2:0]);
      chunk_channel = channel;
      chunk_length  = 0;
      in_chunk      = 1'b1;
      if (data[3] || data[7]) begin
        fail($sformatf("chunk header 0x%02h has a reserved bit set", data));
      end
      if (data[HDR_SOF]) begin
        if (frame_open[channel]) begin
          fail($sformatf("SOF on channel %0d while its frame is open", channel));
        end
        frame_open[channel] = 1'b1;
        rx_length[channel]  = 0;
        sof_count[channel]++;
      end else if (!frame_open[channel]) begin
        fail($sformatf("chunk without SOF on channel %0d, which has no open frame", channel));
      end
    end else begin
      channel = chunk_channel;
      if (chunk_length == CHUNK_BYTES) begin
        fail($sformatf("chunk on channel %0d longer than %0d bytes", channel, CHUNK_BYTES));
      end
      if (rx_length[channel] > MAX_PSDU) begin
        fail($sformatf("frame on channel %0d longer than %0d bytes", channel, MAX_PSDU));
      end else begin
        rx_bytes[channel][rx_length[channel]] = data;
        rx_length[channel]++;
      end
      chunk_length++;
    end
    if (last) begin
      finish_chunk(in_error);
    end
  endfunction

  // A restart discards the channel's ring, so a chunk of that channel still
  // being sent must end with its next byte.
  function automatic void expect_cut(input int channel);
    if (in_chunk && chunk_channel == channel) begin
      cut_pending = 1'b1;
      cut_channel = channel;
      cut_from_ns = $realtime;
    end
  endfunction

  // The host drops whatever is open when the chip is reset
  function automatic void abandon_all();
    if (in_chunk) begin
      in_chunk = 1'b0;
    end
    cut_pending = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (frame_open[c]) begin
        conclude(c, 1'b1);
        frame_open[c] = 1'b0;
      end
    end
  endfunction

  function automatic string missing_frames();
    string text;
    int    f;
    text = "";
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = next_index[c]; k < channel_total[c]; k++) begin
        f = channel_frame[c][k];
        if (!may_skip[f]) begin
          text = {text, $sformatf(" channel %0d frame %0d (%0d bytes%s)", c, k, frame_length[f],
                                  frame_open[c] && k == next_index[c] ? ", open" : "")};
        end
      end
    end
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // End of run: every remaining frame must have been allowed to go missing
  // --------------------------------------------------------------------------
  function automatic void close_run();
    int f;
    for (int c = 0; c < CHANNELS; c++) begin
      if (frame_open[c]) begin
        fail($sformatf("frame on channel %0d still open at the end of the run", c));
      end
      for (int k = next_index[c]; k < channel_total[c]; k++) begin
        f = channel_frame[c][k];
        if (may_skip[f]) begin
          outcome[f] = OUTCOME_SKIPPED;
          skipped_count[c]++;
        end else begin
          fail($sformatf("channel %0d frame %0d (%0d bytes) was never delivered",
                         c, k, frame_length[f]));
        end
      end
      next_index[c] = channel_total[c];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Host ready, driven up to 14 ns after the rising edge of host_clk
  // --------------------------------------------------------------------------
  initial begin : ready_driver
    real delay;
    host_ready = 1'b1;
    forever begin
      @(posedge host_clk);
      delay = 1.0 + real'(next_random() % 13000) / 1000.0;
      #(delay);
      host_ready = !stall && (int'(next_random() % 100) < ready_percent);
    end
  end

  // --------------------------------------------------------------------------
  // Port assertions, sampled in the middle of every clk cycle
  // --------------------------------------------------------------------------
  // host_clk must be two cycles high and two low, and the other outputs may
  // change only at the edge where host_clk falls. The port sees rst_n
  // through a clk synchronizer, so it may run on for two clk periods after
  // rst_n falls and a high phase may begin in that time. From then on
  // host_clk stays low and host_valid 0, except that a high phase already
  // begun finishes at full width with the outputs held.
  real         clk_period_ns;
  real         reset_fall_ns;
  real         clk_rise_ns;
  bit          monitoring;
  bit          seen_reset;
  bit          started;
  bit          running_at_fall;
  int          level_run;
  int          since_release;
  int          late_rises;
  int          late_offers;
  logic        previous_level;
  logic        previous_ready;
  logic        previous_rst_n;
  logic [10:0] previous_outputs;

  initial begin
    clk_period_ns    = 7.5;
    reset_fall_ns    = 0.0;
    clk_rise_ns      = 0.0;
    monitoring       = 1'b0;
    seen_reset       = 1'b0;
    started          = 1'b0;
    running_at_fall  = 1'b0;
    level_run        = 0;
    since_release    = 0;
    late_rises       = 0;
    late_offers      = 0;
    previous_level   = 1'b0;
    previous_ready   = 1'b0;
    previous_rst_n   = 1'b0;
    previous_outputs = 11'd0;
  end

  // Time by which the port must be in reset
  function automatic real reset_entry_ns();
    return reset_fall_ns + HOST_RESET_CLKS * clk_period_ns;
  endfunction

  // host_valid must be 0 as soon as the port is in reset, unless a high
  // phase of host_clk is finishing
  always @(negedge rst_n) begin : reset_entry
    real fall;
    reset_fall_ns = $realtime;
    fall          = $realtime;
    #(HOST_RESET_CLKS * clk_period_ns + 0.1);
    if (monitoring && !rst_n && reset_fall_ns == fall && host_clk === 1'b0
        && host_valid !== 1'b0) begin
      fail($sformatf("host_valid still high %0d clk periods and 0.1 ns after rst_n fell, host_clk low",
                     HOST_RESET_CLKS));
    end
  end

  always @(posedge clk) begin
    clk_rise_ns = $realtime;
  end

  always @(negedge clk) begin : port_monitor
    logic        level;
    logic [10:0] outputs;
    bit          changed;
    bit          rose;
    bit          fell;
    level   = host_clk;
    outputs = {host_data, host_valid, host_last, host_error};
    changed = (outputs !== previous_outputs);
    rose    = !previous_level && level;
    fell    = previous_level && !level;
    if (!rst_n) begin
      seen_reset = 1'b1;
    end
    if (monitoring) begin
      if ($isunknown({level, outputs})) begin
        fail("host port output unknown after reset");
      end
      if (!rst_n) begin
        if (previous_rst_n) begin
          abandon_all();
          running_at_fall = started;
          if (host_valid) begin
            late_offers++;
          end
        end
        started       = 1'b0;
        since_release = 0;
        if (level) begin
          if (rose) begin
            if (clk_rise_ns > reset_entry_ns() + 0.001) begin
              fail($sformatf("host_clk rose at %0.3f ns, more than %0d clk periods after rst_n fell at %0.3f ns",
                             clk_rise_ns, HOST_RESET_CLKS, reset_fall_ns));
            end
            if (running_at_fall && level_run != 2) begin
              fail($sformatf("host_clk low for %0d clk periods before rising after rst_n fell",
                             level_run));
            end
            late_rises++;
            level_run = 1;
          end else begin
            level_run++;
            if (level_run > 2) begin
              fail("host_clk high for more than two clk periods while rst_n is low");
            end
          end
          if (changed) begin
            fail("host outputs changed in a high phase of host_clk while rst_n is low");
          end
        end else begin
          if (fell && level_run != 2) begin
            fail("host_clk high phase cut short while rst_n is low");
          end
          level_run = fell ? 1 : level_run + 1;
          if (host_valid && $realtime > reset_entry_ns()) begin
            fail("host_valid high with host_clk low after the host port entered reset");
          end
        end
      end else if (!started) begin
        since_release++;
        if (rose) begin
          started   = 1'b1;
          level_run = 1;
          if (changed) begin
            fail("host outputs changed where host_clk rises");
          end
        end else begin
          if (level) begin
            fail("host_clk high after reset before the port restarted");
          end
          if (host_valid) begin
            fail("host_valid high before the host port restarted");
          end
          if (since_release > HOST_RESTART_CLKS + 1) begin
            fail("host port did not restart within 16 clk periods of rst_n rising");
          end
        end
      end else begin
        if (level == previous_level) begin
          level_run++;
          if (level_run > 2) begin
            fail($sformatf("host_clk %0d for more than two clk periods", level));
          end
        end else begin
          if (level_run != 2) begin
            fail($sformatf("host_clk %0d for %0d clk periods, not two", previous_level, level_run));
          end
          level_run = 1;
        end
        if (fell && (changed || offer_taken)) begin
          offer_ns    = clk_rise_ns;
          offer_taken = 1'b0;
        end
        if (changed && !fell) begin
          fail("host outputs changed other than at the clk edge where host_clk falls");
        end
        if (rose && previous_outputs[2] && previous_ready) begin
          offer_taken = 1'b1;
          take(previous_outputs[10:3], previous_outputs[1], previous_outputs[0]);
        end
      end
    end else if (seen_reset && rst_n) begin
      monitoring    = 1'b1;
      started       = 1'b0;
      since_release = 1;
      if (level) begin
        fail("host_clk high after reset before the port restarted");
      end
    end
    previous_level   = level;
    previous_ready   = host_ready;
    previous_rst_n   = rst_n;
    previous_outputs = outputs;
  end

endmodule
