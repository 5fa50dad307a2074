// Gate activity scenarios
task automatic gate_test(input string name, output bit known);
  known = 0;
endtask
