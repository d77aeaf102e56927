  task automatic test_table_crossing();
    fail("table_crossing is not written yet");
  endtask
