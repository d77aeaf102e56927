  task automatic test_run_crossing();
    fail("run_crossing is not written yet");
  endtask
