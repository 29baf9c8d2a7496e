// ----------------------------------------------------------------------------
// fse_tb.sv : self-checking top-level testbench of the engine
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fse_tb;
  import fse_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Engine ports
  // --------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         lkp_valid;
  logic [103:0] lkp_key;
  logic [15:0]  lkp_tag;
  logic         res_valid;
  logic [15:0]  res_tag;
  logic         res_hit;
  logic         res_screened;
  logic [2:0]   res_state;
  logic [19:0]  res_flow;
  logic         upd_valid;
  logic [1:0]   upd_op;
  logic [103:0] upd_key;
  logic [2:0]   upd_state;
  logic [19:0]  upd_flow;
  logic         upd_ready;
  logic         sts_valid;
  logic [2:0]   sts_code;
  logic         pclk;
  logic         presetn;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  fse_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lkp_valid    (lkp_valid),
    .lkp_key      (lkp_key),
    .lkp_tag      (lkp_tag),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_hit      (res_hit),
    .res_screened (res_screened),
    .res_state    (res_state),
    .res_flow     (res_flow),
    .upd_valid    (upd_valid),
    .upd_op       (upd_op),
    .upd_key      (upd_key),
    .upd_state    (upd_state),
    .upd_flow     (upd_flow),
    .upd_ready    (upd_ready),
    .sts_valid    (sts_valid),
    .sts_code     (sts_code),
    .pclk         (pclk),
    .presetn      (presetn),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam bit [11:0] ADDR_ID       = 12'h000;
  localparam bit [11:0] ADDR_STATUS   = 12'h004;
  localparam bit [11:0] ADDR_COMMAND  = 12'h008;
  localparam bit [11:0] ADDR_LOOKUPS  = 12'h010;
  localparam bit [11:0] ADDR_HITS     = 12'h014;
  localparam bit [11:0] ADDR_SCREENED = 12'h018;
  localparam bit [11:0] ADDR_UPDATES  = 12'h01C;
  localparam bit [11:0] ADDR_FAILURES = 12'h020;
  localparam bit [11:0] ADDR_FLOWS    = 12'h024;
  localparam bit [31:0] ID_VALUE      = 32'h0F5E0108;

  // Statistic numbers, in register order
  localparam int STAT_LOOKUPS  = 0;
  localparam int STAT_HITS     = 1;
  localparam int STAT_SCREENED = 2;
  localparam int STAT_UPDATES  = 3;
  localparam int STAT_FAILURES = 4;
  localparam int STAT_FLOWS    = 5;

  // --------------------------------------------------------------------------
  // Bench limits
  // --------------------------------------------------------------------------
  localparam int    MAX_IN_FLIGHT    = 12;
  localparam int    SYNC_STAGES      = 2;
  localparam int    APB_WAIT_LIMIT   = 24;
  localparam int    READY_STABLE     = 60;
  localparam int    POOL             = 4096;
  localparam int    SCRIPT_DEPTH     = 4096;
  localparam int    RESULT_ANY       = 15;
  localparam real   PCLK_HALF_NS     = 5.0;
  localparam real   PCLK_PHASE_NS    = 3.137;
  localparam real   SAMPLE_LEAD_NS   = 0.001;

  // A lookup's request is on the bus in its cycle 5. A write that it missed,
  // or the clear of a flow that it hit, goes on the bus in cycle 6 at the
  // earliest and its entry then stays seven cycles, so the status comes no
  // earlier than cycle 14.
  localparam int    HOLD_STATUS      = 14;

  typedef struct {
    longint    seq;
    bit [1:0]  op;
    key_t      key;
    bit [2:0]  state;
    bit [19:0] flow;
    longint    accepted;
    int        expected;
    int        owner;
    longint    missed_by;
    longint    hit_by;
  } update_t;

  typedef struct {
    bit [31:0] rdata;
    bit        error;
    int        waits;
    bit        aborted;
    bit        relaxed;
    int        started_after_reset;
    longint    lo [6];
    longint    hi [6];
    bit        ready_known;
    bit        ready_value;
    longint    done_cycle;
  } apb_t;

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  fse_tb_scoreboard board;
  fse_tb_random     rng;
  string            test_name;
  int               seed;
  real              period_ns;
  int               core_high_ps;
  int               core_low_ps;
  longint           cycle;
  longint           watchdog_cycles;
  bit               monitor_on;
  bit               trace;

  // Core monitor
  bit               core_in_reset;
  int               since_release;
  longint           release_cycle;
  bit               ready_risen;
  int               ready_delay;
  int               ready_delay_min;
  int               ready_delay_max;
  bit               lookup_previous;
  longint           accept_last_cycle;
  longint           upd_fired_cycle;
  longint           accepted_seq;
  longint           applied_seq;
  update_t          inflight [$];
  fse_tb_lookup     awaiting_result [$];
  fse_tb_lookup     awaiting_views [$];
  longint           core_resets;
  longint           dropped_updates;
  bit               ready_cond;
  longint           ready_cond_since;
  int               status_limit;
  longint           status_last_cycle;

  // Offers as the drivers present them
  int               offer_expect;
  int               offer_owner;
  int               lookup_expect;
  bit [2:0]         lookup_expect_state;
  bit [19:0]        lookup_expect_flow;

  // Figures
  bit               measure;
  longint           result_first;
  longint           result_last;
  longint           result_count;
  longint           accept_first;
  longint           accept_last;
  longint           accept_count;
  longint           accept_gap_max;
  int               latency_max;
  longint           hits_by_subtable [SUBTABLES];
  longint           lookups_resolved;
  longint           lookups_ignored;
  longint           status_by_code [8];
  longint           status_latency_max;
  longint           hold_margin_min;
  longint           hold_checked;
  longint           insert_status_cycle [longint];
  longint           clear_margin_min;
  longint           clear_checked;
  longint           teardown_status_cycle [longint];
  longint           last_hit [key_t];

  // Statistics as the core counts them, and the uncertainty of a clear
  longint           total [5];
  longint           base_lo [5];
  longint           base_hi [5];
  bit               window_active;
  longint           window_lo [6];
  longint           window_hi [6];
  bit               clear_active;
  longint           clear_min [5];
  longint           clear_max [5];

  // APB monitor
  int               apb_since_release;
  realtime          pclk_fall;
  bit               pready_strict;

  // Traffic generator
  key_t             pool_key     [POOL];
  bit               pool_used    [POOL];
  bit               pool_present [POOL];
  int               pool_busy    [POOL];
  int               present_slot [POOL];
  int               present_pos  [POOL];
  int               present_count;
  int               pool_size;
  bit               pool_fixed;

  // Case files
  bit               stream_on;
  bit               stream_running;
  logic [147:0]     script [SCRIPT_DEPTH];
  logic [191:0]     hash_vectors [64];
  logic [103:0]     pool_file [POOL];

  // --------------------------------------------------------------------------
  // Failure
  // --------------------------------------------------------------------------
  function automatic void fail(string why);
    $display("BENCH FAIL cycle %0d: %s", cycle, why);
    $fatal(1, "bench failed");
  endfunction

  function automatic longint total_statuses();
    longint count;
    count = 0;
    foreach (status_by_code[c])
      count += status_by_code[c];
    return count;
  endfunction

  function automatic real ns(int ps);
    return real'(ps) / 1000.0;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Outputs are sampled 1 ps before each rising edge and inputs change at the
  // falling edge, so the bench never races the engine's own registers.
  initial begin : core_clock
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.84;
    core_high_ps = $rtoi(period_ns * 500.0 + 0.5);
    core_low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    forever begin
      #(ns(core_low_ps) - SAMPLE_LEAD_NS);
      core_sample();
      #(SAMPLE_LEAD_NS);
      clk = 1'b1;
      cycle++;
      #(ns(core_high_ps));
      clk = 1'b0;
    end
  end

  initial begin : apb_clock
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      #(PCLK_HALF_NS - SAMPLE_LEAD_NS);
      apb_sample();
      #(SAMPLE_LEAD_NS);
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      pclk_fall = $realtime;
    end
  end

  // APB side of the power-on reset. It runs in its own process and not in a
  // fork of the main block, because Verilator loses a fork's join state when
  // the coverage build splits that block into several functions.
  initial begin : apb_power_on
    wait (monitor_on);
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------
  function automatic longint pending_ops(bit [1:0] op);
    longint count;
    count = 0;
    foreach (inflight[i])
      if (inflight[i].op == op)
        count++;
    return count;
  endfunction

  // Lowest and highest value that a statistic register may hold now
  function automatic longint stat_lo(int stat);
    if (stat == STAT_FLOWS)
      return longint'(board.flows) - pending_ops(OP_TEARDOWN);
    return total[stat] - base_hi[stat];
  endfunction

  function automatic longint stat_hi(int stat);
    if (stat == STAT_FLOWS)
      return longint'(board.flows) + pending_ops(OP_INSERT);
    return total[stat] - base_lo[stat];
  endfunction

  function automatic void track_windows();
    if (window_active)
      for (int stat = 0; stat < 6; stat++) begin
        if (stat_lo(stat) < window_lo[stat])
          window_lo[stat] = stat_lo(stat);
        if (stat_hi(stat) > window_hi[stat])
          window_hi[stat] = stat_hi(stat);
      end
    if (clear_active)
      for (int stat = 0; stat < 5; stat++) begin
        if (total[stat] < clear_min[stat])
          clear_min[stat] = total[stat];
        if (total[stat] > clear_max[stat])
          clear_max[stat] = total[stat];
      end
  endfunction

  // --------------------------------------------------------------------------
  // Traffic pool
  // --------------------------------------------------------------------------
  function automatic void pool_mark(int slot, bit present);
    int last;
    if (pool_present[slot] == present)
      return;
    pool_present[slot] = present;
    if (present) begin
      present_pos[slot] = present_count;
      present_slot[present_count] = slot;
      present_count++;
    end else begin
      present_count--;
      last = present_slot[present_count];
      present_slot[present_pos[slot]] = last;
      present_pos[last] = present_pos[slot];
    end
  endfunction

  function automatic void pool_clear();
    for (int slot = 0; slot < POOL; slot++) begin
      pool_present[slot] = 0;
      pool_busy[slot] = 0;
    end
    present_count = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Core monitor
  // --------------------------------------------------------------------------
  function automatic void enter_core_reset();
    core_in_reset = 1;
    core_resets++;
    foreach (inflight[i])
      if (inflight[i].owner >= 0)
        pool_busy[inflight[i].owner]--;
    dropped_updates += inflight.size();
    inflight.delete();
    applied_seq = accepted_seq;
    awaiting_result.delete();
    awaiting_views.delete();
    for (int slot = 0; slot < POOL; slot++)
      pool_mark(slot, 0);
    board.clear();
    for (int stat = 0; stat < 5; stat++) begin
      total[stat] = 0;
      base_lo[stat] = 0;
      base_hi[stat] = 0;
    end
    lookup_previous = 0;
    ready_risen = 0;
    last_hit.delete();
  endfunction

  function automatic void register_lookup(longint last_seq);
    fse_tb_lookup check;
    check = new();
    check.key           = lkp_key;
    check.tag           = lkp_tag;
    check.presented     = cycle;
    check.last_seq      = last_seq;
    check.expect_result = lookup_expect;
    check.expect_state  = lookup_expect_state;
    check.expect_flow   = lookup_expect_flow;
    check.add_view(board.view(check.key));
    foreach (inflight[i])
      if (inflight[i].key == check.key) begin
        check.insert_seq   = inflight[i].op == OP_INSERT ? inflight[i].seq : -1;
        check.teardown_seq = inflight[i].op == OP_TEARDOWN ? inflight[i].seq : -1;
      end
    check.views_done = last_seq < applied_seq;
    if (!check.views_done)
      awaiting_views.push_back(check);
    awaiting_result.push_back(check);
  endfunction

  function automatic void resolve(fse_tb_lookup check);
    string why;
    int subtable;
    int result;
    why = check.verdict(subtable);
    if (why != "")
      fail($sformatf("lookup tag %04h key %026h presented in cycle %0d: %s",
                     check.tag, check.key, check.presented, why));
    if (check.expect_result >= 0) begin
      result = check.hit ? 1 : check.screened ? 2 : 0;
      if (result != check.expect_result ||
          (check.hit && (check.state != check.expect_state || check.flow != check.expect_flow)))
        fail($sformatf("lookup key %026h gave %0d state %0d flow %05h, case file expects %0d state %0d flow %05h",
                       check.key, result, check.state, check.flow,
                       check.expect_result, check.expect_state, check.expect_flow));
    end
    if (check.hit)
      hits_by_subtable[subtable]++;
    if (int'(check.result_cycle - check.presented) > latency_max)
      latency_max = int'(check.result_cycle - check.presented);
    lookups_resolved++;
  endfunction

  function automatic void apply_status();
    update_t      entry;
    bit [2:0]     code;
    fse_tb_lookup keep [$];
    int           s;
    int           w;
    if (inflight.size() == 0)
      fail($sformatf("status %0d with no update in flight", sts_code));
    entry = inflight.pop_front();
    code = board.apply(entry.op, entry.key, entry.state, entry.flow);
    if (sts_code !== code)
      fail($sformatf("status %0d for op %0d key %026h accepted in cycle %0d, expected %0d",
                     sts_code, entry.op, entry.key, entry.accepted, code));
    if (entry.expected >= 0 && entry.expected != int'(code))
      fail($sformatf("scoreboard gives status %0d for op %0d key %026h, the case expects %0d",
                     code, entry.op, entry.key, entry.expected));
    if (entry.op == OP_INSERT && code == ST_OK) begin
      insert_status_cycle[entry.seq] = cycle;
      if (entry.missed_by >= 0) begin
        if (cycle - entry.missed_by < HOLD_STATUS)
          fail($sformatf("insert of key %026h returned its status %0d cycles after a lookup that missed its write, expected at least %0d",
                         entry.key, cycle - entry.missed_by, HOLD_STATUS));
        if (cycle - entry.missed_by < hold_margin_min)
          hold_margin_min = cycle - entry.missed_by;
        hold_checked++;
      end
    end
    if (entry.op == OP_TEARDOWN && code == ST_OK) begin
      teardown_status_cycle[entry.seq] = cycle;
      if (entry.hit_by >= 0) begin
        if (cycle - entry.hit_by < HOLD_STATUS)
          fail($sformatf("teardown of key %026h returned its status %0d cycles after a lookup that hit the flow, expected at least %0d",
                         entry.key, cycle - entry.hit_by, HOLD_STATUS));
        if (cycle - entry.hit_by < clear_margin_min)
          clear_margin_min = cycle - entry.hit_by;
        clear_checked++;
      end
    end
    applied_seq++;
    status_by_code[code]++;
    if (cycle - entry.accepted > status_latency_max)
      status_latency_max = cycle - entry.accepted;
    total[STAT_UPDATES]++;
    if (code != ST_OK)
      total[STAT_FAILURES]++;
    if (entry.owner >= 0) begin
      pool_busy[entry.owner]--;
      pool_mark(entry.owner, board.find(entry.key, s, w));
    end

    // Every lookup that had this update in flight may see its outcome
    foreach (awaiting_views[i]) begin
      if (awaiting_views[i].last_seq >= entry.seq)
        awaiting_views[i].add_view(board.view(awaiting_views[i].key));
      if (awaiting_views[i].last_seq <= entry.seq) begin
        awaiting_views[i].views_done = 1;
        if (awaiting_views[i].result_seen)
          resolve(awaiting_views[i]);
      end else begin
        keep.push_back(awaiting_views[i]);
      end
    end
    awaiting_views = keep;
  endfunction

  function automatic void accept_update();
    update_t entry;
    entry.seq      = accepted_seq;
    entry.op       = upd_op;
    entry.key      = upd_key;
    entry.state    = upd_state;
    entry.flow     = upd_flow;
    entry.accepted = cycle;
    entry.expected   = offer_expect;
    entry.owner    = offer_owner;
    entry.missed_by = -1;
    entry.hit_by    = -1;
    accepted_seq++;
    inflight.push_back(entry);
    if (inflight.size() > MAX_IN_FLIGHT)
      fail($sformatf("%0d updates accepted without status", inflight.size()));
    upd_fired_cycle = cycle;
    accept_last_cycle = cycle;
    if (measure) begin
      if (accept_count == 0)
        accept_first = cycle;
      else if (cycle - accept_last > accept_gap_max)
        accept_gap_max = cycle - accept_last;
      accept_last = cycle;
      accept_count++;
    end
  endfunction

  // A lookup that was not screened and missed a key whose insert was the
  // youngest update of that key in flight went on the bus before the write
  function automatic void note_miss(fse_tb_lookup check);
    foreach (inflight[i])
      if (inflight[i].seq == check.insert_seq) begin
        if (check.presented > inflight[i].missed_by)
          inflight[i].missed_by = check.presented;
        return;
      end
    if (insert_status_cycle.exists(check.insert_seq))
      fail($sformatf("insert of key %026h returned its status in cycle %0d, before the result of a lookup of cycle %0d that missed its write",
                     check.key, insert_status_cycle[check.insert_seq], check.presented));
  endfunction

  // A lookup that hit a key whose teardown was the youngest update of that
  // key in flight went on the bus before the clear
  function automatic void note_hit(fse_tb_lookup check);
    foreach (inflight[i])
      if (inflight[i].seq == check.teardown_seq) begin
        if (check.presented > inflight[i].hit_by)
          inflight[i].hit_by = check.presented;
        return;
      end
    if (teardown_status_cycle.exists(check.teardown_seq))
      fail($sformatf("teardown of key %026h returned its status in cycle %0d, before the result of a lookup of cycle %0d that hit the flow",
                     check.key, teardown_status_cycle[check.teardown_seq], check.presented));
  endfunction

  function automatic void take_result();
    fse_tb_lookup check;

    if (!res_valid) begin
      if (awaiting_result.size() > 0 && awaiting_result[0].presented + LATENCY == cycle)
        fail($sformatf("no result for lookup tag %04h presented in cycle %0d",
                       awaiting_result[0].tag, awaiting_result[0].presented));
      return;
    end

    if ($isunknown({res_tag, res_hit, res_screened, res_state, res_flow}))
      fail("unknown bits on res_* with res_valid");
    if (awaiting_result.size() == 0 || awaiting_result[0].presented + LATENCY != cycle)
      fail($sformatf("result with tag %04h where no lookup is due", res_tag));
    check = awaiting_result.pop_front();
    if (res_tag !== check.tag)
      fail($sformatf("result tag %04h, expected %04h for the lookup of cycle %0d",
                     res_tag, check.tag, check.presented));
    check.result_seen  = 1;
    check.result_cycle = cycle;
    check.hit          = res_hit;
    check.screened     = res_screened;
    check.state        = res_state;
    check.flow         = res_flow;
    if (!res_hit && !res_screened && check.insert_seq >= 0)
      note_miss(check);
    if (res_hit && check.teardown_seq >= 0)
      note_hit(check);

    // A hit of cycle L took its bus slot in cycle L + 4, so the clear of the
    // flow is offered in cycle L + 4 at the earliest and its decrement is
    // written later still. The lookup of cycle L + 2 reads the filter before
    // that and must find the counters raised.
    if (res_screened && last_hit.exists(check.key) && last_hit[check.key] == check.presented - 2)
      fail($sformatf("lookup key %026h presented in cycle %0d screened two cycles after a lookup that hit it",
                     check.key, check.presented));
    if (res_hit)
      last_hit[check.key] = check.presented;
    total[STAT_LOOKUPS]++;
    if (res_hit)
      total[STAT_HITS]++;
    if (res_screened)
      total[STAT_SCREENED]++;
    if (measure) begin
      if (result_count == 0)
        result_first = cycle;
      result_last = cycle;
      result_count++;
    end
    if (check.views_done)
      resolve(check);
  endfunction

  function automatic void core_sample();
    bit     fire;
    longint last_seq;
    if (!monitor_on)
      return;
    if (cycle > watchdog_cycles)
      fail("watchdog: run took too many cycles");
    if (trace)
      $display("TRACE %0d rst %0d lkp %0d res %0d/%04h/%0d%0d upd %0d/%0d op %0d sts %0d/%0d in flight %0d",
               cycle, rst_n, lkp_valid, res_valid, res_tag, res_hit, res_screened, upd_valid, upd_ready,
               upd_op, sts_valid, sts_code, inflight.size());
    if ($isunknown({res_valid, sts_valid, upd_ready}))
      fail("unknown value on res_valid, sts_valid or upd_ready");
    if (!res_valid && (res_tag !== 0 || res_hit !== 0 || res_screened !== 0 || res_state !== 0 || res_flow !== 0))
      fail($sformatf("res_* fields nonzero without res_valid (tag %04h hit %0d screened %0d state %0d flow %05h)",
                     res_tag, res_hit, res_screened, res_state, res_flow));

    // Core reset
    if (!rst_n) begin
      if (!core_in_reset)
        enter_core_reset();
      if (res_valid || sts_valid || upd_ready)
        fail($sformatf("res_valid %0d sts_valid %0d upd_ready %0d while rst_n is low", res_valid, sts_valid, upd_ready));
      since_release = 0;
      if (ready_cond) begin
        ready_cond = 0;
        ready_cond_since = cycle;
      end
      track_windows();
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      release_cycle = cycle;
    end
    if (since_release < 1000000)
      since_release++;

    // Table clearing after release
    if (!ready_risen) begin
      if (upd_ready) begin
        ready_risen = 1;
        ready_delay = int'(cycle - release_cycle);
        if (ready_delay < ready_delay_min)
          ready_delay_min = ready_delay;
        if (ready_delay > ready_delay_max)
          ready_delay_max = ready_delay;
        if (ready_delay != SYNC_STAGES + CLEAR_CYCLES)
          fail($sformatf("upd_ready rose %0d cycles after rst_n was released", ready_delay));
        ready_cond = 1;
        ready_cond_since = cycle;
      end else if (cycle - release_cycle > SYNC_STAGES + CLEAR_CYCLES) begin
        fail("upd_ready did not rise after reset");
      end
    end

    // upd_ready low only with a full table
    if (ready_risen && !upd_ready && inflight.size() < MAX_IN_FLIGHT)
      fail($sformatf("upd_ready low with %0d updates in flight, last accepted in cycle %0d",
                     inflight.size(), accept_last_cycle));

    fire = upd_valid && upd_ready;

    // Lookup presented in this cycle
    last_seq = accepted_seq - 1 + longint'(fire);
    // The synchronizer holds the core in reset for two more cycles
    if (lkp_valid && since_release > SYNC_STAGES) begin
      if (lookup_previous) begin
        lookup_previous = 0;
        lookups_ignored++;
      end else begin
        register_lookup(last_seq);
        lookup_previous = 1;
      end
    end else begin
      lookup_previous = 0;
    end

    if (sts_valid) begin
      apply_status();
      status_last_cycle = cycle;
    end
    if (fire)
      accept_update();

    // Statuses overdue
    if (status_limit > 0 && inflight.size() > 0 &&
        cycle - (status_last_cycle > inflight[0].accepted ? status_last_cycle : inflight[0].accepted) > status_limit)
      fail($sformatf("no status for %0d cycles with %0d updates in flight, the oldest accepted in cycle %0d",
                     status_limit, inflight.size(), inflight[0].accepted));

    take_result();
    track_windows();
  endfunction

  // --------------------------------------------------------------------------
  // APB monitor
  // --------------------------------------------------------------------------
  function automatic void apb_sample();
    if (!monitor_on)
      return;
    if (pready_strict && pready === 1'b1 && !(psel && penable))
      fail($sformatf("pready high outside an access phase (psel %0d penable %0d)", psel, penable));
    if (!presetn) begin
      if (pready !== 1'b0)
        fail("pready high while presetn is low");
      apb_since_release = 0;
    end else begin
      if (apb_since_release < 1000000)
        apb_since_release++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Outputs as a reset is asserted
  // --------------------------------------------------------------------------
  // Checked 1 ps after the reset falls, mid-cycle, because the handshakes must
  // close asynchronously and not at the next edge.
  always @(negedge rst_n) begin
    #(SAMPLE_LEAD_NS);
    if (monitor_on && (res_valid !== 1'b0 || sts_valid !== 1'b0 || upd_ready !== 1'b0 ||
                       res_tag !== 0 || res_hit !== 0 || res_screened !== 0 ||
                       res_state !== 0 || res_flow !== 0))
      fail($sformatf("outputs not cleared as rst_n fell (res_valid %0d sts_valid %0d upd_ready %0d)",
                     res_valid, sts_valid, upd_ready));
  end

  always @(negedge presetn) begin
    #(SAMPLE_LEAD_NS);
    if (monitor_on && pready !== 1'b0)
      fail("pready not cleared as presetn fell");
  end

  // --------------------------------------------------------------------------
  // Core drivers
  // --------------------------------------------------------------------------
  // Every driver task starts and ends at a falling edge of clk.
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic lookup(key_t key, int expected = -1, bit [2:0] state = 0, bit [19:0] flow = 0);
    lkp_valid           = 1'b1;
    lkp_key             = key;
    lkp_tag             = 16'(rng.next());
    lookup_expect       = expected;
    lookup_expect_state = state;
    lookup_expect_flow  = flow;
    @(negedge clk);
    lkp_valid     = 1'b0;
    lkp_key       = rng.key();
    lkp_tag       = 16'(rng.next());
    lookup_expect = -1;
  endtask

  // Offers an update until it is accepted
  task automatic update(bit [1:0] op, key_t key, bit [2:0] state, bit [19:0] flow,
                        int expected, int owner, output longint accepted);
    upd_valid    = 1'b1;
    upd_op       = op;
    upd_key      = key;
    upd_state    = state;
    upd_flow     = flow;
    offer_expect = expected;
    offer_owner  = owner;
    do
      @(negedge clk);
    while (upd_fired_cycle != cycle - 1);
    accepted     = cycle - 1;
    upd_valid    = 1'b0;
    upd_op       = 2'(rng.next());
    upd_key      = rng.key();
    upd_state    = 3'(rng.next());
    upd_flow     = 20'(rng.next());
    offer_expect = -1;
    offer_owner  = -1;
  endtask

  task automatic wait_quiet();
    while (inflight.size() > 0 || awaiting_result.size() > 0 || awaiting_views.size() > 0)
      @(negedge clk);
    idle(2);
  endtask

  // Waits for every status, while lookups may go on in another process
  task automatic wait_statuses();
    while (inflight.size() > 0)
      @(negedge clk);
    idle(2);
  endtask

  task automatic wait_ready();
    while (!(rst_n && ready_risen))
      @(negedge clk);
  endtask

  task automatic core_reset(int length);
    rst_n = 1'b0;
    idle(length);
    rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------
  function automatic int pick_present();
    int slot;
    for (int attempt = 0; attempt < 8 && present_count > 0; attempt++) begin
      slot = present_slot[rng.below(present_count)];
      if (pool_busy[slot] == 0 || pool_fixed)
        return slot;
    end
    return -1;
  endfunction

  function automatic int pick_free(bit fresh);
    int slot;
    for (int attempt = 0; attempt < 16; attempt++) begin
      slot = rng.below(pool_size);
      if (!pool_present[slot] && (pool_busy[slot] == 0 || pool_fixed)) begin
        if (fresh && !pool_fixed)
          pool_key[slot] = rng.key();
        if (fresh || pool_used[slot]) begin
          pool_used[slot] = 1;
          return slot;
        end
      end
    end
    return -1;
  endfunction

  // Chooses an update of the realistic mix: mostly inserts until the table
  // holds a few hundred flows, then as many teardowns as inserts.
  task automatic offer_mixed(output longint accepted);
    int       roll;
    int       slot;
    bit [1:0] op;
    key_t     key;
    roll = rng.below(100);
    slot = -1;
    op   = OP_INSERT;
    if (roll < 3) begin
      slot = pick_present();
      op   = OP_INSERT;
    end else if (roll < 6) begin
      slot = pick_free(0);
      op   = roll < 5 ? OP_TEARDOWN : OP_MODIFY;
    end else if (roll < 7) begin
      op   = OP_RESERVED;
    end else if (present_count > 0 && roll < (present_count < 400 ? 35 : 55)) begin
      slot = pick_present();
      op   = roll < 20 ? OP_MODIFY : OP_TEARDOWN;
    end
    if (op != OP_RESERVED && slot < 0) begin
      slot = pick_free(1);
      op   = OP_INSERT;
    end
    key = slot >= 0 ? pool_key[slot] : rng.key();
    if (slot >= 0)
      pool_busy[slot]++;
    update(op, key, 3'(rng.next()), 20'(rng.next()), -1, slot, accepted);
  endtask

  function automatic key_t pick_lookup_key();
    int roll;
    int slot;
    roll = rng.below(100);
    if (roll < 60 && present_count > 0)
      return pool_key[present_slot[rng.below(present_count)]];
    if (roll < 72) begin
      slot = rng.below(pool_size);
      if (pool_used[slot])
        return pool_key[slot];
    end
    return rng.key();
  endfunction

  task automatic lookup_stream(int every, longint stop, bit random_gaps);
    int gap;
    while (cycle < stop) begin
      lookup(pick_lookup_key());
      gap = every;
      if (random_gaps)
        gap = rng.below(4) == 0 ? 1 + rng.below(3) : 2 + rng.below(6);
      idle(gap - 1);
    end
  endtask

  task automatic update_stream(int every, longint stop, bit random_gaps);
    longint next_offer;
    longint accepted;
    longint offered;
    int     gap;
    while (cycle < stop) begin
      offered = cycle;
      offer_mixed(accepted);
      gap = every;
      if (random_gaps)
        gap = rng.below(3) == 0 ? 1 : 1 + rng.below(8);
      next_offer = offered + gap;
      while (cycle < next_offer)
        @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  function automatic void open_window(bit clearing);
    window_active = 1;
    for (int stat = 0; stat < 6; stat++) begin
      window_lo[stat] = stat_lo(stat);
      window_hi[stat] = stat_hi(stat);
    end
    clear_active = clearing;
    for (int stat = 0; stat < 5; stat++) begin
      clear_min[stat] = total[stat];
      clear_max[stat] = total[stat];
    end
  endfunction

  function automatic void close_window(ref apb_t result);
    for (int stat = 0; stat < 6; stat++) begin
      result.lo[stat] = window_lo[stat];
      result.hi[stat] = window_hi[stat];
    end
    window_active = 0;
    if (clear_active)
      for (int stat = 0; stat < 5; stat++) begin
        if (result.aborted) begin
          if (clear_min[stat] < base_lo[stat])
            base_lo[stat] = clear_min[stat];
          if (clear_max[stat] > base_hi[stat])
            base_hi[stat] = clear_max[stat];
        end else begin
          base_lo[stat] = clear_min[stat];
          base_hi[stat] = clear_max[stat];
        end
      end
    clear_active = 0;
  endfunction

  // One transfer, from a falling edge of pclk to a falling edge of pclk. A
  // presetn pulse drops it, as it drops the engine's side.
  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output apb_t result);
    bit     ready_start;
    longint ready_since_start;
    longint start_cycle;
    int     counted;
    if ($realtime != pclk_fall)
      @(negedge pclk);
    result.rdata   = 0;
    result.error   = 0;
    result.waits   = 0;
    result.aborted = 0;
    // The setup phase of an access started within the synchronizer's two
    // cycles after presetn rises is sampled in reset, so wait states are allowed
    result.relaxed = apb_since_release < SYNC_STAGES;
    result.started_after_reset = apb_since_release;
    if (!presetn) begin
      result.aborted = 1;
      @(negedge pclk);
      return;
    end
    ready_start       = ready_cond;
    ready_since_start = ready_cond_since;
    start_cycle       = cycle;
    psel    = 1'b1;
    penable = 1'b0;
    paddr   = addr;
    pwrite  = write;
    pwdata  = wdata;
    open_window(write && addr == ADDR_COMMAND && wdata[0]);
    #(PCLK_HALF_NS - SAMPLE_LEAD_NS);
    if (!presetn)
      result.aborted = 1;
    counted = 0;
    while (!result.aborted) begin
      @(negedge pclk);
      penable = 1'b1;
      #(PCLK_HALF_NS - SAMPLE_LEAD_NS);
      if (!presetn) begin
        result.aborted = 1;
      end else if (pready) begin
        result.rdata = prdata;
        result.error = pslverr;
        break;
      end else begin
        result.waits++;
        if (rst_n && ready_risen)
          counted++;
        if (counted > APB_WAIT_LIMIT)
          fail($sformatf("APB access to %03h not completed after %0d wait states", addr, result.waits));
      end
    end
    result.done_cycle    = cycle;
    result.ready_known   = ready_cond == ready_start && ready_cond_since == ready_since_start &&
                           start_cycle - ready_since_start >= READY_STABLE;
    result.ready_value   = ready_start;
    close_window(result);
    if (result.aborted) begin
      psel    = 1'b0;
      penable = 1'b0;
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    paddr   = 12'(rng.next());
    pwrite  = 1'(rng.next());
    pwdata  = 32'(rng.next());
  endtask

  function automatic bit listed(bit [11:0] addr);
    return addr inside {ADDR_ID, ADDR_STATUS, ADDR_COMMAND, ADDR_LOOKUPS, ADDR_HITS,
                        ADDR_SCREENED, ADDR_UPDATES, ADDR_FAILURES, ADDR_FLOWS};
  endfunction

  function automatic void apb_check(bit write, bit [11:0] addr, bit [31:0] wdata, apb_t result);
    int     stat;
    longint value;
    string  what;
    if (result.aborted)
      return;
    what = $sformatf("%s %03h", write ? "write" : "read", addr);

    // Errors
    if (!listed(addr) || (write && addr != ADDR_COMMAND)) begin
      if (!result.error || result.rdata != 0)
        fail($sformatf("%s gave pslverr %0d prdata %08h, expected an error with prdata 0",
                       what, result.error, result.rdata));
      if (result.waits != 0 && !result.relaxed)
        fail($sformatf("%s took %0d wait states", what, result.waits));
      return;
    end
    if (addr == ADDR_COMMAND && !write) begin
      if (result.error || result.rdata != 0)
        fail($sformatf("%s gave pslverr %0d prdata %08h, expected 0 and 0", what, result.error, result.rdata));
      return;
    end
    if (result.error)
      fail($sformatf("%s gave pslverr", what));
    if (write)
      return;

    case (addr)
      ADDR_ID: begin
        if (result.rdata != ID_VALUE)
          fail($sformatf("ID read %08h", result.rdata));
        if (result.waits != 0 && !result.relaxed)
          fail($sformatf("ID read took %0d wait states", result.waits));
      end
      ADDR_STATUS: begin
        if (result.rdata[31:1] != 0)
          fail($sformatf("STATUS read %08h", result.rdata));
        if (result.ready_known && result.rdata[0] != result.ready_value)
          fail($sformatf("STATUS.READY read %0d, expected %0d (%0d pclk cycles after presetn was released)",
                         result.rdata[0], result.ready_value, result.started_after_reset));
        if (result.waits != 0 && !result.relaxed)
          fail($sformatf("STATUS read took %0d wait states", result.waits));
      end
      default: begin
        stat  = (int'(addr) - int'(ADDR_LOOKUPS)) / 4;
        value = longint'(result.rdata);
        if (value < result.lo[stat] || value > result.hi[stat])
          fail($sformatf("%s gave %0d, expected %0d to %0d", what, value, result.lo[stat], result.hi[stat]));
      end
    endcase
  endfunction

  task automatic apb_read(bit [11:0] addr, output apb_t result);
    apb_access(1'b0, addr, 32'(rng.next()), result);
    apb_check(1'b0, addr, 0, result);
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] wdata, output apb_t result);
    apb_access(1'b1, addr, wdata, result);
    apb_check(1'b1, addr, wdata, result);
  endtask

  // Reads one statistic and requires exactly the given value
  task automatic apb_expect(bit [11:0] addr, longint value);
    apb_t result;
    apb_read(addr, result);
    if (!result.aborted && longint'(result.rdata) != value)
      fail($sformatf("read %03h gave %0d, expected %0d", addr, result.rdata, value));
  endtask

  task automatic apb_idle(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  task automatic apb_poll(longint stop);
    apb_t      result;
    bit [11:0] addr;
    @(negedge pclk);
    while (cycle < stop) begin
      case (rng.below(8))
        0:       addr = ADDR_ID;
        1:       addr = ADDR_STATUS;
        default: addr = ADDR_LOOKUPS + 12'(4 * rng.below(6));
      endcase
      apb_read(addr, result);
      apb_idle(rng.below(6));
    end
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  task automatic lookup_stream_of(key_t key);
    while (stream_on) begin
      lookup(key);
      if (stream_on)
        idle(1);
    end
    stream_running = 0;
  endtask

  task automatic run_script(string path);
    logic [147:0] record;
    int           kind;
    int           expected;
    int           gap;
    longint       accepted;
    apb_t         result;
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = '0;
    $readmemh(path, script);
    if (script[0][147:144] == 0)
      fail($sformatf("case file %s is missing or empty", path));
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      record = script[i];
      kind   = int'(record[147:144]);
      expected = int'(record[143:140]);
      gap    = int'(record[139:132]);
      if (expected == RESULT_ANY)
        expected = -1;
      if (kind == 0)
        break;
      case (kind)
        1: update(record[129:128], record[103:0], record[126:124], record[123:104], expected, -1, accepted);
        2: lookup(record[103:0], expected, record[126:124], record[123:104]);
        3: begin
          @(negedge pclk);
          apb_expect(record[11:0], longint'(record[123:104]));
          @(negedge clk);
        end
        4: begin
          if (stream_on)
            fail($sformatf("case file %s record %0d starts a second stream", path, i));
          stream_on = 1;
          stream_running = 1;
          fork
            lookup_stream_of(record[103:0]);
          join_none
          @(negedge clk);
        end
        default: fail($sformatf("case file %s record %0d has kind %0d", path, i, kind));
      endcase
      if (gap == 0) begin
        while (inflight.size() > 0)
          @(negedge clk);
        stream_on = 0;
        wait (!stream_running);
        wait_quiet();
      end else begin
        idle(gap - 1);
      end
    end
    wait_quiet();
  endtask

  task automatic check_hash();
    bit [87:0] bits;
    for (int i = 0; i < 64; i++)
      hash_vectors[i] = '0;
    $readmemh("tests/cases/hash.hex", hash_vectors);
    if (hash_vectors[1] == 0)
      fail("tests/cases/hash.hex is missing or empty");
    for (int i = 0; i < 64; i++) begin
      if (i > 0 && hash_vectors[i] == 0)
        break;
      bits = board.hash(hash_vectors[i][103:0]);
      if (bits != hash_vectors[i][191:104])
        fail($sformatf("bench hash of %026h is %022h, the model gives %022h",
                       hash_vectors[i][103:0], bits, hash_vectors[i][191:104]));
    end
  endtask

  task automatic load_pool();
    for (int i = 0; i < POOL; i++)
      pool_file[i] = '0;
    $readmemh("tests/cases/pool.hex", pool_file);
    pool_size = 0;
    while (pool_size < POOL && pool_file[pool_size] != 0) begin
      pool_key[pool_size]  = pool_file[pool_size];
      pool_used[pool_size] = 1;
      pool_size++;
    end
    if (pool_size < 64)
      fail("tests/cases/pool.hex is missing or short");
    pool_fixed = 1;
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  // Sustained workload: a lookup every second cycle and an update offered
  // every fourth, with the figures that the limits hold.
  task automatic run_workload();
    longint stop;
    real    lookup_interval;
    real    update_interval;
    apb_t   result;
    stop = cycle + 20000;
    measure = 1;
    fork
      lookup_stream(2, stop, 0);
      begin
        idle(1);
        update_stream(4, stop, 0);
      end
      apb_poll(stop);
    join
    measure = 0;
    wait_quiet();
    lookup_interval = real'(result_last - result_first) / real'(result_count - 1);
    update_interval = real'(accept_last - accept_first) / real'(accept_count - 1);
    $display("FIGURE lookup_interval %0.3f", lookup_interval);
    $display("FIGURE update_interval %0.3f", update_interval);
    $display("FIGURE lookup_latency %0d", latency_max);
    $display("NOTE flows %0d, hits by subtable %0d %0d %0d %0d, statuses OK %0d EXISTS %0d FULL %0d ABSENT %0d REJECTED %0d",
             board.flows, hits_by_subtable[0], hits_by_subtable[1], hits_by_subtable[2], hits_by_subtable[3],
             status_by_code[0], status_by_code[1], status_by_code[2], status_by_code[3], status_by_code[4]);
    if (lookup_interval > 2.0)
      fail($sformatf("lookup interval %0.3f over 2.0", lookup_interval));
    if (update_interval > 4.0)
      fail($sformatf("update interval %0.3f over 4.0", update_interval));
    if (accept_gap_max > 4)
      fail($sformatf("an update waited %0d cycles after the previous one", accept_gap_max));
    if (latency_max > 14)
      fail($sformatf("lookup latency %0d over 14", latency_max));
    for (int s = 0; s < SUBTABLES; s++)
      if (hits_by_subtable[s] == 0)
        fail($sformatf("no hit in subtable %0d to show its latency", s));
    for (int stat = 0; stat < 6; stat++) begin
      apb_read(ADDR_LOOKUPS + 12'(4 * stat), result);
      if (result.lo[stat] != result.hi[stat] || result.rdata != result.lo[stat])
        fail($sformatf("statistic %0d read %0d after the workload, expected %0d", stat, result.rdata, result.lo[stat]));
    end
  endtask

  // Two updates of one key, accepted exactly gap cycles apart
  task automatic same_key_pair(key_t key, bit [1:0] first, bit [1:0] second, int gap,
                               int first_expect, int second_expect);
    longint accepted_first;
    longint accepted_second;
    update(first, key, 3'(rng.next()), 20'(rng.next()), first_expect, -1, accepted_first);
    idle(gap - 1);
    update(second, key, 3'(rng.next()), 20'(rng.next()), second_expect, -1, accepted_second);
    if (accepted_second - accepted_first != gap)
      fail($sformatf("second update of a key accepted %0d cycles after the first, offered after %0d",
                     accepted_second - accepted_first, gap));
  endtask

  task automatic run_same_key();
    key_t   keys [8];
    bit     done;
    int     gap;
    longint accepted;
    foreach (keys[i])
      keys[i] = rng.key();
    done = 0;
    fork
      begin
        for (int round = 0; round < 3; round++) begin
          gap = round == 0 ? 4 : round == 1 ? 1 : 2 + rng.below(3);
          same_key_pair(keys[0], OP_INSERT, OP_MODIFY, gap, ST_OK, ST_OK);
          wait_statuses();
          same_key_pair(keys[1], OP_INSERT, OP_TEARDOWN, gap, ST_OK, ST_OK);
          wait_statuses();
          same_key_pair(keys[0], OP_TEARDOWN, OP_INSERT, gap, ST_OK, ST_OK);
          wait_statuses();
          same_key_pair(keys[2], OP_INSERT, OP_INSERT, gap, ST_OK, ST_EXISTS);
          same_key_pair(keys[2], OP_TEARDOWN, OP_TEARDOWN, gap, ST_OK, ST_ABSENT);
          same_key_pair(keys[2], OP_MODIFY, OP_INSERT, gap, ST_ABSENT, ST_OK);
          same_key_pair(keys[2], OP_MODIFY, OP_TEARDOWN, gap, ST_OK, ST_OK);
          wait_statuses();
          same_key_pair(keys[0], OP_MODIFY, OP_MODIFY, gap, ST_OK, ST_OK);
          same_key_pair(keys[0], OP_TEARDOWN, OP_MODIFY, gap, ST_OK, ST_ABSENT);
          same_key_pair(keys[0], OP_INSERT, OP_RESERVED, gap, ST_OK, ST_REJECTED);
          wait_statuses();
          // Two keys in turn, so that each key's updates are two gaps apart
          for (int step = 0; step < 12; step++) begin
            update(step % 6 < 2 ? OP_INSERT : step % 6 < 4 ? OP_MODIFY : OP_TEARDOWN,
                   keys[3 + step % 2], 3'(rng.next()), 20'(rng.next()), -1, -1, accepted);
            idle(gap - 1);
          end
          wait_statuses();
          same_key_pair(keys[3], OP_TEARDOWN, OP_TEARDOWN, gap, -1, -1);
          same_key_pair(keys[4], OP_TEARDOWN, OP_TEARDOWN, gap, -1, -1);
          same_key_pair(keys[0], OP_TEARDOWN, OP_TEARDOWN, gap, ST_OK, ST_ABSENT);
          wait_statuses();
        end
        done = 1;
      end
      begin
        while (!done) begin
          lookup(keys[rng.below(5)]);
          idle(1 + rng.below(2));
        end
      end
    join
    wait_quiet();
    foreach (keys[i]) begin
      lookup(keys[i]);
      idle(1);
    end
    wait_quiet();
    if (board.flows != 0)
      fail($sformatf("%0d flows left by the same-key sequences", board.flows));
  endtask

  // Lookups at every gap, with and without updates in flight
  task automatic run_gaps();
    key_t   keys [64];
    longint accepted;
    int     gaps [] = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 20};
    int     bursts [] = '{2, 3, 4, 5, 8};
    bit     done;
    foreach (keys[i]) begin
      keys[i] = rng.key();
      if (i < 48)
        update(OP_INSERT, keys[i], 3'(rng.next()), 20'(rng.next()), ST_OK, -1, accepted);
    end
    wait_quiet();

    // Quiet table
    foreach (gaps[i])
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        lookup(keys[rng.below(64)]);
        idle(gaps[i] - 1);
      end
    wait_quiet();

    // Bursts: every second lookup of a burst is ignored
    foreach (bursts[i]) begin
      for (int step = 0; step < bursts[i]; step++)
        lookup(keys[rng.below(48)]);
      idle(2 + rng.below(3));
    end
    wait_quiet();

    // Odd gaps against updates offered every fourth cycle
    for (int round = 0; round < 4; round++) begin
      done = 0;
      fork
        begin
          for (int step = 0; step < 40; step++) begin
            update(step % 3 == 0 ? OP_TEARDOWN : step % 3 == 1 ? OP_INSERT : OP_MODIFY,
                   keys[rng.below(64)], 3'(rng.next()), 20'(rng.next()), -1, -1, accepted);
            idle(3);
          end
          done = 1;
        end
        begin
          while (!done) begin
            lookup(keys[rng.below(64)]);
            idle(round == 0 ? 0 : round);
          end
        end
      join
      wait_quiet();
    end
    if (lookups_ignored < 10)
      fail($sformatf("only %0d lookups were ignored", lookups_ignored));
  endtask

  // Registers: ID, STATUS, statistics, COMMAND and error responses
  task automatic run_registers();
    apb_t      result;
    key_t      keys [24];
    longint    accepted;
    bit [11:0] bad [] = '{12'h00C, 12'h028, 12'h02C, 12'h040, 12'h0FC, 12'h100, 12'h800, 12'hFFC,
                          12'h001, 12'h002, 12'h003, 12'h005, 12'h00A, 12'h011, 12'h026, 12'hFFF};
    bit [11:0] read_only [] = '{ADDR_ID, ADDR_STATUS, ADDR_LOOKUPS, ADDR_HITS, ADDR_SCREENED,
                                ADDR_UPDATES, ADDR_FAILURES, ADDR_FLOWS};
    bit        done;

    @(negedge pclk);
    apb_idle(6);
    apb_read(ADDR_ID, result);
    apb_read(ADDR_STATUS, result);
    if (result.rdata != 1)
      fail($sformatf("STATUS read %08h after reset", result.rdata));
    for (int stat = 0; stat < 6; stat++)
      apb_expect(ADDR_LOOKUPS + 12'(4 * stat), 0);

    // Known traffic, then every statistic
    @(negedge clk);
    foreach (keys[i])
      keys[i] = rng.key();
    for (int i = 0; i < 20; i++)
      update(OP_INSERT, keys[i], 3'(rng.next()), 20'(rng.next()), ST_OK, -1, accepted);
    for (int i = 0; i < 3; i++)
      update(OP_INSERT, keys[i], 0, 0, ST_EXISTS, -1, accepted);
    update(OP_TEARDOWN, keys[21], 0, 0, ST_ABSENT, -1, accepted);
    update(OP_MODIFY, keys[22], 0, 0, ST_ABSENT, -1, accepted);
    update(OP_RESERVED, keys[4], 0, 0, ST_REJECTED, -1, accepted);
    update(OP_TEARDOWN, keys[5], 0, 0, ST_OK, -1, accepted);
    wait_quiet();
    for (int i = 0; i < 24; i++) begin
      lookup(keys[i]);
      idle(1);
    end
    wait_quiet();
    @(negedge pclk);
    apb_expect(ADDR_LOOKUPS, 24);
    apb_expect(ADDR_HITS, 19);
    apb_expect(ADDR_SCREENED, total[STAT_SCREENED]);
    apb_expect(ADDR_UPDATES, 27);
    apb_expect(ADDR_FAILURES, 6);
    apb_expect(ADDR_FLOWS, 19);
    if (total[STAT_SCREENED] + 19 > 24 || total[STAT_SCREENED] == 0)
      fail("unexpected screened count in the register run");

    // Errors, and writes that must change nothing
    foreach (bad[i]) begin
      apb_read(bad[i], result);
      apb_write(bad[i], 32'hFFFF_FFFF, result);
    end
    foreach (read_only[i])
      apb_write(read_only[i], 32'hFFFF_FFFF, result);
    apb_write(12'h009, 32'h0000_0001, result);
    apb_read(ADDR_COMMAND, result);
    apb_write(ADDR_COMMAND, 32'hFFFF_FFFE, result);
    apb_write(ADDR_COMMAND, 32'h0000_0000, result);
    apb_read(ADDR_ID, result);
    apb_expect(ADDR_LOOKUPS, 24);
    apb_expect(ADDR_HITS, 19);
    apb_expect(ADDR_UPDATES, 27);
    apb_expect(ADDR_FAILURES, 6);
    apb_expect(ADDR_FLOWS, 19);

    // CLEAR_COUNTS leaves FLOWS
    apb_write(ADDR_COMMAND, 32'h0000_0001, result);
    for (int stat = 0; stat < 5; stat++)
      apb_expect(ADDR_LOOKUPS + 12'(4 * stat), 0);
    apb_expect(ADDR_FLOWS, 19);

    // Counting after a clear, and a clear against running traffic
    for (int round = 0; round < 3; round++) begin
      done = 0;
      fork
        begin
          for (int i = 0; i < 30; i++) begin
            update(i % 2 ? OP_MODIFY : OP_INSERT, keys[rng.below(24)], 3'(rng.next()), 20'(rng.next()), -1, -1, accepted);
            idle(3);
          end
          done = 1;
        end
        begin
          while (!done) begin
            lookup(keys[rng.below(24)]);
            idle(1);
          end
        end
        begin
          @(negedge pclk);
          apb_idle(2 + rng.below(4));
          apb_write(ADDR_COMMAND, round == 2 ? 32'hFFFF_FFFF : 32'h0000_0001, result);
          for (int stat = 0; stat < 6; stat++)
            apb_read(ADDR_LOOKUPS + 12'(4 * stat), result);
        end
      join
      wait_quiet();
      @(negedge pclk);
      for (int stat = 0; stat < 6; stat++)
        apb_read(ADDR_LOOKUPS + 12'(4 * stat), result);
      @(negedge clk);
    end
    @(negedge pclk);
    apb_read(ADDR_STATUS, result);
    if (result.rdata != 1)
      fail($sformatf("STATUS read %08h", result.rdata));
  endtask

  // --------------------------------------------------------------------------
  // Reset runs
  // --------------------------------------------------------------------------
  // rst_n in mid-traffic, at its minimum length, released in either phase of
  // the lookup stream
  task automatic core_reset_in_traffic(int rounds);
    apb_t   result;
    key_t   earlier [$];
    longint stop;
    bit     reset_done;
    for (int round = 0; round < rounds; round++) begin
      stop = cycle + 900 + rng.below(200);
      reset_done = 0;
      fork
        lookup_stream(2, stop + 400, 0);
        begin
          idle(1);
          update_stream(4, stop + 400, 0);
        end
        begin
          while (cycle < stop)
            @(negedge clk);
          idle(round % 2);
          earlier.delete();
          for (int i = 0; i < 8 && i < present_count; i++)
            earlier.push_back(pool_key[present_slot[i]]);
          core_reset(4);
          reset_done = 1;
        end
        begin
          // An APB read in flight across the reset, another right after it
          @(negedge pclk);
          while (cycle < stop - 30)
            @(negedge pclk);
          apb_read(ADDR_LOOKUPS, result);
          while (!reset_done)
            @(negedge pclk);
          apb_read(ADDR_FLOWS, result);
          apb_read(ADDR_UPDATES, result);
        end
      join
      wait_quiet();
      wait_ready();
      foreach (earlier[i]) begin
        lookup(earlier[i]);
        idle(1);
      end
      wait_quiet();
    end
  endtask

  // rst_n asserted in each cycle of an update's handshake, from offer to status
  task automatic core_reset_in_handshake();
    longint accepted;
    longint offered;
    longint span;
    key_t   present_key;
    key_t   key;
    bit     reset_done;

    key = rng.key();
    offered = cycle;
    update(OP_INSERT, key, 1, 1, ST_OK, -1, accepted);
    while (inflight.size() > 0)
      @(negedge clk);
    span = cycle - offered + 2;

    for (int k = 0; k <= span; k++) begin
      present_key = rng.key();
      update(OP_INSERT, present_key, 2, 2, ST_OK, -1, accepted);
      wait_quiet();
      key = rng.key();
      reset_done = 0;
      fork
        update(OP_INSERT, key, 3'(k), 20'(k), -1, -1, accepted);
        begin
          idle(k);
          core_reset(4);
          reset_done = 1;
        end
        begin
          // Lookups before, across and after the reset
          while (!reset_done) begin
            lookup(present_key);
            idle(1);
          end
          idle(k % 3);
          lookup(present_key);
        end
      join
      wait_ready();
      wait_quiet();
      lookup(present_key);
      idle(1);
      lookup(key);
      wait_quiet();
    end
    $display("NOTE rst_n asserted in %0d cycles of an update handshake, %0d updates dropped",
             span + 1, dropped_updates);
  endtask

  // APB accesses to the core wait while it is in reset
  task automatic core_reset_holds_apb();
    apb_t   result;
    longint released;
    released = -1;
    for (int i = 0; i < 10; i++) begin
      lookup(rng.key());
      idle(1);
    end
    wait_quiet();
    rst_n = 1'b0;
    fork
      begin
        idle(100);
        rst_n = 1'b1;
        released = cycle;
      end
      begin
        @(negedge pclk);
        apb_idle(1);
        apb_read(ADDR_LOOKUPS, result);
        if (released < 0 || result.done_cycle < released)
          fail("a LOOKUPS read completed while rst_n was low");
        if (result.rdata != 0)
          fail($sformatf("LOOKUPS read %0d after a core reset", result.rdata));
        apb_write(ADDR_COMMAND, 32'h1, result);
        apb_read(ADDR_STATUS, result);
      end
    join
    wait_ready();
    @(negedge clk);
  endtask

  task automatic run_core_reset();
    core_reset_in_traffic(3);
    core_reset_in_handshake();
    core_reset_holds_apb();
  endtask

  // presetn in each cycle of a read that crosses into the core, then an access
  // in the first cycle after release
  task automatic apb_reset_in_access(bit [11:0] addr, bit write);
    apb_t   result;
    longint lookups;
    bit     reset_done;
    for (int i = 0; i < 12; i++) begin
      lookup(rng.key());
      idle(1);
    end
    wait_quiet();
    lookups = total[STAT_LOOKUPS];
    if (lookups == board.flows)
      fail("LOOKUPS equals FLOWS, so a stale answer would pass");
    @(negedge pclk);
    for (int k = 0; k <= 10; k++) begin
      reset_done = 0;
      fork
        apb_access(write, addr, 0, result);
        begin
          apb_idle(k);
          psel    = 1'b0;
          penable = 1'b0;
          presetn = 1'b0;
          apb_idle(4);
          presetn = 1'b1;
          reset_done = 1;
        end
      join
      if (!result.aborted)
        apb_check(write, addr, 0, result);
      while (!reset_done)
        @(negedge pclk);
      apb_read(ADDR_STATUS, result);
      if (result.rdata != 1)
        fail($sformatf("STATUS read %08h right after presetn", result.rdata));
      apb_expect(ADDR_FLOWS, board.flows);
      apb_expect(ADDR_LOOKUPS, lookups);
      apb_read(ADDR_ID, result);
    end
  endtask

  // presetn pulses at arbitrary phases while both ports carry traffic
  task automatic apb_reset_in_traffic(int rounds);
    apb_t   result;
    longint stop;
    for (int round = 0; round < rounds; round++) begin
      stop = cycle + 700;
      fork
        lookup_stream(2, stop, 0);
        begin
          idle(1);
          update_stream(4, stop, 0);
        end
        apb_poll(stop);
        begin
          idle(200 + rng.below(300));
          #(ns(rng.below(800)));
          presetn = 1'b0;
          #(4 * 2 * PCLK_HALF_NS);
          presetn = 1'b1;
        end
      join
      wait_quiet();
      @(negedge pclk);
      for (int stat = 0; stat < 6; stat++)
        apb_read(ADDR_LOOKUPS + 12'(4 * stat), result);
      @(negedge clk);
    end
  endtask

  task automatic run_apb_reset();
    key_t   keys [6];
    longint accepted;
    foreach (keys[i]) begin
      keys[i] = rng.key();
      update(OP_INSERT, keys[i], 3'(i), 20'(i), ST_OK, -1, accepted);
    end
    wait_quiet();
    apb_reset_in_access(ADDR_LOOKUPS, 1'b0);
    @(negedge clk);
    apb_reset_in_access(ADDR_COMMAND, 1'b1);
    @(negedge clk);
    apb_reset_in_traffic(4);
  endtask

  // Both resets together from a random state, each at its minimum length
  task automatic run_both_reset();
    apb_t   result;
    key_t   earlier [$];
    longint stop;
    longint accepted;
    key_t   key;
    bit     core_done;
    for (int round = 0; round < 3; round++) begin
      stop = cycle + 600 + rng.below(600);
      fork
        lookup_stream(2, stop, 1);
        update_stream(4, stop, 1);
        apb_poll(stop);
      join
      earlier.delete();
      for (int i = 0; i < 8 && i < present_count; i++)
        earlier.push_back(pool_key[present_slot[i]]);
      idle(rng.below(8));
      key = rng.key();
      core_done = 0;
      fork
        begin
          rst_n   = 1'b0;
          presetn = 1'b0;
          psel    = 1'b0;
          penable = 1'b0;
          fork
            begin
              idle(4);
              rst_n = 1'b1;
              lookup(earlier.size() > 0 ? earlier[0] : rng.key());
              core_done = 1;
            end
            begin
              #(4 * 2 * PCLK_HALF_NS);
              presetn = 1'b1;
            end
          join
          @(negedge pclk);
          apb_read(ADDR_FLOWS, result);
          apb_read(ADDR_ID, result);
        end
        begin
          wait (core_done);
          update(OP_INSERT, key, 1, 1, ST_OK, -1, accepted);
        end
      join
      wait_quiet();
      foreach (earlier[i]) begin
        lookup(earlier[i]);
        idle(1);
      end
      lookup(key);
      wait_quiet();
    end
  endtask

  // One access to the core with rst_n asserted assert_at core cycles after
  // its start, for length cycles. A read must return a count from between
  // its start and the reset or, if it completes after the core has left
  // reset, a count from after the reset.
  task automatic access_across_reset(bit [11:0] addr, bit write, int assert_at, int length,
                                     output int side);
    apb_t   result;
    string  what;
    int     stat;
    longint pre_lo;
    longint pre_hi;
    longint post_max [5];
    bit     reset_seen;
    bit     post_seen;
    bit     loaded;
    bit     finished;

    what = write ? $sformatf("write %03h", addr) : $sformatf("read %03h", addr);
    stat = write ? STAT_LOOKUPS : (int'(addr) - int'(ADDR_LOOKUPS)) / 4;
    if ($realtime != pclk_fall)
      @(negedge pclk);
    pre_lo     = stat_lo(stat);
    pre_hi     = stat_hi(stat);
    reset_seen = 0;
    post_seen  = 0;
    loaded     = 0;
    finished   = 0;
    foreach (post_max[i])
      post_max[i] = 0;
    fork
      begin
        apb_access(write, addr, 32'h1, result);
        finished = 1;
      end
      begin
        @(negedge clk);
        idle(assert_at);
        core_reset(length);
      end
      begin
        // Count windows, closed when pready rises with the read data
        while (!finished) begin
          @(negedge clk);
          if (!loaded) begin
            if (core_in_reset) begin
              reset_seen = 1;
            end else if (!reset_seen) begin
              if (stat_hi(stat) > pre_hi)
                pre_hi = stat_hi(stat);
            end else begin
              post_seen = 1;
              for (int i = 0; i < 5; i++)
                if (total[i] > post_max[i])
                  post_max[i] = total[i];
            end
            loaded = pready;
          end
        end
      end
    join

    if (result.error)
      fail($sformatf("%s across a core reset gave pslverr", what));
    side = 0;
    if (!reset_seen)
      return;
    side = post_seen ? 2 : 1;
    if (!write && result.rdata >= pre_lo && result.rdata <= pre_hi)
      side = 1;
    if (write) begin
      // A clear taken before the reset is undone by it
      for (int i = 0; i < 5; i++) begin
        base_lo[i] = 0;
        base_hi[i] = post_max[i];
      end
    end else if (!(result.rdata >= pre_lo && result.rdata <= pre_hi) &&
                 !(post_seen && result.rdata <= post_max[stat])) begin
      fail($sformatf("%s with rst_n low from %0d cycles into it for %0d cycles gave %0d, expected %0d to %0d from before the reset%s",
                     what, assert_at, length, result.rdata, pre_lo, pre_hi,
                     post_seen ? $sformatf(" or 0 to %0d from after it", post_max[stat]) : ""));
    end
  endtask

  // rst_n in each core cycle of an access to the core, released in each core
  // cycle up to one pclk period after the end of an undisturbed access
  task automatic core_reset_sweep(bit [11:0] addr, bit write);
    apb_t   result;
    string  what;
    longint start;
    int     span;
    int     margin;
    int     side;
    int     sides [3];
    bit     done;

    what   = write ? $sformatf("write %03h", addr) : $sformatf("read %03h", addr);
    margin = $rtoi(2.0 * PCLK_HALF_NS / period_ns) + 1;
    sides  = '{0, 0, 0};
    done   = 0;
    fork
      begin
        while (!done) begin
          lookup(rng.key());
          idle(1);
        end
      end
      begin
        idle(100);
        @(negedge pclk);
        start = cycle;
        apb_access(write, addr, 32'h1, result);
        apb_check(write, addr, 32'h1, result);
        span = int'(result.done_cycle - start);
        $display("NOTE %s takes %0d core cycles undisturbed, from cycle %0d", what, span, cycle);
        for (int assert_at = 0; assert_at <= span; assert_at++)
          for (int length = 4; assert_at + length + SYNC_STAGES <= span + margin; length++) begin
            access_across_reset(addr, write, assert_at, length, side);
            sides[side]++;
            idle(60);
            apb_read(ADDR_LOOKUPS, result);
          end
        done = 1;
      end
    join
    wait_quiet();
    $display("NOTE %s: %0d accesses with rst_n asserted up to %0d core cycles in, answered from before the reset %0d, from after it %0d, complete before rst_n fell %0d",
             what, sides[0] + sides[1] + sides[2], span, sides[1], sides[2], sides[0]);
  endtask

  task automatic run_apb_core_reset();
    watchdog_cycles = cycle + 2000000;
    pready_strict = 1;
    core_reset_sweep(ADDR_LOOKUPS, 1'b0);
    core_reset_sweep(ADDR_COMMAND, 1'b1);
    pready_strict = 0;
  endtask

  // An update offered in every cycle from an empty table, against lookups
  // at gaps of 2 and 3. The first twelve must be accepted in consecutive
  // cycles, and the monitor holds upd_ready at 1 below twelve in flight.
  task automatic update_burst(int length, int first_gap, int second_gap,
                              output int count, output int full_cycles);
    longint start;
    longint stop;
    longint accepted;
    longint offered;
    bit     done;
    wait_statuses();
    start = cycle;
    stop  = cycle + length;
    count = 0;
    full_cycles = 0;
    done  = 0;
    fork
      begin
        while (cycle < stop) begin
          offered = cycle;
          offer_mixed(accepted);
          if (count < MAX_IN_FLIGHT && accepted != offered)
            fail($sformatf("burst update %0d offered in cycle %0d accepted in cycle %0d",
                           count, offered, accepted));
          count++;
        end
        done = 1;
      end
      begin
        for (int step = 0; !done; step++) begin
          lookup(pick_lookup_key());
          idle((step % 2 ? second_gap : first_gap) - 1);
        end
      end
      begin
        while (!done) begin
          @(negedge clk);
          if (inflight.size() == MAX_IN_FLIGHT)
            full_cycles++;
        end
      end
    join
    if (full_cycles == 0)
      fail($sformatf("burst from cycle %0d never filled the table (%0d updates accepted)",
                     start, count));
  endtask

  // Random traffic over a small pool: same keys in flight, full buckets,
  // shared counters, bursts that fill the in-flight table
  task automatic run_random();
    longint stop;
    int     count;
    int     full_cycles;
    int     burst_updates;
    int     burst_full_cycles;
    load_pool();
    stop = cycle + 15000;
    fork
      lookup_stream(2, stop, 1);
      update_stream(4, stop, 1);
      apb_poll(stop);
    join
    wait_quiet();

    // Updates in every cycle
    burst_updates = 0;
    burst_full_cycles = 0;
    for (int round = 0; round < 6; round++) begin
      update_burst(32 + rng.below(16), round % 3 == 1 ? 3 : 2, round % 3 == 0 ? 2 : 3, count, full_cycles);
      burst_updates     += count;
      burst_full_cycles += full_cycles;
    end
    wait_quiet();
    $display("NOTE 6 bursts of updates in every cycle, %0d updates, table full in %0d cycles",
             burst_updates, burst_full_cycles);
    $display("NOTE flows %0d, statuses OK %0d EXISTS %0d FULL %0d ABSENT %0d REJECTED %0d",
             board.flows, status_by_code[0], status_by_code[1], status_by_code[2],
             status_by_code[3], status_by_code[4]);
  endtask

  // --------------------------------------------------------------------------
  // In-flight table wrap
  // --------------------------------------------------------------------------
  // An update offered in exactly one cycle, which must accept it
  task automatic update_at(longint at, bit [1:0] op, key_t key, bit [2:0] state, bit [19:0] flow,
                           int expected);
    while (cycle < at)
      @(negedge clk);
    if (cycle != at)
      fail($sformatf("update of key %026h due in cycle %0d, driver reached cycle %0d", key, at, cycle));
    upd_valid    = 1'b1;
    upd_op       = op;
    upd_key      = key;
    upd_state    = state;
    upd_flow     = flow;
    offer_expect = expected;
    offer_owner  = -1;
    @(negedge clk);
    if (upd_fired_cycle != cycle - 1)
      fail($sformatf("update op %0d key %026h not accepted in cycle %0d, upd_ready 0 with %0d in flight",
                     op, key, at, inflight.size()));
    upd_valid    = 1'b0;
    upd_op       = 2'(rng.next());
    upd_key      = rng.key();
    upd_state    = 3'(rng.next());
    upd_flow     = 20'(rng.next());
    offer_expect = -1;
  endtask

  task automatic lookup_at(longint at, key_t key);
    while (cycle < at)
      @(negedge clk);
    if (cycle != at)
      fail($sformatf("lookup of key %026h due in cycle %0d, driver reached cycle %0d", key, at, cycle));
    lookup(key);
  endtask

  // Lookup with the one result that the settled table allows
  task automatic lookup_settled(key_t key);
    view_t v;
    if (inflight.size() > 0)
      fail("settled lookup with updates in flight");
    v = board.view(key);
    lookup(key, v.present ? 1 : v.nonzero ? 0 : 2, v.state, v.flow);
  endtask

  task automatic check_settled(key_t keys [$]);
    wait_quiet();
    foreach (keys[i]) begin
      lookup_settled(keys[i]);
      idle(1);
    end
    wait_quiet();
  endtask

  // Statuses within a limit, so that a stuck port fails the run
  task automatic drain(int limit, string what);
    longint start;
    start = cycle;
    while (inflight.size() > 0) begin
      if (cycle - start > limit)
        fail($sformatf("%s: %0d updates without status %0d cycles later", what, inflight.size(), limit));
      @(negedge clk);
    end
  endtask

  // Fixed stream, in cycles from t = 0
  task automatic lap_fixed();
    localparam key_t KEY_A = 104'h9c6ca2e8589d89643022ba8fbd;
    localparam key_t KEY_B = 104'h87122f8b65bae2de806dd044b9;
    localparam key_t KEY_C = 104'hb1f7a06e2394065ca6d4f859d7;
    localparam key_t KEY_D = 104'h8f881fc71be2213ba89da869ba;
    localparam key_t KEY_E = 104'hcbcd59f75a3bc7078dd75cc01b;
    localparam key_t KEY_F = 104'h6d2b39f972c41ce97fa1ec9080;
    localparam key_t KEY_G = 104'hb7e45bbbc6eccd318335a4deb5;
    key_t   keys [$];
    longint accepted;
    longint origin;

    keys = '{KEY_A, KEY_B, KEY_C, KEY_D, KEY_E, KEY_F, KEY_G,
             104'hc1389e10c6b4e297cf46cda641, 104'hbdc5668238222fa6e8b00a4e04,
             104'hb0990c0fedc6f6bcc9389853f3, 104'h3d33ea33d42df4a8178b7de084};

    update(OP_INSERT, KEY_A, 0, 20'hf1afd, ST_OK, -1, accepted);
    update(OP_INSERT, KEY_B, 7, 20'hb9c25, ST_OK, -1, accepted);
    wait_statuses();
    idle(30);

    origin = cycle;
    status_limit = 100;
    $display("NOTE fixed stream: t=0 is cycle %0d", origin);
    fork
      begin
        update_at(origin +   0, OP_TEARDOWN, KEY_C, 0, 0,        ST_ABSENT);
        update_at(origin +   1, OP_TEARDOWN, KEY_A, 0, 0,        ST_OK);
        update_at(origin +   3, OP_INSERT,   KEY_C, 1, 20'h69f53, ST_OK);
        update_at(origin +   4, OP_INSERT,   KEY_A, 4, 20'h629d9, ST_OK);
        update_at(origin +   5, OP_TEARDOWN, KEY_A, 0, 0,        ST_OK);
        update_at(origin +   6, OP_TEARDOWN, KEY_C, 0, 0,        ST_OK);
        update_at(origin +   7, OP_TEARDOWN, KEY_B, 0, 0,        ST_OK);
        update_at(origin +   8, OP_INSERT,   KEY_D, 4, 20'h33bfe, ST_OK);
        update_at(origin +   9, OP_TEARDOWN, KEY_B, 0, 0,        ST_ABSENT);
        update_at(origin +  10, OP_TEARDOWN, KEY_E, 0, 0,        ST_ABSENT);
        update_at(origin +  11, OP_TEARDOWN, KEY_A, 0, 0,        ST_ABSENT);
        update_at(origin +  13, OP_INSERT,   KEY_A, 5, 20'h9dcb2, ST_OK);
        update_at(origin +  23, OP_RESERVED, KEY_D, 0, 0,        ST_REJECTED);
        update_at(origin +  24, OP_INSERT,   KEY_F, 1, 20'h1674f, ST_OK);
        update_at(origin +  35, OP_TEARDOWN, KEY_G, 0, 0,        ST_ABSENT);
        update_at(origin +  38, OP_RESERVED, KEY_A, 0, 0,        ST_REJECTED);
        update_at(origin +  39, OP_TEARDOWN, KEY_B, 0, 0,        ST_ABSENT);
        update_at(origin +  40, OP_RESERVED, KEY_F, 0, 0,        ST_REJECTED);
        update_at(origin +  44, OP_INSERT,   KEY_D, 0, 0,        ST_EXISTS);
        update_at(origin + 100, OP_TEARDOWN, KEY_A, 0, 0,        ST_OK);
      end
      begin
        lookup_at(origin + 15, 104'hc1389e10c6b4e297cf46cda641);
        lookup_at(origin + 19, KEY_F);
        lookup_at(origin + 23, 104'hbdc5668238222fa6e8b00a4e04);
        lookup_at(origin + 31, KEY_G);
        lookup_at(origin + 35, 104'hb0990c0fedc6f6bcc9389853f3);
        lookup_at(origin + 39, 104'h3d33ea33d42df4a8178b7de084);
        lookup_at(origin + 43, KEY_E);
      end
    join
    drain(100, "update accepted at t=100");
    $display("NOTE fixed stream: the last status %0d cycles after its update at t=100",
             status_last_cycle - (origin + 100));
    status_limit = 0;
    check_settled(keys);
  endtask

  // Bursts of updates offered in every cycle. Each period of twenty starts
  // with a chain that serializes the counter operations (two inserts, their
  // teardowns in reverse order, a teardown of a present flow), then an insert
  // that waits behind that chain as the oldest entry, and fourteen updates
  // without counters or with few, which are decided and served meanwhile.
  // The plan board is a copy of the scoreboard that applies each update as
  // it is offered, to choose the keys and give the statuses.
  task automatic lap_bursts(int rounds, int periods, int spacing_min, int spacing_max);
    fse_tb_scoreboard plan;
    key_t             keys [$];
    key_t             chain [3];
    key_t             key;
    bit               touched [key_t];
    bit [1:0]         op;
    bit [2:0]         state;
    bit [19:0]        flow;
    bit [2:0]         code;
    int               roll;
    int               s;
    int               w;
    int               full_cycles;
    int               full_total;
    longint           accepted;
    bit               done;

    load_pool();
    plan = new board;
    full_total = 0;
    status_limit = 100;
    for (int round = 0; round < rounds; round++) begin
      keys.delete();
      touched.delete();
      done = 0;
      full_cycles = 0;
      fork
        begin
          for (int step = 0; step < 20 * periods; step++) begin
            roll = rng.below(100);
            key  = pool_key[rng.below(pool_size)];
            case (step % 20)
              0, 1, 5: begin
                for (int attempt = 0; attempt < 8 && plan.find(key, s, w); attempt++)
                  key = pool_key[rng.below(pool_size)];
                chain[step % 20 == 5 ? 2 : step % 20] = key;
                op  = OP_INSERT;
              end
              2: begin
                key = chain[1];
                op  = OP_TEARDOWN;
              end
              3: begin
                key = chain[0];
                op  = OP_TEARDOWN;
              end
              4: begin
                for (int attempt = 0; attempt < 8 && !plan.find(key, s, w); attempt++)
                  key = pool_key[rng.below(pool_size)];
                op  = OP_TEARDOWN;
              end
              default: begin
                if (roll < 25) begin
                  op  = OP_RESERVED;
                end else if (roll < 40) begin
                  key = chain[2];
                  op  = roll < 30 ? OP_INSERT : OP_MODIFY;
                end else if (roll < 90) begin
                  op  = plan.find(key, s, w) ? (roll < 60 ? OP_INSERT : OP_MODIFY)
                                             : (roll < 75 ? OP_TEARDOWN : OP_MODIFY);
                end else begin
                  op  = plan.find(key, s, w) ? OP_TEARDOWN : OP_INSERT;
                end
              end
            endcase
            state = 3'(rng.next());
            flow  = 20'(rng.next());
            code  = plan.apply(op, key, state, flow);
            if (!touched.exists(key)) begin
              touched[key] = 1;
              keys.push_back(key);
            end
            update(op, key, state, flow, code, -1, accepted);
            if (step % 20 >= 5)
              idle(spacing_min + rng.below(spacing_max - spacing_min + 1) - 1);
          end
          done = 1;
        end
        begin
          while (!done) begin
            lookup(keys.size() > 0 && rng.below(2) == 0 ? keys[rng.below(keys.size())]
                                                        : pool_key[rng.below(pool_size)]);
            idle(1);
          end
        end
        begin
          while (!done) begin
            @(negedge clk);
            if (inflight.size() == MAX_IN_FLIGHT)
              full_cycles++;
          end
        end
      join
      if (full_cycles == 0)
        fail($sformatf("burst %0d never held twelve updates in flight", round));
      full_total += full_cycles;
      drain(200, $sformatf("burst %0d", round));
      check_settled(keys);
    end
    status_limit = 0;
    $display("NOTE %0d bursts of %0d updates, twelve in flight in %0d cycles, %0d flows",
             rounds, 20 * periods, full_total, board.flows);
  endtask

  task automatic run_inflight_lap();
    lap_fixed();
    lap_bursts(24, 3, 1, 4);
  endtask

  // --------------------------------------------------------------------------
  // Update rate of one key
  // --------------------------------------------------------------------------
  // One key inserted and torn down in turn, each update offered four cycles
  // after the previous acceptance, against a lookup every second cycle. The
  // series runs in both phases of the lookups. With own_key the lookups are
  // of that key, so they are not screened while it is present and take their
  // bus slots.
  task automatic same_key_series(bit own_key, int count);
    key_t   key;
    key_t   keys [$];
    longint accepted;
    longint previous;
    int     gap_max;
    bit     done;

    key = rng.key();
    gap_max = 0;
    status_limit = 100;
    for (int phase = 0; phase < 2; phase++) begin
      done = 0;
      fork
        begin
          for (int step = 0; step < count; step++) begin
            update(step % 2 ? OP_TEARDOWN : OP_INSERT, key, 3'(rng.next()), 20'(rng.next()),
                   ST_OK, -1, accepted);
            if (step > 0 && accepted - previous > 4)
              fail($sformatf("update %0d of key %026h accepted %0d cycles after the previous one, in phase %0d",
                             step + 1, key, accepted - previous, phase));
            if (step > 0 && accepted - previous > gap_max)
              gap_max = int'(accepted - previous);
            previous = accepted;
            idle(3);
          end
          done = 1;
        end
        begin
          idle(phase);
          while (!done) begin
            lookup(own_key ? key : rng.key());
            idle(1);
          end
        end
      join
      drain(100, "same-key series");
      wait_quiet();
    end
    status_limit = 0;
    keys.push_back(key);
    check_settled(keys);
    $display("NOTE %0d updates of one key in each lookup phase, at most %0d cycles apart",
             count, gap_max);
  endtask

  // --------------------------------------------------------------------------
  // Hold after a clear
  // --------------------------------------------------------------------------
  // A teardown against lookups of its key every second cycle, so that one
  // lookup takes the slot next to the clear and hits. With five updates a
  // round the teardown lands in every entry of the in-flight table over
  // twelve rounds, and the second twelve shift the lookups by a cycle.
  task automatic run_clear_hold();
    key_t   key;
    key_t   keys [$];
    longint accepted;
    bit     done;

    key = rng.key();
    keys.push_back(key);
    status_limit = 100;
    for (int round = 0; round < 24; round++) begin
      for (int filler = 0; filler < 3; filler++)
        update(OP_RESERVED, key, 0, 0, ST_REJECTED, -1, accepted);
      update(OP_INSERT, key, 3'(rng.next()), 20'(rng.next()), ST_OK, -1, accepted);
      wait_statuses();

      done = 0;
      fork
        begin
          idle(4);
          update(OP_TEARDOWN, key, 0, 0, ST_OK, -1, accepted);
          drain(100, "teardown under lookups");
          done = 1;
        end
        begin
          idle(round / 12);
          while (!done) begin
            lookup(key);
            idle(1);
          end
        end
      join
      wait_quiet();
    end
    status_limit = 0;
    check_settled(keys);
    if (clear_checked == 0)
      fail("no lookup hit a flow while its teardown was in flight");
  endtask

  // --------------------------------------------------------------------------
  // Way freed and taken in flight
  // --------------------------------------------------------------------------
  // Keys A, B and X share bucket 21 of subtable 0, F1 and F2 share bucket 151
  // there, and their other buckets differ. F2 therefore sits in subtable 1.
  // Each round frees A's way with a teardown, lets B take it, decides a
  // modify of F2 in another place and then X, all four accepted back to back.
  // For X the way is taken, since B is the younger of the two that touch it.
  // With seven updates a round, A's teardown lands in every entry over the
  // twelve rounds.
  task automatic run_way_reuse();
    localparam key_t KEY_A  = 104'hadaf0e4600f7ae94662c20b8bd;
    localparam key_t KEY_B  = 104'h75f2ff5cd566f9ddcf294ede54;
    localparam key_t KEY_X  = 104'h70be0bbbcdc83ef048d825e18c;
    localparam key_t KEY_F1 = 104'h41d3b6afae754452af77277a7b;
    localparam key_t KEY_F2 = 104'hd79a7192b03019f95c3e615901;
    key_t   keys [$];
    longint accepted;

    keys = '{KEY_A, KEY_B, KEY_X, KEY_F1, KEY_F2};
    status_limit = 100;
    update(OP_INSERT, KEY_F1, 3'(rng.next()), 20'(rng.next()), ST_OK, -1, accepted);
    update(OP_INSERT, KEY_F2, 3'(rng.next()), 20'(rng.next()), ST_OK, -1, accepted);
    wait_statuses();
    for (int round = 0; round < 12; round++) begin
      update(OP_INSERT, KEY_A, 3'(rng.next()), 20'(rng.next()), ST_OK, -1, accepted);
      wait_statuses();

      update(OP_TEARDOWN, KEY_A,  0, 0, ST_OK, -1, accepted);
      update(OP_INSERT,   KEY_B,  3'(rng.next()), 20'(rng.next()), ST_OK, -1, accepted);
      update(OP_MODIFY,   KEY_F2, 3'(rng.next()), 20'(rng.next()), ST_OK, -1, accepted);
      update(OP_INSERT,   KEY_X,  3'(rng.next()), 20'(rng.next()), ST_OK, -1, accepted);
      drain(100, $sformatf("way reuse round %0d", round));
      check_settled(keys);

      update(OP_TEARDOWN, KEY_B, 0, 0, ST_OK, -1, accepted);
      update(OP_TEARDOWN, KEY_X, 0, 0, ST_OK, -1, accepted);
      wait_statuses();
    end
    status_limit = 0;
    check_settled(keys);
  endtask

  // --------------------------------------------------------------------------
  // Decrement behind its clear
  // --------------------------------------------------------------------------
  // An insert, a modify and a teardown of one key back to back, against
  // lookups of that key every second cycle. The teardown's clear queues
  // behind the two writes, while its counter operation is read right after
  // the insert's, so the decrement must wait for the clear. The lookup after
  // the last hit then still finds the counters raised. Two rejected updates
  // a round place the teardown in every entry over twelve rounds, and the
  // second twelve shift the lookups by a cycle.
  task automatic run_decrement_order();
    key_t   key;
    key_t   keys [$];
    longint accepted;
    bit     done;

    key = rng.key();
    keys.push_back(key);
    status_limit = 100;
    for (int round = 0; round < 24; round++) begin
      for (int filler = 0; filler < 2; filler++)
        update(OP_RESERVED, key, 0, 0, ST_REJECTED, -1, accepted);
      wait_statuses();

      done = 0;
      fork
        begin
          idle(4);
          update(OP_INSERT,   key, 3'(rng.next()), 20'(rng.next()), ST_OK, -1, accepted);
          update(OP_MODIFY,   key, 3'(rng.next()), 20'(rng.next()), ST_OK, -1, accepted);
          update(OP_TEARDOWN, key, 0, 0, ST_OK, -1, accepted);
          drain(100, "insert, modify and teardown of one key");
          done = 1;
        end
        begin
          idle(round / 12);
          while (!done) begin
            lookup(key);
            idle(1);
          end
        end
      join
      wait_quiet();
    end
    status_limit = 0;
    check_settled(keys);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin : main
    apb_t result;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    board = new();
    rng   = new(seed);

    // Inputs and bench state, before any clock edge
    rst_n               = 1'b1;
    presetn             = 1'b1;
    lkp_valid           = 1'b0;
    lkp_key             = '0;
    lkp_tag             = '0;
    upd_valid           = 1'b0;
    upd_op              = '0;
    upd_key             = '0;
    upd_state           = '0;
    upd_flow            = '0;
    psel                = 1'b0;
    penable             = 1'b0;
    pwrite              = 1'b0;
    paddr               = '0;
    pwdata              = '0;
    scan_en             = 1'b0;
    test_mode           = 1'b0;
    scan_in             = '0;
    cycle               = 0;
    monitor_on          = 0;
    watchdog_cycles     = 100000;
    core_in_reset       = 0;
    since_release       = 0;
    release_cycle       = 0;
    ready_risen         = 0;
    ready_delay         = 0;
    ready_delay_min     = 1000000;
    ready_delay_max     = 0;
    lookup_previous     = 0;
    accept_last_cycle   = -10;
    stream_on           = 0;
    stream_running      = 0;
    upd_fired_cycle     = -1;
    accepted_seq        = 0;
    applied_seq         = 0;
    core_resets         = 0;
    dropped_updates     = 0;
    ready_cond          = 0;
    ready_cond_since    = 0;
    status_limit        = 0;
    status_last_cycle   = 0;
    pready_strict       = 0;
    offer_expect        = -1;
    offer_owner         = -1;
    lookup_expect       = -1;
    lookup_expect_state = 0;
    lookup_expect_flow  = 0;
    measure             = 0;
    result_first        = 0;
    result_last         = 0;
    result_count        = 0;
    accept_first        = 0;
    accept_last         = 0;
    accept_count        = 0;
    accept_gap_max      = 0;
    latency_max         = 0;
    lookups_resolved    = 0;
    lookups_ignored     = 0;
    status_latency_max  = 0;
    hold_margin_min     = 1000000;
    hold_checked        = 0;
    clear_margin_min    = 1000000;
    clear_checked       = 0;
    window_active       = 0;
    clear_active        = 0;
    apb_since_release   = 1000;
    pclk_fall           = -1.0;
    present_count       = 0;
    pool_size           = POOL;
    pool_fixed          = 0;
    foreach (hits_by_subtable[s])
      hits_by_subtable[s] = 0;
    foreach (status_by_code[c])
      status_by_code[c] = 0;
    for (int stat = 0; stat < 5; stat++) begin
      total[stat]   = 0;
      base_lo[stat] = 0;
      base_hi[stat] = 0;
    end
    for (int slot = 0; slot < POOL; slot++) begin
      pool_key[slot]     = '0;
      pool_used[slot]    = 0;
      pool_present[slot] = 0;
      pool_busy[slot]    = 0;
      present_slot[slot] = 0;
      present_pos[slot]  = 0;
    end
    $display("NOTE test %s, seed %0d, clk period %0d ps", test_name, seed, core_high_ps + core_low_ps);

    check_hash();

    // Power-on reset: both resets asserted with an edge, then released. The
    // edge must come before the first rising edge of clk (half a period in),
    // because nothing in the engine is defined until the reset has acted.
    #(0.1);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(0.01);
    monitor_on = 1;
    idle(8);
    rst_n = 1'b1;
    wait (presetn);
    wait_ready();
    @(negedge pclk);
    apb_read(ADDR_ID, result);
    @(negedge clk);

    case (test_name)
      "workload":        run_workload();
      "collide":         run_script("tests/cases/collide.hex");
      "same_key":        run_same_key();
      "counter":         run_script("tests/cases/counter.hex");
      "ordering":        run_script("tests/cases/ordering.hex");
      "saturate":        run_script("tests/cases/saturate.hex");
      "gaps":            run_gaps();
      "registers":       run_registers();
      "core_reset":      run_core_reset();
      "apb_reset":       run_apb_reset();
      "both_reset":      run_both_reset();
      "random":          run_random();
      "inflight_lap":    run_inflight_lap();
      "same_key_rate":   same_key_series(0, 128);
      "same_key_lookup": same_key_series(1, 128);
      "apb_core_reset":  run_apb_core_reset();
      "clear_hold":      run_clear_hold();
      "way_reuse":       run_way_reuse();
      "decrement_order": run_decrement_order();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    if (inflight.size() != 0 || awaiting_result.size() != 0 || awaiting_views.size() != 0)
      fail("checks left open at the end of the run");
    $display("NOTE %0d lookups checked, %0d ignored, %0d statuses, %0d core resets, %0d updates dropped",
             lookups_resolved, lookups_ignored, total_statuses(), core_resets, dropped_updates);
    $display("NOTE upd_ready rose %0d to %0d cycles after rst_n was released, statuses came at most %0d cycles after acceptance",
             ready_delay_min, ready_delay_max, status_latency_max);
    if (hold_checked > 0)
      $display("NOTE %0d inserts returned their status at least %0d cycles after a lookup that missed their write",
               hold_checked, hold_margin_min);
    if (clear_checked > 0)
      $display("NOTE %0d teardowns returned their status at least %0d cycles after a lookup that hit the flow",
               clear_checked, clear_margin_min);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
