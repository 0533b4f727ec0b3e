  task automatic run_disable();
    fatal("run disable is not written yet");
  endtask
