module llc_apb_core #(
  parameter int T = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_toggle,
  input  logic [15:0] msg_window,
  input  logic [4:0]  msg_lambda,
  input  logic        msg_inject,
  input  logic        msg_clear,
  input  logic [2:0]  msg_select,
  output logic        ack_toggle,
  output logic        resend,
  output logic [32:0] snapshot,

  output logic [15:0] cfg_window,
  output logic [4:0]  cfg_lambda,
  output logic        cmd_inject,
  output logic        cmd_err_clear,
  output logic        wake,
  input  logic        inject_armed,
  input  logic        err_flag,
  input  logic [2:0]  err_way,
  input  logic [6:0]  err_set,
  input  logic [15:0] err_count,
  input  logic [15:0] mon_drops,
  input  logic [47:0] ins_pos,
  input  logic        core_ready,
  input  logic        bist_mode
);

  localparam logic [4:0] LAMBDA_RESET = 5'(T + 1);

  logic       req_sync;
  logic       pending;
  logic       busy_q;
  logic [1:0] count_q;
  logic       gclk;

  llc_sync u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  assign pending = (req_sync != ack_toggle) && !busy_q;

  llc_clock_gate u_gate (
    .clk     (clk),
    .en      (!rst_n || pending || busy_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // snapshot select
  logic        refuse;
  logic [31:0] snapshot_next;

  // A core in reset or in its initialization refuses an access. Bit 32 of the snapshot tells the APB side,
  // which ends the access with pslverr, and a refused command is dropped.
  assign refuse = !core_ready && !bist_mode;

  always_comb begin
    case (msg_select)
      3'd0:    snapshot_next = {31'd0, inject_armed};
      3'd1:    snapshot_next = {err_flag, 4'd0, err_way, 1'b0, err_set, err_count};
      3'd2:    snapshot_next = {16'd0, mon_drops};
      3'd3:    snapshot_next = {8'd0, ins_pos[23:0]};
      3'd4:    snapshot_next = {8'd0, ins_pos[47:24]};
      default: snapshot_next = {30'd0, bist_mode, core_ready};
    endcase
  end

  // The command pulse waits two cycles after wake rises, so that the root gate,
  // whose enable is a flop fed by wake, is open on the edge that takes it.
  // In reset a message still open is acknowledged as refused. The snapshot is
  // left alone otherwise, since the APB side may be taking it at that moment.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ack_toggle    <= req_sync;
      busy_q        <= 1'b0;
      count_q       <= 2'd0;
      wake          <= 1'b0;
      resend        <= 1'b1;
      cmd_inject    <= 1'b0;
      cmd_err_clear <= 1'b0;
      cfg_window    <= 16'h1000;
      cfg_lambda    <= LAMBDA_RESET;
      if (req_sync != ack_toggle)
        snapshot <= {1'b1, 32'd0};
    end else if (pending) begin
      busy_q     <= 1'b1;
      count_q    <= 2'd0;
      wake       <= 1'b1;
      resend     <= 1'b0;
      cfg_window <= msg_window;
      cfg_lambda <= msg_lambda;
      snapshot   <= refuse ? {1'b1, 32'd0} : {1'b0, snapshot_next};
    end else if (busy_q) begin
      count_q       <= count_q + 2'd1;
      cmd_inject    <= (count_q == 2'd1) && msg_inject && !snapshot[32];
      cmd_err_clear <= (count_q == 2'd1) && msg_clear && !snapshot[32];
      if (count_q == 2'd2) begin
        ack_toggle <= req_sync;
        busy_q     <= 1'b0;
        wake       <= 1'b0;
      end
    end
  end

endmodule
