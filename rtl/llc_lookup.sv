module llc_lookup (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 issue,
  input  logic                 issue_from_fill,
  input  logic [1:0]           req_opcode,
  input  logic [3:0]           req_id,
  input  logic [41:6]          req_line,
  input  logic [3:0]           fill_id,
  input  logic [41:6]          fill_line,
  input  logic [1:0]           fill_state,
  input  logic                 fill_index,
  input  logic [1:0]           fill_entry_stale,
  input  logic                 write_pointer,

  input  logic                 init_write,
  input  logic [6:0]           init_index,

  output logic [3:0]           tag_ce,
  output logic [3:0]           tag_we,
  output logic [6:0]           tag_addr,
  output logic [3:0][63:0]     tag_wdata,
  input  logic [3:0][63:0]     tag_rdata,

  output logic                 recency_rd_en,
  output logic [6:0]           recency_rd_addr,
  input  logic [63:0]          recency_rdata,
  output logic                 recency_wr_en,
  output logic [6:0]           recency_wr_addr,
  output logic [63:0]          recency_wdata,
  output logic [63:0]          recency_wmask,

  output logic [3:0]           bank_ce,
  output logic [3:0]           bank_we,
  output logic [7:0]           bank_addr,
  output logic [7:0][3:0]      write_select,

  output logic                 response_enqueue,
  output logic [9:0]           response_header,
  output logic [7:0][3:0]      response_select,

  output logic                 victim_enqueue,
  output logic [37:0]          victim_header,
  output logic [7:0][3:0]      victim_select,

  output logic                 smp_valid,
  output logic [3:0]           smp_id,
  output logic [11:0]          smp_ptag,
  input  logic [47:0]          ins_pos,

  input  logic                 inject_armed,
  output logic                 inject_consume,
  output logic                 error_event,
  output logic [2:0]           error_way,
  output logic [6:0]           error_set,

  output logic                 reserved,
  output logic                 stage1_modify,
  output logic [6:0]           stage1_set,
  output logic [2:0]           victim_pending,
  output logic [2:0][6:0]      victim_pending_set,
  output logic                 victim_release,
  output logic                 release_fill,
  output logic                 busy
);

  localparam logic [1:0] OpRead       = 2'd0;
  localparam logic [1:0] OpWrite      = 2'd1;
  localparam logic [1:0] OpInvalidate = 2'd2;
  localparam logic [1:0] OpLookup     = 2'd3;
  localparam logic [1:0] StateI       = 2'd0;
  localparam logic [1:0] StateM       = 2'd3;

  // stage valids
  logic stage1_valid_q;
  logic stage2_valid_q;
  logic stage3_valid_q;
  logic stage4_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
      stage4_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= issue;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
      stage4_valid_q <= stage3_valid_q;
    end
  end

  assign busy = stage1_valid_q | stage2_valid_q | stage3_valid_q | stage4_valid_q;

  // issue fields
  logic [6:0]  issue_set;
  logic [28:0] issue_tag;
  logic        issue_lookup;

  assign issue_set    = issue_from_fill ? fill_line[12:6] : req_line[12:6];
  assign issue_tag    = issue_from_fill ? fill_line[41:13] : req_line[41:13];
  assign issue_lookup = ~issue_from_fill & (req_opcode == OpLookup);

  // stage 1 registers
  logic        stage1_clock;
  logic        stage1_fill_q;
  logic [1:0]  stage1_opcode_q;
  logic [3:0]  stage1_id_q;
  logic [6:0]  stage1_set_q;
  logic [28:0] stage1_tag_q;
  logic [1:0]  stage1_fill_state_q;
  logic        stage1_fill_index_q;
  logic        stage1_write_pointer_q;
  logic        stage1_modify_q;
  logic        stage1_victim_q;

  llc_clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_fill_q          <= issue_from_fill;
    stage1_opcode_q        <= req_opcode;
    stage1_id_q            <= issue_from_fill ? fill_id : req_id;
    stage1_set_q           <= issue_set;
    stage1_tag_q           <= issue_tag;
    stage1_fill_state_q    <= fill_state;
    stage1_fill_index_q    <= fill_index;
    stage1_write_pointer_q <= write_pointer;
    stage1_modify_q        <= issue_from_fill | (req_opcode == OpWrite) | (req_opcode == OpInvalidate);
    stage1_victim_q        <= issue_from_fill | (req_opcode == OpInvalidate);
  end

  logic stage1_read;
  logic stage1_write;
  logic stage1_invalidate;
  logic stage1_lookup;

  assign stage1_read       = ~stage1_fill_q & (stage1_opcode_q == OpRead);
  assign stage1_write      = ~stage1_fill_q & (stage1_opcode_q == OpWrite);
  assign stage1_invalidate = ~stage1_fill_q & (stage1_opcode_q == OpInvalidate);
  assign stage1_lookup     = ~stage1_fill_q & (stage1_opcode_q == OpLookup);

  // tag compare
  logic [7:0][31:0] entry;
  logic [7:0]       parity_good;
  logic [7:0]       hit_vector;
  logic [7:0]       fail_vector;
  logic [7:0]       valid_vector;
  logic [7:0]       invalid_vector;
  logic [7:0]       modified_vector;
  logic [7:0][1:0]  hit_state_term;

  for (genvar w = 0; w < 8; w++) begin : g_compare
    assign entry[w]           = tag_rdata[w / 2][32 * (w % 2) +: 32];
    assign parity_good[w]     = ~^entry[w];
    assign fail_vector[w]     = ~parity_good[w];
    assign valid_vector[w]    = parity_good[w] & (entry[w][30:29] != StateI);
    assign invalid_vector[w]  = parity_good[w] & (entry[w][30:29] == StateI);
    assign modified_vector[w] = entry[w][30:29] == StateM;
    assign hit_vector[w]      = valid_vector[w] & (entry[w][28:0] == stage1_tag_q);
    assign hit_state_term[w]  = entry[w][30:29] & {2{hit_vector[w]}};
  end

  logic       hit;
  logic [1:0] hit_state;
  logic       hit_modified;
  logic       any_fail;

  assign hit          = |hit_vector;
  assign hit_state    = hit_state_term[0] | hit_state_term[1] | hit_state_term[2] | hit_state_term[3]
                      | hit_state_term[4] | hit_state_term[5] | hit_state_term[6] | hit_state_term[7];
  assign hit_modified = |(hit_vector & modified_vector);
  assign any_fail     = |fail_vector;

  // early victim, first failed way else lowest invalid way
  logic [7:0] first_fail;
  logic [7:0] first_invalid;
  logic [7:0] early_victim;
  logic [2:0] fail_way;

  assign first_fail    = fail_vector & (~fail_vector + 8'd1);
  assign first_invalid = invalid_vector & (~invalid_vector + 8'd1);
  assign early_victim  = any_fail ? first_fail : first_invalid;

  always_comb begin
    fail_way = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (fail_vector[w]) begin
        fail_way = w[2:0];
      end
    end
  end

  // tag entry change, registered so the issue logic reads a flop
  logic       reserve;
  logic       tag_write;
  logic [1:0] new_state;
  logic       recency_move;
  logic [2:0] target_position;

  assign reserve   = stage1_fill_q
                   | (stage1_write & hit & ~hit_modified)
                   | (stage1_invalidate & hit);
  // a fill is dropped on a line in M, or when its entry is marked stale, since its data predates a dirty victim
  // of its line; the entry holds the fill until its data write, so its mark is read here
  logic stage1_stale;
  logic fill_discard;

  assign stage1_stale = stage1_fill_q & fill_entry_stale[stage1_fill_index_q];
  assign fill_discard = stage1_fill_q & (hit_modified | stage1_stale);
  assign tag_write    = reserve & ~fill_discard;

  always_comb begin
    if (stage1_fill_q) begin
      new_state = stage1_fill_state_q;
    end else if (stage1_write) begin
      new_state = StateM;
    end else begin
      new_state = StateI;
    end
  end

  assign recency_move = (hit & (stage1_read | stage1_write | stage1_invalidate))
                      | (stage1_fill_q & ~hit & ~stage1_stale);

  always_comb begin
    if (stage1_fill_q) begin
      target_position = ins_pos[3 * stage1_id_q +: 3];
    end else if (stage1_invalidate) begin
      target_position = 3'd7;
    end else begin
      target_position = 3'd0;
    end
  end

  // recency bypass choice, one cycle ahead of its use
  logic       stage2_recency_q;
  logic       stage3_recency_q;
  logic [6:0] stage2_set_q;
  logic [6:0] stage3_set_q;
  logic       bypass_stage3;
  logic       bypass_stage4;

  assign bypass_stage3 = stage2_valid_q & stage2_recency_q & (stage2_set_q == stage1_set_q);
  assign bypass_stage4 = stage3_valid_q & stage3_recency_q & (stage3_set_q == stage1_set_q);

  // monitor sample
  logic [7:0] fold;

  assign fold      = stage1_tag_q[7:0] ^ stage1_tag_q[15:8] ^ stage1_tag_q[23:16] ^ {3'b000, stage1_tag_q[28:24]};
  assign smp_valid = stage1_valid_q & (stage1_read | stage1_write) & (stage1_set_q[2:0] == 3'b000);
  assign smp_id    = stage1_id_q;
  assign smp_ptag  = {stage1_set_q[6:3], fold};

  // stage 2 registers
  logic        stage2_clock;
  logic        stage2_row_clock;
  logic        stage2_recency_clock;
  logic        stage2_fill_q;
  logic        stage2_read_q;
  logic        stage2_write_q;
  logic        stage2_invalidate_q;
  logic [1:0]  stage2_opcode_q;
  logic [3:0]  stage2_id_q;
  logic [28:0] stage2_tag_q;
  logic        stage2_fill_index_q;
  logic        stage2_stale_q;
  logic        stage2_write_pointer_q;
  logic [7:0]  stage2_hit_vector_q;
  logic [7:0]  stage2_fail_vector_q;
  logic [7:0]  stage2_valid_vector_q;
  logic [7:0]  stage2_modified_vector_q;
  logic [7:0]  stage2_early_victim_q;
  logic        stage2_early_found_q;
  logic        stage2_hit_q;
  logic [1:0]  stage2_hit_state_q;
  logic        stage2_hit_modified_q;
  logic        stage2_any_fail_q;
  logic [2:0]  stage2_fail_way_q;
  logic        stage2_reserve_q;
  logic        stage2_tag_write_q;
  logic [1:0]  stage2_new_state_q;
  logic        stage2_new_parity_q;
  logic        stage2_move_q;
  logic [2:0]  stage2_target_q;
  logic [2:0]  stage2_bypass_q;
  logic [7:0][31:0] stage2_row_q;
  logic [7:0][2:0]  stage2_position_q;

  llc_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (stage1_valid_q),
    .test_en (scan_en),
    .gclk    (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_fill_q            <= stage1_fill_q;
    stage2_read_q            <= stage1_read;
    stage2_write_q           <= stage1_write;
    stage2_invalidate_q      <= stage1_invalidate;
    stage2_opcode_q          <= stage1_opcode_q;
    stage2_id_q              <= stage1_id_q;
    stage2_set_q             <= stage1_set_q;
    stage2_tag_q             <= stage1_tag_q;
    stage2_fill_index_q      <= stage1_fill_index_q;
    stage2_stale_q           <= stage1_stale;
    stage2_write_pointer_q   <= stage1_write_pointer_q;
    stage2_hit_vector_q      <= hit_vector;
    stage2_fail_vector_q     <= fail_vector;
    stage2_valid_vector_q    <= valid_vector;
    stage2_modified_vector_q <= modified_vector;
    stage2_early_victim_q    <= early_victim;
    stage2_early_found_q     <= |early_victim;
    stage2_hit_q             <= hit;
    stage2_hit_state_q       <= hit_state;
    stage2_hit_modified_q    <= hit_modified;
    stage2_any_fail_q        <= any_fail;
    stage2_fail_way_q        <= fail_way;
    stage2_reserve_q         <= reserve;
    stage2_tag_write_q       <= tag_write;
    stage2_new_state_q       <= new_state;
    stage2_new_parity_q      <= ^{new_state, stage1_tag_q};
    stage2_move_q            <= recency_move;
    stage2_target_q          <= target_position;
    stage2_recency_q         <= ~stage1_lookup;
    stage2_bypass_q          <= {~bypass_stage3 & ~bypass_stage4, ~bypass_stage3 & bypass_stage4, bypass_stage3};
  end

  // tag row kept only for operations that may rewrite it or report a victim from it
  llc_clock_gate u_stage2_row_gate (
    .clk     (clk),
    .en      (stage1_valid_q & stage1_modify_q),
    .test_en (scan_en),
    .gclk    (stage2_row_clock)
  );

  always_ff @(posedge stage2_row_clock) begin
    stage2_row_q <= entry;
  end

  llc_clock_gate u_stage2_recency_gate (
    .clk     (clk),
    .en      (stage1_valid_q & ~stage1_lookup),
    .test_en (scan_en),
    .gclk    (stage2_recency_clock)
  );

  always_ff @(posedge stage2_recency_clock) begin
    stage2_position_q <= recency_rdata[23:0];
  end

  // recency positions with bypass from the two slots ahead
  logic [7:0][2:0] stage3_updated_q;
  logic [7:0][2:0] stage4_updated_q;
  logic [7:0][2:0] position;

  assign position = (stage3_updated_q & {8{{3{stage2_bypass_q[0]}}}})
                  | (stage4_updated_q & {8{{3{stage2_bypass_q[1]}}}})
                  | (stage2_position_q & {8{{3{stage2_bypass_q[2]}}}});

  // victim choice and moved way
  logic            install;
  logic            use_last;
  logic [7:0]      last_vector;
  logic [7:0]      known_way;
  logic [7:0]      way;
  logic [2:0]      known_position;
  logic [2:0]      from_position;
  logic [7:0][2:0] updated;

  assign install   = stage2_fill_q & ~stage2_hit_q & ~stage2_stale_q;
  assign use_last  = install & ~stage2_early_found_q;
  assign known_way = stage2_hit_q ? stage2_hit_vector_q : stage2_early_victim_q;

  for (genvar w = 0; w < 8; w++) begin : g_last
    assign last_vector[w] = &position[w];
  end

  always_comb begin
    known_position = 3'd0;
    for (int w = 0; w < 8; w++) begin
      known_position = known_position | (position[w] & {3{known_way[w]}});
    end
  end

  assign way           = use_last ? last_vector : known_way;
  assign from_position = use_last ? 3'd7 : known_position;

  llc_recency_update u_recency_update (
    .position      (position),
    .move          (stage2_move_q),
    .way           (way),
    .from_position (from_position),
    .to_position   (stage2_target_q),
    .updated       (updated)
  );

  // bank access at t+2
  logic       read_hit;
  logic       write_hit;
  logic       invalidate_dirty;
  logic       victim_read;
  logic       victim_exists;
  logic       bank_access;
  logic [3:0] bank_vector;
  logic       way_high;

  assign read_hit         = stage2_read_q & stage2_hit_q;
  assign write_hit        = stage2_write_q & stage2_hit_q;
  assign invalidate_dirty = stage2_invalidate_q & stage2_hit_q & stage2_hit_modified_q;
  assign victim_read      = install & |(way & (stage2_fail_vector_q | stage2_modified_vector_q));
  assign victim_exists    = (install & |(way & (stage2_fail_vector_q | stage2_valid_vector_q))) | invalidate_dirty;
  assign bank_access      = read_hit | write_hit | invalidate_dirty | victim_read;

  for (genvar b = 0; b < 4; b++) begin : g_bank_vector
    assign bank_vector[b] = way[2 * b] | way[2 * b + 1];
  end

  assign way_high = way[1] | way[3] | way[5] | way[7];

  // victim fields from the row read at t
  logic [7:0][28:0] victim_tag_term;
  logic [28:0]      victim_tag;
  logic             victim_dirty;
  logic             victim_error;

  for (genvar w = 0; w < 8; w++) begin : g_victim_tag
    assign victim_tag_term[w] = stage2_row_q[w][28:0] & {29{way[w]}};
  end

  always_comb begin
    victim_tag = 29'd0;
    for (int w = 0; w < 8; w++) begin
      victim_tag = victim_tag | victim_tag_term[w];
    end
  end

  assign victim_dirty = |(way & stage2_modified_vector_q);
  assign victim_error = |(way & stage2_fail_vector_q);

  // stage 3 registers
  logic        stage3_clock;
  logic        stage3_request_q;
  logic [3:0]  stage3_id_q;
  logic [1:0]  stage3_opcode_q;
  logic        stage3_hit_q;
  logic [1:0]  stage3_state_q;
  logic        stage3_error_q;
  logic        stage3_victim_q;
  logic [28:0] stage3_victim_tag_q;
  logic        stage3_victim_dirty_q;
  logic        stage3_victim_error_q;
  logic        stage3_fill_q;
  logic        stage3_fill_write_q;
  logic [3:0]  stage3_bank_q;
  logic        stage3_way_high_q;
  logic        stage3_fill_index_q;

  llc_clock_gate u_stage3_gate (
    .clk     (clk),
    .en      (stage2_valid_q),
    .test_en (scan_en),
    .gclk    (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_request_q         <= ~stage2_fill_q;
    stage3_id_q              <= stage2_id_q;
    stage3_opcode_q          <= stage2_opcode_q;
    stage3_hit_q             <= stage2_hit_q;
    stage3_state_q           <= stage2_hit_state_q;
    stage3_error_q           <= stage2_any_fail_q;
    stage3_victim_q          <= (stage2_fill_q | stage2_invalidate_q) & victim_exists;
    stage3_victim_tag_q      <= victim_tag;
    stage3_victim_dirty_q    <= victim_dirty;
    stage3_victim_error_q    <= victim_error;
    stage3_set_q             <= stage2_set_q;
    stage3_recency_q         <= stage2_recency_q;
    stage3_updated_q         <= updated;
    stage3_fill_q            <= stage2_fill_q;
    stage3_fill_write_q      <= stage2_fill_q & stage2_tag_write_q;
    stage3_bank_q            <= bank_vector;
    stage3_way_high_q        <= way_high;
    stage3_fill_index_q      <= stage2_fill_index_q;
  end

  // every 64-bit slice of the datapath has its own copy of the response and victim read selects, kept from merging
  // in synthesis, so that no register drives the select of the whole line. Each select has its keep folded in, so
  // that the bank data passes one and-or on its way to the response queue or victim buffer (run full_4: the read
  // select with a keep after it missed by 41.9 ps at SS into the response queue's output slot)
  for (genvar s = 0; s < 8; s++) begin : g_read_slice
    logic [3:0] response_select_q;
    logic [3:0] victim_select_q;

    (* keep *)
    always_ff @(posedge stage3_clock) begin
      response_select_q <= bank_vector & {4{bank_access & ~write_hit & read_hit}};
      victim_select_q   <= bank_vector & {4{bank_access & ~write_hit & (victim_read | invalidate_dirty)}};
    end

    assign response_select[s] = response_select_q;
    assign victim_select[s]   = victim_select_q;
  end

  // stage 4 registers
  logic       stage4_clock;
  logic [6:0] stage4_set_q;
  logic       stage4_fill_q;
  logic       stage4_fill_write_q;
  logic [3:0] stage4_bank_q;
  logic       stage4_way_high_q;

  llc_clock_gate u_stage4_gate (
    .clk     (clk),
    .en      (stage3_valid_q),
    .test_en (scan_en),
    .gclk    (stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_set_q        <= stage3_set_q;
    stage4_updated_q    <= stage3_updated_q;
    stage4_fill_q       <= stage3_fill_q;
    stage4_bank_q       <= stage3_bank_q;
    stage4_way_high_q   <= stage3_way_high_q;
  end

  // the fill write of stage 4 is registered together with its stage valid, once for the bank enables and address
  // and once for each 64-bit slice of the write data select, all kept from merging in synthesis
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage4_fill_write_q <= 1'b0;
    else
      stage4_fill_write_q <= stage3_valid_q & stage3_fill_write_q;
  end

  // tag macros, for issue read, reserved-slot write or init write
  logic tag_write_now;

  assign reserved      = stage2_valid_q & stage2_reserve_q;
  assign tag_write_now = stage2_valid_q & stage2_tag_write_q;

  logic [31:0] new_entry;

  assign new_entry = {stage2_new_parity_q ^ inject_armed, stage2_new_state_q, stage2_tag_q};

  for (genvar k = 0; k < 4; k++) begin : g_tag_port
    logic macro_write;

    assign macro_write = tag_write_now & (way[2 * k] | way[2 * k + 1]);
    assign tag_ce[k]   = init_write | issue | macro_write;
    assign tag_we[k]   = init_write | macro_write;

    // the partner entry is written back as read at t
    always_comb begin
      if (init_write) begin
        tag_wdata[k] = 64'd0;
      end else begin
        tag_wdata[k][31:0]  = way[2 * k] ? new_entry : stage2_row_q[2 * k];
        tag_wdata[k][63:32] = way[2 * k + 1] ? new_entry : stage2_row_q[2 * k + 1];
      end
    end
  end

  always_comb begin
    if (init_write) begin
      tag_addr = init_index;
    end else if (reserved) begin
      tag_addr = stage2_set_q;
    end else begin
      tag_addr = issue_set;
    end
  end

  assign inject_consume = tag_write_now;

  // recency macro
  logic [7:0][2:0] initial_position;

  for (genvar w = 0; w < 8; w++) begin : g_initial
    assign initial_position[w] = w[2:0];
  end

  assign recency_rd_en   = issue & ~issue_lookup;
  assign recency_rd_addr = issue_set;
  assign recency_wr_en   = init_write | (stage2_valid_q & stage2_move_q);
  assign recency_wr_addr = init_write ? init_index : stage2_set_q;
  assign recency_wdata   = {40'd0, init_write ? initial_position : updated};
  assign recency_wmask   = {64{1'b1}};

  // data banks, slot at t+2 or the fill write two slots later
  logic fill_write_now;

  assign fill_write_now = stage4_fill_write_q;

  for (genvar b = 0; b < 4; b++) begin : g_bank_port
    assign bank_ce[b] = (stage2_valid_q & bank_access & bank_vector[b]) | (fill_write_now & stage4_bank_q[b]);
    assign bank_we[b] = (stage2_valid_q & write_hit & bank_vector[b]) | (fill_write_now & stage4_bank_q[b]);
  end

  assign bank_addr = fill_write_now ? {stage4_way_high_q, stage4_set_q} : {way_high, stage2_set_q};

  // the fill index, which picks one of the two fill entries for the write data, is copied for each slice too: one
  // register for all 512 bits missed setup by 54 ps at SS into the data macros' write data in run eco_3
  for (genvar s = 0; s < 8; s++) begin : g_write_slice
    logic fill_write_q;
    logic fill_index_q;
    logic slice_fill_write;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        fill_write_q <= 1'b0;
      else
        fill_write_q <= stage3_valid_q & stage3_fill_write_q;
    end

    (* keep *)
    always_ff @(posedge stage4_clock) begin
      fill_index_q <= stage3_fill_index_q;
    end

    assign slice_fill_write = fill_write_q;
    assign write_select[s]  = {slice_fill_write & fill_index_q,
                               slice_fill_write & ~fill_index_q,
                               ~slice_fill_write & stage2_write_pointer_q,
                               ~slice_fill_write & ~stage2_write_pointer_q};
  end

  // response and victim at t+3
  assign response_enqueue = stage3_valid_q & stage3_request_q;
  assign response_header  = {stage3_id_q, stage3_opcode_q, stage3_hit_q, stage3_state_q, stage3_error_q};

  assign victim_enqueue = stage3_valid_q & stage3_victim_q;
  assign victim_header  = {stage3_victim_tag_q, stage3_set_q, stage3_victim_dirty_q, stage3_victim_error_q};

  // error status
  assign error_event = stage2_valid_q & stage2_any_fail_q;
  assign error_way   = stage2_fail_way_q;
  assign error_set   = stage2_set_q;

  // interlock terms for issue
  assign stage1_modify = stage1_valid_q & stage1_modify_q;
  assign stage1_set    = stage1_set_q;

  assign victim_pending[0]     = stage1_valid_q & stage1_victim_q;
  assign victim_pending[1]     = stage2_valid_q & (stage2_fill_q | stage2_invalidate_q);
  assign victim_pending[2]     = stage3_valid_q & stage3_victim_q;
  assign victim_pending_set[0] = stage1_set_q;
  assign victim_pending_set[1] = stage2_set_q;
  assign victim_pending_set[2] = stage3_set_q;

  assign victim_release = stage2_valid_q & (stage2_fill_q | stage2_invalidate_q) & ~victim_exists;
  assign release_fill   = stage4_valid_q & stage4_fill_q;

endmodule
