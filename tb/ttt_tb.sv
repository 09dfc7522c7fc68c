module ttt_tb;

  import ttt_model_pkg::*;
  import ttt_tb_pkg::*;

  real period_ns = 0.714449;
  bit  show_cm = 1'b0;
  real ahb_period_ns = 2.0;
  longint watchdog_cycles = 80000;

  reg         core_clk = 1'b0;
  reg         ahb_clk = 1'b0;
  // Both resets start high and fall at time 0, so that the reset synchronizers see the edge
  // that clears them whatever state they start in.
  reg         core_rst_n = 1'b1;
  wire        ahb_rst_n;

  wire        cli_valid [SLICES];
  wire [3:0]  cli_chan [SLICES];
  wire [99:0] cli_data [SLICES];
  wire        pay_valid [SLICES];
  wire [79:0] pay_data [SLICES];

  wire        frm_word;
  wire        frm_mfs;
  wire        frm_oh;
  wire [6:0]  frm_ts;
  wire        dmp_valid;
  wire [5:0]  dmp_client;
  wire [13:0] dmp_cm;
  wire [9:0]  dmp_cnd;
  wire        fw_valid;
  wire [5:0]  fw_client;
  wire [31:0] fw_word;

  wire        ahb_hsel;
  wire [15:0] ahb_haddr;
  wire [1:0]  ahb_htrans;
  wire        ahb_hwrite;
  wire [2:0]  ahb_hsize;
  wire [31:0] ahb_hwdata;
  wire        ahb_hready;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        ahb_irq;
  wire [37:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  ttt_mapper dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (38'h0),
    .scan_out      (scan_out),
    .cli0_valid    (cli_valid[0]),
    .cli0_chan     (cli_chan[0]),
    .cli0_data     (cli_data[0]),
    .cli1_valid    (cli_valid[1]),
    .cli1_chan     (cli_chan[1]),
    .cli1_data     (cli_data[1]),
    .cli2_valid    (cli_valid[2]),
    .cli2_chan     (cli_chan[2]),
    .cli2_data     (cli_data[2]),
    .cli3_valid    (cli_valid[3]),
    .cli3_chan     (cli_chan[3]),
    .cli3_data     (cli_data[3]),
    .pay0_valid    (pay_valid[0]),
    .pay0_data     (pay_data[0]),
    .pay1_valid    (pay_valid[1]),
    .pay1_data     (pay_data[1]),
    .pay2_valid    (pay_valid[2]),
    .pay2_data     (pay_data[2]),
    .pay3_valid    (pay_valid[3]),
    .pay3_data     (pay_data[3]),
    .frm_word      (frm_word),
    .frm_mfs       (frm_mfs),
    .frm_oh        (frm_oh),
    .frm_ts        (frm_ts),
    .dmp_valid     (dmp_valid),
    .dmp_client    (dmp_client),
    .dmp_cm        (dmp_cm),
    .dmp_cnd       (dmp_cnd),
    .fw_valid      (fw_valid),
    .fw_client     (fw_client),
    .fw_word       (fw_word),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq)
  );

  ttt_tb_ahb_master u_ahb (
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq)
  );

  ttt_tb_framer u_framer (
    .core_clk (core_clk),
    .frm_word (frm_word),
    .frm_mfs  (frm_mfs),
    .frm_oh   (frm_oh),
    .frm_ts   (frm_ts)
  );

  ttt_tb_demapper u_demapper (
    .core_clk   (core_clk),
    .dmp_valid  (dmp_valid),
    .dmp_client (dmp_client),
    .dmp_cm     (dmp_cm),
    .dmp_cnd    (dmp_cnd),
    .fw_valid   (fw_valid),
    .fw_client  (fw_client),
    .fw_word    (fw_word)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    ttt_tb_client #(.SLICE(s)) u_client (
      .core_clk  (core_clk),
      .cli_valid (cli_valid[s]),
      .cli_chan  (cli_chan[s]),
      .cli_data  (cli_data[s])
    );

    ttt_tb_payload_checker #(.SLICE(s)) u_checker (
      .core_clk  (core_clk),
      .pay_valid (pay_valid[s]),
      .pay_data  (pay_data[s])
    );
  end

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(ahb_period_ns / 2.0);
      ahb_clk = ~ahb_clk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // the last rising edge of core_clk and the period between the last two, in ns
  real core_rise_ns = 0.0;
  real core_rise_period_ns = 0.0;

  always @(posedge core_clk) begin
    if (core_rise_ns > 0.0)
      core_rise_period_ns = $realtime - core_rise_ns;
    core_rise_ns = $realtime;
  end

  // cycle of the framer's last marker and the cycles between the last two
  longint marker_cycle = 0;
  longint marker_period = 0;
  longint marker_mf = -1;

  always @(negedge core_clk) begin
    if (framer_run && framer_mf != marker_mf) begin
      if (marker_mf >= 0)
        marker_period = cycle - marker_cycle;
      marker_cycle = cycle;
      marker_mf = framer_mf;
    end
  end

  longint resume_cycle = 0;

  always @(negedge core_clk) begin
    if (resume_cycle > 0 && cycle >= resume_cycle) begin
      resume_cycle = 0;
      restart_channels();
      client_pause = 1'b0;
    end
  end

  // AHB-Lite transfers

  task automatic ahb_run(ttt_ahb_transfer transfer);
    ahb_queue.push_back(transfer);
    while (!transfer.done)
      @(negedge ahb_clk);
  endtask

  task automatic ahb_check(ttt_ahb_transfer transfer, bit expect_error);
    if (transfer.error != expect_error)
      fail($sformatf("AHB %s of 0x%04h size %0d: %s, expected %s", transfer.write ? "write" : "read", transfer.addr,
                     transfer.size, transfer.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    if (transfer.error && !transfer.error_shape)
      fail($sformatf("AHB ERROR to 0x%04h without its first cycle of hreadyout low", transfer.addr));
  endtask

  task automatic ahb_write(int addr, logic [31:0] value, int size = 2, bit expect_error = 1'b0);
    ttt_ahb_transfer transfer;
    transfer = new(1'b1, addr, size, value);
    ahb_run(transfer);
    ahb_check(transfer, expect_error);
  endtask

  task automatic ahb_read(int addr, output logic [31:0] value, input int size = 2, input bit expect_error = 1'b0);
    ttt_ahb_transfer transfer;
    transfer = new(1'b0, addr, size, 32'h0);
    ahb_run(transfer);
    ahb_check(transfer, expect_error);
    value = transfer.rdata;
  endtask

  task automatic ahb_expect(int addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF, int size = 2);
    logic [31:0] value;
    ahb_read(addr, value, size);
    if ((value & mask) != (expected & mask))
      fail($sformatf("AHB read of 0x%04h gives 0x%08h, expected 0x%08h (mask 0x%08h)", addr, value, expected, mask));
  endtask

  function automatic ttt_ahb_transfer transfer_of(bit write, int addr, int size, logic [31:0] value);
    ttt_ahb_transfer transfer;
    transfer = new(write, addr, size, value);
    return transfer;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  task automatic wait_framer(longint mf, int word);
    while (framer_mf < mf || (framer_mf == mf && framer_word < word))
      @(negedge core_clk);
  endtask

  task automatic wait_status(int bit_index, bit level);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      ahb_read(REG_STATUS, value);
      tries++;
    end while (value[bit_index] != level && tries < 4000);
    if (value[bit_index] != level)
      fail($sformatf("STATUS bit %0d never reaches %0d", bit_index, level));
    if (value[1] && value[0])
      configured_seen = 1'b1;
  endtask

  // configuration

  task automatic write_page(int slice, ttt_page page);
    ttt_page standby;
    standby = maps[slice].standby();
    for (int s = 0; s < SLOTS; s++) begin
      if (standby.entry(s) != page.entry(s)) begin
        ahb_write(slot_address(slice, s), page.entry(s));
        standby.set_entry(s, page.entry(s));
      end
    end
  endtask

  // every kept slot map entry of both pages of every slice against the bench's copy, read back to back
  task automatic check_kept_pages(string what);
    ttt_ahb_transfer batch [$];
    logic [31:0] expected;
    int wrong;
    for (int k = 0; k < SLICES; k++)
      for (int s = 0; s < SLOTS; s++) begin
        batch.push_back(transfer_of(1'b0, slot_address(k, s), 2, 32'h0));
        batch.push_back(transfer_of(1'b0, slot_active_address(k, s), 2, 32'h0));
      end
    foreach (batch[i])
      ahb_queue.push_back(batch[i]);
    while (!batch[batch.size() - 1].done)
      @(negedge ahb_clk);
    wrong = 0;
    foreach (batch[i]) begin
      ahb_check(batch[i], 1'b0);
      expected = (i % 2 == 0) ? maps[i / (2 * SLOTS)].standby().entry((i / 2) % SLOTS) : maps[i / (2 * SLOTS)].active().entry((i / 2) % SLOTS);
      if (batch[i].rdata != expected) begin
        wrong++;
        fail($sformatf("%s: %s%0d,%0d reads 0x%02h, expected 0x%02h", what, (i % 2 == 0) ? "SLOT" : "SLOT_ACTIVE",
                       i / (2 * SLOTS), (i / 2) % SLOTS, batch[i].rdata, expected));
      end
    end
    note($sformatf("%s: %0d kept slot entries read, %0d wrong", what, batch.size(), wrong));
  endtask

  task automatic write_formats(int slice);
    for (int c = 0; c < TB_CHANNELS; c++)
      if (client_sdi[slice][c])
        ahb_write(chan_cfg_address(slice, c), 32'h1);
  endtask

  // multiframe in which a switch takes effect when the commit reaches the
  // core between compute words first and last
  function automatic longint switch_mf(longint mf, int first, int last, output bit safe);
    longint effective [2];
    int position [2];
    position[0] = first;
    position[1] = last;
    for (int i = 0; i < 2; i++) begin
      if (position[i] >= mf_length)
        effective[i] = (position[i] - mf_length < SET_WORD) ? mf + 2 : mf + 3;
      else
        effective[i] = (position[i] < SET_WORD) ? mf + 1 : mf + 2;
    end
    safe = effective[0] == effective[1];
    return effective[0];
  endfunction

  // commit where the outcome is certain; returns the multiframe of the swap
  task automatic commit(logic [3:0] slices, output longint effective, input int slack = 40);
    ttt_ahb_transfer transfer;
    bit safe;
    longint planned;
    // an idle crossing ends the posted write at once
    wait_cycles(40);
    do begin
      @(negedge core_clk);
      planned = switch_mf(framer_mf, framer_word + AHEAD - 4, framer_word + AHEAD + slack, safe);
    end while (!safe);
    transfer = new(1'b1, REG_COMMIT, 2, {28'h0, slices});
    ahb_run(transfer);
    ahb_check(transfer, 1'b0);
    effective = switch_mf(framer_mf, framer_word + AHEAD - 4, framer_word + AHEAD + 20, safe);
    if (!safe || effective != planned)
      note("commit reached the core near the set word; the payload check shows which multiframe took it");
    for (int k = 0; k < SLICES; k++)
      if (slices[k])
        maps[k].commit(effective);
    note($sformatf("commit of slices %b at multiframe %0d word %0d takes effect in multiframe %0d", slices, framer_mf, framer_word, effective));
  endtask

  // after the swap: pending clear, switch-done flags, kept copies follow
  task automatic finish_commit(logic [3:0] slices, longint effective);
    logic [31:0] status;
    wait_framer(effective, 300);
    ahb_read(REG_STATUS, status);
    for (int k = 0; k < SLICES; k++) begin
      if (!slices[k])
        continue;
      if (status[8 + k])
        fail($sformatf("switch of slice %0d still pending in multiframe %0d", k, effective));
      maps[k].swapped();
    end
    ahb_read(REG_IRQ_STATUS, status);
    for (int k = 0; k < SLICES; k++)
      if (slices[k] && !status[4 + k])
        fail($sformatf("no switch-done flag for slice %0d", k));
    ahb_write(REG_IRQ_STATUS, {24'h0, slices, 4'h0});
    for (int k = 0; k < SLICES; k++) begin
      if (!slices[k])
        continue;
      for (int s = 0; s < SLOTS; s += 13)
        ahb_expect(slot_active_address(k, s), maps[k].active().entry(s));
    end
  endtask

  // an AHB reset alone, with a transfer presented in the first cycle after ahb_rst_n rises; the
  // slave may hold it with wait states while its logic leaves reset, but must complete it
  task automatic ahb_reset_with(ttt_ahb_transfer transfer, string what, int hold = 3);
    @(negedge ahb_clk);
    ahb_reset_request = 1'b1;
    repeat (hold)
      @(negedge ahb_clk);
    ahb_queue.push_back(transfer);
    ahb_reset_request = 1'b0;
    while (!transfer.done)
      @(negedge ahb_clk);
    if (transfer.issued != ahb_release_cycle)
      fail($sformatf("bench: the %s after the AHB reset started in AHB cycle %0d, ahb_rst_n rose in %0d",
                     what, transfer.issued, ahb_release_cycle));
    note($sformatf("%s in the first cycle after the AHB reset: %s after %0d address and %0d data wait states",
                   what, transfer.error ? "ERROR" : "OKAY", transfer.address_waits, transfer.waits));
    ahb_check(transfer, 1'b0);
  endtask

  task automatic reset_both();
    core_rst_n = 1'b0;
    core_reset_active = 1'b1;
    configured_seen = 1'b0;
    core_assert_cycle = cycle;
    lock_reset();
    for (int k = 0; k < SLICES; k++)
      maps[k] = new();
    ahb_reset_request = 1'b1;
    wait_cycles(20);
    ahb_reset_request = 1'b0;
    wait_cycles(6);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_release_cycle = cycle;
  endtask

  // resets, the reset value of MF_LENGTH, short multiframes, framer started
  task automatic start_up(int length);
    reset_both();
    wait_status(1, 1'b1);
    ahb_expect(REG_MF_LENGTH, FULL_MF_LENGTH);
    ahb_expect(REG_LPF_GAIN, 32'h0000_0802);
    ahb_write(REG_MF_LENGTH, length);
    wait_cycles(60);
    mf_length = length;
    framer_start_word = length - 64;
    framer_run = 1'b1;
  endtask

  ttt_page planned_pages [SLICES];

  // channels of a slice: ts, SDI or not, rate as a share of capacity
  task automatic plan_slice(int slice, int channels [$], int sizes [$], bit sdi [$], real share, int seed, bit anchored = 1'b0);
    for (int i = 0; i < channels.size(); i++)
      start_channel(slice, channels[i], sdi[i], slot_rate(sizes[i], sdi[i], share), 1, 0);
    planned_pages[slice] = anchored ? anchored_page(channels, sizes, seed) : scattered_page(channels, sizes, seed);
  endtask

  task automatic check_flags(int slice);
    logic [31:0] flags;
    ahb_read(REG_SLICE_FLAGS + 4 * slice, flags);
    if (flags != 32'h0)
      fail($sformatf("SLICE_FLAGS%0d is 0x%08h: overflow or underflow", slice, flags));
  endtask

  task automatic core_reset_pulse(int hold);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_active = 1'b1;
    configured_seen = 1'b0;
    core_assert_cycle = cycle;
    lock_reset();
    for (int k = 0; k < SLICES; k++)
      maps[k].cancel();
    wait_cycles(hold);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_release_cycle = cycle;
  endtask

  task automatic push_update(int client, int cm, int cnd, int delay);
    ttt_update update;
    update.client = client;
    update.cm = cm;
    update.cnd = cnd;
    update.delay = delay;
    update.arrived = 0;
    update.ahead = 0;
    update.words_before = 0;
    demapper_script.push_back(update);
  endtask

  // every update answered or known dropped: a last update resolves the drops before it
  task automatic lpf_settle();
    int waited;
    while (demapper_script.size() > 0)
      @(negedge core_clk);
    waited = 0;
    while (lpf_outstanding > 0 && waited < 8 * LPF_QUEUE + 64) begin
      @(negedge core_clk);
      waited++;
    end
    if (lpf_outstanding > 0) begin
      push_update(63, 200, 1, 0);
      waited = 0;
      while ((demapper_script.size() > 0 || lpf_outstanding > 0) && waited < 200) begin
        @(negedge core_clk);
        waited++;
      end
      if (lpf_outstanding > 0)
        fail($sformatf("%0d demapper updates never answered", lpf_outstanding));
    end
  endtask

  task automatic start_traffic();
    for (int slice = 0; slice < SLICES; slice++)
      write_formats(slice);
    wait_cycles(40);
    client_pause = 1'b0;
  endtask

  function automatic ttt_page page_plus(ttt_page base, int channel, int count, int seed);
    ttt_page page;
    ttt_random random;
    int free [$];
    int pick;
    page = base.copy();
    random = new(seed);
    for (int s = 0; s < SLOTS; s++)
      if (!page.valid[s])
        free.push_back(s);
    for (int i = 0; i < count; i++) begin
      pick = random.below(free.size());
      page.valid[free[pick]] = 1'b1;
      page.owner[free[pick]] = channel;
      free.delete(pick);
    end
    return page;
  endfunction

  function automatic ttt_page page_minus(ttt_page base, int channel);
    ttt_page page;
    page = base.copy();
    for (int s = 0; s < SLOTS; s++)
      if (page.valid[s] && page.owner[s] == channel)
        page.valid[s] = 1'b0;
    return page;
  endfunction

  // runs

  task automatic run_workload();
    // client mixes of 12 channels on all 80 slots: FC-400 on 3 slots, FC-800 on 6, SDI on 1
    // (SD), 5 (6G) or 10 (12G). In mix 0 four FC-400 channels start together beside 12G-SDI.
    int mix_sizes [3][TB_CHANNELS] = '{
      '{6, 10, 3, 3, 6, 10, 3, 3, 6, 10, 10, 10},
      '{6, 10, 3, 6, 6, 10, 6, 6, 6, 5, 10, 6},
      '{6, 10, 3, 10, 6, 10, 1, 3, 6, 10, 5, 10}};
    bit mix_sdi [3][TB_CHANNELS] = '{
      '{0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 1, 1},
      '{0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 1, 0},
      '{0, 1, 0, 1, 0, 1, 1, 0, 0, 1, 1, 1}};
    int slice_mix [SLICES] = '{0, 1, 2, 0};
    int channels [$];
    int sizes [$];
    bit sdi [$];
    longint effective;
    logic [31:0] flags;
    int checked = 3;
    // the interface manual's longest run of one channel's words on the bus
    int burst_words = 5;
    int control_walk = 1;
    void'($value$plusargs("burst=%d", burst_words));
    void'($value$plusargs("control=%d", control_walk));
    start_up(1024);
    demapper_period = 24;
    demapper_run = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      channels.delete();
      sizes.delete();
      sdi.delete();
      for (int c = 0; c < TB_CHANNELS; c++) begin
        channels.push_back(c);
        sizes.push_back(mix_sizes[slice_mix[slice]][c]);
        sdi.push_back(mix_sdi[slice_mix[slice]][c]);
      end
      plan_slice(slice, channels, sizes, sdi, 0.97, 100 + slice, 1'b1);
      // FC ordered sets in every block position pattern on channels 0, 4 and 8, which send bursts
      for (int c = 0; c < TB_CHANNELS; c++) begin
        client_control[slice][c] = (c % 4 == 0) ? control_walk : 8;
        tx[slice][c].control_every = client_control[slice][c];
        if (c % 4 == 0)
          client_burst[slice][c] = burst_words;
      end
    end
    client_foreign_rate = 0.02;
    start_traffic();
    for (int slice = 0; slice < SLICES; slice++)
      write_page(slice, planned_pages[slice]);
    commit(4'hF, effective);
    finish_commit(4'hF, effective);

    // the rates fit the slots, so no flag may rise after the first mapped multiframe; the clear
    // is sent so that it reaches the core about when that multiframe is computed to its end
    wait_framer(effective, mf_length - 96);
    for (int slice = 0; slice < SLICES; slice++)
      ahb_write(REG_SLICE_CLEAR + 4 * slice, 32'hFFFF);
    wait_framer(effective + 1 + checked, 5);
    for (int slice = 0; slice < SLICES; slice++) begin
      ahb_read(REG_SLICE_FLAGS + 4 * slice, flags);
      assert (flags == 32'h0)
      else fail($sformatf("SLICE_FLAGS%0d is 0x%08h after the first mapped multiframe: overflow 0x%04h, underflow 0x%04h",
                          slice, flags, flags[15:0], flags[31:16]), 1'b1);
      ahb_read(REG_SLICE_ERRORS + 4 * slice, flags);
      if (flags != 32'h0)
        fail($sformatf("SLICE_ERRORS%0d is 0x%08h with no bit error sent", slice, flags), 1'b1);
    end
  endtask

  task automatic run_lpf();
    ttt_random random;
    int drops_before;
    int first_before;
    random = new(77);
    reset_both();
    wait_status(1, 1'b1);

    // first update of every client after reset
    for (int c = 0; c < CLIENTS; c++)
      push_update(c, 40 + c, c % 10, 10);
    lpf_settle();
    if (lpf_first_words != CLIENTS)
      fail($sformatf("%0d first updates of %0d clients", lpf_first_words, CLIENTS));

    // second update of every client, then back to back for one client
    for (int c = 0; c < CLIENTS; c++)
      push_update(c, 30 + random.below(100), random.below(10), 9);
    for (int i = 0; i < 4; i++)
      push_update(7, 90 + 5 * i, i, 0);
    for (int i = 0; i < 3; i++) begin
      push_update(8, 120 - 7 * i, i, 0);
      push_update(7, 60 + 11 * i, i, 0);
    end
    lpf_settle();

    // other gains
    ahb_write(REG_LPF_GAIN, 32'h0000_0A04);
    wait_cycles(80);
    gain_kp = 4;
    gain_ki = 10;
    ahb_expect(REG_LPF_GAIN, 32'h0000_0A04);
    for (int c = 0; c < 16; c++)
      push_update(c, 50 + random.below(60), random.below(10), 3);
    for (int i = 0; i < 4; i++)
      push_update(9, 300 * i + 40, 5, 1);
    lpf_settle();

    // a burst past the queue: the count saturates
    for (int i = 0; i < 420; i++)
      push_update(random.below(CLIENTS), 20 + random.below(200), random.below(10), 0);
    lpf_settle();
    if (lpf_drops < 255)
      fail($sformatf("a burst of 420 updates dropped only %0d", lpf_drops));
    ahb_expect(REG_LPF_STATUS, 32'd255, 32'hFF);
    ahb_write(REG_LPF_CLEAR, 32'h1);
    ahb_expect(REG_LPF_STATUS, 32'h0, 32'hFF);

    // a smaller burst, counted exactly
    drops_before = lpf_drops;
    for (int i = 0; i < 90; i++)
      push_update(random.below(CLIENTS), 20 + random.below(200), random.below(10), 0);
    lpf_settle();
    if (lpf_drops == drops_before)
      fail("a burst of 90 updates dropped none");
    ahb_expect(REG_LPF_STATUS, lpf_drops - drops_before, 32'hFF);
    note($sformatf("burst of 90 updates: %0d dropped", lpf_drops - drops_before));

    // a core reset clears the valid bits; the gains come back with the replay
    core_reset_pulse(30);
    wait_status(1, 1'b1);
    ahb_expect(REG_LPF_STATUS, 32'h0, 32'hFF);
    first_before = lpf_first_words;
    for (int c = 0; c < 8; c++)
      push_update(5 * c, 70 + c, c, 12);
    for (int c = 0; c < 8; c++)
      push_update(5 * c, 75 + c, c, 12);
    lpf_settle();
    if (lpf_first_words != first_before + 8)
      fail($sformatf("%0d first updates after the core reset, expected 8", lpf_first_words - first_before));

    // F saturates at both ends: the largest sample after a small one, then zeros, with shifts of 1
    ahb_write(REG_LPF_GAIN, 32'h0000_0101);
    wait_cycles(80);
    gain_kp = 1;
    gain_ki = 1;
    push_update(51, 1, 0, 10);
    for (int i = 0; i < 4; i++)
      push_update(51, 16383, 1023, 10);
    for (int i = 0; i < 5; i++)
      push_update(51, 0, 0, 10);
    lpf_settle();
  endtask

  task automatic run_jc();
    int channels [$];
    int sizes [$];
    bit sdi [$];
    longint effective;
    int changes;
    start_up(1024);

    // each plan on one slice of either shape: Cm that changes every multiframe on slices 1 and 0,
    // one channel on all 80 slots on slices 2 and 3
    for (int k = 0; k < 2; k++) begin
      channels = '{0, 1, 2, 3};
      sizes = '{10, 10, 10, 10};
      sdi = '{1'b1, 1'b0, 1'b0, 1'b1};
      plan_slice(1 - k, channels, sizes, sdi, 0.92, 21 + 2 * k);
      client_rate[1 - k][0] = slot_rate(10, 1'b1, 0.96);
      client_rate_odd[1 - k][0] = slot_rate(10, 1'b1, 0.70);
      client_rate[1 - k][1] = slot_rate(10, 1'b0, 0.75);
      client_rate_odd[1 - k][1] = slot_rate(10, 1'b0, 0.95);
      channels = '{5};
      sizes = '{80};
      sdi = '{1'b0};
      plan_slice(2 + k, channels, sizes, sdi, 0.97, 22 + 2 * k);
    end
    framer_jc_extra = SLOTS;
    start_traffic();
    for (int k = 0; k < SLICES; k++)
      write_page(k, planned_pages[k]);
    commit(4'hF, effective);
    finish_commit(4'hF, effective);
    for (int i = 0; i < 5; i++) begin
      framer_early_jc = 1'b1;
      wait_framer(effective + 1 + i, 700);
    end
    wait_framer(effective + 6, 5);
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 2; c++) begin
        changes = 0;
        for (int i = 1; i < cm_log[k][c].size(); i++)
          if (cm_log[k][c][i] != cm_log[k][c][i - 1])
            changes++;
        $display("slice %0d channel %0d Cm by multiframe: %p", k, c, cm_log[k][c]);
        if (changes < 4)
          fail($sformatf("Cm of slice %0d channel %0d changed only %0d times", k, c, changes));
      end
    for (int k = 2; k < SLICES; k++)
      $display("slice %0d channel 5 (ts 80) Cm by multiframe: %p", k, cm_log[k][5]);
    for (int k = 0; k < SLICES; k++)
      check_flags(k);
  endtask

  localparam int LATE = 7;

  // A client at a share of its ts slots offers about share * P * M bytes a multiframe (M = ts).
  // At Cm 0 its first real Cm needs T = W + floor((F - 256) / 4) - floor(5 M / 16) + CnD of M or more, so
  // a fill near the 256 bytes that the trim leaves and a window that holds one of its bursts. The
  // ordinary four multiframes are added for the start, the hold and the announcement.
  function automatic int slow_dry_limit(int ts, real share, int burst);
    real offered;
    offered = share * real'(ts) * real'(mf_length / ROUND_WORDS);
    return DRY_MULTIFRAMES + int'($ceil((256.0 + 12.5 * real'(burst)) / offered));
  endfunction

  // Slice 1: channel 0 on 71 slots maps its first multiframe while channels 4 and 5, one slot
  // each, are still at Cm 0 and trim on every word that they take. Then slices 0, 2 and 3: SDI
  // channels on 40 slots, their clients silent and trimmed, then each starting at its own framer
  // word, in mid-multiframe, just after and just before the set word, and late, at rates across
  // the legal range. Slow SDI channels of one slot start beside them: at 10% on slice 2, sending
  // a burst every fifth window, which must map before its own dry limit, and at 33% and 40% on
  // slices 2 and 3, whose Cm falls back to 0 for a multiframe when a window completes no
  // superblock and whose bytes must then all be carried.
  task automatic run_starts();
    // rates of slice 1's channels 1 to 9 as shares of one slot
    real shares [9] = '{0.60, 0.95, 0.65, 0.95, 0.95, 0.85, 0.75, 0.90, 0.62};
    // late starts, two of them on slice 0, the last three slow
    int slice [LATE] = '{0, 0, 2, 3, 2, 3, 2};
    int channel [LATE] = '{3, 0, 7, 11, 2, 5, 9};
    int slots [LATE] = '{40, 40, 40, 40, 1, 1, 1};
    bit slow [LATE] = '{0, 0, 0, 0, 1, 1, 1};
    int start_mf [LATE] = '{0, 0, 0, 1, 0, 0, 0};
    int start_word [LATE] = '{353, 2, 620, 990, 480, 40, 700};
    real share [LATE] = '{0.90, 0.99, 0.10, 0.95, 0.10, 0.40, 0.33};
    int burst [LATE] = '{1, 1, 5, 1, 5, 1, 1};
    bit paged [SLICES] = '{default: 1'b0};
    int length = 1024;
    int mapped = 4;
    int started;
    longint deadline;
    bit waiting;
    int word_given;
    real share_given;
    int channels [$];
    int sizes [$];
    bit sdi [$];
    longint effective;
    longint mf;
    longint first;
    logic [31:0] flags;
    // other lengths, start words and rates, for runs outside the bench
    void'($value$plusargs("late_length=%d", length));
    for (int v = 0; v < LATE; v++) begin
      if ($value$plusargs($sformatf("late_word%0d=%%d", v), word_given))
        start_word[v] = word_given;
      if ($value$plusargs($sformatf("late_share%0d=%%f", v), share_given))
        share[v] = share_given;
    end
    if (length > 1024)
      watchdog_cycles = 20 * longint'(length) + 40000;
    start_up(length);
    channels = '{0};
    sizes = '{71};
    sdi = '{1'b1};
    for (int c = 1; c < 10; c++) begin
      channels.push_back(c);
      sizes.push_back(1);
      sdi.push_back(1'b1);
    end
    plan_slice(1, channels, sizes, sdi, 0.84, 91, 1'b1);
    for (int c = 1; c < 10; c++) begin
      client_rate[1][c] = slot_rate(1, 1'b1, shares[c - 1]);
      client_rate_odd[1][c] = client_rate[1][c];
    end
    start_traffic();
    write_page(1, planned_pages[1]);

    // Clients 4 and 5 of slice 1 send nothing from before one set word to after the next, so the
    // first Cm of the page is 0 for them while their buffers hold 16 words. The late starts are
    // set up after this commit, since a refill that starves channel 0 shows only at some phases
    // of its clients against the go-live.
    mf = framer_mf + 1;
    wait_framer(mf, 1000);
    client_run[1][4] = 1'b0;
    client_run[1][5] = 1'b0;
    wait_framer(mf + 1, 60);
    commit(4'b0010, effective);
    wait_framer(effective - 1, 100);
    client_run[1][4] = 1'b1;
    client_run[1][5] = 1'b1;
    finish_commit(4'b0010, effective);

    // a later channel of a slice takes slots that the first leaves
    for (int v = 0; v < LATE; v++) begin
      client_sdi[slice[v]][channel[v]] = 1'b1;
      ahb_write(chan_cfg_address(slice[v], channel[v]), 32'h1);
      if (paged[slice[v]])
        planned_pages[slice[v]] = page_plus(planned_pages[slice[v]], channel[v], slots[v], 90 + v);
      else
        planned_pages[slice[v]] = scattered_page('{channel[v]}, '{slots[v]}, 90 + slice[v]);
      paged[slice[v]] = 1'b1;
      if (slow[v])
        dry_limit[slice[v]][channel[v]] = slow_dry_limit(slots[v], share[v], burst[v]);
    end
    write_page(0, planned_pages[0]);
    write_page(2, planned_pages[2]);
    write_page(3, planned_pages[3]);
    commit(4'b1101, effective);
    finish_commit(4'b1101, effective);

    // the late channels announce Cm 0 while their clients are silent
    first = effective + 2;
    started = 0;
    while (started < LATE) begin
      @(negedge core_clk);
      for (int v = 0; v < LATE; v++) begin
        if (!client_run[slice[v]][channel[v]] && (framer_mf > first + start_mf[v] || (framer_mf == first + start_mf[v] && framer_word >= start_word[v]))) begin
          start_channel(slice[v], channel[v], 1'b1, slot_rate(slots[v], 1'b1, share[v]), burst[v], 0);
          started++;
          note($sformatf("slice %0d channel %0d starts at %0.0f%% of its slots at framer word %0d of multiframe %0d",
                         slice[v], channel[v], 100.0 * share[v], framer_word, framer_mf));
        end
      end
    end

    // every stream is carried whole from the trim on: no overflow, no underflow
    wait_framer(first + 2 + mapped, 40);
    if (cm_log[1][0].size() == 0 || cm_log[1][4].size() == 0 || cm_log[1][5].size() == 0
        || cm_log[1][0][0] == 0 || cm_log[1][4][0] != 0 || cm_log[1][5][0] != 0)
      fail("bench: channels 4 and 5 of slice 1 are not at Cm 0 in the first multiframe that maps channel 0", 1'b1);
    for (int v = 0; v < LATE; v++) begin
      if (slow[v])
        continue;
      $display("slice %0d channel %0d Cm by multiframe: %p", slice[v], channel[v], cm_log[slice[v]][channel[v]]);
      if (cm_log[slice[v]][channel[v]].size() == 0 || cm_log[slice[v]][channel[v]][$] == 0)
        fail($sformatf("slice %0d channel %0d maps nothing %0d multiframes after its client started", slice[v], channel[v], mapped), 1'b1);
    end

    // the slow channels run until they map, or until their dry limit has passed
    deadline = 0;
    for (int v = 0; v < LATE; v++)
      if (slow[v] && first + start_mf[v] + dry_limit[slice[v]][channel[v]] + 2 > deadline)
        deadline = first + start_mf[v] + dry_limit[slice[v]][channel[v]] + 2;
    waiting = 1'b1;
    while (waiting && framer_mf < deadline) begin
      @(negedge core_clk);
      waiting = 1'b0;
      for (int v = 0; v < LATE; v++)
        if (slow[v] && channel_bytes[slice[v]][channel[v]] == 0)
          waiting = 1'b1;
    end
    wait_framer(framer_mf + 1, 40);
    for (int v = 0; v < LATE; v++)
      if (slow[v])
        $display("slice %0d channel %0d (slow, dry limit %0d) Cm by multiframe: %p", slice[v], channel[v],
                 dry_limit[slice[v]][channel[v]], cm_log[slice[v]][channel[v]]);
    for (int k = 0; k < SLICES; k++) begin
      ahb_read(REG_SLICE_FLAGS + 4 * k, flags);
      if (flags != 32'h0)
        fail($sformatf("SLICE_FLAGS%0d is 0x%08h: overflow 0x%04h, underflow 0x%04h", k, flags, flags[15:0], flags[31:16]), 1'b1);
    end
  endtask

  task automatic run_markers();
    int channels [$];
    int sizes [$];
    bit sdi [$];
    longint effective;
    longint mf;
    logic [31:0] value;
    start_up(1024);
    channels = '{0, 1, 2, 3, 4, 5};
    sizes = '{8, 8, 8, 8, 8, 8};
    sdi = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
    plan_slice(0, channels, sizes, sdi, 0.95, 31);
    channels = '{0, 1};
    sizes = '{6, 6};
    sdi = '{1'b0, 1'b1};
    plan_slice(3, channels, sizes, sdi, 0.95, 32);
    start_traffic();
    write_page(0, planned_pages[0]);
    write_page(3, planned_pages[3]);
    commit(4'b1001, effective);
    finish_commit(4'b1001, effective);
    wait_framer(effective + 1, 5);
    ahb_write(REG_IRQ_STATUS, 32'hFF);
    ahb_write(REG_IRQ_ENABLE, 32'h0B);

    // late marker, 13 words
    wait_framer(framer_mf, 600);
    framer_next_length = mf_length + 13;
    mf = framer_mf + 1;
    wait_framer(mf + 1, 400);
    ahb_expect(REG_STATUS, 32'h1, 32'h5);
    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'h3);
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low after lock lost");
    // lock at the marker of mf + 3, all stuff, data in mf + 4
    wait_framer(mf + 4, 400);
    ahb_expect(REG_STATUS, 32'h5, 32'h5);
    ahb_expect(REG_IRQ_STATUS, 32'h3, 32'h3);
    ahb_write(REG_IRQ_STATUS, 32'h3);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq stays high after the lock flags are cleared");

    // early marker, 13 words
    wait_framer(framer_mf, 600);
    framer_next_length = mf_length - 13;
    mf = framer_mf + 1;
    wait_framer(mf + 4, 600);

    // missing marker
    framer_skip_marker = 1'b1;
    mf = framer_mf + 1;
    wait_framer(mf + 3, 600);
    ahb_expect(REG_STATUS, 32'h5, 32'h5);
    // words that arrive while a multiframe with a non-zero Cm is sent as stuff may overflow
    ahb_write(REG_SLICE_CLEAR, 32'hFFFF);
    ahb_write(REG_SLICE_CLEAR + 12, 32'hFFFF);

    // payload and JC request in one cycle
    framer_clash = 1'b1;
    while (framer_clash)
      @(negedge core_clk);
    wait_cycles(100);
    ahb_expect(REG_STATUS, 32'h8, 32'h8);
    ahb_expect(REG_IRQ_STATUS, 32'h8, 32'h8);
    ahb_write(REG_IRQ_STATUS, 32'h8);
    ahb_expect(REG_STATUS, 32'h0, 32'h8);
    ahb_write(REG_IRQ_STATUS, 32'hFF);
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    wait_framer(framer_mf + 1, 5);
    if (lock_losses != 3 || lock_gains != 4)
      fail($sformatf("lock lost %0d times and gained %0d times, expected 3 and 4", lock_losses, lock_gains));
    check_flags(0);
    check_flags(3);
  endtask

  task automatic run_disparity();
    int channels [$];
    int sizes [$];
    bit sdi [$];
    longint effective;
    longint flagged_before [SLICES][CHANNEL_SPAN];
    logic [8:0] sequence_chars [$];
    logic [9:0] sequence_flips [$];
    logic [15:0] expected;
    longint flagged;
    start_up(1024);

    // slices 0 and 1 take twelve FC channels, slices 2 and 3 ten with frequent control blocks,
    // so that each round hits one slice of either shape
    for (int pair = 0; pair < 2; pair++) begin
      channels.delete();
      sizes.delete();
      sdi.delete();
      for (int c = 0; c < 12; c++) begin
        channels.push_back(c);
        sizes.push_back(6);
        sdi.push_back(1'b0);
      end
      plan_slice(pair, channels, sizes, sdi, 0.92, pair == 0 ? 41 : 43);
      channels.delete();
      sizes.delete();
      sdi.delete();
      for (int c = 0; c < 10; c++) begin
        channels.push_back(c);
        sizes.push_back(5);
        sdi.push_back(c == 9);
      end
      plan_slice(2 + pair, channels, sizes, sdi, 0.92, pair == 0 ? 42 : 44);
      for (int c = 0; c < 10; c++)
        tx[2 + pair][c].control_every = 2;
    end
    start_traffic();
    for (int k = 0; k < SLICES; k++)
      write_page(k, planned_pages[k]);
    commit(4'hF, effective);
    finish_commit(4'hF, effective);
    wait_framer(effective + 1, 100);
    for (int k = 0; k < SLICES; k++)
      ahb_expect(REG_SLICE_ERRORS + 4 * k, 32'h0);

    for (int round = 0; round < 2; round++) begin
      for (int slice = 2 * round; slice < 2 * round + 2; slice++) begin
        for (int c = 0; c < TB_CHANNELS; c++)
          if (rx[slice][c] != null) begin
            flagged_before[slice][c] = rx[slice][c].flagged;
            rx[slice][c].error_flag = 1'b0;
          end
        // one bit error at each position of a code group, one channel each
        for (int b = 0; b < 10; b++) begin
          tx[slice][b].flip_at.push_back(tx[slice][b].groups + 50 + 7 * b + 3 * round);
          tx[slice][b].flip_mask.push_back(10'h1 << b);
        end
        // D0.1 at RD-, D30.1 hit into D9.1, D7.1, D0.1
        if (round == 0) begin
          sequence_chars = '{9'h020, 9'h03E, 9'h027, 9'h020};
          sequence_flips = '{10'h0, 10'h040, 10'h0, 10'h0};
          tx[slice][10].force_characters(sequence_chars, sequence_flips, 1'b1);
        end
      end
      wait_framer(framer_mf + 1, 200);
      for (int slice = 2 * round; slice < 2 * round + 2; slice++) begin
        expected = '0;
        for (int c = 0; c < TB_CHANNELS; c++) begin
          if (rx[slice][c] == null)
            continue;
          flagged = rx[slice][c].flagged - flagged_before[slice][c];
          if (flagged > 2)
            fail($sformatf("model: bit error on slice %0d channel %0d flags %0d groups", slice, c, flagged));
          if (rx[slice][c].error_flag)
            expected[c] = 1'b1;
          if (c <= 10 && !(slice >= 2 && c == 10))
            note($sformatf("slice %0d channel %0d: %0d groups flagged, %0d error blocks so far", slice, c, flagged, rx[slice][c].error_blocks));
        end
        if (round == 0 && rx[slice][10].flagged - flagged_before[slice][10] != 1)
          fail($sformatf("model: on slice %0d the D7.1 after the hit D30.1 is not the one flagged group", slice));
        ahb_expect(REG_SLICE_ERRORS + 4 * slice, {16'h0, expected});
        ahb_write(REG_SLICE_CLEAR + 4 * slice, 32'hFFFF);
        ahb_expect(REG_SLICE_ERRORS + 4 * slice, 32'h0);
      end
    end
    wait_framer(framer_mf + 1, 5);
    for (int k = 0; k < SLICES; k++)
      check_flags(k);
  endtask

  // SLICE_ERRORS of a slice against the model, after the words of every pending script are decoded
  task automatic expect_errors(int slice, string what);
    logic [15:0] expected;
    logic [31:0] value;
    for (int c = 0; c < TB_CHANNELS; c++)
      while (rx[slice][c] != null && tx[slice][c].script.size() > 0)
        @(negedge core_clk);
    wait_cycles(30);
    expected = '0;
    for (int c = 0; c < TB_CHANNELS; c++)
      if (rx[slice][c] != null && rx[slice][c].error_flag)
        expected[c] = 1'b1;
    ahb_read(REG_SLICE_ERRORS + 4 * slice, value);
    if (value != {16'h0, expected})
      fail($sformatf("SLICE_ERRORS%0d is 0x%08h after %s, expected 0x%08h", slice, value, what, {16'h0, expected}));
  endtask

  task automatic clear_errors(int slice);
    ahb_write(REG_SLICE_CLEAR + 4 * slice, 32'hFFFF);
    ahb_expect(REG_SLICE_ERRORS + 4 * slice, 32'h0);
    for (int c = 0; c < TB_CHANNELS; c++)
      if (rx[slice][c] != null)
        rx[slice][c].error_flag = 1'b0;
  endtask

  // one group at one word position, alone in its flag window, on channels 0 and 1 of every slice
  task automatic code_window(bit [1:0] used, logic [9:0] groups [2], bit group_rds [2], int position);
    logic [9:0] tests [$];
    bit rds [$];
    int positions [$];
    logic [15:0] expected;
    logic [31:0] value;
    // the exact flags read after the window show that the clear took
    for (int k = 0; k < SLICES; k++) begin
      ahb_write(REG_SLICE_CLEAR + 4 * k, 32'hFFFF);
      for (int c = 0; c < TB_CHANNELS; c++)
        if (rx[k][c] != null)
          rx[k][c].error_flag = 1'b0;
    end
    @(negedge core_clk);
    for (int c = 0; c < 2; c++) begin
      if (!used[c])
        continue;
      tests = '{groups[c]};
      rds = '{group_rds[c]};
      positions = '{position};
      for (int k = 0; k < SLICES; k++)
        tx[k][c].queue_tests(tests, rds, positions);
    end
    for (int k = 0; k < SLICES; k++)
      for (int c = 0; c < 2; c++)
        while (tx[k][c].script.size() > 0)
          @(negedge core_clk);
    wait_cycles(30);
    for (int k = 0; k < SLICES; k++) begin
      expected = '0;
      for (int c = 0; c < TB_CHANNELS; c++)
        if (rx[k][c] != null && rx[k][c].error_flag)
          expected[c] = 1'b1;
      if (expected[1:0] != used)
        fail($sformatf("model: groups %010b and %010b at word position %0d flag %b", groups[0], groups[1], position, expected[1:0]));
      ahb_read(REG_SLICE_ERRORS + 4 * k, value);
      if (value != {16'h0, expected})
        fail($sformatf("SLICE_ERRORS%0d is 0x%08h after groups %010b and %010b at word position %0d, expected 0x%08h",
                       k, value, groups[0], groups[1], position, {16'h0, expected}));
    end
  endtask

  task automatic run_codes();
    int channels [$];
    int sizes [$];
    bit sdi [$];
    longint effective;
    logic [9:0] tests [$];
    bit rds [$];
    int positions [$];
    longint sent [SLICES];
    start_up(1024);
    // slices 1 and 2, one of each shape, take the sweep of every code group on a channel of 56
    // slots; every slice takes the tests by word position
    for (int k = 0; k < SLICES; k++) begin
      if (k == 1 || k == 2) begin
        channels = '{0, 1, 2};
        sizes = '{56, 16, 8};
        sdi = '{1'b0, 1'b0, 1'b1};
      end else begin
        channels = '{0, 1};
        sizes = '{16, 8};
        sdi = '{1'b0, 1'b0};
      end
      plan_slice(k, channels, sizes, sdi, 0.9, 71 + k, 1'b1);
      for (int c = 0; c < channels.size(); c++)
        tx[k][c].control_every = 0;
    end
    start_traffic();
    for (int k = 0; k < SLICES; k++)
      write_page(k, planned_pages[k]);
    commit(4'hF, effective);
    finish_commit(4'hF, effective);
    wait_framer(effective + 1, 100);
    for (int k = 0; k < SLICES; k++)
      ahb_expect(REG_SLICE_ERRORS + 4 * k, 32'h0);

    // every code group at both disparities, one in a block, checked in the payload
    for (int value = 0; value < 1024; value++)
      for (int rd = 0; rd < 2; rd++) begin
        tests.push_back(value);
        rds.push_back(rd);
        positions.push_back(-1);
      end
    @(negedge core_clk);
    for (int k = 1; k < 3; k++) begin
      tx[k][0].queue_tests(tests, rds, positions);
      sent[k] = rx[k][0].error_blocks;
    end
    for (int k = 1; k < 3; k++) begin
      expect_errors(k, "every code group");
      note($sformatf("slice %0d, every code group sent: %0d error blocks, %0d control blocks", k, rx[k][0].error_blocks - sent[k],
                     rx[k][0].control_blocks));
    end

    // K28.5 in every word position is no error; K28.2, which differs from it only in the
    // 3b/4b sub-block, is one
    for (int k = 0; k < SLICES; k++)
      clear_errors(k);
    tests.delete();
    rds.delete();
    positions.delete();
    for (int position = 0; position < 10; position++) begin
      tests.push_back(10'b001111_1010);
      rds.push_back(1'b0);
      positions.push_back(position);
      tests.push_back(10'b110000_0101);
      rds.push_back(1'b1);
      positions.push_back(position);
    end
    @(negedge core_clk);
    for (int k = 0; k < SLICES; k++)
      tx[k][0].queue_tests(tests, rds, positions);
    for (int k = 0; k < SLICES; k++) begin
      expect_errors(k, "K28.5 in every word position");
      if (rx[k][0].error_flag)
        fail("model: a lone K28.5 flags a code error");
    end
    for (int position = 0; position < 10; position++)
      code_window(2'b11, '{10'b001111_0101, 10'b110000_1010}, '{1'b0, 1'b1}, position);

    // a code error on one channel sets only that channel's flag
    code_window(2'b10, '{10'b0, 10'b111111_0000}, '{1'b0, 1'b0}, -1);
    code_window(2'b01, '{10'b111111_0000, 10'b0}, '{1'b0, 1'b0}, -1);

    // the payload of the sweep is checked once it has been mapped
    wait_framer(framer_mf + 2, 100);
    for (int k = 0; k < SLICES; k++)
      check_flags(k);
  endtask

  task automatic run_slotmap();
    int channels [$];
    int sizes [$];
    bit sdi [$];
    longint effective;
    ttt_page page;
    logic [31:0] status;
    real full_share [3] = '{0.0, 0.8, 0.791};
    int full_word = 960;
    start_up(1024);
    channels = '{0, 1, 2, 3, 4, 5};
    sizes = '{8, 8, 8, 8, 8, 8};
    sdi = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
    plan_slice(0, channels, sizes, sdi, 0.9, 51);
    start_channel(0, 6, 1'b0, slot_rate(8, 1'b0, 0.9), 1, 0);
    channels = '{0, 1, 2};
    sizes = '{10, 10, 10};
    sdi = '{1'b0, 1'b1, 1'b0};
    plan_slice(3, channels, sizes, sdi, 0.9, 52);
    // slices 1 and 2: one FC channel each on all 80 slots, with 14 JC requests in every window.
    // Their clients start in bursts of five words when the page goes live, at 80% and 79.1% of
    // the slots' rate, and no word may be dropped from their first mapped multiframe on.
    framer_jc_total = 14;
    void'($value$plusargs("full_share1=%f", full_share[1]));
    void'($value$plusargs("full_share2=%f", full_share[2]));
    void'($value$plusargs("full_word=%d", full_word));
    channels = '{0};
    sizes = '{80};
    planned_pages[1] = scattered_page(channels, sizes, 57);
    planned_pages[2] = scattered_page(channels, sizes, 58);
    start_traffic();
    write_page(0, planned_pages[0]);
    write_page(1, planned_pages[1]);
    write_page(2, planned_pages[2]);
    write_page(3, planned_pages[3]);
    commit(4'b1111, effective);
    finish_commit(4'b1111, effective);
    wait_framer(effective, full_word);
    for (int k = 1; k < 3; k++)
      start_channel(k, 0, 1'b0, slot_rate(80, 1'b0, full_share[k]), 5, 0);
    wait_framer(effective + 1, 100);

    // enable 6, resize 1 from 8 to 12, disable 2; committed in the last words of a multiframe
    page = page_plus(page_minus(maps[0].active(), 2), 6, 8, 53);
    page = page_plus(page, 1, 4, 54);
    write_page(0, page);
    wait_framer(framer_mf, mf_length - 40);
    wait_cycles(20);
    commit(4'b0001, effective, 26);
    if (effective != framer_mf + 2)
      fail("bench: the late commit was not in the last words of its multiframe");
    ahb_read(REG_STATUS, status);
    if (status[11:8] != 4'b0001)
      fail($sformatf("switch_pending is %b after the commit of slice 0", status[11:8]));
    ahb_write(slot_address(0, 3), 32'h1F, 2, 1'b1);
    ahb_write(REG_COMMIT, 32'h1, 2, 1'b1);
    ahb_write(slot_address(3, 3), 32'h1F);
    maps[3].standby().set_entry(3, 32'h1F);
    ahb_expect(slot_address(3, 3), 32'h1F);
    finish_commit(4'b0001, effective);
    wait_framer(effective + 2, 5);

    // a commit in the middle of a multiframe: channel 2 back, channel 6 out
    page = page_plus(page_minus(maps[0].active(), 6), 2, 8, 55);
    write_page(0, page);
    wait_framer(framer_mf, 300);
    commit(4'b0001, effective);
    finish_commit(4'b0001, effective);
    wait_framer(effective + 2, 5);
    for (int k = 0; k < SLICES; k++)
      check_flags(k);
    check_kept_pages("after the switches");
  endtask

  // every CHAN_CFG of every slice written again with the format it has
  task automatic rewrite_formats();
    for (int k = 0; k < SLICES; k++)
      for (int c = 0; c < CHANNEL_SPAN; c++)
        ahb_write(chan_cfg_address(k, c), (c < TB_CHANNELS && client_run[k][c] && client_sdi[k][c]) ? 32'h1 : 32'h0);
  endtask

  task automatic run_restart();
    // ts of channels 0 to 11, rotated by slice; the channels that change format hold few slots
    int base_sizes [TB_CHANNELS] = '{10, 4, 8, 3, 6, 5, 10, 4, 8, 6, 6, 10};
    bit base_sdi [TB_CHANNELS] = '{0, 1, 0, 0, 1, 0, 0, 1, 1, 0, 0, 1};
    int changing [4] = '{1, 3, 5, 7};
    int stalled [SLICES];
    int channels [$];
    int sizes [$];
    bit sdi [$];
    longint effective;
    int size;
    bit format;
    int realigned;
    start_up(1024);
    for (int k = 0; k < SLICES; k++) begin
      channels.delete();
      sizes.delete();
      sdi.delete();
      for (int c = 0; c < TB_CHANNELS; c++) begin
        channels.push_back(c);
        sizes.push_back(base_sizes[(c + 2 * k) % TB_CHANNELS]);
        sdi.push_back(base_sdi[(c + k) % TB_CHANNELS]);
      end
      plan_slice(k, channels, sizes, sdi, 0.9, 81 + k, 1'b1);
      // the SDI channel of most slots stops later
      stalled[k] = 0;
      for (int c = 0; c < TB_CHANNELS; c++)
        if (sdi[c] && (!sdi[stalled[k]] || sizes[c] > sizes[stalled[k]]))
          stalled[k] = c;
      for (int c = 0; c < TB_CHANNELS; c += 3)
        client_burst[k][c] = 3;
    end
    start_traffic();
    for (int k = 0; k < SLICES; k++)
      write_page(k, planned_pages[k]);
    commit(4'hF, effective);
    finish_commit(4'hF, effective);
    wait_framer(effective + 1, 100);
    realigned = realignments[0] + realignments[1] + realignments[2] + realignments[3];

    // the same formats written again, in service: nothing may move
    rewrite_formats();
    if (realignments[0] + realignments[1] + realignments[2] + realignments[3] != realigned)
      fail("writes of the formats that the channels already have disturbed the mapping");

    // format changes in service, one channel at a time, with the other channels on the bus
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < SLICES; k++) begin
        int c;
        c = (changing[i] + k) % TB_CHANNELS;
        size = planned_pages[k].ts(c);
        format = !client_sdi[k][c];
        client_run[k][c] = 1'b0;
        wait_cycles(8);
        ahb_write(chan_cfg_address(k, c), {31'h0, format});
        wait_cycles(40);
        change_format(k, c, format, slot_rate(size, format, 0.9));
        client_run[k][c] = 1'b1;
      end

    // the lowest and the highest channel of every slice change format and back
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < SLICES; k++) begin
        int c;
        c = (i % 2 == 0) ? 0 : TB_CHANNELS - 1;
        size = planned_pages[k].ts(c);
        format = !client_sdi[k][c];
        client_run[k][c] = 1'b0;
        wait_cycles(8);
        ahb_write(chan_cfg_address(k, c), {31'h0, format});
        wait_cycles(40);
        change_format(k, c, format, slot_rate(size, format, 0.9));
        client_run[k][c] = 1'b1;
      end
      wait_cycles(200);
    end
    rewrite_formats();
    wait_framer(framer_mf + 1, 100);
    if (realignments[0] + realignments[1] + realignments[2] + realignments[3] != realigned)
      fail("a format change disturbed the mapping");
    for (int k = 0; k < SLICES; k++) begin
      check_flags(k);
      ahb_expect(REG_SLICE_ERRORS + 4 * k, 32'h0);
    end

    // one client of each slice stops in mid-superblock for longer than a fill time can count,
    // then comes back in bursts: its channel runs dry and flags underflow, and maps again
    for (int k = 0; k < SLICES; k++)
      client_run[k][stalled[k]] = 1'b0;
    wait_cycles(8);
    for (int k = 0; k < SLICES; k++) begin
      stop_limit[k][stalled[k]] = packed_bytes(k, stalled[k]);
      client_drained[k][stalled[k]] = 1'b0;
      client_stopped[k][stalled[k]] = 1'b1;
    end
    for (int k = 0; k < SLICES; k++) begin
      while (!client_drained[k][stalled[k]])
        @(negedge core_clk);
      client_stopped[k][stalled[k]] = 1'b0;
      client_burst[k][stalled[k]] = 5;
      client_run[k][stalled[k]] = 1'b1;
    end
    for (int k = 0; k < SLICES; k++) begin
      ahb_expect(REG_SLICE_FLAGS + 4 * k, 32'h1 << (16 + stalled[k]));
      ahb_write(REG_SLICE_CLEAR + 4 * k, 32'h1 << stalled[k]);
    end
    wait_framer(framer_mf + 2, 100);
    for (int k = 0; k < SLICES; k++)
      check_flags(k);
  endtask

  // Packer service order. Slice 1: an FC channel on 64 slots at 90% in bursts of 5 words beside
  // eight FC channels of one slot, all started together. Slice 0: an SDI channel on 56 slots at
  // 93% beside six of 4 slots, whose client stops inside a superblock and resumes once the
  // channel has run dry.
  // Slices 2 and 3: three FC channels on 26 to 29 slots, all 80 in use, at 93% to 99% of their
  // slots' rate, whose words the bus serves in turn, one word each, so that superblocks of the
  // three come within reach of their channels in the same few cycles; each of these mixes
  // overran a waiting superblock within 5,000 cycles of its start with a packer of two holding
  // registers.
  task automatic run_pack();
    int channels [$];
    int sizes [$];
    bit sdi [$];
    real rates [$];
    longint effective;
    longint stop_cycle;
    int fast;
    int stopping;
    fast = 1;
    stopping = 0;
    start_up(1024);
    // the same number of JC requests in every window, so that a multiframe keeps its length in
    // cycles when the pages go live
    framer_jc_total = 14;
    client_gap = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      channels.delete();
      sizes.delete();
      sdi.delete();
      if (k == fast) begin
        for (int c = 0; c < 9; c++) begin
          channels.push_back(c);
          sizes.push_back((c == 0) ? 64 : 1);
          sdi.push_back(1'b0);
        end
        plan_slice(k, channels, sizes, sdi, 0.8, 131 + k, 1'b1);
        client_rate[k][0] = slot_rate(sizes[0], sdi[0], 0.9);
        client_rate_odd[k][0] = client_rate[k][0];
        for (int c = 0; c < 9; c++)
          client_burst[k][c] = (c == 0) ? 5 : 1 + c % 5;
      end else if (k == stopping) begin
        for (int c = 0; c < 7; c++) begin
          channels.push_back(c);
          sizes.push_back((c == 0) ? 56 : 4);
          sdi.push_back((c + k) % 2 == 0);
        end
        plan_slice(k, channels, sizes, sdi, 0.9, 131 + k, 1'b1);
        client_rate[k][0] = slot_rate(56, sdi[0], 0.93);
        client_rate_odd[k][0] = client_rate[k][0];
        for (int c = 0; c < 7; c++)
          client_burst[k][c] = (c == 0) ? 5 : 2 + c % 4;
      end else begin
        if (k == 2) begin
          channels = '{3, 10, 7};
          sizes = '{26, 27, 27};
          rates = '{0.298139, 0.320852, 0.312824};
        end else begin
          channels = '{9, 1, 0};
          sizes = '{25, 26, 29};
          rates = '{0.303012, 0.312294, 0.334268};
        end
        sdi = '{1'b0, 1'b0, 1'b0};
        plan_slice(k, channels, sizes, sdi, 0.95, 131 + k, 1'b1);
        for (int i = 0; i < channels.size(); i++) begin
          client_rate[k][channels[i]] = rates[i];
          client_rate_odd[k][channels[i]] = rates[i];
        end
        client_turn[k] = 1'b1;
      end
    end
    start_traffic();
    for (int k = 0; k < SLICES; k++)
      write_page(k, planned_pages[k]);
    commit(4'hF, effective);
    finish_commit(4'hF, effective);
    wait_framer(effective + 1, 100);
    for (int k = 0; k < SLICES; k++)
      check_flags(k);

    // the large client of one slice stops, and resumes once its channel has run dry
    client_run[stopping][0] = 1'b0;
    stop_cycle = cycle;
    wait_cycles(8);
    stop_limit[stopping][0] = packed_bytes(stopping, 0);
    client_drained[stopping][0] = 1'b0;
    client_stopped[stopping][0] = 1'b1;
    while (!client_drained[stopping][0])
      @(negedge core_clk);
    client_stopped[stopping][0] = 1'b0;
    client_run[stopping][0] = 1'b1;
    note($sformatf("the stopped client resumes %0d cycles after its stop", cycle - stop_cycle));
    ahb_expect(REG_SLICE_FLAGS + 4 * stopping, 32'h1 << 16);
    ahb_write(REG_SLICE_CLEAR + 4 * stopping, 32'h1);
    wait_framer(framer_mf + 2, 100);
    for (int k = 0; k < SLICES; k++)
      check_flags(k);
  endtask

  task automatic run_resets();
    int channels [$];
    int sizes [$];
    bit sdi [$];
    longint effective;
    int realigned;
    ttt_page page0;
    ttt_page page1;
    ttt_ahb_transfer transfer;
    ttt_ahb_transfer first;
    ttt_ahb_transfer second;
    logic [31:0] status;
    int half;
    // the short resets that follow take about 62,000 cycles
    watchdog_cycles = 120000;
    start_up(1024);
    channels = '{0, 1, 2, 3, 4, 5};
    sizes = '{5, 5, 5, 5, 5, 5};
    sdi = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
    plan_slice(0, channels, sizes, sdi, 0.95, 61);
    start_channel(0, 6, 1'b0, slot_rate(4, 1'b0, 0.9), 1, 0);
    channels = '{0, 1};
    sizes = '{4, 4};
    sdi = '{1'b0, 1'b0};
    plan_slice(1, channels, sizes, sdi, 0.95, 62);
    // slices 2 and 3 are mapped from the commit after the AHB reset on, so that their active page
    // is the second one when the core reset comes and the replay writes the page select
    channels = '{0, 3, 6, 7, 11};
    sizes = '{6, 3, 1, 4, 5};
    sdi = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
    plan_slice(2, channels, sizes, sdi, 0.95, 65);
    channels = '{2, 5, 9};
    sizes = '{4, 6, 3};
    sdi = '{1'b1, 1'b0, 1'b0};
    plan_slice(3, channels, sizes, sdi, 0.95, 66);
    start_traffic();
    write_page(0, planned_pages[0]);
    write_page(1, planned_pages[1]);
    commit(4'b0011, effective);
    finish_commit(4'b0011, effective);
    wait_framer(effective + 1, 200);
    ahb_write(REG_LPF_GAIN, 32'h0000_0903);
    wait_cycles(80);
    gain_kp = 3;
    gain_ki = 9;

    // AHB reset in the middle of a core-side write, then a core-side write in its first cycle
    realigned = realignments[0] + realignments[1];
    transfer = new(1'b1, REG_LPF_GAIN, 2, 32'h0000_0B01);
    ahb_run(transfer);
    first = new(1'b1, REG_LPF_GAIN, 2, 32'h0000_0C05);
    ahb_reset_with(first, "core-side write");
    wait_cycles(80);
    gain_kp = 5;
    gain_ki = 12;
    ahb_expect(REG_LPF_GAIN, 32'h0000_0C05);
    push_update(40, 100, 3, 0);
    push_update(40, 140, 5, 20);
    lpf_settle();
    // the kept pages are cleared, and the kept select follows the core's active page
    for (int k = 0; k < SLICES; k++) begin
      maps[k].physical[0] = new();
      maps[k].physical[1] = new();
    end
    ahb_expect(REG_MF_LENGTH, FULL_MF_LENGTH);
    ahb_expect(chan_cfg_address(0, 1), 32'h0);
    check_kept_pages("after the AHB reset");
    ahb_expect(REG_SCRATCH, 32'h0);
    ahb_expect(REG_IRQ_ENABLE, 32'h0);
    ahb_expect(REG_STATUS, 32'h7, 32'hF07);

    // a second AHB reset, with an AHB-side write in its first cycle
    first = new(1'b1, REG_SCRATCH, 2, 32'h5A5A_0002);
    ahb_reset_with(first, "AHB-side write");
    ahb_expect(REG_SCRATCH, 32'h5A5A_0002);
    ahb_expect(REG_LPF_GAIN, 32'h0000_0802);

    // software writes the whole configuration again; a format write of the format that a channel
    // already has is dropped, so the traffic never stops
    ahb_write(REG_MF_LENGTH, 1024);
    ahb_write(REG_LPF_GAIN, 32'h0000_0C05);
    for (int k = 0; k < SLICES; k++)
      for (int c = 0; c < CHANNEL_SPAN; c++)
        ahb_write(chan_cfg_address(k, c), (c < TB_CHANNELS && client_run[k][c] && client_sdi[k][c]) ? 32'h1 : 32'h0);
    write_page(0, maps[0].page_for(framer_mf));
    write_page(1, maps[1].page_for(framer_mf));
    write_page(2, planned_pages[2]);
    write_page(3, planned_pages[3]);
    commit(4'b1111, effective);
    finish_commit(4'b1111, effective);
    wait_framer(effective + 1, 5);
    if (realignments[0] + realignments[1] != realigned)
      fail("the AHB reset disturbed the mapping");

    // slice 0: half of a new page written; slice 1: a switch pending at the core reset
    page0 = page_plus(maps[0].active(), 6, 4, 63);
    half = 0;
    for (int s = 0; s < SLOTS && half < 2; s++) begin
      if (maps[0].standby().entry(s) != page0.entry(s)) begin
        ahb_write(slot_address(0, s), page0.entry(s));
        maps[0].standby().set_entry(s, page0.entry(s));
        if (page0.valid[s] && page0.owner[s] == 6)
          half++;
      end
    end
    page1 = page_plus(page_minus(maps[1].active(), 1), 1, 6, 64);
    write_page(1, page1);
    wait_framer(framer_mf + 1, 60);
    commit(4'b0010, effective);
    wait_framer(framer_mf, 380);

    // core reset in mid-traffic; the client of slice 2 channel 6, on one slot, stays silent until
    // the configuration is back, so that its buffer has taken less than 16 words when the first
    // real Cm is computed
    client_run[2][6] = 1'b0;
    ahb_write(REG_IRQ_STATUS, 32'hFF);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_active = 1'b1;
    configured_seen = 1'b0;
    core_assert_cycle = cycle;
    lock_reset();
    for (int k = 0; k < SLICES; k++)
      maps[k].cancel();
    client_junk = 1'b1;
    wait_status(0, 1'b0);
    ahb_read(REG_MF_LENGTH, status, 2, 1'b1);
    ahb_write(REG_LPF_GAIN, 32'h0000_0802, 2, 1'b1);
    ahb_read(REG_SLICE_FLAGS, status, 2, 1'b1);
    wait_cycles(20);
    client_junk = 1'b0;
    client_pause = 1'b1;
    first = new(1'b1, REG_SCRATCH, 2, 32'h5A5A_0001);
    second = new(1'b1, REG_LPF_GAIN, 2, 32'h0000_0D06);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_release_cycle = cycle;
    // clients come back once the replay has set the channel formats, well
    // before the first set word that measures them
    resume_cycle = cycle + 600;
    ahb_queue.push_back(first);
    ahb_queue.push_back(second);
    while (!second.done)
      @(negedge ahb_clk);
    ahb_check(first, 1'b0);
    note($sformatf("core-side write in the first cycle after the core reset: %s after %0d wait states",
                   second.error ? "ERROR" : "OKAY", second.waits));
    ahb_expect(REG_SCRATCH, 32'h5A5A_0001);

    // core-side accesses wait while the configuration is replayed
    wait_status(0, 1'b1);
    ahb_read(REG_STATUS, status);
    transfer = new(1'b0, REG_MF_LENGTH, 2, 32'h0);
    ahb_run(transfer);
    ahb_check(transfer, 1'b0);
    if (transfer.rdata != 1024)
      fail($sformatf("MF_LENGTH reads %0d after the core reset", transfer.rdata));
    note($sformatf("core-side read after core_up: %0d wait states, configured was %0d", transfer.waits, status[1]));
    if (!status[1] && transfer.waits == 0)
      fail("core-side read during the replay took no wait states");
    wait_status(1, 1'b1);
    start_channel(2, 6, 1'b1, slot_rate(1, 1'b1, 0.95), 1, 0);
    if (second.error) begin
      ahb_expect(REG_LPF_GAIN, 32'h0000_0C05);
    end else begin
      ahb_expect(REG_LPF_GAIN, 32'h0000_0D06);
      gain_kp = 6;
      gain_ki = 13;
    end
    ahb_read(REG_STATUS, status);
    if (status[11:8] != 4'h0)
      fail($sformatf("switch_pending %b after the core reset", status[11:8]));
    ahb_read(REG_IRQ_STATUS, status);
    if (status[7:4] != 4'h0)
      fail("page switch done flagged for a switch that the core reset cancelled");
    for (int s = 0; s < SLOTS; s += 7) begin
      ahb_expect(slot_address(1, s), page1.entry(s));
      ahb_expect(slot_active_address(1, s), maps[1].active().entry(s));
    end
    push_update(40, 120, 2, 0);
    lpf_settle();

    // the rest of slice 0's page, then both switches; traffic returned without software action
    while (!lock_aligned)
      @(negedge core_clk);
    write_page(0, page0);
    commit(4'b0011, effective);
    finish_commit(4'b0011, effective);
    wait_framer(effective + 2, 5);
    for (int k = 0; k < SLICES; k++)
      check_flags(k);
    check_kept_pages("after both resets");
    short_resets();
  endtask

  // rising edges of core_clk in the window of width ns from start_ns
  function automatic int core_edges_in(real start_ns, real width_ns);
    real edge_ns;
    int count;
    count = 0;
    edge_ns = core_rise_ns + core_rise_period_ns;
    while (edge_ns <= start_ns)
      edge_ns += core_rise_period_ns;
    while (edge_ns < start_ns + width_ns) begin
      count++;
      edge_ns += core_rise_period_ns;
    end
    return count;
  endfunction

  // no marker from first to last cycles from now, with a margin for the JC requests
  function automatic bit clear_of_markers(longint first, longint last);
    longint next;
    if (marker_period == 0)
      return 1'b0;
    next = marker_cycle + marker_period;
    while (next < cycle + first - 24)
      next += marker_period;
    return next > cycle + last + 24;
  endfunction

  // core_rst_n low for width ns. With after_ahb at 0 or more the pulse starts that many ns after
  // a rising edge of ahb_clk, the first at which it covers exactly edges rising edges of core_clk
  // (any number for edges below 0); otherwise it starts at once.
  task automatic core_glitch(real width, real after_ahb, int edges, output int covered);
    real start_ns;
    int tries;
    if (after_ahb >= 0.0) begin
      tries = 0;
      do begin
        @(posedge ahb_clk);
        covered = core_edges_in($realtime + after_ahb, width);
        tries++;
      end while (edges >= 0 && covered != edges && tries < 100);
      if (edges >= 0 && covered != edges)
        fail($sformatf("bench: no rising edge of ahb_clk lets a %0.3f ns pulse cover %0d core_clk edges", width, edges));
      #(after_ahb);
    end
    start_ns = $realtime;
    covered = core_edges_in(start_ns, width);
    client_pause = 1'b1;
    core_rst_n = 1'b0;
    core_reset_active = 1'b1;
    configured_seen = 1'b0;
    core_assert_cycle = cycle;
    lock_reset();
    for (int k = 0; k < SLICES; k++)
      maps[k].cancel();
    #(width);
    core_rst_n = 1'b1;
    // the checkers take the reset as long as the outputs need to settle
    while (cycle < core_assert_cycle + RESET_SETTLE)
      @(negedge core_clk);
    core_reset_active = 1'b0;
    core_release_cycle = cycle;
    // the clients come back once the replay has set the channel formats
    resume_cycle = cycle + 600;
  endtask

  // the core reset seen and the configuration replayed
  task automatic wait_replay(string what);
    wait_status(1, 1'b0);
    wait_status(1, 1'b1);
    note($sformatf("configured %0d cycles after the release of %s", cycle - core_release_cycle, what));
  endtask

  // locked again, and the first multiframe with client data mapped, before the next reset
  task automatic wait_mapped();
    int waited;
    waited = 0;
    while (!locked && waited < 6000) begin
      @(negedge core_clk);
      waited++;
    end
    wait_framer(lock_gained_mf + 2, 60);
  endtask

  // the replay done, and the timing generator locked again
  task automatic recover(string what);
    logic [31:0] status;
    wait_replay(what);
    wait_mapped();
    ahb_read(REG_STATUS, status);
    if (status[2:0] != 3'b111)
      fail($sformatf("STATUS is 0x%02h after %s: the timing generator never locked at the kept MF_LENGTH of %0d", status, what,
                     mf_length));
  endtask

  // the event bits after a core reset of a few core_clk edges, with odd numbers of events since the last reset
  task automatic event_trial(real width, int edges);
    logic [31:0] status;
    logic [31:0] flags;
    int gains;
    int covered;
    string what;
    while (!clear_of_markers(0, 80))
      @(negedge core_clk);
    gains = lock_gains;
    core_glitch(width, 0.2, edges, covered);
    what = $sformatf("a %0.3f ns core reset over %0d core_clk edges", width, covered);
    wait_replay(what);
    ahb_read(REG_STATUS, status);
    ahb_read(REG_IRQ_STATUS, flags);
    note($sformatf("after the replay that follows %s: STATUS 0x%02h, IRQ_STATUS 0x%02h", what, status[7:0], flags[7:0]));
    if (status[3])
      fail($sformatf("STATUS.request_clash set after the replay that follows %s, with no clash since", what));
    if (flags[7:3] != 5'h0 || flags[0])
      fail($sformatf("IRQ_STATUS is 0x%02h after the replay that follows %s, expected 0x04", flags[7:0], what));
    if (flags[1] && lock_gains == gains)
      fail($sformatf("lock regained flagged %0d cycles after %s, before the timing generator can lock", cycle - core_release_cycle, what));
    if (!flags[2])
      fail($sformatf("no configuration-replayed flag after %s", what));
    wait_mapped();
    ahb_expect(REG_IRQ_STATUS, 32'h06);
    ahb_write(REG_IRQ_STATUS, 32'hFF);
  endtask

  // a commit of every slice, then a short core reset delay ns after its data phase; the reset cancels it
  task automatic commit_trial(real delay, real width);
    longint effective;
    logic [31:0] value;
    int covered;
    string what;
    wait_framer(framer_mf + 1, 150);
    commit(4'hF, effective);
    #(delay);
    core_glitch(width, -1.0, -1, covered);
    what = $sformatf("a %0.3f ns core reset %0.1f ns after the COMMIT", width, delay);
    recover(what);
    wait_framer(effective + 1, 200);
    ahb_read(REG_STATUS, value);
    if (value[11:8] != 4'h0)
      fail($sformatf("switch_pending is %b after %s", value[11:8], what));
    ahb_read(REG_IRQ_STATUS, value);
    if (value[7:4] != 4'h0)
      fail($sformatf("page switch done flagged for slices %b after %s, which cancels the switch", value[7:4], what));
    for (int k = 0; k < SLICES; k++)
      for (int s = k; s < SLOTS; s += 9) begin
        ahb_read(slot_active_address(k, s), value);
        if (value != maps[k].active().entry(s))
          fail($sformatf("SLOT_ACTIVE%0d,%0d reads 0x%02h after %s, expected 0x%02h", k, s, value, what, maps[k].active().entry(s)));
      end
    ahb_write(REG_IRQ_STATUS, 32'hFF);
  endtask

  // a core reset of hold cycles, then a short one offset ns after its release, while the replay runs
  task automatic replay_trial(int hold, real offset, real width, int edges);
    logic [31:0] status;
    longint offset_cycles;
    real release_ns;
    int covered;
    string what;
    offset_cycles = longint'(offset / period_ns);
    while (!(clear_of_markers(0, hold + 8 + RESET_GUARD) && clear_of_markers(hold + offset_cycles, hold + offset_cycles + 16 + RESET_GUARD)))
      @(negedge core_clk);
    client_pause = 1'b1;
    core_reset_pulse(hold);
    release_ns = $realtime;
    #(offset);
    if (offset >= 20.0) begin
      ahb_read(REG_STATUS, status);
      if (status[1])
        fail($sformatf("bench: the replay after a core reset of %0d cycles had ended %0.0f ns after the release", hold, offset));
    end
    core_glitch(width, 0.15, edges, covered);
    what = $sformatf("a %0.3f ns core reset over %0d core_clk edges, %0.0f ns after a core reset of %0d cycles", width, covered,
                     $realtime - release_ns, hold);
    note(what);
    recover(what);
  endtask

  // Core resets of 50 ps to 2.9 ns. They follow both resets and get traffic and a configuration of
  // their own, because the event checks need a replay that ends before the timing generator locks
  // again, and the replay of a larger configuration takes longer.
  task automatic short_resets();
    int channels [$];
    int sizes [$];
    bit sdi [$];
    longint effective;
    client_pause = 1'b1;
    for (int k = 0; k < SLICES; k++)
      for (int c = 0; c < TB_CHANNELS; c++) begin
        client_run[k][c] = 1'b0;
        client_sdi[k][c] = 1'b0;
      end
    start_up(1024);
    for (int k = 0; k < SLICES; k++) begin
      channels = '{k, k + 4};
      sizes = '{3, 2};
      sdi = '{k % 2 == 1, 1'b0};
      plan_slice(k, channels, sizes, sdi, 0.9, 91 + k);
    end
    start_traffic();
    for (int k = 0; k < SLICES; k++)
      write_page(k, planned_pages[k]);
    commit(4'hF, effective);
    finish_commit(4'hF, effective);
    wait_framer(effective + 1, 100);

    // one switch a slice, one clash and one lock since the last reset, flags cleared
    framer_clash = 1'b1;
    while (framer_clash)
      @(negedge core_clk);
    wait_cycles(100);
    ahb_write(REG_IRQ_STATUS, 32'hFF);
    ahb_expect(REG_IRQ_STATUS, 32'h0);
    ahb_expect(REG_STATUS, 32'h7, 32'hF0F);
    event_trial(1.3, 2);

    // one lock and one clash since the last reset
    framer_clash = 1'b1;
    while (framer_clash)
      @(negedge core_clk);
    wait_cycles(100);
    ahb_write(REG_IRQ_STATUS, 32'hFF);
    event_trial(2.9, 4);

    // standby pages that differ from the active ones, committed and cancelled
    for (int k = 0; k < SLICES; k++)
      write_page(k, page_minus(maps[k].active(), k + 4));
    commit_trial(0.0, 0.05);
    commit_trial(1.0, 0.65);
    commit_trial(12.0, 1.2);

    // a short reset while the replay writes the kept copies
    replay_trial(5, 0.0, 0.3, 1);
    replay_trial(5, 30.0, 0.05, 0);
    replay_trial(100, 250.0, 0.3, 1);
    replay_trial(20, 700.0, 0.65, 1);
    replay_trial(60, 1200.0, 1.6, 2);
    for (int k = 0; k < SLICES; k++)
      for (int s = 0; s < SLOTS; s += 11)
        ahb_expect(slot_address(k, s), maps[k].standby().entry(s));
    ahb_expect(REG_MF_LENGTH, 1024);
    wait_framer(framer_mf + 2, 5);
    for (int k = 0; k < SLICES; k++)
      check_flags(k);
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    ttt_ahb_transfer batch [$];
    ttt_ahb_transfer transfer;
    reset_both();
    wait_status(1, 1'b1);

    // identification and reset values
    ahb_expect(REG_ID, 32'h5454_0001);
    ahb_expect(REG_ID, 32'h0001, 32'hFFFF, 1);
    ahb_expect(REG_ID + 2, 32'h5454, 32'hFFFF, 1);
    for (int b = 0; b < 4; b++)
      ahb_expect(REG_ID + b, (32'h5454_0001 >> (8 * b)) & 32'hFF, 32'hFF, 0);
    ahb_expect(REG_STATUS, 32'h3, 32'hF0F);
    ahb_expect(REG_MF_LENGTH, FULL_MF_LENGTH);
    ahb_expect(REG_LPF_GAIN, 32'h0000_0802);
    ahb_expect(REG_IRQ_ENABLE, 32'h0);
    ahb_expect(REG_SCRATCH, 32'h0);
    ahb_expect(REG_COMMIT, 32'h0);
    ahb_expect(chan_cfg_address(2, 5), 32'h0);
    ahb_expect(slot_address(3, 79), 32'h0);
    ahb_expect(slot_active_address(1, 40), 32'h0);

    // sizes and byte lanes of an AHB-side register
    ahb_write(REG_SCRATCH, 32'h1234_5678);
    ahb_expect(REG_SCRATCH, 32'h1234_5678);
    ahb_write(REG_SCRATCH + 1, 32'hAB, 0);
    ahb_write(REG_SCRATCH + 3, 32'hCD, 0);
    ahb_expect(REG_SCRATCH, 32'hCD34_AB78);
    ahb_write(REG_SCRATCH + 2, 32'hBEEF, 1);
    ahb_expect(REG_SCRATCH, 32'hBEEF_AB78);
    ahb_write(REG_SCRATCH, 32'h0102, 1);
    ahb_expect(REG_SCRATCH + 2, 32'hBEEF, 32'hFFFF, 1);
    ahb_expect(REG_SCRATCH + 1, 32'h01, 32'hFF, 0);
    ahb_expect(REG_SCRATCH, 32'hBEEF_0102);
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    ahb_expect(REG_IRQ_ENABLE, 32'h0000_00FF);
    ahb_write(REG_IRQ_ENABLE, 32'h0);

    // back to back, pipelined, IDLE and deselected transfers between
    batch.delete();
    batch.push_back(transfer_of(1'b1, REG_SCRATCH, 2, 32'hA5A5_0001));
    batch.push_back(transfer_of(1'b0, REG_SCRATCH, 2, 32'h0));
    batch.push_back(transfer_of(1'b0, REG_ID, 2, 32'h0));
    batch.push_back(transfer_of(1'b1, REG_IRQ_ENABLE, 2, 32'h0000_0003));
    batch.push_back(transfer_of(1'b1, REG_SCRATCH, 2, 32'h0000_0077));
    batch[4].trans = 3;
    batch.push_back(transfer_of(1'b0, REG_IRQ_ENABLE, 2, 32'h0));
    batch.push_back(transfer_of(1'b0, REG_SCRATCH, 0, 32'h0));
    batch[6].trans = 0;
    batch.push_back(transfer_of(1'b0, REG_SCRATCH, 2, 32'h0));
    foreach (batch[i])
      ahb_queue.push_back(batch[i]);
    while (!batch[batch.size() - 1].done)
      @(negedge ahb_clk);
    if (batch[1].rdata != 32'hA5A5_0001 || batch[2].rdata != 32'h5454_0001 || batch[5].rdata != 32'h3 || batch[7].rdata != 32'h77)
      fail($sformatf("back-to-back reads give %08h %08h %08h %08h", batch[1].rdata, batch[2].rdata, batch[5].rdata, batch[7].rdata));
    foreach (batch[i]) begin
      ahb_check(batch[i], 1'b0);
      if (batch[i].waits != 0)
        fail($sformatf("AHB-side transfer %0d of a burst took %0d wait states", i, batch[i].waits));
    end
    ahb_write(REG_IRQ_ENABLE, 32'h0);

    // core side: posted writes that queue, reads of status with a round trip
    batch.delete();
    for (int c = 0; c < 3; c++)
      batch.push_back(transfer_of(1'b1, chan_cfg_address(1, c), 2, 32'h1));
    batch.push_back(transfer_of(1'b0, REG_SLICE_FLAGS + 4, 2, 32'h0));
    batch.push_back(transfer_of(1'b0, chan_cfg_address(1, 1), 2, 32'h0));
    foreach (batch[i])
      ahb_queue.push_back(batch[i]);
    while (!batch[batch.size() - 1].done)
      @(negedge ahb_clk);
    foreach (batch[i])
      ahb_check(batch[i], 1'b0);
    if (batch[1].waits == 0 || batch[2].waits == 0)
      fail("back-to-back core-side writes took no wait states");
    if (batch[3].waits < 2)
      fail($sformatf("core-side status read took %0d wait states", batch[3].waits));
    if (batch[3].rdata != 32'h0 || batch[4].rdata != 32'h1)
      fail($sformatf("core-side reads give %08h and %08h", batch[3].rdata, batch[4].rdata));
    note($sformatf("core-side write waits %0d, status read waits %0d, configuration read waits %0d",
                   batch[1].waits, batch[3].waits, batch[4].waits));
    for (int c = 0; c < 3; c++)
      ahb_write(chan_cfg_address(1, c), 32'h0);

    // ERROR responses
    ahb_read('h0014, value, 2, 1'b1);
    ahb_write('h0014, 32'h1, 2, 1'b1);
    ahb_read('h0300, value, 2, 1'b1);
    ahb_read('h2000, value, 2, 1'b1);
    ahb_write('hFFFC, 32'h1, 2, 1'b1);
    ahb_write(REG_ID, 32'h1, 2, 1'b1);
    ahb_write(REG_STATUS, 32'h1, 2, 1'b1);
    ahb_write(REG_SLICE_FLAGS, 32'h1, 2, 1'b1);
    ahb_write(REG_SLICE_ERRORS + 4, 32'h1, 2, 1'b1);
    ahb_write(REG_LPF_STATUS, 32'h1, 2, 1'b1);
    ahb_write(slot_active_address(0, 3), 32'h11, 2, 1'b1);
    ahb_write(REG_MF_LENGTH, 32'h8, 0, 1'b1);
    ahb_read(REG_LPF_GAIN, value, 1, 1'b1);
    ahb_read(slot_address(0, 0), value, 0, 1'b1);
    ahb_write(REG_SCRATCH + 1, 32'h1, 1, 1'b1);
    ahb_write(REG_SCRATCH + 2, 32'h1, 2, 1'b1);
    ahb_read(REG_SCRATCH + 3, value, 1, 1'b1);
    ahb_write(REG_SCRATCH, 32'h1, 3, 1'b1);
    ahb_expect(REG_SCRATCH, 32'h77);
    ahb_write(REG_MF_LENGTH, 1016, 2, 1'b1);
    ahb_write(REG_MF_LENGTH, 121608, 2, 1'b1);
    ahb_write(REG_MF_LENGTH, 1025, 2, 1'b1);
    ahb_write(REG_MF_LENGTH, 0, 2, 1'b1);
    ahb_expect(REG_MF_LENGTH, FULL_MF_LENGTH);
    ahb_write(REG_MF_LENGTH, 2048);
    ahb_expect(REG_MF_LENGTH, 2048);
    ahb_write(REG_MF_LENGTH, 1024);
    ahb_expect(REG_MF_LENGTH, 1024);

    // a deselected transfer does nothing
    transfer = new(1'b1, REG_SCRATCH, 2, 32'hDEAD_0000);
    transfer.select = 1'b0;
    ahb_run(transfer);
    ahb_check(transfer, 1'b0);
    ahb_expect(REG_SCRATCH, 32'h77);

    // core in reset: ERROR on core-side registers only, then replay
    ahb_write(REG_IRQ_ENABLE, 32'h4);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_active = 1'b1;
    configured_seen = 1'b0;
    core_assert_cycle = cycle;
    wait_status(0, 1'b0);
    ahb_read(REG_MF_LENGTH, value, 2, 1'b1);
    ahb_write(REG_LPF_GAIN, 32'h0000_0903, 2, 1'b1);
    ahb_read(REG_SLICE_FLAGS, value, 2, 1'b1);
    ahb_write(REG_COMMIT, 32'h1, 2, 1'b1);
    ahb_expect(REG_SCRATCH, 32'h77);
    ahb_expect(REG_STATUS, 32'h0, 32'h7);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_release_cycle = cycle;
    wait_status(1, 1'b1);
    ahb_expect(REG_MF_LENGTH, 1024);
    ahb_expect(REG_LPF_GAIN, 32'h0000_0802);
    ahb_expect(REG_IRQ_STATUS, 32'h4, 32'h4);
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with configuration-replayed flag enabled and set");
    ahb_write(REG_IRQ_STATUS, 32'h4);
    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'h4);
    repeat (2)
      @(negedge ahb_clk);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq stays high after its flag is cleared");
    ahb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("print_limit=%d", print_limit));
    show_cm = $test$plusargs("show_cm");
    for (int k = 0; k < SLICES; k++) begin
      maps[k] = new();
      client_words[k] = 0;
      figure_cycles[k] = 0;
      figure_bytes[k] = 0;
      figure_mfs[k] = 0;
      realignments[k] = 0;
      data_bytes[k] = 0;
      stuff_bytes[k] = 0;
      idle_bytes[k] = 0;
      words_checked[k] = 0;
      unchecked_words[k] = 0;
      jc_words[k] = 0;
      early_jc_words[k] = 0;
      fill_checks[k] = 0;
      fill_exact[k] = 0;
      for (int c = 0; c < TB_CHANNELS; c++) begin
        client_run[k][c] = 1'b0;
        generation[k][c] = 0;
        channel_bytes[k][c] = 0;
        dry_limit[k][c] = DRY_MULTIFRAMES;
      end
    end

    // frame structure at the full multiframe length
    for (int frame = 0; frame < FRAMES; frame++)
      assert (lane_slot(frame * FRAME_WORDS, 0) == 1)
      else fail($sformatf("frame %0d does not start on TS1", frame));
    assert (FRAMES * FRAME_WORDS == FULL_MF_LENGTH)
    else fail("frames do not fill the multiframe");

    note($sformatf("run %s, core clock %0.6f ns", test_name, period_ns));
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "markers": run_markers();
      "disparity": run_disparity();
      "codes": run_codes();
      "slotmap": run_slotmap();
      "restart": run_restart();
      "pack": run_pack();
      "jc": run_jc();
      "starts": run_starts();
      "lpf": run_lpf();
      "ahb": run_ahb();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_cycles(40);
    finish_run();
  end

  // watchdog
  initial begin
    wait_cycles(1);
    while (cycle < watchdog_cycles)
      @(negedge core_clk);
    fail($sformatf("watchdog: run %s not done after %0d cycles", test_name, watchdog_cycles), 1'b1);
    finish_run();
  end

  task automatic finish_run();
    real figure;
    real lowest;
    int mapped_slices;
    lowest = 1.0e9;
    mapped_slices = 0;
    for (int k = 0; k < SLICES; k++) begin
      if (words_checked[k] == 0)
        continue;
      $display("slice %0d: words %0d (unchecked %0d), JC words %0d (outside the window %0d), client data bytes %0d, stuff bytes %0d, unowned bytes %0d, re-alignments %0d, bus words %0d",
               k, words_checked[k], unchecked_words[k], jc_words[k], early_jc_words[k], data_bytes[k], stuff_bytes[k],
               idle_bytes[k], realignments[k], client_words[k]);
      $display("slice %0d: %0d announcements held against the fill, %0d of them leaving one fill", k, fill_checks[k], fill_exact[k]);
      if (figure_mfs[k] > 0) begin
        figure = real'(figure_bytes[k]) / real'(figure_cycles[k]);
        $display("slice %0d: %0d whole mapped multiframes, %0d payload bytes matched in %0d payload request cycles, %0.4f bytes a cycle",
                 k, figure_mfs[k], figure_bytes[k], figure_cycles[k], figure);
        if (figure < lowest)
          lowest = figure;
        mapped_slices++;
        if (client_words[k] > 0 && data_bytes[k] == 0)
          fail($sformatf("slice %0d: whole mapped multiframes, but no client byte was checked", k), 1'b1);
      end
    end
    for (int k = 0; k < SLICES; k++)
      for (int c = 0; c < TB_CHANNELS; c++)
        if (dry_limit[k][c] > DRY_MULTIFRAMES && channel_bytes[k][c] == 0)
          fail($sformatf("slice %0d channel %0d: slow client never mapped, no client byte checked in %0d multiframes with slots",
                         k, c, cm_log[k][c].size()), 1'b1);
    if (show_cm)
      for (int k = 0; k < SLICES; k++)
        for (int c = 0; c < TB_CHANNELS; c++)
          if (cm_log[k][c].size() > 0)
            $display("slice %0d channel %0d Cm by multiframe: %p", k, c, cm_log[k][c]);
    if (lpf_sent > 0)
      $display("loop filter: %0d updates, %0d frequency words (%0d first of a client), %0d dropped, longest delay %0d cycles",
               lpf_sent, lpf_words, lpf_first_words, lpf_drops, lpf_worst_latency);
    if (test_name == "workload") begin
      if (mapped_slices != SLICES)
        fail($sformatf("only %0d slices carried whole mapped multiframes", mapped_slices), 1'b1);
      else
        $display("FIGURE payload_bytes_per_cycle %0.4f", lowest);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  endtask

endmodule
