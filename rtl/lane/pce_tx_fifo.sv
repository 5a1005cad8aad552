// ============================================================================
// pce_tx_fifo.sv  Eight-entry TX FIFO from clk_core to clk_wd
// ============================================================================

module pce_tx_fifo
  import pce_pkg::*;
(
  // write side, clk_core
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 tx_reset,
  input  logic                 scan_en,
  input  logic                 push_next,
  input  logic                 push,
  input  logic                 push_flush,
  input  logic [WORD_BITS-1:0] push_word,
  output logic                 push_drop,
  output logic                 room,
  output logic                 empty,

  // read side, clk_wd
  input  logic                 wd_clk,
  input  logic                 wd_reset,
  output logic                 pop,
  output logic                 pop_flush,
  output logic [WORD_BITS-1:0] pop_word,
  output logic                 reset_flush
);

  localparam int ENTRIES = TX_ENTRIES;

  // ================================================================ write side
  logic               hold;
  logic               request;
  logic               zero;
  logic               ack;
  logic               read_follow;
  logic [3:0]         read_gray_sync;
  logic [3:0]         read_ptr_sync;
  logic [3:0]         write_ptr;
  logic [3:0]         write_gray;
  logic [3:0]         used;
  logic               accept;
  logic [ENTRIES-1:0] entry_clk;
  logic [WORD_BITS:0] entry [ENTRIES];
  logic [3:0]         read_gray;
  logic               reader_reset;
  logic               reader_hold;

  pce_sync u_ack_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (read_follow),
    .q     (ack)
  );

  // pushes wait while the reader is in reset
  pce_sync u_reader_hold_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (reader_reset),
    .q     (reader_hold)
  );

  pce_sync #(.WIDTH(4)) u_read_ptr_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // The reader runs on the slower clock, so the zero is held for two
  // writer cycles. The hold also waits until the read pointer comes back as
  // zero, so that the first pushes after it count from a settled pointer.
  pce_fifo_hold #(.ZERO_CYCLES(2)) u_hold (
    .clk         (core_clk),
    .reset       (core_reset),
    .ack         (ack),
    .reader_zero (read_gray_sync == '0),
    .hold        (hold),
    .request     (request),
    .zero        (zero)
  );

  assign read_ptr_sync = {read_gray_sync[3],
                          ^read_gray_sync[3:2],
                          ^read_gray_sync[3:1],
                          ^read_gray_sync[3:0]};

  // The core's own view of the TX reset closes the FIFO from its first
  // cycle: reader_hold comes through clk_wd and two more synchronizer flops,
  // and clk_wd may not run at all. A write word pushed while it is closed,
  // or full, is dropped and counted in push_drop; a start token's flush is
  // not, since the reset's own flush follows it.
  logic fifo_open;
  assign fifo_open = ~hold & ~reader_hold & ~tx_reset;

  assign used      = write_ptr - read_ptr_sync;
  assign accept    = push & fifo_open & (used < 4'(ENTRIES));
  assign push_drop = push & ~push_flush & ~accept;
  assign empty     = (used == '0);

  // The pointer is cleared through the hold, once the reader follows it.
  always_ff @(posedge core_clk) begin
    if (zero) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (accept) begin
      write_ptr  <= write_ptr + 4'd1;
      write_gray <= (write_ptr + 4'd1) ^ ((write_ptr + 4'd1) >> 1);
    end
  end

  // Room counts every word that this lane already knows of: the entries in
  // use as the writer sees them, the word at push and the token at
  // push_next, one cycle before its push. Tokens granted later are counted
  // by the top (pce_pkg, TX flow control).
  logic [4:0] counted;

  assign counted = 5'(used) + 5'(push) + 5'(push_next);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      room <= 1'b0;
    end else begin
      room <= fifo_open & (counted <= 5'(TX_ROOM_WORDS));
    end
  end

  // entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    // Entries hold no reset value, so reset does not open their gate.
    pce_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (accept && (write_ptr[2:0] == 3'(index))),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (entry_clk[index])
    );

    logic [WORD_BITS:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= {push_flush, push_word};
    end

    assign entry[index] = stored;
  end

  // ================================================================ read side
  logic [3:0] write_gray_sync;
  logic [3:0] write_ptr_sync;
  logic       hold_sync;
  logic       follow;
  logic [3:0] read_ptr;
  logic       flush_pending;

  // The reader's copies of the writer's state are not cleared by the TX
  // reset, because the reader follows the write pointer while it is held.
  pce_sync #(.WIDTH(4)) u_write_ptr_sync (
    .clk   (wd_clk),
    .reset (1'b0),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  pce_sync u_hold_sync (
    .clk   (wd_clk),
    .reset (1'b0),
    .d     (request),
    .q     (hold_sync)
  );

  assign write_ptr_sync = {write_gray_sync[3],
                           ^write_gray_sync[3:2],
                           ^write_gray_sync[3:1],
                           ^write_gray_sync[3:0]};

  // The acknowledge is low during the TX reset, which also lets a writer
  // that starts from an unknown state raise its first request.
  assign follow       = wd_reset | hold_sync;
  assign read_follow  = hold_sync & ~wd_reset;
  assign reader_reset = wd_reset;
  assign reset_flush  = ~follow & flush_pending;
  assign pop          = ~follow & ~flush_pending & (write_ptr_sync != read_ptr);

  always_ff @(posedge wd_clk) begin
    if (follow) begin
      read_ptr  <= write_ptr_sync;
      read_gray <= write_gray_sync;
    end else if (pop) begin
      read_ptr  <= read_ptr + 4'd1;
      read_gray <= (read_ptr + 4'd1) ^ ((read_ptr + 4'd1) >> 1);
    end
  end

  // one flush after a TX reset, ahead of any word
  always_ff @(posedge wd_clk) begin
    if (wd_reset) begin
      flush_pending <= 1'b1;
    end else if (reset_flush) begin
      flush_pending <= 1'b0;
    end
  end

  assign {pop_flush, pop_word} = entry[read_ptr[2:0]];

  // ================================================================ checks
  // A gate-level run starts from a random state, so each check waits until
  // its own domain has been reset. The flags are set from initial blocks,
  // which synthesis does not build.
  bit core_checks_on = 1'b0;
  bit wd_checks_on   = 1'b0;

  initial begin
    @(posedge core_clk iff core_reset);
    core_checks_on = 1'b1;
  end

  initial begin
    @(posedge wd_clk iff wd_reset);
    wd_checks_on = 1'b1;
  end

  // Between holds each pointer moves by one Gray step at a time, and the
  // writer never fills a slot that the reader has not freed.
  write_gray_step : assert property (
    @(posedge core_clk) core_checks_on && !hold |=> ((write_gray ^ $past(write_gray)) & ((write_gray ^ $past(write_gray)) - 4'd1)) == '0
  );

  read_gray_step : assert property (
    @(posedge wd_clk) wd_checks_on && !follow |=> ((read_gray ^ $past(read_gray)) & ((read_gray ^ $past(read_gray)) - 4'd1)) == '0
  );

  no_overfill : assert property (
    @(posedge core_clk) core_checks_on && accept |-> used < 4'(ENTRIES)
  );

endmodule
