module ttt_pack_schedule #(
    parameter CHANNELS = 16
) (
    input  wire                  core_clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  start_valid,
    input  wire [3:0]            start_chan,
    input  wire                  done_valid,
    input  wire [3:0]            done_chan,
    input  wire                  done_half,
    input  wire                  take,
    output wire                  pick_valid,
    output reg  [3:0]            pick_chan,
    output reg                   pick_half,
    output wire [2*CHANNELS-1:0] waiting
);

    // a fill time saturates at 511 cycles and a waiting superblock is served long before it is
    // 512 cycles past its deadline, so every waiting deadline lies within 512 cycles of the
    // time base and an 11-bit difference orders any two of them
    localparam PERIOD_BITS = 9;
    localparam TIME_BITS = PERIOD_BITS + 2;

    localparam [PERIOD_BITS-1:0] PERIOD_MAX = {PERIOD_BITS{1'b1}};
    localparam [PERIOD_BITS-1:0] PERIOD_ONE = 1;
    localparam [TIME_BITS-1:0]   TIME_ONE = 1;
    localparam [TIME_BITS-1:0]   TIME_HALF = {2'b01, {PERIOD_BITS{1'b0}}};
    localparam [CHANNELS-1:0]    CHANNEL_ONE = 1;

    integer i;

    // time base
    reg [TIME_BITS-1:0] now;

    always @(posedge core_clk) begin
        if (!rst_n)
            now <= {TIME_BITS{1'b0}};
        else
            now <= now + TIME_ONE;
    end

    // deadline of a completed superblock
    // the period counts from the write of the superblock's block 0, not from the previous
    // completion, so that the first superblock after a reset, a restart or a pause is timed
    // at its own rate
    wire [PERIOD_BITS*CHANNELS-1:0] fill_times;
    reg  [PERIOD_BITS-1:0]          period;

    always @* begin
        period = {PERIOD_BITS{1'b0}};
        for (i = 0; i < CHANNELS; i = i + 1)
            if (done_chan == i[3:0])
                period = fill_times[PERIOD_BITS * i +: PERIOD_BITS];
    end

    wire [TIME_BITS-1:0] deadline = now + {2'b00, period};

    // channel state
    // a channel is ready once the deadline of its oldest superblock is ordered against every
    // other channel, one cycle after a completion and two after a take that leaves a second
    // superblock waiting
    wire [CHANNELS-1:0]             ready;
    wire [CHANNELS-1:0]             oldest;
    wire [CHANNELS-1:0]             both;
    wire [CHANNELS-1:0]             renew;
    wire [CHANNELS-1:0]             win;
    wire [TIME_BITS*CHANNELS-1:0]   keys;
    wire [TIME_BITS*2*CHANNELS-1:0] entries;

    reg                 arrival_valid;
    reg                 arrival_new;
    reg [3:0]           arrival_chan;
    reg                 arrival_half;
    reg [TIME_BITS-1:0] arrival_key;
    reg                 served_valid;
    reg [3:0]           served_chan;
    reg                 promote_valid;
    reg [3:0]           promote_chan;
    reg [TIME_BITS-1:0] promote_key;

    genvar c;
    genvar h;
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : channel
            localparam [3:0] CHAN = c;

            wire                   begin_fill = start_valid & (start_chan == CHAN);
            wire                   arrive = done_valid & (done_chan == CHAN);
            wire                   serve = take & win[c];
            reg  [PERIOD_BITS-1:0] fill_time;
            reg  [1:0]             halves;
            reg                    head;
            reg                    ordered;

            always @(posedge core_clk) begin
                if (!rst_n)
                    fill_time <= PERIOD_MAX;
                else if (begin_fill)
                    fill_time <= PERIOD_ONE;
                else if (fill_time != PERIOD_MAX)
                    fill_time <= fill_time + PERIOD_ONE;
            end

            assign fill_times[PERIOD_BITS * c +: PERIOD_BITS] = fill_time;

            // a completion becomes the oldest superblock when none other stays waiting
            assign oldest[c] = head;
            assign both[c] = &halves;
            assign renew[c] = arrive & ~(|halves & ~(serve & ~both[c]));

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    halves <= 2'b00;
                    head <= 1'b0;
                    ordered <= 1'b0;
                end else begin
                    if (serve)
                        halves[head] <= 1'b0;
                    if (arrive)
                        halves[done_half] <= 1'b1;
                    if (renew[c])
                        head <= done_half;
                    else if (serve & both[c])
                        head <= ~head;
                    if ((arrival_new && arrival_chan == CHAN) || (promote_valid && promote_chan == CHAN))
                        ordered <= 1'b1;
                    if (serve | renew[c])
                        ordered <= 1'b0;
                end
            end

            assign waiting[2 * c +: 2] = halves;
            assign ready[c] = ordered;

            // a deadline lands one cycle after its completion, so that the adder drives a single
            // register and not the 32 entries
            for (h = 0; h < 2; h = h + 1) begin : half
                wire                 entry_clk;
                reg  [TIME_BITS-1:0] entry;

                ttt_clock_gate u_gate (
                    .clk         (core_clk),
                    .enable      (arrival_valid & (arrival_chan == CHAN) & (arrival_half == h)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    entry <= arrival_key;
                end

                assign entries[TIME_BITS * (2 * c + h) +: TIME_BITS] = entry;
            end

            assign keys[TIME_BITS * c +: TIME_BITS] = entries[TIME_BITS * (2 * c + oldest[c]) +: TIME_BITS];
        end
    endgenerate

    // order rows
    // a row compares one channel's new key with every other key; the carry in is set against
    // a lower channel, so that the lower channel wins a tie
    wire [CHANNELS-1:0] arrival_below = (CHANNEL_ONE << arrival_chan) - CHANNEL_ONE;
    wire [CHANNELS-1:0] promote_below = (CHANNEL_ONE << promote_chan) - CHANNEL_ONE;
    wire [CHANNELS-1:0] arrival_first;
    wire [CHANNELS-1:0] promote_first;

    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : row
            wire [TIME_BITS:0] arrival_gap = {arrival_key, 1'b1} + {~keys[TIME_BITS * c +: TIME_BITS], arrival_below[c]};
            wire [TIME_BITS:0] promote_gap = {promote_key, 1'b1} + {~keys[TIME_BITS * c +: TIME_BITS], promote_below[c]};

            assign arrival_first[c] = arrival_gap[TIME_BITS];
            assign promote_first[c] = promote_gap[TIME_BITS];
        end
    endgenerate

    reg [TIME_BITS-1:0] served_key;

    always @* begin
        served_key = {TIME_BITS{1'b0}};
        for (i = 0; i < CHANNELS; i = i + 1)
            if (served_chan == i[3:0])
                served_key = keys[TIME_BITS * i +: TIME_BITS];
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            arrival_valid <= 1'b0;
            arrival_new <= 1'b0;
            served_valid <= 1'b0;
            promote_valid <= 1'b0;
        end else begin
            arrival_valid <= done_valid;
            arrival_new <= |renew;
            served_valid <= take & |(win & both);
            promote_valid <= served_valid;
        end
    end

    always @(posedge core_clk) begin
        arrival_chan <= done_chan;
        arrival_half <= done_half;
        arrival_key <= deadline;
        served_chan <= pick_chan;
        promote_chan <= served_chan;
        promote_key <= served_key;
    end

    // order matrix
    // only pairs of ready channels are read, and each such pair was written after both keys
    // were last set, so the matrix needs no reset
    wire [CHANNELS*CHANNELS-1:0] precede;

    genvar a;
    genvar b;
    generate
        for (a = 0; a < CHANNELS; a = a + 1) begin : low
            localparam [3:0] LOW = a;

            assign precede[CHANNELS * a + a] = 1'b1;

            for (b = a + 1; b < CHANNELS; b = b + 1) begin : high
                localparam integer HIGH_INDEX = b;
                localparam [3:0]   HIGH = HIGH_INDEX[3:0];

                reg order;

                always @(posedge core_clk) begin
                    if (arrival_new && arrival_chan == LOW)
                        order <= arrival_first[b];
                    else if (arrival_new && arrival_chan == HIGH)
                        order <= ~arrival_first[a];
                    else if (promote_valid && promote_chan == LOW)
                        order <= promote_first[b];
                    else if (promote_valid && promote_chan == HIGH)
                        order <= ~promote_first[a];
                end

                assign precede[CHANNELS * a + b] = order;
                assign precede[CHANNELS * b + a] = ~order;
            end
        end
    endgenerate

    // pick
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : pick
            assign win[c] = ready[c] & (&(precede[CHANNELS * c +: CHANNELS] | ~ready));
        end
    endgenerate

    assign pick_valid = |ready;

    always @* begin
        pick_chan = 4'd0;
        pick_half = 1'b0;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            if (win[i]) begin
                pick_chan = pick_chan | i[3:0];
                pick_half = pick_half | oldest[i];
            end
        end
    end

    // order check
    // exactly one ready channel wins, no ready channel has an earlier deadline or an equal
    // one on a lower number, and every waiting deadline stays in the range of the compares
    wire [TIME_BITS-1:0] pick_key = keys[TIME_BITS * pick_chan +: TIME_BITS];
    wire [CHANNELS-1:0]  pick_below = (CHANNEL_ONE << pick_chan) - CHANNEL_ONE;
    wire [CHANNELS-1:0]  ahead;
    wire [CHANNELS-1:0]  stray;

    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : check
            localparam [3:0] CHAN = c;

            wire [TIME_BITS-1:0] lead = keys[TIME_BITS * c +: TIME_BITS] - pick_key;
            wire [TIME_BITS-1:0] span0 = entries[TIME_BITS * 2 * c +: TIME_BITS] - now + TIME_HALF;
            wire [TIME_BITS-1:0] span1 = entries[TIME_BITS * (2 * c + 1) +: TIME_BITS] - now + TIME_HALF;
            wire                 landing = arrival_valid & (arrival_chan == CHAN);

            assign ahead[c] = ready[c] & (CHAN != pick_chan) & (lead[TIME_BITS-1] | (lead == {TIME_BITS{1'b0}}) & pick_below[c]);
            assign stray[c] = waiting[2 * c] & span0[TIME_BITS-1] & ~(landing & ~arrival_half) | waiting[2 * c + 1] & span1[TIME_BITS-1] & ~(landing & arrival_half);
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
        if (rst_n && reset_seen) begin
            assert (!pick_valid || (win != {CHANNELS{1'b0}} && (win & (win - CHANNEL_ONE)) == {CHANNELS{1'b0}}));
            assert (!(take && ahead != {CHANNELS{1'b0}}));
            assert (stray == {CHANNELS{1'b0}});
        end
    end
`endif

endmodule
