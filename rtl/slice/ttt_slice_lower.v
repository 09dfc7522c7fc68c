// generated from ttt_slice.v by make slice-masters
module ttt_slice_lower #(
    parameter CHANNELS = 12
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    // the layout flow stitches the chains to scan_in
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]   scan_out,

    input  wire         cli_valid,
    input  wire [3:0]   cli_chan,
    input  wire [99:0]  cli_data,

    output wire         pay_valid,
    output wire [79:0]  pay_data,

    input  wire         sch_valid,
    input  wire         sch_first,
    input  wire         sch_set,
    input  wire         sch_round,
    input  wire         sch_stuff,
    input  wire [9:0]   sch_own_valid,
    input  wire [39:0]  sch_owner,
    input  wire [3:0]   sch_ts_chan,
    input  wire [6:0]   sch_ts,

    input  wire         req_word,
    input  wire         req_oh,
    input  wire         req_latch,
    input  wire         req_jc_zero,
    input  wire         req_owner_valid,
    input  wire [3:0]   req_owner,

    input  wire [13:0]  cfg_rounds,
    input  wire         cfg_valid,
    input  wire [4:0]   cfg_addr,
    input  wire [15:0]  cfg_data,

    output wire [15:0]  stat_ovf,
    output wire [15:0]  stat_ufl,
    output wire [15:0]  stat_err
);

    // reset, registered once more before it fans out
    reg rst_n;

    always @(posedge core_clk) begin
        rst_n <= core_rst_n;
    end

    // the chains are stitched after placement
    assign scan_out = 8'd0;

    // configuration and flags
    wire                fmt_valid;
    wire [3:0]          fmt_chan;
    wire                fmt_sdi;
    wire [CHANNELS-1:0] overflow;
    wire [CHANNELS-1:0] underflow;
    wire                err_valid;
    wire [3:0]          err_chan;

    ttt_slice_control #(
        .CHANNELS (CHANNELS)
    ) u_control (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .cfg_valid   (cfg_valid),
        .cfg_addr    (cfg_addr),
        .cfg_data    (cfg_data),
        .fmt_valid   (fmt_valid),
        .fmt_chan    (fmt_chan),
        .fmt_sdi     (fmt_sdi),
        .overflow    (overflow),
        .underflow   (underflow),
        .error_valid (err_valid),
        .error_chan  (err_chan),
        .stat_ovf    (stat_ovf),
        .stat_ufl    (stat_ufl),
        .stat_err    (stat_err)
    );

    // decode, transcode and pack
    wire         xb0_we;
    wire [6:0]   xb0_waddr;
    wire [63:0]  xb0_wdata;
    wire         xb0_re;
    wire [6:0]   xb0_raddr;
    wire [63:0]  xb0_rdata;
    wire         xb1_we;
    wire [6:0]   xb1_waddr;
    wire [63:0]  xb1_wdata;
    wire         xb1_re;
    wire [6:0]   xb1_raddr;
    wire [63:0]  xb1_rdata;
    wire         pk_valid;
    wire [3:0]   pk_chan;
    wire [127:0] pk_word;

    ttt_slice_front #(
        .CHANNELS (CHANNELS)
    ) u_front (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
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

    // elastic buffers
    wire                   ram0_ce;
    wire                   ram0_we;
    wire [7:0]             ram0_addr;
    wire [127:0]           ram0_wdata;
    wire [127:0]           ram0_rdata;
    wire                   ram1_ce;
    wire                   ram1_we;
    wire [7:0]             ram1_addr;
    wire [127:0]           ram1_wdata;
    wire [127:0]           ram1_rdata;
    wire [CHANNELS-1:0]    trim_ready;
    wire [CHANNELS*6-1:0]  consume_word;
    wire [CHANNELS*21-1:0] next_set;
    wire [CHANNELS-1:0]    offer;
    wire [CHANNELS-1:0]    accept;
    wire                   trim_valid;
    wire [3:0]             trim_chan;
    wire [5:0]             trim_word;
    wire [CHANNELS*6-1:0]  landed_word;
    wire                   land_valid;
    wire [3:0]             land_chan;
    wire [1:0]             land_slot;
    wire [127:0]           land_data;

    ttt_ebuf #(
        .CHANNELS (CHANNELS)
    ) u_elastic (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .pk_valid      (pk_valid),
        .pk_chan       (pk_chan),
        .pk_word       (pk_word),
        .trim_ready    (trim_ready),
        .consume_word  (consume_word),
        .sch_valid     (sch_valid),
        .sch_first     (sch_first),
        .sch_set       (sch_set),
        .sch_stuff     (sch_stuff),
        .sch_ts_chan   (sch_ts_chan),
        .sch_ts        (sch_ts),
        .next_set      (next_set),
        .offer         (offer),
        .accept        (accept),
        .overflow      (overflow),
        .trim_valid    (trim_valid),
        .trim_chan     (trim_chan),
        .trim_word     (trim_word),
        .landed_word   (landed_word),
        .land_valid    (land_valid),
        .land_chan     (land_chan),
        .land_slot     (land_slot),
        .land_data     (land_data),
        .ram0_ce       (ram0_ce),
        .ram0_we       (ram0_we),
        .ram0_addr     (ram0_addr),
        .ram0_wdata    (ram0_wdata),
        .ram0_rdata    (ram0_rdata),
        .ram1_ce       (ram1_ce),
        .ram1_we       (ram1_we),
        .ram1_addr     (ram1_addr),
        .ram1_wdata    (ram1_wdata),
        .ram1_rdata    (ram1_rdata)
    );

    ttt_ram_1p_256x128 u_ebuf0 (
        .clk   (core_clk),
        .ce    (ram0_ce),
        .we    (ram0_we),
        .addr  (ram0_addr),
        .wdata (ram0_wdata),
        .rdata (ram0_rdata)
    );

    ttt_ram_1p_256x128 u_ebuf1 (
        .clk   (core_clk),
        .ce    (ram1_ce),
        .we    (ram1_we),
        .addr  (ram1_addr),
        .wdata (ram1_wdata),
        .rdata (ram1_rdata)
    );

    // gmp
    wire                   map_valid;
    wire [9:0]             map_data_lanes;
    wire [9:0]             map_take_lanes;
    wire [39:0]            map_owner;
    wire [39:0]            map_offset;
    wire [CHANNELS*10-1:0] map_position;

    ttt_gmp #(
        .CHANNELS (CHANNELS)
    ) u_gmp (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .sch_valid      (sch_valid),
        .sch_first      (sch_first),
        .sch_set        (sch_set),
        .sch_round      (sch_round),
        .sch_stuff      (sch_stuff),
        .sch_own_valid  (sch_own_valid),
        .sch_owner      (sch_owner),
        .sch_ts_chan    (sch_ts_chan),
        .sch_ts         (sch_ts),
        .cfg_rounds     (cfg_rounds),
        .offer          (offer),
        .accept         (accept),
        .trim_valid     (trim_valid),
        .trim_chan      (trim_chan),
        .trim_word      (trim_word),
        .trim_ready     (trim_ready),
        .consume_word   (consume_word),
        .map_valid      (map_valid),
        .map_data_lanes (map_data_lanes),
        .map_take_lanes (map_take_lanes),
        .map_owner      (map_owner),
        .map_offset     (map_offset),
        .map_position   (map_position),
        .next_set       (next_set)
    );

    // staging and byte crossbar
    wire        word_valid;
    wire [79:0] word_data;

    ttt_stage #(
        .CHANNELS (CHANNELS)
    ) u_stage (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .land_valid     (land_valid),
        .land_chan      (land_chan),
        .land_slot      (land_slot),
        .land_data      (land_data),
        .landed_word    (landed_word),
        .map_valid      (map_valid),
        .map_data_lanes (map_data_lanes),
        .map_take_lanes (map_take_lanes),
        .map_owner      (map_owner),
        .map_offset     (map_offset),
        .map_position   (map_position),
        .out_valid      (word_valid),
        .out_data       (word_data),
        .underflow      (underflow)
    );

    // output fifo, jc words and output register
    ttt_pay_tx #(
        .CHANNELS (CHANNELS)
    ) u_pay_tx (
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .next_set        (next_set),
        .req_word        (req_word),
        .req_oh          (req_oh),
        .req_latch       (req_latch),
        .req_jc_zero     (req_jc_zero),
        .req_owner_valid (req_owner_valid),
        .req_owner       (req_owner),
        .pay_valid       (pay_valid),
        .pay_data        (pay_data)
    );

endmodule
