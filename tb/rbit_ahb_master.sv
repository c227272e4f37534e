`timescale 1ns/1ps

module rbit_ahb_master
  import rbit_tb_pkg::*;
(
  input  logic fabric_clk,
  output logic hresetn,
  output logic hsel,
  output logic [11:0] haddr,
  output logic [1:0] htrans,
  output logic hwrite,
  output logic [2:0] hsize,
  output logic [31:0] hwdata,
  output logic hready,
  input  logic hreadyout,
  input  logic hresp,
  input  logic [31:0] hrdata
);

  typedef struct {
    bit valid;
    bit sel;
    logic [1:0] trans;
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    int tag;
    bit after_write;
    int waits;
    bit error_first;
  } transfer_t;

  typedef struct {
    logic [31:0] rdata;
    bit resp;
    int waits;
  } result_t;

  // SETTINGS
  int other_ready_percent = 100;

  // STATE
  transfer_t queue [$];
  transfer_t address_phase;
  transfer_t data_phase;
  result_t results [int];
  int next_tag = 1;
  bit hready_before = 1;
  int reset_left = 4;
  longint transfers = 0;
  bit write_in_data_phase = 0;

  initial begin
    hresetn = 0;
    hsel = 0;
    haddr = '0;
    htrans = '0;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
    hready = 1;
    address_phase = idle_transfer();
    data_phase = idle_transfer();
  end

  function automatic transfer_t idle_transfer();
    transfer_t transfer;
    transfer.valid = 0;
    transfer.sel = 0;
    transfer.trans = 2'b00;
    transfer.write = 0;
    transfer.addr = '0;
    transfer.size = 3'd2;
    transfer.wdata = '0;
    transfer.tag = 0;
    transfer.after_write = 0;
    transfer.waits = 0;
    transfer.error_first = 0;
    return transfer;
  endfunction

  // QUEUEING
  function automatic int push(bit sel, logic [1:0] trans, bit write, logic [11:0] addr, logic [2:0] size, logic [31:0] wdata);
    transfer_t transfer;
    transfer = idle_transfer();
    transfer.valid = 1;
    transfer.sel = sel;
    transfer.trans = trans;
    transfer.write = write;
    transfer.addr = addr;
    transfer.size = size;
    transfer.wdata = wdata;
    transfer.tag = next_tag;
    next_tag++;
    queue.push_back(transfer);
    return transfer.tag;
  endfunction

  function automatic int push_write(logic [11:0] addr, logic [31:0] wdata);
    return push(1, 2'b10, 1, addr, 3'd2, wdata);
  endfunction

  function automatic int push_read(logic [11:0] addr);
    return push(1, 2'b10, 0, addr, 3'd2, '0);
  endfunction

  function automatic void push_idle(int cycles);
    for (int i = 0; i < cycles; i++)
      void'(push(chance(50), chance(50) ? 2'b00 : 2'b01, 1'(random32()), 12'(random32()), 3'(random32()), random32()));
  endfunction

  task automatic wait_tag(int tag);
    while (!results.exists(tag))
      @(posedge fabric_clk);
  endtask

  task automatic wait_done();
    while (queue.size() > 0 || address_phase.valid || data_phase.valid)
      @(posedge fabric_clk);
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] wdata);
    int tag;
    tag = push_write(addr, wdata);
    wait_tag(tag);
    results.delete(tag);
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] rdata);
    int tag;
    tag = push_read(addr);
    wait_tag(tag);
    rdata = results[tag].rdata;
    results.delete(tag);
  endtask

  task automatic reset(int cycles);
    reset_left = cycles;
    while (reset_left > 0 || !hresetn)
      @(posedge fabric_clk);
  endtask

  // DATA PHASE
  function automatic void observe();
    bit addressed;
    if (!data_phase.valid || !data_phase.sel)
      return;
    addressed = data_phase.trans[1];
    if (!addressed) begin
      if (!hreadyout || hresp)
        fail($sformatf("AHB: IDLE or BUSY answered with HREADYOUT %0d HRESP %0d", hreadyout, hresp));
      data_phase.valid = 0;
      return;
    end
    if (!hreadyout) begin
      if (hresp)
        data_phase.error_first = 1;
      else if (data_phase.error_first)
        fail("AHB: wait state with HRESP 0 after the first ERROR cycle");
      data_phase.waits++;
      return;
    end
    if (hresp && !data_phase.error_first)
      fail("AHB: ERROR without its first cycle");
    if (!hresp && data_phase.error_first)
      fail("AHB: first ERROR cycle followed by OKAY");
    results[data_phase.tag] = '{hrdata, hresp, data_phase.waits};
    if (tracing)
      trace_note($sformatf("AHB write %0d at %03x: %08x, resp %0d, waits %0d", data_phase.write, data_phase.addr,
                         data_phase.write ? data_phase.wdata : hrdata, hresp, data_phase.waits));
    transfers++;
    rbit_tb.u_model.ahb_transfer(data_phase.write, data_phase.addr, data_phase.size, data_phase.wdata, hrdata, hresp,
                                 data_phase.waits, data_phase.after_write);
    data_phase.valid = 0;
  endfunction

  // FABRIC CYCLE
  always @(posedge fabric_clk) begin
    #(DRIVE_NS);
    if (reset_left > 0) begin
      if (hresetn)
        rbit_tb.u_model.ahb_reset_start($realtime + fabric_ns - DRIVE_NS);
      hresetn = 0;
      reset_left--;
      address_phase = idle_transfer();
      data_phase = idle_transfer();
      hready_before = 1;
      hsel = 0;
      htrans = 2'b00;
      hready = 1;
    end
    else begin
      bit ready_now;
      if (!hresetn)
        rbit_tb.u_model.ahb_reset_end($realtime);
      hresetn = 1;

      // previous address phase ended
      if (hready_before) begin
        if (data_phase.valid && data_phase.sel && data_phase.trans[1])
          fail("AHB: data phase left without a response");
        data_phase = address_phase;
      end

      // HREADY of this cycle
      if (data_phase.valid && data_phase.sel)
        ready_now = hreadyout;
      else if (data_phase.valid)
        ready_now = chance(other_ready_percent);
      else
        ready_now = 1;
      hready = ready_now;
      write_in_data_phase = data_phase.valid && data_phase.sel && data_phase.write && data_phase.trans[1];
      observe();
      if (data_phase.valid && !data_phase.sel && ready_now)
        data_phase.valid = 0;
      hwdata = data_phase.write ? data_phase.wdata : random32();

      // next address phase
      if (hready_before) begin
        if (queue.size() > 0)
          address_phase = queue.pop_front();
        else
          address_phase = idle_transfer();
        address_phase.after_write = write_in_data_phase;
      end
      hsel = address_phase.sel;
      htrans = address_phase.trans;
      if (address_phase.valid) begin
        haddr = address_phase.addr;
        hwrite = address_phase.write;
        hsize = address_phase.size;
      end
      else begin
        haddr = 12'(random32());
        hwrite = 1'(random32());
        hsize = 3'(random32());
      end
      hready_before = ready_now;
    end
  end

endmodule
