// Top-level testbench of ccm

module ccm_tb;

  import ccm_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1fs;

  // Run settings
  string test_name;
  real core_period;
  real mac_ppm;
  real mac_half [GROUPS];
  real mac_phase [GROUPS];
  longint watchdog_limit;
  bit parity_run;
  int errors;

  // Clocks and resets
  logic core_clk;
  logic core_rst_n;
  logic mac_clk [GROUPS];
  logic mac_rst_n [GROUPS];

  // PCS inputs
  logic [255:0] pcs_data [GROUPS];
  logic [31:0] pcs_ctrl [GROUPS];
  logic [1:0] pcs_chan [GROUPS];
  logic pcs_valid [GROUPS];

  // Segment lanes
  logic seg_valid [LANES];
  logic [255:0] seg_data [LANES];
  logic [31:0] seg_ctrl [LANES];
  logic [2:0] seg_group [LANES];
  logic [1:0] seg_chan [LANES];
  logic [1:0] seg_err [LANES];

  // Configuration fabric
  logic cfg_in_valid;
  logic cfg_in_ready;
  logic [63:0] cfg_in_data;
  logic cfg_in_last;
  logic cfg_out_valid;
  logic cfg_out_ready;
  logic [63:0] cfg_out_data;
  logic cfg_out_last;

  logic scan_en;
  logic [41:0] scan_in;
  logic [41:0] scan_out;

  ccm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mac_clk_0     (mac_clk[0]),
    .mac_rst_n_0   (mac_rst_n[0]),
    .pcs0_data     (pcs_data[0]),
    .pcs0_ctrl     (pcs_ctrl[0]),
    .pcs0_chan     (pcs_chan[0]),
    .pcs0_valid    (pcs_valid[0]),
    .mac_clk_1     (mac_clk[1]),
    .mac_rst_n_1   (mac_rst_n[1]),
    .pcs1_data     (pcs_data[1]),
    .pcs1_ctrl     (pcs_ctrl[1]),
    .pcs1_chan     (pcs_chan[1]),
    .pcs1_valid    (pcs_valid[1]),
    .mac_clk_2     (mac_clk[2]),
    .mac_rst_n_2   (mac_rst_n[2]),
    .pcs2_data     (pcs_data[2]),
    .pcs2_ctrl     (pcs_ctrl[2]),
    .pcs2_chan     (pcs_chan[2]),
    .pcs2_valid    (pcs_valid[2]),
    .mac_clk_3     (mac_clk[3]),
    .mac_rst_n_3   (mac_rst_n[3]),
    .pcs3_data     (pcs_data[3]),
    .pcs3_ctrl     (pcs_ctrl[3]),
    .pcs3_chan     (pcs_chan[3]),
    .pcs3_valid    (pcs_valid[3]),
    .mac_clk_4     (mac_clk[4]),
    .mac_rst_n_4   (mac_rst_n[4]),
    .pcs4_data     (pcs_data[4]),
    .pcs4_ctrl     (pcs_ctrl[4]),
    .pcs4_chan     (pcs_chan[4]),
    .pcs4_valid    (pcs_valid[4]),
    .mac_clk_5     (mac_clk[5]),
    .mac_rst_n_5   (mac_rst_n[5]),
    .pcs5_data     (pcs_data[5]),
    .pcs5_ctrl     (pcs_ctrl[5]),
    .pcs5_chan     (pcs_chan[5]),
    .pcs5_valid    (pcs_valid[5]),
    .mac_clk_6     (mac_clk[6]),
    .mac_rst_n_6   (mac_rst_n[6]),
    .pcs6_data     (pcs_data[6]),
    .pcs6_ctrl     (pcs_ctrl[6]),
    .pcs6_chan     (pcs_chan[6]),
    .pcs6_valid    (pcs_valid[6]),
    .mac_clk_7     (mac_clk[7]),
    .mac_rst_n_7   (mac_rst_n[7]),
    .pcs7_data     (pcs_data[7]),
    .pcs7_ctrl     (pcs_ctrl[7]),
    .pcs7_chan     (pcs_chan[7]),
    .pcs7_valid    (pcs_valid[7]),
    .seg0_valid    (seg_valid[0]),
    .seg0_data     (seg_data[0]),
    .seg0_ctrl     (seg_ctrl[0]),
    .seg0_group    (seg_group[0]),
    .seg0_chan     (seg_chan[0]),
    .seg0_err      (seg_err[0]),
    .seg1_valid    (seg_valid[1]),
    .seg1_data     (seg_data[1]),
    .seg1_ctrl     (seg_ctrl[1]),
    .seg1_group    (seg_group[1]),
    .seg1_chan     (seg_chan[1]),
    .seg1_err      (seg_err[1]),
    .seg2_valid    (seg_valid[2]),
    .seg2_data     (seg_data[2]),
    .seg2_ctrl     (seg_ctrl[2]),
    .seg2_group    (seg_group[2]),
    .seg2_chan     (seg_chan[2]),
    .seg2_err      (seg_err[2]),
    .seg3_valid    (seg_valid[3]),
    .seg3_data     (seg_data[3]),
    .seg3_ctrl     (seg_ctrl[3]),
    .seg3_group    (seg_group[3]),
    .seg3_chan     (seg_chan[3]),
    .seg3_err      (seg_err[3]),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_last   (cfg_in_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shared state

  longint cycle;

  // Register state as the bench set it
  int mode_now [GROUPS];
  int chan_limit [GROUPS];
  logic [5:0] cal_entry [32];

  // Core side reset
  int core_reset_left;
  int core_reset_request;
  int core_low_run;
  longint core_release_cycle;
  int core_resets_done;

  // Mac side resets
  int mac_reset_left [GROUPS];
  int mac_reset_request [GROUPS];
  longint mac_reset_fell [GROUPS];
  longint mac_reset_rose [GROUPS];

  // Stream generator
  plan_t plan_q [GROUPS][CHANNELS][$];
  plan_kind_t cur_kind [GROUPS][CHANNELS];
  int cur_left [GROUPS][CHANNELS];
  int cur_tpos [GROUPS][CHANNELS];
  bit cur_first [GROUPS][CHANNELS];
  longint blk_pos [GROUPS][CHANNELS];
  int frame_counter [GROUPS][CHANNELS];
  int frame_min [GROUPS];
  int frame_max [GROUPS];
  int gap_min [GROUPS];
  int gap_max [GROUPS];
  int idle_period [GROUPS];
  longint idle_target [GROUPS][CHANNELS];
  int idle_shift [GROUPS][CHANNELS];
  longint protect_first [GROUPS][CHANNELS];
  longint protect_last [GROUPS][CHANNELS];
  bit gen_on [GROUPS];
  bit gen_stop [GROUPS];
  int gen_mode [GROUPS];
  int gen_rr [GROUPS];
  int stop_idle_words [GROUPS][CHANNELS];
  int word_budget [GROUPS];
  int chan_seq [GROUPS][$];
  longint group_words [GROUPS];

  // Scoreboard, per group and channel
  expect_t pending [GROUPS][CHANNELS][$];
  int sb_gap [GROUPS][CHANNELS];
  longint sb_idle_word [GROUPS][CHANNELS];
  int sb_frame [GROUPS][CHANNELS];
  int sb_words [GROUPS][CHANNELS];
  int sb_accepted [GROUPS][CHANNELS];
  int seg_index [GROUPS][CHANNELS];
  int seg_counted [GROUPS][CHANNELS];
  bit in_frame [GROUPS][CHANNELS];
  bit frame_unaligned [GROUPS][CHANNELS];
  int shift [GROUPS][CHANNELS];
  bit resync [GROUPS][CHANNELS];
  bit fresh [GROUPS][CHANNELS];
  longint flush_time [GROUPS][CHANNELS];
  longint next_flush [GROUPS][CHANNELS][$];
  longint next_bound [GROUPS][CHANNELS][$];
  longint bound_time [GROUPS][CHANNELS];
  int expect_restart [GROUPS][CHANNELS];
  bit dirty [GROUPS][CHANNELS];
  int last_r [GROUPS][CHANNELS];
  bit last_r_valid [GROUPS][CHANNELS];
  int err0_segs [GROUPS][CHANNELS];
  int err0_index [GROUPS][CHANNELS][$];
  int unaligned_frames [GROUPS][CHANNELS];
  int deletions_seen [GROUPS][CHANNELS];
  int insertions_seen [GROUPS][CHANNELS];
  int restarts [GROUPS][CHANNELS];
  int watch_frame [GROUPS][CHANNELS];
  int watch_delta [GROUPS][CHANNELS];
  bit watch_hit [GROUPS][CHANNELS];
  int watch_word [GROUPS][CHANNELS];
  int watch_word_r [GROUPS][CHANNELS];
  bit watch_word_hit [GROUPS][CHANNELS];
  int start_segment [GROUPS][CHANNELS];
  int term_segment [GROUPS][CHANNELS];
  longint seg_times [GROUPS][$];
  int gap_idle_blocks [GROUPS][CHANNELS];
  bit allow_gaps [GROUPS];
  longint latency_from;
  int latency_min [GROUPS][CHANNELS];
  int latency_max [GROUPS][CHANNELS];
  bit nominal_run;
  longint continue_until [GROUPS];

  // Slot rate windows
  bit rate_on [GROUPS];
  longint rate_next [GROUPS];
  int window_segs [GROUPS][CHANNELS];
  int windows_checked [GROUPS];

  // Throughput window
  longint tp_start;
  longint tp_end;
  bit tp_active;
  int tp_segs [GROUPS][CHANNELS];
  int tp_r0 [GROUPS][CHANNELS];
  int tp_r1 [GROUPS][CHANNELS];

  // Configuration fabric
  beat_t cfg_beats [$];
  response_expect_t cfg_expect [$];
  int cfg_next_id;
  logic [7:0] cfg_tag;
  bit rsp_done [int];
  bit rsp_lost [int];
  logic [31:0] rsp_data [int];
  int req_beats_taken [int];
  bit rsp_in_data;
  int rsp_current;
  int cfg_gap_pct;
  int ready_mode;
  bit hold_pending;
  logic [63:0] hold_data;
  logic hold_last;
  int cfg_beats_accepted;
  int reset_after_request;
  int reset_after_request_beat;
  int reset_after_response;
  int reset_after_response_beat;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_LOW = 3;
  localparam int READY_BURSTS = 4;
  localparam int READY_RARE = 5;

  // Counters read back
  logic [31:0] counter_value [GROUPS][CHANNELS][7];

  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("[%0d] BENCH ERROR %s", cycle, message);
  endfunction

  always @(posedge core_clk) begin
    if (errors >= 20) begin
      $display("[%0d] too many errors", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // Block builders

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] start_data(int g, int c, int frame);
    return {16'($urandom), 32'(frame), 3'(g), 2'(c), 3'b101, 8'hFB};
  endfunction

  function automatic void term_block(int tpos, output logic [63:0] data, output logic [7:0] ctrl);
    data = random64();
    ctrl = 8'hFF << tpos;
    data[8*tpos +: 8] = 8'hFD;
    for (int k = tpos + 1; k < 8; k++) data[8*k +: 8] = 8'h07;
  endfunction

  // Stream generator

  function automatic longint plan_end(int g, int c);
    longint position;
    position = blk_pos[g][c] + cur_left[g][c];
    foreach (plan_q[g][c][i]) position += plan_q[g][c][i].count;
    return position;
  endfunction

  function automatic void plan_push(int g, int c, plan_kind_t kind, int count, int tpos);
    plan_t item;
    if (count <= 0) return;
    item.kind = kind;
    item.count = count;
    item.tpos = tpos;
    plan_q[g][c].push_back(item);
  endfunction

  // Plan the next frame and gap from the run's policy
  function automatic void plan_random(int g, int c);
    longint start;
    int len;
    int gap;
    int tpos;
    start = plan_end(g, c);
    if (gen_stop[g]) begin
      plan_push(g, c, PLAN_GAP, 1, 0);
      return;
    end
    len = $urandom_range(frame_max[g], frame_min[g]);
    gap = $urandom_range(gap_max[g], gap_min[g]);
    tpos = $urandom_range(7, 0);

    // End a frame just ahead of the word that must be all idle
    if (idle_period[g] > 0) begin
      longint term_at;
      longint remaining;
      term_at = 4 * idle_target[g][c] - 1 - idle_shift[g][c];
      remaining = term_at - start + 1;
      if (remaining - len < gap_max[g] + frame_min[g]) begin
        len = int'(remaining);
        gap = 7;
        idle_target[g][c] += idle_period[g];
        idle_shift[g][c] = $urandom_range(3, 0);
      end
    end

    // Keep a watched range of words inside one frame
    if (protect_first[g][c] >= 0) begin
      longint first;
      longint last;
      first = 4 * protect_first[g][c];
      last = 4 * protect_last[g][c] + 3;
      if (start <= last && start + len + gap > first && start + len - 1 < last + 4) begin
        len = int'(last + 8 - start);
        if (len < frame_min[g]) len = frame_min[g];
      end
    end

    plan_push(g, c, PLAN_FRAME, len, tpos);
    plan_push(g, c, PLAN_GAP, gap, 0);
  endfunction

  function automatic void next_block(int g, int c, output logic [63:0] data, output logic [7:0] ctrl);
    while (cur_left[g][c] <= 0) begin
      plan_t item;
      if (plan_q[g][c].size() == 0) plan_random(g, c);
      item = plan_q[g][c].pop_front();
      cur_kind[g][c] = item.kind;
      cur_left[g][c] = item.count;
      cur_tpos[g][c] = item.tpos;
      cur_first[g][c] = 1'b1;
    end
    if (cur_kind[g][c] == PLAN_GAP) begin
      data = IDLE_DATA;
      ctrl = IDLE_CTRL;
    end else if (cur_kind[g][c] == PLAN_FRAME && cur_first[g][c]) begin
      frame_counter[g][c]++;
      data = start_data(g, c, frame_counter[g][c]);
      ctrl = 8'h01;
    end else if (cur_left[g][c] == 1) begin
      term_block(cur_tpos[g][c], data, ctrl);
    end else begin
      data = random64();
      ctrl = 8'h00;
    end
    cur_first[g][c] = 1'b0;
    cur_left[g][c]--;
    blk_pos[g][c]++;
  endfunction

  // Start every stream; channels that the mode leaves unused start inside a frame
  function automatic void stream_init(int g, int c, bit frame_first, bit mid_frame);
    plan_q[g][c].delete();
    cur_left[g][c] = 0;
    blk_pos[g][c] = 0;
    stop_idle_words[g][c] = 0;
    if (mid_frame) begin
      plan_push(g, c, PLAN_DATA, $urandom_range(60, 12), $urandom_range(7, 0));
      plan_push(g, c, PLAN_GAP, $urandom_range(12, 3), 0);
    end else if (!frame_first) begin
      plan_push(g, c, PLAN_GAP, 8, 0);
    end
  endfunction

  // Cut the frame in progress so that the next start lands on a lane
  function automatic int cut_frame(int g, int c, int min_blocks, int gap, int start_lane, int next_len);
    int blocks;
    longint start_at;
    blocks = min_blocks;
    start_at = blk_pos[g][c] + blocks + gap;
    blocks += int'((start_lane - (start_at % 4) + 8) % 4);
    cur_left[g][c] = blocks;
    cur_tpos[g][c] = $urandom_range(7, 0);
    plan_q[g][c].delete();
    plan_push(g, c, PLAN_GAP, gap, 0);
    plan_push(g, c, PLAN_FRAME, next_len, $urandom_range(7, 0));
    plan_push(g, c, PLAN_GAP, 8, 0);
    return frame_counter[g][c] + 1;
  endfunction

  // Append a frame whose end and gap put the next start on a lane
  function automatic void plan_frame_to_lane(int g, int c, int min_len, int gap, int next_lane, int tpos);
    longint start;
    int len;
    start = plan_end(g, c);
    len = min_len;
    len += int'((next_lane - ((start + len + gap) % 4) + 8) % 4);
    plan_push(g, c, PLAN_FRAME, len, tpos);
    plan_push(g, c, PLAN_GAP, gap, 0);
  endfunction

  function automatic void set_policy(int g, int fmin, int fmax, int gmin, int gmax);
    frame_min[g] = fmin;
    frame_max[g] = fmax;
    gap_min[g] = gmin;
    gap_max[g] = gmax;
  endfunction

  // Scoreboard input side

  function automatic void sb_input(int g, int c, logic [255:0] data, logic [31:0] ctrl);
    bit all_idle;
    all_idle = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      expect_t entry;
      kind_t kind;
      kind = block_kind(data[64*lane +: 64], ctrl[8*lane +: 8]);
      if (kind == KIND_IDLE) begin
        sb_gap[g][c]++;
        continue;
      end
      all_idle = 1'b0;
      if (kind == KIND_START) sb_frame[g][c] = int'(data[64*lane + 16 +: 32]);
      entry.data = data[64*lane +: 64];
      entry.ctrl = ctrl[8*lane +: 8];
      entry.kind = kind;
      entry.word = sb_words[g][c];
      entry.lane = lane;
      entry.sent = cycle;
      entry.gap = sb_gap[g][c];
      entry.idle_word_sent = sb_idle_word[g][c];
      entry.frame = sb_frame[g][c];
      pending[g][c].push_back(entry);
      sb_gap[g][c] = 0;
      sb_idle_word[g][c] = -1;
    end
    if (all_idle) sb_idle_word[g][c] = cycle;
    sb_words[g][c]++;
    sb_accepted[g][c]++;
  endfunction

  // Whether a word that could restart a channel was sent in a time range
  function automatic bit restart_point(int g, int c, longint from, longint to);
    if (sb_idle_word[g][c] >= from && sb_idle_word[g][c] < to) return 1'b1;
    foreach (pending[g][c][i]) begin
      if (pending[g][c][i].kind != KIND_START) continue;
      if (pending[g][c][i].sent >= from && pending[g][c][i].sent < to) return 1'b1;
      if (pending[g][c][i].idle_word_sent >= from && pending[g][c][i].idle_word_sent < to) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A flush that comes before the channel restarted from an earlier one, which was
  // already seen to end, waits its turn; one that overlaps it joins it.
  function automatic void sb_flush_group(int g, longint when);
    continue_until[g] = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int c = 0; c < CHANNELS; c++) begin
      if (group_words[g] > 0) dirty[g][c] = 1'b1;
      if (resync[g][c] && bound_time[g][c] >= 0 && restart_point(g, c, flush_time[g][c], when)) begin
        next_flush[g][c].push_back(when);
        next_bound[g][c].push_back(-1);
        continue;
      end
      if (resync[g][c] && bound_time[g][c] >= 0) flush_time[g][c] = when;
      if (!resync[g][c]) flush_time[g][c] = when;
      resync[g][c] = 1'b1;
      bound_time[g][c] = -1;
      expect_restart[g][c] = -1;
    end
  endfunction

  function automatic void sb_flush_done(int g, longint when);
    if (continue_until[g] > when) continue_until[g] = when;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!resync[g][c]) continue;
      if (bound_time[g][c] < 0) bound_time[g][c] = when;
      foreach (next_bound[g][c][i]) if (next_bound[g][c][i] < 0) next_bound[g][c][i] = when;
    end
  endfunction

  // Scoreboard output side

  function automatic bit same_block(expect_t entry, logic [63:0] data, logic [7:0] ctrl);
    return entry.data == data && entry.ctrl == ctrl;
  endfunction

  // Find where a channel restarts after a flush; -1 when the block fits nowhere
  function automatic int find_restart(int g, int c, logic [63:0] data, logic [7:0] ctrl);
    for (int p = 0; p < pending[g][c].size(); p++) begin
      if (pending[g][c][p].sent < flush_time[g][c]) continue;
      if (pending[g][c][p].kind != KIND_START) continue;
      if (same_block(pending[g][c][p], data, ctrl)) return p;
    end
    return -1;
  endfunction

  // Latest start at which a channel may restart, from the time the flush was seen done
  function automatic int latest_restart(int g, int c);
    longint limit;
    limit = bound_time[g][c] + 12;
    for (int p = 0; p < pending[g][c].size(); p++) begin
      expect_t entry;
      entry = pending[g][c][p];
      if (entry.sent < flush_time[g][c] || entry.kind != KIND_START) continue;
      if (entry.sent >= limit || entry.idle_word_sent >= limit) return p;
    end
    return pending[g][c].size();
  endfunction

  // Take a block that leaves while the channel waits out a flush: either the words
  // sent ahead of the flush go on, or the channel restarts at a start sent after it.
  function automatic bit resync_block(int g, int c, logic [63:0] data, logic [7:0] ctrl, int lane);
    int p;
    int seen;
    if (pending[g][c].size() > 0 && cycle < continue_until[g] && pending[g][c][0].sent < flush_time[g][c]
        && same_block(pending[g][c][0], data, ctrl)) begin
      return 1'b1;
    end

    p = find_restart(g, c, data, ctrl);
    if (p < 0) begin
      seen = -1;
      foreach (pending[g][c][q]) if (seen < 0 && same_block(pending[g][c][q], data, ctrl)) seen = q;
      if (seen >= 0) begin
        fail($sformatf("group %0d channel %0d: block %016h/%02h on lane %0d after the flush of cycle %0d was sent in cycle %0d, word %0d frame %0d",
                       g, c, data, ctrl, lane, flush_time[g][c], pending[g][c][seen].sent, pending[g][c][seen].word, pending[g][c][seen].frame));
      end else begin
        fail($sformatf("group %0d channel %0d: block %016h/%02h on lane %0d after the flush of cycle %0d was never sent",
                       g, c, data, ctrl, lane, flush_time[g][c]));
      end
      return 1'b0;
    end

    // Skip flushes that came before the start was sent: their restarts were flushed too
    while (next_flush[g][c].size() > 0 && next_flush[g][c][0] <= pending[g][c][p].sent) begin
      flush_time[g][c] = next_flush[g][c].pop_front();
      bound_time[g][c] = next_bound[g][c].pop_front();
    end
    if (bound_time[g][c] >= 0 && p > latest_restart(g, c)) begin
      fail($sformatf("group %0d channel %0d: restart at frame %0d (cycle %0d) skips frame %0d (cycle %0d), the flush of cycle %0d was seen done in cycle %0d",
                     g, c, pending[g][c][p].frame, pending[g][c][p].sent, pending[g][c][latest_restart(g, c)].frame,
                     pending[g][c][latest_restart(g, c)].sent, flush_time[g][c], bound_time[g][c]));
    end
    if (expect_restart[g][c] >= 0 && pending[g][c][p].frame != expect_restart[g][c]) begin
      fail($sformatf("group %0d channel %0d: restart at frame %0d, expected frame %0d",
                     g, c, pending[g][c][p].frame, expect_restart[g][c]));
    end

    // Drop what the flush lost and start clean
    for (int drop = 0; drop < p; drop++) void'(pending[g][c].pop_front());
    resync[g][c] = 1'b0;
    fresh[g][c] = 1'b1;
    in_frame[g][c] = 1'b0;
    shift[g][c] = 0;
    last_r_valid[g][c] = 1'b0;
    restarts[g][c]++;
    if (next_flush[g][c].size() > 0) begin
      resync[g][c] = 1'b1;
      flush_time[g][c] = next_flush[g][c].pop_front();
      bound_time[g][c] = next_bound[g][c].pop_front();
      expect_restart[g][c] = -1;
    end
    return 1'b1;
  endfunction

  function automatic void sb_segment(int g, int c, logic [255:0] data, logic [31:0] ctrl, logic [1:0] err);
    int j;
    bit need_err1;
    j = seg_index[g][c];
    seg_index[g][c]++;
    seg_counted[g][c]++;
    need_err1 = 1'b0;

    for (int b = 0; b < 4; b++) begin
      logic [63:0] block_data;
      logic [7:0] block_ctrl;
      kind_t kind;
      expect_t entry;
      int d;
      int k;
      int r;
      block_data = data[64*b +: 64];
      block_ctrl = ctrl[8*b +: 8];
      kind = block_kind(block_data, block_ctrl);

      // Check idle blocks against the frame state
      if (kind == KIND_IDLE) begin
        if (in_frame[g][c] && !resync[g][c]) gap_idle_blocks[g][c]++;
        no_idle_in_frame: assert (!(in_frame[g][c] && !resync[g][c] && !allow_gaps[g]))
        else fail($sformatf("group %0d channel %0d: idle block on lane %0d inside a frame (segment %0d)", g, c, b, j));
        continue;
      end

      // Match a block after a flush
      if (resync[g][c] && !resync_block(g, c, block_data, block_ctrl, b)) continue;

      if (pending[g][c].size() == 0) begin
        fail($sformatf("group %0d channel %0d: block %016h/%02h on lane %0d of segment %0d was never sent",
                       g, c, block_data, block_ctrl, b, j));
        continue;
      end
      entry = pending[g][c].pop_front();
      if (!same_block(entry, block_data, block_ctrl)) begin
        fail($sformatf("group %0d channel %0d: lane %0d of segment %0d is %016h/%02h, expected %016h/%02h (word %0d lane %0d frame %0d)",
                       g, c, b, j, block_data, block_ctrl, entry.data, entry.ctrl, entry.word, entry.lane, entry.frame));
        continue;
      end

      // Place the block: lane shift d, the item that sent it and the net insertions
      d = (b - entry.lane + 4) % 4;
      k = (4 * j + b - entry.lane - d) / 4;
      r = k - entry.word;
      if (entry.word == watch_word[g][c]) begin
        watch_word_r[g][c] = r;
        watch_word_hit[g][c] = 1'b1;
      end

      if (kind == KIND_START) begin
        bit aligned;
        aligned = (b == 0);
        if (latency_from >= 0 && entry.sent >= latency_from) begin
          if (cycle - entry.sent < latency_min[g][c]) latency_min[g][c] = int'(cycle - entry.sent);
          if (cycle - entry.sent > latency_max[g][c]) latency_max[g][c] = int'(cycle - entry.sent);
        end
        if (fresh[g][c]) begin
          if (!aligned) fail($sformatf("group %0d channel %0d: first start after a flush on lane %0d", g, c, b));
        end else if (last_r_valid[g][c]) begin
          int delta;
          int gap_sent;
          int new_shift;
          bit predicted;
          delta = r - last_r[g][c];
          if (delta < 0) deletions_seen[g][c] += -delta;
          else insertions_seen[g][c] += delta;
          gap_sent = entry.gap + 4 * delta;
          new_shift = (4 - entry.lane) % 4;
          predicted = (new_shift >= shift[g][c]) || (gap_sent >= shift[g][c] - new_shift);
          if (entry.frame == watch_frame[g][c]) begin
            watch_delta[g][c] = delta;
            watch_hit[g][c] = 1'b1;
          end
          if (gap_sent >= 3 && !aligned) begin
            fail($sformatf("group %0d channel %0d: start of frame %0d on lane %0d with %0d idle blocks ahead",
                           g, c, entry.frame, b, gap_sent));
          end else if (aligned != predicted) begin
            fail($sformatf("group %0d channel %0d: start of frame %0d %s, expected %s (shift %0d to %0d, %0d idle blocks ahead)",
                           g, c, entry.frame, aligned ? "aligned" : "unaligned", predicted ? "aligned" : "unaligned",
                           shift[g][c], new_shift, gap_sent));
          end
        end
        if (aligned) begin
          shift[g][c] = d;
        end else begin
          if (d != shift[g][c]) fail($sformatf("group %0d channel %0d: unaligned frame %0d moved by %0d, shift was %0d",
                                               g, c, entry.frame, d, shift[g][c]));
          unaligned_frames[g][c]++;
          need_err1 = 1'b1;
        end
        in_frame[g][c] = 1'b1;
        frame_unaligned[g][c] = !aligned;
        fresh[g][c] = 1'b0;
        start_segment[g][c] = j;
      end else begin
        if (!in_frame[g][c] && !resync[g][c]) fail($sformatf("group %0d channel %0d: block outside a frame", g, c));
        if (d != shift[g][c] && !resync[g][c]) begin
          fail($sformatf("group %0d channel %0d: block of frame %0d moved by %0d, the frame's shift is %0d",
                         g, c, entry.frame, d, shift[g][c]));
        end
        if (frame_unaligned[g][c]) need_err1 = 1'b1;
        if (kind == KIND_TERM) begin
          in_frame[g][c] = 1'b0;
          term_segment[g][c] = j;
        end
      end
      last_r[g][c] = r;
      last_r_valid[g][c] = 1'b1;
    end

    if (err[1] != need_err1) begin
      fail($sformatf("group %0d channel %0d: segment %0d has err[1] %0d, expected %0d", g, c, j, err[1], need_err1));
    end
    if (err[0]) begin
      err0_segs[g][c]++;
      err0_index[g][c].push_back(j);
      if (!parity_run) fail($sformatf("group %0d channel %0d: segment %0d has a parity error", g, c, j));
    end
  endfunction

  // Mac side: reset, generator

  function automatic void mac_step(int g);
    int n;
    int c;
    logic [255:0] word_data;
    logic [31:0] word_ctrl;
    bit all_idle;

    // Sequence the reset
    if (mac_reset_left[g] > 0) begin
      mac_reset_left[g]--;
      if (mac_reset_left[g] == 0) begin
        mac_rst_n[g] <= 1'b1;
        mac_reset_rose[g] = cycle;
      end
    end else if (mac_reset_request[g] > 0) begin
      mac_rst_n[g] <= 1'b0;
      mac_reset_fell[g] = cycle;
      mac_reset_left[g] = mac_reset_request[g];
      mac_reset_request[g] = 0;
      sb_flush_group(g, cycle);
    end

    // Drive a word or nothing
    if (!gen_on[g]) begin
      pcs_valid[g] <= 1'b0;
      pcs_data[g] <= {8{$urandom}};
      pcs_ctrl[g] <= $urandom;
      pcs_chan[g] <= 2'($urandom);
      return;
    end
    n = channel_count(gen_mode[g]);
    if (chan_seq[g].size() > 0) begin
      c = chan_seq[g][gen_rr[g] % chan_seq[g].size()];
      gen_rr[g] = (gen_rr[g] + 1) % chan_seq[g].size();
    end else begin
      c = gen_rr[g] % n;
      gen_rr[g] = (c + 1) % n;
    end
    for (int lane = 0; lane < 4; lane++) begin
      logic [63:0] block_data;
      logic [7:0] block_ctrl;
      next_block(g, c, block_data, block_ctrl);
      word_data[64*lane +: 64] = block_data;
      word_ctrl[8*lane +: 8] = block_ctrl;
    end
    pcs_valid[g] <= 1'b1;
    pcs_data[g] <= word_data;
    pcs_ctrl[g] <= word_ctrl;
    pcs_chan[g] <= 2'(c + n * $urandom_range(4 / n - 1, 0));
    sb_input(g, c, word_data, word_ctrl);
    group_words[g]++;

    // Stop after a set number of words
    if (word_budget[g] > 0) begin
      word_budget[g]--;
      if (word_budget[g] == 0) gen_on[g] = 1'b0;
    end

    // Stop once every channel has sent two idle words
    if (gen_stop[g]) begin
      bit done;
      all_idle = (word_ctrl == 32'hFFFF_FFFF) && (word_data == {4{IDLE_DATA}});
      stop_idle_words[g][c] = all_idle ? stop_idle_words[g][c] + 1 : 0;
      done = 1'b1;
      for (int other = 0; other < n; other++) begin
        if (stop_idle_words[g][other] < 2 && (chan_seq[g].size() == 0 || other inside {chan_seq[g]})) done = 1'b0;
      end
      if (done) gen_on[g] = 1'b0;
    end
  endfunction

  for (genvar gi = 0; gi < GROUPS; gi++) begin : g_mac
    always @(posedge mac_clk[gi]) mac_step(gi);
  end

  // Core side: reset, fabric, lane monitor

  function automatic int expected_window(int g, int c);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++) begin
      if (cal_entry[i][5] && cal_entry[i][4:2] == 3'(g) && int'(cal_entry[i][1:0]) % channel_count(mode_now[g]) == c) begin
        count += 25;
      end
    end
    return count;
  endfunction

  function automatic void core_assert_reset();
    foreach (cfg_beats[i]) rsp_lost[cfg_beats[i].request] = 1'b1;
    foreach (cfg_expect[i]) rsp_lost[cfg_expect[i].request] = 1'b1;
    if (rsp_in_data) rsp_lost[rsp_current] = 1'b1;
    cfg_beats.delete();
    cfg_expect.delete();
    rsp_in_data = 1'b0;
    hold_pending = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      sb_flush_group(g, cycle);
      continue_until[g] = cycle + 6;
      rate_on[g] = 1'b0;
      gen_mode[g] = 0;
      gen_rr[g] = 0;
    end
  endfunction

  function automatic void core_release_reset();
    core_release_cycle = cycle;
    core_resets_done++;
    for (int i = 0; i < 32; i++) cal_entry[i] = 6'(calendar_default(i));
    for (int g = 0; g < GROUPS; g++) begin
      mode_now[g] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        seg_counted[g][c] = 0;
        err0_segs[g][c] = 0;
        unaligned_frames[g][c] = 0;
        gap_idle_blocks[g][c] = 0;
      end
    end
  endfunction

  function automatic void rsp_beat(logic [63:0] data, logic last);
    int request;
    int beat;
    if (!rsp_in_data) begin
      response_expect_t expect_rsp;
      int status;
      if (cfg_expect.size() == 0) begin
        fail($sformatf("response beat %016h with no request outstanding", data));
        return;
      end
      expect_rsp = cfg_expect.pop_front();
      request = expect_rsp.request;
      beat = 1;
      status = int'(data[51:48]);
      if (data[63:60] != expect_rsp.opcode || data[59:52] != expect_rsp.tag || data[15:0] != expect_rsp.addr
          || data[47:16] != 32'd0 || (expect_rsp.status >= 0 && status != expect_rsp.status)) begin
        fail($sformatf("response header %016h, expected opcode %h tag %02h status %0d address %04h",
                       data, expect_rsp.opcode, expect_rsp.tag, expect_rsp.status, expect_rsp.addr));
      end
      if (expect_rsp.two_beats && status == 0) begin
        if (last) fail($sformatf("read response to %04h ends on its header", expect_rsp.addr));
        rsp_in_data = 1'b1;
        rsp_current = request;
      end else begin
        if (!last) fail($sformatf("response %016h has no last on its only beat", data));
        rsp_done[request] = 1'b1;
      end
    end else begin
      request = rsp_current;
      beat = 2;
      rsp_data[request] = data[31:0];
      if (!last) fail("read response data beat without last");
      rsp_in_data = 1'b0;
      rsp_done[request] = 1'b1;
    end
    if (reset_after_response == request && reset_after_response_beat == beat) core_reset_request = 4;
  endfunction

  function automatic void core_step();
    bit reset_sampled_low;
    bit group_seen [GROUPS];
    bit in_reset_next;
    bit beat_taken;
    logic ready_next;

    cycle++;
    reset_sampled_low = (core_rst_n == 1'b0);

    // Check the outputs held by reset
    if (core_low_run >= 3) begin
      if (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0) begin
        fail($sformatf("cfg_in_ready %b and cfg_out_valid %b during core reset", cfg_in_ready, cfg_out_valid));
      end
    end

    // Slots issued before the reset may still leave in its first cycles, none later
    if (core_low_run >= 4 || (core_resets_done > 0 && cycle <= core_release_cycle + 5)) begin
      for (int k = 0; k < LANES; k++) begin
        if (seg_valid[k] !== 1'b0) fail($sformatf("seg%0d_valid in cycle %0d of core reset or just after it", k, core_low_run));
      end
    end

    // Take a response beat
    if (!reset_sampled_low) begin
      if (hold_pending) begin
        if (cfg_out_valid !== 1'b1 || cfg_out_data !== hold_data || cfg_out_last !== hold_last) begin
          fail("cfg_out changed while cfg_out_ready was low");
        end
      end
      hold_pending = cfg_out_valid && !cfg_out_ready;
      hold_data = cfg_out_data;
      hold_last = cfg_out_last;
      if (cfg_out_valid && cfg_out_ready) rsp_beat(cfg_out_data, cfg_out_last);
    end else begin
      hold_pending = 1'b0;
    end

    // Retire a request beat
    beat_taken = !reset_sampled_low && cfg_in_valid && cfg_in_ready;
    if (beat_taken) begin
      beat_t beat;
      if (cfg_beats.size() == 0) begin
        fail("bench lost its request beat");
      end else begin
        beat = cfg_beats.pop_front();
        cfg_beats_accepted++;
        if (!req_beats_taken.exists(beat.request)) req_beats_taken[beat.request] = 0;
        req_beats_taken[beat.request]++;
        if (reset_after_request == beat.request && reset_after_request_beat == req_beats_taken[beat.request]) begin
          core_reset_request = 4;
        end
      end
    end

    // Watch the lanes
    for (int g = 0; g < GROUPS; g++) group_seen[g] = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (rate_on[g] && cycle >= rate_next[g]) begin
        for (int c = 0; c < channel_count(mode_now[g]); c++) begin
          if (window_segs[g][c] != expected_window(g, c)) begin
            fail($sformatf("group %0d channel %0d: %0d segments in a calendar period, expected %0d",
                           g, c, window_segs[g][c], expected_window(g, c)));
          end
        end
        for (int c = 0; c < CHANNELS; c++) window_segs[g][c] = 0;
        rate_next[g] += CALENDAR_PERIOD;
        windows_checked[g]++;
      end
    end
    if (cycle == tp_start) begin
      tp_active = 1'b1;
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          tp_segs[g][c] = 0;
          tp_r0[g][c] = last_r[g][c];
        end
      end
    end
    if (cycle == tp_end) begin
      tp_active = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < CHANNELS; c++) tp_r1[g][c] = last_r[g][c];
      end
    end
    for (int k = 0; k < LANES; k++) begin
      int g;
      int c;
      if (seg_valid[k] !== 1'b1 || core_resets_done == 0) continue;
      g = int'(seg_group[k]);
      c = int'(seg_chan[k]);
      if (group_seen[g]) fail($sformatf("two segments of group %0d in one cycle", g));
      group_seen[g] = 1'b1;
      if (c >= chan_limit[g]) begin
        fail($sformatf("segment of group %0d on channel %0d, the mode has %0d", g, c, chan_limit[g]));
        continue;
      end
      sb_segment(g, c, seg_data[k], seg_ctrl[k], seg_err[k]);
      seg_times[g].push_back(cycle);
      while (seg_times[g].size() > 0 && seg_times[g][0] < cycle - 4000) void'(seg_times[g].pop_front());
      if (rate_on[g] && cycle >= rate_next[g] - CALENDAR_PERIOD) window_segs[g][c]++;
      if (tp_active) tp_segs[g][c]++;
    end

    // Sequence the core reset
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n <= 1'b1;
        core_release_reset();
      end
    end else if (core_reset_request > 0) begin
      core_rst_n <= 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_assert_reset();
    end
    in_reset_next = core_reset_left > 0;

    // Offer the next request beat; a beat once offered stays until taken
    if (in_reset_next) begin
      cfg_in_valid <= 1'b0;
    end else if (cfg_in_valid && !beat_taken && !reset_sampled_low) begin
      cfg_in_valid <= 1'b1;
    end else if (cfg_beats.size() > 0 && !(cfg_gap_pct > 0 && $urandom_range(99, 0) < cfg_gap_pct)) begin
      cfg_in_valid <= 1'b1;
      cfg_in_data <= cfg_beats[0].data;
      cfg_in_last <= cfg_beats[0].last;
    end else begin
      cfg_in_valid <= 1'b0;
      cfg_in_data <= random64();
      cfg_in_last <= 1'($urandom);
    end

    // Drive cfg_out_ready
    case (ready_mode)
      READY_RANDOM: ready_next = 1'($urandom_range(1, 0));
      READY_TOGGLE: ready_next = !cfg_out_ready;
      READY_LOW: ready_next = 1'b0;
      READY_BURSTS: ready_next = (cycle % 11) < 3;
      READY_RARE: ready_next = (cycle % 23) == 0;
      default: ready_next = 1'b1;
    endcase
    if (in_reset_next) ready_next = 1'b0;
    cfg_out_ready <= ready_next;

    core_low_run = reset_sampled_low ? core_low_run + 1 : 0;
  endfunction

  always @(posedge core_clk) core_step();

  // Test sequences live in a class: Verilator inlines module tasks at every call,
  // which made the bench too slow to compile.
  class bench_runner;

    int latency_low [GROUPS][CHANNELS];

    function new();
      foreach (latency_low[g, c]) latency_low[g][c] = -1;
    endfunction

    // Configuration requests

    function int cfg_post(logic [3:0] opcode, logic [15:0] addr, logic [31:0] wdata, int beats);
      int id;
      bit malformed;
      response_expect_t expect_rsp;
      id = cfg_next_id;
      cfg_next_id++;
      cfg_tag++;
      for (int b = 0; b < beats; b++) begin
        beat_t beat;
        beat.data = (b == 0) ? {opcode, cfg_tag, 36'd0, addr} : {$urandom, wdata};
        beat.last = (b == beats - 1);
        beat.request = id;
        cfg_beats.push_back(beat);
      end
      malformed = !((opcode == OP_READ && beats == 1) || (opcode == OP_WRITE && beats == 2));
      expect_rsp.request = id;
      expect_rsp.tag = cfg_tag;
      expect_rsp.addr = addr;
      expect_rsp.opcode = (malformed || opcode == OP_READ) ? OP_READ_RSP : OP_WRITE_RSP;
      expect_rsp.status = malformed ? 2 : address_status(addr);
      expect_rsp.two_beats = !malformed && opcode == OP_READ;
      cfg_expect.push_back(expect_rsp);
      return id;
    endfunction

    task cfg_wait(int id);
      longint limit;
      limit = cycle + 20000;
      while (!rsp_done.exists(id) && !rsp_lost.exists(id)) begin
        @(posedge core_clk);
        if (cycle > limit) begin
          fail($sformatf("no response to request %0d", id));
          return;
        end
      end
    endtask

    task cfg_read(logic [15:0] addr, output logic [31:0] data);
      int id;
      id = cfg_post(OP_READ, addr, 32'd0, 1);
      cfg_wait(id);
      data = rsp_data.exists(id) ? rsp_data[id] : 32'hDEAD_BEEF;
    endtask

    task cfg_write(logic [15:0] addr, logic [31:0] data);
      int id;
      id = cfg_post(OP_WRITE, addr, data, 2);
      cfg_wait(id);
    endtask

    task reg_read(int g, int r, output logic [31:0] data);
      cfg_read(group_addr(g, r), data);
    endtask

    task reg_write(int g, int r, logic [31:0] data);
      cfg_write(group_addr(g, r), data);
    endtask

    task expect_read(logic [15:0] addr, logic [31:0] value, string what);
      logic [31:0] data;
      cfg_read(addr, data);
      if (data !== value) fail($sformatf("%s at %04h reads %08h, expected %08h", what, addr, data, value));
    endtask

    // Reads checked once their responses are in, so that a batch goes out back to back
    int check_ids [$];
    logic [31:0] check_values [$];
    string check_names [$];

    function void post_check(logic [15:0] addr, logic [31:0] value, string what);
      check_ids.push_back(cfg_post(OP_READ, addr, 32'd0, 1));
      check_values.push_back(value);
      check_names.push_back(what);
    endfunction

    task wait_checks();
      foreach (check_ids[i]) begin
        cfg_wait(check_ids[i]);
        if (!rsp_data.exists(check_ids[i])) begin
          fail($sformatf("%s: no read data", check_names[i]));
        end else if (rsp_data[check_ids[i]] !== check_values[i]) begin
          fail($sformatf("%s reads %08h, expected %08h", check_names[i], rsp_data[check_ids[i]], check_values[i]));
        end
      end
      check_ids.delete();
      check_values.delete();
      check_names.delete();
    endtask

    // Start group 0 alone, with idle words on two of its channels and the calendar running
    task start_group0_idle(int first, int second);
      for (int c = 0; c < CHANNELS; c++) stream_init(0, c, 1'b0, 1'b0);
      plan_push(0, first, PLAN_GAP, 1 << 20, 0);
      plan_push(0, second, PLAN_GAP, 1 << 20, 0);
      gen_stop[0] = 1'b0;
      gen_on[0] = 1'b1;
      cfg_write(ADDR_CONTROL, 32'd1);
      wait_cycles(300);
    endtask

    task wait_cycles(int n);
      repeat (n) @(posedge core_clk);
    endtask

    // Poll STATUS until the flush ends; no segment may leave between two polls that both see it running
    task wait_flush_done(int g);
      longint previous;
      longint limit;
      logic [31:0] status;
      previous = -1;
      limit = cycle + 3000;
      forever begin
        longint asked;
        asked = cycle;
        reg_read(g, REG_STATUS, status);
        if (!status[2]) begin
          sb_flush_done(g, cycle);
          return;
        end
        if (continue_until[g] > cycle + 6) continue_until[g] = cycle + 6;
        if (previous >= 0) begin
          foreach (seg_times[g][i]) begin
            if (seg_times[g][i] >= previous + 6 && seg_times[g][i] <= asked) begin
              fail($sformatf("group %0d: segment at cycle %0d while its flush was in progress", g, seg_times[g][i]));
              break;
            end
          end
        end
        previous = cycle;
        if (cycle > limit) begin
          fail($sformatf("group %0d: flush does not end", g));
          return;
        end
      end
    endtask

    task wait_all_flushes();
      for (int g = 0; g < GROUPS; g++) wait_flush_done(g);
    endtask

    // Common steps

    task wait_core_release();
      while (core_reset_left > 0 || core_reset_request > 0) @(posedge core_clk);
    endtask

    // Reset values, stop the calendar and wait out the reset flushes
    task bring_up();
      wait_core_release();
      cfg_write(ADDR_CONTROL, 32'd0);
      wait_all_flushes();
      note("out of reset, calendar stopped");
    endtask

    task set_modes(int modes [GROUPS]);
      int ids [GROUPS];
      for (int g = 0; g < GROUPS; g++) begin
        if (modes[g] == mode_now[g]) continue;
        sb_flush_group(g, cycle);
        gen_mode[g] = modes[g];
        gen_rr[g] = 0;
        if (channel_count(modes[g]) > chan_limit[g]) chan_limit[g] = channel_count(modes[g]);
        ids[g] = cfg_post(OP_WRITE, group_addr(g, REG_MODE), 32'(modes[g]), 2);
      end
      for (int g = 0; g < GROUPS; g++) begin
        logic [31:0] status;
        if (modes[g] == mode_now[g]) continue;
        cfg_wait(ids[g]);
        wait_flush_done(g);
        mode_now[g] = modes[g];
        chan_limit[g] = channel_count(modes[g]);
        reg_read(g, REG_STATUS, status);
        if (status[1:0] != 2'(modes[g])) fail($sformatf("group %0d: STATUS mode %0d after writing %0d", g, status[1:0], modes[g]));
      end
    endtask

    // A channel that shares its group always starts with a gap, so that its FIFO
    // fills to L before the first start: it gets a word only every second or fourth cycle.
    task start_traffic(bit frame_first);
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          stream_init(g, c, frame_first && gen_mode[g] == 0, c >= channel_count(gen_mode[g]));
        end
        gen_stop[g] = 1'b0;
        gen_on[g] = 1'b1;
      end
      cfg_write(ADDR_CONTROL, 32'd1);
      note("traffic and calendar running");
    endtask

    task rate_check_start(int g, longint when);
      rate_on[g] = 1'b1;
      rate_next[g] = when + 1 + CALENDAR_PERIOD;
      for (int c = 0; c < CHANNELS; c++) window_segs[g][c] = 0;
    endtask

    function bit drained();
      for (int g = 0; g < GROUPS; g++) begin
        if (gen_on[g]) return 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (resync[g][c]) begin
            foreach (pending[g][c][i]) begin
              if (pending[g][c][i].sent >= flush_time[g][c] && pending[g][c][i].kind == KIND_START) return 1'b0;
            end
          end else if (pending[g][c].size() > 0) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    // Stop the inputs, let every word leave, stop the calendar and read every counter
    task drain_and_read_counters();
      longint limit;
      int ids [GROUPS][CHANNELS][7];
      for (int g = 0; g < GROUPS; g++) begin
        rate_on[g] = 1'b0;
        gen_stop[g] = 1'b1;
        for (int c = 0; c < CHANNELS; c++) begin
          plan_q[g][c].delete();
          if (cur_kind[g][c] == PLAN_GAP) cur_left[g][c] = 0;
        end
      end

      // Drop the low marks: below L a channel between frames keeps its words
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < channel_count(mode_now[g]); c++) begin
          void'(cfg_post(OP_WRITE, group_addr(g, REG_WMARK + c), wmark_value(0, 62, 63), 2));
        end
      end
      limit = cycle + 6000;
      while (!drained() && cycle < limit) @(posedge core_clk);
      if (!drained()) begin
        for (int g = 0; g < GROUPS; g++) begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (pending[g][c].size() > 0) begin
              fail($sformatf("group %0d channel %0d: %0d blocks never left, first from word %0d frame %0d",
                             g, c, pending[g][c].size(), pending[g][c][0].word, pending[g][c][0].frame));
            end
          end
        end
      end
      wait_cycles(300);
      cfg_write(ADDR_CONTROL, 32'd0);
      wait_cycles(12);
      note("inputs drained, calendar stopped");

      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < channel_count(mode_now[g]); c++) begin
          for (int k = 0; k < 7; k++) ids[g][c][k] = cfg_post(OP_READ, count_addr(g, c, k), 32'd0, 1);
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < channel_count(mode_now[g]); c++) begin
          for (int k = 0; k < 7; k++) begin
            cfg_wait(ids[g][c][k]);
            counter_value[g][c][k] = rsp_data.exists(ids[g][c][k]) ? rsp_data[ids[g][c][k]] : 32'hDEAD_BEEF;
          end
        end
      end
    endtask

    // Counters against what the bench saw
    task check_counters();
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < channel_count(mode_now[g]); c++) begin
          logic [31:0] v [7];
          for (int k = 0; k < 7; k++) v[k] = counter_value[g][c][k];
          if (v[COUNT_SENT] + v[COUNT_INSERTED] != 32'(seg_counted[g][c])) begin
            fail($sformatf("group %0d channel %0d: sent %0d + inserted %0d, but %0d segments left",
                           g, c, v[COUNT_SENT], v[COUNT_INSERTED], seg_counted[g][c]));
          end
          if (!dirty[g][c] && v[COUNT_SENT] + v[COUNT_DELETED] != 32'(sb_accepted[g][c])) begin
            fail($sformatf("group %0d channel %0d: sent %0d + deleted %0d, but %0d words were written",
                           g, c, v[COUNT_SENT], v[COUNT_DELETED], sb_accepted[g][c]));
          end
          if (v[COUNT_OVERFLOW] != 0) fail($sformatf("group %0d channel %0d: %0d overflows", g, c, v[COUNT_OVERFLOW]));
          if (v[COUNT_UNDERFLOW] != 32'(gap_idle_blocks[g][c] / 4)) begin
          fail($sformatf("group %0d channel %0d: %0d underflows, %0d idle blocks left inside frames", g, c, v[COUNT_UNDERFLOW], gap_idle_blocks[g][c]));
        end
        if (nominal_run && v[COUNT_DELETED] != 0) fail($sformatf("group %0d channel %0d deleted %0d words at the nominal rate", g, c, v[COUNT_DELETED]));
          if (v[COUNT_PARITY] != 32'(err0_segs[g][c])) begin
            fail($sformatf("group %0d channel %0d: parity counter %0d, %0d segments had err[0]", g, c, v[COUNT_PARITY], err0_segs[g][c]));
          end
          if (v[COUNT_UNALIGNED] != 32'(unaligned_frames[g][c])) begin
            fail($sformatf("group %0d channel %0d: unaligned counter %0d, %0d frames seen unaligned",
                           g, c, v[COUNT_UNALIGNED], unaligned_frames[g][c]));
          end
          if (v[COUNT_INSERTED] < 32'(insertions_seen[g][c]) && !dirty[g][c]) begin
            fail($sformatf("group %0d channel %0d: inserted counter %0d below the %0d insertions seen", g, c, v[COUNT_INSERTED], insertions_seen[g][c]));
          end
          if (v[COUNT_DELETED] < 32'(deletions_seen[g][c]) && !dirty[g][c]) begin
            fail($sformatf("group %0d channel %0d: deleted counter %0d below the %0d deletions seen", g, c, v[COUNT_DELETED], deletions_seen[g][c]));
          end
        end
      end
      note("counters agree with the lanes");
    endtask

    // Leftover words after the run
    task check_leftovers();
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (!resync[g][c]) continue;
          foreach (pending[g][c][i]) begin
            if (pending[g][c][i].sent >= flush_time[g][c] && pending[g][c][i].kind == KIND_START) begin
              fail($sformatf("group %0d channel %0d never restarted after its flush", g, c));
              break;
            end
          end
        end
      end
    endtask

    // Latency of a start against the low mark: the FIFO settles at L words, so a
    // start waits L words, give or take the phase of the clocks and the pipeline.
    task check_latency(int low_mark = -1);
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < channel_count(mode_now[g]); c++) begin
          real cycles_per_word;
          int low;
          int shortest;
          int longest;
          cycles_per_word = real'(CALENDAR_PERIOD) / real'(expected_window(g, c));
          low = (latency_low[g][c] >= 0) ? latency_low[g][c] : (low_mark >= 0) ? low_mark : int'(wmark_default(mode_now[g]) & 32'h3F);
          shortest = int'(real'(low - 2) * cycles_per_word);
          longest = int'(real'(low + 4) * cycles_per_word) + 30;
          if (latency_max[g][c] == 0) begin
            fail($sformatf("group %0d channel %0d: no start to time", g, c));
          end else if (latency_min[g][c] < shortest || latency_max[g][c] > longest) begin
            fail($sformatf("group %0d channel %0d: starts took %0d to %0d cycles, expected %0d to %0d for L = %0d",
                           g, c, latency_min[g][c], latency_max[g][c], shortest, longest, low));
          end
        end
      end
      note($sformatf("group 0 starts took %0d to %0d cycles", latency_min[0][0], latency_max[0][0]));
    endtask

    task finish_run();
      drain_and_read_counters();
      check_counters();
      check_leftovers();
    endtask

    // Run 1: sustained workload

    task test_workload();
      int periods;
      int warmup;
      longint delivered;
      longint segments;
      longint inserted;
      real gbps;
      real tolerance;
      periods = 24;
      warmup = 3;
      nominal_run = 1'b1;
      for (int g = 0; g < GROUPS; g++) set_policy(g, 9, 190, 3, 16);
      bring_up();
      start_traffic(1'b0);
      for (int g = 0; g < GROUPS; g++) rate_check_start(g, cycle + 10);
      tp_start = cycle + 10 + warmup * CALENDAR_PERIOD;
      tp_end = tp_start + periods * CALENDAR_PERIOD;
      latency_from = tp_start;
      while (cycle <= tp_end) begin
        wait_cycles(CALENDAR_PERIOD);
        note($sformatf("%0d calendar periods checked", windows_checked[0]));
      end
      latency_from = -1;
      check_latency();

      // Words delivered: segments less net insertions over the window
      delivered = 0;
      segments = 0;
      inserted = 0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < channel_count(mode_now[g]); c++) begin
          segments += tp_segs[g][c];
          inserted += tp_r1[g][c] - tp_r0[g][c];
        end
      end
      delivered = segments - inserted;
      gbps = real'(delivered) * 256.0 * 1.0625 / real'(periods * CALENDAR_PERIOD);

      // After the fill a channel can still insert up to two idle words, when the
      // synchronized write pointer is seen one word late at a new phase of the clocks.
      tolerance = 2.0 * GROUPS * 256.0 * 1.0625 / real'(periods * CALENDAR_PERIOD);
      note($sformatf("%0d segments, %0d inserted idle words, %0d PCS words in %0d periods", segments, inserted, delivered, periods));
      $display("FIGURE throughput_gbps %0.3f", gbps);
      note($sformatf("pass mark %0.3f Gb/s, 800 less two words per group over the window", 800.0 - tolerance));
      if (gbps < 800.0 - tolerance) fail($sformatf("throughput %0.3f Gb/s below 800 - %0.3f", gbps, tolerance));

      finish_run();
      for (int g = 0; g < GROUPS; g++) begin
        if (counter_value[g][0][COUNT_DELETED] != 0) begin
          fail($sformatf("group %0d deleted %0d words at the nominal rate", g, counter_value[g][0][COUNT_DELETED]));
        end
      end
    endtask

    // Run 2: every channel mode

    task test_modes();
      int modes [GROUPS];
      for (int g = 0; g < GROUPS; g++) begin
        modes[g] = (g % 2 == 0) ? 2 : 1;
        set_policy(g, 9, 120, 3, 12);
      end
      bring_up();
      set_modes(modes);
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          post_check(group_addr(g, REG_WMARK + c), wmark_default(modes[g]), $sformatf("group %0d WMARK[%0d]", g, c));
        end
      end
      wait_checks();
      note("modes set: even groups 4x25G, odd groups 2x50G");
      nominal_run = 1'b1;
      start_traffic(1'b0);
      for (int g = 0; g < GROUPS; g++) rate_check_start(g, cycle + 10);
      latency_from = cycle + 3 * CALENDAR_PERIOD;
      wait_cycles(6 * CALENDAR_PERIOD);
      note($sformatf("%0d calendar periods checked", windows_checked[0]));

      // Counters beyond the mode read as zero
      expect_read(count_addr(1, 2, COUNT_INSERTED), 32'd0, "group 1 COUNT[2][2]");
      expect_read(count_addr(1, 3, COUNT_SENT), 32'd0, "group 1 COUNT[3][0]");
      expect_read(count_addr(0, 1, 7), 32'd0, "group 0 COUNT[1][7]");
      wait_cycles(4 * CALENDAR_PERIOD);
      latency_from = -1;
      check_latency();
      finish_run();
    endtask

    // Runs 3 and 4: mac_clk at the ends of the range, in every mode. The watermarks
    // move within the run so that every channel deletes (faster) or inserts (slower).

    task test_ppm(bit faster);
      int modes [GROUPS] = '{2, 0, 1, 2, 1, 2, 0, 2};
      logic [31:0] fill [3];
      logic [31:0] marks [3][CHANNELS];
      logic [31:0] base [GROUPS][CHANNELS];
      int kind;
      kind = faster ? COUNT_DELETED : COUNT_INSERTED;

      // Fill levels, then the marks that make the channels act. Faster, 2x50G and
      // 4x25G fill to a raised L first. Slower, every channel of a group gets its own
      // L, so that the start latency shows marks that went to the wrong channel.
      // Set element by element: Verilator fills only the first element from a pattern of function calls
      if (faster) begin
        fill[0] = wmark_default(0);
        fill[1] = wmark_value(20, 22, 24);
        fill[2] = wmark_value(11, 12, 13);
        for (int c = 0; c < CHANNELS; c++) begin
          marks[0][c] = wmark_value(4, 6, 8);
          marks[1][c] = wmark_value(5, 7, 9);
          marks[2][c] = wmark_value(5, 7, 9);
        end
      end else begin
        int quad_low [CHANNELS] = '{8, 11, 6, 10};
        for (int m = 0; m < 3; m++) fill[m] = wmark_default(m);
        for (int c = 0; c < CHANNELS; c++) begin
          marks[0][c] = wmark_value(40, 50, 60);
          marks[1][c] = (c % 2 == 0) ? wmark_value(20, 22, 24) : wmark_value(13, 15, 17);
          marks[2][c] = wmark_value(quad_low[c], quad_low[c] + 1, quad_low[c] + 2);
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (modes[g] == 0) begin
          set_policy(g, 9, 60, faster ? 3 : 1, 3);
          idle_period[g] = 2048;
          for (int c = 0; c < CHANNELS; c++) begin
            idle_target[g][c] = 420 + 55 * g;
            idle_shift[g][c] = $urandom_range(3, 0);
          end
        end else if (faster) begin
          set_policy(g, 9, 60, 3, 14);
        end else begin
          set_policy(g, 9, 24, 1, 3);
        end
      end
      bring_up();
      set_modes(modes);
      for (int g = 0; g < GROUPS; g++) begin
        if (modes[g] == 0) continue;
        for (int c = 0; c < channel_count(modes[g]); c++) reg_write(g, REG_WMARK + c, fill[modes[g]]);
      end
      start_traffic(1'b1);
      wait_cycles(700);

      // Move the watermarks so that the FIFOs act within the run
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < channel_count(modes[g]); c++) begin
          reg_write(g, REG_WMARK + c, marks[modes[g]][c]);
          cfg_read(count_addr(g, c, kind), base[g][c]);
        end
      end
      note(faster ? "watermarks lowered, waiting for the idle words" : "watermarks raised");
      if (faster) begin
        wait_cycles(2200);
      end else begin
        // Time the starts once the FIFOs have filled to the new low mark
        wait_cycles(500);
        latency_from = cycle;
        for (int g = 0; g < GROUPS; g++) begin
          for (int c = 0; c < CHANNELS; c++) latency_low[g][c] = int'(marks[modes[g]][c] & 32'h3F);
        end
        wait_cycles(900);
        latency_from = -1;
        check_latency();
      end
      finish_run();
      if (faster) begin
        tail_deletions(modes);
        finish_run();
      end
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < channel_count(modes[g]); c++) begin
          if (counter_value[g][c][kind] <= base[g][c]) begin
            fail($sformatf("group %0d channel %0d %s no word at %s100 ppm", g, c, faster ? "deleted" : "inserted", faster ? "+" : "-"));
          end
          if (faster && deletions_seen[g][c] == 0) fail($sformatf("group %0d channel %0d: no deletion seen on the lanes", g, c));
          if (!faster && insertions_seen[g][c] == 0) fail($sformatf("group %0d channel %0d: no insertion seen on the lanes", g, c));
        end
        note($sformatf("group %0d: %0d deleted, %0d inserted on channel 0", g, counter_value[g][0][COUNT_DELETED], counter_value[g][0][COUNT_INSERTED]));
      end
      if (faster) begin
        check_counter_clears(1);
        check_counter_clears(4);
        check_counter_clears(7);
      end
    endtask

    // With the calendar stopped, give every 4x25G channel two idle words and a frame
    // of three words, nothing after them, then run the calendar with the marks at
    // 0/1/2. The idle pair is deleted with three words left behind it, so after the
    // frame the prefetch entry that held the second idle word comes round again
    // while the channel is empty. The channel must insert then, not send that word again.
    task tail_deletions(int modes [GROUPS]);
      note("4x25G channels end on an idle pair and a three-word frame");
      for (int g = 0; g < GROUPS; g++) begin
        if (modes[g] != 2) continue;
        for (int c = 0; c < CHANNELS; c++) begin
          void'(cfg_post(OP_WRITE, group_addr(g, REG_WMARK + c), wmark_value(0, 1, 2), 2));
          stream_init(g, c, 1'b1, 1'b0);
          plan_push(g, c, PLAN_GAP, 8, 0);
          plan_push(g, c, PLAN_FRAME, 12, $urandom_range(7, 0));
          plan_push(g, c, PLAN_GAP, 400, 0);
        end
      end
      wait_cycles(200);
      for (int g = 0; g < GROUPS; g++) begin
        if (modes[g] != 2) continue;
        gen_rr[g] = 0;
        gen_stop[g] = 1'b0;
        word_budget[g] = 5 * CHANNELS;
        gen_on[g] = 1'b1;
      end
      wait_cycles(100);
      for (int g = 0; g < GROUPS; g++) begin
        if (gen_on[g]) fail($sformatf("group %0d is still sending", g));
      end
      cfg_write(ADDR_CONTROL, 32'd1);
      wait_cycles(200);
    endtask

    // Clear every counter of a group in turn: each must keep its value up to its own clear
    task check_counter_clears(int g);
      note($sformatf("clearing group %0d's counters one at a time", g));
      for (int c = 0; c < channel_count(mode_now[g]); c++) void'(cfg_post(OP_WRITE, count_addr(g, c, 7), 32'hFFFF_FFFF, 2));
      for (int c = 0; c < channel_count(mode_now[g]); c++) begin
        for (int k = 0; k < 7; k++) begin
          post_check(count_addr(g, c, k), counter_value[g][c][k], $sformatf("group %0d COUNT[%0d][%0d] before its clear", g, c, k));
          void'(cfg_post(OP_WRITE, count_addr(g, c, k), 32'hFFFF_FFFF, 2));
          post_check(count_addr(g, c, k), 32'd0, $sformatf("group %0d COUNT[%0d][%0d] after its clear", g, c, k));
        end
      end
      wait_checks();
    endtask

    // Run 5: each reset alone in mid-frame

    task wait_mid_frame(int g);
      longint limit;
      limit = cycle + 2000;
      while (!(cur_kind[g][0] == PLAN_FRAME && cur_left[g][0] > 12) && cycle < limit) @(posedge core_clk);
    endtask

    task test_resets();
      logic [31:0] sent_before;
      logic [31:0] sent_after;
      logic [31:0] data;
      int id;
      for (int g = 0; g < GROUPS; g++) set_policy(g, 40, 190, 3, 12);
      nominal_run = 1'b1;
      bring_up();
      start_traffic(1'b0);
      wait_cycles(600);

      // mac_rst_n of group 2 alone
      reg_write(2, REG_WMARK, wmark_value(20, 36, 50));
      cfg_read(count_addr(2, 0, COUNT_SENT), sent_before);
      wait_mid_frame(2);
      note("mac_rst_n_2 low for 4 cycles in mid-frame");
      mac_reset_request[2] = 4;
      while (mac_reset_request[2] > 0 || mac_reset_left[2] > 0) @(posedge core_clk);
      wait_flush_done(2);
      expect_read(group_addr(2, REG_WMARK), wmark_value(20, 36, 50), "group 2 WMARK[0] after its mac reset");
      expect_read(group_addr(2, REG_MODE), 32'd0, "group 2 MODE after its mac reset");
      cfg_read(count_addr(2, 0, COUNT_SENT), sent_after);
      if (sent_after < sent_before) fail($sformatf("group 2 sent counter fell from %0d to %0d over its mac reset", sent_before, sent_after));
      wait_cycles(500);
      expect_read(count_addr(2, 0, COUNT_UNDERFLOW), 32'd0, "group 2 underflows after its mac reset");
      expect_read(count_addr(2, 0, COUNT_OVERFLOW), 32'd0, "group 2 overflows after its mac reset");
      note("group 2 restarted");

      // core_rst_n alone, with a request waiting for its first cycle
      for (int c = CHANNELS - 1; c >= 0; c--) reg_write(5, REG_WMARK + c, wmark_value(22 - c, 38, 50 + c));
      cfg_write(ADDR_CAL + 16'd0, 32'd0);
      cal_entry[0] = 6'd0;
      wait_mid_frame(0);
      note("core_rst_n low for 4 cycles in mid-frame");
      core_reset_request = 4;
      while (core_reset_left == 0) @(posedge core_clk);
      id = cfg_post(OP_READ, ADDR_ID, 32'd0, 1);
      cfg_wait(id);
      if (!rsp_done.exists(id) || rsp_data[id] != ID_VALUE) fail("ID read in the first cycle after core reset failed");
      wait_all_flushes();
      expect_read(ADDR_CAL + 16'd0, calendar_default(0), "CAL[0] after core reset");
      expect_read(ADDR_CONTROL, 32'd1, "CONTROL after core reset");
      for (int c = 0; c < CHANNELS; c++) begin
        expect_read(group_addr(5, REG_WMARK + c), wmark_default(0), $sformatf("group 5 WMARK[%0d] after core reset", c));
      end
      expect_read(group_addr(2, REG_WMARK), wmark_default(0), "group 2 WMARK[0] after core reset");
      cfg_read(count_addr(5, 0, COUNT_SENT), data);
      if (data > 32'(cycle - core_release_cycle)) fail($sformatf("group 5 sent counter %0d not cleared by core reset", data));
      for (int g = 0; g < GROUPS; g++) rate_check_start(g, cycle + 10);
      wait_cycles(4 * CALENDAR_PERIOD);
      note("every group restarted after core reset");
      finish_run();
      reset_in_ack_dip(5);
      finish_run();
    endtask

    // Flush group g and reset the core side a few cycles after the response, so
    // that the reset can end the request's drop after a cycle or two. The mac side
    // may take that dip, drop its acknowledge for one mac cycle, write a word and
    // acknowledge again. The core side must not take the acknowledge from before
    // the reset as the answer to its new request, or it leaves the flush while the
    // mac side clears the write pointer that has just moved, and reads stale words.
    // The window is a narrow range of the phase between the two clocks, so group
    // g's mac_clk runs 100 ppm slow and then 100 ppm fast while the flush writes
    // step through the 68-cycle pattern of the two clocks.
    task reset_in_ack_dip(int g);
      real nominal_half;
      nominal_half = mac_half[g];
      note($sformatf("group %0d: 200 core resets 3 to 9 cycles after a flush's response", g));
      set_policy(g, 9, 40, 8, 16);
      for (int c = 0; c < CHANNELS; c++) stream_init(g, c, 1'b0, 1'b0);
      gen_stop[g] = 1'b0;
      gen_on[g] = 1'b1;
      wait_cycles(100);

      for (int trial = 0; trial < 200; trial++) begin
        int id;
        int delay;
        if (trial == 0) mac_half[g] = nominal_half * (1.0 + 100.0e-6);
        if (trial == 100) mac_half[g] = nominal_half / (1.0 + 100.0e-6);
        delay = 3 + trial % 7;

        // Flush the group at a set phase of the clock pattern, then reset the core side
        while (cycle % 68 != trial % 68) @(posedge core_clk);
        sb_flush_group(g, cycle);
        id = cfg_post(OP_WRITE, group_addr(g, REG_FLUSH), 32'd1, 2);
        cfg_wait(id);
        wait_cycles(delay);
        core_reset_request = 4;
        wait_cycles(2);
        while (core_reset_left > 0 || core_reset_request > 0) @(posedge core_clk);
        wait_flush_done(g);
        for (int other = 0; other < GROUPS; other++) chan_limit[other] = 1;

        // Stale words leave within a few slots; a write pointer out of step shows as overflows
        wait_cycles(60);
        post_check(count_addr(g, 0, COUNT_OVERFLOW), 32'd0, $sformatf("group %0d overflows after reset %0d", g, trial));
        wait_checks();
      end
      mac_half[g] = nominal_half;
      note($sformatf("group %0d: no stale word after any of the resets", g));
    endtask

    // Run 6: resets at their minimum length over the phase of the clocks

    task test_reset_sweep();
      int modes [GROUPS];
      int iterations;
      iterations = 24;
      nominal_run = 1'b1;
      for (int g = 0; g < GROUPS; g++) begin
        set_policy(g, 9, 120, 3, 14);
        modes[g] = $urandom_range(2, 0);
      end
      bring_up();
      set_modes(modes);

      // Start from watermarks moved a little off their defaults
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < channel_count(modes[g]); c++) begin
          logic [31:0] marks;
          marks = wmark_default(modes[g]);
          marks[5:0] += 6'($urandom_range(2, 0));
          marks[13:8] += 6'($urandom_range(2, 0));
          reg_write(g, REG_WMARK + c, marks);
        end
      end
      start_traffic(1'b0);
      wait_cycles(300);

      for (int n = 0; n < iterations; n++) begin
        int kind;
        int victim;
        int offset;
        bit core_hit;
        bit mac_hit [GROUPS];
        int id;
        kind = n % 4;
        victim = $urandom_range(GROUPS - 1, 0);
        core_hit = (kind == 0 || kind == 2 || kind == 3);
        for (int g = 0; g < GROUPS; g++) mac_hit[g] = (kind == 1 && g == victim) || kind == 2 || (kind == 3 && g == victim);

        // Put a request in flight and place the reset on a swept offset
        wait_cycles($urandom_range(150, 60));
        id = cfg_post(OP_READ, group_addr($urandom_range(7, 0), REG_STATUS), 32'd0, 1);
        while (cycle % 68 != 0) @(posedge core_clk);
        offset = n;
        wait_cycles(offset);
        note($sformatf("reset %0d: %s at offset %0d", n,
                       kind == 0 ? "core alone" : kind == 1 ? $sformatf("mac %0d alone", victim) :
                       kind == 2 ? "core and every mac" : $sformatf("core, then mac %0d", victim), offset));
        if (core_hit) core_reset_request = 4;
        if (kind == 3) wait_cycles(n % 5);
        for (int g = 0; g < GROUPS; g++) if (mac_hit[g]) mac_reset_request[g] = 4;
        wait_cycles(2);
        while (core_reset_left > 0 || core_reset_request > 0) @(posedge core_clk);
        for (int g = 0; g < GROUPS; g++) begin
          while (mac_reset_left[g] > 0 || mac_reset_request[g] > 0) @(posedge core_clk);
        end
        cfg_wait(id);

        // Wait out the flushes, then look for underflows
        for (int g = 0; g < GROUPS; g++) begin
          if (core_hit || mac_hit[g]) wait_flush_done(g);
        end
        if (core_hit) begin
          for (int g = 0; g < GROUPS; g++) chan_limit[g] = 1;
          if (n % 8 == 6) begin
            for (int g = 0; g < GROUPS; g++) modes[g] = $urandom_range(2, 0);
            set_modes(modes);
          end
        end
        wait_cycles(200);
        for (int g = 0; g < GROUPS; g++) begin
          if (core_hit || mac_hit[g]) begin
            for (int c = 0; c < channel_count(mode_now[g]); c++) begin
              expect_read(count_addr(g, c, COUNT_UNDERFLOW), 32'd0, $sformatf("group %0d channel %0d underflows", g, c));
            end
          end
        end
      end

      // Core reset in the flush handshakes: the flush writes go out back to back, so
      // the groups are at different steps of their handshakes when the reset comes
      for (int n = 0; n < 8; n++) begin
        int ids [GROUPS];
        wait_cycles($urandom_range(150, 60));
        note($sformatf("flush of every group, core reset %0d cycles after the first response", 3 * n));
        for (int g = 0; g < GROUPS; g++) begin
          sb_flush_group(g, cycle);
          ids[g] = cfg_post(OP_WRITE, group_addr(g, REG_FLUSH), 32'd1, 2);
        end
        cfg_wait(ids[0]);
        wait_cycles(3 * n);
        core_reset_request = 4;
        wait_cycles(2);
        while (core_reset_left > 0 || core_reset_request > 0) @(posedge core_clk);
        for (int g = 0; g < GROUPS; g++) cfg_wait(ids[g]);
        wait_all_flushes();
        for (int g = 0; g < GROUPS; g++) chan_limit[g] = 1;
        wait_cycles(200);
        for (int g = 0; g < GROUPS; g++) begin
          post_check(count_addr(g, 0, COUNT_UNDERFLOW), 32'd0, $sformatf("group %0d underflows", g));
          post_check(count_addr(g, 0, COUNT_OVERFLOW), 32'd0, $sformatf("group %0d overflows", g));
        end
        wait_checks();
      end

      // Core reset late in a flush, then mac reset, over ten delays
      for (int n = 0; n < 10; n++) reset_in_drop_phase(n + 2, n % 4);
      finish_run();
    endtask

    // Reset the core side while a flush of group 0 waits for the acknowledge to fall. The
    // mac side can take the short drop of the request as the end of that flush, write a
    // word and acknowledge again. mac_rst_n_0 then clears the acknowledge while the flush
    // that the core reset started is in the same phase. The group must stay in its flush
    // from the core reset to the end of the flush that the mac reset adds.
    task reset_in_drop_phase(int core_delay, int mac_delay);
      int id;
      longint quiet_from;
      longint quiet_to;

      // Flush group 0 and reset the core side a set delay after the response
      wait_cycles($urandom_range(150, 60));
      while (cycle % 68 != 0) @(posedge core_clk);
      note($sformatf("flush of group 0, core reset %0d cycles after the response, mac_rst_n_0 %0d cycles after the core's release",
                     core_delay, mac_delay));
      sb_flush_group(0, cycle);
      id = cfg_post(OP_WRITE, group_addr(0, REG_FLUSH), 32'd1, 2);
      cfg_wait(id);
      wait_cycles(core_delay);
      core_reset_request = 4;
      wait_cycles(2);
      quiet_from = cycle + 6;
      while (core_reset_left > 0 || core_reset_request > 0) @(posedge core_clk);

      // Reset the mac side. The flush that it adds ends 30 cycles after the release at the
      // earliest, so no segment of the group may leave for 24 cycles.
      quiet_to = cycle + 24;
      wait_cycles(mac_delay);
      mac_reset_request[0] = 4;
      while (mac_reset_left[0] > 0 || mac_reset_request[0] > 0) @(posedge core_clk);
      wait_all_flushes();
      for (int g = 0; g < GROUPS; g++) chan_limit[g] = 1;

      // Look for a slot answered between the two flushes
      foreach (seg_times[0][i]) begin
        if (seg_times[0][i] >= quiet_from && seg_times[0][i] <= quiet_to) begin
          fail($sformatf("group 0: segment in cycle %0d, %0d cycles after the core reset's release, while the group should be in its flush",
                         seg_times[0][i], seg_times[0][i] - quiet_to + 24));
        end
      end

      // Let the group restart, then check its counters
      wait_cycles(200);
      post_check(count_addr(0, 0, COUNT_UNDERFLOW), 32'd0, "group 0 underflows after the two resets");
      post_check(count_addr(0, 0, COUNT_OVERFLOW), 32'd0, "group 0 overflows after the two resets");
      wait_checks();
    endtask

    // MODE writes that land in the flush started by a minimum mac reset. A write that lands
    // after the core side has loaded the mode takes effect only through the flush chained
    // behind this one, so the later delays check that second flush.
    task mode_in_mac_flush(int g, int first, int second, int delay);
      int modes [GROUPS];
      int final_mode;
      int restarts_before [CHANNELS];
      int ids [$];
      longint limit;
      longint posted;
      bit restarted;
      string written;

      // Return to 1x100G and let the FIFO settle with traffic
      if (mode_now[g] != 0) begin
        modes = mode_now;
        modes[g] = 0;
        set_modes(modes);
      end
      wait_cycles(250);
      wait_mid_frame(g);

      // Pulse mac_rst_n for its minimum and post the writes a set delay after it falls
      final_mode = (second >= 0) ? second : first;
      written = (second >= 0) ? $sformatf("MODE %0d then %0d", first, second) : $sformatf("MODE %0d", first);
      foreach (restarts_before[c]) restarts_before[c] = restarts[g][c];
      mac_reset_request[g] = 4;
      while (mac_rst_n[g] !== 1'b0) @(posedge core_clk);
      wait_cycles(delay);
      posted = cycle;

      // Switch the generator at once, because no word written before the last flush ends is read
      sb_flush_group(g, cycle);
      gen_mode[g] = final_mode;
      gen_rr[g] = 0;
      chan_limit[g] = CHANNELS;
      ids.push_back(cfg_post(OP_WRITE, group_addr(g, REG_MODE), 32'(first), 2));
      if (second >= 0) ids.push_back(cfg_post(OP_WRITE, group_addr(g, REG_MODE), 32'(second), 2));
      foreach (ids[i]) cfg_wait(ids[i]);
      while (mac_reset_left[g] > 0) @(posedge core_clk);
      wait_flush_done(g);
      mode_now[g] = final_mode;
      chan_limit[g] = channel_count(final_mode);
      note($sformatf("group %0d: mac_rst_n low for 4 mac cycles, %s posted at offset %0d from its rise, flush over %0d cycles after its fall",
                     g, written, posted - mac_reset_rose[g], cycle - mac_reset_fell[g]));

      // Check the mode in force and the watermarks it brought
      post_check(group_addr(g, REG_STATUS), 32'(final_mode), $sformatf("group %0d STATUS after %s in its mac flush", g, written));
      post_check(group_addr(g, REG_MODE), 32'(final_mode), $sformatf("group %0d MODE after %s in its mac flush", g, written));
      for (int c = 0; c < CHANNELS; c++) begin
        post_check(group_addr(g, REG_WMARK + c), wmark_default(final_mode), $sformatf("group %0d WMARK[%0d] after %s", g, c, written));
      end
      wait_checks();

      // Wait for a frame on every channel of the new mode
      limit = cycle + 1500;
      do begin
        wait_cycles(10);
        restarted = 1'b1;
        for (int c = 0; c < channel_count(final_mode); c++) begin
          if (restarts[g][c] == restarts_before[c]) restarted = 1'b0;
        end
      end while (!restarted && cycle < limit);
      for (int c = 0; c < channel_count(final_mode); c++) begin
        if (restarts[g][c] == restarts_before[c]) fail($sformatf("group %0d channel %0d carried no frame after %s in its mac flush", g, c, written));
      end

      // Let frames run through, then look for underflows and overflows
      wait_cycles(200);
      for (int c = 0; c < channel_count(final_mode); c++) begin
        post_check(count_addr(g, c, COUNT_UNDERFLOW), 32'd0, $sformatf("group %0d channel %0d underflows after %s", g, c, written));
        post_check(count_addr(g, c, COUNT_OVERFLOW), 32'd0, $sformatf("group %0d channel %0d overflows after %s", g, c, written));
      end
      wait_checks();
      note($sformatf("group %0d: every channel of mode %0d restarted in order", g, final_mode));
    endtask

    // Run 7: mode changes at line rate, with cfg_out held off and inside mac reset flushes

    task test_mode_change();
      int first;
      int second;
      for (int g = 0; g < GROUPS; g++) set_policy(g, 9, 150, 3, 12);
      nominal_run = 1'b1;
      bring_up();
      start_traffic(1'b0);
      for (int g = 0; g < GROUPS; g++) rate_check_start(g, cycle + 10);
      wait_cycles(700);

      // Group 3 to 4x25G while no response can leave
      ready_mode = READY_LOW;
      wait_cycles(2);
      wait_mid_frame(3);
      note("cfg_out_ready low, group 3 to 4x25G, group 5 to 2x50G behind it");
      rate_on[3] = 1'b0;
      sb_flush_group(3, cycle);
      gen_mode[3] = 2;
      gen_rr[3] = 0;
      chan_limit[3] = 4;
      first = cfg_post(OP_WRITE, group_addr(3, REG_MODE), 32'd2, 2);
      second = cfg_post(OP_WRITE, group_addr(5, REG_MODE), 32'd1, 2);
      for (int i = 0; i < 4; i++) void'(cfg_post(OP_READ, ADDR_ID, 32'd0, 1));
      wait_cycles(300);
      if (cfg_in_ready !== 1'b0) fail("cfg_in_ready still high with responses held");
      if (rsp_done.exists(first)) fail("a response left while cfg_out_ready was low");

      // Let the responses go; group 5's write runs now
      rate_on[5] = 1'b0;
      sb_flush_group(5, cycle);
      gen_mode[5] = 1;
      gen_rr[5] = 0;
      chan_limit[5] = 2;
      note("cfg_out_ready high again");
      ready_mode = READY_ALWAYS;
      cfg_wait(first);
      cfg_wait(second);
      wait_flush_done(3);
      wait_flush_done(5);
      mode_now[3] = 2;
      mode_now[5] = 1;
      chan_limit[3] = 4;
      expect_read(group_addr(3, REG_STATUS), 32'd2, "group 3 STATUS");
      expect_read(group_addr(5, REG_STATUS), 32'd1, "group 5 STATUS");
      for (int c = 0; c < 4; c++) expect_read(group_addr(3, REG_WMARK + c), wmark_default(2), $sformatf("group 3 WMARK[%0d]", c));
      for (int c = 0; c < 4; c++) expect_read(group_addr(5, REG_WMARK + c), wmark_default(1), $sformatf("group 5 WMARK[%0d]", c));
      note("modes changed");
      wait_cycles(2 * CALENDAR_PERIOD);
      rate_check_start(3, cycle);
      rate_check_start(5, cycle);
      wait_cycles(5 * CALENDAR_PERIOD);
      for (int c = 0; c < 4; c++) begin
        if (restarts[3][c] == 0) fail($sformatf("group 3 channel %0d carried no frame after the mode change", c));
      end

      // Group 0: MODE writes over the flush of a minimum mac reset
      rate_on[0] = 1'b0;
      set_policy(0, 9, 60, 3, 12);
      note("group 0 in 1x100G: MODE writes posted 0 to 22 cycles after a 4-cycle mac_rst_n_0 falls");
      for (int delay = 0; delay <= 22; delay += 2) mode_in_mac_flush(0, 2, -1, delay);
      for (int delay = 0; delay <= 22; delay += 2) mode_in_mac_flush(0, 1, -1, delay);
      for (int delay = 0; delay <= 22; delay += 2) mode_in_mac_flush(0, 2, 1, delay);
      finish_run();
    endtask

    // Run 8: parity errors from the SRAM model. Every control SRAM that +corrupt_ram
    // names has one write corrupted, and the group's mode and the channel its
    // generator starts on decide which channel's word that write carries. Writes
    // before the reset has acted count too, so the corrupted word can be up to three
    // writes earlier than the plusarg says.

    task test_parity();
      string suffix;
      int only_group;
      int corrupt_write;
      int modes [GROUPS] = '{1, 1, 0, 2, 2, 2, 1, 2};
      int first_channel [GROUPS] = '{1, 0, 0, 2, 3, 0, 0, 1};
      bit corrupted [GROUPS];
      longint limit;
      parity_run = 1'b1;
      only_group = -1;
      corrupt_write = 0;
      if ($value$plusargs("corrupt_ram=%s", suffix)) begin
        for (int i = 0; i + 7 < suffix.len(); i++) begin
          if (suffix.substr(i, i + 6) == "u_group") only_group = suffix.getc(i + 7) - "0";
        end
      end else begin
        fail("+corrupt_ram is missing");
      end
      void'($value$plusargs("corrupt_write=%d", corrupt_write));
      if (corrupt_write <= 4) fail("+corrupt_write is missing or below 5");

      // Words go to the channels in turn from the first one, and none is dropped
      for (int g = 0; g < GROUPS; g++) begin
        int n;
        n = channel_count(modes[g]);
        corrupted[g] = (only_group < 0 || only_group == g) && corrupt_write > 4;
        set_policy(g, 9, 100, 3, 16);
        if (!corrupted[g]) continue;
        for (int early = 3; early >= 0; early--) begin
          int write_index;
          int c;
          write_index = corrupt_write - 1 - early;
          c = (first_channel[g] + write_index) % n;
          if (protect_first[g][c] < 0) protect_first[g][c] = write_index / n;
          protect_last[g][c] = write_index / n;
        end
        for (int c = 0; c < n; c++) watch_word[g][c] = int'(protect_first[g][c]);
        note($sformatf("group %0d in mode %0d: write %0d of the control SRAM, channel %0d word %0d if no write came before the reset",
                       g, modes[g], corrupt_write, (first_channel[g] + corrupt_write - 1) % n, (corrupt_write - 1) / n));
      end
      bring_up();
      set_modes(modes);
      for (int g = 0; g < GROUPS; g++) gen_rr[g] = first_channel[g];
      start_traffic(1'b0);

      // In 1x100G lower the watermarks just ahead of the corrupted word so that it sits above K
      for (int g = 0; g < GROUPS; g++) begin
        if (!corrupted[g] || modes[g] != 0) continue;
        while (sb_words[g][0] < protect_first[g][0] - 20) @(posedge core_clk);
        reg_write(g, REG_WMARK, wmark_value(8, 10, 12));
      end
      limit = cycle + 4000;
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          while (corrupted[g] && protect_last[g][c] >= 0 && sb_words[g][c] < protect_last[g][c] + 30 && cycle < limit) @(posedge core_clk);
        end
      end
      wait_cycles(400);
      finish_run();

      // One segment with err[0] in each corrupted group, sent for the slot of a candidate word
      for (int g = 0; g < GROUPS; g++) begin
        int total;
        total = 0;
        for (int c = 0; c < channel_count(modes[g]); c++) total += err0_segs[g][c];
        if (total != (corrupted[g] ? 1 : 0)) fail($sformatf("group %0d: %0d segments with err[0], expected %0d", g, total, corrupted[g] ? 1 : 0));
        for (int c = 0; c < channel_count(modes[g]); c++) begin
          int word;
          if (err0_segs[g][c] == 0) continue;
          if (protect_first[g][c] < 0) begin
            fail($sformatf("group %0d: err[0] on channel %0d, which no corrupted write can reach", g, c));
          end else if (!watch_word_hit[g][c]) begin
            fail($sformatf("group %0d channel %0d: the words around the corrupted write never left", g, c));
          end else begin
            word = err0_index[g][c][0] - watch_word_r[g][c];
            if (word < protect_first[g][c] || word > protect_last[g][c]) begin
              fail($sformatf("group %0d channel %0d: err[0] on segment %0d, the slot of word %0d, expected words %0d to %0d",
                             g, c, err0_index[g][c][0], word, protect_first[g][c], protect_last[g][c]));
            end else begin
              note($sformatf("group %0d: err[0] on channel %0d word %0d", g, c, word));
            end
          end
        end
      end
    endtask

    // Run 9: alignment, the same sequence on every group

    // Frame number that the next start planned for a stream will carry
    function int next_frame(int g, int c);
      int frame;
      frame = frame_counter[g][c] + 1;
      foreach (plan_q[g][c][i]) if (plan_q[g][c][i].kind == PLAN_FRAME) frame++;
      return frame;
    endfunction

    task wait_frames_sent(int frame [GROUPS]);
      longint limit;
      limit = cycle + 4000;
      for (int g = 0; g < GROUPS; g++) begin
        while (frame_counter[g][0] < frame[g] && cycle < limit) @(posedge core_clk);
      end
    endtask

    task test_alignment();
      int lanes_long [$] = '{1, 2, 3, 0, 2, 0, 3, 1, 0, 1, 3, 2, 1, 0, 0};
      int short_lane [$] = '{1, 0, 0, 3, 2, 1, 3, 0, 0, 2, 3, 0, 1, 1};
      int short_gap [$] = '{8, 2, 2, 2, 0, 0, 1, 8, 0, 0, 1, 0, 9, 0};
      int gaps [4] = '{3, 0, 0, 1};
      int frame [GROUPS];
      longint limit;
      for (int g = 0; g < GROUPS; g++) set_policy(g, 9, 40, 3, 7);
      bring_up();
      start_traffic(1'b0);
      wait_cycles(500);

      // Long gaps: a start on each lane, and each change of shift
      note("long gaps, starts on every lane, then short gaps");
      for (int g = 0; g < GROUPS; g++) begin
        plan_q[g][0].delete();
        foreach (lanes_long[i]) plan_frame_to_lane(g, 0, 12 + $urandom_range(12, 0), 4 + (i % 4), lanes_long[i], $urandom_range(7, 0));

        // Short gaps, some too short for the change of shift
        foreach (short_lane[i]) plan_frame_to_lane(g, 0, 12 + $urandom_range(12, 0), short_gap[i], short_lane[i], $urandom_range(7, 0));
        plan_frame_to_lane(g, 0, 12, 7, 1, 0);
        frame[g] = next_frame(g, 0);
      end
      wait_frames_sent(frame);
      wait_cycles(150);
      for (int g = 0; g < GROUPS; g++) begin
        if (unaligned_frames[g][0] == 0) fail($sformatf("group %0d: no unaligned start came out of the short gaps", g));
      end

      // Every shift, every start lane and gaps of 0 to 3 blocks. L is put out of reach
      // so that no idle word is inserted between the frames.
      note("every shift, start lane and short gap, with no insertion");
      for (int g = 0; g < GROUPS; g++) reg_write(g, REG_WMARK, wmark_value(8, 40, 52));
      for (int g = 0; g < GROUPS; g++) begin
        plan_q[g][0].delete();
        for (int old_shift = 0; old_shift < 4; old_shift++) begin
          for (int lane = 0; lane < 4; lane++) begin
            for (int gap = 0; gap < 4; gap++) begin
              plan_frame_to_lane(g, 0, 9 + $urandom_range(3, 0), 4 + $urandom_range(3, 0), (4 - old_shift) % 4, $urandom_range(7, 0));
              plan_frame_to_lane(g, 0, 9 + $urandom_range(3, 0), gap, lane, $urandom_range(7, 0));
            end
          end
        end
        plan_frame_to_lane(g, 0, 12, 7, 1, 0);
        frame[g] = next_frame(g, 0);
      end
      wait_frames_sent(frame);
      wait_cycles(150);
      for (int g = 0; g < GROUPS; g++) reg_write(g, REG_WMARK, wmark_default(0));

      // Deletion ahead of a start while the shift is 3: two idle words in the gap
      note("deletion ahead of a start with shift 3");
      for (int g = 0; g < GROUPS; g++) reg_write(g, REG_WMARK, wmark_value(8, 10, 60));
      for (int rep = 0; rep < 2; rep++) begin
        for (int g = 0; g < GROUPS; g++) begin
          plan_frame_to_lane(g, 0, 12, 9, 1, 0);
          plan_push(g, 0, PLAN_FRAME, 11, 7);
          plan_push(g, 0, PLAN_GAP, 8, 0);
          watch_frame[g][0] = next_frame(g, 0);
          watch_hit[g][0] = 1'b0;
          plan_push(g, 0, PLAN_FRAME, 20, 3);
          plan_push(g, 0, PLAN_GAP, 7, 0);
        end
        limit = cycle + 3000;
        for (int g = 0; g < GROUPS; g++) begin
          while (!watch_hit[g][0] && cycle < limit) @(posedge core_clk);
          if (!watch_hit[g][0]) fail($sformatf("group %0d: the start after two idle words never left", g));
          else if (watch_delta[g][0] != -1) fail($sformatf("group %0d: no deletion in the gap ahead of frame %0d (net %0d)", g, watch_frame[g][0], watch_delta[g][0]));
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        reg_write(g, REG_WMARK, wmark_default(0));
        watch_frame[g][0] = -1;
      end

      // First start after a flush on each lane
      for (int lane = 0; lane < 4; lane++) begin
        int ids [GROUPS];
        note($sformatf("flush, then the first start on lane %0d", lane));
        for (int g = 0; g < GROUPS; g++) begin
          plan_q[g][0].delete();
          plan_push(g, 0, PLAN_FRAME, 4000, 0);
        end
        for (int g = 0; g < GROUPS; g++) begin
          while (!(cur_kind[g][0] == PLAN_FRAME && cur_left[g][0] > 200)) @(posedge core_clk);
        end
        for (int g = 0; g < GROUPS; g++) begin
          sb_flush_group(g, cycle);
          ids[g] = cfg_post(OP_WRITE, group_addr(g, REG_FLUSH), 32'd1, 2);
        end
        for (int g = 0; g < GROUPS; g++) cfg_wait(ids[g]);
        wait_all_flushes();
        for (int g = 0; g < GROUPS; g++) expect_restart[g][0] = cut_frame(g, 0, 12, gaps[lane], lane, 30);
        limit = cycle + 2000;
        for (int g = 0; g < GROUPS; g++) begin
          while (resync[g][0] && cycle < limit) @(posedge core_clk);
          if (resync[g][0]) fail($sformatf("group %0d: no restart after the flush for lane %0d", g, lane));
        end
        wait_cycles(100);
      end
      wait_cycles(300);
      finish_run();
    endtask

    // Run 10: deletion followed by a slot two cycles later. In the 4x25G groups one
    // channel takes half of the input and two entries six positions apart, and its
    // marks swing between a fill and a low level so that it deletes again and again.

    task test_prefetch();
      logic [5:0] calendar [32] = '{6'h20, 6'h26, 6'h34, 6'h3B, 6'h2A, 6'h31, 6'h21, 6'h26, 6'h3C, 6'h2C, 6'h2A,
                                    6'h35, 6'h22, 6'h38, 6'h32, 6'h24, 6'h3D, 6'h2D, 6'h23, 6'h36, 6'h39, 6'h29,
                                    6'h33, 6'h2E, 6'h3E, 6'h37, 6'h27, 6'h2B, 6'h33, 6'h3B, 6'h2F, 6'h3F};
      int modes [GROUPS] = '{0, 2, 2, 0, 2, 0, 2, 0};
      int doubled [GROUPS] = '{0, 2, 2, 0, 3, 0, 3, 0};
      logic [31:0] fill;
      logic [31:0] low;
      fill = wmark_value(10, 11, 12);
      low = wmark_value(5, 6, 7);
      // Gaps of 4 to 15 blocks in 4x25G hold up to three idle words, so that a channel
      // deletes either once, sending a start, or in two slots in a row
      for (int g = 0; g < GROUPS; g++) set_policy(g, 9, 30, (modes[g] == 0) ? 8 : 4, (modes[g] == 0) ? 16 : 15);
      chan_seq[1] = '{2, 0, 2, 3};
      chan_seq[2] = '{2, 1, 2, 3};
      chan_seq[4] = '{3, 1, 3, 2};
      chan_seq[6] = '{3, 0, 3, 1};
      bring_up();
      set_modes(modes);

      // Every group's entries at least six positions apart, group 0's exactly six
      for (int i = 0; i < 32; i++) begin
        cfg_write(ADDR_CAL + 16'(i), 32'(calendar[i]));
        cal_entry[i] = calendar[i];
      end
      expect_read(ADDR_CAL + 16'd6, 32'(calendar[6]), "CAL[6]");
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < channel_count(modes[g]); c++) reg_write(g, REG_WMARK + c, (modes[g] == 0) ? wmark_value(50, 55, 60) : fill);
      end
      start_traffic(1'b0);
      for (int g = 0; g < GROUPS; g++) rate_check_start(g, cycle + 10);
      wait_cycles(900);

      // Lower the marks, once in 1x100G and every 300 cycles in 4x25G
      note("every group deletes down from its fill level");
      for (int phase = 0; phase < 8; phase++) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (modes[g] == 0 && phase == 0) void'(cfg_post(OP_WRITE, group_addr(g, REG_WMARK), wmark_value(4, 6, 8), 2));
          if (modes[g] != 0) begin
            for (int c = 0; c < CHANNELS; c++) void'(cfg_post(OP_WRITE, group_addr(g, REG_WMARK + c), (phase % 2 == 0) ? low : fill, 2));
          end
        end
        wait_cycles(300);
      end
      finish_run();
      for (int g = 0; g < GROUPS; g++) begin
        int c;
        c = doubled[g];
        note($sformatf("group %0d channel %0d deleted %0d words", g, c, counter_value[g][c][COUNT_DELETED]));
        if (counter_value[g][c][COUNT_DELETED] < ((modes[g] == 0) ? 20 : 10)) fail($sformatf("group %0d channel %0d deleted only %0d words", g, c, counter_value[g][c][COUNT_DELETED]));
      end
      refill_order();
    endtask

    // Every group in 4x25G with three entries of channel 3 six positions apart and
    // one entry of channel 0. Channel 3 gets three slots two cycles apart and
    // deletes in them while channel 0 takes refills in between. Its gaps hold up to
    // three idle words, so it can delete in two slots in a row, the second sending a
    // start. If its third slot then finds no head, an idle block goes out inside a frame.
    task refill_order();
      int modes [GROUPS] = '{2, 2, 2, 2, 2, 2, 2, 2};
      int entry_group [32] = '{6, 5, 1, 2, 4, 7, 6, 3, 0, 2, 4, 1, 5, 3, 0, 2, 4, 7, 6, 3, 0, 5, 1, 7, 2, 3, 6, 5, 1, 7, 4, 0};
      bit entry_channel_3 [32] = '{1, 1, 1, 1, 1, 0, 1, 0, 1, 1, 1, 0, 0, 1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 0, 0};
      logic [31:0] deleted_before [GROUPS];
      logic [31:0] fill;
      logic [31:0] low;
      logic [31:0] short;
      fill = wmark_value(9, 12, 14);
      low = wmark_value(4, 5, 6);
      short = wmark_value(1, 2, 3);
      note("4x25G, channel 3 in three slots two cycles apart, channel 0 in one");
      for (int g = 0; g < GROUPS; g++) begin
        deleted_before[g] = (mode_now[g] == 2) ? counter_value[g][3][COUNT_DELETED] : 32'd0;
        set_policy(g, 9, 30, 4, 15);
        chan_seq[g] = '{3, 3, 3, 0};
      end
      set_modes(modes);
      for (int i = 0; i < 32; i++) begin
        cal_entry[i] = {1'b1, 3'(entry_group[i]), entry_channel_3[i] ? 2'd3 : 2'd0};
        cfg_write(ADDR_CAL + 16'(i), 32'(cal_entry[i]));
      end
      for (int g = 0; g < GROUPS; g++) begin
        reg_write(g, REG_WMARK + 0, short);
        reg_write(g, REG_WMARK + 3, fill);
      end

      // Channel 0 carries idle words only. At L = 1 it holds a word or two, so each of
      // its words asks for a refill as urgent.
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < CHANNELS; c++) stream_init(g, c, 1'b0, 1'b0);
        plan_push(g, 0, PLAN_GAP, 1 << 20, 0);
        gen_stop[g] = 1'b0;
        gen_on[g] = 1'b1;
      end
      cfg_write(ADDR_CONTROL, 32'd1);
      wait_cycles(600);

      // Swing the marks so that channel 3 deletes down from L
      for (int phase = 0; phase < 8; phase++) begin
        for (int g = 0; g < GROUPS; g++) void'(cfg_post(OP_WRITE, group_addr(g, REG_WMARK + 3), (phase % 2 == 0) ? low : fill, 2));
        wait_cycles(300);
      end
      finish_run();
      for (int g = 0; g < GROUPS; g++) begin
        logic [31:0] deleted;
        deleted = counter_value[g][3][COUNT_DELETED] - deleted_before[g];
        note($sformatf("group %0d channel 3 deleted %0d words in three close slots", g, deleted));
        if (deleted < 5) fail($sformatf("group %0d channel 3 deleted only %0d words in three close slots", g, deleted));
      end
    endtask

    // Run 11: configuration

    task reset_during(int id, bit on_response, int beat);
      reset_after_request = on_response ? -1 : id;
      reset_after_request_beat = beat;
      reset_after_response = on_response ? id : -1;
      reset_after_response_beat = beat;
      while (core_reset_left == 0) @(posedge core_clk);
      reset_after_request = -1;
      reset_after_response = -1;
    endtask

    task after_reset_access(string what);
      int id;
      id = cfg_post(OP_READ, ADDR_CONTROL, 32'd0, 1);
      wait_core_release();
      cfg_wait(id);
      if (!rsp_done.exists(id)) fail($sformatf("%s: no response to the first request", what));
      else if (rsp_data[id] != 32'd1) fail($sformatf("%s: CONTROL reads %08h after core reset", what, rsp_data[id]));
      expect_read(ADDR_CAL + 16'd9, calendar_default(9), $sformatf("%s: CAL[9]", what));
      wait_all_flushes();
    endtask

    task mixed_requests(int count);
      int ids [$];
      logic [31:0] values [$];
      logic [15:0] addrs [$];
      for (int i = 0; i < count; i++) begin
        int pick;
        int cal;
        pick = $urandom_range(3, 0);
        cal = $urandom_range(31, 16);
        case (pick)
          0: begin
            ids.push_back(cfg_post(OP_READ, ADDR_ID, 32'd0, 1));
            values.push_back(ID_VALUE);
            addrs.push_back(ADDR_ID);
          end
          1: begin
            void'(cfg_post(OP_WRITE, ADDR_CAL + 16'(cal), 32'(cal_entry[cal]) | 32'hFFFF_FFC0, 2));
            ids.push_back(cfg_post(OP_READ, ADDR_CAL + 16'(cal), 32'd0, 1));
            values.push_back(32'(cal_entry[cal]));
            addrs.push_back(ADDR_CAL + 16'(cal));
          end
          2: begin
            int g;
            g = $urandom_range(7, 0);
            ids.push_back(cfg_post(OP_READ, group_addr(g, REG_WMARK), 32'd0, 1));
            values.push_back(wmark_default(0));
            addrs.push_back(group_addr(g, REG_WMARK));
          end
          default: begin
            ids.push_back(cfg_post(OP_READ, 16'h0FFF, 32'd0, 1));
            values.push_back(32'hxxxx_xxxx);
            addrs.push_back(16'h0FFF);
          end
        endcase
      end
      foreach (ids[i]) begin
        cfg_wait(ids[i]);
        if (addrs[i] != 16'h0FFF && (!rsp_data.exists(ids[i]) || rsp_data[ids[i]] != values[i])) begin
          fail($sformatf("read of %04h returned %08h, expected %08h", addrs[i], rsp_data.exists(ids[i]) ? rsp_data[ids[i]] : 32'hDEAD_BEEF, values[i]));
        end
      end
    endtask

    task test_config();
      logic [31:0] data;
      logic [31:0] sent;
      logic [31:0] deleted;
      int first_word [GROUPS];
      int underflows;
      int missing [2][GROUPS];
      logic [15:0] unmapped [8] = '{16'h0002, 16'h001F, 16'h0040, 16'h0FFF, 16'h1040, 16'h10FF, 16'h1800, 16'hFFFF};
      int id;
      int taken;
      int ids [$];
      bring_up();

      // Reset values and every request kind
      note("reset values and every register");
      expect_read(ADDR_ID, ID_VALUE, "ID");
      expect_read(ADDR_CONTROL, 32'd0, "CONTROL");
      for (int i = 0; i < 32; i++) expect_read(ADDR_CAL + 16'(i), calendar_default(i), $sformatf("CAL[%0d]", i));
      for (int g = 0; g < GROUPS; g++) begin
        expect_read(group_addr(g, REG_MODE), 32'd0, "MODE");
        expect_read(group_addr(g, REG_FLUSH), 32'd0, "FLUSH");
        expect_read(group_addr(g, REG_STATUS), 32'd0, "STATUS");
        for (int c = 0; c < CHANNELS; c++) post_check(group_addr(g, REG_WMARK + c), wmark_default(0), $sformatf("group %0d WMARK[%0d]", g, c));
        expect_read(count_addr(g, 0, 3 + g % 4), 32'd0, "COUNT");
      end
      wait_checks();

      // Write every channel's watermarks, last channel first, and read them all back
      note("watermarks of every channel");
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = CHANNELS - 1; c >= 0; c--) begin
          void'(cfg_post(OP_WRITE, group_addr(g, REG_WMARK + c), wmark_value(1 + g + c, 20 + 2 * c, 40 + g), 2));
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          post_check(group_addr(g, REG_WMARK + c), wmark_value(1 + g + c, 20 + 2 * c, 40 + g), $sformatf("group %0d WMARK[%0d] written", g, c));
        end
      end
      wait_checks();
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < CHANNELS; c++) void'(cfg_post(OP_WRITE, group_addr(g, REG_WMARK + c), wmark_default(0), 2));
      end
      cfg_write(ADDR_ID, 32'h1234_5678);
      expect_read(ADDR_ID, ID_VALUE, "ID after a write");
      cfg_write(ADDR_CAL + 16'd3, 32'hFFFF_FFC0 | 32'h0000_0017);
      expect_read(ADDR_CAL + 16'd3, 32'h0000_0017, "CAL[3] with unlisted bits written");
      cfg_write(ADDR_CAL + 16'd3, calendar_default(3));
      cfg_write(group_addr(4, REG_WMARK + 0), 32'hFFC0_C0C0 | wmark_value(6, 12, 20));
      expect_read(group_addr(4, REG_WMARK + 0), wmark_value(6, 12, 20), "group 4 WMARK[0] with unlisted bits written");
      cfg_write(group_addr(4, REG_MODE), 32'd3);
      expect_read(group_addr(4, REG_STATUS), 32'd0, "group 4 STATUS after a mode write of 3");
      expect_read(group_addr(4, REG_MODE), 32'd0, "group 4 MODE after a write of 3");
      cfg_write(group_addr(4, REG_WMARK + 0), wmark_default(0));

      // Unmapped addresses
      note("unmapped addresses");
      foreach (unmapped[i]) begin
        ids.push_back(cfg_post(OP_READ, unmapped[i], 32'd0, 1));
        ids.push_back(cfg_post(OP_WRITE, unmapped[i], $urandom, 2));
      end
      foreach (ids[i]) cfg_wait(ids[i]);
      ids.delete();

      // Malformed requests change nothing
      note("malformed requests");
      ids.push_back(cfg_post(4'h0, ADDR_CONTROL, 32'd1, 1));
      ids.push_back(cfg_post(4'h3, ADDR_CONTROL, 32'd1, 2));
      ids.push_back(cfg_post(4'hF, ADDR_ID, 32'd1, 3));
      ids.push_back(cfg_post(4'h9, ADDR_ID, 32'd0, 1));
      ids.push_back(cfg_post(OP_READ, ADDR_CONTROL, 32'd1, 2));
      ids.push_back(cfg_post(OP_READ, ADDR_CONTROL, 32'd1, 3));
      ids.push_back(cfg_post(OP_WRITE, ADDR_CONTROL, 32'd1, 1));
      ids.push_back(cfg_post(OP_WRITE, ADDR_CONTROL, 32'd1, 3));
      ids.push_back(cfg_post(OP_WRITE, ADDR_CAL + 16'd5, 32'd0, 3));
      ids.push_back(cfg_post(OP_WRITE, group_addr(1, REG_MODE), 32'd2, 4));
      foreach (ids[i]) cfg_wait(ids[i]);
      ids.delete();
      expect_read(ADDR_CONTROL, 32'd0, "CONTROL after malformed writes");
      expect_read(ADDR_CAL + 16'd5, calendar_default(5), "CAL[5] after a malformed write");
      expect_read(group_addr(1, REG_STATUS), 32'd0, "group 1 STATUS after a malformed write");

      // Hold group 6's write side in reset so that its flush stays open
      note("watermark and mode writes inside one flush");
      mac_reset_request[6] = 60;
      wait_cycles(40);
      expect_read(group_addr(6, REG_STATUS), 32'd4, "group 6 STATUS while its mac reset is held");
      expect_read(group_addr(6, REG_FLUSH), 32'd1, "group 6 FLUSH while its mac reset is held");
      reg_write(6, REG_WMARK + 0, wmark_value(7, 15, 30));
      sb_flush_group(6, cycle);
      reg_write(6, REG_MODE, 32'd2);

      // The new mode is in force only once the flush ends, while the shadow takes its defaults at once
      post_check(group_addr(6, REG_STATUS), 32'd4, "group 6 STATUS after a mode write inside its flush");
      post_check(group_addr(6, REG_MODE), 32'd2, "group 6 MODE after a mode write inside its flush");
      for (int c = 0; c < CHANNELS; c++) begin
        post_check(group_addr(6, REG_WMARK + c), wmark_default(2), $sformatf("group 6 WMARK[%0d] after a mode write inside its flush", c));
      end
      wait_checks();
      if (mac_reset_left[6] == 0) fail("group 6 mac reset ended before the reads inside its flush");
      while (mac_reset_request[6] > 0 || mac_reset_left[6] > 0) @(posedge core_clk);
      wait_flush_done(6);
      wait_cycles(30);
      wait_flush_done(6);
      mode_now[6] = 2;
      chan_limit[6] = 4;
      expect_read(group_addr(6, REG_STATUS), 32'd2, "group 6 STATUS after its flush");
      for (int c = 0; c < CHANNELS; c++) begin
        post_check(group_addr(6, REG_WMARK + c), wmark_default(2), $sformatf("group 6 WMARK[%0d] after a mode write in the same flush", c));
      end
      wait_checks();

      // Return group 6 to 1x100G
      sb_flush_group(6, cycle);
      reg_write(6, REG_MODE, 32'd0);
      wait_flush_done(6);
      mode_now[6] = 0;
      chan_limit[6] = 1;
      expect_read(group_addr(6, REG_STATUS), 32'd0, "group 6 STATUS back in 1x100G");
      expect_read(group_addr(6, REG_WMARK + 0), wmark_default(0), "group 6 WMARK[0] back in 1x100G");
      mac_reset_request[6] = 60;
      wait_cycles(40);
      reg_write(6, REG_WMARK + 0, wmark_value(7, 15, 30));
      while (mac_reset_request[6] > 0 || mac_reset_left[6] > 0) @(posedge core_clk);
      wait_flush_done(6);
      wait_cycles(30);
      expect_read(group_addr(6, REG_WMARK + 0), wmark_value(7, 15, 30), "group 6 WMARK[0] written during a flush");
      expect_read(group_addr(6, REG_STATUS), 32'd0, "group 6 STATUS");
      reg_write(6, REG_WMARK + 0, wmark_default(0));

      // Counter clear while the calendar stops
      note("counters and the calendar switch");
      cfg_write(ADDR_CONTROL, 32'd1);
      wait_cycles(200);
      cfg_read(count_addr(2, 0, COUNT_INSERTED), data);
      if (data == 0) fail("inserted counter of an empty channel does not count");
      cfg_write(ADDR_CONTROL, 32'd0);
      wait_cycles(10);
      cfg_write(count_addr(2, 0, COUNT_INSERTED), 32'hFFFF_FFFF);
      expect_read(count_addr(2, 0, COUNT_INSERTED), 32'd0, "group 2 COUNT[0][2] after a write");
      wait_cycles(50);
      for (int g = 0; g < GROUPS; g++) begin
        foreach (seg_times[g][i]) begin
          if (seg_times[g][i] > cycle - 40) fail("segment with the calendar stopped");
        end
      end

      // Back-pressure patterns on cfg_out
      for (int pattern = READY_RANDOM; pattern <= READY_RARE; pattern++) begin
        if (pattern == READY_LOW) continue;
        note($sformatf("cfg_out_ready pattern %0d", pattern));
        ready_mode = pattern;
        cfg_gap_pct = 30;
        mixed_requests(12);
      end
      ready_mode = READY_ALWAYS;
      cfg_gap_pct = 0;

      // Held low: cfg_in_ready must fall and stay down, nothing is lost
      note("cfg_out_ready held low");
      ready_mode = READY_LOW;
      for (int i = 0; i < 12; i++) ids.push_back(cfg_post(OP_READ, ADDR_CAL + 16'(i), 32'd0, 1));
      wait_cycles(60);
      taken = cfg_beats_accepted;
      wait_cycles(60);
      if (cfg_beats_accepted != taken) fail("request beats still taken while responses are held");
      if (cfg_in_ready !== 1'b0) fail("cfg_in_ready high while the decoder cannot answer");
      ready_mode = READY_ALWAYS;
      foreach (ids[i]) begin
        cfg_wait(ids[i]);
        if (!rsp_data.exists(ids[i]) || rsp_data[ids[i]] != calendar_default(i)) fail($sformatf("held read of CAL[%0d] lost", i));
      end
      ids.delete();

      // Core reset after every beat of a request and of a response
      id = cfg_post(OP_WRITE, ADDR_CONTROL, 32'd0, 2);
      note("core reset after a write header");
      reset_during(id, 1'b0, 1);
      after_reset_access("write header");
      cfg_write(ADDR_CONTROL, 32'd0);
      id = cfg_post(OP_WRITE, ADDR_CAL + 16'd9, 32'd0, 2);
      note("core reset after a write data beat");
      reset_during(id, 1'b0, 2);
      after_reset_access("write data");
      id = cfg_post(OP_READ, ADDR_ID, 32'd0, 1);
      note("core reset after a read request");
      reset_during(id, 1'b0, 1);
      after_reset_access("read request");
      id = cfg_post(OP_WRITE, ADDR_CONTROL, 32'd1, 3);
      note("core reset inside a malformed request");
      reset_during(id, 1'b0, 2);
      after_reset_access("malformed request");
      ready_mode = READY_TOGGLE;
      id = cfg_post(OP_READ, ADDR_ID, 32'd0, 1);
      note("core reset after a read response header");
      reset_during(id, 1'b1, 1);
      after_reset_access("read response header");
      id = cfg_post(OP_READ, ADDR_ID, 32'd0, 1);
      note("core reset after a read response data beat");
      reset_during(id, 1'b1, 2);
      after_reset_access("read response data");
      id = cfg_post(OP_WRITE, ADDR_CAL + 16'd9, 32'd0, 2);
      note("core reset after a write response");
      reset_during(id, 1'b1, 1);
      after_reset_access("write response");
      ready_mode = READY_ALWAYS;

      // Traffic through the last of it, starved for a while in mid-frame
      cfg_write(ADDR_CONTROL, 32'd0);
      for (int g = 0; g < GROUPS; g++) set_policy(g, 560, 640, 3, 6);
      start_traffic(1'b0);
      ready_mode = READY_RANDOM;
      wait_cycles(300);
      ready_mode = READY_ALWAYS;

      // Stop each input 50 words or more into a long frame, so that its FIFO holds only that frame
      note("inputs stopped in mid-frame");
      for (int g = 0; g < GROUPS; g++) begin
        while (!(cur_kind[g][0] == PLAN_FRAME && cur_left[g][0] >= 200 && cur_left[g][0] <= 360)) @(posedge mac_clk[g]);
        allow_gaps[g] = 1'b1;
        gen_on[g] = 1'b0;
      end
      wait_cycles(150);
      for (int g = 0; g < GROUPS; g++) gen_on[g] = 1'b1;
      wait_cycles(300);
      for (int g = 0; g < GROUPS; g++) allow_gaps[g] = 1'b0;
      finish_run();
      underflows = 0;
      for (int g = 0; g < GROUPS; g++) underflows += counter_value[g][0][COUNT_UNDERFLOW];
      note($sformatf("%0d underflows in all", underflows));
      if (underflows == 0) fail("no underflow while the inputs stopped in mid-frame");

      // Overflow: every group writes 100 words into 64 entries with the calendar stopped
      note("overflow with the calendar stopped");
      for (int g = 0; g < GROUPS; g++) begin
        first_word[g] = sb_words[g][0];
        stream_init(g, 0, 1'b0, 1'b0);
        plan_push(g, 0, PLAN_FRAME, 100, 3);
        plan_push(g, 0, PLAN_GAP, 8, 0);
        plan_push(g, 0, PLAN_FRAME, 124, 5);
        plan_push(g, 0, PLAN_GAP, 16, 0);
        gen_stop[g] = 1'b0;
        gen_on[g] = 1'b1;
      end
      for (int g = 0; g < GROUPS; g++) begin
        while (sb_words[g][0] < first_word[g] + 100) @(posedge core_clk);
        gen_on[g] = 1'b0;
      end
      wait_cycles(20);
      for (int g = 0; g < GROUPS; g++) begin
        expect_read(count_addr(g, 0, COUNT_OVERFLOW), 32'd36, $sformatf("group %0d overflow counter", g));
      end
      cfg_write(ADDR_CONTROL, 32'd1);
      wait_cycles(500);
      cfg_write(ADDR_CONTROL, 32'd0);
      wait_cycles(12);
      for (int g = 0; g < GROUPS; g++) begin
        cfg_read(count_addr(g, 0, COUNT_SENT), sent);
        cfg_read(count_addr(g, 0, COUNT_DELETED), deleted);
        if (sent + deleted != counter_value[g][0][COUNT_SENT] + counter_value[g][0][COUNT_DELETED] + 64) begin
          fail($sformatf("group %0d sent and deleted %0d words of the 64 kept", g,
                         sent + deleted - counter_value[g][0][COUNT_SENT] - counter_value[g][0][COUNT_DELETED]));
        end
        foreach (pending[g][0][i]) begin
          if (pending[g][0][i].word < first_word[g] + 64) begin
            fail($sformatf("group %0d word %0d of the 64 kept never left", g, pending[g][0][i].word - first_word[g]));
            break;
          end
        end
        if (pending[g][0].size() == 0) fail($sformatf("group %0d dropped none of the words past 64", g));
        pending[g][0].delete();
      end

      // Clear a counter of every group
      note("counter clear");
      for (int g = 0; g < GROUPS; g++) cfg_write(count_addr(g, 0, COUNT_SENT), 32'h5A5A_5A5A);
      for (int g = 0; g < GROUPS; g++) expect_read(count_addr(g, 0, COUNT_SENT), 32'd0, $sformatf("group %0d COUNT[0][0] after a write", g));

      // A flush written during a flush runs again after it: twice the slots go without a segment
      note("flush written during a flush");
      cfg_write(ADDR_CONTROL, 32'd1);
      wait_cycles(100);
      for (int twice = 0; twice < 2; twice++) begin
        longint start;
        start = cycle;
        for (int g = 1; g < GROUPS; g++) begin
          ids.push_back(cfg_post(OP_WRITE, group_addr(g, REG_FLUSH), 32'd1, 2));
          if (twice == 1) ids.push_back(cfg_post(OP_WRITE, group_addr(g, REG_FLUSH), 32'd1, 2));
        end
        foreach (ids[i]) cfg_wait(ids[i]);
        ids.delete();

        while (cycle < start + 2 * CALENDAR_PERIOD) @(posedge core_clk);
        for (int g = 1; g < GROUPS; g++) begin
          int seen;
          seen = 0;
          foreach (seg_times[g][i]) if (seg_times[g][i] >= start && seg_times[g][i] < start + 2 * CALENDAR_PERIOD) seen++;
          missing[twice][g] = 200 - seen;
        end
        for (int g = 1; g < GROUPS; g++) wait_flush_done(g);
        wait_cycles(20);
      end
      for (int g = 1; g < GROUPS; g++) begin
        if (missing[1][g] < missing[0][g] + missing[0][g] / 2) begin
          fail($sformatf("group %0d: %0d slots without a segment for one flush, %0d for a flush written during it",
                         g, missing[0][g], missing[1][g]));
        end
      end
      note($sformatf("group 1 lost %0d slots to one flush, %0d to two", missing[0][1], missing[1][1]));
    endtask

    // Run 12: refill underflow. A channel that deletes in two slots two cycles apart
    // must still find a head at its third slot while other channels ask for refills.

    // Refill cases on groups 0 to 5 at once. Each group's five calendar entries are
    // six positions apart, group 0's at 2, 8, 14, 20 and 26, and no group stops the
    // calendar early, so every group's slots come as they would if it ran alone. The
    // entries of group g serve its target channel, 2 + g in 4x25G and 1 + g in 2x50G
    // (mod the channel count), so that every channel is a target.
    // With the calendar stopped, every group's target channel takes its idle words
    // and a frame. 120 cycles later the group's other channels take an idle word each
    // mac cycle in turn, and the calendar starts lag cycles after them (before them
    // if negative), so that their refills meet the target's first slots.
    localparam int CASE_GROUPS = 6;

    int case_kinds [2] = '{COUNT_DELETED, COUNT_UNDERFLOW};
    logic [31:0] case_counts [CASE_GROUPS][2];
    logic [31:0] case_marks [CASE_GROUPS];

    function int case_target(int mode, int g);
      return (mode == 2) ? (2 + g) % 4 : (1 + g) % 2;
    endfunction

    task read_case_counts(int mode, output logic [31:0] values [CASE_GROUPS][2]);
      int ids [CASE_GROUPS][2];
      for (int g = 0; g < CASE_GROUPS; g++) begin
        for (int k = 0; k < 2; k++) ids[g][k] = cfg_post(OP_READ, count_addr(g, case_target(mode, g), case_kinds[k]), 32'd0, 1);
      end
      for (int g = 0; g < CASE_GROUPS; g++) begin
        for (int k = 0; k < 2; k++) begin
          cfg_wait(ids[g][k]);
          values[g][k] = rsp_data.exists(ids[g][k]) ? rsp_data[ids[g][k]] : 32'hDEAD_BEEF;
        end
      end
    endtask

    task refill_round(int mode, int idle_words [CASE_GROUPS], int lag [CASE_GROUPS]);
      int n;
      int total;
      int target [CASE_GROUPS];
      int segment_base [CASE_GROUPS];
      logic [31:0] now [CASE_GROUPS][2];
      int ids [$];
      int first;
      int last;
      longint limit;
      n = channel_count(mode);
      total = (mode == 2) ? 15 : 29;
      for (int g = 0; g < CASE_GROUPS; g++) target[g] = case_target(mode, g);

      // Flush the groups
      for (int g = 0; g < CASE_GROUPS; g++) begin
        sb_flush_group(g, cycle);
        ids.push_back(cfg_post(OP_WRITE, group_addr(g, REG_FLUSH), 32'd1, 2));
      end
      foreach (ids[i]) cfg_wait(ids[i]);
      ids.delete();
      for (int g = 0; g < CASE_GROUPS; g++) wait_flush_done(g);

      // A frame shorter than L would wait between frames for more input, so L is
      // dropped for it. Any insertion ahead of the start is then a fault.
      for (int g = 0; g < CASE_GROUPS; g++) begin
        logic [31:0] marks;
        marks = wmark_default(mode);
        if (total - idle_words[g] < int'(marks[5:0])) marks[5:0] = 6'd0;
        if (marks != case_marks[g]) void'(cfg_post(OP_WRITE, group_addr(g, REG_WMARK + target[g]), marks, 2));
        case_marks[g] = marks;
      end

      // Write each target's idle words and frame
      for (int g = 0; g < CASE_GROUPS; g++) begin
        for (int c = 0; c < CHANNELS; c++) stream_init(g, c, 1'b1, 1'b0);
        plan_push(g, target[g], PLAN_GAP, 4 * idle_words[g], 0);
        plan_push(g, target[g], PLAN_FRAME, 4 * (total - idle_words[g]), $urandom_range(7, 0));
        for (int c = 0; c < n; c++) plan_push(g, c, PLAN_GAP, 1 << 20, 0);
        segment_base[g] = seg_index[g][target[g]];
        chan_seq[g] = '{target[g]};
        gen_rr[g] = 0;
        gen_stop[g] = 1'b0;
        word_budget[g] = total;
        gen_on[g] = 1'b1;
      end
      for (int g = 0; g < CASE_GROUPS; g++) while (gen_on[g]) @(posedge core_clk);
      wait_cycles(120);

      // Start the other channels and the calendar; the budget keeps them from overflowing
      first = 0;
      last = 0;
      for (int g = 0; g < CASE_GROUPS; g++) begin
        if (-lag[g] < first) first = -lag[g];
        if (-lag[g] > last) last = -lag[g];
        chan_seq[g].delete();
        for (int k = 1; k < n; k++) chan_seq[g].push_back((target[g] + k) % n);
        gen_rr[g] = 0;
        word_budget[g] = 5 * (n - 1);
      end
      for (int t = first; t <= last; t++) begin
        if (t == 0) ids.push_back(cfg_post(OP_WRITE, ADDR_CONTROL, 32'd1, 2));
        for (int g = 0; g < CASE_GROUPS; g++) if (-lag[g] == t) gen_on[g] = 1'b1;
        wait_cycles(1);
      end
      foreach (ids[i]) cfg_wait(ids[i]);
      ids.delete();

      // Wait for the frames to end, then stop the calendar
      limit = cycle + 1000;
      for (int g = 0; g < CASE_GROUPS; g++) begin
        while (term_segment[g][target[g]] < segment_base[g] && cycle < limit) @(posedge core_clk);
      end
      cfg_write(ADDR_CONTROL, 32'd0);
      for (int g = 0; g < CASE_GROUPS; g++) while (gen_on[g]) @(posedge core_clk);
      wait_cycles(12);
      read_case_counts(mode, now);

      // Every segment ahead of the start carries an idle word of the channel. The
      // segments before the start took the idle words less the deletions.
      for (int g = 0; g < CASE_GROUPS; g++) begin
        int c;
        int deleted;
        int early;
        c = target[g];
        deleted = int'(now[g][0] - case_counts[g][0]);
        if (term_segment[g][c] < segment_base[g] || start_segment[g][c] < segment_base[g]) begin
          fail($sformatf("group %0d channel %0d: the frame after %0d idle words never ended", g, c, idle_words[g]));
          continue;
        end
        early = start_segment[g][c] - segment_base[g] - idle_words[g] + deleted;
        note($sformatf("group %0d, %0d idle words, lag %0d: %0d deleted, %0d inserted ahead of the start",
                       g, idle_words[g], lag[g], deleted, early));
        if (early != 0) begin
          fail($sformatf("group %0d channel %0d: %0d idle words inserted ahead of the start after %0d idle words (lag %0d)",
                         g, c, early, idle_words[g], lag[g]));
        end
        if (now[g][1] != case_counts[g][1]) begin
          fail($sformatf("group %0d channel %0d: %0d underflows after %0d idle words (lag %0d)",
                         g, c, now[g][1] - case_counts[g][1], idle_words[g], lag[g]));
        end
      end
      case_counts = now;
    endtask

    // Every refill case in 4x25G, then in 2x50G. The lags cover the cycles in which
    // the other channels' first words ask for refills.
    task refill_cases();
      int modes [GROUPS] = '{0, 0, 0, 0, 0, 0, 0, 0};
      int idle [CASE_GROUPS];
      int lag [CASE_GROUPS];
      for (int mode = 2; mode >= 1; mode--) begin
        for (int g = 0; g < CASE_GROUPS; g++) modes[g] = mode;
        set_modes(modes);
        for (int g = 0; g < CASE_GROUPS; g++) case_marks[g] = wmark_default(mode);
        read_case_counts(mode, case_counts);
        for (int i = 0; i < 32; i++) begin
          int g;
          g = (i % 6 + 4) % 6;
          cal_entry[i] = (i < 30) ? {1'b1, 3'(g), 2'(case_target(mode, g))} : 6'd0;
          void'(cfg_post(OP_WRITE, ADDR_CAL + 16'(i), 32'(cal_entry[i]), 2));
        end

        // Three idle words ahead of the frame. Only the first two slots delete, so every
        // lag is taken from a window of 12 (4x25G) or 8 cycles (2x50G) in which the
        // other channels' first words ask for refills.
        note($sformatf("groups 0 to 5 in mode %0d, each target channel with three idle words and a frame", mode));
        for (int round = 0; round < 4; round++) begin
          for (int g = 0; g < CASE_GROUPS; g++) begin
            idle[g] = 3;
            lag[g] = (mode == 2) ? 6 + (CASE_GROUPS * round + g) % 12 : 2 + (CASE_GROUPS * round + g) % 8;
          end
          refill_round(mode, idle, lag);
        end

        // More idle words ahead of the frame, each count at a new lag in every round.
        // These delete in more slots, and the window is 24 (4x25G) or 16 cycles (2x50G).
        note($sformatf("each target channel with %0d to %0d idle words and a frame", (mode == 2) ? 8 : 22, (mode == 2) ? 13 : 27));
        for (int round = 0; round < 4; round++) begin
          for (int g = 0; g < CASE_GROUPS; g++) begin
            idle[g] = ((mode == 2) ? 8 : 22) + (g + round) % CASE_GROUPS;
            lag[g] = (mode == 2) ? CASE_GROUPS * round + g : -6 + (CASE_GROUPS * round + g) % 16;
          end
          refill_round(mode, idle, lag);
        end
      end
    endtask

    // After the cases, group 0 runs alone in 4x25G with entries six positions apart
    // for channel 3 three times, then channels 1 and 0. Channel 3 takes six words in
    // eight, channels 1 and 0 one idle word each, and every channel's marks swing. A
    // word of channel 1 or 0 that asks for a refill in the cycle after channel 3's
    // first deletion wins it when it holds one word or less or the turn favours it.
    task test_refill_underflow();
      int modes [GROUPS] = '{2, 0, 0, 0, 0, 0, 0, 0};
      int order [5] = '{3, 3, 3, 1, 0};
      logic [31:0] fill;
      logic [31:0] low;
      logic [31:0] short_fill;
      logic [31:0] short_low;
      logic [31:0] deleted;
      bring_up();
      refill_cases();
      set_modes(modes);
      note("group 0 alone, channel 3 in three slots two cycles apart ahead of channels 1 and 0");
      for (int i = 0; i < 32; i++) begin
        cal_entry[i] = (i % 6 == 0 && i < 30) ? {1'b1, 3'd0, 2'(order[i / 6])} : 6'd0;
        cfg_write(ADDR_CAL + 16'(i), 32'(cal_entry[i]));
      end

      // Channel 3's input matches its slots. Its fill marks are kept low because the
      // write side counts up to five words more than the decision, and 9/20/24
      // overflowed the 16 entries.
      fill = wmark_value(7, 9, 10);
      low = wmark_value(2, 3, 4);

      // Channels 1 and 0 keep L at 3 or less, so that their prefetch is seldom full
      // and each of their words asks for a refill as soon as it is seen. At L = 1
      // that word is urgent.
      short_fill = wmark_value(3, 4, 5);
      short_low = wmark_value(1, 2, 3);
      reg_write(0, REG_WMARK + 0, short_fill);
      reg_write(0, REG_WMARK + 1, short_fill);
      reg_write(0, REG_WMARK + 3, fill);

      // Start group 0 only, with idle words on channels 1 and 0
      set_policy(0, 9, 12, 15, 15);
      chan_seq[0] = '{3, 3, 3, 1, 3, 3, 3, 0};
      start_group0_idle(0, 1);

      // Move the entries one position at a time, so that the words of channels 1
      // and 0 meet every phase of channel 3's slots
      for (int offset = 0; offset < 32; offset++) begin
        if (offset % 8 == 0) note($sformatf("entries at offset %0d, channel 3 deleted %0d words so far", offset, deletions_seen[0][3]));
        if (offset > 0) begin
          void'(cfg_post(OP_WRITE, group_addr(0, REG_WMARK + 3), fill, 2));
          for (int k = 4; k >= 0; k--) begin
            int from;
            int to;
            from = (offset - 1 + 6 * k) % 32;
            to = (offset + 6 * k) % 32;
            cal_entry[from] = 6'd0;
            cfg_write(ADDR_CAL + 16'(from), 32'd0);
            cal_entry[to] = {1'b1, 3'd0, 2'(order[k])};
            cfg_write(ADDR_CAL + 16'(to), 32'(cal_entry[to]));
          end
          wait_cycles(40);
        end

        // Swing every channel's marks
        for (int phase = 0; phase < 16; phase++) begin
          void'(cfg_post(OP_WRITE, group_addr(0, REG_WMARK + 3), (phase % 2 == 0) ? low : fill, 2));
          void'(cfg_post(OP_WRITE, group_addr(0, REG_WMARK + 1), (phase % 2 == 0) ? short_low : short_fill, 2));
          void'(cfg_post(OP_WRITE, group_addr(0, REG_WMARK + 0), (phase % 2 == 0) ? short_low : short_fill, 2));
          wait_cycles(30);
        end
      end
      finish_run();
      deleted = counter_value[0][3][COUNT_DELETED];
      note($sformatf("group 0 channel 3 deleted %0d words", deleted));
      if (deleted < 400) fail($sformatf("group 0 channel 3 deleted only %0d words", deleted));
    endtask

  endclass

  // Run control

  bench_runner runner;

  initial begin
    errors = 0;
    cycle = 0;
    parity_run = 1'b0;
    core_clk = 1'b0;
    core_rst_n = 1'b0;
    core_reset_left = 10;
    core_reset_request = 0;
    core_low_run = 0;
    core_resets_done = 0;
    cfg_in_valid = 1'b0;
    cfg_in_data = 64'd0;
    cfg_in_last = 1'b0;
    cfg_out_ready = 1'b0;
    cfg_next_id = 0;
    cfg_tag = 8'd0;
    cfg_gap_pct = 0;
    ready_mode = READY_ALWAYS;
    rsp_in_data = 1'b0;
    hold_pending = 1'b0;
    cfg_beats_accepted = 0;
    reset_after_request = -1;
    reset_after_response = -1;
    scan_en = 1'b0;
    scan_in = 42'd0;
    tp_start = -1;
    tp_end = -1;
    tp_active = 1'b0;
    latency_from = -1;
    nominal_run = 1'b0;
    for (int i = 0; i < 32; i++) cal_entry[i] = 6'(calendar_default(i));
    for (int g = 0; g < GROUPS; g++) begin
      continue_until[g] = 64'h7FFF_FFFF_FFFF_FFFF;
      mac_clk[g] = 1'b0;
      mac_rst_n[g] = 1'b0;
      mac_reset_left[g] = 6;
      mac_reset_request[g] = 0;
      mac_reset_fell[g] = -1;
      mac_reset_rose[g] = -1;
      pcs_valid[g] = 1'b0;
      pcs_data[g] = '0;
      pcs_ctrl[g] = '0;
      pcs_chan[g] = '0;
      mode_now[g] = 0;
      allow_gaps[g] = 1'b0;
      gen_mode[g] = 0;
      chan_limit[g] = 1;
      gen_on[g] = 1'b0;
      gen_stop[g] = 1'b0;
      gen_rr[g] = 0;
      group_words[g] = 0;
      word_budget[g] = 0;
      rate_on[g] = 1'b0;
      windows_checked[g] = 0;
      idle_period[g] = 0;
      set_policy(g, 9, 100, 3, 12);
      for (int c = 0; c < CHANNELS; c++) begin
        cur_left[g][c] = 0;
        cur_kind[g][c] = PLAN_GAP;
        blk_pos[g][c] = 0;
        frame_counter[g][c] = 0;
        protect_first[g][c] = -1;
        protect_last[g][c] = -1;
        sb_gap[g][c] = 0;
        sb_idle_word[g][c] = -1;
        sb_frame[g][c] = 0;
        sb_words[g][c] = 0;
        sb_accepted[g][c] = 0;
        seg_index[g][c] = 0;
        seg_counted[g][c] = 0;
        in_frame[g][c] = 1'b0;
        frame_unaligned[g][c] = 1'b0;
        shift[g][c] = 0;
        resync[g][c] = 1'b0;
        fresh[g][c] = 1'b1;
        flush_time[g][c] = 0;
        bound_time[g][c] = -1;
        expect_restart[g][c] = -1;
        dirty[g][c] = 1'b0;
        last_r[g][c] = 0;
        last_r_valid[g][c] = 1'b0;
        err0_segs[g][c] = 0;
        unaligned_frames[g][c] = 0;
        gap_idle_blocks[g][c] = 0;
        latency_min[g][c] = 1 << 30;
        latency_max[g][c] = 0;
        deletions_seen[g][c] = 0;
        insertions_seen[g][c] = 0;
        restarts[g][c] = 0;
        watch_frame[g][c] = -1;
        watch_hit[g][c] = 1'b0;
        watch_word[g][c] = -1;
        watch_word_hit[g][c] = 1'b0;
        start_segment[g][c] = -1;
        term_segment[g][c] = -1;
      end
    end

    // Clocks: mac_clk at 68/25 of the core period, moved by the run's ppm
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    core_period = 0.941;
    void'($value$plusargs("period_ns=%f", core_period));
    mac_ppm = 0.0;
    if (test_name == "ppm_plus") mac_ppm = 100.0;
    if (test_name == "ppm_minus") mac_ppm = -100.0;
    for (int g = 0; g < GROUPS; g++) begin
      mac_half[g] = core_period * 68.0 / 25.0 / 2.0 / (1.0 + mac_ppm * 1.0e-6);
      mac_phase[g] = core_period * 68.0 / 25.0 * real'($urandom_range(999, 0)) / 1000.0;
    end
    $display("[0] %s: core_clk %0.4f ns, mac_clk %0.7f ns (%0.1f ppm)", test_name, core_period, 2.0 * mac_half[0], mac_ppm);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
    join_none
    for (int g = 0; g < GROUPS; g++) begin
      fork
        automatic int gg = g;
        begin
          #(mac_phase[gg]);
          forever #(mac_half[gg]) mac_clk[gg] = ~mac_clk[gg];
        end
      join_none
    end

    // Stop a run that hangs, well past its normal length
    case (test_name)
      "workload": watchdog_limit = 25000;
      "reset_sweep": watchdog_limit = 40000;
      "prefetch": watchdog_limit = 25000;
      "resets": watchdog_limit = 50000;
      "config": watchdog_limit = 20000;
      "refill_underflow": watchdog_limit = 45000;
      "mode_change": watchdog_limit = 50000;
      default: watchdog_limit = 16000;
    endcase
    fork
      begin
        wait (cycle >= watchdog_limit);
        $display("[%0d] watchdog: %s did not finish", cycle, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    runner = new;
    case (test_name)
      "workload": runner.test_workload();
      "modes": runner.test_modes();
      "ppm_plus": runner.test_ppm(1'b1);
      "ppm_minus": runner.test_ppm(1'b0);
      "resets": runner.test_resets();
      "reset_sweep": runner.test_reset_sweep();
      "mode_change": runner.test_mode_change();
      "parity": runner.test_parity();
      "alignment": runner.test_alignment();
      "prefetch": runner.test_prefetch();
      "config": runner.test_config();
      "refill_underflow": runner.test_refill_underflow();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %0d errors", cycle, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
