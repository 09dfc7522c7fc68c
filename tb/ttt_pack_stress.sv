// Stress bench of the packer's service order: one slice's front end (bus port, decoder,
// transcoder, transcode buffers and packer) under random channel mixes, and the packer's own
// overrun check counted in every cycle.
//
// A mix puts three to five channels (or one to sixteen with +wide) of a twelve-channel slice on
// the 80 slots of its active slot map, every slot in use, each channel's client at 90% to 99% of
// its slots' rate, FC, SDI or both, with one of three bus orders:
//   turn   the channels that have a word waiting are served in turn, one word each
//   burst  the channel with the most credit keeps the bus while it has a word, five words at most
//   random a channel with a word waiting is drawn at random
// Some mixes also stop one client for 300 to 900 cycles inside a superblock and resume it.
// The slots' rate is that of MF_LENGTH 1,024 with 14 JC requests a window: 80 slots carry
// 0.984 FC words or 0.789 SDI words a cycle.
//
// Plusargs: +seed=N +mixes=N +cycles=N (per mix), +case=NAME for the fixed mixes, +wide,
// +share_low=F +share_high=F (0.90 and 0.99 unless given), +cap=F (a client's most credit in
// words, 7 unless given), +three (three FC channels of 23 to 30 slots in turn), +show (one line
// per mix). The run ends with PACK STRESS PASS or PACK STRESS FAIL.
`timescale 1ns/1ps

module ttt_pack_stress;

  import ttt_model_pkg::*;

  localparam int CHANNELS = 12;
  // bus words a cycle that one slot carries: 128 bytes a slot in 1,038 cycles, an FC word
  // 10 bytes of client data transcoded to 10 x 513/512, an SDI word 12.5 bytes
  localparam real SLOT_BYTES = 128.0 / 1038.0;
  localparam real SLOT_WORDS = SLOT_BYTES / (10.0 * 513.0 / 512.0);
  localparam real SDI_SLOT_WORDS = SLOT_BYTES / 12.5;

  reg         core_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         cli_valid = 1'b0;
  reg  [3:0]  cli_chan = '0;
  reg  [99:0] cli_data = '0;
  reg         fmt_valid = 1'b0;
  reg  [3:0]  fmt_chan = '0;
  reg         fmt_sdi = 1'b0;

  wire        xb0_we;
  wire [6:0]  xb0_waddr;
  wire [63:0] xb0_wdata;
  wire        xb0_re;
  wire [6:0]  xb0_raddr;
  wire [63:0] xb0_rdata;
  wire        xb1_we;
  wire [6:0]  xb1_waddr;
  wire [63:0] xb1_wdata;
  wire        xb1_re;
  wire [6:0]  xb1_raddr;
  wire [63:0] xb1_rdata;
  wire        pk_valid;
  wire [3:0]  pk_chan;
  wire [127:0] pk_word;
  wire        err_valid;
  wire [3:0]  err_chan;

  always #0.5 core_clk = ~core_clk;

  ttt_slice_front #(
    .CHANNELS (CHANNELS)
  ) u_front (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .cli_valid (cli_valid),
    .cli_chan  (cli_chan),
    .cli_data  (cli_data),
    .fmt_valid (fmt_valid),
    .fmt_chan  (fmt_chan),
    .fmt_sdi   (fmt_sdi),
    .xb0_we    (xb0_we),
    .xb0_waddr (xb0_waddr),
    .xb0_wdata (xb0_wdata),
    .xb0_re    (xb0_re),
    .xb0_raddr (xb0_raddr),
    .xb0_rdata (xb0_rdata),
    .xb1_we    (xb1_we),
    .xb1_waddr (xb1_waddr),
    .xb1_wdata (xb1_wdata),
    .xb1_re    (xb1_re),
    .xb1_raddr (xb1_raddr),
    .xb1_rdata (xb1_rdata),
    .pk_valid  (pk_valid),
    .pk_chan   (pk_chan),
    .pk_word   (pk_word),
    .err_valid (err_valid),
    .err_chan  (err_chan)
  );

  ttt_ram_2p_128x64 u_xbuf0 (
    .clk   (core_clk),
    .we    (xb0_we),
    .waddr (xb0_waddr),
    .wdata (xb0_wdata),
    .re    (xb0_re),
    .raddr (xb0_raddr),
    .rdata (xb0_rdata)
  );

  ttt_ram_2p_128x64 u_xbuf1 (
    .clk   (core_clk),
    .we    (xb1_we),
    .waddr (xb1_waddr),
    .wdata (xb1_wdata),
    .re    (xb1_re),
    .raddr (xb1_raddr),
    .rdata (xb1_rdata)
  );

  // the packer's own overrun check, as its assertions state it
  wire overrun = (xb0_we & u_front.u_pack.overrun0) | (xb1_we & u_front.u_pack.overrun1)
               | (u_front.u_pack.done_valid & u_front.u_pack.refill);

  // mix
  int          active;
  int          chan [16];
  int          slots [16];
  real         share [16];
  bit          sdi [16];
  int          order;
  int          stop_chan;
  longint      stop_at;
  longint      stop_length;
  real         credit [16];
  int          run_chan;
  int          run_length;
  bit          ready [16];
  int          turn;
  bit          run_bus;
  longint      cycle;
  longint      overruns;
  longint      give_backs;
  longint      all_give_backs;
  longint      first_overrun;
  longint      words_sent;
  ttt_channel_tx tx [16];
  ttt_random   random;
  real         credit_cap = 7.0;
  bit          three = 1'b0;
  real         share_low = 0.90;
  real         share_high = 0.99;
  ttt_random   bus_random;
  string       order_name [3] = '{"turn", "burst", "random"};

  function automatic real uniform();
    return real'(random.below(1000000)) / 1000000.0;
  endfunction

  // slots of the mix, every one of the 80 in use, at least one a channel
  // three FC channels on 23 to 30 slots each, 80 in all, served in turn
  function automatic void draw_three();
    bit used [CHANNELS];
    int c;
    active = 3;
    for (int i = 0; i < CHANNELS; i++)
      used[i] = 1'b0;
    for (int i = 0; i < active; i++) begin
      do c = random.below(CHANNELS); while (used[c]);
      used[c] = 1'b1;
      chan[i] = c;
    end
    do begin
      slots[0] = 23 + random.below(8);
      slots[1] = 23 + random.below(8);
      slots[2] = 80 - slots[0] - slots[1];
    end while (slots[2] < 23 || slots[2] > 30);
    for (int i = 0; i < active; i++) begin
      share[i] = share_low + (share_high - share_low) * uniform();
      sdi[i] = 1'b0;
    end
    order = 0;
    stop_chan = -1;
  endfunction

  function automatic void draw_mix(bit wide);
    int left;
    bit used [CHANNELS];
    int c;
    active = wide ? 1 + random.below(12) : 3 + random.below(3);
    for (int i = 0; i < CHANNELS; i++)
      used[i] = 1'b0;
    for (int i = 0; i < active; i++) begin
      do c = random.below(CHANNELS); while (used[c]);
      used[c] = 1'b1;
      chan[i] = c;
    end
    left = 80;
    for (int i = 0; i < active; i++) begin
      if (i == active - 1)
        slots[i] = left;
      else begin
        // a share near an even split, or a skewed one
        if (random.below(3) == 0)
          slots[i] = 1 + random.below(left - (active - 1 - i));
        else
          slots[i] = (left / (active - i)) - 3 + random.below(7);
        if (slots[i] < 1)
          slots[i] = 1;
        if (slots[i] > left - (active - 1 - i))
          slots[i] = left - (active - 1 - i);
      end
      left -= slots[i];
    end
    for (int i = 0; i < active; i++) begin
      share[i] = share_low + (share_high - share_low) * uniform();
      case (random.below(3))
        0: sdi[i] = 1'b0;
        1: sdi[i] = 1'b1;
        default: sdi[i] = random.below(2);
      endcase
    end
    order = random.below(3);
    if (random.below(4) == 0) begin
      stop_chan = random.below(active);
      stop_at = 20000 + random.below(40000);
      stop_length = 300 + random.below(600);
    end else
      stop_chan = -1;
  endfunction

  function automatic void fixed_mix(string name);
    stop_chan = -1;
    order = 0;
    if (name == "three_in_turn") begin
      // FC channels 0, 1 and 3 on 28, 25 and 27 slots at 0.324, 0.290 and 0.315 words a cycle
      active = 3;
      chan[0] = 0; slots[0] = 28; share[0] = 0.324 / (28 * SLOT_WORDS);
      chan[1] = 1; slots[1] = 25; share[1] = 0.290 / (25 * SLOT_WORDS);
      chan[2] = 3; slots[2] = 27; share[2] = 0.315 / (27 * SLOT_WORDS);
    end else if (name == "three_equal") begin
      // FC channels 0, 9 and 10 on 27, 27 and 26 slots, each at 0.299 words a cycle
      active = 3;
      chan[0] = 0;  slots[0] = 27; share[0] = 0.299 / (27 * SLOT_WORDS);
      chan[1] = 9;  slots[1] = 27; share[1] = 0.299 / (27 * SLOT_WORDS);
      chan[2] = 10; slots[2] = 26; share[2] = 0.299 / (26 * SLOT_WORDS);
    end else if (name == "given") begin
      // +gcN=channel +gsN=slots +grN=words a cycle for N = 0, 1, 2: three FC channels in turn
      active = 3;
      for (int i = 0; i < 3; i++) begin
        real rate;
        void'($value$plusargs($sformatf("gc%0d=%%d", i), chan[i]));
        void'($value$plusargs($sformatf("gs%0d=%%d", i), slots[i]));
        void'($value$plusargs($sformatf("gr%0d=%%f", i), rate));
        share[i] = rate / (slots[i] * SLOT_WORDS);
      end
    end else
      $fatal(1, "unknown case %s", name);
    for (int i = 0; i < active; i++)
      sdi[i] = 1'b0;
  endfunction

  function automatic string describe();
    string text;
    text = $sformatf("order %s:", order_name[order]);
    for (int i = 0; i < active; i++)
      text = {text, $sformatf(" %s%0d/%0d@%0.3f(%0.6f)", sdi[i] ? "S" : "F", chan[i], slots[i], share[i],
                              share[i] * slots[i] * (sdi[i] ? SDI_SLOT_WORDS : SLOT_WORDS))};
    if (stop_chan >= 0)
      text = {text, $sformatf(" stop ch%0d at %0d for %0d", chan[stop_chan], stop_at, stop_length)};
    return text;
  endfunction

  // one bus word a cycle at most, driven ahead of the rising edge
  always @(negedge core_clk) begin
    int pick;
    bit stopped;
    cli_valid <= 1'b0;
    if (run_bus) begin
      for (int i = 0; i < active; i++) begin
        stopped = (i == stop_chan) && cycle >= stop_at && cycle < stop_at + stop_length;
        if (!stopped)
          credit[i] += share[i] * slots[i] * (sdi[i] ? SDI_SLOT_WORDS : SLOT_WORDS);
        if (credit[i] > credit_cap)
          credit[i] = credit_cap;
      end
      // no channel sends more than five words in a row
      for (int i = 0; i < active; i++)
        ready[i] = credit[i] >= 1.0 && !(i == run_chan && run_length >= 5);
      pick = -1;
      if (order == 1) begin
        if (run_chan >= 0 && ready[run_chan])
          pick = run_chan;
        else
          for (int i = 0; i < active; i++)
            if (ready[i] && (pick < 0 || credit[i] > credit[pick]))
              pick = i;
      end else if (order == 0) begin
        for (int k = 1; k <= CHANNELS; k++)
          for (int i = 0; i < active; i++)
            if (pick < 0 && ready[i] && chan[i] == (turn + k) % CHANNELS)
              pick = i;
        if (pick >= 0)
          turn = chan[pick];
      end else begin
        int count;
        count = 0;
        for (int i = 0; i < active; i++)
          if (ready[i])
            count++;
        if (count > 0) begin
          int n;
          n = bus_random.below(count);
          for (int i = 0; i < active; i++)
            if (ready[i]) begin
              if (n == 0 && pick < 0)
                pick = i;
              n--;
            end
        end
      end
      if (pick >= 0 && pick == run_chan)
        run_length++;
      else if (pick >= 0) begin
        run_chan = pick;
        run_length = 1;
      end else begin
        run_chan = -1;
        run_length = 0;
      end
      if (pick >= 0) begin
        credit[pick] -= 1.0;
        cli_valid <= 1'b1;
        cli_chan <= chan[pick][3:0];
        cli_data <= tx[pick].next_word();
        words_sent++;
      end
    end
  end

  // +trace_from=N +trace_to=N print the packer's state in those cycles of a mix
  longint trace_from = -1;
  longint trace_to = -1;

  always @(posedge core_clk) begin
    if (run_bus && cycle >= trace_from && cycle <= trace_to)
      $display("%0d bus %s%0d | wr %s%0d.%0d.%0d %s%0d.%0d.%0d | done %s%0d.%0d | pick %s%0d.%0d%s | %s%s -> r%0d | held %b shift r%0d@%0d take %b | r0 %0d.%0d r1 %0d.%0d | pin %b | wait %b%s",
        cycle, cli_valid ? "c" : "-", cli_chan,
        xb0_we ? "c" : "-", xb0_waddr[6:3], xb0_waddr[2], xb0_waddr[1:0],
        xb1_we ? "c" : "-", xb1_waddr[6:3], xb1_waddr[2], xb1_waddr[1:0],
        u_front.u_pack.done_valid ? "c" : "-", u_front.u_pack.done_chan, u_front.u_pack.done_half,
        u_front.u_pack.pick_valid ? "c" : "-", u_front.u_pack.pick_chan, u_front.u_pack.pick_half,
        u_front.u_pack.pick_urgent ? "!" : " ",
        u_front.u_pack.load_plain ? "LOAD" : "    ", u_front.u_pack.back ? "BACK" : "    ",
        u_front.u_pack.load_target, u_front.u_pack.held, u_front.u_pack.shift_slot, u_front.u_pack.position,
        u_front.u_pack.take,
        u_front.u_pack.hold_chan[0], u_front.u_pack.hold_half[0], u_front.u_pack.hold_chan[1], u_front.u_pack.hold_half[1],
        u_front.u_pack.pinned, u_front.u_pack.waiting[23:0], overrun ? " OVERRUN" : "");
  end

  always @(posedge core_clk) begin
    if (run_bus) begin
      cycle++;
      if (rst_n && u_front.u_pack.back)
        give_backs++;
      if (rst_n && overrun) begin
        if (overruns == 0)
          first_overrun = cycle;
        overruns++;
      end
    end
  end

  initial begin
    int seed;
    int only;
    int mixes;
    int cycles;
    int failed;
    bit wide;
    bit show;
    string case_name;
    seed = 1;
    mixes = 16;
    cycles = 100000;
    case_name = "";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mixes=%d", mixes));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("share_low=%f", share_low));
    void'($value$plusargs("cap=%f", credit_cap));
    three = $test$plusargs("three");
    void'($value$plusargs("share_high=%f", share_high));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    only = -1;
    void'($value$plusargs("only=%d", only));
    wide = $test$plusargs("wide");
    show = $test$plusargs("show");
    build_tables();
    random = new(seed);
    failed = 0;
    all_give_backs = 0;
    if (case_name != "")
      mixes = 1;
    for (int m = 0; m < mixes; m++) begin
      if (case_name != "")
        fixed_mix(case_name);
      else if (three)
        draw_three();
      else
        draw_mix(wide);
      if (only >= 0 && m != only)
        continue;
      bus_random = new(4099 * seed + m);
      for (int i = 0; i < active; i++) begin
        tx[i] = new(7919 * seed + 131 * m + 17 * i, sdi[i], (bus_random.below(2) == 0) ? 0 : 8);
        credit[i] = 0.0;
      end
      run_chan = -1;
      run_length = 0;
      turn = 0;
      cycle = 0;
      overruns = 0;
      give_backs = 0;
      words_sent = 0;
      run_bus = 1'b0;
      rst_n <= 1'b0;
      repeat (4) @(posedge core_clk);
      rst_n <= 1'b1;
      @(posedge core_clk);
      for (int i = 0; i < active; i++) begin
        @(negedge core_clk);
        fmt_valid <= 1'b1;
        fmt_chan <= chan[i][3:0];
        fmt_sdi <= sdi[i];
      end
      @(negedge core_clk);
      fmt_valid <= 1'b0;
      repeat (4) @(posedge core_clk);
      run_bus = 1'b1;
      repeat (cycles) @(posedge core_clk);
      run_bus = 1'b0;
      repeat (40) @(posedge core_clk);
      all_give_backs += give_backs;
      if (overruns != 0) begin
        failed++;
        $display("mix %0d FAIL: %0d overrun cycles, the first at cycle %0d; %s", m, overruns, first_overrun, describe());
      end else if (show)
        $display("mix %0d pass: %0d words, %0d give-backs; %s", m, words_sent, give_backs, describe());
    end
    if (failed == 0)
      $display("PACK STRESS PASS: %0d mixes of %0d cycles, %0d give-backs", mixes, cycles, all_give_backs);
    else
      $display("PACK STRESS FAIL: %0d of %0d mixes overran", failed, mixes);
    $finish;
  end

endmodule
