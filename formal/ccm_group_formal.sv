// Partition control proofs

// Each solver step is one cycle of the formal clock. core_clk and mac_clk are
// gated from it by the free ticks core_tick and mac_tick, and the proof script
// turns every clock gate into a clock enable (formalff -declockgate), so a
// register updates only in a step in which its domain ticks. A property of a
// domain is checked in the steps in which that domain ticks, on the values
// that its registers sample at that edge. The SRAM data path is replaced by
// ccm_fifo_ram_model.sv.
module ccm_group_formal #(
  parameter int          STIMULUS        = 1,
  parameter logic [1:0]  TRAFFIC_MODE    = 2'd2,
  parameter logic [17:0] TRAFFIC_MARKS   = '0,
  parameter int          JITTER          = 1,
  parameter int          IDLES_PER_TOKEN = 2,
  parameter int          REFILL_CYCLES   = 3
) (
  input logic        clock,
  input logic        core_tick,
  input logic        mac_tick,
  input logic        core_rst_n,
  input logic        mac_rst_n,

  input logic        pcs_valid,
  input logic [1:0]  pcs_chan,
  input logic [7:0]  pcs_kind,
  input logic        token_up,
  input logic        token_down,

  input logic        slot_valid,
  input logic [1:0]  slot_index,

  input logic        reg_valid,
  input logic        reg_write,
  input logic [5:0]  reg_addr,
  input logic [31:0] reg_wdata
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] DATA      = 2'd1;
  localparam logic [1:0] START     = 2'd2;
  localparam logic [1:0] TERMINATE = 2'd3;

  // Gate both domains from the formal clock. The clock is held low, so after
  // declockgate each enable is exactly its tick.
  logic core_clk;
  logic mac_clk;

  always_comb begin
    env_formal_clock: assume (!clock);
  end

  ICGx1_ASAP7_75t_R u_core_clock (
    .CLK  (clock),
    .ENA  (core_tick),
    .SE   (1'b0),
    .GCLK (core_clk)
  );

  ICGx1_ASAP7_75t_R u_mac_clock (
    .CLK  (clock),
    .ENA  (mac_tick),
    .SE   (1'b0),
    .GCLK (mac_clk)
  );

  // Build the PCS word from four block kinds
  logic [255:0] pcs_data;
  logic [31:0]  pcs_ctrl;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      case (pcs_kind[2*b+:2])
        IDLE: begin
          pcs_ctrl[8*b+:8]   = 8'hFF;
          pcs_data[64*b+:64] = {8{8'h07}};
        end
        DATA: begin
          pcs_ctrl[8*b+:8]   = 8'h00;
          pcs_data[64*b+:64] = 64'd0;
        end
        START: begin
          pcs_ctrl[8*b+:8]   = 8'h01;
          pcs_data[64*b+:64] = 64'hFB;
        end
        default: begin
          pcs_ctrl[8*b+:8]   = 8'hFF;
          pcs_data[64*b+:64] = {{7{8'h07}}, 8'hFD};
        end
      endcase
    end
  end

  // Partition
  logic         seg_valid;
  logic [255:0] seg_data;
  logic [31:0]  seg_ctrl;
  logic [1:0]   seg_chan;
  logic [1:0]   seg_err;
  logic         reg_rvalid;
  logic [31:0]  reg_rdata;
  logic [4:0]   scan_out;

  ccm_group u_dut (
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

  // Clocks: two or three core edges after each mac edge up to and including
  // the next one (2.72 nominal). A core edge in the same step as a mac edge
  // samples what the mac edge changes only at its next edge, so it is counted
  // with the mac cycle that ends there.
  logic [2:0] core_edges_q   = 3'd0;
  logic [2:0] mac_snapshot_q = 3'd0;
  logic [2:0] core_edges_since_mac;

  always_ff @(posedge core_clk) begin
    core_edges_q <= core_edges_q + 3'd1;
  end

  always_ff @(posedge mac_clk) begin
    mac_snapshot_q <= core_edges_q + 3'(core_tick);
  end

  assign core_edges_since_mac = core_edges_q + 3'(core_tick) - mac_snapshot_q;

  logic [2:0] core_edges_after_mac;

  assign core_edges_after_mac = core_edges_q - mac_snapshot_q;

  always_comb begin
    env_clock_fast: assume (core_edges_since_mac <= 3'd3);
    if (mac_tick) begin
      env_clock_slow: assume (core_edges_since_mac >= 3'd2);
    end
  end

  // Tick the core clock in every step of a slice that keeps no mac-side logic.
  // A step without a core edge changes nothing there, so no behaviour is lost.
  always_comb begin
    env_core_every_step: assume (core_tick);
  end

  // Tick at least one clock in every step. A step without an edge changes no
  // register and checks nothing, so no behaviour is lost, and an induction
  // cannot stall on such steps from an unreachable state.
  always_comb begin
    env_edge_every_step: assume (core_tick || mac_tick);
  end

  // Resets: low from the start for at least four edges of their own clock
  logic [2:0] core_low_q   = 3'd0;
  logic [2:0] mac_low_q    = 3'd0;
  logic       core_ready_q = 1'b0;
  logic       mac_ready_q  = 1'b0;

  always_ff @(posedge core_clk) begin
    core_low_q   <= core_rst_n ? 3'd0 : (core_low_q == 3'd4 ? 3'd4 : core_low_q + 3'd1);
    core_ready_q <= core_ready_q || core_low_q == 3'd4;
  end

  always_ff @(posedge mac_clk) begin
    mac_low_q   <= mac_rst_n ? 3'd0 : (mac_low_q == 3'd4 ? 3'd4 : mac_low_q + 3'd1);
    mac_ready_q <= mac_ready_q || mac_low_q == 3'd4;
  end

  always_comb begin
    if (core_tick) begin
      env_core_reset_length: assume (!core_rst_n || (core_ready_q && core_low_q == 3'd0) || core_low_q == 3'd4);
    end
    if (mac_tick) begin
      env_mac_reset_length: assume (!mac_rst_n || (mac_ready_q && mac_low_q == 3'd0) || mac_low_q == 3'd4);
    end
  end

`ifdef FORMAL_GUIDE
  // Fix the clocks and resets for a bounded search of a broken copy, whose
  // failure lies beyond the configuration flush: a core edge in every step, a
  // mac edge in every second one, and both resets for exactly four edges
  always_comb begin
    guide_core_tick: assume (core_tick);
    guide_mac_tick: assume (mac_tick == (core_edges_since_mac >= 3'd2));
    guide_core_reset: assume (core_rst_n == (core_ready_q || core_low_q == 3'd4));
    guide_mac_reset: assume (mac_rst_n == (mac_ready_q || mac_low_q == 3'd4));
  end
`endif

  // Slots of one group are at least two core cycles apart
  logic slot_previous_q = 1'b0;

  always_ff @(posedge core_clk) begin
    slot_previous_q <= slot_valid;
  end

  always_comb begin
    if (core_tick) begin
      env_slot_spacing: assume (!(slot_valid && slot_previous_q));
    end
  end

  // A channel's slots come at its nominal share of the group's, as the
  // calendar paces them: at least 2, 5 and 10 core cycles apart in 1x100G,
  // 2x50G and 4x25G (2.72, 5.44 and 10.88 on average)
  logic [1:0] slot_channel_index;
  logic [3:0] slot_gap_q [4];
  logic [3:0] slot_gap_least;

  always_comb begin
    case (u_dut.mode)
      2'd1: begin
        slot_channel_index = {1'b0, slot_index[0]};
        slot_gap_least     = 4'd4;
      end
      2'd2: begin
        slot_channel_index = slot_index;
        slot_gap_least     = 4'd9;
      end
      default: begin
        slot_channel_index = 2'd0;
        slot_gap_least     = 4'd1;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (slot_valid && slot_channel_index == 2'(c)) begin
        slot_gap_q[c] <= 4'd0;
      end else if (slot_gap_q[c] != 4'd15) begin
        slot_gap_q[c] <= slot_gap_q[c] + 4'd1;
      end
    end
  end

  always_comb begin
    if (core_tick) begin
      env_slot_rate: assume (!slot_valid || slot_gap_q[slot_channel_index] >= slot_gap_least);
    end
  end

  // Names for the observed control state
  logic            core_live;
  logic            mac_live;
  logic            flushing;
  logic [1:0]      core_mode;
  logic [1:0]      mac_mode;
  logic [3:0]      slot_channel;
  logic [3:0]      pop_one;
  logic [3:0]      pop_two;
  logic [3:0]      head_valid;
  logic [3:0]      head_idle;
  logic [3:0]      head_bad;
  logic [3:0]      head_open;
  logic [3:0]      next_valid;
  logic [3:0]      next_idle;
  logic [3:0]      next_bad;
  logic [3:0]      next_open;
  logic [3:0]      insert;
  logic [3:0]      in_frame;
  logic [3:0][6:0] occupancy;
  logic [3:0][6:0] read_pointer;
  logic [3:0][6:0] crossing;
  logic [3:0][6:0] read_gray;
  logic [3:0][6:0] write_pointer_seen;
  logic [3:0][6:0] fetch_pointer;
  logic [3:0]      grant;
  logic [3:0][5:0] low_mark;
  logic [3:0][5:0] high_mark;
  logic [3:0][5:0] critical_mark;
  logic [3:0][6:0] write_pointer;
  logic [3:0][6:0] write_gray;
  logic [3:0][6:0] mac_read_pointer;
  logic            mac_in_flush;
  logic [1:0]      write_channel;
  logic            write_accepted;
  logic            write_taken;
  logic            write_full;
  logic [5:0]      write_address;
  logic            write_idle;
  logic            write_open;

  assign core_live      = core_ready_q && u_dut.core_rst_sync_n;
  assign mac_live       = mac_ready_q && u_dut.mac_rst_sync_n;
  assign flushing       = u_dut.flushing;
  assign core_mode      = u_dut.mode;
  assign mac_mode       = u_dut.u_write_side.mode_q;
  assign slot_channel   = u_dut.slot_channel;
  assign pop_one        = u_dut.pop_one;
  assign pop_two        = u_dut.pop_two;
  assign head_valid     = u_dut.head_valid;
  assign head_idle      = u_dut.head_idle;
  assign head_bad       = u_dut.head_bad;
  assign head_open      = u_dut.head_open;
  assign next_valid     = u_dut.next_valid;
  assign next_idle      = u_dut.next_idle;
  assign next_bad       = u_dut.next_bad;
  assign next_open      = u_dut.next_open;
  assign insert         = u_dut.u_decision.insert;
  assign in_frame       = u_dut.u_decision.in_frame_q;
  assign grant          = u_dut.u_prefetch.grant;
  assign low_mark       = u_dut.low_mark;
  assign high_mark      = u_dut.high_mark;
  assign critical_mark  = u_dut.critical_mark;
  assign mac_in_flush   = u_dut.u_write_side.in_flush;
  assign write_channel  = u_dut.u_write_side.channel;
  assign write_accepted = u_dut.u_write_side.accepted;
  assign write_taken    = u_dut.u_write_side.write;
  assign write_full     = u_dut.u_write_side.full;
  assign write_address  = u_dut.u_write_side.address;
  assign write_idle     = u_dut.u_write_side.word_all_idle;
  assign write_open     = u_dut.u_write_side.word_open;
  assign write_gray     = u_dut.u_write_side.write_gray;

  for (genvar c = 0; c < 4; c++) begin : g_names
    assign occupancy[c]          = u_dut.u_decision.occupancy_q[c];
    assign read_pointer[c]       = u_dut.u_decision.read_pointer_q[c];
    assign crossing[c]           = u_dut.u_decision.crossing_q[c];
    assign read_gray[c]          = u_dut.u_decision.read_gray[c];
    assign write_pointer_seen[c] = u_dut.u_decision.write_pointer[c];
    assign fetch_pointer[c]      = u_dut.u_prefetch.fetch_q[c];
    assign write_pointer[c]      = u_dut.u_write_side.write_pointer_q[c];
    assign mac_read_pointer[c]   = u_dut.u_write_side.read_pointer_q[c];
  end

  // Entries of a channel in each mode
  function automatic logic [6:0] channel_size(input logic [1:0] mode);
    case (mode)
      2'd1:    return 7'd32;
      2'd2:    return 7'd16;
      default: return 7'd64;
    endcase
  endfunction

  function automatic logic channel_used(input logic [1:0] mode, input logic [1:0] channel);
    case (mode)
      2'd1:    return channel < 2'd2;
      2'd2:    return 1'b1;
      default: return channel == 2'd0;
    endcase
  endfunction

  function automatic logic [5:0] storage_address(input logic [1:0] mode, input logic [1:0] channel,
                                                  input logic [6:0] pointer);
    case (mode)
      2'd1:    return {channel[0], pointer[4:0]};
      2'd2:    return {channel, pointer[3:0]};
      default: return pointer[5:0];
    endcase
  endfunction

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Core-side history: the previous cycle, the write pointer as seen, and
  // recent flushes or resets
  logic                   core_live_q = 1'b0;
  logic                   flushing_q;
  logic [3:0]             pop_one_q;
  logic [3:0]             pop_two_q;
  logic [3:0][6:0]        read_pointer_q;
  logic [3:0][6:0]        crossing_q;
  logic [3:0][6:0]        read_gray_q;
  logic [3:0][6:0]        seen_history_q [REFILL_CYCLES];
  logic [REFILL_CYCLES:0] quiet_history_q = '0;

  always_ff @(posedge core_clk) begin
    core_live_q     <= core_live;
    flushing_q      <= flushing;
    pop_one_q       <= pop_one;
    pop_two_q       <= pop_two;
    read_pointer_q  <= read_pointer;
    crossing_q      <= crossing;
    read_gray_q     <= read_gray;
    seen_history_q[0] <= write_pointer_seen;
    for (int i = 1; i < REFILL_CYCLES; i++) begin
      seen_history_q[i] <= seen_history_q[i-1];
    end
    quiet_history_q <= {quiet_history_q[REFILL_CYCLES-1:0], core_live && !flushing};
  end

  logic core_settled;
  logic core_running;
  logic steady;

  assign core_settled = core_live && !flushing && &quiet_history_q;
  assign core_running = core_live && core_live_q && !flushing && !flushing_q;
  assign steady       = core_live && mac_live && !flushing && !mac_in_flush;

  // Word written at the address that the storage model keeps exactly
  logic       tracked_valid_q = 1'b0;
  logic [1:0] tracked_channel_q;
  logic [6:0] tracked_pointer_q;
  logic       tracked_idle_q;
  logic       tracked_open_q;

  always_ff @(posedge mac_clk) begin
    if (!mac_live || mac_in_flush) begin
      tracked_valid_q <= 1'b0;
    end else if (write_taken && write_address == u_dut.u_fifo_ram.tracked_address) begin
      tracked_valid_q   <= 1'b1;
      tracked_channel_q <= write_channel;
      tracked_pointer_q <= write_pointer[write_channel];
      tracked_idle_q    <= write_idle;
      tracked_open_q    <= write_open;
    end
  end

  // Upset that the storage model chose for the tracked entry
  logic tracked_upset;

  assign tracked_upset = u_dut.u_fifo_ram.tracked_flags.bad;

  // Mac-side history
  logic mac_in_flush_q = 1'b1;

  always_ff @(posedge mac_clk) begin
    mac_in_flush_q <= mac_in_flush;
  end

  // Handshake: each side leaves a flush with its pointers and its view of the
  // other side's pointer cleared. Outside a flush the write pointers that the
  // read side sees step by one entry, in one channel at a time and never in
  // two cycles in a row, because the write side takes one word a mac cycle.
  // A channel that the mode leaves out sees no word. Every task but the
  // handshake proof assumes these facts.
  logic       core_flush_exit;
  logic       mac_flush_exit;
  logic       core_open;
  logic [3:0] seen_changed;
  logic [3:0] seen_changed_q;
  logic       seen_single;

  assign core_flush_exit = core_live && core_live_q && flushing_q && !flushing;
  assign mac_flush_exit  = mac_live && mac_in_flush_q && !mac_in_flush;
  assign core_open       = core_live && core_live_q && !flushing;

  for (genvar c = 0; c < 4; c++) begin : g_seen
    assign seen_changed[c] = write_pointer_seen[c] != seen_history_q[0][c];
  end

  always_ff @(posedge core_clk) begin
    seen_changed_q <= seen_changed;
  end

  assign seen_single = !core_open
                    || ($countones(seen_changed) <= 1 && !(core_running && |seen_changed && |seen_changed_q));

  always_comb begin
    if (core_tick) begin
      env_handshake_single: assume (seen_single);
      flush_clears_single: assert (seen_single);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_handshake
    logic seen_cleared;
    logic seen_step;
    logic seen_unused;
    logic mac_cleared;

    assign seen_cleared = !core_flush_exit || seen_history_q[0][c] == 7'd0;
    assign seen_step    = !core_open || write_pointer_seen[c] - seen_history_q[0][c] <= 7'd1;
    assign seen_unused  = !core_open || channel_used(core_mode, 2'(c)) || write_pointer_seen[c] == 7'd0;
    assign mac_cleared  = !mac_flush_exit || (write_pointer[c] == 7'd0 && mac_read_pointer[c] == 7'd0);

    always_comb begin
      if (core_tick) begin
        env_handshake_seen: assume (seen_cleared);
        env_handshake_step: assume (seen_step);
        env_handshake_unused: assume (seen_unused);
        flush_clears_seen: assert (seen_cleared);
        flush_clears_step: assert (seen_step);
        flush_clears_unused: assert (seen_unused);
      end
      if (mac_tick) begin
        env_handshake_mac: assume (mac_cleared);
        flush_clears_mac: assert (mac_cleared);
      end
    end
  end

  always_comb begin
    env_handshake_mode: assume (!steady || mac_mode == core_mode);
    flush_clears_mode: assert (!steady || mac_mode == core_mode);
  end

  // Flush state while both sides run: no request, acknowledge or chained
  // flush in flight in either domain
  always_comb begin
    if (steady) begin
      lemma_steady_quiet: assert (!u_dut.u_flush_ctrl.request_q && !u_dut.u_flush_ctrl.drop_q
        && !u_dut.u_flush_ctrl.pending_q && u_dut.u_flush_ctrl.settle_q == 4'd12
        && !u_dut.u_write_side.ack_q && !u_dut.u_write_side.ack_out_q && !u_dut.u_write_side.mac_request_q
        && !u_dut.u_flush_request_sync.meta_q && !u_dut.u_flush_request_sync.sync_q
        && !u_dut.u_flush_ack_sync.meta_q && !u_dut.u_flush_ack_sync.sync_q
        && !u_dut.u_mac_request_sync.meta_q && !u_dut.u_mac_request_sync.sync_q);
    end
  end

  // Handshake when the resets are taken only at the start. The request and the
  // acknowledge travel round the ring of synchronizers as one run of ones or
  // zeros, and the mac side's own request is gone once it has acknowledged.
  // The ring holds the acknowledge as it leaves the mac side (ack_out_q), which
  // differs from ack_q only in the mac edge after a reset takes effect.
  logic       core_request;
  logic       core_drop;
  logic       core_idle;
  logic       mac_ack;
  logic       mac_request;
  logic [5:0] handshake_ring;
  logic       ring_ok;

  assign core_request   = u_dut.u_flush_ctrl.request_q;
  assign core_drop      = u_dut.u_flush_ctrl.drop_q;
  assign core_idle      = !core_request && !core_drop && u_dut.core_rst_sync_n;
  assign mac_ack        = u_dut.u_write_side.ack_out_q;
  assign mac_request    = u_dut.u_write_side.mac_request_q;
  assign handshake_ring = {core_request, u_dut.u_flush_request_sync.meta_q, u_dut.u_flush_request_sync.sync_q,
                           mac_ack, u_dut.u_flush_ack_sync.meta_q, u_dut.u_flush_ack_sync.sync_q};

  always_comb begin
    if (core_request) begin
      ring_ok = handshake_ring inside {6'b100000, 6'b110000, 6'b111000, 6'b111100, 6'b111110, 6'b111111};
    end else begin
      ring_ok = handshake_ring inside {6'b000000, 6'b000001, 6'b000011, 6'b000111, 6'b001111, 6'b011111}
             && (core_drop || handshake_ring == 6'b000000);
    end
  end

  always_comb begin
    lemma_handshake_ring: assert (ring_ok);
    lemma_handshake_phase: assert (!(core_request && core_drop)
      && (!u_dut.u_flush_ctrl.pending_q || core_request || core_drop)
      && u_dut.u_flush_ctrl.settle_q <= 4'd12
      && (!(u_dut.core_rst_sync_n && u_dut.u_flush_ctrl.settle_q != 4'd12) || core_request)
      && (u_dut.core_rst_sync_n || (u_dut.u_flush_ctrl.settle_q == 4'd0 && !core_drop && !u_dut.u_flush_ctrl.pending_q))
      && (u_dut.mac_rst_sync_n || !mac_ack)
      && u_dut.u_write_side.ack_q == mac_ack);
    lemma_handshake_mac: assert (!(mac_request && mac_ack)
      && !(u_dut.u_mac_request_sync.meta_q && u_dut.u_flush_ack_sync.meta_q)
      && !(u_dut.u_mac_request_sync.sync_q && u_dut.u_flush_ack_sync.sync_q)
      && (!(mac_ack || u_dut.u_flush_ack_sync.meta_q || u_dut.u_flush_ack_sync.sync_q || core_drop || core_idle)
          || (!mac_request && u_dut.mac_rst_sync_n))
      && (!(u_dut.u_flush_ack_sync.meta_q || u_dut.u_flush_ack_sync.sync_q || core_drop || core_idle)
          || !u_dut.u_mac_request_sync.meta_q)
      && (!(u_dut.u_flush_ack_sync.sync_q || core_drop || core_idle) || !u_dut.u_mac_request_sync.sync_q));
    lemma_handshake_mode: assert (((core_drop && mac_ack) || mac_mode == core_mode)
      && (u_dut.mac_rst_sync_n || (mac_mode == 2'd0 && core_mode == 2'd0))
      && (u_dut.core_rst_sync_n || (mac_mode == 2'd0 && core_mode == 2'd0 && u_dut.u_regs.mode_shadow_q == 2'd0))
      && core_mode != 2'd3 && u_dut.u_regs.mode_shadow_q != 2'd3);
    lemma_handshake_resets: assert ((!u_dut.mac_rst_sync_n || (u_dut.u_mac_reset_sync.meta_q && mac_ready_q))
      && (!u_dut.u_mac_reset_sync.meta_q || mac_ready_q)
      && (!u_dut.core_rst_sync_n || (u_dut.u_core_reset_sync.meta_q && core_ready_q))
      && (!u_dut.u_core_reset_sync.meta_q || core_ready_q));
  end

  // A write pointer change passes the synchronizer one channel at a time, and
  // two changes stay at least two core edges apart on their way
  logic [3:0] change_write;
  logic [3:0] change_meta;
  logic [3:0] change_sync;
  logic [3:0] change_seen;

  for (genvar c = 0; c < 4; c++) begin : g_change
    assign change_write[c] = write_pointer[c] != gray_to_binary(write_gray[c]);
    assign change_meta[c]  = write_gray[c] != u_dut.u_write_gray_sync.meta_q[7*c+:7];
    assign change_sync[c]  = u_dut.u_write_gray_sync.meta_q[7*c+:7] != u_dut.u_write_gray_sync.sync_q[7*c+:7];
    assign change_seen[c]  = gray_to_binary(u_dut.u_write_gray_sync.sync_q[7*c+:7]) != write_pointer_seen[c];
  end

  always_comb begin
    if (steady) begin
      lemma_pointer_single: assert ($countones(change_write) <= 1
        && $countones(change_meta) <= 1 && $countones(change_sync) <= 1
        && $countones(change_seen) <= 1 && !(|change_meta && |change_sync)
        && !(|change_sync && |change_seen) && !(|change_seen && |seen_changed)
        && (!(|change_meta) || core_edges_after_mac == 3'd0)
        && (!(|change_sync) || core_edges_after_mac == 3'd1)
        && (!(|change_seen) || core_edges_after_mac == 3'd0 || core_edges_after_mac == 3'd2));
    end
  end

  // Prefetch bookkeeping. The allocated entries of a channel form one run on
  // the ring from the head, its valid entries lead that run, and the entries
  // still being read are the last one or two, in the order of the read
  // pipeline. The fetch pointer leads the read pointer by the allocated count.
  for (genvar c = 0; c < 4; c++) begin : g_prefetch
    logic [3:0] allocated;
    logic [3:0] valid;
    logic [1:0] head;
    logic [1:0] tail;
    logic [2:0] held;
    logic [2:0] filled;
    logic       address_busy;
    logic       data_busy;
    logic [1:0] data_index_due;
    logic [3:0] run_allocated;
    logic [3:0] run_valid;

    assign allocated    = u_dut.u_prefetch.allocated_q[c];
    assign valid        = u_dut.u_prefetch.valid_q[c];
    assign head         = u_dut.u_prefetch.head_q[c];
    assign tail         = u_dut.u_prefetch.tail_q[c];
    assign held         = 3'($countones(allocated));
    assign address_busy = u_dut.u_prefetch.address_valid_q && u_dut.u_prefetch.address_channel_q == 2'(c);
    assign data_busy    = u_dut.u_prefetch.data_valid_q && u_dut.u_prefetch.data_channel_q == 2'(c);
    assign filled       = held - 3'(address_busy) - 3'(data_busy);
    assign data_index_due = tail - 2'd1 - 2'(address_busy);

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        logic [1:0] offset;
        offset = 2'(i) - head;
        run_allocated[i] = {1'b0, offset} < held;
        run_valid[i]     = {1'b0, offset} < filled;
      end
    end

    always_comb begin
      lemma_prefetch_run: assert (allocated == run_allocated && tail == head + held[1:0]);
      lemma_prefetch_valid: assert (held >= 3'(address_busy) + 3'(data_busy) && valid == run_valid);
      lemma_prefetch_pipeline: assert ((!address_busy || u_dut.u_prefetch.address_index_q == tail - 2'd1)
                                    && (!data_busy || u_dut.u_prefetch.data_index_q == data_index_due));
      lemma_prefetch_fetch: assert (fetch_pointer[c] - read_pointer[c] == {4'd0, held});
    end

    // The tracked word on its way from the storage through the read pipeline
    // into the entries
    logic [1:0] address_offset;
    logic [1:0] data_offset;
    logic       tracked_here;
    logic [3:0] tracked_entry_ok;

    assign address_offset = u_dut.u_prefetch.address_index_q - head;
    assign data_offset    = u_dut.u_prefetch.data_index_q - head;
    assign tracked_here   = steady && tracked_valid_q && tracked_channel_q == 2'(c);

    // Index the entries in a loop rather than by generate scope, so that the
    // harness still elaborates for a prefetch of fewer entries.
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        logic [301:0] entry;
        logic [1:0]   offset;
        entry  = u_dut.u_prefetch.entries[c][i];
        offset = 2'(i) - head;
        tracked_entry_ok[i] = !(valid[i] && read_pointer[c] + {5'd0, offset} == tracked_pointer_q)
                           || (entry[292] == tracked_idle_q && entry[296] == tracked_open_q
                               && entry[297] == tracked_upset);
      end
    end

    always_comb begin
      if (steady) begin
        lemma_track_address: assert (!address_busy
          || (u_dut.u_prefetch.ram_read_enable
              && u_dut.u_prefetch.ram_read_address
                 == storage_address(core_mode, 2'(c), read_pointer[c] + {5'd0, address_offset})));
      end
      if (tracked_here) begin
        lemma_track_data: assert (!(data_busy && read_pointer[c] + {5'd0, data_offset} == tracked_pointer_q)
          || (u_dut.u_fifo_ram.read_q.idle == tracked_idle_q && u_dut.u_fifo_ram.read_q.open == tracked_open_q
              && u_dut.u_fifo_ram.read_q.bad == tracked_upset));
        lemma_track_entry: assert (&tracked_entry_ok);
      end
    end
  end

  // The tracked word in the storage, or in the write register on its way there
  logic tracked_pending;

  assign tracked_pending = u_dut.u_fifo_ram.write_enable
                        && u_dut.u_fifo_ram.write_address == u_dut.u_fifo_ram.tracked_address;

  always_comb begin
    if (steady && tracked_valid_q) begin
      lemma_track_stored: assert (u_dut.u_fifo_ram.tracked_chosen_q && u_dut.u_fifo_ram.tracked_address
                                  == storage_address(mac_mode, tracked_channel_q, tracked_pointer_q)
        && (tracked_pending
            ? (u_dut.u_fifo_ram.write_data[292] == tracked_idle_q && u_dut.u_fifo_ram.write_data[296] == tracked_open_q
               && write_pointer[tracked_channel_q] == tracked_pointer_q + 7'd1
               && gray_to_binary(write_gray[tracked_channel_q]) == tracked_pointer_q)
            : (u_dut.u_fifo_ram.tracked_flags.idle == tracked_idle_q
               && u_dut.u_fifo_ram.tracked_flags.open == tracked_open_q)));
    end
  end

  // Properties for each channel
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [10:0][6:0] behind;
    logic [6:0]       occupancy_reference;
    logic [6:0]       refilled_words;
    logic             delete_due;
    logic             insert_due;
    logic             tracked_head;
    logic             tracked_next;

    // Pointer copies stand in order behind the write pointer, no further than
    // the channel size. These lemmas strengthen the proofs below.
    assign behind[0]  = write_pointer[c] - gray_to_binary(write_gray[c]);
    assign behind[1]  = write_pointer[c] - gray_to_binary(u_dut.u_write_gray_sync.meta_q[7*c+:7]);
    assign behind[2]  = write_pointer[c] - gray_to_binary(u_dut.u_write_gray_sync.sync_q[7*c+:7]);
    assign behind[3]  = write_pointer[c] - write_pointer_seen[c];
    assign behind[4]  = write_pointer[c] - fetch_pointer[c];
    assign behind[5]  = write_pointer[c] - read_pointer[c];
    assign behind[6]  = write_pointer[c] - crossing[c];
    assign behind[7]  = write_pointer[c] - gray_to_binary(read_gray[c]);
    assign behind[8]  = write_pointer[c] - gray_to_binary(u_dut.u_read_gray_sync.meta_q[7*c+:7]);
    assign behind[9]  = write_pointer[c] - gray_to_binary(u_dut.u_read_gray_sync.sync_q[7*c+:7]);
    assign behind[10] = write_pointer[c] - mac_read_pointer[c];

    for (genvar i = 0; i < 10; i++) begin : g_chain
      always_comb begin
        if (steady) begin
          lemma_pointer_chain: assert (behind[i] <= behind[i+1]);
        end
      end
    end

    // Each copy trails the one it copies by a few entries. A copy taken in
    // the other clock domain can trail by one edge of its own clock plus the
    // edges of the faster clock in between. The fetch pointer is bound by the
    // prefetch lemmas instead, and the write pointer seen by the room.
    for (genvar i = 0; i < 10; i++) begin : g_gap
      if (i == 7) begin : g_sampled
        always_comb begin
          if (steady) begin
            lemma_pointer_gap: assert (behind[8] - behind[7] <= 7'd1 + {4'd0, core_edges_after_mac}
                                       && core_edges_after_mac <= 3'd3);
          end
        end
      end else if (i != 3 && i != 4) begin : g_bounded
        localparam logic [6:0] GAP = i >= 8 ? 7'd4 : (i == 5 ? 7'd2 : 7'd1);

        always_comb begin
          if (steady) begin
            lemma_pointer_gap: assert (behind[i+1] - behind[i] <= GAP);
          end
        end
      end
    end

    always_comb begin
      if (steady) begin
        lemma_pointer_room: assert (behind[10] <= channel_size(mac_mode));
        lemma_pointer_written: assert (behind[0] <= 7'd1);
        lemma_pointer_crossing: assert ((behind[6] - behind[5] != 7'd2 || !u_dut.u_decision.slot_valid_q)
                                        && u_dut.u_decision.slot_valid_q == slot_previous_q);
      end
      if (core_live && &quiet_history_q) begin
        lemma_write_delta: assert (u_dut.u_decision.write_delta_q[c] == write_pointer_seen[c] - seen_history_q[0][c]);
      end
    end

    assign occupancy_reference = seen_history_q[0][c] - read_pointer[c];
    assign refilled_words      = seen_history_q[REFILL_CYCLES-1][c] - read_pointer[c];

    // Decision table of the interface, in its order. A deletion also waits for
    // a third entry in the prefetch, which the channel's next slot can need.
    assign delete_due = head_valid[c] && head_idle[c] && !head_bad[c] && next_valid[c]
                     && g_prefetch[c].held >= 3'd3
                     && (occupancy[c] > {1'b0, critical_mark[c]}
                      || (occupancy[c] > {1'b0, high_mark[c]} && next_idle[c] && !next_bad[c]));
    assign insert_due = !delete_due
                     && (!head_valid[c]
                      || (occupancy[c] < {1'b0, low_mark[c]} && !in_frame[c] && !head_bad[c]));

    // Read pointer and word order at the slot decisions
    assign tracked_head = tracked_valid_q && tracked_channel_q == 2'(c)
                       && tracked_pointer_q == read_pointer[c];
    assign tracked_next = tracked_valid_q && tracked_channel_q == 2'(c)
                       && tracked_pointer_q == read_pointer[c] + 7'd1;

    always_comb begin
      if (core_tick) begin
        // Crossing copy of the read pointer: one Gray bit and at most one entry
        // a cycle, except for the clear that a flush makes
        gray_step: assert (!(core_running && quiet_history_q[1])
          || ($countones(read_gray[c] ^ read_gray_q[c]) <= 1
              && crossing[c] - crossing_q[c] <= 7'd1
              && read_pointer[c] - crossing[c] <= 7'd2));

        // Deletion exactly as the decision table allows it
        delete_rule: assert (!core_live || pop_two[c] == (slot_channel[c] && delete_due));

        // Insertion only when empty, or below L between frames ahead of a good head
        insert_rule: assert (!(core_live && slot_channel[c])
          || (insert[c] == insert_due && pop_one[c] == (!delete_due && !insert_due)));

        // Occupancy is the synchronized write pointer minus the read pointer
        occupancy_tracks: assert (!core_settled || occupancy[c] == occupancy_reference);

        // A word seen by the read side reaches the prefetch within the refill time
        prefetch_ready: assert (!(core_settled && slot_channel[c] && refilled_words != 7'd0
                                  && refilled_words <= channel_size(core_mode))
          || head_valid[c]);

        // The read pointer moves only by the words sent or deleted, and every
        // word taken from the prefetch is the one written at that pointer. Its
        // parity fails exactly when the storage model upset it.
        pop_order: assert (!(core_live && core_live_q && !flushing_q)
          || (read_pointer[c] == read_pointer_q[c] + {5'd0, pop_two_q[c], pop_one_q[c]}
              && (!((pop_one[c] || pop_two[c]) && tracked_head)
                  || (head_idle[c] == tracked_idle_q && head_open[c] == tracked_open_q && head_bad[c] == tracked_upset))
              && (!(pop_two[c] && tracked_head) || tracked_idle_q)
              && (!(pop_two[c] && tracked_next)
                  || (next_idle[c] == tracked_idle_q && next_open[c] == tracked_open_q && next_bad[c] == tracked_upset))));

        // The prefetch never fetches a word that was not written
        fifo_bounds_read: assert (!(core_live && mac_live && !flushing && !mac_in_flush && grant[c])
          || (write_pointer[c] - fetch_pointer[c] != 7'd0
              && write_pointer[c] - fetch_pointer[c] <= channel_size(core_mode)));

        // Checks that the decision makes of itself, restated here because the
        // gated trigger of the originals does not survive the clock enables
        rtl_checks: assert (!(core_live && !flushing)
          || (occupancy[c] <= 7'd64 && (!slot_channel[c] || head_valid[c] || occupancy[c] < 7'd3)));

        // No slot finds its channel empty inside a frame
        no_underflow: assert (!(core_live && slot_channel[c] && in_frame[c]) || head_valid[c]);
      end

      if (mac_tick) begin
        // The write side never passes the read pointer
        fifo_bounds_write: assert (!(mac_live && core_live && !flushing && write_taken && write_channel == 2'(c))
          || write_pointer[c] - read_pointer[c] < channel_size(mac_mode));
      end
    end
  end

  // No word is dropped because its channel is full
  always_comb begin
    if (mac_tick) begin
      no_overflow: assert (!(mac_live && write_accepted) || !write_full);
    end
  end

  // Configured: resets only at the start, then one mode write ahead of any
  // traffic, and afterwards register writes to the watermarks only. Without
  // TRAFFIC_MODE the mode write may also be left out, and traffic then starts
  // in 1x100G once the flush of the resets is over.
  localparam logic [5:0] ADDR_MODE  = 6'h00;
  localparam logic [5:0] ADDR_WMARK = 6'h04;

  if (STIMULUS != 0) begin : g_configured
    logic       mode_written_q = 1'b0;
    logic [1:0] written_mode_q = 2'd0;
    logic       flush_seen_q = 1'b0;
    logic       skip_chosen_q = 1'b0;
    logic       skip_config_q = 1'b0;

    (* anyseq *) logic free_skip;
    logic       mode_request;
    logic       marks_request;
    logic       marks_in_force;
    logic       traffic_open;

    assign mode_request = reg_write && reg_addr == ADDR_MODE && reg_wdata[1:0] != 2'd3
                       && (STIMULUS == 1 || reg_wdata[1:0] == TRAFFIC_MODE);

    if (STIMULUS == 1) begin : g_marks_any
      assign marks_request  = !reg_write || reg_addr[5:2] == 4'd1;
      assign marks_in_force = 1'b1;
    end else begin : g_marks_given
      assign marks_request  = TRAFFIC_MARKS != '0 && reg_write && reg_addr == ADDR_WMARK
                           && reg_wdata == {10'd0, TRAFFIC_MARKS[17:12], 2'd0, TRAFFIC_MARKS[11:6], 2'd0, TRAFFIC_MARKS[5:0]};
      assign marks_in_force = TRAFFIC_MARKS == '0
                           || {critical_mark[0], high_mark[0], low_mark[0]} == TRAFFIC_MARKS;
    end

    always_ff @(posedge core_clk) begin
      if (!skip_chosen_q) begin
        skip_chosen_q <= 1'b1;
        skip_config_q <= STIMULUS == 1 && free_skip;
      end
      if (reg_valid && !mode_written_q) begin
        mode_written_q <= 1'b1;
        written_mode_q <= reg_wdata[1:0];
      end
      if ((mode_written_q || skip_config_q) && flushing) begin
        flush_seen_q <= 1'b1;
      end
    end

    assign traffic_open = flush_seen_q && !flushing && !mac_in_flush && marks_in_force
                       && core_mode == written_mode_q && mac_mode == written_mode_q;

    // Once open, traffic stays open, and until then every pointer and the
    // prefetch stay empty. A channel that the mode leaves out stays empty.
    logic       traffic_seen_q = 1'b0;
    logic [3:0] channel_empty;

    always_ff @(posedge core_clk) begin
      traffic_seen_q <= traffic_seen_q || traffic_open;
    end

    for (genvar c = 0; c < 4; c++) begin : g_empty
      always_comb begin
        lemma_config_unused: assert (channel_used(core_mode, 2'(c)) || channel_empty[c]);
        lemma_config_delta: assert (u_dut.u_decision.write_delta_q[c] == write_pointer_seen[c] - seen_history_q[0][c]);
        lemma_config_occupancy: assert (occupancy[c] == seen_history_q[0][c] - read_pointer[c]);
        lemma_config_flushed: assert (!mac_in_flush_q || (write_pointer[c] == 7'd0 && mac_read_pointer[c] == 7'd0));
      end

      assign channel_empty[c] = write_pointer[c] == 7'd0 && write_gray[c] == 7'd0
        && u_dut.u_write_gray_sync.meta_q[7*c+:7] == 7'd0 && u_dut.u_write_gray_sync.sync_q[7*c+:7] == 7'd0
        && write_pointer_seen[c] == 7'd0 && u_dut.u_decision.write_delta_q[c] == 7'd0
        && seen_history_q[0][c] == 7'd0 && seen_history_q[1][c] == 7'd0 && seen_history_q[2][c] == 7'd0
        && fetch_pointer[c] == 7'd0 && read_pointer[c] == 7'd0 && read_pointer_q[c] == 7'd0
        && crossing[c] == 7'd0 && crossing_q[c] == 7'd0 && occupancy[c] == 7'd0
        && read_gray[c] == 7'd0 && read_gray_q[c] == 7'd0
        && u_dut.u_read_gray_sync.meta_q[7*c+:7] == 7'd0 && u_dut.u_read_gray_sync.sync_q[7*c+:7] == 7'd0
        && mac_read_pointer[c] == 7'd0
        && u_dut.u_prefetch.allocated_q[c] == '0 && u_dut.u_prefetch.valid_q[c] == '0;
    end

    always_comb begin
      lemma_config_open: assert ((!traffic_seen_q || traffic_open) && (!traffic_open || steady)
        && (!flush_seen_q || mode_written_q || skip_config_q)
        && (!skip_config_q || (!mode_written_q && !u_dut.u_regs.request_valid_q))
        && !u_dut.u_regs.flush_write
        && (skip_chosen_q || (!skip_config_q && !flush_seen_q && !mode_written_q && !traffic_seen_q && !core_ready_q))
        && (!u_dut.u_regs.mode_write
            || (mode_written_q && !flush_seen_q && u_dut.u_regs.request_wdata_q[1:0] == written_mode_q)));
      lemma_config_empty: assert (traffic_seen_q
        || (&channel_empty && (traffic_open || !u_dut.u_write_side.input_valid_q) && !u_dut.u_write_side.ram_write_enable
            && !tracked_valid_q && !u_dut.u_prefetch.address_valid_q && !u_dut.u_prefetch.data_valid_q
            && pop_one_q == 4'd0 && pop_two_q == 4'd0));
    end

    always_comb begin
      if (core_tick) begin
        env_config_core_reset_once: assume (!core_ready_q || core_rst_n);
        env_config_register: assume (!reg_valid
          || (core_ready_q && mac_ready_q && !skip_config_q
              && (mode_written_q ? marks_request : mode_request)));
        env_config_slot_closed: assume (!slot_valid || traffic_open);
      end
      if (mac_tick) begin
        env_config_mac_reset_once: assume (!mac_ready_q || mac_rst_n);
        env_config_pcs_closed: assume (!pcs_valid || traffic_open);
      end
    end
  end

  // Traffic: one channel at its nominal rate with bounded drift
  if (STIMULUS == 2) begin : g_traffic
    always_comb begin
      if (core_tick) begin
        env_slot_channel: assume (!slot_valid || slot_index == 2'd0);
      end
      if (mac_tick) begin
        env_pcs_channel: assume (!pcs_valid || pcs_chan == 2'd0);
      end
    end

    // Legal framing: idle only between frames, data and terminate only inside,
    // and no frame both starts and ends in one word
    logic frame_open_q = 1'b0;
    logic frame_open_next;
    logic word_legal;
    logic word_idle;

    always_comb begin
      logic started;
      frame_open_next = frame_open_q;
      word_legal      = 1'b1;
      started         = 1'b0;
      for (int b = 0; b < 4; b++) begin
        case (pcs_kind[2*b+:2])
          IDLE:    word_legal = word_legal && !frame_open_next;
          DATA:    word_legal = word_legal && frame_open_next;
          START: begin
            word_legal      = word_legal && !frame_open_next;
            frame_open_next = 1'b1;
            started         = 1'b1;
          end
          default: begin
            word_legal      = word_legal && frame_open_next && !started;
            frame_open_next = 1'b0;
          end
        endcase
      end
      word_idle = pcs_kind == 8'h00;
    end

    always_ff @(posedge mac_clk) begin
      if (pcs_valid) begin
        frame_open_q <= frame_open_next;
      end
    end

    // Rate: words in minus slots stays in a band of JITTER words, shifted by
    // one word of drift at most per IDLES_PER_TOKEN all-idle words
    logic [3:0] arrival_count_q = 4'd0;
    logic [3:0] token_count_q   = 4'd0;
    logic [3:0] slot_count_q    = 4'd0;
    logic [1:0] idle_credit_q   = 2'(IDLES_PER_TOKEN);
    logic [3:0] band_low_q = 4'd0;
    logic [3:0] band_offset;

    // Take the low edge of the band from a free value at the first core edge
    (* anyseq *) logic [3:0] free_band_low;

    logic band_chosen_q = 1'b0;

    always_ff @(posedge mac_clk) begin
      if (pcs_valid) begin
        arrival_count_q <= arrival_count_q + 4'd1;
      end
      if (token_up || token_down) begin
        token_count_q <= token_up ? token_count_q + 4'd1 : token_count_q - 4'd1;
        idle_credit_q <= 2'd0;
      end else if (pcs_valid && word_idle && idle_credit_q != 2'(IDLES_PER_TOKEN)) begin
        idle_credit_q <= idle_credit_q + 2'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!band_chosen_q) begin
        band_low_q    <= free_band_low;
        band_chosen_q <= 1'b1;
      end
      if (slot_valid) begin
        slot_count_q <= slot_count_q + 4'd1;
      end
    end

    assign band_offset = arrival_count_q - token_count_q - slot_count_q - band_low_q;

    always_comb begin
      env_band: assume (band_offset <= 4'(JITTER));
      if (mac_tick) begin
        env_framing: assume (!pcs_valid || word_legal);
        env_tokens: assume (!(token_up || token_down)
          || (!(token_up && token_down) && idle_credit_q == 2'(IDLES_PER_TOKEN)));
      end
    end
  end

endmodule
