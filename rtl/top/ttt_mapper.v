module ttt_mapper (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         ahb_clk,
    input  wire         ahb_rst_n,
    input  wire         scan_en,
    input  wire         scan_mode,
    // the top's own chains (bits 5 to 0) are stitched into the netlist
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [37:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [37:0]  scan_out,
    input  wire         cli0_valid,
    input  wire [3:0]   cli0_chan,
    input  wire [99:0]  cli0_data,
    input  wire         cli1_valid,
    input  wire [3:0]   cli1_chan,
    input  wire [99:0]  cli1_data,
    input  wire         cli2_valid,
    input  wire [3:0]   cli2_chan,
    input  wire [99:0]  cli2_data,
    input  wire         cli3_valid,
    input  wire [3:0]   cli3_chan,
    input  wire [99:0]  cli3_data,
    output wire         pay0_valid,
    output wire [79:0]  pay0_data,
    output wire         pay1_valid,
    output wire [79:0]  pay1_data,
    output wire         pay2_valid,
    output wire [79:0]  pay2_data,
    output wire         pay3_valid,
    output wire [79:0]  pay3_data,
    input  wire         frm_word,
    input  wire         frm_mfs,
    input  wire         frm_oh,
    input  wire [6:0]   frm_ts,
    input  wire         dmp_valid,
    input  wire [5:0]   dmp_client,
    input  wire [13:0]  dmp_cm,
    input  wire [9:0]   dmp_cnd,
    output wire         fw_valid,
    output wire [5:0]   fw_client,
    output wire [31:0]  fw_word,
    input  wire         ahb_hsel,
    input  wire [15:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_irq
);

    wire         core_sync_rst_n;
    wire         frm_rst_n;
    wire         tgen_rst_n;
    wire         slotmap_rst_n;
    wire         regs_rst_n;
    wire         dmp_rst_n;
    wire         lpf_rst_n;
    wire         fw_rst_n;
    wire         ahb_sync_rst_n;

    wire         frm_word_q;
    wire         frm_mfs_q;
    wire         frm_oh_q;
    wire [6:0]   frm_ts_q;

    wire [16:0]  mf_length;
    wire [5:0]   lpf_kp;
    wire [5:0]   lpf_ki;
    wire         lpf_clear;
    wire         slot_wr_valid;
    wire [1:0]   slot_wr_slice;
    wire         slot_wr_page;
    wire [6:0]   slot_wr_index;
    wire [4:0]   slot_wr_data;
    wire         page_sel_valid;
    wire [1:0]   page_sel_slice;
    wire         page_sel_value;
    wire         commit_valid;
    wire [3:0]   commit_mask;
    wire         chan_wr_valid;
    wire [1:0]   chan_wr_slice;
    wire [3:0]   chan_wr_chan;
    wire         chan_wr_sdi;
    wire         flag_clear_valid;
    wire [1:0]   flag_clear_slice;
    wire [15:0]  flag_clear_mask;
    wire [63:0]  slice_ovf;
    wire [63:0]  slice_ufl;
    wire [63:0]  slice_err;
    wire [7:0]   lpf_dropped;

    wire         locked;
    wire         configured;
    wire         lock_lost;
    wire         lock_gained;
    wire         req_clash;
    wire         req_word;
    wire         req_oh;
    wire         req_latch;
    wire         req_jc_zero;
    wire         iss_valid;
    wire [3:0]   iss_index_low;
    wire         iss_first;
    wire         iss_set;
    wire         iss_round;
    wire         iss_stuff;

    wire [3:0]   sch_valid;
    wire [3:0]   sch_first;
    wire [3:0]   sch_set;
    wire [3:0]   sch_round;
    wire [3:0]   sch_stuff;
    wire [15:0]  sch_ts_chan;
    wire [39:0]  sch_own_valid;
    wire [159:0] sch_owner;
    wire [27:0]  sch_ts;
    wire [3:0]   req_owner_valid;
    wire [15:0]  req_owner;
    wire [3:0]   swap_done;
    wire [3:0]   active_page;

    wire         dmp_valid_q;
    wire [5:0]   dmp_client_q;
    wire [13:0]  dmp_cm_q;
    wire [9:0]   dmp_cnd_q;
    wire         lpf_fw_valid;
    wire [5:0]   lpf_fw_client;
    wire [31:0]  lpf_fw_word;
    wire [38:0]  fw_mid;
    wire         s0_ce;
    wire         s0_we;
    wire [6:0]   s0_addr;
    wire [63:0]  s0_wdata;
    wire [63:0]  s0_rdata;
    wire         s1_ce;
    wire         s1_we;
    wire [7:0]   s1_addr;
    wire [31:0]  s1_wdata;
    wire [31:0]  s1_rdata;

    wire [104:0] cli0_q;
    wire [65:0]  sch0_mid;
    wire [65:0]  sch0_q;
    wire [3:0]   req0_mid;
    wire [8:0]   req0_q;
    wire         rst0_q;
    wire [35:0]  cfg0_q;
    wire [47:0]  stat0_d;
    wire         pay0_valid_d;
    wire [79:0]  pay0_data_d;
    wire [80:0]  pay0_mid;
    wire         pay0_rst_mid;
    wire         pay0_rst_n;

    wire [104:0] cli1_q;
    wire [65:0]  sch1_mid;
    wire [65:0]  sch1_q;
    wire [3:0]   req1_mid;
    wire [8:0]   req1_q;
    wire         rst1_q;
    wire [35:0]  cfg1_q;
    wire [47:0]  stat1_d;
    wire         pay1_valid_d;
    wire [79:0]  pay1_data_d;
    wire [80:0]  pay1_mid;
    wire         pay1_rst_mid;
    wire         pay1_rst_n;

    wire [104:0] cli2_q;
    wire [65:0]  sch2_mid;
    wire [65:0]  sch2_q;
    wire [3:0]   req2_mid;
    wire [8:0]   req2_q;
    wire         rst2_q;
    wire [35:0]  cfg2_q;
    wire [47:0]  stat2_d;
    wire         pay2_valid_d;
    wire [79:0]  pay2_data_d;
    wire [80:0]  pay2_mid;
    wire         pay2_rst_mid;
    wire         pay2_rst_n;

    wire [104:0] cli3_q;
    wire [65:0]  sch3_mid;
    wire [65:0]  sch3_q;
    wire [3:0]   req3_mid;
    wire [8:0]   req3_q;
    wire         rst3_q;
    wire [35:0]  cfg3_q;
    wire [47:0]  stat3_d;
    wire         pay3_valid_d;
    wire [79:0]  pay3_data_d;
    wire [80:0]  pay3_mid;
    wire         pay3_rst_mid;
    wire         pay3_rst_n;

    // resets
    ttt_reset_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_sync_rst_n)
    );

    ttt_reset_sync u_ahb_rst_sync (
        .clk       (ahb_clk),
        .rst_in_n  (ahb_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (ahb_sync_rst_n)
    );

    // Each unit of the strip takes the core reset from a register of its own, one cycle after
    // the synchronizer as the slices do, so that no single register drives every reset.
    ttt_pipe #(.WIDTH(1), .RESET(0)) u_frm_rst_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_sync_rst_n),
        .q     (frm_rst_n)
    );

    ttt_pipe #(.WIDTH(1), .RESET(0)) u_tgen_rst_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_sync_rst_n),
        .q     (tgen_rst_n)
    );

    ttt_pipe #(.WIDTH(1), .RESET(0)) u_slotmap_rst_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_sync_rst_n),
        .q     (slotmap_rst_n)
    );

    ttt_pipe #(.WIDTH(1), .RESET(0)) u_regs_rst_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_sync_rst_n),
        .q     (regs_rst_n)
    );

    ttt_pipe #(.WIDTH(1), .RESET(0)) u_dmp_rst_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_sync_rst_n),
        .q     (dmp_rst_n)
    );

    ttt_pipe #(.WIDTH(1), .RESET(0)) u_lpf_rst_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_sync_rst_n),
        .q     (lpf_rst_n)
    );

    ttt_pipe #(.WIDTH(1), .RESET(0)) u_fw_rst_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_sync_rst_n),
        .q     (fw_rst_n)
    );

    // framer port
    ttt_pipe #(.WIDTH(10), .RESET(1)) u_frm_port (
        .clk   (core_clk),
        .rst_n (frm_rst_n),
        .d     ({frm_word, frm_mfs, frm_oh, frm_ts}),
        .q     ({frm_word_q, frm_mfs_q, frm_oh_q, frm_ts_q})
    );

    // timing generator and slot maps
    ttt_tgen u_tgen (
        .clk           (core_clk),
        .rst_n         (tgen_rst_n),
        .mf_length     (mf_length),
        .configured    (configured),
        .frm_word      (frm_word_q),
        .frm_mfs       (frm_mfs_q),
        .frm_oh        (frm_oh_q),
        .req_word      (req_word),
        .req_oh        (req_oh),
        .req_latch     (req_latch),
        .req_jc_zero   (req_jc_zero),
        .locked        (locked),
        .lock_lost     (lock_lost),
        .lock_gained   (lock_gained),
        .req_clash     (req_clash),
        .iss_valid     (iss_valid),
        .iss_index_low (iss_index_low),
        .iss_first     (iss_first),
        .iss_set       (iss_set),
        .iss_round     (iss_round),
        .iss_stuff     (iss_stuff)
    );

    ttt_slotmap u_slotmap (
        .clk             (core_clk),
        .rst_n           (slotmap_rst_n),
        .scan_en         (scan_en),
        .slot_wr_valid   (slot_wr_valid),
        .slot_wr_slice   (slot_wr_slice),
        .slot_wr_page    (slot_wr_page),
        .slot_wr_index   (slot_wr_index),
        .slot_wr_data    (slot_wr_data),
        .page_sel_valid  (page_sel_valid),
        .page_sel_slice  (page_sel_slice),
        .page_sel_value  (page_sel_value),
        .commit_valid    (commit_valid),
        .commit_mask     (commit_mask),
        .iss_valid       (iss_valid),
        .iss_index_low   (iss_index_low),
        .iss_first       (iss_first),
        .iss_set         (iss_set),
        .iss_round       (iss_round),
        .iss_stuff       (iss_stuff),
        .req_latch       (req_latch),
        .frm_ts          (frm_ts_q),
        .sch_valid       (sch_valid),
        .sch_first       (sch_first),
        .sch_set         (sch_set),
        .sch_round       (sch_round),
        .sch_stuff       (sch_stuff),
        .sch_ts_chan     (sch_ts_chan),
        .sch_own_valid   (sch_own_valid),
        .sch_owner       (sch_owner),
        .sch_ts          (sch_ts),
        .req_owner_valid (req_owner_valid),
        .req_owner       (req_owner),
        .swap_done       (swap_done),
        .active_page     (active_page)
    );

    // register file
    ttt_regs u_regs (
        .ahb_clk          (ahb_clk),
        .ahb_rst_n        (ahb_sync_rst_n),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_irq          (ahb_irq),
        .core_clk         (core_clk),
        .core_rst_n       (regs_rst_n),
        .mf_length        (mf_length),
        .lpf_kp           (lpf_kp),
        .lpf_ki           (lpf_ki),
        .lpf_clear        (lpf_clear),
        .slot_wr_valid    (slot_wr_valid),
        .slot_wr_slice    (slot_wr_slice),
        .slot_wr_page     (slot_wr_page),
        .slot_wr_index    (slot_wr_index),
        .slot_wr_data     (slot_wr_data),
        .page_sel_valid   (page_sel_valid),
        .page_sel_slice   (page_sel_slice),
        .page_sel_value   (page_sel_value),
        .commit_valid     (commit_valid),
        .commit_mask      (commit_mask),
        .chan_wr_valid    (chan_wr_valid),
        .chan_wr_slice    (chan_wr_slice),
        .chan_wr_chan     (chan_wr_chan),
        .chan_wr_sdi      (chan_wr_sdi),
        .flag_clear_valid (flag_clear_valid),
        .flag_clear_slice (flag_clear_slice),
        .flag_clear_mask  (flag_clear_mask),
        .slice_ovf        (slice_ovf),
        .slice_ufl        (slice_ufl),
        .slice_err        (slice_err),
        .lpf_dropped      (lpf_dropped),
        .locked           (locked),
        .lock_lost        (lock_lost),
        .lock_gained      (lock_gained),
        .req_clash        (req_clash),
        .swap_done        (swap_done),
        .active_page      (active_page),
        .configured       (configured)
    );

    // slice configuration
    wire [3:0]  chan_wr_hit = {4{chan_wr_valid}} & (4'd1 << chan_wr_slice);
    wire [3:0]  flag_clear_hit = {4{flag_clear_valid}} & (4'd1 << flag_clear_slice);
    wire [3:0]  cfg_valid = chan_wr_hit | flag_clear_hit;
    wire [4:0]  cfg_addr = chan_wr_valid ? {1'b0, chan_wr_chan} : 5'd16;
    wire [15:0] cfg_data = chan_wr_valid ? {15'd0, chan_wr_sdi} : flag_clear_mask;
    wire [13:0] cfg_rounds = mf_length[16:3];

    always @(posedge core_clk) begin
        if (core_sync_rst_n)
            assert (!(chan_wr_valid && flag_clear_valid));
    end

    // loop filter and its state
    ttt_pipe #(.WIDTH(31), .RESET(1)) u_dmp_port (
        .clk   (core_clk),
        .rst_n (dmp_rst_n),
        .d     ({dmp_valid, dmp_client, dmp_cm, dmp_cnd}),
        .q     ({dmp_valid_q, dmp_client_q, dmp_cm_q, dmp_cnd_q})
    );

    ttt_lpf u_lpf (
        .core_clk      (core_clk),
        .rst_n         (lpf_rst_n),
        .scan_en       (scan_en),
        .dmp_valid     (dmp_valid_q),
        .dmp_client    (dmp_client_q),
        .dmp_cm        (dmp_cm_q),
        .dmp_cnd       (dmp_cnd_q),
        .kp            (lpf_kp),
        .ki            (lpf_ki),
        .clear_dropped (lpf_clear),
        .dropped       (lpf_dropped),
        .s0_ce         (s0_ce),
        .s0_we         (s0_we),
        .s0_addr       (s0_addr),
        .s0_wdata      (s0_wdata),
        .s0_rdata      (s0_rdata),
        .s1_ce         (s1_ce),
        .s1_we         (s1_we),
        .s1_addr       (s1_addr),
        .s1_wdata      (s1_wdata),
        .s1_rdata      (s1_rdata),
        .fw_valid      (lpf_fw_valid),
        .fw_client     (lpf_fw_client),
        .fw_word       (lpf_fw_word)
    );

    ttt_ram_1p_128x64 u_lpf_state0 (
        .clk   (core_clk),
        .ce    (s0_ce),
        .we    (s0_we),
        .addr  (s0_addr),
        .wdata (s0_wdata),
        .rdata (s0_rdata)
    );

    ttt_ram_1p_256x32 u_lpf_state1 (
        .clk   (core_clk),
        .ce    (s1_ce),
        .we    (s1_we),
        .addr  (s1_addr),
        .wdata (s1_wdata),
        .rdata (s1_rdata)
    );

    ttt_pipe #(.WIDTH(39), .RESET(0)) u_fw_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({lpf_fw_valid, lpf_fw_client, lpf_fw_word}),
        .q     (fw_mid)
    );

    ttt_pipe #(.WIDTH(39), .RESET(1)) u_fw_port (
        .clk   (core_clk),
        .rst_n (fw_rst_n),
        .d     (fw_mid),
        .q     ({fw_valid, fw_client, fw_word})
    );

    assign scan_out[5:0] = 6'd0;

    // slice 0
    ttt_pipe #(.WIDTH(105), .RESET(0)) u_cli0_port (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({cli0_valid, cli0_chan, cli0_data}),
        .q     (cli0_q)
    );

    ttt_pipe #(.WIDTH(66), .RESET(0)) u_sch0_pipe0 (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({sch_valid[0], sch_first[0], sch_set[0], sch_round[0], sch_stuff[0],
                 sch_own_valid[9:0], sch_owner[39:0], sch_ts_chan[3:0], sch_ts[6:0]}),
        .q     (sch0_mid)
    );

    ttt_pipe #(.WIDTH(66), .RESET(0)) u_sch0_pipe1 (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (sch0_mid),
        .q     (sch0_q)
    );

    ttt_pipe #(.WIDTH(4), .RESET(0)) u_req0_pipe0 (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({req_word, req_oh, req_latch, req_jc_zero}),
        .q     (req0_mid)
    );

    // the JC owner joins in the second stage, after its lookup cycle in the slot table
    ttt_pipe #(.WIDTH(9), .RESET(0)) u_req0_pipe1 (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({req0_mid, req_owner_valid[0], req_owner[3:0]}),
        .q     (req0_q)
    );

    ttt_pipe #(.WIDTH(1), .RESET(0)) u_rst0_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_sync_rst_n),
        .q     (rst0_q)
    );

    ttt_pipe #(.WIDTH(36), .RESET(0)) u_cfg0_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({cfg_rounds, cfg_valid[0], cfg_addr, cfg_data}),
        .q     (cfg0_q)
    );

    // The slices of the lower shape (u_slice0, u_slice2) and of the upper shape (u_slice1,
    // u_slice3) are two masters of the same RTL, because a layout holds one outline per cell name.
    ttt_slice_lower u_slice0 (
        .core_clk        (core_clk),
        .core_rst_n      (rst0_q),
        .scan_en         (scan_en),
        .scan_in         (scan_in[13:6]),
        .scan_out        (scan_out[13:6]),
        .cli_valid       (cli0_q[104]),
        .cli_chan        (cli0_q[103:100]),
        .cli_data        (cli0_q[99:0]),
        .pay_valid       (pay0_valid_d),
        .pay_data        (pay0_data_d),
        .sch_valid       (sch0_q[65]),
        .sch_first       (sch0_q[64]),
        .sch_set         (sch0_q[63]),
        .sch_round       (sch0_q[62]),
        .sch_stuff       (sch0_q[61]),
        .sch_own_valid   (sch0_q[60:51]),
        .sch_owner       (sch0_q[50:11]),
        .sch_ts_chan     (sch0_q[10:7]),
        .sch_ts          (sch0_q[6:0]),
        .req_word        (req0_q[8]),
        .req_oh          (req0_q[7]),
        .req_latch       (req0_q[6]),
        .req_jc_zero     (req0_q[5]),
        .req_owner_valid (req0_q[4]),
        .req_owner       (req0_q[3:0]),
        .cfg_rounds      (cfg0_q[35:22]),
        .cfg_valid       (cfg0_q[21]),
        .cfg_addr        (cfg0_q[20:16]),
        .cfg_data        (cfg0_q[15:0]),
        .stat_ovf        (stat0_d[47:32]),
        .stat_ufl        (stat0_d[31:16]),
        .stat_err        (stat0_d[15:0])
    );

    ttt_pipe #(.WIDTH(48), .RESET(0)) u_stat0_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (stat0_d),
        .q     ({slice_ovf[15:0], slice_ufl[15:0], slice_err[15:0]})
    );

    ttt_pipe #(.WIDTH(81), .RESET(0)) u_pay0_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({pay0_valid_d, pay0_data_d}),
        .q     (pay0_mid)
    );

    // the synchronous reset of the payload port comes from a pipe of its own at the east edge
    ttt_pipe #(.WIDTH(1), .RESET(0)) u_pay0_rst_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_sync_rst_n),
        .q     (pay0_rst_mid)
    );

    ttt_pipe #(.WIDTH(1), .RESET(0)) u_pay0_rst_port (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (pay0_rst_mid),
        .q     (pay0_rst_n)
    );

    ttt_pipe #(.WIDTH(81), .RESET(1)) u_pay0_port (
        .clk   (core_clk),
        .rst_n (pay0_rst_n),
        .d     (pay0_mid),
        .q     ({pay0_valid, pay0_data})
    );

    // slice 1
    ttt_pipe #(.WIDTH(105), .RESET(0)) u_cli1_port (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({cli1_valid, cli1_chan, cli1_data}),
        .q     (cli1_q)
    );

    ttt_pipe #(.WIDTH(66), .RESET(0)) u_sch1_pipe0 (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({sch_valid[1], sch_first[1], sch_set[1], sch_round[1], sch_stuff[1],
                 sch_own_valid[19:10], sch_owner[79:40], sch_ts_chan[7:4], sch_ts[13:7]}),
        .q     (sch1_mid)
    );

    ttt_pipe #(.WIDTH(66), .RESET(0)) u_sch1_pipe1 (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (sch1_mid),
        .q     (sch1_q)
    );

    ttt_pipe #(.WIDTH(4), .RESET(0)) u_req1_pipe0 (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({req_word, req_oh, req_latch, req_jc_zero}),
        .q     (req1_mid)
    );

    ttt_pipe #(.WIDTH(9), .RESET(0)) u_req1_pipe1 (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({req1_mid, req_owner_valid[1], req_owner[7:4]}),
        .q     (req1_q)
    );

    ttt_pipe #(.WIDTH(1), .RESET(0)) u_rst1_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_sync_rst_n),
        .q     (rst1_q)
    );

    ttt_pipe #(.WIDTH(36), .RESET(0)) u_cfg1_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({cfg_rounds, cfg_valid[1], cfg_addr, cfg_data}),
        .q     (cfg1_q)
    );

    ttt_slice_upper u_slice1 (
        .core_clk        (core_clk),
        .core_rst_n      (rst1_q),
        .scan_en         (scan_en),
        .scan_in         (scan_in[21:14]),
        .scan_out        (scan_out[21:14]),
        .cli_valid       (cli1_q[104]),
        .cli_chan        (cli1_q[103:100]),
        .cli_data        (cli1_q[99:0]),
        .pay_valid       (pay1_valid_d),
        .pay_data        (pay1_data_d),
        .sch_valid       (sch1_q[65]),
        .sch_first       (sch1_q[64]),
        .sch_set         (sch1_q[63]),
        .sch_round       (sch1_q[62]),
        .sch_stuff       (sch1_q[61]),
        .sch_own_valid   (sch1_q[60:51]),
        .sch_owner       (sch1_q[50:11]),
        .sch_ts_chan     (sch1_q[10:7]),
        .sch_ts          (sch1_q[6:0]),
        .req_word        (req1_q[8]),
        .req_oh          (req1_q[7]),
        .req_latch       (req1_q[6]),
        .req_jc_zero     (req1_q[5]),
        .req_owner_valid (req1_q[4]),
        .req_owner       (req1_q[3:0]),
        .cfg_rounds      (cfg1_q[35:22]),
        .cfg_valid       (cfg1_q[21]),
        .cfg_addr        (cfg1_q[20:16]),
        .cfg_data        (cfg1_q[15:0]),
        .stat_ovf        (stat1_d[47:32]),
        .stat_ufl        (stat1_d[31:16]),
        .stat_err        (stat1_d[15:0])
    );

    ttt_pipe #(.WIDTH(48), .RESET(0)) u_stat1_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (stat1_d),
        .q     ({slice_ovf[31:16], slice_ufl[31:16], slice_err[31:16]})
    );

    ttt_pipe #(.WIDTH(81), .RESET(0)) u_pay1_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({pay1_valid_d, pay1_data_d}),
        .q     (pay1_mid)
    );

    // the synchronous reset of the payload port comes from a pipe of its own at the east edge
    ttt_pipe #(.WIDTH(1), .RESET(0)) u_pay1_rst_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_sync_rst_n),
        .q     (pay1_rst_mid)
    );

    ttt_pipe #(.WIDTH(1), .RESET(0)) u_pay1_rst_port (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (pay1_rst_mid),
        .q     (pay1_rst_n)
    );

    ttt_pipe #(.WIDTH(81), .RESET(1)) u_pay1_port (
        .clk   (core_clk),
        .rst_n (pay1_rst_n),
        .d     (pay1_mid),
        .q     ({pay1_valid, pay1_data})
    );

    // slice 2
    ttt_pipe #(.WIDTH(105), .RESET(0)) u_cli2_port (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({cli2_valid, cli2_chan, cli2_data}),
        .q     (cli2_q)
    );

    ttt_pipe #(.WIDTH(66), .RESET(0)) u_sch2_pipe0 (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({sch_valid[2], sch_first[2], sch_set[2], sch_round[2], sch_stuff[2],
                 sch_own_valid[29:20], sch_owner[119:80], sch_ts_chan[11:8], sch_ts[20:14]}),
        .q     (sch2_mid)
    );

    ttt_pipe #(.WIDTH(66), .RESET(0)) u_sch2_pipe1 (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (sch2_mid),
        .q     (sch2_q)
    );

    ttt_pipe #(.WIDTH(4), .RESET(0)) u_req2_pipe0 (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({req_word, req_oh, req_latch, req_jc_zero}),
        .q     (req2_mid)
    );

    ttt_pipe #(.WIDTH(9), .RESET(0)) u_req2_pipe1 (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({req2_mid, req_owner_valid[2], req_owner[11:8]}),
        .q     (req2_q)
    );

    ttt_pipe #(.WIDTH(1), .RESET(0)) u_rst2_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_sync_rst_n),
        .q     (rst2_q)
    );

    ttt_pipe #(.WIDTH(36), .RESET(0)) u_cfg2_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({cfg_rounds, cfg_valid[2], cfg_addr, cfg_data}),
        .q     (cfg2_q)
    );

    ttt_slice_lower u_slice2 (
        .core_clk        (core_clk),
        .core_rst_n      (rst2_q),
        .scan_en         (scan_en),
        .scan_in         (scan_in[29:22]),
        .scan_out        (scan_out[29:22]),
        .cli_valid       (cli2_q[104]),
        .cli_chan        (cli2_q[103:100]),
        .cli_data        (cli2_q[99:0]),
        .pay_valid       (pay2_valid_d),
        .pay_data        (pay2_data_d),
        .sch_valid       (sch2_q[65]),
        .sch_first       (sch2_q[64]),
        .sch_set         (sch2_q[63]),
        .sch_round       (sch2_q[62]),
        .sch_stuff       (sch2_q[61]),
        .sch_own_valid   (sch2_q[60:51]),
        .sch_owner       (sch2_q[50:11]),
        .sch_ts_chan     (sch2_q[10:7]),
        .sch_ts          (sch2_q[6:0]),
        .req_word        (req2_q[8]),
        .req_oh          (req2_q[7]),
        .req_latch       (req2_q[6]),
        .req_jc_zero     (req2_q[5]),
        .req_owner_valid (req2_q[4]),
        .req_owner       (req2_q[3:0]),
        .cfg_rounds      (cfg2_q[35:22]),
        .cfg_valid       (cfg2_q[21]),
        .cfg_addr        (cfg2_q[20:16]),
        .cfg_data        (cfg2_q[15:0]),
        .stat_ovf        (stat2_d[47:32]),
        .stat_ufl        (stat2_d[31:16]),
        .stat_err        (stat2_d[15:0])
    );

    ttt_pipe #(.WIDTH(48), .RESET(0)) u_stat2_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (stat2_d),
        .q     ({slice_ovf[47:32], slice_ufl[47:32], slice_err[47:32]})
    );

    ttt_pipe #(.WIDTH(81), .RESET(0)) u_pay2_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({pay2_valid_d, pay2_data_d}),
        .q     (pay2_mid)
    );

    // the synchronous reset of the payload port comes from a pipe of its own at the east edge
    ttt_pipe #(.WIDTH(1), .RESET(0)) u_pay2_rst_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_sync_rst_n),
        .q     (pay2_rst_mid)
    );

    ttt_pipe #(.WIDTH(1), .RESET(0)) u_pay2_rst_port (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (pay2_rst_mid),
        .q     (pay2_rst_n)
    );

    ttt_pipe #(.WIDTH(81), .RESET(1)) u_pay2_port (
        .clk   (core_clk),
        .rst_n (pay2_rst_n),
        .d     (pay2_mid),
        .q     ({pay2_valid, pay2_data})
    );

    // slice 3
    ttt_pipe #(.WIDTH(105), .RESET(0)) u_cli3_port (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({cli3_valid, cli3_chan, cli3_data}),
        .q     (cli3_q)
    );

    ttt_pipe #(.WIDTH(66), .RESET(0)) u_sch3_pipe0 (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({sch_valid[3], sch_first[3], sch_set[3], sch_round[3], sch_stuff[3],
                 sch_own_valid[39:30], sch_owner[159:120], sch_ts_chan[15:12], sch_ts[27:21]}),
        .q     (sch3_mid)
    );

    ttt_pipe #(.WIDTH(66), .RESET(0)) u_sch3_pipe1 (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (sch3_mid),
        .q     (sch3_q)
    );

    ttt_pipe #(.WIDTH(4), .RESET(0)) u_req3_pipe0 (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({req_word, req_oh, req_latch, req_jc_zero}),
        .q     (req3_mid)
    );

    ttt_pipe #(.WIDTH(9), .RESET(0)) u_req3_pipe1 (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({req3_mid, req_owner_valid[3], req_owner[15:12]}),
        .q     (req3_q)
    );

    ttt_pipe #(.WIDTH(1), .RESET(0)) u_rst3_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_sync_rst_n),
        .q     (rst3_q)
    );

    ttt_pipe #(.WIDTH(36), .RESET(0)) u_cfg3_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({cfg_rounds, cfg_valid[3], cfg_addr, cfg_data}),
        .q     (cfg3_q)
    );

    ttt_slice_upper u_slice3 (
        .core_clk        (core_clk),
        .core_rst_n      (rst3_q),
        .scan_en         (scan_en),
        .scan_in         (scan_in[37:30]),
        .scan_out        (scan_out[37:30]),
        .cli_valid       (cli3_q[104]),
        .cli_chan        (cli3_q[103:100]),
        .cli_data        (cli3_q[99:0]),
        .pay_valid       (pay3_valid_d),
        .pay_data        (pay3_data_d),
        .sch_valid       (sch3_q[65]),
        .sch_first       (sch3_q[64]),
        .sch_set         (sch3_q[63]),
        .sch_round       (sch3_q[62]),
        .sch_stuff       (sch3_q[61]),
        .sch_own_valid   (sch3_q[60:51]),
        .sch_owner       (sch3_q[50:11]),
        .sch_ts_chan     (sch3_q[10:7]),
        .sch_ts          (sch3_q[6:0]),
        .req_word        (req3_q[8]),
        .req_oh          (req3_q[7]),
        .req_latch       (req3_q[6]),
        .req_jc_zero     (req3_q[5]),
        .req_owner_valid (req3_q[4]),
        .req_owner       (req3_q[3:0]),
        .cfg_rounds      (cfg3_q[35:22]),
        .cfg_valid       (cfg3_q[21]),
        .cfg_addr        (cfg3_q[20:16]),
        .cfg_data        (cfg3_q[15:0]),
        .stat_ovf        (stat3_d[47:32]),
        .stat_ufl        (stat3_d[31:16]),
        .stat_err        (stat3_d[15:0])
    );

    ttt_pipe #(.WIDTH(48), .RESET(0)) u_stat3_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (stat3_d),
        .q     ({slice_ovf[63:48], slice_ufl[63:48], slice_err[63:48]})
    );

    ttt_pipe #(.WIDTH(81), .RESET(0)) u_pay3_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     ({pay3_valid_d, pay3_data_d}),
        .q     (pay3_mid)
    );

    // the synchronous reset of the payload port comes from a pipe of its own at the east edge
    ttt_pipe #(.WIDTH(1), .RESET(0)) u_pay3_rst_pipe (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_sync_rst_n),
        .q     (pay3_rst_mid)
    );

    ttt_pipe #(.WIDTH(1), .RESET(0)) u_pay3_rst_port (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (pay3_rst_mid),
        .q     (pay3_rst_n)
    );

    ttt_pipe #(.WIDTH(81), .RESET(1)) u_pay3_port (
        .clk   (core_clk),
        .rst_n (pay3_rst_n),
        .d     (pay3_mid),
        .q     ({pay3_valid, pay3_data})
    );

endmodule
