// ===========================================================================
// fetch_queue.sv : allocated tiles awaiting their reads and beats
// ===========================================================================

module fetch_queue (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,

  input  logic [3:0]       push,
  input  logic [3:0][15:0] push_tile,
  output logic [3:0]       room,

  output logic             issue_valid,
  input  logic             issue_take,
  output logic [1:0]       issue_quadrant,
  output logic [15:0]      issue_tile,

  input  logic             retire_take,
  output logic [1:0]       retire_quadrant,
  output logic [15:0]      retire_tile
);

  // A tile entry is {ty[8:1], tx[8:1]}, its quadrant giving ty[0] and tx[0].
  // Every group that allocates leaves the quadrants of its tiles in the order
  // queue, so reads and beats follow the allocation order, quadrant 0 first
  // within a group. Each order entry holds at least one tile, so the order
  // queue cannot fill before the tile queues.
  localparam int TILE_DEPTH  = 4;
  localparam int ORDER_DEPTH = 4 * TILE_DEPTH;
  localparam int TILE_BITS   = $clog2(TILE_DEPTH);
  localparam int ORDER_BITS  = $clog2(ORDER_DEPTH);

  function automatic logic [3:0] lowest(input logic [3:0] mask);
    return mask & (~mask + 4'd1);
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    return {one_hot[3] || one_hot[2], one_hot[3] || one_hot[1]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Order queue
  // ---------------------------------------------------------------------------

  logic [ORDER_DEPTH-1:0][3:0] order;
  logic [ORDER_BITS:0]         order_tail;
  logic [ORDER_BITS:0]         order_issue;
  logic [ORDER_BITS:0]         order_retire;
  logic [3:0]                  issue_done;
  logic [3:0]                  retire_done;
  logic [3:0]                  issue_left;
  logic [3:0]                  retire_left;
  logic [3:0]                  issue_pick;
  logic [3:0]                  retire_pick;
  logic                        issue_last;
  logic                        retire_last;

  assign issue_left  = order[order_issue[ORDER_BITS-1:0]] & ~issue_done;
  assign retire_left = order[order_retire[ORDER_BITS-1:0]] & ~retire_done;
  assign issue_pick  = lowest(issue_left);
  assign retire_pick = lowest(retire_left);
  assign issue_last  = (issue_left & ~issue_pick) == 4'd0;
  assign retire_last = (retire_left & ~retire_pick) == 4'd0;

  assign issue_valid     = order_issue != order_tail;
  assign issue_quadrant  = encode(issue_pick);
  assign retire_quadrant = encode(retire_pick);

  always_ff @(posedge clk) begin
    if (push != 4'd0) begin
      order[order_tail[ORDER_BITS-1:0]] <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      order_tail   <= '0;
      order_issue  <= '0;
      order_retire <= '0;
      issue_done   <= '0;
      retire_done  <= '0;
    end else begin
      if (push != 4'd0) begin
        order_tail <= order_tail + 1'b1;
      end

      if (issue_take) begin
        if (issue_last) begin
          order_issue <= order_issue + 1'b1;
          issue_done  <= '0;
        end else begin
          issue_done <= issue_done | issue_pick;
        end
      end

      if (retire_take) begin
        if (retire_last) begin
          order_retire <= order_retire + 1'b1;
          retire_done  <= '0;
        end else begin
          retire_done <= retire_done | retire_pick;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tile queues
  // ---------------------------------------------------------------------------

  logic [3:0][15:0] issue_head;
  logic [3:0][15:0] retire_head;

  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_quadrant
    logic [TILE_DEPTH-1:0][15:0] tile;
    logic [TILE_BITS:0]          tail;
    logic [TILE_BITS:0]          issued;
    logic [TILE_BITS:0]          retired;

    assign room[quadrant]        = (tail - retired) != (TILE_BITS + 1)'(TILE_DEPTH);
    assign issue_head[quadrant]  = tile[issued[TILE_BITS-1:0]];
    assign retire_head[quadrant] = tile[retired[TILE_BITS-1:0]];

    always_ff @(posedge clk) begin
      if (push[quadrant]) begin
        tile[tail[TILE_BITS-1:0]] <= push_tile[quadrant];
      end
    end

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        tail    <= '0;
        issued  <= '0;
        retired <= '0;
      end else begin
        if (push[quadrant]) begin
          tail <= tail + 1'b1;
        end
        if (issue_take && issue_pick[quadrant]) begin
          issued <= issued + 1'b1;
        end
        if (retire_take && retire_pick[quadrant]) begin
          retired <= retired + 1'b1;
        end
      end
    end

    push_has_room : assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush) push[quadrant] |-> room[quadrant]);
  end

  assign issue_tile  = issue_head[issue_quadrant];
  assign retire_tile = retire_head[retire_quadrant];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  issue_when_queued  : assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush) issue_take |-> issue_valid);
  retire_when_issued : assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush) retire_take |-> order_retire != order_issue || retire_done != issue_done);

endmodule
