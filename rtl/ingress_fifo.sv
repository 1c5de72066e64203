module ingress_fifo (
  input  logic        ing_clk,
  input  logic        ingress_reset_n,
  input  logic        core_reset_ingress_n,
  input  logic        core_reset_ready_n,
  input  logic        ing_valid,
  input  logic        ing_last,
  input  logic [47:0] ing_data,
  output logic        ing_ready,

  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        ingress_reset_core_n,
  input  logic        ingress_reset_alive_n,
  output logic        beat_valid,
  output logic        beat_last,
  output logic [47:0] beat_data,
  input  logic        beat_ready,
  output logic        discarded_packet
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    for (int i = 0; i < 5; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // either reset empties the fifo on both sides. each side's copy of the other reset changes on its own edges.
  // two write-side parts also take the core reset at once: ing_ready, and the write pointer, the one write-side
  // state that the read side reads. a read side that a short core reset restarts before the aligned copy reaches
  // the write side then finds the pointer already at zero, never the pointer from before the reset. the pointer
  // feeds no register that survives a core reset; the words at its old and new address are read again only after
  // they are written anew
  logic write_reset_n;
  logic pointer_reset_n;
  logic read_reset_n;
  logic ready_reset_n;
  logic alive_reset_n;

  assign write_reset_n   = ingress_reset_n & core_reset_ingress_n;
  assign pointer_reset_n = write_reset_n & core_reset_ready_n;
  assign read_reset_n    = core_reset_n & ingress_reset_core_n;
  assign ready_reset_n   = ingress_reset_n & core_reset_ready_n;
  assign alive_reset_n   = read_reset_n & ingress_reset_alive_n;

  logic [48:0] memory [DEPTH];

  logic       read_alive;
  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic [4:0] read_gray;
  logic [4:0] write_gray_sync;
  logic       fifo_empty;
  logic       read_load;

  // pin registers
  logic        accepted_q;
  logic        accepted_last_q;
  logic [47:0] accepted_data_q;
  logic        ing_accept;

  assign ing_accept = ing_valid & ing_ready;

  always_ff @(posedge ing_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      accepted_q <= 1'b0;
    end else begin
      accepted_q <= ing_accept;
    end
  end

  always_ff @(posedge ing_clk) begin
    accepted_last_q <= ing_last;
    accepted_data_q <= ing_data;
  end

  // packet framing at the pins
  // only the ingress reset clears it. a packet that a core reset alone cuts is still known to be open. it follows
  // the pin register, the one register that samples the handshake, since a core reset lowers ing_ready at once
  logic packet_open;
  logic packet_open_next;

  assign packet_open_next = accepted_q ? ~accepted_last_q : packet_open;

  always_ff @(posedge ing_clk or negedge ingress_reset_n) begin
    if (!ingress_reset_n) begin
      packet_open <= 1'b0;
    end else begin
      packet_open <= packet_open_next;
    end
  end

  // discard after a core reset
  logic       write_alive;
  logic       discarding;
  logic       discard_done;
  logic [3:0] discard_count;
  logic [3:0] discard_count_next;
  logic [3:0] discard_gray;

  always_ff @(posedge ing_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_alive <= 1'b0;
    end else begin
      write_alive <= 1'b1;
    end
  end

  assign discard_done       = discarding & accepted_q & accepted_last_q;
  assign discard_count_next = discard_count + 4'd1;

  always_ff @(posedge ing_clk or negedge ingress_reset_n) begin
    if (!ingress_reset_n) begin
      discarding    <= 1'b0;
      discard_count <= '0;
      discard_gray  <= '0;
    end else begin
      if (!write_alive && packet_open_next) begin
        discarding <= 1'b1;
      end else if (discard_done) begin
        discarding <= 1'b0;
      end

      if (discard_done) begin
        discard_count <= discard_count_next;
        discard_gray  <= discard_count_next ^ (discard_count_next >> 1);
      end
    end
  end

  // write side
  logic       write_beat;
  logic [4:0] write_binary;
  logic [4:0] write_binary_next;
  logic [4:0] write_gray;
  logic [4:0] read_gray_sync;
  logic       read_alive_sync;
  logic [4:0] entries_used;
  logic [5:0] entries_claimed;

  assign write_beat        = accepted_q & ~discarding;
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge ing_clk) begin
    if (write_beat) begin
      memory[write_binary[3:0]] <= {accepted_last_q, accepted_data_q};
    end
  end

  always_ff @(posedge ing_clk or negedge pointer_reset_n) begin
    if (!pointer_reset_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_beat) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  sync_cell #(.WIDTH(5)) u_read_pointer_sync (
    .clk     (ing_clk),
    .reset_n (write_reset_n),
    .d       (read_gray),
    .q       (read_gray_sync)
  );

  // the flag falls with either reset on the read side, so only the ingress reset, which may come with clk stopped,
  // clears its copy here
  sync_cell u_read_alive_sync (
    .clk     (ing_clk),
    .reset_n (ingress_reset_n),
    .d       (read_alive),
    .q       (read_alive_sync)
  );

  // ready is registered. it keeps room for the beat in the pin register and for one more beat
  assign entries_used    = write_binary - gray_to_binary(read_gray_sync);
  assign entries_claimed = {1'b0, entries_used} + {5'd0, accepted_q} + {5'd0, ing_ready};

  always_ff @(posedge ing_clk or negedge ready_reset_n) begin
    if (!ready_reset_n) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= write_alive & read_alive_sync & (entries_claimed < 6'(DEPTH));
    end
  end

  // read side

  always_ff @(posedge clk or negedge alive_reset_n) begin
    if (!alive_reset_n) begin
      read_alive <= 1'b0;
    end else begin
      read_alive <= 1'b1;
    end
  end

  // three stages into clk: an ingress reset clears the write pointer at once, and its jump may reach the read side
  // no sooner than the clk copy of that reset, which clears the read side first
  sync_cell #(.WIDTH(5), .STAGES(3)) u_write_pointer_sync (
    .clk     (clk),
    .reset_n (read_reset_n),
    .d       (write_gray),
    .q       (write_gray_sync)
  );

  assign fifo_empty       = write_gray_sync == read_gray;
  assign read_load        = ~fifo_empty & (~beat_valid | beat_ready);
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      beat_valid  <= 1'b0;
    end else begin
      if (read_load) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end

      if (read_load) begin
        beat_valid <= 1'b1;
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      {beat_last, beat_data} <= memory[read_binary[3:0]];
    end
  end

  // discarded packets into the core domain
  // the count survives a core reset. the core side steps its own copy until the two agree
  logic [3:0] discard_gray_sync;
  logic [3:0] discard_seen;
  logic [3:0] discard_sync_binary;

  sync_cell #(.WIDTH(4), .STAGES(3)) u_discard_count_sync (
    .clk     (clk),
    .reset_n (ingress_reset_core_n),
    .d       (discard_gray),
    .q       (discard_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      discard_sync_binary[i] = ^(discard_gray_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge ingress_reset_core_n) begin
    if (!ingress_reset_core_n) begin
      discard_seen     <= '0;
      discarded_packet <= 1'b0;
    end else begin
      discarded_packet <= discard_seen != discard_sync_binary;
      if (discard_seen != discard_sync_binary) begin
        discard_seen <= discard_seen + 4'd1;
      end
    end
  end

endmodule
