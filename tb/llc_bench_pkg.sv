package llc_bench_pkg;

  import llc_ref_pkg::*;

  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_MON_WINDOW = 12'h004;
  localparam bit [11:0] A_MON_LAMBDA = 12'h008;
  localparam bit [11:0] A_ERR_INJECT = 12'h00c;
  localparam bit [11:0] A_ERR_STATUS = 12'h010;
  localparam bit [11:0] A_MON_DROPS = 12'h014;
  localparam bit [11:0] A_MON_INSERT_LO = 12'h018;
  localparam bit [11:0] A_MON_INSERT_HI = 12'h01c;
  localparam bit [11:0] A_CORE_STATUS = 12'h020;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  localparam int HIT_LATENCY = 5;
  localparam int READY_AFTER_RESET = 134;
  // stated bound from the Update-DR edge that sets run to the fall of req_ready
  localparam int BIST_START_CYCLES = 16;

  // macro pin counts, kept by the probes bound into the macro models and indexed in the order of the
  // MBIST_STATUS fail bits
  localparam int MACROS = 14;
  localparam int MACRO_RECENCY = 4;
  localparam int MACRO_COUNTERS = 5;
  localparam int MACRO_DATA = 6;

  int unsigned     macro_edges[MACROS] = '{default: 0};
  int unsigned     macro_reads[MACROS] = '{default: 0};
  int unsigned     macro_writes[MACROS] = '{default: 0};
  bit [MACROS-1:0] macro_seen = '0;
  int              macro_strays = 0;

  // one stuck cell in a tag macro, for the BIST run
  int stuck_macro = -1;
  int stuck_row = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  typedef struct {
    int unsigned edges[MACROS];
    int unsigned reads[MACROS];
    int unsigned writes[MACROS];
  } macro_counts_t;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // The instance path names the macro on the RTL and on both netlists, where the hierarchy is flattened
  // into escaped names such as \u_g_tag[0].u_tag_mem.u_ram.
  function automatic int macro_index(string path);
    for (int k = 0; k < 4; k++)
      if (contains(path, $sformatf("g_tag[%0d].", k)))
        return k;
    if (contains(path, "u_recency_mem."))
      return MACRO_RECENCY;
    if (contains(path, "u_count_mem."))
      return MACRO_COUNTERS;
    for (int b = 0; b < 4; b++)
      if (contains(path, $sformatf("g_data[%0d].", b)))
        return MACRO_DATA + 2 * b + (contains(path, "u_high_mem.") ? 1 : 0);
    return -1;
  endfunction

  function automatic int register_macro(string path);
    int index;
    index = macro_index(path);
    if (index < 0 || macro_seen[index])
      macro_strays++;
    else
      macro_seen[index] = 1'b1;
    return index;
  endfunction

  function automatic macro_counts_t macro_counts();
    macro_counts_t counts;
    for (int k = 0; k < MACROS; k++) begin
      counts.edges[k] = macro_edges[k];
      counts.reads[k] = macro_reads[k];
      counts.writes[k] = macro_writes[k];
    end
    return counts;
  endfunction

  function automatic int macro_rows(int index);
    if (index == MACRO_COUNTERS)
      return 64;
    if (index >= MACRO_DATA)
      return 256;
    return 128;
  endfunction

  typedef struct {
    bit [1:0]   opcode;
    bit [3:0]   id;
    bit [35:0]  line;
    bit [511:0] wdata;
    int         gap;
    bit         force_order;
  } req_item_t;

  typedef struct {
    bit [3:0]   id;
    bit [35:0]  line;
    bit [1:0]   state;
    bit [511:0] data;
    int         gap;
    bit         force_order;
    int         offered;
  } fill_item_t;

  typedef struct {
    bit [35:0] line;
    int        offered;
    int        at;
  } transfer_t;

  typedef struct {
    rsp_t       r;
    rsp_t       other;
    bit         two_ways;
    bit [6:0]   set;
    int         seq;
    bit [1:0]   opcode;
    bit [41:0]  addr;
    bit [511:0] wdata;
    int         accepted;
    int         first_valid;
    bit         measure;
    bit         rate;
  } exp_rsp_t;

  class llc_bench;

    // run control
    string test_name = "";
    int    seed = 1;
    longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;
    bit    engine_on = 1'b0;
    int    errors = 0;

    llc_ref model;
    virtual llc_bench_if vif;
    bit [35:0] warmed[$];

    // stimulus and expectations
    req_item_t  req_q[$];
    fill_item_t fill_q[$];
    exp_rsp_t   exp_rsp[$];
    vict_t      exp_vict[$];
    req_item_t  req_cur;
    fill_item_t fill_cur;

    // engine state
    int  cyc = 0;
    bit  req_taken = 1'b0;
    bit  fill_taken = 1'b0;
    int  rsp_mode = 0;
    int  rsp_pct = 100;
    int  vict_mode = 0;
    int  vict_pct = 100;
    bit  rsp_hold = 1'b0;
    bit [521:0] rsp_held = '0;
    bit  vict_hold = 1'b0;
    bit [549:0] vict_held = '0;

    // reset and bist tracking
    bit  powerup = 1'b1;
    bit  reset_seen = 1'b0;
    int  low_edges = 0;
    bit  core_init = 1'b1;
    int  release_edges = 0;
    int  first_ready_cyc = -1;
    int  first_access_cyc = -1;
    bit  bist_hold = 1'b0;

    // A fill accepted behind an open request to its set may take effect before or after it. With free_order
    // set, the other order is kept in other_model, from a copy taken at the first open request to the set,
    // until a response or a victim tells the two apart.
    bit     free_order = 1'b0;
    llc_ref snapshot[bit [6:0]];
    int     snapshot_seq[bit [6:0]];
    llc_ref other_model;
    bit     two_open = 1'b0;
    vict_t  fill_vict[$];
    vict_t  other_vict[$];
    int     late_fills = 0;

    // statistics
    int  n_req = 0;
    int  n_fill = 0;
    int  n_rsp = 0;
    int  n_vict = 0;
    int  last_rsp_cyc = 0;
    int  last_vict_cyc = 0;
    bit  lat_measure = 1'b0;
    bit  expect_no_drops = 1'b1;
    int  max_hit_lat = -1;
    bit  rate_on = 1'b0;
    bit  rate_reads_only = 1'b1;
    int  rate_count = 0;
    int  rate_first = -1;
    int  rate_last = -1;
    int  lat_log[$];
    int  first_valid_log[$];
    int  vict_log[$];

    // recent transfers, for the cases that are timed by edge
    transfer_t  fill_events[$];
    transfer_t  req_events[$];
    transfer_t  vict_events[$];
    fill_item_t fills_taken[$];
    vict_t      victims_taken[$];


    function new(virtual llc_bench_if bus);
      vif = bus;
      model = new(8);
    endfunction

    // Transfers are judged just after each rising edge, once the threads that wake on it have run, from the
    // outputs taken at the edge. New inputs follow a tenth of a cycle later.
    task engine();
      forever begin
        @(posedge vif.clk);
        #(vif.period_ns * 0.01);
        sample_phase();
        #(vif.period_ns * 0.09);
        drive_phase();
      end
    endtask

    task watchdog();
      int limit;
      limit = 200000;
      void'($value$plusargs("watchdog=%d", limit));
      repeat (limit) @(posedge vif.clk);
      fail("watchdog");
      $finish;
    endtask

    task start_engine();
      engine_on = 1'b1;
      fork
        engine();
        watchdog();
      join_none
    endtask

    task main();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
      if (test_name == "reset_tap") begin
        vif.tck_run = 1'b0;
        start_engine();
        #31.3;
        vif.presetn = 1'b1;
        #2.35;
        vif.rst_n = 1'b1;
        while (core_init)
          @(posedge vif.clk);
      end else begin
        startup();
      end
      case (test_name)
        "workload": run_workload();
        "quarter": run_quarter();
        "idle": run_idle();
        "hazards": run_hazards();
        "fills": run_fills();
        "backpressure": run_backpressure();
        "monitor": run_monitor();
        "reset_core": run_reset_core();
        "reset_apb": run_reset_apb();
        "reset_tap": run_reset_tap();
        "bist": run_bist();
        "random": run_random();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
      finish_run();
    endtask

    // helpers
    function int unsigned rnd();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[31:0] ^ rng_state[63:32];
    endfunction

    function bit [511:0] rand_line();
      bit [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32*i +: 32] = rnd();
      return value;
    endfunction

    function bit [35:0] ln(int unsigned tag, int unsigned set);
      return {29'(tag), 7'(set)};
    endfunction

    // tags spread over all 29 bits
    function bit [28:0] wide_tag(int unsigned k);
      return 29'(k * 32'h0135_79bd) ^ 29'h0aa5_5a5;
    endfunction

    function void fail(string msg);
      errors++;
      $display("BENCH FAIL %s (cycle %0d, time %0t)", msg, cyc, $time);
      if (!$test$plusargs("keep_going"))
        $error("%s", msg);
    endfunction

    function void rq(bit [1:0] opcode, bit [3:0] id, bit [35:0] line, int gap = 0, bit force_order = 1'b0);
      req_item_t item;
      item.opcode = opcode;
      item.id = id;
      item.line = line;
      item.wdata = rand_line();
      item.gap = gap;
      item.force_order = force_order;
      req_q.push_back(item);
    endfunction

    function void fl(bit [3:0] id, bit [35:0] line, bit [1:0] state, int gap = 0, bit force_order = 1'b0);
      fill_item_t item;
      item.id = id;
      item.line = line;
      item.state = state;
      item.data = rand_line();
      item.gap = gap;
      item.force_order = force_order;
      fill_q.push_back(item);
    endfunction

    function bit request_pending_to(bit [6:0] set);
      foreach (exp_rsp[i])
        if (exp_rsp[i].set == set)
          return 1'b1;
      if (vif.req_valid && !req_taken && vif.req_addr[12:6] == set)
        return 1'b1;
      return 1'b0;
    endfunction

    function void take_victims();
      while (model.victims.size() > 0)
        exp_vict.push_back(model.victims.pop_front());
    endfunction

    function void log_transfer(ref transfer_t events[$], input bit [35:0] line, input int offered);
      transfer_t t;
      t.line = line;
      t.offered = offered;
      t.at = cyc;
      events.push_back(t);
      if (events.size() > 64)
        void'(events.pop_front());
    endfunction

    // the last transfer of a line, with at -1 if none is logged
    function transfer_t last_transfer(transfer_t events[$], bit [35:0] line);
      transfer_t t;
      t.line = line;
      t.offered = -1;
      t.at = -1;
      foreach (events[i])
        if (events[i].line == line)
          t = events[i];
      return t;
    endfunction

    function bit same_victim(vict_t a, vict_t b);
      return a.addr == b.addr && a.dirty == b.dirty && a.error == b.error && a.data == b.data;
    endfunction

    // every copy of the model learns that a victim has left, since a dirty one decides later fills of its line
    function void victim_left(vict_t v);
      log_transfer(vict_events, v.addr, cyc);
      victims_taken.push_back(v);
      if (victims_taken.size() > 16)
        void'(victims_taken.pop_front());
      if (!v.dirty)
        return;
      model.victim_taken(v.addr, cyc);
      if (other_model != null)
        other_model.victim_taken(v.addr, cyc);
      foreach (snapshot[set])
        snapshot[set].victim_taken(v.addr, cyc);
    endfunction

    // sample point, just after the rising edge of vif.clk
    function void sample_phase();
      bit in_reset;
      cyc++;
      req_taken = 1'b0;
      fill_taken = 1'b0;
      in_reset = !vif.rst_n_sampled;

      // nothing is judged before the design has seen rst_n
      if (in_reset)
        reset_seen = 1'b1;
      if (!reset_seen)
        return;

      if (in_reset)
        low_edges++;
      else
        low_edges = 0;

      // outputs while in reset and until initialization ends
      if (in_reset && !(powerup && low_edges < 10)) begin
        if (vif.req_ready || vif.fill_ready || vif.rsp_valid || vif.vict_valid)
          fail($sformatf("ready or valid high while rst_n is low (req_ready %0b fill_ready %0b rsp_valid %0b vict_valid %0b)",
                         vif.req_ready, vif.fill_ready, vif.rsp_valid, vif.vict_valid));
      end
      if (!in_reset && core_init) begin
        release_edges++;
        if (vif.rsp_valid || vif.vict_valid)
          fail("rsp_valid or vict_valid during initialization");
        if (vif.req_ready && vif.fill_ready) begin
          core_init = 1'b0;
          powerup = 1'b0;
          first_ready_cyc = cyc;
          if (release_edges > READY_AFTER_RESET)
            fail($sformatf("ready %0d cycles after the release of rst_n", release_edges));
          if (vif.req_valid)
            first_access_cyc = cyc;
        end else if (vif.req_ready != vif.fill_ready && release_edges > 1) begin
          if (release_edges > READY_AFTER_RESET)
            fail("req_ready and fill_ready late after reset");
        end else if (release_edges > READY_AFTER_RESET + 50) begin
          fail("no ready after the release of rst_n");
        end
      end
      if (bist_hold && (vif.req_ready || vif.fill_ready))
        fail("req_ready or fill_ready high in BIST mode");

      // fill before request at the same edge
      if (vif.fill_valid && vif.fill_ready) begin
        bit behind;
        fill_taken = 1'b1;
        if (in_reset)
          fail("fill accepted in reset");
        behind = 1'b0;
        foreach (exp_rsp[i])
          if (exp_rsp[i].set == fill_cur.line[6:0])
            behind = 1'b1;
        if (two_open)
          fail("stimulus: fill accepted while two orders are open");
        if (behind && free_order) begin
          fill_both_orders();
        end else begin
          if (behind)
            fail("stimulus: fill accepted behind an open request to its set");
          model.fill(fill_cur.id, fill_cur.line, fill_cur.state, fill_cur.data, fill_cur.offered);
          take_victims();
        end
        log_transfer(fill_events, fill_cur.line, fill_cur.offered);
        fills_taken.push_back(fill_cur);
        if (fills_taken.size() > 64)
          void'(fills_taken.pop_front());
        n_fill++;
      end
      if (vif.req_valid && vif.req_ready) begin
        exp_rsp_t e;
        req_taken = 1'b1;
        if (in_reset)
          fail("request accepted in reset");
        if (free_order && !two_open && !request_open_to(req_cur.line[6:0])) begin
          snapshot[req_cur.line[6:0]] = new model;
          snapshot_seq[req_cur.line[6:0]] = n_req;
        end
        e.opcode = req_cur.opcode;
        e.addr = {req_cur.line, 6'b0};
        e.wdata = req_cur.wdata;
        e.seq = n_req;
        e.r = model.request(e.opcode, req_cur.id, e.addr, e.wdata);
        e.two_ways = two_open;
        if (two_open) begin
          e.other = other_model.request(e.opcode, req_cur.id, e.addr, e.wdata);
          if (other_model.victims.size() > 0)
            fail("stimulus: victim made while two orders are open");
        end
        e.set = req_cur.line[6:0];
        e.accepted = cyc;
        e.first_valid = -1;
        e.measure = lat_measure;
        e.rate = rate_on;
        exp_rsp.push_back(e);
        take_victims();
        log_transfer(req_events, req_cur.line, cyc);
        n_req++;
      end

      // response channel
      if (rsp_hold && !in_reset) begin
        if (!vif.rsp_valid)
          fail("rsp_valid dropped before rsp_ready");
        else if (rsp_held != {vif.rsp_id, vif.rsp_opcode, vif.rsp_hit, vif.rsp_state, vif.rsp_error, vif.rsp_data})
          fail("response changed while waiting for rsp_ready");
      end
      rsp_hold = vif.rsp_valid && !vif.rsp_ready;
      rsp_held = {vif.rsp_id, vif.rsp_opcode, vif.rsp_hit, vif.rsp_state, vif.rsp_error, vif.rsp_data};
      // every response alike in both orders and no victim either way
      if (two_open && !responses_in_two_ways() && fill_vict.size() == 0 && other_vict.size() == 0)
        settle_order(1'b0);
      if (vif.rsp_valid && !in_reset) begin
        if (exp_rsp.size() == 0) begin
          fail("response with no request open");
        end else begin
          if (exp_rsp[0].first_valid < 0)
            exp_rsp[0].first_valid = cyc;
          if (vif.rsp_ready)
            check_response();
        end
      end

      // victim channel
      if (vict_hold && !in_reset) begin
        if (!vif.vict_valid)
          fail("vict_valid dropped before vict_ready");
        else if (vict_held != {vif.vict_addr, vif.vict_dirty, vif.vict_error, vif.vict_data})
          fail("victim changed while waiting for vict_ready");
      end
      vict_hold = vif.vict_valid && !vif.vict_ready;
      vict_held = {vif.vict_addr, vif.vict_dirty, vif.vict_error, vif.vict_data};
      if (vif.vict_valid && vif.vict_ready && !in_reset)
        check_victim();
    endfunction

    function void check_response();
      exp_rsp_t e;
      int latency;
      if (exp_rsp[0].two_ways) begin
        bit first_order;
        bit second_order;
        first_order = response_is(exp_rsp[0].r);
        second_order = response_is(exp_rsp[0].other);
        if (first_order != second_order)
          settle_order(second_order);
      end
      e = exp_rsp.pop_front();
      // the copy no longer shows the set as it was before its open requests
      if (snapshot.exists(e.set) && snapshot_seq[e.set] == e.seq)
        snapshot.delete(e.set);
      if (vif.rsp_id != e.r.id || vif.rsp_opcode != e.r.opcode || vif.rsp_hit != e.r.hit || vif.rsp_state != e.r.state ||
          vif.rsp_error != e.r.error || vif.rsp_data != e.r.data)
        fail($sformatf("response: got id %0d op %0d hit %0b state %0d error %0b data %h.., expected id %0d op %0d hit %0b state %0d error %0b data %h.. (set %0d, accepted %0d)",
                       vif.rsp_id, vif.rsp_opcode, vif.rsp_hit, vif.rsp_state, vif.rsp_error, vif.rsp_data[31:0],
                       e.r.id, e.r.opcode, e.r.hit, e.r.state, e.r.error, e.r.data[31:0], e.set, e.accepted));
      latency = e.first_valid - e.accepted;
      lat_log.push_back(latency);
      first_valid_log.push_back(e.first_valid);
      if (e.measure && e.r.hit) begin
        if (latency > max_hit_lat)
          max_hit_lat = latency;
        if (latency != HIT_LATENCY)
          fail($sformatf("uncontended hit took %0d cycles from acceptance to rsp_valid", latency));
      end
      if (e.rate && e.r.hit && (e.r.opcode == OP_READ || !rate_reads_only)) begin
        if (rate_first < 0)
          rate_first = cyc;
        rate_last = cyc;
        rate_count++;
      end
      n_rsp++;
      last_rsp_cyc = cyc;
    endfunction

    function void check_victim();
      int found;
      vict_t v;
      found = -1;
      foreach (exp_vict[i])
        if (found < 0 && exp_vict[i].addr == vif.vict_addr)
          found = i;
      if (found < 0 && two_open) begin
        int first_order;
        int second_order;
        first_order = -1;
        second_order = -1;
        foreach (fill_vict[i])
          if (first_order < 0 && victim_is(fill_vict[i]))
            first_order = i;
        foreach (other_vict[i])
          if (second_order < 0 && victim_is(other_vict[i]))
            second_order = i;
        if (first_order >= 0 && second_order >= 0) begin
          victim_left(fill_vict[first_order]);
          fill_vict.delete(first_order);
          other_vict.delete(second_order);
          n_vict++;
          last_vict_cyc = cyc;
          vict_log.push_back(cyc);
          return;
        end
        if (first_order >= 0 || second_order >= 0)
          settle_order(second_order >= 0);
        foreach (exp_vict[i])
          if (found < 0 && exp_vict[i].addr == vif.vict_addr)
            found = i;
      end
      if (found < 0) begin
        fail($sformatf("unexpected victim %h dirty %0b error %0b", vif.vict_addr, vif.vict_dirty, vif.vict_error));
        return;
      end
      v = exp_vict[found];
      exp_vict.delete(found);
      victim_left(v);
      // the state of a failed entry is not trusted, so dirty is not checked with error
      if (vif.vict_error != v.error || (!v.error && vif.vict_dirty != v.dirty) || vif.vict_data != v.data)
        fail($sformatf("victim %h: got dirty %0b error %0b data %h.., expected dirty %0b error %0b data %h..",
                       vif.vict_addr, vif.vict_dirty, vif.vict_error, vif.vict_data[31:0], v.dirty, v.error, v.data[31:0]));
      n_vict++;
      last_vict_cyc = cyc;
      vict_log.push_back(cyc);
    endfunction

    function bit response_is(rsp_t r);
      return vif.rsp_id == r.id && vif.rsp_opcode == r.opcode && vif.rsp_hit == r.hit && vif.rsp_state == r.state &&
             vif.rsp_error == r.error && vif.rsp_data == r.data;
    endfunction

    function bit victim_is(vict_t v);
      return vif.vict_addr == v.addr && vif.vict_error == v.error && (v.error || vif.vict_dirty == v.dirty) &&
             vif.vict_data == v.data;
    endfunction

    function bit responses_in_two_ways();
      foreach (exp_rsp[i])
        if (exp_rsp[i].two_ways)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit request_open_to(bit [6:0] set);
      foreach (exp_rsp[i])
        if (exp_rsp[i].set == set)
          return 1'b1;
      return 1'b0;
    endfunction

    // the fill after the open requests in model, and ahead of them in other_model
    function void fill_both_orders();
      bit [6:0] set;
      set = fill_cur.line[6:0];
      if (!snapshot.exists(set)) begin
        fail("stimulus: no copy of the model from before the open requests");
        return;
      end
      model.fill(fill_cur.id, fill_cur.line, fill_cur.state, fill_cur.data, fill_cur.offered);
      fill_vict.delete();
      while (model.victims.size() > 0)
        fill_vict.push_back(model.victims.pop_front());
      other_model = new snapshot[set];
      other_model.fill(fill_cur.id, fill_cur.line, fill_cur.state, fill_cur.data, fill_cur.offered);
      other_vict.delete();
      while (other_model.victims.size() > 0)
        other_vict.push_back(other_model.victims.pop_front());
      foreach (exp_rsp[i])
        if (exp_rsp[i].seq >= snapshot_seq[set]) begin
          exp_rsp[i].other = other_model.request(exp_rsp[i].opcode, exp_rsp[i].r.id, exp_rsp[i].addr, exp_rsp[i].wdata);
          exp_rsp[i].two_ways = 1'b1;
        end
      // An open INVALIDATE must send the same victim in both orders, which is then expected once. Its victim may
      // already have left, and the other order then learns when.
      while (other_model.victims.size() > 0) begin
        vict_t v;
        int found;
        v = other_model.victims.pop_front();
        found = -1;
        foreach (exp_vict[i])
          if (found < 0 && same_victim(exp_vict[i], v))
            found = i;
        if (found < 0) begin
          transfer_t t;
          foreach (victims_taken[i])
            if (found < 0 && same_victim(victims_taken[i], v))
              found = i;
          t = last_transfer(vict_events, v.addr);
          if (found >= 0 && v.dirty)
            other_model.victim_taken(v.addr, t.at);
        end
        if (found < 0)
          fail("stimulus: an open INVALIDATE ahead of a fill in free order makes another victim in the other order");
      end
      two_open = 1'b1;
    endfunction

    // keep one order; the first is the one of acceptance
    function void settle_order(bit fill_first);
      if (fill_first) begin
        model = other_model;
        fill_vict = other_vict;
        late_fills++;
      end
      foreach (exp_rsp[i])
        if (exp_rsp[i].two_ways) begin
          if (fill_first)
            exp_rsp[i].r = exp_rsp[i].other;
          exp_rsp[i].two_ways = 1'b0;
        end
      foreach (fill_vict[i])
        exp_vict.push_back(fill_vict[i]);
      fill_vict.delete();
      other_vict.delete();
      other_model = null;
      two_open = 1'b0;
      snapshot.delete();
      snapshot_seq.delete();
    endfunction

    // drive point, just after the rising edge of vif.clk
    function void drive_phase();
      case (rsp_mode)
        0: vif.rsp_ready = 1'b1;
        1: vif.rsp_ready = (rnd() % 100) < rsp_pct;
        default: vif.rsp_ready = 1'b0;
      endcase
      case (vict_mode)
        0: vif.vict_ready = 1'b1;
        1: vif.vict_ready = (rnd() % 100) < vict_pct;
        default: vif.vict_ready = 1'b0;
      endcase

      // a fill waits while a request to its set is open, so that the order is defined
      if (!vif.fill_valid || fill_taken) begin
        vif.fill_valid = 1'b0;
        if (fill_q.size() > 0) begin
          if (fill_q[0].gap > 0) begin
            fill_q[0].gap--;
          end else if (fill_q[0].force_order || !request_pending_to(fill_q[0].line[6:0])) begin
            fill_cur = fill_q.pop_front();
            fill_cur.offered = cyc + 1;
            vif.fill_valid = 1'b1;
            vif.fill_id = fill_cur.id;
            vif.fill_addr = fill_cur.line;
            vif.fill_state = fill_cur.state;
            vif.fill_data = fill_cur.data;
          end
        end
      end

      if (!vif.req_valid || req_taken) begin
        vif.req_valid = 1'b0;
        if (req_q.size() > 0) begin
          if (req_q[0].gap > 0) begin
            req_q[0].gap--;
          end else if (req_q[0].force_order || !(vif.fill_valid && vif.fill_addr[12:6] == req_q[0].line[6:0])) begin
            req_cur = req_q.pop_front();
            vif.req_valid = 1'b1;
            vif.req_opcode = req_cur.opcode;
            vif.req_id = req_cur.id;
            vif.req_addr = {req_cur.line, 6'(rnd())};
            vif.req_wdata = req_cur.wdata;
          end
        end
      end
    endfunction

    task cycles(int n);
      repeat (n) @(posedge vif.clk);
    endtask

    task wait_quiet(int limit = 20000);
      int waited;
      waited = 0;
      while (req_q.size() > 0 || fill_q.size() > 0 || vif.req_valid || vif.fill_valid || exp_rsp.size() > 0 ||
             exp_vict.size() > 0 || two_open) begin
        @(posedge vif.clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("still busy after %0d cycles: %0d requests, %0d fills queued, %0d responses and %0d victims open",
                         limit, req_q.size(), fill_q.size(), exp_rsp.size(), exp_vict.size()));
          return;
        end
      end
      cycles(2);
    endtask

    // apb
    task apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit err);
      int waited;
      waited = 0;
      rdata = '0;
      err = 1'b0;
      @(posedge vif.pclk);
      #1.0;
      vif.psel = 1'b1;
      vif.penable = 1'b0;
      vif.pwrite = write;
      vif.paddr = addr;
      vif.pwdata = wdata;
      @(posedge vif.pclk);
      #1.0;
      vif.penable = 1'b1;
      forever begin
        #8.0;
        if (vif.pready) begin
          rdata = vif.prdata;
          err = vif.pslverr;
          break;
        end
        waited++;
        if (waited > 200) begin
          fail($sformatf("APB access to %h never completed", addr));
          break;
        end
        #2.0;
      end
      @(posedge vif.pclk);
      #1.0;
      vif.psel = 1'b0;
      vif.penable = 1'b0;
      vif.pwrite = 1'b0;
    endtask

    task apb_write(bit [11:0] addr, bit [31:0] wdata, bit expect_err = 1'b0);
      bit [31:0] rdata;
      bit err;
      apb_access(1'b1, addr, wdata, rdata, err);
      if (err != expect_err)
        fail($sformatf("APB write %h: pslverr %0b, expected %0b", addr, err, expect_err));
    endtask

    task apb_read(bit [11:0] addr, output bit [31:0] rdata, input bit expect_err = 1'b0);
      bit err;
      apb_access(1'b0, addr, '0, rdata, err);
      if (err != expect_err)
        fail($sformatf("APB read %h: pslverr %0b, expected %0b", addr, err, expect_err));
      if (err && rdata != 0)
        fail($sformatf("APB read %h: prdata %h with pslverr", addr, rdata));
    endtask

    task apb_check(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff);
      bit [31:0] rdata;
      apb_read(addr, rdata);
      if ((rdata & mask) != (expected & mask))
        fail($sformatf("APB %h reads %h, expected %h", addr, rdata & mask, expected & mask));
    endtask

    task check_insert_positions();
      apb_check(A_MON_INSERT_LO, model.insert_word(0), 32'h00ff_ffff);
      apb_check(A_MON_INSERT_HI, model.insert_word(1), 32'h00ff_ffff);
    endtask

    task check_err_status(bit full = 1'b1);
      bit [31:0] rdata;
      bit [31:0] expected;
      apb_read(A_ERR_STATUS, rdata);
      expected = model.err_status_word();
      if (full ? (rdata & 32'h877f_ffff) != expected : (rdata[31] != expected[31] || rdata[15:0] != expected[15:0]))
        fail($sformatf("ERR_STATUS reads %h, expected %h", rdata, expected));
    endtask

    // write a core configuration register and give the handshake time to arrive
    task set_window(int unsigned value);
      apb_write(A_MON_WINDOW, value);
      apb_check(A_MON_WINDOW, value, 32'h0000_ffff);
      cycles(100);
      model.window = value;
    endtask

    task set_lambda(int unsigned value);
      apb_write(A_MON_LAMBDA, value);
      apb_check(A_MON_LAMBDA, value, 32'h0000_001f);
      cycles(100);
      model.lambda = value;
    endtask

    task arm_injection();
      apb_write(A_ERR_INJECT, 32'h1);
      apb_check(A_ERR_INJECT, 32'h1, 32'h1);
      model.arm_inject();
    endtask

    // tap: vif.tms and vif.tdi change on the falling edge, vif.tdo is taken on the rising edge
    task tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
      @(negedge vif.tck);
      vif.tms = tms_value;
      vif.tdi = tdi_value;
      @(posedge vif.tck);
      tdo_value = vif.tdo;
    endtask

    task tap_steps(bit [31:0] tms_bits, int n);
      bit unused;
      for (int i = 0; i < n; i++)
        tap_step(tms_bits[i], 1'b0, unused);
    endtask

    // from Run-Test/Idle back to Run-Test/Idle
    // the two low bits that Capture-IR loads are 01 by IEEE 1149.1
    task tap_ir(bit [3:0] code);
      bit [3:0] captured;
      tap_steps(32'b0011, 4);
      for (int i = 0; i < 4; i++)
        tap_step(i == 3, code[i], captured[i]);
      tap_steps(32'b01, 2);
      if (captured[1:0] != 2'b01)
        fail($sformatf("Capture-IR shifted out %b", captured));
    endtask

    // the same through Pause-IR and Exit2-IR, two bits at a time
    task tap_ir_paused(bit [3:0] code);
      bit [3:0] captured;
      tap_steps(32'b0011, 4);
      tap_step(1'b0, code[0], captured[0]);
      tap_step(1'b1, code[1], captured[1]);
      tap_steps(32'b0100, 4);
      tap_step(1'b0, code[2], captured[2]);
      tap_step(1'b1, code[3], captured[3]);
      tap_steps(32'b01, 2);
      if (captured[1:0] != 2'b01)
        fail($sformatf("Capture-IR shifted out %b", captured));
    endtask

    // IDCODE through Pause-DR and Exit2-DR, sixteen bits at a time
    task tap_idcode_paused();
      bit [31:0] value;
      bit unused;
      tap_steps(32'b001, 3);
      for (int i = 0; i < 32; i++) begin
        tap_step(i == 15 || i == 31, 1'b0, value[i]);
        if (i == 15)
          tap_steps(32'b0100, 4);
      end
      tap_steps(32'b01, 2);
      if (value != 32'h1000_1001)
        fail($sformatf("IDCODE %h through Pause-DR", value));
    endtask

    // Capture-DR and Capture-IR left without a shift; the instruction becomes the captured IDCODE
    task tap_capture_only();
      tap_steps(32'b0110101, 7);
      tap_steps(32'b01101011, 8);
    endtask

    task tap_dr(int len, bit [31:0] din, output bit [31:0] dout);
      bit bit_out;
      dout = '0;
      tap_steps(32'b001, 3);
      for (int i = 0; i < len; i++) begin
        tap_step(i == len - 1, din[i], bit_out);
        dout[i] = bit_out;
      end
      tap_steps(32'b01, 2);
    endtask

    // from Test-Logic-Reset, whose first step is TMS 0
    task tap_read_idcode();
      bit [31:0] value;
      tap_steps(32'b0, 1);
      tap_dr(32, 32'h0, value);
      if (value != 32'h1000_1001)
        fail($sformatf("IDCODE %h", value));
    endtask

    // one-bit register: captures 0, then passes tdi on a cycle later
    task tap_check_bypass(bit [3:0] code);
      bit [31:0] value;
      tap_ir(code);
      tap_dr(8, 32'h0000_00b2, value);
      if (value[7:0] != 8'h64)
        fail($sformatf("instruction %b shifts %h, not through a one-bit bypass", code, value[7:0]));
    endtask

    task tap_reset_by_tms();
      tap_steps(32'b11111, 5);
      tap_steps(32'b0, 1);
    endtask

    // TAP controller of IEEE 1149.1, states numbered from Test-Logic-Reset 0 to Update-IR 15 (Shift-DR 4, Shift-IR 11)
    function bit [3:0] tap_next(bit [3:0] state, bit tms_value);
      case (state)
        4'd0: return tms_value ? 4'd0 : 4'd1;
        4'd1: return tms_value ? 4'd2 : 4'd1;
        4'd2: return tms_value ? 4'd9 : 4'd3;
        4'd3: return tms_value ? 4'd5 : 4'd4;
        4'd4: return tms_value ? 4'd5 : 4'd4;
        4'd5: return tms_value ? 4'd8 : 4'd6;
        4'd6: return tms_value ? 4'd7 : 4'd6;
        4'd7: return tms_value ? 4'd8 : 4'd4;
        4'd8: return tms_value ? 4'd2 : 4'd1;
        4'd9: return tms_value ? 4'd0 : 4'd10;
        4'd10: return tms_value ? 4'd12 : 4'd11;
        4'd11: return tms_value ? 4'd12 : 4'd11;
        4'd12: return tms_value ? 4'd15 : 4'd13;
        4'd13: return tms_value ? 4'd14 : 4'd13;
        4'd14: return tms_value ? 4'd15 : 4'd11;
        default: return tms_value ? 4'd2 : 4'd1;
      endcase
    endfunction

    // Every state is visited from Test-Logic-Reset with ones on tdi, ending in Run-Test/Idle. Outside Shift-DR and
    // Shift-IR, tdo must be low after each falling edge of tck.
    task tap_walk_states();
      string     path;
      bit [3:0]  state;
      bit [15:0] seen;
      bit        tms_value;
      bit        out;
      path = "01000100110010111100100101100111";
      tap_steps(32'b11111, 5);
      state = 4'd0;
      seen = '0;
      for (int i = 0; i < path.len(); i++) begin
        tms_value = (path[i] == "1");
        tap_step(tms_value, 1'b1, out);
        seen[state] = 1'b1;
        if (state != 4'd4 && state != 4'd11 && out !== 1'b0)
          fail($sformatf("tdo %b in TAP state %0d, outside the shift states", out, state));
        state = tap_next(state, tms_value);
      end
      if (seen != 16'hffff || state != 4'd0)
        fail($sformatf("TAP walk left out states %b", ~seen));
      tap_steps(32'b0, 1);
    endtask

    task bist_status(output bit [15:0] status);
      bit [31:0] value;
      tap_ir(IR_MBIST_STATUS);
      tap_dr(16, 32'h0, value);
      status = value[15:0];
    endtask

    // starts with the TAP in Run-Test/Idle; returns the vif.clk edges from Update-DR to BIST mode
    task bist_start(output int start_cycles);
      bit [31:0] unused;
      int edges;
      tap_ir(IR_MBIST_CTRL);
      tap_dr(1, 32'h1, unused);
      // update happened on the falling edge half a vif.tck period ago
      edges = 0;
      while (vif.req_ready) begin
        @(posedge vif.clk);
        edges++;
        if (edges > 1000)
          break;
      end
      start_cycles = edges + int'(5.0 / vif.period_ns);
      // req_ready may have been low for backpressure, so BIST mode is given its stated time to start
      cycles(BIST_START_CYCLES);
      bist_hold = 1'b1;
    endtask

    task bist_stop();
      bit [31:0] unused;
      tap_ir(IR_MBIST_CTRL);
      tap_dr(1, 32'h0, unused);
      bist_hold = 1'b0;
      model.reset();
      wait_ready(2000);
    endtask

    task wait_ready(int limit);
      int waited;
      waited = 0;
      while (!(vif.req_ready && vif.fill_ready)) begin
        @(posedge vif.clk);
        waited++;
        if (waited > limit) begin
          fail("ports never accepted again");
          return;
        end
      end
    endtask

    // a core reset drops every open transfer, and initialization follows
    function void expect_reset();
      exp_rsp.delete();
      exp_vict.delete();
      rsp_hold = 1'b0;
      vict_hold = 1'b0;
      model.reset();
      core_init = 1'b1;
      release_edges = 0;
      first_access_cyc = -1;
    endfunction

    // core reset at an odd point of the cycle
    task core_reset(int low_cycles, bit with_access = 1'b1);
      @(posedge vif.clk);
      #(vif.period_ns * 0.37);
      vif.rst_n = 1'b0;
      expect_reset();
      if (with_access && req_q.size() == 0 && !vif.req_valid)
        rq(OP_LOOKUP, 4'd1, ln(wide_tag(1), 1));
      if (with_access && fill_q.size() == 0 && !vif.fill_valid)
        fl(4'd2, ln(wide_tag(2), 3), ST_E);
      cycles(low_cycles);
      #(vif.period_ns * 0.29);
      vif.rst_n = 1'b1;
      while (core_init)
        @(posedge vif.clk);
      if (with_access && first_access_cyc != first_ready_cyc)
        fail("no access in the first cycle after reset");
    endtask

    // A pulse of rst_n that the bench module drives from delay_ns after the next rising edge, for resets that
    // the copy on the falling edge cannot make. Returns just after that edge, once its transfers are judged.
    task reset_pulse(real delay_ns, real width_ns);
      vif.rst_pulse_delay_ns = delay_ns;
      vif.rst_pulse_width_ns = width_ns;
      vif.rst_pulse_armed = 1'b1;
      @(posedge vif.clk);
      #(vif.period_ns * 0.02);
      expect_reset();
    endtask

    task startup();
      bit [31:0] rdata;
      start_engine();
      #23.7;
      vif.trst_n = 1'b1;
      #7.6;
      vif.presetn = 1'b1;
      #2.35;
      vif.rst_n = 1'b1;
      while (core_init)
        @(posedge vif.clk);
      cycles(5);
      apb_check(A_CORE_STATUS, 32'h1, 32'h3);
    endtask

    task finish_run();
      wait_quiet();
      if (expect_no_drops)
        apb_check(A_MON_DROPS, 32'h0, 32'h0000_ffff);
      if (req_q.size() != 0 || fill_q.size() != 0 || exp_rsp.size() != 0 || exp_vict.size() != 0)
        fail("open transfers at the end");
      if ((macro_seen != '0 || macro_strays != 0) && (macro_seen != '1 || macro_strays != 0))
        fail($sformatf("macro probes: %b found, %0d not placed", macro_seen, macro_strays));
      if (macro_seen != '0) begin
        int unsigned edges;
        int unsigned reads;
        int unsigned writes;
        edges = 0;
        reads = 0;
        writes = 0;
        for (int k = 0; k < MACROS; k++) begin
          edges += macro_edges[k];
          reads += macro_reads[k];
          writes += macro_writes[k];
        end
        $display("macro probes: 14 macros, %0d clock edges, %0d reads, %0d writes", edges, reads, writes);
      end
      $display("requests %0d, fills %0d, responses %0d, victims %0d, cycles %0d", n_req, n_fill, n_rsp, n_vict, cyc);
      if (max_hit_lat >= 0)
        $display("FIGURE hit_latency_cycles %0d", max_hit_lat);
      if (errors == 0)
        $display("BENCH PASS");
      $finish;
    endtask

    // macro accesses
    int  expected_reads[MACROS];
    int  expected_writes[MACROS];

    function void clear_expected();
      for (int k = 0; k < MACROS; k++) begin
        expected_reads[k] = 0;
        expected_writes[k] = 0;
      end
    endfunction

    function void expect_bank(bit write, int way);
      for (int half = 0; half < 2; half++)
        if (write)
          expected_writes[MACRO_DATA + 2 * (way / 2) + half]++;
        else
          expected_reads[MACRO_DATA + 2 * (way / 2) + half]++;
    endfunction

    // Macro pins are judged only in builds that bind the probes into the macro models. An expected count
    // below zero is not judged.
    function void check_accesses(string what, macro_counts_t earlier, macro_counts_t later);
      if (macro_seen == '0)
        return;
      for (int k = 0; k < MACROS; k++) begin
        int reads;
        int writes;
        reads = int'(later.reads[k] - earlier.reads[k]);
        writes = int'(later.writes[k] - earlier.writes[k]);
        if ((expected_reads[k] >= 0 && reads != expected_reads[k]) ||
            (expected_writes[k] >= 0 && writes != expected_writes[k]))
          fail($sformatf("%s: macro %0d enabled for %0d reads and %0d writes, expected %0d and %0d",
                         what, k, reads, writes, expected_reads[k], expected_writes[k]));
      end
    endfunction

    function void check_clock_stopped(string what, macro_counts_t earlier, macro_counts_t later);
      int edges;
      if (macro_seen == '0)
        return;
      edges = 0;
      for (int k = 0; k < MACROS; k++)
        edges += int'(later.edges[k] - earlier.edges[k]);
      if (edges != 0)
        fail($sformatf("%s: %0d clock edges at the macros while the bank is idle", what, edges));
    endfunction

    // One operation on an idle bank. Its macro accesses must be exactly those that the model implies, and
    // the macro clock must stop once it has left.
    task alone_request(bit [1:0] opcode, bit [3:0] id, bit [35:0] line);
      alone(1'b0, opcode, id, line, ST_I);
    endtask

    task alone_fill(bit [3:0] id, bit [35:0] line, bit [1:0] fill_state);
      alone(1'b1, OP_READ, id, line, fill_state);
    endtask

    task alone(bit is_fill, bit [1:0] opcode, bit [3:0] id, bit [35:0] line, bit [1:0] fill_state);
      macro_counts_t earlier;
      macro_counts_t later;
      string what;
      int s;
      int w;
      bit [1:0] st;

      s = line[6:0];
      w = model.find(line);
      st = (w >= 0) ? model.state[s][w] : ST_I;
      clear_expected();
      for (int k = 0; k < 4; k++)
        expected_reads[k] = 1;
      if (is_fill || opcode != OP_LOOKUP)
        expected_reads[MACRO_RECENCY] = 1;
      expected_writes[MACRO_RECENCY] = -1;
      if (s[2:0] == 3'b000) begin
        expected_reads[MACRO_COUNTERS] = -1;
        expected_writes[MACRO_COUNTERS] = -1;
      end
      if (is_fill) begin
        what = $sformatf("fill of %h", line);
        // a fill of an M line is discarded
        if (w < 0) begin
          w = model.choose_victim(s);
          if (model.bad[s][w] || model.state[s][w] == ST_M)
            expect_bank(1'b0, w);
        end
        if (st != ST_M) begin
          expected_writes[w / 2] = 1;
          expect_bank(1'b1, w);
        end
      end else begin
        what = $sformatf("request %0d to %h", opcode, line);
        if (w >= 0) begin
          case (opcode)
            OP_READ: expect_bank(1'b0, w);
            OP_WRITE: begin
              expect_bank(1'b1, w);
              if (st != ST_M)
                expected_writes[w / 2] = 1;
            end
            OP_INVALIDATE: begin
              if (st == ST_M)
                expect_bank(1'b0, w);
              expected_writes[w / 2] = 1;
            end
            default: ;
          endcase
        end
      end

      earlier = macro_counts();
      if (is_fill)
        fl(id, line, fill_state);
      else
        rq(opcode, id, line);
      wait_quiet();
      cycles(10);
      later = macro_counts();
      check_accesses(what, earlier, later);
      earlier = later;
      cycles(15);
      later = macro_counts();
      check_clock_stopped(what, earlier, later);
    endtask

    // fill every way of the listed sets with known lines; returns them in fill order
    task warm(int first_set, int nsets, int stride, int tag_base = 0);
      warmed.delete();
      for (int w = 0; w < 8; w++)
        for (int k = 0; k < nsets; k++) begin
          bit [35:0] line;
          line = ln(wide_tag(tag_base + 8 * k + w), first_set + stride * k);
          fl(4'd0, line, (w % 3 == 0) ? ST_S : ST_E);
          warmed.push_back(line);
        end
      wait_quiet();
    endtask

    function void rate_start(bit reads_only);
      rate_on = 1'b1;
      rate_reads_only = reads_only;
      rate_count = 0;
      rate_first = -1;
      rate_last = -1;
    endfunction

    function real rate_value();
      rate_on = 1'b0;
      if (rate_count == 0)
        return 0.0;
      return real'(rate_count) / real'(rate_last - rate_first + 1);
    endfunction

    // runs
    task run_workload();
      bit [35:0] lines[$];
      bit [35:0] hot[$];
      real value;

      warm(0, 32, 1);

      lines = warmed;

      // sustained read hits over all ways
      cycles(20);
      lat_measure = 1'b1;
      rate_start(1'b1);
      for (int i = 0; i < 1200; i++)
        rq(OP_READ, 4'(rnd()), lines[rnd() % lines.size()]);
      wait_quiet();
      lat_measure = 1'b0;
      value = rate_value();
      $display("FIGURE read_lines_per_cycle %0.4f", value);
      if (value < 0.99)
        fail($sformatf("read hits return %0.4f lines per cycle", value));

      // mixed full load
      for (int i = 0; i < 1500; i++)
        rq((rnd() % 10 < 7) ? OP_READ : OP_WRITE, 4'(rnd()), lines[rnd() % lines.size()]);
      wait_quiet();

      // writes to lines in M take one slot each
      for (int k = 0; k < 64; k++)
        hot.push_back(lines[k]);
      foreach (hot[k])
        rq(OP_WRITE, 4'(k), hot[k]);
      wait_quiet();
      cycles(20);
      lat_measure = 1'b1;
      rate_start(1'b0);
      for (int i = 0; i < 512; i++)
        rq(OP_WRITE, 4'(rnd()), hot[i % 64]);
      wait_quiet();
      lat_measure = 1'b0;
      value = rate_value();
      $display("FIGURE lookups_per_cycle %0.4f", value);
      if (value < 0.99)
        fail($sformatf("write hits to M lines take %0.4f lookups per cycle", value));
      check_err_status();
    endtask

    task run_quarter();
      bit [35:0] lines[$];
      warm(16, 8, 3);
      lines = warmed;
      cycles(20);
      lat_measure = 1'b1;
      for (int i = 0; i < 800; i++)
        rq((rnd() % 4 == 0) ? OP_WRITE : OP_READ, 4'(rnd()), lines[rnd() % lines.size()], 3);
      wait_quiet();
      lat_measure = 1'b0;
    endtask

    task run_idle();
      bit [35:0] a;
      bit [35:0] b;
      macro_counts_t earlier;
      macro_counts_t later;
      a = ln(wide_tag(11), 21);
      b = ln(wide_tag(12), 21);
      cycles(40);
      lat_measure = 1'b1;
      alone_fill(4'd5, a, ST_E);
      alone_request(OP_READ, 4'd6, a);
      alone_request(OP_WRITE, 4'd7, a);
      alone_request(OP_READ, 4'd8, a);
      alone_request(OP_LOOKUP, 4'd9, a);
      alone_request(OP_INVALIDATE, 4'd10, a);
      alone_request(OP_READ, 4'd11, a);
      alone_fill(4'd12, b, ST_S);

      // long idle stretch, then one of each again
      earlier = macro_counts();
      cycles(2000);
      later = macro_counts();
      check_clock_stopped("2000 idle cycles", earlier, later);
      apb_check(A_CORE_STATUS, 32'h1, 32'h3);
      cycles(200);
      alone_request(OP_READ, 4'd13, b);
      alone_fill(4'd14, a, ST_M);
      alone_request(OP_WRITE, 4'd15, b);
      alone_request(OP_INVALIDATE, 4'd0, a);
      alone_request(OP_READ, 4'd1, b);
      lat_measure = 1'b0;
      earlier = macro_counts();
      cycles(1000);
      later = macro_counts();
      check_clock_stopped("1000 idle cycles", earlier, later);
    endtask

    task run_hazards();
      bit [35:0] lines[$];
      bit [35:0] a;
      bit [35:0] b;
      bit [35:0] c;
      bit [35:0] x;
      int answered;

      // requester 15 streams until its insertion position is 7
      set_window(1);
      for (int i = 0; i < 7; i++) begin
        rq(OP_READ, 4'd15, ln(wide_tag(900 + i), 8));
        wait_quiet();
        cycles(100);
      end
      set_window(0);
      check_insert_positions();

      // same set, back to back, every pair of operations on one line and on the partner way
      warm(5, 4, 1);
      lines = warmed;
      a = lines[0];
      b = lines[4];
      c = lines[8];
      rq(OP_READ, 4'd1, a);
      rq(OP_READ, 4'd2, a);
      rq(OP_WRITE, 4'd3, a);
      rq(OP_READ, 4'd4, a);
      rq(OP_WRITE, 4'd5, a);
      rq(OP_READ, 4'd6, a);
      rq(OP_WRITE, 4'd7, b);
      rq(OP_WRITE, 4'd8, c);
      rq(OP_READ, 4'd9, b);
      rq(OP_LOOKUP, 4'd10, c);
      rq(OP_INVALIDATE, 4'd11, a);
      rq(OP_READ, 4'd12, a);
      rq(OP_LOOKUP, 4'd13, a);
      rq(OP_INVALIDATE, 4'd14, b);
      rq(OP_WRITE, 4'd15, b);
      rq(OP_INVALIDATE, 4'd0, c);
      rq(OP_INVALIDATE, 4'd1, c);
      wait_quiet();
      foreach (lines[i])
        if (lines[i][6:0] == 7'd6)
          rq(OP_WRITE, 4'(i), lines[i]);
      for (int op = 0; op < 4; op++)
        foreach (lines[i])
          if (lines[i][6:0] == 7'd6)
            rq(2'(op), 4'(i), lines[i ^ 4]);
      wait_quiet();

      // every first operation that changes the set, then every request
      for (int first = 0; first < 3; first++)
        for (int second = 0; second < 4; second++)
          for (int same_line = 0; same_line < 2; same_line++) begin
            x = ln(wide_tag(1000 + 8 * first + 2 * second + same_line), 7);
            a = lines[3];
            if (first == 0) begin
              fl(4'd3, x, ST_E);
              cycles(1);
            end else begin
              rq(first == 1 ? OP_WRITE : OP_INVALIDATE, 4'd3, a);
              x = a;
            end
            rq(2'(second), 4'd4, same_line ? x : lines[7]);
            wait_quiet();
            if (first != 1)
              rq(OP_WRITE, 4'd3, lines[3]);
            wait_quiet();
          end

      // operation two slots behind a tag write, other set in between
      a = ln(wide_tag(1050), 20);
      b = ln(wide_tag(1051), 21);
      fl(4'd1, a, ST_E);
      fl(4'd1, b, ST_S);
      wait_quiet();
      rq(OP_WRITE, 4'd1, a);
      rq(OP_READ, 4'd2, b);
      rq(OP_READ, 4'd3, a);
      rq(OP_WRITE, 4'd4, a);
      rq(OP_READ, 4'd5, b);
      rq(OP_WRITE, 4'd6, a);
      wait_quiet();

      // the slot after a write to an M line is free (R8)
      cycles(20);
      rq(OP_WRITE, 4'd7, a);
      wait_quiet();
      cycles(20);
      lat_measure = 1'b1;
      rq(OP_WRITE, 4'd8, a);
      rq(OP_READ, 4'd9, b);
      rq(OP_READ, 4'd10, a);
      wait_quiet();
      lat_measure = 1'b0;

      // a fill and a request at the same edge: the fill first
      cycles(10);
      x = ln(wide_tag(1100), 9);
      fl(4'd2, x, ST_S, 0, 1'b1);
      rq(OP_READ, 4'd3, x, 0, 1'b1);
      wait_quiet();
      x = ln(wide_tag(1101), 9);
      fl(4'd2, x, ST_E, 0, 1'b1);
      rq(OP_WRITE, 4'd3, x, 0, 1'b1);
      wait_quiet();

      // a fill one edge ahead of a request to its line
      x = ln(wide_tag(1102), 10);
      fl(4'd2, x, ST_S);
      cycles(1);
      rq(OP_READ, 4'd3, x);
      wait_quiet();

      // a request whose response was seen before the fill
      x = ln(wide_tag(1103), 10);
      rq(OP_READ, 4'd4, x);
      wait_quiet();
      fl(4'd4, x, ST_E);
      rq(OP_READ, 4'd4, x);
      wait_quiet();

      // second fill in place, fill of an M line discarded
      x = ln(wide_tag(1104), 11);
      fl(4'd1, x, ST_S);
      fl(4'd1, x, ST_E);
      rq(OP_READ, 4'd1, x);
      wait_quiet();
      rq(OP_WRITE, 4'd1, x);
      wait_quiet();
      fl(4'd1, x, ST_E);
      rq(OP_READ, 4'd1, x);
      rq(OP_LOOKUP, 4'd1, x);
      wait_quiet();

      // two fills to a full set back to back; requester 15 inserts at 7, so the second evicts the first
      for (int k = 0; k < 3; k++) begin
        fl(4'd15, ln(wide_tag(1200 + 2 * k), 5), ST_E);
        fl(4'd15, ln(wide_tag(1201 + 2 * k), 5), ST_M);
      end
      wait_quiet();
      fl(4'd0, ln(wide_tag(1210), 5), ST_E);
      fl(4'd0, ln(wide_tag(1211), 5), ST_E);
      wait_quiet();

      // read of a line whose dirty victim waits in the victim buffer
      warm(12, 1, 1, 300);
      lines = warmed;
      rq(OP_WRITE, 4'd2, lines[0]);
      for (int w = 1; w < 8; w++)
        rq(OP_READ, 4'd2, lines[w]);
      wait_quiet();
      vict_mode = 2;
      fl(4'd0, ln(wide_tag(1300), 12), ST_E);
      cycles(10);
      answered = n_rsp;
      rq(OP_READ, 4'd3, lines[0]);
      rq(OP_LOOKUP, 4'd4, lines[1]);
      cycles(60);
      if (n_rsp != answered)
        fail("request answered while the victim of its set waits");
      vict_mode = 0;
      wait_quiet();
      if (last_rsp_cyc <= last_vict_cyc)
        fail("response before the victim of its set was accepted");

      // an invalidate of an M line behind a full victim buffer
      warm(13, 2, 1, 400);
      lines = warmed;
      foreach (lines[i])
        rq(OP_WRITE, 4'd5, lines[i]);
      wait_quiet();
      vict_mode = 2;
      rq(OP_INVALIDATE, 4'd6, lines[0]);
      rq(OP_INVALIDATE, 4'd6, lines[1]);
      rq(OP_INVALIDATE, 4'd6, lines[2]);
      rq(OP_READ, 4'd6, lines[3]);
      cycles(80);
      vict_mode = 0;
      wait_quiet();

      pipeline_cases();
    endtask

    // counterexamples of the pipeline model, with full-size queues; slots are issue cycles
    task pipeline_cases();
      bit [35:0] lines[$];
      bit [35:0] x;
      bit [35:0] y;
      int answered;
      int accepted;

      // same-set interlock: WRITE of an E line at 0, READ of it tried at 1, reserved at 2, issued at 3
      warm(33, 1, 1, 2000);
      lines = warmed;
      lat_log.delete();
      rq(OP_WRITE, 4'd1, lines[1]);
      rq(OP_READ, 4'd2, lines[1]);
      wait_quiet();
      if (lat_log.size() != 2 || lat_log[0] != HIT_LATENCY || lat_log[1] != HIT_LATENCY + 2)
        fail($sformatf("READ behind a WRITE to its E line: latencies %p, expected 5 and 7", lat_log));

      // reserved slot: two fills of one line in an empty set, back to back and one slot apart
      x = ln(wide_tag(2100), 34);
      y = ln(wide_tag(2101), 34);
      fl(4'd1, x, ST_S);
      fl(4'd1, x, ST_E);
      fl(4'd1, y, ST_S);
      fl(4'd1, y, ST_M, 1);
      wait_quiet();
      rq(OP_READ, 4'd1, x);
      rq(OP_READ, 4'd1, y);
      rq(OP_LOOKUP, 4'd1, x);
      wait_quiet();

      // recency bypass from t-1 and t-2: READ of the line at position 7, then a FILL of the full set
      for (int d = 1; d <= 2; d++) begin
        warm(34 + d, 1, 1, 2200 + 10 * d);
        lines = warmed;
        free_order = 1'b1;
        answered = late_fills;
        rq(OP_READ, 4'd3, lines[0]);
        fl(4'd0, ln(wide_tag(2300 + d), 34 + d), ST_E, d, 1'b1);
        cycles(d + 4);
        if (fill_vict.size() != 1 || fill_vict[0].addr != lines[1])
          fail("bypass scenario lost its purpose");
        wait_quiet();
        free_order = 1'b0;
        if (late_fills != answered)
          $display("fill %0d slots behind a READ of its set took effect first", d);
      end

      // response credit: nine READs with rsp_ready low
      warm(37, 2, 1, 2400);
      lines = warmed;
      rsp_mode = 2;
      accepted = n_req;
      for (int i = 0; i < 9; i++)
        rq(OP_READ, 4'(i), lines[i]);
      cycles(40);
      if (n_req - accepted != 9)
        fail($sformatf("%0d of nine READs accepted with rsp_ready low", n_req - accepted));
      rsp_mode = 0;
      wait_quiet();

      // victim credit: three FILLs that evict M lines, with vict_ready low
      warm(39, 1, 1, 2500);
      lines = warmed;
      foreach (lines[i])
        rq(OP_WRITE, 4'd4, lines[i]);
      wait_quiet();
      vict_mode = 2;
      answered = n_rsp;
      accepted = n_fill;
      for (int i = 0; i < 3; i++)
        fl(4'd0, ln(wide_tag(2510 + i), 39), ST_E);
      rq(OP_READ, 4'd5, ln(wide_tag(2520), 41), 20);
      cycles(60);
      if (n_fill - accepted != 3)
        fail($sformatf("%0d of three fills accepted with vict_ready low", n_fill - accepted));
      if (n_rsp != answered)
        fail("request behind a fill waiting for a victim entry was answered");
      vict_mode = 0;
      wait_quiet();

      // victim-buffer hold: INVALIDATE of an M line with vict_ready low, then READ of it
      warm(42, 1, 1, 2600);
      lines = warmed;
      rq(OP_WRITE, 4'd6, lines[2]);
      wait_quiet();
      vict_mode = 2;
      answered = n_rsp;
      first_valid_log.delete();
      vict_log.delete();
      rq(OP_INVALIDATE, 4'd6, lines[2]);
      rq(OP_READ, 4'd7, lines[2]);
      cycles(40);
      if (n_rsp - answered != 1)
        fail("READ answered while the dirty victim of its line waits");
      vict_mode = 0;
      wait_quiet();
      if (first_valid_log.size() != 2 || vict_log.size() != 1 || first_valid_log[1] <= vict_log[0])
        fail("READ answered before the victim of its line was accepted");

      // discard: two misses on a line, FILL E, WRITE, the second FILL after the WRITE has issued, READ
      x = ln(wide_tag(2700), 43);
      rq(OP_READ, 4'd8, x);
      rq(OP_READ, 4'd9, x);
      wait_quiet();
      free_order = 1'b1;
      fl(4'd8, x, ST_E);
      rq(OP_WRITE, 4'd8, x);
      fl(4'd9, x, ST_E, 3, 1'b1);
      rq(OP_READ, 4'd9, x, 3);
      wait_quiet();
      free_order = 1'b0;
      if (model.find(x) < 0 || model.state[x[6:0]][model.find(x)] != ST_M)
        fail("discard scenario lost its purpose");

      // MON_WINDOW is 0, so samples end no window
      for (int i = 0; i < 6; i++)
        rq(OP_READ, 4'd2, ln(2800 + i % 3, 16));
      wait_quiet();
      cycles(60);
      check_insert_positions();
    endtask

    task run_fills();
      bit [35:0] lines[$];
      bit [35:0] x;
      bit [35:0] y;

      // victims from every state, at position 7
      warm(30, 4, 2);
      lines = warmed;
      for (int i = 0; i < 16; i++)
        rq(OP_WRITE, 4'(i), lines[2 * i]);
      for (int i = 0; i < 48; i++)
        fl(4'(i), ln(wide_tag(2000 + i), 30 + 2 * (i % 4)), 2'(i % 4));
      wait_quiet();
      for (int i = 0; i < 48; i++)
        rq(OP_LOOKUP, 4'(i), ln(wide_tag(2000 + i), 30 + 2 * (i % 4)));
      wait_quiet();

      // duplicate fills, fills of state I
      x = ln(wide_tag(2100), 50);
      y = ln(wide_tag(2101), 50);
      fl(4'd1, x, ST_S);
      fl(4'd1, x, ST_S);
      fl(4'd1, x, ST_E);
      fl(4'd1, y, ST_I);
      wait_quiet();
      rq(OP_READ, 4'd1, x);
      rq(OP_READ, 4'd1, y);
      wait_quiet();
      fl(4'd1, x, ST_I);
      wait_quiet();
      rq(OP_LOOKUP, 4'd1, x);
      wait_quiet();
      warm(51, 1, 1, 500);
      lines = warmed;
      fl(4'd1, ln(wide_tag(2102), 51), ST_I);
      fl(4'd1, ln(wide_tag(2103), 51), ST_M);
      wait_quiet();
      rq(OP_LOOKUP, 4'd1, ln(wide_tag(2102), 51));
      rq(OP_READ, 4'd1, ln(wide_tag(2103), 51));
      wait_quiet();

      // parity error on an M line, then a read, an invalidate and a fill of its set (R7)
      warm(60, 1, 1, 600);
      lines = warmed;
      check_err_status();
      arm_injection();
      rq(OP_WRITE, 4'd2, lines[2]);
      wait_quiet();
      apb_check(A_ERR_INJECT, 32'h0, 32'h1);
      rq(OP_READ, 4'd2, lines[2]);
      rq(OP_READ, 4'd3, lines[3]);
      wait_quiet();
      check_err_status();
      apb_write(A_ERR_STATUS, 32'h8000_0000);
      cycles(50);
      model.clear_err_status();
      check_err_status();
      rq(OP_INVALIDATE, 4'd2, lines[2]);
      wait_quiet();
      fl(4'd2, ln(wide_tag(2200), 60), ST_E);
      wait_quiet();
      check_err_status();
      rq(OP_READ, 4'd2, ln(wide_tag(2200), 60));
      rq(OP_READ, 4'd2, lines[3]);
      wait_quiet();

      // the same through a fill of state M, and an invalidate hit
      warm(61, 1, 1, 700);
      lines = warmed;
      rq(OP_WRITE, 4'd4, lines[5]);
      wait_quiet();
      arm_injection();
      fl(4'd4, ln(wide_tag(2300), 62), ST_M);
      wait_quiet();
      rq(OP_READ, 4'd4, ln(wide_tag(2300), 62));
      wait_quiet();
      arm_injection();
      rq(OP_INVALIDATE, 4'd4, lines[6]);
      wait_quiet();
      arm_injection();
      rq(OP_INVALIDATE, 4'd4, lines[5]);
      wait_quiet();
      rq(OP_LOOKUP, 4'd4, lines[7]);
      wait_quiet();
      check_err_status();
      fl(4'd4, ln(wide_tag(2301), 61), ST_E);
      fl(4'd4, ln(wide_tag(2302), 61), ST_E);
      fl(4'd4, ln(wide_tag(2303), 61), ST_E);
      fl(4'd4, ln(wide_tag(2304), 62), ST_E);
      wait_quiet();
      check_err_status();
      rq(OP_READ, 4'd4, ln(wide_tag(2301), 61));
      rq(OP_READ, 4'd4, ln(wide_tag(2300), 62));
      wait_quiet();
      check_err_status();

      // a fill of the tag held by a failed entry
      arm_injection();
      fl(4'd5, ln(wide_tag(2400), 63), ST_S);
      wait_quiet();
      fl(4'd5, ln(wide_tag(2400), 63), ST_E);
      wait_quiet();
      rq(OP_READ, 4'd5, ln(wide_tag(2400), 63));
      wait_quiet();
      check_err_status();
      apb_write(A_ERR_STATUS, 32'h8000_0000);
      cycles(50);
      model.clear_err_status();
      check_err_status();

      stale_fill_cases();
    endtask

    // X is filled in E, written, and pushed to position 7 by seven fills of its set
    task dirty_at_bottom(bit [35:0] x, int tag_base, output bit [511:0] old_data, output bit [511:0] new_data);
      int w;
      fl(4'd0, x, ST_E);
      old_data = fill_q[$].data;
      wait_quiet();
      rq(OP_WRITE, 4'd1, x);
      new_data = req_q[$].wdata;
      for (int k = 1; k < 8; k++)
        fl(4'd0, ln(wide_tag(tag_base + k), x[6:0]), ST_S);
      wait_quiet();
      for (int k = 1; k < 8; k++)
        rq(OP_READ, 4'd2, ln(wide_tag(tag_base + k), x[6:0]));
      wait_quiet();
      w = model.find(x);
      if (w < 0 || model.state[x[6:0]][w] != ST_M || model.pos[x[6:0]][w] != 3'd7)
        fail("stale fill scenario lost its purpose: no M line at position 7");
    endtask

    // A second fill of X arrives at every spacing around the departure of X's dirty victim. The home agent's
    // data is the old D0 only while the bank must discard the fill, and the written D1 after that.
    task stale_fill_cases();
      int victim_after;

      victim_after = 0;
      for (int k = 1; k <= 8; k++)
        stale_after_eviction(k, victim_after);

      for (int k = 0; k <= 8; k++)
        stale_after_invalidate(k, victim_after);

      stale_while_held();
    endtask

    // fill of Y at edge e evicts X, and the second fill of X is first offered at e + k
    task stale_after_eviction(int k, inout int victim_after);
      bit [35:0]  x;
      bit [35:0]  y;
      bit [511:0] old_data;
      bit [511:0] new_data;
      transfer_t  first;
      transfer_t  second;
      transfer_t  victim;
      bit         discard;

      x = ln(wide_tag(3200 + 20 * k), 100 + k);
      y = ln(wide_tag(3210 + 20 * k), 100 + k);
      dirty_at_bottom(x, 3200 + 20 * k, old_data, new_data);
      fl(4'd0, y, ST_E);
      discard = k == 1 || victim_after >= k - 1;
      fl(4'd0, x, ST_E, k - 1);
      fill_q[$].data = discard ? old_data : new_data;
      wait_quiet();

      first = last_transfer(fill_events, y);
      second = last_transfer(fill_events, x);
      victim = last_transfer(vict_events, x);
      if (k == 1)
        victim_after = victim.at - first.at;
      if (second.offered != first.at + k || victim.at - first.at != victim_after)
        fail($sformatf("stale fill scenario lost its purpose: fill at %0d, second offered %0d, victim at %0d",
                       first.at, second.offered, victim.at));
      if ((model.find(x) < 0) != discard || discard != (victim.at >= second.offered - 1))
        fail($sformatf("fill of X offered %0d edges after the fill that evicted it: model keeps way %0d", k, model.find(x)));
      rq(OP_READ, 4'd3, x);
      wait_quiet();
    endtask

    // INVALIDATE of X at edge e, fill of X first offered at e + k; at e itself the fill goes first and meets X in M
    task stale_after_invalidate(int k, inout int victim_after);
      bit [35:0]  x;
      bit [511:0] old_data;
      bit [511:0] new_data;
      transfer_t  first;
      transfer_t  second;
      transfer_t  victim;
      bit         discard;

      x = ln(wide_tag(3400 + 20 * k), 110 + k);
      dirty_at_bottom(x, 3400 + 20 * k, old_data, new_data);
      free_order = 1'b1;
      rq(OP_INVALIDATE, 4'd4, x, 0, 1'b1);
      discard = k <= 1 || victim_after >= k - 1;
      fl(4'd0, x, ST_E, k, 1'b1);
      fill_q[$].data = discard ? old_data : new_data;
      wait_quiet();
      free_order = 1'b0;

      first = last_transfer(req_events, x);
      second = last_transfer(fill_events, x);
      victim = last_transfer(vict_events, x);
      if (k == 1)
        victim_after = victim.at - first.at;
      if (second.offered != first.at + k || (k > 0 && victim.at - first.at != victim_after))
        fail($sformatf("stale fill scenario lost its purpose: INVALIDATE at %0d, fill offered %0d, victim at %0d",
                       first.at, second.offered, victim.at));
      if ((model.find(x) < 0) != discard)
        fail($sformatf("fill of X offered %0d edges after the INVALIDATE of X: model keeps way %0d", k, model.find(x)));
      rq(OP_READ, 4'd5, x);
      wait_quiet();
    endtask

    // With vict_ready low, the dirty victims of Z and X fill the victim buffer. A fill of X waits in a fill entry
    // and a fill of Z is offered with fill_ready low while each victim leaves.
    task stale_while_held();
      bit [35:0]  x;
      bit [35:0]  z;
      bit [35:0]  w;
      bit [511:0] old_data;
      bit [511:0] new_data;
      bit [511:0] z_old_data;
      bit [511:0] z_new_data;
      transfer_t  second;
      transfer_t  victim;
      int         accepted;

      x = ln(wide_tag(3600), 122);
      z = ln(wide_tag(3620), 123);
      w = ln(wide_tag(3640), 124);
      dirty_at_bottom(x, 3600, old_data, new_data);
      dirty_at_bottom(z, 3620, z_old_data, z_new_data);
      vict_mode = 2;
      accepted = n_fill;
      fl(4'd0, ln(wide_tag(3610), 123), ST_E);
      fl(4'd0, ln(wide_tag(3630), 122), ST_E);
      fl(4'd0, x, ST_E);
      fill_q[$].data = old_data;
      fl(4'd0, w, ST_E);
      fl(4'd0, z, ST_E);
      fill_q[$].data = z_old_data;
      cycles(40);
      if (n_fill - accepted != 4 || !vif.fill_valid || vif.fill_addr != z)
        fail($sformatf("stale fill scenario lost its purpose: %0d fills accepted with the victim buffer full",
                       n_fill - accepted));
      vict_mode = 0;
      wait_quiet();

      second = last_transfer(fill_events, z);
      victim = last_transfer(vict_events, z);
      if (second.at <= victim.at)
        fail("stale fill scenario lost its purpose: the fill of Z was accepted before its victim left");
      if (model.find(x) >= 0 || model.find(z) >= 0 || model.find(w) < 0)
        fail("stale fills of X and Z were not discarded by the model");
      rq(OP_READ, 4'd6, x);
      rq(OP_READ, 4'd6, z);
      rq(OP_READ, 4'd6, w);
      wait_quiet();

      // the home agent then sends the written data again
      fl(4'd0, x, ST_E);
      fill_q[$].data = new_data;
      fl(4'd0, z, ST_S);
      fill_q[$].data = z_new_data;
      wait_quiet();
      if (model.find(x) < 0 || model.find(z) < 0)
        fail("fresh fills of X and Z were discarded by the model");
      rq(OP_READ, 4'd7, x);
      rq(OP_READ, 4'd7, z);
      wait_quiet();
    endtask

    task run_backpressure();
      bit [35:0] lines[$];
      int accepted;

      warm(64, 8, 1);

      lines = warmed;

      // response queue of eight, then two in the request buffer
      rsp_mode = 2;
      for (int i = 0; i < 20; i++)
        rq(OP_READ, 4'(i), lines[i]);
      cycles(100);
      accepted = n_req;
      cycles(1);
      if (vif.req_ready)
        fail("req_ready high with the response queue full");
      rsp_mode = 0;
      wait_quiet();
      $display("requests accepted with rsp_ready low: %0d", accepted);
      if (accepted != 10)
        fail($sformatf("%0d requests accepted with rsp_ready low, expected 10", accepted));

      // victim buffer of two; fills and invalidates stop, and requests behind a waiting fill
      foreach (lines[i])
        if (i < 32)
          rq(OP_WRITE, 4'd1, lines[i]);
      wait_quiet();
      vict_mode = 2;
      for (int k = 0; k < 6; k++)
        fl(4'd2, ln(wide_tag(3000 + k), 64 + k), ST_E);
      cycles(60);
      if (n_vict != 0)
        fail("victim taken with vict_ready low");
      accepted = n_rsp;
      rq(OP_READ, 4'd3, lines[46]);
      rq(OP_INVALIDATE, 4'd3, lines[47]);
      cycles(60);
      if (n_rsp != accepted)
        fail("request behind a waiting fill was answered");
      vict_mode = 0;
      wait_quiet();

      // both held low, then random
      rsp_mode = 2;
      vict_mode = 2;
      for (int i = 0; i < 12; i++) begin
        fl(4'(i), ln(wide_tag(3100 + i), 64 + (i % 8)), ST_M);
        rq(OP_INVALIDATE, 4'(i), lines[(i * 5) % 64]);
      end
      cycles(80);
      rsp_mode = 0;
      cycles(20);
      vict_mode = 0;
      wait_quiet();

      rsp_mode = 1;
      rsp_pct = 40;
      vict_mode = 1;
      vict_pct = 30;
      random_traffic(600, 64, 8, 1, 12);
      wait_quiet();
      rsp_pct = 85;
      vict_pct = 10;
      random_traffic(400, 64, 8, 1, 12);
      wait_quiet();
      rsp_mode = 0;
      vict_mode = 0;

      // a victim waiting for vict_ready holds back requests to its own set only
      begin
        bit [35:0] others[$];
        real value;

        warm(0, 32, 1);
        foreach (warmed[i])
          if (warmed[i][6:0] != 7'd0)
            others.push_back(warmed[i]);
        vict_mode = 2;
        fl(4'd0, ln(wide_tag(9000), 0), ST_S);
        cycles(30);
        rate_start(1'b1);
        for (int i = 0; i < 300; i++)
          rq(OP_READ, 4'(rnd()), others[rnd() % others.size()]);
        cycles(400);
        value = rate_value();
        vict_mode = 0;
        wait_quiet();
        $display("read lines per cycle to other sets with a victim waiting: %0.3f", value);
        if (value < 0.99)
          fail($sformatf("%0.3f read lines per cycle to other sets with a victim waiting, expected 1", value));
      end
    endtask

    // mixed operations over a small pool of lines, so that hits, victims and conflicts are frequent
    task random_traffic(int n, int first_set, int nsets, int stride, int ntags);
      for (int i = 0; i < n; i++) begin
        bit [35:0] line;
        int unsigned pick;
        int gap;
        line = ln(wide_tag(5000 + rnd() % ntags), first_set + stride * (rnd() % nsets));
        pick = rnd() % 100;
        gap = (rnd() % 4 == 0) ? rnd() % 4 : 0;
        if (pick < 25) begin
          bit [1:0] state;
          state = (rnd() % 16 == 0) ? ST_I : 2'(1 + rnd() % 3);
          fl(4'(rnd()), line, state, gap);
        end else if (pick < 55) begin
          rq(OP_READ, 4'(rnd()), line, gap);
        end else if (pick < 75) begin
          rq(OP_WRITE, 4'(rnd()), line, gap);
        end else if (pick < 87) begin
          rq(OP_INVALIDATE, 4'(rnd()), line, gap);
        end else begin
          rq(OP_LOOKUP, 4'(rnd()), line, gap);
        end
      end
    endtask

    // one sampled read; after a window end the monitor gets time for its sequencer
    task mon_sample(bit [3:0] id, int unsigned tag, int unsigned set = 8);
      int ends;
      ends = model.window_ends;
      rq(OP_READ, id, ln(tag, set));
      wait_quiet();
      if (model.window_ends != ends) begin
        cycles(100);
        check_insert_positions();
      end
    endtask

    // two windows: misses and near hits, then far hits; lambda decides the second move
    task mon_two_windows(bit [3:0] id);
      int unsigned base;
      base = 16 * id;
      for (int i = 0; i < 7; i++)
        mon_sample(id, base + i);
      for (int i = 0; i < 9; i++)
        mon_sample(id, base + 7);
      for (int i = 0; i < 16; i++)
        mon_sample(id, base + (i % 7));
    endtask

    task run_monitor();
      bit [31:0] rdata;
      int answered;
      bit [35:0] lines[$];

      // every register while idle (R3)
      cycles(200);
      apb_check(A_ID, 32'h4c4c_4301);
      apb_write(A_ID, 32'h1234_5678);
      apb_check(A_ID, 32'h4c4c_4301);
      apb_check(A_MON_WINDOW, 32'h1000, 32'hffff);
      apb_check(A_MON_LAMBDA, 32'd9, 32'h1f);
      apb_check(A_ERR_INJECT, 32'h0, 32'h1);
      apb_check(A_ERR_STATUS, 32'h0);
      apb_check(A_MON_DROPS, 32'h0, 32'hffff);
      apb_check(A_MON_INSERT_LO, 32'h0, 32'h00ff_ffff);
      apb_check(A_MON_INSERT_HI, 32'h0, 32'h00ff_ffff);
      apb_check(A_CORE_STATUS, 32'h1, 32'h3);
      apb_write(A_MON_LAMBDA, 32'd17, 1'b1);
      apb_write(A_MON_LAMBDA, 32'd8, 1'b1);
      apb_write(A_MON_LAMBDA, 32'd31, 1'b1);
      apb_check(A_MON_LAMBDA, 32'd9, 32'h1f);
      apb_write(A_MON_LAMBDA, 32'd16);
      apb_check(A_MON_LAMBDA, 32'd16, 32'h1f);
      apb_write(A_MON_LAMBDA, 32'd9);
      apb_check(A_MON_LAMBDA, 32'd9, 32'h1f);
      apb_write(A_MON_DROPS, 32'hffff);
      apb_write(A_CORE_STATUS, 32'h0);
      apb_write(A_MON_INSERT_LO, 32'hffff_ffff);
      apb_check(A_MON_DROPS, 32'h0, 32'hffff);
      apb_check(A_CORE_STATUS, 32'h1, 32'h3);
      apb_check(A_MON_INSERT_LO, 32'h0, 32'h00ff_ffff);
      apb_read(12'h024, rdata, 1'b1);
      apb_read(12'h002, rdata, 1'b1);
      apb_read(12'hffc, rdata, 1'b1);
      apb_write(12'h100, 32'h1, 1'b1);
      apb_write(12'h006, 32'h1, 1'b1);
      apb_check(A_MON_WINDOW, 32'h1000, 32'hffff);
      apb_write(A_ERR_STATUS, 32'h8000_0000);
      apb_check(A_ERR_STATUS, 32'h0);
      cycles(200);
      set_window(16);

      // the same traffic under two lambdas: requester 3 moves up twice, requester 4 up then down
      mon_two_windows(4'd3);
      set_lambda(16);
      mon_two_windows(4'd4);
      set_lambda(9);
      if (model.ins_pos[3] != 3'd2 || model.ins_pos[4] != 3'd0)
        fail("monitor scenario lost its purpose");

      // streaming requester climbs to 7 and stops there
      for (int i = 0; i < 9 * 16; i++)
        mon_sample(4'd5, 1000 + i, 16);
      if (model.ins_pos[5] != 3'd7)
        fail("monitor scenario lost its purpose");

      // tags that differ only above bit 7 are distinct samples, since the partial tag folds every tag bit
      for (int i = 0; i < 2 * 16; i++)
        mon_sample(4'd7, (i + 1) << 8, 16);
      if (model.ins_pos[7] < 3'd2)
        fail("monitor scenario lost its purpose");

      // insertion positions in effect
      warm(41, 1, 1, 1500);
      lines = warmed;
      fl(4'd3, ln(wide_tag(1600), 41), ST_E);
      fl(4'd5, ln(wide_tag(1601), 41), ST_E);
      for (int i = 0; i < 8; i++)
        fl(4'd0, ln(wide_tag(1602 + i), 41), ST_E);
      wait_quiet();

      // samples right behind a window end are dropped
      for (int i = 0; i < 15; i++)
        mon_sample(4'd6, 2000 + i, 24);
      rq(OP_READ, 4'd6, ln(2015, 24));
      for (int i = 0; i < 10; i++)
        rq(OP_READ, 4'd9, ln(2100 + i, 32));
      wait_quiet();
      cycles(150);
      apb_read(A_MON_DROPS, rdata);
      $display("samples dropped behind a window end: %0d", rdata[15:0]);
      if (rdata[15:0] < 1 || rdata[15:0] > 10)
        fail($sformatf("MON_DROPS %0d after ten samples behind a window end", rdata[15:0]));
      check_insert_positions();
      apb_check(A_MON_WINDOW, 32'd16, 32'hffff);
      apb_check(A_CORE_STATUS, 32'h1, 32'h3);

      // From a core reset, every requester ends a window of three misses and then a window of two misses
      // and a hit at stack position 2, which moves it back toward 0.
      core_reset(5, 1'b0);
      set_window(3);
      for (int r = 0; r < 16; r++)
        for (int i = 0; i < 6; i++) begin
          rq(OP_READ, 4'(r), ln(16 * r + (i == 5 ? 3 : i), 8 * (1 + r % 15)));
          wait_quiet();
          if (i % 3 == 2)
            cycles(50);
        end
      check_insert_positions();
      foreach (model.ins_pos[r])
        if (model.ins_pos[r] != 3'd0)
          fail("monitor scenario lost its purpose");
      apb_check(A_MON_DROPS, 32'h0, 32'hffff);

      // with MON_WINDOW 0 the sample count and counter 1 saturate and no window ends; a window of one then
      // ends at the next sample
      set_window(0);
      for (int i = 0; i < 65600; i++)
        rq(OP_READ, 4'd1, ln(40, 8));
      wait_quiet(80000);
      check_insert_positions();
      if (model.samples[1] != 65535 || model.counter[1][0] != 65535)
        fail("monitor scenario lost its purpose");
      set_window(1);
      answered = model.window_ends;
      mon_sample(4'd1, 40, 8);
      if (model.window_ends != answered + 1)
        fail("monitor scenario lost its purpose");
      set_window(16);
    endtask

    task run_reset_core();
      bit [35:0] lines[$];
      bit [31:0] rdata;

      // alone while idle
      cycles(50);
      core_reset(10);
      wait_quiet();

      // in mid-traffic, twice
      set_window(2);
      warm(70, 8, 1);
      lines = warmed;
      vict_mode = 1;
      vict_pct = 60;
      random_traffic(300, 70, 8, 1, 12);
      cycles(150);
      core_reset(7);
      cycles(100);
      core_reset(3);
      wait_quiet();
      vict_mode = 0;

      // a long reset: core registers answer with an error, APB registers keep their values
      arm_injection();
      fl(4'd1, ln(wide_tag(1), 71), ST_M);
      wait_quiet();
      rq(OP_READ, 4'd1, ln(wide_tag(1), 71));
      wait_quiet();
      check_err_status();
      fork
        core_reset(400, 1'b0);
        begin
          #100.0;
          apb_read(A_ERR_STATUS, rdata, 1'b1);
          apb_read(A_CORE_STATUS, rdata, 1'b1);
          apb_check(A_MON_WINDOW, 32'd2, 32'hffff);
        end
      join

      // The window length was sent again, so two samples end a window. A core register access would carry
      // the length as well, so none comes before the samples.
      cycles(300);
      rq(OP_READ, 4'd7, ln(77, 8));
      rq(OP_READ, 4'd7, ln(78, 8));
      wait_quiet();
      cycles(100);
      check_insert_positions();
      if (model.ins_pos[7] != 3'd1)
        fail("monitor scenario lost its purpose");
      check_err_status();
      apb_check(A_CORE_STATUS, 32'h1, 32'h3);

      // Resets of three cycles, which pclk does not see, just behind a pclk edge. An access that reaches the
      // core while it initializes, or while it is in reset, must end with pslverr: a read returns no register
      // of a core in reset, and a command is dropped. The access is set up after the reset in rounds 0 and 2,
      // and sent just ahead of it in round 1.
      for (int round = 0; round < 3; round++) begin
        arm_injection();
        fl(4'd1, ln(wide_tag(2 + round), 74), ST_M);
        wait_quiet();
        rq(OP_READ, 4'd1, ln(wide_tag(2 + round), 74));
        wait_quiet();
        check_err_status();
        fork
          begin
            repeat (round == 1 ? 2 : 1) @(posedge vif.pclk);
            core_reset(3, 1'b0);
          end
          if (round < 2)
            apb_read(A_ERR_STATUS, rdata, 1'b1);
          else
            apb_write(A_ERR_INJECT, 32'h1, 1'b1);
        join
        check_err_status();
      end
      apb_check(A_ERR_INJECT, 32'h0, 32'h1);
      set_window(0);

      // resets of 2 to 7 ns just after a dirty victim leaves, under a fill of its line offered before it
      stale_offer_over_reset(1, 0.05, 2.0, 6000);
      stale_offer_over_reset(2, 0.15, 3.3, 6100);
      stale_offer_over_reset(3, 0.30, 4.6, 6200);
      stale_offer_over_reset(1, 0.20, 5.9, 6300);
      stale_offer_over_reset(5, 0.10, 7.0, 6400);

      short_reset_cases();
    endtask

    // A fill of X is first offered at edge f while the dirty victim of X waits with vict_ready low. The victim
    // leaves at f + distance, and rst_n falls just after that edge while the home agent keeps the offer up. The
    // fill is accepted after the initialization and must be discarded, since its data predates the victim.
    task stale_offer_over_reset(int distance, real delay_ns, real width_ns, int tag_base);
      bit [35:0]  x;
      bit [511:0] old_data;
      bit [511:0] new_data;
      transfer_t  offer;
      transfer_t  victim;
      int         accepted;
      int         waited;
      int         first;
      int         pulsed;

      x = ln(wide_tag(tag_base), 90);
      warm(91, 3, 1, tag_base + 10);
      dirty_at_bottom(x, tag_base, old_data, new_data);

      // victims of X and of a clean line fill the victim buffer, and two fills wait for an entry
      vict_mode = 2;
      accepted = n_fill;
      fl(4'd0, ln(wide_tag(tag_base + 8), 90), ST_E);
      fl(4'd0, ln(wide_tag(tag_base + 40), 91), ST_E);
      fl(4'd0, ln(wide_tag(tag_base + 41), 92), ST_E);
      fl(4'd0, ln(wide_tag(tag_base + 42), 93), ST_E);
      fl(4'd0, x, ST_E);
      fill_q[$].data = old_data;

      // first offer of X, then the victim and the reset
      waited = 0;
      while (!(vif.fill_valid && vif.fill_addr == x) && waited < 200) begin
        @(posedge vif.clk);
        #(vif.period_ns * 0.05);
        waited++;
      end
      first = cyc;
      repeat (distance - 1) begin
        @(posedge vif.clk);
        #(vif.period_ns * 0.05);
      end
      vict_mode = 0;
      reset_pulse(delay_ns, width_ns);
      pulsed = cyc;
      if (n_fill - accepted != 4 || !vif.fill_valid || vif.fill_addr != x)
        fail($sformatf("stale fill scenario lost its purpose: %0d fills accepted with the victim buffer full",
                       n_fill - accepted));
      while (core_init)
        @(posedge vif.clk);
      wait_quiet();

      offer = last_transfer(fill_events, x);
      victim = last_transfer(vict_events, x);
      if (offer.offered != first || victim.at != first + distance || victim.at != pulsed || offer.at != first_ready_cyc)
        fail($sformatf("stale fill scenario lost its purpose: fill of X offered %0d and accepted %0d, victim at %0d, ready %0d",
                       offer.offered, offer.at, victim.at, first_ready_cyc));
      if (model.find(x) >= 0)
        fail("model installs a fill of X offered before its dirty victim left and accepted after a core reset");
      rq(OP_READ, 4'd3, x);
      wait_quiet();
    endtask

    // Resets shorter than a cycle between the edge that accepts an operation and the next, and a few cycles
    // after a FILL, while its data write is in flight. The design's assertions compare macro use with the
    // operations at the quiet point after the initialization.
    task short_reset_cases();
      bit [35:0] x;
      bit [35:0] y;

      x = ln(wide_tag(6600), 97);
      y = ln(wide_tag(6601), 97);
      for (int op = 0; op < 4; op++) begin
        fl(4'd0, x, 2'(op) == OP_INVALIDATE ? ST_M : ST_E);
        wait_quiet();
        cycles(30);
        short_reset(1'b0, 2'(op), x, 0, 0.05 + 0.06 * op, 0.6 - 0.15 * op);
      end
      short_reset(1'b1, OP_READ, y, 0, 0.25, 0.6);

      // the recency write of the FILL follows the pulse at e + 2, its data write the pulse at e + 4
      short_reset(1'b1, OP_READ, y, 2, 0.2, 0.3);
      short_reset(1'b1, OP_READ, y, 4, 0.1, 0.5);
      short_reset(1'b1, OP_READ, y, 4, 0.24, 0.12);
    endtask

    // An operation on an idle bank is accepted at edge e, and the pulse falls delay_ns after edge e + after.
    task short_reset(bit is_fill, bit [1:0] opcode, bit [35:0] line, int after, real delay_ns, real width_ns);
      transfer_t taken;
      int        pulsed;

      @(posedge vif.clk);
      #(vif.period_ns * 0.05);
      if (is_fill)
        fl(4'd3, line, ST_E);
      else
        rq(opcode, 4'd3, line);
      repeat (after) begin
        @(posedge vif.clk);
        #(vif.period_ns * 0.05);
      end
      reset_pulse(delay_ns, width_ns);
      pulsed = cyc;
      if (is_fill)
        taken = last_transfer(fill_events, line);
      else
        taken = last_transfer(req_events, line);
      while (core_init)
        @(posedge vif.clk);
      if (taken.at != pulsed - after || first_ready_cyc - pulsed < 128)
        fail($sformatf("short reset scenario lost its purpose: accepted %0d, pulse after %0d, ready %0d",
                       taken.at, pulsed, first_ready_cyc));

      // the checker's quiet point needs 16 idle cycles after the initialization
      cycles(100);
      rq(OP_LOOKUP, 4'd4, line);
      wait_quiet();
    endtask

    task run_reset_apb();
      bit [35:0] lines[$];
      bit [31:0] rdata;

      set_window(3);
      set_lambda(14);
      mon_sample(4'd5, 55, 8);
      mon_sample(4'd5, 56, 8);

      // traffic to unsampled sets while the APB side is reset
      warm(73, 6, 1);
      lines = warmed;
      vict_mode = 1;
      vict_pct = 70;
      rsp_mode = 1;
      rsp_pct = 80;
      random_traffic(500, 73, 6, 1, 10);
      fork
        begin
          cycles(200);
          @(posedge vif.pclk);
          #3.7;
          vif.presetn = 1'b0;
          repeat (5) begin
            @(negedge vif.pclk);
            if (vif.pready || vif.pslverr || vif.prdata != 0)
              fail("APB outputs active while presetn is low");
          end
          #2.9;
          vif.presetn = 1'b1;
          apb_check(A_ID, 32'h4c4c_4301);
          apb_check(A_MON_WINDOW, 32'h1000, 32'hffff);
          apb_check(A_MON_LAMBDA, 32'd9, 32'h1f);
        end
      join
      wait_quiet();
      model.window = 32'h1000;
      model.lambda = 9;
      rsp_mode = 0;
      vict_mode = 0;
      cycles(100);

      // A third sample ends no window, since the default length was sent. A core register access carries the
      // length too, so none comes before the sample.
      rq(OP_READ, 4'd5, ln(57, 8));
      wait_quiet();
      cycles(100);
      check_insert_positions();
      apb_check(A_CORE_STATUS, 32'h1, 32'h3);
      random_traffic(200, 73, 6, 1, 10);
      wait_quiet();

      // An ERR_STATUS clear that the core has taken, with presetn falling before pready. An error seen after
      // the clear must stay recorded, so the core takes the clear once. The second round starts one message
      // later than the first, so the request toggle is sent at either level.
      arm_injection();
      fl(4'd1, ln(wide_tag(3), 75), ST_M);
      wait_quiet();
      rq(OP_READ, 4'd1, ln(wide_tag(3), 75));
      wait_quiet();
      check_err_status();
      for (int round = 0; round < 2; round++) begin
        apb_reset_in_handshake(ln(wide_tag(3), 75));
        wait_quiet();
        cycles(50);
        check_err_status();
      end
      apb_check(A_MON_WINDOW, 32'h1000, 32'hffff);
    endtask

    // The clear is set up at one pclk edge and sent at the next. The core takes it about 6 ns later, a read
    // of a set with a failed entry follows, and presetn falls 13 ns after the send, before the acknowledge is
    // back through the synchronizer.
    task apb_reset_in_handshake(bit [35:0] failed_line);
      int accepted;
      @(posedge vif.pclk);
      #1.0;
      vif.psel = 1'b1;
      vif.penable = 1'b0;
      vif.pwrite = 1'b1;
      vif.paddr = A_ERR_STATUS;
      vif.pwdata = 32'h8000_0000;
      @(posedge vif.pclk);
      #1.0;
      vif.penable = 1'b1;
      #7.0;
      model.clear_err_status();
      accepted = n_req;
      rq(OP_READ, 4'd2, failed_line);
      @(posedge vif.pclk);
      #3.0;
      vif.presetn = 1'b0;
      vif.psel = 1'b0;
      vif.penable = 1'b0;
      vif.pwrite = 1'b0;
      if (n_req == accepted)
        fail("stimulus: the read after the clear was not accepted before presetn fell");
      repeat (3) @(posedge vif.pclk);
      #2.9;
      vif.presetn = 1'b1;
    endtask

    task run_reset_tap();
      bit [35:0] lines[$];
      bit [15:0] status;
      int start_cycles;

      // vif.trst_n and vif.tck low from time zero; traffic runs with the TAP held in reset
      warm(80, 4, 2);
      lines = warmed;
      random_traffic(200, 80, 4, 2, 10);
      wait_quiet();
      apb_check(A_CORE_STATUS, 32'h1, 32'h3);
      vif.tms = 1'b0;
      #3.3;
      vif.trst_n = 1'b1;
      #4.1;
      vif.tck_run = 1'b1;
      tap_read_idcode();
      tap_walk_states();

      // vif.trst_n alone in mid-traffic
      tap_ir(IR_BYPASS);
      random_traffic(300, 80, 4, 2, 10);
      cycles(100);
      #1.3;
      vif.trst_n = 1'b0;
      #27.1;
      vif.trst_n = 1'b1;
      wait_quiet();
      tap_read_idcode();

      // vif.trst_n in the middle of a BIST run, then initialization
      bist_start(start_cycles);
      $display("BIST mode %0d cycles after the update", start_cycles);
      model.reset();
      cycles(3000);
      bist_status(status);
      if (status[0])
        fail("BIST done too early");
      #2.3;
      vif.trst_n = 1'b0;
      bist_hold = 1'b0;
      #13.0;
      vif.trst_n = 1'b1;
      wait_ready(2000);
      tap_read_idcode();

      // nine fills to one set without vif.rst_n (R5)
      for (int i = 0; i < 9; i++)
        fl(4'd0, ln(wide_tag(4000 + i), 90), ST_E);
      wait_quiet();
      for (int i = 0; i < 9; i++)
        rq(OP_READ, 4'd0, ln(wide_tag(4000 + i), 90));
      wait_quiet();
      random_traffic(200, 80, 4, 2, 10);
      wait_quiet();
    endtask

    task run_bist();
      bit [35:0] lines[$];
      bit [31:0] value;
      bit [15:0] status;
      int start_cycles;
      int polls;
      int begin_cyc;
      macro_counts_t earlier;
      macro_counts_t later;

      tap_reset_by_tms();
      tap_read_idcode();

      // the core reset at start-up clears done, fail and every macro fail bit
      bist_status(status);
      if (status != 16'h0000)
        fail($sformatf("MBIST_STATUS %h after reset, before any run", status));
      tap_check_bypass(IR_BYPASS);
      tap_check_bypass(4'b0101);
      tap_ir(IR_IDCODE);
      tap_dr(32, 32'h0, value);
      if (value != 32'h1000_1001)
        fail($sformatf("IDCODE %h after a selection by instruction", value));
      tap_ir_paused(IR_BYPASS);
      tap_capture_only();
      tap_check_bypass(IR_BYPASS);
      tap_ir_paused(IR_IDCODE);
      tap_idcode_paused();
      warm(96, 4, 1);
      lines = warmed;
      for (int i = 0; i < 8; i++)
        rq(OP_WRITE, 4'(i), lines[i]);
      wait_quiet();

      // start while idle (R3)
      cycles(300);
      begin_cyc = cyc;
      earlier = macro_counts();
      bist_start(start_cycles);
      $display("FIGURE bist_start_cycles %0d", start_cycles);
      if (start_cycles > BIST_START_CYCLES)
        fail($sformatf("BIST mode %0d cycles after the update, more than %0d", start_cycles, BIST_START_CYCLES));
      apb_check(A_CORE_STATUS, 32'h2, 32'h2);
      bist_status(status);
      if (status[0])
        fail("BIST done set right after run rose");
      polls = 0;
      do begin
        cycles(1000);
        bist_status(status);
        polls++;
      end while (!status[0] && polls < 40);
      $display("FIGURE bist_cycles %0d", cyc - begin_cyc);
      if (!status[0])
        fail("BIST never finished");
      if (status != 16'h0001)
        fail($sformatf("MBIST_STATUS %h after a run on good memories", status));

      // March C- reads and writes every row five times each
      later = macro_counts();
      for (int k = 0; k < MACROS; k++) begin
        expected_reads[k] = 5 * macro_rows(k);
        expected_writes[k] = 5 * macro_rows(k);
      end
      check_accesses("BIST run", earlier, later);

      bist_stop();
      apb_check(A_CORE_STATUS, 32'h1, 32'h3);
      bist_status(status);
      if (status != 16'h0001)
        fail($sformatf("MBIST_STATUS %h after run was written 0", status));
      core_reset(4, 1'b0);
      bist_status(status);
      if (status != 16'h0000)
        fail($sformatf("MBIST_STATUS %h after a core reset", status));

      // a stuck cell in tag macro 0 fails that macro alone, and a core reset clears its fail bit
      if (macro_seen != '0) begin
        stuck_row = 37;
        stuck_bit = 45;
        stuck_value = 1'b1;
        stuck_macro = 0;
        // the netlist BIST report (scripts/bist_netlist/bist_report.py) tells this run from the runs on good memories
        $display("BIST PLANTED START: stuck cell in tag macro 0");
        bist_start(start_cycles);
        polls = 0;
        do begin
          cycles(1000);
          bist_status(status);
          polls++;
        end while (!status[0] && polls < 40);
        if (status != 16'h0007)
          fail($sformatf("MBIST_STATUS %h after a run with a stuck cell in tag macro 0", status));
        stuck_macro = -1;
        $display("BIST PLANTED END");
        bist_stop();

        // a run after the failed one clears fail and the macro bits after done, and ends with them clear
        bist_start(start_cycles);
        polls = 0;
        do begin
          cycles(1000);
          bist_status(status);
          polls++;
        end while (!status[0] && polls < 40);
        if (status != 16'h0001)
          fail($sformatf("MBIST_STATUS %h after a run on good memories that follows a failed run", status));
        bist_stop();
        core_reset(4, 1'b0);
        bist_status(status);
        if (status != 16'h0000)
          fail($sformatf("MBIST_STATUS %h after a core reset that follows a failed run", status));
      end

      // nine fills to one set without vif.rst_n (R5)
      for (int i = 0; i < 9; i++)
        fl(4'd0, ln(wide_tag(4100 + i), 97), ST_E);
      wait_quiet();
      for (int i = 0; i < 9; i++)
        rq(OP_READ, 4'd0, ln(wide_tag(4100 + i), 97));
      wait_quiet();

      // responses and victims queued before BIST leave during it
      warm(98, 2, 1, 50);
      lines = warmed;
      for (int i = 0; i < 16; i++)
        rq(OP_WRITE, 4'd1, lines[i]);
      wait_quiet();
      // the run waits for a fill held by a full victim buffer
      rsp_mode = 2;
      vict_mode = 2;
      fl(4'd0, ln(wide_tag(4200), 98), ST_E);
      fl(4'd0, ln(wide_tag(4201), 99), ST_E);
      for (int i = 0; i < 8; i++)
        rq(OP_READ, 4'd2, ln(wide_tag(4101 + i), 97));
      fl(4'd0, ln(wide_tag(4202), 98), ST_E, 20);
      cycles(60);
      bist_start(start_cycles);
      cycles(50);
      rsp_mode = 0;
      cycles(100);
      vict_mode = 0;
      wait_quiet();
      polls = 0;
      do begin
        cycles(1000);
        bist_status(status);
        polls++;
      end while (!status[0] && polls < 40);
      if (status != 16'h0001)
        fail($sformatf("MBIST_STATUS %h after a run that waited for the pipeline", status));
      bist_stop();

      // the set read back after the abort of a run
      for (int i = 0; i < 9; i++)
        fl(4'd0, ln(wide_tag(4300 + i), 98), ST_M);
      wait_quiet();
      for (int i = 0; i < 9; i++)
        rq(OP_READ, 4'd0, ln(wide_tag(4300 + i), 98));
      wait_quiet();

      bist_cancel_with_responses();
      bist_cancel_with_victims();
    endtask

    // run goes 1 and 50 cycles later 0 through the TAP, so BIST mode ends before the March test starts
    task bist_cancel();
      bit [31:0] unused;
      tap_ir(IR_MBIST_CTRL);
      tap_dr(1, 32'h1, unused);
      cycles(BIST_START_CYCLES);
      bist_hold = 1'b1;
      cycles(50 - BIST_START_CYCLES);
      tap_dr(1, 32'h0, unused);
      bist_hold = 1'b0;
      model.reset();
    endtask

    // Ten READs are accepted with rsp_ready low, eight fill the response queue and two wait in the request buffer.
    // After the cancelled run the two issue into the initialized tags and miss.
    task bist_cancel_with_responses();
      bit [35:0] lines[$];
      int accepted;

      warm(113, 2, 1, 4800);
      lines = warmed;
      rsp_mode = 2;
      accepted = n_req;
      for (int i = 0; i < 12; i++)
        rq(OP_READ, 4'(i), lines[i]);
      cycles(40);
      if (n_req - accepted != 10 || exp_rsp.size() != 10)
        fail($sformatf("BIST cancel scenario lost its purpose: %0d READs accepted", n_req - accepted));
      bist_cancel();
      for (int i = 8; i < exp_rsp.size(); i++)
        exp_rsp[i].r = model.request(exp_rsp[i].opcode, exp_rsp[i].r.id, exp_rsp[i].addr, exp_rsp[i].wdata);
      cycles(20);
      rsp_mode = 0;
      wait_quiet();
      if (n_req - accepted != 12)
        fail("READs not accepted after a cancelled BIST run");

      // a quiet point, where the design's assertions compare macro reads with the operations
      cycles(40);
    endtask

    // Two fills fill the victim buffer with vict_ready low, a third waits for an entry and two READs wait behind
    // it. After the cancelled run the fill installs into the initialized set with no victim, and the READs miss.
    task bist_cancel_with_victims();
      bit [35:0]  lines[$];
      bit [35:0]  waiting;
      fill_item_t item;
      int         accepted;
      int         filled;

      warm(113, 3, 1, 4900);
      lines = warmed;
      vict_mode = 2;
      accepted = n_req;
      filled = n_fill;
      waiting = ln(wide_tag(5102), 113);
      fl(4'd0, ln(wide_tag(5100), 113), ST_E);
      fl(4'd0, ln(wide_tag(5101), 114), ST_E);
      fl(4'd0, waiting, ST_E);
      for (int i = 0; i < 4; i++)
        rq(OP_READ, 4'(i), lines[3 * i + 2], i == 0 ? 10 : 0);
      cycles(40);
      if (n_fill - filled != 3 || n_req - accepted != 2 || exp_vict.size() != 3 || exp_rsp.size() != 2)
        fail($sformatf("BIST cancel scenario lost its purpose: %0d fills and %0d READs accepted",
                       n_fill - filled, n_req - accepted));
      bist_cancel();
      void'(exp_vict.pop_back());
      item = fills_taken[$];
      model.fill(item.id, item.line, item.state, item.data, item.offered);
      take_victims();
      foreach (exp_rsp[i])
        exp_rsp[i].r = model.request(exp_rsp[i].opcode, exp_rsp[i].r.id, exp_rsp[i].addr, exp_rsp[i].wdata);
      cycles(20);
      vict_mode = 0;
      wait_quiet();
      cycles(40);
      rq(OP_READ, 4'd5, waiting);
      wait_quiet();
      cycles(40);
    endtask

    task run_random();
      bit [35:0] lines[$];
      bit [35:0] line;
      int way;
      warm(100, 8, 3);
      lines = warmed;
      rsp_mode = 1;
      rsp_pct = 75;
      vict_mode = 1;
      vict_pct = 60;
      for (int round = 0; round < 4; round++) begin
        random_traffic(500, 100, 8, 3, 14);
        wait_quiet();
        // one armed tag write alone, so the arm goes to a known operation
        arm_injection();
        line = ln(wide_tag(5000 + rnd() % 14), 100 + 3 * (rnd() % 8));
        way = model.find(line);
        // a fill of an M line is discarded, and whether it spends the arm is left open
        if (rnd() % 2 && !(way >= 0 && model.state[line[6:0]][way] == ST_M))
          fl(4'(rnd()), line, 2'(1 + rnd() % 3));
        else
          rq(OP_WRITE, 4'(rnd()), line);
        wait_quiet();
        if (model.inject_armed) begin
          // a write to an M line or a miss leaves the arm for the next tag write
          fl(4'd0, ln(wide_tag(6000 + round), 101), ST_S);
          wait_quiet();
        end
      end
      rsp_mode = 0;
      vict_mode = 0;
      check_err_status(1'b0);
    endtask

  endclass

endpackage
