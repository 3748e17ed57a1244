  // branch clocks between jobs

  task automatic gate_state_cases();
  endtask
