module ttt_gmp #(
    parameter CHANNELS = 16
) (
    input  wire                   core_clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    input  wire                   sch_valid,
    input  wire                   sch_first,
    input  wire                   sch_set,
    input  wire                   sch_round,
    input  wire                   sch_stuff,
    input  wire [9:0]             sch_own_valid,
    input  wire [39:0]            sch_owner,
    input  wire [3:0]             sch_ts_chan,
    input  wire [6:0]             sch_ts,
    input  wire [13:0]            cfg_rounds,

    input  wire [CHANNELS-1:0]    offer,
    input  wire [CHANNELS-1:0]    accept,
    input  wire                   trim_valid,
    input  wire [3:0]             trim_chan,
    input  wire [5:0]             trim_word,

    output wire [CHANNELS-1:0]    trim_ready,
    output wire [CHANNELS*6-1:0]  consume_word,

    output reg                    map_valid,
    output reg  [9:0]             map_data_lanes,
    output reg  [9:0]             map_take_lanes,
    output reg  [39:0]            map_owner,
    output reg  [39:0]            map_offset,
    output reg  [CHANNELS*10-1:0] map_position,

    output wire [CHANNELS*21-1:0] next_set
);

    wire [CHANNELS-1:0] cm_zero_early;
    reg  [CHANNELS-1:0] cm_zero;

    localparam [3:0] LAST_CHAN = CHANNELS[3:0] - 4'd1;

    // input register
    reg        s0_valid;
    reg        s0_first;
    reg        s0_set;
    reg        s0_round;
    reg        s0_stuff;
    reg [9:0]  s0_own_valid;
    reg [39:0] s0_owner;
    reg [3:0]  s0_ts_chan;
    reg [6:0]  s0_ts;
    reg [13:0] rounds;

    always @(posedge core_clk) begin
        if (!rst_n)
            s0_valid <= 1'b0;
        else
            s0_valid <= sch_valid;
    end

    always @(posedge core_clk) begin
        s0_first <= sch_first;
        s0_set <= sch_set;
        s0_round <= sch_round;
        s0_stuff <= sch_stuff;
        s0_own_valid <= sch_own_valid;
        s0_owner <= sch_owner;
        s0_ts_chan <= sch_ts_chan;
        s0_ts <= sch_ts;
        rounds <= cfg_rounds;
    end

    wire word_first = s0_valid && s0_first;
    wire round_start = s0_valid && (s0_round || s0_first);

    // current and next sets
    reg  [13:0] current_cm [0:CHANNELS-1];
    reg  [13:0] next_cm    [0:CHANNELS-1];
    reg  [6:0]  next_cnd   [0:CHANNELS-1];
    reg  [13:0] accumulator [0:CHANNELS-1];
    reg  [CHANNELS-1:0] data_round;
    reg  [CHANNELS-1:0] waiting;
    reg  [CHANNELS-1:0] next_waiting;

    wire current_clk;
    wire round_clk;

    ttt_clock_gate u_current_gate (
        .clk         (core_clk),
        .enable      (word_first || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    ttt_clock_gate u_round_gate (
        .clk         (core_clk),
        .enable      (round_start || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (round_clk)
    );

    // accumulator, one step per channel and round
    genvar c;
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : g_acc
            wire [13:0] step_cm = s0_first ? next_cm[c] : current_cm[c];
            wire [13:0] step_base = s0_first ? 14'd0 : accumulator[c];
            wire [13:0] sum = step_base + step_cm;
            wire [14:0] excess = {1'b0, step_base} + {1'b0, step_cm} - {1'b0, rounds};
            wire        data_now = !excess[14];

            always @(posedge current_clk) begin
                if (!rst_n) begin
                    current_cm[c] <= 14'd0;
                    waiting[c] <= 1'b1;
                end else begin
                    current_cm[c] <= next_cm[c];
                    waiting[c] <= next_waiting[c];
                end
            end

            always @(posedge round_clk) begin
                if (!rst_n) begin
                    accumulator[c] <= 14'd0;
                    data_round[c] <= 1'b0;
                end else begin
                    accumulator[c] <= data_now ? excess[13:0] : sum;
                    data_round[c] <= data_now;
                end
            end

            assign cm_zero_early[c] = current_cm[c] == 14'd0;
            assign next_set[c*21 +: 21] = {next_cm[c], next_cnd[c]};
        end
    endgenerate

    // lanes per channel and the rank of each lane within its channel; lanes of one
    // channel share the round's decision, so both depend on the owners alone
    function [3:0] count_ones;
        input [9:0] bits;
        reg   [2:0] low;
        reg   [2:0] high;
        begin
            low = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
            high = {2'b00, bits[4]} + {2'b00, bits[5]} + {2'b00, bits[6]} + {2'b00, bits[7]};
            count_ones = ({1'b0, low} + {1'b0, high}) + ({3'b000, bits[8]} + {3'b000, bits[9]});
        end
    endfunction

    reg [9:0]            same_before [0:9];
    reg [9:0]            chan_lanes  [0:CHANNELS-1];
    reg [39:0]           lane_rank;
    reg [CHANNELS*4-1:0] owned;

    integer j;
    integer k;
    always @* begin
        for (j = 0; j < 10; j = j + 1) begin
            for (k = 0; k < 10; k = k + 1)
                same_before[j][k] = k < j && s0_own_valid[k] && s0_owner[4*k +: 4] == s0_owner[4*j +: 4];
            lane_rank[4*j +: 4] = count_ones(same_before[j]);
        end
        for (k = 0; k < CHANNELS; k = k + 1) begin
            for (j = 0; j < 10; j = j + 1)
                chan_lanes[k][j] = s0_own_valid[j] && s0_owner[4*j +: 4] == k[3:0];
            owned[4*k +: 4] = count_ones(chan_lanes[k]);
        end
    end

    reg                  s1_valid;
    reg                  s1_first;
    reg                  s1_set;
    reg                  s1_stuff;
    reg [9:0]            s1_own_valid;
    reg [39:0]           s1_owner;
    reg [39:0]           s1_rank;
    reg [CHANNELS*4-1:0] s1_owned;

    always @(posedge core_clk) begin
        if (!rst_n)
            s1_valid <= 1'b0;
        else
            s1_valid <= s0_valid;
    end

    always @(posedge core_clk) begin
        s1_first <= s0_first;
        s1_set <= s0_set;
        s1_stuff <= s0_stuff;
        s1_own_valid <= s0_own_valid;
        s1_owner <= s0_owner;
        s1_rank <= lane_rank;
        s1_owned <= owned;
    end

    // data lanes and data bytes per channel of the word
    reg [9:0]            lane_data;
    reg [CHANNELS*4-1:0] chan_count;

    always @* begin
        for (j = 0; j < 10; j = j + 1) begin
            lane_data[j] = 1'b0;
            for (k = 0; k < CHANNELS; k = k + 1) begin
                if (s1_owner[4*j +: 4] == k[3:0])
                    lane_data[j] = s1_valid && !s1_stuff && s1_own_valid[j] && data_round[k];
            end
        end
        for (k = 0; k < CHANNELS; k = k + 1) begin
            if (s1_valid && !s1_stuff && data_round[k])
                chan_count[4*k +: 4] = s1_owned[4*k +: 4];
            else
                chan_count[4*k +: 4] = 4'd0;
        end
    end

    reg                  s2_valid;
    reg                  s2_first;
    reg                  s2_set;
    reg [9:0]            s2_data_lanes;
    reg [CHANNELS*4-1:0] s2_count;
    reg [39:0]           s2_owner;
    reg [39:0]           s2_offset;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_data_lanes <= 10'd0;
            s2_count <= {CHANNELS*4{1'b0}};
        end else begin
            s2_valid <= s1_valid;
            s2_data_lanes <= lane_data;
            s2_count <= chan_count;
        end
    end

    always @(posedge core_clk) begin
        s2_first <= s1_first;
        s2_set <= s1_set;
        s2_owner <= s1_owner;
        s2_offset <= s1_rank;
    end

    wire word_set = s2_valid && s2_set;

    // byte position and fill of each channel, the one-cycle loop
    // a data lane beyond the bytes accepted takes no position, and a trim moves the
    // position forward to the first of the newest 16 words
    reg  [9:0]           position [0:CHANNELS-1];
    reg  [9:0]           fill     [0:CHANNELS-1];
    reg  [16:0]          offered  [0:CHANNELS-1];
    wire [CHANNELS*4-1:0] take;

    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : g_loop
            wire [3:0] count = s2_count[4*c +: 4];
            wire       short = fill[c][9:4] == 6'd0 && fill[c][3:0] < count;
            wire [3:0] taken = short ? fill[c][3:0] : count;
            wire       trim_here = trim_valid && trim_chan == c;
            wire       carry = {1'b0, position[c][3:0]} + {1'b0, count} >= 5'd16;

            // only a channel that waits for its first Cm trims, once both the computed and
            // the mapped words are at Cm 0
            assign trim_ready[c] = waiting[c] && cm_zero_early[c] && cm_zero[c] && fill[c] > 10'd240;
            assign take[4*c +: 4] = taken;
            assign consume_word[c*6 +: 6] = position[c][9:4] + {5'd0, carry};

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    position[c] <= 10'd0;
                    fill[c] <= 10'd0;
                end else if (trim_here) begin
                    position[c] <= {trim_word, 4'd0};
                    fill[c] <= 10'd256;
                end else begin
                    position[c] <= position[c] + {6'd0, taken};
                    fill[c] <= fill[c] + {5'd0, accept[c], 4'd0} - {6'd0, taken};
                end
            end

            // offered bytes since the set word, in words
            always @(posedge core_clk) begin
                if (!rst_n)
                    offered[c] <= 17'd0;
                else if (word_set)
                    offered[c] <= {16'd0, offer[c]};
                else if (offered[c] != 17'h1ffff)
                    offered[c] <= offered[c] + {16'd0, offer[c]};
            end
        end
    endgenerate

    reg [9:0] lane_take;

    always @* begin
        for (j = 0; j < 10; j = j + 1) begin
            lane_take[j] = 1'b0;
            for (k = 0; k < CHANNELS; k = k + 1) begin
                if (s2_owner[4*j +: 4] == k[3:0] && s2_offset[4*j +: 4] < take[4*k +: 4])
                    lane_take[j] = s2_data_lanes[j];
            end
        end
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            map_valid <= 1'b0;
            cm_zero <= {CHANNELS{1'b1}};
        end else begin
            map_valid <= s2_valid;
            if (s2_valid && s2_first)
                cm_zero <= cm_zero_early;
        end
    end

    integer m;
    always @(posedge core_clk) begin
        map_data_lanes <= s2_data_lanes;
        map_take_lanes <= lane_take;
        map_owner <= s2_owner;
        map_offset <= s2_offset;
        for (m = 0; m < CHANNELS; m = m + 1)
            map_position[m*10 +: 10] <= position[m];
    end

    // W and F at the set word
    wire                snapshot_clk;
    reg  [16:0]         offered_snap [0:CHANNELS-1];
    reg  [7:0]          quarter_fill [0:CHANNELS-1];
    reg  [CHANNELS-1:0] start_window;

    ttt_clock_gate u_snapshot_gate (
        .clk         (core_clk),
        .enable      (word_set),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    // A channel at Cm 0 that held less than a word and was offered nothing in the window before
    // keeps its next Cm at 0, because its client may have started within this window, and a W of
    // part of its rate would overflow the buffer in the first mapped multiframe. A slow client that
    // skips windows holds its trimmed bytes, so it is not taken as starting again.
    always @(posedge snapshot_clk) begin
        for (m = 0; m < CHANNELS; m = m + 1) begin
            offered_snap[m] <= offered[m];
            quarter_fill[m] <= fill[m][9:2];
            start_window[m] <= cm_zero_early[m] && offered_snap[m] == 17'd0 && quarter_fill[m] < 8'd4;
        end
    end

    // ts of the next page, sent with the 16 words after the set word
    reg [6:0] ts [0:CHANNELS-1];
    reg       capture;
    reg [3:0] capture_count;

    wire set_seen = s0_valid && s0_set;
    wire force_zero = set_seen && s0_stuff;
    wire capture_word = s0_valid && !s0_set && capture;
    wire divide_start = capture_word && capture_count == 4'd15;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            capture <= 1'b0;
            capture_count <= 4'd0;
        end else if (set_seen) begin
            capture <= !s0_stuff;
            capture_count <= 4'd0;
        end else if (capture_word) begin
            capture_count <= capture_count + 4'd1;
            if (capture_count == 4'd15)
                capture <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        for (m = 0; m < CHANNELS; m = m + 1) begin
            if (capture_word && s0_ts_chan == m[3:0])
                ts[m] <= s0_ts;
        end
    end

    // next sets, one channel at a time by restoring division of T by ts:
    // load, check, 14 quotient bits, write
    reg        divide_busy;
    reg [3:0]  divide_chan;
    reg [4:0]  divide_step;
    reg [21:0] total;
    reg [6:0]  divisor;
    reg [6:0]  remainder;
    reg [13:0] dividend;
    reg [13:0] quotient;
    reg        result_zero;
    reg        result_full;
    reg        result_waits;

    reg [16:0] offered_chan;
    reg [7:0]  quarter_fill_chan;
    reg [6:0]  ts_chan;
    reg [6:0]  carry_chan;
    reg        start_chan;
    reg        waiting_chan;

    always @* begin
        offered_chan = 17'd0;
        quarter_fill_chan = 8'd0;
        ts_chan = 7'd0;
        carry_chan = 7'd0;
        start_chan = 1'b0;
        waiting_chan = 1'b0;
        for (m = 0; m < CHANNELS; m = m + 1) begin
            if (divide_chan == m[3:0]) begin
                offered_chan = offered_snap[m];
                quarter_fill_chan = quarter_fill[m];
                ts_chan = ts[m];
                carry_chan = next_cnd[m];
                start_chan = start_window[m];
                waiting_chan = waiting[m];
            end
        end
    end

    // T = W + floor((F - 256) / 4) + the CnD of the set in use, with W in bytes. The set in
    // use is still in the next registers until this channel's result is written.
    wire [21:0] total_next = {1'b0, offered_chan, 4'd0} + {14'd0, quarter_fill_chan} + {15'd0, carry_chan} - 22'd64;
    wire [7:0]  partial = {remainder, dividend[13]};
    wire        fits = partial >= {1'b0, divisor};
    wire [6:0]  reduced = partial[6:0] - divisor;
    wire        capped = result_full || quotient > rounds;
    wire [13:0] result_cm = result_zero ? 14'd0 : (capped ? rounds : quotient);
    wire [6:0]  result_cnd = (result_zero || capped) ? 7'd0 : remainder;
    wire        divide_write = divide_busy && divide_step == 5'd16;

    // 5 M / 16 taken off, so that the fill settles near 256 + 5 M / 4 bytes. a channel of many
    // slots needs its fill held well above 256, because its staging and refill reads hold about
    // 1.2 M bytes and its fill falls by several M within a multiframe.
    wire [8:0]  divisor_five = {divisor, 2'b00} + {2'b00, divisor};
    wire [21:0] total_rounded = total - ({13'd0, divisor_five} >> 4);

    always @(posedge core_clk) begin
        if (!rst_n) begin
            divide_busy <= 1'b0;
            divide_chan <= 4'd0;
            divide_step <= 5'd0;
        end else if (set_seen) begin
            divide_busy <= 1'b0;
        end else if (divide_start) begin
            divide_busy <= 1'b1;
            divide_chan <= 4'd0;
            divide_step <= 5'd0;
        end else if (divide_busy) begin
            if (divide_step != 5'd16) begin
                divide_step <= divide_step + 5'd1;
            end else if (divide_chan == LAST_CHAN) begin
                divide_busy <= 1'b0;
            end else begin
                divide_chan <= divide_chan + 4'd1;
                divide_step <= 5'd0;
            end
        end
    end

    always @(posedge core_clk) begin
        if (divide_step == 5'd0) begin
            total <= total_next;
            divisor <= ts_chan;
        end else if (divide_step == 5'd1) begin
            result_zero <= divisor == 7'd0 || total_rounded[21] || start_chan;
            result_waits <= divisor == 7'd0 || start_chan || waiting_chan || quarter_fill_chan < 8'd4;
            result_full <= total_rounded[20:14] >= divisor;
            remainder <= total_rounded[20:14];
            dividend <= total_rounded[13:0];
            quotient <= 14'd0;
        end else begin
            remainder <= fits ? reduced : partial[6:0];
            dividend <= {dividend[12:0], 1'b0};
            quotient <= {quotient[12:0], fits};
        end
    end

    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : g_next
            always @(posedge core_clk) begin
                if (!rst_n || force_zero) begin
                    next_cm[c] <= 14'd0;
                    next_cnd[c] <= 7'd0;
                    next_waiting[c] <= 1'b1;
                end else if (divide_write && divide_chan == c) begin
                    next_cm[c] <= result_cm;
                    next_cnd[c] <= result_cnd;
                    next_waiting[c] <= result_cm == 14'd0 && result_waits;
                end
            end
        end
    endgenerate

endmodule
