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
  logic       first_q;
  logic       pending_q;
  logic       flushing_q;
  logic       idle;
  logic       restart;
  logic       request_next;
  logic       drop_next;
  logic [3:0] settle_q;
  logic       acknowledged;

  // Ignore the acknowledge for twelve cycles after reset, because its
  // synchronizer is not reset and can still hold a value from before. With
  // both resets asserted together at their minimum length, the write side's
  // acknowledge is defined from its second reset edge, at most five mac edges
  // (12.8 ns) after the pins fall, and its synchronizer passes it within three
  // core cycles (15.6 ns). This side leaves reset no earlier than 5.6 ns after
  // the pins fall and takes the acknowledge twelve cycles later (16.9 ns).
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      settle_q <= 4'd0;
    end else if (settle_q != 4'd12) begin
      settle_q <= settle_q + 4'd1;
    end
  end

  assign acknowledged = settle_q == 4'd12 && flush_ack;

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
  // Until the first flush after reset has ended, the write side has not been
  // cleared since this side's pointers were: its toggles come from its state at
  // power-up or from pointers that this side no longer holds, so none is a drop.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drop_delay_q <= 1'b0;
      first_q      <= 1'b1;
    end else begin
      drop_delay_q <= drop_q;
      first_q      <= first_q && flushing_q;
    end
  end

  assign flush_request = request_q;
  assign flushing      = flushing_q;
  assign load          = request_q && acknowledged;
  assign busy          = flushing_q || pending_q;
  assign overflow_mask = drop_delay_q || first_q;

endmodule
