`timescale 1ns/1ps

interface llc_bench_if;

  // clocks and resets
  logic           clk = 1'b0;
  logic           pclk = 1'b0;
  logic           tck = 1'b0;
  logic           rst_n = 1'b0;
  logic           presetn = 1'b0;
  logic           trst_n = 1'b0;

  // rst_n as the design had it at the last rising edge of clk
  logic           rst_n_sampled = 1'b1;

  // request and response channels
  logic           req_valid = 1'b0;
  logic           req_ready = '0;
  logic [1:0]     req_opcode = '0;
  logic [3:0]     req_id = '0;
  logic [41:0]    req_addr = '0;
  logic [511:0]   req_wdata = '0;
  logic           rsp_valid = '0;
  logic           rsp_ready = 1'b0;
  logic [3:0]     rsp_id = '0;
  logic [1:0]     rsp_opcode = '0;
  logic           rsp_hit = '0;
  logic [1:0]     rsp_state = '0;
  logic           rsp_error = '0;
  logic [511:0]   rsp_data = '0;

  // fill and victim channels
  logic           fill_valid = 1'b0;
  logic           fill_ready = '0;
  logic [3:0]     fill_id = '0;
  logic [41:6]    fill_addr = '0;
  logic [1:0]     fill_state = '0;
  logic [511:0]   fill_data = '0;
  logic           vict_valid = '0;
  logic           vict_ready = 1'b0;
  logic [41:6]    vict_addr = '0;
  logic           vict_dirty = '0;
  logic           vict_error = '0;
  logic [511:0]   vict_data = '0;

  // apb
  logic           psel = 1'b0;
  logic           penable = 1'b0;
  logic           pwrite = 1'b0;
  logic [11:0]    paddr = '0;
  logic [31:0]    pwdata = '0;
  logic [31:0]    prdata = '0;
  logic           pready = '0;
  logic           pslverr = '0;

  // test port
  logic           tms = 1'b1;
  logic           tdi = 1'b0;
  logic           tdo = '0;
  logic           test_mode = 1'b0;
  logic           scan_en = 1'b0;
  logic [15:0]    scan_in = '0;
  logic [15:0]    scan_out = '0;

  real period_ns = 1.0;
  bit  tck_run = 1'b1;

  // core reset pulse, timed from the next rising edge of clk
  bit  rst_pulse_armed = 1'b0;
  real rst_pulse_delay_ns = 0.0;
  real rst_pulse_width_ns = 0.0;

endinterface
