module ttt_reset_probe #(
  parameter string NAME = "",
  parameter int    WIDTH = 1
) (
  input wire             clk,
  input wire [WIDTH-1:0] value,
  input wire             judged,
  input wire             in_reset,
  input wire             expected_valid,
  input wire [WIDTH-1:0] expected
);

  longint samples = 0;
  longint unknown = 0;
  longint off = 0;
  longint checked = 0;
  longint in_reset_samples = 0;
  realtime first_unknown = -1;
  realtime first_off = -1;
  logic [WIDTH-1:0] off_value;

  always @(posedge clk) begin
    if (judged) begin
      samples++;
      if (in_reset)
        in_reset_samples++;
      if ($isunknown(value)) begin
        unknown++;
        if (first_unknown < 0)
          first_unknown = $realtime;
      end
      if (expected_valid) begin
        checked++;
        if (value !== expected) begin
          off++;
          if (first_off < 0) begin
            first_off = $realtime;
            off_value = value;
          end
        end
      end
    end
  end

  always @(ttt_reset_tb.report)
    $display("RESET PORT %s samples %0d in_reset %0d unknown %0d first_unknown_ns %0.3f checked %0d off %0d first_off_ns %0.3f off_value %h",
             NAME, samples, in_reset_samples, unknown, first_unknown, checked, off, first_off, off_value);

endmodule

