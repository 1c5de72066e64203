module correlator_lane (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        active,

  input  logic        config_clear,
  input  logic        config_finger,
  input  logic        config_weights,
  input  logic        config_user,
  input  logic [7:0]  config_phase,
  input  logic [15:0] config_a,
  input  logic [7:0]  config_b,
  input  logic [7:0]  config_d,
  input  logic        config_c2,
  input  logic [7:0]  config_ovsf_mask,
  input  logic        config_half,
  input  logic [31:0] config_weight_value,
  input  logic [15:0] config_gain,
  input  logic [1:0]  config_spreading,
  input  logic [4:0]  config_user_number,
  input  logic [5:0]  config_crossing,
  input  logic [3:0]  config_slot,
  input  logic        config_carry_valid,

  input  logic        chip_valid,
  input  logic [95:0] chip_words,

  output logic        dump_valid,
  output logic        dump_event,
  output logic [87:0] dump_sum,
  output logic [4:0]  dump_symbol,
  output logic        dump_old,
  input  logic        dump_take,
  output logic        acc_pending,
  output logic [4:0]  pending_symbol,
  output logic        pending_old,

  output logic        finger_enable,
  output logic [7:0]  finger_phase,
  output logic [15:0] finger_a,
  output logic [7:0]  finger_b,
  output logic [7:0]  finger_d,
  output logic        finger_c2,
  output logic [7:0]  finger_ovsf_mask,
  output logic        finger_half,
  output logic [31:0] finger_weights,
  output logic [15:0] user_gain,
  output logic [1:0]  user_spreading,
  output logic [4:0]  user_number,
  output logic [5:0]  user_crossing,
  output logic [3:0]  user_slot,
  output logic        user_carry_valid
);

  // (+-a) + (+-b), each negation as an inversion and a carry in
  function automatic logic signed [13:0] despread(input logic [11:0] first, input logic first_negative,
                                                  input logic [11:0] second, input logic second_negative);
    return (14'($signed(first)) ^ {14{first_negative}}) + (14'($signed(second)) ^ {14{second_negative}})
         + 14'(first_negative) + 14'(second_negative);
  endfunction

  logic        gated_clk;
  logic        clock_enable;
  logic        term_valid;

  assign clock_enable = config_clear | config_finger | (finger_enable & active) | term_valid | dump_valid | acc_pending;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // code generator
  logic chip_step;
  logic flip_i;
  logic flip_q;

  assign chip_step = chip_valid & finger_enable;

  code_generator u_code_generator (
    .clk             (gated_clk),
    .load            (config_finger),
    .step            (chip_step),
    .load_phase      (config_phase),
    .load_a          (config_a),
    .load_b          (config_b),
    .load_d          (config_d),
    .load_c2         (config_c2),
    .load_ovsf_mask  (config_ovsf_mask),
    .phase           (finger_phase),
    .ovsf_mask       (finger_ovsf_mask),
    .state           ({finger_a, finger_b, finger_d, finger_c2}),
    .chip_i_negative (flip_i),
    .chip_q_negative (flip_q)
  );

  // finger and user fields, each group on its own clock gate
  logic weights_clk;
  logic user_clk;

  clock_gate u_weights_gate (
    .clk       (clk),
    .enable    (config_weights),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (weights_clk)
  );

  clock_gate u_user_gate (
    .clk       (clk),
    .enable    (config_user),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (user_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (config_finger) begin
      finger_half <= config_half;
    end
  end

  always_ff @(posedge weights_clk) begin
    finger_weights <= config_weight_value;
  end

  always_ff @(posedge user_clk) begin
    user_gain        <= config_gain;
    user_spreading   <= config_spreading;
    user_number      <= config_user_number;
    user_crossing    <= config_crossing;
    user_slot        <= config_slot;
    user_carry_valid <= config_carry_valid;
  end

  // phase select
  logic [23:0] sample_0;
  logic [23:0] sample_1;

  assign sample_0 = finger_half ? chip_words[71:48] : chip_words[95:72];
  assign sample_1 = finger_half ? chip_words[23:0]  : chip_words[47:24];

  // piece boundaries
  logic [7:0] chip_count;
  logic       old_region;
  logic [7:0] symbol_span;
  logic [4:0] symbol_position;
  logic       piece_end;
  logic       final_chip;

  always_comb begin
    case (user_spreading)
      2'd0:    symbol_span = 8'd7;
      2'd1:    symbol_span = 8'd63;
      2'd2:    symbol_span = 8'd127;
      default: symbol_span = 8'd255;
    endcase
    case (user_spreading)
      2'd0:    symbol_position = finger_phase[7:3];
      2'd1:    symbol_position = {3'd0, finger_phase[7:6]};
      2'd2:    symbol_position = {4'd0, finger_phase[7]};
      default: symbol_position = 5'd0;
    endcase
  end

  assign final_chip = chip_count == 8'd255;
  assign piece_end  = ((finger_phase & symbol_span) == symbol_span) | final_chip;

  always_ff @(posedge gated_clk) begin
    if (config_finger) begin
      chip_count <= 8'd0;
      old_region <= config_phase != 8'd0;
    end else if (chip_step) begin
      chip_count <= chip_count + 8'd1;
      if (finger_phase == 8'd255) begin
        old_region <= 1'b0;
      end
    end
  end

  // Despreading, y_I += o (r_I S_I + r_Q S_Q) and y_Q += o (r_Q S_I - r_I S_Q). The chip terms are registered
  // with their piece boundary ahead of the accumulator, so everything from here on runs a cycle behind the code
  // generator.
  logic signed [13:0] term [4];
  logic               term_piece_end;
  logic               term_final;
  logic [4:0]         term_symbol;
  logic               term_old;

  always_ff @(posedge gated_clk) begin
    term[0]        <= despread(sample_0[23:12], flip_i, sample_0[11:0], flip_q);
    term[1]        <= despread(sample_0[11:0], flip_i, sample_0[23:12], ~flip_q);
    term[2]        <= despread(sample_1[23:12], flip_i, sample_1[11:0], flip_q);
    term[3]        <= despread(sample_1[11:0], flip_i, sample_1[23:12], ~flip_q);
    term_piece_end <= piece_end;
    term_final     <= final_chip;
    term_symbol    <= symbol_position;
    term_old       <= old_region;
  end

  // Integrate and dump. The accumulator is cleared as a piece is dumped, and at the load, so that the adder
  // needs no select in front of it.
  logic signed [21:0] accumulator [4];
  logic signed [21:0] sums [4];
  logic               move_pending;
  logic               piece_clear;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sums[c] = accumulator[c] + 22'(term[c]);
    end
  end

  assign move_pending = acc_pending & (~dump_valid | dump_take);
  assign piece_clear  = config_finger | (term_piece_end & ~term_final);

  // accumulator and dump register, each on its own clock gate
  logic accumulate_now;
  logic dump_now;
  logic accumulator_clk;
  logic dump_clk;

  assign accumulate_now = config_finger | term_valid;
  assign dump_now       = (term_valid & term_piece_end & ~term_final) | move_pending;

  clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (accumulate_now),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (accumulator_clk)
  );

  clock_gate u_dump_gate (
    .clk       (clk),
    .enable    (dump_now),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (dump_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int c = 0; c < 4; c++) begin
      accumulator[c] <= piece_clear ? 22'sd0 : sums[c];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (term_valid && term_final) begin
      pending_symbol <= term_symbol;
      pending_old    <= term_old;
    end
  end

  always_ff @(posedge dump_clk) begin
    if (move_pending) begin
      dump_sum    <= {accumulator[0], accumulator[1], accumulator[2], accumulator[3]};
      dump_symbol <= pending_symbol;
      dump_old    <= pending_old;
    end else begin
      dump_sum    <= {sums[0], sums[1], sums[2], sums[3]};
      dump_symbol <= term_symbol;
      dump_old    <= term_old;
    end
  end

  // the last piece of a pass waits in the accumulator for the dump register
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      finger_enable <= 1'b0;
      term_valid    <= 1'b0;
      dump_valid    <= 1'b0;
      dump_event    <= 1'b0;
      acc_pending   <= 1'b0;
    end else begin
      term_valid <= chip_step;
      dump_event <= 1'b0;
      if (config_clear) begin
        finger_enable <= 1'b0;
      end else if (config_finger) begin
        finger_enable <= 1'b1;
      end
      if (config_finger) begin
        acc_pending <= 1'b0;
      end else if (term_valid && term_final) begin
        acc_pending <= 1'b1;
      end else if (move_pending) begin
        acc_pending <= 1'b0;
      end
      if (term_valid && term_piece_end && !term_final) begin
        dump_valid <= 1'b1;
        dump_event <= 1'b1;
      end else if (move_pending) begin
        dump_valid <= 1'b1;
        dump_event <= 1'b1;
      end else if (dump_take) begin
        dump_valid <= 1'b0;
      end
    end
  end

  // a piece ends only after the combiner has taken the one before
  dump_free : assert property (@(posedge clk)
    term_valid && term_piece_end && !term_final |-> !dump_valid || dump_take);

endmodule
