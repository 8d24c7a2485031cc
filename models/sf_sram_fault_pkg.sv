// Fault controls that a testbench sets to inject a stuck bit into tag reads
package sf_sram_fault_pkg;
  bit          stuck_enable = 1'b0;
  string       stuck_instance = "";
  int unsigned stuck_set = 0;
  int unsigned stuck_bit = 0;
  bit          stuck_value = 1'b0;
endpackage
