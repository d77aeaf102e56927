  task automatic test_level_crossing();
    fail("level_crossing is not written yet");
  endtask
