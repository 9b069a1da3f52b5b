// Group partition

module ccm_group #(
  parameter int PREFETCH_DEPTH = 4
) (
  input  logic         mac_clk,
  input  logic         mac_rst_n,
  input  logic [255:0] pcs_data,
  input  logic [31:0]  pcs_ctrl,
  input  logic [1:0]   pcs_chan,
  input  logic         pcs_valid,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         slot_valid,
  input  logic [1:0]   slot_index,
  output logic         seg_valid,
  output logic [255:0] seg_data,
  output logic [31:0]  seg_ctrl,
  output logic [1:0]   seg_chan,
  output logic [1:0]   seg_err,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_rvalid,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 5'd0;

  // Synchronize the resets
  logic mac_rst_sync_n;
  logic core_rst_sync_n;

  ccm_reset_sync u_mac_reset_sync (
    .clk       (mac_clk),
    .rst_n_in  (mac_rst_n),
    .rst_n_out (mac_rst_sync_n)
  );

  ccm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  // Crossings into mac_clk
  logic            core_flush_request;
  logic            mac_flush_request_sync;
  logic [1:0]      mode;
  logic [3:0][6:0] read_gray;
  logic [3:0][6:0] read_gray_sync;

  ccm_sync #(.WIDTH(1)) u_flush_request_sync (
    .clk (mac_clk),
    .d   (core_flush_request),
    .q   (mac_flush_request_sync)
  );

  ccm_sync #(.WIDTH(28)) u_read_gray_sync (
    .clk (mac_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // Crossings into core_clk
  logic            flush_ack;
  logic            flush_ack_sync;
  logic            mac_flush_request;
  logic            mac_flush_request_core;
  logic [3:0][6:0] write_gray;
  logic [3:0][6:0] write_gray_sync;
  logic [3:0]      overflow_toggle;
  logic [3:0]      overflow_toggle_sync;

  ccm_sync #(.WIDTH(1)) u_flush_ack_sync (
    .clk (core_clk),
    .d   (flush_ack),
    .q   (flush_ack_sync)
  );

  ccm_sync #(.WIDTH(1)) u_mac_request_sync (
    .clk (core_clk),
    .d   (mac_flush_request),
    .q   (mac_flush_request_core)
  );

  ccm_sync #(.WIDTH(28)) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  ccm_sync #(.WIDTH(4)) u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_toggle),
    .q   (overflow_toggle_sync)
  );

  // Write side
  logic         ram_write_enable;
  logic [5:0]   ram_write_address;
  logic [305:0] ram_write_data;

  ccm_write_side u_write_side (
    .mac_clk           (mac_clk),
    .rst_n             (mac_rst_sync_n),
    .scan_en           (scan_en),
    .pcs_data          (pcs_data),
    .pcs_ctrl          (pcs_ctrl),
    .pcs_chan          (pcs_chan),
    .pcs_valid         (pcs_valid),
    .flush_request     (mac_flush_request_sync),
    .core_mode         (mode),
    .flush_ack         (flush_ack),
    .mac_flush_request (mac_flush_request),
    .read_gray         (read_gray_sync),
    .write_gray        (write_gray),
    .overflow_toggle   (overflow_toggle),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data)
  );

  // Storage
  logic         ram_read_enable;
  logic [5:0]   ram_read_address;
  logic [305:0] ram_read_data;

  ccm_fifo_ram u_fifo_ram (
    .write_clk     (mac_clk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_clk      (core_clk),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  // Flush control
  logic flush_start;
  logic flushing;
  logic flush_load;
  logic flush_busy;
  logic overflow_mask;

  ccm_flush_ctrl u_flush_ctrl (
    .core_clk          (core_clk),
    .rst_n             (core_rst_sync_n),
    .flush_start       (flush_start),
    .flush_ack         (flush_ack_sync),
    .mac_flush_request (mac_flush_request_core),
    .flush_request     (core_flush_request),
    .flushing          (flushing),
    .load              (flush_load),
    .busy              (flush_busy),
    .overflow_mask     (overflow_mask)
  );

  // Registers and counters
  logic [3:0][5:0] low_mark;
  logic [3:0][5:0] high_mark;
  logic [3:0][5:0] critical_mark;
  logic            counter_clear;
  logic [4:0]      counter_index;
  logic [31:0]     counter_value;

  ccm_group_regs u_regs (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid),
    .reg_rdata     (reg_rdata),
    .flushing      (flushing),
    .flush_busy    (flush_busy),
    .flush_load    (flush_load),
    .flush_start   (flush_start),
    .mode          (mode),
    .low_mark      (low_mark),
    .high_mark     (high_mark),
    .critical_mark (critical_mark),
    .counter_clear (counter_clear),
    .counter_index (counter_index),
    .counter_value (counter_value)
  );

  logic [3:0] sent;
  logic [3:0] deleted;
  logic [3:0] inserted;
  logic [3:0] underflow;
  logic [3:0] parity_error;
  logic [3:0] unaligned;

  ccm_counters u_counters (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .overflow_mask   (overflow_mask),
    .sent            (sent),
    .deleted         (deleted),
    .inserted        (inserted),
    .underflow       (underflow),
    .parity_error    (parity_error),
    .unaligned       (unaligned),
    .overflow_toggle (overflow_toggle_sync),
    .clear           (counter_clear),
    .index           (counter_index),
    .value           (counter_value)
  );

  // Prefetch and decision (C1)
  logic [3:0][6:0]  write_pointer;
  logic [3:0]       pop_one;
  logic [3:0]       pop_two;
  logic [3:0]       head_valid;
  logic [3:0]       head_idle;
  logic [3:0]       head_bad;
  logic [3:0]       head_open;
  logic [3:0]       next_valid;
  logic [3:0]       next_idle;
  logic [3:0]       next_bad;
  logic [3:0]       next_open;
  logic [3:0]       spare;
  logic [3:0]       backlog;
  logic [3:0][11:0] head_flags;
  logic [3:0][11:0] next_flags;
  logic [3:0]       slot_channel;
  logic [287:0]     read_word;

  ccm_prefetch #(.DEPTH(PREFETCH_DEPTH)) u_prefetch (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .mode             (mode),
    .flushing         (flushing),
    .write_pointer    (write_pointer),
    .pop_one          (pop_one),
    .pop_two          (pop_two),
    .backlog          (backlog),
    .head_valid       (head_valid),
    .head_idle        (head_idle),
    .head_bad         (head_bad),
    .head_open        (head_open),
    .next_valid       (next_valid),
    .next_idle        (next_idle),
    .next_bad         (next_bad),
    .next_open        (next_open),
    .spare            (spare),
    .head_flags       (head_flags),
    .next_flags       (next_flags),
    .word             (read_word),
    .ram_read_enable  (ram_read_enable),
    .ram_read_address (ram_read_address),
    .ram_read_data    (ram_read_data)
  );

  logic         word_valid;
  logic [1:0]   word_channel;
  logic         word_inserted;
  logic [11:0]  word_flags;

  ccm_decision u_decision (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .mode          (mode),
    .flushing      (flushing),
    .slot_valid    (slot_valid),
    .slot_index    (slot_index),
    .low_mark      (low_mark),
    .high_mark     (high_mark),
    .critical_mark (critical_mark),
    .write_gray    (write_gray_sync),
    .write_pointer (write_pointer),
    .read_gray     (read_gray),
    .head_valid    (head_valid),
    .head_idle     (head_idle),
    .head_bad      (head_bad),
    .head_open     (head_open),
    .next_valid    (next_valid),
    .next_idle     (next_idle),
    .next_bad      (next_bad),
    .next_open     (next_open),
    .spare         (spare),
    .head_flags    (head_flags),
    .next_flags    (next_flags),
    .slot_channel  (slot_channel),
    .pop_one       (pop_one),
    .pop_two       (pop_two),
    .backlog       (backlog),
    .word_valid    (word_valid),
    .word_channel  (word_channel),
    .word_inserted (word_inserted),
    .word_flags    (word_flags),
    .sent          (sent),
    .deleted       (deleted),
    .inserted      (inserted),
    .underflow     (underflow),
    .parity_error  (parity_error)
  );

  // Aligner and segment registers (C3)
  ccm_aligner u_aligner (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .flushing      (flushing),
    .slot_channel  (slot_channel),
    .word_valid    (word_valid),
    .word_channel  (word_channel),
    .word_inserted (word_inserted),
    .word_flags    (word_flags),
    .read_word     (read_word),
    .seg_valid     (seg_valid),
    .seg_data      (seg_data),
    .seg_ctrl      (seg_ctrl),
    .seg_chan      (seg_chan),
    .seg_err       (seg_err),
    .unaligned     (unaligned)
  );

endmodule
