  task automatic test_error_crossing();
    fail("error_crossing is not written yet");
  endtask
