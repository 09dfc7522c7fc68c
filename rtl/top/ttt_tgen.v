module ttt_tgen (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [16:0] mf_length,
    input  wire        configured,
    input  wire        frm_word,
    input  wire        frm_mfs,
    input  wire        frm_oh,
    output wire        req_word,
    output wire        req_oh,
    output wire        req_latch,
    output wire        req_jc_zero,
    output wire        locked,
    output wire        lock_lost,
    output wire        lock_gained,
    output wire        req_clash,
    output wire        iss_valid,
    output wire [3:0]  iss_index_low,
    output wire        iss_first,
    output wire        iss_set,
    output wire        iss_round,
    output wire        iss_stuff
);

    localparam [4:0]  AHEAD = 5'd24;
    localparam [16:0] SET_WORD = 17'd32;
    localparam [16:0] LATCH_WORD = 17'd512;
    localparam [16:0] LENGTH_AT_RESET = 17'd121600;
    localparam [16:0] LAST_AT_RESET = 17'd121599;

    reg [16:0] length;
    reg [16:0] last_index;
    reg [16:0] request_index;
    reg        request_at_zero;
    reg        request_at_latch;
    reg        aligned;
    reg        lock;
    reg        restored;
    reg        in_place_seen;
    reg        lost_pulse;
    reg        gained_pulse;
    reg        clash_pulse;
    reg        decode_word;
    reg        decode_oh;
    reg        decode_latch;
    reg        decode_jc_zero;
    reg        compute_align;
    reg        compute_lock;
    reg [16:0] compute_index;
    reg [4:0]  outstanding;
    reg        issue_valid;
    reg [3:0]  issue_index_low;
    reg        issue_first;
    reg        issue_set;
    reg        issue_round;
    reg        issue_stuff;

    // last word index of the multiframe
    // the length is copied next to the counters first, because the register file sits at the
    // far side of the strip
    always @(posedge clk) begin
        if (!rst_n) begin
            length <= LENGTH_AT_RESET;
            last_index <= LAST_AT_RESET;
        end else begin
            length <= mf_length;
            last_index <= length - 17'd1;
        end
    end

    // after a core reset nothing is mapped until the register file has replayed the slot maps
    // and channel formats, which takes one crossing per entry and can outlast the relock
    always @(posedge clk) begin
        if (!rst_n)
            restored <= 1'b0;
        else
            restored <= configured;
    end

    // request counter and marker judgement
    // the compares against words 0 and 512 are kept in flops, so that the late frm_word only
    // steers a few gates
    wire request_wraps = (request_index >= last_index);
    wire request_before_latch = (request_index == LATCH_WORD - 17'd1);
    wire marker = frm_word & frm_mfs;
    wire first_marker = marker & !aligned;
    wire misplaced = marker & aligned & !request_at_zero;
    wire in_place = marker & aligned & request_at_zero;
    wire missing = frm_word & !frm_mfs & aligned & request_at_zero;
    wire align = first_marker | misplaced;
    wire leave = lock & (misplaced | missing);
    wire gain = !lock & in_place & in_place_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_index <= 17'd0;
            request_at_zero <= 1'b1;
            request_at_latch <= 1'b0;
            aligned <= 1'b0;
            lock <= 1'b0;
            in_place_seen <= 1'b0;
        end else begin
            if (align) begin
                request_index <= 17'd1;
                request_at_zero <= 1'b0;
                request_at_latch <= 1'b0;
            end else if (frm_word && request_wraps) begin
                request_index <= 17'd0;
                request_at_zero <= 1'b1;
                request_at_latch <= 1'b0;
            end else if (frm_word) begin
                request_index <= request_index + 17'd1;
                request_at_zero <= 1'b0;
                request_at_latch <= request_before_latch;
            end

            if (first_marker)
                aligned <= 1'b1;

            if (leave)
                lock <= 1'b0;
            else if (gain)
                lock <= 1'b1;

            if (align || missing || gain)
                in_place_seen <= 1'b0;
            else if (in_place && !lock)
                in_place_seen <= 1'b1;
        end
    end

    // events for the register file
    always @(posedge clk) begin
        if (!rst_n) begin
            lost_pulse <= 1'b0;
            gained_pulse <= 1'b0;
            clash_pulse <= 1'b0;
        end else begin
            lost_pulse <= leave;
            gained_pulse <= gain;
            clash_pulse <= frm_word & frm_oh;
        end
    end

    // request decode
    always @(posedge clk) begin
        if (!rst_n) begin
            decode_word <= 1'b0;
            decode_oh <= 1'b0;
            decode_latch <= 1'b0;
            decode_jc_zero <= 1'b1;
        end else begin
            decode_word <= frm_word;
            decode_oh <= frm_oh & !frm_word;
            decode_latch <= frm_word & !frm_mfs & request_at_latch;
            decode_jc_zero <= !(lock & restored);
        end
    end

    // compute side
    // it runs one cycle behind the request side, on the decoded request, the alignment and the
    // lock of the cycle before, so that the wire from the framer port ends at a flop. a request
    // always releases a word, so outstanding climbs to AHEAD after reset and stays there.
    // an alignment moves the compute index by the same amount as the request counter, which
    // puts it outstanding words (plus this cycle's issue) past word 0.
    always @(posedge clk) begin
        if (!rst_n) begin
            compute_align <= 1'b0;
            compute_lock <= 1'b0;
        end else begin
            compute_align <= align;
            compute_lock <= lock & restored;
        end
    end

    wire issue = (outstanding < AHEAD) | decode_word;
    wire compute_wraps = (compute_index >= last_index);

    always @(posedge clk) begin
        if (!rst_n) begin
            compute_index <= 17'd0;
            outstanding <= 5'd0;
        end else begin
            if (compute_align)
                compute_index <= {12'd0, outstanding} + {16'd0, issue};
            else if (issue && compute_wraps)
                compute_index <= 17'd0;
            else if (issue)
                compute_index <= compute_index + 17'd1;

            if (issue && !decode_word)
                outstanding <= outstanding + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_index_low <= 4'd0;
            issue_first <= 1'b0;
            issue_set <= 1'b0;
            issue_round <= 1'b0;
            issue_stuff <= 1'b0;
        end else begin
            issue_valid <= issue;
            issue_index_low <= compute_index[3:0];
            issue_first <= issue & (compute_index == 17'd0);
            issue_set <= issue & (compute_index == SET_WORD);
            issue_round <= issue & (compute_index[2:0] == 3'd0);
            issue_stuff <= issue & !compute_lock;
        end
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
        if (rst_n && reset_seen) begin
            assert (outstanding <= AHEAD);
            assert (request_at_zero == (request_index == 17'd0));
            assert (request_at_latch == (request_index == LATCH_WORD));
        end
    end
`endif

    assign req_word = decode_word;
    assign req_oh = decode_oh;
    assign req_latch = decode_latch;
    assign req_jc_zero = decode_jc_zero;
    assign locked = lock;
    assign lock_lost = lost_pulse;
    assign lock_gained = gained_pulse;
    assign req_clash = clash_pulse;
    assign iss_valid = issue_valid;
    assign iss_index_low = issue_index_low;
    assign iss_first = issue_first;
    assign iss_set = issue_set;
    assign iss_round = issue_round;
    assign iss_stuff = issue_stuff;

endmodule
