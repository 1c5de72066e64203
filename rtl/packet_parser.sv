module packet_parser (
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             ingress_reset_core_n,

  input  logic             beat_valid,
  input  logic             beat_last,
  input  logic [47:0]      beat_data,
  output logic             beat_ready,
  input  logic             discarded_packet,

  output logic             sample_write_valid,
  output logic             sample_write_buffer,
  output logic             sample_write_antenna,
  output logic [7:0]       sample_write_chip,
  output logic [47:0]      sample_write_word,

  output logic             block_ready,
  output logic             block_ready_buffer,
  output logic [15:0]      block_ready_number,
  input  logic             block_start,
  input  logic             block_end,

  output logic [22:0]      enable_mask,
  output logic [7:0]       mu_sic,
  output logic [7:0]       mu_1,
  output logic [7:0]       mu_2,
  output logic [7:0]       interpolation_tap,
  output logic [22:0][4:0] record_pointer,

  input  logic             block_running,
  input  logic [22:0]      running_mask,
  input  logic [22:0][4:0] running_pointer,

  output logic             table_write_valid,
  output logic [7:0]       table_write_address,
  output logic [63:0]      table_write_data,
  input  logic             table_write_ready,

  output logic [7:0]       dropped_blocks,
  output logic [7:0]       dropped_packets,
  output logic [7:0]       refused_writes,
  input  logic             counters_take
);

  localparam logic [3:0] TYPE_SAMPLES = 4'd1;
  localparam logic [3:0] TYPE_TABLE   = 4'd2;
  localparam logic [3:0] TYPE_SELECT  = 4'd3;
  localparam logic [3:0] TYPE_MASK    = 4'd4;
  localparam logic [3:0] TYPE_WEIGHTS = 4'd5;

  typedef enum logic [1:0] {
    PACKET_HEADER,
    PACKET_SAMPLES,
    PACKET_TABLE,
    PACKET_DISCARD
  } packet_state_t;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_WAITING,
    BUFFER_RUNNING
  } buffer_state_t;

  function automatic logic [7:0] counter_next(input logic [7:0] count, input logic take, input logic [1:0] increment);
    logic [8:0] sum;
    sum = (take ? 9'd0 : {1'b0, count}) + {7'd0, increment};
    return sum[8] ? 8'd255 : sum[7:0];
  endfunction

  // the packet state is also cleared by an ingress reset
  logic packet_reset_n;

  assign packet_reset_n = core_reset_n & ingress_reset_core_n;

  packet_state_t packet_state;
  packet_state_t packet_state_next;
  logic [9:0]    payload_count;
  logic [9:0]    payload_count_next;
  logic          discard_block;
  logic          discard_block_next;

  buffer_state_t buffer_state [2];
  logic [15:0]   buffer_number [2];
  logic          fill_buffer;
  logic          waiting_first;

  logic [511:0]  record;
  logic [4:0]    table_slot;
  logic [2:0]    table_word;
  logic          table_pending;
  logic          slot_in_use;

  logic          packet_open;
  logic          packet_open_block;
  logic          packet_cut;

  // header fields
  logic [3:0] header_type;
  logic [4:0] header_user;
  logic       take;
  logic       free_buffer;
  logic       free_choice;

  assign header_type = beat_data[47:44];
  assign header_user = beat_data[12:8];
  assign take        = beat_valid & beat_ready;
  assign free_buffer = (buffer_state[0] == BUFFER_FREE) | (buffer_state[1] == BUFFER_FREE);
  assign free_choice = buffer_state[0] != BUFFER_FREE;

  // configuration packets wait until the queued table record has been written
  assign beat_ready = ~(packet_state == PACKET_HEADER & table_pending & header_type != TYPE_SAMPLES);

  // packet decode
  logic start_fill;
  logic complete_fill;
  logic abort_fill;
  logic start_table;
  logic commit_table;
  logic set_pointer;
  logic set_mask;
  logic set_weights;
  logic count_block;
  logic count_packet;
  logic count_refused;

  always_comb begin
    packet_state_next  = packet_state;
    payload_count_next = payload_count;
    discard_block_next = discard_block;
    start_fill         = 1'b0;
    complete_fill      = 1'b0;
    abort_fill         = 1'b0;
    start_table        = 1'b0;
    commit_table       = 1'b0;
    set_pointer        = 1'b0;
    set_mask           = 1'b0;
    set_weights        = 1'b0;
    count_block        = 1'b0;
    count_packet       = 1'b0;
    count_refused      = 1'b0;

    if (take) begin
      case (packet_state)
        PACKET_HEADER: begin
          payload_count_next = '0;
          case (header_type)
            TYPE_SAMPLES: begin
              if (beat_last) begin
                count_block = 1'b1;
              end else if (free_buffer) begin
                start_fill        = 1'b1;
                packet_state_next = PACKET_SAMPLES;
              end else begin
                discard_block_next = 1'b1;
                packet_state_next  = PACKET_DISCARD;
              end
            end

            TYPE_TABLE: begin
              if (beat_last) begin
                count_packet = 1'b1;
              end else begin
                start_table       = 1'b1;
                packet_state_next = PACKET_TABLE;
              end
            end

            TYPE_SELECT,
            TYPE_MASK,
            TYPE_WEIGHTS: begin
              if (!beat_last) begin
                discard_block_next = 1'b0;
                packet_state_next  = PACKET_DISCARD;
              end else if (header_type == TYPE_MASK) begin
                set_mask = 1'b1;
              end else if (header_type == TYPE_WEIGHTS) begin
                set_weights = 1'b1;
              end else if (header_user <= 5'd22) begin
                set_pointer = 1'b1;
              end else begin
                count_packet = 1'b1;
              end
            end

            default: begin
              if (beat_last) begin
                count_packet = 1'b1;
              end else begin
                discard_block_next = 1'b0;
                packet_state_next  = PACKET_DISCARD;
              end
            end
          endcase
        end

        PACKET_SAMPLES: begin
          payload_count_next = payload_count + 10'd1;
          if (beat_last) begin
            packet_state_next = PACKET_HEADER;
            if (payload_count == 10'd511) begin
              complete_fill = 1'b1;
            end else begin
              abort_fill  = 1'b1;
              count_block = 1'b1;
            end
          end else if (payload_count == 10'd511) begin
            abort_fill         = 1'b1;
            discard_block_next = 1'b1;
            packet_state_next  = PACKET_DISCARD;
          end
        end

        PACKET_TABLE: begin
          payload_count_next = payload_count + 10'd1;
          if (beat_last) begin
            packet_state_next = PACKET_HEADER;
            if (payload_count != 10'd15) begin
              count_packet = 1'b1;
            end else if (slot_in_use) begin
              count_refused = 1'b1;
            end else begin
              commit_table = 1'b1;
            end
          end else if (payload_count == 10'd15) begin
            discard_block_next = 1'b0;
            packet_state_next  = PACKET_DISCARD;
          end
        end

        default: begin
          if (beat_last) begin
            packet_state_next = PACKET_HEADER;
            count_block       = discard_block;
            count_packet      = ~discard_block;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge packet_reset_n) begin
    if (!packet_reset_n) begin
      packet_state  <= PACKET_HEADER;
      payload_count <= '0;
      discard_block <= 1'b0;
    end else begin
      packet_state  <= packet_state_next;
      payload_count <= payload_count_next;
      discard_block <= discard_block_next;
    end
  end

  // cut packet detection
  // these copies follow the packet state, and only a core reset clears them. after an ingress reset
  // an open copy beside a packet state at the header marks a cut packet
  assign packet_cut = packet_open & (packet_state == PACKET_HEADER);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      packet_open       <= 1'b0;
      packet_open_block <= 1'b0;
    end else begin
      packet_open       <= packet_state_next != PACKET_HEADER;
      packet_open_block <= (packet_state_next == PACKET_SAMPLES)
                         | (packet_state_next == PACKET_DISCARD & discard_block_next);
    end
  end

  // sample writes
  // a taken beat is written whole: an ingress reset right after the last beat's take leaves the block complete
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sample_write_valid <= 1'b0;
    end else begin
      sample_write_valid <= take & (packet_state == PACKET_SAMPLES);
    end
  end

  always_ff @(posedge clk) begin
    sample_write_buffer  <= fill_buffer;
    sample_write_antenna <= payload_count[0];
    sample_write_chip    <= payload_count[8:1];
    sample_write_word    <= beat_data;
  end

  // input buffers
  logic release_fill;
  logic start_taken [2];
  logic other_waiting [2];

  assign release_fill = abort_fill | (packet_cut & packet_open_block);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      start_taken[b] = block_start & block_ready & (block_ready_buffer == 1'(b));
    end
    for (int b = 0; b < 2; b++) begin
      other_waiting[b] = (buffer_state[1-b] == BUFFER_WAITING) & ~start_taken[1-b];
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      fill_buffer     <= 1'b0;
      waiting_first   <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        case (buffer_state[b])
          BUFFER_FREE: begin
            if (start_fill && free_choice == 1'(b)) begin
              buffer_state[b] <= BUFFER_FILLING;
            end
          end
          BUFFER_FILLING: begin
            if (complete_fill) begin
              buffer_state[b] <= BUFFER_WAITING;
            end else if (release_fill) begin
              buffer_state[b] <= BUFFER_FREE;
            end
          end
          BUFFER_WAITING: begin
            if (start_taken[b]) begin
              buffer_state[b] <= BUFFER_RUNNING;
            end
          end
          default: begin
            if (block_end) begin
              buffer_state[b] <= BUFFER_FREE;
            end
          end
        endcase
      end

      if (start_fill) begin
        fill_buffer <= free_choice;
      end

      if (complete_fill) begin
        waiting_first <= other_waiting[fill_buffer] ? ~fill_buffer : fill_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_fill) begin
      buffer_number[free_choice] <= beat_data[15:0];
    end
  end

  always_comb begin
    block_ready = (buffer_state[0] == BUFFER_WAITING) | (buffer_state[1] == BUFFER_WAITING);
    if ((buffer_state[0] == BUFFER_WAITING) && (buffer_state[1] == BUFFER_WAITING)) begin
      block_ready_buffer = waiting_first;
    end else begin
      block_ready_buffer = buffer_state[1] == BUFFER_WAITING;
    end
    block_ready_number = buffer_number[block_ready_buffer];
  end

  // host registers
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      enable_mask       <= '0;
      mu_sic            <= 8'd128;
      mu_1              <= 8'd128;
      mu_2              <= 8'd128;
      interpolation_tap <= 8'd0;
      for (int u = 0; u < 23; u++) begin
        record_pointer[u] <= 5'(u);
      end
    end else begin
      if (set_mask) begin
        enable_mask <= beat_data[22:0];
      end
      if (set_weights) begin
        mu_sic            <= beat_data[31:24];
        mu_1              <= beat_data[23:16];
        mu_2              <= beat_data[15:8];
        interpolation_tap <= beat_data[7:0];
      end
      if (set_pointer) begin
        record_pointer[header_user] <= beat_data[4:0];
      end
    end
  end

  // slot in use, checked against the slot of the table packet being collected
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      slot_in_use <= 1'b0;
    end else begin
      slot_in_use <= 1'b0;
      for (int u = 0; u < 23; u++) begin
        if ((enable_mask[u] && record_pointer[u] == table_slot)
            || (block_running && running_mask[u] && running_pointer[u] == table_slot)) begin
          slot_in_use <= 1'b1;
        end
      end
    end
  end

  // table record queue
  // payload beats shift in 32 bits at a time and the words shift out 64 bits at a time, word 0 first
  logic table_write_taken;

  assign table_write_taken   = table_write_valid & table_write_ready;
  assign table_write_valid   = table_pending;
  assign table_write_address = {table_slot, table_word};
  assign table_write_data    = record[511:448];

  always_ff @(posedge clk) begin
    if (take && packet_state == PACKET_TABLE) begin
      record <= {record[479:0], beat_data[31:0]};
    end else if (table_write_taken) begin
      record <= {record[447:0], 64'd0};
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      table_slot    <= '0;
      table_word    <= '0;
      table_pending <= 1'b0;
    end else begin
      if (start_table) begin
        table_slot <= beat_data[4:0];
      end

      if (commit_table) begin
        table_pending <= 1'b1;
        table_word    <= '0;
      end else if (table_write_taken) begin
        table_word <= table_word + 3'd1;
        if (table_word == 3'd7) begin
          table_pending <= 1'b0;
        end
      end
    end
  end

  // status counters
  logic [1:0] block_increment;
  logic [1:0] packet_increment;
  logic [1:0] refused_increment;

  assign block_increment   = {1'b0, count_block | (packet_cut & packet_open_block)};
  assign packet_increment  = {1'b0, count_packet | (packet_cut & ~packet_open_block)} + {1'b0, discarded_packet};
  assign refused_increment = {1'b0, count_refused};

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      dropped_blocks  <= '0;
      dropped_packets <= '0;
      refused_writes  <= '0;
    end else begin
      dropped_blocks  <= counter_next(dropped_blocks, counters_take, block_increment);
      dropped_packets <= counter_next(dropped_packets, counters_take, packet_increment);
      refused_writes  <= counter_next(refused_writes, counters_take, refused_increment);
    end
  end

endmodule
