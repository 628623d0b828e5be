// Modulo-scheduled pair arithmetic of the lane on seven shared multipliers.
module ndt_lane_arithmetic
  import ndt_lane_tables::*;
#(
  parameter int LANE_MULTIPLIERS = 7
) (
  input  logic         clk,
  input  logic [3:0]   frame,
  input  logic [3:0]   frame_next,
  input  logic         occupied_1,
  input  logic         occupied_2,
  input  logic [17:0]  exp_scale,

  input  logic [53:0]  start_difference,
  input  logic [107:0] start_covariance_sum,
  input  logic [107:0] start_covariance,
  input  logic [53:0]  start_rotated_mean,

  input  logic [47:0]  sum [28],
  output logic [27:0]  term_enable,
  output logic [47:0]  term_value [28]
);

  localparam int M = LANE_MULTIPLIERS;

  // START DATA
  logic signed [17:0] start_b [6];

  // STAGE CONTEXTS
  // A value keeps one copy for every stage of the pair that reads it. Copies move
  // to the next stage at the end of frame 12 with the pair.
  logic signed [17:0] x_0 [3];
  logic signed [17:0] x_1 [3];
  logic signed [17:0] b_0 [6];
  logic signed [17:0] covariance_0 [6];
  logic signed [17:0] covariance_1 [6];
  logic signed [17:0] p_0 [3];
  logic signed [17:0] p_1 [3];
  logic signed [17:0] p_2 [3];
  logic signed [36:0] cofactor_0 [6];
  logic signed [17:0] an_0 [6];
  logic signed [17:0] an_1 [6];
  logic signed [17:0] an_2 [6];
  logic signed [36:0] det_0;
  logic        [16:0] mantissa_0;
  logic        [5:0]  lead_0;
  logic        [5:0]  lead_1;
  logic        [5:0]  shift_s_0;          // L - 4, offset by 16
  logic        [5:0]  shift_s_1;
  logic        [5:0]  shift_s_2;
  logic               det_ok_0;
  logic               det_ok_1;
  logic               det_ok_2;
  logic        [16:0] seed_0;
  logic signed [17:0] reciprocal_1;
  logic signed [36:0] u_0;
  logic signed [36:0] u_1 [3];
  logic signed [17:0] un_1 [3];
  logic        [5:0]  shift_y_1;          // L + 3 - eu, offset by 16
  logic signed [17:0] y_1 [3];
  logic signed [17:0] y_2 [3];
  logic signed [36:0] q_1;
  logic        [7:0]  index_1;
  logic               index_high_1;       // q EXP_SCALE above the table
  logic        [16:0] w_1;
  logic        [16:0] w_2;
  logic signed [17:0] wr_2;
  logic signed [17:0] s_2 [6];
  logic signed [36:0] n_2 [9];
  logic signed [36:0] v_1;
  logic signed [36:0] v_2 [3];
  logic signed [17:0] d_1;
  logic signed [17:0] d_2 [3];
  logic signed [36:0] cross_2 [3];
  logic signed [35:0] gradient_2 [6];

  // DERIVED OPERANDS
  logic signed [17:0] q_operand;
  logic signed [17:0] nn [9];
  logic signed [17:0] cross_operand [3];
  logic signed [17:0] weight_2;
  logic signed [17:0] seed_table;
  logic        [16:0] weight_table;
  logic signed [17:0] newton_error;

  // MULTIPLIERS
  logic signed [17:0] select_a [M];
  logic signed [17:0] select_b [M];
  logic [M-1:0]       select_negate;
  logic [48:0]        partial_sum [M];
  logic [48:0]        partial_carry [M];

  // REGISTERED FRAME DECODES
  logic               group_0_triple;
  logic               group_4_triple;
  logic               newton_constant;
  logic [12:0]        add_phase;
  logic               unused_phase;

  // SECOND PRODUCT STAGE
  logic [48:0]        group_0_merge_row;
  logic [48:0]        group_2_merge_row;
  logic [48:0]        group_4_merge_row;
  logic [48:0]        group_0_row [6];
  logic [48:0]        group_2_row [6];
  logic [48:0]        group_4_row [6];
  logic [36:0]        single_6_row [6];
  logic [48:0]        result_0;
  logic [48:0]        result_2;
  logic [48:0]        result_4;
  logic [36:0]        single_2;
  logic [36:0]        result_3;
  logic [36:0]        single_4;
  logic [36:0]        result_5;
  logic [36:0]        result_6;
  logic [5:0]         shift_amount;
  logic [36:1]        shift_range;        // bits that must copy the sign
  logic signed [17:0] shifted_2;
  logic signed [17:0] shifted_3;
  logic signed [17:0] shifted_4;
  logic signed [17:0] shifted_5;
  logic signed [17:0] shifted_6;

  // BLOCK EXPONENTS
  logic [35:0]        cofactor_spread;
  logic [4:0]         cofactor_exponent;
  logic [35:0]        u_spread;
  logic [4:0]         u_exponent;
  logic [5:0]         det_lead;
  logic [16:0]        det_mantissa;

  // ACCUMULATE
  logic               live_1;
  logic               live_2;
  logic        [47:0] term_source [22];
  logic        [47:0] add_sum [5];
  logic        [47:0] add_term [5];
  logic        [47:0] add_result [5];

  for (genvar k = 0; k < 6; k++) begin : g_start
    assign start_b[k] = start_covariance_sum[18*k+17:18*k];
  end

  // DERIVED OPERAND LOGIC
  assign q_operand = saturate(53'(q_1 >>> (Y_FRACTION - Q_FRACTION)));
  assign weight_2 = {1'b0, w_2};

  // Both tables are addressed through a gate, so that synthesis keeps their
  // address registers ahead of the table instead of moving them behind it onto
  // the adder. The mantissa of a positive det always has bit 16 set.
  assign seed_table = {1'b0, reciprocal_seed(mantissa_0[15:10] & {6{mantissa_0[16]}})};
  assign weight_table = exp_weight(index_1 | {8{index_high_1}});

  for (genvar k = 0; k < 9; k++) begin : g_nn
    assign nn[k] = saturate(53'(n_2[k] >>> N_SHIFT));
  end

  for (genvar k = 0; k < 3; k++) begin : g_cross
    assign cross_operand[k] = saturate(53'(cross_2[k] >>> (Y_FRACTION - C_FRACTION)));
  end

  // The Newton error goes from the first product's adder straight into the operand
  // register of the second, because it feeds nothing else and the schedule needs
  // that cycle to close in three frames.
  assign newton_error = signed'(result_6[34:17]);

  // SLOT TABLE: OPERAND SELECT
  // Each frame lists the products that enter the multipliers, with the pair time
  // t of each. The second product of a difference is negated. Stage 0 runs pair
  // times 0 to 12, stage 1 times 13 to 25 and stage 2 times 26 to 38.
  always_comb begin
    for (int m = 0; m < M; m++) begin
      select_a[m] = 18'sd0;
      select_b[m] = 18'sd0;
    end
    select_negate = '0;

    case (frame)
      4'd0: begin
        // t0: A01, A02, A12 from the start data
        select_a[0] = start_b[2];
        select_b[0] = start_b[4];
        select_a[1] = start_b[1];
        select_b[1] = start_b[5];
        select_negate[1] = 1'b1;
        select_a[2] = start_b[1];
        select_b[2] = start_b[4];
        select_a[3] = start_b[2];
        select_b[3] = start_b[3];
        select_negate[3] = 1'b1;
        select_a[4] = start_b[1];
        select_b[4] = start_b[2];
        select_a[5] = start_b[0];
        select_b[5] = start_b[4];
        select_negate[5] = 1'b1;
        // t26: gradient ty
        select_a[6] = weight_2;
        select_b[6] = y_2[1];
      end
      4'd1: begin
        // t1: A00
        select_a[0] = b_0[3];
        select_b[0] = b_0[5];
        select_a[1] = b_0[4];
        select_b[1] = b_0[4];
        select_negate[1] = 1'b1;
        // t27: S00, S01, S02, S11, S22
        select_a[2] = wr_2;
        select_b[2] = an_2[0];
        select_a[3] = wr_2;
        select_b[3] = an_2[1];
        select_a[4] = wr_2;
        select_b[4] = an_2[2];
        select_a[5] = wr_2;
        select_b[5] = an_2[3];
        select_a[6] = wr_2;
        select_b[6] = an_2[5];
      end
      4'd2: begin
        // t2: A11, A22
        select_a[0] = b_0[0];
        select_b[0] = b_0[5];
        select_a[1] = b_0[2];
        select_b[1] = b_0[2];
        select_negate[1] = 1'b1;
        select_a[2] = b_0[0];
        select_b[2] = b_0[3];
        select_a[3] = b_0[1];
        select_b[3] = b_0[1];
        select_negate[3] = 1'b1;
        // t15: r un
        select_a[4] = reciprocal_1;
        select_b[4] = un_1[0];
        select_a[5] = reciprocal_1;
        select_b[5] = un_1[1];
        select_a[6] = reciprocal_1;
        select_b[6] = un_1[2];
      end
      4'd3: begin
        // t29: c0, c1, c2 and S12
        select_a[0] = d_2[1];
        select_b[0] = y_2[2];
        select_a[1] = d_2[2];
        select_b[1] = y_2[1];
        select_negate[1] = 1'b1;
        select_a[2] = d_2[2];
        select_b[2] = y_2[0];
        select_a[3] = d_2[0];
        select_b[3] = y_2[2];
        select_negate[3] = 1'b1;
        select_a[4] = d_2[0];
        select_b[4] = y_2[1];
        select_a[5] = d_2[1];
        select_b[5] = y_2[0];
        select_negate[5] = 1'b1;
        select_a[6] = wr_2;
        select_b[6] = an_2[4];
      end
      4'd4: begin
        // t30: N00, N01, N21 and gradient tx
        select_a[0] = s_2[2];
        select_b[0] = p_2[1];
        select_a[1] = s_2[1];
        select_b[1] = p_2[2];
        select_negate[1] = 1'b1;
        select_a[2] = s_2[0];
        select_b[2] = p_2[2];
        select_a[3] = s_2[2];
        select_b[3] = p_2[0];
        select_negate[3] = 1'b1;
        select_a[4] = s_2[2];
        select_b[4] = p_2[2];
        select_a[5] = s_2[5];
        select_b[5] = p_2[0];
        select_negate[5] = 1'b1;
        select_a[6] = weight_2;
        select_b[6] = y_2[0];
      end
      4'd5: begin
        // t31: N02, N12
        select_a[0] = s_2[1];
        select_b[0] = p_2[0];
        select_a[1] = s_2[0];
        select_b[1] = p_2[1];
        select_negate[1] = 1'b1;
        select_a[2] = s_2[3];
        select_b[2] = p_2[0];
        select_a[3] = s_2[1];
        select_b[3] = p_2[1];
        select_negate[3] = 1'b1;
        // t18: q
        select_a[4] = x_1[0];
        select_b[4] = y_1[0];
        select_a[5] = x_1[1];
        select_b[5] = y_1[1];
        select_a[6] = x_1[2];
        select_b[6] = y_1[2];
      end
      4'd6: begin
        // t32: N11, N22
        select_a[0] = s_2[1];
        select_b[0] = p_2[2];
        select_a[1] = s_2[4];
        select_b[1] = p_2[0];
        select_negate[1] = 1'b1;
        select_a[2] = s_2[4];
        select_b[2] = p_2[0];
        select_a[3] = s_2[2];
        select_b[3] = p_2[1];
        select_negate[3] = 1'b1;
        // t6: det
        select_a[4] = b_0[0];
        select_b[4] = an_0[0];
        select_a[5] = b_0[1];
        select_b[5] = an_0[1];
        select_a[6] = b_0[2];
        select_b[6] = an_0[2];
      end
      4'd7: begin
        // t33: N10, N20, G11 and gradient rx
        select_a[0] = s_2[4];
        select_b[0] = p_2[1];
        select_a[1] = s_2[3];
        select_b[1] = p_2[2];
        select_negate[1] = 1'b1;
        select_a[2] = s_2[5];
        select_b[2] = p_2[1];
        select_a[3] = s_2[4];
        select_b[3] = p_2[2];
        select_negate[3] = 1'b1;
        select_a[4] = p_2[2];
        select_b[4] = nn[1];
        select_a[5] = p_2[0];
        select_b[5] = nn[7];
        select_negate[5] = 1'b1;
        select_a[6] = weight_2;
        select_b[6] = cross_operand[0];
      end
      4'd8: begin
        // t8: u0
        select_a[0] = an_0[0];
        select_b[0] = x_0[0];
        select_a[1] = an_0[1];
        select_b[1] = x_0[1];
        select_a[2] = an_0[2];
        select_b[2] = x_0[2];
        // t21: q EXP_SCALE and v0
        select_a[3] = q_operand;
        select_b[3] = exp_scale;
        select_a[4] = covariance_1[0];
        select_b[4] = y_1[0];
        select_a[5] = covariance_1[1];
        select_b[5] = y_1[1];
        select_a[6] = covariance_1[2];
        select_b[6] = y_1[2];
      end
      4'd9: begin
        // t35: G02, G12, gradient ry, rz and tz
        select_a[0] = p_2[1];
        select_b[0] = nn[8];
        select_a[1] = p_2[2];
        select_b[1] = nn[5];
        select_negate[1] = 1'b1;
        select_a[2] = p_2[2];
        select_b[2] = nn[2];
        select_a[3] = p_2[0];
        select_b[3] = nn[8];
        select_negate[3] = 1'b1;
        select_a[4] = weight_2;
        select_b[4] = cross_operand[1];
        select_a[5] = weight_2;
        select_b[5] = cross_operand[2];
        select_a[6] = weight_2;
        select_b[6] = y_2[2];
      end
      4'd10: begin
        // t36: G00, G01, G22
        select_a[0] = p_2[1];
        select_b[0] = nn[6];
        select_a[1] = p_2[2];
        select_b[1] = nn[3];
        select_negate[1] = 1'b1;
        select_a[2] = p_2[1];
        select_b[2] = nn[7];
        select_a[3] = p_2[2];
        select_b[3] = nn[4];
        select_negate[3] = 1'b1;
        select_a[4] = p_2[0];
        select_b[4] = nn[5];
        select_a[5] = p_2[1];
        select_b[5] = nn[2];
        select_negate[5] = 1'b1;
        // t10: m r0, first Newton product, negated for 2^34 - m r0
        select_a[6] = signed'({1'b0, mantissa_0});
        select_b[6] = seed_table;
        select_negate[6] = 1'b1;
      end
      4'd11: begin
        // t11: u1, u2
        select_a[0] = an_0[1];
        select_b[0] = x_0[0];
        select_a[1] = an_0[3];
        select_b[1] = x_0[1];
        select_a[2] = an_0[4];
        select_b[2] = x_0[2];
        select_a[4] = an_0[2];
        select_b[4] = x_0[0];
        select_a[5] = an_0[4];
        select_b[5] = x_0[1];
        select_a[6] = an_0[5];
        select_b[6] = x_0[2];
        // t24: w r
        select_a[3] = {1'b0, weight_table};
        select_b[3] = reciprocal_1;
      end
      4'd12: begin
        // t25: v1, v2
        select_a[0] = covariance_1[1];
        select_b[0] = y_1[0];
        select_a[1] = covariance_1[3];
        select_b[1] = y_1[1];
        select_a[2] = covariance_1[4];
        select_b[2] = y_1[2];
        select_a[4] = covariance_1[2];
        select_b[4] = y_1[0];
        select_a[5] = covariance_1[4];
        select_b[5] = y_1[1];
        select_a[6] = covariance_1[5];
        select_b[6] = y_1[2];
        // t12: r0 e, second Newton product
        select_a[3] = newton_error;
        select_b[3] = signed'({1'b0, seed_0});
      end
      default: begin
      end
    endcase
  end

  for (genvar m = 0; m < M; m++) begin : g_multiplier
    ndt_lane_multiplier u_multiplier (
      .clk           (clk),
      .select_a      (select_a[m]),
      .select_b      (select_b[m]),
      .select_negate (select_negate[m]),
      .partial_sum   (partial_sum[m]),
      .partial_carry (partial_carry[m])
    );
  end

  // SLOT TABLE: PRODUCT GROUPS
  // The second product stage of frame f finishes the products of frame f - 2.
  // Groups are multipliers 0 and 1 (with 2), 2 and 3, and 4 and 5 (with 6). A merge
  // adds twice a Hessian rotation sum, so that bits 48:1 are that sum plus half
  // the difference. The selects are decoded from the next frame and registered.
  always_ff @(posedge clk) begin
    group_0_triple <= (frame_next == 4'd0) | (frame_next == 4'd1) | (frame_next == 4'd10);
    group_4_triple <= (frame_next == 4'd0) | (frame_next == 4'd1) | (frame_next == 4'd7) | (frame_next == 4'd8) | (frame_next == 4'd10);
    newton_constant <= (frame_next == 4'd12);
  end

  // A merge row is registered in the frame before its merge, which keeps its
  // wide select off the product and sum paths. The sum that it copies was
  // written a whole pair interval before, and no write falls between the copy
  // and the merge.
  always_ff @(posedge clk) begin
    group_0_merge_row <= ({49{frame_next == 4'd11}} & {sum[24], 1'b0}) | ({49{frame_next == 4'd12}} & {sum[22], 1'b0});
    group_2_merge_row <= ({49{frame_next == 4'd11}} & {sum[26], 1'b0}) | ({49{frame_next == 4'd12}} & {sum[23], 1'b0});
    group_4_merge_row <= ({49{frame_next == 4'd9}} & {sum[25], 1'b0}) | ({49{frame_next == 4'd12}} & {sum[27], 1'b0});
  end

  // SECOND PRODUCT STAGE
  assign group_0_row[0] = partial_sum[0];
  assign group_0_row[1] = partial_carry[0];
  assign group_0_row[2] = partial_sum[1];
  assign group_0_row[3] = partial_carry[1];
  assign group_0_row[4] = group_0_triple ? partial_sum[2] : group_0_merge_row;
  assign group_0_row[5] = group_0_triple ? partial_carry[2] : 49'd0;

  assign group_2_row[0] = partial_sum[2];
  assign group_2_row[1] = partial_carry[2];
  assign group_2_row[2] = partial_sum[3];
  assign group_2_row[3] = partial_carry[3];
  assign group_2_row[4] = group_2_merge_row;
  assign group_2_row[5] = 49'd0;

  assign group_4_row[0] = partial_sum[4];
  assign group_4_row[1] = partial_carry[4];
  assign group_4_row[2] = partial_sum[5];
  assign group_4_row[3] = partial_carry[5];
  assign group_4_row[4] = group_4_triple ? partial_sum[6] : group_4_merge_row;
  assign group_4_row[5] = group_4_triple ? partial_carry[6] : 49'd0;

  // 2^34 completes the Newton error 2^34 - m r0 at frame 12
  assign single_6_row[0] = partial_sum[6][36:0];
  assign single_6_row[1] = partial_carry[6][36:0];
  assign single_6_row[2] = {2'b00, newton_constant, 34'd0};
  assign single_6_row[3] = 37'd0;
  assign single_6_row[4] = 37'd0;
  assign single_6_row[5] = 37'd0;

  ndt_lane_product_group #(.WIDTH(49)) u_group_0 (
    .row    (group_0_row),
    .result (result_0)
  );

  ndt_lane_product_group #(.WIDTH(49)) u_group_2 (
    .row    (group_2_row),
    .result (result_2)
  );

  ndt_lane_product_group #(.WIDTH(49)) u_group_4 (
    .row    (group_4_row),
    .result (result_4)
  );

  ndt_lane_product_group #(.WIDTH(37)) u_single_6 (
    .row    (single_6_row),
    .result (result_6)
  );

  // Single products of multipliers 2 and 4 bypass their group, because the variable
  // shift that follows them has no time for the group's carry-save levels.
  ndt_lane_adder #(.WIDTH(37)) u_single_2 (
    .a   (partial_sum[2][36:0]),
    .b   (partial_carry[2][36:0]),
    .sum (single_2)
  );

  ndt_lane_adder #(.WIDTH(37)) u_single_3 (
    .a   (partial_sum[3][36:0]),
    .b   (partial_carry[3][36:0]),
    .sum (result_3)
  );

  ndt_lane_adder #(.WIDTH(37)) u_single_4 (
    .a   (partial_sum[4][36:0]),
    .b   (partial_carry[4][36:0]),
    .sum (single_4)
  );

  ndt_lane_adder #(.WIDTH(37)) u_single_5 (
    .a   (partial_sum[5][36:0]),
    .b   (partial_carry[5][36:0]),
    .sum (result_5)
  );

  // Variable shifts of y (frame 4) and S (frames 3 and 5), amount registered a
  // frame ahead. The range check is made on the sum before the shift, from a
  // mask registered with the amount, so that it runs beside the shifter.
  always_ff @(posedge clk) begin
    shift_amount <= (frame_next == 4'd4) ? shift_y_1 : shift_s_2;
    shift_range <= range_mask((frame_next == 4'd4) ? shift_y_1 : shift_s_2);
  end

  assign shifted_2 = shift_saturate(single_2, shift_amount, shift_range);
  assign shifted_3 = shift_saturate(result_3, shift_amount, shift_range);
  assign shifted_4 = shift_saturate(single_4, shift_amount, shift_range);
  assign shifted_5 = shift_saturate(result_5, shift_amount, shift_range);
  assign shifted_6 = shift_saturate(result_6, shift_amount, shift_range);

  // BLOCK EXPONENT OF THE COFACTORS
  always_comb begin
    cofactor_spread = '0;
    for (int k = 0; k < 6; k++) begin
      cofactor_spread = cofactor_spread | 36'(cofactor_0[k] ^ {37{cofactor_0[k][36]}});
    end
    cofactor_exponent = 5'd0;
    for (int bit_index = 17; bit_index < 36; bit_index++) begin
      if (cofactor_spread[bit_index]) begin
        cofactor_exponent = 5'(bit_index - 16);
      end
    end
  end

  // BLOCK EXPONENT OF A x
  always_comb begin
    u_spread = '0;
    for (int k = 0; k < 3; k++) begin
      u_spread = u_spread | 36'(u_1[k] ^ {37{u_1[k][36]}});
    end
    u_exponent = 5'd0;
    for (int bit_index = 17; bit_index < 36; bit_index++) begin
      if (u_spread[bit_index]) begin
        u_exponent = 5'(bit_index - 16);
      end
    end
  end

  // LEADING ONE OF THE DETERMINANT
  always_comb begin
    det_lead = 6'd0;
    for (int bit_index = 1; bit_index < 36; bit_index++) begin
      if (det_0[bit_index]) begin
        det_lead = 6'(bit_index);
      end
    end
  end

  assign det_mantissa = 17'((36'(det_0) << (6'd35 - det_lead)) >> 19);

  // SLOT TABLE: RESULT WRITES
  // Labels give the pair time t of the write, so the value is read from t + 1.
  always_ff @(posedge clk) begin
    // Frame boundary
    if (frame == 4'd12) begin
      for (int k = 0; k < 3; k++) begin
        x_1[k] <= x_0[k];
        p_1[k] <= p_0[k];
        p_2[k] <= p_1[k];
        y_2[k] <= y_1[k];
      end
      for (int k = 0; k < 6; k++) begin
        covariance_1[k] <= covariance_0[k];
        an_1[k] <= an_0[k];
        an_2[k] <= an_1[k];
      end
      u_1[0] <= u_0;
      lead_1 <= lead_0;
      shift_s_1 <= shift_s_0;
      shift_s_2 <= shift_s_1;
      det_ok_1 <= det_ok_0;
      det_ok_2 <= det_ok_1;
      w_2 <= w_1;
      d_2[0] <= d_1;
    end

    case (frame)
      4'd0: begin
        for (int k = 0; k < 3; k++) begin
          x_0[k] <= start_difference[18*k +: 18];
          p_0[k] <= start_rotated_mean[18*k +: 18];
        end
        for (int k = 0; k < 6; k++) begin
          b_0[k] <= start_b[k];
          covariance_0[k] <= start_covariance[18*k +: 18];
        end
        // t13: u1, u2
        u_1[1] <= result_0[36:0];
        u_1[2] <= result_4[36:0];
        // t26: w r
        wr_2 <= signed'(result_3[34:17]);
      end
      4'd1: begin
        // t14: r, v1, v2 and the block exponent of u
        reciprocal_1 <= result_3[33] ? 18'sd131071 : signed'({1'b0, result_3[32:16]});
        v_2[1] <= result_0[36:0];
        v_2[2] <= result_4[36:0];
        for (int k = 0; k < 3; k++) begin
          un_1[k] <= 18'(u_1[k] >>> u_exponent);
        end
        shift_y_1 <= lead_1 + 6'(37 - Y_FRACTION) - 6'(u_exponent);
      end
      4'd2: begin
        // t2: A01, A02, A12
        cofactor_0[1] <= result_0[36:0];
        cofactor_0[2] <= result_2[36:0];
        cofactor_0[4] <= result_4[36:0];
        // t28: gradient ty, and d1, d2
        gradient_2[1] <= result_6[35:0];
        d_2[1] <= saturate(53'(p_2[1]) - 53'(v_2[1] >>> (Y_FRACTION - 4)));
        d_2[2] <= saturate(53'(p_2[2]) - 53'(v_2[2] >>> (Y_FRACTION - 4)));
      end
      4'd3: begin
        // t3: A00
        cofactor_0[0] <= result_0[36:0];
        // t29: S00, S01, S02, S11, S22
        s_2[0] <= shifted_2;
        s_2[1] <= shifted_3;
        s_2[2] <= shifted_4;
        s_2[3] <= shifted_5;
        s_2[5] <= shifted_6;
      end
      4'd4: begin
        // t4: A11, A22
        cofactor_0[3] <= result_0[36:0];
        cofactor_0[5] <= result_2[36:0];
        // t17: y
        y_1[0] <= shifted_4;
        y_1[1] <= shifted_5;
        y_1[2] <= shifted_6;
      end
      4'd5: begin
        // t5: normalized cofactors
        for (int k = 0; k < 6; k++) begin
          an_0[k] <= 18'(cofactor_0[k] >>> cofactor_exponent);
        end
        // t31: c, S12
        cross_2[0] <= result_0[36:0];
        cross_2[1] <= result_2[36:0];
        cross_2[2] <= result_4[36:0];
        s_2[4] <= shifted_6;
      end
      4'd6: begin
        // t32: N00, N01, N21 and gradient tx
        n_2[0] <= result_0[36:0];
        n_2[1] <= result_2[36:0];
        n_2[7] <= result_4[36:0];
        gradient_2[0] <= result_6[35:0];
      end
      4'd7: begin
        // t20: q
        q_1 <= result_4[36:0];
        // t33: N02, N12
        n_2[2] <= result_0[36:0];
        n_2[5] <= result_2[36:0];
      end
      4'd8: begin
        // t8: det
        det_0 <= result_4[36:0];
        // t34: N11, N22
        n_2[4] <= result_0[36:0];
        n_2[8] <= result_2[36:0];
      end
      4'd9: begin
        // t9: leading one, mantissa and the S shift
        det_ok_0 <= ~det_0[36] & (|det_0[35:0]);
        lead_0 <= det_lead;
        mantissa_0 <= det_mantissa;
        shift_s_0 <= det_lead + 6'(37 - S_FRACTION);
        // t35: N10, N20 and gradient rx
        n_2[3] <= result_0[36:0];
        n_2[6] <= result_2[36:0];
        gradient_2[3] <= result_6[35:0];
      end
      4'd10: begin
        // t10: u0 and the seed for the second Newton product
        u_0 <= result_0[36:0];
        seed_0 <= seed_table[16:0];
        // t23: table index and v0
        index_1 <= result_3[36] ? 8'd0 : result_3[EXP_SHIFT+7:EXP_SHIFT];
        index_high_1 <= ~result_3[36] & (|result_3[35:EXP_SHIFT+8]);
        v_1 <= result_4[36:0];
      end
      4'd11: begin
        // t24: score weight and d0
        w_1 <= weight_table;
        d_1 <= saturate(53'(p_1[0]) - 53'(v_1 >>> (Y_FRACTION - 4)));
        // t37: gradient ry, rz, tz
        gradient_2[4] <= single_4[35:0];
        gradient_2[5] <= result_5[35:0];
        gradient_2[2] <= result_6[35:0];
      end
      default: begin
      end
    endcase
  end

  // SLOT TABLE: ACCUMULATE
  // Terms are added in the cycle after their value is written, only for a pair
  // whose determinant was positive.
  assign live_1 = occupied_1 & det_ok_1;
  assign live_2 = occupied_2 & det_ok_2;

  always_ff @(posedge clk) begin
    for (int f = 0; f < 13; f++) begin
      add_phase[f] <= (frame_next == 4'(f));
    end
  end

  assign unused_phase = ^{add_phase[5], add_phase[2:0]};

  always_comb begin
    term_enable = '0;
    term_enable[2] = add_phase[3] & live_2;
    term_enable[7] = add_phase[4] & live_2;
    term_enable[8] = add_phase[4] & live_2;
    term_enable[9] = add_phase[4] & live_2;
    term_enable[13] = add_phase[4] & live_2;
    term_enable[18] = add_phase[4] & live_2;
    term_enable[14] = add_phase[6] & live_2;
    term_enable[1] = add_phase[7] & live_2;
    term_enable[10] = add_phase[7] & live_2;
    term_enable[11] = add_phase[7] & live_2;
    term_enable[20] = add_phase[7] & live_2;
    term_enable[12] = add_phase[8] & live_2;
    term_enable[17] = add_phase[8] & live_2;
    term_enable[16] = add_phase[9] & live_2;
    term_enable[21] = add_phase[9] & live_2;
    term_enable[25] = add_phase[9] & live_2;
    term_enable[4] = add_phase[10] & live_2;
    term_enable[15] = add_phase[10] & live_2;
    term_enable[19] = add_phase[10] & live_2;
    term_enable[24] = add_phase[11] & live_2;
    term_enable[26] = add_phase[11] & live_2;
    term_enable[0] = add_phase[12] & live_1;
    term_enable[3] = add_phase[12] & live_2;
    term_enable[5] = add_phase[12] & live_2;
    term_enable[6] = add_phase[12] & live_2;
    term_enable[22] = add_phase[12] & live_2;
    term_enable[23] = add_phase[12] & live_2;
    term_enable[27] = add_phase[12] & live_2;
  end

  // TERM VALUES
  assign term_source[0] = 48'(w_1);
  for (genvar k = 0; k < 6; k++) begin : g_gradient_term
    assign term_source[1+k] = 48'(gradient_2[k]);
  end
  assign term_source[7] = 48'(s_2[0]);
  assign term_source[8] = 48'(s_2[1]);
  assign term_source[9] = 48'(s_2[2]);
  assign term_source[10] = 48'(n_2[0] >>> TERM_SHIFT);
  assign term_source[11] = 48'(n_2[1] >>> TERM_SHIFT);
  assign term_source[12] = 48'(n_2[2] >>> TERM_SHIFT);
  assign term_source[13] = 48'(s_2[3]);
  assign term_source[14] = 48'(s_2[4]);
  assign term_source[15] = 48'(n_2[3] >>> TERM_SHIFT);
  assign term_source[16] = 48'(n_2[4] >>> TERM_SHIFT);
  assign term_source[17] = 48'(n_2[5] >>> TERM_SHIFT);
  assign term_source[18] = 48'(s_2[5]);
  assign term_source[19] = 48'(n_2[6] >>> TERM_SHIFT);
  assign term_source[20] = 48'(n_2[7] >>> TERM_SHIFT);
  assign term_source[21] = 48'(n_2[8] >>> TERM_SHIFT);

  // SHARED ACCUMULATE ADDERS
  // At most five terms are added in one frame, so five adders serve the 22 terms
  // that are not merged into a product stage. Their one-hot selects are registered.
  assign add_sum[0] = ({48{add_phase[4]}} & sum[7])
                    | ({48{add_phase[7]}} & sum[1])
                    | ({48{add_phase[8]}} & sum[17])
                    | ({48{add_phase[10]}} & sum[19]);
  assign add_term[0] = ({48{add_phase[4]}} & term_source[7])
                     | ({48{add_phase[7]}} & term_source[1])
                     | ({48{add_phase[8]}} & term_source[17])
                     | ({48{add_phase[10]}} & term_source[19]);

  assign add_sum[1] = ({48{add_phase[4]}} & sum[8])
                    | ({48{add_phase[7]}} & sum[10])
                    | ({48{add_phase[9]}} & sum[16])
                    | ({48{add_phase[12]}} & sum[0]);
  assign add_term[1] = ({48{add_phase[4]}} & term_source[8])
                     | ({48{add_phase[7]}} & term_source[10])
                     | ({48{add_phase[9]}} & term_source[16])
                     | ({48{add_phase[12]}} & term_source[0]);

  assign add_sum[2] = ({48{add_phase[4]}} & sum[9])
                    | ({48{add_phase[7]}} & sum[11])
                    | ({48{add_phase[9]}} & sum[21])
                    | ({48{add_phase[12]}} & sum[3]);
  assign add_term[2] = ({48{add_phase[4]}} & term_source[9])
                     | ({48{add_phase[7]}} & term_source[11])
                     | ({48{add_phase[9]}} & term_source[21])
                     | ({48{add_phase[12]}} & term_source[3]);

  assign add_sum[3] = ({48{add_phase[4]}} & sum[13])
                    | ({48{add_phase[7]}} & sum[20])
                    | ({48{add_phase[10]}} & sum[4])
                    | ({48{add_phase[12]}} & sum[5]);
  assign add_term[3] = ({48{add_phase[4]}} & term_source[13])
                     | ({48{add_phase[7]}} & term_source[20])
                     | ({48{add_phase[10]}} & term_source[4])
                     | ({48{add_phase[12]}} & term_source[5]);

  assign add_sum[4] = ({48{add_phase[3]}} & sum[2])
                    | ({48{add_phase[4]}} & sum[18])
                    | ({48{add_phase[6]}} & sum[14])
                    | ({48{add_phase[8]}} & sum[12])
                    | ({48{add_phase[10]}} & sum[15])
                    | ({48{add_phase[12]}} & sum[6]);
  assign add_term[4] = ({48{add_phase[3]}} & term_source[2])
                     | ({48{add_phase[4]}} & term_source[18])
                     | ({48{add_phase[6]}} & term_source[14])
                     | ({48{add_phase[8]}} & term_source[12])
                     | ({48{add_phase[10]}} & term_source[15])
                     | ({48{add_phase[12]}} & term_source[6]);

  for (genvar k = 0; k < 5; k++) begin : g_accumulate
    ndt_lane_adder #(.WIDTH(48)) u_adder (
      .a   (add_sum[k]),
      .b   (add_term[k]),
      .sum (add_result[k])
    );
  end

  // Sum of each term after its add
  assign term_value[0] = add_result[1];
  assign term_value[1] = add_result[0];
  assign term_value[2] = add_result[4];
  assign term_value[3] = add_result[2];
  assign term_value[4] = add_result[3];
  assign term_value[5] = add_result[3];
  assign term_value[6] = add_result[4];
  assign term_value[7] = add_result[0];
  assign term_value[8] = add_result[1];
  assign term_value[9] = add_result[2];
  assign term_value[10] = add_result[1];
  assign term_value[11] = add_result[2];
  assign term_value[12] = add_result[4];
  assign term_value[13] = add_result[3];
  assign term_value[14] = add_result[4];
  assign term_value[15] = add_result[4];
  assign term_value[16] = add_result[1];
  assign term_value[17] = add_result[0];
  assign term_value[18] = add_result[4];
  assign term_value[19] = add_result[0];
  assign term_value[20] = add_result[3];
  assign term_value[21] = add_result[2];
  assign term_value[22] = result_0[48:1];
  assign term_value[23] = result_2[48:1];
  assign term_value[24] = result_0[48:1];
  assign term_value[25] = result_4[48:1];
  assign term_value[26] = result_2[48:1];
  assign term_value[27] = result_4[48:1];

  // In range when bits 52:17 all copy the sign, which needs no comparator
  function automatic logic signed [17:0] saturate(input logic signed [52:0] value);
    if ((&value[52:17]) | ~(|value[52:17])) begin
      saturate = value[17:0];
    end else if (value[52]) begin
      saturate = -18'sd131072;
    end else begin
      saturate = 18'sd131071;
    end
  endfunction

  // Right shift by amount - 16, which is a left shift of up to 16 when negative.
  // The result fits in 18 bits exactly when value bits 36 to amount + 1 copy the
  // sign.
  function automatic logic signed [17:0] shift_saturate(input logic [36:0] value, input logic [5:0] amount, input logic [36:1] range);
    logic signed [52:0] widened;
    logic signed [17:0] shifted;
    widened = signed'({value, 16'd0});
    shifted = 18'(widened >>> amount);
    if (~(|((value[36:1] ^ {36{value[36]}}) & range))) begin
      shift_saturate = shifted;
    end else if (value[36]) begin
      shift_saturate = -18'sd131072;
    end else begin
      shift_saturate = 18'sd131071;
    end
  endfunction

  function automatic logic [36:1] range_mask(input logic [5:0] amount);
    for (int bit_index = 1; bit_index <= 36; bit_index++) begin
      range_mask[bit_index] = (bit_index > int'(amount));
    end
  endfunction

endmodule
