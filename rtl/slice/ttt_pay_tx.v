module ttt_pay_tx #(
    parameter CHANNELS = 16
) (
    input  wire                   core_clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    input  wire                   word_valid,
    input  wire [79:0]            word_data,
    input  wire [CHANNELS*21-1:0] next_set,

    input  wire                   req_word,
    input  wire                   req_oh,
    input  wire                   req_latch,
    input  wire                   req_jc_zero,
    input  wire                   req_owner_valid,
    input  wire [3:0]             req_owner,

    output reg                    pay_valid,
    output reg  [79:0]            pay_data
);

    // input register
    reg       word_q;
    reg       oh_q;
    reg       latch_q;
    reg       jc_zero_q;
    reg       owner_valid_q;
    reg [3:0] owner_q;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            word_q <= 1'b0;
            oh_q <= 1'b0;
        end else begin
            word_q <= req_word;
            oh_q <= req_oh;
        end
    end

    always @(posedge core_clk) begin
        latch_q <= req_latch;
        jc_zero_q <= req_jc_zero;
        owner_valid_q <= req_owner_valid;
        owner_q <= req_owner;
    end

    // output fifo
    // a request always takes its place, so a word that arrives after its request
    // is dropped and the fifo stays in step with the requests
    reg  [6:0]     write_ptr;
    reg  [6:0]     read_ptr;
    wire [6:0]     level = write_ptr - read_ptr;
    wire           has_word = !level[6] && level != 7'd0;
    wire [80*32-1:0] entries;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            write_ptr <= 7'd0;
            read_ptr <= 7'd0;
        end else begin
            write_ptr <= write_ptr + {6'd0, word_valid};
            read_ptr <= read_ptr + {6'd0, word_q};
        end
    end

    genvar e;
    generate
        for (e = 0; e < 32; e = e + 1) begin : g_entry
            wire       entry_clk;
            reg [79:0] entry;

            ttt_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (word_valid && write_ptr[4:0] == e),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= word_data;
            end

            assign entries[e*80 +: 80] = entry;
        end
    endgenerate

`ifndef SYNTHESIS
    // The assertions start once a reset has been seen, because registers hold their
    // power-up values until the first clock edge.
    reg reset_seen;

    initial
        reset_seen = 1'b0;

    always @(posedge core_clk)
        if (!rst_n)
            reset_seen <= 1'b1;

    always @(posedge core_clk) begin
        if (rst_n && reset_seen)
            assert (!(word_valid && !level[6] && level >= 7'd32));
    end
`endif

    // announcements, copied at the request for word 512
    wire        announce_clk;
    reg  [20:0] announce [0:CHANNELS-1];

    ttt_clock_gate u_announce_gate (
        .clk         (core_clk),
        .enable      ((word_q && latch_q) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (announce_clk)
    );

    integer m;
    always @(posedge announce_clk) begin
        for (m = 0; m < CHANNELS; m = m + 1) begin
            if (!rst_n)
                announce[m] <= 21'd0;
            else
                announce[m] <= next_set[m*21 +: 21];
        end
    end

    reg [20:0] announce_owner;

    always @* begin
        announce_owner = 21'd0;
        for (m = 0; m < CHANNELS; m = m + 1) begin
            if (owner_q == m[3:0] && owner_valid_q && !jc_zero_q)
                announce_owner = announce[m];
        end
    end

    // fifo read or jc fields
    // a payload request wins over a jc request in the same cycle
    reg        answer_valid;
    reg        answer_jc;
    reg [79:0] answer_data;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            answer_valid <= 1'b0;
            answer_jc <= 1'b0;
        end else begin
            answer_valid <= word_q || oh_q;
            answer_jc <= oh_q && !word_q;
        end
    end

    always @(posedge core_clk) begin
        if (word_q)
            answer_data <= has_word ? entries[read_ptr[4:0]*80 +: 80] : 80'd0;
        else
            answer_data <= {announce_owner[20:7], 3'd0, announce_owner[6:0], 56'd0};
    end

    // jc bytes and their crcs
    function [7:0] crc8;
        input [15:0] bits;
        integer b;
        reg     feedback;
        begin
            crc8 = 8'd0;
            for (b = 15; b >= 0; b = b - 1) begin
                feedback = crc8[7] ^ bits[b];
                crc8 = {crc8[6:0], 1'b0} ^ (feedback ? 8'h0d : 8'h00);
            end
        end
    endfunction

    function [4:0] crc5;
        input [9:0] bits;
        integer b;
        reg     feedback;
        begin
            crc5 = 5'd0;
            for (b = 9; b >= 0; b = b - 1) begin
                feedback = crc5[4] ^ bits[b];
                crc5 = {crc5[3:0], 1'b0} ^ (feedback ? 5'h03 : 5'h00);
            end
        end
    endfunction

    wire [13:0] jc_cm = answer_data[79:66];
    wire [9:0]  jc_cnd = answer_data[65:56];
    wire [7:0]  jc1 = jc_cm[13:6];
    wire [7:0]  jc2 = {jc_cm[5:0], 2'b00};
    wire [7:0]  jc3 = crc8({jc1, jc2});
    wire [7:0]  jc4 = jc_cnd[9:2];
    wire [7:0]  jc5 = {jc_cnd[1:0], crc5(jc_cnd), 1'b0};

    reg        send_valid;
    reg [79:0] send_data;

    always @(posedge core_clk) begin
        if (!rst_n)
            send_valid <= 1'b0;
        else
            send_valid <= answer_valid;
    end

    always @(posedge core_clk) begin
        if (answer_jc)
            send_data <= {jc1, jc2, jc3, jc4, jc5, 8'd0, 32'd0};
        else
            send_data <= answer_data;
    end

    // output register
    always @(posedge core_clk) begin
        if (!rst_n) begin
            pay_valid <= 1'b0;
            pay_data <= 80'd0;
        end else begin
            pay_valid <= send_valid;
            pay_data <= send_valid ? send_data : 80'd0;
        end
    end

endmodule
