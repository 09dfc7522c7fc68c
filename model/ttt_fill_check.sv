module ttt_fill_check;

  localparam int SET_WORD = 32;
  localparam int LATCH_WORD = 512;
  localparam int BUFFER_WORDS = 32;
  localparam int READ_AHEAD = 4;
  localparam int WRITE_CYCLES = 3;

  string broken;
  int failures;

  // one channel from its client's start, cycle by cycle
  typedef struct {
    int ts;
    int length;
    int jc;
    bit sdi;
    int burst;
    real share;
    int jitter;
    int multiframes;
  } case_t;

  typedef struct {
    int held;
    int held_multiframe;
    int fill_high;
    int fill_low;
    int low_margin;
    int overflows;
    int carried_trims;
    int first_mapped;
    real settled;
  } result_t;

  function automatic int floor_div(int value, int divisor);
    return (value >= 0) ? value / divisor : -((divisor - 1 - value) / divisor);
  endfunction

  function automatic int lanes_in_word(int ts, int word);
    int count = 0;
    for (int lane = 0; lane < 10; lane++)
      if ((10 * word + lane) % 80 < ts)
        count++;
    return count;
  endfunction

  function automatic result_t run(case_t c);
    result_t r;
    int rounds;
    int size;
    real rate;
    real credit;
    int burst_left;
    int client_bits;
    int pack_bits;
    int residue;
    int accepted;
    int accepted_before [WRITE_CYCLES];
    int read_word;
    longint clock;
    int position;
    int fill;
    int offered;
    int current_cm;
    int next_cm;
    int carry;
    int next_carry;
    bit waiting;
    bit next_waiting;
    int offered_snap;
    int quarter;
    bit start_window;
    bit mapped;
    int cycles;
    int jc_before [$];
    int word;
    int accumulator;
    bit data;
    int taken;
    int total;
    bit start_now;
    bit old_rule;
    int settle_sum;
    int settle_count;
    old_rule = broken == "rule";
    settle_sum = 0;
    settle_count = 0;
    r.held = 0;
    r.held_multiframe = 0;
    r.fill_high = 0;
    r.fill_low = 1 << 20;
    r.low_margin = 1 << 20;
    r.overflows = 0;
    r.carried_trims = 0;
    r.first_mapped = -1;
    rounds = c.length / 8;
    size = c.ts;
    // bus words a cycle: SDI carries 12.5 stream bytes a word, FC 10 bytes and its share of the flag
    rate = c.share * real'(size * rounds) / real'(c.length + c.jc) / (c.sdi ? 12.5 : 10.0 * 513.0 / 512.0);
    credit = 0.0;
    burst_left = 0;
    client_bits = 0;
    pack_bits = 0;
    residue = 0;
    accepted = 0;
    for (int i = 0; i < WRITE_CYCLES; i++)
      accepted_before[i] = 0;
    read_word = 0;
    clock = 0;
    position = 0;
    fill = 0;
    offered = 0;
    current_cm = 0;
    next_cm = 0;
    carry = 0;
    next_carry = 0;
    waiting = 1'b1;
    next_waiting = 1'b1;
    offered_snap = 0;
    quarter = 0;
    start_window = 1'b0;
    mapped = 1'b0;
    for (int mf = 0; mf < c.multiframes; mf++) begin
      cycles = c.length + c.jc + ((c.jitter != 0 && mf % 2 == 1) ? 1 : 0);
      jc_before.delete();
      for (int i = 0; i < c.jc; i++)
        jc_before.push_back(LATCH_WORD + 1 + i * (c.length - LATCH_WORD - 1) / c.jc);
      word = 0;
      accumulator = 0;
      data = 1'b0;
      current_cm = next_cm;
      carry = next_carry;
      waiting = next_waiting;
      if (current_cm > 0 && !mapped) begin
        mapped = 1'b1;
        r.first_mapped = mf;
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        // refill: a word becomes readable when written, and is read in its bank's cycle while
        // fewer than four words are read ahead of the byte position
        clock++;
        if (read_word < position / 16)
          read_word = position / 16;
        if (read_word - position / 16 < READ_AHEAD && read_word < accepted_before[WRITE_CYCLES - 1] && clock % 2 == read_word % 2)
          read_word++;
        for (int i = WRITE_CYCLES - 1; i > 0; i--)
          accepted_before[i] = accepted_before[i - 1];
        accepted_before[0] = accepted;

        // client: bursts of its own length, superblocks of 512 data bits
        credit += rate;
        if (credit > real'(c.burst + 2))
          credit = real'(c.burst + 2);
        if (burst_left == 0 && credit >= real'(c.burst)) begin
          burst_left = c.burst;
          credit -= real'(c.burst);
        end
        if (burst_left > 0) begin
          burst_left--;
          client_bits += c.sdi ? 100 : 80;
          if (client_bits >= 512) begin
            client_bits -= 512;
            pack_bits += c.sdi ? 512 : 513;
          end
        end

        // packer: 128 bits a cycle at most, one word at most
        if (pack_bits > 0) begin
          int take;
          take = (pack_bits < 128) ? pack_bits : 128;
          pack_bits -= take;
          residue += take;
          if (residue >= 128) begin
            bit trims;
            residue -= 128;
            offered++;
            trims = (old_rule ? current_cm == 0 : waiting) && fill > 240;
            if (trims) begin
              if (mapped && current_cm == 0 && !waiting)
                r.carried_trims++;
              accepted++;
              position = 16 * (accepted - 16);
              fill = 256;
              if (read_word < position / 16)
                read_word = position / 16;
            end else begin
              if (accepted - read_word >= BUFFER_WORDS) begin
                r.overflows++;
              end else begin
                accepted++;
                fill += 16;
                if (mapped && accepted - read_word > r.held) begin
                  r.held = accepted - read_word;
                  r.held_multiframe = mf - r.first_mapped;
                end
              end
            end
            if (mapped && fill > r.fill_high)
              r.fill_high = fill;
          end
        end

        // framer: a JC request, or the next payload word
        if (jc_before.size() > 0 && word >= jc_before[0]) begin
          void'(jc_before.pop_front());
          continue;
        end
        if (word >= c.length)
          continue;
        if (word % 8 == 0) begin
          accumulator += current_cm;
          data = accumulator >= rounds;
          if (data)
            accumulator -= rounds;
        end

        // set word: W and F before the word's own bytes
        if (word == SET_WORD) begin
          start_now = current_cm == 0 && offered_snap == 0 && quarter < 4;
          offered_snap = offered;
          offered = 0;
          quarter = fill / 4;
          start_window = start_now;
          if (mapped && mf >= r.first_mapped + ((c.multiframes > 20) ? 10 : 3)) begin
            settle_sum += fill;
            settle_count++;
          end
          if (old_rule) begin
            total = 16 * offered_snap + floor_div(fill - 256, 2) - size / 8;
          end else begin
            total = 16 * offered_snap + quarter - 64 - (5 * size) / 16 + carry;
          end
          if (size == 0 || total < 0 || start_window) begin
            next_cm = 0;
            next_carry = 0;
          end else if (total / size > rounds) begin
            next_cm = rounds;
            next_carry = 0;
          end else begin
            next_cm = total / size;
            next_carry = total - next_cm * size;
          end
          next_waiting = next_cm == 0 && (size == 0 || start_window || waiting || quarter < 4);
        end

        if (data) begin
          taken = lanes_in_word(size, word);
          if (taken > fill)
            taken = fill;
          fill -= taken;
          position += taken;
          if (mapped && mf > r.first_mapped) begin
            if (fill < r.fill_low)
              r.fill_low = fill;
            if (fill - (6 * size) / 5 < r.low_margin)
              r.low_margin = fill - (6 * size) / 5;
          end
        end
        word++;
      end
    end
    r.settled = (settle_count > 0) ? real'(settle_sum) / real'(settle_count) : 0.0;
    return r;
  endfunction

  // every slot count and a spread of rates, both formats, single words and bursts of five, a
  // steady cadence and one that changes by a cycle every multiframe
  task automatic sweep(int length, int jc, int multiframes, int share_step, int ts_list [$], output int failed);
    case_t c;
    result_t r;
    int worst_held;
    int worst_high;
    int worst_margin;
    int overflow_runs;
    int trim_runs;
    int near_full;
    int runs;
    string high_case;
    string margin_case;
    int percents [$];
    real settled_low;
    real settled_high;
    int full_low;
    int full_high;
    failed = 0;
    worst_held = 0;
    worst_high = 0;
    worst_margin = 1 << 20;
    overflow_runs = 0;
    trim_runs = 0;
    near_full = 0;
    runs = 0;
    settled_low = 1.0e9;
    settled_high = 0.0;
    full_low = 1 << 20;
    full_high = 0;
    c.length = length;
    c.jc = jc;
    c.multiframes = multiframes;
    for (int percent = share_step; percent < 99; percent += share_step)
      percents.push_back(percent);
    percents.push_back(99);
    foreach (ts_list[t]) begin
      foreach (percents[p]) begin
        for (int mode = 0; mode < 6; mode++) begin
          int percent;
          percent = percents[p];
          c.ts = ts_list[t];
          c.share = real'(percent) / 100.0;
          c.sdi = mode % 2;
          c.burst = (mode < 2) ? 1 : 5;
          c.jitter = (mode >= 4) ? 1 : 0;
          r = run(c);
          runs++;
          if (r.first_mapped < 0)
            continue;
          if (r.overflows > 0) begin
            overflow_runs++;
            if (overflow_runs <= 3)
              $display("FILL: MF_LENGTH %0d ts %0d at %0d%% (%s, bursts of %0d, cadence change %0d): %0d words dropped",
                       length, c.ts, percent, c.sdi ? "SDI" : "FC", c.burst, c.jitter, r.overflows);
          end
          if (r.carried_trims > 0) begin
            trim_runs++;
            if (trim_runs <= 3)
              $display("FILL: MF_LENGTH %0d ts %0d at %0d%% (%s, bursts of %0d): %0d trims of a channel that maps",
                       length, c.ts, percent, c.sdi ? "SDI" : "FC", c.burst, r.carried_trims);
          end
          if (r.held > worst_held)
            worst_held = r.held;
          if (r.held >= BUFFER_WORDS - 1) begin
            near_full++;
            $display("FILL: MF_LENGTH %0d ts %0d at %0d%% (%s, bursts of %0d, cadence change %0d): %0d words held, %0d multiframes after the first mapped one",
                     length, c.ts, percent, c.sdi ? "SDI" : "FC", c.burst, c.jitter, r.held, r.held_multiframe);
          end
          if (c.ts == 80) begin
            if (r.settled < settled_low)
              settled_low = r.settled;
            if (r.settled > settled_high)
              settled_high = r.settled;
            if (r.fill_low < full_low)
              full_low = r.fill_low;
            if (r.fill_high > full_high)
              full_high = r.fill_high;
          end
          if (r.fill_high > worst_high) begin
            worst_high = r.fill_high;
            high_case = $sformatf("ts %0d at %0d%% %s", c.ts, percent, c.sdi ? "SDI" : "FC");
          end
          if (r.low_margin < worst_margin) begin
            worst_margin = r.low_margin;
            margin_case = $sformatf("ts %0d at %0d%% %s", c.ts, percent, c.sdi ? "SDI" : "FC");
          end
        end
      end
    end
    $display("FILL: MF_LENGTH %0d, %0d runs: highest fill %0d bytes (%s), at most %0d of %0d words held, %0d runs hold %0d or more",
             length, runs, worst_high, high_case, worst_held, BUFFER_WORDS, near_full, BUFFER_WORDS - 1);
    $display("FILL: MF_LENGTH %0d: lowest fill less 1.2 M %0d bytes (%s); %0d runs drop words, %0d trim a channel that maps",
             length, worst_margin, margin_case, overflow_runs, trim_runs);
    $display("FILL: MF_LENGTH %0d: on 80 slots the fill at the set word averages %0.0f to %0.0f bytes, and the fill stays between %0d and %0d bytes",
             length, settled_low, settled_high, full_low, full_high);
    if (overflow_runs > 0 || trim_runs > 0 || worst_margin < 0)
      failed = 1;
  endtask

  initial begin
    int failed;
    int all_slots [$];
    int some_slots [$];
    failures = 0;
    if (!$value$plusargs("break=%s", broken))
      broken = "";
    if (broken != "")
      $display("FILL: broken on purpose: %s", broken);
    for (int ts = 1; ts <= 80; ts++)
      all_slots.push_back(ts);
    some_slots = '{1, 2, 8, 10, 33, 40, 79, 80};

    sweep(1024, 14, 40, 2, all_slots, failed);
    failures += failed;
    sweep(121600, 80, 8, 33, some_slots, failed);
    failures += failed;

    if (failures != 0) begin
      $display("FILL CHECK FAIL");
      $fatal(1, "fill claims broken");
    end
    $display("FILL CHECK PASS");
    $finish;
  end

endmodule
