// Check counting for the timestamp and register testbenches
//
// A run with +fault=NAME moves the expected value of the checks that carry
// that name, so each check can be seen to fail on a wrong expectation.
int    checks   = 0;
int    failures = 0;
string planted  = "";

initial void'($value$plusargs("fault=%s", planted));

function automatic bit fault(input string name);
  return planted == name;
endfunction

function automatic void check(input bit condition, input string what);
  checks++;
  if (!condition) begin
    failures++;
    if (failures <= 40) $display("FAIL %0.1f ns: %s", $realtime / 1000.0, what);
  end
endfunction

task automatic report(input string name);
  if (failures == 0 && checks != 0) $display("PASS %s: %0d checks", name, checks);
  else $display("FAIL %s: %0d checks, %0d failed", name, checks, failures);
  if (planted != "") $display("%s: planted fault %s", name, planted);
  if (failures != 0 || checks == 0) $fatal(1, "%s failed", name);
  $finish;
endtask

task automatic time_out(input string name);
  $display("FAIL %s: %0d checks, %0d failed, timed out", name, checks, failures);
  $fatal(1, "%s timed out", name);
endtask
