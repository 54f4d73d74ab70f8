  // results by group, one RESULT line each at the end
  int    checks [string];
  int    errors [string];
  string groups [$];
  string bad;

  initial begin
    if (!$value$plusargs("bad=%s", bad))
      bad = "";
  end

  task automatic judge(input string group, input bit ok, input string message);
    if (!checks.exists(group)) begin
      checks[group] = 0;
      errors[group] = 0;
    end
    checks[group]++;
    if (!ok) begin
      errors[group]++;
      if (errors[group] <= 8)
        $display("ERROR %0t %s: %s", $time, group, message);
    end
  endtask

  task automatic report_groups();
    bit pass;
    foreach (groups[i]) begin
      if (!checks.exists(groups[i])) begin
        checks[groups[i]] = 0;
        errors[groups[i]] = 0;
      end
      pass = checks[groups[i]] > 0 && errors[groups[i]] == 0;
      $display("RESULT %s %s checks %0d errors %0d", groups[i], pass ? "PASS" : "FAIL", checks[groups[i]],
               errors[groups[i]]);
    end
  endtask

  class Random;
    longint unsigned state;

    function new(longint unsigned start);
      state = start * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      return int'(next() % 64'(n));
    endfunction
  endclass
