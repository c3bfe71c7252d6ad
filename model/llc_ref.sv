package llc_ref_pkg;

  localparam int SETS = 128;
  localparam int WAYS = 8;

  localparam bit [1:0] OP_READ = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_INVALIDATE = 2'd2;
  localparam bit [1:0] OP_LOOKUP = 2'd3;

  localparam bit [1:0] ST_I = 2'd0;
  localparam bit [1:0] ST_S = 2'd1;
  localparam bit [1:0] ST_E = 2'd2;
  localparam bit [1:0] ST_M = 2'd3;

  typedef struct {
    bit [3:0]   id;
    bit [1:0]   opcode;
    bit         hit;
    bit [1:0]   state;
    bit         error;
    bit [511:0] data;
  } rsp_t;

  typedef struct {
    bit [35:0]  addr;
    bit         dirty;
    bit         error;
    bit [511:0] data;
  } vict_t;

  function automatic bit [11:0] partial_tag(bit [6:0] set, bit [28:0] tag);
    bit [7:0] fold;
    fold = tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ {3'b000, tag[28:24]};
    return {set[6:3], fold};
  endfunction

  class llc_ref;

    int t_depth;

    // cache arrays
    bit [28:0]  tag[SETS][WAYS];
    bit [1:0]   state[SETS][WAYS];
    bit         bad[SETS][WAYS];
    bit [2:0]   pos[SETS][WAYS];
    bit [511:0] data[SETS][WAYS];

    // error status and injection
    bit         err_flag;
    bit [2:0]   err_way;
    bit [6:0]   err_set;
    bit [15:0]  err_count;
    bit         inject_armed;

    // access-pattern monitor
    bit [11:0]   trace[16][$];
    int unsigned counter[16][];
    int unsigned samples[16];
    longint      cwa_prev[16];
    longint      n_prev[16];
    bit [2:0]    ins_pos[16];
    int unsigned window;
    int unsigned lambda;
    int          window_ends;
    int          last_window_id;

    // victims made by the operations applied so far, oldest first
    vict_t victims[$];

    // dirty victims by line: how many the bank still holds, and the edge at which the home agent took the last one
    int dirty_held[bit [35:0]];
    int dirty_taken[bit [35:0]];

    function new(int t = 8);
      t_depth = t;
      for (int r = 0; r < 16; r++)
        counter[r] = new[t_depth + 1];
      window = 16'h1000;
      lambda = t_depth + 1;
      reset();
    endfunction

    // core reset and the initialization after BIST
    function void reset();
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++) begin
          tag[s][w] = '0;
          state[s][w] = ST_I;
          bad[s][w] = 1'b0;
          pos[s][w] = 3'(w);
          data[s][w] = '0;
        end
      err_flag = 1'b0;
      err_way = '0;
      err_set = '0;
      err_count = '0;
      inject_armed = 1'b0;
      for (int r = 0; r < 16; r++) begin
        trace[r].delete();
        for (int k = 0; k <= t_depth; k++)
          counter[r][k] = 0;
        samples[r] = 0;
        cwa_prev[r] = 0;
        n_prev[r] = 0;
        ins_pos[r] = '0;
      end
      window_ends = 0;
      last_window_id = -1;
      victims.delete();
      // dirty_taken is kept, since a fill offered before a core reset or a BIST run and accepted after it is still
      // discarded by a dirty victim taken from the edge before its offer on.
      dirty_held.delete();
    endfunction

    function void arm_inject();
      inject_armed = 1'b1;
    endfunction

    function void clear_err_status();
      err_flag = 1'b0;
      err_way = '0;
      err_set = '0;
      err_count = '0;
    endfunction

    function bit [31:0] err_status_word();
      return {err_flag, 4'b0000, err_way, 1'b0, err_set, err_count};
    endfunction

    function bit [31:0] insert_word(int half);
      bit [31:0] word;
      word = '0;
      for (int r = 0; r < 8; r++)
        word[3*r +: 3] = ins_pos[8*half + r];
      return word;
    endfunction

    function bit holds(int s, int w);
      return !bad[s][w] && state[s][w] != ST_I;
    endfunction

    // tag lookup of one set, with the error status side effect
    function void lookup(int s, bit [28:0] t, output int hit_way, output bit error);
      int low_bad;
      hit_way = -1;
      low_bad = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (bad[s][w])
          low_bad = w;
        else if (state[s][w] != ST_I && tag[s][w] == t)
          hit_way = w;
      end
      error = (low_bad >= 0);
      if (error) begin
        err_flag = 1'b1;
        err_set = 7'(s);
        err_way = 3'(low_bad);
        if (err_count != 16'hffff)
          err_count++;
      end
    endfunction

    function void move(int s, int w, int q);
      int p;
      p = pos[s][w];
      for (int v = 0; v < WAYS; v++) begin
        if (v == w)
          continue;
        if (p < q && pos[s][v] > p && pos[s][v] <= q)
          pos[s][v]--;
        else if (p > q && pos[s][v] >= q && pos[s][v] < p)
          pos[s][v]++;
      end
      pos[s][w] = 3'(q);
    endfunction

    // one tag entry write, which consumes an armed injection
    function void write_entry(int s, int w, bit [28:0] t, bit [1:0] st);
      tag[s][w] = t;
      state[s][w] = st;
      bad[s][w] = inject_armed;
      inject_armed = 1'b0;
    endfunction

    function void push_victim(int s, int w);
      vict_t v;
      v.addr = {tag[s][w], 7'(s)};
      v.dirty = (state[s][w] == ST_M);
      v.error = bad[s][w];
      v.data = (v.dirty || v.error) ? data[s][w] : '0;
      victims.push_back(v);
      if (v.dirty)
        dirty_held[v.addr] = dirty_held.exists(v.addr) ? dirty_held[v.addr] + 1 : 1;
    endfunction

    // the victim channel took a dirty victim of the line at edge taken
    function void victim_taken(bit [35:0] line, int taken);
      if (dirty_held.exists(line) && dirty_held[line] > 0)
        dirty_held[line]--;
      dirty_taken[line] = taken;
    endfunction

    // A fill first offered at edge offered is discarded while the bank holds a dirty copy of its line, which
    // includes a dirty victim that the victim channel took at the edge before the offer or later.
    function bit dirty_copy(bit [35:0] line, int offered);
      if (dirty_held.exists(line) && dirty_held[line] > 0)
        return 1'b1;
      return dirty_taken.exists(line) && dirty_taken[line] >= offered - 1;
    endfunction

    function rsp_t request(bit [1:0] opcode, bit [3:0] id, bit [41:0] addr, bit [511:0] wdata);
      rsp_t r;
      int s;
      bit [28:0] t;
      int w;
      bit error;
      s = addr[12:6];
      t = addr[41:13];
      lookup(s, t, w, error);
      r.id = id;
      r.opcode = opcode;
      r.hit = (w >= 0);
      r.state = r.hit ? state[s][w] : ST_I;
      r.error = error;
      r.data = '0;
      if (r.hit) begin
        case (opcode)
          OP_READ: begin
            r.data = data[s][w];
            move(s, w, 0);
          end
          OP_WRITE: begin
            data[s][w] = wdata;
            if (state[s][w] != ST_M)
              write_entry(s, w, t, ST_M);
            move(s, w, 0);
          end
          OP_INVALIDATE: begin
            if (state[s][w] == ST_M)
              push_victim(s, w);
            write_entry(s, w, t, ST_I);
            move(s, w, WAYS - 1);
          end
          default: ;
        endcase
      end
      if ((opcode == OP_READ || opcode == OP_WRITE) && s[2:0] == 3'b000)
        sample(id, partial_tag(7'(s), t));
      return r;
    endfunction

    function int choose_victim(int s);
      for (int w = 0; w < WAYS; w++)
        if (bad[s][w])
          return w;
      for (int w = 0; w < WAYS; w++)
        if (state[s][w] == ST_I)
          return w;
      for (int w = 0; w < WAYS; w++)
        if (pos[s][w] == WAYS - 1)
          return w;
      return -1;
    endfunction

    function void fill(bit [3:0] id, bit [35:0] line, bit [1:0] st, bit [511:0] d, int offered);
      int s;
      bit [28:0] t;
      int w;
      bit error;
      s = line[6:0];
      t = line[35:7];
      lookup(s, t, w, error);
      if (w >= 0 && state[s][w] == ST_M)
        return;
      if (dirty_copy(line, offered))
        return;
      if (w >= 0) begin
        data[s][w] = d;
        write_entry(s, w, t, st);
        return;
      end
      w = choose_victim(s);
      if (bad[s][w] || state[s][w] != ST_I)
        push_victim(s, w);
      data[s][w] = d;
      write_entry(s, w, t, st);
      move(s, w, ins_pos[id]);
    endfunction

    // access-pattern monitor
    function void sample(bit [3:0] id, bit [11:0] ptag);
      int found;
      found = -1;
      foreach (trace[id][i])
        if (found < 0 && trace[id][i] == ptag)
          found = i;
      if (found >= 0) begin
        bump(id, found);
        trace[id].delete(found);
      end else begin
        bump(id, t_depth);
        if (trace[id].size() == t_depth)
          void'(trace[id].pop_back());
      end
      trace[id].push_front(ptag);
      if (samples[id] != 65535)
        samples[id]++;
      if (window != 0 && samples[id] >= window)
        window_end(id);
    endfunction

    function void bump(int id, int k);
      if (counter[id][k] != 65535)
        counter[id][k]++;
    endfunction

    function void window_end(int id);
      longint cwa;
      longint n;
      cwa = 0;
      n = 0;
      for (int k = 0; k < t_depth; k++) begin
        cwa += longint'(k + 1) * counter[id][k];
        n += counter[id][k];
      end
      cwa += longint'(lambda) * counter[id][t_depth];
      n += counter[id][t_depth];
      if (cwa * n_prev[id] >= cwa_prev[id] * n) begin
        if (ins_pos[id] != 3'd7)
          ins_pos[id]++;
      end else begin
        if (ins_pos[id] != 3'd0)
          ins_pos[id]--;
      end
      cwa_prev[id] = cwa;
      n_prev[id] = n;
      for (int k = 0; k <= t_depth; k++)
        counter[id][k] = counter[id][k] / 4;
      samples[id] = 0;
      window_ends++;
      last_window_id = id;
    endfunction

    // way that holds a line, or -1
    function int find(bit [35:0] line);
      int s;
      s = line[6:0];
      for (int w = 0; w < WAYS; w++)
        if (holds(s, w) && tag[s][w] == line[35:7])
          return w;
      return -1;
    endfunction

  endclass

endpackage
