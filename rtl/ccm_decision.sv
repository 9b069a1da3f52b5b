// Slot decision

module ccm_decision (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic [1:0]        mode,
  input  logic              flushing,

  input  logic              slot_valid,
  input  logic [1:0]        slot_index,

  input  logic [3:0][5:0]   low_mark,
  input  logic [3:0][5:0]   high_mark,
  input  logic [3:0][5:0]   critical_mark,

  input  logic [3:0][6:0]   write_gray,
  output logic [3:0][6:0]   write_pointer,
  output logic [3:0][6:0]   read_gray,

  input  logic [3:0]        head_valid,
  input  logic [3:0]        head_idle,
  input  logic [3:0]        head_bad,
  input  logic [3:0]        head_open,
  input  logic [3:0]        next_valid,
  input  logic [3:0]        next_idle,
  input  logic [3:0]        next_bad,
  input  logic [3:0]        next_open,
  input  logic [3:0]        spare,
  input  logic [3:0][11:0]  head_flags,
  input  logic [3:0][11:0]  next_flags,
  output logic [3:0]        slot_channel,
  output logic [3:0]        pop_one,
  output logic [3:0]        pop_two,
  output logic [3:0]        backlog,

  output logic              word_valid,
  output logic [1:0]        word_channel,
  output logic              word_inserted,
  output logic [11:0]       word_flags,

  output logic [3:0]        sent,
  output logic [3:0]        deleted,
  output logic [3:0]        inserted,
  output logic [3:0]        underflow,
  output logic [3:0]        parity_error
);

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Register the slot at the pins (C1)
  logic       slot_valid_q;
  logic [1:0] slot_index_q;
  logic [1:0] channel;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_valid_q <= 1'b0;
    end else begin
      slot_valid_q <= slot_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_index_q <= slot_index;
  end

  always_comb begin
    case (mode)
      2'd1:    channel = {1'b0, slot_index_q[0]};
      2'd2:    channel = slot_index_q;
      default: channel = 2'd0;
    endcase
    for (int c = 0; c < 4; c++) begin
      slot_channel[c] = slot_valid_q && !flushing && channel == 2'(c);
    end
  end

  // Write pointers in core_clk
  logic [6:0] write_delta_q [4];

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      write_pointer[c] <= gray_to_binary(write_gray[c]);
      write_delta_q[c] <= gray_to_binary(write_gray[c]) - write_pointer[c];
    end
  end

  // Decide for every channel, then act on the slot's one. A deletion takes two
  // entries, so it waits until the prefetch holds a third for the channel's next
  // slot, which can come two cycles later while both refills are in flight.
  logic [6:0]      occupancy_q [4];
  logic [3:0]      in_frame_q;
  logic [3:0]      delete;
  logic [3:0]      insert;
  logic [3:0]      send;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic above_critical;
      logic above_high;
      logic below_low;
      above_critical = occupancy_q[c] > {1'b0, critical_mark[c]};
      above_high     = occupancy_q[c] > {1'b0, high_mark[c]};
      below_low      = occupancy_q[c] < {1'b0, low_mark[c]};
      delete[c] = head_valid[c] && head_idle[c] && !head_bad[c] && next_valid[c] && spare[c]
               && (above_critical || (above_high && next_idle[c] && !next_bad[c]));
      insert[c] = !delete[c] && (!head_valid[c] || (below_low && !in_frame_q[c] && !head_bad[c]));
      send[c]   = !delete[c] && !insert[c];
      pop_one[c] = slot_channel[c] && send[c];
      pop_two[c] = slot_channel[c] && delete[c];
      backlog[c] = occupancy_q[c] >= 7'd3;
    end
  end

  // Pointers and occupancy
  logic [6:0]      read_pointer_q [4];
  logic [6:0]      crossing_q [4];

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n || flushing) begin
        occupancy_q[c]    <= 7'd0;
        read_pointer_q[c] <= 7'd0;
        crossing_q[c]     <= 7'd0;
        in_frame_q[c]     <= 1'b0;
      end else begin
        occupancy_q[c]    <= occupancy_q[c] + write_delta_q[c] - {5'd0, pop_two[c], pop_one[c]};
        read_pointer_q[c] <= read_pointer_q[c] + {5'd0, pop_two[c], pop_one[c]};
        if (crossing_q[c] != read_pointer_q[c]) begin
          crossing_q[c] <= crossing_q[c] + 7'd1;
        end
        if (pop_one[c]) begin
          in_frame_q[c] <= head_open[c];
        end
        if (pop_two[c]) begin
          in_frame_q[c] <= next_open[c];
        end
      end
      read_gray[c] <= crossing_q[c] ^ (crossing_q[c] >> 1);
    end
  end

  // Check that the prefetch keeps up and the occupancy stays in range
  // The checks wait for a reset to have acted: from a random start, rst_n can
  // read high before any reset edge while the counters hold any value.
  // The flag has no other load, so synthesis removes it with the assertions.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (reset_seen && rst_n && !flushing) begin
        assert (occupancy_q[c] <= 7'd64);
        if (slot_channel[c]) begin
          assert (head_valid[c] || occupancy_q[c] < 7'd3);
        end
      end
    end
  end

  // Pass the choice to C2, where the prefetch entry is read. A popped entry is
  // not refilled before C4, so it still holds the word.
  logic [11:0] chosen_flags;

  always_comb begin
    chosen_flags = 12'h00F;
    for (int c = 0; c < 4; c++) begin
      if (pop_one[c]) begin
        chosen_flags = head_flags[c];
      end
      if (pop_two[c]) begin
        chosen_flags = next_flags[c];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    word_channel  <= channel;
    word_inserted <= |(slot_channel & insert);
    word_flags    <= chosen_flags;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      sent         <= 4'd0;
      deleted      <= 4'd0;
      inserted     <= 4'd0;
      underflow    <= 4'd0;
      parity_error <= 4'd0;
    end else begin
      word_valid   <= |slot_channel;
      sent         <= pop_one | pop_two;
      deleted      <= pop_two;
      inserted     <= slot_channel & insert;
      underflow    <= slot_channel & ~head_valid & in_frame_q;
      parity_error <= (pop_one & head_bad) | (pop_two & next_bad);
    end
  end

endmodule
