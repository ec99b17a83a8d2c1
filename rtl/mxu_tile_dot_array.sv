// ---------------------------------------------------------------
// mxu_tile_dot_array.sv : AND-adder array with shift-accumulate
// ---------------------------------------------------------------

module mxu_tile_dot_array
  import mxu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        read_enable,
  input  logic                        read_sign,
  input  logic                        read_last,
  input  logic [ELEMENTS-1:0]         read_plane,
  input  logic [7:0]                  read_scale,
  input  logic [7:0]                  read_exponent,

  input  logic [8*ELEMENTS-1:0]       weights,
  input  logic [7:0]                  weight_scale,
  input  logic [7:0]                  weight_exponent,

  input  logic                        step_first,
  input  logic                        step_last,
  input  logic [1:0]                  step_bank,

  input  logic                        hold_serve,
  output logic                        hold_valid,
  output logic [BLOCK_SUM_BITS-1:0]   hold_sum,
  output logic [7:0]                  hold_act_scale,
  output logic [7:0]                  hold_act_exponent,
  output logic [7:0]                  hold_weight_scale,
  output logic [7:0]                  hold_weight_exponent,
  output logic                        hold_first,
  output logic                        hold_last,
  output logic [1:0]                  hold_bank
);

  // Each term is an 8-bit weight or zero with its sign bit inverted, which
  // adds 128 to every term. The 32 unsigned terms then sum to at most 8,160,
  // so every row of the tree fits 13 bits, and the 4,096 offset is taken out
  // by inverting bit 12 of the sum row before the accumulator.
  localparam int ROW_BITS  = 13;
  localparam int A1_LEVELS = 4;
  localparam int A2_LEVELS = 4;

  typedef logic [ELEMENTS-1:0][ROW_BITS-1:0] row_set_t;

  function automatic int rows_after(input int levels);
    int rows;
    rows = ELEMENTS;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  localparam int A1_ROWS = rows_after(A1_LEVELS);

  // One level of 3:2 compressors over the first count rows
  function automatic row_set_t compress(input row_set_t rows_in, input int count);
    row_set_t rows_out;
    int       groups;
    groups = count / 3;
    rows_out = '0;
    for (int group = 0; group < ELEMENTS / 3; group++) begin
      if (group < groups) begin
        rows_out[2*group]   = rows_in[3*group] ^ rows_in[3*group+1] ^ rows_in[3*group+2];
        rows_out[2*group+1] = ((rows_in[3*group] & rows_in[3*group+1])
                             | (rows_in[3*group] & rows_in[3*group+2])
                             | (rows_in[3*group+1] & rows_in[3*group+2])) << 1;
      end
    end
    for (int rest = 0; rest < 2; rest++) begin
      if (rest < count % 3) begin
        rows_out[2*groups+rest] = rows_in[3*groups+rest];
      end
    end
    return rows_out;
  endfunction

  // -------------------------------------------------------------
  // Pipeline control
  // -------------------------------------------------------------

  logic r_valid;
  logic r_sign;
  logic r_last;
  logic a1_valid;
  logic a1_sign;
  logic a1_last;
  logic a2_valid;
  logic a2_sign;
  logic a2_last;
  logic sum_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid    <= 1'b0;
      r_sign     <= 1'b0;
      r_last     <= 1'b0;
      a1_valid   <= 1'b0;
      a1_sign    <= 1'b0;
      a1_last    <= 1'b0;
      a2_valid   <= 1'b0;
      a2_sign    <= 1'b0;
      a2_last    <= 1'b0;
      sum_done   <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      r_valid    <= read_enable;
      r_sign     <= read_sign;
      r_last     <= read_last;
      a1_valid   <= r_valid;
      a1_sign    <= r_sign;
      a1_last    <= r_last;
      a2_valid   <= a1_valid;
      a2_sign    <= a1_sign;
      a2_last    <= a1_last;
      sum_done   <= a2_valid & a2_last;
      hold_valid <= sum_done | (hold_valid & ~hold_serve);
    end
  end

  // The unit serves every hold within four cycles of its load and steps are
  // at least four cycles apart, so a hold is never loaded while still full.
  // The check waits for a first reset, since registers start at random
  // values in gate-level runs.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset && sum_done) begin
      assert (!hold_valid || hold_serve)
        else $error("block sum hold overwritten before it was served");
    end
  end
