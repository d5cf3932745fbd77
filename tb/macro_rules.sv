// Macro pin rules

package macro_rules;

  // Set by the testbench between clk edges and read by the memory models at the next edge
  longint cycle;
  bit reset_held;
  bit functional;

  // Faults seen at the macro pins, reported by the testbench
  string faults[$];

  function automatic void address_moving(string macro, string port, int previous, int address);
    faults.push_back($sformatf("%s: port %s enabled in core reset with its address moving from 0x%0h to 0x%0h at the edge ending cycle %0d",
                               macro, port, previous, address, cycle));
  endfunction

  function automatic void same_address(string macro, int address);
    faults.push_back($sformatf("%s: port A read and port B write on address 0x%0h at the edge ending cycle %0d",
                               macro, address, cycle));
  endfunction

endpackage
