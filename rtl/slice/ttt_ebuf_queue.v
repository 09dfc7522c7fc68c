module ttt_ebuf_queue #(
    parameter DEPTH = 9,
    parameter WIDTH = 136
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data
);

    localparam [3:0] LAST_ENTRY = DEPTH[3:0] - 4'd1;
    localparam [3:0] ENTRIES = DEPTH[3:0];

    reg  [3:0]             head;
    reg  [3:0]             tail;
    reg  [3:0]             count;
    wire [WIDTH*DEPTH-1:0] entries;

    // pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 4'd0;
            tail <= 4'd0;
            count <= 4'd0;
        end else begin
            if (push)
                tail <= (tail == LAST_ENTRY) ? 4'd0 : tail + 4'd1;
            if (pop)
                head <= (head == LAST_ENTRY) ? 4'd0 : head + 4'd1;
            if (push && !pop)
                count <= count + 4'd1;
            else if (pop && !push)
                count <= count - 4'd1;
        end
    end

    assign head_valid = count != 4'd0;

    // entries, each behind its own clock gate
    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire             entry_clk;
            reg  [WIDTH-1:0] entry;

            ttt_clock_gate u_gate (
                .clk         (clk),
                .enable      (push && tail == e),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_data;
            end

            assign entries[e*WIDTH +: WIDTH] = entry;
        end
    endgenerate

    reg [WIDTH-1:0] head_entry;

    integer i;
    always @* begin
        head_entry = {WIDTH{1'b0}};
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (head == i[3:0])
                head_entry = entries[i*WIDTH +: WIDTH];
        end
    end

    assign head_data = head_entry;

    // the depth is half the channels plus one, which the bank alternation never exceeds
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
        if (rst_n && reset_seen)
            assert (!(push && !pop && count == ENTRIES));
    end
`endif

endmodule
