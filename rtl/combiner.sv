module combiner #(
  parameter int LANES = 12
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic [1:0]             stage,
  input  logic [7:0]             mu_sic,
  input  logic [7:0]             mu_1,
  input  logic [7:0]             mu_2,
  input  logic                   despread_done,
  output logic                   despread_drained,
  output logic                   idle,

  input  logic [LANES-1:0]       dump_event,
  input  logic [LANES-1:0][87:0] dump_sum,
  input  logic [LANES-1:0][4:0]  dump_symbol,
  input  logic [LANES-1:0]       dump_old,
  input  logic [LANES-1:0]       dump_valid,
  input  logic [LANES-1:0]       acc_pending,
  input  logic [LANES-1:0][4:0]  pending_symbol,
  input  logic [LANES-1:0]       pending_old,
  output logic [LANES-1:0]       dump_take,
  input  logic [LANES-1:0]       lane_enable,
  input  logic [LANES-1:0][31:0] lane_weights,
  input  logic [LANES-1:0][15:0] lane_gain,
  input  logic [LANES-1:0][1:0]  lane_spreading,
  input  logic [LANES-1:0][4:0]  lane_user,
  input  logic [LANES-1:0][5:0]  lane_crossing,
  input  logic [LANES-1:0][3:0]  lane_slot,
  input  logic [LANES-1:0]       lane_carry_valid,

  input  logic [LANES-1:0]       request_valid,
  input  logic [LANES-1:0][4:0]  request_symbol,
  input  logic [LANES-1:0]       request_old,
  input  logic [LANES-1:0][31:0] regen_weights,
  input  logic [LANES-1:0][4:0]  regen_user,
  input  logic [LANES-1:0][5:0]  regen_crossing,
  input  logic [LANES-1:0][3:0]  regen_slot,
  output logic [LANES-1:0]       request_take,
  output logic [LANES-1:0]       x_write,
  output logic [63:0]            x_value,

  output logic                   decision_valid,
  output logic                   decision_write,
  output logic [7:0]             decision_address,
  output logic [31:0]            decision_data,
  output logic                   decision_regeneration,
  input  logic                   decision_ready,
  input  logic [31:0]            decision_read_data
);

  localparam int SLOTS   = LANES;
  localparam int RECORDS = 4;

  localparam logic [1:0] STAGE_HIGH_RATE = 2'd0;
  localparam logic [1:0] STAGE_2         = 2'd2;

  logic [LANES-1:0] lane_pending;

  assign lane_pending = dump_valid | acc_pending;

  // read kinds on the decision port
  localparam logic [2:0] READ_NONE    = 3'd0;
  localparam logic [2:0] READ_SYMBOL  = 3'd1;
  localparam logic [2:0] READ_CARRY_1 = 3'd2;
  localparam logic [2:0] READ_CARRY_2 = 3'd3;
  localparam logic [2:0] READ_CARRY   = 3'd4;
  localparam logic [2:0] READ_RECORD_CARRY   = 3'd5;
  localparam logic [2:0] READ_RECORD_STAGE_1 = 3'd6;

  function automatic logic [15:0] saturate_16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'h7fff;
    end else if (value < -22'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // sat16(sat16(e) + a), where a is the stage 1 estimate scaled by mu_1
  function automatic logic signed [19:0] add_back(input logic signed [19:0] estimate, input logic signed [16:0] scaled);
    logic signed [15:0] first;
    first = $signed(saturate_16(22'(estimate)));
    return 20'($signed(saturate_16(22'(first) + 22'(scaled))));
  endfunction

  function automatic logic [7:0] symbol_address(input logic [1:0] pass_stage, input logic [4:0] user,
                                                input logic [4:0] symbol);
    if (pass_stage == STAGE_HIGH_RATE) begin
      return {1'b0, user[1:0], symbol};
    end
    return 8'd84 + {1'b0, user, 2'b00} + {3'd0, symbol};
  endfunction

  function automatic logic [7:0] carry_address(input logic [1:0] pass_stage, input logic [4:0] user,
                                               input logic [2:0] symbol);
    if (pass_stage == STAGE_HIGH_RATE) begin
      return 8'd176 + {3'd0, user[1:0], 3'd0} + {5'd0, symbol};
    end else if (pass_stage == STAGE_2) begin
      return 8'd217 + {3'd0, user};
    end
    return 8'd197 + {3'd0, user};
  endfunction

  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] bits);
    logic [LANES-1:0] one_hot;
    one_hot = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (bits[l]) begin
        one_hot = '0;
        one_hot[l] = 1'b1;
      end
    end
    return one_hot;
  endfunction

  function automatic logic [3:0] lane_index(input logic [LANES-1:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int l = 0; l < LANES; l++) begin
      if (one_hot[l]) begin
        index = index | 4'(l);
      end
    end
    return index;
  endfunction

  logic [7:0] mu_pass;

  always_comb begin
    case (stage)
      2'd0:    mu_pass = mu_sic;
      2'd1:    mu_pass = mu_1;
      default: mu_pass = mu_2;
    endcase
  end

  // pieces in the order the lanes ended them

  logic [LANES-1:0] event_entry [LANES];
  logic [LANES-1:0] event_next [LANES];
  logic [4:0]       event_count;
  logic [LANES-1:0] event_head;
  logic [LANES-1:0] event_select;
  logic             event_take;
  logic             event_pop;
  logic             event_push;
  logic [4:0]       event_position;

  assign event_head     = event_entry[0];
  assign event_select   = lowest(event_head);
  assign event_pop      = event_take & ((event_head & ~event_select) == '0);
  assign event_push     = |dump_event;
  assign event_position = event_count - {4'd0, event_pop};

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      event_next[i] = event_entry[i];
      if (event_pop) begin
        event_next[i] = (i + 1 < LANES) ? event_entry[(i + 1) % LANES] : '0;
      end else if (i == 0 && event_take) begin
        event_next[i] = event_head & ~event_select;
      end
      if (event_push && event_position == 5'(i)) begin
        event_next[i] = dump_event;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      event_entry[i] <= event_next[i];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      event_count <= '0;
    end else begin
      event_count <= event_count + {4'd0, event_push} - {4'd0, event_pop};
    end
  end

  // slot tags change as a piece enters the multipliers, slot sums as it leaves them
  logic             tag_valid [SLOTS];
  logic             tag_old [SLOTS];
  logic [4:0]       tag_symbol [SLOTS];

  // flush after the last piece of a pass
  logic       flush_armed;
  logic       flush_active;
  logic [3:0] flush_index;
  logic [3:0] flush_last;
  logic       flush_take;
  logic       front_busy;
  logic [3:0] flush_next;
  logic       flush_more;

  assign flush_last = (stage == STAGE_HIGH_RATE) ? 4'd7 : 4'(SLOTS - 1);

  // a voice flush visits only the slots that hold a symbol
  always_comb begin
    flush_next = flush_last;
    flush_more = 1'b0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (4'(i) > flush_index && 4'(i) <= flush_last && (tag_valid[i] || stage == STAGE_HIGH_RATE)) begin
        flush_next = 4'(i);
        flush_more = 1'b1;
      end
    end
  end

  // selection
  logic             c0_valid;
  logic             c0_flush;
  logic [3:0]       c0_slot;
  logic [LANES-1:0] c0_lane;
  logic             c0_advance;
  logic             c1_valid;
  logic             c1_advance;
  logic             c0_load;

  assign c0_load    = ~c0_valid | c0_advance;
  assign event_take = c0_load & (event_count != 5'd0);
  assign flush_take = c0_load & ~event_take & flush_active;
  assign c0_advance = c0_valid & (~c1_valid | c1_advance);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      c0_valid <= 1'b0;
    end else if (c0_load) begin
      c0_valid <= event_take | flush_take;
    end
  end

  always_ff @(posedge clk) begin
    if (c0_load) begin
      c0_flush <= flush_take;
      c0_slot  <= flush_index;
      if (event_take) begin
        c0_lane <= event_select;
      end else if (stage == STAGE_HIGH_RATE) begin
        c0_lane <= LANES'(1);
      end else begin
        c0_lane <= LANES'(1) << flush_index;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dump_take <= '0;
    end else begin
      dump_take <= (c0_advance & ~c0_flush) ? c0_lane : '0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flush_armed  <= 1'b0;
      flush_active <= 1'b0;
      flush_index  <= '0;
    end else begin
      if (despread_done) begin
        flush_armed <= 1'b1;
      end else if (flush_armed && lane_pending == '0 && event_count == 5'd0 && !event_push && !c0_valid) begin
        flush_armed  <= 1'b0;
        flush_active <= 1'b1;
        flush_index  <= '0;
      end else if (flush_take) begin
        flush_index <= flush_next;
        if (!flush_more) begin
          flush_active <= 1'b0;
        end
      end
    end
  end

  // lane data
  logic signed [21:0] c1_sum [4];
  logic [4:0]         c1_symbol;
  logic               c1_old;
  logic [31:0]        c1_weights;
  logic [15:0]        c1_gain;
  logic [1:0]         c1_spreading;
  logic [4:0]         c1_user;
  logic [5:0]         c1_crossing;
  logic [3:0]         c1_lane_slot;
  logic               c1_carry_valid;
  logic               c1_enable;
  logic               c1_flush;
  logic [3:0]         c1_flush_slot;

  logic [87:0] lane_sum_mux;
  logic [4:0]  lane_symbol_mux;
  logic        lane_old_mux;
  logic [31:0] lane_weights_mux;
  logic [15:0] lane_gain_mux;
  logic [1:0]  lane_spreading_mux;
  logic [4:0]  lane_user_mux;
  logic [5:0]  lane_crossing_mux;
  logic [3:0]  lane_slot_mux;
  logic        lane_carry_valid_mux;
  logic        lane_enable_mux;

  always_comb begin
    lane_sum_mux         = '0;
    lane_symbol_mux      = '0;
    lane_old_mux         = 1'b0;
    lane_weights_mux     = '0;
    lane_gain_mux        = '0;
    lane_spreading_mux   = '0;
    lane_user_mux        = '0;
    lane_crossing_mux    = '0;
    lane_slot_mux        = '0;
    lane_carry_valid_mux = 1'b0;
    lane_enable_mux      = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (c0_lane[l]) begin
        lane_sum_mux         = lane_sum_mux | dump_sum[l];
        lane_symbol_mux      = lane_symbol_mux | dump_symbol[l];
        lane_old_mux         = lane_old_mux | dump_old[l];
        lane_weights_mux     = lane_weights_mux | lane_weights[l];
        lane_gain_mux        = lane_gain_mux | lane_gain[l];
        lane_spreading_mux   = lane_spreading_mux | lane_spreading[l];
        lane_user_mux        = lane_user_mux | lane_user[l];
        lane_crossing_mux    = lane_crossing_mux | lane_crossing[l];
        lane_slot_mux        = lane_slot_mux | lane_slot[l];
        lane_carry_valid_mux = lane_carry_valid_mux | lane_carry_valid[l];
        lane_enable_mux      = lane_enable_mux | lane_enable[l];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      c1_valid <= 1'b0;
    end else if (c0_advance) begin
      c1_valid <= 1'b1;
    end else if (c1_advance) begin
      c1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (c0_advance) begin
      c1_sum[0]      <= lane_sum_mux[87:66];
      c1_sum[1]      <= lane_sum_mux[65:44];
      c1_sum[2]      <= lane_sum_mux[43:22];
      c1_sum[3]      <= lane_sum_mux[21:0];
      c1_symbol      <= lane_symbol_mux;
      c1_old         <= lane_old_mux;
      c1_weights     <= lane_weights_mux;
      c1_gain        <= lane_gain_mux;
      c1_spreading   <= lane_spreading_mux;
      c1_user        <= lane_user_mux;
      c1_crossing    <= lane_crossing_mux;
      c1_lane_slot   <= lane_slot_mux;
      c1_carry_valid <= lane_carry_valid_mux;
      c1_enable      <= lane_enable_mux;
      c1_flush       <= c0_flush;
      c1_flush_slot  <= c0_slot;
    end
  end

  assign front_busy       = c0_valid | c1_valid;
  assign despread_drained = ~flush_armed & ~flush_active & ~front_busy;

  logic [3:0]       c1_slot;
  logic             c1_hit;
  logic             c1_evict;
  logic             c1_open;
  logic             c1_zero;
  logic             c1_record;
  logic             c1_completion;
  logic             c1_crossing_symbol;
  logic [4:0]       zero_symbol;
  logic [7:0]       c1_main_address;
  logic [7:0]       c1_second_address;
  logic             x_to_multipliers;
  logic             record_room;

  assign c1_slot     = c1_flush ? c1_flush_slot
                     : (stage == STAGE_HIGH_RATE) ? {1'b0, c1_symbol[2:0]} : c1_lane_slot;
  assign c1_hit      = tag_valid[c1_slot] && tag_old[c1_slot] == c1_old && tag_symbol[c1_slot] == c1_symbol;
  assign c1_evict    = tag_valid[c1_slot] & (c1_flush | ~c1_hit);
  assign c1_open     = ~c1_hit;
  assign zero_symbol = 5'd24 + {1'b0, c1_slot};

  // a crossing symbol without chips of this block still gets its carry word
  assign c1_zero = c1_flush && stage == STAGE_HIGH_RATE && c1_enable && {1'b0, zero_symbol} >= c1_crossing
                 && !(tag_valid[c1_slot] && !tag_old[c1_slot] && tag_symbol[c1_slot] == zero_symbol);

  assign c1_record          = c1_evict | c1_zero;
  assign c1_completion      = tag_old[c1_slot];
  assign c1_crossing_symbol = ~tag_old[c1_slot] & ({1'b0, tag_symbol[c1_slot]} >= c1_crossing);
  assign c1_main_address    = c1_crossing_symbol ? carry_address(stage, c1_user, tag_symbol[c1_slot][2:0])
                                                 : symbol_address(stage, c1_user, tag_symbol[c1_slot]);
  assign c1_second_address  = c1_zero ? carry_address(stage, c1_user, zero_symbol[2:0])
                                      : carry_address(stage, c1_user, tag_symbol[c1_slot][2:0]);

  // pieces go first, decisions for the regenerator lanes wait in a short queue
  assign c1_advance = c1_valid & (~c1_record | record_room);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        tag_valid[s] <= 1'b0;
      end
    end else if (c1_advance && c1_slot < SLOTS) begin
      tag_valid[c1_slot] <= ~c1_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_advance && !c1_flush && c1_slot < SLOTS) begin
      tag_old[c1_slot]    <= c1_old;
      tag_symbol[c1_slot] <= c1_symbol;
    end
  end

  // decision reads and stage weight

  logic [2:0]  read_kind [3];
  logic [3:0]  read_lane [3];
  logic [2:0]  d1_kind;
  logic [3:0]  d1_lane;
  logic [31:0] d1_data;
  logic [2:0]  d2_kind;
  logic [3:0]  d2_lane;
  logic [15:0] d2_value [2];
  logic [7:0]  d2_weight;
  logic [2:0]  d3_kind;
  logic [3:0]  d3_lane;
  logic [15:0]        d3_low [2];
  logic signed [16:0] d3_high [2];
  logic [2:0]  d4_kind;
  logic [3:0]  d4_lane;
  logic signed [16:0] d4_scaled [2];
  logic signed [16:0] carry_addback [4][2];
  logic        port_granted;
  logic [2:0]  port_kind;
  logic [3:0]  port_lane;

  assign port_granted          = decision_valid & decision_ready;
  assign decision_regeneration = decision_valid & (port_kind == READ_SYMBOL || port_kind == READ_CARRY
                                                  || port_kind == READ_CARRY_1 || port_kind == READ_CARRY_2);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 3; i++) begin
        read_kind[i] <= READ_NONE;
      end
      d1_kind <= READ_NONE;
      d2_kind <= READ_NONE;
      d3_kind <= READ_NONE;
      d4_kind <= READ_NONE;
    end else begin
      read_kind[0] <= (port_granted && !decision_write) ? port_kind : READ_NONE;
      read_kind[1] <= read_kind[0];
      read_kind[2] <= read_kind[1];
      d1_kind      <= read_kind[2];
      d2_kind      <= d1_kind;
      d3_kind      <= d2_kind;
      d4_kind      <= d3_kind;
    end
  end

  always_ff @(posedge clk) begin
    read_lane[0] <= port_lane;
    read_lane[1] <= read_lane[0];
    read_lane[2] <= read_lane[1];
    d1_lane      <= read_lane[2];
    d1_data      <= decision_read_data;
    d2_lane      <= d1_lane;
    d3_lane      <= d2_lane;
    d4_lane      <= d3_lane;
  end

  // stage 1 carry words scaled by mu_1, in the order of their reads
  logic [1:0] addback_read;
  logic [1:0] addback_write;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      addback_read  <= '0;
      addback_write <= '0;
    end else begin
      if (d4_kind == READ_CARRY_1) begin
        addback_write <= addback_write + 2'd1;
      end
      if (d1_kind == READ_CARRY_2) begin
        addback_read <= addback_read + 2'd1;
      end
    end
  end

  // stage 2 crossing symbol: sat16(P2 + ((mu_1 P1) >> 7)) before its own stage weight
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (d1_kind == READ_CARRY_2) begin
        d2_value[c] <= saturate_16(22'($signed(d1_data[31 - 16 * c -: 16])) + 22'(carry_addback[addback_read][c]));
      end else begin
        d2_value[c] <= d1_data[31 - 16 * c -: 16];
      end
    end
    case (d1_kind)
      READ_SYMBOL, READ_CARRY, READ_CARRY_2: d2_weight <= mu_pass;
      READ_CARRY_1, READ_RECORD_STAGE_1:     d2_weight <= mu_1;
      default:                               d2_weight <= 8'd128;
    endcase
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      d3_low[c]  <= d2_value[c][7:0] * d2_weight;
      d3_high[c] <= $signed(d2_value[c][15:8]) * $signed({1'b0, d2_weight});
      d4_scaled[c] <= 17'((25'(d3_high[c]) <<< 8) + $signed({9'd0, d3_low[c]}) >>> 7);
      if (d4_kind == READ_CARRY_1) begin
        carry_addback[addback_write][c] <= d4_scaled[c];
      end
    end
  end

  // multipliers shared by pieces and regeneration

  // as deep as the read pipeline, so reads flow at one a cycle while the multipliers are free
  localparam int X_QUEUE = 8;

  function automatic logic x_kind(input logic [2:0] kind);
    return kind == READ_SYMBOL || kind == READ_CARRY || kind == READ_CARRY_2;
  endfunction

  logic        x_item;
  logic [35:0] x_queue [X_QUEUE];
  logic [3:0]  x_queue_count;
  logic [2:0]  x_queue_read;
  logic [2:0]  x_queue_write;
  logic [35:0] x_head;
  logic [3:0]  x_in_flight;

  assign x_item           = x_kind(d4_kind);
  assign x_head           = x_queue[x_queue_read];
  assign x_to_multipliers = ~c1_advance & (x_queue_count != 4'd0);

  always_ff @(posedge clk) begin
    if (x_item) begin
      x_queue[x_queue_write] <= {saturate_16(22'(d4_scaled[0])), saturate_16(22'(d4_scaled[1])), d4_lane};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      x_queue_count <= '0;
      x_queue_read  <= '0;
      x_queue_write <= '0;
    end else begin
      x_queue_count <= x_queue_count + {3'd0, x_item} - {3'd0, x_to_multipliers};
      if (x_item) begin
        x_queue_write <= x_queue_write + 3'd1;
      end
      if (x_to_multipliers) begin
        x_queue_read <= x_queue_read + 3'd1;
      end
    end
  end

  // a read for the regenerator lanes is issued only when its result has a place in the queue
  assign x_in_flight = x_queue_count
                     + 4'(decision_valid & x_kind(port_kind))
                     + 4'(x_kind(read_kind[0])) + 4'(x_kind(read_kind[1])) + 4'(x_kind(read_kind[2]))
                     + 4'(x_kind(d1_kind)) + 4'(x_kind(d2_kind)) + 4'(x_kind(d3_kind)) + 4'(x_kind(d4_kind));

  logic [31:0] regen_weights_mux;

  always_comb begin
    regen_weights_mux = '0;
    for (int l = 0; l < LANES; l++) begin
      if (x_head[3:0] == 4'(l)) begin
        regen_weights_mux = regen_weights[l];
      end
    end
  end

  // despread shift by spreading factor
  logic [15:0] c1_despread [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      case (c1_spreading)
        2'd0:    c1_despread[c] = saturate_16(c1_sum[c]);
        2'd1:    c1_despread[c] = saturate_16(c1_sum[c] >>> 3);
        2'd2:    c1_despread[c] = saturate_16(c1_sum[c] >>> 4);
        default: c1_despread[c] = saturate_16(c1_sum[c] >>> 5);
      endcase
    end
  end

  // operands
  logic               m0_piece;
  logic               m0_x;
  logic [15:0]        m0_sample [4];
  logic [31:0]        m0_weights;
  logic [3:0]         m0_lane;
  logic [15:0]        m0_gain;
  logic               m0_flush;
  logic [3:0]         m0_slot;
  logic               m0_open;
  logic               m0_evict;
  logic [1:0]         m0_record;

  logic [1:0] record_alloc_index;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      m0_piece <= 1'b0;
      m0_x     <= 1'b0;
    end else begin
      m0_piece <= c1_advance;
      m0_x     <= x_to_multipliers;
    end
  end

  always_ff @(posedge clk) begin
    if (x_to_multipliers) begin
      m0_sample[0] <= x_head[35:20];
      m0_sample[1] <= x_head[19:4];
      m0_sample[2] <= x_head[35:20];
      m0_sample[3] <= x_head[19:4];
      m0_weights   <= regen_weights_mux;
      m0_lane      <= x_head[3:0];
    end else begin
      for (int c = 0; c < 4; c++) begin
        m0_sample[c] <= c1_despread[c];
      end
      m0_weights <= c1_weights;
    end
    m0_gain   <= c1_gain;
    m0_flush  <= c1_flush;
    m0_slot   <= c1_slot;
    m0_open   <= c1_open;
    m0_evict  <= c1_evict;
    m0_record <= record_alloc_index;
  end

  // products, y by w with y in 8-bit halves
  logic signed [7:0]  weight [8];
  logic [15:0]        sample [8];
  logic signed [16:0] m1_low [8];
  logic signed [15:0] m1_high [8];
  logic               m1_piece;
  logic               m1_x;
  logic [3:0]         m1_lane;
  logic [15:0]        m1_gain;
  logic               m1_flush;
  logic [3:0]         m1_slot;
  logic               m1_open;
  logic               m1_evict;
  logic [1:0]         m1_record;

  assign weight[0] = m0_weights[31:24];
  assign weight[1] = m0_weights[23:16];
  assign weight[2] = m0_weights[15:8];
  assign weight[3] = m0_weights[7:0];
  assign weight[4] = m0_weights[31:24];
  assign weight[5] = m0_weights[23:16];
  assign weight[6] = m0_weights[15:8];
  assign weight[7] = m0_weights[7:0];
  assign sample[0] = m0_sample[0];
  assign sample[1] = m0_sample[1];
  assign sample[2] = m0_sample[2];
  assign sample[3] = m0_sample[3];
  assign sample[4] = m0_sample[1];
  assign sample[5] = m0_sample[0];
  assign sample[6] = m0_sample[3];
  assign sample[7] = m0_sample[2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      m1_piece <= 1'b0;
      m1_x     <= 1'b0;
    end else begin
      m1_piece <= m0_piece;
      m1_x     <= m0_x;
    end
  end

  // products, from the two partial products
  logic signed [23:0] product [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      product[p] = (24'(m1_high[p]) <<< 8) + 24'(m1_low[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      m1_low[p]     <= $signed({1'b0, sample[p][7:0]}) * weight[p];
      m1_high[p]    <= $signed(sample[p][15:8]) * weight[p];
    end
    m1_lane   <= m0_lane;
    m1_gain   <= m0_gain;
    m1_flush  <= m0_flush;
    m1_slot   <= m0_slot;
    m1_open   <= m0_open;
    m1_evict  <= m0_evict;
    m1_record <= m0_record;
  end

  // conjugate and channel weighting sums
  logic signed [25:0] v_value [2];
  logic               v_piece;
  logic [15:0]        v_gain;
  logic               v_flush;
  logic [3:0]         v_slot;
  logic               v_open;
  logic               v_evict;
  logic [1:0]         v_record;

  function automatic logic [15:0] regenerated(input logic signed [23:0] first, input logic signed [23:0] second,
                                              input logic subtract);
    logic signed [24:0] total;
    total = subtract ? 25'(first) - 25'(second) : 25'(first) + 25'(second);
    return saturate_16(22'(total >>> 6));
  endfunction

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      v_piece <= 1'b0;
      x_write <= '0;
    end else begin
      v_piece <= m1_piece;
      x_write <= m1_x ? (LANES'(1) << m1_lane) : '0;
    end
  end

  always_ff @(posedge clk) begin
    v_value[0] <= 26'(product[0]) + 26'(product[1]) + 26'(product[2]) + 26'(product[3]);
    v_value[1] <= 26'(product[4]) - 26'(product[5]) + 26'(product[6]) - 26'(product[7]);
    x_value    <= {regenerated(product[0], product[1], 1'b1),
                   regenerated(product[4], product[5], 1'b0),
                   regenerated(product[2], product[3], 1'b1),
                   regenerated(product[6], product[7], 1'b0)};
    v_gain     <= m1_gain;
    v_flush    <= m1_flush;
    v_slot     <= m1_slot;
    v_open     <= m1_open;
    v_evict    <= m1_evict;
    v_record   <= m1_record;
  end

  // gain, v by g with g in 8-bit halves
  logic signed [34:0] b1_low [2];
  logic signed [34:0] b1_high [2];
  logic signed [19:0] b2_finger [2];
  logic               b1_piece;
  logic               b2_piece;
  logic               b1_flush;
  logic               b2_flush;
  logic [3:0]         b1_slot;
  logic [3:0]         b2_slot;
  logic               b1_open;
  logic               b2_open;
  logic               b1_evict;
  logic               b2_evict;
  logic [1:0]         b1_record;
  logic [1:0]         b2_record;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      b1_piece <= 1'b0;
      b2_piece <= 1'b0;
    end else begin
      b1_piece <= v_piece;
      b2_piece <= b1_piece;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      b1_low[c]    <= v_value[c] * $signed({1'b0, v_gain[7:0]});
      b1_high[c]   <= v_value[c] * $signed({1'b0, v_gain[15:8]});
      b2_finger[c] <= 20'(((43'(b1_high[c]) <<< 8) + 43'(b1_low[c])) >>> 24);
    end
    b1_flush  <= v_flush;
    b2_flush  <= b1_flush;
    b1_slot   <= v_slot;
    b2_slot   <= b1_slot;
    b1_open   <= v_open;
    b2_open   <= b1_open;
    b1_evict  <= v_evict;
    b2_evict  <= b1_evict;
    b1_record <= v_record;
    b2_record <= b1_record;
  end

  // slot sums over the user's fingers
  logic signed [19:0] slot_sum [SLOTS][2];

  always_ff @(posedge clk) begin
    if (b2_piece && !b2_flush && b2_slot < SLOTS) begin
      for (int c = 0; c < 2; c++) begin
        slot_sum[b2_slot][c] <= (b2_open ? 20'sd0 : slot_sum[b2_slot][c]) + b2_finger[c];
      end
    end
  end

  // decision records

  logic [2:0]         record_alloc;
  logic [2:0]         record_head;
  logic [2:0]         record_issue;
  logic               record_filled [RECORDS];
  logic               record_need_carry [RECORDS];
  logic               record_need_stage_1 [RECORDS];
  logic               record_issued_carry [RECORDS];
  logic               record_issued_stage_1 [RECORDS];
  logic               record_got_carry [RECORDS];
  logic               record_got_stage_1 [RECORDS];
  logic               record_write_main [RECORDS];
  logic               record_write_zero [RECORDS];
  logic [7:0]         record_main_address [RECORDS];
  logic [7:0]         record_second_address [RECORDS];
  logic signed [19:0] record_sum [RECORDS][2];
  logic               head_main_written;

  logic [1:0] head_index;
  logic [1:0] issue_index;
  logic       head_ready;
  logic       issue_ready;
  logic       issue_carry;
  logic       issue_stage_1;
  logic       issue_skip;
  logic       write_main_now;
  logic       write_zero_now;
  logic       record_pop;
  logic [1:0] data_index;

  assign record_alloc_index = record_alloc[1:0];
  assign record_room        = (record_alloc - record_head) < 3'(RECORDS);
  assign head_index         = record_head[1:0];
  assign issue_index        = record_issue[1:0];

  function automatic logic record_complete(input logic need_carry, input logic got_carry,
                                           input logic need_stage_1, input logic got_stage_1);
    return (~need_carry | got_carry) & (~need_stage_1 | got_stage_1);
  endfunction

  assign head_ready = record_head != record_issue && record_filled[head_index]
                    && record_complete(record_need_carry[head_index], record_got_carry[head_index],
                                       record_need_stage_1[head_index], record_got_stage_1[head_index]);

  assign issue_ready   = record_issue != record_alloc && record_filled[issue_index];
  assign issue_carry   = issue_ready & record_need_carry[issue_index] & ~record_issued_carry[issue_index];
  assign issue_stage_1 = issue_ready & ~issue_carry & record_need_stage_1[issue_index]
                       & ~record_issued_stage_1[issue_index];
  assign issue_skip    = issue_ready & ~issue_carry & ~issue_stage_1;

  assign write_main_now = head_ready & record_write_main[head_index] & ~head_main_written;
  assign write_zero_now = head_ready & ~write_main_now & record_write_zero[head_index];

  // returning reads belong to the oldest record still waiting for one
  always_comb begin
    data_index = head_index;
    for (int i = RECORDS - 1; i >= 0; i--) begin
      logic [1:0] index;
      index = head_index + 2'(i);
      if ((record_issued_carry[index] && !record_got_carry[index])
          || (record_issued_stage_1[index] && !record_got_stage_1[index])) begin
        data_index = index;
      end
    end
  end

  // regenerator requests
  logic             x0_valid;
  logic [3:0]       x0_lane;
  logic [3:0]       x0_slot;
  logic             x0_blocked;
  logic [7:0]       x0_written;
  logic [4:0]       x0_symbol;
  logic             x0_old;
  logic [4:0]       x0_user;
  logic [5:0]       x0_crossing;
  logic             x0_crossing_symbol;
  logic             x0_two_reads;
  logic             x0_emit;
  logic             x0_done;
  logic [LANES-1:0] x_select;
  logic             x_load;

  // a stage 2 crossing symbol reads P1 first and P2 at least four cycles later, both in order
  localparam int SECOND = 4;

  logic [8:0] second_entry [SECOND];
  logic [2:0] second_count;
  logic [1:0] second_read;
  logic [1:0] second_write;
  logic [3:0] first_age;
  logic [2:0] second_ready;
  logic       second_emit;
  logic       take_second;
  logic       take_first;

  assign x0_crossing_symbol = ~x0_old & ({1'b0, x0_symbol} >= x0_crossing);
  assign x0_two_reads       = x0_crossing_symbol & (stage == STAGE_2);
  assign x0_emit            = x0_valid & ~x0_blocked & (~x0_two_reads | (second_count != 3'(SECOND)));
  assign second_emit        = second_ready != 3'd0;
  assign x_select           = lowest(request_valid & ~request_take);

  logic port_load;
  logic port_take_x;
  logic port_take_write;
  logic port_take_read;

  // the regenerator lanes and the records take turns on the port
  logic x_wants;
  logic record_wants;
  logic last_was_x;

  assign port_load       = ~decision_valid | decision_ready;
  assign x_wants         = (second_emit | x0_emit) & (x_in_flight < 4'(X_QUEUE));
  assign record_wants    = write_main_now | write_zero_now | issue_carry | issue_stage_1;
  assign port_take_x     = port_load & x_wants & (~record_wants | ~last_was_x);
  assign port_take_write = port_load & ~port_take_x & (write_main_now | write_zero_now);
  assign port_take_read  = port_load & ~port_take_x & ~port_take_write & (issue_carry | issue_stage_1);
  assign record_pop      = port_take_write & (write_zero_now | ~record_write_zero[head_index]);
  assign take_second     = port_take_x & second_emit;
  assign take_first      = port_take_x & ~second_emit & x0_two_reads;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      last_was_x <= 1'b0;
    end else if (port_take_x) begin
      last_was_x <= 1'b1;
    end else if (port_take_write || port_take_read) begin
      last_was_x <= 1'b0;
    end
  end

  assign x0_done = port_take_x & ~second_emit;
  assign x_load  = (~x0_valid | x0_done) & (x_select != '0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      x0_valid     <= 1'b0;
      request_take <= '0;
      second_count <= '0;
      second_read  <= '0;
      second_write <= '0;
      second_ready <= '0;
      first_age    <= '0;
    end else begin
      request_take <= x_load ? x_select : '0;
      if (x_load) begin
        x0_valid <= 1'b1;
      end else if (x0_done) begin
        x0_valid <= 1'b0;
      end
      second_count <= second_count + {2'd0, take_first} - {2'd0, take_second};
      if (take_first) begin
        second_write <= second_write + 2'd1;
      end
      if (take_second) begin
        second_read <= second_read + 2'd1;
      end
      first_age    <= {first_age[2:0], port_granted && port_kind == READ_CARRY_1};
      second_ready <= second_ready + {2'd0, first_age[3]} - {2'd0, take_second};
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      second_entry[second_write] <= {x0_lane, x0_user};
    end
  end

  // A decision is read for regeneration only once its word is written. The read waits while a piece of
  // its symbol is still in a lane or ahead of the multipliers, its slot is open or its record unwritten.
  logic [3:0] x0_tag_slot;
  logic       x0_open;
  logic       x0_pending;
  logic       x0_upstream;

  always_comb begin
    x0_upstream = c1_valid && !c1_flush && c1_symbol == x0_symbol && c1_old == x0_old
                  && (stage == STAGE_HIGH_RATE || c1_lane_slot == x0_slot);
    for (int l = 0; l < LANES; l++) begin
      if ((stage == STAGE_HIGH_RATE || lane_slot[l] == x0_slot)
          && ((dump_valid[l] && dump_symbol[l] == x0_symbol && dump_old[l] == x0_old)
              || (acc_pending[l] && pending_symbol[l] == x0_symbol && pending_old[l] == x0_old))) begin
        x0_upstream = 1'b1;
      end
    end
  end

  assign x0_written  = !x0_crossing_symbol ? symbol_address(stage, x0_user, x0_symbol)
                                            : carry_address(stage, x0_user, x0_symbol[2:0]);
  assign x0_tag_slot = (stage == STAGE_HIGH_RATE) ? {1'b0, x0_symbol[2:0]} : x0_slot;
  assign x0_open     = tag_valid[x0_tag_slot] && tag_old[x0_tag_slot] == x0_old && tag_symbol[x0_tag_slot] == x0_symbol;

  always_comb begin
    x0_pending = 1'b0;
    for (int i = 0; i < RECORDS; i++) begin
      if ({1'b0, 2'(i) - record_head[1:0]} < record_alloc - record_head
          && ((record_write_main[i] && record_main_address[i] == x0_written)
              || (record_write_zero[i] && record_second_address[i] == x0_written))) begin
        x0_pending = 1'b1;
      end
    end
  end

  assign x0_blocked = x0_upstream | x0_open | x0_pending;

  always_ff @(posedge clk) begin
    if (x_load) begin
      x0_lane     <= lane_index(x_select);
      x0_symbol   <= '0;
      x0_old      <= 1'b0;
      x0_user     <= '0;
      x0_crossing <= '0;
      x0_slot     <= '0;
      for (int l = 0; l < LANES; l++) begin
        if (x_select[l]) begin
          x0_symbol   <= request_symbol[l];
          x0_old      <= request_old[l];
          x0_user     <= regen_user[l];
          x0_crossing <= regen_crossing[l];
          x0_slot     <= regen_slot[l];
        end
      end
    end
  end

  // decision port request, one a cycle

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
    end else if (port_load) begin
      decision_valid <= port_take_x | port_take_write | port_take_read;
    end
  end

  always_ff @(posedge clk) begin
    if (port_take_x) begin
      decision_write <= 1'b0;
      port_lane      <= second_emit ? second_entry[second_read][8:5] : x0_lane;
      if (second_emit) begin
        decision_address <= carry_address(STAGE_2, second_entry[second_read][4:0], 3'd0);
        port_kind        <= READ_CARRY_2;
      end else if (!x0_crossing_symbol) begin
        decision_address <= symbol_address(stage, x0_user, x0_symbol);
        port_kind        <= READ_SYMBOL;
      end else if (stage != STAGE_2) begin
        decision_address <= carry_address(stage, x0_user, x0_symbol[2:0]);
        port_kind        <= READ_CARRY;
      end else begin
        decision_address <= carry_address(2'd1, x0_user, x0_symbol[2:0]);
        port_kind        <= READ_CARRY_1;
      end
    end else if (port_take_write) begin
      decision_write   <= 1'b1;
      port_kind        <= READ_NONE;
      if (write_main_now) begin
        decision_address <= record_main_address[head_index];
        decision_data    <= {saturate_16(22'(record_sum[head_index][0])), saturate_16(22'(record_sum[head_index][1]))};
      end else begin
        decision_address <= record_second_address[head_index];
        decision_data    <= '0;
      end
    end else if (port_take_read) begin
      decision_write <= 1'b0;
      if (issue_carry) begin
        decision_address <= record_second_address[issue_index];
        port_kind        <= READ_RECORD_CARRY;
      end else begin
        decision_address <= record_main_address[issue_index];
        port_kind        <= READ_RECORD_STAGE_1;
      end
    end
  end

  // record bookkeeping

  logic b2_record_fill;

  assign b2_record_fill = b2_piece & b2_evict;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_alloc      <= '0;
      record_head       <= '0;
      record_issue      <= '0;
      head_main_written <= 1'b0;
      for (int i = 0; i < RECORDS; i++) begin
        record_filled[i]         <= 1'b0;
        record_issued_carry[i]   <= 1'b0;
        record_issued_stage_1[i] <= 1'b0;
        record_got_carry[i]      <= 1'b0;
        record_got_stage_1[i]    <= 1'b0;
      end
    end else begin
      if (c1_advance && c1_record) begin
        record_alloc                                 <= record_alloc + 3'd1;
        record_filled[record_alloc_index]            <= ~c1_evict;
        record_issued_carry[record_alloc_index]      <= 1'b0;
        record_issued_stage_1[record_alloc_index]    <= 1'b0;
        record_got_carry[record_alloc_index]         <= 1'b0;
        record_got_stage_1[record_alloc_index]       <= 1'b0;
      end
      if (b2_record_fill) begin
        record_filled[b2_record] <= 1'b1;
      end
      if (port_take_read && issue_carry) begin
        record_issued_carry[issue_index] <= 1'b1;
      end
      if (port_take_read && issue_stage_1) begin
        record_issued_stage_1[issue_index] <= 1'b1;
      end
      if (issue_skip) begin
        record_issue <= record_issue + 3'd1;
      end
      if (d4_kind == READ_RECORD_CARRY) begin
        record_got_carry[data_index] <= 1'b1;
      end
      if (d4_kind == READ_RECORD_STAGE_1) begin
        record_got_stage_1[data_index] <= 1'b1;
      end
      if (record_pop) begin
        record_head       <= record_head + 3'd1;
        head_main_written <= 1'b0;
      end else if (port_take_write && write_main_now) begin
        head_main_written <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c1_advance && c1_record) begin
      record_need_carry[record_alloc_index]     <= c1_evict & c1_completion & c1_carry_valid;
      record_need_stage_1[record_alloc_index]   <= c1_evict & (stage == STAGE_2) & ~c1_crossing_symbol;
      record_write_main[record_alloc_index]     <= c1_evict;
      record_write_zero[record_alloc_index]     <= c1_zero;
      record_main_address[record_alloc_index]   <= c1_main_address;
      record_second_address[record_alloc_index] <= c1_second_address;
    end
    if (b2_record_fill) begin
      record_sum[b2_record][0] <= slot_sum[b2_slot][0];
      record_sum[b2_record][1] <= slot_sum[b2_slot][1];
    end
    for (int c = 0; c < 2; c++) begin
      if (d4_kind == READ_RECORD_CARRY) begin
        record_sum[data_index][c] <= record_sum[data_index][c] + 20'(d4_scaled[c]);
      end else if (d4_kind == READ_RECORD_STAGE_1) begin
        record_sum[data_index][c] <= add_back(record_sum[data_index][c], d4_scaled[c]);
      end
    end
  end


  assign idle = despread_drained & (event_count == 5'd0) & (lane_pending == '0)
              & ~m0_piece & ~m1_piece & ~v_piece & ~b1_piece & ~b2_piece
              & ~m0_x & ~m1_x & (x_write == '0) & (x_queue_count == 4'd0)
              & (record_alloc == record_head) & ~x0_valid & ~decision_valid & (second_count == 3'd0)
              & (read_kind[0] == READ_NONE) & (read_kind[1] == READ_NONE) & (read_kind[2] == READ_NONE)
              & (d1_kind == READ_NONE) & (d2_kind == READ_NONE) & (d3_kind == READ_NONE) & (d4_kind == READ_NONE);

  // records never outrun the data they wait for
  record_order : assert property (@(posedge clk)
    (d4_kind == READ_RECORD_CARRY || d4_kind == READ_RECORD_STAGE_1) |-> record_filled[data_index]);

endmodule
