// ----------------------------------------------------------------------------
// reset_race.svh   Failure records of the reset race testbenches
// ----------------------------------------------------------------------------

// Each failure is printed up to DETAIL_MAX times and counted under its case
// key, with the first message kept as the key's example.
int    failure_count   [string];
string failure_example [string];
int    details_shown   = 0;
string case_text;
string case_key;
string case_mixed;
int    case_failures;

function automatic void fail(string message);
  case_failures++;
  if (case_mixed != "") message = {message, "; mixed bits that differed: ", case_mixed};
  if (details_shown < DETAIL_MAX) begin
    $display("ERROR %s: %s", case_text, message);
    details_shown++;
  end
  if (!failure_count.exists(case_key)) begin
    failure_count[case_key]   = 0;
    failure_example[case_key] = {case_text, ": ", message};
  end
  failure_count[case_key] += 1;
endfunction

function automatic string signed_text(longint value);
  return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
endfunction
