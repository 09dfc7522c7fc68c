module ttt_lpf (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        dmp_valid,
    input  wire [5:0]  dmp_client,
    input  wire [13:0] dmp_cm,
    input  wire [9:0]  dmp_cnd,
    input  wire [5:0]  kp,
    input  wire [5:0]  ki,
    input  wire        clear_dropped,
    output wire [7:0]  dropped,
    output wire        s0_ce,
    output wire        s0_we,
    output wire [6:0]  s0_addr,
    output wire [63:0] s0_wdata,
    input  wire [63:0] s0_rdata,
    output wire        s1_ce,
    output wire        s1_we,
    output wire [7:0]  s1_addr,
    output wire [31:0] s1_wdata,
    input  wire [31:0] s1_rdata,
    output wire        fw_valid,
    output wire [5:0]  fw_client,
    output wire [31:0] fw_word
);

    // update queue
    wire        pending;
    wire        pop;
    wire [29:0] head;

    ttt_lpf_queue u_queue (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .push          (dmp_valid),
        .push_data     ({dmp_client, dmp_cm, dmp_cnd}),
        .pop           (pop),
        .not_empty     (pending),
        .head          (head),
        .clear_dropped (clear_dropped),
        .dropped       (dropped)
    );

    wire [5:0]  head_client = head[29:24];
    wire [23:0] head_sample = head[23:0];

    // update sequence
    // step[n] is set n + 1 cycles after an update leaves the queue. updates
    // start at least 8 cycles apart and every state word is written back
    // before the next update reads it, so two updates of one client need no
    // forwarding path
    reg [10:0] step;

    wire busy = |step[6:0];

    assign pop = pending & ~busy;

    always @(posedge core_clk) begin
        if (!rst_n)
            step <= 11'd0;
        else
            step <= {step[9:0], pop};
    end

    // update in the read and sum steps
    reg [5:0]  front_client;
    reg [23:0] front_sample;
    reg        front_nominal;

    always @(posedge core_clk) begin
        if (pop) begin
            front_client <= head_client;
            front_sample <= head_sample;
        end
    end

    // per-client valid bits
    reg [63:0] client_valid;

    always @(posedge core_clk) begin
        if (!rst_n)
            client_valid <= 64'd0;
        else if (step[0])
            client_valid[front_client] <= 1'b1;
    end

    always @(posedge core_clk) begin
        if (step[0])
            front_nominal <= ~client_valid[front_client];
    end

    // update in the integrator and output steps
    reg [5:0] back_client;
    reg       back_nominal;

    always @(posedge core_clk) begin
        if (step[7]) begin
            back_client <= front_client;
            back_nominal <= front_nominal;
        end
    end

    // read data registers at the memories
    reg [23:0] history_read;
    reg [63:0] state_read;

    always @(posedge core_clk) begin
        history_read <= s1_rdata[23:0];
        state_read <= s0_rdata;
    end

    // history memory: read h3 to h0, write back one word down
    reg        s1_ce_q;
    reg        s1_we_q;
    reg [7:0]  s1_addr_q;
    reg [23:0] s1_wdata_q;

    wire [1:0] history_index = {step[0] | step[3] | step[4], step[1] | step[3] | step[5]};
    wire [23:0] history_value = front_nominal ? front_sample : history_read;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            s1_ce_q <= 1'b0;
            s1_we_q <= 1'b0;
        end else begin
            s1_ce_q <= pop | busy;
            s1_we_q <= |step[6:3];
        end
    end

    always @(posedge core_clk) begin
        if (pop)
            s1_addr_q <= {head_client, 2'd3};
        else
            s1_addr_q <= {front_client, history_index};
        if (step[6])
            s1_wdata_q <= front_sample;
        else
            s1_wdata_q <= history_value;
    end

    assign s1_ce = s1_ce_q;
    assign s1_we = s1_we_q;
    assign s1_addr = s1_addr_q;
    assign s1_wdata = {8'd0, s1_wdata_q};

    // average of 4 r and the four previous samples
    reg [26:0] history_sum;

    wire [26:0] sum_base = step[2] ? {1'b0, front_sample, 2'b00} : history_sum;

    always @(posedge core_clk) begin
        history_sum <= sum_base + {3'd0, history_value};
    end

    wire [23:0] average = history_sum[26:3];
    wire [63:0] target = {average, 40'd0};

    // error against the frequency word
    reg signed [64:0] error;
    reg [63:0]        frequency;

    wire [63:0] frequency_value = front_nominal ? target : state_read;

    always @(posedge core_clk) begin
        error <= {1'b0, target} - {1'b0, frequency_value};
        if (step[6])
            frequency <= frequency_value;
    end

    // gain shifts
    // only the low 64 bits of each shifted error are kept, because I' wraps
    // and F + (e >>> kp) always lies between F and t
    wire signed [64:0] proportional_full = error >>> kp;
    wire signed [64:0] integral_full = error >>> ki;
    wire unused_bits = ^{proportional_full[64], integral_full[64], s1_rdata[31:24]};

    reg [63:0] proportional;
    reg [63:0] integral_step;

    always @(posedge core_clk) begin
        proportional <= proportional_full[63:0];
        integral_step <= integral_full[63:0];
    end

    // integrator and proportional sum
    // the three wide sums run in 32-bit halves over steps 8 to 10. step 8 adds
    // both halves of F + (e >>> kp) and of I + (e >>> ki) without a carry
    // between them, and step 9 adds the carry of each lower half to its upper
    // half, so that no 64-bit carry chain falls in one cycle
    reg [32:0] frequency_low;
    reg [31:0] frequency_high_plain;
    reg [32:0] integrator_low;
    reg [31:0] integrator_high_plain;

    wire [63:0] integrator_value = back_nominal ? 64'd0 : state_read;

    always @(posedge core_clk) begin
        frequency_low <= {1'b0, frequency[31:0]} + {1'b0, proportional[31:0]};
        frequency_high_plain <= frequency[63:32] + proportional[63:32];
        integrator_low <= {1'b0, integrator_value[31:0]} + {1'b0, integral_step[31:0]};
        integrator_high_plain <= integrator_value[63:32] + integral_step[63:32];
    end

    // upper halves, and the lower half of F + (e >>> kp) + I'
    reg [31:0] frequency_high;
    reg [32:0] total_low;

    wire [31:0] integrator_high = integrator_high_plain + {31'd0, integrator_low[32]};
    wire [63:0] integrator_next = {integrator_high, integrator_low[31:0]};

    always @(posedge core_clk) begin
        frequency_high <= frequency_high_plain + {31'd0, frequency_low[32]};
        total_low <= {1'b0, frequency_low[31:0]} + {1'b0, integrator_low[31:0]};
    end

    // upper half of the sum, saturated by its carry and the sign of I'
    reg [63:0] s0_wdata_q;
    reg [63:0] frequency_next;

    wire [32:0] total_high = {1'b0, frequency_high} + {1'b0, s0_wdata_q[63:32]} + {32'd0, total_low[32]};
    wire        total_over = total_high[32] & ~s0_wdata_q[63];
    wire        total_under = ~total_high[32] & s0_wdata_q[63];

    always @(*) begin
        if (total_over)
            frequency_next = {64{1'b1}};
        else if (total_under)
            frequency_next = 64'd0;
        else
            frequency_next = {total_high[31:0], total_low[31:0]};
    end

    // state memory: F and I read, I' and F' written
    reg       s0_ce_q;
    reg       s0_we_q;
    reg [6:0] s0_addr_q;

    wire state_write = step[9] | step[10];

    always @(posedge core_clk) begin
        if (!rst_n) begin
            s0_ce_q <= 1'b0;
            s0_we_q <= 1'b0;
        end else begin
            s0_ce_q <= step[3] | step[5] | state_write;
            s0_we_q <= state_write;
        end
    end

    always @(posedge core_clk) begin
        if (state_write)
            s0_addr_q <= {back_client, step[10]};
        else
            s0_addr_q <= {front_client, step[3]};
        if (step[10])
            s0_wdata_q <= frequency_next;
        else
            s0_wdata_q <= integrator_next;
    end

    assign s0_ce = s0_ce_q;
    assign s0_we = s0_we_q;
    assign s0_addr = s0_addr_q;
    assign s0_wdata = s0_wdata_q;

    // frequency word
    reg        fw_valid_q;
    reg [5:0]  fw_client_q;
    reg [31:0] fw_word_q;

    always @(posedge core_clk) begin
        if (!rst_n)
            fw_valid_q <= 1'b0;
        else
            fw_valid_q <= step[10];
    end

    always @(posedge core_clk) begin
        if (step[10]) begin
            fw_client_q <= back_client;
            fw_word_q <= frequency_next[63:32];
        end else begin
            fw_client_q <= 6'd0;
            fw_word_q <= 32'd0;
        end
    end

    assign fw_valid = fw_valid_q;
    assign fw_client = fw_client_q;
    assign fw_word = fw_word_q;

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
            assert (!(pop && busy));
            assert ((step[7:0] & (step[7:0] - 8'd1)) == 8'd0);
            assert ((step[10:3] & (step[10:3] - 8'd1)) == 8'd0);
        end
    end
`endif

endmodule
