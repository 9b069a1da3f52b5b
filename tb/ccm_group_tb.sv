// Partition directed testbench

`timescale 1ps / 1ps

module ccm_group_tb #(
  parameter int PREFETCH_DEPTH = 4
);

  localparam logic [63:0] IDLE_DATA  = {8{8'h07}};
  localparam logic [7:0]  IDLE_CTRL  = 8'hFF;
  localparam logic [63:0] TERM_DATA  = {{7{8'h07}}, 8'hFD};
  localparam logic [5:0]  REG_MODE   = 6'h00;
  localparam logic [5:0]  REG_FLUSH  = 6'h01;
  localparam logic [5:0]  REG_STATUS = 6'h02;
  localparam int COUNT_DELETED   = 1;
  localparam int COUNT_INSERTED  = 2;
  localparam int COUNT_OVERFLOW  = 3;
  localparam int COUNT_UNDERFLOW = 4;
  localparam int MAC_PERIOD      = 2560;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  ctrl;
  } word_t;

  // Partition ports
  logic         core_clk   = 1'b0;
  logic         mac_clk    = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         mac_rst_n  = 1'b0;
  logic [255:0] pcs_data   = '0;
  logic [31:0]  pcs_ctrl   = '0;
  logic [1:0]   pcs_chan   = '0;
  logic         pcs_valid  = 1'b0;
  logic         slot_valid = 1'b0;
  logic [1:0]   slot_index = '0;
  logic         reg_valid  = 1'b0;
  logic         reg_write  = 1'b0;
  logic [5:0]   reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;

  wire          seg_valid;
  wire  [255:0] seg_data;
  wire  [31:0]  seg_ctrl;
  wire  [1:0]   seg_chan;
  wire  [1:0]   seg_err;
  wire          reg_rvalid;
  wire  [31:0]  reg_rdata;
  wire  [4:0]   scan_out;

  ccm_group #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) dut (
    .mac_clk    (mac_clk),
    .mac_rst_n  (mac_rst_n),
    .pcs_data   (pcs_data),
    .pcs_ctrl   (pcs_ctrl),
    .pcs_chan   (pcs_chan),
    .pcs_valid  (pcs_valid),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .slot_valid (slot_valid),
    .slot_index (slot_index),
    .seg_valid  (seg_valid),
    .seg_data   (seg_data),
    .seg_ctrl   (seg_ctrl),
    .seg_chan   (seg_chan),
    .seg_err    (seg_err),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (reg_rvalid),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (5'd0),
    .scan_out   (scan_out)
  );

  // Clocks, 941 ps and 2,560 ps
  time last_mac_rise;

  always begin
    #470 core_clk = 1'b1;
    #471 core_clk = 1'b0;
  end

  initial begin
    #213;
    forever begin
      #1280 mac_clk = ~mac_clk;
    end
  end

  always @(posedge mac_clk) begin
    last_mac_rise = $time;
  end

  // Results
  string test_name = "";
  int    errors = 0;
  int    cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
    $fflush();
  endfunction

  function automatic void detail(string message);
    $display("    [%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("[%0d] %s: ERROR %s", cycle, test_name, message);
    end
    $fflush();
  endfunction

  // Words
  function automatic word_t idle_word();
    word_t word;
    for (int lane = 0; lane < 4; lane++) begin
      word.data[64*lane+:64] = IDLE_DATA;
      word.ctrl[8*lane+:8]   = IDLE_CTRL;
    end
    return word;
  endfunction

  function automatic logic [63:0] data_block(int channel, int index);
    return {16'hDA7A, 8'(channel), 8'h00, 32'(index)};
  endfunction

  // Build word p of an n-word frame: a start on lane 0, data blocks, and last
  // a terminate on lane 0 ahead of three idle blocks
  function automatic word_t frame_word(int channel, int position, int length);
    word_t word;
    word = idle_word();
    if (position == 0) begin
      word.data[63:0] = {48'h5555_5555_5555, 8'(channel), 8'hFB};
      word.ctrl[7:0]  = 8'h01;
      for (int lane = 1; lane < 4; lane++) begin
        word.data[64*lane+:64] = data_block(channel, lane - 1);
        word.ctrl[8*lane+:8]   = 8'h00;
      end
    end else if (position == length - 1) begin
      word.data[63:0] = TERM_DATA;
      word.ctrl[7:0]  = 8'hFF;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        word.data[64*lane+:64] = data_block(channel, 3 + 4 * (position - 1) + lane);
        word.ctrl[8*lane+:8]   = 8'h00;
      end
    end
    return word;
  endfunction

  function automatic int frame_data_blocks(int length);
    return 3 + 4 * (length - 2);
  endfunction

  // Drive a word for the next mac edge
  task automatic drive_word(int channel, word_t word);
    pcs_valid = 1'b1;
    pcs_chan  = 2'(channel);
    pcs_data  = word.data;
    pcs_ctrl  = word.ctrl;
  endtask

  task automatic send_word(int channel, word_t word);
    @(negedge mac_clk);
    drive_word(channel, word);
  endtask

  task automatic end_words();
    @(negedge mac_clk);
    pcs_valid = 1'b0;
  endtask

  // Access a register, answered two cycles after the request is at the pins
  task automatic reg_access(input bit write, input logic [5:0] addr, input logic [31:0] data,
                            output logic [31:0] value);
    @(negedge core_clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    @(negedge core_clk);
    reg_valid = 1'b0;
    if (reg_rvalid !== 1'b0) begin
      fail($sformatf("reg_rvalid is %b one cycle after the request to 0x%02h", reg_rvalid, addr));
    end
    @(negedge core_clk);
    if (reg_rvalid !== 1'b1) begin
      fail($sformatf("no answer two cycles after the request to 0x%02h", addr));
    end
    value = reg_rdata;
  endtask

  task automatic reg_write_value(logic [5:0] addr, logic [31:0] data);
    logic [31:0] value;
    reg_access(1'b1, addr, data, value);
    if (value !== 32'd0) begin
      fail($sformatf("write to 0x%02h answered 0x%08h", addr, value));
    end
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, 32'd0, value);
  endtask

  function automatic logic [5:0] count_addr(int channel, int kind);
    return 6'(32 + 8 * channel + kind);
  endfunction

  task automatic wait_flush_end(int limit);
    logic [31:0] value;
    int start;
    start = cycle;
    do begin
      reg_read(REG_FLUSH, value);
      if (cycle - start > limit) begin
        fail($sformatf("FLUSH still reads busy %0d cycles after the flush began", limit));
        return;
      end
    end while (value[0] !== 1'b0);
  endtask

  task automatic flush();
    reg_write_value(REG_FLUSH, 32'd1);
    wait_flush_end(200);
  endtask

  task automatic set_mode(int mode);
    logic [31:0] value;
    reg_write_value(REG_MODE, 32'(mode));
    wait_flush_end(200);
    reg_read(REG_STATUS, value);
    if (value !== 32'(mode)) begin
      fail($sformatf("STATUS reads 0x%08h after mode %0d was written", value, mode));
    end
  endtask

  // Hold both resets for six mac cycles
  task automatic reset_all();
    core_rst_n = 1'b0;
    mac_rst_n  = 1'b0;
    repeat (6) @(negedge mac_clk);
    core_rst_n = 1'b1;
    mac_rst_n  = 1'b1;
    repeat (6) @(negedge core_clk);
    wait_flush_end(300);
  endtask

  // Check the condition of the decision's assertion at every slot
  int refill_misses = 0;

  always @(negedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (dut.u_decision.reset_seen && dut.u_decision.rst_n && !dut.u_decision.flushing
          && dut.u_decision.slot_channel[c] && !dut.u_decision.head_valid[c]
          && dut.u_decision.occupancy_q[c] >= 7'd3) begin
        refill_misses++;
        if (refill_misses <= 6) begin
          detail($sformatf("channel %0d slot finds no head at occupancy %0d", c, dut.u_decision.occupancy_q[c]));
        end
      end
    end
  end

  // Count the segments and follow each channel's frame
  int segments = 0;
  int frame_faults = 0;
  bit seg_in_frame [4];
  int seg_next_data [4];
  int seg_frames [4];

  task automatic clear_segment_books();
    segments = 0;
    frame_faults = 0;
    for (int c = 0; c < 4; c++) begin
      seg_in_frame[c]  = 1'b0;
      seg_next_data[c] = 0;
      seg_frames[c]    = 0;
    end
  endtask

  function automatic void frame_fault(string message);
    frame_faults++;
    if (frame_faults <= 4) begin
      detail(message);
    end
  endfunction

  always @(negedge core_clk) begin
    if (seg_valid === 1'b1) begin
      int c;
      c = int'(seg_chan);
      segments++;
      if (seg_err !== 2'b00) begin
        frame_fault($sformatf("channel %0d segment with seg_err %b", c, seg_err));
      end
      for (int lane = 0; lane < 4; lane++) begin
        logic [63:0] data;
        logic [7:0]  ctrl;
        data = seg_data[64*lane+:64];
        ctrl = seg_ctrl[8*lane+:8];
        if (ctrl == IDLE_CTRL && data == IDLE_DATA) begin
          if (seg_in_frame[c]) begin
            frame_fault($sformatf("channel %0d idle block on lane %0d inside a frame, data block %0d due",
                                  c, lane, seg_next_data[c]));
          end
        end else if (ctrl == 8'h01 && data[7:0] == 8'hFB) begin
          if (seg_in_frame[c]) begin
            frame_fault($sformatf("channel %0d start inside a frame", c));
          end
          seg_in_frame[c] = 1'b1;
          seg_next_data[c] = 0;
        end else if (ctrl == 8'hFF && data == TERM_DATA) begin
          if (!seg_in_frame[c]) begin
            frame_fault($sformatf("channel %0d terminate outside a frame", c));
          end
          seg_in_frame[c] = 1'b0;
          seg_frames[c]++;
        end else if (ctrl == 8'h00 && data[63:32] == {16'hDA7A, 8'(c), 8'h00}) begin
          if (!seg_in_frame[c] || int'(data[31:0]) != seg_next_data[c]) begin
            frame_fault($sformatf("channel %0d data block %0d where block %0d was due", c, data[31:0],
                                  seg_next_data[c]));
          end
          seg_next_data[c] = int'(data[31:0]) + 1;
        end else begin
          frame_fault($sformatf("channel %0d unknown block %h/%h on lane %0d", c, ctrl, data, lane));
        end
      end
    end
  end

  // Refill after deletions at slots two cycles apart. The channel holds idle
  // words and then a frame, and its slots start while the other channels take
  // their first idle words, whose refills compete for the grant in the cycle
  // after a deletion.
  task automatic refill_case(input int mode, input int channel, input int total, input int idle_count,
                             input int offset, output int misses, output int deleted, output bit sent,
                             output bit failed);
    logic [31:0] underflow_before;
    logic [31:0] underflow_after;
    logic [31:0] deleted_before;
    logic [31:0] deleted_after;
    int          others [$];
    int          other_words;
    int          slots;
    int          frame_length;
    int          misses_before;

    if (mode == 2) begin
      others = '{3, 0, 1};
      other_words = 36;
      slots = 24;
    end else begin
      others = '{0};
      other_words = 30;
      slots = 40;
    end
    frame_length = total - idle_count;

    flush();
    reg_read(count_addr(channel, COUNT_UNDERFLOW), underflow_before);
    reg_read(count_addr(channel, COUNT_DELETED), deleted_before);
    clear_segment_books();
    misses_before = refill_misses;

    // Channel's words, one each mac cycle
    for (int i = 0; i < idle_count; i++) begin
      send_word(channel, idle_word());
    end
    for (int p = 0; p < frame_length; p++) begin
      send_word(channel, frame_word(channel, p, frame_length));
    end
    end_words();
    repeat (120) @(negedge core_clk);

    // Other channels' idle words, and the slots from the offset on
    @(negedge mac_clk);
    fork
      begin
        for (int n = 0; n < other_words; n++) begin
          if (n > 0) begin
            @(negedge mac_clk);
          end
          drive_word(others[n % others.size()], idle_word());
        end
        end_words();
      end
      begin
        repeat (offset) @(negedge core_clk);
        for (int s = 0; s < slots; s++) begin
          @(negedge core_clk);
          slot_valid = 1'b1;
          slot_index = 2'(channel);
          @(negedge core_clk);
          slot_valid = 1'b0;
        end
      end
    join
    repeat (12) @(negedge core_clk);

    reg_read(count_addr(channel, COUNT_UNDERFLOW), underflow_after);
    reg_read(count_addr(channel, COUNT_DELETED), deleted_after);
    misses  = refill_misses - misses_before;
    deleted = int'(deleted_after - deleted_before);
    sent    = seg_frames[channel] == 1;
    failed  = 1'b0;

    // Checks
    if (misses != 0) begin
      failed = 1'b1;
      fail($sformatf("%0d idle words, offset %0d: %0d slots of channel %0d found no head at occupancy 3 or more",
                     idle_count, offset, misses, channel));
    end
    if (underflow_after != underflow_before) begin
      failed = 1'b1;
      fail($sformatf("%0d idle words, offset %0d: COUNT[%0d][4] rose from %0d to %0d",
                     idle_count, offset, channel, underflow_before, underflow_after));
    end
    if (frame_faults != 0) begin
      failed = 1'b1;
      fail($sformatf("%0d idle words, offset %0d: %0d faults in channel %0d's segments",
                     idle_count, offset, frame_faults, channel));
    end

    // A channel left below L between frames keeps its frame, so only a frame that began must end
    if (segments != slots || seg_in_frame[channel] || seg_frames[channel] > 1
        || (seg_frames[channel] == 1 && seg_next_data[channel] != frame_data_blocks(frame_length))) begin
      failed = 1'b1;
      fail($sformatf("%0d idle words, offset %0d: %0d segments for %0d slots, %0d frames, %0s, %0d of %0d data blocks",
                     idle_count, offset, segments, slots, seg_frames[channel],
                     seg_in_frame[channel] ? "a frame left open" : "no frame open", seg_next_data[channel],
                     frame_data_blocks(frame_length)));
    end
  endtask

  task automatic test_refill();
    int modes [2]    = '{2, 1};
    int channels [2] = '{2, 1};
    int totals [2]   = '{15, 29};
    int offsets = 12;
    int cases_failed = 0;
    int cases = 0;

    note($sformatf("PREFETCH_DEPTH %0d, slots two cycles apart, offsets 0 to %0d core cycles", PREFETCH_DEPTH,
                   offsets - 1));
    for (int m = 0; m < 2; m++) begin
      set_mode(modes[m]);
      for (int idle_count = 1; idle_count <= totals[m] - 2; idle_count++) begin
        int line_failed = 0;
        int line_misses = 0;
        int line_deleted = 0;
        int line_sent = 0;
        for (int offset = 0; offset < offsets; offset++) begin
          int misses;
          int deleted;
          bit sent;
          bit failed;
          refill_case(modes[m], channels[m], totals[m], idle_count, offset, misses, deleted, sent, failed);
          cases++;
          line_sent += int'(sent);
          line_misses += misses;
          line_deleted += deleted;
          if (failed) begin
            line_failed++;
            cases_failed++;
          end
        end
        note($sformatf("mode %0d channel %0d, %0d idle then %0d frame words: %0d of %0d cases failed, %0d slots without a head, %0d deleted, frame sent in %0d",
                       modes[m], channels[m], idle_count, totals[m] - idle_count, line_failed, offsets,
                       line_misses, line_deleted, line_sent));
      end
    end
    note($sformatf("%0d of %0d cases failed", cases_failed, cases));
  endtask

  // Count overflow drops just ahead of a flush
  task automatic test_overflow_flush();
    int sizes [3]    = '{64, 32, 16};
    int channels [3] = '{0, 1, 3};
    int cases_failed = 0;
    int cases = 0;

    for (int mode = 0; mode < 3; mode++) begin
      set_mode(mode);
      for (int drops = 1; drops <= 3; drops++) begin
        string wrong;
        int line_failed;
        wrong = "";
        line_failed = 0;
        for (int offset = 0; offset <= 24; offset++) begin
          logic [31:0] count_before;
          logic [31:0] count_after;

          flush();
          reg_read(count_addr(channels[mode], COUNT_OVERFLOW), count_before);
          for (int i = 0; i < sizes[mode] + drops; i++) begin
            send_word(channels[mode], idle_word());
          end

          // Drive the FLUSH write offset core cycles after the mac edge that takes the last word
          @(posedge mac_clk);
          fork
            end_words();
            begin
              repeat (offset) @(negedge core_clk);
              reg_write_value(REG_FLUSH, 32'd1);
            end
          join
          wait_flush_end(200);
          reg_read(count_addr(channels[mode], COUNT_OVERFLOW), count_after);
          cases++;
          if (count_after - count_before != 32'(drops)) begin
            line_failed++;
            cases_failed++;
            wrong = {wrong, $sformatf(" %0d:+%0d", offset, count_after - count_before)};
            fail($sformatf("mode %0d, %0d words dropped, FLUSH %0d cycles after: COUNT[%0d][3] rose by %0d",
                           mode, drops, offset, channels[mode], count_after - count_before));
          end
        end
        note($sformatf("mode %0d channel %0d, %0d words then %0d dropped, FLUSH 0 to 24 core cycles after the last: %0d of 25 wrong%s",
                       mode, channels[mode], sizes[mode], drops, line_failed,
                       line_failed != 0 ? {" (offset:rise", wrong, ")"} : ""));
      end
    end
    note($sformatf("%0d of %0d cases failed", cases_failed, cases));
  endtask

  // Reset the write side in the drop phase of a flush, with the request's
  // synchronizer behind the acknowledge's by +request_skew core cycles (1)
  logic [3:0] request_history_q = '0;
  logic       request_delay_q;
  int         request_skew = 1;
  bit         skew_on = 1'b0;

  always @(posedge core_clk) begin
    request_history_q <= {request_history_q[2:0], dut.u_mac_request_sync.sync_q};
  end

  assign request_delay_q = request_history_q[request_skew - 1];

  // Force a constant each cycle, because Verilator updates a force from a
  // variable only a cycle after the variable changes
  always @(posedge core_clk) begin
    #1;
    if (skew_on) begin
      if (request_delay_q) begin
        force dut.u_mac_request_sync.q = 1'b1;
      end else begin
        force dut.u_mac_request_sync.q = 1'b0;
      end
    end
  end

  // Record each start of the core side's drop phase
  int  drop_rises = 0;
  int  drop_rise_cycle [$];
  time drop_rise_time;
  bit  drop_seen = 1'b0;

  always @(posedge core_clk) begin
    #1;
    if (dut.u_flush_ctrl.drop_q === 1'b1 && !drop_seen) begin
      drop_rises++;
      drop_rise_cycle.push_back(cycle);
      drop_rise_time = $time - 1;
    end
    drop_seen = dut.u_flush_ctrl.drop_q === 1'b1;
  end

  // Keep the write side's acknowledge at the first edge that its reset acts on
  bit reset_watch = 1'b0;
  bit reset_classified = 1'b0;
  bit ack_at_reset = 1'b0;

  always @(negedge mac_clk) begin
    if (reset_watch && !reset_classified && dut.mac_rst_sync_n === 1'b0) begin
      reset_classified = 1'b1;
      ack_at_reset = dut.u_write_side.ack_q;
    end
  end

  // Print the flush handshake each core cycle of a case with +trace_flush
  bit trace_flush = 1'b0;

  always @(negedge core_clk) begin
    if (trace_flush && reset_watch) begin
      $display("[%0d] trace: mac_rst_n %b rst_sync %b ack_q %b flush_ack %b mac_request %b | ack_sync %b request_sync %b delayed %b request_seen %b | request_q %b drop_q %b flushing %b busy %b slot %b seg_valid %b",
               cycle, mac_rst_n, dut.mac_rst_sync_n, dut.u_write_side.ack_q, dut.flush_ack, dut.mac_flush_request,
               dut.flush_ack_sync, dut.u_mac_request_sync.sync_q, request_delay_q, dut.mac_flush_request_core,
               dut.u_flush_ctrl.request_q, dut.u_flush_ctrl.drop_q, dut.flushing, dut.flush_busy,
               dut.u_decision.slot_valid_q, seg_valid);
    end
  end

  // Read FLUSH and STATUS in turn every cycle, and keep each answer's busy bit.
  // The top never issues requests back to back, but the partition answers each,
  // and a flush that ends for one cycle is seen only this way.
  bit          poll_on = 1'b0;
  logic [5:0]  poll_addr [$];
  int          busy_cycle [$];
  bit          busy_value [$];

  task automatic poll_busy();
    bit status;
    status = 1'b0;
    while (poll_on) begin
      @(negedge core_clk);
      reg_valid = poll_on;
      reg_write = 1'b0;
      reg_addr  = status ? REG_STATUS : REG_FLUSH;
      if (poll_on) begin
        poll_addr.push_back(reg_addr);
      end
      status = !status;
    end
  endtask

  always @(negedge core_clk) begin
    if (reg_rvalid === 1'b1 && poll_addr.size() > 0) begin
      logic [5:0] addr;
      addr = poll_addr.pop_front();
      busy_cycle.push_back(cycle);
      busy_value.push_back(addr == REG_STATUS ? reg_rdata[2] : reg_rdata[0]);
    end
  end

  bit slots_on = 1'b0;

  task automatic run_slots();
    while (slots_on) begin
      @(negedge core_clk);
      slot_valid = slots_on;
      slot_index = 2'd0;
      @(negedge core_clk);
      slot_valid = 1'b0;
    end
  endtask

  task automatic flush_reset_case(input int index, input real fraction, output bit target, output bit failed);
    logic [31:0] inserted_before;
    logic [31:0] inserted_after;
    time         window;
    time         fall_delay;
    int          first_idle;
    int          busy_again;
    int          start;

    repeat ((index * 5) % 7) @(negedge core_clk);
    flush();
    reg_read(count_addr(0, COUNT_INSERTED), inserted_before);
    clear_segment_books();
    busy_cycle.delete();
    busy_value.delete();
    drop_rise_cycle.delete();
    drop_rises = 0;
    reset_classified = 1'b0;
    reset_watch = 1'b1;
    failed = 1'b0;

    // Start the slots once the write has started the flush
    reg_write_value(REG_FLUSH, 32'd1);
    slots_on = 1'b1;
    poll_on = 1'b1;
    fork
      run_slots();
      poll_busy();
    join_none

    // Drop the reset pin a fraction of the way from the start of the drop phase to the next mac edge
    start = cycle;
    while (drop_rises < 1 && cycle - start <= 200) begin
      @(posedge core_clk);
      #2;
    end
    if (drop_rises < 1) begin
      fail("the drop phase of the flush never began");
    end
    window = last_mac_rise + MAC_PERIOD - drop_rise_time;
    if (last_mac_rise > drop_rise_time) begin
      window = last_mac_rise - drop_rise_time;
    end
    fall_delay = time'(fraction * real'(window));
    if (fall_delay < $time - drop_rise_time) begin
      fall_delay = $time - drop_rise_time;
    end
    #(fall_delay - ($time - drop_rise_time));
    mac_rst_n = 1'b0;
    #(5 * MAC_PERIOD);
    mac_rst_n = 1'b1;

    // Stop the slots when the handshake after the reset reaches its drop phase, and poll on past the flush
    while (drop_rises < 2 && cycle - start <= 300) begin
      @(negedge core_clk);
    end
    slots_on = 1'b0;
    while ((busy_value.size() == 0 || busy_value[busy_value.size() - 1]) && cycle - start <= 400) begin
      @(negedge core_clk);
    end
    repeat (40) @(negedge core_clk);
    poll_on = 1'b0;
    repeat (4) @(negedge core_clk);
    reset_watch = 1'b0;
    reg_read(count_addr(0, COUNT_INSERTED), inserted_after);

    target = reset_classified && ack_at_reset;
    first_idle = -1;
    busy_again = -1;
    foreach (busy_value[i]) begin
      if (!busy_value[i] && first_idle < 0) begin
        first_idle = busy_cycle[i];
      end
      if (busy_value[i] && first_idle >= 0 && busy_again < 0) begin
        busy_again = busy_cycle[i];
      end
    end

    // Checks
    if (!target) begin
      note($sformatf("case %0d: the reset acted after the acknowledge fell, not counted", index));
      return;
    end
    if (first_idle < 0) begin
      failed = 1'b1;
      fail($sformatf("case %0d: the flush never ended", index));
    end
    if (busy_again >= 0) begin
      failed = 1'b1;
      fail($sformatf("case %0d: FLUSH or STATUS read not busy in cycle %0d and busy again in cycle %0d",
                     index, first_idle, busy_again));
    end
    if (drop_rises < 2 || (first_idle >= 0 && first_idle < drop_rise_cycle[1])) begin
      failed = 1'b1;
      fail($sformatf("case %0d: the flush read not busy in cycle %0d, before the handshake after the reset (%0d drop phases)",
                     index, first_idle, drop_rises));
    end
    if (segments != 0) begin
      failed = 1'b1;
      fail($sformatf("case %0d: %0d segments returned during the flush", index, segments));
    end
    if (inserted_after != inserted_before) begin
      failed = 1'b1;
      fail($sformatf("case %0d: COUNT[0][2] rose from %0d to %0d", index, inserted_before, inserted_after));
    end
    note($sformatf("case %0d: reset pin %0d ps after the drop phase began, %0d ps before the next mac edge, flush ended in cycle %0d: %s",
                   index, fall_delay, window - fall_delay, first_idle, failed ? "FAIL" : "pass"));
  endtask

  task automatic test_flush_reset_skew();
    real fractions [4] = '{0.0, 0.3, 0.6, 0.9};
    int  targets = 0;
    int  cases_failed = 0;

    note($sformatf("u_mac_request_sync delayed by %0d core cycles against u_flush_ack_sync", request_skew));
    skew_on = 1'b1;
    for (int index = 0; index < 32; index++) begin
      bit target;
      bit failed;
      flush_reset_case(index, fractions[index % 4], target, failed);
      if (target) begin
        targets++;
      end
      if (failed) begin
        cases_failed++;
      end
    end
    @(posedge core_clk);
    skew_on = 1'b0;
    release dut.u_mac_request_sync.q;
    note($sformatf("%0d of %0d resets in the drop phase with the acknowledge high failed", cases_failed, targets));
    if (targets < 16) begin
      fail($sformatf("only %0d of 32 resets acted while the acknowledge was high", targets));
    end
  endtask

  // Power up from the flop states that the run starts with (random, or all one
  // with +verilator+rand+reset+1), PCS words on every mac cycle, both resets at
  // their minimum lengths and overlapping, the core side's ending before the
  // write side's reset acts. No word is dropped after the resets, so after the
  // flush every COUNT[c][3] must read 0. +power_up=0 drops core_rst_n at 1,640 ps
  // and mac_rst_n at 3,390 ps, 1 at random times from the run's seed, 2 holds
  // both from the start and releases each after four of its own cycles, 3 drops
  // mac_rst_n at 60,000 ps, long after the core side's reset and its flush have
  // ended and before channel 0 can fill again.
  bit pcs_on = 1'b0;

  task automatic pcs_words();
    while (pcs_on) begin
      send_word($urandom_range(3, 0), idle_word());
    end
    end_words();
  endtask

  // Drop one reset at a time after power-up and hold it for four edges of its own clock
  task automatic power_up_reset(bit mac, time fall);
    #(fall);
    if (mac) begin
      mac_rst_n = 1'b0;
      repeat (4) @(posedge mac_clk);
      #300;
      mac_rst_n = 1'b1;
      note($sformatf("mac_rst_n rises at %0d ps", $time));
    end else begin
      core_rst_n = 1'b0;
      repeat (4) @(posedge core_clk);
      #200;
      core_rst_n = 1'b1;
      note($sformatf("core_rst_n rises at %0d ps", $time));
    end
  endtask

  task automatic test_power_up_overflow();
    int          pattern;
    time         core_fall;
    time         mac_fall;
    logic [31:0] value;
    int          overflows;

    if (!$value$plusargs("power_up=%d", pattern)) begin
      pattern = 0;
    end
    core_fall = 1640;
    mac_fall  = 3390;
    if (pattern == 1) begin
      core_fall = time'($urandom_range(4000, 500));
      mac_fall  = core_fall + time'($urandom_range(3700, 0));
    end else if (pattern == 2) begin
      core_fall = 0;
      mac_fall  = 0;
    end else if (pattern == 3) begin
      mac_fall  = 60000;
    end
    if (pattern != 2) begin
      core_rst_n = 1'b1;
      mac_rst_n  = 1'b1;
    end
    note($sformatf("power-up pattern %0d: core_rst_n falls at %0d ps, mac_rst_n at %0d ps", pattern, core_fall, mac_fall));

    pcs_on = 1'b1;
    fork
      pcs_words();
    join_none
    fork
      power_up_reset(1'b0, core_fall);
      power_up_reset(1'b1, mac_fall);
    join
    repeat (6) @(negedge core_clk);
    wait_flush_end(400);
    pcs_on = 1'b0;
    repeat (20) @(negedge core_clk);

    overflows = 0;
    for (int c = 0; c < 4; c++) begin
      reg_read(count_addr(c, COUNT_OVERFLOW), value);
      if (value !== 32'd0) begin
        overflows++;
        fail($sformatf("COUNT[%0d][3] reads %0d after the flush that follows power-up", c, value));
      end
    end
    note($sformatf("%0d of 4 overflow counters not 0 after the flush", overflows));
  endtask

  // Run one test
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "refill";
    end
    trace_flush = $test$plusargs("trace_flush");
    if ($value$plusargs("request_skew=%d", request_skew)) begin
      request_skew = request_skew < 1 ? 1 : request_skew > 4 ? 4 : request_skew;
    end
    test_name = name == "refill" ? $sformatf("refill_depth%0d", PREFETCH_DEPTH) : name;
    $display("[0] %s: ccm_group at PREFETCH_DEPTH %0d", test_name, PREFETCH_DEPTH);

    fork
      begin
        #(2_000_000_000);
        $display("RESULT %s HANG, the run did not finish in 2 ms", test_name);
        $finish;
      end
    join_none

    if (name != "power_up_overflow") begin
      reset_all();
    end
    case (name)
      "refill":           test_refill();
      "overflow_flush":   test_overflow_flush();
      "flush_reset_skew": test_flush_reset_skew();
      "power_up_overflow": test_power_up_overflow();
      default:            fail($sformatf("unknown test %s", name));
    endcase

    if (errors == 0) begin
      $display("RESULT %s PASS", test_name);
    end else begin
      $display("RESULT %s FAIL, %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