`endif

  // -------------------------------------------------------------
  // Stage R: plane register and activation scale
  // -------------------------------------------------------------

  logic                clk_plane;
  logic                clk_act_info;
  logic                sign_read;
  logic [ELEMENTS-1:0] plane_q;
  logic [7:0]          act_scale_q;
  logic [7:0]          act_exponent_q;

  mxu_clock_gate u_gate_plane (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_plane)
  );

  assign sign_read = read_enable & read_sign;

  mxu_clock_gate u_gate_act_info (
    .clk         (clk),
    .enable      (sign_read),
    .test_enable (scan_en),
    .gated_clk   (clk_act_info)
  );

  always_ff @(posedge clk_plane) begin
    plane_q <= read_plane;
  end

  always_ff @(posedge clk_act_info) begin
    act_scale_q    <= read_scale;
    act_exponent_q <= read_exponent;
  end

  // -------------------------------------------------------------
  // Stage A1: AND terms and first compressor levels
  // -------------------------------------------------------------

  row_set_t            term_rows;
  row_set_t            a1_tree;
  logic [ROW_BITS-1:0] a1_rows_q [A1_ROWS];
  logic                clk_a1;

  always_comb begin
    for (int i = 0; i < ELEMENTS; i++) begin
      term_rows[i] = {{(ROW_BITS-8){1'b0}},
                      ~(plane_q[i] & weights[8*i+7]),
                      {7{plane_q[i]}} & weights[8*i +: 7]};
    end
  end

  always_comb begin
    a1_tree = term_rows;
    for (int level = 0; level < A1_LEVELS; level++) begin
      a1_tree = compress(a1_tree, rows_after(level));
    end
  end

  mxu_clock_gate u_gate_a1 (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_a1)
  );

  always_ff @(posedge clk_a1) begin
    for (int row = 0; row < A1_ROWS; row++) begin
      a1_rows_q[row] <= a1_tree[row];
    end
  end

  // -------------------------------------------------------------
  // Stage A2: remaining levels to sum and carry
  // -------------------------------------------------------------

  row_set_t            a2_tree;
  logic [ROW_BITS-1:0] plane_sum;
  logic [ROW_BITS-1:0] plane_carry;
  logic [ROW_BITS-1:0] a2_sum_q;
  logic [ROW_BITS-1:0] a2_carry_q;
  logic                clk_a2;

  always_comb begin
    a2_tree = '0;
    for (int row = 0; row < A1_ROWS; row++) begin
      a2_tree[row] = a1_rows_q[row];
    end
    for (int level = A1_LEVELS; level < A1_LEVELS + A2_LEVELS; level++) begin
      a2_tree = compress(a2_tree, rows_after(level));
    end
  end

  // Offset removed here, and both rows inverted on the sign plane
  always_comb begin
    plane_sum   = a2_tree[0] ^ {1'b1, {(ROW_BITS-1){1'b0}}};
    plane_carry = a2_tree[1];
    if (a1_sign) begin
      plane_sum   = ~plane_sum;
      plane_carry = ~plane_carry;
    end
  end

  mxu_clock_gate u_gate_a2 (
    .clk         (clk),
    .enable      (a1_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_a2)
  );

  always_ff @(posedge clk_a2) begin
    a2_sum_q   <= plane_sum;
    a2_carry_q <= plane_carry;
  end

  // -------------------------------------------------------------
  // Stage S: shift-accumulate
  // -------------------------------------------------------------

  // On the sign plane the shifted accumulator is replaced by 2, which
  // completes the two's complement of the inverted sum and carry rows.
  logic [BLOCK_SUM_BITS-1:0] accumulator_q;
  logic [BLOCK_SUM_BITS-1:0] shifted;
  logic [BLOCK_SUM_BITS-1:0] accumulator_next;
  logic                      clk_accumulator;

  assign shifted = a2_sign ? BLOCK_SUM_BITS'(2) : {accumulator_q[BLOCK_SUM_BITS-2:0], 1'b0};

  assign accumulator_next = shifted
                          + {{(BLOCK_SUM_BITS-ROW_BITS){a2_sum_q[ROW_BITS-1]}}, a2_sum_q}
                          + {{(BLOCK_SUM_BITS-ROW_BITS){a2_sign}}, a2_carry_q};

  mxu_clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (a2_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_accumulator)
  );

  always_ff @(posedge clk_accumulator) begin
    accumulator_q <= accumulator_next;
  end

  // Scales, exponents and flags are taken with the sign plane. The next step
  // replaces the active weights and the activation scale from edge T + W + 1,
  // before this block reaches the hold register at T + W + 4.
  logic       clk_block_info;
  logic       sign_accumulate;
  logic [7:0] block_act_scale;
  logic [7:0] block_act_exponent;
  logic [7:0] block_weight_scale;
  logic [7:0] block_weight_exponent;
  logic       block_first;
  logic       block_last;
  logic [1:0] block_bank;

  assign sign_accumulate = a2_valid & a2_sign;

  mxu_clock_gate u_gate_block_info (
    .clk         (clk),
    .enable      (sign_accumulate),
    .test_enable (scan_en),
    .gated_clk   (clk_block_info)
  );

  always_ff @(posedge clk_block_info) begin
    block_act_scale       <= act_scale_q;
    block_act_exponent    <= act_exponent_q;
    block_weight_scale    <= weight_scale;
    block_weight_exponent <= weight_exponent;
    block_first           <= step_first;
    block_last            <= step_last;
    block_bank            <= step_bank;
  end

  // -------------------------------------------------------------
  // Stage H: block-sum hold register
  // -------------------------------------------------------------

  logic clk_hold;

  mxu_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (sum_done),
    .test_enable (scan_en),
    .gated_clk   (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold_sum             <= accumulator_q;
    hold_act_scale       <= block_act_scale;
    hold_act_exponent    <= block_act_exponent;
    hold_weight_scale    <= block_weight_scale;
    hold_weight_exponent <= block_weight_exponent;
    hold_first           <= block_first;
    hold_last            <= block_last;
    hold_bank            <= block_bank;
  end

endmodule
