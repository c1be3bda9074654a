// ============================================================================
// acq.sv  --  STF search, LTF timing, CFO and derotation
// ============================================================================
module acq
  import bbrx_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            smp_valid,
  output logic            smp_room,
  input  logic [2:0]      smp_channel,
  input  logic [9:0]      smp_i,
  input  logic [9:0]      smp_q,
  input  logic [6:0]      smp_index,

  input  logic [7:0]      chan_search,
  input  logic [7:0]      chan_stop,
  input  logic [7:0][1:0] buf_busy,
  input  logic [7:0]      stf_threshold,

  input  logic            slip_valid,
  input  logic [2:0]      slip_channel,
  input  logic            slip_late,

  output logic            sym_valid,
  output logic [2:0]      sym_channel,
  output logic [1:0]      sym_kind,
  output logic            sym_buf,
  output logic            stf_found,
  output logic [2:0]      stf_channel,
  output logic            overrun_valid,
  output logic [2:0]      overrun_channel,

  output logic            req_valid,
  output logic [2:0]      req_bank,
  output bank_req_t       req,
  input  logic            req_grant,
  input  logic            rsp_valid,
  input  logic [63:0]     rsp_data
);

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------
  localparam logic [2:0] MODE_IDLE    = 3'd0;
  localparam logic [2:0] MODE_SEARCH  = 3'd1;
  localparam logic [2:0] MODE_PLATEAU = 3'd2;
  localparam logic [2:0] MODE_WAIT    = 3'd3;
  localparam logic [2:0] MODE_LTF1    = 3'd4;
  localparam logic [2:0] MODE_LTF2    = 3'd5;
  localparam logic [2:0] MODE_FINE    = 3'd6;
  localparam logic [2:0] MODE_DATA    = 3'd7;

  localparam int WINDOW        = 16;
  localparam int SEARCH_SETTLE = 32;
  localparam int PERSIST       = 24;
  localparam int PLATEAU_MIN   = 24;
  localparam int PLATEAU_MAX   = 640;
  localparam int LAG_FIRST     = 68;
  localparam int LAG_DECIDE    = 104;
  localparam int LTF_START     = 124;
  localparam int DATA_RESUME   = 130;
  localparam int SLIP_COUNT    = 144;
  localparam int SYMBOL_LAST   = 159;
  localparam int COUNT_MAX     = 1023;
  localparam int SLOT_LAST     = 9;

  // scratch fields, by mode
  localparam int CRE  = 0;    // correlation, real, 21 bits
  localparam int CIM  = 21;   // correlation, imaginary, 21 bits
  localparam int POW  = 42;   // window power, 20 bits
  localparam int PER  = 62;   // persistence count, 6 bits
  localparam int ARE  = 68;   // plateau sum, real, 30 bits
  localparam int AIM  = 98;   // plateau sum, imaginary, 30 bits
  localparam int LRE  = 0;    // lag l real at LRE + 14 l
  localparam int LIM  = 70;   // lag l imaginary at LIM + 14 l
  localparam int FRE  = 0;    // fine product sum, real, 24 bits
  localparam int FIM  = 24;   // fine product sum, imaginary, 24 bits
  localparam int XPI  = 48;   // copy 1 point, I, 8 bits
  localparam int XPQ  = 56;   // copy 1 point, Q, 8 bits
  localparam int YPI  = 140;  // last point, I, 8 bits
  localparam int YPQ  = 148;  // last point, Q, 8 bits
  localparam int SCRATCH_BITS = 156;

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------
  function automatic logic [4:0] third(input logic [6:0] position);
    logic [15:0] product;
    product = ({9'd0, position} << 7) + ({9'd0, position} << 5) + ({9'd0, position} << 3) +
              ({9'd0, position} << 1) + {9'd0, position};
    return product[13:9];
  endfunction

  function automatic logic [6:0] ring_back(input logic [6:0] index, input logic [6:0] back);
    logic [7:0] sum;
    sum = {1'b0, index} + 8'd72 - {1'b0, back};
    if (sum >= 8'd72) begin
      sum = sum - 8'd72;
    end
    return sum[6:0];
  endfunction

  function automatic logic [14:0] magnitude(input logic [13:0] a, input logic [13:0] b);
    if (a >= b) begin
      return {1'b0, a} + {2'b00, b[13:1]};
    end
    return {1'b0, b} + {2'b00, a[13:1]};
  endfunction

  // ------------------------------------------------------------------------
  // Per-channel registers outside the slot
  // ------------------------------------------------------------------------
  logic [7:0] stop_flag;
  logic [7:0] slip_pending;
  logic [7:0] slip_direction;

  // ------------------------------------------------------------------------
  // Channel state, one gated bank of registers per channel
  // ------------------------------------------------------------------------
  logic [7:0][2:0]              ch_mode;
  logic [7:0][9:0]              ch_count;
  logic [7:0][19:0]             ch_theta;
  logic [7:0][16:0]             ch_freq;
  logic [7:0]                   ch_buf;
  logic [7:0][SCRATCH_BITS-1:0] ch_scratch;

  logic [7:0]              ch_clk;
  logic                    wb_fire;
  logic [2:0]              dk_channel;
  logic [2:0]              wb_mode;
  logic [9:0]              wb_count;
  logic [19:0]             wb_theta;
  logic [16:0]             wb_freq;
  logic                    wb_buf;
  logic [SCRATCH_BITS-1:0] wb_scratch;
  logic                    scratch_clear;
  logic                    wb_clear_slip;
  logic [SCRATCH_BITS-1:0] wb_stored;

  assign wb_stored = scratch_clear ? '0 : wb_scratch;

  for (genvar c = 0; c < 8; c++) begin : g_channel
    clock_gate u_gate (
      .clk       (clk),
      .enable    (wb_fire && (dk_channel == 3'(c))),
      .scan_en   (scan_en),
      .gated_clk (ch_clk[c])
    );

    logic [2:0]              mode;
    logic [9:0]              count;
    logic [19:0]             theta;
    logic [16:0]             freq;
    logic                    buffer;
    logic [SCRATCH_BITS-1:0] scratch;

    always_ff @(posedge ch_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        mode <= MODE_IDLE;
      end else begin
        mode <= wb_mode;
      end
    end

    always_ff @(posedge ch_clk[c]) begin
      count   <= wb_count;
      theta   <= wb_theta;
      freq    <= wb_freq;
      buffer  <= wb_buf;
      scratch <= wb_stored;
    end

    assign ch_mode[c]    = mode;
    assign ch_count[c]   = count;
    assign ch_theta[c]   = theta;
    assign ch_freq[c]    = freq;
    assign ch_buf[c]     = buffer;
    assign ch_scratch[c] = scratch;
  end

  // ------------------------------------------------------------------------
  // Sample queue
  // ------------------------------------------------------------------------
  // An entry is filled on arrival, marked by the fetch stage with the mode it
  // found, and freed when the slot takes it.
  logic [2:0] queue_channel [4];
  logic [9:0] queue_i       [4];
  logic [9:0] queue_q       [4];
  logic [6:0] queue_index   [4];
  logic [2:0] queue_mode    [4];
  logic       queue_fresh   [4];
  logic [1:0] queue_reads   [4];

  logic [1:0] write_pointer;
  logic [1:0] fetch_pointer;
  logic [1:0] slot_pointer;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic [2:0] unfetched;
  logic [1:0] fetched;

  logic       fetch_start;
  logic       fetch_done;
  logic       slot_start;

  assign unfetched = queue_count - {1'b0, fetched};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      slot_pointer  <= '0;
      queue_count   <= '0;
      fetched       <= '0;
    end else begin
      if (smp_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (fetch_done) begin
        fetch_pointer <= fetch_pointer + 2'd1;
      end
      if (slot_start) begin
        slot_pointer <= slot_pointer + 2'd1;
      end
      queue_count <= queue_count_next;
      fetched     <= fetched + {1'b0, fetch_done} - {1'b0, slot_start};
    end
  end

  // Room for one more sample holds the front end's FIFO back, so a backlog
  // there drains no faster than the slots take samples.
  assign queue_count_next = queue_count + {2'b00, smp_valid} - {2'b00, slot_start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_room <= 1'b0;
    end else begin
      smp_room <= queue_count_next < 3'd4;
    end
  end

  queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(smp_valid && queue_count == 3'd4 && !slot_start));

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      queue_channel[write_pointer] <= smp_channel;
      queue_i[write_pointer]       <= smp_i;
      queue_q[write_pointer]       <= smp_q;
      queue_index[write_pointer]   <= smp_index;
    end
  end

  // ------------------------------------------------------------------------
  // Fetch stage
  // ------------------------------------------------------------------------
  logic [2:0] fetch_channel;
  logic [7:0] fetch_select;
  logic [6:0] fetch_index;
  logic       fetch_wait;
  logic [2:0] fetch_stored;
  logic       fetch_stop;
  logic       fetch_search;
  logic [6:0] fetch_position;
  logic [2:0] fetch_mode;
  logic       fetch_fresh;
  logic [1:0] fetch_reads;
  logic [6:0] fetch_back16;
  logic [6:0] fetch_back32;
  logic [4:0] fetch_word16;
  logic [4:0] fetch_word32;
  logic [1:0] fetch_lane16;
  logic [1:0] fetch_lane32;

  logic       read_busy;
  logic       read_second;
  logic       read_last;
  logic       read_complete;
  logic [2:0] read_bank;
  logic [7:0] read_address [2];
  logic [2:0] read_tag     [2];
  logic       read_take;

  // The entry under the fetch pointer is copied to registers, the channel
  // one-hot, so the fetch decision starts from flops. The copy lags by a
  // cycle, so a fetch waits a cycle after the pointer moves or the entry is
  // written.
  always_ff @(posedge clk) begin
    fetch_channel <= queue_channel[fetch_pointer];
    fetch_select  <= 8'd1 << queue_channel[fetch_pointer];
    fetch_index   <= queue_index[fetch_pointer];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_wait <= 1'b1;
    end else begin
      fetch_wait <= fetch_done || (smp_valid && write_pointer == fetch_pointer);
    end
  end

  fetch_copy_valid : assert property (@(posedge clk) disable iff (!rst_n)
    fetch_start |-> fetch_select == (8'd1 << queue_channel[fetch_pointer]) &&
                    fetch_channel == queue_channel[fetch_pointer] &&
                    fetch_index == queue_index[fetch_pointer]);

  always_comb begin
    fetch_stored   = '0;
    fetch_stop     = 1'b0;
    fetch_search   = 1'b0;
    fetch_position = '0;
    for (int c = 0; c < 8; c++) begin
      if (fetch_select[c]) begin
        fetch_stored   = fetch_stored | ch_mode[c];
        fetch_stop     = fetch_stop | stop_flag[c];
        fetch_search   = fetch_search | chan_search[c];
        fetch_position = fetch_position | ch_count[c][6:0];
      end
    end
  end

  always_comb begin
    fetch_fresh = 1'b1;
    if (fetch_stop) begin
      fetch_mode = fetch_search ? MODE_SEARCH : MODE_IDLE;
    end else if (fetch_stored == MODE_IDLE && fetch_search) begin
      fetch_mode = MODE_SEARCH;
    end else if (fetch_stored == MODE_SEARCH && !fetch_search) begin
      fetch_mode = MODE_IDLE;
    end else begin
      fetch_mode  = fetch_stored;
      fetch_fresh = 1'b0;
    end

    case (fetch_mode)
      MODE_SEARCH, MODE_PLATEAU: fetch_reads = 2'd2;
      MODE_LTF2:                 fetch_reads = 2'd1;
      default:                   fetch_reads = 2'd0;
    endcase
  end

  // The last read of an entry completes its fetch a cycle after its grant,
  // so the grant reaches only the read registers.
  assign fetch_start = !read_busy && !read_complete && !fetch_wait && (unfetched != 3'd0) && (fetched != 2'd2);
  assign fetch_done  = (fetch_start && (fetch_reads == 2'd0)) || read_complete;

  assign fetch_back16 = ring_back(fetch_index, 7'd16);
  assign fetch_back32 = ring_back(fetch_index, 7'd32);
  assign fetch_word16 = third(fetch_back16);
  assign fetch_word32 = third(fetch_back32);
  assign fetch_lane16 = 2'(fetch_back16 - {1'b0, fetch_word16, 1'b0} - {2'b00, fetch_word16});
  assign fetch_lane32 = 2'(fetch_back32 - {1'b0, fetch_word32, 1'b0} - {2'b00, fetch_word32});

  // read tags: bit 2 selects a point, bits 1:0 the history lane or half
  always_ff @(posedge clk) begin
    if (fetch_start) begin
      queue_mode[fetch_pointer]  <= fetch_mode;
      queue_fresh[fetch_pointer] <= fetch_fresh;
      queue_reads[fetch_pointer] <= fetch_reads;
      read_bank                  <= fetch_channel;
      if (fetch_mode == MODE_LTF2) begin
        read_address[0] <= ADDR_FFT0 + {2'b00, fetch_position[6:1]};
        read_tag[0]     <= {2'b10, fetch_position[0]};
      end else begin
        read_address[0] <= ADDR_HIST + {3'b000, fetch_word16};
        read_tag[0]     <= {1'b0, fetch_lane16};
      end
      read_address[1] <= ADDR_HIST + {3'b000, fetch_word32};
      read_tag[1]     <= {1'b0, fetch_lane32};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy     <= 1'b0;
      read_second   <= 1'b0;
      read_last     <= 1'b0;
      read_complete <= 1'b0;
    end else begin
      read_complete <= read_take && read_last;
      if (fetch_start && fetch_reads != 2'd0) begin
        read_busy   <= 1'b1;
        read_second <= 1'b0;
        read_last   <= (fetch_reads == 2'd1);
      end else if (read_take) begin
        read_busy   <= !read_last;
        read_second <= 1'b1;
        read_last   <= 1'b1;
      end
    end
  end

  // stop requests wait for the channel's next sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_flag <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (chan_stop[c]) begin
          stop_flag[c] <= 1'b1;
        end else if (fetch_start && fetch_select[c]) begin
          stop_flag[c] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Bank port
  // ------------------------------------------------------------------------
  // Writes go first, because reads only feed later slots. A request stays on
  // the port unchanged until it is granted.
  typedef struct packed {
    logic [2:0]  channel;
    logic [7:0]  address;
    logic [1:0]  mask;
    logic [31:0] point;
    logic        last;
    logic [1:0]  kind;
    logic        buffer;
  } write_entry_t;

  logic [1:0]   write_count;
  logic         write_head;
  logic         write_tail;
  write_entry_t write_queue [2];
  write_entry_t head_entry;
  logic         write_push;
  logic         write_full;

  logic        port_free;
  logic        port_last;
  logic [1:0]  port_kind;
  logic        port_buf;
  logic [2:0]  port_tag;

  logic [2:0]  push_channel;
  logic [7:0]  push_address;
  logic [1:0]  push_mask;
  logic [31:0] push_point;
  logic        push_last;
  logic [1:0]  push_kind;
  logic        push_buf;

  // Entries stay in place and only the head pointer follows the grant, so
  // the grant enables the port registers and two counters and nothing else.
  assign port_free  = !req_valid || req_grant;
  assign read_take  = port_free && (write_count == 2'd0) && read_busy;
  assign write_full = write_count == 2'd2;
  assign head_entry = write_queue[write_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_head  <= 1'b0;
      write_tail  <= 1'b0;
    end else begin
      write_count <= write_count + {1'b0, write_push} - {1'b0, port_free && write_count != 2'd0};
      if (port_free && write_count != 2'd0) begin
        write_head <= !write_head;
      end
      if (write_push) begin
        write_tail <= !write_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_push) begin
      write_queue[write_tail] <= '{push_channel, push_address, push_mask, push_point,
                                   push_last, push_kind, push_buf};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_bank  <= '0;
      req       <= '0;
      port_last <= 1'b0;
      port_kind <= '0;
      port_buf  <= 1'b0;
      port_tag  <= '0;
    end else if (port_free) begin
      if (write_count != 2'd0) begin
        req_valid  <= 1'b1;
        req_bank   <= head_entry.channel;
        req.addr   <= head_entry.address;
        req.write  <= 1'b1;
        req.mask   <= head_entry.mask;
        req.wdata  <= {head_entry.point, head_entry.point};
        port_last  <= head_entry.last;
        port_kind  <= head_entry.kind;
        port_buf   <= head_entry.buffer;
      end else if (read_busy) begin
        req_valid  <= 1'b1;
        req_bank   <= read_bank;
        req.addr   <= read_address[read_second];
        req.write  <= 1'b0;
        req.mask   <= 2'b00;
        req.wdata  <= '0;
        port_last  <= 1'b0;
        port_tag   <= read_tag[read_second];
      end else begin
        req_valid  <= 1'b0;
        port_last  <= 1'b0;
      end
    end
  end

  // symbol report once the window's last write is granted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid   <= 1'b0;
      sym_channel <= '0;
      sym_kind    <= '0;
      sym_buf     <= 1'b0;
    end else begin
      sym_valid <= req_valid && req_grant && port_last;
      if (req_valid && req_grant && port_last) begin
        sym_channel <= req_bank;
        sym_kind    <= port_kind;
        sym_buf     <= port_buf;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read returns
  // ------------------------------------------------------------------------
  // Read data comes back exactly five cycles after the grant, so the tags
  // follow the grant through a fixed delay line.
  logic [2:0]  tag_line [5];
  logic [31:0] return_value;
  logic [31:0] read_fifo [4];
  logic [1:0]  read_fifo_write;
  logic [1:0]  read_fifo_read;
  logic [1:0]  slot_reads;

  always_ff @(posedge clk) begin
    tag_line[0] <= port_tag;
    for (int k = 1; k < 5; k++) begin
      tag_line[k] <= tag_line[k-1];
    end
  end

  always_comb begin
    case (tag_line[4])
      3'b000:  return_value = {12'h000, rsp_data[19:0]};
      3'b001:  return_value = {12'h000, rsp_data[39:20]};
      3'b010:  return_value = {12'h000, rsp_data[59:40]};
      3'b100:  return_value = rsp_data[31:0];
      default: return_value = rsp_data[63:32];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fifo_write <= '0;
      read_fifo_read  <= '0;
    end else begin
      if (rsp_valid) begin
        read_fifo_write <= read_fifo_write + 2'd1;
      end
      if (slot_start) begin
        read_fifo_read <= read_fifo_read + slot_reads;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      read_fifo[read_fifo_write] <= return_value;
    end
  end

  // ------------------------------------------------------------------------
  // Slot control
  // ------------------------------------------------------------------------
  // A sample passes two stages. The slot loads the channel, starts a CORDIC
  // and runs the multipliers and lag sums. Its results are then copied to
  // the decision registers, where the sample waits for its CORDIC and is
  // written back, while the next sample already runs in the slot. The two
  // CORDICs take samples in turn.
  logic [2:0] read_fifo_count;
  logic       slot_run;
  logic [3:0] slot_step;
  logic [9:0] slot_phase;
  logic       slot_ready;
  logic       slot_settled;
  logic       slot_end;
  logic       work_clk;
  logic       copy_fire;
  logic       dk_pending;

  logic [2:0] returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= returned + {2'b00, rsp_valid} - (slot_start ? {1'b0, slot_reads} : 3'd0);
    end
  end

  assign read_fifo_count = returned;
  assign slot_end        = slot_phase[SLOT_LAST];
  assign copy_fire       = slot_end && (!dk_pending || wb_fire);

  // The slot start is decided a cycle ahead from the next state of its
  // inputs, so the start that loads the working registers comes from a flop.
  logic [1:0] reads_next;
  logic       slot_start_next;

  assign reads_next      = queue_reads[slot_pointer];
  assign slot_start_next = !slot_start && slot_ready && !(slot_run && !copy_fire) &&
                           ({1'b0, returned} + {3'b000, rsp_valid} >= {2'b00, reads_next});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= slot_start_next;
    end
  end

  // The working registers load on a copy without reset, which splits the
  // load of the start flop between control and datapath.
  logic wk_load;

  always_ff @(posedge clk) begin
    wk_load <= slot_start_next;
  end

  load_copy_exact : assert property (@(posedge clk) disable iff (!rst_n) wk_load == slot_start);

  slot_start_exact : assert property (@(posedge clk) disable iff (!rst_n)
    slot_start == (!slot_run && slot_settled && (read_fifo_count >= {1'b0, slot_reads})));

  // The step is counted and also kept one-hot, the one-hot bits serving as
  // step decodes. They are all clear outside the slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_run   <= 1'b0;
      slot_step  <= '0;
      slot_phase <= '0;
    end else if (slot_start) begin
      slot_run   <= 1'b1;
      slot_step  <= '0;
      slot_phase <= 10'd1;
    end else if (slot_run && !slot_end) begin
      slot_step  <= slot_step + 4'd1;
      slot_phase <= {slot_phase[8:0], 1'b0};
    end else if (copy_fire) begin
      slot_run   <= 1'b0;
      slot_phase <= '0;
    end
  end

  clock_gate u_work_gate (
    .clk       (clk),
    .enable    (slot_start || slot_run),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  // The entry under the slot pointer is copied to registers, the channel
  // one-hot, and the channel's state is read through that copy into a
  // register of its own. Each copy lags by a cycle, so the slot sees a
  // fetched entry two cycles late.
  logic [7:0]        slot_select;
  logic [2:0]        slot_channel;
  logic [2:0]        slot_mode;
  logic              slot_fresh;
  logic signed [9:0] slot_i;
  logic signed [9:0] slot_q;

  always_ff @(posedge clk) begin
    slot_select  <= 8'd1 << queue_channel[slot_pointer];
    slot_channel <= queue_channel[slot_pointer];
    slot_mode    <= queue_mode[slot_pointer];
    slot_fresh   <= queue_fresh[slot_pointer];
    slot_reads   <= queue_reads[slot_pointer];
    slot_i       <= queue_i[slot_pointer];
    slot_q       <= queue_q[slot_pointer];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ready   <= 1'b0;
      slot_settled <= 1'b0;
    end else begin
      slot_ready   <= !slot_start && (fetched != 2'd0);
      slot_settled <= !slot_start && slot_ready;
    end
  end

  slot_copy_valid : assert property (@(posedge clk) disable iff (!rst_n)
    slot_start |-> slot_select == (8'd1 << queue_channel[slot_pointer]) &&
                   slot_channel == queue_channel[slot_pointer] &&
                   slot_mode == queue_mode[slot_pointer] &&
                   slot_fresh == queue_fresh[slot_pointer] &&
                   slot_reads == queue_reads[slot_pointer] &&
                   slot_i == queue_i[slot_pointer] && slot_q == queue_q[slot_pointer]);

  // the fetch stage and the slot read the state of a channel whose previous
  // sample is written back well before, eight channels apart
  slot_channel_free : assert property (@(posedge clk) disable iff (!rst_n)
    slot_start |-> !(dk_pending && slot_channel == dk_channel));

  // ------------------------------------------------------------------------
  // Working registers
  // ------------------------------------------------------------------------
  logic [2:0]              wk_channel;
  logic [2:0]              wk_mode;
  logic [9:0]              wk_count;
  logic [19:0]             wk_theta;
  logic [16:0]             wk_freq;
  logic                    wk_buf;
  logic [SCRATCH_BITS-1:0] wk_scratch;
  logic signed [9:0]       wk_i;
  logic signed [9:0]       wk_q;
  logic [31:0]             wk_first;
  logic [31:0]             wk_second;
  logic [19:0]             wk_power;
  logic [7:0]              wk_threshold;
  logic [19:0]             wk_addend;
  logic [19:0]             wk_product_high;
  logic [7:0]              wk_product_low;
  logic [2:0]              wk_best;
  logic [14:0]             wk_best_metric;
  logic                    wk_engine;
  logic                    wk_search_like;
  logic                    wk_fine_like;
  logic                    wk_drop;
  logic                    plateau_carry_re;
  logic                    plateau_carry_im;

  logic [2:0]              load_mode;
  logic [SCRATCH_BITS-1:0] select_scratch;
  logic [9:0]              select_count;
  logic [19:0]             select_theta;
  logic [16:0]             select_freq;
  logic                    select_buf;
  logic [SCRATCH_BITS-1:0] load_scratch;
  logic [9:0]              load_count;
  logic [19:0]             load_theta;
  logic [16:0]             load_freq;
  logic                    load_buf;

  assign load_mode = slot_mode;

  always_comb begin
    select_scratch = '0;
    select_count   = '0;
    select_theta   = '0;
    select_freq    = '0;
    select_buf     = 1'b0;
    for (int c = 0; c < 8; c++) begin
      if (slot_select[c]) begin
        select_scratch = select_scratch | ch_scratch[c];
        select_count   = select_count | ch_count[c];
        select_theta   = select_theta | ch_theta[c];
        select_freq    = select_freq | ch_freq[c];
        select_buf     = select_buf | ch_buf[c];
      end
    end
    if (slot_fresh) begin
      select_scratch = '0;
      select_count   = '0;
      select_buf     = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    load_scratch <= select_scratch;
    load_count   <= select_count;
    load_theta   <= select_theta;
    load_freq    <= select_freq;
    load_buf     <= select_buf;
  end

  // A write-back to the channel in the cycle before the start would be
  // missed, which the spacing of a channel's samples rules out.
  load_copy_valid : assert property (@(posedge clk) disable iff (!rst_n)
    slot_start |-> load_scratch == select_scratch && load_count == select_count &&
                   load_theta == select_theta && load_freq == select_freq && load_buf == select_buf);

  // CORDICs alternate from slot to slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wk_engine <= 1'b0;
    end else if (slot_start) begin
      wk_engine <= !wk_engine;
    end
  end

  // ------------------------------------------------------------------------
  // CORDIC operands
  // ------------------------------------------------------------------------
  // The operands are selected and prescaled in step 0 and registered. The
  // CORDIC takes them in step 1, folds them and iterates in steps 2 to 15.
  // Rotation folds its angle into [-90, 90) degrees by a half turn. The
  // fold is decided on the angle itself, where the quadrant test of its
  // negation differs only at 0x4000 and 0xC000. Vectoring folds the vector
  // into the right half plane.
  logic               select_vector;
  logic signed [21:0] select_x;
  logic signed [21:0] select_y;
  logic        [15:0] select_angle;
  logic               select_fold;
  logic               operand_vector;
  logic               operand_fold;
  logic signed [21:0] operand_x;
  logic signed [21:0] operand_y;
  logic        [15:0] operand_angle;
  logic signed [19:0] scaled_i;
  logic signed [19:0] scaled_q;

  // 311 = 256 + 64 - 8 - 1 gives a point gain of 311 K / 16 = 32.01
  assign scaled_i = (20'(wk_i) <<< 8) + (20'(wk_i) <<< 6) - (20'(wk_i) <<< 3) - 20'(wk_i);
  assign scaled_q = (20'(wk_q) <<< 8) + (20'(wk_q) <<< 6) - (20'(wk_q) <<< 3) - 20'(wk_q);

  always_comb begin
    select_vector = 1'b0;
    select_x      = 22'(scaled_i);
    select_y      = 22'(scaled_q);
    select_angle  = wk_theta[19:4];
    case (wk_mode)
      MODE_SEARCH: begin
        select_vector = 1'b1;
        select_x      = 22'($signed(wk_scratch[CRE +: 21]));
        select_y      = 22'($signed(wk_scratch[CIM +: 21]));
      end
      MODE_PLATEAU: begin
        select_x     = 22'($signed(wk_scratch[CRE +: 21]));
        select_y     = 22'($signed(wk_scratch[CIM +: 21]));
        select_angle = wk_freq[15:0];
      end
      MODE_WAIT: begin
        if (wk_count == 10'd0) begin
          select_vector = 1'b1;
          select_x      = 22'($signed(wk_scratch[ARE +: 30]) >>> 10);
          select_y      = 22'($signed(wk_scratch[AIM +: 30]) >>> 10);
        end
      end
      MODE_FINE: begin
        select_vector = 1'b1;
        select_x      = 22'($signed(wk_scratch[FRE +: 24]) >>> 3);
        select_y      = 22'($signed(wk_scratch[FIM +: 24]) >>> 3);
      end
      default: begin
      end
    endcase

    if (select_angle[15] ^ select_angle[14]) begin
      select_fold = select_angle != 16'h4000;
    end else begin
      select_fold = select_angle == 16'hC000;
    end
    if (select_vector) begin
      select_fold = select_x[21];
    end
  end

  always_ff @(posedge work_clk) begin
    if (slot_phase[0]) begin
      operand_vector <= select_vector;
      operand_fold   <= select_fold;
      operand_x      <= select_x;
      operand_y      <= select_y;
      operand_angle  <= select_angle;
    end
  end

  // ------------------------------------------------------------------------
  // CORDICs
  // ------------------------------------------------------------------------
  logic [1:0]         engine_load;
  logic [1:0]         engine_busy;
  logic [1:0]         engine_done;
  logic [1:0]         engine_clk;
  logic signed [21:0] engine_x [2];
  logic signed [21:0] engine_y [2];
  logic        [15:0] engine_z [2];

  // the load of each CORDIC is decoded a step ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_load <= '0;
    end else begin
      engine_load[0] <= slot_phase[0] && !wk_engine;
      engine_load[1] <= slot_phase[0] && wk_engine;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_engine

    clock_gate u_gate (
      .clk       (clk),
      .enable    (engine_load[e] || engine_busy[e]),
      .scan_en   (scan_en),
      .gated_clk (engine_clk[e])
    );

    acq_cordic u_cordic (
      .clk         (engine_clk[e]),
      .rst_n       (rst_n),
      .load        (engine_load[e]),
      .vector_mode (operand_vector),
      .fold        (operand_fold),
      .x_in        (operand_x),
      .y_in        (operand_y),
      .angle       (operand_angle),
      .busy        (engine_busy[e]),
      .done        (engine_done[e]),
      .x_out       (engine_x[e]),
      .y_out       (engine_y[e]),
      .z_out       (engine_z[e])
    );
  end

  // ------------------------------------------------------------------------
  // Multipliers
  // ------------------------------------------------------------------------
  logic signed [7:0]  a_i;
  logic signed [7:0]  a_q;
  logic signed [7:0]  u_i;
  logic signed [7:0]  u_q;
  logic signed [7:0]  v_i;
  logic signed [7:0]  v_q;
  logic signed [7:0]  y_prev_i;
  logic signed [7:0]  y_prev_q;
  logic signed [7:0]  x_prev_i;
  logic signed [7:0]  x_prev_q;
  logic signed [7:0]  factor_a [2];
  logic signed [7:0]  factor_b [2];
  logic signed [8:0]  factor_a_reg [2];
  logic signed [7:0]  factor_b_reg [2];
  logic signed [16:0] product [2];
  logic signed [16:0] product_reg [2];
  logic signed [23:0] term_reg;
  logic [1:0]         product_minus;
  logic [2:0]         product_target;
  logic [2:0]         product_target_early;
  logic [2:0]         product_target_reg;
  logic [2:0]         term_target;
  logic               product_use;
  logic               product_use_early;
  logic               product_use_reg;
  logic               term_use;

  localparam logic [2:0] TARGET_CRE = 3'd0;
  localparam logic [2:0] TARGET_CIM = 3'd1;
  localparam logic [2:0] TARGET_POW = 3'd2;
  localparam logic [2:0] TARGET_FRE = 3'd3;
  localparam logic [2:0] TARGET_FIM = 3'd4;

  assign a_i      = wk_i[9:2];
  assign a_q      = wk_q[9:2];
  assign u_i      = wk_first[9:2];
  assign u_q      = wk_first[19:12];
  assign v_i      = wk_second[9:2];
  assign v_q      = wk_second[19:12];
  assign y_prev_i = wk_scratch[YPI +: 8];
  assign y_prev_q = wk_scratch[YPQ +: 8];
  assign x_prev_i = wk_scratch[XPI +: 8];
  assign x_prev_q = wk_scratch[XPQ +: 8];


  always_comb begin
    factor_a[0]    = a_i;
    factor_b[0]    = u_i;
    factor_a[1]    = a_q;
    factor_b[1]    = u_q;
    product_minus  = 2'b00;
    product_target = TARGET_CRE;
    product_use    = 1'b0;
    if (slot_run && wk_search_like) begin
      case (1'b1)
        slot_phase[0]: begin
          product_use = 1'b1;
        end
        slot_phase[1]: begin
          factor_a[0]    = a_q;
          factor_b[0]    = u_i;
          factor_a[1]    = a_i;
          factor_b[1]    = u_q;
          product_minus  = 2'b10;
          product_target = TARGET_CIM;
          product_use    = 1'b1;
        end
        slot_phase[2]: begin
          factor_a[0]    = u_i;
          factor_b[0]    = v_i;
          factor_a[1]    = u_q;
          factor_b[1]    = v_q;
          product_minus  = 2'b11;
          product_use    = wk_drop;
        end
        slot_phase[3]: begin
          factor_a[0]    = u_q;
          factor_b[0]    = v_i;
          factor_a[1]    = u_i;
          factor_b[1]    = v_q;
          product_minus  = 2'b01;
          product_target = TARGET_CIM;
          product_use    = wk_drop;
        end
        slot_phase[4]: begin
          factor_a[0]    = a_i;
          factor_b[0]    = a_i;
          factor_a[1]    = a_q;
          factor_b[1]    = a_q;
          product_target = TARGET_POW;
          product_use    = 1'b1;
        end
        slot_phase[5]: begin
          factor_a[0]    = u_i;
          factor_b[0]    = u_i;
          factor_a[1]    = u_q;
          factor_b[1]    = u_q;
          product_minus  = 2'b11;
          product_target = TARGET_POW;
          product_use    = wk_drop;
        end
        default: begin
        end
      endcase
    end else if (slot_run && wk_fine_like) begin
      case (1'b1)
        slot_phase[0]: begin
          factor_a[0]    = y_prev_i;
          factor_b[0]    = x_prev_i;
          factor_a[1]    = y_prev_q;
          factor_b[1]    = x_prev_q;
          product_target = TARGET_FRE;
          product_use    = 1'b1;
        end
        slot_phase[1]: begin
          factor_a[0]    = y_prev_q;
          factor_b[0]    = x_prev_i;
          factor_a[1]    = y_prev_i;
          factor_b[1]    = x_prev_q;
          product_minus  = 2'b10;
          product_target = TARGET_FIM;
          product_use    = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Factors, products and their sum are registered in turn, so a product
  // selected in step s is summed at the end of step s + 3. The last one
  // (step 5) lands in step 8. A subtracted product has its first factor
  // negated, which takes nine bits for -128.
  always_ff @(posedge work_clk) begin
    factor_a_reg[0]      <= product_minus[0] ? -9'(factor_a[0]) : 9'(factor_a[0]);
    factor_b_reg[0]      <= factor_b[0];
    factor_a_reg[1]      <= product_minus[1] ? -9'(factor_a[1]) : 9'(factor_a[1]);
    factor_b_reg[1]      <= factor_b[1];
    product_target_early <= product_target;
  end

  assign product[0] = factor_a_reg[0] * 17'(factor_b_reg[0]);
  assign product[1] = factor_a_reg[1] * 17'(factor_b_reg[1]);

  always_ff @(posedge work_clk) begin
    product_reg[0]     <= product[0];
    product_reg[1]     <= product[1];
    product_target_reg <= product_target_early;
    term_reg           <= 24'(product_reg[0]) + 24'(product_reg[1]);
    term_target        <= product_target_reg;
  end

  // The use flags are reset: a reset that cuts a slot stops the pipeline
  // with its clock, and a product left in flight would otherwise be added
  // to the channel of the first slot after the reset.
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_use_early <= 1'b0;
      product_use_reg   <= 1'b0;
      term_use          <= 1'b0;
    end else begin
      product_use_early <= product_use;
      product_use_reg   <= product_use_early;
      term_use          <= product_use_reg;
    end
  end

  // Each target has its own adder, so the accumulator has no operand select.
  logic [20:0] sum_cre;
  logic [20:0] sum_cim;
  logic [19:0] sum_pow;
  logic [23:0] sum_fre;
  logic [23:0] sum_fim;

  assign sum_cre = wk_scratch[CRE +: 21] + term_reg[20:0];
  assign sum_cim = wk_scratch[CIM +: 21] + term_reg[20:0];
  assign sum_pow = wk_scratch[POW +: 20] + term_reg[19:0];
  assign sum_fre = wk_scratch[FRE +: 24] + term_reg;
  assign sum_fim = wk_scratch[FIM +: 24] + term_reg;

  // ------------------------------------------------------------------------
  // LTF lag correlators
  // ------------------------------------------------------------------------
  function automatic logic signed [13:0] lag_field_re(input logic [SCRATCH_BITS-1:0] scratch,
                                                      input logic [2:0]              lag);
    case (lag)
      3'd0:    return scratch[LRE +: 14];
      3'd1:    return scratch[LRE + 14 +: 14];
      3'd2:    return scratch[LRE + 28 +: 14];
      3'd3:    return scratch[LRE + 42 +: 14];
      default: return scratch[LRE + 56 +: 14];
    endcase
  endfunction

  function automatic logic signed [13:0] lag_field_im(input logic [SCRATCH_BITS-1:0] scratch,
                                                      input logic [2:0]              lag);
    case (lag)
      3'd0:    return scratch[LIM +: 14];
      3'd1:    return scratch[LIM + 14 +: 14];
      3'd2:    return scratch[LIM + 28 +: 14];
      3'd3:    return scratch[LIM + 42 +: 14];
      default: return scratch[LIM + 56 +: 14];
    endcase
  endfunction

  logic               lag_active;
  logic [2:0]         lag_index;
  logic [9:0]         lag_term;
  logic               lag_in_range;
  logic               reference_i;
  logic               reference_q;
  logic               reference_i_reg;
  logic               reference_q_reg;
  logic signed [8:0]  lag_sum;
  logic signed [8:0]  lag_difference;
  logic signed [13:0] lag_re;
  logic signed [13:0] lag_im;
  logic signed [13:0] lag_re_next;
  logic signed [13:0] lag_im_next;
  logic signed [13:0] lag_last_re;
  logic signed [13:0] lag_last_im;
  logic [13:0]        absolute_re;
  logic [13:0]        absolute_im;
  logic [14:0]        metric;

  // Lag l is summed in step l + 1. Its term number, range test, reference
  // signs and stored sum are taken in step l and registered, so the summing
  // step starts from flops. Lag l - 1, written in step l, is another field.
  assign lag_term     = wk_count - 10'(LAG_FIRST + 1) - {6'd0, slot_step};
  assign lag_in_range = (wk_mode == MODE_WAIT) && (slot_step < 4'd5) &&
                        (wk_count >= 10'(LAG_FIRST + 1) + {6'd0, slot_step}) && (lag_term < 10'd32);

  acq_ltf_rom u_ltf_rom (
    .index      (lag_term[4:0]),
    .negative_i (reference_i),
    .negative_q (reference_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_active <= 1'b0;
    end else begin
      lag_active <= slot_run && lag_in_range;
    end
  end

  always_ff @(posedge work_clk) begin
    lag_index       <= slot_step[2:0];
    reference_i_reg <= reference_i;
    reference_q_reg <= reference_q;
    lag_re          <= lag_field_re(wk_scratch, slot_step[2:0]);
    lag_im          <= lag_field_im(wk_scratch, slot_step[2:0]);
    lag_sum         <= 9'(y_prev_i) + 9'(y_prev_q);
    lag_difference  <= 9'(y_prev_i) - 9'(y_prev_q);
  end

  // y conj(r) with r = (+-1, +-1): the terms are only sums and differences
  always_comb begin
    case ({reference_i_reg, reference_q_reg})
      2'b00: begin
        lag_re_next = lag_re + 14'(lag_sum);
        lag_im_next = lag_im - 14'(lag_difference);
      end
      2'b01: begin
        lag_re_next = lag_re + 14'(lag_difference);
        lag_im_next = lag_im + 14'(lag_sum);
      end
      2'b10: begin
        lag_re_next = lag_re - 14'(lag_difference);
        lag_im_next = lag_im - 14'(lag_sum);
      end
      default: begin
        lag_re_next = lag_re - 14'(lag_sum);
        lag_im_next = lag_im + 14'(lag_difference);
      end
    endcase
  end

  // Lag magnitudes, one pipeline step each: the sum of lag l as written in
  // step l + 1, its absolute parts in step l + 2, max + min / 2 in step
  // l + 3 and the running maximum in step l + 4.
  always_ff @(posedge work_clk) begin
    lag_last_re <= lag_active ? lag_re_next : lag_re;
    lag_last_im <= lag_active ? lag_im_next : lag_im;
    absolute_re <= lag_last_re[13] ? 14'(-lag_last_re) : 14'(lag_last_re);
    absolute_im <= lag_last_im[13] ? 14'(-lag_last_im) : 14'(lag_last_im);
    metric       <= magnitude(absolute_re, absolute_im);
  end

  // ------------------------------------------------------------------------
  // Working register updates
  // ------------------------------------------------------------------------
  // The threshold product T P is formed least significant bit first over
  // steps 1 to 8, so each step adds P to a 20-bit upper part and shifts one
  // finished bit into the lower part. The addend of the next step is
  // selected a step ahead.
  logic [20:0] product_sum;

  assign product_sum = {1'b0, wk_product_high} + {1'b0, wk_addend};

  always_ff @(posedge work_clk) begin
    if (wk_load) begin
      wk_channel      <= slot_channel;
      wk_mode         <= load_mode;
      wk_count        <= load_count;
      wk_theta        <= load_theta;
      wk_freq         <= load_freq;
      wk_buf          <= load_buf;
      wk_scratch      <= load_scratch;
      wk_i            <= slot_i;
      wk_q            <= slot_q;
      wk_first        <= read_fifo[read_fifo_read];
      wk_second       <= read_fifo[read_fifo_read + 2'd1];
      wk_power        <= load_scratch[POW +: 20];
      wk_threshold    <= stf_threshold;
      wk_addend       <= '0;
      wk_product_high <= '0;
      wk_product_low  <= '0;
      wk_best         <= '0;
      wk_best_metric  <= '0;
      wk_search_like  <= (load_mode == MODE_SEARCH) || (load_mode == MODE_PLATEAU);
      wk_fine_like    <= ((load_mode == MODE_LTF2) && (load_count != 10'd0)) ||
                         ((load_mode == MODE_FINE) && (load_count == 10'd0));
      wk_drop         <= (load_mode == MODE_PLATEAU) || (load_count >= 10'(WINDOW));
    end else begin
      // plateau sum of the correlation before this sample, in two halves
      if (wk_mode == MODE_PLATEAU && slot_phase[0]) begin
        {plateau_carry_re, wk_scratch[ARE +: 15]} <= {1'b0, wk_scratch[ARE +: 15]} + {1'b0, wk_scratch[CRE +: 15]};
        {plateau_carry_im, wk_scratch[AIM +: 15]} <= {1'b0, wk_scratch[AIM +: 15]} + {1'b0, wk_scratch[CIM +: 15]};
      end
      if (wk_mode == MODE_PLATEAU && slot_phase[1]) begin
        wk_scratch[ARE + 15 +: 15] <= wk_scratch[ARE + 15 +: 15] +
                                      15'($signed(wk_scratch[CRE + 15 +: 6])) + {14'd0, plateau_carry_re};
        wk_scratch[AIM + 15 +: 15] <= wk_scratch[AIM + 15 +: 15] +
                                      15'($signed(wk_scratch[CIM + 15 +: 6])) + {14'd0, plateau_carry_im};
      end

      // products
      if (term_use) begin
        case (term_target)
          TARGET_CRE: wk_scratch[CRE +: 21] <= sum_cre;
          TARGET_CIM: wk_scratch[CIM +: 21] <= sum_cim;
          TARGET_POW: wk_scratch[POW +: 20] <= sum_pow;
          TARGET_FRE: wk_scratch[FRE +: 24] <= sum_fre;
          default:    wk_scratch[FIM +: 24] <= sum_fim;
        endcase
      end

      // threshold times power
      if (slot_phase[7:0] != '0) begin
        wk_addend    <= wk_threshold[0] ? wk_power : '0;
        wk_threshold <= {1'b0, wk_threshold[7:1]};
      end
      if (slot_phase[8:1] != '0) begin
        wk_product_high <= product_sum[20:1];
        wk_product_low  <= {product_sum[0], wk_product_low[7:1]};
      end

      // lag terms, then their magnitudes
      for (int l = 0; l < 5; l++) begin
        if (lag_active && lag_index == 3'(l)) begin
          wk_scratch[LRE + 14 * l +: 14] <= lag_re_next;
          wk_scratch[LIM + 14 * l +: 14] <= lag_im_next;
        end
      end
      if (wk_mode == MODE_WAIT && slot_phase[8:4] != '0) begin
        if ({1'b0, metric} > {1'b0, wk_best_metric} || slot_phase[4]) begin
          wk_best        <= 3'(slot_step - 4'd4);
          wk_best_metric <= metric;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Decision registers
  // ------------------------------------------------------------------------
  logic                    dk_engine;
  logic [2:0]              dk_mode;
  logic [9:0]              dk_count;
  logic [19:0]             dk_theta;
  logic [16:0]             dk_freq;
  logic                    dk_buf;
  logic [SCRATCH_BITS-1:0] dk_scratch;
  logic [31:0]             dk_first;
  logic [27:0]             dk_product;
  logic [2:0]              dk_best;
  logic                    copy_clk;

  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_fire),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    dk_engine  <= wk_engine;
    dk_channel <= wk_channel;
    dk_mode    <= wk_mode;
    dk_count   <= wk_count;
    dk_theta   <= wk_theta;
    dk_freq    <= wk_freq;
    dk_buf     <= wk_buf;
    dk_scratch <= wk_scratch;
    dk_first   <= wk_first;
    dk_product <= {wk_product_high, wk_product_low};
    dk_best    <= wk_best;
  end

  // ------------------------------------------------------------------------
  // Decision pipeline
  // ------------------------------------------------------------------------
  // Once its CORDIC has finished, a sample takes a cycle each to capture
  // the CORDIC outputs, to round the point and form every compare and sum,
  // and to decide the write-back, which the next cycle carries out. The
  // channel's busy, search and slip state is sampled with the compares.
  logic [1:0]         dk_stage;
  logic               capture_fire;
  logic               prepare_fire;
  logic               settle_fire;
  logic               capture_clk;
  logic               prepare_clk;
  logic               settle_clk;
  logic signed [21:0] cordic_x;
  logic signed [21:0] cordic_y;
  logic        [15:0] cordic_z;
  logic [27:0]        scaled_magnitude;
  logic signed [19:0] phase_wide;
  logic signed [19:0] phase_gain;
  logic signed [15:0] fine_phase;
  logic signed [15:0] point_i;
  logic signed [15:0] point_q;
  logic [15:0]        angle;
  logic [19:0]        theta_step;
  logic [19:0]        theta_fine;
  logic [16:0]        freq_fine;
  logic [5:0]         persist_next;
  logic               crossed;
  logic               busy_first;
  logic               busy_now;
  logic               search_now;
  logic               slip_now;
  logic               slip_late_now;

  assign capture_fire = dk_pending && (dk_stage == 2'd0) && engine_done[dk_engine];
  assign prepare_fire = dk_pending && (dk_stage == 2'd1);
  assign settle_fire  = dk_pending && (dk_stage == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dk_pending <= 1'b0;
      dk_stage   <= '0;
    end else begin
      if (copy_fire) begin
        dk_pending <= 1'b1;
      end else if (wb_fire) begin
        dk_pending <= 1'b0;
      end
      if (wb_fire) begin
        dk_stage <= '0;
      end else if (capture_fire || prepare_fire || settle_fire) begin
        dk_stage <= dk_stage + 2'd1;
      end
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_fire),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cordic_x <= engine_x[dk_engine];
    cordic_y <= engine_y[dk_engine];
    cordic_z <= engine_z[dk_engine];
  end

  function automatic logic [15:0] round_point(input logic signed [21:0] value);
    logic signed [17:0] rounded;
    rounded = 18'((value + 22'sd8) >>> 4);
    if (rounded > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  assign scaled_magnitude = {1'b0, cordic_x[20:0], 6'b000000};
  assign phase_wide       = 20'(fine_phase);
  assign phase_gain       = (phase_wide <<< 4) + (phase_wide <<< 3);
  assign fine_phase       = $signed(cordic_z);

  clock_gate u_prepare_gate (
    .clk       (clk),
    .enable    (prepare_fire),
    .scan_en   (scan_en),
    .gated_clk (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    point_i       <= round_point(cordic_x);
    point_q       <= round_point(cordic_y);
    angle         <= cordic_z;
    theta_step    <= dk_theta + {{3{dk_freq[16]}}, dk_freq};
    theta_fine    <= dk_theta + {{3{dk_freq[16]}}, dk_freq} + phase_gain;
    freq_fine     <= dk_freq + {{4{fine_phase[15]}}, fine_phase[15:3]};
    crossed       <= cordic_x[21] || cordic_x == '0;
    busy_first    <= buf_busy[dk_channel][0];
    busy_now      <= buf_busy[dk_channel][dk_buf];
    search_now    <= chan_search[dk_channel];
    slip_now      <= slip_pending[dk_channel];
    slip_late_now <= slip_direction[dk_channel];
    if (scaled_magnitude > dk_product && dk_count >= 10'(SEARCH_SETTLE)) begin
      persist_next <= dk_scratch[PER +: 6] + 6'd1;
    end else begin
      persist_next <= '0;
    end
  end

  // ------------------------------------------------------------------------
  // Decisions
  // ------------------------------------------------------------------------
  logic [2:0]         plan_mode;
  logic [9:0]         plan_count;
  logic [19:0]        plan_theta;
  logic [16:0]        plan_freq;
  logic               plan_buf;
  logic               plan_clear;
  logic               plan_restart;
  logic               plan_found;
  logic               plan_overrun;
  logic               plan_slip;
  logic               plan_push;
  logic [7:0]         plan_address;
  logic [1:0]         plan_mask;
  logic [31:0]        plan_point;
  logic               plan_last;
  logic [1:0]         plan_kind;
  logic               plan_push_buf;
  logic [5:0]         plan_persist;
  logic               plan_points;
  logic               plan_first;
  logic signed [15:0] mean_i;
  logic signed [15:0] mean_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [15:0] first_i;
  logic signed [15:0] first_q;

  assign first_i = $signed(dk_first[15:0]);
  assign first_q = $signed(dk_first[31:16]);
  assign sum_i   = 17'(first_i) + 17'(point_i);
  assign sum_q   = 17'(first_q) + 17'(point_q);
  assign mean_i  = sum_i[16:1];
  assign mean_q  = sum_q[16:1];

  always_comb begin
    plan_mode     = dk_mode;
    plan_count    = dk_count;
    plan_theta    = dk_theta;
    plan_freq     = dk_freq;
    plan_buf      = dk_buf;
    plan_clear    = 1'b0;
    plan_restart  = 1'b0;
    plan_found    = 1'b0;
    plan_overrun  = 1'b0;
    plan_slip     = 1'b0;
    plan_push     = 1'b0;
    plan_address  = ADDR_FFT0 + {2'b00, dk_count[6:1]};
    plan_mask     = dk_count[0] ? 2'b10 : 2'b01;
    plan_point    = {point_q, point_i};
    plan_last     = 1'b0;
    plan_kind     = KIND_LTF;
    plan_push_buf = 1'b0;
    plan_persist  = dk_scratch[PER +: 6];
    plan_points   = 1'b0;
    plan_first    = 1'b0;

    case (dk_mode)
      MODE_SEARCH: begin
        plan_persist = persist_next;
        if (dk_count != 10'(COUNT_MAX)) begin
          plan_count = dk_count + 10'd1;
        end
        if (persist_next == 6'(PERSIST)) begin
          plan_found   = 1'b1;
          plan_mode    = MODE_PLATEAU;
          plan_count   = '0;
          plan_freq    = {angle[15], angle};
          plan_theta   = '0;
          plan_persist = '0;
        end
      end

      MODE_PLATEAU: begin
        plan_theta = theta_step;
        if (crossed) begin
          if (dk_count >= 10'(PLATEAU_MIN)) begin
            plan_mode  = MODE_WAIT;
            plan_count = '0;
          end else begin
            plan_restart = 1'b1;
          end
        end else if (dk_count >= 10'(PLATEAU_MAX)) begin
          plan_restart = 1'b1;
        end else begin
          plan_count = dk_count + 10'd1;
        end
      end

      MODE_WAIT: begin
        plan_theta  = theta_step;
        plan_points = 1'b1;
        if (dk_count == 10'd0) begin
          plan_freq  = {angle[15], angle};
          plan_clear = 1'b1;
          plan_count = 10'd1;
        end else if (dk_count == 10'(LAG_DECIDE)) begin
          plan_count = dk_count + 10'd5 - {7'd0, dk_best};
        end else begin
          plan_count = dk_count + 10'd1;
        end
        if (plan_count == 10'(LTF_START)) begin
          plan_mode  = MODE_LTF1;
          plan_count = '0;
          plan_clear = 1'b1;
        end
      end

      MODE_LTF1: begin
        if (dk_count == 10'd0 && busy_first) begin
          plan_overrun = 1'b1;
          plan_restart = 1'b1;
        end else begin
          plan_push  = 1'b1;
          plan_theta = theta_step;
          plan_count = dk_count + 10'd1;
          if (dk_count == 10'd127) begin
            plan_mode  = MODE_LTF2;
            plan_count = '0;
          end
        end
      end

      MODE_LTF2: begin
        plan_push   = 1'b1;
        plan_point  = {mean_q, mean_i};
        plan_theta  = theta_step;
        plan_points = 1'b1;
        plan_first  = 1'b1;
        plan_count  = dk_count + 10'd1;
        if (dk_count == 10'd127) begin
          plan_last  = 1'b1;
          plan_mode  = MODE_FINE;
          plan_count = '0;
          plan_buf   = 1'b1;
        end
      end

      MODE_FINE: begin
        if (dk_count == 10'd0) begin
          plan_theta = theta_step;
          plan_count = 10'd1;
        end else begin
          plan_theta = theta_fine;
          plan_freq  = freq_fine;
          plan_mode  = MODE_DATA;
          plan_count = 10'(DATA_RESUME);
        end
      end

      MODE_DATA: begin
        plan_address  = (dk_buf ? ADDR_FFT1 : ADDR_FFT0) + {2'b00, dk_count[6:1]};
        plan_kind     = KIND_DATA;
        plan_push_buf = dk_buf;
        if (dk_count == 10'd0 && busy_now) begin
          plan_overrun = 1'b1;
          plan_restart = 1'b1;
        end else begin
          plan_theta = theta_step;
          if (dk_count < 10'd128) begin
            plan_push = 1'b1;
            if (dk_count == 10'd127) begin
              plan_last = 1'b1;
              plan_buf  = !dk_buf;
            end
          end
          if (dk_count == 10'(SLIP_COUNT) && slip_now) begin
            plan_slip  = 1'b1;
            plan_count = slip_late_now ? dk_count : dk_count + 10'd2;
          end else if (dk_count == 10'(SYMBOL_LAST)) begin
            plan_count = '0;
          end else begin
            plan_count = dk_count + 10'd1;
          end
        end
      end

      default: begin
      end
    endcase

    if (plan_restart) begin
      plan_mode  = search_now ? MODE_SEARCH : MODE_IDLE;
      plan_count = '0;
      plan_buf   = 1'b0;
      plan_clear = 1'b1;
      plan_push  = 1'b0;
    end
  end


  // ------------------------------------------------------------------------
  // Write-back
  // ------------------------------------------------------------------------
  logic       decide;
  logic       found_now;
  logic       overrun_now;
  logic       clear_slip;
  logic       push_planned;
  logic [5:0] wb_persist;
  logic       wb_points;
  logic       wb_first;

  clock_gate u_settle_gate (
    .clk       (clk),
    .enable    (settle_fire),
    .scan_en   (scan_en),
    .gated_clk (settle_clk)
  );

  always_ff @(posedge settle_clk) begin
    wb_mode       <= plan_mode;
    wb_count      <= plan_count;
    wb_theta      <= plan_theta;
    wb_freq       <= plan_freq;
    wb_buf        <= plan_buf;
    wb_persist    <= plan_persist;
    wb_points     <= plan_points;
    wb_first      <= plan_first;
    scratch_clear <= plan_clear;
    found_now     <= plan_found;
    overrun_now   <= plan_overrun;
    clear_slip    <= plan_restart || plan_slip || dk_mode == MODE_SEARCH || dk_mode == MODE_IDLE;
    push_planned  <= plan_push;
    push_address  <= plan_address;
    push_mask     <= plan_mask;
    push_point    <= plan_point;
    push_last     <= plan_last;
    push_kind     <= plan_kind;
    push_buf      <= plan_push_buf;
  end

  assign decide       = dk_pending && (dk_stage == 2'd3);
  assign wb_fire      = decide && !write_full;
  assign write_push   = wb_fire && push_planned;
  assign push_channel = dk_channel;

  always_comb begin
    wb_scratch           = dk_scratch;
    wb_scratch[PER +: 6] = wb_persist;
    if (wb_points) begin
      wb_scratch[YPI +: 8] = point_i[15:8];
      wb_scratch[YPQ +: 8] = point_q[15:8];
    end
    if (wb_first) begin
      wb_scratch[XPI +: 8] = first_i[15:8];
      wb_scratch[XPQ +: 8] = first_q[15:8];
    end
  end

  assign wb_clear_slip = wb_fire && clear_slip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stf_found       <= 1'b0;
      stf_channel     <= '0;
      overrun_valid   <= 1'b0;
      overrun_channel <= '0;
    end else begin
      stf_found     <= wb_fire && found_now;
      overrun_valid <= wb_fire && overrun_now;
      if (wb_fire && found_now) begin
        stf_channel <= dk_channel;
      end
      if (wb_fire && overrun_now) begin
        overrun_channel <= dk_channel;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Slip requests
  // ------------------------------------------------------------------------
  // A slip waits for the gap of the next symbol. Two opposite slips cancel.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_pending   <= '0;
      slip_direction <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (slip_valid && slip_channel == 3'(c) && ch_mode[c] >= MODE_WAIT) begin
          if (slip_pending[c] && slip_direction[c] != slip_late) begin
            slip_pending[c] <= 1'b0;
          end else begin
            slip_pending[c]   <= 1'b1;
            slip_direction[c] <= slip_late;
          end
        end else if (wb_clear_slip && dk_channel == 3'(c)) begin
          slip_pending[c] <= 1'b0;
        end
      end
    end
  end

endmodule
