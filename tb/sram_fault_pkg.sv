// Stuck-at fault hook read by the SRAM macro models.
package sram_fault_pkg;

  string fault_instance = "";  // path suffix of a macro instance, empty for no fault
  int    fault_address  = 0;
  int    fault_bit      = 0;
  bit    fault_value    = 1'b0;  // value read from that bit of that word

endpackage
