module llc_checks #(
  parameter int T = 8
) (
  input logic         clk,
  input logic         rst_n,
  input logic         core_rst_n,
  input logic         req_valid,
  input logic         req_ready,
  input logic [1:0]   req_opcode,
  input logic [3:0]   req_id,
  input logic [41:0]  req_addr,
  input logic [511:0] req_wdata,
  input logic         rsp_valid,
  input logic         rsp_ready,
  input logic [3:0]   rsp_id,
  input logic [1:0]   rsp_opcode,
  input logic         rsp_hit,
  input logic [1:0]   rsp_state,
  input logic         rsp_error,
  input logic [511:0] rsp_data,
  input logic         fill_valid,
  input logic         fill_ready,
  input logic [3:0]   fill_id,
  input logic [41:6]  fill_addr,
  input logic [1:0]   fill_state,
  input logic [511:0] fill_data,
  input logic         vict_valid,
  input logic         vict_ready,
  input logic [41:6]  vict_addr,
  input logic         vict_dirty,
  input logic         vict_error,
  input logic [511:0] vict_data,
  input logic         pclk,
  input logic         presetn,
  input logic         psel,
  input logic         penable,
  input logic         pwrite,
  input logic [11:0]  paddr,
  input logic [31:0]  pwdata,
  input logic [31:0]  prdata,
  input logic         pready,
  input logic         pslverr,
  input logic         tck,
  input logic         trst_n,
  input logic         tms,
  input logic         tdi,
  input logic [3:0]   tag_ce,
  input logic [3:0]   tag_we,
  input logic [3:0]   data_ce,
  input logic [3:0]   data_we,
  input logic         recency_rd_en,
  input logic         recency_wr_en,
  input logic         count_rd_en,
  input logic         count_wr_en,
  input logic         init_active,
  input logic         bist_active,
  input logic [13:0]  bist_en,
  input logic         bist_we
);

  // sources hold their offer until it is taken
  req_held: assert property (@(posedge clk) disable iff (!rst_n)
    req_valid && !req_ready |=> req_valid && $stable({req_opcode, req_id, req_addr[41:6], req_wdata}));

  fill_held: assert property (@(posedge clk) disable iff (!rst_n)
    fill_valid && !fill_ready |=> fill_valid && $stable({fill_id, fill_addr, fill_state, fill_data}));

  rsp_held: assert property (@(posedge clk) disable iff (!rst_n)
    rsp_valid && !rsp_ready |=> rsp_valid && $stable({rsp_id, rsp_opcode, rsp_hit, rsp_state, rsp_error, rsp_data}));

  vict_held: assert property (@(posedge clk) disable iff (!rst_n)
    vict_valid && !vict_ready |=> vict_valid && $stable({vict_addr, vict_dirty, vict_error, vict_data}));

  // response and victim contents
  rsp_data_zero: assert property (@(posedge clk) disable iff (!rst_n)
    rsp_valid && !(rsp_hit && rsp_opcode == 2'd0) |-> rsp_data == '0);

  rsp_miss_state: assert property (@(posedge clk) disable iff (!rst_n)
    rsp_valid && !rsp_hit |-> rsp_state == 2'd0);

  vict_clean_zero: assert property (@(posedge clk) disable iff (!rst_n)
    vict_valid && !vict_dirty && !vict_error |-> vict_data == '0);

  // the synchronized reset clears at once, so no edge is allowed
  core_quiet_in_reset: assert property (@(posedge clk)
    !rst_n |-> !req_ready && !fill_ready && !rsp_valid && !vict_valid);

  // apb3
  apb_access_follows_setup: assert property (@(posedge pclk) disable iff (!presetn)
    psel && !penable |=> psel && penable);

  apb_held: assert property (@(posedge pclk) disable iff (!presetn)
    psel && penable && !pready |=> psel && penable && $stable({pwrite, paddr, pwdata}));

  apb_error_data_zero: assert property (@(posedge pclk) disable iff (!presetn)
    psel && penable && pready && pslverr |-> prdata == '0);

  apb_quiet_in_reset: assert property (@(posedge pclk)
    !presetn && $past(!presetn) |-> !pready && !pslverr && prdata == '0);

  // macro enable pins behind the BIST input mux of each collar
  // tags 0 to 3, recency 4, counters 5, data bank b low 6+2b and high 7+2b
  logic [3:0] tag_ce_pin;
  logic [3:0] tag_we_pin;
  logic [7:0] data_ce_pin;
  logic [7:0] data_we_pin;
  logic       recency_rd_pin;
  logic       recency_wr_pin;
  logic       count_rd_pin;
  logic       count_wr_pin;
  logic       any_enable;

  for (genvar k = 0; k < 4; k++) begin : g_tag_pin
    assign tag_ce_pin[k] = bist_active ? bist_en[k] : tag_ce[k];
    assign tag_we_pin[k] = bist_active ? bist_we : tag_we[k];
  end

  for (genvar m = 0; m < 8; m++) begin : g_data_pin
    assign data_ce_pin[m] = bist_active ? bist_en[6 + m] : data_ce[m / 2];
    assign data_we_pin[m] = bist_active ? bist_we : data_we[m / 2];
  end

  assign recency_rd_pin = bist_active ? bist_en[4] & !bist_we : recency_rd_en;
  assign recency_wr_pin = bist_active ? bist_en[4] & bist_we : recency_wr_en;
  assign count_rd_pin   = bist_active ? bist_en[5] & !bist_we : count_rd_en;
  assign count_wr_pin   = bist_active ? bist_en[5] & bist_we : count_wr_en;
  assign any_enable     = |{tag_ce_pin, data_ce_pin, recency_rd_pin, recency_wr_pin, count_rd_pin, count_wr_pin};

  // run bit of MBIST_CTRL as the TAP sets it, updated on the falling edge of tck in Update-DR
  localparam logic [3:0] TapReset = 4'd0;
  localparam logic [3:0] ShiftDr = 4'd4;
  localparam logic [3:0] CaptureIr = 4'd10;
  localparam logic [3:0] UpdateDr = 4'd8;
  localparam logic [3:0] ShiftIr = 4'd11;
  localparam logic [3:0] UpdateIr = 4'd15;

  // next state by {state, tms}, in the encoding of the design's controller
  localparam logic [31:0][3:0] TapNext = {
    4'd2, 4'd1, 4'd15, 4'd11, 4'd14, 4'd13, 4'd15, 4'd13, 4'd12, 4'd11, 4'd12, 4'd11, 4'd0, 4'd10,
    4'd2, 4'd1, 4'd8, 4'd4, 4'd7, 4'd6, 4'd8, 4'd6, 4'd5, 4'd4, 4'd5, 4'd4, 4'd9, 4'd3,
    4'd2, 4'd1, 4'd0, 4'd1};

  logic [3:0] tap_state_q;
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;
  logic       dr_q;
  logic       run_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state_q <= TapReset;
      ir_shift_q  <= '0;
      ir_q        <= 4'b0001;
      dr_q        <= 1'b0;
    end else begin
      tap_state_q <= TapNext[{tap_state_q, tms}];
      ir_shift_q  <= tap_state_q == ShiftIr ? {tdi, ir_shift_q[3:1]} : (tap_state_q == CaptureIr ? 4'b0001 : ir_shift_q);
      ir_q        <= tap_state_q == UpdateIr ? ir_shift_q : (tap_state_q == TapReset ? 4'b0001 : ir_q);
      dr_q        <= tap_state_q == ShiftDr ? tdi : dr_q;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      run_q <= 1'b0;
    else
      run_q <= (tap_state_q == UpdateDr && ir_q == 4'b1000) ? dr_q : (run_q && tap_state_q != TapReset);
  end

  // Initialization and BIST mode, from the assertion of rst_n or the rise of run until req_ready and
  // fill_ready are both high again with run low (CORE_STATUS bit 0).
  logic starting_q;
  logic starting_next;

  assign starting_next = run_q || (starting_q && !(req_ready && fill_ready));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      starting_q <= 1'b1;
    else
      starting_q <= starting_next;
  end

  // port transfers
  localparam int Settle = 16;
  localparam int Quiet = T + 40;

  logic req_take;
  logic fill_take;
  logic rsp_take;
  logic vict_take;
  logic sampled;

  assign req_take  = req_valid && req_ready;
  assign fill_take = fill_valid && fill_ready;
  assign rsp_take  = rsp_valid && rsp_ready;
  assign vict_take = vict_valid && vict_ready;
  assign sampled   = req_take && !req_opcode[1] && req_addr[8:6] == 3'b000;

  // Open requests in acceptance order, marked when sampled. A sampled request keeps the counter memory busy
  // until T+30 cycles after its sample, which is taken before the response leaves.
  logic [31:0] sampled_order_q;
  logic [31:0] sampled_order_shifted;
  logic [5:0]  open_q;
  logic [5:0]  open_after_pop;
  logic [15:0] idle_q;
  logic [15:0] since_sample_q;

  assign sampled_order_shifted = rsp_take ? sampled_order_q >> 1 : sampled_order_q;
  assign open_after_pop        = open_q - 6'(rsp_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_order_q <= '0;
      open_q          <= '0;
      idle_q          <= '0;
      since_sample_q  <= '0;
    end else begin
      sampled_order_q <= sampled_order_shifted | (32'(sampled) << open_after_pop);
      open_q          <= open_after_pop + 6'(req_take);
      idle_q          <= (req_take || fill_take || rsp_valid || vict_valid) ? '0 : idle_q + 16'(idle_q != '1);
      since_sample_q  <= (sampled || (rsp_take && sampled_order_q[0])) ? '0 : since_sample_q + 16'(since_sample_q != '1);
    end
  end

  no_response_without_request: assert property (@(posedge clk) disable iff (!rst_n) rsp_take |-> open_q != '0);

  // macro use since reset
  logic [31:0] operations_q;
  logic [31:0] lookups_q;
  logic [31:0] fills_q;
  logic [31:0] read_hits_q;
  logic [31:0] write_hits_q;
  logic [31:0] moves_q;
  logic [31:0] data_victims_q;
  logic [31:0] tag_reads_q;
  logic [31:0] data_reads_q;
  logic [31:0] data_writes_q;
  logic [31:0] recency_reads_q;
  logic [31:0] recency_writes_q;
  logic        tag_read;
  logic [2:0]  bank_reads;
  logic [2:0]  bank_writes;

  assign tag_read = |tag_ce_pin && !(|(tag_ce_pin & tag_we_pin));

  always_comb begin
    bank_reads  = '0;
    bank_writes = '0;
    for (int b = 0; b < 4; b++) begin
      bank_reads  = bank_reads + 3'(data_ce_pin[2 * b] && !data_we_pin[2 * b]);
      bank_writes = bank_writes + 3'(data_ce_pin[2 * b] && data_we_pin[2 * b]);
    end
  end

  // Counted from reset and never cleared, so that operations accepted before a BIST run or initialization and
  // issued after it still meet their macro reads. The macro side leaves out the BIST collars' own accesses and the
  // initialization's recency writes; the initialization writes tags only, which are not tag reads. The counters are
  // cleared by the synchronized core reset, as the pipeline is, because rst_n can fall and rise between two edges
  // while the pipeline still holds an operation that was counted.
  logic functional_side;

  assign functional_side = !bist_active;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      operations_q     <= '0;
      lookups_q        <= '0;
      fills_q          <= '0;
      read_hits_q      <= '0;
      write_hits_q     <= '0;
      moves_q          <= '0;
      data_victims_q   <= '0;
      tag_reads_q      <= '0;
      data_reads_q     <= '0;
      data_writes_q    <= '0;
      recency_reads_q  <= '0;
      recency_writes_q <= '0;
    end else begin
      operations_q     <= operations_q + 32'(req_take) + 32'(fill_take);
      lookups_q        <= lookups_q + 32'(req_take && req_opcode == 2'd3);
      fills_q          <= fills_q + 32'(fill_take);
      read_hits_q      <= read_hits_q + 32'(rsp_take && rsp_hit && rsp_opcode == 2'd0);
      write_hits_q     <= write_hits_q + 32'(rsp_take && rsp_hit && rsp_opcode == 2'd1);
      moves_q          <= moves_q + 32'(rsp_take && rsp_hit && rsp_opcode != 2'd3);
      data_victims_q   <= data_victims_q + 32'(vict_take && (vict_dirty || vict_error));
      tag_reads_q      <= tag_reads_q + 32'(functional_side && tag_read);
      data_reads_q     <= data_reads_q + (functional_side ? 32'(bank_reads) : 32'd0);
      data_writes_q    <= data_writes_q + (functional_side ? 32'(bank_writes) : 32'd0);
      recency_reads_q  <= recency_reads_q + 32'(functional_side && recency_rd_pin);
      recency_writes_q <= recency_writes_q + 32'(functional_side && !init_active && recency_wr_pin);
    end
  end

  // At a quiet point every accepted operation has left the pipeline and every response and victim has left.
  logic quiet_point;

  assign quiet_point = !starting_q && open_q == '0 && idle_q >= 16'(Settle);

  tag_reads_match: assert property (@(posedge clk) disable iff (!rst_n)
    quiet_point |-> tag_reads_q == operations_q);

  data_reads_match: assert property (@(posedge clk) disable iff (!rst_n)
    quiet_point |-> data_reads_q == read_hits_q + data_victims_q);

  data_writes_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    quiet_point |-> data_writes_q >= write_hits_q && data_writes_q <= write_hits_q + fills_q);

  recency_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    quiet_point |-> recency_reads_q <= operations_q - lookups_q && recency_writes_q <= moves_q + fills_q);

  // an idle bank leaves every macro disabled
  idle_macros_off: assert property (@(posedge clk) disable iff (!rst_n)
    quiet_point && since_sample_q > 16'(Quiet) |-> !any_enable);

  // the BIST side of the collars is used only in BIST mode
  bist_side_off: assert property (@(posedge clk) disable iff (!rst_n)
    !starting_q && !run_q |-> !bist_active && bist_en == '0);

endmodule
