// Scan shift sequence

  // Keep the chain lengths and counts
  int scan_flops = 0;
  int limit = 0;
  int chain_length [CHAINS];
  logic parity [CHAINS];
  localparam int HISTORY = 8192;
  logic [CHAINS-1:0] history [HISTORY];
  int valid_high = 0;
  int valid_unknown = 0;
  int misses = 0;

  // Run the shift clock
  always #(PERIOD / 2.0) clk = ~clk;

  // Watch the output valids on every cycle of test mode
  int high_count [VALID_COUNT];
  int unknown_count [VALID_COUNT];
  initial begin
    for (int index = 0; index < VALID_COUNT; index++) begin
      high_count[index] = 0;
      unknown_count[index] = 0;
    end
  end

  always @(negedge clk) begin
    if (watching) begin
      for (int index = 0; index < VALID_COUNT; index++) begin
        if (valids[index] === 1'b1) begin
          if (high_count[index] == 0) begin
            $display("scan shift: %s high in test mode at %0t", valid_names[VALID_COUNT-1-index], $time);
          end
          high_count[index]++;
          valid_high++;
        end else if (valids[index] !== 1'b0) begin
          if (unknown_count[index] == 0) begin
            $display("scan shift: %s unknown in test mode at %0t", valid_names[VALID_COUNT-1-index], $time);
          end
          unknown_count[index]++;
          valid_unknown++;
        end
      end
    end
  end

  // Shift one cycle
  // Inputs change after the falling edge and outputs are read just before
  // the next rising edge.
  task automatic shift(logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    scan_in = bits;
    @(posedge clk);
    seen = scan_out;
    #(PERIOD / 4.0);
  endtask

  // Run the scan sequence
  task automatic run_scan_check();
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] first;
    logic [CHAINS-1:0] bits;
    int found;
    int total;
    int shortest;
    int longest;
    int errors;
    int cycles;

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $display("scan shift: FAIL no +scan_flops count");
      $finish;
    end
    limit = 2 * ((scan_flops + CHAINS - 1) / CHAINS) + 16;
    $display("scan shift: %0d chains, %0d scan registers, clock %0.1f ns, search limit %0d cycles", CHAINS,
             scan_flops, PERIOD, limit);

    // Enter test mode
    enter_test();
    watching = 1'b1;

    // Flush the chains with zeros
    for (int cycle = 0; cycle < limit; cycle++) begin
      shift('0, seen);
    end
    first = seen;
    $display("scan shift: flushed %0d cycles, scan_out %b", limit, seen);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (seen[chain] !== 1'b0 && seen[chain] !== 1'b1) begin
        $display("scan shift: MISS chain %0d scan_out unknown after the flush", chain);
        misses++;
      end
      chain_length[chain] = -1;
    end

    // Push one marker bit and time its arrival
    found = 0;
    for (int cycle = 0; cycle < limit && found < CHAINS; cycle++) begin
      shift(cycle == 0 ? '1 : '0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_length[chain] < 0 && seen[chain] !== first[chain]) begin
          chain_length[chain] = cycle;
          parity[chain] = first[chain];
          found++;
        end
      end
      if (cycle % 500 == 499) begin
        $display("scan shift: marker cycle %0d, %0d chains measured", cycle + 1, found);
      end
    end

    // Report the lengths
    total = 0;
    shortest = scan_flops;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] < 0) begin
        $display("scan shift: MISS chain %0d: no marker within %0d cycles", chain, limit);
        misses++;
      end else begin
        $display("scan shift: chain %0d length %0d (inverts %0s)", chain, chain_length[chain],
                 parity[chain] ? "yes" : "no");
        total += chain_length[chain];
        shortest = chain_length[chain] < shortest ? chain_length[chain] : shortest;
        longest = chain_length[chain] > longest ? chain_length[chain] : longest;
        if ((chain_length[chain] % 2 == 1) != (parity[chain] == 1'b1)) begin
          $display("scan shift: MISS chain %0d: inversion does not match an odd count of SDFH stages", chain);
          misses++;
        end
      end
    end
    $display("scan shift: %0d registers on the chains, %0d scan registers in the netlist, lengths %0d to %0d",
             total, scan_flops, shortest, longest);
    if (total != scan_flops) begin
      $display("scan shift: MISS %0d scan registers are not on a chain", scan_flops - total);
      misses++;
    end

    // Compare the chains of each partition
    for (int group = 0; group < GROUP_COUNT; group++) begin
      int low;
      int high;
      low = scan_flops;
      high = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_group(chain) == group && chain_length[chain] >= 0) begin
          low = chain_length[chain] < low ? chain_length[chain] : low;
          high = chain_length[chain] > high ? chain_length[chain] : high;
        end
      end
      if (high - low > 1) begin
        $display("scan shift: MISS chains of %0s differ by %0d registers", group_names[group], high - low);
        misses++;
      end
    end

    // Shift a pattern through every chain and compare
    if (misses == 0 && longest + 64 > HISTORY) begin
      $display("scan shift: MISS chain of %0d registers is longer than the pattern store", longest);
      misses++;
    end
    if (misses == 0) begin
      cycles = longest + 64;
      errors = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        bits = CHAINS'({$urandom, $urandom});
        history[cycle] = bits;
        shift(bits, seen);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle >= chain_length[chain] &&
              seen[chain] !== (history[cycle - chain_length[chain]][chain] ^ parity[chain])) begin
            if (errors < 8) begin
              $display("scan shift: MISS chain %0d bit %0d came out %b", chain, cycle - chain_length[chain],
                       seen[chain]);
            end
            errors++;
          end
        end
      end
      $display("scan shift: pattern of %0d bits a chain, %0d bit errors", cycles, errors);
      if (errors != 0) begin
        misses++;
      end
    end

    // Judge the output valids
    watching = 1'b0;
    if (valid_high != 0 || valid_unknown != 0) begin
      for (int index = VALID_COUNT - 1; index >= 0; index--) begin
        if (high_count[index] != 0 || unknown_count[index] != 0) begin
          $display("scan shift: MISS %s high in %0d and unknown in %0d cycles of test mode",
                   valid_names[VALID_COUNT-1-index], high_count[index], unknown_count[index]);
        end
      end
      misses++;
    end else begin
      $display("scan shift: %0d output valids low in every cycle of test mode", VALID_COUNT);
    end
    $display("scan shift: %0s", misses == 0 ? "PASS" : "FAIL");
    $finish;
  endtask
