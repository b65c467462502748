// Faults that the macro models can hold for memory test runs. Each is off unless a plusarg names
// part of the model's instance path, so every other run sees a fault-free memory.
//   +mbist_fault=PART  +mbist_fault_bit=N  +mbist_fault_value=V   read data bit N held at V
//   +mbist_couple=PART +mbist_couple_bit=N                        a read of address 1 returns bit N
//                                                                 of address 0 (rows 0 and 1 shorted)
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

  // a number plusarg, 0 when it is not given
  function automatic int number(input string plusarg);
    int value;
    if (!$value$plusargs({plusarg, "=%d"}, value)) begin
      value = 0;
    end
    return value;
  endfunction

endpackage
