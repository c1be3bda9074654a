// ============================================================================
// acq_tb.sv  --  acquisition unit testbench against model vectors
// ============================================================================
`timescale 1ns/1ps

module acq_tb;
  import bbrx_pkg::*;

  localparam int MAX_EVENTS  = 32768;
  localparam int MAX_WRITES  = 16384;
  localparam int MAX_PULSES  = 256;
  localparam int DRAIN       = 3000;

  localparam int EVENT_SAMPLE = 1;
  localparam int EVENT_STOP   = 2;
  localparam int EVENT_SLIP   = 3;
  localparam int EVENT_SEARCH = 4;

  // ------------------------------------------------------------------------
  // Clock and reset
  // ------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  real  half_period = 3.75;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = period_ns / 2.0;
    end
  end

  always #(half_period) clk = !clk;

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------
  logic            smp_valid = 1'b0;
  logic            smp_room;
  logic [2:0]      smp_channel = '0;
  logic [9:0]      smp_i = '0;
  logic [9:0]      smp_q = '0;
  logic [6:0]      smp_index = '0;
  logic [7:0]      chan_search = '0;
  logic [7:0]      chan_stop = '0;
  logic [7:0][1:0] buf_busy = '0;
  logic [7:0]      stf_threshold = '0;
  logic            slip_valid = 1'b0;
  logic [2:0]      slip_channel = '0;
  logic            slip_late = 1'b0;
  logic            sym_valid;
  logic [2:0]      sym_channel;
  logic [1:0]      sym_kind;
  logic            sym_buf;
  logic            stf_found;
  logic [2:0]      stf_channel;
  logic            overrun_valid;
  logic [2:0]      overrun_channel;
  logic            req_valid;
  logic [2:0]      req_bank;
  bank_req_t       req;
  logic            req_grant;
  logic            rsp_valid;
  logic [63:0]     rsp_data;

  acq dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_room        (smp_room),
    .smp_channel     (smp_channel),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_index       (smp_index),
    .chan_search     (chan_search),
    .chan_stop       (chan_stop),
    .buf_busy        (buf_busy),
    .stf_threshold   (stf_threshold),
    .slip_valid      (slip_valid),
    .slip_channel    (slip_channel),
    .slip_late       (slip_late),
    .sym_valid       (sym_valid),
    .sym_channel     (sym_channel),
    .sym_kind        (sym_kind),
    .sym_buf         (sym_buf),
    .stf_found       (stf_found),
    .stf_channel     (stf_channel),
    .overrun_valid   (overrun_valid),
    .overrun_channel (overrun_channel),
    .req_valid       (req_valid),
    .req_bank        (req_bank),
    .req             (req),
    .req_grant       (req_grant),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data)
  );

  // ------------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------------
  logic [63:0] stimulus [MAX_EVENTS];
  logic [63:0] writes   [MAX_WRITES];
  logic [7:0]  symbols  [MAX_PULSES];
  logic [7:0]  found    [MAX_PULSES];
  logic [7:0]  overruns [MAX_PULSES];
  logic [31:0] config_words [16];
  string       vectors = "tests/cases/unit/acq";

  int event_count;
  int write_count;
  int symbol_count;
  int found_count;
  int overrun_count;
  int hold [8];
  int grant_percent = 70;
  int failures = 0;

  initial begin
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("grant_percent=%d", grant_percent));
    $readmemh({vectors, "/stimulus.hex"}, stimulus);
    $readmemh({vectors, "/writes.hex"}, writes);
    $readmemh({vectors, "/symbols.hex"}, symbols);
    $readmemh({vectors, "/found.hex"}, found);
    $readmemh({vectors, "/overruns.hex"}, overruns);
    $readmemh({vectors, "/config.hex"}, config_words);
    event_count   = int'(config_words[0]);
    write_count   = int'(config_words[1]);
    symbol_count  = int'(config_words[2]);
    found_count   = int'(config_words[3]);
    overrun_count = int'(config_words[4]);
    for (int c = 0; c < 8; c++) begin
      hold[c] = int'(config_words[7 + c]);
    end
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 10) begin
      $display("BENCH FAIL %0t: %s", $time, message);
    end
  endtask

  // ------------------------------------------------------------------------
  // Banks and the ACQ port of the crossbar
  // ------------------------------------------------------------------------
  // Grants are withheld at random, standing in for the other requestors.
  // Read data returns in exactly the fifth cycle after the grant cycle.
  logic [63:0] bank [8][256];
  logic        grant_draw = 1'b0;
  logic [4:0]  return_valid = '0;
  logic [63:0] return_data [5];

  assign req_grant = req_valid && grant_draw;
  assign rsp_valid = return_valid[4];
  assign rsp_data  = return_data[4];

  initial begin
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 256; a++) begin
        bank[b][a] = '0;
      end
    end
  end

  int          cycle = 0;
  int          writes_seen = 0;
  int          symbols_seen = 0;
  int          found_seen = 0;
  int          overruns_seen = 0;
  logic        held_valid = 1'b0;
  logic [2:0]  held_bank;
  bank_req_t   held_req;

  always @(posedge clk) begin
    grant_draw <= ($urandom_range(99) < grant_percent);
    return_valid <= {return_valid[3:0], 1'b0};
    for (int k = 4; k > 0; k--) begin
      return_data[k] <= return_data[k-1];
    end

    // a request must stay unchanged until granted
    if (held_valid && (!req_valid || req_bank != held_bank || req != held_req)) begin
      fail("request changed before its grant");
    end
    held_valid <= req_valid && !req_grant;
    held_bank  <= req_bank;
    held_req   <= req;

    if (req_valid && req_grant) begin
      if (req.write) begin
        logic [63:0] expected;
        logic [31:0] point;
        point = req.mask[0] ? req.wdata[31:0] : req.wdata[63:32];
        if (writes_seen < write_count) begin
          expected = writes[writes_seen];
          if (req_bank != expected[50:48] || req.addr != expected[47:40] ||
              req.mask != expected[33:32] || point != expected[31:0]) begin
            fail($sformatf("write %0d: bank %0d addr %02x mask %0d point %08x, expected bank %0d addr %02x mask %0d point %08x",
                           writes_seen, req_bank, req.addr, req.mask, point,
                           expected[50:48], expected[47:40], expected[33:32], expected[31:0]));
          end
        end else begin
          fail("write beyond the expected list");
        end
        writes_seen <= writes_seen + 1;
        if (req.mask[0]) begin
          bank[req_bank][req.addr][31:0] <= req.wdata[31:0];
        end
        if (req.mask[1]) begin
          bank[req_bank][req.addr][63:32] <= req.wdata[63:32];
        end
      end else begin
        return_valid[0] <= 1'b1;
        return_data[0]  <= bank[req_bank][req.addr];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pulses
  // ------------------------------------------------------------------------
  int busy_count [8][2];

  always @(posedge clk) begin
    if (sym_valid) begin
      if (symbols_seen >= symbol_count) begin
        fail("symbol beyond the expected list");
      end else if ({1'b0, sym_channel, 1'b0, sym_kind, sym_buf} != {symbols[symbols_seen][7:0]}) begin
        fail($sformatf("symbol %0d: channel %0d kind %0d buf %0d, expected %02x",
                       symbols_seen, sym_channel, sym_kind, sym_buf, symbols[symbols_seen]));
      end
      symbols_seen <= symbols_seen + 1;
    end
    if (stf_found) begin
      if (found_seen >= found_count || {5'd0, stf_channel} != found[found_seen]) begin
        fail($sformatf("unexpected detection on channel %0d", stf_channel));
      end
      found_seen <= found_seen + 1;
    end
    if (overrun_valid) begin
      if (overruns_seen >= overrun_count || {5'd0, overrun_channel} != overruns[overruns_seen]) begin
        fail($sformatf("unexpected overrun on channel %0d", overrun_channel));
      end
      overruns_seen <= overruns_seen + 1;
    end
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------
  // The history ring is written two samples of the channel late, as the
  // front end may do; the unit reads nothing newer than 16 samples back.
  logic [19:0] pending_sample [8][2];
  logic [6:0]  pending_index  [8][2];
  int          pending_fill   [8];
  int          next_event = 0;

  task automatic history_write(input int channel, input logic [6:0] index, input logic [19:0] value);
    int word;
    int lane;
    word = int'(index) / 3;
    lane = int'(index) % 3;
    bank[channel][ADDR_HIST + word][20 * lane +: 20] = value;
  endtask

  initial begin
    for (int c = 0; c < 8; c++) begin
      pending_fill[c] = 0;
      busy_count[c][0] = 0;
      busy_count[c][1] = 0;
    end
    stf_threshold = config_words[5][7:0];
    chan_search   = config_words[6][7:0];
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    while (next_event < event_count) begin
      @(posedge clk);
      cycle++;
      smp_valid  <= 1'b0;
      chan_stop  <= '0;
      slip_valid <= 1'b0;

      // busy flags follow the symbols reported so far
      if (sym_valid) begin
        buf_busy[sym_channel][sym_buf] <= 1'b1;
        busy_count[sym_channel][sym_buf] = hold[sym_channel];
      end

      while (next_event < event_count && int'(stimulus[next_event][63:40]) == cycle) begin
        logic [63:0] entry;
        int          channel;
        entry   = stimulus[next_event];
        channel = int'(entry[34:32]);
        case (int'(entry[39:36]))
          EVENT_SAMPLE: begin
            smp_valid   <= 1'b1;
            smp_channel <= 3'(channel);
            smp_i       <= entry[9:0];
            smp_q       <= entry[19:10];
            smp_index   <= entry[26:20];
            for (int p = 0; p < 2; p++) begin
              if (busy_count[channel][p] > 0) begin
                busy_count[channel][p]--;
                if (busy_count[channel][p] == 0) begin
                  buf_busy[channel][p] <= 1'b0;
                end
              end
            end
            if (pending_fill[channel] == 2) begin
              history_write(channel, pending_index[channel][0], pending_sample[channel][0]);
              pending_fill[channel] = 1;
              pending_index[channel][0]  = pending_index[channel][1];
              pending_sample[channel][0] = pending_sample[channel][1];
            end
            pending_index[channel][pending_fill[channel]]  = entry[26:20];
            pending_sample[channel][pending_fill[channel]] = entry[19:0];
            pending_fill[channel]++;
          end
          EVENT_STOP: begin
            chan_stop[channel] <= 1'b1;
          end
          EVENT_SLIP: begin
            slip_valid   <= 1'b1;
            slip_channel <= 3'(channel);
            slip_late    <= entry[0];
          end
          EVENT_SEARCH: begin
            chan_search[channel] <= entry[0];
          end
          default: begin
            fail("bad stimulus entry");
          end
        endcase
        next_event++;
      end
    end

    @(posedge clk);
    smp_valid  <= 1'b0;
    chan_stop  <= '0;
    slip_valid <= 1'b0;
    repeat (DRAIN) @(posedge clk);

    if (writes_seen != write_count) begin
      fail($sformatf("%0d writes seen, %0d expected", writes_seen, write_count));
    end
    if (symbols_seen != symbol_count) begin
      fail($sformatf("%0d symbols seen, %0d expected", symbols_seen, symbol_count));
    end
    if (found_seen != found_count) begin
      fail($sformatf("%0d detections seen, %0d expected", found_seen, found_count));
    end
    if (overruns_seen != overrun_count) begin
      fail($sformatf("%0d overruns seen, %0d expected", overruns_seen, overrun_count));
    end
    $display("writes %0d, symbols %0d, detections %0d, overruns %0d, cycles %0d",
             writes_seen, symbols_seen, found_seen, overruns_seen, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", failures);
    end
    $finish;
  end

  // ------------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------------
  initial begin
    #(64'd5_000_000_000 / 1000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
