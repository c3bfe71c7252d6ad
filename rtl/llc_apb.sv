module llc_apb #(
  parameter int T = 8
) (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        rst_n,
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

  localparam logic [31:0] ID_VALUE     = 32'h4C4C_4301;
  localparam logic [15:0] WINDOW_RESET = 16'h1000;
  localparam logic [4:0]  LAMBDA_RESET = 5'(T + 1);
  localparam logic [4:0]  LAMBDA_MIN   = 5'(T + 1);
  localparam logic [4:0]  LAMBDA_MAX   = 5'(2 * T);

  typedef enum logic [3:0] {
    REG_ID,
    REG_MON_WINDOW,
    REG_MON_LAMBDA,
    REG_ERR_INJECT,
    REG_ERR_STATUS,
    REG_MON_DROPS,
    REG_MON_INSERT_LO,
    REG_MON_INSERT_HI,
    REG_CORE_STATUS
  } reg_t;

  logic        prst_n;
  logic        ack_sync;
  logic        resend_sync;
  logic        core_up;

  logic        req_toggle_q;
  logic [15:0] window_q;
  logic [4:0]  lambda_q;
  logic [15:0] msg_window_q;
  logic [4:0]  msg_lambda_q;
  logic        msg_inject_q;
  logic        msg_clear_q;
  logic [2:0]  msg_select_q;
  logic        send_config_q;
  logic        own_q;
  logic        snapshot_ready_q;
  logic [32:0] snapshot_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic        ack_toggle;
  logic        resend;
  logic [32:0] snapshot;

  // reset and crossings
  llc_reset_sync u_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (prst_n)
  );

  llc_sync #(.WIDTH(3)) u_core_sync (
    .clk (pclk),
    .d   ({ack_toggle, resend, rst_n}),
    .q   ({ack_sync, resend_sync, core_up})
  );

  llc_apb_core #(.T(T)) u_core (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req_toggle    (req_toggle_q),
    .msg_window    (msg_window_q),
    .msg_lambda    (msg_lambda_q),
    .msg_inject    (msg_inject_q),
    .msg_clear     (msg_clear_q),
    .msg_select    (msg_select_q),
    .ack_toggle    (ack_toggle),
    .resend        (resend),
    .snapshot      (snapshot),
    .cfg_window    (cfg_window),
    .cfg_lambda    (cfg_lambda),
    .cmd_inject    (cmd_inject),
    .cmd_err_clear (cmd_err_clear),
    .wake          (wake),
    .inject_armed  (inject_armed),
    .err_flag      (err_flag),
    .err_way       (err_way),
    .err_set       (err_set),
    .err_count     (err_count),
    .mon_drops     (mon_drops),
    .ins_pos       (ins_pos),
    .core_ready    (core_ready),
    .bist_mode     (bist_mode)
  );

  // decode
  logic   pending;
  logic   mapped;
  reg_t   index;
  logic   core_reg;
  logic   command;
  logic   lambda_ok;
  logic   idle;

  // the response is registered, so a transfer is evaluated from its setup phase until pready is high
  assign pending   = psel && !pready_q;
  assign index     = reg_t'(paddr[5:2]);
  assign mapped    = (paddr[1:0] == 2'd0) && (paddr[11:6] == 6'd0) && (paddr[5:2] <= 4'd8);
  assign core_reg  = (index >= REG_ERR_INJECT);
  assign lambda_ok = (pwdata[31:5] == 27'd0) && (pwdata[4:0] >= LAMBDA_MIN) && (pwdata[4:0] <= LAMBDA_MAX);
  assign idle      = (req_toggle_q == ack_sync);
  assign command   = pwrite && (((index == REG_ERR_INJECT) && pwdata[0]) ||
                                ((index == REG_ERR_STATUS) && pwdata[31]));

  // access completion
  logic        done;
  logic        error;
  logic [31:0] rdata;
  logic        write_config;
  logic        launch_access;
  logic        launch_config;

  always_comb begin
    done          = 1'b0;
    error         = 1'b0;
    rdata         = 32'd0;
    write_config  = 1'b0;
    launch_access = 1'b0;

    if (pending) begin
      if (!mapped) begin
        done  = 1'b1;
        error = 1'b1;
      end else if (core_reg) begin
        if (!core_up) begin
          done  = 1'b1;
          error = 1'b1;
        end else if (pwrite && !command) begin
          done = 1'b1;
        end else if (snapshot_ready_q) begin
          done  = 1'b1;
          error = snapshot_q[32];
          rdata = pwrite ? 32'd0 : snapshot_q[31:0];
        end else if (!own_q && idle) begin
          launch_access = 1'b1;
        end
      end else begin
        case (index)
          REG_MON_WINDOW: begin
            rdata = {16'd0, window_q};
            if (!pwrite) begin
              done = 1'b1;
            end else if (idle && !own_q) begin
              done         = 1'b1;
              write_config = 1'b1;
            end
          end
          REG_MON_LAMBDA: begin
            rdata = {27'd0, lambda_q};
            if (!pwrite) begin
              done = 1'b1;
            end else if (!lambda_ok) begin
              done  = 1'b1;
              error = 1'b1;
            end else if (idle && !own_q) begin
              done         = 1'b1;
              write_config = 1'b1;
            end
          end
          default: begin
            done  = 1'b1;
            rdata = ID_VALUE;
          end
        endcase
      end
    end

    // defaults after an APB reset, or again after a core reset
    launch_config = !launch_access && !write_config && !own_q && idle &&
                    (send_config_q || (resend_sync && core_up));
  end

  assign pready  = prst_n && pready_q;
  assign pslverr = prst_n && pslverr_q;
  assign prdata  = prst_n ? prdata_q : 32'd0;

  // apb registers
  logic pgclk;
  logic launch;
  logic wait_done;

  assign launch    = launch_access || write_config || launch_config;
  assign wait_done = own_q && idle;

  llc_clock_gate u_gate (
    .clk     (pclk),
    .en      (!prst_n || psel || pready_q || !idle || own_q || snapshot_ready_q || send_config_q || resend_sync),
    .test_en (scan_en),
    .gclk    (pgclk)
  );

  // The request toggle is cleared only while the core is in reset as well, where the acknowledge
  // follows it. Cleared alone, it could flip back under a message that the core had already taken.
  // The clear comes ahead of the toggle in a block of its own, so that the next state is 0 outright
  // while both resets are low: written as a hold with a nested clear, synthesis built it as Q & ~Q,
  // which a four-state simulation of the netlist reads as unknown for a flop that starts unknown.
  always_ff @(posedge pgclk) begin
    if (!prst_n && !core_up)
      req_toggle_q <= 1'b0;
    else if (prst_n && launch)
      req_toggle_q <= ~req_toggle_q;
  end

  always_ff @(posedge pgclk) begin
    if (!prst_n) begin
      window_q         <= WINDOW_RESET;
      lambda_q         <= LAMBDA_RESET;
      send_config_q    <= 1'b1;
      own_q            <= 1'b0;
      snapshot_ready_q <= 1'b0;
      snapshot_q       <= 33'd0;
      pready_q         <= 1'b0;
      pslverr_q        <= 1'b0;
      prdata_q         <= 32'd0;
    end else begin
      if (done) begin
        pready_q  <= 1'b1;
        pslverr_q <= error;
        prdata_q  <= (!error && !pwrite) ? rdata : 32'd0;
      end else if (psel && penable) begin
        pready_q  <= 1'b0;
        pslverr_q <= 1'b0;
        prdata_q  <= 32'd0;
      end

      if (write_config && index == REG_MON_WINDOW)
        window_q <= pwdata[15:0];
      if (write_config && index == REG_MON_LAMBDA)
        lambda_q <= pwdata[4:0];

      if (launch)
        send_config_q <= 1'b0;

      if (launch_access)
        own_q <= 1'b1;
      else if (wait_done || done)
        own_q <= 1'b0;

      if (wait_done && pending) begin
        snapshot_ready_q <= 1'b1;
        snapshot_q       <= snapshot;
      end else if (done || !pending) begin
        snapshot_ready_q <= 1'b0;
      end
    end
  end

  // message held until acknowledged
  always_ff @(posedge pgclk) begin
    if (prst_n && launch) begin
      msg_window_q <= (write_config && index == REG_MON_WINDOW) ? pwdata[15:0] : window_q;
      msg_lambda_q <= (write_config && index == REG_MON_LAMBDA) ? pwdata[4:0] : lambda_q;
      msg_inject_q <= launch_access && command && (index == REG_ERR_INJECT);
      msg_clear_q  <= launch_access && command && (index == REG_ERR_STATUS);
      msg_select_q <= 3'(index - REG_ERR_INJECT);
    end
  end

endmodule
