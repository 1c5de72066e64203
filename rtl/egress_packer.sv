module egress_packer (
  input  logic             clk,
  input  logic             core_reset_n,

  input  logic             result_valid,
  input  logic [15:0]      result_number,
  input  logic [15:0]      result_cycles,
  input  logic [22:0]      result_mask,
  input  logic [22:0][1:0] result_sf_code,
  output logic             symbols_taken,

  input  logic [7:0]       dropped_blocks,
  input  logic [7:0]       dropped_packets,
  input  logic [7:0]       refused_writes,
  output logic             counters_take,

  output logic             decision_read_valid,
  output logic [7:0]       decision_read_address,
  input  logic             decision_read_ready,
  input  logic [31:0]      decision_read_data,
  input  logic             decision_read_data_valid,

  output logic             residual_read_valid,
  output logic [7:0]       residual_read_chip,
  input  logic             residual_read_ready,
  input  logic [47:0]      residual_read_data_a0,
  input  logic [47:0]      residual_read_data_a1,
  input  logic             residual_read_data_valid,
  output logic             residual_read_done,

  output logic             egr_valid,
  output logic             egr_last,
  output logic [63:0]      egr_data,
  input  logic             egr_ready
);

  localparam int DEPTH = 8;

  typedef enum logic [3:0] {
    SEND_RESET_STATUS,
    WAIT_RESULT,
    SEND_SYMBOLS_HEADER,
    NEXT_USER,
    READ_SYMBOLS,
    DRAIN_SYMBOLS,
    SEND_RESIDUAL_HEADER,
    READ_RESIDUAL,
    DRAIN_RESIDUAL
  } packer_state_t;

  packer_state_t state;

  // beat queue
  // an entry is claimed when its read is issued and filled when the data returns. returning data
  // always has a place however long egr_ready stays low
  logic [63:0] entry_data [DEPTH];
  logic        entry_last [DEPTH];
  logic        entry_single [DEPTH];
  logic [3:0]  claim_pointer;
  logic [3:0]  fill_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  entries_claimed;
  logic        queue_settled;
  logic        room_one;
  logic        room_two;

  assign entries_claimed = claim_pointer - read_pointer;
  assign queue_settled   = claim_pointer == fill_pointer;
  assign room_one        = entries_claimed < 4'(DEPTH);
  assign room_two        = entries_claimed < 4'(DEPTH - 1);

  // block result
  logic             result_pending;
  logic [15:0]      block_number;
  logic [15:0]      block_cycles;
  logic [22:0]      block_mask;
  logic [22:0][1:0] block_sf_code;

  // header beats
  // a header is claimed in one cycle and written into the queue in the next, which keeps the room
  // check off the queue's write enables
  logic          push_header;
  logic          header_last;
  logic          header_write;
  packer_state_t header_state;
  logic [23:0]   counters_seen;
  logic [63:0]   header_data;

  always_comb begin
    push_header = 1'b0;
    header_last = 1'b1;
    case (state)
      SEND_RESET_STATUS: begin
        push_header = queue_settled & room_one;
      end
      WAIT_RESULT: begin
        push_header = result_pending & queue_settled & room_one;
      end
      SEND_SYMBOLS_HEADER: begin
        push_header = queue_settled & room_one;
        header_last = block_mask == '0;
      end
      SEND_RESIDUAL_HEADER: begin
        push_header = queue_settled & room_one;
        header_last = 1'b0;
      end
      default: begin
      end
    endcase
  end

  // the parser clears its counters in the cycle that they are seen here
  assign counters_take = push_header & (state == WAIT_RESULT);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      header_write  <= 1'b0;
      header_state  <= SEND_RESET_STATUS;
      counters_seen <= '0;
    end else begin
      header_write <= push_header;
      if (push_header) begin
        header_state <= state;
      end
      if (counters_take) begin
        counters_seen <= {dropped_blocks, dropped_packets, refused_writes};
      end
    end
  end

  always_comb begin
    header_data = '0;
    case (header_state)
      SEND_RESET_STATUS: begin
        header_data[63:60] = 4'd1;
        header_data[59]    = 1'b1;
      end
      WAIT_RESULT: begin
        header_data[63:60] = 4'd1;
        header_data[55:40] = block_number;
        header_data[39:24] = block_cycles;
        header_data[23:0]  = counters_seen;
      end
      SEND_SYMBOLS_HEADER: begin
        header_data[63:60] = 4'd2;
        header_data[55:40] = block_number;
        header_data[22:0]  = block_mask;
      end
      default: begin
        header_data[63:60] = 4'd3;
        header_data[55:40] = block_number;
      end
    endcase
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      result_pending <= 1'b0;
    end else if (result_valid) begin
      result_pending <= 1'b1;
    end else if (state == WAIT_RESULT && push_header) begin
      result_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      block_number  <= '0;
      block_cycles  <= '0;
      block_mask    <= '0;
      block_sf_code <= '0;
    end else if (result_valid) begin
      block_number  <= result_number;
      block_cycles  <= result_cycles;
      block_mask    <= result_mask;
      block_sf_code <= result_sf_code;
    end
  end

  // user scan
  logic [22:0] users_left;
  logic [7:0]  user_base;
  logic [5:0]  user_symbols;
  logic        user_final;
  logic [5:0]  symbol_index;
  logic [4:0]  next_user;
  logic [5:0]  next_symbols;
  logic [7:0]  next_base;

  always_comb begin
    next_user = '0;
    for (int u = 22; u >= 0; u--) begin
      if (users_left[u]) begin
        next_user = 5'(u);
      end
    end

    if (next_user < 5'd3) begin
      next_symbols = 6'd32;
      next_base    = {1'b0, next_user[1:0], 5'd0};
    end else begin
      next_base = 8'd84 + {1'b0, next_user, 2'b00};
      case (block_sf_code[next_user])
        2'd2:    next_symbols = 6'd2;
        2'd3:    next_symbols = 6'd1;
        default: next_symbols = 6'd4;
      endcase
    end
  end

  // decision reads, two words a beat
  logic issue_symbol;
  logic symbol_first;
  logic user_done;

  assign symbol_first = ~symbol_index[0];
  assign issue_symbol = (state == READ_SYMBOLS) & (~decision_read_valid | decision_read_ready)
                      & (~symbol_first | room_one);
  assign user_done    = symbol_index + 6'd1 == user_symbols;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      decision_read_valid   <= 1'b0;
      decision_read_address <= '0;
    end else if (!decision_read_valid || decision_read_ready) begin
      decision_read_valid <= issue_symbol;
      if (issue_symbol) begin
        decision_read_address <= user_base + {2'b00, symbol_index};
      end
    end
  end

  // residual reads, both antennas of a chip at once
  logic       issue_residual;
  logic [7:0] residual_chip;

  assign issue_residual = (state == READ_RESIDUAL) & (~residual_read_valid | residual_read_ready) & room_two;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      residual_read_valid <= 1'b0;
      residual_read_chip  <= '0;
    end else if (!residual_read_valid || residual_read_ready) begin
      residual_read_valid <= issue_residual;
      if (issue_residual) begin
        residual_read_chip <= residual_chip;
      end
    end
  end

  // packet sequence
  logic requests_idle;

  assign requests_idle = ~decision_read_valid & ~residual_read_valid & queue_settled;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      state              <= SEND_RESET_STATUS;
      users_left         <= '0;
      user_base          <= '0;
      user_symbols       <= '0;
      user_final         <= 1'b0;
      symbol_index       <= '0;
      residual_chip      <= '0;
      symbols_taken      <= 1'b0;
      residual_read_done <= 1'b0;
    end else begin
      symbols_taken      <= 1'b0;
      residual_read_done <= 1'b0;

      case (state)
        SEND_RESET_STATUS: begin
          if (push_header) begin
            state <= WAIT_RESULT;
          end
        end

        WAIT_RESULT: begin
          if (push_header) begin
            state <= SEND_SYMBOLS_HEADER;
          end
        end

        SEND_SYMBOLS_HEADER: begin
          if (push_header) begin
            users_left <= block_mask;
            state      <= (block_mask == '0) ? DRAIN_SYMBOLS : NEXT_USER;
          end
        end

        NEXT_USER: begin
          user_base             <= next_base;
          user_symbols          <= next_symbols;
          user_final            <= (users_left & ~(23'd1 << next_user)) == '0;
          users_left[next_user] <= 1'b0;
          symbol_index          <= '0;
          state                 <= READ_SYMBOLS;
        end

        READ_SYMBOLS: begin
          if (issue_symbol) begin
            symbol_index <= symbol_index + 6'd1;
            if (user_done) begin
              state <= user_final ? DRAIN_SYMBOLS : NEXT_USER;
            end
          end
        end

        DRAIN_SYMBOLS: begin
          if (requests_idle) begin
            symbols_taken <= 1'b1;
            state         <= SEND_RESIDUAL_HEADER;
          end
        end

        SEND_RESIDUAL_HEADER: begin
          if (push_header) begin
            residual_chip <= '0;
            state         <= READ_RESIDUAL;
          end
        end

        READ_RESIDUAL: begin
          if (issue_residual) begin
            residual_chip <= residual_chip + 8'd1;
            if (residual_chip == 8'd255) begin
              state <= DRAIN_RESIDUAL;
            end
          end
        end

        DRAIN_RESIDUAL: begin
          if (requests_idle) begin
            residual_read_done <= 1'b1;
            state              <= WAIT_RESULT;
          end
        end

        default: begin
          state <= WAIT_RESULT;
        end
      endcase
    end
  end

  // queue claims
  logic       claim_symbol;
  logic [2:0] claim_index_next;

  assign claim_index_next = claim_pointer[2:0] + 3'd1;

  assign claim_symbol = issue_symbol & symbol_first;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      claim_pointer <= '0;
    end else if (push_header || claim_symbol) begin
      claim_pointer <= claim_pointer + 4'd1;
    end else if (issue_residual) begin
      claim_pointer <= claim_pointer + 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (push_header) begin
      entry_last[claim_pointer[2:0]]   <= header_last;
      entry_single[claim_pointer[2:0]] <= 1'b0;
    end else if (claim_symbol) begin
      entry_last[claim_pointer[2:0]]   <= user_final & (symbol_index + 6'd2 >= user_symbols);
      entry_single[claim_pointer[2:0]] <= user_symbols == 6'd1;
    end else if (issue_residual) begin
      entry_last[claim_pointer[2:0]]   <= 1'b0;
      entry_single[claim_pointer[2:0]] <= 1'b0;
      entry_last[claim_index_next]     <= residual_chip == 8'd255;
      entry_single[claim_index_next]   <= 1'b0;
    end
  end

  // queue fills
  logic        second_word;
  logic [31:0] first_word;
  logic        fill_symbol;
  logic [2:0]  fill_index;
  logic [2:0]  fill_index_next;

  assign fill_index      = fill_pointer[2:0];
  assign fill_index_next = fill_index + 3'd1;
  assign fill_symbol     = decision_read_data_valid & (entry_single[fill_index] | second_word);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fill_pointer <= '0;
      second_word  <= 1'b0;
    end else begin
      if (header_write || fill_symbol) begin
        fill_pointer <= fill_pointer + 4'd1;
      end else if (residual_read_data_valid) begin
        fill_pointer <= fill_pointer + 4'd2;
      end

      if (decision_read_data_valid && !entry_single[fill_index]) begin
        second_word <= ~second_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decision_read_data_valid && !second_word) begin
      first_word <= decision_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      entry_data[fill_index] <= header_data;
    end else if (fill_symbol) begin
      if (entry_single[fill_index]) begin
        entry_data[fill_index] <= {decision_read_data, 32'd0};
      end else begin
        entry_data[fill_index] <= {first_word, decision_read_data};
      end
    end else if (residual_read_data_valid) begin
      entry_data[fill_index]      <= {16'd0, residual_read_data_a0};
      entry_data[fill_index_next] <= {16'd0, residual_read_data_a1};
    end
  end

  // output register
  // egr_ready reaches the load enable through one gate, and the packer sees it only through the
  // read pointer a cycle later
  logic output_load;
  logic queue_filled;

  assign output_load  = egr_ready | ~egr_valid;
  assign queue_filled = fill_pointer != read_pointer;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      egr_valid    <= 1'b0;
      egr_last     <= 1'b0;
      egr_data     <= '0;
      read_pointer <= '0;
    end else if (output_load) begin
      egr_valid <= queue_filled;
      egr_last  <= queue_filled & entry_last[read_pointer[2:0]];
      egr_data  <= entry_data[read_pointer[2:0]];
      if (queue_filled) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

endmodule
