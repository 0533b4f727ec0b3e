  task automatic run_search();
    fatal("run search is not written yet");
  endtask
