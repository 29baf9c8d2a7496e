// ----------------------------------------------------------------------------
// fse_tb_pkg.sv : bench scoreboard, hash and random source
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

package fse_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------
  localparam int KEY_BITS     = 104;
  localparam int SUBTABLES    = 4;
  localparam int BUCKETS      = 256;
  localparam int WAYS         = 8;
  localparam int BANKS        = 4;
  localparam int INDEX_BITS   = 14;
  localparam int COUNTERS     = 1 << INDEX_BITS;
  localparam int COUNTER_MAX  = 15;
  localparam int HASH_BITS    = 88;
  localparam int BUCKET_BASE  = 56;
  localparam int LATENCY      = 11;
  localparam int CLEAR_CYCLES = 264;

  localparam bit [1:0] OP_INSERT   = 2'd0;
  localparam bit [1:0] OP_TEARDOWN = 2'd1;
  localparam bit [1:0] OP_MODIFY   = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  localparam bit [2:0] ST_OK       = 3'd0;
  localparam bit [2:0] ST_EXISTS   = 3'd1;
  localparam bit [2:0] ST_FULL     = 3'd2;
  localparam bit [2:0] ST_ABSENT   = 3'd3;
  localparam bit [2:0] ST_REJECTED = 3'd4;

  typedef bit [KEY_BITS-1:0] key_t;

  // One key as one table state shows it to a lookup
  typedef struct {
    bit       present;
    bit [2:0] state;
    bit [19:0] flow;
    int       subtable;
    bit       nonzero;
  } view_t;

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------
  // xorshift64*: the bench draws every stimulus from here, so that a run
  // depends on +seed alone and not on the simulator's own generator.
  class fse_tb_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h6A09E667F3BCC909 ^ (64'(seed) * 64'h9E3779B97F4A7C15);
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    // Uniform in 0 to limit-1
    function int below(int limit);
      bit [63:0] value;
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function key_t key();
      bit [127:0] word;
      word = {next(), next()};
      return word[KEY_BITS-1:0];
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  class fse_tb_scoreboard;
    key_t      masks      [HASH_BITS];
    bit [3:0]  counters   [BANKS][COUNTERS];
    bit        way_valid  [SUBTABLES][BUCKETS][WAYS];
    key_t      way_key    [SUBTABLES][BUCKETS][WAYS];
    bit [2:0]  way_state  [SUBTABLES][BUCKETS][WAYS];
    bit [19:0] way_flow   [SUBTABLES][BUCKETS][WAYS];
    int        flows;

    function new();
      bit [127:0] word;
      for (int row = 0; row < HASH_BITS; row++) begin
        word = {mix(64'(2 * row + 1)), mix(64'(2 * row))};
        masks[row] = word[KEY_BITS-1:0];
      end
      clear();
    endfunction

    // splitmix64 finalizer
    function bit [63:0] mix(bit [63:0] seed);
      bit [63:0] z;
      z = seed + 64'h9E3779B97F4A7C15;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      return z ^ (z >> 31);
    endfunction

    function bit [HASH_BITS-1:0] hash(key_t key);
      bit [HASH_BITS-1:0] bits;
      for (int row = 0; row < HASH_BITS; row++)
        bits[row] = ^(key & masks[row]);
      return bits;
    endfunction

    function int filter_index(bit [HASH_BITS-1:0] bits, int bank);
      return int'(bits[INDEX_BITS*bank +: INDEX_BITS]);
    endfunction

    function int bucket(bit [HASH_BITS-1:0] bits, int subtable);
      return int'(bits[BUCKET_BASE + 8*subtable +: 8]);
    endfunction

    function void clear();
      foreach (counters[bank, index])
        counters[bank][index] = 0;
      foreach (way_valid[s, b, w]) begin
        way_valid[s][b][w] = 0;
        way_key[s][b][w]   = 0;
        way_state[s][b][w] = 0;
        way_flow[s][b][w]  = 0;
      end
      flows = 0;
    endfunction

    // Subtable and way of a key, or 0 when absent
    function bit find(key_t key, output int subtable, output int way);
      bit [HASH_BITS-1:0] bits;
      int b;
      bits = hash(key);
      subtable = -1;
      way = -1;
      for (int s = 0; s < SUBTABLES; s++) begin
        b = bucket(bits, s);
        for (int w = 0; w < WAYS; w++)
          if (way_valid[s][b][w] && way_key[s][b][w] == key) begin
            subtable = s;
            way = w;
            return 1;
          end
      end
      return 0;
    endfunction

    function int free_ways(int subtable, int b);
      int free;
      free = 0;
      for (int w = 0; w < WAYS; w++)
        if (!way_valid[subtable][b][w])
          free++;
      return free;
    endfunction

    function void step_counters(bit [HASH_BITS-1:0] bits, bit raise);
      int index;
      for (int bank = 0; bank < BANKS; bank++) begin
        index = filter_index(bits, bank);
        if (counters[bank][index] != COUNTER_MAX)
          counters[bank][index] = raise ? counters[bank][index] + 1 : counters[bank][index] - 1;
      end
    endfunction

    // Applies one update in acceptance order and gives its status
    function bit [2:0] apply(bit [1:0] op, key_t key, bit [2:0] state, bit [19:0] flow);
      bit [HASH_BITS-1:0] bits;
      int s;
      int w;
      int best;
      int best_free;
      int b;
      bit found;
      bits = hash(key);
      found = find(key, s, w);
      case (op)
        OP_INSERT: begin
          if (found)
            return ST_EXISTS;
          best = -1;
          best_free = 0;
          for (int t = 0; t < SUBTABLES; t++)
            if (free_ways(t, bucket(bits, t)) > best_free) begin
              best = t;
              best_free = free_ways(t, bucket(bits, t));
            end
          if (best < 0)
            return ST_FULL;
          b = bucket(bits, best);
          for (w = 0; w < WAYS; w++)
            if (!way_valid[best][b][w])
              break;
          way_valid[best][b][w] = 1;
          way_key[best][b][w]   = key;
          way_state[best][b][w] = state;
          way_flow[best][b][w]  = flow;
          step_counters(bits, 1);
          flows++;
          return ST_OK;
        end
        OP_TEARDOWN: begin
          if (!found)
            return ST_ABSENT;
          b = bucket(bits, s);
          way_valid[s][b][w] = 0;
          way_key[s][b][w]   = 0;
          way_state[s][b][w] = 0;
          way_flow[s][b][w]  = 0;
          step_counters(bits, 0);
          flows--;
          return ST_OK;
        end
        OP_MODIFY: begin
          if (!found)
            return ST_ABSENT;
          b = bucket(bits, s);
          way_state[s][b][w] = state;
          way_flow[s][b][w]  = flow;
          return ST_OK;
        end
        default:
          return ST_REJECTED;
      endcase
    endfunction

    function bit nonzero(key_t key);
      bit [HASH_BITS-1:0] bits;
      bits = hash(key);
      for (int bank = 0; bank < BANKS; bank++)
        if (counters[bank][filter_index(bits, bank)] == 0)
          return 0;
      return 1;
    endfunction

    function view_t view(key_t key);
      view_t v;
      int s;
      int w;
      int b;
      v.present  = find(key, s, w);
      v.subtable = s;
      v.nonzero  = nonzero(key);
      v.state    = 0;
      v.flow     = 0;
      if (v.present) begin
        b = bucket(hash(key), s);
        v.state = way_state[s][b][w];
        v.flow  = way_flow[s][b][w];
      end
      return v;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // One lookup under check
  // --------------------------------------------------------------------------
  // A lookup may see the table and filter before or after each update that
  // was in flight when it was presented. Every such state is recorded here
  // as a view, and the result must agree with at least one of them.
  class fse_tb_lookup;
    key_t      key;
    bit [15:0] tag;
    longint    presented;
    longint    last_seq;
    longint    insert_seq;
    longint    teardown_seq;
    int        expect_result;
    bit [2:0]  expect_state;
    bit [19:0] expect_flow;

    bit        views_done;
    bit        any_absent;
    bit        any_zero;
    bit        any_nonzero;
    bit [2:0]  hit_state    [$];
    bit [19:0] hit_flow     [$];
    int        hit_subtable [$];

    bit        result_seen;
    longint    result_cycle;
    bit        hit;
    bit        screened;
    bit [2:0]  state;
    bit [19:0] flow;

    function new();
      expect_result = -1;
      insert_seq    = -1;
      teardown_seq  = -1;
    endfunction

    function void add_view(view_t v);
      if (v.present) begin
        hit_state.push_back(v.state);
        hit_flow.push_back(v.flow);
        hit_subtable.push_back(v.subtable);
      end else begin
        any_absent = 1;
      end
      if (v.nonzero)
        any_nonzero = 1;
      else
        any_zero = 1;
    endfunction

    // Empty string when the result agrees with a recorded view
    function string verdict(output int subtable);
      subtable = -1;
      if (hit && screened)
        return "hit and screened together";
      if (hit) begin
        foreach (hit_state[i])
          if (hit_state[i] == state && hit_flow[i] == flow) begin
            subtable = hit_subtable[i];
            return "";
          end
        if (hit_state.size() == 0)
          return "hit for a key that is absent";
        return $sformatf("hit with state %0d flow %05h, expected state %0d flow %05h",
                         state, flow, hit_state[0], hit_flow[0]);
      end
      if (state != 0 || flow != 0)
        return "state or flow nonzero without a hit";
      if (!any_absent)
        return screened ? "screened for a present key" : "miss for a present key";
      if (screened && !any_zero)
        return "screened although every counter is nonzero";
      if (!screened && !any_nonzero)
        return "not screened although a counter is zero";
      return "";
    endfunction
  endclass

endpackage
