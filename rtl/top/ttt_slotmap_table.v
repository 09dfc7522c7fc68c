module ttt_slotmap_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        wr_valid,
    input  wire        wr_page,
    input  wire [6:0]  wr_index,
    input  wire [4:0]  wr_data,
    input  wire        sel_valid,
    input  wire        sel_value,
    input  wire        commit,
    input  wire        iss_valid,
    input  wire        iss_first,
    input  wire        iss_set,
    input  wire        iss_round,
    input  wire        iss_stuff,
    input  wire [3:0]  iss_index_low,
    input  wire        req_latch,
    input  wire [6:0]  jc_ts,
    output wire        sch_valid,
    output wire        sch_first,
    output wire        sch_set,
    output wire        sch_round,
    output wire        sch_stuff,
    output wire [3:0]  sch_ts_chan,
    output wire [9:0]  own_valid,
    output wire [39:0] owner,
    output wire [6:0]  ts,
    output wire        jc_owner_valid,
    output wire [3:0]  jc_owner,
    output wire        swap_done,
    output wire        active_page
);

    localparam SLOTS = 80;
    localparam LANES = 10;
    localparam ROUND_WORDS = 8;
    localparam GROUPS = 10;
    localparam GROUP_SLOTS = 8;

    wire [4:0] page0 [0:SLOTS-1];
    wire [4:0] page1 [0:SLOTS-1];
    reg        word_valid;
    reg        word_first;
    reg        word_set;
    reg        word_round;
    reg        word_stuff;
    reg [3:0]  word_index;
    reg        middle_valid;
    reg        middle_first;
    reg        middle_set;
    reg        middle_round;
    reg        middle_stuff;
    reg [3:0]  middle_index;
    reg        out_valid;
    reg        out_first;
    reg        out_set;
    reg        out_round;
    reg        out_stuff;
    reg [3:0]  out_index;
    reg        active;
    reg        requested;
    reg        armed;
    reg [3:0]  group_index [0:GROUPS-1];
    reg [GROUPS-1:0] group_page;
    reg        announced;
    reg        swapped;
    reg        next_active;
    reg        next_armed;
    reg [3:0]  partial [0:GROUPS-1];
    reg [3:0]  partial_next [0:GROUPS-1];
    reg [79:0] match;
    reg        match0;
    reg        match1;
    reg [15:0] lane_select;
    reg [4:0]  lane_entry;
    reg [9:0]  lane_valid_next;
    reg [39:0] lane_owner_next;
    reg [9:0]  lane_valid;
    reg [39:0] lane_owner;
    reg [6:0]  ts_count;
    reg [6:0]  jc_slot;
    reg [4:0]  jc_entry0;
    reg [4:0]  jc_entry1;
    reg        jc_valid;
    reg [3:0]  jc_channel;
    integer    match_slot;
    integer    jc_index;
    integer    lane;
    integer    round;
    integer    group;
    integer    member;
    integer    stage_group;
    integer    copy;

    // page entries
    // each entry has its own clock gate in place of the hold multiplexer of its five flops.
    // the gate opens during reset to clear the entries synchronously.
    wire [79:0] wr_hit = 80'd1 << wr_index;
    wire [4:0]  entry_data = rst_n ? wr_data : 5'd0;

    genvar entry;
    generate
        for (entry = 0; entry < SLOTS; entry = entry + 1) begin : g_entry
            wire      page0_clk;
            wire      page1_clk;
            reg [4:0] page0_entry;
            reg [4:0] page1_entry;

            ttt_clock_gate u_gate0 (
                .clk         (clk),
                .enable      (!rst_n | (wr_valid & !wr_page & wr_hit[entry])),
                .test_enable (scan_en),
                .gated_clk   (page0_clk)
            );

            ttt_clock_gate u_gate1 (
                .clk         (clk),
                .enable      (!rst_n | (wr_valid & wr_page & wr_hit[entry])),
                .test_enable (scan_en),
                .gated_clk   (page1_clk)
            );

            always @(posedge page0_clk)
                page0_entry <= entry_data;

            always @(posedge page1_clk)
                page1_entry <= entry_data;

            assign page0[entry] = page0_entry;
            assign page1[entry] = page1_entry;
        end
    endgenerate

    // issued word, registered next to the table
    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_first <= 1'b0;
            word_set <= 1'b0;
            word_round <= 1'b0;
            word_stuff <= 1'b0;
        end else begin
            word_valid <= iss_valid;
            word_first <= iss_first;
            word_set <= iss_set;
            word_round <= iss_round;
            word_stuff <= iss_stuff;
        end
        word_index <= iss_index_low;
        for (copy = 0; copy < GROUPS; copy = copy + 1)
            group_index[copy] <= iss_index_low;
    end

    // arming and page swap
    wire set_now = word_valid & word_set;
    wire arm_now = set_now & (requested | commit);
    wire swap_now = word_valid & word_first & armed;

    always @(*) begin
        next_active = active;
        if (sel_valid)
            next_active = sel_value;
        else if (swap_now)
            next_active = !active;

        next_armed = armed;
        if (swap_now)
            next_armed = 1'b0;
        else if (arm_now)
            next_armed = 1'b1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            requested <= 1'b0;
            armed <= 1'b0;
            group_page <= {GROUPS{1'b0}};
            announced <= 1'b0;
            swapped <= 1'b0;
        end else begin
            active <= next_active;
            armed <= next_armed;
            group_page <= {GROUPS{next_active ^ next_armed}};

            if (arm_now)
                requested <= 1'b0;
            else if (commit)
                requested <= 1'b1;

            if (req_latch)
                announced <= active ^ armed;

            swapped <= swap_now;
        end
    end

    // ts of channel (index mod 16) in the next page, counted in two stages
    // each group of eight slots has its own copy of the word index and of the page to count,
    // which repeats active ^ armed, so that no flop drives selects across the whole table.
    // both pages are compared and the page picks one match bit a slot. a word after the set
    // word is counted on the armed page.
    always @(*) begin
        for (match_slot = 0; match_slot < SLOTS; match_slot = match_slot + 1) begin
            match0 = page0[match_slot][4] & (page0[match_slot][3:0] == group_index[match_slot / GROUP_SLOTS]);
            match1 = page1[match_slot][4] & (page1[match_slot][3:0] == group_index[match_slot / GROUP_SLOTS]);
            match[match_slot] = group_page[match_slot / GROUP_SLOTS] ? match1 : match0;
        end
    end

    always @(*) begin
        for (group = 0; group < GROUPS; group = group + 1) begin
            partial_next[group] = 4'd0;
            for (member = 0; member < GROUP_SLOTS; member = member + 1)
                partial_next[group] = partial_next[group] + {3'd0, match[GROUP_SLOTS * group + member]};
        end
    end

    always @(posedge clk) begin
        for (stage_group = 0; stage_group < GROUPS; stage_group = stage_group + 1)
            partial[stage_group] <= partial_next[stage_group];
    end

    wire [4:0] pair0 = {1'b0, partial[0]} + {1'b0, partial[1]};
    wire [4:0] pair1 = {1'b0, partial[2]} + {1'b0, partial[3]};
    wire [4:0] pair2 = {1'b0, partial[4]} + {1'b0, partial[5]};
    wire [4:0] pair3 = {1'b0, partial[6]} + {1'b0, partial[7]};
    wire [4:0] pair4 = {1'b0, partial[8]} + {1'b0, partial[9]};
    wire [5:0] quad0 = {1'b0, pair0} + {1'b0, pair1};
    wire [5:0] quad1 = {1'b0, pair2} + {1'b0, pair3};
    wire [6:0] total = {1'b0, quad0} + {1'b0, quad1} + {2'd0, pair4};

    // lane owners from the active page, in two stages
    // the select is decoded from the page that is active once this word has passed the swap,
    // so word 0 of a switched multiframe already reads the new page.
    always @(posedge clk)
        lane_select <= 16'd1 << {next_active, word_index[2:0]};

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            lane_entry = 5'd0;
            for (round = 0; round < ROUND_WORDS; round = round + 1) begin
                lane_entry = lane_entry | ({5{lane_select[round]}} & page0[LANES * round + lane]);
                lane_entry = lane_entry | ({5{lane_select[ROUND_WORDS + round]}} & page1[LANES * round + lane]);
            end
            lane_valid_next[lane] = lane_entry[4];
            lane_owner_next[4 * lane +: 4] = lane_entry[3:0];
        end
    end

    always @(posedge clk) begin
        lane_valid <= lane_valid_next;
        lane_owner <= lane_owner_next;
        ts_count <= total;
    end

    // word flags travel with the count
    always @(posedge clk) begin
        if (!rst_n) begin
            middle_valid <= 1'b0;
            middle_first <= 1'b0;
            middle_set <= 1'b0;
            middle_round <= 1'b0;
            middle_stuff <= 1'b0;
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_set <= 1'b0;
            out_round <= 1'b0;
            out_stuff <= 1'b0;
        end else begin
            middle_valid <= word_valid;
            middle_first <= word_first;
            middle_set <= word_set;
            middle_round <= word_round;
            middle_stuff <= word_stuff;
            out_valid <= middle_valid;
            out_first <= middle_first;
            out_set <= middle_set;
            out_round <= middle_round;
            out_stuff <= middle_stuff;
        end
        middle_index <= word_index;
        out_index <= middle_index;
    end

    // owner of the requested JC slot in the announced page
    // the slot is registered next to the table, and the lookup has a cycle of its own. both
    // pages are read and the announced one is taken last, so its flop drives one choice.
    always @(posedge clk)
        jc_slot <= jc_ts;

    wire [80:0] jc_hit = 81'd1 << jc_slot;
    wire        unused_jc_hit = jc_hit[0];

    always @(*) begin
        jc_entry0 = 5'd0;
        jc_entry1 = 5'd0;
        for (jc_index = 0; jc_index < SLOTS; jc_index = jc_index + 1) begin
            jc_entry0 = jc_entry0 | ({5{jc_hit[jc_index + 1]}} & page0[jc_index]);
            jc_entry1 = jc_entry1 | ({5{jc_hit[jc_index + 1]}} & page1[jc_index]);
        end
    end

    wire [4:0] jc_entry = announced ? jc_entry1 : jc_entry0;

    always @(posedge clk) begin
        jc_valid <= jc_entry[4];
        jc_channel <= jc_entry[3:0];
    end

`ifndef SYNTHESIS
    // The assertions start once a reset has been seen, because registers hold their
    // power-up values until the first clock edge.
    reg reset_seen;

    initial
        reset_seen = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            reset_seen <= 1'b1;

    always @(posedge clk) begin
        if (rst_n && reset_seen && wr_valid)
            assert (wr_index < SLOTS);
        if (rst_n && reset_seen)
            assert (group_page == {GROUPS{active ^ armed}});
    end
`endif

    assign sch_valid = out_valid;
    assign sch_first = out_first;
    assign sch_set = out_set;
    assign sch_round = out_round;
    assign sch_stuff = out_stuff;
    assign sch_ts_chan = out_index;
    assign own_valid = lane_valid;
    assign owner = lane_owner;
    assign ts = ts_count;
    assign jc_owner_valid = jc_valid;
    assign jc_owner = jc_channel;
    assign swap_done = swapped;
    assign active_page = active;

endmodule
