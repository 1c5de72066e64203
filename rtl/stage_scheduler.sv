module stage_scheduler #(
  parameter int LANES = 12
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   sample_write_valid,
  input  logic                   sample_write_buffer,
  input  logic                   sample_write_antenna,
  input  logic [7:0]             sample_write_chip,
  input  logic [47:0]            sample_write_word,
  input  logic                   block_ready,
  input  logic                   block_ready_buffer,
  input  logic [15:0]            block_ready_number,
  output logic                   block_start,
  output logic                   block_end,
  input  logic [22:0]            enable_mask,
  input  logic [7:0]             mu_sic,
  input  logic [7:0]             mu_1,
  input  logic [7:0]             mu_2,
  input  logic [7:0]             interpolation_tap,
  input  logic [22:0][4:0]       record_pointer,
  output logic                   block_running,
  output logic [22:0]            running_mask,
  output logic [22:0][4:0]       running_pointer,
  input  logic                   table_write_valid,
  input  logic [7:0]             table_write_address,
  input  logic [63:0]            table_write_data,
  output logic                   table_write_ready,

  output logic                   result_valid,
  output logic [15:0]            result_number,
  output logic [15:0]            result_cycles,
  output logic [22:0]            result_mask,
  output logic [22:0][1:0]       result_sf_code,
  input  logic                   symbols_taken,
  input  logic                   decision_read_valid,
  input  logic [7:0]             decision_read_address,
  output logic                   decision_read_ready,
  output logic                   decision_read_data_valid,
  input  logic                   residual_read_valid,
  input  logic [7:0]             residual_read_chip,
  output logic                   residual_read_ready,
  output logic                   residual_read_data_valid,
  input  logic                   residual_read_done,

  output logic [9:0]             residual_enable,
  output logic [9:0]             residual_write_enable,
  output logic [9:0][7:0]        residual_address,
  output logic [9:0][47:0]       residual_write_data,
  input  logic [95:0]            update_words,

  output logic                   sums_read_enable,
  output logic [7:0]             sums_read_address,
  output logic                   sums_write_enable,
  output logic [7:0]             sums_write_address,

  output logic                   table_enable,
  output logic                   table_write_enable,
  output logic [7:0]             table_address,
  output logic [63:0]            table_data,
  input  logic [63:0]            table_read_data,

  output logic                   decision_enable,
  output logic                   decision_write_enable,
  output logic [7:0]             decision_address,
  output logic [31:0]            decision_data,

  output logic [1:0]             combiner_stage,
  output logic [7:0]             sampled_mu_sic,
  output logic [7:0]             sampled_mu_1,
  output logic [7:0]             sampled_mu_2,
  output logic [7:0]             sampled_tap,
  output logic                   despread_done,
  input  logic                   despread_drained,
  input  logic                   combiner_idle,
  input  logic                   combiner_decision_valid,
  input  logic                   combiner_decision_write,
  input  logic [7:0]             combiner_decision_address,
  input  logic [31:0]            combiner_decision_data,
  input  logic                   combiner_regeneration_read,
  output logic                   combiner_decision_ready,

  output logic                   capture_valid,
  output logic                   correlator_active,
  output logic                   config_clear,
  output logic [LANES-1:0]       config_finger,
  output logic [LANES-1:0]       config_weights,
  output logic [LANES-1:0]       config_user,
  output logic [7:0]             config_phase,
  output logic [15:0]            config_a,
  output logic [7:0]             config_b,
  output logic [7:0]             config_d,
  output logic                   config_c2,
  output logic [7:0]             config_ovsf_mask,
  output logic                   config_half,
  output logic [31:0]            config_weight_value,
  output logic [15:0]            config_gain,
  output logic [1:0]             config_spreading,
  output logic [4:0]             config_user_number,
  output logic [5:0]             config_crossing,
  output logic [3:0]             config_slot,
  output logic                   config_carry_valid,
  output logic                   regen_active,
  output logic                   regen_clear,
  output logic                   regen_copy,
  output logic                   regen_paired,
  output logic                   regen_request_enable,
  input  logic [LANES-1:0]       regen_ready,
  output logic                   regen_chip_next,
  output logic                   tree_active,
  output logic                   update_active,
  output logic [3:0][1:0]        update_source_select
);

  localparam logic [1:0] STAGE_HIGH_RATE = 2'd0;
  localparam logic [1:0] STAGE_1         = 2'd1;
  localparam logic [1:0] STAGE_2         = 2'd2;

  // residual buffers of one antenna
  localparam logic [2:0] BUFFER_SUCCESSIVE = 3'd2;
  localparam logic [2:0] BUFFER_PIC1       = 3'd3;
  localparam logic [2:0] BUFFER_PIC2       = 3'd4;

  localparam logic [4:0] NO_USER = 5'd23;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_BEGIN,
    STATE_HIGH_RATE_LOAD,
    STATE_HIGH_RATE_DESPREAD,
    STATE_HIGH_RATE_SUBTRACT,
    STATE_STAGE_ENTER,
    STATE_VOICE_PREPARE,
    STATE_VOICE_STREAM,
    STATE_UPDATE_WAIT,
    STATE_UPDATE_RUN,
    STATE_FINISH
  } state_t;

  // first enabled user at or after a given one, up to a last one
  function automatic logic [4:0] next_user(input logic [22:0] mask, input logic [4:0] from, input logic [4:0] last);
    logic [4:0] found;
    found = NO_USER;
    for (int u = 22; u >= 0; u--) begin
      if (mask[u] && 5'(u) >= from && 5'(u) <= last) begin
        found = 5'(u);
      end
    end
    return found;
  endfunction

  function automatic logic [7:0] ovsf_mask(input logic [7:0] code, input logic [1:0] spreading);
    logic [7:0] mask;
    mask = '0;
    case (spreading)
      2'd0: begin
        for (int i = 0; i < 3; i++) begin
          mask[i] = code[2 - i];
        end
      end
      2'd1: begin
        for (int i = 0; i < 6; i++) begin
          mask[i] = code[5 - i];
        end
      end
      2'd2: begin
        for (int i = 0; i < 7; i++) begin
          mask[i] = code[6 - i];
        end
      end
      default: begin
        for (int i = 0; i < 8; i++) begin
          mask[i] = code[7 - i];
        end
      end
    endcase
    return mask;
  endfunction

  // first crossing symbol, (256 - M) >> log2(SF)
  function automatic logic [5:0] first_crossing(input logic [5:0] delay, input logic [1:0] spreading);
    logic [3:0] rounded;
    logic [5:0] eighths;
    rounded = 4'(({1'b0, delay} + 7'd7) >> 3);
    eighths = 6'd32 - {2'b00, rounded};
    case (spreading)
      2'd0:    return eighths;
      2'd1:    return {3'd0, eighths[5:3]};
      2'd2:    return {4'd0, eighths[5:4]};
      default: return {5'd0, eighths[5]};
    endcase
  endfunction

  state_t state;

  // the combiner reads a duplicate of the pass stage, which keeps the fan-out of the stage register in the scheduler
  logic [1:0] stage;

  // block state
  logic              running;
  logic [15:0]       block_number;
  logic [22:0]       carry_valid;
  logic [31:0]       slot_written;
  logic              last_valid;
  logic              input_buffer;
  logic              symbols_pending;
  logic              pic2_pending;
  logic [15:0]       cycle_count;
  logic [22:0][1:0]  spreading_code;
  logic [2:0]        high_rate_left;
  logic [2:0]        high_rate_source;
  logic [2:0]        high_rate_target;
  logic [2:0]        stage_source;
  logic [1:0]        high_rate_user;

  assign block_running  = running;
  assign result_mask    = running_mask;
  assign result_number  = block_number;
  assign result_sf_code = spreading_code;

  // pass controls
  logic       first_regeneration;
  logic       sums_valid;
  logic       has_despread;
  logic       has_regeneration;
  logic       group_pending;
  logic [4:0] group_next;
  logic       load_wanted;

  // engines, started by the sequencer
  logic       load_start;
  logic       load_high_rate;
  logic [4:0] load_first;
  logic [4:0] load_last;
  logic       load_busy;
  logic       census_start;
  logic [4:0] census_from;
  logic       census_busy;
  logic       census_found;
  logic       census_more;
  logic [4:0] census_first;
  logic [4:0] census_last;
  logic [4:0] census_next;
  logic       despread_start;
  logic       regen_start;
  logic       regen_read_old;
  logic       regen_write_sums;
  logic       update_start;
  logic       update_read_sums;
  logic [2:0] update_source;
  logic [2:0] update_target;
  logic [2:0] read_buffer;
  logic [2:0] write_buffer;

  logic [8:0] despread_count;
  logic       despread_running;
  logic [8:0] regen_count;
  logic       regen_running;
  logic [8:0] update_count;
  logic       update_running;
  logic       regen_busy;
  logic       all_regen_ready;
  logic       regen_read_sums;
  logic       regen_store_sums;
  logic       update_sums;
  logic [1:0] regeneration_source_next;
  logic       fused_update;
  logic       zero_busy;
  logic       load_settling;

  assign all_regen_ready = &regen_ready;

  // sequencer
  localparam logic [1:0] PREPARE_NONE   = 2'd0;
  localparam logic [1:0] PREPARE_CENSUS = 2'd1;
  localparam logic [1:0] PREPARE_LOAD   = 2'd2;
  localparam logic [1:0] PREPARE_DONE   = 2'd3;

  logic [2:0] high_rate_others;
  logic [1:0] high_rate_following;
  logic [1:0] prepare_phase;
  logic       prepare_census;
  logic       prepare_load;
  logic       prepare_ready;
  logic       subtract_done;

  // the next high-rate user or stage is loaded during the pass before
  assign high_rate_others    = high_rate_left & ~(3'b001 << high_rate_user);
  assign high_rate_following = high_rate_others[0] ? 2'd0 : high_rate_others[1] ? 2'd1 : 2'd2;
  assign prepare_ready       = prepare_phase == PREPARE_DONE && !load_busy;
  assign subtract_done       = state == STATE_HIGH_RATE_SUBTRACT && !update_running && !update_start;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state                <= STATE_IDLE;
      running              <= 1'b0;
      block_number         <= '0;
      running_mask         <= '0;
      running_pointer      <= '0;
      carry_valid          <= '0;
      slot_written         <= '0;
      last_valid           <= 1'b0;
      input_buffer         <= 1'b0;
      symbols_pending      <= 1'b0;
      pic2_pending         <= 1'b0;
      stage                <= STAGE_HIGH_RATE;
      combiner_stage       <= STAGE_HIGH_RATE;
      sampled_mu_sic       <= 8'd128;
      sampled_mu_1         <= 8'd128;
      sampled_mu_2         <= 8'd128;
      sampled_tap          <= 8'd0;
      high_rate_left       <= '0;
      high_rate_source     <= '0;
      high_rate_target     <= '0;
      stage_source         <= '0;
      high_rate_user       <= '0;
      first_regeneration   <= 1'b0;
      sums_valid           <= 1'b0;
      has_despread         <= 1'b0;
      has_regeneration     <= 1'b0;
      group_pending        <= 1'b0;
      group_next           <= '0;
      load_wanted          <= 1'b0;
      prepare_phase        <= PREPARE_NONE;
      regen_request_enable <= 1'b0;
    end else begin
      if (symbols_taken) begin
        symbols_pending <= 1'b0;
      end
      if (residual_read_done) begin
        pic2_pending <= 1'b0;
      end
      // record slots written since the last block start. a write in the start cycle counts for the next start
      if (state == STATE_BEGIN) begin
        slot_written <= '0;
      end
      if (table_write_valid && table_write_ready) begin
        slot_written[table_write_address[7:3]] <= 1'b1;
      end
      if (state == STATE_HIGH_RATE_DESPREAD && despread_running && despread_count == 9'd200) begin
        regen_request_enable <= 1'b1;
      end
      if (prepare_census) begin
        prepare_phase <= PREPARE_CENSUS;
      end else if (prepare_load) begin
        prepare_phase <= PREPARE_DONE;
      end else if (prepare_phase == PREPARE_CENSUS && !census_busy) begin
        prepare_phase <= census_found ? PREPARE_LOAD : PREPARE_DONE;
      end

      case (state)
        STATE_IDLE: begin
          if (block_ready && !symbols_pending) begin
            state <= STATE_BEGIN;
          end
        end

        // a carry word counts only after a consecutive block of the same record, in a slot not written since
        STATE_BEGIN: begin
          for (int u = 0; u < 23; u++) begin
            carry_valid[u] <= last_valid && running_mask[u] && enable_mask[u]
                            && record_pointer[u] == running_pointer[u]
                            && !slot_written[record_pointer[u]]
                            && block_ready_number == block_number + 16'd1;
          end
          running              <= 1'b1;
          last_valid           <= 1'b1;
          block_number         <= block_ready_number;
          running_mask         <= enable_mask;
          running_pointer      <= record_pointer;
          input_buffer         <= block_ready_buffer;
          sampled_mu_sic       <= mu_sic;
          sampled_mu_1         <= mu_1;
          sampled_mu_2         <= mu_2;
          sampled_tap          <= interpolation_tap;
          high_rate_left       <= enable_mask[2:0];
          high_rate_user       <= enable_mask[0] ? 2'd0 : enable_mask[1] ? 2'd1 : 2'd2;
          high_rate_source     <= {2'b00, block_ready_buffer};
          high_rate_target     <= BUFFER_SUCCESSIVE;
          stage_source         <= {2'b00, block_ready_buffer};
          stage                <= STAGE_HIGH_RATE;
          combiner_stage       <= STAGE_HIGH_RATE;
          prepare_phase        <= PREPARE_NONE;
          regen_request_enable <= 1'b0;
          state                <= (enable_mask[2:0] != '0) ? STATE_HIGH_RATE_LOAD : STATE_STAGE_ENTER;
        end

        STATE_HIGH_RATE_LOAD: begin
          if (prepare_ready && !prepare_load && !despread_running) begin
            state <= STATE_HIGH_RATE_DESPREAD;
          end
        end

        // the subtract pass follows the last read of the despread pass
        STATE_HIGH_RATE_DESPREAD: begin
          if ((!despread_running || despread_count >= 9'd255) && all_regen_ready && !despread_start) begin
            prepare_phase <= PREPARE_NONE;
            state         <= STATE_HIGH_RATE_SUBTRACT;
          end
        end

        STATE_HIGH_RATE_SUBTRACT: begin
          if (subtract_done) begin
            high_rate_left       <= high_rate_others;
            high_rate_user       <= high_rate_following;
            high_rate_source     <= high_rate_target;
            high_rate_target     <= high_rate_source;
            stage_source         <= high_rate_target;
            regen_request_enable <= 1'b0;
            state                <= (high_rate_others != '0) ? STATE_HIGH_RATE_LOAD : STATE_STAGE_ENTER;
          end
        end

        STATE_STAGE_ENTER: begin
          if (prepare_ready && !prepare_census && !prepare_load && combiner_idle && !despread_running && !regen_running) begin
            stage                <= (stage == STAGE_1) ? STAGE_2 : STAGE_1;
            combiner_stage       <= (stage == STAGE_1) ? STAGE_2 : STAGE_1;
            sums_valid           <= 1'b0;
            first_regeneration   <= 1'b1;
            regen_request_enable <= 1'b0;
            has_despread         <= census_found;
            has_regeneration     <= 1'b0;
            group_pending        <= census_more;
            group_next           <= census_next;
            prepare_phase        <= PREPARE_NONE;
            state                <= census_found ? STATE_VOICE_PREPARE : STATE_UPDATE_WAIT;
          end
        end

        // the correlator lanes are loaded once the combiner no longer reads their fields
        STATE_VOICE_PREPARE: begin
          if (load_start) begin
            load_wanted <= 1'b0;
          end
          if ((!has_despread || (!load_busy && !load_wanted)) && (!has_regeneration || all_regen_ready)
              && (has_despread || stage == STAGE_1 || !pic2_pending) && !load_start && !regen_copy) begin
            state <= STATE_VOICE_STREAM;
          end
        end

        // The regenerator lanes take the group once its last chip is despread. The combiner holds
        // back any read of a decision that is still to be written.
        STATE_VOICE_STREAM: begin
          if ((!has_despread || !despread_running)
              && (!has_regeneration || !regen_running) && !census_busy
              && !despread_start && !regen_start && !census_start) begin
            if (has_regeneration) begin
              first_regeneration <= 1'b0;
              sums_valid         <= 1'b1;
            end
            if (has_despread) begin
              regen_request_enable <= 1'b1;
              has_regeneration     <= 1'b1;
              has_despread         <= group_pending & census_found;
              load_wanted          <= group_pending & census_found;
              group_pending        <= census_more;
              group_next           <= census_next;
              state                <= STATE_VOICE_PREPARE;
            end else if (!update_running && !fused_update && !update_start) begin
              state <= (stage == STAGE_1) ? STATE_STAGE_ENTER : STATE_FINISH;
            end
          end
        end

        STATE_UPDATE_WAIT: begin
          if ((stage == STAGE_1 || !pic2_pending) && !regen_running) begin
            state <= STATE_UPDATE_RUN;
          end
        end

        STATE_UPDATE_RUN: begin
          if (!update_running && !update_start) begin
            state <= (stage == STAGE_1) ? STATE_STAGE_ENTER : STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          if (combiner_idle && !zero_busy) begin
            running         <= 1'b0;
            symbols_pending <= 1'b1;
            pic2_pending    <= 1'b1;
            state           <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // one-cycle controls of the sequencer
  logic prepare_allowed;

  // the next high-rate user or stage waits until the combiner no longer reads the correlator lanes
  logic last_of_stage_1;

  assign last_of_stage_1 = stage == STAGE_1
                         && ((state == STATE_VOICE_STREAM && !has_despread) || state == STATE_UPDATE_RUN);
  assign prepare_allowed = !census_busy && !load_busy && !despread_running && despread_drained
                         && (state == STATE_HIGH_RATE_SUBTRACT || state == STATE_HIGH_RATE_LOAD
                             || state == STATE_STAGE_ENTER || last_of_stage_1);
  assign prepare_census  = prepare_allowed && prepare_phase == PREPARE_NONE
                         && (state == STATE_STAGE_ENTER || last_of_stage_1
                             || (state == STATE_HIGH_RATE_SUBTRACT && high_rate_others == '0));
  assign prepare_load    = prepare_allowed
                         && ((prepare_phase == PREPARE_LOAD && state != STATE_HIGH_RATE_LOAD)
                             || (prepare_phase == PREPARE_NONE && state == STATE_HIGH_RATE_LOAD)
                             || (prepare_phase == PREPARE_NONE && state == STATE_HIGH_RATE_SUBTRACT
                                 && high_rate_others != '0));

  always_comb begin
    block_start        = state == STATE_BEGIN;
    block_end          = state == STATE_FINISH && combiner_idle && !zero_busy;
    load_start         = 1'b0;
    load_high_rate     = 1'b0;
    load_first         = census_first;
    load_last          = census_last;
    census_start       = 1'b0;
    census_from        = 5'd3;
    despread_start     = 1'b0;
    regen_start        = 1'b0;
    regen_read_old     = 1'b0;
    regen_write_sums   = 1'b0;
    update_start       = 1'b0;
    update_read_sums   = 1'b0;
    update_source      = stage_source;
    update_target      = BUFFER_PIC1;
    regen_clear        = 1'b0;
    regen_copy         = 1'b0;
    regen_paired       = stage == STAGE_HIGH_RATE;
    regeneration_source_next = (stage == STAGE_HIGH_RATE) ? 2'd1 : 2'd0;
    if (prepare_census) begin
      census_start = 1'b1;
    end
    if (prepare_load) begin
      load_start     = 1'b1;
      load_high_rate = (state == STATE_HIGH_RATE_SUBTRACT && high_rate_others != '0) || state == STATE_HIGH_RATE_LOAD;
      if (state == STATE_HIGH_RATE_SUBTRACT && high_rate_others != '0) begin
        load_first = {3'd0, high_rate_following};
        load_last  = {3'd0, high_rate_following};
      end else if (state == STATE_HIGH_RATE_LOAD) begin
        load_first = {3'd0, high_rate_user};
        load_last  = {3'd0, high_rate_user};
      end
    end else if (state == STATE_VOICE_PREPARE && load_wanted && !load_busy && despread_drained) begin
      load_start = 1'b1;
    end
    // the last regeneration pass of a stage feeds its new sums straight into the update, a cycle behind
    if (fused_update) begin
      update_start             = 1'b1;
      update_target            = (stage == STAGE_1) ? BUFFER_PIC1 : BUFFER_PIC2;
      regeneration_source_next = 2'd2;
    end
    case (state)
      STATE_HIGH_RATE_LOAD: begin
        if (prepare_ready && !prepare_load && !despread_running) begin
          regen_copy     = 1'b1;
          despread_start = 1'b1;
        end
      end
      STATE_HIGH_RATE_DESPREAD: begin
        if ((!despread_running || despread_count >= 9'd255) && all_regen_ready) begin
          regen_start   = 1'b1;
          update_start  = 1'b1;
          update_source = high_rate_source;
          update_target = high_rate_target;
        end
      end
      STATE_STAGE_ENTER: begin
        if (prepare_ready && !prepare_census && !prepare_load && combiner_idle && !despread_running && !regen_running) begin
          regen_clear = 1'b1;
        end
      end
      STATE_VOICE_PREPARE: begin
        if ((!has_despread || (!load_busy && !load_wanted)) && (!has_regeneration || all_regen_ready)
            && (has_despread || stage == STAGE_1 || !pic2_pending)) begin
          despread_start   = has_despread;
          regen_start      = has_regeneration;
          regen_read_old   = ~first_regeneration;
          regen_write_sums = 1'b1;
          census_start     = has_despread & group_pending;
          census_from      = group_next;
        end
      end
      STATE_VOICE_STREAM: begin
        if ((!has_despread || !despread_running)
            && (!has_regeneration || !regen_running) && !census_busy) begin
          regen_copy = has_despread;
        end
      end
      STATE_UPDATE_WAIT: begin
        if ((stage == STAGE_1 || !pic2_pending) && !regen_running) begin
          update_start     = 1'b1;
          update_read_sums = sums_valid;
          update_target    = (stage == STAGE_1) ? BUFFER_PIC1 : BUFFER_PIC2;
        end
      end
      default: begin
      end
    endcase
  end

  assign result_valid = block_end;

  // block cycles up to the last residual write
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cycle_count   <= '0;
      result_cycles <= '0;
    end else begin
      if (block_start) begin
        cycle_count <= 16'd1;
      end else if (running && cycle_count != 16'hffff) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (update_running && update_count == 9'd263 && stage == STAGE_2) begin
        result_cycles <= cycle_count;
      end
    end
  end

  // despread stream, lanes see chip n five cycles after its read
  logic [2:0] capture_delay;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      despread_running <= 1'b0;
      despread_count   <= '0;
      capture_delay    <= '0;
      read_buffer      <= '0;
    end else begin
      if (despread_start) begin
        despread_running <= 1'b1;
        despread_count   <= '0;
        read_buffer      <= (stage == STAGE_2) ? BUFFER_PIC1 : (stage == STAGE_1) ? stage_source : high_rate_source;
      end else begin
        if (despread_running) begin
          despread_count <= despread_count + 9'd1;
          if (despread_count == 9'd262) begin
            despread_running <= 1'b0;
          end
        end
        if (update_start) begin
          read_buffer <= update_source;
        end
      end
      capture_delay <= {capture_delay[1:0], despread_running && despread_count < 9'd256};
    end
  end

  assign capture_valid     = capture_delay[2];
  assign despread_done     = despread_running && despread_count == 9'd262;
  assign correlator_active = despread_running | ~despread_drained;

  // regeneration stream, tree output three cycles after the chip and the new sum one later
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      regen_running    <= 1'b0;
      regen_count      <= '0;
      regen_busy       <= 1'b0;
      regen_read_sums  <= 1'b0;
      regen_store_sums <= 1'b0;
    end else begin
      if (regen_start) begin
        regen_running    <= 1'b1;
        regen_count      <= '0;
        regen_read_sums  <= regen_read_old;
        regen_store_sums <= regen_write_sums;
      end else if (regen_running) begin
        regen_count <= regen_count + 9'd1;
        if (regen_count == 9'd262) begin
          regen_running <= 1'b0;
        end
      end
      if (regen_copy) begin
        regen_busy <= 1'b1;
      end else if (regen_running && regen_count == 9'd262) begin
        regen_busy <= 1'b0;
      end
    end
  end

  assign regen_active = regen_busy | regen_running;
  assign tree_active  = regen_busy | regen_running;

  // chip valid a cycle ahead, registered at each regenerator lane
  assign regen_chip_next = regen_start || (regen_running && regen_count < 9'd255);

  // update stream, source read three cycles after the sums and residual written five after that

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      update_running       <= 1'b0;
      update_count         <= '0;
      update_sums          <= 1'b0;
      update_source_select <= '0;
      write_buffer         <= '0;
    end else begin
      if (update_start) begin
        update_running       <= 1'b1;
        update_count         <= '0;
        update_sums          <= update_read_sums;
        update_source_select <= {4{regeneration_source_next}};
        write_buffer         <= update_target;
      end else if (update_running) begin
        update_count <= update_count + 9'd1;
        if (update_count == 9'd265) begin
          update_running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fused_update <= 1'b0;
    end else begin
      fused_update <= regen_start & ~despread_start & (state == STATE_VOICE_PREPARE);
    end
  end

  assign update_active = update_running;

  // regeneration sums port
  always_comb begin
    sums_read_enable   = 1'b0;
    sums_read_address  = regen_count[7:0];
    sums_write_enable  = regen_running && regen_store_sums && regen_count >= 9'd4 && regen_count < 9'd260;
    sums_write_address = 8'(regen_count - 9'd4);
    if (regen_running && regen_read_sums && regen_count < 9'd256) begin
      sums_read_enable = 1'b1;
    end else if (update_running && update_sums && update_count < 9'd256) begin
      sums_read_enable  = 1'b1;
      sums_read_address = update_count[7:0];
    end
  end

  // residual buffers
  logic       source_read;
  logic [7:0] source_chip;
  logic [2:0] source_buffer;
  logic       target_write;
  logic [7:0] target_chip;
  logic       egress_read;

  assign source_read   = (despread_running && despread_count < 9'd256)
                       || (update_running && update_count >= 9'd3 && update_count < 9'd259);
  assign source_chip   = (despread_running && despread_count < 9'd256) ? despread_count[7:0]
                                                                      : 8'(update_count - 9'd3);
  assign source_buffer = (read_buffer <= 3'd1) ? {2'b00, input_buffer} : read_buffer;
  assign target_write  = update_running && update_count >= 9'd8 && update_count < 9'd264;
  assign target_chip   = 8'(update_count - 9'd8);

  logic [2:0] target_buffer;

  assign target_buffer       = (write_buffer <= 3'd1) ? {2'b00, input_buffer} : write_buffer;
  assign residual_read_ready = ~(update_running && write_buffer == BUFFER_PIC2);
  assign egress_read         = residual_read_valid & residual_read_ready;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 5; b++) begin
        residual_enable[5 * a + b]       = 1'b0;
        residual_write_enable[5 * a + b] = 1'b0;
        residual_address[5 * a + b]      = source_chip;
        residual_write_data[5 * a + b]   = sample_write_word;
        if (target_write && target_buffer == 3'(b)) begin
          residual_enable[5 * a + b]       = 1'b1;
          residual_write_enable[5 * a + b] = 1'b1;
          residual_address[5 * a + b]      = target_chip;
          residual_write_data[5 * a + b]   = update_words[95 - 48 * a -: 48];
        end else if (source_read && source_buffer == 3'(b)) begin
          residual_enable[5 * a + b] = 1'b1;
        end else if (sample_write_valid && b < 2 && sample_write_buffer == b[0] && sample_write_antenna == a[0]) begin
          residual_enable[5 * a + b]       = 1'b1;
          residual_write_enable[5 * a + b] = 1'b1;
          residual_address[5 * a + b]      = sample_write_chip;
        end else if (egress_read && b == 4) begin
          residual_enable[5 * a + b] = 1'b1;
          residual_address[5 * a + b] = residual_read_chip;
        end
      end
    end
  end

  logic [2:0] egress_residual_delay;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      egress_residual_delay <= '0;
    end else begin
      egress_residual_delay <= {egress_residual_delay[1:0], egress_read};
    end
  end

  assign residual_read_data_valid = egress_residual_delay[2];

  // table loads, word 1 of a user first
  logic       load_issuing;
  logic [4:0] load_user;
  logic [4:0] load_end_user;
  logic [2:0] load_step;
  logic       load_is_high_rate;
  logic [2:0] load_word;
  logic       load_read;
  logic [2:0] load_tag_valid;
  logic [2:0] load_tag_word [3];
  logic [4:0] load_tag_user [3];

  assign load_word = (load_step == 3'd0) ? 3'd1 : (load_step == 3'd1) ? 3'd0 : load_step;
  assign load_read = load_issuing;
  assign load_settling = config_clear | (|config_finger) | (|config_weights) | (|config_user);
  assign load_busy     = load_issuing | (|load_tag_valid) | load_settling;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load_issuing   <= 1'b0;
      load_tag_valid <= '0;
    end else begin
      if (load_start) begin
        load_issuing      <= 1'b1;
        load_user         <= next_user(running_mask, load_first, load_last);
        load_end_user     <= load_last;
        load_step         <= '0;
        load_is_high_rate <= load_high_rate;
      end else if (load_issuing) begin
        load_step <= load_step + 3'd1;
        if (load_step == 3'd7) begin
          load_user <= next_user(running_mask, load_user + 5'd1, load_end_user);
          if (next_user(running_mask, load_user + 5'd1, load_end_user) == NO_USER) begin
            load_issuing <= 1'b0;
          end
        end
      end
      load_tag_valid <= {load_tag_valid[1:0], load_read};
    end
  end

  always_ff @(posedge clk) begin
    load_tag_word[0] <= load_word;
    load_tag_user[0] <= load_user;
    for (int i = 1; i < 3; i++) begin
      load_tag_word[i] <= load_tag_word[i - 1];
      load_tag_user[i] <= load_tag_user[i - 1];
    end
  end

  // table words into lane fields
  logic [3:0]  lane_base;
  logic [2:0]  finger_count;
  logic [5:0]  largest_delay;
  logic [31:0] first_weights;
  logic [15:0] user_gain;
  logic [1:0]  user_spreading;
  // Finger 0's weights come in word 1 and are routed by finger_target as word 0 is read, so only fingers 1 to 3,
  // whose weights come in words 3, 5 and 7, keep their lane and enable.
  logic [3:0]  finger_lane [1:3];
  logic        finger_on [1:3];
  logic        word_valid;
  logic [2:0]  word_index;
  logic [4:0]  word_user;
  logic [63:0] word;
  logic [1:0]  finger;
  logic        finger_enabled;
  logic [3:0]  finger_target;
  logic [5:0]  finger_delay;
  logic        zero_request_high_rate;
  logic        unused_reserved;

  assign word_valid     = load_tag_valid[2];
  assign word_index     = load_tag_word[2];
  assign word_user      = load_tag_user[2];
  assign word           = table_read_data;
  assign unused_reserved = ^word[14:2];
  assign finger         = word_index[2:1];
  assign finger_enabled = word[63];
  assign finger_delay   = word[62:57];
  assign finger_target  = lane_base + {1'b0, finger_count};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_clear   <= 1'b0;
      config_finger  <= '0;
      config_weights <= '0;
      config_user    <= '0;
    end else begin
      config_clear   <= load_start;
      config_finger  <= '0;
      config_weights <= '0;
      config_user    <= '0;
      if (word_valid && !word_index[0] && finger_enabled && 32'(finger_target) < LANES) begin
        config_finger[finger_target] <= 1'b1;
        if (word_index == 3'd0) begin
          config_weights[finger_target] <= 1'b1;
        end
      end
      if (word_valid && word_index[0] && word_index != 3'd1 && finger_on[finger]) begin
        config_weights[finger_lane[finger]] <= 1'b1;
      end
      if (word_valid && word_index == 3'd7) begin
        for (int l = 0; l < LANES; l++) begin
          config_user[l] <= 4'(l) >= lane_base && 4'(l) < lane_base + {1'b0, finger_count};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      lane_base <= '0;
    end
    if (word_valid) begin
      if (word_index == 3'd1) begin
        first_weights  <= word[63:32];
        user_gain      <= word[31:16];
        user_spreading <= load_is_high_rate ? 2'd0 : (word[1:0] == 2'd0) ? 2'd1 : word[1:0];
        finger_count   <= '0;
        largest_delay  <= '0;
      end else if (!word_index[0]) begin
        if (finger != 2'd0) begin
          finger_on[finger] <= finger_enabled;
        end
        if (finger_enabled) begin
          if (finger != 2'd0) begin
            finger_lane[finger] <= finger_target;
          end
          finger_count        <= finger_count + 3'd1;
          if (finger_delay > largest_delay) begin
            largest_delay <= finger_delay;
          end
        end
      end else if (word_index == 3'd7) begin
        lane_base <= lane_base + {1'b0, finger_count};
      end
      // finger fields
      config_phase     <= 8'd0 - {2'b00, finger_delay};
      config_half      <= word[56];
      config_ovsf_mask <= ovsf_mask(word[55:48], user_spreading);
      config_a         <= word[47:32];
      config_b         <= word[31:24];
      config_d         <= word[23:16];
      config_c2        <= word[15];
      config_weight_value <= (word_index == 3'd0) ? first_weights : word[63:32];
      // user fields
      config_gain        <= user_gain;
      config_spreading   <= user_spreading;
      config_user_number <= word_user;
      config_crossing    <= first_crossing(largest_delay, user_spreading);
      config_slot        <= lane_base;
      config_carry_valid <= carry_valid[word_user];
    end
  end

  assign zero_request_high_rate = word_valid && word_index == 3'd7 && load_is_high_rate && finger_count == 3'd0;

  // group census
  logic       census_issuing;
  logic [2:0] census_step;
  logic [4:0] census_user;
  logic [2:0] census_tag_valid;
  logic [2:0] census_tag_step [3];
  logic [2:0] census_enables;
  logic [4:0] census_lanes;
  logic       census_started;
  logic       census_evaluate;
  logic [2:0] census_fingers;
  logic [2:0] census_word;
  logic       census_read;
  logic       zero_request_voice;

  assign census_word     = (census_step == 3'd0) ? 3'd0 : (census_step == 3'd1) ? 3'd1 : {census_step[1:0] - 2'd1, 1'b0};
  assign census_read     = census_issuing & ~(census_step == 3'd0 & zero_busy);
  assign census_fingers  = 3'(census_enables[0]) + 3'(census_enables[1]) + 3'(census_enables[2])
                         + 3'({census_tag_step[2] == 3'd4 && table_read_data[63]});
  assign census_evaluate = census_tag_valid[2] && census_tag_step[2] == 3'd4;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      census_busy      <= 1'b0;
      census_issuing   <= 1'b0;
      census_tag_valid <= '0;
      census_found     <= 1'b0;
      census_more      <= 1'b0;
      census_started   <= 1'b0;
      spreading_code   <= '0;
    end else begin
      census_tag_valid <= {census_tag_valid[1:0], census_read};
      if (census_start) begin
        census_user    <= next_user(running_mask, census_from, 5'd22);
        census_busy    <= next_user(running_mask, census_from, 5'd22) != NO_USER;
        census_issuing <= next_user(running_mask, census_from, 5'd22) != NO_USER;
        census_step    <= '0;
        census_lanes   <= '0;
        census_found   <= 1'b0;
        census_more    <= 1'b0;
        census_started <= 1'b0;
      end else if (census_read) begin
        census_step <= census_step + 3'd1;
        if (census_step == 3'd4) begin
          census_issuing <= 1'b0;
        end
      end else if (census_evaluate) begin
        if (census_lanes + {2'b00, census_fingers} > 5'(LANES)) begin
          census_busy <= 1'b0;
          census_more <= 1'b1;
          census_next <= census_user;
        end else begin
          census_lanes <= census_lanes + {2'b00, census_fingers};
          if (census_fingers != 3'd0) begin
            census_found <= 1'b1;
          end
          if (!census_started) begin
            census_first <= census_user;
          end
          census_started <= 1'b1;
          census_last    <= census_user;
          census_user    <= next_user(running_mask, census_user + 5'd1, 5'd22);
          if (next_user(running_mask, census_user + 5'd1, 5'd22) == NO_USER) begin
            census_busy <= 1'b0;
          end else begin
            census_issuing <= 1'b1;
            census_step    <= '0;
          end
        end
      end
      if (census_tag_valid[2] && census_tag_step[2] == 3'd1) begin
        spreading_code[census_user] <= table_read_data[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    census_tag_step[0] <= census_step;
    census_tag_step[1] <= census_tag_step[0];
    census_tag_step[2] <= census_tag_step[1];
    if (census_tag_valid[2] && census_tag_step[2] != 3'd1 && census_tag_step[2] != 3'd4) begin
      census_enables[census_tag_step[2] == 3'd0 ? 0 : census_tag_step[2] == 3'd2 ? 1 : 2] <= table_read_data[63];
    end
  end

  assign zero_request_voice = census_evaluate && census_fingers == 3'd0;

  // users without enabled fingers still have symbols, all zero
  logic [7:0] zero_address;
  logic [5:0] zero_left;
  logic       zero_write;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      zero_busy <= 1'b0;
      zero_left <= '0;
    end else begin
      if (zero_request_high_rate) begin
        zero_busy    <= 1'b1;
        zero_address <= {1'b0, word_user[1:0], 5'd0};
        zero_left    <= 6'd32;
      end else if (zero_request_voice) begin
        zero_busy    <= 1'b1;
        zero_address <= 8'd84 + {1'b0, census_user, 2'b00};
        zero_left    <= 6'd4;
      end else if (zero_write) begin
        zero_address <= zero_address + 8'd1;
        zero_left    <= zero_left - 6'd1;
        if (zero_left == 6'd1) begin
          zero_busy <= 1'b0;
        end
      end
    end
  end

  // finger table port
  always_comb begin
    table_enable       = 1'b0;
    table_write_enable = 1'b0;
    table_address      = table_write_address;
    table_data         = table_write_data;
    table_write_ready  = 1'b0;
    if (load_read) begin
      table_enable  = 1'b1;
      table_address = {running_pointer[load_user], load_word};
    end else if (census_read) begin
      table_enable  = 1'b1;
      table_address = {running_pointer[census_user], census_word};
    end else begin
      table_write_ready  = 1'b1;
      table_enable       = table_write_valid;
      table_write_enable = table_write_valid;
    end
  end

  // decision buffer port
  logic       egress_decision_read;
  logic [2:0] egress_decision_delay;

  assign combiner_decision_ready = 1'b1;
  assign decision_read_ready     = ~combiner_decision_valid;
  assign egress_decision_read    = decision_read_valid & ~combiner_decision_valid;
  assign zero_write              = zero_busy & ~combiner_decision_valid & ~decision_read_valid;

  always_comb begin
    decision_enable       = 1'b0;
    decision_write_enable = 1'b0;
    decision_address      = combiner_decision_address;
    decision_data         = combiner_decision_data;
    if (combiner_decision_valid) begin
      decision_enable       = 1'b1;
      decision_write_enable = combiner_decision_write;
    end else if (decision_read_valid) begin
      decision_enable  = 1'b1;
      decision_address = decision_read_address;
    end else if (zero_write) begin
      decision_enable       = 1'b1;
      decision_write_enable = 1'b1;
      decision_address      = zero_address;
      decision_data         = '0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      egress_decision_delay <= '0;
    end else begin
      egress_decision_delay <= {egress_decision_delay[1:0], egress_decision_read};
    end
  end

  assign decision_read_data_valid = egress_decision_delay[2];

  // each subtract pass reads its source at most 12 cycles after the despread pass's last read
  logic despread_last_read;
  logic subtract_first_read;

  assign despread_last_read  = despread_running && despread_count == 9'd255 && stage == STAGE_HIGH_RATE;
  assign subtract_first_read = update_running && update_source_select[0] == 2'd1 && update_count == 9'd3;

  subtract_turnaround : assert property (@(posedge clk)
    subtract_first_read |-> $past(despread_last_read, 1) || $past(despread_last_read, 2)
                         || $past(despread_last_read, 3) || $past(despread_last_read, 4)
                         || $past(despread_last_read, 5) || $past(despread_last_read, 6)
                         || $past(despread_last_read, 7) || $past(despread_last_read, 8)
                         || $past(despread_last_read, 9) || $past(despread_last_read, 10)
                         || $past($past(despread_last_read, 5), 6) || $past($past(despread_last_read, 6), 6));

  // Decisions are read for regeneration only after they are written. A high-rate user's are read from
  // chip 200 of its despread pass, a voice group's once its despread pass has ended.
  decision_order : assert property (@(posedge clk)
    combiner_decision_valid && combiner_regeneration_read
    |-> regen_request_enable && (stage != STAGE_HIGH_RATE || !despread_running || despread_count > 9'd200));

  // the stage 1 estimates that stage 2 reads back were written in stage 1 of the same block
  stage_order : assert property (@(posedge clk)
    combiner_decision_valid && !combiner_decision_write && !combiner_regeneration_read
    && combiner_decision_address < 8'd176 |-> stage == STAGE_2);

endmodule
