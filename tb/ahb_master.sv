// AHB-Lite master for the testbench

module ahb_master
  import dpd_est_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BURST = 4;

  typedef struct {
    logic [7:0] addr;
    logic write;
    logic [2:0] size;
    logic [31:0] wdata;
    logic sel;
    int other_waits;
  } request_t;

  typedef struct {
    logic [31:0] rdata;
    int resp;
    int waits;
  } result_t;

  request_t burst_request [MAX_BURST];
  result_t burst_result [MAX_BURST];

  // Let another slave own the data phase while other_phase is set
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  assign hready = other_phase ? other_ready : hreadyout;

  int unsigned reset_count = 0;
  always @(negedge hresetn)
    reset_count++;

  initial begin
    hsel = 1'b0;
    haddr = 8'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
  end

  // Put noise on every field that the slave must ignore
  task automatic drive_idle();
    logic [31:0] noise;
    noise = random_word();
    hsel = noise[0];
    htrans = {1'b0, noise[1]};
    hwrite = noise[2];
    hsize = noise[5:3] % 3;
    haddr = noise[15:8];
  endtask

  task automatic drive_address(request_t request);
    hsel = request.sel;
    haddr = request.addr;
    htrans = 2'b10;
    hwrite = request.write;
    hsize = request.size;
  endtask

  // Check the fabric outputs while hresetn holds the slave
  task automatic check_in_reset();
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0)
      report_error($sformatf("AHB outputs in reset: hreadyout %b hresp %b hrdata 0x%h (want 1, 0, 0)",
                             hreadyout, hresp, hrdata));
  endtask

  // Run count transfers back to back, each address phase in the data phase before it
  task automatic serve_burst(input int count);
    int unsigned epoch;
    int next_address;
    int in_data;
    int other_count;
    bit error_seen;
    logic ready_now;
    epoch = reset_count;
    next_address = 0;
    in_data = -1;
    other_count = 0;
    error_seen = 0;
    for (int i = 0; i < count; i++)
      burst_result[i] = '{rdata: 32'h0, resp: RESP_ABORTED, waits: 0};
    @(posedge hclk);
    #1;
    while (next_address < count || in_data >= 0) begin
      if (reset_count != epoch) begin
        other_phase = 1'b0;
        drive_idle();
        return;
      end

      // Drive the address phase
      if (next_address < count)
        drive_address(burst_request[next_address]);
      else
        drive_idle();

      // Drive the data phase
      other_phase = 1'b0;
      ready_now = hreadyout;
      hwdata = random_word();
      if (in_data >= 0) begin
        if (burst_request[in_data].write)
          hwdata = burst_request[in_data].wdata;
        if (!burst_request[in_data].sel) begin
          other_phase = 1'b1;
          other_ready = other_count >= burst_request[in_data].other_waits;
          ready_now = other_ready;
        end
      end

      // Sample the response of this cycle
      if ($isunknown({hreadyout, hresp}))
        report_error($sformatf("hreadyout %b hresp %b unknown", hreadyout, hresp));
      if (in_data >= 0 && burst_request[in_data].sel) begin
        if (!hreadyout) begin
          if (hresp)
            error_seen = 1;
          else if (error_seen)
            report_error($sformatf("ERROR response to 0x%h dropped hresp before hreadyout rose",
                                   burst_request[in_data].addr));
          else
            burst_result[in_data].waits++;
        end else begin
          if (hresp && !error_seen)
            report_error($sformatf("ERROR response to 0x%h lasted one cycle, not two",
                                   burst_request[in_data].addr));
          if (!hresp && error_seen)
            report_error($sformatf("ERROR response to 0x%h ended OKAY", burst_request[in_data].addr));
          burst_result[in_data].resp = hresp ? RESP_ERROR : RESP_OKAY;
          burst_result[in_data].rdata = hrdata;
        end
      end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        report_error($sformatf("slave not idle without a transfer: hreadyout %b hresp %b",
                               hreadyout, hresp));
      end

      // Advance the pipeline at the edge that ends this cycle
      if (ready_now) begin
        in_data = next_address < count ? next_address : -1;
        if (next_address < count)
          next_address++;
        error_seen = 0;
        other_count = 0;
      end else begin
        other_count++;
      end

      @(posedge hclk);
      #1;
    end
    other_phase = 1'b0;
    drive_idle();
  endtask

  // Serve every burst from one process. Verilator copies a task into each of its callers,
  // and the engine is large.
  int unsigned posted = 0;
  int unsigned served = 0;
  int burst_length = 0;

  initial begin
    forever begin
      wait (served != posted);
      serve_burst(burst_length);
      served = posted;
    end
  end

  // Run count transfers from burst_request back to back
  task automatic run_burst(input int count);
    if (served != posted)
      report_error("testbench fault: two threads drive the AHB master at once");
    burst_length = count;
    posted++;
    wait (served == posted);
  endtask

  task automatic transfer(input logic [7:0] addr, input logic write, input logic [31:0] wdata,
                          input logic [2:0] size, input logic sel, output logic [31:0] rdata,
                          output int resp, output int waits);
    burst_request[0] = '{addr: addr, write: write, size: size, wdata: wdata, sel: sel, other_waits: 2};
    run_burst(1);
    rdata = burst_result[0].rdata;
    resp = burst_result[0].resp;
    waits = burst_result[0].waits;
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] rdata, output int resp,
                      output int waits);
    transfer(addr, 1'b0, 32'h0, 3'd2, 1'b1, rdata, resp, waits);
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] wdata, output int resp,
                       output int waits);
    logic [31:0] unused;
    transfer(addr, 1'b1, wdata, 3'd2, 1'b1, unused, resp, waits);
  endtask

  // Hold the bus idle, checking the outputs whenever hresetn is low
  task automatic idle_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge hclk);
      #1;
      drive_idle();
      hwdata = random_word();
      if (!hresetn)
        check_in_reset();
    end
  endtask
endmodule
