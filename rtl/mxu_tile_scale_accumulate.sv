// ---------------------------------------------------------------
// mxu_tile_scale_accumulate.sv : block value, FP32 accumulate, drain
// ---------------------------------------------------------------

module mxu_tile_scale_accumulate
  import mxu_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic [3:0]                      hold_valid,
  input  logic [3:0][BLOCK_SUM_BITS-1:0]  hold_sum,
  input  logic [3:0][7:0]                 hold_act_scale,
  input  logic [3:0][7:0]                 hold_act_exponent,
  input  logic [3:0][7:0]                 hold_weight_scale,
  input  logic [3:0][7:0]                 hold_weight_exponent,
  input  logic [3:0]                      hold_first,
  input  logic [3:0]                      hold_last,
  input  logic [3:0][1:0]                 hold_bank,
  output logic [3:0]                      hold_serve,

  input  logic                            chain_load,
  input  logic                            chain_shift,
  input  logic [1:0]                      chain_bank,
  input  logic [RESULT_BITS-1:0]          chain_in,
  output logic [RESULT_BITS-1:0]          chain_out
);

  localparam int          LANES              = 4;
  localparam int          MAGNITUDE_BITS     = BLOCK_SUM_BITS - 1;
  localparam logic [31:0] FP32_NAN           = 32'h7FC0_0000;
  localparam logic [31:0] FP32_NEGATIVE_ZERO = 32'h8000_0000;

  // Exponent offset of the block value: the bias 127 less both scale biases
  // (254), plus 19 so that the leading-zero count of the 20-bit magnitude
  // can be subtracted directly.
  localparam logic [10:0] BLOCK_EXPONENT_OFFSET = 11'(127 - 254 + 19);

  // Leading zeros of a nonzero word, by a tree of 2, 4, 8, 16 and 32 bits
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [15:0] any_2;
    logic [15:0] count_2;
    logic [7:0]  any_4;
    logic [15:0] count_4;
    logic [3:0]  any_8;
    logic [11:0] count_8;
    logic        any_upper;
    logic [7:0]  count_16;
    for (int node = 0; node < 16; node++) begin
      any_2[node]   = value[2*node+1] | value[2*node];
      count_2[node] = ~value[2*node+1];
    end
    for (int node = 0; node < 8; node++) begin
      any_4[node]           = any_2[2*node+1] | any_2[2*node];
      count_4[2*node +: 2]  = any_2[2*node+1] ? {1'b0, count_2[2*node+1]} : {1'b1, count_2[2*node]};
    end
    for (int node = 0; node < 4; node++) begin
      any_8[node]           = any_4[2*node+1] | any_4[2*node];
      count_8[3*node +: 3]  = any_4[2*node+1] ? {1'b0, count_4[4*node+2 +: 2]} : {1'b1, count_4[4*node +: 2]};
    end
    for (int node = 0; node < 2; node++) begin
      count_16[4*node +: 4] = any_8[2*node+1] ? {1'b0, count_8[6*node+3 +: 3]} : {1'b1, count_8[6*node +: 3]};
    end
    any_upper = any_8[3] | any_8[2];
    return any_upper ? {1'b0, count_16[7:4]} : {1'b1, count_16[3:0]};
  endfunction

  // -------------------------------------------------------------
  // C1: select a hold register, exponent sum, NaN flag
  // -------------------------------------------------------------

  logic [1:0]                pick;
  logic                      any_hold;
  logic [BLOCK_SUM_BITS-1:0] picked_sum;
  logic [7:0]                picked_act_scale;
  logic [7:0]                picked_act_exponent;
  logic [7:0]                picked_weight_scale;
  logic [7:0]                picked_weight_exponent;
  logic [MAGNITUDE_BITS-1:0] picked_magnitude;
  logic [10:0]               picked_exponent;

  always_comb begin
    pick = 2'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (hold_valid[lane]) begin
        pick = 2'(lane);
      end
    end
  end

  assign any_hold = |hold_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hold_serve[lane] = any_hold && (pick == 2'(lane));
    end
  end

  assign picked_sum             = hold_sum[pick];
  assign picked_act_scale       = hold_act_scale[pick];
  assign picked_act_exponent    = hold_act_exponent[pick];
  assign picked_weight_scale    = hold_weight_scale[pick];
  assign picked_weight_exponent = hold_weight_exponent[pick];

  assign picked_magnitude = picked_sum[BLOCK_SUM_BITS-1] ? ~picked_sum[MAGNITUDE_BITS-1:0] + 1'b1
                                                       : picked_sum[MAGNITUDE_BITS-1:0];

  assign picked_exponent = {3'b000, picked_act_scale}
                         + {3'b000, picked_weight_scale}
                         + {{3{picked_act_exponent[7]}}, picked_act_exponent}
                         + {{3{picked_weight_exponent[7]}}, picked_weight_exponent}
                         + BLOCK_EXPONENT_OFFSET;

  logic                      c1_valid;
  logic                      clk_c1;
  logic                      c1_sign;
  logic                      c1_nan;
  logic [MAGNITUDE_BITS-1:0] c1_magnitude;
  logic [10:0]               c1_exponent;
  logic                      c1_first;
  logic                      c1_last;
  logic [1:0]                c1_bank;
  logic [1:0]                c1_index;

  mxu_clock_gate u_gate_c1 (
    .clk         (clk),
    .enable      (any_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_c1)
  );

  always_ff @(posedge clk_c1) begin
    c1_sign      <= picked_sum[BLOCK_SUM_BITS-1];
    c1_nan       <= (&picked_act_scale) | (&picked_weight_scale);
    c1_magnitude <= picked_magnitude;
    c1_exponent  <= picked_exponent;
    c1_first     <= hold_first[pick];
    c1_last      <= hold_last[pick];
    c1_bank      <= hold_bank[pick];
    c1_index     <= pick;
  end

  // -------------------------------------------------------------
  // C2: leading one and FP32 block value
  // -------------------------------------------------------------

  // The padding ones stop the count of a zero magnitude at 20
  logic [4:0]                block_shift;
  logic [MAGNITUDE_BITS-1:0] block_normal;
  logic [10:0]               block_exponent;
  logic [31:0]               block_value;

  assign block_shift  = leading_zeros({c1_magnitude, {(32-MAGNITUDE_BITS){1'b1}}});
  assign block_normal = c1_magnitude << block_shift;

  assign block_exponent = c1_exponent - {6'b000000, block_shift};

  always_comb begin
    if (c1_nan) begin
      block_value = FP32_NAN;
    end else if (!block_normal[MAGNITUDE_BITS-1]) begin
      block_value = '0;
    end else if ($signed(block_exponent) >= 11'sd255) begin
      block_value = {c1_sign, 8'hFF, 23'd0};
    end else if ($signed(block_exponent) <= 11'sd0) begin
      block_value = {c1_sign, 31'd0};
    end else begin
      block_value = {c1_sign, block_exponent[7:0], block_normal[MAGNITUDE_BITS-2:0], {(24-MAGNITUDE_BITS){1'b0}}};
    end
  end

  logic        c2_valid;
  logic        clk_c2;
  logic [31:0] c2_value;
  logic        c2_first;
  logic        c2_last;
  logic [1:0]  c2_bank;
  logic [1:0]  c2_index;

  mxu_clock_gate u_gate_c2 (
    .clk         (clk),
    .enable      (c1_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_c2)
  );

  always_ff @(posedge clk_c2) begin
    c2_value <= block_value;
    c2_first <= c1_first;
    c2_last  <= c1_last;
    c2_bank  <= c1_bank;
    c2_index <= c1_index;
  end

  // -------------------------------------------------------------
  // F1: accumulator read, compare and swap
  // -------------------------------------------------------------

  logic [31:0] accumulator_q [LANES];
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        a_nan;
  logic        a_inf;
  logic        b_nan;
  logic        b_inf;
  logic        a_larger;
  logic [7:0]  gap_ab;
  logic [7:0]  gap_ba;
  logic [7:0]  gap;
  logic [31:0] larger;
  logic [30:0] smaller;

  // A first block is added to -0, which returns it unchanged in every case
  assign operand_a = c2_first ? FP32_NEGATIVE_ZERO : accumulator_q[c2_index];
  assign operand_b = c2_value;

  assign a_nan = (&operand_a[30:23]) & (|operand_a[22:0]);
  assign a_inf = (&operand_a[30:23]) & ~(|operand_a[22:0]);
  assign b_nan = (&operand_b[30:23]) & (|operand_b[22:0]);
  assign b_inf = (&operand_b[30:23]) & ~(|operand_b[22:0]);

  assign a_larger = operand_a[30:0] >= operand_b[30:0];
  assign gap_ab   = operand_a[30:23] - operand_b[30:23];
  assign gap_ba   = operand_b[30:23] - operand_a[30:23];
  assign gap      = a_larger ? gap_ab : gap_ba;
  assign larger   = a_larger ? operand_a : operand_b;
  assign smaller  = a_larger ? operand_b[30:0] : operand_a[30:0];

  logic        f1_valid;
  logic        clk_f1;
  logic        f1_sign;
  logic [7:0]  f1_exponent;
  logic [23:0] f1_big;
  logic [23:0] f1_small;
  logic [4:0]  f1_shift;
  logic        f1_subtract;
  logic        f1_nan;
  logic        f1_inf;
  logic        f1_inf_sign;
  logic        f1_zero_sign;
  logic        f1_last;
  logic [1:0]  f1_bank;
  logic [1:0]  f1_index;

  mxu_clock_gate u_gate_f1 (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_f1)
  );

  always_ff @(posedge clk_f1) begin
    f1_sign      <= larger[31];
    f1_exponent  <= larger[30:23];
    f1_big       <= {|larger[30:23], larger[22:0]};
    f1_small     <= {|smaller[30:23], smaller[22:0]};
    f1_shift     <= (|gap[7:5]) ? 5'd31 : gap[4:0];
    f1_subtract  <= operand_a[31] ^ operand_b[31];
    f1_nan       <= a_nan | b_nan | (a_inf & b_inf & (operand_a[31] ^ operand_b[31]));
    f1_inf       <= a_inf | b_inf;
    f1_inf_sign  <= a_inf ? operand_a[31] : operand_b[31];
    f1_zero_sign <= operand_a[31] & operand_b[31];
    f1_last      <= c2_last;
    f1_bank      <= c2_bank;
    f1_index     <= c2_index;
  end

  // -------------------------------------------------------------
  // F2: alignment with guard, round and sticky bits, add
  // -------------------------------------------------------------

  logic [51:0] aligned_wide;
  logic [26:0] aligned;
  logic [27:0] magnitude_sum;

  assign aligned_wide  = {f1_small, 2'b00, 26'd0} >> f1_shift;
  assign aligned       = {aligned_wide[51:26], |aligned_wide[25:0]};
  assign magnitude_sum = {1'b0, f1_big, 3'b000}
                       + ({1'b0, aligned} ^ {28{f1_subtract}})
                       + {27'd0, f1_subtract};

  logic        f2_valid;
  logic        clk_f2;
  logic        f2_sign;
  logic [7:0]  f2_exponent;
  logic [27:0] f2_sum;
  logic        f2_nan;
  logic        f2_inf;
  logic        f2_inf_sign;
  logic        f2_zero_sign;
  logic        f2_last;
  logic [1:0]  f2_bank;
  logic [1:0]  f2_index;

  mxu_clock_gate u_gate_f2 (
    .clk         (clk),
    .enable      (f1_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_f2)
  );

  always_ff @(posedge clk_f2) begin
    f2_sign      <= f1_sign;
    f2_exponent  <= f1_exponent;
    f2_sum       <= magnitude_sum;
    f2_nan       <= f1_nan;
    f2_inf       <= f1_inf;
    f2_inf_sign  <= f1_inf_sign;
    f2_zero_sign <= f1_zero_sign;
    f2_last      <= f1_last;
    f2_bank      <= f1_bank;
    f2_index     <= f1_index;
  end

  // -------------------------------------------------------------
  // F3: normalize and round
  // -------------------------------------------------------------

  // The sum is rounded beside the normalizer for a leading one at bit 27, 26
  // or 25. A leading one further down only follows a cancellation with an
  // exponent gap of 0 or 1, whose result is exact and has bits 1:0 clear.
  logic [22:0] exact_normal;
  logic [4:0]  exact_shift;
  logic [2:0]  round_up;
  logic [23:0] rounded_27;
  logic [23:0] rounded_26;
  logic [23:0] rounded_25;
  logic [22:0] sum_fraction;
  logic [9:0]  sum_exponent;
  logic        sum_flush;

  assign exact_shift  = leading_zeros({f2_sum[24:2], 9'h1FF});
  assign exact_normal = f2_sum[24:2] << exact_shift;

  assign round_up[2] = f2_sum[3] & (f2_sum[4] | (|f2_sum[2:0]));
  assign round_up[1] = f2_sum[2] & (f2_sum[3] | (|f2_sum[1:0]));
  assign round_up[0] = f2_sum[1] & (f2_sum[2] | f2_sum[0]);
  assign rounded_27  = {1'b0, f2_sum[26:4]} + {23'd0, round_up[2]};
  assign rounded_26  = {1'b0, f2_sum[25:3]} + {23'd0, round_up[1]};
  assign rounded_25  = {1'b0, f2_sum[24:2]} + {23'd0, round_up[0]};

  // The flush test takes the exponent before rounding, since it applies to
  // the exact sum.
  always_comb begin
    if (f2_sum[27]) begin
      sum_fraction = rounded_27[22:0];
      sum_exponent = {2'b00, f2_exponent} + 10'd1 + {9'd0, rounded_27[23]};
      sum_flush    = 1'b0;
    end else if (f2_sum[26]) begin
      sum_fraction = rounded_26[22:0];
      sum_exponent = {2'b00, f2_exponent} + {9'd0, rounded_26[23]};
      sum_flush    = 1'b0;
    end else if (f2_sum[25]) begin
      sum_fraction = rounded_25[22:0];
      sum_exponent = {2'b00, f2_exponent} - 10'd1 + {9'd0, rounded_25[23]};
      sum_flush    = (f2_exponent <= 8'd1);
    end else begin
      sum_fraction = {exact_normal[21:0], 1'b0};
      sum_exponent = {2'b00, f2_exponent} - 10'd2 - {5'b00000, exact_shift};
      sum_flush    = ($signed(sum_exponent) <= 10'sd0);
    end
  end

  logic        clk_f3;
  logic        f3_sign;
  logic [9:0]  f3_exponent;
  logic [22:0] f3_fraction;
  logic        f3_flush;
  logic        f3_zero;
  logic        f3_nan;
  logic        f3_inf;
  logic        f3_inf_sign;
  logic        f3_zero_sign;

  mxu_clock_gate u_gate_f3 (
    .clk         (clk),
    .enable      (f2_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_f3)
  );

  always_ff @(posedge clk_f3) begin
    f3_sign      <= f2_sign;
    f3_exponent  <= sum_exponent;
    f3_fraction  <= sum_fraction;
    f3_flush     <= sum_flush;
    f3_zero      <= ~(|f2_sum[27:25]) & ~exact_normal[22];
    f3_nan       <= f2_nan;
    f3_inf       <= f2_inf;
    f3_inf_sign  <= f2_inf_sign;
    f3_zero_sign <= f2_zero_sign;
  end

  // Write enables for F4, decoded a stage early
  logic [LANES-1:0]            accumulator_write;
  logic [TILE_BANKS*LANES-1:0] bank_write;

  // -------------------------------------------------------------
  // F4: range and write-back
  // -------------------------------------------------------------

  logic [31:0] result;

  always_comb begin
    if (f3_nan) begin
      result = FP32_NAN;
    end else if (f3_inf) begin
      result = {f3_inf_sign, 8'hFF, 23'd0};
    end else if (f3_zero) begin
      result = {f3_zero_sign, 31'd0};
    end else if (f3_flush) begin
      result = {f3_sign, 31'd0};
    end else if ($signed(f3_exponent) >= 10'sd255) begin
      result = {f3_sign, 8'hFF, 23'd0};
    end else begin
      result = {f3_sign, f3_exponent[7:0], f3_fraction};
    end
  end

  // -------------------------------------------------------------
  // Pipeline control
  // -------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      c1_valid          <= 1'b0;
      c2_valid          <= 1'b0;
      f1_valid          <= 1'b0;
      f2_valid          <= 1'b0;
      accumulator_write <= '0;
      bank_write        <= '0;
    end else begin
      c1_valid <= any_hold;
      c2_valid <= c1_valid;
      f1_valid <= c2_valid;
      f2_valid <= f1_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        accumulator_write[lane] <= f2_valid && !f2_last && (f2_index == 2'(lane));
        for (int bank = 0; bank < TILE_BANKS; bank++) begin
          bank_write[bank*LANES+lane] <= f2_valid && f2_last && (f2_index == 2'(lane)) && (f2_bank == 2'(bank));
        end
      end
    end
  end

  // Every accumulator is read at least four cycles after its previous read,
  // so its write-back, three edges after the read, is always in place. The
  // check waits for a first reset, since registers start at random values
  // in gate-level runs.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset && c2_valid && !c2_first) begin
      assert (!(f1_valid && !f1_last && f1_index == c2_index)
              && !(f2_valid && !f2_last && f2_index == c2_index)
              && !accumulator_write[c2_index])
        else $error("accumulator read before its write-back");
    end
  end
`endif

  // -------------------------------------------------------------
  // Accumulators and drain banks
  // -------------------------------------------------------------

  logic [31:0] bank_q [TILE_BANKS][LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_accumulator
    logic        clk_accumulator;
    logic [31:0] value_q;

    mxu_clock_gate u_gate (
      .clk         (clk),
      .enable      (accumulator_write[lane]),
      .test_enable (scan_en),
      .gated_clk   (clk_accumulator)
    );

    always_ff @(posedge clk_accumulator) begin
      value_q <= result;
    end

    assign accumulator_q[lane] = value_q;
  end

  for (genvar bank = 0; bank < TILE_BANKS; bank++) begin : g_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic        clk_lane;
      logic [31:0] value_q;

      mxu_clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_write[bank*LANES+lane]),
        .test_enable (scan_en),
        .gated_clk   (clk_lane)
      );

      always_ff @(posedge clk_lane) begin
        value_q <= result;
      end

      assign bank_q[bank][lane] = value_q;
    end
  end

  // -------------------------------------------------------------
  // Drain chain register
  // -------------------------------------------------------------

  logic                   clk_chain;
  logic                   chain_move;
  logic [RESULT_BITS-1:0] chain_q;
  logic [RESULT_BITS-1:0] loaded_bank;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (chain_bank)
        2'd1:    loaded_bank[32*lane +: 32] = bank_q[1][lane];
        2'd2:    loaded_bank[32*lane +: 32] = bank_q[2][lane];
        default: loaded_bank[32*lane +: 32] = bank_q[0][lane];
      endcase
    end
  end

  assign chain_move = chain_load | chain_shift;

  mxu_clock_gate u_gate_chain (
    .clk         (clk),
    .enable      (chain_move),
    .test_enable (scan_en),
    .gated_clk   (clk_chain)
  );

  always_ff @(posedge clk_chain) begin
    chain_q <= chain_load ? loaded_bank : chain_in;
  end

  assign chain_out = chain_q;

endmodule
