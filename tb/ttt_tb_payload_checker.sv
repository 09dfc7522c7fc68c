module ttt_tb_payload_checker #(
  parameter int SLICE = 0
) (
  input  wire        core_clk,
  input  wire        pay_valid,
  input  wire [79:0] pay_data
);

  import ttt_model_pkg::*;
  import ttt_tb_pkg::*;

  localparam int ALIGN_BYTES = 16;
  localparam int KEEP_BYTES = 16384;
  // bytes on their way in the transcoder and packer, and a burst of the client
  localparam int LAG_SLACK = 384;

  // multiframe in progress
  longint   current_mf = -1000;
  ttt_page  page;
  int       rounds = 1;
  int       cm_now [CHANNEL_SPAN];
  int       ts_now [CHANNEL_SPAN];
  bit       cm_known [CHANNEL_SPAN];
  ttt_gmp   gmp [CHANNEL_SPAN];
  bit       data_round [CHANNEL_SPAN];

  // announcements seen in this multiframe, for the next one
  int       cm_next [CHANNEL_SPAN];
  int       cnd_next [CHANNEL_SPAN];
  bit       next_seen [CHANNEL_SPAN];
  bit       window_open;
  logic [79:0] last_jc [SLOTS + 1];
  bit       last_jc_known [SLOTS + 1];

  // data alignment per channel
  bit       synced [CHANNEL_SPAN];
  longint   pointer [CHANNEL_SPAN];
  int       generation_seen [CHANNEL_SPAN];
  byte unsigned pending [CHANNEL_SPAN][$];
  bit       may_realign [CHANNEL_SPAN];
  longint   lost_at [CHANNEL_SPAN];
  bit       align_reported [CHANNEL_SPAN];
  int       previous_ts [CHANNEL_SPAN];

  // counts of this multiframe and of the run
  longint   mf_words;
  longint   mf_cycles;
  longint   mf_bytes;
  bit       mf_clean;
  bit       mf_mapped;
  int       mf_errors;
  int       slice_errors = 0;
  bit       mf_locked;
  bit       previous_locked;

  // Fill and offered words at the set word, held against the announced Cm and CnD. Between two
  // set words with Cm above 0 no word is trimmed, so F(n) = F(n-1) + 16 W(n) - d(n), with d(n)
  // the byte positions taken in between, and T(n) = 16 W(n) + floor(F(n) / 4) - 64
  // - floor(5 M / 16) + CnD(n - 1) = Cm M + CnD, where CnD(n - 1) is that of the set in use at the
  // set word. The fills that fit every multiframe so far are kept; F can never exceed the bytes
  // that the packer has completed less those already mapped.
  longint   taken [CHANNEL_SPAN];
  longint   set_taken [CHANNEL_SPAN];
  longint   set_taken_before [CHANNEL_SPAN];
  longint   set_bound [CHANNEL_SPAN];
  bit       interval_clean [CHANNEL_SPAN];
  bit       interval_ok [CHANNEL_SPAN];
  longint   set_mf = -1000;
  longint   set_mf_before = -1000;
  int       cnd_now [CHANNEL_SPAN];
  int       cnd_before [CHANNEL_SPAN];
  int       cm_before [CHANNEL_SPAN];
  int       cm_earlier [CHANNEL_SPAN];
  bit       cm_known_before [CHANNEL_SPAN];
  bit       fill_known [CHANNEL_SPAN];
  int       fills [CHANNEL_SPAN][$];
  // multiframes in a row that left a sending client with slots at Cm 0
  int       dry [CHANNEL_SPAN];
  bit       resized [CHANNEL_SPAN];
  bit       dry_reported [CHANNEL_SPAN];

  function automatic void mismatch(string message);
    slice_errors++;
    fail(message);
  endfunction

  initial begin
    page = new();
    for (int c = 0; c < TB_CHANNELS; c++) begin
      gmp[c] = new();
      gmp[c].start(0, 1);
      cm_now[c] = 0;
      ts_now[c] = 0;
      cm_known[c] = 1'b1;
      next_seen[c] = 1'b0;
      synced[c] = 1'b0;
      pointer[c] = 0;
      lost_at[c] = -1;
      generation_seen[c] = 0;
      may_realign[c] = 1'b1;
      align_reported[c] = 1'b0;
      previous_ts[c] = 0;
      dry[c] = 0;
      dry_reported[c] = 1'b0;
      taken[c] = 0;
      set_taken[c] = 0;
      set_taken_before[c] = 0;
      set_bound[c] = -1;
      interval_clean[c] = 1'b0;
      interval_ok[c] = 1'b0;
      cnd_now[c] = 0;
      cnd_before[c] = 0;
      cm_before[c] = 0;
      cm_earlier[c] = 0;
      cm_known_before[c] = 1'b0;
      fill_known[c] = 1'b0;
    end
    mf_locked = 1'b0;
    previous_locked = 1'b0;
    for (int s = 0; s <= SLOTS; s++)
      last_jc_known[s] = 1'b0;
    window_open = 1'b0;
    mf_clean = 1'b0;
    mf_mapped = 1'b0;
  end

  function automatic void unsync(int channel);
    synced[channel] = 1'b0;
    may_realign[channel] = 1'b1;
    pending[channel].delete();
  endfunction

  // close the previous multiframe and set up the next one
  function automatic void start_mf(longint mf);
    bit follows;
    if (mf_clean && mf_mapped && mf_words == mf_length && slice_errors == mf_errors) begin
      figure_cycles[SLICE] += mf_cycles;
      figure_bytes[SLICE] += mf_bytes;
      figure_mfs[SLICE]++;
    end
    follows = (mf == current_mf + 1) && window_open;
    current_mf = mf;
    page = maps[SLICE].page_for(mf);
    rounds = mf_length / ROUND_WORDS;
    for (int c = 0; c < TB_CHANNELS; c++) begin
      ts_now[c] = page.ts(c);
      resized[c] = ts_now[c] != previous_ts[c];
      cm_earlier[c] = cm_before[c];
      cm_before[c] = cm_now[c];
      cnd_before[c] = cnd_now[c];
      cm_known_before[c] = cm_known[c];
      if (ts_now[c] > 0 && previous_ts[c] == 0)
        unsync(c);
      previous_ts[c] = ts_now[c];
      cm_known[c] = follows && (next_seen[c] || ts_now[c] == 0);
      cm_now[c] = next_seen[c] ? cm_next[c] : 0;
      cnd_now[c] = next_seen[c] ? cnd_next[c] : 0;
      if (!follows) begin
        cm_now[c] = 0;
        cnd_now[c] = 0;
      end
      gmp[c].start(cm_now[c], rounds);
      judge_dry(c, follows);
      judge_fill(c, mf);
      if (ts_now[c] > 0 && cm_known[c])
        cm_log[SLICE][c].push_back(cm_now[c]);
      // the first locked multiframe announces the real Cm of every running client, once the
      // core is configured; a lock that comes during the replay maps nothing until it ends
      if (mf == lock_gained_mf + 1 && lock_gained_configured && ts_now[c] > 0 && client_run[SLICE][c] && previous_ts[c] > 0 && cm_known[c] && cm_now[c] == 0)
        mismatch($sformatf("slice %0d channel %0d: the first locked multiframe announced Cm 0", SLICE, c));
      next_seen[c] = 1'b0;
      if (client_stopped[SLICE][c] && !client_drained[SLICE][c] && ts_now[c] > 0 && cm_known[c] && cm_now[c] == 0) begin
        client_drained[SLICE][c] = 1'b1;
        unsync(c);
      end
      trim(c);
    end
    previous_locked = mf_locked && follows;
    mf_locked = 1'b1;
    window_open = 1'b0;
    mf_words = 0;
    mf_cycles = 0;
    mf_bytes = 0;
    mf_clean = 1'b1;
    mf_mapped = 1'b0;
    mf_errors = slice_errors;
  endfunction

  // A client that sends into a channel with slots gets a real Cm from the second multiframe that
  // is computed locked and configured. A client that starts gets it from the first window that it
  // fills from its start, which the third multiframe after the one it starts in uses at the latest,
  // so four such multiframes in a row at Cm 0 mean that its words never reach the buffer. A slow
  // client waits longer, until its trimmed bytes raise T to M, and the test sets its own limit.
  function automatic void judge_dry(int channel, bit follows);
    if (!(follows && mf_locked && previous_locked && configured_seen && !core_guard() && !client_pause)
        || ts_now[channel] == 0 || !cm_known[channel] || !client_run[SLICE][channel] || rx[SLICE][channel] == null
        || resized[channel]) begin
      dry[channel] = 0;
    end else if (cm_now[channel] != 0) begin
      dry[channel] = 0;
    end else begin
      dry[channel]++;
      if (dry[channel] >= dry_limit[SLICE][channel] && !dry_reported[channel]) begin
        dry_reported[channel] = 1'b1;
        mismatch($sformatf("slice %0d channel %0d: Cm 0 in %0d locked multiframes in a row while its client sends (%0d bytes)",
                           SLICE, channel, dry[channel], rx[SLICE][channel].stream.total()));
      end
    end
  endfunction

  function automatic longint quarter_down(longint value);
    return (value >= 0) ? value / 4 : -((3 - value) / 4);
  endfunction

  // the set word of multiframe mf - 1 against the Cm and CnD that mf uses
  function automatic void judge_fill(int channel, longint mf);
    longint total;
    longint limit;
    longint step;
    longint excess;
    longint fill;
    longint moved;
    int bound;
    int size;
    int next [$];
    size = ts_now[channel];
    // T is exact unless Cm is 0 or P with CnD 0
    // the set word's interval runs through multiframes mf - 2 and mf - 1, which trim nothing at Cm above 0
    if (!(set_mf == mf - 1 && set_mf_before == mf - 2 && interval_ok[channel] && cm_known[channel] && cm_known_before[channel]
          && size > 0 && cm_before[channel] > 0 && cm_earlier[channel] > 0
          && (cnd_now[channel] > 0 || (cm_now[channel] > 0 && cm_now[channel] < rounds)))) begin
      fill_known[channel] = 1'b0;
      return;
    end
    if (!fill_known[channel]) begin
      fills[channel].delete();
      for (int f = 0; f < 1024; f++)
        fills[channel].push_back(f);
    end
    total = longint'(cm_now[channel]) * size + cnd_now[channel] + 64 + (5 * size) / 16 - cnd_before[channel];
    moved = set_taken[channel] - set_taken_before[channel];
    limit = set_bound[channel];
    foreach (fills[channel][i]) begin
      excess = total - quarter_down(fills[channel][i] - moved);
      if (excess < 0 || excess % 20 != 0)
        continue;
      fill = fills[channel][i] + 16 * (excess / 20) - moved;
      if (fill >= 0 && fill < 1024 && (limit < 0 || fill <= limit))
        next.push_back(int'(fill));
    end
    fills[channel] = next;
    fill_checks[SLICE]++;
    if (next.size() == 1)
      fill_exact[SLICE]++;
    if (next.size() == 0) begin
      mismatch($sformatf("slice %0d channel %0d: Cm %0d CnD %0d (ts %0d) announced in multiframe %0d fit no fill and offered-word count (%0d positions taken since the previous set word, fill at most %0d)",
                         SLICE, channel, cm_now[channel], cnd_now[channel], size, mf - 1, moved, limit));
      fill_known[channel] = 1'b0;
    end else begin
      fill_known[channel] = 1'b1;
    end
  endfunction

  function automatic void set_word_seen();
    for (int c = 0; c < TB_CHANNELS; c++) begin
      set_taken_before[c] = set_taken[c];
      set_taken[c] = taken[c];
      interval_ok[c] = interval_clean[c];
      interval_clean[c] = 1'b1;
      set_bound[c] = -1;
      if (rx[SLICE][c] != null && synced[c] && generation_seen[c] == generation[SLICE][c])
        set_bound[c] = packed_bytes(SLICE, c) - pointer[c];
    end
    set_mf_before = set_mf;
    set_mf = current_mf;
  endfunction

  function automatic void trim(int channel);
    ttt_byte_stream stream;
    if (rx[SLICE][channel] == null)
      return;
    stream = rx[SLICE][channel].stream;
    if (generation_seen[channel] == generation[SLICE][channel] && synced[channel])
      stream.trim(pointer[channel] - 64);
    else if (stream.total() > KEEP_BYTES)
      stream.trim(stream.total() - KEEP_BYTES);
  endfunction

  function automatic void try_align(int channel);
    ttt_byte_stream stream;
    longint found;
    bit match;
    stream = rx[SLICE][channel].stream;
    found = -1;
    for (longint i = stream.base; i + ALIGN_BYTES <= stream.total() && found < 0; i++) begin
      match = 1'b1;
      for (int k = 0; k < ALIGN_BYTES && match; k++)
        if (stream.at(i + k) != pending[channel][k])
          match = 1'b0;
      if (match)
        found = i;
    end
    if (found < 0) begin
      if (!align_reported[channel]) begin
        align_reported[channel] = 1'b1;
        mismatch($sformatf("slice %0d channel %0d: mapped bytes %02h %02h %02h %02h ... are nowhere in the client stream (%0d bytes sent)",
                       SLICE, channel, pending[channel][0], pending[channel][1], pending[channel][2], pending[channel][3], stream.total()));
      end
      void'(pending[channel].pop_front());
      return;
    end
    if (!may_realign[channel])
      mismatch($sformatf("slice %0d channel %0d: data re-aligned without a disruption", SLICE, channel));
    realignments[SLICE]++;
    if (lost_at[channel] >= 0) begin
      note($sformatf("slice %0d channel %0d aligned again at client byte %0d, %0d bytes from the byte that failed",
                     SLICE, channel, found, found - lost_at[channel]));
    end else begin
      note($sformatf("slice %0d channel %0d aligned at client byte %0d of %0d", SLICE, channel, found, stream.total()));
      // The buffer keeps the newest words while Cm is 0, so mapping starts near
      // the newest bytes. Words computed ahead take about 3 ts bytes more.
      if (stream.total() - found > BUFFER_BYTES + LAG_SLACK + 4 * ts_now[channel])
        mismatch($sformatf("slice %0d channel %0d: the first mapped byte is %0d bytes behind the client, more than the buffer holds",
                           SLICE, channel, stream.total() - found));
    end
    lost_at[channel] = -1;
    synced[channel] = 1'b1;
    may_realign[channel] = 1'b0;
    align_reported[channel] = 1'b0;
    pointer[channel] = found + ALIGN_BYTES;
    data_bytes[SLICE] += ALIGN_BYTES;
    channel_bytes[SLICE][channel] += ALIGN_BYTES;
    mf_bytes += ALIGN_BYTES;
    pending[channel].delete();
  endfunction

  function automatic void check_data(int channel, logic [7:0] got, int word, int lane);
    ttt_byte_stream stream;
    logic [7:0] expected;
    if (rx[SLICE][channel] == null) begin
      mismatch($sformatf("slice %0d channel %0d: data lane for a channel that sends nothing", SLICE, channel));
      return;
    end
    if (generation_seen[channel] != generation[SLICE][channel]) begin
      generation_seen[channel] = generation[SLICE][channel];
      unsync(channel);
    end
    stream = rx[SLICE][channel].stream;
    if (client_stopped[SLICE][channel] && synced[channel] && pointer[channel] >= stop_limit[SLICE][channel]) begin
      if (got != 8'h00)
        mismatch($sformatf("slice %0d channel %0d: word %0d lane %0d carries %02h after the last byte of a stopped client",
                           SLICE, channel, word, lane, got));
      return;
    end
    taken[channel]++;
    if (!synced[channel]) begin
      pending[channel].push_back(got);
      if (pending[channel].size() == ALIGN_BYTES)
        try_align(channel);
      return;
    end
    if (pointer[channel] >= stream.total()) begin
      mismatch($sformatf("slice %0d channel %0d: word %0d lane %0d maps byte %0d before the client sent it",
                     SLICE, channel, word, lane, pointer[channel]));
      pointer[channel]++;
      return;
    end
    expected = stream.at(pointer[channel]);
    if (got != expected) begin
      // report, then find the stream again to show how far it moved
      mismatch($sformatf("slice %0d channel %0d: multiframe %0d word %0d lane %0d carries %02h, client byte %0d is %02h",
                     SLICE, channel, current_mf, word, lane, got, pointer[channel], expected));
      lost_at[channel] = pointer[channel];
      unsync(channel);
      pending[channel].push_back(got);
      return;
    end else begin
      data_bytes[SLICE]++;
      channel_bytes[SLICE][channel]++;
      mf_bytes++;
    end
    pointer[channel]++;
  endfunction

  function automatic void check_word(ttt_request request);
    int slot;
    int channel;
    logic [7:0] got;
    if (request.mf != current_mf)
      start_mf(request.mf);
    if (request.word == SET_WORD)
      set_word_seen();
    if (request.word % ROUND_WORDS == 0 && request.word < mf_length)
      for (int c = 0; c < TB_CHANNELS; c++)
        data_round[c] = (ts_now[c] > 0) ? gmp[c].step() : 1'b0;
    mf_words++;
    mf_cycles++;
    words_checked[SLICE]++;
    if (request.unchecked) begin
      unchecked_words[SLICE]++;
      mf_clean = 1'b0;
      mf_locked = 1'b0;
      for (int c = 0; c < TB_CHANNELS; c++)
        interval_clean[c] = 1'b0;
      for (int c = 0; c < TB_CHANNELS; c++)
        if (ts_now[c] > 0)
          unsync(c);
      return;
    end
    if (!request.locked) begin
      mf_clean = 1'b0;
      mf_locked = 1'b0;
      for (int c = 0; c < TB_CHANNELS; c++)
        interval_clean[c] = 1'b0;
      if (pay_data != 80'h0)
        mismatch($sformatf("slice %0d: word %0d out of lock carries %020h, not stuff", SLICE, request.word, pay_data));
      for (int c = 0; c < TB_CHANNELS; c++)
        if (ts_now[c] > 0 && synced[c])
          unsync(c);
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      slot = lane_slot(request.word, lane) - 1;
      got = lane_byte(pay_data, lane);
      if (!page.valid[slot]) begin
        if (got != 8'h00)
          mismatch($sformatf("slice %0d: word %0d lane %0d of unowned TS%0d carries %02h", SLICE, request.word, lane, slot + 1, got));
        else
          mf_bytes++;
        idle_bytes[SLICE]++;
        continue;
      end
      channel = page.owner[slot];
      if (!cm_known[channel]) begin
        interval_clean[channel] = 1'b0;
        mf_clean = 1'b0;
        unsync(channel);
        continue;
      end
      if (data_round[channel]) begin
        mf_mapped = 1'b1;
        check_data(channel, got, request.word, lane);
      end else begin
        if (got != 8'h00)
          mismatch($sformatf("slice %0d channel %0d: stuff byte of word %0d lane %0d is %02h", SLICE, channel, request.word, lane, got));
        else
          mf_bytes++;
        stuff_bytes[SLICE]++;
      end
    end
  endfunction

  function automatic void check_jc(ttt_request request);
    int cm;
    int cnd;
    string why;
    ttt_page next_page;
    int channel;
    int size;
    jc_words[SLICE]++;
    why = jc_parse(pay_data, cm, cnd);
    if (why != "")
      mismatch($sformatf("slice %0d: JC word of TS%0d: %s (%020h)", SLICE, request.slot, why, pay_data));
    if (!request.locked) begin
      if (pay_data != 80'h0)
        mismatch($sformatf("slice %0d: JC word of TS%0d out of lock announces Cm %0d", SLICE, request.slot, cm));
      if (!request.early_jc) begin
        window_open = 1'b1;
        last_jc[request.slot] = pay_data;
        last_jc_known[request.slot] = 1'b1;
        next_page = maps[SLICE].page_for(request.mf + 1);
        if (next_page.valid[request.slot - 1]) begin
          channel = next_page.owner[request.slot - 1];
          next_seen[channel] = 1'b1;
          cm_next[channel] = 0;
          cnd_next[channel] = 0;
        end
      end
      return;
    end
    if (request.early_jc) begin
      if (last_jc_known[request.slot] && pay_data != last_jc[request.slot])
        mismatch($sformatf("slice %0d: JC of TS%0d outside the window gives %020h, the last announcement was %020h",
                       SLICE, request.slot, pay_data, last_jc[request.slot]));
      early_jc_words[SLICE]++;
      return;
    end
    window_open = 1'b1;
    last_jc[request.slot] = pay_data;
    last_jc_known[request.slot] = 1'b1;
    next_page = maps[SLICE].page_for(request.mf + 1);
    if (!next_page.valid[request.slot - 1]) begin
      if (pay_data != 80'h0)
        mismatch($sformatf("slice %0d: JC of unowned TS%0d announces Cm %0d", SLICE, request.slot, cm));
      return;
    end
    channel = next_page.owner[request.slot - 1];
    size = next_page.ts(channel);
    if (cm > mf_length / ROUND_WORDS)
      mismatch($sformatf("slice %0d channel %0d: Cm %0d above P", SLICE, channel, cm));
    if (cnd >= size && !(cm == 0 && cnd == 0))
      mismatch($sformatf("slice %0d channel %0d: CnD %0d not below ts %0d", SLICE, channel, cnd, size));
    if (next_seen[channel] && (cm != cm_next[channel] || cnd != cnd_next[channel]))
      mismatch($sformatf("slice %0d channel %0d: TS%0d announces Cm %0d CnD %0d, another slot %0d and %0d",
                     SLICE, channel, request.slot, cm, cnd, cm_next[channel], cnd_next[channel]));
    next_seen[channel] = 1'b1;
    cm_next[channel] = cm;
    cnd_next[channel] = cnd;
  endfunction

  always @(negedge core_clk) begin
    ttt_request request;
    if (core_reset_active) begin
      if (cycle > core_assert_cycle + RESET_SETTLE && (pay_valid !== 1'b0 || pay_data !== 80'h0))
        mismatch($sformatf("slice %0d: payload not zero in core reset", SLICE));
      for (int c = 0; c < TB_CHANNELS; c++) begin
        unsync(c);
        interval_clean[c] = 1'b0;
      end
      window_open = 1'b0;
      mf_locked = 1'b0;
    end else if (cycle >= LAT) begin
      request = requests[(cycle - LAT) % RING];
      if (pay_valid !== 1'b1 && pay_data !== 80'h0)
        mismatch($sformatf("slice %0d: payload data %020h without valid", SLICE, pay_data));
      if (core_guard()) begin
        if (pay_valid === 1'b1 && pay_data !== 80'h0)
          mismatch($sformatf("slice %0d: word %020h just after reset, not stuff", SLICE, pay_data));
      end else if (pay_valid !== request.valid) begin
        mismatch($sformatf("slice %0d: payN_valid is %b %0d cycles after %s", SLICE, pay_valid, LAT,
                       request.valid ? "a request" : "no request"));
      end else if (request.valid) begin
        if (request.jc && !request.clash)
          check_jc(request);
        else
          check_word(request);
      end
    end
  end

endmodule
