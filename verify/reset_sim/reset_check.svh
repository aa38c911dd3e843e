// Reset check sequence

  // Keep the counts of each output
  int unknown_cycles [CONTROL_COUNT];
  int first_unknown [CONTROL_COUNT];
  int test_valid_high = 0;
  int checked_cycles = 0;

  // Count the unknown control outputs
  function automatic int judge(int cycle, bit in_test);
    int unknown;
    unknown = 0;
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        if (unknown_cycles[index] == 0) begin
          first_unknown[index] = cycle;
          $display("reset sim: %s is %b at cycle %0d after reset", names[CONTROL_COUNT-1-index],
                   control[index], cycle);
        end
        unknown_cycles[index]++;
        unknown++;
      end
      if (in_test && output_valid[index] === 1'b1) begin
        if (test_valid_high == 0) begin
          $display("reset sim: %s is high in test mode at cycle %0d", names[CONTROL_COUNT-1-index], cycle);
        end
        test_valid_high++;
      end
    end
    checked_cycles++;
    return unknown;
  endfunction

  // Run the reset sequence
  task automatic run_reset_check();
    int unknown_now;
    int misses;
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end

    // Start with every input and register unknown
    $display("reset sim: start, %0d control outputs, every register and input unknown", CONTROL_COUNT);
    repeat (4) @(posedge clk);
    $display("reset sim: control outputs before reset: %b", control);

    // Hold reset with idle inputs
    drive_idle();
    set_reset(1'b0);
    repeat (RESET_CYCLES) @(posedge clk);
    $display("reset sim: reset held %0d cycles, control outputs %b", RESET_CYCLES, control);

    // Release and watch the functional outputs
    set_reset(1'b1);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      unknown_now = judge(cycle, 1'b0);
      if (cycle % 100 == 99) begin
        $display("reset sim: cycle %0d after reset, %0d control outputs unknown, outputs %b", cycle + 1,
                 unknown_now, control);
      end
    end

    // Enter test mode and watch again
    enter_test();
    $display("reset sim: test mode for %0d cycles", TEST_CYCLES);
    for (int cycle = RUN_CYCLES; cycle < RUN_CYCLES + TEST_CYCLES; cycle++) begin
      @(negedge clk);
      unknown_now = judge(cycle, 1'b1);
    end

    // Report each output
    misses = 0;
    for (int index = CONTROL_COUNT - 1; index >= 0; index--) begin
      if (unknown_cycles[index] != 0) begin
        misses++;
        $display("reset sim: MISS %s unknown in %0d of %0d cycles, first at %0d", names[CONTROL_COUNT-1-index],
                 unknown_cycles[index], checked_cycles, first_unknown[index]);
      end
    end
    if (test_valid_high != 0) begin
      misses++;
      $display("reset sim: MISS an output valid was high in test mode in %0d samples", test_valid_high);
    end
    $display("reset sim: %0d control outputs checked over %0d cycles, %0d unknown", CONTROL_COUNT, checked_cycles,
             misses);
    if (misses == 0) begin
      $display("reset sim: PASS");
    end else begin
      $display("reset sim: FAIL");
    end
    $finish;
  endtask
