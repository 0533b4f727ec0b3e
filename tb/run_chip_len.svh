  task automatic run_chip_len();
    fatal("run chip_len is not written yet");
  endtask
