module ttt_regs_ahb (
    input  wire        ahb_clk,
    input  wire        ahb_rst_n,
    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    // an AHB-Lite slave needs only htrans[1]
    // verilator lint_off UNUSEDSIGNAL
    input  wire [1:0]  ahb_htrans,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output reg         ahb_hresp,
    output reg  [31:0] ahb_hrdata,
    output reg         ahb_irq,
    input  wire        reset_flag,
    output reg         reset_ack,
    input  wire        configured,
    input  wire        locked,
    input  wire [6:0]  event_toggle,
    input  wire [3:0]  core_page,
    output reg         cross_req,
    output reg  [10:0] cross_addr,
    output reg  [16:0] cross_data,
    output reg         cross_write,
    input  wire        cross_ack,
    input  wire [31:0] cross_rdata
);

    // held low until the synchronized reset releases, so that a transfer started after ahb_rst_n rises waits
    reg  ready_q;

    assign ahb_hreadyout = ready_q & ahb_rst_n;


    localparam [31:0] BLOCK_ID        = 32'h5454_0001;
    localparam [16:0] MF_LENGTH_RESET = 17'd121600;
    localparam [16:0] MF_LENGTH_MIN   = 17'd1024;
    localparam [5:0]  KP_RESET        = 6'd2;
    localparam [5:0]  KI_RESET        = 6'd8;

    // word addresses on the crossing
    localparam [10:0] MF_LENGTH_COMMAND  = 11'h040;
    localparam [10:0] LPF_GAIN_COMMAND   = 11'h041;
    localparam [10:0] CONFIGURED_COMMAND = 11'h052;
    localparam [10:0] PAGE_SEL_COMMAND   = 11'h054;

    localparam [2:0] REPLAY_MF_LENGTH  = 3'd0;
    localparam [2:0] REPLAY_LPF_GAIN   = 3'd1;
    localparam [2:0] REPLAY_CHAN_CFG   = 3'd2;
    localparam [2:0] REPLAY_SLOT       = 3'd3;
    localparam [2:0] REPLAY_PAGE_SEL   = 3'd4;
    localparam [2:0] REPLAY_CONFIGURED = 3'd5;

    // reset value of a looked-up entry
    localparam [1:0] RESET_ZERO      = 2'd0;
    localparam [1:0] RESET_MF_LENGTH = 2'd1;
    localparam [1:0] RESET_LPF_GAIN  = 2'd2;

    reg  [15:0] phase_addr;
    reg         phase_write;
    reg  [2:0]  phase_size;

    reg         write_irq_status;
    reg         write_irq_enable;
    reg         write_scratch;
    reg         write_mf_length;
    reg         write_lpf_gain;
    reg         write_commit;
    reg         write_chan_cfg;
    reg         write_slot;
    reg         write_core;

    reg  [7:0]  irq_status;
    reg  [7:0]  irq_enable;
    reg  [31:0] scratch;
    reg  [3:0]  switch_pending;
    reg  [3:0]  active_page;
    reg  [16:0] mf_length_copy;
    reg  [5:0]  kp_copy;
    reg  [5:0]  ki_copy;
    reg  [63:0] chan_cfg_copy;

    reg         cross_drain;
    reg         cross_fresh;

    reg         replay_walk;
    reg         replay_issued;
    reg  [2:0]  replay_step;
    reg  [9:0]  replay_count;
    reg  [10:0] replay_addr;
    reg  [16:0] replay_data;
    reg  [1:0]  replay_kind;
    reg         replay_last;
    reg         item_valid;
    reg  [1:0]  item_kind;
    reg         item_final;
    reg  [10:0] item_addr;
    reg  [16:0] item_data;

    reg         core_up_seen;
    reg  [6:0]  event_seen;
    reg  [6:0]  event_prev;
    reg  [3:0]  core_page_seen;

    // data phase
    wire phase_wait  = ~ready_q & ~ahb_hresp;
    wire phase_error = ~ready_q & ahb_hresp;
    wire accept      = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire decide      = accept | phase_wait;

    wire [15:0] access_addr  = phase_wait ? phase_addr : ahb_haddr;
    wire        access_write = phase_wait ? phase_write : ahb_hwrite;
    wire [2:0]  access_size  = phase_wait ? phase_size : ahb_hsize;

    // address decode
    wire [5:0] word_index = access_addr[7:2];
    wire       ahb_page   = access_addr[15:8] == 8'h00;
    wire       small_page = access_addr[15:8] == 8'h01;
    wire       slot_area  = (access_addr[15:12] == 4'h1) & (access_addr[8:2] < 7'd80);

    wire hit_id           = ahb_page & (word_index == 6'h00);
    wire hit_status       = ahb_page & (word_index == 6'h01);
    wire hit_irq_status   = ahb_page & (word_index == 6'h02);
    wire hit_irq_enable   = ahb_page & (word_index == 6'h03);
    wire hit_scratch      = ahb_page & (word_index == 6'h04);
    wire hit_mf_length    = small_page & (word_index == 6'h00);
    wire hit_lpf_gain     = small_page & (word_index == 6'h01);
    wire hit_commit       = small_page & (word_index == 6'h02);
    wire hit_slice_flags  = small_page & (word_index[5:2] == 4'h1);
    wire hit_slice_errors = small_page & (word_index[5:2] == 4'h2);
    wire hit_slice_clear  = small_page & (word_index[5:2] == 4'h3);
    wire hit_lpf_status   = small_page & (word_index == 6'h10);
    wire hit_lpf_clear    = small_page & (word_index == 6'h11);
    wire hit_chan_cfg     = access_addr[15:8] == 8'h02;
    wire hit_slot         = slot_area & ~access_addr[9];
    wire hit_slot_active  = slot_area & access_addr[9];

    wire ahb_side        = hit_id | hit_status | hit_irq_status | hit_irq_enable | hit_scratch;
    wire status_register = hit_slice_flags | hit_slice_errors | hit_lpf_status;
    wire core_side       = hit_mf_length | hit_lpf_gain | hit_commit | status_register | hit_slice_clear
                         | hit_lpf_clear | hit_chan_cfg | hit_slot | hit_slot_active;
    wire read_only       = hit_id | hit_status | status_register | hit_slot_active;
    wire status_read     = status_register & ~access_write;
    wire data_check      = access_write & (hit_mf_length | hit_commit);

    wire size_error = access_size[2]
                    | (access_size[1:0] == 2'b11)
                    | (access_size[0] & access_addr[0])
                    | (access_size[1] & (access_addr[1:0] != 2'b00));

    // write data checks, made in the cycle after the address phase
    wire [16:0] length_value = ahb_hwdata[16:0];
    wire        length_ok    = (length_value[2:0] == 3'd0) & (length_value >= MF_LENGTH_MIN) & (length_value <= MF_LENGTH_RESET);
    wire        commit_clash = |(ahb_hwdata[3:0] & switch_pending);
    wire        slot_locked  = switch_pending[access_addr[11:10]];

    // core reset report
    // core_up falls when the core's reset flag is seen and rises when the acknowledge drops after the
    // flag has cleared, and the core stays quiet until it sees that drop; it also stays low until the
    // synchronizers have filled after an AHB reset
    wire core_up = ~reset_flag & ~reset_ack & ~cross_fresh;

    always @(posedge ahb_clk) begin
        if (!ahb_rst_n) begin
            reset_ack <= 1'b0;
        end else begin
            reset_ack <= reset_flag;
        end
    end

    // crossing state
    wire write_launch   = write_core;
    wire cross_idle     = ~cross_req & ~cross_drain;
    wire core_ready     = core_up & configured & cross_idle & ~write_launch;
    wire status_capture = cross_req & cross_ack & ~cross_write;

    // no ERROR before the synchronizers have filled after an AHB reset
    wire access_error = ~(ahb_side | core_side)
                      | size_error
                      | (access_write & read_only)
                      | (core_side & (access_size != 3'd2))
                      | (core_side & ~core_up & ~cross_fresh)
                      | (access_write & hit_slot & slot_locked)
                      | (phase_wait & access_write & hit_mf_length & ~length_ok)
                      | (phase_wait & access_write & hit_commit & commit_clash);

    wire access_hold = status_read ? ~status_capture : core_side & (~core_ready | (~phase_wait & data_check));
    wire access_done = decide & ~access_error & ~access_hold;

    always @(posedge ahb_clk) begin
        if (!ahb_rst_n) begin
            ready_q <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else if (phase_error) begin
            ready_q <= 1'b1;
        end else if (decide) begin
            ready_q <= ~access_error & ~access_hold;
            ahb_hresp     <= access_error;
        end else begin
            ready_q <= 1'b1;
            ahb_hresp     <= 1'b0;
        end
    end

    always @(posedge ahb_clk) begin
        if (decide) begin
            phase_addr  <= access_addr;
            phase_write <= access_write;
            phase_size  <= access_size;
        end
    end

    // writes that end in the next cycle
    always @(posedge ahb_clk) begin
        if (!ahb_rst_n) begin
            write_irq_status <= 1'b0;
            write_irq_enable <= 1'b0;
            write_scratch    <= 1'b0;
            write_mf_length  <= 1'b0;
            write_lpf_gain   <= 1'b0;
            write_commit     <= 1'b0;
            write_chan_cfg   <= 1'b0;
            write_slot       <= 1'b0;
            write_core       <= 1'b0;
        end else begin
            write_irq_status <= access_done & access_write & hit_irq_status;
            write_irq_enable <= access_done & access_write & hit_irq_enable;
            write_scratch    <= access_done & access_write & hit_scratch;
            write_mf_length  <= access_done & access_write & hit_mf_length;
            write_lpf_gain   <= access_done & access_write & hit_lpf_gain;
            write_commit     <= access_done & access_write & hit_commit;
            write_chan_cfg   <= access_done & access_write & hit_chan_cfg;
            write_slot       <= access_done & access_write & hit_slot;
            write_core       <= access_done & access_write & core_side;
        end
    end

    // byte lanes
    wire [3:0]  byte_lanes  = 4'b0001 << phase_addr[1:0];
    wire [3:0]  half_lanes  = phase_addr[1] ? 4'b1100 : 4'b0011;
    wire [3:0]  write_lanes = phase_size[1] ? 4'b1111 : phase_size[0] ? half_lanes : byte_lanes;
    wire [31:0] lane_mask   = {{8{write_lanes[3]}}, {8{write_lanes[2]}}, {8{write_lanes[1]}}, {8{write_lanes[0]}}};

    // events from the core
    wire [6:0] core_event     = (event_seen ^ event_prev) & {7{core_up}};
    wire [3:0] swap_event     = core_event[6:3];
    wire       replay_settled = replay_issued & configured;

    // AHB-side registers
    wire [7:0]  irq_set             = {swap_event, core_event[2], replay_settled, core_event[1], core_event[0]};
    wire [7:0]  irq_clear           = {8{write_irq_status & write_lanes[0]}} & ahb_hwdata[7:0];
    wire [7:0]  irq_status_next     = (irq_status & ~irq_clear) | irq_set;
    wire [7:0]  irq_enable_next     = (write_irq_enable & write_lanes[0]) ? ahb_hwdata[7:0] : irq_enable;
    wire [31:0] scratch_next        = write_scratch ? (scratch & ~lane_mask) | (ahb_hwdata & lane_mask) : scratch;
    wire [3:0]  commit_set          = {4{write_commit}} & ahb_hwdata[3:0];
    wire [3:0]  switch_pending_next = ((switch_pending & ~swap_event) | commit_set) & {4{core_up & configured}};

    // the select follows the core's page while the core is configured, and is written into the core by a
    // replay otherwise
    wire [3:0]  active_page_next    = configured ? core_page_seen : active_page;

    always @(posedge ahb_clk) begin
        if (!ahb_rst_n) begin
            irq_status     <= 8'd0;
            irq_enable     <= 8'd0;
            scratch        <= 32'd0;
            switch_pending <= 4'd0;
            active_page    <= 4'd0;
            ahb_irq        <= 1'b0;
        end else begin
            irq_status     <= irq_status_next;
            irq_enable     <= irq_enable_next;
            scratch        <= scratch_next;
            switch_pending <= switch_pending_next;
            active_page    <= active_page_next;
            ahb_irq        <= |(irq_status & irq_enable);
        end
    end

    // toggles of a resetting core can reach the synchronizer a cycle before core_up falls, so they are
    // compared one cycle late, and the history follows the synchronizer while core_up was low.
    // the core's page is taken one cycle late as well: a core reset clears it in the edge that clears
    // configured, and configured must stop the follow first.
    always @(posedge ahb_clk) begin
        if (!ahb_rst_n) begin
            core_up_seen   <= 1'b0;
            event_seen     <= 7'd0;
            event_prev     <= 7'd0;
            core_page_seen <= 4'd0;
        end else begin
            core_up_seen   <= core_up;
            event_seen     <= event_toggle;
            event_prev     <= core_up_seen ? event_seen : event_toggle;
            core_page_seen <= core_page;
        end
    end

    // kept copies
    wire [1:0] access_slice  = access_addr[11:10];
    wire [1:0] written_slice = phase_addr[11:10];
    wire       standby_page  = ~active_page[written_slice];
    wire [9:0] slot_read     = replay_walk ? replay_count : {access_slice, access_addr[9] ~^ active_page[access_slice], access_addr[8:2]};
    wire [5:0] chan_read     = replay_walk ? replay_count[5:0] : access_addr[7:2];
    wire [4:0] slot_entry;
    wire       chan_entry    = chan_cfg_copy[chan_read];

    ttt_regs_slot_copy u_slot_copy (
        .clk            (ahb_clk),
        .rst_n          (ahb_rst_n),
        .write_valid    (write_slot),
        .write_location ({written_slice, standby_page, phase_addr[8:2]}),
        .write_entry    (ahb_hwdata[4:0]),
        .read_location  (slot_read),
        .read_entry     (slot_entry)
    );

    always @(posedge ahb_clk) begin
        if (!ahb_rst_n) begin
            mf_length_copy <= MF_LENGTH_RESET;
            kp_copy        <= KP_RESET;
            ki_copy        <= KI_RESET;
            chan_cfg_copy  <= 64'd0;
        end else begin
            if (write_mf_length) begin
                mf_length_copy <= ahb_hwdata[16:0];
            end
            if (write_lpf_gain) begin
                kp_copy <= ahb_hwdata[5:0];
                ki_copy <= ahb_hwdata[13:8];
            end
            if (write_chan_cfg) begin
                chan_cfg_copy[phase_addr[7:2]] <= ahb_hwdata[0];
            end
        end
    end

    // read data
    wire [31:0] status_word = {20'd0, switch_pending_next, 4'd0, irq_status_next[3], locked, configured, core_up};

    wire [31:0] read_value = ({32{hit_id}} & BLOCK_ID)
                           | ({32{hit_status}} & status_word)
                           | ({32{hit_irq_status}} & {24'd0, irq_status_next})
                           | ({32{hit_irq_enable}} & {24'd0, irq_enable_next})
                           | ({32{hit_scratch}} & scratch_next)
                           | ({32{hit_mf_length}} & {15'd0, mf_length_copy})
                           | ({32{hit_lpf_gain}} & {18'd0, ki_copy, 2'd0, kp_copy})
                           | ({32{hit_chan_cfg}} & {31'd0, chan_entry})
                           | ({32{hit_slot | hit_slot_active}} & {27'd0, slot_entry});

    always @(posedge ahb_clk) begin
        if (!ahb_rst_n) begin
            ahb_hrdata <= 32'd0;
        end else if (status_capture) begin
            ahb_hrdata <= cross_rdata;
        end else if (decide & ~access_write) begin
            ahb_hrdata <= read_value;
        end
    end

    // replay sequencer
    always @(*) begin
        // the configured command
        replay_addr    = CONFIGURED_COMMAND;
        replay_data    = 17'd0;
        replay_kind    = RESET_ZERO;
        replay_last    = 1'b1;
        case (replay_step)
            REPLAY_MF_LENGTH: begin
                replay_addr    = MF_LENGTH_COMMAND;
                replay_data    = mf_length_copy;
                replay_kind    = RESET_MF_LENGTH;
            end
            REPLAY_LPF_GAIN: begin
                replay_addr    = LPF_GAIN_COMMAND;
                replay_data    = {3'd0, ki_copy, 2'd0, kp_copy};
                replay_kind    = RESET_LPF_GAIN;
            end
            REPLAY_CHAN_CFG: begin
                replay_addr    = {5'b00010, replay_count[5:0]};
                replay_data    = {16'd0, chan_entry};
                replay_last    = replay_count[5:0] == 6'd63;
            end
            REPLAY_SLOT: begin
                replay_addr    = {1'b1, replay_count};
                replay_data    = {12'd0, slot_entry};
                replay_last    = replay_count == {3'd7, 7'd79};
            end
            REPLAY_PAGE_SEL: begin
                replay_addr    = PAGE_SEL_COMMAND | {9'd0, replay_count[1:0]};
                replay_data    = {16'd0, active_page[replay_count[1:0]]};
                replay_last    = replay_count[1:0] == 2'd3;
            end
            default: begin
            end
        endcase
    end

    // a looked-up entry is registered before it is compared with its reset value, so that the table read,
    // which also serves ahb_haddr, stays off the launch path
    wire [16:0] item_reset    = item_kind == RESET_MF_LENGTH ? MF_LENGTH_RESET
                              : item_kind == RESET_LPF_GAIN ? {3'd0, KI_RESET, 2'd0, KP_RESET} : 17'd0;
    wire        item_needed   = item_final | (item_data != item_reset);
    wire        replay_start  = ~replay_walk & ~item_valid & ~replay_issued & core_up & ~configured;
    wire        replay_launch = item_valid & item_needed & cross_idle & ~write_launch;
    wire        item_taken    = item_valid & (~item_needed | replay_launch);
    wire        replay_lookup = replay_walk & (~item_valid | item_taken);

    always @(posedge ahb_clk) begin
        if (!ahb_rst_n || !core_up) begin
            replay_walk   <= 1'b0;
            replay_issued <= 1'b0;
            replay_step   <= REPLAY_MF_LENGTH;
            replay_count  <= 10'd0;
            item_valid    <= 1'b0;
            item_kind     <= RESET_ZERO;
            item_final    <= 1'b0;
        end else begin
            if (replay_start) begin
                replay_walk  <= 1'b1;
                replay_step  <= REPLAY_MF_LENGTH;
                replay_count <= 10'd0;
            end else if (replay_lookup) begin
                if (replay_step == REPLAY_CONFIGURED) begin
                    replay_walk <= 1'b0;
                end else if (replay_last) begin
                    replay_step  <= replay_step + 3'd1;
                    replay_count <= 10'd0;
                end else if (replay_step == REPLAY_SLOT && replay_count[6:0] == 7'd79) begin
                    replay_count <= {replay_count[9:7] + 3'd1, 7'd0};
                end else begin
                    replay_count <= replay_count + 10'd1;
                end
            end

            if (replay_lookup) begin
                item_valid <= 1'b1;
                item_kind  <= replay_kind;
                item_final <= replay_step == REPLAY_CONFIGURED;
            end else if (item_taken) begin
                item_valid <= 1'b0;
            end

            if (item_taken && item_final) begin
                replay_issued <= 1'b1;
            end
            if (configured) begin
                replay_issued <= 1'b0;
            end
        end
    end

    always @(posedge ahb_clk) begin
        if (replay_lookup) begin
            item_addr <= replay_addr;
            item_data <= replay_data;
        end
    end

    // crossing
    wire        status_launch = phase_wait & status_read & core_ready;
    wire        cross_launch  = write_launch | status_launch | replay_launch;
    wire [10:0] phase_command = {phase_addr[12:10], write_slot ? standby_page : phase_addr[9], phase_addr[8:2]};

    always @(posedge ahb_clk) begin
        if (!ahb_rst_n) begin
            cross_req   <= 1'b0;
            cross_write <= 1'b0;
            cross_drain <= 1'b1;
            cross_fresh <= 1'b1;
        end else if (cross_launch) begin
            cross_req   <= 1'b1;
            cross_write <= ~status_launch;
        end else if (cross_req & (cross_ack | ~core_up)) begin
            cross_req   <= 1'b0;
            cross_drain <= 1'b1;
        end else if (cross_drain & ~cross_ack) begin
            cross_drain <= 1'b0;
            cross_fresh <= 1'b0;
        end
    end

    always @(posedge ahb_clk) begin
        if (cross_launch) begin
            cross_addr <= replay_launch ? item_addr : phase_command;
            cross_data <= replay_launch ? item_data : ahb_hwdata[16:0];
        end
    end

    always @(posedge ahb_clk) begin
        if (ahb_rst_n) begin
            assert (!cross_launch || cross_idle);
        end
    end

endmodule
