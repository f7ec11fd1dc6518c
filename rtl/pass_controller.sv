// ===========================================================================
// pass_controller.sv : pass, sweep and abort sequencing
// ===========================================================================

module pass_controller (
  input  logic clk,
  input  logic rst,
  input  logic start_cmd,
  input  logic abort_cmd,
  output logic start_accept,
  output logic sweep_start,
  input  logic sweep_done,
  output logic pass_start,
  input  logic pass_done,
  input  logic prefetch_idle,
  input  logic packer_idle,
  input  logic roll_query_open,
  output logic busy,
  output logic sweeping,
  output logic aborting,
  output logic pass_done_pulse,
  output logic abort_done_pulse,
  output logic front_clk_en,
  output logic cache_clk_en,
  output logic packer_clk_en
);

  // -------------------------------------------------------------------------
  // Requests and completions
  // -------------------------------------------------------------------------

  logic reset_sweep_due;
  logic start_now;
  logic abort_now;
  logic pass_complete;
  logic abort_complete;

  // A pass that completes in the cycle an ABORT arrives ends as done, and the
  // ABORT is ignored because BUSY is already falling. An ABORT in the cycle of
  // sweep_done stops pass_start, so no unit sees both at once.
  assign start_now      = start_cmd & ~busy & ~sweeping & ~aborting & ~reset_sweep_due;
  assign abort_now      = abort_cmd & busy & ~aborting & ~pass_done;
  assign pass_complete  = pass_done & busy & ~aborting;
  assign abort_complete = aborting & prefetch_idle & packer_idle;

  assign pass_done_pulse  = pass_complete;
  assign abort_done_pulse = abort_complete;

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_sweep_due <= 1'b1;
      start_accept    <= 1'b0;
      sweep_start     <= 1'b0;
      pass_start      <= 1'b0;
      busy            <= 1'b0;
      sweeping        <= 1'b0;
      aborting        <= 1'b0;
    end else begin
      reset_sweep_due <= 1'b0;
      start_accept    <= start_now;
      sweep_start     <= start_now | reset_sweep_due;
      pass_start      <= sweep_done & busy & ~aborting & ~abort_now;

      if (start_now || reset_sweep_due) begin
        sweeping <= 1'b1;
      end else if (sweep_done) begin
        sweeping <= 1'b0;
      end

      if (start_now) begin
        busy <= 1'b1;
      end else if (pass_complete || abort_complete) begin
        busy <= 1'b0;
      end

      if (abort_now) begin
        aborting <= 1'b1;
      end else if (abort_complete) begin
        aborting <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Root clock gates
  // -------------------------------------------------------------------------

  // Open during reset so that every gated flop sees the synchronous reset.
  assign front_clk_en  = rst | busy | sweeping | aborting | roll_query_open;
  assign cache_clk_en  = rst | busy | sweeping | aborting;
  assign packer_clk_en = rst | busy | sweeping | aborting;

  gates_open_in_reset : assert property (@(posedge clk) rst |-> front_clk_en && cache_clk_en && packer_clk_en);

  // The gated units sample these pulses, so their gates must be open in the same cycle.
  gates_open_for_sweep : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    sweep_start |-> front_clk_en && cache_clk_en && packer_clk_en);
  gates_open_for_pass : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pass_start |-> busy && front_clk_en && cache_clk_en && packer_clk_en);

endmodule
