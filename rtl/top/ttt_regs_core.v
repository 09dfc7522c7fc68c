module ttt_regs_core (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        cross_req,
    input  wire [10:0] cross_addr,
    input  wire [16:0] cross_data,
    input  wire        cross_write,
    output reg         cross_ack,
    output reg  [31:0] cross_rdata,
    output reg  [6:0]  event_toggle,
    output reg         reset_flag,
    input  wire        reset_ack,
    output reg         locked_level,
    output reg         configured,
    output reg  [16:0] mf_length,
    output reg  [5:0]  lpf_kp,
    output reg  [5:0]  lpf_ki,
    output reg         lpf_clear,
    output reg         slot_wr_valid,
    output wire [1:0]  slot_wr_slice,
    output wire        slot_wr_page,
    output wire [6:0]  slot_wr_index,
    output wire [4:0]  slot_wr_data,
    output reg         page_sel_valid,
    output wire [1:0]  page_sel_slice,
    output wire        page_sel_value,
    output reg         commit_valid,
    output wire [3:0]  commit_mask,
    output reg         chan_wr_valid,
    output wire [1:0]  chan_wr_slice,
    output wire [3:0]  chan_wr_chan,
    output wire        chan_wr_sdi,
    output reg         flag_clear_valid,
    output wire [1:0]  flag_clear_slice,
    output wire [15:0] flag_clear_mask,
    input  wire [63:0] slice_ovf,
    input  wire [63:0] slice_ufl,
    input  wire [63:0] slice_err,
    input  wire [7:0]  lpf_dropped,
    input  wire        locked,
    input  wire        lock_lost,
    input  wire        lock_gained,
    input  wire        req_clash,
    input  wire [3:0]  swap_done
);

    reg        request_seen;
    reg        command_valid;
    reg [10:0] command_addr;
    reg [16:0] command_data;
    reg        command_write;

    reg [2:0]  event_phase;
    reg [6:0]  event_hold;

    // reset report
    // every core reset sets the flag, and until the AHB side's acknowledge has risen and fallen
    // again the core takes no request and changes no toggle, so that neither a request from before
    // the reset nor the toggles that it cleared reach a side that has not seen the reset
    wire quiet = reset_flag | reset_ack;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            reset_flag <= 1'b1;
        end else if (reset_ack) begin
            reset_flag <= 1'b0;
        end
    end

    // request capture
    // the request is followed while quiet, so one still high when the quiet ends is not new
    wire request_start = cross_req & ~request_seen & ~quiet;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            request_seen  <= 1'b0;
            command_valid <= 1'b0;
            command_addr  <= 11'd0;
            command_data  <= 17'd0;
            command_write <= 1'b0;
        end else begin
            request_seen  <= cross_req;
            command_valid <= request_start;
            if (request_start) begin
                command_addr  <= cross_addr;
                command_data  <= cross_data;
                command_write <= cross_write;
            end
        end
    end

    // command decode
    wire       table_command  = command_addr[10] | command_addr[7];
    wire [4:0] register_index = command_addr[4:0];
    wire       command_store  = command_valid & command_write;
    wire       register_store = command_store & ~table_command;

    wire store_mf_length  = register_store & (register_index == 5'h00);
    wire store_lpf_gain   = register_store & (register_index == 5'h01);
    wire store_commit     = register_store & (register_index == 5'h02);
    wire store_flag_clear = register_store & (register_index[4:2] == 3'b011);
    wire store_lpf_clear  = register_store & (register_index == 5'h11);
    wire store_configured = register_store & (register_index == 5'h12);
    wire store_page_sel   = register_store & (register_index[4:2] == 3'b101);
    wire store_chan_cfg   = command_store & ~command_addr[10] & command_addr[7];
    wire store_slot       = command_store & command_addr[10];

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            mf_length        <= 17'd121600;
            lpf_kp           <= 6'd2;
            lpf_ki           <= 6'd8;
            configured       <= 1'b0;
            lpf_clear        <= 1'b0;
            slot_wr_valid    <= 1'b0;
            page_sel_valid   <= 1'b0;
            commit_valid     <= 1'b0;
            chan_wr_valid    <= 1'b0;
            flag_clear_valid <= 1'b0;
        end else begin
            if (store_mf_length) begin
                mf_length <= command_data[16:0];
            end
            if (store_lpf_gain) begin
                lpf_kp <= command_data[5:0];
                lpf_ki <= command_data[13:8];
            end
            if (store_configured) begin
                configured <= 1'b1;
            end
            lpf_clear        <= store_lpf_clear & command_data[0];
            slot_wr_valid    <= store_slot;
            page_sel_valid   <= store_page_sel;
            commit_valid     <= store_commit;
            chan_wr_valid    <= store_chan_cfg;
            flag_clear_valid <= store_flag_clear;
        end
    end

    // command fields stay in place until the next request, long after their valid pulse
    assign slot_wr_slice    = command_addr[9:8];
    assign slot_wr_page     = command_addr[7];
    assign slot_wr_index    = command_addr[6:0];
    assign slot_wr_data     = command_data[4:0];
    assign page_sel_slice   = command_addr[1:0];
    assign page_sel_value   = command_data[0];
    assign commit_mask      = command_data[3:0];
    assign chan_wr_slice    = command_addr[5:4];
    assign chan_wr_chan     = command_addr[3:0];
    assign chan_wr_sdi      = command_data[0];
    assign flag_clear_slice = command_addr[1:0];
    assign flag_clear_mask  = command_data[15:0];

    // status read and acknowledge
    reg  [31:0] flags_word;
    reg  [15:0] errors_word;

    always @(*) begin
        case (command_addr[1:0])
            2'd0: begin
                flags_word  = {slice_ufl[15:0], slice_ovf[15:0]};
                errors_word = slice_err[15:0];
            end
            2'd1: begin
                flags_word  = {slice_ufl[31:16], slice_ovf[31:16]};
                errors_word = slice_err[31:16];
            end
            2'd2: begin
                flags_word  = {slice_ufl[47:32], slice_ovf[47:32]};
                errors_word = slice_err[47:32];
            end
            default: begin
                flags_word  = {slice_ufl[63:48], slice_ovf[63:48]};
                errors_word = slice_err[63:48];
            end
        endcase
    end

    wire [31:0] status_word = command_addr[4] ? {24'd0, lpf_dropped} : command_addr[3] ? {16'd0, errors_word} : flags_word;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            cross_rdata <= 32'd0;
            cross_ack   <= 1'b0;
        end else begin
            if (command_valid & ~command_write) begin
                cross_rdata <= status_word;
            end
            cross_ack <= command_valid | (cross_ack & cross_req);
        end
    end

    // events leave at most every eight cycles, so that a burst of pulses cannot toggle a bit back before
    // ahb_clk has sampled it; events of the quiet time are held until it ends
    wire [6:0] event_pulse   = {swap_done, req_clash, lock_gained, lock_lost};
    wire       event_release = (event_phase == 3'd0) & ~quiet;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            event_phase  <= 3'd0;
            event_hold   <= 7'd0;
            event_toggle <= 7'd0;
            locked_level <= 1'b0;
        end else begin
            event_phase  <= event_phase + 3'd1;
            locked_level <= locked;
            if (event_release) begin
                event_toggle <= event_toggle ^ (event_hold | event_pulse);
                event_hold   <= 7'd0;
            end else begin
                event_hold <= event_hold | event_pulse;
            end
        end
    end

`ifndef SYNTHESIS
    // The assertions start once a reset has been seen, because registers hold their
    // power-up values until the first clock edge.
    reg reset_seen;

    initial
        reset_seen = 1'b0;

    always @(posedge core_clk)
        if (!core_rst_n)
            reset_seen <= 1'b1;

    // a request seen in the last quiet cycle would be lost
    reg quiet_before;

    always @(posedge core_clk)
        quiet_before <= quiet;

    always @(posedge core_clk) begin
        if (core_rst_n && reset_seen) begin
            assert (!(request_start && cross_ack));
            assert (!(quiet_before && !quiet && request_seen));
        end
    end
`endif

endmodule
