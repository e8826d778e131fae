  // Runs aimed at single faults of the design, by name.
  task automatic run_fault_test(input string name, output bit known);
    known = 1'b0;
  endtask
