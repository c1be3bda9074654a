// ============================================================================
// host_tx.sv  --  output rings, chunk framing and host port
// ============================================================================
module host_tx
  import bbrx_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            pad_rst_n,
  input  logic            scan_en,

  output logic            host_clk,
  output logic [7:0]      host_data,
  output logic            host_valid,
  output logic            host_last,
  output logic            host_error,
  input  logic            host_ready,

  output logic [7:0][4:0] ring_free_hw,
  output logic [7:0][4:0] ring_wr_hw,
  output logic [7:0]      endq_full,
  input  logic            ring_push_valid,
  input  logic [2:0]      ring_push_channel,
  input  logic            ring_push_data,
  input  logic [2:0]      ring_push_bytes,
  input  logic            ring_push_end,
  input  logic            ring_push_error,
  input  logic [7:0]      chan_flush,
  input  logic [7:0]      chan_abort,

  output logic [7:0]      frame_closed,
  output logic [7:0]      frame_intact,
  output logic            ring_overflow,

  output logic            req_valid,
  output logic [2:0]      req_bank,
  output bank_req_t       req,
  input  logic            req_grant,
  input  logic            rsp_valid,
  input  logic [63:0]     rsp_data
);

  // ==========================================================================
  // Ring state per channel
  // ==========================================================================
  // Half-word counts: used holds every unsent half-word and each frame-end
  // record those of one closed frame, and open those of the frame still
  // being decoded, so used is the sum of the others. The oldest closed
  // frame, else the open one, is sent first.
  logic [7:0][4:0]      wr_hw;
  logic [7:0][4:0]      used_hw;
  logic [7:0][4:0]      open_hw;
  logic [7:0]           open_data;
  logic [7:0][1:0]      end_count;
  logic [7:0][1:0][4:0] end_hw;
  logic [7:0][1:0][1:0] end_bytes;
  logic [7:0][1:0]      end_error;
  logic [7:0]           start_of_frame;
  logic [7:0]           host_open;
  logic [7:0]           error_chunk;
  logic [7:0]           abort_seen;
  logic [7:0]           abort_edge;
  logic [7:0]           flush_seen;

  // Pushes and aborts take effect one cycle after they arrive, from
  // registers, with the flush and abort state of their arrival cycle.
  logic                 push_valid;
  logic [2:0]           push_channel;
  logic                 push_data;
  logic [2:0]           push_bytes;
  logic                 push_end;
  logic                 push_error;

  // chunk engine signals used by the ring state
  logic                 active;
  logic [2:0]           chunk_channel;
  logic [2:0]           chunk_hw;
  logic                 chunk_eof;
  logic                 chunk_sof;
  logic                 chunk_error_only;
  logic                 chunk_started;
  logic                 send_done;
  logic                 cut;
  logic [7:0]           commit_channel;
  logic [7:0]           commit_eof;
  logic                 header_staged;
  logic                 select;
  logic [2:0]           pick_channel;

  function automatic logic [4:0] ring_add(input logic [4:0] position, input logic [2:0] count);
    logic [5:0] sum;
    sum = {1'b0, position} + {3'd0, count};
    return (sum >= 6'(RING_HALVES)) ? 5'(sum - 6'(RING_HALVES)) : sum[4:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_hw          <= '0;
      used_hw        <= '0;
      open_hw        <= '0;
      open_data      <= '0;
      end_count      <= '0;
      end_hw         <= '0;
      end_bytes      <= '0;
      end_error      <= '0;
      start_of_frame <= '1;
      host_open      <= '0;
      error_chunk    <= '0;
      abort_seen     <= '0;
      abort_edge     <= '0;
      flush_seen     <= '0;
      push_valid     <= 1'b0;
      push_channel   <= 3'd0;
      push_data      <= 1'b0;
      push_bytes     <= 3'd0;
      push_end       <= 1'b0;
      push_error     <= 1'b0;
      frame_closed   <= '0;
      frame_intact   <= '0;
      ring_overflow  <= 1'b0;
    end else begin
      frame_closed  <= '0;
      frame_intact  <= '0;
      ring_overflow <= 1'b0;
      abort_seen    <= chan_abort;
      abort_edge    <= chan_abort & ~abort_seen;
      flush_seen    <= chan_flush;
      push_valid    <= ring_push_valid;
      push_channel  <= ring_push_channel;
      push_data     <= ring_push_data;
      push_bytes    <= ring_push_bytes;
      push_end      <= ring_push_end;
      push_error    <= ring_push_error;

      for (int c = 0; c < NUM_CHANNELS; c++) begin
        logic           push_here;
        logic           commit_here;
        logic [4:0]     used_next;
        logic [4:0]     open_next;
        logic [1:0]     count_next;
        logic [1:0][4:0] hw_next;
        logic [1:0][1:0] bytes_next;
        logic [1:0]     error_next;
        logic           data_next;

        push_here   = push_valid & (push_channel == 3'(c)) & ~flush_seen[c] & ~abort_seen[c];
        commit_here = commit_channel[c];
        used_next   = used_hw[c];
        open_next   = open_hw[c];
        count_next  = end_count[c];
        hw_next     = end_hw[c];
        bytes_next  = end_bytes[c];
        error_next  = end_error[c];
        data_next   = open_data[c];

        // a sent chunk frees its half-words
        if (commit_here) begin
          used_next = used_next - 5'(chunk_hw);
          if (count_next != 2'd0) begin
            hw_next[0] = hw_next[0] - 5'(chunk_hw);
          end else begin
            open_next = open_next - 5'(chunk_hw);
          end
          if (commit_eof[c]) begin
            hw_next[0]    = hw_next[1];
            bytes_next[0] = bytes_next[1];
            error_next[0] = error_next[1];
            count_next    = count_next - 2'd1;
          end
          start_of_frame[c] <= commit_eof[c];
        end

        // decoder pushes
        if (push_here && push_data) begin
          used_next = used_next + 5'd1;
          open_next = open_next + 5'd1;
          data_next = 1'b1;
          wr_hw[c] <= ring_add(wr_hw[c], 3'd1);
        end
        if (push_here && push_end && count_next != 2'd2) begin
          hw_next[count_next[0]]    = open_next;
          bytes_next[count_next[0]] = push_data ? 2'(push_bytes - 3'd1) : 2'd3;
          error_next[count_next[0]] = push_error;
          count_next                = count_next + 2'd1;
          open_next                 = 5'd0;
          data_next                 = 1'b0;
          frame_closed[c]          <= 1'b1;
          frame_intact[c]          <= ~push_error;
          ring_overflow            <= push_error;
        end

        // an overrun closes the open frame in error
        if (abort_edge[c] && data_next && count_next != 2'd2) begin
          hw_next[count_next[0]]    = open_next;
          bytes_next[count_next[0]] = 2'd3;
          error_next[count_next[0]] = 1'b1;
          count_next                = count_next + 2'd1;
          open_next                 = 5'd0;
          data_next                 = 1'b0;
          frame_closed[c]          <= 1'b1;
        end

        used_hw[c]   <= used_next;
        open_hw[c]   <= open_next;
        end_count[c] <= count_next;
        end_hw[c]    <= hw_next;
        end_bytes[c] <= bytes_next;
        end_error[c] <= error_next;
        open_data[c] <= data_next;

        // frames seen by the host
        if (header_staged && chunk_channel == 3'(c) && !chunk_error_only) begin
          if (chunk_eof) begin
            host_open[c] <= 1'b0;
          end else if (chunk_sof) begin
            host_open[c] <= 1'b1;
          end
        end
        if (select && chunk_channel == 3'(c) && chunk_error_only) begin
          error_chunk[c] <= 1'b0;
        end

        // a restart drops the ring, and a frame open at the host is ended
        // by the chunk in progress or by a header-only error chunk
        if (chan_flush[c]) begin
          wr_hw[c]          <= 5'd0;
          used_hw[c]        <= 5'd0;
          open_hw[c]        <= 5'd0;
          open_data[c]      <= 1'b0;
          end_count[c]      <= 2'd0;
          start_of_frame[c] <= 1'b1;
          host_open[c]      <= 1'b0;
          frame_closed[c]   <= 1'b0;
          frame_intact[c]   <= 1'b0;
          if (host_open[c] && !(active && chunk_channel == 3'(c) && chunk_started && !send_done)) begin
            error_chunk[c] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_ring_out
    assign ring_free_hw[c] = 5'(RING_HALVES) - used_hw[c];
    assign ring_wr_hw[c]   = wr_hw[c];
    assign endq_full[c]    = (end_count[c] == 2'd2);
  end

  // ==========================================================================
  // Chunk selection
  // ==========================================================================
  // The chunk fields of every channel are formed in parallel and the
  // round-robin pick only selects among them. While the engine is idle the
  // pick is loaded into the chunk registers every cycle, and a chunk starts
  // from them a cycle later.
  //
  // That pick is one cycle old. A later push only adds data, which the
  // frame-end records already allow for. A flush reaches the pick and the
  // start through a register, and a chunk whose flush rises in its start
  // cycle is cut before its header in the next. The first idle cycle after
  // a chunk is skipped, since its pick still shows the chunk's half-words.
  logic [7:0]      sendable;
  logic [2:0]      last_channel;
  logic [7:0]      flush_recent;
  logic [7:0]      first_later;
  logic [7:0]      first_any;
  logic            pick_valid;
  logic            chunk_closed;
  logic [7:0]      after_last;
  logic [7:0]      later;
  logic [7:0]      pick_onehot;

  logic [7:0]      head_eof;
  logic [7:0][2:0] head_hw;
  logic [7:0][4:0] head_bytes;
  logic [7:0]      head_error;
  logic [7:0][4:0] head_read_hw;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_candidate
    logic [4:0] record_hw;
    logic [5:0] read_wrap;

    assign sendable[c] = error_chunk[c]
                       | (~flush_seen[c] & ((end_count[c] != 2'd0) | (used_hw[c] >= 5'd4)));

    // at most four half-words, the end record's count if fewer
    assign record_hw     = end_hw[c][0];
    assign head_eof[c]   = (end_count[c] != 2'd0) & (record_hw <= 5'd4);
    assign head_hw[c]    = head_eof[c] ? record_hw[2:0] : 3'd4;
    assign head_error[c] = head_eof[c] & end_error[c][0];

    always_comb begin
      if (!head_eof[c]) begin
        head_bytes[c] = 5'd16;
      end else if (record_hw == 5'd0) begin
        head_bytes[c] = 5'd0;
      end else begin
        head_bytes[c] = {record_hw[2:0] - 3'd1, 2'd0} + {3'd0, end_bytes[c][0]} + 5'd1;
      end
    end

    // oldest unsent half-word, behind the write position by the used count
    assign read_wrap       = {1'b0, wr_hw[c]} - {1'b0, used_hw[c]};
    assign head_read_hw[c] = read_wrap[5] ? 5'(read_wrap + 6'(RING_HALVES)) : read_wrap[4:0];
  end

  // round robin: the lowest sendable channel above the last one, else the
  // lowest of all
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      after_last[c] = (3'(c) > last_channel);
    end
    later = sendable & after_last;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      first_later[c] = later[c];
      first_any[c]   = sendable[c];
      for (int below = 0; below < c; below++) begin
        first_later[c] = first_later[c] & ~later[below];
        first_any[c]   = first_any[c] & ~sendable[below];
      end
    end
    pick_onehot = (later != '0) ? first_later : first_any;
  end

  assign flush_recent = chan_flush | flush_seen;
  assign select       = ~active & ~chunk_closed & pick_valid
                      & (chunk_error_only | ~flush_seen[chunk_channel]);

  logic       pick_eof;
  logic [2:0] pick_hw;
  logic [4:0] pick_bytes;
  logic       pick_error;
  logic [4:0] read_hw;
  logic       pick_sof;
  logic       pick_error_only;

  always_comb begin
    pick_channel    = 3'd0;
    pick_eof        = 1'b0;
    pick_hw         = 3'd0;
    pick_bytes      = 5'd0;
    pick_error      = 1'b0;
    read_hw         = 5'd0;
    pick_sof        = 1'b0;
    pick_error_only = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      pick_channel    = pick_channel | ({3{pick_onehot[c]}} & 3'(c));
      pick_eof        = pick_eof | (pick_onehot[c] & head_eof[c]);
      pick_hw         = pick_hw | ({3{pick_onehot[c]}} & head_hw[c]);
      pick_bytes      = pick_bytes | ({5{pick_onehot[c]}} & head_bytes[c]);
      pick_error      = pick_error | (pick_onehot[c] & head_error[c]);
      read_hw         = read_hw | ({5{pick_onehot[c]}} & head_read_hw[c]);
      pick_sof        = pick_sof | (pick_onehot[c] & start_of_frame[c]);
      pick_error_only = pick_error_only | (pick_onehot[c] & error_chunk[c]);
    end
  end

  // ==========================================================================
  // Chunk engine
  // ==========================================================================
  logic [4:0]       chunk_bytes;
  logic [7:0]       chunk_header;
  logic             chunk_last_error;
  logic [4:0]       fetch_hw;
  logic [2:0]       fetch_count;
  logic [2:0]       return_count;
  logic             fetch_more;
  logic             request_free;
  logic [7:0]       request_addr;
  logic             finishing;
  logic             chunk_end;
  logic [3:0][31:0] chunk_buffer;
  logic [4:0]       send_index;
  logic             start_parity;

  logic             stage_valid;
  logic [7:0]       stage_data;
  logic             stage_last;
  logic             stage_error;
  logic             stage_pop;
  logic             stage_force;

  logic             cut_now;
  logic             stage_free;
  logic [4:0]       data_index;
  logic [31:0]      buffer_word;
  logic             byte_ready;
  logic [7:0]       next_byte;
  logic             next_last;

  assign chunk_started = (send_index != 5'd0);
  assign cut_now       = active & ~send_done & ~chunk_error_only & flush_recent[chunk_channel];
  assign stage_force   = cut_now & chunk_started & stage_valid;
  assign stage_free    = ~stage_valid | stage_pop;
  assign data_index    = send_index - 5'd1;
  assign byte_ready    = ~chunk_started | (return_count > {1'b0, data_index[3:2]});
  assign buffer_word   = chunk_buffer[data_index[3:2]];
  assign next_byte     = chunk_started ? buffer_word[8 * data_index[1:0] +: 8] : chunk_header;
  assign next_last     = (send_index == chunk_bytes);
  assign header_staged = active & ~send_done & ~chunk_started & ~cut_now & stage_free;
  assign chunk_end     = active & ~finishing & send_done & ~req_valid & (return_count == fetch_count);

  // Reads, one per half-word, are driven from the request register. The
  // next read is decided ahead of the grant, which only loads it.
  assign fetch_more   = active & ~finishing & ~cut & (fetch_count < chunk_hw);
  assign request_free = ~req_valid | req_grant;

  assign req_bank  = chunk_channel;
  assign req.addr  = request_addr;
  assign req.write = 1'b0;
  assign req.mask  = 2'b00;
  assign req.wdata = 64'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active           <= 1'b0;
      last_channel     <= 3'd7;
      chunk_channel    <= 3'd0;
      chunk_hw         <= 3'd0;
      chunk_bytes      <= 5'd0;
      chunk_header     <= 8'd0;
      chunk_eof        <= 1'b0;
      chunk_sof        <= 1'b0;
      chunk_last_error <= 1'b0;
      chunk_error_only <= 1'b0;
      start_parity     <= 1'b0;
      fetch_hw         <= 5'd0;
      fetch_count      <= 3'd0;
      return_count     <= 3'd0;
      req_valid        <= 1'b0;
      request_addr     <= 8'd0;
      finishing        <= 1'b0;
      pick_valid       <= 1'b0;
      chunk_closed     <= 1'b0;
      commit_channel   <= '0;
      commit_eof       <= '0;
      send_index       <= 5'd0;
      send_done        <= 1'b0;
      cut              <= 1'b0;
      stage_valid      <= 1'b0;
      stage_data       <= 8'd0;
      stage_last       <= 1'b0;
      stage_error      <= 1'b0;
    end else begin
      // new chunk
      pick_valid   <= |sendable;
      chunk_closed <= finishing;
      if (select) begin
        active       <= 1'b1;
        last_channel <= chunk_channel;
      end
      if (!active && !select) begin
        chunk_channel <= pick_channel;
        fetch_count   <= 3'd0;
        return_count  <= 3'd0;
        send_index    <= 5'd0;
        send_done     <= 1'b0;
        cut           <= 1'b0;
        fetch_hw      <= read_hw;
        start_parity  <= read_hw[0];
        if (pick_error_only) begin
          chunk_error_only <= 1'b1;
          chunk_hw         <= 3'd0;
          chunk_bytes      <= 5'd0;
          chunk_eof        <= 1'b0;
          chunk_sof        <= 1'b0;
          chunk_last_error <= 1'b1;
          chunk_header     <= {1'b0, 1'b1, 1'b0, 1'b0, 1'b0, pick_channel};
        end else begin
          chunk_error_only <= 1'b0;
          chunk_hw         <= pick_hw;
          chunk_bytes      <= pick_bytes;
          chunk_eof        <= pick_eof;
          chunk_sof        <= pick_sof;
          chunk_last_error <= pick_error;
          chunk_header     <= {1'b0, pick_error, pick_eof, pick_sof, 1'b0, pick_channel};
        end
      end

      // ring reads
      if (request_free) begin
        req_valid <= fetch_more;
      end
      if (request_free && fetch_more) begin
        request_addr <= ADDR_RING + {4'd0, fetch_hw[4:1]};
        fetch_count  <= fetch_count + 3'd1;
        fetch_hw     <= ring_add(fetch_hw, 3'd1);
      end
      if (rsp_valid && active) begin
        chunk_buffer[return_count[1:0]] <= (start_parity ^ return_count[0]) ? rsp_data[63:32] : rsp_data[31:0];
        return_count                    <= return_count + 3'd1;
      end

      // staging register towards the port
      if (stage_pop) begin
        stage_valid <= 1'b0;
      end
      if (cut_now) begin
        cut       <= 1'b1;
        send_done <= 1'b1;
        if (stage_force && !stage_pop) begin
          stage_last  <= 1'b1;
          stage_error <= 1'b1;
        end else if (chunk_started && !stage_valid) begin
          stage_valid <= 1'b1;
          stage_data  <= next_byte;
          stage_last  <= 1'b1;
          stage_error <= 1'b1;
        end
      end else if (active && !send_done && stage_free && byte_ready) begin
        stage_valid <= 1'b1;
        stage_data  <= next_byte;
        stage_last  <= next_last;
        stage_error <= next_last & chunk_last_error;
        send_index  <= send_index + 5'd1;
        send_done   <= next_last;
      end

      // A chunk ends once its reads are back. Its half-words are freed one
      // cycle later, from registered per-channel strobes, and selection
      // waits for that.
      commit_channel <= '0;
      commit_eof     <= '0;
      if (chunk_end) begin
        finishing <= 1'b1;
        if (!cut && !chunk_error_only) begin
          commit_channel[chunk_channel] <= 1'b1;
          commit_eof[chunk_channel]     <= chunk_eof;
        end
      end
      if (finishing) begin
        finishing <= 1'b0;
        active    <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Host port
  // ==========================================================================
  // These registers take a synchronized copy of the pad reset and have no
  // asynchronous clear, so a high phase of host_clk that has started when
  // rst_n falls finishes at full width with its data held. No high phase is
  // left by the second cycle of the port reset, so from then on they clear
  // unconditionally, which also settles a start from unknown values.
  logic port_live;
  logic port_live_last;
  logic port_clear;
  logic phase_second;
  logic taken;
  logic rise_edge;
  logic fall_edge;
  logic load;
  logic port_clk;

  sync_bit u_port_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (pad_rst_n),
    .q     (port_live)
  );

  always_ff @(posedge clk) begin
    port_live_last <= port_live;
  end

  assign port_clear = ~port_live & ~port_live_last;

  assign rise_edge = ~host_clk & phase_second;
  assign fall_edge = host_clk & phase_second;
  assign load      = port_live & fall_edge & (~host_valid | taken);
  assign stage_pop = load & stage_valid;

  // the data registers clock only to load a byte or to clear in reset
  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (load | ~port_live),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge clk) begin
    if (port_clear) begin
      taken        <= 1'b0;
      host_clk     <= 1'b0;
      phase_second <= 1'b0;
    end else if (!port_live) begin
      taken <= 1'b0;
      if (host_clk && !phase_second) begin
        phase_second <= 1'b1;
      end else begin
        host_clk     <= 1'b0;
        phase_second <= 1'b0;
      end
    end else begin
      phase_second <= ~phase_second;
      if (phase_second) begin
        host_clk <= ~host_clk;
      end
      if (rise_edge) begin
        taken <= host_valid & host_ready;
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (port_clear) begin
      host_valid <= 1'b0;
      host_data  <= 8'd0;
      host_last  <= 1'b0;
      host_error <= 1'b0;
    end else if (!port_live) begin
      if (!host_clk || phase_second) begin
        host_valid <= 1'b0;
        host_data  <= 8'd0;
        host_last  <= 1'b0;
        host_error <= 1'b0;
      end
    end else begin
      host_valid <= stage_valid;
      host_data  <= stage_data;
      host_last  <= stage_last | stage_force;
      host_error <= stage_error | stage_force;
    end
  end

  // The host port's multicycle paths rest on these two: outputs change only
  // at the clk edge where host_clk falls, and host_ready is sampled only at
  // the clk edge where host_clk rises.
  outputs_at_fall : assert property (@(posedge clk)
    (port_live && $past(port_live) && !$stable({host_valid, host_data, host_last, host_error}))
      |-> $fell(host_clk));
  ready_at_rise : assert property (@(posedge clk)
    (port_live && $past(port_live) && !$stable(taken)) |-> $rose(host_clk));

endmodule
