module ttt_tb_framer (
  input  wire       core_clk,
  output reg        frm_word,
  output reg        frm_mfs,
  output reg        frm_oh,
  output reg  [6:0] frm_ts
);

  import ttt_model_pkg::*;
  import ttt_tb_pkg::*;

  int  next_word = 0;
  int  length_this = FULL_MF_LENGTH;
  bit  marker_this = 1'b1;
  bit  started = 1'b0;

  // JC requests of the multiframe: slot and the payload word that each one precedes
  bit  jc_planned = 1'b0;
  int  jc_slots [$];
  int  jc_before [$];
  int  since_jc = JC_GAP;

  initial begin
    frm_word = 1'b0;
    frm_mfs = 1'b0;
    frm_oh = 1'b0;
    frm_ts = '0;
  end

  function automatic void lock_lost();
    if (locked) begin
      lock_losses++;
      note("request side leaves lock");
    end
    lock_lost_cycle = cycle;
    locked = 1'b0;
    lock_in_row = 0;
  endfunction

  // request-side lock rule of the timing generator
  function automatic void follow_request(bit marker);
    int index;
    if (core_reset_active)
      return;
    if (marker && cycle < core_release_cycle + RESET_GUARD)
      fail("bench: a marker falls into the reset guard");
    if (marker) begin
      if (!lock_aligned || lock_index != 0) begin
        lock_lost();
        lock_aligned = 1'b1;
      end else if (!locked) begin
        lock_in_row++;
        if (lock_in_row >= 2) begin
          locked = 1'b1;
          lock_gains++;
          lock_gained_mf = framer_mf;
          lock_gained_configured = configured_seen;
          note($sformatf("request side locks at the marker of multiframe %0d", framer_mf));
        end
      end
      index = 0;
    end else begin
      index = lock_index;
      if (lock_aligned && lock_index == 0)
        lock_lost();
    end
    lock_index = (index + 1) % mf_length;
  endfunction

  // Slots whose JC words the checkers need: one slot for every (slice, channel) that owns slots
  // in the next multiframe's page, a slot that some slice leaves unowned, and framer_jc_extra
  // more. Slots that one channel number owns in many slices are taken first.
  function automatic void plan_jc();
    ttt_page pages [SLICES];
    bit      needed [SLICES][CHANNEL_SPAN];
    bit      taken [SLOTS];
    int      capacity;
    int      count;
    int      best;
    int      best_count;
    bit      best_same;
    bit      same;
    bit      unowned_seen;
    int      owner;
    int      extra;
    jc_slots.delete();
    jc_before.delete();
    for (int k = 0; k < SLICES; k++) begin
      pages[k] = maps[k].page_for(framer_mf + 1);
      for (int c = 0; c < CHANNEL_SPAN; c++)
        needed[k][c] = pages[k].ts(c) > 0;
    end
    for (int s = 0; s < SLOTS; s++)
      taken[s] = 1'b0;

    forever begin
      best = -1;
      best_count = 0;
      best_same = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        count = 0;
        same = 1'b1;
        owner = -1;
        for (int k = 0; k < SLICES; k++) begin
          if (pages[k].valid[s] && needed[k][pages[k].owner[s]]) begin
            count++;
            if (owner >= 0 && owner != pages[k].owner[s])
              same = 1'b0;
            owner = pages[k].owner[s];
          end
        end
        if (count > best_count || (count == best_count && count > 0 && same && !best_same)) begin
          best = s;
          best_count = count;
          best_same = same;
        end
      end
      if (best < 0)
        break;
      jc_slots.push_back(best);
      taken[best] = 1'b1;
      for (int k = 0; k < SLICES; k++)
        if (pages[k].valid[best])
          needed[k][pages[k].owner[best]] = 1'b0;
    end

    unowned_seen = 1'b0;
    foreach (jc_slots[i])
      for (int k = 0; k < SLICES; k++)
        if (!pages[k].valid[jc_slots[i]])
          unowned_seen = 1'b1;
    for (int s = 0; s < SLOTS && !unowned_seen; s++) begin
      for (int k = 0; k < SLICES; k++)
        if (!pages[k].valid[s])
          unowned_seen = 1'b1;
      if (unowned_seen) begin
        jc_slots.push_back(s);
        taken[s] = 1'b1;
      end
    end

    capacity = jc_capacity(length_this);
    extra = framer_jc_extra;
    if (framer_jc_total > 0)
      extra = framer_jc_total - jc_slots.size();
    for (int i = 0; i < SLOTS && extra > 0 && jc_slots.size() < capacity; i++) begin
      if (!taken[(7 * i + 3 * framer_mf) % SLOTS]) begin
        jc_slots.push_back((7 * i + 3 * framer_mf) % SLOTS);
        taken[(7 * i + 3 * framer_mf) % SLOTS] = 1'b1;
        extra--;
      end
    end
    if (jc_slots.size() > capacity) begin
      fail($sformatf("bench: multiframe %0d needs %0d JC requests, its window holds %0d", framer_mf, jc_slots.size(), capacity));
      while (jc_slots.size() > capacity)
        void'(jc_slots.pop_back());
    end
    jc_slots.sort();

    // spread evenly over the words after word 512
    for (int i = 0; i < jc_slots.size(); i++)
      jc_before.push_back(LATCH_WORD + 1 + i * (length_this - LATCH_WORD - 1) / jc_slots.size());
  endfunction

  function automatic void jc_spacing(string what);
    if (since_jc < JC_GAP - 1)
      fail($sformatf("bench: %s only %0d requests after the previous JC request", what, since_jc));
    since_jc = 0;
  endfunction

  always @(negedge core_clk) begin
    ttt_request request;
    bit do_jc;
    bit do_word;
    request.valid = 1'b0;
    request.jc = 1'b0;
    request.clash = 1'b0;
    request.mf = framer_mf;
    request.word = 0;
    request.slot = 0;
    request.locked = locked;
    request.unchecked = 1'b0;
    request.early_jc = 1'b0;
    frm_word = 1'b0;
    frm_mfs = 1'b0;
    frm_oh = 1'b0;
    frm_ts = '0;

    if (framer_run) begin
      if (!started) begin
        started = 1'b1;
        length_this = mf_length;
        next_word = framer_start_word;
        jc_planned = next_word > LATCH_WORD + 1;
        jc_slots.delete();
      end
      if (next_word >= length_this && jc_slots.size() == 0) begin
        framer_mf++;
        next_word = 0;
        length_this = (framer_next_length > 0) ? framer_next_length : mf_length;
        framer_next_length = 0;
        marker_this = !framer_skip_marker;
        framer_skip_marker = 1'b0;
        jc_planned = 1'b0;
      end
      if (!jc_planned && next_word > LATCH_WORD) begin
        plan_jc();
        jc_planned = 1'b1;
      end
      request.mf = framer_mf;
      do_jc = jc_slots.size() > 0 && next_word >= jc_before[0];
      do_word = !do_jc && next_word < length_this;

      // a JC request before the window, and a JC request beside a payload request, both
      // placed where no JC request of the window is near
      if (framer_early_jc && !do_jc && next_word > 100 && next_word < 400) begin
        framer_early_jc = 1'b0;
        jc_spacing("early JC request");
        frm_oh = 1'b1;
        frm_ts = 7'd5;
        request.valid = 1'b1;
        request.jc = 1'b1;
        request.slot = 5;
        request.early_jc = 1'b1;
      end else if (do_jc) begin
        jc_spacing("JC request");
        frm_oh = 1'b1;
        frm_ts = 7'(jc_slots[0] + 1);
        request.valid = 1'b1;
        request.jc = 1'b1;
        request.slot = jc_slots[0] + 1;
        void'(jc_slots.pop_front());
        void'(jc_before.pop_front());
      end else if (do_word) begin
        frm_word = 1'b1;
        frm_mfs = (next_word == 0) && marker_this;
        follow_request(frm_mfs);
        request.valid = 1'b1;
        request.word = next_word;
        request.locked = locked;
        request.unchecked = (cycle - lock_lost_cycle) < LOSS_WINDOW;
        if (framer_clash && next_word > 64 && next_word < LATCH_WORD - 64) begin
          framer_clash = 1'b0;
          jc_spacing("clashing JC request");
          frm_oh = 1'b1;
          frm_ts = 7'd1;
          request.clash = 1'b1;
        end else begin
          since_jc++;
        end
        next_word++;
      end
    end
    if (started)
      framer_word = next_word;
    requests[cycle % RING] = request;
  end

endmodule
