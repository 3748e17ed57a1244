  // outcomes of scan capture, aborted refetch drains and orphaned scrub requests

  task automatic outcome_csr_cases();
  endtask

  task automatic outcome_reset_cases();
  endtask

  task automatic outcome_phase_cases();
  endtask
