module ttt_slice_front #(
    parameter CHANNELS = 16
) (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cli_valid,
    input  wire [3:0]   cli_chan,
    input  wire [99:0]  cli_data,
    input  wire         fmt_valid,
    input  wire [3:0]   fmt_chan,
    input  wire         fmt_sdi,
    output wire         xb0_we,
    output wire [6:0]   xb0_waddr,
    output wire [63:0]  xb0_wdata,
    output wire         xb0_re,
    output wire [6:0]   xb0_raddr,
    input  wire [63:0]  xb0_rdata,
    output wire         xb1_we,
    output wire [6:0]   xb1_waddr,
    output wire [63:0]  xb1_wdata,
    output wire         xb1_re,
    output wire [6:0]   xb1_raddr,
    input  wire [63:0]  xb1_rdata,
    output wire         pk_valid,
    output wire [3:0]   pk_chan,
    output wire [127:0] pk_word,
    output wire         err_valid,
    output wire [3:0]   err_chan
);

    // client words
    wire        word_valid;
    wire [3:0]  word_chan;
    wire [99:0] word_data;
    wire        word_sdi;
    wire        word_restart;

    ttt_cli_rx #(
        .CHANNELS (CHANNELS)
    ) u_cli_rx (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .cli_valid    (cli_valid),
        .cli_chan     (cli_chan),
        .cli_data     (cli_data),
        .fmt_valid    (fmt_valid),
        .fmt_chan     (fmt_chan),
        .fmt_sdi      (fmt_sdi),
        .word_valid   (word_valid),
        .word_chan    (word_chan),
        .word_data    (word_data),
        .word_sdi     (word_sdi),
        .word_restart (word_restart)
    );

    // decode
    wire        mid_valid;
    wire [3:0]  mid_chan;
    wire        mid_sdi;
    wire        mid_restart;
    wire        char_valid;
    wire [3:0]  char_chan;
    wire        char_sdi;
    wire        char_restart;
    wire [99:0] char_data;

    ttt_dec8b10b #(
        .CHANNELS (CHANNELS)
    ) u_dec8b10b (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .in_valid    (word_valid),
        .in_chan     (word_chan),
        .in_data     (word_data),
        .in_sdi      (word_sdi),
        .in_restart  (word_restart),
        .mid_valid   (mid_valid),
        .mid_chan    (mid_chan),
        .mid_sdi     (mid_sdi),
        .mid_restart (mid_restart),
        .out_valid   (char_valid),
        .out_chan    (char_chan),
        .out_sdi     (char_sdi),
        .out_restart (char_restart),
        .out_data    (char_data),
        .err_valid   (err_valid),
        .err_chan    (err_chan)
    );

    // transcode
    wire [3:0] look_chan;
    wire       look_half;
    wire [7:0] look_mask;
    wire       look_sdi;
    wire       look_fresh;
    wire       done_valid;
    wire [3:0] done_chan;
    wire       done_half;

    ttt_xcode #(
        .CHANNELS (CHANNELS)
    ) u_xcode (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .early_valid   (mid_valid),
        .early_chan    (mid_chan),
        .early_sdi     (mid_sdi),
        .early_restart (mid_restart),
        .word_valid    (char_valid),
        .word_chan     (char_chan),
        .word_sdi      (char_sdi),
        .word_restart  (char_restart),
        .word_data     (char_data),
        .look_chan     (look_chan),
        .look_half     (look_half),
        .look_mask     (look_mask),
        .look_sdi      (look_sdi),
        .look_fresh    (look_fresh),
        .xb0_we        (xb0_we),
        .xb0_waddr     (xb0_waddr),
        .xb0_wdata     (xb0_wdata),
        .xb1_we        (xb1_we),
        .xb1_waddr     (xb1_waddr),
        .xb1_wdata     (xb1_wdata),
        .done_valid    (done_valid),
        .done_chan     (done_chan),
        .done_half     (done_half)
    );

    // pack
    ttt_pack #(
        .CHANNELS (CHANNELS)
    ) u_pack (
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .cli_valid  (cli_valid),
        .cli_chan   (cli_chan),
        .word_valid (word_valid),
        .word_chan  (word_chan),
        .mid_valid  (mid_valid),
        .mid_chan   (mid_chan),
        .char_valid (char_valid),
        .char_chan  (char_chan),
        .done_valid (done_valid),
        .done_chan  (done_chan),
        .done_half  (done_half),
        .look_chan  (look_chan),
        .look_half  (look_half),
        .look_mask  (look_mask),
        .look_sdi   (look_sdi),
        .look_fresh (look_fresh),
        .xb0_re     (xb0_re),
        .xb0_raddr  (xb0_raddr),
        .xb0_rdata  (xb0_rdata),
        .xb1_re     (xb1_re),
        .xb1_raddr  (xb1_raddr),
        .xb1_rdata  (xb1_rdata),
        .xb0_we     (xb0_we),
        .xb0_waddr  (xb0_waddr),
        .xb1_we     (xb1_we),
        .xb1_waddr  (xb1_waddr),
        .pk_valid   (pk_valid),
        .pk_chan    (pk_chan),
        .pk_word    (pk_word)
    );

endmodule
