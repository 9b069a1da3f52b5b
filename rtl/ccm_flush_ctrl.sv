// Flush control, core side

module ccm_flush_ctrl (
  input  logic core_clk,
  input  logic rst_n,
  input  logic flush_start,
  input  logic flush_ack,
  input  logic mac_flush_request,
  output logic flush_request,
  output logic flushing,
  output logic load,
  output logic busy,
  output logic overflow_mask
);

  logic       request_q;
  logic       drop_q;
  logic       drop_delay_q;
  logic       pending_q;
  logic       flushing_q;
  logic       idle;
  logic       restart;
  logic       request_next;
  logic       drop_next;
  logic [2:0] settle_q;
  logic       acknowledged;

  // Ignore the acknowledge for seven cycles after reset, because its
  // synchronizer is not reset and can still hold a value from before.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      settle_q <= 3'd0;
    end else if (settle_q != 3'd7) begin
      settle_q <= settle_q + 3'd1;
    end
  end

  assign acknowledged = settle_q == 3'd7 && flush_ack;

  assign idle = !request_q && !drop_q;

  // Start from idle, or chain a flush that was asked for during this one. A mac
  // reset in the drop phase raises its request before it drops the acknowledge,
  // so the request is seen no later than the falling acknowledge and chains here.
  assign restart = (idle && (pending_q || flush_start || mac_flush_request))
                || (drop_q && !flush_ack && (pending_q || flush_start || mac_flush_request));

  assign request_next = restart || (request_q && !acknowledged);
  assign drop_next    = (request_q && acknowledged) || (drop_q && flush_ack);

  // The request register resets to 1, so a core reset starts a flush.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_q  <= 1'b1;
      drop_q     <= 1'b0;
      pending_q  <= 1'b0;
      flushing_q <= 1'b1;
    end else begin
      request_q  <= request_next;
      drop_q     <= drop_next;
      pending_q  <= (pending_q || flush_start) && !restart;
      flushing_q <= request_next || drop_next;
    end
  end

  // Hide the overflow toggles that the write side clears as it drops the
  // acknowledge. The clear can be seen a cycle after the acknowledge, and drops
  // from before the flush are all seen by the cycle that the drop phase starts.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drop_delay_q <= 1'b0;
    end else begin
      drop_delay_q <= drop_q;
    end
  end

  assign flush_request = request_q;
  assign flushing      = flushing_q;
  assign load          = request_q && acknowledged;
  assign busy          = flushing_q || pending_q;
  assign overflow_mask = drop_delay_q;

endmodule
