module vetchling #(
  // 8 to 14, as a high-rate user's fingers take regenerator lanes 0 to 7
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ing_clk,
  input  logic        ing_rst_n,
  input  logic        ing_valid,
  input  logic        ing_last,
  input  logic [47:0] ing_data,
  output logic        ing_ready,
  output logic        egr_valid,
  output logic        egr_last,
  output logic [63:0] egr_data,
  input  logic        egr_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // the chains are stitched after placement
  assign scan_out = '0;

  // resets
  // each pin clears its own domain at once. its copy in the other domain asserts and releases just after that
  // domain's edges, so that no register that survives the one reset sees the other's clear between two of its
  // edges. three parts take the other reset at once as well, since they must act with that clock stopped or
  // before that clock's copy: ing_ready, which the interface holds low while either pin is low, the fifo's write
  // pointer, which the read side reads as soon as a core reset releases it, and the read side's out-of-reset flag,
  // which keeps ing_ready low until the read side has been through the ingress reset
  logic core_reset_n;
  logic ingress_reset_n;
  logic ingress_reset_core_n;
  logic core_reset_ingress_n;
  logic core_reset_ready_n;
  logic ingress_reset_alive_n;

  reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_reset_n)
  );

  reset_sync u_ingress_reset (
    .clk          (ing_clk),
    .reset_n      (ing_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (ingress_reset_n)
  );

  reset_sync #(.ALIGNED(1'b1)) u_ingress_reset_core (
    .clk          (clk),
    .reset_n      (ing_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (ingress_reset_core_n)
  );

  reset_sync #(.ALIGNED(1'b1)) u_core_reset_ingress (
    .clk          (ing_clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_reset_ingress_n)
  );

  reset_sync u_ingress_reset_alive (
    .clk          (clk),
    .reset_n      (ing_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (ingress_reset_alive_n)
  );

  reset_sync u_core_reset_ready (
    .clk          (ing_clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_reset_ready_n)
  );

  // ingress
  logic             beat_valid;
  logic             beat_last;
  logic [47:0]      beat_data;
  logic             beat_ready;
  logic             discarded_packet;
  logic             sample_write_valid;
  logic             sample_write_buffer;
  logic             sample_write_antenna;
  logic [7:0]       sample_write_chip;
  logic [47:0]      sample_write_word;
  logic             block_ready;
  logic             block_ready_buffer;
  logic [15:0]      block_ready_number;
  logic             block_start;
  logic             block_end;
  logic [22:0]      enable_mask;
  logic [7:0]       mu_sic;
  logic [7:0]       mu_1;
  logic [7:0]       mu_2;
  logic [7:0]       interpolation_tap;
  logic [22:0][4:0] record_pointer;
  logic             block_running;
  logic [22:0]      running_mask;
  logic [22:0][4:0] running_pointer;
  logic             table_write_valid;
  logic [7:0]       table_write_address;
  logic [63:0]      table_write_data;
  logic             table_write_ready;
  logic [7:0]       dropped_blocks;
  logic [7:0]       dropped_packets;
  logic [7:0]       refused_writes;
  logic             counters_take;

  ingress_fifo u_ingress_fifo (
    .ing_clk              (ing_clk),
    .ingress_reset_n      (ingress_reset_n),
    .core_reset_ingress_n (core_reset_ingress_n),
    .core_reset_ready_n   (core_reset_ready_n),
    .ing_valid            (ing_valid),
    .ing_last             (ing_last),
    .ing_data             (ing_data),
    .ing_ready            (ing_ready),
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .ingress_reset_core_n (ingress_reset_core_n),
    .ingress_reset_alive_n (ingress_reset_alive_n),
    .beat_valid           (beat_valid),
    .beat_last            (beat_last),
    .beat_data            (beat_data),
    .beat_ready           (beat_ready),
    .discarded_packet     (discarded_packet)
  );

  packet_parser u_packet_parser (
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .ingress_reset_core_n (ingress_reset_core_n),
    .beat_valid           (beat_valid),
    .beat_last            (beat_last),
    .beat_data            (beat_data),
    .beat_ready           (beat_ready),
    .discarded_packet     (discarded_packet),
    .sample_write_valid   (sample_write_valid),
    .sample_write_buffer  (sample_write_buffer),
    .sample_write_antenna (sample_write_antenna),
    .sample_write_chip    (sample_write_chip),
    .sample_write_word    (sample_write_word),
    .block_ready          (block_ready),
    .block_ready_buffer   (block_ready_buffer),
    .block_ready_number   (block_ready_number),
    .block_start          (block_start),
    .block_end            (block_end),
    .enable_mask          (enable_mask),
    .mu_sic               (mu_sic),
    .mu_1                 (mu_1),
    .mu_2                 (mu_2),
    .interpolation_tap    (interpolation_tap),
    .record_pointer       (record_pointer),
    .block_running        (block_running),
    .running_mask         (running_mask),
    .running_pointer      (running_pointer),
    .table_write_valid    (table_write_valid),
    .table_write_address  (table_write_address),
    .table_write_data     (table_write_data),
    .table_write_ready    (table_write_ready),
    .dropped_blocks       (dropped_blocks),
    .dropped_packets      (dropped_packets),
    .refused_writes       (refused_writes),
    .counters_take        (counters_take)
  );

  // egress
  logic             result_valid;
  logic [15:0]      result_number;
  logic [15:0]      result_cycles;
  logic [22:0]      result_mask;
  logic [22:0][1:0] result_sf_code;
  logic             symbols_taken;
  logic             decision_read_valid;
  logic [7:0]       decision_read_address;
  logic             decision_read_ready;
  logic             decision_read_data_valid;
  logic             residual_read_valid;
  logic [7:0]       residual_read_chip;
  logic             residual_read_ready;
  logic             residual_read_data_valid;
  logic             residual_read_done;
  logic [47:0]      pic2_a0_data;
  logic [47:0]      pic2_a1_data;
  logic [31:0]      decision_read_data;

  egress_packer u_egress_packer (
    .clk                      (clk),
    .core_reset_n             (core_reset_n),
    .result_valid             (result_valid),
    .result_number            (result_number),
    .result_cycles            (result_cycles),
    .result_mask              (result_mask),
    .result_sf_code           (result_sf_code),
    .symbols_taken            (symbols_taken),
    .dropped_blocks           (dropped_blocks),
    .dropped_packets          (dropped_packets),
    .refused_writes           (refused_writes),
    .counters_take            (counters_take),
    .decision_read_valid      (decision_read_valid),
    .decision_read_address    (decision_read_address),
    .decision_read_ready      (decision_read_ready),
    .decision_read_data       (decision_read_data),
    .decision_read_data_valid (decision_read_data_valid),
    .residual_read_valid      (residual_read_valid),
    .residual_read_chip       (residual_read_chip),
    .residual_read_ready      (residual_read_ready),
    .residual_read_data_a0    (pic2_a0_data),
    .residual_read_data_a1    (pic2_a1_data),
    .residual_read_data_valid (residual_read_data_valid),
    .residual_read_done       (residual_read_done),
    .egr_valid                (egr_valid),
    .egr_last                 (egr_last),
    .egr_data                 (egr_data),
    .egr_ready                (egr_ready)
  );

  // stage scheduler
  logic [9:0]        residual_enable;
  logic [9:0]        residual_write_enable;
  logic [9:0][7:0]   residual_address;
  logic [9:0][47:0]  residual_write_data;
  logic [95:0]       update_words;
  logic              sums_read_enable;
  logic [7:0]        sums_read_address;
  logic              sums_write_enable;
  logic [7:0]        sums_write_address;
  logic              table_enable;
  logic              table_write_enable;
  logic [7:0]        table_address;
  logic [63:0]       table_data;
  logic [63:0]       table_read_data;
  logic              decision_enable;
  logic              decision_write_enable;
  logic [7:0]        decision_address;
  logic [31:0]       decision_data;
  logic [1:0]        combiner_stage;
  logic [7:0]        sampled_mu_sic;
  logic [7:0]        sampled_mu_1;
  logic [7:0]        sampled_mu_2;
  logic [7:0]        sampled_tap;
  logic              despread_done;
  logic              despread_drained;
  logic              combiner_idle;
  logic              combiner_decision_valid;
  logic              combiner_decision_write;
  logic [7:0]        combiner_decision_address;
  logic [31:0]       combiner_decision_data;
  logic              combiner_regeneration_read;
  logic              combiner_decision_ready;
  logic              capture_valid;
  logic              correlator_active;
  logic              config_clear;
  logic [LANES-1:0]  config_finger;
  logic [LANES-1:0]  config_weights;
  logic [LANES-1:0]  config_user;
  logic [7:0]        config_phase;
  logic [15:0]       config_a;
  logic [7:0]        config_b;
  logic [7:0]        config_d;
  logic              config_c2;
  logic [7:0]        config_ovsf_mask;
  logic              config_half;
  logic [31:0]       config_weight_value;
  logic [15:0]       config_gain;
  logic [1:0]        config_spreading;
  logic [4:0]        config_user_number;
  logic [5:0]        config_crossing;
  logic [3:0]        config_slot;
  logic              config_carry_valid;
  logic              regen_active;
  logic              regen_clear;
  logic              regen_copy;
  logic              regen_paired;
  logic              regen_request_enable;
  logic [LANES-1:0]  regen_ready;
  logic              regen_chip_next;
  logic              tree_active;
  logic              update_active;
  logic [3:0][1:0]   update_source_select;

  stage_scheduler #(
    .LANES (LANES)
  ) u_stage_scheduler (
    .clk                        (clk),
    .reset_n                    (core_reset_n),
    .sample_write_valid         (sample_write_valid),
    .sample_write_buffer        (sample_write_buffer),
    .sample_write_antenna       (sample_write_antenna),
    .sample_write_chip          (sample_write_chip),
    .sample_write_word          (sample_write_word),
    .block_ready                (block_ready),
    .block_ready_buffer         (block_ready_buffer),
    .block_ready_number         (block_ready_number),
    .block_start                (block_start),
    .block_end                  (block_end),
    .enable_mask                (enable_mask),
    .mu_sic                     (mu_sic),
    .mu_1                       (mu_1),
    .mu_2                       (mu_2),
    .interpolation_tap          (interpolation_tap),
    .record_pointer             (record_pointer),
    .block_running              (block_running),
    .running_mask               (running_mask),
    .running_pointer            (running_pointer),
    .table_write_valid          (table_write_valid),
    .table_write_address        (table_write_address),
    .table_write_data           (table_write_data),
    .table_write_ready          (table_write_ready),
    .result_valid               (result_valid),
    .result_number              (result_number),
    .result_cycles              (result_cycles),
    .result_mask                (result_mask),
    .result_sf_code             (result_sf_code),
    .symbols_taken              (symbols_taken),
    .decision_read_valid        (decision_read_valid),
    .decision_read_address      (decision_read_address),
    .decision_read_ready        (decision_read_ready),
    .decision_read_data_valid   (decision_read_data_valid),
    .residual_read_valid        (residual_read_valid),
    .residual_read_chip         (residual_read_chip),
    .residual_read_ready        (residual_read_ready),
    .residual_read_data_valid   (residual_read_data_valid),
    .residual_read_done         (residual_read_done),
    .residual_enable            (residual_enable),
    .residual_write_enable      (residual_write_enable),
    .residual_address           (residual_address),
    .residual_write_data        (residual_write_data),
    .update_words               (update_words),
    .sums_read_enable           (sums_read_enable),
    .sums_read_address          (sums_read_address),
    .sums_write_enable          (sums_write_enable),
    .sums_write_address         (sums_write_address),
    .table_enable               (table_enable),
    .table_write_enable         (table_write_enable),
    .table_address              (table_address),
    .table_data                 (table_data),
    .table_read_data            (table_read_data),
    .decision_enable            (decision_enable),
    .decision_write_enable      (decision_write_enable),
    .decision_address           (decision_address),
    .decision_data              (decision_data),
    .combiner_stage             (combiner_stage),
    .sampled_mu_sic             (sampled_mu_sic),
    .sampled_mu_1               (sampled_mu_1),
    .sampled_mu_2               (sampled_mu_2),
    .sampled_tap                (sampled_tap),
    .despread_done              (despread_done),
    .despread_drained           (despread_drained),
    .combiner_idle              (combiner_idle),
    .combiner_decision_valid    (combiner_decision_valid),
    .combiner_decision_write    (combiner_decision_write),
    .combiner_decision_address  (combiner_decision_address),
    .combiner_decision_data     (combiner_decision_data),
    .combiner_regeneration_read (combiner_regeneration_read),
    .combiner_decision_ready    (combiner_decision_ready),
    .capture_valid              (capture_valid),
    .correlator_active          (correlator_active),
    .config_clear               (config_clear),
    .config_finger              (config_finger),
    .config_weights             (config_weights),
    .config_user                (config_user),
    .config_phase               (config_phase),
    .config_a                   (config_a),
    .config_b                   (config_b),
    .config_d                   (config_d),
    .config_c2                  (config_c2),
    .config_ovsf_mask           (config_ovsf_mask),
    .config_half                (config_half),
    .config_weight_value        (config_weight_value),
    .config_gain                (config_gain),
    .config_spreading           (config_spreading),
    .config_user_number         (config_user_number),
    .config_crossing            (config_crossing),
    .config_slot                (config_slot),
    .config_carry_valid         (config_carry_valid),
    .regen_active               (regen_active),
    .regen_clear                (regen_clear),
    .regen_copy                 (regen_copy),
    .regen_paired               (regen_paired),
    .regen_request_enable       (regen_request_enable),
    .regen_ready                (regen_ready),
    .regen_chip_next            (regen_chip_next),
    .tree_active                (tree_active),
    .update_active              (update_active),
    .update_source_select       (update_source_select)
  );

  // residual buffers, index 5a + b for in0, in1, sic, pic1, pic2
  logic [9:0][47:0] residual_read_data;

  sram_1p_256x48 u_residual_a0_in0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (residual_enable[0]),
    .write_enable (residual_write_enable[0]),
    .address      (residual_address[0]),
    .write_data   (residual_write_data[0]),
    .read_data    (residual_read_data[0])
  );

  sram_1p_256x48 u_residual_a0_in1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (residual_enable[1]),
    .write_enable (residual_write_enable[1]),
    .address      (residual_address[1]),
    .write_data   (residual_write_data[1]),
    .read_data    (residual_read_data[1])
  );

  sram_1p_256x48 u_residual_a0_sic (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (residual_enable[2]),
    .write_enable (residual_write_enable[2]),
    .address      (residual_address[2]),
    .write_data   (residual_write_data[2]),
    .read_data    (residual_read_data[2])
  );

  sram_1p_256x48 u_residual_a0_pic1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (residual_enable[3]),
    .write_enable (residual_write_enable[3]),
    .address      (residual_address[3]),
    .write_data   (residual_write_data[3]),
    .read_data    (residual_read_data[3])
  );

  sram_1p_256x48 u_residual_a0_pic2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (residual_enable[4]),
    .write_enable (residual_write_enable[4]),
    .address      (residual_address[4]),
    .write_data   (residual_write_data[4]),
    .read_data    (residual_read_data[4])
  );

  sram_1p_256x48 u_residual_a1_in0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (residual_enable[5]),
    .write_enable (residual_write_enable[5]),
    .address      (residual_address[5]),
    .write_data   (residual_write_data[5]),
    .read_data    (residual_read_data[5])
  );

  sram_1p_256x48 u_residual_a1_in1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (residual_enable[6]),
    .write_enable (residual_write_enable[6]),
    .address      (residual_address[6]),
    .write_data   (residual_write_data[6]),
    .read_data    (residual_read_data[6])
  );

  sram_1p_256x48 u_residual_a1_sic (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (residual_enable[7]),
    .write_enable (residual_write_enable[7]),
    .address      (residual_address[7]),
    .write_data   (residual_write_data[7]),
    .read_data    (residual_read_data[7])
  );

  sram_1p_256x48 u_residual_a1_pic1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (residual_enable[8]),
    .write_enable (residual_write_enable[8]),
    .address      (residual_address[8]),
    .write_data   (residual_write_data[8]),
    .read_data    (residual_read_data[8])
  );

  sram_1p_256x48 u_residual_a1_pic2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (residual_enable[9]),
    .write_enable (residual_write_enable[9]),
    .address      (residual_address[9]),
    .write_data   (residual_write_data[9]),
    .read_data    (residual_read_data[9])
  );

  assign pic2_a0_data = residual_read_data[4];
  assign pic2_a1_data = residual_read_data[9];

  // regeneration sums, index 2a + p
  logic [3:0][31:0] sum_read;
  logic [3:0][31:0] sum_write;
  logic [3:0][31:0] tree_sum;

  sram_2p_256x32 u_regeneration_a0_p0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sums_read_enable),
    .read_address  (sums_read_address),
    .read_data     (sum_read[0]),
    .write_enable  (sums_write_enable),
    .write_address (sums_write_address),
    .write_data    (sum_write[0])
  );

  sram_2p_256x32 u_regeneration_a0_p1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sums_read_enable),
    .read_address  (sums_read_address),
    .read_data     (sum_read[1]),
    .write_enable  (sums_write_enable),
    .write_address (sums_write_address),
    .write_data    (sum_write[1])
  );

  sram_2p_256x32 u_regeneration_a1_p0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sums_read_enable),
    .read_address  (sums_read_address),
    .read_data     (sum_read[2]),
    .write_enable  (sums_write_enable),
    .write_address (sums_write_address),
    .write_data    (sum_write[2])
  );

  sram_2p_256x32 u_regeneration_a1_p1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sums_read_enable),
    .read_address  (sums_read_address),
    .read_data     (sum_read[3]),
    .write_enable  (sums_write_enable),
    .write_address (sums_write_address),
    .write_data    (sum_write[3])
  );

  sram_1p_256x64 u_finger_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (table_enable),
    .write_enable (table_write_enable),
    .address      (table_address),
    .write_data   (table_data),
    .read_data    (table_read_data)
  );

  sram_1p_256x32 u_decision_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (decision_enable),
    .write_enable (decision_write_enable),
    .address      (decision_address),
    .write_data   (decision_data),
    .read_data    (decision_read_data)
  );

  // residual fan-out
  logic [95:0]            centre_words;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][95:0] lane_words;

  residual_fanout #(
    .LANES (LANES)
  ) u_residual_fanout (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .capture_valid (capture_valid),
    .a0_input_0    (residual_read_data[0]),
    .a0_input_1    (residual_read_data[1]),
    .a0_successive (residual_read_data[2]),
    .a0_stage_1    (residual_read_data[3]),
    .a1_input_0    (residual_read_data[5]),
    .a1_input_1    (residual_read_data[6]),
    .a1_successive (residual_read_data[7]),
    .a1_stage_1    (residual_read_data[8]),
    .centre_words  (centre_words),
    .lane_valid    (lane_valid),
    .lane_words    (lane_words)
  );

  // correlator and regenerator lanes
  logic [LANES-1:0]       dump_event;
  logic [LANES-1:0][87:0] dump_sum;
  logic [LANES-1:0][4:0]  dump_symbol;
  logic [LANES-1:0]       dump_old;
  logic [LANES-1:0]       dump_take;
  logic [LANES-1:0]       dump_valid;
  logic [LANES-1:0]       acc_pending;
  logic [LANES-1:0][4:0]  pending_symbol;
  logic [LANES-1:0]       pending_old;
  logic [LANES-1:0]       finger_enable;
  logic [LANES-1:0][7:0]  finger_phase;
  logic [LANES-1:0][15:0] finger_a;
  logic [LANES-1:0][7:0]  finger_b;
  logic [LANES-1:0][7:0]  finger_d;
  logic [LANES-1:0]       finger_c2;
  logic [LANES-1:0][7:0]  finger_ovsf_mask;
  logic [LANES-1:0]       finger_half;
  logic [LANES-1:0][31:0] finger_weights;
  logic [LANES-1:0][15:0] user_gain;
  logic [LANES-1:0][1:0]  user_spreading;
  logic [LANES-1:0][4:0]  user_number;
  logic [LANES-1:0][5:0]  user_crossing;
  logic [LANES-1:0][3:0]  user_slot;
  logic [LANES-1:0]       user_carry_valid;
  logic [LANES-1:0]       request_valid;
  logic [LANES-1:0][4:0]  request_symbol;
  logic [LANES-1:0]       request_old;
  logic [LANES-1:0]       request_take;
  logic [LANES-1:0]       x_write;
  logic [63:0]            x_value;
  logic [LANES-1:0][31:0] regen_weights;
  logic [LANES-1:0][4:0]  regen_user;
  logic [LANES-1:0][5:0]  regen_crossing;
  logic [LANES-1:0][3:0]  regen_slot;
  logic [LANES-1:0]       regen_half;
  logic [LANES-1:0][31:0] regen_a0;
  logic [LANES-1:0][31:0] regen_a1;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // a high-rate finger f runs on regenerator lanes f and f + 4, which take alternate symbols
    localparam int SOURCE = (l >= 4 && l < 8) ? l - 4 : l;

    // The regeneration controls are registered at each lane, so that no scheduler signal reaches all lanes in one
    // cycle. Copy and clear take effect a cycle after the scheduler gives them, and the chip valid is taken a cycle
    // early to keep its timing.
    logic lane_clear;
    logic lane_copy;
    logic lane_paired;
    logic lane_chip_valid;

    always_ff @(posedge clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        lane_clear      <= 1'b0;
        lane_copy       <= 1'b0;
        lane_paired     <= 1'b0;
        lane_chip_valid <= 1'b0;
      end else begin
        lane_clear      <= regen_clear;
        lane_copy       <= regen_copy;
        lane_paired     <= regen_paired;
        lane_chip_valid <= regen_chip_next;
      end
    end

    logic copy_from_pair;
    logic copy_enable;
    logic copy_second;
    logic [7:0]  copy_phase;
    logic [15:0] copy_a;
    logic [7:0]  copy_b;
    logic [7:0]  copy_d;
    logic        copy_c2;
    logic [7:0]  copy_ovsf_mask;
    logic        copy_half;
    logic [31:0] copy_weights;
    logic [1:0]  copy_spreading;
    logic [4:0]  copy_user;
    logic [5:0]  copy_crossing;
    logic [3:0]  copy_slot;

    assign copy_from_pair = lane_paired && l >= 4 && l < 8;
    assign copy_second    = copy_from_pair;
    assign copy_enable    = lane_paired ? (l < 8 && finger_enable[SOURCE]) : finger_enable[l];
    assign copy_phase     = copy_from_pair ? finger_phase[SOURCE]     : finger_phase[l];
    assign copy_a         = copy_from_pair ? finger_a[SOURCE]         : finger_a[l];
    assign copy_b         = copy_from_pair ? finger_b[SOURCE]         : finger_b[l];
    assign copy_d         = copy_from_pair ? finger_d[SOURCE]         : finger_d[l];
    assign copy_c2        = copy_from_pair ? finger_c2[SOURCE]        : finger_c2[l];
    assign copy_ovsf_mask = copy_from_pair ? finger_ovsf_mask[SOURCE] : finger_ovsf_mask[l];
    assign copy_half      = copy_from_pair ? finger_half[SOURCE]      : finger_half[l];
    assign copy_weights   = copy_from_pair ? finger_weights[SOURCE]   : finger_weights[l];
    assign copy_spreading = copy_from_pair ? user_spreading[SOURCE]   : user_spreading[l];
    assign copy_user      = copy_from_pair ? user_number[SOURCE]      : user_number[l];
    assign copy_crossing  = copy_from_pair ? user_crossing[SOURCE]    : user_crossing[l];
    assign copy_slot      = copy_from_pair ? user_slot[SOURCE]        : user_slot[l];

    correlator_lane u_correlator_lane (
      .clk                 (clk),
      .reset_n             (core_reset_n),
      .scan_en             (scan_en),
      .test_mode           (test_mode),
      .active              (correlator_active),
      .config_clear        (config_clear),
      .config_finger       (config_finger[l]),
      .config_weights      (config_weights[l]),
      .config_user         (config_user[l]),
      .config_phase        (config_phase),
      .config_a            (config_a),
      .config_b            (config_b),
      .config_d            (config_d),
      .config_c2           (config_c2),
      .config_ovsf_mask    (config_ovsf_mask),
      .config_half         (config_half),
      .config_weight_value (config_weight_value),
      .config_gain         (config_gain),
      .config_spreading    (config_spreading),
      .config_user_number  (config_user_number),
      .config_crossing     (config_crossing),
      .config_slot         (config_slot),
      .config_carry_valid  (config_carry_valid),
      .chip_valid          (lane_valid[l]),
      .chip_words          (lane_words[l]),
      .dump_valid          (dump_valid[l]),
      .dump_event          (dump_event[l]),
      .dump_sum            (dump_sum[l]),
      .dump_symbol         (dump_symbol[l]),
      .dump_old            (dump_old[l]),
      .dump_take           (dump_take[l]),
      .acc_pending         (acc_pending[l]),
      .pending_symbol      (pending_symbol[l]),
      .pending_old         (pending_old[l]),
      .finger_enable       (finger_enable[l]),
      .finger_phase        (finger_phase[l]),
      .finger_a            (finger_a[l]),
      .finger_b            (finger_b[l]),
      .finger_d            (finger_d[l]),
      .finger_c2           (finger_c2[l]),
      .finger_ovsf_mask    (finger_ovsf_mask[l]),
      .finger_half         (finger_half[l]),
      .finger_weights      (finger_weights[l]),
      .user_gain           (user_gain[l]),
      .user_spreading      (user_spreading[l]),
      .user_number         (user_number[l]),
      .user_crossing       (user_crossing[l]),
      .user_slot           (user_slot[l]),
      .user_carry_valid    (user_carry_valid[l])
    );

    regenerator_lane u_regenerator_lane (
      .clk            (clk),
      .reset_n        (core_reset_n),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .active         (regen_active),
      .config_clear   (lane_clear),
      .config_copy    (lane_copy),
      .config_paired  (lane_paired),
      .config_second  (copy_second),
      .copy_enable    (copy_enable),
      .copy_phase     (copy_phase),
      .copy_a         (copy_a),
      .copy_b         (copy_b),
      .copy_d         (copy_d),
      .copy_c2        (copy_c2),
      .copy_ovsf_mask (copy_ovsf_mask),
      .copy_half      (copy_half),
      .copy_weights   (copy_weights),
      .copy_spreading (copy_spreading),
      .copy_user      (copy_user),
      .copy_crossing  (copy_crossing),
      .copy_slot      (copy_slot),
      .request_enable (regen_request_enable),
      .request_valid  (request_valid[l]),
      .request_symbol (request_symbol[l]),
      .request_old    (request_old[l]),
      .request_take   (request_take[l]),
      .x_write        (x_write[l]),
      .x_value        (x_value),
      .ready          (regen_ready[l]),
      .finger_weights (regen_weights[l]),
      .user_number    (regen_user[l]),
      .user_crossing  (regen_crossing[l]),
      .user_slot      (regen_slot[l]),
      .chip_valid     (lane_chip_valid),
      .finger_half    (regen_half[l]),
      .regen_a0       (regen_a0[l]),
      .regen_a1       (regen_a1[l])
    );
  end

  combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .stage               (combiner_stage),
    .mu_sic              (sampled_mu_sic),
    .mu_1                (sampled_mu_1),
    .mu_2                (sampled_mu_2),
    .despread_done       (despread_done),
    .despread_drained    (despread_drained),
    .idle                (combiner_idle),
    .dump_event          (dump_event),
    .dump_sum            (dump_sum),
    .dump_symbol         (dump_symbol),
    .dump_old            (dump_old),
    .dump_valid          (dump_valid),
    .acc_pending         (acc_pending),
    .pending_symbol      (pending_symbol),
    .pending_old         (pending_old),
    .dump_take           (dump_take),
    .lane_enable         (finger_enable),
    .lane_weights        (finger_weights),
    .lane_gain           (user_gain),
    .lane_spreading      (user_spreading),
    .lane_user           (user_number),
    .lane_crossing       (user_crossing),
    .lane_slot           (user_slot),
    .lane_carry_valid    (user_carry_valid),
    .request_valid       (request_valid),
    .request_symbol      (request_symbol),
    .request_old         (request_old),
    .regen_weights       (regen_weights),
    .regen_user          (regen_user),
    .regen_crossing      (regen_crossing),
    .regen_slot          (regen_slot),
    .request_take        (request_take),
    .x_write             (x_write),
    .x_value             (x_value),
    .decision_valid      (combiner_decision_valid),
    .decision_write      (combiner_decision_write),
    .decision_address    (combiner_decision_address),
    .decision_data       (combiner_decision_data),
    .decision_regeneration (combiner_regeneration_read),
    .decision_ready      (combiner_decision_ready),
    .decision_read_data  (decision_read_data)
  );

  regeneration_tree #(
    .LANES (LANES)
  ) u_regeneration_tree (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .active    (tree_active),
    .lane_half (regen_half),
    .lane_a0   (regen_a0),
    .lane_a1   (regen_a1),
    .sum_read  (sum_read),
    .tree_sum  (tree_sum),
    .sum_write (sum_write)
  );

  residual_update u_residual_update (
    .clk            (clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .active         (update_active),
    .source_select  (update_source_select),
    .tree_sum       (tree_sum),
    .sum_write      (sum_write),
    .sum_read       (sum_read),
    .tap            (sampled_tap),
    .source_words   (centre_words),
    .residual_words (update_words)
  );

endmodule
