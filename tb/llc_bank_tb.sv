`timescale 1ns/1ps

module llc_bank_tb;

  import llc_bench_pkg::*;

  llc_bench_if bus ();

  // clocks
  logic           clk = 1'b0;
  logic           pclk = 1'b0;
  logic           tck = 1'b0;

  // the resets start high and fall at the first copy, so that asynchronous resets see an edge
  logic           rst_n = 1'b1;
  logic           presetn = 1'b1;
  logic           trst_n = 1'b1;

  // design inputs
  logic           req_valid = 1'b0;
  logic [1:0]     req_opcode = '0;
  logic [3:0]     req_id = '0;
  logic [41:0]    req_addr = '0;
  logic [511:0]   req_wdata = '0;
  logic           rsp_ready = 1'b0;
  logic           fill_valid = 1'b0;
  logic [3:0]     fill_id = '0;
  logic [41:6]    fill_addr = '0;
  logic [1:0]     fill_state = '0;
  logic [511:0]   fill_data = '0;
  logic           vict_ready = 1'b0;
  logic           psel = 1'b0;
  logic           penable = 1'b0;
  logic           pwrite = 1'b0;
  logic [11:0]    paddr = '0;
  logic [31:0]    pwdata = '0;
  logic           tms = 1'b1;
  logic           tdi = 1'b0;
  logic           test_mode = 1'b0;
  logic           scan_en = 1'b0;
  logic [15:0]    scan_in = '0;

  // design outputs
  wire            req_ready;
  wire            rsp_valid;
  wire  [3:0]     rsp_id;
  wire  [1:0]     rsp_opcode;
  wire            rsp_hit;
  wire  [1:0]     rsp_state;
  wire            rsp_error;
  wire  [511:0]   rsp_data;
  wire            fill_ready;
  wire            vict_valid;
  wire  [41:6]    vict_addr;
  wire            vict_dirty;
  wire            vict_error;
  wire  [511:0]   vict_data;
  wire  [31:0]    prdata;
  wire            pready;
  wire            pslverr;
  wire            tdo;
  wire  [15:0]    scan_out;

  llc_bank dut (
    .clk        (clk),
    .pclk       (pclk),
    .tck        (tck),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .trst_n     (trst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_opcode (req_opcode),
    .req_id     (req_id),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_id     (rsp_id),
    .rsp_opcode (rsp_opcode),
    .rsp_hit    (rsp_hit),
    .rsp_state  (rsp_state),
    .rsp_error  (rsp_error),
    .rsp_data   (rsp_data),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_id    (fill_id),
    .fill_addr  (fill_addr),
    .fill_state (fill_state),
    .fill_data  (fill_data),
    .vict_valid (vict_valid),
    .vict_ready (vict_ready),
    .vict_addr  (vict_addr),
    .vict_dirty (vict_dirty),
    .vict_error (vict_error),
    .vict_data  (vict_data),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks; the three are asynchronous, so each starts at its own odd offset
  initial begin
    void'($value$plusargs("period_ns=%f", bus.period_ns));
    #0.21;
    forever begin
      clk = 1'b1;
      #(bus.period_ns / 2.0);
      clk = 1'b0;
      #(bus.period_ns / 2.0);
    end
  end

  initial begin
    #3.3;
    forever begin
      pclk = ~pclk;
      #5.0;
    end
  end

  // tck runs only while the bench asks for it
  initial begin
    #7.1;
    forever begin
      if (bus.tck_run) begin
        tck = 1'b1;
        #5.0;
        tck = 1'b0;
        #5.0;
      end else begin
        #1.0;
      end
    end
  end

  // A pulse armed by the class is driven here at its own offset from the rising edge, since the copy on the
  // falling edge cannot make a reset shorter than a cycle. The copy leaves rst_n alone while the pulse is low.
  bit rst_pulse_low = 1'b0;

  always @(posedge clk) begin
    if (bus.rst_pulse_armed) begin
      bus.rst_pulse_armed = 1'b0;
      #(bus.rst_pulse_delay_ns);
      rst_pulse_low = 1'b1;
      rst_n = 1'b0;
      #(bus.rst_pulse_width_ns);
      rst_pulse_low = 1'b0;
      rst_n = bus.rst_n;
    end
  end

  // Processes here never wait on interface members that the class writes, because the simulator release in
  // use does not always wake them on such a write. Inputs are copied on the falling edge of clk, so the design
  // sees every change, resets included, half a cycle ahead of the rising edge that samples it.
  always @(negedge clk) begin
    if (!rst_pulse_low)
      rst_n = bus.rst_n;
    presetn = bus.presetn;
    trst_n = bus.trst_n;
    req_valid = bus.req_valid;
    req_opcode = bus.req_opcode;
    req_id = bus.req_id;
    req_addr = bus.req_addr;
    req_wdata = bus.req_wdata;
    rsp_ready = bus.rsp_ready;
    fill_valid = bus.fill_valid;
    fill_id = bus.fill_id;
    fill_addr = bus.fill_addr;
    fill_state = bus.fill_state;
    fill_data = bus.fill_data;
    vict_ready = bus.vict_ready;
    psel = bus.psel;
    penable = bus.penable;
    pwrite = bus.pwrite;
    paddr = bus.paddr;
    pwdata = bus.pwdata;
    tms = bus.tms;
    tdi = bus.tdi;
    test_mode = bus.test_mode;
    scan_en = bus.scan_en;
    scan_in = bus.scan_in;
  end

  // Outputs of the clk side are taken at the rising edge, where they have settled since the falling edge,
  // and before the clock reaches the bench, so a process that wakes on the edge reads them.
  always @(clk) begin
    if (clk) begin
      bus.rst_n_sampled = rst_n;
      bus.req_ready = req_ready;
      bus.rsp_valid = rsp_valid;
      bus.rsp_id = rsp_id;
      bus.rsp_opcode = rsp_opcode;
      bus.rsp_hit = rsp_hit;
      bus.rsp_state = rsp_state;
      bus.rsp_error = rsp_error;
      bus.rsp_data = rsp_data;
      bus.fill_ready = fill_ready;
      bus.vict_valid = vict_valid;
      bus.vict_addr = vict_addr;
      bus.vict_dirty = vict_dirty;
      bus.vict_error = vict_error;
      bus.vict_data = vict_data;
      bus.scan_out = scan_out;
    end
    bus.clk = clk;
  end

  always @(pclk) begin
    bus.prdata = prdata;
    bus.pready = pready;
    bus.pslverr = pslverr;
    bus.pclk = pclk;
  end

  always @(tck) begin
    bus.tdo = tdo;
    bus.tck = tck;
  end

  llc_bench bench;

  initial begin
    bench = new(bus);
    bench.main();
  end

endmodule
