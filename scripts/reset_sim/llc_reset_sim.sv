`timescale 1ns/1ps

`include "llc_reset_probes.svh"

module llc_reset_sim;

  localparam int          READY_LIMIT    = 134;
  localparam int          SNAPSHOT_LIMIT = 16;
  localparam real         CLK_HALF       = 0.5;
  localparam real         PCLK_HALF      = 5.0;
  localparam real         TCK_HALF       = 5.0;
  localparam logic [31:0] IDCODE         = 32'h1000_1001;
  localparam logic [31:0] ID_VALUE       = 32'h4C4C_4301;
  localparam logic [23:0] POSITIONS      = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

  logic         clk;
  logic         rst_n;
  logic         req_valid;
  wire          req_ready;
  logic [1:0]   req_opcode;
  logic [3:0]   req_id;
  logic [41:0]  req_addr;
  logic [511:0] req_wdata;
  wire          rsp_valid;
  logic         rsp_ready;
  wire  [3:0]   rsp_id;
  wire  [1:0]   rsp_opcode;
  wire          rsp_hit;
  wire  [1:0]   rsp_state;
  wire          rsp_error;
  wire  [511:0] rsp_data;
  logic         fill_valid;
  wire          fill_ready;
  logic [3:0]   fill_id;
  logic [41:6]  fill_addr;
  logic [1:0]   fill_state;
  logic [511:0] fill_data;
  wire          vict_valid;
  logic         vict_ready;
  wire  [41:6]  vict_addr;
  wire          vict_dirty;
  wire          vict_error;
  wire  [511:0] vict_data;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  wire          tdo;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  llc_bank dut (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // macro pins
  logic [27:0] macro_pins;
  logic [13:0] macro_enable;

  // the probes name each macro apart, since a netlist keeps no generate scopes to index
  assign macro_pins[7:0]   = {`RAM_TAG3 .ce_in, `RAM_TAG3 .we_in, `RAM_TAG2 .ce_in, `RAM_TAG2 .we_in,
                              `RAM_TAG1 .ce_in, `RAM_TAG1 .we_in, `RAM_TAG0 .ce_in, `RAM_TAG0 .we_in};
  assign macro_enable[3:0] = {`RAM_TAG3 .ce_in, `RAM_TAG2 .ce_in, `RAM_TAG1 .ce_in, `RAM_TAG0 .ce_in};

  assign macro_pins[11:8]  = {`RAM_LOW0 .ce_in, `RAM_LOW0 .we_in, `RAM_HIGH0 .ce_in, `RAM_HIGH0 .we_in};
  assign macro_pins[15:12] = {`RAM_LOW1 .ce_in, `RAM_LOW1 .we_in, `RAM_HIGH1 .ce_in, `RAM_HIGH1 .we_in};
  assign macro_pins[19:16] = {`RAM_LOW2 .ce_in, `RAM_LOW2 .we_in, `RAM_HIGH2 .ce_in, `RAM_HIGH2 .we_in};
  assign macro_pins[23:20] = {`RAM_LOW3 .ce_in, `RAM_LOW3 .we_in, `RAM_HIGH3 .ce_in, `RAM_HIGH3 .we_in};
  assign macro_enable[13:6] = {`RAM_HIGH3 .ce_in, `RAM_LOW3 .ce_in, `RAM_HIGH2 .ce_in, `RAM_LOW2 .ce_in,
                               `RAM_HIGH1 .ce_in, `RAM_LOW1 .ce_in, `RAM_HIGH0 .ce_in, `RAM_LOW0 .ce_in};

  assign macro_pins[27:24] = {`RAM_RECENCY .ren_in, `RAM_RECENCY .wen_in, `RAM_COUNT .ren_in, `RAM_COUNT .wen_in};
  assign macro_enable[4]   = `RAM_RECENCY .ren_in | `RAM_RECENCY .wen_in;
  assign macro_enable[5]   = `RAM_COUNT .ren_in | `RAM_COUNT .wen_in;

  // error log
  int    current_case;
  int    errors [1:4];
  string first_error [1:4];

  task automatic fail(input string message);
    errors[current_case]++;
    if (errors[current_case] == 1)
      first_error[current_case] = message;
    if (errors[current_case] <= 8)
      $display("  error: case %0d at %0.1f ns: %s", current_case, $realtime, message);
  endtask

  // clocks; tck stays low until the TAP case
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #0.3;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // unknown and reset-level watches
  logic core_watch;
  logic apb_watch;
  logic idle_watch;
  logic quiet_watch;

  always @(negedge clk) begin
    if (core_watch && ^{req_ready, fill_ready, rsp_valid, vict_valid} === 1'bx)
      fail($sformatf("core control unknown: req_ready %b fill_ready %b rsp_valid %b vict_valid %b",
                     req_ready, fill_ready, rsp_valid, vict_valid));
    if (core_watch && ^macro_pins === 1'bx)
      fail($sformatf("macro enable unknown: pins %b", macro_pins));
    if (apb_watch && ^{pready, pslverr, prdata} === 1'bx)
      fail($sformatf("apb output unknown: pready %b pslverr %b prdata %h", pready, pslverr, prdata));
    if ($realtime > 0.0 && ^tdo === 1'bx)
      fail($sformatf("tdo unknown: %b", tdo));
    if (quiet_watch && {req_ready, fill_ready, rsp_valid, vict_valid} !== 4'b0000)
      fail($sformatf("core port active in reset: req_ready %b fill_ready %b rsp_valid %b vict_valid %b",
                     req_ready, fill_ready, rsp_valid, vict_valid));
    if (idle_watch && macro_enable !== 14'd0)
      fail($sformatf("macro enabled while idle: %b", macro_enable));
  end

  // an unknown gate enable would clock the flops behind it with x edges
  always @(posedge clk) begin
    if (core_watch && ^{`ROOT_ENABLE, `MBIST_GATE_ENABLE, `APB_CORE_GATE_ENABLE} === 1'bx)
      fail($sformatf("core clock-gate enable unknown: root %b mbist %b apb crossing %b", `ROOT_ENABLE,
                     `MBIST_GATE_ENABLE, `APB_CORE_GATE_ENABLE));
  end

  always @(posedge pclk) begin
    if (apb_watch && `APB_GATE_ENABLE === 1'bx)
      fail("apb clock-gate enable unknown");
  end

  // BIST must stay off while trst_n is low
  always @(negedge clk) begin
    if ($realtime > 0.0 && trst_n !== 1'b1) begin
      if (`BIST_RUN !== 1'b0)
        fail($sformatf("bist run request %b while trst_n is low", `BIST_RUN));
      if (core_watch && {`BIST_RUN_SYNC, `BIST_MODE, `BIST_ACTIVE} !== 3'b000)
        fail($sformatf("bist control into the core run %b mode %b active %b while trst_n is low",
                       `BIST_RUN_SYNC, `BIST_MODE, `BIST_ACTIVE));
      if (core_watch && `BIST_ENABLES !== '0)
        fail($sformatf("macro enabled by bist %b while trst_n is low", `BIST_ENABLES));
    end
  end

  // apb outputs while presetn is low
  always @(posedge pclk) begin
    if ($realtime > 0.0 && presetn === 1'b0 && {pready, pslverr, prdata} !== 34'd0)
      fail($sformatf("apb active in reset: pready %b pslverr %b prdata %h", pready, pslverr, prdata));
  end

  // transfer counts and response fields
  int req_count;
  int rsp_count;
  int fill_count;

  always @(posedge clk) begin
    if (req_valid === 1'b1 && req_ready === 1'b1)
      req_count++;
    if (fill_valid === 1'b1 && fill_ready === 1'b1)
      fill_count++;
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      rsp_count++;
      if (^{rsp_id, rsp_opcode, rsp_hit, rsp_state, rsp_error, rsp_data} === 1'bx)
        fail($sformatf("response fields unknown: id %b opcode %b hit %b state %b error %b",
                       rsp_id, rsp_opcode, rsp_hit, rsp_state, rsp_error));
    end
    if (vict_valid === 1'b1 && vict_ready === 1'b1) begin
      if (^{vict_addr, vict_dirty, vict_error, vict_data} === 1'bx)
        fail("victim fields unknown");
    end
  end

  // macro rows after initialization
  function automatic logic [63:0] tag_word(input int k, input int row);
    case (k)
      0: return `RAM_TAG0 .mem[row];
      1: return `RAM_TAG1 .mem[row];
      2: return `RAM_TAG2 .mem[row];
      default: return `RAM_TAG3 .mem[row];
    endcase
  endfunction

  task automatic tag_unwritten(input int k, output int count, output int first_row);
    logic [63:0] word;
    count     = 0;
    first_row = -1;
    for (int row = 0; row < 128; row++) begin
      word = tag_word(k, row);
      // invalid state and even parity in both entries
      if (^word[31:0] !== 1'b0 || word[30:29] !== 2'd0 || ^word[63:32] !== 1'b0 || word[62:61] !== 2'd0) begin
        if (count == 0)
          first_row = row;
        count++;
      end
    end
  endtask

  task automatic recency_unwritten(output int count, output int first_row);
    logic [63:0] word;
    count     = 0;
    first_row = -1;
    for (int row = 0; row < 128; row++) begin
      word = `RAM_RECENCY .mem[row];
      if (^word === 1'bx || word[23:0] !== POSITIONS) begin
        if (count == 0)
          first_row = row;
        count++;
      end
    end
  endtask

  task automatic counter_unwritten(output int count, output int first_row);
    count     = 0;
    first_row = -1;
    for (int row = 0; row < 64; row++) begin
      if (`RAM_COUNT .mem[row] !== 64'd0) begin
        if (count == 0)
          first_row = row;
        count++;
      end
    end
  endtask

  task automatic poison_macros();
    for (int row = 0; row < 128; row++) begin
      `RAM_TAG0 .mem[row] = 'x;
      `RAM_TAG1 .mem[row] = 'x;
      `RAM_TAG2 .mem[row] = 'x;
      `RAM_TAG3 .mem[row] = 'x;
      `RAM_RECENCY .mem[row] = 'x;
    end
    for (int row = 0; row < 64; row++)
      `RAM_COUNT .mem[row] = 'x;
  endtask

  task automatic check_rows(input string when);
    int count;
    int first_row;

    for (int k = 0; k < 4; k++) begin
      tag_unwritten(k, count, first_row);
      if (count != 0)
        fail($sformatf("%s: tag macro %0d has %0d rows not initialized, first %0d", when, k, count, first_row));
    end

    recency_unwritten(count, first_row);
    if (count != 0)
      fail($sformatf("%s: recency memory has %0d rows not initialized, first %0d", when, count, first_row));

    counter_unwritten(count, first_row);
    if (count != 0)
      fail($sformatf("%s: counter memory has %0d rows not cleared, first %0d", when, count, first_row));
  endtask

  // core reset release: count edges to ready, then check the rows
  int req_ready_edge;
  int fill_ready_edge;

  task automatic release_core(input string when);
    int edges;

    @(negedge clk);
    quiet_watch = 1'b0;
    rst_n       = 1'b1;
    core_watch  = 1'b1;

    req_ready_edge  = 0;
    fill_ready_edge = 0;
    edges           = 0;
    while ((req_ready_edge == 0 || fill_ready_edge == 0) && edges < 2 * READY_LIMIT) begin
      @(posedge clk);
      edges++;
      if (req_ready_edge == 0 && req_ready === 1'b1)
        req_ready_edge = edges;
      if (fill_ready_edge == 0 && fill_ready === 1'b1)
        fill_ready_edge = edges;
    end

    if (req_ready_edge == 0 || req_ready_edge > READY_LIMIT)
      fail($sformatf("%s: req_ready first high at edge %0d after release, limit %0d", when, req_ready_edge, READY_LIMIT));
    if (fill_ready_edge == 0 || fill_ready_edge > READY_LIMIT)
      fail($sformatf("%s: fill_ready first high at edge %0d after release, limit %0d", when, fill_ready_edge, READY_LIMIT));

    @(negedge clk);
    check_rows(when);
  endtask

  task automatic assert_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;

    // one edge is allowed for the queue registers to take the synchronous reset
    @(posedge clk);
    @(negedge clk);
    quiet_watch = 1'b1;
    repeat (cycles - 1) @(negedge clk);
  endtask

  // request and fill sources
  task automatic offer_request(input logic [1:0] opcode, input logic [3:0] id, input logic [41:0] addr,
                               input logic [511:0] wdata);
    req_valid  = 1'b1;
    req_opcode = opcode;
    req_id     = id;
    req_addr   = addr;
    req_wdata  = wdata;
  endtask

  task automatic offer_fill(input logic [3:0] id, input logic [41:6] line, input logic [1:0] state,
                            input logic [511:0] data);
    fill_valid = 1'b1;
    fill_id    = id;
    fill_addr  = line;
    fill_state = state;
    fill_data  = data;
  endtask

  task automatic wait_request_taken();
    int edges;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (req_ready !== 1'b1 && edges < 4 * READY_LIMIT);
    if (req_ready !== 1'b1)
      fail("request not accepted");
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic wait_fill_taken();
    int edges;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (fill_ready !== 1'b1 && edges < 4 * READY_LIMIT);
    if (fill_ready !== 1'b1)
      fail("fill not accepted");
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  task automatic wait_response(input logic [3:0] id, output logic hit, output logic [511:0] data);
    int edges;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (!(rsp_valid === 1'b1 && rsp_ready === 1'b1) && edges < 64);
    if (rsp_valid !== 1'b1) begin
      fail($sformatf("no response for id %0d", id));
    end else if (rsp_id !== id) begin
      fail($sformatf("response id %0d, expected %0d", rsp_id, id));
    end
    hit  = rsp_hit;
    data = rsp_data;
  endtask

  function automatic logic [511:0] pattern(input int seed);
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = 32'h9E37_79B9 * (seed + 1) + i;
    return value;
  endfunction

  // background traffic: reads and fills spread over sets, held through a reset
  logic traffic_on;
  int   traffic_spacing;

  initial begin
    traffic_on = 1'b0;
    wait (traffic_on === 1'b1);
    forever begin
      for (int n = 0; traffic_on; n++) begin
        @(negedge clk);
        if (n % 3 == 2)
          offer_fill(4'(n), 36'(n * 40 + 7), 2'd1 + 2'(n % 3), pattern(n));
        else
          offer_request(2'(n % 4 == 1 ? 3 : 0), 4'(n), {29'(n * 5), 7'(n * 11), 6'd0}, '0);
        if (fill_valid === 1'b1)
          wait_fill_taken();
        else
          wait_request_taken();
        repeat (traffic_spacing) @(negedge clk);
      end
      wait (traffic_on === 1'b1);
    end
  end

  // apb master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    waits   = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1 || waits > 64)
        break;
      waits++;
    end
    if (pready !== 1'b1)
      fail($sformatf("apb access to %h never completed", address));
    read_data = prdata;
    error     = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_expect(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] expect_data, input logic expect_error, input int min_waits,
                            input int max_waits, output int waits);
    logic [31:0] read_data;
    logic        error;
    apb_access(write, address, data, read_data, error, waits);
    if (error !== expect_error)
      fail($sformatf("apb %s %h: pslverr %b, expected %b", write ? "write" : "read", address, error, expect_error));
    if (!write && read_data !== expect_data)
      fail($sformatf("apb read %h: prdata %h, expected %h", address, read_data, expect_data));
    if (waits < min_waits || waits > max_waits)
      fail($sformatf("apb %s %h: %0d wait states, expected %0d to %0d", write ? "write" : "read", address,
                     waits, min_waits, max_waits));
  endtask

  // the second write finds the first still being sent and waits in pready
  task automatic apb_back_to_back_writes(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second,
                                         output int first_waits, output int second_waits);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b1;
    paddr   = address;
    pwdata  = first;
    for (int access = 0; access < 2; access++) begin
      @(negedge pclk);
      penable = 1'b1;
      second_waits = 0;
      forever begin
        @(posedge pclk);
        if (pready === 1'b1 || second_waits > 64)
          break;
        second_waits++;
      end
      if (pready !== 1'b1 || pslverr !== 1'b0)
        fail($sformatf("write %0d of two: pready %b pslverr %b", access + 1, pready, pslverr));
      if (access == 0)
        first_waits = second_waits;
      @(negedge pclk);
      penable = 1'b0;
      pwdata  = second;
    end
    psel = 1'b0;
  endtask

  task automatic wait_core_window(input logic [15:0] value, input string when);
    int cycles;
    cycles = 0;
    while (`CORE_WINDOW !== value && cycles < 40) begin
      @(posedge pclk);
      cycles++;
    end
    if (`CORE_WINDOW !== value)
      fail($sformatf("%s: window in the core %h, expected %h", when, `CORE_WINDOW, value));
  endtask

  // tap
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tck       = 1'b1;
    tdo_value = tdo;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  // cases
  int    dropped;
  int    ready_edges [1:4];
  string detail [1:4];

  initial begin
    #50000;
    $display("  error: simulation time-out at %0.1f ns", $realtime);
    $display("result: fail (time-out)");
    $finish;
  end

  initial begin
    logic [31:0] idcode;
    logic        bit_out;
    logic        hit;
    logic [511:0] data;
    int          start_req;
    int          start_rsp;
    int          start_fill;
    int          waits;
    int          status_waits;
    int          write_waits;

    for (int c = 1; c <= 4; c++) begin
      errors[c]      = 0;
      first_error[c] = "";
      detail[c]      = "";
    end
    req_count  = 0;
    rsp_count  = 0;
    fill_count = 0;

    // case 1: every reset low from time zero, tck stopped
    current_case = 1;
    core_watch   = 1'b0;
    apb_watch    = 1'b0;
    idle_watch   = 1'b0;
    quiet_watch  = 1'b0;
    rst_n        = 1'b0;
    presetn      = 1'b0;
    trst_n       = 1'b0;
    tck          = 1'b0;
    tms          = 1'b1;
    tdi          = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    req_valid    = 1'b0;
    req_opcode   = '0;
    req_id       = '0;
    req_addr     = '0;
    req_wdata    = '0;
    rsp_ready    = 1'b1;
    fill_valid   = 1'b0;
    fill_id      = '0;
    fill_addr    = '0;
    fill_state   = '0;
    fill_data    = '0;
    vict_ready   = 1'b1;
    psel         = 1'b0;
    penable      = 1'b0;
    pwrite       = 1'b0;
    paddr        = '0;
    pwdata       = '0;
    traffic_spacing = 0;

    repeat (2) @(posedge clk);
    @(negedge clk);
    quiet_watch = 1'b1;

    // apb first, so a core register is read while the core is still in reset
    repeat (3) @(negedge pclk);
    presetn   = 1'b1;
    apb_watch = 1'b1;
    repeat (3) @(negedge pclk);
    apb_expect(1'b0, 12'h020, 32'h0, 32'h0, 1'b1, 0, 0, waits);

    release_core("power-up");
    ready_edges[1] = req_ready_edge;

    // idle with trst_n still low
    @(negedge clk);
    idle_watch = 1'b1;
    repeat (40) @(negedge clk);
    idle_watch = 1'b0;
    detail[1] = $sformatf("req_ready at edge %0d, fill_ready at edge %0d (limit %0d), 512 tag, 128 recency, 64 counter rows written",
                          req_ready_edge, fill_ready_edge, READY_LIMIT);

    // case 2: rst_n alone, mid-traffic and then idle
    current_case    = 2;
    traffic_spacing = 1;
    traffic_on      = 1'b1;
    repeat (40) @(negedge clk);

    assert_core_reset(10);
    dropped = req_count - rsp_count;
    poison_macros();
    start_req = req_count;
    start_rsp = rsp_count;
    release_core("reset in traffic");
    ready_edges[2] = req_ready_edge;

    repeat (30) @(negedge clk);
    traffic_on = 1'b0;
    wait (req_valid === 1'b0 && fill_valid === 1'b0);
    repeat (40) @(negedge clk);
    if (req_count - start_req == 0)
      fail("no request accepted after the reset in traffic");
    if (rsp_count - start_rsp != req_count - start_req)
      fail($sformatf("%0d responses after release for %0d requests accepted after release",
                     rsp_count - start_rsp, req_count - start_req));

    // idle reset, root gate closed, with a fill and a read waiting for the first ready edge
    waits = 0;
    while (`ROOT_ENABLE !== 1'b0 && waits < 200) begin
      @(negedge clk);
      waits++;
    end
    if (`ROOT_ENABLE !== 1'b0)
      fail("root gate still open before the idle reset");
    assert_core_reset(10);
    poison_macros();
    offer_fill(4'd3, 36'h0_0000_1C5, 2'd2, pattern(77));
    offer_request(2'd0, 4'd9, 42'h000_0002_2C40, '0);
    start_req  = req_count;
    start_fill = fill_count;
    release_core("idle reset");
    req_valid  = 1'b0;
    fill_valid = 1'b0;
    if (req_count != start_req + 1 || fill_count != start_fill + 1)
      fail("fill and read offered during reset not both accepted at the first ready edge");
    wait_response(4'd9, hit, data);
    if (hit !== 1'b0)
      fail("read after initialization hit");

    @(negedge clk);
    offer_request(2'd0, 4'd10, {6'd0, 36'h0_0000_1C5} << 6, '0);
    wait_request_taken();
    wait_response(4'd10, hit, data);
    if (hit !== 1'b1 || data !== pattern(77))
      fail($sformatf("read of the line filled at the first ready edge: hit %b, data %s", hit,
                     data === pattern(77) ? "matches" : "differs"));
    repeat (10) @(negedge clk);
    detail[2] = $sformatf("ready at edges %0d and %0d, %0d requests dropped in reset, rows rewritten, first-edge fill and read served",
                          ready_edges[2], req_ready_edge, dropped);

    // case 3: presetn alone while requests flow
    current_case = 3;
    apb_expect(1'b1, 12'h004, 32'h0000_0040, 32'h0, 1'b0, 0, 0, waits);
    wait_core_window(16'h0040, "before apb reset");

    start_req         = req_count;
    start_rsp         = rsp_count;
    traffic_spacing   = 2;
    traffic_on        = 1'b1;
    repeat (20) @(negedge clk);

    // an access in progress when presetn falls must not complete
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = 12'h000;
    @(negedge pclk);
    penable = 1'b1;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    presetn = 1'b1;
    repeat (3) @(negedge pclk);

    wait_core_window(16'h1000, "after apb reset");
    apb_expect(1'b0, 12'h000, 32'h0, ID_VALUE, 1'b0, 0, 0, waits);
    apb_expect(1'b0, 12'h004, 32'h0, 32'h0000_1000, 1'b0, 0, 0, waits);
    apb_expect(1'b0, 12'h008, 32'h0, 32'd9, 1'b0, 0, 0, waits);
    apb_expect(1'b0, 12'h040, 32'h0, 32'h0, 1'b1, 0, 0, waits);
    apb_expect(1'b0, 12'h020, 32'h0, 32'h0000_0001, 1'b0, 1, SNAPSHOT_LIMIT, status_waits);
    apb_back_to_back_writes(12'h004, 32'h0000_0080, 32'h0000_0100, waits, write_waits);
    if (waits != 0 || write_waits < 1 || write_waits > SNAPSHOT_LIMIT)
      fail($sformatf("back-to-back writes took %0d and %0d wait states, expected 0 and 1 to %0d", waits, write_waits,
                     SNAPSHOT_LIMIT));
    wait_core_window(16'h0100, "after write");

    traffic_on = 1'b0;
    wait (req_valid === 1'b0 && fill_valid === 1'b0);
    repeat (40) @(negedge clk);
    if (rsp_count - start_rsp != req_count - start_req)
      fail($sformatf("%0d responses for %0d requests during the apb reset", rsp_count - start_rsp,
                     req_count - start_req));
    detail[3] = $sformatf("%0d requests answered across it, defaults resent to the core, core status read in %0d wait states, write behind a write in %0d",
                          req_count - start_req, status_waits, write_waits);

    // case 4: trst_n released, first tms=0 on the first tck edge
    current_case = 4;
    tms = 1'b0;
    #(TCK_HALF);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, bit_out);
      idcode[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (idcode !== IDCODE)
      fail($sformatf("idcode %h, expected %h", idcode, IDCODE));
    if (`BIST_RUN !== 1'b0 || req_ready !== 1'b1)
      fail($sformatf("after the idcode read: bist run %b, req_ready %b", `BIST_RUN, req_ready));
    repeat (10) @(negedge clk);
    detail[4] = $sformatf("idcode %h", idcode);

    // summary
    for (int c = 1; c <= 4; c++) begin
      if (errors[c] == 0)
        $display("case %0d: pass, %s", c, detail[c]);
      else
        $display("case %0d: fail, %0d errors, first: %s", c, errors[c], first_error[c]);
    end
    if (errors[1] + errors[2] + errors[3] + errors[4] == 0)
      $display("result: pass");
    else
      $display("result: fail");
    $finish;
  end

endmodule
