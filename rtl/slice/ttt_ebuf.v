module ttt_ebuf #(
    parameter CHANNELS = 16
) (
    input  wire                   core_clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    input  wire                   pk_valid,
    input  wire [3:0]             pk_chan,
    input  wire [127:0]           pk_word,

    input  wire [CHANNELS-1:0]    trim_ready,
    input  wire [CHANNELS*6-1:0]  consume_word,

    input  wire                   sch_valid,
    input  wire                   sch_first,
    input  wire                   sch_set,
    input  wire                   sch_stuff,
    input  wire [3:0]             sch_ts_chan,
    input  wire [6:0]             sch_ts,
    // only the Cm of each next set is read
    // verilator lint_off UNUSEDSIGNAL
    input  wire [CHANNELS*21-1:0] next_set,
    // verilator lint_on UNUSEDSIGNAL

    output wire [CHANNELS-1:0]    offer,
    output wire [CHANNELS-1:0]    accept,
    output wire [CHANNELS-1:0]    overflow,
    output wire                   trim_valid,
    output wire [3:0]             trim_chan,
    output wire [5:0]             trim_word,

    output wire [CHANNELS*6-1:0]  landed_word,
    output wire                   land_valid,
    output wire [3:0]             land_chan,
    output wire [1:0]             land_slot,
    output wire [127:0]           land_data,

    output reg                    ram0_ce,
    output reg                    ram0_we,
    output reg  [7:0]             ram0_addr,
    output reg  [127:0]           ram0_wdata,
    input  wire [127:0]           ram0_rdata,
    output reg                    ram1_ce,
    output reg                    ram1_we,
    output reg  [7:0]             ram1_addr,
    output reg  [127:0]           ram1_wdata,
    input  wire [127:0]           ram1_rdata
);

    localparam DEPTH = CHANNELS / 2 + 1;

    // input register
    reg         pk_valid_q;
    reg [3:0]   pk_chan_q;
    reg [127:0] pk_word_q;

    always @(posedge core_clk) begin
        if (!rst_n)
            pk_valid_q <= 1'b0;
        else
            pk_valid_q <= pk_valid;
    end

    always @(posedge core_clk) begin
        pk_chan_q <= pk_chan;
        pk_word_q <= pk_word;
    end

    // Cm 0 and slot count of each channel
    // Both follow the gmp unit: the next set and the ts announced after the set word take
    // effect with the first word of a multiframe, and a channel counts as idle only while the
    // words being computed and mapped are both at Cm 0.
    reg        sched_valid;
    reg        sched_first;
    reg        sched_set;
    reg        sched_stuff;
    reg [3:0]  sched_ts_chan;
    reg [6:0]  sched_ts;
    reg        first_delay;
    reg        first_mapped;
    reg        capture;
    reg [3:0]  capture_count;

    always @(posedge core_clk) begin
        if (!rst_n)
            sched_valid <= 1'b0;
        else
            sched_valid <= sch_valid;
    end

    always @(posedge core_clk) begin
        sched_first <= sch_first;
        sched_set <= sch_set;
        sched_stuff <= sch_stuff;
        sched_ts_chan <= sch_ts_chan;
        sched_ts <= sch_ts;
    end

    wire first_computed = sched_valid && sched_first;
    wire set_seen = sched_valid && sched_set;
    wire capture_word = sched_valid && !sched_set && capture;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            first_delay <= 1'b0;
            first_mapped <= 1'b0;
        end else begin
            first_delay <= first_computed;
            first_mapped <= first_delay;
        end
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            capture <= 1'b0;
            capture_count <= 4'd0;
        end else if (set_seen) begin
            capture <= !sched_stuff;
            capture_count <= 4'd0;
        end else if (capture_word) begin
            capture_count <= capture_count + 4'd1;
            if (capture_count == 4'd15)
                capture <= 1'b0;
        end
    end

    // speed code by slot count: 0 none, 1 one slot, 2 up to 8, 3 up to 16, 4 up to 33, 5 more
    function [2:0] speed_of;
        input [6:0] ts;
        begin
            if (ts == 7'd0)
                speed_of = 3'd0;
            else if (ts == 7'd1)
                speed_of = 3'd1;
            else if (ts <= 7'd8)
                speed_of = 3'd2;
            else if (ts <= 7'd16)
                speed_of = 3'd3;
            else if (ts <= 7'd33)
                speed_of = 3'd4;
            else
                speed_of = 3'd5;
        end
    endfunction

    reg  [2:0]          speed_next     [0:CHANNELS-1];
    reg  [2:0]          speed_computed [0:CHANNELS-1];
    reg  [2:0]          speed          [0:CHANNELS-1];
    reg  [CHANNELS-1:0] zero_computed;
    reg  [CHANNELS-1:0] idle;

    genvar c;
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : g_rate
            wire       next_zero = next_set[c*21+7 +: 14] == 14'd0;
            wire [2:0] speed_joined = speed_next[c] > speed_computed[c] ? speed_next[c] : speed_computed[c];

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    speed_next[c] <= 3'd0;
                    speed_computed[c] <= 3'd0;
                    speed[c] <= 3'd0;
                    zero_computed[c] <= 1'b1;
                    idle[c] <= 1'b1;
                end else begin
                    if (capture_word && sched_ts_chan == c)
                        speed_next[c] <= speed_of(sched_ts);
                    if (first_computed) begin
                        speed_computed[c] <= speed_next[c];
                        speed[c] <= speed_joined;
                        zero_computed[c] <= next_zero;
                        idle[c] <= next_zero && zero_computed[c];
                    end else if (first_mapped) begin
                        speed[c] <= speed_computed[c];
                        idle[c] <= zero_computed[c];
                    end
                end
            end
        end
    endgenerate

    // per-channel pointers, in words modulo 64: accepted, read, landed in staging,
    // and words written into each bank modulo 32
    reg  [5:0]          write_word   [0:CHANNELS-1];
    reg  [5:0]          read_word    [0:CHANNELS-1];
    reg  [5:0]          read_delay0  [0:CHANNELS-1];
    reg  [5:0]          read_delay1  [0:CHANNELS-1];
    reg  [5:0]          read_delay2  [0:CHANNELS-1];
    reg  [5:0]          landed       [0:CHANNELS-1];
    reg  [4:0]          written0     [0:CHANNELS-1];
    reg  [4:0]          written1     [0:CHANNELS-1];
    reg  [CHANNELS-1:0] jump;
    reg                 phase;

    wire [CHANNELS-1:0] grant;
    wire [CHANNELS-1:0] trim_hit;
    wire [CHANNELS-1:0] write_hit0;
    wire [CHANNELS-1:0] write_hit1;
    wire [CHANNELS-1:0] eligible_base;
    wire [CHANNELS-1:0] eligible_plus;
    wire [CHANNELS*3-1:0] class_base;
    wire [CHANNELS*3-1:0] class_plus;

    // service class of a request, 0 first, by the cycles that the channel's staged bytes
    // last at the most with every round taken as data: 16 a - 15 bytes for a words read
    // ahead, at most min(ts, 10) bytes a word and ts bytes in any 8 words
    function [2:0] refill_class;
        input [2:0] speed_code;
        input       idle_now;
        input [5:0] ahead;
        reg   [1:0] level;
        begin
            if (ahead == 6'd0 || ahead > 6'd30)
                level = 2'd0;
            else if (ahead == 6'd1)
                level = 2'd1;
            else if (ahead == 6'd2)
                level = 2'd2;
            else
                level = 2'd3;
            case ({speed_code, level})
                {3'd1, 2'd0}: refill_class = 3'd1;
                {3'd1, 2'd1}: refill_class = 3'd4;
                {3'd1, 2'd2}: refill_class = 3'd5;
                {3'd1, 2'd3}: refill_class = 3'd5;
                {3'd2, 2'd0}: refill_class = 3'd1;
                {3'd2, 2'd1}: refill_class = 3'd1;
                {3'd2, 2'd2}: refill_class = 3'd5;
                {3'd2, 2'd3}: refill_class = 3'd5;
                {3'd3, 2'd0}: refill_class = 3'd1;
                {3'd3, 2'd1}: refill_class = 3'd1;
                {3'd3, 2'd2}: refill_class = 3'd4;
                {3'd3, 2'd3}: refill_class = 3'd5;
                {3'd4, 2'd0}: refill_class = 3'd0;
                {3'd4, 2'd1}: refill_class = 3'd0;
                {3'd4, 2'd2}: refill_class = 3'd2;
                {3'd4, 2'd3}: refill_class = 3'd4;
                {3'd5, 2'd0}: refill_class = 3'd0;
                {3'd5, 2'd1}: refill_class = 3'd0;
                {3'd5, 2'd2}: refill_class = 3'd2;
                {3'd5, 2'd3}: refill_class = 3'd3;
                default: refill_class = 3'd6;
            endcase
            if (idle_now)
                refill_class = 3'd6;
        end
    endfunction

    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : g_chan
            wire       hit = pk_valid_q && pk_chan_q == c;
            wire [5:0] held = write_word[c] - read_word[c];
            wire       full = held == 6'd32;

            assign offer[c] = hit;
            assign accept[c] = hit && !full;
            assign overflow[c] = hit && full;
            assign trim_hit[c] = hit && trim_ready[c];

            // eligibility for the next cycle's read bank, for the next word and,
            // in case this cycle grants the channel, for the word after it
            wire [5:0] word_next = read_word[c];
            wire [5:0] word_after = read_word[c] + 6'd1;
            wire [4:0] written_next = word_next[0] ? written1[c] : written0[c];
            wire [4:0] written_after = word_next[0] ? written0[c] : written1[c];
            wire [4:0] ready_next = written_next - word_next[5:1];
            wire [4:0] ready_after = written_after - word_after[5:1];
            wire [5:0] ahead_next = word_next - consume_word[c*6 +: 6];
            wire [5:0] ahead_after = word_after - consume_word[c*6 +: 6];

            // The read pointer never stays behind the byte position: a trim, or bytes taken
            // before they landed, moves it to the word of the position, and the words in
            // between are never read. A trim keeps the newest 16 words, so it passes the
            // pointer when more than 16 are held, or 15 with the word that it takes.
            wire [1:0] behind_kept = {held > 6'd17, held > 6'd16};
            wire [1:0] behind_taken = {held > 6'd16, held > 6'd15};
            wire [1:0] behind_consumed = {ahead_next > 6'd30 && ahead_next != 6'd63, ahead_next > 6'd30};
            wire [1:0] behind_trimmed = accept[c] ? behind_taken : behind_kept;
            wire [1:0] behind = trim_hit[c] ? behind_trimmed : behind_consumed;
            wire [5:0] trim_target = accept[c] ? write_word[c] - 6'd15 : write_word[c] - 6'd16;
            wire [5:0] target = trim_hit[c] ? trim_target : consume_word[c*6 +: 6];
            wire [5:0] read_next = read_word[c] + {5'd0, grant[c]};
            wire       jump_now = grant[c] ? behind[1] : behind[0];

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    write_word[c] <= 6'd0;
                    read_word[c] <= 6'd0;
                    read_delay0[c] <= 6'd0;
                    read_delay1[c] <= 6'd0;
                    read_delay2[c] <= 6'd0;
                    landed[c] <= 6'd0;
                    written0[c] <= 5'd0;
                    written1[c] <= 5'd0;
                    jump[c] <= 1'b0;
                end else begin
                    write_word[c] <= write_word[c] + {5'd0, accept[c]};
                    read_word[c] <= jump_now ? target : read_next;
                    read_delay0[c] <= read_next;
                    read_delay1[c] <= read_delay0[c];
                    read_delay2[c] <= read_delay1[c];
                    landed[c] <= read_delay2[c];
                    written0[c] <= written0[c] + {4'd0, write_hit0[c]};
                    written1[c] <= written1[c] + {4'd0, write_hit1[c]};
                    jump[c] <= jump_now;
                end
            end

            // A read lands three cycles after its grant. The staging sees a jump one cycle
            // later than a read, in the same cycle as the byte position that caused it.
            assign landed_word[c*6 +: 6] = landed[c];

            // room while fewer than four words are read ahead of the consumer. ahead is
            // negative only in the cycle in which the pointer jumps, and values above 30
            // are negative.
            wire room_next = ahead_next < 6'd4 || ahead_next > 6'd30;
            wire room_after = ahead_after < 6'd4 || ahead_after > 6'd30;
            wire readable_next = ready_next != 5'd0 && ready_next <= 5'd16;
            wire readable_after = ready_after != 5'd0 && ready_after <= 5'd16;

            assign eligible_base[c] = word_next[0] != phase && readable_next && room_next;
            assign eligible_plus[c] = readable_after && room_after;
            assign class_base[c*3 +: 3] = refill_class(speed[c], idle[c], ahead_next);
            assign class_plus[c*3 +: 3] = refill_class(speed[c], idle[c], ahead_after);
        end
    endgenerate

    // while Cm is 0 a channel keeps its newest 16 words. the consumer moves on to
    // the first of them, which drops the older words wherever they stand.
    reg  [5:0]          chan_word;

    integer i;
    always @* begin
        chan_word = 6'd0;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            if (pk_chan_q == i[3:0])
                chan_word = write_word[i];
        end
    end

    assign trim_valid = |trim_hit;
    assign trim_chan = pk_chan_q;
    assign trim_word = chan_word + {5'd0, |accept} - 6'd16;

    // write queues
    wire         queue_push0 = (|accept) && !chan_word[0];
    wire         queue_push1 = (|accept) && chan_word[0];
    wire [135:0] queue_entry = {pk_chan_q, chan_word[4:1], pk_word_q};
    wire         head_valid0;
    wire         head_valid1;
    wire [135:0] head0;
    wire [135:0] head1;
    wire         write0;
    wire         write1;

    ttt_ebuf_queue #(
        .DEPTH (DEPTH),
        .WIDTH (136)
    ) u_queue0 (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (queue_push0),
        .push_data  (queue_entry),
        .pop        (write0),
        .head_valid (head_valid0),
        .head_data  (head0)
    );

    ttt_ebuf_queue #(
        .DEPTH (DEPTH),
        .WIDTH (136)
    ) u_queue1 (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (queue_push1),
        .push_data  (queue_entry),
        .pop        (write1),
        .head_valid (head_valid1),
        .head_data  (head1)
    );

    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : g_written
            assign write_hit0[c] = write0 && head0[135:132] == c;
            assign write_hit1[c] = write1 && head1[135:132] == c;
        end
    endgenerate

    // read scheduling
    // eligibility is registered, so the channel granted in the previous cycle uses
    // the eligibility of its following word
    reg [CHANNELS-1:0]   eligible_base_q;
    reg [CHANNELS-1:0]   eligible_plus_q;
    reg [CHANNELS*3-1:0] class_base_q;
    reg [CHANNELS*3-1:0] class_plus_q;
    reg [CHANNELS-1:0]   grant_q;
    reg [CHANNELS-1:0]   last_grant;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            eligible_base_q <= {CHANNELS{1'b0}};
            eligible_plus_q <= {CHANNELS{1'b0}};
            class_base_q <= {CHANNELS*3{1'b0}};
            class_plus_q <= {CHANNELS*3{1'b0}};
            grant_q <= {CHANNELS{1'b0}};
            phase <= 1'b0;
        end else begin
            eligible_base_q <= eligible_base;
            eligible_plus_q <= eligible_plus;
            class_base_q <= class_base;
            class_plus_q <= class_plus;
            grant_q <= grant;
            phase <= !phase;
        end
    end

    // the first request at or after the rotating priority
    function [CHANNELS-1:0] rotate_pick;
        input [CHANNELS-1:0] requests;
        input [CHANNELS-1:0] mask;
        reg   [CHANNELS-1:0] above;
        begin
            above = requests & mask;
            if (above != {CHANNELS{1'b0}})
                rotate_pick = above & (~above + 1'b1);
            else
                rotate_pick = requests & (~requests + 1'b1);
        end
    endfunction

    // the channels after the last granted one come first; the mask is formed after the
    // register, out of the grant path
    always @(posedge core_clk) begin
        if (!rst_n)
            last_grant <= {CHANNELS{1'b0}};
        else if (grant != {CHANNELS{1'b0}})
            last_grant <= grant;
    end

    wire [CHANNELS-1:0] priority_mask = ~((last_grant << 1) - 1'b1);

    // a channel whose read pointer has just jumped waits one cycle, since its
    // eligibility was computed from the old pointer
    wire [CHANNELS-1:0] request = ((grant_q & eligible_plus_q) | (~grant_q & eligible_base_q)) & ~jump;

    // requests by class, the lowest class served first and rotating within it
    reg  [CHANNELS*7-1:0] class_request;
    reg  [6:0]            class_active;
    reg  [6:0]            class_first;
    reg  [CHANNELS-1:0]   grant_pick;

    integer k;
    always @* begin
        for (k = 0; k < 7; k = k + 1) begin
            for (i = 0; i < CHANNELS; i = i + 1) begin
                if (grant_q[i])
                    class_request[k*CHANNELS + i] = request[i] && class_plus_q[i*3 +: 3] == k[2:0];
                else
                    class_request[k*CHANNELS + i] = request[i] && class_base_q[i*3 +: 3] == k[2:0];
            end
            class_active[k] = class_request[k*CHANNELS +: CHANNELS] != {CHANNELS{1'b0}};
        end
        for (k = 0; k < 7; k = k + 1)
            class_first[k] = class_active[k] && (class_active & ((7'd1 << k) - 7'd1)) == 7'd0;
        grant_pick = {CHANNELS{1'b0}};
        for (k = 0; k < 7; k = k + 1) begin
            if (class_first[k])
                grant_pick = grant_pick | rotate_pick(class_request[k*CHANNELS +: CHANNELS], priority_mask);
        end
    end

    assign grant = grant_pick;

    reg [3:0] grant_chan;
    reg [5:0] grant_word;

    always @* begin
        grant_chan = 4'd0;
        grant_word = 6'd0;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            if (grant[i]) begin
                grant_chan = grant_chan | i[3:0];
                grant_word = grant_word | read_word[i];
            end
        end
    end

    // a bank writes in every cycle in which it does not read
    wire read_now = request != {CHANNELS{1'b0}};
    wire read0 = read_now && !phase;
    wire read1 = read_now && phase;

    assign write0 = head_valid0 && !read0;
    assign write1 = head_valid1 && !read1;

    // sram inputs, loaded from registers
    wire wdata0_clk;
    wire wdata1_clk;

    ttt_clock_gate u_wdata0_gate (
        .clk         (core_clk),
        .enable      (write0),
        .test_enable (scan_en),
        .gated_clk   (wdata0_clk)
    );

    ttt_clock_gate u_wdata1_gate (
        .clk         (core_clk),
        .enable      (write1),
        .test_enable (scan_en),
        .gated_clk   (wdata1_clk)
    );

    always @(posedge wdata0_clk) begin
        ram0_wdata <= head0[127:0];
    end

    always @(posedge wdata1_clk) begin
        ram1_wdata <= head1[127:0];
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            ram0_ce <= 1'b0;
            ram0_we <= 1'b0;
            ram1_ce <= 1'b0;
            ram1_we <= 1'b0;
        end else begin
            ram0_ce <= read0 || write0;
            ram0_we <= write0;
            ram1_ce <= read1 || write1;
            ram1_we <= write1;
        end
    end

    always @(posedge core_clk) begin
        ram0_addr <= write0 ? head0[135:128] : {grant_chan, grant_word[4:1]};
        ram1_addr <= write1 ? head1[135:128] : {grant_chan, grant_word[4:1]};
    end

    // read tags: issue, array access, data register next to the macro
    reg         issue_valid;
    reg [3:0]   issue_chan;
    reg [1:0]   issue_slot;
    reg         issue_bank;
    reg         access_valid;
    reg [3:0]   access_chan;
    reg [1:0]   access_slot;
    reg         access_bank;
    reg         data_valid;
    reg [3:0]   data_chan;
    reg [1:0]   data_slot;
    reg         data_bank;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            access_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            issue_valid <= read_now;
            access_valid <= issue_valid;
            data_valid <= access_valid;
        end
    end

    always @(posedge core_clk) begin
        issue_chan <= grant_chan;
        issue_slot <= grant_word[1:0];
        issue_bank <= phase;
        access_chan <= issue_chan;
        access_slot <= issue_slot;
        access_bank <= issue_bank;
        data_chan <= access_chan;
        data_slot <= access_slot;
        data_bank <= access_bank;
    end

    wire         rdata0_clk;
    wire         rdata1_clk;
    reg  [127:0] rdata0_q;
    reg  [127:0] rdata1_q;

    ttt_clock_gate u_rdata0_gate (
        .clk         (core_clk),
        .enable      (access_valid && !access_bank),
        .test_enable (scan_en),
        .gated_clk   (rdata0_clk)
    );

    ttt_clock_gate u_rdata1_gate (
        .clk         (core_clk),
        .enable      (access_valid && access_bank),
        .test_enable (scan_en),
        .gated_clk   (rdata1_clk)
    );

    always @(posedge rdata0_clk) begin
        rdata0_q <= ram0_rdata;
    end

    always @(posedge rdata1_clk) begin
        rdata1_q <= ram1_rdata;
    end

    assign land_valid = data_valid;
    assign land_chan = data_chan;
    assign land_slot = data_slot;
    assign land_data = data_bank ? rdata1_q : rdata0_q;

endmodule
