// ============================================================================
// bbrx_tb_pkg.sv  --  testbench constants and register map
// ============================================================================
`timescale 1ns / 1ps

package bbrx_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int CHANNELS        = 8;
  localparam int FE_WORDS        = 262144;
  localparam int EXPECTED_BYTES  = 65536;
  localparam int MAX_FRAMES      = 2048;
  localparam int MAX_CHAN_FRAMES = 512;
  localparam int MAX_PSDU        = 2047;
  localparam int CHUNK_BYTES     = 16;
  localparam int RING_BYTES      = 96;

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------
  localparam logic [6:0] REG_ID         = 7'h00;
  localparam logic [6:0] REG_CTRL       = 7'h01;
  localparam logic [6:0] REG_CH_ENABLE  = 7'h02;
  localparam logic [6:0] REG_CH_RESTART = 7'h03;
  localparam logic [6:0] REG_STF_THRESH = 7'h04;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h05;
  localparam logic [6:0] REG_IRQ_MASK   = 7'h06;
  localparam logic [6:0] REG_ERR_STATUS = 7'h07;
  localparam logic [6:0] REG_ERR_MASK   = 7'h08;
  localparam logic [6:0] REG_STATUS     = 7'h09;
  localparam logic [6:0] REG_CH_STATE   = 7'h10;
  localparam logic [6:0] REG_FRAMES     = 7'h18;
  localparam logic [6:0] REG_DROPS      = 7'h20;

  localparam logic [7:0] ID_VALUE       = 8'hB8;

  // CTRL bits
  localparam int CTRL_FE_RESET = 0;
  localparam int CTRL_DEPTH    = 1;

  // ERR_STATUS bits
  localparam int ERR_FIFO_OVERFLOW = 0;
  localparam int ERR_FE_FRAMING    = 1;
  localparam int ERR_OVERRUN       = 2;
  localparam int ERR_PHR_REJECTED  = 3;
  localparam int ERR_RING_OVERFLOW = 4;
  localparam int ERR_FRAME_DROPPED = 5;

  // Chunk header bits
  localparam int HDR_SOF = 4;
  localparam int HDR_EOF = 5;
  localparam int HDR_ERR = 6;

  // Frame outcomes at the host
  localparam int OUTCOME_PENDING = 0;
  localparam int OUTCOME_INTACT  = 1;
  localparam int OUTCOME_ERROR   = 2;
  localparam int OUTCOME_SKIPPED = 3;

  // --------------------------------------------------------------------------
  // Timing from the interface description, in ns
  // --------------------------------------------------------------------------
  localparam real FE_PERIOD_NS       = 93.75;
  localparam real RESET_MIN_NS       = 200.0;
  localparam real FE_RESET_MIN_NS    = 500.0;
  localparam real SPI_CS_SETUP_NS    = 50.0;
  localparam real SPI_CS_HOLD_NS     = 50.0;
  localparam real SPI_CS_GAP_NS      = 100.0;
  localparam real SPI_MISO_VALID_NS  = 22.0;
  localparam real SPI_RESET_GUARD_NS = 100.0;
  localparam int  WRITE_EFFECT_CLKS  = 10;
  localparam int  HOST_RESET_CLKS    = 2;
  localparam int  HOST_RESTART_CLKS  = 16;

  // Backlog run: clk runs at 100 ns for OVERFLOW_PERIODS fe_clk periods
  // from case sample OVERFLOW_SAMPLE, in the STF of the frames of
  // OVERFLOW_CHANNELS, and for BACKLOG_PERIODS from each of BACKLOG_SAMPLES.
  // The workload run has the short slow phases at WORKLOAD_BACKLOGS, in the
  // data symbols of both frames of every channel.
  localparam int         OVERFLOW_SAMPLE         = 200;
  localparam int         OVERFLOW_PERIODS        = 40;
  localparam logic [7:0] OVERFLOW_CHANNELS       = 8'h55;
  localparam int         BACKLOG_SAMPLES [0:2]   = '{400, 1000, 1400};
  localparam real        BACKLOG_PERIODS         = 5.5;
  localparam int         WORKLOAD_BACKLOGS [0:5] = '{1700, 2300, 2900, 4900, 5500, 6100};

  // End of the stall run: framing errors in samples 3 to 5 of a slow phase
  // of FRAMING_SLOW_PERIODS fe_clk periods, long enough that the core takes
  // every sample that the FIFO held when it first filled
  localparam int         FRAMING_SLOW_PERIODS    = 80;

  // full_framing run: fe_clk pauses for FULL_DRAIN_NS, so that the sample
  // FIFO empties, and clk then stays low from before fe_clk resumes until
  // FULL_STOP_SAMPLES samples have arrived. Phase k has one framing error
  // in sample FULL_FRAMING_FIRST + k after the resume, which finds the
  // FIFO full from sample FE_FIFO_DEPTH on, since the sample held over the
  // pause arrives first.
  localparam int         FE_FIFO_DEPTH           = 8;
  localparam int         FULL_FRAMING_PHASES     = 6;
  localparam int         FULL_FRAMING_FIRST      = 5;
  localparam int         FULL_STOP_SAMPLES       = 13;
  localparam real        FULL_DRAIN_NS           = 2000.0;

  // slow_reset run: clk period through rst_n and the first write after it
  // (25 MHz, the scan shift rate on the same pad). spi_cs_n falls no
  // earlier than SPI_RESET_GUARD_NS and SPI_RESET_GUARD_CLKS after rst_n
  // rises; a transfer whose spi_cs_n falls within SPI_IGNORED_CLKS is
  // ignored, and the next one needs spi_cs_n high for SPI_CS_GAP_NS and
  // SPI_REOPEN_CLKS. The early transfers fall EARLY_CS_CLKS after rst_n.
  localparam real        SLOW_RESET_PERIOD_NS    = 40.0;
  localparam int         SPI_RESET_GUARD_CLKS    = 8;
  localparam int         SPI_IGNORED_CLKS        = 4;
  localparam int         SPI_REOPEN_CLKS         = 4;
  localparam int         EARLY_CS_CLKS [0:2]     = '{1, 2, 3};

  // resets run: clk periods with scan_en high in functional use, after
  // fe_clk has stopped for SCAN_DRAIN_NS
  localparam int         SCAN_PULSE_CLKS         = 16;
  localparam real        SCAN_DRAIN_NS           = 5000.0;

  // Stall run: the dropped case takes over channel c from case sample
  // DROPPED_RESUME[c] on (0: not at all), after the channel's last frame
  // in the other cases. At least DROPS_NEEDED frames must be dropped whole,
  // so that DROPS reaches its bit 4.
  localparam int         DROPPED_RESUME [0:7]    = '{5070, 5950, 0, 5260, 2990, 5440, 2720, 5140};
  localparam int         DROPS_NEEDED            = 16;

  // recovery run: the front-end bus is disturbed at each of
  // RECOVERY_SAMPLES, and a frame starts on every channel RECOVERY_LEAD
  // samples later. RECOVERY_SLOTS gives the misframed slots of two rounds
  // for the first four, bit 8 + s standing for slot s of the second round.
  // The fifth overflows the FIFO with clk at RECOVERY_SLOW_NS for
  // RECOVERY_SLOW_TIME_NS.
  // ERR_STATUS is cleared RECOVERY_CLEAR_MIN_NS to RECOVERY_CLEAR_MAX_NS
  // ahead of the frames.
  localparam int          RECOVERY_SAMPLES [0:4] = '{60, 2176, 4289, 6403, 8519};
  localparam int          RECOVERY_LEAD          = 130;
  localparam logic [15:0] RECOVERY_SLOTS [0:3]   = '{16'h4026, 16'h4025, 16'h2013, 16'h8029};
  localparam real         RECOVERY_SLOW_NS       = 15.0;
  localparam real         RECOVERY_SLOW_TIME_NS  = 20000.0;
  localparam real         RECOVERY_CLEAR_MIN_NS  = 20000.0;
  localparam real         RECOVERY_CLEAR_MAX_NS  = 200000.0;

  // reset_on_air run: rst_n falls at ON_AIR_CUTS, in the STF of a frame on
  // every channel, ON_AIR_RESET_CLKS clk periods after a rising fe_clk
  // edge. The bus resumes at case sample ON_AIR_RESUMES, 67 samples (50 us)
  // ahead of the next frames.
  localparam int          ON_AIR_CUTS [0:2]       = '{190, 3644, 7098};
  localparam int          ON_AIR_RESUMES [0:2]    = '{1700, 5153, 8607};
  localparam real         ON_AIR_RESET_CLKS [0:2] = '{8.25, 9.25, 10.25};

  // drop_mcs run: MCS of the four frames on DROP_MCS_CHANNEL. The last two
  // find both frame-end records in use.
  localparam int          DROP_MCS_CHANNEL       = 3;
  localparam int          DROP_MCS_RATES [0:3]   = '{3, 3, 1, 0};

  // longest run: a 2047-byte MCS3 frame from case sample LONGEST_START on
  // LONGEST_CHANNEL. Its PSDU starts after the preamble and three PHR
  // symbols at depth 1.
  localparam int          LONGEST_CHANNEL        = 5;
  localparam int          LONGEST_START          = 40;
  localparam int          SYMBOL_SAMPLES         = 160;
  localparam int          PSDU_FIRST_SAMPLE      = 960 + 3 * SYMBOL_SAMPLES;

  // Data symbols of an MCS3 PSDU (96 data bits a symbol, 6 tail bits)
  function automatic int mcs3_symbols(input int length);
    return (8 * length + 6 + 95) / 96;
  endfunction

endpackage
