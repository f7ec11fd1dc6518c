// ===========================================================================
// imu_ingress.sv : two-entry buffer for the IMU stream
// ===========================================================================

module imu_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         imu_valid,
  output logic         imu_ready,
  input  logic [127:0] imu_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  logic         head_valid;
  logic         tail_valid;
  logic [127:0] head_data;
  logic [127:0] tail_data;
  logic         push;
  logic         pop;

  // Ready depends on state alone, so a beat offered while full waits a cycle
  // even when the head leaves in that cycle.
  assign imu_ready = !rst && !(head_valid && tail_valid);
  assign push      = imu_valid && imu_ready;
  assign pop       = head_valid && out_ready;
  assign out_valid = head_valid;
  assign out_data  = head_data;

  // -------------------------------------------------------------------------
  // Occupancy
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= push || tail_valid || (head_valid && !pop);
      tail_valid <= head_valid && !pop && (tail_valid || push);
    end
  end

  // -------------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (pop && tail_valid) begin
      head_data <= tail_data;
    end else if (push && (!head_valid || pop)) begin
      head_data <= imu_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push && head_valid && !pop) begin
      tail_data <= imu_data;
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  a_held_beat_stable : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    out_valid && !out_ready |=> out_valid && $stable(out_data));

endmodule
