// Arbiter flag cases
task automatic flag_test(input string name, output bit known);
  known = 0;
endtask
