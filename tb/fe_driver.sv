// ============================================================================
// fe_driver.sv  --  front-end bus driver from a case file
// ============================================================================
`timescale 1ns / 1ps

module fe_driver
  import bbrx_tb_pkg::*;
(
  output logic       fe_clk,
  output logic       fe_frame,
  output logic [2:0] fe_tag,
  output logic [9:0] fe_data
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [23:0] words   [0:FE_WORDS-1];
  logic [23:0] scratch [0:FE_WORDS-1];
  int          length;
  real         period_ns;
  real         start_ns;
  bit          running;
  bit          paused;
  bit          start_request;
  bit          streaming;
  bit          finished;
  longint      cycle;
  longint      stream_first_cycle;
  longint      stream_end_cycle;
  longint      inject_cycle;
  int          inject_count;
  bit          inject_all;
  longint      misframe_first;
  logic [15:0] misframe_slots;
  logic [2:0]  misframe_tag;
  int          position;
  int          errors;
  logic [31:0] rng;

  initial begin
    fe_clk             = 1'b0;
    fe_frame           = 1'b0;
    fe_tag             = 3'd0;
    fe_data            = 10'd0;
    length             = 0;
    period_ns          = FE_PERIOD_NS;
    start_ns           = 0.0;
    running            = 1'b0;
    paused             = 1'b0;
    start_request      = 1'b0;
    streaming          = 1'b0;
    finished           = 1'b0;
    cycle              = 0;
    stream_first_cycle = -1;
    stream_end_cycle   = -1;
    inject_cycle       = -1;
    inject_count       = 1;
    inject_all         = 1'b0;
    misframe_first     = -1;
    misframe_slots     = 16'h0000;
    misframe_tag       = 3'd1;
    position           = 0;
    errors             = 0;
    rng                = 32'h1234_5678;
  end

  function automatic logic [31:0] next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL fe_driver: %s", reason);
    $error("fe_driver: %s", reason);
  endfunction

  // --------------------------------------------------------------------------
  // Set-up from the testbench
  // --------------------------------------------------------------------------
  // A case is read into the scratch store and its channels in `channels`
  // are copied into the stream, channel c onto channel c + shift, from
  // sample resume[c + shift] of the case on. The channels are independent,
  // so a case may be played on other channels, beside other cases, and
  // after another case's last frame on a channel.
  task automatic add_case(input string name, input logic [7:0] channels, input int shift,
                          input int resume [0:7]);
    string path;
    int    count;
    int    target;
    path = {"tests/cases/", name, ".fe.hex"};
    for (int i = 0; i < FE_WORDS; i++) begin
      scratch[i] = 24'hFFFFFF;
    end
    $readmemh(path, scratch);
    count = 0;
    while (count < FE_WORDS && scratch[count] !== 24'hFFFFFF) begin
      count++;
    end
    if (count == 0 || count == FE_WORDS || count % 8 != 0) begin
      fail($sformatf("case file %s holds %0d words, not whole rounds with an end marker", path,
                     count));
      return;
    end
    for (int i = 0; i < count; i++) begin
      if (scratch[i][22:20] != 3'(i % 8) || scratch[i][23] != (i % 8 == 0)) begin
        fail($sformatf("%s word %0d has tag %0d and frame %0d in slot %0d", path, i,
                       scratch[i][22:20], scratch[i][23], i % 8));
        return;
      end
    end
    for (int i = length; i < count; i++) begin
      words[i] = noise_word(i % 8);
    end
    if (count > length) begin
      length = count;
    end
    for (int i = 0; i < count; i++) begin
      target = (i % 8 + shift) % 8;
      if (channels[i % 8] && i / 8 >= resume[target]) begin
        words[i - i % 8 + target] = {target == 0, 3'(target), scratch[i][19:0]};
      end
    end
  endtask

  task automatic start_clock(input real period, input real phase, input logic [31:0] seed);
    period_ns = period;
    start_ns  = $realtime + phase;
    rng       = seed | 32'h1;
    running   = 1'b1;
  endtask

  // A pause stops the clock low after the period under way; on resuming,
  // the next rising edge comes `phase` ns later.
  task automatic resume_clock(input real phase);
    start_ns = $realtime + phase - cycle * period_ns;
    paused   = 1'b0;
  endtask

  // Time of rising edge n, and the first rising edge at or after a time
  function automatic real rise_time(input longint n);
    return start_ns + n * period_ns;
  endfunction

  function automatic longint next_rise_cycle(input real t);
    longint n;
    n = longint'((t - start_ns) / period_ns);
    while (rise_time(n) < t) begin
      n++;
    end
    return n;
  endfunction

  function automatic real stream_end_time();
    return rise_time(stream_end_cycle);
  endfunction

  // The stream goes on from case sample `sample` in the next period, in
  // the slot that the period carries
  function automatic void seek(input int sample);
    position = sample * 8 + int'(cycle % 8);
  endfunction

  // Framing errors in the slots of two rounds from cycle `first`, which
  // starts a round: slot 0 gets a tag other than 0, the other slots
  // fe_frame high
  function automatic void misframe(input longint first, input logic [15:0] slots,
                                   input logic [2:0] tag);
    misframe_first = first;
    misframe_slots = slots;
    misframe_tag   = tag;
  endfunction

  // --------------------------------------------------------------------------
  // Sample source
  // --------------------------------------------------------------------------
  // The case starts at a round boundary, so the slot of every period is
  // its cycle number modulo 8 and the file's tags can be checked against it.
  function automatic logic [23:0] noise_word(input int slot);
    logic [9:0] in_phase;
    logic [9:0] quadrature;
    in_phase   = 10'(signed'(4'(next_random())));
    quadrature = 10'(signed'(4'(next_random())));
    in_phase   = 10'($signed(in_phase) >>> 1);
    quadrature = 10'($signed(quadrature) >>> 1);
    return {slot == 0, 3'(slot), in_phase, quadrature};
  endfunction

  function automatic logic [23:0] next_word(input longint n);
    int          slot;
    logic [23:0] word;
    slot = int'(n % 8);
    if (!streaming && !finished && start_request && slot == 0) begin
      streaming          = 1'b1;
      stream_first_cycle = n;
      position           = 0;
    end
    if (streaming) begin
      word = words[position];
      position++;
      if (position == length) begin
        streaming        = 1'b0;
        finished         = 1'b1;
        stream_end_cycle = n + 1;
      end
    end else begin
      word = noise_word(slot);
    end
    if ((n >= inject_cycle && n < inject_cycle + inject_count) || (inject_all && slot != 0)) begin
      word[23] = 1'b1;
    end
    if (n >= misframe_first && n < misframe_first + 16 && misframe_slots[n - misframe_first]) begin
      if (slot == 0) begin
        word[22:20] = misframe_tag;
      end else begin
        word[23] = 1'b1;
      end
    end
    return word;
  endfunction

  task automatic wait_until(input real t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  // --------------------------------------------------------------------------
  // DDR bus timing
  // --------------------------------------------------------------------------
  // I, tag and frame follow the rising edge by 2 to 20 ns and Q the falling
  // edge by the same; from 2 ns after an edge until then the bus carries a
  // random value, so a capture on the wrong edge reads garbage.
  initial begin : drive
    logic [23:0] word;
    real         rise;
    real         fall;
    real         delay_i;
    real         delay_q;
    logic [31:0] garbage;
    wait (running);
    forever begin
      wait (!paused);
      rise    = rise_time(cycle);
      fall    = rise + period_ns / 2.0;
      delay_i = 2.5 + real'(next_random() % 17000) / 1000.0;
      delay_q = 2.5 + real'(next_random() % 17000) / 1000.0;
      wait_until(rise);
      fe_clk = 1'b1;
      word   = next_word(cycle);
      wait_until(rise + 2.0);
      garbage  = next_random();
      fe_frame = garbage[13];
      fe_tag   = garbage[12:10];
      fe_data  = garbage[9:0];
      wait_until(rise + delay_i);
      fe_frame = word[23];
      fe_tag   = word[22:20];
      fe_data  = word[19:10];
      wait_until(fall);
      fe_clk = 1'b0;
      wait_until(fall + 2.0);
      garbage = next_random();
      fe_data = garbage[9:0];
      wait_until(fall + delay_q);
      fe_data = word[9:0];
      cycle++;
    end
  end

endmodule
