module llc_bank #(
  parameter int T = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_opcode,
  input  logic [3:0]   req_id,
  input  logic [41:0]  req_addr,
  input  logic [511:0] req_wdata,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [3:0]   rsp_id,
  output logic [1:0]   rsp_opcode,
  output logic         rsp_hit,
  output logic [1:0]   rsp_state,
  output logic         rsp_error,
  output logic [511:0] rsp_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [3:0]   fill_id,
  input  logic [41:6]  fill_addr,
  input  logic [1:0]   fill_state,
  input  logic [511:0] fill_data,

  output logic         vict_valid,
  input  logic         vict_ready,
  output logic [41:6]  vict_addr,
  output logic         vict_dirty,
  output logic         vict_error,
  output logic [511:0] vict_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched in the flow
  assign scan_out = 16'd0;

  // core reset and clock root
  logic core_rst_n;
  logic root_enable;
  logic clk_core;

  llc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  llc_clock_gate u_root_gate (
    .clk     (clk),
    .en      (root_enable),
    .test_en (scan_en),
    .gclk    (clk_core)
  );

  // functional macro ports
  logic [3:0]        tag_ce;
  logic [3:0]        tag_we;
  logic [6:0]        tag_addr;
  logic [3:0][63:0]  tag_wdata;
  logic [3:0][63:0]  tag_rdata;
  logic [3:0]        data_ce;
  logic [3:0]        data_we;
  logic [7:0]        data_addr;
  logic [255:0]      data_low_wdata;
  logic [255:0]      data_high_wdata;
  logic [3:0][255:0] data_low_rdata;
  logic [3:0][255:0] data_high_rdata;
  logic              recency_rd_en;
  logic [6:0]        recency_rd_addr;
  logic [63:0]       recency_rdata;
  logic              recency_wr_en;
  logic [6:0]        recency_wr_addr;
  logic [63:0]       recency_wdata;
  logic [63:0]       recency_wmask;
  logic              count_rd_en;
  logic [5:0]        count_rd_addr;
  logic [63:0]       count_rdata;
  logic              count_wr_en;
  logic [5:0]        count_wr_addr;
  logic [63:0]       count_wdata;
  logic [63:0]       count_wmask;

  // core to monitor, APB and BIST
  logic        init_active;
  logic [6:0]  init_index;
  logic        smp_valid;
  logic [3:0]  smp_id;
  logic [11:0] smp_ptag;
  logic [47:0] ins_pos;
  logic        monitor_busy;
  logic [15:0] mon_drops;
  logic [15:0] cfg_window;
  logic [4:0]  cfg_lambda;
  logic        cmd_inject;
  logic        cmd_err_clear;
  logic        apb_wake;
  logic        inject_armed;
  logic        err_flag;
  logic [2:0]  err_way;
  logic [6:0]  err_set;
  logic [15:0] err_count;
  logic        core_ready;
  logic        bist_mode;
  logic        bist_exit;
  logic        mbist_wake;
  logic        core_drained;

  llc_core u_core (
    .clk             (clk),
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_opcode      (req_opcode),
    .req_id          (req_id),
    .req_line        (req_addr[41:6]),
    .req_wdata       (req_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_id          (rsp_id),
    .rsp_opcode      (rsp_opcode),
    .rsp_hit         (rsp_hit),
    .rsp_state       (rsp_state),
    .rsp_error       (rsp_error),
    .rsp_data        (rsp_data),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_id         (fill_id),
    .fill_addr       (fill_addr),
    .fill_state      (fill_state),
    .fill_data       (fill_data),
    .vict_valid      (vict_valid),
    .vict_ready      (vict_ready),
    .vict_addr       (vict_addr),
    .vict_dirty      (vict_dirty),
    .vict_error      (vict_error),
    .vict_data       (vict_data),
    .tag_ce          (tag_ce),
    .tag_we          (tag_we),
    .tag_addr        (tag_addr),
    .tag_wdata       (tag_wdata),
    .tag_rdata       (tag_rdata),
    .data_ce         (data_ce),
    .data_we         (data_we),
    .data_addr       (data_addr),
    .data_low_wdata  (data_low_wdata),
    .data_high_wdata (data_high_wdata),
    .data_low_rdata  (data_low_rdata),
    .data_high_rdata (data_high_rdata),
    .recency_rd_en   (recency_rd_en),
    .recency_rd_addr (recency_rd_addr),
    .recency_rdata   (recency_rdata),
    .recency_wr_en   (recency_wr_en),
    .recency_wr_addr (recency_wr_addr),
    .recency_wdata   (recency_wdata),
    .recency_wmask   (recency_wmask),
    .init_active     (init_active),
    .init_index      (init_index),
    .smp_valid       (smp_valid),
    .smp_id          (smp_id),
    .smp_ptag        (smp_ptag),
    .ins_pos         (ins_pos),
    .monitor_busy    (monitor_busy),
    .cmd_inject      (cmd_inject),
    .cmd_err_clear   (cmd_err_clear),
    .apb_wake        (apb_wake),
    .inject_armed    (inject_armed),
    .err_flag        (err_flag),
    .err_way         (err_way),
    .err_set         (err_set),
    .err_count       (err_count),
    .core_ready      (core_ready),
    .bist_mode       (bist_mode),
    .bist_exit       (bist_exit),
    .mbist_wake      (mbist_wake),
    .core_drained    (core_drained),
    .root_enable     (root_enable)
  );

  // access-pattern monitor
  llc_monitor #(
    .T (T)
  ) u_monitor (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .init_active (init_active),
    .init_index  (init_index),
    .smp_valid   (smp_valid),
    .smp_id      (smp_id),
    .smp_ptag    (smp_ptag),
    .cfg_window  (cfg_window),
    .cfg_lambda  (cfg_lambda),
    .ins_pos     (ins_pos),
    .busy        (monitor_busy),
    .drops       (mon_drops),
    .cnt_rd_en   (count_rd_en),
    .cnt_rd_addr (count_rd_addr),
    .cnt_rdata   (count_rdata),
    .cnt_wr_en   (count_wr_en),
    .cnt_wr_addr (count_wr_addr),
    .cnt_wdata   (count_wdata),
    .cnt_wmask   (count_wmask)
  );

  // APB registers and crossings, with the presetn synchronizer inside
  llc_apb #(
    .T (T)
  ) u_apb (
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_window    (cfg_window),
    .cfg_lambda    (cfg_lambda),
    .cmd_inject    (cmd_inject),
    .cmd_err_clear (cmd_err_clear),
    .wake          (apb_wake),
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

  // test access port and memory BIST
  logic        bist_run;
  logic        bist_active;
  logic [13:0] bist_memory_active;
  logic        bist_done;
  logic        bist_fail;
  logic [13:0] bist_macro_fail;
  logic [13:0] bist_en;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_wbit;
  logic [13:0] bist_cmp;
  logic        bist_expect;
  logic        bist_clear;
  logic [13:0] bist_mem_fail;

  llc_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .bist_run        (bist_run),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_macro_fail (bist_macro_fail)
  );

  llc_mbist u_mbist (
    .clk                (clk_core),
    .clk_aon            (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .bist_run_tck       (bist_run),
    .bist_mode          (bist_mode),
    .core_drained       (core_drained),
    .bist_active        (bist_active),
    .bist_memory_active (bist_memory_active),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_macro_fail    (bist_macro_fail),
    .bist_exit          (bist_exit),
    .wake               (mbist_wake),
    .bist_en            (bist_en),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_wbit          (bist_wbit),
    .bist_cmp           (bist_cmp),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .bist_mem_fail      (bist_mem_fail)
  );

  // tag macros, fail bits 3:0
  for (genvar k = 0; k < 4; k++) begin : g_tag
    llc_tag_mem u_tag_mem (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .fn_ce       (tag_ce[k]),
      .fn_we       (tag_we[k]),
      .fn_addr     (tag_addr),
      .fn_wdata    (tag_wdata[k]),
      .fn_rdata    (tag_rdata[k]),
      .bist_active (bist_memory_active[k]),
      .bist_en     (bist_en[k]),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr[6:0]),
      .bist_wbit   (bist_wbit),
      .bist_cmp    (bist_cmp[k]),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .fail        (bist_mem_fail[k])
    );
  end

  // recency memory, fail bit 4
  llc_recency_mem u_recency_mem (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .fn_rd_en    (recency_rd_en),
    .fn_rd_addr  (recency_rd_addr),
    .fn_rdata    (recency_rdata),
    .fn_wr_en    (recency_wr_en),
    .fn_wr_addr  (recency_wr_addr),
    .fn_wdata    (recency_wdata),
    .fn_wmask    (recency_wmask),
    .bist_active (bist_memory_active[4]),
    .bist_en     (bist_en[4]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[6:0]),
    .bist_wbit   (bist_wbit),
    .bist_cmp    (bist_cmp[4]),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .fail        (bist_mem_fail[4])
  );

  // monitor counter memory, fail bit 5
  llc_count_mem u_count_mem (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .fn_rd_en    (count_rd_en),
    .fn_rd_addr  (count_rd_addr),
    .fn_rdata    (count_rdata),
    .fn_wr_en    (count_wr_en),
    .fn_wr_addr  (count_wr_addr),
    .fn_wdata    (count_wdata),
    .fn_wmask    (count_wmask),
    .bist_active (bist_memory_active[5]),
    .bist_en     (bist_en[5]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[5:0]),
    .bist_wbit   (bist_wbit),
    .bist_cmp    (bist_cmp[5]),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .fail        (bist_mem_fail[5])
  );

  // data macros, low half-line in the west column and high half-line in the east column
  for (genvar b = 0; b < 4; b++) begin : g_data
    llc_data_mem u_low_mem (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .fn_ce       (data_ce[b]),
      .fn_we       (data_we[b]),
      .fn_addr     (data_addr),
      .fn_wdata    (data_low_wdata),
      .fn_rdata    (data_low_rdata[b]),
      .bist_active (bist_memory_active[6 + 2 * b]),
      .bist_en     (bist_en[6 + 2 * b]),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wbit   (bist_wbit),
      .bist_cmp    (bist_cmp[6 + 2 * b]),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .fail        (bist_mem_fail[6 + 2 * b])
    );

    llc_data_mem u_high_mem (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .fn_ce       (data_ce[b]),
      .fn_we       (data_we[b]),
      .fn_addr     (data_addr),
      .fn_wdata    (data_high_wdata),
      .fn_rdata    (data_high_rdata[b]),
      .bist_active (bist_memory_active[7 + 2 * b]),
      .bist_en     (bist_en[7 + 2 * b]),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wbit   (bist_wbit),
      .bist_cmp    (bist_cmp[7 + 2 * b]),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .fail        (bist_mem_fail[7 + 2 * b])
    );
  end

  // port and macro enable assertions, no logic
  llc_checks #(
    .T (T)
  ) u_checks (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_opcode    (req_opcode),
    .req_id        (req_id),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_id        (rsp_id),
    .rsp_opcode    (rsp_opcode),
    .rsp_hit       (rsp_hit),
    .rsp_state     (rsp_state),
    .rsp_error     (rsp_error),
    .rsp_data      (rsp_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_id       (fill_id),
    .fill_addr     (fill_addr),
    .fill_state    (fill_state),
    .fill_data     (fill_data),
    .vict_valid    (vict_valid),
    .vict_ready    (vict_ready),
    .vict_addr     (vict_addr),
    .vict_dirty    (vict_dirty),
    .vict_error    (vict_error),
    .vict_data     (vict_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tag_ce        (tag_ce),
    .tag_we        (tag_we),
    .data_ce       (data_ce),
    .data_we       (data_we),
    .recency_rd_en (recency_rd_en),
    .recency_wr_en (recency_wr_en),
    .count_rd_en   (count_rd_en),
    .count_wr_en   (count_wr_en),
    .init_active   (init_active),
    .bist_active   (bist_active),
    .bist_en       (bist_en),
    .bist_we       (bist_we)
  );

endmodule
