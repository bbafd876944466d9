// Stuck-bit faults that the testbench places in the behavioural SRAM models.
package gb_macro_fault_pkg;

  // MACRO TYPES
  localparam int FAULT_LIST = 0;    // fakeram_256x64
  localparam int FAULT_SEED = 1;    // fakeram7_128x64
  localparam int FAULT_LOG  = 2;    // fakeram7_256x32

  // A model cannot tell its instance, so a fault applies to every macro of its type.
  bit fault_enable [3];
  int fault_word   [3];
  int fault_bit    [3];
  bit fault_value  [3];

endpackage
