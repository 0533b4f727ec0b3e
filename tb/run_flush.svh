  task automatic run_flush();
    fatal("run flush is not written yet");
  endtask
