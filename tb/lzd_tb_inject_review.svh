  // ERR_INJECT cases of the fix's review: resets and re-arms around a use

  task automatic inject_review_cases();
  endtask
