module ttt_lpf_queue (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push,
    input  wire [29:0] push_data,
    input  wire        pop,
    output wire        not_empty,
    output wire [29:0] head,
    input  wire        clear_dropped,
    output wire [7:0]  dropped
);

    reg [5:0] write_index;
    reg [5:0] read_index;
    reg [6:0] count;
    reg [7:0] dropped_count;

    wire full = count[6];
    wire accept = push & ~full;
    wire drop = push & full;

    // entries
    // each entry is clocked only when it is written, which saves the clock
    // power and the enable multiplexers of 1,920 mostly idle flops
    wire [29:0] entry [0:63];

    genvar index;
    generate
        for (index = 0; index < 64; index = index + 1) begin : g_entry
            wire write_enable = accept & (write_index == index);
            wire entry_clk;
            reg [29:0] data;

            ttt_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (write_enable),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign entry[index] = data;
        end
    endgenerate

    assign head = entry[read_index];
    assign not_empty = (count != 7'd0);

    // pointers and occupancy
    always @(posedge core_clk) begin
        if (!rst_n) begin
            write_index <= 6'd0;
            read_index <= 6'd0;
            count <= 7'd0;
        end else begin
            if (accept)
                write_index <= write_index + 6'd1;
            if (pop)
                read_index <= read_index + 6'd1;
            if (accept && !pop)
                count <= count + 7'd1;
            else if (pop && !accept)
                count <= count - 7'd1;
        end
    end

    // dropped updates
    always @(posedge core_clk) begin
        if (!rst_n)
            dropped_count <= 8'd0;
        else if (clear_dropped)
            dropped_count <= {7'd0, drop};
        else if (drop && dropped_count != 8'd255)
            dropped_count <= dropped_count + 8'd1;
    end

    assign dropped = dropped_count;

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
            assert (!(pop && count == 7'd0));
            assert (count <= 7'd64);
        end
    end
`endif

endmodule
