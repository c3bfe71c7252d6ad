module llc_write_stage (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              capture,
  input  logic              advance,
  input  logic [511:0]      wdata,
  output logic              pointer,
  output logic [1:0][511:0] entry_data
);

  // Two entries used in turn, each held until its bank cycle two slots later. The entry under the pointer takes the
  // head's write data in every cycle in which the head is a WRITE, whether or not it issues, and the pointer moves
  // on when it issues. The entry under the pointer is free: its last write issued before the other entry's, at
  // least two cycles ago, which is the earliest that an issue-timed capture could have overwritten it too. So the
  // gate enables are decided by skid registers alone, not by the issue checks (run full_4: the issue decision
  // reached these enables 97.6 ps late at SS).
  logic pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= 1'b0;
    end else if (advance) begin
      pointer_q <= ~pointer_q;
    end
  end

  assign pointer = pointer_q;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clock;

    llc_clock_gate u_gate (
      .clk     (clk),
      .en      (capture & (pointer_q == i[0])),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    logic [511:0] data_q;

    always_ff @(posedge entry_clock) begin
      data_q <= wdata;
    end

    assign entry_data[i] = data_q;
  end

endmodule
