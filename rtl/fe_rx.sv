// ============================================================================
// fe_rx.sv  --  front-end capture, sample FIFO and history writer
// ============================================================================
module fe_rx
  import bbrx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pad_rst_n,
  input  logic       scan_en,

  input  logic       fe_clk,
  input  logic       fe_frame,
  input  logic [2:0] fe_tag,
  input  logic [9:0] fe_data,

  input  logic       fe_reset,
  output logic       fe_reset_busy,
  output logic       fifo_overflow,
  output logic       frame_error,

  output logic       smp_valid,
  input  logic       smp_room,
  output logic [2:0] smp_channel,
  output logic [9:0] smp_i,
  output logic [9:0] smp_q,
  output logic [6:0] smp_index,

  output logic       req_valid,
  output logic [2:0] req_bank,
  output bank_req_t  req,
  input  logic       req_grant
);

  // ==========================================================================
  // Front-end clock domain
  // ==========================================================================
  logic        fe_rst_n;
  logic        clear_request;
  logic        fe_clear_sync;
  logic        fe_clear;
  logic        fe_held;
  logic        capture_frame;
  logic [2:0]  capture_tag;
  logic [9:0]  capture_i;
  logic        fifo_dropped;
  logic        overflow_toggle;

  reset_sync u_fe_reset (
    .clk     (fe_clk),
    .arst_n  (pad_rst_n),
    .scan_en (scan_en),
    .rst_n   (fe_rst_n)
  );

  sync_bit u_clear_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (clear_request),
    .q     (fe_clear_sync)
  );

  assign fe_clear = fe_clear_sync & ~scan_en;

  // reports to the core side that this side is held
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      fe_held <= 1'b1;
    end else begin
      fe_held <= fe_clear;
    end
  end

  // I, tag and frame at the falling edge
  always_ff @(negedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      capture_frame <= 1'b0;
      capture_tag   <= 3'd0;
      capture_i     <= 10'd0;
    end else begin
      capture_frame <= fe_frame;
      capture_tag   <= fe_tag;
      capture_i     <= fe_data;
    end
  end

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (fifo_dropped) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // ==========================================================================
  // Sample FIFO; Q joins at the rising edge
  // ==========================================================================
  logic        core_hold;
  logic        fifo_empty;
  logic        fifo_pop;
  logic [23:0] fifo_data;

  fe_fifo u_fifo (
    .wr_clk     (fe_clk),
    .wr_rst_n   (fe_rst_n),
    .wr_clear   (fe_clear),
    .wr_valid   (1'b1),
    .wr_data    ({capture_frame, capture_tag, capture_i, fe_data}),
    .wr_dropped (fifo_dropped),
    .rd_clk     (clk),
    .rd_rst_n   (rst_n),
    .rd_clear   (core_hold),
    .rd_pop     (fifo_pop),
    .rd_empty   (fifo_empty),
    .rd_data    (fifo_data)
  );

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Front-end reset handshake
  // --------------------------------------------------------------------------
  // The request stays up until the front-end side reports that it is held,
  // and the core side stays held until that report has cleared again.
  // FE_RESET is registered here on arrival because it comes from the
  // register file across the die, and the hold it produces is registered
  // again because it fans out to this unit and the scheduler.
  logic fe_held_sync;
  logic fe_reset_q;
  logic fe_reset_now;
  logic hold_next;
  logic hold_q;

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_held_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fe_held),
    .q     (fe_held_sync)
  );

  assign fe_reset_now = fe_reset_q & ~scan_en;
  assign hold_next    = fe_reset_now | clear_request | fe_held_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_reset_q    <= 1'b0;
      clear_request <= 1'b0;
      hold_q        <= 1'b1;
    end else begin
      fe_reset_q    <= fe_reset;
      clear_request <= fe_reset_now | (clear_request & ~fe_held_sync);
      hold_q        <= hold_next;
    end
  end

  assign core_hold     = hold_q & ~scan_en;
  assign fe_reset_busy = core_hold;

  // --------------------------------------------------------------------------
  // Overflow report
  // --------------------------------------------------------------------------
  logic overflow_sync;
  logic overflow_seen;

  sync_bit u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
      fifo_overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      fifo_overflow <= overflow_sync ^ overflow_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Pop, paced to one sample in eight cycles
  // --------------------------------------------------------------------------
  // pop_open allows a pop in this cycle. It is registered from the next
  // pace, hold and write request, so the hold and the grant reach the wide
  // entry load only through this flop, and the FIFO is never popped while
  // it is cleared. Acquisition's queue room arrives through a register of
  // its own. The room is then up to three cycles old, which is safe because
  // a popped sample reaches the queue count within four cycles and the pace
  // keeps pops eight cycles apart.
  logic [2:0]  pace;
  logic        popped;
  logic        pop_open;
  logic        room;
  logic        req_valid_next;
  logic        pace_idle_next;
  logic [23:0] entry;

  assign fifo_pop       = pop_open & ~fifo_empty;
  assign pace_idle_next = core_hold | (~fifo_pop & (pace <= 3'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace     <= 3'd0;
      popped   <= 1'b0;
      pop_open <= 1'b0;
      room     <= 1'b0;
    end else begin
      room     <= smp_room;
      pop_open <= pace_idle_next & ~hold_next & ~req_valid_next & room;
      if (core_hold) begin
        pace   <= 3'd0;
        popped <= 1'b0;
      end else begin
        popped <= fifo_pop;
        if (fifo_pop) begin
          pace <= 3'd7;
        end else if (pace != 3'd0) begin
          pace <= pace - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      entry <= fifo_data;
    end
  end

  // --------------------------------------------------------------------------
  // Channel lookup and framing check
  // --------------------------------------------------------------------------
  // The channel's history position is looked up in the cycle after the pop,
  // and every load enable of the cycle after that is registered here, so
  // the wide loads hang on a flop each. The previous entry updated the
  // position at least six cycles earlier, and the entry register holds
  // until the next pop. An entry is dropped if the hold will be up in the
  // cycle it is used.
  logic             aligned;
  logic [7:0][1:0]  slot;
  logic [7:0][4:0]  word;
  logic             entry_frame;
  logic [2:0]       entry_tag;
  logic [9:0]       entry_i;
  logic [9:0]       entry_q;
  logic             live;
  logic             good;
  logic [1:0]       lookup_slot;
  logic [7:0]       lookup_hot;

  logic             accept;
  logic             misframed;
  logic             write;
  logic             write_data;
  logic [7:0]       load_low;
  logic [7:0]       load_mid;
  logic [7:0]       step;
  logic [7:0]       advance;
  logic [1:0]       entry_slot;
  logic [4:0]       entry_word;
  logic [4:0][2:0]  recent_tag;
  logic [4:0]       recent_valid;
  logic             repeated;

  assign entry_frame = entry[23];
  assign entry_tag   = entry[22:20];
  assign entry_i     = entry[19:10];
  assign entry_q     = entry[9:0];
  assign live        = popped & ~core_hold & ~hold_next;
  assign good        = ((entry_tag == 3'd0) ? (aligned | entry_frame) : (aligned & ~entry_frame)) & ~repeated;
  assign lookup_slot = slot[entry_tag];
  assign lookup_hot  = 8'd1 << entry_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept     <= 1'b0;
      misframed  <= 1'b0;
      write      <= 1'b0;
      write_data <= 1'b0;
      load_low   <= '0;
      load_mid   <= '0;
      step       <= '0;
      advance    <= '0;
    end else begin
      accept     <= live & good;
      misframed  <= live & entry_frame & (entry_tag != 3'd0);
      write      <= live & good & (lookup_slot == 2'd2);
      write_data <= popped & (lookup_slot == 2'd2);
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        load_low[c] <= live & good & lookup_hot[c] & (lookup_slot == 2'd0);
        load_mid[c] <= live & good & lookup_hot[c] & (lookup_slot == 2'd1);
        step[c]     <= live & good & lookup_hot[c];
        advance[c]  <= live & good & lookup_hot[c] & (lookup_slot == 2'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (popped) begin
      entry_slot <= lookup_slot;
      entry_word <= word[entry_tag];
    end
  end

  // --------------------------------------------------------------------------
  // Channels of the last five accepted entries
  // --------------------------------------------------------------------------
  // acq's registered channel state needs three samples of other channels
  // between two samples of one channel; this guard keeps five. In the round
  // order the other seven lie between them, but around a FIFO overflow or a
  // misframed entry two could come closer. An entry of channel c is taken
  // only if channel c + j, for j = 0 to 4, is not among the last 5 - j
  // accepted entries: c itself is not among the last five, and taking it
  // leaves each of the next four channels of the round at least five
  // samples apart when it comes. Entries in the round order, without a gap,
  // are all taken again from the eighth after the last lost or misframed
  // one, whatever the window holds.
  always_comb begin
    repeated = 1'b0;
    for (int k = 0; k < 5; k++) begin
      repeated = repeated | (recent_valid[k] & (3'(recent_tag[k] - entry_tag) <= 3'(4 - k)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_tag   <= '0;
      recent_valid <= '0;
    end else if (core_hold) begin
      recent_valid <= '0;
    end else if (accept) begin
      recent_tag   <= {recent_tag[3:0], entry_tag};
      recent_valid <= {recent_valid[3:0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned     <= 1'b0;
      frame_error <= 1'b0;
    end else if (core_hold) begin
      aligned     <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= misframed;
      if (accept) begin
        aligned <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // History position per channel
  // --------------------------------------------------------------------------
  logic [4:0] entry_word_next;

  assign entry_word_next = (entry_word == 5'(HIST_WORDS - 1)) ? 5'd0 : entry_word + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      word <= '0;
    end else if (core_hold) begin
      slot <= '0;
      word <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (advance[c]) begin
          slot[c] <= 2'd0;
          word[c] <= entry_word_next;
        end else if (step[c]) begin
          slot[c] <= entry_slot + 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample stream to acquisition
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid   <= 1'b0;
      smp_channel <= 3'd0;
      smp_i       <= 10'd0;
      smp_q       <= 10'd0;
      smp_index   <= 7'd0;
    end else begin
      smp_valid <= accept;
      if (accept) begin
        smp_channel <= entry_tag;
        smp_i       <= entry_i;
        smp_q       <= entry_q;
        smp_index   <= {entry_word, 1'b0} + {2'd0, entry_word} + {5'd0, entry_slot};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packing, three samples a history word
  // --------------------------------------------------------------------------
  // The half-word mask cannot place a 20-bit sample, so the first two
  // samples of a word wait here and the third writes all three.
  logic [7:0][19:0] pack_low;
  logic [7:0][19:0] pack_mid;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (load_low[c]) begin
        pack_low[c] <= {entry_q, entry_i};
      end
      if (load_mid[c]) begin
        pack_mid[c] <= {entry_q, entry_i};
      end
    end
  end

  assign req_valid_next = write | (req_valid & ~req_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= req_valid_next;
    end
  end

  // The data may load without the framing checks, because no write is
  // pending while an entry is in the lookup.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_bank <= 3'd0;
      req      <= '0;
    end else if (write_data) begin
      req_bank  <= entry_tag;
      req.addr  <= ADDR_HIST + {3'd0, entry_word};
      req.write <= 1'b1;
      req.mask  <= 2'b11;
      req.wdata <= {4'd0, entry_q, entry_i, pack_mid[entry_tag], pack_low[entry_tag]};
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) !(fifo_pop && hold_q))
    else $error("fe_rx: FIFO popped while the core side is held");

endmodule
