module llc_intake (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              accept_enable,

  input  logic              req_valid,
  output logic              req_ready,
  input  logic [1:0]        req_opcode,
  input  logic [3:0]        req_id,
  input  logic [41:6]       req_line,
  input  logic [511:0]      req_wdata,

  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [3:0]        fill_id,
  input  logic [41:6]       fill_addr,
  input  logic [1:0]        fill_state,
  input  logic [511:0]      fill_data,

  output logic              req_accept,
  output logic              fill_accept,
  output logic              req_waiting,
  output logic              fill_waiting,
  output logic              fill_busy,

  output logic [1:0]        req_head_opcode,
  output logic [3:0]        req_head_id,
  output logic [41:6]       req_head_line,
  output logic [511:0]      req_head_wdata,
  output logic              req_pointer,
  output logic [1:0][1:0]   req_entry_opcodes,
  output logic [1:0][6:0]   req_entry_sets,

  output logic [3:0]        fill_head_id,
  output logic [41:6]       fill_head_line,
  output logic [1:0]        fill_head_state,
  output logic              fill_head_index,
  output logic [1:0][511:0] fill_entry_data,

  output logic [1:0]        fill_entry_stale,

  input  logic              victim_enqueue,
  input  logic              victim_enqueue_dirty,
  input  logic [41:6]       victim_enqueue_line,
  input  logic [1:0]        victim_held_dirty,
  input  logic [1:0][41:6]  victim_held_line,
  input  logic              victim_taken,
  input  logic [41:6]       victim_taken_line,

  input  logic              issue_req,
  input  logic              issue_fill,
  input  logic              release_fill
);

  localparam logic [1:0] OpWrite = 2'd1;

  // request skid control
  logic       req_ready_q;
  logic [1:0] req_count_q;
  logic [1:0] req_count_next;
  logic       req_write_pointer_q;
  logic       req_read_pointer_q;

  assign req_ready  = req_ready_q & rst_n;
  assign req_accept = req_valid & req_ready;

  always_comb begin
    req_count_next = req_count_q;
    if (req_accept && !issue_req) begin
      req_count_next = req_count_q + 2'd1;
    end else if (!req_accept && issue_req) begin
      req_count_next = req_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready_q         <= 1'b0;
      req_count_q         <= 2'd0;
      req_write_pointer_q <= 1'b0;
      req_read_pointer_q  <= 1'b0;
    end else begin
      req_ready_q <= accept_enable & (req_count_next != 2'd2);
      req_count_q <= req_count_next;
      if (req_accept) begin
        req_write_pointer_q <= ~req_write_pointer_q;
      end
      if (issue_req) begin
        req_read_pointer_q <= ~req_read_pointer_q;
      end
    end
  end

  assign req_waiting = req_count_q != 2'd0;

  // request skid entries
  logic [1:0][1:0]   req_entry_opcode;
  logic [1:0][3:0]   req_entry_id;
  logic [1:0][41:6]  req_entry_line;
  logic [1:0][511:0] req_entry_wdata;

  for (genvar i = 0; i < 2; i++) begin : g_req_entry
    logic entry_write;
    logic header_clock;
    logic data_clock;

    assign entry_write = req_accept & (req_write_pointer_q == i[0]);

    llc_clock_gate u_header_gate (
      .clk     (clk),
      .en      (entry_write),
      .test_en (scan_en),
      .gclk    (header_clock)
    );

    // write data is loaded only for a WRITE
    llc_clock_gate u_data_gate (
      .clk     (clk),
      .en      (entry_write & (req_opcode == OpWrite)),
      .test_en (scan_en),
      .gclk    (data_clock)
    );

    logic [1:0]   opcode_q;
    logic [3:0]   id_q;
    logic [41:6]  line_q;
    logic [511:0] wdata_q;

    always_ff @(posedge header_clock) begin
      opcode_q <= req_opcode;
      id_q     <= req_id;
      line_q   <= req_line;
    end

    always_ff @(posedge data_clock) begin
      wdata_q <= req_wdata;
    end

    assign req_entry_opcode[i] = opcode_q;
    assign req_entry_id[i]     = id_q;
    assign req_entry_line[i]   = line_q;
    assign req_entry_wdata[i]  = wdata_q;
  end

  assign req_head_opcode = req_entry_opcode[req_read_pointer_q];
  assign req_head_id     = req_entry_id[req_read_pointer_q];
  assign req_head_line   = req_entry_line[req_read_pointer_q];
  assign req_head_wdata  = req_entry_wdata[req_read_pointer_q];

  // both entries for the issue checks, which select by the pointer after their compares
  assign req_pointer       = req_read_pointer_q;
  assign req_entry_opcodes = req_entry_opcode;
  for (genvar i = 0; i < 2; i++) begin : g_req_set
    assign req_entry_sets[i] = req_entry_line[i][12:6];
  end

  // fill skid control
  // an entry stays allocated until its data is written, so the entry doubles as the fill data buffer
  logic       fill_ready_q;
  logic [1:0] fill_busy_count_q;
  logic [1:0] fill_busy_next;
  logic [1:0] fill_wait_count_q;
  logic       fill_write_pointer_q;
  logic       fill_issue_pointer_q;

  assign fill_ready  = fill_ready_q & rst_n;
  assign fill_accept = fill_valid & fill_ready;

  always_comb begin
    fill_busy_next = fill_busy_count_q;
    if (fill_accept && !release_fill) begin
      fill_busy_next = fill_busy_count_q + 2'd1;
    end else if (!fill_accept && release_fill) begin
      fill_busy_next = fill_busy_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q         <= 1'b0;
      fill_busy_count_q    <= 2'd0;
      fill_wait_count_q    <= 2'd0;
      fill_write_pointer_q <= 1'b0;
      fill_issue_pointer_q <= 1'b0;
    end else begin
      fill_ready_q      <= accept_enable & (fill_busy_next != 2'd2);
      fill_busy_count_q <= fill_busy_next;
      if (fill_accept && !issue_fill) begin
        fill_wait_count_q <= fill_wait_count_q + 2'd1;
      end else if (!fill_accept && issue_fill) begin
        fill_wait_count_q <= fill_wait_count_q - 2'd1;
      end
      if (fill_accept) begin
        fill_write_pointer_q <= ~fill_write_pointer_q;
      end
      if (issue_fill) begin
        fill_issue_pointer_q <= ~fill_issue_pointer_q;
      end
    end
  end

  assign fill_waiting = fill_wait_count_q != 2'd0;
  assign fill_busy    = fill_busy_count_q != 2'd0;

  // A fill is marked stale, and then discarded, when a dirty victim of its line is made before it issues, or leaves
  // from the edge before the fill is first offered: its data was read from memory before the home agent had the
  // victim. Only the offer compares with a port, against the victim taken in this cycle; a waiting entry compares
  // its own line with the victims held, enqueued or taken in the cycle before, from registers. The marks sit
  // beside the entries, and the lookup reads the entry's mark at t+1, so no compare lies on the issue path.
  // The offer's mark has no reset, since an offer can outlast a core reset. It clears when the offer ends and is
  // unknown at power-up until the first edge with fill_valid low.
  logic        fill_offer_stale_q;
  logic        taken_before_q;
  logic [41:6] taken_before_line_q;
  logic        taken_line_clock;

  always_ff @(posedge clk) begin
    fill_offer_stale_q <= fill_valid & ~fill_accept
                        & (fill_offer_stale_q | (victim_taken & (fill_addr == victim_taken_line)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_before_q <= 1'b0;
    end else begin
      taken_before_q <= victim_taken;
    end
  end

  // taken line, clocked only on a take
  llc_clock_gate u_taken_line_gate (
    .clk     (clk),
    .en      (victim_taken),
    .test_en (scan_en),
    .gclk    (taken_line_clock)
  );

  always_ff @(posedge taken_line_clock) begin
    taken_before_line_q <= victim_taken_line;
  end

  // fill skid entries
  logic [1:0][3:0]  fill_entry_id;
  logic [1:0][41:6] fill_entry_line;
  logic [1:0][1:0]  fill_entry_state;

  for (genvar i = 0; i < 2; i++) begin : g_fill_entry
    logic entry_clock;

    llc_clock_gate u_gate (
      .clk     (clk),
      .en      (fill_accept & (fill_write_pointer_q == i[0])),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    logic [3:0]   id_q;
    logic [41:6]  line_q;
    logic [1:0]   state_q;
    logic [511:0] data_q;

    always_ff @(posedge entry_clock) begin
      id_q    <= fill_id;
      line_q  <= fill_addr;
      state_q <= fill_state;
      data_q  <= fill_data;
    end

    logic stale_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stale_q <= 1'b0;
      end else if (fill_accept && fill_write_pointer_q == i[0]) begin
        stale_q <= fill_offer_stale_q;
      end else if ((victim_held_dirty[0] && line_q == victim_held_line[0])
                   || (victim_held_dirty[1] && line_q == victim_held_line[1])
                   || (victim_enqueue && victim_enqueue_dirty && line_q == victim_enqueue_line)
                   || (taken_before_q && line_q == taken_before_line_q)) begin
        stale_q <= 1'b1;
      end
    end

    assign fill_entry_stale[i] = stale_q;
    assign fill_entry_id[i]    = id_q;
    assign fill_entry_line[i]  = line_q;
    assign fill_entry_state[i] = state_q;
    assign fill_entry_data[i]  = data_q;
  end

  assign fill_head_id    = fill_entry_id[fill_issue_pointer_q];
  assign fill_head_line  = fill_entry_line[fill_issue_pointer_q];
  assign fill_head_state = fill_entry_state[fill_issue_pointer_q];
  assign fill_head_index = fill_issue_pointer_q;

endmodule
