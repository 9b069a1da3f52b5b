// Prefetch

module ccm_prefetch #(
  parameter int DEPTH = 3
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       mode,
  input  logic             flushing,
  input  logic [3:0][6:0]  write_pointer,

  input  logic [3:0]       pop_one,
  input  logic [3:0]       pop_two,
  input  logic [3:0]       backlog,

  output logic [3:0]       head_valid,
  output logic [3:0]       head_idle,
  output logic [3:0]       head_bad,
  output logic [3:0]       head_open,
  output logic [3:0]       next_valid,
  output logic [3:0]       next_idle,
  output logic [3:0]       next_bad,
  output logic [3:0]       next_open,
  output logic [3:0]       spare,
  output logic [3:0][11:0] head_flags,
  output logic [3:0][11:0] next_flags,
  output logic [287:0]     word,

  output logic             ram_read_enable,
  output logic [5:0]       ram_read_address,
  input  logic [305:0]     ram_read_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int ALL_IDLE   = 292;
  localparam int OPEN       = 296;
  localparam int BAD        = 297;
  localparam int WIDTH      = 302;

  typedef logic [INDEX_BITS-1:0] index_t;

  function automatic index_t step(input index_t index, input int amount);
    index_t result;
    result = index;
    for (int i = 0; i < amount; i++) begin
      result = int'(result) == DEPTH - 1 ? '0 : result + 1'b1;
    end
    return result;
  endfunction

  function automatic logic terminate_block(input logic [7:0] control, input logic [63:0] data);
    logic found;
    found = 1'b0;
    for (int k = 0; k < 8; k++) begin
      found = found | (control[k] && data[8*k+:8] == 8'hFD);
    end
    return found;
  endfunction

  // Channel state
  logic [DEPTH-1:0] allocated_q [4];
  logic [DEPTH-1:0] valid_q [4];
  index_t           head_q [4];
  index_t           tail_q [4];
  logic [6:0]       fetch_q [4];
  logic [WIDTH-1:0] entries [4][DEPTH];

  // Choose the channel to refill. A channel holding at most one entry goes first,
  // and among those one with three words or more, because its next slot can come
  // two cycles after its last and must find a head. Ties go round robin.
  logic [3:0] need;
  logic [3:0] urgent;
  logic [3:0] starving;
  logic [3:0] grant;
  logic [1:0] grant_channel;
  logic       granted;
  logic [1:0] turn_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      int held;
      held = 0;
      for (int i = 0; i < DEPTH; i++) begin
        held += int'(allocated_q[c][i]);
      end
      need[c]     = !flushing && !allocated_q[c][tail_q[c]] && fetch_q[c] != write_pointer[c];
      urgent[c]   = need[c] && held <= 1;
      starving[c] = urgent[c] && backlog[c];
      spare[c]    = held >= 3;
    end
    grant         = 4'd0;
    grant_channel = 2'd0;
    granted       = 1'b0;

    // Keep the index unsigned so that it wraps. A size cast of a signed sum stays
    // signed, and channels 2 and 3 would then be read out of range as X.
    for (int offset = 0; offset < 4; offset++) begin
      if (!granted && starving[turn_q + 2'(offset)]) begin
        granted       = 1'b1;
        grant_channel = turn_q + 2'(offset);
      end
    end
    for (int offset = 0; offset < 4; offset++) begin
      if (!granted && urgent[turn_q + 2'(offset)]) begin
        granted       = 1'b1;
        grant_channel = turn_q + 2'(offset);
      end
    end
    for (int offset = 0; offset < 4; offset++) begin
      if (!granted && need[turn_q + 2'(offset)]) begin
        granted       = 1'b1;
        grant_channel = turn_q + 2'(offset);
      end
    end
    grant[grant_channel] = granted;
  end

  // Address of the word to fetch
  logic [5:0] grant_pointer;
  logic [5:0] grant_address;

  assign grant_pointer = fetch_q[grant_channel][5:0];

  always_comb begin
    case (mode)
      2'd1:    grant_address = {grant_channel[0], grant_pointer[4:0]};
      2'd2:    grant_address = {grant_channel, grant_pointer[3:0]};
      default: grant_address = grant_pointer[5:0];
    endcase
  end

  // Read pipeline: address register, SRAM access, capture
  logic       address_valid_q;
  logic [1:0] address_channel_q;
  index_t     address_index_q;
  logic       data_valid_q;
  logic [1:0] data_channel_q;
  index_t     data_index_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n || flushing) begin
      address_valid_q <= 1'b0;
      data_valid_q    <= 1'b0;
      ram_read_enable <= 1'b0;
      turn_q          <= 2'd0;
    end else begin
      address_valid_q <= granted;
      data_valid_q    <= address_valid_q;
      ram_read_enable <= granted;
      if (granted) begin
        turn_q <= grant_channel + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    ram_read_address  <= grant_address;
    address_channel_q <= grant_channel;
    address_index_q   <= tail_q[grant_channel];
    data_channel_q    <= address_channel_q;
    data_index_q      <= address_index_q;
  end

  // Check parity and find terminate blocks as the word enters
  logic [WIDTH-1:0] arriving;
  logic [8:0]       parity_error;
  logic [3:0]       terminate;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      parity_error[i] = ^ram_read_data[32*i+:32] ^ ram_read_data[256+41+i];
    end
    parity_error[8] = ^ram_read_data[296:256] ^ ram_read_data[256+49];
    for (int b = 0; b < 4; b++) begin
      terminate[b] = terminate_block(ram_read_data[256+8*b+:8], ram_read_data[64*b+:64]);
    end
    arriving = {terminate, |parity_error, ram_read_data[296:0]};
  end

  // Entries
  for (genvar c = 0; c < 4; c++) begin : g_channel
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic             entry_clk;
      logic             capture;
      logic [WIDTH-1:0] entry_q;

      assign capture = data_valid_q && data_channel_q == 2'(c) && int'(data_index_q) == i;

      ccm_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (capture),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clk_gated (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= arriving;
      end

      assign entries[c][i] = entry_q;
    end
  end

  // Head and next entry of each channel
  index_t next_index [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      next_index[c] = step(head_q[c], 1);
      head_valid[c] = valid_q[c][head_q[c]];
      next_valid[c] = valid_q[c][next_index[c]];
      head_idle[c]  = entries[c][head_q[c]][ALL_IDLE];
      next_idle[c]  = entries[c][next_index[c]][ALL_IDLE];
      head_bad[c]   = entries[c][head_q[c]][BAD];
      next_bad[c]   = entries[c][next_index[c]][BAD];
      head_open[c]  = entries[c][head_q[c]][OPEN];
      next_open[c]  = entries[c][next_index[c]][OPEN];
      // Flags that the aligner needs: terminate, bad, start lane, start, idle blocks
      head_flags[c] = {entries[c][head_q[c]][301:297], entries[c][head_q[c]][295:293], entries[c][head_q[c]][291:288]};
      next_flags[c] = {entries[c][next_index[c]][301:297], entries[c][next_index[c]][295:293], entries[c][next_index[c]][291:288]};
    end
  end

  // Read the entry that the decision sends (C2)
  logic [DEPTH-1:0] select_q [4];

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (!rst_n) begin
          select_q[c][i] <= 1'b0;
        end else begin
          select_q[c][i] <= (pop_one[c] && int'(head_q[c]) == i) || (pop_two[c] && int'(next_index[c]) == i);
        end
      end
    end
  end

  always_comb begin
    word = '0;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < DEPTH; i++) begin
        word = word | ({288{select_q[c][i]}} & entries[c][i][287:0]);
      end
    end
  end

  // Allocate on a grant, fill on arrival, free on a pop
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n || flushing) begin
        allocated_q[c] <= '0;
        valid_q[c]     <= '0;
        head_q[c]      <= '0;
        tail_q[c]      <= '0;
        fetch_q[c]     <= 7'd0;
      end else begin
        if (grant[c]) begin
          allocated_q[c][tail_q[c]] <= 1'b1;
          tail_q[c]  <= step(tail_q[c], 1);
          fetch_q[c] <= fetch_q[c] + 7'd1;
        end
        if (data_valid_q && data_channel_q == 2'(c)) begin
          valid_q[c][data_index_q] <= 1'b1;
        end
        if (pop_one[c] || pop_two[c]) begin
          allocated_q[c][head_q[c]] <= 1'b0;
          valid_q[c][head_q[c]]     <= 1'b0;
        end
        if (pop_two[c]) begin
          allocated_q[c][next_index[c]] <= 1'b0;
          valid_q[c][next_index[c]]     <= 1'b0;
        end
        if (pop_one[c]) begin
          head_q[c] <= next_index[c];
        end
        if (pop_two[c]) begin
          head_q[c] <= step(head_q[c], 2);
        end
      end
    end
  end

endmodule
