// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;
  localparam int Chains = 8;
  localparam int Extra = 256;
  localparam realtime HalfPeriod = 5ns;

  logic clk_core = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  // Partition under test, shifting with every functional input at rest
  rtm_part dut (
    .clk_core(clk_core),
    .rst_n(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .act_valid(4'b0),
    .act_channel(12'b0),
    .act_bank(16'b0),
    .act_row(68'b0),
    .dmd_level(128'b0),
    .ref_valid(),
    .ref_kind(),
    .ref_channel(),
    .ref_bank(),
    .ref_row(),
    .ref_accept(4'b0),
    .tok_req(),
    .tok_behind(),
    .tok_grant(1'b0),
    .tok_release(),
    .temp_valid(1'b0),
    .temp_channel(5'b0),
    .temp_die(3'b0),
    .temp_code(8'b0),
    .cfg_valid(1'b0),
    .cfg_addr(3'b0),
    .cfg_data(16'b0),
    .cfg_stop(1'b0),
    .stat_idle(),
    .stat_ready(),
    .stat_refuse()
  );

  always #(HalfPeriod) clk_core = ~clk_core;

  int length [Chains];
  bit pattern [Chains][$];
  int checked [Chains];
  int wrong [Chains];
  int cycles;

  initial begin
    string chain_file;
    string first_flop;
    string last_flop;
    int handle;
    int chain;
    int count;
    int seed;
    int failures;

    // Read the chain lengths that stitching wrote
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan_shift: no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift: cannot read %s", chain_file);
    end
    for (int k = 0; k < Chains; k++) begin
      length[k] = 0;
    end
    while ($fscanf(handle, "%d %d %s %s", chain, count, first_flop, last_flop) == 4) begin
      if (chain < 0 || chain >= Chains) begin
        $fatal(1, "scan_shift: chain %0d in %s is out of range", chain, chain_file);
      end
      length[chain] = count;
    end
    $fclose(handle);
    cycles = 0;
    for (int k = 0; k < Chains; k++) begin
      if (length[k] == 0) begin
        $fatal(1, "scan_shift: %s gives no length for chain %0d", chain_file, k);
      end
      if (length[k] + Extra > cycles) begin
        cycles = length[k] + Extra;
      end
    end

    // Draw a random pattern for each chain
    void'($urandom(seed));
    for (int k = 0; k < Chains; k++) begin
      for (int bit_index = 0; bit_index < length[k] + Extra; bit_index++) begin
        pattern[k].push_back(1'($urandom()));
      end
      checked[k] = 0;
      wrong[k] = 0;
    end
    $display("scan_shift: %0d chains, %0d shift cycles, seed %0d", Chains, cycles, seed);

    // Shift, and compare each output once the chain is full
    // Every flop outputs the complement of what it holds, so a chain of odd length inverts the pattern.
    @(negedge clk_core);
    for (int shift = 1; shift <= cycles; shift++) begin
      for (int k = 0; k < Chains; k++) begin
        scan_in[k] = (shift - 1 < pattern[k].size()) ? pattern[k][shift - 1] : 1'b0;
      end
      @(posedge clk_core);
      @(negedge clk_core);
      for (int k = 0; k < Chains; k++) begin
        int position;
        logic expected;
        position = shift - length[k];
        if (position < 0 || position >= Extra) continue;
        expected = pattern[k][position] ^ length[k][0];
        checked[k]++;
        if (scan_out[k] !== expected) begin
          if (wrong[k] < 4) begin
            $display("scan_shift: chain %0d shift %0d: scan_out %b, expected %b", k, shift, scan_out[k], expected);
          end
          wrong[k]++;
        end
      end
    end

    // Report each chain
    failures = 0;
    for (int k = 0; k < Chains; k++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits compared, %0d wrong", k, length[k], checked[k], wrong[k]);
      if (checked[k] != Extra || wrong[k] != 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("scan_shift: %0d of %0d chains failed", failures, Chains);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end
endmodule
