// Channel counters

module ccm_counters (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        overflow_mask,

  input  logic [3:0]  sent,
  input  logic [3:0]  deleted,
  input  logic [3:0]  inserted,
  input  logic [3:0]  underflow,
  input  logic [3:0]  parity_error,
  input  logic [3:0]  unaligned,
  input  logic [3:0]  overflow_toggle,

  input  logic        clear,
  input  logic [4:0]  index,
  output logic [31:0] value
);

  localparam int KINDS = 7;

  // Detect overflow events
  logic [3:0] toggle_q;
  logic [3:0] overflow;

  always_ff @(posedge core_clk) begin
    toggle_q <= overflow_toggle;
  end

  // The write side clears its toggles as a flush ends, so those edges are not events
  assign overflow = (overflow_toggle ^ toggle_q) & {4{!overflow_mask}};

  // Count events
  logic [KINDS-1:0] count_event [4];
  logic [KINDS-1:0] clear_select [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      count_event[c] = {unaligned[c], parity_error[c], underflow[c], overflow[c],
                        inserted[c], deleted[c], sent[c]};
      for (int k = 0; k < KINDS; k++) begin
        clear_select[c][k] = clear && index == {2'(c), 3'(k)};
      end
    end
  end

  logic [31:0] count_q [4][KINDS];

  for (genvar c = 0; c < 4; c++) begin : g_channel
    for (genvar k = 0; k < KINDS; k++) begin : g_kind
      logic counter_clk;

      ccm_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (count_event[c][k] || clear_select[c][k]),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clk_gated (counter_clk)
      );

      logic [31:0] counter_q;

      // A clear wins over a count in the same cycle
      always_ff @(posedge counter_clk) begin
        if (!rst_n || clear_select[c][k]) begin
          counter_q <= 32'd0;
        end else begin
          counter_q <= counter_q + 32'd1;
        end
      end

      assign count_q[c][k] = counter_q;
    end
  end

  // Read one counter
  always_comb begin
    value = 32'd0;
    if (index[2:0] != 3'd7) begin
      value = count_q[index[4:3]][index[2:0]];
    end
  end

endmodule
