module code_generator (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic [7:0]  load_phase,
  input  logic [15:0] load_a,
  input  logic [7:0]  load_b,
  input  logic [7:0]  load_d,
  input  logic        load_c2,
  input  logic [7:0]  load_ovsf_mask,
  output logic [7:0]  phase,
  output logic [7:0]  ovsf_mask,
  output logic [32:0] state,
  output logic        chip_i_negative,
  output logic        chip_q_negative
);

  logic [15:0] state_a;
  logic [7:0]  state_b;
  logic [7:0]  state_d;
  logic        state_c2;

  assign state = {state_a, state_b, state_d, state_c2};

  // z = a + 2b + 2d, c1 is -1 for z of 1 or 2 and c2 for z of 2 or 3
  function automatic logic c2_of(input logic a_high, input logic b, input logic d);
    return a_high ^ b ^ d;
  endfunction

  function automatic logic c1_of(input logic [1:0] a, input logic b, input logic d);
    return a[0] ^ a[1] ^ b ^ d;
  endfunction

  // the chip's c2e is c2 of the even phase at or before it
  logic c2_even;

  assign c2_even = phase[0] ? state_c2 : c2_of(state_a[1], state_b[0], state_d[0]);

  // feedback, a(i) = 3a(i-3) + a(i-5) + 3a(i-6) + 2a(i-7) + 3a(i-8)
  logic [1:0] a_term_5;
  logic [1:0] a_term_2;
  logic [1:0] a_term_0;
  logic [1:0] a_next;
  logic       b_next;
  logic       d_next;

  assign a_term_5 = 2'd0 - state_a[11:10];
  assign a_term_2 = 2'd0 - state_a[5:4];
  assign a_term_0 = 2'd0 - state_a[1:0];
  assign a_next   = a_term_5 + state_a[7:6] + a_term_2 + {state_a[2], 1'b0} + a_term_0;
  assign b_next   = state_b[7] ^ state_b[5] ^ state_b[1] ^ state_b[0];
  assign d_next   = state_d[7] ^ state_d[5] ^ state_d[4] ^ state_d[0];

  // the sequences repeat after 255 steps, so phase 255 to 0 holds them
  logic [7:0]  phase_d;
  logic [15:0] a_d;
  logic [7:0]  b_d;
  logic [7:0]  d_d;
  logic        c2_d;
  logic [7:0]  mask_d;

  always_comb begin
    phase_d = phase;
    a_d     = state_a;
    b_d     = state_b;
    d_d     = state_d;
    c2_d    = state_c2;
    mask_d  = ovsf_mask;
    if (load) begin
      phase_d = load_phase;
      a_d     = load_a;
      b_d     = load_b;
      d_d     = load_d;
      c2_d    = load_c2;
      mask_d  = load_ovsf_mask;
    end else if (step) begin
      phase_d = phase + 8'd1;
      c2_d    = c2_even;
      if (phase != 8'd255) begin
        a_d = {a_next, state_a[15:2]};
        b_d = {b_next, state_b[7:1]};
        d_d = {d_next, state_d[7:1]};
      end
    end
  end

  // the chip signs, scrambling and OVSF together, come from registers taken from the next state
  logic c2_even_d;
  logic ovsf_d;

  assign c2_even_d = phase_d[0] ? c2_d : c2_of(a_d[1], b_d[0], d_d[0]);
  assign ovsf_d    = ^(phase_d & mask_d);

  always_ff @(posedge clk) begin
    phase           <= phase_d;
    state_a         <= a_d;
    state_b         <= b_d;
    state_d         <= d_d;
    state_c2        <= c2_d;
    ovsf_mask       <= mask_d;
    chip_i_negative <= ovsf_d ^ c1_of(a_d[1:0], b_d[0], d_d[0]);
    chip_q_negative <= ovsf_d ^ c1_of(a_d[1:0], b_d[0], d_d[0]) ^ phase_d[0] ^ c2_even_d;
  end

endmodule