module ttt_reset_tb;

  real period_ns = 0.714449;
  real ahb_period_ns = 2.0;
  // rising edges of core_clk after core_rst_n falls until the payload ports are 0
  int  payload_reset_edges = 1;
  // rising edges of core_clk after core_rst_n falls until the frequency words are 0
  int  fw_reset_edges = 1;

  reg core_clk = 1'b0;
  reg ahb_clk = 1'b0;
  // unknown at power-up, asserted just after
  reg core_rst_n = 1'bx;
  reg ahb_rst_n = 1'bx;

  // idle inputs
  wire        cli_valid = 1'b0;
  wire [3:0]  cli_chan = 4'd0;
  wire [99:0] cli_data = 100'd0;
  // requests run around the core reset alone, so that the payload ports answer when it comes
  reg         frm_word = 1'b0;
  bit         requests_on = 1'b0;
  wire        frm_mfs = 1'b0;
  wire        frm_oh = 1'b0;
  wire [6:0]  frm_ts = 7'd0;
  wire        dmp_valid = 1'b0;
  wire [5:0]  dmp_client = 6'd0;
  wire [13:0] dmp_cm = 14'd0;
  wire [9:0]  dmp_cnd = 10'd0;
  wire        ahb_hsel = 1'b0;
  wire [15:0] ahb_haddr = 16'd0;
  wire [1:0]  ahb_htrans = 2'b00;
  wire        ahb_hwrite = 1'b0;
  wire [2:0]  ahb_hsize = 3'd2;
  wire [31:0] ahb_hwdata = 32'd0;
  wire        ahb_hready = 1'b1;

  wire        pay_valid [4];
  wire [79:0] pay_data [4];
  wire        fw_valid;
  wire [5:0]  fw_client;
  wire [31:0] fw_word;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        ahb_irq;
  wire [37:0] scan_out;

  ttt_mapper dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (38'd0),
    .scan_out      (scan_out),
    .cli0_valid    (cli_valid),
    .cli0_chan     (cli_chan),
    .cli0_data     (cli_data),
    .cli1_valid    (cli_valid),
    .cli1_chan     (cli_chan),
    .cli1_data     (cli_data),
    .cli2_valid    (cli_valid),
    .cli2_chan     (cli_chan),
    .cli2_data     (cli_data),
    .cli3_valid    (cli_valid),
    .cli3_chan     (cli_chan),
    .cli3_data     (cli_data),
    .pay0_valid    (pay_valid[0]),
    .pay0_data     (pay_data[0]),
    .pay1_valid    (pay_valid[1]),
    .pay1_data     (pay_data[1]),
    .pay2_valid    (pay_valid[2]),
    .pay2_data     (pay_data[2]),
    .pay3_valid    (pay_valid[3]),
    .pay3_data     (pay_data[3]),
    .frm_word      (frm_word),
    .frm_mfs       (frm_mfs),
    .frm_oh        (frm_oh),
    .frm_ts        (frm_ts),
    .dmp_valid     (dmp_valid),
    .dmp_client    (dmp_client),
    .dmp_cm        (dmp_cm),
    .dmp_cnd       (dmp_cnd),
    .fw_valid      (fw_valid),
    .fw_client     (fw_client),
    .fw_word       (fw_word),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq)
  );

  // clocks run from the start, the AHB clock with its own phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("payload_reset_edges=%d", payload_reset_edges));
    void'($value$plusargs("fw_reset_edges=%d", fw_reset_edges));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(ahb_period_ns / 3.0);
    forever begin
      #(ahb_period_ns / 2.0);
      ahb_clk = ~ahb_clk;
    end
  end

  always @(negedge core_clk)
    frm_word <= requests_on;

  // edges since the last request; every answer has come after 16
  int  quiet_edges = 0;

  always @(posedge core_clk)
    quiet_edges <= frm_word ? 0 : quiet_edges + 1;

  // judging windows
  // Each reset acts at the first rising edge of its clock after it is asserted, and the
  // sample at the next edge shows the result; from then on every output is judged.
  // An output with a value in reset is held to it while the raw reset is low, and to its
  // idle value after reset. Without markers the timing generator never locks, so every
  // answered word is stuff and the payload data stays 0 also in the request stream.
  int  core_edges_in_reset = 0;
  int  ahb_edges_in_reset = 0;
  int  ahb_edges_up = 0;
  bit  core_started = 1'b0;
  bit  ahb_started = 1'b0;
  event report;

  always @(posedge core_clk)
    core_edges_in_reset <= core_rst_n ? 0 : core_edges_in_reset + 1;

  always @(posedge ahb_clk) begin
    ahb_edges_in_reset <= ahb_rst_n ? 0 : ahb_edges_in_reset + 1;
    ahb_edges_up <= ahb_rst_n ? ahb_edges_up + 1 : 0;
  end

  wire core_settled = !core_rst_n && core_edges_in_reset >= 1;
  wire ahb_settled = !ahb_rst_n && ahb_edges_in_reset >= 1;
  wire core_judged = (core_started || core_settled) && (core_rst_n || core_edges_in_reset >= 1);
  wire payload_judged = (core_started || core_settled) && (core_rst_n || core_edges_in_reset >= payload_reset_edges);
  wire fw_judged = (core_started || core_settled) && (core_rst_n || core_edges_in_reset >= fw_reset_edges);
  wire ahb_judged = (ahb_started || ahb_settled) && (ahb_rst_n || ahb_edges_in_reset >= 1);

  always @(posedge core_clk)
    if (core_settled)
      core_started <= 1'b1;

  always @(posedge ahb_clk)
    if (ahb_settled)
      ahb_started <= 1'b1;

  // the synchronized AHB reset releases at the second edge after ahb_rst_n rises, and
  // ahb_hreadyout rises with it
  wire ahb_ready_expected = ahb_rst_n && ahb_edges_up >= 2;

  // payload
  for (genvar s = 0; s < 4; s++) begin : g_slice
    ttt_reset_probe #(.NAME($sformatf("pay%0d_valid", s)), .WIDTH(1)) u_valid (
      .clk (core_clk), .value (pay_valid[s]), .judged (payload_judged), .in_reset (!core_rst_n),
      .expected_valid (payload_judged && (!core_rst_n || quiet_edges >= 16)), .expected (1'b0));
    ttt_reset_probe #(.NAME($sformatf("pay%0d_data", s)), .WIDTH(80)) u_data (
      .clk (core_clk), .value (pay_data[s]), .judged (payload_judged), .in_reset (!core_rst_n),
      .expected_valid (payload_judged), .expected (80'd0));
  end

  // frequency words
  ttt_reset_probe #(.NAME("fw_valid"), .WIDTH(1)) u_fw_valid (
    .clk (core_clk), .value (fw_valid), .judged (fw_judged), .in_reset (!core_rst_n), .expected_valid (fw_judged), .expected (1'b0));
  ttt_reset_probe #(.NAME("fw_client"), .WIDTH(6)) u_fw_client (
    .clk (core_clk), .value (fw_client), .judged (fw_judged), .in_reset (!core_rst_n), .expected_valid (fw_judged), .expected (6'd0));
  ttt_reset_probe #(.NAME("fw_word"), .WIDTH(32)) u_fw_word (
    .clk (core_clk), .value (fw_word), .judged (fw_judged), .in_reset (!core_rst_n), .expected_valid (fw_judged), .expected (32'd0));

  // AHB-Lite
  ttt_reset_probe #(.NAME("ahb_hreadyout"), .WIDTH(1)) u_hreadyout (
    .clk (ahb_clk), .value (ahb_hreadyout), .judged (ahb_judged), .in_reset (!ahb_rst_n), .expected_valid (ahb_judged),
    .expected (ahb_ready_expected));
  ttt_reset_probe #(.NAME("ahb_hresp"), .WIDTH(1)) u_hresp (
    .clk (ahb_clk), .value (ahb_hresp), .judged (ahb_judged), .in_reset (!ahb_rst_n), .expected_valid (ahb_judged), .expected (1'b0));
  ttt_reset_probe #(.NAME("ahb_irq"), .WIDTH(1)) u_irq (
    .clk (ahb_clk), .value (ahb_irq), .judged (ahb_judged), .in_reset (!ahb_rst_n), .expected_valid (ahb_judged), .expected (1'b0));
  ttt_reset_probe #(.NAME("ahb_hrdata"), .WIDTH(32)) u_hrdata (
    .clk (ahb_clk), .value (ahb_hrdata), .judged (ahb_judged), .in_reset (!ahb_rst_n), .expected_valid (1'b0), .expected (32'd0));

  // scan
  ttt_reset_probe #(.NAME("scan_out"), .WIDTH(38)) u_scan_out (
    .clk (core_clk), .value (scan_out), .judged (core_judged), .in_reset (!core_rst_n), .expected_valid (core_judged), .expected (38'd0));

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    // both resets from power-up, released apart from the clock edges
    #(period_ns * 0.05);
    core_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    core_cycles(64);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    #(ahb_period_ns * 0.45);
    ahb_rst_n = 1'b1;
    $display("RESET PHASE both released at %0.3f ns, payload ports judged from reset edge %0d", $realtime,
             payload_reset_edges + 1);
    core_cycles(4000);

    // core reset alone, in a stream of payload requests
    requests_on = 1'b1;
    core_cycles(100);
    #(period_ns * 0.6);
    core_rst_n = 1'b0;
    $display("RESET PHASE core asserted at %0.3f ns", $realtime);
    core_cycles(48);
    #(period_ns * 0.2);
    core_rst_n = 1'b1;
    core_cycles(200);
    requests_on = 1'b0;
    core_cycles(3000);

    // AHB reset alone
    #(ahb_period_ns * 0.7);
    ahb_rst_n = 1'b0;
    $display("RESET PHASE ahb asserted at %0.3f ns", $realtime);
    repeat (24) @(posedge ahb_clk);
    #(ahb_period_ns * 0.35);
    ahb_rst_n = 1'b1;
    core_cycles(2000);

    -> report;
    #1;
    $display("RESET RECORD END at %0.3f ns", $realtime);
    $finish;
  end

endmodule
