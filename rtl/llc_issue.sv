module llc_issue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       issue_enable,

  input  logic       req_waiting,
  input  logic       req_pointer,
  input  logic [1:0][1:0] req_opcodes,
  input  logic [1:0][6:0] req_sets,
  input  logic       fill_waiting,
  input  logic [6:0] fill_set,

  input  logic       reserved,
  input  logic       stage1_modify,
  input  logic [6:0] stage1_set,
  input  logic [2:0] victim_pending,
  input  logic [2:0][6:0] victim_pending_set,
  input  logic [1:0] victim_queued,
  input  logic [1:0][6:0] victim_queued_set,
  input  logic       victim_enqueue,
  input  logic [41:6] victim_enqueue_line,
  input  logic       victim_enqueue_dirty,

  input  logic       response_dequeue,
  input  logic       victim_dequeue,
  input  logic       victim_release,

  output logic       issue_req,
  output logic       issue_fill,
  output logic       issue,
  output logic [1:0] victim_held_dirty,
  output logic [1:0][41:6] victim_held_line,
  output logic       victim_taken,
  output logic [41:6] victim_taken_line
);

  localparam logic [1:0] OpInvalidate = 2'd2;

  logic [3:0] response_credit_q;
  logic [1:0] victim_credit_q;
  logic       response_credit_available;
  logic       victim_credit_available;

  assign response_credit_available = response_credit_q != 4'd0;
  assign victim_credit_available   = victim_credit_q != 2'd0;

  // same-set block, decided by opcode of the previous slot
  logic fill_same_set;

  assign fill_same_set = stage1_modify & (stage1_set == fill_set);

  // The request checks (same-set block, victim hold on the set, victim credit for an INVALIDATE) are made for both
  // request skid entries and the read pointer selects among the results, so that the pointer does not pass through
  // the set compares: through the head-set select the pointer reached the write-stage gate enables and the tag
  // macro enables in about 900 ps at SS.
  logic [1:0] req_blocked;

  // The hold on a set whose victim is in the buffer compares the skid entries with a copy of the victims' sets kept
  // here, beside the issue logic, since the buffer's own header registers sit on the south edge and their compare
  // reached the write-stage gate enables and the tag and recency enables too late (run full_4, -97.6 ps at SS). The
  // copy takes each victim as it is enqueued and drops it a cycle after its dequeue, through a register, so that
  // vict_ready reaches no compare. A request therefore waits one cycle longer after its set's victim has left.
  // Victim credits keep at most two victims between issue and that drop.
  logic       victim_dequeue_q;
  logic       held_write_pointer_q;
  logic       held_read_pointer_q;
  logic [1:0] held_valid_q;
  logic [1:0] held_dirty_q;
  logic [1:0][41:6] held_line_q;
  logic [1:0][6:0] held_set_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_dequeue_q     <= 1'b0;
      held_write_pointer_q <= 1'b0;
      held_read_pointer_q  <= 1'b0;
      held_valid_q         <= 2'b00;
    end else begin
      victim_dequeue_q <= victim_dequeue;
      if (victim_enqueue) begin
        held_write_pointer_q <= ~held_write_pointer_q;
      end
      if (victim_dequeue_q) begin
        held_read_pointer_q <= ~held_read_pointer_q;
      end
      for (int i = 0; i < 2; i++) begin
        if (victim_enqueue && held_write_pointer_q == i[0]) begin
          held_valid_q[i] <= 1'b1;
        end else if (victim_dequeue_q && held_read_pointer_q == i[0]) begin
          held_valid_q[i] <= 1'b0;
        end
      end
    end
  end

  // held lines, clocked only on their own enqueue
  for (genvar i = 0; i < 2; i++) begin : g_held_entry
    logic entry_clock;

    llc_clock_gate u_gate (
      .clk     (clk),
      .en      (victim_enqueue & (held_write_pointer_q == i[0])),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      held_line_q[i]  <= victim_enqueue_line;
      held_dirty_q[i] <= victim_enqueue_dirty;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_held_set
    assign held_set_q[i] = held_line_q[i][12:6];
  end

  // dirty victims for the intake's fill marks; a victim counts until the cycle after its transfer
  assign victim_held_dirty = held_valid_q & held_dirty_q;
  assign victim_held_line  = held_line_q;
  assign victim_taken      = victim_dequeue_q & held_dirty_q[held_read_pointer_q];
  assign victim_taken_line = held_line_q[held_read_pointer_q];

  // the credits leave a free entry for every enqueue (a check, no logic)
  always @(posedge clk) begin
    if (rst_n) begin
      held_copy_free: assert (!victim_enqueue || !held_valid_q[held_write_pointer_q]
                              || (victim_dequeue_q && held_read_pointer_q == held_write_pointer_q));
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_req_check
    logic       same_set;
    logic [2:0] pending_match;
    logic [1:0] held_match;
    logic       needs_victim;

    assign same_set = stage1_modify & (stage1_set == req_sets[e]);

    // victim hold on the request set while the victim is in the pipeline or in the buffer
    for (genvar i = 0; i < 3; i++) begin : g_pending
      assign pending_match[i] = victim_pending[i] & (victim_pending_set[i] == req_sets[e]);
    end

    for (genvar i = 0; i < 2; i++) begin : g_held
      assign held_match[i] = held_valid_q[i] & (held_set_q[i] == req_sets[e]);
    end

    assign needs_victim = req_opcodes[e] == OpInvalidate;

    assign req_blocked[e] = same_set
                          | (|pending_match)
                          | (|held_match)
                          | (needs_victim & ~victim_credit_available);

    // the copy covers every victim in the buffer (a check, no logic)
    logic [1:0] queued_match;

    for (genvar i = 0; i < 2; i++) begin : g_queued
      assign queued_match[i] = victim_queued[i] & (victim_queued_set[i] == req_sets[e]);
    end

    always @(posedge clk) begin
      if (rst_n) begin
        held_copy_covers: assert (~|queued_match || |held_match);
      end
    end
  end

  // reserved slot first, then fill, then request
  logic req_needs_victim;

  assign req_needs_victim = req_opcodes[req_pointer] == OpInvalidate;

  assign issue_fill = issue_enable
                    & fill_waiting
                    & ~reserved
                    & ~fill_same_set
                    & victim_credit_available;

  assign issue_req = issue_enable
                   & req_waiting
                   & ~fill_waiting
                   & ~reserved
                   & response_credit_available
                   & ~req_blocked[req_pointer];

  assign issue = issue_fill | issue_req;

  // credits; a victim's credit comes back the cycle after its transfer, from the register that also drops the copy
  // of its set, so that vict_ready reaches no adder: through the count's adder it missed setup at SS by 7.7 ps in
  // run full_7, with every cell of the path SLVT
  logic victim_take;

  assign victim_take = issue_fill | (issue_req & req_needs_victim);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_credit_q <= 4'd8;
      victim_credit_q   <= 2'd2;
    end else begin
      response_credit_q <= response_credit_q
                         - {3'd0, issue_req}
                         + {3'd0, response_dequeue};
      victim_credit_q   <= victim_credit_q
                         - {1'b0, victim_take}
                         + {1'b0, victim_release}
                         + {1'b0, victim_dequeue_q};
    end
  end

endmodule
