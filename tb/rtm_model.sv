// Mandovi-RTM reference model

`timescale 1ns/1ps

module rtm_model;

  localparam int ROWS = 131072;
  localparam int LAST_ROW = ROWS - 1;
  localparam int COUNT_MAX = 32767;
  localparam int LANES = 32;
  localparam int CHANNELS = 256;
  localparam int ENTRIES = 4096;
  localparam int HYPOTHESES = 32;
  localparam int EVENTS = 65536;
  localparam int WINDOW = 8192;

  // Activations and targeted commands are replayed this many cycles late, so
  // that a round clear, which is only seen when its periodic command reaches
  // the pins, is known before the activations around it are counted.
  localparam int REPLAY_DELAY = 160;

  // Reset values of TOKEN_CAP and DRAIN_TIMEOUT
  localparam int TOKEN_CAP_DEFAULT = 192;
  localparam int DRAIN_TIMEOUT_DEFAULT = 4360;

  // A wrapping periodic command first seen at the pins in cycle m clears
  // its bank for every activation at the pins in cycle m - 3 or later (taken
  // at edge m - 2). Activations up to clear_lead_max cycles before that may
  // or may not see the clear, because the visit that wrapped the pointer came
  // earlier by a time that depends on the port's traffic.
  int unsigned clear_lead_max = 128;

  // Cycles from the activation at the pins (edge 1) to the queue insert
  localparam int INSERT_EDGE = 5;

  // Fewest cycles from a crossing activation to its first targeted command
  // at the pins: queue insert (5 edges after the band's), the pop (1), and
  // the port's command register, the band's clamp register and its command
  // register (3). The token loop is not among them, because a port may hold
  // a grant from an earlier request while its last command waits, and sends
  // in the pop's cycle if that command's accept arrives then. With no grant
  // held, the request and the token loop add 8 cycles.
  int unsigned targeted_latency_min = 9;

  // Cycles from each lane's latest first-served crossing to its first
  // targeted command at the pins
  int unsigned first_latency [LANES];

  // configuration; a THRESHOLD change is known only as a range of values
  // from a cycle on, because the ring's transfer to the core takes a while
  int unsigned threshold_low [8];
  int unsigned threshold_high [8];
  int unsigned threshold_cycle [8][16];
  int unsigned threshold_from [8][16];
  int unsigned threshold_to [8][16];
  int unsigned threshold_changes [8];
  int unsigned row_step;
  bit part_row_step_set [8];
  int unsigned part_row_step [8];
  int unsigned demand_level;
  int unsigned credit_limit;
  bit part_credit_limit_set [8];
  int unsigned part_credit_limit [8];
  int unsigned refresh_time;
  int unsigned token_cap;
  int unsigned depth_low;
  int unsigned depth_high;
  bit periodic_strict;
  int unsigned demand [CHANNELS];

  // results
  int unsigned errors;
  int unsigned ambiguities;
  int unsigned activations_counted;
  int unsigned crossings;
  int unsigned refusals;
  int unsigned refusals_part [8];
  int unsigned assumed_reservations;
  int unsigned duplicates;
  int unsigned periodic_seen;
  int unsigned targeted_seen;
  int unsigned accepts_seen;
  int unsigned paybacks;

  // tracker: hypotheses of the four ways of every bank
  int unsigned hyp_count [LANES][128];
  int unsigned hyp_row [LANES][128][HYPOTHESES][4];
  int unsigned hyp_level [LANES][128][HYPOTHESES][4];
  bit hyp_clear [LANES][128][HYPOTHESES];

  // round clears seen at the pins, not yet applied to the replay
  int unsigned clear_pending [LANES][128];
  bit hyp_consumed [LANES][128][HYPOTHESES];
  int unsigned clear_set_low [LANES][128];
  int unsigned clear_set_high [LANES][128];

  // Cycles in which a lane is in depth discovery: every crossing is
  // reserved as tentative
  int unsigned discovery_from [LANES];
  int unsigned discovery_until [LANES];

  function automatic bit discovery(int unsigned lane, int unsigned cycle);
    return cycle >= discovery_from[lane] && cycle <= discovery_until[lane];
  endfunction

  // Cycles in which the bench held a lane's port with a targeted command
  // waiting at the pins, so that no further entry could be popped
  int unsigned frozen_from [LANES];
  int unsigned frozen_until [LANES];

  function automatic bit frozen(int unsigned lane, int unsigned cycle);
    return cycle >= frozen_from[lane] && cycle <= frozen_until[lane];
  endfunction

  // Lanes whose queue the bench keeps full. A refused row keeps its count and
  // crosses again at its next activation, so the tracker cannot be followed
  // without the queue's pop times. Every activation of such a lane is taken
  // as a possible entry instead, and each targeted command must match one
  // of them, r-1 before r+1, though not in the order of the activations.
  // A row has at most two entries with no command at the pins yet: one in
  // the queue and one in the port's targeted slot.
  // From saturated_from on, the lane's targeted slot holds an entry at every
  // grant, and REFUSE_COUNT of its partition is only bounded below.
  // Once the activations stop at saturated_until the queue drains, so the
  // slot is known to hold an entry only until the lane's first targeted
  // command at the pins from that cycle on. The lane's order checks after
  // that command are counted in saturated_unjudged and not judged.
  bit saturated [LANES];
  int unsigned saturated_from [LANES];
  int unsigned saturated_until [LANES];
  bit saturated_spent [LANES];
  int unsigned saturated_unjudged;
  bit refusals_open [8];

  // expected queue entries per lane
  typedef struct {
    int unsigned channel;
    int unsigned bank;
    int unsigned row;
    int unsigned crossed;
    bit optional;
    bit tentative;
    bit skipped;
    bit seen_low;
    bit seen_high;
    int unsigned first_seen;
    bit seen_any;
  } entry_t;

  entry_t entry [LANES][ENTRIES];
  int unsigned entry_head [LANES];
  int unsigned entry_tail [LANES];
  int unsigned reserve_cycle [LANES];
  bit reserve_valid [LANES];

  // replay queues
  int unsigned act_time [EVENTS];
  int unsigned act_lane [EVENTS];
  int unsigned act_channel [EVENTS];
  int unsigned act_bank [EVENTS];
  int unsigned act_row [EVENTS];
  int unsigned act_head;
  int unsigned act_tail;
  int unsigned obs_time [EVENTS];
  int unsigned obs_lane [EVENTS];
  int unsigned obs_channel [EVENTS];
  int unsigned obs_bank [EVENTS];
  int unsigned obs_row [EVENTS];
  int unsigned obs_head;
  int unsigned obs_tail;

  // periodic refresh state per bank and channel
  int unsigned bank_pointer [CHANNELS][16];
  int unsigned bank_credit [CHANNELS][16];
  int unsigned visit_bank [CHANNELS];
  int unsigned pending_count [CHANNELS];
  int unsigned pending_bank [CHANNELS][2];
  int unsigned pending_row [CHANNELS][2];
  bit pending_wrap [CHANNELS][2];
  bit pending_urgent [CHANNELS][2];
  int unsigned periodic_count [CHANNELS];
  int unsigned periodic_last [CHANNELS];
  int unsigned periodic_history [CHANNELS][8];
  int unsigned visits_made [CHANNELS];

  // The model runs a visit when its first command reaches the pins, with
  // the demand of that cycle, but the port may hold a visit decided before a
  // change of demand for many cycles. The first visit after a change is
  // therefore run with the old level, and where the old level gave an urgent
  // refresh at the credit limit and the new one a pay-back, the channel's
  // next command may still be the pay-back's second. Only a change from high
  // to low demand with the bank at the credit limit is resolved this way.
  bit level_old_open [CHANNELS];
  int unsigned level_old [CHANNELS];
  bit payback_open [CHANNELS];
  int unsigned payback_bank [CHANNELS];

  // A port with two or more expiries waiting on any of its channels pays
  // nothing back. The port's state is sampled one cycle before the decision,
  // which comes between the lane's last periodic send and the visit's first
  // command at the pins, so the model judges it from both ends of that span.
  // Where neither bound decides, the visit is run as one refresh and left
  // open, and the channel's next command settles it as for a change of
  // demand.
  localparam int BEHIND_NOT = 0;
  localparam int BEHIND_SURE = 1;
  localparam int BEHIND_EITHER = 2;
  bit payback_unsure [CHANNELS];
  int unsigned payback_paid;
  int unsigned payback_held;
  int unsigned payback_unsure_visits;
  int unsigned payback_unsure_paid;

  // Lower bound on the expiries. After a partition reset every channel runs
  // at scale 4 until a sensor code arrives, so while no code has come and
  // REF_INTERVAL has not been written in the run, the channels
  // expire exactly REF_INTERVAL / 4 apart from a first expiry that comes
  // before the partition's first periodic command. Elsewhere the model has
  // no lower bound.
  bit interval_written [8];
  bit sensors_quiet [8];
  bit first_command_known [8];
  int unsigned first_command [8];
  bit expiry_lost [CHANNELS];

  // Fewest cycles between two visits of a channel, and the cycle from which
  // visits are counted. Silent (postponed) visits leave nothing at the pins,
  // so the model bounds their number by the time that has passed.
  int unsigned visit_interval_min;
  int unsigned visit_start [CHANNELS];

  // Upper bound on the expiries waiting in each channel, for the allowance
  // of two periodic refreshes in a row. The channels of a partition start
  // their timers together and no two expiries of a channel come closer than
  // visit_interval_min, so the model counts expiries at that interval from
  // one interval before the partition's first periodic command, and takes
  // the visits seen at the pins from them. The first expiry may come well
  // before the first command, because the timers run through the reload
  // while cfg_stop holds the visits back (about 100 cycles at power-up).
  // Because the phase is taken from commands at the pins and the port
  // chooses its command at the grant, a bound on the estimated phase falls
  // below the true count for a few cycles around each expiry. Each expiry
  // is therefore counted EXPIRY_LEAD cycles before its estimated time, and
  // with that lead the bound is not below the true count while the first
  // command comes within an interval of the first expiry. It is above it
  // by up to one expiry at all times, by one more within the lead of an
  // expiry, by one more after a change of the interval or once
  // a channel may have lost expiries at 15, by the silent visits of high
  // demand, and by every expiry that a longer scale skips. The allowance
  // therefore covers a port with one expiry waiting on some channel. A
  // channel seen with more visits than the bound's expiries shows a later
  // first command, and the partition's count is then raised to match.

  // Lead of a counted expiry. The grant is 3 edges ahead of the pins, and
  // the first command trails its expiry by a further 3 cycles for the
  // visit and 10 edges from the request register to the pins, which the
  // phase does not see. The lead covers the 16 cycles of both.
  localparam int EXPIRY_LEAD = 16;

  bit expiry_known [8];
  int unsigned expiry_from [8];
  int unsigned expiry_base [8];
  int unsigned expiry_interval [8];
  int unsigned expiry_given_up [CHANNELS];

  // accepts at the pins for the token window
  int unsigned accept_window [WINDOW];
  int unsigned accept_sum;
  int unsigned accept_last_cycle;
  int unsigned accept_peak;

  // ring register copy
  int unsigned ring_value [11][16];

  // Order of the two kinds on each port: the kind of the last command seen
  // (0 none, 1 periodic, 2 targeted), and periodic commands that followed a
  // periodic one, checked once the activations before them are replayed
  int unsigned port_last_kind [LANES];
  bit order_check;
  int unsigned order_time [EVENTS];
  int unsigned order_lane [EVENTS];
  bit order_after_periodic [EVENTS];
  bit order_urgent [EVENTS];
  bit order_behind [EVENTS];

  // Periodic commands in a row that each passed a targeted refresh that was
  // surely ready. A command whose pass is not sure restarts the count, so it
  // is never above the port's own.
  int unsigned port_run [LANES];
  int unsigned run_checked;
  int unsigned order_head;
  int unsigned order_tail;
  int unsigned order_checked;
  int unsigned order_allowed;

  // Partitions whose channels all keep one interval from their reset, so
  // that every channel expires in the same cycles. There the most visits
  // seen on any channel is a lower bound on every channel's expiries, from
  // the cycle of the command that showed it.
  localparam int PROOFS = 1024;
  localparam int SEND_LEAD = 64;
  bit lockstep [8];
  int unsigned visits_high [8];
  int unsigned visits_shown [8][PROOFS];
  int unsigned lane_last_channel [LANES];
  int unsigned lane_periodic_cycle [LANES];
  int unsigned rotation_checked [LANES];
  int unsigned alternation_checked [LANES];
  // A lane's first round after its reset: the channel of its next periodic
  // command, and the channel it visited last before the reset
  bit first_round_open [LANES];
  int unsigned first_round_next [LANES];
  int unsigned first_round_from [LANES];
  int unsigned first_rounds_checked [LANES];
  int unsigned first_rounds_moved [LANES];
  // Targeted refreshes that followed a periodic one while two or more
  // expiries of the lane were not yet sent
  int unsigned alternations [LANES];
  // Periodic commands since the lane's last targeted one, and targeted
  // commands checked against the run of seven while a channel was behind
  int unsigned periodic_since [LANES];
  int unsigned behind_checked [LANES];

  function automatic void set_threshold(int unsigned part, int unsigned cycle,
                                        int unsigned low, int unsigned high);
    int unsigned n;
    n = threshold_changes[part];
    if (n == 16) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 15; i++) begin
        threshold_cycle[part][i] = threshold_cycle[part][i + 1];
        threshold_from[part][i] = threshold_from[part][i + 1];
        threshold_to[part][i] = threshold_to[part][i + 1];
      end
      n = 15;
    end
    threshold_cycle[part][n] = cycle;
    threshold_from[part][n] = low;
    threshold_to[part][n] = high;
    threshold_changes[part] = n + 1;
  endfunction

  function automatic void threshold_at(int unsigned part, int unsigned cycle,
                                       output int unsigned low, output int unsigned high);
    low = threshold_low[part];
    high = threshold_high[part];
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++)
      if (i < threshold_changes[part] && threshold_cycle[part][i] <= cycle) begin
        low = threshold_from[part][i];
        high = threshold_to[part][i];
      end
  endfunction

  function automatic int unsigned part_of_lane(int unsigned lane);
    return (lane < 16) ? lane / 2 : (lane - 16) / 2;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL model: %s", text);
  endfunction

  // Start from reset

  // The bench's cycle, for the resets below
  int unsigned now;

  function automatic void reset_lane(int unsigned lane);
    /* verilator unroll_disable */
    for (int b = 0; b < 128; b++) begin
      hyp_count[lane][b] = 1;
      /* verilator unroll_disable */
      for (int w = 0; w < 4; w++) begin
        hyp_row[lane][b][0][w] = 0;
        hyp_level[lane][b][0][w] = 0;
      end
      hyp_clear[lane][b][0] = 0;
      hyp_consumed[lane][b][0] = 0;
      clear_pending[lane][b] = 0;
    end
    entry_head[lane] = entry_tail[lane];
    reserve_valid[lane] = 0;
    port_last_kind[lane] = 0;
    port_run[lane] = 0;
    periodic_since[lane] = 0;
    first_round_open[lane] = 1;
    first_round_next[lane] = 0;
    first_round_from[lane] = lane_last_channel[lane];
    lane_last_channel[lane] = 7;
    lane_periodic_cycle[lane] = 0;
  endfunction

  function automatic void reset_channel(int unsigned channel);
    /* verilator unroll_disable */
    for (int b = 0; b < 16; b++) begin
      bank_pointer[channel][b] = 0;
      bank_credit[channel][b] = 0;
    end
    visit_bank[channel] = 0;
    pending_count[channel] = 0;
    periodic_count[channel] = 0;
    visits_made[channel] = 0;
    level_old_open[channel] = 0;
    payback_open[channel] = 0;
    payback_unsure[channel] = 0;
    expiry_lost[channel] = 0;
    visit_start[channel] = now;
    expiry_given_up[channel] = 0;
  endfunction

  // Drop all expected state of one partition after its reset. Activations
  // still waiting for replay are dropped with it.
  function automatic void reset_partition(int unsigned part);
    int unsigned lanes [4];
    lanes[0] = 2 * part;
    lanes[1] = 2 * part + 1;
    lanes[2] = 16 + 2 * part;
    lanes[3] = 17 + 2 * part;
    expiry_known[part] = 0;
    first_command_known[part] = 0;
    sensors_quiet[part] = 1;
    lockstep[part] = 0;
    visits_high[part] = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      reset_lane(lanes[i]);
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        reset_channel(8 * lanes[i] + k);
    end
  endfunction

  // A partition reset keeps REFUSE_COUNT and the allocator's pointer, which
  // only a core reset or the flush of a lost rail clears
  function automatic void reset_all();
    act_head = act_tail;
    obs_head = obs_tail;
    order_head = order_tail;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      reset_partition(p);
    /* verilator unroll_disable */
    for (int i = 0; i < WINDOW; i++)
      accept_window[i] = 0;
    accept_sum = 0;
  endfunction

  // Allocator's round-robin pointer: the first partition served when every
  // partition asks in one cycle with one token free. Each denial moves it,
  // so the model knows it only from a reset or a flush until the next
  // contention.
  int unsigned token_pointer;
  bit token_pointer_known;

  // Counts in the ring stations that a core reset clears
  function automatic void clear_counts();
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      refusals_part[p] = 0;
    token_pointer = 0;
    token_pointer_known = 1;
  endfunction

  // Flush after a lost rail: everything taken before it is replayed, then
  // the refusal counts and the allocator's pointer restart
  function automatic void rail_flush();
    flush();
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      refusals_part[p] = 0;
    token_pointer = 0;
    token_pointer_known = 1;
  endfunction

  function automatic void token_contention();
    token_pointer_known = 0;
  endfunction

  function automatic void set_ring_defaults();
    /* verilator unroll_disable */
    for (int s = 0; s < 11; s++)
      for (int a = 0; a < 16; a++)
        ring_value[s][a] = 0;
    /* verilator unroll_disable */
    for (int s = 0; s < 8; s++) begin
      ring_value[s][0] = 4096;
      ring_value[s][1] = 2048;
      ring_value[s][2] = 12;
      ring_value[s][3] = 8;
      ring_value[s][4] = 200;
      ring_value[s][5] = 'h60;
      ring_value[s][6] = 'hA0;
      ring_value[s][7] = 4;
    end
    ring_value[8][0] = TOKEN_CAP_DEFAULT;
    ring_value[9][0] = 'hFE;
    ring_value[10][1] = DRAIN_TIMEOUT_DEFAULT;
    ring_value[10][2] = 16;
    ring_value[10][3] = 34375;
    ring_value[10][5] = 4096;
  endfunction

  initial begin
    errors = 0;
    ambiguities = 0;
    activations_counted = 0;
    crossings = 0;
    refusals = 0;
    assumed_reservations = 0;
    duplicates = 0;
    periodic_seen = 0;
    targeted_seen = 0;
    accepts_seen = 0;
    paybacks = 0;
    payback_paid = 0;
    payback_held = 0;
    payback_unsure_visits = 0;
    payback_unsure_paid = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      interval_written[p] = 0;
    act_head = 0;
    act_tail = 0;
    obs_head = 0;
    obs_tail = 0;
    order_head = 0;
    order_tail = 0;
    order_checked = 0;
    order_allowed = 0;
    saturated_unjudged = 0;
    run_checked = 0;
    order_check = 1;
    accept_last_cycle = 0;
    accept_peak = 0;
    /* verilator unroll_disable */
    for (int g = 0; g < LANES; g++) begin
      entry_head[g] = 0;
      entry_tail[g] = 0;
      reserve_cycle[g] = 0;
      discovery_from[g] = 1;
      discovery_until[g] = 0;
      frozen_from[g] = 1;
      frozen_until[g] = 0;
      saturated[g] = 0;
      saturated_from[g] = 0;
      saturated_until[g] = 32'hFFFF_FFFF;
      saturated_spent[g] = 0;
      port_run[g] = 0;
      rotation_checked[g] = 0;
      alternation_checked[g] = 0;
      alternations[g] = 0;
      periodic_since[g] = 0;
      behind_checked[g] = 0;
      first_rounds_checked[g] = 0;
      first_rounds_moved[g] = 0;
      lane_last_channel[g] = 7;
    end
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      refusals_open[p] = 0;
      threshold_low[p] = 4096;
      threshold_high[p] = 4096;
      threshold_changes[p] = 0;
    end
    row_step = 4;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      part_row_step_set[p] = 0;
      part_credit_limit_set[p] = 0;
    end
    demand_level = 12;
    credit_limit = 8;
    refresh_time = 200;
    token_cap = TOKEN_CAP_DEFAULT;
    depth_low = 6;
    depth_high = 32;
    periodic_strict = 1;
    visit_interval_min = 0;
    now = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < CHANNELS; c++) begin
      demand[c] = 0;
      periodic_last[c] = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < 8; i++)
        periodic_history[c][i] = 0;
    end
    set_ring_defaults();
    reset_all();
    clear_counts();
  end

  // Record an activation that the band took

  function automatic void activation(int unsigned cycle, int unsigned lane,
                                     int unsigned channel, int unsigned bank,
                                     int unsigned row);
    if (act_tail - act_head >= EVENTS) begin
      fail("activation replay queue overflow");
      return;
    end
    act_time[act_tail % EVENTS] = cycle;
    act_lane[act_tail % EVENTS] = lane;
    act_channel[act_tail % EVENTS] = channel;
    act_bank[act_tail % EVENTS] = bank;
    act_row[act_tail % EVENTS] = row;
    act_tail++;
  endfunction

  // Record a targeted command at the pins

  function automatic void targeted(int unsigned cycle, int unsigned lane,
                                   int unsigned channel, int unsigned bank,
                                   int unsigned row);
    targeted_seen++;
    check_alternation(cycle, lane);
    port_last_kind[lane] = 2;
    periodic_since[lane] = 0;
    obs_time[obs_tail % EVENTS] = cycle;
    obs_lane[obs_tail % EVENTS] = lane;
    obs_channel[obs_tail % EVENTS] = channel;
    obs_bank[obs_tail % EVENTS] = bank;
    obs_row[obs_tail % EVENTS] = row;
    obs_tail++;
  endfunction

  // Queue occupancy bounds at an insert

  // An entry is surely popped once one of its commands was seen at or before
  // the cycle in question. At most one entry, the oldest real one not yet
  // seen, can be popped and in progress with no command at the pins, because
  // a port sends a command only in or after the cycle of the previous one's
  // accept, when that one has left the pins. A port may hold the grant for
  // its next command earlier, but a grant pops nothing.
  function automatic void occupancy(int unsigned lane, int unsigned cycle,
                                    int unsigned older_than,
                                    output int unsigned upper,
                                    output int unsigned lower);
    int unsigned mandatory;
    upper = 0;
    mandatory = 0;
    /* verilator unroll_disable */
    for (int unsigned i = entry_head[lane]; i != entry_tail[lane]; i++) begin
      int unsigned k;
      k = i % ENTRIES;
      if (entry[lane][k].skipped || entry[lane][k].crossed >= older_than)
        continue;
      if (entry[lane][k].seen_any && entry[lane][k].first_seen <= cycle)
        continue;
      upper++;
      if (!entry[lane][k].optional && !entry[lane][k].tentative)
        mandatory++;
    end
    lower = (mandatory > 0 && !frozen(lane, cycle)) ? mandatory - 1 : mandatory;
  endfunction

  // Duplicate test at the insert: 0 inserted, 1 duplicate, 2 either
  function automatic int unsigned duplicate_state(int unsigned lane,
                                                  int unsigned cycle,
                                                  int unsigned channel,
                                                  int unsigned bank,
                                                  int unsigned row);
    bit blocked_mandatory;
    int unsigned result;
    result = 0;
    blocked_mandatory = frozen(lane, cycle);
    /* verilator unroll_disable */
    for (int unsigned i = entry_head[lane]; i != entry_tail[lane]; i++) begin
      int unsigned k;
      k = i % ENTRIES;
      if (entry[lane][k].skipped)
        continue;
      if (entry[lane][k].seen_any && entry[lane][k].first_seen <= cycle) begin
        continue;
      end
      if (entry[lane][k].channel == channel && entry[lane][k].bank == bank &&
          entry[lane][k].row == row) begin
        if (!entry[lane][k].optional && !entry[lane][k].tentative &&
            blocked_mandatory)
          return 1;
        result = 2;
        if (!entry[lane][k].optional && !entry[lane][k].tentative && !blocked_mandatory) begin
          // it may be the entry in progress
          result = 2;
        end
      end
      if (!entry[lane][k].optional && !entry[lane][k].tentative)
        blocked_mandatory = 1;
    end
    return result;
  endfunction

  // Apply one activation to one hypothesis of a bank
  function automatic void update_ways(int unsigned lane, int unsigned key,
                                      int unsigned h, int unsigned row,
                                      output int unsigned way,
                                      output int unsigned level,
                                      output int unsigned others_low);
    int unsigned hit;
    int unsigned low;
    hit = 4;
    if (hyp_clear[lane][key][h]) begin
      /* verilator unroll_disable */
      for (int w = 0; w < 4; w++)
        hyp_level[lane][key][h][w] = 0;
      hyp_clear[lane][key][h] = 0;
    end
    /* verilator unroll_disable */
    for (int w = 0; w < 4; w++)
      if (hit == 4 && hyp_level[lane][key][h][w] != 0 && hyp_row[lane][key][h][w] == row)
        hit = w;
    if (hit != 4) begin
      way = hit;
      level = hyp_level[lane][key][h][hit] + 1;
    end else begin
      low = 0;
      /* verilator unroll_disable */
      for (int w = 1; w < 4; w++)
        if (hyp_level[lane][key][h][w] < hyp_level[lane][key][h][low])
          low = w;
      way = low;
      level = hyp_level[lane][key][h][low] + 1;
    end
    if (level > COUNT_MAX)
      level = COUNT_MAX;
    others_low = COUNT_MAX + 1;
    /* verilator unroll_disable */
    for (int w = 0; w < 4; w++)
      if (w != way && hyp_level[lane][key][h][w] < others_low)
        others_low = hyp_level[lane][key][h][w];
  endfunction

  function automatic void merge_hypotheses(int unsigned lane, int unsigned key);
    int unsigned kept;
    kept = 0;
    /* verilator unroll_disable */
    for (int unsigned h = 0; h < hyp_count[lane][key]; h++) begin
      bit same;
      same = 0;
      /* verilator unroll_disable */
      for (int unsigned j = 0; j < kept && !same; j++) begin
        bit equal;
        equal = (hyp_clear[lane][key][j] == hyp_clear[lane][key][h]) &&
                (hyp_consumed[lane][key][j] == hyp_consumed[lane][key][h]);
        /* verilator unroll_disable */
        for (int w = 0; w < 4; w++)
          if (hyp_level[lane][key][j][w] != hyp_level[lane][key][h][w] ||
              (hyp_level[lane][key][j][w] != 0 &&
               hyp_row[lane][key][j][w] != hyp_row[lane][key][h][w]))
            equal = 0;
        if (equal)
          same = 1;
      end
      if (!same) begin
        /* verilator unroll_disable */
        for (int w = 0; w < 4; w++) begin
          hyp_row[lane][key][kept][w] = hyp_row[lane][key][h][w];
          hyp_level[lane][key][kept][w] = hyp_level[lane][key][h][w];
        end
        hyp_clear[lane][key][kept] = hyp_clear[lane][key][h];
        hyp_consumed[lane][key][kept] = hyp_consumed[lane][key][h];
        kept++;
      end
    end
    hyp_count[lane][key] = kept;
  endfunction

  // Fork the hypotheses of a bank where a round clear may have been set
  // before this activation took it. A hypothesis that has taken the clear
  // is marked consumed until the clear is certain for every hypothesis.
  function automatic void apply_clear(int unsigned lane, int unsigned key,
                                      int unsigned cycle);
    if (!clear_pending[lane][key])
      return;
    if (cycle >= clear_set_high[lane][key]) begin
      /* verilator unroll_disable */
      for (int unsigned h = 0; h < hyp_count[lane][key]; h++) begin
        if (!hyp_consumed[lane][key][h])
          hyp_clear[lane][key][h] = 1;
        hyp_consumed[lane][key][h] = 0;
      end
      clear_pending[lane][key] = 0;
    end else if (cycle >= clear_set_low[lane][key]) begin
      int unsigned n;
      n = hyp_count[lane][key];
      /* verilator unroll_disable */
      for (int unsigned h = 0; h < n; h++) begin
        if (hyp_consumed[lane][key][h])
          continue;
        if (hyp_count[lane][key] >= HYPOTHESES) begin
          fail($sformatf("lane %0d bank %0d: too many round-clear hypotheses", lane, key));
          return;
        end
        /* verilator unroll_disable */
        for (int w = 0; w < 4; w++) begin
          hyp_row[lane][key][hyp_count[lane][key]][w] = hyp_row[lane][key][h][w];
          hyp_level[lane][key][hyp_count[lane][key]][w] = hyp_level[lane][key][h][w];
        end
        hyp_clear[lane][key][hyp_count[lane][key]] = 1;
        hyp_consumed[lane][key][hyp_count[lane][key]] = 1;
        hyp_count[lane][key]++;
      end
    end
  endfunction

  function automatic void add_entry(int unsigned lane, int unsigned cycle,
                                    int unsigned channel, int unsigned bank,
                                    int unsigned row, bit optional,
                                    bit tentative);
    int unsigned k;
    if (entry_tail[lane] - entry_head[lane] >= ENTRIES) begin
      fail("entry list overflow");
      return;
    end
    k = entry_tail[lane] % ENTRIES;
    entry[lane][k].channel = channel;
    entry[lane][k].bank = bank;
    entry[lane][k].row = row;
    entry[lane][k].crossed = cycle;
    entry[lane][k].optional = optional;
    entry[lane][k].tentative = tentative;
    entry[lane][k].skipped = 0;
    entry[lane][k].seen_low = (row == 0);
    entry[lane][k].seen_high = (row == LAST_ROW);
    entry[lane][k].seen_any = 0;
    entry[lane][k].first_seen = 0;
    entry_tail[lane]++;
  endfunction

  function automatic void replay_activation(int unsigned cycle, int unsigned lane,
                                            int unsigned channel, int unsigned bank,
                                            int unsigned row);
    int unsigned key;
    int unsigned part;
    int unsigned insert;
    int unsigned n;
    bit cross_any;
    bit cross_all;
    int unsigned cross_row;
    bit reserve;
    int unsigned upper;
    int unsigned lower;
    int unsigned low_threshold;
    int unsigned high_threshold;
    int unsigned way [HYPOTHESES];
    int unsigned level [HYPOTHESES];
    int unsigned low [HYPOTHESES];
    bit crossed [HYPOTHESES];

    key = channel * 16 + bank;
    part = part_of_lane(lane);
    insert = cycle + INSERT_EDGE;
    activations_counted++;
    if (saturated[lane]) begin
      int unsigned unseen;

      // Allow a row twice before its first command, because a row popped
      // into the targeted slot no longer blocks its insert, and its own
      // command may reach the pins long after it crosses again
      unseen = 0;
      /* verilator unroll_disable */
      for (int unsigned i = entry_head[lane]; i != entry_tail[lane]; i++)
        if (!entry[lane][i % ENTRIES].skipped && !entry[lane][i % ENTRIES].seen_any &&
            entry[lane][i % ENTRIES].channel == channel && entry[lane][i % ENTRIES].bank == bank &&
            entry[lane][i % ENTRIES].row == row)
          unseen++;
      if (unseen < 2)
        add_entry(lane, cycle, channel, bank, row, 1, 0);
      return;
    end

    threshold_at(part, cycle, low_threshold, high_threshold);
    apply_clear(lane, key, cycle);
    n = hyp_count[lane][key];
    cross_any = 0;
    cross_all = 1;
    /* verilator unroll_disable */
    for (int unsigned h = 0; h < n; h++) begin
      update_ways(lane, key, h, row, way[h], level[h], low[h]);
      if (level[h] >= high_threshold)
        crossed[h] = 1;
      else if (level[h] < low_threshold)
        crossed[h] = 0;
      else begin
        fail($sformatf("lane %0d: count %0d of row %0d is between the possible thresholds %0d and %0d",
                       lane, level[h], row, low_threshold, high_threshold));
        ambiguities++;
        crossed[h] = 0;
      end
      cross_any |= crossed[h];
      cross_all &= crossed[h];
    end
    if (cross_any && !cross_all) begin
      fail($sformatf("lane %0d channel %0d bank %0d row %0d at cycle %0d: crossing depends on the round-clear time (set between cycles %0d and %0d)",
                     lane, channel, bank, row, cycle, clear_set_low[lane][key], clear_set_high[lane][key]));
      ambiguities++;
    end

    // Reserve a queue slot
    reserve = 0;
    if (cross_any) begin
      crossings++;
      occupancy(lane, insert - 1, cycle - 1, upper, lower);
      if (reserve_valid[lane] && reserve_cycle[lane] + 1 == cycle) begin
        upper++;
        lower++;
      end
      if (discovery(lane, cycle)) begin
        reserve = 1;
      end else if (upper < depth_low) begin
        reserve = 1;
      end else if (lower >= depth_high) begin
        reserve = 0;
      end else begin
        // The queue may be full only if its depth is small. Take the slot as
        // reserved; the bench compares every partition's REFUSE_COUNT with
        // the model's refusals at the end of the run.
        assumed_reservations++;
        reserve = 1;
      end
    end

    // Write the ways back
    /* verilator unroll_disable */
    for (int unsigned h = 0; h < n; h++) begin
      hyp_row[lane][key][h][way[h]] = row;
      if (!crossed[h])
        hyp_level[lane][key][h][way[h]] = level[h];
      else if (reserve)
        hyp_level[lane][key][h][way[h]] = low[h];
      else
        hyp_level[lane][key][h][way[h]] = high_threshold;
    end
    if (n > 1)
      merge_hypotheses(lane, key);

    if (!cross_any)
      return;
    if (!reserve) begin
      refusals++;
      refusals_part[part]++;
      return;
    end
    reserve_valid[lane] = 1;
    reserve_cycle[lane] = cycle;

    // Insert or drop as a duplicate
    if (discovery(lane, cycle)) begin
      add_entry(lane, cycle, channel, bank, row, 0, 1);
      return;
    end
    case (duplicate_state(lane, insert - 1, channel, bank, row))
      0: add_entry(lane, cycle, channel, bank, row, 0, 0);
      1: duplicates++;
      default: add_entry(lane, cycle, channel, bank, row, 1, 0);
    endcase
  endfunction

  // Match a targeted command with the oldest open entry of its lane. An
  // optional entry that does not match was a duplicate and is passed over.
  function automatic void replay_targeted(int unsigned cycle, int unsigned lane,
                                          int unsigned channel, int unsigned bank,
                                          int unsigned row);
    port_run[lane] = 0;
    if (saturated[lane] && cycle >= saturated_until[lane])
      saturated_spent[lane] = 1;
    /* verilator unroll_disable */
    for (int unsigned i = entry_head[lane]; i != entry_tail[lane]; i++) begin
      int unsigned k;
      bit low_match;
      bit high_match;
      bit partial;
      k = i % ENTRIES;
      if (entry[lane][k].skipped)
        continue;
      if (entry[lane][k].seen_low && entry[lane][k].seen_high)
        continue;
      low_match = !entry[lane][k].seen_low && entry[lane][k].row != 0 &&
                  row == entry[lane][k].row - 1;
      high_match = !entry[lane][k].seen_high && entry[lane][k].row != LAST_ROW &&
                   row == entry[lane][k].row + 1;
      partial = entry[lane][k].seen_any;
      if (entry[lane][k].channel == channel && entry[lane][k].bank == bank &&
          (low_match || high_match)) begin
        if (low_match)
          entry[lane][k].seen_low = 1;
        else
          entry[lane][k].seen_high = 1;
        if (!entry[lane][k].seen_any) begin
          entry[lane][k].seen_any = 1;
          entry[lane][k].first_seen = cycle;
          first_latency[lane] = cycle - entry[lane][k].crossed;
          if (cycle < entry[lane][k].crossed + targeted_latency_min && !saturated[lane])
            fail($sformatf("lane %0d: targeted refresh of row %0d at cycle %0d, only %0d cycles after its crossing (at least %0d)",
                           lane, row, cycle, cycle - entry[lane][k].crossed,
                           targeted_latency_min));
        end
        // A saturated lane's entries are only possible ones, in no fixed
        // order, so older ones stay for later commands. Keep the loop in a
        // block, because the simulator takes the unroll comment as the body
        // of a bare if and would run the loop on saturated lanes too.
        if (!saturated[lane]) begin
          /* verilator unroll_disable */
          for (int unsigned j = entry_head[lane]; j != i; j++)
            if (!entry[lane][j % ENTRIES].seen_any)
              entry[lane][j % ENTRIES].skipped = 1;
        end
        while (entry_head[lane] != entry_tail[lane] &&
               (entry[lane][entry_head[lane] % ENTRIES].skipped ||
                (entry[lane][entry_head[lane] % ENTRIES].seen_low &&
                 entry[lane][entry_head[lane] % ENTRIES].seen_high)))
          entry_head[lane]++;
        return;
      end
      if (partial) begin
        fail($sformatf("lane %0d cycle %0d: targeted row %0d (channel %0d bank %0d), but the entry in progress is row %0d channel %0d bank %0d",
                       lane, cycle, row, channel, bank, entry[lane][k].row,
                       entry[lane][k].channel, entry[lane][k].bank));
        return;
      end
      if (!entry[lane][k].optional) begin
        fail($sformatf("lane %0d cycle %0d: targeted row %0d (channel %0d bank %0d), expected neighbours of row %0d channel %0d bank %0d",
                       lane, cycle, row, channel, bank, entry[lane][k].row,
                       entry[lane][k].channel, entry[lane][k].bank));
        return;
      end
    end
    fail($sformatf("lane %0d cycle %0d: targeted row %0d channel %0d bank %0d not expected",
                   lane, cycle, row, channel, bank));
  endfunction

  // A targeted refresh is surely ready at a periodic command's grant when
  // an entry that is still owed crossed targeted_latency_min cycles or more
  // before the command: it was then in the port's targeted slot, or behind an
  // older one there. A saturated lane always has one.
  function automatic bit target_ready(int unsigned cycle, int unsigned lane,
                                      output string which);
    which = "";
    if (saturated[lane] && cycle >= saturated_from[lane]) begin
      which = "of the saturated queue";
      return 1;
    end
    /* verilator unroll_disable */
    for (int unsigned i = entry_head[lane]; i != entry_tail[lane]; i++) begin
      int unsigned k;
      k = i % ENTRIES;
      if (entry[lane][k].skipped || entry[lane][k].optional || entry[lane][k].tentative ||
          (entry[lane][k].seen_low && entry[lane][k].seen_high))
        continue;
      if (entry[lane][k].crossed + targeted_latency_min <= cycle) begin
        which = $sformatf("of row %0d (channel %0d bank %0d, crossed at cycle %0d)",
                          entry[lane][k].row, entry[lane][k].channel, entry[lane][k].bank,
                          entry[lane][k].crossed);
        return 1;
      end
    end
    return 0;
  endfunction

  // Order of a periodic command against a ready targeted refresh. An urgent
  // one always goes first. Otherwise the port sends a periodic refresh past
  // a ready targeted one only while a channel of the port has two or more
  // expiries waiting, and then only until seven have passed it in a row. The
  // first check rests on waiting_bound and is skipped where the bound allows
  // a backlog. The second needs no estimate: the count of seven is the
  // port's own, restarted by every targeted command and by every periodic
  // command sent with no targeted refresh ready.
  function automatic void check_order(int unsigned cycle, int unsigned lane, bit after_periodic,
                                      bit urgent, bit behind);
    string which;
    bit ready;

    // Skip a saturated lane whose queue may have drained
    if (saturated[lane] && saturated_spent[lane]) begin
      saturated_unjudged++;
      port_run[lane] = 0;
      return;
    end

    ready = target_ready(cycle, lane, which);
    if (ready && !urgent) begin
      if (port_run[lane] >= 7)
        fail($sformatf("lane %0d cycle %0d: a periodic refresh after seven in a row that passed a ready targeted one, while the targeted refresh %s was ready",
                       lane, cycle, which));
      run_checked++;
      if (after_periodic && behind)
        order_allowed++;
      else if (after_periodic)
        fail($sformatf("lane %0d cycle %0d: two periodic refreshes in a row while the targeted refresh %s was ready",
                       lane, cycle, which));
    end
    if (after_periodic && !urgent && !behind)
      order_checked++;
    port_run[lane] = ready ? ((port_run[lane] < 7) ? port_run[lane] + 1 : 7) : 0;
  endfunction

  // Replay everything older than the delay, in order of insert time
  function automatic void step(int unsigned now);
    int unsigned horizon;
    if (now < REPLAY_DELAY)
      return;
    horizon = now - REPLAY_DELAY;
    forever begin
      bit take_obs;
      bit take_act;
      bit take_order;
      take_obs = (obs_head != obs_tail) && obs_time[obs_head % EVENTS] <= horizon;
      take_act = (act_head != act_tail) &&
                 act_time[act_head % EVENTS] + INSERT_EDGE <= horizon;
      if (take_obs && take_act)
        take_act = act_time[act_head % EVENTS] + INSERT_EDGE < obs_time[obs_head % EVENTS];
      // An order check sees the entries as they stood in its own cycle.
      take_order = (order_head != order_tail) && order_time[order_head % EVENTS] <= horizon &&
                   !(take_act && act_time[act_head % EVENTS] + INSERT_EDGE < order_time[order_head % EVENTS]) &&
                   !(take_obs && obs_time[obs_head % EVENTS] < order_time[order_head % EVENTS]);
      if (take_order) begin
        check_order(order_time[order_head % EVENTS], order_lane[order_head % EVENTS],
                    order_after_periodic[order_head % EVENTS], order_urgent[order_head % EVENTS],
                    order_behind[order_head % EVENTS]);
        order_head++;
      end else if (take_act) begin
        int unsigned k;
        k = act_head % EVENTS;
        replay_activation(act_time[k], act_lane[k], act_channel[k], act_bank[k], act_row[k]);
        act_head++;
      end else if (take_obs) begin
        int unsigned k;
        k = obs_head % EVENTS;
        replay_targeted(obs_time[k], obs_lane[k], obs_channel[k], obs_bank[k], obs_row[k]);
        obs_head++;
      end else
        break;
    end
  endfunction

  // Replay everything now, before a reset drops the state behind it
  function automatic void flush();
    step(32'hFFFF_FFF0);
  endfunction

  // Entries still owed at the pins
  function automatic int unsigned open_entries(int unsigned lane);
    int unsigned n;
    n = 0;
    /* verilator unroll_disable */
    for (int unsigned i = entry_head[lane]; i != entry_tail[lane]; i++) begin
      int unsigned k;
      k = i % ENTRIES;
      if (!entry[lane][k].skipped && !entry[lane][k].optional &&
          !entry[lane][k].tentative &&
          !(entry[lane][k].seen_low && entry[lane][k].seen_high))
        n++;
    end
    return n;
  endfunction

  function automatic int unsigned open_total();
    int unsigned n;
    n = 0;
    /* verilator unroll_disable */
    for (int g = 0; g < LANES; g++)
      n += open_entries(g);
    return n;
  endfunction

  // Periodic refresh never stops, so order checks are always arriving and
  // are not waited for.
  function automatic string replay_state();
    return $sformatf("%0d activations and %0d targeted commands not replayed",
                     act_tail - act_head, obs_tail - obs_head);
  endfunction

  function automatic bit replay_done();
    return act_head == act_tail && obs_head == obs_tail;
  endfunction

  function automatic void report_open();
    /* verilator unroll_disable */
    for (int g = 0; g < LANES; g++)
      for (int unsigned i = entry_head[g]; i != entry_tail[g]; i++) begin
        int unsigned k;
        k = i % ENTRIES;
        if (!entry[g][k].skipped && !entry[g][k].optional && !entry[g][k].tentative &&
            !(entry[g][k].seen_low && entry[g][k].seen_high))
          fail($sformatf("lane %0d: no targeted refresh for row %0d channel %0d bank %0d crossed at cycle %0d",
                         g, entry[g][k].row, entry[g][k].channel, entry[g][k].bank,
                         entry[g][k].crossed));
      end
  endfunction

  // Before a power-down the queues may be dropped with entries in them and
  // an entry may lose its second command, so nothing open is owed any more.
  function automatic void release_partition(int unsigned part);
    int unsigned lanes [4];
    lanes[0] = 2 * part;
    lanes[1] = 2 * part + 1;
    lanes[2] = 16 + 2 * part;
    lanes[3] = 17 + 2 * part;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++)
      for (int unsigned j = entry_head[lanes[i]]; j != entry_tail[lanes[i]]; j++)
        entry[lanes[i]][j % ENTRIES].optional = 1;
  endfunction

  // Settle the tentative entries of a depth discovery: the first `kept`
  // were queued and the others refused.
  function automatic void resolve_discovery(int unsigned lane, int unsigned kept);
    int unsigned n;
    n = 0;
    /* verilator unroll_disable */
    for (int unsigned i = entry_head[lane]; i != entry_tail[lane]; i++) begin
      int unsigned k;
      k = i % ENTRIES;
      if (entry[lane][k].tentative) begin
        entry[lane][k].tentative = 0;
        if (n >= kept) begin
          entry[lane][k].skipped = 1;
          refusals++;
          refusals_part[part_of_lane(lane)]++;
        end
        n++;
      end
    end
  endfunction

  function automatic int unsigned tentative_count(int unsigned lane);
    int unsigned n;
    n = 0;
    /* verilator unroll_disable */
    for (int unsigned i = entry_head[lane]; i != entry_tail[lane]; i++)
      if (entry[lane][i % ENTRIES].tentative)
        n++;
    return n;
  endfunction

  // Periodic refresh

  function automatic void change_demand(int unsigned channel, int unsigned level);
    level_old[channel] = demand[channel];
    level_old_open[channel] = 1;
    if (!payback_unsure[channel])
      payback_open[channel] = 0;
    demand[channel] = level;
  endfunction

  // ROW_STEP of a channel's partition
  function automatic int unsigned row_step_of(int unsigned channel);
    int unsigned part;
    part = part_of_lane(channel / 8);
    return part_row_step_set[part] ? part_row_step[part] : row_step;
  endfunction

  // CREDIT_LIMIT of a channel's partition
  function automatic int unsigned credit_limit_of(int unsigned channel);
    int unsigned part;
    part = part_of_lane(channel / 8);
    return part_credit_limit_set[part] ? part_credit_limit[part] : credit_limit;
  endfunction

  // Run visits of one channel until a command comes out. The scheduler
  // visits a channel's banks in order, and the demand level is the one at
  // the visit, so the bench changes a channel's demand only just after one of
  // its commands and far from its next visit.
  function automatic void next_visit(int unsigned channel, int unsigned cycle);
    /* verilator unroll_disable */
    for (int n = 0; n < 16 * 17 && pending_count[channel] == 0; n++) begin
      int unsigned b;
      int unsigned behind;
      bit high;
      b = visit_bank[channel];
      visit_bank[channel] = (b + 1) % 16;
      visits_made[channel]++;
      if (visit_interval_min != 0 && periodic_last[channel] >= visit_start[channel] &&
          visits_made[channel] > (periodic_last[channel] - visit_start[channel]) / visit_interval_min + 2)
        fail($sformatf("channel %0d: %0d visits needed by cycle %0d, more than the timer allows",
                       channel, visits_made[channel], periodic_last[channel]));
      high = demand[channel] >= demand_level;
      if (level_old_open[channel]) begin
        level_old_open[channel] = 0;
        payback_open[channel] = !high && level_old[channel] >= demand_level &&
                                bank_credit[channel][b] == credit_limit_of(channel) &&
                                bank_credit[channel][b] > 0 &&
                                lane_behind_state(channel, cycle) != BEHIND_SURE;
        payback_bank[channel] = b;
        high = level_old[channel] >= demand_level;
      end
      if (high && bank_credit[channel][b] < credit_limit_of(channel)) begin
        bank_credit[channel][b]++;
      end else begin
        pending_bank[channel][0] = b;
        pending_row[channel][0] = bank_pointer[channel][b];
        pending_urgent[channel][0] = high;
        pending_urgent[channel][1] = 0;
        pending_count[channel] = 1;
        bank_pointer[channel][b] += (1 << row_step_of(channel));
        pending_wrap[channel][0] = bank_pointer[channel][b] >= ROWS;
        bank_pointer[channel][b] %= ROWS;
        pending_wrap[channel][1] = 0;
        behind = (!high && bank_credit[channel][b] > 0) ? lane_behind_state(channel, cycle) : BEHIND_NOT;
        if (!high && bank_credit[channel][b] > 0 && behind == BEHIND_SURE)
          payback_held++;
        else if (!high && bank_credit[channel][b] > 0 && behind == BEHIND_EITHER) begin
          payback_unsure_visits++;
          payback_unsure[channel] = 1;
          payback_open[channel] = 1;
          payback_bank[channel] = b;
        end else if (!high && bank_credit[channel][b] > 0) begin
          payback_paid++;
          pending_bank[channel][1] = b;
          pending_row[channel][1] = bank_pointer[channel][b];
          pending_count[channel] = 2;
          bank_pointer[channel][b] += (1 << row_step_of(channel));
          pending_wrap[channel][1] = bank_pointer[channel][b] >= ROWS;
          bank_pointer[channel][b] %= ROWS;
          bank_credit[channel][b]--;
          paybacks++;
        end
      end
    end
  endfunction

  // Expiries of a partition's channels up to a cycle, at most
  function automatic int unsigned expiries_bound(int unsigned part, int unsigned cycle);
    if (cycle < expiry_from[part])
      return expiry_base[part];
    return expiry_base[part] + (cycle - expiry_from[part]) / expiry_interval[part] + 1;
  endfunction

  // Start the count at the partition's first periodic command, and restart
  // it when the shortest interval changes. A timer that has counted past a
  // new, shorter interval expires in the next cycle.
  function automatic void follow_timers(int unsigned part, int unsigned cycle);
    if (visit_interval_min == 0)
      expiry_known[part] = 0;
    else if (!expiry_known[part]) begin
      expiry_known[part] = 1;
      expiry_from[part] = (cycle > visit_interval_min) ? cycle - visit_interval_min : 0;
      expiry_base[part] = 0;
      expiry_interval[part] = visit_interval_min;
    end else if (expiry_interval[part] != visit_interval_min) begin
      expiry_base[part] = expiries_bound(part, cycle);
      expiry_from[part] = cycle + 1;
      expiry_interval[part] = visit_interval_min;
    end
  endfunction

  // Expiries waiting in a channel, at most. Above 15 the excess was lost,
  // and is given up with one expiry of slack, because the count's phase is
  // known only to within an expiry.
  function automatic int unsigned waiting_bound(int unsigned channel, int unsigned cycle);
    int unsigned part;
    int unsigned expiries;
    int unsigned taken;
    part = part_of_lane(channel / 8);
    if (!expiry_known[part])
      return 15;
    expiries = expiries_bound(part, cycle + EXPIRY_LEAD);
    taken = visits_made[channel] + expiry_given_up[channel];

    // More visits than expiries show that the first expiry came more than an
    // interval before the first command. Move the count's start back by the
    // difference.
    if (taken > expiries) begin
      expiry_base[part] += taken - expiries;
      expiries = taken;
    end
    if (expiries <= taken)
      return 0;
    if (expiries - taken >= 14)
      expiry_lost[channel] = 1;
    if (expiries - taken > 16) begin
      expiry_given_up[channel] += expiries - taken - 16;
      return 16;
    end
    return expiries - taken;
  endfunction

  // A channel of the port may have missed a whole interval. Whether one has
  // 15 waiting, when the port alternates again, is not judged.
  function automatic bit port_behind(int unsigned lane, int unsigned cycle);
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      if (waiting_bound(8 * lane + k, cycle) >= 2)
        return 1;
    return 0;
  endfunction

  // A port may take the grant of an older request of its partition only
  // while one of its channels is behind. The bound on the expiries waiting
  // falls one short while the phase taken from the partition's first command
  // is late, which it is when the reload held the first visits back for
  // most of an interval, so a port counts as possibly behind once any of its
  // channels may have one expiry waiting. Without the visits followed, every
  // port may be.
  function automatic bit port_may_be_behind(int unsigned lane, int unsigned cycle);
    if (!periodic_strict)
      return 1;
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      if (waiting_bound(8 * lane + k, cycle) >= 1)
        return 1;
    return 0;
  endfunction

  // Expiries waiting in a channel, at least. The count is given up once the
  // upper bound has come near 15, where the timer may have dropped some.
  function automatic int unsigned waiting_lower(int unsigned channel, int unsigned cycle);
    int unsigned part;
    int unsigned expiries;
    part = part_of_lane(channel / 8);
    if (!first_command_known[part] || interval_written[part] || !sensors_quiet[part] ||
        ring_value[part][1] < 4 || expiry_lost[channel] || cycle < first_command[part])
      return 0;
    expiries = 1 + (cycle - first_command[part]) / (ring_value[part][1] >> 2);
    return (expiries > visits_made[channel]) ? expiries - visits_made[channel] : 0;
  endfunction

  // Drop the scale-4 assumption at any sensor code
  function automatic void sensor_code();
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      sensors_quiet[p] = 0;
  endfunction

  // Channels of the lane, other than the one visited, whose postponed
  // visits may not be counted yet
  function automatic bit lane_visits_counted(int unsigned channel);
    int unsigned lane;
    lane = channel / 8;
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      if (8 * lane + k != channel &&
          (demand[8 * lane + k] >= demand_level ||
           (level_old_open[8 * lane + k] && level_old[8 * lane + k] >= demand_level)))
        return 0;
    return 1;
  endfunction

  // Whether the port of a visit whose first command reaches the pins in this
  // cycle was behind at its decision. The upper bound is taken now, with the
  // visit counted. The lower bound is taken SEND_LEAD before the lane's last
  // periodic command, whose send emptied the slot that the visit filled.
  function automatic int unsigned lane_behind_state(int unsigned channel, int unsigned cycle);
    int unsigned lane;
    int unsigned from;
    bit below;
    bit above;
    lane = channel / 8;
    below = 1;
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      if (waiting_bound(8 * lane + k, cycle) >= 2)
        below = 0;
    above = 0;
    from = lane_periodic_cycle[lane];
    if (from >= SEND_LEAD && lane_visits_counted(channel)) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        if (waiting_lower(8 * lane + k, from - SEND_LEAD) >= 2)
          above = 1;
    end
    if (below && above)
      fail($sformatf("channel %0d cycle %0d: the bounds on the expiries waiting in lane %0d cross",
                     channel, cycle, lane));
    return below ? BEHIND_NOT : above ? BEHIND_SURE : BEHIND_EITHER;
  endfunction

  // A wrap of the row pointer is a round clear of that bank in the lane
  function automatic void note_wrap(int unsigned cycle, int unsigned channel,
                                    int unsigned bank);
    int unsigned lane;
    int unsigned key;
    lane = channel / 8;
    key = (channel % 8) * 16 + bank;
    // A second wrap before any activation took the first clear widens the
    // window; a bank wraps at most every few thousand cycles.
    if (!clear_pending[lane][key])
      clear_set_low[lane][key] = (cycle > clear_lead_max + 2) ? cycle - 2 - clear_lead_max : 0;
    clear_pending[lane][key] = 1;
    clear_set_high[lane][key] = cycle - 2;
  endfunction

  // Expiries that every channel of a lockstep partition surely had by a cycle
  function automatic int unsigned expiries_shown(int unsigned part, int unsigned cycle);
    /* verilator unroll_disable */
    for (int v = visits_high[part]; v > 0; v--)
      if (visits_shown[part][v] <= cycle)
        return v;
    return 0;
  endfunction

  // Channels of a lane whose demand may postpone a visit, which then leaves
  // nothing at the pins
  function automatic bit lane_demand_low(int unsigned lane);
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      if (demand[8 * lane + k] >= demand_level)
        return 0;
    return 1;
  endfunction

  // Record the visits of a channel as a bound on its partition's expiries
  function automatic void show_visits(int unsigned part, int unsigned channel,
                                      int unsigned cycle);
    while (visits_high[part] < visits_made[channel] && visits_high[part] + 1 < PROOFS) begin
      visits_high[part]++;
      visits_shown[part][visits_high[part]] = cycle;
    end
  endfunction

  // A port visits the first channel with an expiry waiting after the one it
  // visited last. Its slot emptied when the lane's last periodic command was
  // sent, so every channel passed over since had no expiry waiting then.
  function automatic void check_rotation(int unsigned cycle, int unsigned lane,
                                         int unsigned channel_in_lane);
    int unsigned part;
    int unsigned shown;
    int unsigned from;
    part = part_of_lane(lane);
    from = lane_periodic_cycle[lane];
    if (!lockstep[part] || !lane_demand_low(lane) || from < SEND_LEAD)
      return;
    shown = expiries_shown(part, from - SEND_LEAD);
    /* verilator unroll_disable */
    for (int d = 1; (lane_last_channel[lane] + d) % 8 != channel_in_lane; d++) begin
      int unsigned skipped;
      skipped = (lane_last_channel[lane] + d) % 8;
      if (visits_made[8 * lane + skipped] < shown)
        fail($sformatf("lane %0d cycle %0d: periodic visit of channel %0d after channel %0d, but channel %0d had an expiry waiting (%0d visits, %0d expiries by cycle %0d)",
                       lane, cycle, channel_in_lane, lane_last_channel[lane], skipped,
                       visits_made[8 * lane + skipped], shown, from - SEND_LEAD));
    end
    rotation_checked[lane]++;
  endfunction

  // Every channel of a partition first expires in one cycle after its
  // reset, and each port's pointer then names channel 7, so a port's first
  // eight visits go from channel 0 to 7 in order. A high demand may postpone
  // a visit without a command, so a lane that may have one ends its round
  // unchecked. Rounds after a reset that found the lane's last visit away
  // from channel 7 are counted apart, because only they show that the
  // pointer was reset.
  function automatic void check_first_round(int unsigned cycle, int unsigned lane,
                                            int unsigned channel_in_lane);
    if (!first_round_open[lane])
      return;
    if (!lane_demand_low(lane)) begin
      first_round_open[lane] = 0;
      return;
    end
    if (channel_in_lane != first_round_next[lane]) begin
      fail($sformatf("lane %0d cycle %0d: periodic visit %0d after the reset is of channel %0d, channel %0d expected (the lane visited channel %0d last before the reset)",
                     lane, cycle, first_round_next[lane] + 1, channel_in_lane,
                     first_round_next[lane], first_round_from[lane]));
      first_round_open[lane] = 0;
      return;
    end
    first_round_next[lane]++;
    if (first_round_next[lane] == 8) begin
      first_round_open[lane] = 0;
      first_rounds_checked[lane]++;
      if (first_round_from[lane] != 7)
        first_rounds_moved[lane]++;
    end
  endfunction

  // Cycles at the pins from a periodic command until a command whose send
  // surely found the periodic slot filled again. The slot empties at the
  // send, and the port's visit may wait for those of the three other ports,
  // three cycles each, before its own read and decision; a send 12 cycles
  // after the last one sees the slot full. A grant kept from the accept may
  // send sooner, at 5 cycles, and then sends a targeted refresh if one waits.
  localparam int PERIODIC_REFILL = 12;

  // A targeted refresh after a targeted one is wrong while the port's
  // periodic slot is full and an expiry waits, because the port either
  // alternates or sends seven periodic refreshes per targeted one. Two
  // expiries not yet seen at the pins leave one waiting beside the slot, and
  // the slot fills within SEND_LEAD cycles of any periodic send. A channel
  // with three expiries not yet seen has two waiting beside the slot, so the
  // port is behind and sends a targeted refresh only after seven periodic
  // ones in a row. The port counts only those that passed a ready targeted
  // refresh, so every periodic command since the last targeted one is at
  // least its count. A targeted refresh that comes within PERIODIC_REFILL of
  // the lane's last periodic one may have been sent on a kept grant before
  // the slot filled again, whatever the order, and is not judged.
  function automatic void check_alternation(int unsigned cycle, int unsigned lane);
    int unsigned part;
    int unsigned shown;
    int unsigned unseen;
    int unsigned most;
    part = part_of_lane(lane);
    if (!lockstep[part] || !periodic_strict || !lane_demand_low(lane) || cycle < SEND_LEAD)
      return;
    if (lane_periodic_cycle[lane] != 0 && cycle < lane_periodic_cycle[lane] + PERIODIC_REFILL)
      return;
    alternation_checked[lane]++;
    shown = expiries_shown(part, cycle - SEND_LEAD);
    unseen = 0;
    most = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      if (visits_made[8 * lane + k] < shown) begin
        unseen += shown - visits_made[8 * lane + k];
        if (shown - visits_made[8 * lane + k] > most)
          most = shown - visits_made[8 * lane + k];
      end
    if (most >= 3) begin
      behind_checked[lane]++;
      if (periodic_since[lane] < 7)
        fail($sformatf("lane %0d cycle %0d: a targeted refresh after %0d periodic ones while a channel was behind (%0d expiries of it not yet sent)",
                       lane, cycle, periodic_since[lane], most));
    end
    if (port_last_kind[lane] != 2) begin
      if (unseen >= 2)
        alternations[lane]++;
      return;
    end
    if (unseen >= 2)
      fail($sformatf("lane %0d cycle %0d: two targeted refreshes in a row while the periodic slot was full and an expiry waited (%0d expiries of the lane not yet sent)",
                     lane, cycle, unseen));
  endfunction

  function automatic void periodic(int unsigned cycle, int unsigned lane,
                                   int unsigned channel_in_lane, int unsigned bank,
                                   int unsigned row);
    int unsigned channel;
    channel = 8 * lane + channel_in_lane;
    periodic_seen++;
    periodic_since[lane]++;
    /* verilator unroll_disable */
    for (int i = 7; i > 0; i--)
      periodic_history[channel][i] = periodic_history[channel][i - 1];
    periodic_history[channel][0] = cycle;
    periodic_last[channel] = cycle;
    periodic_count[channel]++;
    check_first_round(cycle, lane, channel_in_lane);
    follow_timers(part_of_lane(lane), cycle);
    if (!first_command_known[part_of_lane(lane)]) begin
      first_command_known[part_of_lane(lane)] = 1;
      first_command[part_of_lane(lane)] = cycle;
    end
    if (!periodic_strict) begin
      // Follow the design while the configuration settles.
      port_last_kind[lane] = 1;
      lane_last_channel[lane] = channel_in_lane;
      lane_periodic_cycle[lane] = cycle;
      pending_count[channel] = 0;
      visit_bank[channel] = (bank + 1) % 16;
      bank_pointer[channel][bank] = row + (1 << row_step_of(channel));
      if (bank_pointer[channel][bank] >= ROWS)
        bank_pointer[channel][bank] = bank_pointer[channel][bank] % ROWS;
      return;
    end
    if (pending_count[channel] == 0 && payback_open[channel]) begin
      payback_open[channel] = 0;
      if (payback_unsure[channel] && bank == payback_bank[channel] && row == bank_pointer[channel][bank])
        payback_unsure_paid++;
      payback_unsure[channel] = 0;
      if (bank == payback_bank[channel] && row == bank_pointer[channel][bank]) begin
        pending_bank[channel][0] = bank;
        pending_row[channel][0] = row;
        pending_urgent[channel][0] = 0;
        pending_count[channel] = 1;
        bank_pointer[channel][bank] += (1 << row_step_of(channel));
        pending_wrap[channel][0] = bank_pointer[channel][bank] >= ROWS;
        bank_pointer[channel][bank] %= ROWS;
        bank_credit[channel][bank]--;
        paybacks++;
      end
    end
    if (pending_count[channel] == 0) begin
      next_visit(channel, cycle);
      if (pending_count[channel] != 0) begin
        check_rotation(cycle, lane, channel_in_lane);
        lane_last_channel[lane] = channel_in_lane;
        show_visits(part_of_lane(lane), channel, cycle);
      end
    end
    lane_periodic_cycle[lane] = cycle;
    if (pending_count[channel] == 0) begin
      fail($sformatf("channel %0d cycle %0d: periodic bank %0d row %0d, but every visit is postponed",
                     channel, cycle, bank, row));
      return;
    end
    if (pending_bank[channel][0] != bank || pending_row[channel][0] != row)
      fail($sformatf("channel %0d cycle %0d: periodic bank %0d row %0d, expected bank %0d row %0d",
                     channel, cycle, bank, row, pending_bank[channel][0],
                     pending_row[channel][0]));
    if (pending_wrap[channel][0])
      note_wrap(cycle, channel, pending_bank[channel][0]);
    void'(waiting_bound(channel, cycle));

    // Every periodic command is checked against the queue once the
    // activations before it are replayed. The visit of this command is
    // counted already.
    if (order_check) begin
      order_time[order_tail % EVENTS] = cycle;
      order_lane[order_tail % EVENTS] = lane;
      order_after_periodic[order_tail % EVENTS] = port_last_kind[lane] == 1;
      order_urgent[order_tail % EVENTS] = pending_urgent[channel][0];
      order_behind[order_tail % EVENTS] = port_last_kind[lane] == 1 && !pending_urgent[channel][0] &&
                                          port_behind(lane, cycle);
      order_tail++;
    end else
      port_run[lane] = 0;
    port_last_kind[lane] = 1;
    pending_bank[channel][0] = pending_bank[channel][1];
    pending_row[channel][0] = pending_row[channel][1];
    pending_wrap[channel][0] = pending_wrap[channel][1];
    pending_urgent[channel][0] = pending_urgent[channel][1];
    pending_count[channel]--;
  endfunction

  // Token cap at the pins

  // A token is held from its command's accept at the pins for REFRESH_TIME
  // cycles and then travels back through the allocator before it can be
  // granted again, so any REFRESH_TIME consecutive cycles hold at most
  // TOKEN_CAP accepts.
  function automatic void accepts(int unsigned cycle, int unsigned count);
    while (accept_last_cycle < cycle) begin
      accept_last_cycle++;
      accept_sum -= accept_window[(accept_last_cycle + WINDOW - refresh_time) % WINDOW];
      accept_window[(accept_last_cycle + WINDOW - refresh_time) % WINDOW] = 0;
    end
    accept_window[cycle % WINDOW] += count;
    accept_sum += count;
    accepts_seen += count;
    if (accept_sum > accept_peak)
      accept_peak = accept_sum;
    if (accept_sum > token_cap)
      fail($sformatf("cycle %0d: %0d commands accepted within %0d cycles, cap %0d",
                     cycle, accept_sum, refresh_time, token_cap));
  endfunction

  // Restart the window, after a reset or a change of the cap or hold
  function automatic void restart_window(int unsigned cycle);
    /* verilator unroll_disable */
    for (int i = 0; i < WINDOW; i++)
      accept_window[i] = 0;
    accept_sum = 0;
    accept_last_cycle = cycle;
  endfunction

  // Lowest count of a bank in the first hypothesis
  function automatic int unsigned lowest_count(int unsigned lane, int unsigned channel,
                                               int unsigned bank);
    int unsigned key;
    int unsigned low;
    key = channel * 16 + bank;
    low = hyp_level[lane][key][0][0];
    /* verilator unroll_disable */
    for (int w = 1; w < 4; w++)
      if (hyp_level[lane][key][0][w] < low)
        low = hyp_level[lane][key][0][w];
    return low;
  endfunction

  // Set the lane's tracker straight, for the bench's directed setups
  function automatic int unsigned count_of(int unsigned lane, int unsigned channel,
                                           int unsigned bank, int unsigned row);
    int unsigned key;
    key = channel * 16 + bank;
    /* verilator unroll_disable */
    for (int w = 0; w < 4; w++)
      if (hyp_level[lane][key][0][w] != 0 && hyp_row[lane][key][0][w] == row)
        return hyp_level[lane][key][0][w];
    return 0;
  endfunction

endmodule
