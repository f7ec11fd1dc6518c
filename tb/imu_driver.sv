// ===========================================================================
// imu_driver.sv : IMU stream source with set spacing
// ===========================================================================

`timescale 1ns / 1ps

module imu_driver #(
  parameter int ENTRIES = 1024
) (
  input  logic         clk,
  input  logic         reset_quiet,
  output logic         imu_valid,
  input  logic         imu_ready,
  output logic [127:0] imu_data
);

  // Beats with the roll that each leaves in ROLL, bits 159:128
  logic [159:0] beats [ENTRIES];
  int count = 0;
  int next = 1;              // next beat to present, from one
  int limit = 0;             // beats up to this one are sent
  int accepted = 0;
  int spacing = 64;          // mean cycles from beat to beat
  int jitter = 0;            // spacing varies by up to this many cycles
  int wait_cycles = 0;
  int errors = 0;

  initial begin
    imu_valid = 1'b0;
    imu_data = '0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0d ns imu: %s", $time, message);
  endfunction

  function automatic void load(input string file);
    beats[0] = '0;
    $readmemh(file, beats);
    count = int'(beats[0]);
    next = 1;
    limit = 0;
    accepted = 0;
  endfunction

  // Sends the loaded beats up to and including number last (from one)
  function automatic void send_through(input int last);
    limit = last > count ? count : last;
  endfunction

  function automatic logic [19:0] roll_after(input int beat);
    return beats[beat][147:128];
  endfunction

  function automatic bit all_sent();
    return accepted >= limit;
  endfunction

  always @(posedge clk) begin
    if (reset_quiet && imu_ready !== 1'b0)
      fail("imu_ready not low in reset");

    if (imu_valid && imu_ready === 1'b1) begin
      accepted++;
      next++;
      imu_valid <= 1'b0;
      wait_cycles = spacing - 1 + (jitter > 0 ? int'($urandom_range(2 * jitter)) - jitter : 0);
    end else if (!imu_valid) begin
      if (wait_cycles > 0)
        wait_cycles--;
      else if (next <= limit) begin
        imu_valid <= 1'b1;
        imu_data <= beats[next][127:0];
      end
    end
  end

endmodule
