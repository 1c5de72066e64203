module regenerator_lane (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        active,

  input  logic        config_clear,
  input  logic        config_copy,
  input  logic        config_paired,
  input  logic        config_second,
  input  logic        copy_enable,
  input  logic [7:0]  copy_phase,
  input  logic [15:0] copy_a,
  input  logic [7:0]  copy_b,
  input  logic [7:0]  copy_d,
  input  logic        copy_c2,
  input  logic [7:0]  copy_ovsf_mask,
  input  logic        copy_half,
  input  logic [31:0] copy_weights,
  input  logic [1:0]  copy_spreading,
  input  logic [4:0]  copy_user,
  input  logic [5:0]  copy_crossing,
  input  logic [3:0]  copy_slot,

  input  logic        request_enable,
  output logic        request_valid,
  output logic [4:0]  request_symbol,
  output logic        request_old,
  input  logic        request_take,
  input  logic        x_write,
  input  logic [63:0] x_value,
  output logic        ready,

  output logic [31:0] finger_weights,
  output logic [4:0]  user_number,
  output logic [5:0]  user_crossing,
  output logic [3:0]  user_slot,

  input  logic        chip_valid,
  output logic        finger_half,
  output logic [31:0] regen_a0,
  output logic [31:0] regen_a1
);

  function automatic logic [4:0] position(input logic [4:0] phase_high, input logic [1:0] spreading);
    case (spreading)
      2'd0:    return phase_high;
      2'd1:    return {3'd0, phase_high[4:3]};
      2'd2:    return {4'd0, phase_high[4]};
      default: return 5'd0;
    endcase
  endfunction

  function automatic logic [5:0] positions(input logic [1:0] spreading);
    case (spreading)
      2'd0:    return 6'd32;
      2'd1:    return 6'd4;
      2'd2:    return 6'd2;
      default: return 6'd1;
    endcase
  endfunction

  // (+-a) + (+-b), wrapped to 16 bits, each negation as an inversion and a carry in
  function automatic logic [15:0] spread(input logic [15:0] first, input logic first_negative,
                                         input logic [15:0] second, input logic second_negative);
    return (first ^ {16{first_negative}}) + (second ^ {16{second_negative}})
         + 16'(first_negative) + 16'(second_negative);
  endfunction

  logic       finger_enable;
  logic       paired;
  logic [1:0] spreading;
  logic       gated_clk;
  logic       clock_enable;

  assign clock_enable = config_clear | config_copy | x_write | request_take | (finger_enable & active);


  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // code generator
  logic       chip_step;
  logic [7:0] phase;
  logic       flip_i;
  logic       flip_q;

  assign chip_step = chip_valid & finger_enable;

  code_generator u_code_generator (
    .clk             (gated_clk),
    .load            (config_copy),
    .step            (chip_step),
    .load_phase      (copy_phase),
    .load_a          (copy_a),
    .load_b          (copy_b),
    .load_d          (copy_d),
    .load_c2         (copy_c2),
    .load_ovsf_mask  (copy_ovsf_mask),
    .phase           (phase),
    .ovsf_mask       (),
    .state           (),
    .chip_i_negative (flip_i),
    .chip_q_negative (flip_q)
  );

  // finger fields, on their own clock gate
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (config_copy),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    paired         <= config_paired;
    spreading      <= copy_spreading;
    finger_half    <= copy_half;
    finger_weights <= copy_weights;
    user_number    <= copy_user;
    user_crossing  <= copy_crossing;
    user_slot      <= copy_slot;
  end

  // symbol requests, every second symbol for a lane of a pair
  logic [4:0] cursor_symbol;
  logic       cursor_old;
  logic       cursor_done;
  logic [4:0] last_symbol;
  logic [1:0] outstanding;
  logic [1:0] x_count;
  logic [4:0] previous_high;
  logic [5:0] cursor_sum;
  logic [4:0] cursor_wrapped;
  logic       cursor_wraps;
  logic [4:0] first_symbol;
  logic [5:0] first_sum;
  logic [4:0] first_wrapped;
  logic       first_wraps;
  logic       first_old;

  assign cursor_sum     = {1'b0, cursor_symbol} + (paired ? 6'd2 : 6'd1);
  assign cursor_wraps   = cursor_sum >= positions(spreading);
  assign cursor_wrapped = 5'(cursor_wraps ? cursor_sum - positions(spreading) : cursor_sum);

  // the second lane of a pair starts one symbol later
  assign first_symbol  = position(copy_phase[7:3], copy_spreading);
  assign first_old     = copy_phase != 8'd0;
  assign first_sum     = {1'b0, first_symbol} + 6'd1;
  assign first_wraps   = first_sum >= positions(copy_spreading);
  assign first_wrapped = 5'(first_wraps ? first_sum - positions(copy_spreading) : first_sum);
  assign previous_high = copy_phase[7:3] - {4'd0, copy_phase[2:0] == 3'd0};

  assign request_valid  = finger_enable & request_enable & ~cursor_done
                        & ({1'b0, x_count} + {1'b0, outstanding} < 3'd2);
  assign request_symbol = cursor_symbol;
  assign request_old    = cursor_old;

  always_ff @(posedge gated_clk) begin
    if (config_copy) begin
      last_symbol <= position(previous_high, copy_spreading);
      if (config_second) begin
        cursor_symbol <= first_wrapped;
        cursor_old    <= first_old & ~first_wraps;
        cursor_done   <= (~first_old & first_wraps)
                       | (~(first_old & ~first_wraps) & (first_wrapped > position(previous_high, copy_spreading)));
      end else begin
        cursor_symbol <= first_symbol;
        cursor_old    <= first_old;
        cursor_done   <= 1'b0;
      end
    end else if (request_take) begin
      cursor_symbol <= cursor_wrapped;
      cursor_old    <= cursor_old & ~cursor_wraps;
      if ((!cursor_old && cursor_wraps) || (!(cursor_old && !cursor_wraps) && cursor_wrapped > last_symbol)) begin
        cursor_done <= 1'b1;
      end
    end
  end

  // channel-weighted symbols, current and next
  logic [63:0] x_current;
  logic [63:0] x_next;
  logic        own;
  logic        own_chip;
  logic        symbol_end;
  logic [7:0]  chip_count;
  logic [7:0]  symbol_span;
  logic        advance;

  always_comb begin
    case (spreading)
      2'd0:    symbol_span = 8'd7;
      2'd1:    symbol_span = 8'd63;
      2'd2:    symbol_span = 8'd127;
      default: symbol_span = 8'd255;
    endcase
  end

  assign own_chip   = chip_step & (~paired | own);
  assign symbol_end = ((phase & symbol_span) == symbol_span) | (chip_count == 8'd255);
  assign advance    = own_chip & symbol_end;

  // weighted symbols, each register on its own clock gate
  logic current_load;
  logic next_load;
  logic current_clk;
  logic next_clk;

  assign current_load = advance | (x_write & (x_count == 2'd0));
  assign next_load    = x_write & (advance ? (x_count == 2'd2) : (x_count != 2'd0));

  clock_gate u_current_gate (
    .clk       (clk),
    .enable    (current_load),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (current_clk)
  );

  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (next_clk)
  );

  always_ff @(posedge current_clk) begin
    x_current <= (advance && !(x_write && x_count == 2'd1)) ? x_next : x_value;
  end

  always_ff @(posedge next_clk) begin
    x_next <= x_value;
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      finger_enable <= 1'b0;
      x_count       <= 2'd0;
      outstanding   <= 2'd0;
    end else begin
      if (config_clear) begin
        finger_enable <= 1'b0;
      end else if (config_copy) begin
        finger_enable <= copy_enable;
      end
      if (config_copy || config_clear) begin
        x_count     <= 2'd0;
        outstanding <= 2'd0;
      end else begin
        x_count     <= x_count + {1'b0, x_write} - {1'b0, advance};
        outstanding <= outstanding + {1'b0, request_take} - {1'b0, x_write};
      end
    end
  end

  // The lane copies a cycle after the scheduler gives the copy, so in that cycle it does not report the old
  // group as ready.
  assign ready = ~config_copy & (~finger_enable | (x_count == 2'd2) | (cursor_done & (outstanding == 2'd0)));

  // spreading
  logic [15:0] value_0i;
  logic [15:0] value_0q;
  logic [15:0] value_1i;
  logic [15:0] value_1q;

  assign value_0i = x_current[63:48];
  assign value_0q = x_current[47:32];
  assign value_1i = x_current[31:16];
  assign value_1q = x_current[15:0];

  always_ff @(posedge gated_clk) begin
    if (config_copy || config_clear) begin
      chip_count <= 8'd0;
      own        <= ~config_second;
    end else if (chip_step) begin
      chip_count <= chip_count + 8'd1;
      if (symbol_end) begin
        own <= ~own;
      end
    end
    if (own_chip) begin
      regen_a0 <= {spread(value_0i, flip_i, value_0q, ~flip_q), spread(value_0i, flip_q, value_0q, flip_i)};
      regen_a1 <= {spread(value_1i, flip_i, value_1q, ~flip_q), spread(value_1i, flip_q, value_1q, flip_i)};
    end else begin
      regen_a0 <= 32'd0;
      regen_a1 <= 32'd0;
    end
  end

  // the weighted symbol of every chip arrives before the chip
  symbol_ready : assert property (@(posedge clk)
    own_chip |-> x_count != 2'd0);

endmodule
