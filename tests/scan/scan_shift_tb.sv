`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int MAX_CHAINS = 64;
  localparam int MAX_CYCLES = 16384;
  localparam int EXTRA = 64;

  // per chain: {inverting, length}, from the scan report
  logic [31:0] chain_table [MAX_CHAINS];
  int chains;
  int longest;
  logic [MAX_CHAINS-1:0] pattern [MAX_CYCLES];
  logic [MAX_CHAINS-1:0] observed [MAX_CYCLES];

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [`CHAINS-1:0] scan_in = '0;
  wire [`CHAINS-1:0] scan_out;

  `DUT dut (
    .clk(clk),
`ifdef RING_CLOCK
    .ring_clk(clk),
`endif
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  logic [31:0] state = 32'h1d87_2b41;
  function automatic logic [MAX_CHAINS-1:0] next_pattern();
    logic [MAX_CHAINS-1:0] bits;
    for (int bit_index = 0; bit_index < MAX_CHAINS; bit_index++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      bits[bit_index] = state[0];
    end
    return bits;
  endfunction

  initial begin
    string table_file;
    int errors;
    int cycles;
    int first_bad [MAX_CHAINS];
    int bad [MAX_CHAINS];

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL scan_shift: no +chains=FILE");
      $finish;
    end
    for (int chain = 0; chain < MAX_CHAINS; chain++) begin
      chain_table[chain] = '1;
    end
    $readmemh(table_file, chain_table);
    chains = 0;
    longest = 0;
    while (chains < MAX_CHAINS && chain_table[chains] !== '1 && chain_table[chains] !== 'x) begin
      if (int'(chain_table[chains][23:0]) > longest) begin
        longest = int'(chain_table[chains][23:0]);
      end
      chains++;
    end
    if (chains != `CHAINS) begin
      $display("FAIL scan_shift: %0d chains in %s, the netlist has %0d", chains, table_file, `CHAINS);
      $finish;
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end

    // shift: drive after the falling edge, sample before the rising edge;
    // the bit driven in cycle t leaves a chain of n flops in cycle t + n
    for (int chain = 0; chain < chains; chain++) begin
      bad[chain] = 0;
      first_bad[chain] = -1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      pattern[cycle] = next_pattern();
      scan_in = pattern[cycle][`CHAINS-1:0];
      #4;
      observed[cycle] = '0;
      observed[cycle][`CHAINS-1:0] = scan_out;
      for (int chain = 0; chain < chains; chain++) begin
        int length;
        logic expected;
        length = int'(chain_table[chain][23:0]);
        if (cycle < length) begin
          continue;
        end
        expected = pattern[cycle - length][chain] ^ chain_table[chain][24];
        if (scan_out[chain] !== expected) begin
          if (first_bad[chain] < 0) begin
            first_bad[chain] = cycle;
          end
          bad[chain]++;
        end
      end
    end

    errors = 0;
    for (int chain = 0; chain < chains; chain++) begin
      int length;
      length = int'(chain_table[chain][23:0]);
      if (bad[chain] > 0) begin
        int found;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first in cycle %0d", chain, length,
                 bad[chain], cycles - length, first_bad[chain]);
        errors++;

        // what the chain does instead, if it is a plain shift register
        found = 0;
        for (int delay = 1; delay < cycles - EXTRA / 2; delay++) begin
          for (int invert = 0; invert < 2; invert++) begin
            int match;
            match = 1;
            for (int cycle = delay; cycle < cycles && match; cycle++) begin
              match = observed[cycle][chain] === (pattern[cycle - delay][chain] ^ invert[0]);
            end
            if (match && found == 0) begin
              $display("chain %0d: shifts as %0d flops, %s", chain, delay, invert ? "inverting" : "not inverting");
              found = 1;
            end
          end
        end
        if (found == 0) begin
          $display("chain %0d: no shift of %0d flops or fewer fits the output", chain, cycles - EXTRA / 2 - 1);
        end
      end else begin
        $display("chain %0d: %0d flops, %0d bits through, %s", chain, length, cycles - length,
                 chain_table[chain][24] ? "inverting" : "not inverting");
      end
    end
    if (errors > 0) begin
      $display("FAIL scan_shift: %0d of %0d chains broken", errors, chains);
    end else begin
      $display("PASS scan_shift");
    end
    $finish;
  end
endmodule
