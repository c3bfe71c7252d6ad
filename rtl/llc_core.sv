module llc_core (
  input  logic                 clk,
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [1:0]           req_opcode,
  input  logic [3:0]           req_id,
  input  logic [41:6]          req_line,
  input  logic [511:0]         req_wdata,

  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [3:0]           rsp_id,
  output logic [1:0]           rsp_opcode,
  output logic                 rsp_hit,
  output logic [1:0]           rsp_state,
  output logic                 rsp_error,
  output logic [511:0]         rsp_data,

  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [3:0]           fill_id,
  input  logic [41:6]          fill_addr,
  input  logic [1:0]           fill_state,
  input  logic [511:0]         fill_data,

  output logic                 vict_valid,
  input  logic                 vict_ready,
  output logic [41:6]          vict_addr,
  output logic                 vict_dirty,
  output logic                 vict_error,
  output logic [511:0]         vict_data,

  output logic [3:0]           tag_ce,
  output logic [3:0]           tag_we,
  output logic [6:0]           tag_addr,
  output logic [3:0][63:0]     tag_wdata,
  input  logic [3:0][63:0]     tag_rdata,

  output logic [3:0]           data_ce,
  output logic [3:0]           data_we,
  output logic [7:0]           data_addr,
  output logic [255:0]         data_low_wdata,
  output logic [255:0]         data_high_wdata,
  input  logic [3:0][255:0]    data_low_rdata,
  input  logic [3:0][255:0]    data_high_rdata,

  output logic                 recency_rd_en,
  output logic [6:0]           recency_rd_addr,
  input  logic [63:0]          recency_rdata,
  output logic                 recency_wr_en,
  output logic [6:0]           recency_wr_addr,
  output logic [63:0]          recency_wdata,
  output logic [63:0]          recency_wmask,

  output logic                 init_active,
  output logic [6:0]           init_index,
  output logic                 smp_valid,
  output logic [3:0]           smp_id,
  output logic [11:0]          smp_ptag,
  input  logic [47:0]          ins_pos,
  input  logic                 monitor_busy,

  input  logic                 cmd_inject,
  input  logic                 cmd_err_clear,
  input  logic                 apb_wake,
  output logic                 inject_armed,
  output logic                 err_flag,
  output logic [2:0]           err_way,
  output logic [6:0]           err_set,
  output logic [15:0]          err_count,
  output logic                 core_ready,

  input  logic                 bist_mode,
  input  logic                 bist_exit,
  input  logic                 mbist_wake,
  output logic                 core_drained,

  output logic                 root_enable
);

  localparam logic [1:0] OpWrite = 2'd1;

  // init sequence
  logic init_running;
  logic init_write;

  llc_init u_init (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .restart (bist_exit),
    .active  (init_running),
    .write   (init_write),
    .index   (init_index)
  );

  assign init_active = init_write;

  // intake
  logic              accept_enable;
  logic              req_accept;
  logic              fill_accept;
  logic              req_waiting;
  logic              fill_waiting;
  logic              fill_busy;
  logic [1:0]        req_head_opcode;
  logic [3:0]        req_head_id;
  logic [41:6]       req_head_line;
  logic [511:0]      req_head_wdata;
  logic              req_pointer;
  logic [1:0][1:0]   req_entry_opcodes;
  logic [1:0][6:0]   req_entry_sets;
  logic [3:0]        fill_head_id;
  logic [41:6]       fill_head_line;
  logic [1:0]        fill_head_state;
  logic              fill_head_index;
  logic [1:0]        fill_entry_stale;
  logic              victim_enqueue;
  logic [37:0]       victim_header;
  logic [1:0]        victim_held_dirty;
  logic [1:0][41:6]  victim_held_line;
  logic              victim_taken;
  logic [41:6]       victim_taken_line;
  logic [1:0][511:0] fill_entry_data;
  logic              issue_req;
  logic              issue_fill;
  logic              issue;
  logic              release_fill;

  assign accept_enable = rst_n & ~init_running & ~bist_mode & ~bist_exit;

  llc_intake u_intake (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .accept_enable   (accept_enable),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_opcode      (req_opcode),
    .req_id          (req_id),
    .req_line        (req_line),
    .req_wdata       (req_wdata),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_id         (fill_id),
    .fill_addr       (fill_addr),
    .fill_state      (fill_state),
    .fill_data       (fill_data),
    .req_accept      (req_accept),
    .fill_accept     (fill_accept),
    .req_waiting     (req_waiting),
    .fill_waiting    (fill_waiting),
    .fill_busy       (fill_busy),
    .req_head_opcode (req_head_opcode),
    .req_head_id     (req_head_id),
    .req_head_line   (req_head_line),
    .req_head_wdata  (req_head_wdata),
    .req_pointer     (req_pointer),
    .req_entry_opcodes (req_entry_opcodes),
    .req_entry_sets  (req_entry_sets),
    .fill_head_id    (fill_head_id),
    .fill_head_line  (fill_head_line),
    .fill_head_state (fill_head_state),
    .fill_head_index (fill_head_index),
    .fill_entry_stale     (fill_entry_stale),
    .victim_enqueue       (victim_enqueue),
    .victim_enqueue_dirty (victim_header[1]),
    .victim_enqueue_line  (victim_header[37:2]),
    .victim_held_dirty    (victim_held_dirty),
    .victim_held_line     (victim_held_line),
    .victim_taken         (victim_taken),
    .victim_taken_line    (victim_taken_line),
    .fill_entry_data (fill_entry_data),
    .issue_req       (issue_req),
    .issue_fill      (issue_fill),
    .release_fill    (release_fill)
  );

  // issue
  logic              reserved;
  logic              stage1_modify;
  logic [6:0]        stage1_set;
  logic [2:0]        victim_pending;
  logic [2:0][6:0]   victim_pending_set;
  logic [1:0]        victim_queued;
  logic [1:0][37:0]  victim_queued_header;
  logic [1:0][6:0]   victim_queued_set;
  logic              response_dequeue;
  logic              victim_dequeue;
  logic              victim_release;

  for (genvar i = 0; i < 2; i++) begin : g_victim_set
    assign victim_queued_set[i] = victim_queued_header[i][8:2];
  end

  llc_issue u_issue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .issue_enable       (~init_running),
    .req_waiting        (req_waiting),
    .req_pointer        (req_pointer),
    .req_opcodes        (req_entry_opcodes),
    .req_sets           (req_entry_sets),
    .fill_waiting       (fill_waiting),
    .fill_set           (fill_head_line[12:6]),
    .reserved           (reserved),
    .stage1_modify      (stage1_modify),
    .stage1_set         (stage1_set),
    .victim_pending     (victim_pending),
    .victim_pending_set (victim_pending_set),
    .victim_queued      (victim_queued),
    .victim_queued_set  (victim_queued_set),
    .victim_enqueue     (victim_enqueue),
    .victim_enqueue_line  (victim_header[37:2]),
    .victim_enqueue_dirty (victim_header[1]),
    .response_dequeue   (response_dequeue),
    .victim_dequeue     (victim_dequeue),
    .victim_release     (victim_release),
    .issue_req          (issue_req),
    .issue_fill         (issue_fill),
    .issue              (issue),
    .victim_held_dirty  (victim_held_dirty),
    .victim_held_line   (victim_held_line),
    .victim_taken       (victim_taken),
    .victim_taken_line  (victim_taken_line)
  );

  // write-data staging
  logic              write_pointer;
  logic [1:0][511:0] staged_data;

  llc_write_stage u_write_stage (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .capture    (req_waiting & (req_head_opcode == OpWrite)),
    .advance    (issue_req & (req_head_opcode == OpWrite)),
    .wdata      (req_head_wdata),
    .pointer    (write_pointer),
    .entry_data (staged_data)
  );

  // lookup pipeline
  logic            inject_consume;
  logic            error_event;
  logic [2:0]      error_way;
  logic [6:0]      error_set;
  logic [7:0][3:0] write_select;
  logic            response_enqueue;
  logic [9:0]      response_header;
  logic [7:0][3:0] response_select;
  logic [7:0][3:0] victim_select;
  logic            pipeline_busy;

  llc_lookup u_lookup (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .issue              (issue),
    .issue_from_fill    (fill_waiting),
    .req_opcode         (req_head_opcode),
    .req_id             (req_head_id),
    .req_line           (req_head_line),
    .fill_id            (fill_head_id),
    .fill_line          (fill_head_line),
    .fill_state         (fill_head_state),
    .fill_index         (fill_head_index),
    .fill_entry_stale   (fill_entry_stale),
    .write_pointer      (write_pointer),
    .init_write         (init_write),
    .init_index         (init_index),
    .tag_ce             (tag_ce),
    .tag_we             (tag_we),
    .tag_addr           (tag_addr),
    .tag_wdata          (tag_wdata),
    .tag_rdata          (tag_rdata),
    .recency_rd_en      (recency_rd_en),
    .recency_rd_addr    (recency_rd_addr),
    .recency_rdata      (recency_rdata),
    .recency_wr_en      (recency_wr_en),
    .recency_wr_addr    (recency_wr_addr),
    .recency_wdata      (recency_wdata),
    .recency_wmask      (recency_wmask),
    .bank_ce            (data_ce),
    .bank_we            (data_we),
    .bank_addr          (data_addr),
    .write_select       (write_select),
    .response_enqueue   (response_enqueue),
    .response_header    (response_header),
    .response_select    (response_select),
    .victim_enqueue     (victim_enqueue),
    .victim_header      (victim_header),
    .victim_select      (victim_select),
    .smp_valid          (smp_valid),
    .smp_id             (smp_id),
    .smp_ptag           (smp_ptag),
    .ins_pos            (ins_pos),
    .inject_armed       (inject_armed),
    .inject_consume     (inject_consume),
    .error_event        (error_event),
    .error_way          (error_way),
    .error_set          (error_set),
    .reserved           (reserved),
    .stage1_modify      (stage1_modify),
    .stage1_set         (stage1_set),
    .victim_pending     (victim_pending),
    .victim_pending_set (victim_pending_set),
    .victim_release     (victim_release),
    .release_fill       (release_fill),
    .busy               (pipeline_busy)
  );

  // bank datapath, one per half-line column, with slices 3:0 of the selects in the low column
  logic [511:0] response_data;
  logic [511:0] victim_data;

  llc_datapath u_datapath_low (
    .bank_rdata      (data_low_rdata),
    .response_select (response_select[3:0]),
    .victim_select   (victim_select[3:0]),
    .write_select    (write_select[3:0]),
    .staged_data     ({staged_data[1][255:0], staged_data[0][255:0]}),
    .fill_data       ({fill_entry_data[1][255:0], fill_entry_data[0][255:0]}),
    .response_data   (response_data[255:0]),
    .victim_data     (victim_data[255:0]),
    .bank_wdata      (data_low_wdata)
  );

  llc_datapath u_datapath_high (
    .bank_rdata      (data_high_rdata),
    .response_select (response_select[7:4]),
    .victim_select   (victim_select[7:4]),
    .write_select    (write_select[7:4]),
    .staged_data     ({staged_data[1][511:256], staged_data[0][511:256]}),
    .fill_data       ({fill_entry_data[1][511:256], fill_entry_data[0][511:256]}),
    .response_data   (response_data[511:256]),
    .victim_data     (victim_data[511:256]),
    .bank_wdata      (data_high_wdata)
  );

  // response queue, eight entries with the output register
  logic       response_busy;
  logic [9:0] response_out;

  llc_line_queue #(
    .HEADER (10),
    .DEPTH  (7)
  ) u_response_queue (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enqueue        (response_enqueue),
    .enqueue_header (response_header),
    .enqueue_data   (response_data),
    .out_valid      (rsp_valid),
    .out_ready      (rsp_ready),
    .out_header     (response_out),
    .out_data       (rsp_data),
    .dequeue        (response_dequeue),
    .busy           (response_busy),
    .entry_valid    (),
    .entry_header   ()
  );

  assign rsp_id     = response_out[9:6];
  assign rsp_opcode = response_out[5:4];
  assign rsp_hit    = response_out[3];
  assign rsp_state  = response_out[2:1];
  assign rsp_error  = response_out[0];

  // victim buffer, two entries with the output register
  logic        victim_busy;
  logic [37:0] victim_out;

  llc_line_queue #(
    .HEADER (38),
    .DEPTH  (1)
  ) u_victim_buffer (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enqueue        (victim_enqueue),
    .enqueue_header (victim_header),
    .enqueue_data   (victim_data),
    .out_valid      (vict_valid),
    .out_ready      (vict_ready),
    .out_header     (victim_out),
    .out_data       (vict_data),
    .dequeue        (victim_dequeue),
    .busy           (victim_busy),
    .entry_valid    (victim_queued),
    .entry_header   (victim_queued_header)
  );

  assign vict_addr  = victim_out[37:2];
  assign vict_dirty = victim_out[1];
  assign vict_error = victim_out[0];

  // error status and injection, on the always-on clock so no command is missed
  llc_error_status u_error_status (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .error_event    (error_event),
    .error_way      (error_way),
    .error_set      (error_set),
    .clear          (cmd_err_clear),
    .init_clear     (bist_exit),
    .inject_command (cmd_inject),
    .inject_consume (inject_consume),
    .inject_armed   (inject_armed),
    .err_flag       (err_flag),
    .err_way        (err_way),
    .err_set        (err_set),
    .err_count      (err_count)
  );

  // status to the APB side and BIST controller
  assign core_ready = accept_enable;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      core_drained <= 1'b0;
    end else begin
      core_drained <= ~req_accept
                    & ~fill_accept
                    & ~req_waiting
                    & ~fill_busy
                    & ~pipeline_busy
                    & ~init_running;
    end
  end

  // root gate enable, a flop whose only late terms are the accept strobes
  logic root_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_enable_q <= 1'b1;
    end else begin
      root_enable_q <= req_accept
                     | fill_accept
                     | req_waiting
                     | fill_busy
                     | pipeline_busy
                     | response_busy
                     | victim_busy
                     | monitor_busy
                     | apb_wake
                     | mbist_wake
                     | bist_mode
                     | init_running;
    end
  end

  assign root_enable = root_enable_q;

endmodule
