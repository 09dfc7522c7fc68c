module ttt_tb_client #(
  parameter int SLICE = 0
) (
  input  wire        core_clk,
  output reg         cli_valid,
  output reg  [3:0]  cli_chan,
  output reg  [99:0] cli_data
);

  import ttt_model_pkg::*;
  import ttt_tb_pkg::*;

  real credit [CHANNEL_SPAN];
  int  burst_channel = 0;
  int  burst_left = 0;
  int  just_sent = -1;
  int  turn_last = 0;
  real foreign_credit = 0.0;
  int  foreign_words = 0;
  ttt_random junk;
  logic [127:0] junk_bits = '0;

  initial begin
    cli_valid = 1'b0;
    cli_chan = '0;
    cli_data = '0;
    junk = new(SLICE + 99);
    for (int c = 0; c < TB_CHANNELS; c++)
      credit[c] = 0.0;
  end

  always @(negedge core_clk) begin
    logic [99:0] word;
    int best;
    real rate;
    cli_valid = 1'b0;
    cli_chan = '0;
    cli_data = '0;

    // words that the slice must ignore while the core is in reset
    if (client_junk) begin
      cli_valid = 1'b1;
      cli_chan = junk.next();
      for (int i = 0; i < 4; i++)
        junk_bits = {junk_bits[95:0], junk.next()};
      cli_data = junk_bits[99:0];
    end else if (!client_pause) begin
      foreign_credit += client_foreign_rate;
      if (foreign_credit > 2.0)
        foreign_credit = 2.0;
      for (int c = 0; c < TB_CHANNELS; c++) begin
        if (client_run[SLICE][c]) begin
          rate = (framer_mf % 2 == 1) ? client_rate_odd[SLICE][c] : client_rate[SLICE][c];
          credit[c] += rate;
          if (credit[c] > real'(client_burst[SLICE][c] + 2))
            credit[c] = real'(client_burst[SLICE][c] + 2);
        end
      end
      if (burst_left == 0 && client_turn[SLICE]) begin
        best = -1;
        for (int k = 1; k <= TB_CHANNELS; k++) begin
          int c;
          c = (turn_last + k) % TB_CHANNELS;
          if (best < 0 && client_run[SLICE][c] && credit[c] >= 1.0)
            best = c;
        end
        if (best >= 0) begin
          burst_channel = best;
          burst_left = 1;
          credit[best] -= 1.0;
          turn_last = best;
        end
        just_sent = -1;
      end else if (burst_left == 0) begin
        best = -1;
        for (int c = 0; c < TB_CHANNELS; c++) begin
          if (client_run[SLICE][c] && credit[c] >= real'(client_burst[SLICE][c]) && !(client_gap && c == just_sent)) begin
            if (best < 0 || credit[c] - real'(client_burst[SLICE][c]) > credit[best] - real'(client_burst[SLICE][best]))
              best = c;
          end
        end
        if (best >= 0) begin
          burst_channel = best;
          burst_left = client_burst[SLICE][best];
          credit[best] -= real'(client_burst[SLICE][best]);
        end
        just_sent = -1;
      end
      if (burst_left > 0) begin
        word = tx[SLICE][burst_channel].next_word();
        rx[SLICE][burst_channel].push_word(word);
        cli_valid = 1'b1;
        cli_chan = burst_channel[3:0];
        cli_data = word;
        client_words[SLICE]++;
        burst_left--;
        if (burst_left == 0)
          just_sent = burst_channel;
      end else if (foreign_credit >= 1.0) begin
        // a channel number at or above CHANNELS in a free bus cycle; the slice drops the word
        foreign_credit -= 1.0;
        cli_valid = 1'b1;
        cli_chan = 4'(TB_CHANNELS + foreign_words % (CHANNEL_SPAN - TB_CHANNELS));
        for (int i = 0; i < 4; i++)
          junk_bits = {junk_bits[95:0], junk.next()};
        cli_data = junk_bits[99:0];
        foreign_words++;
      end
    end else begin
      burst_left = 0;
    end
  end

endmodule
