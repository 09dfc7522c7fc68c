module ttt_regs (
    input  wire        ahb_clk,
    input  wire        ahb_rst_n,
    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_irq,
    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire [16:0] mf_length,
    output wire [5:0]  lpf_kp,
    output wire [5:0]  lpf_ki,
    output wire        lpf_clear,
    output wire        slot_wr_valid,
    output wire [1:0]  slot_wr_slice,
    output wire        slot_wr_page,
    output wire [6:0]  slot_wr_index,
    output wire [4:0]  slot_wr_data,
    output wire        page_sel_valid,
    output wire [1:0]  page_sel_slice,
    output wire        page_sel_value,
    output wire        commit_valid,
    output wire [3:0]  commit_mask,
    output wire        chan_wr_valid,
    output wire [1:0]  chan_wr_slice,
    output wire [3:0]  chan_wr_chan,
    output wire        chan_wr_sdi,
    output wire        flag_clear_valid,
    output wire [1:0]  flag_clear_slice,
    output wire [15:0] flag_clear_mask,
    input  wire [63:0] slice_ovf,
    input  wire [63:0] slice_ufl,
    input  wire [63:0] slice_err,
    input  wire [7:0]  lpf_dropped,
    input  wire        locked,
    input  wire        lock_lost,
    input  wire        lock_gained,
    input  wire        req_clash,
    input  wire [3:0]  swap_done,
    input  wire [3:0]  active_page,
    output wire        configured
);

    wire        reset_flag_core;
    wire        reset_flag;
    wire        reset_ack;
    wire        reset_ack_core;
    wire        cross_req;
    wire        cross_req_core;
    wire [10:0] cross_addr;
    wire [16:0] cross_data;
    wire        cross_write;
    wire        cross_ack_core;
    wire        cross_ack;
    wire [31:0] cross_rdata;
    wire [6:0]  event_toggle_core;
    wire [6:0]  event_toggle;
    wire        locked_core;
    wire        configured_core;
    wire        locked_ahb;
    wire        configured_ahb;
    wire [3:0]  active_page_ahb;

    // into ahb_clk
    ttt_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_flag_sync (
        .clk   (ahb_clk),
        .rst_n (ahb_rst_n),
        .d     (reset_flag_core),
        .q     (reset_flag)
    );

    // resets high so that a fresh AHB side waits for the core's acknowledge to be seen low
    ttt_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (ahb_clk),
        .rst_n (ahb_rst_n),
        .d     (cross_ack_core),
        .q     (cross_ack)
    );

    ttt_sync #(
        .WIDTH       (2),
        .RESET_VALUE (2'b00)
    ) u_level_sync (
        .clk   (ahb_clk),
        .rst_n (ahb_rst_n),
        .d     ({configured_core, locked_core}),
        .q     ({configured_ahb, locked_ahb})
    );

    ttt_sync #(
        .WIDTH       (4),
        .RESET_VALUE (4'd0)
    ) u_page_sync (
        .clk   (ahb_clk),
        .rst_n (ahb_rst_n),
        .d     (active_page),
        .q     (active_page_ahb)
    );

    ttt_sync #(
        .WIDTH       (7),
        .RESET_VALUE (7'd0)
    ) u_event_sync (
        .clk   (ahb_clk),
        .rst_n (ahb_rst_n),
        .d     (event_toggle_core),
        .q     (event_toggle)
    );

    // into core_clk
    ttt_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_req_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (cross_req),
        .q     (cross_req_core)
    );

    ttt_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_reset_ack_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (reset_ack),
        .q     (reset_ack_core)
    );

    ttt_regs_ahb u_ahb (
        .ahb_clk       (ahb_clk),
        .ahb_rst_n     (ahb_rst_n),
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
        .ahb_irq       (ahb_irq),
        .reset_flag    (reset_flag),
        .reset_ack     (reset_ack),
        .configured    (configured_ahb),
        .locked        (locked_ahb),
        .event_toggle  (event_toggle),
        .core_page     (active_page_ahb),
        .cross_req     (cross_req),
        .cross_addr    (cross_addr),
        .cross_data    (cross_data),
        .cross_write   (cross_write),
        .cross_ack     (cross_ack),
        .cross_rdata   (cross_rdata)
    );

    ttt_regs_core u_core (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .cross_req        (cross_req_core),
        .cross_addr       (cross_addr),
        .cross_data       (cross_data),
        .cross_write      (cross_write),
        .cross_ack        (cross_ack_core),
        .cross_rdata      (cross_rdata),
        .event_toggle     (event_toggle_core),
        .reset_flag       (reset_flag_core),
        .reset_ack        (reset_ack_core),
        .locked_level     (locked_core),
        .configured       (configured_core),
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
        .swap_done        (swap_done)
    );

    assign configured = configured_core;

endmodule
