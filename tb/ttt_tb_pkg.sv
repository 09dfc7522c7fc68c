package ttt_tb_pkg;

  import ttt_model_pkg::*;

  localparam int SLICES = 4;
  // must equal CHANNELS of ttt_slice; words of higher channels are dropped
  localparam int TB_CHANNELS = 12;
  // Per-channel arrays span all 16 channel numbers, because Verilator 5.046 loses queue method
  // calls made through an element of an unpacked array whose size is not a power of two.
  localparam int CHANNEL_SPAN = 16;
  localparam int RING = 64;
  localparam int LOSS_WINDOW = 48;
  localparam int RESET_GUARD = 40;
  localparam int RESET_SETTLE = 8;
  // the framer sends at most one JC request in any 32 consecutive requests
  localparam int JC_GAP = 32;

  // run state
  string  test_name = "";
  longint cycle = 0;
  longint ahb_cycle = 0;
  int     errors = 0;
  int     printed = 0;
  int     print_limit = 60;

  // the end-of-run checks print past the limit
  function automatic void fail(string message, bit always_print = 1'b0);
    errors++;
    if (printed < print_limit || always_print) begin
      printed++;
      $display("MISMATCH at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // core reset as the checkers see it
  bit     core_reset_active = 1'b1;
  longint core_assert_cycle = 0;
  longint core_release_cycle = 0;

  function automatic bit core_guard();
    return core_reset_active || cycle < core_release_cycle + RESET_GUARD;
  endfunction

  // core configuration as the bench last made it take effect
  int mf_length = FULL_MF_LENGTH;
  int gain_kp = 2;
  int gain_ki = 8;

  // slot map of one slice: the kept copies and the active page by multiframe
  class ttt_page;
    bit valid [SLOTS];
    int owner [SLOTS];

    function new();
      for (int s = 0; s < SLOTS; s++) begin
        valid[s] = 1'b0;
        owner[s] = 0;
      end
    endfunction

    function ttt_page copy();
      ttt_page other;
      other = new();
      for (int s = 0; s < SLOTS; s++) begin
        other.valid[s] = valid[s];
        other.owner[s] = owner[s];
      end
      return other;
    endfunction

    function int ts(int channel);
      int count;
      count = 0;
      for (int s = 0; s < SLOTS; s++)
        if (valid[s] && owner[s] == channel)
          count++;
      return count;
    endfunction

    function logic [31:0] entry(int slot);
      return valid[slot] ? {27'h0, 1'b1, owner[slot][3:0]} : 32'h0;
    endfunction

    function void set_entry(int slot, logic [31:0] value);
      valid[slot] = value[4];
      owner[slot] = value[3:0];
    endfunction
  endclass

  class ttt_slice_map;
    ttt_page physical [2];
    int active_select;
    ttt_page schedule [$];
    longint schedule_from [$];
    bit pending;
    longint pending_effective;

    function new();
      physical[0] = new();
      physical[1] = new();
      active_select = 0;
      schedule.push_back(physical[0].copy());
      schedule_from.push_back(-1000);
      pending = 1'b0;
    endfunction

    function ttt_page standby();
      return physical[1 - active_select];
    endfunction

    function ttt_page active();
      return physical[active_select];
    endfunction

    function ttt_page page_for(longint mf);
      for (int i = schedule.size() - 1; i >= 0; i--)
        if (schedule_from[i] <= mf)
          return schedule[i];
      return schedule[0];
    endfunction

    function void commit(longint effective);
      schedule.push_back(standby().copy());
      schedule_from.push_back(effective);
      pending = 1'b1;
      pending_effective = effective;
    endfunction

    // the core reports the swap
    function void swapped();
      active_select = 1 - active_select;
      pending = 1'b0;
    endfunction

    // a core reset cancels a pending switch
    function void cancel();
      if (pending) begin
        void'(schedule.pop_back());
        void'(schedule_from.pop_back());
        pending = 1'b0;
      end
    endfunction
  endclass

  ttt_slice_map maps [SLICES];

  // client sources
  bit            client_run [SLICES][CHANNEL_SPAN];
  bit            client_sdi [SLICES][CHANNEL_SPAN];
  real           client_rate [SLICES][CHANNEL_SPAN];
  real           client_rate_odd [SLICES][CHANNEL_SPAN];
  int            client_burst [SLICES][CHANNEL_SPAN];
  int            client_control [SLICES][CHANNEL_SPAN];
  ttt_channel_tx tx [SLICES][CHANNEL_SPAN];
  ttt_channel_rx rx [SLICES][CHANNEL_SPAN];
  int            generation [SLICES][CHANNEL_SPAN];
  bit            client_pause = 1'b1;
  // words a cycle for channel numbers 12 to 15, sent in free bus cycles
  real           client_foreign_rate = 0.0;
  bit            client_junk = 1'b0;
  // a channel whose burst has just ended waits at least one cycle, so that no channel gets more
  // than its burst of words in a row
  bit            client_gap = 1'b0;
  // the bus of a slice serves the channels that have a word waiting in turn, one word each, in
  // place of the channel with the most credit
  bit            client_turn [SLICES];
  longint        client_words [SLICES];
  // first byte of the stream since the channel's last format change
  longint        client_origin [SLICES][CHANNEL_SPAN];
  // A client that stops sending: its channel maps what the packer has completed, then its data
  // lanes carry 0x00 and take no byte position, until a multiframe at Cm 0 lets it go.
  bit            client_stopped [SLICES][CHANNEL_SPAN];
  bit            client_drained [SLICES][CHANNEL_SPAN];
  longint        stop_limit [SLICES][CHANNEL_SPAN];

  // JC requests that fit into the window of a multiframe of the given length
  function automatic int jc_capacity(int length);
    return (length - LATCH_WORD - 1) / JC_GAP;
  endfunction

  // bus words a cycle that carry rate_fraction of ts slots, with the most JC requests a multiframe can hold
  function automatic real slot_rate(int ts, bit sdi, real rate_fraction);
    real bytes_per_cycle;
    bytes_per_cycle = real'(ts) * real'(mf_length / ROUND_WORDS) / real'(mf_length + jc_capacity(mf_length));
    return rate_fraction * bytes_per_cycle / (sdi ? 12.5 : 10.0 * 513.0 / 512.0);
  endfunction

  function automatic void start_channel(int slice, int channel, bit sdi, real rate, int burst, int control);
    client_sdi[slice][channel] = sdi;
    client_rate[slice][channel] = rate;
    client_rate_odd[slice][channel] = rate;
    client_burst[slice][channel] = (burst < 1) ? 1 : burst;
    client_control[slice][channel] = control;
    generation[slice][channel]++;
    tx[slice][channel] = new(1000 * slice + 37 * channel + 7919 * generation[slice][channel], sdi, control);
    rx[slice][channel] = new(sdi);
    client_origin[slice][channel] = 0;
    client_run[slice][channel] = 1'b1;
  endfunction

  // bytes of the channel's stream that have left the packer in whole words
  function automatic longint packed_bytes(int slice, int channel);
    ttt_byte_stream stream;
    longint bits;
    int unit;
    stream = rx[slice][channel].stream;
    bits = 8 * (stream.total() - client_origin[slice][channel]) + stream.partial_bits;
    unit = client_sdi[slice][channel] ? 512 : 128;
    return client_origin[slice][channel] + (bits / unit) * (unit / 8);
  endfunction

  // A format change restarts the channel: superblocks completed before it are still packed, the
  // packer residue is cleared and the new format's stream follows in the next word. The client
  // sends nothing of the channel around the change, so the stream that the far end sees is the old
  // one cut to its last whole word, then the new one.
  function automatic void change_format(int slice, int channel, bit sdi, real rate);
    ttt_byte_stream stream;
    longint keep;
    stream = rx[slice][channel].stream;
    keep = packed_bytes(slice, channel);
    while (stream.total() > keep && stream.data.size() > 0)
      void'(stream.data.pop_back());
    stream.partial = '0;
    stream.partial_bits = 0;
    client_origin[slice][channel] = keep;
    client_sdi[slice][channel] = sdi;
    client_rate[slice][channel] = rate;
    client_rate_odd[slice][channel] = rate;
    tx[slice][channel] = new(1000 * slice + 37 * channel + 7919 * generation[slice][channel] + int'(keep), sdi,
                             client_control[slice][channel]);
    rx[slice][channel].restart(sdi);
    rx[slice][channel].stream = stream;
  endfunction

  // both ends of every running channel start again, as after a reset
  function automatic void restart_channels();
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < TB_CHANNELS; c++)
        if (client_run[s][c]) begin
          generation[s][c]++;
          tx[s][c] = new(1000 * s + 37 * c + 7919 * generation[s][c], client_sdi[s][c], client_control[s][c]);
          rx[s][c] = new(client_sdi[s][c]);
          client_origin[s][c] = 0;
        end
  endfunction

  // payload checker results by slice
  longint figure_cycles [SLICES];
  longint figure_bytes [SLICES];
  int     figure_mfs [SLICES];
  int     realignments [SLICES];
  longint data_bytes [SLICES];
  longint stuff_bytes [SLICES];
  longint idle_bytes [SLICES];
  longint words_checked [SLICES];
  longint unchecked_words [SLICES];
  longint jc_words [SLICES];
  longint early_jc_words [SLICES];
  longint fill_checks [SLICES];
  longint fill_exact [SLICES];
  int     cm_log [SLICES][CHANNEL_SPAN][$];
  longint channel_bytes [SLICES][CHANNEL_SPAN];

  // locked multiframes at Cm 0 that a sending client may see before the checker fails it
  localparam int DRY_MULTIFRAMES = 4;
  int     dry_limit [SLICES][CHANNEL_SPAN];

  // requests, kept by the cycle in which they were driven
  typedef struct {
    bit     valid;
    bit     jc;
    bit     clash;
    longint mf;
    int     word;
    int     slot;
    bit     locked;
    bit     unchecked;
    bit     early_jc;
  } ttt_request;

  ttt_request requests [RING];

  // framer controls
  bit     framer_run = 1'b0;
  longint framer_mf = 0;
  int     framer_word = 0;
  int     framer_start_word = 0;
  int     framer_next_length = 0;
  bit     framer_skip_marker = 1'b0;
  bit     framer_clash = 1'b0;
  bit     framer_early_jc = 1'b0;
  // JC requests a multiframe beyond those that the checks need, up to the window's capacity
  int     framer_jc_extra = 0;
  // JC requests of every window when above 0, padded with slots that no checker needs
  int     framer_jc_total = 0;

  // request-side lock as the specification states it
  bit     lock_aligned = 1'b0;
  bit     locked = 1'b0;
  int     lock_in_row = 0;
  int     lock_index = 0;
  longint lock_lost_cycle = -1000;
  int     lock_losses = 0;
  int     lock_gains = 0;
  longint lock_gained_mf = -1;
  // STATUS.configured seen since the last core reset, and whether it was when lock came
  bit     configured_seen = 1'b0;
  bit     lock_gained_configured = 1'b0;

  function automatic void lock_reset();
    lock_aligned = 1'b0;
    locked = 1'b0;
    lock_in_row = 0;
    lock_index = 0;
  endfunction

  // demapper updates and the loop filter
  typedef struct {
    int     client;
    int     cm;
    int     cnd;
    int     delay;
    longint arrived;
    int     ahead;
    longint words_before;
  } ttt_update;

  bit     demapper_run = 1'b0;
  int     demapper_period = 0;
  int     lpf_drops = 0;
  int     lpf_words = 0;
  int     lpf_sent = 0;
  int     lpf_first_words = 0;
  int     lpf_worst_latency = 0;
  int     lpf_outstanding = 0;
  ttt_update demapper_script [$];

  // AHB-Lite transfers for the master
  class ttt_ahb_transfer;
    bit          write;
    int          addr;
    int          size;
    int          trans;
    bit          select;
    logic [31:0] value;
    bit          done;
    bit          error;
    logic [31:0] rdata;
    int          waits;
    int          address_waits;
    longint      issued;
    bit          error_shape;

    function new(bit is_write, int address, int transfer_size, logic [31:0] data);
      write = is_write;
      addr = address;
      size = transfer_size;
      trans = 2;
      select = 1'b1;
      value = data;
      done = 1'b0;
      error = 1'b0;
      rdata = '0;
      waits = 0;
      address_waits = 0;
      issued = -1;
      error_shape = 1'b1;
    endfunction
  endclass

  ttt_ahb_transfer ahb_queue [$];
  bit ahb_reset_request = 1'b1;
  // ahb_cycle of the falling edge at which ahb_rst_n last rose
  longint ahb_release_cycle = -1;

  // registers
  localparam int REG_ID = 'h0000;
  localparam int REG_STATUS = 'h0004;
  localparam int REG_IRQ_STATUS = 'h0008;
  localparam int REG_IRQ_ENABLE = 'h000C;
  localparam int REG_SCRATCH = 'h0010;
  localparam int REG_MF_LENGTH = 'h0100;
  localparam int REG_LPF_GAIN = 'h0104;
  localparam int REG_COMMIT = 'h0108;
  localparam int REG_SLICE_FLAGS = 'h0110;
  localparam int REG_SLICE_ERRORS = 'h0120;
  localparam int REG_SLICE_CLEAR = 'h0130;
  localparam int REG_LPF_STATUS = 'h0140;
  localparam int REG_LPF_CLEAR = 'h0144;
  localparam int REG_CHAN_CFG = 'h0200;
  localparam int REG_SLOT = 'h1000;
  localparam int REG_SLOT_ACTIVE = 'h1200;

  function automatic int slot_address(int slice, int slot);
    return REG_SLOT + 'h400 * slice + 4 * slot;
  endfunction

  function automatic int slot_active_address(int slice, int slot);
    return REG_SLOT_ACTIVE + 'h400 * slice + 4 * slot;
  endfunction

  function automatic int chan_cfg_address(int slice, int channel);
    return REG_CHAN_CFG + 'h40 * slice + 4 * channel;
  endfunction

  // a page in which each channel of the list holds its ts slots, scattered
  function automatic ttt_page scattered_page(int channels [$], int sizes [$], int seed);
    ttt_page page;
    ttt_random random;
    int owners [$];
    int free [$];
    int pick;
    int slot;
    page = new();
    random = new(seed);
    for (int i = 0; i < channels.size(); i++)
      for (int k = 0; k < sizes[i]; k++)
        owners.push_back(channels[i]);
    for (int s = 0; s < SLOTS; s++)
      free.push_back(s);
    foreach (owners[i]) begin
      pick = random.below(free.size());
      slot = free[pick];
      free.delete(pick);
      page.valid[slot] = 1'b1;
      page.owner[slot] = owners[i];
    end
    return page;
  endfunction

  // as scattered_page, with slot c given to channel c first, so that every slice built this way
  // answers the JC request of TS c + 1 for its channel c
  function automatic ttt_page anchored_page(int channels [$], int sizes [$], int seed);
    ttt_page page;
    ttt_random random;
    int owners [$];
    int free [$];
    int pick;
    int slot;
    page = new();
    random = new(seed);
    for (int i = 0; i < channels.size(); i++) begin
      page.valid[channels[i]] = 1'b1;
      page.owner[channels[i]] = channels[i];
      for (int k = 1; k < sizes[i]; k++)
        owners.push_back(channels[i]);
    end
    for (int s = 0; s < SLOTS; s++)
      if (!page.valid[s])
        free.push_back(s);
    foreach (owners[i]) begin
      pick = random.below(free.size());
      slot = free[pick];
      free.delete(pick);
      page.valid[slot] = 1'b1;
      page.owner[slot] = owners[i];
    end
    return page;
  endfunction

endpackage
