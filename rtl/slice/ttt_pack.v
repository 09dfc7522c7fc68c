module ttt_pack #(
    parameter CHANNELS = 16
) (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cli_valid,
    input  wire [3:0]   cli_chan,
    input  wire         word_valid,
    input  wire [3:0]   word_chan,
    input  wire         mid_valid,
    input  wire [3:0]   mid_chan,
    input  wire         char_valid,
    input  wire [3:0]   char_chan,
    input  wire         done_valid,
    input  wire [3:0]   done_chan,
    input  wire         done_half,
    output wire [3:0]   look_chan,
    output wire         look_half,
    input  wire [7:0]   look_mask,
    input  wire         look_sdi,
    input  wire         look_fresh,
    output wire         xb0_re,
    output wire [6:0]   xb0_raddr,
    input  wire [63:0]  xb0_rdata,
    output wire         xb1_re,
    output wire [6:0]   xb1_raddr,
    input  wire [63:0]  xb1_rdata,
    input  wire         xb0_we,
    input  wire [6:0]   xb0_waddr,
    input  wire         xb1_we,
    input  wire [6:0]   xb1_waddr,
    output reg          pk_valid,
    output reg  [3:0]   pk_chan,
    output reg  [127:0] pk_word
);

    integer i;

    // holding registers, loaded and shifted in turn
    localparam HOLDS = 3;

    // service order
    wire                  pick_valid;
    wire [3:0]            pick_chan;
    wire                  pick_half;
    wire                  pick_urgent;
    wire [2*CHANNELS-1:0] far;
    wire [2*CHANNELS-1:0] waiting;
    wire                  load_start;
    wire                  back;
    wire [1:0]            back_slot;
    reg  [3:0]            hold_chan [0:HOLDS-1];
    reg  [HOLDS-1:0]      hold_half;

    ttt_pack_schedule #(
        .CHANNELS (CHANNELS)
    ) u_schedule (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .cli_valid   (cli_valid),
        .cli_chan    (cli_chan),
        .word_valid  (word_valid),
        .word_chan   (word_chan),
        .mid_valid   (mid_valid),
        .mid_chan    (mid_chan),
        .char_valid  (char_valid),
        .char_chan   (char_chan),
        .xb0_we      (xb0_we),
        .xb0_waddr   (xb0_waddr),
        .xb1_we      (xb1_we),
        .xb1_waddr   (xb1_waddr),
        .done_valid  (done_valid),
        .done_chan   (done_chan),
        .done_half   (done_half),
        .take        (load_start),
        .back        (back),
        .back_chan   (hold_chan[back_slot]),
        .back_half   (hold_half[back_slot]),
        .pick_valid  (pick_valid),
        .pick_chan   (pick_chan),
        .pick_half   (pick_half),
        .pick_urgent (pick_urgent),
        .far         (far),
        .waiting     (waiting)
    );

    // loader
    reg             load_busy;
    reg [1:0]       load_pair;
    reg [3:0]       load_chan;
    reg             load_half;
    reg [1:0]       load_slot;
    reg [1:0]       next_slot;
    reg [HOLDS-1:0] held;
    reg [HOLDS-1:0] pinned;
    wire            take;
    wire            take_last;
    reg [1:0]       shift_slot;
    reg [2:0]       position;

    function [1:0] after;
        input [1:0] slot;
        after = (slot == HOLDS - 1) ? 2'd0 : slot + 2'd1;
    endfunction

    // the registers are loaded in the order in which the shifter takes them, so the next one to
    // load is free once the shifter has ended it, also in the cycle of its last take
    wire load_open = ~load_busy | (load_pair == 2'd3);
    wire load_free = ~held[next_slot] | (take_last & (shift_slot == next_slot));
    wire load_plain = pick_valid & load_open & load_free;

    // give-back
    // an urgent superblock that finds every holding register taken takes back the one that the
    // shifter reaches last, or else the one it reaches next, if the shifter has not started it,
    // its channel is still far from it and has not written into its half since the load, and
    // it is not a register whose load would be dropped for one of the same channel; a load in
    // progress into the chosen register is dropped, and a load in progress into another one
    // holds the give-back off
    wire [1:0] second_slot = after(shift_slot);
    wire [1:0] third_slot = after(second_slot);

    wire [HOLDS-1:0] spare;

    genvar h;
    generate
        for (h = 0; h < HOLDS; h = h + 1) begin : give
            localparam [1:0] SLOT = h;

            reg [4:0] key;
            reg       key_far;
            integer   n;

            always @* begin
                key = {hold_chan[h], hold_half[h]};
                key_far = 1'b0;
                for (n = 0; n < 2 * CHANNELS; n = n + 1)
                    if (key == n[4:0])
                        key_far = far[n];
            end

            assign spare[h] = key_far & held[h] & ~pinned[h] & (hold_chan[h] != pick_chan)
                            & (load_open | (load_slot == SLOT));
        end
    endgenerate

    wire third_ok = spare[third_slot];
    wire second_ok = spare[second_slot];

    assign back_slot = third_ok ? third_slot : second_slot;
    assign back = pick_valid & pick_urgent & ~load_plain & (third_ok | second_ok);
    assign load_start = load_plain | back;

    wire [1:0] load_target = back ? back_slot : next_slot;
    wire       load_first = load_busy & (load_pair == 2'd0);

    always @(posedge core_clk) begin
        if (!rst_n) begin
            load_busy <= 1'b0;
            load_pair <= 2'd0;
            next_slot <= 2'd0;
        end else if (load_start) begin
            load_busy <= 1'b1;
            load_pair <= 2'd0;
            if (!back)
                next_slot <= after(next_slot);
        end else if (load_busy) begin
            load_busy <= (load_pair != 2'd3);
            load_pair <= load_pair + 2'd1;
        end
    end

    always @(posedge core_clk) begin
        if (load_start)
            load_slot <= load_target;
    end

    always @(posedge core_clk) begin
        if (load_start) begin
            load_chan <= pick_chan;
            load_half <= pick_half;
        end
    end

    assign xb0_re = load_busy;
    assign xb0_raddr = {load_chan, load_half, load_pair};
    assign xb1_re = load_busy;
    assign xb1_raddr = {load_chan, load_half, load_pair};

    assign look_chan = load_chan;
    assign look_half = load_half;

    // 513B order
    // control block i goes to the slot counted by the control blocks below it, and data block
    // i to slot i plus the control blocks above it
    reg [7:0]  order_mask;
    reg        order_new;
    reg [2:0]  below;
    reg [2:0]  above;
    reg [23:0] order_slot;
    reg [7:0]  order_more;
    integer    j;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            below = 3'd0;
            above = 3'd0;
            for (j = 0; j < 8; j = j + 1) begin
                if (j < i)
                    below = below + {2'b00, order_mask[j]};
                if (j > i)
                    above = above + {2'b00, order_mask[j]};
            end
            order_slot[3 * i +: 3] = order_mask[i] ? below : i[2:0] + above;
            order_more[i] = order_mask[i] & (above != 3'd0);
        end
    end

    always @(posedge core_clk) begin
        if (!rst_n)
            order_new <= 1'b0;
        else
            order_new <= load_first;
    end

    always @(posedge core_clk) begin
        if (load_first)
            order_mask <= look_mask;
    end

    reg [23:0] write_slot;
    reg [7:0]  write_more;
    reg [7:0]  write_control;

    always @(posedge core_clk) begin
        if (order_new) begin
            write_slot <= order_slot;
            write_more <= order_more;
            write_control <= order_mask;
        end
    end

    // read data, registered next to the macros
    reg        fetch1_valid;
    reg [1:0]  fetch1_slot;
    reg [1:0]  fetch1_pair;
    reg        fetch2_valid;
    reg [1:0]  fetch2_slot;
    reg [1:0]  fetch2_pair;
    reg [63:0] read0;
    reg [63:0] read1;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            fetch1_valid <= 1'b0;
            fetch2_valid <= 1'b0;
        end else begin
            fetch1_valid <= load_busy & ~(back & (load_slot == back_slot));
            fetch2_valid <= fetch1_valid & ~(back & (fetch1_slot == back_slot));
        end
    end

    always @(posedge core_clk) begin
        fetch1_slot <= load_slot;
        fetch1_pair <= load_pair;
        fetch2_slot <= fetch1_slot;
        fetch2_pair <= fetch1_pair;
        read0 <= xb0_rdata;
        read1 <= xb1_rdata;
    end

    // holding registers
    // each block lands in its 513B slot as it arrives, and a slot's valid bit lets the shifter
    // start on a superblock before all of it is in
    wire [2:0]  even_block = {fetch2_pair, 1'b0};
    wire [2:0]  odd_block = {fetch2_pair, 1'b1};
    wire [2:0]  even_slot = write_slot[3 * even_block +: 3];
    wire [2:0]  odd_slot = write_slot[3 * odd_block +: 3];
    wire [63:0] even_data = write_control[even_block] ? {write_more[even_block], even_block, read0[59:0]} : read0;
    wire [63:0] odd_data = write_control[odd_block] ? {write_more[odd_block], odd_block, read1[59:0]} : read1;

    wire [64*8*HOLDS-1:0] hold;
    reg  [8*HOLDS-1:0]    hold_valid;
    reg  [HOLDS-1:0]      hold_fresh;
    reg  [HOLDS-1:0]      hold_flag;
    reg  [HOLDS-1:0]      flag_pending;

    genvar s;
    generate
        for (s = 0; s < 8 * HOLDS; s = s + 1) begin : hold_slot
            localparam [4:0] PLACE = s;
            localparam [1:0] HOLD = PLACE[4:3];
            localparam [2:0] INDEX = PLACE[2:0];

            wire       slot_clk;
            wire       slot_even = (even_slot == INDEX);
            wire       slot_odd = (odd_slot == INDEX);
            reg [63:0] slot_data;

            ttt_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (fetch2_valid & (fetch2_slot == HOLD) & (slot_even | slot_odd)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_data <= slot_odd ? odd_data : even_data;
            end

            assign hold[64 * s +: 64] = slot_data;
        end
    endgenerate

    always @(posedge core_clk) begin
        if (load_start) begin
            hold_chan[load_target] <= pick_chan;
            hold_half[load_target] <= pick_half;
        end
        if (load_first) begin
            hold_fresh[load_slot] <= look_fresh;
            hold_flag[load_slot] <= |look_mask;
        end
    end

    // shifter, take stage
    reg [6:0]  work_fill;
    reg [6:0]  fill [0:CHANNELS-1];
    reg [6:0]  fill_current;
    reg [6:0]  fill_other;

    wire [3:0] current_chan = hold_chan[shift_slot];
    wire [3:0] other_chan = hold_chan[second_slot];

    always @* begin
        fill_current = 7'd0;
        fill_other = 7'd0;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            if (current_chan == i[3:0])
                fill_current = fill[i];
            if (other_chan == i[3:0])
                fill_other = fill[i];
        end
    end

    wire [7:0]   ready = hold_valid[8 * shift_slot +: 8];
    wire         flag_take = flag_pending[shift_slot];
    wire         fresh_take = (position == 3'd0) & hold_fresh[shift_slot];
    wire [6:0]   fill_now = fresh_take ? 7'd0 : work_fill;
    wire [2:0]   position_next = position + 3'd1;
    assign take = ready[position];
    wire         take_two = take & ~flag_take & (position != 3'd7) & ready[position_next] & (fill_now <= 7'd64);
    wire [7:0]   take_length = flag_take ? 8'd65 : (take_two ? 8'd128 : 8'd64);
    wire [7:0]   take_total = {1'b0, fill_now} + take_length;
    assign       take_last = take & (take_two ? (position == 3'd6) : (position == 3'd7));
    wire [63:0]  block_first = hold[64 * {shift_slot, position} +: 64];
    wire [63:0]  block_second = hold[64 * {shift_slot, position_next} +: 64];
    wire [128:0] take_bits = flag_take ? {hold_flag[shift_slot], block_first, 64'd0} : {block_first, take_two ? block_second : 64'd0, 1'b0};

    always @(posedge core_clk) begin
        if (!rst_n) begin
            shift_slot <= 2'd0;
            position <= 3'd0;
            work_fill <= 7'd0;
            for (i = 0; i < CHANNELS; i = i + 1)
                fill[i] <= 7'd0;
        end else begin
            if (take_last) begin
                shift_slot <= second_slot;
                position <= 3'd0;
            end else if (take) begin
                position <= position + (take_two ? 3'd2 : 3'd1);
            end
            if (take_last)
                work_fill <= (held[second_slot] & (other_chan == current_chan)) ? take_total[6:0] : fill_other;
            else if (take)
                work_fill <= take_total[6:0];
            else
                work_fill <= fill_current;
            for (i = 0; i < CHANNELS; i = i + 1)
                if (take && current_chan == i[3:0])
                    fill[i] <= take_total[6:0];
        end
    end

    // holding register state
    always @(posedge core_clk) begin
        if (!rst_n) begin
            held <= {HOLDS{1'b0}};
            hold_valid <= {8*HOLDS{1'b0}};
            flag_pending <= {HOLDS{1'b0}};
        end else begin
            if (take_last)
                held[shift_slot] <= 1'b0;
            if (load_start)
                held[load_target] <= 1'b1;
            if (load_first)
                flag_pending[load_slot] <= ~look_sdi;
            if (take)
                flag_pending[shift_slot] <= 1'b0;
            for (i = 0; i < 8; i = i + 1) begin
                if (fetch2_valid && even_slot == i[2:0])
                    hold_valid[{fetch2_slot, i[2:0]}] <= 1'b1;
                if (fetch2_valid && odd_slot == i[2:0])
                    hold_valid[{fetch2_slot, i[2:0]}] <= 1'b1;
                if (take_last)
                    hold_valid[{shift_slot, i[2:0]}] <= 1'b0;
                if (back)
                    hold_valid[{back_slot, i[2:0]}] <= 1'b0;
            end
        end
    end

    // a holding register is pinned once its channel writes into the half it was loaded from,
    // because the buffer no longer holds that superblock
    genvar r;
    generate
        for (r = 0; r < HOLDS; r = r + 1) begin : pin
            wire [4:0] home = {hold_chan[r], hold_half[r]};
            wire       hit = (xb0_we & (xb0_waddr[6:2] == home)) | (xb1_we & (xb1_waddr[6:2] == home));

            always @(posedge core_clk) begin
                if (!rst_n)
                    pinned[r] <= 1'b0;
                else if (load_start && load_target == r)
                    pinned[r] <= 1'b0;
                else if (held[r] && hit)
                    pinned[r] <= 1'b1;
            end
        end
    endgenerate

    // shifter, coarse stage
    reg         coarse_valid;
    reg [3:0]   coarse_chan;
    reg [128:0] coarse_bits;
    reg [6:0]   coarse_offset;
    reg         coarse_emit;
    reg         coarse_fresh;

    always @(posedge core_clk) begin
        if (!rst_n)
            coarse_valid <= 1'b0;
        else
            coarse_valid <= take;
    end

    always @(posedge core_clk) begin
        coarse_chan <= current_chan;
        coarse_bits <= take_bits;
        coarse_offset <= fill_now;
        coarse_emit <= take_total[7];
        coarse_fresh <= fresh_take;
    end

    wire [127*CHANNELS-1:0] residue;
    reg  [126:0]            stored_residue;

    always @* begin
        stored_residue = 127'd0;
        for (i = 0; i < CHANNELS; i = i + 1)
            if (coarse_chan == i[3:0])
                stored_residue = residue[127 * i +: 127];
    end

    wire [191:0] coarse_shifted = {coarse_bits, 63'd0} >> {coarse_offset[6:3], 3'b000};

    // shifter, fine stage
    // the working register stands in for the residue read in the coarse stage when the
    // previous step was of the same channel, whose context write lands only at the end of
    // this cycle
    reg         fine_valid;
    reg [3:0]   fine_chan;
    reg [191:0] fine_bits;
    reg [2:0]   fine_offset;
    reg         fine_emit;
    reg         fine_fresh;
    reg [126:0] fine_residue;
    reg         last_valid;
    reg [126:0] work_residue;

    always @(posedge core_clk) begin
        if (!rst_n)
            fine_valid <= 1'b0;
        else
            fine_valid <= coarse_valid;
    end

    always @(posedge core_clk) begin
        fine_chan <= coarse_chan;
        fine_bits <= coarse_shifted;
        fine_offset <= coarse_offset[2:0];
        fine_emit <= coarse_emit;
        fine_fresh <= coarse_fresh;
        fine_residue <= stored_residue;
    end

    wire         bypass = last_valid & (pk_chan == fine_chan);
    wire [126:0] residue_in = fine_fresh ? 127'd0 : (bypass ? work_residue : fine_residue);
    wire [191:0] window = {residue_in, 65'd0} | (fine_bits >> fine_offset);
    wire [126:0] residue_out = fine_emit ? {window[63:0], 63'd0} : window[191:65];

    always @(posedge core_clk) begin
        if (fine_valid)
            work_residue <= residue_out;
    end

    genvar c;
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : residue_entry
            localparam [3:0] CHAN = c;

            wire        entry_clk;
            reg [126:0] entry;

            ttt_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (fine_valid & (fine_chan == CHAN)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= residue_out;
            end

            assign residue[127 * c +: 127] = entry;
        end
    endgenerate

    // word register
    always @(posedge core_clk) begin
        if (!rst_n) begin
            pk_valid <= 1'b0;
            last_valid <= 1'b0;
        end else begin
            pk_valid <= fine_valid & fine_emit;
            last_valid <= fine_valid;
        end
    end

    always @(posedge core_clk) begin
        pk_chan <= fine_chan;
        if (fine_valid & fine_emit)
            pk_word <= window[191:64];
    end

    // window check
    // a take never overfills the 192-bit window, so no cycle completes two words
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
        if (rst_n && reset_seen && take)
            assert (take_total <= 8'd192);
    end
`endif

    // overrun check
    // a buffer write never lands on a superblock that is waiting, or on a block of it that the
    // loader has not yet read, and a completion never finds its half still waiting
    reg overrun0;
    reg overrun1;
    reg refill;

    always @* begin
        overrun0 = load_busy & (xb0_waddr[6:2] == {load_chan, load_half}) & (xb0_waddr[1:0] >= load_pair);
        overrun1 = load_busy & (xb1_waddr[6:2] == {load_chan, load_half}) & (xb1_waddr[1:0] >= load_pair);
        refill = 1'b0;
        for (i = 0; i < 2 * CHANNELS; i = i + 1) begin
            overrun0 = overrun0 | (waiting[i] & (xb0_waddr[6:2] == i[4:0]));
            overrun1 = overrun1 | (waiting[i] & (xb1_waddr[6:2] == i[4:0]));
            refill = refill | (waiting[i] & ({done_chan, done_half} == i[4:0]) & ~(load_start & ({pick_chan, pick_half} == i[4:0])));
        end
    end

`ifndef SYNTHESIS
    always @(posedge core_clk) begin
        if (rst_n && reset_seen) begin
            assert (!(xb0_we && overrun0));
            assert (!(xb1_we && overrun1));
            assert (!(done_valid && refill));
        end
    end
`endif

endmodule
