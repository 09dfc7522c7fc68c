module ttt_tb_ahb_master (
  input  wire        ahb_clk,
  output reg         ahb_rst_n = 1'b1,
  output reg         ahb_hsel,
  output reg  [15:0] ahb_haddr,
  output reg  [1:0]  ahb_htrans,
  output reg         ahb_hwrite,
  output reg  [2:0]  ahb_hsize,
  output reg  [31:0] ahb_hwdata,
  input  wire        ahb_hreadyout,
  input  wire        ahb_hresp,
  input  wire [31:0] ahb_hrdata,
  input  wire        ahb_irq
);

  import ttt_model_pkg::*;
  import ttt_tb_pkg::*;

  ttt_ahb_transfer address_phase;
  ttt_ahb_transfer data_phase;
  bit          ready_seen = 1'b1;
  bit          resp_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  bit          ready_before = 1'b1;
  bit          resp_before = 1'b0;
  int          reset_cycles = 0;

  initial begin
    ahb_rst_n = 1'b0;
    drive_idle();
    ahb_hwdata = '0;
  end

  function automatic void drive_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endfunction

  function automatic logic [31:0] to_lanes(logic [31:0] value, int addr, int size);
    case (size)
      0: return {24'h0, value[7:0]} << (8 * (addr % 4));
      1: return {16'h0, value[15:0]} << (8 * (addr % 4));
      default: return value;
    endcase
  endfunction

  function automatic logic [31:0] from_lanes(logic [31:0] data, int addr, int size);
    logic [31:0] shifted;
    shifted = data >> (8 * (addr % 4));
    case (size)
      0: return {24'h0, shifted[7:0]};
      1: return {16'h0, shifted[15:0]};
      default: return data;
    endcase
  endfunction

  always @(negedge ahb_clk) begin
    ahb_cycle++;
    if (ahb_reset_request) begin
      if (reset_cycles > 1 && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0 || ahb_irq !== 1'b0))
        fail($sformatf("AHB reset: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, ahb_irq));
      reset_cycles++;
      ahb_rst_n = 1'b0;
      if (data_phase != null)
        data_phase.done = 1'b1;
      if (address_phase != null)
        address_phase.done = 1'b1;
      data_phase = null;
      address_phase = null;
      drive_idle();
      ready_seen = 1'b1;
      resp_seen = 1'b0;
      ready_before = 1'b1;
      resp_before = 1'b0;
    end else begin
      // no data phase is open after a reset, so a transfer starts at once and waits for ahb_hreadyout
      if (reset_cycles > 0) begin
        ahb_release_cycle = ahb_cycle;
        ready_seen = 1'b1;
      end
      reset_cycles = 0;
      ahb_rst_n = 1'b1;

      // the rising edge that has just passed
      if (data_phase != null) begin
        if (ready_seen) begin
          data_phase.done = 1'b1;
          data_phase.error = resp_seen;
          data_phase.rdata = from_lanes(rdata_seen, data_phase.addr, data_phase.size);
          if (resp_seen && !(resp_before && !ready_before))
            data_phase.error_shape = 1'b0;
          data_phase = null;
        end else begin
          data_phase.waits++;
        end
      end else if (!ready_seen && address_phase != null) begin
        address_phase.address_waits++;
      end
      if (ready_seen) begin
        data_phase = address_phase;
        if (data_phase != null && data_phase.write)
          ahb_hwdata = to_lanes(data_phase.value, data_phase.addr, data_phase.size);
        address_phase = null;
        drive_idle();
        if (ahb_queue.size() > 0) begin
          address_phase = ahb_queue.pop_front();
          address_phase.issued = ahb_cycle;
          ahb_hsel = address_phase.select;
          ahb_haddr = address_phase.addr[15:0];
          ahb_htrans = address_phase.trans[1:0];
          ahb_hwrite = address_phase.write;
          ahb_hsize = address_phase.size[2:0];
        end
      end
    end

    #0.2;
    ready_before = ready_seen;
    resp_before = resp_seen;
    ready_seen = (ahb_hreadyout === 1'b1);
    resp_seen = (ahb_hresp === 1'b1);
    rdata_seen = ahb_hrdata;
  end

endmodule
