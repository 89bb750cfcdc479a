// Mandovi-RTM top-level testbench

`timescale 1ns/1ps

module rtm_tb;

  // Clocks and run options

  real period_ns;
  real half_ns;
  string test_name;
  int unsigned seed;
  bit trace_ring;

  logic clk_core;
  logic clk_ring;
  int unsigned cycle;
  int unsigned ring_cycle;
  int unsigned watchdog_limit;

  // Test under way and the cycle it began in. A merged run starts a second
  // test after its first, and each part's watchdog_limit counts from its own
  // start.
  string part_name;
  int unsigned watchdog_base;
  event part_end;

  initial begin
    period_ns = 0.909;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    part_name = test_name;
    watchdog_base = 0;
    void'($value$plusargs("seed=%d", seed));
    trace_ring = $test$plusargs("trace_ring");
    half_ns = period_ns / 2.0;
    clk_core = 0;
    forever #(half_ns) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 0;
    #1.3;
    forever #2.0 clk_ring = ~clk_ring;
  end

  initial cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;

  initial ring_cycle = 0;
  always @(posedge clk_ring)
    ring_cycle <= ring_cycle + 1;

  // Design ports

  logic rst_core_n;
  logic rst_ring_n;
  logic [31:0] act_valid;
  logic [95:0] act_channel;
  logic [127:0] act_bank;
  logic [543:0] act_row;
  logic [1023:0] dmd_level;
  logic [31:0] ref_valid;
  logic [31:0] ref_kind;
  logic [95:0] ref_channel;
  logic [127:0] ref_bank;
  logic [543:0] ref_row;
  logic [31:0] ref_ready;
  logic sens_valid;
  logic [2:0] sens_die;
  logic [7:0] sens_channel;
  logic [7:0] sens_code;
  logic reg_rm_on;
  logic reg_rm_good;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  rtm_top dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .act_valid     (act_valid),
    .act_channel   (act_channel),
    .act_bank      (act_bank),
    .act_row       (act_row),
    .dmd_level     (dmd_level),
    .ref_valid     (ref_valid),
    .ref_kind      (ref_kind),
    .ref_channel   (ref_channel),
    .ref_bank      (ref_bank),
    .ref_row       (ref_row),
    .ref_ready     (ref_ready),
    .sens_valid    (sens_valid),
    .sens_die      (sens_die),
    .sens_channel  (sens_channel),
    .sens_code     (sens_code),
    .reg_rm_on     (reg_rm_on),
    .reg_rm_good   (reg_rm_good),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rtm_model model ();

  // Failures and the end of a run

  int unsigned bench_errors;
  int unsigned notes_printed;

  initial begin
    bench_errors = 0;
    notes_printed = 0;
  end

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Compare every partition's REFUSE_COUNT with the model
  task automatic check_refusals();
    int unsigned count;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      ring_read(p, 9, count);
      if (model.refusals_open[p]) begin
        note($sformatf("partition %0d: REFUSE_COUNT %0d with a saturated queue, the model refused %0d elsewhere",
                       p, count, model.refusals_part[p]));
        if (count <= model.refusals_part[p])
          fail($sformatf("partition %0d: REFUSE_COUNT %0d, more than the model's %0d expected with a saturated queue",
                         p, count, model.refusals_part[p]));
      end else if (count != model.refusals_part[p])
        fail($sformatf("partition %0d: REFUSE_COUNT %0d, the model refused %0d", p, count,
                       model.refusals_part[p]));
    end
  endtask

  task automatic finish_run();
    model.report_open();
    $display("Summary: %0d activations counted, %0d crossings, %0d refusals, %0d duplicates, %0d slots taken as free",
             model.activations_counted, model.crossings, model.refusals, model.duplicates,
             model.assumed_reservations);
    $display("Summary: run ended at cycle %0d", cycle);
    $display("Summary: %0d periodic and %0d targeted commands, %0d accepts, peak %0d in a token window",
             model.periodic_seen, model.targeted_seen, model.accepts_seen, model.accept_peak);
    $display("Summary: %0d commands on a grant ahead of their own request's", early_commands);
    $display("Summary: first rounds after a reset checked on lanes 0, 1, 16 and 17: %0d %0d %0d %0d, of them after a last visit away from channel 7: %0d %0d %0d %0d",
             model.first_rounds_checked[0], model.first_rounds_checked[1],
             model.first_rounds_checked[16], model.first_rounds_checked[17],
             model.first_rounds_moved[0], model.first_rounds_moved[1],
             model.first_rounds_moved[16], model.first_rounds_moved[17]);
    if (model.saturated_unjudged != 0)
      $display("Summary: %0d periodic commands of saturated lanes not judged for order after their hammer stopped",
               model.saturated_unjudged);
    $display("Summary: pay-back visits judged against the port's backlog: %0d, %0d paid back and %0d held while behind; left open: %0d, %0d of them paid back",
             model.payback_paid + model.payback_held, model.payback_paid, model.payback_held,
             model.payback_unsure_visits, model.payback_unsure_paid);
    if (bench_errors + model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      /* verilator unroll_disable */
      for (int g = 0; g < 32; g++)
        $display("port %0d: %0d periodic, %0d targeted, %0d targeted owed", g,
                 periodic_on_port[g], targeted_on_port[g], model.open_entries(g));
      $display("%0d bench and %0d model failures", bench_errors, model.errors);
      $display("BENCH FAIL");
      $error("testbench found failures");
    end
    $finish;
  endtask

  // Stop a hung run
  always @(posedge clk_core)
    if (watchdog_limit != 0 && cycle > watchdog_base + watchdog_limit) begin
      fail($sformatf("watchdog: %s still going after %0d cycles", part_name, watchdog_limit));
      finish_run();
    end

  // Judge no assertion until both resets have reached every register: the
  // start state may be random, and the partitions' reset arrives through the
  // sequencer several edges after the core reset.
  int unsigned core_reset_edges;
  int unsigned ring_reset_edges;

  initial begin
    $assertoff;
    core_reset_edges = 0;
    ring_reset_edges = 0;
    while (core_reset_edges < 14 || ring_reset_edges < 4)
      @(posedge clk_core) begin
        if (rst_core_n === 1'b0)
          core_reset_edges++;
      end
    $asserton;
    note("assertions on");
  end

  always @(posedge clk_ring)
    if (rst_ring_n === 1'b0 && ring_reset_edges < 4)
      ring_reset_edges++;

  // Random numbers

  // The bench keeps its own generator so that both simulators draw the same
  // sequence from one seed.
  bit [63:0] random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  // Regulator

  // The package regulator answers reg_rm_on after about 40 ns on the way up
  // and 20 ns on the way down. It steps on clk_ring, which has no relation to
  // clk_core, so reg_rm_good stays asynchronous to the core.
  int unsigned regulator_up;
  int unsigned regulator_down;

  initial begin
    reg_rm_good = 0;
    regulator_up = 0;
    regulator_down = 0;
  end

  // A regulator fault drops the rail whatever the request. A stuck
  // regulator keeps it good whatever the request.
  bit regulator_fault;
  bit regulator_stuck;
  initial begin
    regulator_fault = 0;
    regulator_stuck = 0;
  end

  // A regulator on the core clock raises reg_rm_good at the falling edge of a
  // chosen cycle, so that the edge that first samples it is known.
  bit regulator_timed;
  int unsigned regulator_answer;
  initial begin
    regulator_timed = 0;
    regulator_answer = 0;
  end

  // A cut rail drops reg_rm_good at the falling edge of clk_core, so that
  // the sequencer's synchronizer first samples it low at the next edge
  bit rail_cut;
  initial rail_cut = 0;

  always @(negedge clk_core)
    if (rail_cut)
      reg_rm_good = 0;
    else if (regulator_timed)
      reg_rm_good = reg_rm_on === 1'b1 && rail_on_rise != 0 && cycle >= regulator_answer;

  always @(posedge clk_ring) begin
    if (rail_cut) begin
      reg_rm_good = 0;
      regulator_up = 0;
    end else if (regulator_timed) begin
      regulator_up = 0;
      regulator_down = 0;
    end else if (reg_rm_on === 1'b1 && !regulator_fault) begin
      regulator_down = 0;
      if (regulator_up < 10)
        regulator_up++;
      else
        reg_rm_good = 1;
    end else if (!regulator_stuck) begin
      regulator_up = 0;
      if (regulator_down < 5)
        regulator_down++;
      else
        reg_rm_good = 0;
    end
  end

  // Cycles in which the rail request last rose and fell
  int unsigned rail_on_rise;
  int unsigned rail_on_fall;
  logic rail_on_seen;

  initial begin
    rail_on_rise = 0;
    rail_on_fall = 0;
    rail_on_seen = 0;
  end

  always @(negedge clk_core) begin
    if (reg_rm_on === 1'b1 && rail_on_seen !== 1'b1)
      rail_on_rise = cycle;
    if (reg_rm_on !== 1'b1 && rail_on_seen === 1'b1)
      rail_on_fall = cycle;
    rail_on_seen = reg_rm_on;
  end

  // Activation driver

  localparam int QUEUE = 4096;

  logic [24:0] directed [32][QUEUE];
  int unsigned directed_head [32];
  int unsigned directed_tail [32];

  localparam int MODE_IDLE = 0;
  localparam int MODE_WORKLOAD = 1;
  localparam int MODE_COLD = 2;
  localparam int MODE_HAMMER = 3;
  localparam int MODE_PAYBACK = 4;

  int unsigned act_mode;
  int unsigned hot_percent;
  int unsigned hot_channel [32][8];
  int unsigned hot_bank [32][8];
  int unsigned hot_row [32][8];
  int unsigned hot_rows;
  int unsigned lane_mask;
  bit [31:0] hammer_lanes;
  initial hammer_lanes = 1;
  bit [31:0] light_lanes;
  initial light_lanes = 32'h2448_9292;
  bit bench_live;
  int unsigned activations_driven;
  int unsigned activations_counted;

  function automatic void push_act(int unsigned lane, bit valid, int unsigned channel,
                                   int unsigned bank, int unsigned row);
    directed[lane][directed_tail[lane] % QUEUE] = {valid, channel[2:0], bank[3:0], row[16:0]};
    directed_tail[lane]++;
  endfunction

  function automatic void push_idle(int unsigned lane, int unsigned n);
    /* verilator unroll_disable */
    for (int i = 0; i < n; i++)
      push_act(lane, 0, 0, 0, 0);
  endfunction

  function automatic bit directed_empty();
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      if (directed_head[g] != directed_tail[g])
        return 0;
    return 1;
  endfunction

  // Return once every directed activation has been taken at the pins
  task automatic wait_directed();
    while (!directed_empty())
      @(posedge clk_core);
    cycles(2);
  endtask

  function automatic void choose_hot_rows(int unsigned rows);
    hot_rows = rows;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      for (int i = 0; i < rows; i++) begin
        hot_channel[g][i] = (i < rows / 2) ? g % 8 : (g + 3) % 8;
        hot_bank[g][i] = (i < rows / 2) ? (g + 5) % 16 : (g + 11) % 16;
        hot_row[g][i] = 1 + random_below(131070);
      end
  endfunction

  // Demand levels

  int unsigned demand [256];

  bit demand_changed;

  function automatic void set_demand(int unsigned channel, int unsigned level);
    demand[channel] = level;
    model.demand[channel] = level;
    demand_changed = 1;
  endfunction

  // Change a level while the channel's visits run
  function automatic void change_demand(int unsigned channel, int unsigned level);
    demand[channel] = level;
    model.change_demand(channel, level);
    demand_changed = 1;
  endfunction

  // ref_ready driver

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG = 2;

  int unsigned ready_mode;
  int unsigned ready_percent;
  int unsigned ready_hold [32];
  bit ready_level [32];
  logic [31:0] ready_force_low;

  // Sensor driver

  logic [18:0] sensor_queue [QUEUE];
  int unsigned sensor_head;
  int unsigned sensor_tail;

  function automatic void push_sensor(int unsigned channel, int unsigned die,
                                      int unsigned code);
    sensor_queue[sensor_tail % QUEUE] = {channel[7:0], die[2:0], code[7:0]};
    sensor_tail++;
  endfunction

  // Core-side drive and sampling

  // Inputs change and outputs are sampled at the falling edge of clk_core, so
  // an activation driven at the falling edge after rising edge n is taken at
  // rising edge n + 1, which the model calls its cycle.
  bit judge;
  bit [31:0] waiting;
  logic [24:0] waiting_fields [32];
  int unsigned core_reset_cycle;
  bit in_core_reset;
  int unsigned commands_seen;
  int unsigned last_command_cycle [32];
  int unsigned first_targeted_cycle [32];
  bit check_targeted_first;
  bit taken_at_once [32];
  int unsigned last_valid_cycle;
  int unsigned targeted_on_port [32];
  int unsigned periodic_on_port [32];
  bit partitions_off;

  // Fewest cycles between two commands of a port at the pins, the second
  // sent on a grant kept until the first one's ref_accept
  localparam int COMMAND_LOOP = 5;

  // Fewest cycles between two commands of a port at the pins when the second
  // one's grant answers its own request: the request in the cycle after the
  // first is sent, its register, and seven edges to the grant. A port that
  // is behind may be given the grant of an older request and come sooner.
  localparam int TOKEN_LOOP = 9;
  int unsigned early_commands;

  // Takes at the pins per port, and the cycle of the last
  int unsigned taken_on_port [32];
  int unsigned last_take_cycle [32];

  // Periodic visits per channel, counted at the pins. A pay-back sends its
  // second command to the same bank one row group on, while a channel's
  // next visit goes to its next bank, so a periodic command that follows
  // its channel's last one in this way belongs to the same visit.
  int unsigned visits_seen [256];
  int unsigned visit_bank_seen [256];
  int unsigned visit_row_seen [256];
  int unsigned paybacks_seen [256];

  // Gaps between lane 0's commands while gap_watch is set
  bit gap_watch;
  int unsigned gap_last;
  int unsigned gap_shortest;
  int unsigned gap_longest;

  initial begin
    gap_watch = 0;
    gap_last = 0;
    gap_shortest = 0;
    gap_longest = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++) begin
      visits_seen[c] = 0;
      visit_bank_seen[c] = 16;
      visit_row_seen[c] = 0;
      paybacks_seen[c] = 0;
    end
  end

  function automatic void count_command(int unsigned lane, logic [24:0] fields);
    int unsigned channel;
    int unsigned bank;
    int unsigned row;
    if (lane == 0 && gap_watch) begin
      if (gap_last != 0) begin
        if (gap_shortest == 0 || cycle - gap_last < gap_shortest)
          gap_shortest = cycle - gap_last;
        if (cycle - gap_last > gap_longest)
          gap_longest = cycle - gap_last;
      end
      gap_last = cycle;
    end
    if (fields[24])
      return;
    channel = 8 * lane + fields[23:21];
    bank = fields[20:17];
    row = fields[16:0];
    if (bank == visit_bank_seen[channel] && row == (visit_row_seen[channel] + (1 << cfg_row_step)) % 131072)
      paybacks_seen[channel]++;
    else
      visits_seen[channel]++;
    visit_bank_seen[channel] = bank;
    visit_row_seen[channel] = row;
  endfunction

  // While the rail is lost a held command may leave the pins at the flush,
  // and a flushed port offers nothing until the power-up
  bit rail_lost;
  bit [31:0] flushed;
  int unsigned first_flush_cycle;
  int unsigned last_flush_cycle;

  // Ports whose ref_ pins may be unknown, set by the power-cycle bench from
  // a lost rail to the flush
  bit [31:0] ref_unknown_allowed;

  // Kinds of the commands on a port after a hold of its ref_ready, 1 for
  // targeted, with the cycle in which each reached the pins, its distance
  // from the take of the command before it, and whether that one was taken
  // at once
  int unsigned kind_watch [32];
  int unsigned kind_count [32];
  bit [31:0] kind_log [32];
  int unsigned kind_cycle [32][32];
  int unsigned kind_gap [32][32];
  bit [31:0] kind_prompt [32];

  // With one token and requests always waiting, every taken command frees
  // the token for the next one after the same number of cycles.
  int unsigned accept_spacing;
  int unsigned last_accept_cycle;
  int unsigned spaced_accepts;

  initial begin
    rst_core_n = 0;
    rst_ring_n = 0;
    act_valid = '0;
    act_channel = '0;
    act_bank = '0;
    act_row = '0;
    dmd_level = '0;
    ref_ready = '1;
    sens_valid = 0;
    sens_die = '0;
    sens_channel = '0;
    sens_code = '0;
    ring_in_valid = 0;
    ring_in_data = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    judge = 0;
    waiting = '0;
    in_core_reset = 1;
    core_reset_cycle = 0;
    act_mode = MODE_IDLE;
    hot_percent = 0;
    hot_rows = 0;
    lane_mask = 32'hFFFF_FFFF;
    bench_live = 0;
    activations_driven = 0;
    activations_counted = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_force_low = '0;
    sensor_head = 0;
    sensor_tail = 0;
    commands_seen = 0;
    check_targeted_first = 0;
    last_valid_cycle = 0;
    partitions_off = 0;
    rail_lost = 0;
    flushed = '0;
    first_flush_cycle = 0;
    last_flush_cycle = 0;
    ref_unknown_allowed = '0;
    accept_spacing = 0;
    last_accept_cycle = 0;
    spaced_accepts = 0;
    early_commands = 0;
    watchdog_limit = 100000;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      directed_head[g] = 0;
      directed_tail[g] = 0;
      ready_hold[g] = 0;
      ready_level[g] = 1;
      waiting_fields[g] = '0;
      last_command_cycle[g] = 0;
      first_targeted_cycle[g] = 0;
      taken_at_once[g] = 0;
      targeted_on_port[g] = 0;
      periodic_on_port[g] = 0;
      kind_watch[g] = 0;
      kind_count[g] = 0;
      kind_log[g] = '0;
      taken_on_port[g] = 0;
      last_take_cycle[g] = 0;
    end
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      demand[c] = 0;
    demand_changed = 1;
  end

  always @(negedge clk_core) begin
    int unsigned accepted;

    // Choose ref_ready for the next edge
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      case (ready_mode)
        READY_ALWAYS: ready_level[g] = 1;
        READY_RANDOM: ready_level[g] = random_below(100) < ready_percent;
        default: begin
          if (ready_hold[g] == 0) begin
            ready_level[g] = !ready_level[g];
            ready_hold[g] = ready_level[g] ? 1 + random_below(60) : 1 + random_below(ready_percent);
          end else
            ready_hold[g]--;
        end
      endcase
      ref_ready[g] = ready_level[g] && !ready_force_low[g];
    end

    // Check the command ports
    accepted = 0;
    if (judge) begin
      if ($isunknown(ref_valid & ~ref_unknown_allowed))
        fail($sformatf("ref_valid unknown: %b", ref_valid));
      if ($isunknown(reg_rm_on))
        fail("reg_rm_on unknown");
      /* verilator unroll_disable */
      for (int g = 0; g < 32; g++) begin
        logic [24:0] fields;
        fields = {ref_kind[g], ref_channel[3*g +: 3], ref_bank[4*g +: 4], ref_row[17*g +: 17]};
        if (in_core_reset && cycle >= core_reset_cycle + 5 && ref_valid[g] === 1'b1)
          fail($sformatf("port %0d: ref_valid high during core reset", g));
        if (ref_valid[g] === 1'b1 && $isunknown(fields) && !ref_unknown_allowed[g])
          fail($sformatf("port %0d: command fields unknown", g));
        if (waiting[g] && !in_core_reset) begin
          if (ref_valid[g] !== 1'b1 && rail_lost) begin
            if (flushed == '0)
              first_flush_cycle = cycle;
            last_flush_cycle = cycle;
            flushed[g] = 1;
          end else if (ref_valid[g] !== 1'b1)
            fail($sformatf("port %0d: command withdrawn before ref_ready (row %0d)", g,
                           waiting_fields[g][16:0]));
          else if (fields !== waiting_fields[g])
            fail($sformatf("port %0d: command changed while waiting for ref_ready", g));
        end
        if (ref_valid[g] === 1'b1) begin
          last_valid_cycle = cycle;
          if (partitions_off)
            fail($sformatf("port %0d: ref_valid high while the partitions are off", g));
          if (flushed[g])
            fail($sformatf("port %0d: ref_valid high after the flush of a lost rail", g));
        end
        if (ref_valid[g] === 1'b1 && !(waiting[g] && !in_core_reset)) begin
          if (kind_watch[g] != 0) begin
            kind_cycle[g][kind_count[g]] = cycle;
            kind_gap[g][kind_count[g]] = cycle - last_take_cycle[g];
            kind_prompt[g][kind_count[g]] = taken_at_once[g];
          end
          // A port may hold the grant for its next command while the last one
          // waits, and then sends in the cycle in which ref_accept reaches it.
          // Only the loop through five registers is left: the partition's
          // output register, the band's register and the command register to
          // the pins, then the band's ref_accept register and the partition's
          // input register.
          if (taken_at_once[g] && cycle < last_command_cycle[g] + COMMAND_LOOP && !in_core_reset)
            fail($sformatf("port %0d: commands %0d cycles apart, at least %0d expected", g,
                           cycle - last_command_cycle[g], COMMAND_LOOP));
          else if (taken_at_once[g] && cycle < last_command_cycle[g] + TOKEN_LOOP && !in_core_reset) begin
            early_commands++;
            if (!model.port_may_be_behind(g, cycle))
              fail($sformatf("port %0d: commands %0d cycles apart, so the grant passed an older request, but no channel of the port can be behind",
                             g, cycle - last_command_cycle[g]));
          end
          taken_at_once[g] = ref_ready[g];
          commands_seen++;
          last_command_cycle[g] = cycle;
          if (fields[24])
            targeted_on_port[g]++;
          else
            periodic_on_port[g]++;
          // Commands still offered in the first cycles of a core reset
          // belong to the state before it and are not modelled.
          if (in_core_reset)
            ;
          else if (fields[24])
            model.targeted(cycle, g, fields[23:21], fields[20:17], fields[16:0]);
          else
            model.periodic(cycle, g, fields[23:21], fields[20:17], fields[16:0]);
          if (fields[24] && first_targeted_cycle[g] == 0)
            first_targeted_cycle[g] = cycle;
          count_command(g, fields);
          if (kind_watch[g] != 0) begin
            kind_log[g][kind_count[g]] = fields[24];
            kind_count[g]++;
            kind_watch[g]--;
          end
        end
        waiting[g] = (ref_valid[g] === 1'b1) && !ref_ready[g];
        waiting_fields[g] = fields;
        if (ref_valid[g] === 1'b1 && ref_ready[g]) begin
          accepted++;
          taken_on_port[g]++;
          last_take_cycle[g] = cycle;
        end
      end
      model.accepts(cycle + 1, accepted);
      if (accept_spacing != 0 && accepted != 0) begin
        if (accepted > 1)
          fail($sformatf("%0d commands taken in one cycle with a token cap of 1", accepted));
        if (last_accept_cycle != 0 && cycle - last_accept_cycle != accept_spacing)
          fail($sformatf("commands taken %0d cycles apart with a token cap of 1 and requests waiting, %0d expected",
                         cycle - last_accept_cycle, accept_spacing));
        last_accept_cycle = cycle;
        spaced_accepts++;
      end
    end
    model.now = cycle;
    model.step(cycle);

    // Drive activations for the next edge
    act_valid = '0;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      bit valid;
      int unsigned channel;
      int unsigned bank;
      int unsigned row;
      valid = 0;
      channel = 0;
      bank = 0;
      row = 0;
      if (directed_head[g] != directed_tail[g]) begin
        logic [24:0] item;
        item = directed[g][directed_head[g] % QUEUE];
        directed_head[g]++;
        valid = item[24];
        channel = item[23:21];
        bank = item[20:17];
        row = item[16:0];
      end else if (lane_mask[g] && act_mode == MODE_WORKLOAD) begin
        valid = 1;
        if (random_below(100) < hot_percent) begin
          int unsigned i;
          i = random_below(hot_rows);
          channel = hot_channel[g][i];
          bank = hot_bank[g][i];
          row = hot_row[g][i];
        end else begin
          channel = random_below(8);
          bank = random_below(16);
          row = random_below(131072);
        end
      end else if (lane_mask[g] && act_mode == MODE_COLD) begin
        valid = 1;
        channel = random_below(8);
        bank = random_below(16);
        row = random_below(131072);
      end else if (hammer_lanes[g] && act_mode == MODE_HAMMER) begin
        valid = 1;
        channel = (cycle + 1) % 8;
        bank = 3;
        row = 7100 + 40 * random_below(8);
      end else if (light_lanes[g] && act_mode == MODE_HAMMER && cycle % ((g == 1) ? 4 : 16) == 0) begin
        valid = 1;
        channel = random_below(8);
        bank = 5;
        row = 9100 + 40 * random_below(4);
      end else if (g == 0 && act_mode == MODE_PAYBACK && (cycle + 1) % 4 == 0) begin
        valid = 1;
        channel = ((cycle + 1) / 4) % 8;
        bank = 3;
        row = 9000 + 40 * random_below(8);
      end
      act_valid[g] = valid;
      act_channel[3*g +: 3] = channel[2:0];
      act_bank[4*g +: 4] = bank[3:0];
      act_row[17*g +: 17] = row[16:0];
      if (valid) begin
        activations_driven++;
        if (bench_live) begin
          activations_counted++;
          model.activation(cycle + 1, g, channel, bank, row);
        end
      end
    end

    // Drive demand and sensors
    if (demand_changed) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 256; c++)
        dmd_level[4*c +: 4] = demand[c][3:0];
      demand_changed = 0;
    end
    sens_valid = 0;
    if (sensor_head != sensor_tail) begin
      logic [18:0] item;
      item = sensor_queue[sensor_head % QUEUE];
      sensor_head++;
      sens_valid = 1;
      model.sensor_code();
      sens_channel = item[18:11];
      sens_die = item[10:8];
      sens_code = item[7:0];
    end
  end

  // Register ring

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int RING_LATENCY = 15;
  localparam int RING_SLOTS = 64;

  // Frames to send: header, data and the number of bytes to send (4, or
  // fewer for a cut frame)
  logic [31:0] ring_frame [QUEUE];
  int unsigned ring_frame_bytes [QUEUE];
  bit ring_frame_gap [QUEUE];
  logic [15:0] ring_result [QUEUE];
  bit ring_result_valid [QUEUE];
  int unsigned ring_send_head;
  int unsigned ring_send_tail;
  int unsigned ring_byte;
  bit ring_send_gap;

  // The next frame waits until this ring cycle
  int unsigned ring_hold_until;
  initial ring_hold_until = 0;

  // What the exit must show, by ring cycle
  bit expect_valid [RING_SLOTS];
  logic [7:0] expect_data [RING_SLOTS];
  bit expect_known [RING_SLOTS];
  int unsigned expect_capture [RING_SLOTS];
  int unsigned expect_frame [RING_SLOTS];

  // Framing as the stations see it
  int unsigned ring_position;
  logic [7:0] ring_header;
  int unsigned ring_taken_from;

  bit ring_judge;
  bit in_ring_reset;
  int unsigned ring_reset_cycle;
  int unsigned ring_bytes_out;

  initial begin
    ring_send_head = 0;
    ring_send_tail = 0;
    ring_byte = 0;
    ring_send_gap = 0;
    ring_position = 0;
    ring_header = '0;
    ring_taken_from = 0;
    ring_judge = 0;
    in_ring_reset = 1;
    ring_reset_cycle = 0;
    ring_bytes_out = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < RING_SLOTS; i++) begin
      expect_valid[i] = 0;
      expect_data[i] = '0;
      expect_known[i] = 0;
      expect_capture[i] = 0;
      expect_frame[i] = 0;
    end
  end

  function automatic bit station_writable(int unsigned station, int unsigned address);
    if (station < 8)
      return address < 8;
    if (station == 8 || station == 9)
      return address == 0;
    if (station == 10)
      return (address >= 1 && address <= 3) || address == 5;
    return 0;
  endfunction

  // Every station register holds 16 bits; the partition uses only the
  // low bits of each configuration register.
  function automatic int unsigned field_mask(int unsigned station, int unsigned address);
    return 'hFFFF;
  endfunction

  function automatic int unsigned ring_push_bytes(int unsigned op, int unsigned station,
                                                  int unsigned address, int unsigned data,
                                                  int unsigned bytes, bit gap);
    int unsigned id;
    id = ring_send_tail;
    ring_frame[id % QUEUE] = {op[1:0], station[5:0], address[7:0], data[15:0]};
    ring_frame_bytes[id % QUEUE] = bytes;
    ring_frame_gap[id % QUEUE] = gap;
    ring_result_valid[id % QUEUE] = 0;
    ring_send_tail++;
    if (op == OP_WRITE && bytes == 4 && station_writable(station, address[3:0])) begin
      model.ring_value[station][address[3:0]] = data & field_mask(station, address[3:0]);
      if (station < 8 && address[3:0] == 1)
        model.interval_written[station] = 1;
    end
    return id;
  endfunction

  function automatic int unsigned ring_push(int unsigned op, int unsigned station,
                                            int unsigned address, int unsigned data);
    return ring_push_bytes(op, station, address, data, 4, ring_back_to_back ? 0 : 1);
  endfunction

  bit ring_back_to_back;
  initial ring_back_to_back = 0;

  task automatic ring_write(int unsigned station, int unsigned address, int unsigned data);
    void'(ring_push(OP_WRITE, station, address, data));
  endtask

  task automatic ring_read(int unsigned station, int unsigned address,
                           output int unsigned data);
    int unsigned id;
    int unsigned start;
    id = ring_push(OP_READ, station, address, 0);
    start = ring_cycle;
    data = 0;
    while (!ring_result_valid[id % QUEUE]) begin
      @(posedge clk_ring);
      if (ring_cycle > start + 600) begin
        fail($sformatf("ring read of station %0d register %0d never returned", station, address));
        return;
      end
    end
    data = ring_result[id % QUEUE];
  endtask

  // Wait until every frame sent has left the ring
  task automatic ring_flush();
    int unsigned start;
    start = ring_cycle;
    while (ring_send_head != ring_send_tail || ring_byte != 0)
      @(posedge clk_ring);
    repeat (RING_LATENCY + 4) @(posedge clk_ring);
  endtask

  // Send bytes and check the exit byte by byte
  always @(negedge clk_ring) begin
    int unsigned slot;
    bit valid;
    logic [7:0] data;
    int unsigned capture;
    int unsigned frame_id;
    bit known;

    // Send the next byte
    valid = 0;
    data = '0;
    frame_id = 0;
    if (ring_send_gap) begin
      ring_send_gap = 0;
    end else if (ring_send_head != ring_send_tail && (ring_byte != 0 || ring_cycle >= ring_hold_until)) begin
      logic [31:0] frame;
      frame_id = ring_send_head;
      frame = ring_frame[ring_send_head % QUEUE];
      valid = 1;
      data = frame[31 - 8 * ring_byte -: 8];
      ring_byte++;
      if (ring_byte == 4)
        ring_write_sent(frame);
      if (ring_byte == ring_frame_bytes[ring_send_head % QUEUE]) begin
        ring_send_gap = ring_frame_gap[ring_send_head % QUEUE] || ring_byte != 4;
        ring_byte = 0;
        ring_send_head++;
      end
    end
    ring_in_valid = valid;
    ring_in_data = data;

    // Expected exit of this byte. Bytes sampled before edge R+2 of a ring
    // reset release are ignored and leave nothing.
    slot = (ring_cycle + RING_LATENCY) % RING_SLOTS;
    capture = 0;
    known = 1;
    if (in_ring_reset || ring_cycle < ring_taken_from) begin
      valid = 0;
      ring_position = 0;
    end else if (!valid) begin
      ring_position = 0;
    end else begin
      if (ring_position == 0)
        ring_header = data;
      if (ring_position >= 2 && ring_header[7:6] == OP_READ && ring_header[5:0] <= 10)
        capture = ring_position;
      ring_position = (ring_position + 1) % 4;
    end
    expect_valid[slot] = valid;
    expect_data[slot] = data;
    expect_known[slot] = known;
    expect_capture[slot] = capture;
    expect_frame[slot] = frame_id;

    // Check the exit
    slot = ring_cycle % RING_SLOTS;
    if (trace_ring && (ring_in_valid || ring_out_valid === 1'b1 || expect_valid[slot]))
      $display("ring %0d: in %b %h, out %b %h, expected %b %h", ring_cycle, ring_in_valid,
               ring_in_data, ring_out_valid, ring_out_data, expect_valid[slot], expect_data[slot]);
    if (ring_judge && expect_known[slot]) begin
      if (ring_out_valid !== expect_valid[slot])
        fail($sformatf("ring_out_valid %b at ring cycle %0d, expected %b", ring_out_valid,
                       ring_cycle, expect_valid[slot]));
      else if (ring_out_valid === 1'b1) begin
        ring_bytes_out++;
        if ($isunknown(ring_out_data))
          fail("ring_out_data unknown");
        else if (expect_capture[slot] == 2)
          ring_result[expect_frame[slot] % QUEUE][15:8] = ring_out_data;
        else if (expect_capture[slot] == 3) begin
          ring_result[expect_frame[slot] % QUEUE][7:0] = ring_out_data;
          ring_result_valid[expect_frame[slot] % QUEUE] = 1;
        end else if (ring_out_data !== expect_data[slot])
          fail($sformatf("ring byte %h left the ring as %h", expect_data[slot], ring_out_data));
      end
    end
  end

  // Ring access

  // Reads sent back to back, checked when they return
  int unsigned check_id [QUEUE];
  int unsigned check_expected [QUEUE];
  int unsigned check_count;
  initial check_count = 0;

  function automatic void ring_expect(int unsigned station, int unsigned address,
                                      int unsigned expected);
    check_id[check_count] = ring_push_bytes(OP_READ, station, address, 0, 4, 0);
    check_expected[check_count] = expected;
    check_count++;
  endfunction

  task automatic ring_expect_wait();
    int unsigned start;
    start = ring_cycle;
    /* verilator unroll_disable */
    for (int i = 0; i < check_count; i++) begin
      while (!ring_result_valid[check_id[i] % QUEUE] && ring_cycle < start + 2000)
        @(posedge clk_ring);
      if (!ring_result_valid[check_id[i] % QUEUE])
        fail($sformatf("ring read of station %0d register %0d never returned",
                       ring_frame[check_id[i] % QUEUE][29:24], ring_frame[check_id[i] % QUEUE][19:16]));
      else if (ring_result[check_id[i] % QUEUE] != check_expected[i])
        fail($sformatf("ring station %0d register %0d reads %h, expected %h",
                       ring_frame[check_id[i] % QUEUE][29:24], ring_frame[check_id[i] % QUEUE][19:16],
                       ring_result[check_id[i] % QUEUE], check_expected[i]));
    end
    check_count = 0;
  endtask

  task automatic ring_check(int unsigned station, int unsigned address, int unsigned expected);
    int unsigned data;
    ring_read(station, address, data);
    if (data != expected)
      fail($sformatf("ring station %0d register %0d reads %h, expected %h",
                     station, address, data, expected));
  endtask

  function automatic void write_partitions(int unsigned address, int unsigned data);
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      void'(ring_push(OP_WRITE, p, address, data));
  endfunction

  // Status bits of the power sequencer
  localparam int STATUS_LIVE = 4;
  localparam int STATUS_ERROR = 5;
  localparam int STATUS_RAIL_ON = 6;
  localparam int STATUS_RAIL_GOOD = 7;
  localparam int STATUS_RAIL_TIMEOUT = 8;
  localparam int STATE_OFF = 0;
  localparam int STATE_LIVE = 10;
  localparam int STATE_BOOT = 1;
  localparam int STATE_BOOT_END = 2;
  localparam int STATE_RAIL_DOWN = 14;
  localparam int STATE_RAIL_FAULT = 15;

  task automatic read_status(output int unsigned status);
    ring_read(10, 4, status);
  endtask

  task automatic wait_live(int unsigned limit);
    int unsigned status;
    int unsigned shown;
    int unsigned start;
    start = cycle;
    status = 0;
    shown = 32'hFFFF_FFFF;
    while (!status[STATUS_LIVE]) begin
      read_status(status);
      if (status != shown)
        note($sformatf("sequencer status %h", status));
      shown = status;
      if (cycle > start + limit) begin
        fail($sformatf("partitions not live %0d cycles after power-up (status %h)", limit, status));
        return;
      end
    end
  endtask

  // Wait for live and check that the self-refresh hold came first. The hold
  // began after the snapshot of the last read that still showed an earlier
  // state, and a snapshot is at most 16 ring cycles (about 70 core cycles)
  // older than the read.
  bit hammer_in_hold;
  initial hammer_in_hold = 0;

  task automatic wait_live_after_hold(int unsigned limit);
    int unsigned status;
    int unsigned shown;
    int unsigned issued;
    int unsigned before_hold;
    int unsigned start;
    start = cycle;
    before_hold = 0;
    status = 0;
    shown = 32'hFFFF_FFFF;
    while (!status[STATUS_LIVE]) begin
      issued = cycle;
      read_status(status);
      if (status != shown)
        note($sformatf("sequencer status %h", status));
      shown = status;
      if (status[3:0] <= 8)
        before_hold = issued;
      // Activations during the hold are dropped and counted.
      if (status[3:0] == 9 && hammer_in_hold) begin
        hammer(0, 1, 1, 777, 40, 0);
        hammer_in_hold = 0;
      end
      if (cycle > start + limit) begin
        fail($sformatf("partitions not live %0d cycles after power-up (status %h)", limit, status));
        return;
      end
    end
    if (before_hold == 0)
      fail("no status read came before the self-refresh hold");
    else if (cycle + 70 < before_hold + 1024 * cfg_srf_hold)
      fail($sformatf("live at most %0d cycles after the self-refresh hold began, SRF_HOLD gives %0d",
                     cycle + 70 - before_hold, 1024 * cfg_srf_hold));
  endtask

  // Configuration

  int unsigned cfg_threshold;
  int unsigned cfg_interval;
  int unsigned cfg_demand_level;
  int unsigned cfg_credit_limit;
  int unsigned cfg_refresh_time;
  int unsigned cfg_temp_warm;
  int unsigned cfg_temp_hot;
  int unsigned cfg_row_step;
  bit cfg_part_row_step_set [8];
  int unsigned cfg_part_row_step [8];
  bit cfg_part_credit_limit_set [8];
  int unsigned cfg_part_credit_limit [8];
  bit cfg_part_interval_set [8];
  int unsigned cfg_part_interval [8];
  int unsigned cfg_token_cap;
  int unsigned cfg_srf_hold;
  int unsigned cfg_drain_timeout;
  int unsigned cfg_reset_cycles;

  function automatic void default_config();
    cfg_threshold = 32;
    cfg_interval = 1024;
    cfg_demand_level = 12;
    cfg_credit_limit = 8;
    cfg_refresh_time = 24;
    cfg_temp_warm = 'h60;
    cfg_temp_hot = 'hA0;
    cfg_row_step = 4;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      cfg_part_row_step_set[p] = 0;
      cfg_part_credit_limit_set[p] = 0;
      cfg_part_interval_set[p] = 0;
    end
    cfg_token_cap = 64;
    cfg_srf_hold = 0;
    cfg_drain_timeout = 512;
    cfg_reset_cycles = 16;
  endfunction

  // Tell the model what the partitions will run with
  function automatic void model_config();
    int unsigned shortest;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      model.threshold_low[p] = cfg_threshold;
      model.threshold_high[p] = cfg_threshold;
      model.threshold_changes[p] = 0;
    end
    model.row_step = cfg_row_step;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      model.part_row_step_set[p] = cfg_part_row_step_set[p];
      model.part_row_step[p] = cfg_part_row_step[p];
      model.part_credit_limit_set[p] = cfg_part_credit_limit_set[p];
      model.part_credit_limit[p] = cfg_part_credit_limit[p];
    end
    model.demand_level = cfg_demand_level;
    model.credit_limit = cfg_credit_limit;
    model.refresh_time = cfg_refresh_time;
    model.token_cap = cfg_token_cap;
    // The first expiry after a partition reset comes a quarter of the reset
    // interval (2048) or of the configured one after the reset.
    shortest = (cfg_interval < 2048) ? cfg_interval : 2048;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      if (cfg_part_interval_set[p] && cfg_part_interval[p] < shortest)
        shortest = cfg_part_interval[p];
    model.visit_interval_min = shortest >> 2;
  endfunction

  // Write every register that differs from its reset value
  function automatic void send_config();
    if (cfg_srf_hold != 34375)
      void'(ring_push(OP_WRITE, 10, 3, cfg_srf_hold));
    if (cfg_drain_timeout != model.DRAIN_TIMEOUT_DEFAULT)
      void'(ring_push(OP_WRITE, 10, 1, cfg_drain_timeout));
    if (cfg_reset_cycles != 16)
      void'(ring_push(OP_WRITE, 10, 2, cfg_reset_cycles));
    if (cfg_token_cap != model.TOKEN_CAP_DEFAULT)
      void'(ring_push(OP_WRITE, 8, 0, cfg_token_cap));
    if (cfg_threshold != 4096)
      write_partitions(0, cfg_threshold);
    if (cfg_interval != 2048)
      write_partitions(1, cfg_interval);
    if (cfg_demand_level != 12)
      write_partitions(2, cfg_demand_level);
    if (cfg_credit_limit != 8)
      write_partitions(3, cfg_credit_limit);
    if (cfg_refresh_time != 200)
      write_partitions(4, cfg_refresh_time);
    if (cfg_temp_warm != 'h60)
      write_partitions(5, cfg_temp_warm);
    if (cfg_temp_hot != 'hA0)
      write_partitions(6, cfg_temp_hot);
    if (cfg_row_step != 4)
      write_partitions(7, cfg_row_step);
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      if (cfg_part_row_step_set[p])
        void'(ring_push(OP_WRITE, p, 7, cfg_part_row_step[p]));
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      if (cfg_part_credit_limit_set[p])
        void'(ring_push(OP_WRITE, p, 3, cfg_part_credit_limit[p]));
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      if (cfg_part_interval_set[p])
        void'(ring_push(OP_WRITE, p, 1, cfg_part_interval[p]));
  endfunction

  task automatic cycles(int unsigned n);
    repeat (n) @(posedge clk_core);
  endtask

  // Resets

  task automatic assert_core_reset();
    @(negedge clk_core);
    #0.1;
    core_reset_now();
  endtask

  // Lower rst_core_n at once, for the next rising edge
  function automatic void core_reset_now();
    rst_core_n = 0;
    in_core_reset = 1;
    core_reset_cycle = cycle;
    bench_live = 0;
    waiting = '0;
    model.clear_counts();
  endfunction

  task automatic release_core_reset();
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1;
    in_core_reset = 0;
  endtask

  task automatic assert_ring_reset();
    @(negedge clk_ring);
    #0.1;
    rst_ring_n = 0;
    in_ring_reset = 1;
    ring_reset_cycle = ring_cycle;
    // Frames in flight are lost with the reset.
    ring_send_head = ring_send_tail;
    ring_byte = 0;
    ring_send_gap = 0;
    expect_known[(ring_cycle + 1) % RING_SLOTS] = 0;
    expect_known[(ring_cycle + 2) % RING_SLOTS] = 0;
    /* verilator unroll_disable */
    for (int i = 3; i <= RING_LATENCY; i++) begin
      expect_valid[(ring_cycle + i) % RING_SLOTS] = 0;
      expect_known[(ring_cycle + i) % RING_SLOTS] = 1;
    end
    model.set_ring_defaults();
  endtask

  task automatic release_ring_reset();
    @(negedge clk_ring);
    #0.1;
    rst_ring_n = 1;
    in_ring_reset = 0;
    ring_taken_from = ring_cycle + 2;
    if (trace_ring)
      $display("ring reset released after ring edge %0d", ring_cycle);
  endtask

  // Bring the design up from reset with the current configuration. The
  // configuration frames are sent while the core boots, and all of them
  // have left the ring before the partitions' reload starts.
  int unsigned live_cycle;
  realtime window_start_ns;
  realtime window_end_ns;

  task automatic start_up();
    rst_core_n = 0;
    rst_ring_n = 0;
    in_core_reset = 1;
    in_ring_reset = 1;
    core_reset_cycle = cycle;
    ring_reset_cycle = ring_cycle;
    cycles(40);
    release_ring_reset();
    ring_judge = 1;
    repeat (4) @(posedge clk_ring);
    ring_back_to_back = 1;
    send_config();
    ring_back_to_back = 0;
    model_config();
    model.reset_all();
    model.clear_counts();
    model.restart_window(cycle);
    release_core_reset();
    judge = 1;
    note("resets released");
    wait_live(8000 + 1100 * cfg_srf_hold);
    live_cycle = cycle;
    bench_live = 1;
    note("partitions live");
  endtask

  // Wait for every owed command, then let the replay finish
  task automatic drain(int unsigned limit);
    int unsigned start;
    start = cycle;
    cycles(model.REPLAY_DELAY + 8);
    while (model.open_total() != 0 || !model.replay_done()) begin
      cycles(16);
      if (cycle > start + limit) begin
        fail($sformatf("%0d targeted refreshes still owed after %0d cycles, %s",
                       model.open_total(), limit, model.replay_state()));
        return;
      end
    end
  endtask

  // Lane stimulus

  function automatic int unsigned lane_of(int unsigned part, int unsigned local_lane);
    return (local_lane < 2) ? 2 * part + local_lane : 16 + 2 * part + local_lane - 2;
  endfunction

  // Hammer one row with a gap between activations
  function automatic void hammer(int unsigned lane, int unsigned channel, int unsigned bank,
                                 int unsigned row, int unsigned count, int unsigned gap);
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      push_act(lane, 1, channel, bank, row);
      push_idle(lane, gap);
    end
  endfunction

  // Steps shared by the tests

  function automatic int unsigned global_channel(int unsigned part, int unsigned local_channel);
    return ((local_channel >> 4) << 7) | (part << 4) | (((local_channel >> 3) & 1) << 3) |
           (local_channel & 7);
  endfunction

  task automatic wait_state(int unsigned state, int unsigned limit, output int unsigned status);
    int unsigned start;
    start = cycle;
    read_status(status);
    while (status[3:0] != state) begin
      if (cycle > start + limit) begin
        fail($sformatf("sequencer not in state %0d after %0d cycles (status %h)", state, limit,
                       status));
        return;
      end
      read_status(status);
    end
  endtask

  // Wait until nothing is owed and the ports have been quiet for a while
  task automatic wait_quiet(int unsigned limit);
    int unsigned start;
    start = cycle;
    cycles(model.REPLAY_DELAY + 8);
    while (model.open_total() != 0 || !model.replay_done() || waiting != 0 ||
           cycle < last_valid_cycle + 64) begin
      cycles(16);
      if (cycle > start + limit) begin
        fail($sformatf("ports not quiet after %0d cycles, %0d targeted refreshes owed, %s", limit,
                       model.open_total(), model.replay_state()));
        return;
      end
    end
  endtask

  // Read back the ring copy of every writable register
  task automatic check_ring_copy();
    /* verilator unroll_disable */
    for (int station = 0; station <= 10; station++)
      for (int address = 0; address < 8; address++)
        if (station_writable(station, address))
          ring_expect(station, address, model.ring_value[station][address]);
    ring_expect_wait();
  endtask

  // Mean visit interval of a channel over its last gaps, from the pins. The
  // cycle of a visit within its timer period is not fixed (the port and the
  // token loop delay it), so the mean over several gaps is checked.
  int unsigned periodic_mark [256];

  function automatic void mark_periodic();
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      periodic_mark[c] = model.periodic_count[c];
  endfunction

  // Mark before each channel's latest refresh, for channels whose scale has
  // already settled, so that the gap from it counts too
  function automatic void mark_periodic_last();
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      periodic_mark[c] = (model.periodic_count[c] == 0) ? 0 : model.periodic_count[c] - 1;
  endfunction

  function automatic void check_interval(int unsigned channel, int unsigned expected,
                                         int unsigned gaps);
    int unsigned seen;
    int unsigned span;
    int unsigned tolerance;
    seen = model.periodic_count[channel] - periodic_mark[channel];
    if (seen < gaps + 1) begin
      fail($sformatf("channel %0d: %0d periodic refreshes since the mark, %0d needed",
                     channel, seen, gaps + 1));
      return;
    end
    span = model.periodic_history[channel][0] - model.periodic_history[channel][gaps];
    tolerance = expected / 8 + 120 / gaps;
    if (span + tolerance * gaps < expected * gaps || span > (expected + tolerance) * gaps)
      fail($sformatf("channel %0d: mean visit interval %0d cycles, expected %0d (periodic refreshes at cycles %0d %0d %0d %0d %0d)",
                     channel, span / gaps, expected, model.periodic_history[channel][4],
                     model.periodic_history[channel][3], model.periodic_history[channel][2],
                     model.periodic_history[channel][1], model.periodic_history[channel][0]));
  endfunction

  // Cross a row: THRESHOLD activations in a row on one lane
  function automatic void cross_row(int unsigned lane, int unsigned channel, int unsigned bank,
                                int unsigned row);
    hammer(lane, channel, bank, row, cfg_threshold, 0);
  endfunction

  task automatic wait_waiting(int unsigned lane, int unsigned limit);
    int unsigned start;
    start = cycle;
    while (!waiting[lane]) begin
      @(posedge clk_core);
      if (cycle > start + limit) begin
        fail($sformatf("port %0d: no command waiting after %0d cycles", lane, limit));
        return;
      end
    end
  endtask

  // Tests

  task automatic test_workload();
    int unsigned drops_before [8];
    int unsigned drops_after [8];
    int unsigned dropped;
    int unsigned window_start;
    int unsigned window_driven;
    int unsigned window_cycles;
    watchdog_limit = 60000;
    cfg_threshold = 48;
    cfg_credit_limit = 6;
    cfg_refresh_time = 16;
    cfg_part_row_step_set[2] = 1;
    cfg_part_row_step[2] = 15;
    // Partition 3 sends an urgent refresh at every visit under high demand.
    cfg_part_credit_limit_set[3] = 1;
    cfg_part_credit_limit[3] = 0;
    // Partitions 0 and 1 and the held lanes keep their demand low, so that
    // every visit of their channels sends a refresh.
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      set_demand(c, (random_below(4) == 0 && c[6:4] > 1 && !held_lane(c / 8)) ?
                    12 + random_below(4) : random_below(12));
    // In the lanes of the round clears, channel 0 sends every visit and the
    // other seven postpone, so that channel 0 is visited often.
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      set_demand(8 * lane_of(2, 0) + k, (k == 0) ? 0 : 15);
      set_demand(8 * lane_of(2, 3) + k, (k == 0) ? 0 : 15);
    end
    start_up();
    choose_hot_rows(6);
    hot_percent = 40;
    act_mode = MODE_WORKLOAD;
    window_start_ns = $realtime;
    cycles(200);
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      ring_read(p, 8, drops_before[p]);
    window_cycles = 2000;
    cycles(1);
    window_start = activations_counted;
    cycles(500);
    hold_ports(700);
    cycles(window_cycles - 1200);
    window_driven = activations_counted - window_start;
    check_alternation();
    check_refresh_alive(600);
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      ring_read(p, 8, drops_after[p]);
    act_mode = MODE_IDLE;
    bench_live = 0;
    window_end_ns = $realtime;
    drain(4000);
    dropped = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      dropped += drops_after[p] - drops_before[p];
    note($sformatf("window: %0d activations driven in %0d cycles, %0d dropped", window_driven,
                   window_cycles, dropped));
    if (model.targeted_seen == 0 || model.periodic_seen == 0)
      fail("workload made no targeted or no periodic refresh");

    // Short checks after the traffic, outside the window of full activity
    check_scales();
    check_one_token(10);
    check_power_down();

    $display("FIGURE workload_window_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE workload_window_end_ns %0d", longint'(window_end_ns));
    if (bench_errors + model.errors == 0)
      $display("FIGURE activations_per_kcycle %0d", (window_driven - dropped) * 1000 / window_cycles);
  endtask

  // Ports held in the workload, one in every partition and each local
  // number twice
  function automatic bit held_lane(int unsigned lane);
    return lane == lane_of(0, 0) || lane == lane_of(1, 1) || lane == lane_of(2, 2) ||
           lane == lane_of(3, 3) || lane == lane_of(4, 1) || lane == lane_of(5, 2) ||
           lane == lane_of(6, 0) || lane == lane_of(7, 3);
  endfunction

  // Held ports that still offered their command when ref_ready rose
  bit [31:0] held_at_release;

  // Hold ref_ready low on the held ports while their queues fill and their
  // channels' expiries wait behind a full periodic slot, then record the
  // kinds of the next twelve commands, the one left waiting first.
  task automatic hold_ports(int unsigned length);
    note("ports held");
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      if (held_lane(g))
        ready_force_low[g] = 1;
    cycles(length);
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      if (held_lane(g)) begin
        kind_count[g] = 0;
        held_at_release[g] = waiting[g];
        if (waiting[g]) begin
          kind_log[g][0] = waiting_fields[g][24];
          kind_cycle[g][0] = last_command_cycle[g];
          kind_count[g] = 1;
        end
        kind_watch[g] = 12 - kind_count[g];
        ready_force_low[g] = 0;
      end
  endtask

  // The hold is longer than two intervals, so after it every channel of a
  // held port but the one visited during the hold has two or more expiries
  // waiting, and none has 15. A refreshed periodic slot is filled again
  // before the next grant, so the port sends periodic refreshes first until
  // those seven channels are worked off: the six commands after the first
  // are periodic. Expiries still wait after twelve commands, so no two
  // targeted refreshes come in a row. The queue filled during the hold, so a
  // targeted refresh was ready at every grant after it, and seven periodic
  // ones in a row from the second command let the ninth go at the latest.
  // A grant kept from the last command's accept may find the periodic slot
  // not yet filled again, though, and then sends a targeted refresh, so one
  // that comes within PERIODIC_REFILL of the last periodic one is not judged.
  //
  // The port asked for its next token during the hold, so the first command
  // after the held one goes on the kept grant in the cycle of its accept.
  // While the port is behind it takes each grant that reaches its partition
  // while it waits, ahead of older requests of the other ports, so some of
  // commands 2 to 6 come sooner after the one before than the token loop.
  function automatic void check_alternation();
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      if (held_lane(g)) begin
        string kinds;
        string gaps;
        int unsigned early;
        bit periodic_seen;
        int unsigned periodic_cycle;
        kinds = "";
        gaps = "";
        /* verilator unroll_disable */
        for (int i = 0; i < kind_count[g]; i++) begin
          kinds = {kinds, kind_log[g][i] ? "T" : "P"};
          if (i > 0)
            gaps = {gaps, $sformatf(" %0d", kind_gap[g][i])};
        end
        note($sformatf("port %0d after the hold: %s, cycles from the take before:%s", g, kinds, gaps));
        if (kind_count[g] < 12) begin
          fail($sformatf("port %0d: %0d commands after the hold, 12 expected", g, kind_count[g]));
          continue;
        end
        periodic_seen = 0;
        periodic_cycle = 0;
        /* verilator unroll_disable */
        for (int i = 1; i < kind_count[g]; i++) begin
          if (!kind_log[g][i - 1]) begin
            periodic_seen = 1;
            periodic_cycle = kind_cycle[g][i - 1];
          end
          if (kind_log[g][i] && periodic_seen && kind_cycle[g][i] < periodic_cycle + model.PERIODIC_REFILL)
            continue;
          if (kind_log[g][i] && kind_log[g][i - 1])
            fail($sformatf("port %0d: targeted refreshes %0d and %0d after the hold in a row while expiries wait (%s)",
                           g, i - 1, i, kinds));
          if (kind_log[g][i] && i <= 6)
            fail($sformatf("port %0d: targeted refresh %0d after the hold while channels of the port are behind (%s)",
                           g, i, kinds));
        end
        if (kind_count[g] >= 9 && kind_log[g][8:1] == '0)
          fail($sformatf("port %0d: no targeted refresh among commands 1 to 8 after the hold, with one ready (%s)",
                         g, kinds));

        // Kept and passed grants
        if (held_at_release[g] && kind_gap[g][1] != COMMAND_LOOP)
          fail($sformatf("port %0d: the first command after the held one came %0d cycles after its take, on the grant kept through the hold %0d expected",
                         g, kind_gap[g][1], COMMAND_LOOP));
        early = 0;
        /* verilator unroll_disable */
        for (int i = 2; i <= 6; i++)
          if (kind_prompt[g][i] && kind_gap[g][i] < TOKEN_LOOP)
            early++;
        if (early == 0)
          fail($sformatf("port %0d: none of commands 2 to 6 after the hold came sooner than %0d cycles after the one before, though the port was behind (%s)",
                         g, TOKEN_LOOP, gaps));
      end
  endfunction

  // Every channel whose visits all send a refresh has sent one lately: those
  // with demand under DEMAND_LEVEL, and all of partition 3, whose
  // CREDIT_LIMIT is 0. The held ports are still working off their backlog.
  function automatic void check_refresh_alive(int unsigned limit);
    int unsigned checked;
    int unsigned longest;
    checked = 0;
    longest = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      if ((demand[c] < cfg_demand_level || c[6:4] == 3) && !held_lane(c / 8)) begin
        checked++;
        if (cycle - model.periodic_last[c] > longest)
          longest = cycle - model.periodic_last[c];
        if (model.periodic_count[c] == 0 || cycle > model.periodic_last[c] + limit)
          fail($sformatf("channel %0d: last periodic refresh at cycle %0d, none in the last %0d cycles",
                         c, model.periodic_last[c], limit));
      end
    note($sformatf("%0d channels sent a periodic refresh within %0d cycles (the longest wait %0d)",
                   checked, limit, longest));
  endfunction

  // Scales 1, 2 and 4 in partition 0 from readings of every channel, with
  // REF_INTERVAL at 512 there; each port then needs a command every 27
  // cycles or so, well within its rate. Partition 1 stays at scale 4.
  task automatic check_scales();
    int unsigned scale [32];
    note("scales 1, 2 and 4 in partition 0");
    void'(ring_push(OP_WRITE, 0, 1, 512));
    model.visit_interval_min = 512 >> 2;
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++) begin
      scale[k] = k % 3;
      for (int die = 0; die < 8; die++)
        push_sensor(global_channel(0, k), die,
                    (die != k % 8) ? 8'h20 : (scale[k] == 0) ? 8'h5F : (scale[k] == 1) ? 8'h9F : 8'hA0);
    end
    // Partition 1 keeps the code of its initialisation sweep, which must be
    // hot at the highest limit.
    void'(ring_push(OP_WRITE, 1, 6, 8'hFF));
    start_round_clears();
    while (sensor_head != sensor_tail)
      run_round_clears(8);
    run_round_clears(600);
    mark_periodic();
    run_round_clears(1700);
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++) begin
      check_interval(global_channel(0, k), 512 >> scale[k], 2 + 2 * scale[k]);
      check_interval(global_channel(1, k), cfg_interval >> 2, 4);
    end
    finish_round_clears();
  endtask

  // Round clears in lanes 0 and 3 of partition 2, which run with ROW_STEP 15
  // so that four visits finish a bank's round. REF_INTERVAL 4 keeps every
  // channel due, and ports 1 and 2 are held with full periodic slots, so
  // that the visits go to the channels of ports 0 and 3. Bank 0 of channel 0
  // takes a row to THRESHOLD - 1 a visit before its pointer wraps; after the
  // wrap the row counts from zero and crosses on its THRESHOLD-th
  // activation.
  int unsigned clear_state [2];
  int unsigned clear_wrap_cycle [2];

  task automatic start_round_clears();
    note("round clears in partition 2");
    ready_force_low[lane_of(2, 1)] = 1;
    ready_force_low[lane_of(2, 2)] = 1;
    void'(ring_push(OP_WRITE, 2, 1, 4));
    model.visit_interval_min = 1;
    bench_live = 1;
    clear_state[0] = 0;
    clear_state[1] = 0;
  endtask

  task automatic run_round_clears(int unsigned length);
    /* verilator unroll_disable */
    for (int n = 0; n < length; n += 8) begin
      cycles(8);
      /* verilator unroll_disable */
      for (int i = 0; i < 2; i++) begin
        int unsigned lane;
        lane = lane_of(2, 3 * i);
        if (directed_head[lane] != directed_tail[lane])
          continue;
        case (clear_state[i])
          0: if (model.bank_pointer[8 * lane][0] == 98304) begin
            if (model.lowest_count(lane, 0, 0) + 1 < cfg_threshold)
              hammer(lane, 0, 0, 900, cfg_threshold - 1 - model.lowest_count(lane, 0, 0), 0);
            note($sformatf("lane %0d: bank 0 of channel 0 loaded a visit before its wrap", lane));
            clear_state[i] = 1;
          end
          1: if (model.bank_pointer[8 * lane][0] == 0) begin
            note($sformatf("lane %0d: bank 0 of channel 0 wrapped", lane));
            clear_wrap_cycle[i] = cycle;
            clear_state[i] = 2;
          end
          2: if (cycle > clear_wrap_cycle[i] + 40) begin
            hammer(lane, 0, 0, 900, cfg_threshold + 2, 2);
            clear_state[i] = 3;
          end
          default: ;
        endcase
      end
    end
  endtask

  task automatic finish_round_clears();
    int unsigned start;
    start = cycle;
    while ((clear_state[0] != 3 || clear_state[1] != 3) && cycle < start + 3000)
      run_round_clears(8);
    if (clear_state[0] != 3 || clear_state[1] != 3)
      fail($sformatf("round clears in partition 2 not reached (steps %0d and %0d)", clear_state[0],
                     clear_state[1]));
    note($sformatf("round clears after %0d cycles more", cycle - start));
    void'(ring_push(OP_WRITE, 2, 1, cfg_interval));
    ready_force_low[lane_of(2, 1)] = 0;
    ready_force_low[lane_of(2, 2)] = 0;
    wait_directed();
    drain(2000);
    bench_live = 0;
  endtask

  // With one token and refreshes always waiting, consecutive commands are
  // taken REFRESH_TIME + 15 cycles apart. The tokens held under the old cap
  // are released first.
  task automatic check_one_token(int unsigned count);
    int unsigned start;
    note("one token");
    ring_write(8, 0, 1);
    ring_flush();
    cycles(cfg_refresh_time + 64);
    model.token_cap = 1;
    model.restart_window(cycle);
    last_accept_cycle = 0;
    spaced_accepts = 0;
    accept_spacing = cfg_refresh_time + 15;
    start = cycle;
    while (spaced_accepts < count && cycle < start + count * (cfg_refresh_time + 15) + 200)
      cycles(1);
    accept_spacing = 0;
    if (spaced_accepts < count)
      fail($sformatf("%0d commands taken with one token in %0d cycles, %0d expected", spaced_accepts,
                     cycle - start, count));
    ring_write(8, 0, cfg_token_cap);
    model.token_cap = cfg_token_cap;
    ring_flush();
  endtask

  // Power down: the partitions drain with stat_idle, the rail falls without
  // an error and every token is returned.
  task automatic check_power_down(bit timed = 0);
    int unsigned status;
    int unsigned held;
    int unsigned start;
    int unsigned reach;
    note("power-down");
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.release_partition(p);
    model.order_check = 0;
    if (timed)
      send_command(1, reach);
    else
      ring_write(10, 0, 1);
    start = cycle;
    while (reg_rm_on === 1'b1 && cycle < start + cfg_drain_timeout + 400)
      cycles(1);
    if (reg_rm_on === 1'b1)
      fail($sformatf("rail request still high %0d cycles after the power-down command", cycle - start));
    partitions_off = 1;
    wait_state(STATE_OFF, 2000, status);
    read_status(status);
    if (status[STATUS_ERROR])
      fail($sformatf("power-down ended with the error bit set, status %h", status));
    ring_read(8, 1, held);
    if (held != 0)
      fail($sformatf("%0d tokens held with the partitions off", held));
  endtask

  // Highest command rate under long random ref_ready stalls
  task automatic test_stalls();
    watchdog_limit = 20000;
    cfg_threshold = 32;
    cfg_interval = 256;
    cfg_refresh_time = 24;
    start_up();
    choose_hot_rows(6);
    hot_percent = 20;
    act_mode = MODE_WORKLOAD;
    ready_mode = READY_LONG;
    ready_percent = 200;
    cycles(3000);
    act_mode = MODE_IDLE;
    bench_live = 0;
    ready_mode = READY_ALWAYS;
    note($sformatf("%0d commands seen, longest token window held %0d, %0d periodic refreshes checked against the queue",
                   commands_seen, model.accept_peak, model.order_checked));
    if (model.targeted_seen < 100 || model.periodic_seen < 500)
      fail("too few commands for the highest rate");

    // Slow periodic refresh so that the ports can fall quiet. Every channel
    // still works off the expiries it has waiting, and every crossing is
    // still owed its targeted refreshes.
    note("periodic refresh slowed over the ring");
    write_partitions(1, 16'hFFFF);
    ring_flush();
    wait_quiet(6000);
    check_tokens_return();
  endtask

  // Token cap at the pins, one token per request, every partition served
  task automatic test_tokens();
    int unsigned held;
    int unsigned peak;
    int unsigned first [8];
    int unsigned served [8];
    watchdog_limit = 20000;
    cfg_threshold = 16;
    cfg_interval = 256;
    cfg_refresh_time = 48;
    cfg_token_cap = 8;
    start_up();

    // Cap of 8 under long stalls with every port busy
    note("cap 8 under long ref_ready stalls");
    choose_hot_rows(4);
    hot_percent = 20;
    act_mode = MODE_WORKLOAD;
    ready_mode = READY_LONG;
    ready_percent = 150;
    cycles(2000);
    act_mode = MODE_IDLE;
    bench_live = 0;
    ready_mode = READY_ALWAYS;
    if (model.accept_peak != 8)
      fail($sformatf("the busiest token window held %0d commands, the cap of 8 was never reached",
                     model.accept_peak));

    // Stop the periodic refreshes and let the backlog drain
    write_partitions(1, 16'hFFFF);
    ring_write(8, 0, 64);
    model.token_cap = 64;
    cycles(600);
    wait_quiet(8000);
    model.token_cap = 64;
    model.restart_window(cycle);
    bench_live = 1;

    // Every partition asking in one cycle with tokens free, the four far
    // ones among them
    note("every partition in one cycle");
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      first_targeted_cycle[lane_of(p, 0)] = 0;
      model.first_latency[lane_of(p, 0)] = 0;
      cross_row(lane_of(p, 0), 1, 2, 500 + p);
    end
    wait_directed();
    wait_quiet(2000);

    // A new row takes the lowest count of its bank plus one, so the rows
    // cross at different activations in different partitions; the latency
    // is taken from the crossing that the model replays. With the ports idle
    // and tokens free, the queue insert (edge 6 of the activation), the pop,
    // the request register, the seven edges of the token loop, the command
    // register, the band register and the FIFO head put the first command 17
    // cycles after the crossing in every partition. One more edge in any
    // partition's loop shows here.
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      first[p] = model.first_latency[lane_of(p, 0)];
      note($sformatf("partition %0d: first targeted refresh %0d cycles after the crossing",
                     p, first[p]));
      if (first_targeted_cycle[lane_of(p, 0)] == 0 || first[p] == 0)
        fail($sformatf("partition %0d: no targeted refresh after the crossing", p));
      else if (first[p] > 17)
        fail($sformatf("partition %0d: first targeted refresh %0d cycles after the crossing, the token loop allows 17",
                       p, first[p]));
      else if (first[p] != first[0])
        fail($sformatf("partition %0d served %0d cycles after its crossing, partition 0 after %0d; the token loop is not uniform",
                       p, first[p], first[0]));
    end

    // One partition asking for one token with the cap at 1
    note("cap 1, one partition");
    ring_write(8, 0, 1);
    write_partitions(4, 103);
    ring_flush();
    cycles(300);
    model.token_cap = 1;
    model.refresh_time = 103;
    model.restart_window(cycle);
    cross_row(lane_of(0, 1), 3, 4, 900);
    wait_directed();
    cycles(30);
    ring_read(8, 1, held);
    if (held > 1)
      fail($sformatf("%0d tokens held with a cap of 1", held));
    wait_quiet(2000);
    ring_read(8, 1, held);
    if (held != 0)
      fail($sformatf("%0d tokens still held after every hold ended", held));

    // Every partition asking at once, one token. A token serves one command
    // every REFRESH_TIME + 15 cycles: 7 from its grant until the controller
    // can take the command, the hold, and 8 more until it can be granted
    // again. Each partition asks for its second token right after its first
    // command is sent, and the grant waits for the token's release, so
    // requests wait until the last command.
    note("cap 1, every partition");
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      served[p] = targeted_on_port[lane_of(p, 2)];
      cross_row(lane_of(p, 2), 5, 6, 1200 + p);
    end
    last_accept_cycle = 0;
    spaced_accepts = 0;
    accept_spacing = 103 + 15;
    wait_directed();
    wait_quiet(4000);
    accept_spacing = 0;
    note($sformatf("%0d commands taken at the spacing of one token", spaced_accepts));
    if (spaced_accepts != 16)
      fail($sformatf("%0d commands taken with one token, 16 expected", spaced_accepts));
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      if (targeted_on_port[lane_of(p, 2)] - served[p] != 2)
        fail($sformatf("partition %0d: %0d targeted refreshes, 2 expected", p,
                       targeted_on_port[lane_of(p, 2)] - served[p]));
    ring_read(8, 1, held);
    if (held != 0)
      fail($sformatf("%0d tokens still held at the end", held));

    // One partition asking for more than 32 tokens at once. The four lanes
    // of partition 5 cross twelve rows each, so that their ports ask for a
    // token every few cycles, and with REFRESH_TIME at 400 each token is
    // held long after its command. The allocator's TOKENS_HELD, read over
    // the ring while no other partition asks, must pass 32 and stay within
    // the partition's limit of 64, and every token must come back.
    note("64 tokens in one partition");
    ring_write(8, 0, 192);
    write_partitions(4, 400);
    ring_flush();
    cycles(100);
    model.token_cap = 192;
    model.refresh_time = 400;
    model.restart_window(cycle);
    peak = 0;
    /* verilator unroll_disable */
    for (int l = 0; l < 4; l++)
      for (int i = 0; i < 12; i++)
        hammer(lane_of(5, l), 7, i, 8000 + i, activations_to_cross(lane_of(5, l), 7, i, 8000 + i), 0);
    /* verilator unroll_disable */
    for (int n = 0; n < 40; n++) begin
      ring_read(8, 1, held);
      if (held > peak)
        peak = held;
    end
    wait_directed();
    wait_quiet(4000);
    cycles(400 + 64);
    note($sformatf("partition 5: at most %0d tokens held in the allocator's reads", peak));
    if (peak <= 32 || peak > 64)
      fail($sformatf("partition 5: at most %0d tokens held with 96 commands due, 33 to 64 expected", peak));
    ring_read(8, 1, held);
    if (held != 0)
      fail($sformatf("%0d tokens still held after the partition's 64", held));
  endtask

  // Queue reservation, refusal, duplicates and the edge rows
  int unsigned next_key;

  function automatic void fresh_bank(output int unsigned channel, output int unsigned bank);
    channel = next_key / 16;
    bank = next_key % 16;
    next_key++;
  endfunction

  task automatic test_queue();
    int unsigned lane;
    int unsigned channel;
    int unsigned bank;
    int unsigned refused_before;
    int unsigned refused;
    int unsigned depth;
    int unsigned kept;
    int unsigned x_channel, x_bank, y_channel, y_bank, w_channel, w_bank, w_row;
    int unsigned z_channel, z_bank;
    int unsigned refused_part [8];
    watchdog_limit = 40000;
    cfg_threshold = 4;
    cfg_interval = 16'hFFFF;
    cfg_refresh_time = 16;
    start_up();
    lane = 0;
    next_key = 0;
    wait_quiet(4000);

    // Find the queue depth in every lane at once: hold the ports with one
    // entry popped, then offer more crossings than any depth allows. Every
    // partition must refuse the same number.
    note("queue depth in every lane");
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      ring_read(p, 9, refused_part[p]);
    fresh_bank(channel, bank);
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      ready_force_low[g] = 1;
      cross_row(g, channel, bank, 1000);
    end
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      wait_waiting(g, 200);
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      model.frozen_from[g] = cycle;
      model.frozen_until[g] = 32'hFFFF_FFFF;
      model.discovery_from[g] = cycle;
      model.discovery_until[g] = 32'hFFFF_FFFF;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 36; i++) begin
      fresh_bank(channel, bank);
      for (int g = 0; g < 32; g++)
        cross_row(g, channel, bank, 2000 + i);
    end
    wait_directed();
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      model.discovery_until[g] = cycle + 2;
    cycles(model.REPLAY_DELAY + 20);
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      ring_read(p, 9, refused);
      refused_part[p] = refused - refused_part[p];
    end
    kept = 36 - refused_part[0] / 4;
    depth = kept;
    note($sformatf("queue depth %0d", depth));
    if (depth < 6 || depth > 32 || refused_part[0] % 4 != 0)
      fail($sformatf("partition 0 refused %0d of 4 x 36 crossings, the depth is 6 to 32", refused_part[0]));
    /* verilator unroll_disable */
    for (int p = 1; p < 8; p++)
      if (refused_part[p] != refused_part[0])
        fail($sformatf("partition %0d refused %0d crossings, partition 0 %0d", p, refused_part[p],
                       refused_part[0]));
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      model.resolve_discovery(g, kept);
      ready_force_low[g] = 0;
      model.frozen_until[g] = cycle;
    end
    model.depth_low = depth;
    model.depth_high = depth;
    wait_quiet(4000);

    duplicate_at_pop(depth);
    targeted_before_periodic();

    // One slot free and two crossings in consecutive cycles
    note("one slot, two crossings");
    fresh_bank(x_channel, x_bank);
    fresh_bank(y_channel, y_bank);
    hammer(lane, x_channel, x_bank, 3000, cfg_threshold - 1, 0);
    hammer(lane, y_channel, y_bank, 3001, cfg_threshold - 1, 0);
    wait_directed();
    ring_read(0, 9, refused_before);
    ready_force_low[lane] = 1;
    fresh_bank(channel, bank);
    cross_row(lane, channel, bank, 3002);
    wait_waiting(lane, 200);
    model.frozen_from[lane] = cycle;
    model.frozen_until[lane] = 32'hFFFF_FFFF;
    fresh_bank(w_channel, w_bank);
    w_row = 3100;
    cross_row(lane, w_channel, w_bank, w_row);
    /* verilator unroll_disable */
    for (int i = 1; i < depth - 1; i++) begin
      fresh_bank(channel, bank);
      cross_row(lane, channel, bank, 3100 + i);
    end
    push_act(lane, 1, x_channel, x_bank, 3000);
    push_act(lane, 1, y_channel, y_bank, 3001);
    push_idle(lane, 4);
    // A queued row crossing again while the queue is full is refused too.
    cross_row(lane, w_channel, w_bank, w_row);
    wait_directed();
    cycles(40);
    ring_read(0, 9, refused);
    if (refused - refused_before != 2)
      fail($sformatf("%0d refusals counted, 2 expected", refused - refused_before));
    ready_force_low[lane] = 0;
    model.frozen_until[lane] = cycle;
    wait_quiet(3000);
    // The refused row crosses again on its next activation.
    push_act(lane, 1, y_channel, y_bank, 3001);
    wait_directed();
    wait_quiet(1000);

    // Duplicates: a row crossing again while queued, and in two
    // consecutive activations
    note("duplicates");
    ready_force_low[lane] = 1;
    fresh_bank(channel, bank);
    cross_row(lane, channel, bank, 4000);
    wait_waiting(lane, 200);
    model.frozen_from[lane] = cycle;
    model.frozen_until[lane] = 32'hFFFF_FFFF;
    fresh_bank(z_channel, z_bank);
    cross_row(lane, z_channel, z_bank, 4100);
    cross_row(lane, z_channel, z_bank, 4100);
    fresh_bank(channel, bank);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++)
      hammer(lane, channel, bank, 4200 + i, cfg_threshold - 1, 0);
    hammer(lane, channel, bank, 4300, cfg_threshold + 1, 0);
    wait_directed();
    cycles(40);
    ready_force_low[lane] = 0;
    model.frozen_until[lane] = cycle;
    wait_quiet(2000);

    // Neighbours of the first and last rows
    note("rows 0 and 131071");
    fresh_bank(channel, bank);
    cross_row(lane, channel, bank, 0);
    fresh_bank(channel, bank);
    cross_row(lane, channel, bank, 131071);
    wait_directed();
    wait_quiet(2000);

    // Two rows alternating against three rows just under the threshold
    note("alternating rows");
    fresh_bank(channel, bank);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++)
      hammer(lane, channel, bank, 5000 + i, cfg_threshold - 1, 1);
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++)
      push_act(lane, 1, channel, bank, 5100 + (i % 2));
    wait_directed();
    wait_quiet(3000);
    if (model.duplicates == 0 || model.refusals < 2)
      fail("no duplicate or refusal was seen");

    round_clears_every_bank(depth);
  endtask

  // THRESHOLD for every partition, with no activation while it changes
  task automatic change_threshold(int unsigned value);
    int unsigned low;
    int unsigned high;
    low = (value < cfg_threshold) ? value : cfg_threshold;
    high = (value < cfg_threshold) ? cfg_threshold : value;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.set_threshold(p, cycle, low, high);
    write_partitions(0, value);
    ring_flush();
    cycles(200);
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.set_threshold(p, cycle, value, value);
    cfg_threshold = value;
  endtask

  // The depth search leaves every queue empty with its tail at slot 1. With
  // THRESHOLD at 1 each activation crosses, so the rows of one bank fill
  // slots 1 to depth - 1 in order and the first is popped at once. The row
  // in the last slot is then activated in every cycle while the port pops
  // the older entries: each of those crossings meets a valid copy in the
  // queue and must be dropped, the ones in the cycles of a pop too.
  task automatic duplicate_at_pop(int unsigned depth);
    int unsigned channel;
    int unsigned bank;
    note("the row in the last slot crossing again during pops");
    change_threshold(1);
    fresh_bank(channel, bank);
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      ready_force_low[g] = 1;
      cross_row(g, channel, bank, 6000);
    end
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      wait_waiting(g, 200);
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      model.frozen_from[g] = cycle;
      model.frozen_until[g] = 32'hFFFF_FFFF;
      for (int i = 1; i < depth - 1; i++)
        cross_row(g, channel, bank, 6000 + i);
    end
    wait_directed();
    cycles(20);
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      ready_force_low[g] = 0;
      model.frozen_until[g] = cycle;
      hammer(g, channel, bank, 6000 + depth - 2, 240, 0);
    end
    wait_directed();
    wait_quiet(4000);
    change_threshold(4);
  endtask

  // Eight entries wait in every lane while each port holds a targeted
  // command at the pins. One expiry on every channel follows: a short
  // REF_INTERVAL that all timers have already passed, then the long one
  // again. Each port alternates while its channels wait for their visits,
  // and once the last channel's visit fills the periodic slot no expiry
  // waits, so every targeted refresh left goes first and the periodic one
  // is the last of the 24 commands. The slot holds at most one visit, so
  // while six or fewer periodic refreshes have gone, an expiry still waits
  // and each command differs in kind from the one before it, unless a
  // grant kept from the last accept sends a targeted refresh before the
  // slot fills again, within PERIODIC_REFILL of the last periodic one.
  task automatic targeted_before_periodic();
    int unsigned channel;
    int unsigned bank;
    int unsigned start;
    bit logged;
    note("targeted refreshes ahead of the last visit's periodic refresh");
    fresh_bank(channel, bank);
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      ready_force_low[g] = 1;
      for (int i = 0; i < 8; i++)
        cross_row(g, channel, bank, 7000 + i);
    end
    wait_directed();
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      wait_waiting(g, 200);
    write_partitions(1, 4096);
    ring_flush();
    cycles(100);
    write_partitions(1, 16'hFFFF);
    ring_flush();
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      kind_log[g] = '0;
      kind_log[g][0] = waiting_fields[g][24];
      kind_cycle[g][0] = last_command_cycle[g];
      kind_count[g] = 1;
      kind_watch[g] = 23;
      ready_force_low[g] = 0;
    end
    start = cycle;
    logged = 0;
    while (!logged && cycle < start + 3000) begin
      cycles(16);
      logged = 1;
      /* verilator unroll_disable */
      for (int g = 0; g < 32; g++)
        if (kind_watch[g] != 0)
          logged = 0;
    end
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      string kinds;
      int unsigned periodic;
      int unsigned sent;
      int unsigned periodic_cycle;
      kinds = "";
      periodic = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < kind_count[g]; i++) begin
        kinds = {kinds, kind_log[g][i] ? "T" : "P"};
        if (!kind_log[g][i])
          periodic++;
      end
      if (g == 0 || g == 31)
        note($sformatf("port %0d: %s", g, kinds));
      sent = 0;
      periodic_cycle = 0;
      /* verilator unroll_disable */
      for (int i = 1; i < kind_count[g]; i++) begin
        sent += !kind_log[g][i - 1];
        if (!kind_log[g][i - 1])
          periodic_cycle = kind_cycle[g][i - 1];
        if (kind_log[g][i] && sent != 0 && kind_cycle[g][i] < periodic_cycle + model.PERIODIC_REFILL)
          continue;
        if (sent <= 6 && kind_log[g][i] == kind_log[g][i - 1]) begin
          fail($sformatf("port %0d: commands %0d and %0d of one kind while %0d periodic had gone and expiries waited (%s)",
                         g, i - 1, i, sent, kinds));
          break;
        end
      end
      if (kind_count[g] != 24 || periodic != 8)
        fail($sformatf("port %0d: %0d commands with %0d periodic after the expiry, 24 with 8 expected (%s)",
                       g, kind_count[g], periodic, kinds));
      else if (kind_log[g][23])
        fail($sformatf("port %0d: a periodic refresh went ahead of a targeted one with no expiry waiting (%s)",
                       g, kinds));
      kind_watch[g] = 0;
    end
    wait_quiet(3000);
  endtask

  // Visits of a channel before the one that wraps a bank's pointer, with
  // ROW_STEP at 15
  function automatic int unsigned visits_to_wrap(int unsigned channel, int unsigned bank);
    int unsigned steps;
    steps = (131072 - model.bank_pointer[channel][bank] + 32767) / 32768;
    return ((bank + 16 - model.visit_bank[channel]) % 16) + 16 * (steps - 1);
  endfunction

  // Activations that take a row of a bank to THRESHOLD, from the model
  function automatic int unsigned activations_to_cross(int unsigned lane, int unsigned channel,
                                                       int unsigned bank, int unsigned row);
    int unsigned key;
    int unsigned level;
    key = channel * 16 + bank;
    if (model.clear_pending[lane][key] || model.hyp_clear[lane][key][0])
      level = 0;
    else begin
      level = model.count_of(lane, channel, bank, row);
      if (level == 0)
        level = model.lowest_count(lane, channel, bank);
    end
    return (level < cfg_threshold) ? cfg_threshold - level : 1;
  endfunction

  // Round clears of all 128 banks of every lane. With ROW_STEP at 15 and
  // REF_INTERVAL at 512 every channel visits one bank each 128 cycles, so
  // each bank's pointer wraps on its fourth visit. Every bank is activated
  // once before its round ends, and once more inside the eight visits of
  // its channel that separate it from bank b + 8 or b - 8: banks 0 to 7
  // just after their own wrap, banks 8 to 15 after the wrap of bank b - 8
  // and at least four visits before their own. The counts are then checked
  // with the ports held and every queue full: each bank's row is activated
  // until it crosses once more, and every crossing is refused and counted.
  int unsigned round_step [32][128];
  int unsigned round_last [32][128];

  task automatic round_clears_every_bank(int unsigned depth);
    int unsigned start;
    bit all_done;
    int unsigned waiting_banks;
    note("round clears of every bank");
    write_partitions(7, 15);
    ring_write(8, 0, 192);
    ring_flush();
    cycles(100);
    model.row_step = 15;
    model.token_cap = 192;
    model.restart_window(cycle);
    model.visit_interval_min = 128;

    // Load each bank's row where the bank has room for it
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      for (int key = 0; key < 128; key++) begin
        round_step[g][key] = 0;
        round_last[g][key] = visits_to_wrap(8 * g + key / 16, key % 16);
        if (model.lowest_count(g, key / 16, key % 16) == 0)
          push_act(g, 1, key / 16, key % 16, 40000 + key);
      end
    wait_directed();
    write_partitions(1, 512);

    // Follow the visits, every bank of every lane
    start = cycle;
    all_done = 0;
    while (!all_done) begin
      cycles(32);
      if (cycle > start + 12000) begin
        fail($sformatf("round clears of every bank not finished, %0d banks waiting", waiting_banks));
        break;
      end
      all_done = 1;
      waiting_banks = 0;
      /* verilator unroll_disable */
      for (int g = 0; g < 32; g++)
        for (int key = 0; key < 128; key++) begin
          int unsigned bank;
          int unsigned left;
          bit wrapped;
          bank = key % 16;
          left = visits_to_wrap(8 * g + key / 16, bank);
          wrapped = left > round_last[g][key];
          round_last[g][key] = left;
          case (round_step[g][key])
            0: begin
              if (bank < 8 && wrapped) begin
                push_act(g, 1, key / 16, bank, 40000 + key);
                round_step[g][key] = 2;
              end else if (bank >= 8 && left >= 4 && left <= 7) begin
                push_act(g, 1, key / 16, bank, 40000 + key);
                round_step[g][key] = 1;
              end
            end
            1: if (wrapped)
              round_step[g][key] = 2;
            default: ;
          endcase
          if (round_step[g][key] != 2) begin
            all_done = 0;
            waiting_banks++;
          end
        end
    end
    note($sformatf("every bank of every lane wrapped after %0d cycles", cycle - start));
    write_partitions(1, 16'hFFFF);
    ring_flush();
    wait_directed();
    wait_quiet(4000);

    // Fill every queue behind a held port, then cross each bank's row once
    note("counts of every bank after its round clear");
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      ready_force_low[g] = 1;
      cross_row(g, 0, 0, 50000);
    end
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      wait_waiting(g, 200);
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      model.frozen_from[g] = cycle;
      model.frozen_until[g] = 32'hFFFF_FFFF;
      for (int i = 1; i <= depth; i++)
        cross_row(g, i / 16, i % 16, 50000 + i);
    end
    wait_directed();
    cycles(model.REPLAY_DELAY + 20);
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      for (int key = 0; key < 128; key++)
        hammer(g, key / 16, key % 16, 40000 + key,
               activations_to_cross(g, key / 16, key % 16, 40000 + key), 0);
    wait_directed();
    cycles(model.REPLAY_DELAY + 20);
    check_refusals();
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      ready_force_low[g] = 0;
      model.frozen_until[g] = cycle;
    end
    wait_quiet(4000);
  endtask

  // Same-bank activations at distances 1 to 5, bursts and round clears
  // Channel and bank of a lane's round clear in the bypass run
  function automatic int unsigned clear_key(int unsigned lane);
    return (lane % 2 == 1) ? 7 : 0;
  endfunction

  task automatic test_bypass();
    bit loaded [32];
    bit done [32];
    bit all_done;
    int unsigned wrap_seen [32];
    int unsigned start;
    watchdog_limit = 30000;
    cfg_threshold = 12;
    cfg_interval = 512;
    cfg_refresh_time = 16;
    cfg_row_step = 15;
    cfg_credit_limit = 15;
    // One channel of every lane sends at each visit and the others
    // postpone, so that the round clears of every lane come within a few
    // thousand cycles and the ports stay free for the targeted refreshes.
    // Even lanes clear bank 0 of channel 0, odd lanes bank 7 of channel 7.
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      set_demand(c, (c % 8 == clear_key(c / 8)) ? 0 : 15);
    model.periodic_strict = 0;
    model.row_step = 4;
    start_up();
    model.row_step = 15;
    model.periodic_strict = 1;

    // Pairs at distances 1 to 5, other banks in between
    note("same-bank distances 1 to 5");
    /* verilator unroll_disable */
    for (int d = 1; d <= 5; d++) begin
      int unsigned lane;
      lane = d - 1;
      /* verilator unroll_disable */
      for (int i = 0; i < 60; i++) begin
        push_act(lane, 1, 2, 7, 600 + ((i / 2) % 2));
        for (int j = 1; j < d; j++)
          push_act(lane, 1, 2, (8 + j) % 16, 650 + 10 * j + ((i / 3) % 2));
      end
      lane = 16 + d - 1;
      /* verilator unroll_disable */
      for (int i = 0; i < 60; i++) begin
        push_act(lane, 1, 3, 9, 700);
        push_idle(lane, d - 1);
      end
    end

    // Random single-bank bursts over five rows, so that four ways keep
    // replacing each other, kept short enough that the bank's lowest count
    // stays well under THRESHOLD
    note("single-bank bursts");
    /* verilator unroll_disable */
    for (int lane = 8; lane < 12; lane++)
      for (int i = 0; i < 120; i++) begin
        push_act(lane, 1, 4, 1, 800 + 10 * random_below(5));
        push_idle(lane, random_below(3));
      end
    wait_directed();
    drain(4000);

    // Round clears: load a row to THRESHOLD - 1 once the bank's pointer is
    // a visit short of wrapping, activate another row of the bank now and
    // then while the wrapping visit comes, and check that the loaded row
    // counts from zero afterwards.
    note("round clears in every lane");
    /* verilator unroll_disable */
    for (int i = 0; i < 32; i++) begin
      loaded[i] = 0;
      done[i] = 0;
      wrap_seen[i] = 0;
    end
    start = cycle;
    all_done = 0;
    while (!all_done) begin
      cycles(8);
      if (cycle > start + 12000) begin
        fail("round clear phase did not finish");
        break;
      end
      all_done = 1;
      /* verilator unroll_disable */
      for (int lane = 0; lane < 32; lane++) begin
        int unsigned key;
        int unsigned channel;
        key = clear_key(lane);
        channel = 8 * lane + key;
        all_done &= done[lane];
        if (done[lane] || directed_head[lane] != directed_tail[lane])
          continue;
        if (!loaded[lane]) begin
          if (model.bank_pointer[channel][key] == 98304) begin
            if (model.lowest_count(lane, key, key) + 1 < cfg_threshold)
              hammer(lane, key, key, 900, cfg_threshold - 1 - model.lowest_count(lane, key, key), 0);
            loaded[lane] = 1;
          end
        end else if (model.bank_pointer[channel][key] == 0) begin
          if (wrap_seen[lane] == 0)
            wrap_seen[lane] = cycle;
          else if (cycle > wrap_seen[lane] + 40) begin
            hammer(lane, key, key, 900, cfg_threshold + 2, 2);
            done[lane] = 1;
          end
        end else if (model.visit_bank[channel] == key) begin
          push_act(lane, 1, key, key, 950);
          push_idle(lane, 23);
        end
      end
    end
    note($sformatf("round clears of every lane checked after %0d cycles", cycle - start));
    wait_directed();
    drain(4000);
  endtask

  // Thermal map: writes meeting the scheduler's reads, discards, scales
  task automatic test_thermal();
    int unsigned lowered [8];
    int unsigned discarded;
    int unsigned discard_count;
    watchdog_limit = 20000;
    cfg_threshold = 4096;
    cfg_interval = 512;
    cfg_refresh_time = 16;
    // Periodic refresh at scale 4 needs two tokens a cycle here, so the cap
    // is raised above the 64 that would just cover it.
    cfg_token_cap = 128;
    // Channel 0 of lanes 14 and 15 postpones under high demand until its
    // credit limit of 1, then sends urgent refreshes, then pays back once the
    // demand falls. One channel a port keeps the port within its command
    // rate while it pays back.
    cfg_credit_limit = 1;
    set_demand(112, 15);
    set_demand(120, 15);
    start_up();
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      wait_state_dummy(c);
    cycles(300);

    // Every cycle a reading for partition 0, whose 32 timers reload
    // together, so reloads meet writes of their own word.
    note("readings against reloads");
    mark_periodic();
    discarded = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 1200; i++) begin
      int unsigned local_channel;
      int unsigned code;
      local_channel = random_below(32);
      code = 8'hA0 + random_below(8'h5F);
      if (random_below(8) == 0) begin
        code = 8'hFF;
        discarded++;
      end
      push_sensor(global_channel(0, local_channel), random_below(8), code);
    end
    while (sensor_head != sensor_tail)
      cycles(8);
    cycles(200);
    // Every channel runs at scale 4 here. Partition 7 is left out: its two
    // channels at high demand visit silently and shift the round-robin
    // order, so that the last channel of lanes 30 and 31 starts with
    // expiries waiting and works them off during this window.
    /* verilator unroll_disable */
    for (int p = 0; p < 7; p++)
      for (int k = 0; k < 32; k++)
        check_interval(global_channel(p, k), cfg_interval >> 2, 4);
    ring_read(9, 1, discard_count);
    if (discard_count != discarded)
      fail($sformatf("%0d readings discarded, %0d counted", discarded, discard_count));

    // Scales 1, 2 and 4 in every partition, each channel at the scale that
    // its number and its partition's give. Channels 112 to 127 keep their
    // sweep codes for the pay-back step below.
    note("scales 1, 2 and 4");
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 32; k++) begin
        int unsigned channel;
        channel = global_channel(p, k);
        if (channel >= 112 && channel < 128)
          continue;
        for (int die = 0; die < 8; die++)
          case ((k + p) % 3)
            0: push_sensor(channel, die, 8'h10 + die);
            1: push_sensor(channel, die, (die == k % 8) ? 8'h70 : 8'h20);
            default: push_sensor(channel, die, (die == k % 8) ? 8'hB0 : 8'h30);
          endcase
      end
    while (sensor_head != sensor_tail)
      cycles(8);
    cycles(cfg_interval + 64);
    mark_periodic();
    cycles(3 * cfg_interval + 200);
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 32; k++) begin
        int unsigned channel;
        channel = global_channel(p, k);
        if (channel >= 112 && channel < 128)
          check_interval(channel, cfg_interval >> 2, 3);
        else
          case ((k + p) % 3)
            0: check_interval(channel, cfg_interval, 2);
            1: check_interval(channel, cfg_interval >> 1, 3);
            default: check_interval(channel, cfg_interval >> 2, 3);
          endcase
      end

    // Turn the scales twice more, so that every channel runs at each of
    // them. Die k % 8 alone decides a channel's scale, so one reading per
    // channel turns it. The new scale holds from the first reload after
    // the reading, at most one interval of the old scale later.
    /* verilator unroll_disable */
    for (int turn = 1; turn < 3; turn++) begin
      note($sformatf("scales turned by %0d", turn));
      /* verilator unroll_disable */
      for (int p = 0; p < 8; p++)
        for (int k = 0; k < 32; k++) begin
          int unsigned channel;
          channel = global_channel(p, k);
          if (channel >= 112 && channel < 128)
            continue;
          case ((k + p + turn) % 3)
            0: push_sensor(channel, k % 8, 8'h10 + k % 8);
            1: push_sensor(channel, k % 8, 8'h70);
            default: push_sensor(channel, k % 8, 8'hB0);
          endcase
        end
      while (sensor_head != sensor_tail)
        cycles(8);
      cycles(cfg_interval + 128);
      mark_periodic_last();
      cycles(2 * cfg_interval + 200);
      /* verilator unroll_disable */
      for (int p = 0; p < 8; p++)
        for (int k = 0; k < 32; k++) begin
          int unsigned channel;
          channel = global_channel(p, k);
          if (channel >= 112 && channel < 128)
            continue;
          case ((k + p + turn) % 3)
            0: check_interval(channel, cfg_interval, 2);
            1: check_interval(channel, cfg_interval >> 1, 2);
            default: check_interval(channel, cfg_interval >> 2, 2);
          endcase
        end
    end

    // Lower the demand just after an urgent refresh, far from the next
    // visit, so that the next visit pays back.
    note("urgent refreshes and pay-back");
    /* verilator unroll_disable */
    for (int k = 0; k < 2; k++) begin
      int unsigned channel;
      int unsigned seen;
      int unsigned start;
      channel = 112 + 8 * k;
      if (model.periodic_count[channel] == 0)
        fail($sformatf("channel %0d: no urgent refresh under high demand", channel));
      seen = model.periodic_count[channel];
      start = cycle;
      while (model.periodic_count[channel] == seen && cycle < start + 600)
        cycles(1);
      cycles(16);
      set_demand(channel, 0);
      lowered[k] = model.periodic_count[channel];
    end
    cycles(5 * (cfg_interval >> 2));
    /* verilator unroll_disable */
    for (int k = 0; k < 2; k++)
      if (model.periodic_count[112 + 8 * k] < lowered[k] + 2)
        fail($sformatf("channel %0d: no pay-back refresh after the demand fell (last periodic refresh at cycle %0d)",
                       112 + 8 * k, model.periodic_last[112 + 8 * k]));
    note($sformatf("%0d pay-back visits seen", model.paybacks));
    if (model.paybacks == 0)
      fail("no visit paid back a credit");

    late_visits();
  endtask

  // A visit that comes late in its channel's interval, just after the read of
  // a hotter channel, must not shorten the interval. Local channels 7 and 28
  // of partition 0 run at scale 1 with REF_INTERVAL 1024 and every other
  // channel there at scale 4. Each target's port is held from 600 cycles
  // after one of its refreshes until 320 cycles past its next expiry, so the
  // visit waits at least 256 cycles, a full interval at scale 4, and the
  // channel's only waiting expiry is then visited. Its next expiry is an
  // interval after the last, so no refresh of the channel may follow the
  // late one within 200 cycles. The targets are handled 400 cycles apart, so
  // that neither late visit follows the other's cold read.
  task automatic late_visits();
    int unsigned target [2];
    int unsigned lane [2];
    int unsigned state [2];
    int unsigned marked [2];
    int unsigned late [2];
    int unsigned seen [2];
    int unsigned start;
    note("late visits after hot reads");

    // Heat every channel of partition 0 but the targets
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++)
      push_sensor(global_channel(0, k), k % 8, (k == 7 || k == 28) ? 8'h10 + k % 8 : 8'hB0);
    while (sensor_head != sensor_tail)
      cycles(8);
    cycles(cfg_interval + 8);
    void'(ring_push(OP_WRITE, 0, 1, 1024));
    ring_flush();
    cycles(100);

    // Follow both targets
    target[0] = global_channel(0, 7);
    target[1] = global_channel(0, 28);
    lane[0] = lane_of(0, 0);
    lane[1] = lane_of(0, 3);
    /* verilator unroll_disable */
    for (int i = 0; i < 2; i++) begin
      state[i] = 0;
      seen[i] = model.periodic_count[target[i]];
    end
    start = cycle;
    while ((state[0] != 4 || state[1] != 4) && cycle < start + 8000) begin
      cycles(4);
      /* verilator unroll_disable */
      for (int i = 0; i < 2; i++) begin
        int unsigned count;
        count = model.periodic_count[target[i]];
        case (state[i])
          0: if (count != seen[i]) begin
            seen[i] = count;
            if (i == 0 || (state[0] != 0 && model.periodic_last[target[i]] >= marked[0] + 400)) begin
              marked[i] = model.periodic_last[target[i]];
              state[i] = 1;
            end
          end
          1: if (cycle >= marked[i] + 600) begin
            ready_force_low[lane[i]] = 1;
            state[i] = 2;
          end
          2: if (cycle >= marked[i] + 1024 + 320) begin
            ready_force_low[lane[i]] = 0;
            seen[i] = count;
            state[i] = 3;
          end
          3: if (count != seen[i]) begin
            late[i] = model.periodic_last[target[i]];
            seen[i] = count;
            note($sformatf("channel %0d: refreshes at cycles %0d and %0d around the held port", target[i],
                           marked[i], late[i]));
            if (late[i] < marked[i] + 1024 + 256 + 64)
              fail($sformatf("channel %0d: refresh %0d cycles after the last, so its visit did not wait",
                             target[i], late[i] - marked[i]));
            state[i] = 4;
          end
          default: ;
        endcase
      end
    end
    if (state[0] != 4 || state[1] != 4)
      fail($sformatf("late visits not finished (steps %0d and %0d)", state[0], state[1]));

    // Count the refreshes that followed each late one
    cycles(200);
    /* verilator unroll_disable */
    for (int i = 0; i < 2; i++)
      for (int h = 0; h < 8; h++)
        if (state[i] == 4 && model.periodic_history[target[i]][h] > late[i] &&
            model.periodic_history[target[i]][h] < late[i] + 200)
          fail($sformatf("channel %0d: another refresh %0d cycles after the late visit, which used the only expiry",
                         target[i], model.periodic_history[target[i]][h] - late[i]));
    void'(ring_push(OP_WRITE, 0, 1, cfg_interval));
    ring_flush();
  endtask

  function automatic void wait_state_dummy(int unsigned channel);
  endfunction

  // Power-down in mid-traffic and power-up at a hot temperature
  task automatic test_power_cycle();
    int unsigned status;
    int unsigned held;
    int unsigned drops_before;
    int unsigned drops_after;
    int unsigned before_wait;
    int unsigned live_seen;
    int unsigned rail_fall;
    int unsigned held_port;
    int unsigned issued;
    int unsigned takes_before;
    int unsigned sent_before;
    int unsigned held_take;
    int unsigned takes;
    int unsigned sent;
    watchdog_limit = 30000;
    cfg_threshold = 32;
    cfg_interval = 1024;
    cfg_refresh_time = 24;
    cfg_srf_hold = 1;
    cfg_drain_timeout = 2000;
    start_up();

    // Cool lane 0 to scale 1 before the power cycle
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      for (int die = 0; die < 8; die++)
        push_sensor(k, die, 8'h20);
    choose_hot_rows(6);
    hot_percent = 30;
    act_mode = MODE_WORKLOAD;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    cycles(800);

    // Hold one port with a command at the pins into the power-down
    held_port = 9;
    ready_force_low[held_port] = 1;
    wait_waiting(held_port, 2000);

    // Power down with commands in flight
    note($sformatf("power-down with port %0d held for 1000 cycles", held_port));
    act_mode = MODE_IDLE;
    bench_live = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.release_partition(p);
    // The ports pop no entry while stopped, so the kinds' order is not checked.
    model.order_check = 0;
    takes_before = taken_on_port[held_port];
    sent_before = periodic_on_port[held_port] + targeted_on_port[held_port];
    ring_write(10, 0, 1);
    issued = cycle;
    rail_fall = 0;
    held_take = 0;
    while (reg_rm_on === 1'b1) begin
      @(posedge clk_core);
      if (cycle == issued + 1000)
        ready_force_low[held_port] = 0;
      if (held_take == 0 && taken_on_port[held_port] != takes_before)
        held_take = last_take_cycle[held_port];
      if (cycle > live_cycle + 20000)
        break;
    end
    rail_fall = cycle;
    ready_force_low[held_port] = 0;
    if (rail_fall < last_valid_cycle + 48)
      fail($sformatf("rail request fell %0d cycles after the last command; 32 drained cycles, isolation and reset come first",
                     rail_fall - last_valid_cycle));

    // The held command keeps its token, so the rail falls only after its
    // take and hold. The port may also have asked for its next token while
    // the command was held and before the stop, which the partition pins
    // show. Its grant then came during the hold and was kept, so that one
    // command follows in the cycle of the held command's accept, and
    // nothing after it.
    takes = taken_on_port[held_port] - takes_before;
    sent = periodic_on_port[held_port] + targeted_on_port[held_port] - sent_before;
    if (sent > 1)
      fail($sformatf("port %0d: %0d new commands during the power-down, at most one asked for before the stop expected",
                     held_port, sent));
    else if (takes != sent + 1)
      fail($sformatf("port %0d: %0d takes in the power-down, the held command and %0d new expected", held_port,
                     takes, sent));
    else begin
      if (sent == 1 && last_command_cycle[held_port] != held_take + COMMAND_LOOP)
        fail($sformatf("port %0d: the command after the held one came %0d cycles after its take, on the grant kept through the hold %0d expected",
                       held_port, last_command_cycle[held_port] - held_take, COMMAND_LOOP));
      if (rail_fall < last_take_cycle[held_port] + cfg_refresh_time + 48)
        fail($sformatf("port %0d: rail request fell %0d cycles after the last take, at least REFRESH_TIME + 48 expected",
                       held_port, rail_fall - last_take_cycle[held_port]));
    end
    note($sformatf("port %0d: the held command and %0d more taken in the power-down", held_port, sent));
    partitions_off = 1;
    wait_state(STATE_OFF, 2000, status);
    if (status[STATUS_ERROR])
      fail($sformatf("power-down with a held port ended with the error bit set, status %h", status));
    ready_mode = READY_ALWAYS;
    model.flush();
    model.reset_all();
    ring_read(8, 1, held);
    if (held != 0)
      fail($sformatf("%0d tokens held with the partitions off", held));
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++)
      push_sensor(random_below(256), random_below(8), 8'hF0);
    cycles(100);

    // Power up; activations before live are dropped
    note("power-up");
    ring_read(0, 8, drops_before);
    ring_write(10, 0, 2);
    mark_periodic();
    partitions_off = 0;
    hammer_in_hold = 1;
    wait_live_after_hold(8000);
    if (hammer_in_hold)
      fail("the self-refresh hold was never seen");
    ring_read(0, 8, drops_after);
    if (drops_after - drops_before != 40)
      fail($sformatf("%0d activations dropped during power-up, 40 driven", drops_after - drops_before));

    // Lane 0's channels at scale 4 from the first reload
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      check_interval(k, cfg_interval >> 2, 3);

    // Traffic again
    note("traffic after power-up");
    model.order_check = 1;
    live_cycle = cycle;
    bench_live = 1;
    act_mode = MODE_WORKLOAD;
    ready_mode = READY_RANDOM;
    cycles(800);
    act_mode = MODE_IDLE;
    bench_live = 0;
    ready_mode = READY_ALWAYS;
    wait_quiet(4000);
    check_tokens_return();
  endtask

  // The periodic refreshes keep taking tokens, so the count must come back
  // to zero in one of several reads rather than in a given one.
  task automatic check_tokens_return();
    int unsigned held;
    held = 1;
    /* verilator unroll_disable */
    for (int i = 0; i < 20 && held != 0; i++)
      ring_read(8, 1, held);
    if (held != 0)
      fail($sformatf("TOKENS_HELD never came back to zero, last read %0d", held));
  endtask

  // Power-down that cannot drain
  task automatic test_power_timeout();
    int unsigned status;
    int unsigned issued;
    int unsigned start;
    int unsigned targeted_before;
    int unsigned periodic_before;
    int unsigned sent_before [32];
    watchdog_limit = 40000;
    cfg_threshold = 32;
    cfg_interval = 1024;
    cfg_refresh_time = 24;
    cfg_drain_timeout = 300;
    start_up();
    choose_hot_rows(6);
    hot_percent = 30;
    act_mode = MODE_WORKLOAD;
    cycles(600);

    // Hold port 5 with a command waiting
    ready_force_low[5] = 1;
    wait_waiting(5, 2000);
    act_mode = MODE_IDLE;
    bench_live = 0;
    cycles(model.REPLAY_DELAY);
    model.order_check = 0;
    ring_write(10, 0, 1);
    issued = cycle;
    note("power-down with port 5 held");
    read_status(status);
    while (!status[STATUS_ERROR]) begin
      if (reg_rm_on !== 1'b1)
        fail("rail request fell during a power-down that cannot drain");
      if (cycle > issued + 3000) begin
        fail($sformatf("power-down not cancelled, status %h", status));
        break;
      end
      read_status(status);
    end
    if (cycle < issued + cfg_drain_timeout)
      fail($sformatf("power-down cancelled after %0d cycles, DRAIN_TIMEOUT is %0d",
                     cycle - issued, cfg_drain_timeout));
    if (status[3:0] != STATE_LIVE || !status[STATUS_LIVE])
      fail($sformatf("not live after the cancelled power-down, status %h", status));
    if (!waiting[5])
      fail("the held command is no longer offered");

    // Traffic resumes
    note("traffic resumes");
    ready_force_low[5] = 0;
    targeted_before = model.targeted_seen;
    periodic_before = model.periodic_seen;
    cycles(16);
    model.order_check = 1;
    bench_live = 1;
    act_mode = MODE_WORKLOAD;
    cycles(800);
    act_mode = MODE_IDLE;
    bench_live = 0;
    wait_quiet(3000);
    if (model.targeted_seen == targeted_before || model.periodic_seen == periodic_before)
      fail("traffic did not resume");

    // The command held through the cancel returned its token
    check_tokens_return();

    // A power-up while live is discarded but clears the error bit
    ring_write(10, 0, 2);
    ring_flush();
    cycles(200);
    read_status(status);
    if (status[STATUS_ERROR] || status[3:0] != STATE_LIVE)
      fail($sformatf("status %h after a power-up command while live", status));

    // Power down again after the cancel, then power up
    check_power_down();
    model.flush();
    model.reset_all();
    partitions_off = 0;
    ring_write(10, 0, 2);
    wait_live(8000);
    model.order_check = 1;
    cycles(100);

    // Hold every port until it shows a command
    note("every port holding a command");
    ready_force_low = '1;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      wait_waiting(g, 2000);

    // Rail lost while live: the error bit, the clamps, the partition reset
    // and OFF follow, and a power-up command restarts. A held command may
    // leave the pins only at the flush, and some ports raise ref_ready while
    // the clamps go on.
    note("rail lost while live");
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.release_partition(p);
    model.order_check = 0;
    flushed = '0;
    rail_lost = 1;
    regulator_fault = 1;
    start = cycle;
    while (reg_rm_good === 1'b1 && cycle < start + 200)
      cycles(1);
    repeat (16) begin
      @(posedge clk_core);
      /* verilator unroll_disable */
      for (int g = 0; g < 32; g++)
        if (random_below(32) == 0)
          ready_force_low[g] = 0;
    end
    wait_state(STATE_OFF, 2000, status);
    if (!status[STATUS_ERROR] || reg_rm_on !== 1'b0)
      fail($sformatf("status %h and rail request %b after the rail was lost", status, reg_rm_on));
    partitions_off = 1;
    note($sformatf("%0d held commands flushed, in cycles %0d to %0d", $countones(flushed),
                   first_flush_cycle, last_flush_cycle));
    if (flushed == '0)
      fail("no held command was flushed after the rail was lost");
    else if (last_flush_cycle - first_flush_cycle > 3)
      fail($sformatf("held commands flushed over %0d cycles, one partition reset expected",
                     last_flush_cycle - first_flush_cycle + 1));
    ready_force_low = '0;
    model.rail_flush();
    model.reset_all();
    cycles(50);
    check_tokens_return();
    regulator_fault = 0;
    rail_lost = 0;
    flushed = '0;
    partitions_off = 0;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      sent_before[g] = periodic_on_port[g] + targeted_on_port[g];
    ring_write(10, 0, 2);
    wait_live(8000);
    read_status(status);
    if (status[STATUS_ERROR])
      fail($sformatf("error bit still set after the power-up, status %h", status));
    model.order_check = 1;
    cycles(300);

    // Every port sends again, each command matched once with the model
    note("traffic after the lost rail");
    live_cycle = cycle;
    bench_live = 1;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      cross_row(g, 4, 7, 2400 + g);
    wait_directed();
    bench_live = 0;
    wait_quiet(3000);
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      if (periodic_on_port[g] + targeted_on_port[g] == sent_before[g])
        fail($sformatf("port %0d: no command after the power-up", g));

    rail_timeout();

    // Longest ref_ready stall in a power-down, with REF_INTERVAL, CREDIT_LIMIT
    // and REFRESH_TIME at their reset values. TOKEN_CAP goes back to its
    // reset value too, because 64 tokens serve less than the periodic
    // refresh of the hottest scale at this REFRESH_TIME.
    note("longest stall: partitions back to their reset values");
    check_power_down();
    model.flush();
    model.reset_all();
    cfg_interval = 2048;
    cfg_credit_limit = 8;
    cfg_refresh_time = 200;
    cfg_token_cap = 192;
    ring_write(8, 0, cfg_token_cap);
    write_partitions(1, cfg_interval);
    write_partitions(3, cfg_credit_limit);
    write_partitions(4, cfg_refresh_time);
    model_config();
    model.restart_window(cycle);
    partitions_off = 0;
    ring_write(10, 0, 2);
    wait_live(8000);
    model.order_check = 1;
    stall_power_down(4096, 1);
    stall_power_down(model.DRAIN_TIMEOUT_DEFAULT, 0);
  endtask

  // Power down with port 5 holding a command and ref_ready low for 3,872
  // cycles from the start of the drain, the longest stall at the reset
  // values. The take at the end of the stall, the hold, the idle status and
  // the 32 drained cycles need more than 4096, the reset value of release
  // 1.1, which cancels the power-down with the error bit, and fit within
  // CREDIT_LIMIT x T_v + REFRESH_TIME + 64 = 4,360, the reset value now,
  // which reaches OFF. Both values are written.
  task automatic stall_power_down(int unsigned drain_timeout, bit cancel);
    int unsigned status;
    int unsigned issued;
    int unsigned stall_end;
    int unsigned takes_before;
    note($sformatf("longest stall: DRAIN_TIMEOUT %0d", drain_timeout));
    cfg_drain_timeout = drain_timeout;
    ring_write(10, 1, drain_timeout);
    ring_flush();
    ready_force_low[5] = 1;
    wait_waiting(5, 3000);
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.release_partition(p);
    model.order_check = 0;
    takes_before = taken_on_port[5];

    // The write is in use within 16 clk_ring cycles after its byte 3 leaves
    // the ring, and ring_flush returns 4 cycles after that, so the stall
    // from the start of the drain is at least 3,872 cycles.
    ring_write(10, 0, 1);
    issued = cycle;
    ring_flush();
    repeat (12) @(posedge clk_ring);
    stall_end = cycle + 3872;
    while (cycle < stall_end) begin
      cycles(1);
      if (reg_rm_on !== 1'b1) begin
        fail("rail request fell while port 5 held its command");
        break;
      end
    end
    ready_force_low[5] = 0;
    cycles(4);
    if (taken_on_port[5] - takes_before != 1)
      fail($sformatf("port 5: %0d takes after the stall, the held command once expected",
                     taken_on_port[5] - takes_before));

    if (cancel) begin
      // Cancelled with the error bit, as the interface states for a
      // DRAIN_TIMEOUT below its rule
      read_status(status);
      while (!status[STATUS_ERROR] && reg_rm_on === 1'b1 && cycle < issued + drain_timeout + 1000)
        read_status(status);
      if (!status[STATUS_ERROR] || status[3:0] != STATE_LIVE || !status[STATUS_LIVE] ||
          reg_rm_on !== 1'b1)
        fail($sformatf("status %h and rail request %b after the stall with DRAIN_TIMEOUT %0d, a cancel with the error bit expected",
                       status, reg_rm_on, drain_timeout));
      else
        note($sformatf("power-down cancelled %0d cycles after the write, status %h", cycle - issued,
                       status));
      // The backlog of the stall takes thousands of cycles to work off at
      // this REFRESH_TIME, so the token count is checked at OFF below.
      model.order_check = 1;
      cycles(200);
    end else begin
      // Drained within DRAIN_TIMEOUT: OFF with no error bit
      while (reg_rm_on === 1'b1 && cycle < issued + drain_timeout + 1000)
        cycles(1);
      if (reg_rm_on === 1'b1)
        fail($sformatf("rail request still high %0d cycles after the power-down command, DRAIN_TIMEOUT %0d",
                       cycle - issued, drain_timeout));
      else
        note($sformatf("rail request fell %0d cycles after the write", cycle - issued));
      partitions_off = 1;
      wait_state(STATE_OFF, 2000, status);
      if (status[STATUS_ERROR])
        fail($sformatf("stall with DRAIN_TIMEOUT %0d ended with the error bit set, status %h",
                       drain_timeout, status));
      check_tokens_return();
    end
  endtask

  // The regulator time-out alone, with the configuration of power_timeout
  task automatic test_rail_timeout();
    watchdog_limit = 20000;
    cfg_threshold = 32;
    cfg_interval = 1024;
    cfg_refresh_time = 24;
    cfg_drain_timeout = 300;
    start_up();
    cycles(300);
    rail_timeout();
  endtask

  // Regulator time-outs with RAIL_TIMEOUT at one unit of 1024 cycles: a
  // regulator that never raises reg_rm_good at power-up or raises it one
  // edge too late, then one that never lowers it at power-down or after a
  // core reset. Each leaves the sequencer in RAIL_FAULT with the rail request
  // low, the partitions off and the rail timeout bit set, until a SEQ_CMD
  // write or a core reset clears the bit.
  task automatic rail_timeout();
    int unsigned status;
    int unsigned start;
    int unsigned drops_before;
    int unsigned drops_after;
    int unsigned held;
    note("rail_timeout: RAIL_TIMEOUT 1");
    ring_write(10, 5, 1);
    ring_flush();
    cycles(100);
    check_power_down();
    model.flush();
    model.reset_all();

    // Power up against a regulator that never answers. The rail request is
    // high for 1024 + 1 cycles. A power-up written during the wait is held
    // and then dropped by the time-out.
    note("rail_timeout: power-up without reg_rm_good");
    regulator_fault = 1;
    rail_on_rise = 0;
    rail_on_fall = 0;
    ring_write(10, 0, 2);
    start = cycle;
    while (rail_on_rise == 0 && cycle < start + 400)
      cycles(1);
    if (rail_on_rise == 0)
      fail("rail request never rose after the power-up command");
    ring_write(10, 0, 2);
    while (rail_on_fall == 0 && cycle < start + 1600)
      cycles(1);
    if (rail_on_fall == 0)
      fail("rail request still high 1,600 cycles after the power-up command, with RAIL_TIMEOUT 1");
    else if (rail_on_fall - rail_on_rise != 1024 + 1)
      fail($sformatf("rail request high for %0d cycles in a power-up that timed out, 1025 expected",
                     rail_on_fall - rail_on_rise));
    cycles(100);
    check_rail_fault("after the power-up time-out");

    // Activations are dropped and counted, and no token is held
    ring_read(0, 8, drops_before);
    hammer(0, 1, 1, 777, 20, 0);
    wait_directed();
    cycles(100);
    ring_read(0, 8, drops_after);
    if (drops_after - drops_before != 20)
      fail($sformatf("%0d activations dropped in RAIL_FAULT, 20 driven", drops_after - drops_before));
    ring_read(8, 1, held);
    if (held != 0)
      fail($sformatf("%0d tokens held in RAIL_FAULT", held));
    check_rail_fault("with the held power-up dropped");

    // A power-up write clears the bit and retries. reg_rm_good rises one
    // edge too late: sampled first at edge E + 1024, after the rail request
    // rose at edge E, so the wait times out again.
    note("rail_timeout: reg_rm_good one edge late");
    regulator_fault = 0;
    regulator_timed = 1;
    timed_power_up(1024);
    if (rail_on_fall == 0)
      fail("rail request still high with reg_rm_good first sampled at E + 1024, after the time-out");
    else if (rail_on_fall - rail_on_rise != 1024 + 1)
      fail($sformatf("rail request high for %0d cycles with reg_rm_good first sampled at E + 1024, 1025 expected",
                     rail_on_fall - rail_on_rise));
    cycles(100);
    check_rail_fault("with reg_rm_good one edge late");

    // Retry with reg_rm_good first sampled at edge E + 1023, the last in
    // time: the power-up goes on
    note("rail_timeout: reg_rm_good at the last edge in time");
    partitions_off = 0;
    timed_power_up(1023);
    wait_live(8000);
    regulator_timed = 0;
    read_status(status);
    if (rail_on_fall != 0 || status[STATUS_RAIL_TIMEOUT] || status[STATUS_ERROR])
      fail($sformatf("status %h after reg_rm_good at the last edge in time, live without the rail timeout and error bits expected",
                     status));
    model.order_check = 1;
    cycles(300);

    // Power down against a regulator that keeps reg_rm_good high. The
    // sequencer waits in RAIL_DOWN for 1024 cycles from the fall of the rail
    // request, then enters RAIL_FAULT.
    note("rail_timeout: power-down with reg_rm_good stuck high");
    regulator_stuck = 1;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.release_partition(p);
    model.order_check = 0;
    rail_on_fall = 0;
    ring_write(10, 0, 1);
    start = cycle;
    while (rail_on_fall == 0 && cycle < start + cfg_drain_timeout + 400)
      cycles(1);
    if (rail_on_fall == 0)
      fail("rail request never fell after the power-down command");
    partitions_off = 1;
    model.flush();
    model.reset_all();
    while (cycle < rail_on_fall + 1024 - 300)
      cycles(1);
    read_status(status);
    if (status[3:0] != STATE_RAIL_DOWN || status[STATUS_RAIL_TIMEOUT])
      fail($sformatf("status %h 724 cycles after the rail request fell, RAIL_DOWN expected", status));
    wait_state(STATE_RAIL_FAULT, 600, status);
    if (cycle < rail_on_fall + 1024)
      fail($sformatf("RAIL_FAULT seen %0d cycles after the rail request fell, RAIL_TIMEOUT is 1024",
                     cycle - rail_on_fall));
    check_rail_fault("after the power-down time-out");

    // A power-down write clears the bit, and with the rail still good the
    // wait in RAIL_DOWN times out again
    note("rail_timeout: cleared with the rail still good");
    ring_write(10, 0, 1);
    ring_flush();
    cycles(100);
    read_status(status);
    if (status[3:0] != STATE_RAIL_DOWN || status[STATUS_RAIL_TIMEOUT])
      fail($sformatf("status %h after a power-down write in RAIL_FAULT, RAIL_DOWN with the bit clear expected",
                     status));
    wait_state(STATE_RAIL_FAULT, 1600, status);
    check_rail_fault("after the second power-down time-out");

    // A core reset in RAIL_FAULT clears the bit and starts again from BOOT.
    // With the rail still good, BOOT_END, which waits for the rail to be seen
    // off, times out into RAIL_FAULT, since BOOT sends RAIL_TIMEOUT again.
    note("rail_timeout: core reset in RAIL_FAULT with reg_rm_good stuck high");
    model.flush();
    assert_core_reset();
    model.reset_all();
    model.restart_window(cycle);
    cycles(20);
    release_core_reset();
    read_status(status);
    if ((status[3:0] != STATE_BOOT && status[3:0] != STATE_BOOT_END) || status[STATUS_RAIL_TIMEOUT])
      fail($sformatf("status %h after a core reset in RAIL_FAULT, BOOT or BOOT_END with the bit clear expected",
                     status));
    wait_state(STATE_RAIL_FAULT, 3000, status);
    check_rail_fault("after the time-out in BOOT_END");

    // With the regulator mended, a power-down write clears the bit and leaves
    // the sequencer off, and a power-up write powers up again
    note("rail_timeout: cleared with the regulator mended");
    regulator_stuck = 0;
    ring_write(10, 0, 1);
    wait_state(STATE_OFF, 2000, status);
    cycles(200);
    read_status(status);
    if (status[3:0] != STATE_OFF || status[STATUS_RAIL_TIMEOUT] || status[STATUS_ERROR] ||
        reg_rm_on !== 1'b0)
      fail($sformatf("status %h and rail request %b after a power-down write in RAIL_FAULT, OFF with both bits clear expected",
                     status, reg_rm_on));
    partitions_off = 0;
    ring_write(10, 0, 2);
    wait_live(8000);
    model.order_check = 1;
    cycles(300);
    check_tokens_return();
  endtask

  // Power up from RAIL_FAULT with reg_rm_good first sampled at edge E +
  // delay, where E is the edge at which the rail request rises
  task automatic timed_power_up(int unsigned delay);
    int unsigned start;
    rail_on_rise = 0;
    rail_on_fall = 0;
    regulator_answer = 32'hFFFF_FFFF;
    ring_write(10, 0, 2);
    start = cycle;
    while (rail_on_rise == 0 && cycle < start + 600)
      @(negedge clk_core);
    if (rail_on_rise == 0) begin
      fail("rail request never rose after the power-up command");
      return;
    end
    regulator_answer = rail_on_rise + delay - 1;
    while (rail_on_fall == 0 && cycle < rail_on_rise + 1200)
      cycles(1);
  endtask

  // RAIL_FAULT at the ring and the pins: the rail request low, the partitions
  // not live, the rail timeout bit set
  task automatic check_rail_fault(string when);
    int unsigned status;
    read_status(status);
    if (status[3:0] != STATE_RAIL_FAULT || !status[STATUS_RAIL_TIMEOUT] || status[STATUS_LIVE] ||
        status[STATUS_RAIL_ON] || reg_rm_on !== 1'b0)
      fail($sformatf("status %h and rail request %b %s, RAIL_FAULT with the rail timeout bit expected",
                     status, reg_rm_on, when));
  endtask

  // Core reset alone in mid-traffic
  task automatic test_reset_core();
    int unsigned status;
    int unsigned drops;
    int unsigned before_wait;
    int unsigned ring_data;
    watchdog_limit = 60000;
    cfg_threshold = 32;
    cfg_interval = 1024;
    cfg_refresh_time = 24;
    cfg_srf_hold = 1;
    start_up();
    choose_hot_rows(6);
    hot_percent = 30;
    act_mode = MODE_WORKLOAD;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    cycles(500);

    // Hold every port with a command waiting, so that each port has a
    // command sent and not yet taken when the reset comes
    note("every port holding a command");
    ready_force_low = '1;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      wait_waiting(g, 800);

    // Reset the core with ring frames in flight
    note("core reset");
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++)
      void'(ring_push(OP_READ, i % 11, i % 8, 16'h5A5A));
    model.flush();
    assert_core_reset();
    act_mode = MODE_COLD;
    model.reset_all();
    model.restart_window(cycle);
    cycles(20);
    // The reset removes the held commands without their being taken
    ready_force_low = '0;
    act_mode = MODE_IDLE;
    ready_mode = READY_ALWAYS;
    // Activations from the first cycle after the reset ends; those taken at
    // edge E+4 and later are counted, two in partition 0 and one more in
    // each partition after it.
    @(posedge clk_core);
    #0.1;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < 6 + p; i++)
        push_act(lane_of(p, 0), 1, 6, 6, 1500);
    rst_core_n = 1;
    in_core_reset = 0;
    wait_live_after_hold(8000);
    ring_flush();
    check_ring_copy();
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      ring_read(p, 8, drops);
      if (drops != 2 + p)
        fail($sformatf("partition %0d: DROP_COUNT %0d after the reset, %0d expected", p, drops, 2 + p));
    end

    // The row activated right after the reset starts from zero.
    live_cycle = cycle;
    bench_live = 1;
    hammer(0, 6, 6, 1500, cfg_threshold - 1, 0);

    // Every port sends again, the ones that held a command at the reset too
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      cross_row(g, 2, 3, 1600 + g);
    wait_directed();
    act_mode = MODE_WORKLOAD;
    ready_mode = READY_RANDOM;
    cycles(500);
    act_mode = MODE_IDLE;
    bench_live = 0;
    ready_mode = READY_ALWAYS;
    wait_quiet(3000);

    core_reset_sweep();
  endtask

  // Core resets first sampled low 0 to 15 cycles after a take on one port,
  // with the other ports idle. The reset then finds the accept, the next
  // token request and grant, and the next command, a crossing's second
  // targeted refresh, on their way.
  task automatic core_reset_sweep();
    int unsigned lane;
    int unsigned takes;
    int unsigned start;
    lane = lane_of(3, 2);
    note("core reset sweep");

    // Slow periodic refresh so that the ports fall idle, and skip the self-refresh hold
    cfg_interval = 16'hFFFF;
    cfg_srf_hold = 0;
    write_partitions(1, cfg_interval);
    ring_write(10, 3, cfg_srf_hold);
    ring_flush();
    wait_quiet(6000);

    for (int offset = 0; offset < 16; offset++) begin
      // Cross a row and wait for the first take of its targeted refreshes
      live_cycle = cycle;
      bench_live = 1;
      takes = taken_on_port[lane];
      cross_row(lane, 5, 9, 3000 + offset);
      start = cycle;
      while (taken_on_port[lane] == takes && cycle < start + 400) begin
        @(negedge clk_core);
        #0.05;
      end
      if (taken_on_port[lane] == takes) begin
        fail($sformatf("port %0d: no command taken after a crossing", lane));
        return;
      end

      // Reset sampled low at the edge of the take plus the offset
      repeat (offset) @(negedge clk_core);
      #0.05;
      model.flush();
      core_reset_now();
      model.reset_all();
      model.restart_window(cycle);
      cycles(20);
      release_core_reset();
      wait_live(8000);

      // Wait for the first periodic refresh of every channel after the
      // reset, which the model checks at the next flush
      start = cycle;
      while (cycle < last_valid_cycle + 64 && cycle < start + 3000)
        cycles(16);
    end

    // Traffic after the last reset
    note("traffic after the sweep");
    live_cycle = cycle;
    bench_live = 1;
    cross_row(lane, 5, 9, 3100);
    wait_directed();
    bench_live = 0;
    wait_quiet(3000);
  endtask

  // Ring reset alone in mid-traffic
  task automatic test_reset_ring();
    int unsigned data;
    int unsigned first_frame;
    watchdog_limit = 24000;
    cfg_threshold = 48;
    cfg_interval = 2048;
    cfg_refresh_time = 200;
    start_up();
    choose_hot_rows(6);
    hot_percent = 10;
    act_mode = MODE_WORKLOAD;
    cycles(800);

    // Keep counts away from both thresholds while the defaults arrive.
    act_mode = MODE_COLD;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.set_threshold(p, cycle, 48, 4096);
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++)
      void'(ring_push(OP_READ, i, 0, 0));
    repeat (6) @(posedge clk_ring);
    note("ring reset");
    assert_ring_reset();
    model.token_cap = model.TOKEN_CAP_DEFAULT;
    repeat (10) @(posedge clk_ring);
    release_ring_reset();
    // A frame from the first cycle after the reset: its first byte is
    // ignored, the rest pass as a cut frame that writes nothing.
    void'(ring_push(OP_WRITE, 0, 0, 16'h0101));
    model.ring_value[0][0] = 4096;
    ring_flush();
    repeat (8) @(posedge clk_ring);
    check_ring_copy();
    ring_check(10, 0, 0);
    ring_check(0, 9, model.refusals);

    // Defaults in the partitions: a row hammered past 48 does not cross.
    cycles(600);
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.set_threshold(p, cycle, 4096, 4096);
    act_mode = MODE_IDLE;
    hammer(3, 2, 2, 2222, 60, 0);
    wait_directed();
    act_mode = MODE_COLD;

    // Set the threshold again and go back to hot traffic
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.set_threshold(p, cycle, 48, 4096);
    write_partitions(0, 48);
    ring_flush();
    cycles(400);
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.set_threshold(p, cycle, 48, 48);
    act_mode = MODE_WORKLOAD;
    cycles(800);
    act_mode = MODE_IDLE;
    bench_live = 0;
    wait_quiet(6000);
  endtask

  // Core edges and ring edges after the ring edge that samples byte 3 of a
  // write to partition 0 at ring_in. Byte 3 passes the entry and stations 7
  // to 1, so station 0 marks the register dirty at ring edge 8 and raises
  // its request at ring edge 9 (39.6 core cycles). The request reaches the
  // core side's first synchronizer stage at core edge 40 or 41, and the
  // acknowledge rises two edges later. The ring side sees it through two
  // flops and drops the request at ring edge 12, so the acknowledge falls
  // at core edge 55 or 56. The core side is in reset from the fourth edge
  // that samples rst_core_n low, so the sweep starts 4 edges before the
  // request's first cycle.
  localparam int HANDSHAKE_FIRST = 36;
  localparam int HANDSHAKE_LAST = 56;

  // The ring sweep spans the write reaching station 0 and the 16 ring
  // cycles that a transfer may take, with two cycles either side. Ring
  // edges 8 to 12 put the reset at core edges 37 to 54, which the sweep by
  // core cycle already takes, so they are skipped to save run time.
  localparam int TRANSFER_FIRST = 6;
  localparam int TRANSFER_LAST = 26;
  localparam int TRANSFER_SKIP_FIRST = 8;
  localparam int TRANSFER_SKIP_LAST = 12;

  // Core reset of the minimum length during a THRESHOLD transfer to
  // partition 0. The reset is first sampled low at the core edge after
  // ring_edges ring edges, or at core edge core_edges, both counted from
  // the ring edge that samples the write's byte 3 at ring_in.
  task automatic reset_in_transfer(int unsigned ring_edges, int unsigned core_edges,
                                   int unsigned threshold, int unsigned row,
                                   output int unsigned reset_edge);
    int unsigned byte3_edge;
    bench_live = 0;
    void'(ring_push(OP_WRITE, 0, 0, threshold));
    ring_flush_no_wait();
    byte3_edge = cycle;

    // Lower rst_core_n in the cycle before the chosen edge
    repeat (ring_edges) @(posedge clk_ring);
    do
      @(negedge clk_core);
    while (cycle + 1 < byte3_edge + core_edges);
    #0.1;
    model.flush();
    model.report_open();
    core_reset_now();
    reset_edge = cycle + 1 - byte3_edge;
    note($sformatf("core reset %0d ring edges and %0d core edges after byte 3", ring_edges, reset_edge));
    model.reset_all();
    model.restart_window(cycle);
    repeat (16) @(posedge clk_core);
    release_core_reset();

    // Cross a row at exactly the new value. The gap before the last
    // activation makes a crossing at a lower value show as an unexpected
    // refresh, and a missing crossing is reported before the next reset.
    wait_live(8000);
    model.set_threshold(0, cycle, threshold, threshold);
    bench_live = 1;
    hammer(0, 1, 1, row, threshold - 1, 0);
    push_idle(0, 32);
    push_act(0, 1, 1, 1, row);
    wait_directed();
    cycles(40);
  endtask

  // Resets at their minimum lengths
  task automatic test_reset_min();
    int unsigned status;
    int unsigned value;
    int unsigned points;
    int unsigned ring_points;
    int unsigned reset_edge;
    int unsigned first_edge;
    int unsigned last_edge;
    watchdog_limit = 90000;
    cfg_threshold = 16;
    cfg_interval = 2048;
    cfg_refresh_time = 24;

    // Both resets at their minimum from the start state that the simulator
    // gives, with the inputs toggling at random throughout
    note("both resets at their minimum from the start state");
    rst_core_n = 0;
    rst_ring_n = 0;
    in_core_reset = 1;
    in_ring_reset = 1;
    fork
      begin
        repeat (16) @(posedge clk_core);
        #0.1;
        rst_core_n = 1;
        in_core_reset = 0;
      end
      begin
        repeat (8) @(posedge clk_ring);
        #0.1;
        rst_ring_n = 1;
        in_ring_reset = 0;
        ring_taken_from = ring_cycle + 2;
      end
      begin
        /* verilator unroll_disable */
        for (int i = 0; i < 36; i++) begin
          @(negedge clk_core);
          #0.2;
          act_valid = random32();
          sens_valid = random32();
          ref_ready = random32();
        end
      end
    join
    ring_judge = 1;
    judge = 1;
    repeat (4) @(posedge clk_ring);
    ring_back_to_back = 1;
    send_config();
    ring_back_to_back = 0;
    model_config();
    model.reset_all();
    model.clear_counts();
    model.restart_window(cycle);
    wait_live(8000);
    live_cycle = cycle;
    bench_live = 1;
    check_ring_copy();
    choose_hot_rows(4);
    hot_percent = 30;
    act_mode = MODE_WORKLOAD;
    cycles(400);

    // Core reset alone at its minimum
    note("core reset at its minimum");
    act_mode = MODE_IDLE;
    bench_live = 0;
    model.flush();
    assert_core_reset();
    model.reset_all();
    model.restart_window(cycle);
    repeat (16) @(posedge clk_core);
    release_core_reset();
    wait_live(8000);
    bench_live = 1;
    act_mode = MODE_WORKLOAD;
    cycles(400);
    act_mode = MODE_IDLE;
    cycles(model.REPLAY_DELAY);

    // Core reset during a transfer of THRESHOLD to partition 0, first in
    // each core cycle of the core side's handshake, then in each ring cycle
    // of the transfer
    note("core reset during a ring-to-core transfer");
    cfg_reset_cycles = 1;
    ring_write(10, 2, 1);
    ring_flush();
    points = 0;
    /* verilator unroll_disable */
    for (int edge_number = HANDSHAKE_FIRST; edge_number <= HANDSHAKE_LAST; edge_number++) begin
      reset_in_transfer(0, edge_number, 9 + points % 2, 3000 + points, reset_edge);
      if (edge_number == HANDSHAKE_FIRST)
        first_edge = reset_edge;
      last_edge = reset_edge;
      points++;
    end
    note($sformatf("core reset sweep by core cycle: first sampled low at core edges %0d to %0d after byte 3, %0d points, step 1 cycle",
                   first_edge, last_edge, HANDSHAKE_LAST - HANDSHAKE_FIRST + 1));
    ring_points = 0;
    /* verilator unroll_disable */
    for (int offset = TRANSFER_FIRST; offset <= TRANSFER_LAST; offset++) begin
      if (offset >= TRANSFER_SKIP_FIRST && offset <= TRANSFER_SKIP_LAST)
        continue;
      reset_in_transfer(offset, 0, 9 + points % 2, 3000 + points, reset_edge);
      if (offset == TRANSFER_FIRST)
        first_edge = reset_edge;
      last_edge = reset_edge;
      points++;
      ring_points++;
    end
    note($sformatf("core reset sweep by ring cycle: %0d to %0d ring edges after byte 3 (core edges %0d to %0d), %0d points, step 1 ring cycle, ring edges %0d to %0d taken by core cycle",
                   TRANSFER_FIRST, TRANSFER_LAST, first_edge, last_edge, ring_points,
                   TRANSFER_SKIP_FIRST, TRANSFER_SKIP_LAST));
    wait_quiet(2000);

    // Ring reset at its minimum in each ring cycle of a transfer; the
    // partition ends with the default THRESHOLD.
    note("ring reset during a ring-to-core transfer");
    /* verilator unroll_disable */
    for (int offset = 6; offset < 26; offset++) begin
      void'(ring_push(OP_WRITE, 0, 0, 11));
      ring_flush_no_wait();
      model.set_threshold(0, cycle, 11, 4096);
      repeat (offset) @(posedge clk_ring);
      assert_ring_reset();
      repeat (8) @(posedge clk_ring);
      release_ring_reset();
      repeat (4) @(posedge clk_ring);
      ring_expect(0, 0, 4096);
      ring_expect_wait();
    end
    cycles(600);
    model.set_threshold(0, cycle, 4096, 4096);
    hammer(0, 2, 2, 4000, 40, 0);
    wait_directed();
    wait_quiet(2000);
  endtask

  task automatic ring_flush_no_wait();
    while (ring_send_head != ring_send_tail || ring_byte != 0)
      @(posedge clk_ring);
  endtask

  // Register ring: every station, pass-through, cut frames, reload writes
  task automatic test_ring();
    int unsigned data;
    int unsigned status;
    watchdog_limit = 24000;
    cfg_threshold = 24;
    cfg_interval = 2048;
    cfg_refresh_time = 24;
    start_up();

    // Reset values and the read-only registers
    note("every register");
    check_ring_copy();
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      ring_expect(p, 8, 0);
      ring_expect(p, 9, 0);
      /* verilator unroll_disable */
      for (int address = 10; address < 16; address++)
        ring_expect(p, address, 0);
    end
    ring_expect(8, 5, 0);
    ring_expect(9, 1, 0);
    ring_expect(9, 7, 0);
    ring_expect(10, 0, 0);
    ring_expect(10, 9, 0);
    ring_expect(10, 4, {8'h00, 1'b1, 1'b1, 1'b0, 1'b1, 4'(STATE_LIVE)});
    ring_expect_wait();

    // Write every writable register with all ones, then put it back
    note("writes to every register");
    /* verilator unroll_disable */
    for (int station = 0; station <= 10; station++)
      for (int address = 0; address < 8; address++)
        if (station_writable(station, address) && !(station < 8 && (address == 0 || address == 4 || address == 7)))
          ring_write(station, address, 16'hFFFF);
    // Read-only and unlisted registers ignore writes.
    ring_write(0, 8, 16'h1234);
    ring_write(3, 9, 16'h1234);
    ring_write(8, 1, 16'h1234);
    ring_write(9, 1, 16'h1234);
    ring_write(10, 4, 16'h1234);
    ring_write(5, 12, 16'h1234);
    check_ring_copy();
    ring_expect(0, 8, 0);
    ring_expect(3, 9, 0);
    ring_expect(9, 1, 0);
    ring_expect(5, 12, 0);
    ring_expect_wait();

    // Pass-through operations and stations above 10
    note("pass-through and back-to-back frames");
    ring_back_to_back = 1;
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++)
      case (i % 4)
        0: void'(ring_push(0, i, i, 16'hA5A5 + i));
        1: void'(ring_push(3, i, i, 16'h5A5A + i));
        2: void'(ring_push(OP_READ, 11 + i, i, 16'h1111 * (i % 16)));
        default: void'(ring_push(OP_WRITE, 20 + i, i, 16'hBEEF));
      endcase
    /* verilator unroll_disable */
    for (int station = 0; station <= 10; station++)
      void'(ring_push(OP_READ, station, 0, 0));
    ring_back_to_back = 0;
    ring_flush();

    // Cut frames write nothing
    note("cut frames");
    void'(ring_push_bytes(OP_WRITE, 1, 0, 16'h0055, 3, 1));
    void'(ring_push_bytes(OP_WRITE, 2, 0, 16'h0055, 2, 1));
    void'(ring_push_bytes(OP_READ, 2, 0, 0, 1, 1));
    ring_flush();
    check_ring_copy();

    // Restore the configuration
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      ring_write(p, 1, cfg_interval);
      ring_write(p, 2, cfg_demand_level);
      ring_write(p, 3, cfg_credit_limit);
      ring_write(p, 5, cfg_temp_warm);
      ring_write(p, 6, cfg_temp_hot);
    end
    ring_write(8, 0, cfg_token_cap);
    ring_write(9, 0, 8'hFE);
    ring_write(10, 1, cfg_drain_timeout);
    ring_write(10, 2, cfg_reset_cycles);
    ring_write(10, 3, cfg_srf_hold);
    ring_flush();
    cycles(400);

    // Writes during a reload: the partition ends with the last one
    note("writes during a reload");
    model.flush();
    assert_core_reset();
    model.reset_all();
    model.restart_window(cycle);
    cycles(20);
    release_core_reset();
    /* verilator unroll_disable */
    for (int i = 0; i < 60; i++) begin
      int unsigned value;
      value = 20 + (i % 5);
      ring_write(0, 0, value);
      ring_flush_no_wait();
      repeat (12) @(posedge clk_ring);
      read_status(status);
      if (status[STATUS_LIVE])
        break;
    end
    // Bits above THRESHOLD's 15 are not used.
    ring_write(0, 0, 16'h8016);
    ring_flush();
    cycles(300);
    model.set_threshold(0, cycle, 22, 22);
    wait_live(8000);
    bench_live = 1;
    hammer(0, 5, 5, 6000, 21, 0);
    hammer(1, 5, 5, 6001, 22, 0);
    wait_directed();
    wait_quiet(2000);
    if (targeted_on_port[0] != 0 || targeted_on_port[1] != 2)
      fail($sformatf("partition 0 did not end with THRESHOLD 22 (%0d, %0d targeted)",
                     targeted_on_port[0], targeted_on_port[1]));
  endtask

  // Sequencer timing from the pins
  // The lost-rail and drain steps time the rail's loss from events at the
  // pins: reg_rm_good as the sequencer's synchronizer samples it, the ring
  // edges of SEQ_CMD and TOKEN_CAP writes, and takes at the ref_ pins. An
  // edge is numbered by the cycle count at the falling edge after it.
  localparam int STATE_RESET_HOLD = 4;
  localparam int STATE_UNCLAMP = 5;
  localparam int STATE_INIT = 6;
  localparam int STATE_RELOAD = 7;
  localparam int STATE_RELOAD_END = 8;
  localparam int STATE_SRF_WAIT = 9;
  localparam int STATE_DRAIN = 11;
  localparam int STATE_ISOLATE = 12;

  // ISOLATE and PART_RESET take 9 cycles each, so reg_rm_on falls 18 edges
  // after the edge that enters ISOLATE.
  localparam int ISOLATE_TO_RAIL_DOWN = 18;

  // First edge that samples reg_rm_good high
  logic rail_good_sampled;
  logic rail_good_before;
  int unsigned rail_good_edge;

  initial begin
    rail_good_before = 0;
    rail_good_edge = 0;
  end

  always @(posedge clk_core)
    rail_good_sampled <= reg_rm_good;

  always @(negedge clk_core) begin
    if (rail_good_sampled === 1'b1 && rail_good_before !== 1'b1)
      rail_good_edge = cycle;
    rail_good_before = rail_good_sampled;
  end

  // Writes that cross to the core
  // The last byte of a write enters at ring edge E + 1, where E is the ring
  // cycle in which it is driven. Station 10 takes it at E + 10 and station 8
  // at E + 13, after the wire stage to the middle, and each raises its
  // request one edge later. The core side takes a request two clk_core edges
  // after the first edge that follows it, and the sequencer acts on a
  // SEQ_CMD write two edges after that. A station still busy with an earlier
  // transfer sends the command later, so a SEQ_CMD write within 16 ring
  // cycles of another write to station 10 is not timed.
  localparam int SEQ_REQUEST_EDGES = 11;
  localparam int CAP_REQUEST_EDGES = 14;
  localparam int SEQ_COMMAND_EDGES = 4;
  localparam int CAP_WRITE_EDGES = 2;

  int unsigned seq_request_ring;
  int unsigned seq_write_ring;
  int unsigned seq_command_edge;
  bit seq_command_timed;
  int unsigned cap_request_ring;
  int unsigned cap_write_edge;

  initial begin
    seq_request_ring = 0;
    seq_write_ring = 0;
    seq_command_edge = 0;
    seq_command_timed = 0;
    cap_request_ring = 0;
    cap_write_edge = 0;
  end

  function automatic void ring_write_sent(logic [31:0] frame);
    if (frame[31:30] != 2'(OP_WRITE))
      return;
    if (frame[29:24] == 6'd10) begin
      if (frame[19:16] == 4'd0) begin
        seq_command_timed = seq_write_ring == 0 || ring_cycle > seq_write_ring + 16;
        seq_request_ring = ring_cycle + SEQ_REQUEST_EDGES;
      end
      seq_write_ring = ring_cycle;
    end
    if (frame[29:24] == 6'd8 && frame[19:16] == 4'd0)
      cap_request_ring = ring_cycle + CAP_REQUEST_EDGES;
  endfunction

  // The cycle count read at a rising edge is still that of the edge before.
  always @(posedge clk_core) begin
    if (seq_request_ring != 0 && ring_cycle >= seq_request_ring) begin
      seq_command_edge = cycle + 1 + SEQ_COMMAND_EDGES;
      seq_request_ring = 0;
    end
    if (cap_request_ring != 0 && ring_cycle >= cap_request_ring) begin
      cap_write_edge = cycle + 1 + CAP_WRITE_EDGES;
      cap_request_ring = 0;
    end
  end

  // Wait for the sequencer to act on the last SEQ_CMD write
  task automatic wait_command(string step, int unsigned since, output int unsigned edge_number);
    while (seq_command_edge <= since && cycle < since + 400)
      @(negedge clk_core);
    edge_number = seq_command_edge;
    if (seq_command_edge <= since)
      fail($sformatf("%s: the SEQ_CMD write never reached the core side", step));
    else if (!seq_command_timed)
      fail($sformatf("%s: the SEQ_CMD write followed another write to station 10, so its edge is not known",
                     step));
  endtask

  // Snapshots of the allocator's station
  // The bench follows the station's status handshake from the two clocks and
  // reset pins: the ring side leaves reset 2 clk_ring edges after
  // rst_ring_n and the core side with the middle of the top, 4 clk_core
  // edges after rst_core_n. Each side passes the other's signal through two
  // flops. A snapshot is taken at the second clk_core edge after the first
  // that follows the ring side's request, so a write whose request rises at
  // the same ring edge is used at the same edge.
  bit [1:0] snap_ring_reset;
  bit [3:0] snap_core_reset;
  bit snap_request;
  bit [1:0] snap_ack_sync;
  bit [1:0] snap_request_sync;
  bit snap_ack;
  int unsigned snap_edge;
  int unsigned snap_period;
  realtime core_edge_time;
  realtime core_period;
  realtime ring_edge_time;
  realtime ring_period;

  initial begin
    snap_ring_reset = '0;
    snap_core_reset = '0;
    snap_request = 0;
    snap_ack_sync = '0;
    snap_request_sync = '0;
    snap_ack = 0;
    snap_edge = 0;
    snap_period = 0;
    core_edge_time = 0;
    core_period = 0;
    ring_edge_time = 0;
    ring_period = 0;
  end

  always @(posedge clk_ring) begin
    ring_period = $realtime - ring_edge_time;
    ring_edge_time = $realtime;
    if (!snap_ring_reset[1])
      snap_request <= 0;
    else if (!snap_request && !snap_ack_sync[1])
      snap_request <= 1;
    else if (snap_request && snap_ack_sync[1])
      snap_request <= 0;
    snap_ack_sync <= {snap_ack_sync[0], snap_ack};
    snap_ring_reset <= {snap_ring_reset[0], rst_ring_n === 1'b1};
  end

  always @(posedge clk_core) begin
    core_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
    if (snap_core_reset[3] && snap_request_sync[1] && !snap_ack) begin
      snap_period = cycle + 1 - snap_edge;
      snap_edge = cycle + 1;
    end
    snap_ack <= snap_core_reset[3] && snap_request_sync[1];
    snap_request_sync <= {snap_request_sync[0], snap_request};
    snap_core_reset <= {snap_core_reset[2:0], rst_core_n === 1'b1};
  end

  // Run the handshake ahead of time from the last edges of both clocks. It
  // returns the ring edges at which the request rises and the core edges of
  // the snapshots they give, over the next ring_edges ring edges.
  function automatic int unsigned snap_ahead(int unsigned ring_edges, output int unsigned rises [16],
                                             output int unsigned snaps [16]);
    bit ring_reset;
    bit core_reset;
    bit request;
    bit [1:0] ack_sync;
    bit [1:0] request_sync;
    bit ack;
    realtime next_ring;
    realtime next_core;
    int unsigned ring_number;
    int unsigned core_number;
    int unsigned count;
    int next_snap;
    ring_reset = snap_ring_reset[1];
    core_reset = snap_core_reset[3];
    request = snap_request;
    ack_sync = snap_ack_sync;
    request_sync = snap_request_sync;
    ack = snap_ack;
    next_ring = ring_edge_time + ring_period;
    next_core = core_edge_time + core_period;
    ring_number = ring_cycle + 1;
    core_number = cycle + 1;
    count = 0;
    // A request that has risen but not been taken gives the first snapshot.
    next_snap = (request && !ack) ? -1 : 0;
    while (ring_number <= ring_cycle + ring_edges) begin
      if (next_ring < next_core) begin
        if (ring_reset) begin
          if (!request && !ack_sync[1]) begin
            request = 1;
            if (count < 16)
              rises[count] = ring_number;
            count++;
          end else if (request && ack_sync[1])
            request = 0;
        end
        ack_sync = {ack_sync[0], ack};
        ring_number++;
        next_ring += ring_period;
      end else begin
        bit capture;
        capture = core_reset && request_sync[1] && !ack;
        if (capture) begin
          if (next_snap >= 0 && next_snap < 16)
            snaps[next_snap] = core_number;
          next_snap++;
        end
        ack = core_reset && request_sync[1];
        request_sync = {request_sync[0], request};
        core_number++;
        next_core += core_period;
      end
    end
    return count < 16 ? count : 16;
  endfunction

  // Step under way, for the four-state power bench
  // The power bench reads these to confirm inside the top that each loss met
  // the state and edge aimed at, and judges a step at lost_step_end.
  string lost_step;
  int unsigned lost_state;
  int unsigned lost_edge;
  bit lost_step_open;
  bit lost_with_reset;
  bit lost_aim_cap_write;
  bit lost_aim_snapshot;
  bit lost_aim_in_flight;
  bit lost_aim_pointer;
  bit lost_aim_timeout;
  int unsigned lost_aim_command;
  int unsigned lost_command_edge;
  int unsigned lost_reset_edge;
  int unsigned lost_drain_end;
  event lost_step_end;
  int unsigned cut_cycle;
  bit ports_quiet;
  bit ports_quiet_failed;

  initial begin
    lost_step = "";
    lost_state = 0;
    lost_edge = 0;
    lost_step_open = 0;
    lost_with_reset = 0;
    lost_aim_cap_write = 0;
    lost_aim_snapshot = 0;
    lost_aim_in_flight = 0;
    lost_aim_pointer = 0;
    lost_aim_timeout = 0;
    lost_aim_command = 0;
    lost_command_edge = 0;
    lost_reset_edge = 0;
    lost_drain_end = 0;
    cut_cycle = 0;
    ports_quiet = 0;
    ports_quiet_failed = 0;
  end

  // A loss in RESET_HOLD or UNCLAMP must leave every port without a command
  always @(negedge clk_core)
    if (ports_quiet && ref_valid !== '0 && !ports_quiet_failed) begin
      fail($sformatf("ref_valid %b after a loss with the partitions in reset", ref_valid));
      ports_quiet_failed = 1;
    end

  function automatic string state_name(int unsigned state);
    case (state)
      STATE_BOOT: return "BOOT";
      STATE_RESET_HOLD: return "RESET_HOLD";
      STATE_UNCLAMP: return "UNCLAMP";
      STATE_INIT: return "INIT";
      STATE_RELOAD: return "RELOAD";
      STATE_RELOAD_END: return "RELOAD_END";
      STATE_SRF_WAIT: return "SRF_WAIT";
      STATE_LIVE: return "LIVE";
      STATE_DRAIN: return "DRAIN";
      STATE_ISOLATE: return "ISOLATE";
      default: return $sformatf("state %0d", state);
    endcase
  endfunction

  // Name the step and the edge after which the sequencer, in the given
  // state, first sees reg_rm_good low
  function automatic void open_step(string step, int unsigned state, int unsigned loss_edge);
    lost_step = step;
    lost_state = state;
    lost_edge = loss_edge;
    lost_step_open = 1;
  endfunction

  task automatic close_step();
    -> lost_step_end;
    #0.01;
    lost_step_open = 0;
    lost_with_reset = 0;
    lost_aim_cap_write = 0;
    lost_aim_snapshot = 0;
    lost_aim_in_flight = 0;
    lost_aim_pointer = 0;
    lost_aim_timeout = 0;
    lost_aim_command = 0;
    lost_command_edge = 0;
    lost_reset_edge = 0;
    lost_drain_end = 0;
  endtask

  // Drop reg_rm_good at the falling edge after edge loss_edge - 2. The
  // synchronizer first samples it low at loss_edge - 1, and the sequencer
  // sees the loss in the state it holds after loss_edge.
  task automatic drop_rail(string step, int unsigned loss_edge);
    @(negedge clk_core);
    if (cycle + 2 > loss_edge)
      fail($sformatf("lost_rail, step %s: edge %0d for the loss already passed at cycle %0d", step, loss_edge,
                     cycle));
    while (cycle + 2 < loss_edge)
      @(negedge clk_core);
    rail_cut = 1;
    reg_rm_good = 0;
    cut_cycle = cycle;
  endtask

  // Power-up timing after reg_rm_good is first sampled high at edge G. The
  // sequencer enters RESET_HOLD at G + 2, UNCLAMP after RESET_CYCLES + 1
  // cycles and INIT 9 cycles later, at G + RESET_CYCLES + 12. INIT then
  // waits for the sweeps, RELOAD for every station's reload and RELOAD_END
  // for the acknowledges to fall, which no pin shows. Their edges are fixed
  // offsets from INIT that fall inside each state in the RTL, which the
  // four-state power bench confirms at every loss. In the RTL, INIT lasts
  // 269 cycles, RELOAD about 272 and RELOAD_END about 22, and the stations'
  // handshakes move the ends of the last two by a cycle with the phase of
  // clk_ring, so each loss is aimed at the middle of its state.
  localparam int INIT_LOSS_EDGES = 112;
  localparam int RELOAD_LOSS_EDGES = 405;
  localparam int RELOAD_END_LOSS_EDGES = 552;
  localparam int SRF_WAIT_LOSS_EDGES = 1040;

  function automatic int unsigned power_up_loss_edge(int unsigned state, int unsigned good_edge);
    case (state)
      STATE_RESET_HOLD: return good_edge + 2 + cfg_reset_cycles / 2;
      // The far slices' clamps open 4 edges into UNCLAMP, so the loss is
      // seen at the state's eighth edge, after them.
      STATE_UNCLAMP: return good_edge + cfg_reset_cycles + 3 + 7;
      STATE_INIT: return good_edge + cfg_reset_cycles + 12 + INIT_LOSS_EDGES;
      STATE_RELOAD: return good_edge + cfg_reset_cycles + 12 + RELOAD_LOSS_EDGES;
      STATE_RELOAD_END: return good_edge + cfg_reset_cycles + 12 + RELOAD_END_LOSS_EDGES;
      default: return good_edge + cfg_reset_cycles + 12 + SRF_WAIT_LOSS_EDGES;
    endcase
  endfunction

  int unsigned lost_drops [8];
  int unsigned model_refusals_before [8];
  int unsigned lost_depth;
  int unsigned lost_key;

  // Lanes of the token order, kept out of the workload with those of the
  // queue fills so that their banks stay fresh and their rows cross at the
  // same activation
  function automatic int unsigned order_lane(int unsigned part);
    return lane_of(part, 1);
  endfunction

  // Hold the port of local lane 0 in every partition and offer it more
  // crossings than its queue holds, so that REFUSE_COUNT is not 0 before the
  // rail falls. The first run finds the depth as the queue test does.
  task automatic fill_queues(string step);
    int unsigned refused [8];
    int unsigned now_refused;
    int unsigned lane;
    note($sformatf("lost_rail, step %s: queues filled behind held ports", step));
    bench_live = 1;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      ring_read(p, 9, refused[p]);
      lane = lane_of(p, 0);
      ready_force_low[lane] = 1;
      cross_row(lane, 7, 15, 900 + lost_key);
    end
    lost_key++;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      wait_waiting(lane_of(p, 0), 400);
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      lane = lane_of(p, 0);
      model.frozen_from[lane] = cycle;
      model.frozen_until[lane] = 32'hFFFF_FFFF;
      model.discovery_from[lane] = cycle;
      model.discovery_until[lane] = 32'hFFFF_FFFF;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 36; i++)
      for (int p = 0; p < 8; p++)
        cross_row(lane_of(p, 0), i / 16 + 4, i % 16, 1000 + 40 * lost_key + i);
    lost_key++;
    wait_directed();
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.discovery_until[lane_of(p, 0)] = cycle + 2;
    cycles(model.REPLAY_DELAY + 20);
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      ring_read(p, 9, now_refused);
      now_refused -= refused[p];
      if (now_refused == 0 || now_refused > 30) begin
        fail($sformatf("lost_rail, step %s: partition %0d refused %0d of 36 crossings behind a held port",
                       step, p, now_refused));
        now_refused = 30;
      end
      if (lost_depth == 0)
        lost_depth = 36 - now_refused;
      else if (36 - now_refused != lost_depth)
        fail($sformatf("lost_rail, step %s: partition %0d kept %0d crossings, the queue holds %0d",
                       step, p, 36 - now_refused, lost_depth));
      model.resolve_discovery(lane_of(p, 0), 36 - now_refused);
    end
    model.depth_low = lost_depth;
    model.depth_high = lost_depth;
    check_refusals();
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model_refusals_before[p] = model.refusals_part[p];
    note($sformatf("lost_rail, step %s: queue depth %0d, REFUSE_COUNT of partition 0 %0d", step, lost_depth,
                   model.refusals_part[0]));
  endtask

  // Every partition asks for tokens in one cycle with TOKEN_CAP at 1, and the
  // first served shows the allocator's pointer
  task automatic token_order(string step, output int unsigned first_part);
    int unsigned first;
    int unsigned lane;
    bit tie;
    ring_write(8, 0, 1);
    ring_flush();
    cycles(cfg_refresh_time + 64);
    wait_quiet(3000);
    model.token_cap = 1;
    model.restart_window(cycle);
    bench_live = 1;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      lane = order_lane(p);
      first_targeted_cycle[lane] = 0;
      cross_row(lane, 6, lost_key % 16, 3000 + 8 * lost_key + p);
    end
    lost_key++;
    wait_directed();
    wait_quiet(4000);
    first_part = 0;
    first = 32'hFFFF_FFFF;
    tie = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      lane = order_lane(p);
      if (first_targeted_cycle[lane] == 0)
        fail($sformatf("lost_rail, step %s: partition %0d sent no targeted refresh in the token order", step, p));
      else if (first_targeted_cycle[lane] == first)
        tie = 1;
      else if (first_targeted_cycle[lane] < first) begin
        first = first_targeted_cycle[lane];
        first_part = p;
        tie = 0;
      end
    end
    if (tie)
      fail($sformatf("lost_rail, step %s: two partitions served first with one token", step));
    note($sformatf("lost_rail, step %s: partition %0d served first with one token", step, first_part));
    if (model.token_pointer_known && first_part != model.token_pointer)
      fail($sformatf("lost_rail, step %s: partition %0d served first, the allocator's pointer is at %0d",
                     step, first_part, model.token_pointer));
    model.token_contention();
    ring_write(8, 0, cfg_token_cap);
    ring_flush();
    cycles(40);
    model.token_cap = cfg_token_cap;
    model.restart_window(cycle);
  endtask

  // Read every partition's counts and the tokens held, back to back
  task automatic check_lost_counts(string step);
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      ring_expect(p, 8, lost_drops[p]);
      ring_expect(p, 9, model.refusals_part[p]);
    end
    ring_expect(8, 1, 0);
    ring_expect_wait();
    note($sformatf("lost_rail, step %s: DROP_COUNT kept (%0d in partition 7), REFUSE_COUNT 0, TOKENS_HELD 0",
                   step, lost_drops[7]));
  endtask

  task automatic read_drops();
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      ring_read(p, 8, lost_drops[p]);
  endtask

  // Cut the rail so that the sequencer first sees it low after loss_edge, in
  // the given state, then follow the power-down of the lost rail to OFF, or
  // to the state and error bit given
  task automatic cut_rail(string step, int unsigned state, int unsigned loss_edge,
                          int unsigned end_state = STATE_OFF, bit end_error = 1);
    int unsigned status;
    bit held;
    open_step(step, state, loss_edge);
    @(negedge clk_core);
    while (cycle + 3 < loss_edge)
      @(negedge clk_core);
    held = waiting != '0;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.release_partition(p);
    model.order_check = 0;
    bench_live = 0;
    flushed = '0;
    rail_lost = 1;
    // Activations still queued would be dropped and counted once the bands
    // leave live, so the directed stimulus ends at the cut.
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      directed_head[g] = directed_tail[g];
    ports_quiet = state == STATE_RESET_HOLD || state == STATE_UNCLAMP;
    ports_quiet_failed = 0;
    drop_rail(step, loss_edge);
    note($sformatf("lost_rail, step %s: rail cut in %s with %0d commands held, reg_rm_good first sampled low at edge %0d",
                   step, state_name(state), $countones(waiting), loss_edge - 1));
    wait_state(end_state, 3000, status);
    ports_quiet = 0;
    if (status[STATUS_ERROR] != end_error || status[STATUS_RAIL_TIMEOUT] != (end_state == STATE_RAIL_FAULT) ||
        reg_rm_on !== (end_state == 3))
      fail($sformatf("lost_rail, step %s: status %h and rail request %b after the rail was lost, state %0d %s the error bit expected",
                     step, status, reg_rm_on, end_state, end_error ? "with" : "without"));
    else
      note($sformatf("lost_rail, step %s: status %h, rail request low at edge %0d", step, status, rail_on_fall));
    if (rail_on_fall <= cut_cycle)
      fail($sformatf("lost_rail, step %s: the rail request did not fall after the loss", step));
    if (held && flushed == '0)
      fail($sformatf("lost_rail, step %s: no held command was flushed", step));
    else if (flushed != '0 && last_flush_cycle - first_flush_cycle > 3)
      fail($sformatf("lost_rail, step %s: held commands flushed over %0d cycles, one partition reset expected",
                     step, last_flush_cycle - first_flush_cycle + 1));
    partitions_off = 1;
    ready_force_low = '0;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      if (model.frozen_until[g] > cycle)
        model.frozen_until[g] = cycle;
    model.rail_flush();
    model.reset_all();
    cycles(20);
    close_step();
  endtask

  // Power up after a loss: the error bit clears and every port works again
  task automatic power_up_after(string step, bit order_first = 0);
    int unsigned status;
    int unsigned first;
    int unsigned sent_before [32];
    rail_cut = 0;
    rail_lost = 0;
    flushed = '0;
    partitions_off = 0;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      sent_before[g] = periodic_on_port[g] + targeted_on_port[g];
    ring_write(10, 0, 2);
    wait_live(8000);
    read_status(status);
    if (status[STATUS_ERROR])
      fail($sformatf("lost_rail, step %s: error bit still set after the power-up, status %h", step, status));
    model.order_check = 1;
    if (order_first)
      token_order($sformatf("%s, after the power-up", step), first);
    note($sformatf("lost_rail, step %s: traffic after the power-up", step));
    live_cycle = cycle;
    bench_live = 1;
    act_mode = MODE_WORKLOAD;
    ready_mode = READY_RANDOM;
    cycles(300);
    act_mode = MODE_IDLE;
    ready_mode = READY_ALWAYS;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      if (lane_mask[g])
        cross_row(g, 3, lost_key % 16, 5000 + 40 * lost_key + g);
    lost_key++;
    wait_directed();
    bench_live = 0;
    wait_quiet(3000);
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      if (lane_mask[g] && periodic_on_port[g] + targeted_on_port[g] == sent_before[g])
        fail($sformatf("lost_rail, step %s: port %0d sent nothing after the power-up", step, g));
  endtask

  // Commanded power-down to OFF, which keeps the counts
  task automatic power_down_quiet(string step);
    note($sformatf("lost_rail, step %s: commanded power-down", step));
    check_power_down(1);
    model.flush();
    model.reset_all();
    read_drops();
  endtask

  // Activations while off are dropped and counted, and the later flushes
  // keep the counts
  task automatic drops_while_off(string step);
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      hammer(lane_of(p, 2), 1, 1, 777, 3 + p, 0);
      lost_drops[p] += 3 + p;
    end
    wait_directed();
    cycles(100);
    check_lost_counts($sformatf("%s, drops while off", step));
  endtask

  task automatic lost_rail_setup();
    watchdog_limit = 90000;
    cfg_threshold = 16;
    cfg_interval = 16'hFFFF;
    cfg_refresh_time = 24;
    cfg_drain_timeout = 2000;
    cfg_srf_hold = 0;
    lost_depth = 0;
    lost_key = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      lane_mask[order_lane(p)] = 0;
      lane_mask[lane_of(p, 0)] = 0;
      lost_drops[p] = 0;
    end
    start_up();
    choose_hot_rows(6);
    hot_percent = 30;
    wait_quiet(3000);
  endtask

  // Wait for the first edge that samples reg_rm_good high after a power-up write
  task automatic wait_rail_good(string step, int unsigned since, output int unsigned edge_number);
    while (rail_good_edge <= since && cycle < since + 3000)
      @(negedge clk_core);
    edge_number = rail_good_edge;
    if (rail_good_edge <= since)
      fail($sformatf("lost_rail, step %s: reg_rm_good never rose after the power-up write", step));
  endtask

  function automatic int unsigned total_takes();
    int unsigned total;
    total = 0;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      total += taken_on_port[g];
    return total;
  endfunction

  // The rail after a loss: good again at the falling edge after rail_back_edge,
  // held good whatever the request with rail_back_stuck, and lost again
  // after rail_again_edge
  int unsigned rail_back_edge;
  int unsigned rail_again_edge;
  bit rail_back_stuck;

  initial begin
    rail_back_edge = 0;
    rail_again_edge = 0;
    rail_back_stuck = 0;
  end

  always @(negedge clk_core) begin
    if (rail_back_edge != 0 && cycle == rail_back_edge) begin
      rail_cut = 0;
      reg_rm_good = 1;
      regulator_stuck = rail_back_stuck;
      rail_back_edge = 0;
    end
    if (rail_again_edge != 0 && cycle == rail_again_edge) begin
      rail_cut = 1;
      reg_rm_good = 0;
      rail_again_edge = 0;
    end
  end

  // First clk_core edge after a ring edge still to come, from the last edges
  // of both clocks
  function automatic int unsigned core_edge_after(int unsigned ring_edge);
    realtime at;
    realtime next;
    int unsigned number;
    at = ring_edge_time + (ring_edge - ring_cycle) * ring_period;
    next = core_edge_time + core_period;
    number = cycle + 1;
    while (next < at) begin
      next += core_period;
      number++;
    end
    return number;
  endfunction

  // Time from a ring edge still to come to the first clk_core edge after it
  function automatic realtime core_gap_after(int unsigned ring_edge);
    realtime at;
    realtime next;
    at = ring_edge_time + (ring_edge - ring_cycle) * ring_period;
    next = core_edge_time + core_period;
    while (next < at)
      next += core_period;
    return next - at;
  endfunction

  // Send a SEQ_CMD write from an idle ring, in a ring cycle whose request
  // edge comes at least 0.1 ns before the next clk_core edge. A netlist
  // whose flops switch shortly after their clock edge then takes the
  // request at the same clk_core edge as the RTL. The sequencer acts on the
  // write at edge reach.
  task automatic send_command(int unsigned command, output int unsigned reach);
    int unsigned hold;
    ring_flush();
    @(negedge clk_ring);
    hold = ring_cycle + 2;
    while (core_gap_after(hold + 3 + SEQ_REQUEST_EDGES) < 0.1)
      hold++;
    reach = core_edge_after(hold + 3 + SEQ_REQUEST_EDGES) + SEQ_COMMAND_EDGES;
    ring_hold_until = hold;
    ring_write(10, 0, command);
    while (ring_cycle <= hold + 3)
      @(negedge clk_ring);
    if (seq_write_ring != hold + 3)
      fail($sformatf("SEQ_CMD write sent in ring cycle %0d, not %0d", seq_write_ring, hold + 3));
  endtask

  // The allocator's flush lasts 9 cycles, the middle one 17 edges after the
  // edge of the loss. Grants and releases are on their way through the top
  // from the cut until the allocator turns off, 6 edges after ISOLATE. Both
  // offsets are confirmed by the four-state power bench.
  localparam int TOKENS_FLUSH_MIDDLE = 17;
  localparam int IN_FLIGHT_EDGES = 8;

  // Lost rail in DRAIN and LIVE, with tokens in flight and with a core reset
  task automatic test_lost_rail();
    int unsigned first;
    int unsigned status;
    int unsigned start;
    int unsigned sent;
    int unsigned reach;
    int unsigned drain_start;
    int unsigned rises [16];
    int unsigned snaps [16];
    int unsigned count;
    int unsigned pick;
    int unsigned takes;
    int unsigned peak;
    int unsigned value;
    int unsigned cleared;
    int unsigned ids [24];
    int unsigned stations [24];
    lost_rail_setup();

    // Latency of a TOKEN_CAP write and period of the allocator station's
    // snapshots, which the LIVE step aims at its flush
    ring_flush();
    start = cycle;
    ring_write(8, 0, cfg_token_cap);
    ring_flush();
    note($sformatf("lost_rail: TOKEN_CAP write in use at edge %0d, %0d cycles after it is queued, allocator snapshots every %0d or so cycles",
                   cap_write_edge, cap_write_edge - start, snap_period));

    // DRAIN of a power-down with commands in flight: held ports with full
    // queues, and half of them let go as the drain starts
    fill_queues("DRAIN");
    read_drops();
    model.order_check = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.release_partition(p);
    start = cycle;
    send_command(1, reach);
    wait_command("lost_rail, step DRAIN", start, drain_start);
    while (cycle < drain_start)
      @(negedge clk_core);
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p += 2) begin
      ready_force_low[lane_of(p, 0)] = 0;
      model.frozen_until[lane_of(p, 0)] = cycle;
    end
    cut_rail("DRAIN", STATE_DRAIN, drain_start + 64);
    check_lost_counts("DRAIN");
    drops_while_off("DRAIN");
    power_up_after("DRAIN");

    // LIVE, with commands held, full queues and refusals counted. The token
    // order first moves the allocator's pointer off 0. A TOKEN_CAP write and
    // back-to-back reads of TOKENS_HELD and REFUSE_COUNT meet the flush: the
    // write is sent so that its request rises at the ring edge of a coming
    // snapshot request of the allocator's station, and both cross at one
    // edge, at which the middle of the allocator's flush is aimed.
    token_order("LIVE", first);
    fill_queues("LIVE");
    note($sformatf("lost_rail, step LIVE: partition %0d served first in the token order before the loss", first));
    read_drops();
    ring_flush();
    @(negedge clk_ring);
    count = snap_ahead(60, rises, snaps);
    pick = 16;
    /* verilator unroll_disable */
    for (int i = count - 1; i >= 0; i--)
      if (rises[i] >= ring_cycle + CAP_REQUEST_EDGES + 6)
        pick = i;
    if (pick == 16) begin
      fail("lost_rail, step LIVE: no snapshot of the allocator's station ahead to aim at");
      pick = 0;
      rises[0] = ring_cycle + CAP_REQUEST_EDGES + 6;
      snaps[0] = cycle + 120;
    end
    ring_hold_until = rises[pick] - CAP_REQUEST_EDGES - 3;
    ring_back_to_back = 1;
    ring_write(8, 0, 8);
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++) begin
      stations[i] = (i % 3 == 2) ? i / 3 : 8;
      ids[i] = ring_push(OP_READ, stations[i], stations[i] == 8 ? 1 : 9, 0);
    end
    ring_back_to_back = 0;
    note($sformatf("lost_rail, step LIVE: TOKEN_CAP write and a snapshot of the allocator's station aimed at edge %0d",
                   snaps[pick]));
    lost_aim_cap_write = 1;
    lost_aim_snapshot = 1;
    lost_aim_pointer = 1;
    sent = cap_write_edge;
    cut_rail("LIVE", STATE_LIVE, snaps[pick] - TOKENS_FLUSH_MIDDLE);
    if (cap_write_edge == sent || cap_write_edge != snaps[pick])
      fail($sformatf("lost_rail, step LIVE: the TOKEN_CAP write was used at edge %0d, not at the snapshot's edge %0d",
                     cap_write_edge, snaps[pick]));
    cleared = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++) begin
      while (!ring_result_valid[ids[i] % QUEUE])
        @(posedge clk_ring);
      value = ring_result[ids[i] % QUEUE];
      if (stations[i] == 8 && value > cfg_token_cap)
        fail($sformatf("lost_rail, step LIVE: TOKENS_HELD read %0d around the flush", value));
      if (stations[i] < 8 && value != 0 && value != model_refusals_before[stations[i]])
        fail($sformatf("lost_rail, step LIVE: partition %0d REFUSE_COUNT read %0d around the flush, %0d or 0 expected",
                       stations[i], value, model_refusals_before[stations[i]]));
      if (stations[i] < 8 && value == 0)
        cleared++;
    end
    note($sformatf("lost_rail, step LIVE: 24 reads around the flush, %0d of the 8 REFUSE_COUNT reads already 0",
                   cleared));
    model.token_cap = 8;
    cfg_token_cap = 8;
    check_lost_counts("LIVE");
    ring_check(8, 0, 8);
    peak = model.accept_peak;
    model.accept_peak = 0;
    power_up_after("LIVE", 1);
    // The model fails a window over the cap. The crossings of every port at
    // once ask for more than 8 tokens, and the token loop lets 7 or 8 of
    // them fall in one window.
    if (model.accept_peak < 7)
      fail($sformatf("lost_rail, step LIVE: at most %0d commands in a token window after the power-up, TOKEN_CAP 8 never approached",
                     model.accept_peak));
    else
      note($sformatf("lost_rail, step LIVE: at most %0d commands in a token window with TOKEN_CAP 8", model.accept_peak));
    if (peak > model.accept_peak)
      model.accept_peak = peak;
    cfg_token_cap = 64;
    ring_write(8, 0, cfg_token_cap);
    ring_flush();
    model.token_cap = cfg_token_cap;
    model.restart_window(cycle);

    // Tokens in flight at the loss: every port crosses two rows, at cycles
    // staggered over a token loop and with ref_ready high, so that grants and
    // releases are on their way through the top when the loss is taken
    read_drops();
    bench_live = 1;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      push_idle(g, (g * 5) % 39);
      hammer(g, 2, lost_key % 16, 6000 + g, cfg_threshold, 0);
      hammer(g, 2, (lost_key + 1) % 16, 6100 + g, cfg_threshold, 0);
    end
    lost_key += 2;
    start = cycle;
    takes = total_takes();
    @(negedge clk_core);
    while (total_takes() == takes && cycle < start + 400)
      @(negedge clk_core);
    if (total_takes() == takes)
      fail("lost_rail, step LIVE, tokens in flight: no command taken after the crossings");
    note($sformatf("lost_rail, step LIVE, tokens in flight: first take at edge %0d", cycle + 1));
    lost_aim_in_flight = 1;
    cut_rail("LIVE, tokens in flight", STATE_LIVE, cycle + 1 + cfg_refresh_time + IN_FLIGHT_EDGES);
    check_lost_counts("LIVE, tokens in flight");
    power_up_after("LIVE, tokens in flight");

    // A core reset in the cycle in which the loss is taken wins: no error
    // bit and no flush, and the power-up that follows every core reset waits
    // in RAIL_UP for the rail. rst_core_n sampled low at edge E reaches the
    // sequencer at E + 4, and a cut after edge C is taken at C + 3, so the
    // cut follows the reset by two edges.
    note("lost_rail, step LIVE, core reset: a core reset reaches the sequencer with the loss");
    wait_quiet(2000);
    @(negedge clk_core);
    #0.1;
    model.flush();
    core_reset_now();
    model.reset_all();
    model.restart_window(cycle);
    rail_lost = 1;
    open_step("LIVE, core reset", STATE_LIVE, cycle + 4);
    lost_with_reset = 1;
    lost_reset_edge = lost_edge;
    drop_rail("LIVE, core reset", lost_edge);
    cycles(18);
    release_core_reset();
    wait_state(3, 3000, status);
    if (status[STATUS_ERROR])
      fail($sformatf("lost_rail, step LIVE, core reset: status %h with the rail off, RAIL_UP without the error bit expected",
                     status));
    else
      note($sformatf("lost_rail, step LIVE, core reset: RAIL_UP without the error bit, status %h", status));
    close_step();
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      lost_drops[p] = 0;
    rail_cut = 0;
    rail_lost = 0;
    flushed = '0;
    wait_live(8000);
    note("lost_rail, step LIVE, core reset: live again");
    check_lost_counts("LIVE, core reset");
    model.order_check = 1;
    live_cycle = cycle;
    bench_live = 1;
    act_mode = MODE_WORKLOAD;
    ready_mode = READY_RANDOM;
    cycles(300);
    act_mode = MODE_IDLE;
    ready_mode = READY_ALWAYS;
    bench_live = 0;
    wait_quiet(3000);
    token_order("LIVE, core reset", first);
    lost_rail_review();
    check_tokens_return();
  endtask


  // A core reset whose first edge at the units comes offset cycles before
  // the edge after which the loss is seen (after it for a negative offset).
  // rst_core_n lowered after edge N is first sampled at N + 1, and the
  // sequencer is in reset from the cycle after N + 4. Either way the reset
  // leaves no flush and no error bit, and the power-up that follows it
  // waits in RAIL_UP for the rail.
  task automatic core_reset_near_loss(int offset);
    string step;
    int unsigned status;
    int unsigned start;
    int unsigned reset_at;
    int unsigned cut_at;
    step = offset > 0 ? $sformatf("CORE_RESET, reset %0d cycles before the loss", offset) :
           $sformatf("CORE_RESET, reset %0d cycles after the loss", -offset);
    note($sformatf("lost_rail, step %s", step));
    wait_quiet(2000);
    read_drops();
    @(negedge clk_core);
    start = cycle;
    reset_at = start + 2;
    cut_at = reset_at + 2 + offset;
    open_step(step, offset > 0 ? STATE_BOOT : STATE_LIVE, reset_at + 4 + offset);
    lost_with_reset = 1;
    lost_reset_edge = reset_at + 4;
    /* verilator unroll_disable */
    for (int unsigned now = start; now <= reset_at || now <= cut_at; now++) begin
      if (now == cut_at) begin
        /* verilator unroll_disable */
        for (int p = 0; p < 8; p++)
          model.release_partition(p);
        model.order_check = 0;
        bench_live = 0;
        rail_lost = 1;
        rail_cut = 1;
        reg_rm_good = 0;
        cut_cycle = cycle;
      end
      if (now == reset_at) begin
        #0.1;
        model.flush();
        core_reset_now();
        model.reset_all();
        model.restart_window(cycle);
        rail_lost = 1;
      end
      @(negedge clk_core);
    end
    cycles(18);
    release_core_reset();
    wait_state(3, 3000, status);
    if (status[STATUS_ERROR])
      fail($sformatf("lost_rail, step %s: status %h with the rail off, RAIL_UP without the error bit expected", step,
                     status));
    else
      note($sformatf("lost_rail, step %s: RAIL_UP without the error bit, status %h", step, status));
    close_step();
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      lost_drops[p] = 0;
    rail_cut = 0;
    rail_lost = 0;
    flushed = '0;
    wait_live(8000);
    check_lost_counts(step);
    model.order_check = 1;
    live_cycle = cycle;
    bench_live = 1;
  endtask

  // A SEQ_CMD write that reaches the sequencer write_offset edges after the
  // edge of a loss in LIVE. The write is sent at a chosen ring cycle, and
  // the sequencer takes it in the cycle after edge C + 2, where C is the
  // first clk_core edge after station 10's request rises.
  task automatic command_in_loss(string step, int unsigned command, int unsigned write_offset,
                                 int unsigned aim, int unsigned end_state, bit end_error);
    int unsigned reach;
    note($sformatf("lost_rail, step %s: SEQ_CMD %0d written into the lost rail's power-down", step, command));
    wait_quiet(2000);
    read_drops();
    send_command(command, reach);
    reach -= 2;
    lost_aim_command = aim;
    lost_command_edge = reach;
    cut_rail(step, STATE_LIVE, reach - write_offset, end_state, end_error);
    if (seq_command_edge != reach + 2)
      fail($sformatf("lost_rail, step %s: the SEQ_CMD write reached the sequencer after edge %0d, %0d expected", step,
                     seq_command_edge - 2, reach));
    check_lost_counts(step);
  endtask

  // Review steps: SEQ_CMD writes in the lost rail's power-down, a second
  // loss, a rail time-out after a loss and a loss in the cycle of the
  // drain's time-out
  task automatic lost_rail_review();
    int unsigned status;
    int unsigned start;
    int unsigned drain_start;
    int unsigned reach;
    int unsigned lane;

    // SEQ_CMD 1 in ISOLATE, with the rail still low, keeps the error bit,
    // because the fall seen in ISOLATE sets it in the same cycle, and is
    // discarded in OFF. SEQ_CMD 2 in the flush clears the error bit, leaves
    // the flush to run and powers up from OFF.
    command_in_loss("SEQ_CMD in ISOLATE", 1, 5, 1, STATE_OFF, 1);
    power_up_after("SEQ_CMD in ISOLATE");
    command_in_loss("SEQ_CMD in the flush", 2, 14, 2, 3, 0);
    power_up_after("SEQ_CMD in the flush");

    // Second loss: the rail comes back in ISOLATE and falls again in
    // PART_RESET, which is not taken, so one flush runs
    note("lost_rail, step SECOND: the rail back in ISOLATE and lost again in PART_RESET");
    wait_quiet(2000);
    read_drops();
    @(negedge clk_core);
    start = cycle + 8;
    rail_back_edge = start + 3;
    rail_again_edge = start + 10;
    cut_rail("SECOND", STATE_LIVE, start);
    check_lost_counts("SECOND");
    power_up_after("SECOND");

    // Rail time-out after a loss: the rail comes back in ISOLATE and stays
    // good, so RAIL_DOWN times out with RAIL_TIMEOUT at 1 and the error bit
    // kept. A SEQ_CMD write then clears both bits and the sequencer reaches
    // OFF once the rail has fallen.
    note("lost_rail, step RAIL_TIMEOUT: the rail back in ISOLATE and held good");
    ring_write(10, 5, 1);
    ring_flush();
    wait_quiet(2000);
    read_drops();
    @(negedge clk_core);
    start = cycle + 8;
    rail_back_edge = start + 3;
    rail_back_stuck = 1;
    cut_rail("RAIL_TIMEOUT", STATE_LIVE, start, STATE_RAIL_FAULT, 1);
    check_lost_counts("RAIL_TIMEOUT");
    regulator_stuck = 0;
    rail_back_stuck = 0;
    cycles(100);
    ring_write(10, 0, 1);
    wait_state(STATE_OFF, 3000, status);
    read_status(status);
    if (status[STATUS_ERROR] || status[STATUS_RAIL_TIMEOUT])
      fail($sformatf("lost_rail, step RAIL_TIMEOUT: status %h in OFF after the SEQ_CMD write, both bits clear expected",
                     status));
    else
      note($sformatf("lost_rail, step RAIL_TIMEOUT: OFF with both bits clear after the SEQ_CMD write, status %h", status));
    ring_write(10, 5, 4096);
    ring_flush();
    power_up_after("RAIL_TIMEOUT");

    // Loss in the cycle in which the drain times out: a held port keeps the
    // drain from ending, the time-out falls in the cycle after edge
    // D + DRAIN_TIMEOUT, where D enters DRAIN, and the loss wins
    note("lost_rail, step DRAIN, time-out: a held port keeps the drain going");
    wait_quiet(2000);
    read_drops();
    lane = lane_of(2, 0);
    ready_force_low[lane] = 1;
    bench_live = 1;
    cross_row(lane, 5, lost_key % 16, 7000 + lost_key);
    lost_key++;
    wait_waiting(lane, 2000);
    model.frozen_from[lane] = cycle;
    model.frozen_until[lane] = 32'hFFFF_FFFF;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.release_partition(p);
    model.order_check = 0;
    start = cycle;
    send_command(1, reach);
    wait_command("lost_rail, step DRAIN, time-out", start, drain_start);
    lost_aim_timeout = 1;
    cut_rail("DRAIN, time-out", STATE_DRAIN, drain_start + cfg_drain_timeout);
    check_lost_counts("DRAIN, time-out");
    power_up_after("DRAIN, time-out");
  endtask

  // Lost rail in each state of the power-up, and in ISOLATE as the drain ends
  task automatic test_lost_rail_up();
    int unsigned first;
    int unsigned status;
    int unsigned start;
    int unsigned drain_start;
    int unsigned drain_length;
    int unsigned good;
    int unsigned reach;
    lost_rail_setup();

    // Each state of the power-up, from OFF
    /* verilator unroll_disable */
    for (int state = STATE_RESET_HOLD; state <= STATE_SRF_WAIT; state++) begin
      string step;
      step = state_name(state);
      power_down_quiet(step);
      // SRF_HOLD 1 gives SRF_WAIT 1,024 cycles to lose the rail in.
      if (state == STATE_SRF_WAIT) begin
        ring_write(10, 3, 1);
        cfg_srf_hold = 1;
      end
      partitions_off = 0;
      ring_flush();
      start = cycle;
      ring_write(10, 0, 2);
      wait_rail_good(step, start, good);
      cut_rail(step, state, power_up_loss_edge(state, good));
      check_lost_counts(step);
      if (state == STATE_RESET_HOLD)
        drops_while_off(step);
      if (state == STATE_SRF_WAIT) begin
        ring_write(10, 3, 0);
        cfg_srf_hold = 0;
      end
      power_up_after(step);
    end

    // Fall at each edge from D - 1 to D + 4 of a commanded power-down whose
    // drain ends at edge D: a lost rail, with the error bit and the flush.
    // The drain of an idle die takes the same number of cycles each time,
    // which the first quiet power-down measures from the SEQ_CMD write to
    // the fall of reg_rm_on.
    start = cycle;
    power_down_quiet("ISOLATE");
    wait_command("lost_rail, step ISOLATE", start, drain_start);
    drain_length = rail_on_fall - ISOLATE_TO_RAIL_DOWN - drain_start;
    note($sformatf("lost_rail, step ISOLATE: DRAIN from edge %0d, ISOLATE from edge %0d, so the idle drain takes %0d cycles",
                   drain_start, drain_start + drain_length, drain_length));
    /* verilator unroll_disable */
    for (int offset = -1; offset <= 4; offset++) begin
      string step;
      int unsigned edge_d;
      step = $sformatf("ISOLATE, fall at D %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
      partitions_off = 0;
      ring_write(10, 0, 2);
      wait_live(8000);
      model.order_check = 1;
      wait_quiet(2000);
      /* verilator unroll_disable */
      for (int p = 0; p < 8; p++)
        model.release_partition(p);
      model.order_check = 0;
      start = cycle;
      send_command(1, reach);
      wait_command($sformatf("lost_rail, step %s", step), start, drain_start);
      edge_d = drain_start + drain_length;
      bench_live = 0;
      rail_lost = 1;
      flushed = '0;
      open_step(step, STATE_ISOLATE, edge_d + offset + 1);
      lost_drain_end = edge_d;
      drop_rail(step, edge_d + offset + 1);
      note($sformatf("lost_rail, step %s: rail cut, reg_rm_good first sampled low at edge %0d, the drain ends at edge %0d",
                     step, cycle + 1, edge_d));
      wait_state(STATE_OFF, 3000, status);
      if (rail_on_fall != edge_d + ISOLATE_TO_RAIL_DOWN)
        note($sformatf("lost_rail, step %s: the drain ended at edge %0d", step, rail_on_fall - ISOLATE_TO_RAIL_DOWN));
      if (!status[STATUS_ERROR] || reg_rm_on !== 1'b0)
        fail($sformatf("lost_rail, step %s: status %h and rail request %b after the rail fell at the end of the drain, the error bit expected",
                       step, status, reg_rm_on));
      else
        note($sformatf("lost_rail, step %s: error bit set, OFF", step));
      partitions_off = 1;
      model.rail_flush();
      model.reset_all();
      cycles(20);
      close_step();
      check_lost_counts(step);
      rail_cut = 0;
      rail_lost = 0;
      ring_write(10, 0, 1);
      ring_flush();
      cycles(100);
    end
    power_up_after("ISOLATE");

    // Core reset 2 and 1 cycles before and after the loss
    /* verilator unroll_disable */
    for (int offset = -2; offset <= 2; offset++)
      if (offset != 0)
        core_reset_near_loss(offset);

    check_tokens_return();
  endtask

  // Longest legal ref_ready stall in a power-down, with DRAIN_TIMEOUT never
  // written and the partitions at their reset configuration. A grant still
  // on its way when cfg_stop rises cannot be made D_tok late at these values,
  // because the cap is never reached, so the stall is held S_max + D_tok
  // from the start of the drain: the command is then taken CREDIT_LIMIT x
  // T_v = 4,096 cycles into the drain, as in the rule's worst case.
  task automatic stall_drain(string step, bit cancel);
    int unsigned status;
    int unsigned drain_start;
    int unsigned drain_end;
    int unsigned takes_before;
    int unsigned limit;
    int unsigned start;
    int unsigned reach;
    limit = cfg_drain_timeout;
    note($sformatf("drain_stall, step %s: port 5 held into the drain", step));
    ready_force_low[5] = 1;
    wait_waiting(5, 3000);
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.release_partition(p);
    model.order_check = 0;
    takes_before = taken_on_port[5];
    start = cycle;
    send_command(1, reach);
    wait_command($sformatf("drain_stall, step %s", step), start, drain_start);
    while (cycle < drain_start)
      @(negedge clk_core);
    while (cycle < drain_start + cfg_credit_limit * (cfg_interval >> 2)) begin
      @(negedge clk_core);
      if (!waiting[5]) begin
        fail($sformatf("drain_stall, step %s: port 5 lost its command in the stall", step));
        break;
      end
    end
    ready_force_low[5] = 0;
    cycles(2);
    if (taken_on_port[5] - takes_before != 1)
      fail($sformatf("drain_stall, step %s: port 5: %0d takes after the stall, the held command once expected", step,
                     taken_on_port[5] - takes_before));
    else
      note($sformatf("drain_stall, step %s: command taken %0d cycles into the drain", step,
                     last_take_cycle[5] - drain_start));
    // The drain ends at ISOLATE, 18 edges before reg_rm_on falls, or the
    // time-out returns to LIVE at the edge after DRAIN_TIMEOUT cycles.
    rail_on_fall = 0;
    while (rail_on_fall == 0 && cycle < drain_start + limit + 1 + ISOLATE_TO_RAIL_DOWN + 8)
      @(negedge clk_core);
    drain_end = rail_on_fall == 0 ? 0 : rail_on_fall - ISOLATE_TO_RAIL_DOWN;
    read_status(status);
    if (cancel) begin
      if (!status[STATUS_ERROR] || status[3:0] != STATE_LIVE || reg_rm_on !== 1'b1 || rail_on_fall != 0)
        fail($sformatf("drain_stall, step %s: status %h and rail request %b after the stall, a cancel with the error bit expected",
                       step, status, reg_rm_on));
      else
        note($sformatf("drain_stall, step %s: cancelled, LIVE with the error bit and the rail on %0d cycles after DRAIN began, status %h",
                       step, cycle - drain_start, status));
      model.order_check = 1;
      cycles(200);
    end else begin
      if (drain_end == 0 || drain_end - drain_start > limit)
        fail($sformatf("drain_stall, step %s: no ISOLATE within DRAIN_TIMEOUT of the drain's start (status %h)", step,
                       status));
      else
        note($sformatf("drain_stall, step %s: drained after %0d cycles in DRAIN, %0d within DRAIN_TIMEOUT", step,
                       drain_end - drain_start, limit - (drain_end - drain_start)));
      partitions_off = 1;
      wait_state(STATE_OFF, 2000, status);
      if (status[STATUS_ERROR])
        fail($sformatf("drain_stall, step %s: power-down ended with the error bit set, status %h", step, status));
      check_tokens_return();
    end
  endtask

  task automatic test_drain_stall();
    int unsigned value;
    watchdog_limit = 30000;
    cfg_threshold = 4096;
    cfg_interval = 2048;
    cfg_demand_level = 12;
    cfg_credit_limit = 8;
    cfg_refresh_time = 200;
    cfg_token_cap = model.TOKEN_CAP_DEFAULT;
    cfg_drain_timeout = model.DRAIN_TIMEOUT_DEFAULT;
    cfg_reset_cycles = 16;
    // SRF_HOLD is written 0 to reach LIVE, since its reset value of 34375 x
    // 1024 cycles is too long to simulate. It acts before the drain alone.
    cfg_srf_hold = 0;
    start_up();
    note("drain_stall: SRF_HOLD written 0 to reach LIVE; DRAIN_TIMEOUT and the partitions at their reset values");
    ring_read(10, 1, value);
    if (value != model.DRAIN_TIMEOUT_DEFAULT)
      fail($sformatf("drain_stall: DRAIN_TIMEOUT reads %0d after reset, %0d expected", value,
                     model.DRAIN_TIMEOUT_DEFAULT));
    cycles(600);
    stall_drain("reset value", 0);

    // The release 1.1 value, written, cancels the same stall
    model.flush();
    model.reset_all();
    partitions_off = 0;
    ring_write(10, 0, 2);
    wait_live(8000);
    model.order_check = 1;
    cycles(600);
    cfg_drain_timeout = 4096;
    ring_write(10, 1, cfg_drain_timeout);
    ring_flush();
    stall_drain("DRAIN_TIMEOUT 4096", 1);

    // The stall's backlog is discarded by the next drain, which completes
    note("drain_stall: power-down after the cancel");
    check_power_down();
  endtask


  // Periodic refresh on a hammered lane. Lane 0 takes an activation in every
  // cycle, on bank 3 of its channels in turn, so its queue stays full, and
  // the token rate is only a little above the die's need. Lane 1 takes one
  // in every fourth cycle on four rows of bank 5, which crosses about every
  // 200 cycles and keeps its port's targeted slot busy now and then. Nine
  // more lanes, at least one in every partition, do the same in every 16th
  // cycle, which a port that is behind can still serve without a refusal.
  // Every channel of every lane must still get its visits over the window,
  // less the 15 expiries that may wait at its end, and more only by those
  // that waited at its start and the command in the slot. Every channel
  // keeps one interval, so the model also checks each port's round robin,
  // and the alternation of every port with targeted refreshes.
  // +hammer_lanes=MASK saturates other lanes as lane 0, and
  // +light_lanes=MASK chooses the lanes of the light load.
  task automatic test_hammer_lane();
    int unsigned window;
    int unsigned interval;
    int unsigned expected;
    int unsigned seen;
    int unsigned lowest;
    int unsigned highest;
    int unsigned start_count [256];
    int unsigned start_targeted;
    int unsigned start_targeted_1;
    int unsigned behind;
    string counts;
    window = 24000;
    void'($value$plusargs("hammer_window=%d", window));
    watchdog_limit = window + 30000;
    cfg_threshold = 60;
    cfg_interval = 1200;
    cfg_refresh_time = 200;
    cfg_token_cap = 192;
    interval = cfg_interval >> 2;
    start_up();
    void'($value$plusargs("hammer_lanes=%h", hammer_lanes));
    void'($value$plusargs("light_lanes=%h", light_lanes));
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      if (hammer_lanes[g]) begin
        model.saturated[g] = 1;
        model.saturated_from[g] = 32'hFFFF_FFFF;
        model.refusals_open[model.part_of_lane(g)] = 1;
      end
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++)
      model.lockstep[p] = 1;
    act_mode = MODE_HAMMER;

    // Warm up, then count each channel's periodic commands
    cycles(4000);
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      start_count[c] = model.periodic_count[c];
    start_targeted = targeted_on_port[0];
    start_targeted_1 = targeted_on_port[1];
    note($sformatf("hammer_lane: window of %0d cycles, %0d expiries per channel", window,
                   window / interval));
    /* verilator unroll_disable */
    for (int n = 0; n < window; n += 4000) begin
      cycles((window - n < 4000) ? window - n : 4000);

      // Take lane 0's targeted slot as always filled once its queue has
      // refused a row, because the lane's crossings then come far faster
      // than the port can serve them
      if (model.saturated_from[0] == 32'hFFFF_FFFF) begin
        int unsigned refused;
        ring_read(0, 9, refused);
        if (refused != 0) begin
          /* verilator unroll_disable */
          for (int g = 0; g < 32; g++)
            if (hammer_lanes[g])
              model.saturated_from[g] = cycle;
          note($sformatf("hammer_lane: lane 0's queue full, REFUSE_COUNT %0d", refused));
        end
      end
      counts = "";
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        counts = {counts, $sformatf(" %0d", model.periodic_count[k] - start_count[k])};
      note($sformatf("hammer_lane: lane 0 periodic per channel after %0d cycles:%s",
                     (window - n < 4000) ? window : n + 4000, counts));
    end
    act_mode = MODE_IDLE;

    // End the saturated queue with the hammer, because the queue drains from here
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      if (hammer_lanes[g])
        model.saturated_until[g] = cycle;

    // Check every channel of every lane
    expected = window / interval;
    lowest = 32'hFFFF_FFFF;
    highest = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++) begin
      seen = model.periodic_count[c] - start_count[c];
      if (seen < lowest)
        lowest = seen;
      if (seen > highest)
        highest = seen;
      if (seen + 15 < expected)
        fail($sformatf("lane %0d channel %0d: %0d periodic refreshes in %0d cycles, at least %0d expected",
                       c / 8, c % 8, seen, window, expected - 15));
      else if (seen > expected + 17)
        fail($sformatf("lane %0d channel %0d: %0d periodic refreshes in %0d cycles, at most %0d expected",
                       c / 8, c % 8, seen, window, expected + 17));
    end
    note($sformatf("hammer_lane: %0d to %0d periodic refreshes per channel, %0d expected, %0d targeted on lane 0, %0d periodic pairs allowed by a backlog",
                   lowest, highest, expected, targeted_on_port[0] - start_targeted,
                   model.order_allowed));
    note($sformatf("hammer_lane: %0d periodic commands checked against the run of seven",
                   model.run_checked));
    note($sformatf("hammer_lane: visits checked for round robin on lanes 0, 1, 16 and 17: %0d %0d %0d %0d, targeted refreshes of lane 0 checked for alternation: %0d",
                   model.rotation_checked[0], model.rotation_checked[1], model.rotation_checked[16],
                   model.rotation_checked[17], model.alternation_checked[0]));
    note($sformatf("hammer_lane: %0d targeted on lane 1, targeted refreshes of lane 1 checked for alternation: %0d",
                   targeted_on_port[1] - start_targeted_1, model.alternation_checked[1]));
    note($sformatf("hammer_lane: targeted refreshes after a periodic one with expiries waiting on lanes 0 and 1: %0d %0d",
                   model.alternations[0], model.alternations[1]));
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      if (light_lanes[g] || hammer_lanes[g])
        note($sformatf("hammer_lane: lane %0d (partition %0d): %0d targeted refreshes checked for alternation, %0d after a periodic one with expiries waiting, %0d checked against the run of seven while behind",
                       g, model.part_of_lane(g), model.alternation_checked[g], model.alternations[g],
                       model.behind_checked[g]));
    if (model.saturated_from[0] == 32'hFFFF_FFFF)
      fail("hammer_lane: lane 0's queue never refused a row");
    behind = 0;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      behind += model.behind_checked[g];
    note($sformatf("hammer_lane: %0d targeted refreshes checked against the run of seven while a channel was behind",
                   behind));

    // Every port of partition 0 must have had its round robin checked
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      if (model.part_of_lane(g) == 0 && model.rotation_checked[g] == 0)
        fail($sformatf("hammer_lane: no visit of lane %0d checked for round robin", g));
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      if (!light_lanes[g] && !hammer_lanes[g])
        continue;
      if (model.alternation_checked[g] == 0)
        fail($sformatf("hammer_lane: no targeted refresh of lane %0d checked for alternation", g));
      if (model.alternations[g] == 0)
        fail($sformatf("hammer_lane: no targeted refresh of lane %0d after a periodic one with expiries waiting", g));
    end
    bench_live = 0;
    drain(6000);
    note($sformatf("hammer_lane: %0d periodic commands of the hammered lanes not judged for order by the end of the drain",
                   model.saturated_unjudged));
  endtask

  // Credits and timers at the end of a build under the full token cap. A
  // paying channel sends its first urgent refresh once every bank's credit
  // is at CREDIT_LIMIT, and every other channel must keep up with its timer.
  function automatic void check_payback_build(string name, int unsigned build_start,
                                               int unsigned start_visits [256], bit paying [256],
                                               int unsigned visit);
    int unsigned seen;
    int unsigned expected;
    int unsigned urgent_fewest;
    int unsigned most_behind;
    urgent_fewest = 32'hFFFF_FFFF;
    most_behind = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++) begin
      seen = visits_seen[c] - start_visits[c];
      if (paying[c]) begin
        if (seen < urgent_fewest)
          urgent_fewest = seen;
        if (seen == 0)
          fail($sformatf("%s: lane %0d channel %0d sent no urgent refresh in the build, credits below CREDIT_LIMIT",
                         name, c / 8, c % 8));
        continue;
      end
      expected = (cycle - build_start) / visit;
      if (expected > seen && expected - seen > most_behind)
        most_behind = expected - seen;
      if (expected > seen + 2)
        fail($sformatf("%s: lane %0d channel %0d: %0d visits for %0d expiries in the build",
                       name, c / 8, c % 8, seen, expected));
    end
    note($sformatf("%s: in the build the paying channels sent at least %0d urgent refreshes, the others were at most %0d visits behind",
                   name, urgent_fewest, most_behind));
  endfunction

  // Pay-back runs
  // Lane 0's channels build credits under high demand and then pay them
  // back, two commands a visit, while every other channel refreshes once a
  // visit. The die's token rate covers the sum. In payback_e all four lanes
  // of partition 0 pay back, and in payback_f so does one lane of each other
  // partition, so that several partitions are behind at once. Partition 0's
  // timers are set out of step with the others' by +payback_shift=N: in payback_a and payback_b the credits
  // are built N cycles longer, in payback_c partition 0 gets its
  // REF_INTERVAL N cycles after the others, and in payback_d to payback_f
  // its timers are held for one interval and N cycles after the build.
  task automatic test_payback(string name);
    int unsigned interval;
    int unsigned visit;
    int unsigned shift;
    int unsigned build;
    int unsigned build_start;
    int unsigned expiries;
    int unsigned window;
    int unsigned window_end;
    int unsigned window_cap;
    int unsigned start_visits [256];
    int unsigned start_paybacks;
    int unsigned start_commands;
    int unsigned paybacks;
    int unsigned window_paybacks;
    int unsigned paying_visits;
    int unsigned seen;
    int unsigned lowest;
    int unsigned paying_lowest;
    int unsigned others_lowest;
    int unsigned others_highest;
    int unsigned short_channels;
    bit hammered;
    bit built;
    bit full_cap;
    bit paying [256];
    string counts;

    hammered = name == "payback_c" || name == "payback_e" || name == "payback_f";
    built = name != "payback_c";
    full_cap = name == "payback_d" || name == "payback_e" || name == "payback_f";
    case (name)
      "payback_b": interval = 1440;
      "payback_d": interval = 960;
      "payback_e": interval = 1000;
      "payback_f": interval = 1200;
      default: interval = 1200;
    endcase
    visit = interval >> 2;
    shift = 0;
    void'($value$plusargs("payback_shift=%d", shift));
    if (!built)
      build = 39900;
    else if (full_cap)
      build = 131 * visit - 300;
    else
      build = 17884 + shift;
    expiries = full_cap ? 120 : 136;
    window = expiries * visit;
    window_cap = full_cap ? 255 : 192;
    watchdog_limit = build + window + 30000;

    // Paying channels
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      paying[c] = (name == "payback_e") ? model.part_of_lane(c / 8) == 0 :
                  (name == "payback_f") ? model.part_of_lane(c / 8) == 0 || (c / 8 < 16 && (c / 8) % 2 == 0) :
                  c < 8;

    // Reset values but REF_INTERVAL, TOKEN_CAP, and THRESHOLD in payback_c,
    // payback_e and payback_f. In payback_a and payback_b partition 0 builds
    // its credits at T_v 128 under a token cap of 255. In payback_d to
    // payback_f it builds them at the run's own interval, because at T_v
    // 128 under the full cap its other lanes fall 24 visits behind in the
    // build. In payback_c it starts from the reset interval.
    cfg_threshold = hammered ? 60 : 4096;
    cfg_interval = interval;
    cfg_refresh_time = 200;
    cfg_token_cap = built ? 255 : 192;
    cfg_drain_timeout = model.DRAIN_TIMEOUT_DEFAULT;
    cfg_part_interval_set[0] = 1;
    cfg_part_interval[0] = full_cap ? interval : built ? 512 : 2048;
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      if (paying[c])
        set_demand(c, 15);
    start_up();
    note($sformatf("%s: REF_INTERVAL %0d, partition 0 shifted by %0d cycles", name, interval, shift));

    // Build the credits
    build_start = cycle;
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      start_visits[c] = visits_seen[c];
    if (!built) begin
      cycles(shift);
      ring_write(0, 1, interval);
      cycles(build - shift);
    end else begin
      cycles(build);
      if (full_cap) begin
        check_payback_build(name, build_start, start_visits, paying, visit);
        ring_write(0, 1, 65535);
        cycles(visit + shift);
      end else begin
        ring_write(8, 0, 192);
      end
      ring_write(0, 1, interval);
      ring_flush();
      cycles(100);
    end
    note($sformatf("%s: credits built, the paying lanes' demand falls to 0", name));

    // Pay back
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      if (paying[c])
        change_demand(c, 0);

    // A crossed row keeps the lowest count of the other ways, so once the
    // eight rows have lifted every way of bank 3 to THRESHOLD nearly every
    // activation crosses, and lane 0's queue stays full as in hammer_lane
    if (hammered) begin
      model.saturated[0] = 1;
      model.saturated_from[0] = 32'hFFFF_FFFF;
      model.refusals_open[0] = 1;
      act_mode = MODE_PAYBACK;
    end
    cycles(700);

    // Window of the run's intervals
    model.token_cap = window_cap;
    model.restart_window(cycle);
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      start_visits[c] = visits_seen[c];
    start_paybacks = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      if (paying[c])
        start_paybacks += paybacks_seen[c];
    start_commands = commands_seen;
    gap_last = 0;
    gap_shortest = 0;
    gap_longest = 0;
    gap_watch = 1;
    note($sformatf("%s: window of %0d cycles, %0d expiries per channel", name, window, expiries));
    window_end = cycle + window;
    while (cycle < window_end) begin
      cycles((window_end - cycle < 4000) ? window_end - cycle : 4000);
      if (hammered && model.saturated_from[0] == 32'hFFFF_FFFF && window_end > cycle + 1000) begin
        int unsigned refused;
        ring_read(0, 9, refused);
        if (refused != 0) begin
          model.saturated_from[0] = cycle;
          note($sformatf("%s: lane 0's queue full, REFUSE_COUNT %0d", name, refused));
        end
      end
      counts = "";
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        counts = {counts, $sformatf(" %0d", visits_seen[k] - start_visits[k])};
      note($sformatf("%s: after %0d cycles lane 0 visits per channel:%s, die %0d commands", name,
                     cycle + window - window_end, counts, commands_seen - start_commands));
    end
    gap_watch = 0;
    act_mode = MODE_IDLE;
    window_paybacks = 0;
    paying_visits = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      if (paying[c]) begin
        window_paybacks += paybacks_seen[c];
        paying_visits += visits_seen[c] - start_visits[c];
      end
    window_paybacks -= start_paybacks;
    note($sformatf("%s: die %0d commands in the window, %0d per 1000 cycles", name,
                   commands_seen - start_commands, (commands_seen - start_commands) * 1000 / window));
    note($sformatf("%s: lane 0's commands %0d to %0d cycles apart in the window", name, gap_shortest,
                   gap_longest));
    note($sformatf("%s: the paying channels had %0d visits in the window, %0d of them paid back", name,
                   paying_visits, window_paybacks));

    // Stop the timers and let every waiting expiry be visited
    write_partitions(1, 65535);
    cycles(6000);

    // Compare each channel's visits with its expiries. Expiries that still
    // waited when the window began, and those between its end and the new
    // REF_INTERVAL, are visited too, so a loss up to their number passes.
    paybacks = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      if (paying[c])
        paybacks += paybacks_seen[c];
    counts = "";
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      counts = {counts, $sformatf(" %0d", visits_seen[k] - start_visits[k])};
    note($sformatf("%s: lane 0 visits per channel since the window began:%s, %0d visits of the paying lanes paid back",
                   name, counts, paybacks - start_paybacks));
    lowest = 32'hFFFF_FFFF;
    paying_lowest = 32'hFFFF_FFFF;
    others_lowest = 32'hFFFF_FFFF;
    others_highest = 0;
    short_channels = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++) begin
      seen = visits_seen[c] - start_visits[c];
      if (seen < lowest)
        lowest = seen;
      if (paying[c] && seen < paying_lowest)
        paying_lowest = seen;
      if (!paying[c] && seen < others_lowest)
        others_lowest = seen;
      if (!paying[c] && seen > others_highest)
        others_highest = seen;
      if (seen < expiries) begin
        short_channels++;
        fail($sformatf("%s: lane %0d channel %0d: %0d visits for %0d expiries in the window",
                       name, c / 8, c % 8, seen, expiries));
      end
    end
    note($sformatf("%s: the paying channels at least %0d visits, the other channels %0d to %0d", name,
                   paying_lowest, others_lowest, others_highest));
    note_partition_visits(name, start_visits, expiries);
    note($sformatf("%s shift %0d: fewest visits %0d for %0d expiries, %0d channels short", name, shift,
                   lowest, expiries, short_channels));
    bench_live = 0;
    drain(6000);
  endtask

  // Fewest visits in partition 0 and on any other channel
  function automatic void note_partition_visits(string name, int unsigned start_visits [256],
                                                int unsigned expiries);
    int unsigned seen;
    int unsigned part_lowest;
    int unsigned other_lowest;
    int unsigned other_channel;
    part_lowest = 32'hFFFF_FFFF;
    other_lowest = 32'hFFFF_FFFF;
    other_channel = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++) begin
      seen = visits_seen[c] - start_visits[c];
      if (model.part_of_lane(c / 8) == 0) begin
        if (seen < part_lowest)
          part_lowest = seen;
      end else if (seen < other_lowest) begin
        other_lowest = seen;
        other_channel = c;
      end
    end
    note($sformatf("%s: partition 0 at least %0d visits for %0d expiries, other partitions at least %0d (lane %0d channel %0d)",
                   name, part_lowest, expiries, other_lowest, other_channel / 8, other_channel % 8));
  endfunction

  // Pay-back under stalls
  // Partition 0's four lanes and lane 0 of every other partition build
  // credits at the reset values, then pay them back while ref_ready falls on
  // every port four times for 3,872 cycles, the longest stall at these
  // values. After each stall every port is behind and must drain its backlog
  // at its token share, which it can only do while its visits refresh once.
  // +payback_shift=N moves the stalls N cycles later against the timers.
  task automatic test_payback_stalls(string name);
    int unsigned visit;
    int unsigned shift;
    int unsigned build;
    int unsigned build_start;
    int unsigned expiries;
    int unsigned window;
    int unsigned window_end;
    int unsigned start_visits [256];
    int unsigned start_paybacks;
    int unsigned start_commands;
    int unsigned paybacks;
    int unsigned seen;
    int unsigned lowest;
    int unsigned paying_lowest;
    int unsigned others_lowest;
    int unsigned others_highest;
    int unsigned short_channels;
    int unsigned stall_length;
    int unsigned stall_gap;
    bit paying [256];
    string counts;

    visit = 2048 >> 2;
    shift = 0;
    void'($value$plusargs("payback_shift=%d", shift));
    stall_length = 3872;
    stall_gap = 8300;
    build = 131 * visit - 300;
    expiries = 100;
    window = expiries * visit;
    watchdog_limit = build + window + 30000;

    // Reset values everywhere, so that nothing is written but the demand
    cfg_threshold = 4096;
    cfg_interval = 2048;
    cfg_refresh_time = 200;
    cfg_token_cap = model.TOKEN_CAP_DEFAULT;
    cfg_drain_timeout = model.DRAIN_TIMEOUT_DEFAULT;
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      paying[c] = model.part_of_lane(c / 8) == 0 || (c / 8 < 16 && (c / 8) % 2 == 0);
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      if (paying[c])
        set_demand(c, 15);
    start_up();
    note($sformatf("%s: reset values, stalls moved by %0d cycles", name, shift));

    // Build the credits
    build_start = cycle;
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      start_visits[c] = visits_seen[c];
    cycles(build);
    check_payback_build(name, build_start, start_visits, paying, visit);
    note($sformatf("%s: credits built, the paying lanes' demand falls to 0", name));

    // Pay back
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      if (paying[c])
        change_demand(c, 0);
    cycles(700);

    // Window with the four stalls
    model.restart_window(cycle);
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      start_visits[c] = visits_seen[c];
    start_paybacks = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      if (paying[c])
        start_paybacks += paybacks_seen[c];
    start_commands = commands_seen;
    note($sformatf("%s: window of %0d cycles, %0d expiries per channel", name, window, expiries));
    window_end = cycle + window;
    cycles(shift);
    for (int n = 0; n < 4; n++) begin
      note($sformatf("%s: stall %0d, ref_ready low on every port for %0d cycles", name, n + 1, stall_length));
      /* verilator unroll_disable */
      for (int g = 0; g < 32; g++)
        ready_force_low[g] = 1;
      cycles(stall_length);
      /* verilator unroll_disable */
      for (int g = 0; g < 32; g++)
        ready_force_low[g] = 0;
      cycles(stall_gap);
      counts = "";
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        counts = {counts, $sformatf(" %0d", visits_seen[k] - start_visits[k])};
      note($sformatf("%s: after %0d cycles lane 0 visits per channel:%s, die %0d commands", name,
                     cycle + window - window_end, counts, commands_seen - start_commands));
    end
    if (cycle < window_end)
      cycles(window_end - cycle);
    note($sformatf("%s: die %0d commands in the window, %0d per 1000 cycles", name,
                   commands_seen - start_commands, (commands_seen - start_commands) * 1000 / window));

    // Stop the timers and let every waiting expiry be visited
    write_partitions(1, 65535);
    cycles(6000);

    // Compare each channel's visits with its expiries
    paybacks = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++)
      if (paying[c])
        paybacks += paybacks_seen[c];
    lowest = 32'hFFFF_FFFF;
    paying_lowest = 32'hFFFF_FFFF;
    others_lowest = 32'hFFFF_FFFF;
    others_highest = 0;
    short_channels = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++) begin
      seen = visits_seen[c] - start_visits[c];
      if (seen < lowest)
        lowest = seen;
      if (paying[c] && seen < paying_lowest)
        paying_lowest = seen;
      if (!paying[c] && seen < others_lowest)
        others_lowest = seen;
      if (!paying[c] && seen > others_highest)
        others_highest = seen;
      if (seen < expiries) begin
        short_channels++;
        fail($sformatf("%s: lane %0d channel %0d: %0d visits for %0d expiries in the window",
                       name, c / 8, c % 8, seen, expiries));
      end
    end
    note($sformatf("%s: %0d visits of the paying lanes paid back since the window began", name,
                   paybacks - start_paybacks));
    note($sformatf("%s: the paying channels at least %0d visits, the other channels %0d to %0d", name,
                   paying_lowest, others_lowest, others_highest));
    note_partition_visits(name, start_visits, expiries);
    note($sformatf("%s shift %0d: fewest visits %0d for %0d expiries, %0d channels short", name, shift,
                   lowest, expiries, short_channels));
    bench_live = 0;
    drain(6000);
  endtask

  task automatic run_part(string name);
    case (name)
      "workload": test_workload();
      "stalls": test_stalls();
      "tokens": test_tokens();
      "queue": test_queue();
      "bypass": test_bypass();
      "thermal": test_thermal();
      "power_cycle": test_power_cycle();
      "power_timeout": test_power_timeout();
      "rail_timeout": test_rail_timeout();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_min": test_reset_min();
      "ring": test_ring();
      "lost_rail": test_lost_rail();
      "lost_rail_up": test_lost_rail_up();
      "drain_stall": test_drain_stall();
      "hammer_lane": test_hammer_lane();
      "payback_a", "payback_b", "payback_c", "payback_d", "payback_e", "payback_f": test_payback(name);
      "payback_g": test_payback_stalls(name);
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Merged runs
  // Five runs take a second test after their first. +second_part=NAME
  // replaces it, and +second_part=none runs the first test alone.
  function automatic string second_part_of(string name);
    case (name)
      "power_cycle": return "lost_rail_up";
      "power_timeout": return "lost_rail";
      "stalls": return "drain_stall";
      "reset_ring": return "hammer_lane";
      "bypass": return "payback_g";
      default: return "none";
    endcase
  endfunction

  function automatic void seed_random();
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ 64'(seed);
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++)
      void'(random32());
  endfunction

  // End a part with the checks that end a run, apart from the verdict
  task automatic end_part();
    -> part_end;
    #0.01;
    if (!in_core_reset && !in_ring_reset)
      check_refusals();
  endtask

  // Bring the bench back to the state a run starts from: both resets low,
  // the regulator idle with the rail off, the stimulus and checks at their
  // start values, and the model's knobs at theirs. The second test's own
  // start_up then brings the design up.
  task automatic restore_bench();
    // Let the last frames leave the ring and report what is still owed
    watchdog_base = cycle;
    watchdog_limit = 100000;
    ring_flush();
    model.report_open();

    // Reset the design with the checks off
    judge = 0;
    ring_judge = 0;
    bench_live = 0;
    rst_core_n = 0;
    rst_ring_n = 0;
    in_core_reset = 1;
    in_ring_reset = 1;
    core_reset_cycle = cycle;
    ring_reset_cycle = ring_cycle;
    waiting = '0;
    ring_send_head = ring_send_tail;
    ring_byte = 0;
    ring_send_gap = 0;
    ring_hold_until = 0;
    ring_back_to_back = 0;
    check_count = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < RING_SLOTS; i++)
      expect_known[i] = 0;
    model.set_ring_defaults();

    // Let the regulator follow the request down
    rail_cut = 0;
    regulator_fault = 0;
    regulator_stuck = 0;
    regulator_timed = 0;
    regulator_answer = 0;
    rail_back_edge = 0;
    rail_again_edge = 0;
    rail_back_stuck = 0;
    cycles(2);
    while (reg_rm_good === 1'b1 && cycle < core_reset_cycle + 400)
      cycles(1);
    if (reg_rm_good === 1'b1)
      fail("reg_rm_good still high 400 cycles into the reset between the parts");
    regulator_up = 0;
    regulator_down = 0;
    rail_on_rise = 0;
    rail_on_fall = 0;

    // Stimulus and checks
    act_mode = MODE_IDLE;
    hot_percent = 0;
    hot_rows = 0;
    lane_mask = 32'hFFFF_FFFF;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_force_low = '0;
    sensor_head = sensor_tail;
    check_targeted_first = 0;
    partitions_off = 0;
    rail_lost = 0;
    flushed = '0;
    first_flush_cycle = 0;
    last_flush_cycle = 0;
    ref_unknown_allowed = '0;
    accept_spacing = 0;
    last_accept_cycle = 0;
    spaced_accepts = 0;
    hammer_in_hold = 0;
    ports_quiet = 0;
    ports_quiet_failed = 0;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      directed_head[g] = directed_tail[g];
      ready_hold[g] = 0;
      ready_level[g] = 1;
      waiting_fields[g] = '0;
      taken_at_once[g] = 0;
      first_targeted_cycle[g] = 0;
      kind_watch[g] = 0;
      kind_count[g] = 0;
      kind_log[g] = '0;
    end
    /* verilator unroll_disable */
    for (int c = 0; c < 256; c++) begin
      demand[c] = 0;
      model.demand[c] = 0;
    end
    demand_changed = 1;

    // Model knobs
    model.order_check = 1;
    model.depth_low = 6;
    model.depth_high = 32;
    model.periodic_strict = 1;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++) begin
      model.discovery_from[g] = 1;
      model.discovery_until[g] = 0;
      model.frozen_from[g] = 1;
      model.frozen_until[g] = 0;
      model.saturated[g] = 0;
      model.saturated_from[g] = 0;
      model.saturated_until[g] = 32'hFFFF_FFFF;
      model.saturated_spent[g] = 0;
    end
    model.saturated_unjudged = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < 8; p++) begin
      model.refusals_open[p] = 0;
      model.interval_written[p] = 0;
    end

    seed_random();
    default_config();
    watchdog_base = cycle;
  endtask

  // Run the chosen test, and its second part in a merged run
  initial begin
    string second;
    @(posedge clk_core);
    seed_random();
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns));
    default_config();
    run_part(test_name);
    second = second_part_of(test_name);
    void'($value$plusargs("second_part=%s", second));
    if (second != "none") begin
      end_part();
      note($sformatf("%s: second part, %s", test_name, second));
      restore_bench();
      part_name = second;
      run_part(second);
    end
    -> part_end;
    #0.01;
    if (!in_core_reset && !in_ring_reset)
      check_refusals();
    finish_run();
  end

endmodule
