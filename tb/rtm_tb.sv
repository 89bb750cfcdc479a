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

  initial begin
    period_ns = 0.909;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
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

  task automatic finish_run();
    model.report_open();
    $display("Summary: %0d activations counted, %0d crossings, %0d refusals, %0d duplicates",
             model.activations_counted, model.crossings, model.refusals, model.duplicates);
    $display("Summary: %0d periodic and %0d targeted commands, %0d accepts, peak %0d in a token window",
             model.periodic_seen, model.targeted_seen, model.accepts_seen, model.accept_peak);
    if (bench_errors + model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d bench and %0d model failures", bench_errors, model.errors);
      $display("BENCH FAIL");
      $error("testbench found failures");
    end
    $finish;
  endtask

  // Stop a hung run
  always @(posedge clk_core)
    if (watchdog_limit != 0 && cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
      finish_run();
    end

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

  always @(posedge clk_ring) begin
    if (reg_rm_on === 1'b1) begin
      regulator_down = 0;
      if (regulator_up < 10)
        regulator_up++;
      else
        reg_rm_good = 1;
    end else begin
      regulator_up = 0;
      if (regulator_down < 5)
        regulator_down++;
      else
        reg_rm_good = 0;
    end
  end

  // Activation driver

  localparam int QUEUE = 4096;

  logic [24:0] directed [32][QUEUE];
  int unsigned directed_head [32];
  int unsigned directed_tail [32];

  localparam int MODE_IDLE = 0;
  localparam int MODE_WORKLOAD = 1;
  localparam int MODE_COLD = 2;

  int unsigned act_mode;
  int unsigned hot_percent;
  int unsigned hot_channel [32][8];
  int unsigned hot_bank [32][8];
  int unsigned hot_row [32][8];
  int unsigned hot_rows;
  int unsigned lane_mask;
  bit bench_live;
  int unsigned activations_driven;
  int unsigned activations_counted;

  function automatic void push_act(int unsigned lane, bit valid, int unsigned channel,
                                   int unsigned bank, int unsigned row);
    directed[lane][directed_tail[lane] % QUEUE] = {valid, channel[2:0], bank[3:0], row[16:0]};
    directed_tail[lane]++;
  endfunction

  function automatic void push_idle(int unsigned lane, int unsigned n);
    for (int i = 0; i < n; i++)
      push_act(lane, 0, 0, 0, 0);
  endfunction

  function automatic bit directed_empty();
    for (int g = 0; g < 32; g++)
      if (directed_head[g] != directed_tail[g])
        return 0;
    return 1;
  endfunction

  task automatic wait_directed();
    while (!directed_empty())
      @(posedge clk_core);
  endtask

  function automatic void choose_hot_rows(int unsigned rows);
    hot_rows = rows;
    for (int g = 0; g < 32; g++)
      for (int i = 0; i < rows; i++) begin
        hot_channel[g][i] = (i < rows / 2) ? g % 8 : (g + 3) % 8;
        hot_bank[g][i] = (i < rows / 2) ? (g + 5) % 16 : (g + 11) % 16;
        hot_row[g][i] = 1 + random_below(131070);
      end
  endfunction

  // Demand levels

  int unsigned demand [256];

  function automatic void set_demand(int unsigned channel, int unsigned level);
    demand[channel] = level;
    model.demand[channel] = level;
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
    watchdog_limit = 0;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    for (int g = 0; g < 32; g++) begin
      directed_head[g] = 0;
      directed_tail[g] = 0;
      ready_hold[g] = 0;
      ready_level[g] = 1;
      waiting_fields[g] = '0;
      last_command_cycle[g] = 0;
      first_targeted_cycle[g] = 0;
    end
    for (int c = 0; c < 256; c++)
      demand[c] = 0;
  end

  always @(negedge clk_core) begin
    int unsigned accepted;

    // Choose ref_ready for the next edge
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
      if ($isunknown(ref_valid))
        fail($sformatf("ref_valid unknown: %b", ref_valid));
      if ($isunknown(reg_rm_on))
        fail("reg_rm_on unknown");
      for (int g = 0; g < 32; g++) begin
        logic [24:0] fields;
        fields = {ref_kind[g], ref_channel[3*g +: 3], ref_bank[4*g +: 4], ref_row[17*g +: 17]};
        if (in_core_reset && cycle >= core_reset_cycle + 5 && ref_valid[g] === 1'b1)
          fail($sformatf("port %0d: ref_valid high during core reset", g));
        if (ref_valid[g] === 1'b1 && $isunknown(fields))
          fail($sformatf("port %0d: command fields unknown", g));
        if (waiting[g] && !in_core_reset) begin
          if (ref_valid[g] !== 1'b1)
            fail($sformatf("port %0d: command withdrawn before ref_ready (row %0d)", g,
                           waiting_fields[g][16:0]));
          else if (fields !== waiting_fields[g])
            fail($sformatf("port %0d: command changed while waiting for ref_ready", g));
        end
        if (ref_valid[g] === 1'b1 && !(waiting[g] && !in_core_reset)) begin
          commands_seen++;
          last_command_cycle[g] = cycle;
          if (fields[24])
            model.targeted(cycle, g, fields[23:21], fields[20:17], fields[16:0]);
          else
            model.periodic(cycle, g, fields[23:21], fields[20:17], fields[16:0]);
          if (fields[24] && first_targeted_cycle[g] == 0)
            first_targeted_cycle[g] = cycle;
        end
        waiting[g] = (ref_valid[g] === 1'b1) && !ref_ready[g];
        waiting_fields[g] = fields;
        if (ref_valid[g] === 1'b1 && ref_ready[g])
          accepted++;
      end
      model.accepts(cycle + 1, accepted);
    end
    model.step(cycle);

    // Drive activations for the next edge
    act_valid = '0;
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
    for (int c = 0; c < 256; c++)
      dmd_level[4*c +: 4] = demand[c][3:0];
    sens_valid = 0;
    if (sensor_head != sensor_tail) begin
      logic [18:0] item;
      item = sensor_queue[sensor_head % QUEUE];
      sensor_head++;
      sens_valid = 1;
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
      return address >= 1 && address <= 3;
    return 0;
  endfunction

  function automatic int unsigned field_mask(int unsigned station, int unsigned address);
    if (station < 8)
      case (address)
        0: return 'h7FFF;
        1: return 'hFFFF;
        2: return 'hF;
        3: return 'hF;
        4: return 'hFFF;
        5: return 'hFF;
        6: return 'hFF;
        7: return 'hF;
        default: return 'hFFFF;
      endcase
    if (station == 8 || station == 9)
      return 'hFF;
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
    if (op == OP_WRITE && bytes == 4 && station_writable(station, address[3:0]))
      model.ring_value[station][address[3:0]] = data & field_mask(station, address[3:0]);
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
    end else if (ring_send_head != ring_send_tail) begin
      logic [31:0] frame;
      frame_id = ring_send_head;
      frame = ring_frame[ring_send_head % QUEUE];
      valid = 1;
      data = frame[31 - 8 * ring_byte -: 8];
      ring_byte++;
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

  // Ring helpers

  task automatic ring_check(int unsigned station, int unsigned address, int unsigned expected);
    int unsigned data;
    ring_read(station, address, data);
    if (data != expected)
      fail($sformatf("ring station %0d register %0d reads %h, expected %h",
                     station, address, data, expected));
  endtask

  function automatic void write_partitions(int unsigned address, int unsigned data);
    for (int p = 0; p < 8; p++)
      void'(ring_push(OP_WRITE, p, address, data));
  endfunction

  // Status bits of the power sequencer
  localparam int STATUS_LIVE = 4;
  localparam int STATUS_ERROR = 5;
  localparam int STATUS_RAIL_ON = 6;
  localparam int STATUS_RAIL_GOOD = 7;
  localparam int STATE_OFF = 0;
  localparam int STATE_LIVE = 10;

  task automatic read_status(output int unsigned status);
    ring_read(10, 4, status);
  endtask

  task automatic wait_live(int unsigned limit);
    int unsigned status;
    int unsigned start;
    start = cycle;
    status = 0;
    while (!status[STATUS_LIVE]) begin
      read_status(status);
      if (cycle > start + limit) begin
        fail($sformatf("partitions not live %0d cycles after power-up (status %h)", limit, status));
        return;
      end
    end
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
    cfg_token_cap = 64;
    cfg_srf_hold = 0;
    cfg_drain_timeout = 512;
    cfg_reset_cycles = 16;
  endfunction

  // Tell the model what the partitions will run with
  function automatic void model_config();
    for (int p = 0; p < 8; p++) begin
      model.threshold_low[p] = cfg_threshold;
      model.threshold_high[p] = cfg_threshold;
    end
    model.row_step = cfg_row_step;
    model.demand_level = cfg_demand_level;
    model.credit_limit = cfg_credit_limit;
    model.refresh_time = cfg_refresh_time;
    model.token_cap = cfg_token_cap;
  endfunction

  // Write every register that differs from its reset value
  function automatic void send_config();
    if (cfg_srf_hold != 34375)
      void'(ring_push(OP_WRITE, 10, 3, cfg_srf_hold));
    if (cfg_drain_timeout != 4096)
      void'(ring_push(OP_WRITE, 10, 1, cfg_drain_timeout));
    if (cfg_reset_cycles != 16)
      void'(ring_push(OP_WRITE, 10, 2, cfg_reset_cycles));
    if (cfg_token_cap != 64)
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
  endfunction

  task automatic cycles(int unsigned n);
    repeat (n) @(posedge clk_core);
  endtask

  // Reset helpers

  task automatic assert_core_reset();
    @(negedge clk_core);
    #0.1;
    rst_core_n = 0;
    in_core_reset = 1;
    core_reset_cycle = cycle;
    bench_live = 0;
    waiting = '0;
  endtask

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
    for (int i = 2; i <= RING_LATENCY; i++) begin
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
  endtask

  // Bring the design up from reset with the current configuration. The
  // configuration frames are sent while the core boots, and all of them
  // have left the ring before the partitions' reload starts.
  int unsigned live_cycle;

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
        fail($sformatf("%0d targeted refreshes still owed after %0d cycles",
                       model.open_total(), limit));
        return;
      end
    end
  endtask

  // Lane helpers

  function automatic int unsigned lane_of(int unsigned part, int unsigned local_lane);
    return (local_lane < 2) ? 2 * part + local_lane : 16 + 2 * part + local_lane - 2;
  endfunction

  // Hammer one row with a gap between activations
  function automatic void hammer(int unsigned lane, int unsigned channel, int unsigned bank,
                                 int unsigned row, int unsigned count, int unsigned gap);
    for (int i = 0; i < count; i++) begin
      push_act(lane, 1, channel, bank, row);
      push_idle(lane, gap);
    end
  endfunction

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
    cfg_credit_limit = 2;
    cfg_refresh_time = 16;
    for (int c = 0; c < 256; c++)
      set_demand(c, (random_below(4) == 0) ? 12 + random_below(4) : random_below(12));
    start_up();
    choose_hot_rows(6);
    hot_percent = 40;
    act_mode = MODE_WORKLOAD;
    cycles(200);
    for (int p = 0; p < 8; p++)
      ring_read(p, 8, drops_before[p]);
    window_cycles = 2000;
    cycles(1);
    window_start = activations_counted;
    cycles(window_cycles);
    window_driven = activations_counted - window_start;
    for (int p = 0; p < 8; p++)
      ring_read(p, 8, drops_after[p]);
    act_mode = MODE_IDLE;
    bench_live = 0;
    drain(4000);
    dropped = 0;
    for (int p = 0; p < 8; p++)
      dropped += drops_after[p] - drops_before[p];
    note($sformatf("window: %0d activations driven in %0d cycles, %0d dropped", window_driven,
                   window_cycles, dropped));
    if (model.targeted_seen == 0 || model.periodic_seen == 0)
      fail("workload made no targeted or no periodic refresh");
    if (bench_errors + model.errors == 0)
      $display("FIGURE activations_per_kcycle %0d", (window_driven - dropped) * 1000 / window_cycles);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Run the chosen test
  initial begin
    @(posedge clk_core);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ 64'(seed);
    for (int i = 0; i < 8; i++)
      void'(random32());
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns));
    default_config();
    run_test();
    finish_run();
  end

endmodule
