module ttt_pack_schedule #(
    parameter CHANNELS = 16
) (
    input  wire                  core_clk,
    input  wire                  rst_n,
    input  wire                  cli_valid,
    input  wire [3:0]            cli_chan,
    input  wire                  word_valid,
    input  wire [3:0]            word_chan,
    input  wire                  mid_valid,
    input  wire [3:0]            mid_chan,
    input  wire                  char_valid,
    input  wire [3:0]            char_chan,
    input  wire                  xb0_we,
    input  wire [6:0]            xb0_waddr,
    input  wire                  xb1_we,
    input  wire [6:0]            xb1_waddr,
    input  wire                  done_valid,
    input  wire [3:0]            done_chan,
    input  wire                  done_half,
    input  wire                  take,
    input  wire                  back,
    input  wire [3:0]            back_chan,
    input  wire                  back_half,
    output wire                  pick_valid,
    output reg  [3:0]            pick_chan,
    output reg                   pick_half,
    output wire                  pick_urgent,
    output wire [2*CHANNELS-1:0] far,
    output wire [2*CHANNELS-1:0] waiting
);

    // a superblock is urgent when its channel can reach it after at most this many more blocks,
    // counting every word on its way from the bus as two blocks
    localparam [4:0] URGENT = 5'd1;
    // a loaded superblock may be given back only while its channel is farther than this from it
    localparam [4:0] SPARE = 5'd3;
    localparam       LEVELS = 7;

    integer i;
    integer j;

    // words on their way
    // the port copy and the stages up to the buffer write hold the words that a channel has sent
    // but not yet written, so a channel's distance counts them about five cycles ahead
    reg       entry_valid;
    reg [3:0] entry_chan;
    reg       split_valid;
    reg [3:0] split_chan;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            split_valid <= 1'b0;
        end else begin
            entry_valid <= cli_valid & (cli_chan < CHANNELS);
            split_valid <= char_valid;
        end
    end

    always @(posedge core_clk) begin
        entry_chan <= cli_chan;
        split_chan <= char_chan;
    end

    wire       write_valid = xb0_we | xb1_we;
    wire [3:0] write_chan = xb0_we ? xb0_waddr[6:3] : xb1_waddr[6:3];

    // last block written
    // two blocks of one word are b and b + 1, so the bank 1 block is the later one exactly when
    // both share an address
    wire       pair_shared = (xb0_waddr[2:0] == xb1_waddr[2:0]);
    wire [3:0] write_last = (xb1_we & (~xb0_we | pair_shared)) ? {xb1_waddr[2:0], 1'b1} : {xb0_waddr[2:0], 1'b0};

    // channel state
    wire [CHANNELS-1:0]        serve;
    wire [CHANNELS-1:0]        candidate;
    wire [CHANNELS-1:0]        head_urgent;
    wire [LEVELS*CHANNELS-1:0] levels;
    wire [CHANNELS-1:0]        oldest;

    genvar c;
    genvar k;
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : channel
            localparam [3:0] CHAN = c;

            wire      arrive = done_valid & (done_chan == CHAN);
            wire      restore = back & (back_chan == CHAN);
            reg [3:0] position;
            reg [1:0] halves;
            reg       head;
            wire      both = &halves;
            wire      renew = arrive & ~(|halves & ~(serve[c] & ~both));

            always @(posedge core_clk) begin
                if (!rst_n)
                    position <= 4'd0;
                else if (write_valid && write_chan == CHAN)
                    position <= write_last + 4'd1;
            end

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    halves <= 2'b00;
                    head <= 1'b0;
                end else begin
                    if (serve[c])
                        halves[head] <= 1'b0;
                    if (arrive)
                        halves[done_half] <= 1'b1;
                    if (restore)
                        halves[back_half] <= 1'b1;
                    if (restore)
                        head <= back_half;
                    else if (renew)
                        head <= done_half;
                    else if (serve[c] & both)
                        head <= ~head;
                end
            end

            assign waiting[2 * c +: 2] = halves;
            assign oldest[c] = head;

            // distance
            // blocks that the channel writes before block 0 of a half, less two for each of its
            // words on the way
            wire [2:0] coming = {2'b00, entry_valid & (entry_chan == CHAN)} + {2'b00, word_valid & (word_chan == CHAN)}
                              + {2'b00, mid_valid & (mid_chan == CHAN)} + {2'b00, char_valid & (char_chan == CHAN)}
                              + {2'b00, split_valid & (split_chan == CHAN)} + {2'b00, write_valid & (write_chan == CHAN)};
            wire [4:0] gap0 = {1'b0, 4'd0 - position} - {1'b0, coming, 1'b0};
            wire [4:0] gap1 = {1'b0, 4'd8 - position} - {1'b0, coming, 1'b0};
            wire       short0 = gap0[4] | (gap0 <= URGENT);
            wire       short1 = gap1[4] | (gap1 <= URGENT);
            wire       near0 = gap0[4] | (gap0 <= SPARE);
            wire       near1 = gap1[4] | (gap1 <= SPARE);

            // distances of both halves, registered for the next cycle's pick, so that a half is
            // a candidate from the cycle after its completion, with the distance of the cycle
            // before
            reg [LEVELS-1:0] level0;
            reg [LEVELS-1:0] level1;
            reg [1:0]        urgent;
            reg [1:0]        distant;

            for (k = 0; k < LEVELS; k = k + 1) begin : step
                localparam [4:0] BOUND = k;

                always @(posedge core_clk) begin
                    level0[k] <= gap0[4] | (gap0 <= BOUND);
                    level1[k] <= gap1[4] | (gap1 <= BOUND);
                end
            end

            always @(posedge core_clk) begin
                urgent <= {short1, short0};
                distant <= {~near1, ~near0};
            end

            assign candidate[c] = halves[head];
            assign head_urgent[c] = head ? urgent[1] : urgent[0];
            assign levels[LEVELS * c +: LEVELS] = head ? level1 : level0;
            assign far[2 * c +: 2] = distant;
        end
    endgenerate

    // pick
    // the nearest level that holds a candidate selects the candidates at it, and the lowest
    // channel among them wins
    reg [LEVELS-1:0]   found;
    reg [CHANNELS-1:0] nearest;
    reg [CHANNELS-1:0] win;
    reg                taken;

    always @* begin
        for (i = 0; i < LEVELS; i = i + 1) begin
            found[i] = 1'b0;
            for (j = 0; j < CHANNELS; j = j + 1)
                found[i] = found[i] | (candidate[j] & levels[LEVELS * j + i]);
        end
        nearest = candidate;
        taken = 1'b0;
        for (i = 0; i < LEVELS; i = i + 1) begin
            if (found[i] && !taken) begin
                for (j = 0; j < CHANNELS; j = j + 1)
                    nearest[j] = candidate[j] & levels[LEVELS * j + i];
                taken = 1'b1;
            end
        end
        win = nearest & ~(nearest - {{(CHANNELS-1){1'b0}}, 1'b1});
    end

    assign pick_valid = |candidate;
    assign serve = take ? win : {CHANNELS{1'b0}};
    assign pick_urgent = |(win & head_urgent);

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

    // pick check
    // exactly one candidate wins, and no candidate stands at a nearer level
    reg [LEVELS-1:0] win_level;
    reg              nearer;

    always @* begin
        win_level = {LEVELS{1'b0}};
        for (i = 0; i < CHANNELS; i = i + 1)
            if (win[i])
                win_level = levels[LEVELS * i +: LEVELS];
        nearer = 1'b0;
        for (i = 0; i < CHANNELS; i = i + 1)
            nearer = nearer | (candidate[i] & |(levels[LEVELS * i +: LEVELS] & ~win_level));
    end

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
        if (rst_n && reset_seen && pick_valid) begin
            assert (win != {CHANNELS{1'b0}} && (win & (win - {{(CHANNELS-1){1'b0}}, 1'b1})) == {CHANNELS{1'b0}});
            assert (!nearer);
        end
    end
`endif

endmodule
