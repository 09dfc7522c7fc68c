// Bound into ttt_mapper, so that any testbench of the top can carry it. Prints every answer,
// request and reset as sampled at the rising edge of core_clk.
module ttt_latency_monitor (
  input wire        core_clk,
  input wire        core_rst_n,
  input wire        frm_word,
  input wire        frm_oh,
  input wire [6:0]  frm_ts,
  input wire        pay0_valid,
  input wire [79:0] pay0_data,
  input wire        pay1_valid,
  input wire [79:0] pay1_data,
  input wire        pay2_valid,
  input wire [79:0] pay2_data,
  input wire        pay3_valid,
  input wire [79:0] pay3_data
);

  longint edge_count = 0;
  bit pulse_seen = 1'b0;

  // A core reset pulse between two edges resets the core too, so it is printed at the next edge.
  always @(negedge core_rst_n)
    pulse_seen = 1'b1;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    if (pay0_valid || pay1_valid || pay2_valid || pay3_valid)
      $display("LATENCY ANSWER %0d %b %h %h %h %h", edge_count, {pay3_valid, pay2_valid, pay1_valid, pay0_valid},
               pay0_data, pay1_data, pay2_data, pay3_data);
    if (frm_word || frm_oh)
      $display("LATENCY REQUEST %0d %s %0d", edge_count, frm_word ? "word" : "jc", frm_ts);
    if (!core_rst_n || pulse_seen)
      $display("LATENCY RESET %0d", edge_count);
    pulse_seen = 1'b0;
  end

  final
    $display("LATENCY RECORD END %0d", edge_count);

endmodule

bind ttt_mapper ttt_latency_monitor u_latency_monitor (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .frm_word   (frm_word),
  .frm_oh     (frm_oh),
  .frm_ts     (frm_ts),
  .pay0_valid (pay0_valid),
  .pay0_data  (pay0_data),
  .pay1_valid (pay1_valid),
  .pay1_data  (pay1_data),
  .pay2_valid (pay2_valid),
  .pay2_data  (pay2_data),
  .pay3_valid (pay3_valid),
  .pay3_data  (pay3_data)
);
