// ----------------------------------------------------------------------------
// fse_update_seq.sv : update sequencer and in-flight table
// ----------------------------------------------------------------------------
module fse_update_seq
  import fse_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,

  // Update port
  input  logic                             upd_valid,
  input  logic [1:0]                       upd_op,
  input  logic [KEY_W-1:0]                 upd_key,
  input  logic [STATE_W-1:0]               upd_state,
  input  logic [FLOW_W-1:0]                upd_flow,
  output logic                             upd_ready,
  output logic                             sts_valid,
  output logic [STATUS_W-1:0]              sts_code,

  // Clear sweep
  output logic                             clearing,
  output logic                             clear_write,
  output logic [ADDR_W-1:0]                clear_address,
  output logic                             engine_ready,

  // Hash
  output logic [KEY_W-1:0]                 hash_key,
  input  logic [FILTER_BANKS*FILTER_W-1:0] hash_filter_index,
  input  logic [SUBTABLES*BUCKET_W-1:0]    hash_bucket,

  // Filter counters
  output logic                             counter_op_valid,
  output logic                             counter_op_decrement,
  output logic [FILTER_BANKS*FILTER_W-1:0] counter_op_index,
  input  logic                             counter_op_ready,
  input  logic                             counter_write_done,
  output logic                             counter_write_hold,

  // Request bus
  output logic                             bus_op_valid,
  output logic [1:0]                       bus_op,
  output logic [KEY_W-1:0]                 bus_key,
  output logic [SUBTABLES*BUCKET_W-1:0]    bus_bucket,
  output logic [SUBTABLES-1:0]             bus_target,
  output logic [WAY_W-1:0]                 bus_way,
  output logic [STATE_W-1:0]               bus_state,
  output logic [FLOW_W-1:0]                bus_flow,
  input  logic                             bus_op_taken,

  // Probe results
  input  logic                             probe_result_valid,
  input  logic [SUBTABLES*LANE_W-1:0]      result_lanes,

  // Statistics
  output logic                             update_done,
  output logic                             update_failed,
  output logic                             flow_added,
  output logic                             flow_removed
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int ENTRIES      = 12;
  localparam int INDEX_W      = 4;
  localparam int CLEAR_CYCLES = 264;
  localparam int WRITE_GAP    = 1;
  localparam int HOLD_CYCLES  = 7;

  localparam logic [INDEX_W-1:0] LAST_ENTRY = INDEX_W'(ENTRIES - 1);

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    return (index == LAST_ENTRY) ? '0 : index + 1'b1;
  endfunction

  // ==========================================================================
  // Clear sweep after reset
  // ==========================================================================
  logic [8:0] clear_count;
  logic       clear_last;

  assign clear_last = (clear_count == 9'(CLEAR_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 1'b1;
      clearing    <= !clear_last;
    end
  end

  assign clear_write   = clearing & ~clear_count[8];
  assign clear_address = clear_count[ADDR_W-1:0];
  assign engine_ready  = ~clearing;

  // ==========================================================================
  // Port register
  // ==========================================================================
  // An accepted update is hashed by the sequencer's own hash and enters the
  // table in the next cycle.
  logic               ready_q;
  logic               new_valid;
  logic [1:0]         new_op;
  logic [KEY_W-1:0]   new_key;
  logic [STATE_W-1:0] new_state;
  logic [FLOW_W-1:0]  new_flow;
  logic               accept;
  logic               allocate;

  // No update is taken at the edge where a core reset starts
  assign upd_ready = ready_q & rst_n;
  assign accept    = upd_valid & upd_ready;
  assign allocate  = new_valid;
  assign hash_key  = new_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      new_valid <= 1'b0;
    else
      new_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      new_op    <= upd_op;
      new_key   <= upd_key;
      new_state <= upd_state;
      new_flow  <= upd_flow;
    end
  end

  // ==========================================================================
  // In-flight table
  // ==========================================================================
  logic [ENTRIES-1:0]               valid;
  logic [ENTRIES-1:0]               hashed;
  logic [ENTRIES-1:0]               probed;
  logic [ENTRIES-1:0]               decided;
  logic [ENTRIES-1:0]               counter_written;
  logic [ENTRIES-1:0]               table_launched;
  logic [ENTRIES-1:0]               clear_due;
  logic [ENTRIES-1:0]               latest;
  logic [ENTRIES-1:0]               prev_valid;
  logic [ENTRIES-1:0]               present;
  logic [ENTRIES-1:0]               needs_counter;
  logic [ENTRIES-1:0]               needs_table;
  logic [ENTRIES-1:0]               claims_way;
  logic [ENTRIES-1:0]               frees_way;

  logic [1:0]                       entry_op     [ENTRIES];
  logic [KEY_W-1:0]                 entry_key    [ENTRIES];
  logic [STATE_W-1:0]               entry_state  [ENTRIES];
  logic [FLOW_W-1:0]                entry_flow   [ENTRIES];
  logic [FILTER_BANKS*FILTER_W-1:0] entry_index  [ENTRIES];
  logic [SUBTABLES*BUCKET_W-1:0]    entry_bucket [ENTRIES];
  logic [INDEX_W-1:0]               prev_index   [ENTRIES];
  logic [ENTRIES-1:0]               older        [ENTRIES];
  logic [ENTRIES-1:0]               same_place   [ENTRIES];
  // Packed, so that synthesis keeps it as registers. As an unpacked array it
  // became a memory whose merged write ports renamed the flops by word.
  logic [ENTRIES-1:0][SUBTABLES*WAYS-1:0] place;
  logic [SUBTABLES-1:0]             same_bucket  [ENTRIES][ENTRIES];
  logic [STATUS_W-1:0]              entry_status [ENTRIES];
  logic [1:0]                       entry_sub    [ENTRIES];
  logic [WAY_W-1:0]                 entry_way    [ENTRIES];
  logic [1:0]                       write_gap    [ENTRIES];
  logic [2:0]                       hold         [ENTRIES];

  logic [INDEX_W-1:0]               head;
  logic [INDEX_W-1:0]               tail;
  logic [INDEX_W-1:0]               probe_ptr;
  logic [INDEX_W-1:0]               decide_ptr;
  logic [INDEX_W-1:0]               counter_ptr;
  logic [INDEX_W-1:0]               table_ptr;
  logic [INDEX_W:0]                 occupancy;
  logic                             counter_caught_up;
  logic                             table_caught_up;

  logic                             hash_capture;
  logic [INDEX_W-1:0]               hash_entry;

  // ==========================================================================
  // Acceptance: same-key link
  // ==========================================================================
  logic [ENTRIES-1:0]               key_match;
  logic [INDEX_W-1:0]               key_match_index;
  logic                             retire;
  logic [ENTRIES-1:0]               retire_onehot;

  always_comb begin
    key_match_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      key_match[entry] = valid[entry] & latest[entry] & ~retire_onehot[entry] & (entry_key[entry] == new_key);
      if (key_match[entry])
        key_match_index = INDEX_W'(entry);
    end
  end

  // ==========================================================================
  // Hash capture: indices and bucket matches against older entries
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n)
      hash_capture <= 1'b0;
    else
      hash_capture <= allocate;
  end

  always_ff @(posedge clk) begin
    if (allocate)
      hash_entry <= tail;
  end

  logic [SUBTABLES-1:0] bucket_match [ENTRIES];

  always_comb begin
    for (int other = 0; other < ENTRIES; other++) begin
      for (int sub = 0; sub < SUBTABLES; sub++)
        bucket_match[other][sub] = (entry_bucket[other][sub*BUCKET_W +: BUCKET_W] == hash_bucket[sub*BUCKET_W +: BUCKET_W]);
    end
  end

  // ==========================================================================
  // Probe launch and table operations on the bus
  // ==========================================================================
  logic               probe_offer;
  logic               table_offer;
  logic               table_skip;
  logic               probe_taken;
  logic               table_taken;

  // Probes go on the bus at least two cycles apart, so that every decision
  // has finished both of its cycles before the next one starts.
  logic probe_spacing;

  always_ff @(posedge clk) begin
    if (!rst_n)
      probe_spacing <= 1'b0;
    else
      probe_spacing <= probe_taken;
  end

  assign probe_offer = valid[probe_ptr] & hashed[probe_ptr] & ~probed[probe_ptr] & ~probe_spacing;

  // An insert's write waits two cycles after its counter write, so that a
  // lookup screened by the old counters has used its slot. Inserts go on the
  // bus in acceptance order. A pointer that has caught up with the tail serves
  // nothing, since with twelve in flight it stands on the head entry, which it
  // has already served.
  logic               ordered_offer;
  logic               early_any;
  logic [INDEX_W-1:0] early_entry;
  logic [INDEX_W-1:0] table_entry;
  logic [ENTRIES-1:0] early_ready;

  assign ordered_offer = valid[table_ptr] & decided[table_ptr] & ~table_caught_up
                       & needs_table[table_ptr] & ~table_launched[table_ptr]
                       & (~claims_way[table_ptr] | (counter_written[table_ptr] & (write_gap[table_ptr] == 2'd0)));
  assign table_skip    = valid[table_ptr] & decided[table_ptr] & ~table_caught_up
                       & (~needs_table[table_ptr] | table_launched[table_ptr]);

  // A clear or a modify with no earlier update of its key in flight touches a
  // way that no older write in flight can touch, so it may pass waiting inserts.
  // This keeps a teardown's clear, and so its counter operation, from queueing
  // behind an insert that waits for its counters.
  logic [ENTRIES-1:0] early_oldest;

  always_comb begin
    early_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      early_ready[entry] = valid[entry] & decided[entry] & needs_table[entry] & ~table_launched[entry]
                         & ~claims_way[entry] & ~prev_valid[entry];
    for (int entry = 0; entry < ENTRIES; entry++) begin
      early_oldest[entry] = early_ready[entry] & ~|(early_ready & older[entry]);
      if (early_oldest[entry])
        early_entry = INDEX_W'(entry);
    end
    early_any = |early_ready;
  end

  assign table_offer  = ordered_offer | early_any;
  assign table_entry  = ordered_offer ? table_ptr : early_entry;
  assign bus_op_valid = table_offer | probe_offer;
  assign bus_op       = table_offer ? (frees_way[table_entry] ? OP_CLEAR : OP_WRITE) : OP_PROBE;

  // The fields are selected at the table pointer, the early entry and the
  // probe pointer side by side, and the offers pick among them last, so that
  // the offer logic stays off the wide entry select.
  assign bus_key    = ordered_offer ? entry_key[table_ptr]
                    : early_any     ? entry_key[early_entry]    : entry_key[probe_ptr];
  assign bus_bucket = ordered_offer ? entry_bucket[table_ptr]
                    : early_any     ? entry_bucket[early_entry] : entry_bucket[probe_ptr];
  assign bus_state  = ordered_offer ? entry_state[table_ptr]
                    : early_any     ? entry_state[early_entry]  : entry_state[probe_ptr];
  assign bus_flow   = ordered_offer ? entry_flow[table_ptr]
                    : early_any     ? entry_flow[early_entry]   : entry_flow[probe_ptr];
  assign bus_way      = table_offer ? entry_way[table_entry] : '0;

  always_comb begin
    bus_target = '1;
    if (table_offer) begin
      bus_target = '0;
      bus_target[entry_sub[table_entry]] = 1'b1;
    end
  end

  assign table_taken = bus_op_taken & table_offer;
  assign probe_taken = bus_op_taken & ~table_offer;


  // ==========================================================================
  // Counter operations
  // ==========================================================================
  logic               counter_skip;
  logic               counter_taken;
  logic [INDEX_W-1:0] written_queue [2];
  logic [1:0]         written_count;
  logic [INDEX_W-1:0] written_entry;
  logic [INDEX_W-1:0] written_next;
  logic [1:0]         written_count_next;
  logic [ENTRIES-1:0] clear_due_next;

  assign counter_op_valid     = valid[counter_ptr] & decided[counter_ptr] & ~counter_caught_up
                              & needs_counter[counter_ptr];
  assign counter_skip         = valid[counter_ptr] & decided[counter_ptr] & ~counter_caught_up
                              & ~needs_counter[counter_ptr];
  assign counter_op_decrement = frees_way[counter_ptr];
  assign counter_op_index     = entry_index[counter_ptr];
  assign counter_taken        = counter_op_valid & counter_op_ready;
  assign written_entry        = written_queue[0];

  // The filter finishes operations in order, at most two at a time
  assign written_count_next = written_count + 2'(counter_taken) - 2'(counter_write_done);

  always_comb begin
    written_next = counter_write_done ? written_queue[1] : written_queue[0];
    if (counter_taken && (written_count == 2'd0 || (written_count == 2'd1 && counter_write_done)))
      written_next = counter_ptr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_count <= '0;
    end else begin
      written_count <= written_count_next;
    end
  end

  always_ff @(posedge clk) begin
    written_queue[0] <= written_next;
    if (counter_taken && !(written_count == 2'd0 || (written_count == 2'd1 && counter_write_done)))
      written_queue[1] <= counter_ptr;
  end

  // A teardown's decrement is read in counter order but written only from the
  // cycle after its clear was offered in order or went on the bus. An ordered
  // offer has the bus in its cycle or the next, so a lookup that reads the
  // lowered counter probes after the clear.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      clear_due_next[entry] = clear_due[entry]
                            | (ordered_offer & (table_ptr == INDEX_W'(entry)))
                            | (table_taken & (table_entry == INDEX_W'(entry)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      counter_write_hold <= 1'b0;
    else
      counter_write_hold <= (written_count_next != 2'd0) & frees_way[written_next] & ~clear_due_next[written_next];
  end

  // ==========================================================================
  // Decision, first cycle: probe result corrected for updates in flight
  // ==========================================================================
  logic                         result_valid;
  logic [SUBTABLES*LANE_W-1:0]  result_held;

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= probe_result_valid;
  end

  always_ff @(posedge clk) begin
    if (probe_result_valid)
      result_held <= result_lanes;
  end

  logic                        choose_valid;
  logic                        decision_present;
  logic [1:0]                  decision_sub;
  logic [WAY_W-1:0]            decision_way;

  // The entry to decide is known before its result arrives, so its own
  // fields are taken from the table one cycle ahead.
  logic [INDEX_W-1:0]          decide_next;
  logic [ENTRIES-1:0]          decide_older;
  logic [SUBTABLES-1:0]        decide_same   [ENTRIES];
  logic                        decide_linked;
  logic                        decide_present;
  logic [1:0]                  decide_sub;
  logic [WAY_W-1:0]            decide_way;
  logic [1:0]                  decide_op;

  assign decide_next = choose_valid ? next_index(decide_ptr) : decide_ptr;

  // The same-key entry may be decided in this very cycle
  logic prev_deciding;

  assign prev_deciding = choose_valid & (decide_ptr == prev_index[decide_next]);

  always_ff @(posedge clk) begin
    decide_older   <= older[decide_next] & ~retire_onehot;
    decide_same    <= same_bucket[decide_next];
    decide_linked  <= prev_valid[decide_next];
    decide_present <= prev_deciding ? decision_present : present[prev_index[decide_next]];
    decide_sub     <= prev_deciding ? decision_sub : entry_sub[prev_index[decide_next]];
    decide_way     <= prev_deciding ? decision_way : entry_way[prev_index[decide_next]];
    decide_op      <= entry_op[decide_next];
  end

  logic [SUBTABLES-1:0]        lane_hit;
  logic [WAY_W-1:0]            lane_way   [SUBTABLES];
  logic [WAYS-1:0]             probe_free [SUBTABLES];
  logic [ENTRIES-1:0]          touches;
  logic [ENTRIES-1:0]          latest_touch;
  logic [SUBTABLES*WAYS-1:0]   touched;
  logic [SUBTABLES*WAYS-1:0]   freed;
  logic [WAYS-1:0]             corrected  [SUBTABLES];
  logic [3:0]                  count      [SUBTABLES];
  logic [WAY_W-1:0]            lowest     [SUBTABLES];
  logic                        found;
  logic [1:0]                  found_sub;
  logic [WAY_W-1:0]            found_way;

  // Every older update in flight that claims or frees a way of this update's
  // candidate buckets overrides the probe, the youngest one for each way.
  // Those whose write went on the bus before the probe agree with it anyway.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      touches[entry] = decide_older[entry] & (claims_way[entry] | frees_way[entry])
                     & decide_same[entry][entry_sub[entry]];
    for (int entry = 0; entry < ENTRIES; entry++) begin
      latest_touch[entry] = touches[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (touches[other] & same_place[entry][other] & older[other][entry])
          latest_touch[entry] = 1'b0;
      end
    end
    touched = '0;
    freed   = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      touched = touched | (place[entry] & {(SUBTABLES*WAYS){latest_touch[entry]}});
      freed   = freed | (place[entry] & {(SUBTABLES*WAYS){latest_touch[entry] & frees_way[entry]}});
    end

    // Probe result, corrected
    found_sub = '0;
    found_way = '0;
    for (int sub = SUBTABLES - 1; sub >= 0; sub--) begin
      lane_hit[sub]   = result_held[sub*LANE_W + LANE_HIT];
      lane_way[sub]   = result_held[sub*LANE_W + LANE_WAY_LSB +: WAY_W];
      probe_free[sub] = result_held[sub*LANE_W +: WAYS];
      if (lane_hit[sub]) begin
        found_sub = 2'(sub);
        found_way = lane_way[sub];
      end
    end
    found = |lane_hit;

    for (int sub = 0; sub < SUBTABLES; sub++) begin
      count[sub]  = '0;
      lowest[sub] = '0;
      for (int way = 0; way < WAYS; way++)
        corrected[sub][way] = touched[sub*WAYS + way] ? freed[sub*WAYS + way] : probe_free[sub][way];
      for (int way = 0; way < WAYS; way++)
        count[sub] = count[sub] + 4'(corrected[sub][way]);
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (corrected[sub][way])
          lowest[sub] = WAY_W'(way);
      end
    end

    // An earlier update of the same key decides presence
    if (decide_linked) begin
      found     = decide_present;
      found_sub = decide_sub;
      found_way = decide_way;
    end
  end

  logic [3:0]                  choose_count  [SUBTABLES];
  logic [WAY_W-1:0]            choose_lowest [SUBTABLES];
  logic                        choose_found;
  logic [1:0]                  choose_sub;
  logic [WAY_W-1:0]            choose_way;
  logic [1:0]                  choose_op;

  always_ff @(posedge clk) begin
    if (!rst_n)
      choose_valid <= 1'b0;
    else
      choose_valid <= result_valid;
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      choose_count  <= count;
      choose_lowest <= lowest;
      choose_found  <= found;
      choose_sub    <= found_sub;
      choose_way    <= found_way;
      choose_op     <= decide_op;
    end
  end

  // ==========================================================================
  // Decision, second cycle: outcome
  // ==========================================================================
  logic [SUBTABLES-1:0]        best;
  logic [1:0]                  best_sub;
  logic [WAY_W-1:0]            best_way;
  logic                        table_full;
  logic [STATUS_W-1:0]         decision_status;
  logic                        decision_counter;
  logic                        decision_table;
  logic                        decision_claims;
  logic                        decision_frees;

  always_comb begin
    // Least-loaded bucket, ties to the lowest subtable
    best_sub   = '0;
    best_way   = '0;
    table_full = 1'b1;
    for (int sub = 0; sub < SUBTABLES; sub++) begin
      best[sub] = 1'b1;
      for (int other = 0; other < SUBTABLES; other++) begin
        if (other < sub && choose_count[sub] <= choose_count[other])
          best[sub] = 1'b0;
        if (other > sub && choose_count[sub] < choose_count[other])
          best[sub] = 1'b0;
      end
      if (choose_count[sub] != 4'd0)
        table_full = 1'b0;
    end
    for (int sub = 0; sub < SUBTABLES; sub++) begin
      if (best[sub]) begin
        best_sub = 2'(sub);
        best_way = choose_lowest[sub];
      end
    end

    // Outcome
    decision_status  = STS_OK;
    decision_present = choose_found;
    decision_sub     = choose_sub;
    decision_way     = choose_way;
    decision_counter = 1'b0;
    decision_table   = 1'b0;
    decision_claims  = 1'b0;
    decision_frees   = 1'b0;
    case (choose_op)
      UPD_INSERT: begin
        if (choose_found) begin
          decision_status = STS_EXISTS;
        end else if (table_full) begin
          decision_status = STS_FULL;
        end else begin
          decision_present = 1'b1;
          decision_sub     = best_sub;
          decision_way     = best_way;
          decision_counter = 1'b1;
          decision_table   = 1'b1;
          decision_claims  = 1'b1;
        end
      end
      UPD_TEARDOWN: begin
        decision_present = 1'b0;
        if (choose_found) begin
          decision_counter = 1'b1;
          decision_table   = 1'b1;
          decision_frees   = 1'b1;
        end else begin
          decision_status = STS_ABSENT;
        end
      end
      UPD_MODIFY: begin
        if (choose_found)
          decision_table = 1'b1;
        else
          decision_status = STS_ABSENT;
      end
      default: begin
        decision_status = STS_REJECTED;
      end
    endcase
  end

  // ==========================================================================
  // Retirement and status
  // ==========================================================================
  assign retire = valid[head] & decided[head]
                & (~needs_counter[head] | counter_written[head])
                & (~needs_table[head] | (table_launched[head] & (hold[head] == 3'd0)));

  always_comb begin
    retire_onehot = '0;
    retire_onehot[head] = retire;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_valid     <= 1'b0;
      sts_code      <= '0;
      update_done   <= 1'b0;
      update_failed <= 1'b0;
      flow_added    <= 1'b0;
      flow_removed  <= 1'b0;
    end else begin
      sts_valid     <= retire;
      sts_code      <= retire ? entry_status[head] : '0;
      update_done   <= retire;
      update_failed <= retire & (entry_status[head] != STS_OK);
      flow_added    <= retire & claims_way[head];
      flow_removed  <= retire & frees_way[head];
    end
  end

  // ==========================================================================
  // Pointers and ready
  // ==========================================================================
  logic [INDEX_W:0]   occupancy_next;
  logic [INDEX_W-1:0] tail_next;
  logic               counter_advance;
  logic               table_advance;

  assign occupancy_next  = occupancy + (INDEX_W+1)'(allocate) - (INDEX_W+1)'(retire);
  assign tail_next       = allocate ? next_index(tail) : tail;
  assign counter_advance = counter_taken | counter_skip;
  assign table_advance   = (table_taken & ordered_offer) | table_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      probe_ptr   <= '0;
      decide_ptr  <= '0;
      counter_ptr <= '0;
      table_ptr   <= '0;
      occupancy   <= '0;
      ready_q     <= 1'b0;
      counter_caught_up <= 1'b1;
      table_caught_up   <= 1'b1;
    end else begin
      if (retire)
        head <= next_index(head);
      if (allocate)
        tail <= next_index(tail);
      if (probe_taken)
        probe_ptr <= next_index(probe_ptr);
      if (choose_valid)
        decide_ptr <= next_index(decide_ptr);
      if (counter_advance)
        counter_ptr <= next_index(counter_ptr);
      if (table_advance)
        table_ptr <= next_index(table_ptr);
      counter_caught_up <= counter_advance ? (next_index(counter_ptr) == tail_next) : (counter_caught_up & ~allocate);
      table_caught_up   <= table_advance ? (next_index(table_ptr) == tail_next) : (table_caught_up & ~allocate);
      occupancy <= occupancy_next;
      ready_q   <= clearing ? clear_last : ((occupancy_next + (INDEX_W+1)'(accept)) < (INDEX_W+1)'(ENTRIES));
    end
  end

  // ==========================================================================
  // Entry flags
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid           <= '0;
      hashed          <= '0;
      probed          <= '0;
      decided         <= '0;
      counter_written <= '0;
      table_launched  <= '0;
      clear_due       <= '0;
      latest          <= '0;
      prev_valid      <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (retire_onehot[entry]) begin
          valid[entry]  <= 1'b0;
          latest[entry] <= 1'b0;
        end

        if (key_match[entry] & allocate)
          latest[entry] <= 1'b0;

        // A retired entry's outcome is on the bus and in the probes by now
        if (retire & (prev_index[entry] == head))
          prev_valid[entry] <= 1'b0;

        if (allocate && tail == INDEX_W'(entry)) begin
          valid[entry]           <= 1'b1;
          hashed[entry]          <= 1'b0;
          probed[entry]          <= 1'b0;
          decided[entry]         <= 1'b0;
          counter_written[entry] <= 1'b0;
          table_launched[entry]  <= 1'b0;
          clear_due[entry]       <= 1'b0;
          latest[entry]          <= 1'b1;
          prev_valid[entry]      <= |key_match;
        end

        if (hash_capture && hash_entry == INDEX_W'(entry))
          hashed[entry] <= 1'b1;

        if (probe_taken && probe_ptr == INDEX_W'(entry))
          probed[entry] <= 1'b1;

        if (choose_valid && decide_ptr == INDEX_W'(entry))
          decided[entry] <= 1'b1;

        if (counter_write_done && written_entry == INDEX_W'(entry))
          counter_written[entry] <= 1'b1;

        if (table_taken && table_entry == INDEX_W'(entry))
          table_launched[entry] <= 1'b1;

        if (clear_due_next[entry] & valid[entry])
          clear_due[entry] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Entry contents
  // ==========================================================================
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic load_request;
    logic load_hash;
    logic request_clk;
    logic hash_clk;

    assign load_request = allocate & (tail == INDEX_W'(entry));
    assign load_hash    = hash_capture & (hash_entry == INDEX_W'(entry));

    fse_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (load_request),
      .test_enable (test_enable),
      .gated_clk   (request_clk)
    );

    fse_clock_gate u_hash_gate (
      .clk         (clk),
      .enable      (load_hash),
      .test_enable (test_enable),
      .gated_clk   (hash_clk)
    );

    // Request fields
    logic [1:0]                       op_q;
    logic [KEY_W-1:0]                 key_q;
    logic [STATE_W-1:0]               state_q;
    logic [FLOW_W-1:0]                flow_q;
    logic [INDEX_W-1:0]               prev_q;

    always_ff @(posedge request_clk) begin
      op_q    <= new_op;
      key_q   <= new_key;
      state_q <= new_state;
      flow_q  <= new_flow;
      prev_q  <= key_match_index;
    end

    assign entry_op[entry]    = op_q;
    assign entry_key[entry]   = key_q;
    assign entry_state[entry] = state_q;
    assign entry_flow[entry]  = flow_q;
    assign prev_index[entry]  = prev_q;

    // Hash fields and bucket matches
    logic [FILTER_BANKS*FILTER_W-1:0] index_q;
    logic [SUBTABLES*BUCKET_W-1:0]    bucket_q;
    logic [SUBTABLES-1:0]             same_q [ENTRIES];

    always_ff @(posedge hash_clk) begin
      index_q  <= hash_filter_index;
      bucket_q <= hash_bucket;
      same_q   <= bucket_match;
    end

    assign entry_index[entry]  = index_q;
    assign entry_bucket[entry] = bucket_q;
    for (genvar other = 0; other < ENTRIES; other++) begin : g_same
      assign same_bucket[entry][other] = same_q[other];
    end

    // Entries older than this one
    always_ff @(posedge clk) begin
      if (load_request)
        older[entry] <= valid & ~retire_onehot;
      else
        older[entry] <= older[entry] & ~retire_onehot;
    end

    // Outcome
    always_ff @(posedge clk) begin
      if (choose_valid && decide_ptr == INDEX_W'(entry)) begin
        entry_status[entry]  <= decision_status;
        present[entry]       <= decision_present;
        entry_sub[entry]     <= decision_sub;
        entry_way[entry]     <= decision_way;
        needs_counter[entry] <= decision_counter;
        needs_table[entry]   <= decision_table;
        claims_way[entry]    <= decision_claims;
        frees_way[entry]     <= decision_frees;
        place[entry]         <= (SUBTABLES*WAYS)'(decision_claims | decision_frees) << (32'(decision_sub) * WAYS + 32'(decision_way));
      end
    end

    // Entries that claim or free the same way as this one
    always_ff @(posedge clk) begin
      for (int other = 0; other < ENTRIES; other++) begin
        if (choose_valid && decide_ptr == INDEX_W'(entry))
          same_place[entry][other] <= (entry_sub[other] == decision_sub) & (entry_way[other] == decision_way);
        else if (choose_valid && decide_ptr == INDEX_W'(other))
          same_place[entry][other] <= (entry_sub[entry] == decision_sub) & (entry_way[entry] == decision_way);
      end
    end

    // Timers after the counter write and the table operation
    always_ff @(posedge clk) begin
      if (counter_write_done && written_entry == INDEX_W'(entry))
        write_gap[entry] <= 2'(WRITE_GAP);
      else if (write_gap[entry] != 2'd0)
        write_gap[entry] <= write_gap[entry] - 1'b1;

      if (table_taken && table_entry == INDEX_W'(entry))
        hold[entry] <= 3'(HOLD_CYCLES);
      else if (hold[entry] != 3'd0)
        hold[entry] <= hold[entry] - 1'b1;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // Synthesis defines SYNTHESIS and reads none of this. The checks start at the
  // first reset, because gate simulation begins from random state.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if (allocate)
        assert (!valid[tail]) else $error("allocation into a live entry");
      if (result_valid)
        assert (valid[decide_ptr] & probed[decide_ptr] & !decided[decide_ptr] & !choose_valid) else $error("probe result without a probed entry");
      if (result_valid & prev_valid[decide_ptr])
        assert (valid[prev_index[decide_ptr]] & decided[prev_index[decide_ptr]]) else $error("same-key entry gone before the decision");
      if (counter_write_done)
        assert (written_count != 2'd0) else $error("counter write without an operation");
      if (counter_write_done & frees_way[written_entry])
        assert (clear_due[written_entry]) else $error("decrement written before its clear was due");
    end
  end
`endif

endmodule
