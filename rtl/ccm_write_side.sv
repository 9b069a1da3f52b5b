// FIFO write side

module ccm_write_side (
  input  logic            mac_clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [255:0]    pcs_data,
  input  logic [31:0]     pcs_ctrl,
  input  logic [1:0]      pcs_chan,
  input  logic            pcs_valid,

  input  logic            flush_request,
  input  logic [1:0]      core_mode,
  output logic            flush_ack,
  output logic            mac_flush_request,

  input  logic [3:0][6:0] read_gray,
  output logic [3:0][6:0] write_gray,
  output logic [3:0]      overflow_toggle,

  output logic            ram_write_enable,
  output logic [5:0]      ram_write_address,
  output logic [305:0]    ram_write_data
);

  localparam logic [71:0] IDLE_BLOCK = {8'hFF, {8{8'h07}}};

  // Block kinds
  function automatic logic idle_block(input logic [71:0] block);
    return block == IDLE_BLOCK;
  endfunction

  function automatic logic start_block(input logic control, input logic [7:0] first_byte);
    return control && first_byte == 8'hFB;
  endfunction

  function automatic logic terminate_block(input logic [71:0] block);
    logic found;
    found = 1'b0;
    for (int k = 0; k < 8; k++) begin
      found = found | (block[64+k] && block[8*k+:8] == 8'hFD);
    end
    return found;
  endfunction

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Input register
  logic         input_clk;
  logic         input_valid_q;
  logic [255:0] input_data_q;
  logic [31:0]  input_ctrl_q;
  logic [1:0]   input_chan_q;

  ccm_clock_gate u_input_gate (
    .clk       (mac_clk),
    .enable    (pcs_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clk_gated (input_clk)
  );

  always_ff @(posedge mac_clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= pcs_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_data_q <= pcs_data;
    input_ctrl_q <= pcs_ctrl;
    input_chan_q <= pcs_chan;
  end

  // Flush handshake, mac side. A reset raises the request to the core side and
  // holds the flush until that side has run a whole handshake.
  logic       ack_q;
  logic       ack_out_q;
  logic       mac_request_q;
  logic       in_flush;
  logic [1:0] mode_q;
  logic       ack_rise;
  logic       ack_fall;

  assign ack_rise = !ack_q && flush_request;
  assign ack_fall = ack_q && !flush_request;
  assign in_flush = mac_request_q || ack_q;

  // A reset drops the acknowledge to the core side one edge after it raises the
  // request. The two cross in separate synchronizers, and the core side must see
  // the request no later than the falling acknowledge to stay in the flush.
  always_ff @(posedge mac_clk) begin
    if (!rst_n) begin
      ack_q         <= 1'b0;
      ack_out_q     <= ack_q;
      mac_request_q <= 1'b1;
      mode_q        <= 2'd0;
    end else begin
      if (ack_rise) begin
        ack_q         <= 1'b1;
        ack_out_q     <= 1'b1;
        mac_request_q <= 1'b0;
      end
      if (ack_fall) begin
        ack_q     <= 1'b0;
        ack_out_q <= 1'b0;
        mode_q    <= core_mode;
      end
    end
  end

  assign flush_ack         = ack_out_q;
  assign mac_flush_request = mac_request_q;

  // Channel of the word
  logic [1:0] channel;

  always_comb begin
    case (mode_q)
      2'd1:    channel = {1'b0, input_chan_q[0]};
      2'd2:    channel = input_chan_q;
      default: channel = 2'd0;
    endcase
  end

  // Classify the blocks
  logic [71:0]      blocks [4];
  logic [3:0]       idle_raw;
  logic [3:0]       start_raw;
  logic [3:0]       terminate_raw;
  logic             start_present;
  logic [1:0]       start_lane;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      blocks[b]        = {input_ctrl_q[8*b+:8], input_data_q[64*b+:64]};
      idle_raw[b]      = idle_block(blocks[b]);
      start_raw[b]     = start_block(blocks[b][64], blocks[b][7:0]);
      terminate_raw[b] = terminate_block(blocks[b]);
    end
    start_present = |start_raw;
    start_lane    = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (start_raw[b]) begin
        start_lane = 2'(b);
      end
    end
  end

  // Drop a channel's words after a flush until an all-idle word or a start
  logic [3:0] synced_q;
  logic [3:0] frame_open_q;
  logic       synced;
  logic       sync_word;
  logic [3:0] fill_idle;

  assign synced    = synced_q[channel];
  assign sync_word = &idle_raw || start_present;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fill_idle[b] = !synced && start_present && 2'(b) < start_lane;
    end
  end

  // Build the stored word
  logic [71:0]      word_blocks [4];
  logic [255:0]     word_data;
  logic [31:0]      word_ctrl;
  logic [3:0]       word_idle;
  logic [3:0]       word_terminate;
  logic             word_all_idle;
  logic             terminate_after_start;
  logic             word_open;
  logic [7:0]       data_parity;
  logic [40:0]      side_flags;
  logic [49:0]      side_word;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      word_blocks[b]      = fill_idle[b] ? IDLE_BLOCK : blocks[b];
      word_data[64*b+:64] = word_blocks[b][63:0];
      word_ctrl[8*b+:8]   = word_blocks[b][71:64];
      word_idle[b]        = idle_raw[b] || fill_idle[b];
      word_terminate[b]   = terminate_raw[b] && !fill_idle[b];
    end
    word_all_idle = &word_idle;
    terminate_after_start = 1'b0;
    for (int b = 1; b < 4; b++) begin
      terminate_after_start = terminate_after_start || (word_terminate[b] && 2'(b) > start_lane);
    end
    if (start_present) begin
      word_open = !terminate_after_start;
    end else begin
      word_open = frame_open_q[channel] && !(|word_terminate);
    end
    for (int i = 0; i < 8; i++) begin
      data_parity[i] = ^word_data[32*i+:32];
    end
    side_flags = {word_open, start_lane, start_present, word_all_idle, word_idle, word_ctrl};
    side_word  = {^side_flags, data_parity, side_flags};
  end

  // Check for room
  logic [6:0]      write_pointer_q [4];
  logic [6:0]      read_pointer_q [4];
  logic [6:0]      occupancy;
  logic            full;
  logic            accepted;
  logic            write;
  logic            overflow;
  logic [5:0]      address;

  assign occupancy = write_pointer_q[channel] - read_pointer_q[channel];

  always_comb begin
    case (mode_q)
      2'd1: begin
        full    = occupancy >= 7'd32;
        address = {channel[0], write_pointer_q[channel][4:0]};
      end
      2'd2: begin
        full    = occupancy >= 7'd16;
        address = {channel, write_pointer_q[channel][3:0]};
      end
      default: begin
        full    = occupancy >= 7'd64;
        address = write_pointer_q[channel][5:0];
      end
    endcase
  end

  assign accepted = input_valid_q && !in_flush && (synced || sync_word);
  assign write    = accepted && !full;
  assign overflow = accepted && full;

  // Per-channel state
  always_ff @(posedge mac_clk) begin
    for (int c = 0; c < 4; c++) begin
      read_pointer_q[c] <= gray_to_binary(read_gray[c]);
      write_gray[c]     <= write_pointer_q[c] ^ (write_pointer_q[c] >> 1);
      if (ack_fall) begin
        overflow_toggle[c] <= 1'b0;
      end
      if (ack_q) begin
        write_pointer_q[c] <= 7'd0;
      end else if (channel == 2'(c)) begin
        if (write) begin
          write_pointer_q[c] <= write_pointer_q[c] + 7'd1;
        end
        if (overflow) begin
          overflow_toggle[c] <= !overflow_toggle[c];
        end
      end
      if (in_flush) begin
        synced_q[c]     <= 1'b0;
        frame_open_q[c] <= 1'b0;
      end else if (channel == 2'(c) && accepted) begin
        synced_q[c]     <= 1'b1;
        frame_open_q[c] <= word_open;
      end
    end
  end

  // SRAM write registers
  logic ram_clk;

  ccm_clock_gate u_ram_gate (
    .clk       (mac_clk),
    .enable    (write),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clk_gated (ram_clk)
  );

  always_ff @(posedge mac_clk) begin
    if (!rst_n) begin
      ram_write_enable <= 1'b0;
    end else begin
      ram_write_enable <= write;
    end
  end

  always_ff @(posedge ram_clk) begin
    ram_write_address <= address;
    ram_write_data    <= {side_word, word_data};
  end

endmodule
