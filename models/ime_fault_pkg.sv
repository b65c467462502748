// Faults that the macro models can hold for memory test runs. Each is off unless a plusarg names
// part of the model's instance path, so every other run sees a fault-free memory.
//   +mbist_fault=PART  +mbist_fault_bit=N  +mbist_fault_value=V   read data bit N held at V (0 or 1)
//   +mbist_couple=PART +mbist_couple_bit=N +mbist_couple_row=R    a read of address R returns bit N
//                                                                 of address R - 1 (R is 1 when not given)
// A bit, value or row outside the armed macro's word, range or depth stops the run.
package ime_fault_pkg;

  // true when the plusarg names part of the instance path
  function automatic bit named(input string plusarg, input string path);
    string part;
    if (!$value$plusargs({plusarg, "=%s"}, part)) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a number plusarg, the default when it is not given
  function automatic int number(input string plusarg, input int default_value = 0);
    int value;
    if (!$value$plusargs({plusarg, "=%d"}, value)) begin
      value = default_value;
    end
    return value;
  endfunction

  // a number plusarg that must lie within low..high for the macro at path
  function automatic int bounded(input string plusarg, input int default_value, input int low, input int high,
                                 input string path);
    int value;
    value = number(plusarg, default_value);
    if (value < low || value > high) begin
      $fatal(1, "%s: +%s=%0d lies outside %0d to %0d", path, plusarg, value, low, high);
    end
    return value;
  endfunction

endpackage
