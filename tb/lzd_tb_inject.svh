  // ERR_INJECT writes ordered against the injection's use

  task automatic inject_order_cases();
  endtask
