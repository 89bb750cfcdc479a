// Top scan shift testbench

`timescale 1ns/10ps

module scan_shift_top_tb;
  localparam int Chains = 9;
  localparam int PartChains = 8;
  localparam int Extra = 256;
  localparam realtime HalfPeriod = 5ns;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;
  wire reg_rm_on;

  // Top under test, both clocks on one shift clock, resets released, rails on
  rtm_top dut (
    .clk_core(clk),
    .clk_ring(clk),
    .rst_core_n(1'b1),
    .rst_ring_n(1'b1),
    .act_valid(32'b0),
    .act_channel(96'b0),
    .act_bank(128'b0),
    .act_row(544'b0),
    .dmd_level(1024'b0),
    .ref_valid(),
    .ref_kind(),
    .ref_channel(),
    .ref_bank(),
    .ref_row(),
    .ref_ready(32'b0),
    .sens_valid(1'b0),
    .sens_die(3'b0),
    .sens_channel(8'b0),
    .sens_code(8'b0),
    .reg_rm_on(reg_rm_on),
    .reg_rm_good(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(8'b0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HalfPeriod) clk = ~clk;

  // Clamp enables and the sequencer's registers, taken from the netlist
  `include "scan_shift_top_probes.svh"

  int length [Chains];
  int part_length [PartChains];
  bit pattern [Chains][$];
  int checked [Chains];
  int wrong [Chains];
  int cycles;
  bit shifting = 1'b0;
  int rail_faults = 0;
  int clamp_faults = 0;
  bit [SEQUENCER_FLOP_COUNT-1:0] seen_zero = '0;
  bit [SEQUENCER_FLOP_COUNT-1:0] seen_one = '0;

  // Hold reg_rm_on at 1 and every clamp open for the whole shift, at every change
  always @(reg_rm_on or clamp_enable_probe or shifting) begin
    if (shifting) begin
      if (reg_rm_on !== 1'b1) begin
        if (rail_faults < 4)
          $display("scan_shift_top: %t: reg_rm_on is %b in test mode", $time, reg_rm_on);
        rail_faults++;
      end
      if (clamp_enable_probe !== '1) begin
        if (clamp_faults < 4)
          for (int i = 0; i < CLAMP_ENABLE_COUNT; i++)
            if (clamp_enable_probe[i] !== 1'b1) begin
              $display("scan_shift_top: %t: clamp enable %s is %b in test mode, so iso_rm is asserted",
                       $time, clamp_enable_names[i], clamp_enable_probe[i]);
              break;
            end
        clamp_faults++;
      end
    end
  end

  // Record what the chains load into the sequencer's registers
  always @(negedge clk)
    if (shifting) begin
      for (int i = 0; i < SEQUENCER_FLOP_COUNT; i++) begin
        if (sequencer_flop_probe[i] === 1'b0)
          seen_zero[i] = 1'b1;
        if (sequencer_flop_probe[i] === 1'b1)
          seen_one[i] = 1'b1;
      end
    end

  initial begin
    string chain_file;
    string part_chain_file;
    string first_flop;
    string last_flop;
    int handle;
    int chain;
    int count;
    int parts;
    int seed;
    int failures;
    int unexercised;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan_shift_top: no +chains=FILE given");
    end
    if (!$value$plusargs("part_chains=%s", part_chain_file)) begin
      $fatal(1, "scan_shift_top: no +part_chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Read the partition's chain lengths
    for (int k = 0; k < PartChains; k++) begin
      part_length[k] = 0;
    end
    handle = $fopen(part_chain_file, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift_top: cannot read %s", part_chain_file);
    end
    while ($fscanf(handle, "%d %d %s %s", chain, count, first_flop, last_flop) == 4) begin
      if (chain < 0 || chain >= PartChains) begin
        $fatal(1, "scan_shift_top: chain %0d in %s is out of range", chain, part_chain_file);
      end
      part_length[chain] = count;
    end
    $fclose(handle);
    for (int k = 0; k < PartChains; k++) begin
      if (part_length[k] == 0) begin
        $fatal(1, "scan_shift_top: %s gives no length for chain %0d", part_chain_file, k);
      end
    end

    // Add the top's own flops to the partitions' chains that each top chain passes
    for (int k = 0; k < Chains; k++) begin
      length[k] = 0;
    end
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift_top: cannot read %s", chain_file);
    end
    while ($fscanf(handle, "%d %d %d", chain, count, parts) == 3) begin
      if (chain < 0 || chain >= Chains) begin
        $fatal(1, "scan_shift_top: chain %0d in %s is out of range", chain, chain_file);
      end
      if (parts != 0 && chain >= PartChains) begin
        $fatal(1, "scan_shift_top: chain %0d in %s passes partitions, which have %0d chains", chain, chain_file,
               PartChains);
      end
      length[chain] = count + (parts != 0 ? parts * part_length[chain] : 0);
      $display("scan_shift_top: chain %0d, %0d top flops and %0d partitions of %0d flops, %0d flops in all",
               chain, count, parts, parts != 0 ? part_length[chain] : 0, length[chain]);
    end
    $fclose(handle);
    cycles = 0;
    for (int k = 0; k < Chains; k++) begin
      if (length[k] == 0) begin
        $fatal(1, "scan_shift_top: %s gives no length for chain %0d", chain_file, k);
      end
      if (length[k] + Extra > cycles) begin
        cycles = length[k] + Extra;
      end
    end

    // Draw a random pattern for each chain
    void'($urandom(seed));
    for (int k = 0; k < Chains; k++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[k].push_back(1'($urandom()));
      end
      checked[k] = 0;
      wrong[k] = 0;
    end
    $display("scan_shift_top: %0d chains, %0d shift cycles, seed %0d, %0d clamp enables and %0d sequencer registers watched",
             Chains, cycles, seed, CLAMP_ENABLE_COUNT, SEQUENCER_FLOP_COUNT);

    // Shift, and compare each output once its chain is full
    // Every flop outputs the complement of what it holds, so a chain of odd length inverts the pattern.
    shifting = 1'b1;
    @(negedge clk);
    for (int shift = 1; shift <= cycles; shift++) begin
      for (int k = 0; k < Chains; k++) begin
        scan_in[k] = pattern[k][shift - 1];
      end
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < Chains; k++) begin
        int position;
        logic expected;
        position = shift - length[k];
        if (position < 0 || position >= Extra) continue;
        expected = pattern[k][position] ^ length[k][0];
        checked[k]++;
        if (scan_out[k] !== expected) begin
          if (wrong[k] < 4) begin
            $display("scan_shift_top: chain %0d shift %0d: scan_out %b, expected %b", k, shift, scan_out[k], expected);
          end
          wrong[k]++;
        end
      end
      if (shift % 2000 == 0) begin
        $display("scan_shift_top: %0d of %0d shift cycles", shift, cycles);
      end
    end
    shifting = 1'b0;

    // Report each chain, then the rail request and the clamps
    failures = 0;
    for (int k = 0; k < Chains; k++) begin
      $display("scan_shift_top: chain %0d, %0d flops, %0d bits compared, %0d wrong", k, length[k], checked[k], wrong[k]);
      if (checked[k] != Extra || wrong[k] != 0) begin
        failures++;
      end
    end
    unexercised = 0;
    for (int i = 0; i < SEQUENCER_FLOP_COUNT; i++) begin
      if (!seen_zero[i] || !seen_one[i]) begin
        $display("scan_shift_top: %s never held both values", sequencer_flop_names[i]);
        unexercised++;
      end
    end
    $display("scan_shift_top: %0d of %0d sequencer registers held both values, %0d changes with reg_rm_on not 1, %0d with a clamp enable not 1",
             SEQUENCER_FLOP_COUNT - unexercised, SEQUENCER_FLOP_COUNT, rail_faults, clamp_faults);
    if (unexercised != 0 || rail_faults != 0 || clamp_faults != 0) begin
      failures++;
    end
    if (failures != 0) begin
      $error("scan_shift_top: %0d checks failed", failures);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end
endmodule
