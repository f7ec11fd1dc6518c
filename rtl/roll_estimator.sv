// ===========================================================================
// roll_estimator.sv : complementary filter, roll history and query
// ===========================================================================

module roll_estimator (
  input  logic         clk,
  input  logic         rst,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         restart,
  input  logic [15:0]  cfg_alpha,
  input  logic [15:0]  cfg_gyro_k,
  input  logic [15:0]  cfg_rate_k,
  input  logic [3:0]   cfg_hist_decimation,
  input  logic         query_valid,
  output logic         query_ready,
  input  logic [31:0]  query_time,
  output logic         answer_valid,
  output logic [19:0]  answer_roll,
  output logic [19:0]  roll_current
);

  // -------------------------------------------------------------------------
  // Micro-operations
  // -------------------------------------------------------------------------

  // Every product passes through operand, product and accumulator registers
  // and is retired into its destination three cycles after issue. Wide
  // products take two passes of a 25 x 17 multiplier, low part first.
  typedef enum logic [3:0] {
    A_DT,
    A_SCALE_LOW,
    A_SCALE_HIGH,
    A_GRAVITY_X,
    A_GRAVITY_Y,
    A_GRAVITY_Z,
    A_ACCEL_X,
    A_ACCEL_Y,
    A_ACCEL_Z,
    A_PROPAGATED_X,
    A_PROPAGATED_Y,
    A_PROPAGATED_Z,
    A_GYRO_Z,
    A_QUERY_DT
  } a_select_t;

  typedef enum logic [3:0] {
    B_GYRO_K,
    B_GYRO_X,
    B_GYRO_Y,
    B_GYRO_Z,
    B_DELTA_X_LOW,
    B_DELTA_X_HIGH,
    B_DELTA_Y_LOW,
    B_DELTA_Y_HIGH,
    B_DELTA_Z_LOW,
    B_DELTA_Z_HIGH,
    B_ALPHA,
    B_RATE_K,
    B_RATE_HIGH,
    B_RATE_LOW
  } b_select_t;

  typedef enum logic [1:0] {
    SHIFT_0,
    SHIFT_12,
    SHIFT_16
  } shift_t;

  typedef enum logic [3:0] {
    TO_NONE,
    TO_SCALE,
    TO_DELTA_X,
    TO_DELTA_Y,
    TO_DELTA_Z,
    TO_PROPAGATED_X,
    TO_PROPAGATED_Y,
    TO_PROPAGATED_Z,
    TO_GRAVITY_X,
    TO_GRAVITY_Y,
    TO_GRAVITY_Z,
    TO_ANSWER
  } destination_t;

  typedef struct packed {
    a_select_t    a;
    b_select_t    b;
    logic         first;
    logic         negate;
    shift_t       shift;
    destination_t destination;
  } operation_t;

  localparam operation_t NOP = '{A_DT, B_GYRO_K, 1'b1, 1'b0, SHIFT_0, TO_NONE};

  // Steps of the filter schedule. A start beat jumps from step 0 to the rate.
  localparam logic [5:0] RATE_STEP   = 6'd29;
  localparam logic [5:0] VECTOR_STEP = 6'd32;

  function automatic operation_t filter_operation(input logic [5:0] index);
    case (index)
      6'd0:    return '{A_DT,           B_GYRO_K,       1'b1, 1'b0, SHIFT_0,  TO_SCALE};
      6'd4:    return '{A_SCALE_LOW,    B_GYRO_X,       1'b1, 1'b0, SHIFT_0,  TO_NONE};
      6'd5:    return '{A_SCALE_HIGH,   B_GYRO_X,       1'b0, 1'b0, SHIFT_16, TO_DELTA_X};
      6'd6:    return '{A_SCALE_LOW,    B_GYRO_Y,       1'b1, 1'b0, SHIFT_0,  TO_NONE};
      6'd7:    return '{A_SCALE_HIGH,   B_GYRO_Y,       1'b0, 1'b0, SHIFT_16, TO_DELTA_Y};
      6'd8:    return '{A_SCALE_LOW,    B_GYRO_Z,       1'b1, 1'b0, SHIFT_0,  TO_NONE};
      6'd9:    return '{A_SCALE_HIGH,   B_GYRO_Z,       1'b0, 1'b0, SHIFT_16, TO_DELTA_Z};
      6'd11:   return '{A_GRAVITY_X,    B_DELTA_Y_LOW,  1'b1, 1'b0, SHIFT_0,  TO_NONE};
      6'd12:   return '{A_GRAVITY_X,    B_DELTA_Y_HIGH, 1'b0, 1'b0, SHIFT_12, TO_NONE};
      6'd13:   return '{A_GRAVITY_Y,    B_DELTA_X_LOW,  1'b0, 1'b1, SHIFT_0,  TO_NONE};
      6'd14:   return '{A_GRAVITY_Y,    B_DELTA_X_HIGH, 1'b0, 1'b1, SHIFT_12, TO_PROPAGATED_Z};
      6'd15:   return '{A_GRAVITY_Y,    B_DELTA_Z_LOW,  1'b1, 1'b0, SHIFT_0,  TO_NONE};
      6'd16:   return '{A_GRAVITY_Y,    B_DELTA_Z_HIGH, 1'b0, 1'b0, SHIFT_12, TO_NONE};
      6'd17:   return '{A_GRAVITY_Z,    B_DELTA_Y_LOW,  1'b0, 1'b1, SHIFT_0,  TO_NONE};
      6'd18:   return '{A_GRAVITY_Z,    B_DELTA_Y_HIGH, 1'b0, 1'b1, SHIFT_12, TO_PROPAGATED_X};
      6'd19:   return '{A_GRAVITY_Z,    B_DELTA_X_LOW,  1'b1, 1'b0, SHIFT_0,  TO_NONE};
      6'd20:   return '{A_GRAVITY_Z,    B_DELTA_X_HIGH, 1'b0, 1'b0, SHIFT_12, TO_NONE};
      6'd21:   return '{A_GRAVITY_X,    B_DELTA_Z_LOW,  1'b0, 1'b1, SHIFT_0,  TO_NONE};
      6'd22:   return '{A_GRAVITY_X,    B_DELTA_Z_HIGH, 1'b0, 1'b1, SHIFT_12, TO_PROPAGATED_Y};
      6'd23:   return '{A_ACCEL_Z,      B_ALPHA,        1'b1, 1'b0, SHIFT_0,  TO_NONE};
      6'd24:   return '{A_PROPAGATED_Z, B_ALPHA,        1'b0, 1'b1, SHIFT_0,  TO_GRAVITY_Z};
      6'd25:   return '{A_ACCEL_X,      B_ALPHA,        1'b1, 1'b0, SHIFT_0,  TO_NONE};
      6'd26:   return '{A_PROPAGATED_X, B_ALPHA,        1'b0, 1'b1, SHIFT_0,  TO_GRAVITY_X};
      6'd27:   return '{A_ACCEL_Y,      B_ALPHA,        1'b1, 1'b0, SHIFT_0,  TO_NONE};
      6'd28:   return '{A_PROPAGATED_Y, B_ALPHA,        1'b0, 1'b1, SHIFT_0,  TO_GRAVITY_Y};
      RATE_STEP: return '{A_GYRO_Z,     B_RATE_K,       1'b1, 1'b0, SHIFT_0,  TO_SCALE};
      default: return NOP;
    endcase
  endfunction

  localparam operation_t QUERY_HIGH = '{A_QUERY_DT, B_RATE_HIGH, 1'b1, 1'b0, SHIFT_16, TO_NONE};
  localparam operation_t QUERY_LOW  = '{A_QUERY_DT, B_RATE_LOW,  1'b0, 1'b0, SHIFT_0,  TO_ANSWER};

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    FILTER,
    VECTOR,
    SEARCH,
    PRODUCT
  } state_t;

  state_t             state;
  logic [5:0]         step;
  logic [5:0]         next_step;
  operation_t         operation;

  logic signed [15:0] accel_x;
  logic signed [15:0] accel_y;
  logic signed [15:0] accel_z;
  logic signed [15:0] gyro_x;
  logic signed [15:0] gyro_y;
  logic signed [15:0] gyro_z;
  logic [31:0]        stamp;
  logic [31:0]        stamp_prev;
  logic [31:0]        elapsed;
  logic [15:0]        beat_dt;

  logic signed [23:0] gravity_x;
  logic signed [23:0] gravity_y;
  logic signed [23:0] gravity_z;
  logic signed [23:0] propagated_x;
  logic signed [23:0] propagated_y;
  logic signed [23:0] propagated_z;
  logic signed [23:0] delta_x;
  logic signed [23:0] delta_y;
  logic signed [23:0] delta_z;
  logic [31:0]        scale;
  logic               start_pending;
  logic               starting;
  logic               restart_seen;
  logic [3:0]         skip_count;
  logic [15:0]        beat_alpha;
  logic [15:0]        beat_rate_k;
  logic [3:0]         beat_decimation;

  logic signed [24:0] operand_a;
  logic signed [16:0] operand_b;
  logic signed [41:0] product;
  logic signed [53:0] accumulator;
  logic signed [53:0] shifted;
  logic               first_1;
  logic               negate_1;
  shift_t             shift_1;
  destination_t       destination_1;
  logic               first_2;
  logic               negate_2;
  shift_t             shift_2;
  destination_t       destination_2;
  destination_t       destination_3;

  logic               vector_start;
  logic               vector_done;
  logic [19:0]        vector_angle;
  logic               store;
  logic [31:0]        entry_stamp;
  logic [19:0]        entry_roll;
  logic [31:0]        entry_rate;
  logic [3:0]         newest_slot;
  logic [4:0]         entry_count;
  logic [3:0]         read_slot;
  logic [3:0]         search_left;
  logic [31:0]        compare_stamp;
  logic [3:0]         compare_slot;
  logic               compare_last;
  logic               compare_valid;
  logic [31:0]        query_stamp;
  logic [31:0]        query_elapsed;
  logic signed [20:0] query_dt;
  logic               search_hit;
  logic               query_accept;

  // -------------------------------------------------------------------------
  // Beat fields
  // -------------------------------------------------------------------------

  assign accel_x = beat_data[15:0];
  assign accel_y = beat_data[31:16];
  assign accel_z = beat_data[47:32];
  assign gyro_x  = beat_data[63:48];
  assign gyro_y  = beat_data[79:64];
  assign gyro_z  = beat_data[95:80];
  assign stamp   = beat_data[127:96];
  assign elapsed = stamp - stamp_prev;
  assign beat_dt = (elapsed[31:16] != 16'd0) ? 16'hFFFF : elapsed[15:0];

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------

  assign query_ready  = (state == IDLE) && !rst;
  assign query_accept = query_valid && query_ready;
  assign beat_ready   = (state == VECTOR) && vector_done;

  always_comb begin
    next_step = step + 6'd1;
    if (state != FILTER) begin
      next_step = 6'd0;
    end else if (step == 6'd0 && start_pending) begin
      next_step = RATE_STEP;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step  <= 6'd0;
    end else begin
      step <= next_step;
      case (state)
        IDLE: begin
          if (query_valid) begin
            if (entry_count != 5'd0) begin
              state <= SEARCH;
            end
          end else if (beat_valid) begin
            state <= FILTER;
          end
        end
        FILTER: begin
          if (step == VECTOR_STEP) begin
            state <= VECTOR;
          end
        end
        VECTOR: begin
          if (vector_done) begin
            state <= IDLE;
          end
        end
        SEARCH: begin
          if (search_hit) begin
            state <= PRODUCT;
          end
        end
        default: begin
          step <= step + 6'd1;
          if (step == 6'd4) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The operation for the next cycle is registered, so that no decode of the
  // step lies in front of the operand multiplexers.
  always_ff @(posedge clk) begin
    if (rst) begin
      operation <= NOP;
    end else begin
      operation <= NOP;
      case (state)
        IDLE: begin
          if (!query_valid && beat_valid && !start_pending) begin
            operation <= filter_operation(6'd0);
          end
        end
        FILTER: begin
          operation <= filter_operation(next_step);
        end
        SEARCH: begin
          if (search_hit) begin
            operation <= QUERY_HIGH;
          end
        end
        PRODUCT: begin
          if (step == 6'd0) begin
            operation <= QUERY_LOW;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // History search
  // -------------------------------------------------------------------------

  // Stamps are read one cycle ahead of the comparison, newest first. The
  // search covers the entries present at the request, so a restart during the
  // search does not cut it short.
  assign query_elapsed = query_stamp - compare_stamp;
  assign search_hit    = compare_valid && (!query_elapsed[31] || compare_last);

  always_ff @(posedge clk) begin
    if (query_accept) begin
      query_stamp <= query_time;
      read_slot   <= newest_slot;
      search_left <= 4'(entry_count - 5'd1);
    end else if (state == SEARCH) begin
      if (search_hit) begin
        read_slot <= compare_slot;
      end else begin
        read_slot <= read_slot - 4'd1;
      end
      search_left <= search_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    compare_stamp <= entry_stamp;
    compare_slot  <= read_slot;
    compare_last  <= (search_left == 4'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= (state == SEARCH) && !search_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (search_hit) begin
      if (signed'(query_elapsed) < -32'sd1048576) begin
        query_dt <= -21'sd1048576;
      end else if (signed'(query_elapsed) > 32'sd1048575) begin
        query_dt <= 21'sd1048575;
      end else begin
        query_dt <= query_elapsed[20:0];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Operands
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    case (operation.a)
      A_SCALE_LOW:    operand_a <= 25'(signed'({1'b0, scale[15:0]}));
      A_SCALE_HIGH:   operand_a <= 25'(signed'({1'b0, scale[31:16]}));
      A_GRAVITY_X:    operand_a <= 25'(gravity_x);
      A_GRAVITY_Y:    operand_a <= 25'(gravity_y);
      A_GRAVITY_Z:    operand_a <= 25'(gravity_z);
      A_ACCEL_X:      operand_a <= 25'(signed'({accel_x, 8'd0}));
      A_ACCEL_Y:      operand_a <= 25'(signed'({accel_y, 8'd0}));
      A_ACCEL_Z:      operand_a <= 25'(signed'({accel_z, 8'd0}));
      A_PROPAGATED_X: operand_a <= 25'(propagated_x);
      A_PROPAGATED_Y: operand_a <= 25'(propagated_y);
      A_PROPAGATED_Z: operand_a <= 25'(propagated_z);
      A_GYRO_Z:       operand_a <= 25'(gyro_z);
      A_QUERY_DT:     operand_a <= 25'(query_dt);
      default:        operand_a <= 25'(signed'({1'b0, beat_dt}));
    endcase
  end

  always_ff @(posedge clk) begin
    case (operation.b)
      B_GYRO_X:       operand_b <= 17'(gyro_x);
      B_GYRO_Y:       operand_b <= 17'(gyro_y);
      B_GYRO_Z:       operand_b <= 17'(gyro_z);
      B_DELTA_X_LOW:  operand_b <= 17'(signed'({1'b0, delta_x[11:0]}));
      B_DELTA_X_HIGH: operand_b <= 17'(signed'(delta_x[23:12]));
      B_DELTA_Y_LOW:  operand_b <= 17'(signed'({1'b0, delta_y[11:0]}));
      B_DELTA_Y_HIGH: operand_b <= 17'(signed'(delta_y[23:12]));
      B_DELTA_Z_LOW:  operand_b <= 17'(signed'({1'b0, delta_z[11:0]}));
      B_DELTA_Z_HIGH: operand_b <= 17'(signed'(delta_z[23:12]));
      B_ALPHA:        operand_b <= 17'(signed'({1'b0, beat_alpha}));
      B_RATE_K:       operand_b <= 17'(signed'({1'b0, beat_rate_k}));
      B_RATE_HIGH:    operand_b <= 17'(signed'(entry_rate[31:16]));
      B_RATE_LOW:     operand_b <= 17'(signed'({1'b0, entry_rate[15:0]}));
      default:        operand_b <= 17'(signed'({1'b0, cfg_gyro_k}));
    endcase
  end

  // -------------------------------------------------------------------------
  // Multiply and accumulate
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    product  <= operand_a * operand_b;
    first_1  <= operation.first;
    negate_1 <= operation.negate;
    shift_1  <= operation.shift;
    first_2  <= first_1;
    negate_2 <= negate_1;
    shift_2  <= shift_1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      destination_1 <= TO_NONE;
      destination_2 <= TO_NONE;
      destination_3 <= TO_NONE;
    end else begin
      destination_1 <= operation.destination;
      destination_2 <= destination_1;
      destination_3 <= destination_2;
    end
  end

  always_comb begin
    case (shift_2)
      SHIFT_12: shifted = 54'(product) <<< 12;
      SHIFT_16: shifted = 54'(product) <<< 16;
      default:  shifted = 54'(product);
    endcase
  end

  always_ff @(posedge clk) begin
    accumulator <= (first_2 ? 54'sd0 : accumulator) + (negate_2 ? -shifted : shifted);
  end

  // -------------------------------------------------------------------------
  // Retirement
  // -------------------------------------------------------------------------

  logic signed [23:0] retire_base;
  logic signed [35:0] retire_term;
  logic signed [35:0] retire_sum;
  logic signed [23:0] retire_saturated;

  // Propagation adds the cross products weighted by 2^-20 to the gravity, the
  // blend adds the accelerometer pull weighted by 2^-16 to the propagated vector.
  always_comb begin
    case (destination_3)
      TO_PROPAGATED_X: retire_base = gravity_x;
      TO_PROPAGATED_Y: retire_base = gravity_y;
      TO_PROPAGATED_Z: retire_base = gravity_z;
      TO_GRAVITY_X:    retire_base = propagated_x;
      TO_GRAVITY_Y:    retire_base = propagated_y;
      default:         retire_base = propagated_z;
    endcase
    case (destination_3)
      TO_PROPAGATED_X, TO_PROPAGATED_Y, TO_PROPAGATED_Z: retire_term = 36'(accumulator >>> 20);
      default:                                           retire_term = 36'(accumulator >>> 16);
    endcase
    retire_sum = 36'(retire_base) + retire_term;
    if (retire_sum > 36'sd8388607) begin
      retire_saturated = 24'sd8388607;
    end else if (retire_sum < -36'sd8388608) begin
      retire_saturated = -24'sd8388608;
    end else begin
      retire_saturated = retire_sum[23:0];
    end
  end

  always_ff @(posedge clk) begin
    case (destination_3)
      TO_SCALE:        scale        <= accumulator[31:0];
      TO_DELTA_X:      delta_x      <= accumulator[47:24];
      TO_DELTA_Y:      delta_y      <= accumulator[47:24];
      TO_DELTA_Z:      delta_z      <= accumulator[47:24];
      TO_PROPAGATED_X: propagated_x <= retire_saturated;
      TO_PROPAGATED_Y: propagated_y <= retire_saturated;
      TO_PROPAGATED_Z: propagated_z <= retire_saturated;
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == FILTER && step == 6'd0 && start_pending) begin
      gravity_x <= {accel_x, 8'd0};
      gravity_y <= {accel_y, 8'd0};
      gravity_z <= {accel_z, 8'd0};
    end else begin
      case (destination_3)
        TO_GRAVITY_X: gravity_x <= retire_saturated;
        TO_GRAVITY_Y: gravity_y <= retire_saturated;
        TO_GRAVITY_Z: gravity_z <= retire_saturated;
        default: begin
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Restart
  // -------------------------------------------------------------------------

  // A restart empties the history at once and applies to the next beat. A beat
  // already under way finishes as if it came before the restart, so its entry
  // is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b1;
    end else if (restart) begin
      start_pending <= 1'b1;
    end else if (state == FILTER && step == 6'd0) begin
      start_pending <= 1'b0;
    end
  end

  // The filter registers are taken when the beat starts, so that a write
  // during the beat applies whole to the next one.
  always_ff @(posedge clk) begin
    if (state == FILTER && step == 6'd0) begin
      starting        <= start_pending;
      beat_alpha      <= cfg_alpha;
      beat_rate_k     <= cfg_rate_k;
      beat_decimation <= cfg_hist_decimation;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_seen <= 1'b0;
    end else if (state == IDLE) begin
      restart_seen <= 1'b0;
    end else if (restart) begin
      restart_seen <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Roll of the beat
  // -------------------------------------------------------------------------

  assign vector_start = (state == FILTER) && (step == VECTOR_STEP);

  cordic_vector u_cordic_vector (
    .clk   (clk),
    .rst   (rst),
    .start (vector_start),
    .x_in  (gravity_y),
    .y_in  (gravity_x),
    .done  (vector_done),
    .angle (vector_angle)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      roll_current <= 20'd0;
    end else if (beat_ready) begin
      roll_current <= vector_angle;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready) begin
      stamp_prev <= stamp;
    end
  end

  // -------------------------------------------------------------------------
  // History
  // -------------------------------------------------------------------------

  assign store = beat_ready && !restart_seen && (starting || skip_count >= beat_decimation);

  always_ff @(posedge clk) begin
    if (store) begin
      skip_count <= 4'd0;
    end else if (beat_ready) begin
      skip_count <= skip_count + 4'd1;
    end
  end

  roll_history u_roll_history (
    .clk         (clk),
    .rst         (rst),
    .store       (store),
    .clear       (restart),
    .store_stamp (stamp),
    .store_roll  (vector_angle),
    .store_rate  (scale),
    .read_slot   (read_slot),
    .read_stamp  (entry_stamp),
    .read_roll   (entry_roll),
    .read_rate   (entry_rate),
    .newest_slot (newest_slot),
    .count       (entry_count)
  );

  // -------------------------------------------------------------------------
  // Answer
  // -------------------------------------------------------------------------

  // With an empty history the answer is zero and follows the request at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= (destination_3 == TO_ANSWER) || (query_accept && entry_count == 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (destination_3 == TO_ANSWER) begin
      answer_roll <= entry_roll + accumulator[47:28];
    end else if (query_accept) begin
      answer_roll <= 20'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  a_history_bounded : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    entry_count <= 5'd16);

  a_answer_idle : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    answer_valid |-> state == IDLE);

  a_beat_held : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    state == FILTER || state == VECTOR |-> beat_valid);

endmodule
